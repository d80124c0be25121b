# GDS comparison on held layers

import collections
import os
import sys
import xml.etree.ElementTree

import pya

TILE = 500.0
THREADS = 4
LAYER_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


# Stop when the comparison cannot run
def stop(message):
    print(f"ERROR: {message}")
    sys.exit(2)


# Read the arguments
reference_path = globals().get("reference")
changed_path = globals().get("changed")
skip_names = globals().get("skip", "").replace(",", " ").split()
if not reference_path or not changed_path:
    stop('run as klayout -b -r compare_gds.py -rd reference=A.gds -rd changed=B.gds -rd skip="Metal2 Via2"')

# Read the kit's layer names
table_path = os.path.join(os.environ.get("PDK_ROOT", ""), LAYER_TABLE)
if not os.path.isfile(table_path):
    stop(f"no layer table {table_path}")
purpose_names = {}
layer_numbers = {}
for entry in xml.etree.ElementTree.parse(table_path).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if not name or not source:
        continue
    layer, datatype = (int(value) for value in source.split("@")[0].split("/"))
    purpose_names[(layer, datatype)] = name
    layer_numbers[name.split(".")[0]] = layer
if not layer_numbers:
    stop(f"no layer names in {table_path}")
print(f"layer table {table_path}: {len(layer_numbers)} layers")

# Resolve the skipped layers
unknown = [name for name in skip_names if name not in layer_numbers]
if unknown:
    stop(f"unknown layer names in skip: {' '.join(unknown)}")
skipped_numbers = {layer_numbers[name] for name in skip_names}
skipped_text = " ".join(skip_names) if skip_names else "none"


# Name a layer from the kit's table
def label(key):
    name = purpose_names.get(key)
    number = f"{key[0]}/{key[1]}"
    return f"{name} {number}" if name else number


# Count a word
def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# Print a box in microns
def microns(box, dbu):
    box = box.to_dtype(dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, {box.top:.3f}) um"


# Read both files
def read(path):
    print(f"reading {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells instead of one")
    return layout, tops[0]


for path in [reference_path, changed_path]:
    if not os.path.isfile(path):
        stop(f"no file {path}")
reference_layout, reference_top = read(reference_path)
changed_layout, changed_top = read(changed_path)
sides = [(reference_layout, reference_top), (changed_layout, changed_top)]
dbu = reference_layout.dbu
print(f"top cells {reference_top.name} and {changed_top.name}, database units {dbu} and {changed_layout.dbu} um")
if reference_top.name != changed_top.name:
    print(f"FAIL: top cell {reference_top.name} against {changed_top.name}")
    sys.exit(1)
if abs(reference_layout.dbu - changed_layout.dbu) > 1e-9:
    print(f"FAIL: database unit {reference_layout.dbu} against {changed_layout.dbu} um")
    sys.exit(1)

# Drop the skipped layers and give both files the same layers
keys = set()
for layout, top in sides:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
for key in sorted(keys):
    if key[0] not in skipped_numbers:
        continue
    print(f"skipping {label(key)}")
    for layout, top in sides:
        index = layout.find_layer(*key)
        if index is not None:
            layout.delete_layer(index)
keys = sorted(key for key in keys if key[0] not in skipped_numbers)
if not keys:
    stop("no layer left to compare")
for layout, top in sides:
    for key in keys:
        layout.layer(*key)


# Count the placements of every cell below the top
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index, 0)
        if count == 0:
            continue
        for instance in layout.cell(index).each_inst():
            counts[instance.cell_index] = counts.get(instance.cell_index, 0) + count * instance.size()
    return counts


print("counting placements")
counts = [placements(layout, top) for layout, top in sides]

# Compare the cells by name
# Cells of the same name are compared shape by shape and instance by
# instance, and every difference is marked in the cell where it lies. Outside
# the marked areas, placed into the top cell, every flattened shape has an
# exact twin in the other file, so the flattened XOR is computed only inside
# them. The verdict still rests on that XOR and on the flattened shape counts.
print(f"comparing {len(keys)} layers cell by cell")
differences = []
current = {}


def begin_cell(cell_a, cell_b):
    current[0] = cell_a.cell_index()
    current[1] = cell_b.cell_index()


def begin_layer(info, index_a, index_b):
    current["key"] = (info.layer, info.datatype)


def shape_only(side):
    return lambda shape, property_id: differences.append((side, current[side], current["key"], shape.bbox()))


def instance_only(side):
    return lambda instance, property_id: differences.append((side, current[side], None, instance.dup()))


diff = pya.LayoutDiff()
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
for kind in ["polygon", "box", "path", "text", "edge", "edge_pair"]:
    setattr(diff, f"on_{kind}_in_a_only", shape_only(0))
    setattr(diff, f"on_{kind}_in_b_only", shape_only(1))
diff.on_instance_in_a_only = instance_only(0)
diff.on_instance_in_b_only = instance_only(1)
only_names = []
diff.on_cell_in_a_only = lambda cell: only_names.append(f"{cell.name} in the reference")
diff.on_cell_in_b_only = lambda cell: only_names.append(f"{cell.name} in the changed file")
flags = (pya.LayoutDiff.Verbose | pya.LayoutDiff.NoProperties | pya.LayoutDiff.NoLayerNames
         | pya.LayoutDiff.NoTextOrientation | pya.LayoutDiff.NoTextDetails
         | pya.LayoutDiff.DontSummarizeMissingLayers)
identical = diff.compare(reference_top, changed_top, flags)
print(f"cell comparison: {plural(len(differences), 'difference')}, {plural(len(only_names), 'cell')} in one file only")
for name in only_names[:10]:
    print(f"  {name}")
if not identical and not differences and not only_names:
    stop("the cell comparison found a difference that it did not report")

# Find each cell's extent on every layer
# The extents are taken before the first mark is drawn, because any change to
# the layout makes the next extent recompute the bounding boxes of all cells.
def layer_extents(layout):
    extents = {}
    for cell in layout.each_cell():
        boxes = [(key, cell.bbox(layout.find_layer(*key))) for key in keys]
        extents[cell.cell_index()] = [(key, box) for key, box in boxes if not box.empty()]
    return extents


extents = [layer_extents(layout) for layout, top in sides]


# Place a cell's extent by an instance array
def placed(box, instance):
    box = box.transformed(instance.cplx_trans)
    if not instance.is_regular_array():
        return box
    result = pya.Box()
    for steps_a in {0, instance.na - 1}:
        for steps_b in {0, instance.nb - 1}:
            result += box.moved(instance.a * steps_a + instance.b * steps_b)
    return result


# Mark the differences in their cells
marks = [{}, {}]
for side, cell_index, key, item in differences:
    layout = sides[side][0]
    if key is None:
        boxes = [(other, placed(box, item)) for other, box in extents[side][item.cell_index]]
    else:
        boxes = [(key, item)]
    for other, box in boxes:
        if box.empty():
            continue
        if other not in marks[side]:
            marks[side][other] = layout.insert_layer(pya.LayerInfo())
        layout.cell(cell_index).shapes(marks[side][other]).insert(box.enlarged(1, 1))


# Flatten the marks of one layer into the top cell
def window(key):
    region = pya.Region()
    for side, (layout, top) in enumerate(sides):
        if key in marks[side]:
            region += pya.Region(top.begin_shapes_rec(marks[side][key]))
    return region.merged()


# XOR one layer inside a window
def xor(key, area):
    processor = pya.TilingProcessor()
    processor.tile_size(TILE, TILE)
    processor.dbu = dbu
    processor.threads = THREADS
    for name, (layout, top) in zip(["a", "b"], sides):
        processor.input(name, pya.RecursiveShapeIterator(layout, top, layout.find_layer(*key), area, False))
    processor.input("w", area)
    result = pya.Region()
    processor.output("o", result)
    processor.queue("_output(o, (a ^ b) & w)")
    processor.execute(f"XOR {label(key)}")
    return result.merged()


# Collect the texts of one layer inside a window
def texts(side, key, area):
    layout, top = sides[side]
    found = collections.Counter()
    iterator = pya.RecursiveShapeIterator(layout, top, layout.find_layer(*key), area, False)
    iterator.shape_flags = pya.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


# Compare every layer
failures = []
for key in keys:
    shape_counts = []
    for side, (layout, top) in enumerate(sides):
        index = layout.find_layer(*key)
        shape_counts.append(sum(layout.cell(cell).shapes(index).size() * count
                                for cell, count in counts[side].items()))
    line = f"{label(key)}: {shape_counts[0]} and {shape_counts[1]} shapes"
    problems = []
    if shape_counts[0] != shape_counts[1]:
        problems.append(f"{shape_counts[0]} shapes against {shape_counts[1]}")

    area = window(key)
    if area.is_empty():
        print(f"  {line}, equal")
    else:
        result = xor(key, area)
        reference_texts = texts(0, key, area)
        changed_texts = texts(1, key, area)
        text_differences = sorted((reference_texts - changed_texts) + (changed_texts - reference_texts),
                                  key=lambda text: (text[2], text[1], text[0]))
        print(f"  {line}, {plural(area.count(), 'marked area')}, {plural(result.count(), 'differing area')} "
              f"of {result.area() * dbu * dbu:.3f} um2, {plural(len(text_differences), 'differing text')}")
        if not result.is_empty():
            first = min((polygon.bbox() for polygon in result.each()), key=lambda box: (box.bottom, box.left))
            problems.append(f"{plural(result.count(), 'differing area')} of {result.area() * dbu * dbu:.3f} um2, "
                            f"first at {microns(first, dbu)}")
        if text_differences:
            string, x, y = text_differences[0]
            problems.append(f"{plural(len(text_differences), 'differing text')}, first '{string}' at ({x * dbu:.3f}, {y * dbu:.3f}) um")
        if problems and result.is_empty() and not text_differences:
            first = min((polygon.bbox() for polygon in area.each()), key=lambda box: (box.bottom, box.left))
            problems.append(f"no area differs, first marked at {microns(first, dbu)}")
    if problems:
        failures.append(f"FAIL: {label(key)}: " + ", ".join(problems))

# Report the verdict
for failure in failures:
    print(failure)
if failures:
    sys.exit(1)
print(f"PASS: {len(keys)} layers equal, skipped: {skipped_text}")
