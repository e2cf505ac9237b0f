import re
import sys

import pya

EDGE_SEAL = (39, 0)
NO_FILL = [(1, 23), (5, 23)]
FRAME_WIDTH = 2.0


# The kit's filler fills only inside the holes of an EdgeSeal ring. A block has none, because the chip draws
# the seal ring, so a temporary ring is drawn around the die and taken off again after the fill.
def frame(layout, top, macro_pattern):
    die = top.bbox()
    ring = pya.Region(die.enlarged(int(round(FRAME_WIDTH / layout.dbu)))) - pya.Region(die)
    top.shapes(layout.layer(*EDGE_SEAL)).insert(ring)

    # No fill over the SRAM macros, whose own drawing the filler does not know
    pattern = re.compile(macro_pattern)
    boxes = 0
    for instance in top.each_inst():
        if pattern.match(instance.cell.name):
            for layer in NO_FILL:
                top.shapes(layout.layer(*layer)).insert(instance.bbox())
            boxes += 1
    if boxes == 0:
        raise SystemExit("frame: no macro matches " + macro_pattern)
    print(f"frame: ring around {die}, no-fill boxes over {boxes} macros")


def strip(layout, top):
    for layer in [EDGE_SEAL] + NO_FILL:
        index = layout.find_layer(*layer)
        if index is not None:
            top.shapes(index).clear()
    print("strip: ring and no-fill boxes removed")


def main(arguments):
    layout = pya.Layout()
    layout.read(arguments["input"])
    top = layout.cell(arguments["top"])
    if top is None:
        raise SystemExit("no top cell " + arguments["top"])
    if arguments["step"] == "frame":
        frame(layout, top, arguments["macros"])
    elif arguments["step"] == "strip":
        strip(layout, top)
    else:
        raise SystemExit("unknown step " + arguments["step"])
    layout.write(arguments["output"])


try:
    main({name: globals().get(name, "") for name in ("step", "top", "macros", "input", "output")})
except SystemExit as failure:
    print(failure, file=sys.stderr)
    sys.exit(1)
