import json
import re
import sys

# The comparison sweeps every point once: exit 2 with a verdict of points left, and a count of open points
# that must be zero. Any other outcome leaves the list of changed registers unknown.
report = json.load(open(sys.argv[1]))
why = report.get("why", "")
match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", why)
if report.get("exit_code") != 2 or not match:
    sys.exit(f"changed_registers: no complete sweep in {sys.argv[1]}: {report.get('verdict')}, {why}")
differ, undecided = int(match.group(1)), int(match.group(2))
failing = report["diagnosis"]["failing"]
if undecided or differ != len(failing) or differ == 0:
    sys.exit(f"changed_registers: {differ} points differ, {undecided} undecided, {len(failing)} listed")

registers = set()
for point in failing:
    name, _, kind = point["candidate"].rpartition(":")
    if kind != "data" or point["golden"] != point["candidate"]:
        sys.exit(f"changed_registers: not a register's data pin in both netlists: {point['golden']}, {point['candidate']}")
    registers.add(re.sub(r"\$_[A-Z0-9_]+_$", "", name))
for register in sorted(registers):
    print(register)
