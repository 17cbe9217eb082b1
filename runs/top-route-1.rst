Top routing and first whole sign-off
====================================

The top level from the routed partition's views through clock tree, routing,
GDS and a whole sign-off run, at the layout of commit 1b4c400 (RTL frozen at
a0cc575). Timing at SS with the sign-off derates, hold at FF.

First global route
------------------

With every spine pipeline register held in a 78.5 um region at the spine's
centre, and the collector's entries free, global route failed:

.. code-block:: text

   GRT-1285  3,370 nets must cross the spine between u_part3 and u_part7
             (x 412 to 495, y 112 to 125 um), the router counts 2,469 tracks
   GRT-9012  13% of the die over capacity, up to 327% near (493.6, 125.4)

All result traffic (the return stage of all eight partitions, about 1,150
bits, and the collector's 8 x 2 x 96 bits of entries) funnelled through one
place. We distributed the result path by column: the return stage and the
entries of each column's two partitions stand on the spine under that column,
with the logic that feeds only them, and the output and skid registers stand
in the east strip. Only the assembled word then crosses the die, over the
partitions on M6. Two more causes were found on the way:

- The floorplan's regions acted as fences and kept repair and clock buffers
  out of the spine. They are now removed right after global placement, which
  took placement from -444.6 to +60.4 ps and the top registers' skew at the
  tree to 18 ps.
- Repair's cures for coupling, which no limit asks for, put 45,400 buffers on
  the wires over the partitions. They are turned off, and repair at global
  route is skipped because even its slew buffers refilled column 0's spine.

Global route then passed with no gcell edge short of tracks (141% at worst, on
8% of the die), and detailed routing ended with 0 violations.

=========== ========== ============ ========== ================================
Stage       WNS (ps)   TNS (ps)     Hold (ps)  Other
=========== ========== ============ ========== ================================
3_place     -75.2      -9,613       -6.1       24,604 cells, 4,051 um2
4_cts       -45.7      -13,060      +10.4      top registers 434 to 449 ps
5_1_grt     -435.2     -399,521     -21.1      no repair at this stage
5_2_route   -258.6     -88,953      +10.0      0 DRC
6_final     -258.8     -88,779      +10.0      26,458 cells, 4,229 um2
=========== ========== ============ ========== ================================

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL mac_array (not signed off): 24 passed; failed: equiv, rtl,
   slack, electrical, levels, record
   slack       setup/func/SS -0.24401 ns, u_ring_node.access_addr[0] to
               u_register_file.read_data[4]; 1586 of 13363 endpoints miss
   electrical  slew/func/SS 6 pins over; worst u_centre_return.data_out[54]
               0.3809 ns (at most 0.32); port_buffers: ring_in_valid,
               ring_rst_n, wgt_valid
   equiv, rtl  32 of 1568 macro inputs differ: u_part*/scan_in[*]
   levels      no run of its own has judged this GDS

- ``equiv`` and ``rtl``: the partitions' scan inputs are tied low in the RTL
  and joined to the scan ports by the stitching. The sign-off file now holds
  them at 0 as inserted ports, and ``--only equiv`` then passed.
- ``levels``: the partition had been rebuilt after its recorded run, so its
  run no longer judged the GDS that the top used.
- ``slack``: the misses are at the top, not in the partitions: the register
  file's read multiplexer against the access address (-244 ps), the weight
  broadcast from the centre stage to column 0 (-197 ps), and the return events
  to the register file (-166 ps). The west strip is 12 um wide and holds the
  loaders, the register file and the ring node.

Own checks on the same layouts:

.. code-block:: text

   FLAT TIMING FAIL: func SS setup WNS -252.0; func FF hold WNS 6.8;
                     shift met
   CLOCK INSERTION PASS: insertion 510.1 ps (at most 595), 485.8 ps before
                     the derate (at most 540), skew 41.4 ps (at most 100),
                     30.4 ps inside u_part7 (at most 50)
   VT MIX PASS: SLVT overall 22.1% of 287,890 cells
   IR SUM PASS: summed VDD 1.42% VSS 1.49%; lane_partition 0.52% / 0.47%;
                     mac_array 0.90% / 1.02%

Next
----

Setup at the top is the main open item, 244 ps short. Three different
attempts are still to come, in this order: a local copy of the partitions'
live maps in the register file, so that its read multiplexer stays beside the
ring node (tried once in a scratch copy: the bench passed, and global route
failed near u_part0 and u_part4 with 2,046 nets across 2,316 tracks, but that
copy took the top's flow while it was still being changed, so the run decided
nothing); a register stage on the fault, map and idle
return bits and a broadcast stage per column pair; and more routed repair
rounds once column 0 has room.
