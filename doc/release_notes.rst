Cuxhaven-MAC release 1.0
========================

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
--------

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
-------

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
----------

None stands in signoff/pending. These limits of the work are known:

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
----------------------------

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
