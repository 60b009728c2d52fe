"""Byte transports between the PC and the host port's USB FIFO."""

import time


class Transport:
    """Bytes to and from the USB chip."""

    def write(self, data: bytes) -> None:
        raise NotImplementedError

    def read(self, timeout: float) -> bytes:
        """Returns the bytes that have arrived, at least one, or b"" after timeout seconds."""
        raise NotImplementedError

    def close(self) -> None:
        pass

    def __enter__(self):
        return self

    def __exit__(self, *exception):
        self.close()


class Ft232hTransport(Transport):
    """An FT232H in synchronous FIFO mode, through pyftdi.

    The chip's EEPROM must select the 245 FIFO mode for channel A, which synchronous FIFO mode
    builds on.
    """

    READ_CHUNK = 4096

    def __init__(self, url: str = "ftdi://ftdi:232h/1"):
        try:
            from pyftdi.ftdi import Ftdi
        except ImportError as failure:
            raise RuntimeError("the FT232H transport needs pyftdi (pip install "
                               "'esino-lab[ft232h]')") from failure
        self.ftdi = Ftdi()
        self.ftdi.open_from_url(url)

        # The mode is reset first, as the chip's application note on this mode asks.
        self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.RESET)
        self.ftdi.set_bitmode(0xFF, Ftdi.BitMode.SYNCFF)
        self.ftdi.set_latency_timer(1)
        self.ftdi.set_flowctrl("hw")
        self.ftdi.purge_buffers()

    def write(self, data: bytes) -> None:
        written = self.ftdi.write_data(data)
        if written != len(data):
            raise IOError(f"FT232H took {written} of {len(data)} bytes")

    def read(self, timeout: float) -> bytes:
        end = time.monotonic() + timeout
        while True:
            data = self.ftdi.read_data(self.READ_CHUNK)
            if data or time.monotonic() >= end:
                return bytes(data)

    def close(self) -> None:
        self.ftdi.close()
