# Failing cases of the review of the changed plan

import pytest

from conftest import US, Run, settle, start
from pwe_model import constants as c
from pwe_model.build import CaseBuilder, config_word, port_mac
from pwe_model.frames import control_word, walk_header
from pwe_model.records import parse_stimulus_text
from pwe_model.simulator import (ACCEPT, DUPLICATE, LATE, OUT_OF_WINDOW, RETRY, Packet,
                                 Simulator)
from pwe_model.timing import Timing


# engine on its own

class Engine:
    """one sequenced context driven event by event, without traffic"""

    def __init__(self, expected=100, jitter=0, loss=50, resync=0):
        self.sim = Simulator(parse_stimulus_text("end 1000000\n"))
        self.sim.prepare()
        self.context = self.sim.contexts[7]
        self.context.config = config_word(port=1, resync=resync) & ~1
        self.context.timers = loss << 16 | jitter
        self.context.enabled = True
        self.context.synchronized = True
        self.context.expected = expected
        self.count = 0

    def packet(self, sequence):
        self.count += 1
        packet = Packet(f"P{self.count}", 0, 0, 0.0, b"")
        packet.context = self.context.index
        packet.sequence = sequence
        return packet

    def allocate(self, sequence, final=False):
        packet = self.packet(sequence)
        return self.sim.allocate(packet, final), packet

    def commit(self, packet, time, good=True):
        self.sim.now = time
        packet.good = good
        self.sim.commit(packet)

    def release(self, time):
        self.sim.now = time
        return self.sim.try_release(self.context)

    def read_done(self, packet, time):
        self.sim.now = time
        self.sim.read_done(1, self.context.index, packet.slot, packet)

    def states(self):
        return [self.context.state[self.context.slot_at(d)] for d in range(c.SLOTS)]


def trace_run(builder, timing):
    lines = []
    simulator = Simulator(builder.parsed(), timing, trace=lines.append)
    simulator.run()
    return simulator, lines


def event_times(lines, text):
    return [float(line.split()[0]) for line in lines if text in line]


# V1

@pytest.mark.parametrize("phase", [0.0, 640.0, 1270.0])
def test_v1_commit_of_a_due_head_releases_without_a_sweep(phase):
    builder = CaseBuilder()
    builder.setup()
    builder.context(3, port=2, loss=50)
    start(builder)
    builder.pw(0, 3, 1, 100)
    settle(builder, 0)
    builder.pw(0, 3, 2, 1492)
    builder.end(builder.last_in + 40 * US)
    _, lines = trace_run(builder, Timing("phase", scan_phase=(phase,) * 4))
    commits = event_times(lines, "commit good")
    releases = event_times(lines, "released to port 2")
    assert len(commits) == len(releases) == 2
    for commit, release in zip(commits, releases):
        assert release - commit == c.ENGINE_STEP_NS


def test_v1_long_frame_starts_at_the_transmit_threshold(builder):
    builder.context(4, port=1, loss=50)
    start(builder)
    builder.pw(2, 4, 1, 1492)
    builder.end(builder.last_in + 40 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    frame = run.outcome.frames[1][0]
    assert frame.checked
    assert frame.first_out - frame.last_in < 5 * US
    whole = (1492 // 4) * c.CORE_CYCLE_NS
    assert frame.first_out - frame.last_in < c.COMMIT_MAX_NS + c.READ_MAX_NS + whole


# V2

def test_v2_hold_failed_drops_at_once_until_a_read_done():
    engine = Engine()
    outcome, first = engine.allocate(100)
    engine.commit(first, 1000.0)
    assert engine.release(1100.0)
    assert engine.context.state[first.slot] == c.READING

    # a hold on the reading slot, then its final request
    assert engine.allocate(116)[0] == RETRY
    assert engine.allocate(116, final=True)[0] == OUT_OF_WINDOW
    assert engine.context.hold_failed

    # holds are now answered at once, other outcomes are unchanged
    assert engine.allocate(116)[0] == OUT_OF_WINDOW
    assert engine.allocate(103)[0] == ACCEPT
    engine.read_done(first, 3000.0)
    assert not engine.context.hold_failed
    assert engine.allocate(116)[0] == ACCEPT


def test_v2_paused_port_does_not_stall_other_contexts(builder):
    builder.write(c.REG_PORT_PAUSE, 1 << 5)
    builder.context(10, port=1, loss=200)
    builder.context(11, port=2, loss=200)
    start(builder)

    # the paused port reads four frames of 1,000 bytes, the fifth waits for room
    for sequence in range(1, 21):
        builder.pw(0, 10, sequence, 1000 if sequence <= 5 else 100)
        if sequence == 1:
            settle(builder, 0)
    settle(builder, 0)
    builder.pw(0, 10, 21, 100)
    builder.pw(0, 10, 22, 100)
    builder.pw(0, 11, 1, 100)
    settle(builder, 0, 30 * US)
    builder.pw(0, 11, 2, 100)
    builder.pw(0, 10, 23, 100)
    builder.pw(0, 11, 3, 100)
    builder.write(c.REG_PORT_PAUSE, 0, builder.free(0) + 10 * US)
    builder.end(builder.free(0) + 500 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.classifier(0, c.CLS_RETRIED) == 1
    assert run.context(10, c.CTX_OUT_OF_WINDOW) == 3
    assert run.sequences(1) == list(range(1, 21))
    frames = run.outcome.frames[2]
    assert [frame.data[3] for frame in frames] == [1, 2, 3]
    assert frames[2].first_out - frames[2].last_in < 5 * US


# V3 and V8

def test_v3_read_done_of_a_reading_head_arms_the_loss_wait():
    engine = Engine(loss=20)
    outcome, old = engine.allocate(100)
    engine.commit(old, 1000.0)
    assert engine.release(1100.0)
    assert engine.context.expected == 101

    # a lap commit 30 ahead skips 15 and leaves the reading slot at the head
    outcome, lap = engine.allocate(131)
    assert outcome == ACCEPT and lap.lap
    engine.commit(lap, 5000.0)
    assert engine.context.expected == 116
    assert engine.context.head == old.slot
    assert engine.context.state[old.slot] == c.READING
    assert not engine.context.loss_armed

    engine.read_done(old, 6000.0)
    assert engine.context.loss_armed
    assert engine.context.loss_start == 5000.0


def test_v8_wait_after_a_lap_commit_starts_at_the_first_present_slot():
    engine = Engine(loss=40)
    outcome, present = engine.allocate(108)
    engine.commit(present, 2000.0)
    assert engine.context.loss_armed and engine.context.loss_start == 2000.0

    outcome, lap = engine.allocate(120)
    assert outcome == ACCEPT and lap.lap
    engine.commit(lap, 9000.0)
    assert engine.context.expected == 105
    assert engine.context.loss_armed
    assert engine.context.loss_start == 2000.0


def test_v8_armed_wait_stays_until_the_head_moves():
    engine = Engine(loss=40)
    outcome, behind = engine.allocate(102)
    engine.commit(behind, 2000.0)
    assert engine.context.loss_start == 2000.0

    # the head fills and aborts, the start is kept
    outcome, head = engine.allocate(100)
    assert outcome == ACCEPT
    engine.commit(head, 7000.0, good=False)
    assert engine.context.loss_armed and engine.context.loss_start == 2000.0

    # the head arrives and leaves, and the new gap is timed from its first present slot
    outcome, head = engine.allocate(100)
    engine.commit(head, 8000.0)
    assert engine.context.loss_start == 2000.0
    assert engine.release(8100.0)
    assert engine.states()[0] == c.EMPTY and engine.states()[1] == c.PRESENT
    assert engine.context.loss_armed and engine.context.loss_start == 2000.0

    # a release that leaves nothing behind the head disarms the wait
    engine.sim.now = 70000.0
    assert engine.sim.try_skip(engine.context)
    assert engine.release(70100.0)
    assert not engine.context.loss_armed


# V5

def test_v5_bad_frame_dropped_at_allocation_counts_as_a_receive_error(builder):
    builder.context(12, port=0, loss=50, resync=2)
    start(builder)
    builder.pw(1, 12, 1, 100)
    settle(builder, 1, 10 * US)
    for sequence in (30000, 30001, 1):
        builder.pw(1, 12, sequence, 100, badfcs=True)
        settle(builder, 1)
    builder.pw(1, 12, 2, 100)
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.classifier(1, c.CLS_RX_ERROR) == 3
    assert run.classifier(1, c.CLS_ENGINE_DROP) == 0
    for counter in (c.CTX_OUT_OF_WINDOW, c.CTX_LATE, c.CTX_RESYNC):
        assert run.context(12, counter) == 0
    assert run.sequences(0) == [1, 2]


def test_v5_good_late_frames_resynchronize(builder):
    builder.context(13, port=0, loss=50, resync=2)
    start(builder)
    builder.pw(1, 13, 1, 100)
    settle(builder, 1, 10 * US)
    for sequence in (30000, 30001):
        builder.pw(1, 13, sequence, 100)
        settle(builder, 1)
    builder.pw(1, 13, 30002, 100)
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.classifier(1, c.CLS_ENGINE_DROP) == 2
    assert run.context(13, c.CTX_OUT_OF_WINDOW) == 2
    assert run.context(13, c.CTX_RESYNC) == 1
    assert run.sequences(0) == [1, 30002]


def test_v5_bad_run_counts_only_with_every_slot_empty():
    engine = Engine(resync=3)
    engine.sim.verdict(engine.context, LATE)
    engine.sim.verdict(engine.context, OUT_OF_WINDOW)
    assert engine.context.bad_run == 2
    engine.sim.verdict(engine.context, DUPLICATE)
    assert engine.context.bad_run == 0
    engine.sim.verdict(engine.context, LATE)
    outcome, packet = engine.allocate(100)
    assert outcome == ACCEPT and engine.context.bad_run == 0
    engine.sim.verdict(engine.context, LATE)
    assert engine.context.bad_run == 0, "a filling slot is not empty"


# V7

def test_v7_arrival_on_a_lap_reservation_is_held_until_it_is_decided():
    engine = Engine()
    outcome, lap = engine.allocate(120)
    assert outcome == ACCEPT and lap.lap
    outcome, early = engine.allocate(104)
    assert outcome == RETRY

    # the lap packet aborts and the held arrival takes the slot
    engine.commit(lap, 1000.0, good=False)
    outcome, early = engine.allocate(104)
    assert outcome == ACCEPT and not early.lap


def test_v7_lap_commit_turns_the_held_arrival_late():
    engine = Engine()
    outcome, lap = engine.allocate(120)
    assert engine.allocate(104)[0] == RETRY
    engine.commit(lap, 1000.0)
    assert engine.context.expected == 105
    assert engine.allocate(104)[0] == LATE


@pytest.mark.parametrize("state_of_head", ["filling", "present"])
def test_v7_window_full_arrival_over_a_busy_slot_is_held(state_of_head):
    engine = Engine(jitter=500)
    outcome, head = engine.allocate(100)
    if state_of_head == "present":
        engine.commit(head, 1000.0)
    assert engine.allocate(118)[0] == RETRY
    assert engine.allocate(118, final=True)[0] == OUT_OF_WINDOW
    assert engine.context.hold_failed


# V9

def test_v9_length_field_errors():
    base = 0x1000
    mac = port_mac(0)

    def frame(length_field, payload):
        header = mac + bytes.fromhex("0200000000108847")
        label = ((base + 5) << 12 | 1 << 8 | 64).to_bytes(4, "big")
        return header + label + control_word(1, length=length_field) + bytes(payload)

    for length_field in (1, 17):
        walk = walk_header(frame(length_field, 40), mac, base, set(), lambda context: True)
        assert walk.reason == c.CLS_CONTROL_WORD
    walk = walk_header(frame(18, 40), mac, base, set(), lambda context: True)
    assert walk.reason is None and walk.cw_length == 18


def test_v9_length_field_beyond_the_frame_aborts_at_the_end(builder):
    builder.context(14, port=3, loss=50)
    start(builder)
    builder.pw(2, 14, 1, 100)
    settle(builder, 2)
    builder.pw(2, 14, 2, 40, length_field=10)
    settle(builder, 2)
    builder.pw(2, 14, 2, 40, length_field=50)
    settle(builder, 2)
    builder.pw(2, 14, 2, 40, length_field=30)
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.classifier(2, c.CLS_CONTROL_WORD) == 2
    assert run.classifier(2, c.CLS_RETRIED) == 0
    assert run.context(14, c.CTX_ACCEPTED) == 2
    assert [len(frame.data) for frame in run.outcome.frames[3]] == [100, 60]
    assert run.outcome.frames[3][1].data[26:] == bytes(34)


# drain and enable

def test_disabled_context_skips_a_gap_behind_a_released_head():
    engine = Engine(loss=1000)
    outcome, head = engine.allocate(100)
    outcome, behind = engine.allocate(103)
    engine.commit(behind, 1000.0)
    engine.sim.write_config(engine.context, config_word(enable=False, port=1))
    engine.commit(head, 2000.0)
    assert engine.release(2100.0)
    engine.sim.follow_on(engine.context.index)
    assert engine.context.counters[c.CTX_SKIPPED] == 2
    assert engine.context.expected == 104
    assert engine.context.state[behind.slot] == c.READING


def test_enable_waits_for_the_drain_and_keeps_the_head():
    engine = Engine()
    outcome, packet = engine.allocate(100)
    engine.sim.write_config(engine.context, config_word(enable=False, port=1))
    engine.sim.write_config(engine.context, config_word(port=3))
    assert not engine.context.enabled and engine.context.port == 3
    engine.commit(packet, 1000.0)
    assert engine.release(1100.0)
    engine.read_done(packet, 2000.0)
    engine.sim.write_config(engine.context, config_word(port=3))
    assert engine.context.enabled and not engine.context.synchronized
    assert engine.context.expected == 101 and engine.context.tail == engine.context.head == 1


def test_unsequenced_head_abort_on_a_full_ring_moves_to_the_next_slot():
    engine = Engine()
    engine.context.config = config_word(port=1, sequenced=False) & ~1
    packets = [engine.allocate(0)[1] for _ in range(c.SLOTS)]
    assert engine.context.tail == engine.context.head == 0
    engine.commit(packets[0], 1000.0, good=False)
    assert engine.context.head == 1
    assert engine.context.state[0] == c.EMPTY
