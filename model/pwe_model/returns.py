# Return direction: encapsulators and network transmit ports

import hashlib
from collections import deque

from . import constants as c
from .frames import (ETHERTYPE_MPLS, TPID_VLAN, att_stream_frame, control_word, label_entry,
                     mac_bytes)

WORD_NS = 4 * c.BYTE_NS


def words(length):
    return -(-length // 4)


def wire_ns(length):
    """wire time of a frame of length bytes without FCS, preamble and gap included"""
    return (c.PREAMBLE_BYTES + max(length, 60) + c.FCS_BYTES + c.GAP_BYTES) * c.BYTE_NS


def next_number(sequence, step=1):
    return (sequence - 1 + step) % c.SEQUENCE_SPAN + 1


class AttFrame:
    __slots__ = ("ident", "line", "port", "start", "frame", "badfcs", "rxer", "last_in", "cut",
                 "mac_error", "ended", "reason", "context", "net_port", "header", "cw",
                 "sequenced", "sequence", "early", "late", "done", "end_early", "end_late",
                 "refused_by_reset", "outcome", "lookup", "mapped", "disposition", "preamble",
                 "stream", "release")

    def __init__(self, ident, line, port, start, frame, badfcs=False, rxer=False, preamble=""):
        self.ident = ident
        self.preamble = preamble
        self.line = line
        self.port = port
        self.start = start
        self.frame = frame
        self.badfcs = badfcs
        self.rxer = rxer
        self.last_in = start + (c.PREAMBLE_BYTES + len(frame) + c.FCS_BYTES) * c.BYTE_NS
        self.cut = None
        self.mac_error = False
        self.ended = False
        self.reason = None
        self.context = None
        self.net_port = None
        self.header = b""
        self.cw = False
        self.sequenced = False
        self.sequence = 0
        self.early = self.late = self.done = None
        self.end_early = self.last_in + c.ENCAP_END_MIN_NS
        self.end_late = self.last_in + c.ENCAP_END_MAX_NS
        self.refused_by_reset = False
        self.outcome = None
        self.lookup = None
        self.mapped = None
        self.disposition = None
        self.stream = None
        self.release = False

    @property
    def sfd(self):
        return self.start + c.PREAMBLE_BYTES * c.BYTE_NS

    @property
    def ring_words(self):
        return words(min(len(self.frame), c.MAX_FRAME_BYTES)) + c.RING_DESCRIPTOR_WORDS

    @property
    def out_length(self):
        return len(self.header) + 4 * self.cw + len(self.frame)

    def data(self, sequence):
        word = control_word(sequence) if self.cw else b""
        return self.header + word + self.frame


class NetEntry:
    __slots__ = ("frame", "data", "words", "ready", "started")

    def __init__(self, frame, data):
        self.frame = frame
        self.data = data
        self.words = words(len(data))
        self.ready = None
        self.started = None


class NetPort:
    def __init__(self, port):
        self.port = port
        self.busy = False
        self.last = c.ATT_PORTS - 1
        self.waiting = set()
        self.fifo = deque()
        self.line_free = 0.0

    def occupancy(self, time):
        total = 0.0
        for entry in self.fifo:
            sent = 0.0
            if entry.started is not None:
                sent = (time - entry.started - c.PREAMBLE_BYTES * c.BYTE_NS) / WORD_NS
            total += entry.words - min(entry.words, max(0.0, sent))
        return total


class ReturnDirection:
    """encapsulators, admission and numbering, network transmit MACs"""

    def __init__(self, sim):
        self.sim = sim
        self.frames = []
        self.arriving = [[] for _ in range(c.ATT_PORTS)]
        self.queue = [deque() for _ in range(c.ATT_PORTS)]
        self.encap_busy = [False] * c.ATT_PORTS
        self.last_end = [0.0] * c.ATT_PORTS
        self.ports = [NetPort(port) for port in range(c.NET_PORTS)]
        self.counters = [[0] * c.ENC_COUNTERS for _ in range(c.ATT_PORTS)]
        self.vlan_map = [dict() for _ in range(c.ATT_PORTS)]
        self.tunnel = [0] * c.CONTEXTS
        self.next = [0] * c.CONTEXTS
        self.returned = set()
        self.first_attempt = {}
        self.renumbered = set()
        self.net_reset_windows = [[] for _ in range(c.NET_PORTS)]
        self.write_windows = []
        self.read_windows = []
        self.enabling = []
        self.used = False
        self.overloaded = {}
        self.streams = []
        self.stream_targets = {}
        self.stream_spans = {}
        self.stream_refused = 0
        self.hashes = {}
        self.hash_counts = {}

    # stimulus

    def add(self, record):
        frame = AttFrame(f"A{record.line}", record.line, record.port, record.time, record.frame,
                         record.badfcs, record.rxer, record.preamble)
        frame.release = record.release
        self.frames.append(frame)
        self.used = True
        self.sim.at(frame.sfd, self.frame_start, frame)

    def add_stream(self, record):
        """frames of an att_stream record, each made when the one before it starts"""
        self.used = True
        self.streams.append(record)
        self.stream_next(record, 0)

    def stream_next(self, record, index):
        if index >= record.count:
            return
        frame = AttFrame(f"A{record.line}#{index}", record.line, record.port,
                         record.time + index * record.interval,
                         att_stream_frame(record.length, index))
        frame.stream = (record, index)
        self.sim.at(frame.sfd, self.frame_start, frame)

    def prepare(self):
        for port in range(c.ATT_PORTS):
            ordered = sorted((f for f in self.frames if f.port == port), key=lambda f: f.start)
            for previous, frame in zip(ordered, ordered[1:]):
                earliest = previous.last_in + c.GAP_BYTES * c.BYTE_NS
                if frame.start < earliest - 1e-6:
                    raise self.sim.model_error(
                        f"line {frame.line}: frame on attachment port {port} starts at "
                        f"{frame.start:.0f} ns, before the gap after line {previous.line} "
                        f"ends at {earliest:.0f} ns")

    # registers

    def owns(self, address):
        if address == c.REG_RETURN_LABELS:
            return True
        if c.REG_PORT_MAC <= address < c.REG_PORT_MAC + 16 * c.NET_PORTS:
            return (address - c.REG_PORT_MAC) % 16 in (8, 12)
        if c.REG_ENCAP_COUNTERS <= address < c.REG_ENCAP_COUNTERS + 64 * c.ATT_PORTS:
            return True
        if c.REG_RETURN <= address < c.REG_RETURN + 8 * c.CONTEXTS:
            return True
        if c.REG_VLAN_MAP <= address < c.REG_VLAN_MAP + 16384 * c.ATT_PORTS:
            return True
        return False

    def write(self, address, data):
        sim = self.sim
        if address == c.REG_RETURN_LABELS or c.REG_PORT_MAC <= address < c.REG_PORT_MAC + 64:
            sim.registers[address] = data
            self.used = True
            return
        if c.REG_RETURN <= address < c.REG_RETURN + 8 * c.CONTEXTS:
            index, offset = divmod(address - c.REG_RETURN, 8)
            self.returned.add(index)
            self.used = True
            if offset == 0:
                self.tunnel[index] = data & 0xFFFFF
            elif offset == 4:
                self.next[index] = data & 0xFFFF or 1
                self.renumber(index)
            return
        if c.REG_VLAN_MAP <= address < c.REG_VLAN_MAP + 16384 * c.ATT_PORTS:
            port, offset = divmod(address - c.REG_VLAN_MAP, 16384)
            self.used = True
            self.vlan_map[port][offset // 4] = data & c.VLAN_MAP_MASK
            return

    def write_ctx_return(self, context, data):
        self.used = True
        self.returned.add(context.index)
        if data >> 24 & 1 and not context.ret >> 24 & 1:
            self.enabling.append(self.sim.now)
            self.next[context.index] = 1
            self.renumber(context.index)
        context.ret = data & c.CTX_RETURN_MASK

    def renumber(self, index):
        if index in self.first_attempt:
            self.renumbered.add(index)

    def register_value(self, address):
        sim = self.sim
        if address == c.REG_RETURN_LABELS:
            return sim.registers.get(address, c.RETURN_LABELS_RESET) & c.RETURN_LABELS_MASK
        if c.REG_PORT_MAC <= address < c.REG_PORT_MAC + 64:
            value = sim.registers.get(address, 0)
            return value & c.NEXT_HOP_HIGH_MASK if (address - c.REG_PORT_MAC) % 16 == 8 else value
        if c.REG_ENCAP_COUNTERS <= address < c.REG_ENCAP_COUNTERS + 64 * c.ATT_PORTS:
            port, offset = divmod(address - c.REG_ENCAP_COUNTERS, 64)
            index = offset // 4
            return self.counters[port][index] & 0xFFFFFFFF if index < c.ENC_COUNTERS else 0
        if c.REG_RETURN <= address < c.REG_RETURN + 8 * c.CONTEXTS:
            index, offset = divmod(address - c.REG_RETURN, 8)
            return self.tunnel[index] if offset == 0 else self.next[index]
        port, offset = divmod(address - c.REG_VLAN_MAP, 16384)
        return self.vlan_map[port].get(offset // 4, 0)

    # attachment receive MAC

    def frame_start(self, frame):
        sim = self.sim
        mac = c.NET_PORTS + frame.port
        if frame.stream is not None:
            record, index = frame.stream
            self.stream_next(record, index + 1)
        sim.activity(frame.last_in)
        if not sim.rx_line_claims(mac, frame):
            return
        self.arriving[frame.port].append(frame)
        sim.at(frame.last_in, self.frame_in, frame)

    def frame_in(self, frame):
        if frame.cut is not None:
            return
        counters = self.sim.mac_counters[c.NET_PORTS + frame.port]
        n = len(frame.frame) + c.FCS_BYTES
        if frame.rxer or n < c.MIN_FRAME_BYTES or n > c.MAX_FRAME_BYTES:
            counters[c.MAC_RX_FORMAT] += 1
            frame.mac_error = True
        elif frame.badfcs:
            counters[c.MAC_RX_BAD_FCS] += 1
            frame.mac_error = True
        else:
            counters[c.MAC_RX_GOOD] += 1
            counters[c.MAC_RX_BYTES] += n
        self.end_after(frame)

    def rx_reset(self, port):
        """end the frame in progress with its error flag"""
        sim = self.sim
        for frame in list(self.arriving[port]):
            if frame.ended:
                continue
            if frame.last_in <= sim.now:
                sim.unsupported(f"receive reset of attachment port {port} meets {frame.ident} "
                                "before its frame end")
                continue
            if sim.now < frame.sfd + 500 or sim.now > frame.last_in - 500:
                sim.unsupported(f"receive reset of attachment port {port} near an edge "
                                f"of {frame.ident}")
            frame.cut = sim.now
            frame.mac_error = True
            frame.end_early = sim.now + c.ENCAP_END_MIN_NS
            frame.end_late = sim.now + c.ENCAP_END_MAX_NS
            sim.mac_counters[c.NET_PORTS + port][c.MAC_RX_RESET_ABORT] += 1
            self.end_after(frame)

    def core_reset(self):
        """lose every frame in flight and clear the maps, numbers and counters"""
        sim = self.sim
        for frame in self.frames:
            if frame in self.arriving[frame.port] or \
                    (frame.ended and frame.reason is None and frame.outcome is None):
                frame.ended = True
                frame.reason = "reset"
                sim.set_disposition(frame, "lost to board reset")
        for network in self.ports:
            for entry in network.fifo:
                if entry.started is None:
                    entry.frame.reason = "reset"
                    sim.set_disposition(entry.frame, "lost to board reset")
        self.arriving = [[] for _ in range(c.ATT_PORTS)]
        self.queue = [deque() for _ in range(c.ATT_PORTS)]
        self.encap_busy = [False] * c.ATT_PORTS
        self.last_end = [0.0] * c.ATT_PORTS
        self.ports = [NetPort(port) for port in range(c.NET_PORTS)]
        self.counters = [[0] * c.ENC_COUNTERS for _ in range(c.ATT_PORTS)]
        self.vlan_map = [dict() for _ in range(c.ATT_PORTS)]
        self.tunnel = [0] * c.CONTEXTS
        self.next = [0] * c.CONTEXTS
        self.first_attempt = {}
        self.renumbered = set()

    def end_after(self, frame):
        """frame ends are decided in arrival order"""
        port = frame.port
        time = max(self.sim.now + self.sim.timing.draw("encap_end"),
                   self.last_end[port] + c.CORE_CYCLE_NS)
        self.last_end[port] = time
        self.sim.at(time, self.decide, frame)

    # encapsulator checks

    def decide(self, frame):
        sim = self.sim
        port = frame.port
        frame.ended = True
        self.arriving[port].remove(frame)
        counters = self.counters[port]
        counters[c.ENC_SEEN] += 1
        data = frame.frame
        index = 0
        if len(data) >= 16 and int.from_bytes(data[12:14], "big") == TPID_VLAN:
            index = int.from_bytes(data[14:16], "big") & 0xFFF
        entry = self.vlan_map[port].get(index, 0)
        frame.lookup = c.REG_VLAN_MAP + 16384 * port + 4 * index
        context = sim.contexts[entry & 0x1FF]
        if frame.mac_error:
            frame.reason = c.ENC_MAC_ERROR
        elif len(data) > c.SLOT_BYTES:
            frame.reason = c.ENC_LONG
        elif not entry >> 15 & 1:
            frame.reason = c.ENC_NO_MAP
        else:
            frame.mapped = context.index
            if not context.ret >> 24 & 1:
                frame.reason = c.ENC_DISABLED
        if frame.reason is not None:
            counters[frame.reason] += 1
            sim.set_disposition(frame, f"encapsulator drop {frame.reason}")
            return

        # snapshot of the return configuration
        ret = context.ret
        frame.context = context.index
        frame.net_port = ret >> 20 & 3
        frame.sequenced = bool(ret >> 25 & 1)
        frame.cw = bool(ret >> 26 & 1)
        frame.header = self.header(frame.net_port, ret, self.tunnel[context.index])
        if frame.stream is not None:
            self.stream_frame_decided(frame)
        sim.set_disposition(frame, f"queued for network port {frame.net_port}")
        self.queue[port].append(frame)
        self.serve(port)

    def header(self, net_port, ret, tunnel):
        registers = self.sim.registers
        high = registers.get(c.REG_NEXT_HOP + 16 * net_port, 0)
        low = registers.get(c.REG_NEXT_HOP + 16 * net_port + 4, 0)
        labels = registers.get(c.REG_RETURN_LABELS, c.RETURN_LABELS_RESET)
        ttl = labels & 0xFF
        traffic_class = labels >> 8 & 7
        data = bytearray(mac_bytes(high, low))
        data += mac_bytes(registers.get(c.REG_PORT_MAC + 16 * net_port, 0),
                          registers.get(c.REG_PORT_MAC + 16 * net_port + 4, 0))
        if high >> 31 & 1:
            data += TPID_VLAN.to_bytes(2, "big") + (high >> 16 & 0xFFF).to_bytes(2, "big")
        data += ETHERTYPE_MPLS.to_bytes(2, "big")
        if ret >> 27 & 1:
            data += label_entry(tunnel, 0, ttl, traffic_class)
        data += label_entry(ret & 0xFFFFF, 1, ttl, traffic_class)
        return bytes(data)

    # admission

    def serve(self, port):
        if self.encap_busy[port] or not self.queue[port]:
            return
        frame = self.queue[port][0]
        self.encap_busy[port] = True
        self.ports[frame.net_port].waiting.add(port)
        self.arbitrate(frame.net_port)

    def arbitrate(self, net_port):
        network = self.ports[net_port]
        if network.busy or not network.waiting:
            return
        for step in range(1, c.ATT_PORTS + 1):
            port = (network.last + step) % c.ATT_PORTS
            if port in network.waiting:
                break
        network.waiting.discard(port)
        network.busy = True
        network.last = port
        self.sim.at(self.sim.now + self.sim.timing.draw("grant"), self.admit, net_port, port)

    def net_in_reset(self, net_port):
        return bool(self.sim.registers.get(c.REG_PORT_RESET, 0) >> (8 + net_port) & 1)

    def admit(self, net_port, port):
        sim = self.sim
        network = self.ports[net_port]
        frame = self.queue[port].popleft()
        context = frame.context
        if context not in self.first_attempt:
            self.first_attempt[context] = self.next[context]
        length = frame.out_length
        room = c.NET_TX_FIFO_WORDS - network.occupancy(sim.now)
        if self.net_in_reset(net_port) or room < words(length):
            if frame.stream is not None:
                self.stream_refused += 1
            frame.refused_by_reset = self.net_in_reset(net_port)
            frame.outcome = "refused"
            self.counters[port][c.ENC_REFUSED] += 1
            sim.set_disposition(frame, f"refused by network port {net_port}")
            sim.log(f"{frame.ident} refused by network port {net_port}, room {room:.0f}")
            sim.at(sim.now + c.CORE_CYCLE_NS, self.release, net_port, port)
            return

        # take the number and write the frame
        frame.sequence = 0
        if frame.sequenced:
            frame.sequence = self.next[context]
            self.next[context] = next_number(self.next[context])
        entry = NetEntry(frame, frame.data(frame.sequence))
        network.fifo.append(entry)
        frame.outcome = "sent"
        self.counters[port][c.ENC_SENT] += 1
        sim.set_disposition(frame, f"sent on network port {net_port}")
        sim.log(f"{frame.ident} ctx {context} admitted to network port {net_port} "
                f"seq {frame.sequence}")
        write_ns = entry.words * c.CORE_CYCLE_NS
        entry.ready = (sim.now + min(entry.words, c.TX_START_WORDS) * c.CORE_CYCLE_NS
                       + sim.timing.draw("net_start"))
        sim.at(entry.ready, self.net_start, net_port)
        sim.at(sim.now + write_ns, self.release, net_port, port)

    def release(self, net_port, port):
        self.ports[net_port].busy = False
        self.encap_busy[port] = False
        self.serve(port)
        self.arbitrate(net_port)

    # network transmit MAC

    def net_start(self, net_port):
        sim = self.sim
        network = self.ports[net_port]
        while network.fifo and network.fifo[0].started is not None and \
                network.fifo[0].started + wire_ns(len(network.fifo[0].data)) <= sim.now:
            network.fifo.popleft()
        entry = next((e for e in network.fifo if e.started is None), None)
        if entry is None or entry.ready > sim.now:
            return
        if sim.now < network.line_free:
            sim.at(network.line_free, self.net_start, net_port)
            return
        entry.started = sim.now
        length = max(len(entry.data), 60)
        network.line_free = sim.now + wire_ns(length)
        mac = sim.mac_counters[net_port]
        mac[c.MAC_TX_FRAMES] += 1
        mac[c.MAC_TX_BYTES] += length + c.FCS_BYTES
        first_out = sim.now + c.PREAMBLE_BYTES * c.BYTE_NS
        frame = entry.frame
        if frame.stream is not None and not sim.keep_frames:
            digest = self.hashes.setdefault(net_port, hashlib.sha256())
            digest.update(entry.data.hex().encode() + b"\n")
            self.hash_counts[net_port] = self.hash_counts.get(net_port, 0) + 1
        else:
            sim.result.net_frames[net_port].append(
                (entry.data, frame.ident, frame.context, frame.port, first_out))
        sim.activity(network.line_free)
        sim.at(network.line_free, self.net_start, net_port)

    def net_reset(self, net_port):
        sim = self.sim
        network = self.ports[net_port]
        pending = [e for e in network.fifo
                   if e.started is None or e.started + wire_ns(len(e.data)) > sim.now]
        if pending:
            sim.unsupported(f"transmit reset of network port {net_port} meets a return frame "
                            "in its FIFO or on the wire")

    # analysis at the end

    def finish(self):
        sim = self.sim
        for port in range(c.ATT_PORTS):
            if self.queue[port] or self.arriving[port]:
                sim.unsupported(f"attachment port {port} still holds return frames at the end")
        for network in self.ports:
            if any(e.started is None for e in network.fifo):
                sim.unsupported(f"network port {network.port} still holds frames at the end")
        self.stream_check()
        for port, digest in self.hashes.items():
            sim.result.net_digests[port] = (self.hash_counts[port], digest.hexdigest())
        if not self.frames:
            return
        self.windows()
        self.ring_check()
        self.reset_check()
        self.race_check()
        for net_port in range(c.NET_PORTS):
            self.bound(net_port)
        self.mark_overloaded()

    # attachment streams

    def stream_frame_decided(self, frame):
        """note the network port and the span of every streamed frame"""
        record, _ = frame.stream
        key = (record.line, frame.net_port)
        first, last = self.stream_spans.get(key, (frame.start, frame.last_in))
        self.stream_spans[key] = (min(first, frame.start), max(last, frame.last_in))
        self.stream_targets.setdefault(frame.net_port, set()).add(record.line)
        wire = wire_ns(frame.out_length)
        if wire > record.interval:
            self.sim.unsupported(f"att_stream of line {record.line} sends frames of "
                                 f"{wire:.0f} ns on network port {frame.net_port} every "
                                 f"{record.interval:.0f} ns")

    def stream_check(self):
        """refuse a stream that the transmit FIFO might turn away

        A stream alone on its network port, at no more than the port's rate and
        clear of every host write and reset, finds at most one frame ahead of it
        in the transmit FIFO, so none of the window analysis is needed.
        """
        sim = self.sim
        if not self.streams:
            return
        if self.stream_refused:
            raise sim.model_error(f"{self.stream_refused} streamed return frames were refused")
        for net_port, lines in self.stream_targets.items():
            if len(lines) > 1:
                sim.unsupported(f"network port {net_port} carries more than one att_stream")
            if any(f.net_port == net_port for f in self.passed()):
                sim.unsupported(f"network port {net_port} carries an att_stream and other "
                                "return frames")
        for (line, net_port), (first, last) in self.stream_spans.items():
            for (early, late), address, _ in self.write_windows:
                if early <= last + c.ENCAP_END_MAX_NS and first <= late:
                    sim.unsupported(f"host write of {address:#08x} meets the att_stream of "
                                    f"line {line}")
                    break
            for first_reset, second_reset in self.net_reset_windows[net_port]:
                if first_reset[0] <= last and first <= second_reset[1]:
                    sim.unsupported(f"transmit reset of network port {net_port} meets the "
                                    f"att_stream of line {line}")

    def passed(self):
        return [f for f in self.frames if f.ended and f.reason is None]

    def windows(self):
        """earliest and latest admission of every frame that passed the checks

        A frame waits for its encapsulator's previous frame, then for at most
        one frame of every other encapsulator that is pending on its port in
        that time. The waits are widened from none until they settle.
        """
        passed = self.passed()
        for frame in passed:
            frame.early = frame.end_early + c.GRANT_MIN_NS
        groups = {}
        for frame in passed:
            groups.setdefault((frame.net_port, frame.port), []).append(frame)
        waits = {frame.ident: 0.0 for frame in passed}
        for _ in range(100):
            self.chain(waits)
            changed = False
            for frame in passed:
                wait = 0.0
                for other in range(c.ATT_PORTS):
                    if other == frame.port:
                        continue
                    costs = [(words(f.out_length) + 1) * c.CORE_CYCLE_NS + c.GRANT_MAX_NS
                             for f in groups.get((frame.net_port, other), ())
                             if f.early <= frame.late and f.done >= frame.end_early]
                    wait += max(costs, default=0.0)
                if wait > waits[frame.ident]:
                    waits[frame.ident] = wait
                    changed = True
            if not changed:
                return
        self.sim.unsupported("the admission windows of the return frames do not settle")

    def chain(self, waits):
        for port in range(c.ATT_PORTS):
            done = 0.0
            ordered = sorted((f for f in self.frames if f.port == port and f.ended),
                             key=lambda f: f.end_early)
            for frame in ordered:
                if frame.reason is not None:
                    frame.done = frame.end_late
                    continue
                frame.late = max(frame.end_late, done) + waits[frame.ident] + c.GRANT_MAX_NS
                frame.done = frame.late + (words(frame.out_length) + 1) * c.CORE_CYCLE_NS
                done = frame.done

    def ring_check(self):
        """the frame buffer never fills, so every frame ends on time"""
        for port in range(c.ATT_PORTS):
            held = sorted((f for f in self.frames if f.port == port and f.ended),
                          key=lambda f: f.sfd)
            for index, frame in enumerate(held):
                total = frame.ring_words + sum(other.ring_words for other in held[:index]
                                               if other.done > frame.sfd)
                if total > c.RING_WORDS:
                    self.sim.unsupported(f"the frame buffer of attachment port {port} may "
                                         f"fill at {frame.ident}")
                    return

    def race_check(self):
        """host writes clear of the frames that read what they change"""
        headers = {}
        for port in range(c.NET_PORTS):
            headers[port] = {c.REG_NEXT_HOP + 16 * port, c.REG_NEXT_HOP + 16 * port + 4,
                             c.REG_PORT_MAC + 16 * port, c.REG_PORT_MAC + 16 * port + 4,
                             c.REG_RETURN_LABELS}
        for (early, late), address in self.read_windows:
            for frame in self.passed():
                if address == c.REG_RETURN + 8 * frame.context + 4 and \
                        frame.early <= late and early <= frame.late:
                    self.sim.unsupported(f"RET_SEQUENCE read may meet the admission of "
                                         f"{frame.ident}")
        sources = {}
        for frame in self.passed():
            sources.setdefault(frame.context, []).append(frame)
        for frames in sources.values():
            for index, frame in enumerate(frames):
                if any(other.port != frame.port and other.early <= frame.late
                       and frame.early <= other.late for other in frames[index + 1:]):
                    self.sim.unsupported(f"frames of two attachment ports may meet at the "
                                         f"admission of context {frame.context}")
                    return
        for (early, late), address, _ in self.write_windows:
            for frame in self.frames:
                if not frame.ended or frame.mac_error or len(frame.frame) > c.SLOT_BYTES:
                    continue
                ends = frame.end_early <= late and early <= frame.end_late
                if address == frame.lookup and ends:
                    self.sim.unsupported(f"VLAN_MAP write may meet the frame end of {frame.ident}")
                mapped = frame.mapped
                if mapped is not None and ends and \
                        address in (c.REG_CONTEXT + 16 * mapped + 8, c.REG_RETURN + 8 * mapped):
                    self.sim.unsupported(f"return configuration write may meet the frame end "
                                         f"of {frame.ident}")
                if frame.reason is not None:
                    continue
                context = frame.context
                if address in headers[frame.net_port] and ends:
                    self.sim.unsupported(f"header register write may meet the frame end of "
                                         f"{frame.ident}")
                # a CTX_RETURN write renumbers only when it sets a clear enable
                numbering = address == c.REG_RETURN + 8 * context + 4 or (
                    address == c.REG_CONTEXT + 16 * context + 8
                    and any(early <= time <= late for time in self.enabling))
                if numbering and frame.early <= late and early <= frame.late:
                    self.sim.unsupported(f"numbering write may meet the admission of "
                                         f"{frame.ident}")

    def reset_check(self):
        """admissions either clear of a transmit reset or inside it"""
        for frame in self.passed():
            inside = False
            for first, second in self.net_reset_windows[frame.net_port]:
                set_early, set_late = first
                clear_early, clear_late = second
                if frame.late < set_early or frame.early > clear_late:
                    continue
                if set_late <= frame.early and frame.late < clear_early:
                    inside = True
                    continue
                self.sim.unsupported(f"admission of {frame.ident} may meet a transmit reset "
                                     f"edge of network port {frame.net_port}")
            if inside != frame.refused_by_reset:
                raise self.sim.model_error(f"{frame.ident}: admission inside a transmit reset "
                                           "does not match the run")

    def bound(self, net_port):
        """prove that no admission on the port finds the FIFO without room"""
        frames = [f for f in self.passed() if f.net_port == net_port and not f.refused_by_reset]
        if not frames:
            return
        by_early = sorted(frames, key=lambda f: f.early)
        limit = (c.NET_TX_FIFO_WORDS - c.NET_TX_ROOM_SLACK_WORDS) * WORD_NS
        worst = 0.0
        for s in sorted({f.late for f in frames} | {f.early for f in frames}):
            work = 0.0
            for frame in by_early:
                if frame.late >= s:
                    work += wire_ns(frame.out_length)
                t = max(frame.early, s)
                worst = max(worst, work - max(0.0, t - s - c.NET_SERVICE_LATENCY_NS))
            if worst > limit:
                break
        if worst > limit:
            self.overloaded[net_port] = worst / WORD_NS
            self.sim.log(f"network port {net_port} overloaded, backlog up to "
                         f"{worst / WORD_NS:.0f} words")
        elif any(f.outcome == "refused" for f in frames):
            raise self.sim.model_error(f"network port {net_port} refused a frame that the "
                                       "bound admits")

    def mark_overloaded(self):
        """offered frames and counter rules of the overloaded ports"""
        sim = self.sim
        result = sim.result
        for net_port in sorted(self.overloaded):
            streams = {}
            for frame in sorted(self.passed(), key=lambda f: f.end_early):
                if frame.net_port != net_port:
                    continue
                sim.set_disposition(frame, f"offered to overloaded network port {net_port}")
                stream = streams.get(frame.context)
                if stream is None:
                    number = self.first_attempt.get(frame.context, self.next[frame.context])
                    if not frame.cw:
                        first = "-"
                    else:
                        first = str(number if frame.sequenced else 0)
                    stream = {"context": frame.context, "att": frame.port,
                              "header": frame.header, "cw": frame.cw,
                              "sequenced": frame.sequenced, "first": first, "number": number,
                              "offers": []}
                    streams[frame.context] = stream
                if (stream["att"], stream["header"], stream["cw"], stream["sequenced"]) != \
                        (frame.port, frame.header, frame.cw, frame.sequenced):
                    sim.unsupported(f"context {frame.context} on overloaded network port "
                                    f"{net_port} changes its source or header")
                stream["offers"].append(frame.frame)
            headers = [s["header"] for s in streams.values()]
            for index, header in enumerate(headers):
                if any(other.startswith(header) or header.startswith(other)
                       for other in headers[index + 1:]):
                    sim.unsupported(f"two contexts on overloaded network port {net_port} "
                                    "share a header")
            for context in streams:
                if context in self.renumbered:
                    sim.unsupported(f"context {context} is renumbered while it sends to "
                                    f"overloaded network port {net_port}")
            result.overload[net_port] = list(streams.values())
            result.overload_sent[net_port] = result.net_frames[net_port]
            result.net_frames[net_port] = []

    def counter_rules(self):
        """counters that depend on which frames an overloaded port refused"""
        rules = {}
        if not self.overloaded:
            return rules
        streams = {s["context"]: s for port in self.overloaded
                   for s in self.sim.result.overload[port]}
        for port in range(c.ATT_PORTS):
            contexts = sorted(k for k, s in streams.items() if s["att"] == port)
            if not contexts:
                continue
            offered = sum(len(streams[k]["offers"]) for k in contexts)
            sent = self.counters[port][c.ENC_SENT]
            refused = self.counters[port][c.ENC_REFUSED]
            on_overloaded = [f for f in self.passed() if f.port == port
                             and f.net_port in self.overloaded]
            sent_there = sum(1 for f in on_overloaded if f.outcome == "sent")
            base = c.REG_ENCAP_COUNTERS + 64 * port
            rules[base + 4 * c.ENC_SENT] = (sent - sent_there, "sent", contexts)
            rules[base + 4 * c.ENC_REFUSED] = (refused - (offered - sent_there), "refused",
                                               contexts)
        for net_port in self.overloaded:
            contexts = sorted(s["context"] for s in self.sim.result.overload[net_port])
            base = c.REG_MAC_COUNTERS + 64 * net_port
            rules[base + 4 * c.MAC_TX_FRAMES] = (0, "sent", contexts)
            rules[base + 4 * c.MAC_TX_BYTES] = (0, "bytes", contexts)
        for context, stream in streams.items():
            if stream["sequenced"]:
                rules[c.REG_RETURN + 8 * context + 4] = (stream["number"], "next", [context])
        return rules
