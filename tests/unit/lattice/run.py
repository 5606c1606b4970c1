#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit_lattice"
LIBS = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = LIBS / "sg13g2_sram" / "verilog"
CELL_MODELS = LIBS / "sg13g2_stdcell" / "verilog"
SLOW_LIBERTY = LIBS / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"

sys.path.insert(0, str(ROOT / "model"))
import rnc_model as model  # noqa: E402

FULL_SCALE = (1 << 23) - 1
NEGATIVE_FULL_SCALE = -(1 << 23)
RECIP_LATENCY_SPACING = (3, 6, 9)
ICARUS_RECIP_VECTORS = 6000
SATURATION_FRAMES = 280
COEFFICIENT_LIMIT_RUNS = (
    (2, [[-2, 1048576, 4, -1048576, 1048576, 1048576], [-8388608, -8, 0, 8, -1048576, 2],
         [-8388608, 0, -1, 1, 4, 8], [2, -4, -8, 1, 8388607, 2], [0, 1048576, 2, -4, -2, -1],
         [-1048576, -4, -1, -1048576, -1048576, 1], [-1, 8388607, 8388607, 8, -1, -1]]),
    (0, [[-2, -1, 8, 8388607, -1, -8], [8, 8, 1048576, 1048576, 4, 8], [-2, -2, 8, -4, -1, 1],
         [-4, -8, -1, -8388608, 8, 4], [-1, 1, 8, -2, -8, -1048576], [-8, -8, 4, 1, -1048576, -1048576]]),
    (0, [[-1, 1, 4, -1, 8, 2], [-8, 0, -4, 8, 4, -4], [-8388608, 8388607, 1, 8388607, 2, 2]]),
    (0, [[-2, -8388608, -8388608, -1048576, 1, -8], [1, -1048576, -8388608, -8388608, -8388608, 1],
         [0, 8, -8, 8, 2, 8]]),
)

ENGINE_SOURCES = [
    ROOT / "rtl" / "lattice_engine.sv",
    ROOT / "rtl" / "reciprocal.sv",
    ROOT / "rtl" / "sram_tp_512x32.sv",
    ROOT / "rtl" / "mbist_collar.sv",
    SRAM_MODELS / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def run(command, cwd, log):
    with open(cwd / log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    text = (cwd / log).read_text(errors="replace")
    return result.returncode, text


def built(name, code, text):
    if code != 0:
        print("%-28s FAIL  build" % name)
        print("\n".join("    " + line for line in text.splitlines()[-20:]))
    return code == 0


def verdict(name, code, text, pattern):
    match = re.search(pattern, text)
    passed = code == 0 and match is not None and "\nPASS" in text and "FAIL" not in text
    summary = match.group(0) if match else "no result line"
    print("%-28s %s  %s" % (name, "pass" if passed else "FAIL", summary))
    if not passed:
        for line in text.splitlines():
            if line.startswith("ERROR") or "Error" in line or "error:" in line:
                print("    " + line)
    return passed


# reciprocal vectors

def recip_energies(rng):
    energies = [1, 2, 3, 4, 5, 6, 7, 8, (1 << 32) - 1, (1 << 32) - 2]
    for k in range(32):
        for delta in (-1, 0, 1):
            value = (1 << k) + delta
            if 1 <= value < (1 << 32):
                energies.append(value)
    for i in range(64):
        for offset in (0, 1, (1 << 17) - 1):
            m = (1 << 23) + i * (1 << 17) + offset
            for p in (0, 7, 23, 24, 31):
                if p <= 23:
                    value = m >> (23 - p)
                else:
                    value = (m << (p - 23)) | rng.getrandbits(p - 23)
                energies.append(max(value, 1))
    for _ in range(20000):
        energies.append(rng.randrange(1, 1 << 32))
    for _ in range(20000):
        bits = rng.randrange(1, 33)
        energies.append(rng.randrange(1 << (bits - 1), 1 << bits))
    return energies


def recip_gaps(rng, count):
    # idle cycles before each input, never 3, 6 or 9 cycles after an earlier one
    gaps = []
    times = []
    now = 0
    for index in range(count):
        while True:
            if index % 3 == 0:
                gap = rng.choice((0, 0, 0, 9, 10))
            else:
                gap = rng.randrange(0, 14)
            candidate = now + gap + 1
            if all(candidate - t not in RECIP_LATENCY_SPACING for t in times[-12:]):
                break
        gaps.append(gap)
        times.append(candidate)
        now = candidate
    return gaps


def write_recip_vectors(rng):
    energies = recip_energies(rng)
    gaps = recip_gaps(rng, len(energies))
    with open(BUILD / "recip_stimulus.hex", "w") as stimulus, open(BUILD / "recip_expected.hex", "w") as expected:
        for energy, gap in zip(energies, gaps):
            mant, exp = model.recip(energy)
            stimulus.write("%02x%08x\n" % (gap, energy))
            expected.write("%08x\n" % ((exp << 24) | mant))
    return len(energies)


def sweep_chunk(bounds):
    low, high = bounds
    words = []
    for m in range(low, high):
        mant, exp = model.recip(m)
        words.append((exp << 24) | mant)
    return words


def check_sweep():
    data = (BUILD / "recip_sweep.bin").read_bytes()
    got = [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]
    first = 1 << 23
    count = 1 << 23
    step = count // 16
    with multiprocessing.Pool(4) as pool:
        chunks = pool.map(sweep_chunk, [(first + i, first + i + step) for i in range(0, count, step)])
    expected = [word for chunk in chunks for word in chunk]
    mismatches = sum(1 for a, b in zip(got, expected) if a != b)
    if len(got) != len(expected):
        mismatches += abs(len(got) - len(expected))
    print("%-28s %s  mantissas %d compared %d mismatches %d" % (
        "reciprocal sweep", "pass" if mismatches == 0 else "FAIL", count, len(got), mismatches))
    return mismatches == 0


# lattice vectors

def lattice_frames(rng):
    # (x, lshift, reset and clear first, host read during the update); after the first
    # reset the cleared state is read back, after the later ones the update starts at once
    def rand_x():
        return [rng.randrange(NEGATIVE_FULL_SCALE, FULL_SCALE + 1) for _ in range(6)]

    frames = []
    for i in range(4):
        frames.append(([0] * 6, 6, i == 0, False))
    for _ in range(4):
        frames.append(([FULL_SCALE] * 6, 6, False, False))
    for _ in range(3):
        frames.append(([NEGATIVE_FULL_SCALE] * 6, 6, False, False))
    for i in range(6):
        frames.append((rand_x(), 6, False, i == 2))
    for _ in range(6):
        frames.append((rand_x(), 2, False, False))
    for i in range(4):
        sign = FULL_SCALE if i % 2 == 0 else NEGATIVE_FULL_SCALE
        frames.append(([sign, -sign - 1, sign, 0, -sign - 1, sign], 2, False, False))
    for _ in range(3):
        frames.append(([rng.randrange(-8, 9) for _ in range(6)], 2, False, False))
    for _ in range(3):
        frames.append(([0] * 6, 2, False, False))
    frames.append(([FULL_SCALE, NEGATIVE_FULL_SCALE, 1, -1, FULL_SCALE, 0], 2, False, True))
    for shift in (0, 0, 15, 15, 1):
        frames.append((rand_x(), shift, False, False))
    # a second reset: the 1, 2, 4 example, then zeros and a step
    for value in (1, 2, 4):
        frames.append(([value] * 6, 6, value == 1, False))
    for _ in range(3):
        frames.append(([0] * 6, 6, False, False))
    for _ in range(2):
        frames.append(([FULL_SCALE] * 6, 6, False, False))
    # short runs from a clear that drive KF and KB into both 32-bit limits
    for shift, run in COEFFICIENT_LIMIT_RUNS:
        for i, x in enumerate(run):
            frames.append((x, shift, i == 0, False))
    # energies grow by at most 2^24 a frame, so the upper clamp needs a long loud run
    short_frames = len(frames)
    for i in range(SATURATION_FRAMES):
        x = [FULL_SCALE, NEGATIVE_FULL_SCALE, FULL_SCALE, NEGATIVE_FULL_SCALE, FULL_SCALE, FULL_SCALE]
        if i % 2:
            x = [-v - 1 for v in x[:3]] + x[3:]
        frames.append((x, 15, i == 0, False))
    return frames, short_frames


def write_lattice_vectors(rng):
    frames, short_frames = lattice_frames(rng)
    model.clamp_counts.clear()
    clear_state = model.clear_lattice_state()
    state = list(clear_state)
    x_lines, control_lines, b_lines, state_lines = [], [], [], []
    for x, shift, reset, host in frames:
        if reset:
            state = list(clear_state)
        b, state = model.lattice_frame(x, state, shift)
        x_lines += ["%06x" % (v & 0xFFFFFF) for v in x]
        quick_start = reset and len(control_lines) > 0
        control_lines.append("%02x" % (shift | (reset << 4) | (host << 5) | (quick_start << 6)))
        b_lines += ["%06x" % (v & 0xFFFFFF) for v in b]
        state_lines += ["%08x" % (w & 0xFFFFFFFF) for w in state]
    for name, lines in (("x", x_lines), ("control", control_lines), ("b", b_lines), ("state", state_lines)):
        (BUILD / ("lattice_%s.hex" % name)).write_text("\n".join(lines) + "\n")
    (BUILD / "lattice_clear.hex").write_text("\n".join("%08x" % w for w in clear_state) + "\n")
    clamps = ", ".join("%s %d" % item for item in sorted(model.clamp_counts.items()))
    print("lattice vectors: %d frames, model clamps: %s" % (len(frames), clamps))
    return len(frames), short_frames, lattice_limits_covered(state_lines)


def lattice_limits_covered(state_lines):
    # every limit of a stored word must be reached by the vectors, or the run proves little
    words = [int(line, 16) for line in state_lines]
    limits = {
        "KF high": (0, 0x7FFFFFFF), "KF low": (0, 0x80000000),
        "KB high": (1, 0x7FFFFFFF), "KB low": (1, 0x80000000),
        "F high": (2, 0xFFFFFFFF), "F low": (2, 1),
        "B high": (3, 0xFFFFFFFF), "B low": (3, 1),
        "GD low": (5, model.G_MIN),
    }
    missing = []
    for name, (word, value) in limits.items():
        hits = sum(1 for i, v in enumerate(words) if (i % 512) // 72 == word and i % 512 < 504 and v == value)
        if hits == 0:
            missing.append(name)
    print("%-28s %s  %d limits%s" % ("lattice vector coverage", "pass" if not missing else "FAIL", len(limits),
                                      (", missing " + ", ".join(missing)) if missing else " reached"))
    return not missing


# simulators

def verilator_build(top, sources, directory):
    directory.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "-j", "4", "--top-module", top, "-DFUNCTIONAL",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD",
               "--Mdir", str(directory / "obj"), "-o", top] + [str(s) for s in sources]
    return run(command, directory, "build.log")


def icarus_build(top, sources, directory):
    directory.mkdir(parents=True, exist_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(directory / (top + ".vvp"))]
    command += [str(s) for s in sources]
    return run(command, directory, "build.log")


# the wrapper is left as a black box, and its RTL is used again in the netlist simulation
SRAM_BLACK_BOX = """(* blackbox *)
module sram_tp_512x32 (
  input logic clk, input logic we, input logic [8:0] waddr, input logic [31:0] wdata,
  input logic re, input logic [8:0] raddr, output logic [31:0] rdata,
  input logic bist_mode, input logic [14:0] bist_bus, input logic bist_clear, output logic bist_fail
);
endmodule
"""


def gate_level(frames):
    directory = BUILD / "gate"
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "sram_black_box.sv").write_text(SRAM_BLACK_BOX)
    script = "\n".join([
        "read_slang %s %s sram_black_box.sv --top lattice_engine" % (ROOT / "rtl" / "reciprocal.sv",
                                                                   ROOT / "rtl" / "lattice_engine.sv"),
        "synth -top lattice_engine -flatten",
        "dfflibmap -liberty %s" % SLOW_LIBERTY,
        "abc -D 8680 -liberty %s" % SLOW_LIBERTY,
        "opt_clean -purge",
        "write_verilog -noattr lattice_engine_netlist.v",
    ])
    (directory / "synth.ys").write_text(script + "\n")
    os.environ.setdefault("TMPDIR", "/tmp")
    code, text = run(["yosys", "-q", "synth.ys"], directory, "yosys.log")
    if not built("netlist synthesis", code, text):
        return False
    sources = [directory / "lattice_engine_netlist.v", CELL_MODELS / "sg13g2_stdcell.v", CELL_MODELS / "sg13g2_udp.v"]
    sources += ENGINE_SOURCES[2:] + [HERE / "tb_lattice_engine.sv"]
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DGATE_LEVEL", "-s", "tb_lattice_engine",
               "-o", str(directory / "tb_lattice_engine.vvp")] + [str(s) for s in sources]
    code, text = run(command, directory, "build.log")
    if not built("netlist build (icarus)", code, text):
        return False
    code, text = run(["vvp", "-n", str(directory / "tb_lattice_engine.vvp"), "+frames=%d" % frames], BUILD,
                     "icarus_netlist.log")
    return verdict("netlist (icarus, 4-state)", code, text, r"RESULT .*")


def main():
    parser = argparse.ArgumentParser(description="lattice engine and reciprocal unit tests")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-sweep", action="store_true", help="skip the exhaustive mantissa sweep")
    parser.add_argument("--no-icarus", action="store_true", help="skip the four-state run")
    parser.add_argument("--gate", type=int, default=0, metavar="FRAMES",
                        help="also synthesize the engine and simulate its netlist for this many frames")
    args = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    results = []

    vectors = write_recip_vectors(rng)
    frames, short_frames, covered = write_lattice_vectors(rng)
    results.append(covered)

    # lint of the two modules; unused bits of intermediate vectors are expected
    code, text = run(["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDSIGNAL", "-DFUNCTIONAL",
                      "--top-module", "lattice_engine"] + [str(s) for s in ENGINE_SOURCES], BUILD, "lint.log")
    own = [line for line in text.splitlines()
           if line.startswith("%") and ("lattice_engine.sv" in line or "reciprocal.sv" in line)]
    print("%-28s %s  %d warnings in lattice_engine.sv and reciprocal.sv" % ("lint", "FAIL" if own else "pass", len(own)))
    for line in own:
        print("    " + line)
    results.append(not own)

    recip_sources = [ROOT / "rtl" / "reciprocal.sv", HERE / "tb_reciprocal.sv"]
    engine_sources = ENGINE_SOURCES + [HERE / "tb_lattice_engine.sv"]

    # two-state runs
    directory = BUILD / "verilator_reciprocal"
    code, text = verilator_build("tb_reciprocal", recip_sources, directory)
    results.append(built("reciprocal build", code, text))
    binary = directory / "obj" / "tb_reciprocal"
    code, text = run([str(binary), "+vectors=%d" % vectors], BUILD, "verilator_reciprocal.log")
    results.append(verdict("reciprocal vectors", code, text, r"RESULT .*"))
    if not args.no_sweep:
        code, text = run([str(binary), "+sweep=1"], BUILD, "verilator_sweep.log")
        results.append(verdict("reciprocal sweep run", code, text, r"RESULT .*") and check_sweep())

    directory = BUILD / "verilator_lattice"
    code, text = verilator_build("tb_lattice_engine", engine_sources, directory)
    results.append(built("lattice build", code, text))
    code, text = run([str(directory / "obj" / "tb_lattice_engine"), "+frames=%d" % frames], BUILD,
                     "verilator_lattice.log")
    results.append(verdict("lattice (verilator)", code, text, r"RESULT .*"))

    # four-state runs
    if not args.no_icarus:
        directory = BUILD / "icarus_reciprocal"
        code, text = icarus_build("tb_reciprocal", recip_sources, directory)
        results.append(built("reciprocal build (icarus)", code, text))
        # Icarus is slow on the carry-save loops, so it runs the corners and part of the random set
        code, text = run(["vvp", "-n", str(directory / "tb_reciprocal.vvp"),
                          "+vectors=%d" % min(vectors, ICARUS_RECIP_VECTORS)], BUILD, "icarus_reciprocal.log")
        results.append(verdict("reciprocal (icarus, 4-state)", code, text, r"RESULT .*"))

        directory = BUILD / "icarus_lattice"
        code, text = icarus_build("tb_lattice_engine", engine_sources, directory)
        results.append(built("lattice build (icarus)", code, text))
        # every frame ahead of the long saturation run
        code, text = run(["vvp", "-n", str(directory / "tb_lattice_engine.vvp"), "+frames=%d" % short_frames],
                         BUILD, "icarus_lattice.log")
        results.append(verdict("lattice (icarus, 4-state)", code, text, r"RESULT .*"))

    if args.gate:
        results.append(gate_level(args.gate))

    if all(results):
        print("all unit tests passed")
        return 0
    print("unit tests FAILED")
    return 1


if __name__ == "__main__":
    sys.exit(main())
