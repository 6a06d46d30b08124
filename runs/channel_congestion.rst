Global route overflow in the macro columns
==========================================

The placed database of commit a5cb2a6 was routed globally again (Metal2 to
Metal5, a flat layer adjustment of 0.3 in place of 0.65, 0.5 and 0.15, 30
congestion iterations, 12 minutes). The overflow barely moved:

.. code-block:: text

   Metal2          647014        273871           42.33%             1 /  5 / 16688
   Metal3          762213        417354           54.76%            10 /  1 / 5713
   Metal4          647535         55938            8.64%             1 /  4 / 2607
   Metal5          750048        129576           17.28%             7 /  1 / 917
   Total          2806810        876739           31.24%            19 / 11 / 25925

Metal4 carried under 9% of its capacity, so the average demand was not the
cause. Summing the router's congestion report in 200 um squares put all of
the overflow inside the two macro columns and none in the spine or the
south band (west column left, spine blank, east column right, north up):

.. code-block:: text

     265   712   526   387  .  .  .  .  .    19   501   590   603   476
     359   936   882  1184  .  .  .  .  .   239  1737   772   820   549
     919   969  1439  1075  .  .  .  .  .   157  1664  1117   783  1156
     377   324   492   668  .  .  .  .  .    59   493   370   247   448
     239   110   390   483  .  .  .  .  .    27   152    42    84    84

Of the 25,925, 19,048 were vertical overflow in gcells of zero vertical
capacity, spread evenly over the whole height of each macro pair. The nets
named there were read data (``rd_data``), the buffered nets behind them and
write data. The placer had filled the channels with aligner logic, so read
data of one channel was wired to aligners in the next, straight across the
macros, where Metal2 and Metal4 are blocked and Metal5 runs only
horizontally.

Fix, in ``flow/floorplan.tcl``: the write data registers are fixed in two
rows beside the read registers at their macro's pins, and the rest of each
channel is a soft placement blockage, so that the aligners go to the spine
as the plan has them. The clock tree keeps off Metal2.

After the fix
-------------

With the channels kept free (commit 75c6b95) the west channel mouths carry
175 to 204 nets, against 336 to 392 in a trial that also fixed the write
data registers at their pins. That trial's global route did not converge in
50 iterations and was stopped. It was dropped for that reason and because
it missed timing by 1.90 ns at placement.

On the clock tree database of commit 75c6b95 a 15-iteration global route at
a flat adjustment of 0.3 left 495 overflows, all at the mouths of the
channels into the spine and at the east column's inner edge:

.. code-block:: text

   Metal2          647014        245660           37.97%             1 /  1 / 171
   Metal3          762213        429712           56.38%             3 /  0 / 153
   Metal4          647535         71847           11.10%             0 /  1 / 35
   Metal5          750048        140923           18.79%             2 /  0 / 136
   Total          2806810        888142           31.64%             6 /  2 / 495

The nets there are read data and the buffers behind it. A 50-iteration run
with the same settings had not converged either. Metal3 and Metal5 are the
only horizontal layers through a mouth, and Metal5 was only 19% used, so
their reserve is lowered to 0.15.
