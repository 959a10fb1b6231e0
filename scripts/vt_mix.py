import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 32.0

# Taps, fill and decap are physical-only and stay out of the count.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")
SRAM = re.compile(r"^fakeram")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("vt_mix: no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        sys.exit(f"vt_mix: read {len(masters)} components, the DEF declares {section.group(1)}")
    return masters


def verilog_masters(text):
    masters = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in VERILOG_WORDS:
            masters.append(match.group(1))
    return masters


# READ
path = sys.argv[1] if len(sys.argv) == 2 else sys.exit("usage: vt_mix.py DESIGN.def|NETLIST.v")
try:
    text = open(path).read()
except OSError as error:
    sys.exit(f"vt_mix: {error}")
masters = def_masters(text) if re.search(r"^DESIGN\s", text, re.M) else verilog_masters(text)

# CLASSIFY
counts = Counter()
unknown = Counter()
for master in masters:
    suffix = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    if PHYSICAL_ONLY.match(master):
        counts["physical-only"] += 1
    elif SRAM.match(master):
        counts["SRAM"] += 1
    elif suffix:
        counts[VT_SUFFIX[suffix.group(1)]] += 1
    else:
        unknown[master] += 1

# REPORT
cells = counts["LVT"] + counts["RVT"] + counts["SLVT"]
print(f"vt_mix: {path}")
print(f"{'class':<14}{'cells':>8}{'share':>9}")
for name in ("LVT", "RVT", "SLVT"):
    share = 100.0 * counts[name] / cells if cells else 0.0
    print(f"{name:<14}{counts[name]:>8}{share:>8.1f}%")
print(f"{'standard':<14}{cells:>8}")
print(f"{'SRAM':<14}{counts['SRAM']:>8}   (not in the share)")
print(f"{'physical-only':<14}{counts['physical-only']:>8}   (taps, fill and decap, not in the share)")

failed = False
if unknown:
    print("FAIL: cells of no known Vt: " + ", ".join(f"{name} ({count})" for name, count in unknown.most_common(10)))
    failed = True
if cells == 0:
    print("FAIL: no standard cells found")
    failed = True
else:
    slvt = 100.0 * counts["SLVT"] / cells
    verdict = "PASS" if slvt <= SLVT_LIMIT_PCT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict}: SLVT is {slvt:.2f}% of the standard cells, limit {SLVT_LIMIT_PCT:.0f}%")
sys.exit(1 if failed else 0)
