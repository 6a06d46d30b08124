# hartberg-fme

hartberg-fme is the fractional motion-estimation refinement engine of a
four-channel H.264 encoder. It takes one command per macroblock with the
integer vector of the integer search, interpolates the half-pel planes of the
reference strips into a window store of twelve SRAM macros, and returns the
quarter-pel vectors and costs of the 16x16 block and its four 8x8 partitions
a fixed 268 cycles later. It is built for IHP SG13G2 at 140 MHz, with three
cost lanes, an APB3 configuration port on its own clock, and full scan.

![routed layout](runs/routed.png)

The design is not signed off. This revision adds sign-off's RC corners to
every estimate before extraction, a row halo of 2.4 um, a route reserve
of 0.05 on Metal3 and Metal5, and the automotive stepping as a two-round
ECO on the routed base. RTL freeze is declared (see the end of this
file). Every miss is listed in `signoff/pending` and below.

## Targets

Figures from `make signoff` at commit b4a2527 (base: stages from
391ea8d to b4a2527, see `runs/third_route.rst`), signoff 1.6d, unless
another run is named.

| target | specification | measured | run |
|---|---|---|---|
| throughput, four channels | at most 324 cycles per macroblock | 285 | `signoff` bench, workload run |
| latency, command to result | at most 336 cycles | 268 | same |
| setup, core clock at slow, 1.08 V, 125 C | no negative slack | -0.079 ns, one endpoint, in the interpolator's diagonal filter; typical and fast met | `signoff` slack |
| hold, every corner, both modes | no negative slack | -0.005 ns at fast in both modes, one macro data input; slow and typical met | `signoff` slack |
| max transition on core nets | 1.2 ns | 19 pins over at slow (worst 2.03 ns), 5 at typical, all behind one scan enable buffer of the repair after routing; capacitance and fanout pass | `signoff` electrical |
| clock slew, port skew | 150 ps, 0.5 ns | pass | `signoff` clocks |
| antennas | none | pass | `signoff` antenna |
| static IR drop per rail | 3% | 0.13% worst rail, fed at the chip strap crossings of the integration notes | `signoff` ir |
| DRC, LVS | clean, no waiver | LVS clean; DRC clean (0 markers, NW.b1 gone); the check failed only on the NW.b1 row that `signoff/pending` still held, removed in this revision | `signoff` drc, lvs |
| RTL against the final netlist | equal | pass, 43 of 37,403 points on random cycles (`rtl`); `equiv` proved | `signoff` rtl, equiv |
| hold buffers | under 10% of cell area | 1.29% (20,833 um2 of 1,616,478 um2) | `scripts/hold_buffers.tcl` |
| macro clock lead on the registers | about 0.5 ns | 0.286 ns at slow, 0.068 ns at fast, under the script's 0.35 to 0.65 ns; register skew 0.516 ns at slow, over the script's 0.50 ns | `scripts/clock_tree.tcl` |
| automotive ECO estimate | at most 4% of instances | 0.16%: 5 endpoints under 20 ps of hold, 149 nets over 0.7 ns, of 98,232 instances | `scripts/eco_estimate.tcl` |
| scan chains | eight, every flop, flushed | pass: chains of 43 and 1,562 to 1,563 flops | `scripts/scan_flush.sh` |
| starting utilization, aspect | 53%, about 1.6:1 | 53.0%, 2761.9 x 1727.5 um (1.599) | `scripts/check_floorplan.tcl` |
| cells (limit's planned size 64,000, at most 1.5 times) | about 32,000 in the plan | pass (synth_cells 76,346) | `signoff` size |
| bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass, pass, pass | `signoff` bench, coverage, mutants |

The base's verdict was SIGNOFF FAIL with 25 checks passed; failed: `drc`
(the stale pending row only) and `electrical`; open: `slack` and `record`.
Coverage was 100% of lines and 98.7% of branches, mutants 28 of 30 and
16 of 20.

### Automotive stepping

The automotive stepping (`make eco`, `signoff/fme_eco.toml`) raises hold
uncertainty to 60 ps and lowers max transition to 0.7 ns, with RTL,
macros, ports, pins, outline and the clock tree's topology frozen. Figures
from the same run; the flow's figures are from `eco/report.tcl` on the
final ECO database.

| target | specification | measured | run |
|---|---|---|---|
| cells added, resized, moved or removed | at most 4% of instances | 212 added and 273 resized in the two rounds, none moved or removed: 0.49% of 98,232 standard cells | `eco/eco.tcl` logs |
| hold at 60 ps, every corner, both modes | no negative slack | -0.013 ns at fast in both modes, 21 endpoints (0.1 ns in all), at the `mb_data` input ports; the flow's report read +0.025 ns | `signoff` slack |
| setup at slow | no negative slack | -0.079 ns, one endpoint, the base's path | `signoff` slack |
| max transition | 0.7 ns | 5 pins over at slow: one macro data input at 0.712 ns (macro limit 0.595 ns), two macro clock leaf inputs on the frozen tree at 0.707 ns, and two at 0.70 ns | `signoff` electrical |
| frozen ports, logic, clock tree, pins, outline | unchanged | pass | `signoff` frozen |
| equivalence to the frozen netlist | proved | pass | `signoff` equiv |
| hold buffers, base and ECO | under 10% of cell area | 1.29% (20,978 um2 of 1,621,165 um2) | `scripts/hold_buffers.tcl` |

The stepping's whole run had passed 22 checks, including `frozen`,
`equiv`, `routing`, `clocks` and `mutants`, and failed `slack` and
`electrical`, when this revision was written. Its `drc`, `lvs`, `ir`,
`rtl` and `goals` had not finished, so the 4% goal has no sign-off figure yet. The
first attempt at this run was killed by the out-of-memory killer while it
ran beside the base's run, and it was started again alone.

## What is closed and what is open

Closed in this revision:

- placement, the clock tree and global route time the slow corner with
  12% more wire capacitance and the fast corner with 12% less, as
  sign-off does. The routed, extracted database was 0.49 ns better than
  the second run's at the same point (-0.133 against -0.625 ns).
- rows 2.4 um clear of every macro in y (NW.b1)
- far registers move onto leaf clock nets only
- global route with no overflow at the channel mouths (reserve 0.05 on
  Metal3 and Metal5). With 0.15 it left 33, and the antenna repair's
  incremental route then did not end.
- the repair after routing clears the congested mark that the antenna
  reroute puts on its guides (DRT-0352)
- the automotive stepping: `eco/`, `signoff/fme_eco.toml` with its
  `[frozen]` table and the 4% goal, `make eco` and `make eco-views`
- the ECO estimate and clock tree scripts read the parasitics at
  sign-off's RC corners

Open, each with its figure in `signoff/pending`:

- setup at slow, -0.079 ns on one endpoint of the interpolator's diagonal
  filter, a ripple carry chain of about 30 stages. A synthesis probe with
  the Kogge-Stone carry map of Yosys gave this path 0.32 ns more slack
  on the unplaced netlist (2.856 to 3.177 ns) for 1,835 more cells; it is
  not in the flow.
- hold at fast, -0.005 ns at one write data input of a window macro. The
  repair after routing places delay cells without parasitics for the
  nets it changes.
- transition: the slew repair of the scan enable tree in the repair after
  routing put in a fanout buffer that drives 2.03 ns once routed. The
  stage has no second round.
- the clock tree script's register skew against its own bar of 0.50 ns
- the automotive stepping: hold at 60 ps missed by 0.013 ns at the
  `mb_data` ports (21 endpoints), because the ECO session reads the
  constraints before the parasitics and so counts the port budgets from
  another reference register than sign-off does; transition over 0.7 ns
  at one macro data input, two macro clock leaf inputs on the frozen tree
  and two other pins; the base's setup miss; its whole sign-off run not
  finished here
- `runs/signoff.csv` for the `record` check, written once a run passes
- the cell count is 2.4 times the plan's estimate of 32,000 instances,
  while the locked limit plans 64,000 cells
- the `lock` check was N/A in the make run, since the clean checkout lay
  outside the folder that holds the lock; `signoff lock` from the project
  folder passed.

The six surviving mutants were each traced at every port in every run,
from zero and from all-ones starts, without a difference: step and read
index counters that are not reset but are reloaded before use, lane 0's
grid bit 3 that never rises, extra idle reads of the lane buffer, a lane
round number loaded every cycle, and a lane clock gate that opens more
often. They stay listed as survivors.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `fme` |
| `tb/` | top-level testbench and its runs, four-state reset testbench |
| `model/` | reference model |
| `tests/` | case generator, model self-tests, generated cases |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode |
| `eco/` | the automotive stepping's ECO script, report and constraints |
| `scripts/` | own checks: floorplan targets, four-state reset, scan flush, clock tree, hold buffers, ECO estimate, IR feed points, CI and sign-off steps |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, pictures |

## Running

Tools needed: Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
Python 3 with numpy, the IHP SG13G2 kit in `$PDK_ROOT`, the platform files
under `$FLOW_HOME/platforms/ihp-sg13g2`, and the `signoff` command, which is
the project's sign-off.

The test command, which CI runs:

    make ci

It runs the model self-tests, checks that the committed cases are what the
generator writes, runs `signoff run signoff/fme.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation, the
flow through placement with its floorplan check, and `signoff run --early`
on the placed database.

`make place` builds synthesis, floorplan, power grid and placement into
`build/fme/`, and `make cts`, `make route`, `make repair`, `make final`
and `make gds` go on to the clock tree, the routed database, the repair
after routing, the final views and the GDS. `make views` writes the
hand-off views into `build/fme/views/`. `make synth LANES=4` builds the
four-lane netlist into `build/fme-lanes4/`. Every stage reruns when the
content of its scripts changes.

`make eco` builds the automotive stepping from the base's final database
into `build/fme_eco/` (two ECO rounds, each with its own route and
extraction), and `make eco-views` writes its views.

`make signoff` rebuilds the design from a clean checkout to GDS, then runs
`signoff run signoff/fme.toml` in full, builds the automotive stepping
beside it, runs `signoff run signoff/fme_eco.toml` in full, and runs the
own checks on both routed databases (`scripts/signoff.sh`). The flow's
threads are pinned (`NUM_CORES` 4, `ROUTE_CORES` 12), since its results
repeat only at a fixed count; `SIGNOFF_CORES` (7) sets each sign-off
run's threads. It takes about four hours on 15 cores. The figures above
come from one `make signoff`, started on a clean checkout and restarted
five times in the same build folder, each after a fix, as
`runs/third_route.rst` records.

## RTL freeze

The RTL is frozen from this revision. A later RTL change needs a reason
from a report, a review row or a failing test, named in its commit.
