#!/usr/bin/env python3
"""Single-point mutants of the top's branch gates, each run through the gating testbench.

Every mutant changes one place of rtl/ccp_clock_reset.sv, rtl/ccp_top.sv or
rtl/ccp_cfg_regs.sv in a copy of the sources under the work folder, and the
make target given by --target runs the testbench on that copy. A mutant is
killed when the target fails. The script fails when the unchanged copy does
not pass, when a mutation no longer matches the RTL, or when a mutant
survives.
"""

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

CLOCK_RESET = "rtl/ccp_clock_reset.sv"
TOP = "rtl/ccp_top.sv"
CFG_REGS = "rtl/ccp_cfg_regs.sv"

WAKE = "  assign wake = demand || pos_valid || idx_valid || config_access || merge_busy;"
RESET_SET = ("    if (!core_rst_n) begin\n"
             "      branch_idle_count <= '0;\n"
             "      branch_on <= 1'b1;")
WAKE_CLEAR = ("    end else if (wake) begin\n"
              "      branch_idle_count <= '0;")
THRESHOLD = "    end else if (branch_idle_count == 3'(IDLE_CYCLES)) begin"
COUNT = ("    end else if (branch_idle_count == 3'(IDLE_CYCLES)) begin\n"
         "      branch_on <= 1'b0;\n"
         "    end else begin\n"
         "      branch_idle_count <= branch_idle_count + 3'd1;")
ENABLE = "  assign branch_enable = branch_on || !core_rst_n;"
STAGING = "  assign staging_enable = branch_enable && (access || commit_pending || beat_next || !rst_n);"
ACCESS = "  assign access = request_sync || execute || respond || acknowledge;"
HTREE_DEMAND = ("    end else if (demand) begin\n"
                "      idle_count <= '0;")
HTREE_TEST = ("    .enable    (htree_on),\n"
              "    .test_mode (test_mode),")


def gate(name, port, value, enable="branch_enable"):
    """The text of one port connection of a gate instance, whose enable is given for its test port."""
    lines = [f"  ccp_clock_gate {name} (", "    .clk       (clk),"]
    if port == "enable":
        return "\n".join(lines + [f"    .enable    ({value}),"])
    return "\n".join(lines + [f"    .enable    ({enable}),", f"    .test_mode ({value}),"])


# name, file, original text, mutated text
MUTANTS = [
    ("wake_pos_valid", CLOCK_RESET, WAKE, WAKE.replace(" || pos_valid", "")),
    ("wake_idx_valid", CLOCK_RESET, WAKE, WAKE.replace(" || idx_valid", "")),
    ("wake_access", CLOCK_RESET, WAKE, WAKE.replace(" || config_access", "")),
    ("wake_merge", CLOCK_RESET, WAKE, WAKE.replace(" || merge_busy", "")),
    ("wake_htree", CLOCK_RESET, WAKE, WAKE.replace("demand || ", "")),
    ("threshold_3", CLOCK_RESET, THRESHOLD, THRESHOLD.replace("3'(IDLE_CYCLES)", "3'(IDLE_CYCLES - 1)")),
    ("threshold_5", CLOCK_RESET, THRESHOLD, THRESHOLD.replace("3'(IDLE_CYCLES)", "3'(IDLE_CYCLES + 1)")),
    # bit 0 of the idle count read as 1, as the sign-off's mutant 90 does
    ("count_bit0_stuck_1", CLOCK_RESET, COUNT, COUNT.replace("branch_idle_count ==", "(branch_idle_count | 3'd1) ==")
     .replace("<= branch_idle_count +", "<= (branch_idle_count | 3'd1) +")),
    ("count_kept_on_wake", CLOCK_RESET, WAKE_CLEAR, WAKE_CLEAR.replace("branch_idle_count <= '0;", "")),
    ("reset_clears_branch_on", CLOCK_RESET, RESET_SET, RESET_SET.replace("branch_on <= 1'b1;", "branch_on <= 1'b0;")),
    ("enable_without_reset", CLOCK_RESET, ENABLE, ENABLE.replace(" || !core_rst_n", "")),
    ("pos_ready_unmasked", TOP, "  assign pos_ready = position_ready && branch_on;",
     "  assign pos_ready = position_ready;"),
    ("pos_ready_by_htree", TOP, "  assign pos_ready = position_ready && branch_on;",
     "  assign pos_ready = position_ready && htree_on;"),
    ("batch_gate_no_scan", TOP, gate("u_batch_gate", "test_mode", "scan_en"),
     gate("u_batch_gate", "test_mode", "1'b0")),
    ("sequencer_gate_test_mode", TOP, gate("u_sequencer_gate", "test_mode", "scan_en"),
     gate("u_sequencer_gate", "test_mode", "test_mode")),
    ("staging_gate_no_scan", CFG_REGS, gate("u_staging_gate", "test_mode", "scan_en", "staging_enable"),
     gate("u_staging_gate", "test_mode", "1'b0", "staging_enable")),
    ("merge_gate_branch_on", TOP, gate("u_merge_gate", "enable", "branch_enable"),
     gate("u_merge_gate", "enable", "branch_on")),
    ("sequencer_gate_htree", TOP, gate("u_sequencer_gate", "enable", "branch_enable"),
     gate("u_sequencer_gate", "enable", "htree_on")),
    ("assembler_gate_open", TOP, gate("u_assembler_gate", "enable", "branch_enable"),
     gate("u_assembler_gate", "enable", "1'b1")),
    ("staging_gate_access", CFG_REGS, gate("u_staging_gate", "enable", "staging_enable"),
     gate("u_staging_gate", "enable", "access")),
    ("staging_gate_branches", CFG_REGS, gate("u_staging_gate", "enable", "staging_enable"),
     gate("u_staging_gate", "enable", "branch_enable")),
    ("staging_no_access", CFG_REGS, STAGING, STAGING.replace("access || ", "")),
    ("staging_no_pending", CFG_REGS, STAGING, STAGING.replace(" || commit_pending", "")),
    ("staging_no_beat", CFG_REGS, STAGING, STAGING.replace(" || beat_next", "")),
    ("staging_no_reset", CFG_REGS, STAGING, STAGING.replace(" || !rst_n", "")),
    ("staging_without_branches", CFG_REGS, STAGING, STAGING.replace("branch_enable && ", "")),
    ("access_from_execute", CFG_REGS, ACCESS, ACCESS.replace("request_sync || ", "")),
    ("htree_on_wake", CLOCK_RESET, HTREE_DEMAND, HTREE_DEMAND.replace("(demand)", "(wake)")),
    ("htree_gate_no_test", CLOCK_RESET, HTREE_TEST, HTREE_TEST.replace(".test_mode (test_mode)", ".test_mode (1'b0)")),
]

# Not mutated: the mask of idx_ready. The index skid's ready register is 1
# only while a batch is closed or open, and such a batch keeps the branches
# awake, so the register is already 0 in every cycle in which the mask acts.

# sources that a run reads besides the RTL, linked into every copy
SHARED = ["models", "tb", "tests/cases", "tests/unit/ccp_top_gating_tb.sv"]


def prepare(work, name, mutation):
    """Lays out a copy of the sources with one mutation and returns its folder."""
    folder = os.path.join(work, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    for path in SHARED:
        os.makedirs(os.path.dirname(os.path.join(folder, path)) or folder, exist_ok=True)
        os.symlink(os.path.join(ROOT, path), os.path.join(folder, path))
    if mutation is not None:
        path, original, mutated = mutation
        target = os.path.join(folder, path)
        with open(target) as stream:
            text = stream.read()
        count = text.count(original)
        if count != 1:
            raise ValueError(f"{name}: the original text occurs {count} times in {path}")
        with open(target, "w") as stream:
            stream.write(text.replace(original, mutated))
    return folder


def first_error(log):
    try:
        with open(log, errors="replace") as stream:
            lines = stream.read().splitlines()
    except OSError:
        return "no log"
    for line in lines:
        if "ERROR" in line or "error:" in line or "ssertion" in line:
            return line.strip()
    meaningful = [line for line in lines if line.strip() and not line.startswith("- ")]
    return meaningful[-1].strip() if meaningful else "empty log"


def run(work, target, timeout, name, mutation):
    start = time.time()
    try:
        folder = prepare(work, name, mutation)
    except ValueError as problem:
        return name, "not applied", str(problem), 0.0
    build = os.path.join(folder, "unit")
    command = ["make", "--no-print-directory", "-C", ROOT, target,
               f"UNIT_ROOT={os.path.relpath(folder, ROOT)}/", f"UNIT_BUILD={os.path.relpath(build, ROOT)}",
               "UNIT_THREADS=1"]
    log = os.path.join(folder, "make.log")
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
            failed = result.returncode != 0
            reason = "" if not failed else None
        except subprocess.TimeoutExpired:
            failed = True
            reason = f"no verdict within {timeout} s"
    if failed and reason is None:
        logs = [os.path.join(dirpath, file) for dirpath, _, files in os.walk(build) for file in files
                if file.endswith(".log") and not file.endswith("_build.log")]
        reason = first_error(logs[0]) if logs else first_error(log)
    return name, "killed" if failed else "survived", reason, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", default="build/gating_mutants", help="folder for the copies and logs")
    parser.add_argument("--target", required=True, help="make target that runs the testbench on UNIT_ROOT")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--only", nargs="*", help="names of the mutants to run")
    arguments = parser.parse_args()

    work = os.path.abspath(os.path.join(ROOT, arguments.work))
    os.makedirs(work, exist_ok=True)
    selected = [mutant for mutant in MUTANTS if not arguments.only or mutant[0] in arguments.only]
    if arguments.only and len(selected) != len(arguments.only):
        print("unknown mutant among: " + " ".join(arguments.only))
        return 1

    name, verdict, reason, seconds = run(work, arguments.target, arguments.timeout, "original", None)
    print(f"original: {'passes' if verdict == 'survived' else 'FAILS'} ({seconds:.0f} s)")
    if verdict != "survived":
        print(f"  {reason}")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(run, work, arguments.target, arguments.timeout, mutant[0], mutant[1:])
                   for mutant in selected]
        for future in futures:
            results.append(future.result())

    width = max(len(result[0]) for result in results)
    with open(os.path.join(work, "summary.txt"), "w") as summary:
        for name, verdict, reason, seconds in results:
            line = f"{name:<{width}}  {verdict:<11}  {seconds:4.0f} s  {reason}"
            print(line)
            summary.write(line + "\n")
    killed = sum(1 for result in results if result[1] == "killed")
    print(f"{killed} of {len(results)} mutants killed")
    return 0 if killed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
