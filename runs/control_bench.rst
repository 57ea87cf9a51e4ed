Release 1.1 bench: CONTROL and the quota hold
=============================================

The reference model and the testbench of release 1.1 are kept as a patch of
the release 1.0 testbench (``eco/tb.patch``), which ``make eco1-source``
applies after the RTL patch. The model holds QUOTA_HOLD, clears it on the
core reset alone, returns it in bit 0 of address 0x07 with bits 31 to 1 zero,
and makes no move in the cycle after an interval end (L+1) while the hold is
set. Register writes of a cycle act after the move, so a CONTROL write carried
out in L holds the move of L+1, and one carried out in L+1 does not. A QUOTA
write in L+1 still cancels the move. The ring agent carries out and
acknowledges reads and writes of 0x07, and checks every byte that comes back
against the model as before.

The bench keeps its twelve runs. The CONTROL cases join three of them:

=========== ==================================================================
Run         Cases
=========== ==================================================================
``ring``    CONTROL written with all ones, read back as 1, cleared, and
            written with 0xFFFFFFFE and 3. Quotas 4 to 7, INTERVAL 0x123,
            THRESHOLD 0x20 and THROTTLE_CYCLES 0xFFFF are set, the hold keeps
            the moves off, and every STALLS, PEAK and OCCUPANCY register reads
            non-zero before the reads of CONTROL.
``credits`` CONTROL written while nothing is dispatched, then an interval end
            with thread 3 stalled at a quota of 0 and thread 0 the donor: the
            quotas stay at 16, 16, 8 and 0, STALLS of thread 3 reads 200 and
            PEAK of thread 1 reads 1. Cleared, the same case moves four
            entries from thread 0 to thread 3. Then CONTROL writes of 1 and of
            0, each in L and in L+1, and QUOTA writes in L+1 with the hold at
            1 and at 0, each checked by reading back all four quotas and
            CONTROL.
``resets``  CONTROL reads 0 after a core reset. A CONTROL write inside a core
            reset is neither carried out nor acknowledged, and one whose
            request is high when a short core reset starts is never carried
            out. Eleven CONTROL writes sent 0 to 10 ring cycles before a core
            reset are each carried out and acknowledged, or neither. A write
            and a read of CONTROL have their command byte in the first ring
            cycle after a core reset. CONTROL keeps its value through a ring
            reset of the shortest length.
=========== ==================================================================

The writes in L and L+1 are aimed by sending the INTERVAL write and the
second write 30 ring cycles apart. The bench takes L from the model's
interval counter, measures the offset of the second write from L, and sets
the next interval length from that offset until each write has met both
cycles (at most twelve tries). Over nine ring phases from 0.1 to 3.6 ns a
CONTROL write needed two to four tries and a QUOTA write one to three.

Results
-------

All runs are on the copy that ``make eco1-source`` writes:

.. code-block:: text

   signoff run signoff/torun_iq_eco1.toml --only design,bench --out build/tbdev/so_bench -j 4
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        16 of 16 items passed, 62 s

   signoff run signoff/torun_iq_eco1.toml --only coverage --out build/tbdev/so_cov -j 4
   PASS  coverage     3 of 3 items passed, 74 s

   signoff run signoff/torun_iq_eco1.toml --only mutants --out build/tbdev/so_mut -j 8
   PASS  mutants      3 of 3 items passed, 195 s

The bench check took 62 s, of which the twelve runs simulated for 5.0 s
together (the longest, ``credits``, 1.8 s). The release 1.0 configuration
still passes its design and bench checks (16 of 16 items, 67 s).

============================== ====================== ====================
Check                          release 1.0 (e17d88d)  release 1.1 patches
============================== ====================== ====================
bench runs passing             12 of 12               12 of 12
lines covered                  100%                   100% (588 of 588)
branches covered               100%                   100% (175 of 175)
mutants, all modules           27 of 30               27 of 30
mutants, control logic         20 of 20               20 of 20
============================== ====================== ====================

The three survivors are those of release 1.0, argued in the record Mutants
and coverage. The survivor of ``iq_regs.sv`` now stands at line 58, two lines
lower because of the RTL patch.

Faults
------

``tests/cases/control/run.sh`` applies the release 1.1 patches to a copy of
the sources, checks that the ``credits``, ``ring`` and ``resets`` runs pass,
then applies each fault of ``tests/cases/control`` to its own copy and passes
only if the run named for it fails. It passed, caught 10 of 10 faults, and
took 12 minutes. Given a fault that changes only a comment, it failed with
``FAIL harmless: run ring passes with the fault``.

===================== ========= ==================================================
Fault                 Run       First check that failed
===================== ========= ==================================================
``hold_ignored``      credits   credit_count against the model in the held
                                interval end, then quota 0 reads 0x0C, expected
                                0x10
``hold_late``         credits   quota 0 reads 0x0C, expected 0x10, after a
                                CONTROL write of 1 in L
``hold_early``        credits   quota 0 reads 0x10, expected 0x0C, after a
                                CONTROL write of 1 in L+1
``quota_cancel_held`` credits   quota 0 reads 0x0C, expected 0x10, after a QUOTA
                                write in L+1 with the hold set
``read_throttle``     ring      CONTROL reads 0xFFFF, expected 0
``read_wide``         ring      CONTROL reads 0xFFFF, expected 1
``read_refused``      ring      a read of 0x07 was not acknowledged
``write_refused``     ring      a write of 0x07 was not acknowledged
``no_core_reset``     resets    CONTROL reads 1 after a core reset, expected 0
``ring_reset_clears`` resets    CONTROL reads 0 after a ring reset, expected 1
===================== ========= ==================================================

In every case the ring agent's byte check against the model failed first or
in the same packet.

Not checked here
----------------

The patched bench was not run on the patched synthesized netlist or on the
ECO netlist (the ``gatesim`` check). A CONTROL flop on a gated clock or on
``ring_clk`` can't be written as a fault of the RTL, so it has no fault case.
The random runs do not write CONTROL.
