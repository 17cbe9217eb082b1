Cuxhaven-MAC interface
======================

Cuxhaven-MAC computes 16 checked INT8 dot products at once. An activation
vector of ``K`` words (eight signed INT8 values each) is streamed in, and for
every output channel ``c`` the array returns

   ``result[c] = sum over k of dot8(weight[c][k], act[k])``  (modulo 2^32)

where ``dot8(w, a)`` is the sum of the eight signed 8 x 8 products of the
bytes of ``w`` and ``a`` (byte ``i`` is bits ``8i+7:8i``). Channel ``c`` is
pair ``c mod LANE_PAIRS`` of partition ``c div LANE_PAIRS``. With
``LANE_PAIRS`` = 2 there are 16 channels and the result word has 512 bits.

Every figure below is for ``LANE_PAIRS`` = 2, the value that the
requirements plan (see the plan's sizing). The widths that follow it are written with the
parameter ``LP``. With other values of ``LP`` there are ``2 x LP + 1`` lanes,
lane ``2 x LP`` the spare at reset. ``LANE_MAP`` holds the live map in bits
``6 x LP - 1:0`` and the retired lanes in ``24 + 2 x LP:24``,
``UNCORRECTABLE`` uses bits ``8 x LP - 1:0``, and a weight load takes
``8 x LP x L`` words.

Ports of ``mac_array``
----------------------

All ports except the register ring are synchronous to ``clk``. Ring ports are
synchronous to ``ring_clk``.

================= ===== ============ =============================================
Port              Dir   Width        Function
================= ===== ============ =============================================
clk               in    1            main clock, 1.067 GHz (1.2 GHz in grade 1200)
rst_n             in    1            main reset, active low, asynchronous assertion
act_valid         in    1            activation word offered
act_ready         out   1            activation word accepted when both are high
act_data          in    64           activation word, eight INT8
wgt_valid         in    1            weight word offered
wgt_ready         out   1            weight word accepted when both are high
wgt_data          in    64           weight word, eight INT8
res_valid         out   1            result word offered
res_ready         in    1            result word taken when both are high
res_data          out   256 x LP     results of one vector, channel 0 in bits 31:0
ring_clk          in    1            register ring clock, 100 MHz
ring_rst_n        in    1            ring reset, active low, asynchronous assertion
ring_in_valid     in    1            ring word from the previous node
ring_in_data      in    32           ring word
ring_out_valid    out   1            ring word to the next node
ring_out_data     out   32           ring word
fault_irq         out   1            fault interrupt, active high, level
scan_en           in    1            scan shift enable
scan_in           in    40           scan chain inputs
scan_out          out   40           scan chain outputs
================= ===== ============ =============================================

The streams use valid/ready. A word moves in a cycle in which valid and ready
are both high at the rising edge of ``clk``. Valid, once high, must stay high
with stable data until the word moves. Ready may rise and fall at any time.

Every input is sampled into a register next to its pin and every output comes
from registers, so no path runs combinationally from an input port to an
output port, and every output changes only at an edge of its clock.
``act_ready`` and ``wgt_ready`` are each a register gated by the synchronized
main reset (see Resets).

Scan chains are stitched after synthesis. In the RTL ``scan_out`` is tied low
and ``scan_in`` is unread. Chains 0 to 31 run through the partitions (four per
partition, partition ``p`` owns chains ``4p`` to ``4p+3``), chains 32 to 38
through the top's ``clk`` registers and chain 39 through the ``ring_clk``
registers.

Operation
---------

Phases
~~~~~~

The array alternates between two phases: weight loading and streaming. The
banks have one port, which the lanes read in every streaming cycle, so weights
are never written while activations stream.

After reset the array streams: ``act_ready`` is high whenever the activation
buffers have room. A write to ``WEIGHT_LOAD`` starts a weight load. The
array then:

1. keeps ``act_ready`` for the rest of the current vector and lowers it in
   the cycle after the vector's last word is accepted (at once if the write
   arrives between vectors),
2. waits until every partition has dispatched every activation word it holds,
   every replay has ended and every result has left the partition,
3. raises ``wgt_ready`` and accepts exactly ``16 x L`` weight words,
4. lowers ``wgt_ready`` after the last one, waits until the last word is
   written into its bank, and raises ``act_ready`` again.

A write to ``CTRL``, ``INJECT0`` or ``INJECT1`` takes the same route: the
activation stream closes at the next vector boundary, the array drains to
idle, the change is sent to the partitions, and the stream reopens. Changes
that wait together are sent in the order written, a rewritten register in the
place of its latest write. The change applies to every vector that starts after the stream
reopens and to none before. A vector that the source never completes keeps the
stream open, and the change waits for it.

Weight order
~~~~~~~~~~~~

A weight load of start address ``S`` and length ``L`` writes words
``S .. S+L-1`` of each channel's bank, channel after channel:

   stream word ``n`` goes to channel ``n div L``, address ``S + (n mod L)``

Addresses wrap at 256. Word ``k`` of channel ``c`` holds the eight weights that
multiply activation word ``k`` of every vector. Bank contents are not reset.

Vectors and results
~~~~~~~~~~~~~~~~~~~

``K`` is ``CTRL.vector_length + 1`` (1 to 256). Activation words are counted
from reset: words ``0 .. K-1`` form vector 0, words ``K .. 2K-1`` vector 1, and
so on. ``K`` changes only between vectors (see Phases). Each vector
yields exactly one result word, in vector order. Bits ``32c+31:32c`` of the
word carry ``result[c]``, the two's-complement sum above.

A result is never taken from an unchecked accumulator. With no fault, every
result equals the formula. With a corrected fault it equals it as well. Only a
step logged as uncorrectable can give another value (see Faults).

Throughput
~~~~~~~~~~

With no fault and ``res_ready`` held high, the array accepts one activation
word per cycle (128 checked MACs per cycle) for ``K`` of 8 or more. Each
partition holds at most two unsent results, and a result credit returns 11
cycles after the fetch of the vector's last word that took it. Once the
activation buffers have filled, shorter vectors therefore run at ``2K / 11``
words per cycle: 0.18 for ``K`` = 1 and 0.73 for ``K`` = 4. Until the buffers
fill, words are accepted at up to one per cycle.

The first result word leaves ``K + 12`` cycles or less after the vector's
first word is accepted, when no fault occurs and ``res_ready`` is high.

Faults
------

Lanes and pairs
~~~~~~~~~~~~~~~

Each partition has five physical lanes (0 to 4) and four logical slots. Slots
``2p`` and ``2p+1`` form pair ``p``. The live map gives the physical lane of
each slot. At reset slot ``i`` is lane ``i`` and lane 4 is the spare. The
spare is, at any time, the one lane that the map leaves out.

Both lanes of a pair compute the same channel, and their accumulators are
compared in every cycle, also while idle.

Replay and vote
~~~~~~~~~~~~~~~

When the two accumulators of a pair differ and the spare is free (not
retired), the partition stalls and replays the step on the spare: the spare
recomputes the pair's last accumulation from the pair's last agreed value (its
checkpoint, or zero when the step was the first word of a vector). If no step
has accumulated since the checkpoint, the spare adds a zero step to it (a STUCK
injector on the spare acts on that step), and a re-execution reloads the
checkpoint alone. The three values are voted two of three:

========================= ======================================================
Vote                      Outcome
========================= ======================================================
spare equals one lane     the other lane is outvoted and takes the majority
                          value. Its first outvote logs TRANSIENT against it.
                          Its second outvote logs PERMANENT against it, and the
                          lane is retired: the spare takes its slot until the
                          next main reset
no two agree              UNCORRECTABLE: both lanes take the spare's value
all three equal           TRANSIENT with lane 7, no outvote counted
========================= ======================================================

When the spare is retired, or already holds a slot, a mismatch re-executes the
step on the pair itself from the checkpoint. Agreement logs TRANSIENT with
lane 7 (not known). Disagreement logs UNCORRECTABLE, and both lanes take the
first lane's (the lower slot's) value.

An uncorrectable step moves the checkpoint to the value loaded, logs one entry
and sets the channel's bit in ``UNCORRECTABLE``, which raises ``fault_irq`` when
enabled. The vector goes on, and its result is sent. Later steps of the vector
and later vectors run at full rate.

Outvotes are counted per physical lane from reset. The count is not changed
by a lane-map write.

Timing of a replay
~~~~~~~~~~~~~~~~~~

The stall starts in the cycle in which the accumulators differ, so no new step
enters the pair, the spare or the other pair after that cycle. From the
mismatch to the next dispatch of a step takes at most 9 cycles for each pair,
also when several pairs mismatch in the same cycle (pair 0 is replayed first,
the others one cycle apart in pair order), also after a retirement, and whatever
the state of the fault events: no replay waits for an event to be taken (see
Fault events and the log).

Replays stall one partition. The other partitions go on, and the activation
buffers absorb the difference (128 words each).

Fault events and the log
~~~~~~~~~~~~~~~~~~~~~~~~

Each logged outcome is one event: partition, pair, physical lane (7 for
UNCORRECTABLE and for an agreeing re-execution), class and vector count (the
number of vectors that partition completed before the one with the step,
modulo 65536; for an IDLE flip, the vectors completed before the flip). Each
partition queues its events in the order in which they occurred, six at most;
events of several pairs in one cycle enter in pair order. The top takes at most one event per cycle, the lowest partition
first among those waiting, and at most one from the same partition in eight
cycles, and appends it to the 16-entry fault log. While a partition's queue
holds events and no other partition's event is waiting, the top takes one of
them every eight cycles, the first within eight cycles of its entering an
empty queue.

An event is lost in two cases: it finds its partition's queue full, or it is
taken while the log is full. A lost event is counted in ``FAULT_LOST``, sets
``IRQ_STATUS`` bit 2, and still sets its sticky bits: ``FAULT_STICKY`` for its
partition, ``IRQ_STATUS`` bit 1 and, for an uncorrectable step, the channel's
bit in ``UNCORRECTABLE``. An event lost to a full queue sets them within
eight cycles of its vote. The events of one partition that enter the log keep
the order in which they occurred. Between partitions the order is free.

A queue overflows when a partition logs faster than the top takes its events,
one in eight cycles, as a single pair that mismatches at every step does. The
steps themselves are still corrected, re-executed or flagged as above.

Fault injection
~~~~~~~~~~~~~~~

Two injectors per partition flip one bit of one lane's accumulator, for the
safety mechanism's start-up test and for verification:

============ ==============================================================
Mode         Effect
============ ==============================================================
0 OFF        nothing
1 ONCE       flips the bit in the result of the next accumulation in that
             lane of a step at word index ``word`` of its vector, then turns
             itself off. Replays and re-executions are not hit
2 STUCK      flips the bit in the result of every accumulation in that lane,
             replays and re-executions included, until written again
3 IDLE       flips the bit of the accumulator once, in the cycle after the
             write reaches the partition, then turns itself off
============ ==============================================================

A lane number that the partition does not have selects nothing.

Lane map writes
~~~~~~~~~~~~~~~

The partition owns the live map. A write to ``LANE_MAP[p]`` is a request. The
top passes it to partition ``p`` at once, without closing the stream, and the
partition holds it until it is idle: no activation word buffered, no step in
flight, no replay running, and between vectors (every word of the vector it
started has been fetched, so no partial sum is open). A pause of the stream
in mid-vector therefore never applies a map. It is then applied if it names
four distinct lanes of which none is retired. Otherwise it is dropped and the
map is unchanged. A retirement while the request waits, or in the cycle in which
it would apply, wins: the request is dropped. A newer request replaces a
waiting one. An applied map clears every accumulator and checkpoint of the
partition to zero. The register always reads back the live map, so software
polls it to see whether its request took effect.

Register ring
-------------

Frames
~~~~~~

A frame is two ring words with ``valid`` high in consecutive ``ring_clk``
cycles: a header and a data word.

====== ==============================================================
Bits   Header field
====== ==============================================================
31     response (0 request, 1 response)
30     write (1) or read (0)
29:24  node address
23:22  status, in a response: 0 OK, 1 main domain in reset, 2 no such
       register. Zero in a request
21:12  zero
11:0   register address
====== ==============================================================

The data word carries the write data of a request, or the read data of a
response (a write's response echoes the written value, and an error response
carries zero).

The node's address is 1. A request for node 1 is taken off the ring and
answered by a response frame with the same header but bit 31 and the status
set. Every other frame (requests for other nodes and every response) is passed
on unchanged with two cycles of latency: a word that the node samples at edge
``n`` is sampled by the next node at edge ``n+2``. A passed frame has priority
over the node's own response, which waits for two free cycles on the ring and
is then sent whole, so a response is never cut by a passed frame.

The ring master keeps one access outstanding and waits for its response. For
an access to this node, the next node samples the response's header at most
12 ``ring_clk`` edges after this node sampled the request's header, so the
master may send the next request in the cycle after a response arrives. A
second request for this node before the response is a protocol error and is
dropped.

Crossing
~~~~~~~~

The node crosses to ``clk`` by a four-phase request and acknowledge handshake
through two-flop synchronizers. A write is carried out once, in the ``clk``
domain, before its response starts.

Registers
~~~~~~~~~

Addresses are word addresses. Reserved bits read zero and ignore writes.

======= ============== ====== ======== =============================================
Addr    Name           Access Reset    Fields
======= ============== ====== ======== =============================================
0x000   CTRL           RW     0        7:0 vector_length (K - 1). Reads back the
                                       value last written, also while it waits
                                       to be sent
0x001   STATUS         RO     \-       0 weight load busy, 1 change pending (a
                                       ``CTRL`` or ``INJECTn`` write not yet
                                       sent; lane-map requests are not
                                       counted), 2 idle (every activation
                                       credit back, activation loader empty,
                                       every partition idle). A weight load
                                       shows in bit 0 alone
0x002   IRQ_ENABLE     RW     0x1      0 uncorrectable, 1 any event, 2 lost event
0x003   IRQ_STATUS     RW1C   0        0 uncorrectable (OR of UNCORRECTABLE, read
                                       only here), 1 any event, 2 lost event
0x004   UNCORRECTABLE  RW1C   0        15:0 one bit per channel
0x005   FAULT_STICKY   RW1C   0        7:0 one bit per partition, set by any event
0x006   FAULT_LOST     RC     0        15:0 events lost to a full queue or a full
                                       log, saturating. A read or any write
                                       clears it
0x007   FAULT_LOG      RO     \-       read removes the oldest entry: 31 valid,
                                       30:28 partition, 27:26 pair, 25:23 lane,
                                       22:21 class, 15:0 vector count. An empty
                                       log reads zero
0x008   WEIGHT_LOAD    RW     0        7:0 start address, 15:8 length - 1,
                                       31 busy (read only)
0x009   INJECT0        RW     0        2:0 partition, 5:3 lane, 10:6 bit,
                                       12:11 mode, 20:13 word. Reads back the
                                       value last written. The injector's own
                                       state is not visible
0x00A   INJECT1        RW     0        as INJECT0, for the second injector
0x010+p LANE_MAP[p]    RW     0x688    11:0 live map, three bits per slot, slot 0
                                       in 2:0. 28:24 retired lanes (read only)
======= ============== ====== ======== =============================================

``fault_irq`` is ``IRQ_STATUS AND IRQ_ENABLE`` reduced by OR, registered. The
fault classes are 0 TRANSIENT, 1 PERMANENT and 2 UNCORRECTABLE.

Degraded notice (grade 1200 after its ECO, release 1.2)
-------------------------------------------------------

Release 1.2 changes grade 1200's register file by an ECO on its routed top.
The table above stays true for releases 1.0 and 1.1, and for grade 1200 after
the ECO except for the bits below. The partitions and the ring node are
unchanged, and no register address is added.

A partition whose spare holds a slot for good (any of its lanes retired, the
spare included) can no longer vote: a later mismatch there is only
re-executed. The degraded notice tells software of that by interrupt, without
the fault log, since a retirement's PERMANENT entry can be lost to a full log
(it then only counts in ``FAULT_LOST``).

======= ============== ====== ======== =============================================
Addr    Name           Access Reset    New fields
======= ============== ====== ======== =============================================
0x001   STATUS         RO     \-       15:8 DEGRADED, reset 0: bit ``8+p`` is 1 while
                                       partition ``p`` has a retired lane (a
                                       retired lane in ``LANE_MAP[p]`` 28:24). It
                                       clears only with ``rst_n``, as retirements do
0x002   IRQ_ENABLE     RW     0x1      3 degraded (reset 0, so the register's reset
                                       value stays 0x1); reads back as written
0x003   IRQ_STATUS     RW1C   0        3 degraded: set when any DEGRADED bit goes
                                       from 0 to 1, whatever ``IRQ_ENABLE`` holds.
                                       A write with bit 3 set clears it; a rise in
                                       the cycle of that write leaves it set
======= ============== ====== ======== =============================================

``fault_irq`` stays ``IRQ_STATUS AND IRQ_ENABLE`` reduced by OR, registered,
now over bits 3:0. A DEGRADED bit rises once: a second retirement in the same
partition, or in the cycle after its first, sets nothing new. Retirements of
several partitions in one cycle set their DEGRADED bits together and
``IRQ_STATUS`` bit 3 once.

Handler order
~~~~~~~~~~~~~

A handler first writes ``IRQ_STATUS`` with bit 3 set, then reads ``STATUS``.
A retirement in another partition between the two accesses then sets bit 3
again, and ``fault_irq`` stays or comes back high, so no rise goes unnoticed.
In the other order (read ``STATUS``, then clear bit 3) a rise between the two
accesses is cleared unseen.

Bound
~~~~~

The vote that retires a lane ends at a rising edge of ``clk``; call it edge 0.
DEGRADED's bit and ``IRQ_STATUS`` bit 3 are set from edge 5 on, and with
``IRQ_ENABLE`` bit 3 set ``fault_irq`` is high from edge 6. In terms of
the ports: when a vector enters an idle array (no activation word buffered,
no replay running) and the step of its first word retires a lane, ``fault_irq``
with ``IRQ_ENABLE`` = 0x8 is high from at most 19 rising edges after the edge
that accepts that word, whatever the log and the queues hold.

Resets
~~~~~~

``rst_n`` clears DEGRADED, ``IRQ_STATUS`` bit 3 and ``IRQ_ENABLE`` bit 3 with
the rest of the main domain. After a main reset a retirement from before it
never sets them, also after a pulse shorter than the stated width.
``ring_rst_n`` alone leaves all three as they are.

What changes at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~

Only what the new bits show: a read of ``STATUS`` after a retirement (bits
15:8), a read of ``IRQ_STATUS`` after a retirement (bit 3), a read of
``IRQ_ENABLE`` after a write with bit 3 set, and ``fault_irq`` while bit 3 is
set in both. A write of ``IRQ_ENABLE`` = 0xFFFFFFF8, say, now reads back 0x8.
Every other register, port and cycle behaviour is release 1.1's.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - weight load written while vectors stream
     - stream closes, array drains, load runs, stream reopens (see Phases). No result is lost
   * - weight load written while a replay runs
     - the drain waits for the replay's end
   * - ``WEIGHT_LOAD`` written while busy
     - the write is ignored
   * - ``CTRL`` or ``INJECTn`` written during a load
     - applied after the load, in ring order
   * - ``CTRL`` or ``INJECTn`` written again before the first write was sent
     - the newer value replaces the older one
   * - ``INJECTn`` written
     - only the named partition's injector changes, the others keep theirs
   * - weight words offered with no load armed
     - ``wgt_ready`` stays low
   * - map write during a vector
     - waits in the partition until it is idle, then is checked and applied
   * - map write against a retirement while it waits, or in the same cycle
     - the retirement wins, the request is dropped
   * - map write naming a retired lane, or a lane twice
     - dropped, map unchanged
   * - several pairs mismatch in one cycle
     - pair 0 replays first and the others one cycle apart in pair order. Every vote uses the spare's replay. If several votes retire a lane, the lowest pair's retirement takes the spare, and the other pairs' lanes are logged PERMANENT, stay in their slots and are not marked retired
   * - second outvote while the spare holds a slot
     - not possible: with the spare in a slot there is no vote
   * - events of several partitions in one cycle
     - the top takes them lowest partition first, one a cycle, each appended or counted as lost
   * - ring access while ``rst_n`` is low
     - answered with status 1, no effect
   * - ring access pending when ``rst_n`` falls
     - answered with status 1, or with OK if the access was carried out before the reset reached the node
   * - ``FAULT_LOG`` read and an event in the same cycle
     - the read returns the older entry, the event is appended behind it
   * - event for a full log and a ``FAULT_LOG`` read in the same cycle
     - the read frees a place and the event is appended, not lost
   * - ``FAULT_LOST`` cleared and events lost in the same cycle
     - the count reads the number lost in that cycle
   * - a pair logs while its partition's queue is full
     - the event is lost (counted, sticky bits set) and the replay goes on within its 9 cycles
   * - the ring writes ``LANE_MAP[p]`` or arms a weight load while a vector is open and the stream pauses
     - the map waits in the partition and the load's ``act_ready`` stays high until the vector's last word; both apply only between vectors
   * - ``CTRL`` written while partitions are on different words (one behind after a replay)
     - the stream closes at the next vector boundary and every partition drains before the new length is sent, so all partitions change at the same vector
   * - a bit of ``UNCORRECTABLE``, ``FAULT_STICKY`` or ``IRQ_STATUS`` cleared and set in one cycle
     - the bit stays set

Resets
------

Each reset must be held low for at least three cycles of its own clock, and
``rst_n`` also for at least three ``ring_clk`` cycles (30 ns). Shorter pulses
are captured too, but these widths are what the bench applies.

Each reset is captured at once by a register that it clears, and reaches
the logic of each clock that it resets through two more registers of that
clock, when it falls as when it rises. No running register samples a reset
pin, so the outputs and the ring node change only at their clock's edges. A
low pulse of any width is captured and resets its domain as a pulse of the
stated width does.

``rst_n`` (main domain)
   Asserted: ``act_ready`` and ``wgt_ready`` fall right after the second rising
   edge of ``clk`` after ``rst_n`` falls, or the third when ``rst_n`` falls
   less than a tenth of a ``clk`` period before a rising edge. A word accepted before then is dropped by the reset. In
   the next edge every register of the top's main domain takes its reset value,
   and in the edge after that every partition's: streams, words in flight,
   results not yet sent, replays, the live maps (back to identity),
   retirements and outvote counts, the fault log, sticky bits and injectors.
   The banks keep their contents. Released: ``act_ready`` is high from the
   fourth rising edge of ``clk`` with ``rst_n`` high, the fifth at the latest,
   and ``wgt_ready`` stays low until a load is armed. The ring node sees the
   main reset from the second or third ``ring_clk`` edge after ``rst_n`` falls
   until the third or fourth after it rises, and answers every access with
   status 1 while it sees it. After a main reset the ``clk`` side of the
   crossing carries out a request only once it has seen the request low, so an
   access raised before the reset is never carried out after it.

``ring_rst_n`` (ring domain)
   Asserted: the node's ring-side registers reset in the third ``ring_clk``
   edge after ``ring_rst_n`` falls (the fourth when it falls close to an
   edge), so ``ring_out_valid`` is low from then on, and frames in flight in
   the node are lost. Until then the node goes on passing and taking frames.
   The main domain goes on streaming. A write already handed to the ``clk``
   side is carried out, and its response is lost. Released: from the fourth
   ``ring_clk`` edge after ``ring_rst_n`` rises (the fifth at the latest) the
   node passes and takes frames normally.

A reset of one domain never changes a register of the other, except that an
access pending across the crossing is dropped as above. The main domain needs
no ``ring_clk`` edges. The node's reset and release count ``ring_clk`` edges
from when the clock runs.
