Release 1.3 run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
359918e, beside the locked limits so that sign-off's lock check compared
them, with an empty build folder and an empty home folder. It builds release
1.0's levels and the kit ECO, the grade's levels and the degraded notice's
ECO, checks the seven final DEFs against runs/release-1.3.sha256, and then
runs the frozen, the ECO and the grade chains side by side, eight jobs each,
on 15 cores. It took 77 min 25 s and exited 0. ``make handoff`` followed in
the same checkout (34 s, exit 0) and wrote every set: ``frozen`` and ``eco``
of both release 1.0 levels, ``final`` of the grade's, and ``eco`` of
``mac_array_1200``.

Every configuration's figures had been recorded beforehand by the runs with
``--record`` in runs/reset-order-repair.rst.

Layouts
-------

::

    sha256sum -c runs/release-1.3.sha256
    build/lane_partition/6_final.def: OK
    build/mac_array/6_final.def: OK
    build/eco/lane_partition/6_eco.def: OK
    build/eco/mac_array/6_eco.def: OK
    build/lane_partition_1200/6_final.def: OK
    build/mac_array_1200/6_final.def: OK
    build/degraded_eco/6_eco.def: OK

Verdicts
--------

::

    SIGNOFF PASS lane_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mac_array: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS lane_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane_partition_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mac_array_1200: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS mac_array_1200_eco: 32 passed; not applicable: antenna, faults

Own checks
----------

Every own check passed on the four sets of layouts, with the figures of the
runs with ``--record``. The flat timing lines::

    FLAT TIMING PASS: func SS setup WNS 57.1 TNS 0.0, 947 drivers unannotated (0 with a load, 0 partly); func FF hold WNS 11.8 ...
    FLAT TIMING PASS: func SS setup WNS 37.1 TNS 0.0, 947 drivers unannotated (0 with a load, 0 partly); func FF hold WNS 14.0 ...
    FLAT TIMING PASS: func SS setup WNS 17.8 TNS 0.0, 491 drivers unannotated (0 with a load, 0 partly); func FF hold WNS 13.8 ...
    FLAT TIMING PASS: func SS setup WNS 12.7 TNS 0.0, 491 drivers unannotated (0 with a load, 0 partly); func FF hold WNS 13.8 ...

(release 1.0 frozen, after the kit ECO, grade 1200, and the grade after the
degraded notice's ECO). Clock insertion, Vt mix, summed IR drop, scan shift
of every chain, reset reach, the four-state check, the floorplan checks and
the banned-cell checks passed as well.

The commits after 359918e change documents, records and comments of
``main_reset_sync``. Synthesis of the three tops gave the same netlists on the
comment change, and ``make signoff_layouts`` gave the same seven DEFs.
