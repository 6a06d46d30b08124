"""Excerpts of a revision's hand-off reports, as reStructuredText.

Usage: python3 scripts/handoff_excerpts.py VIEWS TITLE INTRO > runs/handoff_NAME.rst

VIEWS is the folder that make views (or make eco-views) wrote. TITLE heads
the page and INTRO is the paragraph under it, which names the run. For
each mode (func, shift), corner (slow, fast) and check (setup, hold) the
timing report's head is taken: its title, worst slack, total negative
slack, the first path's start and end points and its slack. For each rail
the IR report's six summary lines are taken. A missing report, or one
without any of these lines, stops the script with an error.
"""

import os
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
RAILS = ("VDD", "VSS")
IR_KEYS = (
    "Supply voltage",
    "Worstcase voltage",
    "Average voltage",
    "Average IR drop",
    "Worstcase IR drop",
    "Percentage drop",
)


def fail(message):
    sys.exit(f"handoff_excerpts: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def timing_excerpt(path):
    lines = read(path)
    if len(lines) < 3 or not lines[0].endswith("worst 20 paths"):
        fail(f"{path}: no report title")
    worst = lines[1].strip()
    tns = lines[2].strip()
    if not worst.startswith("worst slack") or not tns.startswith("tns"):
        fail(f"{path}: no worst slack or total negative slack")
    out = [lines[0], worst, tns]
    start = next((i for i, line in enumerate(lines) if line.startswith("Startpoint:")), None)
    if start is None:
        fail(f"{path}: no first path")
    # The start and end points, each with its indented continuation line.
    end = start + 1
    while end < len(lines) and lines[end].startswith(" "):
        end += 1
    if end >= len(lines) or not lines[end].startswith("Endpoint:"):
        fail(f"{path}: no end point of the first path")
    end += 1
    while end < len(lines) and lines[end].startswith(" "):
        end += 1
    out += lines[start:end]
    slack = next((line.strip() for line in lines[start:] if line.strip().endswith(")") and " slack (" in line), None)
    if slack is None:
        fail(f"{path}: no slack of the first path")
    first = slack.split()[0]
    if first != worst.split()[-1]:
        fail(f"{path}: first path slack {first} is not the worst slack {worst.split()[-1]}")
    out += ["...", slack]
    return out


def ir_excerpt(path):
    lines = read(path)
    out = []
    for key in IR_KEYS:
        line = next((line for line in lines if line.startswith(key)), None)
        if line is None:
            fail(f"{path}: no line '{key}'")
        out.append(line)
    return out


def block(name, lines):
    body = "\n".join("   " + line if line else "" for line in lines)
    return f"``{name}``\n\n.. code-block:: text\n\n{body}\n"


def main():
    if len(sys.argv) != 4:
        fail("usage: handoff_excerpts.py VIEWS TITLE INTRO")
    views, title, intro = sys.argv[1:]
    parts = [f"{title}\n{'=' * len(title)}\n", textwrap.fill(intro, 72) + "\n"]
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                name = f"timing_{mode}_{corner}_{check}.rpt"
                parts.append(block(name, timing_excerpt(os.path.join(views, name))))
    for rail in RAILS:
        name = f"ir_{rail}.rpt"
        parts.append(block(name, ir_excerpt(os.path.join(views, name))))
    sys.stdout.write("\n".join(parts))


if __name__ == "__main__":
    main()
