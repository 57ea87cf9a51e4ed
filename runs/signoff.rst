Whole sign-off
==============

First run
---------

The first whole run of the sign-off command, ``signoff run
signoff/torun_iq.toml -j 8``, read the routed layout of commit c211930. It
took about 25 minutes on eight cores and ended:

.. code-block:: text

   ERROR ir           0 of 2 items passed, 834 s
           error drop/VDD: power.sources: ['M9', 184.36, 20.0] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 178.96, 60.0] lies on no wire of VSS
   FAIL  drc          3 of 4 items passed, 930 s
           fail rule/V6.S.1-2-3: 636 of 'Min. spacing between V6 : 45nm' at (20.36, 91.50) ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL torun_iq (not signed off): 26 passed; failed: ir, drc, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, structure, equiv, rtl, crossings, placement, macros, grid, routing,
power, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions and goals. ASAP7 has no antenna rules, and the deck ran on 46 of
the die's 228 windows. The power of the sustained workload was 85.9 mW, of
which 67.4 mW is the sixteen payload macros (their Liberty's clock-pin energy
and the specification's 1.2 mW each) and 2.3 mW leakage.

Causes and fixes:

* The bump sources of the configuration had been placed for the 64-entry die,
  which was 203 um wide. On the 181 um die of 48 entries two of them lie beyond
  the last M9 strap of their net. The sources now sit on the M9 straps of the
  present die (commit 023b7aa), and the bump whose pad covers no strap of its
  net is left out.
* The M6-M7 via arrays of the power grid put their V6 cuts 34 nm apart, under
  the deck's 45 nm. The grid script now gives that connection a cut pitch of
  0.34 x 0.08 um (commit 023b7aa), and the layout was built again from the
  floorplan.
* ``runs/signoff.csv`` did not exist yet. The second run writes it.

Second run
----------

With both fixes, the layout was built again from the floorplan and the whole
run repeated with ``--record`` (commit 023b7aa). It ended:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 352 s
           fail setup/func/SS: -0.001057 ns (at least 0), load_wake_tag[8] to
           u_entry_array.low_match[17]$_DFF_P_/D; 2 of 12204 endpoints miss, by 0.001107 ns in all
   OPEN  ir           0 of 2 items passed, 903 s
           fail drop/VDD: 10.649 % (at most 2), 74.5 mV at u_payload.g_bank[2].g_port[2].u_ram.u_macro
           fail drop/VSS: 12.355 % (at most 2), 86.5 mV at u_payload.g_bank[0].g_port[0].u_ram.u_macro
   FAIL  drc          3 of 4 items passed, 979 s
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row ... remove the row
   SIGNOFF FAIL torun_iq (not signed off): 25 passed; failed: drc, slack; open: ir

The V6 spacing markers are gone, and the pending row that named them has been
removed. The new grid moved the placement a little, and two load-wakeup ends
now miss setup by about 1 ps, where the first layout passed by 0.4 ps. The drop
was computed for the first time:

============================== ============== ==============
Worst static drop (TT, 0.7 V)  VDD            VSS
============================== ============== ==============
payload macros                 74.5 mV, 10.6% 86.5 mV, 12.4%
standard cells                 57.5 mV, 8.2%  68.8 mV, 9.8%
droop sensor pins              25.6 mV, 3.7%  26.1 mV, 3.7%
============================== ============== ==============

The worst cells lie just above the southern row of bumps (y about 21 um) and
the worst macros in the south band below it, so the current from the bumps
does not spread through the grid as designed. That is review findings 9, 10
and 12, and it is open. The power of the workload was 85.9 mW, 67.4 mW of it in
the payload macros.

Worst slack at each corner, from the same run:

========== ================================ ================================
Corner     Setup (func)                     Hold (func)
========== ================================ ================================
SS         -1.1 ps, load wakeup             +33.3 ps, quota register scan path
TT         +96.5 ps, load wakeup            +20.7 ps, quota register scan path
FF         +147.6 ps, load wakeup           +13.9 ps, nibble-match scan path
========== ================================ ================================

Clock skew was 28.2 ps and port skew 13.4 ps. The sign-off command wrote the
figures of this run to ``runs/signoff.csv``. Not checked: the deck ran on 46 of
228 windows, and metal density was not judged.

Third run: the new power grid
-----------------------------

With the grid of record Power grid (commit ec941e3), the layout was built again
from the floorplan and the whole run repeated (``--out build/signoff/grid1``).
It ended:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 323 s
           fail setup/func/SS: -0.002335 ns (at least 0), load_wake_tag[8] to
           u_entry_array.low_match[147]$_DFF_P_/D; 4 of 12204 endpoints miss
   OPEN  ir           0 of 2 items passed, 1014 s
           fail drop/VDD: 2.0879 % (at most 2), 14.6 mV at u_payload.g_bank[2].g_port[2].u_ram.u_macro
           fail drop/VSS: 3.0761 % (at most 2), 21.5 mV at u_payload.g_bank[0].g_port[0].u_ram.u_macro
   SIGNOFF OPEN torun_iq (not signed off): 27 passed; open: ir, slack

DRC (outside the stock rules), LVS and routing passed with the 2 um M8 and M9
straps and the denser macro grids.

Fourth run: ECO stage and threshold flavours
--------------------------------------------

The ECO stage and the two flow changes of record Timing closure after
routing (commit 0f3bfe5) gave a layout that the ECO found nothing to repair
on. The whole run (``--out build/signoff/run3``, with ``--record``) passed
setup at every corner (+17.4 ps at SS) and hold (+12.8 ps at FF), and failed
a new check:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed, 382 s
           fail slew/func/SS: 71 pins over; worst scan_en_l0_220_buf/A 0.3818 ns (at most 0.32)

All 71 pins were inputs of the first level of the ``scan_en`` tree, driven by
BUFx4 cells with 24 loads each. Before the change to ``scan_en``'s budget its
timing had kept the tree compact. The upper levels now have BUFx12f cells with
fewer loads (commits df49520 and 217e3fa).

make signoff from a clean checkout
----------------------------------

``make signoff`` was run twice from a fresh clone on eight cores. On commit
038dce7 it took 2,068 s and failed the sign-off run on the slew of four
``scan_en`` level 1 inputs (0.342 ns against 0.32 ns). The scan_en tree was
changed once more (commit 217e3fa), and the second run took 2,456 s, of which
208 s built the layout from synthesis to the GDS after the ECO and 2,105 s
went to the sign-off run, most of it in the clock and constraint checks of
the shift mode at SS. It printed:

.. code-block:: text

   PASS layout (208 s)
   PASS signoff (2105 s)
   ...
   OPEN  ir           0 of 2 items passed, 1136 s
           fail drop/VDD: 2.0954 % (at most 2), 14.7 mV at u_payload.g_bank[2].g_port[2].u_ram.u_macro
           fail drop/VSS: 3.0756 % (at most 2), 21.5 mV at u_payload.g_bank[0].g_port[0].u_ram.u_macro
   SIGNOFF OPEN torun_iq (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS sensor_views (1 s)
   PASS floorplan (8 s)
   PASS clock_report (117 s)
   PASS vt_mix (3 s)
   PASS vt_mix_final (7 s)
   PASS scan_shift (3 s)
   PASS reset_sim (0 s)
   PASS bench_sizes (4 s)
   10 passed, 0 failed

Every check of the sign-off command passed but ``ir``, which stays open in
``signoff/pending`` (record Power grid). The target counted the sign-off
step as passed because the command exits with 0 while its only misses are
listed as pending. ``scripts/signoff_all.sh`` now adds a step that passes only
on ``SIGNOFF PASS``, so that the same run would print "10 passed, 1 failed".
That step was seen to fail on this run's log and pass on a log that ends in
``SIGNOFF PASS``. The target was not run again after that change. The run
wrote its figures to ``runs/signoff.csv``.

Its DEF is identical to that of the build in the working tree of the same
commit. Worst slack at each corner, from this run:

========== ================================= ==================================
Corner     Setup (func)                      Hold (func)
========== ================================= ==================================
SS         +23.0 ps, load wakeup             +36.7 ps, quota to peak register
TT         +117.5 ps, load wakeup            +22.1 ps, nibble-match scan path
FF         +164.7 ps, load wakeup            +13.0 ps, nibble match to ready
========== ================================= ==================================

TNS is zero at every corner, in both modes. Shift mode's worst setup is
+403.6 ps at SS, and its hold equals the functional figures. The worst
load-wakeup path (review finding 11) at SS:

.. code-block:: text

   Startpoint: load_wake_tag[3] (input port clocked by clk)
   Endpoint: u_entry_array.low_match[12]$_DFF_P_
                                 0.7650    1.0534 ^ input external delay
                                           1.3510   data arrival time
                                -0.0156    1.3740   library setup time
                                           1.3740   data required time
                                           0.0230   slack (MET)

Static drop at the worst points, from ``ir/NET.voltage.csv`` of this run
(review findings 9, 10 and 12):

============================== ============== ==============
Worst static drop (TT, 0.7 V)  VDD            VSS
============================== ============== ==============
payload macros                 14.7 mV, 2.10% 21.5 mV, 3.08%
standard cells                 7.8 mV, 1.11%  12.9 mV, 1.84%
droop sensor pins              5.1 mV, 0.73%  7.9 mV, 1.13%
============================== ============== ==============

The worst VDD macro is ``u_payload.g_bank[2].g_port[2]`` at x = 134.6 um,
between the VDD bumps at 100 and 180 um. The worst VSS macro is
``u_payload.g_bank[0].g_port[0]`` in the south-west corner. Clock skew was
28.2 ps and port skew 11.6 ps. The power of the workload was 85.8 mW, 67.4 mW
of it in the payload macros. Not checked: the deck ran on 46 of 228 windows,
and metal density was not judged.

The routed layout of this commit was drawn as a picture of its signal wires
with the power grid hidden. From release 2.0 on, the repository keeps a
placement view of each level instead (``runs/torun_iq_layout.png``, ``make
picture``).


Closure of the static drop
--------------------------

Three whole runs followed the port-class write enables (commit a7a7fab) and
the new macro grids (record Power grid, second round), each ``make signoff``
from a fresh clone on eight cores.

The first, on c2da737, took about 1,900 s and passed every check but one:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1072 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 20729 (at most 20539)
   SIGNOFF FAIL torun_iq (not signed off): 27 passed; failed: goals; ...
   FAIL floorplan (6 s)

The floorplan still sized the die from the synthesized area at 48%, and the
64 copy-select flops of a7a7fab had grown it to 181.926 x 113.940 um, past the
outline frozen at d1cd821. The floorplan now keeps the frozen 181.116 x
113.400 um and reports the computed size beside it (48.4% of the frozen core).
The project's floorplan check also failed: its trace of scan chain 1 stopped
at a clock inverter (``CKINVDCx20``) that placement repair had put on the
chain, although the scan shift simulation of the final netlist passed through
it. The trace now follows clock inverters. The two layouts that the partial
runs pir1 and pir2 of record Power grid measured had the same grown die.

The second, on 1752a22, took 1,947 s and ended in ``SIGNOFF PASS torun_iq: 28
passed``, with the project's 14 checks passing (views and their read-back
check included). It showed mutant 22 surviving (26 of 30, above the bar of 85%),
which the ``credits`` run now catches (record Mutants and coverage). The third
run, on e17d88d, is the one that the README cites. It took 1,824 s, of which
254 s built the layout, and printed:

.. code-block:: text

   PASS layout (254 s)
   PASS  ir           2 of 2 items passed, 894 s
   PASS  mutants      3 of 3 items passed, 952 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS torun_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS signoff_verdict (0 s)
   ...
   PASS views (44 s)
   PASS check_views (26 s)
   PASS liberty_budget (1 s)
   14 passed, 0 failed

Its DEF is identical to that of 1752a22, since only the testbench changed,
and the ECO stage touched no net (flow setup slack at SS +16.9 ps before and
after). The run wrote its figures to ``runs/signoff.csv``.

Worst slack at each corner of the final layout (e17d88d; the layout equals that
of 1752a22):

========== ================================= ==================================
Corner     Setup (func)                      Hold (func)
========== ================================= ==================================
SS         +17.4 ps, load wakeup             +32.9 ps, issue register scan path
TT         +115.5 ps, load wakeup            +20.0 ps, issue register scan path
FF         +164.9 ps, load cancel            +12.7 ps, ring node scan input
========== ================================= ==================================

TNS is zero at every corner, in both modes. Shift mode's worst setup is
+306.4 ps at SS, and its hold equals the functional figures. Clock skew was
27.3 ps and port skew 9.5 ps; the clock report put the port registers within
9.9 ps and the macro clock pins within 15.9 ps of the registers' mean at SS,
against 58.8 ps.

Static drop at the worst points, from ``ir/NET.voltage.csv``:

============================== ============== ============== ============== ==============
Worst static drop (TT, 0.7 V)  VDD, 217e3fa   VSS, 217e3fa   VDD, final     VSS, final
============================== ============== ============== ============== ==============
payload macros                 14.7 mV, 2.10% 21.5 mV, 3.08% 8.1 mV, 1.15%  12.7 mV, 1.82%
standard cells                 7.8 mV, 1.11%  12.9 mV, 1.84% 4.8 mV, 0.68%  7.8 mV, 1.12%
droop sensor pins              5.1 mV, 0.73%  7.9 mV, 1.13%  5.1 mV, 0.73%  7.4 mV, 1.06%
============================== ============== ============== ============== ==============

The worst VDD macro is ``u_payload.g_bank[2].g_port[2]`` and the worst VSS
macro ``u_payload.g_bank[0].g_port[0]`` in the south-west corner. The power
of the workload was 59.0 mW, 40.6 mW of it in the payload macros and the
sensor. Utilization was 48.2% at the floorplan and 54.5% routed, 20.0% of the
67,940 cells were SLVT, and the die was 181.116 x 113.400 um (20,538.6 um2).
Not checked: the deck ran on 46 of 228 windows, and metal density was not
judged.

The routed layout of this commit was drawn as a picture of its signal wires
with the power grid hidden. From release 2.0 on, the repository keeps a
placement view of each level instead (``runs/torun_iq_layout.png``, ``make
picture``).

Release run
-----------

After ``make signoff`` of e17d88d, the release run ``signoff run
signoff/torun_iq.toml --release -j 8`` ran in the same fresh clone on the
layout that the target had built. It took 1,417 s and printed:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 982 s
   PASS  mutants      3 of 3 items passed, 1062 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS torun_iq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing is listed as pending, the configuration has no extra bench and no
fault of its own, and the record check compared the run's figures with those
that ``make signoff`` had just written to ``runs/signoff.csv`` (the file
committed beside this record). Its figures equal those of the ``make
signoff`` run.

Release 1.1
-----------

``make signoff`` now rebuilds release 1.0, builds the functional ECO of
release 1.1 on its database, runs the sign-off command with ``--record`` on
both configurations, and runs the own checks on both final layouts (record
Release 1.1 functional ECO).

The first run, from a clean checkout of 9d6d6e0, took 3,707 s. Release 1.0's
final DEF came out byte for byte equal to that of e17d88d, and the ECO's
equal to that of the trial run. Both configurations passed:

.. code-block:: text

   SIGNOFF PASS torun_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torun_iq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed on both layouts but one: ``make bench-sizes``
compiled without the payload macro's model (``no module ... named
fakeregfile_32x46``), because its file list read the macros from
``signoff/torun_iq.toml``, whose sections had moved into
``signoff/torun_iq.common.toml`` for the two configurations to share. The
list now follows the includes and fails if it finds no macro (c93a7c9).

The second run, from a clean checkout of bc1944d, passed every step in
3,551 s: the layout of release 1.0 (275 s) and of the ECO (79 s), the sign-off
of ``torun_iq`` (1,392 s) and of ``torun_iq_eco1`` (1,344 s), and the own
checks of both layouts. Both DEFs equal those of the first run. The ECO
configuration's run ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 270 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  rtl          7 of 7 items passed, 699 s
           note: not a full proof: 63 of 18989 compare points rest on 20000 random cycles (u_credit.remaining_bank[0], ...)
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  mutants      3 of 3 items passed, 1116 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS torun_iq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of the first run and of the trial, and are given in
the record Release 1.1 functional ECO: setup +18.4 ps at SS and hold +12.7 ps
at FF, TNS 0, static drop 1.15% (VDD) and 1.82% (VSS) at the macros, power
59.0 mW, 42 cells added and none moved, 98 nets rerouted. The release 1.0
figures equal those of e17d88d. The own checks of release 1.1 found chain 3
at 683 flops and every chain non-inverting, 20.0% of 67,982 cells SLVT, every
``u_regs`` flop on ungated ``clk``, the port registers within 9.9 ps and the
macro clock pins within 15.9 ps of the registers' mean at SS, no unknown
output after either reset, and each of the four damaged copies of the ECO
caught.

Release run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

After ``make signoff`` of bc1944d, the release run ``signoff run
signoff/torun_iq_eco1.toml --release -j 8`` ran in the same fresh clone on
the layouts that the target had built. It took 1,304 s and printed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 270 s
   PASS  mutants      3 of 3 items passed, 1111 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS torun_iq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is listed as pending. The record check compared the run's figures
with the rows of ``torun_iq_eco1`` that ``make signoff`` had just written to
``runs/signoff.csv`` (the file committed beside this record, with the rows of
``torun_iq`` unchanged from e17d88d). The three surviving mutants are those of
release 1.0 (record Mutants and coverage).

Derivative landing
------------------

With the derivative ``torun_iq64`` added beside the releases, ``make
signoff`` ran from a clean checkout of 3de5b92 and passed all 25 steps in
3,828 s, while ``make iq64-signoff`` built and signed off the derivative in
the same checkout (record Derivative torun_iq64):

.. code-block:: text

   PASS digests (0 s)
   PASS digests_faults (1 s)
   SIGNOFF PASS torun_iq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torun_iq_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   25 passed, 0 failed

The rebuilt final DEFs of releases 1.0 and 1.1 equal the digests committed
in ``runs/release_defs.sha256``, and every figure of both configurations
equals that of bc1944d (the rows of ``runs/signoff.csv`` are unchanged). The
lock check was not applicable in either run, because the clone had no locked
files beside it when the runs began.

Both targets ran again from a clean checkout of 3c9036b, with the locked
files beside it. ``make signoff`` passed all 25 steps in 3,746 s:

.. code-block:: text

   PASS digests (1 s)
   SIGNOFF PASS torun_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torun_iq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   25 passed, 0 failed

``make iq64-signoff`` in the same checkout rebuilt the derivative's final
DEF byte for byte and ended in ``SIGNOFF OPEN torun_iq64 (not signed off):
26 passed; open: slack, electrical``, with its nine own steps passing in
72.6 minutes. No figure of ``runs/signoff.csv`` changed.

Release 2.0
-----------

``make signoff`` from a clean checkout of 8c239b2, with the locked files
beside it and an empty HOME, rebuilt releases 1.0 and 1.1 and the derivative
``torun_iq64``, ran the sign-off command on all three, the project's own
checks on all three layouts, and the views of release 1.1 and of the
derivative. The derivative's part ran beside the releases', on a machine that
a CI run shared for its first 26 minutes. It passed all 26 steps in
8,173 s, the derivative's fourteen counted as one:

.. code-block:: text

   PASS layout (859 s)
   PASS layout_eco1 (125 s)
   SIGNOFF PASS torun_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torun_iq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   DONE derivative, exit 0 (1490 s more)
     PASS layout (1199 s)
     PASS signoff (5793 s)
     SIGNOFF PASS torun_iq64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     PASS mutant_proofs (459 s)
     PASS views (148 s)
     PASS check_views (81 s)
     14 passed, 0 failed
   PASS derivative (0 s)
   PASS release 1.0: build/flow/results/asap7/torun_iq/eco/6_final.def is 58a51c05...
   PASS release 1.1: build/flow/results/asap7/torun_iq/eco1/6_final.def is c77b4aa7...
   PASS release 2.0: build/iq64/flow/results/asap7/torun_iq64/eco/6_final.def is 4d988c34...
   26 passed, 0 failed

The final DEFs of releases 1.0, 1.1 and 2.0 equal the digests in
``runs/release_defs.sha256``. The derivative's sign-off figures equal those
of its closure run (record Derivative torun_iq64: closure), and the bench
check printed a throttle latency of 3 in all four of its alarm runs, with the
mended testbench.

The release run ``signoff run signoff/torun_iq64.toml --release -j 4`` ran
in the same checkout into a folder of its own, started while the
derivative's recorded run was in its last checks: ``SIGNOFF PASS torun_iq64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` after 95.8 min. A
first release run, started beside the three recorded runs, was stopped when
the machine ran out of memory and the kernel killed a process of 7.3 GB. The
recorded runs went on and passed, and the release run was started again once
release 1.1's run had ended.

Release 2.1
-----------

``make signoff`` from a clean checkout of 28c4001, with the locked files
beside it and an empty HOME, rebuilt releases 1.0, 1.1, 2.0 and 2.1, ran the
sign-off command on all four configurations with ``--record``, the project's
own checks on all four layouts, and the views of releases 1.1, 2.0 and 2.1.
Release 2.1's run started once release 2.0's had ended, so that no more than
two sign-off runs shared the machine. It passed all 26 steps in 10,528 s, the
derivative's eighteen counted as one, and release 2.1's thirteen as one of
those eighteen:

.. code-block:: text

   PASS layout (361 s)
   PASS layout_eco1 (110 s)
   SIGNOFF PASS torun_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torun_iq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   DONE derivative, exit 0 (5381 s more)
     PASS layout (608 s)
     PASS spare_layout (76 s)
     PASS signoff (4647 s)
     SIGNOFF PASS torun_iq64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     DONE release 2.1, exit 0 (4428 s more)
       PASS signoff (4495 s)
       SIGNOFF PASS torun_iq64_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       PASS spares (12 s)
       PASS spares_faults (98 s)
       13 passed, 0 failed
     PASS compare (12 s)
     PASS compare_faults (25 s)
     18 passed, 0 failed
   PASS release 1.0: build/flow/results/asap7/torun_iq/eco/6_final.def is 58a51c05...
   PASS release 1.1: build/flow/results/asap7/torun_iq/eco1/6_final.def is c77b4aa7...
   PASS release 2.0: build/iq64/flow/results/asap7/torun_iq64/eco/6_final.def is 4d988c34...
   PASS release 2.1: build/iq64/flow/results/asap7/torun_iq64/spare/6_final.def is 383b14bc...
   26 passed, 0 failed

All four final DEFs equal the digests in ``runs/release_defs.sha256``;
release 2.1's is the trial layout's (record Release 2.1 spare cells).
Release 2.1's frozen comparison kept ports, pins, pin order, outline,
placement, clock tree, logic and netlist (9 of 9 items), noting that its
exception allowed 80 changes under clock tree and logic and 1,120 under
netlist, the spare cells; its goals passed with 1,120 cells added, none moved,
removed or resized, and 437 nets routed again (at most 480).

Release 2.1 against release 2.0, both from this run (``make signoff``'s
``compare`` step, ``scripts/compare_releases.py``):

.. code-block:: text

   figure                                  2.0        2.1    change  bound
   setup func SS (ps)                     5.84       4.70     -1.14  3 ps
   hold func SS (ps)                     25.36      25.36     +0.00  3 ps
   setup func TT (ps)                   101.23     101.48     +0.25  3 ps
   hold func TT (ps)                     19.00      19.00     +0.00  3 ps
   setup func FF (ps)                   144.52     145.35     +0.83  3 ps
   hold func FF (ps)                     12.34      12.34     +0.00  3 ps
   setup shift SS (ps)                  234.72     234.72     +0.00  3 ps
   hold shift SS (ps)                    25.36      25.36     +0.00  3 ps
   setup shift TT (ps)                  531.36     531.36     +0.00  3 ps
   hold shift TT (ps)                    19.00      19.00     +0.00  3 ps
   setup shift FF (ps)                  691.07     691.07     +0.00  3 ps
   hold shift FF (ps)                    12.34      12.34     +0.00  3 ps
   worst slew (ps)                      249.60     250.00     +0.40  5 ps
   power without leakage (mW)            61.89      61.89     +0.00  0.5%
   leakage (mW)                           2.43       2.43     +0.00  0 to +5%
   macro power (mW)                      40.63      40.63     +0.00  shown
   power (mW)                            64.32      64.33     +0.00  shown
   drop VDD macros (%)                    1.13       1.13     +0.00  0.05 points
   drop VDD cells (%)                     0.71       0.71     +0.00  0.05 points
   drop VDD sensor pins (%)               0.91       0.91     +0.00  0.05 points
   drop VSS macros (%)                    1.81       1.81     +0.00  0.05 points
   drop VSS cells (%)                     1.10       1.10     +0.00  0.05 points
   drop VSS sensor pins (%)               0.82       0.82     +0.00  0.05 points
   PASS compare: every figure of 2.1 within its bound of 2.0

Power was 64.3228 and 64.3260 mW, leakage 2.4316 and 2.4326 mW (+0.04%),
so the spares add 1.0 uW of leakage at TT and the rest moves by 2.2 uW. The
worst slew stays at the same scan enable pin of a clock gate in the entry
array; the electrical report prints four digits, so part of its 0.4 ps is
rounding. The one move of over 1 ps is setup at SS, from +5.84 to +4.70 ps,
as in the trial layout. Its path is release 2.0's worst, ``load_wake_tag[12]``
to ``u_entry_array.high_match[171]``, and its data path and capture clock are
the same to 0.1 ps in both reports. The difference is where the path starts:
the port budgets count from the register nearest the mean clock arrival
(``-reference_pin``), the mean moved by 0.006 ps (221.693 to 221.699 ps at
SS; no clock net is among the spares' connections, so the move can only come
from the extraction of wires that the router routed again), and the register
nearest it changed from
``u_entry_array.g_entry[47].row_q[0]`` (late arrival 239.6 ps) to
``u_dispatch.candidate_valid[3]`` (240.8 ps), so every input path starts 1.2
ps later. Hold, the shift mode, static drop and the clock skew are unchanged
to the printed digits (clock skew 23.53 ps, port skew 12.64 ps in both).

The release run ``signoff run signoff/torun_iq64_eco1.toml --release -j 8``
ran in the same checkout into a folder of its own, started when release
2.1's recorded run had ended and while its own checks and the rest of ``make
signoff`` ran: ``SIGNOFF PASS torun_iq64_eco1: 30 passed; not applicable:
antenna, rebuilt, levels, faults`` after 3,862 s (64.4 min). Its ``record``
check passed 19 of 19 items against the figures that the recorded run had
just written, and ``frozen`` 9 of 9.

Release 2.2
-----------

``make signoff`` from a clean checkout of 977e9ad, with the locked files
beside it and an empty HOME, rebuilt releases 1.0, 1.1, 2.0, 2.1 and 2.2, ran
the sign-off command on all five configurations with ``--record``, the
project's own checks on all five layouts, and the views of releases 1.1, 2.0,
2.1 and 2.2. It passed all 31 steps in 5,902 s (98.4 min), the derivative's
eighteen counted as one, release 2.2's two phases as two of those eighteen,
and release 2.1's thirteen as one:

.. code-block:: text

   PASS layout (219 s)
   PASS layout_eco1 (66 s)
   SIGNOFF PASS torun_iq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS torun_iq_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   DONE derivative, exit 0 (3137 s more)
     PASS layout (373 s)
     PASS spare_layout (48 s)
     PASS eco2_layout (69 s)
     PASS eco2 (2477 s)
       SIGNOFF PASS torun_iq64_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     PASS signoff (2437 s)
     SIGNOFF PASS torun_iq64: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     PASS mutant_proofs (198 s)
       PASS floorplan (12 s)
       PASS clock_report (121 s)
       PASS vt_mix_final (6 s)
       PASS scan_shift (11 s)
       PASS scan_shift_faults (54 s)
       PASS floorplan_faults (173 s)
       PASS reset_sim (1 s)
       PASS spares (4 s)
       PASS views (56 s)
       PASS check_views (33 s)
       PASS liberty_budget (1 s)
       11 passed, 0 failed
     PASS eco2_checks (0 s)
     18 passed, 0 failed
   DONE release 2.1, exit 0 (0 s more)
       PASS signoff (2515 s)
       SIGNOFF PASS torun_iq64_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
       13 passed, 0 failed
   PASS compare (3 s)
   PASS compare_faults (9 s)
   PASS compare_eco2 (9 s)
   PASS compare_eco2_faults (37 s)
   PASS release 1.0: build/flow/results/asap7/torun_iq/eco/6_final.def is 58a51c05...
   PASS release 1.1: build/flow/results/asap7/torun_iq/eco1/6_final.def is c77b4aa7...
   PASS release 2.0: build/iq64/flow/results/asap7/torun_iq64/eco/6_final.def is 4d988c34...
   PASS release 2.1: build/iq64/flow/results/asap7/torun_iq64/spare/6_final.def is 383b14bc...
   PASS release 2.2: build/iq64/flow/results/asap7/torun_iq64/eco2/6_final.def is da51789a...
   peak memory in use 43112 MB of 48330 MB, in 5902 s
   31 passed, 0 failed

All five final DEFs equal the digests in ``runs/release_defs.sha256``.
Release 2.2's frozen comparison against release 2.1's final layout kept
ports, pins, pin order, outline, placement, base layers, clock tree and the
wires of M8, M9, V7 and V8 (12 of 12 items, no ``frozen.except`` name
unused), noting that its exception allowed one change under the clock tree,
the used flop's clock pin. Its goals passed with no cell added, removed,
moved or resized and 22 nets routed again (at most 24). Equivalence proved
349 of 349 outputs, 7,468 of 7,468 registers' next states, 7,436 clocks and
resets and 1,703 macro inputs against the reference netlist, the spare flop,
which keeps its name, paired with ``u_regs.throttle_force`` with no setting
and no renamed cell; ``crossings`` passed 8 of
8 with the new register among the 2,633 paths qualified by the ring request.

Schedule. Each sign-off run had its thread count pinned: ``-j 8`` for
releases 1.0 and 1.1, ``-j 4`` for the derivative's three. No more than two
ran at once:

================ ========== ========== ========== =======
Run              Threads    Start      End        Time
================ ========== ========== ========== =======
torun_iq         8          13:09:32   13:28:53   1,167 s
torun_iq64_eco2  4          13:13:02   13:54:11   2,474 s
torun_iq_eco1    8          13:28:59   13:44:18   925 s
torun_iq64_eco1  4          13:44:24   14:26:11   2,515 s
torun_iq64       4          13:55:00   14:35:37   2,437 s
================ ========== ========== ========== =======

Memory in use on the whole machine, sampled every 30 s, peaked at 43.1 GB of
47.2 GB at 13:18:47, while CI of d07c3d2 ran in another clone beside the
runs of releases 1.0 and 2.2 (13:17 to 13:35). With the two sign-off runs
alone the highest sample was 39.4 GB (13:48:48, releases 2.1 and 2.2). The
derivative's layouts took 495 s, the five layouts and the releases' own
checks ran beside the sign-off runs, and the run ended 7 minutes after the
last sign-off run.

Release 2.2 against release 2.1, both from this run (``make signoff``'s
``compare_eco2`` step, ``scripts/compare_releases.py --used``):

.. code-block:: text

   figure                                  2.1        2.2    change  bound
   setup func SS (ps)                     4.70       6.39     +1.69  3 ps
   hold func SS (ps)                     25.36      25.36     +0.00  3 ps
   setup func TT (ps)                   101.48     100.62     -0.87  3 ps
   hold func TT (ps)                     19.00      19.00     +0.00  3 ps
   setup func FF (ps)                   145.35     145.11     -0.25  3 ps
   hold func FF (ps)                     12.34      12.34     +0.00  3 ps
   setup shift SS (ps)                  234.72     234.30     -0.42  3 ps
   hold shift SS (ps)                    25.36      25.36     +0.00  3 ps
   setup shift TT (ps)                  531.36     531.06     -0.30  3 ps
   hold shift TT (ps)                    19.00      19.00     +0.00  3 ps
   setup shift FF (ps)                  691.07     690.86     -0.21  3 ps
   hold shift FF (ps)                    12.34      12.34     +0.00  3 ps
   worst slew (ps)                      250.00     250.00     +0.00  5 ps
   power without leakage (mW)            61.89      61.90     +0.00  0.5%
   leakage (mW)                           2.43       2.43     +0.00  0 to +5%
   macro power (mW)                      40.63      40.63     +0.00  shown
   power (mW)                            64.33      64.33     +0.00  shown
   drop VDD macros (%)                    1.13       1.13     +0.00  0.05 points
   drop VDD cells (%)                     0.71       0.71     +0.00  0.05 points
   drop VDD sensor pins (%)               0.91       0.91     +0.00  0.05 points
   drop VSS macros (%)                    1.81       1.81     +0.00  0.05 points
   drop VSS cells (%)                     1.10       1.10     +0.00  0.05 points
   drop VSS sensor pins (%)               0.82       0.82     +0.00  0.05 points

   explained by the change: 6 endpoints in and after the used spares and 25 registers on clknet_leaf_61_clk, shown with no bound and judged by the sign-off timing
   setup func SS, grown chain (ps)           1038.49    1017.29    -21.20  after spare_c00_r03_flop, spare_c00_r03_flop/QN to u_regs.quota_hold$_SDFFE_PP0P_/SI
   setup func SS, used spares (ps)            268.26     199.53    -68.73  after spare_c00_r03_flop, u_issue.g_port[1].read_thread_q[1]$_DFF_P_/QN to u_regs.read_value[1]$_DFFE_PP_/D
   setup func SS, leaf (ps)                    71.29      72.17     +0.89  on clknet_leaf_61_clk with new sink spare_c00_r03_flop, ...
   hold func FF, grown chain (ps)              16.75      17.46     +0.71  into spare_c00_r03_flop, u_quota.quota_value[6]$_SDFFE_PP0P_/QN to spare_c00_r03_flop/SI
   hold func FF, used spares (ps)              54.26      49.36     -4.90  into spare_c00_r03_flop, spare_c00_r03_flop/QN to spare_c00_r03_flop/D
   hold func FF, leaf (ps)                     14.19      14.03     -0.16  on clknet_leaf_61_clk with new sink spare_c00_r03_flop, ...
   skew clknet_leaf_61_clk func FF (ps)         0.69       0.86     +0.16  new sink spare_c00_r03_flop
   (the same seven figures at every other corner and in the shift mode)
   PASS compare: every figure of 2.2 within its bound of 2.1

Power was 64.3260 and 64.3277 mW (+1.7 uW) and leakage 2.4326 mW in both:
the used spares leaked in release 2.1 already, and their switching is the
rest. The worst slew stays at the scan enable pin of the same clock gate in
the entry array. Release 2.2's worst setup path at every corner is release
2.1's (``load_wake_tag[12]`` to ``u_entry_array.high_match[171]`` at SS),
with the same cell delays. The port budgets count the input paths
from the register nearest the mean clock arrival (``-reference_pin``). The
new sink moved that mean from 221.699 to 221.705 ps at SS, and the register
nearest it changed from ``u_dispatch.candidate_valid[3]`` (240.8 ps) to
``u_issue.g_port[3].payload_q[10]`` (239.1 ps), so every input path at SS
starts 1.7 ps earlier; at TT and FF the reference register changed in the
same way. The shift mode's worst path, ``u_ring_node.request_address[1]`` to
``u_quota.peak_count[21]``, has the same cells; its loads moved by up to
0.04 fF where neighbouring wires were routed again, which adds 0.4 ps. Hold,
static drop and the clock and port skew (23.53 and 12.64 ps) are unchanged
to the printed digits.

The figures that the change explains are those of the six endpoints in and
after the used spares and of the 25 registers on the flop's leaf. The grown
chain's new scan connection, from the spare flop's QN through ``inv_a`` to
QUOTA_HOLD, replaced ``u_quota.quota_value[6]`` to QUOTA_HOLD; its setup is
lower by 21.2 ps at SS and over 1 ns in either mode. The paths into
``read_value[1]`` now pass the AOI22 and the inverter of the read-back and
have 199.5 ps of setup at SS. Hold into the spare flop is +17.46 ps at FF on
its scan input and +49.36 ps on its data input, and the leaf's skew grew by
0.16 ps with its 25th sink. ``compare_eco2_faults`` passed its six cases on
these two runs: the comparison fails on a figure moved beyond its bound and
on a missing figure, shows a used spare's path 20 ps lower with no bound, and
fails on the worst path outside the change 5 ps lower.

The release run ``signoff run signoff/torun_iq64_eco2.toml --release -j 4``
ran in the same checkout into a folder of its own, started at 14:27:50 when
release 2.1's recorded run had ended and beside the derivative's last
recorded run and the own checks: ``SIGNOFF PASS torun_iq64_eco2: 30 passed;
not applicable: antenna, rebuilt, levels, faults`` after 2,558 s (42.6 min).
Its ``record`` check passed 20 of 20 items against the figures that the
recorded run had just written, ``frozen`` 12 of 12 and ``goals`` 10 of 10.
Its memory was sampled only as part of the machine's while ``make signoff``
ran (30.3 GB at most, 14:27 to 14:42), so the same release run was started
again alone at -j 4, with the machine's memory in use sampled every 30 s:
``SIGNOFF PASS torun_iq64_eco2: 30 passed; not applicable: antenna,
rebuilt, levels, faults`` again after 2,599 s (43.3 min), ``record`` 20 of
20, with at most 22.8 GB of 47.2 GB in use (15:21, in the timing groups),
against 0.55 GB before it started.

