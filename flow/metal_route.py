import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="route the changed nets with every other net held")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--def", dest="definition", required=True, help="the patched DEF")
parser.add_argument("--nets", required=True, help="the changed nets")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True, help="the patched DEF with the changed nets routed")
parser.add_argument("--rounds", type=int, default=4)
arguments = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
lefs = [item for lef in arguments.lef for item in ("--lef", lef)]
work = arguments.work
released = os.path.join(work, "metal_released.txt")
free = os.path.join(work, "metal_free.txt")
changed = [line.strip() for line in open(arguments.nets) if line.strip()]
for name in ("metal_special.log", "metal_route.log", "metal_corners.log", "metal_released.txt"):
    if os.path.exists(os.path.join(work, name)):
        os.remove(os.path.join(work, name))


def run(command, log, round_number, env=None):
    with open(os.path.join(work, log), "a") as file:
        file.write(f"\n# round {round_number}\n")
        file.flush()
        completed = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=env)
    text = open(os.path.join(work, log)).read().split(f"# round {round_number}\n")[-1]
    if completed.returncode != 0:
        sys.exit(f"ERROR metal route: {command[-1] if log == 'metal_route.log' else command[4]} failed in round "
                 f"{round_number}, see {os.path.join(work, log)}")
    return text.splitlines()


# The router keeps the kit's corner-to-corner spacing only against regular
# wiring, and breaks it beside held wires. Each round therefore releases the
# held nets that a routed net came too near in the round before, so that the
# router sees them and may move them, and routes again. A released net that
# moves is listed.
for round_number in range(1, arguments.rounds + 1):
    names = list(changed)
    if os.path.exists(released):
        names += [line.strip() for line in open(released) if line.strip() and line.strip() not in changed]
    with open(free, "w") as file:
        file.write("".join(f"{name}\n" for name in names))
    scratch = os.path.join(work, "metal_scratch.def")
    routed = os.path.join(work, "metal_routed.def")
    drc = os.path.join(work, "metal_drc.rpt")
    lines = run(["openroad", "-python", "-no_splash", "-exit", os.path.join(here, "metal_special.py")] + lefs
                + ["--def", arguments.definition, "--nets", free, "--out", scratch], "metal_special.log", round_number)
    print(f"round {round_number}: " + " ".join(line for line in lines if line.startswith("metal special")))
    env = dict(os.environ, METAL_SCRATCH=scratch, METAL_WORK=work, METAL_ROUTED=routed)
    lines = run(["openroad", "-no_init", "-no_splash", "-threads", os.environ["THREADS"], "-exit",
                 os.path.join(here, "metal_route.tcl")], "metal_route.log", round_number, env)
    counts = [line.strip() for line in lines if "DRT-0199" in line]
    print(f"round {round_number}: {counts[-1] if counts else 'no violation count from the router'}")
    if not counts or os.path.getsize(drc) > 0:
        sys.exit(f"ERROR metal route: the router left violations in round {round_number}, see {drc}")
    completed = subprocess.run([sys.executable, os.path.join(here, "metal_splice.py"), arguments.definition, routed,
                                "--nets", arguments.nets, "--released", free, "--out", arguments.out],
                               capture_output=True, text=True)
    print(f"round {round_number}: {completed.stdout.strip()}{completed.stderr.strip()}")
    if completed.returncode != 0:
        sys.exit(f"ERROR metal route: the splice failed in round {round_number}")
    lines = run(["openroad", "-python", "-no_splash", "-exit", os.path.join(here, "metal_corners.py")] + lefs
                + ["--def", arguments.out, "--nets", free, "--released", released],
                "metal_corners.log", round_number)
    summary = [line for line in lines if line.startswith("metal corners: ") and "too near," in line]
    print(f"round {round_number}: {summary[-1] if summary else 'no summary from the corner check'}")
    if not summary:
        sys.exit(f"ERROR metal route: the corner check gave no summary in round {round_number}")
    if summary[-1].startswith("metal corners: 0 corners"):
        print(f"metal route: the changed nets are routed in {round_number} rounds")
        sys.exit(0)
sys.exit(f"ERROR metal route: corners too near held metal remain after {arguments.rounds} rounds")
