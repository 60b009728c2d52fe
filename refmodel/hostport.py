"""Device side of the host port byte protocol, with a register file and a byte memory behind it."""

import struct

from esino_lab.protocol import (LOAD_MAX_BYTES, MEMORY_READ_MAX_BYTES, OP_LOAD, OP_MEMORY_READ,
                                OP_READ, OP_SYNC, OP_TRACE, OP_WRITE, STATUS_BUS_ERROR,
                                STATUS_MALFORMED, STATUS_NOT_SYNCHRONIZED, STATUS_OK,
                                STATUS_READ_FAILED, TRACE_ENTRIES, TRACE_ENTRY_BYTES, Unescaper)

# frame bytes up to and including the fixed fields, opcode and tag included
FIXED_BYTES = {OP_READ: 6, OP_WRITE: 10, OP_LOAD: 8, OP_TRACE: 6, OP_SYNC: 2, OP_MEMORY_READ: 8}


class RegisterFile:
    """A plain register bus: known addresses read back what was written, others fail."""

    def __init__(self, values=None):
        self.values = dict(values or {})
        self.entries = []

    def read(self, address):
        if address in self.values:
            return STATUS_OK, self.values[address]
        return STATUS_BUS_ERROR, 0

    def write(self, address, value):
        self.values[address] = value
        return STATUS_OK

    def trace(self, first, count):
        return STATUS_OK, self.entries[first:first + count]


class HostPortTarget:
    """Command side of the host port.

    The bus is any object with read(address) -> (status, value), write(address, value) ->
    status and trace(first, count) -> (status, entries), a RegisterFile unless one is given.
    Like the port after power-on, the target starts not synchronized.
    """

    def __init__(self, memory_bytes=1 << 16, registers=None, bus=None, synchronized=False):
        self.unescaper = Unescaper()
        self.bus = bus if bus is not None else RegisterFile(registers)
        self.memory = bytearray(memory_bytes)
        self.failed_blocks = set()
        self.replies = []
        self.synchronized = synchronized

    @property
    def registers(self):
        return self.bus.values

    def reset(self):
        """A core or usb_clk reset: bytes up to the next start code are discarded."""
        self.unescaper.reset()
        self.synchronized = False

    def receive(self, data):
        for byte in data:
            if self.unescaper.feed(byte) is None:
                continue
            frame = self.unescaper.frame
            if len(frame) < 2:
                continue
            if self._take(bytes(frame)):
                self.unescaper.frame = None

    def _reply(self, tag, status, payload=b""):
        self.replies.append((tag, status, payload))

    def _take(self, frame):
        """Acts on a frame as soon as it is decided; True when the rest is to be discarded."""
        opcode, tag = frame[0], frame[1]
        if not self.synchronized and opcode != OP_SYNC:
            self._reply(tag, STATUS_NOT_SYNCHRONIZED)
            return True
        if opcode not in FIXED_BYTES:
            self._reply(tag, STATUS_MALFORMED)
            return True
        if len(frame) < FIXED_BYTES[opcode]:
            return False
        if opcode == OP_LOAD:
            address, count = struct.unpack(">IH", frame[2:8])
            if address % 8 or count % 8 or not 8 <= count <= LOAD_MAX_BYTES:
                self._reply(tag, STATUS_MALFORMED)
                return True
            if len(frame) < 8 + count:
                return False
        self._execute(frame)
        return True

    def _execute(self, frame):
        opcode, tag = frame[0], frame[1]
        if opcode == OP_SYNC:
            self.synchronized = True
            self._reply(tag, STATUS_OK)
        elif opcode == OP_READ:
            address = struct.unpack(">I", frame[2:6])[0]
            status, value = self.bus.read(address)
            self._reply(tag, status, struct.pack(">I", value if status == STATUS_OK else 0))
        elif opcode == OP_WRITE:
            address, value = struct.unpack(">II", frame[2:10])
            self._reply(tag, self.bus.write(address, value))
        elif opcode == OP_LOAD:
            address, count = struct.unpack(">IH", frame[2:8])
            self.memory[address:address + count] = frame[8:8 + count]
            self._reply(tag, STATUS_OK)
        elif opcode == OP_TRACE:
            first, count = struct.unpack(">HH", frame[2:6])
            if count < 1 or first + count > TRACE_ENTRIES:
                self._reply(tag, STATUS_MALFORMED)
                return
            status, entries = self.bus.trace(first, count)
            payload = b"".join(entry.to_bytes(TRACE_ENTRY_BYTES, "big") for entry in entries)
            self._reply(tag, status, payload if status == STATUS_OK else b"")
        elif opcode == OP_MEMORY_READ:
            address, count = struct.unpack(">IH", frame[2:8])
            if (address % 8 or count % 8 or not 8 <= count <= MEMORY_READ_MAX_BYTES
                    or address % MEMORY_READ_MAX_BYTES + count > MEMORY_READ_MAX_BYTES):
                self._reply(tag, STATUS_MALFORMED)
            elif (address + count > len(self.memory)
                  or address // MEMORY_READ_MAX_BYTES in self.failed_blocks):
                self._reply(tag, STATUS_READ_FAILED)
            else:
                self._reply(tag, STATUS_OK, bytes(self.memory[address:address + count]))
