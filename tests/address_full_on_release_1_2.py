#!/usr/bin/env python3
"""The address_full bench run against the partition of release 1.2, as RTL and as its routed netlist."""
import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import scan_shift  # noqa: E402

SOURCES = ("rtl", "tb", "model", "tests")
RELEASE_1_2 = ["eco/timestamp_enable.patch"]
RELEASE_1_3 = ["eco/timestamp_enable.patch", "eco/address_full.patch"]
NETLIST = "build/tce_source_spares/final.v"
LIBRARY = re.compile(r"asap7sc7p5t_(AO|INVBUF|OA|SIMPLE|SEQ)_(L|R|SL)VT_TT_nldm_2[12]\w*\.lib(\.gz)?$")
NEW_CHECK = re.compile(r"^ERROR: source \d: .* is sent with N = \d, where address_full 1 gives 8, .*$", re.MULTILINE)
PERIOD_NS = "0.938086"

# as sign-off builds and runs the bench
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
             "--x-assign", "unique", "-j", "4", "--top-module", "tce_top_tb", "-o", "bench"]

# The run that fails on release 1.2, and one that never sets address_full and so must pass on the
# same build, which shows that the build and the bench are sound.
FAILING_RUN = "address_full"
PASSING_RUN = "timestamp_enable"


def fail(text):
    print(f"address_full on release 1.2: {text}")
    print("FAIL")
    sys.exit(1)


def run(command, log, cwd, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    return result.returncode


def tree(out, name, patches):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for source in SOURCES:
        shutil.copytree(ROOT / source, folder / source, ignore=shutil.ignore_patterns("__pycache__"))
    for patch in patches:
        if run(["patch", "-p1", "-s", "-d", str(folder), "-i", str(ROOT / patch)], out / f"{name}_patch.log", ROOT, 60) != 0:
            fail(f"{patch} does not apply, see {out / f'{name}_patch.log'}")
    return folder


def cell_models(out, netlist):
    kit = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"))
    libraries = [path for path in sorted((kit / "lib" / "NLDM").glob("*")) if LIBRARY.match(path.name)]
    if not libraries:
        fail(f"no typical Liberty of the kit in {kit / 'lib' / 'NLDM'}")
    folder = out / "lib"
    folder.mkdir(parents=True, exist_ok=True)
    for library in libraries:
        opener = gzip.open if library.suffix == ".gz" else open
        with opener(library, "rt") as handle:
            (folder / library.name.removesuffix(".gz")).write_text(handle.read())
    modules = scan_shift.read_netlist(netlist)
    used = {cell for module in modules.values() for cell, _ in module.instances.values()}
    return scan_shift.cell_models(folder, out, used)[0]


def build(out, name, design, bench_tree):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    tb = bench_tree / "tb"
    command = VERILATOR + ["--Mdir", str(folder / "obj"), f"-I{tb}", *map(str, design),
                           str(tb / "tce_tb_pkg.sv"), str(tb / "tce_top_tb.sv")]
    if run(command, folder / "build.log", ROOT, 3600) != 0:
        fail(f"Verilator could not build the bench on the {name}, see {folder / 'build.log'}")
    return folder


def simulate(folder, test, cases):
    log = folder / f"{test}.log"
    command = [str(folder / "obj" / "bench"), "+verilator+seed+1", f"+test={test}", f"+cases={cases}", f"+period_ns={PERIOD_NS}"]
    code = run(command, log, ROOT, 1800)
    text = log.read_text()
    verdicts = re.findall(r"^BENCH (PASS|FAIL)$", text, re.MULTILINE)
    if code != 0 or len(verdicts) != 1:
        fail(f"the {test} run ended with exit code {code} and no single verdict, see {log}")
    return verdicts[0], text, log


def judge(name, folder, cases):
    verdict, _, log = simulate(folder, PASSING_RUN, cases)
    if verdict != "PASS":
        fail(f"{name}: the {PASSING_RUN} run fails, so the build cannot be judged, see {log}")
    print(f"{name}: {PASSING_RUN} run passes")

    verdict, text, log = simulate(folder, FAILING_RUN, cases)
    found = NEW_CHECK.findall(text)
    if verdict != "FAIL":
        fail(f"{name}: the {FAILING_RUN} run passes, see {log}")
    if not found:
        fail(f"{name}: the {FAILING_RUN} run fails, but not at the address byte count, see {log}")
    print(f"{name}: {FAILING_RUN} run fails with {len(found)} address byte count errors, the first:")
    print(f"  {found[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="work folder, for example build/address_full_release_1_2")
    parser.add_argument("--netlist", default=NETLIST, help="the routed partition netlist of release 1.2")
    parser.add_argument("--patch", action="append", help="patches that give the RTL under test, in order "
                        "(default: the release 1.1 patch, which release 1.2 keeps)")
    options = parser.parse_args()

    for tool in ("verilator", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    netlist = (ROOT / options.netlist).resolve()
    if not netlist.is_file():
        fail(f"{options.netlist} does not exist")
    out = (ROOT / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # bench, cases and RTL
    bench_tree = tree(out, "release_1_3", RELEASE_1_3)
    if run([sys.executable, "model/make_cases.py"], out / "make_cases.log", bench_tree, 600) != 0:
        fail(f"the patched model writes no cases, see {out / 'make_cases.log'}")
    cases = bench_tree / "tests" / "cases"
    design_tree = tree(out, "release_1_2", options.patch or RELEASE_1_2)
    top_files = [design_tree / name for name in json.loads((ROOT / "designs" / "tce_top.json").read_text())["files"]]
    partition_top = design_tree / "rtl" / "tce_source.sv"
    missing = [str(path) for path in top_files if not path.is_file()]
    if missing or partition_top not in top_files:
        fail(f"the top's file list does not match the RTL: {', '.join(missing) or 'no rtl/tce_source.sv'}")

    rtl = build(out, "rtl", top_files, bench_tree)
    judge("release 1.2 RTL", rtl, cases)

    # The partition's netlist stands in for its RTL. The shared cells (synchronizers, clock gates
    # and muxes) stay in as RTL for the top's own use.
    models = cell_models(out, netlist)
    gates = build(out, "netlist", [models, netlist] + [path for path in top_files if path != partition_top], bench_tree)
    judge("release 1.2 netlist", gates, cases)
    print("PASS")


if __name__ == "__main__":
    main()
