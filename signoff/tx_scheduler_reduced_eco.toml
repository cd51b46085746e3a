include = ["signoff/tx_scheduler_reduced.limits.toml", "signoff/implementation.toml"]
design = "build/eco/design.json"

[vars]
layout = "build/reduced_eco/6_final"

[files]
synth = "build/eco/synth/tx_scheduler.v"
odb = "$layout.odb"
gds = "$layout.gds"

# ECO TARGETS
# The patch and the timing rounds only add cells and remove dead ones, so no
# start cell may move or change its master.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release 1.3 is a functional ECO on release 1.2's final layout (flow/eco.mk).
[frozen]
start = "build/reduced/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_23243_", "_23244_", "_23245_", "_23246_", "_23247_", "_23248_", "_23249_", "_23250_", "_23251_",
          "_23252_", "_23253_"]
reason = "the old charged-length gates, which the patch leaves driving nothing and removes (build/REV_eco/patch.rpt)"
