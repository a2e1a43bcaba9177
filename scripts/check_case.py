#!/usr/bin/env python3
# Checker of one testbench run against the reference model

import argparse
import hashlib
import os
import sys
import tempfile
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pwe_model import constants as c  # noqa: E402
from pwe_model.case import (ORDER_MARGIN_NS, apply_rule, expect_lines, run_records,  # noqa: E402
                            run_streams)
from pwe_model.records import (RecordError, parse_stimulus_line, read_expect,  # noqa: E402
                               read_lines, read_observed)
from pwe_model.simulator import ModelError  # noqa: E402
from pwe_model.trace import (NAMED_FIELDS, decode_record, split_responses,  # noqa: E402
                             stamp_offset, track)

SHOW = 20

# Largest distance between a record's stamp and the model's time for it,
# both taken from the trigger record, and the margin inside the ends of a
# capture over which every expected record must have been kept.
STAMP_TOLERANCE_NS = 5000
FIELD_NAMES = ("context", "slot", "sequence", "port", "detail")

# Records of the bring-up procedures, which the testbench carries out and
# this checker judges. The model takes none of them, and it runs only the
# records after the last barrier, because the bring-up before it has no
# traffic that the model must know of.
TESTBENCH_RECORDS = ("poll", "check_read", "phase_sweep", "delay_sweep", "sram_fault",
                     "phy_skew", "barrier", "check_commit", "check_request", "check_edge")
EXPECT_RECORDS = ("phase_window_expect", "delay_window_expect", "lane_fault")
ALIGNMENT_RECORDS = ("check_commit", "check_request", "check_edge")
OBSERVED_RECORDS = ("poll", "check_read", "phase_window", "delay_window",
                    "corner") + ALIGNMENT_RECORDS
CORNERS = ("middle", "minimum", "maximum")

# MEM_TEST registers of device d at 0x000200 + 32 d
MEM_TEST_LANES_LOW = 0x000208
MEM_TEST_LANES_HIGH = 0x00020C
MEM_TEST_FAIL_ADDRESS = 0x000210
MEM_TEST_STRIDE = 32


def model_stimulus(lines):
    """stimulus records for the model: after the last barrier behind a sweep, without testbench records"""
    sweeps = [index for index, (_, text) in enumerate(lines)
              if text.split(" ")[0] in ("phase_sweep", "delay_sweep")]
    barriers = [index for index, (_, text) in enumerate(lines)
                if text.split(" ")[0] == "barrier" and sweeps and index > sweeps[-1]]
    first = barriers[-1] + 1 if barriers else 0
    return [(number, text) for number, text in lines[first:]
            if text.split(" ")[0] not in TESTBENCH_RECORDS]


def split_lines(path, kinds):
    """records of the given kinds, and a copy of the file without them"""
    mine, rest = [], []
    for number, text in read_lines(path):
        (mine if text.split(" ")[0] in kinds else rest).append((number, text))
    return mine, rest


def read_without(path, kinds, reader, folder):
    mine, rest = split_lines(path, kinds)
    copy = os.path.join(folder, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write("".join(text + "\n" for _, text in rest))
    return mine, reader(copy)


class Bringup:
    """testbench records of the stimulus, expectations and observations"""

    def __init__(self, stimulus, expect, observed):
        self.stimulus = [(number, text.split(" ")) for number, text in stimulus
                         if text.split(" ")[0] in TESTBENCH_RECORDS]
        self.expect = [(number, text.split(" ")) for number, text in expect]
        self.observed = [(number, text.split(" ")) for number, text in observed]

    def of(self, records, kind):
        return [(number, fields) for number, fields in records if fields[0] == kind]

    def swept_counters(self):
        """counter blocks that the frames of a delay sweep change beside the model"""
        blocks = []
        for _, fields in self.of(self.stimulus, "delay_sweep"):
            mac = int(fields[2], 0)
            blocks.append(c.REG_MAC_COUNTERS + 64 * mac)
            if mac < c.NET_PORTS:
                blocks.append(c.REG_CLASS_COUNTERS + 64 * mac)
            else:
                blocks.append(c.REG_ENCAP_COUNTERS + 64 * (mac - c.NET_PORTS))
        return blocks


def corner_of(report, bringup):
    corners = [fields[1] for _, fields in bringup.of(bringup.observed, "corner")
               if len(fields) == 2]
    if len(corners) != 1:
        report.fail(f"observed results name {len(corners)} pin delay corners, expected one")
        return None
    return corners[0]


def expected_for(report, records, corner, width):
    """expectations of the run's corner, a line without a corner holding for all"""
    chosen = []
    for number, fields in records:
        if len(fields) == width + 1 and fields[width] not in CORNERS:
            report.fail(f"expect line {number}: unknown corner {fields[width]}")
        elif len(fields) == width or fields[width] == corner:
            chosen.append((number, fields[:width]))
        elif len(fields) != width + 1:
            report.fail(f"expect line {number}: {fields[0]} takes {width - 1} or {width} fields")
    return chosen


def edge_text(value):
    return value if value == "limit" else str(int(value))


def check_phase_windows(report, bringup, corner):
    sweeps = bringup.of(bringup.stimulus, "phase_sweep")
    seen = bringup.of(bringup.observed, "phase_window")
    wanted = expected_for(report, bringup.of(bringup.expect, "phase_window_expect"), corner, 3)
    if not sweeps and not wanted:
        return
    if len(wanted) != len(sweeps):
        report.fail(f"{len(sweeps)} phase sweeps, {len(wanted)} phase_window_expect lines for the "
                    f"{corner} corner")
    if len(seen) != len(sweeps):
        report.fail(f"{len(sweeps)} phase sweeps, {len(seen)} phase_window results")
    for (line, fields), (_, expected) in zip(seen, wanted):
        low, high, middle = (int(text) for text in fields[1:4])
        want_low, want_high = (int(text) for text in expected[1:3])
        if abs(low - want_low) > 1 or abs(high - want_high) > 1:
            report.fail(f"observed line {line}: phase window {low} to {high}, the SRAM budget "
                        f"gives {want_low} to {want_high} at the {corner} corner, within one step")
        elif middle != low + (high - low) // 2:
            report.fail(f"observed line {line}: phase middle {middle} is not the middle of "
                        f"{low} to {high}")
        else:
            report.note(f"phase window {low} to {high} steps, budget {want_low} to {want_high}")


def check_delay_windows(report, bringup, corner):
    sweeps = bringup.of(bringup.stimulus, "delay_sweep")
    seen = bringup.of(bringup.observed, "delay_window")
    wanted = expected_for(report, bringup.of(bringup.expect, "delay_window_expect"), corner, 4)
    if not sweeps and not wanted:
        return
    if len(wanted) != len(sweeps):
        report.fail(f"{len(sweeps)} delay sweeps, {len(wanted)} delay_window_expect lines for the "
                    f"{corner} corner")
    if len(seen) != len(sweeps):
        report.fail(f"{len(sweeps)} delay sweeps, {len(seen)} delay_window results")
    for (_, sweep), (line, fields), (_, expected) in zip(sweeps, seen, wanted):
        step = int(sweep[4], 0) if len(sweep) > 4 else 1
        mac, low, high, middle, limit_low, limit_high = (int(text, 0) for text in fields[1:7])
        if mac != int(sweep[2], 0) or mac != int(expected[1], 0):
            report.fail(f"observed line {line}: delay window of MAC {mac}, the sweep and its "
                        f"expectation name MAC {sweep[2]} and {expected[1]}")
            continue
        for side, edge, limit, want in (("lower", low, limit_low, expected[2]),
                                        ("upper", high, limit_high, expected[3])):
            if want == "limit":
                good = limit == 1
            else:
                good = limit == 0 and abs(edge - int(want)) <= step
            if not good:
                report.fail(f"observed line {line}: {side} edge of MAC {mac} at {edge}"
                            f"{' (CFLAG)' if limit else ''}, expected {edge_text(want)} within "
                            f"{step} taps")
        if middle != low + (high - low) // 2:
            report.fail(f"observed line {line}: delay middle {middle} is not the middle of "
                        f"{low} to {high}")
        report.note(f"MAC {mac} delay window {low} to {high} taps, expected "
                    f"{edge_text(expected[2])} to {edge_text(expected[3])}")


def check_host_records(report, bringup):
    """check_read values under their masks, one poll result per poll"""
    asked = bringup.of(bringup.stimulus, "check_read")
    seen = bringup.of(bringup.observed, "check_read")
    if len(seen) != len(asked):
        report.fail(f"{len(asked)} check_read records, {len(seen)} results")
    for (_, fields), (line, result) in zip(asked, seen):
        address, mask, value = (int(text, 0) for text in fields[2:5])
        got_address, got = int(result[2], 0), int(result[3], 0)
        if got_address != address or got & mask != value:
            report.fail(f"observed line {line}: check_read of {got_address:#08x} gives {got:#010x}, "
                        f"expected {value:#010x} under {mask:#010x} at {address:#08x}")
    polls = bringup.of(bringup.stimulus, "poll")
    if len(bringup.of(bringup.observed, "poll")) != len(polls):
        report.fail(f"{len(polls)} poll records, {len(bringup.of(bringup.observed, 'poll'))} "
                    "ended with their value")
    if asked or polls:
        report.note(f"compared {len(seen)} check_read results and {len(polls)} polls")


def check_lane_faults(report, bringup):
    reads = {}
    for _, fields in bringup.of(bringup.observed, "check_read"):
        reads[int(fields[2], 0)] = int(fields[3], 0)
    for number, fields in bringup.of(bringup.expect, "lane_fault"):
        device, lanes, first = int(fields[1], 0), int(fields[2], 16), int(fields[3], 0)
        base = MEM_TEST_STRIDE * device
        needed = [MEM_TEST_LANES_LOW + base, MEM_TEST_LANES_HIGH + base,
                  MEM_TEST_FAIL_ADDRESS + base]
        missing = [address for address in needed if address not in reads]
        if missing:
            report.fail(f"expect line {number}: lane_fault of device {device} needs check_read "
                        f"results of {', '.join(f'{address:#08x}' for address in missing)}")
            continue
        seen_lanes = reads[needed[0]] | (reads[needed[1]] & 0xF) << 32
        seen_first = reads[needed[2]] & 0xFFFFF
        if seen_lanes != lanes or seen_first != first:
            report.fail(f"device {device} reports lanes {seen_lanes:09x} first failing at "
                        f"{seen_first:#07x}, expected lanes {lanes:09x} at {first:#07x}")
        else:
            report.note(f"device {device} reports lanes {lanes:09x} first failing at {first:#07x}")


def check_alignment(report, bringup):
    """commit, request and core edge of each alignment record against its result"""
    asked = [(number, fields) for number, fields in bringup.stimulus
             if fields[0] in ALIGNMENT_RECORDS]
    if not asked:
        return
    results = {}
    for line, fields in bringup.observed:
        if fields[0] in ALIGNMENT_RECORDS:
            key = (fields[0],) if fields[0] == "check_edge" else tuple(fields[:1] + fields[2:4])
            results.setdefault(key, deque()).append((line, fields))
    offsets = {kind: [] for kind in ALIGNMENT_RECORDS}
    for number, fields in asked:
        kind = fields[0]
        key = (kind,) if kind == "check_edge" else tuple(fields[:1] + fields[2:4])
        if not results.get(key):
            report.fail(f"stimulus line {number}: {' '.join(fields)} has no result")
            continue
        line, result = results[key].popleft()
        expected, seen = float(fields[1]), float(result[1])
        if kind == "check_edge":
            edge = int(result[2], 0)
            offsets[kind].append(edge - int(fields[2], 0))
            if edge != int(fields[2], 0):
                report.fail(f"observed line {line}: case time {seen:.0f} ns is core edge {edge} "
                            f"after the core reset, the case assumes edge {fields[2]}")
            continue
        offset = seen - expected
        offsets[kind].append(round(offset / c.CORE_CYCLE_NS))
        if abs(offset) > float(fields[4]):
            report.fail(f"observed line {line}: {kind} of context {fields[2]} sequence "
                        f"{fields[3]} at {seen:.0f} ns, expected at {expected:.0f} ns within "
                        f"{float(fields[4]):.0f} ns")
    for key, left in results.items():
        for line, _ in left:
            report.fail(f"observed line {line}: {key[0]} result without its record")
    summary = [f"{len(values)} {kind} offsets {min(values)} to {max(values)} cycles"
               for kind, values in offsets.items() if values]
    report.note("alignment: " + (", ".join(summary) or "no results"))


def check_bringup(report, bringup):
    check_host_records(report, bringup)
    check_lane_faults(report, bringup)
    check_alignment(report, bringup)
    sweeps = bringup.of(bringup.stimulus, "phase_sweep") + bringup.of(bringup.stimulus, "delay_sweep")
    if not sweeps:
        return
    corner = corner_of(report, bringup)
    if corner is not None:
        check_phase_windows(report, bringup, corner)
        check_delay_windows(report, bringup, corner)


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0
        self.latencies = []

    def fail(self, text):
        self.failures += 1
        if self.failures <= SHOW:
            print(f"check_case: {self.name}: FAIL {text}")
        elif self.failures == SHOW + 1:
            print(f"check_case: {self.name}: further failures not shown")

    def note(self, text):
        print(f"check_case: {self.name}: {text}")


def short(data):
    text = data.hex()
    return text if len(text) <= 40 else f"{text[:32]}...({len(data)} bytes)"


def check_port(report, port, expected, observed, latency_limit):
    queues = {}
    for frame in expected:
        queues.setdefault(frame.context, deque()).append(frame)
    matched = 0
    for first_out, data, fcs_ok, line in observed:
        if not fcs_ok:
            report.fail(f"observed line {line}: frame on port {port} has a bad FCS")
        found = None
        for queue in queues.values():
            if queue and queue[0].data == data:
                found = queue[0]
                break
        if found is None:
            for queue in queues.values():
                if len(queue) > 1 and queue[1].data == data:
                    skipped = queue.popleft()
                    report.fail(f"observed line {line}: {skipped.ident} of context "
                                f"{skipped.context} on port {port} is missing or wrong")
                    found = queue[0]
                    break
        if found is None:
            heads = [queue[0] for queue in queues.values() if queue]
            hint = f", next expected {short(min(heads, key=lambda f: f.first_out).data)}" if heads else ""
            report.fail(f"observed line {line}: unexpected frame on port {port} "
                        f"{short(data)}{hint}")
            continue
        for context, queue in queues.items():
            if context != found.context and queue and \
                    queue[0].latest + ORDER_MARGIN_NS < found.earliest:
                report.fail(f"observed line {line}: frame of context {found.context} on port "
                            f"{port} came before {queue[0].ident} of context {context}")
                break
        queues[found.context].popleft()
        matched += 1
        if latency_limit is not None and found.checked:
            latency = first_out - found.last_in
            allowed = latency_limit + found.jitter * c.TICK_NS
            report.latencies.append((latency - found.jitter * c.TICK_NS, found.ident, len(data)))
            if latency > allowed:
                report.fail(f"observed line {line}: latency {latency:.0f} ns of {found.ident} "
                            f"exceeds {allowed:.0f} ns")
    for queue in queues.values():
        for frame in queue:
            report.fail(f"missing frame {frame.ident} of context {frame.context} on port "
                        f"{port}: {short(frame.data)}")
    return matched


def check_net_port(report, port, expected, observed):
    """frames of each context in order, contexts interleaved freely"""
    queues = {}
    for frame in expected:
        queues.setdefault(frame.context, deque()).append(frame)
    matched = 0
    for _, data, fcs_ok, line in observed:
        if not fcs_ok:
            report.fail(f"observed line {line}: frame on network port {port} has a bad FCS")
        found = None
        for queue in queues.values():
            if queue and queue[0].data == data:
                found = queue
                break
        if found is None:
            for queue in queues.values():
                if len(queue) > 1 and queue[1].data == data:
                    skipped = queue.popleft()
                    report.fail(f"observed line {line}: {skipped.ident} of context "
                                f"{skipped.context} on network port {port} is missing or wrong")
                    found = queue
                    break
        if found is None:
            heads = [queue[0] for queue in queues.values() if queue]
            hint = f", next expected {short(heads[0].data)}" if heads else ""
            report.fail(f"observed line {line}: unexpected frame on network port {port} "
                        f"{short(data)}{hint}")
            continue
        found.popleft()
        matched += 1
    for queue in queues.values():
        for frame in queue:
            report.fail(f"missing frame {frame.ident} of context {frame.context} on network "
                        f"port {port}: {short(frame.data)}")
    return matched


def check_overloaded_port(report, port, streams, observed, tally):
    """sent frames of each context numbered without a gap, payloads a subsequence of the offers"""
    position = {stream.context: 0 for stream in streams}
    number = {stream.context: stream.first for stream in streams}
    for _, data, fcs_ok, line in observed:
        if not fcs_ok:
            report.fail(f"observed line {line}: frame on network port {port} has a bad FCS")
        owners = [stream for stream in streams if data.startswith(stream.header)]
        if not owners:
            report.fail(f"observed line {line}: frame on overloaded network port {port} has "
                        f"the header of no offered context: {short(data)}")
            continue
        stream = max(owners, key=lambda item: len(item.header))
        context = stream.context
        body = data[len(stream.header):]
        if stream.first is not None:
            word = int.from_bytes(body[:4], "big")
            body = body[4:]
            if word >> 16:
                report.fail(f"observed line {line}: control word {word:#010x} of context "
                            f"{context} has fields other than the sequence set")
            sequence = word & 0xFFFF
            if sequence != number[context]:
                report.fail(f"observed line {line}: context {context} on network port {port} "
                            f"sent sequence {sequence}, expected {number[context]} "
                            "(a gap or a repeat)")

                # count on from the number seen, so one gap fails once
                number[context] = sequence
            if number[context]:
                number[context] = number[context] % c.SEQUENCE_SPAN + 1
        offers = stream.offers
        start = position[context]
        index = next((i for i in range(start, len(offers)) if offers[i] == body), None)
        if index is None:
            report.fail(f"observed line {line}: payload of context {context} on network port "
                        f"{port} is not one of the offered frames after offer {start}: "
                        f"{short(body)}")
            continue
        position[context] = index + 1
        tally[context][0] += 1
        tally[context][1] += len(data) + c.FCS_BYTES
    return sum(tally[stream.context][0] for stream in streams)


def check_written_digest(report, side, port, count, digest, written):
    """a digest that the testbench wrote in place of the frames"""
    seen_count, seen_digest, line = written
    if seen_count != count:
        report.fail(f"observed line {line}: {side} port {port} sent {seen_count} frames, "
                    f"expected {count}")
    elif seen_digest != digest:
        report.fail(f"observed line {line}: {side} port {port} frames differ from the "
                    "expected digest")
    return seen_count


def check_digest(report, port, count, digest, observed):
    hasher = hashlib.sha256()
    for _, data, fcs_ok, line in observed:
        if not fcs_ok:
            report.fail(f"observed line {line}: frame on port {port} has a bad FCS")
        hasher.update(data.hex().encode() + b"\n")
    if len(observed) != count:
        report.fail(f"port {port} sent {len(observed)} frames, expected {count}")
    elif hasher.hexdigest() != digest:
        report.fail(f"port {port} frames differ from the expected digest")
    return len(observed)


def describe(fields):
    kind, context, slot, sequence, port, detail = fields
    return (f"kind {kind} context {context} slot {slot} sequence {sequence} port {port} "
            f"detail {detail}")


def check_responses(report, expected, responses):
    """header fields of every response, and records that repeat after a rewind"""
    capture = []
    if len(responses) != len(expected):
        report.fail(f"{len(responses)} bridge responses seen, {len(expected)} expected")
    for number, (response, want) in enumerate(zip(responses, expected)):
        code, count, status, remaining, position, start = want
        seen = (response["command"], response["count"], response["status"],
                response["remaining"], response["position"])
        if seen != (code, count, status, remaining, position):
            report.fail(f"bridge response {number} has command {seen[0]:#04x}, {seen[1]} records, "
                        f"state byte {seen[2]:#04x}, {seen[3]} left, trigger at {seen[4]}; "
                        f"expected {code:#04x}, {count}, {status:#04x}, {remaining}, {position}")
        for offset, data in enumerate(response["records"]):
            index = start + offset
            if index < len(capture):
                if capture[index] != data:
                    report.fail(f"bridge response {number}: record {index} differs from the "
                                "same record read before")
            elif index == len(capture):
                capture.append(data)
            else:
                report.fail(f"bridge response {number} starts at record {start}, after "
                            f"{len(capture)} records read")
                break
    return capture


def check_record_fields(report, index, record):
    if record.kind not in NAMED_FIELDS:
        report.fail(f"trace record {index} has kind {record.kind}, which is never written")
        return
    if record.cycle > 49:
        report.fail(f"trace record {index} has cycle {record.cycle}")
    for name in FIELD_NAMES:
        if name not in NAMED_FIELDS[record.kind] and getattr(record, name):
            report.fail(f"trace record {index} of kind {record.kind} has {name} "
                        f"{getattr(record, name)}, which must be zero")


def check_trace(report, expect, observed):
    data = b"".join(chunk for _, chunk, _ in observed.usb)
    if not expect.trace_responses and not data:
        return 0
    responses, fault = split_responses(data)
    if fault:
        report.fail(f"bridge bytes: {fault}")
    capture = check_responses(report, expect.trace_responses, responses)
    records = [decode_record(data) for data in capture]
    report.note(f"compared {len(responses)} bridge responses, {len(records)} trace records read")
    if not expect.trace_records:
        return len(responses)

    # kinds, fields and stamp order
    for index, record in enumerate(records):
        check_record_fields(report, index, record)
        if index and stamp_offset(record.stamp, records[index - 1].stamp) < 0:
            report.fail(f"trace record {index} is stamped before record {index - 1}")

    # trigger record
    position = expect.trace_responses[-1][4]
    trigger = next((fields for index, _, fields in expect.trace_records if index == 0), None)
    if position >= len(records):
        report.fail(f"trigger position {position} is beyond the {len(records)} records read")
        return len(responses)
    if records[position].fields() != trigger:
        report.fail(f"trigger record {position} is {describe(records[position].fields())}, "
                    f"expected {describe(trigger)}")
    reference = records[position].stamp

    # each track a suffix of the model's records before the trigger and a prefix after it
    wanted = {}
    for index, offset, fields in expect.trace_records:
        if index:
            wanted.setdefault(track(fields), ([], []))[index > 0].append((offset, fields))
    seen = {}
    for index, record in enumerate(records):
        if index != position:
            offset = stamp_offset(record.stamp, reference) * c.CORE_CYCLE_NS
            seen.setdefault(track(record.fields()), ([], []))[index > position].append(
                (offset, record.fields(), index))
    first = stamp_offset(records[0].stamp, reference) * c.CORE_CYCLE_NS
    last = stamp_offset(records[-1].stamp, reference) * c.CORE_CYCLE_NS
    for key in sorted(set(wanted) | set(seen)):
        for after in (False, True):
            side = "after" if after else "before"
            model = wanted.get(key, ([], []))[after]
            mine = seen.get(key, ([], []))[after]
            if len(mine) > len(model):
                report.fail(f"{len(mine)} trace records of track {key} {side} the trigger, "
                            f"the model has {len(model)}")
                continue
            pairs = zip(mine, model[:len(mine)] if after else model[len(model) - len(mine):])
            for (offset, fields, index), (model_offset, model_fields) in pairs:
                if fields != model_fields:
                    report.fail(f"trace record {index} is {describe(fields)}, the model has "
                                f"{describe(model_fields)} there")
                elif abs(offset - model_offset) > STAMP_TOLERANCE_NS:
                    report.fail(f"trace record {index} ({describe(fields)}) is stamped "
                                f"{offset} ns from the trigger, the model {model_offset} ns")
            if after:
                inside = [f for o, f in model if o <= last - STAMP_TOLERANCE_NS]
            else:
                inside = [f for o, f in model if o >= first + STAMP_TOLERANCE_NS]
            if len(inside) > len(mine):
                report.fail(f"track {key} has {len(mine)} records {side} the trigger, the "
                            f"model {len(inside)} inside the capture")
    return len(responses)


def main():
    parser = argparse.ArgumentParser(description="compare observed.txt with the expected results")
    parser.add_argument("case", help="case folder with stimulus.txt and expect.txt")
    parser.add_argument("observed", help="observed.txt written by the testbench")
    arguments = parser.parse_args()

    name = os.path.basename(os.path.normpath(arguments.case))
    report = Report(name)

    # read the files, the bring-up records apart
    try:
        stimulus_path = os.path.join(arguments.case, "stimulus.txt")
        expect_path = os.path.join(arguments.case, "expect.txt")
        stimulus_lines = list(read_lines(stimulus_path))
        records = [parse_stimulus_line(text, number)
                   for number, text in model_stimulus(stimulus_lines)]
        with tempfile.TemporaryDirectory() as folder:
            expect_mine, expect = read_without(expect_path, EXPECT_RECORDS, read_expect, folder)
            observed_mine, observed = read_without(arguments.observed, OBSERVED_RECORDS,
                                                   read_observed, folder)
        bringup = Bringup(stimulus_lines, expect_mine, observed_mine)
    except (OSError, RecordError, ValueError, IndexError) as error:
        report.fail(str(error))
        print(f"check_case: {name}: FAILED, files unreadable")
        return 2
    report.note(f"read {len(records)} stimulus records and the observed results")

    # rerun the model
    digest = bool(expect.digests or expect.net_digests)
    try:
        outcome = run_streams(records) if digest else run_records(records)
    except ModelError as error:
        report.fail(f"model: {error}")
        print(f"check_case: {name}: FAILED, model error")
        return 2
    for problem in outcome.problems():
        report.fail(f"case: {problem}")
    model_lines = [line for line in expect_lines(outcome, None) if not line.startswith("#")]
    file_lines = [text for _, text in read_lines(expect_path)
                  if not text.startswith("latency_limit") and text.split(" ")[0] not in EXPECT_RECORDS]
    if model_lines != file_lines:
        report.fail("expect.txt differs from the model's results for stimulus.txt, regenerate it")
    report.note(f"model ran {outcome.runs} timing runs")

    # every error record fails
    for text, line in observed.errors:
        report.fail(f"observed line {line}: error {text}")

    # frames
    frames = 0
    for port in range(c.ATT_PORTS):
        if port in expect.digests and ("att", port) in observed.digests:
            count, value = expect.digests[port]
            frames += check_written_digest(report, "attachment", port, count, value,
                                           observed.digests[("att", port)])
            if observed.frames[port]:
                report.fail(f"attachment port {port} has frames beside its digest")
        elif port in expect.digests:
            count, value = expect.digests[port]
            frames += check_digest(report, port, count, value, observed.frames[port])
        else:
            frames += check_port(report, port, outcome.frames[port], observed.frames[port],
                                 expect.latency_limit)
    tally = {context: [0, 0] for context in expect.streams}
    for port in range(c.NET_PORTS):
        streams = [stream for stream in expect.streams.values() if stream.port == port]
        if port in expect.net_digests:
            count, value = expect.net_digests[port]
            if ("net", port) in observed.digests:
                frames += check_written_digest(report, "network", port, count, value,
                                               observed.digests[("net", port)])
            else:
                report.fail(f"network port {port} has no digest in the observed results")
            if observed.net_frames[port]:
                report.fail(f"network port {port} has frames beside its digest")
        elif streams:
            frames += check_overloaded_port(report, port, streams, observed.net_frames[port],
                                            tally)
            report.note(f"network port {port} is overloaded, checked "
                        f"{len(observed.net_frames[port])} frames against "
                        f"{sum(len(s.offers) for s in streams)} offered")
        else:
            frames += check_net_port(report, port, outcome.net_frames[port],
                                     observed.net_frames[port])
    report.note(f"compared {frames} frames")
    if report.latencies:
        worst, ident, length = max(report.latencies)
        report.note(f"latency beyond the jitter delay: {len(report.latencies)} frames checked, "
                    f"worst {worst:.0f} ns ({ident}, {length}-byte payload)")

    # counters and reads, leaving out the blocks that a delay sweep's frames change
    swept = bringup.swept_counters()
    if swept:
        report.note("left out the counters of " + ", ".join(f"{base:#08x}" for base in swept)
                    + ", which the delay sweep's frames change")
    for address, value in expect.counters:
        if any(base <= address < base + 64 for base in swept):
            continue
        if address not in observed.counters:
            report.fail(f"counter {address:#08x} not read")
        elif observed.counters[address] != value:
            report.fail(f"counter {address:#08x} is {observed.counters[address]}, expected {value}")
    for address, low, high in expect.counter_ranges:
        if any(base <= address < base + 64 for base in swept):
            continue
        if address not in observed.counters:
            report.fail(f"counter {address:#08x} not read")
        elif not low <= observed.counters[address] <= high:
            report.fail(f"counter {address:#08x} is {observed.counters[address]}, expected "
                        f"{low} to {high}")
    for address, base, kind, contexts in expect.observed_counters:
        sent = sum(tally[context][0] for context in contexts)
        sent_bytes = sum(tally[context][1] for context in contexts)
        offered = sum(len(expect.streams[context].offers) for context in contexts)
        value = apply_rule(base, kind, sent, offered, sent_bytes)
        if address not in observed.counters:
            report.fail(f"counter {address:#08x} not read")
        elif observed.counters[address] != value:
            report.fail(f"counter {address:#08x} is {observed.counters[address]}, expected "
                        f"{value} from the observed frames ({kind})")
    if len(observed.reads) != len(expect.reads):
        report.fail(f"{len(observed.reads)} reads observed, {len(expect.reads)} expected")
    for (address, value), (seen_address, seen_value, line) in zip(expect.reads, observed.reads):
        if seen_address != address or seen_value != value:
            report.fail(f"observed line {line}: read {seen_address:#08x} gives {seen_value:#x}, "
                        f"expected {address:#08x} {value:#x}")
    compared = len(expect.counters) + len(expect.counter_ranges) + len(expect.observed_counters)
    report.note(f"compared {compared} counters "
                f"and {len(expect.reads)} reads")
    check_trace(report, expect, observed)
    try:
        check_bringup(report, bringup)
    except (ValueError, IndexError) as error:
        report.fail(f"bring-up records unreadable: {error}")

    if report.failures:
        print(f"check_case: {name}: FAILED with {report.failures} mismatches")
        return 1
    print(f"check_case: {name}: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
