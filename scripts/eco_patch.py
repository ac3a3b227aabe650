#!/usr/bin/env python3
# Functional ECO patch: the patched RTL's synthesis against a routed database
#
# Run under `openroad -python`. Both databases are simulated with the same
# random values on every input port, register and macro output, so that nets
# that carry the same function carry the same value. A named net of the
# synthesis (a net of the RTL, such as read_accept) whose value differs from
# the layout's net of that name is rebuilt in place: the layout's net keeps its
# loads and gets the synthesized fan-in as its new driver. Then every register
# input, clock gate enable, macro input and output port that still differs is
# reconnected to a copy of its synthesized fan-in. A copy stops at a layout
# net known to carry the value it needs (a port, register or macro output, a
# net of an RTL name, or a buffered copy of one). The patch is written as Tcl for
# flow/eco_patch.tcl, which also removes the cells that lose every load.
#
# Environment: ECO_START (routed .odb), ECO_SYNTH (synthesis .odb),
# ECO_LIBERTY (Liberty files for the cells' functions), ECO_PATCH (Tcl to
# write), ECO_SUMMARY (text summary to write), ECO_PREFIX (new names),
# ECO_INSERTED_PORTS (output ports that scan insertion rewired).

import fnmatch
import gzip
import os
import random
import re
import sys

import odb

# Each value holds blocks of random bits whose density of ones differs (1/2,
# 1/4, 1/16, 1/64 and their complements), so that decodes of wide fields, which
# even random bits would almost never hit, are exercised too.
BLOCK = 1024
DENSITIES = [(1, False), (2, False), (4, False), (6, False), (2, True), (4, True), (6, True)]
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1
SEED = 20261223
AUTO_NAME = re.compile(r"(^|/)_\d+_$")


def fail(message):
    print(f"eco_patch: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty functions

def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced braces in a Liberty file")


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_ ()~&|^]", expression):
        fail(f"cannot read the Liberty function '{function}'")
    # a space between two operands is an AND in Liberty
    return re.sub(r"([A-Za-z0-9_)])\s+(?=[A-Za-z0-9_(~])", r"\1 & ", expression)


def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end() - 1)
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
                sequential.add(name)
                continue
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if re.search(r"\bdirection\s*:\s*output", pin_body) and function:
                    outputs[pin.group(1)] = python_expression(function.group(1))
            if outputs:
                functions[name] = outputs
    if not functions:
        fail("no cell function in the Liberty files")
    return functions, sequential


def compile_function(expression):
    if expression.strip() in ("0", "1"):
        value = MASK if expression.strip() == "1" else 0
        return [], lambda values: value
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)))
    body = eval(compile(f"lambda {', '.join(names)}: ({expression}) & {MASK}", "<liberty>", "eval"))
    return names, lambda values: body(*values)


def is_buffer(expression):
    return re.fullmatch(r"\(?\s*A\s*\)?", expression or "") is not None


# Designs

def boundary_value(key):
    generator = random.Random(f"{SEED}:{key}")
    value = 0
    block_mask = (1 << BLOCK) - 1
    for index, (words, complement) in enumerate(DENSITIES):
        bits = block_mask
        for word in range(words):
            bits &= generator.getrandbits(BLOCK)
        if complement:
            bits ^= block_mask
        value |= bits << (index * BLOCK)
    return value


class Design:
    def __init__(self, path, functions, sequential):
        self.db = odb.read_db(odb.dbDatabase.create(), path)
        if self.db is None:
            fail(f"cannot read {path}")
        self.block = self.db.getChip().getBlock()
        self.functions = functions
        self.kind = {}
        self.master = {}
        self.place = {}
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        self.clock_nets = set()
        self.ports = {}
        for net in self.block.getNets():
            if net.getSigType() == "CLOCK":
                self.clock_nets.add(net.getName())
        for bterm in self.block.getBTerms():
            net = bterm.getNet()
            if net is None:
                continue
            self.ports[bterm.getName()] = (bterm.getIoType(), net.getName())
            box = bterm.getBBox()
            if bterm.getIoType() == "INPUT":
                self.driver[net.getName()] = ("port", bterm.getName(), None)
                self.place[("port", bterm.getName())] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
            else:
                self.loads.setdefault(net.getName(), []).append(("port", bterm.getName(), None))
                self.place[("port", bterm.getName())] = ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
        for inst in self.block.getInsts():
            name = inst.getName()
            master = inst.getMaster()
            kind = self.cell_kind(master, sequential)
            self.kind[name] = kind
            if kind == "physical":
                continue
            self.master[name] = master.getName()
            self.place[("cell", name)] = inst.getLocation()
            self.inputs[name] = []
            self.outputs[name] = []
            for iterm in inst.getITerms():
                net = iterm.getNet()
                mterm = iterm.getMTerm()
                pin = mterm.getName()
                if net is None:
                    continue
                if iterm.isOutputSignal():
                    self.driver[net.getName()] = ("cell", name, pin)
                    self.outputs[name].append((pin, net.getName()))
                elif iterm.isInputSignal():
                    self.loads.setdefault(net.getName(), []).append(("cell", name, pin))
                    self.inputs[name].append((pin, net.getName(), mterm.getSigType() == "CLOCK"))
        self.order = self.logic_order()

    def cell_kind(self, master, sequential):
        name = master.getName()
        if master.isBlock():
            return "macro"
        if name in self.functions and not master.isSequential() and name not in sequential:
            return "logic"
        if master.isSequential() or name in sequential:
            return "register"
        if any(term.getSigType() == "SIGNAL" for term in master.getMTerms()):
            return "other"
        return "physical"

    def logic_order(self):
        # logic cells in an order in which every input is known first
        missing = {}
        waiting = {}
        ready = []
        for name, kind in self.kind.items():
            if kind != "logic":
                continue
            count = 0
            for pin, net, clock in self.inputs[name]:
                driver = self.driver.get(net)
                if driver is not None and driver[0] == "cell" and self.kind[driver[1]] == "logic":
                    count += 1
                    waiting.setdefault(net, []).append(name)
            missing[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for pin, net in self.outputs[name]:
                for load in waiting.get(net, []):
                    missing[load] -= 1
                    if missing[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in missing.items() if count > 0]
        if stuck:
            fail(f"{len(stuck)} logic cells of {self.block.getName()} lie on a loop, first {stuck[0]}")
        return order

    def simulate(self, rename=None, overrides=None):
        rename = rename or {}
        overrides = overrides or {}
        value = {}
        for port, (direction, net) in self.ports.items():
            if direction == "INPUT":
                value[net] = boundary_value(f"port:{port}")
        for name, kind in self.kind.items():
            if kind in ("logic", "physical"):
                continue
            for pin, net in self.outputs[name]:
                if kind == "register":
                    state = boundary_value(f"register:{rename.get(name, name)}")
                    value[net] = (state ^ MASK) if pin.startswith("QN") else state
                else:
                    value[net] = boundary_value(f"pin:{name}/{pin}")
        compiled = {}
        for name in self.order:
            master = self.master[name]
            pins = {pin: value.get(net, 0) for pin, net, clock in self.inputs[name]}
            for pin, net in self.outputs[name]:
                if net in overrides:
                    value[net] = overrides[net]
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(self.functions[master][pin])
                names, evaluate = compiled[key]
                value[net] = evaluate([pins.get(argument, 0) for argument in names])
        self.value = value
        return value

    def points(self, rename=None):
        # every input that a register, clock gate or macro samples, and every output port
        rename = rename or {}
        result = {}
        for name, kind in self.kind.items():
            if kind not in ("register", "macro", "other"):
                continue
            for pin, net, clock in self.inputs[name]:
                if clock or (kind == "register" and pin in ("SI", "SE")):
                    continue
                result[("pin", rename.get(name, name), pin)] = net
        for port, (direction, net) in self.ports.items():
            if direction != "INPUT":
                result[("port", port)] = net
        return result

    def chain_head(self, net):
        # the net in front of the buffers that only this net's path reads
        chain = [net]
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] != "cell" or self.kind[driver[1]] != "logic":
                break
            if not is_buffer(self.functions[self.master[driver[1]]].get(driver[2])):
                break
            source = self.inputs[driver[1]][0][1]
            if len(self.loads.get(source, [])) != 1:
                break
            net = source
            chain.append(net)
        return chain

    def fanout(self, nets):
        # every net that the given nets reach through logic
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "cell" and self.kind[load[1]] == "logic":
                    stack.extend(output for pin, output in self.outputs[load[1]])
        return seen


def main():
    functions, sequential = read_functions(os.environ["ECO_LIBERTY"].split())
    start = Design(os.environ["ECO_START"], functions, sequential)
    synth = Design(os.environ["ECO_SYNTH"], functions, sequential)
    prefix = os.environ.get("ECO_PREFIX", "eco")
    inserted = os.environ.get("ECO_INSERTED_PORTS", "").split()
    start.simulate()
    synth.simulate()

    # Registers that synthesis left unnamed are numbered anew in each run:
    # each is paired with the layout's register of the same input function.
    start_points = start.points()
    synth_points = synth.points()
    start_only = {}
    for key, net in start_points.items():
        if key[0] == "pin" and key[2] == "D" and synth.kind.get(key[1]) != "register":
            start_only.setdefault(start.value.get(net), []).append(key[1])
    rename = {}
    for key, net in synth_points.items():
        if key[0] == "pin" and key[2] == "D" and start.kind.get(key[1]) != "register":
            matches = start_only.get(synth.value.get(net), [])
            if len(matches) == 1:
                rename[key[1]] = matches[0]
    if rename:
        synth.simulate(rename)
        synth_points = synth.points(rename)

    # Named nets that differ are rebuilt in place, from the head of their
    # buffer chain. The earliest in the logic goes first, since rebuilding it
    # may correct the nets after it; scan nets are left to the scan check.
    scan_nets = {net for port, (direction, net) in list(start.ports.items()) + list(synth.ports.items())
                 if any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted)}
    named = sorted(net for net in synth.value if not AUTO_NAME.search(net) and net in start.value
                   and net not in scan_nets and net not in start.clock_nets
                   and start.driver.get(net, ("",))[0] == "cell")
    position = {name: index for index, name in enumerate(start.order)}
    overrides = {}
    rebuilt = {}
    while True:
        start.simulate(overrides=overrides)
        differing = [net for net in named if net not in rebuilt and start.value[net] != synth.value[net]]
        if not differing:
            break
        heads = {net: start.chain_head(net)[-1] for net in differing}
        first = min(differing, key=lambda net: (position.get(start.driver[heads[net]][1], -1), net))
        rebuilt[first] = heads[first]
        overrides[heads[first]] = synth.value[first]

    changed = []
    for key, synth_net in sorted(synth_points.items()):
        if key[0] == "port" and any(fnmatch.fnmatchcase(key[1], pattern) for pattern in inserted):
            continue
        if key not in start_points:
            if key[0] == "pin" and synth.kind.get(key[1]) in ("macro", "other"):
                fail(f"{' '.join(key[1:])} is in the synthesis only")
            continue
        if synth.value.get(synth_net, 0) != start.value.get(start_points[key], 0):
            changed.append(key)
    if not changed and not rebuilt:
        fail("no changed point: the synthesis and the layout carry the same functions")

    # Each changed pin is reconnected at the head of the buffers in front of
    # it, so that hold and port buffers stay. No copy may read a net behind a
    # reconnected pin or after a rebuilt net, or the patch would close a loop.
    targets = []
    behind = set()
    for key in changed:
        chain = start.chain_head(start_points[key])
        head = chain[-1]
        if len(chain) > 1:
            driver = start.driver[chain[-2]]
            target = (driver[1], start.inputs[driver[1]][0][0])
        elif key[0] == "pin":
            target = (key[1], key[2])
        else:
            fail(f"output port {key[1]} has no buffer in front of it to reconnect")
        behind.update(chain[:-1])
        targets.append((key, target, head))
    # A copy reads only nets that are known to carry their value: ports,
    # register and macro outputs, the layout's nets of an RTL name, the rebuilt
    # nets, and buffered copies of these. Equal values alone are not enough:
    # run x1 reused a net that differed from the one it stood for in one
    # vector of 7,168, and the equivalence check found it.
    excluded = behind | (start.fanout(rebuilt.values()) - set(rebuilt.values()))
    named_nets = set(named) | set(rebuilt.values())

    def trusted(net):
        seen = 0
        while seen < 64:
            if net in named_nets:
                return True
            driver = start.driver.get(net)
            if driver is None:
                return False
            if driver[0] == "port" or start.kind[driver[1]] in ("register", "macro", "other"):
                return True
            if not is_buffer(start.functions[start.master[driver[1]]].get(driver[2])):
                return False
            net = start.inputs[driver[1]][0][1]
            seen += 1
        return False

    by_value = {}
    for net, value in start.value.items():
        if value in (0, MASK) or net in excluded or net in start.clock_nets or net not in start.driver:
            continue
        if not trusted(net):
            continue
        by_value.setdefault(value, []).append(net)

    added = []
    memo = {}
    used_names = set()
    forbid = set()

    def distance(net, anchor):
        driver = start.driver[net]
        place = start.place[(driver[0], driver[1])]
        return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])

    def copy_net(synth_net, anchor, into=None):
        nonlocal forbid
        if into is None and synth_net in memo and memo[synth_net][1] not in forbid:
            return memo[synth_net]
        value = synth.value[synth_net]
        candidates = [net for net in by_value.get(value, []) if net not in forbid]
        if into is None and candidates:
            chosen = min(candidates, key=lambda net: (distance(net, anchor), net))
            memo[synth_net] = ("old", chosen)
            return memo[synth_net]
        driver = synth.driver.get(synth_net)
        if driver is None or driver[0] != "cell" or synth.kind[driver[1]] != "logic":
            fail(f"net {synth_net} of the synthesis has no match in the layout and is not driven by logic ({driver})")
        path, _, leaf = driver[1].rpartition("/")
        leaf = re.sub(r"[^A-Za-z0-9]+", "_", leaf).strip("_")
        name = f"{path}/{prefix}_{leaf}" if path else f"{prefix}_{leaf}"
        while name in used_names or start.block.findInst(name) is not None:
            name += "_1"
        used_names.add(name)
        result = ("old", into) if into is not None else ("new", f"{name}_{driver[2]}")
        if into is None:
            memo[synth_net] = result
        inputs = [(pin, copy_net(net, anchor)) for pin, net, clock in synth.inputs[driver[1]]]
        added.append({"name": name, "master": synth.master[driver[1]], "output": driver[2],
                      "net": result[1], "new_net": into is None, "inputs": inputs})
        return result

    rebuilds = []
    for net, head in sorted(rebuilt.items()):
        driver = start.driver[head]
        anchor = start.place[(driver[0], driver[1])]
        forbid = {head}
        copy_net(net, anchor, into=head)
        forbid = set()
        rebuilds.append((net, head, driver))
    reconnect = []
    for key, target, head in targets:
        anchor = start.place[("cell", target[0])]
        reconnect.append((key, target, head, copy_net(synth_points[key], anchor)))

    # each new cell starts at the centre of the cells and ports it connects
    # to; a tie cell, which has no input, at the centre of its loads
    places = {}
    by_net = {cell["net"]: cell for cell in added}
    readers = {}
    for cell in added:
        for pin, (origin, net) in cell["inputs"]:
            readers.setdefault(net, []).append(cell["name"])
    for attempt in range(3):
        for cell in added:
            if cell["name"] in places:
                continue
            points = []
            for pin, (origin, net) in cell["inputs"]:
                if origin == "old" and net not in by_net:
                    driver = start.driver[net]
                    points.append(start.place[(driver[0], driver[1])])
                elif by_net.get(net, {}).get("name") in places:
                    points.append(places[by_net[net]["name"]])
            if not cell["new_net"]:
                for load in start.loads.get(cell["net"], []):
                    points.append(start.place[(load[0], load[1])])
            for key, target, head, (origin, net) in reconnect:
                if net == cell["net"]:
                    points.append(start.place[("cell", target[0])])
            if attempt > 0 and not cell["inputs"]:
                points += [places[name] for name in readers.get(cell["net"], []) if name in places]
            if points:
                places[cell["name"]] = (sum(point[0] for point in points) // len(points),
                                        sum(point[1] for point in points) // len(points))
    for cell in added:
        if cell["name"] not in places:
            fail(f"new cell {cell['name']} connects to no placed cell")

    # Tcl for flow/eco_patch.tcl
    def braced(name):
        return "{" + name + "}"

    commands = ["# Generated by scripts/eco_patch.py from the patched RTL's synthesis, do not edit",
                "set eco_block [ord::get_db_block]",
                "set eco_db [ord::get_db]",
                "set eco_added {}",
                "set eco_touched {}",
                "set eco_freed {}",
                "",
                "# old drivers of the rebuilt nets"]
    for net, head, driver in rebuilds:
        commands.append(f"[[$eco_block findInst {braced(driver[1])}] findITerm {driver[2]}] disconnect")
        commands.append(f"lappend eco_freed {braced(driver[1])}")
    commands.append("")
    commands.append("# new cells")
    for cell in added:
        commands.append(f"set eco_inst [odb::dbInst_create $eco_block [$eco_db findMaster {cell['master']}] {braced(cell['name'])}]")
        commands.append("lappend eco_added $eco_inst")
        x, y = places[cell["name"]]
        commands.append(f"$eco_inst setLocation {x} {y}")
        commands.append("$eco_inst setPlacementStatus PLACED")
        if cell["new_net"]:
            commands.append(f"odb::dbNet_create $eco_block {braced(cell['net'])}")
        commands.append(f"[$eco_inst findITerm {cell['output']}] connect [$eco_block findNet {braced(cell['net'])}]")
        commands.append(f"lappend eco_touched {braced(cell['net'])}")
    commands.append("")
    commands.append("# inputs of the new cells")
    for cell in added:
        for pin, (origin, net) in cell["inputs"]:
            commands.append(f"[[$eco_block findInst {braced(cell['name'])}] findITerm {pin}] connect [$eco_block findNet {braced(net)}]")
            commands.append(f"lappend eco_touched {braced(net)}")
    commands.append("")
    commands.append("# reconnected pins")
    for key, (inst, pin), head, (origin, net) in reconnect:
        commands.append(f"set eco_iterm [[$eco_block findInst {braced(inst)}] findITerm {pin}]")
        commands.append("$eco_iterm disconnect")
        commands.append(f"$eco_iterm connect [$eco_block findNet {braced(net)}]")
        commands.append(f"lappend eco_touched {braced(net)} {braced(head)}")
        driver = start.driver.get(head)
        if driver is not None and driver[0] == "cell":
            commands.append(f"lappend eco_freed {braced(driver[1])}")
    with open(os.environ["ECO_PATCH"], "w") as stream:
        stream.write("\n".join(commands) + "\n")

    lines = [f"registers paired by function: {len(rename)}"]
    lines += [f"  {synth_name} = {start_name}" for synth_name, start_name in sorted(rename.items())]
    lines.append(f"nets rebuilt: {len(rebuilds)}")
    lines += [f"  {net}: driven at {head}, old driver {driver[1]}" for net, head, driver in rebuilds]
    lines.append(f"pins reconnected: {len(reconnect)}")
    lines += [f"  {' '.join(key[1:])}: {inst}/{pin} from {head} to {net} ({origin})" for key, (inst, pin), head, (origin, net) in reconnect]
    lines.append(f"cells added: {len(added)}")
    for cell in added:
        inputs = ", ".join(f"{pin}={net}" for pin, (origin, net) in cell["inputs"])
        lines.append(f"  {cell['name']} {cell['master']} at {places[cell['name']]} drives {cell['net']}: {inputs}")
    with open(os.environ["ECO_SUMMARY"], "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
