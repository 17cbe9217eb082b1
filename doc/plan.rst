Cuxhaven-MAC plan
=================

Cuxhaven-MAC is the checked INT8 dot-product array of the safety path. It runs
at 1.067 GHz (0.937 ns) on ASAP7 and is built as eight copies of one hardened
partition, ``lane_partition``, under a top level, ``mac_array``. Each partition
computes two output channels, each on a pair of lanes that compare their
accumulators in every cycle, and keeps a fifth lane as a hot spare that replays
a step when a pair disagrees. What is seen at the ports and registers is
specified in the interface document (doc/interface.rst). This document gives
the structure, the pipeline, the floorplan, the clock and power plans, and the
sizes and margins behind them.

Names
-----

============================== ===============================================
Item                           Name
============================== ===============================================
top level                      ``mac_array``
partition                      ``lane_partition``, instances ``u_part0`` to
                               ``u_part7``
clocks                         ``clk`` (0.937 ns), ``ring_clk`` (10 ns)
modes                          ``func`` (scan_en = 0), ``shift`` (scan_en = 1,
                               both clocks 10 ns)
resets                         ``rst_n``, ``ring_rst_n``
corners                        SS (setup), TT, FF (hold)
sizing parameter               ``LANE_PAIRS`` in ``mac_pkg``, planned 2
============================== ===============================================

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``lane`` x7
     - dispatch, multiply, reduce and accumulate stages of one physical lane
   * - ``operand_crossbar``
     - picks each lane's weight and activation operands from the banks, the activation buffer or the operand history
   * - ``pair_checker`` x3
     - compares the accumulators of the two lanes that the map gives a pair
   * - ``replay_control``
     - checkpoints, operand history, replays, votes, retirement, the live map and fault events
   * - ``weight_bank`` x3
     - wrapper of ``fakeram_256x64``
   * - ``activation_buffer``
     - wrapper of ``fakeregfile_128x64``, a circular buffer
   * - ``clock_gate``
     - wrapper of ``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``
   * - ``lane_partition``
     - port registers, fetch control, result registers, credits, injectors and idle status

Ports
~~~~~

Every partition port is registered inside the partition next to its pin.
``LP`` is ``LANE_PAIRS``.

======================= ===== ============ =========================================
Port                    Dir   Width        Function
======================= ===== ============ =========================================
clk                     in    1            main clock
rst_n                   in    1            synchronized main reset, active low
act_valid               in    1            broadcast activation word
act_data                in    64
act_credit              out   1            one buffer entry freed (pulse)
wgt_valid               in    1            bank write
wgt_bank                in    2            pair whose bank is written
wgt_addr                in    8
wgt_data                in    64
cfg_veclen              in    8            ``K - 1``, changed only while idle
cfg_map_valid           in    1            lane-map request (pulse)
cfg_map_data            in    6 x LP       requested map, slot 0 in bits 2:0
cfg_inj_valid           in    1            injector write (pulse)
cfg_inj_slot            in    1            injector 0 or 1
cfg_inj_lane            in    3
cfg_inj_bit             in    5
cfg_inj_mode            in    2
cfg_inj_word            in    8
cfg_idle                out   1            idle, as defined for lane-map writes
res_valid               out   1            every pair's result of one vector (pulse)
res_data                out   32 x LP      pair 0 in bits 31:0
res_credit              in    1            one collector entry freed (pulse)
flt_valid               out   1            fault event at the head of the queue
flt_pair                out   2
flt_lane                out   3
flt_class               out   2
flt_vector              out   16
flt_taken               in    1            event taken (pulse)
flt_drop                out   LP           event of pair lost to a full queue (pulse)
flt_drop_uncorrectable  out   LP           the lost event was uncorrectable (pulse)
map_live                out   6 x LP       live map
map_retired             out   2 x LP + 1   retired lanes
scan_en                 in    1
scan_in                 in    4
scan_out                out   4            tied low in the RTL
======================= ===== ============ =========================================

Port budgets
~~~~~~~~~~~~

The partition's pins are driven and loaded by spine registers of the top. The
farthest pin lies about 230 um from its spine register. On buffered M6 and M7
wire at about 0.6 ps/um that is 140 ps, plus 50 ps of clock to output and up to
100 ps of skew, so 290 ps. We give the partition's ports 450 ps both ways,
which leaves the partition about 450 ps from pin to register and the top 160 ps
of margin on its side.

Pipeline
~~~~~~~~

A step is one activation word against one weight word per pair. Stages, one
cycle each:

===== ===================================================================
Stage Work
===== ===================================================================
F     fetch: read the activation buffer at the read pointer and both banks
      at word index ``k``. Taken when a word is buffered, the partition is
      not stalled and, for a vector's last word, a result credit is held
D     dispatch: the crossbar steers the memory outputs into the lanes' dispatch
      registers
M     multiply: eight signed 8 x 8 products per lane
R     reduce: the eight products summed to 19 bits
A     accumulate: ``acc = (first ? 0 : base) + sum``, wrapping at 32 bits
===== ===================================================================

Both memories are read through clock gates whose enable is the fetch, so a
stall or an idle cycle keeps their outputs. The D stage loads only valid steps,
so unknown memory contents never reach a lane. The history in
``replay_control`` keeps, for each of the stages D, M, R and A, the step's
activation word, both weight words and its flags (valid, first, last), and
moves with the pipeline.

Stall
~~~~~

``stall`` is the OR of every pair's mismatch, computed in the same cycle from
the accumulator registers, and of registered terms (replay, re-execution or
retirement running). It reaches every pipeline
register of all five lanes, the history, the fetch registers and every memory
clock gates through clock-gate enables. The path is: accumulator flops, the
map's 5:1 select, 32-bit compare, OR reduction, the OR with the registered
terms, and the enable tree. We allow it the whole cycle less the gate's setup.

Checkpoint
~~~~~~~~~~

For each pair, ``ckpt`` takes the accumulator of the pair's first slot at the
end of every cycle in which the pair agrees and runs no replay. ``fresh`` is set
when a step accumulates into the pair and cleared when ``ckpt`` takes the
accumulator without a new step. So at a mismatch, ``fresh`` tells whether the
step in the A entry of the history is the one to replay (fresh) or whether the
spare adds a zero step to the checkpoint (not fresh, an upset with no step).

Replay on the spare
~~~~~~~~~~~~~~~~~~~

Cycle ``t`` is the first cycle in which pair ``p``'s accumulators differ.

======= ================================================================
Cycle   Action
======= ================================================================
t       stall high. The spare's dispatch register loads the A entry of the
        history for pair ``p`` (zero operands when not fresh), tagged
        ``p``, with its first flag
t+1..3  the spare runs M, R and A for the replay, the rest holds
t+4     the spare's accumulator holds ``(first ? 0 : ckpt[p]) + sum``. The
        vote compares it with both lanes and writes the majority into the
        outvoted lane at the end of the cycle, logs the event and counts the
        outvote
t+5     the pair agrees, so the stall falls, unless another term holds it
t+6     the next step is in the D stage: 6 cycles from detection
======= ================================================================

When several pairs mismatch in cycle ``t``, their replays enter the spare one
cycle apart in pair order and vote in ``t+4``, ``t+5`` and ``t+6``. The checkpoint is added at the
spare's A stage, selected by the tag, so the two replays do not wait for each
other. No replay waits for the fault events: the partition queues six events
(three a pair), and an event that finds the queue full is dropped and reported
on ``flt_drop``, so that the top counts it as lost and still sets its sticky
bits.

The queue covers the worst burst that the top can serve without loss: every
pair of every partition logging in one cycle. The top takes one event a cycle
and one from each partition in eight cycles, so the last partition's first
event waits about eight cycles and its pairs can add one more each in that
time. Faults that persist in every pair of a partition log faster than one
event in eight cycles, and no depth would hold them. Such events are counted
in ``FAULT_LOST``.

Retirement
~~~~~~~~~~

A second outvote retires the lane: the slot takes the spare in the map, and
the spare's accumulator takes the majority value. The spare's D, M and R stages
must then hold the steps that the retired lane held, so they are redispatched from
the history entries D, M and R over three cycles, with the A stage held. The
stall falls after that, and the next dispatch comes 9 cycles after detection. If
pair 1's replay is still in the spare, pair 0's retirement waits for pair 1's
vote to read the spare's accumulator first, which still fits in 9 cycles for
both. A second retirement in the same window finds no spare: the lane is
logged PERMANENT and stays in its slot.

Re-execution on the pair
~~~~~~~~~~~~~~~~~~~~~~~~

With no free spare, the mismatching pair rewinds: both accumulators take
``ckpt[p]`` at the end of cycle ``t`` and the pair's two lanes redispatch the
history entries A (as a bubble when not fresh), R, M and D in cycles ``t+1`` to
``t+4``, with all their stages moving while the rest of the partition holds. In
``t+4`` the pair holds exactly the state it had, recomputed. Agreement logs
TRANSIENT with lane 7. Disagreement logs UNCORRECTABLE and writes the lower
slot's value into both. Several pairs may rewind at once. With every pair
of a partition rewinding and the next steps in the lanes, the partition logs
once every 7 cycles: the compare of the recomputed state in ``t+5`` and the
next step's in ``t+7``. The queue's depth test (test=log) counts on this rate.

Results and credits
~~~~~~~~~~~~~~~~~~~

A pair's result register takes the accumulator in the first cycle after a
vector's last step in which the pair agrees and runs no replay, so it never
takes an unchecked value. When every pair holds the vector's result, the
partition sends them in one cycle (``res_valid``) and the top returns a credit
when that partition's collector entry is freed. A missing credit holds only the fetch
of a vector's last word, never the lanes, because the results already in the
lanes are what returns credits. The round trip from that fetch to the credit's
return is 11 cycles, so two credits keep vectors of 6 words and more at full
rate, and the stated full rate from 8 words has 2 words of margin.

Top
---

==================== ======================================================
Unit                 Function
==================== ======================================================
``act_loader``       input skid register, activation credits per partition,
                     stream close at vector boundaries, broadcast pipeline
``weight_loader``    input register, address and channel generation,
                     write pipeline to the partitions
``result_collector`` two entries per partition, assembly of the result word
                     in channel order, output skid register, credits
``register_file``    registers, fault log, change sequencing and quiesce
``ring_node``        frame passing and decoding in ``ring_clk``, four-phase
                     crossing
``reset_sync``       capture register cleared by the pin, then two plain
                     stages, so assertion and release reach the logic at
                     clock edges
``main_reset_sync``  ``reset_sync`` for ``rst_n``, with a third stage for
                     the top's units that stays low for two cycles or more
``sync_cell``        two-flop synchronizer
``mac_array``        top: the units above and eight ``lane_partition``
==================== ======================================================

Spine pipeline
~~~~~~~~~~~~~~

The activation and weight words leave the loaders on the west edge, run east
along the spine and reach each partition's pin register. Every partition gets
each word in the same cycle: the broadcast has two register stages, the
loaders' output at the west end and one copy per column of two partitions on
the spine under that column, so each partition pin is close to its last
register. Results run the other way to the collector, with one register stage
per column, and the register file copies the partitions' status (idle, fault
events, live maps) into a local stage before using it.

Sizing
------

The requirements plan about 212,000 placed cells: eight partitions of about
25,000 and a top of about 12,000, with two lane pairs a partition and 1 to 3
accepted. We synthesized the partition at every value, at 0.937 ns with the
slow corner's libraries, and placed and routed it at three and two pairs
(runs/synth-lane-pairs.rst):

============ ============= ========= ============= =========================
LANE_PAIRS   Synthesized   Flops     Area (um2)    Placed, routed (no fill)
============ ============= ========= ============= =========================
1            10,327        1,951     2,449         not run
2            18,465        3,119     4,294         22,695
3            27,194        4,087     6,151         32,916
============ ============= ========= ============= =========================

The first choice, three pairs, compared the synthesized count with the placed
25,000 and came out 40% over the requirements' total. ``LANE_PAIRS`` is 2:
16 channels, 128 checked MACs per cycle, a 512-bit result word and 24 SRAM
macros. The partition holds two banks and five lanes. The synthesized area
(4,294 um2) counts the macros (1,685 um2: two 16.72 x 42 um banks and one
8.36 x 33.6 um buffer), and with the flops at their scan twins' size the
floorplan sizes the core at 54% to 91.8 um square (die 93.96 um). Four
partitions in a row with three 12 um channels and strips of 12 um for the
loaders and the collector give a top of 438.0 x 202.0 um (2.17:1), core
435.8 x 199.8 um.

The requirements' 12,000 for the top was written before the top had one
broadcast stage per column, a registered assembly decision, port buffers and
the delay chains that hold its registers back to the partitions' registers.
Its placed and routed cells (``scripts/top_cells.tcl`` on the routed top of
runs/close-setup.rst) are the corrected planned size of the top: 32,353, and
about 214,000 with the eight partitions. Gates are counted with the unit of
the first register that they drive.

================================ ========= =========================================
Unit                             Cells     Note
================================ ========= =========================================
loaders                          1,380     458 registers
broadcast and return stages      2,738     1,648 registers, 752 gates into the partitions
collector                        5,942     2,070 registers
register file and log            3,270     1,092 registers
ring node                        652       220 registers
reset synchronizers              19
port buffers and output logic    1,340     749 buffers
clock tree                       218       trunk, H-tree, delay chains and leaves
hold repair                      2,995
setup and slew repair            6,364     mostly the spine's long wires
taps and end caps                7,435     two end caps a row in each strip, channel and the spine
total                            32,353
================================ ========= =========================================

Floorplan
---------

Partition
~~~~~~~~~

The partition is near square, sized at 54% utilization of cells and macros
over the core. The first synthesis sets the cell area (see Sizing). The macros
stand unrotated on the north edge, away from the spine, with their long side
perpendicular to it, so that their pins (M4, on the left edge of each macro)
face into the partition. Bank 0 stands mirrored (MY) in the west corner over
pair 0, bank 1 in the east corner (R0) over pair 1, and the activation buffer
(R0) between them, its centre at 48% of the core's width, since at the middle
the router left a short on one of its pins. Each pair's lanes lie under its
bank, and the spare, the checkers and the replay control lie in the middle,
where the spare can reach both pairs. Pins are on M5 along the south (spine)
edge: inputs toward the west end, results toward the east end, clock in the
centre. The partition routes on M1 to M5. Its grid ends on M5 straps, which
are its supply pins.

Top
~~~

The top is about 2:1, with the partitions in two rows of four. The north row
stands in R0, so that its pin edge (south) faces the spine, and the south row
is mirrored (MX), so that its pin edge faces north. Channels between partitions and the spine are at most 12 um wide. Loads
enter on the west edge, results leave on the east edge, the ring and the
interrupt are on the south edge, and the clock and test pins on the north
edge. The top routes signals on M1 to M7 and uses M8 and M9 for power alone.

Clocks
------

``clk`` enters mid-north, runs down the channel between the second and third
partition of the north row to the spine, and along the spine as an H-tree to
four taps, each feeding the partition above and below it at its clock pin.
Trunk and H-tree route on M6 and M7 with LVT buffers. Insertion budget at SS
with the sign-off derates: top pin to partition pin 210 ps, partition pin to
any flop or SRAM 330 ps, 540 ps before the 5% late derate and 567 ps with it,
against 595 ps. Skew target 100 ps flat, 50 ps inside a partition.
``ring_clk`` reaches only the ring node.

Power
-----

The drop limit of 3% per rail is split as 2% at the top and 1% in the
partition. Each SRAM counts 2.5 mW. SLVT cells are at most 35% at each level
and overall.

The supply enters through bumps of 16 um on M9, each rail's 40 um apart along
a row and the rails staggered. The rows alternate between the rails every
17.64 um, a VSS row just below and a VDD row just above each partition row's
middle, where sign-off takes the partition's current in (``make bumps`` writes
them from the floorplan). Every partition draws its own 30 mW through the
top's grid, 0.26 W with the top's cells, so the grid above the partitions is
dense: M8 and M9 straps of 2 and 3 um at a 10 um pitch, M7 straps of 0.544 um
at 5.4 um, and M6 straps of 0.544 um at 5.292 um, the pitch that fits 20 times
between the middles of the two partition rows, with a VDD and VSS pair
centred on each. The M3-to-M6 stacks take at most seven rows of cuts, so that
their M4 pads stay within M4's 0.48 um.

Test
----

Four chains per partition and eight in the top (seven in ``clk``, one in
``ring_clk``), each at most about 1,000 flops. Scan ports stand in the RTL with
outputs tied low, and the chains are stitched on the placed database.

Speed grade 1200
----------------

The SoC's next memory bin runs the LPDDR5X command clock at 1.2 GHz, so the
array has a second speed grade with ``clk`` at 0.833 ns. Everything else is
release 1.0's: the function and cycle behaviour at the ports, the ports, the
outline and floorplan, ``ring_clk`` and shift at 10 ns, the port delays in ps,
uncertainty, derates, corners, insertion, skew, the SLVT share and the 3%
summed drop. Release 1.0 stays buildable, and rebuilds to the same final DEFs
byte for byte.

Levels
~~~~~~

The grade is built as two levels of its own, ``lane_partition_1200`` and
``mac_array_1200``, each with its settings, design file, sign-off
configuration and build folder. A grade level names the release 1.0 level
that it builds on and uses that level's scripts and constraints. What it
changes comes from its settings:

========================= ===================================================
Setting                   Grade
========================= ===================================================
``CLK_PERIOD_PS``         833, read by both levels' constraints (937 unset)
kit files                 the derived layer RC and extraction rules, and the
                          banned cells, barred from synthesis on
``CORE_SIZE``             release 1.0's partition core, 91.8 x 91.8 um
``REPAIR_PORT_BUFFERS``   the routed repair may size the port buffers
``SCAN_OUT_BUDGET_PS``    520 ps outside the partition for its scan outputs
========================= ===================================================

The RTL is release 1.0's. No stage was added, so the replay still takes 9
cycles and mismatch to stall one.

Kit
~~~

The grade is built on the updated kit from synthesis on. The banned cells
(SLVT flops, and SLVT buffers and inverters of x1 or less) are never used,
and the layer RC and the extraction rules carry 10% more capacitance on M1 to
M7. Both come from the derivation script of the late change
(``make eco_kit``), so the grade and the ECO read the same files. The routed
repair of each level extracts with the derived rules, as the ECO's repair
does, and may size the port buffers too. That repair is the route stage of
the grade's flow, and there is no ECO of the grade.

Budgets
~~~~~~~

The period loses 104 ps. Taken from release 1.0's sign-off figures, that
left about -67 ps in the partition (from +37.4 ps after the ECO) and about
-59 ps at the top (from +45.0 ps frozen), so we budgeted about 70 ps of
repair at each level. The levers were SLVT logic cells (the ban leaves them
free), sizing, placement, wire layers and the routed repair. The first
placement and route (runs/grade-place-1.rst) needed far less, because the
grade is synthesized and repaired against 0.833 ns from the start.

The partition's ports keep 450 ps outside the partition. The top's side of a
spine path is about 290 ps (see Port budgets) and does not shrink with the
period, so the partition's side drops from 457 to 353 ps after uncertainty,
against about 100 ps that its pin registers need. The scan outputs are the
exception. They run on past the spine and over a partition to the north
edge, about 117 ps of buffered wire at the top, against about 50 ps from a
spine register. The first top route missed by 1.8 ps there while the
partition's side stood 55 ps inside its budget, so the scan outputs get
520 ps outside the partition.

The load streams' 470 ps input delay leaves 363 ps of the period, 333 ps
after uncertainty, for the register behind each pin.

Floorplan
~~~~~~~~~

The outline is release 1.0's at both levels, since the SoC keeps the block's
slot. The grade's cells, taps and macros take 55.7% of the partition's
core at the floorplan, against 54% at release 1.0. The top's die follows from the
partitions, the channels and the strips' least widths, as in release 1.0,
and comes out at release 1.0's 449.982 x 201.96 um. The floorplan check of
each grade level holds the outline and reports the utilization.

Power
~~~~~

Power rises with the clock, so the drop limit is split as 0.7% in the
partition and 2.3% at the top, 3% summed, and each SRAM counts 2.82 mW
(2.5 mW scaled with the clock). The grid is release 1.0's.

Degraded notice (release 1.2)
-----------------------------

A partition whose spare holds a slot for good can no longer vote, and the
SoC's safety concept for the 1.2 GHz product needs an interrupt when that
happens, independent of the fault log. The function is in the interface's
section on the degraded notice: DEGRADED in ``STATUS`` 15:8, bit 3 of
``IRQ_STATUS`` and ``IRQ_ENABLE``, with ``fault_irq`` as before. The change is
in the top's register file only. The partition and the ring node are
unchanged, and the grade's base is not yet committed to masks, so the change
is taken as an ECO on grade 1200's routed top with every layer open and no
start cell moved.

RTL
~~~

The register file gains twelve registers: DEGRADED (8), the status and
enable bits, and a two-bit settle count. A partition's retired lanes reach
the status stage through registers without a reset, so a map from before a
reset can stand there in the first cycle after the top's release. The
retired lanes are taken only once the count has run out, three cycles after
the release, so a retirement from before a reset never sets DEGRADED. The bits are sticky until ``rst_n``,
which keeps them true to "while the partition has a retired lane", since a
retirement also ends only with ``rst_n``.

rtl/, tb/, model/ and tests/cases stay as released. The change is a set of
patches in eco/degraded that ``make degraded`` applies to a copy in
build/degraded, whose generator must give its cases.

ECO
~~~

- The patched RTL is synthesized with the grade's settings (the level
  ``mac_array_1200_eco``, synthesis only). Its netlist is the reference for
  equivalence.
- ``eco/degraded_patch.py`` compares it with the released netlist. It takes
  the twelve new registers and their fan-in cones (65 cells, copied with the
  cells that synthesis chose), and adds the read stage of
  eco/degraded/read_stage.v (29 cells): one AND-OR term in front of the D pins
  of ``read_data`` 3 and 15:8 and of ``fault_irq``, so that the read
  multiplexer, which reaches the whole register file and sits beside the
  event pick, stays as placed. The new cells read the reset stage of the
  top's units through a buffer of their own, because that stage drives a
  large tree.
- ``eco/degraded.tcl`` applies the patch to a copy of the grade's final top
  and locks every start cell but the fill. New registers take their clock
  from the nearest leaf buffer and join the nearest chain of the main clock
  ahead of its last register, so that the chain's path to ``scan_out`` stays
  as placed. The router places the new cells in fill sites and routes the
  changed nets incrementally. Repair may add buffers and size new cells only,
  since every start cell is marked as not to be touched, and fill is laid
  again around the new cells.

The read path has the least slack to give. In the grade's start layout the
register file's worst path, from the log's count to ``read_data``, meets by
25.2 ps at SS in the flow's own timing (``make path_classes``), and
``fault_irq`` by far more. The OR gates in front of ``read_data`` are
therefore SLVT two-input gates, and the two terms of bit 3 are joined ahead
of the late D net. After the ECO, sign-off's worst setup path ends at
``read_data[3]``, with +11.6 ps.

Late change
-----------

The closed design keeps at least 25 ps of setup slack at SS on every path and
at most 540 ps of insertion before the derate, so that the ban on SLVT flops
and x1 SLVT buffers and inverters (about 20 ps a path) and 10% more wire
capacitance (about 21 ps on an 850 ps path) can be repaired by sizing and
buffering.

RTL freeze
----------

The RTL froze at commit a0cc575, once both levels had been placed, the
partition had passed its whole sign-off but for its record, and the bench had
reached full coverage and the mutant bars. From then on an RTL change needs a
reason from a report, a review or a failing test, and each is listed here.

The outline at two lane pairs, held as a goal on ``die_area_um2`` in each
level's sign-off configuration: the partition's die is 93.96 x 93.96 um with
a core of 91.8 x 91.8 um, and the top's die 449.982 x 201.96 um with a core of
447.822 x 199.8 um.

Changes after the freeze:

- ``mac_pkg``: ``LANE_PAIRS`` from 3 to 2. The first choice compared the
  synthesized partition (27,194 cells) with the requirements' 25,000, which
  is a placed count. Placed, three pairs made 32,916 cells a partition and
  296,373 in all against about 212,000, and 32 SRAM macros against 24 (see
  Sizing). No unit changed: every width follows the parameter.
- ``replay_control``, ``lane_partition``, ``register_file``, ``mac_array``:
  the partition's single event register per pair became a queue of six events
  with a lost-event report (``flt_drop``). Before, a replay waited while its
  pair's event was unread, which could stretch a replay beyond the 9 cycles
  that the requirements fix. The assertion ``replay_within_nine`` now holds
  with no exception.
- ``reset_sync``: the reset pin clears a capture register, and two plain
  stages follow, so that no running register samples an asynchronous edge
  (the ring node's state and the ready outputs did).
- ``register_file``: a local stage for the partitions' status, and
  ``mac_array``: one broadcast stage per column in place of the centre stage.
  Both follow the top's first sign-off, whose worst paths ran from the access
  address through the read multiplexer over all eight partitions' maps
  (-244 ps) and from the centre stage to column 0 (-197 ps).
- ``result_collector``: every result now waits one cycle in its entries, and
  the decision to assemble is registered. Before, a result could go straight
  to assembly, so a path ran from one column's return stage through the AND
  of all eight partitions and back to every column's entries (-174 ps after
  routing). The entries shift, so that each column's head is a register and
  only the assembled word crosses to the output stage. The credit round trip
  grew from 10 to 11 cycles, and the short vectors' rates with it; the first
  result still leaves within ``K + 12``.
- ``register_file`` counts the events lost in the partitions a cycle ahead
  of adding them to ``FAULT_LOST`` (-205 ps at placement without).
- ``ring_node`` loads the access words a cycle ahead of ``access_valid``, and
  ``register_file`` reads the lane map through a register and takes an
  event's fields in the cycle after its pick, which shortens the register
  file's read and pick paths (-66 and -79 ps after routing).
- ``register_file``, for grade 1200 after its ECO only (release 1.2): the
  degraded notice, as a patch in eco/degraded (see Degraded notice). rtl/
  keeps the released file, which releases 1.0 and 1.1 and the grade before
  the ECO are built from.
- ``main_reset_sync`` and ``mac_array``: every top unit but the activation
  loader takes a reset that stays low for at least two cycles. A pin pulse
  between two edges left the synchronized reset low for one cycle, and the
  top then ran in the edge in which the partitions reset, taking their
  results, events, drops, credits and idle from before the reset into the
  collector, the log and the loader. The activation loader keeps the
  synchronized reset, so the ready outputs assert and release as before.
- ``register_file``: changes that wait together are sent in the order of
  their latest writes. Before, ``CTRL`` went first, then ``INJECT0``, then
  ``INJECT1``, which could retire the wrong lane of two at their second
  outvote.
