#!/usr/bin/env python3
"""The grade's bench patch for the START first edge, run on good and bad designs.

grade/02_bench_start.patch changes two things in the grade's copy of the top-level testbench:
the count of an iteration starts on the first core edge after the end of the START data phase,
and a START cut by a fabric reset ends its data phase after the wait state of a CONTROL write.
This script builds the grade's tree bench (make fast-tree writes build/fast/tree) against its
RTL and against copies of that RTL damaged in build/bench_start, and checks each run against
the outcome it must have:

  grade        the 12 sign-off runs at core_clk 0.909 ns and fabric_clk 4.0 ns: all pass
  release      the 12 runs at the release 1.1 clocks, 1.0 and 4.0 ns: all pass, and the
               cycle figures beside those of the bench without this patch
  ratio        start_handshake (seed 8) with fabric_clk at five and six core periods, at core
               periods of 1.0 and 0.909 ns: passes with this patch; without it, fails first
               in the START cut by the fabric reset at 1.0 and 5.0, 1.0 and 6.0, and 0.909
               and 5.454 ns, and passes at 0.909 and 4.545 ns
  iter_late    RTL copy whose ITER_CYCLES count starts one core cycle later in every second
               iteration: the workload fails, first at the ITER_CYCLES offset check
  arm_late_6   RTL copy whose capture arms 6 core cycles late, after the interface's bound
               of 8 cycles: the workload (plain STARTs) fails, and start_handshake fails at
               its first START cut by a fabric reset
  arm_late_5   RTL copy whose capture arms 5 core cycles late, at the bound: all of the
               above pass, so the bench holds the bound and nothing tighter

Every run and its outcome are printed; the script exits 1 if any run has the wrong outcome, if
a run ends without BENCH PASS or BENCH FAIL, or if a damage cannot be applied. Options: --jobs N
(runs side by side, default 4).
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TREE = ROOT / "build/fast/tree"
OUT = ROOT / "build/bench_start"
PATCH = ROOT / "grade/02_bench_start.patch"

RTL = ["sync_2ff", "clock_gate", "sram_256x64", "sram_128x64", "sram_256x128", "dpd_ahb", "dpd_bcast",
       "dpd_capture", "dpd_cdc", "dpd_fft", "dpd_fft_cmul", "dpd_fma", "dpd_fma_booth", "dpd_fma_csa",
       "dpd_fma_lzc", "dpd_fma_unpack", "dpd_gram", "dpd_gram_convert", "dpd_gram_period", "dpd_lane",
       "dpd_lane_booth", "dpd_lane_multiply", "dpd_prodgen", "dpd_prodgen_multiplier",
       "dpd_prodgen_squarer", "dpd_rotate", "dpd_rotate_bins", "dpd_rotate_unity", "dpd_seq",
       "dpd_solver", "dpd_solver_core", "dpd_solver_dispatch", "dpd_solver_narrow", "dpd_solver_seed",
       "dpd_solver_stream", "dpd_twiddle", "walvis_dpd"]

TESTS = ["workload", "masks", "saturation", "singular", "ahb", "core_reset", "fabric_reset",
         "start_handshake", "readback_handshake", "both_resets", "backpressure", "alignment"]

CASES = TREE / "tests/cases/top"


# DAMAGED COPIES
def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise SystemExit(f"cannot damage {what}: the text to replace is found {text.count(old)} times")
    return text.replace(old, new)


def iter_late(rtl):
    path = rtl / "dpd_seq.sv"
    text = path.read_text()
    text = replace_once(text, """  always_ff @(posedge clk) begin
    if (rst)
      elapsed <= 32'd0;
    else if (take)
      elapsed <= 32'd1;""", """  logic every_second;
  always_ff @(posedge clk) begin
    if (rst)
      every_second <= 1'b0;
    else if (take)
      every_second <= !every_second;
  end

  always_ff @(posedge clk) begin
    if (rst)
      elapsed <= 32'd0;
    else if (take)
      elapsed <= every_second ? 32'd0 : 32'd1;""", "dpd_seq.sv")
    path.write_text(text)


def arm_late(cycles):
    def damage(rtl):
        path = rtl / "dpd_capture.sv"
        text = path.read_text()
        text = replace_once(text, "  assign capturing = arm | armed;", f"""  logic [{cycles - 1}:0] arm_delay;
  logic arm_late;
  always_ff @(posedge clk) begin
    if (rst)
      arm_delay <= '0;
    else
      arm_delay <= {{arm_delay[{cycles - 2}:0], arm}};
  end
  assign arm_late = arm_delay[{cycles - 1}];

  assign capturing = arm_late | armed;""", "dpd_capture.sv")
        text = replace_once(text, "        if (arm) begin", "        if (arm_late) begin", "dpd_capture.sv")
        path.write_text(text)
    return damage


# BUILDS
def build(name, bench, damage=None):
    folder = OUT / name
    rtl = folder / "rtl"
    shutil.copytree(TREE / "rtl", rtl)
    if damage:
        damage(rtl)
    files = [str(p) for p in sorted((TREE / "tb/models").glob("*.sv"))]
    files += [str(p) for p in sorted((TREE / "tb/cells").glob("*.sv"))]
    files += [str(rtl / f"{n}.sv") for n in RTL] + [str(bench)]
    command = ["verilator", "--binary", "--timing", "--build-jobs", "4", "-Wno-fatal", "--top-module",
               "walvis_tb", "-Mdir", str(folder / "obj"), "-o", "walvis_tb"] + files
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"build {name} failed, see {folder / 'build.log'}")
    return folder / "obj/walvis_tb"


def run(binary, name, args):
    log = binary.parent.parent / f"{name}.log"
    with open(log, "w") as handle:
        try:
            subprocess.run([str(binary)] + args, stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            pass
    text = log.read_text(errors="replace")
    fails = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    passed = any(line.startswith("BENCH PASS") for line in text.splitlines()) and not fails
    ended = passed or bool(fails)
    return {"log": log, "text": text, "fails": fails, "passed": passed, "ended": ended}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    if not (TREE / "tb/walvis_tb.sv").exists():
        raise SystemExit("build/fast/tree/tb/walvis_tb.sv is missing: run make fast-tree first")
    if "$ceil" not in (TREE / "tb/walvis_tb.sv").read_text():
        raise SystemExit("the grade's tree bench does not carry grade/02_bench_start.patch")
    shutil.rmtree(OUT, ignore_errors=True)
    OUT.mkdir(parents=True)

    # The bench without the patch: the tree's bench with the patch taken back.
    before = OUT / "walvis_tb_before.sv"
    shutil.copy(TREE / "tb/walvis_tb.sv", before)
    if subprocess.run(["patch", "-s", "-R", str(before), str(PATCH)]).returncode != 0:
        raise SystemExit("cannot take the patch back from the tree's bench")
    after = TREE / "tb/walvis_tb.sv"

    builds = {"after": (after, None), "before": (before, None), "iter_late": (after, iter_late),
              "arm_late_6": (after, arm_late(6)), "arm_late_5": (after, arm_late(5))}
    with concurrent.futures.ThreadPoolExecutor(max(1, options.jobs // 2)) as pool:
        futures = {name: pool.submit(build, name, bench, damage) for name, (bench, damage) in builds.items()}
        binaries = {name: future.result() for name, future in futures.items()}

    # RUNS: (group, build, run name, plusargs, outcome, cut_start), outcome "pass" or "fail"; a run
    # with cut_start set that fails must fail first in the START cut by the fabric reset.
    def args(test, seed, period, fabric=None):
        line = [f"+test={test}", f"+seed={seed}", f"+cases={CASES}", f"+period_ns={period}"]
        return line + ([f"+fabric_period_ns={fabric}"] if fabric else [])

    plan = []
    for seed, test in enumerate(TESTS, 1):
        plan.append(("grade", "after", f"{test}_{seed}_grade", args(test, seed, 0.909, 4.0), "pass", None))
        plan.append(("release", "after", f"{test}_{seed}_release", args(test, seed, 1.0), "pass", None))
    plan.append(("release", "before", "workload_1_release", args("workload", 1, 1.0), "pass", None))
    for core in (1.0, 0.909):
        for ratio in (5, 6):
            fabric = round(core * ratio, 3)
            # The fault shows only at some phases of the two clocks: the bench without the patch
            # passes at 0.909 and 4.545 ns with this seed's phase.
            before = "pass" if (core, ratio) == (0.909, 5) else "fail"
            for bench, outcome in (("before", before), ("after", "pass")):
                plan.append(("ratio", bench, f"start_handshake_8_{core}_{fabric}",
                             args("start_handshake", 8, core, fabric), outcome, True))
    plan.append(("iter_late", "iter_late", "workload_1_grade", args("workload", 1, 0.909, 4.0), "fail", None))
    for name, outcome in (("arm_late_6", "fail"), ("arm_late_5", "pass")):
        plan.append((name, name, "workload_1_grade", args("workload", 1, 0.909, 4.0), outcome, None))
        plan.append((name, name, "start_handshake_8_grade", args("start_handshake", 8, 0.909, 4.0), outcome, True))

    with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda item: run(binaries[item[1]], item[2], item[3]), plan))

    wrong = 0
    figures = {}
    for (group, bench, name, plusargs, outcome, cut_start), result in zip(plan, results):
        if not result["ended"]:
            verdict = "NO END"
            wrong += 1
        else:
            got = "pass" if result["passed"] else "fail"
            verdict = "as required" if got == outcome else "WRONG"
            wrong += got != outcome
        line = f"{group:10s} {bench:10s} {name:36s} {'PASS' if result['passed'] else 'FAIL'}  {verdict}"
        print(line)
        for fail in result["fails"][:2]:
            print(f"    {fail}")
        for match in re.finditer(r"^\S+ ns\] workload iteration .*$", result["text"], re.M):
            print(f"    {match.group(0)}")
        for match in re.finditer(r"^FIGURE (\w+) (\d+)$", result["text"], re.M):
            figures[(bench, name, match.group(1))] = match.group(2)
        if group == "iter_late" and result["fails"] and "earlier iterations" not in result["fails"][0]:
            print("    WRONG: the first failure must be the ITER_CYCLES offset check")
            wrong += 1
        if cut_start is not None and result["fails"]:
            # start_handshake notes each START after its iteration, so the first failure falls in
            # the START after the last one noted: fabric resets 1 to 8 fabric cycles after the
            # address phase, where 2 cuts the START at the edge that ends its data phase.
            lines = result["text"].splitlines()
            first = next(i for i, text in enumerate(lines) if text.startswith("BENCH FAIL"))
            noted = [re.search(r"fabric reset (\d+) fabric cycles after the START", text) for text in lines[:first]]
            noted = [int(match.group(1)) for match in noted if match]
            failing = (noted[-1] if noted else 0) + 1
            kind = "cut by the fabric reset at the end of its data phase" if failing == 2 else "not cut"
            print(f"    first failure in the START with the fabric reset {failing} fabric cycles after its address phase ({kind})")
            if failing != 2:
                print("    WRONG: the first failure must fall in the START cut by the fabric reset")
                wrong += 1

    for (bench, name, figure), value in sorted(figures.items()):
        if name.startswith("workload"):
            print(f"figure {figure} {value} ({bench} bench, {name})")

    total = len(plan)
    print(f"{total - wrong} of {total} runs have the required outcome")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
