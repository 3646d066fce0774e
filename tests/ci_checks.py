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

# signoff configurations that exist
for config in sorted((root / "signoff").glob("tce_*.toml")):
    if config.name.endswith(".limits.toml"):
        continue
    out = f"build/ci/{config.stem}"
    run(f"signoff lock,design,bench {config.stem}",
        ["signoff", "run", str(config.relative_to(root)), "--only", "lock,design,bench", "--out", out])

# reference model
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
