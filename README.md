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

The base revision routed and filled (release run r18), written by
`flow/final_image.tcl` with the supply nets hidden: 20 register files along
the south edge, logic in the band above them and in the centre column.

![placed reduced revision by unit](doc/images/reduced_units.png)

The reduced revision placed (run r13; runs r13 to r18 share this
placement), drawn by `flow/unit_image.py` (`make unit-images`): registers
by unit (tenant records green, queue bank group orange, VF bank group blue,
selection output purple, slot sequencer yellow, ring and resets brown,
clock tree red, `scan_enable` tree pink), with the banks in their group's
colour and the flattened logic in grey. `doc/images/base_units.png` is the
base revision.

## Status

Release 1.0 is run r18: one `make signoff` in a fresh checkout of commit
46eff69 with an empty build folder, then `signoff run --release` on both
configurations (`runs/closure_r18.rst`). Both revisions are built from the
frozen RTL (commit 6ed95a3) to GDS, LEF, Liberty at SS and FF, netlist and
SPEF.

The base revision is signed off: `signoff run` and `signoff run --release`
read SIGNOFF PASS, and every own script passes on it.

The block is not signed off as a whole, because the reduced revision is
not. Its `signoff run` reads SIGNOFF OPEN and `signoff run --release`
SIGNOFF FAIL, on two rows of `signoff/pending`, and the own outline check
fails on it:

* setup at SS misses by 3.8 ps at 3 endpoints, on stage 2 from a queue
  bank's read data to a tenant record. Every cell on the path is SLVT after
  the ECO, and its first two gates take 180 ps across a 29 fF wire from the
  pair gate to the read tree. Nine attempts since run r06 are listed in the
  row.
* the clock-pin slew at TT is 70.2 ps against 60 at 4 pins of one tenant
  record, whose flop stands 16.4 um from its leaf buffer. SS and FF pass.
  The branch to it has 2.33 kohm in the extracted SS parasitics, against
  0.65 to 0.74 kohm to the buffer's other loads.
* placed utilization is 57.4% against the outline check's 52 to 56%
  (54.7% by the synthesized cells, from which the outline was sized).

The release is made from these databases, as the best routed ones. The
table gives run r18's figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| selections | 3 cycles each | 3.000 | bench `workload`, run r18 |
| doorbells, returns | 3 cycles each | 3.000, 3.000 | bench `workload`, run r18 |
| doorbell to `select_valid`, idle block | 10 cycles | 7 | bench `latency`, run r18 |
| doorbells under ring load | | 3.047 cycles | bench `ring`, run r18 |
| RTL line and branch coverage | 90% | 99.3% lines, 99.2% branches | `signoff run`, run r18 |
| mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 (three argued equivalent in `doc/plan.rst`) | `signoff run`, run r18 |
| `clk` setup, SS, extracted | 0 ps | +7.7 ps base, -3.8 ps reduced | `signoff run`, run r18 |
| hold, SS, TT and FF, both modes | 0 ps | +10.3 ps base, +5.2 ps reduced | `signoff run`, run r18 |
| slew, capacitance, fanout | Liberty and SDC | met, both revisions | `signoff run`, run r18 |
| clock-pin slew at TT | 60 ps | 58.9 ps base; 70.2 ps reduced (4 pins) | `signoff run`, run r18 |
| SLVT share of cells | 28% | 19.9% base, 21.8% reduced | `check_vt_mix.py`, run r18 |
| utilization, base | 50% | 48.7% synthesized, 50.6% placed | `doc/plan.rst` (synthesized), `check_outline.py`, run r18 (placed) |
| utilization, reduced | about 54% | 54.7% synthesized, 57.4% placed | `doc/plan.rst` (synthesized), `check_outline.py`, run r18 (placed) |
| outline, base | 4:1 | 204.12 x 51.03 um (4.00:1), 10,416.2 um2 | run r18 |
| outline, reduced | top 4% of the height removed | 204.12 x 48.87 um, 9,975.3 um2 (8 rows, 2.16 um, 4.2%) | run r18 |
| static IR drop per rail | 3% | 2.61% base, 2.61% reduced (estimate) | `signoff run`, run r18 |
| global route overflow | 0 | 0, both revisions | run r18 |
| DRC, LVS, routing | clean | clean, both revisions | `signoff run`, run r18 |
| pin comparison between revisions | kept edges unchanged | south 68, west 31, east 26 unchanged; north 34 moved down 2.16 um, on the DEFs and the LEF abstracts | `compare_pins.py`, run r18 |

Bank timing and power rest on the register files' typical-only Liberty
and are estimates. How each figure came about is in `runs/`.

CI places both revisions and runs `signoff run --early` on each placed
database; both pass.

## Use

| Command | What it does |
|---|---|
| `make model` | reference model unit tests (pytest) |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` on the RTL |
| `make synth` | Yosys synthesis to `build/synth/tx_scheduler.v` |
| `make place` | scan, floorplan, power grid and placement of both revisions |
| `make cts`, `make global-route`, `make route`, `make eco`, `make final` | later stages of both revisions |
| `make stage-slack` | worst setup and hold slack of each stage of the selection loop on each final layout |
| `make views` | hand-off views of each revision in `build/REV/`: `tx_scheduler_REV.gds`, `.lef`, `.v`, SPEF at SS, TT and FF, SDC of both modes, Liberty at SS and FF of both modes, and the comparison of each model with the block's own timing |
| `make checks` | own checks: scan shift, reset X check, pin comparison, Vt mix, outline, clocks |
| `make signoff` | both revisions from a clean checkout to GDS and views, the own checks on the final layouts, and `signoff run` on both configurations (about 55 minutes on 15 cores, run r18) |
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
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | behavioural models of the register files with the LEF's pins |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage; `flow/settings/` holds their settings by stage, and `flow/layer_rc.tcl` the wire RC fitted to extraction by `scripts/rc_fit.py` |
| `scripts/` | own checks for targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | plan, interface specification, design review, integration notes |
| `runs/` | run table and run records |
