#!/usr/bin/env python3
"""Worst setup and hold paths of each level, split into clock, cell and wire time."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
MACRO_CELLS = ("fakeregfile_64x64", "dmp_part")
REPORTS = ("setup", "hold", "setup_from_macro", "setup_to_macro", "hold_from_macro", "hold_to_macro")


class ParseError(Exception):
    pass


def timer_copy(source, folder, report_script):
    """The sign-off's script up to its constraints, then our reports."""
    with open(source) as handle:
        lines = handle.read().split("\n")
    out = []
    constrained = False
    skipping = False
    for line in lines:
        if line.startswith("set ::so::here "):
            line = 'set ::so::here "%s"' % folder
        elif line.startswith("set ::so::facts "):
            line = 'set ::so::facts "%s"' % os.path.join(folder, "sta.tsv")
        if line.startswith("set ::so::sdc_ended"):
            constrained = True
        elif constrained and line.startswith("namespace eval ::so {"):
            out.append("source %s" % report_script)
            skipping = True
        if skipping and line.startswith("::so::emit end"):
            skipping = False
        if not skipping:
            out.append(line)
    if not constrained or skipping or not any(line.startswith("source %s" % report_script) for line in out):
        raise ParseError("%s: no constraint step or no end found in the timer script" % source)
    path = os.path.join(folder, "sta.tcl")
    with open(path, "w") as handle:
        handle.write("\n".join(out))
    return path


def run_timer(source, folder, report_script, count, marker="worst paths:"):
    os.makedirs(folder, exist_ok=True)
    script = timer_copy(source, folder, report_script)
    environment = dict(os.environ, PATHS_COUNT=str(count))
    with open(os.path.join(folder, "sta.log"), "w") as log:
        status = subprocess.call(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                 cwd=folder, stdout=log, stderr=subprocess.STDOUT, env=environment)
    with open(os.path.join(folder, "sta.log")) as log:
        text = log.read()
    if status != 0 or "SCRIPT FINISHED" not in text or marker not in text:
        raise ParseError("%s: timer run failed, exit %d (see %s/sta.log)" % (folder, status, folder))


def numbers_and_text(line):
    tokens = line.split()
    values = []
    while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
        values.append(float(tokens.pop(0)))
    edge = tokens.pop(0) if tokens and tokens[0] in ("^", "v") else ""
    return values, edge, " ".join(tokens)


def split_paths(text):
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            paths.append(block)
    return paths


def parse_path(block):
    header = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(r"^%s: (\S+)" % key, block, re.M)
        if not match:
            raise ParseError("path without %s" % key)
        header[key] = match.group(1)
    start, end = header["Startpoint"], header["Endpoint"]
    slack_match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not slack_match:
        raise ParseError("path %s to %s without a slack" % (start, end))

    launch, capture = [], []
    arrival = required = None
    section = None
    for line in block.split("\n"):
        values, edge, text = numbers_and_text(line)
        if not values:
            continue
        if text == "data arrival time" and arrival is None:
            arrival = values[-1]
            section = "capture"
            continue
        if text == "data required time":
            required = values[-1]
            break
        if section is None:
            section = "launch"
        item = (values[-2] if len(values) > 1 else 0.0, values[-1], edge, text, len(values))
        if section == "launch":
            launch.append(item)
        elif section == "capture":
            capture.append(item)
    if arrival is None or required is None or not launch or not capture:
        raise ParseError("path %s to %s: sections not found" % (start, end))

    # launch: the clock up to the start's clock pin or the port's reference
    launch_edge = launch[0][1] if re.match(r"clock \S+ \((rise|fall) edge\)", launch[0][3]) else 0.0
    external = 0.0
    texts = [item[3] for item in launch]
    if "input external delay" in texts:
        at = texts.index("input external delay")
        external = launch[at][0]
        launch_arrival = launch[at - 1][1]
        data = launch[at + 1:]
    else:
        pins = [i for i, text in enumerate(texts) if text.startswith(start + "/")]
        if not pins:
            raise ParseError("path %s to %s: no clock pin of the start" % (start, end))
        launch_arrival = launch[pins[0]][1]
        data = launch[pins[0] + 1:]
    if not data:
        raise ParseError("path %s to %s: empty data path" % (start, end))
    last = data[-1][3]
    if not (last.startswith(end + "/") or last.startswith(end + " ")):
        raise ParseError("path %s to %s: data path ends at %s" % (start, end, last))

    # data: a driver's line carries its fanout and load, so its delay is the
    # cell's; a load pin's line carries the wire's
    cells = wires = macro = 0.0
    stages = 0
    macro_arcs = []
    for delay, _, _, text, columns in data:
        if columns >= 5:
            cells += delay
            stages += 1
            if any("(%s)" % name in text for name in MACRO_CELLS):
                macro += delay
                macro_arcs.append("%s %.1f" % (text.split()[0], delay * 1000))
        else:
            wires += delay

    # capture: the clock up to the end's clock pin or the port's reference
    capture_edge = capture[0][1]
    adjust = {"clock uncertainty": 0.0, "clock reconvergence pessimism": 0.0, "library setup time": 0.0,
              "library hold time": 0.0, "output external delay": 0.0, "clock gating setup time": 0.0,
              "clock gating hold time": 0.0, "library recovery time": 0.0, "library removal time": 0.0}
    capture_arrival = capture_edge
    adjusted = False
    for delay, time, _, text, _ in capture[1:]:
        if text in adjust:
            adjust[text] += delay
            adjusted = True
        elif not adjusted:
            capture_arrival = time
        else:
            raise ParseError("path %s to %s: unknown line '%s'" % (start, end, text))

    launch_latency = launch_arrival - launch_edge
    capture_latency = capture_arrival - capture_edge
    total_arrival = launch_arrival + external + cells + wires
    total_required = capture_arrival + sum(adjust.values())
    if abs(total_arrival - arrival) > 0.0005 or abs(total_required - required) > 0.0005:
        raise ParseError("path %s to %s: parts add to %.4f and %.4f, report has %.4f and %.4f"
                         % (start, end, total_arrival, total_required, arrival, required))
    slack = float(slack_match.group(1))
    check = required - arrival if header["Path Type"] == "max" else arrival - required
    if abs(check - slack) > 0.00002:
        raise ParseError("path %s to %s: slack %.4f against %.4f" % (start, end, slack, check))

    return {
        "start": start, "end": last.split()[0],
        "group": header["Path Group"], "type": header["Path Type"],
        "slack": slack * 1000, "edge": (capture_edge - launch_edge) * 1000,
        "launch": launch_latency * 1000, "capture": capture_latency * 1000,
        "skew": (capture_latency - launch_latency) * 1000,
        "external": external * 1000, "cells": cells * 1000, "wires": wires * 1000, "stages": stages,
        "macro": macro * 1000, "macro_arcs": macro_arcs,
        "uncertainty": adjust["clock uncertainty"] * 1000,
        "crpr": adjust["clock reconvergence pessimism"] * 1000,
        "library": (adjust["library setup time"] + adjust["library hold time"]
                    + adjust["clock gating setup time"] + adjust["clock gating hold time"]
                    + adjust["library recovery time"] + adjust["library removal time"]) * 1000,
        "output_external": adjust["output external delay"] * 1000,
    }


def read_report(path, required):
    if not os.path.exists(path):
        if required:
            raise ParseError("%s is missing" % path)
        return []
    with open(path) as handle:
        text = handle.read()
    paths = [parse_path(block) for block in split_paths(text)]
    if required and not paths:
        raise ParseError("%s holds no path" % path)
    return sorted(paths, key=lambda path: path["slack"])


def line_of(level, mode, corner, kind, rank, path):
    arcs = " [%s]" % ", ".join(path["macro_arcs"]) if path["macro_arcs"] else ""
    return ("%s %s %s %s %d: slack %+.1f ps, %s -> %s (%s); launch %.1f, capture %.1f, skew %+.1f, "
            "external %.1f, cells %.1f in %d, wires %.1f, uncertainty %.1f, library %.1f, crpr %.1f, "
            "output external %.1f%s" % (level, mode, corner, kind, rank, path["slack"], path["start"], path["end"],
                                        path["group"], path["launch"], path["capture"], path["skew"],
                                        path["external"], path["cells"], path["stages"], path["wires"],
                                        path["uncertainty"], path["library"], path["crpr"],
                                        path["output_external"], arcs))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder, holding one folder a level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", nargs="+", default=["dmp_part", "dmp_top"])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--show", type=int, default=3)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--parse-only", action="store_true")
    args = parser.parse_args()

    report_script = os.path.abspath(os.path.join(os.path.dirname(__file__), "worst_paths.tcl"))
    runs = []
    for level in args.levels:
        for mode in MODES:
            for corner in CORNERS:
                source = os.path.join(args.signoff, level, "timing", mode, corner, "sta.tcl")
                folder = os.path.abspath(os.path.join(args.out, level, mode, corner))
                runs.append((level, mode, corner, source, folder))

    failures = []
    missing = [source for *_, source, _ in runs if not os.path.isfile(source)]
    if missing:
        for source in missing:
            print("worst paths: no timer script %s" % source)
        return 1
    if not args.parse_only:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = {pool.submit(run_timer, source, folder, report_script, args.count): folder
                       for *_, source, folder in runs}
            for future in concurrent.futures.as_completed(futures):
                try:
                    future.result()
                except (ParseError, OSError) as error:
                    failures.append(str(error))

    table = []
    for level, mode, corner, _, folder in runs:
        try:
            for kind in REPORTS:
                required = kind in ("setup", "hold")
                if (kind.startswith("setup") and corner != "SS") or (kind.startswith("hold") and corner != "FF"):
                    continue
                paths = read_report(os.path.join(folder, kind + ".rpt"), required)
                for rank, path in enumerate(paths[:args.show], 1):
                    print(line_of(level, mode, corner, kind, rank, path))
                    table.append((level, mode, corner, kind, rank, path))
        except ParseError as error:
            failures.append(str(error))

    with open(os.path.join(args.out, "worst_paths.tsv"), "w") as handle:
        keys = ("slack", "start", "end", "group", "launch", "capture", "skew", "external", "cells", "stages",
                "wires", "macro", "uncertainty", "library", "crpr", "output_external")
        handle.write("\t".join(("level", "mode", "corner", "report", "rank") + keys) + "\n")
        for level, mode, corner, kind, rank, path in table:
            handle.write("\t".join([level, mode, corner, kind, str(rank)]
                                   + [("%.1f" % path[key]) if isinstance(path[key], float) else str(path[key])
                                      for key in keys]) + "\n")
    for failure in failures:
        print("worst paths: FAIL %s" % failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
