"""Host scripts for the testbench, and the timed chip events that give their expected values."""

import heapq
import math
import random

import wabash_model as m

CLK_NS = 9.433
FE_NS = 61.09
SPI_NS = 40.0
BLOCK_NS = m.SAMPLES_PER_BLOCK * FE_NS

# latencies, generous against the specification's bounds
BLOCK_DONE_LATENCY = 700.0
BOUNDARY_SLACK = 2500.0
REGISTER_LATENCY = 300.0
MEMORY_LATENCY = 500.0
DRAIN_TAIL = 3000.0
RESET_CYCLES = 64
EPOCH_SKEW = 600.0

OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_BURST_WRITE = 0x03
OP_BURST_READ = 0x04
OP_WAIT_EDGE = 0x05
OP_WAIT_NS = 0x06
OP_CHIP_RESET = 0x07
OP_ALIGN = 0x08
OP_LABEL = 0x09
OP_TIMING = 0x0A
OP_WRITE_CS = 0x0B
OP_EXPECT_IRQ = 0x0C
OP_READ_IN_RESET = 0x0E
OP_ABORT_WRITE = 0x0F
OP_ABORT_READ = 0x10
OP_FE_MARK = 0x11
OP_RESET_IN_WRITE = 0x12
OP_CORE_PERIOD = 0x13
OP_BOUNDARY = 0x14

SCRIPT_MAGIC = 0x5741425353430001

FULL = m.MASK64


class ScenarioError(Exception):
    pass


class Event:
    __slots__ = ("lo", "hi", "key", "source", "reads", "writes", "apply", "seq", "name", "dead")

    def __init__(self, lo, hi, source, reads=(), writes=(), apply=None, name="", key=None):
        self.lo = lo
        self.hi = hi
        self.key = lo if key is None else key
        self.source = source
        self.reads = tuple(reads)
        self.writes = tuple(writes)
        self.apply = apply
        self.name = name
        self.seq = 0
        self.dead = False

    def __lt__(self, other):
        return (self.key, self.seq) < (other.key, other.seq)

    def __repr__(self):
        return f"{self.name}[{self.source} {self.lo:.0f}..{self.hi:.0f}]"


def address_resource(address):
    region = (address >> 20) & 0xF
    word = address & 0xFFFFF
    if region == m.REGION_CTX:
        return ("ctx", word & 0xFF)
    if region == m.REGION_ACC:
        return ("acc", word & 0x1FF)
    if region == m.REGION_HIST:
        return ("hist", word & 0x1FF)
    if region == m.REGION_PRED:
        return ("pred", word & 0x3FF)
    if region == m.REGION_REGS:
        register = word & 0xFF
        if register in (m.REG_ACC_VALID, m.REG_ACC_STATUS, m.REG_IRQ_STATUS):
            return ("accstate",)
        return ("reg", register)
    return ("other", region)


class Command:
    def __init__(self, op, a=0, b=0, c=0, payload=None, extra=0):
        self.op = op
        self.a = a
        self.b = b
        self.c = c
        self.payload = payload if payload is not None else []
        self.extra = extra
        self.expect = None

    def words(self):
        return [(self.extra << 8) | self.op, self.a & FULL, self.b & FULL, self.c & FULL] + \
            [word & FULL for word in self.payload]


class Epoch:
    """Front-end block numbering from one restart of the front end."""

    def __init__(self, origin, stream_first=None):
        self.origin = origin
        self.stream_first = stream_first
        self.end = math.inf

    def edge_time(self, block, sample):
        return self.origin + (block * m.SAMPLES_PER_BLOCK + sample) * FE_NS


class Scenario:
    def __init__(self, name, seed, clk_ns=CLK_NS):
        self.name = name
        self.clk_ns = clk_ns
        self.expected_drops = None
        self.rng = random.Random(seed)
        self.commands = []
        self.t = 0.0
        self.cs_free = 0.0
        self.host_events = []
        self.resets = []
        self.epochs = []
        self.stream = []
        self.chip = m.Chip()
        self.chip.ctx = [None] * 256
        self.chip.acc = [None] * 512
        self.chip.hist = [None] * 512
        self.chip.pred = [None] * 1024
        self.end_time = None
        self.aiding_history = [(-math.inf, 0)]
        self.mark = 0.0
        self.boundary_schedule = False

    def aiding_at(self, time):
        value = 0
        for when, aiding in self.aiding_history:
            if when <= time:
                value = aiding
        return value

    # bench time

    def _transaction(self, clocks):
        start = max(self.t, self.cs_free)

        def rising(k):
            return start + 20.0 + SPI_NS * (k - 1)

        end = start + SPI_NS * clocks + 5.0
        self.cs_free = end + SPI_NS
        self.t = end
        return start, rising

    def _host_event(self, lo, hi, reads=(), writes=(), apply=None, name=""):
        event = Event(lo, hi, "host", reads, writes, apply, name)
        self.host_events.append(event)
        return event

    def epoch(self):
        return self.epochs[-1]

    # commands

    def core_period(self):
        """The bench checks that its core clock is the one that the expected values are for."""
        self.commands.append(Command(OP_CORE_PERIOD, round(self.clk_ns * 1000)))

    def label(self, text):
        raw = text.encode("ascii")[:24].ljust(24, b" ")
        parts = [int.from_bytes(raw[i:i + 8], "big") for i in (0, 8, 16)]
        self.commands.append(Command(OP_LABEL, *parts))

    def wait_edge(self, block, sample):
        target = self.epoch().edge_time(block, sample)
        if target < self.t - 1.0:
            raise ScenarioError(f"{self.name}: wait for block {block} sample {sample} is "
                                f"{(self.t - target) / FE_NS:.0f} samples late")
        self.t = target
        self.commands.append(Command(OP_WAIT_EDGE, block, sample))

    def wait_ns(self, ns):
        self.t += ns
        self.commands.append(Command(OP_WAIT_NS, int(ns)))

    def chip_reset(self, low_ns=200):
        """rst_n low, release, and 200 ns to the first transaction."""
        self.commands.append(Command(OP_CHIP_RESET, low_ns))
        time = self.t
        if self.epochs:
            self.epochs[-1].end = time
        self.resets.append(("chip", time, time + low_ns))
        self.aiding_history.append((time, 0))
        self.t += low_ns + 200.0
        self.cs_free = self.t
        self.mark = time + low_ns
        self.epochs.append(Epoch(time + low_ns + FE_NS))

    def align(self, stream_block, side=2):
        """Find the front end's block origin and map chip block 1 of the epoch to a stream block."""
        epoch = self.epoch()
        epoch.stream_first = stream_block
        self.commands.append(Command(OP_ALIGN, side, stream_block))
        self.t = max(self.t, self.mark + 160 * FE_NS)
        self.cs_free = self.t

    def write(self, address, data, cs_delay=None):
        if cs_delay is None:
            self.commands.append(Command(OP_WRITE, address, data))
        else:
            self.commands.append(Command(OP_WRITE_CS, address, data, cs_delay))
        _, rising = self._transaction(24)
        self._write_event(address, data, rising(24))

    def burst_write(self, address, datas):
        self.commands.append(Command(OP_BURST_WRITE, address, len(datas), payload=list(datas)))
        _, rising = self._transaction(8 + 16 * len(datas))
        for index, data in enumerate(datas):
            self._write_event((address + index) & 0xFFFFFF, data, rising(8 + 16 * (index + 1)))

    def abort_write(self, address, data0, data1, clocks):
        """Two-word write whose second word is cut after `clocks` of its 16 clocks."""
        self.commands.append(Command(OP_ABORT_WRITE, address, data0, clocks, payload=[data1]))
        _, rising = self._transaction(24 + clocks)
        self._write_event(address, data0, rising(24))

    def abort_read(self, address, clocks, mask=FULL):
        command = Command(OP_ABORT_READ, address, 0, clocks, payload=[mask])
        self.commands.append(command)
        _, rising = self._transaction(40 + clocks)
        self._read_event(address, rising(8), rising(24), command, 0, mask)

    def reset_in_write(self, address, datas, reset_clock, low_ns=100):
        """A burst write cut by rst_n after `reset_clock` - 1 clocks; the first transaction follows 200 ns on."""
        command = Command(OP_RESET_IN_WRITE, address, len(datas) | (low_ns << 32), reset_clock,
                          payload=list(datas))
        self.commands.append(command)
        start = max(self.t, self.cs_free)

        def rising(k):
            return start + 20.0 + SPI_NS * (k - 1)

        for index, data in enumerate(datas):
            clock = 8 + 16 * (index + 1)
            if clock < reset_clock:
                self._write_event((address + index) & 0xFFFFFF, data, rising(clock))
        time = rising(reset_clock - 1) + 30.0
        self.epochs[-1].end = time
        self.resets.append(("chip", time, time + low_ns))
        self.aiding_history.append((time, 0))
        self.t = time + low_ns + 200.0
        self.cs_free = self.t
        self.mark = time + low_ns
        self.epochs.append(Epoch(time + low_ns + FE_NS))

    def _write_event(self, address, data, edge):
        resource = address_resource(address)
        region = (address >> 20) & 0xF
        register = address & 0xFF
        latency = REGISTER_LATENCY if region == m.REGION_REGS else MEMORY_LATENCY
        if resource[0] == "other":
            return
        if region == m.REGION_REGS and register == m.REG_COMMIT:
            self._commit_event(edge)
            return
        if region == m.REGION_REGS and register == m.REG_RESET:
            # with CORE_RESET set the write is the core reset alone, FE_RESET included
            if data & 1:
                self._core_reset_event(edge)
            elif data & 2:
                raise ScenarioError("front-end reset in a model scenario goes through fe_reset()")
            return
        if region == m.REGION_REGS and register == m.REG_IRQ_STATUS:
            resource = ("accstate",)
        if region == m.REGION_REGS and register == m.REG_CHAN_AIDING:
            self.aiding_history.append((edge, data))

        def apply(chip, address=address, data=data):
            chip.host_write(address, data)

        self._host_event(edge, edge + latency, writes=[resource], apply=apply,
                         name=f"host write {address:06x}")

    def read_expect(self, address, value, mask=FULL):
        """A read whose value the scenario gives, for state the model does not keep."""
        command = Command(OP_READ, address, value & mask, mask)
        self.commands.append(command)
        self._transaction(40)

    def read(self, address, mask=FULL):
        command = Command(OP_READ, address, 0, mask)
        self.commands.append(command)
        _, rising = self._transaction(40)
        self._read_event(address, rising(8), rising(24), command, 0, mask)

    def burst_read(self, address, count, mask=FULL):
        command = Command(OP_BURST_READ, address, count, mask, payload=[0] * count)
        self.commands.append(command)
        _, rising = self._transaction(24 + 16 * count)
        for index in range(count):
            lo = rising(8) if index < 4 else rising(24 + 16 * (index - 4))
            self._read_event((address + index) & 0xFFFFFF, lo, rising(24 + 16 * index),
                             command, index, mask)

    def _read_event(self, address, lo, hi, command, index, mask):
        resource = address_resource(address)

        def apply(chip, address=address, command=command, index=index, mask=mask):
            value = chip.host_read(address)
            if value is None:
                raise ScenarioError(f"{self.name}: read of {address:06x} has no known value")
            if command.op in (OP_READ, OP_ABORT_READ):
                command.b = value & mask
            else:
                command.payload[index] = value & mask

        self._host_event(lo, hi + 100.0, reads=[resource], apply=apply, name=f"host read {address:06x}")

    def expect_irq(self, level):
        """irq after 500 ns, time for a write just before to cross"""
        self.commands.append(Command(OP_EXPECT_IRQ, level))
        self.t += 500.0

    def timing(self, flags, pass_cycles=0, reload_bound=0):
        self.commands.append(Command(OP_TIMING, flags, pass_cycles, reload_bound))
        self._transaction(40)
        self._transaction(24)
        self._transaction(40)

    def pass_boundary(self, passes, measure):
        """The bench times irq's last rise from the completion of its block, which had `passes`
        passes. The first call keeps it, the second prints the pass boundary from the two."""
        self.commands.append(Command(OP_BOUNDARY, passes, 1 if measure else 0))

    def read_in_reset(self, address):
        """A read whose command arrives while the core is in reset: status 0x5A, data 0."""
        self.commands.append(Command(OP_READ_IN_RESET, address))
        self.t = max(self.t, self.cs_free) + 160.0
        self._transaction(40)

    def fe_reset(self):
        """FE_RESET set and cleared by two single-word writes; the front end restarts its blocks."""
        self.commands.append(Command(OP_WRITE, m.region_address(0, m.REG_RESET), 2))
        _, rising = self._transaction(24)
        set_edge = rising(24)
        self.commands.append(Command(OP_WRITE, m.region_address(0, m.REG_RESET), 0))
        _, rising = self._transaction(24)
        clear_edge = rising(24)
        self.commands.append(Command(OP_FE_MARK))
        self.mark = self.t
        self.epoch().end = set_edge
        self.resets.append(("fe", set_edge, clear_edge + REGISTER_LATENCY))
        self.epochs.append(Epoch(clear_edge + REGISTER_LATENCY + 2 * FE_NS))

    def end(self):
        self.commands.append(Command(OP_END))
        self.end_time = self.t

    # core events

    def _commit_event(self, edge):
        self.host_events.append(Event(edge, edge + REGISTER_LATENCY, "commit", name="commit"))

    def _core_reset_event(self, edge):
        self.resets.append(("core", edge, edge + REGISTER_LATENCY + (RESET_CYCLES + 40) * self.clk_ns))
        self.aiding_history.append((edge, 0))

    # stream

    def add_stream_blocks(self, blocks):
        self.stream.extend(blocks)

    def files(self):
        script = [SCRIPT_MAGIC]
        for command in self.commands:
            script.extend(command.words())
        stream_words = [len(self.stream)]
        for block in self.stream:
            stream_words.extend(m.pack_samples(block))
        return script, stream_words


class Simulator:
    """Applies the scenario's events to the model in time order.

    Each event has a window of possible times. Two events from different sources that touch one
    resource in overlapping windows make the outcome depend on an order that the specification
    leaves free, so the scenario is refused and a command has to move.
    """

    def __init__(self, scenario):
        self.scenario = scenario
        self.chip = scenario.chip
        self.queue = []
        self.by_resource = {}
        self.sequence = 0
        self.pending_dumps = []
        self.reload_free = -math.inf
        self.reload_free_lo = -math.inf
        self.last_commit = -math.inf
        self.last_reload_cycles = 0
        self.clk_ns = scenario.clk_ns
        self.pass_ns = m.SAMPLES_PER_BLOCK * scenario.clk_ns
        # passes of a block: running, the earliest end of the running pass, the latest end of the last
        self.busy = False
        self.busy_lo = -math.inf
        self.idle_from = -math.inf
        self.dropped = []
        self.schedule = BoundarySchedule(scenario.clk_ns) if scenario.boundary_schedule else None
        self.block_state = None
        self.reloads = []

    def fail(self, text):
        raise ScenarioError(f"{self.scenario.name}: {text}")

    def add(self, event, check=True):
        self.sequence += 1
        event.seq = self.sequence
        if check:
            self.check(event)
        for resource in set(event.reads + event.writes):
            self.by_resource.setdefault(resource, []).append(event)
        heapq.heappush(self.queue, event)
        return event

    def check(self, event):
        for resource in set(event.reads + event.writes):
            for other in self.by_resource.get(resource, ()):
                if other.source == event.source or other.dead:
                    continue
                if other.lo >= event.hi or event.lo >= other.hi:
                    continue
                if resource in event.writes or resource in other.writes:
                    self.fail(f"order-dependent: {event} and {other} on {resource}")

    def reset_overlaps(self, lo, hi):
        for kind, start, stop in self.scenario.resets:
            if kind in ("core", "chip") and lo < stop and start < hi:
                return (kind, start, stop)
        return None

    def run(self):
        scenario = self.scenario
        for event in scenario.host_events:
            if event.source == "commit":
                self.add_commit(event)
            else:
                self.add(event)
        for kind, start, stop in scenario.resets:
            if kind == "fe":
                continue
            self.add(Event(start, stop, "reset", apply=self.reset_action(kind, start, stop),
                           name=f"{kind} reset", key=start), check=False)
        self.schedule_blocks()
        while self.queue:
            event = heapq.heappop(self.queue)
            if event.dead:
                continue
            if scenario.end_time is not None and event.key > scenario.end_time:
                break
            if event.apply is not None:
                event.apply(self.chip)
        expected = scenario.expected_drops
        if expected is not None and self.dropped != expected:
            self.fail(f"blocks dropped {self.dropped}, the scenario expects {expected}")

    # block schedule

    def schedule_blocks(self):
        scenario = self.scenario
        end = scenario.end_time
        for epoch in scenario.epochs:
            block = 0
            while True:
                start = epoch.edge_time(block, 0)
                last = epoch.edge_time(block, m.SAMPLES_PER_BLOCK - 1)
                if last > epoch.end or last > end:
                    break
                if not self.block_lost(start, last):
                    samples = None
                    if epoch.stream_first is not None and block >= 1:
                        index = epoch.stream_first + block - 1
                        if index < len(scenario.stream):
                            samples = scenario.stream[index]
                    lo = last - EPOCH_SKEW
                    hi = last + BLOCK_DONE_LATENCY + EPOCH_SKEW
                    event = Event(lo, hi, "seq", name=f"block {block} done",
                                  apply=self.block_done_action(lo, hi, samples, block, epoch))
                    event.reads = (("block",),)
                    self.add(event, check=False)
                block += 1

    def block_lost(self, start, last):
        """A block whose first word came before a core reset ended is never processed."""
        for kind, reset_start, reset_stop in self.scenario.resets:
            if kind == "core" and start < reset_stop + 2 * FE_NS * 16 and last > reset_start:
                return True
        return False

    def block_done_action(self, lo, hi, samples, block, epoch):
        """A block that completes while the passes of the one before still run is dropped and sets
        OVERRUN; otherwise its passes start."""
        def apply(chip):
            if self.busy:
                if self.busy_lo <= hi:
                    self.fail(f"block {block} completes at {lo:.0f} to {hi:.0f} ns, and the passes "
                              f"before it may end from {self.busy_lo:.0f} ns")
                self.dropped.append((self.scenario.epochs.index(epoch), block))
                self.add(Event(lo, hi, "seq", writes=[("accstate",)], name=f"block {block} dropped",
                               apply=lambda chip: setattr(chip, "irq_status", chip.irq_status | 2)))
                return
            if self.idle_from > lo:
                self.fail(f"block {block} completes from {lo:.0f} ns, and the passes before it may "
                          f"run until {self.idle_from:.0f} ns")
            self.busy = True
            self.busy_lo = lo
            if self.schedule is not None:
                self.block_state = self.schedule.new_block(epoch.edge_time(block, m.SAMPLES_PER_BLOCK - 1))
            self.pass_decision(0, lo, hi + 1500.0, samples, block, first=True)
        return apply

    def pass_decision(self, first_pass, lo, hi, samples, block, first=False):
        """Finds the next pass with an enabled slot, as the sequencer does at each pass start."""
        enable_resource = ("reg", m.REG_CHAN_ENABLE)

        def apply(chip):
            enable = chip.chan_enable
            for pass_index in range(first_pass, m.PASSES):
                slots = [slot for slot in m.pass_slots(pass_index) if (enable >> slot) & 1]
                if slots:
                    if samples is None:
                        self.fail(f"block {block} of bench filler would be processed "
                                  f"(slots {slots}) at {lo:.0f} ns")
                    self.start_pass(pass_index, slots, lo, hi, samples, block)
                    return
            self.finish_block(lo, hi)

        self.add(Event(lo, hi, "seq", reads=[enable_resource], apply=apply,
                       name=f"pass decision {first_pass}"), check=True)

    def start_pass(self, pass_index, slots, lo, hi, samples, block):
        if self.schedule is not None:
            self.start_scheduled_pass(pass_index, slots, lo, samples, block)
            return
        loaded = {}
        store_lo = lo + self.pass_ns
        store_hi = hi + self.pass_ns + BOUNDARY_SLACK
        self.busy_lo = store_lo
        self.release_dumps(lo, store_hi)
        hit = self.reset_overlaps(lo, store_hi)
        for slot in slots:
            resources = [("ctx", (word << 6) | slot) for word in range(3)]

            def load(chip, slot=slot):
                words = chip.load(slot)
                if any(word is None for word in words):
                    self.fail(f"slot {slot} runs in block {block} with an unknown context word")
                loaded[slot] = words

            self.add(Event(lo, hi, "lane", reads=resources, writes=resources[1:], apply=load,
                           name=f"load slot {slot}"))
        if hit is not None:
            if hit[1] > hi and hit[1] < store_lo:
                return
            self.fail(f"pass {pass_index} of block {block} meets a {hit[0]} reset at a boundary")
        self.add_stores(pass_index, slots, loaded, store_lo, store_hi, samples, block)

    def start_scheduled_pass(self, pass_index, slots, lo, samples, block):
        """A pass whose loads take their times from the boundary schedule, each with the rate word
        that the reloads around it leave."""
        schedule = self.schedule
        state = self.block_state
        if pass_index != state.next_pass:
            self.fail(f"pass {pass_index} of block {block}: the boundary schedule needs every pass to run")
        windows = schedule.boundary(state, pass_index, self.reloads)
        period = schedule.period
        store_lo = min(window[0] for window in windows.values()) + m.SAMPLES_PER_BLOCK * period
        store_hi = (max(window[1] for window in windows.values())
                    + (schedule.pass_cycles + 3 * schedule.lanes) * period + BOUNDARY_SLACK)
        if self.reset_overlaps(lo, store_hi) is not None:
            self.fail(f"pass {pass_index} of block {block} meets a reset, which the boundary schedule "
                      f"does not follow")
        self.busy_lo = store_lo
        self.release_dumps(lo, store_hi)
        loaded = {}
        for slot in slots:
            load_lo, load_hi, outcome = windows[slot - pass_index * m.LANES]
            resources = [("ctx", (word << 6) | slot) for word in range(3)]

            def load(chip, slot=slot):
                words = chip.load(slot)
                if any(word is None for word in words):
                    self.fail(f"slot {slot} runs in block {block} with an unknown context word")
                loaded[slot] = words

            self.add(Event(load_lo, load_hi, "lane", reads=resources, writes=resources[1:], apply=load,
                           name=f"load slot {slot} ({outcome} rate)"))
        self.add_stores(pass_index, slots, loaded, store_lo, store_hi, samples, block)

    def add_stores(self, pass_index, slots, loaded, store_lo, store_hi, samples, block):
        for slot in slots:
            resources = [("ctx", (word << 6) | slot) for word in (1, 2)]

            def store(chip, slot=slot):
                word0, word1, word2 = loaded[slot]
                new1, new2, dump = m.run_pass(slot, word0, word1, word2, samples)
                chip.store(slot, new1, new2)
                self.pending_dumps.append((dump, store_lo))

            self.add(Event(store_lo, store_hi, "lane", writes=resources, apply=store,
                           name=f"store slot {slot}", key=store_lo))
        self.add(Event(store_lo, store_hi, "seq", name="pass end", key=store_lo + 0.5,
                       apply=lambda chip: self.pass_decision(pass_index + 1, store_lo, store_hi,
                                                             samples, block)), check=False)

    def release_dumps(self, next_lo, next_hi):
        """Dumps of the finished pass drain during the next one."""
        dumps = self.pending_dumps
        self.pending_dumps = []
        for dump, lo in dumps:
            self.add_accumulate(dump, lo, next_hi)

    def add_accumulate(self, dump, lo, hi):
        slot = dump.slot
        resources = [("acc", (bank << 8) | (slot << 2) | tap) for bank in (0, 1) for tap in range(3)]
        # a dump writes one history word; an ms count written out of range gives no known word
        indices = range(8) if dump.ms_start > 19 else [dump.ms_start // 4]
        resources += [("hist", (index << 6) | slot) for index in indices]
        reads = [("pred", dump.epoch_a), ("pred", dump.epoch_b), ("reg", m.REG_ACC_CONFIG)]
        hit = self.reset_overlaps(lo, hi)

        def apply(chip, dump=dump):
            if chip.pred[dump.epoch_a] is None or chip.pred[dump.epoch_b] is None:
                self.fail(f"slot {dump.slot} dump uses unknown prediction words "
                          f"{dump.epoch_a}, {dump.epoch_b}")
            index = ((dump.ms_start // 4) << 6) | dump.slot
            if dump.ms_start > 19:
                # the specification gives no history slot for an ms count written out of range
                chip.hist[index] = 0
                chip.accumulate(dump)
                chip.hist[index] = None
                return
            if chip.hist[index] is None:
                self.fail(f"slot {dump.slot} history word {dump.ms_start // 4} is not preset")
            chip.accumulate(dump)

        if hit is not None:
            def unknown(chip, dump=dump):
                for bank in (0, 1):
                    for tap in range(3):
                        chip.acc[(bank << 8) | (dump.slot << 2) | tap] = None
                chip.hist[((dump.ms_start // 4) << 6) | dump.slot] = None
            self.add(Event(lo, hi, "accum", writes=resources, apply=unknown,
                           name=f"dump slot {slot} cut by reset"))
            return
        self.add(Event(lo, hi, "accum", reads=reads, writes=resources, apply=apply,
                       name=f"dump slot {slot}"))

    def finish_block(self, lo, hi):
        self.busy = False
        self.idle_from = hi + DRAIN_TAIL
        dumps = self.pending_dumps
        self.pending_dumps = []
        last_hi = hi
        for dump, store_lo in dumps:
            self.add_accumulate(dump, store_lo, hi + DRAIN_TAIL)
            last_hi = hi + DRAIN_TAIL
        swap_lo = lo
        swap_hi = last_hi + 1000.0
        if self.reset_overlaps(swap_lo, swap_hi):
            return
        reads = [("reg", m.REG_CONTROL), ("reg", m.REG_ACC_CONFIG)]
        self.add(Event(swap_lo, swap_hi, "accum", reads=reads, writes=[("accstate",)],
                       apply=lambda chip: chip.block_accumulated(), name="block accumulated",
                       key=swap_hi))

    # reloads and resets

    def add_commit(self, commit):
        """Commits cross the same path, so the gap between two of them is the SPI gap."""
        schedule = self.schedule
        gap = commit.lo - self.last_commit
        overrun = schedule is None and gap + 40.0 < self.last_reload_cycles * self.clk_ns
        if not overrun and gap < (self.last_reload_cycles + 60) * self.clk_ns + REGISTER_LATENCY:
            self.fail(f"commit at {commit.lo:.0f} ns may or may not meet the reload before it")
        lo = max(commit.lo, self.reload_free_lo)
        hi = max(commit.hi, self.reload_free)
        if schedule is not None:
            lo, hi = schedule.arrival(commit.lo)
        if overrun:
            self.add(Event(commit.lo, commit.hi, "reload", writes=[("accstate",)],
                           apply=lambda chip: setattr(chip, "irq_status", chip.irq_status | 8),
                           name="commit overrun"))
        registers = [("reg", register) for register in
                     (m.REG_VEL_XY, m.REG_VEL_Z_DRIFT, m.REG_RATE_BASE, m.REG_RATE_SCALE,
                      m.REG_CHAN_AIDING)]
        state = {}
        aided = [slot for slot in range(64) if (self.scenario_aiding_hint(commit) >> slot) & 1]

        def start(chip):
            state["aided"] = [slot for slot in range(64) if (chip.chan_aiding >> slot) & 1]
            if state["aided"] != aided:
                self.fail(f"CHAN_AIDING at the commit at {commit.lo:.0f} ns differs from the hint")
            state["velocity"] = (m.signed(chip.vel_xy, 24), m.signed(chip.vel_xy >> 32, 24),
                                 m.signed(chip.vel_z_drift, 24))
            state["drift"] = m.signed(chip.vel_z_drift >> 32, 32)

        self.add(Event(lo, hi, "reload", reads=registers, apply=start, name="reload start"))
        for index, slot in enumerate(aided):
            slot_lo = lo + 2 * index * self.clk_ns
            slot_hi = hi + (2 * index + 60) * self.clk_ns
            if schedule is not None:
                slot_lo, slot_hi = schedule.write((lo, hi), index)

            def write(chip, slot=slot):
                geometry = chip.ctx[(3 << 6) | slot]
                if geometry is None:
                    self.fail(f"reload reads unknown geometry of slot {slot}")
                carrier_base = chip.rate_base & m.MASK32
                code_base = chip.rate_base >> 32
                carrier_scale = m.signed(chip.rate_scale, 24)
                code_scale = m.signed(chip.rate_scale >> 32, 24)
                chip.ctx[slot] = m.projection(state["velocity"], state["drift"], geometry,
                                              carrier_base, code_base, carrier_scale, code_scale)

            reads = [("ctx", (3 << 6) | slot), ("reg", m.REG_RATE_BASE), ("reg", m.REG_RATE_SCALE)]
            self.add(Event(slot_lo, slot_hi, "reload", reads=reads, writes=[("ctx", slot)], apply=write,
                           name=f"reload slot {slot}"))
        self.reload_free = hi + (2 * len(aided) + 60) * self.clk_ns
        self.reload_free_lo = lo + 2 * len(aided) * self.clk_ns
        self.last_commit = commit.lo
        self.last_reload_cycles = 2 * len(aided)
        if schedule is not None:
            self.reloads.append(Reload((lo, hi), aided))

    def scenario_aiding_hint(self, commit):
        return self.scenario.aiding_at(commit.lo)

    def reset_action(self, kind, start, stop):
        def apply(chip):
            chip.core_reset()
            for event in self.queue:
                if event.reads == (("block",),) and event.lo > stop:
                    continue
                if event.source in ("lane", "seq", "accum") and event.key > start and not event.dead:
                    if event.lo < stop and event.source == "lane":
                        self.fail(f"{kind} reset at {start:.0f} ns meets {event}")
                    if event.source == "accum" and event.lo < start:
                        continue
                    event.dead = True
            self.pending_dumps = []
            self.busy = False
            self.idle_from = stop
        return apply


# Pass boundary schedule

# The bench's clock toggles every half period, rounded to its 1 ps time step
def bench_period(clk_ns):
    return 2 * ((round(clk_ns * 1000) + 1) // 2) / 1000.0


# Cycles of the design's boundary sequence, counted in the core clock edges that register each step.
# A block completes two front-end edges after its last sample is captured, through the two-flop
# synchronizer. The first word-0 load of a block follows its completion by 5 cycles. A pass with
# stores before it starts 16,368 + 5 x LANES + 22 cycles after the one before (plan, Schedule). The
# lanes load word 0 farthest lane first, one a cycle, then words 1 and 2 the same way, and the stores
# start at most 2 x LANES + 10 cycles before the first load. A commit's reload starts 5 cycles after
# the first core edge that follows the last clock of its SPI word. It reads ahead for 8 cycles, in
# which it may leave the port free for up to two loads, writes the rate word of its n-th aided slot
# 2n + 8 cycles after its start at the latest, and may leave up to four cycles free between its last
# writes.
FIRST_LOAD_CYCLES = 5
BOUNDARY_EXTRA_CYCLES = 22
COMMIT_CYCLES = 5
READ_AHEAD_CYCLES = 8
READ_AHEAD_FREE = 2
TAIL_FREE = 4


class Reload:
    def __init__(self, arrival, aided):
        self.arrival = arrival
        self.aided = list(aided)


class BlockState:
    def __init__(self, done):
        self.done = done
        self.delay = [0, 0]
        self.next_pass = 0


class BoundarySchedule:
    """Windows, in bench time, of the lanes' word-0 loads at each pass start of a block and of a
    reload's rate writes. Each window spans the cycles that the clock phases leave open, and a
    reload that meets a boundary moves every later window by its length."""

    def __init__(self, clk_ns, lanes=None):
        self.lanes = m.LANES if lanes is None else lanes
        self.period = bench_period(clk_ns)
        self.pass_cycles = m.SAMPLES_PER_BLOCK + 5 * self.lanes + BOUNDARY_EXTRA_CYCLES

    def new_block(self, last_edge):
        start = last_edge + 2 * FE_NS + 2 * self.period
        return BlockState((start, start + self.period))

    def first_load(self, state, pass_index):
        cycles = FIRST_LOAD_CYCLES + pass_index * self.pass_cycles
        return (state.done[0] + (cycles + state.delay[0]) * self.period,
                state.done[1] + (cycles + state.delay[1]) * self.period)

    def load_window(self, state, pass_index, lane):
        first = self.first_load(state, pass_index)
        position = self.lanes - 1 - lane
        return first[0] + position * self.period, first[1] + position * self.period

    def activity(self, state, pass_index):
        """From the first store to the last load of a boundary"""
        first = self.first_load(state, pass_index)
        lead = 0 if pass_index == 0 else 2 * self.lanes + 10
        return first[0] - lead * self.period, first[1] + (3 * self.lanes - 1) * self.period

    def arrival(self, edge):
        """The cycle in which a commit whose SPI word ends at `edge` starts its reload"""
        return edge + COMMIT_CYCLES * self.period, edge + (COMMIT_CYCLES + 1) * self.period

    def write(self, arrival, index):
        return arrival[0] + (2 * index + 1) * self.period, arrival[1] + (2 * index + 8) * self.period

    def reload_end(self, reload):
        return reload.arrival[1] + (2 * len(reload.aided) + 6) * self.period

    def boundary(self, state, pass_index, reloads):
        """Each lane's word-0 load window and rate: 'old' for a load before the reload's start, 'new'
        for one that waits until the reload has written the lane's slot, 'free' where the order is
        not fixed. Adds the boundary's delay to the block."""
        period = self.period
        lanes = self.lanes
        windows = {}
        for lane in range(lanes):
            lo, hi = self.load_window(state, pass_index, lane)
            windows[lane] = (lo, hi, "old")
        low, high = self.activity(state, pass_index)
        for reload in reloads:
            end = self.reload_end(reload)
            start_lo, start_hi = reload.arrival
            if start_lo > high or end < low:
                continue
            count = len(reload.aided)
            waiting = 0
            for position in range(lanes):
                lane = lanes - 1 - position
                lo, hi, outcome = windows[lane]
                if hi <= start_lo:
                    continue
                late = max(hi, end) + (3 * lanes + 8) * period
                blocked = lo > start_hi
                in_read_ahead = lo <= start_hi + READ_AHEAD_CYCLES * period
                if blocked and (waiting >= READ_AHEAD_FREE or not in_read_ahead):
                    windows[lane] = (max(lo, start_lo + (2 * count - 3) * period), late, "new")
                else:
                    windows[lane] = (lo, late, "free")
                if blocked and in_read_ahead:
                    waiting += 1
            # Words that the reload's free cycles cannot all take keep the boundary waiting to its end
            first = self.first_load(state, pass_index)
            remaining = int((first[0] + (3 * lanes - 1) * period - start_hi) / period) + 1
            if start_lo >= low and remaining > READ_AHEAD_FREE + TAIL_FREE:
                state.delay[0] += 2 * count
            state.delay[1] += 2 * count + 8
        state.next_pass = pass_index + 1
        return windows
