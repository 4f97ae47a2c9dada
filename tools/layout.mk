# LAYOUT STAGES
# Included by the top Makefile from the repository root. NETLIST and FUNC_SDC may be given
# on make's command line, for example to run the stages on a trial netlist.
LAYOUT_TOOL   ?= laypnr
LAYOUT_DIR    := build/tongs_cse
NETLIST       ?= $(SYNTH_NETLIST)
FUNC_SDC      ?= constraints/tongs_cse_func.sdc
SHIFT_SDC     := constraints/tongs_cse_shift.sdc
LAYOUT_COMMON := flow/settings.tcl

# Clock tree options of the layout tool: skew within 25 of the 30 ps that the tree may have at SS, slew
# under 80 ps at SS (60 ps at the typical corner is the limit), clock gates copied down to their register
# groups, and the two asynchronous trees built without waiting on each other. Tree nets are cut every
# 60 um: unbuffered, the root net ran 560 um once routed and put 225 ps between two of its loads at FF.
CTS_ARGS ?= -max_skew 25 -max_slew 80 -distance_between_buffers 60 -clone_clock_gates -no_tree_balance

export NETLIST FUNC_SDC CTS_ARGS

.PHONY: floorplan pdn scan place cts route eco shift_hold final layout_check layout_check_final layout_picture final_picture clock_report clock_report_final power_sources

floorplan: $(LAYOUT_DIR)/floorplan/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn/pdn.odb
scan: $(LAYOUT_DIR)/scan/scan.odb
place: $(LAYOUT_DIR)/place/placed.odb
cts: $(LAYOUT_DIR)/cts/cts.odb
route: $(LAYOUT_DIR)/route/route.odb
eco: $(LAYOUT_DIR)/eco/eco.odb
shift_hold: $(LAYOUT_DIR)/shift_hold/shift_hold.odb
final: $(LAYOUT_DIR)/final/final.def $(LAYOUT_DIR)/final/final.gds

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

$(LAYOUT_DIR)/cts/inputs.sha: flow/cts.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/place/placed.def $(FUNC_SDC) /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version; echo "$(CTS_ARGS)")

$(LAYOUT_DIR)/cts/cts.odb $(LAYOUT_DIR)/cts/cts.def &: $(LAYOUT_DIR)/cts/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)

$(LAYOUT_DIR)/route/inputs.sha: flow/route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/cts/cts.def $(FUNC_SDC) /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/route/route.odb $(LAYOUT_DIR)/route/route.def &: $(LAYOUT_DIR)/route/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)

# The ECO repairs timing and limits on the routed database and routes what it changed.
$(LAYOUT_DIR)/eco/inputs.sha: tools/routed_eco.tcl flow/clock_leaf_repair.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/route/route.def $(FUNC_SDC) /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version)

$(LAYOUT_DIR)/eco/eco.odb $(LAYOUT_DIR)/eco/eco.def &: $(LAYOUT_DIR)/eco/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit tools/routed_eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)

# The shift hold ECO: openroad lists the pins that miss the hold margin at FF on the shift timing check's
# extraction, and the layout tool delays each with buffers and routes what changed.
SHIFT_HOLD_MARGIN ?= 5
SHIFT_HOLD_DIR := $(LAYOUT_DIR)/shift_hold
export SHIFT_HOLD_MARGIN

$(SHIFT_HOLD_DIR)/inputs.sha: flow/shift_hold_endpoints.tcl flow/shift_hold_eco.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/eco/eco.def $(SHIFT_SDC) /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version; openroad -version; echo "margin $(SHIFT_HOLD_MARGIN) ps")

$(SHIFT_HOLD_DIR)/shift_hold.odb $(SHIFT_HOLD_DIR)/shift_hold.def &: $(SHIFT_HOLD_DIR)/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/endpoints_time.txt \
	  openroad -exit -no_splash -threads 4 flow/shift_hold_endpoints.tcl > $(@D)/endpoints.log 2>&1 || (tail -20 $(@D)/endpoints.log; exit 1)
	grep "^shift hold:" $(@D)/endpoints.log | tail -4
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit flow/shift_hold_eco.tcl > $(@D)/shift_hold.log 2>&1 || (tail -20 $(@D)/shift_hold.log; exit 1)
	grep "^shift hold:" $(@D)/shift_hold.log

# The final database, DEF and netlist come from the shift hold ECO's database; the GDS is merged by KLayout.
$(LAYOUT_DIR)/final/inputs.sha: flow/final.tcl flow/merge_gds.py $(LAYOUT_COMMON) $(SHIFT_HOLD_DIR)/shift_hold.def FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(LAYOUT_TOOL) -version; klayout -v)

$(LAYOUT_DIR)/final/final.odb $(LAYOUT_DIR)/final/final.def $(LAYOUT_DIR)/final/$(DESIGN).v &: $(LAYOUT_DIR)/final/inputs.sha
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(@D)/time.txt \
	  $(LAYOUT_TOOL) -exit flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)

$(LAYOUT_DIR)/final/final.gds: $(LAYOUT_DIR)/final/final.def flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $< $@ > $(@D)/merge_gds.log 2>&1 || (tail -20 $(@D)/merge_gds.log; exit 1)

# Sign-off feeds each bump where its M9 straps cross its pad; the list is committed with this generator.
power_sources: $(LAYOUT_DIR)/pdn/pdn.def
	openroad -exit -no_splash scripts/bump_sources.tcl

clock_report: $(LAYOUT_DIR)/cts/cts.def
	laypnr -exit scripts/clock_report.tcl

# The same on the final layout, with the routed wires' extraction.
clock_report_final: $(LAYOUT_DIR)/final/final.def
	CLOCK_STAGE=final laypnr -exit scripts/clock_report.tcl

layout_check: $(LAYOUT_DIR)/place/placed.def
	openroad -exit -no_splash scripts/check_floorplan.tcl

# The same check on the final layout, with its routed wires, copied clock gates and ECO cells.
layout_check_final: $(LAYOUT_DIR)/final/final.def
	CHECK_DEF=$< CHECK_STAGE=final openroad -exit -no_splash scripts/check_floorplan.tcl

layout_picture: $(LAYOUT_DIR)/place/placed.def
	$(PYTHON_EXE) flow/picture.py $< $(LAYOUT_DIR)/place/layout.png

final_picture: $(LAYOUT_DIR)/final/final.def
	$(PYTHON_EXE) flow/picture.py $< $(LAYOUT_DIR)/final/layout.png

# HAND-OFF VIEWS
# One session writes the abstract and the netlist, and one for each corner its SPEF and the functional
# timing model, then a second the shift mode's model from that SPEF. The slow corner's sessions also
# write each mode's SDC. The four lines of sessions run side by side.
VIEW_DIR     := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_SDC     := $(VIEW_DIR)/$(DESIGN).sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc
VIEW_FILES   := $(addprefix $(VIEW_DIR)/$(DESIGN),.lef .v) $(VIEW_SDC) \
                $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib $(VIEW_DIR)/$(DESIGN)_shift_$(corner).lib \
                  $(VIEW_DIR)/$(DESIGN)_$(corner).spef)
VIEW_INPUTS  := $(LAYOUT_DIR)/final/final.def flow/views.tcl $(LAYOUT_COMMON) $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl

define view_session
@mkdir -p $(VIEW_DIR)
VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_DIR=$(VIEW_DIR) /usr/bin/time -f "wall %e s, peak %M kB" -o $(VIEW_DIR)/$(1)_$(2).time \
  $(LAYOUT_TOOL) -exit flow/views.tcl > $(VIEW_DIR)/$(1)_$(2).log 2>&1 || (tail -20 $(VIEW_DIR)/$(1)_$(2).log; exit 1)
endef

# The delivered SDCs must read without this installation's files.
.PHONY: views
views: $(LAYOUT_DIR)/final/final.def flow/views.tcl
	$(MAKE) --no-print-directory -j 4 $(VIEW_FILES)
	@missing=0; for file in $(VIEW_FILES); do \
	  if [ ! -s $$file ]; then echo "views: $$file is missing or empty"; missing=1; fi; \
	done; exit $$missing
	@if grep -n -E '^[^#]*(\<source\>|/opt/)' $(VIEW_DIR)/*.sdc; then echo "views: an SDC above reads files of this installation"; exit 1; fi

$(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).v &: $(VIEW_INPUTS)
	$(call view_session,common,func)

define view_corner
$(VIEW_DIR)/$(DESIGN)_$(1).lib $(VIEW_DIR)/$(DESIGN)_shift_$(1).lib $(VIEW_DIR)/$(DESIGN)_$(1).spef $(if $(filter slow,$(1)),$(VIEW_SDC)) &: $(VIEW_INPUTS)
	$$(call view_session,$(1),func)
	$$(call view_session,$(1),shift)
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))
