Release 1.1 functional ECO
==========================

Release 1.1 adds the CONTROL register at 0x07 to the signed-off layout of
release 1.0. The RTL of release 1.0 stays as the lock holds it. The change is
the patch ``eco/rtl.patch``, which ``make eco1-source`` applies with the model
and bench patch to a copy in ``build/eco1/source/``, and ``make eco1-synth``
synthesizes that copy with the release's script and settings. That netlist is
the reference of the ECO for the sign-off command's ``equiv`` and ``gatesim``
checks. No layout is built from it.

The change in the netlist
-------------------------

The reference and release 1.0 were compared first, by the ECO configuration's
``equiv`` check on release 1.0's layout (``signoff run
signoff/torun_iq_eco1.toml --only equiv -D variant=eco``, commit ce4d3fe). It
failed, as it should, and its list of unproved points is the change:

=============================== ========= =========================================
Registers                       Count     Why their next state differs
=============================== ========= =========================================
``u_ring_node.request``,        31        a request now rises for 0x07, through
``request_write``,                        the two address checks
``request_address``,
``write_data``,
``read_pending``, ``owner_age``
``u_regs.read_value``           16        the read data at 0x07
``u_quota.quota_value``         28 bits   the move is gated by the hold
``u_regs.quota_hold``           1         only in the reference: the new flop
=============================== ========= =========================================

The RTL difference names the same places: the ring node's ``readable`` and
write address check, CONTROL with its write decode, the read mux's arm for
0x07, and ``move`` in the quota unit. The acknowledge needs no edit of its
own, since it follows the request in both domains.

Edit list
---------

``flow/eco1.tcl`` runs as flow variant ``eco1`` on release 1.0's routed
database (``build/flow/results/asap7/torun_iq/eco/6_final.odb``). Registers
are found by their RTL name. The ring node's two check nets carry no name in
the netlist, so ``scripts/eco1_points.py`` finds each as the one net whose
function of the named registers equals the release 1.0 expression
(``decode_age == 2 && !decode_write && readable`` and ``decode_age == 6 &&
decode_write && decode_address <= 6``), and requires every other net of that
function to lie after it. On release 1.0 they are ``_007308_`` (an AO32) and
``_007215_`` (an AND5). Each edit ORs the 0x07 term into one of them and moves
all its loads to the new net.

================================ ===== ==========================================
Edit                             Cells What
================================ ===== ==========================================
ring node, read check            6     ``line_data[0] == 0x07`` at ring cycle 2
                                       ORed into ``read_first``
ring node, write check           5     ``decode_address == 0x07`` at cycle 6
                                       ORed into ``write_wanted``
core side, access decode         9     request, accepting, no acknowledge and
                                       address 0x07, split into write and read
CONTROL                          5     the SDFH flop, its next state (reset by
                                       the core reset, written from data bit 0),
                                       an inverter for the hold and one that
                                       keeps chain 3 non-inverting
read data at 0x07                16    bit 0 takes the hold, bits 15 to 1 are
                                       cleared, ahead of each ``read_value`` D
quota move                       1     the ``move_due`` output ORed with the
                                       hold, in front of its one logic load
================================ ===== ==========================================

The CONTROL flop takes the clock net, scan enable and scan input of
INTERVAL[4] and drives INTERVAL[4]'s scan input through the new inverter. The
script walks its clock back to the ``clk`` pin and stops if it meets anything
but buffers and inverters. Each new cell starts at the mean place of the cells
that it joins. With every other cell locked, the detailed placer moves the new
cells alone into free sites, and fillers are put back everywhere but under a
new cell. The script then destroys the wires of the 98 touched nets, routes
them again incrementally, extracts, and stops if a cell of release 1.0 moved,
the router left a violation or a net is unrouted. The timing ECO stage
(``flow/eco.tcl``) then ran on the new database and found nothing to repair.
The edits, placement, routing and extraction took 8 s, and the whole
variant, with the timing ECO stage and the final report, about 75 s.

Each check of the script and of the points search was seen to fail on a
damaged copy (``tests/cases/eco1/run.sh``): the read check's gate with two
inputs swapped, CONTROL beside a flop on a gated clock, a cell of release 1.0
moved after legalization, and a touched net left unrouted.

Results
-------

The figures are those of the trial sign-off run of the layout of 6d27122
(``--only`` the layout and timing checks) and of make signoff, bc1944d, which
gave the same. Release 1.0 is make signoff, e17d88d.

========================== ===================== =====================
Figure                     Release 1.0           Release 1.1
========================== ===================== =====================
cells placed               67,940                67,982
cells added, removed       none                  42, 0
cells resized, moved       none                  0, 0
nets rerouted              none                  98
setup, func, SS / TT / FF  +17.4 / +115.5 /      +18.4 / +116.1 /
                           +164.9 ps             +164.3 ps
hold, func, SS / TT / FF   +32.9 / +20.0 /       +32.9 / +20.0 /
                           +12.7 ps              +12.7 ps
setup, shift, SS / TT / FF +306.4 / +591.5 /     +298.8 / +586.6 /
                           +745.8 ps             +742.5 ps
TNS                        0                     0
static drop, macros        1.15% / 1.82%         1.15% / 1.82%
(VDD / VSS)
static drop, cells         0.68% / 1.12%         0.68% / 1.12%
static drop, sensor pins   0.73% / 1.06%         0.73% / 1.06%
power                      59.0 mW               59.0 mW
========================== ===================== =====================

The frozen comparison kept ports, pins, pin order, outline, placement and
the clock tree. Its one exception is the CONTROL flop, which the clock tree
check lists as a new sink. Setup at SS moved by +1.0 ps on an unchanged path
(``load_wake_tag[10]`` to ``low_match[5]``), because the port budgets count
from the mean clock arrival of the registers, which now include the new flop.

What failed on the way
----------------------

The first runs of the script stopped on three faults of its own. Register
names in the database keep the escapes of their bus indices, so the lookup
by RTL name found nothing until the escapes were dropped. The scan enable and
clock nets are marked do-not-touch, so connecting the new flop failed
(ODB-0373); the mark is now lifted while a pin joins and set again after. The
first layout then failed every netlist check of the sign-off command, because
each new cell and its output net had the same name, which Yosys refuses; the
nets now end in ``_out``. The frozen check failed once on the clock tree,
with the CONTROL flop as its one change, which is now listed as its
exception with the reason.

Not checked here: the sign-off command compares the ECO netlist with the
reference register by register, and 63 of its 18,989 compare points in the
``rtl`` check rest on random simulation rather than proof (the
``u_credit`` remaining counts).
