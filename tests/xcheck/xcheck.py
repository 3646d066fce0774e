#!/usr/bin/env python3
"""Four-state simulation of tce_top in Icarus Verilog: no control output is unknown after reset.

Icarus cannot index the outer dimension of a packed array with a variable, which the RTL does, so
the RTL goes through Yosys (read_slang, proc) first. A netlist goes to Icarus as it is.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).resolve().parent / "tce_xcheck_tb.sv"


def read_list(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            files.append(line)
    return files


def resolve(name):
    path = Path(name)
    return path if path.is_absolute() else ROOT / path


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, text=True)
    return result.returncode


def fail(text):
    print(f"xcheck: {text}")
    print("XCHECK FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--files", help="file list, one path a line; default: the files of designs/tce_top.json")
    parser.add_argument("--netlist", action="store_true", help="the list is a netlist with its cell models")
    parser.add_argument("--out", default="build/xcheck", help="work folder")
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=900)
    options = parser.parse_args()

    for tool in ("iverilog", "vvp") + (() if options.netlist else ("yosys",)):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")

    if options.files:
        files = read_list(options.files)
    else:
        files = json.loads((ROOT / "designs" / "tce_top.json").read_text())["files"]
    sources = [resolve(name) for name in files]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        fail("missing files: " + ", ".join(missing))

    out = resolve(options.out)
    out.mkdir(parents=True, exist_ok=True)

    # elaborate the RTL
    defines = []
    if options.netlist:
        design = [str(path) for path in sources]
    else:
        elaborated = out / "tce_top_elaborated.v"
        script = (f"read_slang {' '.join(str(path) for path in sources)} --top tce_top; "
                  f"hierarchy -top tce_top; proc; opt_clean; write_verilog -noattr {elaborated}")
        if run(["yosys", "-q", "-p", script], out / "yosys.log", ROOT) != 0:
            fail(f"Yosys could not elaborate the RTL, see {out / 'yosys.log'}")
        design = [str(elaborated)]
        defines = ["-DFLAT_NAMES"]

    # build and run
    image = out / "xcheck.vvp"
    command = ["iverilog", "-g2012", *defines, f"-Ptce_xcheck_tb.CHECK_CYCLES={options.cycles}",
               f"-Ptce_xcheck_tb.SEED={options.seed}", "-s", "tce_xcheck_tb", "-o", str(image), str(BENCH), *design]
    if run(command, out / "iverilog.log", ROOT) != 0:
        fail(f"Icarus could not build the simulation, see {out / 'iverilog.log'}")

    log = out / "vvp.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", str(image)], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    text=True, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {options.timeout} s")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith(("xcheck:", "FIGURE")):
            print(line)

    figure = re.search(r"^FIGURE xcheck_unknown_cycles (\d+)", text, re.MULTILINE)
    if result.returncode != 0 or figure is None or int(figure.group(1)) != 0 or "XCHECK PASS" not in text:
        fail(f"see {log}")
    print("XCHECK PASS")


if __name__ == "__main__":
    main()
