#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys
import time
from xml.etree import ElementTree

import klayout.db as db


class Unreadable(Exception):
    pass


# LAYER NAMES
# The names are those that the flow streams DEF shapes to, from the layer map of the technology file. Layers
# that only the cells' own GDS carries get the description of the layer properties file.
def layer_names(technology):
    try:
        tree = ElementTree.parse(technology)
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable("technology file %s: %s" % (technology, error))
    text = tree.findtext("reader-options/lefdef/layer-map") or ""
    entries = re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", text)
    if not entries:
        raise Unreadable("technology file %s has no layer map for DEF" % technology)
    names = {}
    for name, layer, datatype in entries:
        names.setdefault((int(layer), int(datatype)), name)

    properties = tree.findtext("layer-properties_file")
    if properties:
        path = os.path.join(os.path.dirname(technology), properties)
        try:
            entries = ElementTree.parse(path).getroot().iter("properties")
        except (OSError, ElementTree.ParseError) as error:
            raise Unreadable("layer properties %s: %s" % (path, error))
        for entry in entries:
            source = re.fullmatch(r"(\d+)/(\d+)@\d+", (entry.findtext("source") or "").strip())
            label = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
            if source and label:
                names.setdefault((int(source.group(1)), int(source.group(2))), label.group(1).strip())
    return names


def base_name(name):
    return name.split(".")[0]


# LAYOUTS
def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable("%s: %s" % (path, str(error).splitlines()[0]))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable("%s has no cell %s" % (path, top_name))
    else:
        tops = list(layout.each_top_cell())
        if len(tops) != 1:
            raise Unreadable("%s has %d top cells; name one with --top" % (path, len(tops)))
        top = layout.cell(tops[0])
    return layout, top


class Side:
    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.indexes = {(info.layer, info.datatype): index for index, info in
                        ((index, layout.get_info(index)) for index in layout.layer_indexes())}
        self.placements = {}

    def index(self, key):
        return self.indexes.get(key)

    def cell(self, name):
        return self.layout.cell(name)

    def placed(self, cell):
        if cell.cell_index() not in self.placements:
            children = collections.defaultdict(collections.Counter)
            for instance in cell.each_inst():
                for trans in instance.cell_inst.each_cplx_trans():
                    children[instance.cell.name][str(trans)] += 1
            self.placements[cell.cell_index()] = children
        return self.placements[cell.cell_index()]


def holds(cell, index):
    return cell is not None and index is not None and not cell.bbox_per_layer(index).empty()


def own_polygons(cell, index):
    if cell is None or index is None:
        return db.Region()
    return db.Region(cell.shapes(index))


def own_texts(cell, index):
    if cell is None or index is None:
        return collections.Counter()
    return collections.Counter((shape.text_string, str(shape.text_trans))
                               for shape in cell.shapes(index).each(db.Shapes.STexts))


def text_boxes(cell, index, keys):
    boxes = []
    for shape in cell.shapes(index).each(db.Shapes.STexts):
        if (shape.text_string, str(shape.text_trans)) in keys:
            boxes.append(shape.bbox().enlarged(1, 1))
    return boxes


# COMPARISON
# Cells of the same name are compared level by level. Where a cell's own shapes or its placements differ,
# the area is kept as suspect, and only there are the two layouts flattened and compared shape by shape.
def suspect_area(before, after, name, key, memo):
    if (name, key) in memo:
        return memo[name, key]
    index_before, index_after = before.index(key), after.index(key)
    cell_before, cell_after = before.cell(name), after.cell(name)
    area = db.Region()

    # Own shapes
    area += own_polygons(cell_before, index_before) ^ own_polygons(cell_after, index_after)
    texts_before = own_texts(cell_before, index_before)
    texts_after = own_texts(cell_after, index_after)
    if texts_before != texts_after:
        changed = set((texts_before - texts_after) + (texts_after - texts_before))
        for cell, index in ((cell_before, index_before), (cell_after, index_after)):
            if cell is not None and index is not None:
                for found in text_boxes(cell, index, changed):
                    area.insert(found)

    # Placements of the cells below
    placed_before = before.placed(cell_before) if cell_before is not None else {}
    placed_after = after.placed(cell_after) if cell_after is not None else {}
    for child in set(placed_before) | set(placed_after):
        child_before, child_after = before.cell(child), after.cell(child)
        if not holds(child_before, index_before) and not holds(child_after, index_after):
            continue
        extent = db.Box()
        if holds(child_before, index_before):
            extent += child_before.bbox_per_layer(index_before)
        if holds(child_after, index_after):
            extent += child_after.bbox_per_layer(index_after)
        here = placed_before.get(child, collections.Counter())
        there = placed_after.get(child, collections.Counter())
        if here != there:
            for trans in (here - there) + (there - here):
                area.insert(extent.transformed(db.ICplxTrans.from_s(trans)))
        inner = suspect_area(before, after, child, key, memo) if here & there else db.Region()
        if not inner.is_empty():
            for trans in here & there:
                area += inner.transformed(db.ICplxTrans.from_s(trans))
    memo[name, key] = area.merged()
    return memo[name, key]


def flat_within(side, key, area):
    index = side.index(key)
    if index is None:
        return db.Region(), collections.Counter()
    search = db.RecursiveShapeIterator(side.layout, side.top, index, area, False)
    polygons = db.Region(search) & area
    texts = collections.Counter()
    search = db.RecursiveShapeIterator(side.layout, side.top, index, area, False)
    search.shape_flags = db.Shapes.STexts
    while not search.at_end():
        text = search.shape().text.transformed(search.trans())
        texts[text.string, text.x, text.y] += 1
        search.next()
    return polygons, texts


def compare(before, after, key, memo):
    area = suspect_area(before, after, before.top.name, key, memo)
    if area.is_empty():
        return None
    polygons_before, texts_before = flat_within(before, key, area)
    polygons_after, texts_after = flat_within(after, key, area)
    difference = polygons_before ^ polygons_after
    moved_texts = (texts_before - texts_after) + (texts_after - texts_before)
    if difference.is_empty() and not moved_texts:
        return None
    extent = difference.bbox()
    for _, x, y in moved_texts:
        extent += db.Box(x, y, x, y)
    return difference.count(), sum(moved_texts.values()), extent


# OUTPUT
def main():
    parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ between two layouts.")
    parser.add_argument("before", help="GDS of the base layout, with every block merged")
    parser.add_argument("after", help="GDS of the changed layout, with every block merged")
    parser.add_argument("--technology", required=True, help="the flow's KLayout technology file of the kit")
    parser.add_argument("--allow", nargs="+", required=True,
                        help="layer names that may change; a name covers its .PIN and .LABEL datatypes")
    parser.add_argument("--top", help="top cell, if a file has several")
    parser.add_argument("--out", help="the list of changed layers (written on a pass only)")
    arguments = parser.parse_args()
    start = time.time()

    try:
        names = layer_names(arguments.technology)
        before = Side(*read_gds(arguments.before, arguments.top))
        after = Side(*read_gds(arguments.after, arguments.top))
    except Unreadable as error:
        print("FAIL read: %s" % error)
        return 1
    failures = []
    if before.layout.dbu != after.layout.dbu:
        failures.append("database units differ: %g and %g um" % (before.layout.dbu, after.layout.dbu))
    if before.top.name != after.top.name:
        failures.append("top cells differ: %s and %s" % (before.top.name, after.top.name))
    unknown = sorted(set(arguments.allow) - {base_name(name) for name in names.values()})
    if unknown:
        failures.append("allowed layers not in the layer map: %s" % " ".join(unknown))
    if failures:
        for failure in failures:
            print("FAIL read: %s" % failure)
        return 1
    print("read %s and %s, top %s, in %.1f s" % (arguments.before, arguments.after, before.top.name,
                                                  time.time() - start))

    memo = {}
    changed = []
    for key in sorted(set(before.indexes) | set(after.indexes)):
        name = names.get(key, "unnamed")
        started = time.time()
        found = compare(before, after, key, memo)
        seconds = time.time() - started
        if found is None:
            print("  %-16s %3d/%-3d same (%.1f s)" % (name, key[0], key[1], seconds))
            continue
        polygons, texts, extent = found
        allowed = base_name(name) in arguments.allow
        changed.append((name, key, allowed, extent.to_dtype(before.layout.dbu)))
        print("  %-16s %3d/%-3d %s: %d polygons of difference, %d labels, within %s (%.1f s)" % (
            name, key[0], key[1], "changed" if allowed else "CHANGED, not allowed", polygons, texts,
            extent.to_dtype(before.layout.dbu), seconds))

    refused = [entry for entry in changed if not entry[2]]
    verdict = "FAIL" if refused else "PASS"
    if refused:
        print("FAIL masks: %s changed, which may not" % ", ".join("%s (%d/%d)" % (name, *key)
                                                                   for name, key, _, _ in refused))
    if arguments.out and not refused:
        with open(arguments.out + ".tmp", "w") as handle:
            for name, key, _, extent in changed:
                handle.write("%s %d/%d %.3f %.3f %.3f %.3f\n" % (name, key[0], key[1], extent.left, extent.bottom,
                                                                 extent.right, extent.top))
        os.replace(arguments.out + ".tmp", arguments.out)
        print("wrote %s" % arguments.out)
    print("%s: %d of %d layers changed (%s), allowed %s; %.1f s" % (
        verdict, len(changed), len(set(before.indexes) | set(after.indexes)),
        " ".join(name for name, _, _, _ in changed) or "none", " ".join(arguments.allow), time.time() - start))
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
