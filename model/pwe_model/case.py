# Nominal and corner runs of one test case

import copy

from . import constants as c
from .records import read_stimulus
from .simulator import ModelError, simulate
from .timing import Timing, corners
from .trace import encode_record, encode_response

ORDER_MARGIN_NS = 1000

# core cycles from reset to case time zero, for stamps made up from model times
STAMP_BASE = 7 * 50 + 13

# How many packets waited for an allocation retry depends on the latencies
# even where every frame and every other counter does not, so a case bounds
# it by the least and greatest value of its timing runs.
TIMING_COUNTERS = {c.REG_CLASS_COUNTERS + 64 * port + 4 * c.CLS_RETRIED
                   for port in range(c.NET_PORTS)}
DEFAULT_LATENCY_LIMIT_NS = 5000


class Frame:
    __slots__ = ("port", "data", "last_in", "ident", "context", "jitter", "first_out",
                 "earliest", "latest", "checked")

    def __init__(self, port, entry):
        self.port = port
        self.data, self.last_in, self.ident, self.context, self.jitter, self.first_out, prompt = entry
        self.earliest = self.first_out
        self.latest = self.first_out
        self.checked = prompt


class NetFrame:
    __slots__ = ("port", "data", "ident", "context", "att", "first_out")

    def __init__(self, port, entry):
        self.port = port
        self.data, self.ident, self.context, self.att, self.first_out = entry


class Outcome:
    """nominal result of a case with the ambiguities that the corners found"""

    def __init__(self, result, runs):
        self.result = result
        self.runs = runs
        self.frames = {port: [Frame(port, entry) for entry in result.frames[port]]
                       for port in range(c.ATT_PORTS)}
        self.net_frames = {port: [NetFrame(port, entry) for entry in result.net_frames[port]]
                           for port in range(c.NET_PORTS)}
        self.ambiguities = []
        self.unsupported = list(result.unsupported)
        self.free_counters = set()
        self.counter_ranges = {address: (value, value) for address, value in result.counters
                               if address in TIMING_COUNTERS}

    @property
    def valid(self):
        return not self.ambiguities and not self.unsupported

    def problems(self):
        return ([f"unsupported: {text}" for text in self.unsupported]
                + [f"ambiguous: {text}" for text in self.ambiguities])


def context_order(result):
    order = {}
    for port in range(c.ATT_PORTS):
        for entry in result.frames[port]:
            order.setdefault((port, entry[3]), []).append(entry[2])
    for port in range(c.NET_PORTS):
        for entry in result.net_frames[port]:
            order.setdefault((f"n{port}", entry[2]), []).append((entry[1], entry[0]))
    return order


def overload_view(result):
    return {port: [(s["context"], s["att"], s["header"], s["first"], s["offers"])
                   for s in streams] for port, streams in result.overload.items()}


def compare(outcome, timing, other, limit=20):
    """note every observable difference of a corner run from the nominal run"""
    nominal = outcome.result
    found = []
    for text in other.unsupported:
        if text not in outcome.unsupported:
            found.append(f"[{timing.name}] {text}")
    counters = dict(other.counters)
    for address, value in nominal.counters:
        if address in TIMING_COUNTERS and counters.get(address) is not None:
            low, high = outcome.counter_ranges[address]
            theirs = counters[address]
            outcome.counter_ranges[address] = (min(low, theirs), max(high, theirs))
        elif counters.get(address) != value:
            found.append(f"[{timing.name}] counter {address:#08x} is {value} nominal, "
                         f"{counters.get(address)} here")
    for ident, disposition in nominal.dispositions.items():
        theirs = other.dispositions.get(ident)
        if theirs != disposition:
            found.append(f"[{timing.name}] {ident} ends as {disposition!r} nominal, "
                         f"{theirs!r} here")
    mine = context_order(nominal)
    theirs = context_order(other)
    for key in sorted(set(mine) | set(theirs), key=str):
        if mine.get(key) != theirs.get(key):
            side = "network" if str(key[0]).startswith("n") else "attachment"
            found.append(f"[{timing.name}] {side} port {str(key[0]).lstrip('n')} context "
                         f"{key[1]} sends other frames or another order")
    if overload_view(nominal) != overload_view(other):
        found.append(f"[{timing.name}] the overloaded network ports or their offers differ")
    if nominal.trace_signature != other.trace_signature:
        found.append(f"[{timing.name}] the trace capture, its records near the trigger or its "
                     "responses differ")
    if nominal.observed_counters != other.observed_counters:
        found.append(f"[{timing.name}] the counter rules of the overloaded ports differ")
    for index, (read, other_read) in enumerate(zip(nominal.reads, other.reads)):
        if read != other_read:
            found.append(f"[{timing.name}] read {index} of {read[0]:#08x} gives "
                         f"{read[1]} nominal, {other_read[1]} here")
    outcome.ambiguities += found[:limit]

    # widen the release windows used for the order between contexts
    times = {}
    for port in range(c.ATT_PORTS):
        for entry in other.frames[port]:
            times[entry[2]] = (entry[5], entry[6])
    for port in range(c.ATT_PORTS):
        for frame in outcome.frames[port]:
            if frame.ident in times:
                first_out, prompt = times[frame.ident]
                frame.earliest = min(frame.earliest, first_out)
                frame.latest = max(frame.latest, first_out)
                frame.checked = frame.checked and prompt


def run_records(records, check=True, random_runs=6, keep_frames=True, trace=None):
    result = simulate(records, Timing(), keep_frames=keep_frames, trace=trace)
    runs = corners(random_runs)[1:] if check else []
    outcome = Outcome(result, len(runs) + 1)
    for timing in runs:
        other = simulate(records, timing, keep_frames=keep_frames)
        compare(outcome, timing, other)
    return outcome


def run_case(stimulus_path, check=True, random_runs=6, keep_frames=True, trace=None):
    return run_records(read_stimulus(stimulus_path), check, random_runs, keep_frames, trace)


def run_streams(records, probe_count=2000):
    """digest run of a case with long streams, checked on a shortened copy

    The corner runs take too long on a million packets per port, so they run
    on the same case cut to probe_count packets per stream, and the full
    case runs once with nominal timing.
    """
    probe = []
    last = 0.0
    for record in records:
        record = copy.copy(record)
        if record.kind in ("stream", "att_stream"):
            record.count = min(record.count, probe_count)
            wire = (c.PREAMBLE_BYTES + record.length + c.GAP_BYTES) * c.BYTE_NS
            if record.kind == "att_stream":
                wire = record.interval
            last = max(last, record.time + record.count * wire)
        probe.append(record)
    for record in probe:
        if record.kind == "end":
            record.time = min(record.time, last + 200000)
    checked = run_records(probe, check=True)
    outcome = run_records(records, check=False, keep_frames=False)
    outcome.ambiguities += [f"probe of {probe_count} packets: {text}" for text in checked.ambiguities]
    outcome.unsupported += [f"probe of {probe_count} packets: {text}" for text in checked.unsupported]
    outcome.free_counters |= {address for address, (low, high) in checked.counter_ranges.items()
                              if low != high}
    outcome.runs += checked.runs
    return outcome


def expect_lines(outcome, latency_limit=DEFAULT_LATENCY_LIMIT_NS):
    result = outcome.result
    lines = []
    if latency_limit is not None:
        lines.append(f"latency_limit {latency_limit}")
    for port in range(c.ATT_PORTS):
        if port in result.digests:
            count, digest = result.digests[port]
            lines.append(f"att_digest {port} {count} {digest}")
        for frame in outcome.frames[port]:
            last_in = f"{frame.last_in:.0f}" if frame.checked else "-"
            lines.append(f"att_frame {port} {frame.data.hex()} {last_in}")
    for port in range(c.NET_PORTS):
        if port in result.net_digests:
            count, digest = result.net_digests[port]
            lines.append(f"net_digest {port} {count} {digest}")
        for frame in outcome.net_frames[port]:
            lines.append(f"net_frame {port} {frame.data.hex()}")
        for stream in result.overload.get(port, []):
            lines.append(f"net_stream {port} {stream['context']} {stream['att']} "
                         f"{stream['header'].hex()} {stream['first']}")
            for payload in stream["offers"]:
                lines.append(f"net_offer {stream['context']} {payload.hex()}")
    for address, value in result.reads:
        lines.append(f"read {address:#08x} {value}")
    for code, count, state, remaining, position, start in result.trace_responses:
        lines.append(f"trace_response {code:#04x} {count} {state:#04x} {remaining} {position} "
                     f"{start}")
    for index, offset, fields in result.trace_window:
        lines.append(f"trace_record {index} {offset} " + " ".join(str(f) for f in fields))
    for address, value in result.counters:
        low, high = outcome.counter_ranges.get(address, (value, value))
        if address in outcome.free_counters:
            lines.append(f"# counter {address:#08x} depends on latencies, nominal {value}")
        elif low != high:
            lines.append(f"counter {address:#08x} {low}..{high}")
        else:
            lines.append(f"counter {address:#08x} {value}")
    for address, base, kind, contexts in result.observed_counters:
        lines.append(f"counter_observed {address:#08x} {base} {kind} "
                     + " ".join(str(context) for context in contexts))
    return lines


def write_expect(path, outcome, header, latency_limit=DEFAULT_LATENCY_LIMIT_NS):
    with open(path, "w") as handle:
        for text in header:
            handle.write(f"# {text}\n")
        for line in expect_lines(outcome, latency_limit):
            handle.write(line + "\n")


__all__ = ["ModelError", "Outcome", "run_case", "run_records", "write_expect", "expect_lines"]


def observed_lines(outcome):
    """what a testbench matching the nominal run would write to observed.txt"""
    result = outcome.result
    lines = []
    for port in range(c.ATT_PORTS):
        for frame in outcome.frames[port]:
            lines.append(f"att_frame {port} {frame.first_out:.0f} {frame.data.hex()} 1")
    for port in range(c.NET_PORTS):
        for entry in result.net_frames[port] + result.overload_sent.get(port, []):
            lines.append(f"net_frame {port} {entry[4]:.0f} {entry[0].hex()} 1")
    for index, (address, value) in enumerate(result.reads):
        lines.append(f"read {index} {address:#08x} {value}")
    for index, (code, count, state, remaining, position, start) in enumerate(
            result.trace_responses):
        records = [encode_record(round(record.time / c.CORE_CYCLE_NS) + STAMP_BASE,
                                 record.fields())
                   for record in result.trace_held[start:start + count]]
        data = encode_response(code, records, state, remaining, position)
        lines.append(f"usb_in {index} {data.hex()}")
    for address, value in result.counters:
        lines.append(f"counter {address:#08x} {value}")
    for address, _, _, _ in result.observed_counters:
        lines.append(f"counter {address:#08x} {observed_value(result, address)}")
    return lines


def observed_value(result, address):
    """value of a counter rule in the nominal run"""
    for rule_address, base, kind, contexts in result.observed_counters:
        if rule_address != address:
            continue
        sent = [entry for port in result.overload_sent for entry in result.overload_sent[port]
                if entry[2] in contexts]
        offered = sum(len(stream["offers"]) for port in result.overload
                      for stream in result.overload[port] if stream["context"] in contexts)
        return apply_rule(base, kind, len(sent), offered, sum(len(e[0]) + 4 for e in sent))
    raise KeyError(address)


def apply_rule(base, kind, sent, offered, sent_bytes):
    if kind == "sent":
        return base + sent
    if kind == "refused":
        return base + offered - sent
    if kind == "bytes":
        return base + sent_bytes
    if kind == "next":
        return (base - 1 + sent) % c.SEQUENCE_SPAN + 1
    raise ValueError(f"unknown counter rule {kind}")
