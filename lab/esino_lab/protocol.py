"""Host port byte protocol: frames, reply parsing and the pipelined PC side of the port."""

import struct
from typing import Callable, Dict, Iterable, List, NamedTuple, Optional, Sequence, Set, Tuple

START = 0x7E
ESCAPE = 0x7D

OP_READ = 0x01
OP_WRITE = 0x02
OP_LOAD = 0x03
OP_TRACE = 0x04
OP_SYNC = 0x05
OP_MEMORY_READ = 0x06

STATUS_OK = 0x00
STATUS_BUS_ERROR = 0x01
STATUS_MALFORMED = 0x02
STATUS_NOT_SYNCHRONIZED = 0x03
STATUS_READ_FAILED = 0x04

TRACE_ENTRY_BYTES = 9

# command limits of the port
LOAD_MAX_BYTES = 1024
MEMORY_READ_MAX_BYTES = 512
TRACE_ENTRIES = 4096
TRACE_COMMAND_ENTRIES = 256

OPCODE_NAMES = {OP_READ: "read", OP_WRITE: "write", OP_LOAD: "load", OP_TRACE: "trace",
                OP_SYNC: "sync", OP_MEMORY_READ: "memory read"}


# The escape byte is replaced first, so that the escapes of start codes are not escaped again.
# Two bytes.replace calls frame a 1 KB load about a hundred times faster than a loop per byte.
def escape(data: bytes) -> bytes:
    data = bytes(data)
    data = data.replace(bytes([ESCAPE]), bytes([ESCAPE, ESCAPE ^ 0x20]))
    return data.replace(bytes([START]), bytes([ESCAPE, START ^ 0x20]))


def encode_command(opcode: int, tag: int, address: int = 0, data=0, first: int = 0,
                   count: int = 0) -> bytes:
    """A command frame. data is an int for a write and bytes for a load."""
    if opcode == OP_READ:
        fields = struct.pack(">I", address)
    elif opcode == OP_WRITE:
        fields = struct.pack(">II", address, data)
    elif opcode == OP_LOAD:
        fields = struct.pack(">IH", address, len(data)) + bytes(data)
    elif opcode == OP_TRACE:
        fields = struct.pack(">HH", first, count)
    elif opcode == OP_MEMORY_READ:
        fields = struct.pack(">IH", address, count)
    else:
        fields = b""
    return bytes([START]) + escape(bytes([opcode, tag]) + fields)


def encode_reply(tag: int, status: int, payload: bytes = b"") -> bytes:
    return bytes([START]) + escape(bytes([tag, status]) + payload)


def reply_length(opcode: int, count: int = 0) -> int:
    """Bytes after the tag in a successful reply to opcode."""
    if opcode == OP_TRACE:
        return 1 + TRACE_ENTRY_BYTES * count
    if opcode == OP_MEMORY_READ:
        return 1 + count
    return {OP_READ: 5, OP_WRITE: 1, OP_LOAD: 1, OP_SYNC: 1}[opcode]


def failed_reply_length(opcode: int, status: int) -> int:
    """Bytes after the tag in a reply with an error status."""
    if opcode == OP_READ and status == STATUS_BUS_ERROR:
        return 5
    return 1


def reply_bytes_at_most(opcode: int, count: int = 0) -> int:
    """Longest reply frame on the wire, every byte after the start code escaped."""
    return 1 + 2 * (1 + reply_length(opcode, count))


class Unescaper:
    """Byte stream to frames: hunts for the start code, then removes escapes.

    After reset() every byte is discarded until the next start code.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.frame = None
        self.escaped = False
        self.discarded = 0

    def feed(self, byte: int):
        """Returns 'start' on a start code, the unescaped byte inside a frame, or None."""
        if byte == START:
            self.frame = bytearray()
            self.escaped = False
            return "start"
        if self.frame is None:
            self.discarded += 1
            return None
        if byte == ESCAPE:
            self.escaped = True
            return None
        if self.escaped:
            self.escaped = False
            byte ^= 0x20
        self.frame.append(byte)
        return byte


class ReplyParser:
    """PC side: splits the reply byte stream into (tag, status, payload) by the commands sent.

    A frame whose tag has no command outstanding is skipped up to the next start code and its
    tag is kept in strays.
    """

    def __init__(self):
        self.unescaper = Unescaper()
        self.expected: Dict[int, Tuple[int, int]] = {}
        self.replies: List[Tuple[int, int, bytes]] = []
        self.strays: List[int] = []

    def expect(self, tag: int, opcode: int, count: int = 0) -> None:
        self.expected[tag] = (opcode, count)

    def reset(self) -> None:
        self.unescaper.reset()
        self.expected.clear()

    def receive(self, data: bytes) -> None:
        for byte in data:
            if self.unescaper.feed(byte) is None:
                continue
            frame = self.unescaper.frame
            if len(frame) < 2:
                if len(frame) == 1 and frame[0] not in self.expected:
                    self.strays.append(frame[0])
                    self.unescaper.frame = None
                continue
            tag, status = frame[0], frame[1]
            opcode, count = self.expected[tag]
            if status == STATUS_OK:
                length = reply_length(opcode, count)
            else:
                length = failed_reply_length(opcode, status)
            if len(frame) == 1 + length:
                self.replies.append((tag, status, bytes(frame[2:])))
                del self.expected[tag]
                self.unescaper.frame = None


# errors

class HostPortError(Exception):
    pass


class BusError(HostPortError):
    """A register access completed with an error status."""

    def __init__(self, message: str, address: Optional[int] = None,
                 register: Optional[str] = None):
        super().__init__(message)
        self.address = address
        self.register = register


class NotSynchronized(HostPortError):
    pass


class ReplyTimeout(HostPortError):
    pass


class ReadFailed(HostPortError):
    pass


class Malformed(HostPortError):
    pass


class Command(NamedTuple):
    opcode: int
    address: int = 0
    data: object = 0
    first: int = 0
    count: int = 0
    register: Optional[str] = None

    def frame(self, tag: int) -> bytes:
        return encode_command(self.opcode, tag, address=self.address, data=self.data,
                              first=self.first, count=self.count)

    def describe(self) -> str:
        name = OPCODE_NAMES.get(self.opcode, f"opcode 0x{self.opcode:02x}")
        if self.opcode in (OP_READ, OP_WRITE) and self.register:
            return f"{name} of {self.register} (0x{self.address:08x})"
        if self.opcode in (OP_READ, OP_WRITE):
            return f"{name} of 0x{self.address:08x}"
        if self.opcode in (OP_LOAD, OP_MEMORY_READ):
            length = len(self.data) if self.opcode == OP_LOAD else self.count
            return f"{name} of {length} bytes at 0x{self.address:08x}"
        if self.opcode == OP_TRACE:
            return f"{name} of entries {self.first} to {self.first + self.count - 1}"
        return name


class Reply(NamedTuple):
    status: int
    payload: bytes


def check_reply(command: Command, reply: Reply) -> None:
    """Raises the error that a reply's status stands for."""
    if reply.status == STATUS_OK:
        return
    text = command.describe()
    if reply.status == STATUS_BUS_ERROR:
        raise BusError(f"{text}: bus error", command.address, command.register)
    if reply.status == STATUS_MALFORMED:
        raise Malformed(f"{text}: refused as malformed")
    if reply.status == STATUS_NOT_SYNCHRONIZED:
        raise NotSynchronized(f"{text}: host port not synchronized")
    if reply.status == STATUS_READ_FAILED:
        raise ReadFailed(f"{text}: a host completion failed")
    raise HostPortError(f"{text}: unknown status 0x{reply.status:02x}")


class HostPort:
    """PC side of the host port over any transport.

    Commands are pipelined and their replies matched by tag. The replies of the commands in
    flight never exceed window_bytes, escaped, so that all of them fit in the USB chip's transmit
    buffer (1 KB on the FT232H). The port then always takes the next command, and a write to
    the chip never waits on a reply that the PC has not read yet.
    """

    SYNC_ATTEMPTS = 8
    OPERATION_RETRIES = 3

    def __init__(self, transport, timeout: float = 0.5, window_bytes: int = 1024):
        self.transport = transport
        self.timeout = timeout
        self.window_bytes = window_bytes
        self.parser = ReplyParser()
        self.cost: Dict[int, int] = {}
        self.abandoned: Set[int] = set()
        self.tag = 0
        self.depth = 0
        self.retries = 0

    # tags and replies

    def _allocate_tag(self) -> int:
        for _ in range(256):
            self.tag = (self.tag + 1) & 0xFF
            if self.tag not in self.parser.expected:
                return self.tag
        raise HostPortError("every tag has a command outstanding; synchronize first")

    def _in_flight(self) -> int:
        return sum(self.cost.values())

    def _receive(self, tolerate_strays: bool = False) -> List[Tuple[int, int, bytes]]:
        """Waits for bytes and returns the replies completed, without the abandoned ones."""
        data = self.transport.read(self.timeout)
        if not data:
            raise ReplyTimeout(f"no reply byte for {self.timeout} s with {len(self.cost)} "
                               "commands outstanding")
        self.parser.receive(data)
        if self.parser.strays and not tolerate_strays:
            tags = ", ".join(f"0x{tag:02x}" for tag in self.parser.strays)
            self.parser.strays.clear()
            raise HostPortError(f"reply with tag {tags}, which has no command outstanding")
        self.parser.strays.clear()
        replies, self.parser.replies = self.parser.replies, []
        done = []
        for tag, status, payload in replies:
            self.cost.pop(tag, None)
            if tag in self.abandoned:
                self.abandoned.discard(tag)
            else:
                done.append((tag, status, payload))
        return done

    def submit(self, commands: Sequence[Command]) -> List[Reply]:
        """Sends commands pipelined and returns their replies in command order.

        A not-synchronized status raises NotSynchronized at once. Other statuses are returned for
        the caller to judge. On any error the commands still in flight are abandoned, and their
        replies are dropped when they come.
        """
        results: List[Optional[Reply]] = [None] * len(commands)
        waiting: Dict[int, int] = {}
        position = 0
        try:
            while position < len(commands) or waiting:
                stream = bytearray()
                while position < len(commands):
                    command = commands[position]
                    cost = reply_bytes_at_most(command.opcode, command.count)
                    if self.cost and self._in_flight() + cost > self.window_bytes:
                        break
                    tag = self._allocate_tag()
                    self.parser.expect(tag, command.opcode, command.count)
                    self.cost[tag] = cost
                    waiting[tag] = position
                    stream += command.frame(tag)
                    position += 1
                if stream:
                    self.transport.write(bytes(stream))
                for tag, status, payload in self._receive():
                    index = waiting.pop(tag)
                    reply = Reply(status, payload)
                    if status == STATUS_NOT_SYNCHRONIZED:
                        check_reply(commands[index], reply)
                    results[index] = reply
        except BaseException:
            self.abandoned.update(waiting)
            raise
        return results

    # synchronization and retry

    def sync(self) -> None:
        """Sends sync until it is answered, and drops every reply of the commands before it."""
        for _ in range(self.SYNC_ATTEMPTS):
            self.abandoned.update(self.cost)
            tag = self._allocate_tag()
            self.parser.expect(tag, OP_SYNC)
            self.cost[tag] = reply_bytes_at_most(OP_SYNC)
            self.transport.write(Command(OP_SYNC).frame(tag))
            try:
                while True:
                    replies = self._receive(tolerate_strays=True)
                    answer = [status for reply_tag, status, _ in replies if reply_tag == tag]
                    if answer:
                        break
            except ReplyTimeout:
                continue
            if answer[0] != STATUS_OK:
                raise HostPortError(f"sync answered with status 0x{answer[0]:02x}")

            # The port runs commands in order, so nothing sent before the sync can still answer.
            self.parser.reset()
            self.cost.clear()
            self.abandoned.clear()
            return
        raise ReplyTimeout(f"no reply to {self.SYNC_ATTEMPTS} sync commands")

    def operation(self, function: Callable, *args, **kwargs):
        """Runs a whole operation, and after a reset repeats it from its start.

        On NotSynchronized or ReplyTimeout inside it, the port is synchronized and the operation
        runs again, at most OPERATION_RETRIES times. A nested operation runs as part of the
        outer one, which alone repeats.
        """
        if self.depth:
            return function(*args, **kwargs)
        attempt = 0
        while True:
            self.depth += 1
            try:
                return function(*args, **kwargs)
            except (NotSynchronized, ReplyTimeout):
                if attempt == self.OPERATION_RETRIES:
                    raise
            finally:
                self.depth -= 1
            attempt += 1
            self.retries += 1
            self.sync()

    # registers

    def read_many(self, addresses: Iterable[int],
                  names: Optional[Sequence[Optional[str]]] = None) -> List[int]:
        addresses = list(addresses)
        names = list(names) if names is not None else [None] * len(addresses)
        commands = [Command(OP_READ, address=address, register=name)
                    for address, name in zip(addresses, names)]
        values = []
        for command, reply in zip(commands, self.submit(commands)):
            check_reply(command, reply)
            values.append(struct.unpack(">I", reply.payload)[0])
        return values

    def read(self, address: int, name: Optional[str] = None) -> int:
        return self.read_many([address], [name])[0]

    def write_many(self, pairs: Iterable[Tuple[int, int]],
                   names: Optional[Sequence[Optional[str]]] = None) -> None:
        pairs = list(pairs)
        names = list(names) if names is not None else [None] * len(pairs)
        commands = [Command(OP_WRITE, address=address, data=value & 0xFFFFFFFF, register=name)
                    for (address, value), name in zip(pairs, names)]
        for command, reply in zip(commands, self.submit(commands)):
            check_reply(command, reply)

    def write(self, address: int, value: int, name: Optional[str] = None) -> None:
        self.write_many([(address, value)], [name])

    # host memory and trace

    def load(self, address: int, data: bytes) -> None:
        if address % 8 or len(data) % 8 or not data:
            raise ValueError("a load must be 8-byte aligned and a non-zero multiple of 8 bytes")
        commands = [Command(OP_LOAD, address=address + offset,
                            data=bytes(data[offset:offset + LOAD_MAX_BYTES]))
                    for offset in range(0, len(data), LOAD_MAX_BYTES)]
        for command, reply in zip(commands, self.submit(commands)):
            check_reply(command, reply)

    def memory_read(self, address: int, count: int) -> bytes:
        if address % 8 or count % 8 or count <= 0:
            raise ValueError("a memory read must be 8-byte aligned and a non-zero multiple of "
                             "8 bytes")
        commands = []
        end = address + count
        while address < end:
            piece = min(end, (address // MEMORY_READ_MAX_BYTES + 1) * MEMORY_READ_MAX_BYTES)
            commands.append(Command(OP_MEMORY_READ, address=address, count=piece - address))
            address = piece
        data = bytearray()
        for command, reply in zip(commands, self.submit(commands)):
            check_reply(command, reply)
            data += reply.payload
        return bytes(data)

    def trace(self, first: int, count: int) -> List[int]:
        if count < 1 or first < 0 or first + count > TRACE_ENTRIES:
            raise ValueError(f"trace entries {first} to {first + count - 1} are outside 0 to "
                             f"{TRACE_ENTRIES - 1}")
        commands = [Command(OP_TRACE, first=start,
                            count=min(TRACE_COMMAND_ENTRIES, first + count - start))
                    for start in range(first, first + count, TRACE_COMMAND_ENTRIES)]
        entries = []
        for command, reply in zip(commands, self.submit(commands)):
            check_reply(command, reply)
            payload = reply.payload
            entries += [int.from_bytes(payload[offset:offset + TRACE_ENTRY_BYTES], "big")
                        for offset in range(0, len(payload), TRACE_ENTRY_BYTES)]
        return entries
