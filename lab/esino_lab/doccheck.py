"""The package's register table against the register tables of the interface description."""

import re
import sys
from typing import Dict, List, NamedTuple, Optional, Tuple

from . import registers as table

BORDER = re.compile(r"^=+( +=+)+\s*$")
HEADING_MARKS = set("=-~^*+#")
REGISTER_HEADER = ["Offset", "Name", "Access", "Fields"]
PROSE_REGISTER = re.compile(r"^At (0x[0-9A-Fa-f_]+): ([A-Z][A-Z0-9_]*) \(([A-Z/]+)\)")
PER_QP = re.compile(r"^Per QP q at (?:(0x[0-9A-Fa-f_]+) \+ )?(0x[0-9A-Fa-f_]+) q:")
WINDOW_TITLE = re.compile(r"\((0x[0-9A-Fa-f_]+)(?: \+ (0x[0-9A-Fa-f_]+) n)?\)")

# A field is a bit range at the start of the cell or after a comma or semicolon, as in
# "[0] enable, [14:8] window". Ranges above bit 31 describe a wider value, not the register.
FIELD = re.compile(r"(?:^|[,;]\s+)(?:bits\s+)?\[(\d+)(?::(\d+))?\]")
RESET = re.compile(r"\(reset (0x[0-9A-Fa-f_]+|\d[\d,]*)\)")
CONSTANT = re.compile(r"(?:^|,\s*)(0x[0-9A-Fa-f_]+)\.?$")


class ParseError(Exception):
    def __init__(self, line: int, message: str):
        super().__init__(message)
        self.line = line


class DocRegister(NamedTuple):
    name: str
    window: str
    per_qp: bool
    offset: int
    access: str
    fields: Dict[Tuple[int, int], int]
    line: int


def _number(text: str) -> int:
    return int(text.replace("_", "").replace(",", ""), 0)


def parse_fields(text: str, line: int) -> Dict[Tuple[int, int], int]:
    """Bit ranges of a Fields cell, each with its reset or constant value."""
    text = " ".join(text.split())
    matches = list(FIELD.finditer(text))
    if not matches:
        constant = re.fullmatch(r"0x[0-9A-Fa-f_]+", text)
        return {(31, 0): _number(text)} if constant else {}
    result = {}
    for index, match in enumerate(matches):
        high = int(match.group(1))
        low = int(match.group(2)) if match.group(2) is not None else high
        if high > 31:
            continue
        if low > high:
            raise ParseError(line, f"bit range [{high}:{low}] runs backwards")
        end = matches[index + 1].start() if index + 1 < len(matches) else len(text)
        description = text[match.end():end].strip()
        reset = RESET.search(description)
        constant = CONSTANT.search(description)
        value = _number(reset.group(1)) if reset else _number(constant.group(1)) if constant else 0
        result[(high, low)] = value
    return result


def _columns(border: str) -> List[Tuple[int, int]]:
    return [(match.start(), match.end()) for match in re.finditer(r"=+", border)]


def _cells(text: str, columns: List[Tuple[int, int]]) -> List[str]:
    cells = []
    for index, (start, end) in enumerate(columns):
        stop = len(text) if index == len(columns) - 1 else columns[index + 1][0]
        cells.append(text[start:stop].strip())
    return cells


def _read_table(lines: List[str], first: int) -> Tuple[List[str], List[Tuple[int, List[str]]], int]:
    """Header cells, body rows with their line numbers, and the index after the table."""
    columns = _columns(lines[first])
    borders = []
    index = first
    while len(borders) < 3:
        if index >= len(lines):
            raise ParseError(first + 1, "table without its closing border")
        if BORDER.match(lines[index]):
            borders.append(index)
        index += 1
    header = [" ".join(cells) for cells in zip(*[_cells(lines[i], columns)
                                                for i in range(borders[0] + 1, borders[1])])]
    rows: List[Tuple[int, List[str]]] = []
    for number in range(borders[1] + 1, borders[2]):
        text = lines[number]
        if not text.strip():
            continue
        cells = _cells(text, columns)
        if cells[0]:
            rows.append((number + 1, cells))
        elif rows:
            rows[-1] = (rows[-1][0], [(old + " " + new).strip()
                                      for old, new in zip(rows[-1][1], cells)])
        else:
            raise ParseError(number + 1, "continuation line before the first row")
    return header, rows, borders[2] + 1


def _window_of(title: str) -> Optional[str]:
    for prefix, window in (("Global window", "global"), ("Port window", "port"),
                           ("Engine window", "engine"), ("Trace window", "trace")):
        if title.startswith(prefix):
            return window
    return None


class Document(NamedTuple):
    registers: List[DocRegister]
    headings: Dict[str, int]
    problems: List[str]


def parse(path: str) -> Document:
    with open(path, encoding="utf-8") as file:
        lines = file.read().split("\n")

    registers: List[DocRegister] = []
    headings: Dict[str, int] = {}
    problems: List[str] = []
    title, window, per_qp = "", None, False
    index = 0
    while index < len(lines):
        text = lines[index]
        following = lines[index + 1] if index + 1 < len(lines) else ""

        # section headings and window bases
        if (text.strip() and following and set(following) <= HEADING_MARKS
                and len(set(following)) == 1 and len(following) >= len(text.rstrip())):
            title, window, per_qp = text.strip(), _window_of(text.strip()), False
            if window and window not in headings:
                headings[window] = index + 1
                base = WINDOW_TITLE.search(title)
                expected = table.WINDOWS[window]
                if base:
                    stride = _number(base.group(2)) if base.group(2) else 0
                    if (_number(base.group(1)), stride) != (expected.base, expected.stride):
                        problems.append(f"line {index + 1}: {title} gives base and stride "
                                        f"0x{_number(base.group(1)):x} and 0x{stride:x}, the "
                                        f"package 0x{expected.base:x} and "
                                        f"0x{expected.stride:x}")
            index += 2
            continue

        # per-QP blocks
        qp_block = PER_QP.match(text)
        if qp_block and window:
            per_qp = True
            base = _number(qp_block.group(1)) if qp_block.group(1) else 0
            stride = _number(qp_block.group(2))
            expected = table.WINDOWS[window]
            if (base, stride) != (expected.qp_base, expected.qp_stride):
                problems.append(f"line {index + 1}: the per-QP block at 0x{base:x} + 0x{stride:x}"
                                f" q, the package has 0x{expected.qp_base:x} + "
                                f"0x{expected.qp_stride:x} q")
        elif text.startswith("Engine-wide registers"):
            per_qp = False

        prose = PROSE_REGISTER.match(text)
        if prose and window:
            registers.append(DocRegister(prose.group(2), window, False, _number(prose.group(1)),
                                         prose.group(3), {}, index + 1))

        if not BORDER.match(text):
            index += 1
            continue
        header, rows, index = _read_table(lines, index)
        if header != REGISTER_HEADER:
            continue
        if window is None:
            raise ParseError(rows[0][0] if rows else index, f"register table under {title!r}, "
                             "which names no register window")
        found = {}
        for line, (offset, name, access, cell) in rows:
            if not re.fullmatch(r"0x[0-9A-Fa-f_]+", offset):
                raise ParseError(line, f"offset {offset!r} is not a hex number")
            if not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
                raise ParseError(line, f"register name {name!r}")
            if access not in table.ACCESS:
                raise ParseError(line, f"access {access!r} of {name} is none of "
                                 f"{', '.join(table.ACCESS)}")
            fields = parse_fields(cell, line)
            channel_a = name.replace("_B_", "_A_")
            if (channel_a != name and channel_a in found
                    and (not cell or cell.startswith("as channel A"))):
                fields = found[channel_a]
            found[name] = fields
            registers.append(DocRegister(name, window, per_qp, _number(offset), access, fields,
                                         line))
    return Document(registers, headings, problems)


def _ranges(fields: Dict[Tuple[int, int], int]) -> str:
    return ", ".join(f"[{high}:{low}]" if high != low else f"[{high}]"
                     for high, low in sorted(fields, reverse=True)) or "none"


def compare(document: Document) -> List[str]:
    problems = list(document.problems)
    seen = set()
    for entry in document.registers:
        where = f"line {entry.line}: {entry.name}"
        if entry.name in seen:
            problems.append(f"{where} appears twice in the document")
            continue
        seen.add(entry.name)
        if entry.name not in table.REGISTERS:
            problems.append(f"{where} is not in the package's register table")
            continue
        known = table.REGISTERS[entry.name]
        if (entry.window, entry.per_qp) != (known.window, known.per_qp):
            scope = lambda window, per_qp: window + (" per-QP" if per_qp else "")
            problems.append(f"{where} is in the {scope(entry.window, entry.per_qp)} window, the "
                            f"package has it in the {scope(known.window, known.per_qp)} window")
        if entry.offset != known.offset:
            problems.append(f"{where} at offset 0x{entry.offset:x}, the package has "
                            f"0x{known.offset:x}")
        if entry.access != known.access:
            problems.append(f"{where} is {entry.access}, the package has {known.access}")
        fields = {(field.high, field.low): field.reset for field in known.fields}
        if set(entry.fields) != set(fields):
            problems.append(f"{where} has fields {_ranges(entry.fields)}, the package "
                            f"{_ranges(fields)}")
            continue
        for bits, value in entry.fields.items():
            if value != fields[bits]:
                label = f"[{bits[0]}:{bits[1]}]" if bits[0] != bits[1] else f"[{bits[0]}]"
                problems.append(f"{where}{label} resets to or reads 0x{value:x}, the package "
                                f"has 0x{fields[bits]:x}")
    for name, known in table.REGISTERS.items():
        if name not in seen:
            line = document.headings.get(known.window)
            place = f"line {line}: " if line else ""
            problems.append(f"{place}{name} of the package's register table is missing from the "
                            f"{known.window} window of the document")
    return problems


def main(argv: Optional[List[str]] = None) -> int:
    """Exit status 0 when the two agree, 1 on any mismatch, 2 when the document cannot be read."""
    argv = sys.argv[1:] if argv is None else argv
    if len(argv) != 1:
        print("usage: python -m esino_lab.doccheck doc/interface.rst", file=sys.stderr)
        return 2
    path = argv[0]
    try:
        document = parse(path)
    except (OSError, UnicodeDecodeError) as failure:
        print(f"{path}: {failure}")
        return 2
    except ParseError as failure:
        print(f"{path}:{failure.line}: cannot parse: {failure}")
        return 2
    if not document.registers:
        print(f"{path}: no register table found")
        return 2
    problems = compare(document)
    for problem in problems:
        print(f"{path}: {problem}")
    print(f"doccheck: {len(document.registers)} registers of {path} compared with the package's "
          f"{len(table.REGISTERS)}, {len(problems)} mismatches")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
