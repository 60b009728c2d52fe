"""Directed top-level tests of rdma_top against the reference requester and host."""

import cocotb
from cocotb.triggers import FallingEdge, Timer

import registers as reg
from board import TestbenchError, now_ps
from env import QpSettings, bring_up, host_base, mark_board_dirty
from esino_lab import protocol as hp
from rates import line_rate_mbps, rate_mbps
from refmodel import frames as fr

MTU = 4096
ALL_PORTS = (0, 1, 2, 3)


# helpers

class Psns(list):
    """A PSN list that prints whole in an assertion message."""

    def __repr__(self):
        return "[" + ", ".join(str(psn) for psn in self) + "]"


async def responses(env, peer, count, timeout_us=400.0):
    await env.wait_until(lambda: len(peer.responses) >= count, timeout_us,
                         f"{count} responses on port {peer.port} QP {peer.qp}")
    return Psns(peer.take_responses())


async def next_acknowledge(env, peer, timeout_us=400.0):
    await env.wait_until(lambda: peer.acknowledges, timeout_us,
                         f"an Acknowledge on port {peer.port} QP {peer.qp}")
    return peer.acknowledges.pop(0)


async def first_commands_after_reset(env):
    """An ID read whose start code is the first byte after a reset is refused, and the same read
    behind a sync runs."""
    replies = await env.host.transact([(hp.OP_READ, {"address": reg.ID}), (hp.OP_SYNC, {}),
                                  (hp.OP_READ, {"address": reg.ID})])
    expected = [(hp.STATUS_NOT_SYNCHRONIZED, b""), (hp.STATUS_OK, b""),
                (hp.STATUS_OK, reg.ID_VALUE.to_bytes(4, "big"))]
    assert replies == expected, f"replies {replies}, expected {expected}"


async def expect_silence(env, port, time_us):
    count = len(env.phys[port].frames)
    await env.run_for(time_us)
    extra = len(env.phys[port].frames) - count
    if extra:
        raise TestbenchError(f"port {port}: {extra} frames during {time_us} us of expected silence")


async def traffic(env, ports, qps=(0,), reads=3, length=3 * MTU + 100, unaligned=True):
    """READs on every listed port and QP, each at its own offset."""
    for port in ports:
        for qp in qps:
            peer = env.peers[(port, qp)]
            for index in range(reads):
                offset = index * (length + MTU) + (0x1003 if unaligned else 0)
                await peer.read(offset, length)


async def counter(env, address):
    return await env.host.read(address)


# reads

@cocotb.test()
async def test_read_single(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    await peer.read(0, MTU)
    await env.wait_idle()
    assert peer.requester.counters["reads_completed"] == 1


@cocotb.test()
async def test_read_multi_packet(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    await peer.read(0x2000, 3 * MTU + 100)
    await peer.read(0x9000, 2 * MTU)
    await env.wait_idle()
    assert peer.requester.counters["responses_accepted"] == 6


@cocotb.test()
async def test_read_unaligned_nine_reads(dut):
    """Review finding 2: packets at 0x1003 touch nine 512-byte blocks and 513 beats."""
    env = await bring_up(dut, bridge={"split": 64, "latency": 50, "order": "lfsr", "seed": 7})
    peer = env.peers[(0, 0)]
    await peer.read(0x1003, 2 * MTU)
    await peer.read(0x5FF9, MTU + 13)
    await env.wait_idle()
    assert peer.requester.counters["responses_accepted"] == 4


@cocotb.test()
async def test_read_zero_length(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    await peer.read(0x100, 0)
    await peer.read(0x100, 5)
    await env.wait_idle()


@cocotb.test()
async def test_qps_interleaved(dut):
    env = await bring_up(dut, qps=(0, 1, 2, 3))
    await traffic(env, (0,), qps=(0, 1, 2, 3), reads=2, length=2 * MTU + 7)
    await env.wait_idle()


@cocotb.test()
async def test_four_ports_line_rate(dut):
    """Review finding 9: four ports at once, both channels filling one slot each cycle."""
    env = await bring_up(dut, ports=ALL_PORTS, settings=QpSettings(ack_every=4),
                         bridge={"split": 256, "latency": 250})
    packets = 12
    for port in ALL_PORTS:
        for index in range(packets):
            await env.peers[(port, 0)].read(index * MTU, MTU)
    await env.wait_idle(timeout_us=3000)
    target = 0.97 * line_rate_mbps(packets - 2)
    for port in ALL_PORTS:
        frames = [f for f in env.phys[port].frames if f.data[42] in fr.READ_RESPONSES]
        rate = rate_mbps(frames[2:])
        dut._log.info(f"port {port}: {rate:.1f} Mb/s over packets 3 to {packets}")
        assert rate >= target, f"port {port}: {rate:.1f} Mb/s, below {target:.1f}"


@cocotb.test()
async def test_bridge_settings(dut):
    """Review finding 5: every completion field, split at 64, 128 and 256 bytes, both orders."""
    env = await bring_up(dut, ports=(0, 1))
    settings = [dict(split=64, latency=0, order="arrival"),
                dict(split=128, latency=100, order="lfsr", seed=0x1234),
                dict(split=256, latency=30, order="lfsr", seed=0xBEEF)]
    for index, bridge in enumerate(settings):
        await env.configure_bridges(**bridge)
        await traffic(env, (0, 1), reads=2, length=2 * MTU + 513)
        await env.wait_idle()


# duplicates

@cocotb.test()
async def test_duplicate_restart(dut):
    """Second review rule 4: acked < q < next-to-transmit restarts from q."""
    env = await bring_up(dut, settings=QpSettings(auto_ack=False))
    peer = env.peers[(0, 0)]
    await peer.read(0, 4 * MTU)
    assert await responses(env, peer, 4) == [0, 1, 2, 3]
    peer.requester.send_ack(0)
    env.flush(peer)
    await Timer(5, unit="us")
    peer.requester.read(peer.requester.config.va_base + 2 * MTU, 2 * MTU, psn=2)
    env.flush(peer)
    assert await responses(env, peer, 2) == [2, 3]
    peer.requester.send_ack(3)
    env.flush(peer)
    await expect_silence(env, 0, 20)
    assert await env.qp_state(0, 0) == reg.QP_READY


@cocotb.test()
async def test_duplicate_second_reissue(dut):
    """Second review rule 4: q at or past next-to-transmit is ignored, its response is coming."""
    env = await bring_up(dut, settings=QpSettings(window=1, auto_ack=False))
    peer = env.peers[(0, 0)]
    await peer.read(0, 4 * MTU)
    assert await responses(env, peer, 1) == [0]
    peer.requester.read(peer.requester.config.va_base + 2 * MTU, 2 * MTU, psn=2)
    env.flush(peer)
    await expect_silence(env, 0, 10)
    for psn in range(3):
        peer.requester.send_ack(psn)
        env.flush(peer)
        assert await responses(env, peer, 1) == [psn + 1]
    peer.requester.send_ack(3)
    env.flush(peer)
    await expect_silence(env, 0, 20)
    assert await env.qp_register(0, 0, "QP_DUPLICATES") == 0


@cocotb.test()
async def test_duplicate_behind_acked(dut):
    """Review finding 7: a late copy of an acknowledged READ is dropped and counted."""
    env = await bring_up(dut, settings=QpSettings(window=16))
    peer = env.peers[(0, 0)]
    await peer.read(0, 4 * MTU)
    await env.wait_idle()
    await Timer(5, unit="us")
    peer.requester.read(peer.requester.config.va_base, 4 * MTU, psn=0)
    env.flush(peer)
    await expect_silence(env, 0, 20)
    assert await env.qp_register(0, 0, "QP_DUPLICATES") == 1
    assert await env.qp_state(0, 0) == reg.QP_READY
    await peer.read(0x8000, MTU)
    await env.wait_idle()


# requests the engine must refuse

@cocotb.test()
async def test_request_ahead_nak(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    peer.requester.read(peer.requester.config.va_base, MTU, psn=5)
    peer.requester.read(peer.requester.config.va_base, MTU, psn=6)
    env.flush(peer)
    nak = await next_acknowledge(env, peer)
    assert (nak.psn, nak.syndrome) == (0, fr.SYNDROME_NAK_SEQUENCE), nak.summary()
    await expect_silence(env, 0, 20)
    await peer.read(0, MTU)
    await env.wait_idle()


@cocotb.test()
async def test_bad_rkey(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    peer.requester.config.rkey ^= 0x55
    await peer.read(0, MTU, expect_nak=fr.SYNDROME_NAK_REMOTE_ACCESS)
    await env.wait_until(lambda: peer.requester.error, 200, "the remote access error NAK")
    await Timer(5, unit="us")
    assert await env.qp_state(0, 0) == reg.QP_ERROR


@cocotb.test()
async def test_bad_range(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    await peer.read((1 << 20) - MTU, 2 * MTU, expect_nak=fr.SYNDROME_NAK_REMOTE_ACCESS)
    await env.wait_until(lambda: peer.requester.error, 200, "the remote access error NAK")
    await Timer(5, unit="us")
    assert await env.qp_state(0, 0) == reg.QP_ERROR


@cocotb.test()
async def test_fatal_nak_error_state(dut):
    """Second review rule 3: a fatal NAK follows every earlier response, then the QP errs."""
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    await peer.read(0, 3 * MTU)
    peer.requester.config.rkey ^= 1
    await peer.read(0x10000, MTU, expect_nak=fr.SYNDROME_NAK_REMOTE_ACCESS)
    await env.wait_until(lambda: peer.requester.error, 300, "the remote access error NAK")
    assert peer.requester.counters["responses_accepted"] == 3
    assert await env.qp_state(0, 0) == reg.QP_ERROR
    await env.host.write(reg.qp(0, 0, "QP_CTRL"), reg.qp_ctrl(True, 32, clear_error=True))
    assert await env.qp_state(0, 0) == reg.QP_READY


@cocotb.test()
async def test_ninth_read_implicit_ack(dut):
    """Review finding 1 and second review rule 6: the ninth READ retires a fully sent oldest."""
    env = await bring_up(dut, settings=QpSettings(auto_ack=False), timeout_us=1000)
    peer = env.peers[(0, 0)]
    peer.requester.config.max_reads = 9
    for index in range(8):
        await peer.read(index * MTU, MTU)
    assert await responses(env, peer, 8) == list(range(8))
    await peer.read(8 * MTU, MTU)
    assert await responses(env, peer, 1) == [8]
    assert not peer.acknowledges
    assert await env.qp_register(0, 0, "QP_ACKED_PSN") == 0
    assert await env.qp_state(0, 0) == reg.QP_READY


@cocotb.test()
async def test_ninth_read_invalid_request(dut):
    """Second review rule 6: with the oldest record still being sent, the ninth READ is refused."""
    env = await bring_up(dut, settings=QpSettings(window=1))
    peer = env.peers[(0, 0)]
    peer.requester.config.max_reads = 9
    await peer.read(0, 4 * MTU)
    for index in range(7):
        await peer.read((4 + index) * MTU, MTU)
    await peer.read(11 * MTU, MTU, expect_nak=fr.SYNDROME_NAK_INVALID_REQUEST)
    await env.wait_until(lambda: peer.requester.error, 1000, "the invalid request NAK")
    assert peer.requester.counters["responses_accepted"] == 11
    assert await env.qp_state(0, 0) == reg.QP_ERROR


# acknowledgments, window and replay

@cocotb.test()
async def test_window_one(dut):
    """Review finding 4: window 1 sends one packet per ACK instead of none."""
    env = await bring_up(dut, settings=QpSettings(window=1))
    await env.peers[(0, 0)].read(0, 4 * MTU)
    await env.wait_idle()


@cocotb.test()
async def test_window_limit(dut):
    env = await bring_up(dut, settings=QpSettings(window=4, auto_ack=False))
    peer = env.peers[(0, 0)]
    await peer.read(0, 8 * MTU)
    assert await responses(env, peer, 4) == [0, 1, 2, 3]
    await expect_silence(env, 0, 30)
    peer.requester.send_ack(1)
    env.flush(peer)
    assert await responses(env, peer, 2) == [4, 5]
    await expect_silence(env, 0, 30)
    peer.requester.send_ack(5)
    env.flush(peer)
    assert await responses(env, peer, 2) == [6, 7]


@cocotb.test()
async def test_ack_cumulative(dut):
    env = await bring_up(dut, settings=QpSettings(ack_every=5))
    peer = env.peers[(0, 0)]
    for index in range(4):
        await peer.read(index * 3 * MTU, 3 * MTU)
    await env.wait_idle()
    assert await env.qp_register(0, 0, "QP_ACKED_PSN") == 11


@cocotb.test()
async def test_ack_crossing_replay(dut):
    """Review finding 3: an ACK that crosses a timeout replay moves next past the replay."""
    env = await bring_up(dut, settings=QpSettings(auto_ack=False), timeout_us=300)
    peer = env.peers[(0, 0)]
    await peer.read(0, 4 * MTU)
    assert await responses(env, peer, 4) == [0, 1, 2, 3]
    assert await responses(env, peer, 1, timeout_us=700) == [0]
    peer.requester.send_ack(3)
    env.flush(peer)
    await env.run_for(60)
    peer.take_responses()
    assert await env.qp_register(0, 0, "QP_ACKED_PSN") == 3
    assert await env.qp_register(0, 0, "QP_NEXT_PSN") == 4
    assert await env.qp_state(0, 0) == reg.QP_READY
    peer.requester.config.auto_ack = True
    await peer.read(0x10000, MTU)
    await env.wait_idle()


@cocotb.test()
async def test_ack_out_of_range(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    await peer.read(0, 2 * MTU)
    await env.wait_idle()
    peer.requester.send_ack(40)
    env.flush(peer)
    await env.run_for(10)
    assert await env.qp_register(0, 0, "QP_ACKS_DROPPED") == 1
    assert await env.qp_register(0, 0, "QP_ACKED_PSN") == 1


@cocotb.test()
async def test_nak_sequence_replay(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    peer.faults.drop_responses = 0
    await peer.read(0, 6 * MTU)
    await responses(env, peer, 1)
    peer.faults.drop_responses = 1
    await env.wait_idle()
    assert peer.requester.counters["naks_sent"] >= 1


EV_ACK_RECEIVED, EV_NAK_RECEIVED, EV_ACK_DROPPED = 6, 7, 13
TRACE_NEVER = 1 << 12


@cocotb.test()
async def test_nak_syndrome_reserved_bit(dut):
    """The reserved syndrome bit 7 changes nothing: an Acknowledge with syndrome 0x9F is an ACK,
    and one with 0xE0 is a sequence error NAK, which acknowledges the PSN before it and replays
    from its own, and raises EV_NAK_RECEIVED."""
    # The timer is off, so that only the NAK can replay and QP_EPOCH counts it alone.
    first = 0x100
    env = await bring_up(dut, settings=QpSettings(auto_ack=False, start_psn=first), timeout_us=0)
    peer = env.peers[(0, 0)]
    await env.host.write_many([(reg.TRACE_TRIGGER, TRACE_NEVER), (reg.TRACE_PRETRIGGER, 4095),
                               (reg.TRACE_CTRL, 1)])
    await peer.read(0, 3 * MTU)
    assert await responses(env, peer, 3) == [first, first + 1, first + 2]
    epoch = await env.qp_register(0, 0, "QP_EPOCH")
    dropped = await env.qp_register(0, 0, "QP_ACKS_DROPPED")

    peer.requester.send_nak(first, syndrome=0x9F)
    env.flush(peer)
    await env.run_for(10)
    acked_after_ack = await env.qp_register(0, 0, "QP_ACKED_PSN")

    peer.requester.send_nak(first + 2, syndrome=0xE0)
    env.flush(peer)
    await env.run_for(60)
    replayed = Psns(peer.take_responses())
    acked, epoch_after, dropped_after = await env.host.read_many(
        [reg.qp(0, 0, name) for name in ("QP_ACKED_PSN", "QP_EPOCH", "QP_ACKS_DROPPED")])

    await env.host.write(reg.TRACE_CTRL, 4)
    stored = (await env.host.read(reg.TRACE_STATUS) >> 3) & 0x1FFF
    entries = [((entry >> 18) & 0xF, entry & 0x3FFF) for entry in await env.host.trace(0, stored)
               if (entry >> 22) & 3 == 0 and (entry >> 14) & 0xF == 0
               and (entry >> 18) & 0xF in (EV_ACK_RECEIVED, EV_NAK_RECEIVED, EV_ACK_DROPPED)]

    problems = []
    if acked_after_ack != first:
        problems.append(f"QP_ACKED_PSN {acked_after_ack} after the ACK with syndrome 0x9F")
    if acked != first + 1:
        problems.append(f"QP_ACKED_PSN {acked} after the NAK with syndrome 0xE0, expected "
                        f"{first + 1}")
    if replayed != [first + 2]:
        problems.append(f"responses after the NAK {replayed}, expected a replay from {first + 2}")
    if (epoch_after - epoch) & 0xFF != 1:
        problems.append(f"QP_EPOCH went from {epoch} to {epoch_after}")
    if dropped_after != dropped:
        problems.append(f"QP_ACKS_DROPPED went from {dropped} to {dropped_after}")
    wanted = [(EV_ACK_RECEIVED, first), (EV_NAK_RECEIVED, first + 2)]
    if entries != wanted:
        problems.append(f"Acknowledge events {entries}, expected {wanted}")
    assert not problems, "; ".join(problems)

    peer.requester.send_ack(first + 2)
    env.flush(peer)
    await env.run_for(10)


@cocotb.test()
async def test_nak_placement_replay(dut):
    """Second review rule 3: the sequence error NAK waits for every earlier response."""
    env = await bring_up(dut, settings=QpSettings(auto_ack=False))
    peer = env.peers[(0, 0)]
    await peer.read(0, 4 * MTU)
    peer.requester.read(peer.requester.config.va_base + 0x40000, MTU, psn=9)
    env.flush(peer)
    assert await responses(env, peer, 4) == [0, 1, 2, 3]
    nak = await next_acknowledge(env, peer)
    assert (nak.psn, nak.syndrome) == (4, fr.SYNDROME_NAK_SEQUENCE), nak.summary()


@cocotb.test()
async def test_timeout_replay(dut):
    env = await bring_up(dut, timeout_us=300)
    peer = env.peers[(0, 0)]
    await peer.read(0, 3 * MTU)
    peer.faults.drop_responses = 0
    await responses(env, peer, 2)
    peer.faults.drop_responses = 1
    await env.wait_idle(timeout_us=1500)
    assert await env.qp_register(0, 0, "QP_TIMEOUTS") >= 1


@cocotb.test()
async def test_retry_limit_error(dut):
    env = await bring_up(dut, settings=QpSettings(auto_ack=False), timeout_us=300, retry_limit=2)
    peer = env.peers[(0, 0)]
    await peer.read(0, 256)
    await env.wait_until(lambda: len(peer.responses) >= 3, 1000, "the replays")
    await env.run_for(400)
    state = await env.qp_register(0, 0, "QP_STATE")
    assert state & 3 == reg.QP_ERROR, f"QP_STATE 0x{state:x}"


@cocotb.test()
async def test_lost_responses_and_acks(dut):
    env = await bring_up(dut, ports=(0, 1), settings=QpSettings(ack_every=2), timeout_us=300)
    for port in (0, 1):
        peer = env.peers[(port, 0)]
        peer.faults.response_loss = 0.08
        peer.faults.ack_loss = 0.3
        peer.faults.seed = 11 + port
    await traffic(env, (0, 1), reads=4, length=2 * MTU + 300)
    await env.wait_idle(timeout_us=3000)


@cocotb.test()
async def test_slot_stale_mid_frame(dut):
    """Second review rule 1: a slot that goes stale while it is read finishes its own frame."""
    env = await bring_up(dut, settings=QpSettings(auto_ack=False))
    peer = env.peers[(0, 0)]
    await peer.read(0, 6 * MTU)
    await responses(env, peer, 1)
    peer.requester.send_nak(1)
    env.flush(peer)
    peer.requester.config.auto_ack = True
    await env.wait_idle()
    await env.run_for(20)
    status = await env.host.read(reg.engine(0, "ENGINE_STATUS"))
    assert status & 0xF == 8, f"ENGINE_STATUS 0x{status:08x}: slots not all free"


@cocotb.test()
async def test_stale_completions(dut):
    # With twelve packets the slot that the first response frees is fetched again for PSN 8 just
    # before the NAK, and its completions are still held by the 20 us bridge latency when the
    # NAK makes it stale.
    env = await bring_up(dut, settings=QpSettings(auto_ack=False),
                         bridge={"split": 64, "latency": 2500}, timeout_us=300)
    peer = env.peers[(0, 0)]
    await peer.read(0x1003, 12 * MTU)
    await responses(env, peer, 1, timeout_us=200)
    peer.requester.send_nak(1)
    env.flush(peer)
    peer.requester.config.auto_ack = True
    await env.wait_idle(timeout_us=1500)
    assert await env.host.read(reg.engine(0, "STALE_COMPLETIONS")) > 0


@cocotb.test()
async def test_completion_error_nak(dut):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    await env.host.write(reg.qp(0, 0, "QP_CTRL"), reg.qp_ctrl(False, 32))
    await env.host.write(reg.qp(0, 0, "QP_HOST_BASE"), 0x0800_0000)
    await env.host.write(reg.qp(0, 0, "QP_CTRL"), reg.qp_ctrl(True, 32))
    await peer.read(0, MTU, expect_nak=fr.SYNDROME_NAK_REMOTE_OPERATIONAL)
    await env.wait_until(lambda: peer.requester.error, 300, "the remote operational error NAK")
    assert await env.qp_state(0, 0) == reg.QP_ERROR


# link and receive path

@cocotb.test()
async def test_link_down_up(dut):
    env = await bring_up(dut, ports=(0, 1))
    env.tolerate_cut_frames()
    await traffic(env, (0, 1), reads=2, length=4 * MTU)
    await env.run_for(40)
    env.phys[0].set_link(False)
    await env.run_for(30)
    env.phys[0].set_link(True)
    await env.wait_idle(timeout_us=2000)


@cocotb.test()
async def test_rx_clock_stop_start(dut):
    env = await bring_up(dut, ports=(1, 2))
    env.tolerate_cut_frames()
    await traffic(env, (1, 2), reads=2, length=4 * MTU)
    await env.run_for(30)
    env.phys[1].stop_clock()
    await env.run_for(10)
    status = await env.host.read(reg.port(1, "LINK_STATUS"))
    assert status & 3 == 0, f"LINK_STATUS 0x{status:x} with the clock stopped"
    env.phys[1].start_clock()
    await env.wait_idle(timeout_us=2000)
    mark_board_dirty()


async def corrupted_requests(env, peer, kind):
    """A READ request built by the requester, then damaged as kind says."""
    config = peer.requester.config
    packet = fr.RocePacket(opcode=fr.OP_RDMA_READ_REQUEST, psn=0, dest_qpn=config.remote_qpn,
                           dst_mac=config.remote_mac, src_mac=config.local_mac,
                           src_ip=config.local_ip, dst_ip=config.remote_ip,
                           udp_src=config.udp_source, va=config.va_base, rkey=config.rkey,
                           dma_len=MTU)
    if kind == "fcs":
        return packet.build(corrupt_fcs=True)
    if kind == "icrc":
        return packet.build(corrupt_icrc=True)
    if kind == "not_mine":
        return packet.copy(dst_ip=config.remote_ip ^ 1).build()
    return packet.copy(opcode=fr.OP_READ_RESPONSE_ONLY, va=None, rkey=None, dma_len=None,
                       payload=bytes(64), msn=0, syndrome=fr.SYNDROME_ACK).build()


async def bad_frame_test(dut, kind, register):
    env = await bring_up(dut)
    peer = env.peers[(0, 0)]
    for _ in range(3):
        env.phys[0].send(await corrupted_requests(env, peer, kind))
    await expect_silence(env, 0, 20)
    assert await env.host.read(reg.port(0, register)) == 3
    await peer.read(0, MTU)
    await env.wait_idle()


@cocotb.test()
async def test_rx_bad_fcs(dut):
    await bad_frame_test(dut, "fcs", "RX_FCS_ERRORS")


@cocotb.test()
async def test_rx_bad_icrc(dut):
    await bad_frame_test(dut, "icrc", "RX_ICRC_ERRORS")


@cocotb.test()
async def test_rx_not_mine(dut):
    await bad_frame_test(dut, "not_mine", "RX_NOT_MINE")


@cocotb.test()
async def test_rx_bad_opcode(dut):
    await bad_frame_test(dut, "opcode", "RX_BAD_OPCODE")


# host port, memory load and trace

@cocotb.test()
async def test_load_then_read(dut):
    env = await bring_up(dut)
    env.usb.set_stalls(30, 30)
    peer = env.peers[(0, 0)]
    address = host_base(0, 0) + 0x30000
    data = env.random.randbytes(3000 - 3000 % 8)
    await env.host.load(address, data)
    env.memory.write(address, data)
    env.loaded_pages.update(range(address // 4096, (address + len(data) - 1) // 4096 + 1))
    assert await env.sdram_bytes(address, 64) == data[:64]
    await peer.read(0x30000, len(data))
    await env.wait_idle()


@cocotb.test()
async def test_host_port_resync(dut):
    """Second review rule 5: after a usb_clk reset the port waits for 0x7E."""
    env = await bring_up(dut)
    await env.usb.write(bytes([0x02, 0x11, 0x00, 0x00, 0x00]))
    await env.reset_domain("usb")
    await Timer(3, unit="us")
    env.host.resync()
    await env.usb.write(bytes([0x00, 0x00, 0x08, 0x12, 0x34, 0x56, 0x78, 0x01]))
    await env.host.sync()
    await env.host.write(reg.SCRATCH, 0xA5A5_0001)
    assert await env.host.read(reg.SCRATCH) == 0xA5A5_0001
    events = await env.host.read(reg.RESET_EVENTS)
    assert (events >> 8) & 0xFF >= 1


@cocotb.test()
async def test_trace_entries(dut):
    """A capture that triggers on the first ACK with 4,095 entries kept before it is done at the
    trigger entry, and is then read out with USB stalls."""
    env = await bring_up(dut)
    env.usb.set_stalls(20, 40)
    peer = env.peers[(0, 0)]
    first_ack = 6 | (1 << 12) | (1 << 13)
    await env.host.write_many([(reg.TRACE_PRETRIGGER, 4095), (reg.TRACE_TRIGGER, first_ack),
                               (reg.TRACE_CTRL, 1)])
    await peer.read(0, 2 * MTU)
    await env.wait_idle()
    status = await env.host.read(reg.TRACE_STATUS)
    assert status & 7 == 7, f"TRACE_STATUS 0x{status:08x}, the capture is not done"
    stored = (status >> 3) & 0x1FFF
    entries = await env.host.trace(0, stored)
    codes = [(entry >> 18) & 0xF for entry in entries]
    for code in (1, 3, 4, 5):
        assert code in codes, f"event code {code} missing from {codes}"
    assert codes.index(6) == len(codes) - 1, f"the capture goes on past the first ACK: {codes}"
    assert entries[-1] & 0x3FFF == 0 and (entries[-1] >> 22) & 3 == 0, f"{entries[-1]:#x}"
    cycles = [entry >> 24 for entry in entries]
    assert cycles == sorted(cycles)


# resets of one domain alone

async def traffic_all_ports(dut, **bring_up_args):
    env = await bring_up(dut, ports=ALL_PORTS, **bring_up_args)
    env.tolerate_cut_frames()
    await traffic(env, ALL_PORTS, reads=2, length=3 * MTU + 100)
    await env.run_for(30)
    return env


@cocotb.test()
async def test_reset_core_mid_traffic(dut):
    env = await traffic_all_ports(dut)
    await env.reset_domain("core")
    await Timer(10, unit="us")
    env.forget_peers()
    env.host.resync()
    mark_board_dirty()
    env = await bring_up(dut, ports=ALL_PORTS)
    await traffic(env, ALL_PORTS, reads=1)
    await env.wait_idle()


@cocotb.test()
async def test_reset_clk125_mid_traffic(dut):
    # The links stay up through a clk125 reset, so every QP replays under full load, and the
    # timeout must respect the engine's lower bound (at least 300 us plus the peer's delay).
    env = await traffic_all_ports(dut, timeout_us=400)
    events = await env.host.read(reg.RESET_EVENTS) & 0xFF
    await env.reset_domain("clk125")
    await env.wait_idle(timeout_us=4000)
    assert await env.host.read(reg.RESET_EVENTS) & 0xFF == events + 1
    mark_board_dirty()


@cocotb.test()
async def test_reset_rxc_mid_traffic(dut):
    env = await traffic_all_ports(dut, timeout_us=400)
    for port in ALL_PORTS:
        await env.reset_domain(f"rxc{port}")
        await env.run_for(20)
    await env.wait_idle(timeout_us=4000)
    mark_board_dirty()


@cocotb.test()
async def test_reset_usb_mid_traffic(dut):
    env = await traffic_all_ports(dut)
    await env.usb.write(hp.encode_command(hp.OP_READ, 0x55, address=reg.ID)[:4])
    await env.reset_domain("usb")
    await Timer(3, unit="us")
    env.host.resync()
    await env.wait_idle()
    await env.host.sync()
    assert await env.host.read(reg.ID) == reg.ID_VALUE


@cocotb.test()
async def test_reset_rxc_first_cycle(dut):
    """The link is down again after an rxc reset, so the frame may be dropped whole and the
    requester's own timeout re-issues the READ."""
    env = await bring_up(dut, ports=ALL_PORTS, settings=QpSettings(requester_timeout_us=100))
    env.tolerate_cut_frames()
    for port in ALL_PORTS:
        peer = env.peers[(port, 0)]
        task = cocotb.start_soon(env.reset_domain(f"rxc{port}"))
        await FallingEdge(env.domain_reset_handle(f"rxc{port}"))
        await peer.read(0, MTU)
        env.flush(peer)
        await task
    await env.wait_idle(timeout_us=2000)
    mark_board_dirty()


@cocotb.test()
async def test_reset_usb_first_cycle(dut):
    env = await bring_up(dut)
    task = cocotb.start_soon(env.reset_domain("usb"))
    await FallingEdge(env.domain_reset_handle("usb"))
    env.host.resync()
    await first_commands_after_reset(env)
    await task


@cocotb.test()
async def test_reset_core_first_cycle(dut):
    env = await bring_up(dut)
    env.tolerate_cut_frames()
    peer = env.peers[(0, 0)]
    task = cocotb.start_soon(env.reset_domain("core", hold_ns=2000))
    await Timer(500, unit="ns")
    await peer.read(0, MTU)
    env.flush(peer)
    await FallingEdge(env.domain_reset_handle("core"))
    env.host.resync()
    await first_commands_after_reset(env)
    await task
    await env.run_for(20)
    env.forget_peers()
    mark_board_dirty()


@cocotb.test()
async def test_reset_clk125_first_cycle(dut):
    """Host reads and TX words wait in their FIFOs through the reset and are offered in the first
    cycle after it. The PHYs are reset with clk125, so responses on the wire may be lost and the
    engine or the requester replays them."""
    env = await bring_up(dut, settings=QpSettings(requester_timeout_us=300), timeout_us=300)
    env.tolerate_cut_frames()
    peer = env.peers[(0, 0)]
    await peer.read(0x1003, 4 * MTU)
    await responses(env, peer, 1)
    await env.reset_domain("clk125", hold_ns=2000)
    await env.wait_idle(timeout_us=3000)
    mark_board_dirty()


# requests refused before the record check

@cocotb.test()
async def test_length_too_large(dut):
    """A DMA length above 2^31 gets an invalid request NAK before the key and range are checked,
    and a length of exactly 2^31 goes on to the range check."""
    env = await bring_up(dut, qps=(0, 1))
    first, second = env.peers[(0, 0)], env.peers[(0, 1)]
    await first.read(0, MTU)
    await env.wait_idle()

    first.requester.config.rkey ^= 0x55
    first.requester.read(first.requester.config.va_base, (1 << 31) + 1,
                         expect_nak=fr.SYNDROME_NAK_INVALID_REQUEST)
    second.requester.read(second.requester.config.va_base, 1 << 31,
                          expect_nak=fr.SYNDROME_NAK_REMOTE_ACCESS)
    env.flush(first)
    env.flush(second)
    naks = [await next_acknowledge(env, first), await next_acknowledge(env, second)]
    assert [(nak.psn, nak.syndrome, nak.msn) for nak in naks] == \
        [(1, fr.SYNDROME_NAK_INVALID_REQUEST, 1), (0, fr.SYNDROME_NAK_REMOTE_ACCESS, 0)], \
        [nak.summary() for nak in naks]
    await expect_silence(env, 0, 20)
    for qp, expected in ((0, 1), (1, 0)):
        assert await env.qp_state(0, qp) == reg.QP_ERROR
        assert await env.qp_register(0, qp, "QP_EXPECTED_PSN") == expected
        assert await env.qp_register(0, qp, "QP_MSN") == expected
        assert await env.qp_register(0, qp, "QP_NAKS_SENT") == 1


# replay, live registers and a peer that never acknowledges

@cocotb.test()
async def test_ninth_read_during_replay(dut):
    """Second review case 6: all eight records in use, the oldest fully sent and being replayed
    after a lost ACK and a timeout. A legal ninth READ is accepted, not NAKed."""
    env = await bring_up(dut, settings=QpSettings(auto_ack=False), timeout_us=300)
    peer = env.peers[(0, 0)]
    peer.requester.config.max_reads = 9
    for index in range(8):
        await peer.read(index * MTU, 1024)
    assert await responses(env, peer, 8) == list(range(8))

    # the timer replays from PSN 0, and READ 8 arrives while the replay is sent
    assert await responses(env, peer, 1, timeout_us=600) == [0]
    await peer.read(8 * MTU, 1024)
    env.flush(peer)
    await env.wait_until(lambda: 8 in peer.responses, 400, "the response to READ 8")
    assert not peer.acknowledges, [packet.summary() for packet in peer.acknowledges]
    assert peer.requester.counters["reads_completed"] == 9
    assert await env.qp_register(0, 0, "QP_ACKED_PSN") == 0
    assert await env.qp_register(0, 0, "QP_TIMEOUTS") == 1

    peer.requester.send_ack(8)
    env.flush(peer)
    await env.run_for(20)
    peer.take_responses()
    await expect_silence(env, 0, 200)
    assert await env.qp_state(0, 0) == reg.QP_READY
    assert await env.qp_register(0, 0, "QP_ACKED_PSN") == 8
    assert await env.qp_register(0, 0, "QP_EXPECTED_PSN") == 9


async def expect_psns(env, qp, expected):
    for name, value in expected.items():
        found = await env.qp_register(0, qp, name)
        assert found == value, f"{name} reads 0x{found:x}, expected 0x{value:x}"


@cocotb.test()
async def test_register_write_live_qp(dut):
    """Key, host base and window written while a READ is stalled at the window, a shorter
    region, clearing the error state and QP_INIT_PSN ignored until the QP is disabled."""
    env = await bring_up(dut, settings=QpSettings(window=2, auto_ack=False), timeout_us=2000)
    peer = env.peers[(0, 0)]
    config = peer.requester.config
    await peer.read(0x4000, 6 * MTU)
    assert await responses(env, peer, 2) == [0, 1]
    await expect_silence(env, 0, 20)

    # the stalled record keeps its host address, the window applies at once
    new_base, new_rkey = host_base(0, 5), 0x5678
    await env.host.write_many([(reg.qp(0, 0, "QP_HOST_BASE"), new_base),
                               (reg.qp(0, 0, "QP_RKEY"), new_rkey),
                               (reg.qp(0, 0, "QP_INIT_PSN"), 0x500),
                               (reg.qp(0, 0, "QP_CTRL"), reg.qp_ctrl(True, 8))])
    assert await responses(env, peer, 4) == [2, 3, 4, 5]
    assert await env.qp_register(0, 0, "QP_CTRL") == reg.qp_ctrl(True, 8)
    peer.requester.send_ack(5)
    env.flush(peer)
    await env.run_for(10)
    await expect_psns(env, 0, {"QP_EXPECTED_PSN": 6, "QP_ACKED_PSN": 5, "QP_NEXT_PSN": 6,
                               "QP_TRANSMIT_PSN": 6, "QP_HIGHEST_PSN": 5, "QP_MSN": 1})

    # the next request is checked with the new key and read from the new base
    config.rkey = new_rkey
    config.host_base = new_base
    await peer.read(0x4000, 2 * MTU)
    assert await responses(env, peer, 2) == [6, 7]
    assert peer.requester.counters["reads_completed"] == 2
    peer.requester.send_ack(7)
    env.flush(peer)

    # a shorter region refuses the next READ
    await env.host.write(reg.qp(0, 0, "QP_MR_LENGTH"), 0x10000)
    await peer.read(0xFF00, 0x200, expect_nak=fr.SYNDROME_NAK_REMOTE_ACCESS)
    nak = await next_acknowledge(env, peer)
    assert (nak.psn, nak.syndrome) == (8, fr.SYNDROME_NAK_REMOTE_ACCESS), nak.summary()
    await env.run_for(5)
    assert await env.qp_state(0, 0) == reg.QP_ERROR

    # clearing the error returns to the expected PSN, disabling lets QP_INIT_PSN through
    await env.host.write(reg.qp(0, 0, "QP_CTRL"), reg.qp_ctrl(True, 8, clear_error=True))
    await expect_psns(env, 0, {"QP_STATE": reg.QP_READY, "QP_EXPECTED_PSN": 8,
                               "QP_ACKED_PSN": 7, "QP_NEXT_PSN": 8, "QP_TRANSMIT_PSN": 8,
                               "QP_HIGHEST_PSN": 7, "QP_MSN": 2})
    await env.host.write_many([(reg.qp(0, 0, "QP_CTRL"), reg.qp_ctrl(False, 8)),
                               (reg.qp(0, 0, "QP_INIT_PSN"), 0x500)])
    await expect_psns(env, 0, {"QP_STATE": reg.QP_DISABLED, "QP_EXPECTED_PSN": 0x500,
                               "QP_ACKED_PSN": 0x4FF, "QP_NEXT_PSN": 0x500,
                               "QP_TRANSMIT_PSN": 0x500, "QP_HIGHEST_PSN": 0x4FF, "QP_MSN": 0})
    await expect_silence(env, 0, 20)


@cocotb.test()
async def test_standard_requester_stall(dut):
    """A peer that never acknowledges, as a standard RC requester. The READs within the window
    complete, a longer one stalls at the window, and the QP errs at the retry limit."""
    timeout_us, retry_limit, window = 300, 2, 4
    env = await bring_up(dut, settings=QpSettings(window=window, auto_ack=False),
                         timeout_us=timeout_us, retry_limit=retry_limit)
    peer = env.peers[(0, 0)]
    await peer.read(0, MTU + 200)
    await peer.read(0x10000, 6 * MTU)
    env.flush(peer)
    assert await responses(env, peer, window) == list(range(window))
    assert peer.requester.counters["reads_completed"] == 1
    first_byte_ps = env.phys[0].frames[0].first_ps

    # every expiry replays the window until the retry limit is reached
    limit_ps = first_byte_ps + int((retry_limit + 1) * timeout_us * 1e6) + 100_000_000
    while await env.qp_state(0, 0) != reg.QP_ERROR:
        if now_ps() > limit_ps:
            raise TestbenchError("the QP did not enter the error state")
        await env.run_for(5)
    elapsed_us = (now_ps() - first_byte_ps) / 1e6
    assert elapsed_us > (retry_limit + 0.5) * timeout_us, f"error after {elapsed_us:.0f} us"
    state = await env.qp_register(0, 0, "QP_STATE")
    assert (state >> 8) & 7 == retry_limit, f"QP_STATE 0x{state:x}"
    assert await env.qp_register(0, 0, "QP_TIMEOUTS") == retry_limit + 1
    assert await env.qp_register(0, 0, "QP_ACKED_PSN") == 0xFFFFFF

    await expect_silence(env, 0, 50)
    assert peer.take_responses() == list(range(window)) * retry_limit
    assert peer.requester.counters["reads_completed"] == 1
    assert not peer.acknowledges


# trace readout refused while capture runs

def trace_fields(entry):
    return {"cycle": entry >> 24, "engine": (entry >> 22) & 3, "code": (entry >> 18) & 0xF,
            "qp": (entry >> 14) & 0xF}


async def cycle_count(env):
    low = await env.host.read(reg.CYCLE_LO)
    return ((await env.host.read(reg.CYCLE_HI)) & 0xFFFF) << 32 | low


ENTRY_REGISTERS = (reg.TRACE_DATA0, reg.TRACE_DATA1, reg.TRACE_DATA2)


async def expect_readout_refused(env, index):
    addresses = list(ENTRY_REGISTERS) + [reg.TRACE_DATA0]
    replies = await env.host.transact([(hp.OP_READ, {"address": a}) for a in addresses])
    for address, (status, payload) in zip(addresses, replies):
        assert status == hp.STATUS_BUS_ERROR and payload == bytes(4), \
            f"read of 0x{address:08x} during capture: status {status}, data {payload.hex()}"
    found = await env.host.read(reg.TRACE_READ_INDEX)
    assert found == index, f"TRACE_READ_INDEX {found} after refused reads, was {index}"


async def entries_by_registers(env, first, count):
    await env.host.write(reg.TRACE_READ_INDEX, first)
    words = await env.host.read_many(ENTRY_REGISTERS * count)
    return [low | middle << 32 | (high & 0xFF) << 64
            for low, middle, high in zip(words[0::3], words[1::3], words[2::3])]


async def entries_by_command(env, first, count, block=128):
    entries = []
    for start in range(first, first + count, block):
        entries += await env.host.trace(start, min(block, first + count - start))
    return entries


@cocotb.test()
async def test_trace_readout_during_capture(dut):
    """Entry reads while a capture runs, before and after its trigger and with a full ring, are
    refused and leave TRACE_READ_INDEX and the held entry alone. After a stop every entry reads
    whole through TRACE_DATA0 to TRACE_DATA2 and equals the trace command's copy."""
    env = await bring_up(dut, ports=(0, 1))
    env.usb.set_stalls(10, 20)
    never = 11 | (3 << 4) | (15 << 6) | (7 << 12)

    # a first capture leaves entry 2 in the holding register and the index at 3
    await env.host.write_many([(reg.TRACE_TRIGGER, never), (reg.TRACE_CTRL, 1)])
    await env.peers[(0, 0)].read(0, MTU)
    await env.wait_idle()
    await env.host.write(reg.TRACE_CTRL, 4)
    held = await entries_by_registers(env, 2, 1)
    assert held == await entries_by_command(env, 2, 1), "entry 2 differs between the two paths"

    # second capture, triggered by the first response on port 1
    trigger = 5 | (1 << 4) | (1 << 12) | (1 << 13)
    start_cycle = await cycle_count(env)
    await env.host.write_many([(reg.TRACE_PRETRIGGER, 2048), (reg.TRACE_TRIGGER, trigger),
                               (reg.TRACE_CTRL, 1)])
    await expect_readout_refused(env, 3)
    await traffic(env, (0, 1), reads=3, length=2 * MTU + 300)
    while not all(peer.idle for peer in env.peers.values()):
        env.check()
        status = await env.host.read(reg.TRACE_STATUS)
        assert status & 5 == 1, f"TRACE_STATUS 0x{status:08x} while capturing"
        await expect_readout_refused(env, 3)
        await Timer(5, unit="us")
    await env.wait_idle()
    status = await env.host.read(reg.TRACE_STATUS)
    assert status & 7 == 3, f"TRACE_STATUS 0x{status:08x}, expected armed and triggered"
    await expect_readout_refused(env, 3)

    await env.host.write(reg.TRACE_CTRL, 4)
    stop_cycle = await cycle_count(env)
    held_words = await env.host.read_many([reg.TRACE_DATA1, reg.TRACE_DATA2])
    assert held_words == [(held[0] >> 32) & 0xFFFF_FFFF, held[0] >> 64], \
        f"held entry {held[0]:#x}, TRACE_DATA1 and TRACE_DATA2 read {held_words} after the stop"
    assert await env.host.read(reg.TRACE_READ_INDEX) == 4

    status = await env.host.read(reg.TRACE_STATUS)
    stored = (status >> 3) & 0x1FFF
    assert 0 < stored < 4096, f"TRACE_STATUS 0x{status:08x} after stop"
    entries = await entries_by_registers(env, 0, stored)
    assert await env.host.read(reg.TRACE_READ_INDEX) == stored
    assert entries == await entries_by_command(env, 0, stored), \
        "register readout differs from the trace command"

    fields = [trace_fields(entry) for entry in entries]
    assert all(1 <= field["code"] <= 13 and field["engine"] in (0, 1) for field in fields)
    cycles = [field["cycle"] for field in fields]
    assert cycles == sorted(cycles) and start_cycle < cycles[0] and cycles[-1] < stop_cycle
    for port in (0, 1):
        codes = {field["code"] for field in fields if field["engine"] == port}
        assert {1, 3, 4, 5, 6} <= codes, f"engine {port} codes {sorted(codes)}"

    # a full ring, where index 0 is the entry being overwritten
    rearm_cycle = await cycle_count(env)
    await env.host.write_many([(reg.TRACE_TRIGGER, never), (reg.TRACE_CTRL, 1)])
    for port in (0, 1):
        for _ in range(500):
            env.peers[(port, 0)].requester.read(env.peers[(port, 0)].requester.config.va_base, 0)
    await env.host.write(reg.TRACE_READ_INDEX, 0)
    wrapped = False
    while not all(peer.idle for peer in env.peers.values()):
        env.check()
        status = await env.host.read(reg.TRACE_STATUS)
        stored = (status >> 3) & 0x1FFF
        assert status & 5 == 1 and stored <= 4096, f"TRACE_STATUS 0x{status:08x}"
        wrapped |= stored == 4096
        await expect_readout_refused(env, 0)
        await Timer(5, unit="us")
    assert wrapped, "the ring never filled"

    await env.host.write(reg.TRACE_CTRL, 4)
    dump = await entries_by_command(env, 0, 4096, block=256)
    cycles = [trace_fields(entry)["cycle"] for entry in dump]
    assert cycles == sorted(cycles) and cycles[0] > rearm_cycle
    for index in (0, 2048, 4095):
        assert await entries_by_registers(env, index, 1) == [dump[index]], \
            f"entry {index} differs between the register readout and the trace command"
