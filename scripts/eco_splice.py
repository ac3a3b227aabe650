#!/usr/bin/env python3
"""Incremental synthesis of the ECO: the patched copy's netlist for the units
whose RTL changed, the base's netlist for every other unit.

Usage: eco_splice.py BASE_RTL_DIR ECO_RTL_DIR BASE_NETLIST ECO_NETLIST OUT

Both netlists are Yosys's hierarchical 1_2_yosys.v, one module per unit
instance, named '\\RTLNAME$PATH' (or RTLNAME for the top). A module is taken
from ECO_NETLIST when its RTL module is defined in a file that differs
between the two RTL folders, and from BASE_NETLIST otherwise. Yosys maps the
same unit to another netlist when the rest of the design changes (its cell
names, which set the mapper's order, count across the whole design), so a
whole new synthesis differs from the base in units that the patch does not
touch, and equivalence must then prove those units again.
"""

import filecmp
import os
import re
import sys


def fail(message):
    print(f"eco_splice: {message}")
    sys.exit(1)


def modules(path):
    """Module name -> text with the attribute lines before it, in file order,
    and the file's first comment line."""
    order = []
    text = {}
    head = ""
    pending = []
    current = None
    lines = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if current is None:
                match = re.match(r"module\s+(\S+?)\s*\(", line)
                if match:
                    current = match.group(1)
                    lines = pending + [line]
                    pending = []
                elif number == 1 and line.startswith("/*"):
                    head = line
                elif not line.strip() or re.match(r"\(\*.*\*\)\s*$", line):
                    pending.append(line)
                else:
                    fail(f"{path}:{number}: text between modules: {line.strip()}")
            else:
                lines.append(line)
                if line.startswith("endmodule"):
                    if current in text:
                        fail(f"{path}: module {current} twice")
                    text[current] = "".join(lines)
                    order.append(current)
                    current = None
    if current is not None:
        fail(f"{path}: module {current} has no endmodule")
    if not order:
        fail(f"{path}: no module")
    return head, order, text


def rtl_name(module):
    name = module.lstrip("\\")
    return name.split("$", 1)[0]


def main():
    if len(sys.argv) != 6:
        fail("usage: eco_splice.py BASE_RTL_DIR ECO_RTL_DIR BASE_NETLIST ECO_NETLIST OUT")
    base_rtl, eco_rtl, base_netlist, eco_netlist, out = sys.argv[1:]

    base_files = sorted(f for f in os.listdir(base_rtl) if f.endswith((".sv", ".v", ".svh")))
    eco_files = sorted(f for f in os.listdir(eco_rtl) if f.endswith((".sv", ".v", ".svh")))
    if base_files != eco_files:
        fail(f"the RTL folders hold different files: {sorted(set(base_files) ^ set(eco_files))}")
    changed_files = [f for f in base_files
                     if not filecmp.cmp(os.path.join(base_rtl, f), os.path.join(eco_rtl, f), shallow=False)]
    if not changed_files:
        fail("no RTL file differs")
    changed = set()
    for name in changed_files:
        with open(os.path.join(eco_rtl, name)) as stream:
            source = stream.read()
        if name.endswith(".svh") or re.search(r"^\s*package\b", source, re.M):
            fail(f"{name} changed and is a package or header, which every unit may read")
        found = re.findall(r"^\s*module\s+(\w+)", source, re.M)
        if not found:
            fail(f"{name} changed and defines no module")
        changed.update(found)

    base_head, base_order, base_text = modules(base_netlist)
    _, eco_order, eco_text = modules(eco_netlist)
    if sorted(base_order) != sorted(eco_order):
        fail(f"the netlists hold different modules: {sorted(set(base_order) ^ set(eco_order))}")

    taken = []
    with open(out, "w") as stream:
        stream.write(base_head)
        for module in base_order:
            if rtl_name(module) in changed:
                stream.write(eco_text[module])
                taken.append(module)
            else:
                stream.write(base_text[module])
    if not taken:
        fail(f"no synthesized module comes from the changed RTL modules {sorted(changed)}")
    print(f"eco_splice: RTL files changed: {', '.join(changed_files)}")
    for module in taken:
        print(f"eco_splice: {module} from the patched synthesis")
    print(f"eco_splice: {len(base_order) - len(taken)} modules from the base's synthesis")


if __name__ == "__main__":
    main()
