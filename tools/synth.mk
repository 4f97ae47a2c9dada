# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_SDC := constraints/$(DESIGN)_func.sdc
SLVT_MOST := 32

$(SYNTH_DIR)/inputs.sha: $(RTL_FILES) tools/synth.tcl tools/clock_gate_icg.v $(SYNTH_SDC) /opt/signoff/sdc.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^),gatesyn --version)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(SYNTH_DIR)/time.txt \
	  gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(filter-out rtl/models/%,$(RTL_FILES)) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-6]|PROOF-001" $(SYNTH_DIR)/synth.log
	awk -v most=$(SLVT_MOST) -f tools/vt_share.awk $@ | tee $(SYNTH_DIR)/vt.txt

# EQUIVALENCE
# The placed netlist, scan included, against the RTL.
EQ_DIR := $(BUILD)/eqcheck
EQUIVALENCE_PASS := $(EQ_DIR)/pass
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS := $(foreach vt,LVT SLVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
EQ_MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
EQ_NETLIST ?= $(BUILD)/eqcheck/placed.v
comma := ,

$(BUILD)/eqcheck/inputs.sha: $(EQ_NETLIST) $(RTL_FILES) $(SYNTH_NETLIST) tools/clock_gate_icg.v tools/eqcheck.yaml.in tools/drop_port.py FORCE
	$(call content_stamp,$(filter-out FORCE,$^),eqcheck --version; gatesyn --version)

# The reference takes the clock gate wrapper as the ICG cell that synthesis maps it to, since a latch of the
# RTL cannot pair with the cell. An x that the RTL leaves, such as a read past the end of a vector, may take
# any value in the netlist.
# eqcheck refuses a path through a link, so it runs in the real folder behind build/.
$(BUILD)/eqcheck/pass: $(BUILD)/eqcheck/inputs.sha
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/report.json $@
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(KIT_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(EQ_MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/reference.v --findings $(EQ_DIR)/in/reference.findings \
	  $(patsubst %/clock_gate.sv,tools/clock_gate_icg.v,$(RTL_FILES)) > $(EQ_DIR)/reference.log 2>&1 \
	  || { cat $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/drop_port.py $(EQ_NETLIST) scan_out $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQ_DIR)/in/hints
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/reference.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e 's|@LIBS@|$(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS) $(EQ_MACRO_LIBS)))|' \
	  tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep "Verdict" $(EQ_DIR)/run.log
	touch $@

# The placed netlist comes from the DEF, which laypnr reads but OpenROAD's database does not share.
$(BUILD)/eqcheck/placed.v: $(PLACE_DEF)
	mkdir -p $(@D)
	PLACED_DEF=$(PLACE_DEF) PLACED_NETLIST=$@ laypnr -no_init -no_splash -threads 4 -exit tools/def_netlist.tcl > $(@D)/def_netlist.log 2>&1 \
	  || { tail -20 $(@D)/def_netlist.log; exit 1; }

# TOOL CHECK
# CI names the tools that are missing before anything runs.
FLOW_TOOLS := make python3 sha256sum gatesyn laypnr eqcheck poppy signoff openroad verilator

.PHONY: check-tools
check-tools:
	@missing=""; for tool in $(FLOW_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi
