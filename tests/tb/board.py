"""Python side of the board models in tb_top: whole frames, byte blocks and memory files."""

import collections
import os
from typing import Callable, Dict, List, NamedTuple

import cocotb
from cocotb.triggers import Event, Timer
from cocotb.utils import get_sim_time


class TestbenchError(AssertionError):
    """A model saw something the DUT must never do, or the testbench lost track of traffic."""


def now_ps() -> int:
    return int(get_sim_time(unit="ps"))


def _read_bytes(handle, count: int, width_bytes: int) -> bytes:
    value = handle.value.to_unsigned()
    return value.to_bytes(width_bytes, "little")[:count]


class TxFrame(NamedTuple):
    data: bytes
    status: int
    first_ps: int
    end_ps: int
    gap: int


class Phy:
    """One RGMII PHY model: a queue of frames toward the DUT and the frames it sends back."""

    RX_MAX = 2048
    TX_MAX = 4224
    STATUS_TEXT = {1: "TX_ER asserted", 2: "bad preamble or SFD", 4: "gap below 12 bytes",
                   8: "longer than the capture buffer"}

    def __init__(self, handle, index: int):
        self.handle = handle
        self.index = index
        self.pending = collections.deque()
        self.wake = Event()
        self.frames: List[TxFrame] = []
        self.listeners: List[Callable[[TxFrame], None]] = []
        # called with each frame toward the DUT and the time its preamble starts
        self.taken_listeners: List[Callable[[bytes, int], None]] = []
        self.unstarted = collections.deque()
        self.status_errors: List[str] = []
        self.pushed = int(handle.rx_push.value)
        self.tolerate_cut = False
        self.cut_frames = 0
        self.overruns_before = int(handle.tx_overruns.value)

    def start(self) -> None:
        cocotb.start_soon(self._feed())
        cocotb.start_soon(self._drain())
        cocotb.start_soon(self._watch_taken())

    # toward the DUT

    def send(self, frame: bytes, error_at: int = -1) -> None:
        if len(frame) > self.RX_MAX:
            raise TestbenchError(f"port {self.index}: frame of {len(frame)} bytes over RX_MAX")
        self.pending.append((bytes(frame), error_at))
        self.wake.set()

    async def _feed(self) -> None:
        handle = self.handle
        while True:
            while not self.pending:
                self.wake.clear()
                await self.wake.wait()
            while int(handle.rx_taken.value) != self.pushed:
                await handle.rx_taken.value_change
            frame, error_at = self.pending.popleft()
            handle.rx_frame.value = int.from_bytes(frame, "little")
            handle.rx_length.value = len(frame)
            handle.rx_error_at.value = error_at
            self.pushed += 1
            self.unstarted.append(frame)
            handle.rx_push.value = self.pushed

    async def _watch_taken(self) -> None:
        taken = int(self.handle.rx_taken.value)
        while True:
            await self.handle.rx_taken.value_change
            count = int(self.handle.rx_taken.value)
            while taken != count and self.unstarted:
                taken += 1
                frame = self.unstarted.popleft()
                for listener in self.taken_listeners:
                    listener(frame, now_ps())
            taken = count

    # from the DUT

    async def _drain(self) -> None:
        handle = self.handle
        while True:
            await handle.tx_count.value_change
            count = int(handle.tx_count.value)
            length = int(handle.tx_length.value)
            frame = TxFrame(
                data=_read_bytes(handle.tx_frame, min(length, self.TX_MAX), self.TX_MAX),
                status=int(handle.tx_status.value),
                first_ps=int(handle.tx_first_ps.value),
                end_ps=int(handle.tx_end_ps.value),
                gap=int(handle.tx_gap.value),
            )
            handle.tx_taken.value = count
            # A reset in mid-frame ends the frame with TX_ER or a bad FCS, which the peer drops.
            if self.tolerate_cut and frame.status & 1:
                self.cut_frames += 1
                continue
            if frame.status:
                text = ", ".join(t for bit, t in self.STATUS_TEXT.items() if frame.status & bit)
                self.status_errors.append(f"port {self.index} frame at {frame.first_ps} ps: {text}")
            self.frames.append(frame)
            for listener in self.listeners:
                listener(frame)

    # line events

    def set_ppm(self, ppm: float) -> None:
        self.handle.rx_ppb.value = int(round(ppm * 1000))

    def stop_clock(self) -> None:
        self.handle.rx_clock_run.value = 0

    def start_clock(self) -> None:
        self.handle.rx_clock_run.value = 1

    def set_link(self, up: bool) -> None:
        self.handle.link_request.value = int(up)

    def errors(self) -> List[str]:
        result = list(self.status_errors)
        overruns = int(self.handle.tx_overruns.value) - self.overruns_before
        if overruns:
            result.append(f"port {self.index}: {overruns} frames overwritten before they were read")
        return result


class UsbChip:
    """The USB FIFO chip model: byte blocks in, a ring of bytes out."""

    IN_MAX = 1024
    OUT_RING = 4096

    def __init__(self, handle):
        self.handle = handle
        self.received = bytearray()
        self.arrived = Event()
        self.pushed = int(handle.in_push.value)
        self.read = int(handle.out_read.value)
        self.violations_before = int(handle.violations.value)

    def start(self) -> None:
        cocotb.start_soon(self._drain())

    async def write(self, data: bytes) -> None:
        handle = self.handle
        for offset in range(0, len(data), self.IN_MAX):
            block = data[offset:offset + self.IN_MAX]
            while int(handle.in_taken.value) != self.pushed:
                await handle.in_taken.value_change
            handle.in_block.value = int.from_bytes(block, "little")
            handle.in_length.value = len(block)
            self.pushed += 1
            handle.in_push.value = self.pushed

    def collect(self) -> None:
        total = int(self.handle.out_total.value)
        if total == self.read:
            return
        if total - self.read > self.OUT_RING:
            raise TestbenchError("USB output ring overrun")
        ring = _read_bytes(self.handle.out_ring, self.OUT_RING, self.OUT_RING)
        for position in range(self.read, total):
            self.received.append(ring[position % self.OUT_RING])
        self.read = total
        self.handle.out_read.value = total
        self.arrived.set()

    async def _drain(self) -> None:
        while True:
            await self.handle.out_event.value_change
            self.collect()

    def set_stalls(self, receive_percent: int, transmit_percent: int) -> None:
        self.handle.stall_rx.value = receive_percent
        self.handle.stall_tx.value = transmit_percent

    def set_ppm(self, ppm: float) -> None:
        self.handle.clock_ppb.value = int(round(ppm * 1000))

    def errors(self) -> List[str]:
        count = int(self.handle.violations.value) - self.violations_before
        return [f"USB FIFO: {count} protocol violations"] if count else []


class Sdram:
    """Backdoor and checks of one SDRAM model. Words are indexed {bank, row, column}."""

    CODES = {1: "initialization", 2: "mode register", 3: "tRCD", 4: "tRP", 5: "tRAS", 6: "tRC",
             7: "tWR", 8: "tRFC", 9: "refresh interval", 10: "tRRD", 11: "tMRD",
             12: "bank state", 13: "DQ contention", 14: "input setup", 15: "input hold",
             16: "CKE", 17: "tXSR"}

    def __init__(self, handle, name: str, directory: str):
        self.handle = handle
        self.name = name
        self.directory = directory
        self.violations_before = int(handle.violations.value)

    @staticmethod
    def word_index(bank: int, row: int, column: int) -> int:
        return (bank << 22) | (row << 9) | column

    async def load(self, words: Dict[int, int]) -> None:
        path = os.path.join(self.directory, f"{self.name}_load.hex")
        lines = []
        previous = None
        for index in sorted(words):
            if previous is None or index != previous + 1:
                lines.append(f"@{index:x}")
            lines.append(f"{words[index] & 0xFFFFFFFF:08x}")
            previous = index
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        request = int(self.handle.load_request.value) + 1
        self.handle.load_request.value = request
        await Timer(1, unit="ps")
        if int(self.handle.load_done.value) != request:
            raise TestbenchError(f"{self.name}: backdoor load did not complete")

    async def dump(self, first: int, last: int) -> List[int]:
        path = os.path.join(self.directory, f"{self.name}_dump.hex")
        if os.path.exists(path):
            os.remove(path)
        self.handle.dump_first.value = first
        self.handle.dump_last.value = last
        request = int(self.handle.dump_request.value) + 1
        self.handle.dump_request.value = request
        await Timer(1, unit="ps")
        if int(self.handle.dump_done.value) != request or not os.path.exists(path):
            raise TestbenchError(f"{self.name}: backdoor dump did not complete")
        words = []
        with open(path) as handle:
            for line in handle:
                line = line.split("//")[0].strip()
                if not line or line.startswith("@"):
                    continue
                words.extend(int(token, 16) for token in line.split())
        if len(words) != last - first + 1:
            raise TestbenchError(f"{self.name}: dump returned {len(words)} words, "
                                 f"expected {last - first + 1}")
        return words

    def initializations(self) -> int:
        return int(self.handle.inits.value)

    def errors(self) -> List[str]:
        count = int(self.handle.violations.value) - self.violations_before
        if not count:
            return []
        code = int(self.handle.last_code.value)
        at = int(self.handle.last_ps.value)
        return [f"{self.name}: {count} timing violations in this test, the last {self.CODES[code]} "
                f"at {at} ps"]
