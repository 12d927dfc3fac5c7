#!/usr/bin/env python3
"""Usage: check_clock_nets.py NET_TABLE.tsv CLOCK_LAYERS.rpt"""
import re
import sys

REPORT_UM = 0.05
TABLE_UM = 0.005


class Unreadable(Exception):
    pass


# CLOCK CHECK REPORT
def read_report(path):
    """The clock-layers summary and its per-layer lines; every line of that section must be understood."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = [index for index, line in enumerate(lines) if line.startswith("clock-layers ")]
    if len(start) != 1:
        raise Unreadable(f"{len(start)} clock-layers sections in the report")
    match = re.match(r"clock-layers\s+(PASS|FAIL)\s+(\d+) of (\d+) clock nets above the last buffer level routed, "
                     r"([\d.]+) um on M(\d+) to M(\d+), ([\d.]+) um below", lines[start[0]])
    if match is None:
        raise Unreadable(f"summary not understood: {lines[start[0]]}")
    summary = {"routed": int(match.group(2)), "nets": int(match.group(3)), "trunk_um": float(match.group(4)),
               "bottom": int(match.group(5)), "top": int(match.group(6))}
    layers = {}
    unparsed = []
    for line in lines[start[0] + 1:]:
        if not line.startswith(" "):
            break
        layer = re.match(r"^\s+M(\d+)\s+(\d+) nets\s+([\d.]+) um$", line)
        if layer:
            layers[int(layer.group(1))] = (int(layer.group(2)), float(layer.group(3)))
        elif not re.match(r"^    (\S+ (has|is not routed)|\.\.\. \d+ more)", line):
            unparsed.append(line.strip())
    if not layers:
        raise Unreadable("the clock-layers section has no per-layer line")
    return summary, layers, unparsed


# NET TABLE
def read_table(path):
    with open(path) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not rows:
        raise Unreadable("the net table is empty")
    header = rows[0]
    levels = [re.fullmatch(r"M(\d+)_um", name) for name in header[1:]]
    if header[0] != "net" or not levels or None in levels:
        raise Unreadable(f"header not understood: {' '.join(header)}")
    levels = [int(level.group(1)) for level in levels]
    nets = {}
    unparsed = []
    for row in rows[1:]:
        try:
            if len(row) != len(header):
                raise ValueError
            lengths = [float(value) for value in row[1:]]
        except ValueError:
            unparsed.append("\t".join(row)[:120])
            continue
        if row[0] in nets or min(lengths) < 0:
            unparsed.append("\t".join(row)[:120])
            continue
        nets[row[0]] = dict(zip(levels, lengths))
    return levels, nets, unparsed


def main(table_path, report_path):
    problems = []
    summary, layers, report_unparsed = read_report(report_path)
    levels, nets, table_unparsed = read_table(table_path)
    for line in report_unparsed[:5]:
        problems.append(f"report line not understood: {line}")
    for line in table_unparsed[:5]:
        problems.append(f"table line not understood: {line}")

    # NET COUNT
    routed = sum(1 for lengths in nets.values() if sum(lengths.values()) > 0)
    if len(nets) != summary["nets"]:
        problems.append(f"the table has {len(nets)} nets, the report {summary['nets']}")
    if routed != summary["routed"]:
        problems.append(f"the table has {routed} nets with wire, the report {summary['routed']} routed")

    # LAYERS
    # Each net's length is rounded to 0.01 um in the table and each layer's sum to 0.1 um in the report.
    # A net with less than 0.005 um on a layer reads 0.00 there, so the table may count fewer nets on a
    # layer than the report, never more; the lengths still have to agree.
    if sorted(layers) != sorted(levels):
        problems.append(f"the table has layers M{levels}, the report M{sorted(layers)}")
    rows = []
    for level in sorted(set(levels) | set(layers)):
        count, length = layers.get(level, (0, 0.0))
        table_length = sum(lengths.get(level, 0.0) for lengths in nets.values())
        table_count = sum(1 for lengths in nets.values() if lengths.get(level, 0.0) > 0)
        bound = REPORT_UM + TABLE_UM * max(table_count, count) + 1e-6
        short = f", {count - table_count} under 0.005 um" if table_count < count else ""
        rows.append(f"    M{level:<2d} {table_count:4d} nets {table_length:9.2f} um in the table, "
                    f"{count:4d} nets {length:8.1f} um in the report{short}")
        if table_count > count:
            problems.append(f"M{level}: {table_count} nets in the table, {count} in the report")
        if abs(table_length - length) > bound:
            problems.append(f"M{level}: {table_length:.2f} um in the table, {length:.1f} um in the report")
    trunk = [level for level in levels if summary["bottom"] <= level <= summary["top"]]
    trunk_length = sum(lengths.get(level, 0.0) for lengths in nets.values() for level in trunk)
    trunk_count = sum(layers.get(level, (0, 0.0))[0] for level in trunk)
    if abs(trunk_length - summary["trunk_um"]) > REPORT_UM + TABLE_UM * trunk_count + 1e-6:
        problems.append(f"M{summary['bottom']} to M{summary['top']}: {trunk_length:.2f} um in the table, "
                        f"{summary['trunk_um']:.1f} um in the report")

    # VERDICT
    print(f"check_clock_nets: {'FAIL' if problems else 'PASS'} {len(nets)} nets against {summary['nets']} in the "
          f"clock check, {trunk_length:.2f} um on M{summary['bottom']} to M{summary['top']} against "
          f"{summary['trunk_um']:.1f} um")
    for problem in problems[:20]:
        print(f"    {problem}")
    print("\n".join(rows))
    return 1 if problems else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__.strip())
        sys.exit(2)
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, Unreadable, UnicodeDecodeError) as error:
        print(f"check_clock_nets: FAIL could not read the views: {error}")
        sys.exit(1)
