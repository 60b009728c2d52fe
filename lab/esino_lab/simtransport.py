"""Transport to the USB chip model of the simulated top level (cocotb 2.0)."""

from cocotb.task import resume
from cocotb.triggers import First, Timer
from cocotb.utils import get_sim_time

from .transport import Transport


def _now_ps() -> int:
    return int(get_sim_time(unit="ps"))


class SimTransport(Transport):
    """Bytes through the testbench's UsbChip, with read's timeout in simulated time.

    The package's blocking code must run in a thread started with cocotb.task.bridge, for
    example::

        device = Device(HostPort(SimTransport(env.usb), timeout=200e-6))
        identity = await bridge(device.identify)()

    The testbench's own host port must resync() before it talks to the chip again, because the
    package's replies land in the same byte record.
    """

    def __init__(self, usb, poll_us: float = 2.0):
        self.usb = usb
        self.poll_ps = int(poll_us * 1e6)
        self.consumed = len(usb.received)
        self._write = resume(usb.write)
        self._read = resume(self._wait)

    def write(self, data: bytes) -> None:
        self._write(bytes(data))

    def read(self, timeout: float) -> bytes:
        return self._read(timeout)

    async def _wait(self, timeout: float) -> bytes:
        end = _now_ps() + int(timeout * 1e12)
        while True:
            self.usb.collect()
            if len(self.usb.received) > self.consumed:
                data = bytes(self.usb.received[self.consumed:])
                self.consumed = len(self.usb.received)
                return data
            left = end - _now_ps()
            if left <= 0:
                return b""
            self.usb.arrived.clear()
            await First(self.usb.arrived.wait(), Timer(min(left, self.poll_ps), unit="ps"))
