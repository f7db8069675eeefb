# Mersey-BVG functional mode (ps, fF)

# Core clock
create_clock -name clk -period 711 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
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
# scan_en is low in functional mode, so every flop takes its D input and the
# clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Book changes
set_input_delay {*}$core -max 285 [get_ports {bk_valid bk_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {bk_valid bk_data[*]}]
set_output_delay {*}$core -max 320 [get_ports bk_ready]
set_output_delay {*}$core -min 0 [get_ports bk_ready]

# Credit updates
set_input_delay {*}$core -max 355 [get_ports {cu_valid cu_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cu_valid cu_data[*]}]
set_output_delay {*}$core -max 320 [get_ports cu_ready]
set_output_delay {*}$core -min 0 [get_ports cu_ready]

# Views
set_input_delay {*}$core -max 355 [get_ports vw_ready]
set_input_delay {*}$core -min 0 [get_ports vw_ready]
set_output_delay {*}$core -max 320 [get_ports {vw_valid vw_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {vw_valid vw_data[*]}]

# APB
set_input_delay {*}$apb -max 4500 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_output_delay {*}$apb -max 4500 [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_rdata[*] apb_ready apb_slverr}]

# Resets
# rst_n and presetn are asserted asynchronously and released through their
# synchronizers. They are timed from the clock edge with no budget, their
# paths keep a bound of one core period, and removal at the synchronizers is
# not checked.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay 711 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan ports, chains 0 to 15 on clk and chain 16 on pclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
# The chains carry no data while scan_en is low. The scan ports are timed
# from the clock edge with a bound of one core period here, and get their
# budgets in shift mode.
set_input_delay {*}$core 0 [get_ports $core_scan_in]
set_output_delay {*}$core 0 [get_ports $core_scan_out]
set_input_delay {*}$apb 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb 0 [get_ports {scan_out[16]}]
set_max_delay 711 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 711 -ignore_clock_latency -to [get_ports {scan_out[*]}]

# Crossings between clk and pclk
# The clocks are asynchronous and every path between them ends in a
# synchronizer or in the request and acknowledge handshake. The bound of one
# core period keeps their skew small, and hold has no meaning across them.
set_max_delay 711 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 711 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
