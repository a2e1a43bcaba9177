# Trace capture and bridge commands

from dataclasses import dataclass

from . import constants as c

# records kept in the expectation on either side of the capture's own window
EXTRA_RECORDS = 16


@dataclass(frozen=True)
class TraceRecord:
    time: float
    kind: int
    context: int = 0
    slot: int = 0
    sequence: int = 0
    port: int = 0
    detail: int = 0

    def fields(self):
        return (self.kind, self.context, self.slot, self.sequence, self.port, self.detail)


def track(fields):
    """records of one track keep their order whatever the latencies"""
    kind, context, _, _, port, _ = fields
    if c.TRACE_ALLOCATION <= kind <= c.TRACE_HOST_WRITE:
        return (kind, context)
    if kind == c.TRACE_HOST_TRIGGER:
        return (kind,)
    return (kind, port)


def parse_commands(data):
    """bridge bytes to commands, a read with its count"""
    commands = []
    index = 0
    while index < len(data):
        byte = data[index]
        if byte == c.USB_READ:
            if index + 3 > len(data):
                return commands, data[index:]
            commands.append((byte, data[index + 1] << 8 | data[index + 2]))
            index += 3
            continue
        if byte in (c.USB_STATUS, c.USB_ARM, c.USB_DISARM, c.USB_TRIGGER, c.USB_REWIND):
            commands.append((byte, 0))
        index += 1
    return commands, b""


class TraceCapture:
    def __init__(self, simulator):
        self.simulator = simulator
        self.used = False
        self.trigger_config = c.TRACE_TRIGGER_RESET
        self.pre = c.TRACE_PRE_RESET
        self.post = c.TRACE_POST_RESET
        self.mask = c.TRACE_MASK_RESET
        self.state = c.TRACE_IDLE
        self.records = []
        self.timeline = []
        self.kept_from = 0
        self.kept = 0
        self.after = 0
        self.trigger_index = None
        self.position = 0
        self.host_triggered = False
        self.written = 0
        self.dropped = 0
        self.dropped_known = True
        self.stop_time = None
        self.read_position = 0
        self.responses = []
        self.partial = b""
        self.quiet_until = None
        self.quiet_all = False
        self.last_record = None

    # records

    def unsupported(self, text):
        self.simulator.unsupported(text)

    def unpredictable(self, kind, text):
        if self.used and self.mask >> kind & 1 and self.state in (c.TRACE_ARMED,
                                                                   c.TRACE_TRIGGERED):
            self.unsupported(f"trace record of a {text} is not modelled")

    def record(self, kind, context=0, slot=0, sequence=0, port=0, detail=0):
        if not self.used or not self.mask >> kind & 1:
            return
        now = self.simulator.now

        # A host trigger record is written by the command that set the quiet
        # window, so it cannot meet that command.
        quiet = self.quiet_until is not None and now <= self.quiet_until and (
            self.quiet_all or self.state in (c.TRACE_ARMED, c.TRACE_TRIGGERED))
        if quiet and kind != c.TRACE_HOST_TRIGGER:
            self.unsupported("a trace record may meet a trace command or register write")
        self.last_record = now
        entry = TraceRecord(now, kind, context, slot, sequence & 0xFFFF, port, detail & 0x7FF)

        # Records after the stop are kept aside, so that the expectation can
        # reach past the end of a capture cut at another point by other latencies.
        if self.state == c.TRACE_STOPPED and self.trigger_index is not None:
            self.timeline.append(entry)
        if self.state == c.TRACE_STOPPED and self.stop_time is not None:
            self.drop_after_stop(now)
        if self.state not in (c.TRACE_ARMED, c.TRACE_TRIGGERED):
            return
        self.records.append(entry)
        self.timeline.append(entry)
        self.written = (self.written + 1) & 0xFFFFFFFF
        if self.state == c.TRACE_TRIGGERED:
            self.after += 1
            if self.after >= self.post:
                self.stop(now)
            return
        if self.matches(entry):
            self.trigger_index = len(self.records) - 1
            self.position = min(self.kept, self.trigger_index)
            self.kept_from = self.trigger_index - self.position
            self.host_triggered = kind == c.TRACE_HOST_TRIGGER
            self.after = 0
            if self.post == 0:
                self.stop(now)
            else:
                self.state = c.TRACE_TRIGGERED
            return
        self.kept_from = max(0, len(self.records) - self.kept)

    def stop(self, now):
        self.state = c.TRACE_STOPPED
        self.stop_time = now

    def drop_after_stop(self, now):
        """records of the stopping event itself are queued behind it and dropped"""
        if now == self.stop_time:
            self.dropped += 1
        elif now <= self.stop_time + c.TRACE_STOP_DRAIN_NS:
            self.dropped_known = False

    def matches(self, entry):
        if entry.kind == c.TRACE_HOST_TRIGGER:
            return True
        if entry.kind != c.TRACE_SKIP or not self.trigger_config >> 17 & 1:
            return False
        return bool(self.trigger_config >> 16 & 1) or entry.context == self.trigger_config & 0x1FF

    # commands

    def held(self):
        if self.state == c.TRACE_IDLE:
            return 0
        return len(self.records) - self.kept_from

    def readable(self):
        if self.state in (c.TRACE_TRIGGERED, c.TRACE_STOPPED):
            return self.held()
        return 0

    def status_byte(self):
        return (self.state | int(self.trigger_index is not None) << 2
                | int(self.host_triggered) << 3)

    def settle(self, earliest, latest, every_state):
        """refuse a command whose effect could meet a record"""
        if self.last_record is not None and self.last_record >= earliest and (
                every_state or self.state in (c.TRACE_ARMED, c.TRACE_TRIGGERED)):
            self.unsupported("a trace command or register write may meet a trace record")
        self.quiet_until = latest
        self.quiet_all = every_state

    def arm(self):
        self.state = c.TRACE_ARMED
        self.kept = min(self.pre, c.TRACE_RECORDS - 1 - self.post)
        self.records = []
        self.timeline = []
        self.kept_from = 0
        self.trigger_index = None
        self.position = 0
        self.host_triggered = False
        self.written = 0
        self.dropped = 0
        self.dropped_known = True
        self.stop_time = None
        self.read_position = 0

    def disarm(self):
        if self.state in (c.TRACE_ARMED, c.TRACE_TRIGGERED):
            self.state = c.TRACE_STOPPED

    def host_trigger(self, bridge):
        if self.state == c.TRACE_ARMED:
            self.record(c.TRACE_HOST_TRIGGER, detail=int(bridge))

    def command(self, code, count, bridge):
        if code == c.USB_ARM:
            self.arm()
        elif code == c.USB_DISARM:
            self.disarm()
        elif code == c.USB_TRIGGER:
            self.host_trigger(bridge)
        elif code == c.USB_REWIND:
            self.read_position = 0
        elif code in (c.USB_READ, c.USB_STATUS):
            left = max(0, self.readable() - self.read_position)
            taken = 0
            if code == c.USB_READ:
                taken = left if count == 0 else min(count, left)
            start = self.read_position
            self.read_position += taken
            self.responses.append((code, taken, self.status_byte(),
                                   self.held() - self.read_position,
                                   self.position if self.trigger_index is not None else 0, start))

    def host_write(self, address, data):
        if address == c.REG_TRACE_COMMAND:
            if data in (1, 2, 4):
                self.command({1: c.USB_ARM, 2: c.USB_DISARM, 4: c.USB_TRIGGER}[data], 0, False)
        elif address == c.REG_TRACE_TRIGGER:
            self.trigger_config = data & 0x301FF
        elif address == c.REG_TRACE_PRE:
            self.pre = data & 0x1FFF
        elif address == c.REG_TRACE_POST:
            self.post = data & 0x1FFF
        elif address == c.REG_TRACE_MASK:
            self.mask = data & 0xFFFE

    def usb_bytes(self, data):
        commands, self.partial = parse_commands(self.partial + data)
        for code, count in commands:
            self.command(code, count, True)

    def register_value(self, address):
        if address == c.REG_TRACE_STATUS:
            return self.status_byte() << 1 & 0x18 | self.state | self.held() << 16
        if address == c.REG_TRACE_TRIGGER:
            return self.trigger_config
        if address == c.REG_TRACE_PRE:
            return self.pre
        if address == c.REG_TRACE_POST:
            return self.post
        if address == c.REG_TRACE_MASK:
            return self.mask
        if address == c.REG_TRACE_POSITION:
            position = self.position if self.trigger_index is not None else 0
            return position | (self.held() - self.read_position) << 16
        if address == c.REG_TRACE_WRITTEN:
            return self.written
        if address == c.REG_TRACE_DROPPED:
            if not self.dropped_known:
                self.unsupported("TRACE_DROPPED read after a record that may meet the stop "
                                 "of the capture")
            return self.dropped
        return 0

    # expectation

    def window(self):
        """records around the trigger, index relative to it, offset in ns"""
        if self.trigger_index is None:
            return []
        trigger = self.records[self.trigger_index]
        first = max(0, self.kept_from - EXTRA_RECORDS)
        last = min(len(self.timeline), self.trigger_index + 1 + self.post + EXTRA_RECORDS)
        return [(index - self.trigger_index, round(self.timeline[index].time - trigger.time),
                 self.timeline[index].fields()) for index in range(first, last)]

    def held_records(self):
        return self.records[self.kept_from:] if self.state != c.TRACE_IDLE else []

    def signature(self):
        """what the ambiguity check compares between timing runs"""
        sides = {}
        for index, entry in enumerate(self.timeline):
            side = 0 if self.trigger_index is None else (index > self.trigger_index) - (
                index < self.trigger_index)
            sides.setdefault(track(entry.fields()), []).append((side, entry.fields()))
        return (self.responses, self.written, self.position, self.held(), sides)


# record and response bytes

NAMED_FIELDS = {
    c.TRACE_ALLOCATION: ("context", "slot", "sequence", "port", "detail"),
    c.TRACE_VERDICT: ("context", "port", "detail"),
    c.TRACE_COMMIT: ("context", "slot", "sequence", "port", "detail"),
    c.TRACE_ABORT: ("context", "slot", "sequence", "port", "detail"),
    c.TRACE_RELEASE: ("context", "slot", "sequence", "port", "detail"),
    c.TRACE_SKIP: ("context", "slot", "sequence", "port", "detail"),
    c.TRACE_READ_DONE: ("context", "slot", "port"),
    c.TRACE_HOST_WRITE: ("context", "sequence", "port", "detail"),
    c.TRACE_HOST_TRIGGER: ("detail",),
    c.TRACE_NET_RX_END: ("slot", "port", "detail"),
    c.TRACE_ATT_RX_END: ("slot", "port", "detail"),
    c.TRACE_NET_TX_SENT: ("slot", "port", "detail"),
    c.TRACE_ATT_TX_SENT: ("slot", "port", "detail"),
}


@dataclass(frozen=True)
class Decoded:
    kind: int
    time: int
    cycle: int
    context: int
    slot: int
    sequence: int
    port: int
    detail: int

    @property
    def stamp(self):
        return 50 * self.time + self.cycle

    def fields(self):
        return (self.kind, self.context, self.slot, self.sequence, self.port, self.detail)


def encode_record(stamp, fields):
    kind, context, slot, sequence, port, detail = fields
    time, cycle = divmod(stamp % c.TRACE_STAMP_SPAN, 50)
    word = (kind << 68 | time << 48 | cycle << 42 | context << 33 | slot << 29 | sequence << 13
            | port << 11 | detail)
    return word.to_bytes(c.USB_RECORD_BYTES, "big")


def decode_record(data):
    word = int.from_bytes(data, "big")
    return Decoded(word >> 68 & 0xF, word >> 48 & 0xFFFFF, word >> 42 & 0x3F, word >> 33 & 0x1FF,
                   word >> 29 & 0xF, word >> 13 & 0xFFFF, word >> 11 & 3, word & 0x7FF)


def stamp_offset(stamp, reference):
    """signed distance in core cycles, modulo the wrap of the 20-bit time"""
    span = c.TRACE_STAMP_SPAN
    return (stamp - reference + span // 2) % span - span // 2


def encode_response(code, records, status, remaining, position):
    header = bytes([c.USB_RESPONSE_MARK, code]) + len(records).to_bytes(2, "big")
    header += bytes([status]) + remaining.to_bytes(2, "big") + position.to_bytes(2, "big")
    return header + b"".join(records)


def split_responses(data):
    """bytes from the bridge to responses, and the text of the first fault"""
    responses = []
    index = 0
    while index < len(data):
        if len(data) - index < c.USB_HEADER_BYTES:
            left = len(data) - index
            return responses, f"{left} bytes after response {len(responses)} are no header"
        if data[index] != c.USB_RESPONSE_MARK:
            return responses, (f"byte {index} is {data[index]:#04x}, not the mark of "
                               f"response {len(responses)}")
        header = data[index:index + c.USB_HEADER_BYTES]
        count = header[2] << 8 | header[3]
        end = index + c.USB_HEADER_BYTES + count * c.USB_RECORD_BYTES
        if end > len(data):
            return responses, (f"response {len(responses)} announces {count} records but is "
                               "cut short")
        body = data[index + c.USB_HEADER_BYTES:end]
        records = [body[k:k + c.USB_RECORD_BYTES] for k in range(0, len(body), c.USB_RECORD_BYTES)]
        responses.append({"command": header[1], "count": count, "status": header[4],
                          "remaining": header[5] << 8 | header[6],
                          "position": header[7] << 8 | header[8], "records": records})
        index = end
    return responses, None
