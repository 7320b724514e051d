#!/usr/bin/env python3
"""Hold slack of the top's hold-cell ends, with and without their hold cells."""

import argparse
import collections
import concurrent.futures
import os
import re
import sys

from worst_paths import ParseError, numbers_and_text, run_timer, split_paths

HOLD_CELL = re.compile(r"^(hold\d+)/(\S+) ")
CLASSES = ("cr_", "dec_", "scan", "ring", "others")
BINS = ((-1e9, -60), (-60, -40), (-40, -20), (-20, 0), (0, 15), (15, 1e9))


def hold_paths(path):
    """Slack, end and the hold cells of every path with their delays."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for block in split_paths(text):
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        slack_match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack_match:
            raise ParseError("%s: path to %s without a slack" % (path, end))
        cells = []
        chain = 0.0
        previous_hold = False
        arrived = False
        last_pin = ""
        for line in block.split("\n"):
            values, _, description = numbers_and_text(line)
            if not values:
                continue
            if description == "data arrival time":
                arrived = True
                break
            match = HOLD_CELL.match(description + " ")
            delay = values[-2] if len(values) > 1 else 0.0
            driver = len(values) >= 3
            if match and driver:
                cells.append((match.group(1), delay * 1000))
                previous_hold = True
            elif match and previous_hold:
                chain += delay * 1000
            elif driver:
                previous_hold = False
            last_pin = description.split()[0] if description else last_pin
        if not arrived:
            raise ParseError("%s: path to %s without an arrival" % (path, end))
        port = bool(re.search(r"^Startpoint: \S+ \(input port", block, re.M)) or "/" not in last_pin
        found[last_pin] = {"slack": float(slack_match.group(1)) * 1000, "cells": cells, "chain": chain, "port": port}
    if not found:
        raise ParseError("%s holds no path" % path)
    return found


def removable(ends, cell_ends, delays, spare_of):
    """Hold cells that can go, smallest first, while every end they serve keeps its spare."""
    spare = {end: spare_of(end) for end in ends}
    gone = 0
    for cell in sorted(cell_ends, key=lambda name: delays[name]):
        served = cell_ends[cell]
        if all(spare[end] >= delays[cell] for end in served):
            for end in served:
                spare[end] -= delays[cell]
            gone += 1
    return gone


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the top's sign-off output folder")
    parser.add_argument("--cells", required=True, help="hold cell list of scripts/hold_cells.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--delays", nargs="+", type=float, default=[0, 20, 40, 60])
    parser.add_argument("--parse-only", action="store_true")
    args = parser.parse_args()

    if not os.path.isfile(args.cells):
        print("hold budget: FAIL no hold cell list %s" % args.cells)
        return 1
    classes = {}
    with open(args.cells) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["cell", "master", "class"]:
            print("hold budget: FAIL %s is not a hold cell list" % args.cells)
            return 1
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            classes[fields[0]] = fields[2]
    if not classes:
        print("hold budget: FAIL no hold cells in %s" % args.cells)
        return 1

    report_script = os.path.abspath(os.path.join(os.path.dirname(__file__), "hold_budget.tcl"))
    folders = {}
    for mode in ("func", "shift"):
        source = os.path.join(args.signoff, "timing", mode, "FF", "sta.tcl")
        if not os.path.isfile(source):
            print("hold budget: FAIL no timer script %s" % source)
            return 1
        folders[mode] = (source, os.path.abspath(os.path.join(args.out, mode)))
    try:
        if not args.parse_only:
            with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
                for future in [pool.submit(run_timer, source, folder, report_script, 0, "hold budget:")
                               for source, folder in folders.values()]:
                    future.result()
        by_mode = {mode: hold_paths(os.path.join(folder, "hold_ends.rpt")) for mode, (_, folder) in folders.items()}
    except (ParseError, OSError) as error:
        print("hold budget: FAIL %s" % error)
        return 1

    # each end at its worse mode; ends without hold cells stay out
    ends = {}
    for mode, paths in by_mode.items():
        for end, path in paths.items():
            if path["cells"] and (end not in ends or path["slack"] < ends[end]["slack"]):
                ends[end] = dict(path, mode=mode)
    cell_ends = collections.defaultdict(set)
    delays = {}
    for end, path in ends.items():
        for cell, delay in path["cells"]:
            cell_ends[cell].add(end)
            delays[cell] = delay
        path["class"] = collections.Counter(classes.get(cell, "others") for cell, _ in path["cells"]).most_common(1)[0][0]
        path["before"] = path["slack"] - sum(delay for _, delay in path["cells"]) - path["chain"]

    unknown = [cell for cell in cell_ends if cell not in classes]
    if unknown:
        print("hold budget: FAIL %d hold cells on paths are not in %s, such as %s" % (len(unknown), args.cells, unknown[0]))
        return 1

    print("hold budget: %d ends with hold cells on their worst path, %d of %d hold cells on those paths"
          % (len(ends), len(cell_ends), len(classes)))
    print("%-7s %5s %6s %8s %8s %8s  %s" % ("class", "ends", "cells", "mean ps", "now ps", "before", "ends before repair by slack (ps): "
                                               + " ".join("%s..%s" % (low if low > -1e8 else "", high if high < 1e8 else "")
                                                          for low, high in BINS)))
    for name in CLASSES:
        members = [path for path in ends.values() if path["class"] == name]
        if not members:
            print("%-7s %5d" % (name, 0))
            continue
        cells = {cell for path in members for cell, _ in path["cells"]}
        mean_delay = sum(delays[cell] for cell in cells) / len(cells)
        histogram = [sum(1 for path in members if low <= path["before"] < high) for low, high in BINS]
        print("%-7s %5d %6d %8.1f %8.1f %8.1f  %s  (%d through ports)" % (
            name, len(members), len(cells), mean_delay,
            min(path["slack"] for path in members), min(path["before"] for path in members),
            " ".join(str(count) for count in histogram), sum(1 for path in members if path["port"])))

    # a minimum delay outside the block reaches only the paths through its ports
    for extra in args.delays:
        kept = removable(ends, cell_ends, delays, lambda end: extra if ends[end]["port"] else 0.0)
        floor = removable(ends, cell_ends, delays, lambda end: ends[end]["slack"] + (extra if ends[end]["port"] else 0.0))
        per_class = collections.Counter()
        spare = {end: extra if ends[end]["port"] else 0.0 for end in ends}
        for cell in sorted(cell_ends, key=lambda name: delays[name]):
            if all(spare[end] >= delays[cell] for end in cell_ends[cell]):
                for end in cell_ends[cell]:
                    spare[end] -= delays[cell]
                per_class[classes[cell]] += 1
        print("minimum delay %+.0f ps: %d hold cells could go with every slack kept (%s), %d down to zero slack"
              % (extra, kept, ", ".join("%s %d" % (name, per_class[name]) for name in CLASSES), floor))

    with open(os.path.join(args.out, "hold_ends.tsv"), "w") as handle:
        handle.write("end\tmode\tclass\tslack_ps\tbefore_ps\tcells\tcell_delay_ps\n")
        for end, path in sorted(ends.items()):
            handle.write("%s\t%s\t%s\t%.1f\t%.1f\t%d\t%.1f\n" % (
                end, path["mode"], path["class"], path["slack"], path["before"], len(path["cells"]),
                sum(delay for _, delay in path["cells"]) + path["chain"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
