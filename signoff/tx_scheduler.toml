include = ["signoff/tx_scheduler.limits.toml", "signoff/implementation.toml"]
design = "design.json"

# The grid screen (make grid-screen) points this at a layout of its own.
[vars]
layout = "build/base/6_final"

[files]
synth = "build/synth/tx_scheduler.v"
odb = "$layout.odb"
gds = "$layout.gds"
