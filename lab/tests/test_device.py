import pytest

from esino_lab import cli
from esino_lab import device as dv
from esino_lab import protocol as hp
from esino_lab import registers as table
from esino_lab.device import ConnectionParameters, DeviceError, QpSettings, RefusedWrite

COMMIT = "0123456789abcdef0123456789abcdef01234567"


def settings(**changes):
    values = dict(mode="standard", window=16, initial_psn=0xFFFFF0, rkey=0x1234,
                  virtual_address=0x1000_0000_0000, length=1 << 20, host_base=0x10_0000,
                  peer_mac="02:00:00:00:01:01", peer_ip="10.0.1.100", peer_qpn=0x211)
    values.update(changes)
    return QpSettings(**values)


def qp_writes(chip):
    """The QP_CTRL values written and the resets seen, in order."""
    return [entry[4] if entry[0] == "write" else "reset" for entry in chip.log
            if entry[0] == "reset" or entry[1] == "QP_CTRL"]


def sent_nothing(transport, before):
    return transport.stream[before:] == b""


# identity, clocks, PHYs

def test_identify(board):
    device, chip, _, _ = board
    assert device.identify().commit is None
    chip.identity = (COMMIT, True, 1_700_000_000)
    identity = device.identify()
    assert (identity.commit, identity.modified, identity.build_time) == (COMMIT, True,
                                                                          1_700_000_000)
    assert identity.version == table.VERSION


def test_identify_refuses_another_image(board):
    device, chip, _, _ = board
    chip.values[("ID", None, None)] = 0x1234_5678
    with pytest.raises(DeviceError, match="not an esino-rdma image"):
        device.identify()


def test_clocks(board):
    device, chip, _, _ = board
    chip.link[2] = False
    clocks = device.clocks()
    assert clocks.pll_locked and clocks.rx_clock_present == (True, True, False, True)
    assert clocks.link_usable == (True, True, False, True)


def test_phy_delays_set_off_and_page_restored(board):
    device, chip, _, _ = board
    registers = chip.add_phy(1, 0x0A)
    registers[dv.PHY_PAGE_SELECT] = 0x0A42
    registers[dv.PHY_TX_DELAY_REGISTER] = 0x0109
    registers[dv.PHY_RX_DELAY_REGISTER] = 0x000C
    status = device.phy(1, 0x0A)
    assert (status.link, status.speed, status.tx_delay, status.rx_delay) == (True, 1000, False,
                                                                             False)
    assert registers[dv.PHY_TX_DELAY_REGISTER] == 0x0009
    assert registers[dv.PHY_RX_DELAY_REGISTER] == 0x0004
    assert registers[dv.PHY_PAGE_SELECT] == 0x0A42
    writes = [(register, data) for port, phy, register, read, data in chip.mdio_frames
              if not read]
    assert writes[0] == (dv.PHY_PAGE_SELECT, dv.PHY_RGMII_PAGE)


def test_phy_link_down_and_missing_phy(board):
    device, chip, _, _ = board
    chip.add_phy(0, 1)[1] &= ~0x0004
    assert not device.phy(0, 1, set_delays=False).link
    with pytest.raises(DeviceError, match="no PHY answers at MDIO address 7"):
        device.phy(0, 7)


# ports, engines and QPs

def test_port_and_engine_setup(board):
    device, chip, _, _ = board
    device.set_port(2, "02:00:00:00:00:02", "10.0.2.1", 0x001200)
    device.engine_setup(2, timeout_us=400, retry_limit=3)
    assert chip.value("PORT_MAC_HI", 2) == 0x0200 and chip.value("PORT_MAC_LO", 2) == 2
    assert chip.value("PORT_IP", 2) == 0x0A00_0201 and chip.value("TIMEOUT_US", 2) == 400
    assert chip.value("ENGINE_CTRL", 2) == 1


def test_qp_setup_in_both_modes(board):
    device, chip, _, _ = board
    device.qp_setup(1, 5, settings())
    state = device.qp_state(1, 5)
    assert (state["state"], state["mode"], state["window"]) == ("ready", "standard", 16)
    assert state["expected_psn"] == 0xFFFFF0 and state["acked_psn"] == 0xFFFFEF

    device.qp_setup(1, 5, settings(mode="acknowledging", window=64, initial_psn=7))
    state = device.qp_state(1, 5)
    assert (state["mode"], state["window"], state["next_psn"]) == ("acknowledging", 64, 7)
    assert chip.value("PEER_QPN", 1, 5) == 0x211 and chip.value("QP_HOST_BASE", 1, 5) == 0x10_0000

    # disable, mode with enable 0, the values, then enable, each time
    standard = table.encode("QP_CTRL", mode=1, window=16)
    acknowledging = table.encode("QP_CTRL", window=64)
    assert [value for value in qp_writes(chip) if value != "reset"] == [
        0, standard, standard | 1, 0, acknowledging, acknowledging | 1]


def test_refused_write_caught_by_reading_back(board):
    device, chip, _, _ = board
    chip.ignored.add("QP_RKEY")
    with pytest.raises(RefusedWrite, match=r"QP_RKEY \(port 1 QP 5\) reads 0x00000000 after a "
                                           r"write of 0x00001234") as failure:
        device.qp_setup(1, 5, settings())
    assert failure.value.register == "QP_RKEY"


def test_bus_error_names_the_register(board):
    device, _, _, _ = board
    command = table.encode("MDIO_COMMAND", register=1, phy=1, read=1)
    device.write_register("MDIO_COMMAND", command)
    with pytest.raises(hp.BusError, match="write of MDIO_COMMAND") as failure:
        device.write_register("MDIO_COMMAND", command)
    assert failure.value.register == "MDIO_COMMAND"


def test_register_by_name_reads_back(board):
    device, chip, _, _ = board
    device.write_register("SCRATCH", 0x7E7D_0001)
    assert device.read_register("SCRATCH") == 0x7E7D_0001
    device.write_register("BRIDGE_B_SEED", 0)
    chip.ignored.add("CNP_INTERVAL")
    with pytest.raises(RefusedWrite, match=r"CNP_INTERVAL \(port 3\)"):
        device.write_register("CNP_INTERVAL", 20, port=3)


# bad input: a clear error, and the device left as it was

@pytest.mark.parametrize("call, message", [
    (lambda device: device.write_register("QP_CONTROL", 1, port=0, qp=0), "QP_CONTROL"),
    (lambda device: device.write_register("TIMEOUT_US", 299, port=0), "below the engine's"),
    (lambda device: device.engine_setup(0, timeout_us=1), "below the engine's"),
    (lambda device: device.write_register("QP_STATE", 0, port=0, qp=0), "read-only"),
    (lambda device: device.qp_setup(0, 0, settings(window=0)), "QP window"),
    (lambda device: device.qp_setup(0, 16, settings()), "QP must be"),
    (lambda device: device.qp_setup(0, 0, settings(host_base=0x07F8_0000)),
     "past the end of host memory"),
    (lambda device: device.load(0x07FF_FC00, bytes(2048)), "past the end of host memory"),
    (lambda device: device.load(0x100, bytes(12)), "8-byte aligned"),
    (lambda device: device.read_memory(0x0800_0000, 8), "past the end of host memory"),
    (lambda device: device.trace_entries(4000, 100), "outside the buffer"),
    (lambda device: device.trace_arm("REQ_ACCEPTD"), "unknown trace event"),
    (lambda device: device.trace_arm(engine=4), "engine must be"),
    (lambda device: device.mdio_write(0, 32, 0, 0), "PHY address"),
])
def test_bad_input_sends_nothing(board, call, message):
    device, chip, _, transport = board
    before = len(transport.stream)
    with pytest.raises((DeviceError, KeyError, ValueError), match=message):
        call(device)
    assert sent_nothing(transport, before) and not chip.log


def test_qp_write_while_enabled_is_refused_before_writing(board):
    device, chip, _, _ = board
    device.qp_setup(0, 3, settings(mode="acknowledging"))
    writes = len(chip.log)
    with pytest.raises(DeviceError, match="QP_INIT_PSN .* is ignored while the QP is enabled"):
        device.write_register("QP_INIT_PSN", 5, port=0, qp=3)
    with pytest.raises(DeviceError, match="mode cannot change while the QP is enabled"):
        device.write_register("QP_CTRL", table.encode("QP_CTRL", enable=1, mode=1, window=32),
                              port=0, qp=3)
    assert len(chip.log) == writes
    assert device.qp_state(0, 3)["expected_psn"] == 0xFFFFF0


# host memory

def test_load_and_compare(board):
    device, _, target, _ = board
    data = bytes(range(256)) * 12 + bytes([0x7E, 0x7D] * 4)
    device.load_and_compare(0x1F8, data)
    assert target.memory[0x1F8:0x1F8 + len(data)] == data
    target.memory[0x400] ^= 0xFF
    target.memory[0x808] ^= 0x01
    with pytest.raises(dv.MemoryMismatch, match="2 of the 8-byte words") as failure:
        device.compare_memory(0x1F8, data)
    assert [address for address, _, _ in failure.value.differences] == [0x400, 0x808]


def test_memory_read_failure(board):
    device, _, target, _ = board
    target.failed_blocks.add(2)
    with pytest.raises(hp.ReadFailed, match="memory read of 256 bytes at 0x00000400"):
        device.read_memory(0x300, 0x200)


# trace

def test_trace_arm(board):
    device, chip, _, _ = board
    device.trace_arm("ACK_RECEIVED", engine=1, pretrigger=4095)
    trigger = table.decode("TRACE_TRIGGER", chip.value("TRACE_TRIGGER"))
    assert (trigger["code"], trigger["engine"], trigger["match_code"], trigger["match_engine"],
            trigger["match_qp"]) == (6, 1, 1, 1, 0)
    assert chip.value("TRACE_PRETRIGGER") == 4095 and chip.capture["armed"]


def test_trace_readout_stops_first_and_reads_the_stored_entries(board, monkeypatch, tmp_path):
    device, chip, _, transport = board
    written = {}
    monkeypatch.setattr(dv.tracefile, "write_trace",
                        lambda path, **fields: written.update(fields, path=path))
    device.trace_arm(pretrigger=16)
    chip.trace_entries = [(cycle << 24) | (5 << 18) | cycle for cycle in range(300)]
    chip.identity = (COMMIT, False, 0)
    before = len(transport.commands())
    assert device.trace_readout(str(tmp_path / "board.trace")) == 300

    commands = transport.commands()[before:]
    stop = (hp.OP_WRITE, table.address("TRACE_CTRL"))
    assert stop in commands
    traces = [field for opcode, field in commands if opcode == hp.OP_TRACE]
    assert commands.index(stop) < commands.index((hp.OP_TRACE, 0)) and traces == [0, 256]
    assert written["entries"] == chip.trace_entries and written["identity"] == COMMIT
    assert not table.decode("TRACE_STATUS", written["status"])["armed"]
    assert table.extract("TRACE_STATUS", "stored", written["status"]) == 300
    assert written["pretrigger"] == 16


def test_trace_readout_of_an_empty_capture(board, monkeypatch, tmp_path):
    device, _, _, transport = board
    written = {}
    monkeypatch.setattr(dv.tracefile, "write_trace",
                        lambda path, **fields: written.update(fields))
    assert device.trace_readout(str(tmp_path / "empty.trace")) == 0
    assert written["entries"] == [] and written["identity"] is None
    assert all(opcode != hp.OP_TRACE for opcode, _ in transport.commands())


# repeat after a reset or a lost reply

def test_core_reset_in_mid_setup_repeats_the_setup_whole(board):
    device, chip, _, transport = board
    device.host.sync()
    transport.reset_before = {transport.frames + 6}
    device.qp_setup(1, 5, settings())
    assert device.host.retries == 1

    # after the reset no queued write ran, and the setup started again from its first write
    after = chip.log[chip.log.index(("reset",)) + 1]
    assert after == ("write", "QP_CTRL", 1, 5, 0)
    assert device.qp_state(1, 5)["state"] == "ready"
    assert chip.value("QP_MR_LENGTH", 1, 5) == 1 << 20


def test_lost_reply_repeats_the_operation(board):
    device, chip, target, transport = board
    device.host.sync()
    transport.lost = {transport.replies + 9}
    device.qp_setup(2, 0, settings(mode="acknowledging"))
    assert device.host.retries == 1 and transport.waited > 0
    assert [value for value in qp_writes(chip)].count(0) == 2
    assert device.qp_state(2, 0)["state"] == "ready"


def test_power_on_needs_a_sync_first(board):
    device, _, _, transport = board
    assert device.read_register("ID") == table.ID_VALUE
    assert device.host.retries == 1
    assert transport.commands()[:3] == [(hp.OP_READ, 0), (hp.OP_SYNC, 0), (hp.OP_READ, 0)]


# requester settings

def test_connection_file(board, tmp_path):
    device, _, _, _ = board
    device.set_port(1, "02:00:00:00:00:01", "10.0.1.1", 0x001100)
    device.qp_setup(1, 5, settings())
    path = tmp_path / "qp5.conn"
    written = device.write_connection(str(path), 1, 5)
    text = path.read_text()
    assert "path_mtu 4096\n" in text and "max_outstanding_reads 8\n" in text
    assert "local_ack_timeout_exponent 9\n" in text and "local_ack_timeout_us 2097.152\n" in text
    assert "responder_qpn 0x1105\n" in text and "start_psn 0xfffff0\n" in text
    assert ConnectionParameters.read(str(path)) == written
    assert written.requester_mac == "02:00:00:00:01:01" and written.mode == "standard"


def test_local_ack_timeout_grows_with_the_round_trip():
    assert dv.local_ack_timeout_exponent() == 9
    assert dv.local_ack_timeout_exponent(748.0) == 9
    assert dv.local_ack_timeout_exponent(800.0) == 10


def test_connection_of_a_disabled_qp(board, tmp_path):
    device, _, _, _ = board
    with pytest.raises(DeviceError, match="port 0 QP 1 is not enabled"):
        device.write_connection(str(tmp_path / "x.conn"), 0, 1)


def test_malformed_connection_file(tmp_path):
    path = tmp_path / "bad.conn"
    path.write_text("# esino-rdma connection parameters\nport 1\nqp five\n")
    with pytest.raises(DeviceError, match=r"bad.conn:3: bad value 'five' for qp"):
        ConnectionParameters.read(str(path))


def test_counters(board):
    device, chip, _, _ = board
    chip.values[("QP_RESPONSES", 0, 2)] = 17
    chip.values[("RX_FRAMES", 0, None)] = 3
    counters = device.counters(0, qps=[2])
    assert counters["QP_RESPONSES[2]"] == 17 and counters["RX_FRAMES"] == 3
    assert "TX_FRAMES" in counters and "CNPS_SENT" in counters


# the command line over the same board

def test_command_line(board, monkeypatch, capsys, tmp_path):
    device, chip, target, _ = board
    monkeypatch.setattr(cli, "_open", lambda arguments: device)
    assert cli.main(["register", "SCRATCH", "0x1234"]) == 0
    assert chip.value("SCRATCH") == 0x1234
    assert cli.main(["register", "QP_CTRL", "--port", "1", "--qp", "2"]) == 0
    assert "QP_CTRL 0x00002000 (enable 0, mode 0, window 32, clear_error 0)" in \
        capsys.readouterr().out

    image = tmp_path / "image.bin"
    image.write_bytes(bytes(range(256)) * 8)
    assert cli.main(["load", "0x2000", str(image)]) == 0
    assert target.memory[0x2000:0x2800] == image.read_bytes()
    assert cli.main(["register", "TIMEOUT_US", "100", "--port", "0"]) == 1
    assert "below the engine's lower bound" in capsys.readouterr().err
    assert cli.main(["register", "NO_SUCH", "--port", "0"]) == 1
    assert "unknown register NO_SUCH" in capsys.readouterr().err
