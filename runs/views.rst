Hand-off views
==============

``make views`` wrote the hand-off views of release 1.0 in the ``make signoff``
run of e17d88d, from the routed database after the ECO stage, in 44 s, and
``make check-views`` read them back in a fresh session in 26 s:

.. code-block:: text

   PASS files: 14 views in build/views
   PASS netlist: top module torun_iq with 745 ports
   PASS spef: read without a warning
   PASS spef coverage: every loaded net annotated (2 drivers without a load have none)
   PASS sdc func: every object matched, 2262 commands
   PASS sdc shift: every object matched, 2261 commands
   PASS pins lef: 745 pins agree with the netlist
   PASS lef edge: every signal pin on the edge of 181.116 x 113.4 um, layers M5 412 M7 294 M6 15 M4 24
   PASS lef supply: VDD and VSS on M9 alone, 29 and 30 straps
   PASS lef obstruction: M1 to M9 blocked over the die
   PASS pins liberty ss: 745 pins agree with the netlist
   PASS pins liberty tt: 745 pins agree with the netlist
   PASS pins liberty ff: 745 pins agree with the netlist

The abstract LEF blocks M1 to M9 over the whole outline and puts VDD and VSS
on the M9 straps. The timing models were written one corner a session from
the functional constraints without their driving cell, with ``scan_en`` free.
The SS and FF models carry the comment that the payload macro is timed by its
typical view there. Their clock-to-output arcs and clock tree paths carry no
OCV derate, and the exceptions that end on internal pins (the clock-domain
crossings) are left out of the models, since no port arc depends on them.
``scripts/liberty_budget.py`` set the models against the port budgets with a
positive margin at every port group at SS and FF (integration notes, section
Liberty model against the budgets).

``tests/cases/views/run.sh`` damages one view at a time and expects the named
item to fail: a renamed LEF pin, a LEF pin of the other direction, a supply
pin moved to M8, a Liberty pin of the other direction, an unparsed Liberty
line, an SDC that names a missing port, an SDC command that the reader does
not know, a SPEF net that the netlist does not have, and a missing stub.

On the views of release 1.0 every case failed as intended:

.. code-block:: text

   PASS base: views check: 0 failed
   PASS lef_pin_renamed: FAIL pins lef: 1 missing: credit_count[0]; 1 extra: credit_count_0
   PASS lef_direction: FAIL pins lef: 1 other direction: issue_valid[2] (output, input)
   PASS lef_supply_m8: FAIL lef supply: VDD is POWER on M8
   PASS liberty_direction: FAIL pins liberty ff: 8 warnings from read_liberty, first [WARNING STA-1111] cell t...
   PASS liberty_unparsed: FAIL pins liberty tt: read_liberty stopped: [ERROR STA-0164] liberty_unparsed/torun_...
   PASS sdc_missing_port: FAIL sdc func: 1 warning from read_sdc, first [WARNING STA-0366] port 'disp_spare' n...
   PASS sdc_unparsed: FAIL sdc shift: read_sdc stopped: Error: torun_iq_shift.sdc, 2274 invalid command name "...
   PASS spef_unknown_net: FAIL spef: 1 warning from read_spef, first [WARNING STA-1650] spef_unknown_net/torun...
   PASS stub_missing: FAIL files: missing or empty: droop_sensor.sv

Not checked by the read-back: the GDS (only its presence) and the sensor's
stub (only its presence).

Views of release 1.1
--------------------

``make views`` now writes the views from the release 1.1 database (flow
variant ``eco1``), and ``VIEWS_INPUT`` set to the ``eco`` variant gives those
of release 1.0. In make signoff of bc1944d, ``make views`` took 47 s and
``make check-views`` 28 s and passed every item: 14 views, 745 pins that
agree between the LEF, the three Liberty models and the netlist, the SPEF read
without a warning, both SDCs matching every object (2,262 and 2,261
commands), and the supply on M9 alone. The timing models differ from release
1.0's by at most 1 ps in every margin of ``scripts/liberty_budget.py``.
``tests/cases/views/run.sh`` ran again on the release 1.1 views of the
working build, whose database equals that of make signoff, bc1944d: the clean
views passed and each of the nine damaged copies failed its named item, in
264 s.

The views are now named after the level that make's ``DESIGN`` selects, and
the check reads them back with that level's figures: its port count, its
outline and one ``scan_in`` and ``scan_out`` bit for each chain. Three fault
cases were added for these items (an outline 100 um high, an extra port in
the netlist and a 16-bit ``scan_in``). Rebuilt from scratch in the working
build, the release 1.1 views came out byte for byte equal to those of the
earlier machinery (``make views``, 82 s), and ``make check-views`` passed
every item, the new ones included:

.. code-block:: text

   PASS netlist: top module torun_iq with 745 ports
   PASS scan ports: scan_in[8:0], scan_out[8:0] and scan_en
   PASS lef outline: 181.116 x 113.400 um

``scripts/liberty_budget.py`` gave the same tables as before, and
``tests/cases/views/run.sh`` passed the clean views and failed each of the
twelve damaged copies on its named item, in 380 s:

.. code-block:: text

   PASS lef_outline: FAIL lef outline: 181.116 x 100.000 um, expected 181.116 x 113.400 um
   PASS netlist_extra_port: FAIL netlist: top module torun_iq with 746 ports, expected 745
   PASS netlist_scan_width: FAIL scan ports: 26 scan ports, expected scan_in[8:0], scan_out[8:0] and scan_en

Views of the derivative
-----------------------

``make iq64-views`` writes the same fourteen views for ``torun_iq64`` into
``build/iq64/views/``, with the cell, the libraries and the file names
(``torun_iq64.lef``, ``torun_iq64_ss.lib`` and so on) taken from the level.
They come from the derivative's final database after its timing ECO stage
(``build/iq64/flow/results/asap7/torun_iq64/eco``), and the mode SDCs from the
derivative's own patched constraints with twelve scan chains. The database
used here was a finished build of the derivative placed in this working build
(final DEF sha256 ``4d988c34...``). ``VIEWS_INPUT`` named its folder by its
resolved path, so make read it as a finished results folder and ran none of
the layout's targets. The layout was neither rebuilt nor compared with a
clean build. The views took 79 s, and ``make
iq64-check-views`` read them back in 42 s:

.. code-block:: text

   PASS files: 14 views in build/iq64/views
   PASS netlist: top module torun_iq64 with 751 ports
   PASS scan ports: scan_in[11:0], scan_out[11:0] and scan_en
   PASS spef: read without a warning
   PASS spef coverage: every loaded net annotated (15 drivers without a load have none)
   PASS sdc func: every object matched, 2280 commands
   PASS sdc shift: every object matched, 2279 commands
   PASS lef outline: 204.174 x 127.710 um
   PASS pins lef: 751 pins agree with the netlist
   PASS lef edge: every signal pin on the edge, layers M5 412 M7 294 M4 33 M6 12
   PASS lef supply: VDD and VSS on M9 alone, 33 and 34 straps
   PASS lef obstruction: M1 to M9 blocked over the die
   PASS pins liberty ss: 751 pins agree with the netlist
   PASS supply liberty ss: pg pins VDD power, VSS ground
   PASS pins liberty tt: 751 pins agree with the netlist
   PASS supply liberty tt: pg pins VDD power, VSS ground
   PASS pins liberty ff: 751 pins agree with the netlist
   PASS supply liberty ff: pg pins VDD power, VSS ground

The fifteen drivers without parasitics are unused carry and sum outputs of
adder cells. ``DESIGN=torun_iq64 tests/cases/views/run.sh`` passed the clean
views and failed each of the twelve damaged copies on its named item, in
589 s:

.. code-block:: text

   PASS base: views check: 0 failed
   PASS lef_pin_renamed: FAIL pins lef: 1 missing: credit_count[0]; 1 extra: credit_count_0
   PASS lef_direction: FAIL pins lef: 1 other direction: issue_valid[2] (output, input)
   PASS lef_supply_m8: FAIL lef supply: VDD is POWER on M8
   PASS lef_outline: FAIL lef outline: 204.174 x 100.000 um, expected 204.174 x 127.710 um
   PASS liberty_direction: FAIL pins liberty ff: 8 warnings from read_liberty, first [WARNING STA-1111] ...
   PASS liberty_unparsed: FAIL pins liberty tt: read_liberty stopped: [ERROR STA-0164] ...
   PASS netlist_extra_port: FAIL netlist: top module torun_iq64 with 752 ports, expected 751
   PASS netlist_scan_width: FAIL scan ports: 29 scan ports, expected scan_in[11:0], scan_out[11:0] and scan_en
   PASS sdc_missing_port: FAIL sdc func: 1 warning from read_sdc, first [WARNING STA-0366] port 'disp_spare' not found.
   PASS sdc_unparsed: FAIL sdc shift: read_sdc stopped: Error: torun_iq64_shift.sdc, 2292 invalid command name ...
   PASS spef_unknown_net: FAIL spef: 33 warnings from read_spef, first [WARNING STA-1650] ...
   PASS stub_missing: FAIL files: missing or empty: droop_sensor.sv

As in the release, each timing model was written in a session of its own
from the functional constraints without their driving cell, with
``scan_en`` free. The models cannot carry OCV: their clock-to-output arcs and
clock tree paths have no derate and no clock uncertainty, and the exceptions
that end on internal pins (the clock-domain crossings) are left out. The SS
and FF models time the payload macro by its typical view and say so in their
library comment, so every figure below is an estimate.

``scripts/liberty_budget.py --design torun_iq64`` sets the models against the
port budgets of the constraints, with the same limits as for the release: the
outputs' clock-to-output is derated there by the constraints' 1.05 and 0.95.
Every margin is positive. The table gives the margins in ps, with release
1.1's in brackets. The model's clock tree paths on ``clk`` run from 196 to
232 ps at SS and from 118 to 146 ps at FF, against 230 to 271 ps and 132 to
154 ps in release 1.1.

===============  ===  ========  ====  ===========  =========  ===========  =======
Group            Dir  Clock     Pins  SS setup     SS hold    FF setup     FF hold
===============  ===  ========  ====  ===========  =========  ===========  =======
``disp_*``       in   clk       308   56 (67)      44 (7)     290 (293)    22 (7)
``flush_*``      in   clk       36    289 (315)    59 (26)    429 (445)    23 (7)
``credit_*``     out  clk       12    246 (250)    155 (154)  404 (409)    77 (74)
``issue_*``      out  clk       292   239 (258)    105 (98)   445 (439)    41 (40)
``issued_tag*``  out  clk       36    49 (59)      155 (155)  200 (209)    83 (80)
``load_*``       in   clk       20    32 (51)      81 (68)    159 (181)    35 (33)
``ring_in_*``    in   ring_clk  9     1833 (1825)  50 (50)    1901 (1897)  16 (16)
``ring_out_*``   out  ring_clk  9     1800 (1802)  112 (110)  1889 (1889)  48 (48)
``scan_en``      in   clk       1     293 (251)    96 (73)    654 (713)    42 (28)
``scan_in``      in   clk       11    354 (352)    91 (57)    458 (460)    37 (23)
``scan_in``      in   ring_clk  1     1837 (1860)  71 (48)    1904 (1914)  24 (14)
``scan_out``     out  clk       11    176 (260)    91 (83)    354 (410)    35 (32)
``scan_out``     out  ring_clk  1     1814 (1822)  112 (100)  1895 (1898)  49 (44)
===============  ===  ========  ====  ===========  =========  ===========  =======

The setup columns are the script's late margins and the hold columns its
early ones. The core scan rows hold eleven pins against the release's eight.
The tightest setup margins are those of the load wakeup (32 ps, 19 ps less
than in the release, with 128 comparators to reach against 96) and the issued
tags (49 ps). The input hold margins grew, most at the dispatch pins (from
7 to 44 ps at SS). These margins do not replace the sign-off timing of
the derivative's flat layout.

Not checked for the derivative: the GDS and the stub (present only), the
layout against a clean rebuild, and the views of a signed-off database.

Layout pictures
---------------

The routed picture of the derivative could not be read at the README's size,
because the signal wires of every layer cover the whole die. ``make picture``
now draws each level's final layout as a placement view instead, with
``flow/picture.tcl`` in OpenROAD: no wires and no unnamed gates, the payload
macros, payload cells and issue registers of each issue port in one colour
per port, the sensor with its hatched halo, the named registers of the logic
in one colour per unit (with a key under the die), and the pins on their
edges. The labels are placed from the database (each group's centre, each
unit's mean register position). Each PNG names its generator in a text chunk.

====================================  ================  ==========  ========
Picture                               Layout            Size (px)   kB
====================================  ================  ==========  ========
``runs/torun_iq_layout.png``          release 1.1       800 x 557   326
``runs/torun_iq64_layout.png``        ``torun_iq64``    800 x 550   363
====================================  ================  ==========  ========

``make picture`` draws release 1.1 and ``make iq64-picture`` the derivative,
each from the final DEF of its level. Shown with every standard cell, the same
view took 800 kB, and the routed pictures with signal wires took 610 to
664 kB. On both levels the picture shows what the placer did rather than the
plan's bands. The age matrix sits at one end of the array (north-west in the
release, east in the derivative), and most dispatch registers lie in the
south around the gap between the groups of ports 1 and 2, in the derivative
also along the west edge, where the plan has them in the north band.
