#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_models import ModelError, cell_library, read_netlists

OCCUPANCY_MIN = 95.0
WINDOW_MIN = 100000
WORKLOAD_SEEDS = [1, 2, 3]
LATENCY_MAX = 14
PARTITIONS = 4
MACROS = 64
PORTS = 8

# Status register read through the TAP, printed with bit 9 first: five fail bits
# then five done bits, engine 4 being the top's
MBIST_STATUS = {"": "0000011111", "u_rowgroup2": "0010011111", "dut": "1111111111"}
RUNS = {
    **{f"workload,seed={seed}": ["+test=workload", f"+seed={seed}", f"+window={WINDOW_MIN}"] for seed in WORKLOAD_SEEDS},
    "latency": ["+test=latency"],
    "mbist": ["+test=mbist"],
    "mbist,sram_fault=u_rowgroup2": ["+test=mbist", "+sram_fault=u_rowgroup2"],
    "mbist,sram_fault=dut": ["+test=mbist", "+sram_fault=dut"],
}
DRAWS = {
    "ones": ["+verilator+rand+reset+1"],
    "seed1": ["+verilator+rand+reset+2", "+verilator+seed+1"],
    "seed2": ["+verilator+rand+reset+2", "+verilator+seed+2"],
    "seed3": ["+verilator+rand+reset+2", "+verilator+seed+3"],
}
BENCH = ["xbar_tb_pkg.sv", "xbar_tb_tap.sv", "xbar_tb.sv"]

OCCUPANCY = re.compile(r"^OCCUPANCY out(\d+) (\d+\.\d+)%$", re.M)
WINDOW = re.compile(r"^workload: \d+ cycles of fill, then a window of (\d+) cycles$", re.M)
LATENCY = re.compile(r"^LATENCY header in to header out: (\d+) cycles \((largest|smallest) of (\d+) packets\)$", re.M)
MBIST = re.compile(r"^mbist: all engines done between (\d+) and (\d+) clk cycles after start, status ([01]{10})$", re.M)


def fail(message):
    print(f"exit_criteria: {message}")
    print("EXIT CRITERIA FAIL")
    sys.exit(1)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()[:12]


def check_netlists(top_netlist, partition_netlist):
    try:
        top = read_netlists([top_netlist])
        partition = read_netlists([partition_netlist])
    except ModelError as error:
        fail(error)
    if "xbar_top" not in top or "xbar_rowgroup" in top:
        fail(f"{top_netlist} must hold xbar_top and no xbar_rowgroup")
    if "xbar_rowgroup" not in partition:
        fail(f"no module xbar_rowgroup in {partition_netlist}")

    # The fault path of the macro model needs the partitions under their RTL instance names
    names = re.findall(r"^\s*xbar_rowgroup\s+(\S+)\s*\(", top_netlist.read_text(), re.M)
    wanted = [f"u_rowgroup{index}" for index in range(PARTITIONS)]
    if sorted(names) != wanted:
        fail(f"the top holds the partitions {', '.join(names) or 'none'}, expected {', '.join(wanted)}")
    macros = (top["xbar_top"]["masters"].count("fakeregfile_128x64")
              + PARTITIONS * partition["xbar_rowgroup"]["masters"].count("fakeregfile_128x64"))
    if macros != MACROS:
        fail(f"the netlists hold {macros} macros, expected {MACROS}")
    return macros


def compile_model(args, out):
    cells = out / "asap7_cells.v"
    try:
        cell_library(args.cell_models, cells, clock_to_q=None, two_state=True)
    except ModelError as error:
        fail(error)

    # Keeping the partition apart compiles its code once for the four instances
    config = out / "hierarchy.vlt"
    config.write_text('`verilator_config\nno_inline -module "xbar_rowgroup"\n')

    sources = [config, cells] + [path.resolve() for path in args.macro_model]
    sources += [args.partition_netlist.resolve(), args.top_netlist.resolve()]
    sources += [(args.bench / name).resolve() for name in BENCH]
    for path in sources:
        if not path.is_file():
            fail(f"{path} not found")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
               "--output-split-cfuncs", "1000", "--build-jobs", str(args.jobs),
               "-CFLAGS", "-O1", "--top-module", "xbar_tb", "--Mdir", str(out / "obj"), "-o", "bench",
               f"-I{args.bench.resolve()}"] + [str(path) for path in sources]
    (out / "compile.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    log = out / "compile.log"
    try:
        with log.open("w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.compile_timeout)
    except subprocess.TimeoutExpired:
        fail(f"the compile did not finish in {args.compile_timeout} s, see {log}")
    except FileNotFoundError:
        fail("verilator not found")
    seconds = time.monotonic() - started
    if result.returncode != 0 or not (out / "obj" / "bench").is_file():
        print("\n".join(line for line in log.read_text().splitlines() if line.startswith("%Error"))[:4000])
        fail(f"the compile ended with status {result.returncode}, see {log}")
    print(f"exit_criteria: compiled in {seconds:.0f} s")
    return seconds


def simulate(out, name, draw, timeout):
    log = out / "runs" / f"{name}.{draw}.log"
    command = [str(out / "obj" / "bench"), "+period_ns=1"] + RUNS[name] + DRAWS[draw]
    log.with_suffix(".cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    try:
        with log.open("w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = None
    return {"name": name, "draw": draw, "log": log, "status": status,
            "seconds": time.monotonic() - started, "text": log.read_text(errors="replace")}


def judge(run, timeout):
    text = run["text"]
    problems = []
    figures = []
    if run["status"] is None:
        problems.append(f"no end within {timeout} s")
    elif run["status"] != 0:
        problems.append(f"exit status {run['status']}")
    if "BENCH FAIL" in text or not re.search(r"^BENCH PASS$", text, re.M):
        problems.append("no BENCH PASS")
    problems += [line for line in text.splitlines() if line.startswith("ERROR")][:3]

    # WORKLOAD
    if run["name"].startswith("workload"):
        shares = {int(port): float(share) for port, share in OCCUPANCY.findall(text)}
        if sorted(shares) != list(range(PORTS)):
            problems.append(f"OCCUPANCY lines for {len(shares)} of {PORTS} outputs")
        windows = [int(cycles) for cycles in WINDOW.findall(text)]
        if len(windows) != 1:
            problems.append(f"{len(windows)} workload window lines, expected 1")
        elif windows[0] < WINDOW_MIN:
            problems.append(f"window of {windows[0]} cycles, under {WINDOW_MIN}")
        if shares:
            figures.append("OCCUPANCY " + " ".join(f"out{port} {share:.2f}%" for port, share in sorted(shares.items())))
            run["lowest"] = min((share, port) for port, share in shares.items())
        low = [f"out{port} {share:.2f}%" for port, share in shares.items() if share < OCCUPANCY_MIN]
        if low:
            problems.append(f"occupancy under {OCCUPANCY_MIN:.0f}% at {', '.join(low)}")

    # LATENCY
    if run["name"] == "latency":
        latencies = {kind: (int(cycles), int(count)) for cycles, kind, count in LATENCY.findall(text)}
        if sorted(latencies) != ["largest", "smallest"]:
            problems.append("no LATENCY lines for the largest and smallest")
        for kind, (cycles, count) in sorted(latencies.items()):
            figures.append(f"LATENCY {kind} {cycles} cycles of {count} packets")
            if cycles > LATENCY_MAX:
                problems.append(f"{kind} latency {cycles} cycles over {LATENCY_MAX}")

    # MBIST
    if run["name"].startswith("mbist"):
        fault = run["name"].partition("sram_fault=")[2]
        lines = MBIST.findall(text)
        if len(lines) != 1:
            problems.append(f"{len(lines)} mbist status lines, expected 1")
        for low, high, status in lines:
            figures.append(f"status {status} done in {low} to {high} cycles")
            if status != MBIST_STATUS[fault]:
                wanted = "all engines pass" if not fault else f"the fault in {fault} is reported"
                problems.append(f"status {status}, expected {MBIST_STATUS[fault]} ({wanted})")
    return problems, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--partition-netlist", type=Path, required=True)
    parser.add_argument("--cell-models", type=Path, required=True)
    parser.add_argument("--macro-model", type=Path, action="append", required=True)
    parser.add_argument("--bench", type=Path, default=Path("tb"))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--run", action="append", choices=sorted(RUNS))
    parser.add_argument("--draw", action="append", choices=sorted(DRAWS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--compile-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for stale in ("summary.txt", "obj/bench"):
        (args.out / stale).unlink(missing_ok=True)
    (args.out / "runs").mkdir(exist_ok=True)
    for stale in (args.out / "runs").glob("*"):
        stale.unlink()

    # NETLISTS
    for path in (args.top_netlist, args.partition_netlist):
        if not path.is_file():
            fail(f"netlist {path} not found")
    macros = check_netlists(args.top_netlist, args.partition_netlist)
    summary = [f"top netlist {args.top_netlist} sha256 {digest(args.top_netlist)}",
               f"partition netlist {args.partition_netlist} sha256 {digest(args.partition_netlist)}, "
               f"{PARTITIONS} instances u_rowgroup0 to u_rowgroup{PARTITIONS - 1}, {macros} macros"]
    print("\n".join(f"exit_criteria: {line}" for line in summary))

    # COMPILE
    compile_seconds = compile_model(args, args.out)
    summary.append(f"compile {compile_seconds:.0f} s (Verilator, {args.jobs} build jobs)")

    # RUNS
    runs = [(name, draw) for name in args.run or RUNS for draw in args.draw or DRAWS]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda item: simulate(args.out, *item, args.run_timeout), runs))

    failures = 0
    for run in results:
        problems, figures = judge(run, args.run_timeout)
        verdict = "FAIL" if problems else "pass"
        failures += bool(problems)
        line = f"{run['name']} {run['draw']} {verdict} {run['seconds']:.0f} s: " + "; ".join(figures + problems)
        print(f"exit_criteria: {line}")
        summary.append(line)

    # SUMMARY
    workloads = [run for run in results if "lowest" in run]
    if workloads:
        run = min(workloads, key=lambda item: item["lowest"])
        share, port = run["lowest"]
        line = (f"lowest output {share:.2f}% (out{port}, {run['name']} {run['draw']}) over {len(workloads)} workload runs "
                f"of {WINDOW_MIN} cycles or more")
        print(f"exit_criteria: {line}")
        summary.append(line)
    verdict = "EXIT CRITERIA FAIL" if failures else "EXIT CRITERIA PASS"
    summary.append(f"{len(results) - failures} of {len(results)} runs pass")
    (args.out / "summary.txt").write_text("\n".join(summary + [verdict]) + "\n")
    print(f"exit_criteria: {len(results) - failures} of {len(results)} runs pass, summary in {args.out / 'summary.txt'}")
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
