Reset pulse and change order repair
===================================

Two faults of the top's RTL, found against the interface specification, and
two own checks that claimed more than they checked. The mends are in commits
8344c1e (RTL), e3dbcd3 and b3b94ba (bench and coverage), 846bc54 (flat
timing), e7abf5f and 6436f0e (the degraded notice's ECO on the mended top).
Every released configuration was built again from the mended RTL and signed
off with ``--record``: the six configurations of releases 1.0 and 1.1 by
``make signoff SIGNOFF_FLAGS=--record`` at commit 7eae6ad, and the grade's
top after the degraded notice's ECO by ``make signoff_degraded
SIGNOFF_FLAGS=--record`` at commit 6436f0e.

Faults
------

Short main-reset pulse. A pulse on ``rst_n`` that spans no ``clk`` edge left
the synchronized reset low for a single cycle. The top's units reset in one
edge and ran from the next, the edge in which the partitions reset from
their own registered copy. The return stage then took the partitions'
results, events, drops, credits and idle from before the reset, so a stale
result left the array, the emptied log gained an old entry, or the credits
were short and the stream never reopened. ``main_reset_sync`` now gives every
top unit but the activation loader a reset that releases one edge later after
a single low cycle, and as before otherwise.

Order of waiting changes. The register file sent waiting changes as
``CTRL``, ``INJECT0``, ``INJECT1`` whatever the order of the writes. It now
keeps the order of the latest writes (three bits) and sends the earliest
first.

Tests
-----

Three follow-on cases in the top bench: ``pulses`` (in the run ``resets``),
``order`` (in ``drain``) and ``frames`` (in ``regs``). On the released RTL
(8344c1e^) the first two fail::

    BENCH FAIL at 42397.9 ns (cycle 45248): sources still busy after 2000 cycles (act 1 left, wgt 0 left, act_ready 0, wgt_ready 0)
    BENCH FAIL: case pulses (interface: Resets, Vectors and results, Fault events and the log, Fault injection, Throughput)

    BENCH FAIL at 28833.3 ns (cycle 30772): fault log entry d5000001, expected d0000001 under mask ffff0000
    BENCH FAIL: case order (interface: Requests that meet, Phases, Fault injection, Replay and vote, Fault events and the log)

``pulses`` stops at its first failure, a stream that never reopens after the
pulse one edge after the word. A sweep started at six edges showed the stale
result as well (``result word 2 differs from the model``). Both cases pass on
8344c1e and later, at 0.937 and 0.833 ns.

The coverage exclusion of the ring node's arm ``if (in_valid &&
in_second)`` in state DATA was dropped from the four top configurations. Its
reason was untrue: a ring reset released between the two words of a frame
for another node makes the node read the data word (0x41000009, a write of
``INJECT0``) as a request header. Coverage did not fail without the exclusion,
because the bench already reached both arms (lines 1,084 of 1,086, branches
420 of 422). ``frames`` sends such a frame across the release at edges 2 to 4
and checks that ``INJECT0`` is unchanged, that no response appears and that
the node answers normally from the fifth edge. On a copy of the ring node
whose arm goes to REQUEST instead it failed (``spurious ring word c1000009``);
that copy was not kept.

Flat timing now sorts the drivers left without parasitics and fails on any
that drives a load. On the func SS session of release 1.0's mended layouts
with a partition SPEF whose names match nothing::

    FLAT TIMING FAIL: func SS setup WNS 35.8 TNS 0.0, 186267 drivers unannotated (184808 with a load, 1736 partly)

The same session with the check as it was printed ``FLAT TIMING PASS: func SS
setup WNS 35.8``. Every session of the signed-off layouts has 947 (release
1.0) or 491 (grade) unannotated drivers, all unused outputs of full adders.

Layouts
-------

The partitions' RTL did not change, and their three final DEFs came out as
in release 1.2 (bc93f720, 5302fc24, b9ab66ec). The three tops were built from
the mended RTL by the flow as it stands, and release 1.0's kit ECO ran on the
new frozen top unchanged. The degraded notice's ECO needed three changes:

- The patch names the new reset stage of the top's units
  (``u_reset_main.top_stage``).
- The grade's new start leaves the register file's read path less slack
  (25.2 ps in the flow's timing, against 74 ps in release 1.1), and the
  released read stage missed sign-off's setup by 1.1 ps at ``read_data[3]``.
  Bit 3's terms are now joined ahead of the late D net, which passes one OR2,
  and the nine ORs in front of ``read_data`` are SLVT: +11.6 ps.
- The own flat timing then failed at -23.3 ps on ``scan_out[32]``, driven by
  the new chain end ``settle[0]`` (``SDFHx1``, fanout 4) against the 375 ps
  output budget. The new registers now go in ahead of the chain's last
  register. Repair, freed of that path, buffered 33 start nets across the die
  to reach its 30 ps setup margin, so its setup margin is now zero, as its
  hold margin was already.

Sign-off
--------

Every configuration gave SIGNOFF PASS, and every own check passed except the
degraded notice's flat timing before the last ECO change (above)::

    SIGNOFF PASS lane_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mac_array: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS lane_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mac_array_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS lane_partition_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS mac_array_1200: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS mac_array_1200_eco: 31 passed; not applicable: antenna, faults, record

Tops before (release 1.2) and after:

=============================== ================= ================= ================= =================
Figure                          Release 1.0       After the kit ECO Grade 1200        Grade after ECO
=============================== ================= ================= ================= =================
setup / hold, top (sign-off)    +45.0 / +15.8 ps  +86.8 / +16.0 ps  +23.4 / +15.2 ps  +23.4 / +15.2 ps
after                           +61.6 / +15.6 ps  +41.7 / +15.7 ps  +14.1 / +15.9 ps  +12.9 / +15.9 ps
flat setup / hold (own check)   +45.2 / +9.8 ps   +37.1 / +10.4 ps  +22.9 / +13.8 ps  +19.3 / +13.8 ps
after                           +57.1 / +11.8 ps  +37.1 / +14.0 ps  +17.8 / +13.8 ps  +12.7 / +13.8 ps
clock insertion, skew           449.6, 31.0 ps    460.9, 30.8 ps    489.0, 43.7 ps    489.0, 43.7 ps
after                           446.2, 30.7 ps    458.4, 31.8 ps    464.6, 35.2 ps    464.6, 35.2 ps
summed drop (VSS)               2.08%             2.10%             2.30%             2.30%
after                           2.08%             2.10%             2.30%             2.30%
top's placed cells              23,578            23,702            23,039            23,151
after                           23,458            23,495            23,110            23,217
=============================== ================= ================= ================= =================

The grade's top lost 9.3 ps of setup: its worst path is now an input,
``wgt_data`` to the weight loader's input register, at +14.1 ps. Coverage of
the top is 99.8% of lines and 99.5% of branches with no exclusion of the ring
node, and the default mutant draw catches 29 of 30 at each top (19 of 20 in
control) and 27 of 30 in the partition (20 of 20).

Not run
-------

- Mutant draws beyond sign-off's default seed and CI's seed 1 at the top.
- Gate simulation of the new cases on the netlists, other than sign-off's
  ``gatesim`` within these runs.
- Pulses that span no edge at other phases than 0.43 of a period.
