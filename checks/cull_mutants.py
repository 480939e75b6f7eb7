#!/usr/bin/env python3
"""Hand mutants of the view's cull decision on infinite determinants, killed by the view's unit testbench or the top-level testbench."""

import argparse
import concurrent.futures
import glob
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# the trees that the unit testbench reads through UNIT_ROOT
TREES = ["rtl", "models", "tests/unit"]

CULL = "rtl/ccp_view_cull.sv"
EXPONENT = "      exponent_max = value[30:23] == 8'hff;"
FRONT = "      front = !back_sign && !zero && !exponent_max;"
DEGENERATE = "      decide_degenerate[lane] = zero || exponent_max;"
BACK = "      decide_back[lane] = back_sign && !zero && !exponent_max;"
DECISION = "                         || (cull[CULL_DEGENERATE] && decide_degenerate[lane]));"
NAN = "(exponent_max && value[22:0] != '0)"

# name, original text, mutated text
# release_2_1 is the decision of release 2.1, in which the exponent test was
# the NaN test alone.
MUTANTS = [("release_2_1", EXPONENT, "      exponent_max = nan_of(value);")]
MUTANTS += [("exponent_bit%d_ignored" % bit, EXPONENT,
             EXPONENT.replace("value[30:23] ==", "(value[30:23] | 8'h%02x) ==" % (1 << bit))) for bit in range(8)]
MUTANTS += [
    ("exponent_needs_zero_fraction", EXPONENT, EXPONENT.replace(";", " && value[22:0] == '0;")),
    ("degenerate_nan_only", DEGENERATE, DEGENERATE.replace("exponent_max", NAN)),
    ("degenerate_zero_only", DEGENERATE, DEGENERATE.replace(" || exponent_max", "")),
    ("back_nan_only", BACK, BACK.replace("!exponent_max", "!" + NAN)),
    ("back_unmasked", BACK, BACK.replace(" && !exponent_max", "")),
    ("front_nan_only", FRONT, FRONT.replace("!exponent_max", "!" + NAN)),
    ("front_unmasked", FRONT, FRONT.replace(" && !exponent_max", "")),
    ("decision_degenerate_nan_only", DECISION, DECISION.replace("decide_degenerate[lane]", "(zero || %s)" % NAN)),
]


def make(arguments, log, timeout):
    with open(log, "w") as stream:
        try:
            return subprocess.run(["make", "--no-print-directory"] + arguments, cwd=ROOT, stdout=stream,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode == 0
        except subprocess.TimeoutExpired:
            stream.write("no verdict within %d s\n" % timeout)
            return False


def first_error(*logs):
    """The first failure that the logs report, from the first log that has one."""
    for log in logs:
        if not os.path.exists(log):
            continue
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
        for line in lines:
            if " ERROR test=" in line or line.startswith("ERROR") or "UNIT FAIL" in line or "no verdict" in line:
                return line.strip()
    return "no failure line in " + ", ".join(os.path.basename(log) for log in logs)


def prepare(work, name, mutation):
    """A copy of the head's RTL, models and unit testbenches, with the mutation applied."""
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    for tree in TREES:
        shutil.copytree(os.path.join(ROOT, tree), os.path.join(folder, "src", tree))
    if mutation:
        original, mutated = mutation
        path = os.path.join(folder, "src", CULL)
        with open(path) as stream:
            text = stream.read()
        if text.count(original) != 1:
            raise RuntimeError("%s: %r does not occur once in %s" % (name, original.strip(), CULL))
        with open(path, "w") as stream:
            stream.write(text.replace(original, mutated))
    return folder


def run(work, timeout, name, mutation):
    start = time.time()
    folder = prepare(work, name, mutation)
    copy = os.path.relpath(folder, ROOT) + "/src/"

    failures = []
    if not make(["unit-view", "UNIT_ROOT=" + copy, "UNIT_BUILD=" + os.path.relpath(folder, ROOT) + "/unit",
                 "UNIT_THREADS=1", "THREADS=1"], os.path.join(folder, "unit.log"), timeout):
        unit_logs = sorted(glob.glob(os.path.join(folder, "unit", "view", "*.log")))
        failures.append(("unit-view", first_error(*unit_logs, os.path.join(folder, "unit.log"))))

    # The top-level runs take the copy's RTL and the head's testbench and case files.
    with open(os.path.join(ROOT, "designs", "ccp_top.json")) as stream:
        design = json.load(stream)
    settings = ["ccp_top_RTL=" + " ".join(copy + path for path in design["files"]), "THREADS=1"]
    for number, plusargs in enumerate(design["bench"]["plusargs"]):
        log = os.path.join(folder, "run%d.log" % number)
        if not make(["bench-run", "BENCH_RUN_DIR=" + os.path.relpath(folder, ROOT) + "/run%d" % number,
                     "RUN=" + plusargs] + settings, log, timeout):
            failures.append((plusargs, first_error(log)))
    return name, failures, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default="build/cull_mutants", help="folder for the copies and logs")
    parser.add_argument("--jobs", type=int, default=3, help="mutants side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one make call")
    parser.add_argument("--only", nargs="*", help="names of the entries to run")
    arguments = parser.parse_args()

    work = os.path.abspath(os.path.join(ROOT, arguments.work))
    os.makedirs(work, exist_ok=True)
    entries = [(name, (original, mutated)) for name, original, mutated in MUTANTS]
    selected = [entry for entry in entries if not arguments.only or entry[0] in arguments.only]
    if arguments.only and len(selected) != len(arguments.only):
        print("unknown entry among: " + " ".join(arguments.only))
        return 1

    name, failures, seconds = run(work, arguments.timeout, "original", None)
    print("original: %s (%.0f s)" % ("passes" if not failures else "FAILS", seconds))
    if failures:
        for where, line in failures:
            print("  %s: %s" % (where, line))
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run, work, arguments.timeout, *entry) for entry in selected]
        results = [future.result() for future in futures]

    width = max(len(result[0]) for result in results)
    killed = 0
    with open(os.path.join(work, "summary.txt"), "w") as summary:
        for name, failures, seconds in results:
            killed += bool(failures)
            lines = ["%-*s  %-8s  %4.0f s  %s" % (width, name, "killed" if failures else "survived", seconds,
                                                  ", ".join(where for where, _ in failures))]
            lines += ["    %s: %s" % (where, line) for where, line in failures[:2]]
            for line in lines:
                print(line)
                summary.write(line + "\n")
    print("%d of %d killed" % (killed, len(results)))
    return 0 if killed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
