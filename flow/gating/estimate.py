"""Power after clock gating, estimated from a sign-off power report and measured clock duty."""

import argparse
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv of the ungated level")
parser.add_argument("--report", required=True, help="sign-off's report.json of the same run")
parser.add_argument("--banks", required=True, help="banks CSV of make gating_duty on the gated RTL")
parser.add_argument("--column", required=True, help="clocked-duty column of the level's instance")
parser.add_argument("--gates", required=True, help="gates CSV of make gating_duty on the gated RTL")
parser.add_argument("--gate-prefix", default="", help="instance prefix of the level's gates in the gates CSV")
parser.add_argument("--gate-exclude", default="", help="gates under this prefix belong to another level")
args = parser.parse_args()


def fail(message):
    sys.exit(f"FAIL {message}")


figures = json.load(open(args.report))["checks"]["power"]["figures"]
measured = {name: figures[f"{name}_power_mw"]["value"] for name in ("clock", "sequential", "combinational", "macro")}
total = figures["power_mw"]["value"]

duty = {}
with open(args.banks) as stream:
    for row in csv.DictReader(stream):
        if args.column not in row:
            fail(f"no column {args.column} in {args.banks}")
        duty[row["bank"]] = float(row[args.column]) / 100.0

# A flop gated at duty d is clocked, and draws its clock-pin power, in that share of cycles.
# Leaf buffers of the tree drive the flops' clock pins, so their power follows the mean duty
# of the flops; the levels above them run in every cycle. Each gate is clocked in every cycle,
# and is taken to draw what the quietest flop of the level draws.
flop = re.compile(r"s?dfrbp")
flop_old = flop_new = 0.0
leaf_old = upper_old = 0.0
unmatched = []
quietest = None
weights = []
with open(args.instances) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        name, cell, watts = row["instance"], row["cell"], float(row["total_w"]) * 1e3
        if flop.search(cell):
            bank = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_[A-Z0-9_]+_$", "", name))
            if bank not in duty:
                unmatched.append(bank)
                share = 1.0
            else:
                share = duty[bank]
            flop_old += watts
            flop_new += watts * share
            weights.append(share)
            quietest = watts if quietest is None else min(quietest, watts)
        elif name.startswith("clkbuf_leaf") or name.startswith("clkload"):
            leaf_old += watts
        elif name.startswith("clkbuf") or name.startswith("clock_trunk"):
            upper_old += watts
if not weights:
    fail(f"no flop in {args.instances}")
if len(set(unmatched)) > 0.02 * len(duty):
    fail(f"{len(set(unmatched))} banks of {args.instances} have no measured duty, first {sorted(set(unmatched))[0]}")
mean_share = sum(weights) / len(weights)

gates = 0
with open(args.gates) as stream:
    for row in csv.DictReader(stream):
        name = row["gate"]
        if name.startswith(args.gate_prefix) and not (args.gate_exclude and name.startswith(args.gate_exclude)):
            gates += 1

clock_old = measured["clock"]
clock_new = clock_old - leaf_old * (1.0 - mean_share)
sequential_new = measured["sequential"] * flop_new / flop_old
gate_power = gates * quietest
estimate = {
    "clock": clock_new,
    "sequential": sequential_new + gate_power,
    "combinational": measured["combinational"],
    "macro": measured["macro"],
}
print(f"flops {len(weights)}, mean clocked share {mean_share:.3f}, gates {gates} at {quietest * 1e3:.2f} uW each")
print(f"clock tree leaves {leaf_old:.2f} mW and upper levels {upper_old:.2f} mW of {clock_old:.2f} mW")
print(f"{'class':15s} {'measured':>9s} {'estimate':>9s}")
for name in ("clock", "sequential", "combinational", "macro"):
    print(f"{name:15s} {measured[name]:9.2f} {estimate[name]:9.2f}")
rest = total - sum(measured.values())
print(f"{'other':15s} {rest:9.2f} {rest:9.2f}")
print(f"{'total':15s} {total:9.2f} {sum(estimate.values()) + rest:9.2f}")
