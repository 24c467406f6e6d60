#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import re
import sys

OUTPUTS = ("Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK")
MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*\((.*?)^\s*endmodule\b", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\d+'[bhd][0-9a-fA-FxXzZ]+|\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")
CLUSTER = re.compile(r"(.*?_\d+)_")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances {name: (master, {pin: [nets]})} and port bits of each module of a structural netlist."""
    text = re.sub(r"//[^\n]*", " ", open(path).read())
    modules = {}
    for module, body in MODULE.findall(text):
        ports = set()
        for _, high, low, names in DECLARATION.findall(body):
            for name in names.split(","):
                name = clean(name.strip())
                ports.add(name)
                if high is not None and high != "":
                    step = -1 if int(high) >= int(low) else 1
                    ports.update(f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step))
        instances = {}
        for master, name, pins in INSTANCE.findall(body.split(";", 1)[1]):
            if master in ("input", "output", "inout", "wire", "assign"):
                continue
            instances[clean(name)] = (master, {pin: [clean(net) for net in NET.findall(value) if "'" not in net]
                                               for pin, value in CONNECTION.findall(pins)})
        modules[clean(module)] = (instances, ports)
    return modules


def usage(instances, ports, patterns):
    """Spare cells by name, split into free and used. A spare is free while each of its inputs is on its own
    cluster's tie nets and its output drives nothing. A tie cell is free while every cell on its net is a free spare
    of its cluster."""
    spares = {name: master for name, (master, _) in instances.items()
              if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)}
    pins_on = collections.defaultdict(list)
    for name, (_, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                pins_on[net].append(name)

    def cluster_nets(name):
        found = CLUSTER.match(name)
        return {f"{found.group(1)}_low", f"{found.group(1)}_high"} if found else set()

    used = {}
    ties = []
    for name in spares:
        pins = instances[name][1]
        if all(pin in OUTPUTS for pin in pins):
            ties.append(name)
            continue
        tied = cluster_nets(name)
        for pin, nets in sorted(pins.items()):
            for net in nets:
                if pin not in OUTPUTS and net not in tied:
                    used.setdefault(name, f"{pin} on {net}")
                elif pin in OUTPUTS and (net in ports or len(pins_on[net]) > 1):
                    used.setdefault(name, f"{pin} drives {net}")
    for name in ties:
        tied = cluster_nets(name)
        for pin, nets in sorted(instances[name][1].items()):
            for net in nets:
                if net not in tied or net in ports:
                    used.setdefault(name, f"{pin} on {net}")
                    continue
                loads = [load for load in pins_on[net] if load != name]
                strangers = [load for load in loads if load not in spares or load in used or
                             cluster_nets(load) != tied]
                if strangers:
                    used.setdefault(name, f"{pin} drives {strangers[0]}")
    free = {name: master for name, master in spares.items() if name not in used}
    return free, {name: (spares[name], reason) for name, reason in used.items()}


def netlist_usage(path, patterns, module=None):
    """Free and used spare cells of one module of a netlist, or of all its modules."""
    modules = read_netlist(path)
    if module is not None and module not in modules:
        raise ValueError(f"{path}: no module {module}")
    if not modules:
        raise ValueError(f"{path}: no module")
    free, used = {}, {}
    for name, (instances, ports) in modules.items():
        if module is None or name == module:
            more_free, more_used = usage(instances, ports, patterns)
            free.update(more_free)
            used.update(more_used)
    return free, used


def main():
    parser = argparse.ArgumentParser(description="spare cells of a netlist that a change has put to use")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spares", required=True, help="name patterns of the spare cells")
    parser.add_argument("--module")
    parser.add_argument("--used", help="list of the used spare cells to write")
    parser.add_argument("--free", action="store_true", help="print the free spare cells and their masters alone")
    arguments = parser.parse_args()

    patterns = arguments.spares.split()
    try:
        free, used = netlist_usage(arguments.netlist, patterns, arguments.module)
    except (OSError, ValueError) as error:
        print(f"FAIL spare cells: {error}")
        return 1
    if not free and not used:
        print(f"FAIL spare cells: none named {' '.join(patterns)} in {arguments.netlist}")
        return 1
    if arguments.used:
        with open(arguments.used, "w") as handle:
            for name in sorted(used):
                handle.write(f"{name}\t{used[name][0]}\t{used[name][1]}\n")
    if arguments.free:
        for name in sorted(free):
            print(f"{name}\t{free[name]}")
        return 0
    print(f"spare cells of {arguments.netlist}: {len(free)} free, {len(used)} in use")
    for name in sorted(used):
        print(f"  {name} ({used[name][0]}): {used[name][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
