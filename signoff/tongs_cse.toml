include = ["signoff/tongs_cse.limits.toml", "signoff/tongs_cse.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/tongs_cse/synth/tongs_cse.v"
def = "build/tongs_cse/final/final.def"
gds = "build/tongs_cse/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tongs_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tongs_cse_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

# The image past 16 MB moves 262,146 beats each way, which at gate level would take hours, so it runs in RTL
# alone, for the mutants and coverage.
[[extra_bench]]
top = "tongs_cse_tb"
files = ["model/tongs_model.sv", "tb/tongs_bench_pkg.sv", "tb/tongs_runs_pkg.sv", "tb/tongs_axi_memory.sv", "tb/tongs_axi_checker.sv", "tb/tongs_snapshot_units.sv", "tb/tongs_snapshot_checker.sv", "tb/tongs_drain_units.sv", "tb/tongs_link_partner.sv", "tb/tongs_port_monitor.sv", "tb/tongs_cse_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=large_image"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the lockup latch where scan chain 0 crosses from the clk_mgmt flops to the clk_core flops"

[[allow]]
what = "constant_output"
names = ["axi_awid", "axi_awsize", "axi_awburst", "axi_awcache", "axi_awprot", "axi_arid", "axi_arsize", "axi_arburst", "axi_arcache", "axi_arprot", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "fixed AXI fields: one write ID and one read ID, 64-byte INCR beats, modifiable normal data accesses, and bursts of at most four beats"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid"]
reason = "every write uses one ID and every read another, so responses are matched by order and their IDs carry nothing"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by the three-flop reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["*published_gray", "*read_gray"]
reason = "Gray pointers of the command and response FIFOs, each taken by a two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["*returned_gray"]
reason = "Gray count of flits whose tx credit came back, taken by the decoder's two-flop sync_cell"

[[crossing]]
scheme = "synchroniser"
from = ["*.cause", "*.flushed"]
reason = "reset handshake of the FIFO halves, taken by the partner domain's sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*g_entry*stored"]
reason = "FIFO words, read only behind the synchronised write pointer that published them"

[[crossing]]
scheme = "static"
from = ["scan_en"]
reason = "test input, held still in functional mode and moved only in shift, where one clock drives both ports; scan_in reaches no register while scan_en is held at 0, which sign-off does in both modes now that the shift SDC leaves scan_en free"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so the RTL has the ports with outputs tied low"

# Power and IR drop are judged over the overlapped swap, from its first stream beat to its last.
[power]
workload = "test=workload"
from_ns = "overlap_start_ns"
to_ns = "overlap_end_ns"

# Outline fixed at RTL freeze: 327.672 x 218.430 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 71574
