"""Bench around resp_engine: parser, packetizer, host, register bus and the checker."""

import os
import random
from collections import deque
from dataclasses import dataclass, field

import cocotb
from cocotb.clock import Clock
from cocotb.triggers import FallingEdge, ReadOnly, Timer

from checker import Checker, Mismatch
from refmodel import frames as fr
from refmodel.host import BLOCK, CPL_ERROR, CPL_FAILED, CPL_OK, Bridge, HostRequest, Memory
from refmodel.responder import (EV_ACK_DROPPED, EV_ACK_RECEIVED, EV_DUPLICATE, EV_FETCHED,
                                EV_LINK_CHANGE, EV_NAK_RECEIVED, EV_QP_ERROR, EV_REPLAY,
                                EV_REQ_ACCEPTED, EV_REQ_NAKED, EV_RESP_SENT, EV_TIMEOUT)

ENGINE = 2
CLOCK_NS = 20

# engine window
QP_CTRL, QP_INIT_PSN, QP_RKEY, QP_VA_LO, QP_VA_HI = 0x00, 0x04, 0x08, 0x0C, 0x10
QP_MR_LENGTH, QP_HOST_BASE, QP_STATE, QP_EPOCH = 0x14, 0x18, 0x20, 0x34
QP_REGISTERS = {
    "QP_STATE": 0x20, "QP_EXPECTED_PSN": 0x24, "QP_ACKED_PSN": 0x28, "QP_NEXT_PSN": 0x2C,
    "QP_HIGHEST_PSN": 0x30, "QP_MSN": 0x38, "QP_TRANSMIT_PSN": 0x3C, "QP_DUPLICATES": 0x40,
    "QP_ACKS_DROPPED": 0x44, "QP_NAKS_SENT": 0x48, "QP_TIMEOUTS": 0x4C, "QP_RESPONSES": 0x50,
    "QP_RESTART": 0x58,
}
QP_MODE_STANDARD = 1 << 1
ENGINE_CTRL, TIMEOUT_US, RETRY_LIMIT, ENGINE_STATUS = 0xF000, 0xF004, 0xF008, 0xF00C
STALE_COMPLETIONS, FAILED_COMPLETIONS = 0xF010, 0xF014


def qp_register(qp, offset):
    return 0x100 * qp + offset


# packed formats of rdma_pkg, most significant field first

def fields(layout, value):
    out = {}
    for name, width in reversed(layout):
        out[name] = value & ((1 << width) - 1)
        value >>= width
    return out


def pack(layout, values):
    value = 0
    for name, width in layout:
        value = (value << width) | (values.get(name, 0) & ((1 << width) - 1))
    return value


RX_EVENT = [("is_ack", 1), ("qp", 4), ("psn", 24), ("va", 64), ("rkey", 32), ("dma_len", 32),
            ("syndrome", 8), ("msn", 24)]
TX_DESC = [("qp", 4), ("opcode", 8), ("psn", 24), ("syndrome", 8), ("msn", 24),
           ("has_payload", 1), ("slot", 3), ("start", 12), ("length", 13)]
HOST_REQ = [("tag", 9), ("gen", 1), ("write", 1), ("addr", 32), ("len", 10), ("wdata", 64),
            ("wbe", 8)]
HOST_CPL = [("tag", 9), ("gen", 1), ("offset", 6), ("last", 1), ("status", 2), ("be", 8),
            ("data", 64)]
TRACE = [("code", 4), ("qp", 4), ("info", 14)]


class Unchecked:
    """Takes the checker's place while a test judges the outcome by itself."""

    def stimulus(self, *arguments, **options):
        pass

    def decision(self, *arguments, **options):
        pass

    def send(self, *arguments):
        return None


UNCHECKED = Unchecked()


class BenchError(AssertionError):
    """A port rule broken by the engine, or a wrong result."""


@dataclass
class HostRead:
    tag: int
    gen: int
    address: int
    length: int
    ready: int
    beats: deque = field(default_factory=deque)


@dataclass
class Frame:
    desc: dict
    payload: bytes
    words: list = field(default_factory=list)
    count: int = 0


class Host:
    """The crossbar and both bridges as one engine sees them."""

    def __init__(self, bench, memory):
        self.bench = bench
        self.memory = memory
        self.rng = bench.rng
        self.split = 256
        self.latency = (0, 0)
        self.order = "arrival"
        self.lockstep = False
        self.fail = None
        self.extra_latency = None
        self.reads = {}
        self.arrivals = [deque(), deque()]
        self.streams = [deque(), deque()]

    def accept(self, request, cycle):
        address, length, tag = request["addr"], request["len"], request["tag"] & 0x3F
        status = self.fail(address, length) if self.fail else None
        delay = self.rng.randint(*self.latency)
        if self.extra_latency is not None:
            delay += self.extra_latency(address, length)
        read = HostRead(tag, request["gen"], address, length, cycle + delay)
        if status == CPL_FAILED:
            keep = self.rng.randint(0, 2)
            beats = self._beats(address, length, read.gen, request["tag"])[:keep]
            beats = [beat for beat in beats if not beat["last"]]
            beats.append(dict(tag=request["tag"], gen=read.gen, offset=0, last=1,
                              status=CPL_FAILED, be=0, data=0))
            read.beats.append(beats)
        else:
            for chunk in self._chunks(address, length, read.gen, status or CPL_OK, request["tag"]):
                read.beats.append(chunk)
        self.reads[tag] = read
        self.arrivals[(address >> 9) & 1].append(read)

    def _chunks(self, address, length, gen, status, tag):
        bridge = Bridge(self.memory, split=self.split)
        chunks = []
        try:
            pieces = bridge._split(HostRequest(tag, address, length, gen))
        except ValueError:
            pieces = []
        for piece in pieces:
            beats = []
            for tag_, gen_, offset, last, _, enables, data in piece.beats():
                beats.append(dict(tag=tag_, gen=gen_, offset=offset, last=int(last),
                                  status=status, be=enables,
                                  data=0 if status == CPL_ERROR else data))
            chunks.append(beats)
        return chunks

    def _beats(self, address, length, gen, tag):
        return [beat for chunk in self._chunks(address, length, gen, CPL_OK, tag)
                for beat in chunk]

    def next_beat(self, channel, cycle, hold):
        """The beat to present on a channel this cycle, or None."""
        stream = self.streams[channel]
        if not stream:
            ready = [read for read in self.arrivals[channel] if read.ready <= cycle and read.beats]
            if not ready:
                return None
            read = ready[0] if self.order == "arrival" else self.rng.choice(ready)
            if hold and read.beats[0][0]["status"] != CPL_OK:
                return None
            stream.extend(read.beats.popleft())
            if not read.beats:
                self.arrivals[channel].remove(read)
        return stream[0]

    def delivered(self, channel, beat):
        self.streams[channel].popleft()
        if beat["last"]:
            self.reads.pop(beat["tag"] & 0x3F, None)

    def fail_outstanding(self, channel):
        """A bridge reset: every outstanding read of the channel ends with one CPL_FAILED beat,
        and whatever the bridge still held is lost."""
        self.streams[channel].clear()
        self.arrivals[channel].clear()
        for tag, read in sorted(self.reads.items()):
            if (read.address >> 9) & 1 != channel:
                continue
            failed = HostRead(tag, read.gen, read.address, read.length, 0)
            failed.beats.append([dict(tag=(ENGINE << 6) | tag, gen=read.gen, offset=0, last=1,
                                      status=CPL_FAILED, be=0, data=0)])
            self.arrivals[channel].append(failed)
        return len(self.arrivals[channel])

    def busy(self):
        return bool(self.reads) or any(self.streams)

    def drop_all(self):
        self.reads.clear()
        self.arrivals = [deque(), deque()]
        self.streams = [deque(), deque()]


def payload_of(frame):
    """The payload bytes that the packetizer read for a frame."""
    data = b"".join(word.to_bytes(4, "little") for word in frame.words)
    offset = frame.desc["start"] & 3
    return data[offset:offset + frame.desc["length"]]


class Packetizer:
    """Takes descriptors, reads the slot through the 2-cycle port and pulses done."""

    def __init__(self, bench):
        self.bench = bench
        self.rng = bench.rng
        self.ready_chance = 1.0
        self.read_chance = 1.0
        self.gap = (2, 6)
        self.done_delay = (1, 1)
        self.frame = None
        self.wait = 0
        self.addresses = deque()
        self.returns = deque([None, None])
        self.done_at = None
        self.last = None

    def idle(self):
        return self.frame is None and self.wait == 0 and self.done_at is None

    def start(self, desc, payload):
        frame = Frame(desc, payload)
        self.last = frame
        self.wait = self.rng.randint(*self.gap)
        if desc["has_payload"] and desc["length"]:
            self.frame = frame
            first = desc["start"] >> 2
            count = ((desc["start"] & 3) + desc["length"] + 3) >> 2
            self.addresses = deque((first + index) & 0x3FF for index in range(count))
            frame.count = count

    def drive(self, hold):
        """Read enable, slot and address for this cycle."""
        if self.wait:
            self.wait -= 1
            return None
        if self.frame is None or not self.addresses:
            return None
        if self.rng.random() >= self.read_chance:
            return None
        return self.frame.desc["slot"], self.addresses.popleft()

    def desc_ready(self, hold):
        return self.idle() and not hold and self.rng.random() < self.ready_chance

    def check(self, frame):
        if frame.payload is None:
            return
        payload = payload_of(frame)
        if payload != frame.payload:
            index = next(i for i in range(len(payload)) if payload[i] != frame.payload[i])
            raise BenchError(f"QP {frame.desc['qp']} PSN {frame.desc['psn']} slot "
                             f"{frame.desc['slot']}: payload byte {index} is "
                             f"0x{payload[index]:02x}, expected 0x{frame.payload[index]:02x}")


class Bench:
    def __init__(self, dut, seed=1, tick_period=200, quiet=12, quiet_after=48):
        self.dut = dut
        self.seed = seed
        self.rng = random.Random(seed)
        self.memory = Memory()
        self.host = Host(self, self.memory)
        self.packetizer = Packetizer(self)
        self.checker = Checker(ENGINE)
        self.cycle = 0
        self.events = deque()
        self.event = None
        self.registers = deque()
        self.register = None
        self.trace = []
        self.trace_start = 0
        self.descriptors = []
        self.requests = []
        self.errors = []
        self.tick_period = tick_period
        self.ticks_enabled = True
        self.tick_cycles = set()
        self.ticks = 0
        self.since_reset = 0
        self.first_cycle_ready = [None, None]
        self.accepted_events = []
        self.quiet = quiet
        self.quiet_after = quiet_after
        self.release_at = 0
        self.next_tick = tick_period
        self.hold = False
        self.last_interaction = 0
        self.link = 0
        self.gen = [0, 0]
        self.in_reset = False
        self.desc_seen = None
        self.request_seen = None
        self.pending_link = None
        self.pending_gen = None
        self.reset_request = 0
        self.rst_value = 0
        self.handles = {}
        self.written = {}
        self.loop_task = None
        self.on_descriptor = None
        self.on_frame = None
        self.on_done = None
        self.register_cycles = []
        self.on_cycle = None
        self.checks_done = 0
        self.checking = True
        self.waiters = []
        self.after_tick = False
        self.request_ready_chance = 1.0
        self.journal = deque(maxlen=20000) if os.environ.get("ENGINE_TEST_TRACE") else None
        self.pairs_same_slot = 0

    # signal access

    def _handle(self, name):
        handle = self.handles.get(name)
        if handle is None:
            handle = self.handles[name] = getattr(self.dut, name)
        return handle

    def put(self, name, value):
        if self.written.get(name) != value:
            self._handle(name).value = value
            self.written[name] = value

    def get(self, name):
        return int(self._handle(name).value)

    # start and reset

    async def start(self, link=True):
        # A test resumes in the read-only phase of a cycle, where nothing may be written.
        await Timer(1, unit="ns")
        self.clock = Clock(self.dut.clk, CLOCK_NS, unit="ns")
        self.clock.start()
        for name in ("tick_us", "event_valid", "desc_ready", "done_valid", "done_slot",
                     "rob_read_enable", "rob_read_slot", "rob_read_address", "request_ready",
                     "completion_a_valid", "completion_b_valid", "reg_valid", "reg_write",
                     "reg_address", "reg_write_data", "event_data", "completion_a",
                     "completion_b", "host_gen", "link_up"):
            self.put(name, 0)
        self.put("trace_ready", 1)
        self.put("rst", 1)
        self.rst_value = 1
        self.in_reset = True
        await Timer(3 * CLOCK_NS, unit="ns")
        await FallingEdge(self.dut.clk)
        self.loop_task = cocotb.start_soon(self._loop())
        self.reset_request = 2
        await self.wait_cycles(4)
        await self.engine_write(ENGINE_CTRL, 1)
        if link:
            await self.set_link(True)

    def stop(self):
        if self.loop_task is not None:
            self.loop_task.cancel()
            self.loop_task = None
        self.clock.stop()

    async def reset(self, cycles=4):
        """Engine reset. The crossbar toggles both generation bits and forgets every tag."""
        self.reset_request = cycles
        await self.wait_cycles(cycles + 1)

    def _enter_reset(self):
        self.in_reset = True
        self.host.drop_all()
        self.packetizer.frame = None
        self.packetizer.addresses.clear()
        self.packetizer.wait = 0
        self.packetizer.done_at = None
        self.desc_seen = self.request_seen = None
        self.gen = [self.gen[0] ^ 1, self.gen[1] ^ 1]
        self.checker = Checker(ENGINE)
        self.trace_start = len(self.trace)
        self.checker.model.gen = list(self.gen)
        self.checker.model.port_link = bool(self.link)

    # stimuli for tests

    async def wait_cycles(self, count):
        target = self.cycle + count
        await self.wait_until(lambda: self.cycle >= target, limit=count + 2,
                              message=f"{count} cycles")

    async def wait_until(self, condition, limit=200000, message="condition"):
        """Sleep until the bench loop finds the condition true, checked once a cycle."""
        self._raise()
        if condition():
            return
        waiter = [condition, cocotb.triggers.Event(), self.cycle + limit, False]
        self.waiters.append(waiter)
        await waiter[1].wait()
        self._raise()
        if waiter[3]:
            self.dump()
            raise BenchError(f"timed out waiting for {message}")

    def _wake(self):
        if not self.waiters:
            return
        keep = []
        for waiter in self.waiters:
            condition, event, deadline, _ = waiter
            if self.errors or condition():
                event.set()
            elif self.cycle >= deadline:
                waiter[3] = True
                event.set()
            else:
                keep.append(waiter)
        self.waiters = keep

    def _raise(self):
        if self.errors:
            raise self.errors[0]

    def send_request(self, qp, psn, va, length, rkey, at=0):
        self.events.append(dict(is_ack=0, qp=qp, psn=psn & fr.PSN_MASK, va=va, rkey=rkey,
                                dma_len=length, at=at))

    def send_ack(self, qp, psn, syndrome=fr.SYNDROME_ACK, at=0):
        self.events.append(dict(is_ack=1, qp=qp, psn=psn & fr.PSN_MASK, syndrome=syndrome,
                                at=at))

    def send_nak(self, qp, psn, at=0):
        self.send_ack(qp, psn, fr.SYNDROME_NAK_SEQUENCE, at=at)

    async def bridge_reset(self, channel):
        """Fail the channel's outstanding reads as the crossbar does, then toggle its
        generation bit."""
        await self._quiet_turn()
        self.host.fail_outstanding(channel)
        await self.wait_until(lambda: not self.host.arrivals[channel]
                              and not self.host.streams[channel], message="the failed tags")
        self.pending_gen = channel
        await self.wait_cycles(2)

    async def set_link(self, up):
        await self._quiet_turn()
        self.pending_link = int(up)
        await self.wait_cycles(2)

    async def engine_write(self, address, data):
        return await self._access(address, True, data)

    async def engine_read(self, address):
        value, error = await self._access(address, False, 0)
        if error:
            raise BenchError(f"register read 0x{address:04x} answered with an error")
        return value

    async def _access(self, address, write, data):
        if write:
            await self._quiet_turn()
        done = cocotb.triggers.Event()
        access = dict(address=address, write=write, data=data, done=done, result=None)
        self.registers.append(access)
        await self.wait_until(done.is_set, limit=1000, message=f"register 0x{address:04x}")
        return access["result"]

    async def _quiet_turn(self):
        await self.wait_until(lambda: not self.hold, message="end of the tick hold")

    async def configure_qp(self, qp, init_psn=0, window=32, rkey=0x1234, va=0x10000000,
                           mr_length=1 << 24, host_base=0x100000, enable=True, standard=False):
        mode = QP_MODE_STANDARD if standard else 0
        await self.engine_write(qp_register(qp, QP_CTRL), (window << 8) | mode)
        await self.engine_write(qp_register(qp, QP_INIT_PSN), init_psn)
        await self.engine_write(qp_register(qp, QP_RKEY), rkey)
        await self.engine_write(qp_register(qp, QP_VA_LO), va & 0xFFFFFFFF)
        await self.engine_write(qp_register(qp, QP_VA_HI), va >> 32)
        await self.engine_write(qp_register(qp, QP_MR_LENGTH), mr_length)
        await self.engine_write(qp_register(qp, QP_HOST_BASE), host_base)
        if enable:
            await self.engine_write(qp_register(qp, QP_CTRL), (window << 8) | mode | 1)

    # the bench loop

    async def _loop(self):
        # The inputs are driven at the falling edge and the outputs read once they settle, so
        # every transfer of the next rising edge is known here. They reach the checker in the
        # engine's same-cycle order: completions, parser event, tick, descriptor, host reads.
        try:
            while True:
                await FallingEdge(self.dut.clk)
                self.cycle += 1
                self._drive()
                await ReadOnly()
                self._sample()
                self._wake()
        except (Mismatch, BenchError, AssertionError) as failure:
            self.errors.append(failure)
            self._wake()
            self.dump()
        except Exception as failure:
            self.errors.append(BenchError(f"bench loop failed: {failure!r}"))
            self._wake()
            raise

    def note(self, text):
        if self.journal is not None:
            self.journal.append(f"{self.cycle:7d} {text}")

    def dump(self):
        if self.journal is None:
            return
        path = os.environ.get("ENGINE_TEST_TRACE", "engine_trace.log")
        with open(path, "w") as out:
            out.write("\n".join(list(self.journal)) + "\n")
            for cycle, code, qp, info in self.trace:
                out.write(f"trace {cycle} code {code} qp {qp} info {info}\n")
            model = self.checker.model
            for qp in model.qps:
                if qp.state:
                    registers = {name: model.register(qp.index, name) for name in QP_REGISTERS}
                    out.write(f"model QP {qp.index} {registers} records "
                              f"{list(qp.records)} seq {qp.sequence_nak} fatal {qp.fatal_nak} "
                              f"deadline {qp.deadline}\n")
            out.write(f"model ticks {model.ticks} order {list(model.order)} slots "
                      f"{[(slot.qp, slot.psn, slot.busy, slot.stale, slot.ready) for slot in model.slots]}\n")
            for line in model.history.view()[-60:]:
                out.write(f"model event {line}\n")

    def _drive(self):
        cycle = self.cycle

        # reset
        if self.reset_request:
            if not self.in_reset:
                self._enter_reset()
            self.put("rst", 1)
            self.rst_value = 1
            self.reset_request -= 1
        elif self.rst_value:
            self.put("rst", 0)
            self.rst_value = 0
            self.in_reset = False

        # tick hold around every tick, so that timer starts never race a tick
        self.tick_now = cycle in self.tick_cycles
        if self.tick_now:
            self.tick_cycles.discard(cycle)
        elif self.ticks_enabled and cycle >= self.next_tick and not self.in_reset:
            if not self.hold:
                self.hold = True
            elif cycle - self.next_tick > 4 * self.quiet_after:
                # A send that would start a timer kept the tick away for too long (a test
                # holding the packetizer, for example), so this tick is left out.
                self.next_tick = cycle + self.tick_period
                self.hold = False
            elif (cycle - self.last_interaction > self.quiet and self.event is None
                  and not self._waiting_send_starts_timer()):
                self.tick_now = True
                self.next_tick = cycle + self.tick_period
                self.release_at = cycle + self.quiet_after
        elif self.hold and cycle >= self.release_at and cycle < self.next_tick:
            self.hold = False
        self.put("tick_us", int(self.tick_now))
        self.after_tick = self.hold and self.next_tick > cycle

        # link and generation bits
        self.link_now = None
        if self.pending_link is not None:
            self.link_now = self.pending_link
            self.link = self.pending_link
            self.pending_link = None
        self.put("link_up", self.link)
        self.gen_now = None
        if self.pending_gen is not None:
            self.gen_now = self.pending_gen
            self.gen[self.pending_gen] ^= 1
            self.pending_gen = None
        self.put("host_gen", self.gen[0] | (self.gen[1] << 1))

        # parser event
        if (self.event is None and self.events and not self.hold
                and self.events[0].get("at", 0) <= cycle):
            self.event = self.events.popleft()
        self.put("event_valid", int(self.event is not None))
        if self.event is not None:
            self.put("event_data", pack(RX_EVENT, self.event))

        # register bus
        self.register_now = None
        if self.register is None and self.registers and not self.in_reset:
            self.register = self.registers.popleft()
            self.register_now = self.register
        if self.register_now is not None:
            self.register_cycles.append((cycle, self.since_reset))
            self.put("reg_valid", 1)
            self.put("reg_write", int(self.register_now["write"]))
            self.put("reg_address", self.register_now["address"])
            self.put("reg_write_data", self.register_now["data"])
        else:
            self.put("reg_valid", 0)

        # packetizer
        self.desc_ready_now = self.packetizer.desc_ready(self.after_tick)
        self.put("desc_ready", int(self.desc_ready_now))
        read = self.packetizer.drive(self.hold)
        self.read_now = read
        self.put("rob_read_enable", int(read is not None))
        if read is not None:
            self.put("rob_read_slot", read[0])
            self.put("rob_read_address", read[1])
        packetizer = self.packetizer
        self.done_now = None
        if packetizer.done_at is not None and cycle >= packetizer.done_at:
            self.done_now = packetizer.done_frame.desc["slot"]
            packetizer.done_at = None
        self.put("done_valid", int(self.done_now is not None))
        if self.done_now is not None:
            self.put("done_slot", self.done_now)

        # host side
        self.request_ready_now = (not self.after_tick
                                  and self.rng.random() < self.request_ready_chance)
        self.put("request_ready", int(self.request_ready_now))
        self.beats_now = [None, None]
        if not self.in_reset and not self.after_tick:
            for channel in (0, 1):
                self.beats_now[channel] = self.host.next_beat(channel, cycle, self.hold)
            if self.host.lockstep:
                for channel in (0, 1):
                    if self.beats_now[channel] is None and self.host.arrivals[channel]:
                        self.beats_now = [None, None]
        for channel, name in ((0, "completion_a"), (1, "completion_b")):
            beat = self.beats_now[channel]
            self.put(name + "_valid", int(beat is not None))
            if beat is not None:
                self.put(name, pack(HOST_CPL, beat))

        if self.on_cycle is not None:
            self.on_cycle(self)

    def _waiting_send_starts_timer(self):
        """A descriptor that waits for the packetizer and will start its QP's timer.

        No tick is given while one waits or the next slot to send would start a timer, because
        the engine starts the timer when it presents the descriptor (or a cycle or two before)
        rather than when the packetizer takes it.
        """
        if not self.checking:
            return False
        model = self.checker.model
        if self.desc_seen is not None:
            qp = model.qps[fields(TX_DESC, self.desc_seen[1])["qp"]]
            if qp.highest_sent == qp.acked_psn and not qp.standard:
                return True
        head = next((model.slots[index] for index in model.order
                     if not model.slots[index].stale), None)
        if head is None or not head.ready or not model.link_up:
            return False
        qp = model.qps[head.qp]
        return qp.state == 1 and qp.highest_sent == qp.acked_psn and not qp.standard

    def _sample(self):
        cycle = self.cycle
        checker = self.checker if self.checking else UNCHECKED
        get = self.get

        if self.in_reset:
            self.since_reset = 0
            for name in ("event_ready", "desc_valid", "request_valid", "completion_a_ready",
                         "completion_b_ready", "trace_valid", "reg_ready"):
                if get(name):
                    raise BenchError(f"{name} high during reset (cycle {cycle})")
            return

        # completions
        if self.beats_now[0] is not None and self.beats_now[1] is not None and self.checking:
            model = self.checker.model
            slots = [model.tags.get(model.tag_of.get(beat["tag"] & 0x3F), (None,))[0]
                     for beat in self.beats_now]
            if slots[0] is not None and slots[0] == slots[1]:
                self.pairs_same_slot += 1
        self.since_reset += 1
        for channel, name in ((0, "completion_a"), (1, "completion_b")):
            ready = get(name + "_ready")
            if self.since_reset == 1:
                self.first_cycle_ready[channel] = ready
            elif not ready:
                raise BenchError(f"{name}_ready low out of reset (cycle {cycle})")
            beat = self.beats_now[channel]
            if beat is None:
                continue
            self.host.delivered(channel, beat)
            self.note(f"beat {'AB'[channel]} tag {beat['tag'] & 63} offset {beat['offset']} "
                      f"last {beat['last']} status {beat['status']}")
            if beat["status"] != CPL_OK:
                self.last_interaction = cycle
            checker.stimulus(cycle, "completion", beat["tag"] & 0x3F, beat["offset"],
                             bool(beat["last"]), beat["status"], beat["be"], beat["data"],
                             snapshot=beat["status"] != CPL_OK)

        # parser event
        if self.event is not None and get("event_ready"):
            event = self.event
            self.event = None
            self.last_interaction = cycle
            self.accepted_events.append((cycle, event))
            self.note(f"event {event}")
            if event["is_ack"]:
                checker.stimulus(cycle, "acknowledge", event["qp"], event["psn"],
                                 event["syndrome"])
            else:
                checker.stimulus(cycle, "request", event["qp"], event["psn"], event["va"],
                                 event["rkey"], event["dma_len"])

        # register bus
        if self.register_now is not None and self.register_now["write"]:
            self.last_interaction = cycle
            checker.stimulus(cycle, "write_register", self.register_now["address"],
                             self.register_now["data"])
        if self.register is not None and get("reg_ready"):
            self.register["result"] = (get("reg_read_data"), bool(get("reg_error")))
            self.register["done"].set()
            self.register = None

        # generation bit
        if self.gen_now is not None:
            checker.stimulus(cycle, "set_generation", list(self.gen))

        # link
        if self.link_now is not None:
            self.last_interaction = cycle
            checker.stimulus(cycle, "set_usable", bool(self.link_now), None)

        # done pulse
        if self.done_now is not None:
            self.note(f"done slot {self.done_now}")
            if self.on_done is not None:
                self.on_done(self, self.done_now)
            checker.stimulus(cycle, "done", self.done_now, snapshot=False)

        # tick
        if self.tick_now:
            self.ticks += 1
            self.note(f"tick {self.ticks}")
            checker.stimulus(cycle, "advance_tick")

        # trace
        if get("trace_valid"):
            entry = fields(TRACE, get("trace_data"))
            if not 1 <= entry["code"] <= 13:
                raise BenchError(f"trace event with code {entry['code']}")
            self.trace.append((cycle, entry["code"], entry["qp"], entry["info"]))
            self.note(f"trace {entry}")
            if entry["code"] == EV_TIMEOUT:
                checker.stimulus(cycle, "timeout", entry["qp"], entry["info"], snapshot=False)
            elif entry["code"] == EV_FETCHED:
                checker.decision(cycle, cycle - 16, "fetched", entry["qp"], entry["info"])

        # descriptor
        if get("desc_valid"):
            value = get("desc")
            if self.desc_seen is None:
                self.desc_seen = (cycle, value)
            elif self.desc_seen[1] != value:
                raise BenchError(f"descriptor changed while waiting (cycle {cycle})")
            if self.desc_ready_now:
                desc = fields(TX_DESC, value)
                presented = self.desc_seen[0]
                self.note(f"desc presented {presented} {desc}")
                self.desc_seen = None
                self.last_interaction = cycle
                payload = checker.send(cycle, presented, desc)
                self.descriptors.append((cycle, desc))
                self.packetizer.start(desc, payload)
                if self.on_frame is not None and self.packetizer.frame is None:
                    self.on_frame(self, self.packetizer.last)
                if self.on_descriptor is not None:
                    self.on_descriptor(self, desc)
        elif self.desc_seen is not None:
            raise BenchError(f"desc_valid dropped before the descriptor was taken (cycle {cycle})")

        # reorder-buffer read data, two cycles after the enable
        packetizer = self.packetizer
        packetizer.returns.append(self.read_now)
        returned = packetizer.returns.popleft()
        if returned is not None and packetizer.frame is not None:
            frame = packetizer.frame
            frame.words.append(get("rob_read_data"))
            if len(frame.words) == frame.count:
                packetizer.check(frame)
                self.checks_done += 1
                packetizer.frame = None
                if self.on_frame is not None:
                    self.on_frame(self, frame)
        if self.read_now is not None and not packetizer.addresses and packetizer.frame is not None:
            if packetizer.done_at is None:
                packetizer.done_at = cycle + self.rng.randint(*packetizer.done_delay)
                packetizer.done_frame = packetizer.frame

        # host reads
        if get("request_valid"):
            value = get("request")
            if self.request_seen is None:
                self.request_seen = (cycle, value)
            elif self.request_seen[1] != value:
                raise BenchError(f"host request changed while waiting (cycle {cycle})")
            if self.request_ready_now:
                request = fields(HOST_REQ, value)
                presented = self.request_seen[0]
                self.note(f"read tag {request['tag'] & 63} addr 0x{request['addr']:x} "
                          f"len {request['len']} gen {request['gen']}")
                self.request_seen = None
                self._check_request(request)
                self.requests.append((cycle, request))
                checker.decision(cycle, presented, "fetch_read", request["tag"] & 0x3F,
                                 request["addr"], request["len"], request["gen"],
                                 snapshot=not self.checker.model.reads)
                self.host.accept(request, cycle)
        elif self.request_seen is not None:
            raise BenchError(f"request_valid dropped before the request was taken (cycle {cycle})")

    def _check_request(self, request):
        address, length = request["addr"], request["len"]
        if request["tag"] >> 6 != ENGINE:
            raise BenchError(f"request tag 0x{request['tag']:02x} does not name engine {ENGINE}")
        if request["write"]:
            raise BenchError("the engine issued a host write")
        if not 1 <= length <= BLOCK or address // BLOCK != (address + length - 1) // BLOCK:
            raise BenchError(f"host read 0x{address:x} + {length} is not inside one 512-byte "
                             f"block")
        if (request["tag"] & 0x3F) in self.host.reads:
            raise BenchError(f"tag {request['tag'] & 0x3F} reused while outstanding")

    # checks for tests

    def busy(self):
        return (self.event is not None or bool(self.events) or self.host.busy()
                or not self.packetizer.idle() or self.packetizer.done_at is not None
                or self.desc_seen is not None or self.request_seen is not None
                or bool(self.registers) or self.register is not None)

    async def settle(self, quiet_cycles=200, limit=400000):
        """Wait until the engine and the bench have been idle for quiet_cycles."""
        idle = [0]

        def quiet():
            moving = self.busy() or self.desc_seen is not None or self.request_seen is not None
            idle[0] = 0 if moving else idle[0] + 1
            return idle[0] >= quiet_cycles

        await self.wait_until(quiet, limit=limit, message="the engine to settle")

    async def compare_registers(self, qps):
        model = self.checker.model
        wrong = []
        for qp in qps:
            expected = {name: model.register(qp, name) for name in QP_REGISTERS}
            for name, offset in QP_REGISTERS.items():
                value = await self.engine_read(qp_register(qp, offset))
                if name != "QP_STATE":
                    value &= 0xFFFFFFFF if name.startswith("QP_") and name[3:] in (
                        "DUPLICATES", "ACKS_DROPPED", "NAKS_SENT", "TIMEOUTS",
                        "RESPONSES", "RESTART") else fr.PSN_MASK
                else:
                    value &= 0x703
                if value != expected[name]:
                    wrong.append(f"QP {qp} {name} = {value}, model {expected[name]}")
        status = await self.engine_read(ENGINE_STATUS)
        if status & 0xF != model.free_slots():
            wrong.append(f"ENGINE_STATUS free slots {status & 0xF}, model {model.free_slots()}")
        if (status >> 4) & 0x7F != len(model.free_tags):
            wrong.append(f"ENGINE_STATUS free tags {(status >> 4) & 0x7F}, model "
                         f"{len(model.free_tags)}")
        if (status >> 16) & 1 != int(model.link_up):
            wrong.append(f"ENGINE_STATUS link {(status >> 16) & 1}, model {int(model.link_up)}")
        stale = await self.engine_read(STALE_COMPLETIONS)
        failed = await self.engine_read(FAILED_COMPLETIONS)
        expected = model.counters["STALE_COMPLETIONS"]
        low, high = expected - model.stale_slack[0], expected + model.stale_slack[1]
        if not low <= stale <= high:
            wrong.append(f"STALE_COMPLETIONS {stale}, model {expected} (beats racing a replay "
                         f"allow {low} to {high})")
        if failed != model.counters["FAILED_COMPLETIONS"]:
            wrong.append(f"FAILED_COMPLETIONS {failed}, model "
                         f"{model.counters['FAILED_COMPLETIONS']}")
        if wrong:
            raise BenchError("registers differ from the rules:\n  " + "\n  ".join(wrong))

    def compare_trace(self):
        """Per QP and event code, the engine's trace must list the PSNs that the rules give."""
        checked = (EV_REQ_ACCEPTED, EV_REQ_NAKED, EV_FETCHED, EV_RESP_SENT, EV_ACK_RECEIVED,
                   EV_NAK_RECEIVED, EV_REPLAY, EV_LINK_CHANGE, EV_DUPLICATE, EV_ACK_DROPPED)
        engine, model = {}, {}
        for _, code, qp, info in self.trace[self.trace_start:]:
            if code in checked:
                engine.setdefault((code, qp), []).append(info)
        for code, qp, info in self.checker.model.history.view():
            if code in checked:
                model.setdefault((code, qp), []).append(info)
        wrong = [f"code {code} QP {qp}: engine {engine.get((code, qp), [])[:12]}, rules "
                 f"{model.get((code, qp), [])[:12]}" for code, qp in sorted(set(engine) | set(model))
                 if engine.get((code, qp), []) != model.get((code, qp), [])]
        errors = sum(1 for _, code, _, _ in self.trace[self.trace_start:] if code == EV_QP_ERROR)
        model_errors = sum(1 for code, _, _ in self.checker.model.history.view()
                           if code == EV_QP_ERROR)
        if errors != model_errors:
            wrong.append(f"EV_QP_ERROR {errors} times, rules {model_errors}")
        if wrong:
            raise BenchError("trace differs from the rules:\n  " + "\n  ".join(wrong))

    def idle_check(self):
        """After settling, the model must agree that nothing is left to do."""
        model = self.checker.model
        model._run()
        if model.order and model.slots[model.order[0]].ready and model.link_up:
            slot = model.slots[model.order[0]]
            raise BenchError(f"engine idle while QP {slot.qp} PSN {slot.psn} is ready to send")
        due = [qp.index for qp in model.qps if qp.state == 1 and qp.nak_at_transmit()]
        if due and model.link_up:
            raise BenchError(f"engine idle while QPs {due} have a NAK due")
        if model.free_slots():
            for qp in model.qps:
                reads = model._fetch_candidate(qp)
                if reads is not None and len(reads) <= len(model.free_tags):
                    raise BenchError(f"engine idle while QP {qp.index} could fetch PSN "
                                     f"{qp.next_psn}")
