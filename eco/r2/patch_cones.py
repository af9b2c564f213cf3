#!/usr/bin/env python3
# ----------------------------------------------------------------------
# patch_cones.py
# Register fan-in cones of revision 2, as database edits
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

# New registers of revision 2, and the registers whose next state changes
NEW_REGISTERS = [
    "u_apb_regs.transmit_toggle",
    "u_apb_regs.u_toggle_sync.stage1[2]",
    "u_apb_regs.u_toggle_sync.q[2]",
    "u_apb_regs.toggles_last[2]",
    "u_apb_regs.irq_status[3]",
    "u_apb_regs.irq_enable[3]",
]
CHANGED_REGISTERS = [
    "u_apb_regs.irq",
    "u_apb_regs.prdata[3]",
    "u_apb_regs.prdata[8]",
    "u_apb_regs.prdata[9]",
]

PREFIX = "r2"


# ----------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    position = 0
    pattern = re.compile(r"\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|\[\d+\]|[().,;]|\S)")
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            break
        position = match.end()
        word = match.group(1).strip()
        if word:
            yield word


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        words = list(tokens(open(path).read()))
        index = 0
        while words[index] != ";":
            index += 1
        index += 1
        while index < len(words):
            word = words[index]
            if word in ("input", "output", "inout", "wire"):
                width = None
                index += 1
                if words[index].startswith("["):
                    width = words[index]
                    index += 1
                names = []
                while words[index] != ";":
                    if words[index] != ",":
                        names.append(plain(words[index]))
                    index += 1
                if word != "wire":
                    for name in names:
                        if width:
                            high, low = map(int, width[1:-1].split(":"))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports["%s[%d]" % (name, bit)] = word
                        else:
                            self.ports[name] = word
                index += 1
            elif word == "endmodule":
                break
            else:
                master = word
                name = plain(words[index + 1])
                index += 3
                pins = {}
                while words[index] != ")":
                    if words[index] == ".":
                        pin = words[index + 1]
                        net = plain(words[index + 3]) if words[index + 3] != ")" else None
                        if net is not None:
                            pins[pin] = net
                            index += 5
                        else:
                            index += 4
                    else:
                        index += 1
                while words[index] != ";":
                    index += 1
                index += 1
                self.instances[name] = (master, pins)

    def index_nets(self, outputs):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro:
                outputs[macro].add(pin)
    return outputs


# ----------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------

def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return master.startswith("fakeram")


def register_of(netlist, name):
    found = [inst for inst in netlist.instances
             if inst.split("$")[0] == name and is_register(netlist.instances[inst][0])]
    if len(found) != 1:
        sys.exit("register %s: %d instances" % (name, len(found)))
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the frozen block")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--port-buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True, help="edits for the layout session")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    outputs = lef_outputs(options.lef)
    base = Netlist(options.base)
    base.index_nets(outputs)
    patched = Netlist(options.patched)
    patched.index_nets(outputs)

    new_names = [register_of(patched, name) for name in NEW_REGISTERS]
    changed_names = [register_of(patched, name) for name in CHANGED_REGISTERS]
    for name in new_names:
        if name in base.instances:
            sys.exit("new register %s is already in the frozen block" % name)
    for name in changed_names:
        if name not in base.instances:
            sys.exit("changed register %s is not in the frozen block" % name)

    # Every cone input is a register, a macro or an input port of the
    # patched netlist, and takes the net of the same object in the frozen
    # block. An input port reads through its input buffer.
    new_nets = {}
    new_cells = {}
    added_buffers = []
    port_buffer_of = {}
    for net, users in base.loads.items():
        if base.ports.get(net) == "input":
            for inst, pin in users:
                master = base.instances[inst][0]
                if master.startswith("BUF") and len(users) == 1:
                    port_buffer_of[net] = base.instances[inst][1]["Y"]

    def base_net(net):
        if net in new_nets:
            return new_nets[net]
        if patched.ports.get(net) == "input":
            if net in port_buffer_of:
                return port_buffer_of[net]
            buffer_net = "%s_%s" % (PREFIX, re.sub(r"\W", "_", net))
            added_buffers.append(("%s_input_%s" % (PREFIX, re.sub(r"\W", "_", net)), net, buffer_net))
            port_buffer_of[net] = buffer_net
            return buffer_net
        driver, pin = patched.driver[net]
        master = patched.instances[driver][0]
        if is_register(master) and driver not in new_names:
            pins = base.instances[driver][1]
            if pin not in pins:
                sys.exit("register %s has no %s in the frozen block" % (driver, pin))
            return pins[pin]
        if is_macro(master):
            return base.instances[driver][1][pin]
        mapped = "%s_%s" % (PREFIX, net)
        new_nets[net] = mapped
        return mapped

    def copy_cone(net):
        if patched.ports.get(net) == "input":
            return
        driver, _ = patched.driver[net]
        master, pins = patched.instances[driver]
        if is_register(master) and driver not in new_names:
            return
        if is_macro(master):
            return
        if driver in new_cells:
            return
        if is_register(master):
            return
        name = "%s_%s" % (PREFIX, driver)
        new_cells[driver] = name
        for pin, pin_net in pins.items():
            base_net(pin_net)
        for pin, pin_net in pins.items():
            if pin not in outputs[master]:
                copy_cone(pin_net)

    for register in new_names + changed_names:
        d_net = patched.instances[register][1]["D"]
        base_net(d_net)
        copy_cone(d_net)
    for register in new_names:
        base_net(patched.instances[register][1]["QN"])

    # Gates of the frozen block that only the replaced D pins read
    dead_cells = []
    dead_nets = []
    removed_loads = defaultdict(int)
    for register in changed_names:
        removed_loads[base.instances[register][1]["D"]] += 1
    work = list(removed_loads)
    while work:
        net = work.pop()
        if base.ports.get(net) == "output":
            continue
        if len(base.loads[net]) > removed_loads[net]:
            continue
        if net not in base.driver:
            continue
        driver, _ = base.driver[net]
        master, pins = base.instances[driver]
        if is_register(master) or is_macro(master) or driver in dead_cells:
            continue
        outs = [pin_net for pin, pin_net in pins.items() if pin in outputs[master]]
        if any(len(base.loads[out]) > removed_loads[out] or base.ports.get(out) == "output" for out in outs):
            continue
        dead_cells.append(driver)
        dead_nets.extend(outs)
        for pin, pin_net in pins.items():
            if pin not in outputs[master]:
                removed_loads[pin_net] += 1
                work.append(pin_net)

    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------

    lines = ["# generated by eco/r2/patch_cones.py from %s and %s" % (options.base, options.patched)]
    lines.append("set r2_new_cells {}")
    lines.append("set r2_new_registers {}")
    lines.append("set r2_touched_nets {}")

    def tcl(name):
        return "{%s}" % name

    # Instance names keep their brackets escaped, as the frozen database
    # stores them, so that the DEF, netlist and parasitics agree. Net
    # names are stored plain.
    def instance(name):
        return "{%s}" % re.sub(r"([\[\]])", r"\\\1", name)

    all_nets = set(new_nets.values()) | {buffer_net for _, _, buffer_net in added_buffers}
    for net in sorted(all_nets):
        lines.append("r2_net %s" % tcl(net))
    for name, port, buffer_net in added_buffers:
        lines.append("r2_cell %s %s [list A %s Y %s]" % (instance(name), options.port_buffer, tcl(port), tcl(buffer_net)))
    for driver in sorted(new_cells):
        master, pins = patched.instances[driver]
        connections = " ".join("%s %s" % (pin, tcl(base_net(net))) for pin, net in sorted(pins.items()))
        lines.append("r2_cell %s %s [list %s]" % (instance(new_cells[driver]), master, connections))
    for register in new_names:
        pins = patched.instances[register][1]
        lines.append("r2_register %s %s %s %s" % (instance(register), options.scan_master,
                                                 tcl(base_net(pins["D"])), tcl(base_net(pins["QN"]))))
    for register in changed_names:
        d_net = patched.instances[register][1]["D"]
        lines.append("r2_redrive %s %s" % (instance(register), tcl(base_net(d_net))))
    for cell in dead_cells:
        lines.append("r2_remove %s" % instance(cell))
    open(options.tcl, "w").write("\n".join(lines) + "\n")

    with open(options.report, "w") as report:
        report.write("new registers        %d\n" % len(new_names))
        report.write("changed registers    %d\n" % len(changed_names))
        report.write("cone cells added     %d\n" % len(new_cells))
        report.write("port buffers added   %d\n" % len(added_buffers))
        report.write("dead cells removed   %d\n" % len(dead_cells))
        for cell in dead_cells:
            report.write("removed  %s  %s\n" % (cell, base.instances[cell][0]))
        masters = defaultdict(int)
        for driver in new_cells:
            masters[patched.instances[driver][0]] += 1
        for master in sorted(masters):
            report.write("added    %-28s %d\n" % (master, masters[master]))


if __name__ == "__main__":
    main()
