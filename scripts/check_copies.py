#!/usr/bin/env python3
"""Fail when a synthesized netlist holds fewer flops of a kept register than the RTL.

Registers marked keep are the copies that the floorplan places apart (command, status and reset
stages, synchronizers, the store slices' valid bits). Each is counted in bits in the elaborated
RTL, before any optimization, and in flops in the netlist. A netlist flop is traced to its RTL
register by the wire it was named after, and must also come from the same source line.
"""
import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_")
ATTRIBUTE = re.compile(r'^\s*\(\*\s*(\w+)\s*=\s*(.*?)\s*\*\)\s*$')
CELL = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def fail(message):
    print(f"COPIES FAIL {message}")
    sys.exit(1)


def elaborate(top, rtlil, work):
    out = work / "rtl.json"
    script = (f"read_rtlil {rtlil}; hierarchy -top {top}; proc; flatten; "
              f"write_json {out}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not out.exists():
        fail(f"yosys could not elaborate {rtlil}:\n{result.stdout}{result.stderr}")
    return json.loads(out.read_text())["modules"][top]


def kept_registers(module):
    """Kept registers by (instance, source line), with their bits and every name of those bits."""
    bits = collections.Counter()
    owner = {}
    for name, cell in module["cells"].items():
        attributes = cell.get("attributes", {})
        if not cell["type"].startswith("$") or "dff" not in cell["type"]:
            continue
        keep = attributes.get("keep", "")
        if not keep or set(keep) <= {"0"}:
            continue
        if "$driver$" not in name:
            fail(f"cannot tell the register of RTL cell {name}")
        instance = name.split("$driver$")[0].replace("$flatten", "").replace("\\", "").rstrip(".")
        source = attributes.get("src")
        if not source:
            fail(f"RTL cell {name} has no source line")
        key = (instance, source)
        for bit in cell["connections"]["Q"]:
            owner[bit] = key
        bits[key] += len(cell["connections"]["Q"])
    names = {}
    for name, net in module["netnames"].items():
        offset = net.get("offset", 0)
        for index, bit in enumerate(net["bits"]):
            if bit in owner:
                position = offset + (len(net["bits"]) - 1 - index if net.get("upto") else index)
                names[(name, position)] = owner[bit]
                if len(net["bits"]) == 1:
                    names[(name, None)] = owner[bit]
    return bits, names


def netlist_flops(path):
    """Flop cells of a Yosys-written netlist, each with its name and source lines."""
    flops = []
    attributes = {}
    cells = 0
    for line in pathlib.Path(path).read_text().splitlines():
        match = ATTRIBUTE.match(line)
        if match:
            attributes[match.group(1)] = match.group(2).strip('"')
            continue
        match = CELL.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            cells += 1
            if FLOP_CELL.match(match.group(1)):
                name = match.group(2).lstrip("\\")
                name = re.sub(r"\$_\w+_$", "", name)
                sources = set(attributes.get("src", "").split("|")) - {""}
                flops.append((name, sources))
        if not line.strip().startswith("(*"):
            attributes = {}
    if cells == 0:
        fail(f"no cells read from {path}")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("rtlil", help="the design as read by synthesis, before optimization")
    parser.add_argument("netlist", help="the synthesized netlist")
    args = parser.parse_args()
    for path in (args.rtlil, args.netlist):
        if not pathlib.Path(path).is_file():
            fail(f"missing input {path}")

    with tempfile.TemporaryDirectory(dir="/tmp") as work:
        bits, names = kept_registers(elaborate(args.top, args.rtlil, pathlib.Path(work)))
    if not bits:
        fail(f"no register of {args.top} is marked keep")

    found = collections.Counter()
    sources = {source for _, source in bits}
    untraced = []
    for name, flop_sources in netlist_flops(args.netlist):
        if not flop_sources & sources:
            continue
        match = BIT.match(name)
        candidates = [(name, None)] + ([(match.group(1), int(match.group(2)))] if match else [])
        key = next((names[c] for c in candidates if c in names and names[c][1] in flop_sources), None)
        if key is None:
            untraced.append(name)
        else:
            found[key] += 1

    short = 0
    for instance, source in sorted(bits):
        key = (instance, source)
        state = "ok" if found[key] >= bits[key] else "SHORT"
        short += state == "SHORT"
        print(f"{state:5} {instance or args.top:40} {source:32} rtl {bits[key]:4} netlist {found[key]:4}")
    print(f"kept registers {len(bits)}, rtl bits {sum(bits.values())}, netlist flops {sum(found.values())}")
    if untraced:
        print("flops from kept source lines that match no kept register:")
        for name in untraced[:20]:
            print(f"  {name}")
        fail(f"{len(untraced)} flops of {args.netlist} could not be traced")
    if short:
        fail(f"{short} kept registers of {args.top} have fewer flops in {args.netlist} than in the RTL")
    print(f"COPIES PASS {args.top}: every kept register has all its bits")


if __name__ == "__main__":
    main()
