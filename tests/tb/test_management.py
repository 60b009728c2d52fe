"""Management registers through the host port: MDIO master, TIMEOUT_US bounds, trace readout."""

import struct

import cocotb
from cocotb.triggers import Timer

import registers as reg
from board import TestbenchError
from env import bring_up
from esino_lab import protocol as hp
from esino_lab import registers as table

MTU = 4096

# A frame is 64 MDC periods of 480 ns.
MDIO_FRAME_US = 30.72
MDC_RISES_PER_FRAME = 64

# PHY addresses strapped on the four ports, so that every address bit takes both values
PHY_ADDRESSES = (0x01, 0x0A, 0x15, 0x1E)

# registers of the PHY model
PHY_CONTROL, PHY_STATUS, PHY_ID1 = 0, 1, 2
PHY_ADVERTISE, PHY_SPECIFIC = 4, 16
PHY_STATUS_VALUE = 0x7969
PHY_ID1_VALUE = 0x00A5
LINK_BIT = 1 << 2

TRACE_NEVER = 1 << 12


async def write_status(env, address, value):
    """Status byte of one register write, without raising on an error status."""
    (status, _), = await env.host.transact([(hp.OP_WRITE, {"address": address,
                                                          "data": value & 0xFFFFFFFF})])
    return status


async def read_status(env, address):
    (status, payload), = await env.host.transact([(hp.OP_READ, {"address": address})])
    return status, struct.unpack(">I", payload)[0]


def phy_counters(env):
    return [{name: int(getattr(phy.handle, name).value)
             for name in ("mdio_frames", "mdc_rises", "mdio_changes", "mdio_errors")}
            for phy in env.phys]


def check_phys(env):
    errors = [int(phy.handle.mdio_errors.value) - env.mdio_errors_before[phy.index]
              for phy in env.phys]
    if any(errors):
        raise TestbenchError(f"MDIO violations seen by the PHY models: {errors}")


async def mdio_wait(env, timeout_us=3 * MDIO_FRAME_US):
    await Timer(MDIO_FRAME_US, unit="us")
    for _ in range(int(timeout_us)):
        status = await env.host.read(reg.MDIO_STATUS)
        if not status & reg.MDIO_BUSY:
            return status
        await Timer(1, unit="us")
    raise TestbenchError(f"MDIO_STATUS still busy {timeout_us + MDIO_FRAME_US:.0f} us after "
                         f"the command")


async def mdio_frame(env, port, phy, register, read, data=0):
    """One frame on one port. The other ports' MDC and MDIO must stay still meanwhile."""
    before = phy_counters(env)
    await env.host.write(reg.MDIO_COMMAND, reg.mdio_command(port, phy, register, read, data))
    status = await mdio_wait(env)
    after = phy_counters(env)
    for index in range(4):
        rises = after[index]["mdc_rises"] - before[index]["mdc_rises"]
        frames = after[index]["mdio_frames"] - before[index]["mdio_frames"]
        if index == port:
            assert rises == MDC_RISES_PER_FRAME and frames == 1, \
                f"port {port}: {rises} MDC rises and {frames} frames for one command"
        else:
            changes = after[index]["mdio_changes"] - before[index]["mdio_changes"]
            assert rises == 0 and changes == 0, \
                f"port {index}: {rises} MDC rises and {changes} MDIO changes during a frame " \
                f"on port {port}"
    check_phys(env)
    return status


async def mdio_write(env, port, phy, register, value):
    await mdio_frame(env, port, phy, register, False, value)
    frame = int(env.phys[port].handle.mdio_last_frame.value)
    expected = 0b0101 << 28 | phy << 23 | register << 18 | 0b10 << 16 | value
    assert frame == expected, \
        f"port {port}: write frame 0x{frame:08x} on the wire, expected 0x{expected:08x}"


async def mdio_read(env, port, phy, register):
    status = await mdio_frame(env, port, phy, register, True)
    frame = int(env.phys[port].handle.mdio_last_frame.value)
    header = 0b0110 << 10 | phy << 5 | register
    assert frame >> 18 == header, \
        f"port {port}: read frame 0x{frame:08x} on the wire, expected header 0x{header:04x}"
    return status


@cocotb.test()
async def test_version(dut):
    env = await bring_up(dut, timeout_us=1000)
    version = await env.host.read(reg.VERSION)
    assert version & 0xFFFF == reg.VERSION_VALUE, f"VERSION reads 0x{version:08x}"


@cocotb.test()
async def test_mdio_every_port(dut):
    """Writes then reads of the PHY model's registers on each port, with every frame checked for
    format and timing by the model."""
    env = await bring_up(dut, timeout_us=1000)
    for port, address in enumerate(PHY_ADDRESSES):
        env.phys[port].handle.phy_address.value = address
    check_phys(env)

    for port, address in enumerate(PHY_ADDRESSES):
        advertise = 0x0DE1 ^ (port << 8)
        specific = 0xA5C3 ^ (0x1111 * port)
        await mdio_write(env, port, address, PHY_ADVERTISE, advertise)
        await mdio_write(env, port, address, PHY_SPECIFIC, specific)
        await mdio_write(env, port, address, PHY_ID1, 0xFFFF)

        for register, expected in ((PHY_ADVERTISE, advertise), (PHY_SPECIFIC, specific),
                                   (PHY_ID1, PHY_ID1_VALUE),
                                   (PHY_STATUS, PHY_STATUS_VALUE | LINK_BIT)):
            status = await mdio_read(env, port, address, register)
            assert not status & reg.MDIO_NO_TURNAROUND, \
                f"port {port}: MDIO_STATUS 0x{status:08x}, the PHY drove the turnaround"
            assert status >> 16 == expected, \
                f"port {port} register {register}: read 0x{status >> 16:04x}, " \
                f"expected 0x{expected:04x}"

    # a read of an address with no PHY finds the turnaround bit undriven
    status = await mdio_read(env, 0, 0x1F, PHY_CONTROL)
    assert status & reg.MDIO_NO_TURNAROUND, \
        f"MDIO_STATUS 0x{status:08x} after a read from an absent PHY"

    # the link bit of the status register follows the PHY's link
    env.phys[2].set_link(False)
    status = await mdio_read(env, 2, PHY_ADDRESSES[2], PHY_STATUS)
    env.phys[2].set_link(True)
    assert status >> 16 == PHY_STATUS_VALUE, f"status register 0x{status >> 16:04x} with link down"
    check_phys(env)
    env.check()


@cocotb.test()
async def test_mdio_command_while_busy(dut):
    env = await bring_up(dut, timeout_us=1000)
    env.phys[1].handle.phy_address.value = PHY_ADDRESSES[1]
    first = reg.mdio_command(1, PHY_ADDRESSES[1], PHY_ADVERTISE, False, 0x1234)
    second = reg.mdio_command(1, PHY_ADDRESSES[1], PHY_ADVERTISE, False, 0x4321)
    frames = int(env.phys[1].handle.mdio_frames.value)

    await env.host.write(reg.MDIO_COMMAND, first)
    assert await env.host.read(reg.MDIO_STATUS) & reg.MDIO_BUSY, "MDIO_STATUS not busy"
    status = await write_status(env, reg.MDIO_COMMAND, second)
    assert status == hp.STATUS_BUS_ERROR, f"MDIO_COMMAND write while busy: status {status}"
    command = await env.host.read(reg.MDIO_COMMAND)
    assert command == first, f"MDIO_COMMAND reads 0x{command:08x}, expected 0x{first:08x}"

    await mdio_wait(env)
    assert int(env.phys[1].handle.mdio_frames.value) == frames + 1, "frames on the wire"
    frame = int(env.phys[1].handle.mdio_last_frame.value)
    assert frame & 0xFFFF == 0x1234, f"the frame carried 0x{frame & 0xFFFF:04x}"
    status = await mdio_read(env, 1, PHY_ADDRESSES[1], PHY_ADVERTISE)
    assert status >> 16 == 0x1234, f"register 4 reads 0x{status >> 16:04x}"
    check_phys(env)


@cocotb.test()
async def test_timeout_us_bounds(dut):
    env = await bring_up(dut, timeout_us=1000)
    for engine in range(4):
        address = reg.engine(engine, "TIMEOUT_US")
        await env.host.write(address, 1000)
        for value in (1, 299):
            status = await write_status(env, address, value)
            assert status == hp.STATUS_BUS_ERROR, \
                f"engine {engine}: TIMEOUT_US write of {value} gave status {status}"
            kept = await env.host.read(address)
            assert kept == 1000, f"engine {engine}: TIMEOUT_US reads {kept} after a refused write"
        for value in (300, 65535, 0):
            status = await write_status(env, address, value)
            assert status == hp.STATUS_OK, \
                f"engine {engine}: TIMEOUT_US write of {value} gave status {status}"
            kept = await env.host.read(address)
            assert kept == value, f"engine {engine}: TIMEOUT_US reads {kept} after writing {value}"
        await env.host.write(address, 1000)


@cocotb.test()
async def test_trace_command_during_capture(dut):
    """A trace command while a capture runs replies status 0x01, and after a stop it returns
    the entries, which the register window returns too."""
    env = await bring_up(dut, timeout_us=1000)
    peer = env.peers[(0, 0)]
    start = await env.host.read(reg.CYCLE_LO)
    await env.host.write_many([(reg.TRACE_TRIGGER, TRACE_NEVER), (reg.TRACE_PRETRIGGER, 4095),
                               (reg.TRACE_CTRL, 1)])
    await peer.read(0, 2 * MTU)
    await env.wait_idle()

    trace_state = await env.host.read(reg.TRACE_STATUS)
    stored = (trace_state >> 3) & 0x1FFF
    assert trace_state & 7 == 1 and stored > 0, f"TRACE_STATUS 0x{trace_state:08x} while capturing"
    (status, payload), = await env.host.transact([(hp.OP_TRACE, {"first": 0, "count": 4})])
    assert status == hp.STATUS_BUS_ERROR and not payload, \
        f"trace command during capture: status {status}, {len(payload)} bytes"
    for address in (reg.TRACE_DATA0, reg.TRACE_DATA1, reg.TRACE_DATA2):
        status, value = await read_status(env, address)
        assert status == hp.STATUS_BUS_ERROR and value == 0, \
            f"read of 0x{address:08x} during capture: status {status}, 0x{value:08x}"

    await env.host.write(reg.TRACE_CTRL, 4)
    stop = await env.host.read(reg.CYCLE_LO)
    trace_state = await env.host.read(reg.TRACE_STATUS)
    stored = (trace_state >> 3) & 0x1FFF
    entries = await env.host.trace(0, stored)
    assert len(entries) == stored
    codes = [(entry >> 18) & 0xF for entry in entries]
    for code in (1, 3, 4, 5, 6):
        assert code in codes, f"event code {code} missing from {codes}"
    cycles = [entry >> 24 for entry in entries]
    assert cycles == sorted(cycles), "entries out of cycle order"
    assert start < cycles[0] and cycles[-1] < stop, \
        f"stamps {cycles[0]} to {cycles[-1]} outside the capture, {start} to {stop}"

    await env.host.write(reg.TRACE_READ_INDEX, 1)
    words = await env.host.read_many([reg.TRACE_DATA0, reg.TRACE_DATA1, reg.TRACE_DATA2])
    assert words[0] | words[1] << 32 | (words[2] & 0xFF) << 64 == entries[1], \
        "register readout differs from the trace command"
    env.check()


# register fields

FIELD_PORTS = (0, 1, 2, 3)
ALL_ONES = 0xFFFF_FFFF


def field_mask(name):
    return sum(field.mask for field in table.register(name).fields)


def field_qps(port):
    return range(table.QPS) if port == 0 else (0, table.QPS - 1)


def rw_instances():
    """Every RW register of the table at every port and at the QPs of field_qps, QP_CTRL last
    in each engine, since QP_INIT_PSN is ignored once the QP is enabled."""
    names = [name for name, register in table.REGISTERS.items() if register.access == "RW"]
    names.sort(key=lambda name: name == "QP_CTRL")
    for name in names:
        window = table.WINDOWS[table.register(name).window]
        if not window.stride:
            yield name, table.address(name)
            continue
        for port in FIELD_PORTS:
            if not table.register(name).per_qp:
                yield f"{name}[{port}]", table.address(name, port=port)
                continue
            for qp in field_qps(port):
                yield f"{name}[{port}.{qp}]", table.address(name, port=port, qp=qp)


async def write_then_read(env, address, data):
    (write, _), (read, payload) = await env.host.transact([
        (hp.OP_WRITE, {"address": address, "data": data}), (hp.OP_READ, {"address": address})])
    return write, read, struct.unpack(">I", payload)[0]


@cocotb.test()
async def test_register_fields(dut):
    """Every RW register written with all ones reads back exactly its fields, and written with
    zero reads zero, except where the interface description gives a field its own rule. With no
    QP set up and no traffic, the writes have no effect beyond the register."""
    env = await bring_up(dut, ports=(), timeout_us=1000)
    problems = []

    def compare(label, written, seen, wanted, care=ALL_ONES):
        if (seen & care) != (wanted & care):
            problems.append(f"{label}: wrote 0x{written:08x}, read 0x{seen:08x}, expected "
                            f"0x{wanted:08x}" + ("" if care == ALL_ONES else
                                                 f" in bits 0x{care:08x}"))

    async def check(label, address, data, wanted, care=ALL_ONES, accept=()):
        write, read, seen = await write_then_read(env, address, data)
        if write != hp.STATUS_OK or read != hp.STATUS_OK:
            problems.append(f"{label}: write of 0x{data:08x} status {write}, read status {read}")
        elif seen not in accept:
            compare(label, data, seen, wanted, care)
        return seen

    async def mdio_idle():
        for _ in range(100):
            if not await env.host.read(reg.MDIO_STATUS) & reg.MDIO_BUSY:
                return
            await Timer(1, unit="us")
        raise TestbenchError("MDIO_STATUS still busy 100 us after the frame")

    instances = 0
    for label, address in rw_instances():
        instances += 1
        name = label.split("[")[0]
        mask = field_mask(name)
        if name == "QP_VA_HI":
            # bits [63:32] of the base, all 32 bits, though the table lists no field
            mask = ALL_ONES
        if name == "QP_CTRL":
            # From disabled, one write sets enable and mode together. The window of 127 reads
            # as 64 and bit 31 only clears the error state, so it reads zero.
            await check(label, address, ALL_ONES, 0x0000_4003)
            # Zero disables the QP but keeps the mode, since it was enabled, and a window of 0
            # reads as 1. The second zero finds the QP disabled and takes the mode.
            await check(f"{label} first zero", address, 0, 0x0000_0102)
            await check(f"{label} second zero", address, 0, 0x0000_0100)
        elif name == "TRACE_CTRL":
            # Arm, force trigger and stop are actions, so only the bits outside them are
            # checked. Nothing is captured, and the stop below ends the capture.
            await check(label, address, ALL_ONES, 0, care=~mask & ALL_ONES)
            await check(f"{label} zero", address, 0, 0, care=~mask & ALL_ONES)
            await env.host.write(address, table.encode("TRACE_CTRL", stop=1))
        elif name == "MDIO_COMMAND":
            # Each write starts a frame, a read of absent PHY 31 on port 3 and then a write to
            # absent PHY 0 on port 0, and the next write must wait for its end.
            await mdio_idle()
            await check(label, address, ALL_ONES, mask)
            await mdio_idle()
            await check(f"{label} zero", address, 0, 0)
            await mdio_idle()
        elif name.endswith("_SEED"):
            # Where zero is replaced by 0x0001 is not stated, so either value passes.
            await check(label, address, ALL_ONES, mask)
            await check(f"{label} zero", address, 0, 0, accept=(0, 1))
        else:
            # TIMEOUT_US refuses only 1 to 299, so 0xFFFF and 0 are both taken.
            await check(label, address, ALL_ONES, mask)
            await check(f"{label} zero", address, 0, 0)

    dut._log.info(f"{instances} register instances written and read back")
    for line in problems:
        dut._log.info(f"register field: {line}")
    env.check()
    assert not problems, f"{len(problems)} register read-backs differ: " + "; ".join(problems)
