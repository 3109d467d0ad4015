include = "signoff/gnss_baseband.limits.toml"
patience = 4
design = "design.json"

[files]
synth = "build/gnss_baseband/1_synth.v"
odb = "build/gnss_baseband/final.odb"
gds = "build/gnss_baseband/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# POWER
# The run "power" keeps every clock at its signed-off period and tracks 48 channels; its window
# between two figures that it prints gives the activity.
[power]
workload = "test=power"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "adc_rst_n", "fab_rst_n", "ref_rst_n"]
modes = ["func"]
reason = "reset pins are asynchronous; each reaches its own reset synchroniser and the close synchronisers of its crossings"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n", "fab_rst_n", "ref_rst_n"]
modes = ["shift"]
reason = "test mode takes every reset from its pin, bypassing the synchronisers, and the tester drives it on the test clock"

[[crossing]]
scheme = "synchroniser"
from = ["*_pointer_sync.d"]
reason = "Gray-coded FIFO pointers change one bit per step; synthesis names each pointer register after the synchroniser input it drives"

[[crossing]]
scheme = "synchroniser"
from = ["*source_toggle*"]
reason = "event toggles of the handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["*_close", "*command_abort"]
reason = "port close flops of the other side of a crossing, which gate the pointer reset; synthesis names the core side's command close flop after the command_abort output that it also drives"

[[crossing]]
scheme = "qualified"
from = ["*storage*"]
reason = "FIFO words are written before the write pointer that announces them is synchronised, and the read select follows that pointer"

[[crossing]]
scheme = "qualified"
from = ["*config_hold*"]
reason = "the time base divider is held in the core until the acknowledge toggle returns or both sides have closed, and the ref side samples it after the request toggle"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the chain for half a test clock wherever a chain passes from one clock tree to another"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis, so functional operation is compared with scan enable low"
