# OWN CHECKS
# Included by the top Makefile from the repository root, after the layout include.
.PHONY: shift_sim xcheck

# SCAN SHIFT
# Every chain of a DEF's netlist is flushed in Verilator, with aligned clocks and with each clock port
# 300 ps behind the other. SHIFT_DEF may name the routed DEF.
SHIFT_DEF ?= $(PLACE_DEF)
SHIFT_DIR := build/shift/$(basename $(notdir $(SHIFT_DEF)))
SHIFT_NETLIST := $(SHIFT_DIR)/netlist.v

$(SHIFT_NETLIST): $(SHIFT_DEF)
	mkdir -p $(@D)
	PLACED_DEF=$< PLACED_NETLIST=$@ openroad -no_init -no_splash -threads 4 -exit tools/def_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

shift_sim: $(SHIFT_NETLIST)
	/usr/bin/time -f "wall %e s, peak %M kB" -o $(SHIFT_DIR)/time.txt scripts/scan_shift.sh $(SHIFT_NETLIST) $(SHIFT_DIR)
	cat $(SHIFT_DIR)/time.txt

# RESET X CHECK
# The RTL in poppy's four states from power-on through both resets. XCHECK_RTL may name a changed copy.
XCHECK_DIR := build/xcheck
XCHECK_RTL ?= $(RTL_FILES)

xcheck:
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) tests/reset_xcheck_tb.sv > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top reset_xcheck_tb --timescale 1ns/1ps --seed 1 --threads 4 \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || { grep -E "^xcheck:|FATAL|rror" $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep "^xcheck:" $(XCHECK_DIR)/xcheck.log
	grep -q "^xcheck: PASS" $(XCHECK_DIR)/xcheck.log
