import re
import sys
from pathlib import Path

from order_lef import LefError, read_pins
from pin_table import TableError, places, read_table

HALF_TRACK = 0.024  # M4 and M5 pitch 0.048 um
EDGE_TOUCH = 0.05   # a pin shape ends this close to its die edge
SHOWN = 8

SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
FRAME = re.compile(r"^\s*(PIN\s|END\b|PORT\b|DIRECTION\s|USE\s|SHAPE\s|ANTENNA\w*\s|$)")


def shapes(pin):
    found = []
    layer = None
    for line in pin.lines:
        if LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif RECT.match(line):
            found.append((layer, [float(value) for value in RECT.match(line).groups()]))
        elif not FRAME.match(line):
            raise LefError(f"PIN {pin.name}: cannot read '{line.strip()}'")
    return found


def side(rect, width, height):
    x0, y0, x1, y1 = rect
    touched = [edge for edge, near in (("west", x0 <= EDGE_TOUCH), ("east", x1 >= width - EDGE_TOUCH),
                                       ("south", y0 <= EDGE_TOUCH), ("north", y1 >= height - EDGE_TOUCH)) if near]
    return touched[0] if len(touched) == 1 else "inside" if not touched else "corner"


def differences(lef_path, table_path):
    lines = Path(lef_path).read_text().splitlines()
    size = next((SIZE.match(line) for line in lines if SIZE.match(line)), None)
    if not size:
        raise LefError("no SIZE statement")
    width, height = float(size.group(1)), float(size.group(2))
    _, pins, _ = read_pins(lines)
    expected = places(read_table(table_path))
    signals = [pin for pin in pins if not pin.supply]
    found, misplaced = [], []

    # ORDER
    table_names = {place.name for place in expected}
    lef_names = {pin.name for pin in signals}
    found += [f"{name} is not in the table" for name in sorted(lef_names - table_names)]
    found += [f"{name} is not in the abstract" for name in sorted(table_names - lef_names)]
    lef_order = [pin.name for pin in signals if pin.name in table_names]
    table_order = [place.name for place in expected if place.name in lef_names]
    for index, (actual, wanted) in enumerate(zip(lef_order, table_order)):
        if actual != wanted:
            found.append(f"pin {index} is {actual}, the table has {wanted}")

    # SIDE, LAYER AND POSITION
    by_name = {place.name: place for place in expected}
    for pin in signals:
        place = by_name.get(pin.name)
        if not place:
            continue
        pin_shapes = shapes(pin)
        if not pin_shapes:
            misplaced.append(f"{pin.name} has no shape")
        for layer, rect in pin_shapes:
            edge = side(rect, width, height)
            along = (rect[1] + rect[3]) / 2 if edge in ("west", "east") else (rect[0] + rect[2]) / 2
            if edge != place.edge:
                misplaced.append(f"{pin.name} on the {edge} side, the table has {place.edge}")
            elif layer != place.layer:
                misplaced.append(f"{pin.name} on {layer}, the table has {place.layer}")
            elif abs(along - place.position) > HALF_TRACK + 1e-6:
                misplaced.append(f"{pin.name} at {along:.3f} um, the table has {place.position:.3f} um")
    return len(signals), found, misplaced


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_lef_pins.py ABSTRACT.lef PIN_ORDER")
    lef_path, table_path = sys.argv[1:]
    try:
        count, found, misplaced = differences(lef_path, table_path)
    except (TableError, LefError, OSError) as error:
        print(f"check_lef_pins: FAIL, cannot check {lef_path}: {error}")
        sys.exit(1)
    if found or misplaced:
        print(f"check_lef_pins: FAIL, {lef_path} against {table_path}: {len(found)} faults in the pin order "
              f"and {len(misplaced)} in side, layer or position")
        shown = found[:SHOWN - min(len(misplaced), SHOWN // 2)]
        shown += misplaced[:SHOWN - len(shown)]
        for line in shown:
            print(f"  {line}")
        sys.exit(1)
    print(f"check_lef_pins: PASS, {count} signal pins of {lef_path} in the order of {table_path}, "
          f"each on its side and layer and within {HALF_TRACK} um of its place")


if __name__ == "__main__":
    main()
