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

What remains
------------

The worst VSS point is the south-west macro group, about 45 um from the VSS
bumps at (60, 20) and (20, 60). The tiles above it read 12.6 mV, so about
12 mV falls in the M8 and M9 mesh and about 9 mV between the M8 straps and the
macro's M4 pins. The drop analysis feeds each macro's current at the centre
of each M4 pin line, where one V4 cut and a two-cut V5 array carry up to
0.46 mA. The worst VDD point is the macro at x = 134.6 um, between the VDD
bumps at 100 and 180 um.

With each net's bumps 57 um apart on the diagonal, and the kit's M8 and M9 at
0.4 ohm a square, the mesh alone takes more than 1.5% to the south band's
corners. The 2% was missed by three grids of their own kind: the first grid,
the wide top mesh with pad feeds, and the dense macro grids below it. It
stays in ``signoff/pending`` with the best sign-off figure. Closing it needs a
finer bump pitch over the south band or a thicker metal above M9 at the
core's level, or a floorplan that moves half of the macros away from the
south edge, each a change to the plan.

The new grid changed no router or DRC result: the whole run of grid1 passed
routing, DRC (outside the stock rules) and LVS.
