#!/usr/bin/env python3
# ==================================================================
# eco_compare.py : before-and-after table of an ECO against its release
# ==================================================================
#
# Reads the sign-off command's report.json of the release run and of
# the ECO run, and the state-loop logs of the own loop check on each
# layout, and writes one reStructuredText table: setup at SS, hold at
# SS and FF, every state loop, power, IR drop, cells added, removed,
# resized and moved, nets rerouted, DRC and router markers, coverage
# and mutants.  A figure that either side lacks, or a loop log that
# does not parse, stops the script with an error: no figure is left
# blank or taken as zero.
#
# Usage:
#   eco_compare.py --before REPORT --before-loops LOG --before-name R09
#                  --after REPORT --after-loops LOG --after-name R14
#                  [--out FILE]

import argparse
import json
import re
import sys


class Missing(Exception):
    pass


def load(path):
    with open(path) as handle:
        return json.load(handle)


def figure(report, key, name):
    figures = report.get("figures", {})
    if key not in figures or figures[key] is None:
        raise Missing(f"{name}: figure {key} is missing")
    return figures[key]


def item_text(report, check, item, name):
    checks = report.get("checks", {})
    if check not in checks:
        raise Missing(f"{name}: check {check} did not run")
    for entry in checks[check].get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise Missing(f"{name}: item {check}/{item} is missing")


def ir_drop(report, net, name):
    text = item_text(report, "ir", f"drop/{net}", name)
    found = re.match(r"\s*([0-9.]+) %", text)
    if not found:
        raise Missing(f"{name}: IR drop of {net} does not parse: {text}")
    return float(found.group(1))


def loops(path, name):
    states = {}
    verdict = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(\d+)\s+(\d+)\s+(-?[0-9.]+)\s+(\S.*)$", line)
            if found:
                states[int(found.group(1))] = (float(found.group(3)), found.group(4))
            if line.startswith("loop_slack:"):
                verdict = line.strip()
    if not states or verdict is None:
        raise Missing(f"{name}: no state loops or no verdict in {path}")
    return states, verdict


def status(report, check):
    return report.get("checks", {}).get(check, {}).get("status", "not run")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--before-loops", required=True)
    parser.add_argument("--before-name", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--after-loops", required=True)
    parser.add_argument("--after-name", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    before = load(args.before)
    after = load(args.after)
    b_name, a_name = args.before_name, args.after_name
    rows = []

    def ps(value):
        return f"{value * 1000:+.1f} ps"

    def both(label, key, form):
        rows.append((label, form(figure(before, key, b_name)),
                     form(figure(after, key, a_name))))

    both("setup, func, SS", "setup_slack_func_SS_ns", ps)
    both("hold, func, SS", "hold_slack_func_SS_ns", ps)
    both("hold, func, FF", "hold_slack_func_FF_ns", ps)
    both("setup, shift, SS", "setup_slack_shift_SS_ns", ps)

    b_loops, b_verdict = loops(args.before_loops, b_name)
    a_loops, a_verdict = loops(args.after_loops, a_name)
    if sorted(b_loops) != sorted(a_loops):
        raise Missing("the two loop logs name different states")
    for state in sorted(b_loops):
        rows.append((f"state loop {state}", f"{b_loops[state][0]:+.1f} ps",
                     f"{a_loops[state][0]:+.1f} ps"))

    both("power at the workload, TT", "power_mw", lambda v: f"{v:.2f} mW")
    both("leakage, TT", "leakage_power_mw", lambda v: f"{v:.3f} mW")
    rows.append(("IR drop VDD", f"{ir_drop(before, 'VDD', b_name):.2f} %",
                 f"{ir_drop(after, 'VDD', a_name):.2f} %"))
    rows.append(("IR drop VSS", f"{ir_drop(before, 'VSS', b_name):.2f} %",
                 f"{ir_drop(after, 'VSS', a_name):.2f} %"))

    both("synthesized cells", "synth_cells", lambda v: f"{v:,}")
    both("placed cells", "placed_cells", lambda v: f"{v:,}")
    both("cell area", "cell_area_um2", lambda v: f"{v:,.1f} um2")
    both("utilization of the core", "utilisation_pct", lambda v: f"{v:.1f} %")
    both("wire length", "wire_length_um", lambda v: f"{v:,.0f} um")

    for label, key in (("cells added", "cells_added"),
                       ("cells removed", "cells_removed"),
                       ("cells resized", "cells_resized"),
                       ("cells moved", "cells_moved"),
                       ("nets rerouted", "nets_rerouted")):
        rows.append((label, "--", f"{figure(after, key, a_name):,}"))

    both("DRC violations", "drc_violations", lambda v: f"{v:,}")
    both("DRC stock-deck markers", "drc_stock_markers", lambda v: f"{v:,}")
    both("router violations", "router_violations", lambda v: f"{v:,}")
    both("lines covered", "lines_percent", lambda v: f"{v:.1f} %")
    both("branches covered", "branches_percent", lambda v: f"{v:.1f} %")

    for label, item in (("mutants caught", "all"),
                        ("control mutants caught", "control")):
        texts = []
        for report, name in ((before, b_name), (after, a_name)):
            text = item_text(report, "mutants", item, name)
            found = re.search(r"(\d+) of (\d+) caught", text)
            if not found:
                raise Missing(f"{name}: mutants/{item} does not parse: {text}")
            texts.append(f"{found.group(1)} of {found.group(2)}")
        rows.append((label, texts[0], texts[1]))

    rows.append(("sign-off verdict", before.get("verdict", "none"),
                 after.get("verdict", "none")))
    rows.append(("loop check", b_verdict.split(":", 1)[1].strip(),
                 a_verdict.split(":", 1)[1].strip()))

    widths = [max(len(row[i]) for row in rows + [("Figure", b_name, a_name)])
              for i in range(3)]
    rule = "  ".join("=" * w for w in widths)
    lines = [".. Generated by scripts/eco_compare.py (make eco1-compare); do not edit.",
             "", rule,
             "  ".join(t.ljust(w) for t, w in zip(("Figure", b_name, a_name), widths)).rstrip(),
             rule]
    for row in rows:
        lines.append("  ".join(t.ljust(w) for t, w in zip(row, widths)).rstrip())
    lines.append(rule)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    try:
        main()
    except (Missing, OSError, ValueError, KeyError) as error:
        print(f"eco_compare: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
