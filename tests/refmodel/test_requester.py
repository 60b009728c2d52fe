"""Requester behaviour against hand-built responses."""

import pytest

from helpers import HOST_BASE, ideal_responses, make_requester, shared_host
from refmodel import frames as fr
from refmodel.requester import Faults, Loss, RequesterError

VA = 0x1000_0000_0000


@pytest.fixture
def host():
    host = shared_host()
    host.memory.fill_random(HOST_BASE, 1 << 17, seed=3)
    return host


def requests_of(frames_out):
    return [fr.parse(frame) for frame in frames_out]


def serve(requester, host, msn=1):
    """Answer every pending READ with perfect responses and return the ACKs sent back."""
    sent = requester.pending_frames(0)
    replies = []
    for frame in sent:
        packet = fr.parse(frame)
        if packet.opcode == fr.OP_RDMA_READ_REQUEST:
            for response in ideal_responses(frame, host, requester.config, msn):
                requester.on_frame(response)
            msn += 1
        else:
            replies.append(packet)
    return replies + requests_of(requester.pending_frames(0))


def test_single_read(host):
    requester = make_requester(host)
    op = requester.read(VA + 5, 100)
    sent = requests_of(requester.pending_frames(0))
    assert len(sent) == 1
    request = sent[0]
    assert (request.opcode, request.psn, request.va, request.dma_len) == (
        fr.OP_RDMA_READ_REQUEST, 0, VA + 5, 100)
    assert request.rkey == requester.config.rkey
    assert request.dest_qpn == requester.config.remote_qpn
    for response in ideal_responses(request.build(), host, requester.config, 1):
        requester.on_frame(response)
    assert op.done and requester.idle
    assert bytes(op.data) == host.read(HOST_BASE + 5, 100)
    acks = requests_of(requester.pending_frames(0))
    assert [(ack.opcode, ack.psn, ack.syndrome) for ack in acks] == [
        (fr.OP_ACKNOWLEDGE, 0, fr.SYNDROME_ACK)]


def test_multi_packet_unaligned(host):
    requester = make_requester(host, ack_every=0)
    op = requester.read(VA + 0x1003, 3 * 4096 + 17)
    acks = serve(requester, host)
    assert op.done and op.count == 4
    assert bytes(op.data) == host.read(HOST_BASE + 0x1003, 3 * 4096 + 17)
    assert [ack.psn for ack in acks] == [3]
    assert requester.counters["payload_bytes"] == 3 * 4096 + 17


def test_psn_wraps(host):
    requester = make_requester(host, start_psn=0xFFFFFE)
    op = requester.read(VA, 3 * 4096)
    acks = serve(requester, host)
    assert op.done
    assert [ack.psn for ack in acks] == [0xFFFFFE, 0xFFFFFF, 0]
    assert requester.next_psn == 1


def test_zero_length_read(host):
    requester = make_requester(host)
    op = requester.read(VA, 0)
    serve(requester, host)
    assert op.done and op.count == 1 and requester.next_psn == 1


def test_msn_counts_reads(host):
    requester = make_requester(host)
    ops = [requester.read(VA + 64 * index, 64) for index in range(3)]
    serve(requester, host)
    assert [op.msn for op in ops] == [1, 2, 3] and all(op.done for op in ops)


def test_ack_coalescing(host):
    requester = make_requester(host, ack_every=4, ack_on_last=False)
    requester.read(VA, 10 * 4096)
    assert [ack.psn for ack in serve(requester, host)] == [3, 7]
    requester = make_requester(host, ack_every=4, ack_on_last=True)
    requester.read(VA, 10 * 4096)
    assert [ack.psn for ack in serve(requester, host)] == [3, 7, 9]


def test_outstanding_read_limit(host):
    requester = make_requester(host, max_reads=8)
    for index in range(10):
        requester.read(VA + 8 * index, 8)
    sent = requester.pending_frames(0)
    assert len(sent) == 8
    requester.on_frame(ideal_responses(sent[0], host, requester.config, 1)[0])
    assert [packet.psn for packet in requests_of(requester.pending_frames(0))
            if packet.opcode == fr.OP_RDMA_READ_REQUEST] == [8]


@pytest.mark.parametrize("defect", ["data", "msn", "opcode", "length", "qpn", "icrc",
                                    "syndrome", "ttl"])
def test_bad_response_raises(host, defect):
    requester = make_requester(host)
    requester.read(VA, 2 * 4096)
    frame = requester.pending_frames(0)[0]
    packet = fr.parse(ideal_responses(frame, host, requester.config, 1)[0])
    corrupt_icrc = False
    if defect == "data":
        packet.payload = packet.payload[:100] + b"\x00" + packet.payload[101:]
        if packet.payload == host.read(HOST_BASE, 4096):
            packet.payload = packet.payload[:100] + b"\x01" + packet.payload[101:]
    elif defect == "msn":
        packet.msn = 2
    elif defect == "opcode":
        packet.opcode = fr.OP_READ_RESPONSE_ONLY
    elif defect == "length":
        packet.payload = packet.payload[:4092]
    elif defect == "qpn":
        packet.dest_qpn ^= 1
    elif defect == "icrc":
        corrupt_icrc = True
    elif defect == "syndrome":
        packet.syndrome = 0x00
    elif defect == "ttl":
        packet.ttl = 63
    with pytest.raises(RequesterError):
        requester.on_frame(packet.build(corrupt_icrc=corrupt_icrc))


def test_gap_sends_one_sequence_nak(host):
    requester = make_requester(host)
    requester.read(VA, 4 * 4096)
    responses = ideal_responses(requester.pending_frames(0)[0], host, requester.config, 1)
    requester.on_frame(responses[0])
    requester.on_frame(responses[2])
    requester.on_frame(responses[3])
    sent = requests_of(requester.pending_frames(0))
    assert [(packet.psn, packet.syndrome) for packet in sent] == [
        (0, fr.SYNDROME_ACK), (1, fr.SYNDROME_NAK_SEQUENCE)]
    for response in responses[1:]:
        requester.on_frame(response)
    assert requester.idle and requester.counters["gaps"] == 2


def test_duplicate_response_is_acknowledged_again(host):
    requester = make_requester(host, ack_every=0)
    requester.read(VA, 2 * 4096)
    responses = ideal_responses(requester.pending_frames(0)[0], host, requester.config, 1)
    for response in responses:
        requester.on_frame(response)
    requester.pending_frames(0)
    requester.on_frame(responses[0])
    assert requests_of(requester.pending_frames(0)) == []
    requester.on_frame(responses[1])
    assert [packet.psn for packet in requests_of(requester.pending_frames(0))] == [1]
    assert requester.counters["duplicate_responses"] == 2


def test_timeout_reissue_fields(host):
    requester = make_requester(host, timeout_us=100)
    requester.read(VA + 8, 3 * 4096)
    responses = ideal_responses(requester.pending_frames(0)[0], host, requester.config, 1)
    requester.on_frame(responses[0], now=1000)
    requester.pending_frames(0)
    sent = requests_of(requester.pending_frames(101_001))
    assert [(packet.psn, packet.va, packet.dma_len) for packet in sent] == [
        (1, VA + 8 + 4096, 2 * 4096)]
    for response in responses[1:]:
        requester.on_frame(response)
    assert requester.idle and requester.counters["timeouts"] == 1


def test_retry_limit(host):
    requester = make_requester(host, timeout_us=10, retry_limit=2)
    requester.read(VA, 64)
    requester.pending_frames(0)
    requester.advance(10_001)
    requester.advance(20_002)
    with pytest.raises(RequesterError, match="retries"):
        requester.advance(30_003)


def test_sequence_nak_reissues(host):
    requester = make_requester(host)
    requester.read(VA, 64)
    requester.read(VA + 64, 64)
    requester.pending_frames(0)
    nak = fr.RocePacket(opcode=fr.OP_ACKNOWLEDGE, psn=0, dest_qpn=requester.config.local_qpn,
                        dst_mac=requester.config.local_mac, src_mac=requester.config.remote_mac,
                        src_ip=requester.config.remote_ip, dst_ip=requester.config.local_ip,
                        syndrome=fr.SYNDROME_NAK_SEQUENCE, msn=0)
    requester.on_frame(nak.build())
    assert [packet.psn for packet in requests_of(requester.pending_frames(0))] == [0, 1]


def test_fatal_nak(host):
    requester = make_requester(host)
    requester.read(VA, 64, expect_nak=fr.SYNDROME_NAK_REMOTE_ACCESS)
    requester.pending_frames(0)
    config = requester.config
    nak = fr.RocePacket(opcode=fr.OP_ACKNOWLEDGE, psn=0, dest_qpn=config.local_qpn,
                        dst_mac=config.local_mac, src_mac=config.remote_mac,
                        src_ip=config.remote_ip, dst_ip=config.local_ip,
                        syndrome=fr.SYNDROME_NAK_REMOTE_ACCESS, msn=0)
    requester.on_frame(nak.build())
    assert requester.error and requester.counters["expected_naks"] == 1
    other = make_requester(host)
    other.read(VA, 64)
    other.pending_frames(0)
    with pytest.raises(RequesterError):
        other.on_frame(nak.build())


def test_injected_faults(host):
    faults = Faults(drop_requests=1)
    requester = make_requester(host, faults=faults)
    requester.read(VA, 64)
    assert requester.pending_frames(0) == []
    assert requester.counters["requests_dropped"] == 1

    faults.duplicate_requests = 1
    requester.read(VA + 64, 64)
    sent = requester.pending_frames(0)
    assert len(sent) == 2 and sent[0][14:] != sent[1][14:] and sent[0][42:-8] == sent[1][42:-8]

    faults = Faults(withhold_acks=1)
    requester = make_requester(host, faults=faults)
    requester.read(VA, 64)
    requester.read(VA + 64, 64)
    sent = requester.pending_frames(0)
    requester.on_frame(ideal_responses(sent[0], host, requester.config, 1)[0])
    assert requester.pending_frames(0) == []
    requester.on_frame(ideal_responses(sent[1], host, requester.config, 2)[0])
    assert [packet.psn for packet in requests_of(requester.pending_frames(0))] == [1]
    assert requester.counters["acks_withheld"] == 1


def test_drop_responses(host):
    requester = make_requester(host, faults=Faults(drop_responses=1))
    requester.read(VA, 64)
    responses = ideal_responses(requester.pending_frames(0)[0], host, requester.config, 1)
    requester.on_frame(responses[0])
    assert not requester.idle
    requester.on_frame(responses[0])
    assert requester.idle


def test_drop_response_by_psn(host):
    requester = make_requester(host, faults=Faults(drop_response_psns={1}))
    requester.read(VA, 3 * 4096)
    responses = ideal_responses(requester.pending_frames(0)[0], host, requester.config, 1)
    for response in responses:
        requester.on_frame(response)
    sent = requests_of(requester.pending_frames(0))
    assert [(packet.psn, packet.syndrome) for packet in sent] == [
        (0, fr.SYNDROME_ACK), (1, fr.SYNDROME_NAK_SEQUENCE)]
    assert requester.counters["responses_dropped"] == 1 and not requester.faults.drop_response_psns
    for response in responses[1:]:
        requester.on_frame(response)
    assert requester.idle


def test_drop_response_when_due(host):
    """A listed PSN is lost when its response is due, not while it arrives after a gap."""
    requester = make_requester(host, ack_every=0, ack_on_last=False,
                               faults=Faults(drop_response_psns={1}, drop_due_psns={2}))
    requester.read(VA, 3 * 4096)
    responses = ideal_responses(requester.pending_frames(0)[0], host, requester.config, 1)
    for response in responses:
        requester.on_frame(response)
    assert requester.counters["gaps"] == 1 and not requester.faults.drop_response_psns
    assert requester.faults.drop_due_psns == {2}

    for response in responses[1:] + responses[2:]:
        requester.on_frame(response)
    assert requester.idle and not requester.faults.drop_due_psns
    assert requester.losses == [Loss(1, fr.OP_READ_RESPONSE_MIDDLE, "psn", True),
                                Loss(2, fr.OP_READ_RESPONSE_LAST, "due", True)]
    assert requester.counters["responses_dropped"] == 2


def test_read_at_explicit_psn(host):
    requester = make_requester(host)
    assert requester.read(VA, 64, psn=0) is not None
    assert requester.read(VA, 64, psn=0) is None
    assert requester.read(VA, 64, psn=5) is None
    assert [packet.psn for packet in requests_of(requester.pending_frames(0))] == [0, 0, 5]
    assert requester.counters["reads_duplicated"] == 1
    assert requester.counters["reads_out_of_sequence"] == 1
