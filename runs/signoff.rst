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
