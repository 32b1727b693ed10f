#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import LefError, lef_list, read_lef  # noqa: E402
from netlist import NetlistError, plain_name, read_netlist  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
CLOCK_PINS = ("CLK",)


class Failure(Exception):
    pass


class Design:
    def __init__(self, path, library):
        self.netlist = read_netlist(path)
        self.library = library
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, cell, pins in self.netlist.instances:
            name = plain_name(name)
            macro = library.macros.get(cell)
            if macro is None:
                raise Failure(f"{cell} of {name} is in no LEF")
            pins = {pin: plain_name(net) for pin, net in pins.items() if net is not None}
            self.cells[name] = (cell, pins)
            outputs = set(macro.signal_pins("OUTPUT"))
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.driver:
                        raise Failure(f"{net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = set(plain_name(bit) for bit in self.netlist.port_bits("input"))

    def sequential(self, name):
        cell = self.cells[name][0]
        return bool(SEQUENTIAL.match(cell)) or self.library.macros[cell].kind == "BLOCK"

    def register_clock(self, name):
        return ",".join(f"{pin}={self.clock_source(net)}" for pin, net in sorted(self.cells[name][1].items())
                        if pin in CLOCK_PINS)

    def driver_of_cell(self, name):
        return {net for pin, net in self.cells[name][1].items() if self.driver.get(net, (None,))[0] == name}

    # the clock gate or port that a clock net comes from, through buffers
    def clock_source(self, net):
        while net in self.driver:
            name, pin = self.driver[net]
            cell, pins = self.cells[name]
            if self.sequential(name) or not cell.startswith(("BUF", "CKBUF", "HB")):
                return f"{name}:{pin}"
            net = pins["A"]
        return f"port:{net}"

    # combinational cells behind a net, back to registers, macros and ports
    def cone(self, net, cells, leaves):
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                if current not in self.inputs:
                    raise Failure(f"{current} in a cone has no driver")
                leaves[current] = ("port", current, "")
                continue
            name, pin = driver
            if self.sequential(name):
                leaves[current] = ("register" if not self.library.macros[self.cells[name][0]].kind == "BLOCK"
                                   else "macro", name, pin)
                continue
            cells.add(name)
            outputs = self.library.macros[self.cells[name][0]].signal_pins("OUTPUT")
            for other_pin, other in self.cells[name][1].items():
                if other_pin not in outputs:
                    stack.append(other)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef_list")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("patch")
    arguments = parser.parse_args()
    try:
        library = read_lef(lef_list(arguments.lef_list))
        base = Design(arguments.base, library)
        changed = Design(arguments.changed, library)
    except (LefError, NetlistError, Failure, OSError) as error:
        print(f"eco_cones: FAIL, {error}")
        return 1

    registers = sorted(name for name in changed.cells if changed.sequential(name))
    removed = sorted(name for name in base.cells if base.sequential(name) and name not in changed.cells)
    new = [name for name in registers if name not in base.cells]

    # The change adds registers and reads them. Tied to their reset value the new registers give the base's
    # function, so a register of the base changes only where its cone reaches a new one; equivalence of
    # the patched layout with the changed netlist then shows that nothing else moved.
    differing = []
    for name in registers:
        if name in base.cells:
            cells = set()
            leaves = {}
            for pin, net in changed.cells[name][1].items():
                if pin not in CLOCK_PINS and net not in changed.driver_of_cell(name):
                    changed.cone(net, cells, leaves)
            if any(leaf[1] in new for leaf in leaves.values()):
                differing.append(name)
        clock_base = base.register_clock(name) if name in base.cells else None
        if clock_base is not None and clock_base != changed.register_clock(name):
            print(f"eco_cones: FAIL, {name} has another clock in the changed netlist")
            return 1

    if removed:
        print(f"eco_cones: FAIL, {len(removed)} registers of the base are gone, such as {removed[0]}")
        return 1
    for name in new:
        if changed.library.macros[changed.cells[name][0]].kind == "BLOCK" or changed.cells[name][0].startswith("ICG"):
            print(f"eco_cones: FAIL, the change adds {name}, which is not a plain register")
            return 1

    cells = set()
    leaves = {}
    for name in new + differing:
        for pin, net in changed.cells[name][1].items():
            if pin not in CLOCK_PINS and net not in changed.driver_of_cell(name):
                changed.cone(net, cells, leaves)

    with open(arguments.patch, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the base and the changed netlist; do not edit\n")
        for name in new + differing:
            cell, pins = changed.cells[name]
            kind = "new" if name in new else "changed"
            # a register that shares the new one's clock net in the changed netlist and exists in the base
            sibling = ""
            clock = pins.get("CLK")
            for load, pin in changed.loads.get(clock, []):
                if pin == "CLK" and load in base.cells and load not in new:
                    sibling = load
                    break
            if kind == "new" and not sibling:
                print(f"eco_cones: FAIL, no register of the base shares the clock of {name}")
                return 1
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()) if pin not in CLOCK_PINS)
            out.write(f"register\t{name}\t{cell}\t{kind}\t{sibling or '-'}\t{connections}\n")
        for name in sorted(cells):
            cell, pins = changed.cells[name]
            connections = " ".join(f"{pin}={net}" for pin, net in sorted(pins.items()))
            out.write(f"cell\t{name}\t{cell}\t{connections}\n")
        for net, (kind, name, pin) in sorted(leaves.items()):
            out.write(f"leaf\t{net}\t{kind}\t{name}\t{pin}\n")

    area = sum(library.macros[changed.cells[name][0]].width * library.macros[changed.cells[name][0]].height
               for name in cells)
    print(f"eco_cones: {len(new)} new registers, {len(differing)} registers with a changed cone, "
          f"{len(cells)} cells in their cones ({area:.1f} um2), {len(leaves)} leaf nets")
    for name in new + differing:
        print(f"eco_cones: {'new' if name in new else 'changed'} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
