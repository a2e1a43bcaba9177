# Label-stack walk and MAC checks worked by hand

import pytest

from conftest import US, Run, settle, start
from pwe_model import constants as c
from pwe_model.build import CaseBuilder, port_mac
from pwe_model.frames import control_word, end_reason, payload_bytes, pw_frame, walk_header

BASE = 0x1000
MAC = port_mac(0)
TUNNELS = {0x300}


def walk(labels, cw=True, payload=40, destination=MAC, vlan=None, ethertype=0x8847,
         word=None):
    frame = pw_frame(destination, labels, payload_bytes(5, 1, payload),
                     word if word is not None else (control_word(1) if cw else None),
                     vlan, ethertype)
    return walk_header(frame, MAC, BASE, TUNNELS, lambda context: cw), frame


@pytest.mark.parametrize("labels, reason, context", [
    ([BASE + 5], None, 5),
    ([0, 2, BASE + 7], None, 7),
    ([0x300, BASE + 511], None, 511),
    ([3, BASE + 5], c.CLS_RESERVED, None),
    ([15], c.CLS_RESERVED, None),
    ([BASE + 512], c.CLS_UNKNOWN, None),
    ([0x301, BASE + 5], c.CLS_UNKNOWN, None),
    ([0, 0, 2, 0x300, BASE + 5], c.CLS_STACK, None),
    ([0, 2, 0x300, BASE + 5], None, 5),
])
def test_label_stack(labels, reason, context):
    result, _ = walk(labels)
    assert result.reason == reason
    if reason is None:
        assert result.context == context
        assert result.header == 14 + 4 * len(labels) + 4


def test_pseudowire_label_must_be_at_the_bottom():
    frame = bytearray(walk([BASE + 5])[1])
    frame[16] &= 0xFE
    result = walk_header(bytes(frame), MAC, BASE, TUNNELS, lambda context: True)
    assert result.reason == c.CLS_STACK


def test_popped_label_at_the_bottom_is_a_stack_error():
    frame = bytearray(walk([0, BASE + 5])[1])
    frame[16] |= 0x01
    result = walk_header(bytes(frame), MAC, BASE, TUNNELS, lambda context: True)
    assert result.reason == c.CLS_STACK


def test_destination_and_ethertype():
    assert walk([BASE + 5], destination=bytes(6))[0].reason == c.CLS_DESTINATION
    assert walk([BASE + 5], ethertype=0x0800)[0].reason == c.CLS_ETHERTYPE
    tagged, _ = walk([BASE + 5], vlan=0x0064)
    assert tagged.reason is None and tagged.header == 18 + 4 + 4
    assert (tagged.header - 14) % 4 == 0


def test_control_word_fields():
    assert walk([BASE + 5], word=control_word(1, first_nibble=1))[0].reason == c.CLS_CONTROL_WORD
    assert walk([BASE + 5], word=control_word(1, fragment=1))[0].reason == c.CLS_CONTROL_WORD
    assert walk([BASE + 5], word=control_word(1, flags=0xF))[0].reason is None
    assert walk([BASE + 5], word=control_word(0x1234))[0].sequence == 0x1234
    assert walk([BASE + 5], cw=False)[0].sequence == 0


@pytest.mark.parametrize("length_field, payload, reason, length", [
    (0, 40, None, 40),
    (30, 40, None, 26),
    (44, 40, None, 40),
    (45, 40, c.CLS_CONTROL_WORD, 0),
    (18, 40, None, 14),
    (63, 1600, None, 59),
    (0, 13, c.CLS_SHORT, 13),
    (0, 1537, c.CLS_LONG, 1537),
    (0, 1536, None, 1536),
])
def test_payload_length(length_field, payload, reason, length):
    result, frame = walk([BASE + 5], word=control_word(1, length=length_field), payload=payload)
    assert end_reason(result, len(frame), False) == (reason, length)


@pytest.mark.parametrize("length_field", [1, 3, 10, 17])
def test_short_length_field_is_a_header_error(length_field):
    result, _ = walk([BASE + 5], word=control_word(1, length=length_field))
    assert result.reason == c.CLS_CONTROL_WORD


def test_frame_end_order():
    long_field, frame = walk([BASE + 5], word=control_word(1, length=63), payload=40)
    assert end_reason(long_field, len(frame), True) == (c.CLS_RX_ERROR, 0)
    assert end_reason(long_field, len(frame), False) == (c.CLS_CONTROL_WORD, 0)
    oversize, frame = walk([BASE + 5], payload=1537)
    assert end_reason(oversize, len(frame), False) == (c.CLS_LONG, 1537)
    undersize, frame = walk([BASE + 5], payload=13)
    assert end_reason(undersize, len(frame), False) == (c.CLS_SHORT, 13)


def test_mac_error_comes_first_at_the_end():
    result, frame = walk([BASE + 5], payload=1537)
    assert end_reason(result, len(frame), True) == (c.CLS_RX_ERROR, 0)


def test_mac_counters_and_classifier_reasons():
    builder = CaseBuilder()
    builder.setup()
    builder.context(5, port=0, loss=50)
    start(builder)
    builder.pw(1, 5, 1, 100)
    settle(builder, 1)
    for options in ({"badfcs": True}, {"rxer": True}, {"payload": 20},
                    {"payload": 1600 - 21}, {"destination": bytes(6), "badfcs": True}):
        options.setdefault("payload", 100)
        builder.pw(1, 5, 2, **options)
        settle(builder, 1)
    builder.pw(1, 5, 2, 100)
    builder.end(builder.last_in + 40 * US)
    run = Run(builder, check=True)
    assert run.outcome.valid, run.outcome.problems()
    assert run.mac(1, c.MAC_RX_GOOD) == 2
    assert run.mac(1, c.MAC_RX_BYTES) == 2 * (14 + 8 + 100 + 4)
    assert run.mac(1, c.MAC_RX_BAD_FCS) == 2
    assert run.mac(1, c.MAC_RX_FORMAT) == 3
    assert run.classifier(1, c.CLS_SEEN) == 7
    assert run.classifier(1, c.CLS_RX_ERROR) == 4
    assert run.classifier(1, c.CLS_DESTINATION) == 1
    assert run.classifier(1, c.CLS_ACCEPTED) == 2
    assert run.sequences(0) == [1, 2]
    assert run.mac(4, c.MAC_TX_BYTES) == 2 * (100 + 4)


def test_minimum_frames_are_padded_on_the_attachment_port():
    builder = CaseBuilder()
    builder.setup()
    builder.context(6, port=3, loss=50)
    start(builder)
    builder.pw(0, 6, 1, 38)
    builder.end(builder.last_in + 40 * US)
    run = Run(builder, check=True)
    frame = run.outcome.frames[3][0]
    assert len(frame.data) == 60 and frame.data[38:] == bytes(22)
    assert run.mac(7, c.MAC_TX_BYTES) == 64
