#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import statistics
import subprocess
import sys
import time
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tests/cases/write_rate_tb.sv"
CELL_MODEL = "tests/cases/clock_gate_cell.sv"
CODE_PACKAGE = "tb/rs_code_pkg.sv"
PENDING = ROOT / "signoff" / "pending"

ENTRIES = (16, 32)
SEEDS = range(1, 21)
PROCESSES = 4
BUILD_SECONDS = 1200
RUN_SECONDS = 120

TESTS = {
    "partial": ["partial_rd_old_interval_cycles", "partial_write_interval_cycles", "partial_write_to_rd_old_cycles",
                "partial_rd_fill_requests", "partial_wr_check_requests", "read_latency_cycles"],
    "partial_miss": ["partial_miss_rd_old_interval_cycles", "partial_miss_write_interval_cycles",
                     "partial_miss_write_to_rd_old_cycles", "partial_miss_rd_fill_requests",
                     "partial_miss_wr_check_requests", "read_latency_cycles"],
    "stream": ["stream_gbps", "stream_refused_cycles", "read_latency_cycles"],
    "scatter": ["scatter_gbps", "scatter_refused_cycles", "read_latency_cycles"],
    "evict": ["evict_gbps", "evict_refused_cycles", "evict_dfi_write_share", "read_latency_cycles"],
    "mixed": ["mixed_gbps", "mixed_refused_cycles", "read_latency_cycles"],
    "interleave": ["interleave_gbps", "interleave_refused_cycles", "read_latency_cycles"],
    "stride": ["stride_gbps", "stride_refused_cycles", "read_latency_cycles"],
    "partial_full": ["partial_full_gbps", "partial_full_refused_cycles", "partial_full_refused_full_cycles",
                     "partial_full_refused_partial_cycles", "partial_full_burst_cycles",
                     "partial_full_rd_old_interval_cycles", "read_latency_cycles"],
}

# Targets from the Fellfield-ECC design plan, sections Pending entries and Macro access budget. A figure is
# judged on its worst seed, against the specification's figure and against the derived bound, each where
# one is given. The tolerance covers events cut by the window edges. At the target rates a window holds at
# least 170 RD_OLD requests (1,500 cycles at 8.6) or 2,400 codewords, so one event either side moves an interval
# by under 0.6% and a throughput by under 0.05%, and one line moves the evicting stream by 0.3%. That stream is
# bounded by the DFI write beats, eight WR_DATA and two WR_CHECK for every line. The interleaved and strided
# streams are measured over one whole pass, so their tolerance covers only the rounding of the figure. The
# bursts of partial and full writes are measured over 12 whole bursts, each at least one entry life of 138
# cycles, and a burst at either end of the window that starts a cycle early or late moves the figure by under
# 0.1%, so the partial-write tolerance of 1% is kept.
#   figure, entries, specification, derived bound, sense, tolerance, pending key
TARGETS = [
    ("partial_rd_old_interval_cycles", 32, 4.0, 4.31, "at most", 0.01, "partial_write_interval"),
    ("partial_rd_old_interval_cycles", 16, None, 8.63, "at most", 0.01, "partial_write_interval"),
    ("partial_miss_rd_old_interval_cycles", 32, None, 16.5, "at most", 0.01, "partial_write_interval"),
    ("partial_miss_rd_old_interval_cycles", 16, None, 16.5, "at most", 0.01, "partial_write_interval"),
    ("stream_gbps", None, 28.8, None, "at least", 0.002, "write_stream_throughput"),
    ("stream_refused_cycles", None, 0, None, "at most", 0.0, "write_stream_throughput"),
    ("scatter_gbps", None, 28.8, None, "at least", 0.002, "write_stream_throughput"),
    ("scatter_refused_cycles", None, 0, None, "at most", 0.0, "write_stream_throughput"),
    ("evict_gbps", None, None, 23.04, "at least", 0.01, "write_stream_throughput"),
    ("mixed_gbps", None, 28.8, None, "at least", 0.002, None),
    ("interleave_gbps", None, None, 14.4, "at least", 0.002, "interleaved_stream_throughput"),
    ("stride_gbps", None, None, 14.4, "at least", 0.002, "interleaved_stream_throughput"),
    ("partial_full_gbps", 16, None, 16.70, "at least", 0.01, "partial_full_throughput"),
    ("partial_full_gbps", 32, None, 20.03, "at least", 0.01, "partial_full_throughput"),
    ("read_latency_cycles", None, 11, None, "exactly", 0.0, None),
]

FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)$")
FILE_LINE = re.compile(r"^(\d+) (\w+) (\d+) (\w+) (-?[0-9]+(?:\.[0-9]+)?)$")


def low_priority():
    pathlib.Path("/proc/self/oom_score_adj").write_text("1000")


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    signoff = tomllib.loads((ROOT / "signoff" / "fellfield_ecc.toml").read_text())
    models = [model for macro in signoff.get("macro", []) for model in macro["model"]]
    return design["files"] + models + [CELL_MODEL, CODE_PACKAGE, BENCH]


def build(folder, entries, files, threads):
    target = folder / f"entries{entries}"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--top-module", "write_rate_tb", f"-GPENDING_ENTRIES={entries}", "--Mdir", str(target)] + files
    log = folder / f"build{entries}.log"
    try:
        with log.open("w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS, preexec_fn=low_priority)
    except subprocess.TimeoutExpired:
        return None, f"build at {entries} entries passed {BUILD_SECONDS} s ({log})"
    binary = target / "Vwrite_rate_tb"
    if result.returncode != 0 or not binary.exists():
        return None, f"build at {entries} entries failed with exit {result.returncode} ({log})"
    return binary, None


def run(binary, folder, entries, test, seed):
    log = folder / "logs" / f"entries{entries}_{test}_{seed}.log"
    try:
        result = subprocess.run([str(binary), f"+test={test}", f"+seed={seed}"], cwd=folder, capture_output=True,
                                text=True, timeout=RUN_SECONDS, preexec_fn=low_priority)
    except subprocess.TimeoutExpired:
        log.write_text("")
        return {}, [f"{entries} entries, {test}, seed {seed}: passed {RUN_SECONDS} s"]
    log.write_text(result.stdout + result.stderr)
    return parse_run(result.stdout, result.returncode, f"{entries} entries, {test}, seed {seed} ({log})")


def parse_run(text, returncode, name):
    figures = {}
    problems = []
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    for line in text.splitlines():
        if line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            if not match:
                problems.append(f"{name}: unparsed line '{line}'")
            elif match.group(1) in figures:
                problems.append(f"{name}: {match.group(1)} printed twice")
            else:
                figures[match.group(1)] = float(match.group(2))
    if returncode != 0:
        problems.append(f"{name}: exit {returncode}")
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        problems.append(f"{name}: " + (next((line for line in verdicts if line.startswith("BENCH FAIL")), None) or "no BENCH PASS"))
    return figures, problems


def run_all(folder):
    problems = []
    results = {}
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "logs").mkdir(exist_ok=True)
    files = sources()

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(ENTRIES)) as pool:
        builds = {entries: pool.submit(build, folder, entries, files, PROCESSES // len(ENTRIES)) for entries in ENTRIES}
    binaries = {}
    for entries, future in builds.items():
        binary, problem = future.result()
        if problem:
            problems.append(problem)
        else:
            binaries[entries] = binary

    jobs = [(entries, test, seed) for entries in binaries for test in TESTS for seed in SEEDS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=PROCESSES) as pool:
        futures = {job: pool.submit(run, binaries[job[0]], folder, *job) for job in jobs}
    for job, future in futures.items():
        figures, run_problems = future.result()
        results[job] = figures
        problems += run_problems

    with (folder / "figures.txt").open("w") as output:
        for (entries, test, seed), figures in sorted(results.items()):
            for name, value in figures.items():
                output.write(f"{entries} {test} {seed} {name} {value:g}\n")
    return results, problems


def read_figures(path):
    results = {}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = FILE_LINE.match(line.strip())
        if not match:
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        entries, test, seed, name, value = match.groups()
        job = (int(entries), test, int(seed))
        if job[0] not in ENTRIES or test not in TESTS:
            problems.append(f"{path}:{number}: no such build or test")
            continue
        if name in results.setdefault(job, {}):
            problems.append(f"{path}:{number}: {name} given twice")
        results[job][name] = float(value)
    return results, problems


def pending_keys(path):
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def collect(results, problems):
    values = {}
    for entries in ENTRIES:
        for test, names in TESTS.items():
            jobs = [job for job in results if job[0] == entries and job[1] == test]
            if not jobs:
                problems.append(f"{entries} entries, {test}: no run")
            for job in jobs:
                for name in names:
                    if name not in results[job]:
                        problems.append(f"{entries} entries, {test}, seed {job[2]}: no figure {name}")
                    else:
                        values.setdefault((name, entries), []).append(results[job][name])
                for name in results[job]:
                    if name not in names:
                        problems.append(f"{entries} entries, {test}, seed {job[2]}: unexpected figure {name}")
    return values


def judge(values, keys):
    rows = []
    verdicts = []
    for (name, entries), seen in sorted(values.items()):
        row = [name, str(entries), str(len(seen)), f"{statistics.mean(seen):.3f}", f"{min(seen):g}", f"{max(seen):g}"]
        targets = [target for target in TARGETS if target[0] == name and target[1] in (None, entries)]
        if not targets:
            rows.append(row + ["", "", "", "reported"])
            continue
        _, _, specification, derived, sense, tolerance, key = targets[0]
        for source, goal in (("specification", specification), ("derived", derived)):
            if goal is None:
                continue
            if sense == "at most":
                worst = max(seen)
                met = worst <= goal * (1 + tolerance)
            elif sense == "at least":
                worst = min(seen)
                met = worst >= goal * (1 - tolerance)
            else:
                worst = max(seen, key=lambda value: abs(value - goal))
                met = all(value == goal for value in seen)
            if met:
                verdict = "PASS"
            elif key and key in keys:
                verdict = f"OPEN ({key})"
            else:
                verdict = "FAIL"
            verdicts.append(verdict.split()[0])
            rows.append(row + [source, f"{sense} {goal:g}, {tolerance:.1%}, worst {worst:g}", verdict])
            row = ["", "", "", "", "", ""]
    return rows, verdicts


def print_table(rows):
    header = ["figure", "entries", "runs", "mean", "min", "max", "against", "judged", "verdict"]
    widths = [max(len(line[column]) for line in rows + [header]) for column in range(len(header))]
    for line in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Measures the write rates at the pins and judges them.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "rates", help="build folder")
    parser.add_argument("--figures", type=pathlib.Path, help="judge this figures file instead of running")
    parser.add_argument("--pending", type=pathlib.Path, default=PENDING, help="pending rows that make a miss OPEN")
    options = parser.parse_args()
    started = time.time()

    if options.figures:
        results, problems = read_figures(options.figures)
    else:
        results, problems = run_all(options.build.resolve())
    values = collect(results, problems)
    rows, verdicts = judge(values, pending_keys(options.pending))

    print_table(rows)
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"rate check: {len(results)} runs in {time.time() - started:.0f} s")
    if problems or "FAIL" in verdicts:
        print("RATE CHECK FAIL")
        return 1
    print("RATE CHECK OPEN" if "OPEN" in verdicts else "RATE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
