#!/usr/bin/env python3
"""Leakage of a layout's standard cells by threshold-voltage flavour, from the Liberty files.

  python3 scripts/leakage_by_vt.py LAYOUT.def LIBERTY [LIBERTY ...]

Each cell's leakage is the mean of its state-dependent leakage values (every state taken as equally
likely), summed over the DEF's placed instances. It prints the count, leakage and share of each flavour
(L, R, SL) and exits 1 when a cell of the DEF has no leakage in the files given, or when a file cannot be
read. SRAM macros and physical-only cells (taps, fill, decap) are counted apart, as in the Vt-mix script.
It is an estimate by equal state probability, not the power of a workload.
"""
import collections
import gzip
import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
UNIT = re.compile(r"leakage_power_unit\s*:\s*\"?1?([pnum]?)W\"?")
VALUE = re.compile(r"^\s*value\s*:\s*\"?([-0-9.eE+]+)\"?\s*;")
WHEN = re.compile(r"^\s*when\s*:\s*\"([^\"]*)\"")
SCALE = {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp)")


def read_liberty(path, leakage):
    opener = gzip.open if path.endswith(".gz") else open
    scale = None
    cell = None
    in_leakage = False
    values = collections.defaultdict(list)
    with opener(path, "rt") as handle:
        for line in handle:
            if scale is None and UNIT.search(line):
                scale = SCALE[UNIT.search(line).group(1)]
            match = CELL.match(line)
            if match:
                cell = match.group(1)
                continue
            if cell and "leakage_power" in line and "(" in line and "cell_leakage_power" not in line:
                in_leakage = True
                value = None
                continue
            if in_leakage:
                if VALUE.match(line):
                    value = float(VALUE.match(line).group(1))
                elif WHEN.match(line):
                    values[(cell, WHEN.match(line).group(1))].append(value)
                elif "}" in line:
                    in_leakage = False
    if scale is None:
        raise SystemExit(f"leakage_by_vt: no leakage_power_unit in {path}")
    per_cell = collections.defaultdict(list)
    for (cell, _), found in values.items():
        per_cell[cell].append(sum(v for v in found if v is not None) * scale)
    for cell, states in per_cell.items():
        leakage[cell] = sum(states) / len(states)


def read_def(path):
    counts = collections.Counter()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components and line.lstrip().startswith("-"):
                fields = line.split()
                counts[fields[2]] += 1
    if not counts:
        raise SystemExit(f"leakage_by_vt: no components in {path}")
    return counts


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    leakage = {}
    for path in sys.argv[2:]:
        read_liberty(path, leakage)
    counts = read_def(sys.argv[1])
    by_flavour = collections.defaultdict(lambda: [0, 0.0])
    missing = []
    macros = 0
    physical = 0
    for master, count in counts.items():
        if master.startswith("fakeram"):
            macros += count
            continue
        if PHYSICAL.match(master):
            physical += count
            continue
        flavour = FLAVOUR.search(master)
        if not flavour or master not in leakage:
            missing.append(master)
            continue
        entry = by_flavour[flavour.group(1)]
        entry[0] += count
        entry[1] += count * leakage[master]
    if missing:
        print(f"leakage_by_vt: FAIL, no leakage for {len(missing)} cells: {', '.join(sorted(missing)[:8])}")
        return 1
    total = sum(entry[1] for entry in by_flavour.values())
    cells = sum(entry[0] for entry in by_flavour.values())
    print(f"leakage of {sys.argv[1]}, by equal state probability")
    print(f"{'flavour':8} {'cells':>8} {'cells %':>8} {'leakage mW':>11} {'leakage %':>10}")
    for name, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        count, power = by_flavour.get(name, [0, 0.0])
        print(f"{label:8} {count:8d} {100.0 * count / cells:8.2f} {power * 1e3:11.4f} {100.0 * power / total:10.2f}")
    print(f"{'total':8} {cells:8d} {100.0:8.2f} {total * 1e3:11.4f} {100.0:10.2f}")
    print(f"not counted: {macros} SRAM macros, {physical} physical-only cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
