"""Trace files: a capture written as text, read back with line numbers, and two of them compared."""

import re
import string
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import Dict, List, NamedTuple, Optional, TextIO, Tuple

VERSION_LINE = "esino-rdma trace 1"
COLUMN_LINE = "cycle engine qp event info"

EVENTS = {
    1: "REQ_ACCEPTED", 2: "REQ_NAKED", 3: "FETCHED", 4: "SLOT_READY", 5: "RESP_SENT",
    6: "ACK_RECEIVED", 7: "NAK_RECEIVED", 8: "TIMEOUT", 9: "REPLAY", 10: "LINK_CHANGE",
    11: "QP_ERROR", 12: "DUPLICATE", 13: "ACK_DROPPED", 14: "MARKED", 15: "CNP_SENT",
}
CODES = {name: code for code, name in EVENTS.items()}

ENTRIES = 4096
CYCLE_LIMIT = 1 << 48
INFO_LIMIT = 1 << 14


class TraceFileError(Exception):
    def __init__(self, path, line: int, message: str):
        super().__init__(f"{path}:{line}: {message}")
        self.path = path
        self.line = line
        self.message = message


class Entry(NamedTuple):
    line: int
    cycle: int
    engine: int
    qp: int
    event: str
    info: int

    @property
    def code(self) -> int:
        return CODES[self.event]

    @property
    def value(self) -> int:
        """The raw 72-bit entry, as the trace unit holds it."""
        return (self.cycle << 24) | (self.engine << 22) | (self.code << 18) | (self.qp << 14) \
            | self.info

    @property
    def text(self) -> str:
        return f"{self.cycle} {self.engine} {self.qp} {self.event} 0x{self.info:04x}"


@dataclass
class TraceFile:
    path: str
    header: dict
    entries: List[Entry]
    header_lines: Dict[str, Tuple[int, str]] = field(default_factory=dict)


def event_name(code: int) -> str:
    return EVENTS.get(code, f"CODE_{code}")


def decode_entry(value: int, line: int = 0) -> Entry:
    return Entry(line, value >> 24, (value >> 22) & 3, (value >> 14) & 0xF,
                 event_name((value >> 18) & 0xF), value & 0x3FFF)


# writing

def trigger_text(trigger: int, pretrigger: int) -> str:
    event = event_name(trigger & 0xF) if trigger >> 12 & 1 else "any"
    engine = str(trigger >> 4 & 3) if trigger >> 13 & 1 else "any"
    qp = str(trigger >> 6 & 0xF) if trigger >> 14 & 1 else "any"
    return f"trigger event={event} engine={engine} qp={qp} pretrigger={pretrigger & 0xFFF}"


def write_trace(path, *, identity: Optional[str], modified: bool, trigger: int, pretrigger: int,
                status: int, entries: List[int]) -> None:
    """Write a capture from the raw TRACE_TRIGGER, TRACE_PRETRIGGER and TRACE_STATUS values and the
    raw entries, oldest first."""
    if identity is not None and (len(identity) != 40
                                 or any(c not in string.hexdigits for c in identity)):
        raise ValueError(f"identity {identity!r} is not 40 hex digits")
    stored = status >> 3 & 0x1FFF
    lost = status >> 16 & 0xFFFF
    if len(entries) != stored:
        raise ValueError(f"{len(entries)} entries given, but TRACE_STATUS 0x{status:08x} "
                         f"counts {stored} stored")

    lines = [
        VERSION_LINE,
        f"identity {identity.lower() if identity else 'none'} modified {int(bool(modified))}",
        trigger_text(trigger, pretrigger),
        f"status armed={status & 1} triggered={status >> 1 & 1} done={status >> 2 & 1}",
        f"stored {stored}",
        f"lost {lost}",
        COLUMN_LINE,
    ]
    for value in entries:
        if not 0 <= value < 1 << 72:
            raise ValueError(f"entry 0x{value:x} is wider than 72 bits")
        lines.append(decode_entry(value).text)

    Path(path).write_text("\n".join(lines) + "\n", encoding="ascii", newline="\n")


# reading

DECIMAL = re.compile(r"0|[1-9][0-9]*")
IDENTITY = re.compile(r"[0-9a-f]{40}")
INFO = re.compile(r"0x[0-9a-f]{4}")

# header lines after the version line, by their first word
HEADER_KEYS = ("identity", "trigger", "status", "stored", "lost", "cycle")


class _Reader:
    def __init__(self, path):
        self.path = str(path)
        self.header = {"version": 1}
        self.header_lines = {}

    def fail(self, line: int, message: str):
        raise TraceFileError(self.path, line, message)

    def number(self, text: str, low: int, high: int, what: str, line: int) -> int:
        if not DECIMAL.fullmatch(text):
            self.fail(line, f"{what} '{text}' is not a decimal number")
        value = int(text)
        if not low <= value <= high:
            self.fail(line, f"{what} {value} is outside {low} to {high}")
        return value

    def code(self, name: str, line: int) -> int:
        if name == "CODE_0":
            self.fail(line, "event code 0 (CODE_0) has no name and is never traced")
        if name not in CODES:
            self.fail(line, f"unknown event '{name}'")
        return CODES[name]

    def pairs(self, text: str, keys: Tuple[str, ...], line: int) -> Dict[str, str]:
        """The key=value fields after the line's first word, which must be keys in that order."""
        values = {}
        fields = text.split(" ")[1:]
        for position, item in enumerate(fields):
            name, equals, value = item.partition("=")
            if not equals:
                self.fail(line, f"'{item}' is not key=value")
            if name not in keys:
                self.fail(line, f"unknown key '{name}'")
            if position >= len(keys) or name != keys[position]:
                self.fail(line, f"key '{name}' in the wrong order, expected "
                                f"'{keys[min(position, len(keys) - 1)]}'")
            values[name] = value
        if len(values) < len(keys):
            self.fail(line, f"key '{keys[len(values)]}' missing")
        return values

    # header lines

    def identity(self, text: str, line: int) -> None:
        fields = text.split(" ")
        if len(fields) != 4 or fields[2] != "modified":
            if len(fields) > 2 and fields[2] != "modified":
                self.fail(line, f"unknown key '{fields[2]}'")
            self.fail(line, "expected 'identity <40 hex digits|none> modified <0|1>'")
        if fields[1] != "none" and not IDENTITY.fullmatch(fields[1]):
            self.fail(line, f"identity '{fields[1]}' is neither 'none' nor 40 lowercase hex digits")
        self.header["identity"] = None if fields[1] == "none" else fields[1]
        self.header["modified"] = bool(self.number(fields[3], 0, 1, "modified", line))

    def trigger(self, text: str, line: int) -> None:
        values = self.pairs(text, ("event", "engine", "qp", "pretrigger"), line)
        event = values["event"]
        if event != "any":
            self.code(event, line)
        self.header["trigger"] = {
            "event": None if event == "any" else event,
            "engine": None if values["engine"] == "any"
            else self.number(values["engine"], 0, 3, "engine", line),
            "qp": None if values["qp"] == "any" else self.number(values["qp"], 0, 15, "qp", line),
        }
        self.header["pretrigger"] = self.number(values["pretrigger"], 0, ENTRIES - 1,
                                                "pretrigger", line)

    def status(self, text: str, line: int) -> None:
        values = self.pairs(text, ("armed", "triggered", "done"), line)
        self.header["status"] = {name: bool(self.number(value, 0, 1, name, line))
                                 for name, value in values.items()}

    def stored(self, text: str, line: int) -> None:
        fields = text.split(" ")
        if len(fields) != 2:
            self.fail(line, "expected 'stored <count>'")
        self.header["stored"] = self.number(fields[1], 0, ENTRIES, "stored", line)

    def lost(self, text: str, line: int) -> None:
        fields = text.split(" ")
        if len(fields) != 2:
            self.fail(line, "expected 'lost <count>'")
        self.header["lost"] = self.number(fields[1], 0, 0xFFFF, "lost", line)

    def cycle(self, text: str, line: int) -> None:
        if text != COLUMN_LINE:
            self.fail(line, f"expected the column line '{COLUMN_LINE}'")

    # entries

    def entry(self, text: str, line: int) -> Entry:
        fields = text.split(" ")
        if len(fields) != 5:
            self.fail(line, f"expected 5 fields ({COLUMN_LINE}), found {len(fields)}")
        cycle = self.number(fields[0], 0, CYCLE_LIMIT - 1, "cycle", line)
        engine = self.number(fields[1], 0, 3, "engine", line)
        qp = self.number(fields[2], 0, 15, "qp", line)
        self.code(fields[3], line)
        if not INFO.fullmatch(fields[4]):
            self.fail(line, f"info '{fields[4]}' is not 0x and 4 lowercase hex digits")
        info = int(fields[4], 16)
        if info >= INFO_LIMIT:
            self.fail(line, f"info {fields[4]} is wider than 14 bits")
        return Entry(line, cycle, engine, qp, fields[3], info)

    def lines(self, data: bytes) -> List[str]:
        if not data:
            self.fail(1, f"empty file, expected '{VERSION_LINE}'")
        pieces = data.split(b"\n")
        if pieces[-1]:
            self.fail(len(pieces), "last line has no line end")
        texts = []
        for number, piece in enumerate(pieces[:-1], start=1):
            try:
                text = piece.decode("ascii")
            except UnicodeDecodeError:
                self.fail(number, "not ASCII")
            if "\r" in text:
                self.fail(number, "carriage return, lines end in LF alone")
            texts.append(text)
        return texts

    def read(self) -> TraceFile:
        try:
            data = Path(self.path).read_bytes()
        except OSError as error:
            self.fail(0, f"cannot read the file: {error.strerror}")
        texts = self.lines(data)

        # comments, then the version line
        index = 0
        while index < len(texts) and texts[index].startswith("#"):
            index += 1
        if index == len(texts):
            self.fail(index + 1, f"the file ends before the '{VERSION_LINE}' line")
        if texts[index] != VERSION_LINE:
            if texts[index].startswith("esino-rdma trace "):
                self.fail(index + 1, f"unsupported version '{texts[index]}'")
            self.fail(index + 1, f"not a trace file, expected '{VERSION_LINE}'")
        index += 1

        # header lines in their fixed order
        for key in HEADER_KEYS:
            line = index + 1
            if index == len(texts):
                self.fail(line, f"the file ends before the '{key}' line")
            text = texts[index]
            if text.startswith("#"):
                self.fail(line, "comment after the first header line")
            word = text.split(" ", 1)[0]
            if word != key:
                if word in HEADER_KEYS:
                    self.fail(line, f"'{word}' line in the wrong order, expected the '{key}' line")
                self.fail(line, f"unknown key '{word}', expected the '{key}' line")
            getattr(self, key)(text, line)
            self.header_lines[key] = (line, text)
            index += 1

        entries = []
        for offset, text in enumerate(texts[index:]):
            line = index + offset + 1
            if text.startswith("#"):
                self.fail(line, "comment after the first header line")
            entries.append(self.entry(text, line))

        if len(entries) != self.header["stored"]:
            self.fail(self.header_lines["stored"][0],
                      f"stored {self.header['stored']}, but the file holds {len(entries)} entries")
        return TraceFile(self.path, self.header, entries, self.header_lines)


def read_trace(path) -> TraceFile:
    return _Reader(path).read()


# comparing

@dataclass
class Comparison:
    exact: bool = False
    differences: List[str] = field(default_factory=list)
    fatal: bool = False
    mismatches: int = 0
    spacings: int = 0

    @property
    def summary(self) -> str:
        if not self.differences:
            return "equal"
        if self.exact:
            return f"{self.mismatches} lines differ"
        return (f"{self.mismatches} order, field or length differences, "
                f"{self.spacings} spacing differences")


def _describe(entry: Optional[Entry]) -> str:
    return "none" if entry is None else f"line {entry.line} {entry.event} 0x{entry.info:04x}"


def _compare_streams(a: TraceFile, b: TraceFile) -> Comparison:
    result = Comparison()
    streams: Dict[Tuple[int, int], Tuple[List[Entry], List[Entry]]] = {}
    for side, trace in enumerate((a, b)):
        for entry in trace.entries:
            streams.setdefault((entry.engine, entry.qp), ([], []))[side].append(entry)

    # entries are numbered from 1 within their stream
    for (engine, qp), (left, right) in sorted(streams.items()):
        name = f"engine {engine} qp {qp}"
        for position in range(max(len(left), len(right))):
            first = left[position] if position < len(left) else None
            second = right[position] if position < len(right) else None

            # order, fields and length
            if first is None or second is None or (first.event, first.info) != (second.event,
                                                                                  second.info):
                result.mismatches += 1
                result.differences.append(f"{name} entry {position + 1}: A {_describe(first)}, "
                                          f"B {_describe(second)}")

            # spacing from the stream's previous entry
            if position == 0 or first is None or second is None:
                continue
            before_a, before_b = left[position - 1], right[position - 1]
            spacing_a = first.cycle - before_a.cycle
            spacing_b = second.cycle - before_b.cycle
            if spacing_a != spacing_b:
                result.spacings += 1
                result.differences.append(
                    f"{name} entries {position} to {position + 1}: spacing {spacing_a} in A "
                    f"(lines {before_a.line}, {first.line}), {spacing_b} in B "
                    f"(lines {before_b.line}, {second.line}), {spacing_b - spacing_a:+d}")

    result.fatal = result.mismatches > 0
    return result


def _compare_exact(a: TraceFile, b: TraceFile) -> Comparison:
    result = Comparison(exact=True)
    for key in ("trigger", "stored", "lost"):
        (line_a, text_a), (line_b, text_b) = a.header_lines[key], b.header_lines[key]
        if text_a != text_b:
            result.differences.append(f"{key}: A line {line_a} {text_a}, B line {line_b} {text_b}")

    # entries are numbered from 1 in file order
    for position in range(max(len(a.entries), len(b.entries))):
        first = a.entries[position] if position < len(a.entries) else None
        second = b.entries[position] if position < len(b.entries) else None
        if first is None or second is None or first.text != second.text:
            described = [f"line {entry.line} {entry.text}" if entry else "none"
                         for entry in (first, second)]
            result.differences.append(f"entry {position + 1}: A {described[0]}, "
                                      f"B {described[1]}")

    result.mismatches = len(result.differences)
    result.fatal = result.mismatches > 0
    return result


def compare(a: TraceFile, b: TraceFile, exact: bool = False) -> Comparison:
    """Stream mode compares each (engine, qp) stream for order and fields and lists its spacing
    differences. Exact mode wants the same trigger, stored and lost lines and identical entries
    in the same merged order."""
    return _compare_exact(a, b) if exact else _compare_streams(a, b)


def compare_files(path_a, path_b, exact: bool = False, output: Optional[TextIO] = None,
                  errors: Optional[TextIO] = None) -> int:
    """esino-lab trace-compare. Returns the exit status: 0 equal or spacing only, 1 different,
    2 a file that cannot be read or is malformed."""
    output = output or sys.stdout
    errors = errors or sys.stderr
    try:
        traces = [read_trace(path_a), read_trace(path_b)]
    except TraceFileError as error:
        print(error, file=errors)
        return 2

    result = compare(*traces, exact=exact)
    for line in result.differences:
        print(line, file=output)
    if not result.differences:
        print("equal", file=output)
    return 1 if result.fatal else 0
