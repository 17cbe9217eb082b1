Synthesis at each lane-pair count
=================================

We synthesized ``lane_partition`` once for each value of ``LANE_PAIRS`` that
the requirements accept, to compare each with the planned 25,000 cells.
Each run used the project's synthesis script at 0.937 ns with the slow
corner's LVT, RVT and SLVT libraries, registers kept, and the scan-less flops
barred. Only the package's ``LANE_PAIRS`` differed (RTL at commit 8278221 and
its two scratch copies).

============ ======== ========= ============ ==================
LANE_PAIRS   Cells    Flops     Area (um2)   Worst slack (ps)
============ ======== ========= ============ ==================
1            10,327   1,951     2,449        -52
2            17,900   3,019     4,217        -61
3            27,194   4,087     6,151        -60
============ ======== ========= ============ ==================

Slacks are the synthesis tool's estimate with ideal clocks and fan-out wire
loads, before any repair.

Placed against synthesized
--------------------------

The first choice compared these synthesized counts with the requirements'
25,000 a partition. That figure is a placed count: eight partitions of about
25,000 and a top of about 12,000 make the requirements' 212,000 placed
cells. Placement, the clock tree, hold and setup repair and the taps add about
a fifth to a partition's synthesized count:

============ ============= ============================ ========= ==============
LANE_PAIRS   Synthesized   Placed, routed (no fill)     Growth    Eight copies
============ ============= ============================ ========= ==============
3            27,194        32,916 (commit 7cdd154)      x1.21     263,328
2            18,465        22,695 (commit b79e095)      x1.23     181,560
============ ============= ============================ ========= ==============

The two-pair row is the current RTL (the event queue and the other changes
after the freeze add about 570 cells to the 17,900 above). Placed counts are
standard cells of the routed partition without filler and decap cells, taps
included.

- Three pairs gave 296,373 placed cells in all (40% over 212,000), 32 SRAM
  macros, a 768-bit result word and 24 results. Two pairs give 24 macros, a
  512-bit word, 16 results and exactly the 128 checked MACs a cycle that the
  requirements ask for, so ``LANE_PAIRS`` is 2, the requirements' planned value.
- All three values elaborate and synthesize, which covers the sizing half of
  review row R12. The result word is 256 x ``LANE_PAIRS`` bits and the bank
  select two bits at every value. ``make pairs`` elaborates one and three
  pairs and runs a short bench run at each.
- The cell count grows by about 8,000 to 9,000 a pair: two lanes, a bank's
  history entries and a checker. Flops per partition at two pairs (3,119)
  make four scan chains of 780 flops.
