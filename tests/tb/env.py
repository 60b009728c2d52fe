"""Testbench environment: board models, host port, requesters and the checks that run in every test."""

import os
import random
from dataclasses import dataclass
from typing import Dict, List, Optional, Tuple

import cocotb
from cocotb.triggers import First, RisingEdge, Timer

import registers as reg
from board import Phy, Sdram, TestbenchError, UsbChip, now_ps
from host_port import HostPort
from refmodel import frames as fr
from refmodel.crc import crc32, crc_bytes
from refmodel.host import Memory, channel_address, channel_of
from refmodel.requester import Faults, Requester, RequesterConfig, RequesterError

# receive clock drift of each PHY in ppm, applied in every test
RX_PPM = (100.0, -100.0, 61.0, -37.5)
USB_PPM = 30.0

DOMAINS = {"core": 0, "clk125": 1, "usb": 2, "rxc0": 3, "rxc1": 4, "rxc2": 5, "rxc3": 6}


PAGE = 4096


def fcs_ok(data: bytes) -> bool:
    return len(data) >= 8 and crc_bytes(crc32(data[:-4])) == data[-4:]


def port_mac(port: int) -> bytes:
    return bytes([0x02, 0x00, 0x00, 0x00, 0x00, port])


def peer_mac(port: int) -> bytes:
    return bytes([0x02, 0x00, 0x00, 0x00, 0x01, port])


def port_ip(port: int) -> int:
    return fr.ip_int(f"10.0.{port}.1")


def peer_ip(port: int) -> int:
    return fr.ip_int(f"10.0.{port}.100")


def qpn_base(port: int) -> int:
    return 0x001000 | (port << 8)


def peer_qpn(port: int, qp: int) -> int:
    return 0x000200 | (port << 4) | qp


def host_base(port: int, qp: int) -> int:
    return (port << 24) | (qp << 20)


def va_base(port: int, qp: int) -> int:
    return 0x1000_0000_0000 | (port << 32) | (qp << 24)


REGION_BYTES = 1 << 20


@dataclass
class QpSettings:
    window: int = 32
    start_psn: int = 0
    rkey: int = 0x1234
    ack_every: int = 1
    auto_ack: bool = True
    requester_timeout_us: float = 1e6
    retry_limit: int = 7
    standard: bool = False


class QpPeer:
    """The requester of one QP, with a record of what reached it."""

    def __init__(self, env: "Env", port: int, qp: int, settings: QpSettings):
        self.env = env
        self.port = port
        self.qp = qp
        self.settings = settings
        config = RequesterConfig(
            local_mac=peer_mac(port), local_ip=peer_ip(port), local_qpn=peer_qpn(port, qp),
            remote_mac=port_mac(port), remote_ip=port_ip(port), remote_qpn=qpn_base(port) | qp,
            start_psn=settings.start_psn, va_base=va_base(port, qp), rkey=settings.rkey,
            mr_length=REGION_BYTES, host_base=host_base(port, qp),
            ack_every=settings.ack_every, auto_ack=settings.auto_ack,
            timeout_us=settings.requester_timeout_us, retry_limit=settings.retry_limit,
            standard=settings.standard)
        self.faults = Faults()
        self.requester = Requester(config, env.memory, self.faults, name=f"port {port} QP {qp}")
        self.responses: List[int] = []
        self.delivered: List[Tuple[int, int]] = []
        self.acknowledges: List[fr.RocePacket] = []
        self.accept_fatal_naks = True
        self.before_response = None

    def on_frame(self, frame: bytes, time_ps: int) -> None:
        try:
            packet = fr.parse(frame)
        except fr.FrameError as failure:
            raise TestbenchError(f"port {self.port} QP {self.qp}: bad frame: {failure}") from None
        if packet.opcode == fr.OP_ACKNOWLEDGE:
            self.acknowledges.append(packet)
            fatal = packet.syndrome in fr.FATAL_NAKS
            if fatal and not self.accept_fatal_naks:
                return
        if packet.opcode in fr.READ_RESPONSES and self.before_response is not None:
            self.before_response(packet, time_ps / 1000.0)
        dropped = self.requester.counters["responses_dropped"]
        self.requester.on_frame(frame, time_ps / 1000.0)
        if (packet.opcode in fr.READ_RESPONSES
                and self.requester.counters["responses_dropped"] == dropped):
            self.responses.append(packet.psn)
            self.delivered.append((packet.psn, packet.opcode))

    async def read(self, offset: int, length: int, psn: Optional[int] = None, expect_nak=None):
        """Queue a READ at a byte offset in the QP's region, with the host bytes loaded first."""
        self.env.prepare_memory(self.requester.config.host_base + offset, length)
        await self.env.flush_memory()
        return self.requester.read(self.requester.config.va_base + offset, length, psn=psn,
                                   expect_nak=expect_nak)

    def take_responses(self) -> List[int]:
        taken, self.responses = self.responses, []
        return taken

    @property
    def idle(self) -> bool:
        return self.requester.idle


class Env:
    def __init__(self, dut, seed: int = 1):
        self.dut = dut
        self.random = random.Random(seed)
        self.phys = [Phy(getattr(dut, f"phy{n}"), n) for n in range(4)]
        self.usb = UsbChip(dut.usb)
        directory = os.environ.get("TB_MEM_DIR", ".")
        self.sdrams = [Sdram(dut.sdram_a, "sdram_a", directory),
                       Sdram(dut.sdram_b, "sdram_b", directory)]
        self.host = HostPort(self.usb)
        self.memory = Memory()
        self.loaded_pages = set()
        self.pending_loads = [dict(), dict()]
        self.peers: Dict[Tuple[int, int], QpPeer] = {}
        self.by_qpn: Dict[int, QpPeer] = {}
        self.failures: List[str] = []
        self.pump_interval_us = 2.0
        self.mdio_errors_before = [int(phy.handle.mdio_errors.value) for phy in self.phys]
        self.cnp_checkers = {}

    # start-up

    def start(self) -> None:
        for phy in self.phys:
            phy.start()
            phy.set_ppm(RX_PPM[phy.index])
            phy.listeners.append(lambda frame, port=phy.index: self._deliver(port, frame))
            phy.taken_listeners.append(
                lambda frame, start_ps, port=phy.index: self._toward_port(port, frame, start_ps))
        self.usb.start()
        self.usb.set_ppm(USB_PPM)
        cocotb.start_soon(self._pump())
        for phy in self.phys:
            cocotb.start_soon(self._watch_mdio(phy))

    def start_board(self) -> None:
        """Models started, receive clocks running, links up, no reset forced, no USB stalls."""
        self.start()
        for phy in self.phys:
            phy.start_clock()
            phy.set_link(True)
        self.dut.reset_force.value = 0
        self.usb.set_stalls(0, 0)

    async def press_reset_button(self) -> None:
        """Board reset with the button, then wait until both SDRAMs have been initialized once
        since power-up. A press leaves the SDRAM controllers running, so only the first one
        waits. The host port is left not synchronized."""
        starts = [sdram.initializations() for sdram in self.sdrams]
        self.dut.reset_button_n.value = 0
        await Timer(2, unit="us")
        self.dut.reset_button_n.value = 1
        await Timer(2, unit="us")
        deadline = now_ps() + 2_000_000_000
        while any(sdram.initializations() == 0 for sdram in self.sdrams):
            if now_ps() > deadline:
                raise TestbenchError("SDRAMs not initialized 2 ms after power-up")
            await Timer(10, unit="us")
        if any(start and sdram.initializations() != start
               for sdram, start in zip(self.sdrams, starts)):
            raise TestbenchError("an SDRAM was initialized again by a press of the button")
        self.host.resync()

    async def power_on(self) -> None:
        """Board reset, then the sync and a check of the ID register."""
        await self.press_reset_button()
        await self.host.sync()
        identity = await self.host.read(reg.ID)
        if identity != reg.ID_VALUE:
            raise TestbenchError(f"ID register reads 0x{identity:08x}")

    def tolerate_cut_frames(self) -> None:
        """From now on a frame cut by a reset is dropped as the peer would, not a failure."""
        for phy in self.phys:
            phy.tolerate_cut = True

    async def settle(self, time_us: float = 40.0) -> None:
        """Let frames of an earlier test leave the wire, then forget them."""
        await Timer(time_us, unit="us")
        for phy in self.phys:
            phy.frames.clear()
            phy.status_errors.clear()
        self.failures.clear()

    async def reset_domain(self, domain: str, hold_ns: float = 200.0) -> None:
        """Assert one domain's reset request in the reset generator alone, then release it."""
        bit = 1 << DOMAINS[domain]
        await RisingEdge(getattr(self.dut, f"{domain}_clock_seen"))
        self.dut.reset_force.value = int(self.dut.reset_force.value) | bit
        await Timer(hold_ns, unit="ns")
        self.dut.reset_force.value = int(self.dut.reset_force.value) & ~bit

    def domain_reset_handle(self, domain: str):
        return getattr(self.dut, f"{domain}_rst_seen")

    def _toward_port(self, port: int, frame: bytes, start_ps: int) -> None:
        checker = self.cnp_checkers.get(port)
        if checker is not None:
            checker.to_engine(frame, start_ps / 1000.0)

    def _deliver(self, port: int, frame) -> None:
        try:
            checker = self.cnp_checkers.get(port)
            if self.phys[port].tolerate_cut and not fcs_ok(frame.data):
                self.phys[port].cut_frames += 1
                if checker is not None:
                    checker.lost_track()
                return
            if checker is not None:
                checker.from_engine(frame.data, frame.first_ps / 1000.0, frame.end_ps / 1000.0,
                                    frame.gap)
            if len(frame.data) < 50:
                raise TestbenchError(f"port {port}: runt frame of {len(frame.data)} bytes")
            qpn = int.from_bytes(frame.data[47:50], "big")
            peer = self.by_qpn.get(qpn)
            if peer is None or peer.port != port:
                raise TestbenchError(f"port {port}: frame for unknown QPN 0x{qpn:06x}")
            peer.on_frame(frame.data, frame.end_ps)
            for outgoing in peer.requester.pending_frames(now_ps() / 1000.0):
                self.phys[port].send(outgoing)
        except (TestbenchError, RequesterError) as failure:
            self.failures.append(str(failure))

    async def _watch_mdio(self, phy: Phy) -> None:
        """Fail the running test at the first MDIO violation, not at its next check."""
        await phy.handle.mdio_errors.value_change
        count = int(phy.handle.mdio_errors.value) - self.mdio_errors_before[phy.index]
        raise TestbenchError(f"port {phy.index}: {count} MDIO violations seen by the PHY model")

    async def _pump(self) -> None:
        while True:
            await Timer(self.pump_interval_us, unit="us")
            now_ns = now_ps() / 1000.0
            for peer in list(self.peers.values()):
                try:
                    for outgoing in peer.requester.pending_frames(now_ns):
                        self.phys[peer.port].send(outgoing)
                except RequesterError as failure:
                    self.failures.append(str(failure))

    def prepare_memory(self, address: int, length: int) -> None:
        """Give untouched host pages random contents and load them into the SDRAM models."""
        first = address // PAGE
        last = (address + max(length, 1) - 1) // PAGE
        pages = [page for page in range(first, last + 1) if page not in self.loaded_pages]
        if not pages:
            return
        words = [dict(), dict()]
        for page in pages:
            data = self.memory.fill_random(page * PAGE, PAGE, seed=self.random.randrange(1 << 30))
            self._words_of(page * PAGE, data, words)
            self.loaded_pages.add(page)
        for channel in range(2):
            self.pending_loads[channel].update(words[channel])

    @staticmethod
    def sdram_index(host_address: int) -> Tuple[int, int]:
        """Channel and model word index of a host address, by the controller's mapping."""
        word = channel_address(host_address) >> 2
        bank = (word >> 9) & 3
        row = word >> 11
        column = word & 0x1FF
        return channel_of(host_address), Sdram.word_index(bank, row, column)

    def _words_of(self, address: int, data: bytes, words) -> None:
        for offset in range(0, len(data), 4):
            channel, index = self.sdram_index(address + offset)
            words[channel][index] = int.from_bytes(data[offset:offset + 4], "little")

    async def flush_memory(self) -> None:
        for channel in range(2):
            if self.pending_loads[channel]:
                await self.sdrams[channel].load(self.pending_loads[channel])
        self.pending_loads = [dict(), dict()]

    async def sdram_bytes(self, address: int, length: int) -> bytes:
        """Read host bytes from the SDRAM models through the backdoor."""
        out = bytearray()
        for offset in range(0, length, 4):
            channel, index = self.sdram_index(address + offset)
            word = (await self.sdrams[channel].dump(index, index))[0]
            out += word.to_bytes(4, "little")
        return bytes(out[:length])

    # configuration through the host port, as a user would

    async def configure_bridges(self, split: int = 256, latency: int = 0, order: str = "arrival",
                                seed: int = 1) -> None:
        writes = []
        for channel in range(2):
            writes += [(reg.bridge(channel, "SPLIT"), reg.SPLIT_CODES[split]),
                       (reg.bridge(channel, "LATENCY"), latency),
                       (reg.bridge(channel, "ORDER"), 1 if order == "lfsr" else 0),
                       (reg.bridge(channel, "SEED"), seed + channel)]
        writes.append((reg.BRIDGE_APPLY, 1))
        await self.host.write_many(writes)

    async def configure_port(self, port: int, qps=(0,), settings: Optional[QpSettings] = None,
                             timeout_us: int = 300, retry_limit: int = 7) -> List[QpPeer]:
        settings = settings or QpSettings()
        mac = port_mac(port)
        writes = [
            (reg.port(port, "PORT_MAC_HI"), int.from_bytes(mac[0:2], "big")),
            (reg.port(port, "PORT_MAC_LO"), int.from_bytes(mac[2:6], "big")),
            (reg.port(port, "PORT_IP"), port_ip(port)),
            (reg.port(port, "QPN_BASE"), qpn_base(port)),
            (reg.engine(port, "TIMEOUT_US"), timeout_us),
            (reg.engine(port, "RETRY_LIMIT"), retry_limit),
        ]
        peers = []
        for qp in qps:
            peer_address = peer_mac(port)
            base = va_base(port, qp)
            writes += [
                (reg.qp(port, qp, "QP_CTRL"), reg.qp_ctrl(False, settings.window)),
                (reg.qp(port, qp, "QP_INIT_PSN"), settings.start_psn),
                (reg.qp(port, qp, "QP_RKEY"), settings.rkey),
                (reg.qp(port, qp, "QP_VA_LO"), base & 0xFFFFFFFF),
                (reg.qp(port, qp, "QP_VA_HI"), base >> 32),
                (reg.qp(port, qp, "QP_MR_LENGTH"), REGION_BYTES),
                (reg.qp(port, qp, "QP_HOST_BASE"), host_base(port, qp)),
                (reg.peer(port, qp, "PEER_MAC_HI"), int.from_bytes(peer_address[0:2], "big")),
                (reg.peer(port, qp, "PEER_MAC_LO"), int.from_bytes(peer_address[2:6], "big")),
                (reg.peer(port, qp, "PEER_IP"), peer_ip(port)),
                (reg.peer(port, qp, "PEER_QPN"), peer_qpn(port, qp)),
                (reg.peer(port, qp, "UDP_SOURCE"), fr.DEFAULT_UDP_SOURCE),
                (reg.qp(port, qp, "QP_CTRL"),
                 reg.qp_ctrl(True, settings.window, standard=settings.standard)),
            ]
            peer = QpPeer(self, port, qp, settings)
            self.peers[(port, qp)] = peer
            self.by_qpn[peer_qpn(port, qp)] = peer
            peers.append(peer)
        writes.append((reg.engine(port, "ENGINE_CTRL"), 1))
        await self.host.write_many(writes)
        return peers

    async def wait_links(self, ports, timeout_us: float = 100.0) -> None:
        end = now_ps() + int(timeout_us * 1e6)
        for port in ports:
            while not (await self.host.read(reg.port(port, "LINK_STATUS"))) & 1:
                if now_ps() > end:
                    raise TestbenchError(f"port {port}: link not usable after {timeout_us} us")
                await Timer(2, unit="us")

    def flush(self, peer: "QpPeer") -> None:
        """Send what a requester has queued (manual ACKs, NAKs and READs) right away."""
        for outgoing in peer.requester.pending_frames(now_ps() / 1000.0):
            self.phys[peer.port].send(outgoing)

    def forget_peers(self) -> None:
        """Drop every requester, as after a core reset, which disables every QP."""
        self.peers.clear()
        self.by_qpn.clear()

    async def qp_register(self, port: int, qp: int, name: str) -> int:
        return await self.host.read(reg.qp(port, qp, name))

    async def qp_state(self, port: int, qp: int) -> int:
        return (await self.qp_register(port, qp, "QP_STATE")) & 3

    # waiting and checking

    def errors(self) -> List[str]:
        found = list(self.failures)
        for phy in self.phys:
            found += phy.errors()
        for sdram in self.sdrams:
            found += sdram.errors()
        found += self.usb.errors()
        for checker in self.cnp_checkers.values():
            found += checker.problems
        for phy in self.phys:
            count = int(phy.handle.mdio_errors.value) - self.mdio_errors_before[phy.index]
            if count:
                found.append(f"port {phy.index}: {count} MDIO violations seen by the PHY model")
        return found

    def check(self) -> None:
        found = self.errors()
        if found:
            raise TestbenchError("; ".join(found[:6]))

    async def run_for(self, time_us: float, step_us: float = 5.0) -> None:
        await self.flush_memory()
        end = now_ps() + int(time_us * 1e6)
        while now_ps() < end:
            await Timer(min(step_us, (end - now_ps()) / 1e6), unit="us")
            self.check()

    async def wait_idle(self, timeout_us: float = 2000.0, peers=None) -> None:
        """Wait until the given requesters have every READ completed."""
        await self.flush_memory()
        peers = list(self.peers.values()) if peers is None else peers
        end = now_ps() + int(timeout_us * 1e6)
        while not all(peer.idle or peer.requester.error for peer in peers):
            self.check()
            if now_ps() > end:
                busy = [f"port {p.port} QP {p.qp} expects PSN {p.requester.expected_psn}"
                        for p in peers if not p.idle]
                raise TestbenchError(f"timeout after {timeout_us} us: " + ", ".join(busy))
            await Timer(5, unit="us")
        self.check()

    async def wait_until(self, condition, timeout_us: float, what: str,
                         step_us: float = 1.0) -> None:
        await self.flush_memory()
        end = now_ps() + int(timeout_us * 1e6)
        while not condition():
            self.check()
            if now_ps() > end:
                raise TestbenchError(f"timeout after {timeout_us} us waiting for {what}")
            await Timer(step_us, unit="us")


# bring-up shared by the test modules

_board = {"powered": False}


def mark_board_dirty() -> None:
    """Make the next test start from a board reset, after a test that left a domain disturbed."""
    _board["powered"] = False


async def bring_up(dut, ports=(0,), qps=(0,), settings: Optional[QpSettings] = None,
                   bridge: Optional[dict] = None, timeout_us: int = 300,
                   retry_limit: int = 7) -> Env:
    """Start the models, reset, configure the bridges and the QPs through the host port."""
    env = Env(dut)
    env.start_board()
    env.tolerate_cut_frames()
    if not _board["powered"]:
        await env.power_on()
        _board["powered"] = True
    else:
        await env.reset_domain("core")
    await env.settle()
    await set_up(env, ports, qps, settings, bridge, timeout_us, retry_limit)
    return env


async def set_up(env: Env, ports=(0,), qps=(0,), settings: Optional[QpSettings] = None,
                 bridge: Optional[dict] = None, timeout_us: int = 300,
                 retry_limit: int = 7) -> None:
    """The sync, then the bridges and the QPs of the given ports through the host port."""
    env.host.resync()
    await env.host.sync()
    for phy in env.phys:
        phy.tolerate_cut = False
    await env.configure_bridges(**(bridge or {}))
    for port in ports:
        await env.configure_port(port, qps, settings, timeout_us, retry_limit)
    await env.wait_links(ports)
