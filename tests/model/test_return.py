# Return direction worked by hand

import pytest

from conftest import US, Run
from pwe_model import constants as c
from pwe_model.build import CaseBuilder, att_bytes, return_word
from pwe_model.case import observed_value

CTX_RETURN = c.REG_CONTEXT + 8


class ReturnRun(Run):
    def encap(self, port, counter):
        address = c.REG_ENCAP_COUNTERS + 64 * port + 4 * counter
        if address in self.values:
            return self.values[address]
        return observed_value(self.result, address)

    def next_number(self, context):
        return self.values[c.REG_RETURN + 8 * context + 4]

    def net(self, port):
        return [frame.data for frame in self.outcome.net_frames[port]]


def returning(time=None):
    builder = CaseBuilder()
    builder.setup()
    builder.write(c.REG_RETURN_LABELS, 5 << 8 | 0x3C)
    builder.write(c.REG_NEXT_HOP + 16, 1 << 31 | 0x2A5 << 16 | 0x0211)
    builder.write(c.REG_NEXT_HOP + 20, 0x00000A10)
    return builder


def begin(builder):
    for port in range(c.ATT_PORTS):
        builder.att_free[port] = builder.host_free + US


def finish(builder, check=False):
    builder.end(builder.last_in + 40 * US)
    run = ReturnRun(builder, check=check)
    assert run.outcome.valid, run.outcome.problems()
    return run


def sequence_of(frame, offset):
    return int.from_bytes(frame[offset:offset + 4], "big") & 0xFFFF


def test_full_header_byte_for_byte():
    builder = returning()
    builder.return_context(7, 0xABCDE, port=1, tunnel=0x12345)
    builder.vlan_map(2, 0, 7)
    begin(builder)
    payload = att_bytes(61, 9)
    builder.att(2, payload)
    run = finish(builder, check=True)
    header = ("021100000a10" "020000000101" "810002a5" "8847" "12345a3c" "abcdeb3c"
              "00000001")
    assert run.net(1) == [bytes.fromhex(header) + payload]
    assert run.mac(1, c.MAC_TX_FRAMES) == 1
    assert run.mac(1, c.MAC_TX_BYTES) == len(header) // 2 + 61 + 4
    assert run.next_number(7) == 2


@pytest.mark.parametrize("tagged", [False, True])
@pytest.mark.parametrize("tunnel", [False, True])
@pytest.mark.parametrize("cw", [False, True])
def test_header_lengths(tagged, tunnel, cw):
    builder = CaseBuilder()
    builder.setup()
    high = 0x0213 | (1 << 31 | 0x077 << 16 if tagged else 0)
    builder.write(c.REG_NEXT_HOP + 48, high)
    builder.return_context(9, 0x00123, port=3, cw=cw, tunnel=0x00456 if tunnel else None)
    builder.vlan_map(0, 0, 9)
    begin(builder)
    payload = att_bytes(100, 1)
    builder.att(0, payload)
    run = finish(builder)
    frame, = run.net(3)
    length = 14 + 4 * tagged + 4 * tunnel + 4 + 4 * cw
    assert frame[length:] == payload
    assert frame[12 + 4 * tagged:14 + 4 * tagged] == b"\x88\x47"
    label = int.from_bytes(frame[length - 4 * cw - 4:length - 4 * cw], "big")
    assert label >> 12 == 0x00123 and label >> 8 & 1 == 1 and label & 0xFF == 0xFF
    if tunnel:
        entry = int.from_bytes(frame[14 + 4 * tagged:18 + 4 * tagged], "big")
        assert entry >> 12 == 0x00456 and entry >> 8 & 1 == 0
    if cw:
        assert frame[length - 4:length] == bytes.fromhex("00000001")


def test_untagged_and_priority_tagged_share_entry_zero():
    builder = returning()
    builder.return_context(11, 0x111, port=1, cw=False)
    builder.return_context(12, 0x222, port=1, cw=False)
    builder.vlan_map(3, 0, 11)
    builder.vlan_map(3, 5, 12)
    begin(builder)
    frames = [att_bytes(80, 1), att_bytes(80, 2, vlan=0, priority=6), att_bytes(80, 3, vlan=5)]
    for frame in frames:
        builder.att(3, frame)
    run = finish(builder)
    labels = [int.from_bytes(frame[18:22], "big") >> 12 for frame in run.net(1)]
    assert labels == [0x111, 0x111, 0x222]
    assert [frame[22:] for frame in run.net(1)] == frames


def test_drop_reasons_in_order():
    builder = returning()
    builder.return_context(20, 0x20, port=1)
    builder.return_context(21, 0x21, port=1, enable=False)
    builder.vlan_map(1, 0, 20)
    builder.vlan_map(1, 3, 21)
    builder.vlan_map(1, 4, 20, valid=False)
    begin(builder)
    cases = [
        (100, None, {"badfcs": True}, c.ENC_MAC_ERROR),
        (100, 9, {"rxer": True}, c.ENC_MAC_ERROR),
        (59, None, {}, c.ENC_MAC_ERROR),
        (1597, None, {}, c.ENC_MAC_ERROR),
        (1537, 9, {}, c.ENC_LONG),
        (1596, 3, {}, c.ENC_LONG),
        (100, 9, {}, c.ENC_NO_MAP),
        (100, 4, {}, c.ENC_NO_MAP),
        (100, 3, {}, c.ENC_DISABLED),
        (1536, None, {}, c.ENC_SENT),
        (60, None, {}, c.ENC_SENT),
    ]
    for length, vlan, flags, _ in cases:
        builder.att(1, att_bytes(length, length, vlan=vlan), **flags)
    run = finish(builder)
    for counter in range(c.ENC_MAC_ERROR, c.ENC_COUNTERS):
        assert run.encap(1, counter) == sum(1 for case in cases if case[3] == counter)
    assert run.encap(1, c.ENC_SENT) == 2
    assert run.encap(1, c.ENC_SEEN) == sum(run.encap(1, n) for n in range(1, c.ENC_COUNTERS))
    assert [sequence_of(frame, 22) for frame in run.net(1)] == [1, 2]
    assert run.mac(5, c.MAC_RX_BAD_FCS) == 1
    assert run.mac(5, c.MAC_RX_FORMAT) == 3


def test_numbering_rules():
    builder = returning()
    builder.return_context(30, 0x30, port=1)
    builder.return_context(31, 0x31, port=1, sequenced=False)
    builder.vlan_map(0, 0, 30)
    builder.vlan_map(0, 8, 31)
    begin(builder)

    def frames(count, vlan=None):
        for _ in range(count):
            builder.send_att(0, 90, vlan=vlan)
        return builder.att_free[0] + 5 * US

    def write(address, value, time):
        effect = builder.write(address, value, time)
        builder.att_free[0] = effect + 2 * US

    quiet = frames(2)
    frames(2, vlan=8)
    quiet = builder.att_free[0] + 5 * US
    write(c.REG_RETURN + 8 * 30 + 4, 65534, quiet)
    quiet = frames(3)
    write(CTX_RETURN + 16 * 30, return_word(0x30, 1, enable=False), quiet)
    quiet = frames(1)
    write(CTX_RETURN + 16 * 30, return_word(0x30, 1), quiet)
    quiet = frames(1)
    write(CTX_RETURN + 16 * 30, return_word(0x30, 1), quiet)
    quiet = frames(1)
    write(c.REG_RETURN + 8 * 30 + 4, 0, quiet)
    frames(1)
    run = finish(builder, check=True)
    numbers = [sequence_of(frame, 22) for frame in run.net(1)]
    assert numbers == [1, 2, 0, 0, 65534, 65535, 1, 1, 2, 1]
    assert run.next_number(30) == 2
    assert run.next_number(31) == 1, "an unsequenced context keeps its number"
    assert run.encap(0, c.ENC_DISABLED) == 1


def test_transmit_reset_refuses_without_a_number():
    builder = returning()
    builder.return_context(40, 0x40, port=1)
    builder.vlan_map(2, 0, 40)
    begin(builder)
    builder.send_att(2, 100)
    effect = builder.write(c.REG_PORT_RESET, 1 << 9, builder.att_free[2] + 5 * US)
    builder.att_free[2] = effect + US
    builder.send_att(2, 100)
    builder.send_att(2, 100, gap=200)
    release = builder.write(c.REG_PORT_RESET, 0, builder.att_free[2] + 3 * US)
    builder.att_free[2] = release + 2 * US
    builder.send_att(2, 100)
    run = finish(builder, check=True)
    assert [sequence_of(frame, 22) for frame in run.net(1)] == [1, 2]
    assert run.encap(2, c.ENC_REFUSED) == 2
    assert run.encap(2, c.ENC_SENT) == 2


def test_receive_reset_cuts_the_frame_in_progress():
    builder = returning()
    builder.return_context(41, 0x41, port=1)
    builder.vlan_map(3, 0, 41)
    begin(builder)
    builder.send_att(3, 100)
    start, _ = builder.send_att(3, 1200, gap=500)
    effect = builder.write(c.REG_PORT_RESET, 1 << 7, start - 2 * US)
    assert start + US < effect < start + 9 * US
    builder.send_att(3, 100)
    release = builder.write(c.REG_PORT_RESET, 0, builder.att_free[3] + US)
    builder.att_free[3] = release + c.RESET_END_MAX_NS + US
    builder.send_att(3, 100)
    run = finish(builder, check=True)
    assert run.mac(7, c.MAC_RX_RESET_ABORT) == 1
    assert run.encap(3, c.ENC_MAC_ERROR) == 1
    assert run.encap(3, c.ENC_SEEN) == 3, "the frame into the port in reset is not seen"
    assert run.mac(7, c.MAC_RX_RESET_DISCARD) == 1
    assert [sequence_of(frame, 22) for frame in run.net(1)] == [1, 2]


def test_write_racing_a_frame_end_is_refused():
    builder = returning()
    builder.return_context(42, 0x42, port=1)
    builder.vlan_map(0, 0, 42)
    _, last_in = builder.send_att(0, 100, time=builder.host_free + 20 * US)
    builder.write(CTX_RETURN + 16 * 42, return_word(0x42, 1, enable=False),
                  last_in - 64 * c.SPI_BIT_NS + 300)
    builder.end(builder.last_in + 40 * US)
    run = ReturnRun(builder)
    assert any("frame end" in text for text in run.outcome.unsupported)


def test_light_load_is_proven_and_line_rate_is_not():
    builder = returning()
    builder.return_context(43, 0x43, port=1, tunnel=0x99)
    builder.vlan_map(0, 0, 43)
    begin(builder)
    for _ in range(20):
        builder.send_att(0, 124, gap=60)
    run = finish(builder)
    assert not run.result.overload

    builder = returning()
    builder.return_context(43, 0x43, port=1, tunnel=0x99)
    builder.vlan_map(0, 0, 43)
    begin(builder)
    for _ in range(200):
        builder.send_att(0, 124)
    run = finish(builder)
    assert 1 in run.result.overload
    sent = run.result.overload_sent[1]
    numbers = [sequence_of(entry[0], 26) for entry in sent]
    assert numbers == list(range(1, len(sent) + 1))
    assert 0 < run.encap(0, c.ENC_REFUSED) < 50
