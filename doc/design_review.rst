Design review
=============

The plan was reviewed before design work, on the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
added the cases of the second table. The release 1.1 change was reviewed in
the same way before its ECO was made, and so was the plan of the 64-entry
derivative ``torun_iq64`` and the plan of release 2.1's spare cells. Their
findings form the last three tables.
Each finding below that held is fixed in the plan or the interface
specification and is covered by a testbench run or a layout run. Results name
the run and the commit that gave them.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - Entries fixed to bank ``e mod 4``: sixteen micro-ops of one thread
       waiting on a load miss fill bank 0 and stop every thread's credits.
     - serious
     - Entries and payload rows are allocated apart; each entry keeps a bank
       and row pointer, and a bank fills only with 32 waiting micro-ops.
     - bench run ``loads`` (long miss in one bank while other threads issue)
     - pass, a941e4e
   * - 2
     - A load wakeup cancelled in the next cycle is caught again from the
       dispatch history, and the consumer issues without data.
     - serious
     - History load slots carry a valid bit cleared by the cancel, the catch
       in WR is gated by the current cancel, and a catch from the current load
       bus sets the speculative bit.
     - bench run ``loads`` (cancel in D-1 to D+2 around a dispatch)
     - pass, a941e4e
   * - 3
     - Micro-ops in the dispatch register are not counted, so a second credit
       is granted for the last free entry.
     - serious
     - Reservations last until the micro-op is written or dropped in WR, and
       the quota check counts the dispatch register.
     - bench assertions of the credit invariants in every run; bench run
       ``credits`` (drain to the last entry and row)
     - pass, a941e4e
   * - 4
     - With eight cycles of forwarding a write's acknowledge can't reach the
       command byte in time.
     - serious
     - Forwarding latency of twelve ring cycles.
     - bench run ``ring`` (reads and writes at several clock phase offsets)
     - pass, a941e4e
   * - 5
     - Every pick broadcasts at select, so consumers of loads and multiplies
       issue too early.
     - serious
     - The result class decides the broadcast; the three-cycle class reserves
       the port 1 bus two cycles later.
     - bench run ``classes``; bench assertion on producer latency
     - pass, a941e4e
   * - 6
     - A flush misses the micro-op dispatched in the flush cycle.
     - serious
     - The flush compare covers the lanes in WR; a dropped lane keeps its bank
       turn and ends its reservation.
     - bench run ``flush`` (flush with dispatch, select and load wakeup of the
       same thread)
     - pass, a941e4e
   * - 7
     - The ring accepts an access while the core is in reset, and the write
       lands after reset.
     - serious
     - The core reset reaches the ring side through a synchronizer; the ring
       side raises no request and withdraws a pending one while it is seen.
     - bench run ``resets`` (each reset alone in mid-traffic with the
       registers away from their reset values, the first credits and
       dispatch after a core reset, ring accesses before, across and in the
       first ring cycle after each reset, a packet inside a ring reset), and
       the four-state reset simulation (first credits and first ring byte
       in their cycles)
     - pass on the RTL and on the final netlist (four starts, and the
       four-state reset simulation), make signoff, e17d88d
   * - 8
     - The kit's payload model ORs writes into the old word.
     - minor
     - The project's own macro model.
     - every bench run (every issued payload is checked)
     - pass, a941e4e
   * - 9
     - Sign-off counts about 5.8 mW per payload macro, not the planned 1.2 mW.
     - serious
     - The south band's grid is designed for 5.8 mW per macro: 2 um M8 and
       M9 straps every 6 um per net, and over each macro's whole width M5,
       M6 and M7 straps of each net every 0.54, 1.08 and 2.16 um, with the
       M6 straps joined from macro to macro; macro clocks are gated, and a
       bank write clocks only the copy of its port class.
     - sign-off ``power`` and ``ir`` on the routed design
     - pass: 8.1 mV (1.15%) on VDD and 12.7 mV (1.82%) on VSS at the
       macros, 2.5 mW a macro, make signoff, e17d88d (3.08% on VSS at 217e3fa,
       12.4% on the first grid, 023b7aa)
   * - 10
     - M6 and M8 straps have no connection, because both are horizontal.
     - serious
     - Vertical M7 straps at a coarse pitch.
     - sign-off ``grid`` and ``ir``
     - pass, make signoff, e17d88d
   * - 11
     - The 765 ps load wakeup does not fit with merge and cancel gates in front
       of the ready flop.
     - serious
     - The raw load match ends in a speculative flop; merge and cancel act in
       the next cycle.
     - placed and signed-off timing of the load-wakeup paths
     - pass: +17.4 ps at SS at sign-off, load_wake_tag to the nibble-match
       flops, make signoff, e17d88d (-1.1 ps on the layout of 023b7aa before the
       ECO stage)
   * - 12
     - The sensor's 1.5 mW can't pass through one or two M5 straps.
     - serious
     - An M6 strap along the sensor's north edge on each rail, stitched by M5
       stubs about every 0.5 um.
     - sign-off ``ir``, drop at the sensor's pins
     - pass: 5.1 mV (0.73%) on VDD and 7.4 mV (1.06%) on VSS at its pins,
       make signoff, e17d88d

Cases of the second reading
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 16 12

   * - No.
     - Case
     - Resolution
     - Covered by
     - Result
   * - 1
     - Idle threads keep their credits for ever, so a quota move frees no
       entries and a thread with a large quota can take every entry.
     - Unspent credits expire after 16 quiet cycles, at rename and in the
       queue alike.
     - bench run ``credits`` (idle threads, quota move, busy thread grows)
     - pass, a941e4e
   * - 2
     - A flushed three-cycle micro-op picked in F+1 broadcasts in F+3 and
       wakes a consumer of the reused tag.
     - A tag freed by a flush in F is not reused in a micro-op dispatched
       before F+5 (an interface rule on rename).
     - bench run ``flush``
     - pass, a941e4e
   * - 3
     - Younger three-cycle micro-ops starve an older single-cycle one on
       port 1 through the bus reservation.
     - While port 1's bus is reserved, port 1 grants its oldest requester only
       if it is not single-cycle, and nothing otherwise.
     - bench run ``classes`` (starvation stream)
     - pass, a941e4e
   * - 4
     - Rename's ready bits could rest on a cancelled load wakeup, or miss an
       uncancelled one.
     - Rename's ready bits cover wakeups up to D-2 with cancels up to D-1
       applied; the queue catches D-1 to D+1.
     - bench run ``loads``
     - pass, a941e4e
   * - 5
     - A full-thread flush misses the youngest of 128 micro-ops in flight.
     - Younger is a difference of 1 to 128.
     - bench run ``flush`` (128 in flight, flush at the index before the
       oldest)
     - pass, a941e4e
   * - 6
     - Back-to-back ring writes every six cycles outrun the four-phase
       handshake and are reported failed though carried out.
     - Packets to one node are at least eight ring cycles apart; a request
       that can't be raised in time is dropped, so the acknowledge bit is
       always true.
     - bench run ``ring`` (bursts at the eight-cycle spacing)
     - pass, a941e4e

Where the static drop is measured
---------------------------------

After the first full pass missed the 2% at the payload macros, feeding each
net over its M9 straps as block pins was considered, and a second review of
the plan with that change found two faults. Both held, and the change was
withdrawn before any run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 34 16 12

   * - No.
     - Case
     - Resolution
     - Covered by
     - Result
   * - 13
     - Ideal M9 pins leave the block's own mesh uncounted. With every M9
       strap held at the supply, only the part of the south-west macro's
       drop below M9 is counted (about 1.35%), and the 12 mV that falls in
       the block's own M8 and M9 between the bumps is counted by neither
       level.
     - The bump feed stays. The plan, the sign-off configuration and the
       integration notes state the 40 um checkerboard (pitch, pad,
       alignment) as an interface condition that the level above must meet
       or improve on.
     - sign-off ``ir`` with the bump feed
     - pass: 1.15% on VDD and 1.82% on VSS at the
       macros from the bump feed, make signoff, e17d88d
   * - 14
     - The 2% is given twice: the block measured from ideal pins and the
       level above left to budget its own add to about 3.1%, and nothing
       adds the two.
     - The flat block's bump-fed figure is the whole on-die drop. Each
       payload copy is written only for micro-ops of its port class, so a
       bank write clocks one macro instead of four (a7a7fab), and the macro
       grids cover each macro's whole width with the band's M6 straps joined
       from macro to macro (34e1dbb).
     - sign-off ``power`` and ``ir`` before and after; the whole bench list,
       coverage, mutants and equivalence on the changed RTL
     - pass: power 85.8 to 59.0 mW (macros 67.4 to
       40.6 mW); drop at the macros 2.10%/3.08% to 1.15%/1.82%, cells
       1.11%/1.84% to 0.68%/1.12%, sensor pins 0.73%/1.13% to 0.73%/1.06%
       (217e3fa to e17d88d); bench, coverage 100%/100%, mutants 27 of 30 and 20
       of 20, equivalence pass, make signoff, e17d88d

Findings on release 1.1
-----------------------

Release 1.1 adds the CONTROL register and its QUOTA_HOLD bit as a functional
ECO on the signed-off layout of release 1.0. The change was reviewed on the
requirements, the plan with its release 1.1 section, and the released interface
specification and sign-off configuration. The quota rule held in every cycle
case worked (CONTROL and QUOTA writes in L and L+1, INTERVAL at 0, a reset of
either domain in mid-access). The findings below concern how the change is
made, checked and documented, and each is fixed in the plan. Checks named
without a configuration are those of the ECO's configuration,
``torun_iq_eco1``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 15
     - Nothing synthesizes the patched RTL. Equivalence then compares the
       ECO netlist with release 1.0's netlist, in which the CONTROL flop has
       no partner and the read data at 0x07 differs, and gate simulation of
       the patched bench waits for ever for the acknowledge of 0x07.
     - serious
     - Make synthesizes the patched copy with the release's synthesis script
       and settings, and the ECO configuration names that netlist as its
       synthesis result.
     - sign-off ``equiv``, ``rtl`` and ``gatesim`` (make signoff)
     - ``equiv`` pass (6 of 6 items), ``rtl`` pass (63 of 18,989 points rest
       on random runs), ``gatesim`` pass (24 of 24), make signoff, bc1944d
   * - 16
     - An edit list of the new flop and the move gate leaves 0x07
       unreachable and its read-back wrong. The ring node's address checks
       refuse 0x07, so no request rises and the packet leaves
       unacknowledged, and the read mux's default arm returns
       THROTTLE_CYCLES at 0x07 (0x0103 with 0x0102 there and the hold set).
     - serious
     - The edit list is taken from the difference of the patched and
       released netlists and RTL. It includes both address checks of the
       ring node, the write decode, all sixteen read data bits at 0x07 and
       the acknowledge.
     - bench run ``ring`` (CONTROL written, read back and cleared with the
       other registers non-zero) on the patched RTL, and sign-off
       ``gatesim`` on the ECO netlist
     - ``ring`` run pass on the patched RTL and, in ``gatesim``, on the
       reference and ECO netlists; a read of 0x07 returning THROTTLE_CYCLES
       and 0x07 refused by either check are caught (record Release 1.1
       bench); make signoff, bc1944d
   * - 17
     - An added SDFH flop, whose only output is inverted, makes its chain
       683 flops long and inverting. A tester program written to the
       integration notes (682 flops, non-inverting) then loads that chain
       one position off and reads it inverted, while a scan check that takes
       length and polarity from its own trace still passes.
     - serious
     - The flop is stitched with an inverter where needed, so that the chain
       stays non-inverting. The release 1.1 integration notes give the
       chain's new length, and the scan shift check holds every chain to the
       length and polarity stated there.
     - scan shift check on the ECO netlist, with its fault cases (a chain
       of wrong polarity, a chain of wrong length)
     - chain 3 traced at 683 flops, non-inverting, and shifted end to end on
       the ECO netlist; wrong polarity, one flop too many, a wrong clock and
       a wrong table each fail (``tests/cases/scan_shift``); make signoff,
       bc1944d
   * - 18
     - The new flop, placed by nearness, can take a dispatch lane clock gated
       by ``disp_valid``. With the queue idle a CONTROL write then gets no
       edge but is acknowledged, and the quotas still move. A ``ring_clk``
       leaf in the west band gives an unsynchronized path into the quota
       logic and a chain of mixed clocks.
     - serious
     - The flop stands beside the core-domain registers in the west band and
       takes the ungated ``clk`` leaf that clocks INTERVAL.
     - sign-off ``crossings`` and ``equiv``; the floorplan check's chain
       clocks on the ECO layout; a bench case that writes CONTROL with the
       queue idle
     - CONTROL on INTERVAL[4]'s ungated ``clk`` leaf; ``crossings`` and
       ``equiv`` pass; the floorplan check finds every ``u_regs`` flop on
       ungated ``clk``; the ECO stops when CONTROL is put beside a gated flop
       (``tests/cases/eco1``); the idle write holds the move in ``credits``;
       make signoff, bc1944d
   * - 19
     - The release 1.1 specification exists only as a patch in the build
       folder. The committed interface specification lists no 0x07 and
       refuses any access to an unlisted address, so a check written from
       the handed-over documents expects 0x07 to be refused, and firmware has
       no description of CONTROL.
     - serious
     - The interface specification and the integration notes are edited in
       the repository, with CONTROL and the handling of 0x07 marked as
       release 1.1. Only the RTL, model and testbench changes stand as
       patches in ``eco/``.
     - the interface specification (Registers, Quota unit, Register ring,
       Resets) and the integration notes as landed
     - landed in a67bc13 and 9d6d6e0 (specification), and in f98434a and
       08cf042 (integration notes)
   * - 20
     - The timing ECO stage reads the base variant's routed database and
       writes the variant that ``torun_iq`` signs off, removing every filler
       in each round. A functional ECO run through it replaces the start of
       the frozen comparison with the changed layout.
     - serious
     - The functional ECO writes a flow variant of its own (``eco1``) from
       the release 1.0 database and leaves release 1.0's variant (``eco``)
       as it is. The timing ECO stage runs on the new database only.
     - make signoff, signing off ``torun_iq`` and ``torun_iq_eco1`` from
       one clean checkout
     - release 1.0's final DEF rebuilt byte for byte equal to that of
       e17d88d, and both configurations ``SIGNOFF PASS`` from one clean
       checkout, make signoff, bc1944d
   * - 21
     - Only the limits are locked, so an edit in place of the RTL or the
       bench list still passes the lock check and rebuilds a different
       release 1.0.
     - minor
     - ``rtl/``, ``tb/`` and ``design.json`` of release 1.0 are locked.
     - sign-off ``lock``
     - ``lock`` pass for both configurations, make signoff, bc1944d
   * - 22
     - Incremental detailed routing also moves neighbouring nets, so a bound
       on rerouted nets at the count of touched nets fails.
     - minor
     - The count of rerouted nets (``nets_rerouted``) is recorded, and its
       bound is taken from a trial run.
     - sign-off ``goals``
     - 98 nets rerouted in the trial run (6d27122), bound at 108; ``goals``
       pass, make signoff, bc1944d
   * - 23
     - The flow's database can have a newer schema than the sign-off
       command reads, so a frozen start given as that database can't be
       read and the check fails.
     - minor
     - The frozen start is release 1.0's final DEF.
     - sign-off ``frozen``
     - ``frozen`` pass (7 of 7 items) against release 1.0's final DEF, make
       signoff, bc1944d
   * - 24
     - The bench is at the sign-off command's limit of twelve runs, so a
       thirteenth run for CONTROL fails the design check.
     - minor
     - The CONTROL cases join existing runs, and the bench keeps twelve.
     - sign-off ``design`` and ``bench`` (twelve runs)
     - ``design`` 14 of 14 and ``bench`` 16 of 16 with twelve runs, make
       signoff, bc1944d

Findings on the derivative torun_iq64
-------------------------------------

The derivative ``torun_iq64`` keeps release 1.1's function at 64 entries in
an outline of its own (the plan, section Derivative torun_iq64). It was
reviewed on the requirements and the plan with its derivative section, by
working cases through it. Four findings are serious and three minor. Where a
finding rested on the plan's early outline estimate (a core of 162 x 101 um)
instead of the release's die of 181.116 x 113.400 um, its figures are given
here on the release's die. The fault held in every case, and each is fixed
in the plan. Checks named without a configuration are those of
``torun_iq64``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 25
     - Each predecoded load line drives every source multiplexer, 128 at 64
       entries against 96 in the release, over an array about 1.19 times
       wider and taller. In the release that tree already took about 160 ps
       of a budget of about 330 ps, and the signed-off path kept +17.4 ps.
       The cancel must cross the same span to the ready, kill and issue valid
       registers within the same budget, and the plan named only the wakeup.
     - serious
     - The trial placement is made in the derivative's own outline, and the
       330 ps is split from it into pin and predecode, trunk, branch, source
       multiplexer and flop, for the wakeup and for the cancel. The raw tag
       is carried to one predecoder for each half of the array, so that each
       predecoded line drives 64 multiplexers, unless the trial placement
       shows that one tree meets the budget.
     - sign-off ``slack`` at SS on the load-wakeup and load-cancel paths,
       with the segment split of both paths placed and routed (records
       Derivative torun_iq64 and Derivative torun_iq64: closure)
     - pass with one predecoder: +5.8 ps at SS from ``load_wake_tag[12]`` to
       ``u_entry_array.high_match[171]`` in the whole sign-off run with the
       release bars on the layout of 4066251 (sign-off of 4066251); the
       routed cancel path keeps +14.5 ps with sign-off's parasitics. The
       first full pass missed by 1.8 ps (3de5b92), and the split into halves
       placed at -1.3 ps and was not kept
   * - 26
     - Release 1.1 has 1.82% on VSS at the macros, 0.18% from the limit. The
       bumps keep their 40 um checkerboard from the lower-left corner, so the
       east pair of macro groups, scaled by 1.19 from a centre near 146 um to
       about 174 um, moves by about 28 um and changes its nearest bump of
       each net. The cells' current also grows by about a half (cell area
       about 1.55 times, age-matrix pairs 1.79 times), not by a third.
     - serious
     - Each macro group keeps its release offset, modulo 80 um, from the
       bumps of each net, which on a die about 216 um wide keeps the groups
       at the release's positions. The macro grids stay as strong per macro
       as in the release. The drop is read at the first trial placement with
       the flow's own power-grid analysis, before routing.
     - the flow's drop at the first placement, in its run record; sign-off
       ``ir`` on both rails at the macros, the cells and the sensor pins
     - pass: the flow's drop at the placement 1.08% / 1.78% at the macros
       with default activity (03dcfe9); sign-off ``ir`` 1.13% / 1.81% at the
       macros, 0.71% / 1.10% at the cells and 0.91% / 0.82% at the sensor
       pins (VDD / VSS), sign-off of 4066251
   * - 27
     - The first full pass of the derivative is planned to fail somewhere. A
       ``make signoff`` that also runs ``torun_iq64`` then fails as a whole,
       and the README and pending list of the delivered release 1.1 list the
       derivative's misses beside its own.
     - serious
     - ``make signoff`` keeps signing off ``torun_iq`` and
       ``torun_iq_eco1``. The derivative has a make target of its own from a
       clean checkout, its pending rows are keyed ``torun_iq64`` alone, and
       the README keeps the two statuses apart. ``make signoff`` runs all
       three from the derivative's release on. A separate repository, which
       the review proposed, is not taken, because the derivative differs
       from the release only in its sizing parameter and shares every
       module, script and check.
     - ``make signoff`` and the derivative's target from one clean
       checkout, with the verdict of each configuration in the README
     - ``SIGNOFF PASS torun_iq64`` (29 passed) with the release bars and no
       row of ``torun_iq64`` left in the pending list, sign-off of 4066251;
       ``make signoff`` of 3c9036b ended in ``SIGNOFF PASS torun_iq`` and
       ``SIGNOFF PASS torun_iq_eco1``. ``make signoff`` from a clean checkout
       of 8c239b2 signed off all three configurations (``SIGNOFF PASS
       torun_iq``, 28 passed; ``torun_iq_eco1``, 29; ``torun_iq64``,
       28) with every own step passing and the pending list empty, and
       the derivative's release run in the same checkout ended in
       ``SIGNOFF PASS torun_iq64: 29 passed``
   * - 28
     - A landing that stitches a derivative chain of 690 flops, or places
       the sensor at one third of the release's width (60.4 um instead of
       about 72 um), passes CI, where only the lock, design and bench checks
       of ``torun_iq64`` run. The requirements ask for the early check on
       every level and for the floorplan and scan script on the placed
       design.
     - serious
     - CI runs for ``torun_iq64``, in parallel with the release and within
       the 20-minute aim, synthesis and the flow through global placement,
       the equivalence check of the placed netlist, the early sign-off check,
       and the floorplan and scan script with the derivative's targets.
     - the CI log with both flows and its wall time; the floorplan script
       seen to fail once on a sensor at the release's position
     - CI ran both groups side by side (26 steps in 865 s in a clean clone
       of 60dead9 with an empty HOME). CI of 8c239b2 passed its 26 steps in
       1,562 s, beside ``make signoff`` on the same machine, and CI of
       945aaf4 in 1,633 s beside the derivative's release run, both over the
       20-minute aim on a shared machine. On the layout of 4066251 the floorplan check passes (28
       items) and fails on the sensor at the release's position, a shifted
       macro group, an issue pin in the centre gap and a ring chain that
       takes a ``clk`` flop; the scan check passes and fails on a chain of
       690 flops and on an inverting chain
   * - 29
     - The plan's early estimate put 1.6:1 on the core, while the release and
       the derivative hold the die to 1.6:1.
     - minor
     - The ratio is that of the die, stated once in the plan's Floorplan
       section.
     - the floorplan script's outline check on both layouts
     - pass: 1.597:1 on the release's layout (make signoff of 3de5b92) and
       1.599:1 on the derivative's layout of 4066251
   * - 30
     - Bit 6 of PEAK and OCCUPANCY is set only when a thread holds 64
       entries. A mutant that ties it to 0 would survive, and a rule that
       allows the bench only a change of name and size forbids the case that
       catches it. The scan ports widen as well.
     - minor
     - The derivative's bench changes the design's name, the entry count and
       the scan port widths, and may gain cases inside its twelve runs,
       written from the interface specification, with the model's function
       unchanged and no check removed or weakened. The specification gives
       the values of both blocks.
     - sign-off ``bench``, ``coverage`` and ``mutants``
     - pass: 12 bench runs, coverage 100% of 588 lines and 175 branches,
       mutants 27 of 30 and 20 of 20, sign-off of 4066251. A copy of the RTL
       with bit 6 of OCCUPANCY or PEAK tied to 0 fails the ``credits`` run
       (a8e4354)
   * - 31
     - Release 1.0's final DEF is not committed, so a rebuild that differs
       passes ``make signoff`` unless it is compared by hand.
     - minor
     - The digests of the final DEFs of releases 1.0 and 1.1 are committed,
       and ``make signoff`` compares the rebuilt files with them.
     - the comparison, seen to fail once on a changed DEF and passing in
       ``make signoff``
     - The comparison fails on a DEF with one byte changed and on a missing
       DEF (``tests/cases/digests``), and passed in ``make signoff`` of
       3de5b92 and of 3c9036b, and of 8c239b2 with the derivative's final DEF
       added as release 2.0's digest

Findings on release 2.1's spare cells
-------------------------------------

The plan of release 2.1 was reviewed in the same way before its spare stage
was written. Two serious and three minor findings held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 32
     - About 80 spare scan flops with the clock, data, scan-in and
       scan-enable pins tied give unclocked register pins and unconstrained
       endpoints in both modes at every corner, so the ``constrained`` check
       fails, while the plan allowed only tied inputs and open outputs and
       kept release 2.0's constraints unchanged.
     - serious
     - The spare flops' timing is settled on the first trial layout with the
       command's timing group, before the cluster's contents are fixed: by a
       constraint file of release 2.1's own whose exceptions find only the
       spare flops, or else by clocking them from the nearest ungated leaf,
       with the clock tree left out of the frozen comparison. The project's
       scan and clock checks leave out ``spare_`` cells and say so.
     - the ``constrained`` and ``exceptions`` checks of ``torun_iq64_eco1``
     - pass: on the trial layout the timing group passed with the spare flops'
       clocks tied and release 2.0's constraints unchanged (constrained 19
       of 19, exceptions 3 of 3, clocks 16 of 16), so no constraint file and
       no fallback was needed; the same in ``make signoff`` of 28c4001
       (``SIGNOFF PASS torun_iq64_eco1: 29 passed``). The scan and clock
       checks print the spares left out. A plain OpenSTA ``check_setup``
       still lists the 80 clock pins as unclocked (record Release 2.1 spare
       cells). Release 2.2 narrows the checks' rule to spare flops whose
       clock pin is tied (finding 37)
   * - 33
     - Tying about 2,000 spare inputs in the entry array, whose M2 and M3
       tracks carry the broadcast wiring, makes the router move neighbouring
       wires, so a goal of no release 2.0 net routed again fails, and locking
       the old wires leaves tie pins open or shorted.
     - serious
     - The count of nets routed again is recorded and bounded from a trial
       run; placement stays frozen, and timing, DRC and LVS are judged again.
     - the ``frozen`` and ``goals`` checks
     - pass: the trial routed 437 nets again and the goal bounds it at 480;
       in ``make signoff`` of 28c4001 ``frozen`` passed 9 of 9 and the
       goals 9 of 9 (437 nets, 0 cells moved, 1,120 added), with DRC
       (outside the stock rules), LVS and routing passing and timing
       within the comparison's bounds
   * - 34
     - The plan's later-use rule took every spare flop's clock from a ``clk``
       leaf, which for a change in the ring node puts a ring-domain register
       on ``clk`` with no synchronizer, and stitching it into the ring chain
       would mix clocks.
     - minor
     - A spare flop taken into use takes its clock from the nearest ungated
       leaf of its own domain and is stitched into a chain of that domain.
     - the integration notes' spare chapter, and the ``crossings`` check of
       the later change
     - written: the integration notes' chapter Release 2.1: spare cells,
       section Metal-only changes. Release 2.2's flop holds a core-domain
       register and takes a ``clk`` leaf; its ``crossings`` check passed 8 of
       8 on the trial layout (record Release 2.2 forced throttle)
   * - 35
     - The grid's lowest row lies in the 16.8 um macro band, where halos and
       channels bar spares, so a cell in a group's centre channel is up to
       about 32 um from the nearest cluster.
     - minor
     - Clusters also stand along each macro group's north edge, east of the
       last group's halo and in the load pins' gap, and the distance check
       sets the count.
     - the spare distance check on the final layout, seen to fail once on a
       cell placed beyond 25 um
     - pass: worst distance 18.52 um with 80 complete clusters on the final
       layout (make signoff of 28c4001); the check fails on a cell moved
       30 um off, on four clusters removed, on an incomplete cluster, a tie
       left open and a spare in a halo (``tests/cases/spares``)
   * - 36
     - Fourteen ASAP7 cells of the listed kinds with a scan flop come to about
       1.0 to 1.5 um2 a cluster, 0.7% to 1.1% of the cells' area for 80
       clusters, not 1.5%.
     - minor
     - The share is computed from the cluster's cell list, about 1%.
     - the spare distance check's share figure
     - pass: 1.458 um2 a cluster from the cell list, 0.98% of 11,845.1 um2
       of standard cells (make signoff of 28c4001)

Findings on release 2.2's forced throttle
-----------------------------------------

The plan of release 2.2 was reviewed in the same way before its stage was
written, against release 2.0's synthesized netlist and the project's checks.
Three serious and three minor findings held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 16 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 37
     - The scan check leaves out every flop named ``spare_``, so the trace of
       a chain that holds the used spare flop stops at its scan input and the
       scan step fails, while the clock report drops the flop and no check
       holds it to an ungated leaf.
     - serious
     - The checks leave out only spare flops whose clock pin is on a tie net;
       a used flop counts in its chain, is measured in the clock report and
       is held to an ungated ``clk`` leaf.
     - scan shift and clock report on release 2.2's layout, and the scan
       check seen to fail on a layout whose used flop is left out of its
       chain
     - pass: on release 2.2's layout the scan check traced chain 4 with 661
       flops and 7,436 of 7,436 scan flops on a chain, the used flop among
       them and 79 tied spare flops left out; the clock report measured the
       flop (220.6 ps at SS, -3.0 ps from the mean) and the floorplan check
       held it to an ungated ``clk`` leaf; the scan check failed on the
       layout with the flop left out of its chain (660 flops traced, 661
       stated) and the floorplan check on copies with it unstitched, on a
       gated clock and missing from the list (make signoff of 977e9ad)
   * - 38
     - One Flops column for ``torun_iq64`` cannot serve releases 2.0 and 2.1
       (chain 4 of 660 flops) and release 2.2 (661) in one ``make signoff``.
     - serious
     - The derivative's chain table has a column for releases 2.0 and 2.1
       and one for release 2.2, and the scan check is told which release it
       reads.
     - the scan check on all three layouts in one ``make signoff``, and seen
       to fail once with the wrong release
     - pass: the scan check passed on releases 2.0 and 2.1 (chain 4 of 660)
       and 2.2 (661) in one ``make signoff`` of 977e9ad, and failed when told
       release 2.1 on release 2.2's layout (661 traced, 660 stated)
   * - 39
     - Release 2.1's comparison fails any slack move beyond 3 ps, while a new
       clock sink and a longer chain move the paths that they touch by more.
     - serious
     - For release 2.2 the figures that the change does not touch keep their
       bounds, and those that it explains (the grown chain's shift setup, the
       paths into and out of the used spares, the leaf's skew) are shown with
       their cause and no bound.
     - the comparison step of ``make signoff`` for release 2.2
     - pass: every figure that the change does not touch kept its bound
       (setup at SS +4.70 to +6.39 ps, from the input paths' reference
       register, the rest under 1 ps); 42 figures that the change explains,
       seven at each corner in each mode (the grown chain, the used spares
       and the leaf, setup and hold, and the leaf's skew), over six endpoints
       and the 25 registers of ``clknet_leaf_61_clk``, were shown with their
       cause; the comparison's fault cases passed (make signoff
       of 977e9ad)
   * - 40
     - Release 2.1 marks every spare, and the clock, scan-enable and reset
       nets, not to be touched, and an edit stops on a marked object.
     - minor
     - The edit lifts the mark on each cell and net that it joins and sets
       it again.
     - the ECO stage's log on the trial
     - pass: the stage's log lists each connection with the marks that it
       lifted and set again; on the trial, which is the release's layout,
       these were the eight spares and ``scan_en_l0_10``, and the stage ran
       without a refusal (record Release 2.2 forced throttle, section Stage)
   * - 41
     - A spare LVT flop on one leaf stitched after a register on another
       sees up to 23.5 ps of skew at SS against 12.3 ps of hold at FF.
     - minor
     - A chain neighbour on an ungated leaf is chosen first; the spare joins
       that leaf and goes just before it in the chain.
     - hold at FF on the new scan and data connections in the sign-off
       timing of ``torun_iq64_eco2``
     - pass: hold at FF in the sign-off timing of ``torun_iq64_eco2`` is
       +17.46 ps into the spare flop's scan input, +49.36 ps on its data
       input and +14.03 ps on the worst path of its leaf; the design's hold
       at FF stays +12.34 ps in both modes (make signoff of 977e9ad)
   * - 42
     - Release 1.1's specification calls bits 31 to 1 of CONTROL ignored on
       write, so a driver that writes all ones to set QUOTA_HOLD forces the
       throttle on release 2.2.
     - minor
     - The specification and the integration notes state it, and the bench
       writes all ones to CONTROL and checks the throttle.
     - the bench case
     - pass: the interface specification and the integration notes' chapter
       Release 2.2, section Compatibility, state it; the bench's ``ring`` run
       writes all ones to CONTROL, reads back 0x3 and sees quotas held and
       at most two issues a cycle over 400 cycles of traffic, and a copy of
       the RTL without the OR fails that case
