#!/usr/bin/env python3
"""Revision 02 mutants of the spine against the patched bench runs that must catch them."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import time
import tomllib

# clk period of the specification, added to every run as run_bench.sh does
PERIOD_NS = "0.941"
RUN_TIMEOUT_S = 300
DESIGN_GLOBS = ["rtl/lib/*.sv", "rtl/part/*.sv", "rtl/top/*.sv", "tb/macros/*.sv", "tb/cells/*.sv"]
BENCH_FILES = ["model/rdm_model_pkg.sv", "tb/rdm_tb.sv"]
COPIED = ["rtl", "tb", "model"]


def read_list(path):
    with open(path, "rb") as handle:
        entries = tomllib.load(handle).get("mutant", [])
    if not entries:
        raise ValueError(f"{path}: no [[mutant]] entries")
    names = set()
    for entry in entries:
        missing = {"name", "file", "find", "replace", "runs"} - entry.keys()
        if missing:
            raise ValueError(f"{path}: mutant {entry.get('name', '?')} lacks {sorted(missing)}")
        if entry["name"] in names:
            raise ValueError(f"{path}: mutant {entry['name']} listed twice")
        if not entry["runs"]:
            raise ValueError(f"{path}: mutant {entry['name']} names no run")
        names.add(entry["name"])
    return entries


def build(root, log):
    sources = []
    for pattern in DESIGN_GLOBS:
        found = sorted(str(path.relative_to(root)) for path in root.glob(pattern))
        if not found:
            raise RuntimeError(f"{root}: nothing matches {pattern}")
        sources += found
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "--top-module", "rdm_tb",
               *sources, *BENCH_FILES, "-o", "rdm_tb", "--Mdir", "obj"]
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT).returncode
    return status == 0 and (root / "obj" / "rdm_tb").is_file()


# last non-empty line that the simulator itself did not print
def verdict(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    return lines[-1] if lines else ""


def run(root, plusargs, log):
    command = [str(root / "obj" / "rdm_tb"), *plusargs.split(), f"+period_ns={PERIOD_NS}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT_S)
        text = result.stdout + result.stderr
        passed = result.returncode == 0 and verdict(text) == "BENCH PASS"
    except subprocess.TimeoutExpired as timeout:
        text = (timeout.stdout or b"").decode(errors="replace") + "\nTIMEOUT\n"
        passed = False
    log.write_text(text)
    return passed, time.monotonic() - start


def copy_tree(source, target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in COPIED:
        shutil.copytree(source / name, target / name)


def mutate(root, entry):
    path = root / entry["file"]
    original = path.read_text()
    count = original.count(entry["find"])
    if count != 1:
        return f"the text to replace occurs {count} times in {entry['file']}"
    mutated = original.replace(entry["find"], entry["replace"])
    if mutated == original:
        return f"the mutated {entry['file']} equals the original"
    path.write_text(mutated)
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--src", default="build/eco/src", help="patched sources (make eco-src)")
    parser.add_argument("--list", default="tests/eco/mutants.toml")
    parser.add_argument("--out", default="build/eco/mutants")
    args = parser.parse_args()

    source = pathlib.Path(args.src).resolve()
    out = pathlib.Path(args.out).resolve()
    for name in COPIED:
        if not (source / name).is_dir():
            print(f"FAIL: {source / name} is missing (make eco-src makes it)")
            return 1
    try:
        entries = read_list(args.list)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL: {error}")
        return 1
    runs = sorted({plusargs for entry in entries for plusargs in entry["runs"]})
    failed = False

    # unmutated copy: every run that a mutant names must pass
    base = out / "base"
    copy_tree(source, base)
    if not build(base, base / "build.log"):
        print(f"FAIL: the unmutated bench does not build, see {base / 'build.log'}")
        return 1
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",")
        passed, seconds = run(base, plusargs, base / f"{name}.log")
        print(f"{'unmutated':28s} {name:24s} {'PASS' if passed else 'FAIL'} {seconds:6.2f} s")
        if not passed:
            failed = True
    if failed:
        print("FAIL: the unmutated copy fails a run, so no mutant can be judged")
        return 1

    survivors = []
    for entry in entries:
        root = out / entry["name"]
        copy_tree(source, root)
        problem = mutate(root, entry)
        if problem:
            print(f"{entry['name']:28s} NOT APPLIED: {problem}")
            failed = True
            continue
        if not build(root, root / "build.log"):
            print(f"{entry['name']:28s} BUILD FAILED, see {root / 'build.log'}")
            failed = True
            continue
        killers = []
        for plusargs in entry["runs"]:
            name = plusargs.lstrip("+").replace(" +", ",")
            passed, seconds = run(root, plusargs, root / f"{name}.log")
            print(f"{entry['name']:28s} {name:24s} {'pass' if passed else 'FAIL'} {seconds:6.2f} s")
            if not passed:
                killers.append(name)
        if killers:
            print(f"{entry['name']:28s} KILLED by {' '.join(killers)}")
        else:
            print(f"{entry['name']:28s} SURVIVED")
            survivors.append(entry["name"])
        shutil.rmtree(root / "obj")

    if survivors:
        print(f"FAIL: {len(survivors)} of {len(entries)} mutants survived: {' '.join(survivors)}")
        failed = True
    print("MUTANTS FAIL" if failed else f"MUTANTS PASS: {len(entries)} of {len(entries)} killed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
