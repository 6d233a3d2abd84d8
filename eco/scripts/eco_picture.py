import os
import re
import sys
import tempfile
import time

import klayout.db as db
import klayout.lay as lay

started = time.time()


# KLayout turns sys.exit("text") into a silent exit status 0, so the message
# is printed here and the status given as a number.
def fail(message):
    print(f"eco_picture: {message}", file=sys.stderr)
    sys.exit(1)


def_path = globals().get("def")
nets_path = globals().get("nets")
spares_path = globals().get("spares")
png_path = globals().get("png")
if not (def_path and nets_path and spares_path and png_path):
    fail("give -rd def=FILE -rd nets=FILE -rd spares=FILE -rd png=FILE [-rd margin=UM]")
try:
    margin = float(globals().get("margin", 20))
except ValueError:
    fail(f"margin {globals().get('margin')} is not a number of um")

flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set")
platform = os.path.join(flow_home, "platforms", "sky130hd")
lefs = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath("build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]
for path in [def_path, nets_path, spares_path] + lefs:
    if not os.path.isfile(path):
        fail(f"missing {path}")


# CHANGE LISTS
def first_words(path):
    with open(path) as stream:
        return [line.split()[0] for line in stream if line.split() and not line.startswith("#")]


changed = list(dict.fromkeys(first_words(nets_path)))
used = set(first_words(spares_path))
if not changed:
    fail(f"{nets_path} names no net")
if not used:
    fail(f"{spares_path} names no spare instance")

# CELL SIZES
sizes = {}
for path in lefs[1:]:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name.encode()] = (float(words[1]), float(words[3]))

# DEF TEXT
# Only the changed nets are given to the KLayout reader. A full read of the
# routed block takes about 5 s and 0.9 GB, and the nets' pins are not
# reachable through its API anyway.
with open(def_path, "rb") as stream:
    text = stream.read()
units = re.search(rb"\nUNITS DISTANCE MICRONS (\d+)", text)
if not units:
    fail(f"{def_path} has no UNITS line")
units = int(units[1])


def section(keyword, required=True):
    start = text.find(b"\n" + keyword + b" ")
    end = text.find(b"\nEND " + keyword, start) if start >= 0 else -1
    if start < 0 or end < 0:
        if required:
            fail(f"{def_path} has no {keyword.decode()} section")
        return None
    return start, end


components = section(b"COMPONENTS")
pins_section = section(b"PINS", required=False)
nets_section = section(b"NETS")
next_statement = re.compile(rb"\n[ \t]*- ")


# A name is tried as given and with its brackets escaped as in the DEF.
def find_statement(name, bounds):
    if bounds is None:
        return None
    start, end = bounds
    for spelling in dict.fromkeys([name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)]):
        key = b"- " + spelling.encode()
        at = text.find(key, start, end)
        while at >= 0:
            line = text.rfind(b"\n", 0, at) + 1
            follower = text[at + len(key):at + len(key) + 1]
            if not text[line:at].strip() and follower and follower in b" \t\r\n;":
                following = next_statement.search(text, at, end)
                return text[at:following.start() + 1 if following else end + 1]
            at = text.find(key, at + 1, end)
    return None


# CHANGED NETS
net_statements = {}
net_instances = {}
net_pins = {}
for name in changed:
    statement = find_statement(name, nets_section)
    if statement is None:
        fail(f"net {name} is not in {def_path}")
    if not re.search(rb"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s", statement):
        fail(f"net {name} has no routing in {def_path}")
    plus = re.search(rb"\s\+\s", statement)
    terminals = re.findall(rb"\(\s*(\S+)\s+(\S+)\s*\)", statement[:plus.start()] if plus else statement)
    net_statements[name] = statement
    net_instances[name] = [instance for instance, pin in terminals if instance not in (b"PIN", b"*")]
    net_pins[name] = [pin for instance, pin in terminals if instance == b"PIN"]

# ROUTING
# Each net is read on its own, since KLayout gives no net property to the
# via instances and the net is then known from the file.
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
header = text[:components[0] + 1]
metals = {"met1", "met2", "met3", "met4", "met5"}
cuts = {"mcon", "via", "via2", "via3", "via4"}
wires = {}
vias = {}
with tempfile.TemporaryDirectory() as folder:
    for number, name in enumerate(changed):
        pins = [find_statement(pin.decode(), pins_section) for pin in net_pins[name]]
        pins = [pin for pin in pins if pin]
        path = os.path.join(folder, f"net{number}.def")
        with open(path, "wb") as mini:
            mini.write(header)
            if pins:
                mini.write(b"PINS %d ;\n" % len(pins) + b"".join(pins) + b"END PINS\n")
            mini.write(b"NETS 1 ;\n" + net_statements[name] + b"END NETS\nEND DESIGN\n")
        layout = db.Layout()
        layout.read(path, options)
        top = layout.top_cell()
        top.flatten(-1, True)
        wires[name] = db.Region()
        vias[name] = db.Region()
        for index in layout.layer_indexes():
            layer_name = layout.get_info(index).name.split(".")[0]
            if layer_name in metals:
                wires[name].insert(top.shapes(index))
            elif layer_name in cuts:
                vias[name].insert(top.shapes(index))
        if wires[name].is_empty():
            fail(f"net {name} has no wire on met1 to met5 in {def_path}")
read_seconds = time.time() - started


# PLACEMENT
def outline(macro, x, y, orient):
    width, height = sizes[macro]
    width, height = round(width * units), round(height * units)
    if orient in (b"E", b"W", b"FE", b"FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


placement = re.compile(rb"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
pinned = {}
for name in changed:
    for instance in net_instances[name]:
        pinned.setdefault(instance, []).append(name)
for instance in list(pinned) + [spare.encode() for spare in used]:
    statement = find_statement(instance.decode(), components)
    match = placement.match(statement) if statement else None
    if not match:
        fail(f"instance {instance.decode()} is not placed in {def_path}")
    if match[2] not in sizes:
        fail(f"instance {instance.decode()} is a {match[2].decode()}, which no LEF holds")
    if instance.decode() in used and instance not in pinned:
        fail(f"used spare {instance.decode()} is on no changed net")

area = db.Box()
for name in changed:
    area += wires[name].bbox() + vias[name].bbox()
for instance in pinned:
    match = placement.match(find_statement(instance.decode(), components))
    area += outline(match[2], int(match[3]), int(match[4]), match[5])
window = area.enlarged(round(margin * units))

# The placement point is the lower left corner, so the search reaches back
# by the largest macro to catch a block that only overhangs the window.
reach = round(max(max(size) for size in sizes.values()) * units)
cells = []
for match in placement.finditer(text, components[0], components[1]):
    x, y = int(match[3]), int(match[4])
    if x > window.right or y > window.top or x < window.left - reach or y < window.bottom - reach:
        continue
    if match[2] not in sizes:
        continue
    box = outline(match[2], x, y, match[5])
    if box.overlaps(window):
        cells.append((match[1], match[2], box))

# IMAGE GEOMETRY
# The image is 1000 px wide. A column right of the window holds the legend
# and an enlarged view of the used spare, and it is widened for long net
# names. A tall window is limited to 1800 px high and leaves the column
# wider still.
image_width = 1000
pad = 12
stem = os.path.splitext(os.path.basename(def_path))[0]
longest = max([len(stem) + 14, len(", ".join(used)) + 8, 22] + [len(name) + 3 for name in changed])
column_pixels = min(520, max(330, round(longest * 0.82 * 14) + 3 * pad))
scale = min((image_width - column_pixels - 2 * pad) / (window.width() / units), 1800 / (window.height() / units))


def um(pixels):
    return round(pixels / scale * units)


# DRAWING LAYERS
picture = db.Layout()
picture.dbu = 1 / units
canvas = picture.create_cell("acq")
layers = {key: picture.layer(number, 0) for number, key in enumerate(
    ["macro", "cell", "spare", "used", "label_back", "via", "pinned", "frame", "ink"], start=1)}
net_colours = [0xe6194b, 0x1f4fd0, 0xc020c0, 0xf07800, 0x00a0a0, 0x8b4513, 0x6a3dd0, 0x606060]
net_layers = [picture.layer(100 + number, 0) for number in range(len(changed))]

# CELL KINDS
kinds = []
counts = {"macro": 0, "cell": 0, "spare": 0, "used": 0}
for instance, macro, box in cells:
    name = instance.decode()
    if macro.startswith(b"sky130_sram"):
        kind = "macro"
    elif not macro.startswith(b"sky130_fd_sc_hd__") or re.search(rb"tapvpwrvgnd|fill|decap", macro):
        continue
    elif name in used:
        kind = "used"
    elif name.startswith("spare_g"):
        kind = "spare"
    else:
        kind = "cell"
    kinds.append((kind, box, instance in pinned))
    counts[kind] += 1


def draw(frame, trans):
    marker = um(5) // 2
    for kind, box, on_net in kinds:
        clipped = box & frame
        if clipped.empty():
            continue
        shape = clipped.transformed(trans)
        canvas.shapes(layers[kind]).insert(shape)
        if on_net:
            canvas.shapes(layers["pinned"]).insert(shape)
    clip = db.Region(frame)
    for number, name in enumerate(changed):
        canvas.shapes(net_layers[number]).insert((wires[name] & clip).transformed(trans))
        for polygon in vias[name].each():
            centre = polygon.bbox().center()
            if frame.contains(centre):
                canvas.shapes(layers["via"]).insert(db.Box(trans * centre, trans * centre).enlarged(marker))
    canvas.shapes(layers["frame"]).insert(frame.transformed(trans))


# LABELS
# A label goes right of its cell, else left, above or below, stepping
# outwards until it clears the other labels and the cells on the changed
# nets. A white box under it keeps it readable over the cell outlines.
def write(string, anchor, size, halign=db.Text.HAlignLeft, valign=db.Text.VAlignBottom):
    shape = db.Text(string, db.Trans(db.Vector(anchor.x, anchor.y)))
    shape.size = size
    shape.halign = halign
    shape.valign = valign
    canvas.shapes(layers["ink"]).insert(shape)


def label_box(anchor, string, size, halign, valign):
    width = round(len(string) * 0.82 * size)
    left = anchor.x - (width if halign == db.Text.HAlignRight else 0)
    bottom = anchor.y - {db.Text.VAlignCenter: size // 2, db.Text.VAlignTop: size}.get(valign, 0)
    return db.Box(left, bottom, left + width, bottom + size).enlarged(um(2))


def place_label(string, box, bounds, obstacles):
    size = um(13)
    gap = um(4)
    left, right = db.Text.HAlignLeft, db.Text.HAlignRight
    tries = [(db.Point(box.right + gap, box.center().y), left, db.Text.VAlignCenter),
             (db.Point(box.left - gap, box.center().y), right, db.Text.VAlignCenter),
             (db.Point(box.left, box.top + gap), left, db.Text.VAlignBottom),
             (db.Point(box.left, box.bottom - gap), left, db.Text.VAlignTop)]
    for shift in range(1, 8):
        for offset in (shift * (size + gap), -shift * (size + gap)):
            tries.append((db.Point(box.right + gap, box.center().y + offset), left, db.Text.VAlignCenter))
            tries.append((db.Point(box.left - gap, box.center().y + offset), right, db.Text.VAlignCenter))
    chosen = tries[0]
    for anchor, halign, valign in tries:
        back = label_box(anchor, string, size, halign, valign)
        if bounds.contains(back.p1) and bounds.contains(back.p2) and not any(back.overlaps(other) for other in obstacles):
            chosen = (anchor, halign, valign)
            break
    back = label_box(chosen[0], string, size, chosen[1], chosen[2])
    obstacles.append(back)
    canvas.shapes(layers["label_back"]).insert(back)
    write(string, chosen[0], size, chosen[1], chosen[2])


def short_name(instance):
    name = instance.replace("\\", "").split("$")[0]
    return name.rsplit(".", 1)[-1]


named = []
for instance in pinned:
    name = instance.decode()
    match = placement.match(find_statement(name, components))
    box = outline(match[2], int(match[3]), int(match[4]), match[5])
    if name in used:
        named.append((name, box))
    elif not name.startswith("spare_g"):
        named.append((short_name(name), box))

# Unused spares are named once for their group, since a dozen names would
# cover the cells.
used_groups = {"_".join(spare.split("_")[:2]) for spare in used}
groups = {}
for instance, macro, box in cells:
    group = "_".join(instance.decode().split("_")[:2])
    if group in used_groups:
        groups[group] = groups.get(group, db.Box()) + box

# MAIN VIEW
draw(window, db.ICplxTrans())
obstacles = [box for kind, box, on_net in kinds if on_net]
for string, box in named + [(group, box) for group, box in groups.items()]:
    place_label(string, box, window, obstacles)

# LEGEND
column = window.right + um(2 * pad)
column_right = window.left - um(pad) + um(image_width - pad)
line = um(24)
cursor = window.top - um(14)


def legend_line(string, layer=None, size=um(14)):
    global cursor
    if layer is not None:
        canvas.shapes(layer).insert(db.Box(column, cursor - um(1), column + um(22), cursor + um(11)))
    write(string, db.Point(column + (um(30) if layer is not None else 0), cursor), size)
    cursor -= line


def scale_bar(pixels_per_um):
    global cursor
    length = max([1] + [length for length in (2, 5, 10, 20, 50, 100, 200, 500) if length * pixels_per_um <= 160])
    canvas.shapes(layers["ink"]).insert(db.Box(column, cursor, column + um(length * pixels_per_um), cursor + um(5)))
    cursor -= line
    legend_line(f"{length} um")


legend_line(f"{stem}: late change", size=um(17))
legend_line(f"x {window.left / units:.1f} to {window.right / units:.1f} um")
legend_line(f"y {window.bottom / units:.1f} to {window.top / units:.1f} um")
cursor -= line // 2
legend_line("Changed nets")
for number, name in enumerate(changed):
    legend_line(name.replace("\\", ""), net_layers[number])
cursor -= line // 2
legend_line("via", layers["via"])
legend_line("used spare", layers["used"])
legend_line("spare cell", layers["spare"])
legend_line("cell on a changed net", layers["pinned"])
legend_line("standard cell", layers["cell"])
if counts["macro"]:
    legend_line("SRAM macro", layers["macro"])
cursor -= line // 2
scale_bar(scale)

# DETAIL VIEW
# The used spare is drawn again below the legend at 20 px/um, where its
# pins and the tie net can be told apart. Its name is in the heading, since
# a label inside would cover the group.
magnification = 20 / scale
if magnification >= 1.5:
    width = round((column_right - column) / magnification)
    centre = db.Box()
    for kind, box, on_net in kinds:
        if kind == "used":
            centre += box
    centre = centre.center()
    detail = db.Box(centre.x - width // 2, centre.y - width * 3 // 8, centre.x + width // 2, centre.y + width * 3 // 8) & window
    cursor -= line
    legend_line(f"{', '.join(sorted(used))} (x{magnification:.1f})")
    top = cursor + line - um(8)
    trans = db.ICplxTrans(magnification, 0, False, db.Vector(round(column - magnification * detail.left),
                                                            round(top - magnification * detail.top)))
    draw(detail, trans)
    canvas.shapes(layers["frame"]).insert(detail)
    cursor = detail.transformed(trans).bottom - line
    scale_bar(20)

# RENDER
image_height = round(max(window.height(), window.top - cursor) / units * scale) + 2 * pad
target = db.Box(window.left - um(pad), window.top + um(pad) - um(image_height),
                window.left - um(pad) + um(image_width), window.top + um(pad))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()

# Later entries are drawn over earlier ones.
styles = [
    (layers["macro"], 0x5a78b4, 0x5a78b4, 5, 1),
    (layers["cell"], 0xb0b0b0, 0x909090, 1, 1),
    (layers["spare"], 0x8fdc8f, 0x208a20, 0, 1),
    (layers["used"], 0xffe000, 0x806000, 0, 2),
    (layers["label_back"], 0xffffff, 0xffffff, 0, 0),
] + [(layer, net_colours[number % len(net_colours)], net_colours[number % len(net_colours)], 0, 2)
     for number, layer in enumerate(net_layers)] + [
    (layers["via"], 0x000000, 0x000000, 0, 1),
    (layers["pinned"], 0x000000, 0x000000, 1, 2),
    (layers["frame"], 0x000000, 0x000000, 1, 1),
    (layers["ink"], 0x000000, 0x000000, 0, 0),
]
for layer, fill, frame, pattern, width in styles:
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.save_image_with_options(png_path, image_width, image_height, 0, 1, 0, target.to_dtype(picture.dbu), False)
print(f"eco_picture: {png_path}: {len(changed)} nets, {len(pinned)} instances on them, "
      f"{counts['cell']} cells and {counts['spare']} spares in the window, "
      f"DEF read {read_seconds:.1f} s, total {time.time() - started:.1f} s")
