#!/usr/bin/env python3
# ============================================================================
# worst_paths.py : worst setup and hold path per mode and corner
# ============================================================================
"""Writes the worst setup and hold path of every mode at SS and FF from a
sign-off run's timing reports (OUT/timing/MODE/CORNER/{setup,hold}.rpt), as
the text that a run record under runs/ carries.

    runs/worst_paths.py build/signoff/downham_nfc > runs/r05_worst_paths.txt
"""

import re
import sys
from pathlib import Path

MODES = ("full_rate", "compat_rate", "scan_shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")

SLACK = re.compile(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(report):
    """Each path of a report as (slack in ps, lines)."""
    found = []
    block = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            block = [line]
            continue
        if block is None:
            continue
        block.append(line)
        match = SLACK.match(line)
        if match:
            found.append((float(match.group(1)) * 1000.0, block))
            block = None
    if block is not None:
        raise ValueError(f"{report}: a path without a slack line")
    return found


def summary(slack, block):
    """Start, end, group and the lines where the time goes."""
    text = "\n".join(block)
    start = re.search(r"^Startpoint: (\S+)\s+\((.*)\)", text, re.M)
    end = re.search(r"^Endpoint: (\S+)\s+\((.*)\)", text, re.M)
    group = re.search(r"^Path Group: (.*)$", text, re.M)
    if not (start and end and group):
        raise ValueError("a path without its start, end or group")
    lines = [f"  start  {start.group(1)} ({start.group(2)})",
             f"  end    {end.group(1)} ({end.group(2)})",
             f"  group  {group.group(1)}, slack {slack:.1f} ps",
             "  path (delay and arrival in ns):"]
    table = False
    for line in block:
        if line.startswith("-----"):
            table = True
            continue
        if table and re.search(r"\s[\^v] \S+ \(|clock|library|max_delay|min_delay|uncertainty|pessimism|data (arrival|required)", line):
            lines.append("    " + line.strip())
    return lines


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT")
    root = Path(sys.argv[1]) / "timing"
    output = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                report = root / mode / corner / f"{check}.rpt"
                if not report.is_file():
                    sys.exit(f"worst_paths: {report} not found")
                found = paths(report)
                if not found:
                    sys.exit(f"worst_paths: no path in {report}")
                slack, block = min(found, key=lambda item: item[0])
                output.append(f"{mode} {corner} {check}: worst of {len(found)} reported paths")
                output.extend(summary(slack, block))
                output.append("")
    sys.stdout.write("\n".join(output))


if __name__ == "__main__":
    main()
