"""Compare the pins of two abstracts: the same signal pins, in the same order, each with the same
direction, layers and shapes to the nanometre, on a macro of the same size.

  python3 -B scripts/compare_lef_pins.py REFERENCE.lef OTHER.lef

It exits 0 only when both files were read in full and no pin differs; any line of a pin that it cannot
read is an error, not a pass.
"""
import re
import sys
from pathlib import Path

from check_lef_pins import SIZE, shapes
from order_lef import LefError, read_pins

SHOWN = 10
DIRECTION = re.compile(r"^\s*DIRECTION\s+(\S+)\s*;")


def abstract(path):
    lines = Path(path).read_text().splitlines()
    size = next((SIZE.match(line).groups() for line in lines if SIZE.match(line)), None)
    if not size:
        raise LefError(f"{path}: no SIZE statement")
    _, pins, _ = read_pins(lines)
    signals = [pin for pin in pins if not pin.supply]
    if not signals:
        raise LefError(f"{path}: no signal pins")
    table = {}
    for pin in signals:
        direction = next((DIRECTION.match(line).group(1) for line in pin.lines if DIRECTION.match(line)), None)
        table[pin.name] = (direction, sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in shapes(pin)))
    return tuple(float(v) for v in size), [pin.name for pin in signals], table


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    reference, other = sys.argv[1], sys.argv[2]
    try:
        size_a, order_a, pins_a = abstract(reference)
        size_b, order_b, pins_b = abstract(other)
    except (OSError, LefError) as error:
        print(f"compare_lef_pins: FAIL, cannot read: {error}")
        return 1
    found = []
    if size_a != size_b:
        found.append(f"size {size_b[0]} x {size_b[1]} um, the reference has {size_a[0]} x {size_a[1]} um")
    found += [f"{name} is missing" for name in order_a if name not in pins_b]
    found += [f"{name} is not in the reference" for name in order_b if name not in pins_a]
    common_a = [name for name in order_a if name in pins_b]
    common_b = [name for name in order_b if name in pins_a]
    if common_a != common_b:
        index = next(i for i, (a, b) in enumerate(zip(common_a, common_b)) if a != b)
        found.append(f"order differs from pin {index}: {common_b[index]}, the reference has {common_a[index]}")
    for name in common_a:
        if pins_a[name][0] != pins_b[name][0]:
            found.append(f"{name}: direction {pins_b[name][0]}, the reference has {pins_a[name][0]}")
        if pins_a[name][1] != pins_b[name][1]:
            found.append(f"{name}: shapes {pins_b[name][1]}, the reference has {pins_a[name][1]}")
    if found:
        print(f"compare_lef_pins: FAIL, {other} against {reference}: {len(found)} differences")
        for line in found[:SHOWN]:
            print("  " + line)
        return 1
    print(f"compare_lef_pins: PASS, {other} has the {len(order_a)} signal pins of {reference} in the same "
          f"order, direction, layers and places, on a {size_a[0]} x {size_a[1]} um macro")
    return 0


if __name__ == "__main__":
    sys.exit(main())
