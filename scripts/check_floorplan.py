#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import json
import os
import re
import sys

PHYSICAL_CLASSES = ("WELLTAP", "SPACER", "ENDCAP", "ANTENNACELL", "DECAP")
BUFFER = re.compile(r"^(BUF|HB\d|INV)")
ROUTING_SETTINGS = (
    re.compile(r"MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)"),
    re.compile(r"set_routing_layers\b[^\n]*-signal\s+\S*?-(\S+)"),
)


def unescape(name):
    return name.replace("\\", "")


# lef

def read_lefs(patterns):
    cells, sites, missing = {}, {}, []
    for pattern in patterns:
        paths = sorted(glob.glob(os.path.expandvars(pattern), recursive=True))
        if not paths:
            missing.append(pattern)
        for path in paths:
            with open(path, errors="replace") as handle:
                text = handle.read()
            for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                sites[name] = (float(size.group(1)), float(size.group(2)))
            for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                kind = re.search(r"CLASS\s+([^;]+);", body).group(1).split()
                pins = dict(re.findall(r"PIN\s+(\S+)\s+.*?DIRECTION\s+(\w+)", body, re.S))
                cells[name] = {"size": (float(size.group(1)), float(size.group(2))),
                               "class": kind[0], "subclass": kind[1] if len(kind) > 1 else "",
                               "pins": pins}
    return cells, sites, missing


def is_physical(cell):
    return cell["class"] == "CORE" and cell["subclass"] in PHYSICAL_CLASSES


def is_macro(cell):
    return cell["class"] in ("BLOCK", "RING", "PAD")


# def

def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def transform(orient, x, y):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_def(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not units or not die:
        raise ValueError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design["die"] = (min(p[0] for p in points), min(p[1] for p in points),
                     max(p[0] for p in points), max(p[1] for p in points))

    design["rows"] = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
            r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
        design["rows"].append({"site": site, "x": int(x) / scale, "y": int(y) / scale,
                               "count_x": int(count_x), "count_y": int(count_y)})

    body = section(text, "COMPONENTS")
    if body is None:
        raise ValueError("no COMPONENTS section")
    design["components"] = {}
    for statement in statements(body):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        design["components"][unescape(words[1])] = {
            "cell": words[2], "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) / scale if placed else None,
            "y": int(placed.group(3)) / scale if placed else None,
            "orient": placed.group(4) if placed else None}

    design["pins"] = {}
    body = section(text, "PINS") or ""
    for statement in statements(body):
        name = unescape(statement.split()[1])
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        layer = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        pin = {"use": use.group(1) if use else "SIGNAL", "layer": None, "box": None}
        if layer and placed:
            corners = [transform(placed.group(4), int(layer.group(i)), int(layer.group(i + 1))) for i in (2, 4)]
            origin_x, origin_y = int(placed.group(2)), int(placed.group(3))
            xs = [origin_x + corner[0] for corner in corners]
            ys = [origin_y + corner[1] for corner in corners]
            pin["layer"] = layer.group(1)
            pin["box"] = (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)
        design["pins"][name] = pin

    design["nets"] = {}
    design["wire_layers"] = {}
    body = section(text, "NETS")
    if body is None:
        raise ValueError("no NETS section")
    for statement in statements(body):
        head = statement.split("+", 1)
        name = unescape(head[0].split()[1])
        connections = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])]
        design["nets"][name] = connections
        if len(head) > 1:
            for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)", head[1]):
                design["wire_layers"][layer] = design["wire_layers"].get(layer, 0) + 1
    return design


def box_of(component, cells):
    width, height = cells[component["cell"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(box, die, tolerance=0.001):
    if box is None:
        return None
    if abs(box[1] - die[1]) <= tolerance:
        return "south"
    if abs(box[3] - die[3]) <= tolerance:
        return "north"
    if abs(box[0] - die[0]) <= tolerance:
        return "west"
    if abs(box[2] - die[2]) <= tolerance:
        return "east"
    return None


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# items

def check_utilization(design, cells, target):
    if not design["rows"]:
        return False, "no rows"
    site_width, site_height = None, None
    rows = []
    for row in design["rows"]:
        site = target["sites"].get(row["site"])
        if site is None:
            return False, "no LEF for site %s" % row["site"]
        site_width, site_height = site
        rows.append((row["x"], row["y"], row["x"] + row["count_x"] * site_width,
                     row["y"] + row["count_y"] * site_height))
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    area = 0.0
    for name, component in design["components"].items():
        cell = cells[component["cell"]]
        if not is_physical(cell):
            area += cell["size"][0] * cell["size"][1]
    share = 100.0 * area / core_area
    wanted, tolerance = target["target_pct"], target["tolerance_pct"]
    figure = "%.1f %% of the %.1f x %.1f um core (%.0f +- %.0f)" % (
        share, core[2] - core[0], core[3] - core[1], wanted, tolerance)
    return abs(share - wanted) <= tolerance, figure


def macros_of(design, cells, cell_name):
    return {name: component for name, component in design["components"].items()
            if component["cell"] == cell_name}


def check_halo(design, cells, target):
    halo = target["halo_um"]
    macros = [box_of(component, cells) for component in design["components"].values()
              if is_macro(cells[component["cell"]]) and component["x"] is not None]
    if not macros:
        return False, "no placed macro"
    grown = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in macros]

    row_hits = 0
    for row in design["rows"]:
        width, height = target["sites"][row["site"]]
        box = (row["x"], row["y"], row["x"] + row["count_x"] * width, row["y"] + row["count_y"] * height)
        row_hits += sum(1 for keep_out in grown if overlap(box, keep_out))

    cell_hits = 0
    for component in design["components"].values():
        cell = cells[component["cell"]]
        if is_macro(cell) or component["x"] is None:
            continue
        centre_x = component["x"] + cell["size"][0] / 2
        centre_y = component["y"] + cell["size"][1] / 2
        cell_hits += sum(1 for k in grown if k[0] < centre_x < k[2] and k[1] < centre_y < k[3])
    figure = "%d rows and %d cells within %.1f um of %d macros" % (row_hits, cell_hits, halo, len(macros))
    return row_hits == 0 and cell_hits == 0, figure


def check_pin_sides(design, cells, target):
    wrong, unplaced, unmatched = [], [], []
    pins = signal_pins(design)
    for name, pin in sorted(pins.items()):
        edge = pin_edge(pin["box"], design["die"])
        if edge is None:
            unplaced.append(name)
            continue
        sides = [side for pattern, side in target.items() if fnmatch.fnmatchcase(name, pattern)]
        if not sides:
            unmatched.append(name)
        elif edge != sides[0]:
            wrong.append("%s on %s" % (name, edge))
    figure = "%d pins, %d on a wrong side, %d off the edges, %d without a side" % (
        len(pins), len(wrong), len(unplaced), len(unmatched))
    examples = (wrong + unplaced + unmatched)[:4]
    if examples:
        figure += " (%s)" % ", ".join(examples)
    return bool(pins) and not (wrong or unplaced or unmatched), figure


def check_pin_order(design, cells, target):
    order = {}
    outline = None
    with open(target) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["#", "outline"]:
                outline = (float(words[2]), float(words[3]))
            if words and not words[0].startswith("#"):
                order[words[2]] = (words[0], words[3], float(words[4]))
    die = design["die"]
    if outline is None or abs(die[2] - die[0] - outline[0]) > 0.001 or abs(die[3] - die[1] - outline[1]) > 0.001:
        return False, "die %.3f x %.3f differs from the outline %s in %s" % (
            die[2] - die[0], die[3] - die[1], outline, target)

    pins = signal_pins(design)
    differ = []
    for name, (edge, layer, offset) in order.items():
        pin = pins.get(name)
        if pin is None or pin["box"] is None:
            differ.append("%s missing" % name)
            continue
        box = pin["box"]
        actual_edge = pin_edge(box, die)
        along = (box[0] + box[2]) / 2 - die[0] if edge in ("south", "north") else (box[1] + box[3]) / 2 - die[1]
        if actual_edge != edge or pin["layer"] != layer or abs(along - offset) > 0.001:
            differ.append("%s at %s %s %.3f" % (name, actual_edge, pin["layer"], along))
    extra = sorted(set(pins) - set(order))
    figure = "%d of %d pins as in %s, %d not listed" % (len(order) - len(differ), len(order), target, len(extra))
    if differ or extra:
        figure += " (%s)" % ", ".join((differ + extra)[:4])
    return not differ and not extra, figure


def parent(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


def check_macros(design, cells, target):
    macros = macros_of(design, cells, target["cell"])
    problems = []
    if len(macros) != target["count"]:
        problems.append("%d instances of %s, %d planned" % (len(macros), target["cell"], target["count"]))
    for name, component in sorted(macros.items()):
        if component["status"] not in ("PLACED", "FIXED"):
            problems.append("%s unplaced" % name)
        elif component["orient"] not in target["orientations"]:
            problems.append("%s is %s" % (name, component["orient"]))
    if problems:
        return False, ", ".join(problems[:4])

    # stacks: same x, each macro abutting the one below within the gap
    stacked = target.get("stacked", 1)
    boxes = {name: box_of(component, cells) for name, component in macros.items()}
    columns = {}
    for name, box in boxes.items():
        columns.setdefault(round(box[0], 3), []).append(name)
    stacks = []
    for names in columns.values():
        names.sort(key=lambda name: boxes[name][1])
        current = [names[0]]
        for below, above in zip(names, names[1:]):
            gap = boxes[above][1] - boxes[below][3]
            if -0.0005 < gap < target.get("stack_gap_um", 0.0) + 0.0005 and len(current) < stacked:
                current.append(above)
            else:
                stacks.append(current)
                current = [above]
        stacks.append(current)
    bad = [stack for stack in stacks if len(stack) != stacked or len({parent(name) for name in stack}) != 1]
    orientations = sorted({component["orient"] for component in macros.values()})
    figure = "%d %s in %d stacks of %d, orientations %s" % (
        len(macros), target["cell"], len(stacks), stacked, " ".join(orientations))
    if bad:
        figure += ", not stacked as planned: %s" % " ".join("+".join(stack) for stack in bad[:3])
    return not bad, figure


def check_chains(design, cells, target):
    nets = design["nets"]
    net_of = {}
    port_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                port_net[pin] = net
            else:
                net_of[(instance, pin)] = net
    components = design["components"]
    in_name, out_name, expected = target["in"], target["out"], target["count"]
    chain_in = re.compile(r"%s\[(\d+)\]$" % re.escape(in_name))

    def outputs(instance):
        cell = cells[components[instance]["cell"]]
        return [pin for pin, direction in cell["pins"].items() if direction == "OUTPUT"]

    def sinks(net):
        found, queue, seen = [], [net], set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in nets.get(current, []):
                if instance == "PIN":
                    found.append((instance, pin))
                    continue
                cell = cells[components[instance]["cell"]]
                if BUFFER.match(components[instance]["cell"]) and cell["pins"].get(pin) == "INPUT":
                    queue += [net_of[(instance, out)] for out in outputs(instance) if (instance, out) in net_of]
                else:
                    found.append((instance, pin))
        return found

    lengths, broken = [], []
    ports = sorted((int(chain_in.match(name).group(1)), name) for name in design["pins"] if chain_in.match(name))
    for index, port in ports:
        net, length, steps = port_net.get(port), 0, 0
        target_port = "%s[%d]" % (out_name, index)
        while net is not None and steps < 100000:
            steps += 1
            found = sinks(net)
            if ("PIN", target_port) in found:
                lengths.append(length)
                break
            following = []
            for instance, pin in found:
                if instance == "PIN":
                    continue
                cell = cells[components[instance]["cell"]]
                if pin == "SI" and "SE" in cell["pins"]:
                    following.append([net_of.get((instance, out)) for out in outputs(instance)])
                    length += 1
                elif is_macro(cell) and chain_in.match(pin):
                    bit = chain_in.match(pin).group(1)
                    following.append([net_of.get((instance, "%s[%s]" % (out_name, bit)))])
                    length += 1
            if len(following) != 1 or len(following[0]) != 1:
                net = None
            else:
                net = following[0][0]
        else:
            broken.append(port)
    figure = "%d of %d chains from %s to %s" % (len(lengths), expected, in_name, out_name)
    if lengths:
        figure += ", %d to %d elements" % (min(lengths), max(lengths))
    if broken:
        figure += ", broken at %s" % " ".join(broken[:4])
    return len(ports) == expected and len(lengths) == expected, figure


def check_routing(design, cells, target):
    limit = int(target["top_layer"][1:])
    found = []
    settings = target["settings"] if isinstance(target["settings"], list) else [target["settings"]]
    paths = sorted(path for pattern in settings for path in glob.glob(pattern, recursive=True))
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for pattern in ROUTING_SETTINGS:
            found += re.findall(pattern, text)
    if not found:
        return False, "no signal routing layer set in %s" % " ".join(settings)
    unreadable = [value for value in found if not re.match(r"M\d+$", value)]
    if unreadable:
        return False, "cannot read the routing layer setting %s" % unreadable[0]
    highest = max(int(value[1:]) for value in found)

    pins_above = sorted(name for name, pin in signal_pins(design).items()
                        if pin["layer"] and int(pin["layer"][1:]) > limit)
    wires_above = sum(count for layer, count in design["wire_layers"].items() if int(layer[1:]) > limit)
    figure = "signal layers up to M%d in the settings, %d pins and %d wires above %s" % (
        highest, len(pins_above), wires_above, target["top_layer"])
    return highest <= limit and not pins_above and wires_above == 0, figure


def check_channels(design, cells, target):
    macros = macros_of(design, cells, target["cell"])
    if len(macros) < 2:
        return False, "fewer than two %s" % target["cell"]
    boxes = sorted(box_of(component, cells) for component in macros.values())
    rows = {round(box[1], 3) for box in boxes}
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    figure = "%d channels, %.3f to %.3f um, at most %.1f" % (len(gaps), min(gaps), max(gaps), target["max_um"])
    if len(rows) != 1:
        figure += ", not in one row"
    return len(rows) == 1 and min(gaps) >= 0 and max(gaps) <= target["max_um"], figure


CHECKS = (
    ("utilization", check_utilization),
    ("halo", check_halo),
    ("pin_sides", check_pin_sides),
    ("pin_order", check_pin_order),
    ("macros", check_macros),
    ("chains", check_chains),
    ("routing", check_routing),
    ("channels", check_channels),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("targets", metavar="TARGETS_JSON")
    args = parser.parse_args()

    try:
        with open(args.targets) as handle:
            targets = json.load(handle)
        cells, sites, missing = read_lefs(targets["lef"])
        design = read_def(args.def_file)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print("FAIL read %s: %s" % (args.def_file, error))
        return 1

    failures = 0
    unknown = sorted({c["cell"] for c in design["components"].values() if c["cell"] not in cells})
    if missing or unknown:
        print("FAIL lef no view for %s" % " ".join(missing + unknown[:6]))
        return 1
    for item, check in CHECKS:
        if item not in targets:
            continue
        setting = targets[item]
        if item in ("utilization", "halo"):
            setting = dict(setting, sites=sites)
        try:
            passed, figure = check(design, cells, setting)
        except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
            passed, figure = False, "could not be checked: %s %s" % (type(error).__name__, error)
        print("%s %s %s" % ("PASS" if passed else "FAIL", item, figure))
        failures += not passed
    print("check_floorplan: %s, %d items failed" % (args.def_file, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
