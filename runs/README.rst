Runs
====

One line a run that decided something. Timing is setup at SS and hold at FF,
with the sign-off derates and uncertainty. Records of the runs are beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth-lane-pairs
     - lane_partition
     - 8278221
     - synthesis, LANE_PAIRS 1 to 3
     - -52 / -61 / -60
     - \-
     - \-
     - \-
     - \-
     - 2,449 / 4,217 / 6,151
   * - partition-place-1
     - lane_partition
     - bef3e76
     - placement
     - +45.0
     - 0
     - -7.2
     - \-
     - \-
     - 29,299 cells, 4,279 um2; 6,723 with macros
   * - top-place-1
     - mac_array
     - d776cee
     - placement
     - +70.1
     - 0
     - +11.6
     - \-
     - \-
     - 23,834 own cells, 4,088 um2; die 121,290 um2
   * - partition-signoff-1
     - lane_partition
     - d8ce6e9
     - sign-off, GDS
     - +51.7
     - 0
     - +10.4
     - 0
     - 0
     - 32,679 cells, 4,586 um2; 58.3%
   * - partition-signoff-1, third run
     - lane_partition
     - a0cc575
     - SIGNOFF PASS
     - +51.7
     - 0
     - +10.4
     - 0
     - 0
     - 32,679 cells, 4,586 um2; 58.3%
   * - top-route-1
     - mac_array
     - 1b4c400
     - sign-off, GDS
     - -244
     - -80,900
     - +9.8
     - 0 edges short
     - 0
     - 26,458 cells, 4,229 um2
   * - make-signoff-1
     - both
     - 335dc9c
     - clean checkout to GDS and sign-off
     - +51.7 / -244
     - 0 / -80,900
     - +10.4 / +9.8
     - 0 edges short
     - 0
     - partition PASS, top FAIL (levels)
   * - partition-signoff-2
     - lane_partition
     - 7cdd154
     - SIGNOFF PASS
     - +51.3
     - 0
     - +12.8
     - 0
     - 0
     - 32,916 cells, 4,643 um2; 58.4%
   * - top-route-2, column stages and band
     - mac_array
     - 860a2eb
     - routing, sign-off slack
     - +31.1
     - 0
     - +15.2
     - 11 edges over, free tracks
     - 0
     - \-
   * - top-route-2, IR grid
     - mac_array
     - 759561a
     - whole sign-off, GDS
     - +41.0
     - 0
     - +1.2
     - 0 edges short
     - 0
     - 33,045 cells; IR VSS 2.02%, 649 DRC markers (M4.W.2)
   * - eco partition
     - lane_partition
     - 7cdd154
     - ECO, SIGNOFF PASS
     - +35.1
     - 0
     - +14.9
     - \-
     - 0
     - 0 banned cells (1,407 before)
   * - synth-lane-pairs, placed
     - lane_partition
     - b79e095
     - two lane pairs to GDS, sign-off
     - +57.8
     - 0
     - +11.8
     - 0 edges short
     - 0
     - 21,449 cells, 3,155 um2; 57.9%; IR 0.40%
   * - close-setup, first top
     - mac_array
     - 94caafb
     - routing, sign-off slack and drop
     - +35.5
     - 0
     - +10.3
     - 1,009 edges over, free tracks
     - \-
     - IR 2.41% / 2.59% (close-ir)
   * - close-setup, port buffers at pins
     - mac_array
     - not committed
     - global route failed
     - -50.1 (placed)
     - \-
     - \-
     - 159% at the spine's west end
     - \-
     - dropped
   * - close-ir, grid on the middles
     - mac_array
     - working tree of bee63a9 with the 12 um west strip
     - routing, sign-off drop
     - +34.1 (flow)
     - 0
     - +10.5 (flow)
     - 1,026 edges over, free tracks
     - \-
     - IR 0.67% / 0.77% with the partitions' power left out (close-ir)
   * - close-setup, west strip 24 um
     - mac_array
     - bee63a9
     - whole sign-off, GDS
     - +45.0
     - 0
     - +15.8
     - 74 edges over, free tracks
     - 0
     - 23,578 cells; IR 1.29% / 1.68% in the release run
   * - eco partition, two pairs
     - lane_partition
     - 83cce9a
     - ECO, whole sign-off
     - +37.4
     - 0
     - +14.0
     - \-
     - 0
     - 0 banned cells (573 before); 367 added, 655 resized
   * - eco top, two pairs
     - mac_array
     - 0e23b16
     - ECO, release run
     - +86.8
     - 0
     - +16.0
     - \-
     - 0
     - 0 banned cells (551 before); 124 added, 766 resized, 21 moved
   * - release-1.0
     - both, frozen and ECO
     - 0e23b16
     - make signoff from a clean checkout, --release
     - +57.8 / +45.0
     - 0
     - +11.8 / +15.8
     - 74 edges over, free tracks
     - 0
     - SIGNOFF PASS on all four configurations
   * - grade-place-1
     - lane_partition_1200
     - ebe19f6
     - placement; routed, flow
     - -37.8; +10.7
     - -1,204.9; 0
     - -5.9; +14.6
     - \-
     - \-
     - 21,007 placed cells; 55.7% of release 1.0's core
   * - grade-place-1
     - mac_array_1200
     - ebe19f6
     - placement; routed, flow
     - -16.6; -1.8
     - -27.2; -1.8
     - +10.1; +7.0
     - \-
     - \-
     - die 449.982 x 201.96 um, release 1.0's
   * - grade-close-setup
     - both grade levels
     - 84ff2df
     - routed, flow
     - +13.2 / +28.7
     - 0
     - +14.5 / +16.1
     - \-
     - \-
     - scan outputs 520 ps outside the partition
   * - grade-signoff
     - both grade levels
     - 873417c
     - whole sign-off, --record
     - +25.9 / +23.4
     - 0
     - +13.8 / +15.2
     - \-
     - 0
     - SIGNOFF PASS on both; 211,575 placed cells without taps
   * - release-1.1
     - release 1.0 frozen and ECO, grade 1200
     - 4171098
     - make signoff from a clean checkout, --release
     - +57.8 / +45.0; +25.9 / +23.4
     - 0
     - +11.8 / +15.8; +13.8 / +15.2
     - \-
     - 0
     - SIGNOFF PASS on all six configurations; release 1.0's DEFs unchanged

   * - degraded-eco
     - mac_array_1200 after the degraded notice's ECO
     - 095a80e
     - ECO on the routed top, whole sign-off, --record
     - +23.4
     - 0
     - +15.2
     - \-
     - 0
     - 109 cells by the patch and 3 by repair, no start cell moved, removed or resized
   * - release-1.2
     - release 1.0 frozen and ECO, grade 1200 and its degraded-notice ECO
     - 0762457
     - make signoff from a clean checkout, --release, then make handoff
     - +57.8 / +45.0; +25.9 / +23.4; +23.4
     - 0
     - +11.8 / +15.8; +13.8 / +15.2; +15.2
     - \-
     - 0
     - SIGNOFF PASS on all seven configurations; the six DEFs of releases 1.0 and 1.1 and the ECO's unchanged
   * - release-1.2
     - grade 1200 alone and its degraded-notice ECO
     - efdf768
     - make signoff_1200 from a clean checkout
     - +25.9 / +23.4; +23.4
     - 0
     - +13.8 / +15.2; +15.2
     - \-
     - 0
     - SIGNOFF PASS on the three configurations; the grade's two DEFs and the ECO's unchanged
   * - release-1.2
     - the final commit: all seven configurations
     - 67f2b44
     - make signoff from a clean checkout, --release, then make handoff
     - +57.8 / +45.0; +25.9 / +23.4; +23.4
     - 0
     - +11.8 / +15.8; +13.8 / +15.2; +15.2
     - \-
     - 0
     - SIGNOFF PASS on all seven configurations; the six DEFs of releases 1.0 and 1.1 and the ECO's unchanged after the ECO scripts' shared procedures
   * - bench-draws
     - lane_partition, mac_array, mac_array_1200_eco
     - 3cf50c0
     - mutant draws, default and seeds 1 to 12, released bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 23 of 39 draws meet both bars; 286 survivors, 198 port-visible, 88 argued
   * - bench-draws
     - lane_partition, mac_array, mac_array_1200_eco
     - a7ae940
     - the same 39 draws after the first three bench commits
     - \-
     - \-
     - \-
     - \-
     - \-
     - 35 of 39 meet both bars; 174 survivors, 86 port-visible, 88 argued
   * - bench-draws
     - all seven configurations
     - b6fd371
     - gatesim of the final bench
     - \-
     - \-
     - \-
     - \-
     - \-
     - 24 of 24 items in every configuration
   * - bench-draws
     - lane_partition, mac_array, mac_array_1200_eco
     - b6fd371
     - held-out draws, seeds 13 to 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - 22 of 24 meet both bars; seed 15 low at both tops (22 and 23 of 30); 95 of 118 survivors not yet sorted
   * - reset-order-repair
     - all seven configurations
     - 7eae6ad, 6436f0e
     - SIGNOFF PASS with ``--record``, own checks
     - +61.6 / +41.7 / +14.1 / +12.9 (tops)
     - 0
     - +15.6 / +15.7 / +15.9 / +15.9
     - \-
     - 0
     - tops 23,458 / 23,495 / 23,110 / 23,217 cells; flat +57.1 / +37.1 / +17.8 / +12.7 ps
   * - release-1.3
     - all seven configurations
     - 359918e
     - ``make signoff SIGNOFF_FLAGS=--release``, clean checkout
     - as reset-order-repair
     - 0
     - as reset-order-repair
     - \-
     - 0
     - SIGNOFF PASS in all seven, every own check, the seven DEFs of runs/release-1.3.sha256
