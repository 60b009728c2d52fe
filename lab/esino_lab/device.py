"""Bring-up operations on the board, each a whole operation that repeats after a reset."""

import ipaddress
import math
from dataclasses import dataclass, field, fields
from typing import Dict, List, Optional, Sequence, Tuple, Union

from . import registers as table
from . import tracefile
from .protocol import BusError, HostPort

# two channels of 64 MB
HOST_MEMORY_BYTES = 0x0800_0000

PSN_MODULO = 1 << 24
WINDOW_PACKETS = (1, 64)

# TIMEOUT_US writes of 1 to 299 are refused by the engine (Responder engine, Timer and retries).
TIMEOUT_US_LOWER_BOUND = 300

# requester settings that the engine relies on (Specification, Standard requester mode). The
# bound is the shortest local ACK timeout before the round trip is added (Specification, Local
# ACK timeout of the requester).
PATH_MTU = 4096
MAX_OUTSTANDING_READS = 8
LOCAL_ACK_TIMEOUT_BOUND_US = 1348.7
LOCAL_ACK_TIMEOUT_UNIT_US = 4.096

# MDIO, clause 22 registers and the RGMII delay bits of an RTL8211F-class PHY. The page and bit
# numbers are assumed figures taken from the public Linux driver of that PHY and must be
# checked against the data sheet of the PHY on the board.
PHY_CONTROL, PHY_STATUS, PHY_ADVERTISE, PHY_PARTNER = 0x00, 0x01, 0x04, 0x05
PHY_GIGABIT_CONTROL, PHY_GIGABIT_STATUS = 0x09, 0x0A
PHY_PAGE_SELECT = 0x1F
PHY_RGMII_PAGE = 0x0D08
PHY_TX_DELAY_REGISTER, PHY_TX_DELAY_BIT = 0x11, 1 << 8
PHY_RX_DELAY_REGISTER, PHY_RX_DELAY_BIT = 0x15, 1 << 3

# Each port has an MDIO pair of its own, so every PHY can sit at one address. The strapping of
# the board is not fixed yet, and 1 is an assumption.
DEFAULT_PHY_ADDRESS = 1
MDIO_POLLS = 1000

MODES = {"acknowledging": 0, "standard": 1}


class DeviceError(Exception):
    pass


class RefusedWrite(DeviceError):
    """A write that reads back otherwise than it was written."""

    def __init__(self, register: str, where: str, written: int, found: int):
        super().__init__(f"{register}{where} reads 0x{found:08x} after a write of "
                         f"0x{written:08x}: the write was refused")
        self.register = register
        self.written = written
        self.found = found


class MemoryMismatch(DeviceError):
    def __init__(self, address: int, differences: List[Tuple[int, bytes, bytes]]):
        first, expected, found = differences[0]
        super().__init__(f"{len(differences)} of the 8-byte words from 0x{address:08x} differ, "
                         f"the first at 0x{first:08x}: {found.hex()} instead of "
                         f"{expected.hex()}")
        self.differences = differences


# argument parsing and checks

def mac_bytes(value: Union[str, bytes]) -> bytes:
    if isinstance(value, (bytes, bytearray)):
        result = bytes(value)
    else:
        try:
            result = bytes(int(part, 16) for part in value.split(":"))
        except ValueError:
            raise DeviceError(f"MAC address {value!r} is not six hex bytes") from None
    if len(result) != 6:
        raise DeviceError(f"MAC address {value!r} is not six bytes")
    return result


def ip_value(value: Union[str, int]) -> int:
    try:
        return int(ipaddress.IPv4Address(value))
    except ValueError:
        raise DeviceError(f"{value!r} is not an IPv4 address") from None


def _check_range(what: str, value: int, low: int, high: int) -> None:
    if not isinstance(value, int) or not low <= value <= high:
        raise DeviceError(f"{what} must be from {low} to {high}, not {value}")


def _check_port(port: int) -> None:
    _check_range("port", port, 0, table.PORTS - 1)


def _check_qp(qp: int) -> None:
    _check_range("QP", qp, 0, table.QPS - 1)


def _check_memory(address: int, count: int) -> None:
    if address % 8 or count % 8 or count <= 0:
        raise DeviceError(f"0x{count:x} bytes at 0x{address:08x}: host memory is accessed in "
                          "8-byte aligned multiples of 8 bytes")
    if address < 0 or address + count > HOST_MEMORY_BYTES:
        raise DeviceError(f"0x{count:x} bytes at 0x{address:08x} run past the end of host "
                          f"memory (0x{HOST_MEMORY_BYTES:08x})")


def local_ack_timeout_exponent(round_trip_us: float = 0.0) -> int:
    """Smallest exponent n with 4.096 us x 2^n at or above the requester's bound."""
    needed = (LOCAL_ACK_TIMEOUT_BOUND_US + round_trip_us) / LOCAL_ACK_TIMEOUT_UNIT_US
    exponent = max(1, math.ceil(math.log2(needed)))
    if exponent > 31:
        raise DeviceError(f"a round trip of {round_trip_us} us needs a local ACK timeout above "
                          "the largest exponent")
    return exponent


# results and settings

@dataclass
class Identity:
    id: int
    version: int
    commit: Optional[str]
    modified: bool
    build_time: int


@dataclass
class Clocks:
    pll_locked: bool
    rx_clock_present: Tuple[bool, ...]
    link_usable: Tuple[bool, ...]


@dataclass
class PhyStatus:
    port: int
    phy: int
    link: bool
    speed: Optional[int]
    tx_delay: bool
    rx_delay: bool


@dataclass
class QpSettings:
    mode: str = "acknowledging"
    window: int = 32
    initial_psn: int = 0
    rkey: int = 0
    virtual_address: int = 0
    length: int = 0
    host_base: int = 0
    peer_mac: Union[str, bytes] = "00:00:00:00:00:00"
    peer_ip: Union[str, int] = "0.0.0.0"
    peer_qpn: int = 0
    udp_source: int = 0xC000

    def check(self) -> None:
        if self.mode not in MODES:
            raise DeviceError(f"QP mode {self.mode!r} is neither of {', '.join(MODES)}")
        _check_range("QP window", self.window, *WINDOW_PACKETS)
        _check_range("initial PSN", self.initial_psn, 0, PSN_MODULO - 1)
        _check_range("R_Key", self.rkey, 0, 0xFFFF_FFFF)
        _check_range("virtual address", self.virtual_address, 0, (1 << 64) - 1)
        _check_range("region length", self.length, 0, 0xFFFF_FFFF)
        _check_range("host base", self.host_base, 0, HOST_MEMORY_BYTES - 1)
        if self.host_base + self.length > HOST_MEMORY_BYTES:
            raise DeviceError(f"a region of 0x{self.length:x} bytes at host address "
                              f"0x{self.host_base:08x} runs past the end of host memory")
        _check_range("peer QPN", self.peer_qpn, 0, PSN_MODULO - 1)
        _check_range("UDP source port", self.udp_source, 0, 0xFFFF)
        mac_bytes(self.peer_mac)
        ip_value(self.peer_ip)


@dataclass
class ConnectionParameters:
    """What the requester's QP must be set to, kept as one "key value" line each."""

    port: int
    qp: int
    mode: str
    responder_mac: str
    responder_ip: str
    responder_qpn: int
    requester_mac: str
    requester_ip: str
    requester_qpn: int
    udp_source_port: int
    start_psn: int
    rkey: int
    virtual_address: int
    region_length: int
    path_mtu: int = PATH_MTU
    max_outstanding_reads: int = MAX_OUTSTANDING_READS
    local_ack_timeout_exponent: int = field(default_factory=local_ack_timeout_exponent)
    local_ack_timeout_us: float = 0.0

    HEADER = "# esino-rdma connection parameters"
    HEX_KEYS = ("responder_qpn", "requester_qpn", "start_psn", "rkey", "virtual_address")

    def __post_init__(self):
        self.local_ack_timeout_us = round(
            LOCAL_ACK_TIMEOUT_UNIT_US * 2 ** self.local_ack_timeout_exponent, 3)

    def write(self, path: str) -> None:
        lines = [self.HEADER]
        for item in fields(self):
            value = getattr(self, item.name)
            text = f"0x{value:x}" if item.name in self.HEX_KEYS else str(value)
            lines.append(f"{item.name} {text}")
        with open(path, "w", encoding="ascii", newline="\n") as file:
            file.write("\n".join(lines) + "\n")

    @classmethod
    def read(cls, path: str) -> "ConnectionParameters":
        types = {item.name: item.type for item in fields(cls)}
        values = {}
        with open(path, encoding="ascii") as file:
            for number, line in enumerate(file, 1):
                line = line.strip()
                if not line or line.startswith("#"):
                    continue
                key, _, text = line.partition(" ")
                if key not in types or key in values:
                    raise DeviceError(f"{path}:{number}: unknown or repeated key {key!r}")
                try:
                    values[key] = (int(text, 0) if types[key] is int
                                   else float(text) if types[key] is float else text)
                except ValueError:
                    raise DeviceError(f"{path}:{number}: bad value {text!r} for {key}") from None
        missing = [name for name in types if name not in values]
        if missing:
            raise DeviceError(f"{path}: missing keys {', '.join(missing)}")
        timeout = values.pop("local_ack_timeout_us")
        parameters = cls(**values)
        if abs(parameters.local_ack_timeout_us - timeout) > 0.001:
            raise DeviceError(f"{path}: local_ack_timeout_us {timeout} does not match exponent "
                              f"{parameters.local_ack_timeout_exponent}")
        return parameters


def _mac_text(high: int, low: int) -> str:
    return ":".join(f"{byte:02x}" for byte in ((high & 0xFFFF) << 32 | low).to_bytes(6, "big"))


Item = Tuple[str, Optional[int], Optional[int]]
Write = Tuple[str, Optional[int], Optional[int], int]


class Device:
    """The board behind one host port."""

    def __init__(self, host: HostPort):
        self.host = host

    # registers by name

    @staticmethod
    def _where(port: Optional[int], qp: Optional[int]) -> str:
        if port is None:
            return ""
        return f" (port {port})" if qp is None else f" (port {port} QP {qp})"

    def _read(self, items: Sequence[Item]) -> List[int]:
        addresses = [table.address(name, port, qp) for name, port, qp in items]
        labels = [name + self._where(port, qp) for name, port, qp in items]
        return self.host.read_many(addresses, labels)

    def _write(self, items: Sequence[Write]) -> None:
        addresses = [(table.address(name, port, qp), value) for name, port, qp, value in items]
        labels = [name + self._where(port, qp) for name, port, qp, _ in items]
        self.host.write_many(addresses, labels)

    @staticmethod
    def _readback_mask(name: str) -> int:
        """Bits that read back as written. QP_CTRL[31] is a command and reads as zero."""
        found = table.register(name)
        if not found.fields:
            return 0xFFFF_FFFF
        mask = 0
        for item in found.fields:
            if (name, item.name) != ("QP_CTRL", "clear_error"):
                mask |= item.mask
        return mask

    def _verify(self, items: Sequence[Write]) -> None:
        """Reads every written register back and raises naming the first that differs."""
        found = self._read([(name, port, qp) for name, port, qp, _ in items])
        for (name, port, qp, value), actual in zip(items, found):
            mask = self._readback_mask(name)
            if (actual ^ value) & mask:
                raise RefusedWrite(name, self._where(port, qp), value & mask, actual & mask)

    def read_register(self, name: str, port: Optional[int] = None,
                      qp: Optional[int] = None) -> int:
        table.address(name, port, qp)
        return self.host.operation(lambda: self._read([(name, port, qp)])[0])

    def write_register(self, name: str, value: int, port: Optional[int] = None,
                       qp: Optional[int] = None) -> None:
        """Writes one register and reads it back where that shows whether it was taken."""
        found = table.register(name)
        table.address(name, port, qp)
        where = self._where(port, qp)
        _check_range(name + where, value, 0, 0xFFFF_FFFF)
        if found.access == "RO":
            raise DeviceError(f"{name} is read-only")
        if name == "TIMEOUT_US" and 0 < value < TIMEOUT_US_LOWER_BOUND:
            raise DeviceError(f"TIMEOUT_US{where} of {value} is below the engine's lower bound "
                              f"of {TIMEOUT_US_LOWER_BOUND} us")
        if name == "QP_CTRL":
            window = table.extract(name, "window", value)
            _check_range("QP_CTRL window", window, *WINDOW_PACKETS)

        def run():
            if name in ("QP_CTRL", "QP_INIT_PSN"):
                self._check_qp_write(name, port, qp, value)
            self._write([(name, port, qp, value)])

            # TRACE_CTRL and MDIO_COMMAND start an action, and a refused one fails by status
            if found.access == "RW" and name not in ("TRACE_CTRL", "MDIO_COMMAND"):
                expected = value
                if name.endswith("_SEED") and value & 0xFFFF == 0:
                    expected = 1
                self._verify([(name, port, qp, expected)])

        self.host.operation(run)

    def _check_qp_write(self, name: str, port: int, qp: int, value: int) -> None:
        """Refuses, before writing, what the engine ignores while the QP is enabled."""
        control = self._read([("QP_CTRL", port, qp)])[0]
        if not control & 1:
            return
        mode = table.extract("QP_CTRL", "mode", control)
        if name == "QP_INIT_PSN":
            raise DeviceError(f"QP_INIT_PSN{self._where(port, qp)} is ignored while the QP is "
                              "enabled; disable it first")
        if value & 1 and table.extract("QP_CTRL", "mode", value) != mode:
            raise DeviceError(f"QP_CTRL{self._where(port, qp)}: the mode cannot change while "
                              "the QP is enabled; disable it first")

    # identity and clocks

    def identify(self) -> Identity:
        names = ["ID", "VERSION", "BUILD_ID0", "BUILD_ID1", "BUILD_ID2", "BUILD_ID3",
                 "BUILD_ID4", "BUILD_FLAGS", "BUILD_TIME"]

        def run():
            values = dict(zip(names, self._read([(name, None, None) for name in names])))
            if values["ID"] != table.ID_VALUE:
                raise DeviceError(f"ID reads 0x{values['ID']:08x}, not 0x{table.ID_VALUE:08x}: "
                                  "this is not an esino-rdma image")
            flags = table.decode("BUILD_FLAGS", values["BUILD_FLAGS"])
            commit = None
            if flags["present"]:
                commit = "".join(f"{values[f'BUILD_ID{index}']:08x}" for index in range(5))
            return Identity(values["ID"], values["VERSION"] & 0xFFFF, commit,
                            bool(flags["modified"]), values["BUILD_TIME"])

        return self.host.operation(run)

    def clocks(self) -> Clocks:
        def run():
            values = self._read([("CLOCK_STATUS", None, None)]
                                + [("LINK_STATUS", port, None) for port in range(table.PORTS)])
            status = table.decode("CLOCK_STATUS", values[0])
            present = tuple(bool(status["rx_clock_present"] >> port & 1)
                            for port in range(table.PORTS))
            usable = tuple(bool(value & 1) for value in values[1:])
            return Clocks(bool(status["pll_locked"]), present, usable)

        return self.host.operation(run)

    # MDIO and PHYs

    def _mdio(self, port: int, phy: int, register: int, read: bool, data: int = 0) -> int:
        command = table.encode("MDIO_COMMAND", register=register, phy=phy, port=port,
                               read=int(read), data=data)
        self._mdio_wait()
        self._write([("MDIO_COMMAND", None, None, command)])
        status = self._mdio_wait()
        if read and table.extract("MDIO_STATUS", "no_turnaround", status):
            raise DeviceError(f"port {port}: no PHY answers at MDIO address {phy} (register "
                              f"0x{register:02x})")
        return table.extract("MDIO_STATUS", "data", status)

    def _mdio_wait(self) -> int:
        for _ in range(MDIO_POLLS):
            status = self._read([("MDIO_STATUS", None, None)])[0]
            if not table.extract("MDIO_STATUS", "busy", status):
                return status
        raise DeviceError(f"MDIO_STATUS still busy after {MDIO_POLLS} reads")

    def mdio_read(self, port: int, phy: int, register: int) -> int:
        self._check_mdio(port, phy, register, 0)
        return self.host.operation(self._mdio, port, phy, register, True)

    def mdio_write(self, port: int, phy: int, register: int, value: int) -> None:
        self._check_mdio(port, phy, register, value)
        self.host.operation(self._mdio, port, phy, register, False, value)

    @staticmethod
    def _check_mdio(port: int, phy: int, register: int, value: int) -> None:
        _check_port(port)
        _check_range("PHY address", phy, 0, 31)
        _check_range("PHY register", register, 0, 31)
        _check_range("PHY register value", value, 0, 0xFFFF)

    def _phy_speed(self, port: int, phy: int) -> Optional[int]:
        control = self._mdio(port, phy, PHY_CONTROL, True)
        if not control & (1 << 12):
            return {(1, 0): 1000, (0, 1): 100, (0, 0): 10}.get(
                (control >> 6 & 1, control >> 13 & 1))
        status = self._mdio(port, phy, PHY_STATUS, True)
        if not status & (1 << 5):
            return None

        # clause 28 priority resolution of the advertised and partner abilities
        gigabit = (self._mdio(port, phy, PHY_GIGABIT_CONTROL, True) >> 8
                   & self._mdio(port, phy, PHY_GIGABIT_STATUS, True) >> 10 & 3)
        if gigabit:
            return 1000
        common = (self._mdio(port, phy, PHY_ADVERTISE, True)
                  & self._mdio(port, phy, PHY_PARTNER, True))
        if common & 0x0180:
            return 100
        if common & 0x0060:
            return 10
        return None

    def _phy_delays_off(self, port: int, phy: int) -> Tuple[bool, bool]:
        """Clears both RGMII delays of the PHY, reads them back and returns them."""
        page = self._mdio(port, phy, PHY_PAGE_SELECT, True)
        self._mdio(port, phy, PHY_PAGE_SELECT, False, PHY_RGMII_PAGE)
        try:
            transmit = self._mdio(port, phy, PHY_TX_DELAY_REGISTER, True)
            receive = self._mdio(port, phy, PHY_RX_DELAY_REGISTER, True)
            self._mdio(port, phy, PHY_TX_DELAY_REGISTER, False, transmit & ~PHY_TX_DELAY_BIT)
            self._mdio(port, phy, PHY_RX_DELAY_REGISTER, False, receive & ~PHY_RX_DELAY_BIT)
            transmit = self._mdio(port, phy, PHY_TX_DELAY_REGISTER, True)
            receive = self._mdio(port, phy, PHY_RX_DELAY_REGISTER, True)
        finally:
            self._mdio(port, phy, PHY_PAGE_SELECT, False, page)
        return bool(transmit & PHY_TX_DELAY_BIT), bool(receive & PHY_RX_DELAY_BIT)

    def phy(self, port: int, phy: int = DEFAULT_PHY_ADDRESS, set_delays: bool = True) \
            -> PhyStatus:
        """Link and speed of one PHY, with its RGMII delays set off and checked."""
        self._check_mdio(port, phy, 0, 0)

        def run():
            delays = (None, None)
            if set_delays:
                delays = self._phy_delays_off(port, phy)
                if any(delays):
                    names = [name for name, on in zip(("transmit", "receive"), delays) if on]
                    raise DeviceError(f"port {port} PHY {phy}: the {' and '.join(names)} "
                                      "delay stays on after it was written off")

            # the link bit latches low, so the first read shows any drop since the last one
            self._mdio(port, phy, PHY_STATUS, True)
            link = bool(self._mdio(port, phy, PHY_STATUS, True) & (1 << 2))
            speed = self._phy_speed(port, phy) if link else None
            return PhyStatus(port, phy, link, speed, bool(delays[0]), bool(delays[1]))

        return self.host.operation(run)

    def phys(self, addresses: Sequence[int] = (DEFAULT_PHY_ADDRESS,) * table.PORTS,
             set_delays: bool = True) -> List[PhyStatus]:
        return [self.phy(port, phy, set_delays) for port, phy in enumerate(addresses)]

    # ports, engines and QPs

    def set_port(self, port: int, mac: Union[str, bytes], ip: Union[str, int],
                 qpn_base: int) -> None:
        _check_port(port)
        address = mac_bytes(mac)
        ip_number = ip_value(ip)
        if qpn_base % table.QPS or not 0 <= qpn_base < PSN_MODULO:
            raise DeviceError(f"QPN base 0x{qpn_base:x} must be a 24-bit multiple of 16")
        items = [("PORT_MAC_HI", port, None, int.from_bytes(address[:2], "big")),
                 ("PORT_MAC_LO", port, None, int.from_bytes(address[2:], "big")),
                 ("PORT_IP", port, None, ip_number),
                 ("QPN_BASE", port, None, qpn_base)]

        def run():
            self._write(items)
            self._verify(items)

        self.host.operation(run)

    def engine_setup(self, port: int, timeout_us: Optional[int] = None,
                     retry_limit: Optional[int] = None, cnp_interval: Optional[int] = None,
                     cnp_enable: Optional[bool] = None, enable: bool = True) -> None:
        _check_port(port)
        items = []
        if timeout_us is not None:
            _check_range("TIMEOUT_US", timeout_us, 0, 0xFFFF)
            if 0 < timeout_us < TIMEOUT_US_LOWER_BOUND:
                raise DeviceError(f"TIMEOUT_US of {timeout_us} is below the engine's lower "
                                  f"bound of {TIMEOUT_US_LOWER_BOUND} us")
            items.append(("TIMEOUT_US", port, None, timeout_us))
        if retry_limit is not None:
            _check_range("RETRY_LIMIT", retry_limit, 0, 7)
            items.append(("RETRY_LIMIT", port, None, retry_limit))
        if cnp_interval is not None:
            _check_range("CNP_INTERVAL", cnp_interval, 0, 1023)
            items.append(("CNP_INTERVAL", port, None, cnp_interval))
        if cnp_enable is not None:
            items.append(("ECN_CTRL", port, None, int(cnp_enable)))
        items.append(("ENGINE_CTRL", port, None, int(enable)))

        def run():
            self._write(items)
            self._verify(items)

        self.host.operation(run)

    def qp_setup(self, port: int, qp: int, settings: QpSettings) -> None:
        """Brings one QP up in either mode, by the engine's rules for QP control.

        The QP is disabled first, which resets it to its expected PSN. The mode is written while
        the enable bit is 0, then the initial PSN and the region, and the enable bit last.
        Every value is read back.
        """
        _check_port(port)
        _check_qp(qp)
        settings.check()
        mode = MODES[settings.mode]
        peer = mac_bytes(settings.peer_mac)
        disabled = table.encode("QP_CTRL", mode=mode, window=settings.window)
        enabled = table.encode("QP_CTRL", enable=1, mode=mode, window=settings.window)
        values = [
            ("QP_INIT_PSN", settings.initial_psn),
            ("QP_RKEY", settings.rkey),
            ("QP_VA_LO", settings.virtual_address & 0xFFFF_FFFF),
            ("QP_VA_HI", settings.virtual_address >> 32),
            ("QP_MR_LENGTH", settings.length),
            ("QP_HOST_BASE", settings.host_base),
            ("PEER_MAC_HI", int.from_bytes(peer[:2], "big")),
            ("PEER_MAC_LO", int.from_bytes(peer[2:], "big")),
            ("PEER_IP", ip_value(settings.peer_ip)),
            ("PEER_QPN", settings.peer_qpn),
            ("UDP_SOURCE", settings.udp_source),
        ]
        writes = ([("QP_CTRL", port, qp, 0), ("QP_CTRL", port, qp, disabled)]
                  + [(name, port, qp, value) for name, value in values]
                  + [("QP_CTRL", port, qp, enabled)])
        psn = settings.initial_psn
        checks = writes[2:] + [("QP_NEXT_PSN", port, qp, psn),
                               ("QP_ACKED_PSN", port, qp, (psn - 1) % PSN_MODULO)]

        def run():
            self._write(writes)
            self._verify(checks)
            state = table.QP_STATES[self._read([("QP_STATE", port, qp)])[0] & 3]
            if state not in ("ready", "waiting"):
                raise DeviceError(f"port {port} QP {qp} is {state} after its setup")

        self.host.operation(run)

    def qp_disable(self, port: int, qp: int) -> None:
        _check_port(port)
        _check_qp(qp)

        def run():
            control = self._read([("QP_CTRL", port, qp)])[0]
            item = ("QP_CTRL", port, qp, control & ~1)
            self._write([item])
            self._verify([item])

        self.host.operation(run)

    def qp_state(self, port: int, qp: int) -> Dict[str, object]:
        _check_port(port)
        _check_qp(qp)
        names = ["QP_CTRL", "QP_STATE", "QP_EXPECTED_PSN", "QP_ACKED_PSN", "QP_NEXT_PSN",
                 "QP_HIGHEST_PSN", "QP_TRANSMIT_PSN", "QP_EPOCH", "QP_MSN", "QP_RESTART"]

        def run():
            values = dict(zip(names, self._read([(name, port, qp) for name in names])))
            control = table.decode("QP_CTRL", values["QP_CTRL"])
            state = table.decode("QP_STATE", values["QP_STATE"])
            restart = table.decode("QP_RESTART", values["QP_RESTART"])
            mode = [name for name, code in MODES.items() if code == control["mode"]][0]
            result = {"state": table.QP_STATES[state["state"]], "retries": state["retries"],
                      "enable": bool(control["enable"]), "mode": mode,
                      "window": control["window"]}
            for name in names[2:-1]:
                result[name[3:].lower()] = values[name]
            result["restart"] = restart["psn"] if restart["valid"] else None
            return result

        return self.host.operation(run)

    def counters(self, port: int, qps: Sequence[int] = ()) -> Dict[str, int]:
        """Every counter of a port, its engine and the given QPs, without clearing them."""
        _check_port(port)
        for qp in qps:
            _check_qp(qp)
        items: List[Item] = []
        for register in table.REGISTERS.values():
            if register.access != "RO/C" or register.window not in ("port", "engine"):
                continue
            if register.per_qp:
                items += [(register.name, port, qp) for qp in qps]
            else:
                items.append((register.name, port, None))

        def run():
            values = self._read(items)
            return {name if qp is None else f"{name}[{qp}]": value
                    for (name, _, qp), value in zip(items, values)}

        return self.host.operation(run)

    # host memory

    def load(self, address: int, data: bytes) -> None:
        _check_memory(address, len(data))
        self.host.operation(self.host.load, address, bytes(data))

    def read_memory(self, address: int, count: int) -> bytes:
        _check_memory(address, count)
        return self.host.operation(self.host.memory_read, address, count)

    def compare_memory(self, address: int, data: bytes) -> None:
        """Reads host memory back and raises MemoryMismatch listing every differing word."""
        found = self.read_memory(address, len(data))
        differences = [(address + offset, bytes(data[offset:offset + 8]),
                        found[offset:offset + 8])
                       for offset in range(0, len(data), 8)
                       if data[offset:offset + 8] != found[offset:offset + 8]]
        if differences:
            raise MemoryMismatch(address, differences)

    def load_and_compare(self, address: int, data: bytes) -> None:
        self.load(address, data)
        self.compare_memory(address, data)

    # trace

    def trace_arm(self, event: Union[str, int, None] = None, engine: Optional[int] = None,
                  qp: Optional[int] = None, pretrigger: int = 512) -> None:
        """Arms a capture that triggers on the first event matching every field given."""
        code = 0
        if isinstance(event, str):
            codes = {name: number for number, name in tracefile.EVENTS.items()}
            if event not in codes:
                raise DeviceError(f"unknown trace event {event}")
            code = codes[event]
        elif event is not None:
            _check_range("event code", event, 1, 15)
            code = event
        if engine is not None:
            _check_range("engine", engine, 0, table.PORTS - 1)
        if qp is not None:
            _check_qp(qp)
        _check_range("pretrigger", pretrigger, 0, 4095)
        trigger = table.encode("TRACE_TRIGGER", code=code, engine=engine or 0, qp=qp or 0,
                               match_code=int(event is not None),
                               match_engine=int(engine is not None),
                               match_qp=int(qp is not None))
        items = [("TRACE_TRIGGER", None, None, trigger),
                 ("TRACE_PRETRIGGER", None, None, pretrigger)]

        def run():
            self._write(items + [("TRACE_CTRL", None, None, table.encode("TRACE_CTRL", arm=1))])
            self._verify(items)
            status = table.decode("TRACE_STATUS", self._read([("TRACE_STATUS", None, None)])[0])
            if not status["armed"] and not status["done"]:
                raise DeviceError("TRACE_STATUS shows no capture after the arming write")

        self.host.operation(run)

    def trace_trigger(self) -> None:
        value = table.encode("TRACE_CTRL", force_trigger=1)
        self.host.operation(self._write, [("TRACE_CTRL", None, None, value)])

    def trace_stop(self) -> None:
        value = table.encode("TRACE_CTRL", stop=1)
        self.host.operation(self._write, [("TRACE_CTRL", None, None, value)])

    def trace_status(self) -> Dict[str, int]:
        value = self.read_register("TRACE_STATUS")
        return table.decode("TRACE_STATUS", value)

    def trace_entries(self, first: int, count: int) -> List[int]:
        if count < 1 or first < 0 or first + count > 4096:
            raise DeviceError(f"trace entries {first} to {first + count - 1} are outside the "
                              "buffer of 4,096")
        return self.host.operation(self._trace_entries, first, count)

    def _trace_entries(self, first: int, count: int) -> List[int]:
        try:
            return self.host.trace(first, count)
        except BusError as failure:
            raise DeviceError(f"trace readout refused (TRACE_DATA0): {failure}; a capture that "
                              "still runs must be stopped first") from None

    def trace_readout(self, path: str) -> int:
        """Stops a running capture, reads the entries stored, oldest first, and writes the file."""

        def run():
            status = self._read([("TRACE_STATUS", None, None)])[0]
            fields_now = table.decode("TRACE_STATUS", status)
            if fields_now["armed"] and not fields_now["done"]:
                self._write([("TRACE_CTRL", None, None, table.encode("TRACE_CTRL", stop=1))])
                status = self._read([("TRACE_STATUS", None, None)])[0]
            stored = table.extract("TRACE_STATUS", "stored", status)
            trigger, pretrigger = self._read([("TRACE_TRIGGER", None, None),
                                              ("TRACE_PRETRIGGER", None, None)])
            entries = self._trace_entries(0, stored) if stored else []
            identity = self.identify()
            tracefile.write_trace(path, identity=identity.commit, modified=identity.modified,
                                  trigger=trigger, pretrigger=pretrigger, status=status,
                                  entries=entries)
            return stored

        return self.host.operation(run)

    # requester settings

    def connection(self, port: int, qp: int, round_trip_us: float = 0.0) \
            -> ConnectionParameters:
        _check_port(port)
        _check_qp(qp)
        exponent = local_ack_timeout_exponent(round_trip_us)
        names = [("PORT_MAC_HI", None), ("PORT_MAC_LO", None), ("PORT_IP", None),
                 ("QPN_BASE", None), ("QP_CTRL", qp), ("QP_EXPECTED_PSN", qp), ("QP_RKEY", qp),
                 ("QP_VA_LO", qp), ("QP_VA_HI", qp), ("QP_MR_LENGTH", qp), ("PEER_MAC_HI", qp),
                 ("PEER_MAC_LO", qp), ("PEER_IP", qp), ("PEER_QPN", qp), ("UDP_SOURCE", qp)]

        def run():
            values = dict(zip((name for name, _ in names),
                              self._read([(name, port, index) for name, index in names])))
            control = table.decode("QP_CTRL", values["QP_CTRL"])
            if not control["enable"]:
                raise DeviceError(f"port {port} QP {qp} is not enabled")
            mode = [name for name, code in MODES.items() if code == control["mode"]][0]
            return ConnectionParameters(
                port=port, qp=qp, mode=mode,
                responder_mac=_mac_text(values["PORT_MAC_HI"], values["PORT_MAC_LO"]),
                responder_ip=str(ipaddress.IPv4Address(values["PORT_IP"])),
                responder_qpn=(values["QPN_BASE"] & 0xFFFFF0) | qp,
                requester_mac=_mac_text(values["PEER_MAC_HI"], values["PEER_MAC_LO"]),
                requester_ip=str(ipaddress.IPv4Address(values["PEER_IP"])),
                requester_qpn=values["PEER_QPN"] & 0xFFFFFF,
                udp_source_port=values["UDP_SOURCE"] & 0xFFFF,
                start_psn=values["QP_EXPECTED_PSN"] & 0xFFFFFF,
                rkey=values["QP_RKEY"],
                virtual_address=values["QP_VA_HI"] << 32 | values["QP_VA_LO"],
                region_length=values["QP_MR_LENGTH"],
                local_ack_timeout_exponent=exponent)

        return self.host.operation(run)

    def write_connection(self, path: str, port: int, qp: int,
                         round_trip_us: float = 0.0) -> ConnectionParameters:
        parameters = self.connection(port, qp, round_trip_us)
        parameters.write(path)
        return parameters
