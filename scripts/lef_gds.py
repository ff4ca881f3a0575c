#!/usr/bin/env python3
"""LEF abstract of a block against its GDS

usage: lef_gds.py LEF GDS LAYER_MAP CELL
"""
import re
import sys

import klayout.db as db

ROUTING = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def read_map(path):
    """{(layer name, purpose): (gds layer, datatype)} and the label layers."""
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4 or line.startswith('#'):
                continue
            name, purposes, layer, datatype = fields
            if not (layer.isdigit() and datatype.isdigit()):
                continue
            if name == 'NAME':
                layers[(purposes.split('/')[0], 'LABEL')] = (int(layer), int(datatype))
            else:
                # a purpose listed alone wins over the same purpose listed
                # with the drawing (NET) on one line
                listed = purposes.split(',')
                for purpose in listed:
                    if 'NET' not in listed or (name, purpose) not in layers:
                        layers[(name, purpose)] = (int(layer), int(datatype))
    return layers


def read_lef(path, cell):
    """The macro's size, pins {name: [(layer, box in um)]} and obstructions."""
    text = open(path).read()
    macro = re.search(r'^MACRO\s+' + re.escape(cell) + r'\b(.*?)^END\s+' + re.escape(cell) + r'\b',
                      text, re.S | re.M)
    if not macro:
        raise SystemExit(f'FAIL  no macro {cell} in {path}')
    body = macro.group(1)
    size = re.search(r'\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;', body)
    if not size:
        raise SystemExit(f'FAIL  no SIZE for {cell}')
    pins = {}
    for pin in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
        pins[pin.group(1)] = shapes(pin.group(2))
    obstruction = re.search(r'^\s*OBS\b(.*?)^\s*END\s*$', body, re.S | re.M)
    return (float(size.group(1)), float(size.group(2))), pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        fields = line.replace(';', ' ').split()
        if not fields:
            continue
        if fields[0] == 'LAYER':
            layer = fields[1]
        elif fields[0] == 'RECT':
            if len(fields) != 5 or layer is None:
                raise SystemExit(f'FAIL  unreadable LEF line: {line.strip()}')
            found.append((layer, tuple(float(value) for value in fields[1:5])))
        elif fields[0] in ('POLYGON', 'PATH'):
            raise SystemExit(f'FAIL  LEF {fields[0]} shapes are not read by this check: {line.strip()}')
    return found


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    lef_path, gds_path, map_path, cell_name = sys.argv[1:]
    layers = read_map(map_path)
    size, pins, obstructions = read_lef(lef_path, cell_name)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(cell_name)
    if top is None:
        raise SystemExit(f'FAIL  no cell {cell_name} in {gds_path}')
    dbu = layout.dbu
    failures = 0

    def index(key):
        if key not in layers:
            raise SystemExit(f'FAIL  the layer map has no {key}')
        return layout.layer(*layers[key])

    def box(values):
        return db.Box(*[int(round(value / dbu)) for value in values])

    # outline
    boundary = db.Region(top.shapes(layout.layer(189, 4)))
    outline = boundary.bbox()
    expected = box((0, 0) + size)
    if boundary.count() == 1 and outline == expected:
        print(f'PASS  outline: SIZE {size[0]} by {size[1]} um is the GDS boundary')
    else:
        print(f'FAIL  outline: LEF SIZE {size[0]} by {size[1]} um, GDS boundary {outline} ({boundary.count()} shapes)')
        failures += 1

    # pins, shapes and labels of the top cell
    pin_shapes = {}
    labels = {}
    for layer in ROUTING:
        pin_shapes[layer] = {shape.box for shape in top.shapes(index((layer, 'PIN'))).each() if shape.is_box()}
        labels[layer] = [(shape.text.string, shape.text.trans.disp) for shape in
                         top.shapes(index((layer, 'LABEL'))).each() if shape.is_text()]
    used_shapes = set()
    used_labels = set()
    missing = []
    for name, rects in pins.items():
        labelled = False
        for layer, values in rects:
            if layer not in ROUTING:
                missing.append(f'{name} on {layer}')
                continue
            rect = box(values)
            if rect not in pin_shapes[layer]:
                missing.append(f'{name} {values} on {layer}')
                continue
            used_shapes.add((layer, rect))
            for position, (text, point) in enumerate(labels[layer]):
                if text == name and rect.contains(db.Point(point.x, point.y)):
                    labelled = True
                    used_labels.add((layer, position))
        if rects and not labelled:
            missing.append(f'{name} without a label')
    extra_shapes = sum(1 for layer in ROUTING for rect in pin_shapes[layer] if (layer, rect) not in used_shapes)
    extra_labels = [text for layer in ROUTING for position, (text, _) in enumerate(labels[layer])
                    if (layer, position) not in used_labels]
    rect_count = sum(len(rects) for rects in pins.values())
    if missing or extra_shapes or extra_labels:
        print(f'FAIL  pins: {len(missing)} LEF pin shapes not in the GDS ({missing[:5]}), '
              f'{extra_shapes} GDS pin shapes and {len(extra_labels)} labels ({extra_labels[:5]}) not in the LEF')
        failures += 1
    else:
        print(f'PASS  pins: {len(pins)} LEF pins, {rect_count} shapes, each a labelled pin shape of the GDS, none more there')

    # All metal of the flattened layout must lie under the LEF's obstructions
    # and pins of its layer.
    uncovered = []
    for layer in ROUTING:
        cover = db.Region()
        for shape_layer, values in obstructions:
            if shape_layer == layer:
                cover.insert(box(values))
        for rects in pins.values():
            for shape_layer, values in rects:
                if shape_layer == layer:
                    cover.insert(box(values))
        # the layer's bounding box first, which settles a layer that the
        # obstructions cover whole without flattening it
        drawn = index((layer, 'NET'))
        if (db.Region(top.bbox(drawn)) - cover).is_empty():
            continue
        metal = db.Region(top.begin_shapes_rec(drawn))
        outside = metal - cover
        if not outside.is_empty():
            uncovered.append(f'{layer}: {outside.area() * dbu * dbu:.3f} um2 at {outside.bbox()}')
    if uncovered:
        print(f'FAIL  obstructions: metal outside the LEF\'s obstructions and pins: {uncovered}')
        failures += 1
    else:
        print(f'PASS  obstructions: all metal on {", ".join(ROUTING)} lies under the LEF\'s obstructions and pins')
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
