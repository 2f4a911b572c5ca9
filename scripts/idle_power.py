#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
IDLE_LIMIT = 0.15
UNANNOTATED_LIMIT = 0.01
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
VCD_SCOPE = "power_window_tb/bench/dut"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "sky130hd"
CORNERS = {
    "ss": "sky130_fd_sc_hd__ss_100C_1v60.lib",
    "tt": "sky130_fd_sc_hd__tt_025C_1v80.lib",
}


class CheckFailed(Exception):
    pass


def fail(message):
    raise CheckFailed(message)


def run(command, log, timeout, env=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"{Path(command[0]).name} exited with {result.returncode} (log {log})")
    return Path(log).read_text(errors="replace")


def need(path, what):
    if not Path(path).is_file():
        fail(f"{what} {path} missing")
    return Path(path)


# GATE-LEVEL WORKLOAD
def build_gate_bench(design, netlist, work):
    cells = KIT / "sky130_fd_sc_hd" / "verilog"

    # Gate optimization is turned off, because with tracing on Verilator 5.046 stops with an internal
    # error in V3Localize on the routed netlist's clock tree buffers ("AstVarRef not under function").
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-fno-gate",
               "--x-initial", "unique", "--x-assign", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"), "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", "power_window_tb", "-j", "4", "--build-jobs", "4", "--threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               "--Mdir", str(work / "gate_obj"), "-o", "bench"]
    command += [f"-I{path}" for path in design["bench"]["inc"]]
    command += ["tests/power_window.vlt", "tests/power_window_tb.sv"] + design["bench"]["files"]
    command += [str(netlist), "tests/models/kit_flops.v", "tests/models/kit_clock_gates.v",
                str(need(cells / "primitives.v", "cell model")), str(need(cells / "sky130_fd_sc_hd.v", "cell model")),
                f"tb/models/{MACRO}.v"]
    run(command, work / "gate_build.log", 2400)
    return work / "gate_obj" / "bench"


def gate_windows(design, bench, work):
    log = run([str(bench), "+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}",
               "+verilator+rand+reset+2"], work / "gate_workload.log", 600)
    if "BENCH FAIL" in log or not re.search(r"^BENCH PASS$", log, re.M):
        fail(f"the workload does not pass on the netlist (log {work / 'gate_workload.log'})")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)$", log, re.M))
    windows = {}
    for name in ("load", "idle"):
        try:
            windows[name] = (int(figures[f"{name}_from_ns"]), int(figures[f"{name}_to_ns"]))
        except KeyError:
            fail(f"the workload printed no {name}_from_ns or {name}_to_ns figure")
        if windows[name][1] <= windows[name][0]:
            fail(f"the {name} window {windows[name]} is empty")
    return windows


def gate_activity(design, bench, windows, work):
    def simulate(name):
        start, stop = windows[name]
        vcd = work / f"{name}.vcd"
        vcd.unlink(missing_ok=True)
        log = run([str(bench), "+test=workload", f"+period_ns={design['clocks'][0]['period_ns']}",
                   "+verilator+rand+reset+2", f"+vcd={vcd}", f"+vcd_from_ns={start}", f"+vcd_to_ns={stop}"],
                  work / f"gate_{name}.log", 1200)
        end = re.search(r"^WINDOW end (\d+) ns, (\d+) bench failures$", log, re.M)
        if not end or int(end.group(1)) != stop or int(end.group(2)) != 0 or "BENCH FAIL" in log:
            fail(f"the {name} run did not reach the end of its window cleanly (log {work / f'gate_{name}.log'})")
        return need(vcd, "VCD")

    with ThreadPoolExecutor(max_workers=2) as pool:
        return dict(zip(windows, pool.map(simulate, windows)))


# POWER
def check_clocks(name, vcd, design):
    # Every clock runs through both windows, so a VCD whose clocks stand
    # still or run at another period is not the workload's.
    periods = {clock["port"]: float(clock["period_ns"]) * 1000.0 for clock in design["clocks"]}
    codes = {}
    scope = []
    times = []
    with open(vcd, "rb") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == b"$scope":
                scope.append(words[2].decode())
            elif words[0] == b"$upscope":
                scope.pop()
            elif words[0] == b"$var" and "/".join(scope) == VCD_SCOPE and words[4].decode() in periods:
                codes[words[3]] = words[4].decode()
            elif words[0] == b"$timescale" and words[1:2] != [b"1ps"]:
                fail(f"the {name} VCD has timescale {b' '.join(words[1:3]).decode()}, not 1ps")
            elif words[0] == b"$enddefinitions":
                break
        edges = {code: 0 for code in codes}
        for line in handle:
            head = line[:1]
            if head == b"#":
                times.append(int(line[1:]))
                if len(times) > 2:
                    del times[1]
            elif head in (b"0", b"1") and line[1:].rstrip() in edges:
                edges[line[1:].rstrip()] += 1
    if set(codes.values()) != set(periods):
        fail(f"the {name} VCD has no {sorted(set(periods) - set(codes.values()))} in {VCD_SCOPE}")
    span = times[-1] - times[0] if len(times) > 1 else 0
    for code, port in codes.items():
        expected = 2.0 * span / periods[port]
        if expected < 10 or abs(edges[code] - expected) > 0.02 * expected + 2:
            fail(f"{port} has {edges[code]} edges in the {span / 1000:.0f} ns of the {name} VCD, "
                 f"where its period gives {expected:.0f}")


def window_power(name, vcd, args, design, work):
    check_clocks(name, vcd, design)
    json_file = work / f"power_{name}.json"
    json_file.unlink(missing_ok=True)
    env = dict(os.environ)
    env.update({
        "TECH_LEF": str(need(PLATFORM / "lef" / "sky130_fd_sc_hd.tlef", "technology LEF")),
        "CELL_LEF": str(need(PLATFORM / "lef" / "sky130_fd_sc_hd_merged.lef", "cell LEF")),
        "MACRO_LEF": str(need(KIT / "sky130_sram_macros" / "lef" / f"{MACRO}.lef", "macro LEF")),
        "CELL_LIB": str(need(KIT / "sky130_fd_sc_hd" / "lib" / CORNERS[args.corner], "cell Liberty")),
        "MACRO_LIB": str(need(KIT / "sky130_sram_macros" / "lib" / f"{MACRO}_TT_1p8V_25C.lib", "macro Liberty")),
        "NETLIST": str(args.netlist),
        "SPEF": str(args.spef) if args.spef else "",
        "CLOCKS": " ".join(f"{clock['port']} {clock['period_ns']}" for clock in design["clocks"]),
        "VCD": str(vcd),
        "VCD_SCOPE": VCD_SCOPE,
        "POWER_JSON": str(json_file),
    })
    log = run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(ROOT / "scripts" / "idle_power.tcl")],
              work / f"power_{name}.log", 1800, env)

    if re.search(r"^\[ERROR", log, re.M):
        fail(f"openroad reported an error for the {name} window (log {work / f'power_{name}.log'})")
    mismatch = re.findall(r"clock (\S+) vcd period ([\d.]+) differs", log)
    if mismatch:
        fail(f"the {name} VCD gives clock periods {mismatch} that differ from the workload's")
    still = re.findall(r"clock (\S+) pin \S+ has no vcd transitions", log)
    if still:
        fail(f"clocks {still} stand still in the {name} VCD")
    annotated = re.search(r"^vcd\s+(\d+)$", log, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", log, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation report for the {name} window")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    if pins == 0 or int(unannotated.group(1)) > UNANNOTATED_LIMIT * pins:
        fail(f"the {name} VCD leaves {unannotated.group(1)} of {pins} pins unannotated")
    try:
        groups = json.loads(json_file.read_text())
        total = float(groups["Total"]["total"])
        macro = float(groups["Macro"]["total"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power report for the {name} window ({error})")
    return {"cells": total - macro, "macros": macro}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=Path("build/base/results/1_2_yosys.v"))
    parser.add_argument("--spef", type=Path, default=None)
    parser.add_argument("--corner", choices=sorted(CORNERS), default="ss")
    parser.add_argument("--load-vcd", type=Path, help="activity of the load window, in place of a simulation")
    parser.add_argument("--idle-vcd", type=Path, help="activity of the idle window, in place of a simulation")
    parser.add_argument("--work", type=Path, default=Path("build/checks/power"))
    args = parser.parse_args()
    os.chdir(ROOT)

    try:
        need(args.netlist, "netlist")
        if args.spef:
            need(args.spef, "SPEF")
        design = json.loads(Path("design.json").read_text())
        work = args.work.resolve()
        work.mkdir(parents=True, exist_ok=True)

        if args.load_vcd or args.idle_vcd:
            if not (args.load_vcd and args.idle_vcd):
                fail("--load-vcd and --idle-vcd go together")
            vcds = {"load": need(args.load_vcd, "VCD").resolve(), "idle": need(args.idle_vcd, "VCD").resolve()}
            source = "given VCDs"
        else:
            started = time.monotonic()
            bench = build_gate_bench(design, args.netlist, work)
            built = time.monotonic()
            windows = gate_windows(design, bench, work)
            vcds = gate_activity(design, bench, windows, work)
            source = (f"load {windows['load'][0]}-{windows['load'][1]} ns and "
                      f"idle {windows['idle'][0]}-{windows['idle'][1]} ns of the gate-level workload "
                      f"(Verilator build {(built - started) / 60:.1f} min, runs {time.monotonic() - built:.0f} s)")

        with ThreadPoolExecutor(max_workers=2) as pool:
            power = dict(zip(vcds, pool.map(lambda name: window_power(name, vcds[name], args, design, work), vcds)))
    except CheckFailed as error:
        print(f"idle_power: FAIL {error}")
        return 1
    except Exception as error:
        print(f"idle_power: FAIL {type(error).__name__}: {error}")
        return 1

    load = power["load"]["cells"]
    idle = power["idle"]["cells"]
    parasitics = f"SPEF {args.spef}" if args.spef else "no SPEF"
    print(f"idle_power: activity from {source}; "
          f"macros {power['load']['macros'] * 1e3:.1f} mW loaded and {power['idle']['macros'] * 1e3:.1f} mW idle, excluded")
    if load <= 0.0:
        print(f"idle_power: FAIL load window standard-cell power is {load * 1e3:.3f} mW")
        return 1
    ratio = idle / load
    verdict = "PASS" if ratio <= IDLE_LIMIT else "FAIL"
    print(f"idle_power: {verdict} idle {idle * 1e3:.2f} mW is {ratio * 100:.1f}% of load {load * 1e3:.2f} mW "
          f"(limit {IDLE_LIMIT * 100:.0f}%), standard cells at {CORNERS[args.corner][:-4]}, "
          f"{args.netlist}, {parasitics}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
