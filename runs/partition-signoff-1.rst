Partition sign-off, first whole runs
====================================

Two whole sign-off runs of ``lane_partition`` on the routed partition
(6_final, layout of commit d8ce6e9, bench of the same tree). The first run failed ``electrical`` as
well: 13 inputs (``act_valid``, ``cfg_veclen[*]`` and others) reached AND2
gates straight from the pin, with no buffer at the port, as synthesis had left
them. Placement now puts a buffer at each such input, and the second run
passed ``electrical`` with 13 of 13 items.

Verdict of the second run:

.. code-block:: text

   SIGNOFF FAIL lane_partition (not signed off): 25 passed; failed: mutants,
   gatesim, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Lines from its report:

.. code-block:: text

   slack    setup/func/SS   0.051658 ns   operand_act[34] to product[78] (multiply stage)
   slack    hold            0.010392 ns   at FF
   clocks   port_skew/func/SS/clk 0.01143 ns (at most 0.04685), mean 0.2437
   ir       drop/VDD 0.51571 % (at most 1), drop/VSS 0.46786 % (at most 1)
   routing  0 of 35550 signal nets open, 0 violations
   coverage lines 100 % (520 of 520), branches 100 %
   mutants  all 73.333 % (at least 85), 22 of 30 caught; control 75 %
   gatesim  fails from seed1, seed2, ones: BENCH FAIL at 0.5 ns (cycle 0):
            wgt_ready high while rst_n is low

============================ ============ ============
Figure                       Placement    Sign-off
============================ ============ ============
setup WNS at SS              +45.0 ps     +51.7 ps
hold WNS at FF               -7.2 ps      +10.4 ps
placed cells                 29,299       32,679
utilization                  56%          58.3%
clock latency, mean, SS      ideal        244 ps
clock skew                   ideal        27 ps
power (workload, TT)         \-           41.1 mW
============================ ============ ============

- The setup reserve is +51.7 ps against the 25 ps that the late kit update
  needs (review row R9). The worst path is still the multiply stage.
- Insertion from the partition pin is 251 to 281 ps at SS for flops and 267
  to 270 ps for the memories, inside the 330 ps budget.
- ``gatesim`` fails in the bench, not in the netlist: the bench judges the
  ready outputs before the first clock edge. A random start state leaves the
  reset synchronizer's flops unknown until ``rst_n`` falls or a clock edge
  comes, and ``rst_n`` starts low with no edge. The bench is being changed to
  drive a falling edge on ``rst_n``.
- ``mutants`` needs better tests in the bench, mostly for replay, outvote and
  map logic of particular lanes. ``record`` needs a run with ``--record`` once
  the figures settle.

Third whole run
---------------

After the bench drove both resets low from a falling edge and gained the
``sweep`` and ``drain`` runs, and after placement began to connect the scan
port buffers' supplies, we rebuilt the partition and ran the whole sign-off
again with ``--record`` (commit a0cc575 for the RTL and bench, layout of the
same tree plus the placement checks).

.. code-block:: text

   SIGNOFF PASS lane_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   mutants  all 90 % (at least 85), 27 of 30 caught; control 90 %, 18 of 20
   gatesim  24 of 24 items passed

The layout figures are those of the second run, since the layout came out the
same (setup +51.7 ps at SS, hold +10.4 ps at FF, IR 0.52%).
