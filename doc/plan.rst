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

============================================================== ==================================
Path                                                           Budget
============================================================== ==================================
``load_wake_*`` pin to speculative flops                       1,176 - 765 - 35 = 376 ps, less
                                                               setup, clock derate and the port
                                                               registers' offset from the mean
                                                               arrival: about 330 ps
``load_cancel`` pin to ready, kill and issue valid registers   the same, about 330 ps
wakeup-select loop, ready flop to ready flop                   about 1,050 ps
grant to payload read address at the macro                     within the select cycle
macro read (218 ps typical, 10% derated) to issue register     within the read cycle
issue register to ``issue_*`` pins                             1,176 - 470 - 35 = 671 ps
issued-tag register to ``issued_tag*`` pins                    1,176 - 765 - 35 = 376 ps, about
                                                               370 ps after the clock-to-output
dispatch pins to dispatch register                             1,176 - 530 = 646 ps
flush pins to flush register                                   1,176 - 590 = 586 ps
credit register to ``credit_count`` pins                       1,176 - 590 = 586 ps
ring pins to ring registers and back                           2,000 ps of the 4,000 ps period
============================================================== ==================================

Placed timing at the slow corner, with scan flops, clock gates, derates and
uncertainty, must come within about 5% of the period (worst slack no worse
than about -59 ps) before routing starts.

Floorplan
---------

The die is a rectangle of 1.6:1 with the long edges north and south, sized at
the first synthesis for 48% utilization, counting cells and macros over the
core. The ratio is that of the die, not of the core. The low utilization
leaves room for the broadcast wiring: six tag buses of 8 bits (plus valid)
reach 2 x ENTRIES comparators spread over the whole array.

With about 50,000 cells (about 6,100 um2 with scan flops), sixteen macros of
6.08 x 16.8 um (1,634 um2) and the sensor with its halo (about 14 x 12 um),
the core is about 16,400 um2. The figures of the synthesized netlist replace
these estimates in the floorplan script, which computes the outline from the
netlist's area.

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

Derivative torun_iq64
---------------------

``torun_iq64`` is the queue at its planned size of 64 entries, for a core that
trades area for a deeper window. It is a derivative of release 1.1, not a new
release of ``torun_iq``. Releases 1.0 and 1.1 stay as they are, and make keeps
rebuilding them exactly. The derivative keeps release 1.1's function, CONTROL
included, and its ports, clocks, modes, corners, port budgets, routing layers,
static drop limit, threshold mix and sensor placement rule. Only the entry
count, the outline and the number of scan ports change. The cell is named
``torun_iq64`` in every view (GDS, LEF, Liberty, netlist, SPEF), so that one
library can hold both blocks.

The derivative's ports must behave cycle for cycle as release 1.1's reference
model at ``ENTRIES`` = 64. Release 1.1's testbench, with its twelve runs, is
the judge on the RTL and on the synthesized and final netlists. The bench
changes only in the design's name, the entry count and the width of the scan
ports. It may gain cases inside its twelve runs for states that only 64
entries reach (bit 6 of PEAK and OCCUPANCY) or that a surviving mutant shows
to be unchecked. Such cases are written from the interface specification, the
model's function does not change, and no check is removed or weakened. Every
RTL change that the derivative needs for timing must therefore be invisible at
the ports and add no cycle, so dispatch to issue stays at four cycles and
wakeup with select at one. Restructuring, duplication and precomputation are
allowed. A new pipeline stage is not.

Source and build
~~~~~~~~~~~~~~~~

The derivative has no source tree of its own in the repository. ``make
iq64-source`` copies ``rtl/``, ``tb/`` and ``constraints/`` into
``build/iq64/source/``, applies release 1.1's patches in ``eco/`` and then the
derivative's own patches in ``iq64/``, and leaves plain one-module-per-file
sources there. Files of the copy keep their dates unless their content
changes.

========================== ====================================================
Patch                      Change
========================== ====================================================
``iq64/rtl.patch``         top renamed ``torun_iq64`` in ``rtl/torun_iq64.sv``,
                           ``ENTRIES`` 64, ``scan_in`` and ``scan_out`` 12 bits
                           wide
``iq64/tb.patch``          the bench instantiates ``torun_iq64`` with the wider
                           scan ports and runs 64 entries by default
``iq64/constraints.patch`` both modes name the derivative's scan ports, with
                           chains 0 to 10 on ``clk`` and chain 11 on
                           ``ring_clk``
========================== ====================================================

Later RTL and bench changes of the derivative are patches in ``iq64/`` as
well, because ``rtl/`` and ``tb/`` of release 1.0 are locked. The make
variable ``DESIGN`` selects the level. The derivative's targets set it to
``torun_iq64`` with ``ENTRIES`` at 64 and run the flow in a folder of its own,
``build/iq64/flow/``, where every stage is kept under the design name
``torun_iq64``, so the release's results are left as they are.

==================== ==========================================================
Target               Result
==================== ==========================================================
``iq64-source``      the assembled source in ``build/iq64/source/``
``iq64-synth``       synthesis with the release's script and settings
``iq64-place``       the flow through placement, with scan stitched
``iq64-equiv``       equivalence of the placed netlist with the RTL
``iq64-gds``         the routed layout after the timing ECO stage, and its GDS
==================== ==========================================================

The bench list is ``iq64/design.json``. The sign-off configuration
``signoff/torun_iq64.toml`` includes the locked limits
``signoff/torun_iq64.limits.toml`` and the sections shared with the release
(``signoff/torun_iq.common.toml``), and names the derivative's own
constraints. The release's modes and bump feed stand apart in
``signoff/torun_iq.release.toml``, which the derivative does not include. Its
bump feed is written by ``scripts/bump_sources.py`` from its own floorplan.

Size and outline
~~~~~~~~~~~~~~~~

Trial synthesis of the derivative's source with the release's script and
settings gave 73,373 cells, of which 7,435 are registers (7,257 on ``clk``
and 178 on ``ring_clk``), and 10,883.2 um2, macros included (commit 03dcfe9,
record Derivative torun_iq64). The floorplan script sizes the outline from
that netlist as the release's was (section Floorplan):

=========================================== ==============
Item                                        Area (um2)
=========================================== ==============
standard cells                              9,483.6
scan flop increase                          542.0
sixteen payload macros                      1,634.3
sensor with its 2 um halo                   169.3
cells and macros                            11,829.2
core at 48% utilization                     24,644
=========================================== ==============

With the release's margins of 2.16 um on every side and the die at 1.6:1,
the core is 199.854 x 123.390 um (3,701 sites, 457 rows) and the die
204.174 x 127.710 um (26,075.0 um2, 1.599:1). Distances across the array grow
by about 1.13 against the release's 181.116 x 113.400 um, and the die area by
1.27. An earlier estimate of about 216 x 135 um added the macros to the
synthesized area, which already holds them. The outline is frozen in the
script at the derivative's RTL freeze and kept by later RTL changes, as the
release's was, and its area is the derivative's die-area goal in
``signoff/torun_iq64.toml``. The locked limits bound the
cells at 147,200, twice the 73,600 cells of the sizing synthesis at 64
entries (record Sizing).

Floorplan
~~~~~~~~~

The regions are those of the release, scaled to the new outline: dispatch,
credit and quota logic in the north band, the entry array in the middle with
the age matrix and select in its southern half, the load pins, predecode and
wakeup trunk in the gap between the port groups, and the ring node, registers
and scan pins in the west band. Pins keep their edges and layers. The
sensor's centre is at one third of the new die width from the west edge and
at half its height, at (68.07, 63.72) um on the site and row grid, inside
the entry array, with the same halo and blockage.

The payload macros are placed against the bumps rather than scaled. The bumps
keep the release's 40 um checkerboard from the block's lower-left corner, and
bumps of one net repeat every 80 um along a row. A macro group therefore
keeps the supply feed of the release only where its centre keeps its release
offset, modulo 80 um, from the bumps of each net. Scaled by 1.19, the east
pair of groups would move by about 28 um and change its nearest bump of each
net. On a die 204 um wide, no position but the release's own keeps that
relation, because a group moved by 80 um would lie beyond the core, on
another group or in the gap that the load pins need. The four groups therefore stand at the release's positions, from
x = 4.32 to 176.77 um, each under its port's pins. The gap between the groups
of ports 1 and 2 (x = 66.10 to 115.02 um) holds the load pins, and the band
east of the group of port 3, 25 um wide, holds logic of the middle region. The macros keep their orientations, their grids of the
same pitches over each macro's whole width and the M6 bridges across the
band, so each macro's grid is at least as strong as in the release.

While the die stays under 220 x 140 um, the checkerboard has the fifteen bump
sites of the release, at x = 20 to 180 um and y = 20 to 100 um. The east band
then reaches about 24 um beyond the last bump column and the north band about
28 um above the last row, against about 1 um and 13 um in the release, so the
drop at the cells there is read at the first trial placement beside the drop
at the macros. The derivative's integration notes state the bump feed over
its outline as its interface condition, as the release's do.

Timing
~~~~~~

The release's budgets hold unchanged (section Timing budgets). Trial
synthesis estimated with its own layout model that the clock is missed by
169 ps, where the same script estimated +1 to +4 ps at 48 entries. Its worst
paths, with ideal clocks, are:

================================ ================================== ===========
From                             To                                 Slack
================================ ================================== ===========
``disp_valid[0]``                ``u_credit.reserved_total``        -308 ps
``u_dispatch.busy``              the entry row fields               -279 ps
``load_wake_tag``                ``u_entry_array.high_match``       -255 ps
================================ ================================== ===========

The first placement at 64 entries, on an earlier RTL, reached -117.4 ps, with
its worst paths from the dispatch register into the entry candidates and the
load-wakeup paths at -68 ps (record Placement, section 64 entries). The
free-entry pick, the age-matrix grant and the destination-tag multiplexer
each grow by a third. Each failing path is read and fixed at its cause in the
derivative's RTL or floorplan, until placed timing at SS with scan flops,
clock gates, OCV and uncertainty is within 5% of the period (-59 ps) before
routing starts.

Load wakeup and cancel
~~~~~~~~~~~~~~~~~~~~~~

The load wakeup and the load cancel keep about 330 ps from the pin, over an
array about 1.19 times wider and taller, and now reach 128 sources instead of
96. In the release's first placement the buffer tree that carries each
predecoded line to the 96 sources took about 160 ps of the path (record
Placement, section 48 entries), and release 1.1 signed off the load inputs
with +18.4 ps. The cancel crosses the same span to the ready, kill and issue
valid registers and has the same budget.

The budget is split into five segments, and each path is held to the share
of each segment:

=================== ================================== ===================================
Segment             Load wakeup                        Load cancel
=================== ================================== ===================================
pin and predecode   input buffer, and the predecode of input buffer
                    the tag into two one-hot nibbles
trunk               from the south centre into the     the same trunk
                    array, on M6 and M7
branch              buffer tree from each predecoded   buffer tree to the sources' ready
                    line to its source multiplexers    merges and to the kill and valid
                                                       gates of the picks
source multiplexer  the 16-way select by the stored    the merge, kill or valid gate next
                    tag, two gate levels               to its register
flop                setup of the speculative flop      setup of the ready, kill and issue
                                                       valid registers
=================== ================================== ===================================

The distribution is planned for 128 sources. Each load bus's raw tag and
valid bit are carried on the trunk to one predecoder for each half of the
entry array, and each predecoder feeds the 64 sources of its own 32 entries.
Each predecoded line then drives 64 source multiplexers, fewer than the 96 of
the release. The cancel is buffered into the same two halves. The trial
placement is made in the derivative's own outline with the release's single
predecoder at the south edge, and the release's structure is kept only if its
worst wakeup and cancel paths meet the budget.

The trial placement met it with the single predecoder, at +4.1 ps on the
wakeup and +9.1 ps on the cancel, and the split into halves placed worse
(-1.3 ps), because entries of both halves are placed across the whole array,
so that each half's lines still cross it. The single tree therefore stays.
The record Derivative torun_iq64 gives the segment split of both paths.

Scan
~~~~

No core chain is longer than release 1.1's longest chain of 683 flops, so
that the derivative's shift time per core is no longer than the release's.
The 7,257 core registers of the trial netlist need 11 core chains of about
660 flops, and the 178 ring registers form one chain, so ``torun_iq64`` has
12 scan ports: chains 0 to 10 on ``clk`` and chain 11 on ``ring_clk``. No
chain mixes the clocks or ends on a synchronizer's first stage. Each SDFH
flop inverts, and every chain must be non-inverting from ``scan_in`` to
``scan_out``, so a chain of odd length gets an inverter before its
``scan_out``. Chains are stitched by location after the first global
placement, as in the release. The port count is part of the interface, so
more than 7,513 core registers (11 x 683) at the RTL freeze would need a
twelfth core chain and a change of the interface. The derivative's
integration notes give each chain's length and polarity, and the scan shift
check holds the netlist to them.

Power and drop
~~~~~~~~~~~~~~

The cell area grows about 1.55 times against the 7,026 um2 of 48 entries and
the age matrix's pairs 1.79 times (2,016 against 1,128), so the array's
current grows by about a half. Over a die about 1.41 times larger, its
density grows by about a tenth. Release 1.1's worst static drop is 1.82% on
VSS at the macros, 0.18% below the limit. The macro band keeps its grid per
macro and its position against the bumps (section Floorplan above). The drop
is read at the first trial placement with the flow's own power-grid
analysis, before routing, and is signed off on both rails at the macros, the
cells and the sensor pins, as in the release.

Phases
~~~~~~

The derivative goes through the release's phases:

============================ ==================================================
Phase                        Contents
============================ ==================================================
trial netlist and placement  synthesis of the derivative's source, and a
                             placement in its own outline with scan flops and
                             clock gates, from which the failing paths, the
                             load segments and the first static drop are read
first full pass              the derivative to GDS, and a whole sign-off run of
                             ``torun_iq64`` however many checks fail. Its
                             failures are the next work
RTL freeze                   the outline is frozen in the floorplan script, and
                             the frozen die area joins the derivative's limits
                             as a goal. A later RTL change needs a reason from
                             a report, a review or a failing test
closure                      ``SIGNOFF PASS`` for ``torun_iq64``, and the
                             project's own checks passing on its layout
views                        hand-off views of ``torun_iq64`` and its
                             integration notes
============================ ==================================================

Release and derivative apart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative shares every module, script and check with the release and
differs only in its sizing parameter, so it stays in this repository as a
configuration of the same design. Its state is kept apart from the
release's:

* ``make signoff`` keeps signing off the handed-over design (``torun_iq`` and
  ``torun_iq_eco1``). It compares the final DEFs of the rebuilt releases 1.0
  and 1.1 with digests committed in the repository, and that comparison must
  be seen to fail once on a changed DEF.
* The derivative has a make target of its own that rebuilds it from a clean
  checkout to GDS, runs the sign-off command on ``signoff/torun_iq64.toml``,
  and runs the project's own checks on its layout with its own targets
  (floorplan, chain clocks and lengths, clock report, threshold mix, scan
  shift, reset simulation, views).
* Its open items stand in the pending list under the key ``torun_iq64``
  alone, and the README gives release 1.1's status and the derivative's
  separately.
* From the derivative's release on, ``make signoff`` runs all three
  configurations.

CI runs the derivative beside the release, in parallel and within the
20-minute aim: the sign-off command's lock, design and bench checks of
``torun_iq64``, its synthesis and the flow through global placement, the
equivalence check of the placed netlist, the early sign-off check on the
placed design, and the floorplan and scan script with the derivative's
targets.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is frozen at commit 03dcfe9, whose ``iq64/rtl.patch``
changes release 1.1's RTL only in the top's name, the entry count and the
scan ports. Its placed timing at the slow corner, with scan flops, clock
gates, 5% derates and 35 ps of uncertainty, is +4.1 ps, within the 5% of the
period that the plan asks before routing. Its outline is frozen at 204.174 x
127.710 um (26,075.0 um2). Later RTL changes of the derivative need a reason
from a report, a review or a failing test.

Release 2.1: spare cells in torun_iq64
--------------------------------------

Release 2.1 is ``torun_iq64`` as it goes to tape-out. Release 2.0's layout
has no spare cells, so a change found after its masks are made would need new
base layers. Release 2.1 adds clusters of spare cells in release 2.0's free
sites and signs the layout off again, so that a later change can be made in
metal alone. It changes no function: its ports, RTL, testbench, constraints
and bench list are release 2.0's, and no cell of release 2.0 moves. A later
metal-only change is not part of it.

============================ ===================================================
Item                         Choice
============================ ===================================================
start                        release 2.0's final database, whose DEF has
                             release 2.0's digest, copied into a flow variant
                             of its own (``spare``), so that release 2.0 stays
                             as it is
cluster                      14 LVT cells: a scan flop of the kind of the
                             design's registers, tie-low and tie-high cells,
                             AOI22, AO22 with an inverter as a multiplexer,
                             XOR2, NAND2, NOR2, AND2, OR2, a buffer and two more
                             inverters; LVT keeps a path through them fast and
                             the SLVT share from growing
ties                         every input on the cluster's own tie nets, so
                             that each output rests at 0; every output open;
                             the flop's clock and scan pins tied low, so that it
                             is no sink of a tree and the chains keep release
                             2.0's lengths and polarities
grid                         about 20 x 15 um over the core; points over the
                             payload macros move to the nearest free rows,
                             north of the groups, east of the last one and in
                             the centre gap; every logic cell within 25 um (x
                             plus y) of a complete cluster, which a project
                             script measures on the final layout
sites                        only where filler or decap cells stood; no spare
                             in a macro's halo, a channel, the sensor's halo or
                             a placement blockage; every release 2.0 cell fixed
                             while the spares are legalized; filler again in the
                             rest of the gaps
routing                      the tie nets incrementally; the router may move
                             neighbouring wires, so the count of nets routed
                             again is recorded and bounded from a trial
sign-off                     ``signoff/torun_iq64_eco1.toml`` with the locked
                             limits of ``torun_iq64``, release 2.0's synthesized
                             netlist as reference, a frozen comparison with
                             release 2.0's layout and goals of its own
timing of the spare flops    settled on the first trial layout with the
                             command's timing group (design review finding 32);
                             if the timer could not be satisfied by a
                             constraint file of release 2.1's own, the flops
                             would be clocked from the nearest ungated leaf
                             and the clock tree would leave the frozen
                             comparison
later use of a spare flop    clock from the nearest ungated leaf of its own
                             domain (``clk``, or ``ring_clk`` in the ring node),
                             stitched by metal into a chain of that domain,
                             kept non-inverting
metal-only layers            M1 to M7 and their vias; M8 and M9 stay
============================ ===================================================

The spare share of the standard-cell area follows from the cluster's cell
list: 1.458 um2 a cluster, about 1% for about 80 clusters. Timing, drop and
power are judged again on the new layout and compared with release 2.0's,
which they must match within noise, since the spares add leakage and tie nets
only.
