#!/usr/bin/env python3
# ==============================================================================
#  run_bench.py                      Runs a check bench and judges its log
# ==============================================================================

import argparse
import re
import subprocess
import sys

VERDICT = re.compile(r"^(PASS|FAIL)\s+(\S+)(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name on the bench's last verdict line")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print(f"FAIL  {args.name}  no simulator command")
        return 1

    # run
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=args.timeout)
        output, code = run.stdout, run.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace"), None
    except OSError as error:
        print(f"FAIL  {args.name}  {error}")
        return 1
    with open(args.log, "w") as log:
        log.write(output)

    # verdicts
    lines = [line for line in output.splitlines() if VERDICT.match(line)]
    for line in lines:
        print(line)
    failures = [line for line in lines if line.startswith("FAIL")]
    final = [line for line in lines if VERDICT.match(line).group(2) == args.name]

    if code is None:
        print(f"FAIL  {args.name}  timed out after {args.timeout} s, log in {args.log}")
        return 1
    if code != 0:
        print(f"FAIL  {args.name}  simulator exit {code}, log in {args.log}")
        return 1
    if not final:
        print(f"FAIL  {args.name}  the bench ended without a verdict, log in {args.log}")
        return 1
    if failures:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
