include = ["signoff/tx_scheduler.limits.toml", "signoff/implementation.toml"]
design = "design.json"

[files]
synth = "build/synth/tx_scheduler.v"
odb = "build/base/6_final.odb"
gds = "build/base/6_final.gds"
