Clock tree and the early macro branch
=====================================

``flow/cts.tcl`` on the placed database of commit 75c6b95, four threads.

The first tree was built with the stock wire estimate, a buffer every
100 um and the macro trunks on the clock port's net. The register tree
reached 4.27 ns of insertion delay through chains of up to seventeen
``sg13g2_buf_16``, and the port, a ``sg13g2_buf_4`` by the constraints,
drove 0.448 pF of trunk wire, which alone took 1.24 ns. The trunk
selection then compared times in ns against bounds written in ps and fell
back to the root net. That run was stopped.

The tree is now sized for Metal4 wire, clocks route on Metal3 to Metal5, the
buffer distance is 200 um, and the trunks are moved from the root net to a
root-tree buffer chosen from the arrivals measured before the trunks were
attached, since the root net's load had slowed the whole tree by about
0.25 ns and made the branch look longer than it is (0.69 ns on the root
net, 0.43 ns on its feed).

.. code-block:: text

   core_clk registers: 10936, arrival 2.227 to 2.750 ns, mean 2.421 ns
   macro trunk west: branch 0.418 ns, feed clknet_2_1_0_clk_regs
   macro trunk east: branch 0.426 ns, feed clknet_2_3_0_clk_regs
   macro clock pins west: mean arrival 1.969 ns, 0.453 ns ahead of the registers
   macro clock pins east: mean arrival 1.994 ns, 0.427 ns ahead of the registers

After the constraints were read again for the port budgets and
``repair_timing`` had run (setup margin 0.05 ns, hold margin 0.03 ns) at
placement parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack (ns)
     - total (ns)
     - worst hold slack (ns)
     - hold buffers
   * - placement, ideal clocks
     - -0.349
     - -7.183
     - not run
     -
   * - after the tree and repair
     - +0.051
     - 0
     - +0.021
     - 225 (3,674 um2, 0.24% of cell area)

These figures use the tree's own Metal4 wire model. ``scripts/clock_tree.tcl``
on the same database with the platform's default clock wire estimate reads
a register skew of 0.544 ns and a macro lead of 0.295 ns at the slow corner,
and fails both of its bounds (0.50 ns, 0.35 to 0.65 ns). The bounds are
judged again on the extracted routed database.
