#!/usr/bin/env python3
"""Every name that a crossing entry of a sign-off configuration gives is a whole name or a
pattern with a fixed prefix, and each matches a port, a register or an instance pin of the
level's synthesized netlist."""
import argparse
import re
import sys
import tomllib


def netlist_names(path):
    """Ports, cells and instance pins of the netlist, with yosys's cell-type suffixes removed."""
    names = set()
    text = open(path).read()
    for match in re.finditer(r"^\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text, re.M):
        names.add(match.group(1).lstrip("\\"))
    for match in re.finditer(r"^\s*(\S+)\s+(\\\S+|\w+)\s*\(", text, re.M):
        instance = match.group(2).lstrip("\\")
        if match.group(1) in ("module", "assign"):
            continue
        names.add(re.sub(r"\$_\w+$", "", instance))
        body_end = text.find(");", match.end())
        for pin in re.findall(r"\.(\w+)\s*\(", text[match.end():body_end]):
            names.add(f"{instance}.{pin}")
    return names


def pattern_regex(pattern):
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + r"(\[\d+\])?$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()

    try:
        names = netlist_names(args.netlist)
    except OSError as error:
        print(f"CROSSING NAMES FAIL cannot read the netlist: {error}")
        return 1
    if not names:
        print(f"CROSSING NAMES FAIL no ports or cells in {args.netlist}")
        return 1

    failures = 0
    checked = 0
    for config in args.configs:
        try:
            with open(config, "rb") as handle:
                crossings = tomllib.load(handle).get("crossing", [])
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"CROSSING NAMES FAIL cannot read {config}: {error}")
            failures += 1
            continue
        if not crossings:
            print(f"CROSSING NAMES FAIL {config} has no crossing entries")
            failures += 1
        for index, entry in enumerate(crossings):
            for side in ("from", "to"):
                for pattern in entry.get(side, []):
                    checked += 1
                    where = f"{config} crossing {index + 1} {side} {pattern}"
                    # A generated name starts with an underscore or a dollar sign, so a pattern
                    # that can start with one admits registers of any clock.
                    if not re.match(r"[A-Za-z]", pattern):
                        print(f"CROSSING NAMES FAIL {where}: matches generated names")
                        failures += 1
                        continue
                    regex = pattern_regex(pattern)
                    if not any(regex.match(name) for name in names):
                        print(f"CROSSING NAMES FAIL {where}: matches nothing in {args.netlist}")
                        failures += 1
    if failures:
        return 1
    print(f"CROSSING NAMES PASS {checked} names in {len(args.configs)} configurations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
