#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tests/cases/revision_tb.sv"
CELL_MODEL = "tests/cases/clock_gate_cell.sv"
CODE_PACKAGE = "tb/rs_code_pkg.sv"
PENDING = ROOT / "signoff" / "pending"
BUILD_SECONDS = 1200
RUN_SECONDS = 300

# Runs of the revision testbench that fail on this RTL, each with the key of its row in signoff/pending.
# They stay out of the extra bench, whose runs must all pass for the mutant check.
#   plusargs, pending key
RUNS = [
    ("+test=read_stream", "tag_macro_progress"),
    ("+test=stream_grant", "tag_macro_progress"),
]


def sources():
    design = json.loads((ROOT / "design.json").read_text())
    signoff = tomllib.loads((ROOT / "signoff" / "fellfield_ecc.toml").read_text())
    models = [model for macro in signoff.get("macro", []) for model in macro["model"]]
    return design["files"] + models + [CELL_MODEL, CODE_PACKAGE, BENCH]


def build_bench(folder, files, options=()):
    """Builds the revision testbench into folder/obj; gives its binary, or None after printing a FAIL line."""
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               *options, "--top-module", "revision_tb", "--Mdir", str(folder / "obj")] + list(files)
    log = folder / "build.log"
    try:
        with log.open("w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        print(f"FAIL build passed {BUILD_SECONDS} s ({log})")
        return None
    binary = folder / "obj" / "Vrevision_tb"
    if result.returncode != 0 or not binary.exists():
        print(f"FAIL build failed with exit {result.returncode} ({log})")
        return None
    return binary


def pending_keys(path):
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def main():
    parser = argparse.ArgumentParser(description="Runs the revision testbench's listed misses and judges them.")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "open_runs", help="build folder")
    parser.add_argument("--pending", type=pathlib.Path, default=PENDING, help="pending rows that make a miss OPEN")
    options = parser.parse_args()
    folder = options.build.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    keys = pending_keys(options.pending)

    binary = build_bench(folder, sources())
    if binary is None:
        return 1

    verdicts = []
    for plusargs, key in RUNS:
        name = plusargs.lstrip("+")
        log = folder / f"{name.replace('=', '_')}.log"
        try:
            result = subprocess.run([str(binary)] + plusargs.split(), cwd=ROOT, capture_output=True, text=True,
                                    timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            print(f"FAIL {name}: passed {RUN_SECONDS} s")
            verdicts.append("FAIL")
            continue
        log.write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        bench = [line for line in lines if line.startswith("BENCH ")]
        if not bench:
            print(f"FAIL {name}: no BENCH line, exit {result.returncode} ({log})")
            verdicts.append("FAIL")
        elif bench[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in bench):
            print(f"FAIL {name}: passes, so its row {key} in signoff/pending no longer holds ({log})")
            verdicts.append("FAIL")
        else:
            verdict = f"OPEN ({key})" if key in keys else "FAIL"
            verdicts.append(verdict.split()[0])
            print(f"{verdict} {name}")
            for line in bench:
                print(f"  {line}")

    if "FAIL" in verdicts:
        print("OPEN RUNS FAIL")
        return 1
    print("OPEN RUNS OPEN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
