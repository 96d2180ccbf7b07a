#!/usr/bin/env python3
"""Checks that a changed layout differs from its base in metal only.

The specification's Metal-only changes section allows an ECO to add or
remove routing on mcon, met1 to met4 and their vias, and nothing else. Read
as DEF, that means that the changed layout keeps every component (name,
master, place, orientation and status), every pin, the die and the whole
supply routing (SPECIALNETS, which holds via4 and met5) of the base, and
that no signal wire lies on li1 and no signal reaches met5. The check prints a line per rule
and fails on any difference, on a DEF it cannot read, or on a section it
does not find.
"""

import argparse
import hashlib
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
FORBIDDEN_LAYERS = ("li1", "met5")


def read_def(path):
    """Returns the die line, a digest of PINS and SPECIALNETS, the components
    and the count of NETS wire segments on each forbidden layer."""
    die = None
    digests = {"PINS": hashlib.sha256(), "SPECIALNETS": hashlib.sha256()}
    components = {}
    forbidden = {layer: 0 for layer in FORBIDDEN_LAYERS}
    seen = set()
    section = None
    statement = []
    element_pattern = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(.*)")
    via_pattern = re.compile(r"\)\s+([A-Za-z_][\w\[\]]*)")
    with open(path, encoding="ascii", errors="strict") as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DIEAREA"):
                    die = stripped
                for name in SECTIONS:
                    if re.match(rf"^{name}\s+\d+\s*;", stripped):
                        section = name
                        seen.add(name)
                        break
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section in digests:
                digests[section].update(stripped.encode() + b"\n")
            elif section == "COMPONENTS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    fields = text.split()
                    if len(fields) < 3 or fields[0] != "-":
                        raise ValueError(f"{path}: cannot read component '{text[:80]}'")
                    components[fields[1]] = " ".join(fields[2:])
            elif section == "NETS":
                # An element is a wire (two points or a RECT) or a via at one
                # point; an mcon (L1M1) lands on li1 and is allowed
                element = element_pattern.search(stripped)
                if element is None:
                    continue
                layer, rest = element.group(1), element.group(2)
                wire = rest.count("(") >= 2 or "RECT" in rest
                vias = via_pattern.findall(rest)
                if layer == "li1" and wire:
                    forbidden["li1"] += 1
                if layer == "met5" or any(via.upper().startswith("M4M5") for via in vias):
                    forbidden["met5"] += 1
    missing = [name for name in SECTIONS if name not in seen]
    if missing or die is None:
        raise ValueError(f"{path}: no {', '.join(missing or ['DIEAREA'])}")
    if section is not None:
        raise ValueError(f"{path}: section {section} has no end")
    return die, {k: v.hexdigest() for k, v in digests.items()}, components, forbidden


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="DEF of the layout before the change")
    parser.add_argument("--changed", required=True, help="DEF of the layout after the change")
    args = parser.parse_args()
    try:
        base = read_def(args.base)
        changed = read_def(args.changed)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        print(f"check_metal_only: FAIL: {error}")
        return 1

    failures = 0

    def expect(condition, text):
        nonlocal failures
        print(f"{'PASS' if condition else 'FAIL'}  {text}")
        if not condition:
            failures += 1

    expect(base[0] == changed[0], f"the die is the base's ({changed[0]})")
    expect(base[1]["PINS"] == changed[1]["PINS"], "the pins are the base's")
    expect(base[1]["SPECIALNETS"] == changed[1]["SPECIALNETS"], "the supply routing, via4 and met5 included, is the base's")
    added = sorted(set(changed[2]) - set(base[2]))
    removed = sorted(set(base[2]) - set(changed[2]))
    differ = sorted(name for name in set(base[2]) & set(changed[2]) if base[2][name] != changed[2][name])
    expect(not added and not removed and not differ,
           f"every component keeps its master, place, orientation and status ({len(changed[2])} components; "
           f"{len(added)} added, {len(removed)} removed, {len(differ)} differ"
           + (f", first {(added + removed + differ)[0]}" if added or removed or differ else "") + ")")
    for layer in FORBIDDEN_LAYERS:
        what = "wire on li1" if layer == "li1" else "wire or via4 to met5"
        expect(changed[3][layer] == 0, f"no signal {what} ({changed[3][layer]} found, {base[3][layer]} in the base)")
    print(f"check_metal_only: {'PASS' if failures == 0 else 'FAIL'}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
