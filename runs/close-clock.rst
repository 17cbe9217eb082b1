Clock, Vt mix and channels at two lane pairs
============================================

The requirements ask for at most 595 ps of insertion from the top clock pin to
any flop or SRAM with the derates, at most 100 ps of skew flat and 50 ps in a
partition, at most 35% SLVT cells, and channels of at most 12 um. The own
checks measure the first three on both levels together (``make
clock_insertion vt_mix``); the floorplan check holds the channels.

The clock structure is unchanged from the three-pair layout: the trunk from
the mid-north pin down the channel between the second and third north
partitions, an H-tree along the spine to four taps, each feeding the
partition above and below it, and delay chains that hold the top's registers
back to the partitions' registers. The partitions are smaller (94 um against
112 um), so their trees are shorter.

Own checks on the layouts of commit bee63a9 (both levels with sign-off's
parasitics)::

    CLOCK INSERTION PASS: insertion 449.6 ps (at most 595) at u_result_collector.entry[4][1][51]$_DFFE_PP_/CLK,
      428.2 ps before the derate (at most 540), skew 31.0 ps (at most 100), 20.7 ps inside u_part7 (at most 50)
    VT MIX PASS: SLVT overall 11.0% of 195,170, lane_partition 11.2% of 21,449, mac_array 9.3% of 23,578 cells

=========================== ============ ============ =================
Figure                      Limit        Three pairs  Two pairs
=========================== ============ ============ =================
insertion, with derate      595 ps       523.3 ps     449.6 ps
insertion, before derate    540 ps       498.4 ps     428.2 ps
skew, flat                  100 ps       41.3 ps      31.0 ps
skew, in a partition        50 ps        21.4 ps      20.7 ps
SLVT share                  35%          21.9%        11.0%
channels, spine             12 um        11.96 um     11.98 um, 11.88 um
=========================== ============ ============ =================

The three-pair figures are from the own checks on commit 759561a. The Vt
counts leave out fill, decap and tap cells. Channels are 11.976 um between
partitions and the spine 11.88 um (44 rows), as the floorplan check reads
them.
