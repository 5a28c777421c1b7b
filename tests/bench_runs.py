#!/usr/bin/env python3
# ==============================================================================
#  bench_runs.py                     Runs the testbench and judges each run
# ==============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

SOURCE = re.compile(r"^latency source: (.+)$")
FIGURE = re.compile(r"^FIGURE (\S+) (\d+)$")


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(output, code, source):
    """Reason why a run failed, or None when it passed."""
    if code is None:
        return "timed out"
    lines = [line.strip() for line in output.splitlines()]
    bench = [line for line in lines if line.startswith("BENCH ")]
    failed = [line for line in bench if line.startswith("BENCH FAIL")]
    if failed:
        return failed[0]
    if code != 0:
        return f"simulator exit {code}"
    if not bench or bench[-1] != "BENCH PASS" or len(bench) != 1:
        return "the bench ended without BENCH PASS"
    sources = [SOURCE.match(line).group(1) for line in lines if SOURCE.match(line)]
    if source and sources != [source]:
        return f"latency source {', '.join(sources) or 'not printed'}, expected {source}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True, help="name on the last verdict line")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--design", default="design.json", help="takes the runs of its bench")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run, instead of the design's runs")
    parser.add_argument("--source", help="latency source that every run must print")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print(f"FAIL  {args.name}  no simulator command")
        return 1

    # runs
    runs = args.run
    if not runs:
        try:
            with open(args.design) as handle:
                runs = json.load(handle)["bench"]["plusargs"]
        except (OSError, KeyError, ValueError) as error:
            print(f"FAIL  {args.name}  no runs in {args.design}: {error}")
            return 1
    if not runs:
        print(f"FAIL  {args.name}  no runs")
        return 1
    os.makedirs(args.log_dir, exist_ok=True)

    failures = 0
    for plusargs in runs:
        name = run_name(plusargs)
        log_path = os.path.join(args.log_dir, name + ".log")
        try:
            run = subprocess.run(command + shlex.split(plusargs), stdout=subprocess.PIPE,
                                 stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
            output, code = run.stdout, run.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or ""
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            code = None
        except OSError as error:
            output, code = str(error), 127
        with open(log_path, "w") as log:
            log.write(output)

        reason = judge(output, code, args.source)
        figures = " ".join(f"{match.group(1)} {match.group(2)}"
                           for match in map(FIGURE.match, output.splitlines()) if match)
        if reason:
            failures += 1
            print(f"FAIL  {name}  {reason}, log in {log_path}")
        else:
            print(f"PASS  {name}  {figures}".rstrip())

    if failures:
        print(f"FAIL  {args.name}  {failures} of {len(runs)} runs failed")
        return 1
    print(f"PASS  {args.name}  {len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
