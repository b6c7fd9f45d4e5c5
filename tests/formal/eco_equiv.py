#!/usr/bin/env python3
# ====================================================================
# eco_equiv.py  Equivalence of the patched RTL with release 1.1
# ====================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))

import gating  # noqa: E402

# The RTL of release 1.1, which run 011 signed off
RELEASE = "60a6a67"
PATCH = Path("eco/rtl.patch")

# The gated units, and the top with all of them
UNITS = dict(gating.UNITS)
UNITS["fme"] = ["rtl/fme_pkg.sv", "rtl/fme_sync.sv", "rtl/fme_reset_sync.sv", "rtl/fme_skid.sv",
                "rtl/fme_loader.sv", "rtl/fme_step.sv", "rtl/fme_apb.sv", "rtl/fme_hfilter.sv",
                "rtl/fme_vfilter.sv", "rtl/fme_cost.sv", "rtl/fme.sv"]

# The proof assumes that desc_data[125] (quarter_only) is 0 in every
# cycle, that every register starts at zero, and that a register gate
# loads its bank exactly when its enable is high with scan_en low. The
# pclk and clk registers of apb and the top are stepped together, as in
# gating.py. The bit is held at 0 on both sides.
QUARTER_BIT = 125
HELD = {"step": "desc_data", "fme": "desc_data"}

# Hierarchy prefix of the step unit in the units where the patched side
# has a new register. cur_quarter has no counterpart in release 1.1 and
# is proved 0 before it is tied. It is inductive only together with bit
# 125 of both queue entries, which are paired.
NEW_REGISTERS = {"step": "", "fme": "u_step."}


def invariant(prefix):
    return [f"{prefix}cur_quarter",
            f"{prefix}u_queue.entry_q[{QUARTER_BIT}]",
            f"{prefix}u_queue.entry_q[{128 + QUARTER_BIT}]"]


# The memories are the same text on both sides. Their pins become
# outputs of the unit and their read data shared free inputs.
SRAM_STUB = """\
(* blackbox *)
module fme_sram_2p (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask
);
endmodule
"""

EQUIV_SCRIPT = """\
read_rtlil {gold}
read_rtlil {gate}
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq {depth}
equiv_induct -seq {depth}
equiv_status -assert
"""

# The miter takes the patched side without the tie, and every flop
# starts at zero, as in tests/formal/prove.py
MITER_SCRIPT = """\
read_rtlil {gold}
read_rtlil {gate}
miter -equiv -flatten gold gate miter
hierarchy -top miter
delete t:$scopeinfo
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
select -assert-count 1 o:trigger
write_aiger -zinit -map miter.map miter.aig
"""

CORRESPONDENCE = "read_aiger miter.aig; strash; &get; &scorr; &put; print_stats; dsat"
REACHABILITY = "read_aiger miter.aig; strash; &get; &scorr; &put; print_stats; pdr -v -T {seconds}"

# Signal correspondence does not reduce the top's miter in reasonable
# time, so the top rests on its equivalence cells alone.
MITER_UNITS = [unit for unit in UNITS if unit != "fme"]


# --------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------

def git(*args):
    result = subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def trees(work, patch):
    """Release 1.1 from git, and a copy of it with the patch applied."""
    if not patch.is_file():
        sys.exit(f"FAIL no patch at {patch}")
    gold = work / "release"
    gate = work / "patched"
    shutil.rmtree(gold, ignore_errors=True)
    shutil.rmtree(gate, ignore_errors=True)
    for path in git("ls-tree", "--name-only", f"{RELEASE}:rtl").split():
        target = gold / "rtl" / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(git("show", f"{RELEASE}:rtl/{path}"))

    shutil.copytree(gold, gate)
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(gate), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0 or list(gate.rglob("*.rej")) or list(gate.rglob("*.orig")):
        sys.exit(f"FAIL {patch} does not apply cleanly to {RELEASE}: {result.stdout.strip()}")
    changed = re.findall(r"^patching file (\S+)", result.stdout, re.M)
    return gold, gate, changed


def sources(unit, tree, folder):
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for path in UNITS[unit]:
        text, _ = gating.ungate((tree / path).read_text(), path)
        copy = folder / Path(path).name
        copy.write_text(text)
        files.append(str(copy))
    if unit == "fme":
        stub = folder / "fme_sram_2p.sv"
        stub.write_text(SRAM_STUB)
        files.insert(-1, str(stub))
    return files


# --------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------

def prepare(unit, side, files, work):
    """Flatten one side and hold the bit. On the patched side, prove the
    invariant and then tie cur_quarter to 0."""
    top = f"fme_{unit}" if unit != "fme" else "fme"
    lines = [f"read_slang --top {top} --ignore-assertions {' '.join(files)}",
             f"hierarchy -top {top}",
             "flatten",
             "proc",
             "memory -nordff",
             "opt_clean"]

    if unit == "fme":
        lines += ["expose -evert t:fme_sram_2p", "delete =fme_sram_2p"]

    port = HELD.get(unit)
    if port:
        high = QUARTER_BIT + 1
        lines += [f"cd {top}",
                  f"rename {port} {port}_held",
                  f"delete -port w:{port}_held",
                  f"add -input {port} 128",
                  f"connect -set {port}_held[127:{high}] {port}[127:{high}]",
                  f"connect -set {port}_held[{QUARTER_BIT}] 1'0",
                  f"connect -set {port}_held[{QUARTER_BIT - 1}:0] {port}[{QUARTER_BIT - 1}:0]",
                  "cd"]
    lines += ["check -assert", f"rename {top} {side}"]

    # One step of induction from a start of zeros, then the tie. The
    # miter takes the netlist from before the tie.
    prefix = NEW_REGISTERS.get(unit)
    if side == "gate" and prefix is not None:
        claims = " ".join(f"-prove {signal} 1'0" for signal in invariant(prefix))
        lines += [f"write_rtlil {work / side}_free.il",
                  f"sat -tempinduct -set-init-zero -maxsteps 1 {claims} -verify {side}",
                  f"cd {side}",
                  f"connect -set {prefix}cur_quarter 1'0",
                  "cd",
                  "opt_clean"]

    lines += [f"write_rtlil {work / side}.il", f"write_json {work / side}.json"]
    log = work / f"{side}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(lines)],
                            capture_output=True, text=True, timeout=1800)
    return result.returncode == 0, log


def failure(log):
    text = log.read_text() if log.exists() else ""
    if "Executing SAT" in text and "Induction step proven: SUCCESS" not in text:
        return f"invariant of {len(invariant(''))} register bits at 0 not proved"
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    return errors[-1] if errors else "netlist not built"


def registers(path, module):
    """Register bits by name, with the name of their clock."""
    data = json.loads(path.read_text())["modules"][module]
    names = {}
    for wire, net in sorted(data["netnames"].items()):
        if wire.startswith("$"):
            continue
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append(f"{wire}[{index}]")
    found = {}
    for cell in data["cells"].values():
        if "Q" not in cell["connections"] or "CLK" not in cell["connections"]:
            continue
        clock = names.get(cell["connections"]["CLK"][0], ["?"])[0]
        for bit in cell["connections"]["Q"]:
            for name in names.get(bit, [f"${bit}"]):
                found[name] = clock
    return found


def pairing(work):
    gold = registers(work / "gold.json", "gold")
    gate = registers(work / "gate.json", "gate")
    new = sorted(set(gate) - set(gold))
    dropped = sorted(set(gold) - set(gate))
    moved = sorted(name for name in set(gold) & set(gate) if gold[name] != gate[name])
    return len(set(gold) & set(gate)), new, dropped, moved


# --------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------

def equivalence(work, depth):
    log = work / "equiv.log"
    script = EQUIV_SCRIPT.format(gold=work / "gold.il", gate=work / "gate.il", depth=depth)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                                capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        return None, "equivalence undecided after 3600 s"
    status = log.read_text() if log.exists() else ""
    found = re.search(r"Found (\d+) \$equiv cells", status)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    cells = int(found.group(1)) if found else 0
    if result.returncode == 0 and found and counts and counts.group(2) == "0":
        return cells, None
    if not counts:
        return cells, f"{cells} equivalence cells, no status; see {log}"
    first = re.search(r"Unproven \$equiv \S+: \\(\S+)_gold (\[\d+\])?", status)
    where = f", first {first.group(1)}{first.group(2) or ''}" if first else ""
    return cells, f"{cells} equivalence cells, {counts.group(2)} unproven{where}; see {log}"


def miter(unit, work, seconds):
    gate = work / ("gate_free.il" if unit in NEW_REGISTERS else "gate.il")
    log = work / "miter.log"
    script = MITER_SCRIPT.format(gold=work / "gold.il", gate=gate)
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], cwd=work,
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not (work / "miter.aig").is_file():
        return f"miter not built; see {log}"

    log = work / "abc.log"
    done = subprocess.run(["yosys-abc", "-c", CORRESPONDENCE], cwd=work,
                          capture_output=True, text=True, timeout=1800)
    log.write_text(done.stdout + done.stderr)
    if any(line.startswith("UNSATISFIABLE") for line in done.stdout.splitlines()):
        return None
    if any(line.startswith("SATISFIABLE") for line in done.stdout.splitlines()):
        return f"miter fails from the start of zeros; see {log}"

    # Correspondence left registers, so PDR decides
    try:
        done = subprocess.run(["yosys-abc", "-c", REACHABILITY.format(seconds=seconds)], cwd=work,
                              capture_output=True, text=True, timeout=seconds + 300)
    except subprocess.TimeoutExpired:
        return f"miter undecided after {seconds} s"
    log.write_text(done.stdout + done.stderr)
    lines = done.stdout.splitlines()
    if any(line.startswith("Property proved") for line in lines):
        return None
    if any("was asserted in frame" in line for line in lines):
        return f"miter counterexample; see {log}"
    return f"miter undecided after {seconds} s; see {log}"


def prove(unit, gold_tree, gate_tree, work, depth, seconds):
    started = time.monotonic()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("gold.il", "gate.il", "gate_free.il", "miter.aig", "miter.map"):
        (work / stale).unlink(missing_ok=True)

    def result(passed, detail):
        return unit, passed, detail, time.monotonic() - started

    for side, tree in (("gold", gold_tree), ("gate", gate_tree)):
        ok, log = prepare(unit, side, sources(unit, tree, work / side), work)
        if not ok:
            return result(False, f"{failure(log)}; see {log}")

    paired, new, dropped, moved = pairing(work)
    if new or moved:
        return result(False, f"{len(new)} register bits without a counterpart ({', '.join(new[:4])}), "
                             f"{len(moved)} on another clock")

    cells, error = equivalence(work, depth)
    if error:
        return result(False, error)

    detail = f"{cells} equivalence cells proven"
    if unit in MITER_UNITS:
        error = miter(unit, work, seconds)
        if error:
            return result(False, f"{detail}, {error}")
        detail += ", miter proved"
    detail += f", {paired} register bits paired"
    if dropped:
        detail += f", {len(dropped)} only in release 1.1"
    return result(True, detail)


def main():
    parser = argparse.ArgumentParser(description="Prove the patched RTL equal to release 1.1.")
    parser.add_argument("units", nargs="*", default=list(UNITS))
    parser.add_argument("--patch", type=Path, help=f"patch to prove in place of {PATCH}")
    parser.add_argument("--depth", type=int, default=5)
    parser.add_argument("--seconds", type=int, default=600, help="time limit of the PDR engine")
    parser.add_argument("--jobs", type=int, default=4, choices=range(1, 5))
    parser.add_argument("--keep", help="folder for the sources, netlists and logs")
    args = parser.parse_args()
    for unit in args.units:
        if unit not in UNITS:
            sys.exit(f"FAIL unknown unit {unit}")

    started = time.monotonic()
    with tempfile.TemporaryDirectory() as scratch:
        work = Path(args.keep) if args.keep else Path(scratch)
        work.mkdir(parents=True, exist_ok=True)
        patch = args.patch.resolve() if args.patch else ROOT / PATCH
        gold, gate, changed = trees(work, patch)
        print(f"{args.patch or PATCH} on {RELEASE}: {', '.join(changed)}; desc_data[{QUARTER_BIT}] held at 0")

        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(prove, unit, gold, gate, work / unit, args.depth, args.seconds)
                    for unit in args.units]
            results = [job.result() for job in jobs]

    # The logs of a run without --keep are gone by now
    for unit, passed, detail, seconds in results:
        if not args.keep:
            detail = re.sub(r"; see \S+", "", detail)
        print(f"{'PASS' if passed else 'FAIL'} {unit}: {detail} ({seconds:.0f} s)")
    failed = [unit for unit, passed, _, _ in results if not passed]
    total = time.monotonic() - started
    if failed:
        print(f"eco equivalence: FAIL, {len(failed)} of {len(results)} units ({', '.join(failed)}), {total:.0f} s")
        if not args.keep:
            print("logs: run again with --keep FOLDER")
        return 1
    print(f"eco equivalence: PASS, {len(results)} units, {total:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
