include = "signoff/gnss_baseband.limits.toml"
name = "gnss_baseband_eco1"
patience = 4
design = "eco/design_$rtl.json"

# The ECO's logic checks read the patched RTL (eco/design_eco1.json) and its synthesis. With
# -D rtl=release10 the patched bench runs on release 1.0's RTL, where test=bad_values must fail.
[vars]
rtl = "eco1"

[files]
synth = "build/gnss_baseband/eco1/1_synth.v"
odb = "build/gnss_baseband/eco1/final.odb"
gds = "build/gnss_baseband/eco1/final.gds"

# FROZEN
# Release 1.0's routed block is the start. The patch may add, remove and size logic cells and
# reroute their nets, on the base layers too, since the block has no spare cells. Ports, pins,
# outline, clock tree and the place of every start cell stay.
[frozen]
start = "build/gnss_baseband/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The 73 cells of the old cones that drive nothing once the changed inputs and the named net read
# the new logic, which flow/eco_apply.py removes; the list is its report's (reports/eco1_placed.txt).
# No other start cell is removed or moved.
except = [
    "_185871_", "_185879_", "_185883_", "_185884_", "_185886_", "_185934_", "_185935_",
    "_185936_", "_185939_", "_185940_", "_185941_", "_185944_", "_185945_", "_185946_",
    "_185948_", "_185949_", "_185951_", "_185952_", "_185953_", "_185954_", "_185955_",
    "_186079_", "_186094_", "_186096_", "_186097_", "_186098_", "_186099_", "_186100_",
    "_186101_", "_186102_", "_186103_", "_186104_", "_186105_", "_186106_", "_186107_",
    "_186109_", "_186110_", "_186111_", "_186113_", "_186114_", "_186115_", "_186116_",
    "_186117_", "_186119_", "_186124_", "_186129_", "_186130_", "_186131_", "_186134_",
    "_186135_", "_186136_", "_187176_", "_187177_", "_187178_", "_187179_", "_187180_",
    "_187181_", "_187182_", "_187183_", "_187184_", "_187185_", "_187186_", "_187187_",
    "_187188_", "_187190_", "_187192_", "_187193_", "_187194_", "_187371_", "_187638_",
    "_187684_", "_187685_", "_187686_"
]
reason = "functional ECO 1 on release 1.0: the bad-value check of the command parser"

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
reason = "the time base divider is held in the core until the acknowledge toggle returns, and the ref side samples it after the request toggle"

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
