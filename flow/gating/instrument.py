#!/usr/bin/env python3
"""Duty counters for every register bank, clock gate and SRAM of the elaborated design"""

import argparse
import collections
import json
import re
import sys

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe"}
GATE_CELL = "sg13g2_slgcp_1"
SRAM_PREFIX = "RM_IHPSG13_2P_"
PORT_INSTANCE = re.compile(r"^(u_port\d+)\.")


def fail(message):
    print(f"gating: {message}", file=sys.stderr)
    sys.exit(1)


def parameter(cell, name, default=None):
    value = cell["parameters"].get(name)
    if value is None:
        return default
    return int(value, 2)


class Design:
    def __init__(self, path, top):
        self.json = json.load(open(path))
        if top not in self.json["modules"]:
            fail(f"{path} has no module {top}")
        self.module = self.json["modules"][top]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.netnames = self.module["netnames"]

        # bit number to the names that carry it
        self.public = collections.defaultdict(list)
        self.register = {}
        for name, net in self.netnames.items():
            if net.get("hide_name", 0):
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.public[bit].append((name, index))
                    if "gating_register" in net["attributes"]:
                        if bit in self.register:
                            fail(f"bit {bit} belongs to registers {self.register[bit][0]} and {name}")
                        self.register[bit] = (name, index)

        self.driver = {}
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin)

        self.port_bit = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int) and port["direction"] == "input":
                    self.port_bit[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        self.scan_mode = self.ports.get("scan_mode", {}).get("bits", [None])[0]
        self.trace_memo = {}

    def net(self, name):
        if name not in self.netnames:
            return None
        return self.netnames[name]["bits"]

    def bit_label(self, bit):
        if bit in self.port_bit:
            return self.port_bit[bit]
        names = sorted(self.public.get(bit, []), key=lambda item: (item[0].count("."), len(item[0])))
        if not names:
            return f"net{bit}"
        name, index = names[0]
        width = len(self.netnames[name]["bits"])
        return name if width == 1 else f"{name}[{index}]"

    def trace_clock(self, bit):
        """Functional root of a clock net: (root bit, rising, gate cells from the root down)"""
        if bit in self.trace_memo:
            return self.trace_memo[bit]
        start = bit
        rising = True
        gates = []
        for _ in range(64):
            if not isinstance(bit, int):
                fail(f"clock net {self.bit_label(start)} is tied to {bit}")
            if bit in self.port_bit:
                break
            if bit not in self.driver:
                fail(f"clock net {self.bit_label(start)} has no driver")
            name, pin = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind == GATE_CELL:
                gates.insert(0, name)
                bit = cell["connections"]["CLK"][0]
            elif kind in ("$buf", "$pos"):
                bit = cell["connections"]["A"][0]
            elif kind == "$not":
                rising = not rising
                bit = cell["connections"]["A"][0]
            elif kind == "$mux" and cell["connections"]["S"] == [self.scan_mode]:
                # scan_mode is low in function, which selects input A
                bit = cell["connections"]["A"][0]
            else:
                fail(f"clock net {self.bit_label(start)} passes through {kind} {name}, which the trace does not follow")
        else:
            fail(f"clock net {self.bit_label(start)} does not reach an input")
        result = (bit, rising, tuple(gates))
        self.trace_memo[start] = result
        return result


def bit_ranges(indices):
    indices = sorted(indices)
    ranges = []
    first = previous = indices[0]
    for index in indices[1:]:
        if index != previous + 1:
            ranges.append((first, previous))
            first = index
        previous = index
    ranges.append((first, previous))
    return ",".join(f"{high}:{low}" if high != low else f"{low}" for low, high in ranges)


def both(first, second):
    return first if first == second else f"{first} & {second}"


def analyse(design, reset_name, expected_srams):
    aliases = {}

    def alias(bits):
        key = tuple(bits)
        if key not in aliases:
            aliases[key] = f"gating_net_{len(aliases)}"
        return aliases[key]

    if reset_name not in design.ports:
        fail(f"the top has no reset input {reset_name}")
    design_reset = (design.ports[reset_name]["bits"][0], 0)

    # flops into enable groups
    groups = {}
    unsupported = collections.Counter()
    for name, cell in design.cells.items():
        kind = cell["type"]
        if kind not in FLOPS:
            if "dff" in kind or "latch" in kind or kind.startswith("$_"):
                unsupported[kind] += 1
            continue
        connections = cell["connections"]
        root, rising, gates = design.trace_clock(connections["CLK"][0])
        if not parameter(cell, "CLK_POLARITY", 1):
            rising = not rising
        enable = None
        if "EN" in connections:
            enable = (connections["EN"][0], parameter(cell, "EN_POLARITY", 1))
        reset = design_reset
        if "ARST" in connections and isinstance(connections["ARST"][0], int):
            reset = (connections["ARST"][0], parameter(cell, "ARST_POLARITY", 1))
        elif "ALOAD" in connections and isinstance(connections["ALOAD"][0], int):
            reset = (connections["ALOAD"][0], parameter(cell, "ALOAD_POLARITY", 1))
        for bit in connections["Q"]:
            if bit not in design.register:
                fail(f"flop {name} drives bit {bit}, which no register name carries")
            register, index = design.register[bit]
            key = (register, root, rising, gates, enable, reset)
            group = groups.setdefault(key, {"bits": [], "indices": []})
            group["bits"].append(bit)
            group["indices"].append(index)
    if unsupported:
        fail("storage the counters do not handle: " + ", ".join(f"{count} {kind}" for kind, count in unsupported.items()))
    if not groups:
        fail("the design has no registers")

    # register bits that the optimisation removed as constant or unloaded
    flop_bits = set()
    for key, group in groups.items():
        flop_bits.update(group["bits"])
    dropped = []
    for name, net in design.netnames.items():
        if "gating_register" in net["attributes"] and not net.get("hide_name", 0):
            lost = [index for index, bit in enumerate(net["bits"]) if bit not in flop_bits]
            if lost:
                dropped.append({"register": name, "bits": len(lost), "part": bit_ranges(lost)})

    domains = {}

    def domain(root, rising, reset):
        key = (root, rising, reset)
        if key not in domains:
            domains[key] = {
                "id": len(domains),
                "clock": alias([root]),
                "rising": rising,
                "live": f"({alias([reset[0]])} == 1'b{1 - reset[1]})",
                "root": design.bit_label(root),
                "reset": design.bit_label(reset[0]),
            }
        return domains[key]["id"]

    gates = {}
    for name, cell in design.cells.items():
        if cell["type"] != GATE_CELL:
            continue
        connections = cell["connections"]
        root, rising, upstream = design.trace_clock(connections["CLK"][0])
        gates[name] = {
            "id": len(gates),
            "instance": name[: -len(".u_cell")] if name.endswith(".u_cell") else name,
            "open": f"({alias(connections['GATE'])} | {alias(connections['SCE'])})",
            "enable": alias(connections["GATE"]),
            "upstream": list(upstream),
            "domain": domain(root, rising, design_reset),
            "clock": design.bit_label(root),
            "bits": 0,
        }

    for gate in gates.values():
        gate["upstream_ids"] = [gates[name]["id"] for name in gate.pop("upstream")]

    def chain_open(chain):
        if not chain:
            return None
        return " & ".join(gates[name]["open"] for name in chain)

    # groups into banks, one bank for each register name and clock
    banks = {}
    group_list = []
    for key in sorted(groups, key=lambda item: (item[0], min(groups[item]["indices"]))):
        register, root, rising, chain, enable, reset = key
        group = groups[key]
        bank_key = (register, root, rising)
        if bank_key not in banks:
            instance = PORT_INSTANCE.match(register)
            banks[bank_key] = {
                "id": len(banks),
                "name": register,
                "instance": instance.group(1) if instance else "",
                "local": register[len(instance.group(0)):] if instance else register,
                "clock": design.bit_label(root),
                "domain": domain(root, rising, reset),
                "groups": [],
                "gates": [],
            }
        bank = banks[bank_key]
        for name in chain:
            gates[name]["bits"] += len(group["bits"])
            if gates[name]["instance"] not in bank["gates"]:
                bank["gates"].append(gates[name]["instance"])
        enable_names = []
        if enable:
            enable_names = sorted({name for name, _ in design.public.get(enable[0], []) if not name.startswith("gating_")},
                                  key=lambda name: (name.count("."), len(name)))[:3]
        entry = {
            "id": len(group_list),
            "bank": bank["id"],
            "part": bit_ranges(group["indices"]),
            "bits": len(group["bits"]),
            "q": alias(group["bits"]),
            "enable": f"({alias([enable[0]])} == 1'b{enable[1]})" if enable else None,
            "enable_nets": enable_names,
            "clocked": chain_open(chain),
            "gates": [gates[name]["instance"] for name in chain],
            "domain": domain(root, rising, reset),
        }
        bank["groups"].append(entry["id"])
        group_list.append(entry)

    # SRAM read and write pins, with the rule for reads that are not needed
    srams = []
    for name in sorted(design.cells):
        cell = design.cells[name]
        if not cell["type"].startswith(SRAM_PREFIX):
            continue
        connections = cell["connections"]
        wrapper = name[: -len(".u_macro")] if name.endswith(".u_macro") else name
        parent = wrapper.rsplit(".", 1)[0]
        write_root, write_rising, write_gates = design.trace_clock(connections["A_CLK"][0])
        read_root, read_rising, read_gates = design.trace_clock(connections["B_CLK"][0])
        sram = {
            "id": len(srams),
            "instance": wrapper,
            "macro": cell["type"],
            "write_clock": design.bit_label(write_root),
            "read_clock": design.bit_label(read_root),
            "gates": [gates[gate]["instance"] for gate in write_gates + read_gates],
            "write_domain": domain(write_root, write_rising, design_reset),
            "read_domain": domain(read_root, read_rising, design_reset),
            "write_en": both(alias(connections["A_MEN"]), alias(connections["A_WEN"])),
            "read_en": both(alias(connections["B_MEN"]), alias(connections["B_REN"])),
            "read_addr": alias(connections["B_ADDR"]),
            "address_bits": len(connections["B_ADDR"]),
            "kind": "generic",
            "rule": "repeated read of the address just read, with no write between",
        }

        def signal(net):
            bits = design.net(net)
            if bits is None:
                fail(f"{wrapper}: the rule for unneeded reads needs {net}, which the netlist lacks")
            return alias(bits)

        if wrapper.endswith(".u_header_sram"):
            reader = parent + ".u_ingress_read."
            sram["kind"] = "header"
            sram["unused"] = (f"({signal(reader + 'tag_a_valid')} && {signal(reader + 'tag_a_word')} == 2'd3 && "
                              f"!{signal(reader + 'head_four_dw')}[{signal(reader + 'tag_a_queue')}])")
            sram["rule"] = ("prefetch read of header word 3 of a queue head whose DW0 says 3-DW header "
                            "(the word is replaced by zero), or a repeated read of the address just read with no write between")
        elif wrapper.endswith(".u_payload_sram"):
            reader = parent + ".u_ingress_read."
            sram["kind"] = "payload"
            sram["unused"] = f"!({signal(reader + 's1_valid')} && {signal(reader + 's1_kind')} == 2'd1)"
            sram["rule"] = ("read that is not a payload word of the stream in the address stage, "
                            "or a repeated read of the address just read with no write between")
        elif wrapper.endswith(".u_replay_buffer"):
            framer = parent + ".u_tx_framer."
            sram["kind"] = "replay"
            sram["advance"] = signal(framer + "advance")
            sram["inactive"] = signal(framer + "link_inactive")
            sram["word_kind_next"] = signal(framer + "word_kind_next")
            sram["rule"] = ("read of a slot that becomes the LCRC or END word of its TLP (read before the length was decoded), "
                            "or lost when the link went inactive, or a repeated read of the address just read with no write between")
        srams.append(sram)
    if expected_srams is not None and len(srams) != expected_srams:
        fail(f"{len(srams)} SRAMs found, {expected_srams} expected")

    return {
        "aliases": {name: list(bits) for bits, name in aliases.items()},
        "domains": sorted(domains.values(), key=lambda item: item["id"]),
        "banks": sorted(banks.values(), key=lambda item: item["id"]),
        "groups": group_list,
        "gates": sorted(gates.values(), key=lambda item: item["id"]),
        "srams": srams,
        "dropped": dropped,
    }


def counters(meta):
    """Verilog for the counters and the final block that prints them"""
    declare = []
    blocks = []
    prints = []

    def counter(name, kind, ident):
        declare.append(f"  integer {name} = 0;")
        prints.append(f'    $display("GATING {kind} {ident} %0d", {name});')

    groups = meta["groups"]
    by_domain = collections.defaultdict(list)
    for bank in meta["banks"]:
        by_domain[bank["domain"]].append(("bank", bank))
    for gate in meta["gates"]:
        by_domain[gate["domain"]].append(("gate", gate))
    for sram in meta["srams"]:
        by_domain[sram["write_domain"]].append(("write", sram))
        by_domain[sram["read_domain"]].append(("read", sram))
    # groups count in their own reset domain, which may differ from their bank's
    for group in groups:
        by_domain[group["domain"]].append(("group", group))

    # written in one clock domain and read in the other
    for sram in meta["srams"]:
        declare.append(f"  integer gating_sram_all_writes_{sram['id']} = 0;")

    for domain in meta["domains"]:
        ident = domain["id"]
        live = f"gating_live_{ident}"
        edge, other = ("posedge", "negedge") if domain["rising"] else ("negedge", "posedge")
        counter(f"gating_edges_{ident}", "edges", ident)
        counter(f"gating_misaligned_{ident}", "misaligned", ident)
        declare.append(f"  reg {live} = 1'b0;")
        count = [f"    {live} <= {domain['live']};", f"    if ({domain['live']}) begin",
                 f"      gating_edges_{ident} <= gating_edges_{ident} + 1;"]
        change = []
        for kind, item in by_domain[ident]:
            if kind == "group":
                group = item
                number = group["id"]
                if group["enable"]:
                    counter(f"gating_group_enabled_{number}", "group_enabled", number)
                    count.append(f"      if ({group['enable']}) gating_group_enabled_{number} <= gating_group_enabled_{number} + 1;")
                    # A bit that changes after an edge without its enable shows that the
                    # counters sample on the wrong side of the flops' update
                    declare.append(f"  reg gating_enable_seen_{number} = 1'b0;")
                    count.insert(0, f"    gating_enable_seen_{number} <= {group['enable']};")
                    change.append(f"    if ({live} && !gating_enable_seen_{number} && {group['q']} != gating_previous_{number}) "
                                  f"gating_misaligned_{ident} <= gating_misaligned_{ident} + 1;")
                if group["clocked"]:
                    counter(f"gating_group_clocked_{number}", "group_clocked", number)
                    count.append(f"      if ({group['clocked']}) gating_group_clocked_{number} <= gating_group_clocked_{number} + 1;")
                # Changes are sampled on the opposite edge, after the flops have loaded
                counter(f"gating_group_changed_{number}", "group_changed", number)
                declare.append(f"  reg [{group['bits'] - 1}:0] gating_previous_{number};")
                change.append(f"    if ({live} && {group['q']} != gating_previous_{number}) "
                              f"gating_group_changed_{number} <= gating_group_changed_{number} + 1;")
                change.append(f"    gating_previous_{number} <= {group['q']};")
            elif kind == "bank":
                bank = item
                number = bank["id"]
                members = [groups[index] for index in bank["groups"]]
                if all(member["enable"] for member in members):
                    counter(f"gating_bank_enabled_{number}", "bank_enabled", number)
                    condition = " || ".join(member["enable"] for member in members)
                    count.append(f"      if ({condition}) gating_bank_enabled_{number} <= gating_bank_enabled_{number} + 1;")
                if all(member["clocked"] for member in members):
                    counter(f"gating_bank_clocked_{number}", "bank_clocked", number)
                    condition = " || ".join(f"({member['clocked']})" for member in members)
                    count.append(f"      if ({condition}) gating_bank_clocked_{number} <= gating_bank_clocked_{number} + 1;")
                counter(f"gating_bank_changed_{number}", "bank_changed", number)
                condition = " || ".join(f"{member['q']} != gating_previous_{member['id']}" for member in members)
                change.append(f"    if ({live} && ({condition})) "
                              f"gating_bank_changed_{number} <= gating_bank_changed_{number} + 1;")
            elif kind == "gate":
                gate = item
                number = gate["id"]
                upstream = [meta["gates"][index]["open"] for index in gate["upstream_ids"]]
                reach = " & ".join(upstream) if upstream else "1'b1"
                counter(f"gating_gate_edges_{number}", "gate_edges", number)
                counter(f"gating_gate_enabled_{number}", "gate_enabled", number)
                count.append(f"      if ({reach}) gating_gate_edges_{number} <= gating_gate_edges_{number} + 1;")
                count.append(f"      if (({reach}) && {gate['enable']}) gating_gate_enabled_{number} <= gating_gate_enabled_{number} + 1;")
            elif kind == "write":
                sram = item
                number = sram["id"]
                counter(f"gating_sram_write_edges_{number}", "sram_write_edges", number)
                counter(f"gating_sram_writes_{number}", "sram_writes", number)
                count.insert(0, f"    if ({sram['write_en']}) gating_sram_all_writes_{number} <= gating_sram_all_writes_{number} + 1;")
                count.append(f"      gating_sram_write_edges_{number} <= gating_sram_write_edges_{number} + 1;")
                count.append(f"      if ({sram['write_en']}) gating_sram_writes_{number} <= gating_sram_writes_{number} + 1;")
            elif kind == "read":
                sram = item
                number = sram["id"]
                for name in ("read_edges", "reads", "unneeded", "unused", "repeated"):
                    counter(f"gating_sram_{name}_{number}", f"sram_{name}", number)
                declare.append(f"  reg [{sram['address_bits'] - 1}:0] gating_sram_last_address_{number};")
                declare.append(f"  integer gating_sram_last_writes_{number} = -1;")
                declare.append(f"  wire gating_sram_repeat_{number} = ({sram['read_en']}) && {sram['read_addr']} == gating_sram_last_address_{number}"
                               f" && gating_sram_all_writes_{number} == gating_sram_last_writes_{number};")
                count.insert(0, f"    if ({sram['read_en']}) begin\n"
                                f"      gating_sram_last_address_{number} <= {sram['read_addr']};\n"
                                f"      gating_sram_last_writes_{number} <= gating_sram_all_writes_{number};\n"
                                f"    end")
                count.append(f"      gating_sram_read_edges_{number} <= gating_sram_read_edges_{number} + 1;")
                count.append(f"      if ({sram['read_en']}) gating_sram_reads_{number} <= gating_sram_reads_{number} + 1;")
                count.append(f"      if (gating_sram_repeat_{number}) gating_sram_repeated_{number} <= gating_sram_repeated_{number} + 1;")
                if sram["kind"] in ("header", "payload"):
                    unused = f"({sram['read_en']}) && {sram['unused']}"
                    count.append(f"      if ({unused}) gating_sram_unused_{number} <= gating_sram_unused_{number} + 1;")
                    count.append(f"      if (({unused}) || gating_sram_repeat_{number}) gating_sram_unneeded_{number} <= gating_sram_unneeded_{number} + 1;")
                elif sram["kind"] == "replay":
                    # A read is judged when its slot leaves the memory stage, or dropped when the link goes inactive
                    advance = f"({sram['advance']} && !{sram['inactive']})"
                    lcrc_or_end = f"({sram['word_kind_next']} == 3'd5 || {sram['word_kind_next']} == 3'd6)"
                    declare.append(f"  reg gating_sram_pending_{number} = 1'b0;")
                    declare.append(f"  reg gating_sram_pending_repeat_{number} = 1'b0;")
                    count.insert(0, f"    if ({sram['inactive']}) gating_sram_pending_{number} <= 1'b0;\n"
                                    f"    else if ({sram['advance']}) begin\n"
                                    f"      gating_sram_pending_{number} <= {sram['read_en']};\n"
                                    f"      gating_sram_pending_repeat_{number} <= gating_sram_repeat_{number};\n"
                                    f"    end")
                    pending = f"gating_sram_pending_{number}"
                    count.append(f"      if ({pending} && (({advance} && {lcrc_or_end}) || {sram['inactive']})) "
                                 f"gating_sram_unused_{number} <= gating_sram_unused_{number} + 1;")
                    count.append(f"      if ({pending} && (({advance} && ({lcrc_or_end} || gating_sram_pending_repeat_{number})) || {sram['inactive']})) "
                                 f"gating_sram_unneeded_{number} <= gating_sram_unneeded_{number} + 1;")
                else:
                    count.append(f"      if (gating_sram_repeat_{number}) gating_sram_unneeded_{number} <= gating_sram_unneeded_{number} + 1;")
        count.append("    end")
        blocks.append(f"  always @({edge} {domain['clock']}) begin")
        blocks.extend(count)
        blocks.append("  end")
        if change:
            blocks.append(f"  always @({other} {domain['clock']}) begin")
            blocks.extend(change)
            blocks.append("  end")

    lines = ["", "  // Duty counters"]
    lines.extend(declare)
    lines.append("")
    lines.extend(blocks)
    lines.append("")
    lines.append("  final begin")
    lines.extend(prints)
    lines.append(f'    $display("GATING end {len(prints)}");')
    lines.append("  end")
    lines.append("")
    return "\n".join(lines) + "\n", len(prints)


def command_analyse(arguments):
    design = Design(arguments.registers, arguments.top)
    meta = analyse(design, arguments.reset, arguments.srams)

    # the counters' nets get public names, which the netlist keeps
    for name, bits in meta["aliases"].items():
        design.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    json.dump(design.json, open(arguments.named, "w"))

    del meta["aliases"]
    meta["top"] = arguments.top
    json.dump(meta, open(arguments.meta, "w"), indent=1)
    print(f"gating: {len(meta['banks'])} banks in {len(meta['groups'])} enable groups, "
          f"{sum(group['bits'] for group in meta['groups'])} bits, {len(meta['gates'])} clock gates, "
          f"{len(meta['srams'])} SRAMs, {len(meta['domains'])} clock and reset domains")


def command_insert(arguments):
    meta = json.load(open(arguments.meta))
    text, count = counters(meta)
    netlist = open(arguments.netlist).read()
    header = re.search(rf"^module {re.escape(meta['top'])}\(", netlist, re.M)
    if not header:
        fail(f"{arguments.netlist} has no module {meta['top']}")
    end = netlist.find("\nendmodule", header.end())
    if end < 0:
        fail(f"{arguments.netlist}: module {meta['top']} has no end")
    with open(arguments.output, "w") as output:
        output.write(netlist[:end + 1] + text + netlist[end + 1:])
    print(f"gating: {count} counters in {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("analyse")
    step.add_argument("--registers", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--reset", required=True, help="the design's active-low reset input")
    step.add_argument("--srams", type=int, help="number of SRAMs the design must have")
    step.add_argument("--named", required=True)
    step.add_argument("--meta", required=True)
    step.set_defaults(run=command_analyse)
    step = commands.add_parser("insert")
    step.add_argument("--meta", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--output", required=True)
    step.set_defaults(run=command_insert)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
