Partition placement, first run
==============================

The first full-size run of ``lane_partition`` through placement, at commit
bef3e76 (three lane pairs). Synthesis at 0.937 ns, floorplan at 54%, scan
swap, timing-driven global placement, electrical repair, one timing repair
and detailed placement. Timing is at SS with ideal clocks, wires estimated
from placement, 5% derates and 30 ps of setup uncertainty.

==================== ============= ============= ============
Step                 Setup WNS     Setup TNS     Cells
==================== ============= ============= ============
synthesis            -60.6 ps      -2,487 ps     27,194
electrical repair    -378.4 ps     -327,764 ps   27,796
timing repair        +45.0 ps      0             29,299
==================== ============= ============= ============

- The electrical repair's figure is dominated by ``scan_en``, unbuffered
  until that step, and by high-fanout stall enables.
- The worst path after repair is the multiply stage of a lane, eight signed
  8 x 8 products from the operand registers, 820 ps of the 865 ps left after
  uncertainty and derates. It is the stage to watch after the clock tree and
  the late kit update. Next are the accumulate stage through the spare's
  checkpoint select (+49 ps) and the live map into the accumulators (+52 ps).
  The stall into the clock-gate enables has +205 ps.
- Hold at FF before the tree: -7.2 ps, on input ports into their pin
  registers, left to hold repair after the tree.
- Utilization 54.3% at the floorplan and 56% after placement, core
  109.7 x 109.9 um. SLVT 19.6% of cells.
- Not done in this run: clock tree, hold repair, chain stitching, routing.
  Lanes are not grouped under their banks (placement is timing-driven only).
