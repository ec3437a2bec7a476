#!/usr/bin/env python3
"""Duty tables from the counters that the workload run printed"""

import argparse
import collections
import csv
import json
import os
import re
import sys
import time

LINE = re.compile(r"^GATING (\w+) (\d+) (-?\d+)$")


def fail(message):
    print(f"gating: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def percent(count, edges):
    return round(100.0 * count / edges, 2)


def read_counters(log, status):
    if status != 0:
        fail(f"the workload run exited with {status}")
    counters = {}
    seen_end = None
    passed = False
    for line in open(log, errors="replace"):
        line = line.rstrip("\n")
        if line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line:
            fail(f"the workload run failed: {line}")
        if line.startswith("BENCH PASS"):
            passed = True
        if line.startswith("GATING end "):
            seen_end = int(line.split()[2])
            continue
        match = LINE.match(line)
        if match:
            key = (match.group(1), int(match.group(2)))
            if key in counters:
                fail(f"counter {key[0]} {key[1]} printed twice")
            counters[key] = int(match.group(3))
    if not passed:
        fail("the workload run printed no BENCH PASS")
    if seen_end is None:
        fail("the counters' final block did not run to its end")
    if seen_end != len(counters):
        fail(f"{len(counters)} counters printed, the final block holds {seen_end}")
    return counters


class Counters:
    def __init__(self, counters):
        self.counters = counters
        self.used = set()

    def __call__(self, kind, ident):
        key = (kind, ident)
        if key not in self.counters:
            fail(f"counter {kind} {ident} is missing from the run")
        self.used.add(key)
        return self.counters[key]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--meta", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit code of the workload run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--start", help="file holding the start time of the whole measurement")
    arguments = parser.parse_args()

    meta = json.load(open(arguments.meta))
    count = Counters(read_counters(arguments.log, arguments.status))
    if not meta["banks"] or not meta["groups"]:
        fail("the design has no register banks to measure")
    if not meta["srams"]:
        fail("the design has no SRAMs to measure")

    edges = {}
    for domain in meta["domains"]:
        edges[domain["id"]] = count("edges", domain["id"])
        if edges[domain["id"]] <= 0:
            fail(f"clock {domain['root']} with reset {domain['reset']} had no edge after reset")
        if count("misaligned", domain["id"]):
            fail(f"clock {domain['root']} with reset {domain['reset']}: {count('misaligned', domain['id'])} changes "
                 f"without their enable, so the counters do not sample before the flops load")

    # enable groups
    groups = []
    for group in meta["groups"]:
        total = edges[group["domain"]]
        enabled = count("group_enabled", group["id"]) if group["enable"] else total
        clocked = count("group_clocked", group["id"]) if group["clocked"] else total
        changed = count("group_changed", group["id"])
        groups.append({"enable_duty": percent(enabled, total), "clocked_duty": percent(clocked, total),
                       "change_duty": percent(changed, total)})

    # banks
    banks = []
    for bank in meta["banks"]:
        total = edges[bank["domain"]]
        members = [meta["groups"][index] for index in bank["groups"]]
        bits = sum(member["bits"] for member in members)
        enabled_bits = sum(member["bits"] for member in members if member["enable"])
        enable = "yes" if enabled_bits == bits else ("no" if enabled_bits == 0 else "partial")
        enabled = count("bank_enabled", bank["id"]) if enable == "yes" else total
        clocked = count("bank_clocked", bank["id"]) if all(member["clocked"] for member in members) else total
        changed = count("bank_changed", bank["id"])
        banks.append({
            "name": bank["name"], "instance": bank["instance"], "local": bank["local"],
            "clock": bank["clock"], "gates": " ".join(bank["gates"]), "bits": bits, "enabled_bits": enabled_bits,
            "enable": enable, "enable_duty": percent(enabled, total), "clocked_duty": percent(clocked, total),
            "change_duty": percent(changed, total), "groups": bank["groups"],
        })
    if not banks:
        fail("the bank table is empty")

    os.makedirs(arguments.out, exist_ok=True)

    # partition table, one column per port instance
    instances = sorted({bank["instance"] for bank in banks if bank["instance"]})
    if not instances:
        fail("no partition instance u_portN holds a register")
    local = collections.defaultdict(dict)
    for bank in banks:
        if bank["instance"]:
            local[bank["local"]][bank["instance"]] = bank
    rows = []
    for name, per_port in local.items():
        if set(per_port) != set(instances):
            fail(f"{name} is not in every partition instance")
        first = per_port[instances[0]]
        clock = "pclk" if re.match(r"pclk\d+$", first["clock"]) else first["clock"]
        gates = " ".join(gate.split(".", 1)[1] for gate in first["gates"].split())
        row = [name, first["bits"], first["enabled_bits"], clock, gates, first["enable"]]
        for measure in ("enable_duty", "clocked_duty", "change_duty"):
            values = [per_port[instance][measure] for instance in instances]
            row.extend(values)
            row.append(round(sum(values) / len(values), 2))
        rows.append(row)
    rows.sort(key=lambda row: (-row[1], row[0]))
    header = ["bank", "bits", "enabled_bits", "clock", "gates", "enable"]
    for measure in ("enable_duty", "clocked_duty", "change_duty"):
        header.extend(f"{measure}_{instance}" for instance in instances)
        header.append(f"{measure}_mean")
    write_csv(os.path.join(arguments.out, "banks_psw_port.csv"), header, rows)
    port_rows = rows

    top_rows = [[bank["name"], bank["bits"], bank["enabled_bits"], bank["clock"], bank["gates"], bank["enable"],
                 bank["enable_duty"], bank["clocked_duty"], bank["change_duty"]]
                for bank in banks if not bank["instance"]]
    if not top_rows:
        fail("the top holds no register bank of its own")
    top_rows.sort(key=lambda row: (-row[1], row[0]))
    write_csv(os.path.join(arguments.out, "banks_redbud_psw.csv"),
              ["bank", "bits", "enabled_bits", "clock", "gates", "enable", "enable_duty", "clocked_duty", "change_duty"],
              top_rows)

    bank_names = {bank["id"]: bank["name"] for bank in meta["banks"]}
    write_csv(os.path.join(arguments.out, "enables.csv"),
              ["bank", "part", "bits", "enable", "enable_net", "gates", "enable_duty", "clocked_duty", "change_duty"],
              [[bank_names[group["bank"]], group["part"], group["bits"], "yes" if group["enable"] else "no",
                " ".join(group["enable_nets"]), " ".join(group["gates"]),
                result["enable_duty"], result["clocked_duty"], result["change_duty"]]
               for group, result in zip(meta["groups"], groups)])

    # clock gates
    gate_rows = []
    for gate in meta["gates"]:
        reached = count("gate_edges", gate["id"])
        enabled = count("gate_enabled", gate["id"])
        total = edges[gate["domain"]]
        gate_rows.append([gate["instance"], gate["clock"], gate["bits"], reached, percent(enabled, total),
                          percent(enabled, reached) if reached else 0.0])
    write_csv(os.path.join(arguments.out, "gates.csv"),
              ["gate", "clock", "bits", "clk_edges", "enable_duty", "enable_duty_of_clk_edges"], gate_rows)

    # SRAMs
    sram_rows = []
    for sram in meta["srams"]:
        write_edges = count("sram_write_edges", sram["id"])
        read_edges = count("sram_read_edges", sram["id"])
        reads = count("sram_reads", sram["id"])
        unneeded = count("sram_unneeded", sram["id"])
        if unneeded > reads:
            fail(f"{sram['instance']}: {unneeded} unneeded reads of {reads}")
        sram_rows.append([
            sram["instance"], sram["macro"], sram["write_clock"], percent(count("sram_writes", sram["id"]), write_edges),
            sram["read_clock"], percent(reads, read_edges), percent(unneeded, read_edges),
            percent(count("sram_unused", sram["id"]), read_edges), percent(count("sram_repeated", sram["id"]), read_edges),
            reads, unneeded, " ".join(sram["gates"]), sram["rule"],
        ])
    write_csv(os.path.join(arguments.out, "srams.csv"),
              ["sram", "macro", "write_clock", "write_en_duty", "read_clock", "read_en_duty", "read_not_needed_duty",
               "data_unused_duty", "repeated_read_duty", "reads", "reads_not_needed", "gates", "not_needed_rule"],
              sram_rows)

    write_csv(os.path.join(arguments.out, "dropped.csv"), ["register", "bits", "part"],
              [[item["register"], item["bits"], item["part"]] for item in meta["dropped"]])

    unread = set(count.counters) - count.used
    if unread:
        fail(f"{len(unread)} counters printed that the tables do not use, such as {sorted(unread)[0]}")

    # totals, weighted by group so that a bank with several enables counts each part at its own duty
    def totals(selected):
        result = collections.Counter()
        for bank in selected:
            for index in bank["groups"]:
                group = meta["groups"][index]
                bits = group["bits"]
                result["bits"] += bits
                result["enabled"] += bits if group["enable"] else 0
                result["enable_weighted"] += bits * groups[index]["enable_duty"] / 100
                result["clocked_weighted"] += bits * groups[index]["clocked_duty"] / 100
                result["change_weighted"] += bits * groups[index]["change_duty"] / 100
            result["bank_enable_weighted"] += bank["bits"] * bank["enable_duty"] / 100
        return result

    lines = ["Register duty on the workload run (+test=workload +period_ns=8), counted after reset on every clock edge", ""]
    lines.append(f"{'level':<22}{'bits':>7}{'enable':>8}{'none':>7}{'x enable duty':>15}{'x bank duty':>13}"
                 f"{'x clocked':>11}{'x change duty':>15}")
    summary = {}
    for label, selected in [(instance, [bank for bank in banks if bank["instance"] == instance]) for instance in instances] + \
            [("redbud_psw own", [bank for bank in banks if not bank["instance"]]), ("whole design", banks)]:
        result = totals(selected)
        summary[label] = result
        lines.append(f"{label:<22}{result['bits']:>7}{result['enabled']:>8}{result['bits'] - result['enabled']:>7}"
                     f"{result['enable_weighted']:>15.0f}{result['bank_enable_weighted']:>13.0f}"
                     f"{result['clocked_weighted']:>11.0f}{result['change_weighted']:>15.0f}")
    mean = collections.Counter()
    for instance in instances:
        for key, value in summary[instance].items():
            mean[key] += value / len(instances)
    lines.insert(3 + len(instances), f"{'psw_port mean':<22}{mean['bits']:>7.0f}{mean['enabled']:>8.0f}"
                 f"{mean['bits'] - mean['enabled']:>7.0f}{mean['enable_weighted']:>15.0f}{mean['bank_enable_weighted']:>13.0f}"
                 f"{mean['clocked_weighted']:>11.0f}{mean['change_weighted']:>15.0f}")
    lines.append("")
    lines.append("x enable duty: bits times the duty of their own load enable (1 where a bit has none).")
    lines.append("x bank duty: the same with one enable per bank, active when any part of the bank loads.")
    lines.append("x clocked: bits times the share of edges that reach them through clock gates.")
    whole = summary["whole design"]
    lines.append(f"Whole design: {whole['enabled'] / whole['bits']:.1%} of bits have a load enable, and the enables "
                 f"are active on {whole['enable_weighted'] / whole['bits']:.1%} of bit-edges; bits change on "
                 f"{whole['change_weighted'] / whole['bits']:.1%} of bit-edges.")
    if gate_rows:
        gated = sum(group["bits"] for group in meta["groups"] if group["gates"])
        lines.append(f"Clock gates: {len(gate_rows)}, clocking {gated} bits.")
    else:
        lines.append("Clock gates: none in the RTL.")
    dropped = sum(item["bits"] for item in meta["dropped"])
    lines.append(f"Register bits that elaboration found constant or unloaded, not measured: {dropped} (dropped.csv).")
    lines.append("")
    lines.append(f"{'SRAM':<34}{'write_en':>9}{'read_en':>9}{'not needed':>12}")
    for row in sram_rows:
        lines.append(f"{row[0]:<34}{row[3]:>8.2f}%{row[5]:>8.2f}%{row[6]:>11.2f}%")
    lines.append("")
    lines.append(f"Tables in {arguments.out}: banks_psw_port.csv, banks_redbud_psw.csv, enables.csv, gates.csv, srams.csv, dropped.csv")
    if arguments.start:
        elapsed = time.time() - float(open(arguments.start).read())
        lines.append(f"Wall time of the measurement: {elapsed:.0f} s")
    text = "\n".join(lines) + "\n"
    open(os.path.join(arguments.out, "summary.txt"), "w").write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
