#!/usr/bin/env python3
"""Spare cell faults for the floorplan check's bad-input test"""

import argparse
import re
import sys

MISSING_CELL = "spare_port1_00_mux2_0"
MOVED_GROUP = "spare_port1_01"
REMOVED_GROUP = "spare_counters_00"
UNTIED_INPUT = ("spare_port0_00_nand2_0", "A")
LOW_TIED_INPUT = ("spare_port0_04_xor2_0", "B")
LOADED_OUTPUT = ("spare_port0_01_inv_0", "Y")
CLOCKED_FLOP = ("spare_port2_00_sdfxtp_0", "CLK")
RESIZED_FLOP = ("spare_port2_01_sdfrtp_1", "sky130_fd_sc_hd__sdfrtp_2")
CHAINED_FLOP = "spare_port3_00_sdfrtp_0"
LI1_WIRE_NET = "spare_port0_02_tie_lo"
NO_MCON_NET = "spare_port0_03_tie_lo"

COMPONENT = re.compile(r"^(\s*- )(\S+) (\S+)( \+ \w+ \( )(-?\d+) (-?\d+)( \).*)$")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def group_of(name):
    return re.match(r"spare_[a-z0-9]+_[0-9]{2}", name).group(0)


def report(message):
    print(f"plant_spare_faults: {message}", flush=True)


def read_layout(path):
    components = {}
    nets = []
    section = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    components[match.group(2)] = (match.group(3), int(match.group(5)), int(match.group(6)))
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    nets.append(match.group(1))
    return components, nets


def route_segments(statement):
    """Split a net statement into its head and its routing segments."""
    text = statement.rstrip().rstrip(";").rstrip()
    start = text.find("+ ROUTED")
    if start < 0:
        return text, []
    segments = [segment.strip() for segment in re.split(r"\s+NEW\s+", text[start + len("+ ROUTED"):].strip())]
    return text[:start], segments


def join_segments(head, segments):
    if not segments:
        return head + " ;\n"
    return head + "+ ROUTED " + "\n      NEW ".join(segments) + " ;\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_in")
    parser.add_argument("chains_in")
    parser.add_argument("def_out")
    parser.add_argument("chains_out")
    parser.add_argument("expected", help="file for the FAIL lines that the check must print")
    args = parser.parse_args()

    # Find the cells to change
    report(f"reading {args.def_in}")
    components, net_names = read_layout(args.def_in)
    wanted = [MISSING_CELL, UNTIED_INPUT[0], LOW_TIED_INPUT[0], LOADED_OUTPUT[0], CLOCKED_FLOP[0], RESIZED_FLOP[0],
              CHAINED_FLOP]
    missing = [name for name in wanted if name not in components]
    removed = {name for name in components if name.startswith(REMOVED_GROUP + "_")}
    moved = {name for name in components if name.startswith(MOVED_GROUP + "_")}
    srams = [(x, y) for master, x, y in components.values() if "sram" in master]
    if missing or not removed or not moved or not srams:
        report(f"the layout lacks the cells to change ({', '.join(missing) or 'a group or the SRAMs'})")
        return 1
    other_net = next((name for name in net_names if not name.startswith("spare_")), None)
    if other_net is None:
        report("the layout has no net to move a spare pin onto")
        return 1
    removed.add(MISSING_CELL)

    # Shift one group so that its centre lands among the SRAMs
    target_x = (min(x for x, _ in srams) + max(x for x, _ in srams)) // 2
    target_y = (min(y for _, y in srams) + max(y for _, y in srams)) // 2
    centre_x = sum(components[name][1] for name in moved) // len(moved)
    centre_y = sum(components[name][2] for name in moved) // len(moved)
    shift_x = target_x - centre_x
    shift_y = target_y - centre_y

    expected = [
        f"FAIL  {UNTIED_INPUT[0]} {UNTIED_INPUT[1]} is on {group_of(UNTIED_INPUT[0])}_tie_lo",
        f"FAIL  {LOW_TIED_INPUT[0]} {LOW_TIED_INPUT[1]} is on {group_of(LOW_TIED_INPUT[0])}_tie_hi",
        f"FAIL  {LOADED_OUTPUT[0]} {LOADED_OUTPUT[1]} is left open",
        "FAIL  region counters numbers its spare groups",
        f"FAIL  group {group_of(MISSING_CELL)} holds the mix of 24 cells (no mux2_0)",
        f"FAIL  group {MOVED_GROUP} at (",
        f"FAIL  spare flop {RESIZED_FLOP[0]} is one of",
        "FAIL  chains hold every scan register once",
        f"FAIL  spare {CHAINED_FLOP} is in no scan chain",
    ]

    # Write the layout with the faults
    report(f"writing {args.def_out}")
    moved_pins = [UNTIED_INPUT, CLOCKED_FLOP]
    net_count_change = -2
    routed_faults = 0
    with open(args.def_in) as layout, open(args.def_out, "w") as out:
        section = None
        statement = []
        for line in layout:
            if line.startswith("COMPONENTS "):
                section = "components"
                line = f"COMPONENTS {len(components) - len(removed)} ;\n"
            elif line.startswith("NETS "):
                section = "nets"
                line = f"NETS {int(line.split()[1]) + net_count_change} ;\n"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match and match.group(2) in removed:
                    continue
                if match and match.group(2) in moved:
                    line = (f"{match.group(1)}{match.group(2)} {match.group(3)}{match.group(4)}"
                            f"{int(match.group(5)) + shift_x} {int(match.group(6)) + shift_y}{match.group(7)}\n")
                elif match and match.group(2) == RESIZED_FLOP[0]:
                    line = line.replace(match.group(3), RESIZED_FLOP[1], 1)
            elif section == "nets":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text = "".join(statement)
                statement = []
                name = re.match(r"\s*- (\S+)", text).group(1)
                if name in (REMOVED_GROUP + "_tie_lo", REMOVED_GROUP + "_tie_hi"):
                    continue
                text = PIN.sub(lambda pin: "" if pin.group(1) in removed or pin.groups() in moved_pins + [LOW_TIED_INPUT]
                               else pin.group(0), text)
                if name == group_of(LOW_TIED_INPUT[0]) + "_tie_lo":
                    pin = f"( {LOW_TIED_INPUT[0]} {LOW_TIED_INPUT[1]} )"
                    text = re.sub(r"^(\s*- \S+ )", lambda head: head.group(1) + pin + " ", text, count=1)
                if name == other_net:
                    pins = " ".join(f"( {instance} {pin} )" for instance, pin in moved_pins + [LOADED_OUTPUT])
                    text = re.sub(r"^(\s*- \S+ )", lambda head: head.group(1) + pins + " ", text, count=1)
                if name in (LI1_WIRE_NET, NO_MCON_NET):
                    head, segments = route_segments(text)
                    if segments and name == LI1_WIRE_NET:
                        x, y = re.search(r"\( (-?\d+) (-?\d+)", segments[0]).groups()
                        segments.append(f"li1 ( {x} {y} ) ( {int(x) + 460} * )")
                        expected.append(f"FAIL  {LI1_WIRE_NET} has no li1 wire")
                        routed_faults += 1
                    elif segments:
                        kept = [segment for segment in segments if not re.fullmatch(r"li1 \( \S+ \S+ \) \S+", segment)]
                        if len(kept) < len(segments):
                            segments = kept
                            expected.append(f"FAIL  {NO_MCON_NET} reaches")
                            routed_faults += 1
                    text = join_segments(head, segments)
                line = text
            out.write(line)
    report(f"removed group {REMOVED_GROUP} and cell {MISSING_CELL}")
    report(f"moved group {MOVED_GROUP} by ({shift_x / 1000:.1f}, {shift_y / 1000:.1f}) um among the SRAMs")
    report(f"moved {UNTIED_INPUT[0]} {UNTIED_INPUT[1]} and {CLOCKED_FLOP[0]} {CLOCKED_FLOP[1]} onto {other_net}, "
           f"and loaded {LOADED_OUTPUT[0]} {LOADED_OUTPUT[1]} there")
    report(f"moved {LOW_TIED_INPUT[0]} {LOW_TIED_INPUT[1]}, a pin on met1, onto {group_of(LOW_TIED_INPUT[0])}_tie_lo")
    report(f"made {RESIZED_FLOP[0]} a {RESIZED_FLOP[1]}")
    report(f"routing faults: {routed_faults} (an li1 wire, a tie net without its mcon vias)" if routed_faults
           else "no routing in the layout, so no routing fault")

    # List a spare flop in place of the last register of the first chain
    with open(args.chains_in) as chains:
        lines = chains.read().splitlines()
    for number, line in enumerate(lines):
        if line.strip() and not line.startswith("#"):
            fields = line.split()
            report(f"listed {CHAINED_FLOP} in chain {fields[0]} in place of {fields[-1]}")
            lines[number] = " ".join(fields[:-1] + [CHAINED_FLOP])
            break
    else:
        report(f"no chain in {args.chains_in}")
        return 1
    with open(args.chains_out, "w") as chains:
        chains.write("\n".join(lines) + "\n")

    with open(args.expected, "w") as out:
        out.write("\n".join(expected) + "\n")
    report(f"{len(expected)} FAIL lines expected, listed in {args.expected}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
