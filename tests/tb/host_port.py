"""PC side of the host port in the testbench: registers, memory, trace readout over the USB FIFO."""

import struct
from typing import Iterable, List, Sequence, Tuple

from cocotb.triggers import First, Timer

from board import TestbenchError, UsbChip, now_ps
from esino_lab import protocol as hp


class HostPortError(TestbenchError):
    pass


class HostPort:
    def __init__(self, usb: UsbChip, timeout_us: float = 500.0):
        self.usb = usb
        self.timeout_us = timeout_us
        self.parser = hp.ReplyParser()
        self.consumed = len(usb.received)
        self.tag = 0

    def _next_tag(self) -> int:
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def resync(self) -> None:
        """Forget replies in flight, as the PC must after a reset of the port."""
        self.usb.collect()
        self.parser.reset()
        self.consumed = len(self.usb.received)

    def _feed(self, tolerate_strays: bool = False) -> None:
        self.usb.collect()
        fresh = bytes(self.usb.received[self.consumed:])
        self.consumed = len(self.usb.received)
        self.parser.receive(fresh)
        strays, self.parser.strays = self.parser.strays, []
        if strays and not tolerate_strays:
            raise HostPortError(f"host port reply: reply for tag 0x{strays[0]:02x}, which has "
                                "no command outstanding")

    async def _wait(self, tags: Sequence[int], stream_bytes: int,
                    tolerate_strays: bool = False) -> dict:
        deadline = now_ps() + int(self.timeout_us * 1e6) + stream_bytes * 20_000
        while True:
            self._feed(tolerate_strays)
            done = {tag: (status, payload) for tag, status, payload in self.parser.replies}
            if all(tag in done for tag in tags):
                self.parser.replies = [r for r in self.parser.replies if r[0] not in tags]
                return done
            if now_ps() > deadline:
                missing = [tag for tag in tags if tag not in done]
                raise HostPortError(f"no reply for {len(missing)} of {len(tags)} commands")
            self.usb.arrived.clear()
            await First(self.usb.arrived.wait(), Timer(2, unit="us"))

    async def transact(self, commands: Sequence[Tuple[int, dict]]) -> List[Tuple[int, bytes]]:
        """Send commands back to back and return (status, payload) for each, in order."""
        tags = []
        stream = bytearray()
        for opcode, fields in commands:
            tag = self._next_tag()
            self.parser.expect(tag, opcode, fields.get("count", 0)
                               if opcode in (hp.OP_TRACE, hp.OP_MEMORY_READ) else 0)
            stream += hp.encode_command(opcode, tag, **fields)
            tags.append(tag)
        await self.usb.write(bytes(stream))
        replies = await self._wait(tags, len(stream))
        return [replies[tag] for tag in tags]

    async def sync(self) -> None:
        """Sync command after a reset. Replies of commands sent before it are dropped."""
        tag = self._next_tag()
        self.parser.expect(tag, hp.OP_SYNC)
        stream = hp.encode_command(hp.OP_SYNC, tag)
        await self.usb.write(stream)
        status, _ = (await self._wait([tag], len(stream), tolerate_strays=True))[tag]
        if status != hp.STATUS_OK:
            raise HostPortError(f"sync returned status {status}")
        self.parser.reset()
        self.parser.replies.clear()

    # registers

    async def read_many(self, addresses: Iterable[int], allow_error: bool = False) -> List[int]:
        addresses = list(addresses)
        replies = await self.transact([(hp.OP_READ, {"address": a}) for a in addresses])
        values = []
        for address, (status, payload) in zip(addresses, replies):
            if status != hp.STATUS_OK and not allow_error:
                raise HostPortError(f"read of 0x{address:08x} returned status {status}")
            values.append(struct.unpack(">I", payload)[0] if status == hp.STATUS_OK else None)
        return values

    async def read(self, address: int) -> int:
        return (await self.read_many([address]))[0]

    async def write_many(self, pairs: Iterable[Tuple[int, int]]) -> None:
        pairs = list(pairs)
        replies = await self.transact([(hp.OP_WRITE, {"address": a, "data": v & 0xFFFFFFFF})
                                       for a, v in pairs])
        for (address, _), (status, _) in zip(pairs, replies):
            if status != hp.STATUS_OK:
                raise HostPortError(f"write of 0x{address:08x} returned status {status}")

    async def write(self, address: int, value: int) -> None:
        await self.write_many([(address, value)])

    # memory and trace

    async def load(self, address: int, data: bytes) -> None:
        if address % 8 or len(data) % 8:
            raise HostPortError("loads must be 8-byte aligned and a multiple of 8 bytes")
        commands = []
        for offset in range(0, len(data), hp.LOAD_MAX_BYTES):
            commands.append((hp.OP_LOAD, {"address": address + offset,
                                          "data": data[offset:offset + hp.LOAD_MAX_BYTES]}))
        for status, _ in await self.transact(commands):
            if status != hp.STATUS_OK:
                raise HostPortError(f"load at 0x{address:08x} returned status {status}")

    async def memory_read(self, address: int, count: int) -> bytes:
        """One memory read command, which must not cross a 512-byte boundary."""
        status, payload = (await self.transact([(hp.OP_MEMORY_READ,
                                                 {"address": address, "count": count})]))[0]
        if status != hp.STATUS_OK:
            raise HostPortError(f"memory read at 0x{address:08x} returned status {status}")
        return payload

    async def trace(self, first: int, count: int) -> List[int]:
        status, payload = (await self.transact([(hp.OP_TRACE, {"first": first,
                                                               "count": count})]))[0]
        if status != hp.STATUS_OK:
            raise HostPortError(f"trace readout returned status {status}")
        size = hp.TRACE_ENTRY_BYTES
        return [int.from_bytes(payload[i:i + size], "big") for i in range(0, len(payload), size)]
