"""Trace entries of rdma_top against the events that the reference engine model predicts."""

import dataclasses
import glob
from collections import Counter, defaultdict
from typing import List, NamedTuple

import cocotb
from cocotb.triggers import Timer

import registers as reg
from board import TestbenchError, now_ps
from env import QpSettings, bring_up, port_ip, port_mac, qpn_base
from esino_lab import protocol as hp
from esino_lab import tracefile
from refmodel import frames as fr
from refmodel.ecn import Marker
from refmodel import responder as rs
from refmodel.frames import psn_add
from refmodel.host import Host
from refmodel.link import Link
from refmodel.requester import Faults, Requester

MTU = fr.MTU
PORTS = (0, 1)
QPS = (0, 1, 2, 3)
WINDOW = 32
TIMEOUT_US = 300
RETRY_LIMITS = {0: 7, 1: 1}
SPLIT = 256

# PSNs wrap at 2^24 on port 0 and carry into info[13:12] on port 1
START_PSNS = {0: 0xFFFFFD, 1: 0x2FFD}

# code 11 on engine 3 QP 15, which no scenario uses, so the ring runs until the stop
NEVER_TRIGGER = 11 | (3 << 4) | (15 << 6) | (7 << 12)

# 200 us of bridge latency holds a replay's refetch while the crossing ACK arrives
HOLD_LATENCY = 25_000

EVENT_NAMES = {
    rs.EV_REQ_ACCEPTED: "EV_REQ_ACCEPTED", rs.EV_REQ_NAKED: "EV_REQ_NAKED",
    rs.EV_FETCHED: "EV_FETCHED", rs.EV_SLOT_READY: "EV_SLOT_READY",
    rs.EV_RESP_SENT: "EV_RESP_SENT", rs.EV_ACK_RECEIVED: "EV_ACK_RECEIVED",
    rs.EV_NAK_RECEIVED: "EV_NAK_RECEIVED", rs.EV_TIMEOUT: "EV_TIMEOUT",
    rs.EV_REPLAY: "EV_REPLAY", rs.EV_LINK_CHANGE: "EV_LINK_CHANGE",
    rs.EV_QP_ERROR: "EV_QP_ERROR", rs.EV_DUPLICATE: "EV_DUPLICATE",
    rs.EV_ACK_DROPPED: "EV_ACK_DROPPED", rs.EV_MARKED: "EV_MARKED",
    rs.EV_CNP_SENT: "EV_CNP_SENT",
}

# Within one QP the order of these events follows from the stimulus alone, while fetches,
# ready slots and sent responses interleave with them by pipeline and host timing.
CONTROL_CODES = {rs.EV_REQ_ACCEPTED, rs.EV_REQ_NAKED, rs.EV_ACK_RECEIVED, rs.EV_NAK_RECEIVED,
                 rs.EV_TIMEOUT, rs.EV_REPLAY, rs.EV_QP_ERROR, rs.EV_DUPLICATE, rs.EV_ACK_DROPPED}


class Event(NamedTuple):
    engine: int
    code: int
    qp: int
    info: int
    cycle: int = None
    position: int = None

    @classmethod
    def from_entry(cls, entry: int, position: int) -> "Event":
        return cls((entry >> 22) & 3, (entry >> 18) & 0xF, (entry >> 14) & 0xF, entry & 0x3FFF,
                   entry >> 24, position)

    @property
    def fields(self):
        return (self.engine, self.code, self.qp, self.info)

    def __str__(self) -> str:
        name = EVENT_NAMES.get(self.code, f"code {self.code}")
        if self.code == rs.EV_QP_ERROR:
            detail = f"cause {self.info >> 12}, transmit PSN [11:0] 0x{self.info & 0xFFF:03x}"
        elif self.code == rs.EV_LINK_CHANGE:
            detail = f"link {self.info & 1}"
        elif self.code == rs.EV_MARKED:
            kind = "Acknowledge" if self.info >> 13 else "READ request"
            detail = f"{kind}, PSN [12:0] 0x{self.info & 0x1FFF:04x}"
        elif self.code == rs.EV_CNP_SENT:
            detail = f"pacing count {self.info & 0x7FF}"
        else:
            detail = f"PSN [13:0] 0x{self.info:04x}"
        text = f"engine {self.engine} QP {self.qp} {name} info 0x{self.info:04x} ({detail})"
        if self.cycle is not None:
            text = f"entry {self.position} cycle {self.cycle}: " + text
        return text


def stream_of(event: Event):
    if event.code == rs.EV_LINK_CHANGE:
        return (event.engine, "link")
    if event.code in CONTROL_CODES:
        return (event.engine, event.qp, "control")
    return (event.engine, event.qp, EVENT_NAMES.get(event.code, f"code {event.code}"))


def compare(captured: List[Event], predicted: List[Event]) -> List[str]:
    """Differences between the capture and the model, empty when they agree."""
    # cycle stamps, checked for order only because the model counts no core cycles
    order = []
    last_of_engine = {}
    for previous, event in zip(captured, captured[1:]):
        if event.cycle < previous.cycle:
            order.append(f"cycle stamps out of order:\n    {previous}\n    {event}")
        elif event.cycle == previous.cycle and event.engine < previous.engine:
            order.append(f"equal stamps not in engine order:\n    {previous}\n    {event}")
    for event in captured:
        previous = last_of_engine.get(event.engine)
        if previous is not None and event.cycle <= previous.cycle:
            order.append(f"stamps of one engine do not increase:\n    {previous}\n    {event}")
        last_of_engine[event.engine] = event
    problems = order[:10]
    if len(order) > 10:
        problems.append(f"{len(order) - 10} more stamp order faults")

    # fields, stream by stream
    streams = defaultdict(lambda: ([], []))
    for event in captured:
        streams[stream_of(event)][0].append(event)
    for event in predicted:
        streams[stream_of(event)][1].append(event)
    for key in sorted(streams, key=str):
        got, wanted = streams[key]
        if key[-1] == "EV_SLOT_READY":
            got_count = Counter(event.fields for event in got)
            wanted_count = Counter(event.fields for event in wanted)
            missing = wanted_count - got_count
            extra = got_count - wanted_count
            if missing or extra:
                problems.append(
                    f"stream {key}, compared as a set, {len(wanted)} predicted, "
                    f"{len(got)} captured:\n"
                    + "".join(f"    model only    {Event(*fields)}\n" for fields in missing)
                    + "".join(f"    capture only  {event}\n" for event in got
                              if event.fields in extra))
            continue
        for index in range(max(len(got), len(wanted))):
            rtl = got[index] if index < len(got) else None
            model = wanted[index] if index < len(wanted) else None
            if rtl is None or model is None or rtl.fields != model.fields:
                problems.append(f"stream {key}, event {index} of {len(wanted)} predicted:\n"
                                f"    capture  {rtl if rtl is not None else 'nothing'}\n"
                                f"    model    {model if model is not None else 'nothing'}")
                break
    return problems


# the two worlds that run one scenario

def responses_seen(requester: Requester) -> int:
    return requester.counters["frames_received"] + requester.counters["responses_dropped"]


class RtlWorld:
    def __init__(self, env):
        self.env = env

    def requester(self, port: int, qp: int) -> Requester:
        return self.env.peers[(port, qp)].requester

    async def read(self, port, qp, offset, length, psn=None, expect_nak=None, load=True):
        peer = self.env.peers[(port, qp)]
        if load:
            await peer.read(offset, length, psn=psn, expect_nak=expect_nak)
        else:
            peer.requester.read(peer.requester.config.va_base + offset, length, psn=psn,
                                expect_nak=expect_nak)
        self.env.flush(peer)

    async def ack(self, port, qp, psn):
        self.requester(port, qp).send_ack(psn)
        self.env.flush(self.env.peers[(port, qp)])

    async def wait(self, time_us):
        await self.env.run_for(time_us)

    async def until(self, condition, timeout_us, what):
        await self.env.wait_until(condition, timeout_us, what)

    async def timeouts(self, port, qp, count, timeout_us=1500.0):
        end = now_ps() + int(timeout_us * 1e6)
        while await self.env.qp_register(port, qp, "QP_TIMEOUTS") < count:
            self.env.check()
            if now_ps() > end:
                raise TestbenchError(f"port {port} QP {qp}: fewer than {count} timeouts after "
                                     f"{timeout_us} us")
            await Timer(2, unit="us")

    async def idle(self):
        await self.env.wait_idle(timeout_us=2000)

    async def bridge_latency(self, cycles):
        await self.env.configure_bridges(split=SPLIT, latency=cycles)

    async def cnp_interval(self, port, value):
        await self.env.host.write(reg.engine(port, "CNP_INTERVAL"), value)

    def marking(self, port, qp, marker):
        requester = self.requester(port, qp)
        requester.marker = marker
        requester.config.accept_cnps = True

    async def host_base(self, port, qp, address):
        await self.env.host.write_many([
            (reg.qp(port, qp, "QP_CTRL"), reg.qp_ctrl(False, WINDOW)),
            (reg.qp(port, qp, "QP_HOST_BASE"), address),
            (reg.qp(port, qp, "QP_CTRL"), reg.qp_ctrl(True, WINDOW))])


class ModelPort:
    def __init__(self, port, env, retry_limit):
        self.host = Host(split=SPLIT, memory=env.memory)
        self.responder = rs.Responder(self.host, engine=port, port_mac=port_mac(port),
                                      port_ip=port_ip(port), qpn_base=qpn_base(port),
                                      timeout_us=TIMEOUT_US, retry_limit=retry_limit,
                                      name=f"model engine {port}")
        self.inbound = Link(delay_ns=1000)
        self.outbound = Link(delay_ns=1000)
        self.requesters = {}
        for qp in QPS:
            config = dataclasses.replace(env.peers[(port, qp)].requester.config)
            self.requesters[qp] = Requester(config, env.memory, Faults(),
                                            name=f"model port {port} QP {qp}")
            self.responder.configure_qp(qp, init_psn=config.start_psn, window=WINDOW,
                                        rkey=config.rkey, va_base=config.va_base,
                                        mr_length=config.mr_length, host_base=config.host_base,
                                        peer_mac=config.local_mac, peer_ip=config.local_ip,
                                        peer_qpn=config.local_qpn)
        self.by_qpn = {requester.config.local_qpn: requester
                       for requester in self.requesters.values()}

    def step(self, now):
        for frame in self.inbound.receive(now):
            self.responder.on_frame(frame, now)
        self.responder.advance(now)
        self.outbound.send(self.responder.pending_frames(now), now)
        for frame in self.outbound.receive(now):
            self.by_qpn[int.from_bytes(frame[47:50], "big")].on_frame(frame, now)
        for requester in self.requesters.values():
            self.inbound.send(requester.pending_frames(now), now)

    @property
    def quiet(self):
        return (self.inbound.idle and self.outbound.idle and not self.responder.outbox
                and all(r.idle or r.error for r in self.requesters.values()))


class ModelWorld:
    """The same scenario on one engine model per port, with its own requesters, in model time."""

    STEP_NS = 500.0

    def __init__(self, env):
        self.env = env
        self.now = 0.0
        self.ports = {port: ModelPort(port, env, RETRY_LIMITS[port]) for port in PORTS}

    def requester(self, port: int, qp: int) -> Requester:
        return self.ports[port].requesters[qp]

    def _step(self):
        self.now += self.STEP_NS
        for model in self.ports.values():
            model.step(self.now)

    async def read(self, port, qp, offset, length, psn=None, expect_nak=None, load=True):
        requester = self.requester(port, qp)
        if load:
            self.env.prepare_memory(requester.config.host_base + offset, length)
        requester.read(requester.config.va_base + offset, length, psn=psn, expect_nak=expect_nak)
        self._step()

    async def ack(self, port, qp, psn):
        self.requester(port, qp).send_ack(psn)
        self._step()

    async def wait(self, time_us):
        end = self.now + time_us * 1000.0
        while self.now < end:
            self._step()

    async def until(self, condition, timeout_us, what):
        end = self.now + timeout_us * 1000.0
        while not condition():
            if self.now > end:
                raise TestbenchError(f"model: timeout after {timeout_us} us waiting for {what}")
            self._step()

    async def timeouts(self, port, qp, count, timeout_us=1500.0):
        counters = self.ports[port].responder.qps[qp].counters
        await self.until(lambda: counters["QP_TIMEOUTS"] >= count, timeout_us,
                         f"{count} timeouts on port {port} QP {qp}")

    async def idle(self):
        await self.until(lambda: all(model.quiet for model in self.ports.values()), 2000,
                         "every READ to complete")

    async def bridge_latency(self, cycles):
        for model in self.ports.values():
            model.host.configure(latency=cycles)

    async def host_base(self, port, qp, address):
        self.ports[port].responder.qps[qp].host_base = address

    async def cnp_interval(self, port, value):
        self.ports[port].responder.cnp_interval = value

    def marking(self, port, qp, marker):
        requester = self.requester(port, qp)
        requester.marker = marker
        requester.config.accept_cnps = True

    def predicted(self) -> List[Event]:
        return [Event(port, code, qp, info) for port, model in self.ports.items()
                for _, code, qp, info in model.responder.trace]


# the scenario, run once on each world

async def frames(world, port, qp, count, timeout_us=600.0):
    requester = world.requester(port, qp)
    await world.until(lambda: responses_seen(requester) >= count, timeout_us,
                      f"{count} frames on port {port} QP {qp}")


async def nak_ends(world, port, qp, timeout_us=300.0):
    requester = world.requester(port, qp)
    await world.until(lambda: requester.error, timeout_us, f"the fatal NAK on port {port} QP {qp}")


async def run_scenarios(world) -> None:
    # normal READs on every QP of both ports
    for port in PORTS:
        await world.read(port, 0, 0x1003, 2 * MTU + 100)
        await world.read(port, 1, 0x2000, MTU)
        await world.read(port, 1, 0x4000, 0)
        await world.read(port, 2, 0x0F80, 700)
        await world.read(port, 3, 0x0000, MTU + 1)
    await world.idle()
    await world.wait(20)

    # a lost response and the requester's sequence error NAK
    for port, qp in ((0, 0), (1, 1)):
        requester = world.requester(port, qp)
        requester.faults.drop_response_psns.add(psn_add(requester.next_psn, 1))
        await world.read(port, qp, 0x20000, 3 * MTU)
    await world.idle()
    await world.wait(20)

    # duplicate READs: one in progress, one restarting, one behind acked
    start = world.requester(0, 3).next_psn
    await world.read(0, 3, 0x30000, 4 * MTU)
    await world.read(0, 3, 0x30000 + 3 * MTU, MTU, psn=psn_add(start, 3))
    world.requester(1, 2).config.auto_ack = False
    start = world.requester(1, 2).next_psn
    seen = responses_seen(world.requester(1, 2))
    await world.read(1, 2, 0x30000, 4 * MTU)
    await frames(world, 1, 2, seen + 4)
    await world.ack(1, 2, start)
    await world.wait(10)
    await world.read(1, 2, 0x30000 + 2 * MTU, 2 * MTU, psn=psn_add(start, 2))
    await frames(world, 1, 2, seen + 6)
    await world.ack(1, 2, psn_add(start, 3))
    await world.wait(10)
    await world.read(1, 2, 0x30000, MTU, psn=start)
    await world.idle()
    await world.wait(20)

    # a timeout replay on port 0 and the retry limit on port 1
    requester = world.requester(0, 2)
    requester.faults.drop_response_psns.add(psn_add(requester.next_psn, 2))
    await world.read(0, 2, 0x40000, 3 * MTU)
    world.requester(1, 0).config.auto_ack = False
    await world.read(1, 0, 0x40000, 700)
    await world.timeouts(1, 0, 2)
    await world.idle()
    await world.wait(20)

    # an ACK that crosses a timeout replay whose refetch the bridges hold back
    world.requester(0, 1).config.auto_ack = False
    start = world.requester(0, 1).next_psn
    seen = responses_seen(world.requester(0, 1))
    await world.read(0, 1, 0x50000, 2 * MTU)
    await frames(world, 0, 1, seen + 2)
    await world.bridge_latency(HOLD_LATENCY)
    await world.timeouts(0, 1, 1)
    await world.ack(0, 1, psn_add(start, 1))
    await world.wait(250)
    await world.bridge_latency(0)
    await world.wait(20)

    # fatal NAKs: remote access, remote operational and invalid request
    world.requester(1, 3).config.rkey ^= 0x55
    await world.read(1, 3, 0x60000, MTU, expect_nak=fr.SYNDROME_NAK_REMOTE_ACCESS)
    await world.host_base(0, 1, 0x0800_0000)
    await world.read(0, 1, 0, 256, expect_nak=fr.SYNDROME_NAK_REMOTE_OPERATIONAL, load=False)
    await world.read(0, 0, 0x70000, (1 << 31) + 1, expect_nak=fr.SYNDROME_NAK_INVALID_REQUEST,
                     load=False)
    for port, qp in ((1, 3), (0, 1), (0, 0)):
        await nak_ends(world, port, qp)
    await world.wait(20)

    # marked packets at interval 1,023 on the QPs still ready: one CNP each, count saturated
    for port in PORTS:
        await world.cnp_interval(port, 1023)
    marked = {(0, 2): (1.0, 1.0), (0, 3): (0.5, 1.0), (1, 1): (1.0, 0.0)}
    for (port, qp), (reads, acks) in marked.items():
        world.marking(port, qp, Marker(reads, acks, seed=0x1D + qp))
    for port, qp in marked:
        await world.read(port, qp, 0x80000, 2 * MTU)
        await world.read(port, qp, 0x88000, 300)
        await world.read(port, qp, 0x89000, 0)
    await world.idle()
    await world.wait(20)


# readout

async def read_capture(env, problems: List[str]) -> List[Event]:
    await env.host.write(reg.TRACE_CTRL, 4)
    status = await env.host.read(reg.TRACE_STATUS)
    stored = (status >> 3) & 0x1FFF
    dropped = status >> 16
    if dropped:
        problems.append(f"TRACE_STATUS 0x{status:08x}: {dropped} events dropped")
    if not 0 < stored < 4096:
        problems.append(f"TRACE_STATUS 0x{status:08x}: {stored} entries stored, the ring must "
                        f"hold the whole capture without wrapping")
    entries = []
    for first in range(0, stored, 64):
        entries += await env.host.trace(first, min(64, stored - first))
    return [Event.from_entry(entry, position) for position, entry in enumerate(entries)]


async def readout_refused(env, problems: List[str]) -> None:
    status, _ = (await env.host.transact([(hp.OP_TRACE, {"first": 0, "count": 1})]))[0]
    if status != 0x01:
        problems.append(f"trace command during capture: status 0x{status:02x}, expected 0x01")
    value = (await env.host.read_many([reg.TRACE_DATA0], allow_error=True))[0]
    if value is not None:
        problems.append(f"TRACE_DATA0 read during capture completed with 0x{value:08x}, "
                        f"expected an error status")


@cocotb.test()
async def test_trace_compare(dut):
    """Every trace entry of a mixed run on two ports matches the reference engine model.

    Two ports with four QPs each run normal READs, then a lost response with the requester's
    sequence error NAK, duplicate READs in progress, restarting and behind acked, a timeout
    replay, the QP error at the retry limit, an ACK that crosses a timeout replay, and the
    three fatal NAKs, and last marked READs and ACKs on three QPs at a CNP interval of 1,023
    us. The same scenario runs first on one engine model per port, and its events are the
    prediction. After the stop the whole capture is read through the host port
    trace command.

    The engine, code, qp and info fields of every entry are compared bit for bit with the
    model. The cycle field is checked for order only, because the model does not count core
    cycles: stamps never decrease, equal stamps are in engine order, and one engine never has
    two entries with one stamp. The order between engines, and between fetches, ready slots,
    sent responses and the remaining events, depends on pipeline and host timing, so each
    engine's entries are compared per QP in streams whose order the stimulus fixes: the
    requests, acknowledgments, timeouts, replays and errors of a QP in one stream, and its
    fetches, sent responses, marked packets and sent CNPs in one each. Ready slots of a QP are
    compared as a set, because completions may finish the slots in any order.
    """
    env = await bring_up(dut, ports=(0,), qps=QPS, settings=QpSettings(start_psn=START_PSNS[0]),
                         timeout_us=TIMEOUT_US, retry_limit=RETRY_LIMITS[0])
    await env.configure_port(1, QPS, QpSettings(start_psn=START_PSNS[1]), TIMEOUT_US,
                             RETRY_LIMITS[1])
    await env.wait_links((1,))

    model = ModelWorld(env)
    await run_scenarios(model)
    predicted = model.predicted()
    await env.flush_memory()

    problems = []
    await env.host.write_many([(reg.TRACE_PRETRIGGER, 512), (reg.TRACE_TRIGGER, NEVER_TRIGGER),
                               (reg.TRACE_CTRL, 1)])
    await readout_refused(env, problems)
    await run_scenarios(RtlWorld(env))
    captured = await read_capture(env, problems)

    # engine, code, qp and info bit-exact, cycle for order only
    problems += compare(captured, predicted)
    dut._log.info(f"{len(captured)} entries captured, {len(predicted)} predicted")
    for problem in problems:
        dut._log.error(problem)
    assert not problems, f"{len(problems)} differences, the first: {problems[0]}"


# the trace file monitor against the readout

# REQ_ACCEPTED on engine 3, any QP
FIRST_REQUEST_PORT_3 = 1 | (3 << 4) | (1 << 12) | (1 << 13)


async def readout_to_file(env, path: str) -> int:
    """Stop a running capture, read exactly the stored entries and write them as a trace file."""
    status = await env.host.read(reg.TRACE_STATUS)
    if status & 5 == 1:
        await env.host.write(reg.TRACE_CTRL, 4)
        status = await env.host.read(reg.TRACE_STATUS)
    trigger, pretrigger = await env.host.read_many([reg.TRACE_TRIGGER, reg.TRACE_PRETRIGGER])
    stored = (status >> 3) & 0x1FFF
    entries = []
    for first in range(0, stored, 256):
        entries += await env.host.trace(first, min(256, stored - first))
    tracefile.write_trace(path, identity=None, modified=False, trigger=trigger,
                          pretrigger=pretrigger, status=status, entries=entries)
    return status


def zero_length_reads(env, ports, count: int) -> None:
    """count READs of no payload, spread over every QP of the given ports."""
    peers = [peer for (port, _), peer in sorted(env.peers.items()) if port in ports]
    for index in range(count):
        requester = peers[index % len(peers)].requester
        requester.read(requester.config.va_base, 0)
    for peer in peers:
        env.flush(peer)


def monitor_files(prefix: str) -> List[str]:
    return sorted(glob.glob(f"{glob.escape(prefix)}-*.trace"))


def check_capture(dut, prefix: str, before: List[str], readout: str) -> List[str]:
    written = [name for name in monitor_files(prefix) if name not in before]
    if len(written) != 1:
        return [f"the monitor wrote {written or 'no file'} for one capture"]
    monitor = written[0]
    result = tracefile.compare(tracefile.read_trace(monitor), tracefile.read_trace(readout),
                               exact=True)
    dut._log.info(f"{monitor} against {readout}: {result.summary}")
    return [f"{monitor} against {readout}: {line}" for line in result.differences[:20]]


@cocotb.test()
async def test_trace_monitor_equals_readout(dut):
    """The trace file monitor's file of a capture equals the readout's file line for line.

    The first capture keeps 100 entries before a trigger on port 3's first request, after more
    than 4,096 entries of the other ports have gone round the ring, and is stopped after further
    traffic. The second keeps 4,000 entries before a trigger forced by TRACE_CTRL, again after the
    ring has wrapped, and ends done with a full ring. Each is read out as the lab package reads
    it, stop first and only the entries stored, and compared in exact mode with the monitor's file.
    """
    prefix = cocotb.plusargs.get("trace_monitor")
    assert prefix, "the simulator runs without +trace_monitor, so the monitor writes no file"
    env = await bring_up(dut, ports=(0, 1, 2, 3), qps=(0, 1))
    problems = []

    # capture stopped after a matched trigger
    before = monitor_files(prefix)
    await env.host.write_many([(reg.TRACE_PRETRIGGER, 100),
                               (reg.TRACE_TRIGGER, FIRST_REQUEST_PORT_3), (reg.TRACE_CTRL, 1)])
    zero_length_reads(env, (0, 1, 2), 1200)
    await env.wait_idle()
    status = await env.host.read(reg.TRACE_STATUS)
    assert status & 7 == 1 and (status >> 3) & 0x1FFF == 4096, \
        f"TRACE_STATUS 0x{status:08x}, expected a full ring and no trigger"
    zero_length_reads(env, (0, 3), 100)
    await env.wait_idle()
    status = await readout_to_file(env, "readout-stopped.trace")
    assert status & 7 == 7 and 100 < (status >> 3) & 0x1FFF < 4096, \
        f"TRACE_STATUS 0x{status:08x} after the stop"
    problems += check_capture(dut, prefix, before, "readout-stopped.trace")

    # capture done with a forced trigger
    before = monitor_files(prefix)
    await env.host.write_many([(reg.TRACE_PRETRIGGER, 4000),
                               (reg.TRACE_TRIGGER, NEVER_TRIGGER), (reg.TRACE_CTRL, 1)])
    zero_length_reads(env, (0, 1, 2, 3), 1200)
    await env.wait_idle()
    await env.host.write(reg.TRACE_CTRL, 2)
    zero_length_reads(env, (1,), 40)
    await env.wait_idle()
    status = await readout_to_file(env, "readout-done.trace")
    assert status & 7 == 7 and (status >> 3) & 0x1FFF == 4096, \
        f"TRACE_STATUS 0x{status:08x}, the capture did not fill the ring"
    problems += check_capture(dut, prefix, before, "readout-done.trace")

    for problem in problems:
        dut._log.error(problem)
    assert not problems, f"{len(problems)} differences, the first: {problems[0]}"
