#!/usr/bin/env python3
"""Core-period sweep of the testbench.

The ring clock is asynchronous to the core clock, so the bench must pass at
any ratio and phase between them. This script runs every bench run of each
design's configuration on that design's compiled bench at each core period
given, side by side, and judges each log as the bench target does: a clean
exit, no BENCH FAIL or error line, and BENCH PASS as the last BENCH line and
the last line that is not a note. A missing bench binary, a run that does not
finish within the time-out, or a log that cannot be judged fails.

Writes one line a run and a table of designs against periods, and exits 1 if
any run failed or could not run.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

FAIL_LINE = re.compile(r"^BENCH FAIL|%Error|Assertion failed|ERROR:|error:", re.M)


def bench_runs(design_json):
    with open(design_json) as handle:
        plusargs = json.load(handle)["bench"]["plusargs"]
    if not plusargs:
        raise SystemExit(f"{design_json}: no bench runs listed")
    return plusargs


def judge(log_text, status):
    if status != 0:
        return False, f"exit status {status}"
    failure = FAIL_LINE.search(log_text)
    if failure:
        line = log_text[failure.start():].splitlines()[0]
        return False, line
    bench_lines = [line for line in log_text.splitlines() if line.startswith("BENCH ")]
    if not bench_lines or bench_lines[-1] != "BENCH PASS":
        return False, "no BENCH PASS at the end"
    other = [line for line in log_text.splitlines() if line and not line.startswith("- ")]
    if other[-1] != "BENCH PASS":
        return False, f"output after BENCH PASS: {other[-1]}"
    return True, "pass"


def run_one(binary, plusargs, period, log_path, timeout):
    arguments = [binary] + plusargs.split() + [f"+period_ns={period}"]
    start = time.monotonic()
    try:
        result = subprocess.run(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, text=True, errors="replace")
        text, status = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        text += f"\nsweep: time-out after {timeout} s\n"
        status = -1
    except OSError as error:
        text, status = f"sweep: cannot run {binary}: {error}\n", -1
    seconds = time.monotonic() - start
    with open(log_path, "w") as handle:
        handle.write(text)
    passed, reason = judge(text, status)
    return passed, reason, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", action="append", required=True, metavar="NAME=BINARY=JSON",
                        help="a design name, its compiled bench and the configuration that lists its runs")
    parser.add_argument("--periods", required=True, help="core periods in ns, separated by spaces")
    parser.add_argument("--out", required=True, help="folder for the logs and the summary")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    args = parser.parse_args()

    periods = args.periods.split()
    if not periods:
        raise SystemExit("no periods given")
    jobs = []
    designs = []
    for item in args.design:
        name, binary, design_json = item.split("=", 2)
        designs.append(name)
        for plusargs in bench_runs(design_json):
            run = plusargs.replace("+", "").replace(" ", ",")
            for period in periods:
                log_dir = os.path.join(args.out, name, period)
                os.makedirs(log_dir, exist_ok=True)
                jobs.append((name, run, period, binary, plusargs, os.path.join(log_dir, run + ".log")))
    runs = sorted({job[1] for job in jobs}, key=[job[1] for job in jobs].index)

    results = {}
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(run_one, job[3], job[4], job[2], job[5], args.timeout): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            name, run, period, _, _, log_path = futures[future]
            passed, reason, seconds = future.result()
            results[(name, run, period)] = (passed, reason, seconds)
            if not passed:
                print(f"FAIL  {name}  {run}  {period} ns  {seconds:.1f} s  {reason}  (see {log_path})", flush=True)

    lines = []
    failed = sum(1 for value in results.values() if not value[0])
    lines.append(f"core-period sweep: {len(results)} runs, {len(results) - failed} passed, {failed} failed, "
                 f"{time.monotonic() - start:.0f} s with {args.jobs} jobs")
    for name in designs:
        lines.append("")
        lines.append(f"{name}: run against core period (ns); . passes, F fails")
        width = max(len(run) for run in runs)
        lines.append(" " * width + "  " + " ".join(f"{period:>6}" for period in periods))
        for run in runs:
            cells = []
            for period in periods:
                value = results.get((name, run, period))
                cells.append(f"{'.' if value and value[0] else 'F':>6}")
            lines.append(f"{run:<{width}}  " + " ".join(cells))
        seconds = {period: sum(results[(name, run, period)][2] for run in runs if (name, run, period) in results)
                   for period in periods}
        lines.append(f"{'seconds, all runs':<{width}}  " + " ".join(f"{seconds[period]:>6.0f}" for period in periods))
    lines.append("")
    for key in sorted(results):
        passed, reason, seconds = results[key]
        if not passed:
            lines.append(f"FAIL  {key[0]}  {key[1]}  {key[2]} ns: {reason}")
    summary = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary)
    print(summary, end="")
    return 1 if failed or len(results) != len(jobs) else 0


if __name__ == "__main__":
    sys.exit(main())
