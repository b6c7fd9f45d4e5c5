#!/usr/bin/env python3
# ====================================================================
# prove.py  Equivalence proofs of surviving mutants
# ====================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gating  # noqa: E402

# Mutant numbers are those of the default sign-off draw of release 1.1.
# The proofs of release 1.0's survivors (90, 94, 105, 109) are in this
# file at that release's commit.
MUTANTS = {
    106: {
        "file":    "rtl/fme_hfilter.sv",
        "miter":   "fme_hfilter_miter",
        "sources": ["rtl/fme_pkg.sv", "rtl/fme_hfilter.sv"],
        "before":  "      index_q <= '0;\n",
        "after":   "      index_q <= 5'd4;\n",
    },
}

# Every flop starts at zero, as in the sign-off prover. Reset and all
# other inputs are free in every cycle.
YOSYS_SCRIPT = """\
read_slang --top {miter} --ignore-assertions --ignore-timing {sources}
hierarchy -check -top {miter}
proc
flatten
opt -full
memory
opt -full
techmap
opt -fast
dffunmap
simplemap
setundef -zero
setundef -zero -init
aigmap
opt_clean
select -assert-none t:$_DFF_P_ %x:+[Q] t:$_DFF_P_ %d a:init %d
select -assert-none t:* t:$_AND_ t:$_NOT_ t:$_DFF_P_ %u %u %d
select -assert-count 1 o:mismatch
stat
write_aiger -zinit -map miter.map miter.aig
"""

# Signal correspondence, then property directed reachability
PDR_SCRIPT = "read_aiger miter.aig; strash; cone -O {output}; strash; print_stats; &get; &scorr; &put; print_stats; pdr -v -T {seconds}"

# The lemma, once proved, is a constraint of the signal correspondence
LEMMA_SCRIPT = ("read_aiger miter.aig; strash; print_stats; constr -N 1; scorr -c -m; constr -r; "
                "cone -O {output}; strash; print_stats; dsat")


def fail(message):
    print(f"PROOF FAIL: {message}")
    sys.exit(1)


def run(command, log, cwd, seconds):
    try:
        done = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran out of its {seconds} s; see {log}")
    except OSError as error:
        fail(f"cannot run {command[0]}: {error}")
    log.write_text(done.stdout + done.stderr)
    return done


def outputs(work):
    found = {}
    for line in (work / "miter.map").read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "output":
            found[fields[3]] = int(fields[1])
    return found


def pdr(work, output, seconds, what, number):
    log = work / f"{what}.log"
    done = run(["yosys-abc", "-c", PDR_SCRIPT.format(output=output, seconds=seconds)], log, work, seconds + 300)
    lines = done.stdout.splitlines()
    if done.returncode == 0 and any(line.startswith("Property proved") for line in lines):
        return
    if any("was asserted in frame" in line for line in lines):
        fail(f"mutant {number} {what}: counterexample found; see {log}")
    fail(f"mutant {number} {what}: undecided after {seconds} s or unreadable ABC output; see {log}")


def ungated(path):
    """The RTL with each register gate mapped back to a load enable.

    The miters have one clock, so the gated units are read as
    tests/formal/gating.py proves them equal to release 1.0.
    """
    text, _ = gating.ungate((ROOT / path).read_text(), path)
    return text


def mutate(number, work):
    mutant = MUTANTS[number]
    original = ungated(mutant["file"])
    module = Path(mutant["file"]).stem

    # Each replacement must match exactly once
    if original.count(mutant["before"]) != 1:
        fail(f"mutant {number}: {mutant['file']} holds {original.count(mutant['before'])} copies of the changed text")
    text = original.replace(mutant["before"], mutant["after"])
    text, renamed = re.subn(rf"^module\s+{module}\b", f"module {module}_mutant", text, flags=re.M)
    if renamed != 1:
        fail(f"mutant {number}: module {module} found {renamed} times in {mutant['file']}")

    path = work / f"{module}_mutant.sv"
    path.write_text(text)
    return path


def prove(number, work, seconds):
    mutant = MUTANTS[number]
    work.mkdir(parents=True, exist_ok=True)
    sources = []
    for source in mutant["sources"]:
        copy = work / Path(source).name
        copy.write_text(ungated(source))
        sources.append(str(copy))
    sources += [str(mutate(number, work)), str(HERE / f"{mutant['miter']}.sv")]

    # Miter
    for stale in ("miter.aig", "miter.map"):
        (work / stale).unlink(missing_ok=True)
    script = work / "miter.ys"
    script.write_text(YOSYS_SCRIPT.format(miter=mutant["miter"], sources=" ".join(sources)))
    done = run(["yosys", "-q", "-s", script.name], work / "yosys.log", work, 1800)
    if done.returncode != 0 or not (work / "miter.aig").is_file():
        fail(f"mutant {number}: Yosys did not build the miter; see {work / 'yosys.log'}")

    ports = outputs(work)
    if "mismatch" not in ports or (mutant.get("lemma") and ports.get("lemma_fail") != len(ports) - 1):
        fail(f"mutant {number}: miter outputs not as expected: {ports}")

    if not mutant.get("lemma"):
        pdr(work, ports["mismatch"], seconds, "equivalence", number)
    else:
        pdr(work, ports["lemma_fail"], seconds, "lemma", number)
        log = work / "equivalence.log"
        done = run(["yosys-abc", "-c", LEMMA_SCRIPT.format(output=ports["mismatch"])], log, work, seconds + 300)
        if done.returncode != 0 or not any(line.startswith("UNSATISFIABLE") for line in done.stdout.splitlines()):
            fail(f"mutant {number} equivalence: not proved under the lemma; see {log}")

    print(f"PROOF PASS: mutant {number} ({mutant['file']}) is equivalent at the outputs of {mutant['miter']}")


def main():
    parser = argparse.ArgumentParser(description="Prove a surviving mutant equivalent to the RTL.")
    parser.add_argument("number", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--work", type=Path, default=Path("/tmp/fme_formal"), help="scratch folder for the run")
    parser.add_argument("--seconds", type=int, default=600, help="time limit of the PDR engine")
    args = parser.parse_args()
    prove(args.number, args.work / f"mutant_{args.number}", args.seconds)


if __name__ == "__main__":
    main()
