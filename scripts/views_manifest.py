#!/usr/bin/env python3
import datetime
import hashlib
import os
import re
import subprocess
import sys

CORNER_NAMES = {"slow": "slow (SS)", "fast": "fast (FF)"}
MODES = {"func": "functional", "shift": "scan shift"}


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def liberty_conditions(path):
    with open(path) as handle:
        head = handle.read(4000)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", head)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", head)
    if not voltage or not temperature:
        raise SystemExit(f"views_manifest: no operating conditions in {path}")
    return f"{float(voltage.group(1)):g} V, {float(temperature.group(1)):g} C"


def changed_files():
    # Optional locks off, so that reading the state of the checkout never rewrites its index.
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    result = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise SystemExit(f"views_manifest: git status failed: {result.stderr.strip()}")
    return [f"{line[3:]} ({'new' if line.startswith('??') else 'changed'})"
            for line in result.stdout.splitlines() if line.strip()]


def describe(name, views):
    corner = re.search(r"_(slow|fast)\b", name)
    corner = corner.group(1) if corner else None
    where = CORNER_NAMES[corner] if corner else "every corner"
    if name == "lsu.gds":
        return where, ("layout, with fakeram_256x64 and fakeram7_64x256 as empty cells that the parent "
                       "fills with its own SRAM layout")
    if name == "lsu.lef":
        return where, "abstract, pins listed in the pin order and placed as in the layout"
    if name == "lsu.v":
        return where, "routed netlist, scan chains and clock tree included"
    if name.endswith(".lib"):
        conditions = liberty_conditions(os.path.join(views, name))
        return f"{where}, {conditions}", ("timing model of the functional mode, without input drivers. An estimate, "
                                          "because the SRAMs have typical-only timing views")
    if name.endswith(".spef"):
        return where, "parasitics of the routed layout (the flow's one extraction rule set serves both corners)"
    mode = re.match(r"lsu_(\w+?)_(slow|fast)\.sdc$", name)
    if mode:
        return where, (f"constraints of the {MODES[mode.group(1)]} mode, port budgets as plain delays "
                       "from this corner's clock arrival")
    if name.startswith("lsu_insertion_"):
        return where, "insertion delay at the port registers, by clock and port group"
    raise SystemExit(f"views_manifest: no description for {name}")


def main():
    views = sys.argv[1]
    layout = os.environ["LAYOUT_DIR"]
    run = os.environ["LAYOUT_RUN"]
    eco = os.environ.get("LAYOUT_ECO", "").strip()
    grade = os.environ.get("LAYOUT_GRADE", "").strip()
    derivative = os.environ.get("LAYOUT_DERIVATIVE", "").strip()
    commit = os.environ.get("COMMIT", "")
    commit_id = os.environ.get("COMMIT_ID", "")
    if not commit or not commit_id:
        raise SystemExit("views_manifest: the commit of the checkout is unknown")
    changed = changed_files()

    names = sorted(name for name in os.listdir(views) if name != "MANIFEST")
    rows = [(name, *describe(name, views), digest(os.path.join(views, name))) for name in names]

    lines = [
        "lsu hand-off views",
        "",
        f"Layout: run {run}, {os.path.join(layout, '6_final.odb')} of {stamp(os.path.join(layout, '6_final.odb'))}",
        f"Checkout: {commit} ({commit_id})",
    ]
    if grade:
        lines.append(f"Grade: {grade}")
    if derivative:
        lines.append(f"Derivative: {derivative}")
    if eco:
        lines.append(f"ECO: {eco}")
    if changed:
        lines.append(f"Not committed: {', '.join(changed)}")
    lines += [
        f"Written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')} by make views",
        "",
        "Timing figures that pass through the SRAMs (fakeram_256x64, fakeram7_64x256) rest on their",
        "typical-only Liberty views with a 10% derate, at every corner, so they are estimates.",
        "",
    ]
    widths = [max(len(row[column]) for row in rows) for column in range(2)]
    lines.append(f"{'file':<{widths[0]}}  {'corner':<{widths[1]}}  sha256 (16)       content")
    for name, corner, content, sha in rows:
        lines.append(f"{name:<{widths[0]}}  {corner:<{widths[1]}}  {sha}  {content}")
    with open(os.path.join(views, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
