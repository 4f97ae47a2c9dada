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

# Each stage has a stamp of its inputs' content, like synthesis. A stage takes the previous one's
# database but is stamped on its DEF, which is written in the same step and carries no date.
$(LAYOUT_DIR)/floorplan/inputs.sha: flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST) FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/floorplan/floorplan.odb $(LAYOUT_DIR)/floorplan/floorplan.def &: $(LAYOUT_DIR)/floorplan/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(LAYOUT_DIR)/pdn/inputs.sha: flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/floorplan/floorplan.def FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/pdn/pdn.odb $(LAYOUT_DIR)/pdn/pdn.def &: $(LAYOUT_DIR)/pdn/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(LAYOUT_DIR)/scan/inputs.sha: flow/scan.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/pdn/pdn.def FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/scan/scan.odb $(LAYOUT_DIR)/scan/scan.def &: $(LAYOUT_DIR)/scan/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit flow/scan.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)

$(LAYOUT_DIR)/place/inputs.sha: flow/place.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/scan/scan.def $(FUNC_SDC) /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/place/placed.odb $(LAYOUT_DIR)/place/placed.def &: $(LAYOUT_DIR)/place/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

layout_check: $(LAYOUT_DIR)/place/placed.def
	openroad -exit -no_splash scripts/check_floorplan.tcl

layout_picture: $(LAYOUT_DIR)/place/placed.def
	$(PYTHON_EXE) flow/picture.py $< $(LAYOUT_DIR)/place/layout.png
