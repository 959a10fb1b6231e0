#!/usr/bin/env python3
import re
import sys
from collections import Counter, defaultdict

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
BUFFER_MASTER = re.compile(r"^(BUF|HB\d|INV|CKINV)")

# Kinds in table order: label, step that adds them, counted in the total
KINDS = [
    ("logic", "Synthesized logic", "synthesis", True),
    ("scan", "Scan flops", "synthesis, swapped for scan twins after the floorplan", True),
    ("gates", "Clock gates", "synthesis", True),
    ("ties", "Tie cells", "tie repair at the floorplan", True),
    ("ports", "Port buffers", "port buffering at global placement, inputs rebuffered at global route", True),
    ("repair", "Repair buffers", "design and timing repair, floorplan to global route", True),
    ("rebuilt", "Logic rebuilt by timing repair", "setup repair at placement and clock tree", True),
    ("hold", "Hold cells", "hold repair at clock tree and global route", True),
    ("tree", "Clock tree buffers", "clock tree builder", True),
    ("tree_extra", "SRAM clock and gate delay buffers", "clock tree stage, after the tree", True),
    ("others", "Others", "any step, see the masters", True),
    ("taps", "Taps and end caps", "tap insertion", False),
    ("fill", "Fill and decap", "fill insertion", False),
    ("macros", "SRAM macros", "synthesis", False),
]

# Rule column
RULES = {
    "logic": "in the synthesis netlist, less the rows below",
    "scan": "in the synthesis netlist as a plain flop, placed as an SDF master",
    "gates": "in the synthesis netlist, ICG master",
    "ties": "LEF class CORE TIEHIGH or TIELOW",
    "ports": "named inputN, outputN or port_buffer_N",
    "repair": "named rebufferN or load_slewN",
    "rebuilt": "named remapN",
    "hold": "named holdN",
    "tree": "named clkbuf_*",
    "tree_extra": "named sram_clock_* or gate_delay_N",
    "others": "none of the above, by master",
    "taps": "LEF class CORE WELLTAP",
    "fill": "LEF class CORE SPACER",
    "macros": "LEF class BLOCK",
}
NAMED_KINDS = [
    ("ports", re.compile(r"^(input\d+|output\d+|port_buffer_\d+)$")),
    ("repair", re.compile(r"^(rebuffer\d+|load_slew\d+)$")),
    ("rebuilt", re.compile(r"^remap\d+$")),
    ("hold", re.compile(r"^hold\d+$")),
    ("tree", re.compile(r"^clkbuf_\w+$")),
    ("tree_extra", re.compile(r"^(sram_clock_\w+|gate_delay_\d+)$")),
]
BUFFER_KINDS = {"ports", "repair", "hold", "tree", "tree_extra"}
ADDED_KINDS = BUFFER_KINDS | {"rebuilt", "ties"}


def fail(message):
    sys.exit(f"cell_breakdown: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# LEF SIZES AND CLASSES
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        definitions = False
        for line in read(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                definitions = words[0] == "PROPERTYDEFINITIONS"
            elif definitions:
                continue
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": None, "area": None}
            elif name and words[0] == "CLASS":
                macros[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}: SIZE of {name} not understood: {line.strip()}")
                macros[name]["area"] = float(words[1]) * float(words[3])
            elif name and words[0] == "END" and words[1:2] == [name]:
                name = None
    for name, macro in macros.items():
        if macro["area"] is None or macro["class"] is None:
            fail(f"LEF macro {name} has no SIZE or no CLASS")
    return macros


# DEF COMPONENTS
def read_def(path):
    text = read(path)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no COMPONENTS section")
    components = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"{path}: component not understood: {' '.join(words)[:80]}")
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        source = words[words.index("SOURCE") + 1] if "SOURCE" in words[:-1] else "NETLIST"
        components.append((words[1].replace("\\", ""), words[2], status, source))
    if len(components) != int(section.group(1)):
        fail(f"{path}: read {len(components)} components, the DEF declares {section.group(1)}")
    return components


# SYNTHESIS NETLIST
def read_netlist(path):
    text = read(path)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        fail(f"{path}: {len(modules)} modules, a flat netlist has one")
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        master, name = match.groups()
        if master in VERILOG_WORDS:
            continue
        instances[name[1:] if name.startswith("\\") else name] = master
    if not instances:
        fail(f"{path}: no instances")
    return instances


def plain_twin(master):
    return re.sub(r"^SDFHx(\d+)_", r"DFFHQNx\1_", master)


def classify(name, master, lef_class, synthesized):
    if lef_class == "BLOCK":
        return "macros"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "taps"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "ties"
    if synthesized is not None:
        if master.startswith("SDF") and synthesized.startswith("DFF"):
            return "scan"
        if master.startswith("ICG"):
            return "gates"
        if master.startswith(("DFF", "SDF")):
            return "others"
        return "logic"
    for kind, pattern in NAMED_KINDS:
        if pattern.match(name):
            if kind in BUFFER_KINDS and not BUFFER_MASTER.match(master):
                return "others"
            return kind
    return "others"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return "\n".join(lines)


# READ
if len(sys.argv) < 4:
    sys.exit("usage: cell_breakdown.py ROUTED.def SYNTHESIS.v CELLS.lef [MORE.lef ...]")
def_path, netlist_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
macros = read_lefs(lef_paths)
components = read_def(def_path)
synthesis = read_netlist(netlist_path)

# CLASSIFY
counts = Counter()
areas = defaultdict(float)
others = defaultdict(list)
scan_added = 0.0
placed_names = set()
for name, master, status, source in components:
    if master not in macros:
        fail(f"{name}: master {master} is in no LEF given")
    if status not in ("PLACED", "FIXED"):
        fail(f"{name} ({master}) is {status or 'without a placement'}")
    lef_class = macros[master]["class"]
    synthesized = synthesis.get(name)
    if synthesized is not None and synthesized not in macros:
        fail(f"{name}: synthesized master {synthesized} is in no LEF given")
    kind = classify(name, master, lef_class, synthesized)
    counts[kind] += 1
    areas[kind] += macros[master]["area"]
    placed_names.add(name)
    if kind == "others":
        others[master].append(name)
    if kind == "scan":
        twin = plain_twin(master)
        if twin not in macros:
            fail(f"{name}: no plain flop {twin} for {master}")
        scan_added += macros[master]["area"] - macros[twin]["area"]

    # Inserted cells carry SOURCE TIMING, netlist cells none, so each kind is held to its origin.
    inserted = source == "TIMING"
    if synthesized is not None and inserted:
        fail(f"{name} ({master}) is in the synthesis netlist but was inserted by the layout")
    if synthesized is None and kind in ADDED_KINDS and not inserted:
        fail(f"{name} ({master}) is classed as added by a layout step but the DEF gives no SOURCE TIMING")

# SYNTHESIS TO LAYOUT
unknown = sorted(master for master in set(synthesis.values()) if master not in macros)
if unknown:
    fail(f"synthesis masters in no LEF given: {' '.join(unknown[:10])}")
synthesis_cells = {name: master for name, master in synthesis.items() if macros[master]["class"] != "BLOCK"}
removed = Counter()
for name, master in synthesis_cells.items():
    if name not in placed_names:
        family = "ties" if macros[master]["class"] in ("CORE TIEHIGH", "CORE TIELOW") else \
            "buffers" if master.startswith(("BUF", "HB")) else "inverters" if master.startswith("INV") else "logic"
        removed[family] += 1
synthesis_macros = len(synthesis) - len(synthesis_cells)
if synthesis_macros != counts["macros"]:
    fail(f"{synthesis_macros} SRAM macros in the synthesis netlist, {counts['macros']} in the DEF")

total_cells = sum(counts[kind] for kind, _, _, counted in KINDS if counted)
total_area = sum(areas[kind] for kind, _, _, counted in KINDS if counted)
kept = len(synthesis_cells) - sum(removed.values())
added = total_cells - kept

# REPORT
rows = []
for kind, label, step, counted in KINDS:
    rule = RULES[kind]
    if kind == "others":
        masters = ", ".join(f"{master} {len(names)} ({names[0]})" for master, names in sorted(others.items()))
        rule += f": {masters or 'none'}"
    area = number(areas[kind], 1)
    if kind == "scan":
        area += f" ({number(scan_added, 1)} more than plain flops)"
    if counted:
        rows.append([label, step, rule, number(counts[kind]), area])
    if kind == "others":
        rows.append(["**Placed standard cells**", "", "", f"**{number(total_cells)}**", f"**{number(total_area, 1)}**"])
for kind, label, step, counted in KINDS:
    if not counted:
        rows.append([f"{label} (not in the total)", step, RULES[kind], number(counts[kind]), number(areas[kind], 1)])
print(list_table(["Kind", "Added by", "Rule", "Cells", "Area (um2)"], rows, [22, 30, 30, 9, 9]))
print()

flow_rows = [
    ["Standard cells in the synthesis netlist", number(len(synthesis_cells))],
    ["Removed by the layout steps", f"{number(sum(removed.values()))} (buffers {number(removed['buffers'])}, inverters "
     f"{number(removed['inverters'])}, ties {number(removed['ties'])}, other logic {number(removed['logic'])})"],
    ["Kept, resized or swapped in place", number(kept)],
    ["Added by the layout steps", number(added)],
    ["Placed standard cells", number(total_cells)],
]
print(list_table(["From synthesis to layout", "Cells"], flow_rows, [50, 50]))
print()
print(f".. placed standard cells: {total_cells} in {def_path}")
