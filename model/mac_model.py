import os
import re

MASK32 = 0xFFFFFFFF
PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "rtl", "mac_pkg.sv")


def package_sizes(path=PACKAGE):
    """Integer localparams of the package, each evaluated over the ones before it."""
    pattern = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("//")[0])
            if match:
                values[match.group(1)] = int(eval(match.group(2), {"__builtins__": {}}, dict(values)))
    for name in ("LANE_PAIRS", "PARTITIONS", "LANES", "SLOTS", "CHANNELS", "RESULT_BITS", "MAP_BITS",
                 "BANK_DEPTH", "ACT_DEPTH", "FAULT_LOG_DEPTH"):
        if name not in values:
            raise RuntimeError("%s not found in %s" % (name, path))
    return values


# SIZES
PACKAGE_SIZES = package_sizes()
LANE_PAIRS = PACKAGE_SIZES["LANE_PAIRS"]
PARTITIONS = PACKAGE_SIZES["PARTITIONS"]
CHANNELS = PACKAGE_SIZES["CHANNELS"]
LANES = PACKAGE_SIZES["LANES"]
SLOTS = PACKAGE_SIZES["SLOTS"]
RESULT_BITS = PACKAGE_SIZES["RESULT_BITS"]
MAP_BITS = PACKAGE_SIZES["MAP_BITS"]
MAP_MASK = (1 << MAP_BITS) - 1
RETIRED_SHIFT = 24
CHANNEL_MASK = (1 << CHANNELS) - 1
BANK_DEPTH = PACKAGE_SIZES["BANK_DEPTH"]
ACT_DEPTH = PACKAGE_SIZES["ACT_DEPTH"]
LOG_DEPTH = PACKAGE_SIZES["FAULT_LOG_DEPTH"]
SPARE = LANES - 1
LANE_NONE = 7

# EVENT QUEUES
# Each partition queues six events at most, and the top takes at most one event of a partition in eight
# cycles (interface, Fault events and the log). Both figures come from the interface, not from the
# package, so that a queue of another depth in the RTL is caught.
EVENT_QUEUE_DEPTH = 6
TAKE_SPACING = 8
# Cycles between the events of successive steps of a partition whose every pair disagrees at every step
# and re-executes on the pairs, with the next steps already in the lanes. This one is a figure of the
# design, not of the interface: the rewind and redispatch of the history (t+1 to t+4), the compare of
# the recomputed state, and the next step's arrival in the accumulator once the stall has fallen.
REEXEC_PERIOD = 7

# FAULT CLASSES
TRANSIENT = 0
PERMANENT = 1
UNCORRECTABLE = 2

# INJECTION MODES
INJECT_OFF = 0
INJECT_ONCE = 1
INJECT_STUCK = 2
INJECT_IDLE = 3

# RING
NODE_ID = 1
RING_OK = 0
RING_IN_RESET = 1
RING_BAD_ADDRESS = 2

# REGISTERS
REG_CTRL = 0x000
REG_STATUS = 0x001
REG_IRQ_ENABLE = 0x002
REG_IRQ_STATUS = 0x003
REG_UNCORRECTABLE = 0x004
REG_FAULT_STICKY = 0x005
REG_FAULT_LOST = 0x006
REG_FAULT_LOG = 0x007
REG_WEIGHT_LOAD = 0x008
REG_INJECT0 = 0x009
REG_INJECT1 = 0x00A
REG_LANE_MAP = 0x010

IDENTITY_MAP = list(range(SLOTS))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def dot8(weight, activation):
    total = 0
    for i in range(8):
        total += signed8(weight >> (8 * i)) * signed8(activation >> (8 * i))
    return total


def pack_map(slots):
    value = 0
    for slot, lane in enumerate(slots):
        value |= (lane & 7) << (3 * slot)
    return value


def unpack_map(value):
    return [(value >> (3 * slot)) & 7 for slot in range(SLOTS)]


def log_entry(partition, pair, lane, cls, vector):
    return (1 << 31) | (partition << 28) | (pair << 26) | (lane << 23) | (cls << 21) | (vector & 0xFFFF)


def inject_value(partition, lane, bit, mode, word):
    return partition | (lane << 3) | (bit << 6) | (mode << 11) | (word << 13)


class ModelError(Exception):
    pass


class Injector:
    def __init__(self):
        self.mode = INJECT_OFF
        self.lane = 0
        self.bit = 0
        self.word = 0


class Event:
    def __init__(self, partition, pair, lane, cls, vector, idle):
        self.partition = partition
        self.pair = pair
        self.lane = lane
        self.cls = cls
        self.vector = vector
        self.idle = idle
        self.loose = 0                     # fields that the timing of a queue leaves open

    def value(self):
        return log_entry(self.partition, self.pair, self.lane, self.cls, self.vector)

    def mask(self):
        # The lane of an uncorrectable step and the vector count of an upset with
        # no step are not defined by the interface, so they are not compared.
        mask = MASK32
        if self.cls == UNCORRECTABLE:
            mask &= ~(7 << 23)
        if self.idle:
            mask &= ~0xFFFF
        return mask & ~self.loose


def queue_outcome(arrivals, depth=EVENT_QUEUE_DEPTH, latency=1, spacing=TAKE_SPACING):
    """Events of one partition through its queue.

    arrivals lists (cycle, event) in the order in which the events occur, events of one cycle in pair
    order. The top takes the head of the queue latency cycles after it could first see it, and then one
    event every spacing cycles while the queue holds any; a take and an arrival in one cycle free a place
    first. Returns the events taken, in order, and the events that found the queue full."""
    queue = []
    taken = []
    lost = []
    next_take = None
    index = 0
    cycle = arrivals[0][0] if arrivals else 0
    while index < len(arrivals) or queue:
        if queue and next_take is not None and cycle >= next_take:
            taken.append(queue.pop(0))
            next_take = cycle + spacing
        while index < len(arrivals) and arrivals[index][0] == cycle:
            event = arrivals[index][1]
            index += 1
            if len(queue) < depth:
                if not queue and (next_take is None or next_take < cycle + latency):
                    next_take = cycle + latency
                queue.append(event)
            else:
                lost.append(event)
        cycle += 1
    return taken, lost


class Partition:
    def __init__(self, index):
        self.index = index
        self.map = list(IDENTITY_MAP)
        self.retired = set()
        self.outvotes = [0] * LANES
        self.acc = [0] * LANE_PAIRS
        self.ckpt = [0] * LANE_PAIRS
        self.injectors = [Injector(), Injector()]
        self.map_request = None
        self.vectors = 0

    def spare(self):
        return [lane for lane in range(LANES) if lane not in self.map][0]

    def spare_free(self):
        return self.spare() not in self.retired

    def pair_of(self, lane):
        if lane in self.map:
            return self.map.index(lane) // 2
        return None

    def stuck_mask(self, lane):
        mask = 0
        for injector in self.injectors:
            if injector.mode == INJECT_STUCK and injector.lane == lane:
                mask |= 1 << injector.bit
        return mask

    def step_mask(self, lane, word):
        mask = self.stuck_mask(lane)
        for injector in self.injectors:
            if injector.mode == INJECT_ONCE and injector.lane == lane and injector.word == word:
                mask ^= 1 << injector.bit
        return mask

    def fire_once(self, lanes, word):
        for injector in self.injectors:
            if injector.mode == INJECT_ONCE and injector.lane in lanes and injector.word == word:
                injector.mode = INJECT_OFF

    def retire(self, lane):
        spare = self.spare()
        self.retired.add(lane)
        self.map[self.map.index(lane)] = spare
        self.map_request = None

    def outvote(self, pair, lane, events, idle, retire):
        """Count an outvote; returns True when it retired the lane."""
        self.outvotes[lane] += 1
        if self.outvotes[lane] == 1:
            events.append(Event(self.index, pair, lane, TRANSIENT, self.vectors, idle))
            return False
        events.append(Event(self.index, pair, lane, PERMANENT, self.vectors, idle))
        if retire:
            self.retire(lane)
        return retire

    def resolve(self, pair, first_lane, second_lane, value_a, value_b, third, redo, events, idle, voter):
        """Settle a mismatch of one pair; returns the value both lanes keep and whether a lane retired.

        voter is the spare that replays the step, or None when the pair re-executes. Pairs that
        mismatch in one cycle all vote on that spare, and only the first retirement takes it."""
        spare = voter
        if spare is not None:
            retire = self.spare() == spare
            spare_value = third ^ (0 if idle else self.stuck_mask(spare))
            if spare_value == value_a:
                self.outvote(pair, second_lane, events, idle, retire)
                return value_a
            if spare_value == value_b:
                self.outvote(pair, first_lane, events, idle, retire)
                return value_b
            events.append(Event(self.index, pair, LANE_NONE, UNCORRECTABLE, self.vectors, idle))
            return spare_value
        # A re-execution after an upset with no step reissues only a bubble.
        again_a = redo ^ (0 if idle else self.stuck_mask(first_lane))
        again_b = redo ^ (0 if idle else self.stuck_mask(second_lane))
        if again_a == again_b:
            events.append(Event(self.index, pair, LANE_NONE, TRANSIENT, self.vectors, idle))
            return again_a
        events.append(Event(self.index, pair, LANE_NONE, UNCORRECTABLE, self.vectors, idle))
        return again_a

    def voter(self):
        return self.spare() if self.spare_free() else None

    def step(self, word, weights, activation, events):
        lanes_hit = []
        voter = self.voter()
        for pair in range(LANE_PAIRS):
            first_lane = self.map[2 * pair]
            second_lane = self.map[2 * pair + 1]
            lanes_hit += [first_lane, second_lane]
            base = 0 if word == 0 else self.ckpt[pair]
            correct = (base + dot8(weights[pair], activation)) & MASK32
            value_a = correct ^ self.step_mask(first_lane, word)
            value_b = correct ^ self.step_mask(second_lane, word)
            if value_a == value_b:
                value = value_a
            else:
                value = self.resolve(pair, first_lane, second_lane, value_a, value_b, correct, correct, events, False,
                                     voter)
            self.acc[pair] = value
            self.ckpt[pair] = value
        self.fire_once(lanes_hit, word)

    def idle_upset(self, lane, events):
        pair = self.pair_of(lane)
        if pair is None:
            return
        first_lane = self.map[2 * pair]
        second_lane = self.map[2 * pair + 1]
        value = self.ckpt[pair]
        value_a = value ^ 1 if lane == first_lane else value
        value_b = value ^ 1 if lane == second_lane else value
        self.acc[pair] = self.resolve(pair, first_lane, second_lane, value_a, value_b, value, value, events, True,
                                      self.voter())
        self.ckpt[pair] = self.acc[pair]

    def apply_map_request(self):
        request = self.map_request
        self.map_request = None
        if request is None:
            return
        lanes = unpack_map(request)
        if len(set(lanes)) != SLOTS or any(lane >= LANES or lane in self.retired for lane in lanes):
            return
        self.map = lanes
        self.acc = [0] * LANE_PAIRS
        self.ckpt = [0] * LANE_PAIRS


class MacArray:
    """Registers, streams and fault handling of the array, one transaction at a time."""

    def __init__(self):
        self.banks = [[None] * BANK_DEPTH for _ in range(CHANNELS)]
        self.reset_main()

    # RESET

    def reset_main(self):
        self.ctrl = 0
        self.veclen = 0
        self.irq_enable = 0x1
        self.irq_status = 0
        self.uncorrectable = 0
        self.sticky = 0
        self.lost = 0
        self.log = []
        self.weight_load = 0
        self.load_busy = False
        self.load_remaining = 0
        self.load_count = 0
        self.load_start = 0
        self.load_length = 0
        self.inject_regs = [0, 0]
        self.partitions = [Partition(p) for p in range(PARTITIONS)]
        self.position = 0
        self.changes = []
        self.held_words = []
        self.results = []
        self.events = []
        self.burst = None

    # STREAMS

    def vector_length(self):
        return self.veclen + 1

    def at_boundary(self):
        return self.position == 0

    def act(self, word):
        """Offer one activation word; returns the list of results it completed."""
        self.held_words.append(word)
        self.run()
        done = self.results
        self.results = []
        return done

    def weight(self, word):
        if self.load_remaining == 0:
            raise ModelError("weight word with no load running")
        count = self.load_count
        channel = count // self.load_length
        address = (self.load_start + count % self.load_length) % BANK_DEPTH
        self.banks[channel][address] = word
        self.load_count += 1
        self.load_remaining -= 1
        if self.load_remaining == 0:
            self.load_busy = False
            self.run()

    def run(self):
        while True:
            if self.at_boundary() and self.changes:
                if not self.apply_changes():
                    return
                continue
            if not self.held_words:
                return
            self.step(self.held_words.pop(0))

    def step(self, activation):
        word = self.position
        events = []
        for part in self.partitions:
            weights = []
            for pair in range(LANE_PAIRS):
                value = self.banks[part.index * LANE_PAIRS + pair][word]
                if value is None:
                    raise ModelError("bank word %d of partition %d never written" % (word, part.index))
                weights.append(value)
            part.step(word, weights, activation, events)
        self.position += 1
        if self.position == self.vector_length():
            self.position = 0
            result = 0
            for part in self.partitions:
                for pair in range(LANE_PAIRS):
                    result |= part.acc[pair] << (32 * (part.index * LANE_PAIRS + pair))
                part.vectors = (part.vectors + 1) & 0xFFFF
            self.results.append(result)
            for part in self.partitions:
                part.apply_map_request()
        self.take_events(events)

    def apply_changes(self):
        """Apply queued register changes in ring order; False while a load waits for words."""
        while self.changes:
            if self.load_remaining:
                return False
            kind, value = self.changes.pop(0)
            if kind == "ctrl":
                self.veclen = value & 0xFF
            elif kind == "load":
                self.load_start = value & 0xFF
                self.load_length = ((value >> 8) & 0xFF) + 1
                self.load_count = 0
                self.load_remaining = CHANNELS * self.load_length
                return False
            elif kind == "inject":
                self.apply_inject(*value)
        return True

    def apply_inject(self, slot, value):
        part = self.partitions[value & 7]
        injector = part.injectors[slot]
        injector.lane = (value >> 3) & 7
        injector.bit = (value >> 6) & 31
        injector.mode = (value >> 11) & 3
        injector.word = (value >> 13) & 0xFF
        if injector.mode == INJECT_IDLE:
            injector.mode = INJECT_OFF
            events = []
            part.idle_upset(injector.lane, events)
            self.take_events(events)

    # FAULT EVENTS

    def take_events(self, events):
        # Events go straight to the log. A partition's queue that overflows would lose some of them instead,
        # which only happens when faults persist in several pairs, so such runs compare totals alone, unless
        # a burst is timed (start_burst).
        self.events += events
        if self.burst is not None:
            self.burst.append(events)
            return
        for event in events:
            self.sticky_bits(event)
            if len(self.log) < LOG_DEPTH:
                self.log.append(event)
            else:
                self.count_lost()

    def sticky_bits(self, event):
        channel = event.partition * LANE_PAIRS + event.pair
        self.sticky |= 1 << event.partition
        self.irq_status |= 0x2
        if event.cls == UNCORRECTABLE:
            self.uncorrectable |= 1 << channel

    def count_lost(self):
        self.lost = min(self.lost + 1, 0xFFFF)
        self.irq_status |= 0x4

    def start_burst(self):
        """Hold the events of the next steps, which end_burst passes through the partition's queue."""
        self.burst = []

    def end_burst(self, period=REEXEC_PERIOD, depth=EVENT_QUEUE_DEPTH):
        """Pass the held events through their partition's queue, each step's events period cycles after the
        last step's, and return the events logged, each with the mask of the fields that do not depend on
        when the top first sees the queue (any latency up to a take spacing).

        Only the steps that logged count: the burst must be one partition's run of steps that each log."""
        steps = [events for events in self.burst if events]
        self.burst = None
        arrivals = [(period * index, event) for index, events in enumerate(steps) for event in events]
        if len({event.partition for _, event in arrivals}) > 1:
            raise ModelError("a timed burst of events from several partitions")
        outcomes = [queue_outcome(arrivals, depth, latency) for latency in range(1, TAKE_SPACING)]
        if len({len(lost) for _, lost in outcomes}) != 1:
            raise ModelError("the events lost in the burst depend on the latency of the top's take")
        taken, lost = outcomes[0]
        logged = []
        for position, event in enumerate(taken):
            mask = event.mask()
            for other, _ in outcomes[1:]:
                mask &= ~(event.value() ^ other[position].value())
            logged.append((event, mask))
        for event in lost:
            self.sticky_bits(event)
            self.count_lost()
        for event, mask in logged:
            self.sticky_bits(event)
            if len(self.log) < LOG_DEPTH:
                event.loose = ~mask & MASK32
                self.log.append(event)
            else:
                self.count_lost()
        return [event for event, _ in logged], lost

    def fault_irq(self):
        status = self.irq_status | (1 if self.uncorrectable else 0)
        return 1 if status & self.irq_enable else 0

    def idle(self):
        return self.at_boundary() and not self.changes and not self.load_busy and not self.held_words

    # REGISTER RING

    def mapped(self, address):
        return address <= REG_INJECT1 or REG_LANE_MAP <= address < REG_LANE_MAP + PARTITIONS

    def write(self, address, data):
        """Ring write; returns (status, response data)."""
        data &= MASK32
        if not self.mapped(address):
            return RING_BAD_ADDRESS, 0
        if address == REG_CTRL:
            self.ctrl = data & 0xFF
            self.queue_change("ctrl", self.ctrl)
        elif address == REG_IRQ_ENABLE:
            self.irq_enable = data & 0x7
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~(data & 0x6)
        elif address == REG_UNCORRECTABLE:
            self.uncorrectable &= ~(data & CHANNEL_MASK)
        elif address == REG_FAULT_STICKY:
            self.sticky &= ~(data & 0xFF)
        elif address == REG_FAULT_LOST:
            self.lost = 0
        elif address == REG_WEIGHT_LOAD:
            if not self.load_busy:
                self.weight_load = data & 0xFFFF
                self.load_busy = True
                self.changes.append(("load", self.weight_load))
        elif address in (REG_INJECT0, REG_INJECT1):
            slot = address - REG_INJECT0
            self.inject_regs[slot] = data & 0x1FFFFF
            self.queue_change("inject", (slot, self.inject_regs[slot]))
        elif REG_LANE_MAP <= address < REG_LANE_MAP + PARTITIONS:
            part = self.partitions[address - REG_LANE_MAP]
            part.map_request = data & MAP_MASK
            if self.at_boundary() and not self.held_words:
                part.apply_map_request()
        self.run()
        return RING_OK, data

    def queue_change(self, kind, value):
        # A register written again while its change waits moves to the end of the queue with its new value.
        def register(change):
            return (change[0], change[1][0]) if change[0] == "inject" else change[0]
        self.changes = [change for change in self.changes if register(change) != register((kind, value))]
        self.changes.append((kind, value))

    def read(self, address):
        """Ring read; returns (status, data, mask of the bits the interface defines)."""
        if not self.mapped(address):
            return RING_BAD_ADDRESS, 0, MASK32
        mask = MASK32
        if address == REG_CTRL:
            value = self.ctrl
        elif address == REG_STATUS:
            pending = 1 if any(kind != "load" for kind, _ in self.changes) else 0
            value = (1 if self.load_busy else 0) | (pending << 1) | ((1 if self.idle() else 0) << 2)
            # An armed load that waits for its words may or may not count as a busy loader.
            if self.load_busy and self.at_boundary():
                mask &= ~0x4
        elif address == REG_IRQ_ENABLE:
            value = self.irq_enable
        elif address == REG_IRQ_STATUS:
            value = self.irq_status | (1 if self.uncorrectable else 0)
        elif address == REG_UNCORRECTABLE:
            value = self.uncorrectable
        elif address == REG_FAULT_STICKY:
            value = self.sticky
        elif address == REG_FAULT_LOST:
            value = self.lost
            self.lost = 0
        elif address == REG_FAULT_LOG:
            if self.log:
                event = self.log.pop(0)
                value, mask = event.value(), event.mask()
            else:
                value = 0
        elif address == REG_WEIGHT_LOAD:
            value = self.weight_load | ((1 << 31) if self.load_busy else 0)
        elif address in (REG_INJECT0, REG_INJECT1):
            value = self.inject_regs[address - REG_INJECT0]
            if (value >> 11) & 3 in (INJECT_ONCE, INJECT_IDLE):
                mask &= ~(3 << 11)
        else:
            part = self.partitions[address - REG_LANE_MAP]
            value = pack_map(part.map) | (sum(1 << lane for lane in part.retired) << RETIRED_SHIFT)
        return RING_OK, value, mask

