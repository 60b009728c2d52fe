"""Top-level tests of the host port's sync step and memory read command, the crossbar's host-port
tag, and the build identity and clock status registers, over the raw byte protocol."""

import cocotb
from cocotb.triggers import RisingEdge, Timer

import registers as reg
from board import TestbenchError, now_ps
from env import Env, bring_up, host_base, mark_board_dirty
from esino_lab import protocol as hp

MTU = 4096
ALL_PORTS = (0, 1, 2, 3)
BLOCK = 512
HOST_MEMORY_END = 0x0800_0000
LONGEST_LATENCY = 65535

# host memory of the memory reads, apart from the QPs' regions
READ_AREA = 0x0700_0000


# helpers

def hooks(dut):
    return dut.hooks


def value(handle) -> int:
    return int(handle.value)


def frame(opcode: int, tag: int, **fields) -> bytes:
    return hp.encode_command(opcode, tag, **fields)


def short_reply(tag: int, status: int) -> bytes:
    """The whole reply of a sync, a refusal or a failed read: start code, tag and status."""
    return hp.encode_reply(tag, status)


def text(data: bytes) -> str:
    shown = data[:24].hex(" ")
    return f"{shown} and {len(data) - 24} more" if len(data) > 24 else (shown or "nothing")


async def collect_quiet(env, start: int, quiet_us: float, timeout_us: float) -> bytes:
    """Bytes from the port after position start, once the first has come and the port has been
    quiet for quiet_us."""
    usb = env.usb
    deadline = now_ps() + int(timeout_us * 1e6)
    while True:
        usb.collect()
        if len(usb.received) > start or now_ps() > deadline:
            break
        await Timer(0.5, unit="us")
    seen = len(usb.received)
    quiet_since = now_ps()
    while now_ps() - quiet_since < quiet_us * 1e6:
        await Timer(0.5, unit="us")
        usb.collect()
        if len(usb.received) != seen:
            seen = len(usb.received)
            quiet_since = now_ps()
    reply = bytes(usb.received[start:])
    env.host.resync()
    return reply


async def exchange(env, stream: bytes, quiet_us: float = 4.0, timeout_us: float = 600.0) -> bytes:
    """Send raw bytes and return every byte the port sends back until it falls quiet."""
    env.host.resync()
    start = len(env.usb.received)
    await env.usb.write(stream)
    return await collect_quiet(env, start, quiet_us, timeout_us)


async def expect_exchange(env, stream: bytes, wanted: bytes, what: str) -> None:
    reply = await exchange(env, stream)
    if reply != wanted:
        raise TestbenchError(f"{what}: the port sent {text(reply)}, expected {text(wanted)}")


async def sync(env) -> None:
    env.host.resync()
    await env.host.sync()


async def prepared(env, address: int, length: int) -> bytes:
    """Host bytes at address with random contents loaded into the SDRAM models."""
    env.prepare_memory(address, length)
    await env.flush_memory()
    return env.memory.read(address, length)


async def reset_with_frame_waiting(env, domain: str, stream: bytes) -> bytes:
    """Hold one domain's reset, put the frames into the USB chip during it, so that the port takes
    them as soon as it takes bytes again, and return its replies."""
    task = cocotb.start_soon(env.reset_domain(domain, hold_ns=3000))
    await RisingEdge(env.domain_reset_handle(domain))
    await Timer(1500, unit="ns")
    env.host.resync()
    start = len(env.usb.received)
    await env.usb.write(stream)
    await task
    reply = await collect_quiet(env, start, quiet_us=4.0, timeout_us=200.0)
    probe = hooks(env.dut)
    delay = value(probe.host_first_take_cycle) - value(probe.host_release_cycle)
    env.dut._log.info(f"after the {domain} reset the port took its first byte {delay} cycles "
                      f"after the release, a byte waiting at the release: "
                      f"{value(probe.host_byte_waiting)}")
    if value(probe.host_first_take_cycle) < 0:
        raise TestbenchError(f"the port took no byte after the {domain} reset")
    return reply


# power-on and first cycles

@cocotb.test()
async def test_sync_after_power_on(dut):
    """After power-on every command but sync, unknown opcodes included, is answered 0x03 with
    nothing else and is not executed: SCRATCH, TRACE_READ_INDEX, XBAR_OUTSTANDING and the SDRAM
    bytes under the load read back unchanged after the sync, and no host read is issued. A load
    is refused as soon as its opcode and tag are in, and the rest of its frame is discarded."""
    env = Env(dut)
    env.start_board()
    await env.press_reset_button()
    mark_board_dirty()
    probe = hooks(dut)
    address = READ_AREA
    before = await prepared(env, address, 64)
    reads = value(probe.host_reads_issued)

    load_data = bytes(range(0x40, 0x80))
    refused = [
        ("read", frame(hp.OP_READ, 0x21, address=reg.ID)),
        ("write", frame(hp.OP_WRITE, 0x22, address=reg.SCRATCH, data=0x1234_5678)),
        ("load", frame(hp.OP_LOAD, 0x23, address=address, data=load_data)),
        ("trace", frame(hp.OP_TRACE, 0x24, first=5, count=1)),
        ("memory read", frame(hp.OP_MEMORY_READ, 0x25, address=address, count=64)),
        ("unknown opcode 0x00", bytes([hp.START, 0x00, 0x26, 0x01, 0x02])),
        ("unknown opcode 0x07", bytes([hp.START, 0x07, 0x27, 0x01, 0x02])),
        ("unknown opcode 0xFF", bytes([hp.START, 0xFF, 0x28])),
    ]
    for what, stream in refused:
        await expect_exchange(env, stream, short_reply(stream[2], hp.STATUS_NOT_SYNCHRONIZED),
                              f"{what} before sync")

    # the refusal comes before the rest of the frame is sent
    stream = frame(hp.OP_LOAD, 0x2A, address=address, data=load_data)
    await expect_exchange(env, stream[:3], short_reply(0x2A, hp.STATUS_NOT_SYNCHRONIZED),
                          "load head before sync")
    rest = await exchange(env, stream[3:], timeout_us=20.0)
    if rest:
        raise TestbenchError(f"the rest of a refused load brought {text(rest)}")

    await expect_exchange(env, frame(hp.OP_SYNC, 0x30), short_reply(0x30, hp.STATUS_OK), "sync")
    await expect_exchange(env, frame(hp.OP_SYNC, 0x31), short_reply(0x31, hp.STATUS_OK),
                          "second sync")
    scratch, read_index, outstanding, identity = await env.host.read_many(
        [reg.SCRATCH, reg.TRACE_READ_INDEX, reg.XBAR_OUTSTANDING, reg.ID])
    after = await env.sdram_bytes(address, 64)
    problems = []
    if scratch != 0:
        problems.append(f"SCRATCH 0x{scratch:08x}")
    if read_index != 0:
        problems.append(f"TRACE_READ_INDEX {read_index}")
    if outstanding != 0:
        problems.append(f"XBAR_OUTSTANDING 0x{outstanding:08x}")
    if after != before:
        problems.append("the SDRAM bytes under the refused load changed")
    if value(probe.host_reads_issued) != reads:
        problems.append(f"{value(probe.host_reads_issued) - reads} host reads issued")
    if identity != reg.ID_VALUE:
        problems.append(f"ID 0x{identity:08x} after the sync")
    if problems:
        raise TestbenchError("commands before the sync took effect: " + ", ".join(problems))


@cocotb.test()
async def test_command_first_cycle_after_core_reset(dut):
    """Frames that wait in the USB chip through a core reset: a write is answered 0x03 and SCRATCH
    keeps its reset value, a memory read is answered 0x03 with no host read, and a sync ahead of
    a write is taken, so that the write lands."""
    env = await bring_up(dut, ports=())
    probe = hooks(dut)
    await env.host.write(reg.SCRATCH, 0x5A5A_0001)

    reply = await reset_with_frame_waiting(
        env, "core", frame(hp.OP_WRITE, 0x41, address=reg.SCRATCH, data=0x1234_5678))
    if reply != short_reply(0x41, hp.STATUS_NOT_SYNCHRONIZED):
        raise TestbenchError(f"write after the core reset: the port sent {text(reply)}")
    await sync(env)
    scratch = await env.host.read(reg.SCRATCH)
    assert scratch == 0, f"SCRATCH 0x{scratch:08x} after a refused write, expected its reset value"

    reads = value(probe.host_reads_issued)
    reply = await reset_with_frame_waiting(
        env, "core", frame(hp.OP_MEMORY_READ, 0x42, address=READ_AREA, count=64))
    if reply != short_reply(0x42, hp.STATUS_NOT_SYNCHRONIZED):
        raise TestbenchError(f"memory read after the core reset: the port sent {text(reply)}")
    assert value(probe.host_reads_issued) == reads, "a refused memory read issued a host read"
    await sync(env)

    stream = (frame(hp.OP_SYNC, 0x43)
              + frame(hp.OP_WRITE, 0x44, address=reg.SCRATCH, data=0xC0FF_EE11))
    reply = await reset_with_frame_waiting(env, "core", stream)
    wanted = short_reply(0x43, hp.STATUS_OK) + short_reply(0x44, hp.STATUS_OK)
    if reply != wanted:
        raise TestbenchError(f"sync and write after the core reset: the port sent {text(reply)}, "
                             f"expected {text(wanted)}")
    scratch = await env.host.read(reg.SCRATCH)
    assert scratch == 0xC0FF_EE11, f"SCRATCH 0x{scratch:08x} after the write behind the sync"


@cocotb.test()
async def test_command_first_cycle_after_usb_reset(dut):
    """The same with a usb_clk reset alone: the refused write leaves SCRATCH as written before
    the reset, the sync ahead of a write is taken, and RESET_EVENTS counts both resets."""
    env = await bring_up(dut, ports=())
    await env.host.write(reg.SCRATCH, 0x5A5A_0002)
    events = (await env.host.read(reg.RESET_EVENTS) >> 8) & 0xFF

    reply = await reset_with_frame_waiting(
        env, "usb", frame(hp.OP_WRITE, 0x51, address=reg.SCRATCH, data=0x1234_5678))
    if reply != short_reply(0x51, hp.STATUS_NOT_SYNCHRONIZED):
        raise TestbenchError(f"write after the usb_clk reset: the port sent {text(reply)}")
    await sync(env)
    scratch = await env.host.read(reg.SCRATCH)
    assert scratch == 0x5A5A_0002, f"SCRATCH 0x{scratch:08x} after a refused write"

    stream = (frame(hp.OP_SYNC, 0x52)
              + frame(hp.OP_WRITE, 0x53, address=reg.SCRATCH, data=0xC0FF_EE22))
    reply = await reset_with_frame_waiting(env, "usb", stream)
    wanted = short_reply(0x52, hp.STATUS_OK) + short_reply(0x53, hp.STATUS_OK)
    if reply != wanted:
        raise TestbenchError(f"sync and write after the usb_clk reset: the port sent "
                             f"{text(reply)}, expected {text(wanted)}")
    scratch, after = await env.host.read_many([reg.SCRATCH, reg.RESET_EVENTS])
    assert scratch == 0xC0FF_EE22, f"SCRATCH 0x{scratch:08x} after the write behind the sync"
    assert (after >> 8) & 0xFF == events + 2, f"RESET_EVENTS 0x{after:08x}, {events} usb before"


# commands queued beyond the port's buffers

SCRATCH_VALUE = 0x7E5A_7DA5
QUEUED_REGISTERS = ((reg.ID, reg.ID_VALUE), (reg.SCRATCH, SCRATCH_VALUE),
                    (reg.VERSION, reg.VERSION_VALUE))


async def queued_reads(env, count: int, timeout_us: float = 2000.0) -> None:
    """count register reads written into the USB chip at once, as fast as it takes them, with
    every reply byte read as it comes, so that TXE# stays low. Every reply must come in order
    with its value, the last within timeout_us of handing the last block to the chip."""
    expected = []
    stream = bytearray()
    for index in range(count):
        tag = index & 0xFF
        address, data = QUEUED_REGISTERS[index % len(QUEUED_REGISTERS)]
        stream += frame(hp.OP_READ, tag, address=address)
        expected.append((tag, hp.STATUS_OK, data.to_bytes(4, "big")))

    # The tags repeat every 256 commands, so the replies are split here by their length alone.
    replies = []
    unescaper = hp.Unescaper()

    def take(data):
        for byte in data:
            if unescaper.feed(byte) is None or len(unescaper.frame) < 2:
                continue
            tag, status = unescaper.frame[0], unescaper.frame[1]
            length = (hp.reply_length(hp.OP_READ) if status == hp.STATUS_OK
                      else hp.failed_reply_length(hp.OP_READ, status))
            if len(unescaper.frame) == 1 + length:
                replies.append((tag, status, bytes(unescaper.frame[2:])))
                unescaper.frame = None

    env.host.resync()
    position = len(env.usb.received)
    await env.usb.write(bytes(stream))
    written_ps = now_ps()
    deadline = written_ps + int(timeout_us * 1e6)
    while len(replies) < count and now_ps() < deadline:
        await Timer(2, unit="us")
        env.usb.collect()
        take(bytes(env.usb.received[position:]))
        position = len(env.usb.received)
    env.host.resync()

    if len(replies) < count:
        usb = env.usb.handle
        raise TestbenchError(
            f"{count} queued reads: {len(replies)} replies within {timeout_us:.0f} us of the last "
            f"command block, {value(usb.in_level)} bytes still in the USB chip, RXF# "
            f"{value(usb.rxf_n)}, TXE# {value(usb.txe_n)}, RD# {value(usb.rd_n)}, WR# "
            f"{value(usb.wr_n)}")
    wrong = [index for index, (got, wanted) in enumerate(zip(replies, expected)) if got != wanted]
    if wrong or len(replies) != count:
        index = wrong[0] if wrong else count
        raise TestbenchError(f"{count} queued reads: {len(replies)} replies, {len(wrong)} wrong, "
                             f"the first at reply {index}: {replies[index:index + 1]}")
    env.dut._log.info(f"{count} queued reads answered in order, the last within "
                      f"{(now_ps() - written_ps) / 1e6:.0f} us of the last command block")


@cocotb.test()
async def test_commands_queued_beyond_buffers(dut):
    """300 and then 600 register reads written into the USB chip at once, 2,100 and 4,200 bytes,
    with the PC reading every reply byte as it comes. The second batch is more than the chip's
    4 KB receive FIFO holds, so RXF# stays low while replies wait, and still every command is
    answered in order."""
    env = await bring_up(dut, ports=())
    await env.host.write(reg.SCRATCH, SCRATCH_VALUE)
    await queued_reads(env, 300)
    await queued_reads(env, 600)
    assert await env.host.read(reg.SCRATCH) == SCRATCH_VALUE


# memory read

@cocotb.test()
async def test_memory_read_after_load(dut):
    """A memory read sent right behind a load of the same bytes, in one USB block, returns the
    loaded bytes on both channels, and one sent ahead of the load returns the old ones."""
    env = await bring_up(dut, ports=())
    address = READ_AREA + 0x1_0000
    old = await prepared(env, address, 2 * BLOCK)
    new = env.random.randbytes(2 * BLOCK)
    replies = await env.host.transact([
        (hp.OP_MEMORY_READ, {"address": address, "count": BLOCK}),
        (hp.OP_LOAD, {"address": address, "data": new}),
        (hp.OP_MEMORY_READ, {"address": address, "count": BLOCK}),
        (hp.OP_MEMORY_READ, {"address": address + BLOCK, "count": BLOCK}),
    ])
    statuses = [status for status, _ in replies]
    assert statuses == [hp.STATUS_OK] * 4, f"statuses {statuses}"
    assert replies[0][1] == old[:BLOCK], "the read ahead of the load did not return the old bytes"
    assert replies[2][1] == new[:BLOCK], "channel A read behind the load: not the loaded bytes"
    assert replies[3][1] == new[BLOCK:], "channel B read behind the load: not the loaded bytes"

    # a short load over the middle, and a read across its edges
    patch = env.random.randbytes(64)
    replies = await env.host.transact([
        (hp.OP_LOAD, {"address": address + 0x100, "data": patch}),
        (hp.OP_MEMORY_READ, {"address": address + 0xC0, "count": 256}),
    ])
    wanted = new[0xC0:0x100] + patch + new[0x140:0x1C0]
    assert [status for status, _ in replies] == [hp.STATUS_OK] * 2
    assert replies[1][1] == wanted, "read across a short load does not show it"
    assert await env.sdram_bytes(address + 0xC0, 256) == wanted


@cocotb.test()
async def test_memory_read_reordered_completions(dut):
    """Memory reads while READs run on all four ports, behind bridges in LFSR order with a 64-byte
    split, some of them of the bytes that the READs fetch: every read returns its bytes, at least
    one of its beats came after another tag's beat, every READ completes with right bytes, and no
    tag stays outstanding or failed."""
    env = await bring_up(dut, ports=ALL_PORTS,
                         bridge={"split": 64, "latency": 200, "order": "lfsr", "seed": 23})
    probe = hooks(dut)
    interleaved = value(probe.host_beats_interleaved)
    beats = value(probe.host_beats)
    for port in ALL_PORTS:
        peer = env.peers[(port, 0)]
        for index in range(3):
            await peer.read(index * 4 * MTU + 0x1003, 3 * MTU + 100)
    await env.run_for(5)

    # blocks of their own, and blocks that the engines' READs fetch at the same time
    cases = [(READ_AREA + 0x2_0000 + BLOCK * k, BLOCK) for k in range(8)]
    cases += [(READ_AREA + 0x2_2000 + 0x48, 0x1B8), (READ_AREA + 0x2_2200 + 0x100, 0x100)]
    cases += [(host_base(port, 0) + 0x1000 + 0x1200 * port, BLOCK) for port in ALL_PORTS]
    for address, count in cases:
        wanted = await prepared(env, address, count)
        data = await env.host.memory_read(address, count)
        if data != wanted:
            first = next(i for i in range(count) if data[i:i + 1] != wanted[i:i + 1])
            raise TestbenchError(f"memory read of {count} bytes at 0x{address:08x}: byte {first} "
                                 f"differs")
        env.check()
    await env.wait_idle(timeout_us=3000)

    interleaved = value(probe.host_beats_interleaved) - interleaved
    beats = value(probe.host_beats) - beats
    dut._log.info(f"{beats} completion beats of tag 0x100, {interleaved} of them after a beat of "
                  f"another tag")
    if not interleaved:
        raise TestbenchError("no beat of a memory read followed another tag's beat, so the run "
                             "did not reorder them")
    outstanding, failed = await env.host.read_many([reg.XBAR_OUTSTANDING, reg.XBAR_FAILED])
    assert outstanding == 0, f"XBAR_OUTSTANDING 0x{outstanding:08x}"
    assert failed == 0, f"XBAR_FAILED {failed}"


@cocotb.test()
async def test_memory_read_limits(dut):
    """Unaligned addresses, counts of 0, 7, 12, 520 and 65,528, and reads across a 512-byte
    boundary are answered 0x02 with nothing else and issue no host read. The largest reads inside
    one block then work."""
    env = await bring_up(dut, ports=())
    probe = hooks(dut)
    base = READ_AREA + 0x3_0000
    cases = [("address 4 bytes off", base + 4, 8), ("address 1 byte off", base + 1, 8),
             ("count 0", base, 0), ("count 7", base, 7), ("count 12", base, 12),
             ("count 520", base, 520), ("count 65528", base, 65528),
             ("16 bytes across 512", base + 0x1F8, 16), ("512 bytes across 512", base + 8, 512),
             ("264 bytes across 512", base + 0x100, 264)]
    reads = value(probe.host_reads_issued)
    for tag, (what, address, count) in enumerate(cases, start=0x60):
        await expect_exchange(env, frame(hp.OP_MEMORY_READ, tag, address=address, count=count),
                              short_reply(tag, hp.STATUS_MALFORMED), what)
    assert value(probe.host_reads_issued) == reads, \
        f"{value(probe.host_reads_issued) - reads} host reads issued by refused commands"
    assert await env.host.read(reg.XBAR_OUTSTANDING) == 0

    for address, count in [(base + 0x1F8, 8), (base + 0x100, 256), (base + 0x200, 512),
                           (base, 512)]:
        wanted = await prepared(env, address, count)
        assert await env.host.memory_read(address, count) == wanted, \
            f"memory read of {count} bytes at 0x{address:08x}"


@cocotb.test()
async def test_memory_read_meets_clk125_reset(dut):
    """A memory read held in channel A by the longest release latency meets a clk125 reset: the
    sweep fails tag 0x100, the reply is 0x04 with no data, XBAR_FAILED counts one tag and
    XBAR_OUTSTANDING reads zero. The next memory read returns its bytes."""
    env = await bring_up(dut, ports=(), bridge={"latency": LONGEST_LATENCY})
    probe = hooks(dut)
    address = READ_AREA + 0x4_0000
    wanted = await prepared(env, address, 256)
    await env.host.write(reg.XBAR_FAILED, 0)
    events = await env.host.read(reg.RESET_EVENTS) & 0xFF

    reads = value(probe.host_reads_issued)
    env.host.resync()
    start = len(env.usb.received)
    await env.usb.write(frame(hp.OP_MEMORY_READ, 0x70, address=address, count=256))
    await env.wait_until(lambda: value(probe.host_reads_issued) > reads, 50,
                         "the memory read to reach the crossbar")
    await Timer(20, unit="us")
    env.usb.collect()
    if len(env.usb.received) != start:
        raise TestbenchError("the memory read was answered before the clk125 reset")
    await env.reset_domain("clk125")
    reply = await collect_quiet(env, start, quiet_us=4.0, timeout_us=200.0)
    mark_board_dirty()
    if reply != short_reply(0x70, hp.STATUS_READ_FAILED):
        raise TestbenchError(f"memory read across a clk125 reset: the port sent {text(reply)}")

    failed, outstanding, after = await env.host.read_many(
        [reg.XBAR_FAILED, reg.XBAR_OUTSTANDING, reg.RESET_EVENTS])
    assert failed == 1, f"XBAR_FAILED {failed}, expected the one tag of the memory read"
    assert outstanding == 0, f"XBAR_OUTSTANDING 0x{outstanding:08x}"
    assert after & 0xFF == events + 1, f"RESET_EVENTS 0x{after:08x}"

    await env.configure_bridges()
    data = await env.host.memory_read(address, 256)
    assert data == wanted, "the memory read after the clk125 reset returned other bytes"


@cocotb.test()
async def test_memory_read_outside_memory(dut):
    """Reads at and past the end of host memory (0x0800_0000) get an error completion from the
    bridge and the reply 0x04 with no data, without counting a failed tag. The last block inside
    memory reads normally."""
    env = await bring_up(dut, ports=())
    await env.host.write(reg.XBAR_FAILED, 0)
    cases = [(HOST_MEMORY_END, 64), (HOST_MEMORY_END + 0x3F8, 8), (0xFFFF_FE00, BLOCK)]
    for tag, (address, count) in enumerate(cases, start=0x78):
        await expect_exchange(env, frame(hp.OP_MEMORY_READ, tag, address=address, count=count),
                              short_reply(tag, hp.STATUS_READ_FAILED),
                              f"memory read of {count} bytes at 0x{address:08x}")
    failed, outstanding = await env.host.read_many([reg.XBAR_FAILED, reg.XBAR_OUTSTANDING])
    assert failed == 0, f"XBAR_FAILED {failed} after error completions"
    assert outstanding == 0, f"XBAR_OUTSTANDING 0x{outstanding:08x}"

    address = HOST_MEMORY_END - BLOCK
    wanted = await prepared(env, address, BLOCK)
    assert await env.host.memory_read(address, BLOCK) == wanted, "last block of host memory"


# build identity and clocks

@cocotb.test()
async def test_build_identity_reads_zero(dut):
    """The simulation gives the identity ROM no content file, so BUILD_ID0 to BUILD_ID4,
    BUILD_FLAGS and BUILD_TIME read zero, and VERSION reads 0x0005."""
    env = await bring_up(dut, ports=())
    names = ["BUILD_ID0", "BUILD_ID1", "BUILD_ID2", "BUILD_ID3", "BUILD_ID4", "BUILD_FLAGS",
             "BUILD_TIME"]
    values = await env.host.read_many([reg.VERSION] + [getattr(reg, name) for name in names])
    assert values[0] == 0x0005, f"VERSION 0x{values[0]:04x}"
    nonzero = [f"{name} 0x{word:08x}" for name, word in zip(names, values[1:]) if word]
    assert not nonzero, ", ".join(nonzero)


@cocotb.test()
async def test_clock_status(dut):
    """CLOCK_STATUS follows the receive clocks port by port, bit 4 + n equal to LINK_STATUS[1] of
    port n, and bit 0 follows the PLL lock input of the core, taken low alone by the hooks."""
    env = await bring_up(dut, ports=())
    probe = hooks(dut)

    async def check(stopped, locked=1):
        present = 0xF & ~sum(1 << port for port in stopped)
        addresses = [reg.CLOCK_STATUS] + [reg.port(port, "LINK_STATUS") for port in ALL_PORTS]
        deadline = now_ps() + 100_000_000
        while True:
            status, *links = await env.host.read_many(addresses)
            seen = sum(((link >> 1) & 1) << port for port, link in enumerate(links))
            if seen == present or now_ps() > deadline:
                break
            await Timer(2, unit="us")
        assert seen == present, \
            f"LINK_STATUS[1] of the ports reads {seen:04b} with {stopped} stopped"

        # read again once the monitor has settled, so that both reads see the same state
        await Timer(2, unit="us")
        status, *links = await env.host.read_many(addresses)
        seen = sum(((link >> 1) & 1) << port for port, link in enumerate(links))
        assert seen == present, f"LINK_STATUS[1] of the ports moved to {seen:04b}"
        wanted = (present << 4) | locked
        assert status == wanted, \
            f"CLOCK_STATUS 0x{status:08x}, expected 0x{wanted:08x} with {stopped} stopped"

    await check([])
    for port in ALL_PORTS:
        env.phys[port].stop_clock()
        await check([port])
        env.phys[port].start_clock()
        await check([])
    env.phys[1].stop_clock()
    env.phys[2].stop_clock()
    await check([1, 2])

    probe.core_lock_low.value = 1
    await Timer(1, unit="us")
    await check([1, 2], locked=0)
    probe.core_lock_low.value = 0
    await Timer(1, unit="us")
    await check([1, 2])
    env.phys[1].start_clock()
    env.phys[2].start_clock()
    await check([])
