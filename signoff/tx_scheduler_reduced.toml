include = ["signoff/tx_scheduler_reduced.limits.toml", "signoff/implementation.toml"]
design = "design.json"

[files]
synth = "build/synth/tx_scheduler.v"
odb = "build/reduced/6_final.odb"
gds = "build/reduced/6_final.gds"
