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
