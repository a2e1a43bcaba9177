#!/usr/bin/env python3
# Traffic generator for the top-level testbench

import argparse
import math
import os
import random
import sys
import time
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pwe_model import constants as c  # noqa: E402
from pwe_model.build import (CaseBuilder, config_word, next_hop_words, port_mac,  # noqa: E402
                             port_mac_words, return_word)
from pwe_model.case import (DEFAULT_LATENCY_LIMIT_NS, run_records, run_streams,  # noqa: E402
                            write_expect)
from pwe_model.frames import (ETHERTYPE_MPLS, SOURCE_MAC, control_word, entropy_pair,  # noqa: E402
                              label_entry, payload_bytes)
from pwe_model.records import format_time, parse_stimulus_line, parse_stimulus_text  # noqa: E402

from check_case import model_stimulus  # noqa: E402

US = 1000
ATTEMPTS = 12

# A paused attachment port reads exactly four frames of 1,000 bytes
PAUSED_PAYLOAD = 1000
PAUSED_READ = 4


# traffic helpers

def start_after(builder, time):
    for port in range(c.NET_PORTS):
        builder.wait(port, time)


def send(builder, port, context, sequences, payload=100, first_gap=3 * US, **options):
    """send sequences back to back, pausing after the first so it commits alone"""
    times = []
    for index, sequence in enumerate(sequences):
        times.append(builder.pw(port, context, sequence, payload, **options))
        if index == 0 and first_gap:
            builder.wait(port, builder.free(port) + first_gap)
    return times


def settle(builder, port, gap=4 * US):
    """leave room for the previous frame to commit before a related one arrives"""
    builder.wait(port, builder.free(port) + gap)


def finish(builder, margin=100 * US):
    builder.end(builder.last_in + margin)


def shuffle_window(rng, sequences, reach):
    order = list(sequences)
    for index in range(1, len(order) - 1):
        if rng.random() < 0.25:
            other = min(len(order) - 1, index + rng.randint(1, reach))
            order[index], order[other] = order[other], order[index]
    return order


def wrap(sequence):
    return (sequence - 1) % c.SEQUENCE_SPAN + 1


# random traffic cases

def case_reorder(builder, rng):
    builder.setup()
    contexts = []
    for index in range(4):
        context = 16 * index + rng.randrange(16)
        builder.context(context, port=index % 4, jitter=rng.choice([3, 5]),
                        loss=rng.choice([20, 30, 60]))
        contexts.append(context)
    start_after(builder, builder.host_free + US)
    late = []
    for round_index in range(3):
        for index, context in enumerate(contexts):
            port = (index + round_index) % c.NET_PORTS
            base = 1 + 40 * round_index
            sequences = list(range(base, base + 30))
            lost = set(rng.sample(sequences[3:-3], rng.randrange(3)))
            order = [s for s in shuffle_window(rng, sequences, 1) if s not in lost]
            copies = set(rng.sample(order[3:], 2))
            payload = rng.choice([64, 100, 200])
            for position, sequence in enumerate(order):
                builder.pw(port, context, sequence, payload)
                if position == 0 and round_index == 0:
                    settle(builder, port)
                if sequence in copies:
                    builder.pw(port, context, sequence, payload)
            late += [(port, context, sequence) for sequence in sorted(lost)[:1]]
        for port in range(c.NET_PORTS):
            builder.wait(port, builder.free(port) + 100 * US)
    for port, context, sequence in late:
        builder.pw(port, context, sequence, 80)
    finish(builder, 100 * US)


def case_sequence_wrap(builder, rng):
    builder.setup()
    builder.context(3, port=2, loss=20)
    builder.context(4, port=2, cw=False, sequenced=False)
    start_after(builder, builder.host_free + US)
    sequences = [wrap(s) for s in range(65528, 65528 + 24)]
    order = shuffle_window(rng, sequences, 2)
    send(builder, 0, 3, order, 90)
    builder.pw(0, 3, 0, 90)
    builder.pw(0, 3, wrap(65530), 90)
    builder.wait(0, builder.free(0) + 10 * US)
    send(builder, 0, 3, [wrap(s) for s in range(65552, 65560)], 90, first_gap=0)
    finish(builder)


def case_unsequenced(builder, rng):
    builder.setup()
    builder.context(20, port=3, sequenced=False, cw=True, jitter=3)
    builder.context(21, port=3, sequenced=False, cw=False)
    start_after(builder, builder.host_free + US)
    for index in range(40):
        context = 20 if index % 3 else 21
        sequence = rng.choice([0, 7, 65535, rng.randrange(1, 65536)])
        builder.pw(1, context, sequence, rng.choice([20, 64, 300]), cw=(context == 20),
                   badfcs=(index == 17), rxer=(index == 25))
    builder.wait(1, builder.free(1) + 25 * US)
    finish(builder)


def case_min_absorb(builder, rng):
    builder.setup()
    for port in range(c.NET_PORTS):
        builder.context(40 + port, port=port, loss=50)
    start_after(builder, builder.host_free + US)
    for port in range(c.NET_PORTS):
        send(builder, port, 40 + port, range(1, 1 + 50), 38, first_gap=4 * US)
    finish(builder)


def fill_paused(builder, port, context, count, payload=60):
    """send count frames to a paused attachment port, its first five of 1,000 bytes

    The port reads four of them into its transmit FIFO and frees their slots,
    and the fifth waits for room, whatever the exact room is. The frames
    behind it stay in the release queue.
    """
    send(builder, port, context, range(1, PAUSED_READ + 2), PAUSED_PAYLOAD, first_gap=3 * US)
    send(builder, port, context, range(PAUSED_READ + 2, count + 1), payload, first_gap=0)


def case_min_drop(builder, rng):
    builder.setup()
    paused = [50, 52, 53, 54, 55]
    for context in paused + [56]:
        builder.context(context, port=0, loss=100)
    builder.context(51, port=1, loss=100)
    builder.context(57, port=2, loss=100)
    effect = builder.write(c.REG_PORT_PAUSE, 1 << 4, builder.host_free)
    start_after(builder, effect + US)

    # take every credit of the paused port, the last with context 56, then
    # fill the slots of its other contexts
    fill_paused(builder, 1, 50, 16 + PAUSED_READ)
    send(builder, 1, 56, [1], 60, first_gap=0)
    start_after(builder, builder.free(1) + 5 * US)
    for index, context in enumerate(paused[1:]):
        send(builder, 2 + index % 2, context, range(1, 17), 60, first_gap=3 * US)
    send(builder, 0, 51, [1], 100, first_gap=0)
    send(builder, 0, 57, [1], 38, first_gap=0)

    # Five holds stall port 0 for about 84 us. Long frames fill its FIFO past the
    # admission room, so the minimum frames behind them are dropped whole, and
    # the burst ends well before the stall does.
    builder.wait(0, max(builder.free(port) for port in range(c.NET_PORTS)) + 10 * US)
    builder.pw(0, 50, 17 + PAUSED_READ, 38)
    for context in paused[1:]:
        builder.pw(0, context, 17, 38)
    send(builder, 0, 51, range(2, 7), 1492, first_gap=0)
    burst = 14 + rng.randrange(6)
    send(builder, 0, 57, range(2, 2 + burst), 38, first_gap=0)
    builder.wait(0, builder.free(0) + 60 * US)
    send(builder, 0, 57, range(2 + burst, 6 + burst), 38, first_gap=0)
    resume = builder.free(0) + 40 * US
    builder.write(c.REG_PORT_PAUSE, 0, resume)
    builder.wait(0, resume + 10 * US)
    finish(builder, 250 * US)


def case_mac_errors(builder, rng):
    builder.setup()
    builder.context(60, port=1, loss=40)
    start_after(builder, builder.host_free + US)
    send(builder, 2, 60, [1, 2], 100)
    errors = [
        (3, 100, {"badfcs": True}),
        (4, 100, {"rxer": True}),
        (5, 1600 - 22, {}),
        (6, 10, {}),
        (7, 1548, {}),
        (8, 40, {"length_field": 10}),
        (9, 60, {"length_field": 2}),
        (10, 100, {"first_nibble": 1}),
        (10, 100, {"fragment": 2}),
    ]
    for sequence, payload, options in errors:
        settle(builder, 2)
        builder.pw(2, 60, sequence, payload, **options)
        settle(builder, 2)
        if sequence == 8:
            builder.pw(2, 60, sequence, 40, length_field=50)
        elif sequence == 9:
            builder.pw(2, 60, sequence, 60, length_field=40)
        else:
            builder.pw(2, 60, sequence, 100)
    settle(builder, 2)
    send(builder, 2, 60, range(11, 20), 100, first_gap=0)
    finish(builder)


def case_classifier(builder, rng):
    builder.setup(tunnels=(0x300, 0x301))
    builder.context(70, port=0, loss=40)
    start_after(builder, builder.host_free + US)
    send(builder, 3, 70, [1, 2], 100)
    settle(builder, 3)
    builder.pw(3, 70, 3, 100, destination=bytes.fromhex("02000000ffff"))
    builder.pw(3, 70, 3, 100, ethertype=0x0800)
    builder.pw(3, 70, 3, 100, labels=[3])
    builder.pw(3, 70, 3, 100, labels=[0x200])
    builder.pw(3, 70, 3, 100, labels=[0, 2, 0x300, 0x301])
    frame = builder.pw_frame(3, 70, 3, 100)
    builder.net(3, frame[:14] + bytes.fromhex("00300100") + frame[14:])
    broken = bytearray(frame)
    broken[14 + 2] &= 0xFE
    builder.net(3, bytes(broken) + bytes(4))
    builder.pw(3, 71, 1, 100)
    builder.pw(3, 70, 3, 100, labels=[c.CONTEXTS + 0x1000 + 5])
    builder.pw(3, 70, 3, 100, labels=[0x300], vlan=0x0123)
    settle(builder, 3)
    builder.pw(3, 70, 4, 100, labels=[0, 2, 0x301])
    settle(builder, 3)
    builder.pw(3, 70, 5, 100, labels=[2])
    settle(builder, 3)
    builder.pw(3, 70, 5, 100, labels=[0x301])
    settle(builder, 3)
    send(builder, 3, 70, range(6, 12), 100, first_gap=0)
    finish(builder)


def case_late(builder, rng):
    builder.setup()
    builder.context(80, port=2, loss=20)
    builder.context(81, port=3, loss=20, jitter=4)
    start_after(builder, builder.host_free + US)
    for context, port in ((80, 0), (81, 1)):
        send(builder, port, context, [1, 2, 3], 120)
        send(builder, port, context, [5, 6, 7], 120, first_gap=0)
        builder.wait(port, builder.free(port) + 8 * US)
        builder.pw(port, context, 4, 120)
        send(builder, port, context, [8, 10, 11, 12], 120, first_gap=0)
        builder.wait(port, builder.free(port) + 45 * US)
        builder.pw(port, context, 9, 120)
        builder.pw(port, context, 12, 120)
        send(builder, port, context, [13, 14, 15], 120, first_gap=0)
    finish(builder)


def case_host_config(builder, rng):
    builder.setup()
    builder.context(90, port=0, jitter=0, loss=30)
    start_after(builder, builder.host_free + US)
    send(builder, 1, 90, range(1, 9), 100)
    effect = builder.context(90, port=3, jitter=6, loss=30, time=builder.free(1) + 10 * US)
    start_after(builder, effect + US)
    send(builder, 1, 90, range(9, 17), 100, first_gap=0)
    effect = builder.write(c.REG_CONTEXT + 16 * 90, config_word(enable=False, port=3),
                           builder.free(1) + 20 * US)
    effect = builder.write(c.REG_CONTEXT + 16 * 90, config_word(enable=False, sequenced=False,
                                                                port=3), effect + 30 * US)
    builder.read(c.REG_CONTEXT + 16 * 90 + 12, effect + 5 * US)
    effect = builder.context(90, sequenced=False, cw=True, port=2, time=builder.host_free + US)
    start_after(builder, effect + US)
    send(builder, 1, 90, [3, 3, 0, 7], 100, first_gap=0)
    builder.wait(1, builder.free(1) + 10 * US)
    finish(builder)


# review cases

def case_r1(builder, rng):
    builder.setup()
    builder.context(100, port=0, loss=5000)
    builder.context(101, port=1, loss=5000)
    start_after(builder, builder.host_free + US)
    send(builder, 0, 100, [s for s in range(90, 150) if s != 100], 98)
    send(builder, 1, 101, [s for s in range(90, 150) if s not in (100, 101)], 98)
    finish(builder)


def case_r2(builder, rng):
    builder.setup()
    builder.context(110, port=2, loss=3000)
    builder.context(111, port=2, loss=3000)
    builder.context(112, port=3, loss=3000)
    start_after(builder, builder.host_free + US)
    payload = 200
    wire = (8 + payload + 4 + 12) * c.BYTE_NS
    period = 2 * wire / 1.02
    base = builder.free(0)
    for port in (0, 1, 2):
        builder.wait(port, base)
    send(builder, 0, 110, [1], payload)
    send(builder, 2, 111, [1], payload)
    send(builder, 3, 112, [1], payload)
    start = max(builder.free(0), builder.free(2)) + 2 * US
    sequence = 2
    hole = 20
    late = None
    for index in range(110):
        port = index % 2
        when = start + index * period / 2
        if sequence == hole:
            late = sequence
        else:
            builder.pw(port, 110, sequence, payload, time=max(when, builder.free(port)))
        sequence += 1
        if index == 26:
            builder.pw(port ^ 1, 110, late, payload, time=max(when + period / 4, builder.free(port ^ 1)))
        if index % 9 == 4:
            builder.pw(2, 111, 2 + index // 9, payload, time=max(when, builder.free(2)))
        if index % 6 == 0:
            builder.pw(3, 112, 2 + index // 6, payload, time=max(when, builder.free(3)))
    finish(builder, 60 * US)


def case_r3(builder, rng):
    builder.setup()
    builder.context(120, port=1, loss=12)
    start_after(builder, builder.host_free + US)
    send(builder, 2, 120, [98, 99], 100)
    last_in = send(builder, 2, 120, range(101, 106), 100, first_gap=0)[-1][1]
    builder.pw(2, 120, 100, 1514 - 22, time=last_in + 3 * US)
    send(builder, 2, 120, range(106, 122), 100, first_gap=0)
    finish(builder)


def case_r4(builder, rng):
    builder.setup()
    builder.context(9, port=0, loss=30, jitter=20)
    start_after(builder, builder.host_free + US)
    send(builder, 1, 9, range(1, 6), 100)
    start, last_in = builder.pw(1, 9, 6, 1514 - 22)
    disable = builder.write(c.REG_CONTEXT + 16 * 9, config_word(enable=False), start + 1 * US)
    builder.write(c.REG_CONTEXT + 16 * 9, config_word(), disable + 5 * US)
    builder.wait(1, builder.host_free + US)
    builder.pw(1, 9, 7, 100)
    drained = builder.read(c.REG_CONTEXT + 16 * 9 + 12, builder.free(1) + 50 * US)
    enable = builder.context(9, port=2, jitter=0, loss=30, time=drained + 2 * US)
    start_after(builder, enable + US)
    send(builder, 1, 9, range(500, 510), 100)
    finish(builder)


HELD_CONTEXT = 90
HELD_PORT = 0

# sequences 1 and 2 leave in the drain, so E is 3 at the timers write
HELD_EXPECTED = 3


def case_timers_after_held_enable(builder, rng):
    """a CTX_TIMERS write after an enable held off for the drain leaves the context disabled"""
    builder.setup()

    # keep every record from the arm until a host trigger stops the capture
    builder.write(c.REG_TRACE_TRIGGER, 0)
    builder.write(c.REG_TRACE_PRE, c.TRACE_RECORDS - 1)
    builder.write(c.REG_TRACE_POST, 0)
    arm = usb(builder, builder.host_free + 2 * US, "41")
    builder.context(HELD_CONTEXT, port=HELD_PORT, jitter=30, loss=30,
                    time=arm + c.USB_COMMAND_MAX_NS + US)
    start_after(builder, builder.host_free + US)
    send(builder, 1, HELD_CONTEXT, [1, 2], 100)

    # disable and enable at once while both packets wait out their jitter delay
    config = c.REG_CONTEXT + 16 * HELD_CONTEXT
    disable = builder.write(config, config_word(enable=False), builder.free(1) + 2 * US)
    builder.write(config, config_word(), disable)
    drained = builder.read(config + 12, builder.free(1) + 40 * US)
    builder.pw(1, HELD_CONTEXT, 3, 100, time=max(builder.free(1), drained + US))

    # write the timers alone, stop the capture behind its record and read it back
    timers = builder.write(config + 4, 30 << 16 | 2, builder.free(1) + 4 * US)
    trigger = usb(builder, timers + US, "54")
    usb(builder, trigger + 5 * US, "53")
    usb(builder, trigger + 10 * US, "520000")

    # frames that must still meet a disabled context
    builder.read(config + 12, timers + US)
    builder.wait(1, trigger + c.USB_COMMAND_MAX_NS + US)
    send(builder, 1, HELD_CONTEXT, [4, 5, 6], 100, first_gap=0)
    builder.read(config + 12, builder.free(1) + 4 * US)

    # Mask every record before the traffic that follows, because the model
    # compares the records after the stop between its timing runs and the
    # commits of that traffic may see E before or after a release.
    builder.write(c.REG_TRACE_MASK, 0, builder.host_free)

    # enable with CTX_CONFIG, after which the context synchronizes again
    enable = builder.write(config, config_word(), builder.host_free + US)
    start_after(builder, enable + US)
    send(builder, 1, HELD_CONTEXT, range(7, 12), 100)
    builder.read(config + 12, builder.free(1) + 10 * US)
    finish(builder, 60 * US)


def case_r5(builder, rng):
    builder.setup()
    builder.context(130, port=1, loss=200)
    builder.context(131, port=2, sequenced=False)
    builder.context(132, port=2, loss=50)
    effect = builder.write(c.REG_PORT_PAUSE, 1 << 5, builder.host_free)
    start_after(builder, effect + US)
    head = 17 + PAUSED_READ
    fill_paused(builder, 0, 130, head - 1, 100)
    builder.wait(0, builder.free(0) + 4 * US)
    builder.pw(0, 130, head + 8, 100)
    builder.wait(0, builder.free(0) + 20 * US)
    builder.pw(0, 130, head, 100)
    builder.wait(0, builder.free(0) + 20 * US)
    resume = builder.write(c.REG_PORT_PAUSE, 0, builder.free(0))
    builder.wait(0, resume + 10 * US)
    send(builder, 0, 130, range(head, head + 8), 100, first_gap=0)
    send(builder, 3, 131, [0, 5, 0], 80)
    send(builder, 3, 132, [1, 0, 2], 80)
    finish(builder, 60 * US)


def case_r10(builder, rng):
    builder.setup()
    for port in range(c.NET_PORTS):
        builder.context(140 + port, port=port, loss=100)
    start_after(builder, builder.host_free + US)
    for port in range(c.NET_PORTS):
        send(builder, port, 140 + port, [1, 2], 100)
    together = max(builder.free(port) for port in range(c.NET_PORTS)) + 10 * US
    for port in range(c.NET_PORTS):
        builder.pw(port, 140 + port, 3, 1514 - 22, time=together)
    finish(builder)


def case_same_context_line_rate(builder, rng):
    builder.setup()
    builder.context(240, port=2, loss=100)
    start_after(builder, builder.host_free + US)
    send(builder, 0, 240, [1], 98)
    sequence = 2
    for burst in range(3):
        together = max(builder.free(port) for port in range(c.NET_PORTS)) + 25 * US
        start_after(builder, together)
        for _ in range(3):
            for port in range(c.NET_PORTS):
                builder.pw(port, 240, sequence, 98)
                sequence += 1
    finish(builder)


def case_latency_jitter(builder, rng):
    """four ports release together after each jitter delay, one scanner row"""
    builder.setup()
    delays = (1, 13, 100)
    for group, delay in enumerate(delays):
        for port in range(c.NET_PORTS):
            builder.context(192 + 16 * group + 4 * port, port=port, loss=400, jitter=delay)
    start_after(builder, builder.host_free + US)
    for group, delay in enumerate(delays):
        for port in range(c.NET_PORTS):
            send(builder, port, 192 + 16 * group + 4 * port, [1], 102)
        sequence = 2
        for payload in (102, 1518 - 26, 102, 1518 - 26):
            # let the attachment ports drain a long frame, so each one is idle
            gap = 16 * US if payload == 102 and sequence > 2 else 2 * US
            together = max(builder.free(port) for port in range(c.NET_PORTS)) + gap
            for port in range(c.NET_PORTS):
                builder.pw(port, 192 + 16 * group + 4 * port, sequence, payload, time=together)
            sequence += 1
        start_after(builder, max(builder.free(port) for port in range(c.NET_PORTS)) + delay * US + 20 * US)
    finish(builder, 150 * US)


def case_latency_under_load(builder, rng):
    """long in-sequence frames to idle ports while every network port runs at line rate"""
    builder.setup()

    # Measure on attachment ports 0 and 1, whose two contexts share a
    # scanner row. The load goes to ports 2 and 3, spread over every scanner
    # and many rows, so its allocations, commits and verdicts meet the scans.
    # Half of it is late and only loads the engine with an allocation and a
    # verdict, because four network ports would overrun two attachment ports.
    measured = (208, 212)
    delays = (1, 7, 13)
    loaded = [17 + 37 * k for k in range(8)]
    late = [31 + 61 * k for k in range(4)]
    for port, context in enumerate(measured):
        builder.context(context, port=port, loss=400, jitter=delays[0])
    for index, context in enumerate(loaded):
        builder.write(c.REG_CONTEXT + 16 * context, config_word(port=2 + index % 2))
    for context in late:
        builder.write(c.REG_CONTEXT + 16 * context, config_word(port=3, resync=255))
    start_after(builder, builder.host_free + US)

    # synchronize every context
    for port, context in enumerate(measured):
        builder.pw(port, context, 1, 102)
    for port in range(c.NET_PORTS):
        for context in (loaded[2 * port], loaded[2 * port + 1], late[port]):
            builder.pw(port, context, 1, 102)
    start_after(builder, max(builder.free(port) for port in range(c.NET_PORTS)) + 20 * US)

    sequences = {context: 2 for context in loaded}
    late_sequence = 40000
    measured_sequence = 2
    for round_index, delay in enumerate(delays):
        if round_index > 0:
            changed = builder.host_free
            for port, context in enumerate(measured):
                changed = builder.context(context, port=port, loss=400, jitter=delay,
                                          time=max(builder.host_free, changed))
            start_after(builder, changed + US)

        # 128-byte frames at line rate, a long measured frame in the middle
        together = max(builder.free(port) for port in range(c.NET_PORTS))
        for port in range(c.NET_PORTS):
            builder.wait(port, together)
        for index in range(24):
            if index == 10:
                middle = max(builder.free(port) for port in range(2))
                for port, context in enumerate(measured):
                    builder.pw(port, context, measured_sequence, 1518 - 26, time=middle)
            for port in range(c.NET_PORTS):
                if (index + port) % 2:
                    builder.pw(port, late[port], late_sequence, 102)
                    late_sequence += 1
                else:
                    context = loaded[2 * port + index // 2 % 2]
                    builder.pw(port, context, sequences[context], 102)
                    sequences[context] += 1
        measured_sequence += 1

        # let the attachment ports drain before the next round
        start_after(builder, max(builder.free(port) for port in range(c.NET_PORTS)) + delay * US + 30 * US)
    finish(builder, 60 * US)


CHAIN_PAYLOAD = 100
CHAIN_LOSS_WAIT = 30


def case_host_access_release_chains(builder, rng):
    """CTX_STATUS reads and CTX_CONFIG writes met by four release chains of 15"""
    builder.setup()

    # Put the chain contexts in one scanner row, so their loss waits expire in
    # one sweep. The other contexts carry traffic meanwhile and hold their
    # packets for a jitter delay that ends after the chains have left.
    chains = [384 + 4 * port for port in range(c.NET_PORTS)]
    others = [100 + port for port in range(c.NET_PORTS)]
    quiet = 500
    for port in range(c.NET_PORTS):
        builder.context(chains[port], port=port, loss=CHAIN_LOSS_WAIT)
        builder.context(others[port], port=port, loss=100, jitter=30)
    builder.context(quiet, port=2)
    start_after(builder, builder.host_free + US)

    # synchronize every context
    for port in range(c.NET_PORTS):
        builder.pw(port, chains[port], 1, CHAIN_PAYLOAD)
        builder.pw(port, others[port], 1, CHAIN_PAYLOAD)
    start_after(builder, max(builder.free(port) for port in range(c.NET_PORTS)) + 40 * US)

    # Each round misses one sequence, and the 15 behind it are released in
    # one chain per port when the loss wait expires. The host access that
    # meets the chains is a read in three rounds and a write in the last,
    # its request placed at a different point of the expected chain window.
    spi_write = c.SPI_WRITE_BITS * c.SPI_BIT_NS + c.SPI_GAP_NS
    spi_read = c.SPI_READ_BITS * c.SPI_BIT_NS + c.SPI_GAP_NS
    offsets = (("read", -0.3), ("read", 0.3), ("read", 0.9), ("write", 0.3))
    sequence = 2
    other_sequence = 2
    for round_index, (kind, offset) in enumerate(offsets):
        together = max(builder.free(port) for port in range(c.NET_PORTS))
        first_in = []
        for port in range(c.NET_PORTS):
            builder.wait(port, together)
            times = [builder.pw(port, chains[port], s, CHAIN_PAYLOAD)
                     for s in range(sequence + 1, sequence + 16)]
            first_in.append(times[0][1])

        # estimate the expiry from the nominal commit and the middle of a sweep
        expiry = max(first_in) + 0.6 * US + CHAIN_LOSS_WAIT * US + 0.4 * US
        if kind == "read":
            request = expiry + offset * US - c.SPI_READ_REQUEST_BITS * c.SPI_BIT_NS
            first = request - 2 * spi_write
        else:
            request = expiry + offset * US - c.SPI_WRITE_BITS * c.SPI_BIT_NS
            first = request - spi_write - spi_read
        port_of = round_index % c.NET_PORTS

        # run host accesses back to back through the chain window
        time = first
        builder.write(c.REG_CONTEXT + 16 * quiet, config_word(port=2), time)
        time += spi_write
        if kind == "read":
            builder.write(c.REG_CONTEXT + 16 * chains[port_of], config_word(port=port_of), time)
            time += spi_write
            builder.read(c.REG_CONTEXT + 16 * others[port_of] + 12, time)
            time += spi_read
        else:
            builder.read(c.REG_CONTEXT + 16 * quiet + 12, time)
            time += spi_read
            builder.write(c.REG_CONTEXT + 16 * chains[port_of], config_word(port=port_of), time)
            time += spi_write
        builder.read(c.REG_CONTEXT + 16 * others[(port_of + 1) % c.NET_PORTS] + 12, time)
        time += spi_read
        builder.write(c.REG_CONTEXT + 16 * quiet, config_word(port=2), time)

        # traffic of the other contexts through the chain window
        start_after(builder, expiry - 8 * US)
        for index in range(8):
            for port in range(c.NET_PORTS):
                builder.pw(port, others[port], other_sequence, CHAIN_PAYLOAD,
                           time=max(builder.free(port), expiry - 8 * US + index * 1.5 * US + 0.3 * port * US))
            other_sequence += 1
        sequence += 16
        start_after(builder, max(builder.free(port) for port in range(c.NET_PORTS)) + 5 * US)
    finish(builder, 60 * US)


# Worst-case latency of a jitter delay. The scanners and the release timer
# start together when the core reset ends and run in lockstep from then on,
# so the sweep phase of a deadline is known to the cycle.
CASE_ZERO_EDGE = 8          # core clock edges from the end of the core reset to case time zero
SWEEP_FIRST_EDGE = 2        # row a is evaluated in the cycle ending at edge 2 + a + 32 n
SCAN_PATH_EDGES = 3         # evaluation to the request offered to the engine
WORST_COMMIT_NS = 340       # last byte in to the commit of the measured frame, as run
WORST_DELAY = 16            # jitter delay in us, a whole number of sweeps and ticks
WORST_ROUNDS = 12           # rows either side of the worst, each with its own context
WORST_SPACING = 64 * US     # a multiple of 16 us, where the timer steps and the sweep repeat
WORST_CHAIN = 12            # present packets behind each missing chain head
WORST_LIMIT_NS = 4800
WORST_SEQUENCE = 2          # sequence of each measured frame, after one that synchronizes

# The testbench checks each measured commit and the row evaluation that
# requests its release against the times assumed here, and the core edge at
# case time zero. Two cycles either way catch a drift long before it moves
# the worst point out of the twelve rounds, which takes about six.
WORST_TOLERANCE_NS = 2 * c.CORE_CYCLE_NS
LONG_PAYLOAD = 1518 - 26
SHORT_PAYLOAD = 102


def timer_steps():
    """release timer fraction after each of the 50 core cycles of a microsecond"""
    phase, fraction, steps = 0, 0, []
    for _ in range(c.CYCLES_PER_TICK):
        steps.append(fraction)
        if phase >= c.CYCLES_PER_TICK - c.TIMER_STEPS:
            phase -= c.CYCLES_PER_TICK - c.TIMER_STEPS
            fraction += 1
        else:
            phase += c.TIMER_STEPS
    return steps


STEPS = timer_steps()


def timer_at(edge):
    """release timer value in the core cycle that ends at edge"""
    return edge // c.CYCLES_PER_TICK * c.TIMER_STEPS + STEPS[edge % c.CYCLES_PER_TICK]


def edge_of(time):
    return math.ceil(time / c.CORE_CYCLE_NS) + CASE_ZERO_EDGE


def time_of(edge):
    return (edge - CASE_ZERO_EDGE) * c.CORE_CYCLE_NS


def reach_edge(commit, delay):
    """first cycle in which the scanner sees the deadline of a head committed at commit"""
    edge = edge_of(commit)
    deadline = timer_at(edge + 1) + delay * c.TIMER_STEPS + 1
    while timer_at(edge) < deadline:
        edge += 1
    return edge


def evaluation_edge(row, edge):
    """first evaluation of a scanner row in the cycle ending at edge or later"""
    return edge + (SWEEP_FIRST_EDGE + row - edge) % c.SWEEP_ROWS


def frame_wire(payload):
    return (c.PREAMBLE_BYTES + 22 + payload + c.FCS_BYTES) * c.BYTE_NS


def case_latency_worst_case(builder, rng):
    """a long frame whose deadline falls just after its row was evaluated, engine full"""
    builder.setup()

    # Find the row evaluated in the cycle before the deadline of a frame
    # that ends on a multiple of 16 us. Every round has that clock phase and
    # moves the measured row on by one, so round WORST_ROUNDS // 2 meets the
    # worst sweep point if the commit latency is as run, and another round
    # does if it moves by up to 6 cycles. Each round's load is timed to its
    # own request.
    reach = reach_edge(WORST_COMMIT_NS, WORST_DELAY)
    worst_row = (reach - 1 - SWEEP_FIRST_EDGE) % c.SWEEP_ROWS
    rows = [(worst_row + index - WORST_ROUNDS // 2) % c.SWEEP_ROWS for index in range(WORST_ROUNDS)]

    # check the core edge at case time zero
    builder.raw(0, f"check_edge 0 {CASE_ZERO_EDGE}")

    # One measured context in each of those rows, all in scanner 0 and each
    # on the attachment port of its row number. Chain, good and late
    # contexts sit in the other scanners.
    measured = {row: 16 * row + 4 for row in rows}
    chains = [385 + 4 * port for port in range(c.ATT_PORTS)]
    good = [130 + 4 * port for port in range(c.ATT_PORTS)]
    late = [131 + 4 * port for port in range(c.NET_PORTS)]
    for row, context in measured.items():
        builder.context(context, port=row % c.ATT_PORTS, loss=400, jitter=WORST_DELAY)
    for port in range(c.ATT_PORTS):
        builder.context(chains[port], port=port, loss=400)
        builder.context(good[port], port=port, loss=400)
    # the late contexts must never resynchronize, so take the longest bad run
    for port in range(c.NET_PORTS):
        builder.context(late[port], port=port, loss=400, resync=255)
    start_after(builder, builder.host_free + US)

    # synchronize every context
    for index, context in enumerate(list(measured.values()) + chains + good + late):
        builder.pw(index % c.NET_PORTS, context, 1, SHORT_PAYLOAD)
    start_after(builder, max(builder.free(port) for port in range(c.NET_PORTS))
                + WORST_DELAY * US + 30 * US)
    anchor = max(builder.free(port) for port in range(c.NET_PORTS)) + 16 * US
    anchor = math.ceil(anchor / (16 * US)) * 16 * US
    reach += anchor // c.CORE_CYCLE_NS
    chain_next = {context: 2 for context in chains}
    good_next = {context: 2 for context in good}
    late_next = 40000
    short = frame_wire(SHORT_PAYLOAD)
    gap = c.GAP_BYTES * c.BYTE_NS
    for round_index in range(WORST_ROUNDS):
        last_in = anchor + round_index * WORST_SPACING
        row = rows[round_index]
        port = row % c.ATT_PORTS
        busy = [other for other in range(c.ATT_PORTS) if other != port]
        offset = round_index * WORST_SPACING // c.CORE_CYCLE_NS
        evaluation = evaluation_edge(row, reach + offset)
        request = time_of(evaluation + SCAN_PATH_EDGES)

        # check the commit and the row evaluation that this round is timed from
        commit = time_of(edge_of(last_in + WORST_COMMIT_NS))
        for kind, time in (("check_commit", commit), ("check_request", time_of(evaluation))):
            builder.raw(time, f"{kind} {format_time(time)} {measured[row]} {WORST_SEQUENCE} "
                              f"{format_time(WORST_TOLERANCE_NS)}")

        # fill each busy port's chain, clear of the measured frame's end
        for other in busy:
            context = chains[other]
            time = last_in - 1500 - WORST_CHAIN * (short + gap)
            for sequence in range(chain_next[context] + 1, chain_next[context] + 1 + WORST_CHAIN):
                time = builder.pw(other, context, sequence, SHORT_PAYLOAD, time=time)[1] + gap

        # measured frame on the network port of its own number
        builder.pw(port, measured[row], WORST_SEQUENCE, LONG_PAYLOAD,
                   time=last_in - frame_wire(LONG_PAYLOAD))

        # Start the three chains about 10 cycles before the request, each
        # behind a long missing head that fills its reader's bursts.
        ends = request - WORST_COMMIT_NS - 10 * c.CORE_CYCLE_NS
        for other in busy:
            context = chains[other]
            builder.pw(other, context, chain_next[context], LONG_PAYLOAD,
                       time=ends - frame_wire(LONG_PAYLOAD))
            chain_next[context] += WORST_CHAIN + 1

        # Load every network port with good and late 128-byte frames, so
        # allocations, verdicts, commits and read dones meet the request.
        for index in (-2, -1, 0, 1, 2):
            for network in range(c.NET_PORTS):
                if index <= 0 and network != port:
                    continue
                start = ends + index * (short + gap) - short
                if (index + network) % 2:
                    builder.pw(network, late[network], late_next, SHORT_PAYLOAD, time=start)
                    late_next += 1
                else:
                    context = good[busy[(index + network) % len(busy)]]
                    builder.pw(network, context, good_next[context], SHORT_PAYLOAD, time=start)
                    good_next[context] += 1
    finish(builder, 80 * US)


# Memory maintenance registers and fields
MEM_CONTROL = 0x000060
MEM_STATUS = 0x000064
OCCUPIED_SLOTS = 0x000068
MEM_TEST_CONTROL = 0x000070
MEM_TEST_FIRST = 0x000074
MEM_TEST_LAST = 0x000078
MEM_TEST_SEED = 0x00007C
SRAM_PHASE = 0x000080
MEM_TEST_STATUS = 0x000200
MEM_TEST_ERRORS = 0x000204
MEM_TEST_STRIDE = 32
DEVICES = 3

IN_FORCE = 1 << 0
MEMORY_IDLE = 1 << 1
TEST_RUNNING = 1 << 2
STEP_PENDING = 1 << 3
TEST_REFUSED_IDLE = 1 << 16
CLEAR_REFUSED_TEST = 1 << 17
CLEAR_REFUSED_STEP = 1 << 18
TEST_REFUSED_OCCUPIED = 1 << 19
TEST_REFUSED_RUNNING = 1 << 20
REFUSALS = TEST_REFUSED_IDLE | CLEAR_REFUSED_TEST | CLEAR_REFUSED_STEP | TEST_REFUSED_OCCUPIED \
    | TEST_REFUSED_RUNNING
TEST_DONE, TEST_ABORTED = 1 << 0, 1 << 2
PATTERN_LFSR = 2
TEST_START, TEST_ABORT = 1 << 8, 1 << 9
PHASE_STEP_WRITE, PHASE_LATER_BIT, PHASE_PENDING_BIT, PHASE_BUILT_BIT = 1 << 31, 1 << 0, 1 << 8, 1 << 9
OCCUPIED_MASK = (1 << 14) - 1
CLS_MAINTENANCE = 15

# A test of 4,096 words takes about 56 us, 32 writes and 32 reads at a
# time with a turnaround each way at 150 MHz.
TEST_WORDS = 4096
TEST_TIMEOUT = 150 * US
IDLE_TIMEOUT = 60 * US
SPI_READ_NS = c.SPI_READ_BITS * c.SPI_BIT_NS + c.SPI_GAP_NS


def poll(builder, address, mask, value, timeout, time=0.0):
    """poll a register until it matches, then hold later host records behind a barrier"""
    start = max(time, builder.host_free)
    builder.raw(start, f"poll {format_time(start)} {address:#08x} {mask:#x} {value:#x} "
                       f"{timeout:.0f}")
    done = start + timeout + SPI_READ_NS
    builder.raw(done, f"barrier {format_time(done)}")
    builder.host_free = done
    return done


def write(builder, address, data, time=0.0):
    """host write placed after every earlier host record, polls included"""
    return builder.write(address, data, max(time, builder.host_free))


def read(builder, address, time=0.0):
    return builder.read(address, max(time, builder.host_free))


def check_read(builder, address, mask, value, time=0.0):
    start = max(time, builder.host_free)
    builder.raw(start, f"check_read {format_time(start)} {address:#08x} {mask:#x} {value:#x}")
    builder.host_free = start + SPI_READ_NS
    return builder.host_free


def enter_maintenance(builder, time=0.0):
    """set maintenance and wait for memory idle"""
    write(builder, MEM_CONTROL, 1, time)
    return poll(builder, MEM_STATUS, IN_FORCE | MEMORY_IDLE, IN_FORCE | MEMORY_IDLE, IDLE_TIMEOUT)


def start_test(builder, words=TEST_WORDS, seed=0x1234567):
    write(builder, MEM_TEST_FIRST, 0)
    write(builder, MEM_TEST_LAST, words - 1)
    write(builder, MEM_TEST_SEED, seed)
    return write(builder, MEM_TEST_CONTROL, TEST_START | PATTERN_LFSR << 4 | (1 << DEVICES) - 1)


def finish_test(builder):
    """poll every device to done and check that no word read back wrong"""
    for device in range(DEVICES):
        poll(builder, MEM_TEST_STATUS + MEM_TEST_STRIDE * device, 0x7, TEST_DONE,
             TEST_TIMEOUT if device == 0 else 20 * US)
    for device in range(DEVICES):
        check_read(builder, MEM_TEST_ERRORS + MEM_TEST_STRIDE * device, 0xFFFFFF, 0)
        check_read(builder, MEM_TEST_STATUS + MEM_TEST_STRIDE * device, 0xF, TEST_DONE)
    return builder.host_free


def line_rate(builder, contexts, sequences, payload, count, start):
    """count frames back to back on every network port, one context per port"""
    for port in range(c.NET_PORTS):
        builder.wait(port, start)
    for _ in range(count):
        for port, context in enumerate(contexts):
            builder.pw(port, context, sequences[context], payload)
            sequences[context] += 1
    return max(builder.free(port) for port in range(c.NET_PORTS))


def case_b1_maintenance_under_load(builder, rng):
    """maintenance set in line-rate traffic of long frames with chains due at commits"""
    builder.setup()
    long_contexts = [40 + port for port in range(c.NET_PORTS)]
    chain_contexts = [44 + port for port in range(c.NET_PORTS)]
    for port in range(c.NET_PORTS):
        builder.context(long_contexts[port], port=port, loss=5)
        builder.context(chain_contexts[port], port=port, loss=400)
    start_after(builder, builder.host_free + US)

    # synchronize, then hold sequences 3 to 6 of each chain context behind a missing 2
    sequences = {context: 1 for context in long_contexts}
    for port in range(c.NET_PORTS):
        builder.pw(port, chain_contexts[port], 1, SHORT_PAYLOAD)
        for sequence in range(3, 7):
            builder.pw(port, chain_contexts[port], sequence, SHORT_PAYLOAD)
    start = max(builder.free(port) for port in range(c.NET_PORTS)) + 10 * US

    # Long frames at line rate. Maintenance takes effect in the middle of
    # the fifth frame on every port, while each chain's missing head is
    # being written, so its commit is due to chain in maintenance.
    line_rate(builder, long_contexts, sequences, LONG_PAYLOAD, 4, start)
    heads = max(builder.free(port) for port in range(c.NET_PORTS))
    for port in range(c.NET_PORTS):
        builder.pw(port, chain_contexts[port], 2, LONG_PAYLOAD, time=heads)
    effect = heads + frame_wire(LONG_PAYLOAD) / 2
    write(builder, MEM_CONTROL, 1, effect - c.SPI_WRITE_BITS * c.SPI_BIT_NS - 0.2 * US)

    # arrivals in maintenance are refused and counted
    line_rate(builder, long_contexts, sequences, LONG_PAYLOAD, 2,
              max(builder.free(port) for port in range(c.NET_PORTS)))
    poll(builder, MEM_STATUS, IN_FORCE | MEMORY_IDLE, IN_FORCE | MEMORY_IDLE, IDLE_TIMEOUT)

    # A test is refused while committed heads wait in their slots
    check_read(builder, OCCUPIED_SLOTS, 0, 0)
    start_test(builder)
    check_read(builder, MEM_STATUS, TEST_REFUSED_OCCUPIED | TEST_RUNNING, TEST_REFUSED_OCCUPIED)
    write(builder, MEM_STATUS, REFUSALS)

    # clear, so the held heads and chains leave, and let every context drain
    cleared = write(builder, MEM_CONTROL, 0)
    poll(builder, OCCUPIED_SLOTS, OCCUPIED_MASK, 0, 100 * US, cleared + 40 * US)

    # Enter maintenance again with long frames being written that end with a
    # bad FCS, so their slots free at the abort, and with the readers still
    # sending the frames released before.
    start = builder.host_free + 5 * US
    line_rate(builder, long_contexts, sequences, LONG_PAYLOAD, 3, start)
    under_way = max(builder.free(port) for port in range(c.NET_PORTS))
    for port, context in enumerate(long_contexts):
        builder.pw(port, context, sequences[context], LONG_PAYLOAD, time=under_way, badfcs=True)
        sequences[context] += 1
    effect = under_way + frame_wire(LONG_PAYLOAD) / 2
    write(builder, MEM_CONTROL, 1, effect - c.SPI_WRITE_BITS * c.SPI_BIT_NS - 0.2 * US)
    poll(builder, MEM_STATUS, IN_FORCE | MEMORY_IDLE, IN_FORCE | MEMORY_IDLE, IDLE_TIMEOUT)
    poll(builder, OCCUPIED_SLOTS, OCCUPIED_MASK, 0, 20 * US)

    # the test started on idle finds no error
    start_test(builder)
    check_read(builder, MEM_STATUS, REFUSALS | TEST_RUNNING, TEST_RUNNING)
    finish_test(builder)

    # clear, and traffic resumes
    resumed = write(builder, MEM_CONTROL, 0)
    line_rate(builder, long_contexts, sequences, LONG_PAYLOAD, 4, resumed + 2 * US)
    finish(builder, 150 * US)


def case_b2_test_refused_occupied(builder, rng):
    """a test refused for one occupied slot, accepted after the drain, latency after it"""
    builder.setup()
    held = 60
    measured = [64 + 4 * port for port in range(c.ATT_PORTS)]
    builder.context(held, port=0, loss=400)
    for port, context in enumerate(measured):
        builder.context(context, port=port, loss=400, jitter=7)
    start_after(builder, builder.host_free + US)

    # sequence 3 waits behind a missing 2, one slot occupied
    for port, context in enumerate(measured):
        builder.pw(port, context, 1, SHORT_PAYLOAD)
    send(builder, 0, held, [1, 3], SHORT_PAYLOAD)
    entered = enter_maintenance(builder, builder.last_in + 30 * US)

    # refused while the slot is occupied
    check_read(builder, OCCUPIED_SLOTS, 0, 0, entered)
    start_test(builder)
    check_read(builder, MEM_STATUS, REFUSALS | TEST_RUNNING, TEST_REFUSED_OCCUPIED)
    write(builder, MEM_STATUS, REFUSALS)

    # clear, fill the gap so the context drains, and disable the measured contexts
    cleared = write(builder, MEM_CONTROL, 0)
    start_after(builder, cleared + US)
    builder.pw(0, held, 2, SHORT_PAYLOAD)
    for port, context in enumerate(measured):
        write(builder, c.REG_CONTEXT + 16 * context, config_word(enable=False, port=port),
                      builder.last_in + 20 * US)

    # accepted once every slot is empty
    enter_maintenance(builder)
    poll(builder, OCCUPIED_SLOTS, OCCUPIED_MASK, 0, 20 * US)
    start_test(builder)
    check_read(builder, MEM_STATUS, REFUSALS | TEST_RUNNING, TEST_RUNNING)
    finish_test(builder)
    cleared = write(builder, MEM_CONTROL, 0)

    # Re-enable the contexts and send in-sequence frames of both lengths to
    # idle ports, each held to the latency limit beyond its jitter delay.
    for port, context in enumerate(measured):
        cleared = builder.context(context, port=port, loss=400, jitter=7, time=cleared)
    start_after(builder, cleared + US)
    for port, context in enumerate(measured):
        builder.pw(port, context, 1, SHORT_PAYLOAD)
    for round_index, payload in enumerate((SHORT_PAYLOAD, LONG_PAYLOAD, SHORT_PAYLOAD, LONG_PAYLOAD)):
        together = max(builder.free(port) for port in range(c.NET_PORTS)) + 25 * US
        for port, context in enumerate(measured):
            builder.pw(port, context, 2 + round_index, payload, time=together)
    finish(builder, 80 * US)


def case_b3_clear_refused(builder, rng):
    """a clear refused during a test and a phase step, an abort, then traffic without loss"""
    builder.setup()
    contexts = [80 + port for port in range(c.NET_PORTS)]
    for port, context in enumerate(contexts):
        builder.context(context, port=port, loss=100)
    start_after(builder, builder.host_free + US)
    sequences = {context: 1 for context in contexts}
    line_rate(builder, contexts, sequences, SHORT_PAYLOAD, 8, builder.host_free + US)

    # a long test, which the clear must not cut
    entered = enter_maintenance(builder, builder.last_in + 20 * US)
    poll(builder, OCCUPIED_SLOTS, OCCUPIED_MASK, 0, 20 * US, entered)
    start_test(builder, words=1 << 18)
    check_read(builder, MEM_STATUS, TEST_RUNNING, TEST_RUNNING)
    write(builder, MEM_CONTROL, 0)
    check_read(builder, MEM_CONTROL, 1, 1)
    check_read(builder, MEM_STATUS, IN_FORCE | CLEAR_REFUSED_TEST, IN_FORCE | CLEAR_REFUSED_TEST)
    write(builder, MEM_STATUS, REFUSALS)

    # the abort stops every device at the end of its run
    write(builder, MEM_TEST_CONTROL, TEST_ABORT | (1 << DEVICES) - 1)
    for device in range(DEVICES):
        poll(builder, MEM_TEST_STATUS + MEM_TEST_STRIDE * device, 0x7, TEST_DONE | TEST_ABORTED,
             20 * US)
    check_read(builder, MEM_STATUS, TEST_RUNNING, 0)

    # A clear right behind a phase step is refused. The step moves one
    # eighth later, and a second one returns to the built phase.
    write(builder, SRAM_PHASE, PHASE_STEP_WRITE | PHASE_LATER_BIT)
    write(builder, MEM_CONTROL, 0)
    check_read(builder, MEM_STATUS, IN_FORCE | CLEAR_REFUSED_STEP, IN_FORCE | CLEAR_REFUSED_STEP)
    poll(builder, SRAM_PHASE, PHASE_PENDING_BIT, 0, 20 * US)
    write(builder, SRAM_PHASE, PHASE_STEP_WRITE)
    poll(builder, SRAM_PHASE, PHASE_PENDING_BIT | PHASE_BUILT_BIT, PHASE_BUILT_BIT, 20 * US)
    write(builder, MEM_STATUS, REFUSALS)

    # the clear now holds, and line-rate traffic passes without loss
    cleared = write(builder, MEM_CONTROL, 0)
    check_read(builder, MEM_STATUS, IN_FORCE | REFUSALS, 0)
    line_rate(builder, contexts, sequences, SHORT_PAYLOAD, 16, cleared + 2 * US)
    finish(builder, 60 * US)


def case_badfcs_window(builder, rng):
    builder.setup()
    builder.context(150, port=3, loss=200)
    start_after(builder, builder.host_free + US)
    send(builder, 0, 150, [1, 2, 3], 100)
    settle(builder, 0)
    builder.pw(0, 150, 3 + 20, 100, badfcs=True)
    builder.pw(0, 150, 3 + 40000, 100, badfcs=True)
    builder.wait(0, builder.free(0) + 5 * US)
    send(builder, 0, 150, range(4, 30), 100, first_gap=0)
    finish(builder)


def case_unsequenced_abort(builder, rng):
    builder.setup()
    builder.context(160, port=0, sequenced=False, cw=False)
    start_after(builder, builder.host_free + US)
    for index in range(12):
        builder.pw(1, 160, 0, 200, cw=False, badfcs=(index == 3), rxer=(index == 7))
    finish(builder)


def case_second_gap(builder, rng):
    builder.setup()
    builder.context(170, port=1, loss=40)
    start_after(builder, builder.host_free + US)
    send(builder, 2, 170, [8, 9], 100)
    first = builder.pw(2, 170, 11, 100)[1]
    builder.pw(2, 170, 13, 100, time=first + 20 * US)
    builder.pw(2, 170, 12, 100, time=first + 70 * US)
    builder.pw(2, 170, 14, 100)
    finish(builder, 80 * US)


# protocol model counterexamples

def case_murphi_full_ring(builder, rng):
    builder.setup()
    builder.context(5, port=1, sequenced=False)
    start_after(builder, builder.host_free + US)

    # hold slot H with a long frame that aborts
    start, last_in = builder.pw(0, 5, 1, c.SLOT_BYTES, badfcs=True)

    # fill the other 15 slots before the abort, so T wraps onto H
    # The first header ends 1.3 us after the long frame's, after its latest
    # allocation. With allocations under 0.65 us the last of the 15 is
    # allocated at least 1.1 us before the earliest abort.
    builder.wait(1, start + 1.3 * US)
    send(builder, 1, 5, range(2, 17), 38, first_gap=0)

    # take slot T once the abort has emptied it
    builder.pw(2, 5, 17, 100, time=last_in + 4 * US)
    finish(builder, 30 * US)


def case_murphi_empty_head(builder, rng):
    builder.setup()
    builder.context(5, port=1, sequenced=False)
    start_after(builder, builder.host_free + US)

    # A takes slot 0 and B slot 1, and B aborts first
    start, last_in = builder.pw(0, 5, 1, c.SLOT_BYTES, badfcs=True)
    builder.pw(1, 5, 2, 38, time=start + 1.3 * US, badfcs=True)

    # hold attachment port 1 while the ring wraps
    builder.write(c.REG_PORT_PAUSE, 1 << (c.NET_PORTS + 1), start)

    # send 15 packets after A's abort, the last of them into slot 0
    # Headers on different ports are 1.2 us apart, more than the spread of
    # the allocation latency, so the arrival order is fixed.
    time = last_in + 4 * US
    for index, sequence in enumerate(range(3, 18)):
        port = 1 + index % 3
        builder.pw(port, 5, sequence, 100, time=max(time, builder.free(port)))
        time += 1.2 * US

    # resume once every packet has committed
    resume = builder.write(c.REG_PORT_PAUSE, 0, builder.last_in + 3 * US)
    start_after(builder, resume)
    finish(builder, 40 * US)


def case_murphi_read_done(builder, rng):
    builder.setup()
    builder.context(5, port=1, loss=30)
    builder.context(6, port=1, loss=30)
    effect = builder.write(c.REG_PORT_PAUSE, 1 << (c.NET_PORTS + 1), builder.host_free)
    start_after(builder, effect + US)

    # stall the reader of attachment port 1 on its fifth long frame
    send(builder, 2, 6, [1], PAUSED_PAYLOAD)
    builder.wait(3, builder.free(2))
    for sequence in range(2, PAUSED_READ + 2):
        builder.pw(2 + sequence % 2, 6, sequence, PAUSED_PAYLOAD)

    # release 100 behind it, so its slot stays reading
    builder.wait(0, max(builder.free(2), builder.free(3)) + 3 * US)
    builder.pw(0, 5, 100, 100)

    # lap commit of 131 skips 101 to 115 and moves the head onto 100's slot
    _, last_in = builder.pw(3, 5, 131, 100, time=builder.free(0) + 3 * US)

    # resume, so the read done of 100 leaves a missing head with 131 behind it
    resume = builder.write(c.REG_PORT_PAUSE, 0, last_in + 3 * US)
    start_after(builder, resume)
    finish(builder, 60 * US)


def case_murphi_head_commit(builder, rng):
    builder.setup()
    builder.context(5, port=1, loss=5)
    start_after(builder, builder.host_free + US)

    # 21 is missing, so the commit of 22 arms a 5 us wait
    last_in = send(builder, 0, 5, [20, 22], 100)[-1][1]

    # 21 fills from before the earliest expiry until after the latest
    # Its header ends 3 us after the last byte of 22, once the wait is armed
    # and at least 1.2 us ahead of any expiry. Its commit comes at least
    # 4 us after the latest expiry seen by a scanner. The RTL sends the same
    # frames without the clear at the head commit, because the release that
    # follows it clears the wait as well.
    header_ns = (c.PREAMBLE_BYTES + 22) * c.BYTE_NS
    builder.pw(1, 5, 21, 1500, time=last_in + 3 * US - header_ns)
    finish(builder, 30 * US)


def case_murphi_disable(builder, rng):
    builder.setup()
    builder.context(5, port=1, loss=200)
    start_after(builder, builder.host_free + US)

    # 11 is missing, so the commit of 12 arms the wait
    # The wait of 200 us outlasts the case, so only the drain can send 12.
    send(builder, 0, 5, [10, 12], 100)

    # disable while a late 11 with a bad FCS fills the head
    # The RTL sends the same frames without the clear at the disable,
    # because the drain skip ignores the wait and clears it.
    start, last_in = builder.pw(1, 5, 11, 1500, time=builder.free(0) + 3 * US, badfcs=True)
    builder.write(c.REG_CONTEXT + 16 * 5, config_word(enable=False, port=1), start)

    # read CTX_STATUS once the drain has skipped 11 and sent 12
    builder.read(c.REG_CONTEXT + 16 * 5 + 12, last_in + 5 * US)
    finish(builder, 30 * US)


# return direction

def return_setup(builder, tagged=(), ports=range(c.NET_PORTS), ttl=None, traffic_class=0):
    """source and next-hop addresses of the network ports, labels pushed"""
    for port in ports:
        builder.write(c.REG_PORT_MAC + 16 * port + 4, 0x00000100 + port)
        high, low = next_hop_words(port, 0x100 + 0x2A * port if port in tagged else None)
        builder.write(c.REG_NEXT_HOP + 16 * port, high)
        if port % 2 == 0:
            builder.write(c.REG_NEXT_HOP + 16 * port + 4, low)
    if ttl is not None:
        builder.return_labels(ttl, traffic_class)


def start_return(builder, time):
    for port in range(c.ATT_PORTS):
        builder.att_free[port] = max(builder.att_free[port], time)


def case_return_headers(builder, rng):
    return_setup(builder, tagged=(1, 3), ttl=0x3C, traffic_class=5)

    # every header variant: tag by network port, tunnel and control word by context
    variants = [
        (400, 0, True, True, True), (401, 0, False, False, True),
        (402, 1, True, False, True), (403, 1, False, True, True),
        (404, 2, False, True, False), (405, 2, True, False, True),
        (406, 3, True, True, False), (407, 3, False, False, True),
    ]
    for context, port, tunnel, cw, sequenced in variants:
        builder.return_context(context, 0x8000 + 0x101 * context, port, sequenced=sequenced,
                               cw=cw, tunnel=0x20000 + context if tunnel else None)

    # each attachment port feeds two network ports, each network port hears two
    sources = {}
    for index, (context, port, *_) in enumerate(variants):
        attachment = (index // 2 + index % 2) % c.ATT_PORTS
        vlan = 10 + 17 * index if attachment in sources else 0
        builder.vlan_map(attachment, vlan, context)
        sources.setdefault(attachment, []).append(vlan)
    start_return(builder, builder.host_free + US)

    # untagged, priority-tagged and tagged frames of odd lengths
    for round_index in range(3):
        for attachment, vlans in sources.items():
            length = rng.choice([60, 61, 63, 127, 301, 515]) + round_index
            if round_index == 1:
                builder.send_att(attachment, length, vlan=0, priority=5)
            else:
                builder.send_att(attachment, length)
            builder.send_att(attachment, length + 2 * attachment + 1, vlan=vlans[1],
                             priority=round_index)
        start_return(builder, max(builder.att_free) + 2 * US)
    finish(builder, 30 * US)


def case_return_drops(builder, rng):
    return_setup(builder, tagged=(2,), ports=(2,))
    builder.return_context(410, 0x9410, 2, tunnel=0x9001)
    builder.return_context(411, 0x9411, 2, enable=False)
    builder.vlan_map(1, 0, 410)
    builder.vlan_map(1, 20, 411)
    builder.vlan_map(1, 30, 410, valid=False)
    start_return(builder, builder.host_free + US)

    # good frames between the drops show that no drop takes a number
    frames = [
        (100, {}), (100, {"badfcs": True}), (100, {}), (200, {"rxer": True}), (100, {}),
        (59, {}), (100, {}), (1597, {}), (100, {}),
        (1537, {}), (1596, {}), (1536, {}), (1533, {}), (60, {}),
        (100, {"vlan": 40}), (100, {"vlan": 30}), (100, {"vlan": 20}),
        (100, {"vlan": 40, "badfcs": True}), (1540, {"vlan": 40}), (80, {"vlan": 20, "rxer": True}),
        (90, {"vlan": 0, "priority": 3}), (100, {}),
    ]
    for length, options in frames:
        flags = {key: options[key] for key in ("badfcs", "rxer") if key in options}
        builder.send_att(1, length, vlan=options.get("vlan"), priority=options.get("priority", 0),
                         gap=rng.randrange(0, 200), **flags)
    finish(builder, 30 * US)


def case_return_numbering(builder, rng):
    return_setup(builder, ports=(1,))
    builder.return_context(420, 0xA420, 1)
    builder.return_context(421, 0xA421, 1, sequenced=False)
    builder.vlan_map(2, 5, 420)
    builder.vlan_map(2, 6, 421)
    start_return(builder, builder.host_free + US)

    def burst(count, vlan=5):
        for _ in range(count):
            builder.send_att(2, rng.choice([64, 100, 333]), vlan=vlan)
        return max(builder.att_free) + 5 * US

    def host(address, value, time):
        effect = builder.write(address, value, time)
        start_return(builder, effect + 2 * US)

    sequence = c.REG_RETURN + 8 * 420 + 4
    enabled = return_word(0xA420, 1)
    quiet = burst(3)
    burst(2, vlan=6)
    quiet = max(builder.att_free) + 5 * US
    builder.read(sequence, quiet)
    builder.read(c.REG_RETURN + 8 * 421 + 4, quiet)
    host(sequence, 1000, builder.host_free)
    quiet = burst(2)
    host(sequence, 65534, quiet)
    quiet = burst(4)
    builder.read(sequence, quiet)
    host(c.REG_CONTEXT + 16 * 420 + 8, enabled & ~(1 << 24), builder.host_free)
    quiet = burst(1)
    host(c.REG_CONTEXT + 16 * 420 + 8, enabled, quiet)
    quiet = burst(2)
    host(sequence, 0, quiet)
    burst(1)
    burst(1, vlan=6)
    finish(builder, 30 * US)


def case_return_field_writes(builder, rng):
    return_setup(builder, tagged=(1,), ports=(1,), ttl=0x40, traffic_class=1)
    builder.return_context(440, 0xD440, 1, tunnel=0xD000)
    builder.return_context(442, 0xD442, 1, sequenced=False)
    builder.vlan_map(0, 0, 440)
    start_return(builder, builder.host_free + US)

    # one write per block, each changing a field of the frames still waiting
    writes = [
        lambda time: builder.write(c.REG_NEXT_HOP + 16, 0x00000311, time),
        lambda time: builder.write(c.REG_NEXT_HOP + 16 + 4, 0x00000B11, time),
        lambda time: builder.return_labels(0x21, 6, time),
        lambda time: builder.write(c.REG_PORT_MAC + 16 + 4, 0x00000111, time),
        lambda time: builder.write(c.REG_RETURN + 8 * 440, 0xD001, time),
        lambda time: builder.write(c.REG_CONTEXT + 16 * 440 + 8, return_word(0xD441, 1), time),
        lambda time: builder.vlan_map(0, 0, 442, time=time),
    ]
    spi = c.SPI_WRITE_BITS * c.SPI_BIT_NS
    for write in writes:
        # a long frame holds the encapsulator, so the short ones queue behind it
        builder.send_att(0, 1400 + rng.randrange(100))
        ends = [builder.send_att(0, 200 + rng.randrange(8))[1] for _ in range(5)]

        # land the write between the first two short frame ends
        middle = (ends[0] + c.ENCAP_END_MAX_NS + ends[1] + c.ENCAP_END_MIN_NS) / 2
        write(middle - spi - (c.HOST_MIN_NS + c.HOST_MAX_NS) / 2)
    finish(builder, 30 * US)


def case_r6_return_overload(builder, rng):
    return_setup(builder, tagged=(0,), ports=(0, 3))
    builder.return_context(430, 0xB430, 0, tunnel=0xB000)
    builder.return_context(431, 0xB431, 3)
    builder.return_context(432, 0xB432, 0)
    builder.vlan_map(0, 0, 430)
    builder.vlan_map(3, 0, 431)
    builder.vlan_map(1, 0, 432)
    start_return(builder, builder.host_free + US)

    # 128-byte frames back to back, 162 bytes each on the network port, and a
    # second encapsulator asking for the same room once the FIFO is full
    for index in range(200):
        start, _ = builder.send_att(0, 124)
        if index % 20 == 0:
            builder.send_att(3, rng.choice([124, 300]), time=max(builder.att_free[3], start))
        if index in (140, 155, 170, 185):
            builder.send_att(1, 124, time=max(builder.att_free[1], start + rng.randrange(600)))
    finish(builder, 45 * US)


def case_both_directions(builder, rng):
    builder.setup()
    builder.context(450, port=1, loss=40)
    builder.context(451, port=3, loss=40, jitter=3)
    for port in (0, 2):
        builder.next_hop(port, vlan=0x123 if port else None)
    builder.return_context(452, 0xC452, 0, tunnel=0xC000)
    builder.return_context(453, 0xC453, 2)
    builder.vlan_map(1, 0, 452)
    builder.vlan_map(3, 7, 453)
    begin = builder.host_free + US
    start_after(builder, begin)
    start_return(builder, begin)

    # network frames in and return frames out at once
    send(builder, 0, 450, [1, 2, 4, 3] + list(range(5, 10)), 200, first_gap=3 * US)
    send(builder, 2, 451, range(1, 10), 120, first_gap=3 * US)
    until = max(builder.free(0), builder.free(2))
    while max(builder.att_free[1], builder.att_free[3]) < until:
        builder.send_att(1, rng.choice([64, 128, 500]))
        builder.send_att(3, rng.choice([64, 200]), vlan=7, gap=rng.randrange(40))
    finish(builder, 40 * US)


# table clears after reset

def case_clear_ctx_status(builder, rng):
    # CTX_STATUS inside the context clear, then the clears seen from TABLE_STATUS
    builder.read(c.REG_CONTEXT + 16 * 40 + 12, 0)
    builder.read(c.REG_TABLE_STATUS, 0)
    builder.setup()
    builder.context(40, port=1, loss=30)
    builder.read(c.REG_CONTEXT + 16 * 40 + 12, builder.host_free)
    start_after(builder, builder.host_free + US)
    send(builder, 0, 40, [1, 2, 4, 3, 5], rng.choice([64, 100, 200]))
    builder.read(c.REG_CONTEXT + 16 * 40 + 12, builder.free(0) + 20 * US)
    builder.read(c.REG_TABLE_STATUS, builder.host_free)
    builder.end(builder.host_free + 10 * US)


def case_clear_vlan_map(builder, rng):
    # CTX_RETURN inside the context clear and VLAN_MAP inside the map clear, both refused
    entry = c.REG_VLAN_MAP + 16384 + 4 * 25
    builder.write(c.REG_CONTEXT + 16 * 460 + 8, return_word(0xC460, 2), 0)
    return_setup(builder, ports=(2,))
    builder.return_context(460, 0xC460, 2)
    builder.vlan_map(1, 25, 460, time=builder.host_free, after_clear=False)
    builder.read(c.REG_TABLE_STATUS, builder.host_free)
    builder.read(entry, builder.host_free)

    # after the clear the entry is still invalid, so the frame is dropped
    quiet = builder.read(c.REG_TABLE_STATUS, c.RETURN_CLEAR_NS)
    start_return(builder, quiet)
    _, last_in = builder.send_att(1, rng.choice([64, 100, 300]), vlan=25)
    builder.write(c.REG_TABLE_STATUS, c.TABLE_CONTEXT_REFUSED | c.TABLE_MAP_REFUSED,
                  last_in + 5 * US)
    builder.read(c.REG_TABLE_STATUS, builder.host_free)

    # written again, the entry maps the next frames
    builder.vlan_map(1, 25, 460, time=builder.host_free)
    effect = builder.read(entry, builder.host_free)
    start_return(builder, effect + 2 * US)
    for _ in range(3):
        builder.send_att(1, rng.choice([64, 100, 300]), vlan=25, gap=rng.randrange(200))
    builder.read(c.REG_TABLE_STATUS, max(builder.att_free) + 10 * US)
    builder.end(builder.host_free + 30 * US)


# resets

def background(builder, contexts, until, step=6 * US):
    sequence = {context: 1 for context, _ in contexts}
    first = True
    time = max(builder.free(port) for _, port in contexts)
    while time < until:
        for context, port in contexts:
            builder.pw(port, context, sequence[context], 100, time=max(time, builder.free(port)))
            sequence[context] += 1
        time += 4 * US if first else step
        first = False


def reset_case(domain):
    def build(builder, rng):
        builder.setup()
        contexts = [(180 + port, port) for port in range(c.NET_PORTS)]
        for context, port in contexts:
            builder.context(context, port=port, loss=50)
        start_after(builder, builder.host_free + US)
        begin = builder.host_free + 20 * US
        kind, mac = domain
        quiet = None
        if kind == "rx" and mac < c.NET_PORTS:
            quiet = mac
        elif kind == "tx" and mac >= c.NET_PORTS:
            quiet = mac - c.NET_PORTS
        others = [(context, port) for context, port in contexts if port != quiet]
        if quiet is not None:
            send(builder, quiet, 180 + quiet, [1, 2], 100)
        background(builder, others, begin + 60 * US)
        bit = {"rx": 1 << mac, "tx": 1 << (8 + mac), "usb": 1 << 16}[kind]
        held = quiet is not None and kind == "tx"
        returning = None
        if kind == "tx" and mac < c.NET_PORTS:
            returning = (mac, mac)
        elif kind == "rx" and mac >= c.NET_PORTS:
            returning = (mac - c.NET_PORTS, mac - c.NET_PORTS)
        if returning is not None:
            attachment, network = returning
            builder.next_hop(network)
            builder.return_context(185, 0xD185, network)
            builder.vlan_map(attachment, 0, 185)
            start_return(builder, builder.host_free + US)
            begin = max(begin, builder.host_free + 20 * US)
            while max(builder.att_free) < begin - 10 * US:
                builder.send_att(attachment, rng.choice([64, 150, 400]), gap=rng.randrange(200))
        if held:
            # hold frame 3 in the paused reader, so the reset discards it
            pause = builder.write(c.REG_PORT_PAUSE, 1 << mac, builder.free(quiet) + 10 * US)
            builder.pw(quiet, 180 + quiet, 3, 100, time=max(pause + US, builder.free(quiet)))
            begin = max(begin, builder.free(quiet) + 8 * US)
        assert_time = builder.write(c.REG_PORT_RESET, bit, begin)
        if returning is not None and kind == "rx":
            # a long frame cut by the reset, then frames into the port in reset
            builder.send_att(attachment, 1000, time=assert_time - 4 * US)
            start_return(builder, assert_time + 2 * US)
            builder.send_att(attachment, 100)
            builder.send_att(attachment, 300, gap=100)
            first_cycle = assert_time + 12 * US
            builder.raw(first_cycle, f"att {first_cycle:.0f} {attachment} "
                        f"{builder.att_frame(100).hex()} release")
        elif returning is not None:
            # frames refused while the network transmit port is in reset
            start_return(builder, assert_time + 2 * US)
            for _ in range(3):
                builder.send_att(attachment, rng.choice([64, 150]), gap=250)
        release = builder.write(c.REG_PORT_RESET, 0, assert_time + 20 * US)
        if held:
            release = builder.write(c.REG_PORT_PAUSE, 0, release)
        if kind == "usb":
            # a status command waits in the bridge for the release
            usb(builder, assert_time + 10 * US, "53")
        if quiet is not None:
            builder.pw(quiet, 180 + quiet, 3 if kind == "rx" else 4, 100,
                       time=assert_time + 8 * US)
            retry = 3 if kind == "rx" else 5
            if kind == "rx":
                # a frame whose preamble reaches the MAC in its first cycle
                # out of reset, which it does not take up
                first_cycle = assert_time + 12 * US
                frame = builder.pw_frame(quiet, 180 + quiet, 3, 100)
                builder.raw(first_cycle, f"net {first_cycle:.0f} {quiet} {frame.hex()} release")
                after = release + c.RESET_END_MAX_NS + 1500
            else:
                after = release + 100
            builder.pw(quiet, 180 + quiet, retry, 100, time=after)
            settle(builder, quiet)
            send(builder, quiet, 180 + quiet, [retry + 1, retry + 2], 100, first_gap=0)
        if returning is not None:
            start_return(builder, release + c.RESET_END_MAX_NS + 2 * US)
            for _ in range(4):
                builder.send_att(attachment, rng.choice([64, 150, 400]), gap=rng.randrange(200))
        builder.read(c.REG_PORT_STATUS, release)
        builder.read(c.REG_ID, builder.host_free)
        finish(builder, 40 * US)
    return build


def case_clock_stop(builder, rng):
    builder.setup()
    for port in range(c.NET_PORTS):
        builder.context(190 + port, port=port, loss=50)
    start_after(builder, builder.host_free + US)
    background(builder, [(190 + port, port) for port in (0, 2, 3)], builder.free(0) + 300 * US,
               step=20 * US)
    send(builder, 1, 191, [1, 2], 200)
    start, last_in = builder.pw(1, 191, 3, 1000)
    stop = start + 4 * US
    duration = 30 * US
    builder.raw(stop, f"clock_stop {stop:.0f} 1 {duration:.0f}")
    builder.wait(1, stop + duration + 40 * US)
    builder.pw(1, 191, 4, 200)
    builder.wait(1, stop + duration + 160 * US)
    send(builder, 1, 191, range(4, 10), 200, first_gap=0)
    builder.raw(stop + 10, f"drift {stop + 10:.0f} 2 80")
    finish(builder, 60 * US)


def case_core_reset(builder, rng):
    """board reset in mid-traffic of both directions, then setup again and traffic checked"""
    def configure():
        now = builder.host_free
        builder.write(c.REG_LABEL_BASE, builder.label_base, now)
        for port in range(c.NET_PORTS):
            high, low = port_mac_words(port)
            builder.write(c.REG_PORT_MAC + 16 * port, high, now)
            builder.write(c.REG_PORT_MAC + 16 * port + 4, low, now)
        builder.next_hop(0, time=now)
        builder.next_hop(2, vlan=0x2C, time=now)

    def contexts(time):
        builder.context(460, port=0, loss=50, time=time)
        builder.context(461, port=1, loss=50, time=time)
        builder.context(462, port=2, loss=50, jitter=15, time=time)
        builder.context(463, port=3, loss=50, time=time)
        builder.return_context(464, 0xE464, 0, tunnel=0xE000, time=time)
        builder.return_context(465, 0xE465, 2, time=time)

    def maps(time):
        builder.vlan_map(1, 0, 464, time=time)
        return builder.vlan_map(3, 9, 465, time=time)

    # a VLAN_MAP write refused in the first map clear, whose flag the board reset clears
    builder.vlan_map(0, 5, 464, after_clear=False)
    configure()
    contexts(builder.host_free)
    begin = maps(builder.host_free) + US
    start_after(builder, begin)
    start_return(builder, begin)
    builder.read(c.REG_TABLE_STATUS, begin)

    # traffic in both directions up to the reset
    # Context 462 holds each frame for 15 us, so its last three are present
    # in their slots when the reset comes and are lost.
    reset = begin + 50 * US
    sequences = {}
    for port, context in enumerate(range(460, 464)):
        last = reset - (30 if context == 462 else 14) * US
        sequences[context] = send_until(builder, port, context, 1, last, rng)
    for index in range(3):
        builder.pw(2, 462, sequences[462] + index, 100,
                   time=max(builder.free(2), reset - 12 * US + 3 * US * index))
    while max(builder.att_free[1], builder.att_free[3]) < reset - 14 * US:
        builder.send_att(1, rng.choice([64, 128, 300]), gap=rng.randrange(40))
        builder.send_att(3, rng.choice([64, 200]), vlan=9, gap=rng.randrange(40))

    # frames cut by the reset, and one that arrives while it is held
    length = 10 * US
    builder.pw(0, 460, sequences[460], 1000, time=reset - US)
    builder.send_att(3, 700, vlan=9, time=reset - 2 * US)
    builder.pw(1, 461, sequences[461], 100, time=reset + 2 * US)
    builder.raw(reset, f"board_reset {reset:.0f} {length:.0f}")
    release = reset + length

    # a write whose chip select falls in the first core cycle out of reset is ignored
    builder.raw(reset + US, f"write {reset + US:.0f} {c.REG_LABEL_BASE:#08x} 0x00012345 release")
    builder.host_free = release + c.CORE_RELEASE_MAX_NS + c.SPI_WRITE_BITS * c.SPI_BIT_NS \
        + c.SPI_GAP_NS

    # what the host sees while the VLAN maps are cleared again
    # The first access after the ignored write cannot be placed clear of the
    # end of the context clear, so it reads a register outside the tables.
    # The frame comes before PORT_MAC is written again, so the classifier
    # drops it for its destination.
    now = builder.host_free
    builder.pw(0, 460, 200, 100, time=now)
    for address in (c.REG_LABEL_BASE, c.REG_TABLE_STATUS, c.REG_CONTEXT + 16 * 462,
                    c.REG_CONTEXT_COUNTERS + 32 * 462, c.REG_VLAN_MAP + 16384 * 1):
        builder.read(address, now)
    builder.vlan_map(3, 9, 465, time=now, after_clear=False)
    builder.read(c.REG_TABLE_STATUS, now)
    builder.read(c.REG_PORT_STATUS, now)

    # set up again, then traffic in both directions checked
    configure()
    contexts(max(builder.host_free, release + 12 * US))
    cleared = max(builder.host_free, release + c.BOARD_MAP_CLEAR_MAX_NS + US)
    builder.read(c.REG_VLAN_MAP + 16384 * 3 + 4 * 9, cleared)
    builder.write(c.REG_TABLE_STATUS, c.TABLE_CONTEXT_REFUSED | c.TABLE_MAP_REFUSED,
                  builder.host_free)
    restart = maps(builder.host_free) + US
    start_after(builder, restart)
    start_return(builder, restart)
    for port, context in enumerate(range(460, 464)):
        send_until(builder, port, context, 300, restart + 20 * US, rng)
    while max(builder.att_free[1], builder.att_free[3]) < restart + 20 * US:
        builder.send_att(1, rng.choice([64, 128, 300]), gap=rng.randrange(40))
        builder.send_att(3, rng.choice([64, 200]), vlan=9, gap=rng.randrange(40))
    builder.read(c.REG_CONTEXT + 16 * 462 + 12, builder.last_in + 25 * US)
    builder.read(c.REG_TABLE_STATUS, builder.host_free)
    builder.end(max(builder.last_in + 40 * US, builder.host_free + 10 * US))


def send_until(builder, port, context, first, last, rng):
    """frames of one context, one every few microseconds, the first committed alone"""
    sequence = first
    while builder.free(port) < last:
        builder.pw(port, context, sequence, rng.choice([64, 100, 200]))
        pause = 3 if sequence == first else 4 + rng.randrange(3)
        builder.wait(port, builder.free(port) + pause * US)
        sequence += 1
    return sequence


def case_clock_loss_line_rate(builder, rng):
    """network port 1 loses its receive clock while the other seven ports run at line rate"""
    builder.setup()
    for port in range(c.NET_PORTS):
        builder.context(470 + port, port=port, loss=50)
        builder.return_context(474 + port, 0xF474 + port, port)
    for port in range(c.ATT_PORTS):
        builder.vlan_map(port, 0, 474 + port)
    begin = builder.host_free + US
    start_after(builder, begin)
    start_return(builder, begin)

    # a long frame cut by the clock stop
    send(builder, 1, 471, [1, 2], 200)
    start, _ = builder.pw(1, 471, 3, 1000)
    stop = start + 4 * US
    duration = 10 * US
    builder.raw(stop, f"clock_stop {stop:.0f} 1 {duration:.0f}")
    back = stop + duration

    # 128-byte frames back to back on the other seven ports through the loss
    first = stop - 5 * US
    until = back + c.CLOCK_BACK_MAX_NS + 5 * US
    wire = (c.PREAMBLE_BYTES + 128 + c.GAP_BYTES) * c.BYTE_NS
    count = int((until - first) // wire)
    for port in (0, 2, 3):
        builder.raw(first, f"stream {first:.0f} {port} {count} 128 {470 + port} 1")
        builder.wait(port, first + count * wire)
        builder.last_in = max(builder.last_in, first + count * wire)
    for port in range(c.ATT_PORTS):
        builder.att_free[port] = max(builder.att_free[port], first)
        while builder.att_free[port] < until:
            builder.send_att(port, 124)

    # frames into port 1 once it is back
    builder.wait(1, back + c.CLOCK_BACK_MAX_NS + US)
    send(builder, 1, 471, range(4, 12), 200, first_gap=0)
    finish(builder, 60 * US)


def case_mac_discards(builder, rng):
    """every frame a receive MAC drops or loses to a reset, read back over SPI"""
    builder.setup()
    builder.context(195, port=0, loss=50)
    builder.context(197, port=2, loss=50)
    return_setup(builder, ports=(1,))
    builder.return_context(196, 0xD196, 1)
    builder.vlan_map(1, 0, 196)
    start_after(builder, builder.host_free + US)
    start_return(builder, builder.host_free + US)

    # frames without a proper preamble between good ones
    send(builder, 0, 195, [1, 2], 100)
    for preamble in ("nopreamble", "badpreamble"):
        settle(builder, 0, 2 * US)
        builder.pw(0, 195, 3, 100, preamble=preamble)
    settle(builder, 0, 2 * US)
    send(builder, 0, 195, [3, 4], 100, first_gap=0)
    for length, preamble in ((100, ""), (300, "nopreamble"), (200, "badpreamble"), (150, "")):
        builder.send_att(1, length, preamble=preamble, gap=rng.randrange(50, 200))
    send(builder, 2, 197, [1, 2], 120)

    # reset network port 0 and attachment port 1 in mid-frame, with frames
    # arriving while they are held and one across the release
    begin = max(builder.free(0), builder.att_free[1], builder.host_free) + 12 * US
    assert_time = builder.write(c.REG_PORT_RESET, 1 << 0 | 1 << 5, begin)
    builder.pw(0, 195, 5, 1400, time=max(builder.free(0), assert_time - 4 * US))
    builder.send_att(1, 1000, time=max(builder.att_free[1], assert_time - 4 * US))
    for sequence in (6, 7):
        builder.pw(0, 195, sequence, 100, gap=rng.randrange(20, 200))
        builder.send_att(1, rng.choice([64, 150, 300]), gap=rng.randrange(20, 200))
    for counter in (c.MAC_RX_RESET_ABORT, c.MAC_RX_RESET_DISCARD):
        builder.read(c.REG_MAC_COUNTERS + 4 * counter, max(builder.free(0), builder.att_free[1]) + 3 * US)
    release = builder.write(c.REG_PORT_RESET, 0, builder.host_free + 8 * US)
    builder.pw(0, 195, 8, 600, time=max(builder.free(0), release - 2 * US))
    builder.send_att(1, 600, time=max(builder.att_free[1], release - 2 * US))
    settle(builder, 0)
    send(builder, 0, 195, range(5, 9), 100, first_gap=0)
    start_return(builder, release + c.RESET_END_MAX_NS + 2 * US)
    for _ in range(3):
        builder.send_att(1, rng.choice([64, 150, 400]), gap=rng.randrange(200))

    # lose the clock of network port 2 in mid-frame, and send frames while it is held
    start, _ = builder.pw(2, 197, 3, 1000, time=max(builder.free(2), assert_time))
    stop = start + 4 * US
    builder.raw(stop, f"clock_stop {stop:.0f} 2 {30 * US:.0f}")
    for offset in (40, 60):
        builder.pw(2, 197, 4, 200, time=stop + offset * US)
    address = c.REG_MAC_COUNTERS + 64 * 2
    for counter in (c.MAC_RX_RESET_ABORT, c.MAC_RX_RESET_DISCARD):
        builder.read(address + 4 * counter, stop + 80 * US)
    builder.read(c.REG_PORT_STATUS, stop + 80 * US)
    builder.wait(2, stop + 30 * US + c.CLOCK_BACK_MAX_NS + 20 * US)
    send(builder, 2, 197, range(3, 7), 120, first_gap=0)
    finish(builder, 40 * US)


def case_clock_loss_resync(builder, rng):
    """a sequenced context at line rate follows its far end again after a clock loss of its port"""
    builder.setup()
    builder.context(476, port=1, jitter=0, loss=20)
    first = builder.host_free + US

    # Stop the clock in the payload of sequence 18. Every frame sent until
    # the port is released is lost, so the far end comes back about 100
    # sequences ahead, beyond the window, and the bad run of the default
    # threshold resynchronizes the context.
    wire = (c.PREAMBLE_BYTES + 128 + c.GAP_BYTES) * c.BYTE_NS
    stop = first + 17 * wire + 800
    duration = 10 * US
    builder.raw(stop, f"clock_stop {stop:.0f} 0 {duration:.0f}")
    until = stop + duration + c.CLOCK_BACK_MAX_NS + 150 * US
    count = int((until - first) // wire)
    builder.raw(first, f"stream {first:.0f} 0 {count} 128 476 1")
    builder.wait(0, first + count * wire)
    builder.last_in = max(builder.last_in, first + count * wire)
    builder.read(c.REG_CONTEXT + 16 * 476 + 12, builder.last_in + 10 * US)
    finish(builder, 40 * US)


def case_att_reset_after_wrap(builder, rng):
    """an attachment port reset after exactly 2,048 frames, a wrap of its admitted count"""
    builder.setup()
    start = builder.host_free + US
    start_return(builder, start)

    # 2,048 frames at the minimum gap, every one read by the core and
    # dropped by the encapsulator for its unmapped VLAN
    wire = (c.PREAMBLE_BYTES + 128 + c.GAP_BYTES) * c.BYTE_NS
    count = 2048
    builder.raw(start, f"att_stream {start:.0f} 2 {count} 128 {wire:.0f}")
    builder.att_free[2] = start + count * wire
    builder.last_in = max(builder.last_in, builder.att_free[2])

    # reset the port with no frame in it, twice, ten frames between
    address = c.REG_MAC_COUNTERS + 64 * 6
    for round_index in range(2):
        if round_index:
            start_return(builder, builder.host_free + US)
            for _ in range(10):
                builder.send_att(2, 124)
        quiet = max(builder.att_free[2], builder.host_free) + 10 * US
        assert_time = builder.write(c.REG_PORT_RESET, 1 << 6, quiet)
        release = builder.write(c.REG_PORT_RESET, 0, assert_time + 2 * US)
        for counter in (c.MAC_RX_GOOD, c.MAC_RX_RESET_DISCARD):
            builder.read(address + 4 * counter, release + 2 * US)
    builder.end(builder.host_free + 10 * US)


# entropy label pair

TUNNEL = 0x300
OTHER_TUNNEL = 0x301


def stack_frame(builder, port, context, entries, payload):
    """frame with the label entries given whole, bottom-of-stack bits included"""
    builder.salt += 1
    frame = port_mac(port) + SOURCE_MAC + ETHERTYPE_MPLS.to_bytes(2, "big")
    frame += b"".join(entries) + control_word(2)
    return frame + payload_bytes(context, 2, payload, builder.salt)


def case_entropy_positions(builder, rng):
    builder.setup(tunnels=(TUNNEL,))
    builder.context(250, port=0, loss=40)
    builder.context(251, port=1, sequenced=False, cw=False)
    builder.context(252, port=2, sequenced=False)
    builder.context(253, port=3, loss=40)
    start_after(builder, builder.host_free + US)

    # sequenced context with a control word, the pair at every height
    send(builder, 1, 250, [1], 100)
    positions = [
        ([entropy_pair(0x2A5C1)], 100, None),
        ([entropy_pair(0x00003), TUNNEL], 100, None),
        ([TUNNEL, entropy_pair(0xFFFFF, 7, 255)], 100, None),
        ([entropy_pair(0x00007), 0], 100, None),
        ([0, entropy_pair(0x00000)], 100, None),
        ([entropy_pair(0x0C0DE), 2, TUNNEL], 100, None),
        ([entropy_pair(builder.label_base + 250)], 100, 0x0064),
        ([0, 2, entropy_pair(builder.label_base + 251, 5, 64), TUNNEL], 14, 0x0FFF),
        ([entropy_pair(0x00007), 0, 2, TUNNEL], 14, 0x0001),
        ([], 100, None),
    ]
    for sequence, (labels, payload, vlan) in enumerate(positions, 2):
        builder.pw(1, 250, sequence, payload, labels=labels, vlan=vlan)

    # unsequenced contexts without and with a control word
    # The 64-byte frames take 4 more payload bytes in place of the control word.
    for index, (labels, payload, vlan) in enumerate(positions):
        payload = payload + 4 if payload == 14 else payload
        builder.pw(2, 251, 0, payload, labels=labels, vlan=vlan, cw=False)
        builder.pw(3, 252, 40 + index, rng.choice([40, 64, 100]), labels=labels)

    # a stream with the pair on every third frame
    first = builder.free(0) + 2 * US
    count = 12
    wire = (c.PREAMBLE_BYTES + 128 + c.GAP_BYTES) * c.BYTE_NS
    builder.raw(first, f"stream {first:.0f} 0 {count} 128 253 1 0 3")
    builder.wait(0, first + count * wire)
    builder.last_in = max(builder.last_in, builder.free(0))
    finish(builder, 40 * US)


def case_entropy_malformed(builder, rng):
    builder.setup(tunnels=(TUNNEL,))
    builder.context(255, port=1, loss=40)
    start_after(builder, builder.host_free + US)
    send(builder, 0, 255, [1], 100)
    bottom = label_entry(builder.label_base + 255, 1)
    indicator = label_entry(c.ENTROPY_INDICATOR, 0)
    popped = [label_entry(label, 0) for label in (0, 2, TUNNEL, 0)]

    # every malformed pair, each dropped in its header
    stacks = [
        [label_entry(c.ENTROPY_INDICATOR, 1), label_entry(0x12345, 0), bottom],
        [indicator, label_entry(0x12345, 1), bottom],
        [indicator, bottom],
        [label_entry(c.ENTROPY_INDICATOR, 1)],
        [entropy_pair(0x11111), entropy_pair(0x22222), bottom],
        [entropy_pair(0x11111), label_entry(0, 0), indicator, label_entry(0x22222, 0), bottom],
        [entropy_pair(0x11111)] + popped + [bottom],
        popped + [entropy_pair(0x11111), bottom],
        popped + [indicator],
        [label_entry(builder.label_base + 255, 0), entropy_pair(0x11111), label_entry(0, 1)],
        [entropy_pair(0x11111), label_entry(OTHER_TUNNEL, 0), bottom],
        [entropy_pair(0x11111), label_entry(3, 0), bottom],
        [entropy_pair(0x11111), label_entry(0, 1)],
    ]
    for entries in stacks:
        builder.net(0, stack_frame(builder, 0, 255, entries, 100), gap=rng.randrange(200))

    # runts that end inside the pair, flagged by the MAC
    frame = builder.pw_frame(0, 255, 2, 100, labels=[TUNNEL, entropy_pair(0x33333)])
    for length in (20, 24, 26, 29):
        builder.net(0, frame[:length])

    # good frames with the pair behind them
    settle(builder, 0)
    for sequence in range(2, 8):
        builder.pw(0, 255, sequence, 100, labels=[entropy_pair(0x40000 + sequence)])
    finish(builder)


def case_entropy_line_rate(builder, rng):
    builder.setup()
    for port in range(c.NET_PORTS):
        builder.context(260 + port, port=port, loss=100)
    first = builder.host_free + 2 * US
    count = 200
    wire = (c.PREAMBLE_BYTES + 128 + c.GAP_BYTES) * c.BYTE_NS
    for port in range(c.NET_PORTS):
        builder.raw(first, f"stream {first:.0f} {port} {count} 128 {260 + port} 1 64 1")
        builder.wait(port, first + count * wire)
    builder.last_in = first + count * wire
    finish(builder, 60 * US)


def case_entropy_min_burst(builder, rng):
    builder.setup(tunnels=(TUNNEL,))
    for port in range(c.NET_PORTS):
        builder.context(264 + port, port=port, loss=50)
    start_after(builder, builder.host_free + US)

    # 64-byte frames, the pair at a different height on each port
    shapes = [
        ([entropy_pair(0x10000)], 30, None),
        ([entropy_pair(0x20000), TUNNEL], 26, None),
        ([0, entropy_pair(0x30000)], 26, None),
        ([entropy_pair(0x40000)], 26, 0x0123),
    ]
    for port, (labels, payload, vlan) in enumerate(shapes):
        send(builder, port, 264 + port, range(1, 51), payload, first_gap=4 * US, labels=labels,
             vlan=vlan)
    finish(builder)


def case_runt_in_header(builder, rng):
    builder.setup(tunnels=(TUNNEL,))
    builder.context(268, port=2, loss=40)
    builder.context(269, port=3, sequenced=False, cw=False)
    start_after(builder, builder.host_free + US)

    # tagged stack with a tunnel label, the pair and a control word, cut at every byte
    # A runt that holds the whole header takes a slot and aborts, so the next
    # one waits for the abort.
    send(builder, 1, 268, [1], 100)
    whole = builder.pw_frame(1, 268, 2, 100, labels=[TUNNEL, entropy_pair(0x5A5A5)], vlan=0x0ABC)
    for length in range(1, 47):
        builder.net(1, whole[:length], gap=rng.randrange(40))
        if length > 38:
            settle(builder, 1)
    send(builder, 1, 268, [2, 3], 100, first_gap=0)

    # stack without a control word, cut at every byte
    send(builder, 2, 269, [0], 100, cw=False)
    bare = builder.pw_frame(2, 269, 0, 100, labels=[0, entropy_pair(0x00007)], cw=False)
    for length in range(1, 35):
        builder.net(2, bare[:length], gap=rng.randrange(40))
        if length > 30:
            settle(builder, 2)
    send(builder, 2, 269, [0, 0], 100, cw=False, first_gap=0)

    # runts whose drop an earlier word already decided
    settle(builder, 1)
    broken = [
        bytes(4) + whole[4:],
        whole[:12] + bytes.fromhex("0800") + whole[14:],
        builder.pw_frame(1, 268, 4, 100, labels=[TUNNEL, entropy_pair(1, indicator_bottom=1)],
                         vlan=0x0ABC),
        builder.pw_frame(1, 268, 4, 100, labels=[entropy_pair(1), entropy_pair(2)]),
        builder.pw_frame(1, 268, 4, 100, labels=[OTHER_TUNNEL]),
    ]
    for frame, cut in zip(broken, (8, 24, 30, 30, 24)):
        builder.net(1, frame[:cut], gap=rng.randrange(40))
    send(builder, 1, 268, [4, 5], 100, first_gap=0)
    finish(builder)


# trace capture

TRACE_CONTEXT = 300
TRACE_KEPT = 32


def usb(builder, time, data):
    builder.raw(time, f"usb {time:.0f} {data}")
    return time


def case_trace_gap(builder, rng):
    builder.setup(ports=(0, 2))
    builder.context(TRACE_CONTEXT, port=1, loss=20)
    builder.context(TRACE_CONTEXT + 1, port=3, loss=50)

    # trigger on a skip of one context, read done records masked
    builder.write(c.REG_TRACE_TRIGGER, 1 << 17 | TRACE_CONTEXT)
    builder.write(c.REG_TRACE_PRE, TRACE_KEPT)
    builder.write(c.REG_TRACE_POST, TRACE_KEPT)
    builder.write(c.REG_TRACE_MASK, c.TRACE_MASK_RESET & ~(1 << c.TRACE_READ_DONE))
    arm = usb(builder, builder.host_free + 2 * US, "41")
    start_after(builder, arm + c.USB_COMMAND_MAX_NS + 2 * US)

    # in-order traffic on two contexts, then a gap at sequence 7
    step = 6 * US + rng.randrange(4) * 100
    for sequence in range(1, 7):
        builder.pw(0, TRACE_CONTEXT, sequence, 100, time=builder.free(0))
        if sequence <= 3:
            builder.pw(2, TRACE_CONTEXT + 1, sequence, 120, time=builder.free(0) + step / 2)
        builder.wait(0, builder.free(0) + step)
    builder.pw(0, TRACE_CONTEXT, 8, 100)
    gap_end = builder.pw(0, TRACE_CONTEXT, 9, 100)[1]

    # one frame of the other context while the loss wait runs, none near its expiry
    builder.pw(2, TRACE_CONTEXT + 1, 4, 120, time=gap_end + 8 * US)
    builder.wait(0, gap_end + 32 * US)
    builder.wait(2, gap_end + 34 * US)
    for sequence in range(10, 16):
        builder.pw(0, TRACE_CONTEXT, sequence, 100)
        if sequence < 14:
            builder.pw(2, TRACE_CONTEXT + 1, sequence - 5, 120)
        builder.wait(0, builder.free(0) + 5 * US)
        builder.wait(2, builder.free(0) + 2 * US)

    # read the capture back once it has stopped, then read it again from the start
    read = builder.last_in + 25 * US
    usb(builder, read, "53")
    usb(builder, read + 5 * US, "520000")
    usb(builder, read + 20 * US, "520000")
    usb(builder, read + 25 * US, "5a")
    usb(builder, read + 28 * US, "520004")
    done = read + 35 * US
    for address in (c.REG_TRACE_STATUS, c.REG_TRACE_POSITION, c.REG_TRACE_WRITTEN,
                    c.REG_TRACE_LOST, c.REG_TRACE_TRIGGER, c.REG_TRACE_MASK):
        builder.read(address, done)
    builder.end(builder.host_free + 20 * US)


RECORDS_CONTEXT = 320


def case_trace_records(builder, rng):
    builder.setup(ports=(0,))
    builder.context(RECORDS_CONTEXT, port=1, loss=20)

    # stop at the skip of a lap commit, so that its commit record is dropped
    builder.write(c.REG_TRACE_TRIGGER, 1 << 17 | RECORDS_CONTEXT)
    builder.write(c.REG_TRACE_PRE, 64)
    builder.write(c.REG_TRACE_POST, 0)
    arm = usb(builder, builder.host_free + 2 * US, "41")
    start_after(builder, arm + c.USB_COMMAND_MAX_NS + 2 * US)

    # padded releases, and frame ends with a bad FCS and with RX_ER that abort their commit
    step = 8 * US + rng.randrange(4) * 100
    frames = [(1, 40, {}), (2, 100 + rng.randrange(8), {"badfcs": True}),
              (2, 80 + rng.randrange(8), {"rxer": True}), (2, 50, {}), (3, 100, {})]
    for sequence, payload, flags in frames:
        builder.pw(0, RECORDS_CONTEXT, sequence, payload, **flags)
        builder.wait(0, builder.free(0) + step)

    # sixteen ahead of the expected sequence 4
    builder.pw(0, RECORDS_CONTEXT, 20, 100)

    # read the capture back, then the counters
    read = builder.last_in + 60 * US
    usb(builder, read, "53")
    usb(builder, read + 5 * US, "520000")
    done = read + 20 * US
    for address in (c.REG_TRACE_STATUS, c.REG_TRACE_POSITION, c.REG_TRACE_WRITTEN,
                    c.REG_TRACE_LOST, c.REG_TRACE_DROPPED):
        builder.read(address, done)
    builder.end(builder.host_free + 20 * US)


def check_trace_records(outcome):
    """the capture holds every record kind that the case is meant to show"""
    held = [entry.fields() for entry in outcome.result.trace_held]
    wanted = {
        "bad FCS frame end": lambda f: f[0] == c.TRACE_NET_RX_END and f[2] == 1,
        "RX_ER frame end": lambda f: f[0] == c.TRACE_NET_RX_END and f[2] == 3,
        "aborted commit": lambda f: f[0] == c.TRACE_ABORT and f[1] == RECORDS_CONTEXT,
        "padded frame sent": lambda f: f[0] == c.TRACE_ATT_TX_SENT and f[5] == 64,
        "lap skip": lambda f: f[0] == c.TRACE_SKIP and f[1] == RECORDS_CONTEXT,
    }
    for name, test in wanted.items():
        if not any(test(fields) for fields in held):
            raise SystemExit(f"gen_cases: trace_records holds no {name} record")
    if held[-1][0] != c.TRACE_SKIP:
        raise SystemExit("gen_cases: trace_records does not stop at the lap skip")


def check_timers_after_held_enable(outcome):
    """the capture stops at the host trigger behind the record of the timers write"""
    held = [entry.fields() for entry in outcome.result.trace_held]
    if not held or held[-1][0] != c.TRACE_HOST_TRIGGER:
        raise SystemExit("gen_cases: timers_after_held_enable does not stop at the host trigger")

    # the last host write is the timers write, with E although the stored enable is held off
    writes = [fields for fields in held if fields[0] == c.TRACE_HOST_WRITE]
    want = (c.TRACE_HOST_WRITE, HELD_CONTEXT, 0, HELD_EXPECTED, HELD_PORT, 1)
    if not writes or writes[-1] != want:
        raise SystemExit(f"gen_cases: timers_after_held_enable holds {writes[-1:]} as the timers "
                         f"write record, expected {want}")


def check_trace_gap(outcome):
    """the commit behind the gap must sit well inside the kept records before the trigger"""
    window = outcome.result.trace_window
    trigger = [fields for index, _, fields in window if index == 0]
    if not trigger or trigger[0][:2] != (c.TRACE_SKIP, TRACE_CONTEXT) or trigger[0][3] != 7:
        raise SystemExit(f"gen_cases: trace_gap triggers on {trigger}, not the skip of 7")

    # every commit behind the gap leaves E at the missing sequence
    commits = [index for index, _, fields in window
               if fields[:2] == (c.TRACE_COMMIT, TRACE_CONTEXT) and fields[3] == 7 and index < 0]
    if not commits or commits[0] < 8 - TRACE_KEPT:
        raise SystemExit("gen_cases: trace_gap keeps no commit behind the gap before the trigger")


SHORT = {
    "reorder_a": case_reorder,
    "reorder_b": case_reorder,
    "reorder_c": case_reorder,
    "sequence_wrap": case_sequence_wrap,
    "unsequenced": case_unsequenced,
    "min_burst_absorb": case_min_absorb,
    "min_burst_drop": case_min_drop,
    "mac_errors": case_mac_errors,
    "classifier_drops": case_classifier,
    "late_arrivals": case_late,
    "host_config": case_host_config,
    "r1_line_rate_loss": case_r1,
    "r2_port_overload": case_r2,
    "r3_late_head_expiry": case_r3,
    "r4_disable_enable": case_r4,
    "timers_after_held_enable": case_timers_after_held_enable,
    "r5_pause_sequence_zero": case_r5,
    "r10_latency": case_r10,
    "same_context_line_rate": case_same_context_line_rate,
    "latency_jitter": case_latency_jitter,
    "badfcs_window_fill": case_badfcs_window,
    "unsequenced_abort": case_unsequenced_abort,
    "second_gap_loss_wait": case_second_gap,
    "murphi_unsequenced_full_ring": case_murphi_full_ring,
    "murphi_unsequenced_empty_head": case_murphi_empty_head,
    "murphi_read_done_arms_loss_wait": case_murphi_read_done,
    "murphi_head_commit_clears_wait": case_murphi_head_commit,
    "murphi_disable_with_armed_wait": case_murphi_disable,
    "clock_stop_mid_frame": case_clock_stop,
    "mac_discards": case_mac_discards,
    "clock_loss_line_rate": case_clock_loss_line_rate,
    "clock_loss_resync": case_clock_loss_resync,
    "att_reset_after_wrap": case_att_reset_after_wrap,
    "reset_core_mid_traffic": case_core_reset,
    "return_headers": case_return_headers,
    "return_drops": case_return_drops,
    "return_numbering": case_return_numbering,
    "r6_return_overload": case_r6_return_overload,
    "return_field_writes": case_return_field_writes,
    "both_directions": case_both_directions,
    "trace_gap": case_trace_gap,
    "clear_ctx_status": case_clear_ctx_status,
    "clear_vlan_map": case_clear_vlan_map,
    "trace_records": case_trace_records,
    "entropy_positions": case_entropy_positions,
    "entropy_malformed": case_entropy_malformed,
    "entropy_line_rate": case_entropy_line_rate,
    "entropy_min_burst": case_entropy_min_burst,
    "runt_in_header": case_runt_in_header,
    "host_access_release_chains": case_host_access_release_chains,
    "latency_under_load": case_latency_under_load,
    "latency_worst_case": case_latency_worst_case,
    "b1_maintenance_under_load": case_b1_maintenance_under_load,
    "b2_test_refused_occupied": case_b2_test_refused_occupied,
    "b3_clear_refused": case_b3_clear_refused,
}
for _mac in range(c.MAC_PORTS):
    SHORT[f"reset_rx{_mac}"] = reset_case(("rx", _mac))
    SHORT[f"reset_tx{_mac}"] = reset_case(("tx", _mac))
SHORT["reset_usb"] = reset_case(("usb", 0))


# bring-up over SPI

REG_MEM_CONTROL = 0x000060
REG_MEM_STATUS = 0x000064
REG_OCCUPIED_SLOTS = 0x000068
REG_MEM_TEST_CONTROL = 0x000070
REG_MEM_TEST_FIRST = 0x000074
REG_MEM_TEST_LAST = 0x000078
REG_MEM_TEST_SEED = 0x00007C
REG_SRAM_PHASE = 0x000080
REG_RX_DELAY = 0x000180
REG_MEM_TEST = 0x000200
MEM_TEST_STRIDE = 32

# SPI frames of the testbench's host model (ns)
SPI_WRITE_NS = 6750
SPI_READ_NS = 7550


def spi_burst_ns(words):
    return 350 + (5 + 4 * words) * 800


# Programmer's guide steps, each with the time that the generator allows for
# it. A poll is counted as two reads, and every budget then gets a quarter
# more before the barrier that closes the bring-up.
POLL_NS = 2 * SPI_READ_NS
TEST_NS = SPI_WRITE_NS + POLL_NS + 3 * spi_burst_ns(2)
STEP_NS = SPI_WRITE_NS + POLL_NS
SWEEP_FRAMES = 4
SETTING_NS = STEP_NS + SWEEP_FRAMES * (8 + 64 + 12) * c.BYTE_NS + 2400 + spi_burst_ns(4)
MARGIN = 1.25

# SRAM phase and timing figures of the Budgets guide (SRAM), in ns. The
# forwarded clock (ODDRX1F) and the other SRAM pins take their delays from
# the testbench corner, as the Verification guide's pin model table gives.
PERIOD = Fraction(20, 3)
PHASE_STEP = Fraction(1, 6)
PHASE_BUILT = 26
SRAM_SETUP, SRAM_HOLD = Fraction(3, 2), Fraction(1, 2)
SRAM_CO, SRAM_DOH = Fraction(3), Fraction(13, 10)
FLIGHT = Fraction(1, 2)
FPGA_SETUP, FPGA_HOLD = Fraction(1, 2), Fraction(1, 2)
PIN_DELAYS = {"minimum": (Fraction(3, 2), Fraction(2)), "middle": (Fraction(5, 2), Fraction(5, 2)),
              "maximum": (Fraction(7, 2), Fraction(3))}


def sram_margins(corner, delta):
    """the four SRAM margins at DELTA steps from the built phase"""
    clock, pins = PIN_DELAYS[corner]
    phase = (PHASE_BUILT + delta) * PHASE_STEP - PERIOD
    skew = clock - pins
    return (PERIOD + phase + skew - SRAM_SETUP,
            -(phase + skew) - SRAM_HOLD,
            PERIOD - phase - clock - 2 * FLIGHT - SRAM_CO - FPGA_SETUP,
            phase + clock + 2 * FLIGHT + SRAM_DOH - FPGA_HOLD)


def phase_window(corner):
    """first failing step on each side of the built phase, a margin of zero passing"""
    high = next(d for d in range(1, 21) if min(sram_margins(corner, d)) < 0)
    low = next(d for d in range(-1, -21, -1) if min(sram_margins(corner, d)) < 0)
    return low, high


# RGMII receive figures of the PHY model (valid before and after RXC) and the
# ECP5 input register, and the DELAYF range around its SCLK_CENTERED start.
RX_VALID = {"minimum": (Fraction(29, 10), Fraction(1)), "middle": (Fraction(1), Fraction(1)),
            "maximum": (Fraction(1), Fraction(29, 10))}
TAP = Fraction(1, 40)
DELAY_START, DELAY_TAPS = 35, 128


def delay_window(corner, skew_ps, step):
    """first failing multiple of STEP on each side, or limit beyond the DELAYF range"""
    setup, hold = RX_VALID[corner]
    skew = Fraction(skew_ps, 1000)

    def passes(offset):
        return -skew - hold + FPGA_HOLD <= offset * TAP <= setup - FPGA_SETUP - skew

    edges = []
    for sign, end in ((-1, -DELAY_START), (1, DELAY_TAPS - 1 - DELAY_START)):
        offset = sign * step
        while passes(offset):
            offset += sign * step
        edges.append("limit" if abs(offset) > abs(end) else str(offset))
    return edges


def sweep_settings(low, high, step=1):
    """settings a sweep visits and steps it makes, from its window"""
    tests = abs(low) // step + high // step + 2
    middle = low + (high - low) // 2
    return tests, 2 * high + abs(low) + (middle - low)


def phase_sweep_ns(corners):
    worst = 0
    for corner in corners:
        low, high = phase_window(corner)
        tests, steps = sweep_settings(low, high)
        worst = max(worst, 4 * SPI_WRITE_NS + tests * TEST_NS + steps * STEP_NS)
    return worst


def delay_sweep_ns(corners, skew_ps, step):
    worst = 0
    for corner in corners:
        low, high = delay_window(corner, skew_ps, step)
        low = -DELAY_START - step if low == "limit" else int(low)
        high = DELAY_TAPS - DELAY_START + step if high == "limit" else int(high)
        worst = max(worst, (abs(low) // step + high // step + 2) * SETTING_NS + STEP_NS)
    return worst


class Bringup:
    """testbench records of the programmer's guide, laid out one after another"""

    def __init__(self, builder):
        self.builder = builder
        self.time = 0.0
        builder.bringup_expect = []

    def add(self, text, allowed):
        self.builder.raw(self.time, text.format(time=format_time(self.time)))
        self.time += allowed

    def write(self, address, data):
        self.add(f"write {{time}} {address:#08x} {data:#010x}", SPI_WRITE_NS + 400)

    def poll(self, address, mask, value, timeout):
        self.add(f"poll {{time}} {address:#08x} {mask:#010x} {value:#010x} {timeout}",
                 POLL_NS * MARGIN)

    def check(self, address, mask, value):
        self.add(f"check_read {{time}} {address:#08x} {mask:#010x} {value:#010x}", SPI_READ_NS + 400)

    def mdio(self, bus, phy, register, data=None):
        operation = 1 if data is not None else 2
        command = 1 << 31 | bus << 28 | operation << 26 | phy << 21 | register << 16 | (data or 0)
        self.write(0x000050, command)
        self.poll(0x000050, 1 << 31, 0, 100 * US)

    def phy_setup(self):
        """release both PHY resets, then set BMCR and read PHYSID1 of PHY 0 on each bus"""
        self.write(c.REG_PHY_RESET, 0)
        for bus in (0, 1):
            self.mdio(bus, 0, 0, 0x1140)
            self.mdio(bus, 0, 2)

            # No PHY model answers on MDIO, so the pull-up reads as all ones.
            self.check(0x000054, 0xFFFF, 0xFFFF)

        # clear MDIO done in IRQ_STATUS
        self.write(0x000010, 1 << 8)
        self.time += 2 * 26 * US

    def maintenance(self, enter):
        self.write(REG_MEM_CONTROL, int(enter))
        if enter:
            self.poll(REG_MEM_STATUS, 0x3, 0x3, 200 * US)
            self.check(REG_OCCUPIED_SLOTS, 0x3FFF, 0)
        else:
            self.poll(REG_MEM_STATUS, 0x3, 0x0, 100 * US)

    def phase_sweep(self, words, corners):
        allowed = phase_sweep_ns(corners) * MARGIN
        self.add(f"phase_sweep {{time}} {words}", allowed)
        for corner in CORNER_NAMES:
            low, high = phase_window(corner)
            self.builder.bringup_expect.append(f"phase_window_expect {low} {high} {corner}")

    def delay_sweep(self, mac, skew_ps, step, corners, skew_time=0.0):
        self.builder.raw(skew_time, f"phy_skew {format_time(skew_time)} {mac} {skew_ps}")
        allowed = delay_sweep_ns(corners, skew_ps, step) * MARGIN
        self.add(f"delay_sweep {{time}} {mac} {SWEEP_FRAMES} {step}", allowed)
        for corner in CORNER_NAMES:
            low, high = delay_window(corner, skew_ps, step)
            self.builder.bringup_expect.append(f"delay_window_expect {mac} {low} {high} {corner}")

    def barrier(self):
        self.time = float(int(self.time / US + 1) * US)
        self.builder.raw(self.time, f"barrier {format_time(self.time)}")
        return self.time


CORNER_NAMES = ("middle", "minimum", "maximum")


def append_shifted(builder, traffic, offset):
    """records of a separate builder, moved OFFSET ns later"""
    for time, text in traffic.records:
        fields = text.split(" ")
        fields[1] = format_time(float(fields[1]) + offset)
        builder.raw(time + offset, " ".join(fields))


def bringup_traffic(rng, port):
    """contexts and traffic of both directions, network frames through PORT"""
    traffic = CaseBuilder()
    traffic.setup()
    traffic.context(460, port=1, loss=40)
    traffic.context(461, port=3, loss=40, jitter=3)
    traffic.next_hop(port)
    traffic.return_context(462, 0xC462, port)
    traffic.vlan_map(1, 0, 462)
    begin = traffic.host_free + US
    start_after(traffic, begin)
    start_return(traffic, begin)
    send(traffic, port, 460, [1, 2, 4, 3] + list(range(5, 12)), 200, first_gap=3 * US)
    send(traffic, (port + 2) % c.NET_PORTS, 461, range(1, 8), 120, first_gap=3 * US)
    until = traffic.free(port)
    while traffic.att_free[1] < until:
        traffic.send_att(1, rng.choice([64, 128, 500]))
    finish(traffic, 40 * US)
    return traffic


# Receive skew that leaves the built delay 8 taps inside the upper edge of the
# window at the middle corner, and the MAC whose delay is swept.
BRINGUP_SKEW_PS = 310
BRINGUP_MAC = 1
SRAM_TEST_WORDS = 256


def bringup_case(corners, delay_step):
    """the programmer's guide from reset: PHYs, maintenance, sweeps, contexts and traffic"""
    def build(builder, rng):
        guide = Bringup(builder)
        guide.phy_setup()
        guide.maintenance(True)
        guide.phase_sweep(SRAM_TEST_WORDS, corners)
        guide.delay_sweep(BRINGUP_MAC, BRINGUP_SKEW_PS, delay_step, corners)
        guide.maintenance(False)
        append_shifted(builder, bringup_traffic(rng, BRINGUP_MAC), guide.barrier())
    return build


def case_b4_reset_in_sweep(builder, rng):
    """board resets in a phase sweep and inside a step, a port reset after a delay sweep"""
    guide = Bringup(builder)
    guide.maintenance(True)
    built = PHASE_BUILT | 1 << 9

    # five steps later with a short test at each, then a board reset
    guide.write(REG_MEM_TEST_FIRST, 0)
    guide.write(REG_MEM_TEST_LAST, 63)
    for step in range(1, 6):
        guide.write(REG_SRAM_PHASE, 1 << 31 | 1)
        guide.poll(REG_SRAM_PHASE, 0x13F, PHASE_BUILT + step, 100 * US)
        guide.write(REG_MEM_TEST_CONTROL, 0x127)
        guide.poll(REG_MEM_STATUS, 0x4, 0, 200 * US)
    reset = guide.barrier() + 2 * US
    builder.raw(reset, f"board_reset {format_time(reset)} 3000")
    guide.time = reset + 3000 + 2 * US

    # The top level steps back before it lets the core out of reset, and
    # reads during the reset give nothing, so poll for the built phase.
    guide.poll(REG_SRAM_PHASE, 0x33F, built, 200 * US)
    guide.check(REG_SRAM_PHASE, 0x33F, built)

    # a board reset inside one step, placed just after the write's last bit
    guide.maintenance(True)
    start = guide.barrier()
    guide.write(REG_SRAM_PHASE, 1 << 31 | 1)
    cut = start + SPI_WRITE_NS + 200
    builder.raw(cut, f"board_reset {format_time(cut)} 3000")
    guide.time = cut + 3000 + 2 * US
    guide.poll(REG_SRAM_PHASE, 0x33F, built, 200 * US)
    guide.check(REG_SRAM_PHASE, 0x33F, built)

    # delay sweep against a skew, a port reset, then the taps back at 0
    guide.delay_sweep(BRINGUP_MAC, BRINGUP_SKEW_PS, 3, ["middle"], cut + 1000)
    guide.write(c.REG_PORT_RESET, 1 << BRINGUP_MAC)
    guide.write(c.REG_PORT_RESET, 0)
    guide.check(REG_RX_DELAY + 4 * BRINGUP_MAC, 0xFFFF, 0)

    # With the opposite skew only taps back at 0 pass, the sweep's middle fails.
    guide.maintenance(False)
    start = guide.barrier()
    builder.raw(start, f"phy_skew {format_time(start)} {BRINGUP_MAC} {-BRINGUP_SKEW_PS}")
    append_shifted(builder, bringup_traffic(rng, BRINGUP_MAC), start)


# Faults planted in SRAM 1 for the memory test, with pattern 0 (the address
# in data: lanes 35 to 20 carry address bits 15 to 0, lanes 19 to 0 the
# address) over words 0x100 to 0x1FF.
FAULT_DEVICE = 1
FAULT_STUCK = (34, 1)
FAULT_BRIDGE = (0, 1)
FAULT_FIRST, FAULT_LAST = 0x100, 0x1FF
MASK36 = (1 << 36) - 1


def address_word(address):
    return ((address & 0xFFFF) << 20 | address) & MASK36


def faulty_word(word):
    lane_a, lane_b = FAULT_BRIDGE
    both = word >> lane_a & word >> lane_b & 1
    word = word & ~(1 << lane_a | 1 << lane_b) | both << lane_a | both << lane_b
    lane, value = FAULT_STUCK
    return word & ~(1 << lane) | value << lane


def case_sram_lane_faults(builder, rng):
    """a stuck lane and two bridged lanes found by the memory test"""
    guide = Bringup(builder)
    lane, value = FAULT_STUCK
    builder.raw(0.0, f"sram_fault 0 {FAULT_DEVICE} stuck {lane} {value}")
    builder.raw(0.0, f"sram_fault 0 {FAULT_DEVICE} bridge {FAULT_BRIDGE[0]} {FAULT_BRIDGE[1]}")
    guide.maintenance(True)
    guide.write(REG_MEM_TEST_FIRST, FAULT_FIRST)
    guide.write(REG_MEM_TEST_LAST, FAULT_LAST)
    guide.write(REG_MEM_TEST_CONTROL, 0x107)
    guide.poll(REG_MEM_STATUS, 0x4, 0, 200 * US)

    # expected results from the pattern and the faults
    lanes = 0
    errors = 0
    first = None
    for address in range(FAULT_FIRST, FAULT_LAST + 1):
        expected = address_word(address)
        received = faulty_word(expected)
        if expected != received:
            lanes |= expected ^ received
            errors += 1
            if first is None:
                first = (address, expected, received)
    address, expected, received = first
    for device in range(3):
        base = REG_MEM_TEST + MEM_TEST_STRIDE * device
        faulty = device == FAULT_DEVICE
        guide.check(base, 0xF, 0x9 if faulty else 0x1)
        guide.check(base + 4, 0xFFFFFF, errors if faulty else 0)
        guide.check(base + 8, MASK36 & 0xFFFFFFFF, lanes & 0xFFFFFFFF if faulty else 0)
        guide.check(base + 12, 0xF, lanes >> 32 if faulty else 0)
        if faulty:
            guide.check(base + 16, 0xFFFFF, address)
            guide.check(base + 20, 0xFFFFFFFF, expected & 0xFFFFFFFF)
            guide.check(base + 24, 0xFFFFFFFF, received & 0xFFFFFFFF)
            guide.check(base + 28, 0xF0F, expected >> 32 | (received >> 32) << 8)
    builder.bringup_expect.append(f"lane_fault {FAULT_DEVICE} {lanes:09x} {address:#07x}")
    guide.maintenance(False)
    builder.end(guide.barrier() + 10 * US)


SHORT["bringup_short"] = bringup_case(["middle"], 3)
SHORT["bringup_sequence"] = bringup_case(["minimum", "maximum"], 1)
SHORT["b4_reset_in_sweep"] = case_b4_reset_in_sweep
SHORT["sram_lane_faults"] = case_sram_lane_faults


CHECKS = {"trace_gap": check_trace_gap, "trace_records": check_trace_records,
          "timers_after_held_enable": check_timers_after_held_enable}

# cases held to the design's latency bound rather than the requirement's
LATENCY_LIMITS = {"latency_worst_case": WORST_LIMIT_NS}


# One impairment in every this many packets of a full-length stream, and
# an entropy label pair on every second frame
FULL_PERIOD = 2000
FULL_PAIR = 2


def case_full(builder, rng, count=1000000):
    builder.setup()
    for port in range(c.NET_PORTS):
        builder.context(200 + port, port=port, loss=100)
        builder.next_hop(port)
        builder.return_context(200 + port, 0xC000 + port, port)
    for port in range(c.ATT_PORTS):
        builder.vlan_map(port, 0, 200 + port)
    start = builder.host_free + 2 * US
    wire = (8 + 128 + 12) * c.BYTE_NS

    # Return frames of 128 bytes leave as 150 bytes, so each attachment port
    # sends one every 170 byte times, the rate of its network port.
    interval = (8 + 150 + 12) * c.BYTE_NS
    returns = count * wire // interval
    for port in range(c.NET_PORTS):
        builder.raw(start, f"stream {start:.0f} {port} {count} 128 {200 + port} 1 {FULL_PERIOD} "
                           f"{FULL_PAIR}")
        builder.raw(start, f"att_stream {start:.0f} {port} {returns} 128 {interval}")
    builder.end(start + max(count * wire, returns * interval) + 200 * US)


# writing

def write_case(directory, name, build, seed, check, digest=False):
    case_seed = f"{seed}:{name}"
    for attempt in range(ATTEMPTS):
        rng = random.Random(f"{case_seed}:{attempt}")
        builder = CaseBuilder()
        build(builder, rng)
        header = [f"generator: scripts/gen_cases.py seed {seed} case {name} attempt {attempt}"]
        text = builder.text(header)
        lines = [(number, line) for number, line in enumerate(text.splitlines(), 1)
                 if line.strip() and not line.startswith("#")]
        records = [parse_stimulus_line(line, number) for number, line in model_stimulus(lines)]
        if digest:
            outcome = run_streams(records)
        else:
            outcome = run_records(records, check=check)
        if outcome.valid:
            break
        print(f"gen_cases: {name} attempt {attempt} rejected: {outcome.problems()[0]}")
    else:
        for problem in outcome.problems():
            print(f"gen_cases: {name}: {problem}")
        raise SystemExit(f"gen_cases: {name} has no unambiguous variant in {ATTEMPTS} attempts")
    if name in CHECKS:
        CHECKS[name](outcome)
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        handle.write(text)
    write_expect(os.path.join(folder, "expect.txt"), outcome,
                 [f"pwe_model from stimulus.txt, written by scripts/gen_cases.py seed {seed}"],
                 LATENCY_LIMITS.get(name, DEFAULT_LATENCY_LIMIT_NS))
    extra = getattr(builder, "bringup_expect", [])
    if extra:
        with open(os.path.join(folder, "expect.txt"), "a") as handle:
            handle.write("# bring-up expectations, written by scripts/gen_cases.py from the budgets\n")
            handle.write("".join(line + "\n" for line in extra))
    frames = sum(len(frames) for frames in outcome.frames.values())
    frames += sum(count for count, _ in outcome.result.digests.values())
    frames += sum(len(frames) for frames in outcome.net_frames.values())
    return len(records), frames


def main():
    parser = argparse.ArgumentParser(description="write test cases with their expected results")
    parser.add_argument("--config", choices=("short", "full"), default="short")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    parser.add_argument("--count", type=int, default=1000000, help="packets per port, full only")
    arguments = parser.parse_args()

    started = time.time()
    if arguments.config == "short":
        cases = SHORT
        check = True
    else:
        cases = {"full_line_rate": lambda builder, rng: case_full(builder, rng, arguments.count)}
        check = False
    names = arguments.only or list(cases)
    for name in names:
        if name not in cases:
            raise SystemExit(f"gen_cases: no case {name}")
        case_started = time.time()
        records, frames = write_case(arguments.out, name, cases[name], arguments.seed, check,
                                     digest=arguments.config == "full")
        print(f"gen_cases: {name}: {records} records, {frames} frames out, "
              f"{time.time() - case_started:.1f} s")
    print(f"gen_cases: wrote {len(names)} cases to {arguments.out} in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
