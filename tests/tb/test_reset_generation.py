"""Core resets in quick succession while the bridges hold reads, against the generation check."""

import cocotb
from cocotb.triggers import RisingEdge, Timer

import registers as reg
from board import TestbenchError
from env import DOMAINS, bring_up

MTU = 4096
ALL_PORTS = (0, 1, 2, 3)
BRIDGE_ENTRIES = 16
LONGEST_LATENCY = 65535
REQUEST_CYCLES = 6
GAP_CYCLES = 3


async def core_reset_burst(dut, count):
    """Core resets as close together as the reset control lets them come. The request is dropped
    for three core cycles, the least after which the core runs a cycle (exactly one) before the
    next reset. It is held for six, so the core reset lasts eight cycles (160 ns), because a FIFO
    flush needs a reset of one side to span eight cycles of the other side's clock and usb_clk's
    eight take 133 ns."""
    bit = 1 << DOMAINS["core"]
    clock = dut.core_clock_seen
    for _ in range(count):
        await RisingEdge(clock)
        dut.reset_force.value = int(dut.reset_force.value) | bit
        for _ in range(REQUEST_CYCLES):
            await RisingEdge(clock)
        dut.reset_force.value = int(dut.reset_force.value) & ~bit
        for _ in range(GAP_CYCLES - 1):
            await RisingEdge(clock)


async def wait_for_held_reads(env, dut, timeout_us=200.0):
    checks = dut.checks
    await env.wait_until(
        lambda: (int(checks.reads_held_a.value) == BRIDGE_ENTRIES
                 and int(checks.reads_held_b.value) == BRIDGE_ENTRIES),
        timeout_us, "every bridge entry to hold a read")


async def load_ports(env):
    for port in ALL_PORTS:
        peer = env.peers[(port, 0)]
        for index in range(2):
            await peer.read(0x1003 + index * 4 * MTU, 3 * MTU + 100)


def snapshot(dut):
    return int(dut.checks.generation_a.value), int(dut.checks.completions_stale.value)


async def check_after_burst(dut, env, count, before):
    checks = dut.checks
    problems = []
    await Timer(1, unit="us")
    advanced = int(checks.generation_a.value) - before[0]
    if advanced != count:
        problems.append(f"{count} core resets advanced the generation by {advanced}")
    held = (int(checks.reads_held_a.value), int(checks.reads_held_b.value))
    if any(held):
        problems.append(f"the bridges hold {held[0]} and {held[1]} live reads after the burst")

    # A read that outlived the burst is due at once, because the reset set the latency to zero.
    await Timer(30, unit="us")
    env.forget_peers()
    env.host.resync()
    await env.host.sync()
    dropped = await env.host.read(reg.XBAR_GEN_DROPPED)
    outstanding = await env.host.read(reg.XBAR_OUTSTANDING)
    stale = int(checks.completions_stale.value) - before[1]
    if stale or dropped:
        problems.append(f"{stale} completions from before the burst reached the crossbar"
                        f" (XBAR_GEN_DROPPED {dropped})")
    if outstanding:
        problems.append(f"XBAR_OUTSTANDING 0x{outstanding:08x}")
    if problems:
        raise TestbenchError("; ".join(problems))


async def read_back(dut):
    """Fresh QPs on every port read again after the burst, and the requesters check every byte."""
    checks = dut.checks
    accepted = int(checks.completions_accepted.value)
    env = await bring_up(dut, ports=ALL_PORTS,
                         bridge={"split": 64, "latency": 250, "order": "lfsr", "seed": 11})
    await load_ports(env)
    await env.wait_idle(timeout_us=3000)
    if int(checks.completions_accepted.value) == accepted:
        raise TestbenchError("the generation check saw no completion")
    assert await env.host.read(reg.XBAR_GEN_DROPPED) == 0
    assert await env.host.read(reg.XBAR_OUTSTANDING) == 0
    assert int(checks.completions_aliased.value) == 0


@cocotb.test()
@cocotb.parametrize(resets=[1, 2, 3, 4])
async def test_reset_generation_held(dut, resets):
    """Every bridge entry holds a read at the longest latency (524 us) when a burst of core resets
    comes."""
    env = await bring_up(dut, ports=ALL_PORTS, bridge={"latency": LONGEST_LATENCY})
    env.tolerate_cut_frames()
    await load_ports(env)
    await wait_for_held_reads(env, dut)
    before = snapshot(dut)
    await core_reset_burst(dut, resets)
    await check_after_burst(dut, env, resets, before)
    await read_back(dut)


@cocotb.test()
async def test_reset_generation_streaming(dut):
    """A burst of two core resets while completions stream from both bridges."""
    env = await bring_up(dut, ports=ALL_PORTS,
                         bridge={"split": 64, "latency": 250, "order": "lfsr", "seed": 5})
    env.tolerate_cut_frames()
    await load_ports(env)
    checks = dut.checks
    accepted = int(checks.completions_accepted.value)
    await env.wait_until(lambda: int(checks.completions_accepted.value) > accepted + 2000, 200,
                         "completions to stream")
    before = snapshot(dut)
    await core_reset_burst(dut, 2)
    await check_after_burst(dut, env, 2, before)
    await read_back(dut)
