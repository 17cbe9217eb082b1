Speed grade 1200, setup at the scan outputs
===========================================

The first route of the grade top (commit ebe19f6, runs/grade-place-1.rst)
missed setup by 1.8 ps in functional mode, on the path from a partition's
last scan flop to its top-level scan port on the north edge:

.. code-block:: text

   u_part3/clk (lane_partition)                                       207.2
   u_part3/scan_out[0] (lane_partition)                       552.4   759.6
   load_slew2681/Y (BUFx6f_ASAP7_75t_SL)                       25.7   785.3
   load_slew2682/Y (BUFx12f_ASAP7_75t_SL)                      26.9   812.2
   rebuffer6558/Y (BUFx12f_ASAP7_75t_SL)                       28.4   840.6
   _23779_/Y (BUFx12f_ASAP7_75t_SL)                            25.0   865.6
   scan_out[12] (out)                                                 877.0
   output external delay                                     -375.0
   slack (VIOLATED)                                                    -1.8

The top's part is four buffers on M6 and M7 over the partition, which is as
short as that distance allows. The partition's part is slow: inside the
partition the same output runs through an INVx1 at 131 ps of slew,

.. code-block:: text

   inj_bit_q[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)                88.6   374.9
   _26824_/Y (INVx1_ASAP7_75t_L)            3 loads, 10.5 fF   67.6   442.5
   rebuffer1736/Y (INVx2_ASAP7_75t_R)                          64.2   506.7
   _37282_/Y (BUFx2_ASAP7_75t_L)                               50.8   557.5
   scan_out[0] (out)                                                  558.3
   output external delay                                     -450.0
   slack (MET)                                                        54.8

and its repair, which works to a 30 ps margin, had no reason to touch a path
54.8 ps inside the partition's 450 ps budget. The budget is the cause: 450 ps
outside the partition was derived for the spine registers, and a scan output
runs on past the spine to the north edge. The partition's scan outputs now
get 520 ps outside it in the grade (``SCAN_OUT_BUDGET_PS`` in its settings,
read by the partition's constraints and listed in its sign-off
configuration), and the top is unchanged.

================================== ============== ==============
Figure (functional mode, SS)       Before         After
================================== ============== ==============
partition, scan outputs            +54.8 at 450   +71.2 at 520
partition, flow after routing      +10.7          +13.2
top, ``scan_out[12]``              -1.8           +79.1 (class)
top, flow after routing            -1.8           +28.7
top, worst class after routing     scan outputs   loader to column 3 (+31.5)
flat timing, setup and hold        not run        +17.4, +13.8
================================== ============== ==============

The top's figures after the change are from commit 84ff2df, flow extraction
with the derived rules. The flat figures took the partition's sign-off
parasitics and the top's own extraction. The loader's hold count to column
3, the path that the plan names for the top, moved from +5.1 ps to +31.5 ps
between the two routes without a change of its own, which shows how much a
die-crossing path varies from one placement to the next.
