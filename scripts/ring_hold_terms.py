"""Splits the ring inputs' hold slack of two timings into its terms, port by port.

usage: ring_hold_terms.py REFERENCE.log OTHER.log [THIRD.log]

Each log holds, for each ring input, the worst hold path to each register that it reaches, from
scripts/ring_hold_terms.tcl. A later timing's worst slack less the first's is split at the register
that the later timing finds worst: the data path from the port, the clock's insertion at the
register, its hold time and the uncertainty there, and what the first timing gains by finding
another register worst. Every line of a path must be understood.
"""
import re
import sys

NUMBER = r"-?\d+\.\d+"
LINE = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:([\^v])\s+)?(\S.*)$")


def read_paths(name):
    paths = {}
    problems = []
    port = None
    path = None
    section = None
    with open(name) as log:
        for raw in log:
            line = raw.rstrip("\n")
            if line.startswith("PORT "):
                port = line.split()[1]
                paths[port] = []
                section = None
                continue
            if port is None:
                continue
            if line.startswith("END "):
                if section is not None:
                    problems.append(f"{port}: a path ends before its slack")
                if not paths[port]:
                    problems.append(f"{port}: no path")
                port = None
                continue
            if line.startswith("Startpoint:"):
                if section is not None:
                    problems.append(f"{port}: a path ends before its slack")
                path = {"launch": [], "capture": []}
                section = "header"
                continue
            stripped = line.strip()
            if not stripped or set(stripped) <= {"-"}:
                continue
            # a message of the timer, printed as the first path is timed
            if re.match(r"^\[(INFO|WARNING) [A-Z]+-\d+\]", stripped):
                continue
            if section == "header":
                if stripped.startswith("Endpoint:"):
                    path["endpoint"] = stripped.split()[1]
                elif re.match(r"^\s*Delay\s+Time\s+Description$", line):
                    section = "launch"
                elif re.match(r"^(Path Group:|Path Type: min|Corner:|\()", stripped):
                    pass
                else:
                    problems.append(f"{port}: header line not understood: {stripped}")
                continue
            arrival = re.match(rf"^\s*({NUMBER})\s+data arrival time$", line)
            required = re.match(rf"^\s*({NUMBER})\s+data required time$", line)
            slack = re.match(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$", line)
            if arrival and section == "launch":
                path["arrival"] = float(arrival.group(1))
                section = "capture"
            elif required and section == "capture":
                path["required"] = float(required.group(1))
                section = "summary"
            elif section == "summary" and (arrival or required):
                pass
            elif slack and section == "summary":
                path["slack"] = float(slack.group(1))
                paths[port].append(path)
                section = None
            elif LINE.match(line) and section in ("launch", "capture"):
                increment, time, _edge, text = LINE.match(line).groups()
                path[section].append((float(increment), float(time), text.strip()))
            else:
                problems.append(f"{port}: line not understood: {stripped}")
    return paths, problems


def terms(path):
    launch = path["launch"]
    port_line = [index for index, entry in enumerate(launch) if entry[2].endswith("(in)")]
    if not port_line:
        raise ValueError("no port line in the data path")
    at_port = launch[port_line[0]][1]
    data = path["arrival"] - at_port
    capture = path["capture"]
    named = {entry[2]: entry[0] for entry in capture}
    for key in ("clock uncertainty", "library hold time"):
        if key not in named:
            raise ValueError(f"no {key} in the capture path")
    pins = [entry for entry in capture if re.search(r"/\S+ \(", entry[2])]
    if not pins:
        raise ValueError("no register clock pin in the capture path")
    gates = [entry for entry in launch[port_line[0] + 1:] if re.search(r"/\S+ \(", entry[2])]
    return {
        "endpoint": path["endpoint"],
        "port": at_port,
        "data": data,
        "insertion": pins[-1][1],
        "hold": named["library hold time"],
        "uncertainty": named["clock uncertainty"],
        "crpr": named.get("clock reconvergence pessimism", 0.0),
        "slack": path["slack"],
        "gates": {re.sub(r"/\S+ \(.*$", "", text): increment for increment, _time, text in gates},
    }


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__.strip().splitlines()[2])
        return 2
    logs = sys.argv[1:]
    timings = []
    problems = []
    for name in logs:
        paths, found = read_paths(name)
        problems += [f"{name}: {problem}" for problem in found]
        if not paths:
            problems.append(f"{name}: no ring input path")
        timings.append(paths)
    ports = sorted(set().union(*timings), key=lambda port: [int(part) if part.isdigit() else part
                                                              for part in re.split(r"(\d+)", port)])
    rows = []
    for port in ports:
        row = []
        for index, paths in enumerate(timings):
            if port not in paths:
                problems.append(f"{logs[index]}: {port} has no path")
                continue
            try:
                row.append({path["endpoint"]: terms(path) for path in paths[port]})
            except ValueError as error:
                problems.append(f"{logs[index]}: {port}: {error}")
        if len(row) == len(timings):
            rows.append((port, row))
    if problems:
        print("ring_hold_terms: FAIL")
        for problem in problems[:20]:
            print(f"    {problem}")
        return 1

    # A positive figure makes the later timing's slack larger than the first's. The last term is what
    # the first timing gives back by finding another register worst.
    print("ring_hold_terms: hold slack of each ring input in ps, each later timing less the first,")
    print("    split at the later timing's worst register")
    header = f"{'port':<18} {'slack':>8}"
    for index in range(1, len(timings)):
        header += (f" | {'slack':>8} {'data':>7} {'insert':>7} {'hold':>6} {'unc':>5} {'port':>5} {'other':>6}"
                   "  register, gate most apart")
    print(header)
    largest = [None] * len(timings)
    for port, row in rows:
        first = row[0]
        first_worst = min(first.values(), key=lambda entry: entry["slack"])
        text = f"{port:<18} {first_worst['slack']:8.2f}"
        for index in range(1, len(row)):
            other_worst = min(row[index].values(), key=lambda entry: entry["slack"])
            register = other_worst["endpoint"]
            if register not in first:
                problems.append(f"{logs[0]}: {port} has no path to {register}")
                continue
            same = first[register]
            gates = set(same["gates"]) & set(other_worst["gates"])
            apart = max(gates, key=lambda gate: abs(other_worst["gates"][gate] - same["gates"][gate]), default="")
            apart_text = f"{apart} {other_worst['gates'][apart] - same['gates'][apart]:+.2f}" if apart else ""
            text += (f" | {other_worst['slack']:8.2f} {other_worst['data'] - same['data']:+7.2f}"
                     f" {same['insertion'] - other_worst['insertion']:+7.2f} {same['hold'] - other_worst['hold']:+6.2f}"
                     f" {same['uncertainty'] - other_worst['uncertainty']:+5.2f}"
                     f" {other_worst['port'] - same['port']:+5.2f} {same['slack'] - first_worst['slack']:+6.2f}"
                     f"  {register}, {apart_text}")
            # The terms must add up to the difference at that register, or a line was misread.
            terms_sum = (other_worst["data"] - same["data"] + same["insertion"] - other_worst["insertion"]
                         + same["hold"] - other_worst["hold"] + same["uncertainty"] - other_worst["uncertainty"]
                         + other_worst["port"] - same["port"] + other_worst["crpr"] - same["crpr"])
            if abs(terms_sum - (other_worst["slack"] - same["slack"])) > 0.02:
                problems.append(f"{logs[index]}: {port}: the terms add up to {terms_sum:+.3f} ps, the slacks differ"
                                f" by {other_worst['slack'] - same['slack']:+.3f} ps")
            difference = other_worst["slack"] - first_worst["slack"]
            if largest[index] is None or abs(difference) > abs(largest[index][1]):
                largest[index] = (port, difference)
        print(text)
    if problems:
        print("ring_hold_terms: FAIL")
        for problem in problems[:20]:
            print(f"    {problem}")
        return 1
    for index in range(1, len(timings)):
        port, difference = largest[index]
        print(f"{logs[index]}: largest difference {difference:+.2f} ps at {port}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
