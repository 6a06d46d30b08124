hartberg-fme interface
======================

The engine has three valid/ready input ports and one valid-only result port
on ``core_clk``, an APB3 slave on ``apb_clk``, and scan ports. The function
behind them is defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``ref_valid``, ``ref_ready``
     - in, out
     - 1
     - core_clk
     - reference strip beats
   * - ``ref_data``
     - in
     - 64
     - core_clk
     - eight horizontally adjacent pixels, leftmost in bits 7:0
   * - ``ref_chan``
     - in
     - 2
     - core_clk
     - channel of the strip, held for all 111 beats
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - core_clk
     - one command per macroblock
   * - ``cmd_data``
     - in
     - 48
     - core_clk
     - command fields below
   * - ``mb_valid``, ``mb_ready``
     - in, out
     - 1
     - core_clk
     - current macroblock, 32 beats in raster order
   * - ``mb_data``
     - in
     - 64
     - core_clk
     - eight pixels of one row, leftmost in bits 7:0
   * - ``res_valid``
     - out
     - 1
     - core_clk
     - one-cycle result strobe, no ready
   * - ``res_data``
     - out
     - 176
     - core_clk
     - result fields, held until the next result
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - in
     - 1
     -
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb_clk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb_clk
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - apb_clk
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - apb_clk
     - transfer end and error
   * - ``scan_mode``
     - in
     - 1
     -
     - static test mode, 0 in functional use
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - chain 0 on apb_clk, chains 1 to 7 on core_clk

Command
~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 1:0
     - channel
     -
   * - 9:2
     - ``vx``
     - integer vector x, signed whole pixels, clamped to -15 to 15
   * - 15:10
     - ``vy``
     - integer vector y, signed whole pixels, clamped to -7 to 7
   * - 29:16
     - ``pmx``
     - predicted vector x, signed quarter pel
   * - 41:30
     - ``pmy``
     - predicted vector y, signed quarter pel
   * - 47:42
     - ``qp``
     - QP, values above 51 are taken as 51

Result
~~~~~~

``res_valid`` is high for one cycle exactly ``D`` cycles after the command
handshake (268 with three lanes, 235 with four), also for a half-pel-only
command. Results leave in command order. ``res_data`` holds its value until
the next result and is 0 after a core reset. The fields are the same for
every command. A half-pel-only command fills them with the vector and cost
of the half-phase winner of each partition.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - channel
   * - 10:2, 19:11
     - 16x16 vector x and y, signed quarter pel
   * - 28:20, 37:29
     - 8x8 partition 0 (top left) vector x and y
   * - 46:38, 55:47
     - 8x8 partition 1 (top right) vector x and y
   * - 64:56, 73:65
     - 8x8 partition 2 (bottom left) vector x and y
   * - 82:74, 91:83
     - 8x8 partition 3 (bottom right) vector x and y
   * - 111:92
     - 16x16 cost
   * - 127:112, 143:128, 159:144, 175:160
     - 8x8 costs of partitions 0 to 3

Registers
---------

Addresses are byte addresses. A 32-bit access to any other address, or to an
address whose two low bits are not zero, ends with ``apb_pslverr`` and has no
effect. Reads return 0 in bits outside the fields, and writes ignore them.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - domain
     - bits
     - reset
     - description
   * - 0x000
     - ``CTRL``
     - core_clk
     - 0 ``ENABLE``
     - 0
     - enables the ports for new strips, macroblocks and commands; the row
       for ``ENABLE`` cleared while traffic runs gives the edges
   * - 0x000
     - ``CTRL``
     - core_clk
     - 1 ``HALF_ONLY``
     - 0
     - metal revision 1 only: commands that read it set return their half-pel
       winners; in the base it reads 0 and ignores writes
   * - 0x004
     - ``STATUS``
     - apb_clk
     - 0 ``CORE_RESET``
     - 1
     - read only, writes are ignored; set by the core reset, and cleared
       after it at the point given in the row for an access after a reset
   * - 0x010 + 4 ``ch``
     - ``WIDTH[ch]``
     - core_clk
     - 6:0
     - 80
     - macroblocks per row of channel ``ch`` (0 is taken as 1 and reads
       back as 0)
   * - 0x100 + 4 ``q``
     - ``LAMBDA[q]``
     - core_clk
     - 11:0
     - 0
     - lambda for QP ``q`` (0 to 51), unsigned 8.4 fixed point

An access to ``STATUS`` ends in the access phase with no wait state. An
access to a core-side register takes about five apb_clk cycles while the
core runs, and ends at once with ``apb_pslverr`` while ``CORE_RESET`` is set.
An access whose setup phase ends within one apb_clk period after ``rst_n``
falls can take one wait state before it ends that way.

The core performs a write inside its transfer. With no earlier core-side
access still in its handshake, the register changes at the third core_clk
edge after the apb_clk edge that ends the setup phase, or at the fourth when
the request synchronizer resolves late. This is always at least two apb_clk
cycles before ``apb_pready`` rises, because the acknowledge leaves the core
at that same edge and must pass the APB side's synchronizer.

Metal revision 1 of both steppings (``fme_m1`` and ``fme_eco_m1``) adds
``HALF_ONLY``. Every ``CTRL`` write sets ``ENABLE`` and ``HALF_ONLY``
together, so firmware writes 0x3 for half-pel-only refinement and 0x1 for
full refinement while traffic runs. A command reads ``HALF_ONLY`` once, at
the edge after its handshake, where its context is loaded.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a strip of channel ``ch`` offered while command ``S - 3`` of ``ch`` is
       still reading
     - ``ref_ready`` stays low until that command's last read, the port waits,
       and the command reads the old window
   * - a strip of a new row offered before the last command of the old row
       has been accepted or has finished reading
     - the strip waits, because the row stays open until ``F = W``
   * - a command whose strips are not all written
     - ``cmd_ready`` stays low until the third strip is written completely
   * - two commands of one channel in a row
     - the second waits for its strip, which is accepted only after the first
       command's last read
   * - strips and commands of different channels in crossed order
     - order is not free: strips must come in the order of the commands that
       first need them, or both ports can stall for good
   * - a ``LAMBDA`` write while commands run
     - each command keeps the lambda it read at the edge after its
       handshake. A write that the core performs at the handshake edge or
       earlier applies to that command, and one performed later applies only
       to later commands
   * - a ``CTRL`` write that changes ``HALF_ONLY`` while commands run
       (metal revision 1)
     - each command keeps the bit it read at the edge after its handshake. A
       write whose transfer ended before the handshake applies to that
       command, one whose setup phase ends after the handshake applies to the
       next command at the earliest, and one in between can apply to either
   * - a ``WIDTH`` write while a row of that channel is open
     - the open row keeps its width, and the next row of the channel uses the
       new one
   * - ``ENABLE`` cleared while traffic runs
     - accepted commands give their results, and strips and macroblocks
       already started take their remaining beats. Since the ready outputs
       are registered, a port can still accept a first beat at the first
       core_clk edge after the one that clears ``ENABLE``, and the reference
       port also at the second; after that no new strip, macroblock or
       command is accepted
   * - an APB access to a core-side register during a core reset
     - it ends with ``apb_pslverr`` and has no effect, also when the reset is
       shorter than one apb_clk period
   * - an APB access already waiting when the core reset begins
     - it ends with ``apb_pslverr``, and a write that the core had already
       performed acts until the reset clears it
   * - ``apb_presetn`` asserted while the core captures a write
     - the core loads the write whole, since the held address and data are not
       reset; the APB transfer itself is dropped
   * - an access in the first cycle after either reset ends
     - it is served normally, except that a core-side access ends with
       ``apb_pslverr`` until ``CORE_RESET`` clears, at the second apb_clk
       edge after the third core_clk edge after ``rst_n`` rises
   * - the first beat of a strip, macroblock or command in the first cycle
       after ``rst_n`` rises
     - not accepted, since ``ENABLE`` is 0 until firmware sets it

Sender rules
------------

- Raise valid without waiting for ready, and keep valid and the payload
  unchanged until the beat is accepted.
- Keep ``ref_chan`` the same for all beats of a strip.
- Send strips 0, 1 and 2 of a row before its command 0, and strip ``m + 2``
  before command ``m`` after that. Send commands and macroblocks in the same
  order.
- Send ``W + 2`` strips and ``W`` commands for every row, ``W`` being the
  channel's ``WIDTH`` in the cycle after the row's first strip beat is
  accepted.
- Pad strips that lie beyond the picture edges.
- Load ``LAMBDA`` and ``WIDTH`` before setting ``ENABLE``, and set
  ``ENABLE`` again after every core reset. In revision 1 that write also
  sets ``HALF_ONLY`` again, which a core reset clears and an APB reset
  alone leaves as it was.
