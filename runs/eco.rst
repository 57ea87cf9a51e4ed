Timing closure after routing
============================

ECO stage
---------

The routed layout of commit 023b7aa missed setup at SS by 1.06 ps on two
load-wakeup ends (record Whole sign-off, second run). ``make eco`` now runs
``flow/eco.tcl`` on the routed database as a flow variant of its own
(``eco``), whose final report and GDS merge are the flow's, and ``make gds``
ends with it. Each round extracts the wires at both corners, repairs setup to
a 5 ps margin with ``scan_en`` held at 0 and hold to the flow's 10 ps, keeps
each cell's threshold flavour, legalizes only the changed cells, destroys the
wires of every touched net and routes them again. It stops with an error if
the router leaves a violation or an unrouted net, or if any slack gets worse.

The 5 ps margin comes from that layout: fed sign-off's own SPEF, the flow's
timer gave exactly sign-off's -1.056 ps, and with its own extraction it gave
-1.59 ps. Over 563 setup ends sign-off read at worst 1.5 ps below the flow's
extraction.

Results on a copy of the routed database of 023b7aa (slack in ps):

========================= ======= ================= ================
Figure                    before  after (own RC)    after (sign-off)
========================= ======= ================= ================
setup WNS, SS             -1.59   +4.19             +3.62
setup WNS, FF             +148.9  +149.8            +149.4
hold WNS, FF              +14.2   +14.2             +13.9
hold WNS, SS              +34.1   +34.1             +33.3
========================= ======= ================= ================

It took five rounds (-0.36, +2.95, +3.71, +4.19 and +4.19 ps) and about a
minute. No cell was added or moved. 65 were resized, drivers on the
load-wakeup and match paths such as eleven BUFx6f to BUFx12f, and the cell
area grew from 8,463.2 to 8,464.9 um2. The sign-off figures come from
``signoff run --only timing`` on that copy. The checks of the stage were seen
to fail on five damaged copies: a router cut to one iteration (23
violations), a downsized critical cell (-36.9 ps, worse than before), a
destroyed wire (one unrouted net), a moved report path, and an overlapping
cell.

Threshold flavours and scan_en
------------------------------

The threshold-mix check on the final DEF of the layout built with the new
grid (commit 028f810) read 30.6% SLVT, over the specification's 28%. The share
was 17.1% after the clock tree and 30.8% after global routing: the repair
after global routing had swapped flavours on about 8,000 cells. Most of its
effort went to ``scan_en`` into the clock gates' SE pins (-63 ps there), which
the flow's view timed against 588 ps of input delay, though sign-off holds
``scan_en`` constant in both modes and the shift runs at 10 ns.

Two changes followed (commit 0f3bfe5). The flow's view gives ``scan_en`` the
whole core period, and the repair after global routing keeps flavours
(``flow/pre_route.tcl``). Tried each alone on copies of that build:

================================ =========== ============= ================
Build                            SLVT share  flow WNS, SS  flow TNS, SS
================================ =========== ============= ================
028f810                          30.6%       -26.6 ps      -0.138 ns
flavours kept after global route 17.0%       -16.1 ps      -0.140 ns
scan_en with the whole period    28.6%       +18.0 ps      0
both (commit 0f3bfe5)            19.6%       +15.4 ps      0
================================ =========== ============= ================

The flow's negative figures are the ``scan_en`` ends. On the build of
0f3bfe5 the ECO stage found nothing to repair and left the database as it
was (``reports/.../eco/6_0_eco.rpt``: 0 cells changed, 12 s).
