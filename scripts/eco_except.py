#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_except.py  Frozen-check exceptions from an ECO's change report
# ----------------------------------------------------------------------------
"""Write the [frozen] except list of an ECO's sign-off configuration from the
change report of its layout stage and the patch report of its netlists.

Every start cell that the ECO removed or moved is named, and so is every
register that the patch adds or removes, since each is a clock sink. The new
registers are named by pattern, one for each register group. A cell moves
where its place or orientation differs between the start's DEF and the
ECO's, resized or not; a resize alone changes no place. A clock buffer of
the start whose input the ECO's repair buffered is named with the buffer."""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUT_PINS = {"Y", "QN", "GCLK"}
CLOCK_CELL = re.compile(r"(clkbuf_|clkload|test_clock_)")
COMPONENT = re.compile(r"\s*-\s+(\S+)\s+\S+.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def read_changes(path):
    changes = {"removed": [], "resized": [], "moved": [], "added": []}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] in changes:
                changes[words[0]].append(printed(words[1]))
    return changes


def read_patch(path):
    added, removed = [], []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "added" and words[1] == "register":
                added.append(words[2])
            elif len(words) == 2 and words[0] == "removed":
                removed.append(words[1])
    return added, removed


def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    places[printed(match.group(1))] = match.group(2, 3, 4)
    if not places:
        sys.exit("eco_except: %s has no placed component" % path)
    return places


def read_clock_drivers(path):
    """The driver of each clock buffer's input, by the flow's tree names."""
    drivers = {}
    inside = False
    text = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text += line
                if line.rstrip().endswith(";"):
                    head = text.split("+", 1)[0]
                    pins = [(printed(inst), pin) for inst, pin in PIN.findall(head)]
                    driver = [inst for inst, pin in pins if pin in OUTPUT_PINS]
                    for inst, pin in pins:
                        if pin == "A" and CLOCK_CELL.match(inst):
                            drivers[inst] = driver[0] if driver else None
                    text = ""
    if not drivers:
        sys.exit("eco_except: %s has no clock buffer" % path)
    return drivers


def group_pattern(name):
    """A register's group: indices and the kind suffix become wildcards."""
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    return re.sub(r"\[[0-9]+\]", "*", name) + "*"


def printed(name):
    """A name as the sign-off prints it, without the database's escapes."""
    return name.replace("\\", "")


def literal(text):
    if "'" in text:
        sys.exit("eco_except: name with a quote: %s" % text)
    return "'%s'" % text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changes = read_changes(args.changes)
    added_registers, removed_registers = read_patch(args.patch)
    if not changes["added"]:
        sys.exit("eco_except: %s lists no added cell" % args.changes)

    patterns = sorted({group_pattern(name) for name in added_registers})
    swept = sorted(set(changes["removed"]) - set(removed_registers))
    start = read_places(args.start)
    final = read_places(args.final)
    moved = sorted(name for name in start if name in final and start[name] != final[name])
    start_drivers = read_clock_drivers(args.start)
    final_drivers = read_clock_drivers(args.final)
    fed = sorted(name for name in start_drivers
                 if name in final_drivers and start_drivers[name] != final_drivers[name])
    feeds = sorted({final_drivers[name] for name in fed} - set(start) - {None})

    groups = [
        ("Registers of the patch, new clock sinks", patterns),
        ("Registers that the patch removes, clock sinks gone", sorted(removed_registers)),
        ("Gates of the replaced cones and scan hop cells, swept as dead", swept),
        ("Start cells that the ECO's legalization or repair moved", moved),
        ("Clock buffers of the start whose input the repair buffered", fed),
        ("Buffers that the repair put before them", feeds),
    ]
    lines = [
        "# " + "-" * 76,
        "# hau_eco_frozen.toml  Exceptions to the ECO's frozen check",
        "# " + "-" * 76,
        "",
        "# Generated by scripts/eco_except.py from the ECO's change and patch",
        "# reports and the start's and the ECO's DEF (make eco_except); written",
        "# again whenever the ECO changes.",
        "",
        "[frozen]",
        "except = [",
    ]
    for title, names in groups:
        if not names:
            continue
        lines.append("    # %s: %d" % (title, len(names)))
        lines.extend("    %s," % literal(name) for name in names)
    lines.append("]")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("eco_except: %d patterns, %d removed registers, %d swept, %d moved, %d clock buffers fed anew" % (
        len(patterns), len(removed_registers), len(swept), len(moved), len(fed)))


if __name__ == "__main__":
    main()
