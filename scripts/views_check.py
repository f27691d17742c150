import filecmp
import os
import re
import sys

import klayout.db

views_dir = os.environ["VIEWS_DIR"]
flow_dir = os.environ["FLOW_DIR"]
top = os.environ["TOP"]
macros = os.environ["MACROS"].split()
corners = ["SS", "FF"]
modes = ["func", "shift"]

failures = 0


def check(passed, message):
    global failures
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures += 1


def read_text(name):
    with open(os.path.join(views_dir, name)) as file:
        return file.read()


# EVERY VIEW PRESENT
expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}.pg.v", f"{top}.ir.rpt"]
for corner in corners:
    expected.append(f"{top}.{corner}.spef")
    for mode in modes:
        expected += [f"{top}.{mode}.{corner}.{kind}" for kind in ["lib", "sdc", "timing.rpt"]]
missing = [name for name in expected if not os.path.isfile(os.path.join(views_dir, name))
           or os.path.getsize(os.path.join(views_dir, name)) == 0]
check(not missing, f"{len(expected) - len(missing)} of {len(expected)} views present" +
      (f", missing or empty: {' '.join(missing)}" if missing else ""))

# GDS
# Read by KLayout: one top cell, the die as its bounding box, and every
# SRAM referenced by name
gds = os.path.join(views_dir, f"{top}.gds")
if os.path.isfile(gds):
    check(filecmp.cmp(gds, os.path.join(flow_dir, "final.gds"), shallow=False), f"{top}.gds equals {flow_dir}/final.gds")
    layout = klayout.db.Layout()
    layout.read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [top], f"{top}.gds top cells: {' '.join(tops)}")
    size = re.search(r"\n  SIZE ([0-9.]+) BY ([0-9.]+) ;", read_text(f"{top}.lef")) if os.path.isfile(
        os.path.join(views_dir, f"{top}.lef")) else None
    if tops == [top] and size:
        box = layout.top_cell().bbox()
        die = klayout.db.Box(0, 0, round(float(size.group(1)) / layout.dbu), round(float(size.group(2)) / layout.dbu))
        check(box == die, f"{top}.gds bounding box {box.to_dtype(layout.dbu)} um, die {die.to_dtype(layout.dbu)} um from {top}.lef")
        for macro in macros:
            index = layout.cell_by_name(macro) if layout.has_cell(macro) else None
            count = len(list(layout.cell(index).each_parent_inst())) if index is not None else 0
            check(count > 0, f"{top}.gds places {macro} {count} times")
    else:
        check(False, f"{top}.gds or {top}.lef unusable for the die check")

# CONSTRAINTS
# Self-contained: no file is sourced or read, and no path appears.
path = re.compile(r"(^|[\s{\"\[])(/|\./|\.\./|~/)|^\s*(source|read_\w+|include)\b|\.(sdc|tcl|lib|v|spef|gz)\b")
for corner in corners:
    for mode in modes:
        name = f"{top}.{mode}.{corner}.sdc"
        if not os.path.isfile(os.path.join(views_dir, name)):
            continue
        hits = [line.strip() for line in read_text(name).splitlines()
                if not line.startswith("#") and path.search(line)]
        check(not hits, f"{name} names no file" + (f": {hits[0][:80]}" if hits else ""))

# IR DROP
if os.path.isfile(os.path.join(views_dir, f"{top}.ir.rpt")):
    report = read_text(f"{top}.ir.rpt")
    for net in ["VDD", "VSS"]:
        found = re.search(rf"^{net} +(\d+) feed points, worst drop ([0-9.]+) mV, ([0-9.]+) % of ([0-9.]+) V", report, re.M)
        check(found is not None, f"{top}.ir.rpt {net}: " +
              (f"{found.group(2)} mV, {found.group(3)} % of {found.group(4)} V, {found.group(1)} feed points"
               if found else "no worst drop"))


# TIMING MODELS ACROSS CORNERS
# Clock-to-output at the smallest load of each output's rise, keyed by clock
# and port; the fast model must be faster on every arc.
def clock_to_output(text):
    delays = {}
    port = clock = kind = None
    for line in text.splitlines():
        found = re.search(r'pin\("(.+)"\)', line)
        if found:
            port, clock, kind = found.group(1), None, None
        found = re.search(r'related_pin : "(.+)"', line)
        if found:
            clock = found.group(1)
        found = re.search(r"timing_type : (\w+)", line)
        if found:
            kind = found.group(1)
        found = re.search(r'values\("(-?[0-9.]+)', line)
        if kind == "rising_edge" and found and (clock, port) not in delays:
            delays[(clock, port)] = float(found.group(1))
    return delays


for mode in modes:
    names = [f"{top}.{mode}.{corner}.lib" for corner in corners]
    if not all(os.path.isfile(os.path.join(views_dir, name)) for name in names):
        continue
    slow, fast = (clock_to_output(read_text(name)) for name in names)
    faster = [arc for arc in fast if arc in slow and fast[arc] < slow[arc]]
    example = next((arc for arc in sorted(fast) if arc[1].startswith("fab_") and arc in slow), None)
    if example:
        print(f"clock to output {mode} {example[0]} {example[1]}: FF {fast[example]} ps, SS {slow[example]} ps")
    check(faster and len(faster) == len(fast) == len(slow),
          f"{mode} clock to output at FF below SS on {len(faster)} of {len(fast)} arcs")

sys.exit(1 if failures else 0)
