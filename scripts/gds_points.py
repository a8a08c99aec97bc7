"""Is the GDS's flat metal present at each listed point?

Usage: $PYTHON_EXE scripts/gds_points.py GDS POINTS
       $PYTHON_EXE scripts/gds_points.py GDS --def DEF

POINTS holds one point a line, "LAYER X Y" in um (for example "M2 46.734 8.523");
blank lines and lines from '#' on are skipped. With --def, the points are derived
from the routed DEF: each wire that ends in a segment shorter than the layer's
half width whose last point has an extension of 0, such as
"( 46740 8523 ) ( 46737 * 0 )", gives the point as far beyond its end as the
segment is long (46.734 8.523). OpenDB's wire shapes reach 6 nm past such an end,
where the DEF and so the streamed GDS stop at it, and sign-off's gds/wires item
reports those points as missing from the GDS. The layer names are mapped to GDS
layers by the kit's KLayout technology ($FLOW_HOME/platforms/asap7/KLayout/asap7.lyt).
Each point passes when the merged shapes of that layer, from every cell of the
hierarchy, cover a 2 x 2 nm box at the point. The covering cells are printed.

Exit 0 when every point is covered, 1 when one is not, 2 when the check cannot
run (a missing file, an unknown layer, a line that does not parse, no point).

It stands in for sign-off's gds/wires item where that item names wire ends that
lie inside a cell's pin (run route-7).
"""
import os
import re
import sys


def fail(message):
    print(f"FAIL gds_points: {message}")
    sys.exit(2)


def layer_map(lyt):
    try:
        text = open(lyt).read()
    except OSError as error:
        fail(f"cannot read {lyt}: {error}")
    layers = {}
    for name, layer, datatype in re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", text):
        layers[name] = (int(layer), int(datatype))
    if "M2" not in layers:
        fail(f"no layer map with M2 in {lyt}")
    return layers


def read_points(path, layers):
    points = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: expected LAYER X Y, read '{line}'")
        name = fields[0]
        if name not in layers:
            fail(f"{path}:{number}: unknown layer {name}")
        try:
            x, y = float(fields[1]), float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: not a number in '{line}'")
        points.append((name, x, y))
    if not points:
        fail(f"no point in {path}")
    return points


def def_points(path, layers):
    """Points beyond the short, unextended wire ends of a routed DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    token = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)|(\+ ROUTED|\+ FIXED|NEW|;)\s*(M\d)?|(\S+)")
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        fail(f"no UNITS DISTANCE in {path}")
    scale = float(unit.group(1))
    points, segments = [], 0
    layer, current = None, None
    for x, y, ext, keyword, name, other in token.findall(text, start, end):
        if keyword:
            layer, current = (None, None) if keyword == ";" else (name, None)
            continue
        if other:
            via = re.match(r"VIA(\d)(\d)$", other)
            if via and layer:
                low, high = "M" + via.group(1), "M" + via.group(2)
                layer = high if layer == low else low
            continue
        if layer is None:
            continue
        if current is None and "*" in (x, y):
            fail(f"{path}: a wire starts with '*'")
        px = current[0] if x == "*" else int(x)
        py = current[1] if y == "*" else int(y)
        if current is not None:
            segments += 1
            length = abs(px - current[0]) + abs(py - current[1])
            if ext == "0" and 0 < length < 9 * scale / 1000:
                if layer not in layers:
                    fail(f"{path}: unknown layer {layer}")
                points.append((layer, (2 * px - current[0]) / scale, (2 * py - current[1]) / scale))
        current = (px, py)
    if segments == 0:
        fail(f"no routed segment in {path}")
    print(f"gds_points: {len(points)} short wire ends with extension 0 among {segments} segments of {path}")
    return points


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    layers = layer_map(os.path.join(flow_home, "platforms/asap7/KLayout/asap7.lyt"))
    if len(sys.argv) == 4 and sys.argv[2] == "--def":
        gds = sys.argv[1]
        points = def_points(sys.argv[3], layers)
        if not points:
            print("gds_points: nothing to check")
            sys.exit(0)
    elif len(sys.argv) == 3:
        gds = sys.argv[1]
        points = read_points(sys.argv[2], layers)
    else:
        fail("usage: gds_points.py GDS POINTS, or GDS --def DEF")
    try:
        import klayout.db as kdb
    except ImportError:
        fail("the klayout module is missing (use $PYTHON_EXE)")
    if not os.path.isfile(gds):
        fail(f"no file {gds}")
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    uncovered = 0
    for name, x, y in points:
        index = layout.find_layer(*layers[name])
        cx, cy = int(round(x / dbu)), int(round(y / dbu))
        probe = kdb.Box(cx - 1, cy - 1, cx + 1, cy + 1)
        cells = set()
        region = kdb.Region()
        if index is not None:
            shapes = top.begin_shapes_rec_touching(index, probe)
            while not shapes.at_end():
                region.insert(shapes.shape().polygon.transformed(shapes.trans()))
                cells.add(layout.cell(shapes.cell_index()).name)
                shapes.next()
        covered = (kdb.Region(probe) - region.merged()).is_empty()
        if not covered:
            uncovered += 1
        state = "covered" if covered else "NOT COVERED"
        print(f"{name} {x:.3f} {y:.3f}: {state} by {', '.join(sorted(cells)) or 'nothing'}")
    verdict = "FAIL" if uncovered else "PASS"
    print(f"{verdict} gds_points: {len(points) - uncovered} of {len(points)} points covered")
    sys.exit(1 if uncovered else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is never a pass
        fail(f"crashed: {error!r}")
