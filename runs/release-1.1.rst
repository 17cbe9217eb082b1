Release 1.1 run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
4171098, beside the locked limits so that sign-off's lock check compared
them, with an empty build folder. It builds release 1.0's levels and its ECO,
checks their four final DEFs against the release 1.0 run's
(runs/release-1.0.sha256), builds the grade's levels, then runs the frozen,
the ECO and the grade chains side by side (partition, top, own checks), eight
jobs each, on 15 cores. It took 87 min 28 s, and exited 0.

The grade's figures had been recorded beforehand by a whole sign-off of each
grade configuration with ``--record`` (runs/grade-signoff.rst). Release 1.0's
record is that of its own release run.

Release 1.0's layouts
---------------------

Release 1.0's four final DEFs came out byte for byte as in its own release
run, so release 1.0 is unchanged on main::

    sha256sum -c runs/release-1.0.sha256
    build/lane_partition/6_final.def: OK
    build/mac_array/6_final.def: OK
    build/eco/lane_partition/6_eco.def: OK
    build/eco/mac_array/6_eco.def: OK

Verdicts
--------

::

    SIGNOFF PASS lane_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mac_array: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS lane_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS lane_partition_1200: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mac_array_1200: 31 passed; not applicable: frozen, antenna, faults

Own checks
----------

Frozen::

    FLAT TIMING PASS: func SS setup WNS 45.2 TNS 0.0; func FF hold WNS 9.8 TNS 0.0; shift SS setup WNS 5379.0 TNS 0.0; shift FF hold WNS 9.8 TNS 0.0 ps
    CLOCK INSERTION PASS: insertion 449.6 ps (at most 595), 428.2 ps before the derate (at most 540), skew 31.0 ps (at most 100), 20.7 ps inside u_part7 (at most 50), 30298 sinks
    VT MIX PASS: SLVT overall 11.0% of 195,170, lane_partition 11.2% of 21,449, mac_array 9.3% of 23,578 cells, at most 35%
    IR SUM PASS: summed VDD 1.67% VSS 2.08% (at most 3%); lane_partition VDD 0.38% VSS 0.40% (at most 1%); mac_array VDD 1.29% VSS 1.68% (at most 2%)
    SCAN SHIFT PASS: 4 chains, 3119 flops, 256 bits each, 1036 cycles at 10 ns
    SCAN SHIFT PASS: 40 chains, 30446 flops, 256 bits each, 1036 cycles at 10 ns
    RESET REACH PASS: rst_n ring_rst_n reach 6 pins, all inside the reset synchronizers
    XPROP PASS: 246 result words
    check_floorplan: PASS (both levels)
    BANNED CELLS PASS: none of 49806 instances is one of the 33 banned cells in build/eco/lane_partition/6_eco.def
    BANNED CELLS PASS: none of 92304 instances is one of the 33 banned cells in build/eco/mac_array/6_eco.def

After the ECO::

    FLAT TIMING PASS: func SS setup WNS 37.1 TNS 0.0; func FF hold WNS 10.4 TNS 0.0; shift SS setup WNS 5356.7 TNS 0.0; shift FF hold WNS 10.4 TNS 0.0 ps
    CLOCK INSERTION PASS: insertion 460.9 ps (at most 595), 438.9 ps before the derate (at most 540), skew 30.8 ps (at most 100), 21.5 ps inside u_part7 (at most 50), 30298 sinks
    VT MIX PASS: SLVT overall 8.2% of 198,230, lane_partition 8.4% of 21,816, mac_array 7.2% of 23,702 cells, at most 35%
    IR SUM PASS: summed VDD 1.71% VSS 2.10% (at most 3%); lane_partition VDD 0.41% VSS 0.41% (at most 1%); mac_array VDD 1.30% VSS 1.69% (at most 2%)
    SCAN SHIFT PASS: 4 chains, 3119 flops, 256 bits each, 1036 cycles at 10 ns
    SCAN SHIFT PASS: 40 chains, 30446 flops, 256 bits each, 1036 cycles at 10 ns

Grade 1200::

    FLAT TIMING PASS: func SS setup WNS 22.9 TNS 0.0; func FF hold WNS 13.8 TNS 0.0; shift SS setup WNS 4921.9 TNS 0.0; shift FF hold WNS 13.8 TNS 0.0 ps
    CLOCK INSERTION PASS: insertion 489.0 ps (at most 595), 465.7 ps before the derate (at most 540), skew 43.7 ps (at most 100), 30.6 ps inside u_part7 (at most 50), 30298 sinks
    VT MIX PASS: SLVT overall 15.6% of 211,575, lane_partition 16.1% of 23,567, mac_array 11.6% of 23,039 cells, at most 35%
    IR SUM PASS: summed VDD 1.91% VSS 2.30% (at most 3%); lane_partition_1200 VDD 0.45% VSS 0.39% (at most 0.7%); mac_array_1200 VDD 1.46% VSS 1.91% (at most 2.3%)
    SCAN SHIFT PASS: 4 chains, 3119 flops, 256 bits each, 1036 cycles at 10 ns
    SCAN SHIFT PASS: 40 chains, 30446 flops, 256 bits each, 1036 cycles at 10 ns
    RESET REACH PASS: rst_n ring_rst_n reach 6 pins, all inside the reset synchronizers
    XPROP PASS: 246 result words
    INFO  utilization at the floorplan 55.7% (cells, taps and macros over the core)
    INFO  utilization after placement 82.9% (cells, taps and partitions over the core)
    check_floorplan: PASS (both levels)
    BANNED CELLS PASS: none of 51528 instances is one of the 33 banned cells in build/lane_partition_1200/6_final.def
    BANNED CELLS PASS: none of 91022 instances is one of the 33 banned cells in build/mac_array_1200/6_final.def

The grade's layouts
-------------------

The grade's final DEFs from this run are those of the layouts that its record
runs signed off (runs/grade-signoff.rst)::

    b9ab66ece711f7efe860f9133247161384eb26bf84bdc26be132109d5ba4aac7  build/lane_partition_1200/6_final.def
    b69e7b4316f5d4f60d645f9b59af12252ed9738bd7ae01d81395855efa4c7b7f  build/mac_array_1200/6_final.def

Not run here
------------

- ``make ci`` ran separately (``.ci/run`` on a clean checkout with an empty
  HOME), not in this run: on commit cf61524, with the grade's flow chain, it
  passed in 7 min 52 s.
- ``make handoff`` is not part of ``make signoff``, which writes only the
  handoff sets that the sign-off configurations compare with (release 1.0's
  frozen sets and the grade's final sets).

The record check passed in all six configurations: every main figure of the
run lies within 2% of runs/signoff.csv.
