hartberg-fme specification
==========================

The engine refines the integer motion vector of each macroblock to quarter
pel, for the 16x16 block and its four 8x8 partitions, for four 720p30 channels
of an H.264 encoder. It runs at 140 MHz on IHP SG13G2. The reference model in
``model/fme_model.py`` computes exactly what this document defines, and the
testbench checks the RTL against it.

Port and register tables are in the interface specification. This document
defines the function, the schedule, the clocking and the physical plan.

Picture, strips and window
--------------------------

Every channel is processed in macroblock rows. A row of a channel has ``W``
macroblocks, ``W`` being the value that the channel's ``WIDTH`` register
holds in the cycle after the row's first strip beat is accepted (1 to 127,
a value of 0 is taken as 1).

The reference picture reaches the engine as strips. Strip ``n`` of a row
(``n`` = 0 to ``W+1``) covers the 16 picture columns of macroblock column
``n-1``, so strip 0 and strip ``W+1`` lie outside the picture and are padded
by the sender. A strip is 24 columns by 37 rows of 8-bit integer pixels
``P[r][c]`` (``r`` = 0 to 36, ``c`` = 0 to 23). For a strip whose 16 columns
start at picture column ``x0`` and a macroblock row whose top is picture row
``y0``, ``P[r][c]`` is the pixel at column ``x0 - 4 + c`` and row
``y0 - 10 + r``.

Command ``m`` of a row (``m`` = 0 to ``W-1``) refines macroblock column ``m``.
It needs strips ``m``, ``m+1`` and ``m+2`` of the row, which hold the picture
columns from 16 to the left of the macroblock to 16 to its right.

The window of a channel is 48 columns by 32 rows of each plane. Window row
``y`` is picture row ``y0 - 8 + y``, so the macroblock occupies window rows 8
to 23. Strip ``n`` is written to window columns ``16 (n mod 3)`` to
``16 (n mod 3) + 15``, so the macroblock of command ``m`` starts at window
column ``xm = 16 ((m + 1) mod 3)`` and window columns wrap modulo 48.

Interpolation
-------------

Each strip is filtered alone, with no state carried from one strip to the
next. For window row ``y`` (0 to 31) and strip column ``x`` (0 to 15), with
``r = y + 2`` and ``c = x + 4``:

.. code-block:: text

   tap(a, b, c, d, e, f) = a - 5b + 20c + 20d - 5e + f
   b1(r, c) = tap(P[r][c-2], P[r][c-1], P[r][c], P[r][c+1], P[r][c+2], P[r][c+3])
   h1(r, c) = tap(P[r-2][c], P[r-1][c], P[r][c], P[r+1][c], P[r+2][c], P[r+3][c])
   j1(r, c) = tap(b1(r-2, c), b1(r-1, c), b1(r, c), b1(r+1, c), b1(r+2, c), b1(r+3, c))
   clip(v)  = min(max(v, 0), 255)

   I[y][x] = P[r][c]
   H[y][x] = clip((b1(r, c) + 16) >> 5)
   V[y][x] = clip((h1(r, c) + 16) >> 5)
   D[y][x] = clip((j1(r, c) + 512) >> 10)

``>>`` is an arithmetic shift. ``b1`` lies between -2,550 and 10,710 and is
kept as a 15-bit signed value. ``j1`` lies between -214,200 and 475,320 and
needs 20 bits. Plane ``H`` is the half sample to the right of ``I``, ``V`` the
one below it, and ``D`` the one below and to the right, as in the H.264
luma interpolation.

Input row ``r`` completes output row ``y = r - 5`` once rows ``r - 5`` to
``r`` are in, so the first five rows of a strip produce no output and the
last 32 produce one row of all four planes each.

Window store
------------

The store holds the window of every plane of every channel in twelve
RM_IHPSG13_1P_256x64 macros. A window row is six 8-pixel words, word ``w``
holding columns ``8w`` to ``8w + 7`` with the leftmost pixel in bits 7:0.
Word ``w`` of row ``y`` of channel ``ch`` in plane ``p`` is stored in macro
``(p, w mod 3)`` at address ``{ch, y, w div 3}`` (2, 5 and 1 bits).

.. list-table::
   :header-rows: 1

   * - plane ``p``
     - 0
     - 1
     - 2
     - 3
   * - content
     - ``I``
     - ``H``
     - ``V``
     - ``D``

A nine-pixel row starting at window column ``c`` lies in words
``w0 = c div 8`` and ``w1 = (w0 + 1) mod 6``, which are in column groups
``w0 mod 3`` and ``w1 mod 3``. A read enables the eight macros of these two
groups and leaves the four of the third group idle, and it returns the
nine-pixel row of all four planes. The aligner of each plane takes the 16
pixels of ``w0`` and ``w1`` and keeps pixels ``c mod 8`` to ``c mod 8 + 8``.

An idle macro keeps its last read word on ``A_DOUT``, and before its first
read that word is unknown. The read registers of a column group therefore
load only in the cycle after the group was read, and the aligner selects
its two groups with the same decode of ``c div 8`` as the read. A word of
the idle group never reaches an aligned register.

A write stores one output row of a strip, 16 pixels of each plane, as words
``2 (n mod 3)`` and ``2 (n mod 3) + 1``. These lie in two column groups, so a
write also uses eight macros. With three groups, the two of a read and the
two of a write always have one in common, so in any cycle the store either
reads or writes.

Bit masks are tied high, BIST inputs low and ``A_DLY`` high on every macro.

Candidates
----------

The integer vector of a command is clamped to the search range, ``vx`` to -15
to 15 and ``vy`` to -7 to 7. Vectors in the result are in quarter pel.

The half phase evaluates nine candidates around ``(4 vx, 4 vy)``, with
offsets ``(2 dx, 2 dy)`` and ``dx``, ``dy`` from -1 to 1. Half candidate
``i = 3 (dy + 1) + (dx + 1)``.

The quarter phase evaluates eight candidates around the 16x16 half-phase
winner ``(4 vx + 2 hx, 4 vy + 2 hy)``, with offsets ``(qx, qy)`` from -1 to
1 except ``(0, 0)``. Quarter candidate ``i`` is the ``i``-th of them in
raster order, so ``qx`` runs fastest, as in the half index. All five partitions take their
quarter candidates around that one centre, since one read stream serves one
centre.

Quarter samples
---------------

The prediction of a candidate with vector ``(mx, my)`` at block pixel
``(i, j)`` is the sample at quarter position ``(4 X + fx, 4 Y + fy)``, where
``4 X + fx = 4 (xm + i) + mx`` and ``4 Y + fy = 4 (8 + j) + my``, with ``fx``
and ``fy`` from 0 to 3. With ``avg(a, b) = (a + b + 1) >> 1`` and all planes
read at window row ``Y`` and column ``X`` unless marked ``+``:

.. list-table::
   :header-rows: 1

   * - ``fy`` \\ ``fx``
     - 0
     - 1
     - 2
     - 3
   * - 0
     - ``I``
     - avg(``I``, ``H``)
     - ``H``
     - avg(``H``, ``I`` at ``X+1``)
   * - 1
     - avg(``I``, ``V``)
     - avg(``H``, ``V``)
     - avg(``H``, ``D``)
     - avg(``H``, ``V`` at ``X+1``)
   * - 2
     - ``V``
     - avg(``V``, ``D``)
     - ``D``
     - avg(``D``, ``V`` at ``X+1``)
   * - 3
     - avg(``V``, ``I`` at ``Y+1``)
     - avg(``V``, ``H`` at ``Y+1``)
     - avg(``D``, ``H`` at ``Y+1``)
     - avg(``H`` at ``Y+1``, ``V`` at ``X+1``)

A full or half sample is its own average, so every sample is the rounded
average of two sources, each a plane at column offset 0 or 1 and row offset
0 or 1 from ``(X, Y)``.

For every candidate of a phase these sources lie within 17 columns and 17
rows from a common base. In the half phase the base is ``(vx - 1, vy - 1)``
from the macroblock. In the quarter phase it is
``(vx - 1 + [hx = 1], vy - 1 + [hy = 1])``. The read of a phase covers window
rows ``8 + by`` to ``8 + by + 16`` and window columns ``xm + bx`` to
``xm + bx + 16``, as a left half of nine columns and a right half of nine
columns starting eight columns further.

Cost
----

The difference block is the current macroblock minus the prediction. Each
4x4 block of it is transformed by the 4x4 Hadamard transform and its
absolute coefficients are summed:

.. code-block:: text

   T = H4 . d . H4      with H4 = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]
   A4 = sum |T[u][v]|
   A8(k) = sum of A4 over the four 4x4 blocks of 8x8 partition k
   SATD8(k) = A8(k) >> 1
   SATD16 = SATD8(0) + SATD8(1) + SATD8(2) + SATD8(3)

Partitions are numbered in raster order: 0 top left, 1 top right, 2 bottom
left, 3 bottom right.

The vector cost uses the lambda of the command's QP, ``LAMBDA[min(QP, 51)]``
in 8.4 fixed point. A command reads it once, at edge 1 counting from its
handshake, where its context is loaded, so a ``LAMBDA`` write that the core
performs at edge 0 or earlier applies to this command, and one performed at
edge 1 or later applies only to later commands. With ``se(v)`` the length
of the signed exp-Golomb code of ``v``:

.. code-block:: text

   code(v) = 2v - 1 if v > 0, else -2v
   se(v)   = 2 floor(log2(code(v) + 1)) + 1
   bits    = se(mx - pmx) + se(my - pmy)
   mvcost  = (LAMBDA * bits + 8) >> 4
   cost16  = SATD16 + mvcost
   cost8(k) = SATD8(k) + mvcost

Every partition uses the command's predicted vector ``(pmx, pmy)``.

Field widths
~~~~~~~~~~~~

A difference lies in -255 to 255. ``T`` has at most 4,080 in magnitude per
coefficient, and ``A4`` is at most 16,320, reached when ``d`` is 255 in a bent
sign pattern. So ``A8`` is at most 65,280, ``SATD8`` at most 32,640 and
``SATD16`` at most 130,560.

``mx`` lies in -63 to 63 and ``my`` in -31 to 31. ``pmx`` is 14 bits and
``pmy`` 12 bits, so ``|mx - pmx|`` is at most 8,255 and ``|my - pmy|`` at most
2,079. The two code lengths are then at most 29 and 25, ``bits`` at most 54,
and ``mvcost`` at most (4,095 x 54 + 8) >> 4 = 13,821.

``cost16`` is at most 144,381 and needs 18 of its 20 bits. ``cost8`` is at
most 46,461 and fits its 16 bits. No field saturates.

Compare
-------

For each partition the compare keeps the candidate of lowest cost. The half
candidates are taken in index order, then the quarter candidates in index
order, and a later candidate replaces the kept one only at a strictly lower
cost. So on a tie the earlier candidate wins. The 16x16 winner of the half
phase sets ``(hx, hy)`` for the quarter phase. The result of a partition is
the vector and cost of its kept candidate after both phases.

Result
------

``res_data`` holds, from bit 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - channel
   * - 19:2
     - 16x16 vector, ``mx`` in 10:2 and ``my`` in 19:11, signed quarter pel
   * - 37:20, 55:38, 73:56, 91:74
     - vectors of 8x8 partitions 0 to 3, in the same form
   * - 111:92
     - ``cost16``
   * - 127:112, 143:128, 159:144, 175:160
     - ``cost8`` of partitions 0 to 3

Half-pel-only commands
----------------------

Metal revision 1 of both steppings (``fme_m1`` of the consumer base and
``fme_eco_m1`` of the automotive stepping) adds ``HALF_ONLY``, bit 1 of
``CTRL``. A command that reads it as 1 runs its quarter rounds as any other
command does, but no quarter candidate replaces a kept one. The result of
every partition, the 16x16 block and the four 8x8 partitions, is then the
vector and cost of the candidate that it kept in the half phase. Reads,
write slots, the latency ``D`` and the command spacing ``P`` do not change.
With ``HALF_ONLY`` at 0 the revision computes exactly what the base does,
and in the base the bit reads 0 and ignores writes.

A command reads ``HALF_ONLY`` once, at edge 1 counting from its handshake,
where its context is loaded. It takes the value held in the cycle after the
handshake, so a ``CTRL`` write that the core performs at edge 0 or earlier
applies to this command, and one performed at edge 1 or later applies only
to later commands. The compare keeps its own copy of the bit, loaded when the command's
first half round reaches it, because the next command's context is loaded
before the last quarter round of this one has reached the compare.

Revision 1 adds three registers: ``HALF_ONLY`` itself in the configuration
registers, the command's copy in the scheduler context and the compare's
copy. The compare drops a quarter round by clearing the valid of its 16x16
entries (``c1_live``) and of its 8x8 partition costs (``part_valid``).
The reference model takes the bit with each command.

Schedule
--------

Work is organised in rounds. In a round every lane evaluates one candidate
while the engine reads 34 nine-pixel rows of all planes: read rows 0 to 16 of
the left half, then read rows 0 to 16 of the right half. Read row 0 of a half
only primes the previous-row register, and read row ``k`` (1 to 16) yields
block row ``k - 1`` of eight pixels.

Lane ``l`` in round ``t`` of a phase evaluates candidate ``t LANES + l`` of
that phase, and is idle in that round if there is no such candidate. The
half phase takes ``Rh = ceil(9 / LANES)`` rounds and the quarter phase
``Rq = ceil(8 / LANES)``.

Reads are issued in groups of ``G = floor(34 (Rh + Rq) / 32)`` with one free
cycle after each group, so read ``k`` of a phase is issued ``(G + 1) floor(k /
G) + (k mod G)`` cycles after the first read of the phase. Every cycle in which
the store is not read is free for a write.

Counting from the edge at which the command handshake takes place (edge 0):

- the first half-phase read is issued at edge 2, and the half phase ends with
  its last read at edge ``2 + sh``,
- the quarter phase starts at edge ``2 + sh + 16``, which leaves 15 cycles for
  the last half-phase round to reach the compare, and ends with its last read
  at edge ``E``,
- the result is presented with ``res_valid`` high in the cycle after edge
  ``D = E + 16``,
- the next command can be accepted at edge ``P = E`` at the earliest, so that
  its first read follows one free cycle after this command's last read.

.. list-table::
   :header-rows: 1

   * - LANES
     - rounds
     - reads
     - G
     - ``sh``
     - ``E``
     - latency ``D``
     - command spacing ``P``
   * - 3
     - 3 + 3
     - 204
     - 6
     - 117
     - 252
     - 268
     - 252
   * - 4
     - 3 + 2
     - 170
     - 5
     - 121
     - 219
     - 235
     - 219

The latency of every result is exactly ``D`` cycles from its command
handshake, at most 336, and a result is never delayed by the ports.

Throughput
~~~~~~~~~~

Four 720p30 channels need 432,000 macroblocks per second, one every 324
cycles at 140 MHz. With commands of the four channels in rotation, one
command runs every ``P`` cycles, 252 with three lanes. Each command frees
one strip slot of its channel, and the free cycles of a command period (48
of them with three lanes, 49 with four) carry the 32 row writes of the next
strip. A row start costs two more strips for its channel, so the mean rises
slightly with short rows.

Two commands of one channel in a row take longer, because strip ``m + 3`` of
that channel is accepted only after command ``m`` has made its last read.
Counting from the handshake of command ``m``, the strip's first beat is
accepted at edge ``E + 3``, the interpolator takes its 111 beats by edge
``E + 143``, its last row is written at edge ``E + 150``, and command
``m + 1`` is accepted at edge ``E + 153``: 405 cycles after command ``m``
with three lanes and 372 with four. One channel alone needs only one command
every 1,296 cycles.

Flow control
------------

All three input ports are valid/ready. A sender keeps valid high and the
payload unchanged from the cycle it raises valid until the beat is accepted,
and never waits for ready before raising valid. Every ready output is
registered, so it answers the payload offered in the cycle before. While
``rst_n`` is asserted, no port accepts the first beat of a strip, a
macroblock or a command, and the ready outputs are low. ``ENABLE`` at 0 has
the same effect with two exceptions: a strip or macroblock already started
still takes its remaining beats, and since the ready outputs are registered,
a port can still accept a first beat at the first core_clk edge after the
one that clears ``ENABLE``, and the reference port also at the second.

Strips and commands
~~~~~~~~~~~~~~~~~~~

Each channel keeps, for its current row, the strips accepted ``S``, the
strips completely written ``Sw``, the commands accepted ``A`` and the
commands whose last read is issued ``F``. A row is open from the acceptance
of its first strip until ``S = W + 2`` and ``F = W``. After a core reset no
row is open.

The first beat of a strip of channel ``ch`` (``ref_chan``) is accepted only
when one of these holds:

- no row of ``ch`` is open: the strip opens a row, ``W`` is latched, and the
  counts restart,
- ``S < 3``,
- ``3 <= S < W + 2`` and ``F >= S - 2``, so command ``S - 3`` has finished
  with the strip slot that the new strip overwrites.

Beat ``b`` of a strip carries row ``b div 3``, columns ``8 (b mod 3)`` to
``8 (b mod 3) + 7``. The other 110 beats follow as the interpolator has
room, one per cycle at most. ``ref_chan`` is read at the first beat and held by the sender for the
whole strip.

A command of channel ``ch`` is accepted only when a row of ``ch`` is open,
``A < W``, ``Sw >= A + 3``, its macroblock has been received whole, and at
least ``P`` cycles have passed since the previous command handshake.

Strips must arrive in the order of the commands that first need them, which
is strips 0, 1 and 2 before command 0 of a row and strip ``m + 2`` before
command ``m`` after that. Commands and macroblocks arrive in the same order.
A sender that orders strips otherwise can stall both ports for good.

Macroblocks
~~~~~~~~~~~

A macroblock is 32 beats in raster order: beat ``b`` carries row ``b div 2``,
columns ``8 (b mod 2)`` to ``8 (b mod 2) + 7``. Macroblock ``n`` is written to
buffer ``n mod 2``. Its first beat is accepted when the buffer is free, which
is after the last read of the command that used it before.

Each buffer is one RM_IHPSG13_1P_64x64 macro. It is enabled only at the
clock edge that writes a beat into it and at the edges that read a block row
for the lanes, and never in any other cycle. Read row 0 of each half only
primes the lanes' previous row, so it reads no buffer.

Configuration
-------------

The APB3 slave runs on ``apb_clk``. ``STATUS`` lives in the apb_clk domain
and is answered at once. ``CTRL``, ``WIDTH`` and ``LAMBDA`` live in the
core_clk domain and are reached through a four-phase request and acknowledge
handshake:

1. The APB side loads the held address, write flag and write data, and
   raises ``req`` once it sees ``ack`` low.
2. The core side sees ``req`` through a two-flop synchronizer, performs the
   access in one cycle (a read loads the held read data), and raises ``ack``.
3. The APB side sees ``ack`` through a two-flop synchronizer, takes the read
   data, drops ``req`` and completes the transfer with ``apb_pready``.
4. The core side sees ``req`` low and drops ``ack``.

The held address, write flag, write data and read data registers have no
reset, so a reset of one side alone never changes what the other side loads.
Only ``req``, ``ack`` and the state machines are reset.

The APB side keeps a flag of the core's reset. It is set asynchronously by
``rst_n`` and cleared at the second apb_clk edge after the third core_clk
edge after ``rst_n`` rises. While it is set, an access to a core-side
register ends with ``apb_pslverr`` without waiting, and an access already
waiting for ``ack`` ends the same way and drops ``req``. An access whose
setup phase ends within one apb_clk period after ``rst_n`` falls can take
one wait state, because the state machine samples the flag one apb_clk edge
late. After its reset the core side ignores ``req`` until it has seen
``req`` low, so a request that the core had not performed when the reset
began never takes effect, and a write that it had performed acts until the
reset clears the register.

Clocking, reset and test
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``core_clk``
     - ``clk``
     - 7.14 ns
     - 40 ns
   * - ``apb_clk``
     - ``apb_pclk``
     - 20 ns, asynchronous to ``core_clk``
     - 40 ns

Both clocks run from their own pins in every mode. The configuration
handshake is the only crossing besides the core reset flag. Each crossing is
bounded by ``set_max_delay -ignore_clock_latency`` to one period of the
receiving clock and has no hold check.

Each domain has a reset synchronizer that asserts asynchronously and releases
after two edges of its clock. ``scan_mode`` bypasses both, so the reset pins
drive the flops directly in test. A reset of one domain alone has this
outcome:

.. list-table::
   :header-rows: 1

   * - reset
     - core_clk domain
     - apb_clk domain
   * - ``rst_n``
     - every command, strip and macroblock in progress is dropped and gives no
       result, ``ENABLE`` returns to 0 (and ``HALF_ONLY`` in revision 1),
       ``WIDTH`` to 80, ``LAMBDA`` to 0, no row is open, ``res_data``
       returns to 0
     - core-side accesses end with ``apb_pslverr`` until the flag clears
   * - ``apb_presetn``
     - a configuration access that the core has already seen completes, and
       one that it has not seen never happens
     - the access in progress gets no response; a master that still holds
       it after the reset ends has it served from its access phase

Every flop is a scan flop. There are eight chains: chain 0 holds the apb_clk
domain and chains 1 to 7 the core_clk domain, so no chain mixes clocks and
none needs a lockup latch. Chains are stitched in placement order and none
ends on the first stage of a synchronizer.

Clock gates
~~~~~~~~~~~

Registers that do not load every cycle sit behind clock gates
(``sg13g2_slgcp_1``). A gate is open in every cycle in which one of its
registers loads, and the gates of the filter stores, the output buffer and
the read registers are open in exactly those cycles. Every gate takes the
ungated clock, so no gate sits behind another. Every gate takes ``scan_en``
on its test input and is open during scan shift.

The gates of the lanes, of the interpolator's pipeline and of the
configuration registers are also open while ``rst_n`` is asserted, because
their registers are reset through the gated clock when the reset has no
falling edge. The registers behind the other gates have no reset.

.. list-table::
   :header-rows: 1
   :widths: 30 22 28 20

   * - instance
     - enable
     - registers
     - open
   * - ``g_lane[l].u_lane.u_clock_gate``
     - ``lane_enable | ~rst_n``
     - every register of the lane
     - while a phase's read stream passes through the lane's pipeline,
       also in a round in which the lane has no candidate
   * - ``u_interp.u_clock_gate``
     - ``active | ~rst_n``
     - interpolator registers not listed below
     - while a row is filtered or written
   * - ``u_interp.g_unit[u].u_pixel_gate``
     - ``pixel_shift``
     - ``pixel_store`` of unit ``u``, 120 flops (80 in units 4 and 5)
     - each phase of an input row that unit ``u`` filters
   * - ``u_interp.g_unit[u].u_sample_gate``
     - ``sample_shift``
     - ``sample_store`` of unit ``u``, 225 flops (150 in units 4 and 5)
     - the same phases two cycles later
   * - ``u_interp.g_entry[e].g_plane[p].u_buffer_gate``
     - ``stage_write[S] & (stage_entry[S] == e)``
     - the 16 pixels of plane ``p`` in output entry ``e``, 128 flops
     - the three phases that write plane ``p`` of a row into entry ``e``
   * - ``u_window.u_read_gate``
     - ``macro_read``
     - column copies and ``rd_tag_f1``, 33 flops
     - the cycle after every read edge of the macros
   * - ``u_window.g_word[g].u_word_gate``
     - ``macro_read & macro_group[g]``
     - read registers of column group ``g``, 256 flops
     - the cycle after a read of group ``g``
   * - ``u_cfg.u_clock_gate``
     - ``access & held_write | ~rst_n``
     - ``CTRL``, ``WIDTH`` and ``LAMBDA``
     - a register write

Plane ``p`` is written at stage ``S`` of the interpolator pipeline: ``I`` at
stage 0, ``V`` at 1, ``H`` at 2 and ``D`` at 3. Within an open buffer gate
each pixel loads only in the phase that computes it. ``macro_group`` holds
the column groups enabled at the last edge of the macros.

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - content
   * - F0
     - address and enable registers, one copy per column group, next to the
       macros
   * - F1
     - read register, within about 50 um of ``A_DOUT``
   * - F2
     - aligned register, 9 of 16 pixels per plane, and the previous row
   * - F3
     - lane source register: two samples of eight pixels, each a 16-way
       select under the lane's own steer register
   * - L1 to L6
     - average and difference, row transform, column transform, absolute
       sums, partition sums, cost
   * - C
     - compare; the 16x16 half winner loads every lane's steer register

Each lane has its own copy of the steer register, and synthesis keeps the
copies apart.

Physical plan
-------------

Outline
~~~~~~~

The planned size is about 76,000 synthesized cells at three lanes
(75,426 to 76,346 in the syntheses up to the first release), not the
32,000 first estimated. A lane took about 9,100 cells, the interpolator
about 16,300, the aligner 4,400 and the compare 3,000. The clock gates and
the window's read enables of the second release took the synthesis to
74,826 cells, since each gate replaces the hold multiplexers of the
registers behind it.

The core was sized at RTL freeze from the scan netlist, whose flops are
already scan flops, at 53% utilization and 1.6 to 1. With 1,307,143 um2 of
cells and 1,219,145 um2 of macros this gave a core of 2,761.44 by
1,727.46 um. The die adds 4.8 um on the west and east sides and 3.78 um on
the south and north, 2,771.04 by 1,735.02 um (4.81 mm2). This outline is
frozen. A later netlist moves the utilization instead, which must stay
within one point of 53%.

Macros
~~~~~~

The macros block Metal1 to Metal4 and have all their pins on one long edge,
so only Metal5 crosses them and every signal leaves a macro through the
channel at its pin edge. The I and H planes form the west column, flush with
the west core edge, and the V and D planes the east column, flush with the
east edge. In each column, from the top down, the macros of one column group
come in pairs that face a 100 um channel, pins down above it and pins up
below it, and the pairs abut back to back. The macroblock buffers sit at the
feet of the columns, pins down towards the south band.

Every window channel carries the read data of its two macros (128 signals),
their write data (128) and the address and enables (10), 266 signals in
all. The channel has 238 tracks on each of Metal3 and Metal5, 405 of them
left after the router's 15% reserve on the horizontal layers, so the
channel is not the limit as long as no other logic sits in it.

Each window macro has, in front of its pin edge, a 10 um strip kept free of
placement (for the hold buffers of its inputs and for later changes), then
two rows of fixed read registers in pin order. The rest of each channel is
a soft placement blockage, so that the aligners sit in the spine and no
read data crosses a macro, where no vertical track exists.

Each read register drives one buffer, fixed at the spine end of its
channel, and the aligners are driven from these 768 buffers. The placer
judges a net by its bounding box, which does not see the macros. Driven
from the registers directly, some aligner gates were placed in a channel
or below a column, within 330 um of their register on the box, while the
route had to leave by the mouth and come back, 1.7 mm in all (slew 2.5 ns).
With the buffer at the mouth, the bounding box of every read data net in
the spine matches its route. The write data
registers are placed freely at the channel mouths. Fixed at the pins, they
put the long wire inside the interpolator's row select path, which then
missed the period by 1.9 ns.

The spine between the columns holds the aligners, the lanes, the steer
registers and the compare. The south band holds the reference input, the
interpolator, the scheduler and the APB block. The west ports lie in the
lower part of the west edge and the result port in the lower part of the
east edge. ``clk``, ``rst_n``, APB and scan pins are on the south edge.

Clock tree
~~~~~~~~~~

The kit limits every net to a fanout of eight, clock nets too, so the leaf
clusters hold at most eight sinks. The register tree is built first, with
the macro clock pins taken off the root net. Each column then gets a trunk
buffer and a leaf buffer in front of every macro's clock pin, and the trunk
is fed from the root-tree buffer whose arrival brings the macro clock pins
0.5 ns ahead of the registers' mean arrival.

At the slow corner the read path from ``A_DOUT`` has
7.14 - 0.21 - 1.05 x 5.22 = 1.45 ns for the read register's setup and the
wire when the macro and the register are clocked together, about 1.1 ns
after the scan flop's setup. The 0.5 ns lead adds to this, and it lowers
the input hold that the write data and address registers must meet at the
macros from about 1.1 ns to about 0.6 ns.

Spare cells
~~~~~~~~~~~

The base carries spare cells, so that a later change of function can be
made in the metal and via layers alone. They stand in clusters on a grid
over the whole standard-cell area. The grid is 238.5 um wide, a fifth of
the spine between the macro columns, and 168.8 um high, half the pitch of
the facing macro pairs. The spine thus gets five columns of clusters, with
a row level with every pair's register rows and every channel mouth, and
the south band gets the same columns across its whole width. No placed
cell is more than about 205 um of wire from a cluster, which costs under
0.15 ns at the slow corner. A grid point whose cluster would touch a
macro, a keep-out, a channel or a fixed cell moves by up to a quarter of
the row pitch, or is dropped.

Every cluster holds the same cells, 343 um2 in all:

==========================  =====  ==========================================
Cell                        Count  Use
==========================  =====  ==========================================
``sg13g2_sdfrbpq_1``        2      register, with reset and scan
``sg13g2_mux2_1``           1      hold multiplexer of a new register
``sg13g2_a21o_1``           1      and-or
``sg13g2_a21oi_1``          1      and-or-invert
``sg13g2_nand3_1``          1      three-input gate
``sg13g2_nor3_1``           1      three-input gate
``sg13g2_and2_1``           2      two-input gate
``sg13g2_nand2_1``          2      two-input gate
``sg13g2_nor2_1``           2      two-input gate
``sg13g2_inv_2``            2      inverter
``sg13g2_buf_2``            1      buffer
``sg13g2_buf_8``            1      buffer for a long wire
``sg13g2_dlygate4sd3_1``    1      hold repair
``sg13g2_antennanp``        2      antenna diode
``sg13g2_tielo``            5      ties the inputs, eight pins each
==========================  =====  ==========================================

The inputs are tied low and the outputs left open. A diode is tied low
too, since a metal change can add no cell and must find its diodes here.
The flops are scan flops on the core clock's root net, the core reset and
the scan enable, so that the clock tree hangs them on register leaves, the
reset tree drives them and the scan chains pass through them. A metal
revision that uses one as a register therefore changes no clock sink, and
the scan flush covers every spare flop in the base.

The clusters are set down after global placement and legalized with the
logic, which moves aside by a few um, and are then fixed. Every spare but
the flops is held by dont_touch, since the tree builder stops on a held
flop. The spares cost about 1.8% of the standard-cell area. Their flops add
148 clock sinks to the tree, and their power goes in a row of their own in
the power breakdown.

Power grid
~~~~~~~~~~

Metal1 rails run along the rows. TopMetal1 straps of 2.2 um, VDD and VSS
alternating 37.8 um apart, connect to the rails and are the block's supply
pins. Over each macro, 1 um Metal5 straps run along its whole length and
join its Metal4 supply bars: VDD within the 38.8 um band at the pin edge,
and VDD (joined to ``VDDARRAY!``) and VSS above it. TopMetal1 straps join the
Metal5 straps where they cross. TopMetal2 is left to the chip. Signals and
clocks route on Metal2 to Metal5, clocks on Metal3 to Metal5 only.
