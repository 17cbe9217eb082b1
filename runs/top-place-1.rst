Top placement, first runs
=========================

The top level through placement on the placed partition's views (no clock
tree in them yet), commits 6693e4c and d776cee. Timing at SS with ideal
clocks, wires estimated from placement, 5% derates and 30 ps of setup
uncertainty. Hold at FF.

The top's own logic synthesized to 16,464 cells (5,910 flops, 2,920 um2),
against about 12,000 in the plan. The plan's figure was made for two lane
pairs. With three, the result path alone holds about 4,250 flops (collector
entries, skid and output registers, the centre return stage).

The first placements held the whole result collector in the east strip next
to the result pins. Setup then failed on ``res_ready``:

.. code-block:: text

   Startpoint: res_ready (input port clocked by clk)
   Endpoint:   u_collector.skid_data[...]
   slack (VIOLATED)   -166.6

``res_ready`` enabled both the 768-bit output register and the 768-bit skid
register, 1,536 flops within its 375 ps budget. We changed the RTL so that the
skid register loads on every assembly, which is safe because assembly waits
for an empty skid, and ``res_ready`` now enables the output register alone.
Only the output stage is held in the east strip, and the collector entries are
free.

========================================== ============ ============
Run                                        WNS (ps)     TNS (ps)
========================================== ============ ============
no regions                                 +42.2        0
whole collector in the east strip          -166.6       -11,739
collector entries in the east spine        -166.5       -19,279
output stage in the east strip (kept)      +70.1        0
========================================== ============ ============

- Die 509.4 x 238.1 um (2.14:1). Channels 11.96 um, spine 11.88 um.
- 23,834 placed cells of the top's own, SLVT 4.7%. Hold +11.6 ps.
- Worst paths now: ``act_valid`` into the loader's ready register (+70 ps,
  470 ps of the cycle are outside), the fault-event select of the register
  file (+79 ps) and the centre return stage into the credit check (+83 ps).
- Not checked here: the path from ``rst_n`` through the synchronizer's clear
  pin to ``act_ready`` and ``wgt_ready``. No timer we have traces it, so it
  stays untimed beyond its ``set_max_delay``.
