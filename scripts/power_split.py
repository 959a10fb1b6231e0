#!/usr/bin/env python3
"""Power of each release, with the SRAMs' own Liberty power, the power assumed per SRAM and the standard
cells' power shown apart, from the figures that each sign-off run wrote.

  power_split.py OUT.rst LABEL:REPORT_JSON:LIMITS_TOML [...]

Sign-off's macro group holds both the SRAMs' Liberty power and the power.macro_mw assumed for each SRAM,
so the assumed part (SRAM count times the limits file's figure) is taken off it. The standard cells'
power is the sum of the clock, sequential and combinational groups. The table is written to OUT.rst,
and the script exits 1 if a figure is missing, the limits file's core clock is not the period that the
report signs off, or the parts do not add up to the total within 0.01 mW."""
import json
import sys
import tomllib

SRAMS = {"fakeram_256x64": 16, "fakeram7_64x256": 6}
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "pad_power_mw", "leakage_power_mw"]


def split(report, limits):
    with open(report) as f:
        figures = json.load(f)["figures"]
    with open(limits, "rb") as f:
        limit_file = tomllib.load(f)
    assumed_each = limit_file["power"]["macro_mw"]
    # The limits file must be the configuration's own: its core clock is the period signed off.
    periods = [c["period_ns"] for c in limit_file["timing"]["clock"] if c["name"] == "clk" and "func" in c["modes"]]
    if periods != [figures.get("period_ns")]:
        raise SystemExit(f"power_split: {report} signs off {figures.get('period_ns')} ns, {limits} has {periods}")
    missing = [name for name in FIGURES if name not in figures]
    if missing or set(assumed_each) != set(SRAMS):
        raise SystemExit(f"power_split: {report}: missing {missing or 'an SRAM in power.macro_mw of ' + limits}")
    assumed = sum(count * assumed_each[name] for name, count in SRAMS.items())
    cells = figures["clock_power_mw"] + figures["sequential_power_mw"] + figures["combinational_power_mw"]
    liberty = figures["macro_power_mw"] - assumed
    total = figures["power_mw"]
    if abs(cells + liberty + assumed + figures["pad_power_mw"] - total) > 0.01 or liberty < 0:
        raise SystemExit(f"power_split: {report}: the parts do not add up to {total:.2f} mW")
    per_sram = sorted(set(assumed_each.values()))
    return dict(total=total, cells=cells, clock=figures["clock_power_mw"], liberty=liberty, assumed=assumed,
                per_sram=per_sram, leakage=figures["leakage_power_mw"])


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    columns = []
    for argument in sys.argv[2:]:
        label, report, limits = argument.split(":")
        columns.append((label, split(report, limits)))
    rows = [
        ("Total, workload run at TT", lambda p: f"{p['total']:.2f} mW"),
        ("Standard cells (clock, sequential and combinational groups)", lambda p: f"{p['cells']:.2f} mW"),
        ("of which the clock network", lambda p: f"{p['clock']:.2f} mW"),
        ("SRAMs, their own Liberty power", lambda p: f"{p['liberty']:.2f} mW"),
        ("SRAMs, assumed (22 x power.macro_mw)",
         lambda p: f"{p['assumed']:.2f} mW (22 x {'/'.join(f'{v:g}' for v in p['per_sram'])} mW)"),
        ("Leakage, all groups", lambda p: f"{p['leakage']:.2f} mW"),
    ]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure"]
    lines += [f"     - {label}" for label, _ in columns]
    for name, cell in rows:
        lines.append(f"   * - {name}")
        lines += [f"     - {cell(p)}" for _, p in columns]
    with open(sys.argv[1], "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
