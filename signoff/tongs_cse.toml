include = ["signoff/tongs_cse.limits.toml", "signoff/tongs_cse.sources.toml"]
design = "design.json"
patience = 2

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
from = ["*.cause", "*.flushed"]
reason = "reset handshake of the FIFO halves, taken by the partner domain's sync_cell"

[[crossing]]
scheme = "qualified"
from = ["*g_entry*stored"]
reason = "FIFO words, read only behind the synchronised write pointer that published them"

[[crossing]]
scheme = "static"
from = ["scan_en", "scan_in"]
reason = "test inputs, held still in functional mode and moved only in shift, where one clock drives both ports"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, so the RTL has the ports with outputs tied low"

[power]
workload = "test=workload"
