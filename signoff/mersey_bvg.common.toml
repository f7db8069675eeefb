# Mersey-BVG sign-off settings that every layout of the block shares: the
# modes, macros, inserted scan, allowed unread inputs, crossings, power and
# the bump file. Included by the configuration of the base layout and by
# that of a metal-only change; each of those gives [vars] layout and
# [files].
[[mode]]
name = "func"
sdc = ["constraints/mersey_bvg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mersey_bvg_shift.sdc"]

# SRAMs: the kit's views from the run-time kit, our own models
[[macro]]
name = "fakeram7_64x256"
lef = "build/kit/lef/fakeram7_64x256.lef"
lib = { typical = "build/kit/lib/fakeram7_64x256.lib" }
model = ["model/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/kit/lef/fakeram7_128x64.lef"
lib = { typical = "build/kit/lib/fakeram7_128x64.lib" }
model = ["model/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lef = "build/kit/lef/fakeram7_256x32.lef"
lib = { typical = "build/kit/lib/fakeram7_256x32.lib" }
model = ["model/sram/fakeram7_256x32.sv"]

# Scan chains are swapped in and stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# APB words are aligned and CTRL holds one bit
[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[1*]", "apb_wdata[2*]", "apb_wdata[3*]", "apb_wdata[4]", "apb_wdata[5]", "apb_wdata[6]", "apb_wdata[7]", "apb_wdata[8]", "apb_wdata[9]"]
reason = "APB addresses are word-aligned, and the only writable register, CTRL, holds one bit"

# Resets: asynchronous assertion, release through two flops
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.sync_first", "u_reset_sync_core.sync_second"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_apb.sync_first", "u_reset_sync_apb.sync_second"]
modes = ["func"]
reason = "the APB reset pin, asserted asynchronously and released through its synchronizer"

# Control and handshake between clk and pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.scan_pause_control", "u_regs.request", "u_regs.acknowledge"]
reason = "CTRL.scan_pause to the core, and the four-phase request and acknowledge of core-register reads"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_core.sync_second"]
reason = "the core's reset state, seen by the APB side to answer core-register accesses with an error"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_index"]
to = ["u_regs.holding"]
reason = "the register index is held while the request is high, and the holding register loads only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.holding"]
to = ["u_regs.apb_rdata"]
reason = "the holding register is still while the acknowledge is high, and the APB side reads it only on the synchronized acknowledge"

# Power: the workload run's activity, fed at the bump sites of the
# committed bump file, which must equal the one the floorplan writes
[power]
workload = "test=workload"

[[rebuilt]]
committed = "signoff/mersey_bvg.bumps.toml"
built = "$layout/power_sources.toml"
