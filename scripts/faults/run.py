#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import faultlib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MINIMUM_ROWS = 3

# A faulted design that yosys cannot elaborate does not build, and its row has to leave the table.
ELABORATE = ('yosys -q -p "read_verilog -lib +/lattice/cells_io.vh; read_slang --top tgen_top '
             '--blackboxed-module DP16KD --blackboxed-module IFS1P3BX --blackboxed-module IFS1P3DX '
             '--blackboxed-module OFS1P3BX --blackboxed-module OFS1P3DX '
             '$(yosys-config --datdir)/lattice/cells_bb_ecp5.v sim/dp16kd.sv sim/iologic.sv rtl/tgen_pkg.sv '
             '$(ls rtl/*.sv | grep -v /tgen_pkg.sv | tr \'\\n\' \' \'); hierarchy -check -top tgen_top"')
BUILD_STEP = {".sv": ELABORATE}


def copy_tree(root, files, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    for path in files:
        destination = os.path.join(target, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, path), destination)


# Settings that point a check at files outside its scratch tree are dropped, so that
# every check builds and reads only the tree it was given.
OUTSIDE = ("BUILD", "TB_BUILD", "TB_RTL", "MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")


def run_check(command, tree, log, timeout):
    environment = {k: v for k, v in os.environ.items() if k not in OUTSIDE}
    started = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(["bash", "-c", command], cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=environment)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = "timeout"
    return code, time.monotonic() - started


def tail(log, count=15):
    with open(log, errors="replace") as handle:
        return "".join("    | " + line for line in handle.readlines()[-count:])


def main():
    parser = argparse.ArgumentParser(description="Apply each planted fault to a scratch tree and run its check.")
    parser.add_argument("--root", default=ROOT, help="tree to copy, by default this checkout")
    parser.add_argument("--table", default=os.path.join(ROOT, "scripts", "faults", "faults.tsv"))
    parser.add_argument("--work", default=os.path.join(ROOT, os.environ.get("BUILD", "build"), "faults"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds per check run")
    parser.add_argument("--only", nargs="*", help="row ids to run; the table rules are still checked")
    parser.add_argument("--jobs", type=int, default=3, help="checks run side by side")
    args = parser.parse_args()

    passed = failed = 0

    def report(ok, message):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + message, flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    # TABLE RULES
    rows, errors = faultlib.read_table(args.table)
    for error in errors:
        report(False, error)
    active = [r for r in rows if r["status"] == "active"]
    constraint = [r for r in active if r["operator"] == "constraint_setting"]
    report(len(active) >= MINIMUM_ROWS, "table has %d active faults, at least %d needed" % (len(active), MINIMUM_ROWS))
    report(len(constraint) >= 1, "table has %d active constraint or flow faults, at least 1 needed" % len(constraint))
    for row in rows:
        if row["status"] != "active":
            print("---- %s %s, not run (%s)" % (row["id"], row["status"], row["note"]))
    if args.only:
        active = [r for r in active if r["id"] in args.only]

    # SNAPSHOT OF THE TREE
    # Every copy is made from one snapshot, so the baseline and the faults see the same files.
    os.makedirs(args.work, exist_ok=True)
    source = os.path.join(args.work, "source")
    copy_tree(args.root, faultlib.repo_files(args.root), source)
    files = faultlib.repo_files(source)

    # LOCATE AND MUTATE
    planned = []
    for row in active:
        try:
            path, index, old, new, how = faultlib.mutate(row, source, files)
        except LookupError as error:
            report(False, "%s cannot be applied: %s" % (row["id"], error))
            continue
        print("---- %s %s at %s:%d (%s)\n     - %s\n     + %s"
              % (row["id"], row["operator"], path, index + 1, how, old.strip(), new.strip()), flush=True)
        planned.append((row, path, index, new))

    # BASELINE ON THE CLEAN TREE
    baseline = {}
    steps = [BUILD_STEP.get(os.path.splitext(path)[1]) for _, path, _, _ in planned]
    commands = list(dict.fromkeys([s for s in steps if s] + [row["check"] for row, _, _, _ in planned]))

    # Each check gets a clean tree of its own, because checks that run side by
    # side would otherwise build into the same folders.
    def run_clean(number, command):
        clean = os.path.join(args.work, "clean-%d" % number)
        copy_tree(source, files, clean)
        log = os.path.join(args.work, "clean-%d.log" % number)
        return (command, log) + run_check(command, clean, log, args.timeout)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_clean, range(len(commands)), commands))
    for command, log, code, seconds in results:
        baseline[command] = code == 0
        reason = "exit 127, the check cannot run: command not found" if code == 127 else "exit %s" % code
        report(code == 0, "clean tree passes `%s` (%s, %.0f s, log %s)" % (command, reason, seconds, log))
        if code != 0:
            print(tail(log), end="")

    # EACH FAULT
    def run_fault(row, path, index, new):
        """Runs one fault in a tree of its own and returns what report() and print() are to say."""
        build = BUILD_STEP.get(os.path.splitext(path)[1])
        if build and not baseline[build]:
            return [(False, "%s not run: the clean tree does not build" % row["id"], "")]
        if not baseline[row["check"]]:
            return [(False, "%s not caught: `%s` already fails on the clean tree" % (row["id"], row["check"]), "")]
        tree = os.path.join(args.work, row["id"])
        copy_tree(source, files, tree)
        lines = faultlib.read_lines(os.path.join(tree, path))
        lines[index] = new
        with open(os.path.join(tree, path), "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines))
        if build:
            log = os.path.join(args.work, row["id"] + "-build.log")
            code, seconds = run_check(build, tree, log, args.timeout)
            if code != 0:
                return [(False, "%s does not build, so the row must leave the table (log %s)" % (row["id"], log),
                         tail(log, 5))]
        log = os.path.join(args.work, row["id"] + ".log")
        code, seconds = run_check(row["check"], tree, log, args.timeout)
        caught = code != 0
        said = [(caught, "%s %s by `%s` (exit %s, %.0f s, log %s)"
                 % (row["id"], "caught" if caught else "NOT caught", row["check"], code, seconds, log), tail(log, 3))]
        if caught:
            keep = os.path.join(args.work, row["id"] + "-logs")
            shutil.rmtree(keep, ignore_errors=True)
            for base, _, names in os.walk(os.path.join(tree, "build")):
                for name in names:
                    if name.endswith(".log"):
                        os.makedirs(keep, exist_ok=True)
                        shutil.copy2(os.path.join(base, name), keep)
            shutil.rmtree(tree)
        return said

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda plan: run_fault(*plan), planned))
    for said in outcomes:
        for ok, message, text in said:
            report(ok, message)
            print(text, end="")

    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
