#!/usr/bin/env python3
# ====================================================================
# gating.py  Equivalence of the gated units with release 1.0
# ====================================================================

import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# The RTL of release 1.0, which run 009 signed off
RELEASE = "1c7db60"

# Each unit with the files it needs, its own last
UNITS = {
    "hfilter": ["rtl/fme_pkg.sv", "rtl/fme_hfilter.sv"],
    "vfilter": ["rtl/fme_pkg.sv", "rtl/fme_vfilter.sv"],
    "cost":    ["rtl/fme_pkg.sv", "rtl/fme_cost.sv"],
    "skid":    ["rtl/fme_pkg.sv", "rtl/fme_skid.sv"],
    "loader":  ["rtl/fme_pkg.sv", "rtl/fme_skid.sv", "rtl/fme_loader.sv"],
    "step":    ["rtl/fme_pkg.sv", "rtl/fme_skid.sv", "rtl/fme_step.sv"],
    "apb":     ["rtl/fme_pkg.sv", "rtl/fme_sync.sv", "rtl/fme_apb.sv"],
}

# Two-dimensional arrays that release 1.0 inferred as a single memory
# word, with their outer size. The word holds outer entry 0 in its low
# bits, while the gated text packs it at the top. The inner entries
# run the same way in both.
WORD_ARRAYS = {"table_value_q": 4}

GATE = re.compile(
    r"fme_register_gate\s+(?P<name>\w+)\s*\(\s*"
    r"\.clk\s*\((?P<clock>\w+)\)\s*,\s*"
    r"\.enable\s*\((?P<enable>.*?)\)\s*,\s*"
    r"\.test_enable\s*\(\s*scan_en\s*\)\s*,\s*"
    r"\.gated_clk\s*\((?P<gated>[^()]*?)\)\s*\)\s*;",
    re.S)


def ungate(text, source):
    """Turn every register gate back into a load enable of its bank."""
    gates = []

    def drop(match):
        gates.append(match)
        return ""

    text = GATE.sub(drop, text)
    for gate in gates:
        gated = re.escape(gate["gated"].strip()).replace(r"\ ", r"\s*")
        pattern = r"always_ff\s*@\(\s*posedge\s+%s\s*\)" % gated
        replacement = "always_ff @(posedge %s) if (%s)" % (gate["clock"], gate["enable"].strip())
        text, count = re.subn(pattern, lambda _: replacement, text)
        if count == 0:
            sys.exit(f"FAIL {source}: no register is clocked by {gate['gated']} of {gate['name']}")
    text, ports = re.subn(r"\n\s*input\s+logic\s+scan_en\s*,", "", text)
    text = re.sub(r"\n\s*\.scan_en\s*\(\s*scan_en\s*\)\s*,", "", text)
    if "fme_register_gate" in text or re.search(r"\bscan_en\b", text):
        sys.exit(f"FAIL {source}: a gate or a scan_en use is left after the transform")
    return text, len(gates)


def netnames(top, files, work, name):
    """Wire names and widths of a flattened, processed unit."""
    out = work / f"{name}.json"
    script = (f"read_slang --top {top} --ignore-assertions {' '.join(files)}; hierarchy -top {top}; "
              f"flatten; proc; memory -nordff; opt_clean; write_json {out}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not out.exists():
        sys.exit(f"FAIL {top}: netlist of the {name} side not written: {result.stderr.strip()[-200:]}")
    module = json.loads(out.read_text())["modules"][top]
    return {wire: len(data["bits"]) for wire, data in module["netnames"].items()}


def memory_aliases(top, gold_files, gate_files, work):
    """Name the gate side's array entries as the 1.0 side's memory words.

    Yosys maps an array written at a variable index (1.0) to one word
    register per entry, named after the entry, while the gated text
    writes each entry under its own gate and keeps the array as one
    packed wire, entry 0 at the top.  An alias per word lets the proof
    pair them.  A wrong alias cannot make the proof pass.
    """
    gold = netnames(top, gold_files, work, "gold")
    gate = netnames(top, gate_files, work, "gate")
    words = {}
    for wire, width in gold.items():
        match = re.fullmatch(r"(.+)\[(\d+)\]", wire)
        if match and wire not in gate and match.group(1) in gate:
            words.setdefault(match.group(1), []).append((int(match.group(2)), width, wire))
    lines = []
    for array, entries in words.items():
        count = gate[array] // entries[0][1]
        for index, width, wire in entries:
            if width * count != gate[array] or index >= count:
                sys.exit(f"FAIL {top}: {wire} ({width} bits) does not fit {array} ({gate[array]} bits)")
            lines.append(f"add -wire \\{wire} {width}")
            outer = WORD_ARRAYS.get(array, 1) if count == 1 else 1
            part = width // outer
            for slice_index in range(outer):
                low = ((count - 1 - index) * outer + outer - 1 - slice_index) * part
                word_low = slice_index * part
                lines.append(f"connect -set \\{wire}[{word_low + part - 1}:{word_low}] "
                             f"\\{array}[{low + part - 1}:{low}]")
    return "\n".join(lines)


def release_text(path):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{RELEASE}:{path}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL git show {RELEASE}:{path}: {result.stderr.strip()}")
    return result.stdout


def prove(unit, work, depth):
    gold_files, gate_files = [], []
    gates = 0
    for path in UNITS[unit]:
        gold = work / "gold" / Path(path).name
        gate = work / "gate" / Path(path).name
        gold.parent.mkdir(parents=True, exist_ok=True)
        gate.parent.mkdir(parents=True, exist_ok=True)
        gold.write_text(release_text(path))
        text, count = ungate((ROOT / path).read_text(), path)
        gate.write_text(text)
        gates += count
        gold_files.append(str(gold))
        gate_files.append(str(gate))

    top = f"fme_{unit}"
    aliases = memory_aliases(top, gold_files, gate_files, work)
    script = f"""
read_slang --top {top} --ignore-assertions {' '.join(gold_files)}
hierarchy -top {top}
rename {top} gold
flatten gold
design -stash gold
read_slang --top {top} --ignore-assertions {' '.join(gate_files)}
hierarchy -top {top}
rename {top} gate
flatten gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
chformal -remove
proc
memory -nordff
opt_clean
cd gate
{aliases}
cd ..
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq {depth}
equiv_induct -seq {depth}
equiv_status -assert
"""
    log = work / f"{unit}.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script],
                            capture_output=True, text=True, timeout=1800)
    status = log.read_text() if log.exists() else ""
    found = re.search(r"Found (\d+) \$equiv cells", status)
    unproven = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    cells = found.group(1) if found else "?"
    if result.returncode != 0 or not found:
        tail = (result.stderr or result.stdout).strip().splitlines()[-3:]
        print(f"FAIL {unit}: {gates} gates, {cells} equivalence cells, " +
              (f"{unproven.group(2)} unproven" if unproven else " ".join(tail)))
        return False
    print(f"PASS {unit}: {gates} gates, {cells} equivalence cells proven")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", nargs="*", default=list(UNITS))
    parser.add_argument("--depth", type=int, default=5)
    parser.add_argument("--keep", help="folder for the transformed sources and logs")
    args = parser.parse_args()
    for unit in args.units:
        if unit not in UNITS:
            sys.exit(f"FAIL unknown unit {unit}")

    with tempfile.TemporaryDirectory() as scratch:
        work = Path(args.keep) if args.keep else Path(scratch)
        results = [prove(unit, work / unit, args.depth) for unit in args.units]
    print("gating equivalence:", "PASS" if all(results) else "FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
