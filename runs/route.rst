Clock tree and routing
======================

The placed design of 48 entries (64,202 cells, WNS -38.1 ps with ideal clocks) was taken
through clock tree synthesis, repair at the slow and fast corners together, global and
detailed routing on M2 to M7, fill and the final report, and merged with the cells into a
GDS. The payload macros and the sensor stay black boxes in the GDS. The stages are
``make cts``, ``make route``, ``make final`` and ``make gds``, each writing its database
and a DEF, and each started again when its inputs or ``flow/config.mk`` change.

From the clock tree on, the flow reads the slow (SS, 0.63 V, 100 C) and fast (FF) Liberty
of all three threshold flavours together, with the payload macro's only view at both and
the sensor's own SS and FF views. After the tree is built the constraints are read again
with the tree marked as built, so that the port budgets count from the registers' mean
clock arrival, and setup and hold are repaired in one pass with a hold margin of 10 ps.

First tree
----------

The first tree used the platform's own buffer choice, which is RVT. Its latency was 296 to
313 ps, and repair after the tree left WNS at -87.6 ps. Two causes showed in the paths:

* The worst ends were ``scan_en`` into the clock gates' ``SE`` pins (-85.7 ps). The flow
  leaves ``scan_en`` free with half a period of input delay, its buffer tree is kept as
  built after placement, and the clock gates are clocked about 200 ps ahead of the
  registers, so the repair could not close these ends and stopped on them. Sign-off holds
  ``scan_en`` constant in both modes, so these paths are never timed there.
* On register paths, about 34 ps went to on-chip variation of the clock between the branches
  of a 300 ps tree (capture 270.7 ps early, launch 318.3 ps late, 13.3 ps of
  reconvergence credit), on top of a 23-gate path from ``u_dispatch.flush_index`` through
  the credit unit's adders into ``u_credit.remaining_bank``.

.. code-block:: text

   Startpoint: u_dispatch.flush_index[16]$_DFF_P_
   Endpoint: u_credit.remaining_bank[19]$_SDFF_PP0_
                         318.3  318.3   clock network delay (propagated)
     1    2.1   78.1   81.1  994.4 v _071462_/SN (FAx1_ASAP7_75t_L)
     1    3.2  117.2  119.2 1113.6 v _071484_/SN (FAx1_ASAP7_75t_L)
                         270.7 1446.7   clock network delay (propagated)
                               -87.6   slack (VIOLATED)

Global routing of that tree ended at -76.9 ps with 157 tracks over the adjusted capacity,
and was not taken further.

Second tree
-----------

The tree was built from LVT buffers (BUFx4f to BUFx12f), which cut its latency to 242 to
264 ps, and the repair was set to go on past the ends that it cannot close. WNS after the
tree came to -18.5 ps and TNS to -0.77 ns, with hold met at the fast corner. Global
routing left 100 gcell edges over the adjusted capacity, none of them short of tracks, and
the router finished with no violation.

The payload macros' clock pins sit behind their own clock gates, and the tree builder
hangs these gates on the register tree. Two ways of keeping the macros off a tree of their
own were tried on the first tree: taking the macro clock pins off before the tree and
back on after it, and taking their clock gates off and hanging each on the nearest
register leaf after it. Both put the macro pins about 200 ps after the registers' mean at
the slow corner. The builder's own tree puts every macro and sensor clock pin within 11 ps
of the mean at both corners, so it was kept. The clock tree step checks that each of
these pins arrives within 5% of the period of the mean, lists them in
``4_macro_clocks.rpt`` and stops otherwise. The second trial fails that check on all 32
macro pins at both corners.

A setup margin of 15 ps for the repairs after the tree was tried next, to cover the
load-wakeup ends that sign-off found 6 ps short (below). It made the tree stage worse
(WNS -44.7 ps, TNS -3.60 ns, 501 more cells) and was dropped before routing. The last
few picoseconds were taken instead by a repair on the extracted wires after detailed
routing, which routes the changed nets again and keeps a round only if it gains. It took
the flow's own worst load-wakeup end from -9.6 to -4.3 ps, and to -3.5 ps once it was also
allowed small gains and to move the clocks of late registers within the skew bound. Most of
the 505 cells that it added are hold buffers that it found needed once the wires were
extracted. The router finished with no violation every time.

==========================  ========  ========  ========  ========  ========  ========
Figure                      placed    first     tree      global    routed    routed,
                                      tree                route               repaired
==========================  ========  ========  ========  ========  ========  ========
cells                       64,202    65,463    65,373    65,956    65,956    66,461
utilization (%)             51.4      51.9      52.0      52.3      52.3      52.4
setup WNS, SS (ps)          -38.1     -87.6     -18.5     -30.7     -42.4     -38.6
setup TNS, SS (ns)          -4.31     -21.77    -0.77     -1.64     -0.30     -0.20
hold WNS, FF (ps)           ideal     +1.8      +10.0     +10.0     +9.1      +13.8
overflow (tracks)           .         .         .         100       .         .
router violations           .         .         .         .         0         0
==========================  ========  ========  ========  ========  ========  ========

Cells leave out taps, fill and decaps, and utilization counts cells and macros over the
core. The placed figures are with ideal clocks and the slow corner alone. The routed
figures come from the final report's extraction, read for each corner. Their worst ends
are again ``scan_en`` into the clock gates (-38.6 ps), where the leaf buffers of the
``scan_en`` tree drive 24 loads with slews up to 307 ps. The overflow counts gcell edges
over the router's adjusted capacity. None was short of tracks. The routed design has
716,143 um of signal wire and 912,263 vias.

Sign-off timing
---------------

``signoff run signoff/torun_iq.toml --only slack,electrical,clocks -j 8 --out
build/signoff/route1`` on the first routed layout gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 336 s
   FAIL  slack        35 of 36 items passed, 336 s
           fail setup/func/SS: -0.006179 ns (at least 0), load_wake_tag[5] to
           u_entry_array.high_match[86]$_DFF_P_/D; 5 of 12204 endpoints miss, by 0.01577 ns in all
   PASS  clocks       16 of 16 items passed, 1453 s

The five failing ends are the load-wakeup paths of review finding 11, from
``load_wake_tag`` into the nibble-match flops, which also bound the placed design. The
same command on the layout after the routed repair (``--out build/signoff/route2``) left
two of them 1.06 ps short, and on the final layout (``--out build/signoff/route3``) gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 350 s
   PASS  slack        36 of 36 items passed, 350 s
   PASS  clocks       16 of 16 items passed, 1265 s
   figures: period_ns=1.176 setup_slack_ns=0.000421 hold_slack_ns=0.013329

================================  ==========  ==========  ==========
Sign-off figure                   route1      route2      route3
================================  ==========  ==========  ==========
setup WNS, func, SS (ps)          -6.2        -1.1        +0.4
setup WNS, func, TT (ps)          +97.8       +96.4       +97.2
hold WNS, FF (ps)                 +8.9        +13.4       +13.3
hold WNS, SS (ps)                 +18.1       +33.4       +33.4
clocks                            pass        stopped     pass
================================  ==========  ==========  ==========

The flow reads the load-wakeup ends about 3 ps worse than sign-off does (-9.6 against
-6.2 ps on the first layout). The clocks check of route2 was stopped once the final layout
was ready.

Not checked
-----------

DRC, LVS, the grid, IR drop and power were not run. The flow's own drop analysis, with the
top straps as sources and no activity, read 20.9 mV on VDD (3.3% of 0.63 V), which is
above the specification's 2% and has to be judged by the sign-off ``ir`` check with the
bump sources. No metal density fill was added.

The final setup slack at sign-off is +0.4 ps on the load-wakeup ends, so any change near
them can make them miss again.
