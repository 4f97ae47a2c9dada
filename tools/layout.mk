# LAYOUT STAGES
# Included by the top Makefile from the repository root. NETLIST and FUNC_SDC may be given
# on make's command line, for example to run the stages on a trial netlist.
LAYOUT_TOOL   ?= laypnr
LAYOUT_DIR    := build/tongs_cse
NETLIST       ?= $(SYNTH_NETLIST)
FUNC_SDC      ?= constraints/tongs_cse_func.sdc
LAYOUT_COMMON := flow/settings.tcl

export NETLIST FUNC_SDC

.PHONY: floorplan pdn scan place layout_check layout_picture

floorplan: $(LAYOUT_DIR)/floorplan/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn/pdn.odb
scan: $(LAYOUT_DIR)/scan/scan.odb
place: $(LAYOUT_DIR)/place/placed.odb

$(LAYOUT_DIR)/floorplan/floorplan.odb: flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST)
	mkdir -p $(@D)
	$(LAYOUT_TOOL) -exit $< > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(LAYOUT_DIR)/pdn/pdn.odb: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/floorplan/floorplan.odb
	mkdir -p $(@D)
	$(LAYOUT_TOOL) -exit $< > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(LAYOUT_DIR)/scan/scan.odb: flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/pdn/pdn.odb
	mkdir -p $(@D)
	$(LAYOUT_TOOL) -exit $< > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)

$(LAYOUT_DIR)/place/placed.odb: flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/scan/scan.odb $(FUNC_SDC)
	mkdir -p $(@D)
	$(LAYOUT_TOOL) -exit $< > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

$(LAYOUT_DIR)/place/placed.def: $(LAYOUT_DIR)/place/placed.odb

layout_check: $(LAYOUT_DIR)/place/placed.def
	openroad -exit -no_splash scripts/check_floorplan.tcl

layout_picture: $(LAYOUT_DIR)/place/placed.def
	$(PYTHON_EXE) flow/picture.py $< $(LAYOUT_DIR)/place/layout.png
