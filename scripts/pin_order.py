#!/usr/bin/env python3
import argparse
import os
import re
import sys

UNITS = 1000
GROUPS = 8
CANDIDATES = 8
DEC_BITS = 28 * CANDIDATES
CHAINS_PART = 9
CHAINS_TOP = CHAINS_PART * (GROUPS + 1)

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
TRACKS = os.path.join(PLATFORM, "openRoad", "make_tracks.tcl")

EDGE_DIRECTION = {"south": "VERTICAL", "north": "VERTICAL", "west": "HORIZONTAL", "east": "HORIZONTAL"}


def um(value):
    return int(round(float(value) * UNITS))


def bus(name, width):
    return ["%s[%d]" % (name, bit) for bit in range(width)]


def read_layers(tech_lef, tracks_tcl):
    layers = {}
    with open(tech_lef) as handle:
        text = handle.read()
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if not width or not spacing:
            continue
        layers[name] = {"direction": direction, "width": um(width.group(1)), "spacing": um(spacing.group(1))}

    with open(tracks_tcl) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2 or words[0] != "make_tracks" or words[1] not in layers:
                continue
            options = dict(zip(words[2::2], words[3::2]))
            layers[words[1]].update({
                "x_offset": um(options["-x_offset"]), "x_pitch": um(options["-x_pitch"]),
                "y_offset": um(options["-y_offset"]), "y_pitch": um(options["-y_pitch"])})
    return layers


def on_track(layer, edge, offset):
    axis = "x" if EDGE_DIRECTION[edge] == "VERTICAL" else "y"
    return (offset - layer[axis + "_offset"]) % layer[axis + "_pitch"] == 0


def snap(layer, edge, offset):
    axis = "x" if EDGE_DIRECTION[edge] == "VERTICAL" else "y"
    pitch = layer[axis + "_pitch"]
    return layer[axis + "_offset"] + round((offset - layer[axis + "_offset"]) / pitch) * pitch


def group_data_pins(group=None):
    def name(port, width):
        if group is None:
            return bus(port, width) if width > 1 else [port]
        return ["%s[%d]" % (port, width * group + bit) for bit in range(width)]
    return (name("cr_data", 64) + name("cr_valid", 1) + name("cr_block_start", 1)
            + name("dec_data", DEC_BITS) + name("dec_valid", 1) + name("dec_block_start", 1))


def partition_pins(layers, args):
    width, height = um(args.partition[0]), um(args.partition[1])
    step, gap = um(args.step), um(args.clock_gap)
    m5, m4 = layers["M5"], layers["M4"]
    pins = []

    # south edge: data in the block's order, split around the clock pin
    data = group_data_pins() + ["cfg_ready"]
    centre = snap(m5, "south", width // 2)
    left = (len(data) + 1) // 2
    for index, name in enumerate(data):
        if index < left:
            offset = centre - gap - (left - 1 - index) * step
        else:
            offset = centre + gap + (index - left) * step
        pins.append(["south", name, "M5", offset])
    pins.append(["south", "clk", "M5", centre])
    pins.append(["south", "rst_n", "M5", centre - gap // 2])

    # west and east edges: each ring and scan input faces the output of the
    # same name on the neighbour's east edge, so the channel wires run straight
    level = snap(m4, "west", um(args.side_start))
    side_step = um(args.side_step)
    ring_in = ["ring_in_valid"] + bus("ring_in_data", 32) + bus("scan_in", CHAINS_PART)
    ring_out = ["ring_out_valid"] + bus("ring_out_data", 32) + bus("scan_out", CHAINS_PART)
    for index, (name_in, name_out) in enumerate(zip(ring_in, ring_out)):
        pins.append(["west", name_in, "M4", level + index * side_step])
        pins.append(["east", name_out, "M4", level + index * side_step])
    for index, name in enumerate(["ring_clk", "ring_rst_n", "scan_en", "test_mode"]):
        pins.append(["west", name, "M4", level + (len(ring_in) + 1 + index) * side_step])
    return {"outline": (width, height), "pins": pins}


def partition_origins(layers, args):
    outline_width = um(args.outline[0])
    width, pitch = um(args.partition[0]), um(args.pitch)
    m5 = layers["M5"]
    if pitch % m5["x_pitch"]:
        raise ValueError("partition pitch %.3f um is not a multiple of the M5 track pitch" % args.pitch)
    if pitch - width > um(12):
        raise ValueError("channel of %.3f um between partitions is wider than 12 um" % ((pitch - width) / UNITS))
    row = (GROUPS - 1) * pitch + width
    first = (outline_width - row) // 2
    first -= first % m5["x_pitch"]
    return [first + group * pitch for group in range(GROUPS)]


def block_pins(layers, args, partition):
    outline = (um(args.outline[0]), um(args.outline[1]))
    origins = partition_origins(layers, args)
    local = {pin[1]: pin for pin in partition["pins"] if pin[0] == "south"}
    pins = []

    # south edge: each group directly below its partition, at the partition's offsets
    for group, origin in enumerate(origins):
        for own, name in zip(group_data_pins(), group_data_pins(group)):
            pins.append(["south", name, local[own][2], origin + local[own][3]])

    # west edge: clocks and resets low, inside the spine band, layers alternating
    west = (["clk", "ring_clk", "rst_n", "ring_rst_n", "ring_in_valid"] + bus("ring_in_data", 32)
            + ["ring_out_valid"] + bus("ring_out_data", 32) + bus("scan_in", CHAINS_TOP)
            + bus("scan_out", CHAINS_TOP) + ["scan_en", "test_mode"])
    position = um(args.west_start)
    side_step = um(args.west_step)
    for index, name in enumerate(west):
        layer = "M4" if index % 2 == 0 else "M6"
        pins.append(["west", name, layer, snap(layers[layer], "west", position)])

        # two clear steps above each clock pin
        position += side_step * (3 if name in ("clk", "ring_clk") else 1)
    return {"outline": outline, "pins": pins, "origins": origins}


def write(path, level, pins, comments):
    order = {"south": 0, "west": 1, "east": 2, "north": 3}
    pins = sorted(pins, key=lambda pin: (order[pin[0]], pin[3]))
    counter = {}
    with open(path, "w") as handle:
        handle.write("# %s written by scripts/pin_order.py: edge index pin layer offset_um\n" % level)
        for comment in comments:
            handle.write("# %s\n" % comment)
        for edge, name, layer, offset in pins:
            index = counter.get(edge, 0)
            counter[edge] = index + 1
            handle.write("%s %d %s %s %.3f\n" % (edge, index, name, layer, offset / UNITS))


def read(path):
    pins, settings = [], {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "#":
                if len(words) > 2 and words[1] in ("outline", "partitions"):
                    settings[words[1]] = [um(word) for word in words[2:]]
                continue
            if len(words) != 5 or words[0] not in EDGE_DIRECTION:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.strip()))
            pins.append({"edge": words[0], "index": int(words[1]), "name": words[2],
                         "layer": words[3], "offset": um(words[4]), "line": number})
    return pins, settings


def check(path, level, layers, top_layer, expected):
    failures = []
    try:
        pins, settings = read(path)
    except (OSError, ValueError) as error:
        return ["%s" % error]
    if "outline" not in settings:
        return ["%s: no '# outline W H' line" % path]
    width, height = settings["outline"]
    length = {"south": width, "north": width, "west": height, "east": height}
    allowed = [name for name in layers if re.match(r"M\d$", name) and int(name[1:]) <= int(top_layer[1:])]

    names = [pin["name"] for pin in pins]
    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        failures.append("pins listed twice: %s" % " ".join(duplicates[:8]))
    missing = sorted(set(expected) - set(names))
    extra = sorted(set(names) - set(expected))
    if missing:
        failures.append("%d ports without a pin: %s" % (len(missing), " ".join(missing[:8])))
    if extra:
        failures.append("%d pins that are no port: %s" % (len(extra), " ".join(extra[:8])))

    for pin in pins:
        where = "%s:%d %s" % (path, pin["line"], pin["name"])
        layer = layers.get(pin["layer"])
        if pin["layer"] not in allowed:
            failures.append("%s: layer %s not allowed at this level (M1 to %s)" % (where, pin["layer"], top_layer))
            continue
        if layer["direction"] != EDGE_DIRECTION[pin["edge"]]:
            failures.append("%s: %s runs %s, wrong for the %s edge"
                            % (where, pin["layer"], layer["direction"].lower(), pin["edge"]))
            continue
        if not on_track(layer, pin["edge"], pin["offset"]):
            failures.append("%s: offset %.3f is off the %s tracks" % (where, pin["offset"] / UNITS, pin["layer"]))
        half = layer["width"] // 2
        if pin["offset"] - half < 0 or pin["offset"] + half > length[pin["edge"]]:
            failures.append("%s: offset %.3f lies beyond the edge" % (where, pin["offset"] / UNITS))

    # neighbours on one edge and layer must keep the layer's width plus spacing
    for edge in EDGE_DIRECTION:
        on_edge = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: pin["index"])
        if [pin["index"] for pin in on_edge] != list(range(len(on_edge))):
            failures.append("%s: %s edge indices are not 0 to %d in order" % (path, edge, len(on_edge) - 1))
        if [pin["offset"] for pin in on_edge] != sorted(pin["offset"] for pin in on_edge):
            failures.append("%s: %s edge offsets do not rise with the index" % (path, edge))
        for layer_name in {pin["layer"] for pin in on_edge}:
            layer = layers.get(layer_name)
            if layer is None:
                continue
            offsets = sorted(pin["offset"] for pin in on_edge if pin["layer"] == layer_name)
            clearance = layer["width"] + layer["spacing"]
            tight = [(a, b) for a, b in zip(offsets, offsets[1:]) if b - a < clearance]
            if tight:
                failures.append("%s: %d %s pins on the %s edge closer than %.3f um, first at %.3f"
                                % (path, len(tight), layer_name, edge, clearance / UNITS, tight[0][0] / UNITS))
    return failures


def expected_ports(level):
    if level == "dmp_part":
        return (group_data_pins() + ["cfg_ready", "clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "test_mode",
                "ring_in_valid", "ring_out_valid"] + bus("ring_in_data", 32) + bus("ring_out_data", 32)
                + bus("scan_in", CHAINS_PART) + bus("scan_out", CHAINS_PART))
    return (bus("cr_data", 64 * GROUPS) + bus("cr_valid", GROUPS) + bus("cr_block_start", GROUPS)
            + bus("dec_data", DEC_BITS * GROUPS) + bus("dec_valid", GROUPS) + bus("dec_block_start", GROUPS)
            + ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode", "ring_in_valid", "ring_out_valid"]
            + bus("ring_in_data", 32) + bus("ring_out_data", 32) + bus("scan_in", CHAINS_TOP)
            + bus("scan_out", CHAINS_TOP))


def check_block_order(path, part_path):
    failures = []
    pins, settings = read(path)
    part, _ = read(part_path)
    if "partitions" not in settings:
        return ["%s: no '# partitions X0 PITCH WIDTH' line" % path]
    first, pitch, width = settings["partitions"][:3]
    local = {pin["name"]: pin for pin in part if pin["edge"] == "south"}
    south = {pin["name"]: pin for pin in pins if pin["edge"] == "south"}

    # every group below its own partition, in the partition's order and offsets
    for group in range(GROUPS):
        origin = first + group * pitch
        previous = -1
        for own, name in zip(group_data_pins(), group_data_pins(group)):
            pin = south.get(name)
            if pin is None:
                failures.append("%s: %s is not on the south edge" % (path, name))
                continue
            if not origin <= pin["offset"] <= origin + width:
                failures.append("%s:%d %s at %.3f is not below partition %d (%.3f to %.3f)"
                                % (path, pin["line"], name, pin["offset"] / UNITS, group,
                                   origin / UNITS, (origin + width) / UNITS))
            if own in local and pin["offset"] - origin != local[own]["offset"]:
                failures.append("%s:%d %s does not line up with the partition's %s"
                                % (path, pin["line"], name, own))
            if pin["index"] <= previous:
                failures.append("%s:%d %s is out of order" % (path, pin["line"], name))
            previous = pin["index"]
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", nargs=2, type=float, default=[606.0, 205.0], metavar=("W", "H"))
    parser.add_argument("--partition", nargs=2, type=float, default=[69.12, 178.2], metavar=("W", "H"))
    parser.add_argument("--pitch", type=float, default=75.744, help="partition pitch in um")
    parser.add_argument("--step", type=float, default=0.192, help="south pin step in um")
    parser.add_argument("--clock-gap", type=float, default=1.92, help="clear space each side of clk in um")
    parser.add_argument("--side-step", type=float, default=0.384, help="west and east pin step in um")
    parser.add_argument("--side-start", type=float, default=6.0, help="lowest partition side pin in um")
    parser.add_argument("--west-step", type=float, default=0.1, help="block west pin step in um")
    parser.add_argument("--west-start", type=float, default=1.0, help="lowest block west pin in um")
    parser.add_argument("--top", default="views/dmp_top.pins")
    parser.add_argument("--part", default="views/dmp_part.pins")
    parser.add_argument("--check", action="store_true", help="check the files instead of writing them")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--tracks", default=TRACKS)
    args = parser.parse_args()

    try:
        layers = read_layers(args.tech_lef, args.tracks)
    except (OSError, AttributeError, KeyError) as error:
        print("pin_order: FAIL cannot read the layers: %s" % error)
        return 1

    if not args.check:
        try:
            partition = partition_pins(layers, args)
            block = block_pins(layers, args, partition)
        except ValueError as error:
            print("pin_order: FAIL %s" % error)
            return 1
        write(args.part, "dmp_part", partition["pins"],
              ["outline %.3f %.3f" % tuple(value / UNITS for value in partition["outline"])])
        write(args.top, "dmp_top", block["pins"],
              ["outline %.3f %.3f" % tuple(value / UNITS for value in block["outline"]),
               "partitions %.3f %.3f %.3f %.3f" % (block["origins"][0] / UNITS, args.pitch,
                                                   args.partition[0], args.partition[1])])

    failures = []
    for path, level, top_layer in ((args.part, "dmp_part", "M6"), (args.top, "dmp_top", "M7")):
        found = check(path, level, layers, top_layer, expected_ports(level))
        failures += found
        if not found:
            pins, _ = read(path)
            edges = {edge: sum(1 for pin in pins if pin["edge"] == edge) for edge in EDGE_DIRECTION}
            print("pin_order: PASS %s: %d pins (%s), on tracks, no overlap"
                  % (path, len(pins), ", ".join("%s %d" % item for item in edges.items() if item[1])))
    if not failures:
        failures = check_block_order(args.top, args.part)
        if not failures:
            print("pin_order: PASS %s: every group below its partition, in order, lined up" % args.top)

    for failure in failures[:40]:
        print("pin_order: FAIL %s" % failure)
    if len(failures) > 40:
        print("pin_order: FAIL and %d more" % (len(failures) - 40))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
