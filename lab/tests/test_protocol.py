import random

import pytest

from esino_lab import protocol as hp
from fake_board import LoopTransport
from refmodel.hostport import HostPortTarget


def parse(replies, expected):
    parser = hp.ReplyParser()
    for tag, opcode, count in expected:
        parser.expect(tag, opcode, count)
    parser.receive(b"".join(hp.encode_reply(*reply) for reply in replies))
    return parser


# frames

def test_escape_of_start_and_escape_codes():
    assert hp.escape(b"\x01\x7e\x7d\x5e") == b"\x01\x7d\x5e\x7d\x5d\x5e"


def test_command_encoding():
    assert hp.encode_command(hp.OP_READ, 0x7E, address=0x7D00_0010) == bytes(
        [0x7E, 0x01, 0x7D, 0x5E, 0x7D, 0x5D, 0x00, 0x00, 0x10])
    assert hp.encode_command(hp.OP_WRITE, 1, address=0x8, data=0x0102_7E04) == bytes(
        [0x7E, 0x02, 0x01, 0, 0, 0, 0x08, 0x01, 0x02, 0x7D, 0x5E, 0x04])
    assert hp.encode_command(hp.OP_LOAD, 2, address=0x100, data=bytes(8)) == bytes(
        [0x7E, 0x03, 0x02, 0, 0, 0x01, 0x00, 0x00, 0x08]) + bytes(8)
    assert hp.encode_command(hp.OP_TRACE, 3, first=0x10, count=0x100) == bytes(
        [0x7E, 0x04, 0x03, 0x00, 0x10, 0x01, 0x00])
    assert hp.encode_command(hp.OP_SYNC, 4) == bytes([0x7E, 0x05, 0x04])
    assert hp.encode_command(hp.OP_MEMORY_READ, 5, address=0x0400_0200, count=512) == bytes(
        [0x7E, 0x06, 0x05, 0x04, 0x00, 0x02, 0x00, 0x02, 0x00])


def test_start_code_only_at_frame_start():
    frame = hp.encode_command(hp.OP_LOAD, 0x7E, address=0x7E7E_7D78, data=bytes([0x7E] * 16))
    assert frame.count(hp.START) == 1 and frame[0] == hp.START


def test_reply_lengths():
    assert [hp.reply_length(opcode) for opcode in (hp.OP_READ, hp.OP_WRITE, hp.OP_LOAD,
                                                   hp.OP_SYNC)] == [5, 1, 1, 1]
    assert hp.reply_length(hp.OP_TRACE, 3) == 1 + 27
    assert hp.reply_length(hp.OP_MEMORY_READ, 64) == 65
    assert hp.reply_bytes_at_most(hp.OP_READ) == 13


# reply parsing

def test_replies_of_every_command_and_status():
    replies = [(1, hp.STATUS_OK, b"\x7e\x7d\x00\x01"), (2, hp.STATUS_BUS_ERROR, bytes(4)),
               (3, hp.STATUS_OK, b""), (4, hp.STATUS_BUS_ERROR, b""),
               (5, hp.STATUS_OK, bytes(range(18))), (6, hp.STATUS_MALFORMED, b""),
               (7, hp.STATUS_OK, b""), (8, hp.STATUS_OK, bytes(16)),
               (9, hp.STATUS_READ_FAILED, b""), (10, hp.STATUS_NOT_SYNCHRONIZED, b""),
               (11, hp.STATUS_NOT_SYNCHRONIZED, b"")]
    expected = [(1, hp.OP_READ, 0), (2, hp.OP_READ, 0), (3, hp.OP_WRITE, 0),
                (4, hp.OP_WRITE, 0), (5, hp.OP_TRACE, 2), (6, hp.OP_LOAD, 0),
                (7, hp.OP_SYNC, 0), (8, hp.OP_MEMORY_READ, 16), (9, hp.OP_MEMORY_READ, 16),
                (10, hp.OP_READ, 0), (11, hp.OP_TRACE, 4)]
    parser = parse(replies, expected)
    assert parser.replies == replies
    assert not parser.expected and not parser.strays


def test_trace_refused_carries_no_entries():
    parser = parse([(1, hp.STATUS_BUS_ERROR, b""), (2, hp.STATUS_OK, bytes(4))],
                   [(1, hp.OP_TRACE, 8), (2, hp.OP_READ, 0)])
    assert parser.replies == [(1, hp.STATUS_BUS_ERROR, b""), (2, hp.STATUS_OK, bytes(4))]


def test_replies_with_tags_out_of_order_and_split_anywhere():
    generator = random.Random(5)
    expected = [(tag, hp.OP_READ, 0) for tag in range(0x70, 0x90)]
    replies = [(tag, hp.STATUS_OK, bytes([tag, 0x7E, 0x7D, tag])) for tag in range(0x70, 0x90)]
    generator.shuffle(replies)
    stream = b"".join(hp.encode_reply(*reply) for reply in replies)
    parser = hp.ReplyParser()
    for tag, opcode, count in expected:
        parser.expect(tag, opcode, count)
    position = 0
    while position < len(stream):
        step = generator.randint(1, 7)
        parser.receive(stream[position:position + step])
        position += step
    assert parser.replies == replies


def test_stray_and_cut_short_frames():
    parser = hp.ReplyParser()
    parser.expect(0x21, hp.OP_READ)
    cut = hp.encode_reply(0x21, hp.STATUS_OK, b"\x01\x02\x03\x04")[:4]
    stray = hp.encode_reply(0x55, hp.STATUS_OK, b"\x09\x09\x09\x09")
    parser.receive(b"\x00\x01" + cut + stray + hp.encode_reply(0x21, 0, b"\x05\x06\x07\x08"))
    assert parser.strays == [0x55]
    assert parser.replies == [(0x21, hp.STATUS_OK, b"\x05\x06\x07\x08")]


def test_unescaper_discards_until_start_after_reset():
    unescaper = hp.Unescaper()
    for byte in hp.encode_command(hp.OP_READ, 1, address=4)[:4]:
        unescaper.feed(byte)
    unescaper.reset()
    outputs = [unescaper.feed(byte) for byte in b"\x11\x22" + bytes([hp.START, 0x7D, 0x5E])]
    assert outputs == [None, None, "start", None, 0x7E] and unescaper.discarded == 2


# pipelined host port

class ReorderingTransport(LoopTransport):
    """Hands the replies back in reverse order, which the port never does, to test the match."""

    def read(self, timeout):
        fresh = self.target.replies[self.delivered:]
        self.delivered = len(self.target.replies)
        return b"".join(hp.encode_reply(*reply) for reply in reversed(fresh))


def synchronized_target():
    return HostPortTarget(registers={4 * index: index * 0x0101_0101 for index in range(64)},
                          synchronized=True)


def test_replies_matched_by_tag():
    host = hp.HostPort(ReorderingTransport(synchronized_target()))
    assert host.read_many([4 * index for index in range(40)]) == [
        index * 0x0101_0101 for index in range(40)]


class CountingTransport(LoopTransport):
    """Records the worst-case reply bytes of the commands in flight at every write."""

    def __init__(self, target):
        super().__init__(target)
        self.in_flight = []

    def write(self, data):
        super().write(data)
        self.in_flight.append(self.frames - self.replies)


def test_reply_bytes_in_flight_stay_in_the_window():
    transport = CountingTransport(synchronized_target())
    host = hp.HostPort(transport, window_bytes=100)
    host.read_many([0] * 50)
    per_read = hp.reply_bytes_at_most(hp.OP_READ)
    assert max(transport.in_flight) * per_read <= 100
    assert max(transport.in_flight) == 100 // per_read


def test_a_reply_above_the_window_goes_alone():
    target = synchronized_target()
    target.memory[0:1024] = bytes(range(256)) * 4
    transport = CountingTransport(target)
    host = hp.HostPort(transport, window_bytes=600)
    assert host.memory_read(0, 1024) == bytes(range(256)) * 4
    assert max(transport.in_flight) == 1


def test_memory_read_split_at_512_byte_boundaries():
    target = synchronized_target()
    transport = LoopTransport(target)
    host = hp.HostPort(transport)
    target.memory[0x1F8:0x408] = bytes(range(256)) * 2 + bytes(16)
    assert host.memory_read(0x1F8, 0x210) == bytes(target.memory[0x1F8:0x408])
    assert transport.commands() == [(hp.OP_MEMORY_READ, 0x1F8), (hp.OP_MEMORY_READ, 0x200),
                                    (hp.OP_MEMORY_READ, 0x400)]


def test_load_split_into_1024_byte_commands():
    target = synchronized_target()
    transport = LoopTransport(target)
    data = bytes(random.Random(2).randbytes(2560))
    hp.HostPort(transport).load(0x800, data)
    assert target.memory[0x800:0x800 + 2560] == data
    assert transport.commands() == [(hp.OP_LOAD, 0x800), (hp.OP_LOAD, 0xC00),
                                    (hp.OP_LOAD, 0x1000)]


def test_trace_split_into_256_entries():
    target = synchronized_target()
    target.bus.entries = [index * 0x0100_0000_0001 for index in range(600)]
    transport = LoopTransport(target)
    assert hp.HostPort(transport, window_bytes=4096).trace(0, 600) == target.bus.entries
    assert transport.commands() == [(hp.OP_TRACE, 0), (hp.OP_TRACE, 256), (hp.OP_TRACE, 512)]


@pytest.mark.parametrize("call", [lambda host: host.load(4, bytes(8)),
                                  lambda host: host.memory_read(0, 12),
                                  lambda host: host.trace(4000, 100),
                                  lambda host: host.trace(0, 0)])
def test_limits_checked_before_sending(call):
    transport = LoopTransport(synchronized_target())
    with pytest.raises(ValueError):
        call(hp.HostPort(transport))
    assert not transport.stream


# statuses, time-out and synchronization

def test_statuses_raise_their_errors():
    target = synchronized_target()
    target.memory = bytearray(1024)
    host = hp.HostPort(LoopTransport(target))
    with pytest.raises(hp.BusError, match="read of SCRATCH") as failure:
        host.read(0x1000, name="SCRATCH")
    assert failure.value.register == "SCRATCH" and failure.value.address == 0x1000
    with pytest.raises(hp.ReadFailed):
        host.memory_read(1024, 8)
    target.failed_blocks.add(1)
    with pytest.raises(hp.ReadFailed):
        host.memory_read(512, 8)


def test_not_synchronized_after_reset_then_sync():
    target = synchronized_target()
    host = hp.HostPort(LoopTransport(target))
    target.reset()
    with pytest.raises(hp.NotSynchronized):
        host.read(4)
    host.sync()
    assert host.read(4) == 0x0101_0101


def test_time_out_on_a_lost_reply():
    transport = LoopTransport(synchronized_target())
    transport.lost = {2}
    host = hp.HostPort(transport, timeout=0.25)
    with pytest.raises(hp.ReplyTimeout):
        host.read_many([0, 4, 8])
    assert transport.waited == 0.25


def test_sync_drops_late_replies_and_repeats_until_answered():
    target = synchronized_target()
    transport = LoopTransport(target)
    host = hp.HostPort(transport)
    transport.lost = {1, 3}
    with pytest.raises(hp.ReplyTimeout):
        host.read_many([0, 4])
    host.sync()
    assert host.read(8) == 0x0202_0202
    assert not host.abandoned and not host.parser.expected


def test_operation_repeats_from_its_start():
    target = synchronized_target()
    transport = LoopTransport(target)
    host = hp.HostPort(transport)
    calls = []

    def operation():
        calls.append(len(calls))
        first = host.read(0)
        if len(calls) == 1:
            target.reset()
        return first, host.read(4)

    assert host.operation(operation) == (0, 0x0101_0101)
    assert calls == [0, 1] and host.retries == 1


def test_operation_gives_up_after_three_repeats():
    target = synchronized_target()
    host = hp.HostPort(LoopTransport(target))

    def operation():
        target.reset()
        return host.read(0)

    with pytest.raises(hp.NotSynchronized):
        host.operation(operation)
    assert host.retries == hp.HostPort.OPERATION_RETRIES


def test_nested_operation_repeats_only_the_outer_one():
    target = synchronized_target()
    host = hp.HostPort(LoopTransport(target))
    outer = []
    inner = []

    def inner_operation():
        inner.append(1)
        if len(inner) == 1:
            target.reset()
        return host.read(0)

    def outer_operation():
        outer.append(1)
        return host.operation(inner_operation)

    host.operation(outer_operation)
    assert len(outer) == 2 and len(inner) == 2
