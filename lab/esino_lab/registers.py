"""Every register and field of the interface description, by name."""

from typing import Dict, Iterable, List, NamedTuple, Optional, Tuple

PORTS = 4
QPS = 16


class Field(NamedTuple):
    name: str
    high: int
    low: int
    reset: int = 0

    @property
    def width(self) -> int:
        return self.high - self.low + 1

    @property
    def mask(self) -> int:
        return ((1 << self.width) - 1) << self.low


class Register(NamedTuple):
    name: str
    window: str
    offset: int
    access: str
    fields: Tuple[Field, ...]
    per_qp: bool = False

    @property
    def reset(self) -> int:
        return sum(field.reset << field.low for field in self.fields)

    def field(self, name: str) -> Field:
        for field in self.fields:
            if field.name == name:
                return field
        raise KeyError(f"{self.name} has no field {name}")


class Window(NamedTuple):
    base: int
    stride: int
    qp_base: int = 0
    qp_stride: int = 0


WINDOWS = {
    "global": Window(0x0000_0000, 0),
    "port": Window(0x0001_0000, 0x1000, 0x800, 0x40),
    "engine": Window(0x0010_0000, 0x1_0000, 0x000, 0x100),
    "trace": Window(0x0020_0000, 0),
}

ACCESS = ("RO", "RW", "WO", "RO/C")


def _field(name: str, high: int, low: Optional[int] = None, reset: int = 0) -> Field:
    return Field(name, high, high if low is None else low, reset)


def _registers(window: str, rows, per_qp: bool = False) -> List[Register]:
    return [Register(name, window, offset, access, tuple(fields), per_qp)
            for offset, name, access, *fields in rows]


def _counters(window: str, first: int, names: Iterable[str], per_qp: bool = False):
    return _registers(window, [(first + 4 * index, name, "RO/C")
                               for index, name in enumerate(names)], per_qp)


# global window
_GLOBAL = _registers("global", [
    (0x000, "ID", "RO", _field("value", 31, 0, 0x5244_4D41)),
    (0x004, "VERSION", "RO", _field("version", 15, 0, 0x0005)),
    (0x008, "SCRATCH", "RW", _field("value", 31, 0)),
    (0x00C, "CYCLE_LO", "RO", _field("cycle", 31, 0)),
    (0x010, "CYCLE_HI", "RO", _field("cycle", 15, 0)),
    (0x014, "CLOCK_STATUS", "RO", _field("pll_locked", 0), _field("rx_clock_present", 7, 4)),
    (0x040, "BUILD_ID0", "RO", _field("hash", 31, 0)),
    (0x044, "BUILD_ID1", "RO", _field("hash", 31, 0)),
    (0x048, "BUILD_ID2", "RO", _field("hash", 31, 0)),
    (0x04C, "BUILD_ID3", "RO", _field("hash", 31, 0)),
    (0x050, "BUILD_ID4", "RO", _field("hash", 31, 0)),
    (0x054, "BUILD_FLAGS", "RO", _field("present", 0), _field("modified", 1)),
    (0x058, "BUILD_TIME", "RO", _field("seconds", 31, 0)),
]) + [
    register
    for channel, base in (("A", 0x100), ("B", 0x110))
    for register in _registers("global", [
        (base + 0x0, f"BRIDGE_{channel}_SPLIT", "RW", _field("split", 1, 0, 2)),
        (base + 0x4, f"BRIDGE_{channel}_LATENCY", "RW", _field("latency", 15, 0)),
        (base + 0x8, f"BRIDGE_{channel}_ORDER", "RW", _field("lfsr", 0)),
        (base + 0xC, f"BRIDGE_{channel}_SEED", "RW", _field("seed", 15, 0, 0x0001)),
    ])
] + _registers("global", [
    (0x120, "BRIDGE_APPLY", "WO"),
    (0x200, "XBAR_OUTSTANDING", "RO", _field("channel_a", 8, 0), _field("channel_b", 24, 16)),
    (0x204, "XBAR_FAILED", "RO/C"),
    (0x208, "XBAR_GEN_DROPPED", "RO/C"),
    (0x20C, "RESET_EVENTS", "RO", _field("clk125", 7, 0), _field("usb", 15, 8)),
    (0x210, "COMPLETION_REFUSED", "RO", _field("channel_a", 15, 0), _field("channel_b", 31, 16)),
    (0x300, "MDIO_COMMAND", "RW", _field("register", 4, 0), _field("phy", 9, 5),
     _field("port", 11, 10), _field("read", 12), _field("data", 31, 16)),
    (0x304, "MDIO_STATUS", "RO", _field("busy", 0), _field("no_turnaround", 1),
     _field("data", 31, 16)),
])

# port window, parser part and packetizer part
_PORT = _registers("port", [
    (0x000, "PORT_MAC_HI", "RW", _field("mac", 15, 0)),
    (0x004, "PORT_MAC_LO", "RW", _field("mac", 31, 0)),
    (0x008, "PORT_IP", "RW", _field("address", 31, 0)),
    (0x00C, "QPN_BASE", "RW", _field("base", 23, 4)),
    (0x010, "LINK_STATUS", "RO", _field("usable", 0), _field("rx_clock", 1),
     _field("link_up", 2)),
]) + _counters("port", 0x020, [
    "RX_FRAMES", "RX_FCS_ERRORS", "RX_NOT_MINE", "RX_BAD_HEADER", "RX_BAD_OPCODE",
    "RX_BAD_QPN", "RX_ICRC_ERRORS", "RX_READS", "RX_ACKS", "RX_CNPS",
]) + _registers("port", [
    (0x00, "PEER_MAC_HI", "RW", _field("mac", 15, 0)),
    (0x04, "PEER_MAC_LO", "RW", _field("mac", 31, 0)),
    (0x08, "PEER_IP", "RW", _field("address", 31, 0)),
    (0x0C, "PEER_QPN", "RW", _field("qpn", 23, 0)),
    (0x10, "UDP_SOURCE", "RW", _field("port", 15, 0, 0xC000)),
], per_qp=True) + _counters("port", 0xC00, ["TX_FRAMES"])

# engine window, per QP and engine-wide
_ENGINE = _registers("engine", [
    (0x00, "QP_CTRL", "RW", _field("enable", 0), _field("mode", 1),
     _field("window", 14, 8, 32), _field("clear_error", 31)),
    (0x04, "QP_INIT_PSN", "RW", _field("psn", 23, 0)),
    (0x08, "QP_RKEY", "RW", _field("rkey", 31, 0)),
    (0x0C, "QP_VA_LO", "RW", _field("address", 31, 0)),
    (0x10, "QP_VA_HI", "RW"),
    (0x14, "QP_MR_LENGTH", "RW", _field("length", 31, 0)),
    (0x18, "QP_HOST_BASE", "RW", _field("address", 31, 0)),
    (0x20, "QP_STATE", "RO", _field("state", 1, 0), _field("retries", 10, 8)),
    (0x24, "QP_EXPECTED_PSN", "RO", _field("psn", 23, 0)),
    (0x28, "QP_ACKED_PSN", "RO", _field("psn", 23, 0, 0xFF_FFFF)),
    (0x2C, "QP_NEXT_PSN", "RO", _field("psn", 23, 0)),
    (0x30, "QP_HIGHEST_PSN", "RO", _field("psn", 23, 0, 0xFF_FFFF)),
    (0x34, "QP_EPOCH", "RO", _field("epoch", 7, 0)),
    (0x38, "QP_MSN", "RO", _field("msn", 23, 0)),
    (0x3C, "QP_TRANSMIT_PSN", "RO", _field("psn", 23, 0)),
], per_qp=True) + _counters("engine", 0x40, [
    "QP_DUPLICATES", "QP_ACKS_DROPPED", "QP_NAKS_SENT", "QP_TIMEOUTS", "QP_RESPONSES",
    "QP_MARKED_READS",
], per_qp=True) + _registers("engine", [
    (0x58, "QP_RESTART", "RO", _field("psn", 23, 0), _field("valid", 31)),
], per_qp=True) + _registers("engine", [
    (0xF000, "ENGINE_CTRL", "RW", _field("enable", 0)),
    (0xF004, "TIMEOUT_US", "RW", _field("timeout", 15, 0, 1000)),
    (0xF008, "RETRY_LIMIT", "RW", _field("limit", 2, 0, 7)),
    (0xF00C, "ENGINE_STATUS", "RO", _field("free_slots", 3, 0), _field("free_tags", 10, 4),
     _field("link_usable", 16)),
    (0xF010, "STALE_COMPLETIONS", "RO/C"),
    (0xF014, "FAILED_COMPLETIONS", "RO/C"),
    (0xF018, "CNP_INTERVAL", "RW", _field("interval", 9, 0, 50)),
    (0xF01C, "ECN_CTRL", "RW", _field("cnp_enable", 0, reset=1)),
    (0xF020, "MARKED_ACKS", "RO/C"),
    (0xF024, "CNPS_SENT", "RO/C"),
])

# trace window
_TRACE = _registers("trace", [
    (0x00, "TRACE_CTRL", "RW", _field("arm", 0), _field("force_trigger", 1), _field("stop", 2)),
    (0x04, "TRACE_TRIGGER", "RW", _field("code", 3, 0), _field("engine", 5, 4),
     _field("qp", 9, 6), _field("match_code", 12), _field("match_engine", 13),
     _field("match_qp", 14)),
    (0x08, "TRACE_PRETRIGGER", "RW", _field("entries", 11, 0, 512)),
    (0x0C, "TRACE_STATUS", "RO", _field("armed", 0), _field("triggered", 1), _field("done", 2),
     _field("stored", 15, 3), _field("dropped", 31, 16)),
    (0x10, "TRACE_READ_INDEX", "RW", _field("index", 11, 0)),
    (0x14, "TRACE_DATA0", "RO"),
    (0x18, "TRACE_DATA1", "RO"),
    (0x1C, "TRACE_DATA2", "RO"),
])

REGISTERS: Dict[str, Register] = {register.name: register
                                  for register in _GLOBAL + _PORT + _ENGINE + _TRACE}

ID_VALUE = REGISTERS["ID"].reset
VERSION = REGISTERS["VERSION"].reset

# QP_STATE codes
QP_STATES = {0: "disabled", 1: "ready", 2: "error", 3: "waiting"}


def register(name: str) -> Register:
    try:
        return REGISTERS[name]
    except KeyError:
        raise KeyError(f"unknown register {name}") from None


def names(window: Optional[str] = None, per_qp: Optional[bool] = None) -> List[str]:
    return [register.name for register in REGISTERS.values()
            if (window is None or register.window == window)
            and (per_qp is None or register.per_qp == per_qp)]


def address(name: str, port: Optional[int] = None, qp: Optional[int] = None) -> int:
    """Bus address of a register, e.g. address("QP_CTRL", port=1, qp=5)."""
    found = register(name)
    window = WINDOWS[found.window]
    result = window.base + found.offset
    if window.stride:
        if port is None or not 0 <= port < PORTS:
            raise ValueError(f"{name} needs a port from 0 to {PORTS - 1}, not {port}")
        result += window.stride * port
    elif port is not None:
        raise ValueError(f"{name} is not a per-port register")
    if found.per_qp:
        if qp is None or not 0 <= qp < QPS:
            raise ValueError(f"{name} needs a QP from 0 to {QPS - 1}, not {qp}")
        result += window.qp_base + window.qp_stride * qp
    elif qp is not None:
        raise ValueError(f"{name} is not a per-QP register")
    return result


_LOCATIONS: Dict[int, Tuple[str, Optional[int], Optional[int]]] = {}


def locate(bus_address: int) -> Tuple[str, Optional[int], Optional[int]]:
    """Register name, port and QP of a bus address; KeyError if no register is there."""
    if not _LOCATIONS:
        for found in REGISTERS.values():
            ports = range(PORTS) if WINDOWS[found.window].stride else [None]
            qps = range(QPS) if found.per_qp else [None]
            for port in ports:
                for qp in qps:
                    _LOCATIONS[address(found.name, port, qp)] = (found.name, port, qp)
    try:
        return _LOCATIONS[bus_address]
    except KeyError:
        raise KeyError(f"no register at 0x{bus_address:08x}") from None


def encode(name: str, **values: int) -> int:
    """Register value from field values, e.g. encode("QP_CTRL", enable=1, window=16)."""
    found = register(name)
    result = 0
    for field_name, value in values.items():
        field = found.field(field_name)
        if not 0 <= value < (1 << field.width):
            raise ValueError(f"{name}.{field_name} is {field.width} bits wide, {value} does "
                             "not fit")
        result |= value << field.low
    return result


def decode(name: str, value: int) -> Dict[str, int]:
    found = register(name)
    if not found.fields:
        return {"value": value}
    return {field.name: (value & field.mask) >> field.low for field in found.fields}


def extract(name: str, field_name: str, value: int) -> int:
    field = register(name).field(field_name)
    return (value & field.mask) >> field.low
