#!/usr/bin/env python3
# ==================================================================
# handoff_manifest.py : manifest of the hand-off set
# ==================================================================

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    # Optional locks off, so that reading the status never rewrites the index.
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    result = subprocess.run(["git", *words], capture_output=True, text=True, env=environment)
    return result.stdout if result.returncode == 0 else None


def commit_line():
    commit = git("rev-parse", "HEAD")
    if commit is None:
        return "not a git checkout"
    changes = git("status", "--porcelain")
    if changes is None:
        return f"{commit.strip()}, work tree not readable"
    count = len(changes.splitlines())
    tree = "work tree clean" if count == 0 else f"work tree with {count} changed or untracked files"
    return f"{commit.strip()}, {tree}"


def signoff_lines(report_path, figures_path, hashes):
    """The run's name and verdict, and whether it judged these files."""
    if not os.path.isfile(report_path):
        return [("Sign-off run", f"none, no {report_path}")]
    with open(report_path) as stream:
        report = json.load(stream)
    lines = [("Sign-off run", f"{report.get('name')}, SIGNOFF {report.get('verdict')}, "
                              f"{report_path} (SHA-256 {sha256(report_path)})")]

    judged = set(report.get("inputs", {}).values())
    for label, digest in hashes:
        state = "judged by this run" if digest in judged else "not among this run's inputs"
        lines.append(("", f"{label} {state}"))

    # The record holds the figures rounded to six significant digits.
    if os.path.isfile(figures_path):
        figures = report.get("figures", {})
        # The record keeps one set of rows for each configuration.
        with open(figures_path) as stream:
            rows = [row for row in csv.DictReader(stream) if row.get("name") == report.get("name")]
        differ = [row["figure"] for row in rows
                  if not isinstance(figures.get(row["figure"]), (int, float))
                  or float(row["value"]) != float(f"{figures[row['figure']]:.6g}")]
        if not rows:
            lines.append(("", f"{figures_path} holds no figures of {report.get('name')}"))
        elif not differ:
            lines.append(("", f"{figures_path} holds this run's {len(rows)} figures"))
        else:
            lines.append(("", f"{figures_path} holds another run of {report.get('name')} "
                              f"({len(differ)} of {len(rows)} figures differ)"))
    else:
        lines.append(("", f"no {figures_path}"))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--report", required=True, help="report.json of the whole sign-off run")
    parser.add_argument("--figures", required=True, help="figures recorded from a sign-off run (CSV)")
    parser.add_argument("--layout-def", required=True, help="DEF of the final layout")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--spef-corner", required=True)
    parser.add_argument("--extraction-rules", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--checks", nargs="+", required=True, help="result files of the SDC check")
    parser.add_argument("--layout-timing", required=True,
                        help="the router's worst slacks of the layout with and without joint switching")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    files = []
    for root, _, names in os.walk(args.folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.abspath(path) != os.path.abspath(args.out):
                files.append(os.path.relpath(path, args.folder))
    files.sort(key=lambda name: (os.sep in name, name))
    table = [(name, os.path.getsize(os.path.join(args.folder, name)),
              sha256(os.path.join(args.folder, name))) for name in files]
    digests = {name: digest for name, _, digest in table}

    gds = f"{args.design}.gds"
    if gds not in digests or not os.path.isfile(args.layout_def):
        sys.exit(f"handoff_manifest: no {gds} in {args.folder} or no {args.layout_def}")
    judged = [(gds, digests[gds]), (f"final DEF {args.layout_def}", sha256(args.layout_def))]

    results = []
    for path in args.checks:
        with open(path) as stream:
            results += [line.split(", ", 1)[1].strip() for line in stream if line.startswith("handoff_sta: PASS")]
    if not results:
        sys.exit("handoff_manifest: the SDC check left no result")

    header = [("Design", args.design), ("Commit", commit_line())]
    header += signoff_lines(args.report, args.figures, judged)
    header += [
        ("Parasitics", f"{os.path.basename(args.spef)} at {args.spef_corner} RC, from "
                       f"{os.path.basename(args.extraction_rules)}, the platform's only extraction rules, "
                       f"used at every corner"),
        ("Constraints", f"{', '.join(os.path.basename(name) for name in args.sdc)}, plain SDC in ps and fF, "
                        f"port delays on the register nearest the mean clock arrival at SS"),
    ]
    header += [("SDC check" if index == 0 else "", line) for index, line in enumerate(results)]
    header += [("Joint inputs", f"the layout's own reports add the router's delay for inputs of a gate that "
                                f"switch together, which a plain timer and the sign-off leave out; "
                                f"{os.path.relpath(args.layout_timing, args.folder)} gives each worst slack "
                                f"with and without it")]

    width = max(len(name) for name in files)
    with open(args.out + ".tmp", "w") as stream:
        title = f"{args.design.upper()} hand-off set"
        stream.write(f"{title}\n{'=' * len(title)}\n\n")
        for label, text in header:
            stream.write(f"{label:<14}{text}\n")
        stream.write(f"\nEvery file of the set is listed below with its size and SHA-256.\n\n")
        stream.write(f"{'File':<{width}}  {'Bytes':>12}  SHA-256\n")
        for name, size, digest in table:
            stream.write(f"{name:<{width}}  {size:>12}  {digest}\n")
    os.replace(args.out + ".tmp", args.out)
    print(f"handoff_manifest: {len(table)} files in {args.out}")


if __name__ == "__main__":
    main()
