#!/usr/bin/env python3
# ==================================================================
# eco_except.py : frozen exceptions committed against those written
# ==================================================================

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--written", required=True)
    options = parser.parse_args()

    with open(options.config, "rb") as stream:
        committed = tomllib.load(stream).get("frozen", {}).get("except")
    with open(options.written, "rb") as stream:
        written = tomllib.load(stream).get("except")
    if committed is None or written is None:
        print(f"ECO exceptions: FAIL, no except list in {options.config if committed is None else options.written}")
        return 1

    missing = sorted(set(written) - set(committed))
    extra = sorted(set(committed) - set(written))
    if missing or extra:
        print(f"ECO exceptions: FAIL, {len(missing)} written by the ECO but not in {options.config}, "
              f"{len(extra)} in it that the ECO did not write")
        for name in missing[:10]:
            print(f"  not committed: {name}")
        for name in extra[:10]:
            print(f"  not written:   {name}")
        return 1
    print(f"ECO exceptions: PASS, the {len(committed)} names of {options.config} are those that the ECO wrote")
    return 0


if __name__ == "__main__":
    sys.exit(main())
