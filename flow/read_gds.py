import argparse
import re
import sys

import klayout
import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--technology", required=True)
parser.add_argument("--top", default="sce")
parser.add_argument("--empty", default="", help="patterns of cells that the kit ships without layout")
args = parser.parse_args()

failures = []


def check(passed, text, failed=()):
    failed = list(failed)
    if passed:
        print(f"  pass  {text}")
        return
    if failed:
        text += ": " + " ".join(failed[:10]) + (" ..." if len(failed) > 10 else "")
    print(f"  FAIL  {text}")
    failures.append(text)


# the kit's layer map, so that the abstract's pins and labels land on the GDS layers
technology = db.Technology.technology_from_xml(open(args.technology).read())
options = technology.load_layout_options
options.lefdef_config.lef_files = []
abstract = db.Layout()
abstract.read(args.lef, options)
macro = abstract.cell(args.top)
outline = abstract.find_layer(db.LayerInfo("DIEAREA"))
if macro is None or outline is None:
    sys.exit(f"{args.lef} has no macro {args.top} with an outline")
size = macro.dbbox_per_layer(outline)

layout = db.Layout()
layout.read(args.gds)
print(f"{args.gds.split('/')[-1]}, read by KLayout {klayout.__version__} against {args.lef.split('/')[-1]} with the kit's layer map")

# top cell and outline
tops = [cell.name for cell in layout.top_cells()]
check(tops == [args.top], f"one top cell, {args.top}", tops)
top = layout.cell(args.top)
if top is None:
    sys.exit(1)
print(f"  bounding box {top.dbbox()}, abstract SIZE {size.width():g} BY {size.height():g} um")
check(top.dbbox() == size, "the top cell's bounding box equals the abstract's outline")

# cells without layout
empty = {}
for instance in top.each_inst():
    cell = instance.cell
    if cell.bbox().empty():
        empty[cell.name] = empty.get(cell.name, 0) + 1
allowed = [pattern for pattern in args.empty.split() if pattern]
for name, count in sorted(empty.items()):
    print(f"  {name}: {count} instances without layout")
check(all(any(re.fullmatch(pattern, name) for pattern in allowed) for name in empty),
      f"only cells that the kit ships without layout are empty ({' '.join(allowed) or 'none'})",
      [name for name in empty if not any(re.fullmatch(pattern, name) for pattern in allowed)])

# pins: every abstract pin shape drawn as a pin shape on the same layer, and every pin's label inside it
layers = re.findall(r"^(\w+)\.PIN : (\d+)/(\d+)$", options.lefdef_config.layer_map.to_string(), re.M)
labels = dict(re.findall(r"^(\w+)\.LABEL : (\d+/\d+)$", options.lefdef_config.layer_map.to_string(), re.M))
pins = 0
missing_shapes = []
missing_labels = []
extra_labels = []
for metal, layer, datatype in layers:
    pin_layer = db.LayerInfo(int(layer), int(datatype))
    label_layer = db.LayerInfo(*[int(number) for number in labels[metal].split("/")])
    lef_shapes = []
    lef_labels = []
    gds_shapes = set()
    gds_labels = {}
    index = abstract.find_layer(pin_layer)
    if index is not None:
        lef_shapes = [shape.dbox for shape in macro.shapes(index).each(db.Shapes.SBoxes)]
    index = abstract.find_layer(label_layer)
    if index is not None:
        lef_labels = [(shape.text_string, shape.dtext.trans.disp) for shape in macro.shapes(index).each(db.Shapes.STexts)]
    index = layout.find_layer(pin_layer)
    if index is not None:
        gds_shapes = {shape.dbox for shape in top.shapes(index).each(db.Shapes.SBoxes)}
    index = layout.find_layer(label_layer)
    if index is not None:
        for shape in top.shapes(index).each(db.Shapes.STexts):
            gds_labels.setdefault(shape.text_string, []).append(shape.dtext.trans.disp)
    if not lef_shapes and not gds_labels:
        continue
    for box in lef_shapes:
        if box not in gds_shapes:
            missing_shapes.append(f"{metal}{box}")
    for name, point in lef_labels:
        boxes = [box for box in lef_shapes if box.contains(point)]
        if not any(box.contains(place) for box in boxes for place in gds_labels.get(name, [])):
            missing_labels.append(name)
    names = {name for name, point in lef_labels}
    extra_labels += [name for name in gds_labels if name not in names]
    pins += len(lef_labels)
    print(f"  {metal}: {len(lef_labels)} pins in {len(lef_shapes)} shapes in the abstract, "
          f"{sum(len(points) for points in gds_labels.values())} labels and {len(gds_shapes)} pin shapes in the GDS")
check(pins > 0 and not missing_shapes, "every pin shape of the abstract is a pin shape of the GDS on its layer", missing_shapes)
check(pins > 0 and not missing_labels, f"each of the {pins} pins has a label of its name on its layer inside its shape", missing_labels)
check(not extra_labels, "every pin label of the GDS names a pin of the abstract on its layer", extra_labels)

sys.exit(1 if failures else 0)
