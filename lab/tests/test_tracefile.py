"""Trace file round trip, malformed input and compare."""

import io

import pytest

from esino_lab.tracefile import (CODES, EVENTS, TraceFileError, compare, compare_files,
                                 read_trace, write_trace)

IDENTITY = "3f5c0e1a9b2d4c6e8f0a1b2c3d4e5f6a7b8c9d0e"


def entry(cycle, engine, qp, event, info):
    return (cycle << 24) | (engine << 22) | (CODES[event] << 18) | (qp << 14) | info


def read_events(engine, qp, psn, packets, start):
    """Events of one READ served in order: request, fetches, ready slots, responses and the ACK."""
    events = [(start, engine, qp, "REQ_ACCEPTED", psn)]
    for packet in range(packets):
        info = (psn + packet) & 0x3FFF
        events.append((start + 9 + 40 * packet, engine, qp, "FETCHED", info))
        events.append((start + 90 + 40 * packet, engine, qp, "SLOT_READY", info))
        events.append((start + 137 + 40 * packet, engine, qp, "RESP_SENT", info))
    events.append((start + 400 + 40 * packets, engine, qp, "ACK_RECEIVED",
                   (psn + packets - 1) & 0x3FFF))
    return events


# Two engines with two QPs each, every cycle distinct so a one-cycle shift keeps the order.
EVENTS_OF_SAMPLE = sorted(read_events(0, 2, 0x3FFE, 3, 1000) + read_events(0, 5, 0x0100, 2, 1013)
                          + read_events(1, 0, 0x2FFD, 2, 1021) + read_events(1, 7, 0x0010, 1, 1500))
SAMPLE = [entry(*fields) for fields in EVENTS_OF_SAMPLE]
TRIGGER = CODES["REQ_ACCEPTED"] | (1 << 4) | (1 << 12) | (1 << 13)
PRETRIGGER = 16


def status_word(stored, lost=0, armed=1, triggered=1, done=1):
    return (lost << 16) | (stored << 3) | (done << 2) | (triggered << 1) | armed


@pytest.fixture
def sample(tmp_path):
    path = tmp_path / "sample.trace"
    write_trace(path, identity=None, modified=False, trigger=TRIGGER, pretrigger=PRETRIGGER,
                status=status_word(len(SAMPLE)), entries=SAMPLE)
    return path


def lines_of(path):
    return path.read_text().split("\n")[:-1]


def planted(path, lines, name="planted.trace"):
    copy = path.with_name(name)
    copy.write_text("\n".join(lines) + "\n")
    return copy


def line_of(lines, engine, qp, event, info):
    """1-based line number of an entry, as the reports give it."""
    text = f"{engine} {qp} {event} 0x{info:04x}"
    return next(number for number, line in enumerate(lines, start=1) if line.endswith(text))


# round trip

def test_events_cover_every_code():
    assert sorted(EVENTS) == list(range(1, 16))
    assert len(set(EVENTS.values())) == 15


def test_sample_cycles_distinct():
    assert len({fields[0] for fields in EVENTS_OF_SAMPLE}) == len(SAMPLE)


def test_round_trip(tmp_path):
    path = tmp_path / "board.trace"
    write_trace(path, identity=IDENTITY.upper(), modified=True, trigger=TRIGGER,
                pretrigger=PRETRIGGER, status=status_word(len(SAMPLE), lost=7, done=0),
                entries=SAMPLE)
    text = path.read_text()
    assert text.split("\n")[:8] == [
        "esino-rdma trace 1",
        f"identity {IDENTITY} modified 1",
        "trigger event=REQ_ACCEPTED engine=1 qp=any pretrigger=16",
        "status armed=1 triggered=1 done=0",
        f"stored {len(SAMPLE)}",
        "lost 7",
        "cycle engine qp event info",
        "1000 0 2 REQ_ACCEPTED 0x3ffe",
    ]

    trace = read_trace(path)
    assert trace.header == {
        "version": 1, "identity": IDENTITY, "modified": True,
        "trigger": {"event": "REQ_ACCEPTED", "engine": 1, "qp": None}, "pretrigger": 16,
        "status": {"armed": True, "triggered": True, "done": False},
        "stored": len(SAMPLE), "lost": 7,
    }
    assert [item.value for item in trace.entries] == SAMPLE
    assert [item.line for item in trace.entries] == list(range(8, 8 + len(SAMPLE)))
    assert trace.entries[0] == (8, 1000, 0, 2, "REQ_ACCEPTED", 0x3FFE)

    again = tmp_path / "again.trace"
    write_trace(again, identity=IDENTITY, modified=True, trigger=TRIGGER, pretrigger=PRETRIGGER,
                status=status_word(len(SAMPLE), lost=7, done=0),
                entries=[item.value for item in trace.entries])
    assert again.read_text() == text


def test_round_trip_limits(tmp_path):
    path = tmp_path / "limits.trace"
    largest = (1 << 72) - 1 - (0xF << 18) + (CODES["CNP_SENT"] << 18)
    trigger = CODES["CNP_SENT"] | (3 << 4) | (15 << 6) | (7 << 12)
    write_trace(path, identity=None, modified=False, trigger=trigger, pretrigger=4095,
                status=status_word(1, lost=0xFFFF), entries=[largest])
    trace = read_trace(path)
    assert trace.header["trigger"] == {"event": "CNP_SENT", "engine": 3, "qp": 15}
    assert trace.header["pretrigger"] == 4095 and trace.header["lost"] == 0xFFFF
    assert trace.entries[0].text == f"{(1 << 48) - 1} 3 15 CNP_SENT 0x3fff"
    assert trace.entries[0].value == largest


def test_empty_capture_and_comments(tmp_path):
    path = tmp_path / "empty.trace"
    write_trace(path, identity=None, modified=False, trigger=0, pretrigger=512,
                status=status_word(0, triggered=0), entries=[])
    assert "trigger event=any engine=any qp=any pretrigger=512" in path.read_text()
    commented = planted(path, ["# board 3, port 0 loop", "#"] + lines_of(path))
    trace = read_trace(commented)
    assert trace.entries == [] and trace.header_lines["stored"] == (7, "stored 0")


def test_write_refuses_bad_values(tmp_path):
    path = tmp_path / "bad.trace"
    with pytest.raises(ValueError, match="counts 3 stored"):
        write_trace(path, identity=None, modified=False, trigger=0, pretrigger=0,
                    status=status_word(3), entries=SAMPLE[:2])
    with pytest.raises(ValueError, match="40 hex digits"):
        write_trace(path, identity="12ab", modified=False, trigger=0, pretrigger=0,
                    status=status_word(0), entries=[])
    with pytest.raises(ValueError, match="wider than 72 bits"):
        write_trace(path, identity=None, modified=False, trigger=0, pretrigger=0,
                    status=status_word(1), entries=[1 << 72])
    assert not path.exists()


def test_code_zero_is_written_and_refused(tmp_path):
    path = tmp_path / "code0.trace"
    write_trace(path, identity=None, modified=False, trigger=0, pretrigger=0, status=status_word(2),
                entries=[SAMPLE[0], SAMPLE[1] & ~(0xF << 18)])
    assert lines_of(path)[8].endswith(" CODE_0 0x3ffe")
    with pytest.raises(TraceFileError) as failure:
        read_trace(path)
    assert failure.value.line == 9 and "CODE_0" in failure.value.message


# malformed input, each (edit of the sample's lines, line reported, words of the message)

def replace(number, text):
    return lambda lines: lines[:number - 1] + [text] + lines[number:]


def delete(number):
    return lambda lines: lines[:number - 1] + lines[number:]


def insert(number, text):
    return lambda lines: lines[:number - 1] + [text] + lines[number - 1:]


MALFORMED = {
    "not a trace": (replace(1, "cycle engine qp event info"), 1, "not a trace file"),
    "version 2": (replace(1, "esino-rdma trace 2"), 1, "unsupported version"),
    "unknown header key": (insert(5, "speed 1000"), 5, "unknown key 'speed'"),
    "unknown trigger key": (replace(3, "trigger event=any engine=any qp=any pretrigger=16 port=0"),
                            3, "unknown key 'port'"),
    "unknown identity key": (replace(2, "identity none dirty 0"), 2, "unknown key 'dirty'"),
    "header order": (lambda lines: lines[:4] + [lines[5], lines[4]] + lines[6:], 5,
                     "wrong order"),
    "trigger key order": (replace(3, "trigger engine=1 event=REQ_ACCEPTED qp=any pretrigger=16"),
                          3, "wrong order"),
    "status key missing": (replace(4, "status armed=1 triggered=1"), 4, "'done' missing"),
    "status not a flag": (replace(4, "status armed=1 triggered=2 done=1"), 4, "triggered 2"),
    "identity upper case": (replace(2, f"identity {IDENTITY.upper()} modified 0"), 2,
                            "40 lowercase hex"),
    "trigger code 0": (replace(3, "trigger event=CODE_0 engine=any qp=any pretrigger=16"), 3,
                       "CODE_0"),
    "trigger unknown event": (replace(3, "trigger event=PAUSE engine=any qp=any pretrigger=16"), 3,
                              "unknown event 'PAUSE'"),
    "pretrigger 4096": (replace(3, "trigger event=any engine=any qp=any pretrigger=4096"), 3,
                        "pretrigger 4096"),
    "stored 4097": (replace(5, "stored 4097"), 5, "stored 4097"),
    "lost not a number": (replace(6, "lost many"), 6, "not a decimal"),
    "column line": (replace(7, "cycle engine qp code info"), 7, "column line"),
    "header ends early": (lambda lines: lines[:4], 5, "ends before the 'stored' line"),
    "comment in header": (insert(3, "# trigger below"), 3, "comment after"),
    "comment in entries": (insert(12, "# slot ready"), 12, "comment after"),
    "entry short": (replace(10, "1013 0 5 REQ_ACCEPTED"), 10, "expected 5 fields"),
    "entry double space": (replace(10, "1013 0 5  REQ_ACCEPTED 0x0100"), 10, "expected 5 fields"),
    "entry empty line": (insert(9, ""), 9, "expected 5 fields"),
    "entry engine 4": (replace(11, "1021 4 0 REQ_ACCEPTED 0x2ffd"), 11, "engine 4"),
    "entry qp 16": (replace(11, "1021 1 16 REQ_ACCEPTED 0x2ffd"), 11, "qp 16"),
    "entry code 0": (replace(11, "1021 1 0 CODE_0 0x2ffd"), 11, "CODE_0"),
    "entry unknown event": (replace(11, "1021 1 0 READ 0x2ffd"), 11, "unknown event 'READ'"),
    "entry info short": (replace(11, "1021 1 0 REQ_ACCEPTED 0x2ffd0"), 11, "info '0x2ffd0'"),
    "entry info upper": (replace(11, "1021 1 0 REQ_ACCEPTED 0x2FFD"), 11, "lowercase"),
    "entry info 15 bits": (replace(11, "1021 1 0 REQ_ACCEPTED 0x4000"), 11, "wider than 14 bits"),
    "entry cycle 49 bits": (replace(11, f"{1 << 48} 1 0 REQ_ACCEPTED 0x2ffd"), 11, "cycle"),
    "entry cycle leading zero": (replace(11, "01021 1 0 REQ_ACCEPTED 0x2ffd"), 11,
                                 "not a decimal"),
    "entry cycle negative": (replace(11, "-1021 1 0 REQ_ACCEPTED 0x2ffd"), 11, "not a decimal"),
    "one entry too few": (delete(12), 5, "the file holds"),
    "one entry too many": (lambda lines: lines + [lines[-1]], 5, "the file holds"),
}


@pytest.mark.parametrize("case", MALFORMED)
def test_malformed(sample, case):
    edit, line, words = MALFORMED[case]
    path = planted(sample, edit(lines_of(sample)))
    with pytest.raises(TraceFileError) as failure:
        read_trace(path)
    assert failure.value.line == line, failure.value
    assert words in failure.value.message, failure.value
    assert str(failure.value).startswith(f"{path}:{line}: ")


@pytest.mark.parametrize("data, line, words", [
    (b"", 1, "empty file"),
    (b"# only a comment\n", 2, "ends before"),
    (b"esino-rdma trace 1\r\nidentity none modified 0\r\n", 1, "carriage return"),
    (b"esino-rdma trace 1\nidentity none modified 0", 2, "no line end"),
    (b"esino-rdma trace 1\nidentity none modified 0\ntrigger event=any engine=any qp=any"
     b" pretrigger=\xb5\n", 3, "not ASCII"),
])
def test_malformed_bytes(tmp_path, data, line, words):
    path = tmp_path / "bytes.trace"
    path.write_bytes(data)
    with pytest.raises(TraceFileError) as failure:
        read_trace(path)
    assert failure.value.line == line and words in failure.value.message, failure.value


def test_missing_file_exit_2(tmp_path, sample):
    errors = io.StringIO()
    assert compare_files(sample, tmp_path / "none.trace", errors=errors) == 2
    assert "none.trace:0: cannot read" in errors.getvalue()


def test_malformed_exit_2(sample):
    path = planted(sample, replace(11, "1021 1 0 CODE_0 0x2ffd")(lines_of(sample)))
    for exact in (False, True):
        output, errors = io.StringIO(), io.StringIO()
        assert compare_files(sample, path, exact=exact, output=output, errors=errors) == 2
        assert f"{path}:11: " in errors.getvalue() and output.getvalue() == ""


# compare

def run(path_a, path_b, exact=False):
    output = io.StringIO()
    exit_status = compare_files(path_a, path_b, exact=exact, output=output)
    return exit_status, output.getvalue().split("\n")[:-1]


def test_compare_equal(sample):
    copy = planted(sample, lines_of(sample))
    for exact in (False, True):
        assert run(sample, copy, exact) == (0, ["equal"])
        assert not compare(read_trace(sample), read_trace(copy), exact).differences


def test_compare_swapped_event(sample):
    lines = lines_of(sample)
    first = line_of(lines, 0, 5, "SLOT_READY", 0x0100)
    second = line_of(lines, 0, 5, "RESP_SENT", 0x0100)
    # the two events change places, each keeping the other's cycle
    swapped = list(lines)
    cycle_first, rest_first = lines[first - 1].split(" ", 1)
    cycle_second, rest_second = lines[second - 1].split(" ", 1)
    swapped[first - 1] = f"{cycle_first} {rest_second}"
    swapped[second - 1] = f"{cycle_second} {rest_first}"
    path = planted(sample, swapped)

    assert run(sample, path) == (1, [
        f"engine 0 qp 5 entry 4: A line {first} SLOT_READY 0x0100, "
        f"B line {first} RESP_SENT 0x0100",
        f"engine 0 qp 5 entry 6: A line {second} RESP_SENT 0x0100, "
        f"B line {second} SLOT_READY 0x0100",
    ])
    exit_status, report = run(sample, path, exact=True)
    assert exit_status == 1 and [line.split(":")[0] for line in report] == [
        f"entry {first - 7}", f"entry {second - 7}"]
    assert f"A line {first} {swapped[second - 1].split(' ')[0]} " not in report[0]
    assert report[0].startswith(f"entry {first - 7}: A line {first} {lines[first - 1]}, ")


def test_compare_changed_field(sample):
    lines = lines_of(sample)
    number = line_of(lines, 1, 0, "RESP_SENT", 0x2FFE)
    changed = replace(number, lines[number - 1].replace("0x2ffe", "0x2ffa"))(lines)
    path = planted(sample, changed)

    assert run(sample, path) == (1, [
        f"engine 1 qp 0 entry 7: A line {number} RESP_SENT 0x2ffe, "
        f"B line {number} RESP_SENT 0x2ffa",
    ])
    result = compare(read_trace(sample), read_trace(path))
    assert result.fatal and result.mismatches == 1 and result.spacings == 0
    assert run(sample, path, exact=True) == (1, [
        f"entry {number - 7}: A line {number} {lines[number - 1]}, "
        f"B line {number} {changed[number - 1]}",
    ])


def test_compare_one_cycle_shift(sample):
    lines = lines_of(sample)
    number = line_of(lines, 0, 2, "SLOT_READY", 0x3FFF)
    cycle, rest = lines[number - 1].split(" ", 1)
    path = planted(sample, replace(number, f"{int(cycle) + 1} {rest}")(lines))
    before = line_of(lines, 0, 2, "SLOT_READY", 0x3FFE)
    after = line_of(lines, 0, 2, "RESP_SENT", 0x3FFE)

    # spacing to the stream's previous and next entries, both listed, and not fatal
    assert run(sample, path) == (0, [
        f"engine 0 qp 2 entries 5 to 6: spacing 40 in A (lines {before}, {number}), "
        f"41 in B (lines {before}, {number}), +1",
        f"engine 0 qp 2 entries 6 to 7: spacing 7 in A (lines {number}, {after}), "
        f"6 in B (lines {number}, {after}), -1",
    ])
    assert run(sample, path, exact=True) == (1, [
        f"entry {number - 7}: A line {number} {cycle} {rest}, "
        f"B line {number} {int(cycle) + 1} {rest}",
    ])


def test_compare_spacing_only(sample):
    """A stream whose host latency differs: its later entries come 25 cycles later, which moves
    them past other engines' entries in the merged order."""
    trace = read_trace(sample)
    late = [item.value + (25 << 24)
            if (item.engine, item.qp) == (1, 0) and item.event != "REQ_ACCEPTED" else item.value
            for item in trace.entries]
    late.sort(key=lambda value: value >> 24)
    path = sample.with_name("late.trace")
    write_trace(path, identity=None, modified=False, trigger=TRIGGER, pretrigger=PRETRIGGER,
                status=status_word(len(SAMPLE)), entries=late)

    result = compare(trace, read_trace(path))
    assert not result.fatal and result.spacings == 1
    assert result.differences == ["engine 1 qp 0 entries 1 to 2: spacing 9 in A (lines 11, 13), "
                                  "34 in B (lines 11, 14), +25"]
    assert run(sample, path)[0] == 0
    assert run(sample, path, exact=True)[0] == 1


def test_compare_interleaving_only(sample):
    """Engine 1 runs 7 cycles later throughout: every stream is equal, the merged order is not."""
    trace = read_trace(sample)
    shifted = sorted((item.value + (7 << 24) if item.engine == 1 else item.value
                      for item in trace.entries), key=lambda value: value >> 24)
    path = sample.with_name("shifted.trace")
    write_trace(path, identity=None, modified=False, trigger=TRIGGER, pretrigger=PRETRIGGER,
                status=status_word(len(SAMPLE)), entries=shifted)

    assert run(sample, path) == (0, ["equal"])
    exit_status, report = run(sample, path, exact=True)
    assert exit_status == 1 and len(report) > 1


def test_compare_missing_and_extra_entries(sample):
    lines = lines_of(sample)
    number = line_of(lines, 1, 7, "ACK_RECEIVED", 0x0010)
    shorter = delete(number)(lines)
    shorter[4] = f"stored {len(SAMPLE) - 1}"
    path = planted(sample, shorter)

    assert run(sample, path) == (1, [
        f"engine 1 qp 7 entry 5: A line {number} ACK_RECEIVED 0x0010, B none"])
    assert run(path, sample) == (1, [
        f"engine 1 qp 7 entry 5: A none, B line {number} ACK_RECEIVED 0x0010"])
    assert run(sample, path, exact=True) == (1, [
        f"stored: A line 5 stored {len(SAMPLE)}, B line 5 stored {len(SAMPLE) - 1}",
        f"entry {len(SAMPLE)}: A line {number} {lines[number - 1]}, B none",
    ])


def test_compare_exact_header_lines(sample):
    lines = lines_of(sample)
    lines[2] = "trigger event=any engine=any qp=any pretrigger=16"
    lines[5] = "lost 3"
    path = planted(sample, lines)
    assert run(sample, path) == (0, ["equal"])
    assert run(sample, path, exact=True) == (1, [
        "trigger: A line 3 trigger event=REQ_ACCEPTED engine=1 qp=any pretrigger=16, "
        "B line 3 trigger event=any engine=any qp=any pretrigger=16",
        "lost: A line 6 lost 0, B line 6 lost 3",
    ])


def test_compare_exact_ignores_comments_identity_and_status(sample):
    lines = lines_of(sample)
    lines[1] = f"identity {IDENTITY} modified 0"
    lines[3] = "status armed=1 triggered=0 done=1"
    path = planted(sample, ["# monitor"] + lines)
    assert run(sample, path, exact=True) == (0, ["equal"])


# the short capture of the trace file document, as a simulation (A) and a board readout (B)

DOCUMENT_HEADER = [
    "esino-rdma trace 1",
    "identity none modified 0",
    "trigger event=REQ_ACCEPTED engine=0 qp=2 pretrigger=2",
    "status armed=1 triggered=1 done=1",
    "stored 6",
    "lost 0",
    "cycle engine qp event info",
]
DOCUMENT_SIMULATION = [
    "20391 1 0 RESP_SENT 0x01ff",
    "20455 1 0 ACK_RECEIVED 0x01ff",
    "20480 0 2 REQ_ACCEPTED 0x0010",
    "20486 0 2 FETCHED 0x0010",
    "20671 0 2 SLOT_READY 0x0010",
    "20675 0 2 RESP_SENT 0x0010",
]
DOCUMENT_BOARD = [
    "912004 0 2 REQ_ACCEPTED 0x0010",
    "912010 0 2 FETCHED 0x0010",
    "912033 1 0 RESP_SENT 0x01ff",
    "912097 1 0 ACK_RECEIVED 0x01ff",
    "912255 0 2 SLOT_READY 0x0010",
    "912259 0 2 RESP_SENT 0x0011",
]


def test_compare_document_examples(tmp_path):
    simulation = tmp_path / "sim.trace"
    simulation.write_text("\n".join(DOCUMENT_HEADER + DOCUMENT_SIMULATION) + "\n")
    board = tmp_path / "board.trace"
    board.write_text("\n".join(DOCUMENT_HEADER + DOCUMENT_BOARD) + "\n")
    assert run(simulation, board) == (1, [
        "engine 0 qp 2 entries 2 to 3: spacing 185 in A (lines 11, 12), 245 in B (lines 9, 12), "
        "+60",
        "engine 0 qp 2 entry 4: A line 13 RESP_SENT 0x0010, B line 13 RESP_SENT 0x0011",
    ])

    readout = tmp_path / "readout.trace"
    readout.write_text("\n".join(DOCUMENT_HEADER[:4] + ["stored 5"] + DOCUMENT_HEADER[5:]
                                 + DOCUMENT_SIMULATION[:5]) + "\n")
    assert run(simulation, readout, exact=True) == (1, [
        "stored: A line 5 stored 6, B line 5 stored 5",
        "entry 6: A line 13 20675 0 2 RESP_SENT 0x0010, B none",
    ])
