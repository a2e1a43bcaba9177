# Sequencing rules worked by hand

from conftest import US, Run, settle, start
from pwe_model import constants as c


def send(builder, port, context, sequences, payload=100, first_gap=4 * US):
    for index, sequence in enumerate(sequences):
        builder.pw(port, context, sequence, payload)
        if index == 0 and first_gap:
            settle(builder, port, first_gap)


def test_in_order_stream_is_released_in_order(builder):
    builder.context(1, port=2, loss=50)
    start(builder)
    send(builder, 0, 1, range(10, 30))
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(2) == list(range(10, 30))
    assert run.context(1, c.CTX_ACCEPTED) == 20
    assert run.context(1, c.CTX_RELEASED) == 20
    assert run.mac(6, c.MAC_TX_FRAMES) == 20
    assert run.status(1) >> 16 == 30


def test_swapped_pair_is_put_back_in_order(builder):
    builder.context(1, port=0, loss=50)
    start(builder)
    send(builder, 1, 1, [1, 2, 4, 3, 5, 7, 6, 8])
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(0) == list(range(1, 9))
    assert run.context(1, c.CTX_SKIPPED) == 0


def test_single_loss_is_skipped_after_the_loss_wait(builder):
    builder.context(2, port=1, loss=30)
    start(builder)
    send(builder, 0, 2, [1, 2, 3, 5, 6])
    builder.end(builder.last_in + 80 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(1) == [1, 2, 3, 5, 6]
    assert run.context(2, c.CTX_SKIPPED) == 1
    released = {frame.ident: frame.first_out for frame in run.outcome.frames[1]}
    assert max(released.values()) - min(released.values()) > 30 * US


def test_late_arrival_before_and_after_expiry(builder):
    builder.context(3, port=1, loss=20)
    start(builder)
    send(builder, 0, 3, [1, 2, 4])
    commit = builder.last_in
    builder.pw(0, 3, 3, 100, time=commit + 10 * US)
    builder.pw(0, 3, 6, 100, time=commit + 20 * US)
    later = builder.last_in
    builder.pw(0, 3, 5, 100, time=later + 35 * US)
    builder.end(builder.last_in + 60 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(1) == [1, 2, 3, 4, 6]
    assert run.context(3, c.CTX_SKIPPED) == 1
    assert run.context(3, c.CTX_LATE) == 1


def test_duplicate_of_a_present_slot(builder):
    builder.context(4, port=0, loss=50, jitter=5)
    start(builder)
    send(builder, 2, 4, [1, 2, 2, 3])
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.context(4, c.CTX_DUPLICATE) == 1
    assert run.classifier(2, c.CLS_ENGINE_DROP) == 1
    assert run.sequences(0) == [1, 2, 3]


def test_far_ahead_and_behind_are_out_of_window_and_late(builder):
    builder.context(5, port=0, loss=50)
    start(builder)
    send(builder, 2, 5, [100, 101])
    settle(builder, 2)
    builder.pw(2, 5, 101 + 40, 100)
    builder.pw(2, 5, 101 - 40, 100)
    settle(builder, 2)
    builder.pw(2, 5, 102, 100)
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.context(5, c.CTX_OUT_OF_WINDOW) == 1
    assert run.context(5, c.CTX_LATE) == 1
    assert run.sequences(0) == [100, 101, 102]


def test_sequence_wraps_from_65535_to_1(builder):
    builder.context(6, port=3, loss=50)
    start(builder)
    send(builder, 0, 6, [65533, 65534, 1, 65535, 2, 3])
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(3) == [65533, 65534, 65535, 1, 2, 3]
    assert run.context(6, c.CTX_SKIPPED) == 0
    assert run.status(6) >> 16 == 4


def test_window_full_skips_at_the_lap_commit(builder):
    builder.context(7, port=0, loss=5000)
    start(builder)
    send(builder, 1, 7, [1] + list(range(3, 20)))
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(0) == [1] + list(range(3, 20))
    assert run.context(7, c.CTX_SKIPPED) == 1
    assert run.context(7, c.CTX_OUT_OF_WINDOW) == 0


def test_first_packet_holds_the_next_arrival(builder):
    builder.context(8, port=0, loss=50)
    start(builder)
    # send the second packet on another port while the first is still filling
    first, _ = builder.pw(0, 8, 1, 1000)
    builder.pw(1, 8, 2, 40, time=first + 2 * US)
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.classifier(1, c.CLS_RETRIED) == 1
    assert run.sequences(0) == [1, 2]


def test_resynchronization_after_a_bad_run(builder):
    builder.context(9, port=1, loss=20, resync=3)
    start(builder)
    send(builder, 0, 9, [1, 2])
    settle(builder, 0, 10 * US)
    for sequence in (30000, 30001, 30002):
        builder.pw(0, 9, sequence, 100)
        settle(builder, 0)
    send(builder, 0, 9, [30003, 30004])
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.context(9, c.CTX_OUT_OF_WINDOW) == 3
    assert run.context(9, c.CTX_RESYNC) == 1
    assert run.sequences(1) == [1, 2, 30003, 30004]


def test_unsequenced_context_ignores_the_sequence(builder):
    builder.context(10, port=2, sequenced=False)
    start(builder)
    send(builder, 3, 10, [9, 0, 9, 3, 65535])
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(2) == [9, 0, 9, 3, 65535]
    assert run.context(10, c.CTX_DUPLICATE) == 0
    assert run.context(10, c.CTX_SEQUENCE_ERROR) == 0


def test_bad_fcs_changes_no_sequence_state(builder):
    builder.context(11, port=0, loss=50)
    start(builder)
    send(builder, 1, 11, [5, 6])
    settle(builder, 1)
    builder.pw(1, 11, 8, 100, badfcs=True)
    settle(builder, 1)
    send(builder, 1, 11, [7, 8], first_gap=0)
    builder.end(builder.last_in + 50 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(0) == [5, 6, 7, 8]
    assert run.classifier(1, c.CLS_RX_ERROR) == 1
    assert run.mac(1, c.MAC_RX_BAD_FCS) == 1
    assert run.context(11, c.CTX_ACCEPTED) == 4


def test_jitter_delay_holds_a_present_head(builder):
    builder.context(12, port=0, jitter=30, loss=100)
    start(builder)
    builder.pw(2, 12, 1, 100)
    builder.end(builder.last_in + 80 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    frame = run.outcome.frames[0][0]
    assert 30 * US < frame.first_out - frame.last_in < 36 * US


def test_release_credits_are_all_returned(builder):
    builder.context(13, port=1, loss=100)
    builder.context(14, port=1, loss=100)
    start(builder)
    send(builder, 0, 13, range(1, 40), payload=300)
    send(builder, 1, 14, range(1, 40), payload=300)
    builder.end(builder.last_in + 100 * US)
    run = Run(builder)
    assert run.values[c.REG_ENGINE_STATUS] == 0x10101010

    # Two ports into one overload it, so a window-full arrival may be held and dropped.
    for context in (13, 14):
        sent = run.sequences(1, context)
        assert sent == sorted(sent) and len(sent) == run.context(context, c.CTX_ACCEPTED)
        assert len(sent) + run.context(context, c.CTX_OUT_OF_WINDOW) == 39
