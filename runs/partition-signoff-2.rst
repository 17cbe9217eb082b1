Partition sign-off after the RTL changes
========================================

The partition's RTL changed after the freeze (the event queue with its
``flt_drop`` outputs, see the plan's RTL freeze section), so it went through
the whole flow and a whole sign-off run again, at commit 7cdd154, with
``--record``.

.. code-block:: text

   SIGNOFF PASS lane_partition: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.05125 hold_slack_ns=0.012828 synth_cells=27467
   die_area_um2=12610 cell_area_um2=4642.7 power_mw=41.068

================== =================== ===================
Figure             partition-signoff-1 this run
================== =================== ===================
Setup at SS        +51.7 ps            +51.3 ps
Hold at FF         +10.4 ps            +12.8 ps
Synthesized cells  27,190              27,467
Placed cells       32,679              32,916
Flops              4,087               4,165
Die                111.834 x 112.050   112.266 x 112.320
IR drop            0.52%               0.51%
Mutants            27/30, 18/20        27/30, 19/20
Coverage           100%, 100%          100%, 100%
================== =================== ===================

The queue added 78 flops, so the four scan chains hold 1,041 flops each
(at most 1,050). A queue of eight entries first gave 1,054 a chain, and six
(two a pair) were kept; the plan derives the depth.

The bench ran through the top as ``dut.u_part0`` to ``u_part7``; all 24
gate-level runs passed, and the short vectors ran at 0.1822 and 0.7268
words a cycle for K = 1 and 4 (stated 2K/11).
