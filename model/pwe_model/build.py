# Stimulus builder for generated and unit test cases

from . import constants as c
from .frames import TPID_VLAN, control_word, mac_bytes, payload_bytes, pw_frame
from .records import format_time, parse_stimulus_text
from .simulator import engine_address

LABEL_BASE = 0x1000


def port_mac_words(port):
    return 0x0200, 0x00000100 + port


def port_mac(port):
    return mac_bytes(*port_mac_words(port))


def config_word(enable=True, sequenced=True, cw=True, port=0, resync=0):
    return (int(enable) | int(sequenced) << 1 | int(cw) << 2 | (port & 3) << 4
            | (resync & 0xFF) << 8)


def next_hop_words(port, vlan=None):
    high = 0x0210 + port
    if vlan is not None:
        high |= 1 << 31 | (vlan & 0xFFF) << 16
    return high, 0x00000A00 + 16 * port


def return_word(label, port=0, enable=True, sequenced=True, cw=True, tunnel=False):
    return ((label & 0xFFFFF) | (port & 3) << 20 | int(enable) << 24 | int(sequenced) << 25
            | int(cw) << 26 | int(tunnel) << 27)


def att_bytes(length, salt, vlan=None, priority=0):
    """attachment frame of length bytes without FCS, tagged if vlan is given"""
    tail = (salt & 0xFFFF).to_bytes(2, "big")
    frame = bytearray.fromhex("020000aa") + tail + bytearray.fromhex("020000bb") + tail
    if vlan is not None:
        frame += TPID_VLAN.to_bytes(2, "big") + ((priority & 7) << 13 | vlan & 0xFFF).to_bytes(2, "big")
    frame += c.ETHERTYPE_IPV4.to_bytes(2, "big")
    frame += bytes((11 * i + salt) & 0xFF for i in range(max(0, length - len(frame))))
    return bytes(frame[:length])


class CaseBuilder:
    """collects stimulus records and keeps ports and the host bus legal"""

    def __init__(self, label_base=LABEL_BASE):
        self.label_base = label_base
        self.records = []
        self.host_free = 0.0
        self.port_free = [0.0] * c.NET_PORTS
        self.att_free = [0.0] * c.ATT_PORTS
        self.last_in = 0.0
        self.salt = 0

    # host

    def host(self, kind, address, data=None, time=0.0):
        start = max(time, self.host_free)
        bits = c.SPI_WRITE_BITS if kind == "write" else c.SPI_READ_BITS
        self.host_free = start + bits * c.SPI_BIT_NS + c.SPI_GAP_NS
        if kind == "write":
            self.records.append((time, f"write {format_time(time)} {address:#08x} {data:#010x}"))
        else:
            self.records.append((time, f"read {format_time(time)} {address:#08x}"))
        kind = "config" if engine_address(address) else "host"
        return start + bits * c.SPI_BIT_NS + c.BOUNDS[kind][1]

    def write(self, address, data, time=0.0):
        """returns the latest time at which the write has taken effect"""
        return self.host("write", address, data, time)

    def read(self, address, time=0.0):
        return self.host("read", address, None, time)

    def setup(self, ports=range(c.NET_PORTS), tunnels=()):
        self.write(c.REG_LABEL_BASE, self.label_base)
        for port in ports:
            high, low = port_mac_words(port)
            self.write(c.REG_PORT_MAC + 16 * port, high)
            self.write(c.REG_PORT_MAC + 16 * port + 4, low)
        for index, label in enumerate(tunnels):
            self.write(c.REG_TUNNEL_LABEL + 4 * index, 1 << 31 | label)
        return self.host_free

    def context(self, index, enable=True, sequenced=True, cw=True, port=0, resync=0,
                jitter=0, loss=100, time=0.0):
        self.write(c.REG_CONTEXT + 16 * index + 4, (loss & 0xFFFF) << 16 | (jitter & 0xFFFF), time)
        return self.write(c.REG_CONTEXT + 16 * index,
                          config_word(enable, sequenced, cw, port, resync), time)

    # return configuration

    def next_hop(self, port, vlan=None, time=0.0):
        high, low = next_hop_words(port, vlan)
        self.write(c.REG_NEXT_HOP + 16 * port, high, time)
        return self.write(c.REG_NEXT_HOP + 16 * port + 4, low, time)

    def return_labels(self, ttl=64, traffic_class=0, time=0.0):
        return self.write(c.REG_RETURN_LABELS, (traffic_class & 7) << 8 | ttl & 0xFF, time)

    def return_context(self, index, label, port=0, enable=True, sequenced=True, cw=True,
                       tunnel=None, time=0.0):
        if tunnel is not None:
            self.write(c.REG_RETURN + 8 * index, tunnel, time)
        return self.write(c.REG_CONTEXT + 16 * index + 8,
                          return_word(label, port, enable, sequenced, cw, tunnel is not None),
                          time)

    def vlan_map(self, port, vlan, context, valid=True, time=0.0, after_clear=True):
        """VLAN map writes wait for the clear of the maps after reset unless told not to"""
        value = int(valid) << 15 | context & 0x1FF
        if after_clear:
            time = max(time, self.host_free, c.RETURN_CLEAR_NS)
        return self.write(c.REG_VLAN_MAP + 16384 * port + 4 * vlan, value, time)

    # frames

    def net(self, port, frame, time=None, badfcs=False, rxer=False, gap=0, preamble=""):
        start = self.port_free[port] + gap * c.BYTE_NS if time is None else time
        if start < self.port_free[port]:
            raise ValueError(f"frame on port {port} at {start} overlaps the previous one")
        flags = (" badfcs" if badfcs else "") + (" rxer" if rxer else "")
        flags += f" {preamble}" if preamble else ""
        self.records.append((start, f"net {format_time(start)} {port} {frame.hex()}{flags}"))
        last_in = start + (c.PREAMBLE_BYTES + len(frame) + c.FCS_BYTES) * c.BYTE_NS
        self.port_free[port] = last_in + c.GAP_BYTES * c.BYTE_NS
        self.last_in = max(self.last_in, last_in)
        return start, last_in

    def att(self, port, frame, time=None, badfcs=False, rxer=False, gap=0, preamble=""):
        start = self.att_free[port] + gap * c.BYTE_NS if time is None else time
        if start < self.att_free[port]:
            raise ValueError(f"frame on attachment port {port} at {start} overlaps the previous one")
        flags = (" badfcs" if badfcs else "") + (" rxer" if rxer else "")
        flags += f" {preamble}" if preamble else ""
        self.records.append((start, f"att {format_time(start)} {port} {frame.hex()}{flags}"))
        last_in = start + (c.PREAMBLE_BYTES + len(frame) + c.FCS_BYTES) * c.BYTE_NS
        self.att_free[port] = last_in + c.GAP_BYTES * c.BYTE_NS
        self.last_in = max(self.last_in, last_in)
        return start, last_in

    def att_frame(self, length, vlan=None, priority=0):
        self.salt += 1
        return att_bytes(length, self.salt, vlan, priority)

    def send_att(self, port, length, vlan=None, priority=0, time=None, gap=0, **flags):
        return self.att(port, self.att_frame(length, vlan, priority), time, gap=gap, **flags)

    def pw_frame(self, port, context, sequence, payload=64, labels=None, cw=True, vlan=None,
                 length_field=0, first_nibble=0, fragment=0, destination=None, ethertype=0x8847):
        if isinstance(payload, int):
            self.salt += 1
            payload = payload_bytes(context, sequence, payload, self.salt)
        stack = list(labels or []) + [self.label_base + context]
        word = control_word(sequence, length_field, first_nibble, fragment) if cw else None
        return pw_frame(destination or port_mac(port), stack, payload, word, vlan, ethertype)

    def pw(self, port, context, sequence, payload=64, time=None, gap=0, badfcs=False,
           rxer=False, preamble="", **options):
        frame = self.pw_frame(port, context, sequence, payload, **options)
        return self.net(port, frame, time, badfcs, rxer, gap, preamble)

    def free(self, port):
        return self.port_free[port]

    def wait(self, port, until):
        self.port_free[port] = max(self.port_free[port], until)

    def raw(self, time, text):
        self.records.append((time, text))

    def end(self, time):
        self.records.append((time, f"end {format_time(time)}"))

    def text(self, header=()):
        lines = [f"# {line}" for line in header]
        lines += [text for _, text in sorted(self.records, key=lambda item: item[0])]
        return "\n".join(lines) + "\n"

    def parsed(self):
        return parse_stimulus_text(self.text())
