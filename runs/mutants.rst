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
