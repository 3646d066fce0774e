import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent
results = []


def run(name, command):
    completed = subprocess.run(command, cwd=root, capture_output=True, text=True)
    passed = completed.returncode == 0
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}")
    if not passed:
        print(completed.stdout[-4000:])
        print(completed.stderr[-4000:])


# locked limits
for level in ("tce_source", "tce_top"):
    run(f"limits {level}", ["signoff", "validate", f"signoff/{level}.limits.toml"])

# The function checks of both levels and the flow run side by side, each with
# four threads, to keep CI near 20 minutes.
def start(name, commands):
    script = " && ".join(" ".join(part for part in command) for command in commands)
    log = open(root / "build" / "ci" / f"{name.replace(' ', '_')}.log", "w")
    return name, log, subprocess.Popen(["bash", "-c", script], cwd=root, stdout=log, stderr=subprocess.STDOUT)


(root / "build" / "ci").mkdir(parents=True, exist_ok=True)
jobs = []
# one sign-off configuration per level; the limits and the top's feed points
# are files that the configurations include
for config in [root / "signoff" / "tce_source.toml", root / "signoff" / "tce_top.toml"]:
    jobs.append(start(f"signoff lock,design,bench,mutants {config.stem}",
                      [["signoff", "run", str(config.relative_to(root)), "--only", "lock,design,bench,mutants,coverage",
                        "-j", "4", "--out", f"build/ci/{config.stem}"]]))

# the configurations with spares; the layout that they judge needs the
# routed databases, which CI does not build
for level in ("tce_source", "tce_top"):
    run(f"configuration {level}_spares", ["signoff", "validate", f"signoff/{level}_spares.toml"])

# the partition at FIFO_DEPTH 8, which the top does not instantiate
run("bench low_water (partition at FIFO_DEPTH 8)", ["make", "check-low-water"])
run("bench full_rate (partition at FIFO_DEPTH 24)", ["make", "check-full-rate"])

# the top bench on faults that once passed every CI test, with the unpatched
# runs as control; three builds side by side, two threads each
jobs.append(start("bench on faults (make check-bench-mutants)", [["make", "check-bench-mutants", f"PYTHON={sys.executable}"]]))

# flow through placement of the partition, with its placed and floorplan
# checks and the early sign-off of its placed database; the top is held early
# on its netlist
jobs.append(start("flow tce_source through placement and early sign-off", [
    ["make", "LEVEL=tce_source", "THREADS=4", "check-placed", "check-floorplan"],
    ["signoff", "run", "signoff/tce_source.toml", "--early", "build/tce_source/place.odb",
     "--out", "build/ci/early_tce_source"],
]))
jobs.append(start("synthesis and early sign-off tce_top", [
    ["make", "LEVEL=tce_top", "THREADS=4", "top-placeholder", "synth"],
    ["signoff", "run", "signoff/tce_top.toml", "--early", "build/tce_top/synth.v",
     "--out", "build/ci/early_tce_top"],
]))

for name, log, process in jobs:
    process.wait()
    log.close()
    passed = process.returncode == 0
    results.append((name, passed))
    text = (root / "build" / "ci" / f"{name.replace(' ', '_')}.log").read_text(errors="replace")
    verdicts = [line for line in text.splitlines() if line.startswith("SIGNOFF ")]
    print(f"{'PASS' if passed else 'FAIL'} {name}" + (f" ({verdicts[-1]})" if verdicts else ""))
    if not passed:
        print(text[-4000:])

# reference model; a listed miss still runs and is printed, and a listed
# test that passes fails the check, so the list cannot go stale
if list((root / "model" / "tests").glob("test_*.py")):
    listed = {}
    for line in (root / "tests" / "known_misses.txt").read_text().splitlines():
        if line.strip():
            test, reason = line.split("\t", 1)
            listed[test] = reason
    completed = subprocess.run([sys.executable, "-m", "pytest", "-q", "-rfE", "-p", "no:cacheprovider", "model/tests"],
                               cwd=root, capture_output=True, text=True)
    print(completed.stdout[-3000:])
    failed_tests = set()
    for line in completed.stdout.splitlines():
        if line.startswith(("FAILED ", "ERROR ")):
            failed_tests.add(line.split()[1])
    unlisted = failed_tests - set(listed)
    stale = set(listed) - failed_tests
    for test in sorted(failed_tests & set(listed)):
        print(f"MISS {test} (listed: {listed[test]})")
    for test in sorted(stale):
        print(f"FAIL {test} is listed as a miss but did not fail")
    clean = completed.returncode in (0, 1) and not unlisted and not stale and "passed" in completed.stdout
    results.append(("model tests", clean))
    print(f"{'PASS' if clean else 'FAIL'} model tests")

failed = sum(1 for _, passed in results if not passed)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
