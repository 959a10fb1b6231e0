#!/usr/bin/env python3
"""Bench and design file of a derived release (the 975 MHz speed grade, the compact derivative), derived
from the released ones.

  grade_bench.py derive --tb tb --design design.json --source build/g975/source --out build/g975/design.json
  grade_bench.py check  --tb tb --design design.json --source build/g975/source --out build/g975/design.json
  grade_bench.py check  ... --id 4c53_5504 --period none     (the compact derivative: the ID value only)

derive copies the testbench into SOURCE/tb and writes the derived design file. It replaces two things only:
the ID register's value (0x4C53_5501 becomes --id, by default the grade's 0x4C53_5503) and the clock
period (1.111 ns becomes --period, by default the grade's 1.0256 ns; "none" keeps 1.111 ns and allows
no period change). In the design file the paths of the RTL and the bench also name the patched copy in
SOURCE.

check reads both sides again and fails on any other difference: a file more or less, a line more or less,
or a line that differs by anything but those replacements, and it fails unless the design file keeps
every run of the released one. It exits 0 only when every file was read and compared.
"""
import argparse
import json
import os
import re
import sys

OLD_ID, NEW_ID = "4c53_5501", "4c53_5503"
OLD_PERIOD, NEW_PERIOD = "1.111", "1.0256"
ID_RULE = PERIOD_RULE = None


def set_rules(new_id, new_period):
    """The replacements, as (pattern on a released line, replacement). A period is replaced only as a
    whole number, so that 1.1110 or 21.111 stay as they are. Without a new period the rule changes
    nothing, so a line with another period is a difference."""
    global NEW_ID, NEW_PERIOD, ID_RULE, PERIOD_RULE
    NEW_ID = new_id.lower()
    if not re.fullmatch(r"[0-9a-f]{4}_[0-9a-f]{4}", NEW_ID) or NEW_ID == OLD_ID:
        raise SystemExit(f"grade_bench: --id {new_id} is not a new ID value of the form 4c53_55xx")
    NEW_PERIOD = OLD_PERIOD if new_period == "none" else new_period
    ID_RULE = (re.compile(r"32'h" + OLD_ID + r"\b", re.IGNORECASE), "32'h" + NEW_ID)
    PERIOD_RULE = (re.compile(r"(?<![0-9.])" + re.escape(OLD_PERIOD) + r"(?![0-9])"), NEW_PERIOD)


def tb_files(root):
    found = []
    for folder, _, names in os.walk(root):
        for name in names:
            found.append(os.path.relpath(os.path.join(folder, name), root))
    return sorted(found)


def apply_rules(line, rules):
    for pattern, replacement in rules:
        line = pattern.sub(replacement, line)
    return line


def path_rule(source):
    # "rtl/x.sv", "tb/x.sv" and "tb" name the copy in SOURCE
    prefix = source.rstrip("/") + "/"
    return (re.compile(r'"(rtl/|tb/|tb")'), lambda m: '"' + prefix + m.group(1))


def derive(args):
    rules = [ID_RULE, PERIOD_RULE]
    out_tb = os.path.join(args.source, "tb")
    for name in tb_files(args.tb):
        src = os.path.join(args.tb, name)
        dst = os.path.join(out_tb, name)
        os.makedirs(os.path.dirname(dst), exist_ok=True)
        with open(src) as f:
            text = f.read()
        with open(dst, "w") as f:
            f.write("".join(apply_rules(l, rules) for l in text.splitlines(keepends=True)))
    with open(args.design) as f:
        lines = f.read().splitlines(keepends=True)
    rules_design = [PERIOD_RULE, path_rule(args.source)]
    with open(args.out, "w") as f:
        f.write("".join(apply_rules(l, rules_design) for l in lines))
    print(f"grade bench: derived {out_tb} and {args.out}")
    return 0


def compare(released, derived, rules, label, problems):
    """Line by line: a derived line must be the released line with the rules applied."""
    with open(released) as f:
        old = f.read().splitlines()
    with open(derived) as f:
        new = f.read().splitlines()
    if len(old) != len(new):
        problems.append(f"{label}: {len(new)} lines, the released file has {len(old)}")
        return 0
    changed = 0
    for number, (a, b) in enumerate(zip(old, new), 1):
        if a == b:
            continue
        if apply_rules(a, rules) == b:
            changed += 1
            continue
        problems.append(f"{label}:{number}: differs by more than the ID value and the period")
        problems.append(f"  (allowed: ID 0x{OLD_ID} to 0x{NEW_ID}, period {OLD_PERIOD} ns to {NEW_PERIOD} ns)")
        problems.append(f"  released: {a.strip()}")
        problems.append(f"  derived:  {b.strip()}")
    return changed


def check(args):
    problems = []
    out_tb = os.path.join(args.source, "tb")
    if not os.path.isdir(args.tb) or not os.path.isdir(out_tb):
        print(f"grade bench: FAIL, missing folder {args.tb} or {out_tb}")
        return 1
    old_files, new_files = tb_files(args.tb), tb_files(out_tb)
    for name in sorted(set(old_files) ^ set(new_files)):
        where = "only in the derived bench" if name in new_files else "missing from the derived bench"
        problems.append(f"tb/{name}: {where}")
    changed = 0
    for name in sorted(set(old_files) & set(new_files)):
        changed += compare(os.path.join(args.tb, name), os.path.join(out_tb, name),
                           [ID_RULE, PERIOD_RULE], f"tb/{name}", problems)
    design_changed = compare(args.design, args.out, [PERIOD_RULE, path_rule(args.source)],
                             "design file", problems)
    try:
        with open(args.design) as f:
            old_design = json.load(f)
        with open(args.out) as f:
            new_design = json.load(f)
        old_runs = old_design["bench"]["plusargs"]
        new_runs = new_design["bench"]["plusargs"]
        if old_runs != new_runs:
            problems.append(f"design file: runs {new_runs}, the released file has {old_runs}")
        if [c["period_ns"] for c in new_design["clocks"]] != [float(NEW_PERIOD)] * len(old_design["clocks"]):
            problems.append(f"design file: the clock period is not {NEW_PERIOD} ns")
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"design file: cannot read it ({error})")
    if changed == 0:
        problems.append("tb: no line carries the derived ID value or period")
    if problems:
        print("grade bench: FAIL")
        for line in problems:
            print("  " + line)
        return 1
    print(f"grade bench: PASS, {len(new_files)} bench files and the design file compared; "
          f"{changed} bench lines and {design_changed} design file lines differ, each only by the "
          f"ID value, the period or the path of the copy; {len(new_runs)} runs kept")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["derive", "check"])
    parser.add_argument("--tb", required=True, help="the released testbench folder")
    parser.add_argument("--design", required=True, help="the released design file")
    parser.add_argument("--source", required=True, help="the grade's copy of the design")
    parser.add_argument("--out", required=True, help="the grade's design file")
    parser.add_argument("--id", default=NEW_ID, help="the derived ID value, as 4c53_55xx")
    parser.add_argument("--period", default=NEW_PERIOD, help='the derived clock period in ns, or "none"')
    args = parser.parse_args()
    set_rules(args.id, args.period)
    return derive(args) if args.action == "derive" else check(args)


if __name__ == "__main__":
    sys.exit(main())
