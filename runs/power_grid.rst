Power grid and static drop
==========================

The first whole sign-off run that computed the drop (record Whole sign-off,
second run, commit 023b7aa) found 74.5 mV (10.6%) on VDD and 86.5 mV (12.4%)
on VSS at the payload macros, against the specification's 2%. That grid had
0.8 um straps on M8 and M9 at a 10.8 um pitch, and each bump fed its M9 strap
at one 0.8 um square.

Cause
-----

The drop map of that run, read from ``ir/VDD.voltage.csv`` in 10 um tiles,
showed about 50 mV at the cells right beside the southern VDD bumps, 13 mV at
the north edge and an average of 25 mV. Most of the drop therefore lay
between the feed point and the grid around it. The kit's M9 has 0.4 ohm a
square, so a 0.8 um strap has 0.5 ohm per um, and each southern bump sends
about 30 mA into it, because the sixteen payload macros draw 66 mW of the
block's 86 mW in the south band.

A micro-bump's 16 um pad lands on every strap of its net beneath it, so the
configuration now feeds each of those straps along the pad's length
(``scripts/bump_sources.py`` writes the points from the floorplan DEF).

Variants
--------

Grid variants were compared on the routed database of 023b7aa, with the
instance powers of the sign-off run. The drop analysis that the sign-off run
had left in its log folder was run by hand on each changed grid (the grid was
rebuilt on M1 to M9 over the same placement and routing). These are
exploratory figures. Only the last line comes from a sign-off run.

=========================================================== ======= =======
Grid                                                        VDD     VSS
=========================================================== ======= =======
first grid, one point per bump (sign-off, 023b7aa)          10.65%  12.36%
M8 and M9 at 2 um every 6 um per net, feeds along each pad  3.26%   3.86%
and M6 and M7 straps over each macro, every 2.16 um         2.60%   3.70%
and M5 over each macro every 1.08 um                        2.36%   3.46%
and M6 over each macro every 1.08 um                        2.25%   3.28%
and M5 over each macro every 0.54 um (chosen)               2.09%   3.07%
chosen grid, core M7 straps 0.544 um wide                   2.04%   3.00%
chosen grid, macro M6 straps 0.864 um every 2.16 um         2.09%   3.12%
chosen grid, bumps shifted by 20 um in x                    2.08%   3.03%
chosen grid, VDD and VSS bumps swapped                      3.06%   2.11%
chosen grid (sign-off, commit ec941e3, run grid1)           2.09%   3.08%
=========================================================== ======= =======

A wide M5 strap pair over each macro's centre was also tried, but the grid
generator dropped it where it met the other M5 straps, and the figures did
not change.

The M8 and M9 straps are at the deck's maximum width of 2 um, 1 um apart as
its wide-metal spacing requires, so they cover two thirds of both layers and
give each net about 1.2 ohm a square in each direction.

What remained
-------------

The worst VSS point was the south-west macro group, about 45 um from the VSS
bumps at (60, 20) and (20, 60). With the grids of this round the 2% was missed
by three grids of their own kind: the first grid, the wide top mesh with pad
feeds, and the dense macro grids below it. The drop stayed in
``signoff/pending`` with the best sign-off figure until the second round
below.

The new grid changed no router or DRC result: the whole run of grid1 passed
routing, DRC (outside the stock rules) and LVS.

Second round: macro current, macro grids and the payload band
--------------------------------------------------------------

Sign-off's power report of 217e3fa gave 67.4 of the block's 85.8 mW to the
sixteen payload macros, about 3 mW each from the kit view's clock-pin energy
on top of the specification's 1.2 mW. Every bank write clocked all four copies
of its bank, although a payload is only ever read through the copy of its
port class. Commit a7a7fab writes only that copy (plan, section Payload
storage). On its layout, sign-off's power fell to 59.5 mW, of which the
macros take 40.7 mW, and the drop at the macros to 1.46% on VDD and 2.25% on
VSS (run pir1 below).

The worst macro is still ``u_payload.g_bank[0].g_port[0]`` at the south-west
corner. Its rows in ``ir/VSS.current.csv`` of 217e3fa showed V4 cuts on every
M4 pin line only at x = 4.62 to 7.86 um, although the macro spans 4.32 to
10.40 um. Each line's current enters at the macro's centre (7.36 um) and ran
west alone, up to 0.29 mA in the M4 segment next to the centre and 0.25 mA in
the central cut. The M5 straps of the macro grid stopped in the same place:

.. code-block:: text

   VSS M5 straps over g_bank[0].g_port[0] (x in um): 4.62 5.16 5.70 6.24 6.78 7.32 7.86
   VSS M5 straps over g_bank[1].g_port[0] (x in um): 12.88 13.42 13.96 14.50 15.04 15.58 16.12

The macros of a pair stand back to back 0.02 um apart, and the one macro grid
with a 2.16 um halo all round made the two macros' grid areas overlap over
8.26 to 12.56 um. The grid generator drops a grid's straps in such an
overlap, so the inner half of every one of the sixteen macros had no M5, M6
or M7 straps. Each orientation now has its own macro grid with no halo on the
side that faces the pair, and every M4 pin line meets eleven straps of its net
along its whole length. The supply check of the floorplan asks for that count
and fails on the old grid (6 and 7 straps over each macro).

Where the rest falls was measured by holding every strap of one layer at the
supply, on the drop script of a sign-off run and a copy of its database. With
every M8 strap held, the worst macro sees 2.5 mV (0.36%) on the grid and
powers of 217e3fa and 2.0 mV (0.28%) on the chosen grid and the powers of
a7a7fab. The path from M8 to the M4 pins is therefore small, and the 9 mV that
the first round put between M8 and the M4 pins was in the mesh above. The rest
of the drop falls in M8 and M9 and in the band's east-west path to the bumps,
which ran on M8 alone: the macro grids' M6 straps are collinear from macro to
macro but stopped at each macro's edge. ``flow/pdn_bridge.tcl`` closes each
gap of up to 5.5 um between two M6 straps of a net in the payload band (the
0.5 um inside a pair and the 4.3 um pin channels), 434 bridges at the straps'
0.288 um width.

The variants were compared on a copy of the routed database of a7a7fab with
the instance powers of its sign-off run (pir1), by the drop script that the
run had left in its log folder, with the grid rebuilt over the same placement
and routing. These are exploratory figures, and global-route overflow comes
from a flow run of its own (the stock grid of a7a7fab routed with 76 edges
over capacity).

=============================================== ======= ======= ===========
Grid (powers of a7a7fab)                        VDD     VSS     Overflow
=============================================== ======= ======= ===========
one macro grid, halo all round (sign-off, pir1) 1.46%   2.25%   76 edges
a grid per orientation (sign-off, pir2)         1.29%   2.05%   202 edges
and M6 bridges (chosen)                         1.16%   1.82%   204 edges
and M6 bridges on every other strap in the      1.20%   1.88%   187 edges
pin channels
M6 straps 0.416 um wide, bridges                1.11%   1.73%   554 edges
M6 straps 0.416 um wide, bridges on every       1.16%   1.81%   524 edges
other strap in the pin channels
M6 straps 0.416 um wide, bridges inside pairs   1.28%   1.95%   not run
only
M6 straps 0.416 um, M7 0.608 um, bridges        1.09%   1.70%   not run
chosen, M8 straps moved 3 um north              1.31%   1.80%   not run
=============================================== ======= ======= ===========

The 0.416 um M6 straps blocked 77% of M6 over the macros, where the issue
outputs cross the band to their pins under it. Global routing ended with 554
edges over capacity, and detailed routing did not converge (30 violations at
the seventh pass and 57 at the ninth), so that run was stopped. With the
0.288 um straps, bridges in the pin channels cost no overflow, since the
channels' pins are reached on M4 and M5.

The layouts of a7a7fab and 34e1dbb had a die of 181.926 x 113.940 um, which
the floorplan had computed from the grown cell area. With the frozen outline
of 181.116 x 113.400 um restored (record Whole sign-off, closure of the static
drop), the chosen grid read in whole sign-off runs:

.. code-block:: text

   PASS  ir           2 of 2 items passed
   drop/VDD 1.15 % (8.1 mV) at u_payload.g_bank[2].g_port[2].u_ram.u_macro
   drop/VSS 1.82 % (12.7 mV) at u_payload.g_bank[0].g_port[0].u_ram.u_macro

=============================== ============== ============== ============== ==============
Worst static drop (TT, 0.7 V)   VDD, 217e3fa   VSS, 217e3fa   VDD, 1752a22   VSS, 1752a22
=============================== ============== ============== ============== ==============
payload macros                  14.7 mV, 2.10% 21.5 mV, 3.08% 8.1 mV, 1.15%  12.7 mV, 1.82%
standard cells                  7.8 mV, 1.11%  12.9 mV, 1.84% 4.8 mV, 0.68%  7.8 mV, 1.12%
droop sensor pins               5.1 mV, 0.73%  7.9 mV, 1.13%  5.1 mV, 0.73%  7.4 mV, 1.06%
=============================== ============== ============== ============== ==============

The VSS drop at the south-west macro keeps 0.18% below the specification's 2%,
and the sign-off power of the workload is 59.0 mW, 40.6 mW of it in the
macros. Nearly all of the remaining drop lies in the M8 and M9 mesh and the
band between the bumps and the macros, which the bump plan, not the block's
grid, sets.

The M8 and M9 straps stay at the deck's maximum width of 2 um. The deck asks
1 um between any two M8 or M9 edges longer than 1 um, so narrower straps would
not cover more of either layer.
