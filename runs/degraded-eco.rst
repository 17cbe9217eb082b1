Degraded notice ECO
===================

The ECO of the degraded notice on grade 1200's final top (release 1.1's
``mac_array_1200``, DEF b69e7b43), as ``make degraded_eco`` runs it. The
final layout (DEF 0b350b41) comes from the inputs of commit 095a80e, at six
threads. Its sign-off figures come from
the run with ``--record`` on that layout at commit 095a80e, and the own checks
from ``make degraded_own_checks`` on the same layout.

First runs
----------

The first run gave the new cells the main reset's last stage directly, as the
reference netlist has it (an ``INVx8`` of the cones and the read stage's
``NOR3``). Functional setup at SS in the flow's own timing fell from +28.7 to
+7.0 ps, on ``act_ready``'s path::

    u_reset_main.stages[1]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)   fanout 4, 5.4 fF   86.5 ps
    ...
    act_ready (out)                                          slack 7.0

That stage drives ``act_ready``'s path in release 1.1 at a fanout of 2 and
1.9 fF (72.5 ps). The patch now gives the new cells a ``BUFx2`` of their own
on that stage, and the path came back to +25.1 ps in the flow and +19.3 ps
flat (own check), where release 1.1 had +22.9 ps flat on another path.

The second run (DEF 888cf6e8, signed off with ``--record`` at commit 11b2fdf)
added 140 cells. 28 of them were hold buffers that repair put on start nets
across the die, up to its east edge::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 112 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 28 hold buffers.

The edit broke no hold path (the worst stayed at +16.1 ps), so those buffers
only padded release 1.1's own paths and touched 28 nets that the change has no
part in. The ECO's repair now runs with a hold margin just under zero, which
ends the padding, and sign-off's hold stayed at +15.2 ps.

Changes
-------

From ``reports/6_eco_changes.rpt`` and sign-off's ``frozen``:

====================================== =========
Cells                                  Count
====================================== =========
start cells moved                      0
start cells removed                    0
start cells resized                    0
added by the patch                     109
added by repair (``BUFx3``)            3
fillers and decaps taken for room      127
====================================== =========

The patch's 109 cells are the twelve registers (``SDFHx1``), 66 cells of
their cones as the reference netlist has them, the 30 cells of the read stage
and the reset buffer. Repair's three buffers sit on the read path beside the
register file, and repair sized one new cell, the read stage's ``OR3`` in
front of ``read_data[3]``, to SLVT. All twelve registers joined chain 32 (761
to 773 flops), took their clocks from leaf buffers 2.0 to 3.6 um away, and
``[frozen]`` found only those twelve new sinks in the clock tree. Every new
cell lies in the west band, within a window of 45 x 60 um
(doc/images/mac_array_1200_eco_window.png).

Paths through the new logic
---------------------------

At SS and FF in functional mode, on the ECO's own extraction:

================================================ ========== ========
Endpoint                                         Setup (ps) Hold (ps)
================================================ ========== ========
``read_data[3]`` D (read multiplexer, ``OR3``)   +35.2      \-
``read_data[8]`` D (read multiplexer, ``OR2``)   +49.3      \-
``read_data[14]`` D                              \-         +56.7
``irq_degraded`` D                               +277.2     \-
``degraded[2]`` D                                +379.3     \-
``settle[0]`` SI (new scan link)                 \-         +31.4
================================================ ========== ========

``read_data``'s D pins had +74 to +84 ps in release 1.1, so the read stage
cost them about 40 ps and they stay far from the top's worst paths.

Before and after
----------------

================================ ================= =================
Figure                           Release 1.1       After the ECO
================================ ================= =================
setup at SS, top (sign-off)      +23.4 ps          +23.4 ps
hold at FF, top (sign-off)       +15.2 ps          +15.2 ps
flat setup / hold (own check)    +22.9 / +13.8 ps  +19.3 / +13.8 ps
clock insertion, flat            489.0 ps          489.0 ps
skew flat / in a partition       43.7 / 30.6 ps    43.7 / 30.6 ps
SLVT share, overall / top        15.6 / 11.6%      15.6 / 11.6%
placed cells without taps        211,575           211,687
top's flops                      5,497             5,509
DRC markers                      0                 0
================================ ================= =================

Bench checks seen to fail
-------------------------

Each new check of the patched bench failed once on a design that breaks its
rule. The bound failed with a limit of 18, and every new bit check, the bound
and the race's preconditions failed on release 1.1's RTL. Two checks needed a
broken copy of the patched register file, built in Verilator with the
patched bench:

==================================== =============== ==========================================
Copy                                 Run             Result
==================================== =============== ==========================================
no settle count (``settled`` = 1)    ``test=resets`` FAIL: read of 003 returned 00000008,
                                                     expected 00000000 (after a short pulse)
a clear wins over a rise             ``test=sweep``  FAIL: clearing write at edge 37895 cleared
                                                     the rise of bit 3 in the same edge
==================================== =============== ==========================================

Both copies passed ``test=permanent``, so each failure is the check's own.

Unchecked or open
-----------------

- The ECO's equivalence rests on sign-off's ``equiv`` against the patched
  RTL's netlist and on ``rtl``. It needs the grade's routed top, so CI does
  not run it.
- The default mutant draw puts no mutant into the new logic. Further draws
  with sign-off's ``--seed`` are in runs/release-1.2.rst.
- The bound at the ports has no slack: every measurement is 19 edges.
