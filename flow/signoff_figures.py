"""Figures that differ between two sign-off reports (report.json).

For a run record: prints each figure whose value differs between a base
configuration's report and a changed one's, with both values. It judges
nothing. A report that is missing or holds no checks stops it with status 2.
"""
import json
import sys


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"ERROR {path}: {error}")
        sys.exit(2)
    checks = report.get("checks")
    if not checks:
        print(f"ERROR {path}: no checks")
        sys.exit(2)
    out = {}
    for check, body in checks.items():
        for name, figure in (body.get("figures") or {}).items():
            out[f"{check}.{name}"] = figure.get("value") if isinstance(figure, dict) else figure
    return report.get("verdict"), out


def main():
    if len(sys.argv) != 3:
        print("usage: signoff_figures.py BASE/report.json CHANGED/report.json")
        sys.exit(2)
    base_verdict, base = figures(sys.argv[1])
    new_verdict, new = figures(sys.argv[2])
    print(f"base {sys.argv[1]}: {len(base)} figures, verdict {base_verdict}")
    print(f"changed {sys.argv[2]}: {len(new)} figures, verdict {new_verdict}")
    differ = 0
    for name in sorted(set(base) | set(new)):
        if base.get(name) != new.get(name):
            differ += 1
            print(f"{name}: {base.get(name, 'absent')} -> {new.get(name, 'absent')}")
    print(f"{differ} figures differ")


if __name__ == "__main__":
    main()
