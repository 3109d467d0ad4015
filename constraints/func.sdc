# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name adc_clk -period 15273 [get_ports adc_clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
create_clock -name ref_clk -period 38461 [get_ports ref_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 459 [get_clocks adc_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -setup 1154 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional operation takes the reset synchronisers, so the pin bypass is held off.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low in functional operation and capture, so the scan multiplexers and clock gate test
# enables pass only functional paths here. The shift mode leaves it free.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have one typical view only, so their arcs carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

source /opt/signoff/sdc.tcl

# ADC INTERFACE
# The front end launches adc_data with the clock that it forwards, so the budget counts from adc_clk at the pin.
set_input_delay -clock adc_clk -max 7600 [get_ports {adc_data[*]}]
set_input_delay -clock adc_clk -min 300 [get_ports {adc_data[*]}]

# FABRIC INTERFACE
set fabric_inputs [get_ports {fab_in_valid fab_in_data[*] fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_data[*]}]
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 900 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 1000 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# TIME BASE INTERFACE
set time_outputs [get_ports {time_epoch time_mark[*]}]
set outside [at_mean_arrival ref_clk]
set_output_delay {*}$outside -max 15000 $time_outputs
set_output_delay {*}$outside -min 0 $time_outputs

# RESET INPUTS
# Each reset pin is tied to its own clock by a zero delay, so that the endpoints it reaches are timed,
# and the bound below replaces the clock relation. Reset pins reach only reset synchronisers and the
# close synchronisers of the crossings, and one core period bounds every branch without the tree.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock adc_clk [get_ports adc_rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]
set_input_delay 0 -clock ref_clk [get_ports ref_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n adc_rst_n fab_rst_n ref_rst_n}]
# Reset pins are asynchronous and have no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n adc_rst_n fab_rst_n ref_rst_n}]

# CROSSINGS
# Every first synchroniser stage takes a foreign Gray pointer bit, toggle or reset pin. One core period
# bounds the skew between the bits of a pointer.
set_max_delay 1000 -ignore_clock_latency -to [get_pins {*meta_sync_reg*/D}]
# The synchroniser resolves the foreign edge, so no hold relation exists.
set_false_path -hold -to [get_pins {*meta_sync_reg*/D}]

# FIFO words are written at least two read cycles before the pointer that announces them arrives, so
# the read multiplexer path into the reading domain is bounded like the pointer bits.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_sample_input.u_fifo.storage*}] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_fabric_bridge.u_command_fifo.storage*}] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_fabric_bridge.u_report_fifo.storage*}] -to [get_clocks fab_clk]
# A written word is stable for as long as the reading side can select it.
set_false_path -hold -from [get_cells {u_sample_input.u_fifo.storage*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_fabric_bridge.u_command_fifo.storage*}] -to [get_clocks core_clk]
set_false_path -hold -from [get_cells {u_fabric_bridge.u_report_fifo.storage*}] -to [get_clocks fab_clk]

# The divider value is held in the core from the request toggle until the acknowledge returns, and a
# reset clears it only once both sides of the crossing have closed.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_time_base.config_hold*}] -to [get_clocks ref_clk]
# The held value does not change while the ref side may sample it.
set_false_path -hold -from [get_cells {u_time_base.config_hold*}] -to [get_clocks ref_clk]

# SCAN PORTS
# The scan inputs are held low in functional operation, and the shift mode times them against the
# test clock.
set_case_analysis 0 [get_ports {scan_in[*]}]

# The scan outputs get an output delay like every output, so that they count as constrained.
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# The chains are stitched after placement, and until then tie cells drive scan_out.
if {[llength [get_cells -quiet scan_lockup_*]]} {
    # The scan outputs are not read in functional operation. The shift mode times them.
    set_false_path -to [get_ports {scan_out[*]}]

    # A chain passes from one clock domain to another only through a lockup latch, and carries data
    # there only in shift, where one test clock drives every domain. Functional timing bounds these
    # links like any other crossing.
    set_max_delay 1000 -ignore_clock_latency -from [get_cells scan_lockup_*]
    set_false_path -hold -from [get_cells scan_lockup_*]
}
