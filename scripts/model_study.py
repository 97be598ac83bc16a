#!/usr/bin/env python3
# ==========================================================================
# model_study.py : noiseless decode study of the model and its variants
# ==========================================================================

import argparse
import concurrent.futures
import statistics
import subprocess
import sys
from pathlib import Path

# Variants: label, model build (10 or 11), plusargs
RELEASE_11 = "update levels at 16, shift towards zero"
VARIANTS = [
    ("release 1.0 model",                          "10", ["+model"]),
    ("channel's delay as seed",                    "10", ["+delay_rule=1"]),
    ("channel's delay and gains as seeds",         "10", ["+delay_rule=1", "+channel_gains=1"]),
    ("channel's delay, tracker held",              "10", ["+delay_rule=1", "+tracker_limit=0"]),
    ("delay by P / EB",                            "10", ["+delay_rule=2"]),
    ("delay by P / EB, residual 5 bits, tracker at 64", "10",
     ["+delay_rule=2", "+residual_bits=5", "+tracker_limit=64"]),
    ("update shift rounding",                      "10", ["+update_shift=1"]),
    ("update shift towards zero",                  "10", ["+update_shift=2"]),
    ("update levels at 16",                        "10", ["+update_level=16"]),
    ("update levels at 24",                        "10", ["+update_level=24"]),
    ("update levels at 16, rounding",              "10", ["+update_level=16", "+update_shift=1"]),
    (RELEASE_11,                                   "10", ["+update_level=16", "+update_shift=2"]),
    ("release 1.1 model",                          "11", ["+model"]),
]

# Shorter runs: with noise, and at other step sizes
SIDE_RUNS = [
    ("release 1.0 model, noise 10",                "10", ["+model", "+noise=10"]),
    ("release 1.1 model, noise 10",                "11", ["+model", "+noise=10"]),
    ("release 1.0 model, noise 20",                "10", ["+model", "+noise=20"]),
    ("release 1.1 model, noise 20",                "11", ["+model", "+noise=20"]),
] + [
    (f"release {name} model, step size {step}", build, ["+model", f"+step_low={step}", f"+step_high={step}"])
    for step in (4, 5, 8, 9, 10) for name, build in (("1.0", "10"), ("1.1", "11"))
]


def run_part(binary, args, seed, frames):
    command = [binary, f"+seed={seed}", f"+frames={frames}"] + args
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    lines = [line.split()[1:] for line in output.splitlines() if line.startswith("FRAME ")]
    if len(lines) != frames:
        raise RuntimeError(f"{' '.join(command)} gave {len(lines)} frames, not {frames}")
    return [[int(value) for value in line] for line in lines]


def summarize(rows):
    frames = len(rows)
    wrong = [row for row in rows if row[9] > 0]
    data_bits = sum((row[2] - row[3]) // 2 for row in rows)
    gain_error = statistics.mean(
        abs(row[15 + k] - row[11 + k]) for row in rows for k in range(4))
    return {
        "frames": frames,
        "wrong": len(wrong),
        "wrong_mu6": sum(1 for row in wrong if row[4] == 6),
        "wrong_mu7": sum(1 for row in wrong if row[4] == 7),
        "bits": sum(row[9] for row in rows),
        "ber": sum(row[9] for row in rows) / data_bits,
        "first_8": sum(1 for row in wrong if row[10] < 8),
        "seed_off": 100.0 * sum(1 for row in rows if row[7] != row[6]) / frames,
        "final_off": 100.0 * sum(1 for row in rows if row[8] != row[6]) / frames,
        "gain_error": gain_error,
        "list": wrong,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release10", required=True)
    parser.add_argument("--release11", required=True)
    parser.add_argument("--frames", type=int, default=10000)
    parser.add_argument("--seeds", type=int, default=14)
    parser.add_argument("--side-frames", type=int, default=1500)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    binaries = {"10": options.release10, "11": options.release11}
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    runs = [(label, binaries[build], args, options.frames, 1) for label, build, args in VARIANTS]
    runs.append(("release 1.1 model, seeds 15 to 28", binaries["11"], ["+model"], options.frames,
                 options.seeds + 1))
    runs += [(label, binaries[build], args, options.side_frames, 1) for label, build, args in SIDE_RUNS]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        jobs = {}
        for label, binary, args, frames, first in runs:
            for seed in range(first, first + options.seeds):
                jobs[pool.submit(run_part, binary, args, seed, frames)] = label
        for job in concurrent.futures.as_completed(jobs):
            results.setdefault(jobs[job], []).extend(job.result())

    # table
    header = ("Variant", "Frames", "Wrong", "mu 6", "mu 7", "Bits", "First 8",
              "Seed off", "Final off", "Seed gain err")
    rows = []
    for label, _, _, _, _ in runs:
        figures = summarize(results[label])
        rows.append((label, f"{figures['frames']:,}", str(figures["wrong"]), str(figures["wrong_mu6"]),
                     str(figures["wrong_mu7"]), str(figures["bits"]) if figures["ber"] < 0.001
                     else f"BER {figures['ber']:.4f}", str(figures["first_8"]),
                     f"{figures['seed_off']:.1f} %", f"{figures['final_off']:.1f} %",
                     f"{figures['gain_error']:.2f}"))
        with open(out / (label.replace(" ", "_").replace("/", "by").replace(",", "").replace("'", "")
                         + ".wrong.txt"), "w") as stream:
            for row in figures["list"]:
                stream.write(" ".join(str(value) for value in row) + "\n")
    widths = [max(len(row[k]) for row in rows + [header]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    table = "\n".join(lines)
    (out / "study.rst").write_text(table + "\n")
    print(table)

    # the study's own form of release 1.1 must equal the patched model
    same = sorted(results["release 1.1 model"]) == sorted(results[RELEASE_11])
    print("model study: release 1.1 model and its study form agree" if same else
          "model study: FAIL, release 1.1 model and its study form differ")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
