kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                    # M8 and M9 carry power only
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeregfile_128x64 = 0.8

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 15.273                  # 65.472 MHz
uncertainty_ns = [0.010, 0.459]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.000
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = ["ref_clk"]
modes = ["func"]
period_ns = 38.461                  # 26 MHz
uncertainty_ns = [0.010, 1.154]

# SCAN SHIFT
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.000
uncertainty_ns = [0.010, 0.300]

# FUNCTIONAL PORTS
[[timing.port]]
name = ["adc_data*"]
modes = ["func"]
input_ns = [0.3, 7.6]
against = "pin"                     # data launched with the forwarded adc_clk

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["time_*"]
modes = ["func"]
output_ns = [0.0, 15.0]

# SHIFT PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_acq_cycles_per_period"
max = 256

[[goal]]
figure = "bench_track_load_pct"
max = 79.0

# OUTLINE
# Starting utilization of 56% with the macros counted, on the frozen synthesized netlist, in a
# 1.5:1 rectangle: core 304.9 x 203.3 um and die 309.3 x 207.6 um (64,211 um2), with a little
# room for rounding to the site grid.
[[goal]]
figure = "die_area_um2"
max = 64300

# POWER
# Power recovery for release 2.0, as sign-off measures it over the test=power window at TT. Release
# 1.1 (run R17) gives 107.0 mW in all and 49.1 mW in standard cells; the macro figure includes the
# specification's 1.5 and 0.8 mW per macro.
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 43.0
