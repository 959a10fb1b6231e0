#!/usr/bin/env python3
import argparse
import re
import sys

SIGNOFF_SDC = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"/opt/signoff"), "names the sign-off folder"),
    (re.compile(r"(?<![\w])sdc\.tcl\b"), "names sign-off's SDC procedures"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls a sign-off SDC procedure"),
    (re.compile(r"-reference_pin\b"), "counts from an inner pin"),
]

CLOCK_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_propagated_clock", "set_clock_transition",
}
PORT_COMMANDS = {"set_load", "set_driving_cell", "set_input_transition", "set_drive", "set_fanout_load"}
DELAY_COMMANDS = {"set_input_delay", "set_output_delay"}

SLACK = re.compile(r"\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)")


def text_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            for pattern, what in SIGNOFF_SDC:
                if pattern.search(code):
                    faults.append(f"{path}:{number}: {what}: {line.strip()}")
    return faults


def dump_lines(path):
    """Constraint lines of a write_sdc dump, by kind."""
    kinds = {"clocks": [], "ports": [], "delays": [], "exceptions": []}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#") or line.startswith("current_design"):
                continue
            command = line.split()[0]
            if command in CLOCK_COMMANDS:
                kinds["clocks"].append(line)
            elif command in PORT_COMMANDS:
                kinds["ports"].append(line)
            elif command in DELAY_COMMANDS:
                kinds["delays"].append(delay_key(line))
            else:
                kinds["exceptions"].append(line)
    return kinds


def delay_key(line):
    """A port delay without its value and reference pin: command, clock, edge, bound and port."""
    line = re.sub(r"\s-reference_pin \[get_pins \{[^}]*\}\]", "", line)
    line = re.sub(r"\s-reference_pin \[get_pins [^\]]*\]", "", line)
    line = re.sub(r"^(\S+) -?[0-9.]+ ", r"\1 ", line)
    return " ".join(line.split())


def compare_kind(name, source, handoff, faults):
    missing = sorted(set(source) - set(handoff))
    extra = sorted(set(handoff) - set(source))
    if len(source) != len(handoff) or missing or extra:
        faults.append(f"{name} differ: {len(missing)} only in the mode's, {len(extra)} only in the hand-off copy")
        for line in missing[:3]:
            faults.append(f"  only in the mode's: {line}")
        for line in extra[:3]:
            faults.append(f"  only in the hand-off copy: {line}")


def port_table(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"check_handoff_sdc: unparsed line in {path}: {line.rstrip()}")
            name, direction, _arrival, slack = fields
            values = {}
            for clock, edge, *numbers in SLACK.findall(slack):
                for label, number in zip(("rise min", "rise max", "fall min", "fall max"), numbers):
                    values[(clock, edge, label)] = None if number == "---" else float(number)
            if slack and not values:
                raise SystemExit(f"check_handoff_sdc: unparsed slack of {name} in {path}: {slack}")
            table[name] = (direction, values)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, help="the hand-off SDC")
    parser.add_argument("--source-dump", required=True)
    parser.add_argument("--handoff-dump", required=True)
    parser.add_argument("--source-table", required=True)
    parser.add_argument("--handoff-table", required=True)
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    arguments = parser.parse_args()

    faults = text_faults(arguments.handoff)

    source = dump_lines(arguments.source_dump)
    handoff = dump_lines(arguments.handoff_dump)
    if not source["clocks"]:
        faults.append(f"no clock in {arguments.source_dump}")
    for kind in ("clocks", "ports", "delays", "exceptions"):
        compare_kind(kind, source[kind], handoff[kind], faults)

    # The hand-off copy may be stricter than the mode's constraints, where the reference register
    # shares clock path with a port register, but never more lenient.
    source_table = port_table(arguments.source_table)
    handoff_table = port_table(arguments.handoff_table)
    if not any(value is not None for _, values in source_table.values() for value in values.values()):
        faults.append(f"no port of {arguments.source_table} has a slack")
    if set(source_table) != set(handoff_table):
        faults.append("the two tables hold different ports")
    lenient = []
    constrained = []
    stricter = (0.0, "")
    worst = {}
    for name in sorted(set(source_table) & set(handoff_table)):
        source_values = source_table[name][1]
        handoff_values = handoff_table[name][1]
        for key in sorted(set(source_values) | set(handoff_values)):
            before = source_values.get(key)
            after = handoff_values.get(key)
            if (before is None) != (after is None):
                constrained.append(f"{name} {' '.join(key)}")
                continue
            if before is None:
                continue
            bound = key[2].split()[1]
            worst[bound] = min(worst.get(bound, (after, name)), (after, name))
            if after > before + arguments.tolerance:
                lenient.append(f"{name} {' '.join(key)}: {after:.3f} against {before:.3f} ps")
            elif before - after > stricter[0]:
                stricter = (before - after, f"{name} {' '.join(key)}")
    if constrained:
        faults.append(f"{len(constrained)} port timings constrained in one copy only, such as {constrained[0]}")
    if lenient:
        faults.append(f"{len(lenient)} port slacks more lenient in the hand-off copy, such as {lenient[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"ports {len(handoff_table)}, clock lines {len(handoff['clocks'])}, port delays {len(handoff['delays'])}, "
          f"other constraints {len(handoff['exceptions'])}")
    if stricter[1]:
        print(f"largest tightening {stricter[0]:.3f} ps at {stricter[1]}")
    for bound in sorted(worst):
        print(f"worst port slack ({bound}) {worst[bound][0]:.3f} ps at {worst[bound][1]}")
    if faults:
        print(f"check_handoff_sdc: {arguments.handoff} FAIL")
        return 1
    print(f"check_handoff_sdc: {arguments.handoff} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
