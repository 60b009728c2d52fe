"""The esino-lab command."""

import argparse
import datetime
import sys
from typing import List, Optional

from . import registers as table
from . import tracefile
from .device import DEFAULT_PHY_ADDRESS, MODES, Device, DeviceError, QpSettings
from .protocol import HostPort, HostPortError


def number(text: str) -> int:
    return int(text, 0)


def phy_addresses(text: str) -> List[int]:
    addresses = [int(part, 0) for part in text.split(",")]
    if len(addresses) != table.PORTS:
        raise argparse.ArgumentTypeError(f"give {table.PORTS} addresses, one per port")
    return addresses


def _open(arguments) -> Device:
    from .transport import Ft232hTransport
    transport = Ft232hTransport(arguments.url)
    return Device(HostPort(transport, timeout=arguments.timeout))


# subcommands on the board

def identify(device: Device, arguments) -> int:
    identity = device.identify()
    print(f"ID       0x{identity.id:08x}")
    print(f"VERSION  0x{identity.version:04x}")
    if identity.version != table.VERSION:
        print(f"warning: the package knows register map version 0x{table.VERSION:04x}")
    if identity.commit is None:
        print("build    no identity in this image")
    else:
        built = datetime.datetime.fromtimestamp(identity.build_time, datetime.timezone.utc)
        changes = ", with uncommitted changes" if identity.modified else ""
        print(f"build    {identity.commit}{changes}, committed {built:%Y-%m-%d %H:%M:%S} UTC")
    return 0


def clocks(device: Device, arguments) -> int:
    status = device.clocks()
    print(f"PLL {'locked' if status.pll_locked else 'NOT LOCKED'}")
    for port in range(table.PORTS):
        clock = "present" if status.rx_clock_present[port] else "absent"
        link = "usable" if status.link_usable[port] else "not usable"
        print(f"port {port}: receive clock {clock}, link {link}")
    return 0 if status.pll_locked else 1


def phy(device: Device, arguments) -> int:
    ports = arguments.port if arguments.port is not None else list(range(table.PORTS))
    status = 0
    for port in ports:
        result = device.phy(port, arguments.addresses[port], set_delays=not arguments.keep_delays)
        speed = f"{result.speed} Mb/s" if result.speed else "speed unknown"
        print(f"port {port} PHY {result.phy}: link {'up' if result.link else 'down'}, {speed}"
              + ("" if arguments.keep_delays else ", RGMII delays off"))
        if not result.link or result.speed != 1000:
            status = 1
    return status


def port(device: Device, arguments) -> int:
    device.set_port(arguments.port, arguments.mac, arguments.ip, arguments.qpn_base)
    device.engine_setup(arguments.port, timeout_us=arguments.timeout_us,
                        retry_limit=arguments.retry_limit)
    print(f"port {arguments.port}: addresses set and engine enabled")
    return 0


def qp(device: Device, arguments) -> int:
    settings = QpSettings(mode=arguments.mode, window=arguments.window,
                          initial_psn=arguments.psn, rkey=arguments.rkey,
                          virtual_address=arguments.va, length=arguments.length,
                          host_base=arguments.host_base, peer_mac=arguments.peer_mac,
                          peer_ip=arguments.peer_ip, peer_qpn=arguments.peer_qpn,
                          udp_source=arguments.udp_source)
    device.qp_setup(arguments.port, arguments.qp, settings)
    state = device.qp_state(arguments.port, arguments.qp)
    print(f"port {arguments.port} QP {arguments.qp}: {state['state']}, {state['mode']} mode")
    return 0


def _file_bytes(path: str) -> bytes:
    with open(path, "rb") as file:
        return file.read()


def load(device: Device, arguments) -> int:
    data = _file_bytes(arguments.file)
    device.load(arguments.address, data)
    if not arguments.no_compare:
        device.compare_memory(arguments.address, data)
    print(f"{len(data)} bytes loaded at 0x{arguments.address:08x}"
          + ("" if arguments.no_compare else " and read back equal"))
    return 0


def read(device: Device, arguments) -> int:
    data = device.read_memory(arguments.address, arguments.count)
    if arguments.output:
        with open(arguments.output, "wb") as file:
            file.write(data)
        return 0
    for offset in range(0, len(data), 16):
        print(f"{arguments.address + offset:08x}  {data[offset:offset + 16].hex(' ')}")
    return 0


def compare_memory(device: Device, arguments) -> int:
    data = _file_bytes(arguments.file)
    device.compare_memory(arguments.address, data)
    print(f"{len(data)} bytes at 0x{arguments.address:08x} equal {arguments.file}")
    return 0


def counters(device: Device, arguments) -> int:
    for name, value in device.counters(arguments.port, arguments.qp or ()).items():
        print(f"{name:24s} {value}")
    return 0


def qp_state(device: Device, arguments) -> int:
    for name, value in device.qp_state(arguments.port, arguments.qp).items():
        if isinstance(value, int) and not isinstance(value, bool) and name.endswith("psn"):
            value = f"0x{value:06x}"
        print(f"{name:14s} {value}")
    return 0


def trace_arm(device: Device, arguments) -> int:
    event = arguments.event
    if event is not None and event.isdigit():
        event = int(event)
    device.trace_arm(event, arguments.engine, arguments.qp, arguments.pretrigger)
    if arguments.trigger:
        device.trace_trigger()
    print("trace armed" + (" and triggered" if arguments.trigger else ""))
    return 0


def trace_read(device: Device, arguments) -> int:
    count = device.trace_readout(arguments.file)
    print(f"{count} entries written to {arguments.file}")
    return 0


def connection(device: Device, arguments) -> int:
    parameters = device.write_connection(arguments.file, arguments.port, arguments.qp,
                                         arguments.round_trip_us)
    print(f"{arguments.file}: QPN 0x{parameters.responder_qpn:06x}, start PSN "
          f"0x{parameters.start_psn:06x}, local ACK timeout exponent "
          f"{parameters.local_ack_timeout_exponent} ({parameters.local_ack_timeout_us} us)")
    return 0


def register(device: Device, arguments) -> int:
    if arguments.value is None:
        value = device.read_register(arguments.name, arguments.port, arguments.qp)
        fields = table.decode(arguments.name, value)
        shown = ", ".join(f"{name} {field}" for name, field in fields.items())
        print(f"{arguments.name} 0x{value:08x} ({shown})")
    else:
        device.write_register(arguments.name, arguments.value, arguments.port, arguments.qp)
    return 0


# subcommand without the board

def trace_compare(arguments) -> int:
    return tracefile.compare_files(arguments.first, arguments.second, exact=arguments.exact)


def parser() -> argparse.ArgumentParser:
    top = argparse.ArgumentParser(prog="esino-lab", description="Bring-up of the esino-rdma "
                                  "prototype board over its USB host port (FT232H).")
    top.add_argument("--url", default="ftdi://ftdi:232h/1", help="pyftdi URL of the FT232H")
    top.add_argument("--timeout", type=float, default=0.5,
                     help="seconds without a reply byte before a command is given up")
    commands = top.add_subparsers(dest="command", required=True)

    def command(name, function, text):
        sub = commands.add_parser(name, help=text, description=text)
        sub.set_defaults(function=function)
        return sub

    command("identify", identify, "register map version and build identity")
    command("clocks", clocks, "PLL lock and receive clock of every port")

    sub = command("phy", phy, "link and speed over MDIO, with the RGMII delays set off")
    sub.add_argument("--port", type=number, action="append", help="port (repeatable)")
    sub.add_argument("--addresses", type=phy_addresses,
                     default=[DEFAULT_PHY_ADDRESS] * table.PORTS,
                     help="PHY address of ports 0 to 3, comma separated")
    sub.add_argument("--keep-delays", action="store_true", help="leave the delay bits alone")

    sub = command("port", port, "port MAC, IPv4 address and QPN base, and engine settings")
    sub.add_argument("port", type=number)
    sub.add_argument("--mac", required=True)
    sub.add_argument("--ip", required=True)
    sub.add_argument("--qpn-base", type=number, required=True)
    sub.add_argument("--timeout-us", type=number)
    sub.add_argument("--retry-limit", type=number)

    sub = command("qp", qp, "set up one QP and enable it")
    sub.add_argument("port", type=number)
    sub.add_argument("qp", type=number)
    sub.add_argument("--mode", choices=list(MODES), default="acknowledging")
    sub.add_argument("--window", type=number, default=32)
    sub.add_argument("--psn", type=number, default=0, help="initial PSN")
    sub.add_argument("--rkey", type=number, required=True)
    sub.add_argument("--va", type=number, required=True, help="region virtual base")
    sub.add_argument("--length", type=number, required=True, help="region length in bytes")
    sub.add_argument("--host-base", type=number, required=True)
    sub.add_argument("--peer-mac", required=True)
    sub.add_argument("--peer-ip", required=True)
    sub.add_argument("--peer-qpn", type=number, required=True)
    sub.add_argument("--udp-source", type=number, default=0xC000)

    sub = command("load", load, "load a file into host memory and read it back")
    sub.add_argument("address", type=number)
    sub.add_argument("file")
    sub.add_argument("--no-compare", action="store_true")

    sub = command("read", read, "read host memory")
    sub.add_argument("address", type=number)
    sub.add_argument("count", type=number)
    sub.add_argument("--output", help="write the bytes to this file")

    sub = command("compare-memory", compare_memory, "compare host memory with a file")
    sub.add_argument("address", type=number)
    sub.add_argument("file")

    sub = command("counters", counters, "counters of a port, its engine and QPs")
    sub.add_argument("port", type=number)
    sub.add_argument("--qp", type=number, action="append", help="QP (repeatable)")

    sub = command("qp-state", qp_state, "state and PSNs of one QP")
    sub.add_argument("port", type=number)
    sub.add_argument("qp", type=number)

    sub = command("trace-arm", trace_arm, "arm a trace capture")
    sub.add_argument("--event", help="trigger event name (REQ_ACCEPTED, ...) or code")
    sub.add_argument("--engine", type=number)
    sub.add_argument("--qp", type=number)
    sub.add_argument("--pretrigger", type=number, default=512)
    sub.add_argument("--trigger", action="store_true", help="force the trigger at once")

    sub = command("trace-read", trace_read, "stop the capture and write the trace file")
    sub.add_argument("file")

    sub = command("trace-compare", trace_compare, "compare two trace files")
    sub.add_argument("first")
    sub.add_argument("second")
    sub.add_argument("--exact", action="store_true",
                     help="cycle for cycle, for two records of one run")

    sub = command("connection", connection, "write the requester's connection parameters")
    sub.add_argument("port", type=number)
    sub.add_argument("qp", type=number)
    sub.add_argument("file")
    sub.add_argument("--round-trip-us", type=float, default=0.0,
                     help="the requester's round trip, added to the local ACK timeout bound")

    sub = command("register", register, "read a register by name, or write it with VALUE")
    sub.add_argument("name")
    sub.add_argument("value", type=number, nargs="?")
    sub.add_argument("--port", type=number)
    sub.add_argument("--qp", type=number)
    return top


def main(argv: Optional[List[str]] = None, transport=None) -> int:
    """Runs one command. A transport given here replaces the FT232H, as in a simulation."""
    arguments = parser().parse_args(argv)
    if arguments.function is trace_compare:
        return trace_compare(arguments)
    try:
        if transport is None:
            device = _open(arguments)
        else:
            device = Device(HostPort(transport, timeout=arguments.timeout))
    except Exception as failure:
        print(f"esino-lab: cannot open {arguments.url}: {failure}", file=sys.stderr)
        return 2
    try:
        return arguments.function(device, arguments)
    except (DeviceError, HostPortError, KeyError, ValueError) as failure:
        message = failure.args[0] if isinstance(failure, KeyError) else failure
        print(f"esino-lab: {message}", file=sys.stderr)
        return 1
    finally:
        device.host.transport.close()


if __name__ == "__main__":
    sys.exit(main())
