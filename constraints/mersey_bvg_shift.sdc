# Mersey-BVG scan shift mode (ps, fF)

# Core clock, shifting
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock, shifting
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Built clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays get a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Test pins
# scan_en is high while the chains shift. Every scan flop then takes its SI
# input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# The test program holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Core chains 0 to 15
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4500 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4500 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]

# APB chain 16
set_input_delay {*}$apb -max 4500 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 4500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# Functional ports
set core_inputs [get_ports {bk_valid bk_data[*] cu_valid cu_data[*] vw_ready}]
set core_outputs [get_ports {bk_ready cu_ready vw_valid vw_data[*]}]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
# Nothing that the test reads passes the functional ports while it shifts,
# and the tester moves them at no set time. Like asynchronous pins they are
# timed from the clock edge with a bound of one core period, and the inputs
# get no hold check.
set_input_delay {*}$core 0 $core_inputs
set_output_delay {*}$core 0 $core_outputs
set_input_delay {*}$apb 0 $apb_inputs
set_output_delay {*}$apb 0 $apb_outputs
set_max_delay 711 -ignore_clock_latency -from $core_inputs
set_max_delay 711 -ignore_clock_latency -from $apb_inputs
set_max_delay 711 -ignore_clock_latency -to $core_outputs
set_max_delay 711 -ignore_clock_latency -to $apb_outputs
set_false_path -hold -from $core_inputs
set_false_path -hold -from $apb_inputs

# Crossings between clk and pclk
# The two clocks keep no set phase in shift mode either, and every path
# between them ends in a synchronizer or in the request and acknowledge
# handshake. They keep the functional bound of one core period, and hold has
# no meaning across them.
set_max_delay 711 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 711 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
