#!/usr/bin/env python3
# Layout XOR of the base layers

import argparse
import collections
import os
import sys
import time

import klayout.db as db

# Layers from mcon up, by GDS layer number: mcon, met1 to met5 with their vias, rdl, pad, capm and cap2m
BACK_END_LAYERS = {68, 69, 70, 71, 72, 74, 76}
BACK_END_SHAPES = {(67, 44), (89, 44), (97, 44)}

# Every GDS from the flow has shapes on these, so a file without them cannot be a ppmd layout
ANCHOR_LAYERS = [(64, 20), (65, 20), (65, 44), (66, 20), (66, 44), (67, 20)]

NAMES = {
    (14, 0): "blockage", (22, 21): "cfom.maskAdd", (22, 22): "cfom.maskDrop", (33, 42): "cp1m.maskDrop",
    (33, 43): "cp1m.maskAdd", (64, 5): "nwell.label", (64, 16): "nwell.pin", (64, 18): "dnwell",
    (64, 20): "nwell", (64, 59): "pwell.label", (65, 5): "tap.label", (65, 6): "diff.label",
    (65, 16): "diff.pin", (65, 20): "diff", (65, 44): "tap", (66, 5): "poly.label", (66, 15): "poly.short",
    (66, 16): "poly.pin", (66, 20): "poly", (66, 44): "licon1", (66, 83): "poly.model", (67, 5): "li1.label",
    (67, 16): "li1.pin", (67, 20): "li1", (75, 20): "hvi", (78, 44): "hvtp", (18, 20): "hvtr",
    (81, 2): "areaid.core", (81, 4): "areaid.standardc", (81, 23): "areaid.diode", (83, 44): "text",
    (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (122, 16): "pwell.pin", (125, 44): "lvtn",
    (235, 4): "prBoundary",
}


def fail(message):
    print(f"layout_xor: FAIL, {message}", flush=True)
    sys.exit(2)


def label(key):
    return f"{key[0]}/{key[1]} {NAMES.get(key, '')}".strip()


def load(kind, path, top_name):
    if not os.path.isfile(path):
        fail(f"no {kind} file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read the {kind} file {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"the {kind} file {path} has no cell {top_name}")
    print(f"layout_xor: {kind:6s} {path}: cell {top_name}, {layout.cells()} cells, dbu {layout.dbu} um", flush=True)
    return layout, top


def flat_counts(layout, top):
    # Count shapes as if flattened: each cell's own shapes times its placements under the top cell
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not placements[index]:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += placements[index] * instance.size()
    shapes, texts = collections.Counter(), collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        for index, count in placements.items():
            own = layout.cell(index).shapes(layer)
            if own.is_empty():
                continue
            shapes[info] += own.size() * count
            texts[info] += sum(1 for _ in own.each(db.Shapes.STexts)) * count
    return shapes, texts


def flat_texts(layout, top, info):
    texts = collections.Counter()
    layer = layout.find_layer(info)
    if layer is not None:
        for text in db.Texts(top.begin_shapes_rec(layer)).each():
            texts[(text.string, text.x, text.y)] += 1
    return texts


parser = argparse.ArgumentParser(description="XOR of every layer through li1 of two GDS files")
parser.add_argument("base")
parser.add_argument("respin")
parser.add_argument("--top", default="ppmd")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
parser.add_argument("--show", type=int, default=5, help="coordinates printed per layer")
args = parser.parse_args()
start = time.time()

# Read both layouts
base, base_top = load("base", args.base, args.top)
respin, respin_top = load("respin", args.respin, args.top)
if abs(base.dbu - respin.dbu) > 1e-12:
    fail(f"database units differ: {base.dbu} and {respin.dbu} um")

# Establish the layer list
base_shapes, base_texts = flat_counts(base, base_top)
respin_shapes, respin_texts = flat_counts(respin, respin_top)
keys = {}
for info in list(base_shapes) + list(respin_shapes):
    if info.layer < 0 or info.datatype < 0:
        fail(f"layer {info} has no GDS number, so it cannot be sorted into front or back end")
    keys[(info.layer, info.datatype)] = info
front_end = sorted(key for key in keys if key[0] not in BACK_END_LAYERS and key not in BACK_END_SHAPES)
back_end = sorted(key for key in keys if key not in front_end)
for kind, shapes in (("base", base_shapes), ("respin", respin_shapes)):
    present = {(info.layer, info.datatype) for info, count in shapes.items() if count}
    missing = [label(key) for key in ANCHOR_LAYERS if key not in present]
    if missing:
        fail(f"no layer list: the {kind} layout has no shapes on {', '.join(missing)}")
print(f"layout_xor: {len(front_end)} layers through li1 compared, {len(back_end)} from mcon up left out "
      f"({' '.join(f'{key[0]}/{key[1]}' for key in back_end)})", flush=True)


def count(counter, key):
    return sum(value for info, value in counter.items() if (info.layer, info.datatype) == key)


print(f"layout_xor: {'layer':24s} {'base shapes':>12s} {'respin shapes':>14s} {'texts':>10s}")
for key in front_end:
    print(f"layout_xor: {label(key):24s} {count(base_shapes, key):12,d} {count(respin_shapes, key):14,d} "
          f"{count(base_texts, key):10,d}")
print(f"layout_xor: {'total':24s} {sum(count(base_shapes, key) for key in front_end):12,d} "
      f"{sum(count(respin_shapes, key) for key in front_end):14,d}", flush=True)

# XOR the polygons of every layer, flat, tile by tile
print(f"layout_xor: XOR of {len(front_end)} layers in {args.tile:g} um tiles on {args.threads} threads", flush=True)
processor = db.TilingProcessor()
processor.threads = args.threads
processor.tile_size(args.tile, args.tile)
processor.dbu = base.dbu
results = {}
script = []
for number, key in enumerate(front_end):
    info = keys[key]
    processor.input(f"a{number}", base_top.begin_shapes_rec(base.layer(info)))
    processor.input(f"b{number}", respin_top.begin_shapes_rec(respin.layer(info)))
    results[key] = db.Region()
    processor.output(f"x{number}", results[key])
    script.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false);")
processor.queue("\n".join(script))
xor_start = time.time()
processor.execute("Layout XOR")
print(f"layout_xor: XOR took {time.time() - xor_start:.0f} s", flush=True)

# Collect the differences of each layer, texts included
differing = []
for key in front_end:
    reasons = []
    base_count, respin_count = count(base_shapes, key), count(respin_shapes, key)
    shapes = results[key].merged()
    # A mask is the union of its layer's shapes. The li1 square of a via added on a cell's li1 pin, or
    # taken off one, changes the count of li1 shapes and not the union; the XOR of the merged polygons
    # below decides, and a count that differs alone is printed as a note.
    if base_count != respin_count:
        print(f"layout_xor: note: {label(key)} has {base_count:,d} shapes in the base and {respin_count:,d} in the "
              f"respin" + (", with the same union" if shapes.is_empty() else ""), flush=True)
    if not shapes.is_empty():
        reasons.append(f"{shapes.count():,d} differing {'shape' if shapes.count() == 1 else 'shapes'}")
    where = []
    for number, polygon in enumerate(shapes.each()):
        if number == args.show:
            break
        box = polygon.bbox()
        where.append(f"({box.left * base.dbu:.3f}, {box.bottom * base.dbu:.3f}) to "
                     f"({box.right * base.dbu:.3f}, {box.top * base.dbu:.3f})")
    if count(base_texts, key) or count(respin_texts, key):
        print(f"layout_xor: comparing the texts of {label(key)}", flush=True)
        texts_base = flat_texts(base, base_top, keys[key])
        texts_respin = flat_texts(respin, respin_top, keys[key])
        only = (texts_base - texts_respin) + (texts_respin - texts_base)
        if only:
            total = sum(only.values())
            reasons.append(f"{total:,d} differing {'text' if total == 1 else 'texts'}")
            for (string, x, y), _ in list(only.items())[:args.show]:
                where.append(f"text '{string}' at ({x * base.dbu:.3f}, {y * base.dbu:.3f})")
    if reasons:
        differing.append(key)
        print(f"layout_xor: {label(key)} differs: {', '.join(reasons)}")
        for place in where:
            print(f"layout_xor:     {place} um")

# Verdict
elapsed = time.time() - start
if differing:
    print(f"layout_xor: FAIL, {len(differing)} of {len(front_end)} layers through li1 differ "
          f"({', '.join(label(key) for key in differing)}), {elapsed:.0f} s")
    sys.exit(1)
print(f"layout_xor: PASS, {len(front_end)} layers through li1 identical, {elapsed:.0f} s")
