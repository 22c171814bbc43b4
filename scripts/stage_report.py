#!/usr/bin/env python3
"""Stage times of a build as a reStructuredText table

    stage_report.py BUILD_DIR

Reads BUILD_DIR/stage_times.tsv (written by scripts/timed) and the flow's step logs, and prints one row a stage
with its start, end, minutes and exit status, then the flow steps of each level with their elapsed times, and
the time from the first start to the last end. A stage that was redone has a row for each run. A row of under two
seconds for a stage that already has a row is a later make step finding the stage done: such rows are counted,
not listed.
"""
import datetime
import glob
import os
import re
import sys


def read_stages(path):
    stages = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"stage_report: {path}:{number}: not five fields: {line!r}")
            name, start, end, seconds, status = fields
            stages.append((name, start, end, int(seconds), int(status)))
    if not stages:
        sys.exit(f"stage_report: {path} holds no stage")
    return stages


def flow_steps(build):
    steps = []
    for log in sorted(glob.glob(os.path.join(build, "*", "logs", "asap7", "*", "base", "*.log"))):
        with open(log, errors="replace") as stream:
            text = stream.read()
        match = re.search(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec.*Peak memory: (\d+)KB", text)
        if not match:
            continue
        hours, minutes, seconds, peak = match.groups()
        elapsed = int(hours or 0) * 3600 + int(minutes) * 60 + float(seconds)
        work = os.path.relpath(log, build).split(os.sep)[0]
        steps.append((work, os.path.basename(log)[:-4], elapsed, int(peak) / 1e6))
    return steps


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    build = sys.argv[1]
    stages = read_stages(os.path.join(build, "stage_times.tsv"))
    seen, kept, folded = set(), [], 0
    for stage in stages:
        if stage[0] in seen and stage[3] < 2 and stage[4] == 0:
            folded += 1
            continue
        seen.add(stage[0])
        kept.append(stage)
    rows = [(name, start[11:19], end[11:19], f"{seconds / 60:.1f}", "ok" if status == 0 else f"exit {status}")
            for name, start, end, seconds, status in kept]
    print(table(("Stage", "Start (UTC)", "End (UTC)", "Minutes", "Status"), rows))
    if folded:
        print(f"\n{folded} rows of under two seconds for stages already listed (a later step finding them done) are not shown.")
    first = min(datetime.datetime.fromisoformat(stage[1].replace("Z", "+00:00")) for stage in stages)
    last = max(datetime.datetime.fromisoformat(stage[2].replace("Z", "+00:00")) for stage in stages)
    print(f"\nFirst start {first:%Y-%m-%d %H:%M}, last end {last:%Y-%m-%d %H:%M} UTC: "
          f"{(last - first).total_seconds() / 3600:.2f} hours.\n")
    steps = flow_steps(build)
    if steps:
        print(table(("Work folder", "Flow step", "Minutes", "Peak GB"),
                    [(work, step, f"{elapsed / 60:.1f}", f"{peak:.1f}") for work, step, elapsed, peak in steps]))


if __name__ == "__main__":
    main()
