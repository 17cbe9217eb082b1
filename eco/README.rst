ECOs
====

Two changes were taken as ECOs on routed databases: the late kit update of
release 1.0, on both levels, and the degraded notice of release 1.2, on
speed grade 1200's top. Each runs as a scripted stage on a copy of its start
database, so ``make`` still rebuilds the start layouts as released.

Late kit update ECO
===================

The kit update bans two groups of SLVT cells and raises wire capacitance by
10% on M1 to M7. We apply it as an ECO on the frozen, routed databases of both
levels. The RTL and the flow scripts stay as they are, so ``make`` still
rebuilds the frozen databases, and the ECO is a script that runs on a copy of
them. The update needs no RTL or bench change.

Kit update
----------

Banned cells
~~~~~~~~~~~~

The rule is read from the kit's SLVT Liberty files (``*_SLVT_*`` in
``lib/NLDM``, cells ending in ``_ASAP7_75t_SL``). A cell is banned when it is
one of the following:

- A flip-flop, which means a cell with an ``ff`` or ``ff_bank`` group. This
  takes every DFF and SDF cell, the multi-bit ``DFFHQN*X`` cells included.
  Latches (DHL, DLL) and the clock gates (ICG, whose state is a
  ``statetable``) are not flops and stay allowed.
- A buffer or inverter of drive x1 or less. A buffer or inverter has one
  input and one output whose function is that input or its negation. The
  drive is read from the name (``x1`` is 1, ``xp67`` is 0.67). The kit has no
  ``BUFx1``, so the x1 cell is ``INVx1``. We also ban the weaker ``INVxp33``,
  ``INVxp67`` and ``HB1xp67`` to ``HB4xp67``, which the flow already bars.

The list must be the same at SS, TT and FF, or the script stops. It holds 33
cells, 26 flops and 7 buffers and inverters.

Wire capacitance
~~~~~~~~~~~~~~~~

In the extraction rules, the coupling and ground capacitance of every pattern
row whose wire lies on M1 to M7 is multiplied by 1.10 (2,005 rows). The
``RESOVER`` rows hold widths, spacings and resistance and are left alone, as
are M8 and above.

Extracted with these rules, the frozen partition's nets carry 53.04 pF in
total against 48.22 pF with the kit's rules, 10.0% more.

The layer RC for estimates takes the platform's ``setRC.tcl`` with the
capacitance of M1 to M7 multiplied by 1.10. The average signal and clock wire
values (``set_wire_rc``) are scaled too, because they stand for the same
layers. Resistance and via values are unchanged.

======== ================ ================
Layer    Kit (per um)     Update (per um)
======== ================ ================
M1       1.00000E-10      1.10000E-10
M2       1.84542E-01      2.02996E-01
M3       1.53955E-01      1.69351E-01
M4       1.89434E-01      2.08377E-01
M5       1.71593E-01      1.88752E-01
M6       1.76146E-01      1.93761E-01
M7       1.47030E-01      1.61733E-01
signal   1.73323E-01      1.90655E-01
clock    1.44549E-01      1.59004E-01
======== ================ ================

Derivation
~~~~~~~~~~

``make eco_kit`` runs ``eco/derive_kit.py`` on ``$PLATFORM_DIR`` and writes
``build/eco/kit/``: ``banned_cells.txt``, ``rcx_patterns.rules``,
``layer_rc.tcl`` and ``changes.txt``, which lists what changed. The stamp
covers the script and every kit file that it reads.

ECO steps
---------

``make eco LEVEL=lane_partition`` runs these steps, each stamped like the
flow's stages:

#. The level's frozen files (``1_synth.v``, ``6_final.*``) are copied into
   ``build/eco/LEVEL/frozen/``. The copy is checked against the hashes taken
   before it, and the GDS must be the one made from the present DEF, so that
   a rebuild under way is not picked up halfway.
#. ``eco/eco.tcl`` reads the frozen database with the flow's own setup and
   constraints, replaces the platform's layer RC by the derived one and bars
   the banned cells by ``set_dont_use``. The design is extracted with the
   derived rules and reported (``eco_0_frozen``).
#. Each banned instance is swapped to its LVT twin (``INVx1_ASAP7_75t_SL`` to
   ``INVx1_ASAP7_75t_L``, ``SDFHx1`` and ``SDFHx2`` likewise). The twin has the
   same layout apart from the implant, so place and wiring stay. The script
   stops if a twin is missing or differs in size. Timing is reported again
   (``eco_1_swapped``).
#. Port buffers, which the flow keeps out of its repairs, are released, so
   that repair can size them against the added capacitance.
#. Fillers are removed, and setup, hold and limits are repaired on parasitics
   from the derived rules, with the level's own margins (30 ps setup, 10 ps
   hold) and round count. The router's repair legalizes the new cells, routes
   the changed nets incrementally and extracts again after each round. The
   procedure is ``repair_eco`` in ``tools/eco_hooks.tcl``, because the flow's
   ``repair_routed`` extracts with the kit's rules.
#. A DRC and a wiring check follow, then fill, ``global_connect`` and
   ``check_placement``. The script stops if any banned instance is left.
#. ``6_eco.odb``, ``.def`` and ``.v`` are written, then ``6_eco.spef`` from
   the derived rules, and the reports ``6_eco_*``. The extraction and these
   results are written by procedures in ``eco/common.tcl``, which the
   degraded notice's ECO shares.
#. The GDS is merged by the flow's KLayout script. At the partition, the
   flow's own ``flow/handoff/views.tcl`` writes the LEF and one Liberty view a
   corner, each in a session of its own, from the SDC without
   ``set_driving_cell``. It runs in ``build/eco/lane_partition/views/``, where
   the ECO database and SPEF are linked under the names that it reads.

``make eco LEVEL=mac_array`` first brings the partition's ECO and views up to
date, then runs the same script on the top's frozen database with the ECO
partition's LEF and Liberty views. It runs on whatever
``build/mac_array/6_final.*`` is there. It also writes the Vt mix of both
levels, frozen and after the ECO.

We chose the LVT twin over the x2 SLVT cell because it keeps the footprint,
so the swap needs no legalization and no rerouting. Repair then sizes up or
buffers only where the slower cell costs setup.

Sign-off
--------

``signoff/lane_partition_eco.toml`` and ``signoff/mac_array_eco.toml`` include
the same locked limits files and keep the frozen levels' modes, port budgets
and scan entries. They differ from the frozen configurations in these points:

- ``files`` point at the ECO DEF and GDS. ``files.synth`` is the frozen
  synthesis netlist, so ``equiv`` proves the ECO netlist against the same
  reference as the frozen layout.
- ``[frozen]`` compares the ECO layout with the frozen DEF and keeps
  ``ports``, ``logic``, ``clock_tree``, ``pins``, ``pin_order`` and
  ``outline``. ``placement`` is not kept, because the legalizer may move a
  frozen cell aside for a hold buffer (7 in the three-pair partition).
- Each corner (SS, TT, FF) takes the derived extraction rules by
  ``corner[].rcx``.
- At the top, the partition's entry names the ECO partition's views, GDS and
  sign-off report.

Sign-off has no check that bars cells by name, and no figure counts instances
by cell. ``eco/banned_check.py`` (``make eco_banned``) stands in. It reads the
DEF's components and fails on any banned instance, on a missing file, on a
COMPONENTS count that does not match and on a statement that it cannot read.
On the frozen three-pair partition it failed as intended::

   BANNED CELLS FAIL: 1407 of 73479 instances are banned cells in build/eco/lane_partition/frozen/6_final.def
     INVx1_ASAP7_75t_SL 1360
     SDFHx1_ASAP7_75t_SL 40
     SDFHx2_ASAP7_75t_SL 7

It also failed on a missing DEF and on a DEF cut off before its components.

Equivalence of the ECO netlist to the frozen one rests on three sign-off
checks: ``equiv`` (ECO netlist against the frozen synthesis netlist),
``frozen`` item ``logic`` (ECO layout against the frozen layout, where only
sizes, buffers and inverter pairs may differ) and ``rtl``.

Make targets
------------

======================================= ==========================================
Command                                 Result in ``build/eco/``
======================================= ==========================================
``make eco_kit``                        ``kit/``: banned cells, rules, layer RC
``make eco_frozen LEVEL=NAME``          ``NAME/frozen/``: copy of the frozen level
``make eco LEVEL=lane_partition``       ``lane_partition/6_eco.*``, reports,
                                        banned-cell check, GDS and
                                        ``views/abstract/``
``make eco LEVEL=mac_array``            the partition's ECO, then
                                        ``mac_array/6_eco.*``, banned-cell check,
                                        GDS and ``reports/vt_mix.rpt``
``make eco_signoff LEVEL=NAME``         ``NAME/signoff/``: the ECO configuration
                                        with ``-j 4``
======================================= ==========================================

Run them with ``NUM_THREADS=4``. The reports are in ``build/eco/LEVEL/reports/``
(``eco_0_frozen``, ``eco_1_swapped`` and ``6_eco`` summaries, paths and
electrical reports, ``6_eco_banned.rpt``, ``6_eco_drc.rpt``).

Results
-------

The figures come from the ECO on release 1.0's two-pair frozen databases of
commit bee63a9. Timing in the first tables is the router's own report, setup
at SS and hold at FF in the flow's mode, after extraction. Sign-off figures
follow below; they are those of release 1.0's release run
(runs/release-1.0.rst). Release 1.3's mended top changed the frozen top's
database, on which the same script ran unchanged; the partition's ECO is the
same. Its figures are in runs/reset-order-repair.rst and the README.

Partition
~~~~~~~~~

============================== ========== ========== ===========
Stage                          Setup (ps) Hold (ps)  Banned
============================== ========== ========== ===========
frozen, kit RC                 +52.8      +12.0      573
frozen, updated RC             +49.6      +12.1      573
banned cells swapped to LVT    +14.7      +13.4      0
after repair (``6_eco``)       +30.4      +14.5      0
============================== ========== ========== ===========

The swap took 526 ``INVx1``, 44 ``SDFHx1`` and 3 ``SDFHx2`` cells to LVT. The
added capacitance cost 3 ps on the worst path and the LVT swap another 35 ps,
38 ps together against the plan's reserve of 25 ps, and repair gave back
16 ps. Sign-off's ``frozen`` check counts the ECO's size: 367 cells added (hold
buffers), 655 resized (the swaps among them), none removed or moved, and 908
nets rerouted. The script ran in 25 s at 4 threads.

Top
~~~

============================== ========== ========== ===========
Stage                          Setup (ps) Hold (ps)  Banned
============================== ========== ========== ===========
frozen, kit RC                 +31.6      +13.8      551
frozen, updated RC, ECO views  -17.7      +14.4      551
banned cells swapped to LVT    -80.0      +14.4      0
after repair (``6_eco``)       +79.2      +14.4      0
============================== ========== ========== ===========

The swap took 548 ``INVx1``, 1 ``SDFHx1`` and 2 ``SDFHx3`` cells to LVT. The
worst path after the swap is the register file's event pick (``pick_held``
to ``event_entry``), whose x1 inverters had been SLVT. With the updated RC,
26 pins stood over a limit; the port buffers now take part in the repair, and
none is left. The first repair round reached -19.6 ps and the second +80.1
ps, against the flow's routed repair, which had undone its own second round
for too little gain. Sign-off's ``frozen`` check counts 124 cells added, 766
resized, none removed, 21 moved and 679 nets rerouted. The script ran in 40 s
at 4 threads.

Sign-off
~~~~~~~~

================================== ================= ================= ================= =================
Figure                             Partition frozen  Partition ECO     Top frozen        Top ECO
================================== ================= ================= ================= =================
setup slack, SS                    +57.8 ps          +37.4 ps          +45.0 ps          +86.8 ps
hold slack, FF                     +11.8 ps          +14.0 ps          +15.8 ps          +16.0 ps
IR drop, worst rail                0.40%             0.41%             1.68%             1.69%
electrical (slew, cap, fanout)     0 pins over       0 pins over       0 pins over       0 pins over
DRC markers                        0                 0                 0                 0
frozen (ECO against frozen)        \-                6 of 6 kept       \-                6 of 6 kept
equiv, rtl                         pass              pass              pass              pass
placed cells (sign-off's count)    21,449            21,816            23,578            23,702
================================== ================= ================= ================= =================

Both tops' drops count the partitions' own power (30.3 and 30.6 mW each,
255.4 and 257.6 mW in all), which sign-off takes in at the middle of each
partition's M5 straps.

Own checks after the ECO
~~~~~~~~~~~~~~~~~~~~~~~~

``make eco_own_checks`` runs the flat timing, clock insertion, Vt mix, summed
drop and scan shift on the ECO's layouts, through their sign-off runs'
netlists and parasitics. In the release run (runs/release-1.0.rst)::

    FLAT TIMING PASS: func SS setup WNS 37.1 TNS 0.0; func FF hold WNS 10.4 TNS 0.0; shift SS setup WNS 5356.7 TNS 0.0; shift FF hold WNS 10.4 TNS 0.0 ps
    CLOCK INSERTION PASS: insertion 460.9 ps (at most 595), 438.9 ps before the derate (at most 540), skew 30.8 ps (at most 100), 21.5 ps inside u_part7 (at most 50)
    VT MIX PASS: SLVT overall 8.2% of 198,230, lane_partition 8.4% of 21,816, mac_array 7.2% of 23,702 cells, at most 35%
    IR SUM PASS: summed VDD 1.71% VSS 2.10% (at most 3%)
    SCAN SHIFT PASS: 4 chains, 3119 flops, 256 bits each, 1036 cycles at 10 ns
    SCAN SHIFT PASS: 40 chains, 30446 flops, 256 bits each, 1036 cycles at 10 ns

Vt mix
~~~~~~

From ``make eco LEVEL=mac_array`` (``reports/vt_mix.rpt``), SLVT share of
cells without fill, decap and taps, limit 35%:

============== ======== ======
Level          Frozen   ECO
============== ======== ======
partition      11.2%    8.4%
top            9.3%     7.2%
overall        11.0%    8.2%
============== ======== ======

What ``[frozen]`` keeps
~~~~~~~~~~~~~~~~~~~~~~~

``ports``, ``logic``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``
are kept at both levels. ``placement`` is not: the router's repair legalizes
the new hold buffers among the frozen cells and may move a neighbour aside.
None moved in the partition this time (``cells_moved`` 0) and 21 at the top,
where the 117 hold buffers and the sized port buffers needed room among the
frozen cells.

Open items
----------

- Equivalence rests on sign-off's ``equiv``, ``frozen`` and ``rtl``. A
  separate proof by the team's equivalence checker needs its job in a make
  include under ``tools/`` and was not run.
- The ECO follows the frozen databases. When ``make`` rebuilds a level, the
  next ``make eco`` copies the new one and redoes the ECO, and the sign-off
  runs must be repeated.

Degraded notice ECO
===================

The degraded notice (release 1.2) adds DEGRADED to ``STATUS`` and bit 3 to
``IRQ_STATUS`` and ``IRQ_ENABLE`` in the top's register file (the interface's
section on the degraded notice, and the plan's). It is a functional ECO on
grade 1200's final top, ``mac_array_1200``, with every layer open and no start
cell moved. The partition stays ``lane_partition_1200``.

Sources
-------

rtl/, tb/, model/ and tests/cases stay as released. ``eco/degraded`` holds the
change as patches, which ``make degraded`` applies to a copy in
``build/degraded``:

============================== ==============================================
Patch                          Change
============================== ==============================================
``register_file.sv.patch``     the twelve new registers, the read fields and
                               ``fault_irq``'s new term
``mac_model.py.patch``         the model's DEGRADED and bit 3
``gen_cases.py.patch``         the six released reads that see a new bit, and
                               the new cases in four runs
``cases.patch``                the cases that the patched generator writes
``mac_array_tb.sv.patch``      the bench reads the copy's cases, and times the
                               bound and a clear in the cycle of a rise
============================== ==============================================

The copy's generator must give the copy's cases, or ``make degraded`` fails.
The bench patch and the generator's cases were written from the interface,
apart from the RTL patch.

Steps
-----

#. ``make degraded_synth`` synthesizes the patched RTL with the grade's
   settings as the level ``mac_array_1200_eco``. Its netlist is the reference
   for equivalence (``files.synth``).
#. ``eco/degraded_patch.py`` compares that netlist with the grade's released
   one and writes the netlist patch: the new registers with their fan-in
   cones as synthesis made them, the read stage of
   ``eco/degraded/read_stage.v`` in front of the D pins of ``read_data`` 3 and
   15:8 and ``fault_irq``, and a buffer for the reset stage of the top's units.
   Register names match the reference. The script stops on a cone that reaches
   a constant, a macro or a net that no cell drives.
#. ``eco/degraded.tcl`` applies it to a copy of the grade's final top. New
   registers are scan flops, take their clock from the nearest leaf buffer of
   the register tree and join the nearest chain of ``clk`` just ahead of its
   last register, which keeps driving ``scan_out`` (all twelve went to chain
   32, which now has 773). Every start cell but the fill
   is then locked and marked not to be touched, and the router places the new
   cells into fill sites and routes the changed nets. Repair may only add
   buffers and size new cells. Fill is laid again, and the script stops if
   any start cell moved or changed.
#. The GDS is merged with the grade partition's, and the banned-cell check
   runs on the DEF.

``make degraded_eco`` runs all of them. The results are in
``build/degraded_eco/`` (``6_eco.*``, ``reports/6_eco_changes.rpt`` with the
cells added and removed, summaries ``eco_0_start``, ``eco_1_edits``,
``6_eco`` and ``6_eco_func``). ``make signoff`` and ``make signoff_1200`` run
the ECO after the grade's layouts and sign it off last in the grade's chain,
with ``make degraded_own_checks``.

Sign-off
--------

signoff/mac_array_1200_eco.toml includes the grade's locked limits and names
its own design file (the patched RTL, bench and cases). ``[frozen]`` keeps
ports, pins, pin order, outline, placement and clock tree against the start
DEF. Its exceptions are the twelve new registers, which join the clock tree as
sinks. Fill is not counted, so the fillers that made room for the new cells
need no entry. The goals hold ``cells_moved`` and ``cells_removed`` at 0 and
``cells_added`` at the patch's 107 cells, to which repair adds none. Repair
runs with a setup margin of zero and a hold margin just under zero
(``DEGRADED_SETUP_MARGIN``, ``DEGRADED_HOLD_MARGIN``). With the flow's 30 and
10 ps it buffered or padded start nets across the die that the edit had not
touched (33 setup buffers on the mended grade top, 28 hold buffers on release
1.1's).

The record of the run on release 1.1's top is runs/degraded-eco.rst, and of
the run on release 1.3's mended top runs/reset-order-repair.rst.
