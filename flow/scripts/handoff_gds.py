"""Reads the hand-off GDS back in KLayout and compares it with the other hand-off views.

Run with the Python that has the klayout module ($PYTHON_EXE):

    handoff_gds.py --gds G --pins P --keepout K --netlist N --layer-map LYT [--case F]

It fails (exit 1, one 'FAIL item: ...' line a fault) unless
- the stream reads, with one top cell, safflower_its, whose extent and DIEAREA box are the block outline
  of the keep-out file;
- every cell of the netlist with supplies is placed in the layout, as often as in the netlist, and the
  layout places nothing else but via cells; every standard cell has a layout, and only the four fakerams,
  which the kit ships without one, are empty;
- every pin of the pin list has its label on the pin's layer at the pin's center and a pin shape under
  it, no other signal label is there, and VDD and VSS are labelled on M9;
- inside the keep-out there is no shape on any layer below M5, taken through the whole hierarchy, apart
  from the one box of the placement blockage, which KLayout's DEF reader puts on a layer that the map lacks.

--case names a Python file of planted faults. It is run on the layout after reading, with the names
layout, top and layers (layer name to (layer, datatype)), and sets expected_failures.
"""
import argparse
import collections
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TOP = 'safflower_its'
FAKERAMS = {'fakeram7_64x256', 'fakeram_256x64', 'fakeregfile_128x64', 'fakeregfile_32x46'}
# layers that may have shapes over the keep-out: M5 and above, with their pins and labels, and the outlines
ABOVE_KEEPOUT = re.compile(r'^(M[5-9]|V[5-9])(\..*)?$|^(BOUNDARY|DIEAREA)$')

failures = 0


def fail(item, message):
    global failures
    failures += 1
    print(f'FAIL {item}: {message}')


def layer_map(path):
    """Layer name to (layer, datatype), from the LEF/DEF layer map of the kit's KLayout technology file."""
    root = ElementTree.parse(path).getroot()
    text = root.find('./reader-options/lefdef/layer-map')
    if text is None or not text.text:
        sys.exit(f'FAIL layer_map: no LEF/DEF layer map in {path}')
    layers = {}
    for name, number, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text.text):
        layers[name] = (int(number), int(datatype))
    for name in ('M1', 'M4', 'M5', 'M9', 'M4.PIN', 'M5.LABEL', 'M9.LABEL', 'DIEAREA'):
        if name not in layers:
            sys.exit(f'FAIL layer_map: no layer {name} in {path}')
    return layers


def keepout_file(path):
    boxes = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if words and words[0] in ('block', 'keepout'):
                boxes[words[0]] = db.DBox(*map(float, words[1:5]))
    for name in ('block', 'keepout'):
        if name not in boxes:
            sys.exit(f'FAIL keepout: no {name} line in {path}')
    return boxes['block'], boxes['keepout']


def netlist_cells(path):
    """Instances per cell of the netlist with supplies."""
    count = collections.Counter()
    instance = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
    with open(path) as file:
        for line in file:
            match = instance.match(line)
            if match and match.group(1) not in ('module', 'input', 'output', 'wire', 'inout'):
                count[match.group(1)] += 1
    if not count:
        sys.exit(f'FAIL netlist: no instance in {path}')
    return count


def main():
    parser = argparse.ArgumentParser()
    for name in ('gds', 'pins', 'keepout', 'netlist', 'layer-map'):
        parser.add_argument('--' + name, required=True)
    parser.add_argument('--case')
    args = parser.parse_args()

    layers = layer_map(args.layer_map)
    block, keepout = keepout_file(args.keepout)
    expected = netlist_cells(args.netlist)
    with open(args.pins, newline='') as file:
        pins = list(csv.DictReader(file))
    if not pins:
        sys.exit(f'FAIL pins: no row in {args.pins}')

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f'FAIL stream: {args.gds}: {error}')
        return 1
    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0] != TOP:
        fail('top', f'top cells {tops}, expected only {TOP}')
        if TOP not in [cell.name for cell in layout.each_cell()]:
            return 1
    top = layout.cell(TOP)

    expected_failures = None
    if args.case:
        names = {'layout': layout, 'top': top, 'layers': layers, 'db': db}
        with open(args.case) as file:
            exec(compile(file.read(), args.case, 'exec'), names)
        expected_failures = names.get('expected_failures')
        print(f'planted faults of {args.case}: {expected_failures}')

    def index(name):
        return layout.find_layer(*layers[name])

    # outline
    tolerance = 2 * layout.dbu
    extent = top.dbbox()
    if max(abs(extent.left - block.left), abs(extent.bottom - block.bottom),
           abs(extent.right - block.right), abs(extent.top - block.top)) > tolerance:
        fail('outline', f'top cell extent {extent} is not the block outline {block}')
    die = index('DIEAREA')
    boxes = [shape.dbbox() for shape in top.shapes(die).each()] if die is not None else []
    if len(boxes) != 1 or boxes[0] != block:
        fail('outline', f'DIEAREA shapes {boxes}, expected one box {block}')
    elif failures == 0:
        print(f'outline: {extent.width():.3f} x {extent.height():.3f} um, DIEAREA {boxes[0]}')

    # placed cells against the netlist with supplies
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.cell_inst.size()
    before = failures
    for name, number in sorted(expected.items()):
        if placed[name] != number:
            fail('cells', f'{name}: {placed[name]} in the layout, {number} in the netlist')
    others = sorted(name for name in placed if name not in expected and not name.startswith('VIA_'))
    if others:
        fail('cells', f'{len(others)} cells placed that the netlist lacks: {others[:8]}')
    empty = sorted(name for name in expected if layout.cell(name) is not None and layout.cell(name).is_empty())
    if set(empty) - FAKERAMS:
        fail('cells', f'cells without a layout: {sorted(set(empty) - FAKERAMS)[:8]}')
    vias = sum(number for name, number in placed.items() if name.startswith('VIA_'))
    if failures == before:
            print(f'cells: {sum(expected.values())} instances of {len(expected)} cells as in the netlist, '
              f'{vias} via instances; empty, as the kit ships them: {", ".join(empty)}')

    # pins: label at the center of a pin shape on the pin's layer
    labels = collections.defaultdict(list)
    for name, (number, datatype) in layers.items():
        if not name.endswith('.LABEL'):
            continue
        layer = layout.find_layer(number, datatype)
        if layer is None:
            continue
        for shape in top.shapes(layer).each():
            if shape.is_text():
                labels[shape.text_string].append((name[:-len('.LABEL')], shape.dtext.x, shape.dtext.y))
    wrong = []
    for row in pins:
        x, y = float(row['x']), float(row['y'])
        found = [label for label in labels.get(row['pin'], [])
                 if label[0] == row['layer'] and abs(label[1] - x) <= tolerance and abs(label[2] - y) <= tolerance]
        if not found:
            wrong.append(f"{row['pin']} ({row['layer']} {x} {y}): labels {labels.get(row['pin'], [])}")
            continue
        layer = index(row['layer'] + '.PIN')
        point = db.DBox(x - layout.dbu, y - layout.dbu, x + layout.dbu, y + layout.dbu)
        if layer is None or not any(shape.dbbox().contains(db.DPoint(x, y))
                                    for shape in top.shapes(layer).each_overlapping(point)):
            wrong.append(f"{row['pin']}: no {row['layer']}.PIN shape at {x} {y}")
    for text in wrong[:8]:
        fail('pins', text)
    if len(wrong) > 8:
        fail('pins', f'{len(wrong)} pins wrong in all')
    listed = {row['pin'] for row in pins}
    extra = sorted(name for name in labels if name not in listed and name not in ('VDD', 'VSS'))
    if extra:
        fail('pins', f'{len(extra)} labels of no listed pin: {extra[:8]}')
    for supply in ('VDD', 'VSS'):
        if not any(label[0] == 'M9' for label in labels.get(supply, [])):
            fail('pins', f'no {supply} label on M9')
    if not wrong:
        print(f'pins: {len(pins)} signal pins labelled at their centers over pin shapes, VDD and VSS on M9')

    # keep-out: nothing below M5, through the hierarchy
    inside = db.Box(int(round(keepout.left / layout.dbu)), int(round(keepout.bottom / layout.dbu)),
                    int(round(keepout.right / layout.dbu)), int(round(keepout.top / layout.dbu)))
    named = {value: name for name, value in layers.items()}
    checked = []
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        name = named.get((info.layer, info.datatype), f'{info.layer}/{info.datatype}')
        if ABOVE_KEEPOUT.match(name):
            continue
        region = db.Region(top.begin_shapes_rec_overlapping(layer, inside)) & db.Region(inside)
        # KLayout's DEF reader writes the hard placement blockage as one box on a layer that the map lacks
        if (info.layer, info.datatype) not in named and region.count() == 1 and region.bbox() == inside and \
                top.shapes(layer).size() == 1 and not any(not layout.cell(child).shapes(layer).is_empty()
                                                           for child in top.each_child_cell()):
            print(f'keepout: the placement blockage, one box on {name}, a layer that the map lacks')
            continue
        checked.append(name)
        if not region.is_empty():
            fail('keepout', f'{region.count()} shapes on {name} inside the keep-out {keepout}, '
                            f'first at {region.bbox().to_dtype(layout.dbu)}')
    print(f'keepout: {keepout} read on {len(checked)} layers below M5')

    if expected_failures is not None:
        print(f'expected_failures {" ".join(expected_failures)}')
    print(f'handoff_gds: {failures} failures' if failures else 'handoff_gds: clean')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
