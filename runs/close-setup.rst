Closing setup at two lane pairs
===============================

Setup is judged at SS with the sign-off derates and 30 ps of uncertainty, and
each level keeps at least 25 ps for the late kit update (review row R9). The
flow repairs with a 30 ps setup margin at every stage. Figures in the table
are the flow's own, at placement, global route and after routing and
extraction, then sign-off's.

Partition
---------

Two pairs took the partition from 112.3 to 94.0 um square. It closed in its
first run once the router's one short was gone (runs/close-drc.rst): the
lanes and their banks sit as before, and the worst paths are the lanes'
operand registers into the products.

Top
---

First run. The worst path at global route was the act_ready output (+0.1
ps). Its port buffer also drove a load inside the top, on the column 0
broadcast stage, and the placer had set it 108 um from its pin, between the
two::

    2   42.3  182.7   84.1  791.4 ^ port_buffer1/Y (BUFx4_ASAP7_75t_R)
              247.8   61.5  852.9 ^ act_ready (out)

The place step now moves such loads onto the driver's net ahead of the port
buffer, so that the buffer drives only its port (act_ready and wgt_ready).
The same layout then read +35.5 ps at sign-off (``--only slack,electrical``).

Tried and dropped: moving every port buffer to its pin after global
placement. Placement read -50.1 ps and global route failed, 159% at the west
end of the spine, where 2,356 nets had to cross the edge between the west band
and column 0 (GRT-1285). The loaders' input buffers had been pulled away from
their registers to the pins.

Second run. The grid change for the static drop (runs/close-ir.rst) moved
the M6 straps over the partitions, and global route read -21.9 ps, from the
register file's vector length to the activation loader's close flag through
four buffers::

     1   29.2  113.9   45.0  631.0 ^ load_slew7485/Y (BUFx3_ASAP7_75t_SL)
     1   11.8   79.3  100.8  731.8 ^ load_slew7486/Y (BUFx2_ASAP7_75t_L)

The west units (both loaders, the register file with its log, the ring node
and the reset synchronizers) take a band of the west strip centred on the
spine. With the strip at its 12 um minimum the band was 148 um tall, so
their own wires ran up and down the die. The west strip is now 24 um wide
and the band 74 um tall (die 450.0 x 202.0 um, 2.23:1). Global route then
read +21.6 ps, and the gcell edges over their adjusted capacity fell from
1,026 to 74.

============================================ ========= ========== ========== ==========
Run (commit)                                 Placed    Global     Routed     Sign-off
============================================ ========= ========== ========== ==========
partition (b79e095)                          +52.6     +44.4      +52.8      +57.8
top, first (94caafb)                         +86.9     -1.8       +30.4      +35.5
top, port buffers at pins (not committed)    -50.1     failed     \-         \-
top, grid on the partitions' middles         +86.1     -21.9      +34.1      not run
top, west strip 24 um (bee63a9)              +73.1     +21.6      +31.6      +45.0
============================================ ========= ========== ========== ==========

The last top's worst routed paths are the register file's event pick
(``pick_held`` to ``event_entry``, +31.6 ps) and the activation loader's hold
count to column 3's broadcast control, which crosses the die (+34.3 ps).

Repeatability: the top of commit 94caafb was built twice, in two checkouts at
8 threads, and both final DEFs had the same SHA-256 (99d93a02...); so did the
partition's (bc93f720...). The final top of bee63a9 was built once in a
working checkout and once by the release run from a clean checkout, and both
final DEFs are 8e15b0e6... .
