#!/usr/bin/env python3
# ======================================================================
#  pin_order.py
#  Pin order of a routed level from its DEF
# ======================================================================

import sys

EDGES = ("south", "east", "north", "west")


def fail(message):
    raise SystemExit(f"pin_order: {message}")


def statements(lines):
    """Tokens of each DEF statement, up to its semicolon."""
    tokens = []
    for line in lines:
        for token in line.split():
            if token == ";":
                yield tokens
                tokens = []
            elif token.endswith(";"):
                tokens.append(token[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(token)
    if tokens:
        fail(f"statement not closed: {' '.join(tokens[:8])}")


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        fail(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    try:
        return int(tokens[at + 1]), int(tokens[at + 2])
    except ValueError:
        fail(f"bad point '{' '.join(tokens[at:at + 4])}'")


# Pin shape turned by its orientation, about the pin's origin
def orient(x, y, orientation):
    turns = {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }
    if orientation not in turns:
        fail(f"unknown orientation {orientation}")
    return turns[orientation]


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    units = None
    die = None
    design = None
    pins = []
    in_pins = False
    declared = None
    pin_lines = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if in_pins:
            if words[:2] == ["END", "PINS"]:
                in_pins = False
                continue
            pin_lines.append(line)
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            if len(numbers) != 4:
                fail(f"{path}: the die is not a rectangle: {line.strip()}")
            die = numbers
        elif words[0] == "PINS":
            in_pins = True
            declared = int(words[1])
    if design is None or units is None or die is None or declared is None:
        fail(f"{path}: DESIGN, UNITS, DIEAREA or PINS missing")

    for tokens in statements(pin_lines):
        if not tokens or tokens[0] != "-":
            fail(f"{path}: unexpected pin statement '{' '.join(tokens[:6])}'")
        pin = {"name": tokens[1], "shapes": [], "places": [], "use": "SIGNAL", "direction": None}
        at = 2
        while at < len(tokens):
            if tokens[at] != "+":
                fail(f"{path}: pin {pin['name']}: unexpected '{tokens[at]}'")
            keyword = tokens[at + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower() if keyword != "NET" else "net"] = tokens[at + 2]
                at += 3
            elif keyword in ("SPECIAL", "PORT"):
                at += 2
            elif keyword == "LAYER":
                layer = tokens[at + 2]
                at += 3
                if tokens[at] == "MASK":
                    at += 2
                pin["shapes"].append((layer, point(tokens, at), point(tokens, at + 4)))
                at += 8
            elif keyword in ("FIXED", "PLACED", "COVER"):
                pin["places"].append((point(tokens, at + 2), tokens[at + 6]))
                at += 7
            else:
                fail(f"{path}: pin {pin['name']}: keyword {keyword} is not read")
        pins.append(pin)
    if len(pins) != declared:
        fail(f"{path}: {len(pins)} pins read, the section declares {declared}")
    return design, units, die, pins


def edge_of(box, die):
    x_low, y_low, x_high, y_high = box
    touches = []
    if x_low <= die[0]:
        touches.append("west")
    if x_high >= die[2]:
        touches.append("east")
    if y_low <= die[1]:
        touches.append("south")
    if y_high >= die[3]:
        touches.append("north")
    return touches


def main():
    if len(sys.argv) != 3:
        fail("usage: pin_order.py DEF OUT.csv")
    source, target = sys.argv[1], sys.argv[2]
    design, units, die, pins = read_def(source)

    rows = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin["name"])
            continue
        if pin["direction"] is None:
            fail(f"pin {pin['name']} has no direction")
        if len(pin["shapes"]) != 1 or len(pin["places"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes and {len(pin['places'])} placements, not one")
        layer, corner_a, corner_b = pin["shapes"][0]
        (origin_x, origin_y), orientation = pin["places"][0]
        a = orient(*corner_a, orientation)
        b = orient(*corner_b, orientation)
        box = (origin_x + min(a[0], b[0]), origin_y + min(a[1], b[1]),
               origin_x + max(a[0], b[0]), origin_y + max(a[1], b[1]))
        touches = edge_of(box, die)
        if len(touches) != 1:
            fail(f"pin {pin['name']} at ({origin_x}, {origin_y}) lies on {len(touches)} die edges, not one")
        edge = touches[0]
        centre_x = (box[0] + box[2]) / 2
        centre_y = (box[1] + box[3]) / 2
        along = centre_x if edge in ("south", "north") else centre_y
        rows.append((EDGES.index(edge), along, pin["name"], edge, pin["direction"].lower(), layer,
                     centre_x / units, centre_y / units, (box[2] - box[0]) / units, (box[3] - box[1]) / units))
    if not rows:
        fail(f"{source} holds no signal pin")
    rows.sort()

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    counts = {edge: sum(1 for row in rows if row[3] == edge) for edge in EDGES}
    with open(target, "w") as out:
        out.write(f"# Pin order of {design}, written by scripts/pin_order.py from {source}\n")
        out.write(f"# Die {width:.3f} x {height:.3f} um, signal pins "
                  + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES) + "\n")
        out.write("# Order runs west to east along the south and north edges, south to north along\n")
        out.write("# the east and west edges. Positions are pin centres in um from the die's lower\n")
        out.write("# left corner, and width and height are those of the pin shape.\n")
        if supplies:
            out.write(f"# Supply pins not listed: {' '.join(sorted(supplies))}\n")
        out.write("edge,order,pin,direction,layer,x_um,y_um,width_um,height_um\n")
        order = {edge: 0 for edge in EDGES}
        for row in rows:
            edge = row[3]
            out.write(f"{edge},{order[edge]},{row[2]},{row[4]},{row[5]},"
                      f"{row[6]:.3f},{row[7]:.3f},{row[8]:.3f},{row[9]:.3f}\n")
            order[edge] += 1
    print(f"pin_order: {design}: {len(rows)} signal pins "
          + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES) + f" -> {target}")


if __name__ == "__main__":
    main()
