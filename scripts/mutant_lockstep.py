#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PATCHES = ROOT / "tests" / "cases" / "mutants"
STOPPED_CLOCK_BENCH = ROOT / "tests" / "mutant_lockstep" / "stopped_clock_tb.sv"

# the mutants, numbered as in the sign-off draw. Lane registers that the
# mutation itself changes (those that the extra reads of 103 reload, the
# flag of 108) are skipped.
MUTANTS = {
    "12": {"change": "lane 2 clock gate enable held high", "lane": 2},
    "103": {
        "change": "lane 1 coefficient macro enable held high",
        "lane": 1,
        "skipped": ["u_coef.rdata", "u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.read_data",
                     "coef_operand", "sum_q", "carry_q", "product", "host_rdata"],
    },
    "108": {"change": "lane 0 pipeline busy flag ignoring slots 0 and 1", "lane": 0, "skipped": ["pipe_busy"]},
    "16": {"change": "first stage of the SPI write synchronizer never reset", "stopped_clock": True},
    "91": {"change": "lane 2 coefficient macro enable held low", "lane": 2},
}

PINS = ["tdm_dout", "spi_miso", "irq", "mute", "fault", "scan_out", "bist_done", "bist_fail"]

CORE_SIGNALS = [
    "u_core.u_seq.mem_rdata", "u_core.u_seq.mem_rdone", "u_core.u_csr.mrdata", "u_core.u_seq.state",
    "u_core.u_seq.run", "u_core.u_seq.lane_clk_en", "u_core.u_spi.write_toggle_sync", "u_core.u_spi.write_seen",
    "u_core.u_spi.wr_valid", "u_core.u_spi.read_toggle_sync", "u_core.u_spi.rd_req", "u_core.por_rst_n",
    "u_core.core_rst_n",
]

LANE_REGISTERS = """
state error speaker block offset tap ring adapt_done b_valid_q b_index_q b_data_q history_ce history_we
history_addr history_wdata coef_ce coef_we coef_addr coef_wdata update_pending write_back_pending
weight_addr_q weight_speaker host_ack history_operand coef_operand aux_select xf_bias gradient_bias
weight_old sum_q carry_q product acc_load acc_restart acc_zero gradient_load gradient_restart step_load acc
gradient_acc step aux_a aux_b step_shift out_valid out_spk out_acc out_done out_count flush_done pipe_busy
host_rdata
""".split()
LANE_REGISTERS += [f"{name}[{slot}]" for name in ("slot_kind", "slot_first", "slot_last", "slot_zero")
                   for slot in range(7)]
for sram in ("u_hist", "u_coef"):
    LANE_REGISTERS += [f"{sram}.rdata", f"{sram}.u_collar.bus_q", f"{sram}.u_collar.compare_delay",
                       f"{sram}.u_collar.expect_delay", f"{sram}.u_collar.bist_fail",
                       f"{sram}.u_macro.i_SRAM_1P_behavioral_bm_bist.read_data"]
LANE_MEMORIES = [f"{sram}.u_macro.i_SRAM_1P_behavioral_bm_bist.memory" for sram in ("u_hist", "u_coef")]
MEMORY_WORDS = 512
MEMORY_INTERVAL = 997

# the survivors of a second draw (--seed 2) on the revision 2.2 RTL, numbered
# as in that draw. A lane is a number, "last" (lane 3 in that draw) or "all".
# Skipped names are what the mutation itself changes and nothing reads, and
# "signals" adds registers outside the lanes.
MUTANTS.update({
    "s2-11": {
        "change": "lane 0 coefficient macro read enable held high in writes",
        "lane": 0,
        "skipped": ["u_coef.rdata", "u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.read_data",
                     "coef_operand", "sum_q", "carry_q", "product", "host_rdata"],
    },
    "s2-12": {
        "change": "lane 1 coefficient collar BIST address bit 4 inverted",
        "lane": 1,
        "skipped": ["u_coef.rdata", "u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.read_data",
                     "u_coef.u_collar.bist_fail", "coef_operand", "host_rdata"],
        "skipped_memories": ["u_coef"],
    },
    "s2-14": {
        "change": "second stage of the speaker word toggle synchronizer never reset",
        "signals": ["u_core.u_tdm.tx_copied", "u_core.u_tdm.send_words"],
    },
    "s2-91": {"change": "last lane pipeline busy flag ignoring slots 0 and 1", "lane": "last", "skipped": ["pipe_busy"]},
    "s2-92": {"change": "sequencer lane work held high, every lane clock gate open", "lane": "all",
              "skipped": ["u_core.u_seq.lane_clk_en"]},
    "s2-108": {"change": "lane 0 clock gate enable held high", "lane": 0},
})

KIT_MODELS = [
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
]

# the macro cores of the bench, which take the bist_fault run's stuck cell
BENCH_MODELS = ["tb/sram_1p_core.sv", "tb/sram_2p_core.sv"]
FAULT_PACKAGE = ROOT / "tb" / "rnc_tb_fault.sv"

# zeros and all ones, the start states of +verilator+rand+reset
STARTS = {0: "zeros", 1: "ones"}
RUN_TIMEOUT = 1800


def mutant_lanes(mutant, lane_count):
    lane = mutant.get("lane")
    if lane is None:
        return []
    if lane == "all":
        return list(range(lane_count))
    if lane == "last":
        return [lane_count - 1]
    return [lane]


def lockstep_top(mutant, lane_count):
    lines = [
        "module lockstep;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        "  rnc_tb bench ();",
        "",
        "  // rst_n falls at 1 ns so that every asynchronous reset acts from an all-ones start",
        "  initial begin",
        "    #0.5;",
        "    force bench.rst_n = 1'b1;",
        "    #0.5;",
        "    force bench.rst_n = 1'b0;",
        "    release bench.rst_n;",
        "  end",
        "",
        "  wire       tdm_dout;",
        "  wire       spi_miso;",
        "  wire       irq;",
        "  wire       mute;",
        "  wire       fault;",
        "  wire [7:0] scan_out;",
        "  wire       bist_done;",
        "  wire       bist_fail;",
        "",
        "  rnc_chip_mutant twin (",
    ]
    inputs = ["clk", "rst_n", "tdm_bclk", "tdm_fsync", "tdm_din_ref", "tdm_din_err", "spi_sck", "spi_csn",
              "spi_mosi", "test_mode", "scan_en", "scan_in"]
    ports = [f"    .{name:<11} (bench.{name})" for name in inputs] + [f"    .{name:<11} ({name})" for name in PINS]
    lines += [",\n".join(ports), "  );", ""]

    skipped = set(mutant.get("skipped", []))
    skipped_memories = mutant.get("skipped_memories", [])
    signals = [name for name in CORE_SIGNALS + mutant.get("signals", []) if name not in skipped]
    memories = []
    for index in mutant_lanes(mutant, lane_count):
        lane = f"u_core.g_lane[{index}].u_lane"
        signals += [f"{lane}.{name}" for name in LANE_REGISTERS if name not in skipped]
        memories += [f"{lane}.{name}" for name in LANE_MEMORIES
                     if not any(name.startswith(f"{macro}.") for macro in skipped_memories)]

    lines += [
        "  longint compares = 0;",
        "  longint differences = 0;",
        "  longint cycles = 0;",
        "  int seen[string];",
        "",
        "  // first difference of each signal or memory",
        "  function automatic void differ(input string name, input string what);",
        "    differences++;",
        "    if (!seen.exists(name)) begin",
        "      seen[name] = 1;",
        "      $display(\"LOCKSTEP DIFF %0.3f us: %s\", $realtime / 1000.0, what);",
        "    end",
        "  endfunction",
        "",
        "  always @(negedge bench.clk) begin",
        "    if (bench.pin_checks_on) begin",
        "      cycles++;",
    ]
    for name in PINS:
        lines += ["      compares++;", f"      if (bench.{name} !== {name}) differ(\"pin {name}\", \"pin {name}\");"]
    for name in signals:
        lines += ["      compares++;", f"      if (bench.dut.{name} !== twin.{name}) differ(\"{name}\", \"{name}\");"]
    if memories:
        lines += [f"      if (cycles % {MEMORY_INTERVAL} == 0) begin",
                  f"        for (int address = 0; address < {MEMORY_WORDS}; address++) begin"]
        for name in memories:
            lines += ["          compares++;",
                      f"          if (bench.dut.{name}[address] !== twin.{name}[address])",
                      f"            differ(\"{name}\", $sformatf(\"{name}[%0d]\", address));"]
        lines += ["        end", "      end"]
    lines += [
        "    end",
        "  end",
        "",
        "  final $display(\"LOCKSTEP %0d differences in %0d compares over %0d cycles\", differences, compares, cycles);",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def mutant_rtl(number, design_files, folder):
    if folder.exists():
        shutil.rmtree(folder)
    rtl_dir = folder / "rtl"
    rtl_dir.mkdir(parents=True)
    for name in design_files:
        shutil.copy(ROOT / name, rtl_dir / Path(name).name)

    patch = PATCHES / f"{number}.patch"
    name = os.path.relpath(patch, ROOT)
    if not patch.is_file():
        return f"no patch {name}"
    result = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                             "-p2", "-d", str(rtl_dir), "-i", str(patch)], capture_output=True, text=True)
    if result.returncode != 0:
        return f"{name} does not apply: " + " ".join((result.stdout + result.stderr).split())
    if all((rtl_dir / Path(file).name).read_bytes() == (ROOT / file).read_bytes() for file in design_files):
        return f"{name} changes nothing"

    # own module names, so that the copy builds beside the design
    modules = []
    for path in rtl_dir.glob("*.sv"):
        modules += re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    for path in rtl_dir.glob("*.sv"):
        path.write_text(pattern.sub(r"\1_mutant", path.read_text()))
    return None


def verilate(top, sources, obj, log, jobs, kit):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-ASSIGNIN",
               "-Wno-MULTITOP", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               f"-I{ROOT / 'tb'}", "--top-module", top, "--Mdir", str(obj)]
    command += [str(kit / name) for name in KIT_MODELS] + [str(ROOT / name) for name in BENCH_MODELS]
    command += [str(source) for source in sources]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        except FileNotFoundError:
            handle.write("verilator not found\n")
            return False
    return result.returncode == 0 and (obj / f"V{top}").is_file()


def run_one(binary, plusargs, start, period, log):
    command = [str(binary)] + plusargs.split() + [f"+period_ns={period}", f"+verilator+rand+reset+{start}"]
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=RUN_TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    text = Path(log).read_text(errors="replace")
    bench = re.search(r"^BENCH .*$", text, re.M)
    summary = re.search(r"^LOCKSTEP (\d+) differences in (\d+) compares over (\d+) cycles", text, re.M)
    return {
        "run": f"{plusargs} from {STARTS[start]}",
        "code": code,
        "bench": bench.group(0) if bench else None,
        "differences": int(summary.group(1)) if summary else None,
        "compares": int(summary.group(2)) if summary else 0,
        "cycles": int(summary.group(3)) if summary else 0,
        "diffs": re.findall(r"^LOCKSTEP DIFF ([\d.]+) us: (.+)$", text, re.M),
        "log": log,
    }


def check_mutant(number, options, design, kit):
    mutant = MUTANTS[number]
    folder = options.out / number
    began = time.time()
    details = []

    problem = mutant_rtl(number, design["files"], folder)
    if problem:
        return False, problem, details
    mutant_files = [folder / "rtl" / Path(name).name for name in design["files"]]
    design_files = [ROOT / name for name in design["files"]]
    bench_files = [ROOT / name for name in design["bench"]["files"]]

    core = (ROOT / "rtl" / "rnc_core.sv").read_text()
    lane_count = int(re.search(r"parameter\s+int\s+N_LANES\s*=\s*(\d+)", core).group(1))
    (folder / "lockstep.sv").write_text(lockstep_top(mutant, lane_count))
    if not verilate("lockstep", design_files + mutant_files + bench_files + [folder / "lockstep.sv"],
                    folder / "obj", folder / "build.log", options.jobs, kit):
        return False, f"build failed, see {folder / 'build.log'}", details
    built = time.time()

    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk")
    (folder / "runs").mkdir()
    jobs = []
    for start in STARTS:
        for plusargs in design["bench"]["plusargs"]:
            name = re.sub(r"[^a-z0-9]+", "_", plusargs.replace("+test=", "")).strip("_")
            jobs.append((plusargs, start, folder / "runs" / f"{name}.{STARTS[start]}.log"))
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda job: run_one(folder / "obj" / "Vlockstep", job[0], job[1], period, job[2]),
                                jobs))

    ran = time.time()

    failures = []
    early = [r for r in results if r["code"] != 0 or r["bench"] is None or r["differences"] is None
             or r["cycles"] == 0]
    bench_failed = [r for r in results if r not in early and r["bench"] != "BENCH PASS"]
    differing = [r for r in results if r not in early and r["differences"]]
    for r in early:
        failures.append(f"{r['run']} ended early")
        details.append(f"{r['run']}: exit {r['code']}, {r['bench'] or 'no BENCH line'}, see {r['log']}")
    for r in bench_failed:
        failures.append(f"bench failed in {r['run']}")
        details.append(f"{r['run']}: {r['bench']}, see {r['log']}")
    if differing:
        failures.append(f"{len(differing)} of {len(results)} runs differ")
        for r in differing:
            first = ", ".join(f"{what} at {when} us" for when, what in r["diffs"][:3])
            details.append(f"{r['run']}: {r['differences']:,} differences in {len(r['diffs'])} signals, first {first}")

    compares = sum(r["compares"] for r in results)
    cycles = sum(r["cycles"] for r in results)
    summary = (f"{len(results)} runs, {sum(r['differences'] or 0 for r in results):,} differences in {compares:,} "
               f"compares over {cycles:,} cycles")

    if mutant.get("stopped_clock"):
        stopped = folder / "stopped_clock"
        stopped.mkdir()
        if not verilate("stopped_clock_tb", [FAULT_PACKAGE] + design_files + mutant_files + [STOPPED_CLOCK_BENCH],
                        stopped / "obj", stopped / "build.log", options.jobs, kit):
            failures.append("stopped clock bench did not build")
            details.append(f"see {stopped / 'build.log'}")
        else:
            log = stopped / "run.log"
            with open(log, "w") as handle:
                try:
                    subprocess.run([str(stopped / "obj" / "Vstopped_clock_tb")], cwd=ROOT, stdout=handle,
                                   stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
                except subprocess.TimeoutExpired:
                    pass
            verdict = re.search(r"^STOPPED CLOCK (PASS|FAIL): (.*)$", log.read_text(errors="replace"), re.M)
            if not verdict:
                failures.append("stopped clock run ended early")
                details.append(f"see {log}")
            elif verdict.group(1) == "FAIL":
                failures.append("stopped clock run failed")
                details.append(verdict.group(2))
            else:
                summary += f"; stopped clock: {verdict.group(2)}"

    summary += f"; build {built - began:.0f} s, runs {ran - built:.0f} s"
    if mutant.get("stopped_clock"):
        summary += f", stopped clock {time.time() - ran:.0f} s"
    if failures:
        return False, ", ".join(failures) + f"; {summary}", details
    return True, summary, details


def main():
    parser = argparse.ArgumentParser(description="mutants of the RTL in lockstep with the design through the chip bench")
    order = sorted(MUTANTS, key=lambda name: (name.startswith("s2-"), int(name.split("-")[-1])))
    parser.add_argument("mutants", nargs="+", choices=order)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "mutants")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()
    options.out = options.out.resolve()

    began = time.time()
    design = json.loads((ROOT / "design.json").read_text())
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    passed = 0
    for number in options.mutants:
        if not kit.is_dir():
            ok, summary, details = False, f"no kit models in {kit}, check PDK_ROOT", []
        else:
            ok, summary, details = check_mutant(number, options, design, kit)
        passed += ok
        print(f"{'PASS' if ok else 'FAIL'} mutant {number}: {MUTANTS[number]['change']}, {summary}")
        for line in details:
            print(f"  {line}")
        sys.stdout.flush()

    print(f"mutant lockstep: {passed} of {len(options.mutants)} mutants pass, {time.time() - began:.0f} s")
    return 0 if passed == len(options.mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
