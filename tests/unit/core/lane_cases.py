"""Command streams for the lane testbench, with the expected values from the reference model."""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import rnc_model as model  # noqa: E402


def random_signed(rng, width, low=1):
    bits = rng.randint(low, width)
    return rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def mu_port(mu_word):
    mant, shift = model.mu_fields(mu_word)
    return (shift << 17) | mant


def generate(lane_index, n_lanes, updates, seed):
    rng = random.Random(seed)
    lane = model.Lane(lane_index, n_lanes)
    errors = len(lane.errors)
    lines = ["C"]

    def host_write(address, word):
        word &= model.MASK32
        lane.coef[address] = word
        lines.append("W %x %x" % (address, word))

    for address in range(model.N_PATH_WORDS):
        host_write(address, random_signed(rng, 32, 29))
    for address in range(model.COEF_BASE, model.COEF_BASE + 4 * errors):
        if rng.random() < 0.2:
            host_write(address, rng.choice(((1 << 31) - 1 - rng.randint(0, 1 << 26), -(1 << 31) + rng.randint(0, 1 << 26))))
        else:
            host_write(address, random_signed(rng, 32))

    for n in range(updates):
        frame_ptr = n % model.N_TAPS
        lines.append("P %x" % frame_ptr)
        b_low = rng.choice((8, 20, 24))
        b = [random_signed(rng, 24, b_low) for _ in range(model.N_ERRORS)]
        order = list(range(model.N_ERRORS))
        rng.shuffle(order)
        for k in order:
            lines.append("B %x %x %x" % (k, b[k] & 0xFFFFFF, rng.choice((0, 0, 1, 3))))
            if k % n_lanes == lane_index:
                lane.write_error(k, b[k], frame_ptr)
        accs = lane.output(frame_ptr)
        lines.append("O " + " ".join("%x" % (acc & ((1 << 48) - 1)) for acc in accs))
        if n % 5 != 3:
            mics = [random_signed(rng, 24, rng.choice((8, 20, 24))) for _ in range(model.N_MICS)]
            mu_words = [rng.randint(0, 0x1FFFF) | (rng.randint(0, 15) << 24) for _ in range(model.N_SPEAKERS)]
            lane.adapt(mics, mu_words, frame_ptr)
            lines.append("A " + " ".join("%x" % (e & 0xFFFFFF) for e in mics) + " "
                         + " ".join("%x" % mu_port(w) for w in mu_words))
        if n % 7 == 6:
            address = model.COEF_BASE + 4 * rng.randrange(errors) + rng.randrange(4)
            host_write(address, random_signed(rng, 32))

    for address in range(model.MEMORY_WORDS):
        lines.append("R %x %x" % (address, lane.coef[address]))
    lines.append("E")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=int, required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--updates", type=int, default=24)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    model.clamp_counts.clear()
    lines = generate(args.lane, args.lanes, args.updates, args.seed)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("clamps: " + ", ".join("%s %d" % item for item in sorted(model.clamp_counts.items())))


if __name__ == "__main__":
    main()
