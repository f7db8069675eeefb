# Mersey-BVG sign-off configuration: the implementation's files and settings
include = "signoff/mersey_bvg.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mersey_bvg.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
