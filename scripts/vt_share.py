#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}

# statement start, cell name, instance name, optional array range, port list
VERILOG_INSTANCE = re.compile(
    r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\([^;]*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.M)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def def_cells(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(cells) != int(section.group(1)):
        raise ValueError("COMPONENTS declares %s, found %d" % (section.group(1), len(cells)))
    return cells


def verilog_cells(text):
    if not re.search(r"\bmodule\b", text):
        raise ValueError("no module")
    text = COMMENT.sub(" ", text)
    return [match.group(1) for match in VERILOG_INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or DEF")
    parser.add_argument("--max", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.design, errors="replace") as handle:
            text = handle.read()
        cells = def_cells(text) if re.search(r"^\s*DESIGN\s", text, re.M) else verilog_cells(text)
    except (OSError, ValueError) as error:
        print("vt_share: FAIL %s: %s" % (args.design, error))
        return 1

    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    for cell in cells:
        match = CELL.search(cell)
        if match and not PHYSICAL.match(cell):
            counts[match.group(1)] += 1
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL %s: no standard cells among %d instances" % (args.design, len(cells)))
        return 1

    share = 100.0 * counts["SL"] / total
    print("vt_share: %d standard cells, SLVT %d, LVT %d, RVT %d, SRAM %d (%s)"
          % (total, counts["SL"], counts["L"], counts["R"], counts["SRAM"], args.design))
    print("FIGURE slvt_share_pct %.2f" % share)
    if share > args.max:
        print("vt_share: FAIL SLVT share %.2f%% above %.0f%%" % (share, args.max))
        return 1
    print("vt_share: PASS SLVT share %.2f%%, at most %.0f%%" % (share, args.max))
    return 0


if __name__ == "__main__":
    sys.exit(main())
