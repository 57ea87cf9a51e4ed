Design review
=============

The plan was reviewed before design work, on the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
added the cases of the second table. Each finding below that held is fixed in
the plan or the interface specification and is covered by a testbench run or a
layout run. Results name the run and the commit that gave them.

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
     - pass on the RTL and on the final netlist of 217e3fa (four starts,
       and the four-state reset simulation)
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
       M9 straps every 6 um per net, and over each macro M5, M6 and M7 straps
       of each net every 0.54, 1.08 and 2.16 um; macro clocks are gated.
     - sign-off ``power`` and ``ir`` on the routed design
     - open: 14.7 mV (2.10%) on VDD and 21.5 mV (3.08%) on VSS at the
       macros, 217e3fa (10.6% and 12.4% on the first grid, 023b7aa)
   * - 10
     - M6 and M8 straps have no connection, because both are horizontal.
     - serious
     - Vertical M7 straps at a coarse pitch.
     - sign-off ``grid`` and ``ir``
     - grid passes; ir open (see finding 9), 217e3fa
   * - 11
     - The 765 ps load wakeup does not fit with merge and cancel gates in front
       of the ready flop.
     - serious
     - The raw load match ends in a speculative flop; merge and cancel act in
       the next cycle.
     - placed and signed-off timing of the load-wakeup paths
     - pass: +23.0 ps at SS at sign-off, load_wake_tag to the nibble-match
       flops, 217e3fa (-1.1 ps on the layout of 023b7aa before the ECO stage)
   * - 12
     - The sensor's 1.5 mW can't pass through one or two M5 straps.
     - serious
     - An M6 strap along the sensor's north edge on each rail, stitched by M5
       stubs about every 0.5 um.
     - sign-off ``ir``, drop at the sensor's pins
     - pass: 5.1 mV (0.73%) on VDD and 7.9 mV (1.13%) on VSS at its pins,
       217e3fa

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
