#!/usr/bin/env python3
"""Check that Yosys synth_ecp5 maps the RAM wrappers to the intended ECP5 cells."""
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

# cells expected per top. The ROM with content must stay one block RAM with no logic, so that the
# FPGA flow can patch it, and without content it reads zero and must vanish.
EXPECTED = {
    "infer_ram_512x36": {"DP16KD": 1, "TRELLIS_DPR16X4": 0},
    "infer_ram_512x64": {"DP16KD": 2, "TRELLIS_DPR16X4": 0},
    "infer_ram_16x16": {"DP16KD": 0, "TRELLIS_DPR16X4": 4},
    "infer_ram_64x12_block": {"DP16KD": 1, "TRELLIS_DPR16X4": 0},
    "infer_fifo_512x36": {"DP16KD": 1, "TRELLIS_DPR16X4": 0},
    "infer_fifo_16x108": {"DP16KD": 0, "TRELLIS_DPR16X4": 27},
    "infer_rom_512x32": {"DP16KD": 1, "TRELLIS_DPR16X4": 0, "LUT4": 0, "TRELLIS_FF": 0},
    "infer_rom_512x32_empty": {"DP16KD": 0, "TRELLIS_DPR16X4": 0, "LUT4": 0, "TRELLIS_FF": 0},
}


def cell_counts(name, sources, work):
    top = name.removesuffix("_empty")
    options = ""
    if name == "infer_rom_512x32":
        content = os.path.join(work, "rom_content.hex")
        subprocess.run(["ecpbram", "-g", content, "-s", "1", "-w", "32", "-d", "512"], check=True)
        options = f' -G CONTENT="{content}"'
    script = f"read_slang {' '.join(sources)} --top {top}{options}; synth_ecp5 -nowidelut -top {top}; stat"
    log = os.path.join(work, f"{name}.log")
    with open(log, "w") as handle:
        result = subprocess.run(["yosys", "-p", script], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        sys.exit(f"{name}: yosys failed, see {log}")
    text = open(log).read()
    section = text[text.rindex("Printing statistics"):]
    counts = {cell: int(number) for number, cell in re.findall(r"^\s+(\d+)\s+(\w+)$", section, re.M)}
    if "wires" not in counts:
        sys.exit(f"{name}: no statistics, see {log}")
    return counts


def main():
    work = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "hostport", "infer")
    os.makedirs(work, exist_ok=True)
    files = [line.strip() for line in open(os.path.join(ROOT, "rtl", "prim", "files.f"))
             if line.strip() and not line.startswith("#")]
    sources = [os.path.join(ROOT, path) for path in files]
    sources.append(os.path.join(ROOT, "tests", "unit", "prim", "infer_tops.sv"))
    failures = 0
    print(f"{'top':22} {'DP16KD':>7} {'DPR16X4':>8} {'LUT4':>6} {'FF':>6}")
    for top, expected in EXPECTED.items():
        counts = cell_counts(top, sources, work)
        print(f"{top:22} {counts.get('DP16KD', 0):>7} {counts.get('TRELLIS_DPR16X4', 0):>8} "
              f"{counts.get('LUT4', 0):>6} {counts.get('TRELLIS_FF', 0):>6}")
        for cell, number in expected.items():
            if counts.get(cell, 0) != number:
                print(f"  {top}: {counts.get(cell, 0)} {cell}, expected {number}")
                failures += 1
    if failures:
        sys.exit(f"FAIL {failures} inference mismatches")
    print("PASS")


if __name__ == "__main__":
    main()
