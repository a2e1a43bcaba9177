# Test case file records

from dataclasses import dataclass, field

from . import constants as c


class RecordError(Exception):
    pass


def parse_number(text):
    try:
        if text.lower().startswith("0x"):
            return int(text, 16)
        return int(text, 10)
    except ValueError:
        raise RecordError(f"not a number: {text!r}") from None


def parse_signed(text):
    if text.startswith("-"):
        return -parse_number(text[1:])
    return parse_number(text)


def parse_time(text):
    try:
        value = float(text)
    except ValueError:
        raise RecordError(f"not a time: {text!r}") from None
    if value < 0:
        raise RecordError(f"negative time: {text!r}")
    return value


def parse_bytes(text):
    if len(text) % 2:
        raise RecordError("frame bytes of odd length")
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise RecordError("frame bytes are not hexadecimal") from None


def format_time(value):
    if value == int(value):
        return str(int(value))
    return f"{value:.3f}"


@dataclass
class Record:
    kind: str
    line: int
    time: float = 0.0
    port: int = 0
    address: int = 0
    data: int = 0
    frame: bytes = b""
    badfcs: bool = False
    rxer: bool = False
    preamble: str = ""
    duration: float = 0.0
    ppm: float = 0.0
    count: int = 0
    length: int = 0
    context_first: int = 0
    context_count: int = 0
    period: int = 0
    pair: int = 0
    interval: float = 0.0
    release: bool = False
    mask: int = 0
    value: int = 0
    timeout: float = 0.0


STIMULUS_FIELDS = {
    "write": (4, 5), "read": (3, 3), "net": (4, 7), "att": (4, 7),
    "clock_stop": (4, 4), "drift": (4, 4), "end": (2, 2), "stream": (7, 9), "usb": (3, 3),
    "att_stream": (6, 6), "board_reset": (3, 3),
    "poll": (6, 6), "check_read": (5, 5), "phase_sweep": (3, 3), "delay_sweep": (4, 4),
    "sram_fault": (6, 6), "phy_skew": (4, 4), "barrier": (2, 2),
    "check_commit": (5, 5), "check_request": (5, 5), "check_edge": (3, 3),
}

# Records that the testbench carries out and the model does not predict
BRING_UP_RECORDS = ("poll", "check_read", "phase_sweep", "delay_sweep", "sram_fault", "phy_skew",
                    "barrier", "check_commit", "check_request", "check_edge")


def parse_stimulus_line(text, number):
    fields = text.split(" ")
    kind = fields[0]
    if kind not in STIMULUS_FIELDS:
        raise RecordError(f"line {number}: unknown record {kind!r}")
    low, high = STIMULUS_FIELDS[kind]
    if not low <= len(fields) <= high:
        raise RecordError(f"line {number}: {kind} takes {low - 1} to {high - 1} fields")
    record = Record(kind, number, parse_time(fields[1]))
    try:
        if kind == "write":
            record.address = parse_number(fields[2])
            record.data = parse_number(fields[3])
            if len(fields) == 5:
                if fields[4] != "release":
                    raise RecordError(f"unknown flag {fields[4]!r}")
                record.release = True
        elif kind == "read":
            record.address = parse_number(fields[2])
        elif kind in ("net", "att"):
            record.port = parse_number(fields[2])
            record.frame = parse_bytes(fields[3])
            for flag in fields[4:]:
                if flag == "badfcs":
                    record.badfcs = True
                elif flag == "rxer":
                    record.rxer = True
                elif flag in ("nopreamble", "badpreamble") and not record.preamble:
                    record.preamble = flag
                elif flag == "release":
                    record.release = True
                else:
                    raise RecordError(f"unknown flag {flag!r}")
            if not 0 <= record.port < 4:
                raise RecordError("port out of range")
        elif kind == "usb":
            record.frame = parse_bytes(fields[2])
            if not record.frame:
                raise RecordError("no bridge bytes")
        elif kind == "clock_stop":
            record.port = parse_number(fields[2])
            record.duration = parse_time(fields[3])
            if not 0 <= record.port < 8:
                raise RecordError("MAC out of range")
        elif kind == "board_reset":
            record.duration = parse_time(fields[2])
            if record.duration <= 0:
                raise RecordError("board reset of no length")
        elif kind == "drift":
            record.port = parse_number(fields[2])
            record.ppm = float(fields[3])
            if not 0 <= record.port < 8:
                raise RecordError("MAC out of range")
        elif kind == "stream":
            record.port = parse_number(fields[2])
            record.count = parse_number(fields[3])
            record.length = parse_number(fields[4])
            record.context_first = parse_number(fields[5])
            record.context_count = parse_number(fields[6])
            if not 0 <= record.port < 4:
                raise RecordError("port out of range")
            if not 64 <= record.length <= 1600 or record.count < 0:
                raise RecordError("stream length or count out of range")
            if record.context_count < 1 or record.context_first + record.context_count > 512:
                raise RecordError("stream contexts out of range")
            if len(fields) >= 8:
                record.period = parse_number(fields[7])
                if record.period != 0 and record.period < 64:
                    raise RecordError("stream impairment period below 64")
            if len(fields) == 9:
                record.pair = parse_number(fields[8])
                if record.pair < 0:
                    raise RecordError("negative entropy pair spacing")
        elif kind in ("poll", "check_read"):
            record.address = parse_number(fields[2])
            record.mask = parse_number(fields[3])
            record.value = parse_number(fields[4])
            if kind == "poll":
                record.timeout = parse_time(fields[5])
        elif kind in ("check_commit", "check_request"):
            record.context_first = parse_number(fields[2])
            record.value = parse_number(fields[3])
            record.timeout = parse_time(fields[4])
            if not 0 <= record.context_first < c.CONTEXTS or not 0 <= record.value <= 0xFFFF:
                raise RecordError("context or sequence out of range")
        elif kind == "check_edge":
            record.count = parse_number(fields[2])
        elif kind == "phase_sweep":
            record.count = parse_number(fields[2])
        elif kind == "delay_sweep":
            record.port = parse_number(fields[2])
            record.count = parse_number(fields[3])
            if not 0 <= record.port < 8:
                raise RecordError("MAC out of range")
        elif kind == "sram_fault":
            record.port = parse_number(fields[2])
            if not 0 <= record.port < 3 or fields[3] not in ("stuck", "bridge"):
                raise RecordError("device or fault kind out of range")
            record.mask = parse_number(fields[4])
            record.value = parse_number(fields[5])
        elif kind == "phy_skew":
            record.port = parse_number(fields[2])
            record.duration = parse_time(fields[3])
            if not 0 <= record.port < 8:
                raise RecordError("MAC out of range")
        elif kind == "att_stream":
            record.port = parse_number(fields[2])
            record.count = parse_number(fields[3])
            record.length = parse_number(fields[4])
            record.interval = parse_time(fields[5])
            if not 0 <= record.port < 4:
                raise RecordError("port out of range")
            if not 64 <= record.length <= 1518 or record.count < 0:
                raise RecordError("stream length or count out of range")
            wire = (c.PREAMBLE_BYTES + record.length + c.GAP_BYTES) * c.BYTE_NS
            if record.interval < wire:
                raise RecordError("att_stream interval shorter than the frame on the wire")
    except (RecordError, ValueError) as error:
        raise RecordError(f"line {number}: {error}") from None
    return record


def read_lines(path):
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n").rstrip("\r")
            if not text.strip() or text.startswith("#"):
                continue
            yield number, text


def read_stimulus(path):
    return [parse_stimulus_line(text, number) for number, text in read_lines(path)]


def parse_stimulus_text(text):
    records = []
    for number, line in enumerate(text.splitlines(), 1):
        if line.strip() and not line.startswith("#"):
            records.append(parse_stimulus_line(line, number))
    return records


@dataclass
class Stream:
    port: int
    context: int
    att: int
    header: bytes
    first: int = None
    offers: list = field(default_factory=list)


@dataclass
class Expect:
    frames: dict = field(default_factory=lambda: {p: [] for p in range(4)})
    net_frames: dict = field(default_factory=lambda: {p: [] for p in range(4)})
    streams: dict = field(default_factory=dict)
    digests: dict = field(default_factory=dict)
    net_digests: dict = field(default_factory=dict)
    counters: list = field(default_factory=list)
    counter_ranges: list = field(default_factory=list)
    observed_counters: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    latency_limit: float = None
    trace_responses: list = field(default_factory=list)
    trace_records: list = field(default_factory=list)
    windows: list = field(default_factory=list)


COUNTER_RULES = ("sent", "refused", "bytes", "next")


def parse_port(text):
    port = parse_number(text)
    if not 0 <= port < 4:
        raise RecordError(f"port {port} out of range")
    return port


def read_expect(path):
    expect = Expect()
    for number, text in read_lines(path):
        fields = text.split(" ")
        kind = fields[0]
        try:
            if kind == "att_frame" and len(fields) == 4:
                last_in = None if fields[3] == "-" else parse_time(fields[3])
                expect.frames[parse_number(fields[1])].append((parse_bytes(fields[2]), last_in))
            elif kind == "att_digest" and len(fields) == 4:
                expect.digests[parse_number(fields[1])] = (parse_number(fields[2]), fields[3])
            elif kind == "net_digest" and len(fields) == 4:
                expect.net_digests[parse_port(fields[1])] = (parse_number(fields[2]), fields[3])
            elif kind == "counter" and len(fields) == 3 and ".." in fields[2]:
                low, high = (parse_number(text) for text in fields[2].split("..", 1))
                if low > high:
                    raise RecordError(f"counter range {fields[2]} is empty")
                expect.counter_ranges.append((parse_number(fields[1]), low, high))
            elif kind == "counter" and len(fields) == 3:
                expect.counters.append((parse_number(fields[1]), parse_number(fields[2])))
            elif kind == "read" and len(fields) == 3:
                expect.reads.append((parse_number(fields[1]), parse_number(fields[2])))
            elif kind == "latency_limit" and len(fields) == 2:
                expect.latency_limit = parse_time(fields[1])
            elif kind == "trace_response" and len(fields) == 7:
                expect.trace_responses.append(tuple(parse_number(f) for f in fields[1:]))
            elif kind == "trace_record" and len(fields) == 9:
                values = tuple(parse_number(f) for f in fields[1:])
                expect.trace_records.append((values[0], values[1], values[2:]))
            elif kind == "phase_window_expect" and len(fields) == 3:
                expect.windows.append((kind, None, parse_signed(fields[1]), parse_signed(fields[2])))
            elif kind == "delay_window_expect" and len(fields) == 4:
                expect.windows.append((kind, parse_number(fields[1]), parse_signed(fields[2]),
                                       parse_signed(fields[3])))
            elif kind == "lane_fault" and len(fields) == 4:
                expect.windows.append((kind, parse_number(fields[1]), parse_number(fields[2]),
                                       parse_number(fields[3])))
            elif kind == "net_frame" and len(fields) == 3:
                expect.net_frames[parse_port(fields[1])].append(parse_bytes(fields[2]))
            elif kind == "net_stream" and len(fields) == 6:
                context = parse_number(fields[2])
                if context in expect.streams:
                    raise RecordError(f"second net_stream of context {context}")
                first = None if fields[5] == "-" else parse_number(fields[5])
                expect.streams[context] = Stream(parse_port(fields[1]), context,
                                                 parse_port(fields[3]), parse_bytes(fields[4]),
                                                 first)
            elif kind == "net_offer" and len(fields) == 3:
                context = parse_number(fields[1])
                if context not in expect.streams:
                    raise RecordError(f"net_offer of context {context} before its net_stream")
                expect.streams[context].offers.append(parse_bytes(fields[2]))
            elif kind == "counter_observed" and len(fields) >= 5:
                if fields[3] not in COUNTER_RULES:
                    raise RecordError(f"unknown counter rule {fields[3]!r}")
                contexts = [parse_number(field) for field in fields[4:]]
                if any(context not in expect.streams for context in contexts):
                    raise RecordError("counter_observed names a context without net_stream")
                expect.observed_counters.append(
                    (parse_number(fields[1]), parse_number(fields[2]), fields[3], contexts))
            else:
                raise RecordError(f"unparsable record {text[:60]!r}")
        except (RecordError, KeyError) as error:
            raise RecordError(f"{path}:{number}: {error}") from None
    return expect


@dataclass
class Observed:
    frames: dict = field(default_factory=lambda: {p: [] for p in range(4)})
    net_frames: dict = field(default_factory=lambda: {p: [] for p in range(4)})
    counters: dict = field(default_factory=dict)
    reads: list = field(default_factory=list)
    errors: list = field(default_factory=list)
    usb: list = field(default_factory=list)
    digests: dict = field(default_factory=dict)
    polls: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    alignments: list = field(default_factory=list)


def read_observed(path):
    observed = Observed()
    for number, text in read_lines(path):
        fields = text.split(" ")
        kind = fields[0]
        try:
            if kind == "att_frame" and len(fields) == 5:
                port = parse_number(fields[1])
                if fields[4] not in ("0", "1"):
                    raise RecordError("FCS_OK must be 0 or 1")
                observed.frames[port].append(
                    (parse_time(fields[2]), parse_bytes(fields[3]), fields[4] == "1", number))
            elif kind == "net_frame" and len(fields) == 5:
                port = parse_port(fields[1])
                if fields[4] not in ("0", "1"):
                    raise RecordError("FCS_OK must be 0 or 1")
                observed.net_frames[port].append(
                    (parse_time(fields[2]), parse_bytes(fields[3]), fields[4] == "1", number))
            elif kind == "counter" and len(fields) == 3:
                observed.counters[parse_number(fields[1])] = parse_number(fields[2])
            elif kind in ("att_digest", "net_digest") and len(fields) == 4:
                observed.digests[(kind[:3], parse_port(fields[1]))] = (parse_number(fields[2]),
                                                                      fields[3], number)
            elif kind == "read" and len(fields) == 4:
                observed.reads.append((parse_number(fields[2]), parse_number(fields[3]), number))
            elif kind in ("poll", "check_read") and len(fields) == 4:
                observed.polls.append((kind, parse_time(fields[1]), parse_number(fields[2]),
                                       parse_number(fields[3]), number))
            elif kind in ("check_commit", "check_request") and len(fields) == 4:
                observed.alignments.append((kind, parse_time(fields[1]), parse_number(fields[2]),
                                            parse_number(fields[3]), number))
            elif kind == "check_edge" and len(fields) == 3:
                observed.alignments.append((kind, parse_time(fields[1]), 0, parse_number(fields[2]),
                                            number))
            elif kind == "phase_window" and len(fields) == 4:
                observed.windows.append((kind, None) + tuple(parse_signed(f) for f in fields[1:]))
            elif kind == "delay_window" and len(fields) == 7:
                observed.windows.append((kind, parse_number(fields[1]))
                                        + tuple(parse_signed(f) for f in fields[2:]))
            elif kind == "usb_in" and len(fields) == 3:
                observed.usb.append((parse_time(fields[1]), parse_bytes(fields[2]), number))
            elif kind == "error" and len(fields) >= 2:
                observed.errors.append((" ".join(fields[1:]), number))
            else:
                raise RecordError(f"unparsable record {text[:60]!r}")
        except (RecordError, KeyError) as error:
            raise RecordError(f"{path}:{number}: {error}") from None
    return observed
