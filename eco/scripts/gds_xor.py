import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

THREADS = 4
TILE_UM = 500.0


# KLayout's -r runner exits with status 0 on sys.exit with a message, so a
# failure prints its line and exits with 1.
def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def note(message):
    print(f"gds_xor: {message}", flush=True)


# LAYER NAMES

def read_layer_names(pdk_root):
    path = os.path.join(pdk_root, "sky130A", "libs.tech", "klayout", "tech", "sky130A.lyp")
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"can't read the sky130A layer names from {path}: {error}")
    names = {}
    layers = defaultdict(set)
    for element in tree.iter("name"):
        match = re.fullmatch(r"(\S+) - (\d+)/(\d+)", (element.text or "").strip())
        if not match:
            continue
        full_name = match.group(1)
        key = (int(match.group(2)), int(match.group(3)))
        short_name = full_name.removesuffix(".drawing")
        names.setdefault(key, short_name)
        layers[full_name].add(key)
        layers[short_name].add(key)
    if not names:
        fail(f"no layer names found in {path}")
    return names, layers


def parse_allowed(text, layers):
    allowed = set()
    for entry in re.split(r"[\s,]+", text.strip()):
        if not entry:
            continue
        if re.fullmatch(r"\d+/\d+", entry):
            allowed.add(tuple(int(number) for number in entry.split("/")))
        elif entry in layers:
            allowed |= layers[entry]
        else:
            fail(f"allowed entry '{entry}' is neither a sky130A layer name nor a layer/datatype pair")
    return allowed


# READ

def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"can't read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def layer_index_map(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


# OBJECT COMPARISON

# Every difference below the top cell, and every shape and placement of the
# top cell found in one file only, by layer. A placement's windows are its
# bounding boxes on each layer.
class Differences:
    def __init__(self, base, changed, top_name):
        self.top_name = top_name
        self.windows = defaultdict(list)
        self.lower_cells = set()
        self.missing_cells = []
        self.top_shapes = 0
        self.top_instances = 0
        self.cell = None
        self.layer = None
        self.layouts = {"base": base, "changed": changed}
        self.keys = {side: {index: key for key, index in layer_index_map(layout).items()}
                     for side, layout in self.layouts.items()}

    def begin_cell(self, cell_base, cell_changed):
        self.cell = (cell_base or cell_changed).name

    def begin_layer(self, info, index_base, index_changed):
        self.layer = (info.layer, info.datatype)

    def missing(self, side, cell):
        other = "changed" if side == "base" else "base"
        self.missing_cells.append(f"cell {cell.name} is missing in the {other} file")

    def shape(self, box):
        if self.cell != self.top_name:
            self.lower_cells.add(self.cell)
            return
        self.top_shapes += 1
        self.windows[self.layer].append(box)

    def instance(self, side, array):
        if self.cell != self.top_name:
            self.lower_cells.add(self.cell)
            return
        self.top_instances += 1
        layout = self.layouts[side]
        for index, key in self.keys[side].items():
            box = array.bbox(layout, index)
            if not box.empty():
                self.windows[key].append(box)


def compare_objects(base_top, changed_top, differences):
    diff = db.LayoutDiff()
    diff.on_begin_cell(differences.begin_cell)
    diff.on_begin_layer(differences.begin_layer)
    diff.on_cell_in_a_only(lambda cell: differences.missing("base", cell))
    diff.on_cell_in_b_only(lambda cell: differences.missing("changed", cell))
    for event in ("on_polygon_in_a_only", "on_polygon_in_b_only"):
        getattr(diff, event)(lambda polygon, properties: differences.shape(polygon.bbox()))
    for event in ("on_text_in_a_only", "on_text_in_b_only"):
        getattr(diff, event)(lambda text, properties: differences.shape(text.bbox()))
    for event in ("on_edge_in_a_only", "on_edge_in_b_only"):
        getattr(diff, event)(lambda edge, properties: differences.shape(edge.bbox()))
    diff.on_instance_in_a_only(lambda array, properties: differences.instance("base", array))
    diff.on_instance_in_b_only(lambda array, properties: differences.instance("changed", array))

    # Boxes and paths are compared as polygons, so that a shape written in
    # another form is not taken for a change. Net names travel as shape
    # properties, which are no mask data and are left out.
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.DontSummarizeMissingLayers)
    return diff.compare(base_top, changed_top, flags)


# XOR

def text_keys(texts):
    return Counter((text.string, text.trans) for text in texts.each())


def window_xor(base, base_top, changed, changed_top, key, boxes):
    window = db.Region()
    for box in boxes:
        window.insert(box.enlarged(1, 1))
    window.merge()
    regions = []
    texts = []
    for layout, top in ((base, base_top), (changed, changed_top)):
        index = layer_index_map(layout).get(key)
        if index is None:
            regions.append(db.Region())
            texts.append(Counter())
            continue
        regions.append(db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)))
        texts.append(text_keys(db.Texts(db.RecursiveShapeIterator(layout, top, index, window, False))))
    return regions[0] ^ regions[1], texts


def flat_xor(base, base_top, changed, changed_top, key):
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = base.dbu
    texts = []
    empty = db.Region()
    for name, layout, top in (("base", base, base_top), ("changed", changed, changed_top)):
        index = layer_index_map(layout).get(key)
        if index is None:
            processor.input(name, empty)
            texts.append(Counter())
        else:
            processor.input(name, layout, top.cell_index(), index)
            texts.append(text_keys(db.Texts(top.begin_shapes_rec(index))))
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, base ^ changed)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return result, texts


# MAIN

def main():
    started = time.time()
    base_path = globals().get("base")
    changed_path = globals().get("changed")
    top_name = globals().get("top")
    report_path = globals().get("report")
    allowed_text = globals().get("allowed")
    method = globals().get("method") or "cells"
    if not (base_path and changed_path and top_name and report_path):
        fail("give -rd base=GDS -rd changed=GDS -rd top=CELL -rd report=FILE [-rd allowed=LAYERS]")
    if method not in ("cells", "flat"):
        fail(f"method '{method}' is neither cells nor flat")

    # A report left from an earlier run must not pass for this one.
    if os.path.exists(report_path):
        os.remove(report_path)

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set, so the sky130A layer names can't be read")
    names, name_layers = read_layer_names(pdk_root)
    allowed = None if allowed_text is None else parse_allowed(allowed_text, name_layers)

    def label(key):
        return f"{key[0]}/{key[1]} {names.get(key, f'{key[0]}/{key[1]}')}"

    base, base_top = read_layout(base_path, top_name)
    changed, changed_top = read_layout(changed_path, top_name)
    note(f"read both files in {time.time() - started:.1f} s")

    # STRUCTURE

    if abs(base.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ: {base.dbu} um in base, {changed.dbu} um in changed")
    failures = []
    if base_top.bbox() != changed_top.bbox():
        failures.append(f"top cell {top_name} bounding boxes differ: {base_top.dbbox()} in base, "
                        f"{changed_top.dbbox()} in changed")
    keys = sorted(set(layer_index_map(base)) | set(layer_index_map(changed)))

    # COMPARE AND XOR

    differences = Differences(base, changed, top_name)
    if method == "cells":
        step = time.time()
        compare_objects(base_top, changed_top, differences)
        note(f"compared cells in {time.time() - step:.1f} s: {differences.top_shapes} shapes and "
             f"{differences.top_instances} placements of {top_name} differ")
        failures += differences.missing_cells
        if differences.lower_cells:
            # The windows only hold when every cell below the top is the same
            # in both files, so a change inside one takes the whole XOR.
            note(f"cells below {top_name} differ ({', '.join(sorted(differences.lower_cells))}), XOR of the whole layout")
            method = "flat"
    else:
        failures += [f"cell {name} is missing in the changed file"
                     for name in sorted({cell.name for cell in base.each_cell()} - {cell.name for cell in changed.each_cell()})]
        failures += [f"cell {name} is missing in the base file"
                     for name in sorted({cell.name for cell in changed.each_cell()} - {cell.name for cell in base.each_cell()})]

    step = time.time()
    rows = []
    for key in keys:
        if method == "cells":
            boxes = differences.windows.get(key)
            if not boxes:
                rows.append((key, 0, 0, 0.0))
                continue
            xor, texts = window_xor(base, base_top, changed, changed_top, key, boxes)
        else:
            xor, texts = flat_xor(base, base_top, changed, changed_top, key)
        xor.merge()
        text_count = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        rows.append((key, xor.count(), text_count, xor.area() * base.dbu * base.dbu))
    note(f"XOR of {len(keys)} layers in {time.time() - step:.1f} s")

    # REPORT

    differing = [key for key, polygons, texts, area in rows if polygons or texts]
    if allowed is not None:
        failures += [f"{label(key)} differs and is not an allowed layer" for key in differing if key not in allowed]

    lines = [
        f"Mask layer XOR of {top_name}",
        f"base     {base_path}",
        f"changed  {changed_path}",
        f"method   {'per cell, XOR in windows around differing top-cell objects' if method == 'cells' else f'flat, tiled over {THREADS} threads'}",
        f"run time {time.time() - started:.1f} s",
    ]
    if allowed is not None:
        lines.append(f"allowed  {', '.join(label(key) for key in sorted(allowed))}")
    lines += ["", f"{'layer':<8} {'name':<20} {'xor polygons':>12} {'xor texts':>9} {'xor area um2':>14}  differs"]
    for key, polygons, texts, area in rows:
        layer = f"{key[0]}/{key[1]}"
        differs = "yes" if polygons or texts else "no"
        lines.append(f"{layer:<8} {names.get(key, layer):<20} {polygons:>12} {texts:>9} {area:>14.6f}  {differs}")
    lines.append("")
    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append(f"differing layers: {', '.join(label(key) for key in differing) if differing else 'none'}")

    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    note(f"report in {report_path}")
    sys.exit(1 if failures else 0)


try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"gds_xor stopped on {type(error).__name__}: {error}")
