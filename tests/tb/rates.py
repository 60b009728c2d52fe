"""Payload rate of a port from the captured response frames, and the rate run summary."""

import argparse
import json
import math
import sys
from dataclasses import asdict, dataclass
from typing import List, Tuple

from board import TxFrame
from refmodel import ecn
from refmodel import frames as fr

BYTE_PS = 8000
WIRE_BYTES = 4182
PAYLOAD = 4096
PREAMBLE_BYTES = 8
GAP_BYTES = 12

# pass marks of the specification's Rates section
PORT_MARK_MBPS = 979.4
TOTAL_MARK_MBPS = 3918.0


def tenth_below(value: float) -> float:
    return math.floor(value * 10) / 10


def marked_marks(qps: int, interval_us: float) -> Tuple[float, float]:
    """Marks with every packet of qps QPs per port marked: line rate less one CNP per interval.

    For one QP at 50 us, (1,000 - 98 x 8 / 50) x 4,096 / 4,182 = 964.08 Mb/s per port.
    """
    port = ecn.payload_mbps_under_marking(qps, interval_us)
    return tenth_below(port), tenth_below(4 * port)


def cnp_share_mark(cnps: int, window_us: float) -> float:
    """Line rate less exactly the link time of the CNPs that left inside the window."""
    if window_us <= 0:
        return 0.0
    cnp_mbps = cnps * fr.CNP_LINK_BYTES * 8 / window_us
    return tenth_below((1000.0 - cnp_mbps) * ecn.PAYLOAD_SHARE)


def payload_offset(packet: fr.RocePacket) -> int:
    offset = fr.ETH_LEN + fr.IPV4_LEN + fr.UDP_LEN + fr.BTH_LEN
    return offset + (fr.AETH_LEN if packet.has_aeth else 0)


def response_packets(frames: List[TxFrame]) -> List[Tuple[TxFrame, fr.RocePacket]]:
    """The READ responses with payload among a port's frames, in wire order."""
    found = []
    for frame in frames:
        packet = fr.parse(frame.data)
        if packet.opcode in fr.READ_RESPONSES and packet.payload:
            found.append((frame, packet))
    return found


def payload_window(frames: List[TxFrame]) -> Tuple[int, int, int]:
    """Payload bytes, start of the first payload byte and end of the last one, in ps."""
    responses = response_packets(frames)
    if not responses:
        return 0, 0, 0
    total = sum(len(packet.payload) for _, packet in responses)
    frame, packet = responses[0]
    first = frame.first_ps + payload_offset(packet) * BYTE_PS
    frame, packet = responses[-1]
    last = frame.first_ps + (payload_offset(packet) + len(packet.payload)) * BYTE_PS
    return total, first, last


def line_window_ps(frames: List[TxFrame]) -> int:
    """The same window if every response had followed the previous one after the minimum gap."""
    responses = response_packets(frames)
    if not responses:
        return 0
    wire = sum(PREAMBLE_BYTES + len(frame.data) + GAP_BYTES for frame, _ in responses[:-1])
    head = payload_offset(responses[0][1])
    _, last = responses[-1]
    return (wire - head + payload_offset(last) + len(last.payload)) * BYTE_PS


def rate_mbps(frames: List[TxFrame]) -> float:
    total, first, last = payload_window(frames)
    return total * 8 / ((last - first) / 1e6) if last > first else 0.0


def line_rate_mbps(packets: int) -> float:
    """The window's reading at exact line rate for single-packet responses of 4,096 bytes.

    The window holds every payload but only packets - 1 inter-packet overheads, so it reads
    above 979.4 Mb/s (979.75 Mb/s for 64 packets).
    """
    return packets * PAYLOAD * 8 / (((packets - 1) * WIRE_BYTES + PAYLOAD) * BYTE_PS / 1e6)


@dataclass
class PortRate:
    port: int
    responses: int
    payload: int
    window_us: float
    mbps: float
    line_mbps: float
    lost_us: float
    accepted: int = 0
    accepted_mbps: float = 0.0
    cnps: int = 0


def port_rate(port: int, frames: List[TxFrame], accepted: int = 0) -> PortRate:
    """Figures of one port. accepted counts the payload bytes the requesters took in order."""
    responses = response_packets(frames)
    total, first, last = payload_window(frames)
    window = last - first
    line = line_window_ps(frames)
    cnps = sum(1 for frame in frames if fr.is_cnp(frame.data) and first <= frame.first_ps <= last)
    return PortRate(
        port=port, responses=len(responses), payload=total, window_us=window / 1e6,
        mbps=total * 8e6 / window if window > 0 else 0.0,
        line_mbps=total * 8e6 / line if line > 0 else 0.0,
        lost_us=(window - line) / 1e6, accepted=accepted,
        accepted_mbps=accepted * 8e6 / window if window > 0 else 0.0, cnps=cnps)


def port_rate_dict(rate: PortRate) -> dict:
    return asdict(rate)


# summary of the case results

LOSS_KINDS = ("random", "random_due", "first", "middle", "last", "lost")
LOSS_RULE = "  ".join(["====", "========", "========", "========", "========"] + ["======"] * 7
                      + ["========"])


def loss_row(name, lossless, wire, accepted, counts) -> str:
    share = 100.0 * accepted / lossless if lossless else 0.0
    return (f"{name:<4}  {lossless:<8.2f}  {wire:<8.2f}  {accepted:<8.2f}  {share:<8.1f}  "
            + "  ".join(f"{counts[key]:<6}" for key in LOSS_KINDS + ("resent",))
            + f"  {counts['timeouts']}")


def loss_table(result: dict, base: dict) -> List[str]:
    """Rates of a loss case beside its lossless reference, with the losses by kind."""
    lines = [f"{result['case']} against {result['reference']}:", "", LOSS_RULE,
             "Port  Lossless  Wire      Accepted  Accepted  Random  Random  First   Middle  "
             "Last    Lost    Resent  Timeouts",
             "      Mb/s      Mb/s      Mb/s      %                 due", LOSS_RULE]
    all_counts = dict.fromkeys(LOSS_KINDS + ("resent", "timeouts"), 0)
    lossless = wire = accepted = 0.0
    for row, base_row in zip(result["ports"], base["ports"]):
        qps = [item for item in result["qps"] if item["port"] == row["port"]]
        counts = {key: sum(item["losses"][key] for item in qps) for key in LOSS_KINDS[:-1]}
        counts["lost"] = sum(item["responses_dropped"] for item in qps)
        counts["resent"] = row["responses"] - result["packets_per_port"]
        counts["timeouts"] = sum(item["timeouts"] for item in qps)
        lines.append(loss_row(str(row["port"]), base_row["mbps"], row["mbps"],
                              row["accepted_mbps"], counts))
        for key, value in counts.items():
            all_counts[key] += value
        lossless += base_row["mbps"]
        wire += row["mbps"]
        accepted += row["accepted_mbps"]
    lines.append(loss_row("all", lossless, wire, accepted, all_counts))
    return lines + [LOSS_RULE, ""]


def summary(results: List[dict]) -> Tuple[str, List[str]]:
    """Table of every case and port, and the problems that fail the run."""
    problems = []
    by_name = {result["case"]: result for result in results}
    lines = ["Rate runs", "=========", "",
             f"Pass mark {PORT_MARK_MBPS} Mb/s per port and {TOTAL_MARK_MBPS:,.0f} Mb/s for four "
             "ports, except for a case with loss, which is compared with its lossless reference, "
             "and a case with marking, whose marks are line rate less the CNPs' link time.",
             "",
             "==========================  ====  =========  ==========  ========  ========  "
             "=======  ====",
             "Case                        Port  Responses  Window us   Mb/s      At line   "
             "Lost us  CNPs",
             "==========================  ====  =========  ==========  ========  ========  "
             "=======  ===="]
    for result in results:
        for row in result["ports"]:
            lines.append(f"{result['case']:<26}  {row['port']:<4}  {row['responses']:<9}  "
                         f"{row['window_us']:<10.3f}  {row['mbps']:<8.2f}  "
                         f"{row['line_mbps']:<8.2f}  {row['lost_us']:<7.3f}  "
                         f"{row.get('cnps', 0)}")
        total = sum(row["mbps"] for row in result["ports"])
        lines.append(f"{result['case']:<26}  all   {'':<9}  {'':<10}  {total:<8.2f}")
    lines.append("==========================  ====  =========  ==========  ========  ========  "
                 "=======  ====")
    lines.append("")

    for result in results:
        problems += [f"{result['case']}: {problem}" for problem in result["problems"]]
        reference = result.get("reference")
        if not reference:
            continue
        base = by_name.get(reference)
        if base is None:
            problems.append(f"{result['case']}: reference case {reference} has no result")
            continue
        lines += loss_table(result, base)
    if not results:
        problems.append("no case result")
    return "\n".join(lines), problems


def main() -> int:
    parser = argparse.ArgumentParser(description="combine the rate case results into one table")
    parser.add_argument("--output", required=True, help="reStructuredText table to write")
    parser.add_argument("results", nargs="*", help="result.json of each case")
    args = parser.parse_args()

    results = []
    problems = []
    for path in args.results:
        try:
            with open(path) as handle:
                results.append(json.load(handle))
        except (OSError, json.JSONDecodeError) as failure:
            problems.append(f"{path}: {failure}")
    text, found = summary(results)
    problems += found
    with open(args.output, "w") as handle:
        handle.write(text + "\n")
    print(text)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"rate-runs: {len(results)} cases, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
