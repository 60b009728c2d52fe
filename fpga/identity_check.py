#!/usr/bin/env python3
"""Check the build identity ROM: one block RAM with content in the synthesized netlist, found by
its placeholder content in the routed configuration, and patched configurations that differ from
the routed one only in that block's initialization and hold the identity."""

import argparse
import json
import re
import sys

WORDS = 512
WIDTH = 32
BLOCK_WORDS = 2048

# Data widths of a DP16KD and how a block's 9-bit initialization words hold them: bits per
# initialization word and columns of 512 bits. Below 9 bits the parity bits are not used.
LAYOUTS = {1: (8, 32), 2: (8, 32), 4: (8, 32), 9: (9, 36), 18: (9, 36), 36: (9, 36)}


class InputError(Exception):
    pass


def read_hex(path):
    """The 512 words of a $readmemh file without addresses or comments."""
    words = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                if not re.fullmatch(r"[0-9a-fA-F]{1,8}", text):
                    raise InputError(f"{path} line {number}: not a 32-bit hex word: {text!r}")
                words.append(int(text, 16))
    except OSError as problem:
        raise InputError(f"cannot read {path}: {problem}") from None
    if len(words) != WORDS:
        raise InputError(f"{path} has {len(words)} words, the ROM has {WORDS}")
    return words


def read_config(path):
    """The lines of a text configuration and its blocks as {index: (first line, end line, words)},
    line numbers counted from 0 and the end line excluded."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as problem:
        raise InputError(f"cannot read {path}: {problem}") from None
    blocks = {}
    number = 0
    while number < len(lines):
        header = re.fullmatch(r"\.bram_init (\d+)", lines[number])
        number += 1
        if not header:
            continue
        first = number
        words = []
        while number < len(lines) and re.fullmatch(r"[0-9a-f]{3}( [0-9a-f]{3})*", lines[number]):
            words.extend(int(word, 16) for word in lines[number].split())
            number += 1
        if len(words) != BLOCK_WORDS:
            raise InputError(f"{path} line {first}: block {header[1]} has {len(words)} words, not {BLOCK_WORDS}")
        blocks[int(header[1])] = (first, number, words)
    if not lines[0].startswith(".device"):
        raise InputError(f"{path} is not a text configuration (no .device line)")
    return lines, blocks


def bit_position(word, column, data_width):
    bits_per_word, _ = LAYOUTS[data_width]
    position = word * data_width + column % data_width + (column // data_width) * WORDS * data_width
    return position // bits_per_word, position % bits_per_word


def block_column(words, column, data_width):
    value = 0
    for word in range(WORDS):
        index, bit = bit_position(word, column, data_width)
        value |= ((words[index] >> bit) & 1) << word
    return value


def rom_columns(rom):
    return [sum(((rom[word] >> bit) & 1) << word for word in range(WORDS)) for bit in range(WIDTH)]


def locate(placeholder, blocks):
    """Every block and data width whose columns hold all placeholder columns, with the column of
    each data bit, and the best partial match for the report."""
    wanted = rom_columns(placeholder)
    found = []
    best = (0, None, None)
    for index, (_, _, words) in sorted(blocks.items()):
        if not any(words):
            continue
        for data_width, (_, columns) in LAYOUTS.items():
            present = {}
            for column in range(columns):
                present.setdefault(block_column(words, column, data_width), column)
            mapping = [present.get(value) for value in wanted]
            matched = sum(column is not None for column in mapping)
            if matched == WIDTH:
                found.append((index, data_width, mapping))
            elif matched > best[0]:
                best = (matched, index, data_width)
    return found, best


def read_rom(blocks, location):
    index, data_width, mapping = location
    words = blocks[index][2]
    rom = [0] * WORDS
    for bit, column in enumerate(mapping):
        for word in range(WORDS):
            position, offset = bit_position(word, column, data_width)
            rom[word] |= ((words[position] >> offset) & 1) << bit
    return rom


def describe(rom):
    commit = "".join(f"{word:08x}" for word in rom[:5])
    return f"commit {commit} flags 0x{rom[5]:x} time {rom[6]}"


def outside_rom(lines, blocks, index):
    """The lines of a configuration without the ROM's initialization, each with its line number.
    ecpbram writes the last tile of a tile group twice, so a group is compared as a set of tiles."""
    start, end, _ = blocks[index]
    kept = []
    for number, line in enumerate(lines):
        if start <= number < end:
            continue
        if line.startswith(".tile_group "):
            line = ".tile_group " + " ".join(sorted(set(line.split()[1:])))
        kept.append((number + 1, line))
    return kept


def compare(first, second, index):
    """Lines that differ outside the ROM, as line numbers of the first configuration or of the
    shorter one, and the number of ROM initialization lines that differ."""
    first_lines, first_blocks = first
    second_lines, second_blocks = second
    if index not in first_blocks or index not in second_blocks:
        return ["the ROM block is missing"], 0
    kept_first = outside_rom(first_lines, first_blocks, index)
    kept_second = outside_rom(second_lines, second_blocks, index)
    differing = [number for (number, a), (_, b) in zip(kept_first, kept_second) if a != b]
    if len(kept_first) != len(kept_second):
        differing.append(f"{len(kept_first)} against {len(kept_second)} lines")
    start, end, _ = first_blocks[index]
    other_start, other_end, _ = second_blocks[index]
    rom_lines = sum(a != b for a, b in zip(first_lines[start:end], second_lines[other_start:other_end]))
    return differing, rom_lines


def initial_words(cell):
    """The 2048 9-bit initialization words of a DP16KD cell. Each INITVAL parameter holds sixteen
    20-bit fields, each of two words in its low 18 bits, the lower word first."""
    words = []
    for index in range(64):
        value = int(cell["parameters"][f"INITVAL_{index:02X}"], 2)
        for field in range(16):
            pair = (value >> (20 * field)) & 0x3FFFF
            words += [pair & 0x1FF, pair >> 9]
    return words


def check_netlist(path, placeholder_path=None):
    """Failures of the ROM in a synthesized netlist, which must be exactly one block RAM holding
    every column of the placeholder. A ROM folded into logic, or synthesized without its content
    file or with another one, fails."""
    try:
        with open(path) as handle:
            netlist = json.load(handle)
    except (OSError, ValueError) as problem:
        raise InputError(f"cannot read {path}: {problem}") from None
    blocks = [(name, cell) for module in netlist["modules"].values()
              for name, cell in module.get("cells", {}).items()
              if cell["type"] in ("DP16KD", "PDPW16KD") and "identity_rom." in name]
    if len(blocks) != 1:
        return [f"{path} has {len(blocks)} block RAMs of the identity ROM, expected 1"]
    name, cell = blocks[0]
    content = [value for key, value in cell["parameters"].items() if key.startswith("INITVAL_")]
    print(f"identity-check: {path}: ROM is {cell['type']} {name}")
    if not content or not any("1" in value for value in content):
        return [f"{path}: the ROM block {name} has no content"]
    if placeholder_path and cell["type"] != "DP16KD":
        return [f"{path}: the content of a {cell['type']} cell is not read, only DP16KD"]
    if placeholder_path:
        found, (matched, _, _) = locate(read_hex(placeholder_path), {0: (0, 0, initial_words(cell))})
        if not found:
            return [f"{path}: the ROM block holds {matched} of the {WIDTH} columns of {placeholder_path}"]
        print(f"identity-check: {path}: the ROM block holds every column of {placeholder_path}, "
              f"{found[0][1]}-bit layout")
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="netlist written by synthesis")
    parser.add_argument("--placeholder", help="ROM content that synthesis used")
    parser.add_argument("--routed", help="text configuration written by nextpnr")
    parser.add_argument("--patched", nargs=2, action="append", default=[], metavar=("CONFIG", "IDENTITY"),
                        help="configuration written by ecpbram from the routed one, and its ROM content")
    parser.add_argument("--unpacked", nargs=2, action="append", default=[], metavar=("CONFIG", "IDENTITY"),
                        help="configuration unpacked from a bitstream, whose ROM is only read back")
    args = parser.parse_args()
    if not args.netlist and not (args.placeholder and args.routed):
        parser.error("give a netlist, or a placeholder and a routed configuration")

    failures = []
    try:
        if args.netlist:
            failures += check_netlist(args.netlist, args.placeholder)
        if args.placeholder and args.routed:
            failures += check_configurations(args)
    except InputError as problem:
        print(f"identity-check: FAIL {problem}")
        return 2

    for failure in failures:
        print(f"identity-check: FAIL {failure}")
    print(f"identity-check: {'fail' if failures else 'pass'}")
    return 1 if failures else 0


def check_configurations(args):
    """Failures of the routed and patched configurations."""
    placeholder = read_hex(args.placeholder)
    routed_lines, routed_blocks = read_config(args.routed)
    found, (matched, best_block, best_width) = locate(placeholder, routed_blocks)
    if not found:
        near = f", at best {matched} of {WIDTH} columns in block {best_block} ({best_width}-bit layout)" \
            if matched else ""
        return [f"the placeholder {args.placeholder} matches no block of {args.routed}{near}"]
    if len(found) > 1:
        return [f"the placeholder matches {len(found)} blocks of {args.routed} "
                f"({', '.join(str(location[0]) for location in found)}), and ecpbram would patch each"]
    location = found[0]
    index, data_width, mapping = location
    start, end, _ = routed_blocks[index]
    columns = "in order" if mapping == list(range(WIDTH)) else str(mapping)
    print(f"identity-check: {args.routed}: ROM in block {index}, {data_width}-bit layout, data bit columns "
          f"{columns}, initialization at lines {start + 1}-{end} of {len(routed_lines)}")

    failures = []
    groups = {"patched": [], "unpacked": []}
    for kind, configs in (("patched", args.patched), ("unpacked", args.unpacked)):
        for config, identity in configs:
            text = read_config(config)
            expected = read_hex(identity)
            rom = read_rom(text[1], location) if index in text[1] else None
            if rom != expected:
                failures.append(f"{config}: the ROM reads {describe(rom) if rom else 'nothing'}, "
                                f"{identity} holds {describe(expected)}")
            print(f"identity-check: {config}: ROM reads {describe(rom) if rom else 'nothing'}")
            groups[kind].append((config, text))

    # A patched configuration is the routed one with only the ROM's content changed. Unpacked
    # configurations are compared with each other only, since ecpunpack leaves out and orders
    # lines in its own way.
    pairs = [(args.routed, (routed_lines, routed_blocks), config, text) for config, text in groups["patched"]]
    for configs in groups.values():
        pairs += [(first, first_text, second, second_text)
                  for number, (first, first_text) in enumerate(configs)
                  for second, second_text in configs[number + 1:]]
    for first, first_text, second, second_text in pairs:
        differing, rom_lines = compare(first_text, second_text, index)
        if differing:
            failures.append(f"{first} and {second} differ outside the ROM at lines {differing[:5]}"
                            f"{' and more' if len(differing) > 5 else ''}")
        if rom_lines == 0:
            failures.append(f"{first} and {second} hold the same ROM content")
        print(f"identity-check: {first} and {second}: {rom_lines} ROM lines and "
              f"{len(differing)} other lines differ")
    return failures


if __name__ == "__main__":
    sys.exit(main())
