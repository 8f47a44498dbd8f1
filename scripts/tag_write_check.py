#!/usr/bin/env python3
"""Runs the revision testbench with its tag-write check (TAG_WRITE_CHECK) on the RTL.

The check tests, in every cycle that writes a line-state row to the tag macro, that the row
chosen ahead of the cache controller's decision (check_cache.sv, tag_write_entry) is the row
that the decision names. Each run must pass and make at least one such write. With --bad the
RTL is copied, the buffer's own write-back entry is inverted in the copy, and the check must
fail with its own message on the first run that writes a row.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import open_runs  # noqa: E402

ROOT = open_runs.ROOT
RUN_SECONDS = 300
TESTS = ["flush", "scatter", "grant_evict", "slice_place", "slice_place_mix", "slot_free", "miss_sweep",
         "reservation", "lsb_writeback"]
MESSAGE = "tag macro write of set"
# the default choice of tag_write_entry, and its inversion for the bad input
GOOD = "      tag_write_entry = wb_entry;\n    end"
BAD = "      tag_write_entry = ~wb_entry;\n    end"


def run(binary, folder, test):
    log = folder / f"{test}.log"
    try:
        result = subprocess.run([str(binary), f"+test={test}"], cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"passed {RUN_SECONDS} s"
    log.write_text(result.stdout + result.stderr)
    return result.stdout.splitlines(), log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "tag_write_check", help="build folder")
    parser.add_argument("--bad", action="store_true", help="judge a copy of the RTL with the wrong write-back row")
    options = parser.parse_args()
    folder = options.build.resolve()
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    sources = open_runs.sources()

    if options.bad:
        copy = folder / "rtl"
        copy.mkdir()
        cache = ROOT / "rtl" / "check_cache.sv"
        text = cache.read_text()
        if text.count(GOOD) != 1:
            print("FAIL the default choice of tag_write_entry was not found once in rtl/check_cache.sv")
            return 1
        (copy / "check_cache.sv").write_text(text.replace(GOOD, BAD))
        sources = [str(copy / "check_cache.sv") if source == "rtl/check_cache.sv" else source for source in sources]

    binary = open_runs.build_bench(folder, sources, ["+define+TAG_WRITE_CHECK"])
    if binary is None:
        return 1

    if options.bad:
        for test in TESTS:
            lines, log = run(binary, folder, test)
            if lines is None:
                print(f"FAIL {test}: {log}")
                return 1
            if any(line.startswith("BENCH FAIL") and MESSAGE in line for line in lines):
                print(f"TAG WRITE CHECK BAD: {test} fails on the wrong row, as it must ({log})")
                return 0
        print("FAIL the check passed the wrong write-back row on every run")
        return 1

    failed = False
    for test in TESTS:
        lines, log = run(binary, folder, test)
        if lines is None:
            print(f"FAIL {test}: {log}")
            failed = True
            continue
        counts = [line for line in lines if line.startswith("TAG ROW WRITES ")]
        bench = [line for line in lines if line.startswith("BENCH ")]
        if not counts or not bench:
            print(f"FAIL {test}: no BENCH or TAG ROW WRITES line ({log})")
            failed = True
        elif bench[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
            print(f"FAIL {test}: {bench[0]} ({log})")
            failed = True
        elif counts[-1].split()[3].rstrip(",") == "0":
            print(f"FAIL {test}: no line-state row was written to the tag macro ({log})")
            failed = True
        else:
            print(f"PASS {test}: {counts[-1][len('TAG ROW WRITES '):]}")
    print("TAG WRITE CHECK FAIL" if failed else "TAG WRITE CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
