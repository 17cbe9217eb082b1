Speed grade 1200, first placement and route
===========================================

Both levels of the grade built from RTL at ``clk`` 0.833 ns on the updated
kit (banned cells barred, wire capacitance +10% on M1 to M7), in release
1.0's outline, at commit ebe19f6. Each class below is the worst path of
the classes that the plan names, from ``make path_classes``: functional mode,
SS, 5% derates and 30 ps of setup uncertainty, with ideal clocks and wires
estimated from placement at ``3_place``, and with the tree and the flow's own
extraction at ``6_final``.

The plan budgeted about -70 ps at each level, from release 1.0's sign-off
figures less the 104 ps that the period loses. The levels came out far
better, because the grade is synthesized and repaired against 0.833 ns from
the start: synthesis put more of the logic in SLVT (13.9% of the partition's
cells against 10.6% at release 1.0) and the routed repair worked down to the
new period, where release 1.0's repairs stopped once 0.937 ns was met.

Partition
---------

The core is release 1.0's 91.8 x 91.8 um. The grade's cells, taps and macros
take 55.7% of it at the floorplan (the floorplan check's figure), against 54%
at release 1.0.

======================= ========= ========= ==================================================
Class                   3_place   6_final   Worst path at 3_place
======================= ========= ========= ==================================================
lane products           -23.8     +17.8     lane 2 ``operand_act`` to ``product``
lane accumulate         -37.8     +16.7     lane 0 ``sum_checkpoint`` to ``accumulator``
mismatch to stall       +124.4    +26.3     lane 0 ``accumulator`` to bank 0's clock gate
crossbar                +33.5     +35.9     ``u_replay.map`` to lane 2 ``operand_act``
history read            +82.4     +69.7     ``history_valid`` to lane 3 ``accumulator``
inputs                  +131.0    +111.1    ``wgt_valid``
outputs                 +95.7     +54.8     ``inj_bit_q[4]`` to ``scan_out[0]``
======================= ========= ========= ==================================================

The accumulate class at placement is the select of the checkpoint add:
``sum_checkpoint`` fans out to 28 loads ahead of the 32-bit adder.

.. code-block:: text

   g_lane[0].u_lane.sum_checkpoint$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   78.8   78.8
   rebuffer994/Y (BUFx3_ASAP7_75t_SL)                     18 loads   46.1  200.4
   ...
   g_lane[0].u_lane.accumulator[24]$_SDFF_PP0_/D                          800.4
   slack (VIOLATED)                                                       -37.8

Clock tree, global route repair and routed repair on the derived extraction
closed it: the flow read -18.8 ps after the tree, -31.8 ps at global route
and +10.7 ps after the routed repair (flow mode, ``scan_en`` free). Sign-off
(``--only slack,electrical``) on that layout gave setup +21.7 ps and hold
+13.8 ps, both passing, and no electrical miss.

Top
---

The top reads the grade partition's routed views. Its die is release 1.0's
449.982 x 201.96 um, since the partitions, channels and the strips' least
widths set it.

============================= ========= ========= ===========================================
Class                         3_place   6_final   Worst path at 3_place
============================= ========= ========= ===========================================
register file                 +67.1               ``drop_q`` to ``drop_count``
activation loader to columns  +57.7     +5.1      ``hold_count[0]`` to column 3 ``data_out``
spine to partitions           +35.9               ``scan_in[31]`` to ``u_part7/scan_in[3]``
partitions to spine           -16.6     -1.8      ``u_part7/scan_out[0]`` to ``scan_out[28]``
inputs                        +35.9               ``scan_in[31]`` to ``u_part7/scan_in[3]``
outputs                       -16.6     -1.8      ``u_part7/scan_out[0]`` to ``scan_out[28]``
============================= ========= ========= ===========================================

After the tree the flow read -55.1 ps, -23.4 ps at global route and -1.8 ps
after two rounds of routed repair (functional mode), hold +7.0 ps. The miss
runs from a partition's scan output to the top's north edge:

.. code-block:: text

   u_part3/clk (lane_partition)                                       207.2
   u_part3/scan_out[0] (lane_partition)                       552.4   759.6
   load_slew2681/Y (BUFx6f_ASAP7_75t_SL)                       25.7   785.3
   ...                                                        (3 more buffers)
   scan_out[12] (out)                                                 877.0
   slack (VIOLATED)                                                    -1.8

Inside the partition the same output stood 54.8 ps within its 450 ps budget,
driven by an INVx1 at 131 ps of slew, so the partition's repair had no reason
to touch it. Unlike a spine register, a scan output runs on past the spine
and over a partition to the north edge, about 117 ps of buffered wire. The
scan outputs therefore get 520 ps outside the partition in the grade
(``SCAN_OUT_BUDGET_PS``), which asks the partition for what the top needs.
