"""RC requester for RDMA READs against one responder QP.

The requester issues READs, checks every response against the host memory image and every
header field, acknowledges with coalescing, sends a sequence error NAK on a gap and re-issues
READs on its own timeout. With ``standard`` set it never acknowledges and re-issues on a gap
instead, as a standard RC requester does. It is driven event by event: on_frame() for each frame
from the responder, advance() for time, pending_frames() for the frames it wants to send. Time is
in nanoseconds throughout.
"""

import random
from collections import Counter, deque
from dataclasses import dataclass, field

from . import frames as fr
from .frames import psn_add, psn_before, psn_diff


class RequesterError(AssertionError):
    """A response that breaks the protocol or carries wrong data."""


@dataclass
class RequesterConfig:
    local_mac: bytes = "02:00:00:00:01:00"
    local_ip: int = "10.0.1.100"
    local_qpn: int = 0x000100
    remote_mac: bytes = "02:00:00:00:00:00"
    remote_ip: int = "10.0.0.1"
    remote_qpn: int = 0x000010
    udp_source: int = 0xC000
    response_udp_source: int = 0xC000
    start_psn: int = 0
    va_base: int = 0x1000_0000_0000
    rkey: int = 0x0000_1234
    mr_length: int = 1 << 24
    host_base: int = 0
    max_reads: int = 8
    ack_every: int = 1
    ack_on_last: bool = True
    auto_ack: bool = True
    timeout_us: float = 2000.0
    retry_limit: int = 7
    mtu: int = fr.MTU
    accept_cnps: bool = False
    standard: bool = False

    def __post_init__(self):
        self.local_mac = fr.mac_bytes(self.local_mac)
        self.remote_mac = fr.mac_bytes(self.remote_mac)
        self.local_ip = fr.ip_int(self.local_ip)
        self.remote_ip = fr.ip_int(self.remote_ip)


@dataclass
class Faults:
    """Fault injection. Counts act on the next events, rates draw from the seeded generator."""

    drop_responses: int = 0
    drop_requests: int = 0
    withhold_acks: int = 0
    duplicate_requests: int = 0
    response_loss: float = 0.0
    request_loss: float = 0.0
    ack_loss: float = 0.0
    duplicate_rate: float = 0.0
    seed: int = 1
    drop_response_psns: set = field(default_factory=set)
    drop_due_psns: set = field(default_factory=set)
    drop_request_psns: set = field(default_factory=set)


@dataclass
class Loss:
    """One response the requester lost, and whether it would have taken it."""

    psn: int
    opcode: int
    cause: str
    due: bool


@dataclass
class ReadOp:
    first_psn: int
    count: int
    va: int
    length: int
    msn: int
    expect_nak: int = None
    received: int = 0
    done: bool = False
    failed: int = None
    data: bytearray = field(default_factory=bytearray, repr=False)

    @property
    def last_psn(self):
        return psn_add(self.first_psn, self.count - 1)

    def holds(self, psn):
        return psn_diff(psn, self.first_psn) < self.count


class Requester:
    def __init__(self, config, memory, faults=None, name="requester"):
        self.config = config
        self.memory = memory
        self.faults = faults or Faults()
        self.marker = None
        self.random = random.Random(self.faults.seed)
        self.name = name
        self.counters = Counter()
        self.outbox = []
        self.ip_id = 0

        self.next_psn = config.start_psn
        self.expected_psn = config.start_psn
        self.msn = 0
        self.waiting = deque()
        self.outstanding = deque()
        self.completed = []
        self.cnps = []
        self.nak_sent = False
        self.restarting = False
        self.gap_reissue_psn = None
        self.accepted = []
        self.losses = []
        self.packets_since_ack = 0
        self.retry_count = 0
        self.deadline = None
        self.now = 0
        self.error = None

    # issuing

    def read(self, va, length, psn=None, expect_nak=None):
        """Queue a READ. With psn given and not the next PSN, the request is sent as is.

        A PSN behind the next PSN re-sends that range (a duplicate), and one ahead of it is an
        out-of-sequence request that the responder must answer with a sequence error NAK.
        """
        if psn is not None and psn != self.next_psn:
            self.counters["reads_out_of_sequence" if psn_before(self.next_psn, psn)
                          else "reads_duplicated"] += 1
            self._send_read(psn, va, length)
            return None
        count = fr.packet_count(length, self.config.mtu)
        self.msn = (self.msn + 1) & fr.PSN_MASK
        op = ReadOp(self.next_psn, count, va, length, self.msn, expect_nak=expect_nak)
        self.next_psn = psn_add(self.next_psn, count)
        self.waiting.append(op)
        self._issue()
        return op

    def _issue(self):
        if self.error:
            return
        while self.waiting and len(self.outstanding) < self.config.max_reads:
            op = self.waiting.popleft()
            self.outstanding.append(op)
            self.counters["reads_issued"] += 1
            self._send_read(op.first_psn, op.va, op.length)
            if self.deadline is None:
                self._restart_timer()

    def _send_read(self, psn, va, length):
        packet = self._packet(fr.OP_RDMA_READ_REQUEST, psn, va=va, rkey=self.config.rkey,
                              dma_len=length)
        copies = 1
        if self.faults.duplicate_requests > 0:
            self.faults.duplicate_requests -= 1
            copies = 2
        elif self.faults.duplicate_rate and self.random.random() < self.faults.duplicate_rate:
            copies = 2
        for copy in range(copies):
            if copy:
                self.counters["requests_duplicated"] += 1
            if self.faults.drop_requests > 0:
                self.faults.drop_requests -= 1
                self.counters["requests_dropped"] += 1
                continue
            if psn in self.faults.drop_request_psns:
                self.faults.drop_request_psns.discard(psn)
                self.counters["requests_dropped"] += 1
                continue
            if self.faults.request_loss and self.random.random() < self.faults.request_loss:
                self.counters["requests_dropped"] += 1
                continue
            self.counters["requests_sent"] += 1
            self._emit(packet)

    def resend(self, op):
        """Send a READ again exactly as first issued, for example as a late duplicate."""
        self.counters["reads_duplicated"] += 1
        self._send_read(op.first_psn, op.va, op.length)

    def send_ack(self, psn):
        self._emit(self._packet(fr.OP_ACKNOWLEDGE, psn, syndrome=fr.SYNDROME_ACK, msn=0))
        self.counters["acks_sent"] += 1

    def send_nak(self, psn, syndrome=fr.SYNDROME_NAK_SEQUENCE):
        self._emit(self._packet(fr.OP_ACKNOWLEDGE, psn, syndrome=syndrome, msn=0))
        self.counters["naks_sent"] += 1

    def _packet(self, opcode, psn, **fields):
        config = self.config
        return fr.RocePacket(opcode=opcode, psn=psn & fr.PSN_MASK, dest_qpn=config.remote_qpn,
                             dst_mac=config.remote_mac, src_mac=config.local_mac,
                             src_ip=config.local_ip, dst_ip=config.remote_ip,
                             udp_src=config.udp_source, **fields)

    def _emit(self, packet):
        packet.ip_id = self.ip_id
        self.ip_id = (self.ip_id + 1) & 0xFFFF
        frame = packet.build()
        if self.marker is not None:
            frame = self.marker(frame)
        self.outbox.append(frame)

    def _acknowledge(self, psn, force=False):
        if self.config.standard or (not self.config.auto_ack and not force):
            return
        self.packets_since_ack = 0
        if self.faults.withhold_acks > 0:
            self.faults.withhold_acks -= 1
            self.counters["acks_withheld"] += 1
            return
        if self.faults.ack_loss and self.random.random() < self.faults.ack_loss:
            self.counters["acks_withheld"] += 1
            return
        self.send_ack(psn)

    # time

    def _restart_timer(self):
        self.deadline = self.now + self.config.timeout_us * 1000.0

    def advance(self, now):
        self.now = max(self.now, now)
        if self.error or self.deadline is None or self.now < self.deadline:
            return
        if not self.outstanding:
            self.deadline = None
            return
        self.expire_timer()

    def expire_timer(self):
        """The local ACK timeout expires now, whatever time is left on it."""
        if self.error or not self.outstanding:
            return
        self.counters["timeouts"] += 1
        self.retry_count += 1
        if self.retry_count > self.config.retry_limit:
            self.error = "retry limit"
            raise RequesterError(f"{self.name}: READ at PSN {self.expected_psn} failed after "
                                 f"{self.config.retry_limit} retries")
        if self.config.standard:
            self.gap_reissue_psn = None
            self._reissue()
        else:
            self._retry_from(self.expected_psn)
            self._restart_timer()

    def _reissue(self):
        """Go-back-N on the request side: the READ holding p from p on, then every later one."""
        self.counters["reissues"] += 1
        self.restarting = True
        self._retry_from(self.expected_psn)
        self._restart_timer()

    def _retry_from(self, psn):
        for op in list(self.outstanding):
            if op.done or psn_before(op.last_psn, psn):
                continue
            if op.holds(psn) and psn != op.first_psn:
                skipped = psn_diff(psn, op.first_psn) * self.config.mtu
                self._send_read(psn, op.va + skipped, op.length - skipped)
            else:
                self._send_read(op.first_psn, op.va, op.length)
            self.counters["reads_resent"] += 1

    def pending_frames(self, now=None):
        if now is not None:
            self.advance(now)
        frames, self.outbox = self.outbox, []
        return frames

    @property
    def idle(self):
        return not self.waiting and not self.outstanding

    # receiving

    def on_frame(self, frame, now=None):
        if now is not None:
            self.now = max(self.now, now)
        if fr.is_cnp(frame):
            self._on_cnp(frame)
            return
        if self.faults.drop_response_psns and self._drop_by_psn(frame):
            self._lose(frame, "psn")
            return
        if self.faults.drop_responses > 0:
            self.faults.drop_responses -= 1
            self._lose(frame, "count")
            return
        if self.faults.drop_due_psns and self._drop_when_due(frame):
            self._lose(frame, "due")
            return
        if self.faults.response_loss and self.random.random() < self.faults.response_loss:
            self._lose(frame, "rate")
            return
        try:
            packet = fr.parse(frame)
        except fr.FrameError as failure:
            raise RequesterError(f"{self.name}: {failure}") from None
        self._check_headers(packet)
        if packet.opcode == fr.OP_ACKNOWLEDGE:
            self._on_acknowledge(packet)
        elif packet.opcode in fr.READ_RESPONSES:
            self._on_response(packet)
        else:
            self._fail(packet, f"unexpected {packet.name()}")

    def _on_cnp(self, frame):
        # CNPs bypass the loss faults, which count responses only
        try:
            packet = fr.parse(frame)
        except fr.FrameError as failure:
            raise RequesterError(f"{self.name}: {failure}") from None
        if not self.config.accept_cnps:
            self._fail(packet, "CNP although no packet of this QP was marked")
        config = self.config
        expected = {"dst_mac": config.local_mac, "src_mac": config.remote_mac,
                    "src_ip": config.remote_ip, "dst_ip": config.local_ip,
                    "dest_qpn": config.local_qpn}
        for name, value in expected.items():
            if getattr(packet, name) != value:
                self._fail(packet, f"{name} is {getattr(packet, name)!r}, expected {value!r}")
        self.counters["cnps_received"] += 1
        self.cnps.append(self.now)

    def _drop_by_psn(self, frame):
        try:
            packet = fr.parse(frame)
        except fr.FrameError:
            return False
        if packet.opcode not in fr.READ_RESPONSES:
            return False
        if packet.psn not in self.faults.drop_response_psns:
            return False
        self.faults.drop_response_psns.discard(packet.psn)
        return True

    def _drop_when_due(self, frame):
        try:
            packet = fr.parse(frame)
        except fr.FrameError:
            return False
        if packet.psn not in self.faults.drop_due_psns or not self._due(packet):
            return False
        self.faults.drop_due_psns.discard(packet.psn)
        return True

    def _due(self, packet):
        """Whether this response would be taken now, as opposed to a duplicate, a response
        after a gap or one from before a re-issue."""
        if packet.opcode not in fr.READ_RESPONSES or not self.outstanding:
            return False
        if packet.psn != self.expected_psn:
            return False
        if self.config.standard and self.restarting:
            return packet.opcode == self._restart_opcode()
        return True

    def _lose(self, frame, cause):
        self.counters["responses_dropped"] += 1
        try:
            packet = fr.parse(frame)
        except fr.FrameError:
            self.losses.append(Loss(None, None, cause, False))
            return
        self.losses.append(Loss(packet.psn, packet.opcode, cause, self._due(packet)))

    def _fail(self, packet, message):
        raise RequesterError(f"{self.name}: {message} ({packet.summary()})")

    def _check_headers(self, packet):
        config = self.config
        expected = {
            "dst_mac": config.local_mac, "src_mac": config.remote_mac,
            "src_ip": config.remote_ip, "dst_ip": config.local_ip,
            "dest_qpn": config.local_qpn, "tos": 0, "ttl": fr.DEFAULT_TTL, "ip_flags": 2,
            "udp_checksum": 0, "pkey": fr.DEFAULT_PKEY, "tver": 0, "solicited": False,
            "migreq": False, "fecn": False, "becn": False, "resv6": 0, "ack_req": False,
            "resv7": 0,
        }
        if config.response_udp_source is not None:
            expected["udp_src"] = config.response_udp_source
        for name, value in expected.items():
            if getattr(packet, name) != value:
                self._fail(packet, f"{name} is {getattr(packet, name)!r}, expected {value!r}")
        self.counters["frames_received"] += 1

    def _on_response(self, packet):
        if self.config.standard:
            self._on_standard_response(packet)
            return
        psn = packet.psn
        if psn == self.expected_psn and self.outstanding:
            self._accept(packet)
        elif psn_before(psn, self.expected_psn):
            self.counters["duplicate_responses"] += 1
            self.packets_since_ack += 1
            if self._ack_due(packet.opcode):
                self._acknowledge(psn_add(self.expected_psn, -1))
        elif self.outstanding and psn_before(psn, self.next_psn):
            self.counters["gaps"] += 1
            if not self.nak_sent:
                self.nak_sent = True
                self.send_nak(self.expected_psn)
        else:
            self._fail(packet, f"response beyond every READ issued (next PSN {self.next_psn})")

    def _restart_opcode(self):
        """Opcode of the response at p after a re-issue: a new message starts at p."""
        op = self.outstanding[0]
        if op.last_psn == self.expected_psn:
            return fr.OP_READ_RESPONSE_ONLY
        return fr.OP_READ_RESPONSE_FIRST

    def _on_standard_response(self, packet):
        psn = packet.psn
        if psn == self.expected_psn and self.outstanding:
            op = self.outstanding[0]
            stream_opcode = fr.response_opcode(psn_diff(psn, op.first_psn), op.count)
            if self.restarting and packet.opcode != self._restart_opcode():
                if packet.opcode != stream_opcode:
                    self._fail(packet, f"opcode after a re-issue at PSN {psn} should be "
                               f"{fr.OPCODE_NAMES[self._restart_opcode()]}")
                # sent before the responder saw the re-issue
                self.counters["stale_responses"] += 1
                return
            self._accept(packet)
        elif psn_before(psn, self.expected_psn):
            self.counters["duplicate_responses"] += 1
        elif self.outstanding and psn_before(psn, self.next_psn):
            self.counters["gaps"] += 1
            if self.gap_reissue_psn != self.expected_psn:
                self.gap_reissue_psn = self.expected_psn
                self.counters["gap_reissues"] += 1
                self._reissue()
        else:
            self._fail(packet, f"response beyond every READ issued (next PSN {self.next_psn})")

    def _ack_due(self, opcode):
        config = self.config
        if config.ack_every and self.packets_since_ack >= config.ack_every:
            return True
        return config.ack_on_last and opcode in (fr.OP_READ_RESPONSE_LAST,
                                                  fr.OP_READ_RESPONSE_ONLY)

    def _accept(self, packet):
        op = self.outstanding[0]
        index = psn_diff(packet.psn, op.first_psn)
        mtu = self.config.mtu
        opcode = fr.response_opcode(index, op.count)
        if self.restarting:
            opcode = self._restart_opcode()
        if packet.opcode != opcode:
            self._fail(packet, f"opcode should be {fr.OPCODE_NAMES[opcode]}")
        if packet.has_aeth:
            if packet.syndrome != fr.SYNDROME_ACK:
                self._fail(packet, f"response syndrome 0x{packet.syndrome:02x}")
            if packet.msn != op.msn:
                self._fail(packet, f"MSN {packet.msn}, expected {op.msn}")
        length = min(mtu, op.length - index * mtu)
        if len(packet.payload) != length:
            self._fail(packet, f"payload of {len(packet.payload)} bytes, expected {length}")
        if packet.pad != fr.pad_count(length):
            self._fail(packet, f"pad count {packet.pad}")
        host_address = self.config.host_base + (op.va - self.config.va_base) + index * mtu
        expected = self.memory.read(host_address, length)
        if packet.payload != expected:
            offset = next(i for i in range(length) if packet.payload[i] != expected[i])
            self._fail(packet, f"payload byte {offset} (host address 0x{host_address + offset:x})"
                       f" is 0x{packet.payload[offset]:02x}, expected 0x{expected[offset]:02x}")

        op.data += packet.payload
        op.received += 1
        self.accepted.append((packet.psn, packet.opcode))
        self.counters["responses_accepted"] += 1
        self.counters["payload_bytes"] += length
        self.expected_psn = psn_add(packet.psn, 1)
        self.nak_sent = False
        self.restarting = False
        self.retry_count = 0
        self._restart_timer()
        self.packets_since_ack += 1
        if op.received == op.count:
            op.done = True
            self.outstanding.popleft()
            self.completed.append(op)
            self.counters["reads_completed"] += 1
            if not self.outstanding:
                self.deadline = None
        if self._ack_due(packet.opcode):
            self._acknowledge(packet.psn)
        self._issue()

    def _on_acknowledge(self, packet):
        kind = fr.syndrome_kind(packet.syndrome)
        if kind != "nak":
            self._fail(packet, "responder sent an Acknowledge that is not a NAK")
        self.counters["naks_received"] += 1
        if packet.syndrome == fr.SYNDROME_NAK_SEQUENCE:
            self.counters["sequence_naks_received"] += 1
            if not psn_before(packet.psn, self.expected_psn):
                self._retry_from(packet.psn)
            return
        op = next((op for op in self.outstanding if op.holds(packet.psn)), None)
        if op is None or op.expect_nak != packet.syndrome:
            self._fail(packet, "NAK for a READ that should have succeeded")
        op.failed = packet.syndrome
        self.counters["expected_naks"] += 1
        self.error = f"NAK 0x{packet.syndrome:02x} at PSN {packet.psn}"
        self.deadline = None
