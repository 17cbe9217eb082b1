Release 1.0 run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran in a clean checkout of commit
c246aeb, beside the locked limits so that sign-off's lock check compared
them. Its layouts had been built in the same checkout from its first commit
(83cce9a), with an empty build folder; the commits between changed no stage
input, and the stamps held. The layouts are the ones of commit bee63a9.

The release bars compare the figures with runs/signoff.csv. A release run
cannot record, so the figures were recorded first by one run of each
configuration with ``--record`` on the same layouts, limited to the checks
that give figures (commit c246aeb).

The run builds both levels and the ECO in order, then runs the frozen chain
(partition, top, own checks) and the ECO chain (partition, top, own checks)
side by side, eight jobs each, on 15 cores. It took 65 min 40 s.

Three configurations passed. The frozen top failed only ``record``: its power
was recorded as 12.8 mW, from a record run that had read a partition report
whose own record check had failed, so sign-off had left the partitions' own
power out of the top's. With the partitions' report passing, the release run
counted 255.4 mW. The top's power figure was recorded again with ``--only
power --record`` in the same checkout (commit 0e23b16), and the frozen top's
sign-off ran again with ``--release`` at that commit, after its handoff, as
``make signoff_top`` runs it. Commit 0e23b16 differs from c246aeb only in
runs/signoff.csv, so all four verdicts below hold for its files.

Verdicts
--------

::

    SIGNOFF PASS lane_partition: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS lane_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mac_array_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS mac_array: 31 passed; not applicable: frozen, antenna, faults

N/A items: the frozen configurations freeze nothing; the kit has no antenna
rules; the partition holds no hardened block, so ``levels`` has nothing to
judge there; the project lists no planted faults; the ECO configurations list
no committed views.

Own checks
----------

::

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

The own checks ran with the frozen top's first run in the folder, whose
netlist, parasitics and drop figures are those of the repeated run.

After the ECO::

    FLAT TIMING PASS: func SS setup WNS 37.1 TNS 0.0; func FF hold WNS 10.4 TNS 0.0; shift SS setup WNS 5356.7 TNS 0.0; shift FF hold WNS 10.4 TNS 0.0 ps
    CLOCK INSERTION PASS: insertion 460.9 ps (at most 595), 438.9 ps before the derate (at most 540), skew 30.8 ps (at most 100), 21.5 ps inside u_part7 (at most 50), 30298 sinks
    VT MIX PASS: SLVT overall 8.2% of 198,230, lane_partition 8.4% of 21,816, mac_array 7.2% of 23,702 cells, at most 35%
    IR SUM PASS: summed VDD 1.71% VSS 2.10% (at most 3%); lane_partition VDD 0.41% VSS 0.41% (at most 1%); mac_array VDD 1.30% VSS 1.69% (at most 2%)
    SCAN SHIFT PASS: 4 chains, 3119 flops, 256 bits each, 1036 cycles at 10 ns
    SCAN SHIFT PASS: 40 chains, 30446 flops, 256 bits each, 1036 cycles at 10 ns

Figures
-------

The README's table gives every target, frozen and after the ECO. From the
sign-off reports:

================================== ========== ========== ========== ==========
Figure                             Partition  Top        Partition  Top
                                   frozen     frozen     ECO        ECO
================================== ========== ========== ========== ==========
setup slack at SS (ps)             +57.8      +45.0      +37.4      +86.8
hold slack at FF (ps)              +11.8      +15.8      +14.0      +16.0
drop VDD / VSS (%)                 0.38/0.40  1.29/1.68  0.41/0.41  1.30/1.69
power at TT, workload (mW)         30.3       255.4      30.6       257.6
placed cells, no taps              21,449     23,578     21,816     23,702
DRC markers                        0          0          0          0
mutants, all / control (%)         90 / 95    96.7 / 95  90 / 95    96.7 / 95
================================== ========== ========== ========== ==========

Not run here
------------

- ``make ci`` ran separately (``.ci/run`` on a clean checkout with an empty
  HOME), not in this run: on commit 919a97c it passed in 6 min 57 s.
- ``make handoff`` is not part of ``make signoff``, which writes only the
  frozen levels' handoffs. It ran in the same checkout after the run and wrote
  both levels, frozen and after the ECO: 13 files and a manifest each.

Pictures
--------

The top from its merged GDS, and its congestion at global route (``make
images``, from this run's layouts):

.. image:: ../doc/images/mac_array_floorplan.png
   :width: 600

.. image:: ../doc/images/mac_array_congestion.png
   :width: 600
