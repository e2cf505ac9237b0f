import sys

import pya


# The fill of A0 is what its final GDS has beyond its merged GDS: the fill cells with their instances in the top
# cell, and any shape drawn straight into the top cell. Both are copied into A1's merged GDS unchanged.
def copy_fill(layout, reference, filled, top_name):
    top = layout.cell(top_name)
    reference_top = reference.cell(top_name)
    filled_top = filled.cell(top_name)
    if top is None or reference_top is None or filled_top is None:
        raise SystemExit(f"no top cell {top_name} in one of the layouts")
    if not (layout.dbu == reference.dbu == filled.dbu):
        raise SystemExit("the layouts have different database units")

    known = {cell.name for cell in reference.each_cell()}
    fill_cells = {}
    for instance in filled_top.each_inst():
        cell = instance.cell
        if cell.name in known:
            continue
        if cell.name not in fill_cells:
            if layout.has_cell(cell.name):
                raise SystemExit(f"cell {cell.name} of A0's fill is already in the A1 layout")
            copy = layout.create_cell(cell.name)
            copy.copy_tree(cell)
            fill_cells[cell.name] = copy.cell_index()
        array = instance.cell_inst.dup()
        array.cell_index = fill_cells[cell.name]
        top.insert(array)
    instances = sum(1 for instance in filled_top.each_inst() if instance.cell.name in fill_cells)
    print(f"fill: {len(fill_cells)} cells, {instances} instances copied")

    shapes = 0
    for index in filled.layer_indexes():
        info = filled.get_info(index)
        before_index = reference.find_layer(info)
        before = pya.Region(reference_top.shapes(before_index)) if before_index is not None else pya.Region()
        added = pya.Region(filled_top.shapes(index)) - before
        if not added.is_empty():
            top.shapes(layout.layer(info)).insert(added)
            shapes += added.count()
            print(f"fill: {added.count()} top-cell shapes on {info}")
    print(f"fill: {shapes} top-cell shapes copied")
    if not fill_cells and not shapes:
        raise SystemExit("A0's final GDS holds no fill beyond its merged GDS")


def main(arguments):
    layouts = {}
    for name in ("input", "reference", "filled"):
        layouts[name] = pya.Layout()
        layouts[name].read(arguments[name])
    copy_fill(layouts["input"], layouts["reference"], layouts["filled"], arguments["top"])
    layouts["input"].write(arguments["output"])


try:
    main({name: globals().get(name, "") for name in ("top", "input", "reference", "filled", "output")})
except SystemExit as failure:
    print(failure, file=sys.stderr)
    sys.exit(1)
