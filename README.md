# tx_scheduler

The host transmit scheduler of a 2x200GbE SmartNIC, one hard macro per port.
It keeps 2,048 transmit queues in a three-level deficit weighted round-robin
tree (16 tenants, 16 VFs per tenant, 8 queues per VF) and picks one queue
every 3 cycles at 892.9 MHz, the minimum-frame time of 200GbE. Scheduling
state lives in 16 queue banks (128x64) and 4 VF banks (64x64) and in flops.
The block is built flat in ASAP7 from one RTL in two outline revisions:
`base`, and `reduced`, which gives the top 4% of the height to the
descriptor engine.

![routed base revision](doc/images/base_final.png)

The base revision routed and filled (release run r43), written by
`flow/final_image.tcl` with the supply nets hidden: 20 register files along
the south edge, logic in the band above them and in the centre column.
`doc/images/reduced_final.png` is the reduced revision from the same run.

![reduced revision by unit](doc/images/reduced_units.png)

The reduced revision's final layout (release run r43), drawn by
`flow/unit_image.py` (`make unit-images`). The cells of the release 1.3
ECO are black and drawn 1 um larger than they are. Registers are coloured
by unit (tenant records green, queue bank group orange, VF bank group
blue, selection output purple, slot sequencer yellow, ring and resets
brown, clock tree red, `scan_enable` tree pink), the banks in their
group's colour and the flattened logic in grey. `doc/images/base_units.png` is the
base revision. The global-route congestion maps in `doc/images` are
release 1.2's (run r40), since release 1.3 has no global route of its own.

## Status

Release 1.3 is delivered. It changes the function by ECO from release 1.2,
so that a head of 1 to 63 bytes is charged 64 bytes, as the MAC pads the
frame. Release 1.2 charged such a head its own length. Release 1.3 is run
r43, one `make signoff` in a fresh checkout of commit 0bbd632 with an
empty build folder, then `signoff run --record` and `signoff run
--release` on both configurations (`runs/closure_r43.rst`). `make signoff`
rebuilds release 1.2 from its commit (a44a81e) by its own flow, patches
its final layouts (`doc/plan.rst`, Functional ECO), and writes GDS, LEF,
Liberty at SS and FF, netlist and SPEF of both revisions. Its RTL is
`rtl/` with `eco/charged_length.patch`, frozen at commit 3e0f5e7. Both
revisions are signed off with `[frozen]` in force. `signoff run`,
`signoff run --record` and `signoff run --release` read SIGNOFF PASS on
`signoff/tx_scheduler.toml` and `signoff/tx_scheduler_reduced.toml`, and
every own script passes, the outline check included.

Release 1.2 (run r40, commit a44a81e) is the last release of the old
charging rule. It stays buildable from its commit: `git worktree add
../release_1.2 a44a81e`, then `make signoff` in that folder. `make start`
here builds only its final layouts, in `build/release_1.2`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| selections | 3 cycles each | 3.000 | bench `workload`, run r43 |
| doorbells, returns | 3 cycles each | 3.000, 3.000 | bench `workload`, run r43 |
| doorbell to `select_valid`, idle block | 10 cycles | 7 | bench `latency`, run r43 |
| doorbells under ring load | | 3.047 cycles | bench `ring`, run r43 |
| RTL line and branch coverage | 90% | 99.3% lines, 99.2% branches | `signoff run`, run r43 |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (three argued equivalent in `doc/plan.rst`) | `signoff run`, run r43 |
| `clk` setup, SS, extracted | 0 ps | +29.1 ps base, +16.4 ps reduced (release 1.2: +31.4, +16.5) | `signoff run`, run r43 |
| hold, SS, TT and FF, both modes | 0 ps | +12.1 ps base, +12.2 ps reduced (release 1.2: +10.2, +8.2) | `signoff run`, run r43 |
| slew, capacitance, fanout | Liberty and SDC | met, both revisions | `signoff run`, run r43 |
| clock-pin slew at TT | 60 ps | 31.0 ps base, 27.7 ps reduced | `signoff run`, run r43 |
| SLVT share of cells | 28% | 17.8% base, 18.1% reduced | `check_vt_mix.py`, run r43 |
| utilization, base | 50% | 48.1% synthesized, 49.5% placed | `doc/plan.rst` (synthesized), `check_outline.py`, run r43 (placed, release 1.2's placement) |
| utilization, reduced | about 54% | 54.0% synthesized, 55.8% placed | `doc/plan.rst` (synthesized), `check_outline.py`, run r43 (placed, release 1.2's placement) |
| outline, base | 4:1 | 204.12 x 51.03 um (4.00:1), 10,416.2 um2 | run r43 |
| outline, reduced | top 4% of the height removed | 204.12 x 48.87 um, 9,975.3 um2 (8 rows, 2.16 um, 4.2%) | run r43 |
| static IR drop per rail | 3% | 2.28% base, 2.28% reduced (estimate) | `signoff run`, run r43 |
| global route overflow | 0 | 0, both revisions (release 1.2; the ECO routes incrementally) | run r40 |
| DRC, LVS, routing | clean | clean, both revisions | `signoff run`, run r43 |
| pin comparison between revisions | kept edges unchanged | south 68, west 31, east 26 unchanged; north 34 moved down 2.16 um, on the DEFs and the LEF abstracts | `compare_pins.py`, run r43 |
| pins and size against release 1.2 | unchanged | 159 signal pins unchanged, same size, both revisions | `compare_pins.py --same-outline`, run r43 |
| ECO: cells added, removed | | 18 and 11 base, 21 and 11 reduced | `signoff run` (`frozen`), run r43 |
| ECO: cells resized, moved | 0 | 0 and 0, both revisions | `signoff run` (`frozen`), run r43 |
| ECO: nets rerouted | | 70 base, 95 reduced | `signoff run` (`frozen`), run r43 |

Setup is 2.3 ps lower in the base revision than in release 1.2: its worst
path is unchanged, but the ECO's route moved the wiring of the launch
register's clock leaf net, which stands beside the new cells, and that
clock arrives 2.8 ps later (`runs/closure_r43.rst`). Bank timing and power
rest on the register files' typical-only Liberty and are estimates. How
each figure came about is in `runs/`.

CI places both revisions from the patched RTL and runs `signoff run
--early` on each placed database; both pass.

## Use

| Command | What it does |
|---|---|
| `make model` | reference model unit tests (pytest) |
| `make eco-rtl` | `rtl/` with `eco/charged_length.patch` applied, in `build/eco/rtl` |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the patched RTL |
| `make synth` | Yosys synthesis of the patched RTL to `build/synth/tx_scheduler.v` |
| `make place` | scan, floorplan, power grid and placement of both revisions |
| `make start` | release 1.2 rebuilt from its commit to its final layouts in `build/release_1.2`, the start of the ECO |
| `make eco-patch` | the release 1.3 patch on each start layout (`build/REV/5_5_patch.odb`, `patch.rpt`) |
| `make eco`, `make final` | the two timing rounds after the patch, and the final layouts of both revisions |
| `make cts`, `make global-route`, `make route` | clock tree, global and detailed route of a full run from the patched RTL, which no release uses |
| `make stage-slack` | worst setup and hold slack of each stage of the selection loop on each final layout |
| `make congestion` | track usage of the last global route in the pin channels (`grt_channels.rpt`) and as a map (`5_1_grt_congestion.png`) |
| `make leakage` | leakage power of each final layout at TT (`leakage_tt.rpt`) |
| `make grid-screen` | the power grid alone at channel widths from 1.35 to 1.40 um and release 1.1's grid, each judged by `signoff run --only drc` on eight draws of windows (`build/grid_screen/REV.rpt`, 50 minutes) |
| `make views` | hand-off views of each revision in `build/REV/`: `tx_scheduler_REV.gds`, `.lef`, `.v`, SPEF at SS, TT and FF, SDC of both modes, Liberty at SS and FF of both modes, and the comparison of each model with the block's own timing |
| `make checks` | own checks: scan shift, reset X check, pin comparison, Vt mix, outline, clocks |
| `make signoff` | release 1.2 from its commit, the ECO and both revisions to GDS and views, the own checks on the final layouts, the pin comparison with release 1.2, and `signoff run` on both configurations (56 minutes on 15 cores, run r43) |
| `make ci` | what CI runs: model, bench with mutants, placement of both revisions, floorplan and own-check negative cases, early sign-off on both placed databases |

The test command is `bash .ci/run`. It installs what it needs and runs
`make ci`.

Tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3.11 with pytest, the ORFS ASAP7 platform in
`$FLOW_HOME`, and the installed `signoff` command, which is the project's
sign-off. Only a `SIGNOFF PASS` from it counts as signed off.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, as frozen for release 1.2 |
| `eco/` | the RTL patch of release 1.3 |
| `macros/` | behavioural models of the register files with the LEF's pins |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/settings/` holds their settings by stage, and `flow/layer_rc.tcl` the wire RC fitted to extraction by `scripts/rc_fit.py` |
| `scripts/` | own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
