#!/usr/bin/env python3
"""Bad case for the scan shift check: one flop of a chain is bypassed."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
# Buffers and delay cells that hold repair puts between a flop and the next SI
BUFFER = re.compile(r"^\s*((?:BUF|HB)\w*_ASAP7_75t_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)


def fail(message):
    print(f"scan_broken_chain: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--link", type=int, required=True, help="position of the flop whose SI is moved")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    first = None
    for line in Path(args.report).read_text().splitlines():
        words = line.split()
        if len(words) >= 7 and words[0] == str(args.chain) and words[5] == "->":
            first = plain(words[4])
    if first is None:
        fail(f"chain {args.chain} is not in {args.report}")

    text = Path(args.netlist).read_text()
    flops = {}
    by_scan_input = {}
    for match in SCAN_FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        name = plain(match.group(2))
        flops[name] = (match, pins)
        by_scan_input.setdefault(pins.get("SI"), []).append(name)
    if first not in flops:
        fail(f"first flop {first} of chain {args.chain} is not in the netlist")
    buffer_output = {}
    for match in BUFFER.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        if "A" in pins and "Y" in pins:
            buffer_output.setdefault(pins["A"], []).append(pins["Y"])

    # Walk QN to SI along the chain, through the buffers on the way
    path = [first]
    while len(path) <= args.link:
        nets = [flops[path[-1]][1].get("QN")]
        loads = []
        for _ in range(64):
            loads = [name for net in nets for name in by_scan_input.get(net, [])]
            if loads:
                break
            nets = [out for net in nets for out in buffer_output.get(net, [])]
        if len(loads) != 1:
            fail(f"{path[-1]} drives {len(loads)} scan inputs")
        path.append(loads[0])

    # The flop at the link takes the scan input of the flop before it, which
    # shortens the chain by one flop and flips its polarity
    previous, target = path[-2], path[-1]
    match, pins = flops[target]
    new_input = flops[previous][1]["SI"]
    block = match.group(0)
    changed = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _: f".SI({new_input} )", block)
    if changed == block:
        fail(f"cannot move the scan input of {target}")
    Path(args.out).write_text(text[:match.start()] + changed + text[match.end():])
    print(f"scan_broken_chain: chain {args.chain} flop {args.link} ({target}) now takes the scan input "
          f"of {previous}, so the chain skips a flop")


if __name__ == "__main__":
    main()
