Late kit update ECO
===================

The kit update bans two groups of SLVT cells and raises wire capacitance by
10% on M1 to M7. We apply it as an ECO on the frozen, routed databases of both
levels. The RTL and the flow scripts stay as they are, so ``make`` still
rebuilds the frozen databases, and the ECO is a script that runs on a copy of
them. The update needs no RTL or bench change, so ``eco/`` holds no patch.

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
#. Fillers are removed, and setup, hold and limits are repaired on parasitics
   from the derived rules, with the level's own margins (30 ps setup, 10 ps
   hold) and round count. The router's repair legalizes the new cells, routes
   the changed nets incrementally and extracts again after each round. The
   procedure is ``repair_eco`` in ``tools/eco_hooks.tcl``, because the flow's
   ``repair_routed`` extracts with the kit's rules.
#. A DRC and a wiring check follow, then fill, ``global_connect`` and
   ``check_placement``. The script stops if any banned instance is left.
#. ``6_eco.odb``, ``.def`` and ``.v`` are written, then ``6_eco.spef`` from
   the derived rules, and the reports ``6_eco_*``.
#. The GDS is merged by the flow's KLayout script. At the partition, the
   flow's own ``views_routed.tcl`` writes the LEF and one Liberty view a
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
  ``outline``. ``placement`` is not kept, because the legalizer moved a few
  frozen cells aside for the hold buffers (7 in the partition).
- Each corner (SS, TT, FF) takes the derived extraction rules by
  ``corner[].rcx``.
- At the top, the partition's entry names the ECO partition's views, GDS and
  sign-off report.

Sign-off has no check that bars cells by name, and no figure counts instances
by cell. ``eco/banned_check.py`` (``make eco_banned``) stands in. It reads the
DEF's components and fails on any banned instance, on a missing file, on a
COMPONENTS count that does not match and on a statement that it cannot read.
On the frozen partition it failed as intended::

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

The figures come from the ECO on the frozen databases that make built from
commit 7cdd154 (every stage stamp matches that tree). Timing in the first
table is the router's own report, setup at SS and hold at FF in the flow's
mode, after extraction. Sign-off figures follow below.

Partition
~~~~~~~~~

============================== ========== ========== ===========
Stage                          Setup (ps) Hold (ps)  Banned
============================== ========== ========== ===========
frozen, kit RC                 +42.5      +13.1      1,407
frozen, updated RC             +37.8      +13.3      1,407
banned cells swapped to LVT    +11.9      +14.3      0
after repair (``6_eco``)       +30.6      +15.1      0
============================== ========== ========== ===========

The swap took 1,360 ``INVx1``, 40 ``SDFHx1`` and 7 ``SDFHx2`` cells to LVT.
Repair sized 31 cells (6 up, 25 to another Vt), and hold repair added 540
buffers and sized 99 cells. The hold buffers pad endpoints that meet hold
narrowly, as the flow's own routed repair does. The added capacitance cost
about 5 ps on the worst path and the LVT swap another 26 ps, 31 ps together
against the plan's reserve of 25 ps. Repair gave back 19 ps.

``signoff run signoff/lane_partition_eco.toml -j 4 --record`` gave::

   SIGNOFF PASS lane_partition_eco: 28 passed; not applicable: antenna,
   rebuilt, levels, goals, faults, record

========================== =========================
Figure                     ECO partition
========================== =========================
setup slack, SS            +35.1 ps
hold slack, FF             +14.9 ps
IR drop                    0.52% (3.6 mV), limit 1%
power                      41.5 mW
frozen                     6 of 6 kept, 540 cells added, 1,532 resized, 7 moved
equiv, rtl                 pass
router and DRC violations  0
========================== =========================

Top
~~~

============================== ========== ========== ===========
Stage                          Setup (ps) Hold (ps)  Banned
============================== ========== ========== ===========
frozen, kit RC                 +31.1      +15.3      1,197
frozen, updated RC, ECO views  -25.8      +15.8      1,197
banned cells swapped to LVT    -41.8      +15.8      0
after repair (``6_eco``)       +22.5      +16.1      0
after repair, ``func`` mode    +8.3       +16.1      0
============================== ========== ========== ===========

The swap took 1,193 ``INVx1``, 3 ``SDFHx1`` and 1 ``SDFHx2`` cells to LVT.
The top's two repair rounds sized 174 cells and added 16 hold buffers. With
the updated RC, 35 pins broke the 320 ps slew limit at SS (none with the kit's
RC), and 16 are left after repair. All 16 are ``port_buffer`` cells
(``BUFx2_ASAP7_75t_R``), which the flow marks dont_touch, so repair cannot
size them (worst ``port_buffer453/Y`` 343 ps).

``signoff run signoff/mac_array_eco.toml -j 4 --only
frozen,equiv,parasitics,corners,slack,electrical,routing,ir`` (the whole run
takes over an hour at the top) gave:

========================== =========================================
Check                      ECO top
========================== =========================================
slack                      pass, setup +16.5 ps at SS, hold +15.2 ps at FF
electrical                 **fail**, 5 pins over the 320 ps slew limit at
                           SS, worst ``port_buffer342/Y`` 333 ps
frozen                     pass, 6 of 6 kept
equiv                      pass
parasitics, corners        pass
routing                    pass
ir                         **fail**, VDD 5.02%, VSS 5.67% (limit 2%),
                           worst inside ``u_part5`` and ``u_part1``
========================== =========================================

Vt mix
~~~~~~

From ``make eco LEVEL=mac_array`` (``reports/vt_mix.rpt``), SLVT share of
cells, limit 35%:

============== ======== ======
Level          Frozen   ECO
============== ======== ======
partition      21.7%    17.2%
top            20.6%    17.0%
overall        21.6%    17.2%
============== ======== ======

Open items
----------

- The top's ECO fails ``electrical``: 5 port buffers (16 in the router's
  own report) drive their loads at up to 333 ps against 320 ps at SS once the
  wire capacitance rises. The flow sets these ``BUFx2_ASAP7_75t_R`` cells
  dont_touch, so repair leaves them. The next step is to lift dont_touch on
  the port buffers whose slew fails, size them to ``BUFx4_ASAP7_75t_R`` in the
  ECO script and let the routed repair legalize and route them. That edit
  changes the ECO script of both levels, so the partition's ECO and its
  sign-off run must be redone with it.
- The top fails ``ir`` with VDD 5.02% and VSS 5.67% against 2%. The ECO
  leaves the grid as it is, and the frozen top's own sign-off run of the same
  database (its ``ir`` folder under build/mac_array/signoff) already read
  4.97% and 5.61%. The drop therefore belongs to the frozen top, and the ECO
  adds about 0.05 points.
- The top has had no whole sign-off run. ``levels``, ``rtl``, ``drc``,
  ``lvs``, ``clocks``, ``sdc`` and the function checks are unchecked for the
  ECO top.
- Equivalence was proved by sign-off's ``equiv``, ``frozen`` and ``rtl``. A
  separate proof by the team's equivalence checker needs its job in a make
  include under ``tools/`` and was not run.
- The partition's whole run used ``--record``, which added the rows of
  ``lane_partition_eco`` to runs/signoff.csv.
- The ECO follows the frozen databases. When ``make`` rebuilds a level, the
  next ``make eco`` copies the new one and redoes the ECO, and the sign-off
  runs must be repeated.
