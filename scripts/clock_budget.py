#!/usr/bin/env python3
"""Clock stage budget from the kit's Liberty at ss_100C_1v60."""

import argparse
import math
import os
import re
import sys

# Wire capacitance in fF/um at the slow corner, fitted to release 1.0's
# sign-off extraction (kit maximum rules) over its 442 routed clock nets
WIRE_CAP = {
    ("met3", "double"): 0.167,
    ("met4", "double"): 0.146,
    ("met3", "default"): 0.187,
    ("met4", "default"): 0.172,
}
# Wire resistance in ohm/um, from the platform's layer table (0.157 at the
# default width of met3 and met4)
WIRE_RES = {"double": 0.078, "default": 0.157}

# Stages of the latest spine path and of the outer path: cell, wire runs
# (layer, rule, length in um), load pins (cell and count), and a note
SPINE = [
    ("clkbuf_16", [("met4", "double", 930)], [("clkbuf_16", 4)], "root at the pin to the spine's centre"),
    ("clkbuf_16", [("met3", "double", 697), ("met4", "double", 218)], [("clkbuf_16", 6)], "centre to a quarter's centre"),
    ("clkbuf_16", [("met3", "double", 348), ("met4", "double", 109)], [("clkbuf_16", 4)], "quarter's centre to a branch point"),
    ("clkbuf_16", [("met3", "double", 174), ("met4", "double", 55)], [("clkbuf_16", 3)], "branch point to the taps of a grid cell"),
    ("clkbuf_16", [("met3", "default", 220), ("met4", "default", 180)], [("sdlclkp_4", 18)], "tap to its grid cell's leaves"),
    ("sdlclkp_4", [("met3", "default", 60), ("met4", "default", 40)], [("sdfxtp_1", 12)], "leaf gate to its registers"),
]
OUTER = [
    ("clkbuf_16", [("met4", "double", 930)], [("clkbuf_16", 4)], "root at the pin to the spine's centre"),
    ("clkbuf_16", [("met3", "double", 697), ("met4", "double", 218)], [("clkbuf_16", 6)], "centre to a quarter's centre"),
    ("clkbuf_16", [("met3", "double", 696), ("met4", "double", 212)], [("clkbuf_16", 1)], "quarter's centre to a channel's mouth"),
    ("clkbuf_16", [("met4", "double", 460), ("met3", "double", 340)], [("clkbuf_16", 1)], "channel's mouth to the outer tap"),
    ("clkbuf_16", [("met3", "default", 480), ("met4", "default", 30)], [("clkbuf_4", 9)], "outer tap to its leaves"),
    ("clkbuf_4", [("met3", "default", 60), ("met4", "default", 40)], [("sdfxtp_1", 12)], "leaf buffer to its registers"),
]
TARGET = 3.5
CLOCK_TRANSITION = 0.35
# Manhattan distance from the pin to the farthest read register, through
# the spine's centre; the tree's own path to it is longer
FARTHEST_SINK_UM = 930 + 1347 + 865 + 340


def read_liberty(path):
    with open(path) as handle:
        return handle.read()


def cell_text(liberty, cell):
    start = liberty.index('cell ("sky130_fd_sc_hd__%s")' % cell)
    end = liberty.find("\n    cell (", start + 10)
    return liberty[start:end]


def pin_cap(liberty, cell):
    text = cell_text(liberty, cell)
    pin = "CLK" if "sdlclkp" in cell or "sdfxtp" in cell else "A"
    match = re.search(r'pin \("%s"\) \{(.*?)\n        \}' % pin, text, re.S)
    return float(re.search(r"\bcapacitance : ([0-9.]+)", match.group(1)).group(1))


def table(liberty, cell, kind):
    text = cell_text(liberty, cell)
    match = re.search(kind + r'\s*\("[^"]+"\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\((.*?)\);', text, re.S)
    if not match:
        sys.exit("clock_budget: no %s table for %s" % (kind, cell))
    slews = [float(v) for v in match.group(1).split(",")]
    loads = [float(v) for v in match.group(2).split(",")]
    rows = [[float(v) for v in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, rows


def interpolate(axis, value):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            fraction = (value - axis[index]) / (axis[index + 1] - axis[index])
            return index, fraction
    raise ValueError(value)


def lookup(tables, slew, load):
    slews, loads, rows = tables
    i, fi = interpolate(slews, slew)
    j, fj = interpolate(loads, load)
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * fj
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * fj
    return low + (high - low) * fi


def stage(liberty, cell, runs, pins, slew_in):
    wire_cap = sum(WIRE_CAP[(layer, rule)] * length for layer, rule, length in runs) / 1000.0
    pin_load = sum(pin_cap(liberty, name) * count for name, count in pins)
    load = wire_cap + pin_load
    delay = lookup(table(liberty, cell, "cell_rise"), slew_in, load)
    transition = lookup(table(liberty, cell, "rise_transition"), slew_in, load)
    length = sum(run[2] for run in runs)
    resistance = sum(WIRE_RES[rule] * length for _, rule, length in runs)
    elmore = resistance * (wire_cap / 2 + pin_load) * 1e-3
    far = math.sqrt(transition ** 2 + (math.log(9) * elmore) ** 2)
    return wire_cap, pin_load, delay + elmore, far


def grade_factor(path):
    with open(path) as handle:
        match = re.search(r"set_timing_derate -clock -late -cell_delay ([0-9.]+)", handle.read())
    if not match:
        sys.exit("clock_budget: no late clock-cell derate in %s" % path)
    return float(match.group(1))


def path_table(liberty, stages, factor, title):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "", "   * - Stage", "     - Cell",
             "     - Wire (um, layer, rule)", "     - Pin load (pF)", "     - Wire load (pF)",
             "     - Delay (ns)", "     - Transition (ns)", "     - Arrival (ns)",
             "     - Arrival with the grade (ns)"]
    slew = 0.1
    arrival = 0.0
    worst_transition = 0.0
    for number, (cell, runs, pins, note) in enumerate(stages, 1):
        wire_cap, pin_load, delay, transition = stage(liberty, cell, runs, pins, slew)
        arrival += delay
        worst_transition = max(worst_transition, transition)
        wire = ", ".join("%d %s %s" % (length, layer, rule) for layer, rule, length in runs)
        lines += ["   * - %d (%s)" % (number, note), "     - %s" % cell, "     - %s" % wire,
                  "     - %.4f" % pin_load, "     - %.4f" % wire_cap, "     - %.3f" % delay,
                  "     - %.3f" % transition, "     - %.3f" % arrival, "     - %.3f" % (arrival * factor)]
        slew = transition
    return lines, arrival, worst_transition


def least_insertion(liberty):
    best = None
    for span in range(100, 2001, 50):
        _, _, delay, transition = stage(liberty, "clkbuf_16", [("met4", "double", span)], [("clkbuf_16", 1)], 0.2)
        if transition > CLOCK_TRANSITION:
            continue
        per_um = delay / span
        if best is None or per_um < best[0]:
            best = (per_um, span, delay, transition)
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--grade", required=True, help="the grade's ss_100C_1v60.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    factor = grade_factor(args.grade)
    spine, spine_arrival, spine_transition = path_table(liberty, SPINE, factor, "Spine path")
    outer, outer_arrival, outer_transition = path_table(liberty, OUTER, factor, "Outer path")
    per_um, span, span_delay, span_transition = least_insertion(liberty)
    leaf = stage(liberty, "sdlclkp_4", [("met3", "default", 60)], [("sdfxtp_1", 12)], span_transition)
    least = FARTHEST_SINK_UM * per_um + leaf[2]
    print("clock_budget: spine path %.3f ns, outer path %.3f ns, least %.3f ns" % (spine_arrival, outer_arrival, least))

    text = [".. Generated by scripts/clock_budget.py from the kit's Liberty; do not edit.", "",
            "Spine path to a gated register", "", *spine, "",
            "Outer path to a read register beyond the macro rows", "", *outer, "",
            ".. list-table:: Budget summary", "   :header-rows: 1", "",
            "   * - Item", "     - Value",
            "   * - Latest spine arrival (ns)", "     - %.3f" % spine_arrival,
            "   * - Latest outer arrival (ns)", "     - %.3f" % outer_arrival,
            "   * - Insertion delay limit (ns)", "     - %.1f" % TARGET,
            "   * - Worst stage transition (ns)", "     - %.3f" % max(spine_transition, outer_transition),
            "   * - Grade's late clock-cell factor", "     - %.4f" % factor,
            "   * - Farthest sink from the pin (um of wire)", "     - %d" % FARTHEST_SINK_UM,
            "   * - Fastest met4 span per clkbuf_16 within %.2f ns (um)" % CLOCK_TRANSITION, "     - %d" % span,
            "   * - Its delay (ns)", "     - %.3f" % span_delay,
            "   * - Least insertion delay of the floorplan (ns)", "     - %.3f" % least, ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
