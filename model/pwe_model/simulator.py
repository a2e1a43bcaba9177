# Event model of the network direction

import hashlib
import heapq
import math
from collections import deque

from . import constants as c
from .frames import (delivered_bytes, end_reason, frame_ns, mac_bytes, stream_frame, stream_number,
                     walk_header)
from .records import BRING_UP_RECORDS, RecordError
from .returns import ReturnDirection
from .timing import Timing
from .trace import TraceCapture, parse_commands

ACCEPT = "accept"
DUPLICATE = "duplicate"
LATE = "late"
OUT_OF_WINDOW = "out of window"
SEQUENCE_ERROR = "sequence error"
DISABLED = "disabled"
RETRY = "retry"
MAINTENANCE = "maintenance"

# alloc_outcome_e, as allocation and verdict trace records carry it
OUTCOME_CODE = {ACCEPT: 0, DUPLICATE: 1, LATE: 2, OUT_OF_WINDOW: 3, SEQUENCE_ERROR: 4,
                DISABLED: 5, RETRY: 6, MAINTENANCE: 7}

WORD_NS = 4 * c.BYTE_NS

DROP_COUNTER = {
    DUPLICATE: c.CTX_DUPLICATE,
    LATE: c.CTX_LATE,
    OUT_OF_WINDOW: c.CTX_OUT_OF_WINDOW,
    SEQUENCE_ERROR: c.CTX_SEQUENCE_ERROR,
}


class ModelError(Exception):
    pass


class Packet:
    __slots__ = ("ident", "line", "port", "start", "frame", "badfcs", "rxer", "last_in",
                 "end", "cut", "stored", "mac_error", "abort_length", "walk", "context", "slot", "sequence",
                 "first_retry", "good", "length",
                 "payload", "commit_time", "release_time", "disposition", "lap", "drain_from",
                 "drop", "started", "flushed", "preamble", "end_counter", "release")

    def __init__(self, ident, line, port, start, frame, badfcs=False, rxer=False, preamble=""):
        self.ident = ident
        self.preamble = preamble
        self.end_counter = None
        self.line = line
        self.port = port
        self.start = start
        self.frame = frame
        self.badfcs = badfcs
        self.rxer = rxer
        self.last_in = start + (c.PREAMBLE_BYTES + len(frame) + c.FCS_BYTES) * c.BYTE_NS
        self.end = self.last_in
        self.cut = False
        self.stored = min(len(frame), c.MAX_FRAME_BYTES)
        self.abort_length = 0
        self.walk = None
        self.context = None
        self.slot = None
        self.first_retry = None
        self.good = False
        self.length = 0
        self.payload = b""
        self.disposition = None
        self.lap = False
        self.drain_from = None
        self.mac_error = False
        self.drop = None
        self.started = False
        self.flushed = False
        self.release = False

    @property
    def length_error(self):
        n = len(self.frame) + c.FCS_BYTES
        return self.rxer or n < c.MIN_FRAME_BYTES or n > c.MAX_FRAME_BYTES

    @property
    def sfd(self):
        return self.start + c.PREAMBLE_BYTES * c.BYTE_NS

    def arrived(self, count):
        """time by which the first count bytes are in"""
        return self.start + (c.PREAMBLE_BYTES + count) * c.BYTE_NS


class Context:
    def __init__(self, index):
        self.index = index
        self.config = 0
        self.timers = 0
        self.ret = 0
        self.enabled = False
        self.configured = False
        self.expected = 0
        self.head = 0
        self.tail = 0
        self.state = [c.EMPTY] * c.SLOTS
        self.lap = [False] * c.SLOTS
        self.packet = [None] * c.SLOTS
        self.commit_time = [0.0] * c.SLOTS
        self.synchronized = False
        self.first_pending = None
        self.first_sequence = 0
        self.lap_pending = False
        self.loss_armed = False
        self.loss_start = 0.0
        self.hold_failed = False
        self.bad_run = 0
        self.resync_armed = False
        self.counters = [0] * c.CTX_COUNTERS
        self.scan_generation = 0

    @property
    def sequenced(self):
        return bool(self.config >> 1 & 1)

    @property
    def control_word(self):
        return bool(self.config >> 2 & 1)

    @property
    def port(self):
        return self.config >> 4 & 3

    @property
    def resync_threshold(self):
        return self.config >> 8 & 0xFF

    @property
    def jitter(self):
        return self.timers & 0xFFFF

    @property
    def loss_wait(self):
        return self.timers >> 16 & 0xFFFF

    def all_empty(self):
        return all(state == c.EMPTY for state in self.state)

    def slot_at(self, distance):
        return (self.head + distance) % c.SLOTS

    def status(self):
        drained = self.all_empty()
        return (int(self.enabled) | int(drained) << 1 | int(self.synchronized) << 2
                | self.head << 4 | (self.expected & 0xFFFF) << 16)


def clear_phase(window, end_min, end_max):
    """whether an access window lies in a clear whose end lies in the bounds"""
    earliest, latest = window
    if latest < end_min:
        return "during"
    if earliest > end_max:
        return "after"
    return "ambiguous"


def context_table_address(address):
    """context registers and context counters"""
    return (c.REG_CONTEXT <= address < c.REG_CONTEXT + 16 * c.CONTEXTS
            or c.REG_CONTEXT_COUNTERS <= address < c.REG_CONTEXT_COUNTERS + 32 * c.CONTEXTS)


def engine_address(address):
    """CTX_CONFIG, CTX_TIMERS and CTX_STATUS, which wait for a free engine cycle"""
    return (c.REG_CONTEXT <= address < c.REG_CONTEXT + 16 * c.CONTEXTS
            and (address - c.REG_CONTEXT) % 16 != 8)


def bring_up_address(address):
    """memory maintenance, memory test, SRAM phase and receive delay registers"""
    return (c.REG_MEM_CONTROL <= address <= c.REG_SRAM_PHASE
            or c.REG_RX_DELAY <= address < c.REG_RX_DELAY + 4 * c.MAC_PORTS
            or c.REG_MEM_TEST_STATUS <= address < c.REG_MEM_TEST_RESULTS_END)


def map_address(address):
    return c.REG_VLAN_MAP <= address < c.REG_VLAN_MAP + 16384 * c.ATT_PORTS


def next_sequence(sequence, step=1):
    return (sequence - 1 + step) % c.SEQUENCE_SPAN + 1


def distance(sequence, expected):
    if sequence >= expected:
        return sequence - expected
    return sequence - expected + c.SEQUENCE_SPAN


class Entry:
    """release entry, and the frame its egress reader holds"""

    __slots__ = ("packet", "context", "slot", "released", "jitter", "prompt", "ready", "words")

    def __init__(self, packet, context, slot, released, jitter, prompt):
        self.packet = packet
        self.words = -(-len(packet.payload) // 4)
        self.context = context
        self.slot = slot
        self.released = released
        self.jitter = jitter
        self.prompt = prompt
        self.ready = None


class Transmit:
    def __init__(self, port, capacity):
        self.port = port
        self.capacity = capacity
        self.queue = deque()
        self.held = deque()
        self.fetching = None
        self.taking = False
        self.next_take = 0.0
        self.free = 0.0
        self.read_free = 0.0
        self.on_wire_until = 0.0
        self.wire_words = 0
        self.wire_first = 0.0

    def wire_remaining(self, time):
        """words of the frame on the wire still in the transmit FIFO"""
        sent = max(0.0, (time - self.wire_first) / WORD_NS)
        return max(0.0, self.wire_words - sent)

    def occupancy(self, time):
        return sum(entry.words for entry in self.held) + self.wire_remaining(time)


class Receive:
    def __init__(self, mac):
        self.mac = mac
        self.fifo = deque()
        self.busy = None
        self.free = 0.0
        self.drained = 0.0
        self.waiting_walk = deque()
        self.reset_until = None
        self.register_reset = False
        self.clock_lost = False
        self.clock_stopped = False
        self.released_at = None
        self.stops = []
        self.sources = []


class Result:
    def __init__(self):
        self.frames = {port: [] for port in range(c.ATT_PORTS)}
        self.digests = {}
        self.counters = []
        self.reads = []
        self.dispositions = {}
        self.unsupported = []
        self.latency_limit = None
        self.last_activity = 0.0
        self.end = None
        self.net_frames = {port: [] for port in range(c.NET_PORTS)}
        self.net_digests = {}
        self.overload = {}
        self.overload_sent = {}
        self.observed_counters = []
        self.trace_responses = []
        self.trace_window = []
        self.trace_held = []
        self.trace_signature = None


class Simulator:
    def __init__(self, records, timing=None, keep_frames=True, trace=None):
        self.records = records
        self.timing = timing or Timing()
        self.keep_frames = keep_frames
        self.trace = trace
        self.queue = []
        self.order = 0
        self.now = 0.0
        self.contexts = [Context(index) for index in range(c.CONTEXTS)]
        self.mac_counters = [[0] * c.MAC_COUNTERS for _ in range(c.MAC_PORTS)]
        self.class_counters = [[0] * c.CLS_COUNTERS for _ in range(c.NET_PORTS)]
        self.credits = [c.RELEASE_CREDITS] * c.ATT_PORTS
        self.waiting = [set() for _ in range(c.ATT_PORTS)]
        capacity = self.timing.draw("hold")
        self.transmit = [Transmit(port, capacity) for port in range(c.ATT_PORTS)]
        self.receive = [Receive(mac) for mac in range(c.MAC_PORTS)]
        self.registers = {c.REG_PHY_RESET: 3}
        self.irq_status = 0
        self.table_refused = 0
        self.last_commit = 0.0
        self.result = Result()
        self.hashes = {}
        self.hash_counts = {}
        self.returns = ReturnDirection(self)
        self.network_ports = set()
        self.capture = TraceCapture(self)
        self.origin = 0.0
        self.core_resets = []
        self.maintenance = False
        self.maintenance_held = set()
        self.maintenance_late = set()
        self.maintenance_windows = []
        self.swept_macs = set()

    # event queue

    def at(self, time, action, *arguments):
        self.order += 1
        heapq.heappush(self.queue, (time, self.order, action, arguments))

    def unsupported(self, text):
        self.result.unsupported.append(f"{self.now:.0f} ns: {text}")

    def model_error(self, text):
        return ModelError(text)

    def log(self, text):
        if self.trace:
            self.trace(f"{self.now:10.1f} {text}")

    # tick arithmetic

    def tick(self, time):
        return int(math.floor((time - self.origin + self.timing.tick_phase) / c.TICK_NS))

    def step(self, time):
        """release timer value at a time, without wrap"""
        shifted = time - self.origin + self.timing.tick_phase
        tick = math.floor(shifted / c.TICK_NS)
        cycle = math.floor((shifted - tick * c.TICK_NS) / c.CORE_CYCLE_NS)
        return tick * c.TIMER_STEPS + cycle * c.TIMER_STEPS // c.CYCLES_PER_TICK

    def step_start(self, step):
        tick, fraction = divmod(step, c.TIMER_STEPS)
        cycle = -(-fraction * c.CYCLES_PER_TICK // c.TIMER_STEPS)
        return tick * c.TICK_NS + cycle * c.CORE_CYCLE_NS - self.timing.tick_phase + self.origin

    def elapsed_steps(self, now, since):
        return self.step(now) - self.step(since)

    def due_time(self, commit_time, delay):
        """first time at which more than delay microseconds have passed"""
        return self.step_start(self.step(commit_time) + delay * c.TIMER_STEPS + 1)

    # setup

    def prepare(self):
        host_free = 0.0
        label_base = 0
        mac_high = [0] * c.NET_PORTS
        mac_low = [0] * c.NET_PORTS
        ends = [record for record in self.records if record.kind == "end"]
        if len(ends) != 1:
            raise ModelError("the stimulus needs exactly one end record")
        self.result.end = ends[0].time
        resets = 0
        reset_set = [None] * c.NET_PORTS
        host_frames = []
        host_unknown = None
        for record in self.records:
            if record.kind == "board_reset":
                release = record.time + record.duration
                self.core_resets.append((record.time, release))
                self.at(record.time, self.core_reset, release)
        for record in self.records:
            if record.kind == "write" and record.release:
                # The chip select falls in the first core cycle after the
                # board reset, while the slave still takes it as active
                # from its reset, so the frame is ignored.
                window = [release for begin, release in self.core_resets
                          if begin <= record.time < release]
                if not window or record.time < host_free:
                    raise ModelError(f"line {record.line}: release write outside a board reset")
                start = window[0] + c.CORE_RELEASE_MAX_NS
                host_free = start + c.SPI_WRITE_BITS * c.SPI_BIT_NS + c.SPI_GAP_NS
                continue
            if record.kind in BRING_UP_RECORDS:
                host_free, host_unknown = self.bring_up_record(record, host_free, host_unknown)
                continue
            if record.kind in ("write", "read"):
                if host_unknown is not None:
                    self.unsupported(f"line {record.line}: host access after the {host_unknown} "
                                     "without a barrier, whose end the model cannot time")
                start = max(record.time, host_free)
                bits = c.SPI_WRITE_BITS if record.kind == "write" else c.SPI_READ_BITS
                host_free = start + bits * c.SPI_BIT_NS + c.SPI_GAP_NS
                host_frames.append((start, start + bits * c.SPI_BIT_NS, record))
                kind = "config" if engine_address(record.address) else "host"
                low, high = c.BOUNDS[kind]
                if record.kind == "write":
                    effect = start + bits * c.SPI_BIT_NS + self.timing.draw(kind)
                    window = (start + bits * c.SPI_BIT_NS + low, start + bits * c.SPI_BIT_NS + high)
                    phase = self.write_clear_phase(record.address, window)
                    if phase == "ambiguous":
                        self.unsupported(f"line {record.line}: write of {record.address:#08x} "
                                         "may meet the end of a clear after reset")
                    if phase == "during":
                        self.at(effect, self.refuse_write, record.address)
                        self.result.last_activity = max(self.result.last_activity, host_free)
                        continue
                    if record.address == c.REG_MEM_CONTROL:
                        self.maintenance_windows.append(window)
                    if c.REG_TRACE_COMMAND <= record.address < c.REG_TRACE_END:
                        self.capture.used = True
                        self.at(effect, self.trace_write, record.address, record.data,
                                *window)
                    else:
                        self.at(effect, self.host_write, record.address, record.data)
                    self.returns.write_windows.append((window, record.address, record.data))
                    if record.address == c.REG_PORT_RESET:
                        for port in range(c.NET_PORTS):
                            bit = 1 << (8 + port)
                            if record.data & bit and not resets & bit:
                                reset_set[port] = window
                            elif resets & bit and not record.data & bit:
                                self.returns.net_reset_windows[port].append(
                                    (reset_set[port], (window[0], window[1] + c.RESET_END_MAX_NS)))
                        resets = record.data
                    if record.address == c.REG_LABEL_BASE:
                        label_base = record.data & 0xFFFFF
                    for port in range(c.NET_PORTS):
                        if record.address == c.REG_PORT_MAC + 16 * port:
                            mac_high[port] = record.data
                        if record.address == c.REG_PORT_MAC + 16 * port + 4:
                            mac_low[port] = record.data
                else:
                    # Take every read at the request that the slave issues after
                    # the last address bit, 8 SCK periods ahead of the dummy byte.
                    requested = start + c.SPI_READ_REQUEST_BITS * c.SPI_BIT_NS
                    sample = requested + self.timing.draw(kind)
                    self.returns.read_windows.append(
                        ((requested + low, requested + high), record.address))
                    self.result.reads.append([record.address, None])
                    request = (start + c.SPI_READ_REQUEST_BITS * c.SPI_BIT_NS + low,
                               start + c.SPI_READ_SAMPLE_BITS * c.SPI_BIT_NS + high)
                    context_end, map_end = self.clear_ends(request[0])
                    phases = (clear_phase(request, *context_end), clear_phase(request, *map_end))
                    self.at(sample, self.host_read, len(self.result.reads) - 1, record.address,
                            phases)
                self.result.last_activity = max(self.result.last_activity, host_free)
            elif record.kind == "net":
                self.network_ports.add(record.port)
                packet = Packet(f"L{record.line}", record.line, record.port, record.time,
                                record.frame, record.badfcs, record.rxer, record.preamble)
                packet.release = record.release
                self.receive[record.port].sources.append(iter([packet]))
            elif record.kind == "stream":
                self.network_ports.add(record.port)
                destination = mac_bytes(mac_high[record.port], mac_low[record.port])
                self.receive[record.port].sources.append(
                    self.stream_packets(record, destination, label_base))
            elif record.kind == "att":
                self.returns.add(record)
            elif record.kind == "att_stream":
                self.returns.add_stream(record)
            elif record.kind == "clock_stop":
                self.at(record.time, self.clock_stop, record.port, record.duration)
            elif record.kind == "drift":
                pass
            elif record.kind == "board_reset":
                pass
            elif record.kind == "usb":
                self.capture.used = True
                earliest = record.time + c.USB_COMMAND_MIN_NS
                latest = record.time + c.USB_COMMAND_MAX_NS
                self.at((earliest + latest) / 2, self.usb_bytes, record.frame, earliest, latest)
        self.check_host_resets(host_frames)
        self.returns.prepare()
        for port in range(c.NET_PORTS):
            if reset_set[port] is not None and resets >> (8 + port) & 1:
                self.returns.net_reset_windows[port].append(
                    (reset_set[port], (self.result.end, self.result.end)))
            sources = self.receive[port].sources
            merged = heapq.merge(*sources, key=lambda packet: packet.start) if sources else iter(())
            self.receive[port].sources = merged
            self.next_frame(port, None)

    def bring_up_record(self, record, host_free, host_unknown):
        """host bus time of a testbench procedure, and the counters it makes unpredictable"""
        if record.kind == "barrier":
            return max(host_free, record.time), None
        if record.kind == "check_read":
            start = max(record.time, host_free)
            return start + c.SPI_READ_BITS * c.SPI_BIT_NS + c.SPI_GAP_NS, host_unknown
        if record.kind in ("poll", "phase_sweep", "delay_sweep"):
            if record.kind == "delay_sweep":
                self.swept_macs.add(record.port)
            start = max(record.time, host_free)
            return start + c.SPI_READ_BITS * c.SPI_BIT_NS + c.SPI_GAP_NS, record.kind
        return host_free, host_unknown

    def stream_packets(self, record, destination, label_base):
        wire = (c.PREAMBLE_BYTES + record.length + c.GAP_BYTES) * c.BYTE_NS
        for index in range(record.count):
            context = record.context_first + index % record.context_count
            number = stream_number(index // record.context_count, record.period, record.port)
            sequence = number % c.SEQUENCE_SPAN + 1
            pair = record.pair and index % record.pair == 0
            frame = stream_frame(destination, label_base, record.port, context, sequence,
                                 record.length, index if pair else None)
            yield Packet(f"L{record.line}#{index}", record.line, record.port,
                         record.time + index * wire, frame)

    def next_frame(self, port, previous):
        packet = next(self.receive[port].sources, None)
        if packet is None:
            return
        if previous is not None:
            earliest = previous.last_in + c.GAP_BYTES * c.BYTE_NS
            if packet.start < earliest - 1e-6:
                raise ModelError(f"line {packet.line}: frame on port {port} starts at "
                                 f"{packet.start:.0f} ns, before the gap after line "
                                 f"{previous.line} ends at {earliest:.0f} ns")
        self.at(packet.sfd, self.frame_start, packet)

    # run

    def run(self):
        self.prepare()
        while self.queue:
            time, _, action, arguments = heapq.heappop(self.queue)
            self.now = time
            action(*arguments)
        self.finish()
        return self.result

    def activity(self, time):
        if time > self.result.last_activity:
            self.result.last_activity = time

    # host registers

    def clear_ends(self, time):
        """bounds of the ends of the context and map clears after the last reset before time"""
        releases = [release for begin, release in self.core_resets if begin <= time]
        if not releases:
            return ((c.CONTEXT_CLEAR_MIN_NS, c.CONTEXT_CLEAR_MAX_NS),
                    (c.MAP_CLEAR_MIN_NS, c.MAP_CLEAR_MAX_NS))
        release = max(releases)
        return ((release + c.BOARD_CONTEXT_CLEAR_MIN_NS, release + c.BOARD_CONTEXT_CLEAR_MAX_NS),
                (release + c.BOARD_MAP_CLEAR_MIN_NS, release + c.BOARD_MAP_CLEAR_MAX_NS))

    def write_clear_phase(self, address, window):
        """where a write falls against the clear that refuses it, None if none does"""
        context_end, map_end = self.clear_ends(window[0])
        if context_table_address(address) and (address - c.REG_CONTEXT) % 16 != 12:
            return clear_phase(window, *context_end)
        if c.REG_RETURN <= address < c.REG_RETURN + 8 * c.CONTEXTS:
            return clear_phase(window, *context_end)
        if map_address(address):
            return clear_phase(window, *map_end)
        return None

    def refuse_write(self, address):
        self.log(f"write {address:#08x} refused in a clear after reset")
        self.table_refused |= c.TABLE_MAP_REFUSED if map_address(address) else c.TABLE_CONTEXT_REFUSED

    def host_write(self, address, data):
        self.log(f"write {address:#08x} {data:#010x}")
        data &= 0xFFFFFFFF
        if c.REG_CONTEXT <= address < c.REG_CONTEXT + 16 * c.CONTEXTS:
            context = self.contexts[(address - c.REG_CONTEXT) // 16]
            offset = (address - c.REG_CONTEXT) % 16
            if offset == 0:
                context.configured = True
                self.write_config(context, data & c.CTX_CONFIG_MASK)
            elif offset == 4:
                context.configured = True
                context.timers = data
                self.schedule_scan(context)
            elif offset == 8:
                self.returns.write_ctx_return(context, data)
            if offset in (0, 4):
                self.capture.record(c.TRACE_HOST_WRITE, context.index, 0,
                                    self.expected_field(context), context.port,
                                    int(offset == 4) | int(context.enabled) << 1)
            return
        if self.returns.owns(address):
            self.returns.write(address, data)
            return
        if address == c.REG_IRQ_STATUS:
            self.irq_status &= ~data
            return
        if address == c.REG_TABLE_STATUS:
            self.table_refused &= ~data
            return
        if address == c.REG_MEM_CONTROL:
            self.registers[address] = data & 1
            self.set_maintenance(bool(data & 1))
            return
        if address in (c.REG_ID, c.REG_VERSION, c.REG_TIME, c.REG_PORT_STATUS,
                       c.REG_ENGINE_STATUS, c.REG_MDIO_READ_DATA):
            return
        if address == c.REG_MDIO_COMMAND:
            self.unsupported("MDIO commands are not modelled")
            return
        if address == c.REG_LABEL_BASE and not (
                c.LABEL_BASE_MIN <= data & 0xFFFFF <= c.LABEL_BASE_MAX):
            self.unsupported(f"LABEL_BASE {data & 0xFFFFF:#x} is outside 16 to 2^20 - 512")
        old = self.registers.get(address, 0)
        self.registers[address] = data
        if address == c.REG_PORT_RESET:
            self.port_reset_write(old, data)
        elif address == c.REG_PORT_PAUSE:
            for port in range(c.ATT_PORTS):
                if old >> (4 + port) & 1 and not data >> (4 + port) & 1:
                    self.try_start(port)

    def set_maintenance(self, on):
        """refuse allocations and hold releases, then release the held heads"""
        if on == self.maintenance:
            return
        self.maintenance = on
        self.log(f"maintenance {'set' if on else 'cleared'}")
        if on:
            return

        # scan the held heads again, as when credit comes back
        held = sorted(self.maintenance_held)
        self.maintenance_held.clear()
        for index in held:
            self.schedule_scan(self.contexts[index])

    def trace_write(self, address, data, earliest, latest):
        self.log(f"write {address:#08x} {data:#010x}")
        if address in (c.REG_TRACE_COMMAND, c.REG_TRACE_TRIGGER, c.REG_TRACE_MASK):
            self.capture.settle(earliest, latest, address == c.REG_TRACE_COMMAND)
        self.capture.host_write(address, data & 0xFFFFFFFF)

    def usb_bytes(self, data, earliest, latest):
        self.log(f"bridge bytes {data.hex()}")

        # a status or read command leaves an idle capture as it is
        commands, _ = parse_commands(self.capture.partial + data)
        changes = any(code not in (c.USB_STATUS, c.USB_READ) for code, _ in commands)
        self.capture.settle(earliest, latest, changes)
        self.capture.usb_bytes(data)

    def expected_field(self, context):
        if context.sequenced and context.synchronized:
            return context.expected
        return 0

    def register_value(self, address):
        if c.REG_TRACE_COMMAND <= address < c.REG_TRACE_END:
            return self.capture.register_value(address)
        if self.returns.owns(address):
            return self.returns.register_value(address)
        if address == c.REG_ID:
            return c.ID_VALUE
        if address == c.REG_VERSION:
            return c.VERSION_VALUE
        if address in (c.REG_TIME, c.REG_MDIO_COMMAND, c.REG_MDIO_READ_DATA):
            return None
        if bring_up_address(address):
            return None
        if address == c.REG_IRQ_STATUS:
            return self.irq_status
        if address == c.REG_PORT_STATUS:
            return self.port_status()
        if address == c.REG_ENGINE_STATUS:
            return sum(credit << (8 * port) for port, credit in enumerate(self.credits))
        if address == c.REG_LABEL_BASE:
            return self.registers.get(address, 0) & 0xFFFFF
        if c.REG_TUNNEL_LABEL <= address < c.REG_TUNNEL_LABEL + 16:
            return self.registers.get(address, 0) & 0x800FFFFF
        if address == c.REG_PORT_RESET:
            return self.registers.get(address, 0) & 0x1FFFF
        if address in (c.REG_PORT_PAUSE, c.REG_IRQ_ENABLE):
            return self.registers.get(address, 0) & (0xFF if address == c.REG_PORT_PAUSE else 0x3FF)
        if address == c.REG_PHY_RESET:
            return self.registers.get(address, 0) & 3
        if c.REG_PORT_MAC <= address < c.REG_PORT_MAC + 16 * c.NET_PORTS:
            offset = (address - c.REG_PORT_MAC) % 16
            if offset == 0:
                return self.registers.get(address, 0) & 0xFFFF
            if offset == 4:
                return self.registers.get(address, 0)
            return 0
        if c.REG_MAC_COUNTERS <= address < c.REG_MAC_COUNTERS + 64 * c.MAC_PORTS:
            mac, offset = divmod(address - c.REG_MAC_COUNTERS, 64)
            index = offset // 4
            return self.mac_counters[mac][index] & 0xFFFFFFFF if index < c.MAC_COUNTERS else 0
        if c.REG_CLASS_COUNTERS <= address < c.REG_CLASS_COUNTERS + 64 * c.NET_PORTS:
            port, offset = divmod(address - c.REG_CLASS_COUNTERS, 64)
            index = offset // 4
            return self.class_counters[port][index] & 0xFFFFFFFF if index < c.CLS_COUNTERS else 0
        if c.REG_CONTEXT <= address < c.REG_CONTEXT + 16 * c.CONTEXTS:
            context = self.contexts[(address - c.REG_CONTEXT) // 16]
            offset = (address - c.REG_CONTEXT) % 16
            if offset == 0:
                return (context.config & ~1) | int(context.enabled)
            if offset == 4:
                return context.timers
            if offset == 8:
                return context.ret
            return context.status()
        if c.REG_CONTEXT_COUNTERS <= address < c.REG_CONTEXT_COUNTERS + 32 * c.CONTEXTS:
            index, offset = divmod(address - c.REG_CONTEXT_COUNTERS, 32)
            return self.contexts[index].counters[offset // 4] & 0xFFFFFFFF
        return 0

    def host_read(self, index, address, phases=("after", "after")):
        context_phase, map_phase = phases
        if address == c.REG_TABLE_STATUS:
            if "ambiguous" in phases:
                self.unsupported(f"read of TABLE_STATUS may meet the end of a clear after reset")
            value = (int(context_phase == "during") | int(map_phase == "during") << 1
                     | self.table_refused)
        elif context_table_address(address) or c.REG_RETURN <= address < c.REG_RETURN + 8 * c.CONTEXTS:
            value = self.cleared_value(address, context_phase)
        elif map_address(address):
            value = self.cleared_value(address, map_phase)
        else:
            value = self.register_value(address)
        if value is None:
            self.unsupported(f"read of {address:#08x} has no predictable value")
        self.result.reads[index][1] = value

    def cleared_value(self, address, phase):
        """a table register reads 0 during its clear, CTX_STATUS included"""
        if phase == "ambiguous":
            self.unsupported(f"read of {address:#08x} may meet the end of a clear after reset")
            return None
        return 0 if phase == "during" else self.register_value(address)

    def port_status(self):
        value = 0
        for mac, receive in enumerate(self.receive):
            if not receive.clock_lost:
                value |= 1 << mac
            if self.rx_in_reset(mac):
                value |= 1 << (8 + mac)
        resets = self.registers.get(c.REG_PORT_RESET, 0)
        value |= (resets >> 8 & 0xFF) << 16
        value |= (resets >> 16 & 1) << 24
        return value

    # board reset

    def check_host_resets(self, host_frames):
        """SPI frames clear of every board reset"""
        for begin, release in self.core_resets:
            settled = release + c.CORE_RELEASE_MAX_NS + c.CORE_RESET_MARGIN_NS
            for start, end, record in host_frames:
                if start < settled and end > begin:
                    self.unsupported(f"host {record.kind} of line {record.line} meets the "
                                     "board reset")

    def in_core_reset(self, frame):
        """whether a frame on a receive line meets a board reset, which loses it"""
        for begin, release in self.core_resets:
            settled = release + c.CORE_RELEASE_MAX_NS + c.CORE_RESET_MARGIN_NS
            if frame.last_in <= begin or frame.start >= settled:
                continue
            if frame.last_in > release - c.CORE_RESET_MARGIN_NS:
                self.unsupported(f"{frame.ident} runs across the end of the board reset")
            return True
        return False

    def core_reset(self, release):
        """rst_n pulled low: every domain restarts and whatever is in flight is lost"""
        self.log("board reset")
        for port, transmit in enumerate(self.transmit):
            if transmit.on_wire_until > self.now:
                self.unsupported(f"board reset cuts a frame on attachment port {port}")
        for network in self.returns.ports:
            if network.line_free - c.GAP_BYTES * c.BYTE_NS > self.now:
                self.unsupported(f"board reset cuts a frame on network port {network.port}")
        if self.capture.used:
            self.unsupported("board reset with a trace capture, which the model does not reset")
        if self.returns.overloaded:
            self.unsupported("board reset with an overloaded network port")
        if self.returns.streams:
            self.unsupported("board reset with an att_stream")
        for receive in self.receive:
            for stop, back in receive.stops:
                if stop < release + c.CLOCK_BACK_MAX_NS and back > self.now - c.CLOCK_LOSS_MAX_NS:
                    self.unsupported(f"board reset meets a clock stop of MAC {receive.mac}")

        # lose the frames in flight
        lost = "lost to board reset"
        for receive in self.receive:
            for packet in receive.fifo:
                self.set_disposition(packet, lost)
        for context in self.contexts:
            for slot, packet in enumerate(context.packet):
                if packet is not None and context.state[slot] in (c.FILLING, c.PRESENT):
                    self.set_disposition(packet, lost)
        for transmit in self.transmit:
            entries = list(transmit.queue) + list(transmit.held)
            if transmit.fetching is not None:
                entries.append(transmit.fetching)
            for entry in entries:
                self.set_disposition(entry.packet, lost)
        self.returns.core_reset()

        # keep only the events of the stimulus
        keep = {self.frame_start, self.returns.frame_start, self.host_write, self.host_read,
                self.refuse_write, self.trace_write, self.usb_bytes, self.clock_stop,
                self.core_reset}
        self.queue = [event for event in self.queue if event[2] in keep]
        heapq.heapify(self.queue)

        # every table, counter and register back to its reset value
        configured = [context.configured for context in self.contexts]
        self.contexts = [Context(index) for index in range(c.CONTEXTS)]
        for context, flag in zip(self.contexts, configured):
            context.configured = flag
        self.mac_counters = [[0] * c.MAC_COUNTERS for _ in range(c.MAC_PORTS)]
        self.class_counters = [[0] * c.CLS_COUNTERS for _ in range(c.NET_PORTS)]
        self.credits = [c.RELEASE_CREDITS] * c.ATT_PORTS
        self.waiting = [set() for _ in range(c.ATT_PORTS)]
        capacity = self.transmit[0].capacity
        self.transmit = [Transmit(port, capacity) for port in range(c.ATT_PORTS)]
        for mac, old in enumerate(self.receive):
            receive = Receive(mac)
            receive.sources = old.sources
            receive.stops = old.stops
            self.receive[mac] = receive
        self.registers = {c.REG_PHY_RESET: 3}
        self.irq_status = 0
        self.table_refused = 0
        self.last_commit = 0.0
        self.maintenance = False
        self.maintenance_held.clear()
        self.maintenance_late.clear()

        # the timer and the scanner sweeps start again at the release
        self.origin = release + self.timing.draw("core_release")

    # receive resets and clocks

    def rx_in_reset(self, mac):
        receive = self.receive[mac]
        return receive.register_reset or receive.clock_lost or (
            receive.reset_until is not None and self.now < receive.reset_until)

    def port_reset_write(self, old, new):
        for mac in range(c.MAC_PORTS):
            bit = 1 << mac
            receive = self.receive[mac]
            if new & bit and not old & bit:
                was = self.rx_in_reset(mac)
                receive.register_reset = True
                if not was:
                    self.rx_reset(mac)
            elif old & bit and not new & bit:
                receive.register_reset = False
                if not receive.clock_lost:
                    receive.reset_until = self.now + self.timing.draw("reset_end")
                    receive.released_at = receive.reset_until
        for port in range(c.NET_PORTS):
            bit = 1 << (8 + port)
            if new & bit and not old & bit:
                self.returns.net_reset(port)
        for port in range(c.ATT_PORTS):
            bit = 1 << (8 + 4 + port)
            if new & bit and not old & bit:
                self.tx_reset(port)
            elif old & bit and not new & bit:
                self.port_kick(port)

    def rx_reset(self, mac):
        """flush a receive port, ending the frame that the core is reading"""
        if mac >= c.NET_PORTS:
            self.returns.rx_reset(mac - c.NET_PORTS)
            return
        receive = self.receive[mac]
        for packet in list(receive.fifo):
            arriving = packet.last_in > self.now and not packet.cut
            if arriving:
                packet.cut = True
                packet.stored = min(packet.stored, int((self.now - packet.sfd) / c.BYTE_NS))
            if packet.started:
                # The model has walked the whole header already, while the
                # classifier would meet the closing word inside it.
                if arriving and self.now < packet.arrived(c.LONGEST_HEADER_BYTES):
                    self.unsupported(f"port reset cuts the header of {packet.ident}")

                # end the frame the core is reading with its error flag
                self.capture.unpredictable(c.TRACE_NET_RX_END, "frame closed by a port reset")
                packet.end = min(packet.end, self.now) if arriving else packet.end
                packet.mac_error = True
                self.uncount_end(packet)
                self.mac_counters[mac][c.MAC_RX_RESET_ABORT] += 1
                continue

            # flush a frame the core has not started
            packet.flushed = True
            self.uncount_end(packet)
            self.mac_counters[mac][c.MAC_RX_RESET_DISCARD] += 1
            receive.fifo.remove(packet)
            if packet in receive.waiting_walk:
                receive.waiting_walk.remove(packet)
            self.set_disposition(packet, "flushed by receive reset")

    def clock_stop(self, mac, duration):
        receive = self.receive[mac]
        receive.clock_stopped = True
        loss = self.now + self.timing.draw("clock_loss")
        if duration * 1.0 < c.CLOCK_LOSS_MAX_NS + 500:
            self.unsupported(f"clock stop of MAC {mac} shorter than the supervisor's detection")
        back = self.now + duration
        receive.stops.append((self.now, back))
        if mac >= c.NET_PORTS and any(frame.sfd <= self.now + 1000 and self.now < frame.last_in
                                      for frame in self.returns.frames if frame.port == mac - 4):
            self.unsupported(f"clock stop of MAC {mac} meets an attachment frame")
        self.at(loss, self.clock_lost, mac)
        self.at(back, self.clock_back, mac, back + self.timing.draw("clock_back"))
        for packet in list(receive.fifo):
            if packet.sfd <= self.now < packet.last_in:
                if self.now < packet.arrived(60):
                    self.unsupported(f"clock stop cuts the header of {packet.ident}")
                packet.cut = True
                packet.mac_error = True
                packet.stored = min(packet.stored, int((self.now - packet.sfd) / c.BYTE_NS))
                packet.end = loss

    def clock_lost(self, mac):
        receive = self.receive[mac]
        self.irq_status |= 1 << mac
        was = self.rx_in_reset(mac)
        receive.clock_lost = True
        if not was:
            self.rx_reset(mac)

    def clock_back(self, mac, release):
        receive = self.receive[mac]
        receive.clock_stopped = False
        self.at(release, self.clock_release, mac)

    def clock_release(self, mac):
        receive = self.receive[mac]
        receive.clock_lost = False
        receive.reset_until = None
        receive.released_at = self.now
        self.activity(self.now)

    def rx_line_claims(self, mac, frame):
        """whether the receive MAC takes up a frame at its SFD, counting those it cannot"""
        receive = self.receive[mac]
        if frame.release:
            # The MAC waits for an idle line after reset, and this preamble
            # is already there in its first cycle.
            if not self.rx_in_reset(mac):
                self.unsupported(f"{frame.ident} is a release frame outside a port reset")
            self.mac_counters[mac][c.MAC_RX_RESET_DISCARD] += 1
            self.set_disposition(frame, "first cycle after the port reset")
            return False
        if self.in_core_reset(frame):
            self.set_disposition(frame, "lost to board reset")
            return False
        for stop, back in receive.stops:
            for edge in (stop, back):
                if abs(frame.start - edge) < c.CLOCK_STOP_MARGIN_NS:
                    self.unsupported(f"{frame.ident} starts next to a clock stop or restart "
                                     f"of MAC {mac}")
            if stop <= frame.start < back:
                self.set_disposition(frame, "not on the line, receive clock stopped")
                return False
        cut = any(frame.start < stop <= frame.sfd for stop, _ in receive.stops)
        hidden = receive.released_at is not None and frame.start < receive.released_at
        if cut or hidden or receive.clock_stopped or self.rx_in_reset(mac):
            # the port reset hides the frame's start, so the MAC never takes it up
            self.mac_counters[mac][c.MAC_RX_RESET_DISCARD] += 1
            self.set_disposition(frame, "discarded by receive reset")
            return False
        if frame.preamble:
            self.mac_counters[mac][c.MAC_RX_PREAMBLE] += 1
            self.set_disposition(frame, "preamble fault")
            return False
        return True

    def uncount_end(self, packet):
        """take back the frame-end count of a frame the core never read to its end"""
        if packet.end_counter is not None:
            self.mac_counters[packet.port][packet.end_counter] -= 1
            if packet.end_counter == c.MAC_RX_GOOD:
                self.mac_counters[packet.port][c.MAC_RX_BYTES] -= len(packet.frame) + c.FCS_BYTES
            packet.end_counter = None

    # receive MAC and FIFO

    def fifo_level(self, receive):
        level = 0
        for packet in receive.fifo:
            written = min(packet.stored, max(0.0, (self.now - packet.sfd) / c.BYTE_NS))
            read = 0.0
            if packet.drain_from is not None and self.now > packet.drain_from:
                read = min(written, (self.now - packet.drain_from) / c.FIFO_READ_NS_PER_BYTE)
            level += 4 * math.ceil(written / 4) - 4 * math.floor(read / 4)
        return level

    def frame_start(self, packet):
        port = packet.port
        receive = self.receive[port]
        self.next_frame(port, packet)
        self.activity(packet.last_in)
        if not self.rx_line_claims(port, packet):
            return
        if c.RX_FIFO_BYTES - self.fifo_level(receive) < c.RX_ADMIT_BYTES:
            self.mac_counters[port][c.MAC_RX_FIFO_DROP] += 1
            self.set_disposition(packet, "fifo drop")
            self.log(f"{packet.ident} dropped at the receive FIFO of port {port}")
            return
        packet.mac_error = packet.length_error or packet.badfcs
        receive.fifo.append(packet)
        receive.waiting_walk.append(packet)
        self.at(packet.last_in, self.frame_end, packet)
        self.classifier_next(port)

    def frame_end(self, packet):
        if packet.cut:
            return
        counters = self.mac_counters[packet.port]
        n = len(packet.frame) + c.FCS_BYTES
        if packet.mac_error:
            # the closing word carries one byte when the frame had none before its FCS
            self.capture.record(c.TRACE_NET_RX_END, slot=3 if packet.length_error else 1,
                                port=packet.port, detail=packet.stored or 1)
        else:
            self.capture.record(c.TRACE_NET_RX_END, port=packet.port, detail=len(packet.frame))
        if packet.length_error:
            packet.end_counter = c.MAC_RX_FORMAT
        elif packet.badfcs:
            packet.end_counter = c.MAC_RX_BAD_FCS
        else:
            packet.end_counter = c.MAC_RX_GOOD
            counters[c.MAC_RX_BYTES] += n
        counters[packet.end_counter] += 1

    # classifier

    def classifier_next(self, port):
        """start the header walk of the next frame once the previous one is resolved"""
        receive = self.receive[port]
        if receive.busy is not None or not receive.waiting_walk:
            return
        packet = receive.waiting_walk.popleft()
        receive.busy = packet
        self.at(max(self.now, packet.sfd, receive.free), self.classifier_walk, packet)

    def port_mac(self, port):
        return mac_bytes(self.registers.get(c.REG_PORT_MAC + 16 * port, 0),
                         self.registers.get(c.REG_PORT_MAC + 16 * port + 4, 0))

    def classifier_walk(self, packet):
        port = packet.port
        receive = self.receive[port]
        if packet.flushed:
            receive.busy = None
            self.classifier_next(port)
            return
        packet.started = True
        tunnels = set()
        for index in range(4):
            entry = self.registers.get(c.REG_TUNNEL_LABEL + 4 * index, 0)
            if entry >> 31 & 1:
                tunnels.add(entry & 0xFFFFF)
        label_base = self.registers.get(c.REG_LABEL_BASE, 0) & 0xFFFFF
        stream = packet.frame[:packet.stored]
        if packet.mac_error:
            stream = delivered_bytes(packet.frame, packet.stored, packet.length_error)
        walk = walk_header(stream, self.port_mac(port), label_base, tunnels,
                           lambda index: self.contexts[index].control_word, packet.mac_error)
        packet.walk = walk
        self.class_counters[port][c.CLS_SEEN] += 1
        if walk.reason is not None:
            self.class_counters[port][walk.reason] += 1
            self.set_disposition(packet, f"classifier {walk.reason}")
            header_in = packet.arrived(min(packet.stored, c.LONGEST_HEADER_BYTES))
            self.resolved(packet, max(self.now, header_in))
            return
        packet.context = walk.context
        packet.sequence = walk.sequence
        # The wire part of the latency applies only to a header that is still
        # arriving: behind a backlog the header words are already in the FIFO.
        header_in = max(packet.arrived(walk.header) + self.timing.draw("alloc_wire"), self.now)
        self.at(header_in + self.timing.draw("alloc"), self.allocation, packet, False)

    def set_disposition(self, packet, text):
        packet.disposition = text
        if self.keep_frames:
            self.result.dispositions[packet.ident] = text

    def allocation(self, packet, final):
        port = packet.port
        outcome = self.allocate(packet, final)
        self.capture.record(c.TRACE_ALLOCATION, packet.context,
                            packet.slot if outcome == ACCEPT else 0, packet.sequence, port,
                            OUTCOME_CODE[outcome] | int(final) << 3)
        self.log(f"{packet.ident} ctx {packet.context} seq {packet.sequence} alloc "
                 f"{outcome}{' final' if final else ''}")
        if outcome == RETRY:
            if packet.first_retry is None:
                packet.first_retry = self.now
                self.class_counters[port][c.CLS_RETRIED] += 1
            retry = self.now + c.RETRY_PERIOD_NS
            limit = packet.first_retry + c.HOLD_LIMIT_NS
            if retry >= limit:
                self.at(limit, self.allocation, packet, True)
            else:
                self.at(retry, self.allocation, packet, False)
            return
        packet.good = outcome == ACCEPT
        if outcome != ACCEPT:
            packet.drop = outcome
            self.set_disposition(packet, outcome)
        self.resolved(packet, self.now)

    def resolved(self, packet, time):
        """the frame's allocation is decided, so its payload can drain"""
        receive = self.receive[packet.port]
        receive.busy = None
        packet.drain_from = max(time, receive.drained)
        done = max(packet.end, packet.drain_from + packet.stored * c.FIFO_READ_NS_PER_BYTE)
        receive.drained = done
        # The RTL walks the next header only after the last word of this
        # frame, so a backlog behind a hold delays it by the drain.
        receive.free = max(time + c.CORE_CYCLE_NS, done)
        self.at(done, self.packet_end, packet)
        self.classifier_next(packet.port)

    def packet_end(self, packet):
        if packet.cut and self.now < packet.end:
            self.at(packet.end, self.packet_end, packet)
            return
        receive = self.receive[packet.port]
        if packet in receive.fifo:
            receive.fifo.remove(packet)
        port = packet.port
        if packet.walk is not None and packet.walk.reason is None:
            reason, length = end_reason(packet.walk, packet.stored, packet.mac_error)
            if not packet.good:
                self.capture.record(c.TRACE_VERDICT, packet.context, port=port,
                                    detail=OUTCOME_CODE[packet.drop] | int(reason is None) << 3)
            if packet.good:
                packet.good = reason is None
                if reason is None:
                    packet.length = length
                    header = packet.walk.header
                    packet.payload = packet.frame[header:header + length]
                    self.class_counters[port][c.CLS_ACCEPTED] += 1
                    self.class_counters[port][c.CLS_PAIR] += packet.walk.pair
                else:
                    self.class_counters[port][reason] += 1
                    self.set_disposition(packet, f"abort {reason}")
                    packet.abort_length = self.abort_length(packet)
                commit = max(self.now + self.timing.draw("commit"), self.last_commit)
                self.last_commit = commit
                self.at(commit, self.commit, packet)
            elif reason is not None:
                self.class_counters[port][reason] += 1
                self.set_disposition(packet, f"{packet.drop}, frame end {reason}")
            elif packet.drop == DISABLED:
                self.class_counters[port][c.CLS_DISABLED] += 1
            elif packet.drop == MAINTENANCE:
                self.class_counters[port][c.CLS_MAINTENANCE] += 1
            else:
                self.class_counters[port][c.CLS_ENGINE_DROP] += 1
                self.verdict(self.contexts[packet.context], packet.drop)
        packet.frame = b""

    def abort_length(self, packet):
        """payload length of an aborted packet as the classifier takes it"""
        if packet.cut:
            self.capture.unpredictable(c.TRACE_ABORT, "commit abort of a frame cut short")
        if packet.walk.cw_length:
            return (packet.walk.cw_length - 4) & 0x7FF
        return min(packet.stored - packet.walk.header, 0x7FF)

    # engine: allocation

    def allocate(self, packet, final):
        # An allocation whose draws may put it on either side of a maintenance
        # write can be refused or not, so keep the write clear of it.
        guard = (c.ALLOC_MAX_NS - c.ALLOC_MIN_NS) + (c.ALLOC_WIRE_MAX_NS - c.ALLOC_WIRE_MIN_NS)
        for earliest, latest in self.maintenance_windows:
            if earliest - guard <= self.now <= latest + guard:
                self.unsupported(f"allocation of {packet.ident} may meet the MEM_CONTROL write "
                                 f"that takes effect from {earliest:.0f} to {latest:.0f} ns")

        # A refusal in maintenance leaves the context as it was
        if self.maintenance:
            return MAINTENANCE
        context = self.contexts[packet.context]
        if not context.enabled:
            outcome = DISABLED
        elif context.sequenced:
            outcome = self.allocate_sequenced(context, packet)
        else:
            outcome = self.allocate_unsequenced(context, packet)

        # turn a hold into its drop
        if outcome == RETRY and (final or context.hold_failed):
            outcome = OUT_OF_WINDOW
        if final and outcome != ACCEPT and not context.hold_failed:
            context.hold_failed = True
            self.log(f"ctx {context.index} hold failed")
        if outcome == ACCEPT:
            context.bad_run = 0
        return outcome

    def verdict(self, context, outcome):
        """frame-end verdict of a good frame that the engine dropped at allocation"""
        context.counters[DROP_COUNTER[outcome]] += 1
        if outcome in (LATE, OUT_OF_WINDOW) and context.all_empty():
            context.bad_run += 1
            threshold = context.resync_threshold or c.RESYNC_DEFAULT
            if context.bad_run >= threshold and context.synchronized:
                context.synchronized = False
                context.resync_armed = True
                context.loss_armed = False
                context.bad_run = 0
                self.log(f"ctx {context.index} resynchronizes")
                self.schedule_scan(context)
        else:
            context.bad_run = 0

    def reserve(self, context, slot, packet, lap=False):
        context.state[slot] = c.FILLING
        context.lap[slot] = lap
        context.packet[slot] = packet
        packet.slot = slot
        packet.lap = lap

    def allocate_sequenced(self, context, packet):
        sequence = packet.sequence
        if sequence == 0:
            return SEQUENCE_ERROR
        if not context.synchronized:
            if context.first_pending is not None:
                return RETRY
            if context.state[context.head] != c.EMPTY:
                return RETRY
            context.first_pending = context.head
            context.first_sequence = sequence
            self.reserve(context, context.head, packet)
            return ACCEPT
        d = distance(sequence, context.expected)
        if d < c.SLOTS:
            slot = context.slot_at(d)
            state = context.state[slot]
            if state == c.EMPTY:
                self.reserve(context, slot, packet)
                return ACCEPT
            if state == c.READING:
                return RETRY
            if state == c.FILLING and context.lap[slot]:
                return RETRY
            return DUPLICATE
        if d < 2 * c.SLOTS:
            if context.lap_pending:
                return RETRY
            states = [context.state[context.slot_at(k)] for k in range(d - c.SLOTS + 1)]
            if all(state == c.EMPTY for state in states):
                context.lap_pending = True
                self.reserve(context, context.slot_at(d), packet, lap=True)
                return ACCEPT
            return RETRY
        if d <= 32767:
            return OUT_OF_WINDOW
        return LATE

    def allocate_unsequenced(self, context, packet):
        slot = context.tail
        state = context.state[slot]
        if state == c.EMPTY:
            self.reserve(context, slot, packet)
            context.tail = (slot + 1) % c.SLOTS
            return ACCEPT
        if state == c.READING:
            return RETRY
        return OUT_OF_WINDOW

    # engine: commit

    def commit(self, packet):
        context = self.contexts[packet.context]
        slot = packet.slot
        if context.state[slot] != c.FILLING or context.packet[slot] is not packet:
            raise ModelError(f"{packet.ident}: commit to a slot that is not filling")
        context.packet[slot] = None
        lap = context.lap[slot]
        if lap:
            context.lap_pending = False
        context.lap[slot] = False
        self.log(f"{packet.ident} ctx {context.index} slot {slot} commit "
                 f"{'good' if packet.good else 'abort'}")

        # abort
        if not packet.good:
            context.state[slot] = c.EMPTY
            if context.first_pending == slot:
                context.first_pending = None
            if not context.sequenced:
                self.step_head(context)
            self.capture.record(c.TRACE_ABORT, context.index, slot, self.expected_field(context),
                                context.port, packet.abort_length)
            self.after_event(context)
            return

        # good commit
        if not context.sequenced:
            self.make_present(context, slot, packet)
        elif context.first_pending == slot:
            context.first_pending = None
            context.expected = context.first_sequence
            context.synchronized = True
            self.make_present(context, slot, packet)
            if context.resync_armed:
                context.resync_armed = False
                context.counters[c.CTX_RESYNC] += 1
        elif lap:
            k = (slot - context.head) % c.SLOTS
            if all(context.state[context.slot_at(j)] == c.EMPTY for j in range(k)):
                context.counters[c.CTX_SKIPPED] += k + 1
                self.capture.record(c.TRACE_SKIP, context.index, context.head, context.expected,
                                    context.port, k + 1)
                self.advance(context, k + 1)
                self.make_present(context, slot, packet)
            else:
                context.state[slot] = c.EMPTY
                context.counters[c.CTX_OUT_OF_WINDOW] += 1
                self.set_disposition(packet, "out of window at commit")
        else:
            self.make_present(context, slot, packet)
        if context.state[slot] == c.PRESENT:
            self.capture.record(c.TRACE_COMMIT, context.index, slot, self.expected_field(context),
                                context.port, packet.length)
        else:
            self.capture.unpredictable(c.TRACE_COMMIT, "lap commit out of window")
        self.after_event(context)

    def after_event(self, context):
        """arm the loss wait, drain, and chain a release of a due head"""
        self.arm_loss_wait(context)
        self.drain(context)
        head = context.head
        if context.state[head] == c.PRESENT and self.due(context, head):
            self.at(self.now + c.ENGINE_STEP_NS, self.follow_on, context.index)
        self.schedule_scan(context)

    def make_present(self, context, slot, packet):
        context.state[slot] = c.PRESENT
        context.packet[slot] = packet
        context.commit_time[slot] = self.now
        packet.commit_time = self.now
        context.counters[c.CTX_ACCEPTED] += 1
        self.set_disposition(packet, "present")

    def advance(self, context, count):
        context.head = (context.head + count) % c.SLOTS
        context.loss_armed = False
        if context.sequenced:
            context.expected = next_sequence(context.expected, count)

    def step_head(self, context):
        """move an unsequenced head over empty slots to the next slot in use, else to T"""
        if context.state[context.head] != c.EMPTY:
            return
        for d in range(1, c.SLOTS):
            if context.state[context.slot_at(d)] in (c.FILLING, c.PRESENT):
                context.head = context.slot_at(d)
                return
        context.head = context.tail

    def arm_loss_wait(self, context):
        """arm the wait of a missing head from the first present slot behind it"""
        if not context.sequenced or not context.synchronized or context.loss_armed:
            return
        if context.state[context.head] != c.EMPTY:
            return
        for d in range(1, c.SLOTS):
            slot = context.slot_at(d)
            if context.state[slot] == c.PRESENT:
                context.loss_armed = True
                context.loss_start = context.commit_time[slot]
                self.log(f"ctx {context.index} loss wait armed from slot {slot}")
                return

    # engine: release and skip

    def due(self, context, slot):
        if context.jitter == 0:
            return True
        return self.elapsed_steps(self.now, context.commit_time[slot]) > context.jitter * c.TIMER_STEPS

    def expired(self, context):
        return self.elapsed_steps(self.now, context.loss_start) > context.loss_wait * c.TIMER_STEPS

    def try_release(self, context):
        slot = context.head
        if context.state[slot] != c.PRESENT or not self.due(context, slot):
            return False
        port = context.port
        if self.maintenance:
            self.maintenance_held.add(context.index)
            self.maintenance_late.add(context.index)
            return False
        if self.credits[port] == 0:
            self.waiting[port].add(context.index)
            return False
        packet = context.packet[slot]
        context.state[slot] = c.READING
        self.credits[port] -= 1
        context.counters[c.CTX_RELEASED] += 1
        packet.release_time = self.now
        self.set_disposition(packet, "released")
        self.log(f"{packet.ident} ctx {context.index} slot {slot} released to port {port}")
        transmit = self.transmit[port]
        idle = (not transmit.queue and not transmit.held and transmit.fetching is None
                and transmit.free <= self.now)
        if context.jitter == 0:
            due = context.commit_time[slot]
        else:
            due = self.due_time(context.commit_time[slot], context.jitter)
        prompt = (idle and self.now - due <= c.SWEEP_NS + 4 * c.CORE_CYCLE_NS
                  and packet.commit_time - packet.last_in <= c.COMMIT_MAX_NS + c.TICK_NS
                  and context.index not in self.maintenance_late)
        self.maintenance_late.discard(context.index)
        transmit.queue.append(Entry(packet, context.index, slot, self.now, context.jitter, prompt))
        self.capture.record(c.TRACE_RELEASE, context.index, slot, self.expected_field(context),
                            port, len(packet.payload))
        self.advance(context, 1)
        if not context.sequenced:
            self.step_head(context)
        self.arm_loss_wait(context)
        self.at(self.now + c.ENGINE_STEP_NS, self.follow_on, context.index)
        self.port_kick(port)
        return True

    def try_skip(self, context):
        if not (context.sequenced and context.synchronized and context.loss_armed):
            return False
        if context.state[context.head] != c.EMPTY or not self.expired(context):
            return False
        skipped = 0
        head, first = context.head, context.expected
        while context.state[context.head] == c.EMPTY and skipped < c.SLOTS:
            self.advance(context, 1)
            skipped += 1
        context.counters[c.CTX_SKIPPED] += skipped
        self.capture.record(c.TRACE_SKIP, context.index, head, first, context.port, skipped)
        self.log(f"ctx {context.index} loss wait expired, skipped {skipped}")
        self.arm_loss_wait(context)
        self.at(self.now + c.ENGINE_STEP_NS, self.follow_on, context.index)
        return True

    def follow_on(self, index):
        context = self.contexts[index]
        self.drain(context)
        self.try_release(context)
        self.schedule_scan(context)

    def drain(self, context):
        """skip missing heads of a disabled context at once"""
        if context.enabled or not context.sequenced or not context.synchronized:
            return
        moved = 0
        head, first = context.head, context.expected
        while context.state[context.head] == c.EMPTY and moved < c.SLOTS:
            behind = [context.state[context.slot_at(d)] for d in range(1, c.SLOTS)]
            if not any(state in (c.FILLING, c.PRESENT) for state in behind):
                break
            self.advance(context, 1)
            moved += 1
        if moved:
            context.counters[c.CTX_SKIPPED] += moved
            self.capture.record(c.TRACE_SKIP, context.index, head, first, context.port, moved)
            self.arm_loss_wait(context)
            self.at(self.now + c.ENGINE_STEP_NS, self.follow_on, context.index)

    def write_config(self, context, value):
        enable = value & 1
        if (value ^ context.config) & 0x6 and (context.enabled or not context.all_empty()):
            self.unsupported(f"context {context.index} changes sequenced or control word "
                             "while enabled or with slots in use")
        if enable and not context.enabled:
            if context.all_empty():
                context.enabled = True
                context.synchronized = False
                context.first_pending = None
                context.lap_pending = False
                context.loss_armed = False
                context.hold_failed = False
                context.bad_run = 0
                context.resync_armed = False
                context.tail = context.head
            else:
                self.log(f"ctx {context.index} enable refused, not drained")
        elif not enable and context.enabled:
            context.enabled = False
        context.config = value & ~1
        self.drain(context)
        self.schedule_scan(context)

    # scanners

    def visit_time(self, index, earliest):
        offset = self.origin + self.timing.scan_phase[index % 4] + (index // 16) * c.CORE_CYCLE_NS
        k = math.ceil((earliest - offset) / c.SWEEP_NS - 1e-9)
        return offset + k * c.SWEEP_NS

    def action_time(self, context):
        slot = context.head
        if context.sequenced and not context.synchronized:
            return None
        state = context.state[slot]
        if state == c.PRESENT:
            if context.jitter == 0:
                return context.commit_time[slot]
            return self.due_time(context.commit_time[slot], context.jitter)
        if state == c.EMPTY and context.sequenced and context.loss_armed:
            return self.due_time(context.loss_start, context.loss_wait)
        return None

    def schedule_scan(self, context):
        context.scan_generation += 1
        when = self.action_time(context)
        if when is None:
            return
        visit = self.visit_time(context.index, max(when, self.now))
        self.at(visit, self.scan_visit, context.index, context.scan_generation)

    def scan_visit(self, index, generation):
        context = self.contexts[index]
        if generation != context.scan_generation:
            return
        when = self.action_time(context)
        if when is None:
            return
        if when > self.now:
            self.schedule_scan(context)
            return
        # A skip needs no credit, a release waits for one
        port = context.port
        if context.state[context.head] == c.PRESENT and self.maintenance:
            self.maintenance_held.add(index)
            self.maintenance_late.add(index)
            return
        if context.state[context.head] == c.PRESENT and self.credits[port] == 0:
            self.waiting[port].add(index)
            return
        self.at(self.now + 2 * c.CORE_CYCLE_NS, self.scan_request, index)

    def scan_request(self, index):
        context = self.contexts[index]
        if not self.try_release(context):
            self.try_skip(context)
        self.schedule_scan(context)

    # attachment ports

    def tx_in_reset(self, port):
        return bool(self.registers.get(c.REG_PORT_RESET, 0) >> (8 + c.NET_PORTS + port) & 1)

    def port_kick(self, port):
        transmit = self.transmit[port]
        if transmit.fetching is not None or transmit.taking or not transmit.queue:
            return
        if self.tx_in_reset(port):
            return
        transmit.taking = True
        entry = transmit.queue[0]
        self.at(max(self.now, entry.released, transmit.next_take), self.take, port)

    def take(self, port):
        transmit = self.transmit[port]
        transmit.taking = False
        if self.tx_in_reset(port) or transmit.fetching is not None:
            return
        entry = transmit.queue.popleft()
        transmit.fetching = entry
        self.credits[port] += 1
        for index in sorted(self.waiting[port]):
            self.schedule_scan(self.contexts[index])
        self.waiting[port].clear()
        self.fetch(port)

    def fetch(self, port):
        """read the taken frame once the transmit FIFO and row buffer have room for it"""
        transmit = self.transmit[port]
        entry = transmit.fetching
        if entry is None:
            return
        excess = transmit.occupancy(self.now) + entry.words - transmit.capacity
        if excess > 1e-9:
            # wait for the frame on the wire to drain, or for the next start
            remaining = transmit.wire_remaining(self.now)
            if remaining >= excess:
                self.at(self.now + excess * WORD_NS, self.fetch, port)
            return
        transmit.fetching = None
        transmit.held.append(entry)

        # first row back, threshold in the transmit FIFO, last row back
        length = len(entry.packet.payload)
        rows = -(-length // c.ROW_BYTES)
        begin = max(entry.released + self.timing.draw("read"), self.now + c.READ_MIN_NS)
        entry.ready = begin + min(entry.words, c.TX_START_WORDS) * c.CORE_CYCLE_NS
        done = begin + max(0, rows - c.READ_BUFFER_ROWS) * 3 * c.CORE_CYCLE_NS
        done = max(done, transmit.read_free + c.CORE_CYCLE_NS)
        transmit.read_free = done
        transmit.next_take = begin
        self.at(done, self.read_done, port, entry.context, entry.slot, entry.packet)
        self.at(entry.ready, self.try_start, port)
        self.port_kick(port)

    def read_done(self, port, index, slot, packet):
        context = self.contexts[index]
        if context.state[slot] != c.READING or context.packet[slot] is not packet:
            raise ModelError(f"{packet.ident}: read done on a slot that is not reading")
        context.state[slot] = c.EMPTY
        context.packet[slot] = None
        context.hold_failed = False
        self.capture.record(c.TRACE_READ_DONE, index, slot, 0, context.port)
        self.arm_loss_wait(context)
        self.schedule_scan(context)

    def tx_reset(self, port):
        """the reader drops the frames it holds, later releases wait"""
        transmit = self.transmit[port]
        if transmit.on_wire_until > self.now:
            self.unsupported(f"transmit reset of attachment port {port} cuts a frame on the wire")
        if transmit.fetching is not None and transmit.held:
            self.unsupported(f"transmit reset of attachment port {port} meets a frame "
                             "that waits for room in the transmit FIFO")
        while transmit.held:
            entry = transmit.held.popleft()
            self.mac_counters[c.NET_PORTS + port][c.MAC_TX_RESET_DISCARD] += 1
            self.set_disposition(entry.packet, "discarded by transmit reset")
            entry.packet.payload = b""

    def try_start(self, port):
        transmit = self.transmit[port]
        entry = transmit.held[0] if transmit.held else None
        if entry is None or self.now < entry.ready:
            return
        if self.registers.get(c.REG_PORT_PAUSE, 0) >> (c.NET_PORTS + port) & 1:
            return
        if self.now < transmit.free:
            self.at(transmit.free, self.try_start, port)
            return
        transmit.held.popleft()
        transmit.wire_words = entry.words
        transmit.wire_first = self.now + c.PREAMBLE_BYTES * c.BYTE_NS
        packet = entry.packet
        mac = c.NET_PORTS + port
        data = packet.payload + bytes(max(0, 60 - len(packet.payload)))
        wire = frame_ns(len(data))
        transmit.free = self.now + wire
        transmit.on_wire_until = self.now + wire - c.GAP_BYTES * c.BYTE_NS
        self.mac_counters[mac][c.MAC_TX_FRAMES] += 1
        self.mac_counters[mac][c.MAC_TX_BYTES] += len(data) + c.FCS_BYTES
        if self.capture.used:
            self.at(self.now + (c.PREAMBLE_BYTES + len(data) + c.FCS_BYTES) * c.BYTE_NS,
                    self.capture.record, c.TRACE_ATT_TX_SENT, 0, 0, 0, port,
                    len(data) + c.FCS_BYTES)
        self.set_disposition(packet, f"sent on port {port}")
        first_out = self.now + c.PREAMBLE_BYTES * c.BYTE_NS
        self.activity(transmit.free)
        if self.keep_frames:
            limit = c.READ_MAX_NS + c.TX_START_WORDS * c.CORE_CYCLE_NS + c.CORE_CYCLE_NS
            prompt = entry.prompt and self.now - entry.released <= limit
            self.result.frames[port].append(
                (data, packet.last_in, packet.ident, entry.context, entry.jitter, first_out, prompt))
        else:
            digest = self.hashes.setdefault(port, hashlib.sha256())
            digest.update(data.hex().encode() + b"\n")
            self.hash_counts[port] = self.hash_counts.get(port, 0) + 1
        packet.payload = b""
        if transmit.held:
            self.at(max(transmit.free, transmit.held[0].ready), self.try_start, port)
        self.fetch(port)
        self.port_kick(port)

    # results

    def finish(self):
        for port, transmit in enumerate(self.transmit):
            if transmit.queue or transmit.held or transmit.fetching is not None:
                self.unsupported(f"attachment port {port} still holds released packets at the end")
        for context in self.contexts:
            if any(state in (c.FILLING, c.READING) for state in context.state):
                self.unsupported(f"context {context.index} has slots in flight at the end")
        if self.result.last_activity > self.result.end:
            self.unsupported(f"traffic runs until {self.result.last_activity:.0f} ns, "
                             f"after the end at {self.result.end:.0f} ns")
        self.returns.finish()
        if self.capture.used and self.returns.frames:
            self.unsupported("trace capture with attachment frames, whose records are not modelled")
        if self.capture.partial:
            self.unsupported("bridge bytes end inside a read command")
        self.result.trace_responses = self.capture.responses
        self.result.trace_window = self.capture.window()
        self.result.trace_held = self.capture.held_records()
        self.result.trace_signature = self.capture.signature()
        self.now = self.result.end

        # check that every frame seen is counted once
        for port, counters in enumerate(self.class_counters):
            counted = sum(counters[c.CLS_ACCEPTED:c.CLS_RX_ERROR + 1]) + counters[c.CLS_MAINTENANCE]
            if counters[c.CLS_SEEN] != counted:
                raise ModelError(f"classifier {port} saw {counters[c.CLS_SEEN]} frames and "
                                 f"counted {counted}")
        # A case with return traffic or a trace capture reads the counters
        # only of the ports that carry frames. The others cannot move, and
        # their SPI reads would take half of the run.
        addresses = []
        everything = not self.returns.frames and not self.returns.streams and not self.capture.used
        attached = {frame.port for frame in self.returns.frames}
        attached |= {record.port for record in self.returns.streams}
        targets = {frame.net_port for frame in self.returns.frames if frame.net_port is not None}
        targets |= set(self.returns.stream_targets)
        for mac in range(c.MAC_PORTS):
            if mac < c.NET_PORTS:
                receives, sends = mac in self.network_ports, mac in targets
            else:
                receives, sends = mac - c.NET_PORTS in attached, bool(self.network_ports)
            base = c.REG_MAC_COUNTERS + 64 * mac
            chosen = set()
            if (everything or receives) and mac not in self.swept_macs:
                chosen |= set(c.MAC_RX_COUNTERS)
            if everything or sends:
                chosen |= set(c.MAC_TX_COUNTERS)
            addresses += [base + 4 * n for n in sorted(chosen)]
        for port in range(c.NET_PORTS):
            # a receive delay sweep sends frames that the model does not know
            if port in self.swept_macs:
                continue
            if everything or port in self.network_ports:
                addresses += [c.REG_CLASS_COUNTERS + 64 * port + 4 * n
                              for n in range(c.CLS_COUNTERS)]
        for context in self.contexts:
            if context.configured:
                base = c.REG_CONTEXT_COUNTERS + 32 * context.index
                addresses += [base + 4 * n for n in range(c.CTX_COUNTERS)]
                if context.sequenced:
                    addresses.append(c.REG_CONTEXT + 16 * context.index + 12)
        addresses += [c.REG_ENGINE_STATUS, c.REG_PORT_STATUS, c.REG_IRQ_STATUS]
        if self.returns.used:
            for port in range(c.ATT_PORTS):
                if everything or port in attached:
                    addresses += [c.REG_ENCAP_COUNTERS + 64 * port + 4 * n
                                  for n in range(c.ENC_COUNTERS)]
            for index in sorted(self.returns.returned):
                addresses += [c.REG_RETURN + 8 * index, c.REG_RETURN + 8 * index + 4]
        rules = self.returns.counter_rules()
        self.result.counters = [(address, self.register_value(address)) for address in addresses
                                if address not in rules]
        self.result.observed_counters = [(address,) + rules[address] for address in addresses
                                         if address in rules]
        for port, digest in self.hashes.items():
            self.result.digests[port] = (self.hash_counts[port], digest.hexdigest())


def simulate(records, timing=None, keep_frames=True, trace=None):
    try:
        return Simulator(records, timing, keep_frames, trace).run()
    except RecordError as error:
        raise ModelError(str(error)) from None
