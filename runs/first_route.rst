First routed database
=====================

``make route`` (``flow/route.tcl``) on the clock tree database of commit
75c6b95, four threads to global route and twelve in detailed routing, with
the horizontal layers at an adjustment of 0.15 and the vertical ones at 0.3.

Global route converged in 16 extra iterations:

.. code-block:: text

   Metal2          647014        252539           39.03%             0 /  0 /  0
   Metal3          956364        457741           47.86%             0 /  0 /  0
   Metal4          647535         66178           10.22%             0 /  0 /  0
   Metal5          942210        104517           11.09%             0 /  0 /  0
   Total          3193123        880975           27.59%             0 /  0 /  0

At global-route parasitics the worst setup slack read -0.533 ns (total
-32.8 ns) and hold -0.181 ns. Hold repair there added 146 buffers and read
+0.030 ns in its own estimate, but -0.237 ns after the incremental global
route. Antenna repair added 190 jumpers and 135 diodes, and left none.

Detailed routing finished in 18 minutes with no violation (45,074 after the
first pass, 449 after the fourth, 0 after the seventh), 6,555,005 um of
wire, Metal2 1,837,271 um, Metal3 3,344,324, Metal4 577,605 and Metal5
795,803. ``check_antennas`` then found 111 nets over the area ratio on
Metal3 (up to 335 against 200), long runs that the router made after the
global-route repair.

Extracted with the platform's RC rules (``flow/final.tcl`` on the routed
database):

.. code-block:: text

   worst slack max 0.887
   tns max 0.000
   worst slack min -0.257
   tns min -52.590

Of the hold misses, 492 end on write data inputs of the window macros and
6 on the macroblock buffers. The worst is at the slow corner, where the
macro's input hold is 1.02 ns and the macro clock led its register by only
0.28 ns on that path, against 0.45 ns on average. One net (``u_interp.window[26]``)
has a fanout of 10 against the kit's 8.

Two repairs on the routed database were tried and neither is in the flow.
Resizer hold repair legalized after every buffer, about 40 s each, and was
stopped after 20 minutes. A batch stage then put one delay cell in front of
each of the 500 inputs under 20 ps of hold, in the whitespace kept at the
macro pins, and a diode beside each of the 118 gates over the antenna
ratio, and reran global routing incrementally over the 1,090 changed nets.
The detailed router then stopped on the routed database's own wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2754.96, 654.33) end=(2755.2, 652.68), layer Metal2 on net macro_tie_35

Those are wires as the router wrote them, read back from the database. The
repair after routing stays open.

The first GDS also failed the router's own checker in sign-off with 16,718
minimum-area markers on Metal2, since ``flow/final.tcl`` extracted the
parasitics before it wrote the database, and extraction drops the router's
patches. It now writes the database, the DEF and the netlists first, and
renames the 1,607 tie nets that carried their tie cell's name, which the
sign-off's netlist reader rejected.
