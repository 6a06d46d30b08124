# hartberg-fme

hartberg-fme is the fractional motion-estimation refinement engine of a
four-channel H.264 encoder. It takes one command per macroblock with the
integer vector of the integer search, interpolates the half-pel planes of the
reference strips into a window store of twelve SRAM macros, and returns the
quarter-pel vectors and costs of the 16x16 block and its four 8x8 partitions
a fixed 268 cycles later. It is built for IHP SG13G2 at 140 MHz, with three
cost lanes, an APB3 configuration port on its own clock, and full scan.

**Release 1.2 is in progress on main**: spare cells in the base, and metal
revision 1 (half-pel-only commands, `CTRL` bit 1) made on those spares in
metal and via layers alone, on both steppings. That gives four levels:
`fme` (the consumer base with spares), `fme_eco` (the automotive stepping
on it), and their metal revisions `fme_m1` and `fme_eco_m1`. The figures of
this work come from one build of 75537af's flow on this machine
(`runs/spares_1_2.rst`), not from a release run. The targets tables below
are still those of release 1.1.

**Release 1.1 is commit 071d498**, the power recovery. Its release run
was one `make signoff` in a fresh clone of 8e886e8 beside the project
folder, in one piece, then `signoff run signoff/fme.toml --release` and
`signoff run signoff/fme_eco.toml --release` in the same clone, each with
its own `--out` (`runs/release_1_1.rst`). The commits from 8e886e8 to
071d498 change only `views/` and `runs/signoff.csv`, which no stage of
`make` reads. The committed timing views (5836ffe) were pulled into the
clone during its route stage, hours before its sign-off runs, and were
byte for byte those that the run built. The recorded figures were
committed from its recorded runs (003a886, 071d498). Both levels gave SIGNOFF
PASS in the recorded and in the `--release` runs, and every own check
passed on both databases. The base draws 132.8 mW on the workload
against 191.3 mW at release 1.0 and a goal of at most 160 mW.

**Release 1.0 is commit 2566cd5** (`runs/release.rst`): both levels gave
SIGNOFF PASS in its release run, at 191.3 mW, before the power goal was
set.

After 071d498, main adds the gate-enable bench's check of the
macroblock buffer macros (c539946), the spare cells, the scan capture
test, the clock-net fanout limit of the repair after routing, and metal
revision 1 with its patches, metal stage and sign-off configurations.

![routed layout of the consumer base](runs/routed.png)

Routed layout of the consumer base (`make final`, release 1.1 run).

![cells that the automotive stepping changed](runs/eco_changes.png)

Cells that the automotive stepping changed, over the base's floorplan
(`make eco-picture`, release 1.1 run): red added (232 buffers of the ECO,
one delay cell and 11 antenna diodes), blue resized (235), on the base's
cells in light grey and the fourteen SRAM macros in dark grey. Nothing
was moved or removed. Each mark is drawn at least 16 um wide, so that it
shows at this scale.

## Targets

Figures from the release 1.1 run (`runs/release_1_1.rst`), with signoff
1.6d.

### Consumer base

| target | specification | measured | run |
|---|---|---|---|
| throughput, four channels | at most 324 cycles per macroblock | 285 | `signoff` bench, goals |
| latency, command to result | at most 336 cycles | 268 | same |
| power on the workload (goal) | at most 160 mW | 132.78 mW (clock network 36.4, registers 50.0, macros 23.6, logic 22.7) | `signoff` power, goals |
| setup, core clock at slow, 1.08 V, 125 C | no negative slack | +0.185 ns worst, both modes, every corner | `signoff` slack |
| hold, every corner, both modes | no negative slack | +0.027 ns worst (fast) | `signoff` slack |
| max transition, capacitance, fanout | 1.2 ns and Liberty's limits | pass | `signoff` electrical |
| clock slew, port skew | 150 ps, 0.5 ns | pass (102 ps, 0.261 ns) | `signoff` clocks |
| antennas | none | pass | `signoff` antenna |
| static IR drop per rail | 3% | 0.11% (VDD), 0.14% (VSS), fed at the chip strap crossings of the integration notes | `signoff` ir |
| DRC, LVS | clean, no waiver | DRC pass (the SRAM macros are black boxes to the deck; density not checked); LVS pass | `signoff` drc, lvs |
| RTL against the final netlist | equal | pass (42 of 37,412 points on 20,000 random cycles); `equiv` proved | `signoff` rtl, equiv |
| die area (goal) | at most 4,810,000 um2 | 4,807,810 um2 (2,771.04 x 1,735.02 um) | `signoff` goals |
| hold buffers | under 10% of cell area | 1.19% (1,127 cells, 18,164 um2 of 1,531,530 um2) | `scripts/hold_buffers.tcl` |
| register clock skew, macro lead | at most 0.50 ns; 0.35 to 0.65 ns at slow | 0.464 ns (2.700 to 3.164 ns); lead 0.500 ns | `scripts/clock_tree.tcl` |
| automotive ECO estimate | at most 4% of instances | 0.15%: no hold endpoint under 20 ps, 140 nets over 0.7 ns, of 94,229 instances | `scripts/eco_estimate.tcl` |
| scan chains | eight, every flop, flushed | pass: chains of 43 and 1,562 to 1,563 flops | `scripts/scan_flush.sh` |
| starting utilization, aspect | 53%, about 1.6:1 | 52.6%, 2761.4 x 1727.5 um core (1.599) | `scripts/check_floorplan.tcl` |
| four-state reset | no unknown control output after reset | pass | `scripts/reset_x.sh` |
| cells (locked plan 76,000, at most 1.5 times) | about 76,000 | pass (74,826 synthesized) | `signoff` size |
| bench, coverage, mutants | pass, 90% lines and branches, 85% and 70% | pass | `signoff` bench, coverage, mutants |

### Automotive stepping

The automotive stepping (`make eco`, `signoff/fme_eco.toml`) raises hold
uncertainty to 60 ps and lowers max transition to 0.7 ns, with RTL,
macros, ports, pins, outline and the clock tree's topology frozen.

| target | specification | measured | run |
|---|---|---|---|
| cells added, resized, moved or removed | at most 4% of synthesized cells | 0.73% of 74,826 (`eco_changed_pct`) | `signoff` goals; `eco/eco.tcl` logs: 233 added, 235 resized, none moved or removed, in two rounds |
| power on the workload (goal) | at most 160 mW | 132.87 mW | `signoff` power, goals |
| hold at 60 ps, every corner, both modes | no negative slack | +0.028 ns worst | `signoff` slack |
| setup at slow | no negative slack | +0.188 ns worst | `signoff` slack |
| max transition | 0.7 ns | pass; no clock net changed (`frozen` passed) | `signoff` electrical |
| frozen ports, logic, clock tree, pins, outline | unchanged | pass (5 of 5) | `signoff` frozen |
| equivalence to the frozen netlist | proved | pass | `signoff` equiv |
| DRC, LVS, IR drop | clean, clean, 3% | pass, pass, 0.11% (VDD) and 0.14% (VSS) | `signoff` drc, lvs, ir |
| hold buffers, base and ECO | under 10% of cell area | 1.19% and 1.18% (the ECO added one delay cell) | `scripts/hold_buffers.tcl` |
| scan chains | flushed | pass | `scripts/scan_flush.sh` |

The stepping's release run gave SIGNOFF PASS with 32 checks passed,
`goals` (5 of 5), `record` (19 of 19), `rebuilt`, `lock` and `frozen`
among them; `levels` and `faults` were N/A (no hardened macro, no fault
listed). The base's gave SIGNOFF PASS with 31 passed, `record` 18 of 18;
`frozen`, `levels` and `faults` were N/A. Both recorded runs of `make
signoff` gave SIGNOFF PASS (30 and 31 passed), and `scripts/signoff.sh`
ended with 12 steps passed and none failed.

## Power recovery

Sign-off power on the workload, by kind, from `scripts/power_breakdown.py`
on each run's power table (`make power-breakdown` in a built tree). The
attempts and their runs are in `runs/power_attempts.rst`, and the splits
by unit of the two releases in `runs/power_1_0.rst` and
`runs/power_1_1.rst`.

| mW | release 1.0 (2566cd5) | attempt 1 (tree only) | attempt 2 (73f658a) | attempt 3 (5cdf1b1) | release 1.1 (071d498) |
|---|---|---|---|---|---|
| clock network | 65.4 | 49.4 | 45.5 | 36.4 | 36.4 |
| registers | 57.3 | 56.8 | 50.0 | 50.0 | 50.0 |
| SRAM macros | 44.1 | 44.1 | 23.6 | 23.6 | 23.6 |
| logic | 24.5 | 24.3 | 22.8 | 22.7 | 22.7 |
| total (goal at most 160) | 191.3 | 174.6 | 141.9 | 132.7 | 132.8 |
| cells synthesized | 78,181 | 78,181 | 74,826 | 74,826 | 74,826 |
| standard-cell area, um2 | 1,630,456 | 1,599,391 | 1,575,857 | 1,533,237 | 1,533,522 |
| sign-off | SIGNOFF PASS, both levels | power and clocks only: clocks failed | SIGNOFF FAIL, both levels | SIGNOFF PASS, both levels; own register skew check failed (0.545 ns) | SIGNOFF PASS, both levels, recorded and `--release`; every own check passed |

What changed, at the causes that the release 1.0 breakdown showed:

- Clock gates that close: 29 gates behind the project's wrapper, each
  enabled by its registers' own load condition: per lane, the
  interpolator's pipeline, each filter unit's pixel and sample stores,
  each output buffer entry and plane, the read registers and each column
  group's read words, and the configuration registers. Open shares in the
  workload run range from 19.8% (output buffer planes) to 76.7% (the
  interpolator's pipeline); release 1.0's six gates were open 63 to 77% of
  cycles, all but the configuration gate. The specification's clock-gate
  table gives each gate's enable and open cycles, and
  `tb/fme_gate_tb.sv`, an extra bench around the locked one, fails a gate
  that opens in a cycle its unit idles.
- Window reads enable only the eight macros of the two words used
  (`read_group`), which took the window store from 42.6 to 22.1 mW.
- The clock tree starts its leaves at `sg13g2_buf_2` and sizes them by
  arrival, rebuilds the trees behind small gates, feeds each gate where
  its registers meet the mean arrival, and reports its own power at the
  tree stage (`build/fme/reports/tree_power.txt`): 42.6 mW at the
  typical corner with every gate open, against 77.5 mW for release 1.0's
  tree on its placement.
- The repair after routing runs three rounds, each on its own
  extraction. The third pads the early registers that the second round
  left, which took the register skew from 0.545 ns (attempt 3) to
  0.464 ns.

## Release 1.2 work

Figures from the build of 75537af's flow on this machine
(`runs/spares_1_2.rst`).

Spare cells: 74 clusters of 25 cells (two scan flops with reset, a
multiplexer, and-or gates, two- and three-input gates, inverters,
buffers of two sizes, a delay cell, two antenna diodes and five tie
cells) on a grid of 238.5 by 168.8 um, 25,376 um2, 1.83% of the
standard-cell area at global placement. Their 148 flops hang on core_clk
leaves and sit in the scan chains. The tree's own power at the tree stage
rose from 42.6 to 47.3 mW, and the register skew at slow was 0.455 ns
(release 1.1: 0.464 ns). No clock net is over a fanout of 8.

Metal revision 1 on the base (`fme_m1`), from `eco/metal.tcl`:

| figure | value |
|---|---|
| spares used for the change | 17: 3 `sdfrbpq_1`, 3 `mux2_1`, 4 `and2_1`, 2 `nor3_1`, 1 each of `inv_2`, `nand3_1`, `nor2_1`, `a21o_1`, `nand2_1` |
| spares used for repair | 2 `antennanp` (antennas), 18 `buf_8` in chains on 7 nets over 0.6 ns, no delay cell |
| clusters within 240 um of the change | 26, holding every kind needed at least twice over |
| nets routed again | 48 in the first round, 43 in the second |
| cells added, moved or removed | none (the stage fails otherwise) |

![spare cells of the base, used ones of metal revision 1 marked](runs/spares_m1.png)

Spare clusters over the base's floorplan (`scripts/spare_picture.py` on
`fme_m1`'s final database): free spares in blue, the 37 in use in red, on
the base's cells in light grey and the fourteen SRAM macros in dark grey.
The change and its repair use only clusters of the south band, where the
configuration registers, the scheduler and the compare lie.

| level | built | sign-off in this build |
|---|---|---|
| `fme` | yes; own checks all PASS (register skew 0.455 ns, lead 0.509 ns, floorplan 52.6%, hold buffers 1.23%, ECO estimate 0.14%, scan flush and capture, four-state reset) | `signoff run signoff/fme.toml` in full, without `--record`: 30 passed, `drc` with the kit's extra rules among them (power 139.08 mW, setup +0.169 ns, hold +0.050 ns). `record` failed, as it compares with release 1.1's recorded figures (cell area, excepted endpoints, power), which the spares change |
| `fme_eco` | yes: 206 and 7 cells added, 248 and 12 resized in its two rounds, none moved or removed; setup +0.184 ns, hold +0.030 ns at 60 ps in its report | not run |
| `fme_m1` | yes; clock tree, scan flush and scan capture PASS | `--only` all but bench, coverage, mutants, `drc` and `record`: 26 passed, `frozen` among them (0 cells added, moved, removed or resized, 101 nets rerouted), `equiv` and `rtl` against the patched RTL, `electrical`, `slack` (setup +0.169 ns, hold +0.050 ns), power 139.08 mW; `goals` failed only because the bench, which gives its cycle figures, was left out. Bench, coverage and mutants passed on the patched copy in a run of their own (5 of 5) |
| `fme_eco_m1` | started | not run |

## What is closed and what is open

Closed at release 1.1 (071d498, release run):

- both levels: SIGNOFF PASS in the recorded runs of `make signoff` and in
  the `--release` runs, with `rebuilt` (the committed LEF and Liberty
  views, equal byte for byte to the rebuilt ones) and `lock` passed, and
  `record` compared in the `--release` runs
- the power goal: 132.78 mW on the base and 132.87 mW on the
  stepping, against at most 160 mW
- the automotive stepping: hold at 60 ps, transition at 0.7 ns with no
  clock net changed, 0.73% of cells changed (`eco_changed_pct`),
  `frozen` and `equiv` passed
- every own check on the same databases: register skew 0.464 ns and
  macro lead 0.500 ns at slow, floorplan 52.6%, hold buffers 1.19%, ECO
  estimate 0.15%, scan flush and four-state reset on both databases
- `make views` and `make eco-views` in the release clone, with excerpts in
  `runs/handoff_fme.rst` and `runs/handoff_fme_eco.rst`

Open:

- the mutants of the release run's recorded base run left three
  survivors: 94 (`u_mb_buf.lane_read` stuck at 1), 95 (lane 1's
  `round_start` stuck at 1 as the condition of its round number) and 106
  (`u_sched.rd_index` never reset). After release 1.1, commit c539946
  extends the gate-enable bench to the macroblock buffer's macros, which
  catches 94 (`signoff run --only bench,mutants`: 30 of 30 and 18 of 20
  control mutants caught). 95 and 106 were traced and change no output:
  `round_number` is read only at a round's end, and every edge from a
  round's start to its end carries a tag of the same round; every use of
  `rd_index` is qualified by `rd_issue`, `streaming` or `pausing`, which
  are reset, and each read stream loads it with 0 first. Their outputs and lane 1's round fields were equal to the
  unmutated RTL's in every cycle of all twelve runs of the locked bench.
  The tool does not prove them, so they stay survivors. The `--release`
  runs count only the locked bench, so there mutants 29 and 98, which the
  gate-enable bench catches, survive as well; the bars are met either way.
- the lane gate is open for the whole read stream of a phase, also in a
  round in which its lane has no candidate (1,632 cycles in the workload
  run); the specification's table says so.
- the new gates behind the filter stores, output buffer and read
  registers take no `~rst_n` term, since their registers have no reset.
  Scan capture through all 29 gates is now tested (`scripts/scan_capture.sh`,
  review rows P6 and P7) and passed on release 1.1's databases and on this
  build's base; `make signoff` runs it on every level.
- at a release of over 10,000 cells sign-off leaves out the kit's extra
  DRC rules; the recorded runs ran them. Density is not checked by
  sign-off, and the SRAM macros are black boxes to DRC and LVS.
- `rtl` rests on random-cycle compare points rather than a proof; `equiv`
  and `rtl` compare with the scan enable and scan mode at 0.
- the mouth buffers lose their fixed status at the end of the route stage
  and are fixed again in place; which command unfixes them is not known.
- the flow's final report lists fanouts over 8 on some placement and
  wire buffers (13, 13, 10 and 9 in this build); sign-off's `electrical`
  check passed on the same database. At release 1.1 two clock branch
  buffers were at 9; the repair after routing now keeps every clock net
  within 8, and `scripts/clock_tree.tcl` fails a clock net over 8.

Open for release 1.2:

- the release run: `make signoff` of all four levels from a fresh clone,
  then `--release` runs of each. From this build's stage times it will
  take about seven hours (3 h 43 min to the base's GDS, then the four
  runs and three builds), so it is ordered with the two steppings first
  and may be resumed from the kept build folder.
- `fme_eco` and `fme_eco_m1` have not been signed off on this base, and
  the DRC of `fme_m1` has not been run. The build of `fme_eco_m1` was in
  its first round when this work stopped.
- a chain of the metal stage ends at the centre of the net's loads, so a
  net whose loads lie far apart keeps one long last leg (the command
  copy's output feeds a load in the south band's west and one in its
  east). `electrical` passed on `fme_m1` at 1.2 ns; the stepping's
  revision is held to 0.7 ns and has not been judged.
- the spare flops are not held by dont_touch, since the tree builder stops
  on a held flop, so the repair after routing may resize one (one
  `sg13g2_sdfrbpq_2` in this build).

`signoff/pending` holds no row.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `fme` |
| `tb/` | top-level testbench and its runs, four-state reset testbench |
| `model/` | reference model |
| `tests/` | case generator, model self-tests, generated cases |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `eco/` | the automotive stepping's ECO script, report and constraints; metal revision 1: RTL and bench patches, gate-level change, metal stage |
| `designs/` | design file of metal revision 1, naming the patched copy |
| `scripts/` | own checks: floorplan targets, four-state reset, scan flush and capture, clock tree, hold buffers, ECO estimate, IR feed points, pictures, CI and sign-off steps |
| `signoff/` | sign-off configuration, the locked limits, the pending list |
| `views/` | committed LEF and Liberty views of the four levels (generated) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures, recorded sign-off figures |

## Running

Tools needed: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
Python 3 with numpy and the klayout module (`$PYTHON_EXE` for the GDS
and the change picture), the IHP SG13G2 kit in `$PDK_ROOT`, the platform files
under `$FLOW_HOME/platforms/ihp-sg13g2`, and the `signoff` command, which is
the project's sign-off: only its SIGNOFF PASS counts as signed off.

The test command, which CI runs:

    make ci

It runs the model self-tests, checks that the committed cases are what the
generator writes, runs the change picture, report excerpt and power
breakdown scripts on small inputs (and sees each reject a bad one), runs
`signoff run signoff/fme.toml --only lock,design,bench,coverage,mutants`
(the locked bench and the gate-enable bench), the four-state reset
simulation, the flow through placement with its floorplan check, sees the
tree power script refuse the placed database, which has no tree, and
runs `signoff run --early` on the placed database.

`make place` builds synthesis, floorplan, power grid and placement into
`build/fme/`, and `make cts`, `make route`, `make repair`, `make final`
and `make gds` go on to the clock tree, the routed database, the three
rounds of repair after routing (each after its own extraction), the final
views and the GDS. `make views`
writes the hand-off views into `build/fme/views/` (its IR reports need the
sign-off run's logs in `build/signoff/fme/`). `make synth LANES=4` builds
the four-lane netlist into `build/fme-lanes4/`. Every stage reruns when
the content of its scripts changes.

`make eco` builds the automotive stepping from the base's final database
into `build/fme_eco/` (two ECO rounds, each with its own route and
extraction), and `make eco-views` writes its views. `make eco-picture` draws the
stepping's changes over the base's floorplan
(`build/fme_eco/reports/eco_changes.png`, with the list of changed cells
beside it), and `python3 scripts/handoff_excerpts.py FOLDER TITLE INTRO`
writes the excerpts of a views folder's reports. `make power-breakdown`
splits sign-off's power table by kind and unit, with each clock gate's
open share (`build/fme/reports/power_breakdown.rst`; it needs the
sign-off run's folder in `build/signoff/fme/`), and `make cts` writes the
tree's own power beside the tree (`build/fme/reports/tree_power.txt`).

`make half-only` copies the released RTL, model, bench and cases into
`build/half_only/` and applies the patches of metal revision 1, and
`make build/fme_m1/synth.v` synthesizes the patched RTL with the
unchanged script. `make metal` maps the gate-level change
(`eco/half_only.tcl`) onto the spare cells of the base's and of the
stepping's final databases (`eco/metal.tcl`, two rounds, each with its
own route and extraction) into `build/fme_m1/` and `build/fme_eco_m1/`.
`make m1-views` and `make eco-m1-views` write their views, and `make
spare-pictures` draws the spares over the floorplan with the used ones
marked.

`make signoff` rebuilds the design from a clean checkout to GDS, builds
the Liberty and LEF views, and runs `signoff run --record` in full on the
four levels in turn: the base, the automotive stepping, and the metal
revision of each. Each level is built beside the previous level's run,
at most two runs go side by side, and the own checks run on every routed
database (`scripts/signoff.sh`). The flow's threads are
pinned (`NUM_CORES` 4, `ROUTE_CORES` 7 since release 1.0, which used
12), since its results repeat only at a fixed count; `SIGNOFF_CORES` (7) sets each sign-off run's threads.
Each run writes its figures into `runs/signoff.csv`, which is committed
only from a run that passed. The release 1.1 run took 4 hours 43 minutes on 15 cores.

The release run is `make signoff` in a fresh clone, then `signoff run
signoff/fme.toml --release --out build/signoff/fme_release` and the same
for `signoff/fme_eco.toml` (`--out build/signoff/fme_eco_release`); each
takes 20 to 25 minutes, since a release of over 10,000 cells leaves the
kit's extra DRC rules out.

## RTL freeze

The RTL is frozen. A later RTL change needs a reason from a report, a
review row or a failing test, named in its commit.
