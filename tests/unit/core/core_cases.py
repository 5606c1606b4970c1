"""Command stream for the core smoke testbench, with the expected values from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import rnc_model as model  # noqa: E402


def random_signed(rng, width, low=1):
    bits = rng.randint(low, width)
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def generate(n_lanes, frames, seed):
    rng = random.Random(seed)
    chip = model.Chip(n_lanes)
    lines = []

    def register(address, data):
        chip.write_register(address, data)
        lines.append("S %x %x" % (address, data & model.MASK32))

    def memory(space, index, data):
        data &= model.MASK32
        chip.host_op(1, (space << 12) | index, data)
        lines.append("M %x %x %x" % (space, index, data))

    for s in range(model.N_SPEAKERS):
        register(model.REG_MU[s], rng.randint(0, 0x1FFFF) | (rng.randint(0, 6) << 24))
    for index in range(model.N_PATH_WORDS):
        memory(model.SPACE_TAPS, index, random_signed(rng, 32, 29))
    # a few large speaker-3 coefficients, so that its word saturates now and then
    for index in range(model.N_COEFS):
        if index >= 3 * model.N_ERRORS and index % model.N_ERRORS < 4:
            memory(model.SPACE_COEFS, index, random_signed(rng, 32, 31))
        else:
            memory(model.SPACE_COEFS, index, random_signed(rng, 27, 20))

    ctrl = model.CTRL_EN | model.CTRL_ADAPT | (rng.randint(3, 8) << 4)
    chip.write_register(model.REG_CTRL, ctrl)
    lines.append("E %x" % ctrl)
    for _ in range(frames):
        refs = [random_signed(rng, 24, 18) for _ in range(model.N_REFS)]
        mics = [random_signed(rng, 24, 12) for _ in range(model.N_MICS)]
        words = chip.frame(refs, mics)
        lines.append("F " + " ".join("%x" % (v & 0xFFFFFF) for v in refs + mics + words))
    lines.append("X")

    lines.append("G %x %x" % (model.REG_FRAMES, chip.read_register(model.REG_FRAMES)))
    lines.append("G %x %x" % (model.REG_STATUS, chip.status))
    lines.append("U")
    for index in range(model.N_COEFS):
        lines.append("Q 1 %x %x" % (index, chip.memory_read(model.SPACE_COEFS, index)))
    for index in range(0, model.N_PATH_WORDS, 17):
        lines.append("Q 0 %x %x" % (index, chip.memory_read(model.SPACE_TAPS, index)))
    for index in range(504):
        lines.append("Q 2 %x %x" % (index, chip.memory_read(model.SPACE_LATTICE, index)))
    lines.append("T")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--frames", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    model.clamp_counts.clear()
    lines = generate(args.lanes, args.frames, args.seed)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("clamps: " + ", ".join("%s %d" % item for item in sorted(model.clamp_counts.items())))


if __name__ == "__main__":
    main()
