#!/usr/bin/env python3
import subprocess
import sys

USAGE = "expect_failure.py NAME EXPECTED LOG -- COMMAND..."


def main():
    if len(sys.argv) < 6 or sys.argv[4] != "--":
        print(f"usage: {USAGE}")
        return 2
    name, expected_file, log_file = sys.argv[1:4]
    command = sys.argv[5:]
    with open(expected_file) as handle:
        expected = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    # A bad input passes the test only when the check fails on it, and for each expected reason.
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    with open(log_file, "w") as handle:
        handle.write(output)
    lines = output.splitlines()
    # A label that begins "ERROR: " is the start of a testbench's error line; any other names the
    # check's own "FAIL label:" line.
    prefixes = {label: label if label.startswith("ERROR: ") else f"FAIL {label}:" for label in expected}
    missing = [label for label in expected if not any(line.startswith(prefixes[label]) for line in lines)]
    if result.returncode == 0 or missing or not expected:
        reason = "the check passed a bad input" if result.returncode == 0 else \
            f"no FAIL line for {', '.join(missing)}" if missing else "no FAIL line is expected"
        print(f"FAIL self-test {name}: {reason} (exit {result.returncode}, log {log_file})")
        return 1
    print(f"PASS self-test {name}: exit {result.returncode} with {len(expected)} expected FAIL lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
