#!/usr/bin/env python3
"""Host commands, READ frames, expected responses and SDRAM contents for the four-state run."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path[:0] = [ROOT, os.path.join(ROOT, "lab"), os.path.join(ROOT, "tests", "tb")]

import registers as reg  # noqa: E402
from esino_lab import protocol as hp  # noqa: E402
from refmodel import frames as fr  # noqa: E402
from refmodel.host import channel_address, channel_of  # noqa: E402

PORT_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x00, 0x00])
PEER_MAC = bytes([0x02, 0x00, 0x00, 0x00, 0x01, 0x00])
PORT_IP = fr.ip_int("10.0.0.1")
PEER_IP = fr.ip_int("10.0.0.100")
QPN_BASE = 0x001000
PEER_QPN = 0x000200
VA_BASE = 0x1000_0000_0000
REGION_BYTES = 1 << 20
RKEY = 0x1234
WINDOW = 32
MEMORY_BYTES = 0x4000

# The retransmit timer is set to its largest value, so no response is sent again for want of an
# ACK while the run lasts. The bench sends no ACKs.
TIMEOUT_US = 0xFFFF

# name, PSN, offset in the QP region, length, MSN of the response or None when not checked
READS = [
    ("read_power_on", 0, 0x0000, 256, 1),
    ("read_core_cut", 1, 0x0400, 1024, None),
    ("read_after_core", 0, 0x1000, 256, 1),
    ("read_clk125_cut", 1, 0x2000, 1024, 2),
    ("read_rxc_cut", 2, 0x3000, 256, 3),
]


# ID register reads at each point of the run, as (opcode, tag, reply status). A core or usb_clk
# reset leaves the host port not synchronized, so the read pushed during the reset is refused and
# a sync and a second read follow it.
ID_READS = {
    "id_power_on": [(hp.OP_SYNC, 0x59, hp.STATUS_OK), (hp.OP_READ, 0x5A, hp.STATUS_OK)],
    "id_core": [(hp.OP_READ, 0x61, hp.STATUS_NOT_SYNCHRONIZED), (hp.OP_SYNC, 0x65, hp.STATUS_OK),
                (hp.OP_READ, 0x66, hp.STATUS_OK)],
    "id_clk125": [(hp.OP_READ, 0x62, hp.STATUS_OK)],
    "id_usb": [(hp.OP_READ, 0x63, hp.STATUS_NOT_SYNCHRONIZED), (hp.OP_SYNC, 0x67, hp.STATUS_OK),
               (hp.OP_READ, 0x68, hp.STATUS_OK)],
    "id_rxc": [(hp.OP_READ, 0x64, hp.STATUS_OK)],
}
USB_BURST_TAGS = range(0x40, 0x48)


def write_bytes(path, data):
    with open(path, "w") as handle:
        handle.write("\n".join(f"{byte:02x}" for byte in data) + "\n")


def configuration():
    writes = []
    for channel in range(2):
        writes += [(reg.bridge(channel, "SPLIT"), reg.SPLIT_CODES[256]),
                   (reg.bridge(channel, "LATENCY"), 0),
                   (reg.bridge(channel, "ORDER"), 0),
                   (reg.bridge(channel, "SEED"), 1 + channel)]
    writes.append((reg.BRIDGE_APPLY, 1))
    writes += [
        (reg.port(0, "PORT_MAC_HI"), int.from_bytes(PORT_MAC[0:2], "big")),
        (reg.port(0, "PORT_MAC_LO"), int.from_bytes(PORT_MAC[2:6], "big")),
        (reg.port(0, "PORT_IP"), PORT_IP),
        (reg.port(0, "QPN_BASE"), QPN_BASE),
        (reg.engine(0, "TIMEOUT_US"), TIMEOUT_US),
        (reg.engine(0, "RETRY_LIMIT"), 7),
        (reg.qp(0, 0, "QP_CTRL"), reg.qp_ctrl(False, WINDOW)),
        (reg.qp(0, 0, "QP_INIT_PSN"), 0),
        (reg.qp(0, 0, "QP_RKEY"), RKEY),
        (reg.qp(0, 0, "QP_VA_LO"), VA_BASE & 0xFFFFFFFF),
        (reg.qp(0, 0, "QP_VA_HI"), VA_BASE >> 32),
        (reg.qp(0, 0, "QP_MR_LENGTH"), REGION_BYTES),
        (reg.qp(0, 0, "QP_HOST_BASE"), 0),
        (reg.peer(0, 0, "PEER_MAC_HI"), int.from_bytes(PEER_MAC[0:2], "big")),
        (reg.peer(0, 0, "PEER_MAC_LO"), int.from_bytes(PEER_MAC[2:6], "big")),
        (reg.peer(0, 0, "PEER_IP"), PEER_IP),
        (reg.peer(0, 0, "PEER_QPN"), PEER_QPN),
        (reg.peer(0, 0, "UDP_SOURCE"), fr.DEFAULT_UDP_SOURCE),
        (reg.qp(0, 0, "QP_CTRL"), reg.qp_ctrl(True, WINDOW)),
        (reg.engine(0, "ENGINE_CTRL"), 1),
    ]
    return writes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the run")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    def path(name):
        return os.path.join(arguments.out, name + ".hex")

    # register writes, tags counted from 0x10
    commands = bytearray()
    replies = bytearray()
    for tag, (address, value) in enumerate(configuration(), start=0x10):
        commands += hp.encode_command(hp.OP_WRITE, tag, address=address, data=value)
        replies += hp.encode_reply(tag, hp.STATUS_OK)
    write_bytes(path("configure"), commands)
    write_bytes(path("configure_reply"), replies)

    for name, steps in ID_READS.items():
        commands = bytearray()
        replies = bytearray()
        for opcode, tag, status in steps:
            commands += hp.encode_command(opcode, tag, address=reg.ID)
            data = b""
            if opcode == hp.OP_READ and status == hp.STATUS_OK:
                data = reg.ID_VALUE.to_bytes(4, "big")
            replies += hp.encode_reply(tag, status, data)
        write_bytes(path(name), commands)
        write_bytes(path(name + "_reply"), replies)

    burst = bytearray()
    for tag in USB_BURST_TAGS:
        burst += hp.encode_command(hp.OP_READ, tag, address=reg.ID)
    write_bytes(path("usb_burst"), burst)

    # host memory of QP 0, which starts at host address 0
    memory = random.Random(4791).randbytes(MEMORY_BYTES)
    words = [dict(), dict()]
    for offset in range(0, MEMORY_BYTES, 4):
        word = channel_address(offset) >> 2
        index = ((word >> 9) & 3) << 22 | (word >> 11) << 9 | (word & 0x1FF)
        words[channel_of(offset)][index] = int.from_bytes(memory[offset:offset + 4], "little")
    for channel, name in enumerate(("sdram_a", "sdram_b")):
        lines = []
        previous = None
        for index in sorted(words[channel]):
            if previous is None or index != previous + 1:
                lines.append(f"@{index:x}")
            lines.append(f"{words[channel][index]:08x}")
            previous = index
        with open(os.path.join(arguments.out, f"{name}_load.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    for name, psn, offset, length, msn in READS:
        request = fr.RocePacket(opcode=fr.OP_RDMA_READ_REQUEST, psn=psn,
                                dest_qpn=QPN_BASE, dst_mac=PORT_MAC, src_mac=PEER_MAC,
                                src_ip=PEER_IP, dst_ip=PORT_IP, va=VA_BASE + offset, rkey=RKEY,
                                dma_len=length)
        write_bytes(path(name), request.build())
        if msn is None:
            continue
        response = fr.RocePacket(opcode=fr.OP_READ_RESPONSE_ONLY, psn=psn, dest_qpn=PEER_QPN,
                                 dst_mac=PEER_MAC, src_mac=PORT_MAC, src_ip=PORT_IP,
                                 dst_ip=PEER_IP, syndrome=fr.SYNDROME_ACK, msn=msn,
                                 payload=memory[offset:offset + length])
        write_bytes(path(name + "_response"), response.build())


if __name__ == "__main__":
    main()
