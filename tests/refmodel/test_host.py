"""Host memory image, bridge completions and host port frames."""

import pytest

from esino_lab import protocol as hp
from helpers import shared_memory
from refmodel.host import (CPL_ERROR, Bridge, HostRequest, beat_enables, blocks, channel_address,
                           channel_of, lfsr_next)
from refmodel.hostport import HostPortTarget


@pytest.fixture
def memory():
    memory = shared_memory()
    memory.fill_random(0, 1 << 14, seed=11)
    return memory


def collect(bridge, now):
    return [(completion.tag, completion.first_beat, len(completion.enables), completion.last)
            for completion in bridge.poll(now)]


def test_channel_mapping(memory):
    assert channel_of(0x1FF) == 0 and channel_of(0x200) == 1 and channel_of(0x400) == 0
    assert channel_address(0x0603) == 0x0203
    memory.write(0x3F0, bytes(range(32)))
    assert memory.channels[1][0x1F0:0x200] == bytes(range(16))
    assert memory.channels[0][0x200:0x210] == bytes(range(16, 32))
    assert memory.read(0x3F0, 32) == bytes(range(32))


def test_blocks_split_at_512():
    assert blocks(0x1003, 4096) == [(0x1003, 509)] + [(0x1200 + 512 * i, 512)
                                                      for i in range(7)] + [(0x2000, 3)]
    assert len(blocks(0x1003, 4096)) == 9


def test_request_checks():
    with pytest.raises(ValueError):
        HostRequest(1, 0x1F0, 32).check()
    with pytest.raises(ValueError):
        HostRequest(1, 0x0, 0).check()
    HostRequest(1, 0x1E0, 32).check()


def test_split_completions(memory):
    bridge = Bridge(memory, split=64)
    bridge.submit(HostRequest(5, 0x0C3, 200), 0)
    chunks = bridge.poll(0)
    assert [(chunk.first_beat, len(chunk.enables), chunk.last) for chunk in chunks] == [
        (0, 8, False), (8, 8, False), (16, 8, False), (24, 2, True)]
    assert chunks[0].enables[0] == 0xF8 and chunks[-1].enables[-1] == 0x07
    data = b"".join(bytes(byte for lane, byte in enumerate(chunk.data[i * 8:i * 8 + 8])
                          if chunk.enables[i] >> lane & 1)
                    for chunk in chunks for i in range(len(chunk.enables)))
    assert data == memory.read(0x0C3, 200)
    beats = chunks[0].beats()
    assert beats[0][:5] == (5, 0, 0, False, 0) and beats[0][5] == 0xF8
    assert beats[0][6] == int.from_bytes(chunks[0].data[:8], "little")


def test_beat_enables():
    assert beat_enables(3, 2) == [0x18]
    assert beat_enables(6, 4) == [0xC0, 0x03]


def test_latency_and_arrival_order(memory):
    bridge = Bridge(memory, split=256, latency=100)
    bridge.submit(HostRequest(1, 0x000, 512), 0)
    bridge.submit(HostRequest(2, 0x400, 64), 100)
    assert collect(bridge, 799) == []
    assert collect(bridge, 800) == [(1, 0, 32, False), (1, 32, 32, True)]
    assert collect(bridge, 900) == [(2, 0, 8, True)]


def test_lfsr_sequence():
    state, seen = 1, set()
    for _ in range(65535):
        seen.add(state)
        state = lfsr_next(state)
    assert state == 1 and len(seen) == 65535
    assert lfsr_next(0x0001) == 0x8000 and lfsr_next(0x8000) == 0x4000
    assert lfsr_next(0x002D) == 0x0016 and lfsr_next(0x0004) == 0x8002


def test_lfsr_order_reorders_tags(memory):
    bridge = Bridge(memory, split=64, order="lfsr", seed=0x1234)
    for tag in range(8):
        bridge.submit(HostRequest(tag, 0x400 * tag, 256), 0)
    released = bridge.poll(0)
    tags = [chunk.tag for chunk in released]
    assert tags != sorted(tags)
    for tag in range(8):
        offsets = [chunk.first_beat for chunk in released if chunk.tag == tag]
        assert offsets == [0, 8, 16, 24]


def test_bridge_buffer_holds_sixteen(memory):
    bridge = Bridge(memory, latency=1000)
    for tag in range(20):
        bridge.submit(HostRequest(tag, 0x400 * tag, 8), 0)
    assert collect(bridge, 0) == []
    assert sum(entry is not None for entry in bridge.entries) == 16
    assert len(bridge.reset()) == 20


def test_out_of_memory_read(memory):
    bridge = Bridge(memory)
    bridge.submit(HostRequest(3, 1 << 27, 8), 0)
    assert [chunk.status for chunk in bridge.poll(0)] == [CPL_ERROR]


def test_host_write_with_byte_enables(memory):
    bridge = Bridge(memory)
    memory.write(0x100, bytes(8))
    bridge.submit(HostRequest(0, 0x100, 8, write=True, wdata=0x8877665544332211, wbe=0x81), 0)
    assert memory.read(0x100, 8) == bytes([0x11, 0, 0, 0, 0, 0, 0, 0x88])


def test_host_port_frames():
    assert hp.escape(b"\x01\x7e\x7d") == b"\x01\x7d\x5e\x7d\x5d"
    assert hp.encode_command(hp.OP_READ, 0x7E, address=0x7D00_0010) == bytes(
        [0x7E, 0x01, 0x7D, 0x5E, 0x7D, 0x5D, 0x00, 0x00, 0x10])
    target = HostPortTarget(registers={0x0: 0x5244_4D41})
    parser = hp.ReplyParser()
    commands = [(0x0F, hp.OP_READ, {"address": 0x0}), (0x10, hp.OP_SYNC, {}),
                (0x11, hp.OP_READ, {"address": 0x0}), (0x12, hp.OP_READ, {"address": 0x4}),
                (0x13, hp.OP_LOAD, {"address": 0x8, "data": bytes(12)})]
    for tag, opcode, fields in commands:
        parser.expect(tag, opcode)
        target.receive(hp.encode_command(opcode, tag, **fields))
    for tag, status, payload in target.replies:
        parser.receive(hp.encode_reply(tag, status, payload))
    assert parser.replies == [(0x0F, hp.STATUS_NOT_SYNCHRONIZED, b""),
                              (0x10, hp.STATUS_OK, b""),
                              (0x11, hp.STATUS_OK, b"\x52\x44\x4d\x41"),
                              (0x12, hp.STATUS_BUS_ERROR, bytes(4)),
                              (0x13, hp.STATUS_MALFORMED, b"")]


def test_reads_and_writes_in_arrival_order(memory):
    bridge = Bridge(memory, latency=10)
    memory.write(0x2000, bytes(8))
    for tag in range(16):
        bridge.submit(HostRequest(tag, 0x400 * tag, 8), 0)
    bridge.submit(HostRequest(16, 0x2000, 8), 0)
    bridge.submit(HostRequest(0, 0x2000, 8, write=True, wdata=0x1122334455667788, wbe=0xFF), 0)
    bridge.submit(HostRequest(17, 0x2000, 8), 0)
    assert memory.read(0x2000, 8) == bytes(8)
    released = bridge.poll(1000) + bridge.poll(2000)
    data = {chunk.tag: chunk.data for chunk in released}
    assert data[16] == bytes(8)
    assert data[17] == (0x1122334455667788).to_bytes(8, "little")
