Top timing closure
==================

The top missed setup by 244 ps at its first sign-off (top-route-1.rst). We
read the paths of the routed layout by start and end register family before
changing anything. Of 1,586 failing endpoints at SS, the families were:

.. code-block:: text

   endpoints  worst (ps)  from -> to
          24     -258.8   u_ring_node.access_addr -> u_register_file.read_data
          60     -196.9   u_centre_weight.data_out -> u_part0/4 wgt_data
           4     -165.6   u_centre_return.control_out -> u_register_file.quiet
           3     -163.3   u_weight_loader.word_index -> u_weight_loader.word_index
          42     -146.9   u_centre_act.data_out -> u_part0/4 act_data
         216     -138.4   u_result_collector.entry_count -> res_data
           1     -124.1   u_register_file.cfg_inj_word -> (itself)

A loader's own counter and a register that feeds itself back missed by 124 to
163 ps, so distance, not logic depth, was the cause. The path reports showed
x2 buffers driving 25 to 35 fF at 150 to 270 ps slew. The west units stood in
a strip 12 um wide over the full 236 um height of the core, so their registers
sat up to 200 um apart. The broadcast's single centre stage sent every word
200 um back west to column 0. The register file read and picked from the
partitions' status registers along the spine in the same cycle.

Changes
-------

Each change was judged at placement and global route before routing.

- Register file: a local stage for the partitions' status (idle, events,
  maps, drops). Broadcast: one stage per column of two partitions, in that
  column's region of the spine, in place of the centre stage. West units: a
  band of the strip centred on the spine, sized by the strip utilization,
  with the load pins beside it.
- Global route now repairs design, setup and hold on the routed wires and
  routes the changes incrementally. Without it, global route read -198.7 ps
  on the long return and broadcast wires that placement had estimated at
  +42.7 ps. The first try of this repair (top-route-1) overflowed column 0;
  with the band and the column stages it left 11 gcell edges over, all with
  free tracks.
- Port buffers at every input that meets a gate and every output that a gate
  drives, and the placement checks, at both levels.

The routed result was then held by the collector: -174 ps from one column's
return stage through the AND of all eight partitions' entries and back to
every column, a round trip of the die in one cycle. The collector now
registers its assembly decision for both outcomes of the current cycle, the
entries shift so that each column's head is a register, and a result always
waits one cycle in its entries. The credit round trip grew from 10 to 11
cycles. Two local paths of the register file followed: the count of lost
events (-205 ps at placement) is now registered ahead of the sum, and the
access words arrive a cycle ahead of ``access_valid``, so that the lane map is
read through a register.

Results
-------

Flow timing is the flow's own extraction; sign-off is ``--only
slack,electrical`` on the same layout.

=============================== ========= ========= ========= ===============
Run                             Place     GRT       Routed    Sign-off
=============================== ========= ========= ========= ===============
top-route-1 (centre stage)      -75.2     -435.2    -258.8    -244
status stage, columns, band     +3.8      -198.7    \-        \-
 and repair at global route               -33.4     -1.8      \-
 and port buffers                          -184.6    -174.3    \-
registered assembly, lost count +26.1     -18.2     +34.5     +33.4, hold +14.5
 and output port buffers        \-        \-        +31.1     +31.1, hold +15.2
=============================== ========= ========= ========= ===============

The run with port buffers differed from the one before it mainly in
placement, and its global route showed the collector's loop at its worst
(-184.6 ps), which is what pointed at the loop. Electrical passed once the
outputs driven by gates (``wgt_ready``) had buffers too.

Not done
--------

- The routed repair still runs two rounds. It was not needed for the last
  run, so it was not tried with more.
- The column stages add 576 registers at the top (6,983 flops in all).

IR drop at the top
------------------

The first whole top run on the closed layout failed the drop limit (2% a
rail): 4.97% on VDD and 5.61% on VSS, where the first top run had read 0.90%
and 1.02%. The partition's entry now names its own run's report, so sign-off
counts each partition's 41.07 mW in the top's grid (0.33 W in all), and takes
that current in at the middle of each partition's M5 supply straps. The worst
nodes were those middle rows. We strengthened the path from the bumps down to
them, one step a run, judging each with ``--only ir``:

===================================================== ======== ========
Grid and bumps                                        VDD (%)  VSS (%)
===================================================== ======== ========
M8, M9 1.6 um at 20 um; M6 0.288 um; M7 at 10.8 um    4.97     5.61
M8 2.0 um and M9 3.0 um at 10 um                      3.44     3.69
M6 0.544 um, M7 at 5.4 um                             2.43     2.97
each bump feeds both straps of its rail under it      2.29     2.83
bump rows 12 um from the partitions' middle rows      2.19     2.70
a pair of M6 straps centred on those middle rows      < 2      2.03
VSS bump rows 6 um from them (final, whole run)       1.31     2.02
===================================================== ======== ========

The denser M6 and M7 took signal tracks over the partitions, and the routed
timing became sensitive to small changes: two runs that differed only in where
four port buffers stood ended at -172 ps (long return and broadcast wires
detoured around a 164% gcell near the west band) and in a global route that
did not finish (167% near column 0). The runs that closed are listed in the
table of runs.

Whole sign-off
--------------

``signoff run signoff/mac_array.toml --record`` on the layout of commit
759561a:

.. code-block:: text

   SIGNOFF FAIL mac_array (not signed off): 26 passed; failed: ir, drc, levels
   ir     drop/VSS: 2.0193 % (at most 2), 14.1 mV at u_part0 (68.484, 181.435)
   drc    rule/M4.W.2: 649 of 'Max. vertical width of M4 : 480nm' at
          (130.98, 110.54) in mac_array and 648 more
   levels nothing fails under the pending row mac_array:levels: remove the row
   figures: setup_slack_ns=0.040961 hold_slack_ns=0.00116 power_mw=345.74

- ``ir``: VDD passes (1.31%), VSS misses by 0.02 points.
- ``drc``: the grid's M3-to-M6 via stacks land on M4 pads as tall as the
  M6 straps, and the last IR step widened those to 0.544 um, over M4's
  0.48 um. Straps of 0.416 um (the next width that M6 allows) keep the pads
  legal, at some cost in drop. Not run again before the stop.
- ``levels``: the partition's report is named and judged; the pending row
  for it was obsolete and is gone.

Own checks on the same layouts: setup +3.9 ps flat, hold -4.4 ps flat on
``act_data`` and ``wgt_valid`` into the loaders (open); insertion 523.3 ps
(498.4 ps before the derate); skew 41.3 ps flat and 21.4 ps in a partition;
SLVT 21.9% overall; summed drop 1.83% VDD and 2.40% VSS; scan shift through
all 40 chains passes; the reset pins reach only the synchronizers.
