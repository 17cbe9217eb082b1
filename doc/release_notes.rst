Cuxhaven-MAC release notes
==========================

Release 1.3
-----------

Release 1.3 mends two faults of the top's RTL in every configuration, corrects
the interface specification where it did not describe the design, and carries
a strengthened top bench. The partition's RTL and its three final DEFs are
release 1.2's. The three tops were built again from the mended RTL, and
release 1.0's kit ECO and the degraded notice's ECO run on them
(runs/reset-order-repair.rst).

Faults mended:

- A pulse on ``rst_n`` that spans no ``clk`` edge left the synchronized reset
  low for one cycle, and the top then ran in the edge in which the partitions
  reset: a result from before the reset could leave the array, the emptied
  log could gain an old entry, or the stream could stay closed for good. Every
  top unit but the activation loader now takes a reset that stays low for at
  least two cycles (``main_reset_sync``). The ready outputs assert and release
  as before, and the interface's section Resets now promises that a pulse of
  any width resets its domain as one of the stated width does.
- ``CTRL``, ``INJECT0`` and ``INJECT1`` changes that waited together went out
  in that order, whatever the order of the writes, so two injections at their
  second outvote could retire the wrong lane. They now go out in the order
  written, a rewritten register in the place of its latest write (the
  interface's section Phases).

What else is new:

- The interface specification: three statements corrected (the third value
  of a vote with no step since the checkpoint, ``STATUS`` bit 2, when a queue
  overflows) and twelve gaps at the ports closed (widths at other
  ``LANE_PAIRS``, read-back of ``CTRL`` and ``INJECTn``, the ring's response
  bound, the vote of three equal values, and others).
- Bench cases for both faults, each seen to fail on the RTL of release 1.2,
  and a case that releases a ring reset inside a frame.
- The coverage exclusion of the ring node's DATA arm is gone from the four
  top configurations. Its reason was untrue, and the bench reaches the arm.
- Flat timing fails on a driver with a load that has no parasitics, and its
  PASS line counts the unannotated drivers. It failed on a session whose
  partition SPEF matched no name.
- The degraded notice's ECO on the mended top: SLVT two-input ORs in front of
  ``read_data``, the new registers ahead of their chain's last register, and
  repair margins of zero, so that repair puts no buffer on a start net. The
  patch adds 107 cells.
- The follow-on bench cases of the bench work below, in eight of the twelve
  runs, and the survivor sort of runs/bench-survivors.csv.
- ``make release_defs`` holds the seven final DEFs to runs/release-1.3.sha256.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 359918e, then ``make handoff`` (runs/release-1.3.rst):
SIGNOFF PASS in all seven configurations, every own check passing, the seven
DEFs as in runs/release-1.3.sha256.

Figures are in the README's table. The grade's top lost 9.3 ps of setup
(+14.1 ps, an input path) in its new layout, and the degraded notice's ECO
leaves 12.9 ps at sign-off.

Bench strength over mutant draws. At release 1.2 only the default draw met
both bars for certain, and ten of the twelve further seeds missed one at some
level. On the bench of b6fd371 (before the mends) 35 of the 39 draws of the
default seed and seeds 1 to 12 met both bars after the first three bench
commits, against 23 on the released bench, and 22 of the 24 held-out draws
of seeds 13 to 20 did; seed 15 missed the bar of 26 of 30 at both tops
(runs/bench-draws.rst). This work is not finished:

- The 39 draws on the final bench were not all run, and on the mended RTL
  only sign-off's default draw and CI's seed 1 at the top were.
- 88 survivors that no port can tell are argued in doc/bench_survivors.rst.
  Port-visible survivors still stand, among them ``lane_partition`` seed 12's
  mutants 10 and 17, and 95 of the 118 held-out survivors are not sorted.
- Three equal values at a vote (now stated in the interface), the cycle in
  which the stream reopens after a change, and the lane of deep event-queue
  entries have no checked argument.

Known weaknesses of this release:

- ``pulses`` places the pulse at one phase (0.43 of a period), the case
  ``order`` does not compare pair 1's lane and class in its second-outvote
  round, and ``frames`` checks only what the interface states for words the
  node samples before its release.
- The grade's top after the degraded notice's ECO meets setup by 12.9 ps at
  ``read_data[3]``, through the read stage, against +14.1 ps on an input path
  before the ECO.

Release 1.2
-----------

Release 1.2 adds the degraded notice to speed grade 1200: an interrupt when a
partition has lost its spare, since such a partition can no longer vote and a
retirement's PERMANENT log entry can be lost to a full log. The change is in
the top's register file only, and is taken as an ECO on the grade's routed
top (``mac_array_1200_eco``). The grade's partition, the ring node and every
other register, port and cycle behaviour are release 1.1's. Releases 1.0 and
1.1 are part of release 1.2 unchanged: their six final DEFs rebuild byte for
byte, and they are signed off again in the release run.

What is new:

- ``STATUS`` bits 15:8 DEGRADED, ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit 3 (the
  interface's section Degraded notice, with the handler's order and the
  bound: ``fault_irq`` 6 edges after the retiring vote, at most 19 after the
  retiring word's acceptance into an idle array).
- The change as patches of the RTL, model, generator, cases and bench in
  eco/degraded, applied by make to a copy. rtl/, tb/ and tests/cases are as
  released, and the released bench still passes on release 1.1.
- The ECO (eco/README.rst, runs/degraded-eco.rst): the new registers and
  their cones from the patched RTL's netlist, one AND-OR stage in front of
  the D pins of ``read_data`` 3 and 15:8 and ``fault_irq``, every start cell
  locked. 112 cells added, no start cell moved, removed or resized.
- Its own checks (``make degraded_own_checks``), its hand-off set ``eco`` of
  ``mac_array_1200`` and committed views ``views/mac_array_1200_eco``, and its
  function checks in CI.
- Release 1.1's DEFs hashed in runs/release-1.1.sha256 and checked by ``make
  signoff``; the hand-off stamp takes the level's design file.

Figures of the grade after the ECO, from the ECO's sign-off run with
``--record`` and its own checks (runs/degraded-eco.rst), with the grade's
limits:

=================================== ============== ===================
Figure                              Limit          After the ECO
=================================== ============== ===================
setup at SS, partition / top        0              +25.9 / +23.4 ps
hold at FF, partition / top         0              +13.8 / +15.2 ps
flat setup / hold (own check)       0              +19.3 / +13.8 ps
clock insertion with derate         595 ps         489.0 ps
skew flat / in a partition          100 / 50 ps    43.7 / 30.6 ps
SLVT share                          35%            15.6%
drop partition / top / summed (VSS) 0.7 / 2.3 / 3% 0.39 / 1.91 / 2.30%
DRC markers, pins over limits       0              0, 0
banned cells                        0              0
placed cells (no taps)              about 212,000  211,687
coverage, lines / branches          90%            99.8 / 99.5%
mutants, all / control              85 / 70%       29 of 30, 19 of 20
=================================== ============== ===================

Flat setup fell from +22.9 to +19.3 ps, on ``act_ready``'s path from the
main reset's last stage, which now also drives the new cells' reset buffer.
None stands in tb/pending. Known weaknesses found in this release:

- Sign-off's default mutant draw puts no mutant into the new logic. Draws
  with other seeds put three there (seeds 2 and 7), and the patched bench
  caught all three. Four of the seven further draws (seeds 4, 6, 7 and 8) fall
  under the bar of 85% over all modules, on survivors in logic that release
  1.1 already had (replay control, the partition's injectors and lanes, the
  pair checker, the result collector, the ring node and the register file's
  dropped-event count). The released bench and the patched one share those
  gaps. The default draw meets both bars.
- The bound at the ports has no slack: every measurement is 19 edges.
- The ECO's equivalence needs the grade's routed top, so CI does not run it.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit 0762457, then ``make handoff`` (runs/release-1.2.rst):
SIGNOFF PASS in all seven configurations, every own check passing, the six
DEFs of releases 1.0 and 1.1 and the ECO's DEF as recorded.
``make signoff_1200`` alone, from a clean checkout of commit efdf768, gave
SIGNOFF PASS for the grade's partition, its top and the ECO'd top, every own
check passing and the three DEFs as recorded.
The release run repeated from a clean checkout of commit 67f2b44, after the
ECO scripts came to share their extraction and result writing, with the same
verdicts, own checks and DEFs.

Release 1.1
-----------

Release 1.1 adds speed grade 1200 for the SoC's 1.2 GHz memory bin: the array
of release 1.0, with the same RTL, ports, outline and floorplan, with ``clk``
at 0.833 ns. The grade is built from RTL on the updated kit (the late kit
update's banned cells never used, the 10% wire capacitance in placement,
routing and extraction) as the levels ``lane_partition_1200`` and
``mac_array_1200``, and has no ECO. Release 1.0, frozen and after its ECO, is
part of release 1.1 unchanged: its four final DEFs rebuild byte for byte
(runs/release-1.0.sha256) and it is signed off again in the release run.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout (runs/release-1.1.rst). The grade's figures were recorded
beforehand by a whole sign-off of each grade configuration with
``--record``.

What is new:

- Settings, design files and sign-off configurations of the grade's two
  levels (``flow/*_1200/``, ``designs/*_1200.json``, ``signoff/*_1200.toml``),
  which use release 1.0's scripts and constraints. The shared scripts take the
  period (``CLK_PERIOD_PS``), the kit files, the outline, the port-buffer
  repair and the partition's scan-output budget from a level's settings, with
  release 1.0's values as defaults.
- The grade's own checks (``make own_checks_1200``), with a check for banned
  cells at both levels, and its flow chain in CI.
- Hand-off views of the grade (``make handoff``, ``views/*_1200/``).
- ``make path_classes``, the worst path of each class that the plan names.

Figures of the grade, from its sign-off runs (runs/grade-signoff.rst), with
the limits of the grade:

=================================== ============== ===================
Figure                              Limit          Grade 1200
=================================== ============== ===================
setup at SS, partition / top        0              +25.9 / +23.4 ps
hold at FF, partition / top         0              +13.8 / +15.2 ps
flat setup / hold (own check)       0              +22.9 / +13.8 ps
clock insertion with derate         595 ps         489.0 ps
skew flat / in a partition          100 / 50 ps    43.7 / 30.6 ps
SLVT share                          35%            15.6%
drop partition / top / summed (VSS) 0.7 / 2.3 / 3% 0.39 / 1.91 / 2.30%
DRC markers, pins over limits       0              0, 0
banned cells                        0              0
placed cells (no taps)              about 212,000  211,575
power at TT, top with partitions    \-             291.5 mW
=================================== ============== ===================

None stands in tb/pending. The known limits of release 1.0 below hold for
the grade too. The grade's clock insertion (489.0 ps) and summed drop
(2.30% on VSS) use more of their limits than release 1.0's do.

Release 1.0
-----------

Release 1.0 is the array at two lane pairs a partition: eight copies of
``lane_partition`` under ``mac_array`` on ASAP7 at 1.067 GHz, 16 checked
channels, 128 checked MACs and one activation word per cycle, a 512-bit result
word and 24 SRAM macros. Both levels are handed over twice, as frozen and
after the late kit update, which is applied to the frozen layouts as an ECO.

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout (runs/release-1.0.rst); its files are those of commit 0e23b16. Its figures were
recorded beforehand, by runs of each configuration with ``--record`` on the
same layouts, since a release run compares with the record.

Contents
~~~~~~~~

- RTL (``rtl/``), the reference model and the self-checking bench (``model/``,
  ``tb/``, ``tests/cases/``), with coverage, mutants and ``make pairs`` at one
  and three lane pairs.
- Constraints by mode (``constraints/``), and the flow from synthesis to GDS
  for both levels (``flow/``, the Makefile).
- The late kit update (``eco/``, ``eco.mk``).
- Sign-off configurations, frozen and after the ECO (``signoff/``), and the
  project's own checks (``scripts/``, ``checks.mk``).
- Hand-off views: ``make handoff`` writes GDS, LEF, Liberty at SS, TT and FF,
  netlists, SPEF, stand-alone SDCs, scan chains and a manifest for each level
  and layout. The LEF and Liberty of both frozen levels are committed in
  ``views/`` (doc/handoff.rst).

Figures
~~~~~~~

=================================== ============== =================== ===================
Figure                              Limit          Frozen              After the ECO
=================================== ============== =================== ===================
setup at SS, partition / top        0 (25 ps kept) +57.8 / +45.0 ps    +37.4 / +86.8 ps
hold at FF, partition / top         0              +11.8 / +15.8 ps    +14.0 / +16.0 ps
flat setup / hold (own check)       0              +45.2 / +9.8 ps     +37.1 / +10.4 ps
clock insertion with derate         595 ps         449.6 ps            460.9 ps
skew flat / in a partition          100 / 50 ps    31.0 / 20.7 ps      30.8 / 21.5 ps
SLVT share                          35%            11.0%               8.2%
drop partition / top / summed (VSS) 1 / 2 / 3%     0.40 / 1.68 / 2.08% 0.41 / 1.69 / 2.10%
DRC markers, pins over limits       0              0, 0                0, 0
banned cells                        0              573 + 551           0
placed cells (no taps)              about 212,000  195,170             198,230
=================================== ============== =================== ===================

Open items
~~~~~~~~~~

None stood in the pending list. These limits of the work are known:

- The memories have typical views only (the kit's fakeram and a generated
  register-file view), so every timing figure through them is an estimate.
- The kit has no antenna rules and no LVS deck for its cells, so the antenna
  check reads N/A and LVS traces the GDS's metal to the cells' pins.
- ASAP7 has one set of extraction rules, so the three SPEF files of a
  hand-off are one extraction.
- Two mutants survive at the top and stay listed: a consistent swap of one
  partition's two injectors (``inj_slot_q``), which no port or register can
  tell apart, and a checkpoint that a reset leaves, which the first agreeing
  cycle after the reset overwrites before any read.
- The eight partition instances in ``mac_array.sv`` are written out one by
  one; the hierarchical names that every script and constraint uses would
  change with a generate loop.

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan's RTL freeze section lists each RTL change with its reason. In
short:

- ``LANE_PAIRS`` from 3 to 2: three pairs came out 40% over the requirements'
  placed cells and with 32 SRAM macros against 24.
- A queue of six fault events a partition, so that no replay waits for the
  log (the 9-cycle replay bound).
- Reset synchronizers with a capture register and two plain stages, so that
  no running register samples an asynchronous edge.
- A local status stage in the register file and one broadcast stage per
  column, for the top's timing.
- A registered assembly decision in the result collector (the credit round
  trip grew from 10 to 11 cycles), lost events counted a cycle ahead, and the
  ring node's access words loaded a cycle ahead.

Layout changes in this release, each with its run record: the activation
buffer at 48% of the partition's width (runs/close-drc.rst), the top's supply
grid legal by construction and centred on the partitions' supply rows
(runs/close-ir.rst), a 24 um west strip (runs/close-setup.rst), port buffers
that drive only their ports, and the ECO's repair of port buffers
(eco/README.rst).
