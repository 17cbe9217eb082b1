Closing the static drop at two lane pairs
=========================================

The top must drop at most 2% a rail with the partitions' own currents, the
partition at most 1%, and the sum at most 3%. Sign-off feeds the top from its
bumps on M9 and takes each partition's current (30.3 mW at TT on the workload,
a partition's own run) in at the middle of the partition's M5 straps.

First grid at two pairs
-----------------------

The top kept the grid of the three-pair layout: M8 and M9 of 2 and 3 um at
10 um, M6 and M7 of 0.544 um at 5.4 um, the M6 offset chosen for the old
partition rows. Two fixes came first, both by construction:

- The M3-to-M6 stacks land on M4 pads as tall as the via arrays under the M6
  strap. Nine rows of cuts made them 0.51 um, over the 0.48 um of M4.W.2 (649
  markers at the last three-pair sign-off). ``add_pdn_connect -max_rows 7``
  makes them 0.39 um, and the strap keeps its width.
- The bumps are written by ``scripts/gen_bumps.py`` from the floorplan's M9
  straps into both top configurations, and CI checks them against the
  floorplan (``make check_bumps``).

Sign-off (``--only ir``, commit 94caafb, layout of the first two-pair top)::

    fail drop/VDD: 2.4129 % (at most 2), 16.9 mV at u_part6 (269.748, 48.06)
    fail drop/VSS: 2.5886 % (at most 2), 18.1 mV at u_part6 (269.556, 48.064)

Cause
-----

The worst node is the injection point of a partition's M5 strap, at the
middle of the south partitions (y 48.06 um). The solver's branch currents
show where the drop sits: the nearest VSS M6 strap crossed that M5 strap
2.3 um lower, and 1.40 mA ran along the 0.12 um M5 strap to it (0.463 ohm a
square, about 3.9 ohm/um)::

    M5,269.5270,45.7690,M5,269.5560,48.0670,1.396e-03
    M5,269.5270,51.1690,M5,269.5560,48.0670,1.055e-03

That is about 12 of the 18 mV. With three pairs the middles of the two
partition rows lay a whole number of 5.4 um pitches apart, and the M6 pairs
sat on them. At two pairs they are 105.84 um apart, 19.6 pitches.

Fix
---

- M6 pitch 5.292 um, the nearest to 5.4 um that fits 20 times between the
  two middles, with a VDD and VSS pair centred on each middle (``pdn.tcl``
  computes both from the placed partitions). The VSS strap now covers the
  injection row and the VDD strap edge is 0.32 um from it.
- Bump rows: a VSS row half a row step below each middle and a VDD row half a
  step above, rows alternating every 17.64 um (six steps between the
  middles), 55 bumps a rail. Before, the rows were spread evenly over the
  height and the nearest VSS row was 15 um from the middle.

Results
-------

======================================= ============ ============ ======================
Layout                                  VDD          VSS          Run
======================================= ============ ============ ======================
first two-pair top (94caafb)            2.41%        2.59%        ``--only ir``
M6 pairs on the middles, new bump rows  0.67%        0.77%        ``--only ir``, see below
the same, west strip 24 um (bee63a9)    1.29%        1.68%        release run
partition (b79e095)                     0.38%        0.40%        release run
summed, own check ``ir_sum``            1.67%        2.08%        release run
======================================= ============ ============ ======================

The second line does not count: that run took each partition's power as 0.0
(its script's list reads ``"u_part0" "0.0"``), at a time when the partition's
own report came from a run that had failed its record check, and its worst
node was in the top's own cells. The same holds for the top sign-off of
bee63a9 before the release run (0.64% and 0.72%). The release run counts 30.3 mW a partition, and its worst node is
again on the middle row of the north partitions (u_part0, y 153.9 um), now
on the VSS strap that the new pitch centres there. The M5 run to the strap is
gone, and what remains is the path up to the bumps.
