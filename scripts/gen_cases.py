#!/usr/bin/env python3
# Traffic generator for the top-level testbench

import argparse
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from pwe_model import constants as c  # noqa: E402
from pwe_model.build import CaseBuilder, config_word  # noqa: E402
from pwe_model.case import run_records, run_streams, write_expect  # noqa: E402
from pwe_model.records import parse_stimulus_text  # noqa: E402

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
        if held:
            # hold frame 3 in the paused reader, so the reset discards it
            pause = builder.write(c.REG_PORT_PAUSE, 1 << mac, builder.free(quiet) + 10 * US)
            builder.pw(quiet, 180 + quiet, 3, 100, time=max(pause + US, builder.free(quiet)))
            begin = max(begin, builder.free(quiet) + 8 * US)
        assert_time = builder.write(c.REG_PORT_RESET, bit, begin)
        release = builder.write(c.REG_PORT_RESET, 0, assert_time + 20 * US)
        if held:
            release = builder.write(c.REG_PORT_PAUSE, 0, release)
        if quiet is not None:
            builder.pw(quiet, 180 + quiet, 3 if kind == "rx" else 4, 100,
                       time=assert_time + 8 * US)
            retry = 3 if kind == "rx" else 5
            if kind == "rx":
                after = release + c.RESET_END_MAX_NS + 300
            else:
                after = release + 100
            builder.pw(quiet, 180 + quiet, retry, 100, time=after)
            settle(builder, quiet)
            send(builder, quiet, 180 + quiet, [retry + 1, retry + 2], 100, first_gap=0)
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
    "r5_pause_sequence_zero": case_r5,
    "r10_latency": case_r10,
    "badfcs_window_fill": case_badfcs_window,
    "unsequenced_abort": case_unsequenced_abort,
    "second_gap_loss_wait": case_second_gap,
    "clock_stop_mid_frame": case_clock_stop,
}
for _mac in range(c.MAC_PORTS):
    SHORT[f"reset_rx{_mac}"] = reset_case(("rx", _mac))
    SHORT[f"reset_tx{_mac}"] = reset_case(("tx", _mac))
SHORT["reset_usb"] = reset_case(("usb", 0))


def case_full(builder, rng, count=1000000):
    builder.setup()
    for port in range(c.NET_PORTS):
        builder.context(200 + port, port=port, loss=100)
    start = builder.host_free + 2 * US
    wire = (8 + 128 + 12) * c.BYTE_NS
    for port in range(c.NET_PORTS):
        builder.raw(start, f"stream {start:.0f} {port} {count} 128 {200 + port} 1")
    builder.end(start + count * wire + 200 * US)


# writing

def write_case(directory, name, build, seed, check, digest=False):
    case_seed = f"{seed}:{name}"
    for attempt in range(ATTEMPTS):
        rng = random.Random(f"{case_seed}:{attempt}")
        builder = CaseBuilder()
        build(builder, rng)
        header = [f"generator: scripts/gen_cases.py seed {seed} case {name} attempt {attempt}"]
        text = builder.text(header)
        records = parse_stimulus_text(text)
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
    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
        handle.write(text)
    write_expect(os.path.join(folder, "expect.txt"), outcome,
                 [f"pwe_model from stimulus.txt, written by scripts/gen_cases.py seed {seed}"])
    frames = sum(len(frames) for frames in outcome.frames.values())
    frames += sum(count for count, _ in outcome.result.digests.values())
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
