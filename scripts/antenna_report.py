#!/usr/bin/env python3
"""Summary of the strict antenna deck's report (.lyrdb): worst ratio, markers over the limit."""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

NAMED_VALUE = re.compile(r"\[#(\w+)\] float: (\S+)")
POINT = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")

# CUMULATIVE METAL RATIO OF EACH ANT.B RULE
CUMULATIVE = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def marker(item):
    values = {}
    box = None
    for value in item.iter("value"):
        text = value.text or ""
        named = NAMED_VALUE.match(text)
        if named:
            values[named.group(1)] = float(named.group(2))
        elif text.startswith(("polygon", "box")):
            points = [(float(x), float(y)) for x, y in POINT.findall(text)]
            if points:
                xs, ys = zip(*points)
                box = (min(xs), min(ys), max(xs), max(ys))
    return values, box


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--name", default="design")
    parser.add_argument("--limit", type=float, required=True,
                        help="the kit's cumulative metal ratio without a diode (Ant.b)")
    parser.add_argument("--floor", type=float, required=True,
                        help="the ratio from which the deck reports Ant.b markers")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL {args.name}: antenna report unreadable: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"FAIL {args.name}: antenna report has no categories or items")
        return 1

    worst = (0.0, None, None)
    over = []
    other = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'\"")
        values, box = marker(item)
        if rule.startswith("Ant.b_"):
            layer = rule[len("Ant.b_"):]
            if CUMULATIVE.get(layer) not in values:
                print(f"FAIL {args.name}: marker of {rule} without its ratio {CUMULATIVE.get(layer)}")
                return 1
            ratio = values[CUMULATIVE[layer]]
            if ratio > worst[0]:
                worst = (ratio, rule, box)
            if ratio >= args.limit:
                over.append((ratio, rule, box))
        else:
            other.append((rule, box))

    rules = len(categories.findall("category"))
    print(f"{args.name}: {rules} antenna rules read, {len(items.findall('item'))} markers")
    if worst[1]:
        x0, y0, x1, y1 = worst[2]
        print(f"  worst cumulative metal ratio {worst[0]:.1f} ({worst[1]}, gate at "
              f"{x0:.2f} {y0:.2f} - {x1:.2f} {y1:.2f} um), limit {args.limit:g}")
    else:
        print(f"  no gate at or over a cumulative metal ratio of {args.floor:g}")
    seen = set()
    for ratio, rule, box in sorted(over, reverse=True):
        if box in seen:
            continue
        seen.add(box)
        print(f"  over the limit: {rule} ratio {ratio:.1f} at {box[0]:.2f} {box[1]:.2f} um")
    for rule, box in other:
        print(f"  marker {rule} at {box[0]:.2f} {box[1]:.2f} um")
    if over or other:
        print(f"FAIL {args.name}: {len(seen)} gates over the limit, {len(other)} other markers")
        return 1
    print(f"PASS {args.name}: every gate under the limit of {args.limit:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
