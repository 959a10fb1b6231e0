import re
import sys
from dataclasses import dataclass
from pathlib import Path

from pin_table import TableError, places, read_table

PIN_START = re.compile(r"^\s*PIN\s+(\S+)\s*$")
SUPPLY = re.compile(r"^\s*USE\s+(POWER|GROUND)\s*;")


class LefError(Exception):
    pass


@dataclass
class Pin:
    name: str
    lines: list
    supply: bool
    line_number: int


# Split a LEF into the lines before the first PIN, the PIN blocks, and the lines after the last one.
def read_pins(lines):
    head, pins, tail = [], [], []
    names = set()
    current = None
    for number, line in enumerate(lines, 1):
        if current:
            current.lines.append(line)
            current.supply |= bool(SUPPLY.match(line))
            if re.match(rf"^\s*END\s+{re.escape(current.name)}\s*$", line):
                if current.name in names:
                    raise LefError(f"PIN {current.name} is written twice")
                names.add(current.name)
                pins.append(current)
                current = None
            continue
        start = PIN_START.match(line)
        if start:
            if any(text.strip() for text in tail):
                raise LefError(f"line {number}: statements between PIN blocks, before PIN {start.group(1)}")
            tail = []
            current = Pin(start.group(1), [line], False, number)
        elif pins:
            tail.append(line)
        else:
            head.append(line)
    if current:
        raise LefError(f"PIN {current.name} from line {current.line_number} has no END")
    if not pins:
        raise LefError("no PIN blocks")
    if sum(1 for line in lines if re.match(r"^\s*MACRO\s", line)) != 1:
        raise LefError("the abstract must hold exactly one MACRO")
    return head, pins, tail


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: order_lef.py ABSTRACT.lef PIN_ORDER OUTPUT.lef")
    lef_path, table_path, output = sys.argv[1:]
    try:
        order = [place.name for place in places(read_table(table_path))]
        head, pins, tail = read_pins(Path(lef_path).read_text().splitlines())
    except (TableError, LefError, OSError) as error:
        sys.exit(f"order_lef: {error}")

    signals = {pin.name: pin for pin in pins if not pin.supply}
    missing = [name for name in order if name not in signals]
    listed = set(order)
    extra = [name for name in signals if name not in listed]
    if missing or extra:
        if extra:
            print(f"order_lef: pins of {lef_path} not in {table_path} ({len(extra)}): {' '.join(extra[:10])}")
        if missing:
            print(f"order_lef: pins of {table_path} not in {lef_path} ({len(missing)}): {' '.join(missing[:10])}")
        sys.exit(1)

    # Supply pins follow the signal pins, in the order the router wrote them.
    supplies = [pin for pin in pins if pin.supply]
    body = [line for name in order for line in signals[name].lines]
    body += [line for pin in supplies for line in pin.lines]
    Path(output).write_text("\n".join(head + body + tail) + "\n")
    print(f"order_lef: {len(order)} signal pins in pin order and {len(supplies)} supply pins written to {output}")


if __name__ == "__main__":
    main()
