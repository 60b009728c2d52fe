"""A board for the package's tests: the host port target in front of a small register model."""

from typing import Dict, List, Optional, Set, Tuple

from esino_lab import registers as table
from esino_lab.device import Device
from esino_lab.protocol import (OP_TRACE, START, STATUS_BUS_ERROR, STATUS_OK, HostPort,
                                Unescaper, encode_reply)
from esino_lab.transport import Transport
from refmodel.hostport import HostPortTarget

PSN_MASK = 0xFF_FFFF
MDIO_BUSY_READS = 2


class FakeChip:
    """Register bus with QP control, TIMEOUT_US, MDIO and trace behaviour."""

    def __init__(self):
        self.ignored: Set[str] = set()
        self.link = [True] * table.PORTS
        self.pll_locked = True
        self.identity: Optional[Tuple[str, bool, int]] = None
        self.phys: Dict[Tuple[int, int], List[int]] = {}
        self.trace_entries: List[int] = []
        self.trace_dropped = 0
        self.mdio_frames: List[Tuple[int, int, int, bool, int]] = []
        self.log: List[tuple] = []
        self._clear()

    def reset(self):
        """Core reset: every register to its reset value, every QP disabled."""
        self.log.append(("reset",))
        self._clear()

    def _clear(self):
        self.values: Dict[Tuple[str, Optional[int], Optional[int]], int] = {}
        self.qps = {(port, qp): {"expected": 0, "acked": PSN_MASK, "next": 0, "enable": 0,
                                 "mode": 0, "window": 32}
                    for port in range(table.PORTS) for qp in range(table.QPS)}
        self.mdio_busy = 0
        self.mdio_result = 0
        self.capture = {"armed": 0, "triggered": 0, "done": 0}

    # helpers for the tests

    def add_phy(self, port: int, address: int, speed: int = 1000) -> List[int]:
        registers = [0] * 32
        registers[0] = 0x1140
        registers[1] = 0x7969 | 0x0004
        if speed == 1000:
            registers[9], registers[10] = 0x0200, 0x0800
        self.phys[(port, address)] = registers
        return registers

    def value(self, name: str, port: Optional[int] = None, qp: Optional[int] = None) -> int:
        return self.values.get((name, port, qp), table.register(name).reset)

    # bus

    def read(self, address: int):
        try:
            name, port, qp = table.locate(address)
        except KeyError:
            return STATUS_BUS_ERROR, 0
        if name.startswith("QP_") and name != "QP_RESTART":
            state = self.qps[(port, qp)]
            computed = {
                "QP_CTRL": state["enable"] | state["mode"] << 1 | state["window"] << 8,
                "QP_INIT_PSN": state["expected"], "QP_EXPECTED_PSN": state["expected"],
                "QP_ACKED_PSN": state["acked"], "QP_NEXT_PSN": state["next"],
                "QP_HIGHEST_PSN": state["acked"], "QP_TRANSMIT_PSN": state["next"],
                "QP_STATE": state["enable"],
            }
            if name in computed:
                return STATUS_OK, computed[name]
        if name == "LINK_STATUS":
            return STATUS_OK, 0b111 if self.link[port] else 0
        if name == "CLOCK_STATUS":
            present = sum(1 << port for port in range(table.PORTS) if self.link[port])
            return STATUS_OK, int(self.pll_locked) | present << 4
        if name.startswith("BUILD_"):
            return STATUS_OK, self._build(name)
        if name == "MDIO_STATUS":
            if self.mdio_busy:
                self.mdio_busy -= 1
                return STATUS_OK, 1
            return STATUS_OK, self.mdio_result
        if name == "TRACE_STATUS":
            return STATUS_OK, (self.capture["armed"] | self.capture["triggered"] << 1
                               | self.capture["done"] << 2 | len(self.trace_entries) << 3
                               | self.trace_dropped << 16)
        return STATUS_OK, self.value(name, port, qp)

    def _build(self, name: str) -> int:
        if self.identity is None:
            return 0
        commit, modified, time = self.identity
        if name == "BUILD_FLAGS":
            return 1 | int(modified) << 1
        if name == "BUILD_TIME":
            return time
        index = int(name[-1])
        return int(commit[8 * index:8 * index + 8], 16)

    def write(self, address: int, value: int):
        try:
            name, port, qp = table.locate(address)
        except KeyError:
            return STATUS_BUS_ERROR
        self.log.append(("write", name, port, qp, value))
        if name in self.ignored:
            return STATUS_OK
        if name == "TIMEOUT_US" and 0 < value < 300:
            return STATUS_BUS_ERROR
        if name == "QP_CTRL":
            self._qp_control(self.qps[(port, qp)], value)
            return STATUS_OK
        if name == "QP_INIT_PSN":
            state = self.qps[(port, qp)]
            if not state["enable"]:
                psn = value & PSN_MASK
                state.update(expected=psn, next=psn, acked=(psn - 1) & PSN_MASK)
            return STATUS_OK
        if name == "MDIO_COMMAND":
            return self._mdio(value)
        if name.endswith("_SEED") and not value & 0xFFFF:
            value = 1
        if name == "TRACE_CTRL":
            if value & 1:
                self.capture.update(armed=1, triggered=0, done=0)
                self.trace_entries, self.trace_dropped = [], 0
            if value & 2:
                self.capture["triggered"] = 1
            if value & 4:
                self.capture["armed"] = 0
            return STATUS_OK
        self.values[(name, port, qp)] = value
        return STATUS_OK

    @staticmethod
    def _qp_control(state, value: int) -> None:
        window = min(max((value >> 8) & 0x7F, 1), 64)
        if not state["enable"]:
            state["mode"] = value >> 1 & 1
        elif not value & 1:
            state.update(next=state["expected"], acked=(state["expected"] - 1) & PSN_MASK)
        state.update(enable=value & 1, window=window)

    def _mdio(self, value: int):
        if self.mdio_busy:
            return STATUS_BUS_ERROR
        register, phy, port = value & 0x1F, value >> 5 & 0x1F, value >> 10 & 3
        read, data = bool(value >> 12 & 1), value >> 16
        self.mdio_frames.append((port, phy, register, read, data))
        self.mdio_busy = MDIO_BUSY_READS
        registers = self.phys.get((port, phy))
        if registers is None:
            self.mdio_result = (0xFFFF << 16 | 2) if read else self.mdio_result
        elif read:
            self.mdio_result = registers[register] << 16
        else:
            registers[register] = data
        return STATUS_OK

    def trace(self, first: int, count: int):
        if self.capture["armed"] and not self.capture["done"]:
            return STATUS_BUS_ERROR, []
        if first + count > len(self.trace_entries):
            return STATUS_BUS_ERROR, []
        return STATUS_OK, self.trace_entries[first:first + count]


class LoopTransport(Transport):
    """Carries the bytes to a host port target and its replies back.

    Faults for the retry tests: a core reset just before given command frames (counted from 1
    over the whole run), and replies (counted likewise) that never arrive.
    """

    def __init__(self, target: HostPortTarget, chip: Optional[FakeChip] = None):
        self.target = target
        self.chip = chip
        self.delivered = 0
        self.frames = 0
        self.replies = 0
        self.reset_before: Set[int] = set()
        self.lost: Set[int] = set()
        self.stream = bytearray()
        self.waited = 0.0

    def write(self, data: bytes) -> None:
        self.stream += data
        for byte in data:
            if byte == START:
                self.frames += 1
                if self.frames in self.reset_before:
                    self.target.reset()
                    if self.chip is not None:
                        self.chip.reset()
            self.target.receive(bytes([byte]))

    def read(self, timeout: float) -> bytes:
        fresh = self.target.replies[self.delivered:]
        self.delivered = len(self.target.replies)
        out = bytearray()
        for reply in fresh:
            self.replies += 1
            if self.replies not in self.lost:
                out += encode_reply(*reply)
        if not out:
            self.waited += timeout
        return bytes(out)

    def commands(self) -> List[Tuple[int, int]]:
        """Opcode and first field (address, or first entry) of every command frame sent."""
        result = []
        unescaper = Unescaper()
        frames = []
        for byte in self.stream:
            if unescaper.feed(byte) == "start":
                frames.append(unescaper.frame)
        for frame in frames:
            opcode = frame[0]
            field = int.from_bytes(frame[2:6] if opcode != OP_TRACE else frame[2:4], "big")
            result.append((opcode, field))
        return result


def make_board(window_bytes: int = 1024):
    chip = FakeChip()
    target = HostPortTarget(memory_bytes=1 << 20, bus=chip)
    transport = LoopTransport(target, chip)
    host = HostPort(transport, timeout=0.01, window_bytes=window_bytes)
    return Device(host), chip, target, transport
