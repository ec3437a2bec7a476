"""Count the stricter antenna deck's markers by ratio, and fail on any above the allowance."""

import argparse
import math
import os
import re
import sys

import klayout.db  # noqa: F401 (report values hold its shapes)
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the deck's .lyrdb")
parser.add_argument("--margin", type=float, default=0.10, help="share over a rule's limit that may stand")
parser.add_argument("--list", type=int, default=40, help="gates listed above the allowance")
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if not os.path.isfile(args.report):
    fail(f"missing report {args.report}")
report = rdb.ReportDatabase("antenna")
try:
    report.load(args.report)
except Exception as error:
    fail(f"unreadable report {args.report}: {error}")
categories = list(report.each_category())
if "Ant.b_Metal1" not in [category.name() for category in categories]:
    fail(f"{args.report} is no report of the antenna deck")

# Cumulative ratio of each metal and via rule
# The deck sums a net's layers from Metal1 (or Via1) up to the rule's layer and
# puts every partial sum on the marker as a property.
metal_sums = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
via_sums = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}


def ratio_property(rule):
    kind, _, layer = rule.partition("_")
    if kind in ("Ant.b", "Ant.e"):
        return metal_sums.get(layer)
    if kind in ("Ant.d", "Ant.f"):
        return via_sums.get(layer)
    return None


def rule_limit(category):
    found = re.search(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.description)
    return float(found.group(1)) if found else None


# Markers by rule and by ratio over the rule's limit
# Rules that put no ratio on a marker (poly, contacts, diode size and wells)
# have no allowance, so each of their markers fails.
allowance = 1.0 + args.margin
edges = [0.0] + sorted({1.05, allowance, 1.5, 2.0} - {0.0}) + [math.inf]
bins = list(zip(edges, edges[1:]))
rows = []
gates = {}
total = 0
for category in categories:
    if category.num_items() == 0:
        continue
    rule = category.name()
    limit = rule_limit(category)
    prop = ratio_property(rule)
    counts = [0] * len(bins)
    unrated = 0
    worst = 0.0
    for item in report.each_item_per_category(category.rdb_id()):
        total += 1
        values = {report.tag_name(value.tag_id): value for value in item.each_value() if value.tag_id}
        shape = next((value for value in item.each_value() if not value.tag_id and value.is_polygon()), None)
        ratio = values[prop].float() if prop in values and values[prop].is_float() else None
        cell = report.cell_by_id(item.cell_id()).name()
        center = shape.polygon().bbox().center() if shape else None
        gate = (cell, round(center.x, 3), round(center.y, 3)) if center else (cell, None, total)
        if ratio is None or not limit:
            unrated += 1
            gates.setdefault(gate, []).append((rule, math.inf, limit))
            continue
        worst = max(worst, ratio)
        share = ratio / limit
        counts[next(index for index, (low, high) in enumerate(bins) if share < high)] += 1
        if share > allowance:
            gates.setdefault(gate, []).append((rule, ratio, limit))
    rows.append((rule, limit, counts, unrated, worst))

print(f"report {args.report}: {total} markers, allowance {allowance:.2f} times each rule's limit")
header = ["rule", "limit"] + [f">{low:.2f}" if high == math.inf else f"{max(low, 1.0):.2f}-{high:.2f}" for low, high in bins]
print("  ".join(f"{word:>15}" for word in header + ["no ratio", "worst"]))
for rule, limit, counts, unrated, worst in rows:
    words = [rule, "-" if limit is None else f"{limit:g}"] + [str(count) for count in counts]
    print("  ".join(f"{word:>15}" for word in words + [str(unrated), f"{worst:.1f}"]))

# Gates above the allowance, worst first
# A net over the limit on one layer is usually over on every cumulative layer above
# it, so each gate is listed once, with its lowest failing rule and its worst ratio.
listed = sorted(gates.items(), key=lambda entry: -max(ratio for _, ratio, _ in entry[1]))
for (cell, x, y), failures in listed[:args.list]:
    first_rule = failures[0][0]
    worst_rule, worst_ratio, limit = max(failures, key=lambda failure: failure[1])
    figure = "no ratio" if worst_ratio == math.inf else f"ratio {worst_ratio:.1f} ({worst_rule}, limit {limit:g})"
    place = f"({x:.3f}, {y:.3f})" if x is not None else "(no shape)"
    print(f"over {cell} {place} from {first_rule}: {figure}, {len(failures)} markers")
if len(listed) > args.list:
    print(f"over ... and {len(listed) - args.list} more gates")

metal_limit = rule_limit(next(category for category in categories if category.name() == "Ant.b_Metal1")) or 0.0
markers = sum(len(failures) for failures in gates.values())
if gates:
    fail(f"{markers} antenna markers on {len(gates)} gate(s) above {allowance:.2f} times the limit "
         f"(ratio {allowance * metal_limit:.0f} on metal) in {args.report}")
print(f"ok   antenna: {total} markers, none above {allowance:.2f} times the limit (ratio {allowance * metal_limit:.0f} on metal)")
