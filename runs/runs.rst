Runs
====

One line for each run that decided something. Setup figures are at the slow
corner and hold at the fast one. Synthesis and placement figures have ideal
clocks, so hold, routing overflow and DRC are measured only from the clock
tree on. Areas are the core area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis, 64 entries
     - before 3b6291c (RTL being written)
     - synthesis
     - -222 (estimate)
     - not measured
     - not measured
     - not routed
     - not routed
     - 11,311 (cells)
     - record Sizing
   * - sizing at 48, 52 and 64 entries
     - cdc58fb
     - synthesis
     - +6, +15, -230 (estimates)
     - not measured
     - not measured
     - not routed
     - not routed
     - 8,426, 8,980, 10,933 (cells)
     - record Sizing
   * - placement, 64 entries
     - 516b300 with later RTL edits
     - detailed placement
     - -117.4
     - -28.2
     - not measured
     - not routed
     - not routed
     - about 24,400
     - record Placement
   * - placement, 48 entries
     - d1cd821
     - detailed placement
     - -38.1
     - -4.31
     - not measured
     - not routed
     - not routed
     - 19,285
     - record Placement
   * - clock tree, stock RVT buffers
     - c211930 (settings since changed)
     - clock tree, global route
     - -87.6 (tree), -76.9 (global route)
     - -21.77, -20.81
     - +1.8, +3.9 (FF)
     - 157 edges over adjusted capacity
     - not routed
     - 19,285
     - record Clock tree and routing
   * - routed, LVT clock buffers
     - c211930
     - GDS
     - -38.6 in the flow (``scan_en`` ends, untimed at sign-off); sign-off +0.4
     - -0.20 in the flow
     - +13.3 (FF, sign-off)
     - 100 edges over adjusted capacity, none short of tracks
     - 0 router violations; deck not run
     - 19,285
     - record Clock tree and routing
   * - routed, grid with spaced V6 cuts
     - 023b7aa
     - GDS, whole sign-off
     - sign-off -1.1 (two load-wakeup ends)
     - -0.0011 at sign-off
     - +13.9 (FF, sign-off)
     - not recorded
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off
   * - routed, wide M8 and M9 mesh, dense macro grids
     - ec941e3
     - GDS, whole sign-off (grid1)
     - sign-off -2.3 (four load-wakeup ends)
     - -0.0043 at sign-off
     - +12.1 (FF, sign-off)
     - not recorded
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - records Power grid, Whole sign-off
   * - ECO stage on a copy of the 023b7aa database
     - 0f3bfe5 (stage), 023b7aa (layout)
     - ECO, sign-off timing
     - sign-off +3.6
     - 0
     - +13.9 (FF, sign-off)
     - not recorded
     - 0 router violations
     - 19,285
     - record Timing closure after routing
   * - routed, flavours kept after global route, ``scan_en`` period
     - 0f3bfe5
     - GDS, ECO, whole sign-off (run3)
     - flow +15.4, sign-off +17.4
     - 0
     - +12.8 (FF, sign-off)
     - not recorded
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - records Timing closure after routing, Whole sign-off
   * - ``make signoff`` from a clean checkout
     - 217e3fa
     - GDS, ECO, whole sign-off, own checks
     - flow +20.2, sign-off +23.0
     - 0
     - +13.0 (FF, sign-off)
     - 69 gcell edges over adjusted capacity, none short of tracks
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off
   * - port-class write enables, stock macro grid (pir1, slk1)
     - a7a7fab (die 181.926 x 113.940 um)
     - GDS, ECO, sign-off power, ir, slack and electrical
     - sign-off +18.1
     - 0
     - +13.4 (FF, sign-off)
     - 76 gcell edges over adjusted capacity
     - 0 router violations
     - 19,469
     - record Power grid, second round
   * - a macro grid per orientation (pir2)
     - 34e1dbb before the bridges (die 181.926 x 113.940 um)
     - GDS, ECO, sign-off power and ir
     - not measured
     - not measured
     - not measured
     - 202 gcell edges over adjusted capacity
     - 0 router violations
     - 19,469
     - record Power grid, second round
   * - macro M6 straps 0.416 um wide with bridges
     - 34e1dbb with wider M6 (not committed)
     - detailed routing, stopped at the ninth pass
     - not measured
     - not measured
     - not measured
     - 554 gcell edges over adjusted capacity
     - 57 violations at the ninth pass, not converging
     - 19,469
     - record Power grid, second round
   * - ``make signoff`` from a clean checkout
     - c2da737
     - GDS, ECO, whole sign-off, own checks
     - sign-off +10.5
     - 0
     - +12.5 (FF, sign-off)
     - 204 gcell edges over adjusted capacity
     - 0 router violations; deck clean but for stock rules
     - 19,469
     - record Whole sign-off, closure of the static drop (die area over the
       goal)
   * - ``make signoff`` from a clean checkout
     - 1752a22
     - GDS, ECO, whole sign-off, own checks, views
     - flow +16.9, sign-off +17.4
     - 0
     - +12.7 (FF, sign-off)
     - 210 gcell edges over adjusted capacity
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off, closure of the static drop (SIGNOFF PASS)
   * - ``make signoff`` from a clean checkout (release 1.0)
     - e17d88d
     - GDS, ECO, whole sign-off, own checks, views
     - flow +16.9, sign-off +17.4
     - 0
     - +12.7 (FF, sign-off)
     - 210 gcell edges over adjusted capacity
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off, closure of the static drop (SIGNOFF PASS)
   * - release run, ``signoff run --release``
     - e17d88d
     - whole sign-off with the release bars
     - sign-off +17.4
     - 0
     - +12.7 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off, release run (SIGNOFF PASS)
   * - release 1.0 against the release 1.1 reference, ``equiv`` of
       ``torun_iq_eco1`` with ``-D variant=eco``
     - ce4d3fe
     - equivalence of release 1.0's layout with the patched netlist
     - not timed
     - not timed
     - not timed
     - as release 1.0
     - as release 1.0
     - 19,285
     - record Release 1.1 functional ECO (67 registers differ, and CONTROL,
       as expected)
   * - release 1.1 ECO, trial sign-off of the layout and timing checks
     - 6d27122 (goals bound at ce4d3fe)
     - functional ECO, timing ECO stage, GDS, sign-off without the bench
     - flow +16.85, sign-off +18.4
     - 0
     - +12.7 (FF, sign-off)
     - incremental, 98 nets
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Release 1.1 functional ECO (42 cells added, none moved)
   * - ``make signoff`` from a clean checkout (releases 1.0 and 1.1)
     - 9d6d6e0
     - as below
     - sign-off +17.4 (1.0), +18.4 (1.1)
     - 0
     - +12.7 (FF, sign-off, both)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off, release 1.1 (SIGNOFF PASS for both, make
       bench-sizes failed on its file list)
   * - ``make signoff`` from a clean checkout (releases 1.0 and 1.1)
     - bc1944d
     - release 1.0 to GDS, release 1.1 ECO to GDS, sign-off of both, own
       checks on both, views of release 1.1
     - sign-off +17.4 (1.0), +18.4 (1.1)
     - 0
     - +12.7 (FF, sign-off, both)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off, release 1.1 (SIGNOFF PASS for both)
   * - release run of release 1.1, ``signoff run
       signoff/torun_iq_eco1.toml --release``
     - bc1944d
     - whole sign-off with the release bars
     - sign-off +18.4
     - 0
     - +12.7 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off, release 1.1 (SIGNOFF PASS)
   * - derivative ``torun_iq64``, trial synthesis
     - 03dcfe9
     - synthesis
     - -169 (estimate)
     - not measured
     - not measured
     - not routed
     - not routed
     - 10,883.2 (cells and macros)
     - record Derivative torun_iq64 (73,373 cells, 7,435 registers)
   * - derivative ``torun_iq64``, placement
     - 03dcfe9
     - detailed placement
     - +4.1 (load wakeup)
     - 0
     - not measured
     - not routed
     - not routed
     - 24,660
     - record Derivative torun_iq64
   * - derivative ``torun_iq64``, one load predecoder for each half of the array
     - 03dcfe9 with a trial RTL change, not kept
     - detailed placement
     - -1.3 (load wakeup)
     - -0.003
     - not measured
     - not routed
     - not routed
     - 24,687
     - record Derivative torun_iq64 (worse than one predecoder, not taken)
   * - derivative ``torun_iq64``, first full pass in the working tree
     - 53d01fb (the scan inverter's net then named as its cell)
     - GDS, ECO, sign-off run stopped after 22 checks
     - flow -4.5, sign-off -1.8
     - -0.033 in the flow
     - +12.6 (FF, flow)
     - not recorded
     - 0 router violations
     - 24,660
     - record Derivative torun_iq64 (netlist checks failed on the inverter's
       name, fixed in 03dcfe9)
   * - ``make signoff`` from a clean checkout (releases 1.0 and 1.1)
     - 3de5b92
     - both releases to GDS, digests, sign-off of both, own checks, views
     - sign-off +17.4 (1.0), +18.4 (1.1)
     - 0
     - +12.7 (FF, sign-off, both)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285
     - record Whole sign-off, derivative landing (SIGNOFF PASS for both,
       final DEFs equal to the digests)
   * - derivative ``torun_iq64``, ``make iq64-signoff`` from the same clean
       checkout
     - 3de5b92
     - GDS, ECO, whole sign-off, own checks
     - flow -4.5, sign-off -1.8
     - -0.0073 at sign-off
     - +12.4 (FF, sign-off)
     - not recorded
     - 0 router violations; deck clean but for stock rules
     - 24,660
     - record Derivative torun_iq64 (SIGNOFF FAIL: slack, electrical, and
       goals on a rounded goal, fixed in bce30f8)
   * - derivative ``torun_iq64``, smaller scan enable clusters and port
       buffers restored after setup repair
     - bce30f8 with flow changes, not kept
     - detailed placement
     - -20.5
     - -0.17
     - not measured
     - not routed
     - not routed
     - 24,660
     - record Derivative torun_iq64 (worse, not kept)
   * - derivative ``torun_iq64``, port buffers restored after setup repair at
       the placement
     - 02102c8 with a flow change, not kept
     - GDS, ECO
     - flow -9.5
     - -0.098 in the flow
     - +12.4 (FF, flow)
     - not recorded
     - 0 router violations
     - 24,660
     - record Derivative torun_iq64 (the buffer was taken out again after the
       clock tree, worse, not kept)
   * - ``make signoff`` and ``make iq64-signoff`` from one clean checkout
     - 3c9036b
     - both releases and the derivative to GDS, sign-off of all three, own
       checks
     - sign-off +17.4 (1.0), +18.4 (1.1), -1.8 (``torun_iq64``)
     - 0, 0, -0.0073
     - +12.7, +12.7, +12.4 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285 and 24,660
     - records Whole sign-off and Derivative torun_iq64 (SIGNOFF PASS for
       both releases, SIGNOFF OPEN for ``torun_iq64``)
   * - derivative ``torun_iq64``, useful skew at the ECO stage in its first
       round, on the routed layout of 3c9036b
     - 3c9036b with an ECO change, not kept
     - ECO
     - flow -1.80 (from -4.53)
     - -0.0072 in the flow
     - not recorded
     - not recorded
     - 0 router violations
     - 24,660
     - record Derivative torun_iq64: closure (did not close, not kept)
   * - derivative ``torun_iq64``, useful skew in every ECO round
     - 3c9036b with an ECO change, not kept
     - ECO, stopped by its guard
     - flow -9.94
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 24,660
     - record Derivative torun_iq64: closure (worse, not kept)
   * - derivative ``torun_iq64``, T1: port buffers kept through every repair,
       scan enable drivers sized at the ECO stage
     - ebcb289
     - GDS of the routed layout; the ECO stage stopped by its guard
     - flow +0.3 routed, ECO -1.63; sign-off +0.7 before the ECO
     - 0 at sign-off
     - +12.0 (FF, sign-off)
     - not recorded
     - 0 router violations
     - 24,660
     - record Derivative torun_iq64: closure (the ECO stage failed)
   * - derivative ``torun_iq64``, T2: port budgets charged with 42 ps at the
       placement
     - ebcb289 with a flow change, not kept
     - global route, stopped
     - placed -7.8, clock tree -9.6 (flow)
     - -0.141 in the flow (clock tree)
     - +3.3 (FF, flow, clock tree)
     - not measured
     - not routed
     - 24,660
     - record Derivative torun_iq64: closure (worse, not kept)
   * - derivative ``torun_iq64``, T3: clock tree of SLVT buffers
     - 4066251
     - GDS, ECO, sign-off (slack and electrical, then every check with the
       release bars)
     - flow +3.6 after the ECO; sign-off +5.8
     - 0
     - +12.3 (FF, sign-off)
     - not recorded
     - 0 router violations
     - 24,660
     - record Derivative torun_iq64: closure
   * - ``make signoff`` from a clean checkout, all three configurations
     - 8c239b2
     - the three layouts to GDS, digests, sign-off of all three, own checks,
       views of release 1.1 and of the derivative
     - sign-off +17.4 (1.0), +18.4 (1.1), +5.8 (``torun_iq64``)
     - 0, 0, 0
     - +12.7, +12.7, +12.3 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285 and 24,660
     - record Whole sign-off, section Release 2.0 (SIGNOFF PASS for all
       three, final DEFs equal to the digests)
   * - release run of ``torun_iq64``, ``signoff run signoff/torun_iq64.toml
       --release``
     - 8c239b2
     - whole sign-off with the release bars
     - sign-off +5.8
     - 0
     - +12.3 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 24,660
     - record Whole sign-off, section Release 2.0 (SIGNOFF PASS torun_iq64: 29 passed)
   * - release 2.1 spare stage, trial layout (80 clusters of 14)
     - work tree before 59ed677; the committed stage rebuilds the same DEF
       (sha256 383b14bc)
     - spare stage on release 2.0's final database, to GDS
     - flow +3.62
     - 0
     - +12.60 (FF, flow)
     - not routed globally (incremental)
     - 0 router violations
     - 24,660
     - record Release 2.1 spare cells, section Trial layout
   * - trial 1 of the sign-off command on the trial layout: timing group,
       structure, frozen, size, placement
     - the trial layout, configuration as of c262307 without the frozen
       exception
     - timing group of ``torun_iq64_eco1``
     - sign-off +4.70
     - 0
     - +12.34 (FF, sign-off)
     - as above
     - 0 router violations
     - 24,660
     - record Release 2.1 spare cells (timing group passes with the spare
       flops' clocks tied, settling finding 32; frozen fails without an
       exception for the spares)
   * - trials 2, 5 and 6 on the trial layout: equiv, crossings, rtl; allow
       entries; lock, design, frozen, placement, grid, macros, routing,
       gatesim, power, ir, drc, lvs
     - the trial layout; c262307 for trial 6
     - groups of ``torun_iq64_eco1``
     - not timed
     - not timed
     - not timed
     - as above
     - 0 router violations; deck clean but for stock rules
     - 24,660
     - record Release 2.1 spare cells (all pass but trial 5, whose allow
       entries match no finding)
   * - fallback of finding 32: spare flops clocked from the nearest ungated
       leaf (flow variant ``spare_leaf4``)
     - 9200ad1 with ``CLK=leaf`` in a copy of the cell list
     - spare stage to GDS
     - flow +2.40
     - 0
     - +11.98 (FF, flow)
     - as above
     - 0 router violations
     - 24,660
     - record Release 2.1 spare cells (not used)
   * - CI of release 2.1's code, ``make ci`` in a clean clone with an empty
       HOME
     - 970c924
     - 27 steps, both levels to placement
     - placed estimates
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - 27 passed in 1,136 s, beside a sign-off run of 12 groups
   * - ``make signoff`` from a clean checkout, all four configurations
     - 28c4001
     - the four layouts to GDS, digests, sign-off of all four, own checks,
       views of releases 1.1, 2.0 and 2.1, release 2.1 against 2.0
     - sign-off +17.4 (1.0), +18.4 (1.1), +5.8 (2.0), +4.7 (2.1)
     - 0, 0, 0, 0
     - +12.7, +12.7, +12.3, +12.3 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285 and 24,660
     - record Whole sign-off, section Release 2.1 (SIGNOFF PASS for all
       four, final DEFs equal to the digests, 10,528 s)
   * - release run of ``torun_iq64_eco1``, ``signoff run
       signoff/torun_iq64_eco1.toml --release``
     - 28c4001
     - whole sign-off with the release bars
     - sign-off +4.7
     - 0
     - +12.3 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 24,660
     - record Whole sign-off, section Release 2.1 (SIGNOFF PASS
       torun_iq64_eco1: 30 passed, 3,862 s)
   * - release 2.2 trial 1: the ``eco2`` stage on a copy of release 2.1's
       final database, the OR from cluster c07_r04 by the throttle register
     - stage being written, before 97b310c
     - ECO stage with incremental routing
     - not kept
     - not kept
     - not kept
     - incremental, 0 unrouted nets
     - 0 router violations
     - 24,660
     - record Release 2.2 forced throttle (THROTTLE_FORCE 167.3 um and
       312.7 ps of slew at SS; not used)
   * - release 2.2 trial 2: the OR from cluster c03_r03 by the throttle
       register's input gate
     - the stage of 97b310c, which rebuilds the trial's DEF (da51789a)
     - ECO stage with incremental routing
     - flow +3.62
     - 0
     - +12.60 (FF, flow)
     - incremental, 21 nets, 0 unrouted
     - 0 router violations
     - 24,660
     - record Release 2.2 forced throttle (every changed net under 150 ps)
   * - groups of ``torun_iq64_eco2`` on trial 2: structure, crossings,
       equiv, frozen, rtl, goals, slack; ``frozen`` with every layer listed
     - the trial layout
     - groups of ``torun_iq64_eco2``
     - sign-off +6.39
     - 0
     - +12.34 (FF, sign-off)
     - as above
     - 0 router violations
     - 24,660
     - record Release 2.2 forced throttle (all pass; M1 to M7 and V1 to V6
       changed, M8, M9, V7, V8 not; 22 nets routed again)
   * - CI of release 2.2's code, ``make ci`` in a clean clone with an empty
       HOME
     - 99d05af
     - 29 steps, both levels to placement
     - placed estimates
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - 29 passed in 1,455 s, beside two trial sign-off runs and a ``make
       signoff``
   * - ``make signoff`` from a clean checkout, all five configurations
     - 1c339bb
     - stopped by the end of its session after three of five sign-off runs
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - 19,285 and 24,660
     - SIGNOFF PASS for ``torun_iq`` (28), ``torun_iq_eco1`` (29) and
       ``torun_iq64_eco2`` (29) before the stop; its build folder did not
       survive, so only those verdicts are kept; run again at 977e9ad
   * - CI, ``make ci`` in a clean clone with an empty HOME and no locked
       files beside it
     - 977e9ad
     - 29 steps, both levels to placement
     - placed estimates
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - 29 passed in 781 s; the lock check found no locked files and was not
       applicable
   * - ``make signoff`` from a clean checkout with no locked files beside it
     - 977e9ad
     - stopped after 28 minutes, in the sign-off runs of releases 1.0 and 2.2
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - ``SIGNOFF PASS torun_iq: 27 passed`` with ``lock`` not applicable, so
       the run was stopped and started again with the locked files beside
       the checkout
   * - ``make signoff`` from a clean checkout, all five configurations
     - 977e9ad
     - the five layouts to GDS, digests, sign-off of all five, own checks,
       views of releases 1.1, 2.0, 2.1 and 2.2, releases 2.1 and 2.2 each
       against the one before
     - sign-off +17.4 (1.0), +18.4 (1.1), +5.8 (2.0), +4.7 (2.1), +6.4 (2.2)
     - 0 for all five
     - +12.7, +12.7, +12.3, +12.3, +12.3 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 19,285 and 24,660
     - record Whole sign-off, section Release 2.2 (SIGNOFF PASS for all
       five, final DEFs equal to the digests, 31 steps in 5,902 s, peak
       memory 43.1 GB with CI beside it)
   * - CI with the mutant proofs on release 2.2's copy, ``make ci`` in a
       clean clone with an empty HOME and no locked files beside it
     - d07c3d2
     - 30 steps, both levels to placement
     - placed estimates
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - 30 passed in 1,037 s beside ``make signoff`` of 977e9ad; survivor 8
       proved in 9 s on release 2.2's copy (record Mutants and coverage,
       section Release 2.2)
   * - release run of ``torun_iq64_eco2``, ``signoff run
       signoff/torun_iq64_eco2.toml --release -j 4``
     - 977e9ad
     - whole sign-off with the release bars
     - sign-off +6.39
     - 0
     - +12.34 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 24,660
     - record Whole sign-off, section Release 2.2 (SIGNOFF PASS
       torun_iq64_eco2: 30 passed, 2,558 s)
   * - the same release run again, alone, with the machine's memory sampled
     - 977e9ad
     - whole sign-off with the release bars
     - sign-off +6.39
     - 0
     - +12.34 (FF, sign-off)
     - as above
     - 0 router violations; deck clean but for stock rules
     - 24,660
     - record Whole sign-off, section Release 2.2 (SIGNOFF PASS torun_iq64_eco2: 30 passed, 2,599 s, peak memory 22.8 GB)
