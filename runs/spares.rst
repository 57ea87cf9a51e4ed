Release 2.1 spare cells
=======================

Release 2.1 is release 2.0's layout of ``torun_iq64`` with clusters of spare
cells in its free sites, so that a change found after the masks are made can
be made in metal alone. This record holds the trial layout, the trial runs of
the sign-off command that fixed the cluster's contents and the configuration,
and the fallback that design review finding 32 asked for, tried and not used.
The release's own runs are in the record Whole sign-off, section Release 2.1.

Stage
-----

``flow/spares.tcl`` runs as flow variant ``spare`` on a copy of release 2.0's
final database (``build/iq64/flow/results/asap7/torun_iq64/eco/6_final.odb``,
whose DEF has release 2.0's digest) and writes the fill stage of its variant,
whose final report and GDS merge are the flow's (``make iq64-spare-gds``).
Release 2.0's database and digest stay as they are.

- The cluster is the cell list ``flow/spare_cluster.tsv``: a scan flop
  ``SDFHx1`` of the kind that the design's registers use, a tie-low and a
  tie-high cell, an AOI22, an AO22 with an inverter for a multiplexer, XOR2,
  NAND2, NOR2, AND2, OR2, a buffer and two more inverters, 14 LVT cells of
  1.458 um2 in all. Each gate's inputs are tied so that its output rests at
  0; the flop's clock, data, scan-in and scan-enable pins are tied low. No
  output is connected.
- The grid splits the core (199.854 x 123.390 um) into the whole number of
  pitches nearest to 20 x 15 um: 10 columns by 8 rows at 19.985 x 15.424 um,
  a point in the middle of each part. Each cluster's flop takes the free sites
  nearest to its point (x plus y, within 8 um, widening to 16 and 32 um for a
  point in the macro band), and the cluster's other cells the free sites
  nearest to the flop. A free site is one that only a filler or decap cell
  holds; no site in a macro's halo (2.16 um, which holds the channels between
  the payload macros) or in a placement blockage (the sensor's halo) is taken.
- The grid's lowest row lies in the macro band. Its points over the payload
  groups find their clusters on the first rows north of the groups (columns
  0, 1, 2, 6, 7 at y 21.3 to 25.1 um), east of the last group's halo (columns
  8 and 9) and in the centre gap where the load pins leave (columns 3 to 5).
  The entry array, the age matrix and select, the west band and the north
  band together cover the whole core north of the macro band (the units'
  register extents), so the grid is uniform there.
- Filler and decap cells come out only under a spare: 1,171 of them. Every
  cell of release 2.0 is locked while the spares are legalized, and the stage
  fails if any of them, or any spare, moved. 598 filler cells fill what
  remains of the gaps. The tie nets are routed incrementally, with no router
  violation and no unrouted net.
- Spares are named ``spare_cCC_rRR_ROLE``, CC and RR being the cluster's grid
  column and row; tie nets ``spare_cCC_rRR_lo`` and ``spare_cCC_rRR_hi``.

Trial layout
------------

The trial layout was built in the work tree before the stage was first
committed (59ed677), and the committed stage rebuilt it byte for byte: its
DEF is sha256 383b14bc, which the digest file holds as release 2.1's.

=================================== ==============================================
Item                                Trial layout
=================================== ==============================================
clusters, spares                    80 of 14, 1,120 cells
filler and decap cells removed      1,171; 598 filler cells added in the gaps
router violations, unrouted nets    0, 0
stage time                          16 s (8 threads)
flow setup WNS, slow                +3.62 ps (release 2.0's stage: +3.64)
flow hold WNS, fast and slow        +12.60 and +26.06 ps (release 2.0: +12.6, +26.1)
spare distance check                80 complete clusters, worst 18.52 um, share
                                    0.98% of 11,845.1 um2 of standard cells
=================================== ==============================================

Trial runs of the sign-off command
----------------------------------

Each on the trial layout, with ``signoff run signoff/torun_iq64_eco1.toml
--only ...`` as the configuration then stood.

================ ======================================== ==============================================
Run              Groups                                   Result
================ ======================================== ==============================================
trial 1          timing group (corners, parasitics,       timing group all pass: slack 36 of 36,
                 slack, clocks, electrical, sdc,          constrained 19 of 19, exceptions 3 of 3,
                 constrained, exceptions), structure,     clocks 16 of 16, sdc 23 of 23, electrical
                 frozen, size, placement                  13 of 13; setup +4.70 ps at SS, hold
                                                          +12.34 ps at FF; 437 nets routed again,
                                                          1,120 cells added, 0 moved or removed.
                                                          frozen 5 of 8 with no exception: clock_tree
                                                          and logic list the 80 flops as added,
                                                          netlist all 1,120 cells
trial 2          equiv, crossings, rtl                    all pass (6 of 6, 8 of 8, rtl as release
                                                          2.0: 8,391 of 24,389 points rest on
                                                          random cycles)
trial 3          constrained, exceptions, sdc with a      stopped unfinished once trial 1 had passed
                 constraint file of the spares'           without it
                 (set_case_analysis 0 on their clock
                 pins)
trial 4          frozen, structure on the fallback        frozen 8 of 8 with the clock tree left
                 layout with any clock leaf (below)       out, structure 6 of 6; 560 nets routed
                                                          again
trial 5          structure with two [[allow]] entries     fails: "2 [[allow]] names that match no
                 (constant_output and undriven,           finding"
                 names spare_*)
trial 6          lock, design, frozen, placement, grid,   see below
                 macros, routing, gatesim, power, ir,
                 drc, lvs
================ ======================================== ==============================================

Finding 32: the spare flops and the timer
-----------------------------------------

The review expected the 80 flops with their clock pins tied to give unclocked
registers and unconstrained endpoints, so that ``constrained`` would fail.
Trial 1 ran the command's timing group on the trial layout with release 2.0's
constraints unchanged and no constraint file of release 2.1's own, and
``constrained`` passed 19 of 19 items, ``exceptions`` 3 of 3 (release 2.0's
18 exceptions) and ``clocks`` 16 of 16. Finding 32 is
so settled by the first trial: the flops keep their clock pins tied low, no
constraint file is added, and the clock tree stays in the frozen comparison.

A plain ``check_setup`` of OpenSTA on the same layout, run apart from the
command with the functional constraints, lists the 80 spare clock pins as
unclocked register pins; it lists no spare pin as an unconstrained endpoint.
Neither ``set_case_analysis 0`` on those pins nor ``set_disable_timing`` on
the flops or on their clock pins takes them off that list. The command's
``constrained`` check does not count them; this record states the difference
and does not judge the command's check.

The fallback, clocking each spare flop from the nearest ungated leaf of
``clk``, was built as well, as the committed stage with the flop's clock pin
marked ``leaf`` in the cell list (commit 9200ad1; the ungated leaves are the
clock nets of registers and clock gates fed from the port through buffers
alone). It is not used. Its layout was built as flow variant ``spare_leaf4``
(``make iq64-spare-gds SPARE_VARIANT=spare_leaf4`` with ``SPARE_CLUSTER``
naming a copy of the cell list whose flop has ``CLK=leaf``):

============================================== ========== ========== ==========
Layout                                         Setup slow Hold fast  Hold slow
============================================== ========== ========== ==========
release 2.0 (flow's final stage)               +3.64      +12.6      +26.1
trial layout, clock pins tied low              +3.62      +12.60     +26.06
fallback, nearest ungated leaf (65 leaves)     +2.40      +11.98     +29.93
============================================== ========== ========== ==========

The fallback routes 65 leaf nets again and moves their registers' clock
arrivals, so its figures move by up to 3.9 ps where the tied flops move none
by more than 0.1 ps. Two more versions of the fallback were tried with
scripts that were not committed, so their figures are given only as what
they showed: with only registers counted as leaf sinks, clusters in the age
matrix lay up to 45 um from an ungated leaf, seven flops joined one leaf,
whose route grew by 85 um on M6 and M7, and its 24 registers' clock arrived
9 to 11 ps later at FF, taking hold at FF to +5.8 ps; with gated leaves
allowed as well, no flop lay more than 9 um from a leaf and the figures moved
by under 0.5 ps, but that breaks the rule that a spare flop's clock comes
from an ungated leaf.

Structure and allow entries
---------------------------

The spares' tied inputs and open outputs are no finding of the command's
``structure`` check (trial 1: 6 of 6 with no entry). The check fails an
``[[allow]]`` entry whose names match no finding (trial 5), so the
configuration lists none, and says so.

Frozen comparison
-----------------

Without an exception, ``frozen`` lists every spare as added under
``netlist``, and the 80 flops under ``clock_tree`` and ``logic``, although
their clock pins are tied low. The configuration keeps ports, pins, pin order,
outline, placement, clock tree, logic and netlist, and excepts the cells named
``spare_*`` with that reason; the goal on ``cells_added`` (1,120, the set's
count) bounds the exception. The command counts no filler cell: with 1,171
removed, ``cells_removed`` was 0 and placement passed, so the removed fillers
need no exception.

The trial routed 437 nets again (the command's ``nets_rerouted``; the spares
bring 160 tie nets of their own). The goal bounds the release at 480, a
tenth more.
