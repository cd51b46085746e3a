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

The base revision of release 1.3 routed and filled (release run r44),
written by `flow/final_image.tcl` with the supply nets hidden: 20 register
files along the south edge, logic in the band above them and in the centre
column. `doc/images/reduced_final.png` is the reduced revision from the
same run.

![reduced revision by unit](doc/images/reduced_units.png)

The reduced revision's final layout of release 1.3 (release run r44),
drawn by `flow/unit_image.py` (`make eco-unit-images`). The cells of the
ECO are black and drawn 1 um larger than they are. Registers are coloured
by unit (tenant records green, queue bank group orange, VF bank group
blue, selection output purple, slot sequencer yellow, ring and resets
brown, clock tree red, `scan_enable` tree pink), the banks in their
group's colour and the flattened logic in grey.
`doc/images/base_units.png` is the base revision. The global-route
congestion maps in `doc/images` are release 1.2's (run r40), since the
ECO routes incrementally and has no global route of its own.

## Status

Release 1.3 is delivered. It is release 1.2 with a functional ECO, so that
a head of 1 to 63 bytes is charged 64 bytes, as the MAC pads the frame.
Release 1.2 charged such a head its own length. Release 1.3.1 (run r44)
has the same function and layouts as release 1.3 (run r43), and builds
both releases side by side in this tree:

| Release | Configurations | Layouts | Built by |
|---|---|---|---|
| 1.3, delivered | `signoff/tx_scheduler_eco.toml`, `signoff/tx_scheduler_reduced_eco.toml` | `build/base_eco`, `build/reduced_eco` | `make eco-backend`: the patches in `eco/` on copies, the ECO's scripts on release 1.2's final layouts |
| 1.2 | `signoff/tx_scheduler.toml`, `signoff/tx_scheduler_reduced.toml` | `build/base`, `build/reduced` | `make backend`: the frozen RTL, bench and flow, as at commit a44a81e |

Run r44 is one `make signoff` in a fresh checkout of commit ff882c6 with
an empty build folder, then `signoff run --record` on the two release 1.3
configurations and `signoff run --release` on all four
(`runs/closure_r44.rst`). All four read SIGNOFF PASS with and without
`--release`, and every own script passes on release 1.3's final layouts.
Release 1.3 is signed off with its `[frozen]` table, whose start is
release 1.2's final layout built in the same run, and with its own targets
of no start cell moved or resized.

The RTL of release 1.2 is `rtl/`, and that of release 1.3 is `rtl/` with
`eco/charged_length.patch`. Every file that builds release 1.2's final
layouts has its content of commit a44a81e (`doc/plan.rst`, RTL freeze).

| Target | Limit | Release 1.3, run r44 | Release 1.2, runs r40 and r44 | Source |
|---|---|---|---|---|
| selections | 3 cycles each | 3.000 | 3.000 | bench `workload` |
| doorbells, returns | 3 cycles each | 3.000, 3.000 | 3.000, 3.000 | bench `workload` |
| doorbell to `select_valid`, idle block | 10 cycles | 7 | 7 | bench `latency` |
| doorbells under ring load | | 3.047 cycles | 3.047 cycles | bench `ring` |
| RTL line and branch coverage | 90% | 99.3% lines, 99.2% branches | 99.3%, 99.2% | `signoff run` |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | `signoff run`; survivors argued equivalent in `doc/plan.rst` |
| `clk` setup, SS, extracted | 0 ps | +29.1 ps base, +16.4 ps reduced | +31.4, +16.5 | `signoff run` |
| hold, SS, TT and FF, both modes | 0 ps | +12.1 ps base, +12.2 ps reduced | +10.2, +8.2 | `signoff run` |
| slew, capacitance, fanout | Liberty and SDC | met, both revisions | met | `signoff run` |
| clock-pin slew at TT | 60 ps | 31.0 ps base, 27.7 ps reduced | 31.0, 27.7 | `signoff run` |
| SLVT share of cells | 28% | 17.8% base, 18.1% reduced | 17.8%, 18.1% | `check_vt_mix.py` |
| utilization, base | 50% | 49.5% placed (release 1.2's placement) | 49.5% | `check_outline.py`; 48.1% synthesized (`doc/plan.rst`) |
| utilization, reduced | about 54% | 55.8% placed (release 1.2's placement) | 55.8% | `check_outline.py`; 54.0% synthesized |
| outline, base | 4:1 | 204.12 x 51.03 um (4.00:1), 10,416.2 um2 | same | `check_outline.py` |
| outline, reduced | top 4% of the height removed | 204.12 x 48.87 um, 9,975.3 um2 (8 rows, 2.16 um, 4.2%) | same | `check_outline.py` |
| static IR drop per rail | 3% | 2.28% base, 2.28% reduced (estimate) | 2.28%, 2.28% | `signoff run` |
| global route overflow | 0 | n/a (the ECO routes incrementally) | 0, both revisions | release 1.2's global route |
| DRC, LVS, routing | clean | clean, both revisions | clean | `signoff run` |
| pin comparison between revisions | kept edges unchanged | south 68, west 31, east 26 unchanged; north 34 moved down 2.16 um, on the DEFs and the LEF abstracts | same | `compare_pins.py` |
| pins and size against release 1.2 | unchanged | 159 signal pins unchanged, same size, both revisions | | `compare_pins.py --same-outline` on the two releases' LEF views of run r44 |
| ECO: cells added, removed | | 18 and 11 base, 21 and 11 reduced | | `signoff run` (`frozen`) |
| ECO: cells resized, moved | 0 | 0 and 0, both revisions | | `signoff run` (`goals`) |
| ECO: nets rerouted | | 70 base, 95 reduced | | `signoff run` (`frozen`) |

Setup is 2.3 ps lower in release 1.3's base revision than in release 1.2:
its worst path is unchanged, but the ECO's route moved the wiring of the
launch register's clock leaf net, which stands beside the new cells, and
that clock arrives 2.8 ps later (`runs/closure_r43.rst`). An attempt to
hold the clock wiring in that route is in `runs/closure_r44.rst`. Bank
timing and power rest on the register files' typical-only Liberty and are
estimates. How each figure came about is in `runs/`.

CI runs the bench on release 1.2, the bench with coverage and mutants on
release 1.3, places both revisions of release 1.2 and runs `signoff run
--early` on each placed database.

## Use

| Command | What it does |
|---|---|
| `make model`, `make bench` | release 1.2: model unit tests (pytest), and `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `make place` | release 1.2: synthesis to `build/synth`, then scan, floorplan, power grid and placement of both revisions |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | release 1.2: clock tree, global and detailed route, two timing rounds and the final layouts in `build/REV` |
| `make views` | release 1.2's hand-off views in `build/REV/`: `tx_scheduler_REV.gds`, `.lef`, `.v`, SPEF at SS, TT and FF, SDC of both modes, Liberty at SS and FF of both modes, and the comparison of each model with the block's own timing |
| `make backend` | release 1.2's final layouts, views, stage table, congestion maps and leakage |
| `make eco-copy` | the patches in `eco/` applied to copies of the RTL, bench, model, design description and three round scripts, in `build/eco` |
| `make eco-model`, `make eco-bench` | release 1.3: model unit tests, and the function checks on both of its configurations |
| `make eco-synth` | release 1.3: synthesis of the patched RTL to `build/eco/synth`, its `files.synth` |
| `make eco-patch` | release 1.3: the changed registers, their cones and the patch on each final layout of release 1.2 (`build/REV_eco/5_5_patch.odb`, `patch.rpt`) |
| `make eco-backend` | release 1.3: the two timing rounds after the patch, the final layouts and the same views, stage table and leakage as `make backend`, in `build/REV_eco` |
| `make eco-unit-images` | release 1.3's final layouts coloured by unit, with the ECO's cells in black |
| `make leakage`, `make stage-slack`, `make congestion` | release 1.2: leakage at TT, worst slack of each stage of the selection loop, and global-route track usage in the pin channels and as a map |
| `make grid-screen` | the power grid alone at channel widths from 1.35 to 1.40 um and release 1.1's grid, each judged by `signoff run --only drc` on eight draws of windows (`build/grid_screen/REV.rpt`, 50 minutes) |
| `make checks` | own checks on release 1.2's placed layouts: scan shift, reset X check, pin comparison, Vt mix, outline, clocks |
| `make signoff` | both releases to GDS and views, the own checks on release 1.3's final layouts, the pin comparison of the two releases' LEF views, and `signoff run` on the four configurations (85 minutes on 15 cores, run r44) |
| `make ci` | what CI runs: both models' tests, the bench on release 1.2, the bench with coverage and mutants on release 1.3, placement of both revisions, floorplan and own-check negative cases, early sign-off on both placed databases |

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
| `eco/` | release 1.3's patches: RTL, bench, model and design description, and the timing-round scripts |
| `macros/` | behavioural models of the register files with the LEF's pins |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/settings/` holds their settings by stage, and `flow/layer_rc.tcl` the wire RC fitted to extraction by `scripts/rc_fit.py` |
| `scripts/` | own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
