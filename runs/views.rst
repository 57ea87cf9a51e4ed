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
