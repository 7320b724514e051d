#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

KINDS = ("flop", "inv", "buf", "nand2", "nor2", "aoi", "xor", "tielo", "tiehi")
COVERAGE_KINDS = KINDS[:7]
TIE_KINDS = ("tielo", "tiehi")
MASTER_KINDS = (("SDFH", "flop"), ("INV", "inv"), ("BUF", "buf"), ("NAND2", "nand2"),
                ("NOR2", "nor2"), ("AOI", "aoi"), ("OAI", "aoi"), ("XOR2", "xor"),
                ("XNOR2", "xor"), ("TIELO", "tielo"), ("TIEHI", "tiehi"))
REGIONS = {"part": ("front", "buffer", "merge", "output", "ring"),
           "top": ("aligner",) + tuple("spine%d" % n for n in range(8)) + ("ring",)}
SPARE_NAME = re.compile(r"^spare_([a-z][a-z0-9]*)_(\d+)_([a-z0-9]+)$")
PHYSICAL_MASTER = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES",
                    "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "STYLES",
                    "SCANCHAINS", "SLOTS"}
SKIPPED_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "ROW", "TRACKS",
                      "GCELLGRID", "HISTORY", "DIEAREA", "COMPONENTMASKSHIFT", "NAMESCASESENSITIVE"}


class Unjudged(Exception):
    pass


def master_kind(master):
    for prefix, kind in MASTER_KINDS:
        if master.startswith(prefix):
            return kind
    return None


# lef

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path, errors="replace")
        except OSError as error:
            raise Unjudged("cannot read LEF %s: %s" % (path, error.strerror))
        name = macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) > 1:
                        name = words[1]
                        macro = {"class": [], "size": None, "pins": {}}
                    continue
                if pin is not None:
                    if words[0] == "END" and words[1:2] == [pin_name]:
                        pin = None
                    elif words[0] in ("DIRECTION", "USE") and len(words) > 1:
                        pin[words[0].lower()] = words[1].rstrip(";")
                    continue
                if words[0] == "PIN" and len(words) > 1:
                    pin_name = words[1]
                    pin = macro["pins"].setdefault(pin_name, {"direction": None, "use": "SIGNAL"})
                elif words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:]).rstrip(";").split()
                elif words[0] == "SIZE":
                    try:
                        macro["size"] = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Unjudged("%s: unparsed SIZE of %s" % (path, name))
                elif words[0] == "END" and words[1:2] == [name]:
                    masters[name] = macro
                    macro = None
        if macro is not None:
            raise Unjudged("%s: MACRO %s has no END" % (path, name))
    if not masters:
        raise Unjudged("no MACRO in %s" % " ".join(paths))
    return masters


# def

class DefReader:
    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path, errors="replace")
        except OSError as error:
            raise Unjudged("cannot read DEF %s: %s" % (path, error.strerror))
        self.number = 0

    def next_line(self, where):
        line = self.handle.readline()
        if not line:
            raise Unjudged("%s ends inside %s" % (self.path, where))
        self.number += 1
        return line

    def unparsed(self, what):
        raise Unjudged("unparsed DEF %s at %s line %d" % (what, self.path, self.number))

    def statement(self, first, where):
        text = first
        while not text.rstrip().endswith(";"):
            text += " " + self.next_line(where)
        return text

    def skip_section(self, name):
        end = "END " + name
        while True:
            line = self.next_line(name)
            if line.lstrip().startswith(end) and line.split()[1:2] == [name]:
                return

    def components(self, declared):
        components = {}
        while True:
            line = self.next_line("COMPONENTS")
            words = line.split()
            if not words:
                continue
            if words[0] == "END":
                if words[1:2] != ["COMPONENTS"]:
                    self.unparsed("COMPONENTS section")
                break
            text = self.statement(line, "COMPONENTS")
            words = text.split()
            if words[0] != "-" or len(words) < 3:
                self.unparsed("component")
            placed = PLACEMENT.search(text)
            components[words[1]] = {
                "master": words[2],
                "x": int(placed.group(2)) if placed else None,
                "y": int(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None}
        if len(components) != declared:
            raise Unjudged("%s: COMPONENTS declares %d, %d read" % (self.path, declared, len(components)))
        return components

    def nets(self, declared):
        nets = {}
        while True:
            line = self.next_line("NETS")
            words = line.split()
            if not words:
                continue
            if words[0] == "END":
                if words[1:2] != ["NETS"]:
                    self.unparsed("NETS section")
                break
            if words[0] != "-" or len(words) < 2:
                self.unparsed("net")
            head = []
            in_head = True
            while True:
                ended = line.rstrip().endswith(";")
                if in_head:
                    for word in line.split():
                        if word == "+":
                            in_head = False
                            break
                        head.append(word)
                if ended:
                    break
                line = self.next_line("NETS")
            if head[-1] == ";":
                head.pop()
            elif head[-1].endswith(";"):
                head[-1] = head[-1][:-1]
            connections = []
            index = 2
            while index < len(head):
                if head[index] != "(" or index + 3 >= len(head) or head[index + 3] != ")":
                    self.unparsed("connections of net %s" % head[1])
                connections.append((head[index + 1], head[index + 2]))
                index += 4
            nets[head[1]] = connections
        if len(nets) != declared:
            raise Unjudged("%s: NETS declares %d, %d read" % (self.path, declared, len(nets)))
        return nets

    def read(self):
        design = {"name": None, "scale": None, "components": None, "nets": None}
        with self.handle:
            while True:
                line = self.handle.readline()
                if not line:
                    raise Unjudged("%s ends before END DESIGN" % self.path)
                self.number += 1
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]
                if keyword == "END" and words[1:2] == ["DESIGN"]:
                    break
                elif keyword == "DESIGN" and len(words) >= 2:
                    design["name"] = words[1]
                elif keyword == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3:4] or not words[3].isdigit():
                        self.unparsed("UNITS")
                    design["scale"] = int(words[3])
                elif keyword in ("COMPONENTS", "NETS"):
                    if len(words) < 2 or not words[1].isdigit():
                        self.unparsed(keyword)
                    reader = self.components if keyword == "COMPONENTS" else self.nets
                    design[keyword.lower()] = reader(int(words[1]))
                elif keyword in SKIPPED_SECTIONS:
                    self.skip_section(keyword)
                elif keyword in SKIPPED_STATEMENTS:
                    self.statement(line, keyword)
                else:
                    self.unparsed("section %s" % keyword)
        for key, label in (("scale", "UNITS"), ("components", "COMPONENTS"), ("nets", "NETS")):
            if design[key] is None:
                raise Unjudged("%s has no %s" % (self.path, label))
        return design


# chain list: an index, then the flops in scan order, each bare or in braces

def read_chains(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Unjudged("cannot read chain list %s: %s" % (path, error.strerror))
    token = re.compile(r"\{([^}]*)\}|(\S+)")
    flops = set()
    chains = 0
    with handle:
        for number, line in enumerate(handle, 1):
            items = [braced or bare for braced, bare in token.findall(line)]
            if not items:
                continue
            if not items[0].isdigit() or len(items) < 2:
                raise Unjudged("%s line %d is not a chain" % (path, number))
            chains += 1
            flops.update(items[1:])
    if chains == 0:
        raise Unjudged("no chains in %s" % path)
    return flops


# cells and spares

def classify(design, masters, blocks, level):
    scale = design["scale"]
    cells, spares = [], []
    for name, component in design["components"].items():
        master = component["master"]
        if master in blocks:
            continue
        lef = masters.get(master)
        if lef is None:
            raise Unjudged("master %s of %s is in no LEF" % (master, name))
        lef_class = lef["class"][:1]
        if lef_class != ["CORE"]:
            if lef_class in (["BLOCK"], ["RING"], ["PAD"]):
                continue
            raise Unjudged("%s is of class %s" % (master, " ".join(lef["class"])))
        if PHYSICAL_MASTER.match(master) or lef["class"][1:2] and lef["class"][1] in PHYSICAL_CLASSES:
            continue
        if lef["size"] is None:
            raise Unjudged("%s has no SIZE" % master)
        if component["x"] is None:
            raise Unjudged("%s (%s) is not placed" % (name, master))
        width, height = lef["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        cell = {"name": name, "master": master, "area": width * height,
                "x": component["x"] / scale, "y": component["y"] / scale,
                "cx": component["x"] / scale + width / 2, "cy": component["y"] / scale + height / 2}
        cells.append(cell)
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                raise Unjudged("%s is not named spare_<region>_<index>_<kind>" % name)
            region, index, named_kind = match.groups()
            if region not in REGIONS[level]:
                raise Unjudged("%s: region %s is not one of %s" % (name, region, " ".join(REGIONS[level])))
            if named_kind not in KINDS:
                raise Unjudged("%s: kind %s is not one of %s" % (name, named_kind, " ".join(KINDS)))
            cell.update(region=region, index=int(index), group="spare_%s_%s" % (region, index),
                        kind=master_kind(master), named_kind=named_kind)
            spares.append(cell)
    return cells, spares


def check_structure(spares, design, masters, chain_flops, taken=()):
    misses = []
    names = {spare["name"]: spare for spare in spares}
    pins_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in names:
                pins_of[instance][pin] = net

    def driver(net):
        drivers = []
        for instance, pin in design["nets"][net]:
            if instance == "PIN":
                drivers.append("port %s" % pin)
                continue
            component = design["components"].get(instance)
            lef_pin = masters.get(component["master"], {"pins": {}})["pins"].get(pin) if component else None
            if lef_pin is None or lef_pin["direction"] != "INPUT":
                drivers.append(instance)
        return drivers

    for spare in spares:
        name, kind = spare["name"], spare["kind"]
        if kind != spare["named_kind"]:
            misses.append("%s is named %s but is %s" % (name, spare["named_kind"], spare["master"]))
            continue
        if kind in TIE_KINDS or name in taken:
            continue
        signal_pins = {pin: lef_pin for pin, lef_pin in masters[spare["master"]]["pins"].items()
                       if lef_pin["use"] not in ("POWER", "GROUND")}
        inputs = ["D"] if kind == "flop" else [pin for pin, lef_pin in signal_pins.items()
                                               if lef_pin["direction"] == "INPUT"]
        tie_kinds = ("tielo",) if kind == "flop" else TIE_KINDS
        for pin in inputs:
            net = pins_of[name].get(pin)
            if net is None:
                misses.append("%s pin %s is unconnected" % (name, pin))
                continue
            drivers = driver(net)
            tie = names.get(drivers[0]) if len(drivers) == 1 else None
            if tie is None or tie["group"] != spare["group"] or tie["kind"] not in tie_kinds:
                misses.append("%s pin %s is on net %s, driven by %s, not by a %s of %s"
                              % (name, pin, net, " ".join(drivers) or "nothing",
                                 " or ".join(tie_kinds), spare["group"]))
        if kind == "flop":
            if name not in chain_flops:
                misses.append("%s is in no scan chain" % name)
            continue
        for pin, lef_pin in signal_pins.items():
            net = pins_of[name].get(pin)
            if lef_pin["direction"] == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                misses.append("%s output %s drives net %s" % (name, pin, net))
    return misses


# spares that a change has taken: off their ties, driving the change's net,
# and named in its change list
def check_taken(taken, spares, cells, design, masters):
    misses, rows = [], []
    names = {spare["name"]: spare for spare in spares}
    places = {cell["name"]: cell for cell in cells}
    pins_of = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in names:
                pins_of[instance][pin] = net
    for name in sorted(taken):
        spare = names.get(name)
        if spare is None:
            misses.append("change list names %s, which is no spare here" % name)
            continue
        signal_pins = {pin: lef_pin for pin, lef_pin in masters[spare["master"]]["pins"].items()
                       if lef_pin["use"] not in ("POWER", "GROUND")}
        output = None
        served = set()
        for pin, lef_pin in signal_pins.items():
            net = pins_of[name].get(pin)
            if net is None:
                misses.append("taken spare %s pin %s is unconnected" % (name, pin))
                continue
            if net.startswith("spare_") and net.endswith("_low"):
                misses.append("taken spare %s pin %s is still on tie net %s" % (name, pin, net))
                continue
            others = [(instance, other) for instance, other in design["nets"][net] if instance not in ("PIN", name)]
            if lef_pin["direction"] == "OUTPUT":
                output = net
                served.update(instance for instance, _ in others)
            else:
                served.update(instance for instance, other in others
                              if masters.get(design["components"][instance]["master"], {"pins": {}})["pins"]
                              .get(other, {}).get("direction") != "INPUT")
        if output is None or len(design["nets"].get(output, ())) < 2:
            misses.append("taken spare %s drives no load" % name)
        reach = [abs(spare["cx"] - places[cell]["cx"]) + abs(spare["cy"] - places[cell]["cy"])
                 for cell in served if cell in places]
        rows.append((name, spare["kind"], output or "", len(served), "%.2f" % max(reach) if reach else ""))
    for spare in spares:
        if spare["name"] in taken or spare["kind"] in TIE_KINDS:
            continue
        for pin, net in pins_of[spare["name"]].items():
            if not (net.startswith("spare_") and net.endswith("_low")) and pin in ("A", "B", "A1", "A2", "B1", "B2", "D"):
                misses.append("spare %s pin %s is on net %s, but the change list does not name it" % (spare["name"], pin, net))
    return misses, rows


def check_coverage(cells, spares, limit):
    results = {}
    alone = collections.defaultdict(set)
    for kind in COVERAGE_KINDS:
        points = [spare for spare in spares if spare["kind"] == kind]
        if not points:
            continue
        bins = collections.defaultdict(list)
        for point in points:
            bins[(math.floor(point["cx"] / limit), math.floor(point["cy"] / limit))].append(point)
        around = {}
        largest, worst, beyond = -1.0, None, 0
        for cell in cells:
            key = (math.floor(cell["cx"] / limit), math.floor(cell["cy"] / limit))
            if key not in around:
                around[key] = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                               for point in bins.get((key[0] + dx, key[1] + dy), ())]
            near = [(abs(cell["cx"] - point["cx"]) + abs(cell["cy"] - point["cy"]), point)
                    for point in around[key]]
            near = [item for item in near if item[0] <= limit]
            if near:
                distance = min(item[0] for item in near)
                if len(near) == 1:
                    alone[near[0][1]["group"]].add(cell["name"])
            else:
                distance = min(abs(cell["cx"] - point["cx"]) + abs(cell["cy"] - point["cy"]) for point in points)
                beyond += 1
            if distance > largest:
                largest, worst = distance, cell
        results[kind] = {"spares": len(points), "largest": largest, "worst": worst, "beyond": beyond}
    return results, alone


# report

def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--level", choices=sorted(REGIONS), required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--blocks", nargs="*", default=[], help="masters of block instances without a LEF here")
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--limit", type=float, default=20.0, help="distance to a spare of each kind, um")
    parser.add_argument("--area-limit", type=float, default=2.0, help="spare area, percent of the other cells")
    parser.add_argument("--list", help="write the spares as TSV")
    parser.add_argument("--taken", help="a change's list of the spares that it takes (TSV with a column spare); "
                        "coverage is then that of the spares left, and is reported without a limit")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        design = DefReader(args.def_file).read()
        if design["name"] != "dmp_" + args.level:
            raise Unjudged("%s holds design %s, not dmp_%s" % (args.def_file, design["name"], args.level))
        chain_flops = read_chains(args.chains)
        cells, spares = classify(design, masters, set(args.blocks), args.level)
    except Unjudged as error:
        print("spares: FAIL %s" % error)
        return 1
    if not cells:
        print("spares: FAIL %s has no standard cells" % args.def_file)
        return 1

    taken = set()
    if args.taken:
        try:
            with open(args.taken) as handle:
                header = handle.readline().rstrip("\n").split("\t")
                if "spare" not in header:
                    raise Unjudged("%s has no column spare" % args.taken)
                column = header.index("spare")
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if len(fields) != len(header):
                        raise Unjudged("unparsed line in %s: %s" % (args.taken, line.strip()))
                    taken.add(fields[column])
        except OSError as error:
            print("spares: FAIL cannot read change list %s: %s" % (args.taken, error.strerror))
            return 1
        except Unjudged as error:
            print("spares: FAIL %s" % error)
            return 1
        if not taken:
            print("spares: FAIL change list %s names no spare" % args.taken)
            return 1

    limit = args.limit
    misses = check_structure(spares, design, masters, chain_flops, taken)
    free = [spare for spare in spares if spare["name"] not in taken]
    coverage, alone = check_coverage(cells, free, limit)
    drives = {}
    if taken:
        taken_misses, taken_rows = check_taken(taken, spares, cells, design, masters)
        drives = {row[0]: row[2] for row in taken_rows}
        misses.extend(taken_misses)
        print("%s spares taken by the change\n" % design["name"])
        print(rst_table(("instance", "kind", "drives net", "cells served", "farthest cell (um)"), taken_rows))
        print()

    # coverage table
    counts = collections.Counter(spare["kind"] for spare in free)
    rows = []
    for kind in KINDS:
        result = coverage.get(kind)
        if result:
            worst = result["worst"]
            rows.append((kind, counts[kind], "%.2f" % result["largest"], result["beyond"],
                         "``%s`` (%.2f, %.2f)" % (worst["name"].replace("\\", ""), worst["cx"], worst["cy"])))
        else:
            rows.append((kind, counts[kind], "", "", ""))
    print("%s %sspare cells, coverage within %g um\n" % (design["name"], "free " if taken else "", limit))
    print(rst_table(("kind", "spares", "largest (um)", "beyond %g um" % limit, "worst cell (centre, um)"), rows))

    for kind in COVERAGE_KINDS:
        if kind not in coverage:
            misses.append("coverage: no spare %s" % kind)
        elif coverage[kind]["beyond"] and taken:
            print("spares: remaining coverage of %s: %d cells beyond %g um, farthest %.2f um"
                  % (kind, coverage[kind]["beyond"], limit, coverage[kind]["largest"]))
        elif coverage[kind]["beyond"]:
            worst = coverage[kind]["worst"]
            misses.append("coverage: %d cells lie beyond %g um of a spare %s, worst %s at (%.2f, %.2f), %.2f um"
                          % (coverage[kind]["beyond"], limit, kind, worst["name"], worst["cx"], worst["cy"],
                             coverage[kind]["largest"]))

    # area and counts
    total_area = sum(cell["area"] for cell in cells)
    spare_area = sum(spare["area"] for spare in spares)
    other_area = total_area - spare_area
    share = 100.0 * spare_area / other_area if other_area > 0 else float("inf")
    if share > args.area_limit:
        misses.append("area: spares take %.1f um2, %.2f%% of the other cells' %s um2, above %g%%"
                      % (spare_area, share, format(other_area, ",.1f"), args.area_limit))
    groups = collections.defaultdict(set)
    for spare in spares:
        groups[spare["region"]].add(spare["group"])
    group_count = sum(len(members) for members in groups.values())
    by_region = ", ".join("%s %d" % (region, len(groups[region])) for region in REGIONS[args.level] if groups[region])
    figures = [
        ("groups", "%d (%s)" % (group_count, by_region) if group_count else "0"),
        ("spare cells", "%d (%s)" % (len(spares), ", ".join("%s %d" % (kind, counts[kind]) for kind in KINDS))),
        ("placed cells", "%s with spares, %s without" % (format(len(cells), ","), format(len(cells) - len(spares), ","))),
        ("standard-cell area (um2)", "%s with spares, %s without" % (format(total_area, ",.1f"), format(other_area, ",.1f"))),
        ("spare area (um2)", "%.1f, %.2f%% of the cells without spares (limit %g%%)" % (spare_area, share, args.area_limit)),
    ]
    print()
    print(rst_table(("figure", "value"), figures))
    print()

    if alone:
        needed = max(sorted(alone), key=lambda group: len(alone[group]))
        print("spares: most needed group %s (%d cells have no other spare of some kind within %g um)"
              % (needed, len(alone[needed]), limit))

    if args.list and spares:
        order = {kind: index for index, kind in enumerate(KINDS)}
        with open(args.list, "w") as handle:
            handle.write("instance\tcell\tx_um\ty_um\tregion\tgroup\tkind\ttaken_to_drive\n")
            for spare in sorted(spares, key=lambda s: (s["region"], s["index"], order.get(s["kind"], len(KINDS)))):
                handle.write("%s\t%s\t%.3f\t%.3f\t%s\t%s\t%s\t%s\n" % (
                    spare["name"], spare["master"], spare["x"], spare["y"], spare["region"], spare["group"], spare["kind"],
                    drives.get(spare["name"], "-")))
        print("spares: %d spares listed in %s" % (len(spares), args.list))

    if misses:
        for miss in misses[:40]:
            print("spares: FAIL %s" % miss)
        if len(misses) > 40:
            print("spares: FAIL %d more misses" % (len(misses) - 40))
        return 1
    largest = max(result["largest"] for result in coverage.values())
    if taken:
        print("spares: PASS %s: %d spares taken as listed, %d free spares in place and tied, farthest cell %.2f um "
              "from a free spare of some kind" % (design["name"], len(taken), len(free), largest))
        return 0
    print("spares: PASS %s: %d groups, %d spares, every cell within %.2f um of each of %d kinds (limit %g um), "
          "area %.1f um2 = %.2f%% (limit %g%%)" % (design["name"], group_count, len(spares), largest,
                                                   len(COVERAGE_KINDS), limit, spare_area, share, args.area_limit))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("spares: FAIL %s" % error)
        sys.exit(1)
