Synthesis at each lane-pair count
=================================

We synthesized ``lane_partition`` once for each value of ``LANE_PAIRS`` that
the requirements accept, to pick the value nearest the planned 25,000 cells.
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

- Three pairs are 2,194 cells from 25,000 and two pairs 7,100, so we set
  ``LANE_PAIRS`` to 3.
- All three values elaborate and synthesize, which covers the sizing half of
  review row R12. The result word is 256 x ``LANE_PAIRS`` bits and the bank
  select two bits at every value.
- The cell count grows by about 8,000 to 9,000 a pair: two lanes, a bank's
  history entries and a checker. Flops per partition at three pairs (4,087)
  make four scan chains of about 1,020 flops.
