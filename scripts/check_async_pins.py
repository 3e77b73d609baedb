#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIBERTY = os.path.join(
    os.environ.get("PDK_ROOT", "/opt/pdk"),
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
)


def asynchronous_pins(liberty_path):
    pins = {}
    cell = None
    with open(liberty_path) as liberty:
        for line in liberty:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*(clear|preset)\s*:\s*\"?([^\";]+)\"?\s*;", line)
            if found and cell:
                for name in re.findall(r"[A-Za-z_]\w*", found.group(2)):
                    pins.setdefault(cell, set()).add(name)
    return pins


def modules(netlist_path):
    with open(netlist_path) as netlist:
        text = netlist.read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=LIBERTY)
    arguments = parser.parse_args()

    if not os.path.exists(arguments.liberty):
        print(f"FAIL: Liberty file {arguments.liberty} not found")
        return 1
    if not os.path.exists(arguments.netlist):
        print(f"FAIL: netlist {arguments.netlist} not found")
        return 1

    async_pins = asynchronous_pins(arguments.liberty)
    if not async_pins:
        print("FAIL: no cell with a clear or preset pin found in the Liberty file")
        return 1

    instances = []
    for module in modules(arguments.netlist):
        tie_nets = set()
        module_instances = []
        for statement in module.split(";"):
            found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not found:
                continue
            cell, name, body = found.groups()
            connections = dict(
                (pin, net.strip())
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body)
            )
            if cell.startswith("sg13g2_tie"):
                tie_nets.update(connections.values())
            module_instances.append((cell, name, connections))
        instances += [(cell, name, connections, tie_nets) for cell, name, connections in module_instances]

    flops = 0
    faults = []
    for cell, name, connections, tie_nets in instances:
        if cell not in async_pins:
            continue
        flops += 1
        for pin in sorted(async_pins[cell]):
            net = connections.get(pin)
            if net is None:
                faults.append(f"{name} ({cell}) pin {pin} unconnected")
            elif re.fullmatch(r"1'b[01]|1'h[01]", net) or net in tie_nets:
                continue
            else:
                faults.append(f"{name} ({cell}) pin {pin} driven by {net}")

    if flops == 0:
        print("FAIL: no flip-flop with a clear or preset pin in the netlist")
        return 1
    for fault in faults:
        print(f"asynchronous pin in use: {fault}")
    if faults:
        print(f"FAIL: {len(faults)} asynchronous set or reset pins are not tied, of {flops} flip-flops")
        return 1
    print(f"PASS: {flops} flip-flops, every asynchronous set and reset pin tied to a constant")
    return 0


if __name__ == "__main__":
    sys.exit(main())
