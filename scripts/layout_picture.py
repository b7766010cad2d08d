import argparse
import glob
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
MACROS = ["fakeram7_64x256", "fakeram_256x64", "fakeregfile_64x64"]
FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")

WIDTH = 1200
PLOT_WIDTH = 1100
PLOT_HEIGHT = 860
MARGIN = 10
TITLE_HEIGHT = 26
LEGEND_HEIGHT = 48

WHITE = (1.0, 1.0, 1.0)
INK = (0.10, 0.10, 0.12)
ROW_EMPTY = (0.95, 0.94, 0.91)
ROW_FULL = (0.40, 0.40, 0.42)
MACRO_FILL = (0.78, 0.84, 0.93)
MACRO_EDGE = (0.12, 0.20, 0.40)
POWER_EDGE = (0.35, 0.35, 0.35)
WIRE_COLOURS = {"M5": (0.85, 0.15, 0.15), "M6": (0.10, 0.60, 0.15), "M7": (0.10, 0.35, 0.85)}

# A routing layer is drawn at full strength from this share of covered area on,
# which is about the busiest M5 to M7 coverage of a routed block.
WIRE_FULL = 0.35
WIRE_ALPHA = 0.6


def fail(message):
    sys.exit(f"{os.path.basename(sys.argv[0])}: {message}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")


# LEF AND DEF
def load_layout(def_file):
    need_file(def_file)
    lefs = [os.path.join(PLATFORM, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(PLATFORM, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(PLATFORM, name + ".lef") for name in MACROS]
    for lef in lefs:
        need_file(lef)
    if len(lefs) < 5:
        fail(f"no standard-cell LEF found in {PLATFORM}")

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.macro_resolution_mode = 1
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.special_routing_suffix = ".POWER"
    config.special_routing_datatype = 5
    config.via_geometry_suffix = ".VIA"
    config.via_geometry_datatype = 6
    config.instance_property_name = "name"

    layout = db.Layout()
    try:
        layout.read(def_file, options)
    except RuntimeError as error:
        fail(f"cannot read {def_file}: {error}")
    if layout.top_cell() is None or layout.top_cell().bbox().empty():
        fail(f"{def_file} holds no placed design")
    return layout, read_rows(def_file, lefs, layout.dbu)


def read_rows(def_file, lef_files, dbu):
    sites = {}
    for lef in lef_files:
        with open(lef) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^SITE (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sites[name] = (float(width), float(height))

    rows = db.Region()
    units = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[0] != "ROW":
                continue
            if units is None or len(words) < 13 or words[2] not in sites:
                fail(f"{def_file}: cannot read row: {line.strip()}")
            width, height = sites[words[2]]
            x, y = float(words[3]) / units, float(words[4]) / units
            columns, lines = int(words[7]), int(words[9])
            step_x, step_y = float(words[11]) / units, float(words[12]) / units
            right = x + (columns - 1) * step_x + width
            top = y + (lines - 1) * step_y + height
            rows.insert(db.Box(*(round(value / dbu) for value in (x, y, right, top))))
    if rows.is_empty():
        fail(f"{def_file} has no placement rows")
    return rows.merged()


# RASTER
class Picture:
    def __init__(self, layout, rows):
        self.layout = layout
        self.rows = rows
        self.top = layout.top_cell()
        self.layers = {layout.get_info(index).name: index for index in layout.layer_indexes()}
        self.die = self.top.bbox()
        self.step = int(np.ceil(max(self.die.width() / PLOT_WIDTH, self.die.height() / PLOT_HEIGHT)))
        self.nx = int(np.ceil(self.die.width() / self.step))
        self.ny = int(np.ceil(self.die.height() / self.step))
        self.height = MARGIN + TITLE_HEIGHT + self.ny + 8 + LEGEND_HEIGHT + MARGIN
        self.image = np.ones((self.height, WIDTH, 3))
        self.left = (WIDTH - self.nx) // 2
        self.upper = MARGIN + TITLE_HEIGHT
        self.plot = self.image[self.upper:self.upper + self.ny, self.left:self.left + self.nx]

    def coverage(self, region):
        grid = region.rasterize(self.die.p1, db.Vector(self.step, self.step), self.nx, self.ny)
        return np.array(grid, dtype=float)[::-1] / float(self.step) ** 2

    def layer_region(self, name):
        region = db.Region()
        if name in self.layers:
            region = db.Region(self.top.begin_shapes_rec(self.layers[name]))
        region.merge()
        return region

    def routed(self):
        for name in ("M2", "M3", "M4", "M5", "M6", "M7"):
            if name in self.layers and not self.top.begin_shapes_rec(self.layers[name]).at_end():
                return True
        return False

    def pixel(self, x, y):
        column = self.left + (x - self.die.left) / self.step
        row = self.upper + self.ny - (y - self.die.bottom) / self.step
        return int(column), int(row)

    def title(self, text):
        draw_text(self.image, text, MARGIN, MARGIN, 16, INK)

    def save(self, path):
        write_png(path, self.image)


def blend(target, colour, alpha):
    alpha = np.clip(alpha, 0.0, 1.0)[..., None]
    target *= 1.0 - alpha
    target += alpha * np.array(colour)


def box_blur(values, radius):
    size = 2 * radius + 1
    padded = np.pad(values, radius, mode="edge")
    total = padded.cumsum(0).cumsum(1)
    total = np.pad(total, ((1, 0), (1, 0)))
    window = total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]
    return window / size**2


def outline(mask):
    grown = mask.copy()
    grown[1:, :] |= mask[:-1, :]
    grown[:-1, :] |= mask[1:, :]
    grown[:, 1:] |= mask[:, :-1]
    grown[:, :-1] |= mask[:, 1:]
    return grown & ~mask


# TEXT
FONT = db.TextGenerator.default_generator()
FONT_BOX = FONT.text("Hgy", 0.001, 1.0).bbox()


def text_mask(text, size):
    scale = 16
    region = FONT.text(text, 0.001, 1.0).transformed(db.ICplxTrans(scale))
    step = max(1, int(round(FONT_BOX.height() * scale / size)))
    origin = db.Point(0, FONT_BOX.bottom * scale)
    columns = int(np.ceil(region.bbox().right / step)) + 1
    grid = region.rasterize(origin, db.Vector(step, step), columns, size)
    return np.array(grid, dtype=float)[::-1] / float(step) ** 2


def text_width(text, size):
    return text_mask(text, size).shape[1]


def draw_text(image, text, x, y, size, colour, halo=False):
    mask = text_mask(text, size)
    height, width = mask.shape
    x0, y0 = max(x, 0), max(y, 0)
    x1, y1 = min(x + width, image.shape[1]), min(y + height, image.shape[0])
    if x1 <= x0 or y1 <= y0:
        return
    mask = mask[y0 - y:y1 - y, x0 - x:x1 - x]
    target = image[y0:y1, x0:x1]
    if halo:
        ring = box_blur((mask > 0.2).astype(float), 1) > 0
        blend(target, WHITE, ring * 0.85)
    blend(target, colour, mask)


# LEGEND
class Legend:
    def __init__(self, picture):
        self.image = picture.image
        self.x = MARGIN
        self.y = picture.upper + picture.ny + 8

    def next_row(self):
        self.x = MARGIN
        self.y += 24

    def swatch(self, colour, text, alpha=1.0, edge=None):
        patch = self.image[self.y + 2:self.y + 16, self.x:self.x + 22]
        blend(patch, colour, np.full(patch.shape[:2], alpha))
        if edge is not None:
            frame = np.ones(patch.shape[:2], dtype=bool)
            frame[2:-2, 2:-2] = False
            blend(patch, edge, frame * 1.0)
        self.label(text, 28)

    def ramp(self, low, high, text):
        draw_text(self.image, "0", self.x, self.y + 2, 14, INK)
        self.x += 14
        patch = self.image[self.y + 2:self.y + 16, self.x:self.x + 90]
        fraction = np.linspace(0.0, 1.0, patch.shape[1])[None, :].repeat(patch.shape[0], 0)
        patch[:] = np.array(low)
        blend(patch, high, fraction)
        self.label("100 %  " + text, 96)

    def scale_bar(self, picture, microns):
        length = int(round(microns * 1000 / picture.step))
        bar = self.image[self.y + 7:self.y + 11, self.x:self.x + length]
        bar[:] = np.array(INK)
        self.label(f"{microns} um", length + 6)

    def label(self, text, offset):
        draw_text(self.image, text, self.x + offset, self.y + 2, 14, INK)
        self.x += offset + text_width(text, 14) + 22


# BLOCK
def macro_instances(picture):
    found = []
    for cell in picture.layout.each_cell():
        if cell.name in MACROS:
            found += [parent.child_inst() for parent in cell.each_parent_inst()]
    return found


def draw_cells(picture):
    layout = picture.layout
    if "OUTLINE" not in picture.layers:
        fail("the layout has no cell outlines")
    macros = [cell.cell_index() for cell in layout.each_cell() if cell.name in MACROS]
    fills = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(FILL_PREFIXES)]
    shapes = picture.top.begin_shapes_rec(picture.layers["OUTLINE"])
    shapes.min_depth = 1
    shapes.unselect_cells(macros + fills)
    logic = db.Region(shapes)
    if logic.is_empty():
        fail("the layout holds no standard cells")

    # Density is the logic-cell share of the row area, smoothed over about 2 um
    # so that single rows and cell gaps do not show as stripes.
    row_cover = picture.coverage(picture.rows)
    logic_cover = picture.coverage(logic)
    radius = max(1, int(round(1000 / picture.step)))
    density = box_blur(logic_cover, radius) / np.maximum(box_blur(row_cover, radius), 1e-9)
    inside = box_blur(row_cover, 1) > 0.05
    picture.plot[inside] = np.array(ROW_EMPTY)
    blend(picture.plot, ROW_FULL, np.where(inside, np.clip(density, 0, 1), 0))
    return logic.count()


def draw_macros(picture, macros, fill=True):
    for instance in macros:
        box = instance.bbox()
        left, upper = picture.pixel(box.left, box.top)
        right, lower = picture.pixel(box.right, box.bottom)
        area = picture.image[upper:lower, left:right]
        if fill:
            area[:] = np.array(MACRO_FILL)
            continue
        frame = np.ones(area.shape[:2], dtype=bool)
        frame[2:-2, 2:-2] = False
        blend(area, MACRO_EDGE, frame * 1.0)


def label_macros(picture, macros):
    for instance in macros:
        box = instance.bbox()
        left, upper = picture.pixel(box.left, box.top)
        right, lower = picture.pixel(box.right, box.bottom)
        name = instance.property("name")
        short = name.split("/")[-2].split(".")[-1] if name and "/" in name else name
        lines = [(short, 14), (instance.cell.name, 10)]
        lines = [(line, size) for line, size in lines if line]

        # Narrow macros are labelled beside their right edge.
        x = left + 5
        if max(text_width(line, size) for line, size in lines) > right - left - 8:
            x = right + 4
        y = upper + 6
        for line, size in lines:
            draw_text(picture.image, line, x, y, size, MACRO_EDGE, halo=True)
            y += size + 4


def draw_power(picture, alpha):
    for name in ("M8", "M9"):
        cover = picture.coverage(picture.layer_region(name + ".POWER")) > 0.25
        blend(picture.plot, POWER_EDGE, outline(cover) * alpha)


def draw_wires(picture, strength=1.0):
    for name, colour in WIRE_COLOURS.items():
        cover = box_blur(picture.coverage(picture.layer_region(name)), 1)
        blend(picture.plot, colour, np.clip(cover / WIRE_FULL, 0, 1) * WIRE_ALPHA * strength)


def draw_block(picture, wire_strength=1.0, labels=True):
    macros = macro_instances(picture)
    cells = draw_cells(picture)
    draw_macros(picture, macros)
    draw_wires(picture, wire_strength)
    draw_power(picture, 0.3)
    draw_macros(picture, macros, fill=False)
    if labels:
        label_macros(picture, macros)
    edge = np.zeros((picture.ny, picture.nx), dtype=bool)
    edge[[0, -1], :] = True
    edge[:, [0, -1]] = True
    blend(picture.plot, INK, edge * 1.0)
    return cells, len(macros)


# PNG
def write_png(path, image):
    pixels = (np.clip(image, 0, 1) * 255 + 0.5).astype(np.uint8)
    height, width, _ = pixels.shape
    raw = np.concatenate([np.zeros((height, 1), np.uint8), pixels.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


def caption(picture, label, what):
    return " ".join(part for part in (picture.top.name, label, what) if part)


def main():
    parser = argparse.ArgumentParser(description="Draw a placed or routed DEF as a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--label", default="", help="run name shown in the title")
    args = parser.parse_args()

    picture = Picture(*load_layout(args.def_file))
    cells, macros = draw_block(picture)
    routed = picture.routed()
    what = "routed layout, M5 to M7 signal wiring over" if routed else "placed layout,"
    picture.title(caption(picture, args.label, what + " standard-cell density"))

    legend = Legend(picture)
    if routed:
        for name, colour in WIRE_COLOURS.items():
            legend.swatch(colour, f"{name} wiring", WIRE_ALPHA)
    legend.swatch(WHITE, "M8 and M9 power straps", edge=POWER_EDGE)
    legend.swatch(MACRO_FILL, "memory macro", edge=MACRO_EDGE)
    legend.next_row()
    legend.ramp(ROW_EMPTY, ROW_FULL, "logic cell area in the rows (filler, decap and tap cells excluded)")
    legend.scale_bar(picture, 20)

    picture.save(args.png_file)
    print(f"{args.png_file}: {picture.image.shape[1]} x {picture.image.shape[0]} px, "
          f"{picture.step} nm per px, {cells} logic cells, {macros} macros")


if __name__ == "__main__":
    main()
