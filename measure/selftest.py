#!/usr/bin/env python3
"""Runs a measurement on a bad input, which must end in FAIL with the expected reason."""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="what is wrong with the input")
    parser.add_argument("--expect", required=True, help="text that the report must contain")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = [line for line in result.stdout.splitlines() if line.strip()]
    verdict = lines[-1] if lines else "(no output)"
    failed = result.returncode != 0 and ": FAIL" in verdict
    found = args.expect in output
    print(f"case: {args.case}")
    print(f"  exit {result.returncode}, last line '{verdict}'")
    print(f"  expected text '{args.expect}' {'found' if found else 'NOT FOUND'}")
    if failed and found:
        print("  fails as expected")
        return 0
    print("  NOT AS EXPECTED")
    for line in output.splitlines()[-15:]:
        print(f"  | {line}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
