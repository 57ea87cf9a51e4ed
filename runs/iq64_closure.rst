Derivative torun_iq64: closure
==============================

The first full pass of ``torun_iq64`` (commit 3c9036b, record Derivative
torun_iq64) ended open on three items: setup at SS in the functional mode
(-1.8 ps on seven load-wakeup ends), the slew at nine scan enable pins, and
one load input without its port buffer. Closure changed the flow only. The
RTL, the outline, the constraints and the releases' layouts are as they were.

============================ ==================================== =========
Item                         Fix                                  Commit
============================ ==================================== =========
port buffers                 repairs keep every port's buffer     7c8ed56,
                                                                  ebcb289
scan enable slew             the ECO stage sizes each first-level ebcb289
                             scan enable driver for its wire
setup at SS                  the clock tree is built of SLVT      4066251
                             buffers
============================ ==================================== =========

Where the clock tree lost the 18.8 ps
-------------------------------------

A port budget counts from the registers' mean clock arrival. The constraints
take it from the register nearest the mean (``-reference_pin``), so once the
tree is built an input path is launched at that register's late arrival and
captured at the endpoint's early arrival, with no common clock path to
credit. The placement times the same path with an ideal clock and sees none
of this. The loss is therefore the spread between the late and the early
arrival of two registers near the mean, which the cell derate of 5% each way
and the slower late slews make about 16% of the insertion delay. It is not
skew. The capture flops of the failing paths arrive within 6 ps of the mean,
well inside the 30 ps that the sign-off clock rule allows, and no hold buffer
or displaced predecoder cell lies on the paths.

On the first pass's tree (3c9036b, estimate at the placement's parasitics),
the reference register's late arrival was 281.3 ps and the capture flop's
early arrival 234.6 ps, a spread of 46.7 ps at a mean of 259.1 ps. The
repair after the tree won back about 28 ps of it, which left the 18.8 ps. A
repair of the tree for useful skew (``repair_clock_tree -useful_skew 40``)
was taken back by the tool with nothing gained, and a later clock on the
high nibble-match flops alone moved the estimate from -17.3 to -16.9 ps,
because low nibble-match flops fail as well.

The same spread on the tree of the first closure run below (T1), in the
estimate after the repair of the clock tree stage:

.. code-block:: text

   launch, reference register
     1    1.5   27.4   34.3  209.9 ^ u_entry_array.g_entry[36].u_static_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    11   11.5   29.2   38.3  284.5 ^ clkbuf_leaf_1__008208_/Y (BUFx6f_ASAP7_75t_L)
                29.4    1.4  286.0 ^ u_entry_array.g_entry[36].bank_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      765.0 1051.0 v input external delay
   capture
    21   11.7   28.7   28.9 1419.1 ^ clkbuf_leaf_80_clk/Y (BUFx6f_ASAP7_75t_L)
                28.8    0.6 1419.7 ^ u_entry_array.high_match[176]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -35.0 1384.7   clock uncertainty
                        0.0 1384.7   clock reconvergence pessimism
                              -4.5   slack (VIOLATED)

The registers' mean was 264.6 ps there, and the capture flop 0.8 ps before
it. Since the spread grows with the insertion delay, the fix shortens the
tree rather than skewing it.

Closure runs
------------

Each run below changed one thing against the one before it and was judged
at the clock tree or after global routing. The flow's figures are at the
slow corner with the flow's own extraction, the sign-off figures at SS in
the functional mode with sign-off's extraction.

========================== ========= ========= ========= ========= =========
Figure                     3c9036b   T1        T2        T3        T3, ECO
========================== ========= ========= ========= ========= =========
placement WNS              +4.1 ps   +4.9 ps   -7.8 ps   +4.9 ps
clock tree WNS             -14.7 ps  -4.2 ps   -9.6 ps   -0.8 ps
clock tree TNS             -1.21 ns  -0.079 ns -0.141 ns -0.001 ns
global route WNS           -22.6 ps  +1.2 ps   stopped   -2.2 ps
detailed route WNS         -6.4 ps   +0.3 ps             +0.5 ps
ECO stage WNS              -4.5 ps   failed              +1.2 ps   +3.6 ps
sign-off setup, SS         -1.8 ps   +0.7 ps             not run   +5.8 ps
sign-off hold, FF          +12.4 ps  +12.0 ps                      +12.3 ps
registers' mean, SS        259.1 ps  264.6 ps  275.3 ps  221.5 ps
========================== ========= ========= ========= ========= =========

T1, port buffers kept (commits 7c8ed56 and ebcb289)
   The router's repairs are told to keep every port's buffer, by an option
   stored in the database before global placement, so that no repair stage
   can take an input's buffer out again. Only the derivative sets it. With
   the buffers in place the repair after the tree lost far less, and global
   routing met timing. The sign-off of its routed layout before the ECO
   stage (``--only slack,electrical``) passed setup at +0.7 ps and the
   port-buffer item. The slew at the scan enable pins passed by 0.4 ps
   (``u_entry_array.g_entry[45].u_static_gate.u_icg/SE``, 0.3196 ns), since
   that layout had no scan enable sizing yet. The ECO stage then found -0.66
   ps in its own extraction, repaired for its 5 ps margin, ended at -1.63 ps
   and stopped on its guard (``timing is worse than before the change``).
   A result that hangs on fractions of a picosecond is no closure.

T2, port budgets charged at the placement (not kept)
   Setup repair at the placement charged every ``clk`` port budget with the
   spread measured on T1's tree (42 ps), to reach the tree with that margin
   in hand. The load wakeup placed at +17.7 ps, but the repair spent its
   effort there and the dispatch path ``u_dispatch.dq_valid`` to
   ``candidate_index`` fell to -7.8 ps. After the tree the design was at
   -9.6 ps, worse than T1, and the run was stopped at global routing.

T3, a clock tree of SLVT buffers (commit 4066251)
   The tree builder takes SLVT buffers for the derivative in place of the
   release's LVT ones (``CTS_VT = SL``). The registers' mean arrival at SS
   fell from 264.6 to 221.5 ps. At sign-off the spread on the worst path fell
   from 38.4 ps (T1, reference 288.0 ps late against capture 249.6 ps early)
   to 31.5 ps (239.6 against 208.1). The tree stage ended at -0.8 ps with a
   TNS of -1.1 ps, and the ECO stage mended the rest in its own extraction.
   Its 880 clock buffers are SLVT cells, about 0.9% of the cells, and the
   share stays under the limit (below).

Two trials of useful skew at the ECO stage, on the first pass's routed
layout, were not kept either. A later clock on 162 nibble-match flops through
29 leaf buffers, where their own paths kept 30 ps, moved the ECO stage from
-4.53 to -1.80 ps (TNS -33.3 to -7.2 ps) and did not close. Applied in every
round with a smaller reserve, it ended at -9.94 ps and the stage's guard
stopped it, because each inserted buffer delayed the flops by more than
their launch paths could give.

Load wakeup and cancel at sign-off
----------------------------------

The 376 ps from the load pins (1,176 ps less 35 ps of uncertainty and the
765 ps input delay) split on the worst path of each, placed (T3, whose
placement is T1's byte for byte) and routed (T3 after the ECO stage). The
routed wakeup path is sign-off's own (``timing/func/SS/setup.rpt``). Sign-off
lists no cancel path among its worst, so the routed cancel path was timed
with sign-off's SS parasitics in a session of the router's timer, whose
reference register (``u_entry_array.high_match[202]``, 234.3 ps late) is
5.3 ps earlier than sign-off's. Routed figures carry the clock spread, which
the placed ones, with an ideal clock, don't. The trunk is the first buffering
level after the predecoded gate (or the cancel gates) and the branch the
levels after it, an inverter pair counting as one level.

============================ ========== ========== ========== ==========
Segment                      Wakeup,    Wakeup,    Cancel,    Cancel,
                             placed     routed     placed     routed
============================ ========== ========== ========== ==========
pin and input buffer         27.9 ps    26.7 ps    29.7 ps    27.3 ps
predecode, or cancel gates   98.5 ps    104.1 ps   97.8 ps    90.6 ps
trunk                        27.0 ps    38.5 ps    38.9 ps    42.2 ps
branch                       63.5 ps    54.4 ps    49.7 ps    46.9 ps
source multiplexer, gating   130.0 ps   98.2 ps    112.4 ps   97.8 ps
flop setup                   24.2 ps    16.8 ps    42.4 ps    27.9 ps
total from the pin           371.1 ps   338.7 ps   370.9 ps   332.7 ps
clock spread                 none       31.5 ps    none       28.8 ps
slack                        +4.9 ps    +5.8 ps    +5.1 ps    +14.5 ps
============================ ========== ========== ========== ==========

The placed wakeup path runs from ``load_wake_tag[12]`` to
``u_entry_array.high_match[195]`` and the routed one to ``high_match[171]``.
The placed cancel path runs from ``load_cancel[0]`` to
``u_entry_array.zombie[51]`` and the routed one from ``load_cancel[1]`` to
``u_entry_array.valid[53]``. With sign-off's reference register the routed
cancel path would keep about +9.2 ps. The repairs after the tree shortened
the source multiplexers and the flops' setup by about 40 ps on the wakeup,
which pays for the spread.

Scan enable slew
----------------

The first-level scan enable clusters are formed at the first global placement
and keep their buffers from repair, so a cluster spreads as its flops move.
The ECO stage now sizes each first-level driver, up from BUFx4, until its
worst load sees under 270 ps at SS in the flow's extraction (the
specification's 320 ps less a margin for sign-off's extraction). It lifts the
don't-touch mark for the swap alone. On T3 it sized four drivers:

.. code-block:: text

   scan enable drivers resized 4
     scan_en_l0_202_buf BUFx4_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R, 291.7 -> 239.5 ps
     scan_en_l0_255_buf BUFx4_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R, 279.5 -> 226.7 ps
     scan_en_l0_271_buf BUFx4_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R, 308.6 -> 250.1 ps
     scan_en_l0_276_buf BUFx4_ASAP7_75t_R -> BUFx6f_ASAP7_75t_R, 271.5 -> 217.0 ps

=================== ============================ ============================
Figure              Before                       After
=================== ============================ ============================
worst cluster       ``scan_en_l0_271``, 24       ``scan_en_l0_274``, 24
                    loads, 92.7 x 48.1 um        loads, 101.0 x 52.6 um
driver              BUFx4                        BUFx4
worst slew, flow    308.6 ps                     257.5 ps
worst slew,         333 ps (first pass), 319.6   249.6 ps (T3)
sign-off            ps (T1)
=================== ============================ ============================

The release's drivers stay as they are, since none of its loads sees more
than 253 ps in the flow's extraction, and its final DEFs keep their digests.

Threshold mix
-------------

The SLVT share is 23.9% after placement and 25.7% of 93,614 cells on the
final layout of T3, against the specification's 28%
(``scripts/check_vt_mix.tcl``).

Whole sign-off of T3
--------------------

The layout of T3 then passed every check of the sign-off command with the
release bars (``signoff run signoff/torun_iq64.toml --release -j 4``, 4,910 s
on a machine shared with other runs): ``SIGNOFF PASS torun_iq64: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``.

===== ====== ========= ========
Mode  Corner Setup WNS Hold WNS
===== ====== ========= ========
func  SS     +5.8 ps   +25.4 ps
func  TT     +101.2 ps +19.0 ps
func  FF     +144.5 ps +12.3 ps
shift SS     +234.7 ps +25.4 ps
shift TT     +531.4 ps +19.0 ps
shift FF     +691.1 ps +12.3 ps
===== ====== ========= ========

Clock skew is 23.5 ps and port skew 12.6 ps, against 23.9 and 14.7 ps in the
first pass. The registers' mean clock arrival is 221.7 ps at SS, 165.7 ps at
TT and 135.5 ps at FF. The worst slew is 0.2496 ns at SS on
``u_entry_array.g_entry[55].u_static_gate.u_icg/SE``, and no port meets
logic without its buffer. The static drop at the payload macros is 7.94 mV
(1.14%) on VDD and 12.7 mV (1.81%) on VSS, as in the first pass, and the
power of the sustained workload is 64.3 mW, of which the macros take 40.6 mW.
The mutant check caught 27 of 30 and 20 of 20 with the three survivors of
the first pass, which ``make iq64-mutants`` proves to change no output
(record Mutants and coverage). The deck ran on 55 of the die's 273 windows,
as before.

Landing run
-----------

``make signoff`` from a clean checkout of 8c239b2 rebuilt the derivative
from an empty build folder to the same final DEF (sha256 4d988c34..., release
2.0's digest) beside both releases, and its recorded sign-off ended in
``SIGNOFF PASS torun_iq64: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` with every figure of T3. The record check
is not applicable in a recorded run. The own steps on its layout passed:
floorplan, clock report, threshold mix on the placed and final layouts, scan
shift and reset simulation of the final netlist, the proofs of the surviving
mutants, the views with their read-back check, and the timing models against
the port budgets (record Whole sign-off, section Release 2.0). The bench now
prints a throttle latency of 3 in every alarm run, on the RTL and on both
netlists.

Wall times
----------

=================================================== ===========
Run                                                 Time
=================================================== ===========
T1, flow from synthesis to the ECO stage, 8 threads 9.5 min
T1, sign-off of slack and electrical, four jobs     17.2 min
T3, flow from the placement to GDS, 8 threads       7.5 min
T3, sign-off of slack and electrical, four jobs     19.1 min
T3, whole sign-off with the release bars, four      81.8 min
jobs, on a shared machine
derivative from an empty build folder, 8 threads    10.6 min
``make signoff`` of 8c239b2, all three              136.2 min
release run of 8c239b2, four jobs                   95.8 min
CI of 8c239b2, beside ``make signoff``              26.0 min
CI of 945aaf4, beside the release run               27.2 min
=================================================== ===========
