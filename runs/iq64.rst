Derivative torun_iq64: trial netlist, placement and first full pass
===================================================================

The derivative is release 1.1's RTL at 64 entries, built as the level
``torun_iq64`` by ``make iq64-gds`` in ``build/iq64``. Its RTL differs from
release 1.1 only in the top's name, the entry count and the width of the scan
ports (``iq64/rtl.patch``). Every figure below comes from the flow at the
slow corner with scan flops, clock gates, 5% derates and 35 ps of setup
uncertainty, on commit 03dcfe9 unless another is named.

Trial synthesis
---------------

Synthesis with the release's script and settings gives:

===================== ========== =============
Figure                torun_iq64 torun_iq, 1.1
===================== ========== =============
cells                 73,373     54,950
registers             7,435      5,635
area (um2)            10,883.2   8,522.6
estimated clock slack -169 ps    +4 ps
===================== ========== =============

Of the registers 7,257 are on ``clk`` and 178 on ``ring_clk``. The entry
array grows by 16 entries of 57 registers each, and the age matrix from 1,128
to 2,016 pairs, so the two account for nearly all of the 1,800 new registers.
The estimate is synthesis's own, from wires by fan-out and a guessed tree.
Its worst paths at 64 entries run from ``disp_valid`` into the credit unit's
reserved total, from the dispatch stage's busy vector into the row field of
the written entry, and from ``load_wake_tag`` to the nibble-match flops. At
48 entries the worst ones start at ``load_cancel``. Every one of them depends
on the entry count, which sets the width of the reserved-total sum, the fan-
out of the write select and the fan-out of each predecoded load line.

Outline
-------

``flow/floorplan.tcl`` sizes the core from the netlist at 48%:

======================= ============================================
Figure                  Value
======================= ============================================
standard cells          9,483.6 um2
scan flop increase      542.0 um2
payload macros          1,634.3 um2
sensor with halo        169.3 um2
core                    199.854 x 123.390 um (3,701 sites, 457 rows)
die                     204.174 x 127.710 um, 1.599:1
die area                26,075.0 um2
utilization in the core 48.0%
======================= ============================================

The architecture's estimate of about 216 x 135 um added the macros to the
synthesized area, which already holds them. The outline above is frozen with
the RTL, and its area is the derivative's die-area goal.

The payload groups stay at the release's x positions (left edges 4.32,
37.368, 115.020 and 148.068 um), since the bump columns keep their x from
the block's lower left corner and no other positions in a 204 um die keep
each group's offset, modulo 80 um, from the bumps of each net. The centre gap
between ports 1 and 2 is 48.92 um, as in the release, and a band of 25 um
east of port 3's group holds logic. The sensor's centre is at (68.07, 63.72)
um, a third of the die width and half its height on the site and row grid.

Placement
---------

Release 1.0's figures come from its own flow at the same commit.

=========================== ======================= =======================
Figure                      torun_iq64              torun_iq, 1.0
=========================== ======================= =======================
cells after placement       90,368, with 2,721 taps 64,841, with 2,093 taps
scan flops, clock gates     7,435, 171              5,634, 139
utilization after placement 52.9%                   52.1%
SLVT share                  25.0%                   21.2%
WNS, TNS                    +4.1 ps, 0              +20.0 ps, 0
=========================== ======================= =======================

The placed timing is within the 5% of the period (-58.8 ps) that the plan
asks before routing. The worst paths are:

========== ========================================================= ==========
Slack (ps) Path                                                      At 48 (ps)
========== ========================================================= ==========
+4.1       ``load_wake_tag[12]`` to ``u_entry_array.high_match``     +20.0
+6.1       ``u_dispatch.dq_valid`` to ``u_dispatch.candidate_index`` +20.2
+9.1       ``load_cancel[1]`` to ``u_entry_array.ready``             +25.7
========== ========================================================= ==========

Load wakeup and cancel
~~~~~~~~~~~~~~~~~~~~~~

The 330 ps from the pin is split as follows on the worst placed path of each
(``build/iq64/flow/reports/asap7/torun_iq64/base/3_load_wakeup.rpt`` and
``3_place_paths.rpt``):

============================== ========================= =========================
Segment                        Wakeup, tag to high match Cancel, to ready
============================== ========================= =========================
pin and input buffer           26.3 ps                   28.8 ps
predecode, or the cancel gates 97.4 ps                   115.2 ps
trunk                          31.2 ps                   44.0 ps
branch                         76.5 ps                   72.3 ps
source multiplexer, or gating  117.0 ps                  82.4 ps
flop setup                     23.5 ps                   24.2 ps
total from the pin             371.9 ps                  366.9 ps
slack, of 376 ps               +4.1 ps                   +9.1 ps
============================== ========================= =========================

One predecoded tree serves all 128 sources. Each line reaches its loads
through four or five buffer levels (fan-outs of 17, 11, 17 and 8 on the
worst line). The plan's alternative, one predecoder for each half of the
array, was tried in a copy of the RTL with a predecoder module kept apart in
synthesis for each half (entries 0 to 31 and 32 to 63). Placed, it reached
-1.3 ps, worse than the single tree: the raw tag passed four inverters to
reach a predecoder, and each half's lines still took four buffer levels,
because entries of both halves are placed across the whole array. A split
that pays needs the halves placed apart, which the floorplan does not do, so
the single tree stays. Synthesis joins two plain copies of the predecoder
into one, so only a kept module keeps them apart.

Static drop at the placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's own power-grid analysis (``make iq64-ir-place``) feeds each rail
at the bumps of the sign-off configuration and takes each cell's power at
the typical corner with the tool's default switching activity. That activity
is higher than the workload's, so the same analysis of release 1.0's
placement is given beside it as the scale:

============== ===================== =====================
Where          torun_iq64 (VDD/VSS)  torun_iq (VDD/VSS)
============== ===================== =====================
power          98.6 mW (45.6 macros) 72.7 mW (36.4 macros)
payload macros 1.08% / 1.78%         0.86% / 1.62%
standard cells 2.24% / 3.02%         2.01% / 2.76%
sensor pins    0.07% / 0.17%         0.05% / 0.32%
============== ===================== =====================

Release 1.0 signed off at 1.15% / 1.82% at the macros and 0.68% / 1.12% at
the cells on its workload. Scaled by the ratios above, the derivative's
macros would reach about 2.0% on VSS, which leaves no margin. The sign-off
``ir`` check on the first full pass gives the figure that counts.

First full pass
---------------

The flow then builds the clock trees, routes, runs the timing ECO stage and
writes the GDS. The ECO stage found nothing that it could mend (its repair
was taken back as worse in full timing), and its guard first stopped the run
on a TNS that moved by 0.01 ps between two extractions of the unchanged
layout. The guard now allows 0.1 ps (commit 03dcfe9). The flow's figures at
the slow corner:

============== ========= ========= ==========
Stage          Setup WNS Setup TNS Hold, fast
============== ========= ========= ==========
placement      +4.1 ps   0         not timed
clock tree     -14.7 ps  -1.21 ns  +8.1 ps
global route   -22.6 ps  -2.57 ns  +6.8 ps
detailed route -6.4 ps   -0.073 ns +12.6 ps
ECO stage      -4.5 ps   -0.033 ns +12.6 ps
============== ========= ========= ==========

``make iq64-signoff`` from a clean checkout of 3de5b92 rebuilt the derivative
(its final DEF, sha256 c19ea3c2..., equal to the working build's) and ran
every sign-off check in 3,487 s at four jobs, beside ``make signoff`` of the
releases. The verdict was ``SIGNOFF FAIL torun_iq64 (not signed off): 24
passed; failed: slack, electrical, goals``. The goals check failed on the
die-area goal alone, which had been rounded down to 26,075.0 um2 against the
outline's 26,075.06. With the goal at 26,075.1 (commit bce30f8) the goals
check passes in the same clone. Timing at sign-off:

===== ====== ========= ========
Mode  Corner Setup WNS Hold WNS
===== ====== ========= ========
func  SS     -1.8 ps   +31.8 ps
func  TT     +96.2 ps  +19.3 ps
func  FF     +142.6 ps +12.4 ps
shift SS     +254.9 ps +31.8 ps
shift TT     +548.2 ps +19.3 ps
shift FF     +707.2 ps +12.4 ps
===== ====== ========= ========

The setup miss is 7.3 ps in all, on seven of 15,975 endpoints, all from
``load_wake_tag[12]`` to the high nibble-match flops of sources in the
north-west of the array, about 180 um of wire from the load pins. Clock skew
is 23.9 ps and port skew 14.7 ps.

The ``electrical`` check failed on two items. Nine scan enable pins of
``u_issue.g_port[3]`` see 0.333 ns of slew against 0.32: their first-level
scan enable cluster of 24 loads spans 130 um behind a BUFx4, which the flow
keeps untouched so that the cluster follows its flops (the release's longest
cluster spans 118 um). And ``load_wake_valid[1]`` meets its predecode gates
with no buffer, because setup repair at the placement took the port buffer
out for time.

Static drop (``ir``) and power (``power``), at the typical corner on the
sustained workload:

=============== ============== ============== ======================
Where           VDD            VSS            release 1.1 (VDD/VSS)
=============== ============== ============== ======================
payload macros  7.9 mV, 1.13%  12.7 mV, 1.81% 1.15% / 1.82%
standard cells  5.0 mV, 0.71%  7.8 mV, 1.12%  0.68% / 1.12%
sensor pins     6.4 mV, 0.91%  5.8 mV, 0.82%  0.73% / 1.06%
=============== ============== ============== ======================

Power is 64.4 mW, of which the macros take 40.6 mW. The macros' drop is that
of the release to within 0.02%, since the groups keep their place against the
bumps. The analysis at the placement, which overstates the cells' activity,
had put it at about 2.0% on VSS.

The project's own checks pass on the final layout: floorplan (outline,
utilization, sensor, regions, pins, payload groups against the bumps, chain
and register clocks), clock report (every port register and macro within
58.8 ps of the registers' mean at SS), threshold mix on the placed and final
layouts, scan shift on the final netlist against the integration notes'
chains (659 or 660 flops on each core chain, 178 on the ring chain, every one
non-inverting), and reset simulation.

=================== ===================================
Figure              Value
=================== ===================================
synthesized cells   73,373 (73,356 counted by sign-off)
routed cells        93,770, of which 73,130 logic
utilization, routed 55.3% (cells and macros)
router violations   0
DRC deck            0 violations in 55 of 273 windows
mutants             27 of 30, 20 of 20
coverage            100% of lines and branches
gate simulation     24 of 24
=================== ===================================

Two trials after the pass were not kept, and the three misses stand in
``signoff/pending`` for closure:

* First-level scan enable clusters of 16 loads, with a step that gives an
  input its buffer back after setup repair at the placement, placed at
  -20.5 ps against +4.1 ps, since the new clusters moved the placement.
* The buffer step alone put a buffer back on ``load_wake_valid[1]``, left the
  release's placement byte for byte as it was, and placed at +3.1 ps. The
  repair after the clock tree took the buffer out again, and the routed
  design ended at -9.5 ps after the ECO stage, against -4.5 ps. A port
  buffer that repair must keep needs the repair itself to leave port
  buffers alone.

Landing run
-----------

From a clean checkout of 3c9036b, with the misses listed in
``signoff/pending`` and the goal at 26,075.1 um2, ``make iq64-signoff`` built
the same final DEF (sha256 c19ea3c2...) and ended in ``SIGNOFF OPEN
torun_iq64 (not signed off): 26 passed; open: slack, electrical``. Its nine
own steps passed, and every figure above came out the same.

Wall times
----------

==================================================== ===========
Run                                                  Time
==================================================== ===========
trial synthesis (``make iq64-synth``), 8 threads     about 2 min
flow through placement, alone, 8 threads             1.4 min
clock tree to GDS, alone, 8 threads                  6.4 min
synthesis to GDS in a clean checkout, beside the     12.7 min
releases' ``make signoff``
whole sign-off run of ``torun_iq64``, four jobs      58 min
``make iq64-signoff``, clean checkout of 3de5b92     75 min
``make signoff`` of the releases, same checkout      64 min
``make iq64-signoff``, clean checkout of 3c9036b     72.6 min
``make ci``, both groups side by side, clean clone   14.4 min
of 60dead9
==================================================== ===========
