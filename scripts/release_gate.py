#!/usr/bin/env python3
"""usage: release_gate.py SEED_DIR [SEED_DIR ...]
       release_gate.py --self-test CASE_DIR [CASE_DIR ...] --work DIR

The first folder holds the run of the committed seed, the others the runs of
the further seeds. Every folder must hold these four files:

  pnr.log   the nextpnr log
  exit      the exit code of nextpnr, as text
  hold.txt  the report of scripts/hold_check.py --report
  cdc.txt   the output of scripts/cdc_check.py --netlist ... --routed ...

A seed is met when its log passes the rules of scripts/pnr_status.py with every
clock at PASS, hold.txt has the verdict line "hold met" (and neither a line
"hold failed" nor a line beginning "FAIL:"), and the last line of cdc.txt is
exactly "cdc_check: passed with routed delays". A log that pnr_status.py
rejects (a crash, no routing, a lost constraint) leaves its seed not met. The
other last lines that cdc_check.py writes are "cdc_check: passed on the
netlist only" and "cdc_check: failed, N errors" ("1 error" for one), and
neither counts as met.

The gate prints one line for each seed and passes only when the committed seed
and at least one further seed are met. A missing or unreadable file, an exit
code that is not a number, a hold report without its verdict line and a cdc.txt
with another last line fail the gate, whatever the other seeds show. A seed
whose log pnr_status.py rejects needs neither hold.txt nor cdc.txt.

With --self-test, each case folder holds seed folders seed1, seed2, ... and a
case.txt with one line "expect pass" or "expect fail TEXT", where TEXT must
appear in the gate's output, and any number of lines "status SEED pass" or
"status SEED fail TEXT", which run scripts/pnr_status.py on that seed's log
without --explore. Status files are written under the work folder.
"""
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pnr_status import StatusError, read_clocks

CDC_PASSED = "cdc_check: passed with routed delays"
CDC_OTHER = re.compile(r"^cdc_check: (passed on the netlist only|failed, [0-9]+ errors?)$")


class FileError(Exception):
    pass


def read_lines(folder, name):
    path = os.path.join(folder, name)
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise FileError(f"cannot read {path}: {error}")


def timing(folder):
    text = read_lines(folder, "exit")
    if len(text) != 1 or not re.fullmatch(r"-?[0-9]+", text[0].strip()):
        raise FileError(f"{os.path.join(folder, 'exit')} does not hold one exit code: {text[:2]}")
    read_lines(folder, "pnr.log")
    try:
        clocks = read_clocks(int(text[0]), os.path.join(folder, "pnr.log"))
    except StatusError as error:
        return False, f"timing not judged ({error})".replace("\n", "; ")
    missed = [f"{clock} {achieved:.2f} MHz against {target:.2f} MHz"
              for clock, (achieved, target, verdict) in sorted(clocks.items()) if verdict != "PASS"]
    if missed:
        return False, "timing missed (" + ", ".join(missed) + ")"
    return True, "timing met"


def hold(folder):
    lines = read_lines(folder, "hold.txt")
    path = os.path.join(folder, "hold.txt")
    if not lines or not lines[0].startswith("Hold check of "):
        raise FileError(f"{path} is not a report of hold_check.py")
    met = lines.count("hold met")
    failed = lines.count("hold failed")
    if met + failed != 1:
        raise FileError(f"{path} has {met + failed} verdict lines, not one")
    failures = [line for line in lines if line.startswith("FAIL: ")]
    if met and failures:
        raise FileError(f"{path} says hold met and lists {len(failures)} failures")
    if met:
        return True, "hold met"
    return False, "hold failed" + (f" ({failures[0][6:]})" if failures else "")


def crossings(folder):
    lines = [line for line in read_lines(folder, "cdc.txt") if line.strip()]
    path = os.path.join(folder, "cdc.txt")
    last = lines[-1].strip() if lines else ""
    if last == CDC_PASSED:
        return True, "routed crossing check passed"
    if CDC_OTHER.match(last):
        return False, "routed crossing check not passed (" + last[len("cdc_check: "):] + ")"
    raise FileError(f"{path} does not end in a verdict of cdc_check.py: '{last}'")


def gate(folders):
    unreadable = 0
    met = []
    for index, folder in enumerate(folders):
        role = "committed seed" if index == 0 else "further seed"
        try:
            results = [timing(folder)]
            # A run that cannot be judged has no route, so it has no hold or crossing report either.
            if not results[0][1].startswith("timing not judged"):
                results += [hold(folder), crossings(folder)]
        except FileError as error:
            print(f"{folder} ({role}): error, {error}")
            unreadable += 1
            met.append(False)
            continue
        good = all(passed for passed, _ in results)
        met.append(good)
        print(f"{folder} ({role}): {'met' if good else 'not met'}, " + ", ".join(text for _, text in results))

    further = sum(met[1:])
    if unreadable:
        print(f"release gate failed: {unreadable} of {len(folders)} seeds with a missing or unreadable file")
    elif not met[0]:
        print("release gate failed: the committed seed is not met")
    elif further == 0:
        print(f"release gate failed: none of the {len(folders) - 1} further seeds is met")
    else:
        print(f"release gate passed: the committed seed and {further} of {len(folders) - 1} further seeds are met")
        return 0
    return 1


# SELF-TEST

def run_case(folder, work):
    """Reasons why the case does not behave as its case.txt says, or an empty list."""
    try:
        lines = open(os.path.join(folder, "case.txt")).read().splitlines()
    except OSError as error:
        return [f"cannot read its case.txt: {error}"]
    expects, statuses, problems = [], [], []
    for raw in lines:
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] == "expect" and (words[1:] == ["pass"] or words[1:2] == ["fail"] and len(words) > 2):
            expects.append(words[1:])
        elif words[0] == "status" and (words[2:] == ["pass"] or words[2:3] == ["fail"] and len(words) > 3):
            statuses.append(words[1:])
        else:
            problems.append(f"unreadable line in case.txt: '{raw}'")
    if len(expects) != 1:
        problems.append(f"case.txt has {len(expects)} expect lines, not one")
    seeds = sorted((int(name[4:]), name) for name in os.listdir(folder)
                   if re.fullmatch(r"seed[0-9]+", name) and os.path.isdir(os.path.join(folder, name)))
    if not seeds or seeds[0][0] != 1:
        problems.append("no seed1 folder")
    if problems:
        return problems

    def verdict(command, expect):
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if expect[0] == "pass":
            good = result.returncode == 0
        else:
            good = result.returncode != 0 and " ".join(expect[1:]) in output
        return good, result.returncode, output

    folders = [os.path.join(folder, name) for _, name in seeds]
    good, code, output = verdict([sys.executable, os.path.abspath(__file__)] + folders, expects[0])
    if not good:
        problems.append(f"gate exit {code}, expected {' '.join(expects[0])}\n{output}")

    scripts = os.path.dirname(os.path.abspath(__file__))
    os.makedirs(work, exist_ok=True)
    for seed, *expect in statuses:
        seed_folder = os.path.join(folder, seed)
        try:
            code = open(os.path.join(seed_folder, "exit")).read().strip()
        except OSError as error:
            problems.append(f"status {seed}: {error}")
            continue
        command = [sys.executable, os.path.join(scripts, "pnr_status.py"), code,
                   os.path.join(seed_folder, "pnr.log"), os.path.join(work, f"{seed}.status")]
        good, result, output = verdict(command, expect)
        if not good:
            problems.append(f"status {seed}: exit {result}, expected {' '.join(expect)}\n{output}")
    return problems


def self_test(folders, work):
    if not folders:
        print("no case given")
        return 1
    failures = 0
    for folder in folders:
        name = os.path.basename(folder.rstrip("/"))
        problems = run_case(folder, os.path.join(work, name)) if os.path.isdir(folder) else ["no such case folder"]
        print(f"{'FAIL' if problems else 'PASS'} {name}")
        for problem in problems:
            print("    " + problem.rstrip().replace("\n", "\n    "))
        failures += bool(problems)
    print(f"{len(folders) - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--self-test"]:
        if len(arguments) < 4 or arguments[-2] != "--work":
            sys.exit(__doc__)
        return self_test(arguments[1:-2], arguments[-1])
    if not arguments or any(argument.startswith("-") for argument in arguments):
        sys.exit(__doc__)
    return gate(arguments)


if __name__ == "__main__":
    sys.exit(main())
