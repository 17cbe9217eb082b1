Release 1.2 run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
0762457, beside the locked limits so that sign-off's lock check compared
them, with an empty build folder and an empty home folder. It builds release
1.0's levels and its ECO, checks their four final DEFs against release 1.0's
run, builds the grade's levels, checks their two final DEFs against release
1.1's run, and runs the degraded notice's ECO. Then the frozen, the ECO and
the grade chains run side by side (partition, top, own checks), eight jobs
each, on 15 cores; the grade's chain ends with the degraded notice's top and
its own checks. It took 117 min 58 s and exited 0. ``make handoff`` followed in
the same checkout (75 s, exit 0), and wrote every set, the ``eco`` set of
``mac_array_1200`` included.

Every configuration's figures had been recorded beforehand: release 1.0's by
its own release run, the grade's by runs/grade-signoff.rst, and the degraded
notice's by the run with ``--record`` in runs/degraded-eco.rst.

Two earlier starts did not finish. One at commit 4a7e856 was stopped during
the layouts, when the ECO's repair was found to pad start nets with hold
buffers (runs/degraded-eco.rst). One at commit 93341db signed off the grade's
top and the degraded notice's side by side, beside a ``make signoff_1200``
run at low priority. Four tops' sign-offs and a partition's then ran at once, and the
machine ran out of memory: a routing tile of release 1.0's top was killed
(``openroad exited with -9``). That attempt was stopped, the grade's chain
made serial again (0762457), and the run repeated alone.

Layouts
-------

The six final DEFs of releases 1.0 and 1.1 came out byte for byte as in their
release runs::

    sha256sum -c runs/release-1.0.sha256
    build/lane_partition/6_final.def: OK
    build/mac_array/6_final.def: OK
    build/eco/lane_partition/6_eco.def: OK
    build/eco/mac_array/6_eco.def: OK
    sha256sum -c runs/release-1.1.sha256
    build/lane_partition_1200/6_final.def: OK
    build/mac_array_1200/6_final.def: OK

The degraded notice's DEF came out as its record's, 0b350b41::

    degraded eco: 109 cells added, 12 of them registers
    degraded eco: 127 start cells removed, 207 added, none moved

(the 127 and 207 count fill; sign-off's ``frozen`` counts 112 added, 0
removed, 0 moved, 0 resized).

Verdicts
--------

::

    SIGNOFF PASS lane_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mac_array: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS lane_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane_partition_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mac_array_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS mac_array_1200_eco: 32 passed; not applicable: antenna, faults

Own checks
----------

Release 1.0 frozen, after its ECO and grade 1200 gave the figures of the
release 1.1 run (runs/release-1.1.rst) again, line for line. After the
degraded notice's ECO::

    FLAT TIMING PASS: func SS setup WNS 19.3 TNS 0.0; func FF hold WNS 13.8 TNS 0.0; shift SS setup WNS 4922.8 TNS 0.0; shift FF hold WNS 13.8 TNS 0.0 ps
    CLOCK INSERTION PASS: insertion 489.0 ps (at most 595), 465.7 ps before the derate (at most 540), skew 43.7 ps (at most 100), 30.6 ps inside u_part7 (at most 50), 30310 sinks
    VT MIX PASS: SLVT overall 15.6% of 211,687, lane_partition 16.1% of 23,567, mac_array 11.6% of 23,151 cells, at most 35%
    IR SUM PASS: summed VDD 1.91% VSS 2.30% (at most 3%); lane_partition_1200 VDD 0.45% VSS 0.39% (at most 0.7%); mac_array_1200 VDD 1.46% VSS 1.91% (at most 2.3%)
    SCAN SHIFT PASS: 4 chains, 3119 flops, 256 bits each, 1036 cycles at 10 ns
    SCAN SHIFT PASS: 40 chains, 30458 flops, 256 bits each, 1036 cycles at 10 ns
    RESET REACH PASS: rst_n ring_rst_n reach 6 pins, all inside the reset synchronizers
    XPROP PASS: 246 result words
    check_floorplan: PASS
    BANNED CELLS PASS: none of 91102 instances is one of the 33 banned cells in build/degraded_eco/6_eco.def

The top's chains now hold 30,458 flops (12 more, all in chain 32), and the
clock tree 30,310 sinks (12 more). The floorplan check read the routed DEF,
so its utilization line (97.3%) counts fill.

Mutant draws
------------

Sign-off's mutants check draws 30 mutants over all modules and 20 in control
logic from a fixed seed. On the patched top the default draw has no mutant in
the new logic, so further draws were run with sign-off's ``--seed``, outside
the release run, on the patched bench of commit 11b2fdf (the same bench as
the release's):

======= ============== ======= ===========================================
Seed    All / control  Bars    Mutants in the new logic
======= ============== ======= ===========================================
default 96.7 / 95.0%   pass    none
2       86.7 / 70.0%   pass    ``settle`` bit 0 of its increment stuck at 0:
                               caught, ``test=resets``
3       86.7 / 85.0%   pass    none
4       80.0 / 85.0%   all low none
5       86.7 / 90.0%   pass    none
6       76.7 / 80.0%   all low none
7       76.7 / 90.0%   all low ``settle[1]`` stuck at 0 and ``settled``
                               stuck at 1: both caught, ``test=resets``
8       83.3 / 85.0%   all low none
======= ============== ======= ===========================================

Every mutant in the new logic was caught. The draws that fall under the bar of
85% over all modules do so on survivors in logic of release 1.1 (replay
control, the partition's injectors and lanes, the pair checker, the result
collector, the ring node and the register file's dropped-event count). The
released bench has the same gaps. They are listed in the release notes and
have no better test yet.

The grade alone
---------------

``make signoff_1200`` ran alone from a clean checkout of commit efdf768 (the
same inputs as 0762457 for every layout and sign-off; the commits between them
change only documents and records), with an empty build folder and an empty
home folder, and nothing else running on the machine. It took 92 min 0 s and
exited 0. It builds the grade's partition and top, runs the degraded notice's
ECO, then signs off the partition, the top and the grade's own checks, and
last the ECO'd top and its own checks.

The three DEFs came out as recorded: the partition b9ab66ec, the top
b69e7b43 (runs/release-1.1.sha256) and the ECO 0b350b41. The verdicts::

    SIGNOFF PASS lane_partition_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mac_array_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS mac_array_1200_eco: 32 passed; not applicable: antenna, faults

Sign-off's slack: the partition +25.9 / +13.8 ps, the top +23.4 / +15.2 ps,
the ECO'd top +23.4 / +15.2 ps with 112 cells added, 0 removed, 0 resized and
0 moved. Every own check passed, on the grade's top with release 1.1's
figures (flat +22.9 / +13.8 ps, 30,446 flops in 40 chains) and on the ECO'd
top with the figures above (flat +19.3 / +13.8 ps, insertion 489.0 ps, summed
drop 2.30%, 30,458 flops in 40 chains).

An earlier run of ``make signoff_1200`` from a clean checkout of 0762457 had
waited for the release run's frozen and ECO chains and was stopped during the
grade top's sign-off, to record the release; it had rebuilt the same three
DEFs and signed off ``lane_partition_1200``.

The final commit
----------------

Two commits after the release run changed scripts but no result: the
layout pictures share one drawing routine (flow/common/picture.py; the five
pictures drawn from the grade's layouts came out byte for byte as before),
and the two ECO scripts share their extraction and result writing
(eco/common.tcl, commit dff5753). The second is an input of all three ECOs,
so ``make signoff SIGNOFF_FLAGS=--release`` ran again from a clean checkout
of commit 67f2b44, with an empty build folder and an empty home folder, and
``make handoff`` after it. It took 127 min 56 s and exited 0; the hand-off
took 76 s and exited 0. The six DEFs of releases 1.0 and 1.1 checked OK
against runs/release-1.0.sha256 and runs/release-1.1.sha256, and the ECO's
DEF came out as 0b350b41. All seven configurations gave SIGNOFF PASS, with
the verdict lines of the release run above, and every own check passed with
the figures of the release run (flat timing +45.2 / +9.8 ps for release 1.0
frozen, +37.1 / +10.4 ps after its ECO, +22.9 / +13.8 ps for the grade,
+19.3 / +13.8 ps after the degraded notice's ECO).
