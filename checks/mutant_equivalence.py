import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
proofs = root / "checks" / "mutant_equivalence"

# the copy whose rtl/ is proven, set by --tree
sources = root

source_files = ("rtl/tce_sync.sv rtl/tce_reset_sync.sv rtl/tce_clock_gate.sv rtl/tce_clock_mux.sv rtl/source_config.sv "
                "rtl/record_decoder.sv rtl/branch_encoder.sv rtl/address_encoder.sv rtl/packet_formatter.sv "
                "rtl/byte_packer.sv rtl/async_fifo.sv rtl/tce_source.sv").split()

# units
# A unit is read from rtl/ with its own top, the wires named in expose become
# ports for the miter's inductive invariants, and the slots of the byte queue
# are joined into one port.
slot_ports = "\n".join(f"connect -set slots[{64 * k + 63}:{64 * k}] \\g_slot[{k}].stored" for k in range(24))


units = {
    "byte_packer": {
        "read": "read_slang --top byte_packer -G WORDS=24 rtl/tce_clock_gate.sv rtl/byte_packer.sv",
        "extra": "add -output slots 1536\n" + slot_ports,
        "expose": "offset idle_cycles filled_slot read_slot window window_enable window_valid window_steps partial",
        "miter": "byte_packer_miter.sv",
        "top": "byte_packer_miter",
    },
    "formatter": {
        "read": "read_slang --top tce_source --blackboxed-module async_fifo --blackboxed-module record_decoder "
                "--blackboxed-module source_config --blackboxed-module branch_encoder --blackboxed-module byte_packer "
                + " ".join(source_files),
        "extra": "expose -evert t:async_fifo t:record_decoder t:source_config t:branch_encoder t:byte_packer",
        "expose": "u_address_encoder.previous u_address_encoder.full u_packet_formatter.previous_time "
                  "u_packet_formatter.time_full u_packet_formatter.low_difference u_packet_formatter.high_difference "
                  "u_packet_formatter.high_difference_borrow u_packet_formatter.first_context",
        "miter": "formatter_miter.sv",
        "top": "formatter_miter",
    },
    "decoder": {
        "read": "read_slang --top tce_source --blackboxed-module async_fifo --blackboxed-module byte_packer "
                + " ".join(source_files),
        "extra": "expose -evert t:async_fifo t:byte_packer",
        "expose": "format_refund u_record_decoder.word_room u_record_decoder.queue_room u_record_decoder.word_delta "
                  "u_record_decoder.queue_delta u_record_decoder.low_water u_record_decoder.queue_low "
                  "u_record_decoder.episode u_record_decoder.drop_count u_record_decoder.flush_outstanding "
                  "u_record_decoder.restart_pending last_context trace_enable timestamp_enable "
                  "command_valid command_restart command_recovery command_flush_atoms command_type command_value "
                  "command_reserved u_branch_encoder.open_count u_branch_encoder.open_bits atom_length atom_packet "
                  "u_address_encoder.previous u_address_encoder.full u_packet_formatter.previous_time "
                  "u_packet_formatter.time_full u_packet_formatter.low_difference u_packet_formatter.high_difference "
                  "u_packet_formatter.high_difference_borrow u_packet_formatter.first_context "
                  "u_packet_formatter.first_valid u_packet_formatter.first_type u_packet_formatter.first_full "
                  "u_packet_formatter.second_valid held_value",
        "miter": "decoder_miter.sv",
        "top": "decoder_miter",
    },
}

# properties of the neighbours that the units assume, on one copy of the rtl
properties = {
    "fifo_clear": {
        "read": "read_slang --top async_fifo -G DEPTH=24 rtl/tce_sync.sv rtl/tce_clock_gate.sv rtl/async_fifo.sv",
        "extra": "",
        "expose": "",
        "harness": "fifo_clear.sv",
        "top": "fifo_clear",
        "engine": "abc pdr",
    },
    "fifo_freed": {
        "read": "read_slang --top async_fifo -G DEPTH=24 rtl/tce_sync.sv rtl/tce_clock_gate.sv rtl/async_fifo.sv",
        "extra": "",
        "expose": "",
        "harness": "fifo_freed.sv",
        "top": "fifo_freed",
        "engine": "abc pdr",
    },
    "source_ports": {
        "read": "read_slang --top tce_source --blackboxed-module async_fifo " + " ".join(source_files),
        "extra": "expose -evert t:async_fifo",
        "expose": "stream_valid stream_fill stream_count",
        "harness": "source_ports.sv",
        "top": "source_ports",
        "engine": "abc pdr",
    },
    "queue_bound": {
        "read": "read_slang --top tce_source --blackboxed-module async_fifo " + " ".join(source_files),
        "extra": "expose -evert t:async_fifo",
        "expose": "u_byte_packer.filled_slot u_byte_packer.read_slot u_byte_packer.window_steps u_byte_packer.offset "
                  "pack_refund command_valid command_reserved stream_valid stream_fill stream_count format_refund "
                  "u_record_decoder.queue_room u_record_decoder.queue_delta u_record_decoder.restart_pending "
                  "u_packet_formatter.first_valid u_packet_formatter.first_reserved u_packet_formatter.second_valid "
                  "u_packet_formatter.second_reserved u_branch_encoder.open_count u_record_decoder.episode "
                  "u_record_decoder.word_room u_record_decoder.word_delta u_record_decoder.low_water direct_valid",
        "harness": "queue_bound.sv",
        "top": "queue_bound",
        "engine": "smtbmc yices",
        "depth": 16,
        "timeout": 1500,
    },
}

# mutants: patch, unit, engine, induction depth in half cycles, and the
# defines that add assumptions to the miter
cases = {
    "top_18": ("tests/cases/mutants/top_18.patch", "byte_packer", "smtbmc yices", 6, ["QUEUE_BOUND"]),
    "top_27": ("tests/cases/mutants/top_27.patch", "formatter", "smtbmc yices", 12, []),
    "top_95": ("tests/cases/mutants/top_95.patch", "byte_packer", "smtbmc yices", 6, []),
}

# mutants of release 1.1, whose patches apply to the patched sources only
eco_cases = {
    "source_eco_97": ("tests/cases/mutants/source_eco_97.patch", "decoder", "smtbmc yices", 12, []),
}

# the unmutated byte packer against itself, for the units that stop at its
# stream port
lemmas = {
    "byte_packer_stream": (None, "byte_packer", "smtbmc yices", 6, []),
    "byte_packer_empty": (None, "byte_packer", "smtbmc yices", 6, ["EMPTY_BEATS"]),
}

# the neighbour properties behind each unit's assumptions
needs = {
    "byte_packer": ["fifo_clear", "source_ports"],
    "formatter": ["fifo_clear", "byte_packer_stream"],
    "decoder": ["fifo_clear", "source_ports", "byte_packer_empty"],
    # the queue bound assumes the FIFO's freed count
    "QUEUE_BOUND": ["queue_bound", "fifo_freed"],
}


def yosys_script(folder, unit, defines):
    top = unit["read"].split("--top ")[1].split()[0]
    lines = []
    for copy in ("gold", "gate"):
        lines += [unit["read"].replace(" rtl/", f" {folder / copy}/rtl/"), f"hierarchy -top {top}", "proc"]
        if unit["extra"]:
            lines.append(unit["extra"])
        if unit["expose"]:
            lines.append("expose " + " ".join(f"w:{name}" for name in unit["expose"].split()))
        lines += [f"rename {top} {copy}", f"design -stash {copy}"]
    lines += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        f"read_verilog -sv -formal {' '.join('-D' + name for name in defines)} {proofs / unit['miter']}",
        f"hierarchy -check -top {unit['top']}",
        "proc",
        "flatten",
        "opt_clean",
        "write_rtlil miter.il",
    ]
    return "\n".join(lines) + "\n"


def sby_file(unit, mode, engine, depth):
    return f"""[options]
mode {mode}
depth {depth}
multiclock on

[engines]
{engine}

[script]
read_rtlil miter.il
prep -top {unit['top']}

[files]
miter.il
"""


def run_case(name, patch, unit_name, engine, depth, defines, out, timeout, search_depth=40):
    unit = units[unit_name]
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    for copy in ("gold", "gate"):
        shutil.copytree(sources / "rtl", folder / copy / "rtl")
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder / "gate"), "-i", str(root / patch)],
                             capture_output=True, text=True) if patch else None
    if applied and applied.returncode != 0:
        return "FAIL", f"patch {patch} does not apply: {applied.stdout.strip()} {applied.stderr.strip()}"

    (folder / "miter.ys").write_text(yosys_script(folder, unit, defines))
    built = subprocess.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], cwd=folder, capture_output=True, text=True)
    if built.returncode != 0:
        return "FAIL", f"miter not built: {built.stderr.strip()[-400:]}"

    (folder / "prove.sby").write_text(sby_file(unit, "prove", engine, depth))
    verdict, elapsed, log = run_sby(folder, "prove", timeout)
    if verdict == "PASS":
        covered = cover(folder, unit, "miter.il", timeout)
        if covered:
            return "UNDECIDED", covered
        return "PASS", f"{engine}, induction of {depth} steps, {elapsed:.1f} s"
    if verdict == "FAIL":
        return "FAIL", counterexample(log)

    # an open induction is no result; a counterexample is searched for
    (folder / "search.sby").write_text(sby_file(unit, "bmc", "smtbmc yices", search_depth))
    searched, searched_elapsed, log = run_sby(folder, "search", timeout)
    if searched == "FAIL":
        return "FAIL", counterexample(log)
    return "UNDECIDED", (f"induction of {depth} steps {verdict.lower()} after {elapsed:.1f} s, "
                         f"no counterexample in {search_depth} steps ({searched.lower()}, {searched_elapsed:.1f} s)")


def cover(folder, unit, model, timeout, depth=40):
    # a proof under assumptions that admit no trace would pass vacuously
    (folder / "cover.sby").write_text(sby_file(unit, "cover", "smtbmc yices", depth).replace("miter.il", model))
    verdict, elapsed, log = run_sby(folder, "cover", timeout)
    if verdict != "PASS":
        return f"the cover statement is not reached in {depth} steps ({verdict.lower()}), so the proof may be vacuous"
    return ""


running = set()


def stop(signal_number, frame):
    for group in list(running):
        try:
            os.killpg(group, signal.SIGKILL)
        except ProcessLookupError:
            pass
    os._exit(1)


def run_sby(folder, name, timeout):
    # sby and its solvers run in their own process group, which a time-out ends
    start = time.time()
    with open(folder / f"{name}.out", "w") as log:
        process = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=folder, stdout=log, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        running.add(process.pid)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "TIMEOUT", time.time() - start, ""
        finally:
            running.discard(process.pid)
    text = (folder / f"{name}.out").read_text()
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    return (status[-1][0] if status else "ERROR"), time.time() - start, text


def counterexample(log):
    failed = re.search(r"Assert failed in \S+ (\S+):(\d+)\.", log)
    trace = re.search(r"counterexample trace\S*: (\S+)", log)
    depth = re.findall(r"Checking assertions in step (\d+)", log)
    where = "an assertion"
    if failed:
        source = pathlib.Path(failed.group(1))
        where = f"{source.name}:{failed.group(2)}"
        if source.exists():
            where = source.read_text().splitlines()[int(failed.group(2)) - 1].strip() + f" ({where})"
    return (f"{where} fails at step {depth[-1] if depth else '?'}"
            f"{', trace ' + trace.group(1) if trace else ''}")


def run_property(name, prop, out, timeout, search_depth=40):
    folder = out / f"property_{name}"
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(sources / "rtl", folder / "rtl")
    top = prop["read"].split("--top ")[1].split()[0]
    lines = [prop["read"].replace(" rtl/", f" {folder}/rtl/"), f"hierarchy -top {top}", "proc"]
    if prop["extra"]:
        lines.append(prop["extra"])
    if prop["expose"]:
        lines.append("expose " + " ".join(f"w:{wire}" for wire in prop["expose"].split()))
    lines += [f"read_verilog -sv -formal {proofs / prop['harness']}", f"hierarchy -check -top {prop['top']}",
              "proc", "flatten", "opt_clean", "write_rtlil harness.il"]
    (folder / "harness.ys").write_text("\n".join(lines) + "\n")
    built = subprocess.run(["yosys", "-q", "-l", "harness.log", "harness.ys"], cwd=folder, capture_output=True, text=True)
    if built.returncode != 0:
        return "FAIL", f"harness not built: {built.stderr.strip()[-400:]}"

    unit = {"top": prop["top"]}
    depth = prop.get("depth", 20)
    (folder / "prove.sby").write_text(sby_file(unit, "prove", prop["engine"], depth).replace("miter.il", "harness.il"))
    verdict, elapsed, log = run_sby(folder, "prove", timeout)
    if verdict == "PASS":
        covered = cover(folder, unit, "harness.il", timeout)
        if covered:
            return "UNDECIDED", covered
        method = f"induction of {depth} steps" if prop["engine"].startswith("smtbmc") else "unbounded"
        return "PASS", f"{prop['engine']}, {method}, {elapsed:.1f} s"
    if verdict == "FAIL":
        return "FAIL", counterexample(log)
    (folder / "search.sby").write_text(sby_file(unit, "bmc", "smtbmc yices", search_depth).replace("miter.il", "harness.il"))
    searched, searched_elapsed, log = run_sby(folder, "search", timeout)
    if searched == "FAIL":
        return "FAIL", counterexample(log)
    return "UNDECIDED", (f"{prop['engine']} {verdict.lower()} after {elapsed:.1f} s, "
                         f"no counterexample in {search_depth} steps ({searched.lower()}, {searched_elapsed:.1f} s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*")
    parser.add_argument("--patch", action="append", default=[],
                        help="name=patch=unit[=DEFINE,...] for a further case")
    parser.add_argument("--out", default="build/checks/mutants")
    parser.add_argument("--tree", help="a patched copy of the sources, whose rtl/ is proven in place of rtl/")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=3)
    options = parser.parse_args()
    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    global sources
    known = cases
    if options.tree:
        sources = (root / options.tree).resolve()
        known = eco_cases
        if not (sources / "rtl").is_dir():
            print(f"FAIL no rtl/ in {sources}")
            return 1

    out = (root / options.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    names = options.names or ([] if options.patch else sorted(known))
    chosen = {name: known[name] for name in names if name in known}
    unknown = [name for name in names if name not in known]
    for item in options.patch:
        name, patch, unit_name, *defines = item.split("=")
        chosen[name] = (patch, unit_name, "smtbmc yices", 6, defines[0].split(",") if defines else [])
    if unknown:
        print(f"FAIL unknown cases for {sources / 'rtl'}: {' '.join(unknown)}")
        return 1

    wanted = sorted({prop for (_, unit_name, _, _, defines) in chosen.values()
                     for prop in needs[unit_name] + [p for define in defines for p in needs.get(define, [])]})

    def settle(prop):
        if prop in lemmas:
            patch, unit_name, engine, depth, defines = lemmas[prop]
            return run_case(prop, patch, unit_name, engine, depth, defines, out, options.timeout)
        return run_property(prop, properties[prop], out, properties[prop].get("timeout", options.timeout))

    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        property_jobs = {prop: pool.submit(settle, prop) for prop in wanted}
        case_jobs = {name: pool.submit(run_case, name, patch, unit_name, engine, depth, defines, out, options.timeout)
                     for name, (patch, unit_name, engine, depth, defines) in chosen.items()}
        settled = {prop: job.result() for prop, job in property_jobs.items()}
        results = {name: job.result() for name, job in case_jobs.items()}

    for prop in wanted:
        verdict, detail = settled[prop]
        print(f"{verdict} {'lemma' if prop in lemmas else 'property'} {prop}: {detail}")

    status = 0
    for name, (patch, unit_name, engine, depth, defines) in chosen.items():
        verdict, detail = results[name]
        relied = needs[unit_name] + [p for define in defines for p in needs.get(define, [])]
        open_properties = [prop for prop in relied if settled[prop][0] != "PASS"]
        if verdict == "PASS" and open_properties:
            verdict = "UNDECIDED"
            detail += f"; it assumes {', '.join(open_properties)}, which is not proven"
        print(f"{verdict} {name}: {detail}")
        if verdict != "PASS":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
