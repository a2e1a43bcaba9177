# Frame building and label-stack walk

from . import constants as c

ETHERTYPE_MPLS = 0x8847
TPID_VLAN = 0x8100
SOURCE_MAC = bytes.fromhex("020000000010")


def mac_bytes(high, low):
    return (high & 0xFFFF).to_bytes(2, "big") + (low & 0xFFFFFFFF).to_bytes(4, "big")


def label_entry(label, bottom, ttl=64, traffic_class=0):
    return ((label & 0xFFFFF) << 12 | (traffic_class & 7) << 9 | (bottom & 1) << 8
            | (ttl & 0xFF)).to_bytes(4, "big")


def control_word(sequence, length=0, first_nibble=0, fragment=0, flags=0):
    word = ((first_nibble & 0xF) << 28 | (flags & 0xF) << 24 | (fragment & 3) << 22
            | (length & 0x3F) << 16 | (sequence & 0xFFFF))
    return word.to_bytes(4, "big")


def payload_bytes(context, sequence, length, salt=0):
    head = (context & 0xFFFF).to_bytes(2, "big") + (sequence & 0xFFFF).to_bytes(2, "big")
    body = bytes((i * 7 + sequence + context + salt) & 0xFF for i in range(4, length))
    return (head + body)[:length]


def pw_frame(destination, labels, payload, cw=None, vlan=None, ethertype=ETHERTYPE_MPLS):
    """labels is a list of label values, the last one carries bottom of stack"""
    frame = bytearray(destination + SOURCE_MAC)
    if vlan is not None:
        frame += TPID_VLAN.to_bytes(2, "big") + (vlan & 0xFFFF).to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big")
    for index, label in enumerate(labels):
        frame += label_entry(label, index == len(labels) - 1)
    if cw is not None:
        frame += cw
    frame += payload
    return bytes(frame)


def stream_number(slot, period, kind):
    """number of the packet sent in a slot of one context of a stream, from 0

    With a period, every block of period slots has one impairment at offset
    10, chosen by the block and kind: a swap of two packets, a loss with a
    duplicate of the packet after it, or a packet that comes 30 slots late.
    """
    if not period:
        return slot
    block, offset = divmod(slot, period)
    base = block * period
    choice = (block + kind) % 3
    if choice == 0:
        if offset == 10:
            return base + 11
        if offset == 11:
            return base + 10
    elif choice == 1:
        if offset == 10:
            return base + 11
    else:
        if 10 <= offset < 40:
            return base + offset + 1
        if offset == 40:
            return base + 10
    return base + offset


def att_stream_frame(length, index):
    """frame k of an att_stream record without its FCS, untagged"""
    salt = index & 0xFFFF
    tail = salt.to_bytes(2, "big")
    frame = bytes.fromhex("020000aa") + tail + bytes.fromhex("020000bb") + tail
    frame += c.ETHERTYPE_IPV4.to_bytes(2, "big")
    return frame + bytes((11 * i + salt) & 0xFF for i in range(length - 4 - len(frame)))


def stream_frame(destination, label_base, port, context, sequence, length):
    """frame k of a stream record, length counted destination address to FCS"""
    header = destination + SOURCE_MAC[:5] + bytes([0x10 + port])
    header += ETHERTYPE_MPLS.to_bytes(2, "big")
    header += label_entry(label_base + context, 1) + control_word(sequence)
    return header + payload_bytes(context, sequence, length - 4 - len(header))


def frame_ns(length):
    """wire time of a frame of length bytes without FCS, gap included"""
    return (c.PREAMBLE_BYTES + length + c.FCS_BYTES + c.GAP_BYTES) * c.BYTE_NS


class Walk:
    __slots__ = ("reason", "header", "context", "sequence", "cw_length", "truncated")

    def __init__(self):
        self.reason = None
        self.header = 0
        self.context = None
        self.sequence = 0
        self.cw_length = 0
        self.truncated = False


def walk_header(frame, port_mac, label_base, tunnels, has_cw):
    """checks 1 to 4 and the control word fields; has_cw(context) gives the flag"""
    walk = Walk()
    n = len(frame)

    # destination and tag
    if n < 14:
        walk.truncated = True
        return walk
    if frame[0:6] != port_mac:
        walk.reason = c.CLS_DESTINATION
        return walk
    offset = 12
    if int.from_bytes(frame[12:14], "big") == TPID_VLAN:
        offset = 16
        if n < 18:
            walk.truncated = True
            return walk
    if int.from_bytes(frame[offset:offset + 2], "big") != ETHERTYPE_MPLS:
        walk.reason = c.CLS_ETHERTYPE
        return walk
    offset += 2

    # label stack
    for depth in range(5):
        if offset + 4 > n:
            walk.truncated = True
            return walk
        entry = int.from_bytes(frame[offset:offset + 4], "big")
        offset += 4
        label = entry >> 12
        bottom = (entry >> 8) & 1
        if depth == 4:
            walk.reason = c.CLS_STACK
            return walk
        if label in (0, 2) or label in tunnels:
            if bottom:
                walk.reason = c.CLS_STACK
                return walk
            continue
        if label < 16:
            walk.reason = c.CLS_RESERVED
            return walk
        if label_base <= label < label_base + c.CONTEXTS:
            if not bottom:
                walk.reason = c.CLS_STACK
                return walk
            walk.context = label - label_base
            break
        walk.reason = c.CLS_UNKNOWN
        return walk

    # control word
    if has_cw(walk.context):
        if offset + 4 > n:
            walk.truncated = True
            return walk
        word = int.from_bytes(frame[offset:offset + 4], "big")
        offset += 4
        if word >> 28 or (word >> 22) & 3:
            walk.reason = c.CLS_CONTROL_WORD
            return walk
        walk.cw_length = (word >> 16) & 0x3F
        walk.sequence = word & 0xFFFF
        if 0 < walk.cw_length < c.MIN_LENGTH_FIELD:
            walk.reason = c.CLS_CONTROL_WORD
            return walk
    walk.header = offset
    return walk


def end_reason(walk, stored, mac_error):
    """reason found at the frame end and the payload length"""
    if mac_error or walk.truncated:
        return c.CLS_RX_ERROR, 0
    available = stored - walk.header
    if walk.cw_length:
        if walk.cw_length - 4 > available:
            return c.CLS_CONTROL_WORD, 0
        length = walk.cw_length - 4
    else:
        length = available
    if length > c.SLOT_BYTES:
        return c.CLS_LONG, length
    if length < c.MIN_PAYLOAD_BYTES:
        return c.CLS_SHORT, length
    return None, length
