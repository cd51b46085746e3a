"""Fan-in cones of the changed registers, taken from the resynthesized netlist."""

import argparse
import pathlib
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
BOUNDARY_CELLS = ("DFF", "SDF", "ICG", "fakeregfile")
UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+: \\(\S+?)_gold(?: \[(\d+)\])? ")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        name, _, bit = text[1:].partition(" ")
        return name + bit.strip()
    return text.replace(" ", "")


def pin_nets(pin, text):
    """Nets of a pin, bit by bit; a bus pin comes as a concatenation, most significant bit first."""
    text = text.strip()
    if not text.startswith("{"):
        return {pin: net_name(text)}
    items = [item for item in text.strip("{} ").split(" , ")]
    width = len(items)
    return {f"{pin}[{width - 1 - index}]": net_name(item) for index, item in enumerate(items)}


def read_netlist(path):
    instances = {}
    inputs = set()
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        port = PORT.match(line)
        if port:
            direction, high, low, name = port.groups()
            name = name.lstrip("\\")
            if direction == "input":
                if high is None:
                    inputs.add(name)
                else:
                    for bit in range(int(low), int(high) + 1):
                        inputs.add(f"{name}[{bit}]")
            continue
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                current = match.group(2).lstrip("\\")
                instances[current] = (match.group(1), {})
            continue
        if line.strip() == ");":
            current = None
            continue
        match = CONNECTION.match(line)
        if not match:
            raise SystemExit(f"eco_cone: unparsed line in {path}: {line.strip()}")
        instances[current][1].update(pin_nets(match.group(1), match.group(2)))
    return instances, inputs


def changed_registers(path):
    text = pathlib.Path(path).read_text()
    if not re.search(r"Found \d+ \$equiv cells", text):
        raise SystemExit(f"eco_cone: {path} holds no equivalence status")
    names = []
    for line in text.splitlines():
        if "Unproven" not in line:
            continue
        match = UNPROVEN.match(line)
        if not match:
            raise SystemExit(f"eco_cone: unparsed line in {path}: {line.strip()}")
        name, bit = match.groups()
        names.append(f"{name}[{bit}]_reg" if bit is not None else f"{name}_reg")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("status", help="equiv_status report of flow/eco_diff.tcl")
    parser.add_argument("netlist", help="netlist synthesized from the patched RTL")
    parser.add_argument("--cone", required=True, help="cone list for flow/eco_patch.tcl")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    instances, inputs = read_netlist(arguments.netlist)
    registers = changed_registers(arguments.status)
    if not registers:
        raise SystemExit("eco_cone: the RTLs do not differ at any register, so there is nothing to patch")

    # DRIVERS
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or master.startswith("fakeregfile") and pin.startswith("rdata_out"):
                if net in drivers:
                    raise SystemExit(f"eco_cone: net {net} has two drivers")
                drivers[net] = (name, pin)

    # CONES
    # A cone runs back from a register's D pin to register, clock gate and
    # macro outputs and to input ports, which the start database holds under
    # the same names. Every gate on the way is copied, even where the start
    # database has an equal one, so that no start gate changes its function.
    # Buffers are passed through: they serve the fanout of the resynthesized
    # netlist, and a copy reads their source instead.
    gates = {}
    nets = {}
    boundary = set()
    endpoints = []

    def source(net):
        if net in ("1'h0", "1'h1"):
            raise SystemExit(f"eco_cone: a cone reads the constant {net}, which the patch cannot tie")
        if net in inputs:
            boundary.add(f"port:{net}")
            return f"port:{net}"
        if net not in drivers:
            raise SystemExit(f"eco_cone: net {net} has no driver in {arguments.netlist}")
        name, pin = drivers[net]
        master = instances[name][0]
        if master.startswith("BUF"):
            return source(instances[name][1]["A"])
        if master.startswith(BOUNDARY_CELLS):
            boundary.add(f"pin:{name}/{pin}")
            return f"pin:{name}/{pin}"
        if net not in nets:
            nets[net] = f"eco_net_{len(nets)}"
            gates[name] = None
            connections = []
            for other_pin, other_net in instances[name][1].items():
                if other_pin in OUTPUT_PINS:
                    connections += [other_pin, nets.get(other_net) or f"eco_net_{len(nets)}"]
                    nets.setdefault(other_net, connections[-1])
                else:
                    connections += [other_pin, source(other_net)]
            gates[name] = (master, connections)
        return nets[net]

    for register in registers:
        if register not in instances:
            raise SystemExit(f"eco_cone: register {register} is not in {arguments.netlist}")
        master, pins = instances[register]
        if not master.startswith("DFF") or "D" not in pins:
            raise SystemExit(f"eco_cone: {register} is a {master}, not a flop with a D pin")
        endpoints.append((register, "D", source(pins["D"])))

    # OUTPUT
    def braced(items):
        return " ".join("{" + item + "}" for item in items)

    with open(arguments.cone, "w") as file:
        for index, (name, (master, connections)) in enumerate(sorted(gates.items())):
            file.write(f"gate {{eco_cell_{index}}} {{{master}}} {{{braced(connections)}}} {{{name}}}\n")
        for register, pin, net in endpoints:
            file.write(f"endpoint {{{register}}} {pin} {{{net}}}\n")

    with open(arguments.report, "w") as file:
        file.write(f"changed registers {len(registers)}\n")
        for register in registers:
            file.write(f"  {register}\n")
        file.write(f"cone gates {len(gates)}, cone nets {len(nets)}, boundary points {len(boundary)}\n")
        for name, (master, _) in sorted(gates.items()):
            file.write(f"  {master:28} {name}\n")
        for point in sorted(boundary):
            file.write(f"  from {point}\n")
    print(pathlib.Path(arguments.report).read_text(), end="")


if __name__ == "__main__":
    sys.exit(main())
