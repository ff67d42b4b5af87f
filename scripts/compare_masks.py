import argparse
import glob
import os
import re
import sys

import klayout.db as db
import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_common import figure, rst_table

LAYER_NAME = re.compile(r"<name>\s*([^<\s.]+)(?:\.([^<\s]+))?\s+-\s+(\d+)/(\d+)\s*</name>")


def kit_layer_names():
    # the names come from the kit's layer properties, so a new kit release names its own layers
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise RuntimeError("PDK_ROOT is not set")
    files = sorted(glob.glob(os.path.join(pdk, "sky130A", "libs.tech", "klayout", "**", "*.lyp"), recursive=True))
    if not files:
        raise FileNotFoundError(f"no layer properties under {pdk}/sky130A/libs.tech/klayout")
    names = {}
    for path in files:
        with open(path) as file:
            for match in LAYER_NAME.finditer(file.read()):
                layer, purpose, number, datatype = match.groups()
                names.setdefault((int(number), int(datatype)), (layer, purpose or "none"))
    if not names:
        raise RuntimeError(f"no layer names in {', '.join(files)}")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise FileNotFoundError(path)
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise RuntimeError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise RuntimeError(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def top_differences(layout_a, top_a, layout_b, top_b):
    # the objects handed to the callbacks are freed after each call, so copies are kept
    found = {"a": {"polygons": {}, "texts": {}, "instances": []}, "b": {"polygons": {}, "texts": {}, "instances": []}}
    changed_cells = {"a": set(), "b": set()}
    state = {"top": False, "layer": None}

    def begin_cell(cell_a, cell_b):
        state["top"] = cell_a is not None and cell_b is not None and cell_a.cell_index() == top_a.cell_index() \
            and cell_b.cell_index() == top_b.cell_index()
        state["cells"] = (cell_a, cell_b)

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape_only(side, kind):
        def record(shape, property_id):
            if state["top"]:
                found[side][kind].setdefault(state["layer"], []).append(shape.dup())
            else:
                mark()
        return record

    def instance_only(side):
        def record(instance, property_id):
            if state["top"]:
                found[side]["instances"].append(instance.dup())
            else:
                mark()
        return record

    def mark():
        for key, cell in zip(("a", "b"), state["cells"]):
            if cell is not None:
                changed_cells[key].add(cell.cell_index())

    diff = db.LayoutDiff()
    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    diff.on_polygon_in_a_only += shape_only("a", "polygons")
    diff.on_polygon_in_b_only += shape_only("b", "polygons")
    diff.on_text_in_a_only += shape_only("a", "texts")
    diff.on_text_in_b_only += shape_only("b", "texts")
    diff.on_instance_in_a_only += instance_only("a")
    diff.on_instance_in_b_only += instance_only("b")
    # the silent flag stops the callbacks too, so it is left out
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
             | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.NoTextOrientation)
    diff.compare(top_a, top_b, flags)
    return found, changed_cells


def changed_children(layout, top, changed):
    # a cell changes with any cell below it, and then every one of its places in the top cell is flattened
    closed = set(changed)
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and closed & set(cell.called_cells()):
            closed.add(cell.cell_index())
    closed.discard(top.cell_index())
    return closed


def residual(layout, top, index, key, found, changed, listed):
    polygons = db.Region()
    # without this a region compares merged outlines, not the shapes as drawn
    polygons.merged_semantics = False
    texts = []
    for polygon in found["polygons"].get(key, []):
        polygons.insert(polygon)
    for text in found["texts"].get(key, []):
        texts.append(hash((text.string, text.x, text.y)))
    if index is None:
        return polygons, texts
    places = [instance for instance in found["instances"] if instance.cell_index not in changed] + listed
    for instance in places:
        cell = layout.cell(instance.cell_index)
        for trans in instance.each_cplx_trans():
            polygons.insert(cell.begin_shapes_rec(index), trans)
            shapes = cell.begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.STexts
            while not shapes.at_end():
                text = shapes.shape().text.transformed(trans * shapes.trans())
                texts.append(hash((text.string, text.x, text.y)))
                shapes.next()
    return polygons, texts


def flat_count(top, index):
    if index is None:
        return 0
    return db.Region(top.begin_shapes_rec(index)).count() + db.Texts(top.begin_shapes_rec(index)).count()


def compare_residual(first, second):
    polygons_a, texts_a = first
    polygons_b, texts_b = second

    # identical copies of one shape match all together, so the smaller match of the two sides is taken
    same = 0
    if polygons_a.count() and polygons_b.count():
        same = min(polygons_a.in_(polygons_b).count(), polygons_b.in_(polygons_a).count())
    if texts_a and texts_b:
        keys_a, counts_a = numpy.unique(numpy.array(texts_a, dtype=numpy.int64), return_counts=True)
        keys_b, counts_b = numpy.unique(numpy.array(texts_b, dtype=numpy.int64), return_counts=True)
        _, index_a, index_b = numpy.intersect1d(keys_a, keys_b, assume_unique=True, return_indices=True)
        same += int(numpy.minimum(counts_a[index_a], counts_b[index_b]).sum())
    return polygons_a.count() + len(texts_a) - same, polygons_b.count() + len(texts_b) - same


def merged_change(layout_a, top_a, index_a, layout_b, top_b, index_b, first, second):
    # the mask is the union of the drawn shapes, so it is compared merged around the shapes that differ
    window = db.Region()
    for polygons in (first[0], second[0]):
        for polygon in polygons.each():
            window.insert(polygon.bbox())
    if window.is_empty():
        return 0.0
    window = window.sized(1000).merged()
    masks = []
    for layout, top, index in ((layout_a, top_a, index_a), (layout_b, top_b, index_b)):
        if index is None:
            masks.append(db.Region())
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
        masks.append((db.Region(shapes) & window).merged())
    return (masks[0] ^ masks[1]).area() * layout_a.dbu * layout_a.dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="GDS before the change")
    parser.add_argument("second", help="GDS after the change")
    parser.add_argument("--output", required=True, help="reStructuredText table of the layers")
    parser.add_argument("--top", help="top cell, when a file holds more than one")
    arguments = parser.parse_args()

    names = kit_layer_names()
    layout_a, top_a, layers_a = read_layout(arguments.first, arguments.top)
    layout_b, top_b, layers_b = read_layout(arguments.second, arguments.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise RuntimeError(f"database units differ, {layout_a.dbu} and {layout_b.dbu} um")

    # figure names from the kit's names, with the numbers where the kit gives one name to several layers
    keys = sorted(set(layers_a) | set(layers_b))
    shared = {}
    for key, (layer, purpose) in names.items():
        shared.setdefault((layer, purpose), []).append(key)
    labels = {}
    for key in keys:
        if key not in names:
            labels[key] = f"{key[0]}_{key[1]}"
        elif len(shared[names[key]]) > 1:
            labels[key] = f"{names[key][0]}_{key[0]}_{key[1]}"
        else:
            labels[key] = "_".join(names[key])

    # the files are compared cell by cell first, and only the shapes and places that differ are flattened.
    # what both hold in the same cell at the same place cancels out, which leaves the difference of the flat shapes
    found, changed_cells = top_differences(layout_a, top_a, layout_b, top_b)
    changed_a = changed_children(layout_a, top_a, changed_cells["a"])
    changed_b = changed_children(layout_b, top_b, changed_cells["b"])
    listed_a = [instance.cell_inst for instance in top_a.each_inst() if instance.cell_index in changed_a]
    listed_b = [instance.cell_inst for instance in top_b.each_inst() if instance.cell_index in changed_b]
    figure("cells_changed_below_top", len(changed_a | changed_b))

    # one layer at a time, so only the differing shapes of one layer are held flat
    rows = [["Layer", "Purpose", "Shapes in A", "Shapes in B", "Removed", "Added", "Mask change (um2)"]]
    changed = []
    masks = []
    for key in keys:
        index_a = layers_a.get(key)
        index_b = layers_b.get(key)
        count_a = flat_count(top_a, index_a)
        count_b = flat_count(top_b, index_b)
        area = 0.0
        if index_a is None or index_b is None:
            removed, added = count_a, count_b
            area = float("nan")
        else:
            first = residual(layout_a, top_a, index_a, key, found["a"], changed_a, listed_a)
            second = residual(layout_b, top_b, index_b, key, found["b"], changed_b, listed_b)
            removed, added = compare_residual(first, second)
            if removed or added:
                area = merged_change(layout_a, top_a, index_a, layout_b, top_b, index_b, first, second)
        layer, purpose = names.get(key, (f"{key[0]}/{key[1]}", "unnamed"))
        figure(f"layer_{labels[key]}_changed", removed + added)
        if removed or added:
            changed.append(f"{layer}.{purpose}" if key in names else layer)
            if area != 0.0:
                masks.append(f"{layer}.{purpose}" if key in names else layer)
        number = f" ({key[0]}/{key[1]})" if key in names else ""
        if removed or added:
            figure(f"layer_{labels[key]}_mask_change_um2", area)
        rows.append([layer + number, purpose, str(count_a), str(count_b), str(removed), str(added),
                     "all" if area != area else f"{area:.3f}"])
    figure("layers_changed", len(changed))
    figure("masks_changed", len(masks))

    title = "Mask comparison"
    text = [title, "=" * len(title), "",
            f"The shapes of {arguments.first} (A, top cell {top_a.name}) and {arguments.second} "
            f"(B, top cell {top_b.name}) are flattened and compared layer by layer. "
            "A shape is the same when the other file holds a polygon or text of the same geometry at the same place, and each shape of one file matches at most one of the other. "
            "The mask change is the area of the exclusive OR of the two layers, merged, around the shapes that differ: "
            "a shape drawn inside another one of its layer changes the drawn shapes but not the mask.", "",
            rst_table(rows), ""]
    if changed:
        text.append(f"{len(changed)} of {len(rows) - 1} layers have other shapes: {', '.join(changed)}. "
                    f"Of these, {len(masks)} change their mask: {', '.join(masks) if masks else 'none'}.")
    else:
        text.append(f"None of the {len(rows) - 1} layers changed.")
    output = os.path.abspath(arguments.output)
    os.makedirs(os.path.dirname(output), exist_ok=True)
    with open(output, "w") as file:
        file.write("\n".join(text) + "\n")
    print(f"table written to {arguments.output}")


try:
    main()
except Exception as error:
    print(f"compare_masks: cannot run ({type(error).__name__}: {error})")
    sys.exit(2)
