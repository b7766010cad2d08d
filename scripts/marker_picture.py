import argparse
import os
import re
import sys
from collections import Counter

import numpy as np

import layout_picture as base
from layout_picture import fail

TYPE_LINE = re.compile(r"violation type: (\S.*)$")
SOURCE_LINE = re.compile(r"\tsrcs:.*$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX_LINE = re.compile(rf"\tbbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
LAYER = re.compile(r"([MV])(\d)$")

GROUPS = [
    ("M1, M2", (1.00, 0.55, 0.00)),
    ("M3, M4", (0.80, 0.00, 0.80)),
    ("M5 to M9", (0.00, 0.00, 0.00)),
    ("V1 to V8", (0.00, 0.70, 0.90)),
]

# Router reports seen so far stop at this many markers of one type while the
# router's log counts more, so a type at this count is taken as cut off.
REPORT_LIMIT = 10000


def layer_group(layer):
    match = LAYER.match(layer)
    if not match:
        return None
    kind, level = match.group(1), int(match.group(2))
    if kind == "V":
        return "V1 to V8"
    return "M1, M2" if level <= 2 else "M3, M4" if level <= 4 else "M5 to M9"


def layer_order(layer):
    kind, level = LAYER.match(layer).groups()
    return 2 * int(level) + (kind == "V")


# ROUTER REPORT
def read_report(path):
    base.need_file(path)
    markers = []
    kind = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            where = f"{path}:{number}"
            match = TYPE_LINE.match(line)
            if match and kind is None:
                kind = match.group(1).strip()
                continue
            if SOURCE_LINE.match(line) and kind is not None:
                continue
            match = BOX_LINE.match(line)
            if match and kind is not None:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                layer = match.group(5)
                if layer_group(layer) is None:
                    fail(f"{where}: unknown layer {layer}")
                markers.append((kind, layer, (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            fail(f"{where}: unparsed line: {line!r}")
    if kind is not None:
        fail(f"{path}: ends inside the marker of type {kind}")
    return markers


# TABLE
def count_table(markers):
    counts = Counter((layer, kind) for kind, layer, _, _ in markers)
    kinds = [kind for kind, _ in Counter(kind for kind, _, _, _ in markers).most_common()]
    layers = sorted({layer for _, layer, _, _ in markers}, key=layer_order)
    header = ["Layer"] + kinds + ["Total"]
    rows = []
    for layer in layers:
        values = [counts[layer, kind] for kind in kinds]
        rows.append([layer] + values + [sum(values)])
    totals = [sum(counts[layer, kind] for layer in layers) for kind in kinds]
    rows.append(["Total"] + totals + [sum(totals)])
    cut = [kind for kind, total in zip(kinds, totals) if total >= REPORT_LIMIT]
    return header, [[str(value) for value in row] for row in rows], cut


def text_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells))
    return lines


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def limit_note(cut):
    names = " and ".join(cut)
    return (f"{names} stop at {REPORT_LIMIT} markers, the report's apparent limit per type, "
            f"so the router's log may count more of them than this table.")


# PICTURE
def draw_markers(picture, markers, size):
    scale = 1.0 / picture.layout.dbu
    die = picture.die
    groups = Counter(layer_group(layer) for _, layer, _, _ in markers)
    colours = dict(GROUPS)

    # The two large lower-metal groups are drawn in a fixed shuffled order so
    # that neither hides the other; the rarer upper metal and via markers go on top.
    lower = [marker for marker in markers if layer_group(marker[1]) in ("M1, M2", "M3, M4")]
    upper = [marker for marker in markers if layer_group(marker[1]) not in ("M1, M2", "M3, M4")]
    lower = [lower[index] for index in np.random.default_rng(1).permutation(len(lower))]
    upper.sort(key=lambda marker: -groups[layer_group(marker[1])])

    for kind, layer, x, y in lower + upper:
        x, y = x * scale, y * scale
        if not (die.left <= x <= die.right and die.bottom <= y <= die.top):
            fail(f"{kind} marker on {layer} at ({x / scale}, {y / scale}) lies outside the die")
        colour = np.array(colours[layer_group(layer)])
        column, row = picture.pixel(x, y)
        left, upper_row = column - size // 2, row - size // 2
        picture.image[upper_row - 1:upper_row + size + 1, left - 1:left + size + 1] = colour * 0.45
        picture.image[upper_row:upper_row + size, left:left + size] = colour
    return groups


def main():
    parser = argparse.ArgumentParser(description="Draw the detailed router's markers over a routed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("png_file")
    parser.add_argument("--label", default="", help="run name shown in the title")
    parser.add_argument("--table", help="also write the counts as an RST table")
    parser.add_argument("--size", type=int, default=2, help="marker size in pixels")
    args = parser.parse_args()

    markers = read_report(args.report)
    header, rows, cut = count_table(markers)
    print(f"{args.report}: {len(markers)} markers")
    print("\n".join(text_table(header, rows)))
    if cut:
        print(limit_note(cut))
    if args.table:
        lines = [f".. Generated by scripts/marker_picture.py from {os.path.basename(args.report)}.", ""]
        lines += rst_table(header, rows)
        if cut:
            lines += ["", limit_note(cut)]
        with open(args.table, "w") as stream:
            stream.write("\n".join(lines) + "\n")

    picture = base.Picture(*base.load_layout(args.def_file))
    base.draw_block(picture, wire_strength=0.3, labels=False)
    groups = draw_markers(picture, markers, args.size)
    base.label_macros(picture, base.macro_instances(picture))
    picture.title(base.caption(picture, args.label, f"detailed routing markers ({len(markers)} in the report)"))

    legend = base.Legend(picture)
    for name, colour in GROUPS:
        legend.swatch(colour, f"{name} ({groups[name]})")
    legend.next_row()
    legend.label(f"Each marker is drawn {args.size + 2} px wide (not to scale) over the routed layout "
                 "with its wiring faded.", 0)

    picture.save(args.png_file)
    print(f"{args.png_file}: {picture.image.shape[1]} x {picture.image.shape[0]} px")


if __name__ == "__main__":
    main()
