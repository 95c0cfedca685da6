# ==============================================================================
# handoff_netlist.py : netlist with supply pins against the plain one
# ==============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\\\S+ |\w+)\s*\(\s*(\{[^}]*\}|\\\S+ |[^\s()]+)\s*\)")


def read_netlist(path, top):
    """Returns the top module's ports and, for each instance, its cell and
    the nets on its pins."""
    text = open(path).read()
    start = text.find("module %s " % top)
    if start < 0:
        sys.exit("handoff_netlist: %s has no module %s" % (path, top))
    end = text.find("endmodule", start)
    body = text[start:end]
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+);", body, re.M))
    instances = {}
    for match in INSTANCE.finditer(body):
        pins = {pin.strip(): " ".join(net.split()) for pin, net in CONNECTION.findall(match.group(3))}
        instances[match.group(2).strip()] = (match.group(1), pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--supply-netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    ports, instances = read_netlist(options.netlist, options.top)
    supply_ports, supply_instances = read_netlist(options.supply_netlist, options.top)
    faults = []
    if not instances:
        faults.append("%s holds no instance" % options.netlist)

    # The same ports and instances, with the supplies added
    for name in sorted(supply_ports ^ (ports | {options.power, options.ground})):
        faults.append("port %s is in one netlist only" % name)
    for name in sorted(set(instances) ^ set(supply_instances)):
        faults.append("instance %s is in one netlist only" % name)

    # Every instance reaches both supplies, and its signal pins keep their nets
    supplied = 0
    for name, (cell, pins) in sorted(supply_instances.items()):
        if name not in instances:
            continue
        nets = set(pins.values())
        if options.power in nets and options.ground in nets:
            supplied += 1
        else:
            faults.append("%s (%s) lacks a connection to %s or %s" % (name, cell, options.power, options.ground))
        plain_cell, plain_pins = instances[name]
        if plain_cell != cell:
            faults.append("%s is %s in one netlist and %s in the other" % (name, plain_cell, cell))
        for pin, net in plain_pins.items():
            if pins.get(pin) != net:
                faults.append("%s/%s is on %s in one netlist and on %s in the other" % (name, pin, net, pins.get(pin)))

    lines = [
        "netlist  %s, %d port names, %d instances" % (options.netlist, len(ports), len(instances)),
        "supplies %s, %d port names, %d instances, %d on both %s and %s"
        % (options.supply_netlist, len(supply_ports), len(supply_instances), supplied, options.power, options.ground),
    ]
    verdict = "%s %s: %s" % ("FAIL" if faults else "PASS", options.top,
                             "%d faults" % len(faults) if faults else "same netlist, every instance supplied")
    faults = ["fault    %s" % fault for fault in faults]
    with open(options.report, "w") as report:
        report.write("\n".join(lines + faults + [verdict]) + "\n")
    print("\n".join(lines + faults[:20] + [verdict]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
