#!/usr/bin/env python3
import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FAIL_WORDS = ("BENCH FAIL", "%Error", "MISMATCH", "Assertion failed")


def fail(message):
    print(f"check_decoder: FAIL: {message}")
    return 1


def main(argv=None):
    parser = argparse.ArgumentParser(description="build and run the testbench decoder against the model's events")
    parser.add_argument("--harness", default="tb/decoder_check_tb.sv")
    parser.add_argument("--top", default="decoder_check_tb")
    parser.add_argument("--build", default="build/model/decoder_check")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args(argv)

    harness = ROOT / args.harness
    if not harness.is_file():
        return fail(f"{args.harness} does not exist")
    for name in ("decoder_beats.hex", "decoder_events.hex"):
        if not (ROOT / "tests" / "cases" / name).is_file():
            return fail(f"tests/cases/{name} does not exist; run model/make_cases.py")
    verilator = shutil.which("verilator")
    if verilator is None:
        return fail("verilator is not on the path")

    # packages first, then the harness; other modules are found by name in tb/
    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    packages = sorted(path for path in (ROOT / "tb").glob("*_pkg.sv"))
    command = [verilator, "--binary", "--timing", "-j", "4", "-Wno-fatal",
               "--top-module", args.top, "-y", str(ROOT / "tb"),
               "--Mdir", str(build), "-o", "decoder_check",
               *map(str, packages), str(harness)]
    try:
        built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail("the build timed out")
    (build / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(built.stdout[-4000:] + built.stderr[-4000:])
        return fail(f"the build failed with exit code {built.returncode}, log in {args.build}/build.log")

    try:
        ran = subprocess.run([str(build / "decoder_check")], cwd=ROOT, capture_output=True, text=True,
                             timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return fail("the run timed out")
    output = ran.stdout + ran.stderr
    (build / "run.log").write_text(output)
    print(output[-4000:])
    if ran.returncode != 0:
        return fail(f"the run ended with exit code {ran.returncode}")
    lines = [line.strip() for line in output.splitlines() if line.strip()]
    if any(word.lower() in output.lower() for word in FAIL_WORDS):
        return fail("the harness reported a failure or a mismatch")
    if not any("PASS" in line for line in lines):
        return fail("the harness printed no PASS line")
    print("check_decoder: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
