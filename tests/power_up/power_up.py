#!/usr/bin/env python3
# ====================================================================
# power_up.py  Power-up hang check of the APB handshake
# ====================================================================

import argparse
import hashlib
import json
import random
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

BENCH = [ROOT / "tb/fme_tb_memories.sv", ROOT / "scripts/icg_model.v", ROOT / "tb/fakeregfile_128x64.v",
         HERE / "power_up_tb.sv"]

# A single simulation ends in well under a second.  Anything slower is
# taken as a hang of the simulator itself.
RUN_TIMEOUT = 60


def sources(rtl):
    files = []
    for name in json.loads((ROOT / "design.json").read_text())["files"]:
        path = rtl / Path(name).name
        if not path.is_file():
            raise FileNotFoundError(path)
        files.append(path)
    return files


def build(rtl, work, jobs):
    files = sources(rtl)
    ordered = [files[0], BENCH[0]] + files[1:] + BENCH[1:]
    digest = hashlib.md5()
    for path in ordered:
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    binary = work / "obj" / "power_up"
    stamp = work / "sources.md5"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary

    # The model is simulated for a few hundred ns per power-up, so the
    # C++ is compiled without optimization, which halves the build time.
    shutil.rmtree(work / "obj", ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", "power_up_tb",
               "--Mdir", str(work / "obj"), "-o", "power_up", "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + [str(path) for path in ordered]
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        raise RuntimeError(f"build failed, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    return binary


def simulate(binary, seed, plusargs):
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return "fail", "simulator timed out", False
    hazard = "hang state" in result.stdout
    verdicts = [line for line in result.stdout.splitlines() if line.startswith("POWER-UP ")]
    verdicts = [line for line in verdicts if not line.startswith("POWER-UP START")]
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-1:] or ["no output"]
        return "fail", f"exit code {result.returncode}: {tail[0]}", hazard
    if len(verdicts) != 1:
        return "fail", "no verdict", hazard
    if verdicts[0].startswith("POWER-UP PASS"):
        return "pass", verdicts[0], hazard
    if "hang" in verdicts[0]:
        return "hang", verdicts[0], hazard
    return "fail", verdicts[0], hazard


def main():
    parser = argparse.ArgumentParser(description="First APB access after a minimum power-up reset")
    parser.add_argument("--rtl", required=True, help="folder holding the RTL of fme")
    parser.add_argument("--mode", choices=["forced", "sweep", "both"], default="both")
    parser.add_argument("--count", type=int, default=1000, help="power-ups of the sweep")
    parser.add_argument("--seed", type=int, default=1, help="seed of the sweep's draw")
    parser.add_argument("--jobs", type=int, default=4, help="parallel builds and simulations, at most 4")
    parser.add_argument("--build", default=None, help="build folder")
    args = parser.parse_args()

    jobs = max(1, min(args.jobs, 4))
    rtl = Path(args.rtl).resolve()
    if args.build:
        work = Path(args.build).resolve()
    else:
        work = ROOT / "build/power_up" / hashlib.md5(str(rtl).encode()).hexdigest()[:10]

    # Tools and build
    if shutil.which("verilator") is None:
        print("power_up: FAIL, verilator not found")
        return 2
    start = time.time()
    try:
        binary = build(rtl, work, jobs)
    except FileNotFoundError as error:
        print(f"power_up: FAIL, missing file {error}")
        return 2
    except (OSError, RuntimeError) as error:
        print(f"power_up: FAIL, {error}")
        return 2
    print(f"power_up: model of {rtl} ready in {time.time() - start:.0f} s")

    passed = 0
    failed = 0

    # Forced hang state, minimum resets, read 7 pclk cycles after presetn
    if args.mode in ("forced", "both"):
        status, text, _ = simulate(binary, 1, ["+force_state", "+apb_cycles=3", "+idle=7"])
        print(f"forced: {text}")
        if status == "pass":
            passed += 1
        else:
            failed += 1

    # Random power-ups
    if args.mode in ("sweep", "both"):
        draw = random.Random(args.seed)
        cases = []
        for number in range(args.count):
            apb_cycles = draw.randint(3, 5)
            idle = draw.randint(7, 29)
            cases.append((draw.randint(1, 2**31 - 1), apb_cycles, idle))
        start = time.time()
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(lambda case: simulate(binary, case[0], [f"+apb_cycles={case[1]}",
                                                                             f"+idle={case[2]}"]), cases))
        counts = {"pass": 0, "hang": 0, "fail": 0}
        hazards = 0
        for case, (status, text, hazard) in zip(cases, results):
            counts[status] += 1
            hazards += hazard
            if status != "pass":
                print(f"sweep: seed {case[0]}, presetn low {case[1]} cycles, read {case[2]} cycles later: {text}")
        print(f"sweep: {args.count} power-ups in {time.time() - start:.0f} s, {counts['pass']} passed, "
              f"{counts['hang']} hung, {counts['fail']} failed otherwise; {hazards} started in the hang state")
        passed += counts["pass"]
        failed += counts["hang"] + counts["fail"]

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
