Cuxhaven-MAC integration notes
==============================

Cuxhaven-MAC is built on ASAP7 at 1.067 GHz (0.937 ns) as eight copies of the
hardened partition ``lane_partition`` under the top level ``mac_array``. The
RTL now sets ``LANE_PAIRS`` to 2 in ``mac_pkg``, so each partition holds two
checked lane pairs and a spare, and the array computes 16 channels with 128
checked MACs a cycle. Speed grade 1200 is the same design at 0.833 ns
(1.2 GHz), handed over as levels of its own.

These notes are for the team that places the array in the SoC. The behaviour
at the ports is specified in the Cuxhaven-MAC interface specification, and
the sizes and margins are derived in the Cuxhaven-MAC plan. We cite both by
section rather than repeat them.

The figures below are those of the two-pair layouts of commit bee63a9, which
the release run rebuilt and signed off (runs/release-1.0.rst); each names its
run record.

Handoff
-------

We hand over each level twice: the frozen layout, and the layout after the
late kit update, which is applied as an ECO (Late kit update ECO). Both sets
are written by ``make handoff`` into ``build/handoff/LEVEL/frozen/`` and
``build/handoff/LEVEL/eco/``, with these files:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout with the kit's cells merged in. The top's GDS holds the partitions' own GDS
   * - ``LEVEL_routed.lef``
     - abstract of the routed level. Every layer that the level uses is blocked over the whole die
   * - ``LEVEL_routed_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at each corner, functional mode, with the level's clock tree latency in its arcs
   * - ``LEVEL.v``
     - netlist without fill, decap and tap cells
   * - ``LEVEL_physical.v``
     - netlist with every cell and the supply connections
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of the routed level
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode as read on the routed layout, in plain SDC
   * - ``LEVEL_scan_chains.txt``
     - every chain with its flops in shift order
   * - ``manifest.txt``
     - file, size and SHA-256 of every file above

Note the following about these files:

- ASAP7 has one set of extraction rules, so the three SPEF files of a level
  are the same extraction. The ECO's SPEF is extracted with the updated
  kit's rules, which add 10% to the capacitance of M1 to M7.
- The kit has no layout of either memory, so ``fakeram_256x64`` and
  ``fakeregfile_128x64`` stand in the GDS as empty cells. The memories have a
  typical Liberty view only, so every timing figure through them is an
  estimate (Tools, section Memory views).
- Each Liberty corner is written in a session of its own, from the
  constraints without ``set_driving_cell``. With several corners loaded the
  fast model took the slow clock-to-output, and the driving cell on the clock
  port was counted into every arc (about 25 ps), which hides hold at the
  next level.
- The SDC files name the reference registers of the port budgets by pin
  (``-reference_pin``), as chosen on the routed tree, and carry
  ``set_propagated_clock``. They must not be read before the clock tree
  exists.
- The top's netlist instantiates ``lane_partition`` as a block. Link it with
  the partition's netlist from the same handoff. The top's scan list is traced
  through the partitions and names their flops as ``u_partN/...``.
- A top is handed over only with the partition layout that its GDS holds.
  ``make handoff`` stops when the partition's handoff of the same variant is
  another layout.

Pins and layers
---------------

Partition
~~~~~~~~~

Every partition pin is on M5 on the south edge, which faces the spine.
Inputs lie between 5% and 47% of the die width from the west end, outputs
between 53% and 95%, and ``clk`` sits at the middle of the edge. Every port is
registered inside the partition next to its pin. The ports are listed in the
Cuxhaven-MAC plan, section Ports.

The partition routes signals on M2 to M5 and its clock on M4 and M5. M1 and
M2 carry the rails. Its abstract blocks M1 to M5 over the die, so the top
crosses a partition on M6 and M7 only.

Top
~~~

The north row of partitions stands in R0 and the south row mirrored (MX), so
that both rows face the spine with their pin edge. Channels between the
partitions and the spine are 12 um wide, and each partition keeps a 1 um halo.

.. list-table::
   :header-rows: 1
   :widths: 12 63 25

   * - Edge
     - Pins
     - Layers
   * - west
     - ``act_*`` above the spine, ``wgt_*`` below
     - M4, M6
   * - east
     - ``res_*``, beside the output strip
     - M4, M6
   * - south
     - ``ring_*`` and ``fault_irq``, under the west strip
     - M5, M7
   * - north
     - ``clk`` in the middle, in the trunk channel, with ``rst_n``, ``scan_en`` and chains 32 to 39 beside it. Chains 0 to 31 above the partition that owns them
     - M7 for ``clk`` and the scan ports, M5 or M7 for the others

Pins on the north and south edges stay off the partitions on M5, which the
partitions block. The scan ports over the partitions can only be on M7, and
each keeps clear of the M7 straps and two tracks from its neighbours. The top
routes signals on M2 to M7 and keeps M8 and M9 for power.

Clocks
------

``clk`` enters mid-north on M7 and runs down the channel between the second
and third partition of the north row to the middle of the spine. There an
H-tree splits west and east, and again to four taps on the spine. Trunk and
H-tree are built by hand on M6 and M7 with ``BUFx16f`` LVT buffers, and each
branch is as long as its mirror. Each tap drives the clock pins of the
partition above it and the one below it directly.

The top's own registers hang on a register root beside the nearest tap, under
a tree that the tree builder makes. The partitions' registers lie their own
tree's latency behind their pins, so each register root gets a chain of delay
buffers (``BUFx4`` LVT, taken at 28 ps a stage) that brings the mean arrival
of its registers to that latency. The latency is taken from the partition's
slow view. A second round tops up what the first left short, and each stage
is fixed beside its tap.

Inside the partition the tree routes on M4 and M5, with LVT buffers
(``BUFx4`` to ``BUFx12``, a ``BUFx12`` root) and a skew target of 30 ps. The
memories' clock pins are balanced with the registers behind their clock
gates.

``ring_clk`` reaches only the ring node and the two reset synchronizers of
its domain, one for each reset pin. A root buffer stands fixed beside its
pin, because the pin is driven by a weak cell.

.. list-table::
   :header-rows: 1
   :widths: 40 12 18 30

   * - Figure
     - Budget
     - Measured
     - Run
   * - insertion, top pin to any flop or SRAM, at SS
     - 595 ps
     - 449.6 ps
     - own checks (runs/close-clock.rst)
   * - insertion before the derate
     - 540 ps
     - 428.2 ps
     - own checks (runs/close-clock.rst)
   * - mean latency, partition pin to its registers, at SS
     - 330 ps
     - 226.8 ps
     - partition sign-off (runs/signoff.csv figures)
   * - skew, flat
     - 100 ps
     - 31.0 ps
     - own checks (runs/close-clock.rst)
   * - skew, inside a partition
     - 50 ps
     - 20.7 ps
     - own checks (runs/close-clock.rst)

The insertion budget is derived in the Cuxhaven-MAC plan, section Clocks.
The flat figures come from our own checks on both levels linked, since
sign-off times the top with the partition's Liberty and counts only the top's
own registers.

Constraints
-----------

Modes
~~~~~

Each level has two modes, each with its own constraint file. The sign-off
derates apply in both: 5% early and late on cells and nets, and 10% on the
memories, which have a typical view only. Ports are driven by ``BUFx2`` RVT
and loaded with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Mode
     - Clocks
     - ``scan_en``
   * - func
     - ``clk`` 937 ps, ``ring_clk`` 10 ns (top only), uncertainty 30 ps for setup and 8 ps for hold
     - 0
   * - shift
     - every clock 10 ns, the same uncertainty
     - 1

The flow itself reads the files in a third mode, ``flow``, which leaves
``scan_en`` free, so that the shift paths get hold repair too. The handoff's
SDC files are the func and shift modes only.

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Exception
     - Level
     - Reason
   * - ``set_case_analysis`` on ``scan_en``, 0 in func and 1 in shift
     - both
     - ``scan_en`` selects the scan input of every flop and opens every clock gate, so each mode holds its own value
   * - ``set_clock_gating_check`` of 20 ps setup and 0 ps hold on ``clk``
     - both
     - the ICG cells carry their own checks, and a gate that synthesis or repair builds from plain cells gets 20 ps
   * - ``set_max_delay`` of one ``clk`` period with ``-ignore_clock_latency`` from ``rst_n`` and ``ring_rst_n``, and ``set_false_path -hold``
     - top
     - the pins reach only the clear pins of the reset synchronizers' capture registers, and both edges are synchronized
   * - ``set_max_delay`` of one ``clk`` period between ``clk`` and ``ring_clk`` both ways, with ``-ignore_clock_latency``, and ``set_false_path -hold``
     - top
     - the ring node's handshake crosses through two-flop synchronizers, and the words that it qualifies are held while it is up. The clocks are unrelated
   * - ``set_false_path -setup`` from ``scan_en``
     - top, flow mode only
     - ``scan_en`` is constant in func and changes at the shift period in shift

At the two-pair sign-off runs, sign-off counted 7 exceptions over 328
endpoints at the top and one exception, over no endpoint, at the partition
(runs/signoff.csv).

Port budgets
~~~~~~~~~~~~

Each budget counts from the mean clock arrival at the level's registers, and
every minimum is 0. In shift mode every port has 4 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Level
     - Input (max)
     - Output (max)
   * - every port
     - partition
     - 450 ps
     - 450 ps
   * - ``act_*``, ``wgt_*``
     - top
     - 470 ps
     - 470 ps
   * - ``res_*``
     - top
     - 375 ps
     - 375 ps
   * - ``fault_irq``
     - top
     - \-
     - 330 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - top
     - 375 ps
     - 375 ps
   * - ``ring_*``
     - top
     - 4 ns
     - 4 ns

Chain 39 and the ring ports are timed against ``ring_clk``, every other port
against ``clk``. The partition's budget is derived in the Cuxhaven-MAC plan,
section Port budgets.

Power
-----

Both levels have one supply, on the nets ``VDD`` and ``VSS``. The
partition's rails run on M1 and M2, and its grid ends on M5 straps (0.12 um at
a 5.4 um pitch), which are its supply pins. The top draws no M5, since M5
would touch the partitions' pins at the spine edge. Its rails reach M6
through M3 straps, M6 and M7 straps of 0.544 um at 5.4 um cross the
partitions and join their M5 straps, and M8 (2 um) and M9 (3 um) straps at a
10 um pitch form the mesh that the supply enters.

The supply enters through bumps of 16 um on the M9 straps. Each bump stands
over two straps of its rail and feeds each at three points 6 um apart. A
rail's bumps are 40 um apart along a row, the two rails are staggered, and the
rows alternate between the rails every eighth of the die's height.
``make bumps`` writes them into the top's sign-off configurations from the
floorplan, and ``make check_bumps`` fails when they no longer follow it. On
the present floorplan they stand as follows:

======== ======================== ========================================
Rail     M9 straps (x, um)        Bump rows (y, um)
======== ======================== ========================================
VDD      10.08 + 10 k             37.9, 88.4, 138.8, 189.3
VSS      6.08 + 10 k              12.6, 63.1, 113.6, 164.1
======== ======================== ========================================

Sign-off judges power and drop at the typical corner, with the bench's
workload. The drop limit of 3% a rail is split as 1% in the partition and 2%
at the top (Cuxhaven-MAC plan, section Power).

.. list-table::
   :header-rows: 1
   :widths: 36 10 20 34

   * - Figure
     - Limit
     - Measured
     - Run
   * - power of one partition
     - \-
     - 30.3 mW
     - partition sign-off
   * - power of the top's own cells
     - \-
     - 12.8 mW
     - top sign-off
   * - power of the array, eight partitions and the top
     - \-
     - 255.4 mW, about 365 mA a rail at 0.7 V
     - both sign-offs
   * - static drop, partition, VDD and VSS
     - 1%
     - 0.38% and 0.40%
     - partition sign-off (runs/close-ir.rst)
   * - static drop, top, VDD and VSS
     - 2%
     - 1.29% and 1.68%
     - top sign-off (runs/release-1.0.rst)
   * - summed drop, VDD and VSS
     - 3%
     - 1.67% and 2.08%
     - own check ``ir_sum`` (runs/release-1.0.rst)

The top's bumps are written from its floorplan by ``make bumps``: 16 um bumps
on the M9 straps, 40 um apart along a row for each rail, the rails staggered,
rows alternating every 17.64 um with a VSS row just below and a VDD row just
above each partition row's middle, 55 bumps a rail. The M6 straps stand at a
5.292 um pitch with a VDD and VSS pair centred on each partition row's middle,
where the partitions' M5 straps take their current.

Scan
----

Each partition has four chains (``scan_in[3:0]`` to ``scan_out[3:0]``) of at
most 1,000 flops. The top has 40: chains 0 to 31 run through the partitions,
partition ``p`` owning chains ``4p`` to ``4p+3``, chains 32 to 38 through the
top's ``clk`` registers and chain 39 through its ``ring_clk`` registers. The
top's own chains hold at most 1,050 flops.

The flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement. In the RTL
``scan_out`` is tied low and ``scan_in`` is unread. Sign-off therefore lists
the scan ports as inserted at layout and holds ``scan_en`` and the
partitions' ``scan_in`` at 0 for its equivalence checks.

Shift mode is ``scan_en`` high with both clocks at 10 ns. ``scan_en`` drives
the scan enable of every flop and the test enable of every clock gate. The
handoff's scan list gives each chain's length, whether it inverts, and its
flops from ``scan_in`` to ``scan_out``. The list is traced through the
netlist and fails if any scan flop is on no chain or on two.

Resets and crossings
--------------------

``rst_n`` resets the main domain and ``ring_rst_n`` the ring domain. Each
reset is captured by a register that the pin clears and reaches the logic of
each clock that it resets through two more plain registers, when it falls as
when it rises. The synchronizers are the only asynchronous-clear flops in the
design. The partition's ``rst_n`` comes from the top's synchronizer and is an
ordinary synchronous input to it. Pulse widths and the order of events are
given in the Cuxhaven-MAC interface specification, section Resets.

The only clock crossing is in the ring node, between ``ring_clk`` and
``clk``. Its request and acknowledge pass four-phase through two-flop
synchronizers and qualify the access words and the read data, which are held
while the handshake is up (Cuxhaven-MAC interface specification, section
Register ring). ``make reset_reach`` checks that the reset pins reach only
the synchronizers.

Registers and ring
------------------

The register map, the ring frame and the ring protocol are specified in the
Cuxhaven-MAC interface specification, section Register ring. The node address
is 1. The stream protocols and the order of events between them are in the
sections Operation and Requests that meet.

Speed grade 1200
----------------

Speed grade 1200 runs ``clk`` at 0.833 ns. It is built from the RTL on the
updated kit as two levels, ``lane_partition_1200`` and ``mac_array_1200``,
with release 1.0's scripts and constraints. The designs keep their names, so
the files are named as in the table of section Handoff. The grade has no ECO
and one layout a level, so each level has a single set, ``final``, in
``build/handoff/LEVEL/final/``. The top's set is timed with the partition's
views from the partition's ``final`` set, and its netlist links with the
partition's netlist from that set.

The grade differs from release 1.0 as follows:

- ``clk`` is 833 ps in ``LEVEL_func.sdc``, and the Liberty views are written
  from the constraints at that period. ``ring_clk``, the shift mode, the
  uncertainty and the derates are those of release 1.0.
- The port budgets keep their values in ps. The partition's ports keep
  450 ps outside it, because the top's side of a spine path does not shrink
  with the period. Its scan outputs take 520 ps outside it, since they run
  on past the spine to the top's north edge.
- Both levels are built on the updated kit from synthesis on. The banned
  cells (SLVT flops and SLVT buffers and inverters of x1 or less) are never
  placed, and placement, the tree and routing see the 10% higher wire
  capacitance on M1 to M7.
- The SPEF is extracted with the derived extraction rules, which scale the
  capacitance of M1 to M7 by 1.10 (Late kit update ECO, section Wire
  capacitance). The three SPEF files of a level are the same extraction, as
  in release 1.0.
- The partition has no ECO. The top has a second set after the degraded
  notice's ECO (next section).

The outline is that of release 1.0 (partition die 93.96 um square, top die
449.982 x 201.96 um). The pins, layers, clock tree and supply grid are built
by the same scripts, so the rules of the sections above hold, but their
figures are those of release 1.0.

The committed LEF and Liberty of the grade stand in
``views/lane_partition_1200/`` and ``views/mac_array_1200/``. Each grade
sign-off compares them with its final set, so a grade level's handoff must
run before its sign-off. The committed views are those of the layouts that
the grade's sign-off passed (runs/grade-signoff.rst).

Degraded notice (release 1.2)
-----------------------------

Release 1.2 hands over grade 1200's top after the degraded notice's ECO as
the set ``eco`` of ``mac_array_1200``, in ``build/handoff/mac_array_1200/eco/``,
with the files of the table in section Handoff. Its partition is the grade's
``lane_partition_1200`` unchanged, and the top's set reads the partition's
views and netlist from the partition's ``final`` set. The ports, pins,
outline, placement and clock tree are those of the grade's ``final`` top, so
the sections above hold for it unchanged. What differs:

- The register file adds DEGRADED in ``STATUS`` 15:8 and bit 3 of
  ``IRQ_STATUS`` and ``IRQ_ENABLE`` (interface specification, section
  Degraded notice). ``fault_irq`` rises at most 19 edges after a retiring
  word is accepted into an idle array, 6 after the vote.
- A handler must clear ``IRQ_STATUS`` bit 3 first and then read ``STATUS``.
  In the other order a retirement between the two accesses goes unseen.
- Scan chain 32 holds 773 flops, 12 more than in the ``final`` set. The list
  in ``mac_array_scan_chains.txt`` gives the new order.
- The top's netlist, SPEF and timing views are the ECO's.

The committed LEF and Liberty stand in ``views/mac_array_1200_eco/`` (``make
views_commit_degraded``), and the ECO's sign-off compares them with the
``eco`` set.

Known limits and open items
---------------------------

No item stands open in signoff/pending. Note the following:

- Sign-off's ``rebuilt`` check compares ``views/`` with ``build/handoff/``.
  ``make signoff`` runs each frozen level's handoff before its sign-off, and
  ``views/`` holds the views of the layouts being signed off; ``make
  views_commit`` copies them after a layout change.
- The top's input budgets count from the mean clock arrival at the registers.
  Flat, that mean takes in the partitions' registers and falls 6.5 ps earlier
  at FF than at the top alone, so an input path reads that much less hold
  slack flat (runs/close-hold.rst). The top's 10 ps hold margin covers it.

Other limits to keep in mind:

- Sign-off times the top with the partition's Liberty, so it leaves out the
  paths inside the partitions. Hold inside a partition reads 4 to 6 ps worse
  flat than alone, which the partition's 10 ps hold margin covers.
- The figures through the memories rest on their typical views and the 10%
  derate.

Rebuilding the views
--------------------

================================= ============================================
Command                           Result
================================= ============================================
``make gds LEVEL=NAME``           the level's routed layout and GDS
                                  (``build/LEVEL/6_final.*``)
``make views_routed``             the partition's LEF and Liberty for the top
                                  (``build/lane_partition/abstract/``)
``make eco LEVEL=NAME``           the layout after the late kit update
                                  (``build/eco/LEVEL/``)
``make handoff``                  every file above, for both levels, frozen and
                                  after the ECO where it exists, then the
                                  final sets of speed grade 1200 and the
                                  grade's top after the degraded notice's ECO
                                  where it exists
``make handoff_frozen``           the frozen sets only
``make handoff_eco``              the ECO sets only, and fails where the ECO
                                  has not run
``make handoff_grade``            the final sets of speed grade 1200 only
``make handoff_level``            one level's set, as ``LEVEL`` and
                                  ``HANDOFF_VARIANT`` name it (frozen or eco,
                                  final for a grade level, and eco for the
                                  grade's top)
``make views_commit``             copies the LEF and Liberty of each level's
                                  frozen set, and of each grade level's final
                                  set, into ``views/LEVEL/``
``make views_commit_degraded``    copies those of the grade top's ``eco`` set
                                  into ``views/mac_array_1200_eco/``
================================= ============================================

``make handoff`` reads only the built layouts and never runs a flow stage.
It takes the partition first, since the top is timed with the partition's
views from the same handoff. A frozen or final set stops on any missing
input. Where a level has no ECO database, its ``eco`` folder is removed and
the target says so. Each set is rewritten only when a hash of its inputs
changes.
