Torun-IQ implementation plan
============================

Torun-IQ is the integer issue queue of a four-thread server core, built as one
flat block (``torun_iq``) in the ASAP7 kit for a core clock of 850 MHz
(1.176 ns) at the slow corner (SS, 0.63 V, 100 C). It holds ``ENTRIES``
micro-ops (64 planned) in flops, keeps their 46-bit payloads in sixteen
``fakeregfile_32x46`` macros and contains the droop sensor macro
``droop_sensor``. The behaviour at the ports and registers is given in the
Torun-IQ interface specification. This plan gives the structure, the
floorplan, the clocking and the budgets from which the implementation is
built.

Units
-----

============== ===============================================================
Module         Function
============== ===============================================================
torun_iq       top: ports and instances only
iq_entry_array the entries: valid, thread, port, result class, tags, ready and
               speculative bits, payload pointer (bank and row), reorder-buffer
               index; the 2 x ENTRIES x 6 wakeup comparators; flush compare
iq_age_matrix  one older-than bit for each pair of entries, set at dispatch;
               the oldest ready request of each port
iq_select      requests, throttle mask, port 1 rule, grant, destination-tag
               mux, issue buses, load-cancel kill, payload read address
iq_dispatch    dispatch register, bank steering, catch over the tag history,
               flush of the lanes in WR, entry and payload write
iq_credit      free entries and rows, reservations, credit grant, expiry,
               quota check, stall
iq_quota       interval timer, stall and peak counts, quota moves
iq_payload     the sixteen ``payload_ram`` instances, write fan-out and
               per-port bank select
iq_issue       issue and issued-tag registers
iq_regs        core-domain registers and the core side of the ring handshake
ring_node      ring-domain packet decode, twelve-cycle forwarding, ring side of
               the handshake
iq_throttle    alarm register and the two-port limit
payload_ram    wrapper of the payload macro, with its clock gates
clock_gate     wrapper of the kit's ICG cell
sync_2ff       two-flop synchronizer
reset_sync     reset synchronizer
droop_sensor   black-box stub of the sensor
============== ===============================================================

Payload storage
---------------

Each micro-op's payload is written once and read once, after select. The
queue can write four payloads and read four in every cycle. Rather than a
4-write, 4-read array, it is split into four write banks of 32 rows, each
copied once for every issue port. This gives sixteen 1R1W macros of 32 x 46
bits. Copy (b, p) is read by port p only, and a micro-op is only ever issued
on the port of its class (``disp_port``), so its payload is written only into
the copy of bank b for that port. A bank write therefore clocks one copy
instead of four. The copy is decoded from the bank and ``disp_port`` ahead of
the dispatch register and kept there with the lane, so that the write enable
of a copy is no deeper than that of its bank.
Arrivals go to banks in strict round-robin order, so the micro-ops of one
cycle always go to different banks. An entry keeps the bank and row of its
payload, which are allocated separately from the entry, so that all 128 rows
serve at most 80 entries and a bank fills only when 32 micro-ops wait in it.

The read address is driven in the select cycle from the grant, the macro
registers it at the end of that cycle, and the bank of each port is selected
in the next cycle into the issue register. The macro model of the kit is
replaced by the project's own, because the kit's ORs each write into the old
word, ignores the mask and does not compile.

Wakeup and select
-----------------

The scheduler follows the segmented scheduler of the proAptiv core overview
presentation (section "proAptiv Instruction Issue - Segmented Scheduler"):
age-priority picking with one age vector per entry in a non-shifting queue,
and operands and payload read after scheduling. Wakeup is by encoded tag, the
first of the techniques that the section "proAptiv Instruction Issue -
Transitive Wakeup" lists, with wakeup, pick and tag mux in one cycle.

The wakeup-select loop closes in one cycle: ready flops, request, age-matrix
grant, destination-tag mux, broadcast to every source, compare and the ready
flop again. Load wakeups arrive late (765 ps), so each load tag is predecoded
at the south edge into two one-hot nibbles and carried on a trunk over the
array. Each source picks its own match with its stored tag as the select, and
the raw match ends in a speculative flop, one per load bus. The speculative
bits count as ready in the next cycle's request and are merged, or cleared by
a cancel, at the end of that cycle. The load path therefore holds no merge or
cancel gate, and the cancel reaches only gates next to the registers: the
ready merge, the kill of a pick, the suppression of its broadcast and the
valid bits of the issue and issued-tag registers.

Allocation and credits
----------------------

Credits are reservations of an entry and of a row of the bank that the
corresponding arrival will use. Because arrivals take banks in the same
round-robin order in which credits reserve them, every micro-op that rename
sends finds an entry and a row. Micro-ops in the dispatch register are
counted until they are written or dropped. Unspent credits of a thread expire
after 16 quiet cycles, so that an idle thread does not hold entries after its
quota falls.

Clocks and resets
-----------------

============ ========= ============================================================
Clock        Period    Use
============ ========= ============================================================
``clk``      1.176 ns  the queue, the registers, the sensor
``ring_clk`` 4.0 ns    the ring node, asynchronous to ``clk``
============ ========= ============================================================

In scan shift both clocks run at 10 ns. The two domains meet only in the ring
handshake: the request crosses to ``clk`` through ``sync_2ff`` with the
address and data held in ring-side registers, and the acknowledge crosses
back through ``sync_2ff`` with the read data held in core-side registers. The
core reset reaches the ring side through ``sync_2ff``. Each crossing and each
reset pin is bounded by one core period (``set_max_delay``), with no hold
check.

Both resets are synchronized in their own domain by ``reset_sync`` and act
synchronously, because the kit's scan flops have no asynchronous reset. The
internal reset therefore follows its pin by two edges, and each clock must run
during reset.

Clock gates are ICG cells behind ``clock_gate``, with their test enable on
``scan_en``. The static fields of each entry are gated per entry, and the
age-matrix rows, the counters, the payload write registers and the issue
registers are gated too. Each payload macro's read clock is gated by its read
enable and its write clock by its write enable. The macros' clock pins are
taken off the macro tree and balanced with the register tree.

Full scan uses the kit's SDFH flops, whose only output is inverted, so the
chains invert. There are eight chains on ``clk`` and one on ``ring_clk``,
never mixed, stitched by location after the first global placement. No chain
ends on a synchronizer's first stage.

Timing budgets
--------------

The core period is 1,176 ps, with 35 ps of setup uncertainty and 5% derates on
cells and nets, early and late. Port budgets count from the mean clock arrival
at the registers.

=============================================== ==================================
Path                                            Budget
=============================================== ==================================
``load_wake_*`` pin to speculative flops        1,176 - 765 - 35 = 376 ps, less
                                                setup, clock derate and the port
                                                registers' offset from the mean
                                                arrival: about 330 ps
``load_cancel`` pin to ready, kill and issue    the same, about 330 ps
valid registers
wakeup-select loop, ready flop to ready flop    about 1,050 ps
grant to payload read address at the macro      within the select cycle
macro read (218 ps typical, 10% derated) to     within the read cycle
issue register
issue register to ``issue_*`` pins              1,176 - 470 - 35 = 671 ps
issued-tag register to ``issued_tag*`` pins     1,176 - 765 - 35 = 376 ps, about
                                                370 ps after the clock-to-output
dispatch pins to dispatch register              1,176 - 530 = 646 ps
flush pins to flush register                    1,176 - 590 = 586 ps
credit register to ``credit_count`` pins        1,176 - 590 = 586 ps
ring pins to ring registers and back            2,000 ps of the 4,000 ps period
=============================================== ==================================

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty, must come within about 5% of the period (worst slack no worse
than about -59 ps) before routing starts.

Floorplan
---------

The outline is a rectangle of 1.6:1 with the long edges north and south,
sized at the first synthesis for 48% utilization, counting cells and macros
over the core. The low utilization leaves room for the broadcast wiring: six
tag buses of 8 bits (plus valid) reach 2 x ENTRIES comparators spread over
the whole array.

With about 50,000 cells (about 6,100 um2 with scan flops), sixteen macros of
6.08 x 16.8 um (1,634 um2) and the sensor with its halo (about 14 x 12 um),
the core is about 16,400 um2, or about 162 x 101 um. The figures of the
synthesized netlist replace these estimates in the floorplan script, which
computes the outline from the netlist's area.

Trial synthesis gave 73,600 cells at 64 entries, about half again the plan, so
the entry count was set to 48, the accepted count nearest 50,000 cells (54,200
cells). At 48 entries the cells take 7,026 um2 and the scan flops add 406 um2.
With the macros (1,634 um2) and the sensor with its halo (169 um2) at 48%,
the core is 19,285 um2, 176.8 x 109.1 um, and the die 181.1 x 113.4 um with a
2.16 um margin on each side. The south band is the macros' 16.8 um height plus
their halo, and the gap between the two pairs of port groups is about 49 um
wide, for the load and issued-tag pins and the predecode.

================ ==============================================================
Region           Contents
================ ==============================================================
north band       dispatch register, bank steering, credit and quota logic,
                 flush registers, their pins
middle           entry array and wakeup comparators, with the age matrix and
                 select in its southern half
south band       the sixteen payload macros in four groups, one group per
                 issue port under its port's pins; issue registers beside each
                 group
south centre     a gap between the port groups for the load-wakeup and
                 issued-tag pins, the load predecode and the wakeup trunk
west band        ring node, handshake, core-domain registers, scan pins
================ ==============================================================

The macros keep R0 or MY, so that their M4 pins stay horizontal. They stand
back to back in pairs with their pin edges facing routing channels. The
sensor's centre is placed at one third of the die width from the west edge
and at half the height, inside the entry array, with a 2 um hard placement
halo and M1 to M4 blocked over its body. Signals, the wakeup trunk included,
cross it on M5 and above. Pins are on M5 and M7 on the north and south edges
and on M4 and M6 on the west edge. Signals use M1 to M7, and power uses M8 and
M9 and, for straps only, M1, M2 and M5 to M7.

Power grid
----------

Rails on M1 and M2 follow the rows. Straps run on M5 (vertical) and M6
(horizontal) over the array and over the macros' M4 supply pins. M7 carries
vertical straps at a coarse pitch, because M6 and M8 are both horizontal and
need M7 between them. A mesh on M8 and M9 feeds the block from above. Its
straps are 2 um wide, the deck's maximum, and each net has one every 6 um on
each layer, because the kit's M8 and M9 have 0.4 ohm a square and carry the
bump current across the block. Each rail of the sensor gets an M6 strap along
its north edge, stitched to its M4 pins by M5 stubs about every 0.5 um.

The payload macros draw most of the block's current in the south band. Over
each macro a grid of its own adds, per net, an M5 strap every 0.54 um, an M6
strap every 1.08 um and an M7 strap every 2.16 um, so that every M4 pin line
meets eleven M5 straps of its net along its whole length. The macros of a pair
stand back to back 0.02 um apart, so each orientation has its own macro grid
with no halo on the side that faces the pair. With one halo all round, the two
grids overlapped there and the grid generator left the inner half of each
macro without straps.

The block is signed off with its supply fed from above by micro-bumps at a
40 um pitch, VDD and VSS in a checkerboard, at x = 20, 60, 100, 140 and 180 um
and y = 20, 60 and 100 um of the block, VDD where the column and row numbers
add up to an even number. Each bump's 16 um pad lands on the M9 straps of its
net beneath it. The specification gives no bump plan, so this feed is an
interface condition of the block: the level above lands its bumps at this
pitch, pad size and alignment, or shows that its own feed gives no more drop.
ASAP7 has no layer above M9, so the bumps land on this block's own M9 and the
drop measured from them is the whole on-die drop, with the block's own M8 and
M9 mesh counted in it. Feeding every M9 strap as an ideal pin would leave that
mesh counted by neither level, so it is not used.

The static drop must stay within 2% of the supply on each rail. Sign-off adds
1.2 mW for each payload macro and 1.5 mW for the sensor to what their Liberty
states. The sensor's Liberty states no power, so it counts exactly 1.5 mW. The
payload macro's Liberty gives 1.345 pJ on every edge of each clock pin, about
2.3 mW for each running clock pin at 850 MHz, so a macro counts up to about
5.8 mW, and the south band's grid is designed for that. Gating the macro
clocks by their enables keeps the average well below it, and a bank write
clocks only the copy of its port (section Payload storage), so each copy's
write clock runs about a quarter as often as its bank is written.

Verification
------------

The interface specification and a cycle-accurate reference model come before
the RTL. The self-checking top-level testbench compares every output bit of
the design with the model in every cycle. Its runs are listed in the
testbench's own section of the README. The sustained workload measures the
issue rate and gives the activity for power. Sign-off is the ``signoff``
command on ``torun_iq`` in the ``func`` and ``shift`` modes at the SS, TT and
FF corners.

Release 1.1
-----------

Release 1.1 adds CONTROL at 0x07 (the interface specification, sections
Quota unit and Registers) as a functional ECO on the routed database of
release 1.0. The RTL, testbench and bench list of release 1.0 stay as they
are, so that make rebuilds that database exactly. The RTL change and the
model and testbench change are patches in ``eco/``, applied by make to a copy
in the build folder, and the CONTROL cases join the ``ring``, ``credits`` and
``resets`` runs, so the bench keeps its twelve runs. Make synthesizes the
patched copy with the release's script and settings. That netlist is the
reference of the ECO for equivalence and gate simulation, and no layout is
built from it.

The edit list follows the difference of the two synthesized netlists: the
ring node's read and write address checks, the CONTROL flop with its write
decode and next state, the sixteen read data bits at 0x07, and a gate on the
quota unit's move. ``flow/eco1.tcl`` makes these edits on release 1.0's
routed database in a flow variant of its own (``eco1``), so that release
1.0's variant and its timing ECO stage are left as they are. New cells go
into free sites beside the logic that they join, and no cell of release 1.0
moves. The CONTROL flop is a scan flop in the west band, clocked from the
ungated ``clk`` leaf of INTERVAL[4] and stitched into chain 3 ahead of it
with an inverter, so the chain stays non-inverting at 683 flops. The touched
nets are routed again incrementally, and the timing ECO stage then runs on
the new database. Release 1.1 is signed off by ``signoff/torun_iq_eco1.toml``
with the limits of ``torun_iq``, a frozen comparison with release 1.0's final
DEF (ports, pins, pin order, outline, placement and the clock tree, with the
CONTROL flop as its one new sink), and goals of its own: no cell of release
1.0 moved, the count of added cells, and a bound on rerouted nets taken from
a trial run.
