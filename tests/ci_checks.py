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
if list((root / "model" / "tests").glob("test_*.py")):
    run("model tests", [sys.executable, "-m", "pytest", "-q", "model/tests"])

failed = sum(1 for _, passed in results if not passed)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
