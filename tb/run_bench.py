#!/usr/bin/env python3
"""Run the testbench once per plusargs entry of a design description, as sign-off does, and print each verdict."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys
import time


def verdict(output, code):
    if "BENCH FAIL" in output:
        return re.search(r"BENCH FAIL.*", output)[0]
    if re.search(r"%(Error|Fatal)", output):
        return re.search(r"%(Error|Fatal).*", output)[0]
    if code:
        return f"exit code {code}"
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line for line in body.splitlines() if line.strip() and not line.startswith(("FIGURE ", "- "))]
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS at the end"
    return "BENCH PASS"


def run(program, words, period, log, minutes):
    argv = [str(program), "+verilator+seed+1", *words, f"+period_ns={period:g}"]
    start = time.monotonic()
    try:
        done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=minutes * 60)
        output, code = done.stdout, done.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode(errors="replace") + "\nBENCH FAIL: time-out\n", 1
    log.write_text(output)
    cpu = re.search(r"^- Verilator: .*cpu ([\d.]+) s", output, re.M)
    seconds = float(cpu[1]) if cpu else time.monotonic() - start
    figures = re.findall(r"^FIGURE (\w+) (\S+)", output, re.M)
    return verdict(output, code), seconds, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("program", type=pathlib.Path)
    parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
    parser.add_argument("--logs", type=pathlib.Path, default=pathlib.Path("build/tb"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--minutes", type=float, default=10)
    parser.add_argument("--only", nargs="*", default=[], help="plusargs entries to run, such as +test=reset")
    parser.add_argument("--expect-fail", metavar="PATTERN",
                        help="pass only if every run fails with a verdict that contains PATTERN")
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    entries = arguments.only or design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
    arguments.logs.mkdir(parents=True, exist_ok=True)

    def one(entry):
        name = re.sub(r"[^\w.,=+-]", "_", ",".join(word[1:] for word in entry.split()))
        return run(arguments.program, entry.split(), period, arguments.logs / f"run.{name}.log", arguments.minutes)

    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(one, entries))

    failed = 0
    for entry, (text, seconds, figures) in zip(entries, results):
        shown = " ".join(f"{name}={value}" for name, value in figures)
        print(f"{entry:24} {seconds:7.2f} s  {text}  {shown}".rstrip())
        if arguments.expect_fail is None:
            failed += text != "BENCH PASS"
        else:
            failed += arguments.expect_fail not in text
    total = sum(result[1] for result in results)
    if arguments.expect_fail is None:
        print(f"{len(entries) - failed} passed, {failed} failed, {total:.1f} s of simulation in all")
    else:
        print(f"{len(entries) - failed} failed as expected, {failed} did not, {total:.1f} s of simulation in all")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
