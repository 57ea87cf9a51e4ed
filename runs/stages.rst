Stages redone by content
========================

Every stage of the three configurations depends only on a manifest of its inputs in the
build folder: the settings that make passes to it and the sha256 of each file that it reads,
the previous stage's database included. ``scripts/stage_inputs.sh`` writes the manifest
again only when that content changes, and make runs the stage when the manifest is newer
than the stage's results. The stages are the patched source copies (``build/eco1/source``,
``build/iq64/source``), synthesis, the floorplan, placement, clock tree, global route,
detailed route and final stages of the flow, the ECO stages (``flow/eco1.tcl`` and
``flow/eco.tcl``), the GDS merge and the views. The flow's stages are started through its
``do-`` targets, which run their steps without comparing file dates. The files that each
stage of the layout reads are listed in the Makefile, with the tools' own hooks added in
``tools/tools.mk``, and ``flow/config.mk`` is an input of every stage of the flow. A stage
whose database comes out byte for byte as before leaves the next stage's manifest unchanged,
so the later stages are not run again.

Before this change make compared file dates only. A touched hook ran its stage and every
later one again, and a hook or setting that no rule named was not tracked at all
(``tools/port_buffers.tcl``, sourced before global placement, and ``KEEP_PORT_BUFFERS``).

Runs
----

The runs were made on a built release in ``build/`` at eight threads, with the old
Makefile of commit ebcb289 first and then with the manifests. Each line names the
change, the command and the stages that make ran. Times are wall-clock on a machine shared
with other runs.

.. list-table::
   :header-rows: 1

   * - Change
     - Command
     - Stages run
     - Time
   * - ``touch flow/pins.tcl flow/report_final.tcl``, old Makefile
     - ``make gds``
     - placement from pin placement on, clock tree, both routes, final, ECO, its final
       report, GDS
     - 4 min 5 s
   * - one byte in a comment of ``tools/port_buffers.tcl``, old Makefile
     - ``make gds``
     - none
     - 1.9 s
   * - every tracked file touched, and every file in ``build/flow`` and ``build/eco1``
       but the manifests
     - ``make gds eco1-gds``
     - none
     - 6.0 s
   * - one byte in a comment of ``tools/port_buffers.tcl``
     - ``make gds``
     - placement, whose database came out unchanged
     - 43.5 s
   * - the same byte back
     - ``make gds``
     - placement, unchanged again
     - 46.6 s
   * - setting ``KEEP_PORT_BUFFERS=1``
     - ``make gds KEEP_PORT_BUFFERS=1``
     - placement, clock tree, both routes, final, ECO, its final report, GDS
     - 5 min 42 s
   * - setting back to 0
     - ``make gds``
     - the same stages
     - 6 min 20 s
   * - none after that
     - ``make eco1-gds``
     - none, since release 1.0's database came back unchanged
     - 7.5 s
   * - one byte in a comment of ``flow/eco1.tcl``
     - ``make eco1-gds``
     - the functional ECO of release 1.1, whose database came out unchanged
     - 46.6 s
   * - one byte in a comment of ``tb/iq_port_checks.sv``
     - ``make gds eco1-gds``
     - release 1.1's source copy, whose RTL was unchanged
     - 8.9 s

The setting's run began with these lines from the manifest script, and each later stage
printed the database that had changed under it:

.. code-block:: text

   changed inputs of build/flow/manifests/base/place.sha256: settings
   changed inputs of build/flow/manifests/base/cts.sha256: build/flow/results/asap7/torun_iq/base/3_place.odb
   changed inputs of build/flow/manifests/base/grt.sha256: build/flow/results/asap7/torun_iq/base/4_cts.odb build/flow/results/asap7/torun_iq/base/4_cts.sdc

With ``KEEP_PORT_BUFFERS=1`` release 1.0's final DEF differed from its digest
(``ea137312...``), and after the setting was put back it matched ``58a51c05...`` again. A
byte changed inside a hunk's context of ``eco/tb.patch`` (in ``tb/ring_agent.sv``) made the
patch fail, and make stopped on the source copy with the patch's own message.

The derivative was built by ``make iq64-gds`` from an empty ``build/iq64`` in 9 min 2 s.
Every stage ran up to the timing ECO stage, which stopped with ``eco: timing is worse than
before the change`` (setup WNS at SS -0.66 ps before and -1.63 ps after, TNS -2.10 and
-5.60 ps). A copy of commit ebcb289 with the old Makefile stopped there with the same
figures after 10 min 46 s, and every DEF of its flow from ``2_floorplan.def`` to
``6_final.def`` was byte for byte equal to the new one. With every input touched, ``make
iq64-gds`` ran only the failed ECO stage again (1 min 30 s). One byte in a comment of
``tools/port_buffers.tcl`` ran its placement, which came out unchanged, and then the failed
ECO stage (2 min 38 s).

After the derivative's closure (the clock tree of SLVT buffers, commit 4066251) and the
merge of this change, ``make iq64-gds`` from an empty ``build/iq64`` built the derivative in
10 min 36 s to the final DEF of the closure run (sha256 4d988c34...), the ECO stage passing.
With every file of ``rtl/``, ``tb/``, ``constraints/``, ``iq64/``, ``eco/``, ``flow/``,
``tools/``, ``scripts/`` and ``views/``, the Makefile and every file of ``build/iq64``
touched, a following ``make iq64-gds`` ran no stage of the flow in 6.4 s. It copied the
patched source again, since the touch had made its manifest newer than the copy's log, and
the copy kept every file and date, so nothing after it ran.

Release results
---------------

From an empty build folder at commit e7dd76a, ``make gds`` took 7 min 35 s and ``make
eco1-gds`` 1 min 57 s, both on the shared machine, and ``scripts/check_digests.sh`` gave:

.. code-block:: text

   PASS release 1.0: build/flow/results/asap7/torun_iq/eco/6_final.def is 58a51c05681deb7b9ef019b393125ab03eb1e2ec9a837fa6bda95b85e6435034
   PASS release 1.1: build/flow/results/asap7/torun_iq/eco1/6_final.def is c77b4aa7bb3fc2e5d242e3702eab2e26686e6e528616d1d4436564348bcf2a96

A following ``make gds eco1-gds`` ran nothing in 8.9 s, most of it spent hashing about
1.4 GB of databases.

Not covered
-----------

The installed kit, tools and sign-off helper are not hashed, so the build folder must be
emptied after they change. A build folder from before this change has no manifests and runs
every stage once. The settings hold absolute paths, so a checkout that moves runs every stage
again. ``make -n`` writes the manifests too, so that it lists the stages that would run, and
a change that is undone before the real run then runs its stage once more. Parallel make
(``-j``) was not tried.
