"""Responder engine model against the requester, end to end and rule by rule."""

import random

import pytest

from helpers import DirectBase, make_bed
from refmodel import frames as fr
from refmodel.requester import Faults
from refmodel.responder import ERROR, READY, EngineError

MTU = fr.MTU


def va_of(bed, qp=0):
    return bed.requesters[0x100 + qp].config.va_base


def requester_of(bed, qp=0):
    return bed.requesters[0x100 + qp]


class Direct(DirectBase):
    """Requests and ACKs by hand, response packets out."""

    def __init__(self, bed, qp=0):
        super().__init__(bed, qp)
        self.requester.config.auto_ack = False

    def read(self, psn, va_offset, length):
        self.requester.read(self.requester.config.va_base + va_offset, length, psn=psn)
        self.send(self.requester.pending_frames(self.now))

    def ack(self, psn, syndrome=fr.SYNDROME_ACK):
        if syndrome == fr.SYNDROME_ACK:
            self.requester.send_ack(psn)
        else:
            self.requester.send_nak(psn, syndrome)
        self.send(self.requester.pending_frames(self.now))

    def psns(self):
        return [(packet.psn, packet.syndrome if packet.opcode == fr.OP_ACKNOWLEDGE else None)
                for packet in self.received]



FRAME_NS = 4182 * 8


def test_reads_of_every_shape_complete():
    bed = make_bed(qps=(0, 1, 2, 3), order="lfsr", split=64, latency=300)
    rng = random.Random(7)
    for qp in range(4):
        requester = requester_of(bed, qp)
        for _ in range(6):
            requester.read(va_of(bed, qp) + rng.randrange(0x80000),
                           rng.choice([0, 1, 3, 511, 512, 513, 4095, 4096, 4097, 3 * MTU + 5]))
    assert bed.run(100_000_000)
    for requester in bed.requesters.values():
        assert requester.counters["reads_completed"] == 6
        assert requester.counters["gaps"] == 0 and requester.counters["timeouts"] == 0
    assert bed.responder.free_slots() == 8 and len(bed.responder.free_tags) == 64


@pytest.mark.parametrize("seed", [1, 2, 3, 4])
def test_lossy_link_completes(seed):
    faults = Faults(duplicate_rate=0.05, ack_loss=0.1, seed=seed)
    bed = make_bed(qps=(0, 1, 2), order="lfsr", split=128, latency=100, loss=0.03, seed=seed,
                   ack_every=2, faults=faults)
    rng = random.Random(seed)
    for qp in range(3):
        for _ in range(10):
            requester_of(bed, qp).read(va_of(bed, qp) + rng.randrange(0x80000),
                                       rng.choice([1, 100, 4096, 5000, 20000]))
    assert bed.run(400_000_000)
    assert sum(r.counters["reads_completed"] for r in bed.requesters.values()) == 30
    assert bed.to_responder.dropped + bed.to_requesters.dropped > 0
    assert bed.responder.free_slots() == 8


def test_withheld_acks_and_duplicate_requests():
    faults = Faults(withhold_acks=6, duplicate_requests=4, seed=5)
    bed = make_bed(qps=(0,), faults=faults, window=4)
    for index in range(12):
        requester_of(bed).read(va_of(bed) + index * 5000, 5000)
    assert bed.run(200_000_000)
    requester = requester_of(bed)
    assert requester.counters["reads_completed"] == 12
    assert requester.counters["acks_withheld"] == 6
    assert requester.counters["requests_duplicated"] == 4


def test_window_bounds_unacknowledged_packets():
    bed = make_bed(qps=(0,), window=3, timeout_us=10_000)
    direct = Direct(bed)
    direct.read(0, 0, 10 * MTU)
    direct.run_to(20 * FRAME_NS)
    assert [psn for psn, _ in direct.psns()] == [0, 1, 2]
    direct.ack(1)
    direct.run_to(40 * FRAME_NS)
    assert [psn for psn, _ in direct.psns()] == [0, 1, 2, 3, 4]


def test_window_one_sends():
    bed = make_bed(qps=(0,), window=1, timeout_us=10_000)
    direct = Direct(bed)
    direct.read(0, 0, 3 * MTU)
    direct.run_to(5 * FRAME_NS)
    assert [psn for psn, _ in direct.psns()] == [0]


def test_ack_crossing_timeout_replay():
    bed = make_bed(qps=(0,), timeout_us=400)
    direct = Direct(bed)
    direct.read(0, 0, 10 * MTU)
    direct.run_to(399_000)
    assert [psn for psn, _ in direct.psns()] == list(range(10))
    direct.run_to(401_000)
    assert direct.qp.counters["QP_TIMEOUTS"] == 1 and direct.qp.next_psn == 8
    direct.ack(9)
    assert direct.qp.acked_psn == 9 and direct.qp.next_psn == 10 and direct.qp.next_tx_psn == 10
    assert direct.qp.deadline is None and not direct.qp.records
    direct.read(10, 10 * MTU, 100)
    direct.run_to(600_000)
    assert [psn for psn, _ in direct.psns()] == list(range(10)) + [0, 10]
    assert direct.qp.state == READY and bed.responder.free_slots() == 8


def test_ack_behind_fetch_crossing_replay():
    bed = make_bed(qps=(0,), timeout_us=400)
    direct = Direct(bed)
    direct.read(0, 0, 10 * MTU)
    direct.run_to(401_000)
    assert direct.qp.next_tx_psn == 1 and direct.qp.next_psn == 8
    direct.ack(5)
    assert direct.qp.acked_psn == 5 and direct.qp.next_tx_psn == 6 and direct.qp.epoch == 2
    direct.run_to(800_000)
    assert [psn for psn, _ in direct.psns()] == list(range(10)) + [0, 6, 7, 8, 9]


def test_ack_outside_range_dropped():
    bed = make_bed(qps=(0,))
    direct = Direct(bed)
    direct.read(0, 0, 2 * MTU)
    direct.run_to(3 * FRAME_NS)
    direct.ack(5)
    direct.ack(0xFFFFFF)
    assert direct.qp.counters["QP_ACKS_DROPPED"] == 2 and direct.qp.acked_psn == 0xFFFFFF
    direct.ack(1)
    assert direct.qp.acked_psn == 1 and not direct.qp.records


def test_sequence_nak_replays():
    bed = make_bed(qps=(0,))
    direct = Direct(bed)
    direct.read(0, 0, 4 * MTU)
    direct.run_to(4 * FRAME_NS + 1000)
    direct.ack(2, fr.SYNDROME_NAK_SEQUENCE)
    assert direct.qp.acked_psn == 1
    direct.run_to(10 * FRAME_NS)
    assert [psn for psn, _ in direct.psns()] == [0, 1, 2, 3, 2, 3]


def test_retry_limit_enters_error():
    bed = make_bed(qps=(0,), timeout_us=100)
    direct = Direct(bed)
    direct.read(0, 0, 100)
    direct.run_to(2_000_000)
    assert direct.qp.state == ERROR
    assert direct.qp.counters["QP_TIMEOUTS"] == 8
    assert [psn for psn, _ in direct.psns()] == [0] * 8


def test_remote_access_error():
    bed = make_bed(qps=(0,))
    direct = Direct(bed)
    direct.read(0, direct.requester.config.mr_length - 10, 11)
    direct.run_to(100_000)
    assert direct.psns() == [(0, fr.SYNDROME_NAK_REMOTE_ACCESS)]
    assert direct.qp.state == ERROR


def test_late_duplicate_after_retirement():
    bed = make_bed(qps=(0,), window=16)
    direct = Direct(bed)
    direct.read(0, 0, 4 * MTU)
    direct.run_to(5 * FRAME_NS)
    direct.ack(3)
    direct.read(0, 0, 4 * MTU)
    assert direct.qp.counters["QP_DUPLICATES"] == 1
    assert direct.qp.next_psn == 4 and direct.qp.acked_psn == 3
    direct.read(4, 0x10000, 100)
    direct.run_to(10 * FRAME_NS)
    assert [psn for psn, _ in direct.psns()] == [0, 1, 2, 3, 4]


def test_link_loss_replays_from_acked():
    bed = make_bed(qps=(0,), timeout_us=10_000)
    direct = Direct(bed)
    direct.read(0, 0, 6 * MTU)
    direct.run_to(2 * FRAME_NS + 1000)
    direct.ack(1)
    bed.responder.set_link(False, direct.now)
    assert direct.qp.deadline is None
    direct.run_to(direct.now + 1_000_000)
    assert len(direct.received) == 2
    bed.responder.set_link(True, direct.now)
    direct.run_to(direct.now + 10 * FRAME_NS)
    assert [psn for psn, _ in direct.psns()] == [0, 1, 2, 3, 4, 5]
    assert bed.responder.free_slots() == 8


def test_bridge_reset_replays():
    bed = make_bed(qps=(0,), latency=2000)
    direct = Direct(bed)
    direct.read(0, 0, 2 * MTU)
    direct.run_to(1000)
    assert bed.responder.tags
    bed.responder.bridge_reset(0, direct.now)
    bed.responder.bridge_reset(1, direct.now)
    assert bed.responder.counters["FAILED_COMPLETIONS"] > 0
    direct.run_to(200_000)
    assert [psn for psn, _ in direct.psns()] == [0, 1]
    assert bed.responder.gen == [1, 1]


# Second-review rules, one test each

def test_rule1_slot_never_freed_while_read():
    bed = make_bed(qps=(0,))
    direct = Direct(bed)
    direct.read(0, 0, 2 * MTU)
    direct.run_to(10_000)
    sending = [slot for slot in bed.responder.slots if slot.sending_until is not None]
    assert len(sending) == 1 and sending[0].psn == 0
    direct.ack(0, fr.SYNDROME_NAK_SEQUENCE)
    assert direct.qp.epoch == 1 and sending[0].busy and sending[0].epoch == 0
    direct.run_to(FRAME_NS + 1)
    assert not sending[0].busy
    direct.run_to(6 * FRAME_NS)
    packets = direct.received
    assert [packet.psn for packet in packets] == [0, 0, 1]
    assert packets[0].payload == packets[1].payload
    assert bed.responder.free_slots() == 8
    with pytest.raises(EngineError):
        bed.responder._free(bed.responder.slots[0])


def test_rule2_fifo_reset_reaches_other_side_by_synchronizer():
    from refmodel.fifo import AsyncFifo
    for reset_side in ("write", "read"):
        fifo = AsyncFifo(depth=16)
        log = fifo.run(write_period=8.0, read_period=20.0, reset_side=reset_side,
                       reset_at=400.0, reset_length=50.0, until=3000.0)
        assert log.problems() == []
        assert log.clears and log.delivered


def test_rule3_error_nak_keeps_its_place():
    bed = make_bed(qps=(0,))
    direct = Direct(bed)
    direct.read(0, 0, 3 * MTU)
    direct.read(5, 0, 100)
    direct.read(3, direct.requester.config.mr_length, 100)
    direct.run_to(40_000)
    direct.ack(1, fr.SYNDROME_NAK_SEQUENCE)
    direct.run_to(10 * FRAME_NS)
    assert direct.psns() == [(0, None), (1, None), (1, None), (2, None),
                             (3, fr.SYNDROME_NAK_SEQUENCE), (3, fr.SYNDROME_NAK_REMOTE_ACCESS)]
    assert direct.qp.state == ERROR


def test_rule4_duplicate_read_by_range():
    bed = make_bed(qps=(0,), timeout_us=10_000)
    direct = Direct(bed)
    direct.read(0, 0, 10 * MTU)
    direct.run_to(6 * FRAME_NS - 1000)
    direct.ack(2)
    assert direct.qp.next_tx_psn == 6
    epoch = direct.qp.epoch
    direct.read(1, MTU, 9 * MTU)
    assert direct.qp.counters["QP_DUPLICATES"] == 1 and direct.qp.epoch == epoch
    direct.read(8, 8 * MTU, 2 * MTU)
    assert direct.qp.counters["duplicates_ignored"] == 1 and direct.qp.epoch == epoch
    direct.read(4, 4 * MTU, 6 * MTU)
    assert direct.qp.epoch == epoch + 1 and direct.qp.next_tx_psn == 4
    direct.run_to(20 * FRAME_NS)
    assert [psn for psn, _ in direct.psns()] == [0, 1, 2, 3, 4, 5, 4, 5, 6, 7, 8, 9]


def test_rule5_host_port_discards_until_start_code():
    from esino_lab.protocol import encode_command
    from refmodel.hostport import HostPortTarget
    target = HostPortTarget(synchronized=True)
    write = encode_command(0x02, 0x11, address=0x0000_0008, data=0x1234_5678)
    target.receive(write[:5])
    target.reset()
    target.receive(bytes([0x02, 0x22, 0x00, 0x00, 0x00, 0x08, 0xAA, 0xBB, 0xCC, 0xDD]))
    assert target.registers.get(0x8) is None and target.replies == []
    target.receive(encode_command(0x02, 0x30, address=0x0000_0008, data=0x0BAD_CAFE))
    assert target.registers.get(0x8) is None
    target.receive(encode_command(0x05, 0x31))
    target.receive(encode_command(0x02, 0x33, address=0x0000_0008, data=0x0BAD_CAFE))
    assert target.registers[0x8] == 0x0BAD_CAFE
    payload = bytes([0x7E, 0x7D, 0x5E, 0x5D] * 4)
    load = encode_command(0x03, 0x44, address=0x1000, data=payload)
    assert load.count(0x7E) == 1 and load[0] == 0x7E
    target.receive(load)
    assert target.memory[0x1000:0x1000 + len(payload)] == payload
    assert [reply[:2] for reply in target.replies] == [(0x30, 0x03), (0x31, 0x00), (0x33, 0x00),
                                                       (0x44, 0x00)]


def test_rule6_ninth_read_takes_oldest_as_acked():
    bed = make_bed(qps=(0,), timeout_us=300, latency=1000)
    direct = Direct(bed)
    for psn in range(8):
        direct.read(psn, psn * 0x100, 100)
    direct.run_to(308_500)
    assert [psn for psn, _ in direct.psns()] == list(range(8))
    assert direct.qp.counters["QP_TIMEOUTS"] == 1
    assert direct.qp.next_tx_psn == 0 and direct.qp.highest_sent == 7
    direct.read(8, 0x800, 100)
    assert direct.qp.acked_psn == 0 and direct.qp.counters["implicit_acks"] == 1
    assert len(direct.qp.records) == 8 and direct.qp.expected_psn == 9

    bed = make_bed(qps=(0,), window=1, timeout_us=10_000)
    direct = Direct(bed)
    for record in range(8):
        direct.read(2 * record, 2 * record * MTU, 2 * MTU)
    direct.run_to(FRAME_NS + 1000)
    direct.read(16, 0x20000, 100)
    assert direct.qp.expected_psn == 16
    for psn in range(16):
        direct.run_to(direct.now + FRAME_NS + 5000)
        direct.ack(psn)
    direct.run_to(direct.now + 2 * FRAME_NS)
    assert direct.psns()[-2:] == [(15, None), (16, fr.SYNDROME_NAK_INVALID_REQUEST)]
    assert direct.qp.state == ERROR


def test_line_rate_with_bridge_latency():
    bed = make_bed(qps=(0, 1), latency=250, window=32, ack_every=4, timeout_us=1000)
    for qp in (0, 1):
        requester_of(bed, qp).read(va_of(bed, qp), 32 * MTU)
    assert bed.run(100_000_000, step_ns=500)
    responses = [(time, packet) for time, packet in bed.responder.sent
                 if packet.opcode in fr.READ_RESPONSES]
    assert len(responses) == 64
    first_start = responses[0][0] - FRAME_NS
    payload = sum(len(packet.payload) for _, packet in responses)
    rate = payload * 8 / (responses[-1][0] - first_start)
    assert rate == pytest.approx(4096 / 4182, rel=1e-3)
