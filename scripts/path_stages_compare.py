#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# path_stages_compare.py  Two timers' rows of one path, side by side
# ----------------------------------------------------------------------------
"""Joins two outputs of scripts/path_stages.tcl for the same endpoint by
section and pin, and splits the slack difference into the path's parts."""

import argparse
import re
import sys

SECTIONS = ("launch", "data", "capture", "terms")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def read_rows(path):
    rows = []
    totals = {}
    header = ""
    try:
        handle = open(path)
    except OSError as error:
        sys.exit("path_stages_compare: %s" % error)
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "path":
                header = line.strip()
            elif words[0] == "total":
                totals[" ".join(words[1:-1])] = float(words[-1])
            elif words[0] in SECTIONS and len(words) >= 8:
                # The last six columns are fixed, and a term's label may hold spaces
                cell, edge, transition, load, increment, arrival = words[-6:]
                rows.append({"section": words[0], "pin": " ".join(words[1:-6]), "cell": cell,
                             "transition": transition, "increment": number(increment),
                             "arrival": number(arrival), "term": cell == "-"})
    if "slack" not in totals:
        sys.exit("path_stages_compare: %s holds no slack" % path)
    return header, rows, totals


def parts(rows, totals):
    """Launch clock, input delay, data path, capture clock and each term."""
    edges = [row for row in rows if not row["term"]]
    launch = [row for row in edges if row["section"] == "launch"]
    capture = [row for row in edges if row["section"] == "capture"]
    found = {"launch clock": launch[-1]["arrival"] if launch else 0.0,
             "capture clock": capture[-1]["arrival"] if capture else 0.0}
    for row in rows:
        if row["term"] and not re.match(r"clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay",
                                        row["pin"]):
            found[row["pin"]] = found.get(row["pin"], 0.0) + row["increment"]
    found["data path"] = totals["data arrival time"] - found["launch clock"] - found.get("input external delay", 0.0)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--names", default="first,second")
    parser.add_argument("--delay", choices=("min", "max"), default="min")
    args = parser.parse_args()
    first_name, second_name = args.names.split(",")
    first_header, first_rows, first_totals = read_rows(args.first)
    second_header, second_rows, second_totals = read_rows(args.second)

    # Stages joined by section and pin
    print("%s: %s" % (first_name, first_header))
    print("%s: %s" % (second_name, second_header))
    width = max([len(row["pin"]) for row in first_rows + second_rows] + [12])
    layout = "%-8s %-" + str(width) + "s %9s %9s %8s %9s %9s %8s %9s %9s"
    print(layout % ("section", "pin", "slew_1", "slew_2", "d_slew", "incr_1", "incr_2", "d_incr", "arr_1", "arr_2"))
    second_index = {(row["section"], row["pin"]): row for row in second_rows}
    seen = set()
    for row in first_rows:
        key = (row["section"], row["pin"])
        other = second_index.get(key)
        seen.add(key)
        print(line(layout, row, other))
    for row in second_rows:
        if (row["section"], row["pin"]) not in seen:
            print(line(layout, None, row))

    # Slack difference by part
    first_parts = parts(first_rows, first_totals)
    second_parts = parts(second_rows, second_totals)
    sign = {"launch clock": 1, "input external delay": 1, "data path": 1}
    print("\n%-32s %10s %10s %10s" % ("part", first_name, second_name, "slack_2-1"))
    explained = 0.0
    for name in sorted(set(first_parts) | set(second_parts), key=order):
        one = first_parts.get(name, 0.0)
        two = second_parts.get(name, 0.0)
        effect = (two - one) * sign.get(name, -1) * (1 if args.delay == "min" else -1)
        explained += effect
        print("%-32s %10.3f %10.3f %10.3f" % (name, one, two, effect))
    change = second_totals["slack"] - first_totals["slack"]
    print("%-32s %10.3f %10.3f %10.3f" % ("slack", first_totals["slack"], second_totals["slack"], change))
    if abs(explained - change) > 0.01:
        sys.exit("path_stages_compare: the parts explain %.3f of a %.3f change" % (explained, change))


def order(name):
    ranks = ["launch clock", "input external delay", "data path", "capture clock", "clock uncertainty",
             "clock reconvergence pessimism", "output external delay", "library hold time", "library setup time"]
    return (ranks.index(name) if name in ranks else len(ranks), name)


def line(layout, first, second):
    def field(row, key):
        if row is None or row[key] in (None, "-"):
            return "-"
        return "%.3f" % float(row[key])

    def difference(key):
        if first is None or second is None or number(str(first[key])) is None or number(str(second[key])) is None:
            return "-"
        return "%.3f" % (float(second[key]) - float(first[key]))

    row = first or second
    return layout % (row["section"], row["pin"], field(first, "transition"), field(second, "transition"),
                     difference("transition"), field(first, "increment"), field(second, "increment"),
                     difference("increment"), field(first, "arrival"), field(second, "arrival"))


if __name__ == "__main__":
    main()
