Speed grade 1200, sign-off
==========================

A whole sign-off of each grade configuration with ``--record``, on the
layouts of commit 84ff2df (their DEFs rebuild unchanged at 873417c, where
the thread count was pinned): the partition's
b9ab66ec..., the top's b69e7b43.... The partition ran at ``-j 12`` in
13 min 35 s, the top in 32 min. Both gave SIGNOFF PASS, the record itself
aside, which has nothing to compare in a recording run::

    SIGNOFF PASS lane_partition_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mac_array_1200: 30 passed; not applicable: frozen, antenna, faults, record

An earlier whole run of the partition, without ``--record``, passed every
check but the record (26 min at ``-j 5``). The own checks
(``make own_checks_1200``) ran on the same layouts with sign-off's netlists
and parasitics::

    FLAT TIMING PASS: func SS setup WNS 22.9 TNS 0.0; func FF hold WNS 13.8 TNS 0.0; shift SS setup WNS 4921.9 TNS 0.0; shift FF hold WNS 13.8 TNS 0.0 ps
    CLOCK INSERTION PASS: insertion 489.0 ps (at most 595), 465.7 ps before the derate (at most 540), skew 43.7 ps (at most 100), 30.6 ps inside u_part7 (at most 50), 30298 sinks
    VT MIX PASS: SLVT overall 15.6% of 211,575, lane_partition 16.1% of 23,567, mac_array 11.6% of 23,039 cells, at most 35%
    IR SUM PASS: summed VDD 1.91% VSS 2.30% (at most 3%); lane_partition_1200 VDD 0.45% VSS 0.39% (at most 0.7%); mac_array_1200 VDD 1.46% VSS 1.91% (at most 2.3%)
    SCAN SHIFT PASS: 4 chains, 3119 flops, 256 bits each, 1036 cycles at 10 ns
    SCAN SHIFT PASS: 40 chains, 30446 flops, 256 bits each, 1036 cycles at 10 ns
    RESET REACH PASS: rst_n ring_rst_n reach 6 pins, all inside the reset synchronizers
    XPROP PASS: 246 result words
    BANNED CELLS PASS: none of 51528 instances is one of the 33 banned cells in build/lane_partition_1200/6_final.def
    BANNED CELLS PASS: none of 91022 instances is one of the 33 banned cells in build/mac_array_1200/6_final.def

The floorplan check of the partition failed on that first own-check run,
because it could not read the line that pins the grade's thread count
(``override NUM_THREADS``). It reads such a line since commit 24f7638, and
both grade levels then passed it: the outline is release 1.0's, and the
grade's cells, taps and macros take 55.7% of the partition's core at the
floorplan.

By class
--------

Each class is set against release 1.0 after its ECO, the nearest layout on
the same kit, and against the plan's estimate at 0.833 ns.

Setup. The grade is synthesized, placed and repaired against 0.833 ns, so it
takes more SLVT logic and more repair than release 1.0, which stopped once
0.937 ns was met. The only fix was the scan outputs' budget
(runs/grade-close-setup.rst).

Hold. Both levels keep their 10 ps hold margin in the flow. Flat hold reads
the partition's own figure, since the top's input paths into the loaders,
4 to 6 ps worse flat in release 1.0, stay clear of it here.

Drop. Power rose from 30.6 to 34.5 mW a partition and from 257.6 to
291.5 mW at the top (TT, the bench workload), about the 12.5% of the clock.
The grid is release 1.0's, so the drop rose in proportion and stays inside
the grade's split of 0.7% and 2.3%.

Clock. Insertion grew by 28 ps over release 1.0 after its ECO. The mean
arrival rose by 16 ps at the top and by 7 ps inside a partition, and the rest
is spread at the latest leaves. The grade's trees are built on the derived
capacitance from the start. Skew inside a partition rose from 21.5 to
30.6 ps, still within 50 ps.

================================= ============= ============== =============
Figure                            Release 1.0,  Plan at        Grade 1200
                                  after the ECO 0.833 ns
================================= ============= ============== =============
setup at SS, partition (ps)       +37.4         about -67      +25.9
setup at SS, top (ps)             +86.8         about -59      +23.4
hold at FF, partition / top (ps)  +14.0 / +16.0                +13.8 / +15.2
flat setup / hold (ps)            +37.1 / +10.4 about -67      +22.9 / +13.8
insertion with derate (ps)        460.9                        489.0
skew flat / in a partition (ps)   30.8 / 21.5                  43.7 / 30.6
SLVT share                        8.2%                         15.6%
drop, partition VDD / VSS         0.41 / 0.41%  about 0.46%    0.45 / 0.39%
drop, top VDD / VSS               1.30 / 1.69%  about 1.90%    1.46 / 1.91%
drop summed, VSS                  2.10%         about 2.36%    2.30%
power, partition / top (mW)       30.6 / 257.6  about 290      34.5 / 291.5
placed cells, no taps             198,230                      211,575
DRC markers, pins over limits     0, 0                         0, 0
================================= ============= ============== =============

Not judged by sign-off here: flat timing across both levels, whose own
check is above, and the partitions' Liberty views against their layouts
(``signoff help levels``). Memory timing rests on typical-only views, as in
release 1.0, so every figure through the SRAMs is an estimate.
