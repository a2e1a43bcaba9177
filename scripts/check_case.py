#!/usr/bin/env python3
# Checker of one testbench run against the reference model

import argparse
import hashlib
import os
import sys
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pwe_model import constants as c  # noqa: E402
from pwe_model.case import (ORDER_MARGIN_NS, apply_rule, expect_lines, run_records,  # noqa: E402
                            run_streams)
from pwe_model.records import (RecordError, read_expect, read_lines, read_observed,  # noqa: E402
                               read_stimulus)
from pwe_model.simulator import ModelError  # noqa: E402

SHOW = 20


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = 0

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


def main():
    parser = argparse.ArgumentParser(description="compare observed.txt with the expected results")
    parser.add_argument("case", help="case folder with stimulus.txt and expect.txt")
    parser.add_argument("observed", help="observed.txt written by the testbench")
    arguments = parser.parse_args()

    name = os.path.basename(os.path.normpath(arguments.case))
    report = Report(name)

    # read the files
    try:
        stimulus_path = os.path.join(arguments.case, "stimulus.txt")
        expect_path = os.path.join(arguments.case, "expect.txt")
        records = read_stimulus(stimulus_path)
        expect = read_expect(expect_path)
        observed = read_observed(arguments.observed)
    except (OSError, RecordError) as error:
        report.fail(str(error))
        print(f"check_case: {name}: FAILED, files unreadable")
        return 2
    report.note(f"read {len(records)} stimulus records and the observed results")

    # rerun the model
    digest = bool(expect.digests)
    try:
        outcome = run_streams(records) if digest else run_records(records)
    except ModelError as error:
        report.fail(f"model: {error}")
        print(f"check_case: {name}: FAILED, model error")
        return 2
    for problem in outcome.problems():
        report.fail(f"case: {problem}")
    model_lines = [line for line in expect_lines(outcome, None) if not line.startswith("#")]
    file_lines = [text for _, text in read_lines(expect_path) if not text.startswith("latency_limit")]
    if model_lines != file_lines:
        report.fail("expect.txt differs from the model's results for stimulus.txt, regenerate it")
    report.note(f"model ran {outcome.runs} timing runs")

    # every error record fails
    for text, line in observed.errors:
        report.fail(f"observed line {line}: error {text}")

    # frames
    frames = 0
    for port in range(c.ATT_PORTS):
        if port in expect.digests:
            count, value = expect.digests[port]
            frames += check_digest(report, port, count, value, observed.frames[port])
        else:
            frames += check_port(report, port, outcome.frames[port], observed.frames[port],
                                 expect.latency_limit)
    tally = {context: [0, 0] for context in expect.streams}
    for port in range(c.NET_PORTS):
        streams = [stream for stream in expect.streams.values() if stream.port == port]
        if streams:
            frames += check_overloaded_port(report, port, streams, observed.net_frames[port],
                                            tally)
            report.note(f"network port {port} is overloaded, checked "
                        f"{len(observed.net_frames[port])} frames against "
                        f"{sum(len(s.offers) for s in streams)} offered")
        else:
            frames += check_net_port(report, port, outcome.net_frames[port],
                                     observed.net_frames[port])
    report.note(f"compared {frames} frames")

    # counters and reads
    for address, value in expect.counters:
        if address not in observed.counters:
            report.fail(f"counter {address:#08x} not read")
        elif observed.counters[address] != value:
            report.fail(f"counter {address:#08x} is {observed.counters[address]}, expected {value}")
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
    report.note(f"compared {len(expect.counters) + len(expect.observed_counters)} counters "
                f"and {len(expect.reads)} reads")

    if report.failures:
        print(f"check_case: {name}: FAILED with {report.failures} mismatches")
        return 1
    print(f"check_case: {name}: PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
