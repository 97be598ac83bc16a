#!/usr/bin/env python3
# ==================================================================
# spare_check_bad.py : spare check on altered layouts
# ==================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

EDITS = {
    "move":       2,
    "resize":     2,
    "remove":     1,
    "untie":      2,
    "drop_group": 0,
    "chain":      1,
}
ITEMS = {"inputs", "counts", "distance", "ties", "scan", "unchanged"}
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Cases and record
# ------------------------------------------------------------------

def read_cases(path):
    cases = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) < 3 or words[2] not in EDITS or len(words) != 3 + EDITS[words[2]]:
                raise SystemExit(f"{path}:{number}: unreadable case")
            items = words[1].split(",")
            if not set(items) <= ITEMS:
                raise SystemExit(f"{path}:{number}: unknown item in {words[1]}")
            cases.append((words[0], items, words[2], words[3:]))
    if not cases:
        raise SystemExit(f"{path} holds no case")
    return cases


def read_record(path):
    entries = []
    with open(path) as stream:
        stream.readline()
        for line in stream:
            words = line.split()
            if len(words) == 5:
                entries.append(plain(words[0]))
    return entries


def first_of_kind(record, kind):
    pattern = re.compile(r".*g\d+_" + re.escape(kind) + r"_\d+$")
    for name in record:
        if pattern.match(name):
            return name
    raise SystemExit(f"the record holds no spare of kind {kind}")


def first_group(record):
    for name in record:
        if name.endswith("_tie"):
            return name[:-len("tie")]
    raise SystemExit("the record holds no tie cell")


# ------------------------------------------------------------------
# Altered copies
# ------------------------------------------------------------------

def alter_def(source, target, moved=None, resized=None, removed=(), removed_pins=()):
    """Copy of the DEF with the edits; a net left without a pin is dropped."""
    removed = set(removed)
    removed_pins = set(removed_pins)
    touched = {name for name, _ in removed_pins} | removed
    if moved:
        touched.add(moved[0])
    if resized:
        touched.add(resized[0])
    found = set()
    lines = []
    headers = {}
    section = None
    net_start = None
    net_pins = 0
    net_dropped = 0
    dropped_nets = 0
    with open(source) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    headers[section] = (len(lines), int(words[1]))
                elif words and words[0] in ("SPECIALNETS", "PINS"):
                    section = "skip"
                lines.append(line)
                continue
            if stripped.startswith("END "):
                section = None
                lines.append(line)
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                words = stripped.split()
                name = plain(words[1])
                if name in touched:
                    found.add(name)
                    if name in removed:
                        continue
                    if resized and name == resized[0]:
                        words[2] = resized[1]
                    if moved and name == moved[0]:
                        for index, word in enumerate(words):
                            if word in ("PLACED", "FIXED"):
                                words[index + 2] = str(int(words[index + 2]) + moved[1])
                                break
                    line = line[:len(line) - len(line.lstrip())] + " ".join(words) + "\n"
            elif section == "NETS":
                if stripped.startswith("- ") and net_start is None:
                    net_start = len(lines)
                    net_pins = 0
                    net_dropped = 0
                if net_start is not None and "(" in line:
                    def cut(match):
                        nonlocal net_pins, net_dropped
                        instance = plain(match.group(1))
                        if instance in removed or (instance, match.group(2)) in removed_pins:
                            found.add(instance)
                            net_dropped += 1
                            return ""
                        if not match.group(1).lstrip("-").isdigit() and match.group(1) != "*":
                            net_pins += 1
                        return match.group(0)
                    if any(name in line for name in touched):
                        line = re.sub(r" ?" + PIN.pattern, lambda match: cut(match), line)
                    else:
                        net_pins += sum(1 for match in PIN.finditer(line)
                                        if not match.group(1).lstrip("-").isdigit() and match.group(1) != "*")
                lines.append(line)
                if net_start is not None and stripped.endswith(";"):
                    if net_dropped and not net_pins:
                        del lines[net_start:]
                        dropped_nets += 1
                    net_start = None
                continue
            lines.append(line)

    missing = touched - found
    if missing:
        raise SystemExit(f"{source} lacks {', '.join(sorted(missing))}")
    for section, dropped in (("COMPONENTS", len(removed)), ("NETS", dropped_nets)):
        index, count = headers[section]
        lines[index] = f"{section} {count - dropped} ;\n"
    with open(target, "w") as stream:
        stream.writelines(lines)


def alter_chains(source, target, name):
    """Copy of the chains file with one more cell at the end of the first chain."""
    lines = open(source).read().splitlines()
    first = next(index for index, line in enumerate(lines) if line.startswith("chain "))
    words = lines[first].split()
    words[3] = str(int(words[3]) + 1)
    lines[first] = " ".join(words)
    end = next((index for index in range(first + 1, len(lines)) if lines[index].startswith("chain ")), len(lines))
    lines.insert(end, f"  {name}")
    Path(target).write_text("\n".join(lines) + "\n")


def make_case(case, arguments, record, work):
    name, _, edit, values = case
    layout = work / f"{name}.def"
    chains = arguments.chains
    if edit == "move":
        alter_def(arguments.layout, layout, moved=(first_of_kind(record, values[0]), int(values[1])))
    elif edit == "resize":
        alter_def(arguments.layout, layout, resized=(first_of_kind(record, values[0]), values[1]))
    elif edit == "remove":
        alter_def(arguments.layout, layout, removed=[first_of_kind(record, values[0])])
    elif edit == "untie":
        alter_def(arguments.layout, layout, removed_pins=[(first_of_kind(record, values[0]), values[1])])
    elif edit == "drop_group":
        group = first_group(record)
        alter_def(arguments.layout, layout, removed=[spare for spare in record if spare.startswith(group)])
    elif edit == "chain":
        layout = arguments.layout
        chains = work / f"{name}_chains.txt"
        alter_chains(arguments.chains, chains, first_of_kind(record, values[0]))
    return str(layout), str(chains)


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

def run_check(arguments, layout, chains, log):
    command = [sys.executable, str(Path(__file__).with_name("spare_check.py")),
               "--plan", arguments.plan, "--def", layout, "--record", arguments.record,
               "--chains", chains, "--lef", *arguments.lef]
    result = subprocess.run(command, capture_output=True, text=True)
    Path(log).write_text(result.stdout + result.stderr)
    items = dict(re.findall(r"^spare_(\w+): (PASS|FAIL)", result.stdout, re.MULTILINE))
    overall = re.search(r"^CHECK spares: (PASS|FAIL)$", result.stdout, re.MULTILINE)
    return result.returncode, overall.group(1) if overall else None, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    cases = read_cases(arguments.cases)
    record = read_record(arguments.record)
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = True

    status, overall, items = run_check(arguments, arguments.layout, arguments.chains, work / "good.log")
    failing = sorted(item for item, result in items.items() if result == "FAIL")
    if status == 0 and overall == "PASS" and not failing and len(items) == len(ITEMS):
        print("good: PASS")
    else:
        print(f"good: FAIL, the unaltered layout fails on {', '.join(failing) or 'no item'} (see {work / 'good.log'})")
        passed = False

    for case in cases:
        name, expected, _, _ = case
        layout, chains = make_case(case, arguments, record, work)
        status, overall, items = run_check(arguments, layout, chains, work / f"{name}.log")
        failing = sorted(item for item, result in items.items() if result == "FAIL")
        missed = [item for item in expected if items.get(item) != "FAIL"]
        caught = status != 0 and overall == "FAIL" and not missed
        others = [item for item in failing if item not in expected]
        note = f", also {', '.join(others)}" if others else ""
        if caught:
            print(f"{name}: PASS, fails on {', '.join(expected)}{note}")
            if layout != arguments.layout:
                Path(layout).unlink()
        else:
            print(f"{name}: FAIL, {', '.join(missed) or 'the check'} passed (see {work / (name + '.log')})")
            passed = False

    print(f"CHECK spare_check_bad: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
