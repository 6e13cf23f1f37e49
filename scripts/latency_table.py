#!/usr/bin/env python3
"""Tabulate the testbench's write-back latency distribution and hold it to the latency bound."""

import argparse
import re
import sys

LATENCY_LINE = re.compile(r"LATENCY cycles=(\d+) count=(\d+)")
WORST_LINE = re.compile(r"FIGURE writeback_latency_cycles (\d+)")
SUMMARY_LINE = re.compile(r"bench: \d+ accumulator writes and (\d+) beat latencies checked")
LABEL = re.compile(r"\w+(?:[ -]\w+)*")


class Failed(Exception):
    pass


def read_log(label, path):
    try:
        with open(path, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise Failed("%s: cannot read %s (%s)" % (label, path, error.strerror))

    counts = {}
    worst = None
    checked = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if line.startswith("LATENCY"):
            match = LATENCY_LINE.fullmatch(line)
            if not match:
                raise Failed("%s: %s line %d does not parse: %r" % (label, path, number, line))
            cycles, count = int(match.group(1)), int(match.group(2))
            if cycles in counts:
                raise Failed("%s: %s line %d repeats %d cycles" % (label, path, number, cycles))
            counts[cycles] = count
        elif WORST_LINE.fullmatch(line):
            worst = int(WORST_LINE.fullmatch(line).group(1))
        elif SUMMARY_LINE.match(line):
            checked = int(SUMMARY_LINE.match(line).group(1))

    if not counts:
        raise Failed("%s: %s has no LATENCY lines" % (label, path))

    # the bench's own worst case and beat count must agree with the distribution
    if worst is not None and worst != max(counts):
        raise Failed("%s: %s gives a worst case of %d cycles, its LATENCY lines %d"
                     % (label, path, worst, max(counts)))
    if checked is not None and checked != sum(counts.values()):
        raise Failed("%s: %s checked %d beats, its LATENCY lines count %d"
                     % (label, path, checked, sum(counts.values())))
    return counts


def table(columns):
    labels = [label for label, _ in columns]
    cycles = sorted(set().union(*(counts for _, counts in columns)))
    rows = [["cycles"] + labels]
    rows += [[str(n)] + [str(counts.get(n, 0)) for _, counts in columns] for n in cycles]
    rows.append(["beats checked"] + [str(sum(counts.values())) for _, counts in columns])
    rows.append(["worst case"] + [str(max(counts)) for _, counts in columns])

    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(rows[0]), rule] + [line(row) for row in rows[1:]] + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", metavar="LABEL=LOG", help="a bench run's log and its column label")
    parser.add_argument("--bound", type=int, default=9, help="latency bound in clk cycles (default 9)")
    parser.add_argument("--out", help="file for the table (default: standard output)")
    arguments = parser.parse_args()

    columns = []
    for argument in arguments.logs:
        label, separator, path = argument.partition("=")
        if not separator or not path or not LABEL.fullmatch(label):
            raise Failed("%r is not LABEL=LOG (a label holds letters, digits, spaces, _ and -)" % argument)
        if label in [known for known, _ in columns]:
            raise Failed("label %s is given twice" % label)
        columns.append((label, read_log(label, path)))

    over = ["%s: %d of %d beats took %d cycles" % (label, count, sum(counts.values()), cycles)
            for label, counts in columns for cycles, count in sorted(counts.items()) if cycles > arguments.bound]
    if over:
        raise Failed("over the bound of %d cycles: %s" % (arguments.bound, "; ".join(over)))

    text = table(columns)
    if arguments.out:
        with open(arguments.out, "w") as out:
            out.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failed as error:
        print("latency_table: error: %s" % error, file=sys.stderr)
        sys.exit(1)
