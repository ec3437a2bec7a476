#!/usr/bin/env python3
"""Writes a pair module for each gated module: the gated copy and its released copy
on shared inputs, with a compare function over every output and every register that
both copies assign."""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*,?\s*$")
KEYWORDS_BEFORE = ("begin", "else")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_text(path, name):
    text = strip_comments(Path(path).read_text())
    match = re.search(r"^module\s+%s\b" % re.escape(name), text, flags=re.M)
    if not match:
        sys.exit("COSIM FAIL: no module %s in %s" % (name, path))
    end = text.index("endmodule", match.start())
    return text[match.start():end]


def ports(text):
    header = text[:text.index(");")]
    found = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            found.append((match.group(1), " ".join(match.group(2).split()), match.group(3)))
        elif re.search(r"\b(input|output|inout)\b", line):
            sys.exit("COSIM FAIL: port declaration not understood: %s" % line.strip())
    return found


def parameters(text):
    header = text[:text.index(");")]
    return re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=\s*([^,\n)]+?)\s*(?:,|\n|\))", header)


def registers(text):
    """Names on the left of a non-blocking assignment at the start of a statement."""
    names = set()
    for match in re.finditer(r"<=", text):
        position = match.start() - 1
        while position >= 0 and text[position].isspace():
            position -= 1
        depth = 0
        while position >= 0 and (depth > 0 or text[position] == "]"):
            if text[position] == "]":
                depth += 1
            elif text[position] == "[":
                depth -= 1
            position -= 1
            if depth == 0:
                while position >= 0 and text[position].isspace():
                    position -= 1
        end = position + 1
        while position >= 0 and (text[position].isalnum() or text[position] == "_"):
            position -= 1
        name = text[position + 1:end]
        if not name or name[0].isdigit():
            continue
        before = text[:position + 1].rstrip()
        if not before or before[-1] in ";):" or before.endswith(KEYWORDS_BEFORE):
            names.add(name)
    return names


def pair_module(name, gated_path, released_path, report):
    gated = module_text(gated_path, name)
    released = module_text(released_path, name + "_released")
    gated_ports = ports(gated)
    released_ports = ports(released)
    shared_ports = [port for port in gated_ports if port[2] != "scan_en"]
    if shared_ports != released_ports:
        sys.exit("COSIM FAIL: %s has other ports than its released copy" % name)
    if not any(port[2] == "scan_en" for port in gated_ports):
        sys.exit("COSIM FAIL: %s has no scan_en" % name)

    outputs = [port[2] for port in shared_ports if port[0] == "output"]
    gated_registers = registers(gated)
    released_registers = registers(released)
    compared = sorted((gated_registers & released_registers) - set(outputs))
    alone = sorted((gated_registers ^ released_registers) - set(outputs))
    report.append("%s: %d outputs and %d registers compared, assigned in one copy only: %s"
                  % (name, len(outputs), len(compared), " ".join(alone) or "none"))

    settings = parameters(gated)
    if settings != parameters(released):
        sys.exit("COSIM FAIL: %s has other parameters than its released copy" % name)
    if settings:
        lines = ["module %s_pair #(" % name]
        lines.append(",\n".join("  parameter int %s = %s" % setting for setting in settings))
        lines.append(") (")
        passed = " #(%s)" % ", ".join(".%s (%s)" % (setting[0], setting[0]) for setting in settings)
    else:
        lines = ["module %s_pair (" % name]
        passed = ""
    declarations = []
    for direction, width, port in shared_ports:
        declarations.append("  %s logic %s%s" % (direction.ljust(6), (width + " ") if width else "", port))
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    lines.append("  localparam int COMPARED = %d;" % (len(outputs) + len(compared)))
    lines.append("")
    lines.append("  string           here;")
    lines.append("  int unsigned     mismatches = 0;")
    lines.append("  longint unsigned compares = 0;")
    for direction, width, port in shared_ports:
        if direction == "output":
            lines.append("  logic %s%s_gated;" % ((width + " ") if width else "", port))
    lines.append("")
    lines.append("  initial here = $sformatf(\"%m\");")
    lines.append("")

    connections = []
    for direction, width, port in gated_ports:
        if port == "scan_en":
            connections.append("    .scan_en (1'b0)")
        elif direction == "output":
            connections.append("    .%s (%s_gated)" % (port, port))
        else:
            connections.append("    .%s (%s)" % (port, port))
    lines.append("  %s%s u_gated (\n%s\n  );" % (name, passed, ",\n".join(connections)))
    lines.append("")
    connections = ["    .%s (%s)" % (port, port) for direction, width, port in shared_ports]
    lines.append("  %s_released%s u_released (\n%s\n  );" % (name, passed, ",\n".join(connections)))
    lines.append("")

    # The values are formatted only for the lines shown, because a wide register
    # that stays different would otherwise be turned to text in every cycle.
    lines.append("  function automatic logic shown();")
    lines.append("    mismatches++;")
    lines.append("    return mismatches <= 5;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic void compare(string clock, longint unsigned clock_cycle);")
    lines.append("    compares += COMPARED;")
    pairs = [(port, port + "_gated", port) for port in outputs]
    pairs += [(register, "u_gated." + register, "u_released." + register) for register in compared]
    for what, gated_value, released_value in pairs:
        lines.append("    if (%s !== %s && shown()) begin" % (gated_value, released_value))
        lines.append("      $display(\"MISMATCH %%s %s %%s cycle %%0d gated %%p released %%p\", here, clock, clock_cycle,"
                     % what)
        lines.append("               %s, %s);" % (gated_value, released_value))
        lines.append("    end")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gated", required=True, help="folder of the gated RTL")
    parser.add_argument("--released", required=True, help="folder of the released copies")
    parser.add_argument("--out", required=True)
    parser.add_argument("modules", nargs="+")
    arguments = parser.parse_args()

    report = []
    text = []
    for name in arguments.modules:
        text.append(pair_module(name, Path(arguments.gated) / (name + ".sv"),
                                Path(arguments.released) / (name + ".sv"), report))
    Path(arguments.out).write_text("\n".join(text))
    print("\n".join(report))


if __name__ == "__main__":
    main()
