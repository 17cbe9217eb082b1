DRC, antennas and electrical limits at two lane pairs
=====================================================

Both levels are judged by sign-off's DRC deck on the merged GDS, its antenna
check and its slew, capacitance and fan-out limits at every corner.

Partition: a short on the activation buffer's pin
-------------------------------------------------

The first two-pair partition put the activation buffer's centre at the middle
of the core. The router closed with three markers on one net, and the finish
step stopped at extraction::

    Violations left: 1 Lef58EolKeepOut on M4, 1 Metal Spacing on M4, 1 Short on M4.
      3 at ( 42.87 65.76 ) - ( 42.92 65.78 ): pins or wires hemmed in by obstructions or supply wires
    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

The net reached an M4 pin on the buffer's west edge on the track next to one
of the macro's own M4 supply rails, which start 48 nm inside its edge, and
its line end touched the rail. At 48% of the core's width the buffer's pins
fall on other tracks, and the route closed with no marker. The partition has
given no router marker since, and its sign-off DRC passes (258 rules).

Top: M4 width under the supply stacks
-------------------------------------

The last three-pair top failed DRC with 649 markers of M4.W.2 (M4 at most
0.48 um across its direction). The grid's M3-to-M6 stacks land on M4 pads as
tall as the via arrays under the 0.544 um M6 straps: nine rows of cuts made
0.51 um pads. ``add_pdn_connect -max_rows 7`` on that stack makes them
0.39 um, so the straps keep their width and the stacks are legal by
construction. The floorplan's DEF has no M4 via pad over 0.394 um.

Antennas
--------

The kit's LEF has no antenna rules, so sign-off's antenna check reads N/A at
both levels and the router's check finds nothing.

Electrical
----------

Both levels pass at SS, TT and FF with no pin over a limit. The partition's
worst slew is 187 ps at SS against 320 ps.

================== ============ ============ ================= ==============
Level (commit)     DRC          Antenna      Slew, cap, fanout  Run
================== ============ ============ ================= ==============
partition b79e095  pass         N/A (kit)    pass              release run
top bee63a9        pass         N/A (kit)    pass              release run
================== ============ ============ ================= ==============
