"""Split the short, unextended end segments of a routed DEF into paths of their own.

Usage: python3 scripts/def_split_short_ends.py DEF TECH_LEF

The detailed router ends some wires in a segment shorter than the layer's width whose
last point has an extension of 0, such as "( 46740 8523 ) ( 46737 * 0 )". The DEF
extends each segment on its own, so the segment before it keeps its half-width
extension past their shared point. KLayout's DEF reader joins such a path into one
("Joining path (or parts of it) because of short-edged begin or end segments") and
gives the whole path's end the extension of 0, so the streamed GDS loses up to half a
width of the earlier segment: sign-off's gds/wires item found 15 such wire ends in run
route-7. Written as a path of its own, "NEW M2 ( 46740 8523 ) ( 46737 8523 0 )", the
short segment keeps its shape and the segment before it keeps its extension, which is
the DEF's meaning of the original.

The file is rewritten in place; the first line printed counts the split segments.
Exit 1 when a short end segment sits in a statement that the script does not rewrite
(MASK, RECT or VIRTUAL next to it), 2 when the file cannot be read or parsed.
"""
import re
import sys

TOKEN = re.compile(r"\([^()]*\)|[^\s()]+")
POINT = re.compile(r"\(\s*([-\d]+|\*)\s+([-\d]+|\*)(?:\s+([-\d]+))?\s*\)$")


def fail(message):
    print(f"FAIL def_split_short_ends: {message}")
    sys.exit(2)


def layer_widths(tech_lef):
    widths, layer, routing = {}, None, False
    try:
        lines = open(tech_lef).read().splitlines()
    except OSError as error:
        fail(f"cannot read {tech_lef}: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "LAYER" and len(fields) == 2:
            layer, routing = fields[1], False
        elif layer and fields[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and fields[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(fields[1])
        elif fields[0] == "END" and len(fields) == 2 and fields[1] == layer:
            layer = None
    if not widths:
        fail(f"no routing layer width in {tech_lef}")
    return widths


def main():
    if len(sys.argv) != 3:
        fail("usage: def_split_short_ends.py DEF TECH_LEF")
    path, tech_lef = sys.argv[1:]
    widths = layer_widths(tech_lef)
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not unit or start < 0 or end < 0:
        fail(f"no UNITS DISTANCE or NETS section in {path}")
    scale = int(unit.group(1))
    limit = {name: width * scale for name, width in widths.items()}

    split = left = segments = 0
    out = []
    # Each net's text up to its ';' is handled on its own; statements are
    # '+ ROUTED', '+ FIXED', '+ COVER' and 'NEW', each with its layer.
    for chunk in re.split(r"(?<=;)", text[start:end]):
        tokens = TOKEN.findall(chunk)
        if not any(t in ("ROUTED", "FIXED", "COVER", "NEW") for t in tokens):
            out.append(chunk)
            continue
        statements, current = [], None
        head = []
        for token in tokens:
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                if head and head[-1] == "+" and token != "NEW":
                    head.pop()
                    current = {"lead": ["+", token], "body": []}
                else:
                    current = {"lead": [token], "body": []}
                statements.append(current)
            elif current is None:
                if statements:
                    statements[-1]["tail"].append(token)
                else:
                    head.append(token)
            elif token == "+" or token == ";":
                current = None
                statements.append({"tail": [token]})
            else:
                current["body"].append(token)
        # Rewrite each statement whose last or first segment is short with an
        # extension of 0 at its free end.
        for statement in statements:
            body = statement.get("body")
            if not body:
                continue
            layer = body[0]
            if layer not in limit:
                continue
            prefix_end = 1
            while prefix_end < len(body) and body[prefix_end] in ("TAPER", "TAPERRULE", "STYLE"):
                prefix_end += 1 if body[prefix_end] == "TAPER" else 2
            prefix = body[:prefix_end]
            modifiers = prefix[1:]
            items = body[prefix_end:]
            # Absolute coordinates of every point, and the layer of the
            # segment that ends at it: a via at a point switches the layer
            # for the segments after it.
            coords, x, y, layer_now = [], None, None, layer
            for item in items:
                match = POINT.match(item)
                if match:
                    px, py, ext = match.groups()
                    x = x if px == "*" else int(px)
                    y = y if py == "*" else int(py)
                    if x is None or y is None:
                        fail(f"{path}: a path starts with '*'")
                    coords.append((x, y, ext, layer_now))
                    continue
                via = re.match(r"VIA(\d)(\d)$", item)
                if via:
                    low, high = "M" + via.group(1), "M" + via.group(2)
                    layer_now = high if layer_now == low else low
                coords.append(None)
            points = [c for c in coords if c is not None]
            segments += max(0, len(points) - 1)
            if len(points) < 3:
                statement["body"] = prefix + items
                continue
            # Short last segment on the same layer as the one before it:
            # ... ( O ) [VIA] ( P ) ( Q 0 )
            point_at = [i for i, c in enumerate(coords) if c is not None]
            if coords[-1] and coords[-1][2] == "0":
                j = point_at[-2]
                between = items[j + 1:-1]
                (qx, qy, _, q_layer), (px, py, _, _) = coords[-1], coords[j]
                length = abs(qx - px) + abs(qy - py)
                short = q_layer in limit and 0 < length < limit[q_layer]
                if short and any(t in ("MASK", "RECT", "VIRTUAL") for t in between):
                    left += 1
                elif short and not between:
                    items = items[:-1]
                    statement["extra"] = ["NEW", q_layer, *modifiers, f"( {px} {py} )", f"( {qx} {qy} 0 )"]
                    split += 1
            # Short first segment followed by one on the same layer:
            # ( Q 0 ) ( P ) ( R ) ...
            if coords[0] and coords[0][2] == "0" and not coords[1] and \
                    any(t in ("MASK", "RECT", "VIRTUAL") for t in items[1:point_at[1]]):
                (qx, qy, _, _), (px, py, _, _) = coords[0], coords[point_at[1]]
                if 0 < abs(qx - px) + abs(qy - py) < limit[layer]:
                    left += 1
            if coords[0] and coords[1] and len(coords) > 2 and coords[2] and coords[0][2] == "0":
                (qx, qy, _, _), (px, py, _, _) = coords[0], coords[1]
                length = abs(qx - px) + abs(qy - py)
                if 0 < length < limit[layer]:
                    if any(t in ("MASK", "RECT", "VIRTUAL") for t in items[:3]):
                        left += 1
                    else:
                        items = [f"( {px} {py} )", *items[2:]]
                        statement["before"] = [*statement["lead"], *prefix, f"( {qx} {qy} 0 )", f"( {px} {py} )"]
                        statement["lead"] = ["NEW"]
                        split += 1
            statement["body"] = prefix + items
        text_out = " ".join(head)
        for statement in statements:
            if "tail" in statement:
                text_out += " " + " ".join(statement["tail"])
                continue
            if "before" in statement:
                text_out += "\n      " + " ".join(statement["before"])
            text_out += "\n      " + " ".join(statement["lead"] + statement["body"])
            if "extra" in statement:
                text_out += "\n      " + " ".join(statement["extra"])
        lead_space = re.match(r"\s*", chunk).group(0)
        out.append(lead_space + text_out)
    if segments == 0:
        fail(f"no routed segment in {path}")
    with open(path, "w") as handle:
        handle.write(text[:start] + "".join(out) + text[end:])
    verdict = "FAIL" if left else "PASS"
    print(f"{verdict} def_split_short_ends: {split} short end segments split off among {segments} segments; {left} left")
    sys.exit(1 if left else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash is never a pass
        fail(f"crashed: {error!r}")
