"""Top-level tests of rules that meet in one cycle, the reset button, PLL lock, the first cycle
after a core reset and trace stamps."""

import cocotb
from cocotb.triggers import FallingEdge, First, RisingEdge, Timer

import registers as reg
from board import TestbenchError, now_ps
from env import PAGE, Env, QpSettings, bring_up, host_base, mark_board_dirty, set_up
from esino_lab import protocol as hp

MTU = 4096
ALL_PORTS = (0, 1, 2, 3)
CORE_PS = 20_000
BUS_TIMEOUT = 512
QP_CTRL_RESET = 32 << 8
TRACE_NEVER = 1 << 12
PHY_ADVERTISE = 4


# helpers

def hooks(dut):
    return dut.hooks


def value(handle) -> int:
    return int(handle.value)


def lane(handle, index: int, width: int) -> int:
    return (value(handle) >> (index * width)) & ((1 << width) - 1)


async def status_of(env, opcode, **fields):
    (status, payload), = await env.host.transact([(opcode, fields)])
    return status, payload


async def read_status(env, address):
    status, payload = await status_of(env, hp.OP_READ, address=address)
    return status, int.from_bytes(payload, "big") if payload else None


async def write_status(env, address, data):
    status, _ = await status_of(env, hp.OP_WRITE, address=address, data=data & 0xFFFFFFFF)
    return status


class SplitCommand:
    """A host port command sent in two parts, so that its last byte leaves at a chosen time."""

    def __init__(self, env, opcode, **fields):
        self.env = env
        self.tag = env.host._next_tag()
        env.host.parser.expect(self.tag, opcode, 0)
        self.stream = hp.encode_command(opcode, self.tag, **fields)
        self.tail_ps = None

    async def send_head(self):
        await self.env.usb.write(self.stream[:-1])

    async def send_tail(self):
        self.tail_ps = now_ps()
        await self.env.usb.write(self.stream[-1:])

    async def reply(self, timeout_us=200.0):
        host = self.env.host
        deadline = now_ps() + int(timeout_us * 1e6)
        while True:
            host._feed()
            for entry in host.parser.replies:
                if entry[0] == self.tag:
                    host.parser.replies.remove(entry)
                    return entry[1], entry[2]
            if now_ps() > deadline:
                raise TestbenchError(f"no reply to command tag {self.tag}")
            self.env.usb.arrived.clear()
            await First(self.env.usb.arrived.wait(), Timer(1, unit="us"))


async def cycle_clock(dut):
    """A core cycle number and the time of its middle, to convert cycles into times."""
    await FallingEdge(dut.core_clock_seen)
    return value(hooks(dut).core_cycle), now_ps()


async def edge_within(trigger, time_us, what):
    timer = Timer(time_us, unit="us")
    if await First(trigger, timer) is timer:
        raise TestbenchError(f"no {what} within {time_us} us")


async def wait_until_ps(time_ps):
    if time_ps > now_ps():
        await Timer(time_ps - now_ps(), unit="ps")


# register accesses put on the bus by the hooks, past the host port

AFTER_CORE_RESET, AT_CYCLE, AFTER_EVENT = range(3)


def arm_access(dut, address, write=False, data=0, start=AFTER_CORE_RESET, cycle=0, counter=0,
               delay=0):
    probe = hooks(dut)
    probe.access_address.value = address
    probe.access_write.value = int(write)
    probe.access_data.value = data & 0xFFFFFFFF
    probe.access_start.value = start
    probe.access_cycle.value = cycle
    probe.access_counter.value = counter
    probe.access_delay.value = delay
    probe.access_armed.value = 1
    return value(probe.access_count)


async def access_result(dut, count, timeout_us, what):
    """Status, read data and the cycles in which the access reached the bus and was answered."""
    probe = hooks(dut)
    end = now_ps() + int(timeout_us * 1e6)
    while value(probe.access_count) == count:
        timer = Timer(max(end - now_ps(), 1), unit="ps")
        if await First(probe.access_count.value_change, timer) is timer:
            probe.access_armed.value = 0
            raise TestbenchError(f"{what}: the bench's access was not answered in {timeout_us} us")
    status = hp.STATUS_BUS_ERROR if value(probe.access_error) else hp.STATUS_OK
    return (status, value(probe.access_answer), value(probe.access_sent_cycle),
            value(probe.access_answer_cycle))


async def zero_length_reads(env, ports, qps, count):
    for port in ports:
        for qp in qps:
            requester = env.peers[(port, qp)].requester
            for _ in range(count):
                requester.read(requester.config.va_base, 0)
            env.flush(env.peers[(port, qp)])


# counters

@cocotb.test()
async def test_counter_clear_in_increment(dut):
    """Clearing writes to RX_FRAMES and TX_FRAMES of port 0 while frames pass in both directions,
    until each counter has had a clear in the cycle of an increment. Every read must return the
    count that the interface description gives, and so must the final reads."""
    env = await bring_up(dut, qps=(0, 1, 2, 3), settings=QpSettings(ack_every=4))
    probe = hooks(dut)
    rx_frames = reg.port(0, "RX_FRAMES")
    tx_frames = reg.port(0, "TX_FRAMES")
    pushed_before = env.phys[0].pushed
    sent_before = len(env.phys[0].frames)
    rx_events_before = value(probe.rx_events)
    tx_events_before = value(probe.tx_events)
    meetings_before = (value(probe.rx_meetings), value(probe.tx_meetings))

    await zero_length_reads(env, (0,), (0, 1, 2, 3), 150)
    rounds = 0
    while rounds < 600:
        rounds += 1
        replies = await env.host.transact([
            (hp.OP_WRITE, {"address": rx_frames, "data": 0}),
            (hp.OP_READ, {"address": rx_frames}),
            (hp.OP_WRITE, {"address": tx_frames, "data": 0}),
            (hp.OP_READ, {"address": tx_frames}),
        ])
        assert all(status == hp.STATUS_OK for status, _ in replies), replies
        rx_read = int.from_bytes(replies[1][1], "big")
        tx_read = int.from_bytes(replies[3][1], "big")
        assert rx_read == value(probe.rx_read_expected), \
            f"RX_FRAMES read {rx_read}, expected {value(probe.rx_read_expected)} in round {rounds}"
        assert tx_read == value(probe.tx_read_expected), \
            f"TX_FRAMES read {tx_read}, expected {value(probe.tx_read_expected)} in round {rounds}"
        env.check()
        if (value(probe.rx_meetings) - meetings_before[0] >= 2
                and value(probe.tx_meetings) - meetings_before[1] >= 2):
            break
    rx_meetings = value(probe.rx_meetings) - meetings_before[0]
    tx_meetings = value(probe.tx_meetings) - meetings_before[1]
    dut._log.info(f"{rounds} rounds, {rx_meetings} RX_FRAMES and {tx_meetings} TX_FRAMES clears "
                  f"in the cycle of an increment")
    assert rx_meetings and tx_meetings, \
        f"no clear met an increment in {rounds} rounds ({rx_meetings} RX, {tx_meetings} TX)"

    # final values once traffic has stopped
    # Each read is compared with the model in the cycle the counter served it, because a late
    # frame of the peer may still be counted between that cycle and the end of the host reply.
    await env.wait_idle(timeout_us=3000)
    await env.run_for(10)
    rx_final, tx_final = await env.host.read_many([rx_frames, tx_frames])
    assert rx_final == value(probe.rx_read_expected), \
        f"RX_FRAMES {rx_final}, model {value(probe.rx_read_expected)} at the read"
    assert tx_final == value(probe.tx_read_expected), \
        f"TX_FRAMES {tx_final}, model {value(probe.tx_read_expected)} at the read"

    # the event strobes count exactly the frames on the wire
    received = env.phys[0].pushed - pushed_before
    sent = len(env.phys[0].frames) - sent_before
    assert value(probe.rx_events) - rx_events_before == received, \
        f"{value(probe.rx_events) - rx_events_before} RX_FRAMES events for {received} frames"
    assert value(probe.tx_events) - tx_events_before == sent, \
        f"{value(probe.tx_events) - tx_events_before} TX_FRAMES events for {sent} frames"


STALE, FAILED, XBAR_FAILED, GEN_DROPPED = range(4)
COUNTERS = {
    STALE: ("STALE_COMPLETIONS", reg.engine(0, "STALE_COMPLETIONS")),
    FAILED: ("FAILED_COMPLETIONS", reg.engine(0, "FAILED_COMPLETIONS")),
    XBAR_FAILED: ("XBAR_FAILED", reg.XBAR_FAILED),
    GEN_DROPPED: ("XBAR_GEN_DROPPED", reg.XBAR_GEN_DROPPED),
}


async def clear_on_event(dut, counter, timeout_us):
    """Put a clearing write on the bus right after the next event of the counter. The write
    lands two cycles later, so a run of three or more events meets it. Returns whether it met
    an increment."""
    probe = hooks(dut)
    name, address = COUNTERS[counter]
    meetings = lane(probe.counter_meetings, counter, 32)
    count = arm_access(dut, address, write=True, start=AFTER_EVENT, counter=counter)
    try:
        status, _, sent, _ = await access_result(dut, count, timeout_us, f"clear of {name}")
    except TestbenchError:
        return False
    assert status == hp.STATUS_OK, f"clear of {name}: status {status}"
    met = lane(probe.counter_meetings, counter, 32) > meetings
    dut._log.info(f"clear of {name} sent in cycle {sent}: "
                  + (f"met {lane(probe.counter_meet_amount, counter, 2)} events in cycle "
                     f"{lane(probe.counter_meet_cycle, counter, 64)}" if met
                     else "no increment in its cycle"))
    return met


async def check_counter(dut, env, counter):
    """The counter reads what the interface rule gives and has followed it in every cycle."""
    probe = hooks(dut)
    name, address = COUNTERS[counter]
    found = await env.host.read(address)
    expected = lane(probe.counter_read_value, counter, 32)
    mismatches = lane(probe.counter_mismatches, counter, 32)
    dut._log.info(f"{name} reads {found}, {lane(probe.counter_events, counter, 32)} events and "
                  f"{lane(probe.counter_clears, counter, 32)} clears since time zero")
    assert found == expected, f"{name} reads {found}, the rule gives {expected}"
    assert mismatches == 0, f"{name} differed from the rule in {mismatches} cycles"


@cocotb.test()
async def test_counter_clear_meets_increment_engine_host(dut):
    """Clearing writes to STALE_COMPLETIONS and FAILED_COMPLETIONS of engine 0, XBAR_FAILED and
    XBAR_GEN_DROPPED, each put on the bus by the bench in the cycle of one of its counter's
    events. Each counter must be left at the events of the clearing cycle, follow the rule in
    every cycle and read back the value that the rule gives. Stale-generation drops are forced
    by the hooks, because rdma_top never lets an old completion reach the crossbar."""
    met = {counter: False for counter in COUNTERS}

    # stale beats: a sequence error NAK while 20 us of bridge latency hold a slot's completions
    env = await bring_up(dut, settings=QpSettings(auto_ack=False),
                         bridge={"split": 64, "latency": 2500}, timeout_us=300)
    peer = env.peers[(0, 0)]
    await peer.read(0x1003, 12 * MTU)
    await env.wait_until(lambda: len(peer.responses) >= 1, 200, "the first response")
    peer.requester.send_nak(1)
    env.flush(peer)
    peer.requester.config.auto_ack = True
    for _ in range(6):
        if await clear_on_event(dut, STALE, 100):
            met[STALE] = True
            break
    await env.wait_idle(timeout_us=1500)
    await check_counter(dut, env, STALE)

    # failed tags: clk125 resets with host reads held by the bridge latency
    # XBAR_FAILED counts a run of swept tags. The engine counts only the first failed completion
    # of the QP, because the replay that it starts makes the others stale, so its clear follows
    # the first swept tag by a delay learned from the previous reset.
    env.tolerate_cut_frames()
    probe = hooks(dut)
    delay = 0
    for attempt in range(6):
        if met[XBAR_FAILED] and met[FAILED]:
            break
        await env.configure_bridges(split=64, latency=2500)
        for index in range(3):
            await peer.read(index * 4 * MTU + 0x1003, 3 * MTU)
        await env.run_for(20)
        counter = XBAR_FAILED if not met[XBAR_FAILED] else FAILED
        used = 0 if counter == XBAR_FAILED else delay
        probe.counter_watch.value = 1 << FAILED
        count = arm_access(dut, COUNTERS[counter][1], write=True, start=AFTER_EVENT,
                           counter=XBAR_FAILED, delay=used)
        await env.reset_domain("clk125")
        try:
            status, _, sent, _ = await access_result(dut, count, 100, COUNTERS[counter][0])
        except TestbenchError as failure:
            dut._log.info(str(failure))
            await env.wait_idle(timeout_us=4000)
            continue
        assert status == hp.STATUS_OK, f"clear of {COUNTERS[counter][0]}: status {status}"
        met[counter] = lane(probe.counter_meet_cycle, counter, 64) >= sent
        await env.run_for(20)

        # An engine-wide write reaches the engine's clear two cycles after it is sent.
        if not met[FAILED]:
            delay = max(lane(probe.counter_first_event, FAILED, 64) - (sent - used) - 2, 0)
        await env.wait_idle(timeout_us=4000)
        dut._log.info(f"clk125 reset {attempt + 1}: clear of {COUNTERS[counter][0]} sent in "
                      f"cycle {sent}, " + (f"met {lane(probe.counter_meet_amount, counter, 2)} "
                                          f"events in cycle "
                                          f"{lane(probe.counter_meet_cycle, counter, 64)}"
                                          if met[counter] else f"missed, next delay {delay}"))
    await check_counter(dut, env, XBAR_FAILED)
    await check_counter(dut, env, FAILED)

    # stale generation: beats of channel A dropped by the hooks
    # The READs whose beats are dropped never complete, so a core reset ends the phase.
    await env.configure_bridges(split=64, latency=250)
    for index in range(3):
        await peer.read(index * 4 * MTU, 3 * MTU)
    await env.run_for(4, step_us=1)
    count = arm_access(dut, reg.XBAR_GEN_DROPPED, write=True, start=AFTER_EVENT,
                       counter=GEN_DROPPED)
    probe.stale_beats.value = 16
    try:
        status, _, sent, _ = await access_result(dut, count, 100, "clear of XBAR_GEN_DROPPED")
        met[GEN_DROPPED] = (status == hp.STATUS_OK
                            and lane(probe.counter_meet_cycle, GEN_DROPPED, 64) >= sent)
    except TestbenchError as failure:
        dut._log.info(str(failure))
    await Timer(2, unit="us")
    if met[GEN_DROPPED]:
        dut._log.info(f"clear of XBAR_GEN_DROPPED sent in cycle {sent}: met "
                      f"{lane(probe.counter_meet_amount, GEN_DROPPED, 2)} events in cycle "
                      f"{lane(probe.counter_meet_cycle, GEN_DROPPED, 64)}")
    await check_counter(dut, env, GEN_DROPPED)
    probe.stale_beats.value = 0
    await env.reset_domain("core")
    env.forget_peers()
    await Timer(20, unit="us")
    env.host.resync()
    mark_board_dirty()

    missing = [COUNTERS[counter][0] for counter, hit in met.items() if not hit]
    assert not missing, f"no clear met an increment of {', '.join(missing)}"


# host crossbar

@cocotb.test()
async def test_xbar_round_robin_bound(dut):
    """Four engines and memory loads contend for both channels behind a slow bridge. No request
    may wait for more than four grants to other requesters, and the bound must be reached."""
    env = await bring_up(dut, ports=ALL_PORTS, bridge={"split": 64, "latency": 1000},
                         timeout_us=1000)
    probe = hooks(dut)
    grants_before = value(probe.xbar_grants)
    bound_before = value(probe.xbar_bound_grants)
    full_before = value(probe.xbar_full_cycles)
    probe.xbar_longest_wait.value = 0

    for port in ALL_PORTS:
        peer = env.peers[(port, 0)]
        for index in range(3):
            await peer.read(0x1003 + index * 5 * MTU, 4 * MTU)
    await env.run_for(5)

    address = host_base(0, 7)
    data = env.random.randbytes(4096)
    await env.host.load(address, data)
    await env.host.load(address + 4096, data[::-1])
    await env.wait_idle(timeout_us=4000)
    assert await env.sdram_bytes(address, 64) == data[:64], "the load did not reach the SDRAM"

    longest = value(probe.xbar_longest_wait)
    grants = value(probe.xbar_grants) - grants_before
    bound = value(probe.xbar_bound_grants) - bound_before
    full = value(probe.xbar_full_cycles) - full_before
    dut._log.info(f"{grants} grants, {full} with all five requesters waiting, {bound} after "
                  f"exactly four grants to others, longest wait {longest}")
    assert longest <= 4, f"a requester waited for {longest} grants to others"
    assert full and bound, "the five requesters never all waited on one channel"


# MDIO master

@cocotb.test()
async def test_mdio_command_at_frame_end(dut):
    """MDIO_COMMAND writes steered onto the last busy cycle of a frame and the cycle after it.
    The first is refused and changes nothing, the second starts the next frame."""
    env = await bring_up(dut, timeout_us=1000)
    probe = hooks(dut)
    phy = env.phys[0]
    address = value(phy.handle.phy_address)
    data_values = iter(range(0x5101, 0x5200))

    def command(data):
        return reg.mdio_command(0, address, PHY_ADVERTISE, False, data)

    async def start_frame():
        starts = value(probe.mdio_starts)
        data = next(data_values)
        await env.host.write(reg.MDIO_COMMAND, command(data))
        await env.wait_until(lambda: value(probe.mdio_starts) > starts, 5, "the frame start")
        return data

    async def finished(count):
        await env.wait_until(lambda: value(probe.mdio_finishes) >= count, 40,
                             "the end of the frame", step_us=0.5)

    # one frame to learn its length from the first MDC half period to its last busy cycle
    finishes = value(probe.mdio_finishes)
    running_data = await start_frame()
    await finished(finishes + 1)
    length = value(probe.mdio_finish_cycle) - value(probe.mdio_run_cycle)
    running_data = await start_frame()

    hits = {0: 0, 1: 0}
    advance_ps = 1_000_000
    attempt = 0
    while (not hits[0] or not hits[1]) and attempt < 24:
        attempt += 1
        target = 0 if not hits[0] else 1
        finishes = value(probe.mdio_finishes)
        starts = value(probe.mdio_starts)
        await Timer(1, unit="us")
        finish_cycle = value(probe.mdio_run_cycle) + length
        cycle, cycle_ps = await cycle_clock(dut)
        finish_ps = cycle_ps + (finish_cycle - cycle) * CORE_PS

        data = next(data_values)
        split = SplitCommand(env, hp.OP_WRITE, address=reg.MDIO_COMMAND, data=command(data))
        await split.send_head()
        await wait_until_ps(finish_ps + target * CORE_PS - advance_ps)
        await split.send_tail()
        status, _ = await split.reply()
        await finished(finishes + 1)

        offset = value(probe.mdio_write_cycle) - value(probe.mdio_finish_cycle)
        write_ps = cycle_ps + (value(probe.mdio_write_cycle) - cycle) * CORE_PS
        advance_ps = write_ps - split.tail_ps
        dut._log.info(f"attempt {attempt}: write {offset} cycles after the last busy cycle, "
                      f"status {status}")
        await Timer(2, unit="us")
        started = value(probe.mdio_starts) - starts
        if offset <= 0:
            assert value(probe.mdio_write_busy), "busy clear before the frame's last cycle"
            assert status == hp.STATUS_BUS_ERROR and started == 0, \
                f"write {offset} cycles from the end: status {status}, {started} frames started"
            kept = await env.host.read(reg.MDIO_COMMAND)
            assert kept == command(running_data), \
                f"MDIO_COMMAND 0x{kept:08x} after a refused write, expected " \
                f"0x{command(running_data):08x}"
            frame = value(phy.handle.mdio_last_frame)
            assert frame & 0xFFFF == running_data, f"frame 0x{frame:08x} on the wire"
            running_data = await start_frame()
        else:
            assert not value(probe.mdio_write_busy), "busy set after the frame's last cycle"
            assert status == hp.STATUS_OK and started == 1, \
                f"write {offset} cycles after the end: status {status}, {started} frames started"
            running_data = data
        if offset in hits:
            hits[offset] += 1
    assert hits[0] and hits[1], f"writes in the last busy cycle and the one after: {hits}"

    await finished(value(probe.mdio_finishes) + 1)
    frame = value(phy.handle.mdio_last_frame)
    assert frame & 0xFFFF == running_data, f"last frame 0x{frame:08x}, data 0x{running_data:04x}"
    env.check()


PHY_ID1, PHY_ID2 = 2, 3
PHY_ID_VALUES = {PHY_ID1: 0x00A5, PHY_ID2: 0x5C31}
MDC_HIGH_MIN_PS = 160_000


@cocotb.test()
async def test_mdio_status_at_frame_end(dut):
    """MDIO_STATUS reads put on the bus by the bench so that the global window serves them in
    the last busy cycle of a read frame and in the cycle after it. The first must find busy set
    with the previous frame's data, the second busy clear with the new data."""
    env = await bring_up(dut, timeout_us=1000)
    probe = hooks(dut)
    address = value(env.phys[0].handle.phy_address)

    async def read_frame(register):
        finishes = value(probe.mdio_finishes)
        await env.host.write(reg.MDIO_COMMAND, reg.mdio_command(0, address, register, True))
        await env.wait_until(lambda: value(probe.mdio_finishes) > finishes, 40,
                             "the end of the read frame", step_us=0.5)

    # the frame's length from its first MDC half period to its last busy cycle
    await read_frame(PHY_ID1)
    length = value(probe.mdio_finish_cycle) - value(probe.mdio_run_cycle)
    previous = PHY_ID1

    results = {}
    attempt = 0
    while len(results) < 2 and attempt < 8:
        attempt += 1
        target = 0 if 0 not in results else 1
        register = PHY_ID2 if previous == PHY_ID1 else PHY_ID1
        finishes = value(probe.mdio_finishes)
        await env.host.write(reg.MDIO_COMMAND, reg.mdio_command(0, address, register, True))
        await Timer(1, unit="us")
        finish_cycle = value(probe.mdio_run_cycle) + length
        count = arm_access(dut, reg.MDIO_STATUS, start=AT_CYCLE, cycle=finish_cycle + target - 1)
        status, data, _, _ = await access_result(dut, count, 40, "MDIO_STATUS read")
        await env.wait_until(lambda: value(probe.mdio_finishes) > finishes, 40,
                             "the end of the read frame", step_us=0.5)
        offset = value(probe.mdio_status_cycle) - value(probe.mdio_finish_cycle)
        dut._log.info(f"attempt {attempt}: MDIO_STATUS 0x{data:08x} read {offset} cycles after "
                      f"the last busy cycle")
        assert status == hp.STATUS_OK, f"MDIO_STATUS read: status {status}"
        if offset in (0, 1) and offset not in results:
            results[offset] = data
        previous = register
        if offset == 0:
            assert data & reg.MDIO_BUSY and data >> 16 == PHY_ID_VALUES[
                PHY_ID1 if register == PHY_ID2 else PHY_ID2], \
                f"read in the last busy cycle: 0x{data:08x}, expected busy and the previous data"
        elif offset == 1:
            assert not data & reg.MDIO_BUSY and data >> 16 == PHY_ID_VALUES[register], \
                f"read in the cycle after: 0x{data:08x}, expected busy clear and " \
                f"0x{PHY_ID_VALUES[register]:04x}"
        if offset >= 0:
            assert data & reg.MDIO_NO_TURNAROUND == 0, f"MDIO_STATUS 0x{data:08x}"
        assert data & reg.MDIO_BUSY or data >> 16 == PHY_ID_VALUES[register], \
            f"MDIO_STATUS 0x{data:08x}: busy clear with the previous data"
    assert set(results) == {0, 1}, f"reads in the last busy cycle and the one after: {results}"
    env.check()


async def watch_mdio_allowing(self, phy):
    """Env's MDIO watch, except that the violations a test expects on a port are let through."""
    while True:
        await phy.handle.mdio_errors.value_change
        count = int(phy.handle.mdio_errors.value) - self.mdio_errors_before[phy.index]
        allowed = getattr(self, "mdio_violations_allowed", [0] * 4)[phy.index]
        if count > allowed:
            raise TestbenchError(f"port {phy.index}: {count} MDIO violations seen by the PHY "
                                 f"model, {allowed} expected")


@cocotb.test()
async def test_core_reset_during_mdio_frame(dut):
    """A core reset after 50 MDC rises of a write frame. MDC must go low and MDIO be released
    from the reset on, and the repeated command must write the register.

    The PHY model counts two violations that belong to the cut frame and are expected here. MDC
    high for less than 160 ns is one when the reset came within 160 ns of a rise, and the model,
    which is still inside the cut frame, takes the first 14 bits of the repeated preamble as its
    rest and then counts 18 ones instead of 32 (after 50 rises). That leftover frame is a write of the model's
    own register, which the repeated command then writes again."""
    original = Env._watch_mdio
    Env._watch_mdio = watch_mdio_allowing
    try:
        env = await bring_up(dut, timeout_us=1000)
    finally:
        Env._watch_mdio = original
    probe = hooks(dut)
    phy = env.phys[0]
    address = value(phy.handle.phy_address)
    first_data, cut_data = 0x1111, 0x2A5C
    cut_after = 50

    def command(data):
        return reg.mdio_command(0, address, PHY_ADVERTISE, False, data)

    async def frame_done(finishes):
        await env.wait_until(lambda: value(probe.mdio_finishes) > finishes, 40,
                             "the end of the frame", step_us=0.5)

    finishes = value(probe.mdio_finishes)
    await env.host.write(reg.MDIO_COMMAND, command(first_data))
    await frame_done(finishes)

    # cut the next frame
    errors_before = value(phy.handle.mdio_errors)
    frames_before = value(phy.handle.mdio_frames)
    rises_before = value(phy.handle.mdc_rises)
    await env.host.write(reg.MDIO_COMMAND, command(cut_data))
    while value(phy.handle.mdc_rises) - rises_before < cut_after:
        await phy.handle.mdc_rises.value_change
    edges = []

    async def watch_mdc():
        while True:
            await probe.mdc_out.value_change
            edges.append((now_ps(), value(probe.mdc_out) & 1))

    # the count is checked exactly once the pulse width is known
    env.mdio_violations_allowed = [1, 0, 0, 0]
    watch = cocotb.start_soon(watch_mdc())
    edges.append((now_ps(), 1))
    reset = cocotb.start_soon(env.reset_domain("core"))
    await edge_within(RisingEdge(dut.core_rst_seen), 1, "the core reset")
    reset_ps = now_ps()
    await Timer(1, unit="ns")
    assert value(probe.mdc_out) & 1 == 0 and value(probe.mdio_oe_n) & 1 == 1, \
        f"at the reset: MDC {value(probe.mdc_out) & 1}, MDIO enable low " \
        f"{1 - (value(probe.mdio_oe_n) & 1)}"
    watch.cancel()
    rise_ps = max(time for time, level in edges if level == 1 and time <= reset_ps)
    fall_ps = min(time for time, level in edges if level == 0 and time >= rise_ps)
    high_ps = fall_ps - rise_ps
    await reset
    await edge_within(FallingEdge(dut.core_rst_seen), 10, "the end of the core reset")
    rises = value(phy.handle.mdc_rises) - rises_before
    assert 48 <= rises < 64, f"{rises} MDC rises before the reset took effect"
    env.forget_peers()
    await Timer(2, unit="us")
    env.host.resync()
    await env.host.sync()
    assert value(probe.mdc_out) & 1 == 0 and value(probe.mdio_oe_n) & 1 == 1, \
        "MDC or MDIO driven after the reset"
    status = await env.host.read(reg.MDIO_STATUS)
    assert status & reg.MDIO_BUSY == 0, f"MDIO_STATUS 0x{status:08x} after the core reset"

    # the violations that the cut frame gives in the PHY model
    cut_pulse = 1 if high_ps < MDC_HIGH_MIN_PS else 0
    cut_count = value(phy.handle.mdio_errors) - errors_before
    dut._log.info(f"reset after {rises} MDC rises, MDC high for {high_ps} ps at the cut, "
                  f"{cut_count} violations counted")
    assert cut_count == cut_pulse, \
        f"{cut_count} violations at the cut, {cut_pulse} expected for MDC high {high_ps} ps"
    env.mdio_errors_before[0] += cut_count
    preamble_short = 1
    env.mdio_violations_allowed = [preamble_short, 0, 0, 0]

    # the PC repeats the command
    # The frame is awaited without env.check, which would fail on the expected violation.
    errors_before = value(phy.handle.mdio_errors)
    finishes = value(probe.mdio_finishes)
    await env.host.write(reg.MDIO_COMMAND, command(cut_data))
    for _ in range(80):
        if value(probe.mdio_finishes) > finishes:
            break
        await Timer(0.5, unit="us")
    count = value(phy.handle.mdio_errors) - errors_before
    frames = value(phy.handle.mdio_frames) - frames_before
    dut._log.info(f"{count} violations and {frames} frames in the model after the repeat")
    assert value(probe.mdio_finishes) > finishes, "the repeated frame did not end"
    assert count == preamble_short, \
        f"{count} violations after the repeat, expected {preamble_short} for the short preamble"
    assert frames == 2, f"{frames} frames counted, expected the leftover and the repeat"
    env.mdio_errors_before[0] += count
    env.mdio_violations_allowed = [0, 0, 0, 0]

    # the register holds the repeated write, and a read frame is clean
    finishes = value(probe.mdio_finishes)
    await env.host.write(reg.MDIO_COMMAND, reg.mdio_command(0, address, PHY_ADVERTISE, True))
    await frame_done(finishes)
    status = await env.host.read(reg.MDIO_STATUS)
    assert status >> 16 == cut_data, f"MDIO_STATUS 0x{status:08x}, register 4 not rewritten"
    env.check()


# reset button and PLL lock

class ResetWatch:
    """Start and end of each domain reset, in time and in core cycles."""

    NAMES = ("core", "clk125", "usb", "rxc0", "rxc1", "rxc2", "rxc3")

    def __init__(self, dut):
        self.dut = dut
        self.spans = {}
        self.tasks = [cocotb.start_soon(self._watch(name)) for name in self.NAMES]

    async def _watch(self, name):
        handle = getattr(self.dut, f"{name}_rst_seen")
        await RisingEdge(handle)
        start = (now_ps(), value(hooks(self.dut).core_cycle))
        await FallingEdge(handle)
        self.spans[name] = (start, (now_ps(), value(hooks(self.dut).core_cycle)))

    def stop(self):
        for task in self.tasks:
            task.cancel()


async def sdram_initialized(env, before, timeout_us):
    await env.wait_until(
        lambda: all(sdram.initializations() > count for sdram, count in zip(env.sdrams, before)),
        timeout_us, "both SDRAMs initialized again", step_us=5)


@cocotb.test()
async def test_reset_button_hold(dut):
    """A press of 25 ns resets every domain for at least 64 core cycles, and the power-on reset,
    the PHY resets and the SDRAM controllers' own reset stay released."""
    env = await bring_up(dut)
    probe = hooks(dut)
    inits = [sdram.initializations() for sdram in env.sdrams]
    watch = ResetWatch(dut)
    power_on_seen = []

    async def watch_power_on():
        await RisingEdge(probe.power_on_reset)
        power_on_seen.append(now_ps())

    power_on_task = cocotb.start_soon(watch_power_on())
    await RisingEdge(dut.core_clock_seen)
    await Timer(5, unit="ns")
    dut.reset_button_n.value = 0
    await Timer(25, unit="ns")
    dut.reset_button_n.value = 1

    await Timer(5, unit="us")
    watch.stop()
    power_on_task.cancel()
    assert set(watch.spans) == set(ResetWatch.NAMES), \
        f"resets seen: {sorted(watch.spans)}, expected every domain"
    for name, ((start_ps, start_cycle), (end_ps, end_cycle)) in watch.spans.items():
        dut._log.info(f"{name} reset: {end_cycle - start_cycle} core cycles, "
                      f"{(end_ps - start_ps) / 1000:.0f} ns")
        assert end_ps - start_ps >= 64 * CORE_PS, \
            f"{name} reset held {(end_ps - start_ps) / 1000:.0f} ns, less than 64 core cycles"
    core = watch.spans["core"]
    assert core[1][1] - core[0][1] >= 64, f"core reset held {core[1][1] - core[0][1]} cycles"
    assert not power_on_seen, "the button asserted the power-on reset"
    assert value(probe.phy_reset_n) == 0xF, "the button reset a PHY"

    # the board comes back without a power-on reset, and the SDRAMs were not initialized again
    await env.run_for(100)
    assert [sdram.initializations() for sdram in env.sdrams] == inits, \
        "the button initialized an SDRAM again"
    env.forget_peers()
    env = await bring_up(dut)
    await env.peers[(0, 0)].read(0, MTU)
    await env.wait_idle()


BUTTON_HOLD_US = 150
BUTTON_PRESSES = 4
BLOCK = 512


async def sdram_differences(env, pages):
    """Host blocks of the given pages whose SDRAM words differ from the bytes loaded."""
    differing = []
    for page in sorted(pages):
        for address in range(page * PAGE, (page + 1) * PAGE, BLOCK):
            channel, index = env.sdram_index(address)
            words = await env.sdrams[channel].dump(index, index + BLOCK // 4 - 1)
            stored = b"".join(word.to_bytes(4, "little") for word in words)
            if stored != env.memory.read(address, BLOCK):
                differing.append(address)
    return differing


async def button_traffic(env, press):
    """READs of 8 to 16 KB on every port, at offsets of their own for each press."""
    lengths = (2 * MTU, 3 * MTU + 100, 4 * MTU, 2 * MTU + 1000)
    for port in ALL_PORTS:
        peer = env.peers[(port, 0)]
        for index in range(3):
            length = lengths[(port + index + press) % len(lengths)]
            await peer.read(press * 0x2_0000 + index * 5 * MTU + 0x1003 * (port & 1), length)


@cocotb.test()
async def test_reset_button_mid_traffic(dut):
    """Four presses of 150 us while READs run on every port, each followed by the bring-up
    again. The SDRAM model checks tRAS max and the refresh requirement throughout, CKE low
    included, every host page loaded before the first press still holds its bytes in the SDRAM
    arrays after the last, and READs of them return every byte."""
    env = await bring_up(dut, ports=ALL_PORTS)
    await button_traffic(env, 0)
    loaded = set(env.loaded_pages)
    for press in range(BUTTON_PRESSES):
        if press:
            await button_traffic(env, press)
        env.tolerate_cut_frames()
        await env.run_for(20 + 7 * press)
        starts = [sdram.initializations() for sdram in env.sdrams]
        dut.reset_button_n.value = 0
        # no check during the press, so that every violation of it is counted first
        await Timer(BUTTON_HOLD_US, unit="us")
        dut.reset_button_n.value = 1
        await Timer(50, unit="us")
        env.check()
        counts = [sdram.initializations() - start for sdram, start in zip(env.sdrams, starts)]
        dut._log.info(f"press {press + 1}: SDRAM initializations {counts}")
        # what a press asks of the PC: a sync, then the bridges and every QP set up again
        env.forget_peers()
        await set_up(env, ports=ALL_PORTS)
    mark_board_dirty()

    differing = await sdram_differences(env, loaded)
    if differing:
        listed = ", ".join(f"0x{address:08x}" for address in differing[:8])
        raise TestbenchError(f"{len(differing)} host blocks loaded before the first press changed "
                             f"in the SDRAM arrays: {listed}")
    await button_traffic(env, 0)
    await env.wait_idle(timeout_us=3000)


async def lose_lock(dut, env, ports, mid_traffic):
    """Loss of PLL lock asserts the power-on reset and every domain reset, which end 2,047 core
    cycles after lock returns. The board then starts as from power-on."""
    env.tolerate_cut_frames()
    probe = hooks(dut)
    if mid_traffic:
        for port in ports:
            await env.peers[(port, 0)].read(0x1003, 3 * MTU)
        await env.run_for(20)
    inits = [sdram.initializations() for sdram in env.sdrams]

    probe.pll_reset.value = 1
    await Timer(3, unit="us")
    assert value(probe.pll_locked) == 0, "LOCK still high"
    held = {name: value(getattr(dut, f"{name}_rst_seen")) for name in ResetWatch.NAMES}
    assert all(held.values()), f"domain resets during loss of lock: {held}"
    assert value(probe.power_on_reset) == 1, "no power-on reset during loss of lock"
    assert value(probe.phy_reset_n) == 0, "PHY resets not asserted during loss of lock"

    probe.pll_reset.value = 0
    await edge_within(RisingEdge(probe.pll_locked), 10, "lock after the PLL reset")
    lock_cycle = value(probe.core_cycle)
    await edge_within(FallingEdge(dut.core_rst_seen), 100, "core reset release after lock")
    release_ps = now_ps()
    release_cycles = value(probe.core_cycle) - lock_cycle
    dut._log.info(f"core reset released {release_cycles} core cycles after lock")
    assert 2047 <= release_cycles <= 2047 + 6, \
        f"core reset released {release_cycles} core cycles after lock, expected 2,047 and the " \
        f"synchronizers"
    await Timer(1, unit="us")
    assert value(probe.phy_reset_n) == 0xF, "PHY resets still asserted"
    assert value(probe.power_on_reset) == 0, "power-on reset still asserted"

    # SDRAM cold start with its 200 us wait, then traffic again
    await sdram_initialized(env, inits, 1000)
    env.forget_peers()
    env.host.resync()
    await env.host.sync()
    cycles = await env.host.read(reg.CYCLE_LO)
    elapsed = (now_ps() - release_ps) // CORE_PS
    assert elapsed - 500 < cycles <= elapsed, \
        f"CYCLE_LO {cycles}, {elapsed} core cycles after the power-on reset ended"
    env = await bring_up(dut, ports=ports)
    for port in ports:
        await env.peers[(port, 0)].read(0x1003, 3 * MTU)
    await env.wait_idle()
    mark_board_dirty()


@cocotb.test()
async def test_pll_lock_loss(dut):
    """Lock lost while the board is idle, so every SDRAM bank is closed."""
    env = await bring_up(dut, ports=(0, 1))
    await env.peers[(0, 0)].read(0, MTU)
    await env.wait_idle()
    await env.run_for(10)
    await lose_lock(dut, env, (0, 1), mid_traffic=False)


@cocotb.test()
async def test_pll_lock_loss_mid_traffic(dut):
    """Lock lost while READs run on two ports. A bank left open when the clocks stop stays open
    through the 200 us power-up wait, and the SDRAM model fails the test on tRAS max."""
    env = await bring_up(dut, ports=(0, 1))
    await lose_lock(dut, env, (0, 1), mid_traffic=True)


# register bus late answers

@cocotb.test()
async def test_late_answers(dut):
    """No unit of rdma_top answers after the bus timeout in use, so the bench holds the operation
    units of engines 0 and 1, through which their QP registers answer, and the register bus must
    treat the late answers as the interface description says."""
    env = await bring_up(dut, ports=(0, 1))
    probe = hooks(dut)
    state0 = reg.qp(0, 0, "QP_STATE")
    rkey0 = reg.qp(0, 0, "QP_RKEY")
    length0 = reg.qp(0, 0, "QP_MR_LENGTH")
    rkey1 = reg.qp(1, 0, "QP_RKEY")
    rkey0_spare = reg.qp(0, 3, "QP_RKEY")

    def offset(engine):
        return lane(probe.engine_ready_cycle, engine, 64) - lane(probe.engine_valid_cycle, engine, 64)

    def valids(engine):
        return lane(probe.engine_valids, engine, 32)

    async def delayed_read(address, delay):
        probe.engine_delay.value = delay
        result = await read_status(env, address)
        probe.engine_delay.value = 0
        await Timer(1, unit="us")
        return result

    # the answer's own latency, then an answer in cycle 256 and one in cycle 257
    status, data = await delayed_read(rkey0, 100)
    assert (status, data) == (hp.STATUS_OK, 0x1234), (status, data)
    latency = offset(0) - 100
    status, data = await delayed_read(state0, BUS_TIMEOUT - 1 - latency)
    assert offset(0) == BUS_TIMEOUT - 1, f"answer {offset(0)} cycles after the access"
    assert (status, data) == (hp.STATUS_OK, reg.QP_READY), \
        f"answer in cycle {BUS_TIMEOUT}: status {status}, data {data}"
    status, data = await delayed_read(state0, BUS_TIMEOUT - latency)
    assert offset(0) == BUS_TIMEOUT, f"answer {offset(0)} cycles after the access"
    assert status == hp.STATUS_BUS_ERROR, f"answer in cycle {BUS_TIMEOUT + 1}: status {status}"
    status, data = await read_status(env, length0)
    assert (status, data) == (hp.STATUS_OK, 1 << 20), \
        f"read after a late answer: status {status}, data {data}"

    # an access to a unit that owes an answer waits for it, then is sent
    probe.engine_hold.value = 0b01
    status, _ = await read_status(env, state0)
    assert status == hp.STATUS_BUS_ERROR, f"held engine answered, status {status}"
    sent = valids(0)
    waiting = cocotb.start_soon(read_status(env, rkey0))
    await Timer(3, unit="us")
    assert valids(0) == sent, "an access was sent to a unit that owes an answer"
    probe.engine_hold.value = 0
    status, data = await waiting
    assert (status, data) == (hp.STATUS_OK, 0x1234), \
        f"access that waited for the late answer: status {status}, data {data}"
    assert valids(0) == sent + 1

    # without the late answer the waiting access fails unsent
    probe.engine_hold.value = 0b01
    status, _ = await read_status(env, state0)
    assert status == hp.STATUS_BUS_ERROR
    sent = valids(0)
    status, _ = await read_status(env, rkey0)
    assert status == hp.STATUS_BUS_ERROR and valids(0) == sent, \
        f"access to a unit that never answered: status {status}, {valids(0) - sent} sent"
    probe.engine_hold.value = 0
    await Timer(1, unit="us")
    status, data = await read_status(env, length0)
    assert (status, data) == (hp.STATUS_OK, 1 << 20), (status, data)

    # a late answer during an access to another unit does not complete it
    probe.engine_hold.value = 0b11
    status, _ = await read_status(env, state0)
    assert status == hp.STATUS_BUS_ERROR
    sent = valids(1)
    other = cocotb.start_soon(read_status(env, rkey1))
    await env.wait_until(lambda: valids(1) > sent, 20, "the access to engine 1", step_us=0.1)
    probe.engine_hold.value = 0b10
    await Timer(1, unit="us")
    late = lane(probe.engine_ready_cycle, 0, 64)
    assert late > lane(probe.engine_valid_cycle, 1, 64), "engine 0 did not answer late"
    assert not other.done(), "the late answer completed the access to engine 1"
    probe.engine_hold.value = 0
    status, data = await other
    assert (status, data) == (hp.STATUS_OK, 0x1234), \
        f"access across a late answer: status {status}, data {data}"
    assert lane(probe.engine_ready_cycle, 1, 64) > late

    # a write that timed out takes effect when the unit answers late
    probe.engine_hold.value = 0b01
    status = await write_status(env, rkey0_spare, 0xCAFE_0001)
    assert status == hp.STATUS_BUS_ERROR, f"held write: status {status}"
    probe.engine_hold.value = 0
    assert await env.host.read(rkey0_spare) == 0xCAFE_0001, "the late write did not take effect"

    # unmapped windows answer at once with an error
    for address in (0x0030_0000, reg.port(3, "RX_FRAMES") + 0x1000, 0x0014_0000):
        status, data = await read_status(env, address)
        assert status == hp.STATUS_BUS_ERROR, f"read of unmapped 0x{address:08x}: status {status}"
    env.check()


@cocotb.test()
async def test_register_access_first_cycle_after_core_reset(dut):
    """Register accesses in the first cycles after a core reset ends, one per reset: QP_CTRL of a
    QP of each engine, which the engine answers only after its reset walk, an engine-wide
    register, the global ID and a per-QP write. Each must complete within the bus limit with its
    value and an OK status.

    The bench first puts each access on the bus in the first cycle after the reset. The host port
    cannot send one that early, because it runs nothing before a sync, so each access is then sent
    again from the host port right behind a sync pushed during the reset. It must reach the bus
    inside the walk, and only the per-QP accesses may wait for the walk's end.
    """
    env = await bring_up(dut)
    probe = hooks(dut)
    written = reg.qp(3, 11, "QP_RKEY")
    cases = [(f"QP_CTRL of engine {engine} QP {qp}", engine, True, reg.qp(engine, qp, "QP_CTRL"),
              False, QP_CTRL_RESET) for engine, qp in ((0, 0), (1, 5), (2, 10), (3, 15))]
    cases += [("TIMEOUT_US of engine 2", 2, False, reg.engine(2, "TIMEOUT_US"), False, 1000),
              ("ID", 0, False, reg.ID, False, reg.ID_VALUE),
              ("QP_RKEY of engine 3 QP 11", 3, True, written, True, 0xC0DE_0311)]
    env.tolerate_cut_frames()
    env.forget_peers()

    for what, _, _, address, write, expected in cases:
        count = arm_access(dut, address, write=write, data=expected if write else 0)
        await env.reset_domain("core")
        status, data, sent, answered = await access_result(dut, count, 50, what)
        last_reset = value(probe.last_reset_cycle)
        dut._log.info(f"{what}: {'write' if write else 'read'} on the bus in cycle {sent}, "
                      f"the reset last seen in cycle {last_reset}, answered {answered - sent} "
                      f"cycles later with status {status} and data 0x{data:08x}")
        assert value(probe.access_sent_reset) == 0 and sent == last_reset + 1, \
            f"{what}: sent in cycle {sent}, not the first after the reset (last seen in " \
            f"{last_reset})"
        assert status == hp.STATUS_OK, \
            f"{what}: error status {answered - sent} cycles after the access reached the bus"
        if not write:
            assert data == expected, f"{what}: 0x{data:08x}, expected 0x{expected:08x}"

    env.host.resync()
    await env.host.sync()
    rkey = await env.host.read(written)
    assert rkey == 0xC0DE_0311, f"QP_RKEY 0x{rkey:08x} after a write in the first cycle"

    # the same accesses from the host port, as early as it takes them
    for what, engine, per_qp, address, write, expected in cases:
        if write:
            expected += 1
            access = (hp.OP_WRITE, {"address": address, "data": expected})
        else:
            access = (hp.OP_READ, {"address": address})
        reset = cocotb.start_soon(env.reset_domain("core"))
        await edge_within(RisingEdge(dut.core_rst_seen), 1, "the core reset")
        env.host.resync()
        (sync_status, _), (status, fields) = await env.host.transact([(hp.OP_SYNC, {}), access])
        await reset

        # A reply that did not wait for the walk comes before the walk's last cycle is known.
        await Timer(10, unit="us")
        released = value(probe.last_reset_cycle) + 1
        sent, answered = value(probe.bus_valid_cycle), value(probe.bus_ready_cycle)
        walk_end = lane(probe.walk_last_cycle, engine, 64)
        dut._log.info(f"{what}: from the host port on the bus {sent - released + 1} cycles "
                      f"into the reset walk of {walk_end - released + 1}, answered "
                      f"{answered - sent} cycles later with status {status}")
        assert sync_status == hp.STATUS_OK, f"{what}: sync answered with status {sync_status}"
        assert status == hp.STATUS_OK, f"{what}: status {status} from the host port"
        assert walk_end - released + 1 >= 256, \
            f"engine {engine}: reset walk of {walk_end - released + 1} cycles"
        assert released <= sent <= walk_end, \
            f"{what}: on the bus in cycle {sent}, outside the walk from {released} to {walk_end}"
        if per_qp:
            assert answered > walk_end, \
                f"{what}: answered in cycle {answered}, before the walk ended in {walk_end}"
        else:
            assert answered <= walk_end, \
                f"{what}: answered in cycle {answered}, after the walk ended in {walk_end}"
        if not write:
            data = int.from_bytes(fields, "big")
            assert data == expected, f"{what}: 0x{data:08x} from the host port, expected " \
                                     f"0x{expected:08x}"

    rkey = await env.host.read(written)
    assert rkey == 0xC0DE_0312, f"QP_RKEY 0x{rkey:08x} after a write from the host port"


# trace capture

ENTRY_REGISTERS = (reg.TRACE_DATA0, reg.TRACE_DATA1, reg.TRACE_DATA2)


async def entries_by_command(env, first, count, block=128):
    entries = []
    for start in range(first, first + count, block):
        entries += await env.host.trace(start, min(block, first + count - start))
    return entries


class TraceInput:
    """Every event that the trace unit takes, with its cycle stamp, and every arming write."""

    def __init__(self, dut):
        self.dut = dut
        self.taken = []
        self.arms = []
        self.running = True
        self.task = cocotb.start_soon(self._sample())

    async def _sample(self):
        probe = hooks(self.dut)
        while self.running:
            await FallingEdge(self.dut.core_clock_seen)
            cycle = value(probe.trace_cycle)
            if value(probe.trace_arm):
                self.arms.append((cycle, value(probe.engine_queued)))
            taken = value(probe.trace_valid) & value(probe.trace_ready)
            if taken:
                events = value(probe.trace_events)
                for engine in range(4):
                    if taken >> engine & 1:
                        event = (events >> (22 * engine)) & ((1 << 22) - 1)
                        self.taken.append((cycle, engine, event))

    def stop(self):
        self.running = False
        self.task.cancel()


@cocotb.test()
async def test_trace_arm_with_engine_queue(dut):
    """Arming writes during traffic on four ports until one comes while an engine's own queue
    holds events. Those events reach the trace unit after the arm and are captured with the
    cycle in which it takes them, and the capture is exactly what the trace unit took after the
    arming cycle."""
    env = await bring_up(dut, ports=ALL_PORTS, qps=(0, 1))
    await env.host.write_many([(reg.TRACE_TRIGGER, TRACE_NEVER), (reg.TRACE_PRETRIGGER, 0)])
    await zero_length_reads(env, ALL_PORTS, (0, 1), 60)
    await env.run_for(10)

    monitor = TraceInput(dut)
    arm = None
    for attempt in range(60):
        await env.host.write(reg.TRACE_CTRL, 1)
        await Timer(1, unit="us")
        assert monitor.arms, "the arming write was not seen"
        if monitor.arms[-1][1]:
            arm = monitor.arms[-1]
            break
    assert arm is not None, f"no arm in {len(monitor.arms)} came while an engine queue held events"
    await Timer(4, unit="us")
    await env.host.write(reg.TRACE_CTRL, 4)
    monitor.stop()
    assert monitor.arms[-1] == arm, "another arm came after the chosen one"

    status = await env.host.read(reg.TRACE_STATUS)
    stored = (status >> 3) & 0x1FFF
    dropped = status >> 16
    entries = await entries_by_command(env, 0, stored)
    arm_cycle, queued = arm
    after = sorted(event for event in monitor.taken if event[0] > arm_cycle)
    expected = [cycle << 24 | engine << 22 | event for cycle, engine, event in after]
    dut._log.info(f"arm {len(monitor.arms)} at cycle {arm_cycle} with engine queues "
                  f"{queued:04b} holding events, {stored} entries stored, {len(after)} taken")
    assert dropped == 0, f"TRACE_STATUS 0x{status:08x}, events dropped after the arm"
    assert 0 < stored <= len(expected), f"{stored} entries for {len(expected)} events taken"
    assert entries == expected[:stored], \
        "capture differs from the events taken after the arm: " + ", ".join(
            f"{index}: {found:#x} for {want:#x}" for index, (found, want)
            in enumerate(zip(entries, expected)) if found != want)
    for engine in range(4):
        if not queued >> engine & 1:
            continue
        first = next((item for item in after if item[1] == engine), None)
        assert first is not None, f"engine {engine} held events at the arm but none came after"
        entry = first[0] << 24 | engine << 22 | first[2]
        assert entry in entries, f"engine {engine}: its queued event {entry:#x} was not captured"
    await env.wait_idle(timeout_us=3000)


@cocotb.test()
async def test_trace_stamp_upper_bits(dut):
    """The core cycle count is moved on to 2,048 cycles before bit 40 sets, as after 6.1 hours
    of running, and a capture across that moment returns stamps with TRACE_DATA2 at 0 and then
    at 1, through the registers and the trace command alike."""
    env = await bring_up(dut)
    probe = hooks(dut)
    jump = (1 << 40) - 2048
    probe.cycle_jump_value.value = jump
    probe.cycle_jump.value = 1
    await Timer(1, unit="us")
    assert value(probe.cycle_jump) == 0, "the cycle count was not moved"
    low = await env.host.read(reg.CYCLE_LO)
    high = await env.host.read(reg.CYCLE_HI)
    count = high << 32 | low
    assert jump < count < jump + 2048, f"cycle count 0x{count:012x} after the move"

    await env.host.write_many([(reg.TRACE_TRIGGER, TRACE_NEVER), (reg.TRACE_PRETRIGGER, 0),
                               (reg.TRACE_CTRL, 1)])
    peer = env.peers[(0, 0)]
    for index in range(8):
        await peer.read(index * MTU, 1024)
    await env.wait_idle()
    await env.run_for(60)
    for index in range(8, 16):
        await peer.read(index * MTU, 1024)
    await env.wait_idle()
    await env.host.write(reg.TRACE_CTRL, 4)

    status = await env.host.read(reg.TRACE_STATUS)
    stored = (status >> 3) & 0x1FFF
    entries = await entries_by_command(env, 0, stored)
    stamps = [entry >> 24 for entry in entries]
    assert stamps == sorted(stamps), "stamps out of order"
    assert all(jump < stamp < jump + 300_000 for stamp in stamps), \
        f"stamps from 0x{stamps[0]:012x} to 0x{stamps[-1]:012x}"
    tops = [entry >> 64 for entry in entries]
    assert 0 in tops and 1 in tops, f"TRACE_DATA2 values {sorted(set(tops))}"

    for index in (tops.index(1) - 1, tops.index(1), stored - 1):
        await env.host.write(reg.TRACE_READ_INDEX, index)
        words = await env.host.read_many(ENTRY_REGISTERS)
        assert words[0] | words[1] << 32 | words[2] << 64 == entries[index], \
            f"entry {index} differs between the registers and the trace command"
        assert words[2] == entries[index] >> 64, f"TRACE_DATA2 0x{words[2]:x}"
    await env.host.read(reg.CYCLE_LO)
    high = await env.host.read(reg.CYCLE_HI)
    assert high == 0x100, f"CYCLE_HI 0x{high:x} after bit 40 set"
