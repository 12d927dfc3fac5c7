#!/usr/bin/env python3
"""Usage: check_physical.py NETLIST.v ROUTED.def LEF..."""
import collections
import fnmatch
import re
import sys

class Unreadable(Exception):
    pass


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def unescape_verilog(name):
    return name[1:] if name.startswith("\\") else name


# LEF
def read_lef(paths):
    """Class and supply pins of each master: {name: (class, {pin: POWER or GROUND})}."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS ([^;]+);", body, re.M)
            supplies = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE (POWER|GROUND)\s*;", pin.group(2), re.M)
                if use:
                    supplies[pin.group(1)] = use.group(1)
            masters[name] = (kind.group(1).split() if kind else [], supplies)
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


# DEF
def read_def(path):
    """Components, and the supply nets with the connections that they list."""
    components = {}
    supplies = {}
    section = None
    statement = ""
    seen = set()
    unparsed = []
    with open(path) as handle:
        for line in handle:
            head = line.split()
            if not head:
                continue
            if section is None:
                if head[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = head[0]
                    seen.add(section)
                continue
            if head[0] == "END" and len(head) > 1 and head[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                if len(words) < 3 or words[0] != "-":
                    unparsed.append(" ".join(words)[:120])
                    continue
                components[unescape_def(words[1])] = words[2]
            elif words[0] == "-":
                name = unescape_def(words[1])
                use = re.search(r"\+ USE (\S+)", " ".join(words))
                connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words).split("+")[0])
                supplies[name] = (use.group(1) if use else None, connections)
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in seen:
            raise Unreadable(f"the DEF has no {name} section")
    if section is not None:
        raise Unreadable(f"the DEF ends inside {section}")
    return components, supplies, unparsed


# NETLIST
def read_netlist(path, masters):
    """Instances as {name: (master, {supply pin: net})}, with the statements that were not understood."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise Unreadable(f"the netlist holds {len(modules)} modules, not one")
    body = re.search(r"^\s*module\s+\S+\s*\(.*?\);(.*)^\s*endmodule\s*$", text, re.M | re.S)
    if body is None:
        raise Unreadable("the netlist's module has no port list or no endmodule")
    instances = {}
    unparsed = []
    for statement in re.split(r";\s*\n", body.group(1)):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|supply0|supply1)\b", statement):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if match is None:
            unparsed.append(statement.replace("\n", " ")[:120])
            continue
        master, name, connections = match.group(1), unescape_verilog(match.group(2)), match.group(3)
        pins = {}
        for pin in masters.get(master, ([], {}))[1]:
            connection = re.search(r"\.%s\s*\(\s*(\\\S+|[\w$\[\]]+)\s*\)" % re.escape(pin), connections)
            if connection:
                pins[pin] = unescape_verilog(connection.group(1))
        if name in instances:
            unparsed.append(f"instance {name} is declared twice")
        instances[name] = (master, pins)
    return instances, unparsed


# SUPPLY OF A PIN
def supply_net(instance, pin, supplies):
    """The supply net that the DEF's connections give an instance pin, or None."""
    found = None
    for net, (_, connections) in supplies.items():
        for who, what in connections:
            if who == "PIN":
                continue
            if fnmatch.fnmatchcase(instance, unescape_def(who)) and fnmatch.fnmatchcase(pin, what):
                if found is not None and found != net:
                    return f"both {found} and {net}"
                found = net
    return found


def group_of(master, masters):
    classes = masters[master][0] if master in masters else []
    if "WELLTAP" in classes:
        return "well tap"
    if "SPACER" in classes:
        return "decap" if master.startswith("DECAP") else "fill"
    return "logic"


def main(netlist_path, def_path, lef_paths):
    problems = []
    masters = read_lef(lef_paths)
    components, supplies, def_unparsed = read_def(def_path)
    instances, unparsed = read_netlist(netlist_path, masters)
    for statement in def_unparsed[:5]:
        problems.append(f"DEF component not understood: {statement}")
    for statement in unparsed[:5]:
        problems.append(f"netlist statement not understood: {statement}")
    if not instances:
        problems.append("the netlist has no instance")
    if not components:
        problems.append("the DEF has no component")
    power = sorted(net for net, (use, _) in supplies.items() if use == "POWER")
    ground = sorted(net for net, (use, _) in supplies.items() if use == "GROUND")
    if not power or not ground:
        problems.append(f"the DEF's special nets give power {power} and ground {ground}")

    # INSTANCES AND MASTERS
    missing = sorted(set(components) - set(instances))
    extra = sorted(set(instances) - set(components))
    for name in missing[:5]:
        problems.append(f"{name} ({components[name]}) of the DEF is not in the netlist")
    for name in extra[:5]:
        problems.append(f"{name} ({instances[name][0]}) of the netlist is not in the DEF")
    if len(missing) > 5 or len(extra) > 5:
        problems.append(f"{len(missing)} instances missing from the netlist and {len(extra)} not in the DEF in all")
    changed = [name for name in set(components) & set(instances) if components[name] != instances[name][0]]
    for name in sorted(changed)[:5]:
        problems.append(f"{name} is {instances[name][0]} in the netlist and {components[name]} in the DEF")
    netlist_count = collections.Counter(master for master, _ in instances.values())
    def_count = collections.Counter(components.values())
    for master in sorted(set(netlist_count) | set(def_count)):
        if master not in masters:
            problems.append(f"master {master} is in no LEF file given")
        elif netlist_count[master] != def_count[master]:
            problems.append(f"{master}: {netlist_count[master]} in the netlist, {def_count[master]} in the DEF")
    groups = collections.Counter()
    def_groups = collections.Counter()
    for master, count in netlist_count.items():
        groups[group_of(master, masters)] += count
    for master, count in def_count.items():
        def_groups[group_of(master, masters)] += count

    # SUPPLY CONNECTIONS
    # With wildcard connections alone the net depends on the pin name only, so it is found once a pin.
    connected = 0
    unconnected = []
    expected_cache = {}
    by_pin = all(who in ("*", "PIN") for _, connections in supplies.values() for who, _ in connections)
    for name, (master, pins) in sorted(instances.items()):
        for pin, use in masters.get(master, ([], {}))[1].items():
            key = pin if by_pin else (name, pin)
            if key not in expected_cache:
                expected_cache[key] = supply_net(name, pin, supplies)
            expected = expected_cache[key]
            found = pins.get(pin)
            if expected is None or expected.startswith("both "):
                unconnected.append(f"{name}/{pin}: the DEF gives it {expected or 'no supply net'}")
            elif found is None:
                unconnected.append(f"{name}/{pin} is not connected in the netlist, the DEF gives {expected}")
            elif found != expected:
                unconnected.append(f"{name}/{pin} is on {found} in the netlist, the DEF gives {expected}")
            elif supplies[expected][0] != use:
                unconnected.append(f"{name}/{pin} is a {use} pin on the {supplies[expected][0]} net {expected}")
            else:
                connected += 1
    problems.extend(unconnected[:10])
    if len(unconnected) > 10:
        problems.append(f"... {len(unconnected) - 10} more supply pins")
    if connected == 0:
        problems.append("no supply pin is connected")

    # VERDICT
    summary = (f"{len(instances)} instances against {len(components)} in the DEF, {len(netlist_count)} masters, "
               f"{connected} supply pins on {', '.join(power + ground)}")
    rows = [f"    {group:8s} {groups[group]:7d} in the netlist, {def_groups[group]:7d} in the DEF"
            for group in ("logic", "well tap", "fill", "decap")]
    print(f"check_physical: {'FAIL' if problems else 'PASS'} {summary}")
    for problem in problems[:20]:
        print(f"    {problem}")
    if len(problems) > 20:
        print(f"    ... {len(problems) - 20} more")
    print("\n".join(rows))
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__.strip())
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
    except (OSError, Unreadable, UnicodeDecodeError) as error:
        print(f"check_physical: FAIL could not read the views: {error}")
        sys.exit(1)
