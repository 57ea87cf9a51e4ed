Mutants and coverage
====================

The first mutant run of the sign-off command on the finished bench (commit
a941e4e) caught 22 of the 30 mutants drawn over all modules (73%, the bar is
85%) and 17 of 20 in control logic (the bar is 70%). The survivors showed what
the runs did not reach: a bank holding 32 waiting micro-ops while picks leave
it, so that the per-bank row counts bind the credits; flushes over a full queue
whose indices differ in bit 6; a source woken by both load buses in one cycle
with only one bus cancelling; ties in the quota move; and a core reset that
starts just after a ring write has raised its request.

The bench gained those cases in its ``credits``, ``loads``, ``flush`` and
``resets`` runs (commit 824b9be). Each new case was seen to fail with its
mutant on.

============================== =============== ===============
Check                          a941e4e         824b9be
============================== =============== ===============
mutants, all modules           22 of 30        27 of 30
mutants, control logic         17 of 20        20 of 20
lines and branches covered     100%, 100%      100%, 100%
============================== =============== ===============

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 72 s
   PASS  bench        16 of 16 items passed, 72 s
   PASS  mutants      3 of 3 items passed, 239 s

Three survivors remain, and none of them can change an output:

* ``iq_credit.sv:219``, bit 0 of a thread's headroom inverted in the third
  round of credit visits. A visit takes a credit in that round only with a
  headroom of 3 or more, and the earlier rounds then have given at least four
  credits, the most that a cycle grants. An exhaustive run of the visit loop
  over its 9,375 input cases found no difference (the same run with the bit
  inverted in the first round finds 600).
* ``iq_payload.sv:28``, the read enable of payload copy (bank 2, port 1) stuck
  at 1. The issue register takes that copy's data only after a pick on port 1
  in bank 2, which enabled the read itself, so the extra reads never reach an
  output.
* ``iq_regs.sv:56``, a write also loads the core's read-data register. The ring
  side samples that register only at a read's acknowledge, and the read has
  loaded it again by then.

Port-class write enables
------------------------

The RTL change that writes each payload copy only for micro-ops of its port
class (commit a7a7fab) kept the figures: a run of the mutant and coverage
checks on it caught 27 of 30 and 20 of 20 with the same three survivors, and
covered 100% of lines and branches. The same draw still meets the copy's read
enable at ``iq_payload.sv:28``, and its argument above holds for the new write
enables too, since each copy is read only by its own port.

The bench changes that followed (a longer power-up reset and the extended
``resets`` run, commit 4f4132d) moved the ``credits`` run's traffic, and the
whole sign-off run of 1752a22 found a fourth survivor:

.. code-block:: text

   survivor 22 (all): rtl/iq_credit.sv:139: u_credit.left[3] stuck at 0 in
   'left[p] && read_bank[p] == 2'(t)', in the logic of u_credit.left_in_bank

The mutant stops counting a port-3 pick from bank 2 as giving back its row,
and shows only in a cycle after such a pick has brought bank 2 back to exactly
one spare row. The old traffic never had a port-3 pick leave a full bank 2.
The ``credits`` run now fills bank 2 with port-3 consumers of one held load and
lets them leave one pick at a time (commit e17d88d). With mutant 22 on, the run
fails (``credit_count is 0..0, the model expects 0..249`` in cycle 4,787), and
two new coverage checks of the run fail when the consumers land in bank 3.

================================ =============== =============== ===============
Check                            a7a7fab         1752a22         e17d88d
================================ =============== =============== ===============
mutants, all modules             27 of 30        26 of 30        27 of 30
mutants, control logic           20 of 20        20 of 20        20 of 20
lines and branches covered       100%, 100%      100%, 100%      100%, 100%
================================ =============== =============== ===============

The survivors of e17d88d are the three argued above.

Derivative torun_iq64
---------------------

The mutant check of the derivative (``signoff run signoff/torun_iq64.toml
--only mutants -j 2`` on ebcb289) caught 27 of 30 mutants over all modules
(90%, the bar is 85%) and 20 of 20 in control logic. Its own proofs of the
three survivors ran out of time, so the command still lists them as survivors.
They are the release's three, at the line numbers of the derivative's patched
copy:

.. code-block:: text

   PASS  mutants      3 of 3 items passed, 551 s
   survivor 1 (all): iq_credit.sv:219: u_credit.visit_headroom[0] inverted in
     'visit_headroom[v] >= 3'(j)', in the logic of u_credit.visit_given
   survivor 6 (all): iq_payload.sv:28: u_payload.g_bank[2].g_port[1].u_ram.read_enable stuck at 1
   survivor 8 (all): iq_regs.sv:58: u_ring_node.request_write stuck at 0 in
     '!request_write', in the logic of u_regs.read_access

None of the three can change an output under the conditions given below, so
no test can catch them and the bench is unchanged. ``make iq64-mutants``
proves each one (``tests/mutants/run.sh``). The mutant is a patch of the
derivative's copy, Yosys builds a miter of the copy and the mutant, and ABC
proves that no output of the miter can differ, with dprove or pdr, both
unbounded. Every run starts from registers at zero, as the sign-off command's
own proofs do. Each proof has a case that must fail, in which the mutant is
moved to where it reaches an output, or the environment is allowed one step
beyond the specification. Each such case ends in a counterexample.

Survivor 1 is the comparison by which visit 3 counts the earlier visits of
round 3, fed with visit 0's headroom. Round 3 gives visit 3 a credit only with
a headroom of 3 or more, and the inverted bit changes the comparison only when
visit 0's headroom is 2 or 3. Rounds 1 and 2 have then given visits 0 and 3
two credits each, which is the most that a cycle grants, so the count of
earlier visits never decides. The proof takes ``iq_credit`` at 64 entries with
every input free. The same inversion in round 1 changes ``credit_count`` in
the third cycle.

Survivor 6 makes the payload copy of bank 2 for port 1 read in every cycle. The
issue register of port 1 takes its payload only in a cycle with
``read_valid[1]``, which follows a pick on port 1. When ``read_bank[1]`` then
selects bank 2, that pick enabled the same read of the same row at the same
edge, and the writes do not depend on the read enable. Any other bank does not
select the copy. The proof takes ``iq_payload`` with its sixteen macro models
(the bench's model of ``fakeregfile_32x46``) and ``iq_issue``, with every input
free but ``scan_en``. That pin is held low, as in the functional mode and as
the sign-off's netlist runs hold it. With ``scan_en`` free, the issue register
takes the copy's output in every cycle, and the case fails in frame 5. The
kit's clock gate is modelled by its function (a latch open while the clock is
low, then an AND with the clock), because Yosys can't read the kit's model.

Survivor 8 lets a write load the core's read-data register too. The ring side
takes that register only while it sees the acknowledge of a read, and the core
raises the acknowledge only after it has performed the access, so the read has
loaded the register again by then. That argument holds only if the ring side
never takes a late acknowledge of an earlier request as a read's own. A core
reset can withdraw a request that the core still carries out as it leaves
reset, and the acknowledge of that access then reaches the ring side late. The
ring node raises its next request four ring cycles or more after the last,
because packets for this node start at least eight ring cycles apart (Register
ring, Spacing) and request in their cycles 2 to 6. By then the late
acknowledge has reached the output of the synchronizer and holds the next
request back.

The proof of survivor 8 has two parts. ``ring_node_check`` proves of
``ring_node`` alone, with packets for the node eight ring cycles apart and
every other input free, the rules by which its request rises, falls and holds
its kind, address and data, including four ring cycles or more between rises.
``ring_environment`` then drives ``iq_regs`` and its mutant from a requester
that keeps exactly those rules and is free otherwise. A step is half a core
cycle, and the ring half cycle is three or four steps, which covers the
specified 4.0 ns against 1.176 ns at every phase. Both resets are applied at
power-up, ``rst_n`` stays low for eight core cycles or more and ``ring_rst_n``
for four ring cycles or more, and the core-side inputs are free. Every output
of ``iq_regs`` must agree in every step, and the read data whenever the ring
side sees the acknowledge of a read, which is the only condition under which
``ring_node`` takes it (``ring_node.sv``, line 139). With packets seven ring
cycles apart the rule of four cycles fails in frame 10. With a requester that
may rise three ring cycles after the last, the read data differs in frame 59.
In that trace a write rises in the ring cycle in which the ring side first sees
a core reset. The core carries it out as it leaves reset, the ring side
withdraws it, and a read that rises three ring cycles later takes its late
acknowledge while the mutant's register holds the written value.

A first attempt compared two whole copies of ``ring_node`` and ``iq_regs``
under ring traffic with the spacing rules (827 latches). After ten minutes
pdr was still open at frame 93 and interpolation had left it undecided, so it
was replaced by the two parts above.

The run of ``make iq64-mutants`` on 75f0ed4 with Yosys 0.69 and its ABC took
6 minutes on one core:

============================ ============================== ====== ======== ================ =======
Case                         Change                         Engine Latches  Result           Time
============================ ============================== ====== ======== ================ =======
credit_visit                 survivor 1                     dprove 242      proved           1 s
credit_visit_round1          inversion in round 1           bmc3   242      frame 2          1 s
payload_read_enable          survivor 6                     dprove 49,274   proved           62 s
payload_read_enable_scan     survivor 6, scan_en free       bmc3   49,274   frame 5          2 s
ring_node                    rules of the ring node         pdr    117      proved           1 s
ring_node_packets7           packets 7 ring cycles apart    bmc3   117      frame 10         0 s
regs_read_access             survivor 8                     pdr    266      proved           165 s
regs_read_access_rise3       survivor 8, rises 3 apart      bmc3   266      frame 59         0 s
============================ ============================== ====== ======== ================ =======

.. code-block:: text

   credit_visit            Networks are equivalent.  Time =     0.63 sec
   payload_read_enable     Networks are equivalent.  Time =    45.88 sec
   ring_node               Property proved.  Time =     0.32 sec
   regs_read_access        Property proved.  Time =   165.24 sec
   regs_read_access_rise3  Output 0 of miter "check" was asserted in frame 59.

The sign-off command still counts the three as survivors, because only its own
proofs replace a mutant. The proofs cover the functional mode only, from
registers at zero, and were run on the derivative's copy, not on the release's.
Neither the bench nor its patch changed, so the bench and coverage checks were
not run again.

Release 2.2
-----------

Release 2.2 adds THROTTLE_FORCE to ``iq_regs.sv``, so survivor 8's proof
reads the patched copy's register unit, whose two copies in the miter now
hold 268 latches against 266. On that copy pdr alone, the engine of release
2.0's proof, was still open after the case's limit of 1,800 s. ``scorr``
ahead of it proves signal correspondence between the copies first and folds
the registers that the mutant leaves equal, 268 latches to 235, and pdr then
proves the property in 9 s with an invariant of 974 clauses, which ABC checks.
The same two commands prove the case on release 2.0's source too (266
latches, 8 s, a run in a scratch copy of the cases); ``make iq64-mutants``
keeps pdr alone there, as the table above gives it.

``make iq64-eco2-mutants`` runs every case of the table on release 2.2's
patched copy, survivor 8's with ``scorr; pdr``. Its run in CI of d07c3d2
(Yosys 0.69 and its ABC, in a clean clone with an empty HOME) passed all
eight cases in 150 s:

============================ ============================== ========== ======== ================ =======
Case                         Change                         Engine     Latches  Result           Time
============================ ============================== ========== ======== ================ =======
credit_visit                 survivor 1                     dprove     242      proved           0 s
credit_visit_round1          inversion in round 1           bmc3       242      frame 2          0 s
payload_read_enable          survivor 6                     dprove     49,274   proved           34 s
payload_read_enable_scan     survivor 6, scan_en free       bmc3       49,274   frame 5          1 s
ring_node                    rules of the ring node         pdr        117      proved           0 s
ring_node_packets7           packets 7 ring cycles apart    bmc3       117      frame 10         0 s
regs_read_access             survivor 8                     scorr; pdr 268      proved           9 s
regs_read_access_rise3       survivor 8, rises 3 apart      bmc3       268      frame 59         0 s
============================ ============================== ========== ======== ================ =======

.. code-block:: text

   credit_visit            Networks are equivalent.  Time =     0.48 sec
   payload_read_enable     Networks are equivalent.  Time =    25.87 sec
   ring_node               Property proved.  Time =     0.15 sec
   regs_read_access        Property proved.  Time =     9.14 sec
   regs_read_access_rise3  Output 0 of miter "check" was asserted in frame 59. Time =     0.50 sec

The counterexample of ``regs_read_access_rise3`` is still found in frame 59,
so the new register does not change the argument: the cases that must fail
fail on the patched copy as on release 2.0's. The sign-off command's
``mutants`` check on release 2.2 finds the same three survivors, none of them
in the new logic, and still counts them, because only its own proofs replace a
mutant. These proofs, like release 2.0's, cover the functional mode from
registers at zero.
