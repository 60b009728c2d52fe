"""Responder engine model: one port, 16 QPs, 8 slots, 64 tags, replay go-back-N.

Requests and acknowledgments arrive as frames through on_frame(). The engine checks each READ
against its QP, stores it as a record, fetches packets from the host through the bridges into
slots, and sends responses in slot allocation order at line rate. advance() moves time forward
(in nanoseconds): completions arrive, the 1 us timers run, slots are fetched and frames leave.
"""

from collections import Counter, deque
from dataclasses import dataclass, field

from . import frames as fr
from .frames import psn_add, psn_before, psn_diff
from .host import BEAT, CPL_ERROR, CPL_FAILED, CPL_OK, Completion, HostRequest, blocks

NUM_QPS = 16
NUM_RECORDS = 8
NUM_SLOTS = 8
NUM_TAGS = 64

# trace codes as in the engine trace events
EV_REQ_ACCEPTED = 1
EV_REQ_NAKED = 2
EV_FETCHED = 3
EV_SLOT_READY = 4
EV_RESP_SENT = 5
EV_ACK_RECEIVED = 6
EV_NAK_RECEIVED = 7
EV_TIMEOUT = 8
EV_REPLAY = 9
EV_LINK_CHANGE = 10
EV_QP_ERROR = 11
EV_DUPLICATE = 12
EV_ACK_DROPPED = 13
EV_MARKED = 14
EV_CNP_SENT = 15

TICKS_SATURATED = 1024
COUNT_MASK = 0xFFFFFFFF

DISABLED, READY, ERROR, WAITING_FOR_LINK = 0, 1, 2, 3

# EV_QP_ERROR causes in info[13:12]
CAUSE_RETRY_LIMIT = 0
NAK_CAUSES = {fr.SYNDROME_NAK_INVALID_REQUEST: 1, fr.SYNDROME_NAK_REMOTE_ACCESS: 2,
              fr.SYNDROME_NAK_REMOTE_OPERATIONAL: 3}


def enabled_run(enables):
    """First byte and length of the enabled bytes of consecutive beats, which must be one run."""
    lanes = "".join(f"{mask:08b}"[::-1] for mask in enables)
    first = lanes.find("1")
    count = lanes.count("1")
    if first < 0 or lanes[first:first + count] != "1" * count:
        raise EngineError("completion byte enables are not one contiguous run")
    return first, count


def at_or_before(first, second):
    return first == second or psn_before(first, second)


class EngineError(AssertionError):
    """The model broke one of its own invariants."""


@dataclass
class Record:
    first_psn: int
    count: int
    address: int
    length: int
    msn: int

    @property
    def last_psn(self):
        return psn_add(self.first_psn, self.count - 1)

    def holds(self, psn):
        return psn_diff(psn, self.first_psn) < self.count


@dataclass
class PendingNak:
    psn: int
    syndrome: int
    msn: int


@dataclass
class QueuePair:
    index: int
    window: int = 32
    rkey: int = 0
    va_base: int = 0
    mr_length: int = 0
    host_base: int = 0
    peer_mac: bytes = b"\x00" * 6
    peer_ip: int = 0
    peer_qpn: int = 0
    udp_source: int = fr.DEFAULT_UDP_SOURCE
    state: int = DISABLED
    standard: bool = False
    restart_psn: int = 0
    restart_valid: bool = False
    expected_psn: int = 0
    acked_psn: int = fr.PSN_MASK
    next_psn: int = 0
    next_tx_psn: int = 0
    highest_sent: int = fr.PSN_MASK
    msn: int = 0
    epoch: int = 0
    retries: int = 0
    deadline: int = None
    frozen_ticks: int = None
    records: deque = field(default_factory=deque)
    sequence_nak: PendingNak = None
    fatal_nak: PendingNak = None
    last_sequence_nak_psn: int = None
    marked_reads: int = 0
    cnp_tick: int = None
    cnp_pending: bool = False
    counters: Counter = field(default_factory=Counter)

    def init_psn(self, psn):
        self.expected_psn = self.next_psn = self.next_tx_psn = psn
        self.acked_psn = self.highest_sent = psn_add(psn, -1)
        self.msn = 0
        self.restart_valid = False
        self.records.clear()
        self.drop_naks()

    def drop_naks(self):
        self.sequence_nak = self.fatal_nak = None
        self.last_sequence_nak_psn = None

    def offset(self, psn):
        """d(psn): distance from the acked PSN."""
        return psn_diff(psn, self.acked_psn)

    def nak_at_transmit(self):
        """The NAK to send before the response at t, sequence error first on a tie."""
        for nak in (self.sequence_nak, self.fatal_nak):
            if nak is not None and nak.psn == self.next_tx_psn:
                return nak
        return None

    def record_of(self, psn):
        return next((record for record in self.records if record.holds(psn)), None)


@dataclass
class Slot:
    index: int
    busy: bool = False
    qp: int = 0
    psn: int = 0
    epoch: int = 0
    opcode: int = 0
    msn: int = 0
    address: int = 0
    length: int = 0
    stale: bool = False
    in_order: bool = False
    data: bytearray = None
    outstanding: int = 0
    ready: bool = False
    sending_until: float = None


class Responder:
    def __init__(self, host, engine=0, port_mac="02:00:00:00:00:00", port_ip="10.0.0.1",
                 qpn_base=0x000010, timeout_us=1000, retry_limit=7, line_rate=1e9,
                 name="engine"):
        self.host = host
        self.engine = engine
        self.port_mac = fr.mac_bytes(port_mac)
        self.port_ip = fr.ip_int(port_ip)
        self.qpn_base = qpn_base & 0xFFFFF0
        self.timeout_us = timeout_us
        self.retry_limit = retry_limit
        self.ns_per_byte = 8e9 / line_rate
        self.name = name

        self.qps = [QueuePair(index) for index in range(NUM_QPS)]
        self.slots = [Slot(index) for index in range(NUM_SLOTS)]
        self.free_tags = deque(range(NUM_TAGS))
        self.tags = {}
        self.order = deque()
        self.fetch_turn = 0
        self.nak_turn = 0
        self.link_up = True
        self.now = 0
        self.tx_free = 0
        self.ip_id = 0
        self.gen = [0, 0]
        self.outbox = []
        self.sent = []
        self.trace = []
        self.operation_start = 0
        self.counters = Counter()

        self.cnp_interval = 50
        self.cnp_enable = True
        self.marked_acks = 0
        self.cnps_sent = 0
        self.snapshot = set()

    # configuration

    def configure_qp(self, index, init_psn=0, window=32, rkey=0, va_base=0, mr_length=0,
                     host_base=0, peer_mac=b"\x00" * 6, peer_ip=0, peer_qpn=0,
                     udp_source=fr.DEFAULT_UDP_SOURCE, enable=True, standard=False):
        qp = self.qps[index]
        qp.standard = standard
        qp.window = min(max(window, 1), 64)
        qp.rkey, qp.va_base, qp.mr_length = rkey, va_base, mr_length
        qp.host_base, qp.peer_qpn, qp.udp_source = host_base, peer_qpn, udp_source
        qp.peer_mac, qp.peer_ip = fr.mac_bytes(peer_mac), fr.ip_int(peer_ip)
        qp.init_psn(init_psn)
        qp.state = (READY if self.link_up else WAITING_FOR_LINK) if enable else DISABLED
        return qp

    def qpn(self, index):
        return self.qpn_base | index

    def _begin(self):
        self.operation_start = len(self.trace)

    def _event(self, code, qp, info=0):
        # The engine presents the events of one operation in the order of their codes.
        position = len(self.trace)
        while position > self.operation_start and self.trace[position - 1][1] > code:
            position -= 1
        self.trace.insert(position, (self.now, code, qp, info & 0x3FFF))

    @property
    def tick(self):
        return int(self.now // 1000)

    # request check

    def on_frame(self, frame, now=None):
        if now is not None:
            self.advance(now)
        verdict, detail = fr.parser_verdict(frame, self.port_mac, self.port_ip, self.qpn_base)
        if verdict != "event":
            self.counters[verdict] += 1
            return
        packet = detail
        qp = self.qps[packet.dest_qpn & 0xF]
        if packet.opcode == fr.OP_RDMA_READ_REQUEST:
            self.counters["RX_READS"] += 1
        else:
            self.counters["RX_ACKS"] += 1
        self._begin()
        enabled = qp.state != DISABLED
        if qp.state not in (READY, WAITING_FOR_LINK):
            qp.counters["events_dropped"] += 1
        elif packet.opcode == fr.OP_RDMA_READ_REQUEST:
            self._on_request(qp, packet)
        else:
            self._on_acknowledge(qp, packet)
        if enabled and packet.ecn == fr.ECN_CE:
            self._marked(qp, packet)
        self._run()

    def _on_request(self, qp, packet):
        if qp.fatal_nak is not None:
            qp.counters["requests_dropped_fatal"] += 1
            return
        psn = packet.psn
        offset = qp.offset(psn)
        if psn == qp.expected_psn:
            self._new_request(qp, packet)
        elif qp.standard and 0 < offset <= qp.offset(qp.next_tx_psn):
            self._event(EV_DUPLICATE, qp.index, psn)
            first = qp.record_of(psn).first_psn == psn
            if psn == qp.next_tx_psn and (first or qp.restart_valid):
                qp.counters["duplicates_ignored"] += 1
            else:
                self._restart(qp, psn)
        elif 0 < offset < qp.offset(qp.next_tx_psn):
            self._event(EV_DUPLICATE, qp.index, psn)
            self._replay(qp, psn)
        elif qp.offset(qp.next_tx_psn) <= offset < qp.offset(qp.expected_psn):
            self._event(EV_DUPLICATE, qp.index, psn)
            qp.counters["duplicates_ignored"] += 1
        elif psn_before(qp.expected_psn, psn):
            if qp.sequence_nak is None and qp.last_sequence_nak_psn != qp.expected_psn:
                qp.last_sequence_nak_psn = qp.expected_psn
                qp.sequence_nak = PendingNak(qp.expected_psn, fr.SYNDROME_NAK_SEQUENCE, qp.msn)
                self._event(EV_REQ_NAKED, qp.index, qp.expected_psn)
            else:
                qp.counters["ahead_without_nak"] += 1
        else:
            qp.counters["QP_DUPLICATES"] += 1

    def _new_request(self, qp, packet):
        if packet.dma_len > 1 << 31:
            self._queue_fatal(qp, qp.expected_psn, fr.SYNDROME_NAK_INVALID_REQUEST, qp.msn)
            return
        if packet.dma_len and (packet.rkey != qp.rkey or packet.va < qp.va_base
                               or packet.va + packet.dma_len > qp.va_base + qp.mr_length):
            self._queue_fatal(qp, qp.expected_psn, fr.SYNDROME_NAK_REMOTE_ACCESS, qp.msn)
            return
        if len(qp.records) == NUM_RECORDS:
            oldest = qp.records[0]
            if at_or_before(oldest.last_psn, qp.highest_sent):
                qp.counters["implicit_acks"] += 1
                self._acknowledge(qp, oldest.last_psn)
            else:
                self._queue_fatal(qp, qp.expected_psn, fr.SYNDROME_NAK_INVALID_REQUEST, qp.msn)
                return
        count = fr.packet_count(packet.dma_len)
        address = (qp.host_base + packet.va - qp.va_base) & 0xFFFFFFFF
        qp.msn = psn_add(qp.msn, 1)
        qp.records.append(Record(packet.psn, count, address, packet.dma_len, qp.msn))
        qp.expected_psn = psn_add(packet.psn, count)
        self._event(EV_REQ_ACCEPTED, qp.index, packet.psn)

    def _queue_fatal(self, qp, psn, syndrome, msn):
        pending = qp.fatal_nak
        if pending is None or psn_before(psn, pending.psn):
            qp.fatal_nak = PendingNak(psn, syndrome, msn)
        self._event(EV_REQ_NAKED, qp.index, psn)

    # ECN notification point

    def cnp_ticks(self, qp):
        if qp.cnp_tick is None:
            return TICKS_SATURATED
        return min(TICKS_SATURATED, self.tick - qp.cnp_tick)

    def _marked(self, qp, packet):
        """Count a marked packet and decide on its CNP, in the operation that checks it."""
        acknowledge = packet.opcode == fr.OP_ACKNOWLEDGE
        if acknowledge:
            self.marked_acks = (self.marked_acks + 1) & COUNT_MASK
        else:
            qp.marked_reads = (qp.marked_reads + 1) & COUNT_MASK
        self._event(EV_MARKED, qp.index, (int(acknowledge) << 13) | (packet.psn & 0x1FFF))
        if not self.cnp_enable or not self.link_up or qp.cnp_pending:
            return
        if self.cnp_interval and self.cnp_ticks(qp) <= self.cnp_interval:
            return
        qp.cnp_pending = True

    def _cnp_due(self):
        return self.qps[min(self.snapshot)] if self.snapshot else None

    def _send_cnp(self, qp):
        self._begin()
        ticks = self.cnp_ticks(qp)
        self._emit(fr.cnp_packet(qp.peer_qpn, qp.peer_mac, self.port_mac, self.port_ip,
                                 qp.peer_ip, qp.udp_source))
        qp.cnp_pending = False
        qp.cnp_tick = self.tick
        self.snapshot.discard(qp.index)
        self.cnps_sent = min(self.cnps_sent + 1, COUNT_MASK)
        self._event(EV_CNP_SENT, qp.index, ticks & 0x7FF)

    def _pending_cnps(self):
        return {qp.index for qp in self.qps if qp.cnp_pending}

    # acknowledgment

    def _on_acknowledge(self, qp, packet):
        if qp.standard:
            qp.counters["QP_ACKS_DROPPED"] += 1
            self._event(EV_ACK_DROPPED, qp.index, packet.psn)
            return
        kind = fr.syndrome_kind(packet.syndrome)
        highest = qp.offset(qp.highest_sent)
        if kind == "ack" and 0 < qp.offset(packet.psn) <= highest:
            self._event(EV_ACK_RECEIVED, qp.index, packet.psn)
            self._acknowledge(qp, packet.psn)
            return
        previous = psn_add(packet.psn, -1)
        if (packet.syndrome & 0x7F) == fr.SYNDROME_NAK_SEQUENCE and qp.offset(previous) <= highest:
            self._event(EV_NAK_RECEIVED, qp.index, packet.psn)
            qp.counters["naks_received"] += 1
            if previous != qp.acked_psn:
                self._acknowledge(qp, previous, crossing=False)
            self._replay(qp, packet.psn)
            return
        qp.counters["QP_ACKS_DROPPED"] += 1
        self._event(EV_ACK_DROPPED, qp.index, packet.psn)

    def _acknowledge(self, qp, psn, crossing=True):
        crosses = crossing and qp.offset(psn) >= qp.offset(qp.next_tx_psn)
        qp.acked_psn = psn
        while qp.records and at_or_before(qp.records[0].last_psn, psn):
            qp.records.popleft()
        qp.retries = 0
        self._restart_timer(qp)
        if crosses:
            qp.restart_valid = False
            self._replay(qp, psn_add(psn, 1))

    # replay and timer

    def _stale_slots(self, qp):
        qp.epoch = (qp.epoch + 1) & 0xFF
        for slot in self.slots:
            if slot.busy and slot.qp == qp.index:
                slot.stale = True
                self._release_if_drained(slot)

    def _replay(self, qp, psn):
        qp.next_psn = qp.next_tx_psn = psn
        self._stale_slots(qp)
        self._restart_timer(qp)
        self._event(EV_REPLAY, qp.index, psn)

    def _restart(self, qp, psn):
        """Replay from a re-issued READ's PSN, which then starts a new response message."""
        self._replay(qp, psn)
        qp.restart_psn = psn
        qp.restart_valid = True

    def _restart_timer(self, qp):
        running = qp.highest_sent != qp.acked_psn and self.timeout_us and not qp.standard
        qp.deadline = self.tick + self.timeout_us if running else None

    def _run_timers(self):
        for qp in self.qps:
            if qp.state != READY or qp.deadline is None or self.tick < qp.deadline:
                continue
            self._begin()
            qp.counters["QP_TIMEOUTS"] += 1
            self._event(EV_TIMEOUT, qp.index, psn_add(qp.acked_psn, 1))
            if qp.retries >= self.retry_limit:
                self._enter_error(qp, CAUSE_RETRY_LIMIT)
                continue
            qp.retries += 1
            self._replay(qp, psn_add(qp.acked_psn, 1))

    def _enter_error(self, qp, cause):
        qp.state = ERROR
        qp.deadline = None
        qp.drop_naks()
        self._stale_slots(qp)
        self._event(EV_QP_ERROR, qp.index, (cause << 12) | (qp.next_tx_psn & 0xFFF))

    # link

    def set_link(self, up, now=None):
        if now is not None:
            self.advance(now)
        if up == self.link_up:
            return
        self.link_up = up
        self._begin()
        self._event(EV_LINK_CHANGE, 0, int(up))
        for qp in self.qps:
            self._begin()
            if not up and qp.state == READY:
                qp.state = WAITING_FOR_LINK
                qp.frozen_ticks = None if qp.deadline is None else max(0, qp.deadline - self.tick)
                qp.deadline = None
            elif up and qp.state == WAITING_FOR_LINK:
                qp.state = READY
                if qp.frozen_ticks is not None:
                    qp.deadline = self.tick + qp.frozen_ticks
                qp.frozen_ticks = None
                self._replay(qp, qp.next_tx_psn if qp.standard else psn_add(qp.acked_psn, 1))
        if not up:
            for qp in self.qps:
                qp.cnp_pending = False
            self.snapshot.clear()
            for slot in self.slots:
                if slot.busy:
                    slot.stale = True
                    self._release_if_drained(slot)
            self.outbox = [(time, frame) for time, frame in self.outbox if time <= self.now]
        self._run()

    # fetch and completion intake

    def _release_if_drained(self, slot):
        if (slot.busy and slot.stale and slot.outstanding == 0 and not slot.in_order
                and slot.sending_until is None):
            self._free(slot)

    def _free(self, slot):
        if not slot.busy:
            raise EngineError(f"slot {slot.index} freed twice")
        slot.busy = False
        slot.ready = False
        slot.data = None
        self.counters["slots_freed"] += 1

    def _may_fetch(self, qp):
        """Whether the fetch rules allow the QP's next PSN now, slots and tags aside."""
        if qp.state != READY or qp.next_psn == qp.expected_psn:
            return False
        if qp.fatal_nak is not None and qp.next_psn == qp.fatal_nak.psn:
            return False
        if qp.standard:
            return psn_diff(qp.next_psn, qp.next_tx_psn) < qp.window
        return qp.offset(qp.next_psn) <= qp.window

    def _next_packet(self, qp):
        """Record, packet index, host address and length of the packet at the QP's next PSN."""
        record = qp.record_of(qp.next_psn)
        if record is None:
            raise EngineError(f"QP {qp.index}: no record holds PSN {qp.next_psn}")
        packet_index = psn_diff(qp.next_psn, record.first_psn)
        address = (record.address + packet_index * fr.MTU) & 0xFFFFFFFF
        length = min(fr.MTU, record.length - packet_index * fr.MTU)
        return record, packet_index, address, length

    def _fetch(self):
        if not self.link_up:
            return False
        for offset in range(NUM_QPS):
            index = (self.fetch_turn + offset) % NUM_QPS
            qp = self.qps[index]
            if not self._may_fetch(qp):
                continue
            slot = next((slot for slot in self.slots if not slot.busy), None)
            if slot is None:
                return False
            record, packet_index, address, length = self._next_packet(qp)
            reads = blocks(address, length)
            if len(reads) > len(self.free_tags):
                return False
            slot.busy, slot.ready, slot.stale, slot.sending_until = True, False, False, None
            slot.in_order = True
            slot.qp, slot.psn, slot.epoch = index, qp.next_psn, qp.epoch
            slot.opcode = fr.response_opcode(packet_index, record.count)
            if qp.standard and qp.restart_valid and qp.next_psn == qp.restart_psn:
                slot.opcode = (fr.OP_READ_RESPONSE_ONLY if qp.next_psn == record.last_psn
                               else fr.OP_READ_RESPONSE_FIRST)
            slot.msn, slot.address, slot.length = record.msn, address, length
            slot.data = bytearray(length)
            slot.outstanding = len(reads)
            for read_address, read_length in reads:
                tag = self.free_tags.popleft()
                self.tags[tag] = (slot.index, read_address)
                channel = (read_address >> 9) & 1
                self.host.submit(HostRequest((self.engine << 6) | tag, read_address,
                                             read_length, gen=self.gen[channel]), self.now)
            self.order.append(slot.index)
            self._begin()
            self._event(EV_FETCHED, index, qp.next_psn)
            qp.next_psn = psn_add(qp.next_psn, 1)
            if not reads:
                self._slot_filled(slot)
            self.fetch_turn = (index + 1) % NUM_QPS
            return True
        return False

    def _intake(self):
        for completion in self.host.poll(self.now, self.engine):
            self._take(completion)

    def _take(self, completion):
        tag = completion.tag & (NUM_TAGS - 1)
        if tag not in self.tags:
            raise EngineError(f"completion for free tag {tag}")
        slot = self.slots[self.tags[tag][0]]
        read_address = self.tags[tag][1]
        self._begin()
        if slot.stale:
            self.counters["STALE_COMPLETIONS"] += len(completion.enables)
        elif completion.status != CPL_OK:
            self.counters["FAILED_COMPLETIONS"] += 1
            qp = self.qps[slot.qp]
            transmit_psn = qp.next_tx_psn
            if completion.status == CPL_ERROR:
                record = qp.record_of(transmit_psn)
                msn = psn_add(record.msn if record else qp.msn, -1)
                self._queue_fatal(qp, transmit_psn, fr.SYNDROME_NAK_REMOTE_OPERATIONAL, msn)
            self._replay(qp, transmit_psn)
        else:
            base = (read_address // BEAT + completion.first_beat) * BEAT
            first, count = enabled_run(completion.enables)
            offset = base + first - slot.address
            slot.data[offset:offset + count] = completion.data[first:first + count]
        if completion.last:
            del self.tags[tag]
            self.free_tags.append(tag)
            slot.outstanding -= 1
            if slot.outstanding == 0:
                if slot.stale:
                    self._release_if_drained(slot)
                else:
                    self._slot_filled(slot)

    def _slot_filled(self, slot):
        slot.ready = True
        self._event(EV_SLOT_READY, slot.qp, slot.psn)

    def bridge_reset(self, channel, now=None):
        """A bridge reset: the crossbar completes every outstanding tag of the channel as failed.

        Call it once per reset with the host shared by all engines; each engine sees its own tags.
        """
        if now is not None:
            self.advance(now)
        self.host.reset_channel(channel)
        for tag, (_, address) in sorted(self.tags.items()):
            if (address >> 9) & 1 == channel:
                self._take(Completion((self.engine << 6) | tag, self.gen[channel], 0, bytes(BEAT),
                                      [0], True, CPL_FAILED))
        self.gen[channel] ^= 1
        self._run()

    # transmit

    def _transmit(self):
        while True:
            while self.order and self.slots[self.order[0]].stale:
                slot = self.slots[self.order.popleft()]
                slot.in_order = False
                self._release_if_drained(slot)
            if self.tx_free > self.now or not self.link_up:
                return
            nak_qp = self._nak_due()
            if nak_qp is not None:
                self._send_nak(nak_qp, nak_qp.nak_at_transmit())
                continue
            slot = self._response_head()
            if not self.snapshot and slot is None:
                self.snapshot = self._pending_cnps()
            cnp_qp = self._cnp_due()
            if cnp_qp is not None:
                self._send_cnp(cnp_qp)
                continue
            if slot is None:
                return
            self.order.popleft()
            slot.in_order = False
            self._send_slot(slot)
            if not self.snapshot:
                self.snapshot = self._pending_cnps()

    def _response_head(self):
        """The slot whose response descriptor can be offered now, if any."""
        if not self.order:
            return None
        slot = self.slots[self.order[0]]
        qp = self.qps[slot.qp]
        if not slot.ready or qp.state != READY or qp.nak_at_transmit() is not None:
            return None
        return slot

    def _nak_due(self):
        for offset in range(NUM_QPS):
            qp = self.qps[(self.nak_turn + offset) % NUM_QPS]
            if qp.state == READY and qp.nak_at_transmit() is not None:
                self.nak_turn = (qp.index + 1) % NUM_QPS
                return qp
        return None

    def _emit(self, packet):
        packet.ip_id = self.ip_id
        self.ip_id = (self.ip_id + 1) & 0xFFFF
        frame = packet.build()
        start = max(self.now, self.tx_free)
        self.tx_free = start + (len(frame) + 20) * self.ns_per_byte
        self.outbox.append((self.tx_free, frame))
        self.sent.append((self.tx_free, packet))
        return self.tx_free

    def _packet(self, qp, opcode, psn, **fields):
        return fr.RocePacket(opcode=opcode, psn=psn, dest_qpn=qp.peer_qpn, dst_mac=qp.peer_mac,
                             src_mac=self.port_mac, src_ip=self.port_ip, dst_ip=qp.peer_ip,
                             udp_src=qp.udp_source, **fields)

    def _send_slot(self, slot):
        self._begin()
        qp = self.qps[slot.qp]
        fields = {}
        if slot.opcode != fr.OP_READ_RESPONSE_MIDDLE:
            fields = dict(syndrome=fr.SYNDROME_ACK, msn=slot.msn)
        packet = self._packet(qp, slot.opcode, slot.psn, payload=bytes(slot.data), **fields)
        slot.sending_until = self._emit(packet)
        slot.ready = False
        was_empty = qp.highest_sent == qp.acked_psn
        if qp.restart_valid and slot.psn == qp.restart_psn:
            qp.restart_valid = False
        qp.next_tx_psn = psn_add(slot.psn, 1)
        if qp.offset(slot.psn) > qp.offset(qp.highest_sent):
            qp.highest_sent = slot.psn
        if was_empty:
            self._restart_timer(qp)
        qp.counters["QP_RESPONSES"] += 1
        self._event(EV_RESP_SENT, qp.index, slot.psn)

    def _send_nak(self, qp, nak):
        self._begin()
        self._emit(self._packet(qp, fr.OP_ACKNOWLEDGE, nak.psn, syndrome=nak.syndrome,
                                msn=nak.msn))
        qp.counters["QP_NAKS_SENT"] += 1
        if nak is qp.sequence_nak:
            qp.sequence_nak = None
        else:
            qp.fatal_nak = None
            self._enter_error(qp, NAK_CAUSES[nak.syndrome])

    def _finish_sending(self):
        for slot in self.slots:
            if slot.busy and slot.sending_until is not None and slot.sending_until <= self.now:
                slot.sending_until = None
                if slot.outstanding == 0:
                    self._free(slot)

    # time

    def _run(self):
        self._finish_sending()
        self._intake()
        self._run_timers()
        self._transmit()
        while self._fetch():
            pass
        self._transmit()
        self.check_order()

    def check_order(self):
        """The PSN order the engine keeps between events: 0 < d(t) <= d(n) <= d(e) and
        d(t) - 1 <= d(h) < d(e)."""
        for qp in self.qps:
            if qp.state in (DISABLED, ERROR):
                continue
            transmit, fetch = qp.offset(qp.next_tx_psn), qp.offset(qp.next_psn)
            expected, highest = qp.offset(qp.expected_psn), qp.offset(qp.highest_sent)
            if not (0 < transmit <= fetch <= expected < (1 << 23)
                    and transmit - 1 <= highest < expected):
                raise EngineError(f"QP {qp.index}: PSN order broken: a {qp.acked_psn} "
                                  f"t {qp.next_tx_psn} n {qp.next_psn} e {qp.expected_psn} "
                                  f"h {qp.highest_sent}")
            if qp.restart_valid and qp.restart_psn != qp.next_tx_psn:
                raise EngineError(f"QP {qp.index}: restart at {qp.restart_psn} still valid "
                                  f"with t {qp.next_tx_psn}")

    def _next_event(self):
        times = [self.tx_free] + [slot.sending_until for slot in self.slots
                                  if slot.sending_until is not None]
        times += [qp.deadline * 1000 for qp in self.qps if qp.deadline is not None]
        host_time = self.host.next_time()
        if host_time is not None:
            times.append(host_time)
        later = [time for time in times if time > self.now]
        if host_time is not None and host_time <= self.now:
            later.append(self.now)
        return min(later) if later else None

    def advance(self, now):
        """Run every event up to now in time order, then settle at now."""
        while True:
            time = self._next_event()
            if time is None or time > now:
                break
            self.now = time
            self._run()
        self.now = max(self.now, now)
        self._run()

    def pending_frames(self, now=None):
        """Frames whose last byte has left by now (all frames when now is None)."""
        if now is not None:
            self.advance(now)
        ready = [frame for time, frame in self.outbox if now is None or time <= now]
        self.outbox = [(time, frame) for time, frame in self.outbox
                       if not (now is None or time <= now)]
        return ready

    def free_slots(self):
        return sum(not slot.busy for slot in self.slots)

    def register(self, index, name):
        """Value of a per-QP register of the engine window by its name."""
        qp = self.qps[index]
        values = {"QP_STATE": qp.state | (qp.retries << 8), "QP_EXPECTED_PSN": qp.expected_psn,
                  "QP_ACKED_PSN": qp.acked_psn, "QP_NEXT_PSN": qp.next_psn,
                  "QP_TRANSMIT_PSN": qp.next_tx_psn, "QP_HIGHEST_PSN": qp.highest_sent,
                  "QP_EPOCH": qp.epoch, "QP_MSN": qp.msn, "QP_MARKED_READS": qp.marked_reads,
                  "QP_RESTART": qp.restart_psn | (int(qp.restart_valid) << 31)}
        return values[name] if name in values else qp.counters[name]

    def engine_register(self, name):
        values = {"CNP_INTERVAL": self.cnp_interval, "ECN_CTRL": int(self.cnp_enable),
                  "MARKED_ACKS": self.marked_acks, "CNPS_SENT": self.cnps_sent}
        return values[name]
