"""Runner of the scenario case files in tests/cases against rdma_top."""

import json

from cocotb.triggers import Timer

import registers as reg
from board import TestbenchError
from env import QpSettings, bring_up, mark_board_dirty
from esino_lab import protocol as hp
from refmodel import frames as fr

SETUP_KEYS = {"ports", "qps", "window", "timeout_us", "retry_limit", "auto_ack", "bridge",
              "mode"}
BRIDGE_KEYS = {"split", "latency", "order", "seed"}
MODES = {"acknowledging", "standard"}
OPCODES = {"first": fr.OP_READ_RESPONSE_FIRST, "middle": fr.OP_READ_RESPONSE_MIDDLE,
           "last": fr.OP_READ_RESPONSE_LAST, "only": fr.OP_READ_RESPONSE_ONLY}
OPCODE_WORDS = {opcode: word for word, opcode in OPCODES.items()}

# op: (required fields, optional fields), port, qp and comment are allowed on every step
OPS = {
    "read": ({"length"}, {"psn", "va"}),
    "ack": ({"psn"}, set()),
    "nak_sequence": ({"psn"}, set()),
    "drop_responses": ({"count"}, set()),
    "drop_requests": ({"count"}, set()),
    "wait_us": ({"time"}, set()),
    "wait_response": ({"psn"}, set()),
    "link_down": (set(), set()),
    "link_up": (set(), set()),
    "stop_rx_clock": (set(), set()),
    "start_rx_clock": (set(), set()),
    "reset": ({"domain"}, set()),
    "sync": (set(), set()),
    "expect_not_synchronized": (set(), set()),
    "expect_responses": ({"psns"}, {"opcodes"}),
    "expect_nak": ({"psn", "syndrome"}, set()),
    "expect_qp_state": ({"state"}, set()),
    "expect_silence": ({"time"}, set()),
}
COMMON = {"op", "port", "qp", "comment"}
DOMAINS = {"core", "clk125", "usb", "rxc0", "rxc1", "rxc2", "rxc3"}

WAIT_LIMIT_US = 2000.0

# The case scripts every re-issue, so the requester's own local ACK timeout must never expire.
REQUESTER_TIMEOUT_US = 1e6


class CaseError(TestbenchError):
    pass


def load_case(path: str) -> dict:
    """Read and check one case file. Any unknown key or op is an error."""
    try:
        with open(path) as handle:
            case = json.load(handle)
    except (OSError, json.JSONDecodeError) as failure:
        raise CaseError(f"{path}: {failure}") from None
    if not isinstance(case, dict):
        raise CaseError(f"{path}: the file must hold one JSON object")
    for key in ("name", "source", "steps"):
        if key not in case:
            raise CaseError(f"{path}: missing '{key}'")
    setup = case.get("setup", {})
    unknown = set(setup) - SETUP_KEYS
    if unknown:
        raise CaseError(f"{path}: unknown setup keys {sorted(unknown)}")
    unknown = set(setup.get("bridge", {})) - BRIDGE_KEYS
    if unknown:
        raise CaseError(f"{path}: unknown bridge keys {sorted(unknown)}")
    if setup.get("mode", "acknowledging") not in MODES:
        raise CaseError(f"{path}: unknown mode {setup['mode']!r}")
    for number, step in enumerate(case["steps"]):
        op = step.get("op")
        if op not in OPS:
            raise CaseError(f"{path}: step {number}: unknown op {op!r}")
        required, optional = OPS[op]
        missing = required - set(step)
        extra = set(step) - required - optional - COMMON
        if missing or extra:
            raise CaseError(f"{path}: step {number} ({op}): missing {sorted(missing)}, "
                            f"unknown {sorted(extra)}")
        if op == "reset" and step["domain"] not in DOMAINS:
            raise CaseError(f"{path}: step {number}: unknown domain {step['domain']!r}")
        if op == "expect_responses" and "opcodes" in step:
            opcodes = step["opcodes"]
            if len(opcodes) != len(step["psns"]):
                raise CaseError(f"{path}: step {number}: {len(opcodes)} opcodes for "
                                f"{len(step['psns'])} PSNs")
            unknown = [word for word in opcodes if word not in OPCODES]
            if unknown:
                raise CaseError(f"{path}: step {number}: unknown opcodes {unknown}")
    return case


class ScenarioRunner:
    def __init__(self, dut, case: dict, log):
        self.dut = dut
        self.case = case
        self.log = log
        self.setup = case.get("setup", {})
        self.standard = self.setup.get("mode") == "standard"
        self.env = None

    async def start(self) -> None:
        setup = self.setup
        settings = QpSettings(window=setup.get("window", 32),
                              auto_ack=setup.get("auto_ack", True),
                              retry_limit=setup.get("retry_limit", 7),
                              requester_timeout_us=REQUESTER_TIMEOUT_US,
                              standard=self.standard)
        bridge = dict(setup.get("bridge", {}))
        bridge.setdefault("split", 256)
        self.env = await bring_up(self.dut, ports=tuple(setup.get("ports", [0])),
                                  qps=tuple(setup.get("qps", [0])), settings=settings,
                                  bridge=bridge, timeout_us=setup.get("timeout_us", 1000),
                                  retry_limit=setup.get("retry_limit", 7))
        for peer in self.env.peers.values():
            peer.accept_fatal_naks = False

    def peer(self, step: dict):
        key = (step.get("port", 0), step.get("qp", 0))
        if key not in self.env.peers:
            raise CaseError(f"step names port {key[0]} QP {key[1]}, which the setup does not have")
        return self.env.peers[key]

    async def run(self) -> None:
        await self.start()
        for number, step in enumerate(self.case["steps"]):
            self.log.info(f"step {number}: {step}")
            try:
                await getattr(self, "op_" + step["op"])(step)
                self.env.check()
                self.check_reissues()
            except TestbenchError as failure:
                raise CaseError(f"step {number} ({step['op']}): {failure}") from None
        for peer in self.env.peers.values():
            if peer.acknowledges:
                found = ", ".join(packet.summary() for packet in peer.acknowledges)
                raise CaseError(f"port {peer.port} QP {peer.qp}: unexpected Acknowledge: {found}")
        self.env.check()

    def check_reissues(self) -> None:
        # A gap would make the standard requester re-issue by itself, but a case scripts
        # every re-issue.
        for peer in self.env.peers.values():
            counters = peer.requester.counters
            if counters["reissues"] or counters["timeouts"]:
                raise CaseError(f"port {peer.port} QP {peer.qp}: the requester re-issued by "
                                f"itself ({counters['gap_reissues']} gaps, "
                                f"{counters['timeouts']} timeouts)")

    # traffic

    async def op_read(self, step):
        peer = self.peer(step)
        requester = peer.requester
        offset = step.get("va", 0)
        psn = step.get("psn")
        again = psn is not None and psn != requester.next_psn
        await peer.read(offset, step["length"], psn=psn)

        # A READ sent again at the expected PSN of an outstanding READ is a re-issue, after
        # which the standard requester takes only first or only at that PSN.
        if (self.standard and again and psn == requester.expected_psn and requester.outstanding
                and requester.outstanding[0].holds(psn)):
            requester.restarting = True
        self.env.flush(peer)

    async def op_ack(self, step):
        peer = self.peer(step)
        peer.requester.send_ack(step["psn"])
        self.env.flush(peer)

    async def op_nak_sequence(self, step):
        peer = self.peer(step)
        peer.requester.send_nak(step["psn"])
        self.env.flush(peer)

    async def op_drop_responses(self, step):
        self.peer(step).faults.drop_responses += step["count"]

    async def op_drop_requests(self, step):
        self.peer(step).faults.drop_requests += step["count"]

    async def op_wait_us(self, step):
        await self.env.run_for(step["time"])

    async def op_wait_response(self, step):
        peer = self.peer(step)
        await self.env.wait_until(lambda: step["psn"] in peer.responses, WAIT_LIMIT_US,
                                  f"a response with PSN {step['psn']}")

    # port and clock events

    async def op_link_down(self, step):
        self.env.tolerate_cut_frames()
        self.env.phys[step.get("port", 0)].set_link(False)

    async def op_link_up(self, step):
        self.env.phys[step.get("port", 0)].set_link(True)

    async def op_stop_rx_clock(self, step):
        self.env.tolerate_cut_frames()
        self.env.phys[step.get("port", 0)].stop_clock()
        mark_board_dirty()

    async def op_start_rx_clock(self, step):
        self.env.phys[step.get("port", 0)].start_clock()

    async def op_reset(self, step):
        self.env.tolerate_cut_frames()
        domain = step["domain"]
        await self.env.reset_domain(domain)
        await Timer(5, unit="us")
        if domain in ("core", "usb"):
            self.env.host.resync()
        if domain == "core":
            # every QP is disabled by a core reset, so the case's setup is applied again
            await self.start()
        mark_board_dirty()

    # host port

    async def op_sync(self, step):
        await self.env.host.sync()

    # expectations

    async def op_expect_responses(self, step):
        peer = self.peer(step)
        wanted = list(step["psns"])
        await self.env.wait_until(lambda: len(peer.responses) >= len(wanted), WAIT_LIMIT_US,
                                  f"responses {wanted}")
        got = peer.take_responses()
        arrived, peer.delivered = peer.delivered, []
        if got != wanted:
            raise CaseError(f"responses {got}, expected {wanted}")
        if "opcodes" in step:
            opcodes = [OPCODE_WORDS.get(opcode, f"0x{opcode:02x}") for _, opcode in arrived]
            if opcodes != step["opcodes"]:
                raise CaseError(f"responses {got} carry opcodes {opcodes}, "
                                f"expected {step['opcodes']}")

    async def op_expect_nak(self, step):
        peer = self.peer(step)
        await self.env.wait_until(lambda: peer.acknowledges, WAIT_LIMIT_US, "an Acknowledge")
        packet = peer.acknowledges.pop(0)
        if (packet.psn, packet.syndrome) != (step["psn"], step["syndrome"]):
            raise CaseError(f"got {packet.summary()}, expected NAK PSN {step['psn']} "
                            f"syndrome 0x{step['syndrome']:02x}")

    async def op_expect_qp_state(self, step):
        wanted = reg.QP_STATE_NAMES[step["state"]]
        state = await self.env.qp_state(step.get("port", 0), step.get("qp", 0))
        if state != wanted:
            raise CaseError(f"QP_STATE {state}, expected {step['state']}")

    async def op_expect_not_synchronized(self, step):
        (status, fields), = await self.env.host.transact([(hp.OP_READ, {"address": reg.ID})])
        if (status, fields) != (hp.STATUS_NOT_SYNCHRONIZED, b""):
            raise CaseError(f"ID read before a sync: status {status}, fields {fields.hex()}, "
                            f"expected status {hp.STATUS_NOT_SYNCHRONIZED} alone")

    async def op_expect_silence(self, step):
        port = step.get("port", 0)
        count = len(self.env.phys[port].frames)
        await self.env.run_for(step["time"])
        if len(self.env.phys[port].frames) != count:
            raise CaseError(f"port {port} sent {len(self.env.phys[port].frames) - count} frames")
