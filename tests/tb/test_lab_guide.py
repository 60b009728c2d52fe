"""The lab bring-up guide, run command by command against the simulated top level."""

import contextlib
import io
import os
import random
import re
import shlex
import time
from typing import List, NamedTuple, Optional

import cocotb
from cocotb.task import bridge

from board import TestbenchError, now_ps
from env import Env, QpPeer, QpSettings
from esino_lab import cli, protocol
from esino_lab.device import LOCAL_ACK_TIMEOUT_BOUND_US, ConnectionParameters, Device
from esino_lab.protocol import HostPort
from esino_lab.simtransport import SimTransport
from refmodel.requester import Requester, RequesterConfig

GUIDE = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..",
                                      "doc", "lab_guide.rst"))

PROMPT = "$ "

# Replies come within microseconds here, so a lost one is given up after 500 us of simulated
# time rather than the lab's half second.
REPLY_TIMEOUT_S = 500e-6
REPLY_TIMEOUT = ["--timeout", str(REPLY_TIMEOUT_S)]

# the region of the guide's QP and the file loaded into it
REGION_FILE = "region.bin"
REGION_ADDRESS = 0x500000
REGION_BYTES = 65536
REGION_SEED = 2024
PAGE = 4096

# PHY model registers: 1000BASE-T abilities of both ends, and the RGMII delays set on
PHY_ADDRESS = 1
PHY_PRESETS = {0x09: 0x0200, 0x0A: 0x3800, 0x11: 0x0100, 0x15: 0x0008}
PHY_DELAYS_OFF = {0x11: 0x0000, 0x15: 0x0000, 0x1F: 0x0000}

# the READ of the guide, two packets from the start of the region
READ_BYTES = 8192

# The USB FIFO interface reads bursts of three bytes in six usb_clk cycles (Lab bring-up guide,
# Load and read rates), which bounds a load below the host port's own rate.
USB_CYCLE_NS = 1000.0 / 60.0
USB_CYCLES_PER_BYTE = 2
LOAD_RATE_TOLERANCE = 0.02


class Step(NamedTuple):
    line: int
    section: str
    command: Optional[str]
    expected: List[str]


def guide_steps(path: str) -> List[Step]:
    """Every heading and every command after the prompt in the guide's literal blocks, with the
    output below it. A heading is a step without a command."""
    with open(path, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    steps = []
    section = ""
    index = 0
    while index < len(lines):
        text = lines[index]
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        if (text.strip() and not text[0].isspace() and len(underline) >= len(text)
                and re.fullmatch(r"([=\-~^])\1+", underline)):
            section = text.strip()
            steps.append(Step(index + 1, section, None, []))
            index += 2
            continue

        stripped = text.lstrip()
        if not (text[:1].isspace() and stripped.startswith(PROMPT)):
            index += 1
            continue
        indent = len(text) - len(stripped)
        number = index + 1
        command = stripped[len(PROMPT):].rstrip()
        while command.endswith("\\"):
            index += 1
            command = command[:-1].rstrip() + " " + lines[index].strip()
        index += 1

        expected = []
        while index < len(lines):
            line = lines[index]
            if not line.strip() or line.lstrip().startswith(PROMPT):
                break
            if len(line) - len(line.lstrip()) < indent:
                break
            expected.append(line[indent:].rstrip())
            index += 1
        steps.append(Step(number, section, command, expected))
    return steps


def output_differences(step: Step, found: List[str]) -> List[str]:
    differences = []
    for position in range(max(len(step.expected), len(found))):
        want = step.expected[position] if position < len(step.expected) else None
        have = found[position] if position < len(found) else None
        if want == have:
            continue
        differences.append(f"guide line {step.line + 1 + position}: expected {want!r}, "
                           f"the command printed {have!r}")
    return differences


def run_command(argv: List[str], transport) -> tuple:
    """One esino-lab command through its entry point, with what it prints."""
    printed, errors = io.StringIO(), io.StringIO()
    with contextlib.redirect_stdout(printed), contextlib.redirect_stderr(errors):
        status = cli.main(argv, transport=transport)
    return status, printed.getvalue(), errors.getvalue()


def derived_load_ns(address: int, data: bytes) -> float:
    """Time of a pipelined load through the USB FIFO interface, from the frames sent."""
    total = 0
    for index, offset in enumerate(range(0, len(data), protocol.LOAD_MAX_BYTES)):
        chunk = data[offset:offset + protocol.LOAD_MAX_BYTES]
        total += len(protocol.encode_command(protocol.OP_LOAD, index + 1, address + offset, chunk))
    return total * USB_CYCLES_PER_BYTE * USB_CYCLE_NS


# board

class Guide:
    """The simulated board and the work that the guide leaves to the lab."""

    def __init__(self, env: Env):
        self.env = env
        self.done = set()
        self.region = random.Random(REGION_SEED).randbytes(REGION_BYTES)
        self.times = {}

    # section hooks, run before the section's commands

    async def phys(self) -> None:
        """The strapping and link partner of the board, written over MDIO."""
        device = self.device()
        for port in range(len(self.env.phys)):
            for register, value in PHY_PRESETS.items():
                await bridge(device.mdio_write)(port, PHY_ADDRESS, register, value)

    async def host_memory(self) -> None:
        with open(REGION_FILE, "wb") as handle:
            handle.write(self.region)

    async def read_served(self) -> None:
        """The READ of a requester set up from the connection file alone."""
        env = self.env
        parameters = ConnectionParameters.read("qp5.conn")
        if parameters.mode != "standard" or parameters.path_mtu != 4096:
            raise TestbenchError(f"qp5.conn: mode {parameters.mode}, MTU {parameters.path_mtu}")
        if parameters.max_outstanding_reads != 8:
            raise TestbenchError(f"qp5.conn: {parameters.max_outstanding_reads} outstanding READs")
        if parameters.local_ack_timeout_us < LOCAL_ACK_TIMEOUT_BOUND_US:
            raise TestbenchError(f"qp5.conn: local ACK timeout {parameters.local_ack_timeout_us} "
                                 "us is below the specification's bound")

        config = RequesterConfig(
            local_mac=parameters.requester_mac, local_ip=parameters.requester_ip,
            local_qpn=parameters.requester_qpn, remote_mac=parameters.responder_mac,
            remote_ip=parameters.responder_ip, remote_qpn=parameters.responder_qpn,
            response_udp_source=parameters.udp_source_port, start_psn=parameters.start_psn,
            va_base=parameters.virtual_address, rkey=parameters.rkey,
            mr_length=parameters.region_length, max_reads=parameters.max_outstanding_reads,
            mtu=parameters.path_mtu, timeout_us=parameters.local_ack_timeout_us,
            host_base=REGION_ADDRESS, standard=True)
        peer = QpPeer(env, parameters.port, parameters.qp, QpSettings(standard=True))
        peer.requester = Requester(config, env.memory, peer.faults, name="requester of qp5.conn")
        env.peers[(parameters.port, parameters.qp)] = peer
        env.by_qpn[parameters.requester_qpn] = peer

        # The requester checks the responses against the bytes that the guide loaded. Its
        # host_base only places the region in the testbench's memory image.
        env.memory.write(REGION_ADDRESS, self.region)
        env.loaded_pages.update(range(REGION_ADDRESS // PAGE,
                                      (REGION_ADDRESS + REGION_BYTES) // PAGE))

        # the requester's timer counts from its own clock, which starts at zero
        peer.requester.advance(now_ps() / 1000.0)
        operation = peer.requester.read(parameters.virtual_address, READ_BYTES)
        await env.wait_idle(timeout_us=500, peers=[peer])
        if not operation.done or peer.requester.error:
            raise TestbenchError(f"the READ was not served: {peer.requester.error}")

    HOOKS = {"PHYs over MDIO": "phys", "Host memory": "host_memory",
             "A READ served": "read_served"}

    async def enter(self, section: str) -> None:
        name = self.HOOKS.get(section)
        if name is not None:
            self.done.add(name)
            await getattr(self, name)()

    # what the commands must have left on the board

    def device(self) -> Device:
        return Device(HostPort(SimTransport(self.env.usb), timeout=REPLY_TIMEOUT_S))

    async def check_phys(self) -> List[str]:
        device = self.device()
        problems = []
        for port in range(len(self.env.phys)):
            for register, value in PHY_DELAYS_OFF.items():
                found = await bridge(device.mdio_read)(port, PHY_ADDRESS, register)
                if found != value:
                    problems.append(f"port {port} PHY register 0x{register:02x} reads "
                                    f"0x{found:04x}, not 0x{value:04x}")
        return problems


@cocotb.test()
async def test_lab_guide(dut):
    """Every command of the lab bring-up guide, with its output as the guide shows it."""
    steps = guide_steps(GUIDE)
    if not any(step.command for step in steps):
        raise TestbenchError(f"{GUIDE}: no command after the prompt {PROMPT!r}")

    env = Env(dut)
    env.start_board()

    # The host port stays unsynchronized, as after a real power-on, so the guide's first command
    # meets the not-synchronized status.
    await env.press_reset_button()
    await env.settle()
    guide = Guide(env)

    failures = []
    for step in steps:
        if step.command is None:
            await guide.enter(step.section)
            continue

        words = shlex.split(step.command)
        if words[0] != "esino-lab":
            raise TestbenchError(f"guide line {step.line}: {words[0]} is not an esino-lab command")
        start_ps, start_wall = now_ps(), time.monotonic()
        status, printed, errors = await bridge(run_command)(REPLY_TIMEOUT + words[1:],
                                                            SimTransport(env.usb))
        elapsed_us = (now_ps() - start_ps) / 1e6
        guide.times[words[1]] = elapsed_us
        dut._log.info(f"guide line {step.line}: {step.command}\n{printed}{errors}"
                      f"exit status {status}, {elapsed_us:.1f} us simulated, "
                      f"{time.monotonic() - start_wall:.1f} s of wall time")

        found = printed.rstrip("\n").split("\n") if printed else []
        problems = output_differences(step, found)
        if status != 0:
            problems.insert(0, f"guide line {step.line}: exit status {status}: {errors.strip()}")
        failures += problems
        env.check()

    missing = [section for section, name in Guide.HOOKS.items() if name not in guide.done]
    if missing:
        failures.append(f"the guide has no section {', '.join(missing)}, so its step did not run")
    failures += await guide.check_phys()

    # load rate against the guide's figure
    if "load" in guide.times:
        measured_us = guide.times["load"]
        derived_us = derived_load_ns(REGION_ADDRESS, guide.region) / 1000.0
        dut._log.info(f"load of {REGION_BYTES} bytes: {measured_us:.1f} us simulated, "
                      f"{REGION_BYTES / measured_us:.2f} MB/s, derived {derived_us:.1f} us, "
                      f"{REGION_BYTES / derived_us:.2f} MB/s")
        if abs(measured_us - derived_us) > LOAD_RATE_TOLERANCE * derived_us:
            failures.append(f"the load took {measured_us:.1f} us, the guide derives "
                            f"{derived_us:.1f} us")
    else:
        failures.append("the guide has no load command, so the load rate was not measured")
    if "compare-memory" in guide.times:
        measured_us = guide.times["compare-memory"]
        reads = REGION_BYTES // protocol.MEMORY_READ_MAX_BYTES
        dut._log.info(f"compare of {REGION_BYTES} bytes: {measured_us:.1f} us simulated, "
                      f"{measured_us / reads:.2f} us per read, "
                      f"{REGION_BYTES / measured_us:.2f} MB/s")

    if failures:
        raise TestbenchError("\n".join(failures))
    env.check()
