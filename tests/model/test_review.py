# Failing cases of the architecture reviews

import os
import random
import sys


from conftest import ROOT, US, Run, settle, start
from pwe_model import constants as c
from pwe_model.build import CaseBuilder, config_word
from pwe_model.case import observed_value

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import gen_cases  # noqa: E402


def directed(name):
    builder = CaseBuilder()
    gen_cases.SHORT[name](builder, random.Random(f"1:{name}:0"))
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    return run


def test_r1_single_and_double_loss_at_line_rate():
    run = directed("r1_line_rate_loss")
    assert run.sequences(0, 100) == [s for s in range(90, 150) if s != 100]
    assert run.sequences(1, 101) == [s for s in range(90, 150) if s not in (100, 101)]
    for context, lost in ((100, 1), (101, 2)):
        assert run.context(context, c.CTX_SKIPPED) == lost
        assert run.context(context, c.CTX_OUT_OF_WINDOW) == 0
        assert run.context(context, c.CTX_DUPLICATE) == 0


def test_r2_overloaded_port_leaks_no_slot():
    run = directed("r2_port_overload")
    sent = run.sequences(2, 110)
    assert sent == sorted(sent) and len(sent) == run.context(110, c.CTX_ACCEPTED)
    assert run.context(110, c.CTX_OUT_OF_WINDOW) == 0
    assert run.sequences(2, 111) == list(range(1, 1 + run.context(111, c.CTX_ACCEPTED)))
    assert run.values[c.REG_ENGINE_STATUS] == 0x10101010
    for context in (110, 111, 112):
        assert run.status(context) & 2, "slots left in use"
    assert all(frame.checked for frame in run.outcome.frames[3])


def test_r3_filling_head_is_not_skipped():
    run = directed("r3_late_head_expiry")
    assert run.sequences(1) == list(range(98, 122))
    assert run.context(120, c.CTX_SKIPPED) == 0
    assert run.context(120, c.CTX_DUPLICATE) == 0


def test_r4_enable_waits_for_the_drain():
    run = directed("r4_disable_enable")
    assert run.sequences(0) == list(range(1, 7))
    assert run.sequences(2) == list(range(500, 510))
    assert run.classifier(1, c.CLS_DISABLED) == 1
    address, value = run.result.reads[0]
    assert value & 0x7 == 0x6, "disabled, drained and still synchronized"


def test_r5_reading_slot_is_not_a_duplicate():
    run = directed("r5_pause_sequence_zero")
    assert run.context(130, c.CTX_DUPLICATE) == 0
    assert run.context(130, c.CTX_OUT_OF_WINDOW) == 2
    assert run.classifier(0, c.CLS_RETRIED) == 1, "the second hold is dropped at once"
    assert run.sequences(1) == list(range(1, 29))
    assert run.context(132, c.CTX_SEQUENCE_ERROR) == 1
    assert run.context(131, c.CTX_SEQUENCE_ERROR) == 0
    assert run.sequences(2, 131) == [0, 5, 0]


def test_r6_refused_return_frames_take_no_sequence():
    run = directed("r6_return_overload")
    result = run.result
    assert sorted(result.overload) == [0], "only the line-rate network port is overloaded"
    streams = {stream["context"]: stream for stream in result.overload[0]}
    assert sorted(streams) == [430, 432]
    for context, offset, port in ((430, 26, 0), (432, 22, 1)):
        sent = [entry for entry in result.overload_sent[0] if entry[2] == context]
        numbers = [int.from_bytes(entry[0][offset:offset + 4], "big") for entry in sent]
        assert numbers == list(range(1, len(sent) + 1)), "no gap in the sent numbers"
        refused = observed_value(result, c.REG_ENCAP_COUNTERS + 64 * port + 4 * c.ENC_REFUSED)
        assert len(sent) + refused == len(streams[context]["offers"])
    refused = observed_value(result, c.REG_ENCAP_COUNTERS + 4 * c.ENC_REFUSED)
    assert len(streams[430]["offers"]) == 200 and refused > 0
    sent = observed_value(result, c.REG_MAC_COUNTERS + 4 * c.MAC_TX_FRAMES)
    assert sent == len(result.overload_sent[0])
    assert len(run.outcome.net_frames[3]) == 10, "the light port keeps exact frames"


def test_minimum_burst_is_dropped_whole_behind_a_stall():
    run = directed("min_burst_drop")
    dropped = run.mac(0, c.MAC_RX_FIFO_DROP)
    assert dropped >= 14
    assert run.context(57, c.CTX_SKIPPED) == dropped
    assert run.classifier(0, c.CLS_ENGINE_DROP) == 5
    assert run.sequences(0, 50) == list(range(1, 17 + gen_cases.PAUSED_READ))
    for context in (52, 53, 54, 55):
        assert run.sequences(0, context) == list(range(1, 17))


def test_r10_four_heads_end_together():
    run = directed("r10_latency")
    for port in range(c.ATT_PORTS):
        frame = run.outcome.frames[port][-1]
        assert len(frame.data) == 1514 - 22
        assert frame.checked
        assert frame.first_out - frame.last_in <= 5000


def test_bad_fcs_frame_that_would_fill_the_window():
    run = directed("badfcs_window_fill")
    assert run.context(150, c.CTX_SKIPPED) == 0
    assert run.context(150, c.CTX_OUT_OF_WINDOW) == 0
    assert run.context(150, c.CTX_LATE) == 0
    assert run.classifier(0, c.CLS_RX_ERROR) == 2
    assert run.classifier(0, c.CLS_ENGINE_DROP) == 0
    assert run.sequences(3) == list(range(1, 30))


def test_aborted_packet_on_an_unsequenced_context():
    run = directed("unsequenced_abort")
    assert len(run.outcome.frames[0]) == 10
    assert run.classifier(1, c.CLS_RX_ERROR) == 2
    assert run.context(160, c.CTX_ACCEPTED) == 10


def test_second_gap_is_timed_from_its_first_present_slot():
    run = directed("second_gap_loss_wait")
    assert run.sequences(1) == [8, 9, 11, 13, 14]
    assert run.context(170, c.CTX_SKIPPED) == 2
    assert run.context(170, c.CTX_LATE) == 1


def test_unsequenced_abort_by_hand(builder):
    builder.context(20, port=1, sequenced=False)
    start(builder)
    builder.pw(0, 20, 0, 300)
    builder.pw(0, 20, 0, 300, rxer=True)
    builder.pw(0, 20, 0, 300)
    builder.end(builder.last_in + 40 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert len(run.outcome.frames[1]) == 2
    assert run.context(20, c.CTX_ACCEPTED) == 2
    assert run.context(20, c.CTX_OUT_OF_WINDOW) == 0


def test_sequence_zero_on_a_sequenced_context(builder):
    builder.context(21, port=1)
    start(builder)
    builder.pw(0, 21, 0, 100)
    settle(builder, 0)
    builder.pw(0, 21, 4, 100)
    builder.end(builder.last_in + 40 * US)
    run = Run(builder, check=True)
    assert run.context(21, c.CTX_SEQUENCE_ERROR) == 1
    assert run.sequences(1) == [4]


def test_disable_drops_new_arrivals(builder):
    builder.context(22, port=1, jitter=50)
    start(builder)
    builder.pw(0, 22, 1, 100)
    effect = builder.write(c.REG_CONTEXT + 16 * 22, config_word(enable=False, port=1),
                           builder.free(0) + 5 * US)
    builder.wait(0, effect + US)
    builder.pw(0, 22, 2, 100)
    builder.end(builder.last_in + 80 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.sequences(1) == [1]
    assert run.classifier(0, c.CLS_DISABLED) == 1


def test_transmit_reset_discards_the_held_frame_and_later_releases_wait():
    run = directed("reset_tx5")
    assert run.mac(5, c.MAC_TX_RESET_DISCARD) == 1
    assert run.sequences(1, 181) == [1, 2, 4, 5, 6, 7]
    assert run.values[c.REG_ENGINE_STATUS] == 0x10101010


def test_mac_counts_every_discarded_frame_once():
    run = directed("mac_discards")
    for mac, abort, discard, preamble in ((0, 1, 3, 2), (2, 1, 2, 0), (5, 1, 3, 2)):
        assert run.mac(mac, c.MAC_RX_RESET_ABORT) == abort
        assert run.mac(mac, c.MAC_RX_RESET_DISCARD) == discard
        assert run.mac(mac, c.MAC_RX_PREAMBLE) == preamble
    assert run.mac(0, c.MAC_RX_GOOD) == 8
    assert run.sequences(0, 195) == list(range(1, 9))
    assert run.sequences(2, 197) == list(range(1, 7))


def test_receive_reset_counts_frames_flushed_and_hidden(builder):
    builder.context(16, port=0, loss=50)
    start(builder)
    builder.pw(1, 16, 1, 100)
    settle(builder, 1)
    begin, last_in = builder.pw(1, 16, 2, 1492)
    effect = builder.write(c.REG_PORT_RESET, 1 << 1, begin + US)
    builder.pw(1, 16, 3, 100, time=last_in + 2 * US)
    release = builder.write(c.REG_PORT_RESET, 0, builder.free(1) + 2 * US)
    builder.pw(1, 16, 4, 800, time=release - 3 * US)
    settle(builder, 1)
    for sequence in (2, 3, 4):
        builder.pw(1, 16, sequence, 100)
    assert effect < last_in - 2 * US
    builder.end(builder.last_in + 40 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.mac(1, c.MAC_RX_RESET_ABORT) == 1
    assert run.mac(1, c.MAC_RX_RESET_DISCARD) == 2, "a frame in reset and one across its end"
    assert run.mac(1, c.MAC_RX_GOOD) == 4
    assert run.sequences(0) == [1, 2, 3, 4]


def test_frame_without_preamble_is_counted_and_dropped(builder):
    builder.context(17, port=0, loss=50)
    start(builder)
    builder.pw(2, 17, 1, 100, preamble="nopreamble")
    settle(builder, 2)
    builder.pw(2, 17, 1, 100, preamble="badpreamble")
    settle(builder, 2)
    builder.pw(2, 17, 1, 100)
    builder.end(builder.last_in + 40 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.mac(2, c.MAC_RX_PREAMBLE) == 2
    assert run.mac(2, c.MAC_RX_GOOD) == 1
    assert run.classifier(2, c.CLS_SEEN) == 1
    assert run.sequences(0) == [1]


def test_receive_reset_ends_the_frame_being_read(builder):
    builder.context(15, port=0, loss=50)
    start(builder)
    builder.pw(1, 15, 1, 100)
    settle(builder, 1)
    begin, last_in = builder.pw(1, 15, 2, 1492)
    effect = builder.write(c.REG_PORT_RESET, 1 << 1, begin + US)
    assert effect < last_in - 2 * US
    release = builder.write(c.REG_PORT_RESET, 0, effect + 10 * US)
    builder.wait(1, release + US)
    builder.pw(1, 15, 2, 100)
    builder.end(builder.last_in + 40 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.mac(1, c.MAC_RX_RESET_ABORT) == 1
    assert run.mac(1, c.MAC_RX_GOOD) == 2
    assert run.classifier(1, c.CLS_RX_ERROR) == 1
    assert run.sequences(0) == [1, 2]
