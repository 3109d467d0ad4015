# CLOCKS
# The tester drives every domain from one clock during shift and capture.
create_clock -name test_clk -period 10000 [get_ports {core_clk adc_clk fab_clk ref_clk}]

set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Test mode takes every reset from its pin, bypassing the synchronisers.
set_case_analysis 1 [get_ports test_mode]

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

# PORTS
set test_inputs [get_ports {core_rst_n adc_rst_n fab_rst_n ref_rst_n adc_data[*] fab_in_valid fab_in_data[*] fab_out_ready scan_en scan_in[*]}]
set outside [at_mean_arrival test_clk]
set_input_delay {*}$outside -max 5000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# CROSSINGS
# The tester clocks every domain together, so the functional crossings become paths of one clock.
# In shift every scan flop loads its scan input, so a D input that these paths reach is not
# selected, and the synchroniser stages are on no chain. Their hold therefore cannot change a
# shifted bit. The chain links that leave a FIFO word or the held divider keep their hold check in
# the functional mode, on the same trees. Setup stays timed at the test clock.
set_false_path -hold -to [get_pins {*meta_sync_reg*/D}]
set_false_path -hold -from [get_cells {u_sample_input.u_fifo.storage* u_fabric_bridge.u_command_fifo.storage* u_fabric_bridge.u_report_fifo.storage*}]
set_false_path -hold -from [get_cells {u_time_base.config_hold*}]
