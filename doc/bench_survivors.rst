Bench survivors no port can tell
================================

Each partition of Cuxhaven-MAC runs two checked pairs on five lanes. A
mismatch stalls the partition, the spare replays the step from the pair's
checkpoint and a two-of-three vote corrects the lane, or, once the spare holds
a slot, the pair re-executes the step from its history. Each outcome is an
event, queued in the partition and then appended to the fault log at the top.

Sign-off's mutant draws on the released bench (default and seeds 1 to 12 at
``lane_partition``, ``mac_array`` and ``mac_array_1200_eco``) leave 286
survivors, 181 distinct mutants. We sorted every one into two classes:

- port: some port of ``mac_array`` shows the mutant within the bench's budget,
  in an output that the interface specification defines. Most of these lie in
  the spare's replay, re-execution and retirement with a remapped or degraded
  partition, in the event queue beyond two entries, and in fault injection.
  They are the targets of the new checks and cases.
- none: no port shows it. These are argued below, one section per kind.

Below, a survivor is named by level, seed and its number in that draw (for
example ``mac_array 9/4``). The same mutant at the same seed at both tops has
the same class. The held-out draws of seeds 13 to 20 hold 19 survivors that
are mutants argued here, under saturate, fresh_zero, slot_swap, credit_max and
buffer_clock (runs/bench-survivors-heldout.csv). Their other survivors are
either port-visible ones already known or not yet sorted.

========================= ========== ==================
Kind                      Survivors  Distinct mutants
========================= ========== ==================
port                      198        121
buffer_clock              4          3
checker_chain             3          2
credit_max                2          1
free_entry                7          5
fresh_zero                8          5
header_load               2          1
idle_data                 3          3
illegal_lane              5          3
long_count                1          1
quiet_count               2          2
reset_reload              11         9
result_full               5          3
retire_hold               4          2
retire_repeat             3          2
ring_protocol             2          1
saturate                  9          7
slot_swap                 5          3
spare_clear               1          1
sticky_drop               2          1
vote_now                  3          2
write_second              4          2
zero_weight               2          1
========================= ========== ==================

In the last column a register file mutant counts twice when the degraded
notice's patch moves its line.

Normal operation
----------------

result_full
~~~~~~~~~~~

Covers ``lane_partition`` 5/11, ``mac_array`` 1/100 and 4/19, and
``mac_array_1200_eco`` 1/100 and 4/19.

These drop ``result_full`` from the partition's drained term. A pair's result
is held in ``result_full`` only while the other pair has not captured its
own, because both pending bits are set by the same last step and a capture
of the second pair sends the word. So whenever a ``result_full`` bit is set,
a ``result_pending`` bit is set as well, and drained is already low.

write_second
~~~~~~~~~~~~

Covers ``mac_array`` 2/109 and 8/9, and ``mac_array_1200_eco`` 2/109 and 8/9.

The collector's second entry of a partition is written in cycles where the
design does not write it. An assembly happens only when every partition holds
at least one entry, and a partition with two entries has no result in flight,
because its two result credits come back only after an assembly. The changed
comparison therefore gives the design's value in every cycle with a result
arriving, or writes entry 1 while it is not valid. Entry 1 is always written
again when it becomes valid.

idle_data
~~~~~~~~~

Covers ``lane_partition`` 11/96, ``mac_array`` 10/96 and
``mac_array_1200_eco`` 10/96.

The partition's result register and the register file's ``cfg_map_data`` load
in every cycle instead of only with their valid. Each is sampled downstream
only in the cycle in which its valid is high, and in that cycle it holds the
design's value: the result was loaded with the send, and the access data does
not change between the write strobe and the next access. At the ports only
``res_data`` while ``res_valid`` is high and the map read back are defined
(the interface specification, sections Vectors and results and Lane map
writes).

credit_max
~~~~~~~~~~

Covers ``mac_array`` 1/8 and ``mac_array_1200_eco`` 1/8.

One partition's activation credit is read twice in ``credits_full`` and
another's not at all. ``credits_full`` is only used together with every
partition's idle bit, in the drain detect and in ``STATUS`` bit 2. All
partitions take every activation word in the same cycle, so one credit is
short while the others are full only when that partition fell behind, and it
then holds buffered words and reports busy. Its last credit reaches the top
three cycles after its last fetch, while its idle bit arrives at least five
cycles later, so no cycle shows every partition idle with a credit still out.

quiet_count
~~~~~~~~~~~

Covers ``mac_array`` 10/103 and ``mac_array_1200_eco`` 10/103.

Bit 2 of the drain counter ``quiet`` is read inverted. From its clear value
the counter then reads 4, 1, 6, 3, 0, 5, 2, 7, 12 and 9, so ``drained`` comes
after exactly nine quiet cycles, as in the design, and the counter holds there.
Every clear restarts the same sequence, and ``drained`` is the only reader.

slot_swap
~~~~~~~~~

Covers ``mac_array`` default/103, 5/3 and 7/109, and ``mac_array_1200_eco``
default/103 and 5/3.

The partition's copy of the injector slot is inverted, so ``INJECT0`` programs
the partition's second injector and ``INJECT1`` the first. The two injectors
are built alike and combine by exclusive or, and the slot is used only to pick
which one a write loads. The swap is the same for every write, so each
register still drives one injector of its own (the interface specification,
section Fault injection). The registers read back from the register file,
which is unchanged.

zero_weight
~~~~~~~~~~~

Covers ``mac_array`` 9/4 and ``mac_array_1200_eco`` 9/4.

The replay weight of pair 0 is no longer cleared when the replay must add
nothing. The activation operand of the same replay is still cleared, and every
product of the eight multipliers has that operand as a factor, so the step
adds zero as in the design.

long_count
~~~~~~~~~~

Covers ``lane_partition`` 11/104.

Bit 15 of the partition's vector count can never rise, and it first rises
after 32768 vectors. A partition completes at most two vectors in 11 cycles
(``K`` = 1, the interface specification, section Throughput), so that takes
at least 180,000 cycles, about 169 us at 1.067 GHz. The bench's watchdog ends
every run at 80 us of simulated time, and the twelve runs share 40 s.

Replay, vote and retirement
---------------------------

Three facts carry most of the arguments here:

- A step lands only after a cycle without stall, and in that cycle both pairs
  are settled, so a mismatch caused by a step always finds ``fresh`` set.
- The only other way for two lanes to part is an IDLE flip. It reaches an
  idle partition (the interface specification, sections Phases and Fault
  injection), with history entries R, M and I empty and entry A no longer
  valid. The register file sends the two injectors in consecutive cycles, or
  two cycles apart when one ring write lands in between, so two flips never
  reach a partition more than two cycles apart.
- A vote needs a spare that is neither retired nor taking a slot. After the
  first retirement the spare is the retired lane for good, since a map request
  naming a retired lane is dropped (the interface specification, section Lane
  map writes).

fresh_zero
~~~~~~~~~~

Covers ``lane_partition`` 2/29 and 12/27, ``mac_array`` 1/93, 2/19 and 3/103,
and ``mac_array_1200_eco`` 1/93, 2/20 and 3/103.

These change the re-execution's valid term ``pair_stage != STAGE_A ||
fresh`` (stuck at 1, reduced to ``fresh``, or the stage test inverted), or
clear the replay operands at every stage instead of entry A alone when
``fresh`` is clear. With ``fresh`` set each of them gives the design's value.
With ``fresh`` clear the mismatch came from an IDLE flip, no history entry is
valid, and the lane takes no step and loads no operand whatever the term says.

vote_now
~~~~~~~~

Covers ``lane_partition`` 9/8, ``mac_array`` 5/28 and
``mac_array_1200_eco`` 5/28.

These let a replay start in a vote cycle. A pair that mismatches while the
spare is free starts its replay at once, or one cycle later when pair 0
starts in the same cycle. Its lanes cannot start to differ while the other
pair's replay stalls the partition, except by a second IDLE flip, which comes
one or two cycles after the first. With two pairs, no pair is therefore ready
in the cycle four after the other's start, when that pair votes.

spare_clear
~~~~~~~~~~~

Covers ``lane_partition`` 12/15.

The retirement start ignores a replay of pair 0 in the spare's multiply stage. A
retirement is decided at a vote, four cycles after its replay started, and no
replay starts while it is pending. Pair 0's replay can only have started one
or two cycles after the retiring pair's (see vote_now), so in the first
pending cycle it is in the reduce or vote stage, never in the multiply stage,
the one bit that this mutant drops. The retirement then waits for the reduce
stage as in the design.

retire_repeat
~~~~~~~~~~~~~

Covers ``lane_partition`` 8/21, ``mac_array`` 2/99 and
``mac_array_1200_eco`` 2/99.

The retirement start is repeated in the second or third cycle of the refill.
It writes the same map slot, spare and retired bit again, and loads the new
lane with the partner's value again. The new lane holds its accumulator
through the refill and the partner is stalled, so the value loaded is the one
it already holds.

retire_hold
~~~~~~~~~~~

Covers ``mac_array`` 4/21 and 12/23, and ``mac_array_1200_eco`` 4/21 and
12/23.

The lane taking a slot is not held during the refill. A retirement starts
only when no replay is in the spare's operand, multiply or reduce stage, and
nothing else enters the spare's pipeline. The refill's own first step reaches
the reduce stage when the refill ends, so no valid step leaves the reduce
stage while the hold would act.

saturate
~~~~~~~~

Covers ``lane_partition`` 3/15, 5/102, 9/107, 10/92 and 12/1, ``mac_array``
1/104 and 4/107, and ``mac_array_1200_eco`` 1/104 and 4/107.

These let a lane's outvote count pass 2, wrap it, or change the value it
takes after the first outvote to another nonzero value. The count is read only
as zero or not, and at 2 to stop. A lane's second outvote retires it, or,
while another retirement is pending, logs it PERMANENT as the interface
specification states (sections Replay and vote and Requests that meet).
Either way no vote follows, so a count of 2 is never read again.

Event queue and log
-------------------

free_entry
~~~~~~~~~~

Covers ``lane_partition`` 5/24, 8/105 and 9/108, ``mac_array`` 1/19 and 3/96,
and ``mac_array_1200_eco`` 1/19 and 3/96.

One pair looks as if it pushed an event, for one field of the queue only
(pair, lane or vector). The write goes to the first free entry, since the
fill count is not changed, or to the entry that pair 1's real push writes
again in the same cycle. A free entry is shifted only into free entries and
is never read, because the top copies the head fields only for a valid event
(the interface specification, section Fault events and the log).

sticky_drop
~~~~~~~~~~~

Covers ``mac_array`` 9/29 and ``mac_array_1200_eco`` 9/29.

An event lost to a full queue no longer sets its partition's
``FAULT_STICKY`` bit. A drop needs a full queue, and a queue with events is
taken from at least once in every fifteen cycles, whatever the other
partitions hold, each take setting the same bit. A queue also takes longer to
fill than to see its first take, so the design's set falls between two sets
by takes less than thirty cycles apart. To see the difference, a clearing
write and a read of ``FAULT_STICKY`` would both have to land in that gap, and
the ring master keeps one access outstanding, so ring accesses are tens of
``clk`` cycles apart (the interface specification, section Frames).

Inputs, memories and reset
--------------------------

illegal_lane
~~~~~~~~~~~~

Covers ``lane_partition`` 7/4, ``mac_array`` 5/96 and 7/12, and
``mac_array_1200_eco`` 5/96 and 7/12.

These change the checker's value only for a slot holding lane 5, 6 or 7.
The live map resets to the identity, a retirement writes the spare, and a
request naming a lane above 4 is dropped (the interface specification,
sections Lanes and pairs and Lane map writes). At ``mac_array`` 5/96 the
comparison stuck true must be lane 0's, because for any other lane the
default map would feed pair 0 a wrong accumulator in every run.

checker_chain
~~~~~~~~~~~~~

Covers ``lane_partition`` 9/6, ``mac_array`` 9/8 and
``mac_array_1200_eco`` 9/8.

The checker selects a lane by a chain of comparisons, lane 0 first, and a
later match replaces an earlier one. With bit 0 of pair 0's second lane read
as 0 in the comparison with lane 0, that comparison also matches lane 1, but
lane 1's own comparison comes later and still selects it. For lanes 0 and 2
to 4 the comparison gives the design's result.

buffer_clock
~~~~~~~~~~~~

Covers ``lane_partition`` default/6, default/7, 2/6 and 8/7.

- A weight bank's gate with its test pin stuck high clocks the RAM in every
  cycle, and the RAM acts only while its enable is high, when the gate opens
  anyway.
- The activation buffer's read enable stuck high matters only at a rising
  edge of its read clock, which rises only in a fetch cycle, with the enable
  high.
- The buffer's write gate with its clock inverted writes each word half a
  cycle early. The credits keep the buffered words and the one being written
  at 128 or fewer (the interface specification, section Timing of a replay,
  gives 128 words per buffer), so the slot written is neither unread nor read
  in that half cycle.

reset_reload
~~~~~~~~~~~~

Covers ``lane_partition`` 4/29, 8/22, 9/93, 10/16 and 11/14, ``mac_array``
default/25, 7/29 and 10/24, and ``mac_array_1200_eco`` default/25, 7/30 and
10/24.

Each of these loses a register's reset or changes its reset value, and each
register is reloaded from reset logic before anything reads it:

- ``act_valid_q`` and ``inj_valid_q`` load the spine's valid, which is reset
  a cycle before the partition.
- A checkpoint and ``fresh`` reload in every settled cycle, and both pairs are
  settled from the first reset edge on.
- ``operand_valid`` and ``product_valid`` of a lane clear in the second reset
  cycle, since the lane advances with no valid input. The interface
  specification (section Resets) requires ``rst_n`` low for at least 30 ns.
- The reset values of ``map_live``, ``map_retired`` and ``flt_taken`` are
  replaced within five cycles of the release. The ring node answers status 1
  until the third or fourth ``ring_clk`` edge after the release, some thirty
  ``clk`` cycles, and the stale take reaches partition 0 while its queue is
  empty.

The ``map_retired`` case (``lane_partition`` 11/14) holds for the release
register file that the partition's bench uses. Under the degraded notice's
register file the stale bit would reach ``DEGRADED`` after a one-cycle reset.

Register ring
-------------

ring_protocol
~~~~~~~~~~~~~

Covers ``mac_array`` 6/17 and ``mac_array_1200_eco`` 6/17.

The node no longer checks that the word after a request header is valid. A
frame is a header and its data word in consecutive ``ring_clk`` cycles (the
interface specification, section Frames), so that word is always valid.

header_load
~~~~~~~~~~~

Covers ``mac_array`` 9/3 and ``mac_array_1200_eco`` 9/3.

The node copies the header fields in every idle cycle instead of only for a
request of its own. It leaves the idle state in the cycle that copies its own
header, as in the design, and holds the copy in every other state. The
``clk`` side takes the access fields only while the request is up, and the
request falls at least a ring cycle before the node is idle again.

Cross-check in simulation
-------------------------

At least one mutant of every kind above except checker_chain, illegal_lane
and long_count was also run beside the unchanged design, both copies fed the
same inputs, with every output of ``mac_array`` compared at each falling clock
edge (``res_data`` and ``ring_out_data`` only while valid). Several were
applied more widely than drawn, to every lane or partition. Over the twelve
bench runs and directed cases for two IDLE flips on one lane, for
re-execution at idle and in a stream with gaps, and for two flips two cycles
apart around a retirement, no output differed. The same comparison showed a
difference for each port-visible mutant tried, among them ``spare_clear``
held high, the busy term of the partition's idle, the stream's closed
register and the votes with three equal values. That comparison bench was a
scratch build and is not kept in the repository, so this section records a
run that can't be repeated from the committed files. The sort itself is in
runs/bench-survivors.csv, which ``scripts/survivor_classes.py`` checks against
the survivors listed in runs/bench-draws.rst.

Points the interface leaves open
--------------------------------

The interface specification gives no value to check in two places. The
survivors that rest on them are still sorted port-visible, and each stays so
until its argument has been checked like those above:

- When the stream reopens after a change. Phases orders the drain, the change
  and the reopening but gives no cycle bound, and a reopening a few cycles
  early after an IDLE flip answered by re-execution shows only in
  ``act_ready`` (``mac_array`` 6/109 and 7/0).
- The ring node accepting an access one ``clk`` cycle late, well inside the
  answer bound of Frames (``mac_array`` 7/104).

Stated values whose arguments are unchecked
-------------------------------------------

In two more places the interface specification states the value, but the
argument for the survivors that rest on it has not been checked. They stay
sorted port-visible until it has:

- Three equal values at a vote. Two IDLE flips of one lane at the same bit
  cancel, and the vote then sees the spare equal to both lanes. The vote table
  in Replay and vote gives TRANSIENT with lane 7 and no outvote counted
  (``lane_partition`` 2/0, 6/9 and 12/11).
- The lane field of queue entries 2 to 5. TRANSIENT and PERMANENT events come
  at most four in a burst from two injectors, and deeper entries then hold
  only UNCORRECTABLE events, which Fault events and the log gives lane 7
  (``lane_partition`` 5/28, 5/30 and 12/17, ``mac_array`` 6/2 and 7/28).
  Whether a TRANSIENT or PERMANENT event can reach entry 2 is not yet settled.

Design faults
-------------

None were found in this reading, and no new check of the bench failed on the
released or the patched RTL.
