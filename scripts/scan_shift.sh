#!/bin/bash
set -euo pipefail

netlist=$1
work=$2
chains=$work/chains.txt
kit_models=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$work/cells"

# CELL MODELS
# The kit models the RVT cells only: its combinational models are taken under the LVT and SLVT
# names, without the UDP tables that Verilator cannot read. Sequential cells come from our own models.
for group in AO OA SIMPLE INVBUF; do
  source_file=$(ls "$kit_models"/asap7sc7p5t_${group}_RVT_TT_*.v)
  for vt in L SL; do
    awk '/^primitive /{skip = 1} !skip{print} /^endprimitive/{skip = 0}' "$source_file" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" > "$work/cells/${group}_$vt.v"
  done
done

# CHAINS OF THE NETLIST
SHIFT_NETLIST=$netlist SHIFT_CHAINS=$chains openroad -no_init -no_splash -threads 4 -exit scripts/scan_chains.tcl \
  > "$work/chains.log" 2>&1 || { tail -20 "$work/chains.log"; exit 1; }
grep "^chains:" "$work/chains.log"

# BUILD
# The C++ is compiled without optimisation: at -Os one file of the flat netlist took over six minutes,
# and the shift runs take seconds either way.
verilator --binary --timing -j 4 --threads 1 --top-module scan_shift_tb --timescale-override 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP --x-assign unique --x-initial unique \
  --output-groups 16 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  -Mdir "$work/obj" -o scan_shift \
  tests/scan_shift_tb.sv tests/scan_shift_cells.v "$work"/cells/*.v rtl/models/*.v "$netlist" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }

# SHIFT RUNS
# Aligned clocks, then each clock port 300 ps behind the other.
status=0
for latencies in "0 0" "300 0" "0 300"; do
  read -r core_ps mgmt_ps <<< "$latencies"
  log=$work/shift_core${core_ps}_mgmt${mgmt_ps}.log
  "$work/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 +chains="$chains" +seed=1 \
    +core_latency_ps="$core_ps" +mgmt_latency_ps="$mgmt_ps" > "$log" 2>&1 || true
  echo "clk_core +$core_ps ps, clk_mgmt +$mgmt_ps ps: $(grep -o "shift: \(PASS\|FAIL\).*" "$log" || echo "no result")"
  grep -q "^shift: PASS" "$log" || { grep "^shift:\|Error\|error" "$log" | head -40; status=1; }
done
exit $status
