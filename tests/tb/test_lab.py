"""Lab bring-up of rdma_top through the esino_lab package, on the USB chip model."""

import glob
import random
from typing import List, NamedTuple

import cocotb
from cocotb.task import bridge
from cocotb.triggers import Event, FallingEdge, RisingEdge, Timer

from board import TestbenchError, now_ps
from env import (REGION_BYTES, Env, QpPeer, QpSettings as PeerSettings, host_base, peer_ip,
                 peer_mac, peer_qpn, port_ip, port_mac, qpn_base, va_base)
from esino_lab import protocol, tracefile
from esino_lab import registers as table
from esino_lab.device import Device, MemoryMismatch, QpSettings
from esino_lab.protocol import HostPort
from esino_lab.simtransport import SimTransport
from refmodel import frames as fr
from refmodel.host import channel_of
from refmodel.requester import Requester, RequesterConfig

PORTS = (0, 1, 2, 3)
MTU = fr.MTU
PAGE = 4096
BLOCK = 512
HOST_BYTES = 0x0800_0000
RKEY = 0x5A17
PSN_MASK = 0xFFFFFF

# Replies take tens of microseconds here, so a reply lost to a reset is given up after 500 us
# of simulated time instead of the lab's half second.
REPLY_TIMEOUT_S = 500e-6

# PHY addresses strapped on the four ports, every address bit taking both values
PHY_ADDRESSES = (0x01, 0x0A, 0x15, 0x1E)

# RGMII delay registers of the assumed PHY (page 0xD08) and the 1000BASE-T registers
PHY_GIGABIT_CONTROL, PHY_GIGABIT_STATUS = 9, 10
TX_DELAY_REGISTER, TX_DELAY_BIT = 0x11, 1 << 8
RX_DELAY_REGISTER, RX_DELAY_BIT = 0x15, 1 << 3

# shortest local ACK timeout of the requester (specification, Local ACK timeout of the requester)
LOCAL_ACK_BOUND_US = 1348.7
LOCAL_ACK_UNIT_US = 4.096

BUILD_REGISTERS = ("BUILD_ID0", "BUILD_ID1", "BUILD_ID2", "BUILD_ID3", "BUILD_ID4", "BUILD_FLAGS",
                   "BUILD_TIME")


# what the package sends and receives, and what reaches the register bus

class Command(NamedTuple):
    time_ps: int
    opcode: int
    tag: int


class Reply(NamedTuple):
    time_ps: int
    tag: int
    status: int


class FrameScanner:
    """Opcode and tag, or tag and status, of every frame in one direction of the byte stream."""

    def __init__(self, found):
        self.found = found
        self.frame = None
        self.escaped = False

    def scan(self, data: bytes) -> None:
        for byte in data:
            if byte == protocol.START:
                self.frame = []
                self.escaped = False
                continue
            if self.frame is None:
                continue
            if byte == protocol.ESCAPE:
                self.escaped = True
                continue
            if self.escaped:
                byte ^= 0x20
                self.escaped = False
            self.frame.append(byte)
            if len(self.frame) == 2:
                self.found(now_ps(), self.frame[0], self.frame[1])


class UsbRecord:
    """Commands written into the USB chip model and replies read from it, with their times."""

    def __init__(self, usb):
        self.usb = usb
        self.commands: List[Command] = []
        self.replies: List[Reply] = []
        self.bytes_sent = 0
        self.read = len(usb.received)
        outgoing = FrameScanner(lambda time, opcode, tag: self.commands.append(
            Command(time, opcode, tag)))
        incoming = FrameScanner(lambda time, tag, status: self.replies.append(
            Reply(time, tag, status)))
        write, collect = usb.write, usb.collect

        async def write_logged(data):
            self.bytes_sent += len(data)
            outgoing.scan(data)
            await write(data)

        def collect_logged():
            collect()
            incoming.scan(bytes(usb.received[self.read:]))
            self.read = len(usb.received)

        usb.write = write_logged
        usb.collect = collect_logged

    def sent(self, opcode=None, since_ps=0) -> List[Command]:
        return [command for command in self.commands
                if command.time_ps >= since_ps and opcode in (None, command.opcode)]


class Access(NamedTuple):
    time_ps: int
    write: bool
    address: int
    data: int

    def name(self) -> str:
        try:
            name, port, qp = table.locate(self.address)
        except KeyError:
            return f"0x{self.address:08x}"
        where = "".join(f" {label} {value}" for label, value in (("port", port), ("QP", qp))
                        if value is not None)
        return name + where


class BusWatch:
    """Register accesses as they reach the core's register bus."""

    def __init__(self, dut):
        self.core = dut.dut.core
        self.accesses: List[Access] = []
        self.waiters = []
        cocotb.start_soon(self._watch())

    async def _watch(self):
        core = self.core
        while True:
            await RisingEdge(core.bus_valid)
            access = Access(now_ps(), bool(core.bus_write.value), int(core.bus_address.value),
                            int(core.bus_write_data.value))
            self.accesses.append(access)
            for condition, event in list(self.waiters):
                if condition(access):
                    self.waiters.remove((condition, event))
                    event.set()

    def when(self, condition) -> Event:
        event = Event()
        self.waiters.append((condition, event))
        return event

    def between(self, start_ps: int, end_ps: int = None) -> List[Access]:
        """Accesses from start_ps on and before end_ps."""
        return [access for access in self.accesses
                if access.time_ps >= start_ps and (end_ps is None or access.time_ps < end_ps)]


# the package on the simulated board

class Lab:
    def __init__(self, env: Env):
        self.env = env
        self.usb = UsbRecord(env.usb)
        self.host = HostPort(SimTransport(env.usb), timeout=REPLY_TIMEOUT_S)
        self.device = Device(self.host)
        self.bus = BusWatch(env.dut)

    async def run(self, function, *args, **kwargs):
        """Runs blocking package code in a thread of its own, as a lab script would run it."""
        return await bridge(function)(*args, **kwargs)

    async def read(self, name, port=None, qp=None) -> int:
        return await self.run(self.host.read, table.address(name, port=port, qp=qp))

    async def read_all(self, names, port=None, qp=None) -> dict:
        values = await self.run(self.host.read_many,
                                [table.address(name, port=port, qp=qp) for name in names])
        return dict(zip(names, values))


_board = {"powered": False}


async def lab_up(dut, ports=()):
    """Board reset (the button the first time, a core reset after that), then the package.
    The given ports get their addresses and an enabled engine."""
    env = Env(dut)
    env.start_board()
    env.tolerate_cut_frames()
    if not _board["powered"]:
        await env.press_reset_button()
        _board["powered"] = True
    else:
        await env.reset_domain("core")
    await env.settle()
    for phy in env.phys:
        phy.tolerate_cut = False
    lab = Lab(env)
    for port in ports:
        await set_port(lab, port)
    return env, lab


async def set_port(lab: Lab, port: int, timeout_us: int = 300) -> None:
    await lab.run(lab.device.set_port, port, port_mac(port), port_ip(port), qpn_base(port))
    await lab.run(lab.device.engine_setup, port, timeout_us=timeout_us, retry_limit=7)


def settings_of(port: int, qp: int, mode: str, psn: int = 0, window: int = 32) -> QpSettings:
    return QpSettings(mode=mode, window=window, initial_psn=psn, rkey=RKEY,
                      virtual_address=va_base(port, qp), length=REGION_BYTES,
                      host_base=host_base(port, qp), peer_mac=peer_mac(port),
                      peer_ip=peer_ip(port), peer_qpn=peer_qpn(port, qp),
                      udp_source=fr.DEFAULT_UDP_SOURCE)


def add_peer(env: Env, port: int, qp: int, settings: QpSettings) -> QpPeer:
    standard = settings.mode == "standard"
    timeout_us = LOCAL_ACK_UNIT_US * 2 ** 9 if standard else 1e6
    peer = QpPeer(env, port, qp, PeerSettings(window=settings.window,
                                              start_psn=settings.initial_psn, rkey=RKEY,
                                              standard=standard,
                                              requester_timeout_us=timeout_us))
    env.peers[(port, qp)] = peer
    env.by_qpn[peer_qpn(port, qp)] = peer
    return peer


async def setup_qp(lab: Lab, port: int, qp: int, mode: str, psn: int = 0,
                   window: int = 32) -> QpPeer:
    settings = settings_of(port, qp, mode, psn, window)
    await lab.run(lab.device.qp_setup, port, qp, settings)
    return add_peer(lab.env, port, qp, settings)


async def wait_ready(lab: Lab, port: int, qps, timeout_us: float = 200.0) -> None:
    end = now_ps() + int(timeout_us * 1e6)
    for qp in qps:
        while (await lab.read("QP_STATE", port, qp)) & 3 != 1:
            if now_ps() > end:
                raise TestbenchError(f"port {port} QP {qp} not ready after {timeout_us} us")
            await Timer(5, unit="us")


async def load_for_reads(lab: Lab, address: int, length: int, seed: int) -> bytes:
    """Loads random bytes over every 8-byte word of a range through the package, and gives the
    reference requesters the same bytes."""
    first = address & ~7
    end = (address + length + 7) & ~7
    data = random.Random(seed).randbytes(end - first)
    lab.env.memory.write(first, data)
    lab.env.loaded_pages.update(range(first // PAGE, (end - 1) // PAGE + 1))
    await lab.run(lab.device.load, first, data)
    return data


async def sdram_range(env: Env, address: int, length: int) -> bytes:
    """Host bytes from the SDRAM models' arrays, one dump per 512-byte block."""
    out = bytearray()
    position = address
    while position < address + length:
        size = min(BLOCK - position % BLOCK, address + length - position)
        first_word = position & ~3
        last_word = (position + size - 1) & ~3
        channel, first = env.sdram_index(first_word)
        _, last = env.sdram_index(last_word)
        words = await env.sdrams[channel].dump(first, last)
        block = b"".join(word.to_bytes(4, "little") for word in words)
        out += block[position - first_word:position - first_word + size]
        position += size
    return bytes(out)


def check_qp_registers(values: dict, settings: QpSettings, port: int, qp: int) -> List[str]:
    """Differences between a QP's registers, read after its setup, and its settings."""
    psn = settings.initial_psn
    expected = {
        "QP_CTRL": table.encode("QP_CTRL", enable=1, mode=int(settings.mode == "standard"),
                                window=settings.window),
        "QP_EXPECTED_PSN": psn, "QP_NEXT_PSN": psn, "QP_TRANSMIT_PSN": psn,
        "QP_ACKED_PSN": (psn - 1) & PSN_MASK, "QP_HIGHEST_PSN": (psn - 1) & PSN_MASK,
        "QP_MSN": 0, "QP_RKEY": settings.rkey,
        "QP_VA_LO": settings.virtual_address & 0xFFFFFFFF,
        "QP_VA_HI": settings.virtual_address >> 32,
        "QP_MR_LENGTH": settings.length, "QP_HOST_BASE": settings.host_base,
        "PEER_MAC_HI": int.from_bytes(fr.mac_bytes(settings.peer_mac)[0:2], "big"),
        "PEER_MAC_LO": int.from_bytes(fr.mac_bytes(settings.peer_mac)[2:6], "big"),
        "PEER_IP": fr.ip_int(settings.peer_ip), "PEER_QPN": settings.peer_qpn,
        "UDP_SOURCE": settings.udp_source,
    }
    return [f"port {port} QP {qp} {name} reads 0x{values[name]:x}, set up as 0x{value:x}"
            for name, value in expected.items() if values[name] != value]


QP_SETUP_REGISTERS = ("QP_CTRL", "QP_EXPECTED_PSN", "QP_NEXT_PSN", "QP_TRANSMIT_PSN",
                      "QP_ACKED_PSN", "QP_HIGHEST_PSN", "QP_MSN", "QP_RKEY", "QP_VA_LO",
                      "QP_VA_HI", "QP_MR_LENGTH", "QP_HOST_BASE", "PEER_MAC_HI", "PEER_MAC_LO",
                      "PEER_IP", "PEER_QPN", "UDP_SOURCE")


async def read_qp_setup(lab: Lab, port: int, qp: int) -> dict:
    return await lab.read_all(QP_SETUP_REGISTERS, port, qp)


def log_line(dut, text: str) -> None:
    dut._log.info(text)


# identity, clocks and PHYs

@cocotb.test()
async def test_lab_identify(dut):
    """The register map version and the build identity, which a simulation without ROM content
    reads as absent. The port comes up not synchronized, so the package synchronizes it."""
    env, lab = await lab_up(dut)
    identity = await lab.run(lab.device.identify)
    assert identity.id == table.ID_VALUE, f"ID 0x{identity.id:08x}"
    assert identity.version == 0x0005, f"VERSION 0x{identity.version:04x}"
    assert identity.commit is None and not identity.modified and identity.build_time == 0, \
        f"identity {identity} from a ROM without content"
    raw = await lab.read_all(BUILD_REGISTERS)
    assert not any(raw.values()), f"build registers {raw}"

    refused = [reply for reply in lab.usb.replies
               if reply.status == protocol.STATUS_NOT_SYNCHRONIZED]
    syncs = lab.usb.sent(protocol.OP_SYNC)
    assert refused and syncs, \
        f"{len(refused)} commands refused as not synchronized and {len(syncs)} syncs after reset"
    assert syncs[0].time_ps >= refused[0].time_ps, "sync sent before the port refused a command"
    env.check()


@cocotb.test()
async def test_lab_clocks(dut):
    """PLL lock and the receive clocks of the four ports, one of them stopped for a while."""
    env, lab = await lab_up(dut)
    clocks = await lab.run(lab.device.clocks)
    assert clocks.pll_locked, f"{clocks}"
    assert tuple(clocks.rx_clock_present) == (True,) * 4, f"{clocks}"

    env.tolerate_cut_frames()
    env.phys[2].stop_clock()
    await Timer(10, unit="us")
    clocks = await lab.run(lab.device.clocks)
    raw = await lab.read("CLOCK_STATUS")
    env.phys[2].start_clock()
    assert tuple(clocks.rx_clock_present) == (True, True, False, True), f"{clocks}"
    assert not clocks.link_usable[2], f"{clocks}"
    assert clocks.pll_locked
    assert raw & 1 and (raw >> 4) & 0xF == 0b1011, f"CLOCK_STATUS 0x{raw:08x}"

    await Timer(20, unit="us")
    clocks = await lab.run(lab.device.clocks)
    assert tuple(clocks.rx_clock_present) == (True,) * 4, f"{clocks} after the clock returned"
    env.check()


def phy_register(env: Env, port: int, register: int):
    return env.phys[port].handle.mdio_regs[register]


@cocotb.test()
async def test_lab_phy_links(dut):
    """Link and speed of the four PHYs over MDIO, with both RGMII delays switched off as the
    receive budget assumes. The PHY models' register files are preset and read back directly."""
    env, lab = await lab_up(dut)

    # every PHY has negotiated 1000 Mb/s full duplex and starts with both delays on
    presets = {TX_DELAY_REGISTER: TX_DELAY_BIT | 0x0040, RX_DELAY_REGISTER: RX_DELAY_BIT | 0x0011,
               PHY_GIGABIT_CONTROL: 0x0200, PHY_GIGABIT_STATUS: 0x3800}
    for port, address in enumerate(PHY_ADDRESSES):
        env.phys[port].handle.phy_address.value = address
        for register, value in presets.items():
            phy_register(env, port, register).value = value

    statuses = await lab.run(lab.device.phys, PHY_ADDRESSES)
    for port, status in enumerate(statuses):
        assert (status.port, status.phy) == (port, PHY_ADDRESSES[port]), f"{status}"
        assert status.link and status.speed == 1000, f"port {port}: {status}"
        assert not status.tx_delay and not status.rx_delay, f"port {port}: {status}"
        transmit = int(phy_register(env, port, TX_DELAY_REGISTER).value)
        receive = int(phy_register(env, port, RX_DELAY_REGISTER).value)
        log_line(dut, f"port {port} PHY 0x{PHY_ADDRESSES[port]:02x}: register 0x11 "
                      f"0x{transmit:04x}, register 0x15 0x{receive:04x}")
        assert not transmit & TX_DELAY_BIT and not receive & RX_DELAY_BIT, \
            f"port {port}: register 0x11 0x{transmit:04x}, register 0x15 0x{receive:04x}"

    # a link that goes down shows in the PHY's status register
    env.phys[3].set_link(False)
    await Timer(10, unit="us")
    status = await lab.run(lab.device.phy, 3, PHY_ADDRESSES[3], False)
    env.phys[3].set_link(True)
    assert not status.link, f"port 3 with its link down: {status}"
    env.check()


# QPs, memory and READs

@cocotb.test()
async def test_lab_qp_setup_both_modes(dut):
    """Four ports, each with an acknowledging and a standard QP, every value read back, and one
    QP brought up again in the other mode while it is enabled."""
    env, lab = await lab_up(dut, PORTS)
    plan = {}
    for port in PORTS:
        plan[(port, 0)] = settings_of(port, 0, "acknowledging", psn=0x000100 * (port + 1))
        plan[(port, 9)] = settings_of(port, 9, "standard", psn=(0xFFFFF0 + port) & PSN_MASK,
                                      window=16)
    for (port, qp), settings in plan.items():
        await lab.run(lab.device.qp_setup, port, qp, settings)

    problems = []
    for (port, qp), settings in plan.items():
        problems += check_qp_registers(await read_qp_setup(lab, port, qp), settings, port, qp)
    assert not problems, "; ".join(problems)
    for port in PORTS:
        await wait_ready(lab, port, (0, 9))
        for qp in (0, 9):
            settings = plan[(port, qp)]
            state = await lab.run(lab.device.qp_state, port, qp)
            psn = settings.initial_psn
            wanted = {"state": "ready", "enable": True, "mode": settings.mode,
                      "window": settings.window, "expected_psn": psn, "next_psn": psn,
                      "transmit_psn": psn, "acked_psn": (psn - 1) & PSN_MASK}
            found = {key: state.get(key) for key in wanted}
            assert found == wanted, f"port {port} QP {qp}: state {state}"

    # the acknowledging QP of port 1 becomes a standard one
    settings = settings_of(1, 0, "standard", psn=0x00ABCD, window=8)
    await lab.run(lab.device.qp_setup, 1, 0, settings)
    problems = check_qp_registers(await read_qp_setup(lab, 1, 0), settings, 1, 0)
    assert not problems, "; ".join(problems)
    await wait_ready(lab, 1, (0,))
    env.check()


@cocotb.test()
async def test_lab_memory_load_compare(dut):
    """Loads that cover both SDRAM channels, up to the last byte of host memory, compared by the
    package's memory read and against the SDRAM arrays, and a changed word that the compare
    finds."""
    env, lab = await lab_up(dut)
    ranges = ((0x0001_2000, 6 * 1024), (HOST_BYTES - 2048, 2048))
    loaded = {}
    for index, (address, length) in enumerate(ranges):
        data = random.Random(index + 7).randbytes(length)
        await lab.run(lab.device.load_and_compare, address, data)
        loaded[address] = data
        assert await sdram_range(env, address, length) == data, \
            f"SDRAM arrays differ from the load at 0x{address:08x}"
        assert {channel_of(address + offset) for offset in range(0, length, BLOCK)} == {0, 1}

    # a read across 512-byte boundaries, starting and ending inside a block
    address, data = 0x0001_2000, loaded[0x0001_2000]
    back = await lab.run(lab.device.read_memory, address + 0x1F8, 0x410)
    assert back == data[0x1F8:0x608], "memory read across blocks differs from the load"

    # one word of channel B changed behind the package's back
    changed = address + BLOCK + 0x40
    assert channel_of(changed) == 1
    channel, index = env.sdram_index(changed)
    original = int.from_bytes(data[0x240:0x244], "little")
    await env.sdrams[channel].load({index: original ^ 0x0100_0000})
    try:
        await lab.run(lab.device.compare_memory, address, data)
    except MemoryMismatch as mismatch:
        addresses = [entry[0] for entry in mismatch.differences]
        assert len(addresses) == 1 and addresses[0] <= changed < addresses[0] + 8, \
            f"compare listed {[hex(a) for a in addresses]}, the changed word is at 0x{changed:x}"
        assert f"{changed & ~7:x}" in str(mismatch).lower() or f"{changed:x}" in str(mismatch), \
            f"the message does not name the address: {mismatch}"
    else:
        raise AssertionError(f"compare passed with the word at 0x{changed:08x} changed")
    finally:
        await env.sdrams[channel].load({index: original})
    env.check()


@cocotb.test()
async def test_lab_reads_served(dut):
    """READs of the reference requester on every port, an acknowledging and a standard QP each,
    from host memory that the package loaded. The requester checks every byte."""
    env, lab = await lab_up(dut, PORTS)
    reads = []
    for port in PORTS:
        acknowledging = await setup_qp(lab, port, 0, "acknowledging", psn=0x000010 + port)
        standard = await setup_qp(lab, port, 3, "standard", psn=0xFFFFFE, window=16)
        for peer, offset, length in ((acknowledging, 0x0F7B, MTU + 64),
                                     (standard, 0x2000, 1500)):
            await load_for_reads(lab, host_base(port, peer.qp) + offset, length,
                                 seed=port * 16 + peer.qp)
            reads.append((peer, offset, length))
    for port in PORTS:
        await wait_ready(lab, port, (0, 3))
    for peer, offset, length in reads:
        await peer.read(offset, length)
        env.flush(peer)
    await env.wait_idle(timeout_us=1500)

    for peer, offset, length in reads:
        requester = peer.requester
        assert requester.idle and not requester.error, f"port {peer.port} QP {peer.qp}: " \
            f"{requester.error}"
        packets = (length + MTU - 1) // MTU
        assert len(peer.responses) == packets, \
            f"port {peer.port} QP {peer.qp}: {len(peer.responses)} responses for {packets}"
        sent = await lab.read("QP_RESPONSES", peer.port, peer.qp)
        assert sent == packets, f"port {peer.port} QP {peer.qp}: QP_RESPONSES {sent}"
    env.check()


@cocotb.test()
async def test_lab_counters_and_state(dut):
    """Counters and QP state through the package after READs on two ports, against the register
    values and the requesters' own counts. Reading them clears nothing."""
    env, lab = await lab_up(dut, (1, 2))
    peers = []
    for port in (1, 2):
        peers.append(await setup_qp(lab, port, 4, "acknowledging", psn=0x000200))
        peers.append(await setup_qp(lab, port, 11, "standard", psn=0x7FFFFF, window=8))
    for peer in peers:
        await load_for_reads(lab, host_base(peer.port, peer.qp), MTU + 200, seed=peer.qp)
    for port in (1, 2):
        await wait_ready(lab, port, (4, 11))
    for peer in peers:
        await peer.read(0, MTU + 100)
        await peer.read(MTU + 100, 100)
        env.flush(peer)
    await env.wait_idle(timeout_us=1000)
    await Timer(10, unit="us")

    for port in (1, 2):
        counters = await lab.run(lab.device.counters, port, (4, 11))
        log_line(dut, f"port {port} counters: {counters}")
        mine = {peer.qp: peer for peer in peers if peer.port == port}

        # each counter as the package gives it, against its register read alone
        locations = []
        for key in counters:
            name, _, index = key.partition("[")
            locations.append(table.address(name, port=port, qp=int(index[:-1]) if index else None))
        raw = dict(zip(counters, await lab.run(lab.host.read_many, locations)))
        assert raw == counters, f"port {port}: registers {raw}, package {counters}"

        # and against what the requesters sent and received
        requesters = [peer.requester.counters for peer in mine.values()]
        expected = {
            "RX_READS": sum(counters["requests_sent"] for counters in requesters),
            "RX_ACKS": sum(counters["acks_sent"] + counters["naks_sent"]
                           for counters in requesters),
            "TX_FRAMES": sum(len(peer.responses) for peer in mine.values()),
            "RX_FCS_ERRORS": 0, "RX_BAD_QPN": 0, "STALE_COMPLETIONS": 0,
            "FAILED_COMPLETIONS": 0,
        }
        for qp, peer in mine.items():
            expected[f"QP_RESPONSES[{qp}]"] = len(peer.responses)
            expected[f"QP_NAKS_SENT[{qp}]"] = 0
            expected[f"QP_TIMEOUTS[{qp}]"] = 0
        found = {key: counters.get(key) for key in expected}
        assert found == expected, f"port {port}: counters {found}, expected {expected}"

        for qp, peer in mine.items():
            state = await lab.run(lab.device.qp_state, port, qp)
            log_line(dut, f"port {port} QP {qp}: {state}")
            registers = await lab.read_all(("QP_EXPECTED_PSN", "QP_TRANSMIT_PSN",
                                            "QP_ACKED_PSN"), port, qp)
            wanted = {"state": "ready", "mode": peer.settings.standard and "standard"
                      or "acknowledging", "expected_psn": peer.requester.next_psn,
                      "transmit_psn": peer.requester.next_psn,
                      "acked_psn": registers["QP_ACKED_PSN"]}
            assert {key: state.get(key) for key in wanted} == wanted, \
                f"port {port} QP {qp}: state {state}, expected {wanted}"
            assert registers["QP_EXPECTED_PSN"] == peer.requester.next_psn, f"{registers}"
            if not peer.settings.standard:
                assert registers["QP_ACKED_PSN"] == (peer.requester.next_psn - 1) & PSN_MASK, \
                    f"port {port} QP {qp}: {registers}, every response acknowledged"

        again = await lab.run(lab.device.counters, port, (4, 11))
        assert again == counters, f"port {port}: reading the counters changed them: {again}"
    env.check()


# trace

def trace_files(prefix: str) -> set:
    return set(glob.glob(f"{glob.escape(prefix)}-*.trace"))


def header_line(path: str, key: str) -> str:
    with open(path) as handle:
        for line in handle:
            if line.startswith(key + " "):
                return line.strip()
    raise AssertionError(f"{path}: no '{key}' line")


async def capture_and_compare(dut, env, lab, prefix, number, arm, traffic):
    """One capture, read out by the package and compared with the monitor's file of it."""
    before = trace_files(prefix)
    await arm()
    await traffic()
    path = f"lab-readout-{number}.trace"
    stored = await lab.run(lab.device.trace_readout, path)
    written = sorted(trace_files(prefix) - before)
    assert len(written) == 1, f"the monitor wrote {written} for one capture"

    readout = tracefile.read_trace(path)
    monitor = tracefile.read_trace(written[0])
    comparison = tracefile.compare(readout, monitor, exact=True)
    for line in comparison.differences[:20]:
        dut._log.error(line)
    assert not comparison.fatal and not comparison.differences, \
        f"readout {path} and monitor {written[0]}: {len(comparison.differences)} differences"
    assert stored == len(readout.entries) > 0, \
        f"{stored} entries read out, {len(readout.entries)} in the file"
    log_line(dut, f"capture {number}: {stored} entries, readout equals {written[0]}")
    return path, readout


@cocotb.test()
async def test_lab_trace_readout_equals_monitor(dut):
    """Two captures, one triggered by a READ of port 1 and one forced, each read out to a file
    by the package and equal, entry for entry and cycle for cycle, to the file that the
    simulation monitor wrote from the same capture."""
    prefix = cocotb.plusargs.get("trace_monitor")
    assert prefix, "the run has no +trace_monitor=<prefix>, so there is no monitor file"
    env, lab = await lab_up(dut, (0, 1))
    early = await setup_qp(lab, 0, 2, "acknowledging", psn=0x3FFE)
    late = await setup_qp(lab, 1, 0, "standard", psn=0xFFFFFD, window=16)
    for peer in (early, late):
        await load_for_reads(lab, host_base(peer.port, peer.qp), 3 * MTU, seed=peer.port)
    await wait_ready(lab, 0, (2,))
    await wait_ready(lab, 1, (0,))

    async def arm_on_port_1():
        await lab.run(lab.device.trace_arm, "REQ_ACCEPTED", 1, 0, 16)

    async def reads_on_both_ports():
        await early.read(0, 2 * MTU)
        env.flush(early)
        await env.wait_idle()
        await late.read(0, MTU + 10)
        await early.read(2 * MTU, 500)
        env.flush(late)
        env.flush(early)
        await env.wait_idle()

    path, readout = await capture_and_compare(dut, env, lab, prefix, 1, arm_on_port_1,
                                              reads_on_both_ports)
    assert header_line(path, "trigger") == "trigger event=REQ_ACCEPTED engine=1 qp=0 " \
        "pretrigger=16", header_line(path, "trigger")
    assert "triggered=1" in header_line(path, "status"), header_line(path, "status")
    trigger = [index for index, entry in enumerate(readout.entries)
               if (entry.engine, entry.qp, entry.event) == (1, 0, "REQ_ACCEPTED")]
    assert trigger and 0 < trigger[0] <= 16, f"trigger entry at {trigger[:1]}"
    assert all(entry.engine == 0 for entry in readout.entries[:trigger[0]])

    async def arm_forced():
        await lab.run(lab.device.trace_arm, "QP_ERROR", 3, 15, 512)
        await lab.run(lab.device.trace_trigger)

    async def reads_again():
        await late.read(MTU + 16, MTU)
        await early.read(0x20, 64)
        env.flush(late)
        env.flush(early)
        await env.wait_idle()

    path, _ = await capture_and_compare(dut, env, lab, prefix, 2, arm_forced, reads_again)
    assert "triggered=1" in header_line(path, "status"), header_line(path, "status")
    env.check()


# resets in the middle of a QP setup

def setup_writes(accesses: List[Access], port: int, qp: int) -> List[tuple]:
    """Register writes as (name, port, QP), the QP being set up written as 'q'."""
    writes = []
    for access in accesses:
        if not access.write:
            continue
        try:
            name, where_port, where_qp = table.locate(access.address)
        except KeyError:
            name, where_port, where_qp = f"0x{access.address:08x}", None, None
        if (where_port, where_qp) == (port, qp):
            where_qp = "q"
        writes.append((name, where_port, where_qp))
    return writes


async def reset_during_setup(dut, domain: str) -> None:
    env, lab = await lab_up(dut, (0,))

    # the same setup undisturbed, on another QP
    start = now_ps()
    await lab.run(lab.device.qp_setup, 0, 6, settings_of(0, 6, "standard", 0x00ABCD, 16))
    reference = setup_writes(lab.bus.between(start), 0, 6)
    assert reference and reference[-1] == ("QP_CTRL", 0, "q"), f"setup writes {reference}"

    # the reset comes when the initial PSN has been written
    settings = settings_of(0, 7, "standard", 0x00ABCD, 16)
    initial_psn = table.address("QP_INIT_PSN", port=0, qp=7)
    hit = lab.bus.when(lambda access: access.write and access.address == initial_psn)
    times = {}

    async def reset_at_hit():
        await hit.wait()
        times["assert"] = now_ps()
        await env.reset_domain(domain)
        handle = env.domain_reset_handle(domain)
        if int(handle.value):
            await FallingEdge(handle)
        times["release"] = now_ps()

    env.tolerate_cut_frames()
    resetter = cocotb.start_soon(reset_at_hit())
    start = now_ps()
    await lab.run(lab.device.qp_setup, 0, 7, settings)
    assert "release" in times, "the setup ended without the reset, which never came"
    await resetter

    # the reset met queued commands
    executed = [access for access in lab.bus.between(start, times["assert"] + 1) if access.write]
    queued = [command for command in lab.usb.sent(protocol.OP_WRITE, start)
              if command.time_ps < times["assert"]]
    log_line(dut, f"{domain} reset after {len(executed)} of {len(queued)} writes sent")
    assert len(queued) >= len(executed) + 2, \
        f"{len(queued)} writes sent and {len(executed)} done at the reset, so none was queued"

    # nothing ran between the reset and the sync
    syncs = {command.tag for command in lab.usb.sent(protocol.OP_SYNC, times["assert"])}
    answered = [reply for reply in lab.usb.replies
                if reply.time_ps > times["release"] and reply.tag in syncs
                and reply.status == protocol.STATUS_OK]
    assert answered, "no sync was answered after the reset"
    synced = answered[0].time_ps
    early = lab.bus.between(times["release"], synced)
    assert not early, "register accesses after the reset and before the sync: " + \
        ", ".join(("write " if access.write else "read ") + access.name() for access in early)
    refused = [reply for reply in lab.usb.replies if times["release"] < reply.time_ps < synced
               and reply.status == protocol.STATUS_NOT_SYNCHRONIZED]
    assert refused, "no queued command was answered as not synchronized"

    # the setup ran again from its start, and whole
    done = setup_writes(executed, 0, 7)
    assert 0 < len(done) < len(reference) and done == reference[:len(done)], \
        f"writes before the reset {done}, the whole setup {reference}"
    again = setup_writes(lab.bus.between(synced), 0, 7)
    assert again == reference, f"writes after the sync {again}, the whole setup {reference}"
    values = await read_qp_setup(lab, 0, 7)
    problems = check_qp_registers(values, settings, 0, 7)
    assert not problems, "; ".join(problems)

    # a READ at the initial PSN is served once the port is set up again
    if domain == "core":
        await set_port(lab, 0)
    await wait_ready(lab, 0, (7,))
    peer = add_peer(env, 0, 7, settings)
    await load_for_reads(lab, host_base(0, 7), 2 * MTU, seed=7)
    await peer.read(0, 2 * MTU)
    env.flush(peer)
    await env.wait_idle()
    assert peer.requester.accepted[0][0] == 0x00ABCD, f"{peer.requester.accepted}"
    env.check()


@cocotb.test()
async def test_lab_core_reset_during_setup(dut):
    """A core reset while the last writes of a pipelined QP setup wait in the USB chip. None of
    them runs before the package's sync, and the package repeats the setup whole."""
    await reset_during_setup(dut, "core")


@cocotb.test()
async def test_lab_usb_reset_during_setup(dut):
    """The same with a usb_clk reset alone."""
    await reset_during_setup(dut, "usb")


# bad input

@cocotb.test()
async def test_lab_bad_input(dut):
    """Each bad request gives a clear error, and the device reads back as it was. Where the
    package can know, nothing is sent."""
    env, lab = await lab_up(dut, (0,))
    await setup_qp(lab, 0, 2, "acknowledging", psn=100)
    await wait_ready(lab, 0, (2,))
    await lab.run(lab.device.trace_arm, "QP_ERROR", 3, 15, 8)
    await lab.run(lab.device.trace_stop)

    qp_names = ("QP_CTRL", "QP_EXPECTED_PSN", "QP_NEXT_PSN", "QP_ACKED_PSN", "QP_RKEY",
                "QP_HOST_BASE", "QP_STATE")
    engine_names = ("ENGINE_CTRL", "TIMEOUT_US", "RETRY_LIMIT", "CNP_INTERVAL", "ECN_CTRL")
    trace_names = ("TRACE_TRIGGER", "TRACE_PRETRIGGER", "TRACE_STATUS")

    async def snapshot():
        values = await lab.read_all(qp_names, 0, 2)
        values.update(await lab.read_all(engine_names, 0))
        values.update(await lab.read_all(trace_names))
        # an address past the end that wraps would land at the start
        for address in (0, 0x1000, HOST_BYTES - 2 * BLOCK):
            values[f"memory at 0x{address:08x}"] = await sdram_range(env, address, 2 * BLOCK)
        return values

    before = await snapshot()
    assert before["TRACE_STATUS"] >> 3 & 0x1FFF == 0, f"TRACE_STATUS 0x{before['TRACE_STATUS']:x}"

    async def refused(what, function, *args, names=(), sends=False):
        sent = lab.usb.bytes_sent
        try:
            await lab.run(function, *args)
        except AssertionError:
            raise
        except Exception as failure:
            text = str(failure)
            plain = text.lower().replace("_", "")
            missing = [name for name in names
                       if name.lower() not in text.lower() and name.lower() not in plain]
            assert not missing, f"{what}: the error '{text}' does not name {missing}"
            log_line(dut, f"{what}: {type(failure).__name__}: {text}")
        else:
            raise AssertionError(f"{what}: accepted")
        if not sends:
            assert lab.usb.bytes_sent == sent, \
                f"{what}: {lab.usb.bytes_sent - sent} bytes sent before the error"

    # A refused load that still reached memory, wrapped or not, shows in the snapshot.
    pattern = b"\xa5"
    device = lab.device
    await refused("read of an unknown register", device.read_register, "QP_CONTROL", 0, 2,
                  names=("QP_CONTROL",))
    await refused("write of an unknown register", device.write_register, "RETRY_COUNT", 3, 0,
                  names=("RETRY_COUNT",))
    await refused("initial PSN written while the QP is enabled", device.write_register,
                  "QP_INIT_PSN", 0x555, 0, 2, names=("QP_INIT_PSN",), sends=True)
    await refused("mode changed while the QP is enabled", device.write_register, "QP_CTRL",
                  table.encode("QP_CTRL", enable=1, mode=1, window=32), 0, 2,
                  names=("QP_CTRL",), sends=True)
    await refused("TIMEOUT_US of 299 in the engine setup", device.engine_setup, 0, 299,
                  names=("TIMEOUT_US",))
    await refused("TIMEOUT_US of 1 written alone", device.write_register, "TIMEOUT_US", 1, 0,
                  names=("TIMEOUT_US",))
    await refused("load past the end of host memory", device.load, HOST_BYTES - 1024,
                  pattern * 2048, names=(f"{HOST_BYTES - 1024:x}",))
    await refused("load at an unaligned address", device.load, 0x1004, pattern * 64,
                  names=("1004",))
    await refused("load of a length that is not a multiple of 8", device.load, 0x1000,
                  pattern * 100)
    await refused("memory read past the end", device.read_memory, HOST_BYTES - 8, 16,
                  names=(f"{HOST_BYTES - 8:x}",))
    await refused("memory read at an unaligned address", device.read_memory, 0x1003, 8,
                  names=("1003",))
    await refused("compare past the end", device.compare_memory, HOST_BYTES - 8, pattern * 16)
    await refused("trace entries past the ring", device.trace_entries, 4090, 10)
    await refused("no trace entries", device.trace_entries, 0, 0)
    await refused("trace entries beyond those stored", device.trace_entries, 0, 1, sends=True)
    await refused("pretrigger above the ring", device.trace_arm, "REQ_ACCEPTED", 0, 0, 4096)
    await refused("trigger on engine 4", device.trace_arm, "REQ_ACCEPTED", 4, 0, 16)
    await refused("trigger on an unknown event", device.trace_arm, "REQ_ACCEPTE", 0, 0, 16,
                  names=("REQ_ACCEPTE",))

    after = await snapshot()
    changed = [name for name in before if after[name] != before[name]]
    assert not changed, "changed by refused requests: " + ", ".join(
        f"{name} {before[name]!r} -> {after[name]!r}" for name in changed
        if not isinstance(before[name], bytes)) + " ".join(
        name for name in changed if isinstance(before[name], bytes))
    env.check()


# load rate and connection file

@cocotb.test()
async def test_lab_load_rate(dut):
    """Payload rate of a 64 KB load in simulated time, from the call to its return."""
    env, lab = await lab_up(dut)
    await lab.run(lab.device.identify)
    data = random.Random(64).randbytes(64 * 1024)
    address = 0x0040_0000
    start = now_ps()
    await lab.run(lab.device.load, address, data)
    elapsed_us = (now_ps() - start) / 1e6
    rate = len(data) / elapsed_us
    log_line(dut, f"lab load rate: {len(data)} bytes in {elapsed_us:.1f} us of simulated time, "
                  f"{rate:.1f} MB/s")
    assert await sdram_range(env, address, len(data)) == data, "SDRAM arrays differ from the load"

    # the USB FIFO moves at most one byte per 60 MHz cycle
    assert rate < 60.0, f"{rate:.1f} MB/s is above the FIFO's byte rate, so the timing is wrong"
    env.check()


def read_connection(path: str) -> dict:
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, value = line.partition(" ")
            assert key and value.strip(), f"{path} line {number}: '{line}'"
            assert key not in values, f"{path} line {number}: {key} given twice"
            values[key] = value.strip()
    return values


def check_ack_timeout(values: dict, exponent: int, shortest_us: float) -> List[str]:
    """The local ACK timeout, at or above the shortest and within what the exponent gives."""
    found = number(values.get("local_ack_timeout_exponent", "-1"))
    timeout = float(values.get("local_ack_timeout_us", "nan"))
    problems = []
    if found != exponent:
        problems.append(f"local_ack_timeout_exponent {found}, expected {exponent}")
    if not shortest_us <= timeout <= LOCAL_ACK_UNIT_US * 2 ** exponent:
        problems.append(f"local_ack_timeout_us {timeout}, outside {shortest_us} to "
                        f"{LOCAL_ACK_UNIT_US * 2 ** exponent:.1f}")
    return problems


def number(text: str) -> int:
    return int(text, 16) if text.lower().startswith("0x") else int(text)


@cocotb.test()
async def test_lab_connection_file(dut):
    """The connection parameters file of a standard QP against its setup and the
    specification's figures, then a requester set up from the file alone, whose READ is
    served."""
    env, lab = await lab_up(dut, (2,))
    settings = settings_of(2, 9, "standard", psn=0x123456, window=16)
    await lab.run(lab.device.qp_setup, 2, 9, settings)
    await wait_ready(lab, 2, (9,))

    path = "connection-port2-qp9.txt"
    await lab.run(lab.device.write_connection, path, 2, 9)
    values = read_connection(path)
    log_line(dut, f"{path}: {values}")
    expected = {
        "mode": "standard",
        "responder_mac": fr.mac_text(port_mac(2)), "responder_ip": "10.0.2.1",
        "responder_qpn": qpn_base(2) | 9,
        "requester_mac": fr.mac_text(peer_mac(2)), "requester_ip": "10.0.2.100",
        "requester_qpn": peer_qpn(2, 9), "udp_source_port": fr.DEFAULT_UDP_SOURCE,
        "start_psn": 0x123456, "rkey": RKEY, "virtual_address": va_base(2, 9),
        "region_length": REGION_BYTES, "path_mtu": 4096, "max_outstanding_reads": 8,
    }
    problems = []
    for key, value in expected.items():
        if key not in values:
            problems.append(f"no {key}")
        elif isinstance(value, int) and number(values[key]) != value:
            problems.append(f"{key} {values[key]}, expected 0x{value:x}")
        elif isinstance(value, str) and values[key].lower() != value.lower():
            problems.append(f"{key} {values[key]}, expected {value}")
    problems += check_ack_timeout(values, 9, LOCAL_ACK_BOUND_US)
    assert not problems, f"{path}: " + "; ".join(problems)

    # 800 us of round trip takes the timeout past the 2,097 us of exponent 9
    far = "connection-port2-qp9-far.txt"
    await lab.run(lab.device.write_connection, far, 2, 9, 800.0)
    problems = check_ack_timeout(read_connection(far), 10, LOCAL_ACK_BOUND_US + 800.0)
    assert not problems, f"{far}: " + "; ".join(problems)

    # a requester that knows only the file
    exponent = number(values["local_ack_timeout_exponent"])
    config = RequesterConfig(
        local_mac=values["requester_mac"], local_ip=values["requester_ip"],
        local_qpn=number(values["requester_qpn"]), remote_mac=values["responder_mac"],
        remote_ip=values["responder_ip"], remote_qpn=number(values["responder_qpn"]),
        response_udp_source=number(values["udp_source_port"]),
        start_psn=number(values["start_psn"]), va_base=number(values["virtual_address"]),
        rkey=number(values["rkey"]), mr_length=number(values["region_length"]),
        host_base=host_base(2, 9), max_reads=number(values["max_outstanding_reads"]),
        timeout_us=LOCAL_ACK_UNIT_US * 2 ** exponent, mtu=number(values["path_mtu"]),
        standard=values["mode"] == "standard")
    peer = add_peer(env, 2, 9, settings)
    peer.requester = Requester(config, env.memory, peer.faults, name="port 2 QP 9 from the file")
    await load_for_reads(lab, host_base(2, 9) + 0x3000, 3 * MTU, seed=29)
    await peer.read(0x3000, 3 * MTU)
    env.flush(peer)
    await env.wait_idle()
    assert peer.requester.accepted[0][0] == 0x123456 and len(peer.responses) == 3, \
        f"{peer.requester.accepted}"
    env.check()
