# Mersey-BVG sign-off targets, from the specification.
kind = "block"
kit = "asap7"

# The planned size is about 83,000 instances and 40 SRAM macros. This figure is
# a ceiling at twice that, because synthesis settings alone move the count by
# up to half.
cells = 166000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.711

# Core clock, 1.40625 GHz, and the APB clock, asynchronous to it
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.711
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Book changes
[[timing.port]]
name = "bk_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]

# Credit updates
[[timing.port]]
name = "cu_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.320]

# Views
[[timing.port]]
name = "vw_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.320]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan data, timed like APB since both run at 100 MHz from the south edge
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]

# Every port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate, for power and IR drop
[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram7_128x64 = 0.8, fakeram7_256x32 = 0.6 }

# Sustained throughput: one scan of every subscriber each 256 cycles
[[goal]]
figure = "bench_scan_cycles"
max = 256

# Book change at the input to the first view at the output, without contention
[[goal]]
figure = "bench_max_latency_cycles"
max = 15

# Outline at RTL freeze: 1.25 wide to 1 tall at 57% starting utilization
# (core 319.41 x 255.96 um inside a 1.08 um margin, die 321.57 x 258.12 um)
[[goal]]
figure = "die_area_um2"
max = 83010

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.24
max = 1.26
