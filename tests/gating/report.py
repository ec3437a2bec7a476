#!/usr/bin/env python3
"""Verdict over the co-simulation runs of the gated modules against their released forms."""

import argparse
import re
import sys
from pathlib import Path

FIELDS = ("cycles", "compares", "gates", "openings", "fewest_open", "fewest_closed", "clears", "resets",
          "mismatches")
FIGURE = re.compile(r"^FIGURE module (\S+) " + " ".join(r"%s (\d+)" % field for field in FIELDS) + r"\s*$")
MISMATCH = re.compile(r"^MISMATCH (\S+) (\S+) (\S+) cycle (\d+) gated (.*) released (.*)$")
GATE = re.compile(r"^GATE (\S+) edges (\d+) openings (\d+)$")

# Lines that carry no verdict: the benches' own notes and the simulator's closing report
QUIET = (
    re.compile(r"^RUN "),
    re.compile(r"^- S i m u l a t i o n   R e p o r t"),
    re.compile(r"^- Verilator: "),
    re.compile(r"^- \S+:\d+: Verilog \$finish$"),
)


def exit_reason(code):
    if code == "":
        return "no exit status"
    if not code.isdigit():
        return "exit status %s unreadable" % code
    value = int(code)
    if value == 124:
        return "timed out"
    if value > 128:
        return "ended by signal %d" % (value - 128)
    return "exit status %d" % value


def read_run(log, status, modules, failures, run):
    """Checks one run and returns its figures by module."""
    if not log.is_file() or not status.is_file():
        failures.append("%s: run missing" % run)
        return {}

    code = status.read_text().strip()
    if code != "0":
        failures.append("%s: %s" % (run, exit_reason(code)))

    figures = {}
    passed = False
    unparsed = []
    stuck = []
    mismatches = {}
    for line in log.read_text(errors="replace").splitlines():
        line = line.rstrip()
        if not line:
            continue
        # The bench stops through $fatal after its own verdict, and the exit status carries it
        if line == "COSIM FAIL":
            break
        match = FIGURE.match(line)
        if match:
            if match.group(1) in figures:
                unparsed.append(line)
            figures[match.group(1)] = dict(zip(FIELDS, (int(value) for value in match.groups()[1:])))
            continue
        match = MISMATCH.match(line)
        if match:
            mismatches.setdefault(match.group(1), "%s %s at %s cycle %s, gated %s, released %s" % match.groups())
            continue
        match = GATE.match(line)
        if match:
            state = "never opened" if match.group(3) == "0" else "never closed"
            stuck.append("gate %s %s in %s cycles" % (re.sub(r"\.u_count$", "", match.group(1)), state,
                                                        match.group(2)))
            continue
        if line == "COSIM PASS":
            passed = True
            continue
        if any(pattern.match(line) for pattern in QUIET):
            continue
        unparsed.append(line)

    for line in unparsed[:3]:
        failures.append("%s: unparsed line: %s" % (run, line))
    if len(unparsed) > 3:
        failures.append("%s: %d more unparsed lines" % (run, len(unparsed) - 3))
    for line in stuck[:3]:
        failures.append("%s: %s" % (run, line))
    if len(stuck) > 3:
        failures.append("%s: %d more gates that never opened or never closed" % (run, len(stuck) - 3))
    if not passed:
        failures.append("%s: no COSIM PASS line" % run)
    for line in mismatches.values():
        failures.append("%s: first MISMATCH %s" % (run, line))

    for module in modules:
        figure = figures.get(module)
        if figure is None:
            failures.append("%s: no figures for %s" % (run, module))
            continue
        if figure["mismatches"] != 0:
            failures.append("%s: %s has %d mismatches" % (run, module, figure["mismatches"]))
        if figure["gates"] == 0:
            failures.append("%s: %s has no gate" % (run, module))
        elif figure["fewest_open"] == 0:
            failures.append("%s: %s has a gate that never opened" % (run, module))
        if figure["gates"] != 0 and figure["fewest_closed"] == 0:
            failures.append("%s: %s has a gate that never closed" % (run, module))
        if figure["compares"] == 0:
            failures.append("%s: %s was never compared" % (run, module))
        if figure["resets"] == 0:
            failures.append("%s: %s saw no reset" % (run, module))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder with BENCH/seed_N.log and seed_N.status")
    parser.add_argument("--seeds", nargs="+", required=True)
    parser.add_argument("--expect", action="append", required=True, metavar="BENCH=MODULE,MODULE")
    arguments = parser.parse_args()

    failures = []
    totals = {}
    runs = 0
    for expectation in arguments.expect:
        bench, modules = expectation.split("=", 1)
        modules = modules.split(",")
        for module in modules:
            totals[module] = None
        for seed in arguments.seeds:
            runs += 1
            folder = Path(arguments.dir) / bench
            figures = read_run(folder / ("seed_%s.log" % seed), folder / ("seed_%s.status" % seed), modules,
                               failures, "%s seed %s" % (bench, seed))
            for module in modules:
                figure = figures.get(module)
                if figure is None:
                    continue
                total = totals[module]
                if total is None:
                    totals[module] = dict(figure, runs=1)
                    continue
                if figure["gates"] != total["gates"]:
                    failures.append("%s seed %s: %s has %d gates, other runs %d"
                                    % (bench, seed, module, figure["gates"], total["gates"]))
                total["runs"] += 1
                for field in ("cycles", "compares", "openings", "clears", "resets", "mismatches"):
                    total[field] += figure[field]
                for field in ("fewest_open", "fewest_closed"):
                    total[field] = min(total[field], figure[field])

    # Sums over the seeds, with the fewest open and closed cycles of any gate in any run
    for module, total in totals.items():
        if total is None:
            continue
        print("FIGURE module %s runs %d cycles %d compares %d gates %d openings %d fewest_open %d fewest_closed %d "
              "mismatches %d" % (module, total["runs"], total["cycles"], total["compares"], total["gates"],
                                 total["openings"], total["fewest_open"], total["fewest_closed"],
                                 total["mismatches"]))

    if failures:
        for failure in failures:
            print("COSIM FAIL: %s" % failure)
        sys.exit(1)
    gates = sum(total["gates"] for total in totals.values())
    print("COSIM PASS %d runs, %d modules, %d gates" % (runs, len(totals), gates))


if __name__ == "__main__":
    main()
