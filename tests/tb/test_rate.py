"""Full-length rate run of one case file from tests/cases/rate, on four ports at once."""

import json
import os

import cocotb
from cocotb.triggers import Timer

import registers as reg
from board import TestbenchError, now_ps
from env import QpSettings, bring_up, peer_ip, peer_mac, peer_qpn, port_ip, port_mac, qpn_base
from rates import (PORT_MARK_MBPS, TOTAL_MARK_MBPS, cnp_share_mark, marked_marks, port_rate,
                   port_rate_dict)
from refmodel import ecn
from refmodel import frames as fr

CASE_KEYS = {"name", "source", "setup", "reads"}
OPTIONAL_KEYS = {"loss", "reference", "marking", "repeat"}
MARKING_KEYS = {"reads", "acks", "cnp_interval_us"}
SETUP_KEYS = {"ports", "qps", "window", "ack_every", "timeout_us", "retry_limit", "bridge"}
SETUP_OPTIONAL_KEYS = {"standard"}
STANDARD_KEYS = {"local_ack_timeout_us"}
BRIDGE_KEYS = {"split", "latency", "order", "seed"}
READ_KEYS = {"va", "length"}
REPEAT_KEYS = {"count", "stride"}
LOSS_KEYS = {"response_loss", "seed", "placed_reads"}
PLACED_POSITIONS = ("first", "middle", "last")

# fewest responses a loss case must lose across its four ports
LOSS_MINIMUM = 100

# The SDRAM model's limit: never more than one 7.8125 us interval behind.
REFRESH_INTERVAL_US = 7.8125


def load_rate_case(path: str) -> dict:
    """Read one rate case. Every setup value must be given, and unknown keys are errors."""
    try:
        with open(path) as handle:
            case = json.load(handle)
    except (OSError, json.JSONDecodeError) as failure:
        raise TestbenchError(f"{path}: {failure}") from None

    def keys(where, found, required, optional=frozenset()):
        missing = sorted(required - set(found))
        unknown = sorted(set(found) - required - optional)
        if missing:
            raise TestbenchError(f"{path}: {where}: missing {', '.join(missing)}")
        if unknown:
            raise TestbenchError(f"{path}: {where}: unknown {', '.join(unknown)}")

    keys("case", case, CASE_KEYS, OPTIONAL_KEYS)
    keys("setup", case["setup"], SETUP_KEYS, SETUP_OPTIONAL_KEYS)
    if "standard" in case["setup"]:
        keys("standard", case["setup"]["standard"], STANDARD_KEYS)
    keys("bridge", case["setup"]["bridge"], BRIDGE_KEYS)
    if not case["reads"]:
        raise TestbenchError(f"{path}: no READs")
    for number, read in enumerate(case["reads"]):
        keys(f"read {number}", read, READ_KEYS, REPEAT_KEYS)
        if ("count" in read) != ("stride" in read):
            raise TestbenchError(f"{path}: read {number}: count and stride go together")
    if case.get("repeat", 1) not in range(1, 101):
        raise TestbenchError(f"{path}: repeat must be 1 to 100")
    if ("loss" in case) != ("reference" in case):
        raise TestbenchError(f"{path}: a case with loss needs a reference case, and only it")
    if "loss" in case:
        keys("loss", case["loss"], LOSS_KEYS)
        placed = case["loss"]["placed_reads"]
        reads = expand_reads(case)
        if len(placed) != len(case["setup"]["qps"]):
            raise TestbenchError(f"{path}: placed_reads needs one READ for each QP")
        for number in placed:
            # the READ after it shows the lost last response as a gap
            if not 0 <= number < len(reads) - 1:
                raise TestbenchError(f"{path}: placed READ {number} is not followed by another")
        for qp_index, number in enumerate(placed):
            _, length = reads[(number + case["setup"]["qps"][qp_index]) % len(reads)]
            if fr.packet_count(length, fr.MTU) < 3:
                raise TestbenchError(f"{path}: placed READ {number} has no middle response")
    if "marking" in case:
        keys("marking", case["marking"], MARKING_KEYS)
        if "loss" in case:
            raise TestbenchError(f"{path}: a case has loss or marking, not both")
    if sorted(case["setup"]["ports"]) != [0, 1, 2, 3]:
        raise TestbenchError(f"{path}: a rate case runs on all four ports")
    return case


def expand_reads(case: dict):
    """Offset and length of every READ of one QP, before the rotation by QP index."""
    reads = []
    for read in case["reads"]:
        for index in range(read.get("count", 1)):
            reads.append((read["va"] + index * read.get("stride", 0), read["length"]))
    return reads * case.get("repeat", 1)


def placed_psns(op) -> dict:
    """PSN of the first, a middle and the last response of one READ."""
    return {op.first_psn: "first",
            fr.psn_add(op.first_psn, op.count // 2): "middle",
            op.last_psn: "last"}


def loss_counts(peer, placed: dict) -> dict:
    """Losses of one QP by kind, and the placed positions that were never lost."""
    counts = {"random": 0, "random_due": 0}
    counts.update({position: 0 for position in PLACED_POSITIONS})
    for loss in peer.requester.losses:
        if loss.cause == "due":
            counts[placed[loss.psn]] += 1
        else:
            counts["random"] += 1
            counts["random_due"] += loss.due
    counts["kept"] = sorted(placed[psn] for psn in peer.faults.drop_due_psns)
    return counts


async def stop_loss_for_last_read(env, peers):
    """Lose no response of a QP's last READ, so every loss is found by a gap and a NAK."""
    while any(peer.faults.response_loss for peer in peers):
        for peer in peers:
            requester = peer.requester
            if not requester.waiting and len(requester.outstanding) <= 1:
                peer.faults.response_loss = 0.0
        await Timer(1, unit="us")


@cocotb.test()
async def test_rate_four_ports(dut):
    path = os.environ.get("TB_RATE_CASE")
    if not path:
        raise TestbenchError("TB_RATE_CASE names no case file")
    case = load_rate_case(path)
    setup = case["setup"]
    ports = tuple(setup["ports"])
    qps = tuple(setup["qps"])
    # standard RC requesters never acknowledge and re-issue on a gap or their local ACK timeout
    standard = setup.get("standard")
    settings = QpSettings(window=setup["window"], ack_every=setup["ack_every"],
                          retry_limit=setup["retry_limit"])
    if standard:
        settings = QpSettings(window=setup["window"], ack_every=setup["ack_every"],
                              retry_limit=setup["retry_limit"], standard=True,
                              requester_timeout_us=standard["local_ack_timeout_us"])
    env = await bring_up(dut, ports=ports, qps=qps, settings=settings, bridge=setup["bridge"],
                         timeout_us=setup["timeout_us"], retry_limit=setup["retry_limit"])

    # marking, every QP of every port with its own LFSR seed
    marking = case.get("marking")
    if marking:
        interval = marking["cnp_interval_us"]
        for port in ports:
            await env.host.write(reg.engine(port, "CNP_INTERVAL"), interval)
            checker = ecn.CnpChecker(port_mac(port), port_ip(port), qpn_base(port), interval,
                                     name=f"port {port}")
            for qp in qps:
                checker.add_qp(qp, peer_mac(port), peer_ip(port), peer_qpn(port, qp))
                peer = env.peers[(port, qp)]
                peer.requester.config.accept_cnps = True
                peer.requester.marker = ecn.Marker(marking["reads"], marking["acks"],
                                                   seed=1 + port * 16 + qp)
            env.cnp_checkers[port] = checker

    # traffic, QP q starting at entry q of the list
    reads = expand_reads(case)
    peers = [env.peers[(port, qp)] for port in ports for qp in qps]
    placed = {}
    if "loss" in case:
        for peer in peers:
            peer.faults.response_loss = case["loss"]["response_loss"]
            peer.requester.random.seed(case["loss"]["seed"] * 1000 + peer.port * 16 + peer.qp)
            placed[(peer.port, peer.qp)] = {}
    before = {}
    for peer in peers:
        before[(peer.port, peer.qp)] = [await env.qp_register(peer.port, peer.qp, name)
                                        for name in ("QP_EPOCH", "QP_TIMEOUTS",
                                                     "QP_ACKS_DROPPED")]
    refreshes = [int(sdram.handle.refreshes.value) for sdram in env.sdrams]
    start_ps = now_ps()
    for index in range(len(reads)):
        for port in ports:
            for qp_index, qp in enumerate(qps):
                offset, length = reads[(index + qp) % len(reads)]
                peer = env.peers[(port, qp)]
                op = await peer.read(offset, length)
                if "loss" in case and index == case["loss"]["placed_reads"][qp_index]:
                    placed[(port, qp)] = placed_psns(op)
                    peer.faults.drop_due_psns.update(placed[(port, qp)])
    if "loss" in case:
        cocotb.start_soon(stop_loss_for_last_read(env, peers))

    packets = sum(fr.packet_count(length, fr.MTU) for _, length in reads) * len(qps)
    await env.wait_idle(timeout_us=packets * 50 + 2000)
    run_us = (now_ps() - start_ps) / 1e6
    refreshes = [int(sdram.handle.refreshes.value) - start
                 for sdram, start in zip(env.sdrams, refreshes)]

    # figures
    rows = []
    for port in ports:
        accepted = sum(env.peers[(port, qp)].requester.counters["payload_bytes"] for qp in qps)
        rows.append(port_rate(port, env.phys[port].frames, accepted))
    total_mbps = sum(row.mbps for row in rows)
    accepted_mbps = sum(row.accepted_mbps for row in rows)
    qp_rows = []
    for peer in peers:
        counters = peer.requester.counters
        epoch, timeouts, acks_dropped = before[(peer.port, peer.qp)]
        qp_rows.append({
            "port": peer.port, "qp": peer.qp,
            "reads_completed": counters["reads_completed"],
            "responses_dropped": counters["responses_dropped"],
            "naks_sent": counters["naks_sent"],
            "error": peer.requester.error,
            "state": await env.qp_state(peer.port, peer.qp),
            "replays": (await env.qp_register(peer.port, peer.qp, "QP_EPOCH") - epoch) & 0xFF,
            "timeouts": await env.qp_register(peer.port, peer.qp, "QP_TIMEOUTS") - timeouts,
            "acks_dropped": (await env.qp_register(peer.port, peer.qp, "QP_ACKS_DROPPED")
                             - acks_dropped),
            "reissues": counters["reissues"],
            "requester_timeouts": counters["timeouts"],
        })
        if "loss" in case:
            qp_rows[-1]["losses"] = loss_counts(peer, placed[(peer.port, peer.qp)])

    # verdict
    problems = []
    for item in qp_rows:
        where = f"port {item['port']} QP {item['qp']}"
        if item["error"]:
            problems.append(f"{where}: requester error {item['error']}")
        if item["reads_completed"] != len(reads):
            problems.append(f"{where}: {item['reads_completed']} of {len(reads)} READs completed")
        if item["state"] != 1:
            problems.append(f"{where}: QP_STATE {item['state']} after the run")
        if "loss" not in case and (item["replays"] or item["timeouts"]):
            problems.append(f"{where}: {item['replays']} replays and {item['timeouts']} "
                            "timeouts without loss")
        if standard and (item["timeouts"] or item["acks_dropped"]):
            problems.append(f"{where}: {item['timeouts']} engine timeouts and "
                            f"{item['acks_dropped']} Acknowledges on a standard QP")
        if standard and "loss" not in case and (item["reissues"] or item["requester_timeouts"]):
            problems.append(f"{where}: {item['reissues']} re-issued READs and "
                            f"{item['requester_timeouts']} requester timeouts without loss")
    for row in rows:
        if "loss" not in case:
            if row.responses != packets:
                problems.append(f"port {row.port}: {row.responses} responses, expected {packets}")
    if "loss" in case:
        for item in qp_rows:
            if item["losses"]["kept"]:
                problems.append(f"port {item['port']} QP {item['qp']}: placed READ "
                                f"{case['loss']['placed_reads'][qps.index(item['qp'])]} kept its "
                                f"{' and '.join(item['losses']['kept'])} response")
        lost = sum(item["responses_dropped"] for item in qp_rows)
        if lost < LOSS_MINIMUM:
            problems.append(f"four ports: {lost} responses lost, fewer than {LOSS_MINIMUM}")
    port_mark, total_mark = PORT_MARK_MBPS, TOTAL_MARK_MBPS
    if marking:
        port_mark, total_mark = marked_marks(len(qps), marking["cnp_interval_us"])
        for row in rows:
            share_mark = cnp_share_mark(row.cnps, row.window_us)
            if row.mbps < share_mark:
                problems.append(f"port {row.port}: {row.mbps:.2f} Mb/s below {share_mark}, line "
                                f"rate less the link time of its {row.cnps} CNPs")
            sent = await env.host.read(reg.engine(row.port, "CNPS_SENT"))
            checker = env.cnp_checkers[row.port]
            if sent != checker.cnp_count() or not sent:
                problems.append(f"port {row.port}: CNPS_SENT {sent}, {checker.cnp_count()} CNPs "
                                "on the wire")
    for row in rows:
        if "loss" not in case and row.mbps < port_mark:
            problems.append(f"port {row.port}: {row.mbps:.2f} Mb/s below {port_mark}")
    if "loss" not in case and total_mbps < total_mark:
        problems.append(f"four ports: {total_mbps:.2f} Mb/s below {total_mark}")
    refresh_minimum = int(run_us / REFRESH_INTERVAL_US) - 1
    for channel, count in zip("AB", refreshes):
        if count < refresh_minimum:
            problems.append(f"channel {channel}: {count} refreshes in {run_us:.1f} us, "
                            f"expected at least {refresh_minimum}")

    result = {
        "case": case["name"], "file": os.path.basename(path), "source": case["source"],
        "standard": standard,
        "reference": case.get("reference"), "loss": case.get("loss"),
        "marking": marking, "marks": [port_mark, total_mark],
        "reads_per_qp": len(reads), "packets_per_port": packets, "run_us": run_us,
        "refreshes": refreshes, "refresh_minimum": refresh_minimum,
        "ports": [port_rate_dict(row) for row in rows], "total_mbps": total_mbps,
        "accepted_total_mbps": accepted_mbps,
        "qps": qp_rows, "problems": problems,
    }
    destination = os.environ.get("TB_RATE_RESULT")
    if destination:
        with open(destination, "w") as handle:
            json.dump(result, handle, indent=1)

    lines = [f"{case['name']}: {len(reads)} READs per QP, {packets} responses per port expected",
             "port  responses  payload  window us  Mb/s  at line rate  lost us  accepted Mb/s  "
             "CNPs"]
    for row in rows:
        lines.append(f"{row.port}  {row.responses}  {row.payload}  {row.window_us:.3f}  "
                     f"{row.mbps:.2f}  {row.line_mbps:.2f}  {row.lost_us:.3f}  "
                     f"{row.accepted_mbps:.2f}  {row.cnps}")
    lines.append(f"four ports {total_mbps:.2f} Mb/s, accepted {accepted_mbps:.2f} Mb/s, "
                 f"refreshes A {refreshes[0]} B {refreshes[1]} in {run_us:.1f} us")
    if "loss" in case:
        lines.append("port  random  random due  first  middle  last  lost")
        for port in ports:
            counts = [item["losses"] for item in qp_rows if item["port"] == port]
            total = {key: sum(count[key] for count in counts)
                     for key in ("random", "random_due") + PLACED_POSITIONS}
            lost = sum(item["responses_dropped"] for item in qp_rows if item["port"] == port)
            lines.append(f"{port}  {total['random']}  {total['random_due']}  {total['first']}  "
                         f"{total['middle']}  {total['last']}  {lost}")
        lines.append(f"four ports {sum(item['responses_dropped'] for item in qp_rows)} lost")
    for item in qp_rows:
        if item["responses_dropped"] or item["replays"] or item["timeouts"]:
            lines.append(f"port {item['port']} QP {item['qp']}: {item['responses_dropped']} "
                         f"lost, {item['naks_sent']} NAKs, {item['reissues']} re-issues, "
                         f"{item['replays']} replays, {item['timeouts']} timeouts")
    dut._log.info("\n" + "\n".join(lines))
    assert not problems, "; ".join(problems)
