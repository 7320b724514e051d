#!/usr/bin/env python3
"""Worst slack by path class from sign-off's end-by-end slack lists."""

import argparse
import re
import sys

MACRO = re.compile(r"\.u_(low|high)/")

PART_CLASSES = (
    ("gain scaling", lambda start, end: ".u_lane.record_reg[" in end),
    ("engine select and advance", lambda start, end: ".u_engine." in end and ".u_engine." in start),
    ("register-file read", lambda start, end: bool(MACRO.search(start))),
    ("register-file write", lambda start, end: bool(MACRO.search(end))),
    ("cr_ inputs", lambda start, end: start.startswith(("cr_", "rst_n"))),
    ("dec_ outputs", lambda start, end: end.startswith(("dec_", "cfg_ready"))),
    ("scan ports", lambda start, end: start.startswith("scan_in") or end.startswith("scan_out")),
    ("ring ports", lambda start, end: start.startswith("ring_") or end.startswith("ring_")),
    ("scan hops", lambda start, end: end.endswith("/SI")),
    ("crossings", lambda start, end: start.startswith("u_ring_node.") != end.startswith("u_ring_node.")),
    ("ring domain", lambda start, end: start.startswith("u_ring_node.")),
    ("front end", lambda start, end: end.startswith("u_front_end.")),
    ("merge engines", lambda start, end: end.startswith("u_merge.")),
    ("buffer control", lambda start, end: end.startswith("u_buffer.")),
    ("output stage", lambda start, end: end.startswith("u_output.")),
    ("other core paths", lambda start, end: True),
)

TOP_CLASSES = (
    ("reset synchronizer bound", lambda start, end: start.startswith(("rst_n", "ring_rst_n"))),
    ("cr_ inputs", lambda start, end: start.startswith("cr_")),
    ("dec_ outputs", lambda start, end: end.startswith("dec_")),
    ("scan ports", lambda start, end: start.startswith("scan_in") or end.startswith("scan_out")),
    ("ring ports", lambda start, end: start.startswith("ring_") or end.startswith("ring_")),
    ("aligner block counter", lambda start, end: end.startswith("u_aligner.aligned_blocks")),
    ("aligner", lambda start, end: end.startswith("u_aligner.")),
    ("partition outputs", lambda start, end: start.startswith("u_part")),
    ("partition inputs", lambda start, end: end.startswith("u_part")),
    ("scan hops", lambda start, end: end.endswith("/SI")),
    ("spine", lambda start, end: end.startswith("g_group[")),
    ("ring nodes", lambda start, end: end.startswith("u_node.")),
    ("other top paths", lambda start, end: True),
)


def classify(classes, start, end):
    for name, test in classes:
        if test(start, end):
            return name
    raise SystemExit("slack_classes: FAIL no class for %s -> %s" % (start, end))


def read(path, side):
    """[(slack ps, start, end)] of one side (max or min) of a slack list."""
    ends = []
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit("slack_classes: FAIL %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise SystemExit("slack_classes: FAIL %s:%d: unparsed slack line" % (path, number))
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                raise SystemExit("slack_classes: FAIL %s:%d: slack %r" % (path, number, fields[4]))
            ends.append((slack, fields[6], fields[5]))
    if not ends:
        raise SystemExit("slack_classes: FAIL %s holds no %s slack" % (path, side))
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--level", required=True, choices=("part", "top"))
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--side", default="max", choices=("max", "min"))
    parser.add_argument("--under", type=float, default=35.0, help="count the ends under this slack (ps)")
    args = parser.parse_args()

    classes = PART_CLASSES if args.level == "part" else TOP_CLASSES
    path = "%s/%s/%s/sta.tsv" % (args.timing, args.mode, args.corner)
    grouped = {}
    for slack, start, end in read(path, args.side):
        name = classify(classes, start, end)
        entry = grouped.setdefault(name, {"ends": 0, "under": 0, "worst": None})
        entry["ends"] += 1
        if slack < args.under:
            entry["under"] += 1
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, start, end)

    print("%-28s %6s %7s %10s  %s" % ("class", "ends", "under", "worst ps", "worst path"))
    for name, _ in classes:
        if name not in grouped:
            continue
        entry = grouped[name]
        slack, start, end = entry["worst"]
        print("%-28s %6d %7d %10.1f  %s -> %s" % (name, entry["ends"], entry["under"], slack, start, end))
    return 0


if __name__ == "__main__":
    sys.exit(main())
