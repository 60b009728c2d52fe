"""Register addresses as the testbench uses them, taken from the lab package's register table."""

from esino_lab import registers as table

# global and trace windows, one constant per register
globals().update({name: table.address(name)
                  for name in table.names("global") + table.names("trace")})

ID_VALUE = table.ID_VALUE
VERSION_VALUE = table.VERSION

MDIO_BUSY = table.register("MDIO_STATUS").field("busy").mask
MDIO_NO_TURNAROUND = table.register("MDIO_STATUS").field("no_turnaround").mask

SPLIT_CODES = {64: 0, 128: 1, 256: 2}


def mdio_command(port: int, phy: int, register: int, read: bool, data: int = 0) -> int:
    return table.encode("MDIO_COMMAND", register=register & 0x1F, phy=phy & 0x1F,
                        port=port & 3, read=int(read), data=data & 0xFFFF)


def bridge(channel: int, name: str) -> int:
    return table.address(f"BRIDGE_{'AB'[channel]}_{name}")


def port(index: int, name: str) -> int:
    return table.address(name, port=index)


def peer(index: int, qp: int, name: str) -> int:
    return table.address(name, port=index, qp=qp)


def qp(engine: int, index: int, name: str) -> int:
    return table.address(name, port=engine, qp=index)


def engine(index: int, name: str) -> int:
    return table.address(name, port=index)


QP_DISABLED, QP_READY, QP_ERROR, QP_WAITING_FOR_LINK = 0, 1, 2, 3
QP_STATE_NAMES = {"disabled": QP_DISABLED, "ready": QP_READY, "error": QP_ERROR,
                  "waiting": QP_WAITING_FOR_LINK}

QP_CTRL_STANDARD = table.register("QP_CTRL").field("mode").mask
RESTART_VALID = table.register("QP_RESTART").field("valid").mask


def qp_ctrl(enable: bool, window: int, clear_error: bool = False, standard: bool = False) -> int:
    return table.encode("QP_CTRL", enable=int(enable), mode=int(standard),
                        window=window & 0x7F, clear_error=int(clear_error))
