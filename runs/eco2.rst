Release 2.2 forced throttle
===========================

Release 2.2 adds THROTTLE_FORCE, bit 1 of CONTROL, to release 2.1 of
``torun_iq64`` as a metal-only change: spare cells of release 2.1 are wired
into the logic, and no cell is added, removed, moved or resized. This record
holds the edit list, the stage, its two trials and the trial runs of the
sign-off command. The release's own runs are in the record Whole sign-off,
section Release 2.2.

Reference netlist and edit list
-------------------------------

``make iq64-eco2-synth`` applies ``eco/torun_iq64_eco2/rtl.patch`` to a copy
of the derivative's source and synthesizes it with the derivative's script
and settings (``build/iq64_eco2/synth/torun_iq64.v``, 73,569 cells, 7,436
registers). Against release 2.0's synthesized netlist (73,373 cells, 7,435
registers), compared register by register with the cone of gates ahead of
each register's data pin (``scripts/register_cones.py``):

- one register is new, ``u_regs.throttle_force``;
- the cone of ``u_throttle.throttled`` gains ``u_regs.throttle_force`` behind
  an OR ahead of the reset gating;
- the cone of ``u_regs.read_value[1]`` gains ``u_regs.throttle_force``;
- synthesis rebuilt the shared read multiplexer and the CONTROL decode in
  other gates (``u_regs.read_value[0]`` and ``u_regs.quota_hold`` have other
  gates that read the same registers). These are the
  restructuring of a fresh synthesis, which the layout does not follow;
  equivalence proves the functions equal.

The RTL gives the same list: the THROTTLE_FORCE register with the CONTROL
write decode that QUOTA_HOLD uses and its reset, bit 1 of the read data at
0x07, and the OR at the throttle register's input.

In the layout the edit reuses release 2.1's own gates wherever they already
compute a term. QUOTA_HOLD's next-state gate (an AO32) takes the CONTROL write
OR the core reset at A1 and its inverse at B2, and its data gate (a NOR2)
takes the core reset at B. The CONTROL write decode (an AO21) takes the
address decode of 0x07 at A1. The read multiplexer's bit 1 enters
``u_regs.read_value[1]``'s enable gate at A1, and the sensor's ``alarm``
enters the throttle register's input gate (an AND2 with the inverted reset).

=============== ======================= ===============================================
Spare           Master                  Role
=============== ======================= ===============================================
c00_r03 flop    ``SDFHx1_ASAP7_75t_L``  THROTTLE_FORCE, on ``clknet_leaf_61_clk``, in
                                        chain 4 just ahead of QUOTA_HOLD
c00_r03 nor2    ``NOR2x1_ASAP7_75t_L``  ``write_data[1]`` gated by the core reset
c00_r03 ao22    ``AO22x1_ASAP7_75t_L``  next state: the gated data on a CONTROL write
                                        or reset, else the bit
c00_r03 inv_b   ``INVx2_ASAP7_75t_L``   the bit from QN to the logic
c00_r03 inv_a   ``INVx1_ASAP7_75t_L``   scan inverter ahead of QUOTA_HOLD's SI
c00_r03 aoi22   ``AOI22x1_ASAP7_75t_L`` read bit 1: decode of 0x07 AND the bit, OR the
                                        read multiplexer's bit 1 (B2 stays tied high)
c00_r03 inv_mux ``INVx1_ASAP7_75t_L``   read bit 1 inverted back, into the enable gate
c03_r03 or2     ``OR2x2_ASAP7_75t_L``   ``alarm`` OR THROTTLE_FORCE, into the throttle
                                        register's input gate
=============== ======================= ===============================================

Stage
-----

``flow/eco2.tcl`` runs as flow variant ``eco2`` on a copy of release 2.1's
final database and writes the fill stage of its variant, whose final report
and GDS merge are the flow's (``make iq64-eco2-gds``). It finds each net from
the registers that the change joins (QUOTA_HOLD, ``read_value[1]``, the
throttle register, ``write_data[0]`` and ``write_data[1]``, the sensor's
``alarm`` pin) and fails if a gate on the way is not of the kind that it
expects. The spares come from the unused cluster nearest to QUOTA_HOLD and
the one nearest to the throttle register's input gate. Each connection lifts
the mark not to be touched from the spare, the net and the pin's old net where
one is set, and sets it again; the stage's log lists every connection with the
marks it lifted (design review finding 40). On the trial the spares and
``scan_en_l0_10`` carried the mark; the clock leaf and the reset net did not.

The wires of each net whose pins changed are taken out and the nets routed
again incrementally between ``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER``
(M2 to M7, with the cells' pins on M1), with no placement, filler, repair or
sizing step. The stage fails on any
router violation or unrouted net, then times the new paths from its own
extraction.

Trials
------

Trial 1 took the OR from the cluster nearest to the throttle register
(c07_r04, 151.96, 72.63 um). The register's input gate, however, stands by
the sensor (68.09, 56.70 um), 78 um west of the register, so ``alarm`` ran
east to the OR and back, and THROTTLE_FORCE crossed the core:

=============================== ==================== ====================
Net                             Trial 1 (c07_r04)    Trial 2 (c03_r03)
=============================== ==================== ====================
``u_regs.throttle_force``       167.3 um, 312.7 ps   64.7 um, 96.6 ps
``u_throttle.throttle_request`` 110.6 um, 218.6 ps   5.1 um, 21.8 ps
``alarm`` (``_008172_``)        100.7 um, 50.0 ps    6.8 um, 50.0 ps
=============================== ==================== ====================

Slews are the flow's at the slow corner. 312.7 ps would have been the
design's worst slew by far (release 2.1: 250.0 ps). Trial 2 takes the OR
from the cluster by the input gate, which keeps every changed net under
150 ps with no spare buffer. Its layout is the release's: DEF sha256
da51789a, rebuilt byte for byte by the committed stage.

Trial 2, from the stage's own report (scan_en free, so functional and shift
paths both timed):

::

  path     spare_c00_r03_flop/D                     setup slow   691.59  hold slow   112.08  hold fast    50.72 ps
  path     spare_c00_r03_flop/SI                    setup slow  1043.23  hold slow    40.67  hold fast    17.70 ps
  path     u_regs.quota_hold$_SDFFE_PP0P_/SI        setup slow  1015.08  hold slow    59.70  hold fast    25.92 ps
  path     u_regs.read_value\[1\]$_DFFE_PP_/D       setup slow   388.62  hold slow   128.09  hold fast    55.29 ps
  path     u_throttle.throttled$_SDFF_PP0_/D        setup slow   457.54  hold slow   160.56  hold fast    83.55 ps
  nets routed again by the edit 21
  router violations 0, unrouted nets 0
  setup WNS slow 3.62 ps, hold WNS fast 12.60 ps, slow 26.06 ps

The LVT spare flop's scan input has 17.7 ps of hold at FF: its chain
neighbour ahead (``u_quota.quota_value[6]``) is on the same leaf as before,
and the new scan connection to QUOTA_HOLD is within one leaf (design review
finding 41).

Sign-off command on trial 2
---------------------------

``signoff run signoff/torun_iq64_eco2.toml --only
frozen,structure,equiv,rtl,crossings,goals -j 4``:

::

  PASS  structure    6 of 6 items passed, 99 s
  PASS  crossings    8 of 8 items passed, 275 s
  PASS  equiv        6 of 6 items passed, 305 s
        pass registers: 7468 of 7468 registers' next states proved equal to the synthesised netlist
        pass clocks: 7436 of 7436 registers' clocks and edges proved equal to the synthesised netlist
  PASS  frozen       10 of 10 items passed, 408 s
        note: clock_tree: frozen.except allows 1 changes
  PASS  rtl          7 of 7 items passed, 1026 s
  figures: crossings=2654 cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

Equivalence paired the spare flop, which keeps its name
``spare_c00_r03_flop``, with ``u_regs.throttle_force`` of the reference
netlist and of the RTL with no setting and no renamed cell: every register's
next state, clock and reset was proved and ``points.txt`` is empty.
``crossings`` lists the paths from the ring node's held address, write and
data registers into the spare flop as qualified by the synchronized request,
as for QUOTA_HOLD. The goals' errors in that run were the bench and area
figures, which a partial run does not measure.

The layers whose wires changed were read from the command's per-layer
comparison, on a copy of the configuration that lists every layer
(``--only frozen``):

::

  fail layer/M1: 18 changes     fail layer/V1: 18 changes
  fail layer/M2: 22 changes     fail layer/V2: 21 changes
  fail layer/M3: 22 changes     fail layer/V3: 16 changes
  fail layer/M4: 16 changes     fail layer/V4: 9 changes
  fail layer/M5: 9 changes      fail layer/V5: 2 changes
  fail layer/M6: 2 changes      fail layer/V6: 2 changes
  fail layer/M7: 2 changes
  pass layer/M8, layer/M9, layer/V7, layer/V8: 0 changes

The change thus needs new masks for M1 to M7 and V1 to V6, 13 in all; the
base layers, M8, M9, V7 and V8 are release 2.1's. The 22 nets routed again are
the 21 whose pins changed (among them the three tie nets whose spare inputs
left them) and ``_014703_``, a neighbour that the router moved; the goal
bounds the count at 24.

Sign-off of the release
-----------------------

``make signoff`` from a clean checkout of 977e9ad rebuilt release 2.2 from
release 2.1's final database to the same DEF (da51789a) and ended in
``SIGNOFF PASS torun_iq64_eco2: 29 passed``, with ``frozen`` 12 of 12 (the
ten items of the trial and M8, M9, V7 and V8 under ``layers``), goals 10 of 10
(no cell added, removed, moved or resized, 22 nets routed again of at most
24), setup +6.39 ps at SS and hold +12.34 ps at FF in both modes, and every
own check on the layout passing: chain 4 of 661 flops with the used flop,
the flop on ``clknet_leaf_61_clk`` at 220.6 ps at SS, the spare check with
eight spares in use and a worst distance of 25.38 um, and the views read back
(record Whole sign-off, section Release 2.2, with the before-and-after table
against release 2.1). The release run ``signoff run
signoff/torun_iq64_eco2.toml --release -j 4`` then ended in the same checkout
in ``SIGNOFF PASS torun_iq64_eco2: 30 passed; not applicable: antenna,
rebuilt, levels, faults``, its ``record`` check 20 of 20 against the figures
that the recorded run had written.
