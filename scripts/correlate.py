#!/usr/bin/env python3
"""Correlation of the layout's timing with sign-off's on one final database.

Reads the end lists of flow/correlate.tcl (setup.slow.tsv, hold.fast.tsv of
each mode) and sign-off's per-end slack lines (timing/MODE/CORNER/sta.tsv),
pairs the ends, gives each a path class, and writes for each mode, side and
class the number of ends, the largest and the mean difference (layout minus
sign-off) and both worst slacks. Fails on a missing or unparsed list, and on
a class with ends on one side only.
"""
import argparse
import re
import statistics
import sys

MACRO = re.compile(r"\.u_(high|low)/")
PAIRS = (("setup", "max", "setup.slow.tsv", "SS"), ("hold", "min", "hold.fast.tsv", "FF"))
CLASSES = ("cr_ inputs", "dec_ outputs", "ring ports", "scan inputs", "scan outputs", "scan hops",
           "partition outputs", "register-file pins", "resets", "internal register paths")
TOLERANCE_PS = 3.0


def port(name):
    return "/" not in name and "$" not in name


def path_class(end, start, end_is_port):
    """The class of a path by its start and end."""
    if port(start) and start.startswith(("rst_n", "ring_rst_n")):
        return "resets"
    if end_is_port and end.startswith("scan_out"):
        return "scan outputs"
    if port(start) and start.startswith("scan_in"):
        return "scan inputs"
    if port(start) and start.startswith("cr_"):
        return "cr_ inputs"
    if end_is_port and (end.startswith(("dec_", "cfg_ready"))):
        return "dec_ outputs"
    if (port(start) and start.startswith("ring_")) or (end_is_port and end.startswith("ring_")):
        return "ring ports"
    if start.startswith("u_part"):
        return "partition outputs"
    if MACRO.search(end) or MACRO.search(start):
        return "register-file pins"
    if end.endswith("/SI"):
        return "scan hops"
    return "internal register paths"


def read_ends(path, side):
    """{end: (slack ns, start, is port)} of one side from a slack list."""
    ends = {}
    try:
        handle = open(path)
    except OSError as error:
        raise SystemExit("correlate: FAIL %s" % error)
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise SystemExit("correlate: FAIL %s:%d: unparsed slack line" % (path, number))
            if fields[1] != side:
                continue
            try:
                slack = float(fields[4])
            except ValueError:
                raise SystemExit("correlate: FAIL %s:%d: slack %r" % (path, number, fields[4]))
            end = fields[5]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, fields[6], fields[3] == "1")
    if not ends:
        raise SystemExit("correlate: FAIL %s: no %s ends" % (path, side))
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", required=True, help="folder of the layout's end lists, MODE/*.tsv")
    parser.add_argument("--signoff", required=True, help="sign-off's timing folder, MODE/CORNER/sta.tsv")
    parser.add_argument("--modes", default="func,shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tsv", help="table for programs")
    args = parser.parse_args()

    rows = []
    for mode in args.modes.split(","):
        for check, side, flow_file, corner in PAIRS:
            flow = read_ends("%s/%s/%s" % (args.flow, mode, flow_file), side)
            signoff = read_ends("%s/%s/%s/sta.tsv" % (args.signoff, mode, corner), side)
            grouped = {}
            for end, (slack, start, is_port) in signoff.items():
                if end not in flow:
                    grouped.setdefault(path_class(end, start, is_port), {"diff": [], "only": 0, "flow": [], "signoff": []})["only"] += 1
                    continue
                entry = grouped.setdefault(path_class(end, start, is_port), {"diff": [], "only": 0, "flow": [], "signoff": []})
                entry["diff"].append((flow[end][0] - slack) * 1000.0)
                entry["flow"].append(flow[end][0] * 1000.0)
                entry["signoff"].append(slack * 1000.0)
            flow_only = len(set(flow) - set(signoff))
            for name in CLASSES:
                if name not in grouped:
                    continue
                entry = grouped[name]
                diffs = entry["diff"]
                if not diffs:
                    rows.append((mode, check, corner, name, 0, entry["only"], None, None, None, None, "FAIL", None, None))
                    continue
                largest = max(diffs, key=abs)
                verdict = "pass" if abs(largest) <= TOLERANCE_PS else "over"
                rows.append((mode, check, corner, name, len(diffs), entry["only"], largest, statistics.mean(diffs),
                             min(entry["flow"]), min(entry["signoff"]), verdict, min(diffs), max(diffs)))
            rows.append((mode, check, corner, "ends only in the layout's timing", flow_only, 0, None, None, None, None, "", None, None))

    def cell(value, form="%+.1f"):
        return "" if value is None else form % value

    header = ("mode", "check", "corner", "class", "ends", "only sign-off", "largest diff (ps)", "range (ps)", "mean diff (ps)",
              "worst layout (ps)", "worst sign-off (ps)", "within 3 ps")
    table = [header] + [(r[0], r[1], r[2], r[3], str(r[4]), str(r[5]), cell(r[6]), "" if r[11] is None else "%+.1f to %+.1f" % (r[11], r[12]), cell(r[7]), cell(r[8]), cell(r[9]), r[10])
                        for r in rows]
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    with open(args.out, "w") as handle:
        handle.write("Correlation of %s: the layout's slack minus sign-off's, end by end\n\n" % args.level)
        handle.write(rule + "\n")
        handle.write(" ".join(h.ljust(w) for h, w in zip(header, widths)) + "\n")
        handle.write(rule + "\n")
        for row in table[1:]:
            handle.write(" ".join(c.ljust(w) for c, w in zip(row, widths)) + "\n")
        handle.write(rule + "\n")
    if args.tsv:
        with open(args.tsv, "w") as handle:
            for row in table:
                handle.write("\t".join(row) + "\n")
    sys.stdout.write(open(args.out).read())
    failed = [r for r in rows if r[10] == "FAIL"]
    over = [r for r in rows if r[10] == "over"]
    print("correlate: %s %d classes, %d within %.0f ps, %d over, %d without a pair"
          % (args.level, len([r for r in rows if r[10]]), len([r for r in rows if r[10] == "pass"]), TOLERANCE_PS,
             len(over), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
