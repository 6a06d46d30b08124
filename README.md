# hartberg-fme

hartberg-fme is the fractional motion-estimation refinement engine of a
four-channel H.264 encoder. It takes one command per macroblock with the
integer vector of the integer search, interpolates the half-pel planes of the
reference strips into a window store of twelve SRAM macros, and returns the
quarter-pel vectors and costs of the 16x16 block and its four 8x8 partitions
a fixed 268 cycles later. It is built for IHP SG13G2 at 140 MHz, with three
cost lanes, an APB3 configuration port on its own clock, and full scan.

![routed layout](runs/routed.png)

The design is not signed off. This revision is the second route: read
data buffered at the channel mouths, a repair stage on the routed
database, and a whole sign-off run on the result. Its misses are listed
in `signoff/pending` and below. RTL freeze is declared (see the end of
this file).

## Targets

Figures from the whole sign-off run (`make signoff`) on the database
built by the scripts of commit 3a67ebe, recorded in
`runs/second_route.rst`, unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| throughput, four channels | at most 324 cycles per macroblock | 285 | `signoff` bench, workload run |
| latency, command to result | at most 336 cycles | 268 | same |
| setup, core clock at slow, 1.08 V, 125 C | no negative slack | -0.048 ns at slow, 5 endpoints (0.197 ns in all), in the interpolator; typical and fast met | `signoff` slack |
| hold, every corner, both modes | no negative slack | -0.004 ns at fast in both modes, one endpoint; slow and typical met | `signoff` slack |
| max transition on core nets | 1.2 ns | pass at every corner and in both modes (slew, capacitance, fanout) | `signoff` electrical |
| clock slew, port skew | 150 ps, 0.5 ns | pass | `signoff` clocks |
| antennas | none | pass | `signoff` antenna |
| static IR drop per rail | 3% | 0.13% VDD, 0.13% VSS, fed at the chip strap crossings of the integration notes | `signoff` ir |
| DRC, LVS | clean, no waiver | LVS clean; DRC 2 markers (NW.b1) at the top macros' pin edges, none counted inside the kit's macros | `signoff` drc, lvs |
| RTL against the final netlist | equal | pass, 40 of 37,403 points on random cycles (`rtl`); `equiv` proved | `signoff` rtl, equiv |
| hold buffers | under 10% of cell area | 1.39% (22,239 um2 of 1,601,498 um2) | `scripts/hold_buffers.tcl` |
| macro clock lead on the registers | about 0.5 ns | 0.380 ns at slow, 0.092 ns at fast; register skew 0.666 ns at slow, over the script's 0.50 ns | `scripts/clock_tree.tcl` |
| automotive ECO estimate | at most 4% of instances | 0.11%: 1 endpoint under 20 ps of hold, 107 nets over 0.7 ns, of 97,128 instances | `scripts/eco_estimate.tcl` |
| scan chains | eight, every flop, flushed | pass: chains of 43 and 1,562 to 1,563 flops | `scripts/scan_flush.sh` |
| starting utilization, aspect | 53%, about 1.6:1 | 53.0%, 2761.9 x 1727.5 um (1.599) | `scripts/check_floorplan.tcl` |
| cells (limit's planned size 64,000, at most 1.5 times) | about 32,000 in the plan | pass (synth_cells 76,346) | `signoff` size |
| bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass, pass, pass | `signoff` bench, coverage, mutants |

The whole run's verdict was SIGNOFF FAIL with 24 checks passed. Of the
failed checks, `antenna`, `clocks` and `electrical` failed only because
`signoff/pending` still held their rows when the run started; those rows
are removed in this revision. Open: `slack`, `drc` and `record`.

## What is closed and what is open

Closed in this revision:

- every read register drives a buffer fixed at its channel's mouth, which
  removed the 1.7 mm detours of the first route (setup -0.957 ns, 152
  slew and 16 capacitance misses there)
- a repair stage on the routed database (`flow/repair.tcl`): scan enable
  tree, buffers at macro pins, clock pin repair, setup sizing and delay
  cells for hold, then an incremental route
- hold at every corner, antennas, transition and capacitance, clock slew
  and port skew, all passing in the whole run
- the `rtl` comparison, after register arrays are mapped word by word in
  synthesis and the registers that synthesis merges are listed
- rows 2.0 um clear of every macro in y, for NW.b1
- the final report, the clock tree and the ECO estimate scripts read the
  extracted parasitics (they timed pin loads alone before)
- hand-off views: `make views` writes Liberty at slow, typical and fast,
  each in a session of its own with its RC corner, the abstract LEF, and
  copies of the netlists, parasitics, constraints and GDS. Built on this
  database; `res_valid` leaves 2.96, 1.88 and 1.27 ns after the clock
  at the three corners (smallest load)

Open, each with its figure in `signoff/pending`:

- setup at slow, -0.048 ns on 5 endpoints of the interpolator's diagonal
  filter. The repair after routing sizes cells only, and it reads the
  nets it has just changed without parasitics, so it stopped short of its
  0.2 ns margin.
- hold at fast, -0.004 ns at one write data input of a window macro, for
  the same reason.
- DRC: 2 NW.b1 markers where the row under the top macro of each column
  ends 1.565 um from the macro's n-well, which reaches 0.225 um below the
  macro outline. The row halo in y needs about 2.3 um (now 2.0).
- the clock tree script's register skew: 0.666 ns at slow against its own
  bar of 0.50 ns. The figures of the first route (0.272 ns) were taken
  without parasitics and are withdrawn. Sign-off's port skew passes.
- the tree step's move of far registers may pick a branch net; it put one
  port register 0.55 ns ahead of the mean, and the repair after routing
  moves such registers to a leaf net. The tree step should choose leaf
  nets only.
- `runs/signoff.csv` for the `record` check, written once a run passes.
- the cell count is 2.4 times the plan's estimate of 32,000 instances,
  while the locked limit plans 64,000 cells.
- `make signoff` has not been run in one piece from a clean checkout. The
  stages of this revision were run one make target at a time; the repair
  stage was run in a folder of its own and its results copied into
  `build/fme/` with their input stamps.
- the automotive ECO.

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

`make signoff` rebuilds the design from a clean checkout to GDS, then runs
`signoff run signoff/fme.toml` in full and the own checks on the routed
database (`scripts/signoff.sh`). It takes about three hours on 15 cores.
The figures above come from stages run one make target at a time with
these scripts; a single `make signoff` from a clean checkout has not been
run on this revision.

## RTL freeze

The RTL is frozen from this revision. A later RTL change needs a reason
from a report, a review row or a failing test, named in its commit.
