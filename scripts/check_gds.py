import sys
from collections import Counter

import klayout.db as db

# KLayout's -r runner exits with status 0 on sys.exit with a message, so
# every failure prints first and then exits with 1.
def fail(message):
    print(f"check_gds: FAIL: {message}")
    sys.exit(1)


gds_path = globals().get("in_gds")
def_path = globals().get("in_def")
top_name = globals().get("top")
if not gds_path or not def_path or not top_name:
    fail("give -rd in_gds=FILE -rd in_def=FILE -rd top=NAME")

# DEF COMPONENTS

declared = None
placed = Counter()
with open(def_path) as def_file:
    for line in def_file:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            declared = int(words[1])
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif declared is not None and words[:1] == ["-"]:
            if len(words) < 3:
                fail(f"unparsed component line: {line.strip()}")
            placed[words[2]] += 1
if declared is None:
    fail(f"no COMPONENTS section in {def_path}")
if sum(placed.values()) != declared:
    fail(f"{def_path} declares {declared} components, {sum(placed.values())} read")

# GDS REFERENCES

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"top cells are {tops}, expected {top_name}")
found = Counter()
for instance in layout.cell(top_name).each_inst():
    found[instance.cell.name] += instance.size()

# Every master of the DEF must be referenced as often as it is placed, and
# must hold geometry of its own.
errors = 0
for master, count in sorted(placed.items()):
    cell = layout.cell(master)
    if found[master] != count:
        print(f"check_gds: {master} placed {count} times in the DEF, referenced {found[master]} times in the GDS")
        errors += 1
    elif cell.is_empty() or cell.bbox().empty():
        print(f"check_gds: {master} is empty in the GDS")
        errors += 1
if errors:
    fail(f"{errors} masters of the DEF are missing or empty in the GDS")

standard = sum(count for name, count in placed.items() if name.startswith("sky130_fd_sc_hd__"))
fill = sum(count for name, count in placed.items() if name.startswith("sky130_fd_sc_hd__fill_"))
macros = {name: count for name, count in placed.items() if not name.startswith("sky130_fd_sc_hd__")}
vias = sum(count for name, count in found.items() if name.startswith("VIA_"))
print(f"check_gds: top cell {top_name}, {declared} components of {len(placed)} masters")
print(f"check_gds: {standard} standard cells ({fill} fill), {vias} via references")
for name, count in sorted(macros.items()):
    print(f"check_gds: {count} {name}")
print("check_gds: PASS")
