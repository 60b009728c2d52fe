"""ECN notification point of rdma_top: marked packets, CNPs, pacing and the snapshot rule."""

import cocotb
from cocotb.triggers import RisingEdge, Timer

import registers as reg
from board import now_ps
from env import (REGION_BYTES, QpSettings, bring_up, mark_board_dirty, peer_ip, peer_mac,
                 peer_qpn, port_ip, port_mac, qpn_base)
from esino_lab import protocol as hp
from refmodel import ecn
from refmodel import frames as fr
from refmodel import responder as rs
from test_gaps import access_result, arm_access
from test_trace_compare import read_capture

MTU = fr.MTU
NEVER_TRIGGER = 11 | (3 << 4) | (15 << 6) | (7 << 12)
COUNT_LIMIT = 0xFFFF_FFFF
RX_CNPS_WORD = 9

# op_step_t and op_kind_t codes of resp_engine
STEP_LOAD = 2
KIND_EVENT = 2

# A CNP leaves at most this long after its decision when nothing waits ahead of it, and a READ
# request is counted at most this long after its last byte (assumed bounds, see ecn.PIPELINE_NS).
SETTLE_NS = ecn.PIPELINE_NS
SLOWEST_CNP_NS = ecn.PIPELINE_NS + ecn.QUEUE_NS


def now_ns() -> float:
    return now_ps() / 1000.0


# set-up

def watch(env, port=0, interval_us=50):
    """Attach a CNP checker to a port whose QPs are configured, and let its requesters take CNPs."""
    checker = ecn.CnpChecker(port_mac(port), port_ip(port), qpn_base(port), interval_us,
                             name=f"port {port}")
    for (where, qp), peer in env.peers.items():
        if where == port:
            checker.add_qp(qp, peer_mac(port), peer_ip(port), peer_qpn(port, qp))
            peer.requester.config.accept_cnps = True
    env.cnp_checkers[port] = checker
    return checker


def mark(peer, reads=1.0, acks=1.0, seed=1):
    peer.requester.marker = ecn.Marker(reads, acks, seed)


def unmark(peer):
    peer.requester.marker = None


async def set_interval(env, value, port=0):
    start = now_ns()
    await env.host.write(reg.engine(port, "CNP_INTERVAL"), value)
    env.cnp_checkers[port].set_interval(value, start, now_ns())


async def engine_value(env, name, port=0):
    return await env.host.read(reg.engine(port, name))


async def marked_reads(env, qp, port=0):
    return await env.host.read(reg.qp(port, qp, "QP_MARKED_READS"))


async def check_counts(env, port=0):
    """The engine's counts against what the checker saw reach the port and leave it."""
    checker = env.cnp_checkers[port]
    problems = []
    for qp in sorted(checker.enabled):
        value = await marked_reads(env, qp, port)
        if value != checker.marked_reads[qp]:
            problems.append(f"QP {qp} QP_MARKED_READS {value}, {checker.marked_reads[qp]} sent")
    value = await engine_value(env, "MARKED_ACKS", port)
    if value != checker.marked_acks:
        problems.append(f"MARKED_ACKS {value}, {checker.marked_acks} sent")
    value = await engine_value(env, "CNPS_SENT", port)
    if value != checker.cnp_count():
        problems.append(f"CNPS_SENT {value}, {checker.cnp_count()} CNPs on the wire")
    assert not problems, "; ".join(problems)


async def arm_trace(env):
    await env.host.write_many([(reg.TRACE_PRETRIGGER, 4095), (reg.TRACE_TRIGGER, NEVER_TRIGGER),
                               (reg.TRACE_CTRL, 1)])


async def trace_events(env, code, port=0):
    problems = []
    captured = await read_capture(env, problems)
    assert not problems, "; ".join(problems)
    return [event for event in captured if event.engine == port and event.code == code]


def engine_unit(env, port=0):
    return env.dut.dut.core.gen_port[port].engine


def parser_unit(env, port=0):
    return env.dut.dut.core.gen_port[port].parser


async def preload(env, handle, value, address):
    """Deposit a count while the port is quiet and read it back through its register."""
    handle.value = value
    await Timer(100, unit="ns")
    readback = await env.host.read(address)
    assert readback == value, f"preload of 0x{value:08x} reads back as 0x{readback:08x}"


async def send_after(env, frames, delay_ns, port=0):
    await Timer(delay_ns, unit="ns")
    for frame in frames:
        env.phys[port].send(frame)


async def held_marked_read(env, peer, index):
    """Two READs served and a quiet spell, then the frames of one more READ, held back so that
    the caller can send them at a chosen time."""
    for extra in range(2):
        await peer.read(0x100 * ((2 * index + extra) % 64), 64)
    await env.wait_idle()
    await Timer(2, unit="us")
    await peer.read(0x8000 + 0x40 * (index % 64), 64)
    return peer.requester.pending_frames(now_ns())


async def stream(env, peer, stop, length=512, outstanding=2, offset=0):
    """Keep a few READs of one QP outstanding until stop is set."""
    index = 0
    while not stop:
        requester = peer.requester
        if len(requester.outstanding) + len(requester.waiting) < outstanding:
            await peer.read(offset + (index % 256) * 1024, length)
            env.flush(peer)
            index += 1
        await Timer(1, unit="us")


# normal operation

@cocotb.test()
async def test_ecn_marking_off(dut):
    """With no packet marked nothing changes: no CNP, every count 0, every frame ECN 00."""
    env = await bring_up(dut, qps=(0, 1), settings=QpSettings(ack_every=2))
    checker = watch(env)
    assert await engine_value(env, "CNP_INTERVAL") == 50
    assert await engine_value(env, "ECN_CTRL") == 1
    for qp in (0, 1):
        peer = env.peers[(0, qp)]
        await peer.read(0x1003, 3 * MTU + 100)
        await peer.read(0x9000, 700)
    await env.wait_idle()
    await env.run_for(20)

    assert checker.cnp_count() == 0 and checker.marked_count() == 0
    await check_counts(env)
    assert await env.host.read(reg.port(0, "RX_CNPS")) == 0


@cocotb.test()
async def test_ecn_every_packet_marked(dut):
    """Every READ request and ACK of QP 0 marked, at interval 0, 1 and the default 50 us.

    Each READ of 2 KB is issued alone and acknowledged once, about 20 us after it, and the
    next READ follows 60 us after the last response. At 0 and 1 us every marked packet is
    answered, and at 50 us only the READ requests are, since each ACK comes within 50 us of
    the READ's CNP.
    """
    env = await bring_up(dut, qps=(0,))
    checker = watch(env)
    peer = env.peers[(0, 0)]
    mark(peer)
    reads = 3
    for interval in (0, 1, 50):
        await set_interval(env, interval)
        before = checker.cnp_count(0)
        for index in range(reads):
            await peer.read(index * 0x1000, 2048)
            await env.wait_idle()
            await env.run_for(60)
        expected = reads if interval == 50 else 2 * reads
        got = checker.cnp_count(0) - before
        assert got == expected, f"interval {interval} us: {got} CNPs, expected {expected}"
        await check_counts(env)
    assert checker.marked_reads[0] == 3 * reads and checker.marked_acks == 3 * reads


@cocotb.test()
async def test_ecn_interval_write_mid_traffic(dut):
    """A CNP_INTERVAL write applies to the next decision, lowered and raised.

    From 1,023 to 50 us: the QP, whose pacing count is already above 50, gets its CNP at the
    next marked packet instead of waiting out the old interval. From 50 to 300 us: every CNP
    decided after the write is at least 300 us after the previous one.
    """
    env = await bring_up(dut, qps=(0,))
    checker = watch(env)
    peer = env.peers[(0, 0)]
    mark(peer)
    await set_interval(env, 1023)
    stop = []
    task = cocotb.start_soon(stream(env, peer, stop))

    # lowered
    await env.wait_until(lambda: checker.cnp_count(0) >= 1, 100, "the first CNP")
    await env.run_for(150)
    assert checker.cnp_count(0) == 1, f"{checker.cnp_count(0)} CNPs at interval 1,023 us"
    await set_interval(env, 50)
    written = now_ns()
    await env.wait_until(lambda: checker.cnp_count(0) >= 2, 100, "a CNP after the lowering")
    delay = (checker.sent[0][1].first_ns - written) / 1000.0
    assert delay < 30, f"first CNP {delay:.1f} us after the interval was lowered"

    # raised
    await env.run_for(130)
    start = now_ns()
    await set_interval(env, 300)
    written = now_ns()
    await env.run_for(450)
    stop.append(True)
    await task
    await env.wait_idle()
    late = [item for item in checker.sent[0] if item.first_ns > written + SLOWEST_CNP_NS]
    assert late, "no CNP decided after the raise"
    for item in late:
        index = checker.sent[0].index(item)
        previous = checker.sent[0][index - 1]
        spacing = item.first_ns - previous.first_ns
        assert spacing >= 300_000 - previous.allowance_ns, \
            f"CNP {spacing / 1000.0:.1f} us after the previous one at interval 300 us"
    dut._log.info(f"raise at {start / 1000.0:.1f} us, CNP spacings "
                  f"{[round(s, 1) for s in checker.spacings_us(0)]}")
    await check_counts(env)


@cocotb.test()
async def test_ecn_counts_read_clear_mid_traffic(dut):
    """Counts read and cleared while marked traffic runs on two QPs.

    A read returns a value between the marked packets that reached the port before the read
    (less those still being counted) and those that reached it by the reply. After a clear the
    count holds what arrived after the write, give or take the packets in flight during it.
    """
    env = await bring_up(dut, qps=(0, 1))
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    peers = [env.peers[(0, qp)] for qp in (0, 1)]
    for peer in peers:
        mark(peer)
    stop = []
    tasks = [cocotb.start_soon(stream(env, peer, stop, offset=0x40000 * peer.qp))
             for peer in peers]
    await env.run_for(60)

    def arrived(qp, kind, until_ns, since_ns=-1.0):
        return sum(1 for packet in checker.marked[qp]
                   if packet.kind == kind and since_ns < packet.arrival_ns <= until_ns)

    def all_acks(until_ns, since_ns=-1.0):
        return sum(arrived(qp, "ack", until_ns, since_ns) for qp in (0, 1))

    # reads
    for _ in range(3):
        start = now_ns()
        values = await env.host.read_many([reg.qp(0, 0, "QP_MARKED_READS"),
                                           reg.qp(0, 1, "QP_MARKED_READS"),
                                           reg.engine(0, "MARKED_ACKS")])
        end = now_ns()
        bounds = [(arrived(qp, "read", start - SETTLE_NS), arrived(qp, "read", end))
                  for qp in (0, 1)]
        bounds.append((all_acks(start - SETTLE_NS), all_acks(end)))
        for value, (low, high) in zip(values, bounds):
            assert low <= value <= high, f"read {value}, expected {low} to {high}"
        await env.run_for(20)

    # clears
    start = now_ns()
    await env.host.write_many([(reg.qp(0, 0, "QP_MARKED_READS"), 0),
                               (reg.engine(0, "MARKED_ACKS"), 0),
                               (reg.engine(0, "CNPS_SENT"), 0)])
    end = now_ns()
    await env.run_for(60)
    stop.append(True)
    for task in tasks:
        await task
    await env.wait_idle()
    await env.run_for(20)

    value = await marked_reads(env, 0)
    low, high = arrived(0, "read", 1e18, end), arrived(0, "read", 1e18, start - SETTLE_NS)
    assert low <= value <= high, f"QP 0 count {value} after the clear, expected {low} to {high}"
    assert await marked_reads(env, 1) == checker.marked_reads[1]
    value = await engine_value(env, "MARKED_ACKS")
    low, high = all_acks(1e18, end), all_acks(1e18, start - SETTLE_NS)
    assert low <= value <= high, f"MARKED_ACKS {value} after the clear, expected {low} to {high}"
    value = await engine_value(env, "CNPS_SENT")
    times = [item.first_ns for qp in (0, 1) for item in checker.sent[qp]]
    low = sum(1 for time in times if time > end + SLOWEST_CNP_NS)
    high = sum(1 for time in times if time > start)
    assert low <= value <= high, f"CNPS_SENT {value} after the clear, expected {low} to {high}"


@cocotb.test()
async def test_ecn_clear_meets_increment(dut):
    """A clear of QP_MARKED_READS swept across the increment of one marked READ.

    Before each trial two marked READs raise the count. The clear is bracketed by two
    CYCLE_LO reads in one host port command stream, and the trial READ is sent at a delay
    that steps across the clear, first by 500 ns and then by 20 ns (one core cycle) between
    the last delay that ended at 0 and the first that ended at 1, so one trial meets the
    increment in flight. The count must end at 0 (increment before the clear) or 1 (clear
    before it, or the two meeting), and the trace stamp of the READ's EV_MARKED must agree: a
    count of 0 with the increment raised after the clear loses the increment, and a count of 1
    with the increment raised 32 cycles before the clear loses the clear. Both outcomes must
    be seen, so the sweep crossed the boundary.
    """
    env = await bring_up(dut, qps=(0,))
    watch(env, interval_us=0)
    peer = env.peers[(0, 0)]
    mark(peer, acks=0.0)
    await set_interval(env, 1023)
    await arm_trace(env)
    commands = [(hp.OP_READ, {"address": reg.CYCLE_LO}),
                (hp.OP_WRITE, {"address": reg.qp(0, 0, "QP_MARKED_READS"), "data": 0}),
                (hp.OP_READ, {"address": reg.CYCLE_LO})]
    trials = []

    async def trial(delay_ns, index):
        frames = await held_marked_read(env, peer, index)
        if delay_ns <= 0:
            for frame in frames:
                env.phys[0].send(frame)
            if delay_ns:
                await Timer(-delay_ns, unit="ns")
            replies = await env.host.transact(commands)
        else:
            sender = cocotb.start_soon(send_after(env, frames, delay_ns))
            replies = await env.host.transact(commands)
            await sender
        await env.wait_idle()
        first = int.from_bytes(replies[0][1], "big")
        last = int.from_bytes(replies[2][1], "big")
        trials.append((delay_ns, first, last, await marked_reads(env, 0)))

    for delay in range(-1000, 2001, 500):
        await trial(delay, len(trials))
    cleared = [delay for delay, _, _, count in trials if count == 0]
    kept = [delay for delay, _, _, count in trials if count == 1]
    if cleared and kept and max(cleared) < min(kept):
        for delay in range(max(cleared) + 20, min(kept), 20):
            await trial(delay, len(trials))

    marks = await trace_events(env, rs.EV_MARKED)
    problems = []
    if len(marks) != 3 * len(trials):
        problems.append(f"{len(marks)} EV_MARKED entries for {3 * len(trials)} marked READs")
    outcomes = set()
    for number, (delay, first, last, count) in enumerate(trials):
        outcomes.add(count)
        stamp = marks[3 * number + 2].cycle if 3 * number + 2 < len(marks) else None
        text = f"delay {delay} ns: clear within cycles {first} to {last}, count {count}"
        if count not in (0, 1):
            problems.append(text + ", the clear was lost")
        elif stamp is not None and count == 0 and stamp > last:
            problems.append(text + f", increment traced at {stamp} after the clear was lost")
        elif stamp is not None and count == 1 and stamp + 32 < first:
            problems.append(text + f", increment traced at {stamp} well before the clear")
        dut._log.info(text + f", EV_MARKED at {stamp}")
    if outcomes != {0, 1}:
        problems.append(f"the sweep saw only the outcomes {sorted(outcomes)}")
    assert not problems, "; ".join(problems[:6])


@cocotb.test()
async def test_ecn_all_qps_marked(dut):
    """Review E1: all 16 QPs marked at interval 0 while QP 0 sends 4 KB responses.

    QPs 1 to 15 first complete one marked 64-byte READ each. While QP 0 reads 64 KB, they send
    eight marked copies each of that acknowledged READ, back to back (one every 784 ns on the
    wire). The copies are dropped without a response but still ask for CNPs, so CNPs would take
    the whole link without the snapshot rule. Every ACK is marked too. Responses stay in PSN
    order per QP, every READ completes, and at most 16 CNPs leave between two responses.
    """
    qps = tuple(range(16))
    env = await bring_up(dut, qps=qps)
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    for qp in qps:
        mark(env.peers[(0, qp)], seed=qp + 1)
    earlier = {}
    for qp in qps[1:]:
        earlier[qp] = await env.peers[(0, qp)].read(0x100 * qp, 64)
    await env.wait_idle()

    first = env.peers[(0, 0)]
    await first.read(0, 16 * MTU)
    await env.wait_until(lambda: first.responses, 200, "QP 0's first response")
    for _ in range(8):
        for qp in qps[1:]:
            env.peers[(0, qp)].requester.resend(earlier[qp])
    for qp in qps[1:]:
        env.flush(env.peers[(0, qp)])
    await env.wait_idle(timeout_us=3000)
    await env.run_for(20)

    dut._log.info(f"{checker.cnp_count()} CNPs for {checker.marked_count()} marked packets, "
                  f"at most {checker.most_between_responses} between two responses")
    assert checker.most_between_responses <= ecn.MAX_CNPS_BETWEEN_RESPONSES
    assert all(checker.cnp_count(qp) >= 1 for qp in qps), "a marked QP got no CNP"
    for qp in qps:
        assert env.peers[(0, qp)].requester.counters["reads_completed"] == 1
    assert await env.qp_register(0, 1, "QP_DUPLICATES") == 8
    await check_counts(env)


@cocotb.test()
async def test_ecn_marked_acks_long_read(dut):
    """Review E2: only the ACKs of one long READ are marked, and each is answered.

    One READ of 128 KB (32 packets, about 1.07 ms at line rate, the longest this short run
    affords) with an ACK every fourth response, so a marked ACK arrives every 134 us. At the
    default 50 us interval each of the eight ACKs gets its CNP. A CNP that becomes pending
    while a response is on the wire waits for the next response boundary, up to two frames,
    while the last one finds no response ready and leaves at once, so the last spacing is
    shorter than the others.
    """
    env = await bring_up(dut, qps=(0,), settings=QpSettings(ack_every=4))
    checker = watch(env)
    peer = env.peers[(0, 0)]
    mark(peer, reads=0.0, acks=1.0)
    await peer.read(0, 32 * MTU)
    await env.wait_idle(timeout_us=3000)
    await env.run_for(20)

    assert checker.marked_acks == 8 and checker.marked_reads[0] == 0
    assert checker.cnp_count(0) == 8, f"{checker.cnp_count(0)} CNPs for 8 marked ACKs"
    spacings = checker.spacings_us(0)
    dut._log.info(f"CNP spacings {[round(s, 1) for s in spacings]} us")
    assert min(spacings) > 50
    await check_counts(env)


@cocotb.test()
async def test_ecn_interval_one_spacing(dut):
    """Review E3: at interval 1 us, CNPs of one QP are more than 1 us apart.

    Four bursts of eight marked 64-byte READs (784 ns apart) on QP 0. Each EV_CNP_SENT must
    carry a pacing count above 1 (1,024 for the first), and consecutive stamps must be more
    than 50 cycles apart, less 16 cycles for the trace queue.
    """
    env = await bring_up(dut, qps=(0,))
    checker = watch(env, interval_us=1)
    peer = env.peers[(0, 0)]
    mark(peer, acks=0.0)
    await set_interval(env, 1)
    await arm_trace(env)
    for burst in range(4):
        for index in range(8):
            await peer.read(burst * 0x1000 + index * 0x100, 64)
        env.flush(peer)
        await env.wait_idle()
        await env.run_for(10)

    sent = await trace_events(env, rs.EV_CNP_SENT)
    infos = [event.info & 0x7FF for event in sent]
    dut._log.info(f"pacing counts {infos}, wire spacings "
                  f"{[round(s, 2) for s in checker.spacings_us(0)]} us")
    assert len(sent) == checker.cnp_count(0) >= 8
    assert infos[0] == 1024 and all(info > 1 for info in infos)
    assert all(event.info >> 11 == 0 for event in sent)
    gaps = [later.cycle - earlier.cycle for earlier, later in zip(sent, sent[1:])]
    assert min(gaps) > 50 - 16, f"EV_CNP_SENT stamps {min(gaps)} cycles apart"
    await check_counts(env)


@cocotb.test()
async def test_ecn_reset_clearing_pass(dut):
    """Review E4: a core reset in mid-traffic, then the clearing pass.

    The host port runs nothing before a sync, so the bench itself puts a read of QP 0's count on
    the bus in the first cycle after the reset, inside the 16-cycle pass. The other counts and the
    engine registers are then read through the host port behind a sync. Every read must return
    the cleared counts and the reset values. An event in the first cycle after the pass cannot be
    made at this level, because the reset also clears the port addresses and every QP enable.
    After the set-up is written again, the first marked READ is counted once and answered at
    interval 1,023, with the pacing count saturated (EV_CNP_SENT info 1,024).
    """
    qps = (0, 1, 2, 3)
    env = await bring_up(dut, qps=qps)
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    for qp in qps:
        peer = env.peers[(0, qp)]
        mark(peer, seed=qp + 1)
        await peer.read(0x1000 * qp, 2 * MTU)
    await env.wait_until(lambda: checker.cnp_count() >= 4, 200, "CNPs on every QP")
    assert await marked_reads(env, 0) >= 1

    env.tolerate_cut_frames()
    addresses = [reg.qp(0, qp, "QP_MARKED_READS") for qp in qps]
    addresses += [reg.engine(0, name) for name in ("MARKED_ACKS", "CNPS_SENT", "CNP_INTERVAL",
                                                   "ECN_CTRL")]
    addresses.append(reg.CYCLE_LO)
    count = arm_access(dut, addresses[0])
    await env.reset_domain("core")
    status, first, sent, answered = await access_result(dut, count, 50, "QP_MARKED_READS")
    released = int(dut.hooks.last_reset_cycle.value) + 1
    dut._log.info(f"QP_MARKED_READS of QP 0 on the bus in cycle {sent - released + 1} after the "
                  f"reset, answered {answered - sent} cycles later")
    assert sent == released and status == hp.STATUS_OK, \
        f"QP_MARKED_READS of QP 0: status {status} for a read in cycle {sent - released + 1}"

    env.host.resync()
    commands = [(hp.OP_SYNC, {})] + [(hp.OP_READ, {"address": address}) for address in addresses[1:]]
    replies = await env.host.transact(commands)
    assert all(status == hp.STATUS_OK for status, _ in replies), f"replies {replies}"
    values = [first] + [int.from_bytes(fields, "big") for _, fields in replies[1:]]
    dut._log.info(f"reads after the reset: {values}, the last at core cycle {values[-1]}")
    assert values[:-1] == [0, 0, 0, 0, 0, 0, 50, 1], f"after the core reset: {values[:-1]}"

    # set up again, with the counts and pacing from the pass
    env.forget_peers()
    env.cnp_checkers.clear()
    await env.settle(20)
    await env.configure_bridges()
    await env.configure_port(0, qps)
    await env.wait_links((0,))
    checker = watch(env, interval_us=1023)
    await set_interval(env, 1023)
    await arm_trace(env)
    peer = env.peers[(0, 0)]
    mark(peer, acks=0.0)
    await peer.read(0, 256)
    await env.wait_idle()
    await env.run_for(10)
    sent = await trace_events(env, rs.EV_CNP_SENT)
    assert checker.cnp_count(0) == 1 and [event.info for event in sent] == [1024]
    assert [await marked_reads(env, qp) for qp in qps] == [1, 0, 0, 0]
    await check_counts(env)
    mark_board_dirty()


@cocotb.test()
async def test_ecn_marked_read_ahead_nak(dut):
    """Review E5 and S3: the CNP of a marked READ ahead of the expected PSN and its NAK.

    With the QP idle the NAK is due in the decision cycle and leaves first. With four responses
    of an earlier READ still to be sent the NAK waits for them, and the CNP does not wait with it.
    """
    env = await bring_up(dut, qps=(0,))
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    peer = env.peers[(0, 0)]
    requester = peer.requester
    frames = env.phys[0].frames

    async def ahead_read(distance):
        mark(peer, acks=0.0)
        expected = requester.next_psn
        requester.read(requester.config.va_base + 0x40000, 64, psn=fr.psn_add(expected, distance))
        env.flush(peer)
        unmark(peer)
        return expected

    def order_after(start):
        kinds = []
        for frame in frames[start:]:
            packet = fr.parse(frame.data)
            if packet.opcode == fr.OP_CNP:
                kinds.append("CNP")
            elif packet.opcode == fr.OP_ACKNOWLEDGE:
                kinds.append(f"NAK {packet.psn}")
            else:
                kinds.append(f"response {packet.psn}")
        return kinds

    # idle QP
    await peer.read(0, MTU)
    await env.wait_idle()
    start = len(frames)
    expected = await ahead_read(5)
    await env.run_for(30)
    kinds = order_after(start)
    assert kinds == [f"NAK {expected}", "CNP"], f"idle QP: {kinds}"

    # responses ahead of the NAK
    await peer.read(0x10000, 5 * MTU)
    await env.wait_until(lambda: len(peer.responses) >= 1, 200, "the first response")
    start = len(frames)
    expected = await ahead_read(3)
    await env.wait_idle()
    await env.run_for(30)
    kinds = order_after(start)
    dut._log.info(f"with responses in flight: {kinds}")
    assert kinds.count("CNP") == 1 and f"NAK {expected}" in kinds
    assert kinds.index("CNP") < kinds.index(f"NAK {expected}"), \
        f"the CNP waited for its NAK: {kinds}"
    assert await marked_reads(env, 0) == 2
    await check_counts(env)


@cocotb.test()
async def test_ecn_cnp_received(dut):
    """CNPs sent to the port are counted in RX_CNPS and dropped, and nothing else changes.

    Three good CNPs (one of them marked CE), one with a bad iCRC and one for a QPN outside the
    port's 16. Then a READ completes as usual.
    """
    env = await bring_up(dut, qps=(0, 1))
    checker = watch(env)
    peer = env.peers[(0, 0)]
    await peer.read(0, MTU)
    await env.wait_idle()

    port_names = ["RX_FRAMES", "RX_FCS_ERRORS", "RX_NOT_MINE", "RX_BAD_HEADER", "RX_BAD_OPCODE",
                  "RX_BAD_QPN", "RX_ICRC_ERRORS", "RX_READS", "RX_ACKS", "RX_CNPS", "TX_FRAMES"]
    qp_names = ["QP_STATE", "QP_EXPECTED_PSN", "QP_ACKED_PSN", "QP_NEXT_PSN", "QP_HIGHEST_PSN",
                "QP_MSN", "QP_TRANSMIT_PSN", "QP_RESPONSES", "QP_MARKED_READS"]

    async def snapshot():
        values = await env.host.read_many([reg.port(0, name) for name in port_names])
        state = dict(zip(port_names, values))
        for qp in (0, 1):
            values = await env.host.read_many([reg.qp(0, qp, name) for name in qp_names])
            state.update({f"{name} {qp}": value for name, value in zip(qp_names, values)})
        for name in ("MARKED_ACKS", "CNPS_SENT"):
            state[name] = await engine_value(env, name)
        return state

    before = await snapshot()
    sent_before = len(env.phys[0].frames)
    cnp = fr.cnp_packet(qpn_base(0) | 1, port_mac(0), peer_mac(0), peer_ip(0), port_ip(0),
                        udp_src=0xD000)
    env.phys[0].send(cnp.build())
    env.phys[0].send(fr.mark_ce(cnp.copy(ip_id=1, dest_qpn=qpn_base(0)).build()))
    env.phys[0].send(cnp.copy(ip_id=2, dest_qpn=qpn_base(0) | 15).build())
    env.phys[0].send(cnp.copy(ip_id=3).build(corrupt_icrc=True))
    env.phys[0].send(cnp.copy(ip_id=4, dest_qpn=qpn_base(1)).build())
    await env.run_for(20)
    assert len(env.phys[0].frames) == sent_before, "the port answered a CNP"
    after = await snapshot()

    expected = dict(before)
    expected["RX_FRAMES"] += 5
    expected["RX_CNPS"] += 3
    expected["RX_ICRC_ERRORS"] += 1
    expected["RX_BAD_QPN"] += 1
    changed = {name: (before[name], after[name]) for name in after
               if after[name] != expected[name]}
    assert not changed, f"registers (before, after): {changed}"
    assert checker.cnp_count() == 0
    await peer.read(0x4000, MTU)
    await env.wait_idle()


# link and special cases

@cocotb.test()
async def test_ecn_link_loss_pending(dut):
    """Link loss with CNPs pending, then the return.

    QP 0 streams 4 KB responses, so CNPs granted between two response boundaries wait for the
    next one. Eight QPs then send one marked READ each at interval 1,023, and the link drops
    2 us after the last of them has arrived. The CNPs accepted before the loss are read from
    the trace; the rest were pending and must be discarded, so no CNP leaves after the return
    until a new marked packet arrives. The counts survive the loss, and so do the pacing
    counts: after the return a new marked READ gets a CNP only on the QPs whose first CNP was
    discarded.
    """
    qps = tuple(range(9))
    env = await bring_up(dut, qps=qps, settings=QpSettings(ack_every=4), timeout_us=400)
    checker = watch(env, interval_us=1023)
    await set_interval(env, 1023)
    marked_qps = qps[1:]
    await arm_trace(env)
    first = env.peers[(0, 0)]
    await first.read(0, 12 * MTU)
    await env.wait_until(lambda: len(first.responses) >= 2, 300, "QP 0's responses")

    for qp in marked_qps:
        peer = env.peers[(0, qp)]
        mark(peer, acks=0.0)
        await peer.read(0x1000, 64)
        env.flush(peer)
        unmark(peer)
    await env.wait_until(lambda: checker.marked_count() == len(marked_qps), 50,
                         "the marked READs")
    await Timer(2, unit="us")
    env.tolerate_cut_frames()
    env.phys[0].set_link(False)
    await env.run_for(30)
    env.phys[0].set_link(True)
    checker.link_returned(now_ns())
    await env.wait_links((0,))
    await env.run_for(40)

    # well inside the 1,023 us interval of the CNPs accepted before the loss
    accepted = {event.qp for event in await trace_events(env, rs.EV_CNP_SENT)}
    dut._log.info(f"CNPs accepted before the loss for QPs {sorted(accepted)}")
    assert await engine_value(env, "CNPS_SENT") == len(accepted)
    assert accepted < set(marked_qps), "no CNP was pending at the loss, the test shows nothing"
    assert [await marked_reads(env, qp) for qp in marked_qps] == [1] * len(marked_qps)

    wire = {qp: checker.cnp_count(qp) for qp in marked_qps}
    for qp in marked_qps:
        peer = env.peers[(0, qp)]
        mark(peer, acks=0.0)
        await peer.read(0x2000, 64)
        env.flush(peer)
    await env.wait_idle(timeout_us=3000)
    await env.run_for(20)
    answered = {qp for qp in marked_qps if checker.cnp_count(qp) > wire[qp]}
    discarded = set(marked_qps) - accepted
    assert answered == discarded, \
        f"CNPs after the return for QPs {sorted(answered)}, expected {sorted(discarded)}"


@cocotb.test()
async def test_ecn_marked_duplicate_replay(dut):
    """A marked duplicate READ during a replay is counted and answered, and the replay goes on.

    A lost response makes the requester NAK, and while the engine replays, a marked copy of the
    READ is sent. Whatever the request check decides for it, QP_MARKED_READS counts it and one
    CNP answers it, and every response still arrives in PSN order.
    """
    env = await bring_up(dut, qps=(0,))
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    peer = env.peers[(0, 0)]
    requester = peer.requester
    requester.faults.drop_response_psns.add(1)
    operation = await peer.read(0, 6 * MTU)
    await env.wait_until(lambda: requester.counters["naks_sent"] >= 1, 300, "the requester's NAK")
    await env.wait_until(lambda: 1 in peer.responses, 300, "the replayed response 1")
    mark(peer, acks=0.0)
    requester.read(requester.config.va_base + 2 * MTU, 4 * MTU, psn=2)
    env.flush(peer)
    unmark(peer)
    await env.wait_idle()
    await env.run_for(30)

    assert operation.done and requester.counters["reads_completed"] == 1
    assert checker.marked_reads[0] == 1 and checker.cnp_count(0) == 1
    assert await marked_reads(env, 0) == 1
    await check_counts(env)


# review findings

@cocotb.test()
async def test_ecn_cnp_not_held_behind_nak(dut):
    """Review S3: a CNP granted with a NAK that waits for t does not wait with it.

    R1 reads 1 MB from PSN 1000 (256 responses, 8.6 ms at line rate). After ten responses R2,
    four packets at 1256, is lost on the way, and a marked R3 at 1260 arrives. Its sequence
    error NAK for 1256 is due only when R1's last response has left, but its CNP must reach the
    wire within the worst-case CNP delay of the specification after R3's last byte, while the
    NAK still waits. Then the NAK follows R1 and the requester recovers as usual.
    """
    env = await bring_up(dut, qps=(0,), settings=QpSettings(start_psn=1000))
    checker = watch(env)
    peer = env.peers[(0, 0)]
    requester = peer.requester
    frames = env.phys[0].frames
    await peer.read(0, 256 * MTU)
    await env.wait_until(lambda: len(peer.responses) >= 10, 1000, "R1's first responses")

    requester.faults.drop_requests = 1
    await peer.read(0x40000, 4 * MTU)
    mark(peer, acks=0.0)
    await peer.read(0x80000, 64)
    unmark(peer)
    env.flush(peer)
    await env.wait_until(lambda: checker.marked_count(0) == 1, 50, "the marked R3 at the port")
    arrival = checker.marked[0][0].arrival_ns

    # CNP within the bound
    bound = ecn.CNP_DELAY_BOUND_NS
    while checker.cnp_count(0) == 0 and now_ns() < arrival + bound + 5_000:
        env.check()
        await Timer(1, unit="us")
    naks = [frame for frame in frames if fr.parse(frame.data).opcode == fr.OP_ACKNOWLEDGE]
    assert checker.cnp_count(0) == 1, \
        f"no CNP within {bound / 1000:.0f} us of R3, {len(naks)} NAKs sent so far"
    delay = checker.sent[0][0].first_ns - arrival
    transmit = await env.qp_register(0, 0, "QP_TRANSMIT_PSN")
    dut._log.info(f"CNP {delay / 1000:.2f} us after R3 (bound {bound / 1000:.0f} us), "
                  f"t = {transmit} at that time")
    assert delay <= bound, f"CNP {delay / 1000:.2f} us after R3, bound {bound / 1000:.0f} us"
    assert not naks and fr.psn_diff(1256, transmit) > 200, f"t = {transmit} at the CNP"

    # NAK after R1, then recovery
    await env.wait_idle(timeout_us=12_000)
    await env.run_for(20)
    order = []
    for frame in frames:
        packet = fr.parse(frame.data)
        if packet.opcode == fr.OP_CNP:
            order.append(("CNP", frame.first_ps))
        elif packet.opcode == fr.OP_ACKNOWLEDGE:
            order.append((f"NAK {packet.psn}", frame.first_ps))
        elif packet.psn in (1255, 1256):
            order.append((f"response {packet.psn}", frame.first_ps))
    names = [name for name, _ in order]
    dut._log.info(f"order {names}")
    assert names[:4] == ["CNP", "response 1255", "NAK 1256", "response 1256"], names
    gap_ms = (order[2][1] - order[0][1]) / 1e9
    assert gap_ms > 5, f"NAK only {gap_ms:.2f} ms after the CNP"
    assert requester.counters["reads_completed"] == 3
    await check_counts(env)


@cocotb.test()
async def test_ecn_marked_counts_wrap(dut):
    """QP_MARKED_READS and MARKED_ACKS wrap from 2^32 - 1 to 0.

    Reaching the limit by traffic takes 2^32 marked packets, about 56 minutes of minimum READs
    at line rate. The testbench therefore deposits 2^32 - 2 into QP 0's word of the count RAM
    and into the MARKED_ACKS register, and reads both back before the traffic starts. Three
    marked READs, each answered by one response and one marked ACK, take the counts to
    2^32 - 1, 0 and 1.
    """
    env = await bring_up(dut, qps=(0,))
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    ecn_unit = engine_unit(env).ecn
    start = COUNT_LIMIT - 1
    await preload(env, ecn_unit.count_memory.g_unchecked.memory[0], start,
                  reg.qp(0, 0, "QP_MARKED_READS"))
    await preload(env, ecn_unit.marked_acks, start, reg.engine(0, "MARKED_ACKS"))
    checker.marked_reads[0] = start
    checker.marked_acks = start

    peer = env.peers[(0, 0)]
    mark(peer)
    seen = []
    for index in range(3):
        await peer.read(index * 0x1000, 256)
        await env.wait_idle()
        await env.run_for(10)
        seen.append((await marked_reads(env, 0), await engine_value(env, "MARKED_ACKS")))
    dut._log.info(f"counts after each READ: {[(hex(a), hex(b)) for a, b in seen]}")
    assert seen == [(COUNT_LIMIT, COUNT_LIMIT), (0, 0), (1, 1)], seen
    assert checker.cnp_count(0) == 6
    await check_counts(env)


@cocotb.test()
async def test_ecn_cnp_counts_limit(dut):
    """RX_CNPS and CNPS_SENT saturate at 2^32 - 1, and a clearing write starts them again.

    Both are ordinary counters, unlike the two counts of marked packets. Reaching the limit by
    traffic takes 2^32 CNPs, about 56 minutes at line rate, so the testbench deposits 2^32 - 2
    into the parser's counter RAM word of RX_CNPS and into the CNPS_SENT register and reads
    both back. Three CNPs received and three sent must leave both at 2^32 - 1. After a clear
    one more of each must read 1.
    """
    env = await bring_up(dut, qps=(0,))
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    start = COUNT_LIMIT - 1
    await preload(env, parser_unit(env).counter_ram.g_old_data.memory[RX_CNPS_WORD], start,
                  reg.port(0, "RX_CNPS"))
    await preload(env, engine_unit(env).ecn.cnps_sent, start, reg.engine(0, "CNPS_SENT"))

    peer = env.peers[(0, 0)]
    mark(peer, acks=0.0)
    received = fr.cnp_packet(qpn_base(0), port_mac(0), peer_mac(0), peer_ip(0), port_ip(0))
    identification = 0

    async def one_round():
        nonlocal identification
        env.phys[0].send(received.copy(ip_id=identification).build())
        identification += 1
        await peer.read(identification * 0x1000, 64)
        await env.wait_idle()
        await env.run_for(10)
        return (await env.host.read(reg.port(0, "RX_CNPS")),
                await engine_value(env, "CNPS_SENT"))

    seen = [await one_round() for _ in range(3)]
    await env.host.write_many([(reg.port(0, "RX_CNPS"), 0), (reg.engine(0, "CNPS_SENT"), 0)])
    cleared = (await env.host.read(reg.port(0, "RX_CNPS")), await engine_value(env, "CNPS_SENT"))
    seen.append(await one_round())
    dut._log.info(f"RX_CNPS and CNPS_SENT {[(hex(a), hex(b)) for a, b in seen]}, "
                  f"{cleared} after the clear")
    assert seen[:3] == [(COUNT_LIMIT, COUNT_LIMIT)] * 3, seen
    assert cleared == (0, 0) and seen[3] == (1, 1), (cleared, seen[3])
    assert checker.cnp_count(0) == 4


@cocotb.test()
async def test_ecn_pacing_across_link_loss(dut):
    """Pacing counts keep counting through a link loss and its return.

    At interval 100 us QP 0 gets a CNP at time 0, and the link is lost from about 20 us to
    60 us. A marked READ at 75 us is counted without a CNP, so the loss neither saturated nor
    lost the pacing count. One at 125 us gets a CNP whose pacing count (EV_CNP_SENT) is above
    100, so the sweep went on during the loss and the count was not restarted.
    """
    env = await bring_up(dut, qps=(0,))
    checker = watch(env, interval_us=100)
    await set_interval(env, 100)
    await arm_trace(env)
    peer = env.peers[(0, 0)]
    mark(peer, acks=0.0)
    await peer.read(0, 64)
    await env.wait_until(lambda: checker.cnp_count(0) >= 1, 50, "the first CNP")
    first = checker.sent[0][0].first_ns
    await env.wait_idle()

    async def until(offset_us):
        wait = round(first + offset_us * 1000 - now_ns())
        assert wait > 0, f"the test fell behind its schedule at {offset_us} us"
        await Timer(wait, unit="ns")

    # loss and return
    await until(20)
    env.tolerate_cut_frames()
    env.phys[0].set_link(False)
    await Timer(20, unit="us")
    assert (await env.host.read(reg.port(0, "LINK_STATUS"))) & 1 == 0, "the link stayed usable"
    await until(60)
    env.phys[0].set_link(True)
    checker.link_returned(now_ns())
    await env.wait_links((0,))

    # marked READs at 75 and 125 us
    await until(75)
    await peer.read(0x1000, 64)
    env.flush(peer)
    await until(110)
    assert checker.cnp_count(0) == 1, "a CNP 75 us after the previous one at interval 100 us"
    await until(125)
    await peer.read(0x2000, 64)
    env.flush(peer)
    await env.wait_until(lambda: checker.cnp_count(0) >= 2, 30, "the CNP of the READ at 125 us")
    await env.wait_idle()
    await env.run_for(10)

    counts = [event.info & 0x7FF for event in await trace_events(env, rs.EV_CNP_SENT)]
    dut._log.info(f"pacing counts at the CNPs {counts}, wire spacing "
                  f"{checker.spacings_us(0)} us")
    assert len(counts) == 2 and counts[0] == 1024 and 100 < counts[1] <= 130, counts
    assert checker.marked_reads[0] == 3
    await check_counts(env)


@cocotb.test()
async def test_ecn_counts_in_error_state(dut):
    """A QP in the error state still counts its marked packets and is granted CNPs.

    QP 1 is sent into the error state by a READ past the end of its region (remote access error
    NAK). Then three marked READs and two marked ACKs reach it, 10 us apart at interval 0. Each is
    counted and answered by a CNP, nothing else is sent for them, and the QP stays in error.
    """
    env = await bring_up(dut, qps=(0, 1))
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    peer = env.peers[(0, 1)]
    requester = peer.requester
    await peer.read(REGION_BYTES - 64, 128, expect_nak=fr.SYNDROME_NAK_REMOTE_ACCESS)
    await env.wait_until(lambda: requester.error, 100, "the remote access error NAK")
    assert await env.qp_state(0, 1) == reg.QP_ERROR
    frames_before = len(env.phys[0].frames)

    mark(peer)
    base = requester.next_psn
    for index in range(3):
        requester.read(requester.config.va_base + index * 0x100, 64, psn=fr.psn_add(base, index + 1))
        env.flush(peer)
        await env.run_for(10)
    for index in range(2):
        requester.send_ack(fr.psn_add(base, -1 - index))
        env.flush(peer)
        await env.run_for(10)
    await env.run_for(10)

    sent = [fr.parse(frame.data) for frame in env.phys[0].frames[frames_before:]]
    kinds = [packet.name() for packet in sent]
    assert all(packet.opcode == fr.OP_CNP for packet in sent), f"frames sent: {kinds}"
    assert checker.cnp_count(1) == 5, f"{checker.cnp_count(1)} CNPs for 5 marked packets"
    assert await marked_reads(env, 1) == 3
    assert await engine_value(env, "MARKED_ACKS") == 2
    assert await env.qp_state(0, 1) == reg.QP_ERROR
    await check_counts(env)


@cocotb.test()
async def test_ecn_clear_meets_increment_event(dut):
    """Review E4, event side: a clear of QP_MARKED_READS that reaches the engine while the
    operation of a marked READ is between its count read and its commit.

    Each trial raises the count with two marked READs, then sends a clearing write and one more
    marked READ at a delay that is swept across the write, first by 500 ns and then by one core
    cycle. The engine's operation steps are sampled every core cycle. A clear that arrives
    during the READ's operation must wait for it and commit after the increment, leaving 0
    (interface description, Where requests meet). A clear that commits first leaves 1. At least
    one trial must land the clear inside the READ's operation.
    """
    env = await bring_up(dut, qps=(0,))
    watch(env, interval_us=0)
    peer = env.peers[(0, 0)]
    mark(peer, acks=0.0)
    await set_interval(env, 1023)
    engine = engine_unit(env)
    clock = dut.core_clock_seen
    trials = []

    async def sample(record, stop):
        cycle = 0
        while not stop:
            await RisingEdge(clock)
            cycle += 1
            if int(engine.step.value) == STEP_LOAD and int(engine.kind.value) == KIND_EVENT:
                record.setdefault("load", cycle)
            if int(engine.reg_valid.value):
                record.setdefault("arrival", cycle)
            if int(engine.ecn.mark_valid.value):
                record.setdefault("increment", cycle)
            if int(engine.ecn.count_clear.value):
                record.setdefault("clear", cycle)

    async def trial(delay_ns, index):
        frames = await held_marked_read(env, peer, index)
        record, stop = {}, []
        sampler = cocotb.start_soon(sample(record, stop))
        write = env.host.write(reg.qp(0, 0, "QP_MARKED_READS"), 0)
        if delay_ns <= 0:
            for frame in frames:
                env.phys[0].send(frame)
            if delay_ns:
                await Timer(-delay_ns, unit="ns")
            await write
        else:
            sender = cocotb.start_soon(send_after(env, frames, delay_ns))
            await write
            await sender
        await env.wait_idle()
        stop.append(True)
        await sampler
        record["delay"] = delay_ns
        record["count"] = await marked_reads(env, 0)
        trials.append(record)

    def landed(record):
        return "load" in record and record["load"] <= record.get("arrival", -1) \
            < record.get("increment", -1)

    for delay in range(-1000, 2001, 500):
        await trial(delay, len(trials))
    cleared = [record["delay"] for record in trials if record["count"] == 0]
    kept = [record["delay"] for record in trials if record["count"] == 1]
    if cleared and kept and max(cleared) < min(kept):
        for delay in range(max(cleared) + 20, min(kept), 20):
            await trial(delay, len(trials))
            if sum(map(landed, trials)) >= 3:
                break

    problems = []
    for record in trials:
        missing = [name for name in ("load", "arrival", "increment", "clear") if name not in record]
        text = (f"delay {record['delay']} ns: count {record['count']}, cycles "
                f"{ {name: record.get(name) for name in ('load', 'arrival', 'increment', 'clear')} }")
        dut._log.info(text + (", landed" if landed(record) else ""))
        if missing:
            problems.append(text + f", not seen: {missing}")
            continue
        expected = 0 if record["clear"] > record["increment"] else 1
        if record["count"] != expected:
            problems.append(text + f", expected count {expected}")
        if landed(record) and record["clear"] < record["increment"]:
            problems.append(text + ", the clear did not wait for the READ's operation")
    if not any(map(landed, trials)):
        problems.append("no trial landed the clear inside the READ's operation")
    assert not problems, "; ".join(problems[:6])


@cocotb.test()
async def test_ecn_sixteen_cnps_between_responses(dut):
    """Review E1 at the top level: 16 CNPs between two responses at interval 0.

    Every QP first completes one 64-byte READ, and QP 0 then reads 64 KB. Right after the
    packetizer takes the descriptor of QP 0's fourth response, all 16 QPs send a marked copy of
    their completed READ, 784 ns apart, which the engine drops but counts. All 16 are decided
    before the fifth response descriptor is taken, so that boundary's snapshot holds all 16. The
    16 CNPs must leave lowest QP first between the fifth and the sixth response, and never more
    than 16 between two responses.
    """
    qps = tuple(range(16))
    env = await bring_up(dut, qps=qps)
    checker = watch(env, interval_us=0)
    await set_interval(env, 0)
    earlier = {}
    for qp in qps:
        earlier[qp] = await env.peers[(0, qp)].read(0x100 * qp, 64)
    await env.wait_idle()

    first = env.peers[(0, 0)]
    start_psn = first.requester.next_psn
    await first.read(0x10000, 16 * MTU)
    env.flush(first)
    for _ in range(4):
        await RisingEdge(engine_unit(env).ecn.response_accepted)
    for qp in qps:
        peer = env.peers[(0, qp)]
        mark(peer, acks=0.0)
        peer.requester.resend(earlier[qp])
        unmark(peer)
        env.flush(peer)
    await env.wait_idle(timeout_us=3000)
    await env.run_for(20)

    items = []
    for frame in env.phys[0].frames:
        packet = fr.parse(frame.data)
        if packet.opcode == fr.OP_CNP:
            items.append(("CNP", packet.dest_qpn & 0xF))
        elif packet.opcode in fr.READ_RESPONSES:
            items.append(("response", packet.psn))
    runs, run = [], []
    for kind, value in items + [("end", 0)]:
        if kind == "CNP":
            run.append(value)
        elif run:
            runs.append(run)
            run = []
    delays = []
    for qp in qps:
        sent = checker.sent[qp]
        marked = checker.marked[qp]
        if sent and marked:
            delays.append(sent[0].first_ns - marked[0].arrival_ns)
    dut._log.info(f"CNP runs between frames {runs}, longest delay "
                  f"{max(delays) / 1000:.1f} us")
    assert runs == [list(qps)], f"CNP runs {runs}"
    position = items.index(("CNP", 0))
    around = (items[position - 1], items[position + 16])
    expected = (("response", fr.psn_add(start_psn, 4)), ("response", fr.psn_add(start_psn, 5)))
    assert around == expected, f"the CNPs left between {around}, expected {expected}"
    assert checker.most_between_responses == 16
    assert max(delays) <= ecn.CNP_DELAY_BOUND_NS
    assert await env.qp_register(0, 1, "QP_DUPLICATES") == 1
    await check_counts(env)
