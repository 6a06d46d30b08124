# hartberg-fme

hartberg-fme is the fractional motion-estimation refinement engine of a
four-channel H.264 encoder. It takes one command per macroblock with the
integer vector of the integer search, interpolates the half-pel planes of the
reference strips into a window store of twelve SRAM macros, and returns the
quarter-pel vectors and costs of the 16x16 block and its four 8x8 partitions
a fixed 268 cycles later. It is built for IHP SG13G2 at 140 MHz, with three
cost lanes, an APB3 configuration port on its own clock, and full scan.

![routed layout](runs/routed.png)

The design is not signed off. This revision is the first full pass: the
full RTL through scan, clock tree, routing and GDS, with one whole sign-off
run on the routed database. Its misses are listed in `signoff/pending` and
below. RTL freeze is declared (see the end of this file).

## Targets

Figures from the sign-off run on commit 08051e1 unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| throughput, four channels | at most 324 cycles per macroblock | 285 | `signoff` bench, workload run |
| latency, command to result | at most 336 cycles | 268 | same |
| setup, core clock at slow, 1.08 V, 125 C | no negative slack | -0.957 ns at slow, 183 endpoints (total -38.6 ns); typical and fast met | `signoff` slack |
| hold, every corner, both modes | no negative slack | -0.187 ns at slow, -0.155 typical, -0.133 fast (21, 57, 150 endpoints) | `signoff` slack |
| max transition on core nets | 1.2 ns | 152 pins over at slow, worst 2.91 ns | `signoff` electrical |
| static IR drop per rail | 3% | 0.15% VDD, 0.17% VSS, fed at the chip strap crossings of the integration notes | `signoff` ir |
| DRC, LVS | clean, no waiver | LVS clean; DRC 4 markers (NW.b1) in the design, none counted inside the kit's macros | `signoff` drc, lvs |
| hold buffers | under 10% of cell area | 0.39% (371 cells, 6,058 um2) | `scripts/hold_buffers.tcl` |
| macro clock lead on the registers | about 0.5 ns | 0.483 ns at slow, register skew 0.272 ns | `scripts/clock_tree.tcl` |
| automotive ECO estimate | at most 4% of instances | not trusted yet (see open items) | `scripts/eco_estimate.tcl` |
| scan chains | eight, every flop, flushed | pass: chains of 43 and 1,562 to 1,563 flops | `scripts/scan_flush.sh` |
| starting utilization, aspect | 53%, about 1.6:1 | 53.0%, 2761 x 1727 um (1.599) | `scripts/check_floorplan.tcl` |
| cells (limit's planned size 64,000, at most 1.5 times) | about 32,000 in the plan | pass (synth_cells 76,299) | `signoff` size |
| bench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | pass, pass, 28 of 30 and 16 of 20 | `signoff` bench, coverage, mutants |

## What is closed and what is open

Closed in this revision:

- specification with the physical plan, interface specification, design
  review table and integration notes in `doc/`
- bit-exact reference model (`model/`) and the generated cases (`tests/cases/`)
- RTL of every unit at full size, `LANES = 3`, and a self-checking
  testbench of twelve runs
- constraints for the `func` and `shift` modes
- synthesis, floorplan, power grid, scan, placement, clock tree, routing
  and GDS scripts, driven by `make`
- a global route with no overflow and a detailed route with no violation
  of the router's own checker (`runs/first_route.rst`)
- own checks: scan flush, four-state reset, floorplan targets, clock tree,
  hold-buffer area and the automotive ECO estimate

Open, each with its figure in `signoff/pending`:

- setup at slow (-0.957 ns), slew (152 pins over 1.2 ns) and capacitance
  (16 pins): the read registers sit at their macro pins in the channels
  and drive the aligners in the spine over up to 800 um with no buffer.
  The post-route repair of these nets is the next step.
- hold (-0.187 ns at slow, -0.133 ns at fast) at the write data inputs of
  the macros, after a repair at global route that read clean. Resizer hold
  repair on the routed database took about 40 s a buffer, and a batch
  insertion of delay cells stopped in the detailed router (DRT-1010, on the
  routed database's wires), see `runs/first_route.rst`.
- 111 antenna violations on long Metal3 routes, made after the antenna
  repair at global route.
- one clock pin at 237.6 ps of slew at typical, against 150 ps.
- 4 DRC markers (NW.b1) where the cell rows stop 1.0 um short of a macro's
  pin edge; the rows need at least 1.8 um there.
- `runs/signoff.csv` for the `record` check, written once a run passes.
- signoff's `rtl` check leaves 12 outputs and 3,612 registers unmatched
  between RTL and netlist; the bench passes on both netlists.
- `scripts/eco_estimate.tcl` reads no net over 0.7 ns where signoff finds
  nets over 1.2 ns, and its hold count stops at 500; its figures are not
  used until that is mended.
- `structure` and `crossings` failed in the whole run and pass since the
  allowed constant outputs, unread inputs and crossing entries were added
  to `signoff/fme.toml` (run with `--only structure,crossings`).
- the cell count is 2.4 times the plan's estimate of 32,000 instances,
  while the locked limit plans 64,000 cells.
- `make signoff` has not yet been run in one piece from a clean checkout:
  the stages were run one by one with the committed scripts.
- the hand-off views (LEF, Liberty) and the automotive ECO.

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
`build/fme/`, and `make cts`, `make route`, `make final` and `make gds` go
on to the clock tree, the routed database, the final views and the GDS.
`make synth LANES=4` builds the four-lane netlist into `build/fme-lanes4/`.

`make signoff` rebuilds the design from a clean checkout to GDS, then runs
`signoff run signoff/fme.toml` in full and the own checks on the routed
database (`scripts/signoff.sh`). It takes about two hours on 15 cores.

## RTL freeze

The RTL is frozen from this revision. A later RTL change needs a reason
from a report, a review row or a failing test, named in its commit.
