#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import sys

import klayout.db as db

NOMINAL_WINDOW_UM = 10.0
HALO_UM = 0.7
MARKER_MARGIN_UM = 1.0
NEXT_WINDOW_MIN_SHAPES = 100
TAP_WIDTH_UM = 0.108
TAP_MARGIN_UM = 0.05
BOUNDARY_LAYER = (100, 0)
DIE_LAYER = (235, 0)
NOTE_PATTERN = re.compile(r"ran on (\d+) of the die's (\d+) windows")


class WindowError(Exception):
    pass


# GRID

class Grid:
    # The window files fit ceil(side / 10 um) equal windows along each side of the die,
    # 9.688 x 9.953 um here, and not 10 um squares with partial ones at the far edges.
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.columns = math.ceil(width / NOMINAL_WINDOW_UM - 1e-9)
        self.rows = math.ceil(height / NOMINAL_WINDOW_UM - 1e-9)
        self.pitch_x = width / self.columns
        self.pitch_y = height / self.rows

    def count(self):
        return self.columns * self.rows

    def windows(self):
        return [(column, row) for column in range(self.columns) for row in range(self.rows)]

    def box(self, window):
        column, row = window
        return (column * self.pitch_x, row * self.pitch_y,
                (column + 1) * self.pitch_x, (row + 1) * self.pitch_y)

    def touched(self, low, high, pitch, count, margin):
        first = max(0, math.ceil((low - margin) / pitch) - 1)
        last = min(count - 1, math.floor((high + margin) / pitch))
        return first, last

    def column_of(self, x):
        return min(self.columns - 1, max(0, int(x // self.pitch_x)))

    def row_of(self, y):
        return min(self.rows - 1, max(0, int(y // self.pitch_y)))


def outside(window, box, margin):
    x0, y0, x1, y1 = window
    return (box.right < x0 - margin or box.left > x1 + margin
            or box.top < y0 - margin or box.bottom > y1 + margin)


# DEF

def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise WindowError("no MACRO with a SIZE in " + " ".join(paths))
    return sizes


class Design:
    def __init__(self, path, macro_sizes):
        self.path = path
        self.scale = None
        self.die = None
        self.origins = set()
        self.placements = {}
        self.net_digests = {}
        self.net_windows = {}
        self.grid = None
        self.macros = []
        self.stripes = []
        self.wires = []
        self.read(macro_sizes)

    def read(self, macro_sizes):
        section = None
        pending = ""
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.scale = float(words[3])
                    elif words[0] == "DIEAREA":
                        self.die = [float(word) / self.scale for word in words if re.fullmatch(r"-?\d+", word)]
                        self.grid = Grid(self.die[2], self.die[3])
                    elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
                        section = words[0]
                elif words[:2] == ["END", section]:
                    section = None
                elif section == "COMPONENTS":
                    pending += " " + line.strip()
                    if pending.endswith(";"):
                        self.add_component(pending.split(), macro_sizes)
                        pending = ""
                elif words[0] == "-":
                    net = words[1]
                    if section == "NETS":
                        self.net_digests[net] = hashlib.md5(line.encode())
                        self.net_windows[net] = set()
                elif words[0] == "(":
                    if section == "NETS":
                        self.net_digests[net].update(line.encode())
                elif words[0] == "NEW" or words[:2] == ["+", "ROUTED"]:
                    if section == "NETS":
                        self.net_digests[net].update(line.encode())
                    self.add_route(words, section, number, net)
                elif words[0] != "+":
                    raise WindowError("%s line %d is not understood: %s" % (self.path, number, line.strip()))

        if self.scale is None or self.die is None or self.die[:2] != [0.0, 0.0]:
            raise WindowError(self.path + " has no UNITS or no DIEAREA from the origin")
        if not self.macros:
            raise WindowError(self.path + " places none of the macros " + ", ".join(sorted(macro_sizes)))
        if not self.wires or not self.stripes:
            raise WindowError(self.path + " has no routed signal wires or no power stripes")

    def add_component(self, words, macro_sizes):
        status = [key for key in ("PLACED", "FIXED") if key in words]
        if not status:
            return
        at = words.index(status[0])
        x, y, orientation = float(words[at + 2]), float(words[at + 3]), words[at + 5]
        self.origins.add((round(x), round(y)))
        cell = words[2]
        self.placements[words[1]] = (cell, x, y, orientation)
        if cell in macro_sizes:
            width, height = macro_sizes[cell]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = x / self.scale, y / self.scale
            self.macros.append((words[1], (x0, y0, x0 + width, y0 + height)))

    def add_route(self, words, section, number, net):
        at = 1 if words[0] == "NEW" else 2
        layer = words[at]
        if section == "SPECIALNETS":
            if "SHAPE" not in words:
                raise WindowError("%s line %d is a special wire without a shape" % (self.path, number))
            if words[words.index("SHAPE") + 1] != "STRIPE":
                return
        elif words[at + 1] == "TAPER":
            at += 1

        # Points, then a via, a patch or nothing
        points = []
        at = words.index("(")
        while at < len(words) and words[at] == "(":
            close = words.index(")", at)
            points.append(words[at + 1:close])
            at = close + 1
        rest = words[at:]
        if rest and rest[-1] == ";":
            rest = rest[:-1]
        if section == "NETS":
            for point in points:
                if point[0] != "*" and point[1] != "*":
                    self.net_windows[net].add((self.grid.column_of(float(point[0]) / self.scale),
                                               self.grid.row_of(float(point[1]) / self.scale)))
        if len(points) == 1 and (len(rest) == 1 or rest[:2] == ["RECT", "("]):
            return
        if len(points) != 2 or rest:
            raise WindowError("%s line %d is not understood: %s" % (self.path, number, " ".join(words)))
        (x0, y0), (x1, y1) = points[0][:2], points[1][:2]
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        segment = (layer, float(x0) / self.scale, float(y0) / self.scale,
                   float(x1) / self.scale, float(y1) / self.scale)
        if segment[1] != segment[3] and segment[2] != segment[4]:
            raise WindowError("%s line %d holds a diagonal wire" % (self.path, number))
        (self.stripes if section == "SPECIALNETS" else self.wires).append(segment)
        if section == "NETS":
            self.net_windows[net].update(length_per_window(self.grid, [segment]))


def changed_windows(base, design):
    # Windows where cells were added, moved or removed, or a net was routed again
    grid = design.grid
    windows = {}
    for name in set(base.placements) | set(design.placements):
        if base.placements.get(name) != design.placements.get(name):
            for placement in (base.placements.get(name), design.placements.get(name)):
                if placement:
                    window = (grid.column_of(placement[1] / design.scale), grid.row_of(placement[2] / design.scale))
                    windows.setdefault(window, set()).add("cell " + name)
    for name in set(base.net_digests) | set(design.net_digests):
        old, new = base.net_digests.get(name), design.net_digests.get(name)
        if old is None or new is None or old.digest() != new.digest():
            for window in base.net_windows.get(name, set()) | design.net_windows.get(name, set()):
                windows.setdefault(window, set()).add("net " + name)
    return windows


def length_per_window(grid, segments):
    totals = {}
    for _, x0, y0, x1, y1 in segments:
        if y0 == y1:
            low, high, pitch, count = min(x0, x1), max(x0, x1), grid.pitch_x, grid.columns
            cross = grid.row_of(y0)
        else:
            low, high, pitch, count = min(y0, y1), max(y0, y1), grid.pitch_y, grid.rows
            cross = grid.column_of(x0)
        for index in range(min(count - 1, int(low // pitch)), min(count - 1, int(high // pitch)) + 1):
            top = high if index == count - 1 else min(high, (index + 1) * pitch)
            part = max(0.0, top - max(low, index * pitch))
            key = (index, cross) if y0 == y1 else (cross, index)
            totals[key] = totals.get(key, 0.0) + part
    return totals


def macro_area_per_window(grid, macros):
    areas = {}
    for _, (x0, y0, x1, y1) in macros:
        for window in grid.windows():
            wx0, wy0, wx1, wy1 = grid.box(window)
            overlap = max(0.0, min(x1, wx1) - max(x0, wx0)) * max(0.0, min(y1, wy1) - max(y0, wy0))
            if overlap > 0:
                areas[window] = areas.get(window, 0.0) + overlap
    return areas


def origins_per_window(grid, design):
    # Cells only, the macros have no layout in the GDS
    macro_origins = {(round(box[0] * design.scale), round(box[1] * design.scale)) for _, box in design.macros}
    table = {}
    for origin in design.origins - macro_origins:
        window = (grid.column_of(origin[0] / design.scale), grid.row_of(origin[1] / design.scale))
        table.setdefault(window, set()).add(origin)
    return table


# WINDOW FILES

def check_deck_run(folder, number):
    gds = os.path.abspath(os.path.join(folder, "window%d.gds" % number))
    log = os.path.join(folder, "window%d.log" % number)
    command = log + ".cmd"
    for path in (log, command):
        if not os.path.isfile(path):
            raise WindowError(path + " is missing, so window%d.gds has no deck run" % number)
    with open(command) as handle:
        if "input=" + gds + " " not in handle.read():
            raise WindowError(command + " does not run the deck on " + gds)
    with open(log) as handle:
        if "DECK FINISHED" not in handle.read():
            raise WindowError(log + " does not end with DECK FINISHED")


def place_window(grid, path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        raise WindowError(path + " has %d top cells" % len(layout.top_cells()))
    top = layout.top_cells()[0]
    die = None
    shapes = []
    boundaries = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if (info.layer, info.datatype) == DIE_LAYER:
                die = box
                continue
            shapes.append(box)
            if (info.layer, info.datatype) == BOUNDARY_LAYER:
                boundaries.append(box)
    if die is None or abs(die.right - grid.width) > 1e-3 or abs(die.top - grid.height) > 1e-3:
        raise WindowError("%s has the die boundary %s, not the DEF's" % (path, die))
    if not shapes:
        raise WindowError(path + " holds no shapes")

    # Shapes that touch each window widened by the halo
    count = [[0] * (grid.rows + 1) for _ in range(grid.columns + 1)]
    for box in shapes:
        c0, c1 = grid.touched(box.left, box.right, grid.pitch_x, grid.columns, HALO_UM)
        r0, r1 = grid.touched(box.bottom, box.top, grid.pitch_y, grid.rows, HALO_UM)
        count[c0][r0] += 1
        count[c1 + 1][r0] -= 1
        count[c0][r1 + 1] -= 1
        count[c1 + 1][r1 + 1] += 1
    for column in range(grid.columns + 1):
        for row in range(grid.rows + 1):
            count[column][row] += ((count[column - 1][row] if column else 0)
                                   + (count[column][row - 1] if row else 0)
                                   - (count[column - 1][row - 1] if column and row else 0))
    ranked = sorted(grid.windows(), key=lambda window: -count[window[0]][window[1]])
    best, second = ranked[0], ranked[1]
    window = grid.box(best)

    # Each window file also holds one tap cell from outside the window, which can lie
    # several um away, so every shape outside the widened window must belong to it.
    far = [box for box in boundaries if outside(window, box, HALO_UM)]
    if len(far) > 1 or any(abs(box.width() - TAP_WIDTH_UM) > 1e-6 for box in far):
        raise WindowError("%s cannot be placed: %d cells lie outside window %s" % (path, len(far), best))
    tap = far[0].enlarged(TAP_MARGIN_UM, TAP_MARGIN_UM) if far else None
    stray = [box for box in shapes if outside(window, box, HALO_UM) and not (tap and box.inside(tap))]
    left_out = len(shapes) - count[second[0]][second[1]]
    if stray or left_out < NEXT_WINDOW_MIN_SHAPES:
        raise WindowError("%s cannot be placed: window %s leaves out %d of %d shapes, the next one %d"
                          % (path, best, len(shapes) - count[best[0]][best[1]], len(shapes), left_out))
    return best, boundaries, tap, left_out


def stray_markers(window, tap, path):
    # Markers lie on shapes that touch the widened window, and some of those reach
    # further out, so a marker needs only to touch a slightly wider window.
    if not os.path.isfile(path):
        raise WindowError(path + " is missing")
    stray = []
    with open(path) as handle:
        for value in re.findall(r"<value>[a-z-]+: ([^<]*)</value>", handle.read()):
            marker = db.DBox()
            for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", value):
                marker += db.DPoint(float(x), float(y))
            if marker.empty():
                raise WindowError("%s holds a marker without points: %s" % (path, value))
            if outside(window, marker, MARKER_MARGIN_UM) and not (tap and marker.inside(tap)):
                stray.append(value)
    return stray


def read_draw(grid, design, origins, label, folder):
    if not os.path.isdir(folder):
        raise WindowError(folder + " is not a folder")
    numbers = sorted(int(match.group(1)) for match in
                     (re.fullmatch(r"window(\d+)\.gds", name) for name in os.listdir(folder)) if match)
    if not numbers:
        raise WindowError(folder + " holds no window*.gds files")
    if numbers != list(range(len(numbers))):
        raise WindowError(folder + " has gaps in its window numbers")

    # Verdict and count of the draw from its own report
    report = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    if not os.path.isfile(report):
        raise WindowError(report + " is missing")
    with open(report) as handle:
        check = json.load(handle)["checks"]["drc"]
    noted = [match for match in (NOTE_PATTERN.search(note) for note in check.get("notes", [])) if match]
    if len(noted) != 1:
        raise WindowError(report + " does not say how many windows the deck ran on")
    drawn, total = int(noted[0].group(1)), int(noted[0].group(2))
    if total != grid.count() or drawn != len(numbers):
        raise WindowError("%s counts %d of %d windows, %s holds %d of %d"
                          % (report, drawn, total, folder, len(numbers), grid.count()))
    figures = check.get("figures", {})

    windows = {}
    margin = float("inf")
    for number in numbers:
        check_deck_run(folder, number)
        path = os.path.join(folder, "window%d.gds" % number)
        window, boundaries, tap, left_out = place_window(grid, path)
        margin = min(margin, left_out)
        if window in windows:
            raise WindowError("%s and window%d.gds both place at %s" % (windows[window], number, window))
        stray = stray_markers(grid.box(window), tap, os.path.join(folder, "window%d.lyrdb" % number))
        if stray:
            raise WindowError("%s at %s has %d markers outside it, the first at %s" % (path, window, len(stray), stray[0]))

        # Every cell placed in the window must be in its file at the same place
        placed = {(round(box.left * design.scale), round(box.bottom * design.scale)) for box in boundaries}
        missing = origins.get(window, set()) - placed
        if missing:
            raise WindowError("%s at %s lacks %d of the DEF's %d cells there"
                              % (path, window, len(missing), len(origins.get(window, ()))))
        windows[window] = "window%d.gds" % number

    return {"label": label, "status": check["status"], "windows": set(windows), "margin": margin,
            "violations": figures.get("drc_violations", {}).get("value"),
            "markers": figures.get("drc_stock_markers", {}).get("value")}


# REPORT

REGIONS = [
    ("logic", "L", "logic band, west of the macros"),
    ("channel", "C", "between the macros (channels, gap, L2 band)"),
    ("macro", "M", "under the SRAM macros (half the window or more)"),
    ("edge", "E", "die edge (outer ring, less macro windows)"),
]


def region_of(grid, window, macro_area, logic_east):
    x0, y0, x1, y1 = grid.box(window)
    if macro_area.get(window, 0.0) >= 0.5 * (x1 - x0) * (y1 - y0):
        return "macro"
    if window[0] in (0, grid.columns - 1) or window[1] in (0, grid.rows - 1):
        return "edge"
    return "logic" if x1 <= logic_east else "channel"


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for position, row in enumerate(cells):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if position == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--base-def")
    parser.add_argument("draws", nargs="+", metavar="SEED=FOLDER")
    arguments = parser.parse_args()

    macro_sizes = read_macro_sizes(arguments.macro_lef)
    design = Design(arguments.def_path, macro_sizes)
    grid = design.grid
    wire = length_per_window(grid, design.wires)
    straps = length_per_window(grid, design.stripes)
    macro_area = macro_area_per_window(grid, design.macros)
    logic_east = min(box[0] for _, box in design.macros)
    region = {window: region_of(grid, window, macro_area, logic_east) for window in grid.windows()}
    origins = origins_per_window(grid, design)

    draws = []
    for argument in arguments.draws:
        label, separator, folder = argument.partition("=")
        if not separator:
            raise WindowError("draw %s is not SEED=FOLDER" % argument)
        draws.append(read_draw(grid, design, origins, label, folder))

    # DRAWS AND THEIR UNION
    union = set()
    rows = []
    for draw in draws:
        new = draw["windows"] - union
        union |= draw["windows"]
        rows.append((draw["label"], draw["status"].upper(), draw["violations"], draw["markers"],
                     len(draw["windows"]), len(new), sum(1 for window in new if wire.get(window, 0) > 0),
                     len(union)))
    print("Windows of %.3f x %.3f um, %d columns by %d rows, %d in all."
          % (grid.pitch_x, grid.pitch_y, grid.columns, grid.rows, grid.count()))
    print()
    print(table(("Seed", "DRC", "Judged", "Stock markers", "Windows", "New", "New with wires", "Union"), rows))
    print()
    print("Union after the last draw: %d of %d windows (%.1f%%)."
          % (len(union), grid.count(), 100.0 * len(union) / grid.count()))
    print()
    print("Every window file was placed, and the next best window left out at least %d shapes."
          % min(draw["margin"] for draw in draws))
    print()

    # NEVER CHECKED, BY REGION
    unchecked = [window for window in grid.windows() if window not in union]
    rows = []
    for key, letter, name in REGIONS:
        members = [window for window in grid.windows() if region[window] == key]
        left = [window for window in members if window in unchecked]
        rows.append(("%s (%s)" % (name, letter), len(members), len(left),
                     sum(1 for window in left if wire.get(window, 0) > 0),
                     "%.0f" % sum(wire.get(window, 0) for window in left),
                     "%.0f" % sum(wire.get(window, 0) for window in members)))
    print(table(("Region", "Windows", "Never checked", "With wires", "Their wire (um)", "Region's wire (um)"), rows))
    print()

    # MAP, NORTH UP
    letters = {key: letter for key, letter, _ in REGIONS}
    print("::")
    print()
    for row in range(grid.rows - 1, -1, -1):
        marks = ["#" if (column, row) in union else letters[region[(column, row)]] for column in range(grid.columns)]
        print("  %2d  %s" % (row, " ".join(marks)))
    print("      " + " ".join(str(column % 10) for column in range(grid.columns)))
    print()

    # NEVER CHECKED, ONE BY ONE
    rows = []
    for window in sorted(unchecked, key=lambda window: (-wire.get(window, 0), window)):
        x0, y0, _, _ = grid.box(window)
        rows.append(("%d, %d" % window, "%.1f, %.1f" % (x0, y0), letters[region[window]],
                     "%.0f" % macro_area.get(window, 0.0), "%.0f" % straps.get(window, 0.0),
                     "%.0f" % wire.get(window, 0.0)))
    print(table(("Window", "Corner (um)", "Region", "Macro (um2)", "Straps (um)", "Signal wire (um)"), rows))

    # WINDOWS THAT THE ECO CHANGED
    if arguments.base_def:
        base = Design(arguments.base_def, macro_sizes)
        if base.die != design.die:
            raise WindowError("the two DEFs have different dies")
        changed = changed_windows(base, design)
        if not changed:
            raise WindowError("the DEF does not differ from " + arguments.base_def)
        rows = []
        for window in sorted(changed):
            seeds = [draw["label"] for draw in draws if window in draw["windows"]]
            cells = sorted(item[5:] for item in changed[window] if item.startswith("cell "))
            nets = sorted(item[4:] for item in changed[window] if item.startswith("net "))
            rows.append(("%d, %d" % window, letters[region[window]], ", ".join(seeds) or "never",
                         len(cells), len(nets)))
        print()
        print("Windows that differ from %s (cells added, moved or removed, nets routed again):"
              % arguments.base_def)
        print()
        print(table(("Window", "Region", "Checked in seed", "Cells changed", "Nets changed"), rows))

    failed = [draw["label"] for draw in draws if draw["status"] != "pass"]
    if failed:
        print("drc_windows.py: DRC did not pass in draw " + ", ".join(failed), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except WindowError as error:
        print("drc_windows.py: " + str(error), file=sys.stderr)
        sys.exit(2)
