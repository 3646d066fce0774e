"""Top bench runs on faults that once passed every CI test.

Each fault is a patch in tests/cases/mutants, applied to a copy of rtl/. The top
bench is built from the patched copy and its named run must end in BENCH FAIL
with an ERROR line that starts with the named check. The same runs on the
unpatched RTL must pass, so that a failure comes from the patch. A patch that
does not apply, a build that fails, a run that times out or ends without a
verdict, and a failure at another check all fail this check.
"""

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent

# name: patch, the bench run's plusargs, the prefix of the ERROR line it must print
FAULTS = {
    "top_merge_rank": ("tests/cases/mutants/top_merge_rank.patch", ["+test=merge_age"], "merge_class: "),
    "top_written_index": ("tests/cases/mutants/top_written_index.patch", ["+test=matches"], "forward: "),
}
CORE_PERIOD_NS = "0.938086"
BUILD_SECONDS = 900
RUN_SECONDS = 120


def design_files():
    design = json.loads((root / "designs" / "tce_top.json").read_text())
    return design["files"], design["bench"]["files"]


def build(tree, out, threads):
    rtl_files, bench_files = design_files()
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "tce_top_tb", "--Mdir", str(out / "obj"), "-o", "bench",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               f"-I{tree / 'rtl' / 'macros'}", f"-I{tree / 'rtl'}"]
    command += [str(tree / name) for name in rtl_files] + [str(root / name) for name in bench_files]
    with open(out / "build.log", "w") as log:
        try:
            completed = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            return f"build timed out after {BUILD_SECONDS} s"
    if completed.returncode != 0 or not (out / "obj" / "bench").exists():
        return f"build failed, see {out / 'build.log'}"
    return None


def run(out, plusargs):
    name = "_".join(argument.lstrip("+").replace("=", "-") for argument in plusargs)
    log_path = out / f"run_{name}.log"
    command = [str(out / "obj" / "bench"), "+verilator+seed+1"] + plusargs + [f"+period_ns={CORE_PERIOD_NS}"]
    try:
        completed = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return None, [], f"run timed out after {RUN_SECONDS} s"
    log_path.write_text(completed.stdout + completed.stderr)
    lines = completed.stdout.splitlines()
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    if not verdicts:
        return None, [], f"run printed no verdict (exit {completed.returncode}), see {log_path}"
    errors = [line[len("ERROR: "):] for line in lines if line.startswith("ERROR: ")]
    return verdicts[-1], errors, str(log_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/bench_mutants")
    parser.add_argument("--threads", type=int, default=2, help="threads of each build; the builds run side by side")
    parser.add_argument("names", nargs="*", help="faults to run, by default all")
    options = parser.parse_args()
    names = options.names or sorted(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit(f"unknown fault: {', '.join(unknown)}")

    out = (root / options.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    failures = 0

    # the patched copies, then every build side by side: the unpatched RTL and each copy
    problems = {}
    trees = {"control": (root, out / "rtl")}
    for name in names:
        patch = FAULTS[name][0]
        folder = out / name
        tree = folder / "tree"
        shutil.copytree(root / "rtl", tree / "rtl")
        applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(tree), "-i", str(root / patch)],
                                 capture_output=True, text=True)
        if applied.returncode != 0:
            problems[name] = f"{patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"
        else:
            trees[name] = (tree, folder)
    (out / "rtl").mkdir()
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(trees)) as pool:
        builds = {name: pool.submit(build, tree, folder, options.threads) for name, (tree, folder) in trees.items()}
        for name, future in builds.items():
            if future.result():
                problems[name] = future.result()

    # the unpatched RTL, whose runs must pass
    control = out / "rtl"
    problem = problems.get("control")
    runs = sorted({tuple(FAULTS[name][1]) for name in names})
    for plusargs in runs:
        if problem:
            print(f"FAIL control {' '.join(plusargs)}: {problem}")
            failures += 1
            continue
        verdict, errors, where = run(control, list(plusargs))
        if verdict == "BENCH PASS":
            print(f"PASS control {' '.join(plusargs)} passes on the unpatched RTL")
        else:
            print(f"FAIL control {' '.join(plusargs)} on the unpatched RTL: {verdict or where}")
            for error in errors[:5]:
                print(f"  {error}")
            failures += 1

    for name in names:
        patch, plusargs, prefix = FAULTS[name]
        folder = out / name
        problem = problems.get(name)
        if problem:
            print(f"FAIL {name}: {problem}")
            failures += 1
            continue
        verdict, errors, where = run(folder, plusargs)
        caught = [error for error in errors if error.startswith(prefix)]
        if verdict == "BENCH FAIL" and caught:
            print(f"PASS {name} ({patch}) caught by {' '.join(plusargs)}: {caught[0]}")
        elif verdict == "BENCH FAIL":
            print(f"FAIL {name}: {' '.join(plusargs)} fails, but at no check '{prefix.strip()}'; first error: "
                  f"{errors[0] if errors else 'none printed'} ({where})")
            failures += 1
        else:
            print(f"FAIL {name}: {' '.join(plusargs)} {verdict or where} with {patch} applied")
            failures += 1

    total = len(runs) + len(names)
    print(f"{'PASS' if failures == 0 else 'FAIL'} bench mutants: {total - failures} of {total}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
