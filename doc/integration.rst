Torun-IQ integration notes
==========================

Torun-IQ (top ``torun_iq``) is delivered to the core as a hard block. The
block is a rectangle of 181.116 x 113.400 um with its signal pins on the
north, south and west edges and its supply on M9 straps over the whole area.
It runs on the core clock ``clk`` and on the register ring's clock
``ring_clk``, and it contains the droop sensor, which must stay where every
core's calibration expects it. This document gives what the level above needs
to place, feed, clock, constrain and test the block. Behaviour at the ports
is ruled by the Torun-IQ interface specification, and the structure and
budgets by the Torun-IQ implementation plan.

Figures name the run and the commit that gave them. "make signoff, e17d88d" is
the run of ``make signoff`` from a clean checkout of release 1.0 (commit
e17d88d), with its layout (``build/flow/results/asap7/torun_iq/eco/``) and its
sign-off reports (``build/signoff/torun_iq/``). "make signoff, bc1944d" is the
run that rebuilt release 1.0 and then release 1.1 from a clean checkout of
bc1944d, with the release 1.1 layout in
``build/flow/results/asap7/torun_iq/eco1/`` and its reports in
``build/signoff/torun_iq_eco1/``.

Release 1.1
-----------

Release 1.1 is the last release of the 48-entry block ``torun_iq``; releases
2.0 to 2.2 are of the derivative ``torun_iq64``. Release 1.1 adds one
register, CONTROL at ring address 0x07, whose bit QUOTA_HOLD lets firmware run
its own quota policy from STALLS and PEAK while the quota unit's moves are
held off. Its rule is in the interface specification, sections Quota unit and
Registers. The change was made as a functional ECO on the routed database of
release 1.0, so the outline, every pin and its place in the pin order, the
place of every cell of release 1.0 and the clock tree are those of release
1.0. The sign-off command's frozen comparison of the two layouts found them
equal, apart from the CONTROL flop as a new sink of the ``clk`` tree (make
signoff, bc1944d). Figures below are those of release 1.1 where a run of
bc1944d is named, and those of release 1.0 (e17d88d) elsewhere, where the ECO
changed nothing. The last two columns give the derivative ``torun_iq64`` of
release 2.0 (section Derivative torun_iq64) and release 2.1, the same layout
with spare cells (section Release 2.1: spare cells).

========================== ============================ ============================ ========================= ==========================
Item                       Release 1.0 (e17d88d)        Release 1.1 (bc1944d)        ``torun_iq64`` (4066251)  Release 2.1 (28c4001)
========================== ============================ ============================ ========================= ==========================
entries                    48                           48                           64                        64
ring access to 0x07        refused, not acknowledged    CONTROL, read and write      CONTROL, read and write   CONTROL, read and write
cells placed               67,940                       67,982 (42 added, none       93,614                    94,734 (1,120 spares
                                                        moved, resized or removed)                             added, none moved)
scan chain 3               682 flops                    683 flops, non-inverting     659 flops, non-inverting  659 flops, non-inverting
setup at SS, hold at FF    +17.4 ps, +12.7 ps           +18.4 ps, +12.7 ps           +5.8 ps, +12.3 ps         +4.7 ps, +12.3 ps
static drop at the macros  1.15% VDD, 1.82% VSS         1.15% VDD, 1.82% VSS         1.13% VDD, 1.81% VSS      1.13% VDD, 1.81% VSS
power, sustained workload  59.0 mW                      59.0 mW                      64.3 mW                   64.3 mW
========================== ============================ ============================ ========================= ==========================

The 42 cells stand in free sites beside the logic that they join, and 44
fillers were taken out where they stand. The CONTROL flop
(``u_regs.quota_hold``) is an SDFH scan flop in the west band, one row above
INTERVAL[4], on the same ungated ``clk`` leaf. It was stitched into chain 3
ahead of INTERVAL[4] with an inverter after it, so chain 3 is one flop longer
and still non-inverting (see Scan). The ring node's read and write address
checks now take 0x07, and the read data at 0x07 is CONTROL alone. The pins
are unchanged, and the mean clock arrivals of the clock report moved by at
most 0.1 ps (make signoff, bc1944d). A level above built on the release 1.0
views takes the release 1.1 netlist, SPEF and timing models, and the new
length of chain 3.

Outline and orientation
-----------------------

================================ =============================================
Item                             Value
================================ =============================================
die                              181.116 x 113.400 um, origin at the
                                 south-west corner
core rows                        2.160 um in from every edge
orientation                      N (R0) only
routing inside the block         M1 to M7 for signals, M8 and M9 for the grid
routing layers free above it     none
================================ =============================================

The block must be placed in orientation N. A mirror about the vertical axis
puts the droop sensor at two thirds of the width instead of one third, and a
mirror about the horizontal axis exchanges the north and south pin edges.

M8 and M9 carry the block's own supply mesh over the whole outline (see
Power), so no layer is left above the block for the core's routing. Core
signals must go round the block, and the core's own grid meets the block only
at the bumps described below.

Pin map
-------

Pins are placed by edge and layer as ``flow/pins.tcl`` constrains them and as
the final layout of make signoff, e17d88d, has them. Offsets are measured
along the edge from the die's south-west corner (x on the north and south
edges, y on the west edge). Pin shapes are 0.024 x 0.084 um on M5, 0.032 x
0.069 um on M7, and of the same size on M4 and M6 on the west edge. Exact
positions are in the abstract LEF of the views. The east edge has no pins.

North edge (y = 113.400 um):

===================== === ===== =========== ===================
Port                  Dir Pins  Layers      Offset (um)
===================== === ===== =========== ===================
``rst_n``             in  1     M7          3.02
``credit_count``      out 12    M5, M7      3.66 to 28.28
``disp_valid``        in  4     M5, M7      23.96 to 50.51
``disp_thread``       in  8     M5, M7      24.02 to 42.49
``flush_rob``         in  32    M5, M7      38.10 to 56.60
``flush_valid``       in  4     M5, M7      39.25 to 39.76
``disp_payload``      in  184   M5, M7      40.96 to 97.36
``disp_port``         in  8     M5, M7      72.35 to 74.17
``clk``               in  1     M5          81.66
``disp_dest_tag``     in  32    M5, M7      120.06 to 170.17
``disp_src1_tag``     in  32    M5, M7      158.67 to 178.04
``disp_src2_tag``     in  32    M5, M7      174.42 to 177.56
``disp_src1_ready``   in  4     M7          175.18 to 178.00
``disp_src2_ready``   in  4     M5, M7      175.44 to 177.62
===================== === ===== =========== ===================

South edge (y = 0). The 73 pins of each issue port (``issue_valid``,
``issue_thread``, ``issue_dest_tag``, ``issue_src1_tag``, ``issue_src2_tag``
and ``issue_payload`` of that port) lie under the port's own group of four
payload macros, and the load and issued-tag pins lie in the gap between the
groups of ports 1 and 2:

===================== === ===== =========== ===================
Port                  Dir Pins  Layers      Offset (um)
===================== === ===== =========== ===================
issue port 0          out 73    M5, M7      4.38 to 32.99
issue port 1          out 73    M5, M7      40.40 to 66.01
``load_wake_valid``   in  2     M5, M7      111.95 to 112.00
``load_wake_tag``     in  16    M5, M7      112.08 to 112.86
``load_cancel``       in  2     M5, M7      112.96 to 112.98
``issued_tag_valid``  out 4     M5, M7      113.05 to 113.23
``issued_tag``        out 32    M5, M7      113.24 to 114.97
issue port 2          out 73    M5, M7      115.02 to 143.70
issue port 3          out 73    M5, M7      148.09 to 176.72
===================== === ===== =========== ===================

West edge (x = 0):

===================== === ===== =========== ===================
Port                  Dir Pins  Layers      Offset (um)
===================== === ===== =========== ===================
``scan_in``           in  9     M4, M6      16.28 to 101.05
``scan_out``          out 9     M4, M6      22.91 to 100.18
``scan_en``           in  1     M4          59.87
``ring_out_data``     out 8     M4, M6      66.49 to 80.99
``ring_clk``          in  1     M6          72.14
``ring_in_data``      in  8     M4, M6      74.17 to 78.42
``ring_out_frame``    out 1     M6          80.21
``ring_in_frame``     in  1     M4          82.72
``ring_rst_n``        in  1     M6          84.56
===================== === ===== =========== ===================

Clocks
------

============ ========= ===================================================
Clock        Period    Relation
============ ========= ===================================================
``clk``      1,176 ps  core clock, 850 MHz, signed off at SS, 0.63 V, 100 C
``ring_clk`` 4,000 ps  asynchronous to ``clk``
both, shift  10,000 ps scan shift, each clock from its own pin
============ ========= ===================================================

The two clocks meet only in the register ring's four-phase handshake. The
request, the acknowledge and the core's reset cross through two-flop
synchronizers, and the address, data and read value are held stable while the
request or acknowledge is high. The core must treat ``clk`` and ``ring_clk``
as asynchronous and time no path between them. Inside the block each
crossing is bounded to one core period with no hold check.

The core's clock tree sees the block's ``clk`` pin as one sink with the
insertion delay below, and balances it against its own registers. The
delays are the mean rising arrival from the clock pin, with the extracted
wires, from the clock report of release 1.1 (make signoff, bc1944d;
``scripts/clock_report.tcl``). Release 1.0 gave the same figures, but for
``ring_clk``, which arrived up to 0.1 ps earlier:

======== ========== ============== =============== =============== ========
Clock    Corner     All registers  Port registers  Payload macros  Sensor
======== ========== ============== =============== =============== ========
clk      SS         262.1 ps       261.9 ps        256.4 ps        249.3 ps
clk      TT         189.2 ps       189.8 ps        186.7 ps        182.5 ps
clk      FF         147.9 ps       149.1 ps        147.2 ps        144.5 ps
ring_clk SS         69.8 ps        69.8 ps
ring_clk TT         50.7 ps        50.7 ps
ring_clk FF         40.0 ps        40.1 ps
======== ========== ============== =============== =============== ========

At SS the port registers of ``clk`` range from 252.3 to 269.1 ps and the
macro clock pins from 246.3 to 263.2 ps, all within 15.9 ps of the registers'
mean, against a bound of 58.8 ps (5% of the period). The port budgets below
count from the port registers' mean arrival, so the core's tree should
deliver its edge to the block's ``clk`` pin 261.9 ps (SS) ahead of the edge at
its own neighbouring registers.

Port budgets
------------

Every input, the clocks included, is assumed to be driven by a
``BUFx2_ASAP7_75t_R`` cell, and every output to drive 3 fF. The external
delays are counted from the mean clock arrival at the block's port
registers. Slack is the worst of each group from the sign-off timing of
release 1.1 (make signoff, bc1944d; ``scripts/port_slack.py``), setup at SS
and hold at FF, with extracted wires and 5% OCV. Release 1.0's figures lie
within 1.0 ps of these. The ECO changed no port path, but the new flop moved
the mean clock arrival of the registers, and with it the register whose clock
pin the budgets take as their reference, so the inputs gained and the outputs
lost up to 1.0 ps.

====================== ====== ========== ========= ============ ============
Ports                  Dir    Clock      External  Setup slack  Hold slack
                                         delay     (SS)         (FF)
====================== ====== ========== ========= ============ ============
``disp_*``             in     clk        530 ps    31.7 ps      20.8 ps
``flush_*``            in     clk        590 ps    278.0 ps     19.0 ps
``credit_count``       out    clk        590 ps    280.2 ps     83.1 ps
``issue_*``            out    clk        470 ps    297.1 ps     50.0 ps
``load_*``             in     clk        765 ps    18.4 ps      27.1 ps
``issued_tag*``        out    clk        765 ps    90.4 ps      88.2 ps
``ring_in_*``          in     ring_clk   2,000 ps  1,811.3 ps   14.9 ps
``ring_out_*``         out    ring_clk   2,000 ps  1,808.8 ps   49.9 ps
``scan_in``            in     own chain  50%       321.3 ps     12.7 ps
``scan_out``           out    own chain  50%       289.7 ps     42.8 ps
``rst_n``              in     none       1,176 ps  1,084.7 ps   none
``ring_rst_n``         in     none       1,176 ps  1,099.3 ps   none
====================== ====== ========== ========= ============ ============

Every output comes straight from a register, through buffers only:
``issue_*`` and ``issued_tag*`` from the issue and issued-tag registers
(``iq_issue``), ``credit_count`` from the credit register (``iq_credit``),
``ring_out_*`` from the ring node's output register (``ring_node``) and each
``scan_out`` from the last flop of its chain. The dispatch, flush and ring
inputs end in registers at their edge. ``disp_valid`` and ``disp_thread``
also reach the credit unit's reservation count in the same cycle, which gives
the north edge its smallest slack. ``load_wake_*`` and ``load_cancel`` pass the
predecode and the wakeup trunk before their registers, and use most of the
cycle as planned. The scan pins have no budget in the specification and are
given half the period of their chain's clock each way, in both modes. The
reset pins reach only their synchronizers and are bounded to one core period.

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized
in its own domain and then acts synchronously, so each clock must run while
its reset is low. The rules are those of the interface specification, section
Resets.

============== ============ ================= =========================================
Reset          Domain       Minimum low time  While the domain is in reset
============== ============ ================= =========================================
``rst_n``      ``clk``      8 ``clk`` cycles  every entry empty, no credits
                                              (``credit_count`` is 0), unspent credits
                                              dropped, issue and issued-tag outputs 0,
                                              dispatch, flush and load inputs ignored,
                                              every register at its reset value, ring
                                              packets for this node pass unacknowledged
``ring_rst_n`` ``ring_clk`` 4 ``ring_clk``    ``ring_out_*`` are 0, incoming bytes are
                            cycles            discarded, bytes in flight are lost, the
                                              core domain runs on and keeps its registers
============== ============ ================= =========================================

The internal reset follows its pin by two rising edges of its own clock when
asserted and when released: with the pin first sampled low at edge a, outputs
are at their reset values from cycle a+3, and with it first sampled high at
edge b, cycle b+2 is the first cycle out of reset (interface specification,
section Resets).

At power-up both resets are applied together, with both clocks running, each
for at least its minimum. The specification does not order their release.
After ``rst_n`` is released, the first credits are granted in cycle b+2 and
shown on ``credit_count`` in b+3, so rename can dispatch from b+4. After
``ring_rst_n`` is released, the first byte that the node accepts is the one
at the pins in ring cycle b+2. While the ring side sees the core reset,
packets for this node leave unacknowledged, so a ring controller that starts
the ring before the core must expect its first accesses to be refused. An
access that meets the end of either reset is either carried out and
acknowledged, or neither. One that meets the start of a core reset may be
carried out whether or not it is acknowledged, and the reset then clears the
register. One that meets the start of a ring reset may be carried out, and its
packet is lost.

A reset of one domain alone assumes that the other domain has been reset
since power-up.

Scan
----

The block has nine scan chains. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]`` on one clock. Release 1.1 adds the CONTROL flop to chain 3
and leaves the other chains as they were, so a tester program must use the
lengths of the release that it tests.

======= ============ ============ ============ ============= ===================================
Chain   Clock        Flops in 1.0 Flops in 1.1 Polarity      Ports
======= ============ ============ ============ ============= ===================================
0 to 2  ``clk``      682          682          non-inverting ``scan_in[0:2]``, ``scan_out[0:2]``
3       ``clk``      682          683          non-inverting ``scan_in[3]``, ``scan_out[3]``
4 to 7  ``clk``      682          682          non-inverting ``scan_in[4:7]``, ``scan_out[4:7]``
8       ``ring_clk`` 178          178          non-inverting ``scan_in[8]``, ``scan_out[8]``
======= ============ ============ ============ ============= ===================================

The chains use the kit's SDFH scan flops, whose only output is inverted.
Inverters between the flops keep every chain non-inverting, so a chain
shifts out what was shifted in, delayed by as many cycles as it has flops.
The CONTROL flop is an SDFH as well and is followed in chain 3 by one more
inverter. It is clocked from an ungated ``clk`` leaf. No chain mixes the two
clocks, and no chain ends on a synchronizer's first stage.

The scan shift check (``scripts/scan_shift.sh``) reads this table for the
release that it is given. It traces every chain of the netlist and fails
where the length, polarity or clock differs from the table, and then
shifts a random pattern through every chain in the simulator with the
lengths and polarities of the table. The release 1.0 figures were traced
and shifted end to end on the final netlist (make signoff, e17d88d), and
both columns on the final netlists of their releases (make signoff,
bc1944d).

``scan_en`` at 1 selects the scan input of every flop and opens every clock
gate. It is a static input with its own buffer tree inside the block, and
must be 0 in functional operation. The signed-off shift mode runs both
clocks at 10 ns (100 MHz), with ``scan_in`` driven and ``scan_out``
strobed at mid-cycle. A tester shifts chains 0 to 7 with ``clk`` and chain 8
with ``ring_clk``. A full load takes 682 shift cycles in release 1.0 and 683
in release 1.1. Capture at speed is not a signed-off mode.

Power
-----

The supply pins are the block's M9 straps: 2 um wide, running north to south
from y = 2.151 to 111.249 um, one strap of each net every 6 um. VDD straps
are centred at x = 174.16 - 6k um (29 straps) and VSS straps at x = 177.16 -
6k um (30 straps). M8 carries horizontal straps of the same width and pitch
under them.

The block is signed off with its supply fed by micro-bumps, and that feed is
an interface condition: the level above must land bumps at this pitch and
alignment, or show that its own feed gives the block's macros no more drop.
The bumps stand at a 40 um pitch in a checkerboard, at x = 20, 60, 100, 140
and 180 um and y = 20, 60 and 100 um of the block, with VDD where the column
and row numbers (counted from 0) add up to an even number. Each bump has a
16 um pad that lands on every M9 strap of its net lying wholly beneath it.

======================= ==============================================
Bump site (x, y) in um  Net
======================= ==============================================
(20, 20), (20, 100)     VDD
(60, 60)                VDD
(100, 20), (100, 100)   VDD
(140, 60)               VDD
(180, 20), (180, 100)   VDD
(20, 60)                VSS
(60, 20), (60, 100)     VSS
(100, 60)               VSS
(140, 20), (140, 100)   VSS
(180, 60)               VSS
======================= ==============================================

The kit has no layer above M9, so the bumps land on the block's own M9 and the
drop measured from them is the whole on-die drop of the block's supply, with
its own M8 and M9 mesh counted in it. Feeding every M9 strap as an ideal pin
would leave that mesh counted by neither level. Worst static drop at TT
(0.7 V) with the power of the sustained workload, the same to 0.1 mV in
release 1.0 (make signoff, e17d88d) and release 1.1 (make signoff, bc1944d):

======================= =================== ===================
Where                   VDD                 VSS
======================= =================== ===================
payload macros          8.1 mV, 1.15%       12.7 mV, 1.82%
standard cells          4.8 mV, 0.68%       7.8 mV, 1.12%
droop sensor pins       5.1 mV, 0.73%       7.4 mV, 1.06%
======================= =================== ===================

The drop stays within the specification's 2% on both rails. The worst VDD
macro is ``u_payload.g_bank[2].g_port[2]``, between the VDD bumps at x = 100
and 180 um, and the worst VSS macro ``u_payload.g_bank[0].g_port[0]`` in the
south-west corner, about 45 um from the VSS bumps at (60, 20) and (20, 60).
Nearly all of that drop falls in the M8 and M9 mesh and the payload band
between the bumps and the macros: with every M8 strap held at the supply, the
worst macro sees about 2 mV (record Power grid). A feed sparser or further
from the south band than the condition above raises it first.

The sustained workload draws 59.0 mW at TT (make signoff, e17d88d and
bc1944d), of which
2.3 mW is leakage and 40.6 mW is in the macros. The sixteen payload macros
count 39.1 mW: 19.9 mW from their Liberty (clock-pin energy and leakage) and
19.2 mW from the specification's 1.2 mW each. A bank write clocks only the
payload copy of the micro-op's port class, and each copy's read clock runs
only when its port reads that bank. The sensor counts exactly its 1.5 mW.

Droop sensor
------------

====================== ==================================================
Item                   Value
====================== ==================================================
instance               ``u_droop_sensor`` (``droop_sensor``)
body                   9.990 x 8.100 um, from (55.404, 52.650) to
                       (65.394, 60.750) um
centre                 (60.399, 56.700) um, against the mark of
                       (60.372, 56.700) um at one third of the width and
                       half the height (off by 0.027 um and 0 um)
hard placement halo    2 um on every side
routing over the body  M5 and above only (M1 to M4 blocked)
supply pins            M4 on its north edge, VDD at y = 60.294 to 60.606 um,
                       VSS at y = 59.910 to 60.222 um
supply                 1.5 mW from VDD
signal pins            ``clk``, ``threshold[5:0]``, ``alarm``, on M5 at the
                       south edge of the body
====================== ==================================================

Each supply pin is fed by an M6 strap along the sensor's north edge, stitched
to it by M5 stubs about every 0.5 um. The sensor's Liberty states no power, so
sign-off counts exactly the specified 1.5 mW. The position holds only in
orientation N of the block.

Views
-----

``make views`` writes the hand-off views of release 1.1 into ``build/views/``
from the routed database of the functional ECO (flow variant ``eco1``),
rebuilding both layouts first if needed. With
``VIEWS_INPUT=build/flow/results/asap7/torun_iq/eco`` it writes those of
release 1.0 from that release's database after its timing ECO stage.
``make check-views`` reads every view back in a fresh session and fails
unless the pin names and directions of the LEF, each Liberty model and the
netlist agree, the SPEF reads without a warning, the supply pins lie on M9,
and each SDC matches every object it names. ``VIEWS_INPUT`` may name another
finished results folder. The SPEF is the flow's extraction with the
platform's one set of extraction rules (``rcx_patterns.rules``), which stands
for every corner, and the timing models read it. Sign-off extracts its own.
Each timing model was written in a session of its own, from the functional
constraints without their driving cell, with ``scan_en`` free. Its
clock-to-output arcs and clock tree paths carry no OCV derate and no clock
uncertainty, which the level above applies.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``torun_iq.gds``
     - merged GDS of the block
   * - ``torun_iq.lef``
     - abstract: outline, pins, obstructions
   * - ``torun_iq_ss.lib``, ``torun_iq_tt.lib``, ``torun_iq_ff.lib``
     - timing model at each corner
   * - ``torun_iq.v``
     - final netlist
   * - ``torun_iq.spef``
     - extracted parasitics
   * - ``torun_iq_func.sdc``, ``torun_iq_shift.sdc``
     - constraints of each mode, standing alone
   * - ``droop_sensor.lef``, ``droop_sensor_ss.lib``, ``droop_sensor_tt.lib``,
       ``droop_sensor_ff.lib``, ``droop_sensor.sv``
     - the sensor's abstract, Liberty at each corner and stub

These rest on estimates or were not checked:

* The payload macro has a typical Liberty view alone, and its power view
  gives clock-pin energy only. Its arcs are used at every corner with twice
  the OCV derate, so the SS and FF figures of the timing model that pass
  through a payload macro, and every power and drop figure, are estimates.
* The sensor's three Liberty views give the same 250 ps clock-to-alarm arc
  at every corner, as specified, and are also derated twice.
* The DRC deck ran on 46 of the die's 228 windows. Metal density was not
  judged.
* The kit has no antenna rules, so antennas were not checked.
* The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins without extracting devices, and DRC and LVS took both macros
  as black boxes from their LEF pins.

Throttle latency
~~~~~~~~~~~~~~~~

The rule, as the interface specification states it (section Throttle): the
sensor's ``alarm`` is registered at every edge of ``clk``, and if ``alarm``
rises in cycle A, select is limited to two ports from A+1, so the issue ports
show at most two valid micro-ops from cycle A+3 on. The limit is measured
from the cycle in which ``alarm`` rises at the sensor's pin to the first
cycle with at most two issues, and must be 3 cycles or fewer.

The testbench measures it at the pins. For every alarm, from its rise to
three cycles after its fall, it finds the first cycle from which every cycle
shows at most two issues, fails the run if the alarm had no effect, and
prints the worst case as ``FIGURE throttle_latency_cycles``. Independently,
every output bit is compared in every cycle with the reference model, whose
throttle follows the specification, so a latency of one cycle more would
fail any run with an alarm. The alarm comes from two sources: the sensor
model raises it on demand (``alarm_for``), and it raises it from the supply
level when the measured level falls below ``THRESHOLD``.

.. list-table::
   :header-rows: 1

   * - Run
     - Alarms
     - RTL
     - Final netlist
   * - ``throttle``
     - 1, 2, 3, 5, 40 and 9 cycles, one from the threshold, one while the
       counter saturates
     - 3
     - 3 from each of the four starts
   * - ``random``, seed 1
     - three forced alarms of 1 to 20 cycles in each of six phases, and
       those of the supply level
     - 3
     - 3 from each of the four starts
   * - ``random``, seed 2, ring phase 1.3 ns
     - as for seed 1
     - 3
     - 3 from each of the four starts
   * - ``random``, seed 3, ring phase 3.6 ns
     - as for seed 1
     - 3
     - 3 from each of the four starts

The figures come from make signoff, e17d88d: the RTL ones from the sign-off
command's bench check and the netlist ones from its gate-level simulation of
the final netlist, which starts each run from three random states and from
all ones. In each phase of the random runs the sensor's supply level then
moves to a random code from 30 to 63 for 100 to 300 cycles, which raises the
alarm wherever that code lies below the threshold. The testbench of releases
1.0 and 1.1 keeps its record of issues from the rise of an alarm until the
alarm has been judged, except in the cycle in which an alarm longer than 200
cycles falls: there it drops the record of the cycle 200 cycles before, so it
would judge and measure such an alarm only from that gap (section Derivative
torun_iq64, Throttle latency). Release 1.0's runs have no alarm that long.

The alarm path starts at the sensor's ``alarm`` pin, 250 ps after the clock
edge at every corner (275 ps late and 225 ps early with the doubled derate),
and passes one AND gate into the alarm register ``u_throttle.throttled``. On
the final layout of make signoff, e17d88d, its setup slack is 789.3 ps at SS and
its hold slack 219.8 ps at FF (hold at SS 230.8 ps, setup at FF 825.2 ps).
These come from ``report_checks -from u_droop_sensor/alarm`` in a separate
session on the final DEF with sign-off's extracted parasitics of each corner
and the functional constraints. Sign-off's own report lists each endpoint's
worst path only: at FF it gives the same 825.2 ps of setup from the alarm pin,
and at SS the register's worst setup path starts at the core reset
synchronizer (740.0 ps).

Not checked: the sensor's analog behaviour and its own delay (the testbench's
model and the Liberty give exactly 250 ps), an alarm that changes within a
cycle of the clock edge, and the latency at the sensor pin on silicon beyond
what static timing covers.

Liberty model against the budgets
---------------------------------

The timing models of ``make views`` are set against the port budgets by
``scripts/liberty_budget.py``, which ``make signoff`` runs. The tables are its
output for the release 1.1 models of make signoff, bc1944d. Those of release
1.0 (make signoff, e17d88d) differ by at most 1 ps. They are estimates beside
the sign-off timing, which reads the flat design: sign-off's worst input setup
is +18.4 ps at ``load_wake_tag`` at SS, where the model reads 51 ps, because
sign-off takes the reference register's derated clock arrival and the
driver's slew. Every margin is positive. The models were written with
``scan_en`` free, as the flow times the design, so the scan pins keep their
checks.

Times are in ps. Inputs compare the model's setup and hold at the pin, at zero transition, with the limits T - 35 - Dmax - L and Dmin + L - 8. Outputs compare the late and early clock-to-output with 3 fF beside the pin's own, derated by 1.05 and 0.95, with T + L - 35 - Dmax (at most) and L + 8 - Dmin (at least). T is the clock period and Dmax and Dmin the external delays of the constraints, which count from the mean clock arrival at the registers. L stands for that arrival, taken as the midpoint of the model's earliest and latest clock tree path. A positive margin meets the budget.

Model at SS
~~~~~~~~~~~

Clock tree paths: clk from 230 to 271 (L = 251), ring_clk from 54 to 60 (L = 57).

===============  ===  ========  ====  ===============  ====  =====  ======  =====  =====  ======
Group            Dir  Clock     Pins  Delay max / min  Late  Limit  Margin  Early  Limit  Margin
===============  ===  ========  ====  ===============  ====  =====  ======  =====  =====  ======
``disp_*``       in   clk       308   530 / 0          293   360    67      236    243    7
``flush_*``      in   clk       36    590 / 0          -15   300    315     217    243    26
``credit_*``     out  clk       12    590 / 0          551   802    250     412    259    154
``issue_*``      out  clk       292   470 / 0          663   922    258     357    259    98
``issued_tag*``  out  clk       36    765 / 0          567   627    59      414    259    155
``load_*``       in   clk       20    765 / 0          74    125    51      175    243    68
``ring_in_*``    in   ring_clk  9     2000 / 0         83    1908   1825    0      49     50
``ring_out_*``   out  ring_clk  9     2000 / 0         220   2022   1802    175    65     110
``scan_*``       in   clk       1     0 / 0            640   890    251     169    243    73
``scan_*``       in   clk       8     588 / 0          -49   302    352     186    243    57
``scan_*``       in   ring_clk  1     2000 / 0         48    1908   1860    1      49     48
``scan_*``       out  clk       8     588 / 0          544   804    260     342    259    83
``scan_*``       out  ring_clk  1     2000 / 0         200   2022   1822    165    65     100
===============  ===  ========  ====  ===============  ====  =====  ======  =====  =====  ======

Model at FF
~~~~~~~~~~~

Clock tree paths: clk from 132 to 154 (L = 143), ring_clk from 32 to 36 (L = 34).

===============  ===  ========  ====  ===============  ====  =====  ======  =====  =====  ======
Group            Dir  Clock     Pins  Delay max / min  Late  Limit  Margin  Early  Limit  Margin
===============  ===  ========  ====  ===============  ====  =====  ======  =====  =====  ======
``disp_*``       in   clk       308   530 / 0          175   468    293     128    135    7
``flush_*``      in   clk       36    590 / 0          -37   408    445     128    135    7
``credit_*``     out  clk       12    590 / 0          285   694    409     225    151    74
``issue_*``      out  clk       292   470 / 0          375   814    439     191    151    40
``issued_tag*``  out  clk       36    765 / 0          310   519    209     231    151    80
``load_*``       in   clk       20    765 / 0          52    233    181     102    135    33
``ring_in_*``    in   ring_clk  9     2000 / 0         34    1931   1897    10     26     16
``ring_out_*``   out  ring_clk  9     2000 / 0         110   1999   1889    90     42     48
``scan_*``       in   clk       1     0 / 0            285   998    713     107    135    28
``scan_*``       in   clk       8     588 / 0          -50   410    460     112    135    23
``scan_*``       in   ring_clk  1     2000 / 0         16    1931   1914    12     26     14
``scan_*``       out  clk       8     588 / 0          286   696    410     183    151    32
``scan_*``       out  ring_clk  1     2000 / 0         101   1999   1898    86     42     44
===============  ===  ========  ====  ===============  ====  =====  ======  =====  =====  ======

Derivative torun_iq64
---------------------

The derivative ``torun_iq64`` is release 1.1 at 64 entries in an outline of
its own, delivered with release 2.0. Its function, ports, clocks, modes, port
budgets, routing layers, bump feed and sensor placement rule are those of
release 1.1, and the cell is named ``torun_iq64`` in every view, so that one
library can hold both blocks. Its RTL and outline were frozen at commit
03dcfe9. Closure changed the flow alone: the router's repairs keep every
port's buffer, the timing ECO stage sizes each first-level ``scan_en`` driver
for its wire, and the clock tree is built of SLVT buffers (commits 7c8ed56,
ebcb289 and 4066251, record Derivative torun_iq64: closure).

The figures of this chapter come from the layout that the flow built at
commit 4066251 (``build/iq64/flow/results/asap7/torun_iq64/eco/``).
"Sign-off of 4066251" is the whole run of the sign-off command on that layout
with the release bars, in which no item may stand open. It ended in
``SIGNOFF PASS torun_iq64: 29 passed``, with frozen, antenna, rebuilt, levels
and faults not applicable. An earlier run of its slack and electrical checks
alone on the same layout gave the same timing. Figures of the project's
scripts were read from the same layout with ``DESIGN=torun_iq64``. Release
2.0's ``make signoff`` from a clean checkout of 8c239b2 rebuilt the same
layout byte for byte (its final DEF is release 2.0's digest in
``runs/release_defs.sha256``) and signed it off again, with the derivative's
mended testbench (``SIGNOFF PASS torun_iq64: 28 passed``), and the release
run in the same checkout ended in ``SIGNOFF PASS torun_iq64: 29 passed``.

Differences from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ============================ ============================
Item                            Release 1.1 (bc1944d)        ``torun_iq64`` (4066251)
=============================== ============================ ============================
entries (``ENTRIES``)           48                           64
QUOTA0 to QUOTA3 at reset       12                           16
receiver's QUOTA for a move     at most 44                   at most 60
bit 6 of PEAK and OCCUPANCY     never set                    set while a thread holds all
                                                             64 entries
scan chains                     9, ``scan_in[8:0]``,         12, ``scan_in[11:0]``,
                                ``scan_out[8:0]``            ``scan_out[11:0]``
longest chain, full load        683 flops, 683 cycles        660 flops, 660 cycles
die                             181.116 x 113.400 um         204.174 x 127.710 um
cells placed                    67,982                       93,614
clock tree buffers              LVT                          SLVT
``clk`` insertion at SS         262.1 ps                     223.7 ps
setup at SS, hold at FF         +18.4 ps, +12.7 ps           +5.8 ps, +12.3 ps
static drop at the macros       1.15% VDD, 1.82% VSS         1.13% VDD, 1.81% VSS
power, sustained workload       59.0 mW                      64.3 mW
=============================== ============================ ============================

The registers, their addresses and widths are unchanged. QUOTA, PEAK and
OCCUPANCY keep 7 bits, and bit 6 of PEAK and OCCUPANCY can be 1 only in the
derivative (interface specification, sections Quota unit and Registers).
Firmware that sets quotas must take ``ENTRIES`` from the block that it runs
on, because the four reset quotas add up to 64. The SLVT clock tree
shortens the insertion delay by 38.4 ps at SS, so the level above balances the
derivative's ``clk`` pin against a shorter delay than release 1.1's (see
Clocks below). Cells placed count the logic cells of the final layout without
taps, fillers and decaps (``scripts/check_vt_mix.tcl``), of which 25.7% are
SLVT against the specification's 28%.

Outline and pin map
~~~~~~~~~~~~~~~~~~~

================================ =============================================
Item                             Value
================================ =============================================
die                              204.174 x 127.710 um (1.599:1), origin at the
                                 south-west corner
core rows                        2.160 um in from every edge
orientation                      N (R0) only
routing inside the block         M1 to M7 for signals, M8 and M9 for the grid
routing layers free above it     none
================================ =============================================

The orientation rule and the routing over the block are those of release 1.1
(section Outline and orientation). The pins keep their edges, layers and
shapes, but the pin placement was run again on the new outline, so their
offsets differ from release 1.1. The tables give the final layout of 4066251,
with offsets measured along the edge from the die's south-west corner. The
east edge has no pins.

North edge (y = 127.710 um), 358 pins:

===================== === ===== =========== ===================
Port                  Dir Pins  Layers      Offset (um)
===================== === ===== =========== ===================
``rst_n``             in  1     M7          3.02
``credit_count``      out 12    M5, M7      3.04 to 21.46
``disp_src1_ready``   in  4     M5, M7      3.41 to 5.46
``disp_src1_tag``     in  32    M5, M7      3.42 to 7.16
``disp_src2_ready``   in  4     M5, M7      3.66 to 4.96
``disp_src2_tag``     in  32    M5, M7      3.71 to 8.02
``disp_thread``       in  8     M5, M7      26.27 to 39.04
``disp_valid``        in  4     M5, M7      37.79 to 77.63
``disp_dest_tag``     in  32    M5, M7      44.12 to 97.87
``clk``               in  1     M5          68.12
``disp_payload``      in  184   M5, M7      68.69 to 107.10
``flush_rob``         in  32    M5, M7      74.94 to 147.80
``flush_valid``       in  4     M5, M7      85.88 to 109.50
``disp_port``         in  8     M5, M7      99.61 to 104.27
===================== === ===== =========== ===================

South edge (y = 0), 348 pins. The 73 pins of each issue port lie under the
port's own group of payload macros, which stand at release 1.1's positions,
and the load and issued-tag pins lie in the gap between the groups of ports 1
and 2 (x = 66.10 to 115.02 um):

===================== === ===== =========== ===================
Port                  Dir Pins  Layers      Offset (um)
===================== === ===== =========== ===================
issue port 0          out 73    M5, M7      4.38 to 32.99
issue port 1          out 73    M5, M7      43.16 to 66.01
``issued_tag``        out 32    M5, M7      66.11 to 67.79
``issued_tag_valid``  out 4     M5, M7      67.84 to 68.03
``load_wake_tag``     in  16    M5, M7      68.05 to 68.89
``load_wake_valid``   in  2     M5, M7      68.94 to 68.99
``load_cancel``       in  2     M5, M7      100.82 to 101.72
issue port 2          out 73    M5, M7      115.02 to 143.70
issue port 3          out 73    M5, M7      148.09 to 176.72
===================== === ===== =========== ===================

West edge (x = 0), 45 pins:

===================== === ===== =========== ===================
Port                  Dir Pins  Layers      Offset (um)
===================== === ===== =========== ===================
``scan_in``           in  12    M4, M6      11.29 to 114.01
``scan_out``          out 12    M4, M6      22.04 to 122.96
``ring_in_data``      in  8     M4, M6      68.12 to 73.60
``scan_en``           in  1     M4          69.56
``ring_clk``          in  1     M4          74.36
``ring_in_frame``     in  1     M4          75.71
``ring_out_data``     out 8     M4, M6      79.06 to 82.72
``ring_out_frame``    out 1     M6          80.08
``ring_rst_n``        in  1     M6          82.77
===================== === ===== =========== ===================

Clocks
~~~~~~

The clocks, their relation and the crossings are those of release 1.1
(section Clocks). The insertion delays below are the mean rising arrivals
from the clock pin, with the extracted wires, from the clock report on the
layout of 4066251 (``scripts/clock_report.tcl``):

======== ========== ============== =============== =============== ========
Clock    Corner     All registers  Port registers  Payload macros  Sensor
======== ========== ============== =============== =============== ========
clk      SS         223.7 ps       225.1 ps        224.7 ps        218.7 ps
clk      TT         166.7 ps       169.0 ps        167.7 ps        165.8 ps
clk      FF         136.0 ps       138.9 ps        137.0 ps        137.4 ps
ring_clk SS         60.8 ps        60.9 ps
ring_clk TT         45.4 ps        45.5 ps
ring_clk FF         37.0 ps        37.0 ps
======== ========== ============== =============== =============== ========

At SS the 1,621 port registers of ``clk`` range from 213.6 to 235.3 ps and
the 32 macro clock pins from 219.9 to 230.4 ps, all within 11.7 ps of the
registers' mean, against a bound of 58.8 ps (5% of the period). Sign-off's
clock check, with its own extraction, puts the mean at 221.7 ps at SS and
every port register within 10.6 ps of it (12.6 ps at FF), with a clock
skew of 23.5 ps (sign-off of 4066251). The port budgets
count from the registers' mean arrival, so the core's tree should deliver its
edge to the derivative's ``clk`` pin 223.7 ps (SS) ahead of the edge at its
own neighbouring registers, which is 38.4 ps less than for release 1.1.

Port budgets
~~~~~~~~~~~~

The drivers, loads and external delays are those of release 1.1 (section Port
budgets), counted from the registers' mean clock arrival. Slack is the worst
of each group from the sign-off of 4066251 (``scripts/port_slack.py``), setup
at SS and hold at FF, with extracted wires and 5% OCV:

====================== ====== ========== ========= ============ ============
Ports                  Dir    Clock      External  Setup slack  Hold slack
                                         delay     (SS)         (FF)
====================== ====== ========== ========= ============ ============
``disp_*``             in     clk        530 ps    24.4 ps      20.7 ps
``flush_*``            in     clk        590 ps    229.3 ps     30.8 ps
``credit_count``       out    clk        590 ps    269.5 ps     90.5 ps
``issue_*``            out    clk        470 ps    279.9 ps     51.5 ps
``load_*``             in     clk        765 ps    5.8 ps       27.6 ps
``issued_tag*``        out    clk        765 ps    69.8 ps      92.3 ps
``ring_in_*``          in     ring_clk   2,000 ps  1,818.8 ps   15.1 ps
``ring_out_*``         out    ring_clk   2,000 ps  1,806.6 ps   50.6 ps
``scan_in``            in     own chain  50%       329.0 ps     22.9 ps
``scan_out``           out    own chain  50%       201.5 ps     45.6 ps
``rst_n``              in     none       1,176 ps  1,029.4 ps   none
``ring_rst_n``         in     none       1,176 ps  1,095.1 ps   none
====================== ====== ========== ========= ============ ============

The paths behind the ports have the structure of release 1.1. The load
inputs keep the least slack, because each predecoded load line reaches 128
source multiplexers over an array about 1.13 times wider and taller than the
release's. Their worst path runs from ``load_wake_tag[12]`` to
``u_entry_array.high_match[171]``. An input path is launched at the reference
register's late clock arrival and captured at the endpoint's early one, so
the spread between the two, about 16% of the insertion delay, is lost on
every input budget. The shorter SLVT tree cut that spread on the worst load
path from 38.4 to 31.5 ps (record Derivative torun_iq64: closure, section
Load wakeup and cancel at sign-off).

Scan chains
~~~~~~~~~~~

The derivative has twelve scan chains, eleven on ``clk`` and one on
``ring_clk``. No core chain is longer than chain 3 of release 1.1 (683 flops),
so a core's shift time is no longer than with release 1.1. The core flops are
shared out between the eleven chains in nearly equal numbers, and a chain of
odd length ends in an inverter before its ``scan_out``, so that every chain is
non-inverting end to end. Release 2.1 adds no flop to a chain. Release 2.2
adds the THROTTLE_FORCE flop to chain 4 and leaves the other chains as they
were, so a tester program must use the lengths of the release that it tests.

======= ============ ==================== ============ ============= =====================================
Chain   Clock        Flops in 2.0 and 2.1 Flops in 2.2 Polarity      Ports
======= ============ ==================== ============ ============= =====================================
0       ``clk``      659                  659          non-inverting ``scan_in[0]``, ``scan_out[0]``
1 to 2  ``clk``      660                  660          non-inverting ``scan_in[1:2]``, ``scan_out[1:2]``
3       ``clk``      659                  659          non-inverting ``scan_in[3]``, ``scan_out[3]``
4       ``clk``      660                  661          non-inverting ``scan_in[4]``, ``scan_out[4]``
5 to 6  ``clk``      660                  660          non-inverting ``scan_in[5:6]``, ``scan_out[5:6]``
7       ``clk``      659                  659          non-inverting ``scan_in[7]``, ``scan_out[7]``
8 to 10 ``clk``      660                  660          non-inverting ``scan_in[8:10]``, ``scan_out[8:10]``
11      ``ring_clk`` 178                  178          non-inverting ``scan_in[11]``, ``scan_out[11]``
======= ============ ==================== ============ ============= =====================================

In release 2.2 the spare flop ``spare_c00_r03_flop`` holds THROTTLE_FORCE. It
stands in chain 4 just before ``u_regs.quota_hold``, on the same ungated
``clk`` leaf, and is followed by a spare inverter, so chain 4 stays
non-inverting. The other 79 spare flops keep their clock and scan pins tied
and are in no chain.

A tester shifts chains 0 to 10 with ``clk`` and chain 11 with ``ring_clk``.
A full load takes 660 shift cycles in releases 2.0 and 2.1 and 661 in release
2.2. The shift mode, ``scan_en`` and the clock gates behave as in release 1.1
(section Scan). Run for the derivative (``DESIGN=torun_iq64``), the scan shift
check reads the column of the release that it is given (2.0, 2.1 or 2.2).
Besides holding every chain to it, the check fails a core chain longer than
683 flops and any chain that inverts, whatever the table states. It leaves
out a spare flop only while the flop's clock pin is on a tie net, so a spare
flop in use must be on a chain. The column of releases 2.0 and 2.1 was traced
and shifted end to end on the placed and the final netlists of 4066251 and
on the final netlist of release 2.1, and the floorplan check traced the same
chains, each on one clock, with all 7,435 scan flops on a chain.

Power
~~~~~

The supply pins are the block's M9 straps: 2 um wide, running north to south
from y = 2.151 to 125.559 um, one strap of each net every 6 um. VDD straps
are centred at x = 198.16 - 6k um (33 straps) and VSS straps at x = 201.16 -
6k um (34 straps), which are release 1.1's positions continued east. M8
carries horizontal straps of the same width and pitch under them.

The derivative is signed off with release 1.1's bump feed, and that feed is
its interface condition as well: micro-bumps at a 40 um pitch in a
checkerboard from the block's south-west corner, with the fifteen sites and
nets of release 1.1 (section Power). No further site falls inside the
outline, so the east band reaches 24.2 um beyond the last bump column and the
north band 27.7 um above the last row. Each 16 um pad lands on every M9 strap
of its net lying wholly beneath it:

=============== ===== ============================================
Bump column     Net   M9 straps under each pad (x, um)
=============== ===== ============================================
x = 20 um       VDD   18.16, 24.16
x = 20 um       VSS   15.16, 21.16
x = 60 um       VDD   54.16, 60.16, 66.16
x = 60 um       VSS   57.16, 63.16
x = 100 um      VDD   96.16, 102.16
x = 100 um      VSS   93.16, 99.16, 105.16
x = 140 um      VDD   138.16, 144.16
x = 140 um      VSS   135.16, 141.16
x = 180 um      VDD   174.16, 180.16, 186.16
x = 180 um      VSS   177.16, 183.16
=============== ===== ============================================

The payload groups stand at release 1.1's positions, so each keeps its
offset, modulo 80 um, from the bumps of each net. Worst static drop at TT
(0.7 V) with the power of the sustained workload, from the sign-off of
4066251 (the ``ir`` check's node voltages, by instance class):

======================= =================== =================== ===================
Where                   VDD                 VSS                 Release 1.1
======================= =================== =================== ===================
payload macros          7.9 mV, 1.13%       12.7 mV, 1.81%      1.15% / 1.82%
standard cells          5.0 mV, 0.71%       7.7 mV, 1.10%       0.68% / 1.12%
droop sensor pins       6.4 mV, 0.91%       5.8 mV, 0.82%       0.73% / 1.06%
======================= =================== =================== ===================

The drop stays within the specification's 2% on both rails. The worst VDD
macro is ``u_payload.g_bank[2].g_port[2]`` and the worst VSS macro
``u_payload.g_bank[0].g_port[0]`` in the south-west corner, as in release
1.1, and the macros' drop is the release's to within 0.02%. The worst cells
are an input buffer of the load pins on VDD and a ``clk`` buffer at the west
edge on VSS. A feed sparser than the condition above, or further from the
south band, raises the VSS drop at the south-west macro first.

The sustained workload draws 64.3 mW at TT (sign-off of 4066251), of which
2.4 mW is leakage and 40.6 mW is in the macros, as in release 1.1. The
standard cells draw the other 5.3 mW that release 1.1 does not, for the
larger entry array and age matrix. The sensor counts exactly its 1.5 mW. As
for release 1.1, the power and drop figures rest on the payload macro's
typical-only model and are estimates.

Droop sensor
~~~~~~~~~~~~

====================== ==================================================
Item                   Value
====================== ==================================================
instance               ``u_droop_sensor`` (``droop_sensor``)
body                   9.990 x 8.100 um, from (63.072, 59.670) to
                       (73.062, 67.770) um
centre                 (68.067, 63.720) um, against the mark of
                       (68.058, 63.855) um at one third of the width and
                       half the height (off by 0.009 um and -0.135 um)
hard placement halo    2 um on every side
routing over the body  M5 and above only (M1 to M4 blocked)
supply pins            M4 on its north edge, VDD at y = 67.314 to 67.626 um,
                       VSS at y = 66.930 to 67.242 um
====================== ==================================================

The centre stands on the site and row grid, within one site (0.054 um) and
half a row (0.135 um) of the mark. The supply straps, the signal pins and
the power are those of release 1.1 (section Droop sensor), and the position
holds only in orientation N of the block. The floorplan check found the
halo free of cells and M1 to M4 blocked over the body on the final layout of
4066251.

Throttle latency
~~~~~~~~~~~~~~~~

The rule and its measurement are those of release 1.1 (section Throttle
latency): from the cycle in which ``alarm`` rises at the sensor's pin, the
issue ports show at most two valid micro-ops within 3 cycles. The entry
count changes neither the alarm register nor the select limit, but at 64
entries more micro-ops wait when the alarm rises. The derivative's bench is
release 1.1's at ``ENTRIES`` = 64, with the same measurement (mended as
below for long alarms), the same comparison of every output bit with the
reference model in every cycle, and the same alarm cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Alarms
     - RTL
     - Synthesized and final netlists
   * - ``throttle``
     - 1, 2, 3, 5, 40 and 9 cycles, one from the threshold, one while the
       counter saturates
     - 3
     - 3 from each of the four starts
   * - ``random``, seed 1
     - three forced alarms of 1 to 20 cycles in each phase, and those of the
       supply level, the longest 236 cycles
     - 3
     - 3 from each of the four starts
   * - ``random``, seed 2, ring phase 1.3 ns
     - as for seed 1, the longest 219 cycles
     - 3
     - 3 from each of the four starts
   * - ``random``, seed 3, ring phase 3.6 ns
     - as for seed 1, the longest 278 cycles
     - 3
     - 3 from each of the four starts

The figures come from the sign-off run of ``make signoff`` from a clean
checkout of 8c239b2: the RTL ones from its bench check and the netlist ones
from its gate-level simulation, which starts each run from three random
states and from all ones. Every run passed, with no output bit differing from
the reference model in any cycle.

The alarms of the supply level in the random runs last longer than any of
release 1.1, and they showed a fault of the testbench that release 1.1's runs
never reach. The testbench deletes its issue record of each cycle 200 cycles
later, unless an alarm is high or waits to be judged. In the cycle in which
an alarm falls, the alarm was already low and not yet queued for judgement,
so an alarm longer than 200 cycles lost the record of the cycle 200 cycles
before its fall, and its judgement started after that gap. The sign-off of
4066251, with that testbench, printed 37, 20 and 79 for the three random
runs, while the ``throttle`` run gave 3. The derivative's testbench now keeps
the record while the alarm was high in the cycle before (``iq64/tb.patch``,
commit 6c32fd4), so that every alarm is judged and measured from its rise.
The testbench of releases 1.0 and 1.1 keeps the fault, and its runs have no
alarm that long.

The alarm path on the final layout of 4066251 starts at the sensor's
``alarm`` pin and passes one AND gate into ``u_throttle.throttled``, as in
release 1.1. Its setup slack is 726.2 ps at SS and its hold slack 232.1 ps at
FF (hold at SS 249.9 ps, setup at FF 789.0 ps). These come from
``report_checks -from u_droop_sensor/alarm`` in a separate session on the
final DEF with the sign-off's extracted parasitics of each corner and the
functional constraints. Sign-off's own report gives the same 789.0 ps of
setup from the alarm pin at FF, and at SS the register's worst setup path
starts at the core reset synchronizer (480.8 ps).

Not checked, as for release 1.1: the sensor's analog behaviour and its own
delay, an alarm that changes within a cycle of the clock edge, and the latency
at the sensor pin on silicon beyond what static timing covers.

Views
~~~~~

The derivative's hand-off views, their read-back and the margins of its
timing models against the port budgets are given in the record Hand-off
views.

Release 2.1: spare cells
------------------------

Release 2.1 is ``torun_iq64`` as it goes to tape-out: release 2.0's layout
with 80 clusters of spare cells in its free sites, so that a change found
after the masks are made can be made in metal alone. It changes no function:
its ports, RTL, testbench, constraints and bench list are release 2.0's, and
every cell of release 2.0 stands where it stood. The spares are built by the
flow's spare stage on a copy of release 2.0's final database (``make
iq64-spare-gds``, flow variant ``spare``) and signed off with the
configuration ``signoff/torun_iq64_eco1.toml`` (``torun_iq64_eco1``). The
stage, its trials and the reasons for its settings are in the record Release
2.1 spare cells.

Cluster
~~~~~~~

Every cluster holds the same 14 LVT cells, 1.458 um2 in all
(``flow/spare_cluster.tsv``):

================ ======================= =======================================
Cell             Master                  Inputs
================ ======================= =======================================
``flop``         ``SDFHx1_ASAP7_75t_L``  CLK, D, SE, SI tied low
``tielo``        ``TIELOx1_ASAP7_75t_L`` drives the cluster's ``_lo`` net
``tiehi``        ``TIEHIx1_ASAP7_75t_L`` drives the cluster's ``_hi`` net
``aoi22``        ``AOI22x1_ASAP7_75t_L`` A1, A2, B1, B2 tied high
``ao22``         ``AO22x1_ASAP7_75t_L``  A1, A2, B1, B2 tied low
``xor2``         ``XOR2x2_ASAP7_75t_L``  A, B tied low
``nand2``        ``NAND2x1_ASAP7_75t_L`` A, B tied high
``nor2``         ``NOR2x1_ASAP7_75t_L``  A, B tied high
``and2``         ``AND2x2_ASAP7_75t_L``  A, B tied low
``or2``          ``OR2x2_ASAP7_75t_L``   A, B tied low
``buf``          ``BUFx2_ASAP7_75t_L``   A tied low
``inv_b``        ``INVx2_ASAP7_75t_L``   A tied high
``inv_a``        ``INVx1_ASAP7_75t_L``   A tied high
``inv_mux``      ``INVx1_ASAP7_75t_L``   A tied high; the select inverter of a
                                         multiplexer made with ``ao22``
================ ======================= =======================================

Tie convention: each gate's inputs are tied to its own cluster's tie-low or
tie-high net so that its output rests at 0, and every output is left
unconnected. The flop's clock pin is tied low, so that it is no sink of any
clock tree, and its scan pins are tied low, so that no chain passes it and
the twelve chains keep release 2.0's lengths and polarities. Its QN output is
unconnected and its state unknown.

Names and queries
~~~~~~~~~~~~~~~~~

A spare is named ``spare_cCC_rRR_ROLE``, CC and RR being its cluster's column
and row on the grid, and ROLE the cell's name in the table above; the tie
nets are ``spare_cCC_rRR_lo`` and ``spare_cCC_rRR_hi``. ``get_cells
spare_*`` finds all 1,120 spares, ``get_cells spare_c04_r03_*`` one cluster,
and ``get_cells spare_*_flop`` the 80 spare flops. The project's scan,
floorplan and clock checks leave out a spare flop whose clock pin is on a tie
net, and say so in their output. A spare flop in use is checked as any other
register.

Placement
~~~~~~~~~

The grid splits the core into 10 columns and 8 rows (19.985 x 15.424 um), a
point in the middle of each part. A cluster stands on the free sites nearest
its point, which only filler or decap cells held in release 2.0; no spare
stands in a macro's halo, a channel between payload macros, the sensor's halo
or a placement blockage. The lowest row's points over the payload groups put
their clusters on the first rows north of the groups, east of the last group
and in the centre gap where the load pins leave. The spare distance check
(``scripts/check_spares.py``) measures the distance in x plus y from every
standard cell of the logic to the centre of the nearest complete cluster; on
the final layout the worst is 18.52 um (limit 25 um), at the north edge above
column 1, and the spares take 0.98% of the standard-cell area.

.. include:: spare_clusters.rst

Metal-only changes
~~~~~~~~~~~~~~~~~~

A change that uses the spares may rewire M1 to M7 and the vias between them.
M8 and M9, which carry only the power grid, and the vias from M7 up stay as
they are, as do all base layers, so a change keeps every cell where it
stands: it disconnects a spare's inputs from its tie nets, wires them and its
output to the logic by metal, and leaves unused spares tied.

A spare flop taken into use joins its own domain: a leaf of ``clk``, or a
leaf of ``ring_clk`` for a register of the ring node (design review finding
34). Its leaf and place in the chain are chosen together: a nearby register
of that domain on an ungated leaf becomes its chain neighbour, and the spare
takes that register's leaf and is stitched by metal just ahead of it, so the
new scan connection sees no skew between leaves (finding 41). The cluster's
spare inverter after its QN keeps the chain non-inverting, as release 1.1 did
with CONTROL, and the chain's length in these notes grows by one. Its scan
enable joins the neighbour's ``scan_en`` branch.

Figures against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``make signoff`` of 28c4001, both layouts signed off in the same run
(record Whole sign-off, section Release 2.1):

=========================== =================== ===================
Item                        Release 2.0         Release 2.1
=========================== =================== ===================
setup at SS, TT, FF (func)  +5.8, +101.2,       +4.7, +101.5,
                            +144.5 ps           +145.4 ps
hold at SS, TT, FF (func)   +25.4, +19.0,       +25.4, +19.0,
                            +12.3 ps            +12.3 ps
shift mode                  setup +234.7 ps at  the same
                            SS, hold as func
worst slew                  249.6 ps            250.0 ps, same pin
static drop, macros         1.135% VDD, 1.81%   the same
                            VSS
static drop, cells          0.71% VDD, 1.10%    the same
                            VSS
static drop, sensor pins    0.91% VDD, 0.82%    the same
                            VSS
power, leakage apart        61.89 mW            61.89 mW
leakage at TT               2.4316 mW           2.4326 mW
clock latency, skew at SS   221.7 ps, 23.5 ps   the same
=========================== =================== ===================

Setup at SS is 1.1 ps lower because the port budgets' reference register,
the one nearest the mean clock arrival, changed when the mean moved by 0.006
ps; the worst path and its data and capture clock are those of release 2.0.
A level above built on release 2.0's views takes release 2.1's netlist, SPEF,
GDS and timing models; pins, outline, clock insertion and chains are
unchanged.

Timing of the spares
~~~~~~~~~~~~~~~~~~~~

The spare flops' clock pins are tied, and the sign-off command's timing group
passes on the layout with release 2.0's constraints unchanged and no
constraint file of release 2.1's own: ``constrained``, ``exceptions`` and
``clocks`` pass (design review finding 32). A plain ``check_setup`` of OpenSTA
lists the 80 spare clock pins as unclocked register pins; a later change
that reads its own timing that way should expect them. The clock tree is
release 2.0's, and the frozen comparison keeps it.

Release 2.2: forced throttle
----------------------------

Release 2.2 is release 2.1 with THROTTLE_FORCE, bit 1 of CONTROL, made in
metal alone. Firmware can hold issue at two ports per cycle without an alarm,
to cap the core's power and to exercise the throttle from the ring. The bit,
its reset and its latency are given in the interface specification (section
Throttle and the register map). Ports, pins, outline, clock insertion, the
base layers and every cell's place are release 2.1's. The change is built by
the flow's ``eco2`` stage on a copy of release 2.1's final database (``make
iq64-eco2-gds``) and signed off with ``signoff/torun_iq64_eco2.toml``
(``torun_iq64_eco2``). Its reference netlist is the derivative's source with
``eco/torun_iq64_eco2/rtl.patch`` applied, synthesized with the derivative's
script and settings; no layout is built from it. The stage and its trials are
in the record Release 2.2 forced throttle.

Forced throttle
~~~~~~~~~~~~~~~

While THROTTLE_FORCE is 1 the throttle acts exactly as while ``alarm`` is
high: the throttle register takes ``alarm`` OR the bit at every edge, the
issue ports allowed alternate between {0, 1} and {2, 3}, and THROTTLE counts
the throttled cycles. If the core carries out the CONTROL write in cycle W,
the bit is 1 from cycle W+1 and the issue ports show at most two valid
micro-ops from cycle W+4, the third cycle after the bit's first, which is the
latency from ``alarm``. The OR stands ahead of the throttle register, so the
alarm's own latency is unchanged. The bench measures 3 cycles from the bit's
first cycle for both (``bench_force_latency_cycles`` and
``bench_throttle_latency_cycles``). A core reset clears the bit, a ring reset
alone leaves it, and a core reset during a CONTROL access behaves as for
QUOTA.

Compatibility
~~~~~~~~~~~~~

Release 1.1's specification calls bits 31 to 1 of CONTROL ignored on write.
Firmware written to it that writes all ones to set QUOTA_HOLD therefore
forces the throttle on release 2.2 as well, and issue falls to two ports per
cycle until the bit is cleared. Such firmware must write 1 (or any value with
bit 1 clear) to set QUOTA_HOLD alone. On releases 2.0 and 2.1 bit 1 reads as
zero and a write of it has no effect.

Spares used
~~~~~~~~~~~

The change uses eight spares of two clusters; every other spare keeps its
ties, and the cluster table above lists the cells in use.

=========================== ================= ===========================================
Spare                       Place (um)        Role
=========================== ================= ===========================================
``spare_c00_r03_flop``      11.502, 55.890    THROTTLE_FORCE
``spare_c00_r03_nor2``      12.042, 54.810    ``write_data[1]`` gated by the core reset
``spare_c00_r03_ao22``      11.394, 56.160    next state on a CONTROL write or reset
``spare_c00_r03_inv_b``     11.610, 56.430    the bit from QN to the logic
``spare_c00_r03_inv_a``     12.690, 55.350    scan inverter ahead of QUOTA_HOLD
``spare_c00_r03_aoi22``     12.150, 55.350    read data bit 1 at 0x07
``spare_c00_r03_inv_mux``   11.232, 56.160    read data bit 1, inverted back
``spare_c03_r03_or2``       72.630, 56.430    ``alarm`` OR THROTTLE_FORCE
=========================== ================= ===========================================

Cluster c00_r03 stands by the core-domain registers in the west band, next to
QUOTA_HOLD. The OR comes from cluster c03_r03 by the throttle register's
input gate, which stands beside the sensor, 78 um west of the register, so the
``alarm`` net stays short. No net needed a spare buffer: the longest changed
net is THROTTLE_FORCE itself, 64.7 um with a slew of 96.6 ps at SS in the
stage's own timing.

The flop keeps the bit in true polarity, and ``inv_b`` gives it to the logic.
Its clock is ``clknet_leaf_61_clk``, an ungated leaf of ``clk`` that drives
QUOTA_HOLD and 23 other registers of the register and quota units. It stands
in scan chain 4 just ahead of QUOTA_HOLD, and ``inv_a`` after its QN keeps the
chain non-inverting, so chain 4 has 661 flops in release 2.2 (section Scan
chains of the derivative). The spares use no ``ring_clk`` leaf and no gated
clock.

Layers
~~~~~~

The change rewires M1 to M7 and the vias V1 to V6, so it needs 13 new masks.
M8, M9, V7 and V8, which carry only the power grid, and every base layer are
release 2.1's. The sign-off command's per-layer comparison on the trial
layout, which is the release's, found changes on each of M1 to M7 and V1 to
V6 and none above, and the configuration keeps M8, M9, V7 and V8 frozen. 22
nets were routed again: the 21 whose pins changed and one neighbour that the
router moved.

Spare distance
~~~~~~~~~~~~~~

With cluster c00_r03 in use, the worst distance from a cell of the logic to a
complete cluster is 25.38 um, at the west edge beside the used cluster
(``input586`` at 2.46, 56.02 um, nearest to ``spare_c00_r02``). The next
change starts from this figure and from 78 complete clusters. The 25 um limit
applies to release 2.1's layout, where the worst is 18.52 um.

Figures against release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off runs of releases 2.1 and 2.2 in the same ``make signoff``
(record Whole sign-off, section Release 2.2):

======================== ============== ============== =====================
Figure                   Release 2.1    Release 2.2    Bound
======================== ============== ============== =====================
setup, func, SS          +4.70 ps       +6.39 ps       3 ps
setup, func, TT and FF   +101.48,       +100.62,       3 ps
                         +145.35 ps     +145.11 ps
hold, func, SS, TT, FF   +25.36, +19.00 as 2.1         3 ps
                         +12.34 ps
setup, shift, SS         +234.72 ps     +234.30 ps     3 ps
hold, shift, FF          +12.34 ps      +12.34 ps      3 ps
worst slew               250.0 ps       250.0 ps       5 ps
power                    64.326 mW      64.328 mW      0.5% without leakage
leakage                  2.433 mW       2.433 mW       0 to +5%
static drop, VDD         1.14%, 0.71%,  as 2.1         0.05 points
(macros, cells, sensor)  0.91%
static drop, VSS         1.81%, 1.10%,  as 2.1         0.05 points
(macros, cells, sensor)  0.82%
======================== ============== ============== =====================

Every figure stays within its bound. The worst setup path at each corner is
release 2.1's (``load_wake_tag`` to the entry array's match registers), with
the same data path; the input paths start from the register nearest the mean
clock arrival, and the new sink moved that mean by 0.006 ps at SS, enough to
change the register (at SS from ``u_dispatch.candidate_valid[3]``, 240.8 ps,
to ``u_issue.g_port[3].payload_q[10]``, 239.1 ps), so every input path at SS
starts 1.7 ps earlier. The shift mode's worst path (ring request address to
a quota register) is 0.4 ps slower from the extraction of wires beside those
routed again.

The paths that the change explains are shown with no bound and judged by the
sign-off timing: the grown chain's new scan connection from the spare flop to
QUOTA_HOLD has +1,017 ps of setup and the one into the spare flop +17.5 ps of
hold at FF; the flop's own data path +49.4 ps of hold at FF; the paths into
``read_value[1]`` +199.5 ps of setup at SS; and the skew of
``clknet_leaf_61_clk`` grew from 0.69 to 0.86 ps at FF with its new sink.
