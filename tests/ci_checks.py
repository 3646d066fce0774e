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

# release 1.1: the partition's patched sources, with the same limits
jobs.append(start("signoff lock,design,bench,mutants tce_source_eco", [
    ["make", "eco-tree"],
    ["signoff", "run", "signoff/tce_source_eco.toml", "--only", "lock,design,bench,mutants,coverage",
     "-j", "4", "--out", "build/ci/tce_source_eco"],
]))

# release 1.3: the partition's sources patched again, with the same limits
jobs.append(start("signoff lock,design,bench,mutants tce_source_metal", [
    ["make", "metal-tree"],
    ["signoff", "run", "signoff/tce_source_metal.toml", "--only", "lock,design,bench,mutants,coverage",
     "-j", "4", "--out", "build/ci/tce_source_metal"],
]))

# releases 1.2 and 1.3: the configurations of spares and metal change; the
# layout that they judge needs the routed databases, which CI does not build
for level in ("tce_source", "tce_top"):
    for release in ("spares", "metal"):
        run(f"configuration {level}_{release}", ["signoff", "validate", f"signoff/{level}_{release}.toml"])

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
    # the patched trees that these read are made by the jobs of releases 1.1
    # and 1.3
    followers = {"tce_source_eco": ["tce_source_spares", "tce_top_spares"], "tce_source_metal": ["tce_top_metal"]}
    for config in followers.get(name.split()[-1], []):
        if process.returncode == 0:
            run(f"signoff lock,design {config}",
                ["signoff", "run", f"signoff/{config}.toml", "--only", "lock,design", "-j", "4",
                 "--out", f"build/ci/{config}"])
        else:
            results.append((f"signoff lock,design {config}", False))
            print(f"FAIL signoff lock,design {config} (not run: the patched tree was not made)")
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
