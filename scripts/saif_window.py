import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
STATE = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)")


def fail(text):
    print(f"saif_window: FAIL, {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", required=True, help="path of the clock net, with / between scopes")
    parser.add_argument("trace")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.trace) as handle:
        lines = handle.readlines()

    # HEADER
    tick_ns = None
    duration = None
    for index, line in enumerate(lines[:20]):
        match = re.match(r"\s*\(TIMESCALE (\d+)\s*(\w+)\)", line)
        if match:
            tick_ns = int(match.group(1)) * UNITS[match.group(2)]
        match = re.match(r"\s*\(DURATION (\d+)\)", line)
        if match:
            duration = int(match.group(1))
            duration_line = index
    if tick_ns is None or duration is None:
        fail("no TIMESCALE or DURATION in the trace's header")

    # The writer counts high time and toggles from $dumpvars on, and the rest of the run as low.
    start = round(args.from_ns / tick_ns)
    end_ns = duration * tick_ns
    if not args.to_ns <= end_ns <= args.to_ns + 0.002:
        fail(f"the trace ends at {end_ns:.3f} ns, not at the window's end {args.to_ns} ns")
    window = duration - start
    lines[duration_line] = re.sub(r"\d+", str(window), lines[duration_line], count=1)

    # NETS
    # Scopes open with "(INSTANCE name" or "(NET" and close on a line of their own.
    scopes = []
    nets = 0
    clock_scopes = args.clock.split("/")
    clock_toggles = None
    for index, line in enumerate(lines):
        match = re.match(r"\s*\((INSTANCE \S+|NET)\s*$", line)
        if match:
            scopes.append(match.group(1).replace("INSTANCE ", ""))
            continue
        if re.match(r"\s*\)\s*$", line):
            if scopes:
                scopes.pop()
            continue
        states = dict((key, int(value)) for key, value in STATE.findall(line))
        if "T1" not in states:
            continue
        high = states["T1"] + states.get("TX", 0) + states.get("TZ", 0)
        if high > window:
            fail(f"net on line {index + 1} is high or unknown for {high} ticks of a {window}-tick window")
        lines[index] = re.sub(r"\(T0 \d+\)", f"(T0 {window - high})", line, count=1)
        nets += 1
        name = line.split()[0].lstrip("(")
        if [scope for scope in scopes if scope != "NET"] + [name] == clock_scopes:
            clock_toggles = states.get("TC")
    if nets == 0:
        fail("the trace holds no net")

    # CLOCK
    # The clock must toggle twice a period over the window, to within 1%.
    expected = 2.0 * (args.to_ns - args.from_ns) / args.period_ns
    if clock_toggles is None:
        fail(f"no clock net {args.clock} in the trace")
    if abs(clock_toggles - expected) > 0.01 * expected:
        fail(f"the clock toggles {clock_toggles} times in the window, against {expected:.0f} expected")

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"saif_window: {nets} nets over {window * tick_ns:.1f} ns, clock {clock_toggles} toggles")


if __name__ == "__main__":
    main()
