#!/usr/bin/env python3
# ======================================================================
#  layer_diff.py
#  Wiring changes per layer between two routed DEFs
# ======================================================================

import argparse
import collections
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
SPECIAL_SHAPES = {"RECT", "POLYGON", "VIA"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
LEF_BLOCKS = {"LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE", "UNITS",
              "PROPERTYDEFINITIONS", "SPACING", "ARRAY"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------
# DEF text
# ----------------------------------------------------------------------

def read_lines(path):
    with open(path, "rb") as handle:
        return handle.read().decode("ascii", errors="surrogateescape").splitlines(keepends=True)


def sections(lines):
    """{name: (first, last)} line indices of each counted section, its
    heading and END lines included"""
    found = {}
    open_name = None
    first = 0
    for index, line in enumerate(lines):
        if open_name is None:
            words = line.split()
            if len(words) == 3 and words[2] == ";" and words[0].isupper() and words[1].isdigit():
                open_name = words[0]
                first = index
        elif line.split()[:2] == ["END", open_name]:
            if open_name in found:
                raise DefError(f"section {open_name} appears twice")
            found[open_name] = (first, index)
            open_name = None
    if open_name is not None:
        raise DefError(f"section {open_name} has no END line")
    return found


def statements(lines, span):
    """Ordered {name: (first, last)} line indices of the statements of a
    NETS or SPECIALNETS section"""
    found = collections.OrderedDict()
    first, last = span
    index = first + 1
    while index < last:
        words = lines[index].split()
        if not words:
            index += 1
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"line {index + 1} starts no statement: {lines[index].strip()[:80]}")
        name = words[1]
        start = index
        while lines[index].split()[-1:] != [";"]:
            index += 1
            if index >= last:
                raise DefError(f"statement {name} has no closing semicolon")
        if name in found:
            raise DefError(f"net {name} appears twice")
        found[name] = (start, index)
        index += 1
    return found


def split_statement(words):
    """Head (name, connections, options) and wiring statements of the
    words of one net statement"""
    head = []
    wiring = []
    end = len(words) - 1 if words and words[-1] == ";" else len(words)
    index = 0
    while index < end:
        if words[index] == "+" and index + 1 < end and words[index + 1] in WIRING | SPECIAL_SHAPES:
            stop = index + 2
            options = WIRE_OPTIONS if words[index + 1] in WIRING else {"MASK"}
            while stop < end and not (words[stop] == "+" and stop + 1 < end and words[stop + 1] not in options):
                stop += 1
            wiring.append(words[index + 1:stop])
            index = stop
            continue
        head.append(words[index])
        index += 1
    return head, wiring


def connections(head):
    pairs = []
    index = 2
    while index < len(head) and head[index] == "(":
        close = head.index(")", index)
        pairs.append(tuple(head[index + 1:close]))
        index = close + 1
    return pairs


def number(word):
    value = float(word)
    return int(value) if value.is_integer() else value


# ----------------------------------------------------------------------
# Wiring to shapes
# ----------------------------------------------------------------------

def wiring_shapes(wiring, special, vias):
    """Counter of the shapes of the wiring statements of one net:
      ("wire", layer, (x1, y1, ext1), (x2, y2, ext2), attributes)
      ("rect", layer, x1, y1, x2, y2, attributes)
      ("via", name, x, y, orientation, array, attributes)
    A wire's ends are sorted, so a segment has one key either way."""
    shapes = collections.Counter()
    for statement in wiring:
        if statement[0] in SPECIAL_SHAPES:
            special_shape(statement, vias, shapes)
            continue
        kind = "ROUTED" if statement[0] == "NOSHIELD" else statement[0]
        index = 2 if kind == "SHIELD" else 1
        while index < len(statement):
            if statement[index] == "NEW":
                index += 1
            layer = statement[index]
            index += 1
            attributes = [kind]
            if special:
                attributes.append(statement[index])
                index += 1
            while index < len(statement) and statement[index] in ("+", "TAPER", "TAPERRULE", "STYLE"):
                if statement[index] == "+":
                    attributes.extend(statement[index + 1:index + 3])
                    index += 3
                elif statement[index] == "TAPER":
                    attributes.append("TAPER")
                    index += 1
                else:
                    attributes.extend(statement[index:index + 2])
                    index += 2
            attributes = tuple(attributes)
            point = None
            joined = False
            while index < len(statement) and statement[index] != "NEW":
                word = statement[index]
                if word == "(":
                    close = statement.index(")", index)
                    values = statement[index + 1:close]
                    x = point[0] if values[0] == "*" else number(values[0])
                    y = point[1] if values[1] == "*" else number(values[1])
                    new_point = (x, y, number(values[2]) if len(values) > 2 else None)
                    if joined:
                        ends = sorted([point, new_point], key=lambda end: (end[0], end[1]))
                        shapes[("wire", layer, ends[0], ends[1], attributes)] += 1
                    point = new_point
                    joined = True
                    index = close + 1
                elif word == "RECT":
                    close = statement.index(")", index)
                    x1, y1, x2, y2 = (number(value) for value in statement[index + 2:close])
                    shapes[("rect", layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2,
                            attributes)] += 1
                    index = close + 1
                elif word == "VIRTUAL":
                    close = statement.index(")", index)
                    values = statement[index + 2:close]
                    point = (point[0] if values[0] == "*" else number(values[0]),
                             point[1] if values[1] == "*" else number(values[1]), None)
                    index = close + 1
                elif word == "MASK":
                    index += 2
                else:
                    if point is None:
                        raise DefError(f"via {word} without a point")
                    if word not in vias:
                        raise DefError(f"via {word} is defined neither in the DEF nor in the LEF")
                    index += 1
                    orientation = ""
                    if index < len(statement) and statement[index] in ORIENTATIONS:
                        orientation = statement[index]
                        index += 1
                    array = ()
                    if index < len(statement) and statement[index] == "DO":
                        array = tuple(statement[index + 1:index + 7])
                        index += 7
                    shapes[("via", word, point[0], point[1], orientation, array, attributes)] += 1
                    bottom, cut, top = vias[word]
                    layer = top if layer == bottom else bottom
                    point = (point[0], point[1], None)
    return shapes


def special_shape(statement, vias, shapes):
    """Shapes of a special net's RECT, POLYGON or VIA statement"""
    kind = statement[0]
    words = list(statement[1:])
    if "MASK" in words:
        at = words.index("MASK")
        del words[at - 1:at + 2]
    points = []
    index = 1
    while index < len(words):
        if words[index] == "(":
            points.append((number(words[index + 1]), number(words[index + 2])))
            index += 4
        else:
            index += 1
    if kind == "VIA":
        if words[0] not in vias:
            raise DefError(f"via {words[0]} is defined neither in the DEF nor in the LEF")
        orientation = words[1] if len(words) > 1 and words[1] in ORIENTATIONS else ""
        for x, y in points:
            shapes[("via", words[0], x, y, orientation, (), (kind,))] += 1
    elif kind == "RECT":
        (x1, y1), (x2, y2) = points
        shapes[("rect", words[0], x1, y1, x2, y2, (kind,))] += 1
    else:
        shapes[("polygon", words[0], tuple(points), (kind,))] += 1


# ----------------------------------------------------------------------
# Technology and cells
# ----------------------------------------------------------------------

def lef_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            words.extend(line.split("#", 1)[0].replace(";", " ; ").split())
    return words


def block_end(words, start, name):
    index = start
    while index + 1 < len(words):
        if words[index] == "END" and words[index + 1] == name:
            return index
        index += 1
    raise DefError(f"LEF block {name} has no END")


def rects_in(body, units):
    """(layer, box) of the RECT statements of a LEF geometry body"""
    found = []
    layer = None
    index = 0
    while index < len(body):
        if body[index] == "LAYER":
            layer = body[index + 1]
            index += 2
        elif body[index] == "RECT":
            index += 1
            if body[index] == "MASK":
                index += 2
            values = [round(float(value) * units) for value in body[index:index + 4]]
            found.append((layer, values))
            index += 4
        else:
            index += 1
    return found


class Technology:
    def __init__(self, units):
        self.units = units
        self.layers = []
        self.kinds = {}
        self.vias = {}
        self.via_rects = {}
        self.macros = {}

    def read_lef(self, path):
        words = lef_words(path)
        index = 0
        while index < len(words):
            word = words[index]
            if word == "END" and index + 1 < len(words) and words[index + 1] == "LIBRARY":
                break
            if word not in LEF_BLOCKS:
                while index < len(words) and words[index] != ";":
                    index += 1
                index += 1
                continue
            name = word if word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY") else words[index + 1]
            body_start = index + 1 if name == word else index + 2
            stop = block_end(words, body_start, name)
            body = words[body_start:stop]
            if word == "LAYER" and "TYPE" in body:
                if name not in self.kinds:
                    self.layers.append(name)
                self.kinds[name] = body[body.index("TYPE") + 1]
            elif word == "VIA":
                layers = [body[at + 1] for at, item in enumerate(body) if item == "LAYER"]
                rects = collections.defaultdict(list)
                for layer, box in rects_in(body, self.units):
                    rects[layer].append(box)
                self.add_via(name, layers, dict(rects))
            elif word == "MACRO":
                self.macros[name] = self.read_macro(name, body)
            index = stop + 2

    def scaled(self, word):
        return round(float(word) * self.units)

    def read_macro(self, name, body):
        macro = {"size": None, "origin": (0, 0), "pins": {}}
        index = 0
        while index < len(body):
            if body[index] == "SIZE":
                macro["size"] = (self.scaled(body[index + 1]), self.scaled(body[index + 3]))
                index += 4
            elif body[index] == "ORIGIN":
                macro["origin"] = (self.scaled(body[index + 1]), self.scaled(body[index + 2]))
                index += 3
            elif body[index] == "PIN":
                pin = body[index + 1]
                stop = block_end(body, index + 2, pin)
                macro["pins"][pin] = rects_in(body[index + 2:stop], self.units)
                index = stop + 2
            elif body[index] == "OBS":
                index = body.index("END", index) + 1
            else:
                index += 1
        return macro

    def add_via(self, name, layers, rects):
        metals = [layer for layer in layers if self.kinds.get(layer) == "ROUTING"]
        cuts = [layer for layer in layers if self.kinds.get(layer) == "CUT"]
        if len(metals) != 2 or len(cuts) != 1:
            raise DefError(f"via {name} has the layers {' '.join(layers)}")
        bottom, top = sorted(metals, key=self.layers.index)
        self.vias[name] = (bottom, cuts[0], top)
        self.via_rects[name] = rects

    def with_vias_of(self, design):
        """Copy that also knows the via definitions of a DEF"""
        copy = Technology(self.units)
        copy.layers = self.layers
        copy.kinds = self.kinds
        copy.macros = self.macros
        copy.vias = dict(self.vias)
        copy.via_rects = dict(self.via_rects)
        for name, words in design.via_definitions().items():
            rects = collections.defaultdict(list)
            if "LAYERS" in words:
                at = words.index("LAYERS")
                layers = words[at + 1:at + 4]
            else:
                layers = []
                for at, word in enumerate(words):
                    if word in ("RECT", "POLYGON"):
                        layer = words[at + 1]
                        if layer not in layers:
                            layers.append(layer)
                        if word == "RECT":
                            rects[layer].append([int(words[at + 3]), int(words[at + 4]),
                                                 int(words[at + 7]), int(words[at + 8])])
            copy.add_via(name, layers, dict(rects))
        return copy


def place_box(box, origin, orientation, size):
    """Box of a cell's own coordinates in the die, for the orientations of
    rows; None for the others"""
    x1, y1, x2, y2 = box
    x, y = origin
    width, height = size
    if orientation == "N":
        return (x + x1, y + y1, x + x2, y + y2)
    if orientation == "FS":
        return (x + x1, y + height - y2, x + x2, y + height - y1)
    if orientation == "FN":
        return (x + width - x2, y + y1, x + width - x1, y + y2)
    if orientation == "S":
        return (x + width - x2, y + height - y2, x + width - x1, y + height - y1)
    return None


def landing_in_pin(key, layer, technology, pins_of_net, cells):
    """True where every landing of the via on the layer lies inside a pin
    shape of a cell terminal of the same net"""
    name, x, y = key[1], key[2], key[3]
    landings = technology.via_rects.get(name, {}).get(layer)
    if not landings or key[5]:
        return False
    for landing in landings:
        box = (x + landing[0], y + landing[1], x + landing[2], y + landing[3])
        inside = False
        for instance, pin in pins_of_net:
            if instance not in cells:
                continue
            master, px, py, orientation = cells[instance]
            macro = technology.macros.get(master)
            if macro is None or macro["size"] is None:
                continue
            ox, oy = macro["origin"]
            for pin_layer, rect in macro["pins"].get(pin, []):
                if pin_layer != layer:
                    continue
                shifted = (rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy)
                placed = place_box(shifted, (px, py), orientation, macro["size"])
                if placed and placed[0] <= box[0] and placed[1] <= box[1] and \
                        placed[2] >= box[2] and placed[3] >= box[3]:
                    inside = True
                    break
            if inside:
                break
        if not inside:
            return False
    return True


# ----------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------

class Design:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.sections = sections(self.lines)
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise DefError(f"{path} has no {name} section")
        self.nets = statements(self.lines, self.sections["NETS"])
        self.special = statements(self.lines, self.sections["SPECIALNETS"]) if "SPECIALNETS" in self.sections else {}
        units = [line.split() for line in self.lines[:50] if line.startswith("UNITS DISTANCE MICRONS")]
        if not units:
            raise DefError(f"{path} gives no UNITS DISTANCE MICRONS")
        self.units = int(units[0][3])

    def text(self, span):
        return "".join(self.lines[span[0]:span[1] + 1])

    def section_text(self, name):
        return self.text(self.sections[name]) if name in self.sections else None

    def outside(self, names):
        """Lines outside the named sections"""
        kept = []
        index = 0
        for first, last in sorted(self.sections[name] for name in names if name in self.sections):
            kept.extend(self.lines[index:first])
            index = last + 1
        kept.extend(self.lines[index:])
        return kept

    def via_definitions(self):
        span = self.sections.get("VIAS")
        found = {}
        if span is None:
            return found
        for statement in " ".join(self.lines[span[0] + 1:span[1]]).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                found[words[1]] = words
        return found

    def placements(self):
        found = {}
        first, last = self.sections["COMPONENTS"]
        for statement in " ".join(self.lines[first + 1:last]).split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    found[words[1]] = (words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
                    break
        return found


# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

def compare(start, result, technology, kept_layers, allowed):
    report = []
    failures = []

    # Cells, ports and the lines outside the wiring
    for name in ("COMPONENTS", "PINS"):
        same = start.section_text(name) is not None and start.section_text(name) == result.section_text(name)
        report.append(f"{name:<32}{'identical' if same else 'DIFFERENT'}")
        if not same:
            failures.append(f"{name} differ")
    outside = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")
    same = start.outside(outside) == result.outside(outside)
    report.append(f"{'Other sections and lines':<32}{'identical' if same else 'DIFFERENT'}")
    if not same:
        failures.append("lines outside VIAS, COMPONENTS, PINS and the nets differ")
    start_vias = start.via_definitions()
    result_vias = result.via_definitions()
    lost = sorted(name for name in start_vias if result_vias.get(name) != start_vias[name])
    added = sorted(set(result_vias) - set(start_vias))
    report.append(f"{'Via definitions':<32}{len(added)} added, {len(lost)} changed or removed")
    report.append(f"{'Nets, start and result':<32}{len(start.nets)}, {len(result.nets)}")
    if lost:
        failures.append(f"via definitions changed or removed: {' '.join(lost)}")

    tech_start = technology.with_vias_of(start)
    tech_result = technology.with_vias_of(result)
    cells_start = start.placements()
    cells_result = result.placements()

    counts = collections.defaultdict(collections.Counter)
    wiring_changes = []
    connection_changes = []
    wiring_seen = set()
    connection_seen = set()
    for label, old_nets, new_nets, old_design, new_design in (
            ("NETS", start.nets, result.nets, start, result),
            ("SPECIALNETS", start.special, result.special, start, result)):
        special = label == "SPECIALNETS"
        for name in sorted(set(old_nets) | set(new_nets)):
            old_text = old_design.text(old_nets[name]) if name in old_nets else ""
            new_text = new_design.text(new_nets[name]) if name in new_nets else ""
            if old_text == new_text:
                continue
            old_head, old_wiring = split_statement(old_text.split())
            new_head, new_wiring = split_statement(new_text.split())
            if old_head != new_head and name not in connection_seen:
                connection_changes.append(name)
                connection_seen.add(name)
            old_shapes = wiring_shapes(old_wiring, special, tech_start.vias)
            new_shapes = wiring_shapes(new_wiring, special, tech_result.vias)
            gained = new_shapes - old_shapes
            dropped = old_shapes - new_shapes
            if not gained and not dropped:
                continue
            if name not in wiring_seen:
                wiring_changes.append(name)
                wiring_seen.add(name)
            for shapes, side, head, tech, cells in ((gained, "added", new_head, tech_result, cells_result),
                                                    (dropped, "removed", old_head, tech_start, cells_start)):
                pins = connections(head)
                for key, count in shapes.items():
                    if key[0] in ("wire", "rect", "polygon"):
                        counts[key[1]]["wire " + side] += count
                        continue
                    bottom, cut, top = tech.vias[key[1]]
                    counts[cut]["via " + side] += count
                    for layer in (bottom, top):
                        where = "pin " if landing_in_pin(key, layer, tech, pins, cells) else ""
                        counts[layer][f"landing {where}{side}"] += count

    # Table of layers from the first routing layer up
    layers = [layer for layer in technology.layers if technology.kinds[layer] in ("ROUTING", "CUT")]
    while layers and technology.kinds[layers[0]] != "ROUTING":
        layers.pop(0)
    report.append("")
    report.append("Shapes added (+) and removed (-) per layer. A landing is a via's own metal on")
    report.append("the layer; one that lies inside a pin of its own net leaves the mask as it was.")
    report.append("")
    header = f"{'Layer':<6}{'Wires +':>9}{'Wires -':>9}{'Vias +':>8}{'Vias -':>8}" \
             f"{'Landings +':>12}{'Landings -':>12}{'In pins +':>11}{'In pins -':>11}  Mask"
    report.append(header)
    report.append("-" * len(header))
    masks = []
    for layer in layers:
        count = counts[layer]
        changed = any(count[key] for key in ("wire added", "wire removed", "via added", "via removed",
                                             "landing added", "landing removed"))
        if changed:
            masks.append(layer)
        state = "changed" if changed else "kept"
        if technology.kinds[layer] == "CUT":
            report.append(f"{layer:<6}{'':>9}{'':>9}{count['via added']:>8}{count['via removed']:>8}"
                          f"{'':>12}{'':>12}{'':>11}{'':>11}  {state}")
        else:
            report.append(f"{layer:<6}{count['wire added']:>9}{count['wire removed']:>9}{'':>8}{'':>8}"
                          f"{count['landing added']:>12}{count['landing removed']:>12}"
                          f"{count['landing pin added']:>11}{count['landing pin removed']:>11}  {state}")
    report.append("")
    report.append(f"{'Masks changed':<32}{len(masks)}: {' '.join(masks) if masks else 'none'}")
    report.append(f"{'Nets with changed wiring':<32}{len(wiring_changes)}")
    report.extend(f"    {name}" for name in wiring_changes)
    report.append(f"{'Nets with changed connections':<32}{len(connection_changes)}")
    report.extend(f"    {name}" for name in connection_changes)

    unknown = [layer for layer in kept_layers if layer not in technology.kinds]
    if unknown:
        failures.append(f"kept layers not in the LEF: {' '.join(unknown)}")
    touched = [layer for layer in kept_layers if layer in masks]
    report.append(f"{'Kept layers':<32}{' '.join(kept_layers)}: "
                  f"{'CHANGED ' + ' '.join(touched) if touched else 'unchanged'}")
    if touched:
        failures.append(f"shapes on kept layers changed: {' '.join(touched)}")
    if allowed is not None:
        stray = sorted(set(wiring_changes + connection_changes) - allowed)
        report.append(f"{'Changed nets outside the list':<32}{len(stray)}")
        report.extend(f"    {name}" for name in stray)
        if stray:
            failures.append(f"{len(stray)} nets outside the list changed")
    return report, failures


def main():
    parser = argparse.ArgumentParser(description="Wiring changes per layer between two routed DEFs.")
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("result", help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF, then the cell LEFs; the option is repeated for each")
    parser.add_argument("--kept-layers", default="M8 M9 V7 V8",
                        help="layers whose shapes must not change (default: %(default)s)")
    parser.add_argument("--nets", help="file of the nets that may change, one a line")
    parser.add_argument("--report", help="file that also gets the report")
    options = parser.parse_args()

    try:
        start = Design(options.start)
        result = Design(options.result)
        if start.units != result.units:
            raise DefError(f"the DEFs have {start.units} and {result.units} units a micron")
        technology = Technology(start.units)
        for path in options.lef:
            technology.read_lef(path)
        if not any(kind == "ROUTING" for kind in technology.kinds.values()):
            raise DefError("the LEF files give no routing layer")
        allowed = None
        if options.nets:
            with open(options.nets) as handle:
                allowed = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
            if not allowed:
                raise DefError(f"{options.nets} names no net")
        lines, failures = compare(start, result, technology, options.kept_layers.split(), allowed)
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"layer_diff: FAIL  {error}", file=sys.stderr)
        return 1

    heading = [f"{'Start DEF':<32}{options.start}", f"{'Result DEF':<32}{options.result}", ""]
    verdict = ["", f"{'Result':<32}" + ("PASS" if not failures else "FAIL: " + "; ".join(failures))]
    text = "\n".join(heading + lines + verdict) + "\n"
    sys.stdout.write(text)
    if options.report:
        with open(options.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
