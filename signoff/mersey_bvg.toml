# Mersey-BVG sign-off configuration: the base layout
include = ["signoff/mersey_bvg.limits.toml", "signoff/mersey_bvg.bumps.toml", "signoff/mersey_bvg.common.toml"]
design = "design.json"

# The layout's folder; -D layout=... points a trial run at another build
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/mersey_bvg.v"
def = "$layout/final.def"
gds = "$layout/final.gds"
