#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# layout_picture.py : placed layout to PNG
# ----------------------------------------------------------------------------

import argparse
import collections
import math
import pathlib
import re

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
MARGIN = 16
TITLE_SIZE = 15
LEGEND_SIZE = 13
LABEL_SIZE = 16
LEGEND_ROW = 22
SWATCH = 14
# Sans font metrics by text size
SANS_FONT = 2
CHARACTER_WIDTH = 0.85
LINE_PITCH = 1.7
LINE_HEIGHT = 1.3
OVERSAMPLING = 1

UNIT_COLORS = [0x4E79A7, 0xF28E2B, 0xE15759, 0x76B7B2, 0x59A14F, 0xEDC948,
               0xB07AA1, 0xFF9DA7, 0x9C755F, 0x86BCB6, 0x8CD17D, 0xD4A6C8]
OWN_COLOR = 0xBAB0AC
LOOSE_COLOR = 0xDDDDDD
BLOCK_COLOR = 0x5B5FA8
MACRO_FILL = 0xF7F7F7
STRAP_COLORS = [0xA9BCD6, 0xD9B8D9]
PIN_COLOR = 0xC00000
INK = 0x202020
SOLID = 0
HOLLOW = 1
LEFT_HATCHED = 5
RIGHT_HATCHED = 9

OWN_LOGIC = "(own logic)"
LOOSE = "(taps, unassigned)"
SMALL_UNIT_SHARE = 0.005
FANOUT_LIMIT = 24
MACRO_ROWS = 10
STRAP_LAYERS = 2
PIN_MARK = 4
SUPPLY_PIN_LENGTH = 2.0


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def path_of(name):
    return re.split(r"[./]", name)


def unit_of(name):
    parts = path_of(name)
    if len(parts) > 1:
        return parts[0]
    # Synthesis names each flop after the wire it drives, with _reg.
    if name.endswith("_reg"):
        return OWN_LOGIC
    return None


def read_layout(def_path, lef_paths, technology_path, dbu):
    technology = db.Technology()
    technology.load(str(technology_path))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.dbu = dbu
    config.paths_relative_to_cwd = True
    # LEF geometry also for macros whose FOREIGN names a GDS cell
    config.macro_resolution_mode = 1
    outline_name = config.cell_outline_layer
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(def_path), options)
    outline = next(index for index in layout.layer_indexes()
                   if layout.get_info(index).name == outline_name)
    return layout, outline


def read_nets(text):
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    nets = []
    for statement in text[begin:end].split(";")[1:]:
        members = [unescape(instance)
                   for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
                   if instance != "PIN"]
        if 1 < len(members) <= FANOUT_LIMIT:
            nets.append(members)
    return nets


def placements(layout, outline):
    outlines = {}
    cells = []
    for instance in layout.top_cell().each_inst():
        name = instance.property(1)
        if name is None:
            continue
        index = instance.cell_index
        if index not in outlines:
            outlines[index] = layout.cell(index).dbbox_per_layer(outline)
        cells.append((name, instance.cell.name, outlines[index].transformed(instance.dcplx_trans)))

    heights = collections.Counter(round(box.height(), 3) for _, _, box in cells)
    limit = MACRO_ROWS * heights.most_common(1)[0][0]
    standard = [cell for cell in cells if cell[2].height() <= limit]
    macros = [cell for cell in cells if cell[2].height() > limit]
    return standard, macros


# Flattened logic keeps no instance path; only the flops do. A cell without
# one takes the unit of the nearest flop through nets of small fanout.
def assign_units(names, nets):
    units = {name: unit_of(name) for name in names}
    nets_of = collections.defaultdict(list)
    for index, members in enumerate(nets):
        for member in members:
            nets_of[member].append(index)

    queue = collections.deque(name for name in names if units[name])
    while queue:
        name = queue.popleft()
        for index in nets_of[name]:
            for member in nets[index]:
                if member in units and units[member] is None:
                    units[member] = units[name]
                    queue.append(member)
    return units


def group_units(units):
    counts = collections.Counter(units.values())
    stems = collections.Counter(re.sub(r"\d+$", "", unit) for unit in counts
                                if unit not in (None, OWN_LOGIC))
    groups = {None: LOOSE, OWN_LOGIC: OWN_LOGIC}
    for unit in counts:
        if unit not in groups:
            stem = re.sub(r"\d+$", "", unit)
            groups[unit] = stem + "*" if stem != unit and stems[stem] > 1 else unit

    sizes = collections.Counter()
    for unit, count in counts.items():
        sizes[groups[unit]] += count
    for unit, group in groups.items():
        if group not in (LOOSE, OWN_LOGIC) and sizes[group] < SMALL_UNIT_SHARE * len(units):
            groups[unit] = OWN_LOGIC
    return {unit: groups[unit] for unit in counts}


def text_width(line, size):
    return CHARACTER_WIDTH * size * len(line)


def shared_levels(paths):
    shared = 0
    while len(paths) > 1 and all(len(path) > shared + 1 for path in paths) and \
            len({tuple(path[-shared - 1:]) for path in paths}) == 1:
        shared += 1
    return shared


def fitted_label(lines, box, cap):
    width = max(len(line) for line in lines) * CHARACTER_WIDTH
    height = LINE_PITCH * (len(lines) - 1) + LINE_HEIGHT
    across = min(0.9 * box.width() / width, 0.9 * box.height() / height)
    along = min(0.9 * box.height() / width, 0.9 * box.width() / height)
    rotation = db.DTrans.R90 if along > across else db.DTrans.R0
    return min(max(across, along), cap), rotation


class Picture:

    def __init__(self, dbu, name):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.cell = self.layout.create_cell(name)
        self.styles = []

    def layer(self, color, pattern=SOLID, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, color, pattern, color if frame is None else frame, width))
        return self.cell.shapes(index)

    def text(self, shapes, string, x, y, size, rotation=db.DTrans.R0,
             halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.halign = halign
        text.valign = valign
        shapes.insert(text)

    def render(self, path, box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-font", str(SANS_FONT))
        view.set_config("text-color", "#%06x" % INK)
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell_name = self.cell.name

        for layer, color, pattern, frame, line_width in self.styles:
            info = self.layout.get_info(layer)
            properties = lay.LayerPropertiesNode()
            properties.source = "%d/%d@1" % (info.layer, info.datatype)
            properties.fill_color = color
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = line_width
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        view.save_image_with_options(str(path), width, height, 0, OVERSAMPLING, 0, box, False)


def draw(layout, outline, standard, macros, groups, unit_groups, stage, output):
    top = layout.top_cell()
    die = db.Region(top.shapes(outline))
    frame = die.bbox().to_dtype(layout.dbu)
    picture = Picture(layout.dbu, top.name)

    # Units by size
    sizes = collections.Counter(groups[name] for name, _, _ in standard)
    order = [group for group, _ in sizes.most_common() if group not in (OWN_LOGIC, LOOSE)]
    colors = dict(zip(order, UNIT_COLORS * len(order)))
    colors[OWN_LOGIC] = OWN_COLOR
    colors[LOOSE] = LOOSE_COLOR
    units = [group for group in order + [OWN_LOGIC, LOOSE] if sizes[group]]

    # Straps on the top metals
    metals = sorted((int(layout.get_info(index).name[1:]), index)
                    for index in layout.layer_indexes()
                    if re.fullmatch(r"M\d+", layout.get_info(index).name or "")
                    and not top.shapes(index).is_empty())
    straps = list(zip(reversed(metals[-STRAP_LAYERS:]), STRAP_COLORS))

    # Legend entries
    entries = [("%s  %s" % (group, format(sizes[group], ",")), colors[group], SOLID)
               for group in units]
    if macros:
        entries.append(("macros", BLOCK_COLOR, LEFT_HATCHED))
    for (level, _), color in straps:
        entries.append(("power straps M%d" % level, color, RIGHT_HATCHED))
    entries.append(("pins", PIN_COLOR, SOLID))

    # Scale and frame
    scale = (WIDTH - 2 * MARGIN) / frame.width()
    pixel = 1 / scale
    column = SWATCH + 8 + 24 + max(text_width(line, LEGEND_SIZE) for line, _, _ in entries)
    columns = max(1, int((WIDTH - 2 * MARGIN) // column))
    rows = math.ceil(len(entries) / columns)
    title_band = 3 * TITLE_SIZE
    legend_band = MARGIN + rows * LEGEND_ROW
    height = round(2 * MARGIN + title_band + frame.height() * scale + legend_band)
    box = db.DBox(frame.left - MARGIN * pixel, frame.top + (title_band + MARGIN - height) * pixel,
                  frame.right + MARGIN * pixel, frame.top + (title_band + MARGIN) * pixel)

    # Die outline
    picture.layer(0xFFFFFF, HOLLOW, INK, 2).insert(die)

    # Standard cells
    cell_shapes = {group: picture.layer(colors[group]) for group in reversed(units)}
    for name, _, cell_box in standard:
        cell_shapes[groups[name]].insert(cell_box)

    # Power straps
    for (_, index), color in straps:
        picture.layer(color, RIGHT_HATCHED).insert(top.shapes(index))

    # Macro blocks
    macro_fill = picture.layer(MACRO_FILL)
    macro_shapes = {}
    for name, _, macro_box in macros:
        color = colors.get(unit_groups.get(unit_of(name)), BLOCK_COLOR)
        if color not in macro_shapes:
            macro_shapes[color] = picture.layer(color, LEFT_HATCHED, INK, 2)
        macro_shapes[color].insert(macro_box)
        macro_fill.insert(macro_box)

    # Signal pins
    pin_shapes = picture.layer(PIN_COLOR)
    mark = PIN_MARK * pixel / 2
    for index in layout.layer_indexes():
        if not (layout.get_info(index).name or "").endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            pin = shape.dbbox()
            # Supply pins are whole straps and show with them.
            if max(pin.width(), pin.height()) < SUPPLY_PIN_LENGTH:
                pin_shapes.insert(db.DBox(pin.center().x - mark, pin.center().y - mark,
                                          pin.center().x + mark, pin.center().y + mark))

    # Texts take the view's text colour, and the white of their layer hides
    # the dot that KLayout draws at each text origin.
    label_shapes = picture.layer(0xFFFFFF)

    # Macro names
    masters = collections.defaultdict(list)
    for name, master, _ in macros:
        masters[master].append(path_of(name))
    for name, master, macro_box in macros:
        path = path_of(name)
        lines = path[:len(path) - shared_levels(masters[master])]
        size, rotation = fitted_label(lines, macro_box, LABEL_SIZE * pixel)
        picture.text(label_shapes, "\n".join(lines), macro_box.center().x, macro_box.center().y,
                     size, rotation, db.HAlign.HAlignCenter, db.VAlign.VAlignCenter)

    # Title line
    contents = "%s cells" % format(len(standard), ",")
    if macros:
        contents += ", %d macros" % len(macros)
    title = "%s   %s   %s   die %.2f x %.2f um" % (
        top.name, stage, contents, frame.width(), frame.height())
    picture.text(label_shapes, title, frame.left, frame.top + title_band / 2 * pixel,
                 TITLE_SIZE * pixel)

    # Legend rows
    for number, (line, color, pattern) in enumerate(entries):
        x = frame.left + (number // rows) * column * pixel
        y = frame.bottom - (MARGIN + (number % rows) * LEGEND_ROW) * pixel
        picture.layer(color, pattern, INK if pattern == LEFT_HATCHED else color).insert(
            db.DBox(x, y - SWATCH * pixel, x + SWATCH * pixel, y))
        picture.text(label_shapes, line, x + (SWATCH + 8) * pixel, y - SWATCH / 2 * pixel,
                     LEGEND_SIZE * pixel)

    picture.render(output, box, WIDTH, height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("lef_list", type=pathlib.Path)
    parser.add_argument("--technology", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    args = parser.parse_args()

    # Design and units
    text = args.def_file.read_text()
    units_per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lef_paths = args.lef_list.read_text().split()
    layout, outline = read_layout(args.def_file, lef_paths, args.technology, 1 / units_per_micron)

    standard, macros = placements(layout, outline)
    units = assign_units([name for name, _, _ in standard], read_nets(text))
    unit_groups = group_units(units)
    groups = {name: unit_groups[unit] for name, unit in units.items()}
    draw(layout, outline, standard, macros, groups, unit_groups, args.def_file.stem, args.output)


if __name__ == "__main__":
    main()
