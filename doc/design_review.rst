Design review
=============

The plan was reviewed before any design work, against the requirements alone,
by working concrete cases through it. Rows R1 to R15 are that review's
findings. Rows R16 to R22 are faults we found while writing the specification
and the RTL. Rows R23 to R27 come from a second review of the plan, made the
same way after the first full sign-off; for each we added a directed test or
check and ran it on the frozen design before deciding. Rows R28 to R31 are
faults of the first full pass that the closure at two lane pairs found. Rows
S1 to S6 come from the review of the speed grade 1200 plan, made against the
requirements, the grade's section of the plan, its limits and release 1.0's
records. Rows D1 to D5 come from the review of the degraded notice's plan
(release 1.2), and rows B1 to B5 from the review of the bench-strength plan
(release 1.3). Each row names the failing case, its severity, the fix, and the
bench run or flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Replay checkpoint wrong for the first word of a vector. With back-to-back
       vectors of K = 4 the spare adds the previous vector's sum, so a transient
       in lane A gives no majority, and an upset of A's clear bit makes A win
       over the healthy B.
     - serious
     - The history keeps "first word" and ``fresh``. The spare starts from zero
       on a first word and the checkpoint alone is the third value when nothing
       has accumulated.
     - ``test=transient``, ``test=random1``, ``test=random2``
   * - R2
     - A mismatch on a vector's last word sends the bad value. With K = 1 the
       result register takes the sum one cycle after the compare while the log
       says corrected.
     - serious
     - Result registers take the accumulator only in a cycle in which the pair
       agrees and runs no replay.
     - ``test=transient``, ``test=permanent``
   * - R3
     - No majority restarts a replay on every later step. With K = 256 and no
       majority at word 10 there are 245 replays and the rate falls to about 13
       MACs per cycle.
     - serious
     - An uncorrectable step loads one value into both lanes, moves the
       checkpoint, logs once and sets the channel's sticky bit.
     - ``test=permanent``
   * - R4
     - The lane map has two writers. A ring write after a retirement restores the
       retired lane, a map with lane 4 twice votes it twice, and a write
       mid-vector moves a slot onto another partial sum.
     - serious
     - The partition owns the map. Requests wait until the partition is idle,
       are applied only with four distinct lanes none of them retired, and a
       retirement wins. The register reads back the live map.
     - ``test=permanent``, ``test=regs``
   * - R5
     - A ring access raised just before ``rst_n`` is carried out after the
       reset, on fresh logic.
     - serious
     - Four-phase handshake. ``rst_n`` is synchronized into ``ring_clk`` and
       the node answers with status 1 while the main domain is in reset. After
       a reset the ``clk`` side waits to see the request low.
     - ``test=resets``
   * - R6
     - Result back-pressure never reaches the lanes. With ``res_ready`` low for
       20 cycles a result is overwritten.
     - serious
     - Registered credit stall on a vector's last word, two collector entries
       per partition, and the lower rate for short vectors stated.
     - ``test=basic``, ``test=short``, ``test=random1``
   * - R7
     - A weight write meets a bank that the lanes read every cycle, and a write
       during a replay stall is lost behind the clock gate.
     - serious
     - Separate phases. ``wgt_ready`` rises only when the array is idle, and
       bank writes bypass the stall gate.
     - ``test=basic``, ``test=random1``
   * - R8
     - The crossing needs about 6 ring cycles an access and can't take
       back-to-back frames from a ring without ready.
     - serious
     - One access outstanding at the master, fixed pass-through latency, and
       the response time stated.
     - ``test=regs``
   * - R9
     - The ECO's setup reserve is too small: the flop ban costs about 20 ps and
       the capacitance about 21 ps, against 15 ps reserved.
     - serious
     - The closed design keeps 25 ps at SS on every path, and the ECO repairs
       timing by sizing and buffering.
     - Sign-off of each level before the ECO at two lane pairs: the partition
       keeps +57.8 ps and the top +45.0 ps (runs/close-setup.rst). After
       the ECO: the partition +37.4 ps, the top +86.8 ps (eco/README.rst).
   * - R10
     - The clock reserve ignores the 5% late derate (603 ps after the ECO).
     - serious
     - LVT trunk and H-tree on M6 and M7, 540 ps insertion before the derate.
     - Own flat insertion check on the routed levels at two lane pairs:
       428.2 ps before the derate, 449.6 ps with it (runs/close-clock.rst).
       After the ECO: 438.9 ps before the derate, 460.9 ps with it
       (runs/release-1.0.rst).
   * - R11
     - Both pairs mismatch in one cycle and a serial replay takes about 14
       cycles.
     - serious
     - The checkpoint is added at the spare's A stage, so the two replays
       dispatch one cycle apart.
     - RTL assertion on detection to next dispatch, and ``test=transient``, ``test=permanent``
   * - R12
     - ``LANE_PAIRS`` = 3 does not fit the result word or a one-bit bank
       select.
     - minor
     - Result word of 256 x ``LANE_PAIRS`` bits and a two-bit bank select.
     - Synthesis at ``LANE_PAIRS`` = 1, 2 and 3 (runs/synth-lane-pairs.rst).
       The bench runs at 2 in CI, and ``make pairs``, also in CI, builds 1
       and 3 and runs ``test=basic`` at each. At 1 some runs lose their
       intent (several pairs in one cycle).
   * - R13
     - Fault events from several partitions in one cycle are lost.
     - minor
     - Event registers held until taken, sticky bits and a lost-event count.
     - ``test=log``
   * - R14
     - ``act_ready`` is still high at the first edge after ``rst_n`` falls, so a
       word is accepted and dropped.
     - minor
     - The ready outputs fall with the asynchronous assertion of the reset.
     - ``test=resets``
   * - R15
     - Macros rotated to face the spine need 117.6 um of a 97 um edge.
     - minor
     - Unrotated macros: bank 0 MY, buffer R0, bank 1 R0, about 42 um.
     - Floorplan check in CI.
   * - R16
     - With lane-map writes behind the stream's drain, a map request could
       never meet a retirement, and software could not change the map while a
       source streams.
     - minor
     - The top passes map requests at once. The partition holds a request
       until it is idle, and any retirement before then drops it.
     - ``test=permanent``, ``test=regs``
   * - R17
     - The kit's memory models OR a write into the old word and give unknown
       data after an edge without a read, so a second weight load gives wrong
       weights in simulation and unknowns reach the lanes.
     - serious
     - Own models with a plain write, and memory clocks gated by the access, so
       an idle memory keeps its output.
     - ``test=basic``, ``test=random1``
   * - R18
     - With the spare in a slot, re-executing a step in place loses the three
       later steps that the pair's pipeline holds.
     - serious
     - The pair rewinds to its checkpoint and redispatches the four history entries
       while the rest of the partition holds.
     - ``test=permanent``
   * - R19
     - On retirement the spare's pipeline does not hold the retired lane's
       steps in flight, so the next three steps are lost.
     - serious
     - The history's D, M and R entries are redispatched into the spare with its A
       stage held.
     - ``test=permanent``
   * - R20
     - A pair that agrees during another pair's stall moves its checkpoint.
       A later replay of its last step would then add that step twice.
     - serious
     - ``fresh`` is cleared whenever the checkpoint moves, and the checkpoint
       alone is then the third value.
     - ``test=transient``, ``test=permanent``
   * - R21
     - A reset of ``rst_n`` shorter than one ``ring_clk`` cycle is not seen by
       the ring node, so a ring write whose header arrives during it is
       carried out.
     - minor
     - The interface states a minimum reset width of three cycles of each
       clock, and 30 ns for ``rst_n``.
     - ``test=resets`` (resets of 30 cycles and more)
   * - R22
     - The credit round trip was first stated as 16 cycles. The design returns
       credits in 10, so short vectors run faster than stated.
     - minor
     - The interface states the design's round trip and the rates that
       follow (10 cycles then, 11 since the collector's assembly is
       registered).
     - ``test=short``
   * - R23
     - A lane-map write or a weight load armed while a vector is open and the
       stream has paused. If "idle" meant only an empty pipeline, the map
       would exchange two pairs' partial sums at word 100 of 256, or words
       100 to 255 would use new weights, and both lanes of each pair would
       agree on the wrong result.
     - serious
     - Held by the design as frozen: a partition is idle only between
       vectors, and a load keeps ``act_ready`` up to the vector's last word.
       The specification now says so in Lane map writes.
     - ``test=basic`` (pause at word 100 of K = 256, map exchange and load
       armed there), passed on the frozen and the current RTL
   * - R24
     - A write of ``K`` while one partition runs nine words behind after a
       replay. Sampled at each partition's own vector start, the new length
       would split the partitions onto different vector boundaries, and every
       later result word would mix vectors.
     - serious
     - Held by the design as frozen: ``CTRL`` is sent only after the stream
       has closed at a vector boundary and every partition has drained.
     - ``test=transient`` (K = 64 to 32 with partition 0 replaying behind),
       passed on the frozen and the current RTL
   * - R25
     - The asynchronous assertion of ``rst_n`` was used as data by running
       logic: the ring node's state registers and the ready outputs (which
       fell combinationally, in mid-cycle, into the sender's logic). One
       register could see the reset and another not, and a ring access could
       be dropped without a response.
     - serious
     - Fixed: each reset clears a capture register, and two plain stages in
       each clock follow, so assertion and release reach the logic at clock
       edges, and the ready outputs fall after a clock edge.
     - ``test=resets`` (ready changes only at ``clk`` edges, rst_n falling at
       four phases; fails on the frozen RTL; with rst_n falling a quarter
       period after an edge, ready is still high after the first edge and
       low after the second, which fails with a stage added or removed) and
       ``make reset_reach`` (the reset pins reach only the synchronizers; 460
       other endpoints on the frozen netlist)
   * - R26
     - Two lanes of different pairs outvoted a second time in one replay
       window. Both retirements would give the one spare to two slots.
     - serious
     - Held by the design as frozen: the lowest pair's retirement takes the
       spare, the other lane is logged PERMANENT and keeps its slot, and the
       pair re-executes from then on, as the specification's requests that
       meet state.
     - ``test=permanent`` (pairs 0 and 1 of partition 6), passed on the
       frozen and the current RTL
   * - R27
     - A single event register per pair: a replay waited while its pair's
       event was unread, so under faults in several partitions a replay took
       longer than the 9 cycles that the requirements fix. The frozen
       specification allowed that wait.
     - serious
     - Fixed: a queue of six events per partition, no wait, and an event that
       finds the queue full is counted in ``FAULT_LOST`` and still sets its
       sticky bits.
     - ``test=log`` (256 and 16 events against the log and the queue; nine
       steps of two rewinding pairs in partition 2 give ``FAULT_LOST`` 5 and
       13 entries with a queue of six, and fail with a queue of five) and the
       assertion ``replay_within_nine`` with no exception in every run (on
       the frozen RTL, with its old exception removed, it fires in
       ``test=log`` and ``test=permanent``)
   * - R28
     - The partition size was chosen by comparing a synthesized count with
       the requirements' 25,000, which is a placed count. Placed, three pairs
       made 32,916 cells a partition and 296,373 in all against about
       212,000, and 32 SRAM macros against 24.
     - serious
     - ``LANE_PAIRS`` = 2, the requirements' planned value, and the plan's
       sizing table gives placed beside synthesized counts.
     - runs/synth-lane-pairs.rst: 22,695 placed cells a partition and
       32,353 at the top, 213,913 in all, 24 macros
   * - R29
     - The top's supply grid bought drop with a width that broke a rule:
       0.544 um M6 straps made the M3-to-M6 stacks' M4 pads 0.51 um, over
       M4.W.2's 0.48 um (649 markers), and at two pairs the same grid
       dropped 2.59%, because the M6 straps no longer crossed the partitions'
       M5 straps where sign-off takes their current in.
     - serious
     - Stacks of at most seven rows of cuts (0.39 um pads), M6 pairs centred
       on each partition row's middle at a pitch that fits between the rows,
       bump rows straddling those middles.
     - runs/close-ir.rst and runs/close-drc.rst: VSS 2.59% to 1.68% at the
       top, DRC 0 markers
   * - R30
     - Flat hold read 4.4 ps worse than the top's own sign-off on the input
       ports into the loaders: the input budget counts from the mean clock
       arrival, which flat timing takes over the partitions' registers too,
       6.5 ps earlier at FF.
     - minor
     - The top's hold repair keeps its 10 ps margin on these paths, which
       covers the gap.
     - runs/close-hold.rst: the same path reads +16.2 ps at the top alone and
       +9.8 ps flat
   * - R31
     - The top's routed timing swung with small changes, from +35.5 ps to a
       global route at -21.9 ps after the grid moved its M6 straps, because
       the west units sat in a 12 um strip, 148 um tall, and their own
       wires ran the height of the die.
     - serious
     - The west strip is 24 um wide and its band 74 um tall. The routed
       result repeats: two builds at 8 threads gave the same DEF.
     - runs/close-setup.rst: global route +21.6 ps, congested gcell edges
       1,026 to 74, sign-off +45.0 ps
   * - S1
     - An RTL or constraint edit for the grade in the shared files
       re-synthesizes release 1.0's frozen partition, so its layout is no
       longer the released one and its ECO runs on another database.
     - serious
     - The grade is a level of its own that reads release 1.0's scripts and
       constraints. What it changes (period, kit files, outline, port-buffer
       repair, scan output budget) comes from its settings, and the shared
       files keep release 1.0's values as defaults. The grade changes no RTL.
     - ``make release_defs`` after every rebuild: the seven final DEFs
       match runs/release-1.3.sha256. Release 1.3 rebuilt the partitions to
       release 1.0's and 1.1's DEFs after changing the tops' RTL alone;
       runs/release-1.1.rst, runs/reset-order-repair.rst
   * - S2
     - With the die area locked at release 1.0's outline, a flow that sizes
       the core at 54% from the grade's larger synthesis grows the die by a
       row and fails the goal.
     - serious
     - The grade keeps release 1.0's core (``CORE_SIZE`` 91.8 x 91.8 um) and
       die, and its utilization is reported, not held.
     - Sign-off ``goals:die_area_um2`` at both grade levels; the floorplan
       check of each grade level holds the outline and prints the
       utilization (55.7% of the partition's core at the floorplan)
   * - S3
     - The top's budget came from the ECO's two routed repair rounds; the
       frozen flow's figure gives about -59 ps at 0.833 ns, and the kit
       update cost the frozen top 49 ps more at the routed stage.
     - serious
     - Both levels budgeted at about -70 ps. The routed repair with the
       derived extraction, port buffers included, is the route stage of the
       grade's flow, and the die-crossing paths are the top's named levers.
     - runs/grade-place-1.rst: each level placed and routed at 0.833 ns with
       its worst path of each class
   * - S4
     - The top's drop scaled with the clock is 1.90% against a 2% share,
       with about 5% headroom for the repair's cells.
     - minor
     - The grade splits the drop as 0.7% in the partition and 2.3% at the
       top, 3% summed.
     - Sign-off ``ir`` at both grade levels and the summed drop of the own
       checks (``make own_checks_1200``)
   * - S5
     - SRAM power scaled to 2.8 mW rounds 2.8125 down.
     - minor
     - 2.82 mW per macro in the grade's limits.
     - Sign-off ``ir`` and ``power`` of the grade partition
   * - S6
     - Adding the die-area goals to release 1.0's locked limits leaves the
       project's copies stale, so its lock check fails until they are copied.
     - minor
     - The locked limits were copied before any grade work, and the pending
       list moved to tb/pending. Release 1.0 is signed off again in the
       release 1.1 run.
     - CI's lock check on every landing; runs/release-1.1.rst
   * - D1
     - DEGRADED at a new address 0x00B. The ring node accepts only 0x000 to
       0x00A and 0x010 to 0x017, so a read of 0x00B is answered with status 2
       and never reaches the register file; the new read arm is dead and
       coverage fails.
     - serious
     - DEGRADED is in ``STATUS`` bits 15:8, an address that the node already
       accepts. The ring node is unchanged.
     - Patched bench, ``test=permanent``: a retirement in each of the eight
       partitions, each followed by a read of ``STATUS`` that shows its bit;
       coverage of the patched top 99.8% of lines and 99.5% of branches, with
       every new line and branch reached
   * - D2
     - The handler reads DEGRADED (0x02), partition 6 retires, then the handler
       clears ``IRQ_STATUS`` bit 3. The second rise found the bit set, the clear
       drops it, and DEGRADED = 0x42 goes unnoticed.
     - minor
     - The interface states the order: clear bit 3, then read ``STATUS``, so a
       later rise sets the bit again.
     - Patched bench, ``test=permanent``: a rise between the clear and the
       read, a rise after the read, and the other order, in which the rise is
       lost as the interface says; ``test=sweep``: a clear in the cycle of a
       rise leaves the bit set
   * - D3
     - "Nothing changes at any port at reset values" is false. A released case
       reads ``IRQ_STATUS`` after a retirement and now sees bit 3; another
       writes ``IRQ_ENABLE`` = 0xFFFFFFF8 and now reads back 0x8.
     - minor
     - The interface lists what changes at the ports. The patches of the
       model and generator in eco/degraded change exactly the six released
       reads that see a new bit (in ``test=permanent``, ``test=log`` and
       ``test=regs``), each with its reason.
     - The patched bench passes on the patched RTL, on its synthesized netlist
       and on the ECO's netlist (sign-off's bench and gate simulation); the
       released bench passes on release 1.1's RTL and netlists; the patched
       bench fails on release 1.1's RTL
   * - D4
     - Copying the fan-in cones of ``read_data`` from a fresh synthesis
       replaces the whole read multiplexer (hundreds of gates) in the west
       band beside the top's worst path.
     - minor
     - One AND-OR stage in front of the D pins of ``read_data`` 3 and 15:8
       (and of ``fault_irq``). The read multiplexer stays as placed, and
       equivalence proves the edit against the resynthesized netlist.
     - Sign-off equiv and ``[frozen]`` on the ECO; the cells added are in
       runs/degraded-eco.rst
   * - D5
     - With every start cell locked, a start cell sized up overlaps a locked
       neighbour, so legalization fails or moves it (the kit update's top
       repair moved 21 start cells).
     - minor
     - Repair adds buffers and sizes new cells. Every start cell is locked
       and marked not to be touched, so none is resized at all.
     - ``[frozen]`` placement in the ECO's sign-off, with goals of no start
       cell moved or removed (cells_moved 0, cells_resized 0)
   * - B1
     - A new lane-map check fails in ``test=regs`` on released RTL and stays
       in the bench as a listed miss. Every mutant run needs all runs passing
       with no mutant on, so every draw at every level fails, CI's mutant
       chains go red, and no configuration can pass at a release.
     - serious
     - A new check that fails on released or patched RTL, not by the bench's
       fault, leaves the twelve runs and is kept as a failing own test,
       listed in signoff/pending under a key without a colon with its case.
       Its fix is a later ECO.
     - No new check failed on the released or the patched RTL, so no such
       test exists. Sign-off's bench passes with no mutant on at
       ``lane_partition``, ``mac_array`` and ``mac_array_1200_eco`` on every
       bench commit, and every draw in runs/bench-draws.rst passed its
       twelve runs with no mutant on, as sign-off's mutants check requires
   * - B2
     - A survivor changes ``res_data`` only while ``res_valid`` is low, or
       moves a ring answer by a cycle inside its stated bound. A check
       written to catch it comes from the RTL, fails a legal design, and is
       then locked.
     - serious
     - Each new check cites the interface statement it enforces. A survivor
       in unspecified data or inside a stated bound gets a written argument,
       not a check.
     - A failing follow-on case prints the interface sections its expected
       values rest on, and the replay-time bound names Timing of a replay;
       doc/bench_survivors.rst holds the arguments
   * - B3
     - A new check that ``scan_out`` stays low, or on ``res_data`` before
       the first result, passes on RTL but fails on every stitched or
       reset-less netlist in gate simulation, which CI does not run. It is
       filed as a design fault and found only in the release run, after the
       held-out draws.
     - serious
     - Sign-off's gate simulation runs the new bench on the netlists of all
       seven configurations before the bench is called final. Failures seen
       only on netlists are diagnosed first.
     - Sign-off's gatesim of the final bench (b6fd371) on the synthesized
       and final netlists of all seven configurations, 24 of 24 items each
       (runs/bench-draws.rst)
   * - B4
     - A draw at ``lane_partition`` holds five survivors on logic no port can
       reach. With the RTL frozen the bar can't be met, and the plan gave no
       outcome. Seeds 1 and 9 to 12, and the partition beyond its default
       draw, had never been drawn.
     - serious
     - Measure first: all 39 draws on the released bench, survivors sorted
       into those a port can tell and those it can't. The outcome is every
       reachable survivor caught, and each draw meeting the bars or holding
       only argued survivors, reported draw by draw.
     - runs/bench-draws.rst: the 39 draws on the released bench with every
       survivor sorted (runs/bench-survivors.csv), the same 39 after the
       first three bench commits, and the held-out draws of seeds 13 to 20
   * - B5
     - The first new bench command takes code 0x15, where the degraded
       patches put their commands. The patches no longer apply, and the ECO's
       rebuild (DEF 0b350b41) and CI's degraded chain break.
     - serious
     - Commands 0x15 to 0x18 stay reserved. The patches are carried onto the
       new bench in the same commit as each bench change.
     - The bench adds no command. ``make degraded`` and sign-off's bench and
       coverage of ``mac_array_1200_eco`` passed on every bench commit, and
       ``make signoff_layouts`` rebuilt the ECO's DEF 0b350b41 as recorded
