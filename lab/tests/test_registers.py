import itertools
from pathlib import Path

import pytest

from esino_lab import doccheck
from esino_lab import registers as table

INTERFACE = Path(__file__).resolve().parents[2] / "doc" / "interface.rst"


def test_addresses_by_name():
    assert table.address("QP_CTRL", port=1, qp=5) == 0x0011_0500
    assert table.address("TRACE_STATUS") == 0x0020_000C
    assert table.address("UDP_SOURCE", port=2, qp=3) == 0x0001_2800 + 0xC0 + 0x10
    assert table.address("TX_FRAMES", port=3) == 0x0001_3C00
    assert table.address("TIMEOUT_US", port=0) == 0x0010_F004
    assert table.address("BUILD_ID4") == 0x50
    assert table.locate(0x0011_0500) == ("QP_CTRL", 1, 5)


def test_unknown_name_raises_naming_it():
    with pytest.raises(KeyError, match="QP_CONTROL"):
        table.address("QP_CONTROL", port=0, qp=0)


@pytest.mark.parametrize("name, port, qp", [("QP_CTRL", 0, None), ("QP_CTRL", None, 0),
                                            ("QP_CTRL", 4, 0), ("QP_CTRL", 0, 16),
                                            ("SCRATCH", 0, None), ("PORT_IP", 0, 1)])
def test_missing_or_stray_indices(name, port, qp):
    with pytest.raises(ValueError):
        table.address(name, port=port, qp=qp)


def test_every_address_is_unique():
    addresses = [table.address(register.name, port, qp)
                 for register in table.REGISTERS.values()
                 for port in (range(table.PORTS) if table.WINDOWS[register.window].stride
                              else [None])
                 for qp in (range(table.QPS) if register.per_qp else [None])]
    assert len(addresses) == len(set(addresses))
    assert all(address % 4 == 0 for address in addresses)


def test_fields_fit_and_do_not_overlap():
    for register in table.REGISTERS.values():
        for first, second in itertools.combinations(register.fields, 2):
            assert not first.mask & second.mask, (register.name, first, second)
        for field in register.fields:
            assert 0 <= field.low <= field.high <= 31 and field.reset < (1 << field.width)


def test_field_helpers():
    value = table.encode("QP_CTRL", enable=1, mode=1, window=16)
    assert value == 0x1003
    assert table.decode("QP_CTRL", value) == {"enable": 1, "mode": 1, "window": 16,
                                              "clear_error": 0}
    assert table.extract("TRACE_STATUS", "stored", 4096 << 3) == 4096
    assert table.register("QP_CTRL").reset == 32 << 8
    with pytest.raises(ValueError):
        table.encode("QP_CTRL", window=128)
    with pytest.raises(KeyError, match="QP_CTRL has no field speed"):
        table.encode("QP_CTRL", speed=1)


# against the interface description

def test_table_equals_the_interface_description(capsys):
    status = doccheck.main([str(INTERFACE)])
    assert status == 0, capsys.readouterr().out


def planted(tmp_path, old, new, row=None):
    """A copy of the document with one edit, and the line of the table row it falls in."""
    text = INTERFACE.read_text()
    assert old in text, old
    copy = tmp_path / "interface.rst"
    copy.write_text(text.replace(old, new, 1))
    anchor = row or old
    return copy, text[:text.index(anchor)].count("\n") + 1


@pytest.mark.parametrize("old, new, row, message", [
    ("0x008    SCRATCH             RW", "0x00C    SCRATCH             RW", None,
     "SCRATCH at offset 0xc, the package has 0x8"),
    ("0x008    SCRATCH             RW", "0x008    SCRATCH             RO", None,
     "SCRATCH is RO, the package has RW"),
    ("[14:8] window in packets", "[15:8] window in packets", "0x00     QP_CTRL",
     "QP_CTRL has fields [31], [15:8], [1], [0], the package [31], [14:8], [1], [0]"),
    ("(reset 1000)", "(reset 100)", "0xF004   TIMEOUT_US",
     "TIMEOUT_US[15:0] resets to or reads 0x64, the package has 0x3e8"),
    ("0x3C     QP_TRANSMIT_PSN", "0x3C     QP_TRANSMIT_PSNS", None,
     "QP_TRANSMIT_PSNS is not in the package's register table"),
])
def test_planted_mismatch_is_reported_with_its_line(tmp_path, capsys, old, new, row, message):
    copy, line = planted(tmp_path, old, new, row)
    status = doccheck.main([str(copy)])
    output = capsys.readouterr().out
    assert status == 1
    assert f"line {line}: {message}" in output, output


def test_planted_missing_register(tmp_path, capsys):
    text = INTERFACE.read_text().split("\n")
    copy = tmp_path / "interface.rst"
    copy.write_text("\n".join(line for line in text if not line.startswith("0x4C     QP_TIMEOUTS")))
    assert doccheck.main([str(copy)]) == 1
    assert "QP_TIMEOUTS of the package's register table is missing" in capsys.readouterr().out


@pytest.mark.parametrize("old, new", [("0x008    SCRATCH", "0x0G8    SCRATCH"),
                                      ("0x008    SCRATCH             RW", "0x008    SCRATCH"
                                                                          "             RX")])
def test_unparsable_table_exits_2(tmp_path, capsys, old, new):
    copy, line = planted(tmp_path, old, new)
    assert doccheck.main([str(copy)]) == 2
    assert f":{line}: cannot parse" in capsys.readouterr().out


def test_missing_document_exits_2(tmp_path):
    assert doccheck.main([str(tmp_path / "none.rst")]) == 2
