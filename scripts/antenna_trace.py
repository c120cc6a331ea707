"""Traces each gate that the stricter antenna deck lists to the wires that reach it.

    $PYTHON_EXE scripts/antenna_trace.py REPORT.txt GDS CELL

REPORT.txt is scripts/antenna_report.py's output. For every gate listed in
CELL, the net is traced from the gate's poly up through the metal stack, and
its shapes on the pin layers (Metal1, Metal2) are printed in the cell's
coordinates, for flow/scripts/antenna_pins.tcl to find the pin. A gate that
traces to no metal fails.
"""
import re
import sys

import klayout.db as db

LAYERS = {
    "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
    "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0), "Via3": (49, 0),
    "Metal4": (50, 0), "Via4": (66, 0), "Metal5": (67, 0), "TopVia1": (125, 0),
    "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0),
}
STACK = ["GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3",
         "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
PIN_LAYERS = ("Metal1", "Metal2")
GATE = re.compile(r"^(?:FAIL|STANDS) gate in (\S+) \(([-0-9.]+), ([-0-9.]+)\) um: ratio ([0-9.]+)")


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    report, gds, cell_name = sys.argv[1:]
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"no cell {cell_name} in {gds}")

    def spec(name):
        return "%d/%d" % LAYERS[name]

    connectivity = db.NetTracerConnectivity()
    for index in range(0, len(STACK) - 2, 2):
        connectivity.connection(spec(STACK[index]), spec(STACK[index + 1]), spec(STACK[index + 2]))
    names = {layout.find_layer(*number): name for name, number in LAYERS.items()}
    poly = layout.find_layer(*LAYERS["GatPoly"])

    gates = 0
    with open(report) as handle:
        for line in handle:
            found = GATE.match(line)
            if not found or found.group(1) != cell_name:
                continue
            x, y, ratio = (float(found.group(index)) for index in (2, 3, 4))
            tracer = db.NetTracer()
            tracer.trace(connectivity, layout, cell, db.DPoint(x, y).to_itype(layout.dbu), poly)
            shapes = []
            for element in tracer.each_element():
                layer = names.get(element.layer())
                if layer not in PIN_LAYERS:
                    continue
                # Manhattan shapes split into rectangles, since an L-shaped
                # wire's box can cover a neighbouring pin.
                polygon = element.shape().polygon.transformed(element.trans())
                for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids):
                    box = part.bbox().to_dtype(layout.dbu)
                    shapes.append(f"shape {layer} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
            if not shapes:
                sys.exit(f"gate at ({x}, {y}) traces to no metal")
            print(f"gate {x} {y} {ratio}")
            print("\n".join(shapes))
            gates += 1
    if gates == 0:
        sys.exit(f"no gate of {cell_name} in {report}")


if __name__ == "__main__":
    main()
