Torun-IQ interface specification
================================

Torun-IQ is the integer issue queue of a four-thread core. Rename dispatches up
to four micro-ops a cycle into ``ENTRIES`` entries shared by the four threads.
Each entry waits until both of its sources are ready, and the queue then issues
the oldest ready micro-op of each of the four issue ports. The 46-bit payload of
each micro-op is kept in SRAM and read after select. The queue grants rename
credits, so that every micro-op that rename sends finds an entry. A register
ring sets the per-thread quotas, the quota interval and the droop sensor's
threshold, and reads the counters.

This document states what is seen at the ports and registers, cycle by cycle.
The testbench and its reference model are written from it. Cycle numbers below
count rising edges of ``clk``. "In cycle C" means during the clock period that
ends with edge C, and a register "loaded at the end of C" shows its new value
in cycle C+1.

Parameters
----------

Two blocks are built to this specification. ``torun_iq`` has 48 entries and
is delivered as releases 1.0 and 1.1. ``torun_iq64`` is a derivative with 64
entries and the function of release 1.1, CONTROL included. Its top module and
its cell in every view are named ``torun_iq64``, so that one library can hold
both blocks. Its ports, clocks and registers are those of ``torun_iq``, except
that ``scan_in`` and ``scan_out`` are wider. Where a value differs between the
two blocks, both are given. ``torun_iq64`` is delivered as releases 2.0 and
2.1, which have the same function, and as release 2.2, which adds the
THROTTLE_FORCE bit of CONTROL (see Throttle). Release 2.2 changes no port.

============ ============ ============== ==================================================
Name         ``torun_iq`` ``torun_iq64`` Meaning
============ ============ ============== ==================================================
``ENTRIES``  48           64             entries of the queue; 48 to 80 in steps of 4 are
                                         supported
``ROWS``     32           32             payload rows of each bank
``BANKS``    4            4              payload write banks
``EXPIRY``   16           16             quiet cycles after which a thread's unspent
                                         credits expire
``K``        9            12             scan chains, and the width of ``scan_in`` and
                                         ``scan_out``
============ ============ ============== ==================================================

Ports
-----

Lane or port ``j`` of a vector occupies bits ``[W*j +: W]``, where W is the width
given for one lane. Threads are numbered 0 to 3 and tags are 8 bits wide. Every
port except ``ring_*`` and the resets is synchronous to ``clk``.

North edge:

====================== === ===== ===============================================
Port                   Dir W     Meaning
====================== === ===== ===============================================
``clk``                in  1     core clock, 1.176 ns
``rst_n``              in  1     core reset, active low, asynchronous at the pin
``disp_valid``         in  1     lane carries a micro-op
``disp_thread``        in  2     thread of the micro-op
``disp_port``          in  2     issue port that the micro-op must use
``disp_src1_tag``      in  8     first source tag
``disp_src1_ready``    in  1     first source ready, as rename sees it
``disp_src2_tag``      in  8     second source tag
``disp_src2_ready``    in  1     second source ready, as rename sees it
``disp_dest_tag``      in  8     destination tag
``disp_payload``       in  46    payload, opaque except bits [9:0]
``credit_count``       out 3     credits granted to thread t in this cycle (0 to 4)
``flush_valid``        in  1     flush of thread t
``flush_rob``          in  8     reorder-buffer index of the flush of thread t
====================== === ===== ===============================================

South edge:

====================== === ===== ===============================================
Port                   Dir W     Meaning
====================== === ===== ===============================================
``issue_valid``        out 1     a micro-op issues on port p
``issue_payload``      out 46    its payload
``issue_dest_tag``     out 8     its destination tag
``issue_src1_tag``     out 8     its first source tag
``issue_src2_tag``     out 8     its second source tag
``issue_thread``       out 2     its thread
``load_wake_valid``    in  1     load return bus p wakes ``load_wake_tag``
``load_wake_tag``      in  8     the tag woken by load bus p
``load_cancel``        in  1     withdraws the wakeup of load bus p of the cycle before
``issued_tag_valid``   out 1     issue bus p broadcast a tag in the cycle before
``issued_tag``         out 8     that tag
====================== === ===== ===============================================

West edge:

====================== === ===== ===============================================
Port                   Dir W     Meaning
====================== === ===== ===============================================
``ring_clk``           in  1     ring clock, 4.0 ns, asynchronous to ``clk``
``ring_rst_n``         in  1     ring reset, active low, asynchronous at the pin
``ring_in_data``       in  8     ring byte in
``ring_in_frame``      in  1     first byte of a packet
``ring_out_data``      out 8     ring byte out
``ring_out_frame``     out 1     first byte of a packet
``scan_en``            in  1     scan shift enable, 0 in functional operation
``scan_in``            in  K     scan chain inputs, one for each chain (see Test)
``scan_out``           out K     scan chain outputs
====================== === ===== ===============================================

Every input, the clocks included, is driven by a ``BUFx2_ASAP7_75t_R`` cell,
and every output drives 3 fF. Input and output delays are given in the plan's
timing budgets.

The payload is opaque except for two fields:

============== ===============================================================
Bits           Field
============== ===============================================================
``[7:0]``      reorder-buffer index, used by flush
``[9:8]``      result class, which decides when the destination tag is broadcast
============== ===============================================================

Result classes:

===== ================ ======= ==============================================
Class Name             Ports   Destination tag broadcast
===== ================ ======= ==============================================
0     single-cycle     any     on the issue bus of its port in its select cycle
1     three-cycle      1 only  on the issue bus of port 1 two cycles after select
2     load             3 only  never; the load return buses wake its consumers
3     no destination   any     never
===== ================ ======= ==============================================

The ports are the simple ALU (0), the complex ALU (1), branch and store data
(2) and load and store address (3). Rename never sends class 1 to a port other
than 1, nor class 2 to a port other than 3.

Outputs hold their values while their valid bit is low. ``issue_payload``,
``issue_dest_tag``, ``issue_src1_tag``, ``issue_src2_tag`` and ``issue_thread``
of port p keep the fields of the last micro-op issued on port p, and
``issued_tag`` of port p keeps the last tag broadcast on bus p. All outputs are
zero after a reset. ``scan_out`` carries no information while ``scan_en`` is 0.

Normal operation
----------------

Pipeline
~~~~~~~~

A micro-op that is at the dispatch ports in cycle D passes these stages:

======= ============= ========================================================
Stage   Cycle         Work
======= ============= ========================================================
DQ      D             the lanes are captured in the dispatch register
WR      D+1           the micro-op is written into an entry and a payload row
SEL     S >= D+2      it requests its port and is granted
RD      S+1           its payload is read
ISS     S+2           it is driven on its issue port
======= ============= ========================================================

A micro-op whose sources are ready when it is dispatched therefore appears on
its issue port in cycle D+4, if it is the oldest requester of its port in D+2.
A single-cycle micro-op granted in cycle S wakes its consumers in S, and a
consumer that is then the oldest requester of its port is granted in S+1.

Entries and age
~~~~~~~~~~~~~~~

An entry holds a micro-op from the end of its WR cycle until the end of the
cycle in which it is granted without being killed, or in which a flush removes
it. Age is the order of dispatch: a micro-op is younger than every micro-op
written before it, and within one cycle a higher lane is younger than a lower
lane. Which entry and which payload row a micro-op takes is not visible at the
ports and is free to the implementation, within the rules of Allocation.

Request and grant
~~~~~~~~~~~~~~~~~

In cycle X a valid entry requests the port given by its ``disp_port`` when each
of its two sources is ready or speculatively ready (see Wakeup) and the
throttle allows the port. Each port is granted to its oldest requester. The
granted micro-op's entry is freed at the end of X unless the pick is killed by
a load cancel in X. A port whose grant is held back (throttle, or the port 1
rule below) grants nothing in that cycle, and its requesters wait.

Port 1 rule. A three-cycle micro-op granted in cycle X reserves the issue bus
of port 1 in cycle X+2, unless its pick is killed. In a cycle whose port 1 bus
is reserved, port 1 grants its oldest requester only if that requester is not
a single-cycle micro-op, and grants nothing otherwise. A younger three-cycle
micro-op can therefore never overtake a waiting single-cycle one, which is
granted at the latest two cycles after it became the oldest requester.

Issue buses
~~~~~~~~~~~

Each issue port p has an issue bus that broadcasts destination tags to every
entry. In cycle X bus p carries:

* the destination tag of the single-cycle micro-op granted on port p in X,
  unless the pick is killed in X;
* on port 1 only, the destination tag of the three-cycle micro-op granted on
  port 1 in X-2, unless that pick was killed.

The port 1 rule keeps these two apart. Loads and micro-ops of class 3 never
broadcast. ``issued_tag_valid[p]`` and ``issued_tag[8p +: 8]`` show in cycle
X+1 what bus p carried in X.

Issue ports
~~~~~~~~~~~

A micro-op granted on port p in cycle S and not killed is driven on port p in
cycle S+2: ``issue_valid[p]`` is 1 and the other issue fields carry its
payload, destination tag, source tags and thread as dispatched.

Wakeup
~~~~~~

Each source of a valid entry has a ready bit and two speculative bits, one for
each load bus. In every cycle X:

* a source whose tag equals a tag broadcast on any issue bus in X becomes ready
  at the end of X;
* a source whose tag equals ``load_wake_tag`` of load bus p while
  ``load_wake_valid[p]`` is 1 in X sets its speculative bit p at the end of X;
  otherwise the speculative bit p is cleared at the end of X;
* a source whose speculative bit p is set during X becomes ready at the end of
  X unless ``load_cancel[p]`` is 1 in X.

A source counts as ready for the request in X if its ready bit or either
speculative bit is set. A pick in X is killed if, with ``load_cancel`` of X
applied, one of the granted micro-op's sources is not ready: that is, the
source is not ready and each of its set speculative bits p has
``load_cancel[p]`` at 1. A killed pick keeps its entry, broadcasts nothing,
reserves nothing, does not appear on ``issued_tag`` and is not issued.

A load wakeup and its cancel. ``load_cancel[p]`` in cycle X withdraws the
wakeup that load bus p gave in X-1. A cancel in a cycle after a cycle without a
wakeup on that bus has no effect. A wakeup and a cancel on the same bus in the
same cycle are independent: the cancel applies to the wakeup of the cycle
before, and the new wakeup stands until the next cycle.

Catch at dispatch. A micro-op at the dispatch ports in cycle D is compared with
the buses of D-1, D and D+1 while it passes DQ and WR. It is written with a
source ready if ``disp_srcN_ready`` was 1, or its tag was broadcast on an issue
bus in D-1, D or D+1, or it was woken by load bus p in D-1 and not cancelled in
D, or it was woken by load bus p in D and not cancelled in D+1. It is written
with speculative bit p set if load bus p woke its tag in D+1. From D+2 on it
follows the rules above.

Rename's view of ready. ``disp_srcN_ready`` in cycle D must include every
issue-bus broadcast up to cycle D-2 (rename sees them on ``issued_tag`` in D-1)
and every load wakeup up to D-2 with the load cancels up to D-1 applied. A
ready bit of 1 is taken as final and is never withdrawn by the queue.

Allocation and credits
----------------------

Credits are reservations. Rename may dispatch a micro-op of thread t only by
spending a credit of thread t, so the queue always has an entry and a payload
row for it.

Banks. Each of the four banks has 32 payload rows and one write port. The n-th
micro-op that arrives at the dispatch ports after reset goes to bank ``n mod 4``,
in lane order within a cycle, whether it is later written or dropped by a flush. Each
bank is kept in four copies, one for each issue port. A micro-op's payload is
written only into the copy of its bank for the port named by ``disp_port``,
which is the only copy that its issue port reads, and the other three copies
of that row are left as they were.

State. At the start of cycle C the queue has:

* ``free_entries``, the number of entries not holding a micro-op;
* ``free_rows[b]``, the number of rows of bank b not holding a micro-op;
* ``unspent[t]``, the credits granted to thread t and not yet spent or expired,
  counted from the cycle in which they are granted;
* the micro-ops in DQ, which arrived in C-1, each with its thread and bank;
* ``next_bank``, the bank of the next micro-op to arrive;
* ``occupancy[t]``, the entries that hold a micro-op of thread t;
* ``quota[t]``, the thread's quota register.

Reservations. The entry reservations are ``sum(unspent) + dq_count``. The
unspent credits reserve the banks ``next_bank``, ``next_bank+1`` and so on
(mod 4), one each, and every micro-op in DQ reserves its own bank, so
``reserved_rows[b]`` is the number of these that fall on bank b.

Grant. In cycle C credits k = 0, 1, 2, 3 are tried in order, and credit k is
available if

* ``free_entries > sum(unspent) + dq_count + k``, and
* bank ``b = (next_bank + sum(unspent) + k) mod 4`` has
  ``free_rows[b] > reserved_rows[b]``.

The number of credits n of cycle C is the number of available credits before
the first one that is not. The headroom of thread t is
``quota[t] - occupancy[t] - unspent[t] - dq_count[t]``. The threads are then
visited in the order r, r+1, r+2, r+3, r, r+1 and so on (mod 4), and each visit
gives one credit to the visited thread if it has headroom left, until n credits
are given or no thread has headroom left. The pointer r starts at 0 after reset
and advances by one in every cycle. The credits given to thread t in cycle C
are shown on ``credit_count[3t +: 3]`` in cycle C+1 and are counted in
``unspent[t]`` from cycle C+1.

Spending. Rename may spend a credit from the cycle after the one in which it is
shown. Each valid lane of thread t at the dispatch ports spends one credit of
thread t. Rename never sends a micro-op without a credit and never drops one
that it has sent.

Expiry. A cycle is quiet for thread t when ``credit_count[3t +: 3]`` is 0 and no
valid lane of thread t is at the dispatch ports. At the end of the 16th quiet
cycle in a row for thread t, all credits of thread t shown up to that cycle and
not yet spent expire, at rename and in the queue alike, and the count of quiet
cycles restarts. Credits given in that cycle, which are shown in the next one,
do not expire. An idle thread therefore holds at most its quota of
reservations, and only for a bounded time after its quota falls.

Release. A reservation ends at the end of the WR cycle of its micro-op, whether
the micro-op is written or dropped by a flush.

Stall. Thread t stalls in cycle C when ``unspent[t]`` is 0 and its headroom is
0 or less. Stalls are counted by the quota unit.

Flush
-----

``flush_valid[t]`` in cycle F flushes thread t at index ``R = flush_rob[8t +: 8]``.
A micro-op of thread t is younger than R when ``(index - R) mod 256`` is in 1 to
128. A thread has at most 128 micro-ops in flight, so an older one gives 129 to
255 and none is removed wrongly, and a flush at the index before the oldest
removes all of them.

The flush removes the thread's younger micro-ops that were at the dispatch
ports in cycle F or earlier:

* entries of thread t holding a younger micro-op are freed at the end of F+1,
  except one granted in F+1 whose pick is not killed, which issues;
* a younger micro-op of thread t in WR in F+1 (at the dispatch ports in F) is
  dropped. It still took its bank in the round-robin order and its reservation
  ends.

Micro-ops granted in F or F+1 still issue, and the execution pipes discard them
by their reorder-buffer index. Micro-ops at the dispatch ports in F+1 or later
are not affected. Flushes of different threads in one cycle act independently.

Tag reuse after a flush. A destination tag of a micro-op removed by a flush in
cycle F may appear in a micro-op dispatched in cycle F+5 or later, not earlier.
A three-cycle micro-op granted in F+1 broadcasts in F+3, and a consumer
dispatched in F+5 compares with the buses from F+4 on, so it can't be woken by
that stale broadcast. The load buses give no wakeup after cycle F+3 for a load
that a flush in F removes or whose result the load pipe discards.

Throttle
--------

The droop sensor's ``alarm`` is registered at every edge of ``clk``. In a cycle
in which the registered alarm is 1, at most two ports are granted: ports 0 and
1 in the first such cycle, then ports 2 and 3, alternating while the alarm
stays registered. In the first cycle in which the registered alarm is 0 again,
all ports are allowed, and the next throttled cycle starts with ports 0 and 1.
If ``alarm`` rises in cycle A, select is limited from A+1, and the issue ports
show at most two valid micro-ops from cycle A+3 on. A throttled port's
requesters wait. A bus reservation made by a three-cycle pick stands even if
port 1 is not allowed in the reserved cycle.

The sensor's ``threshold`` input is driven by the THRESHOLD register. The
sensor raises ``alarm`` 250 ps after a rising edge of ``clk`` when the supply
that it measures, as a 6-bit code, is below the threshold code at that edge.

Forced throttle (release 2.2). Firmware can hold issue at two ports a cycle
without an alarm by setting THROTTLE_FORCE, bit 1 of CONTROL. The throttle
register is loaded with ``alarm`` OR THROTTLE_FORCE at every edge, so while
the bit is 1 the throttle acts exactly as while ``alarm`` is high. Everything
said above of the registered alarm, and of THROTTLE_CYCLES below, holds for
that OR. Because the bit and the alarm feed one register, a throttled period
in which one of them falls while the other is 1 goes on without a break, and
its port pairs keep alternating. The latency from a CONTROL write that the core
performs in cycle W, with ``alarm`` low, is:

========= ================================================================
Cycle     Seen
========= ================================================================
W         the write is performed and THROTTLE_FORCE is still 0
W+1       THROTTLE_FORCE is 1 (the bit's first cycle, as A for ``alarm``)
W+2       select is limited and ports 0 and 1 are granted
W+3       ports 2 and 3 are granted, and the issue ports still show the
          unlimited grants of W+1
W+4       the issue ports show at most two valid micro-ops (ports 0 and
          1), and the pairs alternate from here on
========= ================================================================

The issue ports therefore show at most two valid micro-ops from the third
cycle after the first cycle in which the bit is 1, the latency of ``alarm``.
A write that clears the bit in cycle V, with ``alarm`` low, limits select up
to V+1 and the issue ports up to V+3, and all ports are granted from V+2 and
shown from V+4. THROTTLE_CYCLES then counts V-W throttled cycles for the
window. The alarm path keeps its latency of three cycles from the sensor's
pin, because the OR stands before the throttle register.

Quota unit
----------

The quota unit runs in intervals of INTERVAL cycles. The first interval starts
in the first cycle out of reset, and after a write of INTERVAL a new interval
starts in the cycle after the write, with the counts of the interval in
progress discarded. This holds for a write in the last cycle of an interval
too: that interval is neither copied nor followed by a move. During an interval it counts for each thread the
stall cycles and the peak of ``occupancy[t]`` seen at the start of each cycle.
At the end of the last cycle L of an interval it copies the counts to STALLS
and PEAK, and clears them for the next interval. At the end of cycle L+1 it
moves entries between threads by this rule:

1. The receiver is the thread with the most stall cycles in STALLS, the lowest
   number on a tie. If no thread stalled, nothing moves.
2. The donor is the thread other than the receiver with the largest spare,
   ``QUOTA - PEAK``, the lowest number on a tie.
3. If the donor's spare is at least 4, the donor's QUOTA is at least 8 and the
   receiver's QUOTA is at most ``ENTRIES - 4`` (44 in ``torun_iq``, 60 in
   ``torun_iq64``), the donor's QUOTA falls by 4 and the receiver's rises by 4.
   Otherwise nothing moves.

The rule uses the quotas of cycle L+1. If the ring writes a QUOTA register in
cycle L+1, the write takes effect and the move of that interval is not made.
A write of INTERVAL in L+1 leaves that move as it is.
With INTERVAL at 0 no interval ends, nothing is counted and nothing moves.
Credits already granted are not taken back when a quota falls, and the thread
gets no new credits until its headroom is positive again.

Quota hold (release 1.1). The QUOTA_HOLD bit of CONTROL lets firmware run its
own quota policy from STALLS and PEAK. While QUOTA_HOLD is 1 the quota unit
counts, and copies STALLS and PEAK at the end of every interval, as before, but
moves nothing, and the quotas change only by ring writes. The move at the end
of cycle L+1 is held if QUOTA_HOLD is 1 in cycle L+1. A CONTROL write that the
core performs in cycle L therefore holds or releases that move, and one
performed in L+1 acts from the next interval on. When QUOTA_HOLD is 0 again,
the next move follows the rule above with the STALLS and PEAK of the interval
just ended. A QUOTA write in cycle L+1 takes effect whatever the value of
QUOTA_HOLD, and with QUOTA_HOLD at 0 it still cancels the move of that
interval. With INTERVAL at 0 nothing is counted and nothing moves, whatever the
value of QUOTA_HOLD.

Registers
---------

Registers are reached over the ring. Each is zero-extended to 32 bits when read.

======== ================== ==== ============ ==============================================
Address  Name               Bits Reset        Access
======== ================== ==== ============ ==============================================
0x00-03  QUOTA0 to QUOTA3   7    ENTRIES/4    read, write; moved by the quota unit
0x04     INTERVAL           16   512          read, write; a write restarts the interval
0x05     THRESHOLD          6    0x20         read, write; drives the sensor
0x06     THROTTLE_CYCLES    16   0            read, write; counts throttled cycles
0x07     CONTROL            2    0            read, write; bit 0 holds quota moves (release
                                              1.1), bit 1 forces the throttle (release 2.2)
0x08-0B  STALLS0 to STALLS3 16   0            read only; stalls of the last interval
0x0C-0F  PEAK0 to PEAK3     7    0            read only; peak occupancy of the last interval
0x10-13  OCCUPANCY0 to 3    7    0            read only; occupancy now
======== ================== ==== ============ ==============================================

QUOTA resets to ``ENTRIES/4``, which is 12 in ``torun_iq`` and 16 in
``torun_iq64``. QUOTA, PEAK and OCCUPANCY have 7 bits in both blocks. A thread
holds at most ``ENTRIES`` entries, so bit 6 of PEAK and OCCUPANCY is never set
in ``torun_iq``, and is set in ``torun_iq64`` only when a thread holds all 64
entries.

A write stores the low bits of the data and ignores the rest. THROTTLE_CYCLES
adds one in every cycle in which the registered alarm is 1, and stays at 0xFFFF
once there. In release 2.2 that includes every cycle throttled by
THROTTLE_FORCE. A ring write of THROTTLE_CYCLES in the same cycle as an increment
wins, so the written value is kept. A read returns the value at the start of
the cycle in which the core performs the access. A write to a read-only
register, and any access to an address above 0x13, is not carried out and is
not acknowledged.

Release 1.1 adds CONTROL at 0x07, an address that release 1.0 left unmapped
and refused. Release 2.2 adds bit 1. Its bits are:

===== ============== ========= ==============================================
Bit   Field          Releases  Meaning
===== ============== ========= ==============================================
0     QUOTA_HOLD     from 1.1  1 holds the quota unit's moves (see Quota unit)
1     THROTTLE_FORCE 2.2       1 throttles issue as a high ``alarm`` does (see
                               Throttle); reset 0
31:2  (none)         from 1.1  read as 0, ignored on write
===== ============== ========= ==============================================

In releases 1.1, 2.0 and 2.1 bit 1 does not exist: it reads as 0 and is
ignored on write, as bits 31 to 2 are. Release 1.1 stated that bits 31 to 1
are ignored on write, so firmware written to that statement that sets
QUOTA_HOLD by writing all ones to CONTROL also forces the throttle on release
2.2, and reads back 0x3. Firmware for release 2.2 must write bit 1 as 0 unless
it means to force the throttle.

Register ring
-------------

Packet. The ring is a byte stream on ``ring_in_data`` with a frame bit on the
first byte of each packet. A packet is six bytes:

==== ========================================================================
Byte Content
==== ========================================================================
0    command: bit 7 write, bit 6 acknowledge, bits 5:0 node number
1    register address
2-5  data, least significant byte first
==== ========================================================================

Forwarding. Every byte, frame bit included, that is on ``ring_in_*`` in ring
cycle k is on ``ring_out_*`` in ring cycle k+12, changed only as follows. The
node number of every command byte leaves decremented by one (mod 64). A packet
whose incoming node number is 0 is addressed to this node. The acknowledge bit
leaves set if it came in set or if this node carried out the packet's access.
The data bytes of a read that this node carried out leave with the register's
value. All other bytes leave as they came.

Access. For a packet addressed to this node, the access is carried out if the
address names a register that allows it and the core domain is out of reset.
An access that is not carried out raises no request. From release 1.1 a read
or write of 0x07 (CONTROL) raises its request and is carried out and
acknowledged under the same rules as one of QUOTA. Release 1.0 raised no
request for 0x07 and left the packet unacknowledged.
A read is requested when the address byte is in, and a write when the last
data byte is in. The request crosses to ``clk`` as a four-phase handshake: the
ring side raises its request, the core side performs the access and raises its
acknowledge, the ring side lowers the request, and the core side lowers the
acknowledge. The address and data are held in ring-side registers while the
request is high, and read data in core-side registers while the acknowledge is
high. A new request waits for the acknowledge to fall.

Timing. Counting ring cycles from the command byte at the pins (cycle 0), a
write's request rises at the end of cycle 6 and a read's at the end of cycle 2.
In simulation, where a synchronizer takes exactly two edges, the core performs
the access at the third rising edge of ``clk`` strictly after the ring edge
that raised the request, and a write is seen by the core logic from the cycle
after that edge. The ring side lowers the request at the third ring edge
strictly after the acknowledge rises, and the core lowers the acknowledge at
the third rising edge of ``clk`` strictly after the request falls. In silicon a
synchronizer may take one edge more when its input changes at its first edge.
With each crossing bounded to one core period, a handshake still ends within
eight ring cycles. The command byte leaves with the acknowledge only if the
ring side has seen the acknowledge by the end of ring cycle 11, which at the
specified clock rates leaves several cycles to spare.

Spacing. Two frame bits are at least six ring cycles apart. Consecutive packets
addressed to this node start at least eight ring cycles apart, because a
four-phase handshake takes up to eight ring cycles. These spacings hold at the
pins, across a ring reset as well. A request that can't be raised by the end of
ring cycle 6, because the handshake before it has not ended, is dropped: the
access is not carried out and is not acknowledged. A request that waits for the
handshake before it rises at the third ring edge strictly after the acknowledge
falls. A request that falls due while the ring side sees the core reset waits
in the same way, up to the end of cycle 6. Once the ring side sees the core
reset, it sets no acknowledge bit that it has not yet sent, even for an access
that the core carried out, because the reset clears the register. After a core
reset the core side performs no access until it has seen the request low, so a
request left high across the reset is never carried out later.

Resets
------

Each reset is synchronized in its own domain and then acts synchronously.
``rst_n`` must stay low for at least eight ``clk`` cycles and ``ring_rst_n``
for at least four ``ring_clk`` cycles, with both clocks running. Eight core
cycles are more than two ring cycles, so the ring side always sees a core
reset. The internal reset follows its pin by two rising edges of its clock when
asserted and when released. With the pin first sampled low at edge a, the
domain's outputs are at their reset values from cycle a+3. With the pin first
sampled high at edge b, cycle b+2 is its first cycle out of reset. While a
domain is in internal reset no port of that domain accepts a transfer, and its
outputs stay at their reset values until its first cycle out of reset.

At power-up both resets are applied. A reset of one domain alone, as below,
assumes that the other domain has been reset since power-up.

Core reset alone. While the core domain is in reset every entry is empty, no
credits are granted (``credit_count`` is 0), every unspent credit is dropped at
both ends and every thread's count of quiet cycles restarts, the bank order
restarts at bank 0, the issue and issued-tag outputs are 0, dispatch lanes,
flushes, load wakeups and load cancels are ignored, and every register takes
its reset value. The ring keeps forwarding bytes with the fixed latency. The
ring side sees the core's internal reset through its synchronizer, from the
second ring edge strictly after the internal reset rises to the second strictly
after it falls; while it sees it, it raises no request, withdraws a pending
one, and the packets addressed to this node leave unacknowledged and unchanged
except for the node number. The first credits after the core reset ends are
granted in the first cycle out of reset and shown in the cycle after.

Ring reset alone. With ``ring_rst_n`` first sampled low at ring edge a and
first sampled high at ring edge b, ``ring_out_data`` and ``ring_out_frame`` are
0 from ring cycle a+3 to b+2, incoming bytes are discarded and the bytes in
flight are lost. A pending request is withdrawn. A write whose request was
already seen by the core may have been carried out, and its packet is lost
either way. The core domain runs on, and its registers keep their values. The
first byte accepted after the ring reset ends is the one at the pins in ring
cycle b+2.

An access that meets the end of either reset is either carried out and
acknowledged, or neither. One that meets the start of a core reset may be
carried out whether or not it is acknowledged, and the reset then clears the
register. One that meets the start of a ring reset may be carried out, and its
packet is lost.

Release 1.1 gives CONTROL the reset behaviour of a QUOTA register. A core
reset clears QUOTA_HOLD, so the quota unit moves entries again from the first
interval after the reset, and a ring reset leaves CONTROL as it was. A CONTROL
access that a core reset meets in mid-access, and one in the first cycle after
either reset ends, has the outcome that a QUOTA access would have in its place.

In release 2.2 a core reset also clears THROTTLE_FORCE, together with the
throttle register, so the throttle follows ``alarm`` alone from the first
cycle out of reset. A ring reset alone leaves THROTTLE_FORCE set, and the
throttle keeps limiting issue and THROTTLE_CYCLES keeps counting through it.

Test
----

``scan_en`` at 1 shifts the scan chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]`` on one clock, and the last chain carries the ring domain:

============== ===== ====================== =====================
Block          K     Chains on ``clk``      Chain on ``ring_clk``
============== ===== ====================== =====================
``torun_iq``   9     0 to 7                 8
``torun_iq64`` 12    0 to 10                11
============== ===== ====================== =====================

Each scan flop inverts, and inverters are added in a chain where needed, so
that every chain is non-inverting from ``scan_in`` to ``scan_out``. The
integration notes give the length of each chain of each block in each
release. In functional operation ``scan_en`` is 0. Clock gates are
transparent while ``scan_en`` is 1.
