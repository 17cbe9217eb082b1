Late kit update on the two-pair layouts
=======================================

The ECO ran on the frozen two-pair databases (layouts of commit bee63a9) in
the release run's checkout, partition first and then the top with the ECO
partition's views. eco/README.rst gives the method and the frozen-against-ECO
table; this record keeps the reports' lines.

Partition
---------

The ECO script's own lines::

    eco: 573 banned instances in the frozen database
    eco: swapped 526 INVx1_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
    eco: swapped 44 SDFHx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_L
    eco: swapped 3 SDFHx2_ASAP7_75t_SL -> SDFHx2_ASAP7_75t_L
    [INFO RCX-0910] Routed: setup slack 14.928, total 0.000, hold slack 13.407, pins at or over limits 0.
    [INFO RCX-0911] Round 1 kept: setup slack 30.693, total 0.000, hold slack 14.500, pins at or over limits 0.
    eco: banned instances 573 before, 0 after

Sign-off (``signoff/lane_partition_eco.toml``, ``--release``)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        setup/func/SS: 0.037417 ns, g_lane[3].u_lane.operand_act[1] to g_lane[3].u_lane.product[14]
    PASS  ir           drop/VDD: 0.409 %, drop/VSS: 0.41229 % (at most 1)
    SIGNOFF PASS lane_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Size: 367 cells added, 655 resized, none removed or moved, 908 nets rerouted.

Top
---

::

    eco: 551 banned instances in the frozen database
    eco: swapped 548 INVx1_ASAP7_75t_SL -> INVx1_ASAP7_75t_L
    eco: swapped 1 SDFHx1_ASAP7_75t_SL -> SDFHx1_ASAP7_75t_L
    eco: swapped 2 SDFHx3_ASAP7_75t_SL -> SDFHx3_ASAP7_75t_L
    [INFO RCX-0910] Routed: setup slack -79.246, total -1378.797, hold slack 14.426, pins at or over limits 26.
    [INFO RCX-0911] Round 1 kept: setup slack -19.598, total -19.598, hold slack 14.414, pins at or over limits 0.
    [INFO RCX-0911] Round 2 kept: setup slack 80.131, total 0.000, hold slack 14.417, pins at or over limits 0.
    eco: banned instances 551 before, 0 after

With the updated RC and the swaps, 26 pins stood over a limit before repair,
among them the port buffers, which the ECO now lets repair size; none is
left. Sign-off (``signoff/mac_array_eco.toml``, ``--release``)::

    PASS  frozen       6 of 6 items passed
    PASS  slack        setup/func/SS: 0.086834 ns, u_centre_return.control_out[26] to u_act_loader.credit[2][6]
    PASS  electrical   slew/func/SS: 0 pins over; worst load_slew2892/A 0.3068 ns (at most 0.32)
    PASS  ir           drop/VDD: 1.2967 %, drop/VSS: 1.692 % (at most 2)
    SIGNOFF PASS mac_array_eco: 31 passed; not applicable: antenna, rebuilt, faults

Size: 124 cells added, 766 resized, none removed, 21 moved, 679 nets
rerouted. The own checks on both ECO layouts passed (eco/README.rst).
