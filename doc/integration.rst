Integration notes
=================

The engine is a hard block for IHP SG13G2 with the top cell ``fme``. It
holds its own fourteen SRAM macros, twelve RM_IHPSG13_1P_256x64_c2_bm_bist
for the window store and two RM_IHPSG13_1P_64x64_c2_bm_bist for the
macroblock buffer. It needs nothing from the chip but its supply, its two
clocks, its two resets and the signals listed in the interface
specification, section Ports. The block comes in two steppings, the
consumer base and the automotive stepping, which share the RTL, the outline
and the pins.

Outline
-------

The die is 2,771.04 by 1,735.02 um. The core is 2,761.44 by 1,727.46 um,
set 4.8 um in from the west and east die edges and 3.78 um in from the
south and north edges. The outline is frozen in both steppings. The
floorplan inside it is described in the specification, section Physical
plan.

Signals and clocks inside the block are routed on Metal2 to Metal5, and the
supply straps are on TopMetal1. The chip may route over the block on
TopMetal2 only. The abstract LEF obstructs every layer that the block
occupies over the whole outline.

Pins
----

Signal pins are placed on the west, east and south edges, and the north
edge has none. Pins are at least two routing tracks apart. Exact positions
are taken from the abstract LEF.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - placement
   * - west
     - Metal3
     - ``ref_valid``, ``ref_ready``, ``ref_chan[1:0]``, ``ref_data[63:0]``,
       ``cmd_valid``, ``cmd_ready``, ``cmd_data[47:0]``, ``mb_valid``,
       ``mb_ready``, ``mb_data[63:0]``
     - 184
     - one group in the order listed, buses in ascending bit order
   * - east
     - Metal3
     - ``res_valid``, ``res_data[175:0]``
     - 177
     - one group in the order listed, ``res_data`` in ascending bit order
   * - south
     - Metal2
     - ``clk``, ``rst_n``, ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
       ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 103
     - no fixed order

The west and east groups lie in the lower part of their edges, from 20 um
above the south die edge up to 20 um below the foot of the macro columns
(the lower edge of the macroblock buffer macro). The south pins lie between
805 um and 1,966 um from the west die edge, which keeps them 800 um clear
of either core corner.

Supply
------

``VDD`` and ``VSS`` are the only supply pins. They are the block's
TopMetal1 straps, 2.2 um wide and running north to south. Each net has a
pitch of 75.6 um, and the two nets alternate 37.8 um apart. There are 37
``VSS`` straps, centred from 18.4 um to 2,740.0 um from the west die edge,
and 36 ``VDD`` straps, centred from 56.2 um to 2,702.2 um. The macros'
array supply ``VDDARRAY!`` is joined to ``VDD`` inside the block, so the
block has a single supply.

TopMetal2 belongs to the chip. The drop figures assume that the chip's TopMetal2 grid
runs east to west across the block with one ``VDD`` and one ``VSS`` strap
in every 180 um, ``VDD`` centred 45 um above the block's south edge and
``VSS`` 90 um above each ``VDD`` strap, and that the grid drops
to TopMetal1 through vias wherever a strap crosses a block strap of its own
net. The static drop of the block is computed with feed points at exactly
these crossings, 360 for ``VDD`` (rows from 45 um to 1,665 um above the
south edge) and 333 for ``VSS`` (rows from 135 um to 1,575 um).
``scripts/power_sources.tcl`` writes them from the power grid database
into ``signoff/fme.power.toml``. If the chip's grid has another pitch or
offset, the points must be written again and the drop judged again.

The static drop limit of 3% is the block's own share, from its TopMetal1
pins to its cells. The drop in the chip's grid and package comes on top of
it and must be budgeted by the chip. The measured drop of each release is
recorded in the README, section Targets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional mode
     - shift mode
   * - ``core_clk``
     - ``clk``
     - 7.14 ns (140 MHz)
     - 40 ns (25 MHz)
   * - ``apb_clk``
     - ``apb_pclk``
     - 20 ns (50 MHz), asynchronous to ``core_clk``
     - 40 ns (25 MHz)

Both clocks are taken from their own pins in every mode, and the block
contains no clock mux or divider. The configuration handshake and the core
reset flag are the only crossings between the two domains, and both are
synchronized inside the block. The chip can therefore take the two clocks
from unrelated sources.

The port budgets are counted from the mean clock arrival at the block's
registers, not from the clock pin. Each SDC refers every budget to the
register whose clock arrival is nearest that mean at every corner
(``at_mean_arrival``). The macro clock pins, which lead the registers by
design, are left out of the mean. For the chip this means that the outside
part of a port path starts or ends at the clock edge as the block's
registers see it. The chip's flops that talk to the block must be balanced
against the ``clk`` or ``apb_pclk`` pin plus the block's own insertion
delay, which the Liberty views include in their clock arcs at each corner.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
inside the block through a two-flop synchronizer on its own clock
(``u_core_reset`` on ``clk``, ``u_apb_reset`` on ``apb_pclk``), so the chip
needs no reset synchronizer for the block.

- Both resets must be asserted at power-up. The flops of each domain are
  cleared only by their own reset, and the APB side's core reset flag is
  set only by ``rst_n``.
- After power-up either reset can be asserted alone, and the block stays
  usable as shown below.
- Inside the block, the release path from ``rst_n`` is bounded to 7.14 ns
  and from ``apb_presetn`` to 20 ns (40 ns each in shift mode). Removal is
  not checked at the pins.
- In scan mode (``scan_mode`` at 1) both synchronizers are bypassed and
  each reset pin drives the flops of its domain directly. The tester must
  hold both resets steady around the shift edges.

.. list-table::
   :header-rows: 1

   * - reset alone
     - cleared
     - left as it was
     - after release
   * - ``rst_n``
     - The control state of every core_clk module. ``ENABLE`` returns to 0,
       every ``WIDTH`` to 80, every ``LAMBDA`` to 0 and ``res_data`` to 0.
       Every strip, macroblock and command in progress is dropped and gives
       no result. The pin also sets the APB side's core reset flag
       directly, even for a pulse that ``apb_pclk`` never samples.
     - The APB slave, which keeps answering. ``STATUS`` stays readable,
       and core-side accesses end with ``apb_pslverr`` with no wait state,
       or with one when the access's setup phase ends within one apb_clk
       period after ``rst_n`` falls. Registers
       without a reset keep their contents. The core's request
       synchronizer has no reset and follows the request through the
       reset, so an access pending at the reset is ignored until the
       request falls.
     - ``CORE_RESET`` clears through a two-flop synchronizer on
       ``apb_pclk``, at the second apb_clk edge after the third core_clk
       edge after ``rst_n`` rises, and core-side accesses end with
       ``apb_pslverr`` until then. Firmware must load ``LAMBDA``
       and ``WIDTH`` and set ``ENABLE`` again before the ports accept
       traffic.
   * - ``apb_presetn``
     - The APB slave's state machine, its response registers
       (``apb_pready``, ``apb_pslverr``, ``apb_prdata``) and its
       synchronizer of the core's acknowledge.
     - The whole core_clk domain, with its configuration and any traffic
       in progress. The held address, write flag and write data, so the
       core never loads a mix of old and new bits. The core reset flag.
     - The transfer in progress gets no response. A master that still
       holds it after the release has it served from its access phase. A
       configuration access that the core had already seen completes, and
       one it had not seen never happens. No register needs to be loaded
       again.

Scan
----

``scan_mode`` and ``scan_en`` must be held at 0 in functional use. The
block has eight chains. Chain 0 holds the apb_clk domain and is shifted by
``apb_pclk``, and chains 1 to 7 hold the core_clk domain and are shifted by
``clk``, so both clocks must run during shift. No chain mixes clocks and
none needs a lockup latch.

Note that the chains exist only in the netlist. In the RTL ``scan_out`` is
tied to 0 and ``scan_in`` is not read, because the flow inserts and
stitches the scan flops after synthesis. Chip-level scan simulation must
therefore use the final netlist.

The block's own scan tests run on that netlist. ``scripts/scan_flush.sh``
shifts random data through every chain. ``scripts/scan_capture.sh`` loads
random states by shift, drops ``scan_en`` for one rising edge of both
clocks with ``scan_mode`` held at 1, and shifts the result out. A flop
behind an open clock gate must have taken the value of its D pin, and a
flop behind a closed gate must have kept its loaded value. A gate counts as
open when its ``GATE`` pin is high before the edge, because ``SCE`` is low
in capture and the gate's latch holds ``GATE`` from the rising edge.

.. list-table::
   :header-rows: 1

   * - test
     - release 1.1 netlists of both steppings
   * - shift
     - every chain flushed
   * - capture
     - 60 patterns, 658,920 flop captures compared, no mismatch, each of
       the 29 gates seen open and closed

With half of the bits set, the gates of the lanes and of the interpolator
were open in all 48 patterns of a trial run, because their enables are ORs
of many valid flags. The capture test therefore also loads patterns with
one bit in sixteen set, and patterns with fifteen in sixteen for enables
such as the configuration gate's.

The SRAM macros have no scan bypass, so their outputs cannot be set from
the chains. The capture test holds them at random values, which the flops
then capture, and inverts them once before each capture edge. This changes
the D pin of about 800 flops per pattern (48,064 over 60 patterns), and
ATPG must treat the capture of these flops as unknown unless it models the
macros. No gate enable changed when the macro outputs were inverted.

Port budgets
------------

Budgets are in ns and are taken by the chip, outside the block. Max is the
setup budget and min the hold budget.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional max / min
     - shift max / min
   * - ``ref_valid``, ``ref_data``, ``ref_chan``
     - ``core_clk``
     - input 3.2 / 0.0
     - input 10.0 / 0.0
   * - ``cmd_valid``, ``cmd_data``, ``mb_valid``, ``mb_data``
     - ``core_clk``
     - input 3.6 / 0.0
     - input 10.0 / 0.0
   * - ``ref_ready``, ``cmd_ready``, ``mb_ready``, ``res_valid``,
       ``res_data``
     - ``core_clk``
     - output 2.9 / 0.0
     - output 10.0 / 0.0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_clk``
     - input 8.0 / 0.0
     - input 10.0 / 0.0
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     - output 8.0 / 0.0
     - output 10.0 / 0.0
   * - ``scan_mode``, ``scan_en``, ``scan_in[7:1]``
     - ``core_clk``
     - input 3.2 / 0.0
     - input 10.0 / 0.0
   * - ``scan_in[0]``
     - ``apb_clk``
     - input 3.2 / 0.0
     - input 10.0 / 0.0
   * - ``scan_out[7:1]``
     - ``core_clk``
     - output 2.9 / 0.0
     - output 10.0 / 0.0
   * - ``scan_out[0]``
     - ``apb_clk``
     - output 2.9 / 0.0
     - output 10.0 / 0.0
   * - ``rst_n``
     - ``core_clk``
     - input 3.2 / 0.0
     - input 10.0 / 0.0
   * - ``apb_presetn``
     - ``apb_clk``
     - input 8.0 / 0.0
     - input 10.0 / 0.0

The functional mode holds ``scan_mode`` and ``scan_en`` at 0 and the shift
mode holds both at 1. The block is constrained in these two modes only.

Both modes are timed with an sg13g2_buf_4 driving every input and 20 fF
on every output, with 5% early and late derates on cell and net
delays, a clock uncertainty of 0.21 ns for setup and 0.04 ns for hold, and
a max transition of 1.2 ns. The chip must drive the block's inputs within
that max transition. The Liberty views give the port timing at other
loads.

The automotive stepping reads ``eco/fme_eco.sdc`` after each mode's own
constraints. It changes two values in both modes and leaves every budget
above as it is.

.. list-table::
   :header-rows: 1

   * - setting
     - consumer base
     - automotive stepping
   * - hold uncertainty
     - 0.04 ns
     - 0.06 ns
   * - max transition
     - 1.2 ns
     - 0.7 ns

Timing views and corners
------------------------

Each Liberty view is written in an OpenROAD session of its own, with one
standard-cell corner, the SRAM Liberty file paired with it, and the wire
capacitance of the sign-off RC corner that goes with it.

.. list-table::
   :header-rows: 1

   * - view
     - standard cells
     - SRAM macro corner
     - wire capacitance
   * - ``fme_slow.lib``
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - 12% above nominal
   * - ``fme_typ.lib``
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - ``fme_fast.lib``
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - 12% below nominal

The views are written in functional mode and carry no driving cell on the
inputs, because the chip times its port paths with its own drivers. The
automotive views are written with the stepping's constraints, so they carry
its transition limit.

Hand-off views
--------------

``make views`` writes the consumer base's views into ``build/fme/views/``,
and ``make eco-views`` writes the automotive stepping's views into
``build/fme_eco/views/``. Both folders hold the same files, and the
automotive folder also holds ``fme_eco.sdc``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``final.gds``
     - GDS with the standard cells and macros merged, top cell ``fme``
   * - ``fme.lef``
     - abstract LEF
   * - ``fme_slow.lib``, ``fme_typ.lib``, ``fme_fast.lib``
     - Liberty timing views
   * - ``final.v``
     - final netlist without supply pins
   * - ``final_pg.v``
     - final netlist with supply pins, without fill cells
   * - ``final.spef``
     - extracted parasitics at nominal wire capacitance
   * - ``fme_slow.spef``, ``fme_typ.spef``, ``fme_fast.spef``
     - parasitics of each RC corner, as used for the Liberty view of the
       same name
   * - ``fme_func.sdc``, ``fme_shift.sdc``
     - the block's constraints of both modes
   * - ``fme_eco.sdc``
     - the automotive stepping's additions
   * - ``timing_func_slow_setup.rpt`` and the like
     - setup and hold reports of both modes at the slow and fast corners,
       eight files, each with the worst slack, the total negative slack and
       the worst 20 paths
   * - ``ir_VDD.rpt``, ``ir_VSS.rpt``
     - static drop of each rail, taken from the log of that revision's
       sign-off run, so the target needs that run to have finished

The LEF and the three Liberty views of each stepping are also committed,
so that the chip can read them without a build: ``views/fme/`` for the
consumer base and ``views/fme_eco/`` for the automotive stepping. They are
generated files (``flow/views.tcl``, through the targets above), copied
from the signed-off build, and each sign-off run compares them with the
views that it has just built.

The SDC files are written for the block as the top. They name internal
cells (``u_apb.held_*``, ``u_cfg.*``) and source the sign-off's helper
``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. The chip takes its
budgets from them and does not read them unchanged.

Steppings
---------

The consumer base is the block as built by the flow (``make gds``, into
``build/fme/``) and is signed off with ``signoff/fme.toml``. The
automotive stepping is the same block with more hold margin and a tighter
transition limit, signed off with ``signoff/fme_eco.toml``.

The automotive stepping is built by ``make eco`` as an ECO on the routed
consumer database, into ``build/fme_eco/``. Ports, logic, pins, outline,
macros and the clock tree's topology are frozen. The ECO adds delay cells,
resizes cells and routes the changed nets again in two rounds, each on a
routed database with its own extraction. Cells added, resized, moved or
removed may come to at most 4% of the synthesized cell count.

For the chip the two steppings differ only in their GDS, netlists,
parasitics, Liberty views and the constraints above. The outline, pins,
supply straps and port budgets are the same, so a chip floorplan serves
both.

Estimates
---------

The following parts of the views are approximations and should be read as
estimates:

- The fast view pairs the standard cells at -40 C with the SRAM data at
  -55 C, because the kit's SRAM Liberty has no fast corner at -40 C.
- The SPEF of the slow and fast corners is the nominal extraction with
  every capacitance scaled by 1.12 or 0.88. Resistance is not scaled. The
  block's sign-off extracts its RC corners with its own rules.
- The typical view has no timing report in the views folder, since the
  reports cover the slow and fast corners only. Its wire capacitance is the
  nominal extraction.
- The SRAM macros are timed at every corner by the kit's Liberty files as
  shipped; the project has not checked them against the macro layout.
- The Liberty views model the functional mode only. Shift-mode paths
  between the chip and the block must be checked against the shift budgets
  above, since the views hold no arcs for them.
- The abstract LEF carries no antenna data, so the chip's antenna check
  cannot see the gates and drivers behind the block's pins. Nets that cross
  the block's edge can break the antenna rule in the GDS while
  ``check_antennas`` passes. The chip should place an sg13g2_antennanp
  beside each of the block's inputs and beside each gate that the block
  drives, and check the merged GDS.
- The static drop is computed at the power of the bench workload at the
  typical corner, with the feed points of the assumed chip grid. A chip
  grid with fewer crossings will give a larger drop.

Measured slack, transition and drop figures of each release are recorded in
the README, section Targets.
