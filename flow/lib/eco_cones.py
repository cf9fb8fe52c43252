#!/usr/bin/env python3
"""Functional ECO patch: the changed registers' fan-in cones of a new netlist, as Tcl for the router.

Both netlists come from one synthesis script, so registers keep their names. Synthesis maps the
whole top again, so cones that did not change still differ in structure; the changed registers
are therefore named by the caller, from the always blocks that the RTL patch touches, and the
equivalence check of the result shows that the list is complete. Each named register's whole cone,
from its D pin back to registers, macros, clock gates, pads and ports, is written out for
copying into the routed database.
"""

import argparse
import fnmatch
import re
import sys

# Cells that end a cone: registers, clock gates, pads and macros.
BOUNDARY = re.compile(r"^(sg13g2_IOPad|sg13g2_dfrbp|sg13g2_sdf|sg13g2_dll|sg13g2_dlh|sg13g2_lgcp|sg13g2_slgcp|RM_|corr$)")
REGISTER = re.compile(r"^(sg13g2_dfrbp|sg13g2_sdf)")
OUTPUTS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "p2c"}
CONSTANTS = {"1'b0": "0", "1'b1": "1", "1'h0": "0", "1'h1": "1"}

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*);$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    ports = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            line = line.rstrip()
            if current is None:
                port = PORT.match(line)
                if port:
                    names = [name.strip() for name in port.group(5).split(",")]
                    for name in names:
                        if port.group(2):
                            high, low = int(port.group(3)), int(port.group(4))
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports.add(f"{name}[{bit}]")
                        else:
                            ports.add(name)
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (net_name(match.group(2)), match.group(1), {})
                continue
            if line.strip() == ");":
                cells[current[0]] = (current[1], current[2])
                current = None
                continue
            pin = PIN.match(line)
            if not pin:
                sys.exit(f"eco_cones: unparsed line in {path}: {line}")
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    current[2][f"{pin.group(1)}[{index}]"] = bit
            else:
                current[2][pin.group(1)] = net_name(value)
    # A net that no cell output drives, and that is no input port, is driven by the macro on it.
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS and master.startswith("sg13g2_"):
                drivers[net] = (name, pin)
    for name, (master, pins) in cells.items():
        if not master.startswith("sg13g2_"):
            for pin, net in pins.items():
                if net not in drivers and net not in ports and net not in CONSTANTS:
                    drivers[net] = (name, pin)
    return cells, ports, drivers


class Cones:
    def __init__(self, path):
        self.cells, self.ports, self.drivers = read_netlist(path)

    def leaf(self, net):
        if net in CONSTANTS:
            return ("const", CONSTANTS[net])
        driver = self.drivers.get(net)
        if driver is None:
            if net in self.ports:
                return ("port", net)
            sys.exit(f"eco_cones: net {net} has no driver")
        master = self.cells[driver[0]][0]
        if BOUNDARY.match(master):
            return ("pin", driver[0], driver[1])
        return None

    def gates(self, net, found):
        if self.leaf(net) or self.drivers[net][0] in found:
            return
        name = self.drivers[net][0]
        found.add(name)
        for pin, input_net in self.cells[name][1].items():
            if pin not in OUTPUTS:
                self.gates(input_net, found)


def registers(cones):
    return {name: pins for name, (master, pins) in cones.cells.items() if REGISTER.match(master)}


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--registers", nargs="+", required=True, help="patterns of the changed registers")
    args = parser.parse_args()

    sys.setrecursionlimit(100000)
    old = Cones(args.old)
    new = Cones(args.new)
    old_registers = registers(old)
    new_registers = registers(new)
    if set(old_registers) != set(new_registers):
        added = sorted(set(new_registers) - set(old_registers))
        removed = sorted(set(old_registers) - set(new_registers))
        sys.exit(f"eco_cones: registers differ, added {added[:5]}, removed {removed[:5]}")

    changed = []
    for pattern in args.registers:
        found = sorted(name for name in new_registers if fnmatch.fnmatchcase(name, pattern))
        if not found:
            sys.exit(f"eco_cones: no register matches {pattern}")
        changed += [name for name in found if name not in changed]

    gates = set()
    for name in changed:
        new.gates(new_registers[name]["D"], gates)

    # NETLIST EDIT
    # Each copied gate gets the prefix; a net between copied gates is new, and every other net
    # is named by the register, macro, port or constant that drives it.
    def endpoint(net):
        leaf = new.leaf(net)
        if leaf is None:
            return f"net {args.prefix}{net}"
        return " ".join(leaf)

    with open(args.tcl, "w") as tcl:
        tcl.write("# generated by flow/lib/eco_cones.py from the old and new synthesized netlists\n")
        tcl.write(f"set eco_changed {tcl_list(changed)}\n")
        tcl.write("set eco_gates {\n")
        for name in sorted(gates):
            master, pins = new.cells[name]
            connections = " ".join("{" + f"{pin} {{{endpoint(net)}}}" + "}" for pin, net in sorted(pins.items()))
            tcl.write(f"    {{{args.prefix}{name}}} {master} {{{connections}}}\n")
        tcl.write("}\n")
        tcl.write("set eco_registers {\n")
        for name in changed:
            tcl.write(f"    {{{name}}} {{{endpoint(new_registers[name]['D'])}}}\n")
        tcl.write("}\n")

    with open(args.report, "w") as report:
        report.write(f"registers compared {len(new_registers)}\n")
        report.write(f"registers changed {len(changed)}\n")
        report.write(f"gates copied {len(gates)}\n")
        for name in changed:
            report.write(f"changed {name}\n")
    print(f"eco_cones: {len(changed)} of {len(new_registers)} registers changed, {len(gates)} gates to copy")


if __name__ == "__main__":
    main()
