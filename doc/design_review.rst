Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, and each fault below comes with the case that shows it. The plan was
fixed before the RTL was written. A second reading of the plan found the
cases S1 to S3, which were settled in the specification and the interface
specification. Row L1 came from the first whole sign-off run of the layout,
and changed the floorplan. Rows P1 to P7 come from a reading of the power
changes against the specification: reads that enable only two column
groups of the window store, and clock gates on the read registers, the
filter stores and the output buffer. Bench runs are named by their
``+test`` argument, and the gate testbench (``fme_gate_tb``) checks each
gate's enable against the cycles in which its registers idle and counts
the open cycles. Rows H1 to H5 come from a reading of metal revision 1
(the half-pel-only change, its gate-level form on the spare cells and the
metal stage) and of the spare plan, which hunted for a command that
straddles a write of the bit, each reset alone with the bit set, a spare
flop's reset or scan order and a rewired net's hold at the fast corner.
Rows H6 to H9 come from a second, fresh reading of the same with the same
aims, after H1 to H5 were fixed. It found no failing case in the logic of
the change: writes of the bit one edge before, at and after a command's
context load, writes in mid-command, each reset alone and both with a
write in flight, and the gate-level change against the patched RTL
(its ``CTRL`` part as built on the spares also in eight bench runs).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Writing the 32 rows of a strip back to back in the turnaround leaves
       up to 21 rows of 512 bits waiting in flops (about 0.7 mm2), which
       the area and floorplan do not hold.
     - serious
     - Write slots spread through the reads (a free cycle after every ``G``
       reads), ``ref_ready`` paced by the room in a two-row output buffer.
     - overflow assertion in ``fme_interp``; ``workload`` and ``random``
       runs with gaps on ``ref_valid``
   * - R2
     - With vector (2, 0), a 16x16 half winner at (-1/2, 0) and a top-right
       8x8 winner at (+1/2, +1/2), the quarter candidate (+3/4, +3/4) needs
       columns that the read for the 16x16 centre does not hold.
     - serious
     - Every partition takes its quarter candidates around the 16x16 half
       winner, in the specification and the model.
     - ``directed``, whose generator asserts that a partition's half winner
       differs from the 16x16 one
   * - R3
     - A strip for macroblock ``m + 2`` sent before command ``m`` finishes
       overwrites columns that the command still reads, silently.
     - serious
     - Per-channel counts of strips and finished commands, strip ``n``
       accepted only once command ``n - 3`` has made its last read, and the
       strip order stated as a sender rule.
     - ``early_strip``, and every run, since the drivers offer strips as soon
       as they may
   * - R4
     - Command B accepted one cycle after command A starts about 250 cycles
       later and its result misses the 336-cycle latency.
     - serious
     - ``cmd_ready`` only when the command can start at its fixed offset, at
       least ``P`` cycles after the previous handshake.
     - latency checked on every result; ``FIGURE latency_cycles`` in
       ``workload``
   * - R5
     - Two commands of one channel in a row take ``E + 153`` cycles, 405
       with three lanes and 372 with four, because the second one's strip
       follows the first one's last read.
     - serious
     - Throughput stated for channels in rotation, and the rate of
       consecutive commands of one channel stated separately.
     - ``same_channel``, which prints its cycles per command
   * - R6
     - An APB access during a core reset waits for an acknowledge that never
       comes, and the bus hangs.
     - serious
     - Core reset flag in the apb_clk domain, core-side accesses end with
       ``apb_pslverr`` while it is set, ``ENABLE`` cleared by the core reset.
     - ``core_reset``
   * - R7
     - An APB reset between the core's request edge and its capture clears
       the held address and data, and the core loads a mix of bits.
     - serious
     - Held address, write flag and data registers have no reset; only the
       handshake and state machines are reset.
     - ``apb_reset``
   * - R8
     - At 53% the west stack with both macroblock buffers is 43 um taller
       than a core sized from the plain netlist.
     - serious
     - One macroblock buffer at the foot of each column, and the core sized
       from the area of the scan netlist.
     - first floorplan run and ``scripts/check_floorplan.tcl``
   * - R9
     - The macros' supply pins are Metal4 bars along the whole macro, with
       ``VDD!`` only near the pin edge.
     - minor
     - Metal5 straps along each macro, ``VDD`` inside the pin-side band.
     - signoff's macros, grid and ir checks
   * - R10
     - 2,880 macro tie pins were not counted.
     - minor
     - Shared tie cells, counted in the size.
     - cell count of the first synthesis
   * - R11
     - A lambda write between a command's two phases gives it two lambdas.
     - minor
     - Lambda read once, at the edge after the command handshake.
     - ``apb_live``
   * - R12
     - QP above 51 indexes past the 52-entry table.
     - minor
     - QP taken as 51.
     - ``directed`` (QP 63)
   * - R13
     - A row's first command needs three strips, which the throughput
       figure left out.
     - minor
     - The workload includes row starts.
     - ``workload`` (two rows per channel)
   * - R14
     - The rounding of lambda times the code length and the widths of the
       cost fields were not fixed.
     - minor
     - Rounding and widths derived in the specification, no saturation
       needed.
     - ``directed`` (largest vector cost, large SATD)
   * - S1
     - Nothing marks a row start, so after the last command of a row the
       next row's first command is accepted with two old strips.
     - serious
     - ``WIDTH`` per channel, latched at a row's first strip; a row closes
       after ``W + 2`` strips and ``W`` finished commands, and only then
       does a new strip open the next row.
     - ``workload`` and ``directed`` (several rows per channel)
   * - S2
     - ``cmd_ready`` must be registered, so it answers the command offered
       a cycle earlier; a sender that switches channel in that cycle gets a
       command accepted whose window is not in place.
     - serious
     - Sender rule: valid raised without waiting for ready, valid and
       payload held until accepted, ``ref_chan`` held for the strip; the
       ready registers look at the held payload and fall after each
       acceptance.
     - bench drivers and port assertions in every run
   * - S3
     - A core reset shorter than an apb_clk period ends an access with
       ``apb_pslverr``, yet the core samples the still-high request after
       its reset and performs the write.
     - serious
     - The APB-side flag is set asynchronously by ``rst_n``, and the core
       ignores a request until it has seen it low after its reset.
     - ``core_reset_short``
   * - L1
     - An aligner gate placed in a channel or below a macro column lies
       330 um from its read register on the bounding box that the placer
       judges, but its route leaves by the channel mouth and comes back,
       1.7 mm in all (2.5 ns of slew, setup -0.96 ns at slow).
     - serious
     - Each read register drives a buffer fixed at the spine end of its
       channel (768 in all), and the aligners are driven from there.
     - ``signoff`` slack and electrical; the mouth buffers in
       ``scripts/check_floorplan.tcl``
   * - P1
     - A read leaves the macros of one column group idle, and an idle
       macro keeps its last read word on ``A_DOUT`` (unknown before its
       first read). If the read and the aligner decoded the column groups
       differently, a word of another row or channel would enter the
       costs without any error.
     - serious
     - The read enables the groups of ``w0`` and ``w1`` with the
       aligner's own decode of ``c div 8``, including the unused codes 6
       and 7. The read registers of the idle group do not load, and the
       aligner never selects them.
     - every bench run, which compares results bit for bit and starts
       from random register and macro contents
   * - P2
     - A read register gate opened from a flag of the wrong cycle loads a
       word that the macros did not read: a read right after a write, when
       the macro enables held the write groups, or back-to-back reads at
       different columns.
     - serious
     - The group flags are the macro enables registered at the read edge
       and qualified with ``macro_read``, so a write edge never opens a
       read register gate and each read opens exactly its two groups.
     - every bench run (writes fill the free cycle after each group of
       reads); ``fme_gate_tb``
   * - P3
     - An output buffer gate closed in a cycle where a plane of a row
       must load, or open while its entry waits for the write port: a row
       start while the previous row's ``D`` plane is still at stage 3 in
       the other entry, a write port stalled with both entries full, a
       switch of channel between strips.
     - serious
     - The enable of the gate of entry ``e`` and plane ``p`` is the former
       load condition without its phase term, and each pixel keeps its
       phase as its load enable. Every such cycle also opened the
       interpolator's own gate, so the buffer loads in exactly the cycles
       it did before.
     - ``workload``, ``random`` with ``+stall``, ``short``,
       ``early_strip``; ``fme_gate_tb``
   * - P4
     - A filter store gate closed in a cycle where the store must shift,
       or open in a gap of ``ref_valid``, which corrupts the history of
       rows ``r - 5`` to ``r - 1``.
     - serious
     - The enables are ``pixel_shift`` and ``sample_shift``, the former
       load conditions, and the registers no longer carry an enable of
       their own. A strip's first five rows produce no output, so whatever
       the stores held from a previous strip, another channel or before a
       reset is shifted out before the first write.
     - ``random`` with ``+stall``, ``enable_pause``, ``core_reset``;
       ``fme_gate_tb``
   * - P5
     - Units 0 to 3 share their shift enables, so synthesis could merge
       their pixel gates into one cell behind 480 flops and their sample
       gates into one behind 900, and lose the names that the gate
       testbench and the power reports count.
     - minor
     - The gates are marked keep, and the synthesis script already keeps
       every gate cell. The synthesized netlist holds all 29 gates under
       their own names, with or without the mark.
     - synthesis log, ``fme_gate_tb``
   * - P6
     - The new gates have no ``~rst_n`` term. At the start of a simulation
       with ``rst_n`` low and no falling edge, their enables are unknown
       until the first clock edges have cleared the control registers, and
       the new gated clocks are unknown for those cycles.
     - minor
     - None needed. The registers behind these gates have no reset and
       are unknown anyway, and no output depends on them before their
       first load after reset.
     - ``scripts/reset_x.sh``; ``core_reset``, ``core_reset_short``;
       in scan, where the registers are loaded by shift and not by reset,
       ``scripts/scan_capture.sh``
   * - P7
     - In scan capture, a state that the design never reaches (a write
       flag of stage 1 without its valid flag) opens a buffer gate where
       the interpolator's gate stayed closed, so the capture differs from
       the former netlist in that state.
     - minor
     - None needed, because the patterns are generated from the netlist
       and no functional state is affected. Every new gate is open during
       shift through ``scan_en``.
     - ``scripts/scan_flush.sh`` for shift; ``scripts/scan_capture.sh``
       for capture through all 29 gates, run on the release 1.1 database
       of each stepping with 60 patterns, two of which have a buffer gate
       open and the interpolator's gate closed
   * - H1
     - The released bench writes ``0xffff_fffe`` to ``CTRL`` and expects 0
       back. On the revision the read gives ``0x2``, so the bench, the gate
       simulations and every mutant run fail, and no run sends a command
       with the bit set.
     - serious
     - The revision's bench patch checks bits 31:2 as reserved and reads
       the bit back, and runs half-only commands in the workload,
       ``apb_live`` (writes between commands and in mid-command) and the
       reset runs, against half-only results of the patched model.
     - ``signoff run signoff/fme_m1.toml --only
       lock,design,bench,coverage,mutants`` (5 of 5 passed); the same runs
       fail on RTL with the bit unsampled, unreset, undropped or unread
   * - H2
     - The metal stage's hold round took every connected input of a used
       spare flop as an endpoint, clock and reset pins included. A tight
       shift path launched by the flop reads as hold slack at its clock
       pin, and a delay cell put there moves a clock sink in a metal-only
       change and takes about 0.24 ns of hold from every path into the
       flop.
     - serious
     - The endpoints are the data and scan inputs of the change's flops,
       the scan inputs that they feed and the moved register pins. The
       stage fails if any clock, reset or scan enable pin ends on another
       net.
     - ``eco/metal.tcl`` on both revisions; ``frozen`` (``clock_tree``)
   * - H3
     - Two spare gates of one change can lie a cluster apart, and a weak
       ``sg13g2_nor3_1`` reaches about 0.75 ns over 200 um, over the
       stepping's 0.7 ns, while the stage mended no transition.
     - minor
     - A net of the change over 0.6 ns at the slow corner gets the nearest
       free ``sg13g2_buf_8`` spare at the centre of its loads.
     - ``eco/metal.tcl`` second round; ``signoff`` electrical on both
       revisions
   * - H4
     - Antenna faults left after the jumpers and the spare diodes were
       only reported, and the database was written anyway.
     - minor
     - The stage fails on any antenna fault left.
     - ``eco/metal.tcl``; ``signoff`` antenna
   * - H5
     - With the bit at 1 and a core reset alone, the three registers of the
       revision clear, and a ``CTRL`` write in flight is not performed; an
       APB reset alone leaves the bit set. The released documents named
       only ``ENABLE`` in the core reset row and the sender rules.
     - minor
     - The specification's reset table and the interface's sender rules
       name ``HALF_ONLY``.
     - ``core_reset``, ``apb_reset`` and ``core_reset_short`` with
       ``+half_only``
   * - H6
     - The metal stage's second round reads transitions only on the nets
       that its own hold step touched, so with no delay cell needed it
       reads none. The output of the ``context`` spare flop, mapped beside
       the scheduler in the south band, runs on a ``sg13g2_sdfrbpq_1``
       output into the compare in the spine and is never read, and on the
       stepping's revision a net over 0.7 ns would reach sign-off.
     - serious
     - The second round reads every signal net on a used spare from the
       first round's extraction, before any edit, and gives each one over
       0.6 ns a chain of spare ``sg13g2_buf_8`` from its driver to its
       loads, the first within 150 um of the driver and then one at most
       every 500 um, ahead of the hold step. On a net of the base the
       chain takes only the change's loads. The mapping of the base
       database put the context flop 2.2 mm from the compare's load.
     - ``eco/metal.tcl`` second round (the count of nets read is in its
       log); ``signoff`` electrical on both revisions
   * - H7
     - The metal stage repaired hold to 0.02 ns without a setup floor, on
       nets timed without their new wires. The repair after routing uses
       0.05 ns for the same reason, since 0.04 ns once left a macro input
       4 ps short at sign-off.
     - minor
     - A hold margin of 0.05 ns, and a delay cell is taken back if it
       leaves setup under 0.10 ns.
     - ``signoff`` slack on both revisions
   * - H8
     - ``core_reset_short`` with ``+half_only`` ends on the ``short`` case,
       whose one command gives the same result in both modes, so it checks
       nothing of the bit. A revision whose compare never drops a quarter
       candidate passed it.
     - minor
     - With the bit, the run ends with one more core reset and the
       ``reset_a`` case, whose first command differs between the modes,
       and requires that difference.
     - ``core_reset_short +half_only``, which now fails on that revision
       (and so do ``core_reset`` and ``workload`` with ``+half_only``)
   * - H9
     - The scan capture test ran only on the two steppings, while the
       change gives three chain flops a data path and puts new gates in
       front of five register D pins, which only capture exercises.
     - minor
     - ``make signoff`` runs the scan capture test on both revisions too.
     - ``scripts/scan_capture.sh`` on ``fme_m1`` and ``fme_eco_m1``
