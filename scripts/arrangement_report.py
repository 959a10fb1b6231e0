#!/usr/bin/env python3
"""Distances and free widths of a macro arrangement, from a placed DEF.

  arrangement_report.py DEF LEF...

For each tag copy: the Manhattan distance from its pin face (the mean of its two SRAMs' face middles) to
the face of the farthest bank (the mean of the bank's two SRAMs), and the free width in front of each
tag SRAM's face (to the nearest macro that overlaps it in height, or to the core's edge). For each bank:
the distance from its face to the placed registers of each result funnel (their mean position).
Exits 1 when the DEF or a LEF cannot be read or holds no tag or bank SRAMs."""
import re
import sys
from collections import defaultdict


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        with open(lef) as f:
            for line in f:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units, core, comps = None, None, []
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as f:
        section = None
        pending = ""
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "comp"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "comp":
                pending += line.strip() + " "
                if pending.rstrip().endswith(";"):
                    match = place.match(pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        comps.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                    pending = ""
            elif line.startswith("ROW ") and core is None:
                core = True
    if units is None or not comps:
        raise SystemExit(f"arrangement_report: cannot read {path}")
    return comps


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    sizes = read_sizes(sys.argv[2:])
    comps = read_def(sys.argv[1])
    macros = []
    for name, master, x, y, orient in comps:
        if master in ("fakeram_256x64", "fakeram7_64x256"):
            if master not in sizes:
                raise SystemExit(f"arrangement_report: no size for {master}")
            w, h = sizes[master]
            face_x = x if orient in ("N", "R0") else x + w
            kind = "tag" if master == "fakeram7_64x256" else "bank"
            index = re.search(kind + r"(\d+)", name).group(1)
            macros.append(dict(name=name, kind=kind, index=int(index), box=(x, y, x + w, y + h),
                               face=(face_x, y + h / 2), orient=orient))
    tags = defaultdict(list)
    banks = defaultdict(list)
    for m in macros:
        (tags if m["kind"] == "tag" else banks)[m["index"]].append(m)
    if len(tags) != 3 or len(banks) != 8:
        raise SystemExit(f"arrangement_report: {len(tags)} tag copies and {len(banks)} banks, expected 3 and 8")

    def mean_face(group):
        return (sum(m["face"][0] for m in group) / len(group), sum(m["face"][1] for m in group) / len(group))

    def dist(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    xs = [c[2] for c in comps]
    core_left = min(m["box"][0] for m in macros + [dict(box=(min(xs), 0, 0, 0))])
    print("tag copy  farthest bank  distance_um")
    worst = 0.0
    for index in sorted(tags):
        face = mean_face(tags[index])
        far = max(banks, key=lambda b: dist(face, mean_face(banks[b])))
        d = dist(face, mean_face(banks[far]))
        worst = max(worst, d)
        print(f"tag{index}      bank{far}          {d:7.1f}")
    print(f"tag to farthest bank, worst: {worst:.1f} um")

    print("tag SRAM free width in front of the face (um)")
    for m in sorted((m for m in macros if m["kind"] == "tag"), key=lambda m: m["name"]):
        x0, y0, x1, y1 = m["box"]
        west = m["orient"] in ("N", "R0")
        limit = core_left
        for other in macros:
            if other is m:
                continue
            ox0, oy0, ox1, oy1 = other["box"]
            if oy1 <= y0 or oy0 >= y1:
                continue
            if west and ox1 <= x0:
                limit = max(limit, ox1)
        print(f"  {m['name']:32s} {x0 - limit:6.2f}")

    funnels = {}
    for name, master, x, y, orient in comps:
        match = re.match(r"u_funnel(\d)\.", name)
        if match and master.startswith(("SDF", "DFF")):
            funnels.setdefault(match.group(1), []).append((x, y))
    if len(funnels) != 2:
        raise SystemExit("arrangement_report: no registers of the two result funnels in the DEF")
    print("bank to funnel registers (um)")
    worst = 0.0
    for f_index, points in sorted(funnels.items()):
        centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        dists = {b: dist(mean_face(banks[b]), centre) for b in banks}
        far = max(dists, key=dists.get)
        worst = max(worst, dists[far])
        print(f"  funnel{f_index} at ({centre[0]:.1f}, {centre[1]:.1f}), {len(points)} registers: "
              f"farthest bank{far} {dists[far]:.1f}, nearest {min(dists.values()):.1f}")
    print(f"bank to funnel, worst: {worst:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
