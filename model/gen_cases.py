import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rnc_model as rm

FULL_SCALE = (1 << 23) - 1
MOST_NEGATIVE = -(1 << 23)
DEFAULT_OUT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def q(value, fraction_bits, width=32):
    v = int(round(value * (1 << fraction_bits)))
    return rm.sat(v, width, "generator")


def with_low_bits(word, rng):
    return (word & ~0x3FFF | rng.randrange(1 << 14)) & rm.MASK32


def sample(value):
    return max(MOST_NEGATIVE, min(FULL_SCALE, int(round(value * (1 << 23)))))


def ar2(rng, count, radius, frequency):
    a1 = 2 * radius * math.cos(2 * math.pi * frequency / 4000.0)
    a2 = -radius * radius
    y1 = y2 = 0.0
    out = []
    for _ in range(count):
        y = a1 * y1 + a2 * y2 + rng.gauss(0, 1)
        out.append(y)
        y1, y2 = y, y1
    return out


def normalized(values, rms):
    scale = rms / math.sqrt(sum(v * v for v in values) / len(values))
    return [v * scale for v in values]


def memory_op(space, index, word):
    return (1, (space << 12) | index, word & rm.MASK32)


def register_op(address, word):
    return (0, address, word & rm.MASK32)


def mu_word(mant, shift):
    return (shift << 24) | mant


def ctrl_word(lshift, adapt):
    return (lshift << 4) | rm.CTRL_EN | (rm.CTRL_ADAPT if adapt else 0)


# cases

def workload_case():
    rng = random.Random(1001)
    ops = []

    for j in range(4):
        for s in range(4):
            gain = rng.uniform(0.45, 0.9) * rng.choice((-1, 1))
            delay = rng.uniform(0.5, 2.0)
            for i in range(6):
                tap = gain * math.exp(-(i - delay) ** 2 / 2.5) * (1 - 0.3 * i / 5)
                ops.append(memory_op(rm.SPACE_TAPS, rm.tap_address(j, s, i), with_low_bits(q(tap, 30), rng)))

    for index in sorted(rng.sample(range(rm.N_COEFS), 24)):
        word = with_low_bits(q(rng.uniform(-0.4, 0.4), 28), rng)
        ops.append(memory_op(rm.SPACE_COEFS, index, word))

    mus = [mu_word(0x1C000, 0), mu_word(0x14000, 1), mu_word(0x1FFFF, 1), mu_word(0x18000, 2)]
    for s in range(4):
        ops.append(register_op(rm.REG_MU[s], mus[s]))
    ops.append(register_op(rm.REG_CTRL, ctrl_word(6, True)))

    length = 400
    start = 300
    count = 12
    common = normalized(ar2(rng, length, 0.97, 60), 1.0)
    refs = []
    for r in range(6):
        own = normalized(ar2(rng, length, 0.9, rng.uniform(80, 400)), 1.0)
        lag = r % 3
        mixed = [0.75 * common[n - lag] + 0.45 * own[n] for n in range(length)]
        window = normalized(mixed[start - 1:start + count], 0.1)
        refs.append([0.0] * (start - 1) + window)
    ramp = [0.7 + 0.3 * n / (count - 1) for n in range(count)]
    frames = []
    for n in range(count):
        x = [sample(refs[r][start + n] * ramp[n]) for r in range(6)]
        mic = []
        for j in range(4):
            primary = sum(0.25 * math.cos(j + 2 * r) * refs[r][start + n - 1] for r in range(6))
            mic.append(sample(primary + rng.gauss(0, 0.01)))
        frames.append((x, mic))
    return ops, frames


def numerics_case():
    rng = random.Random(2002)
    ops = []
    for k in range(rm.N_ERRORS):
        s = k % 4
        magnitude = rng.uniform(0.01, 0.05) * rng.choice((-1, 1))
        ops.append(memory_op(rm.SPACE_COEFS, 72 * s + k, with_low_bits(q(magnitude, 28), rng)))
    ops.append(register_op(rm.REG_CTRL, ctrl_word(15, False)))

    frames = []
    for n in range(16):
        if n < 8:
            x = [0] * 6
        else:
            x = [FULL_SCALE, FULL_SCALE, FULL_SCALE, -FULL_SCALE, MOST_NEGATIVE, FULL_SCALE]
        frames.append((x, [0] * 4))
    return ops, frames


def saturation_case():
    rng = random.Random(3003)
    ops = []
    for j in range(4):
        for s in range(4):
            sign = 1 if (j + s) % 2 == 0 else -1
            for i in range(4):
                tap = sign * (1.99 if i < 2 else -1.5)
                ops.append(memory_op(rm.SPACE_TAPS, rm.tap_address(j, s, i), with_low_bits(q(tap, 30), rng)))

    coefs = {
        (0, 0): 7.99, (1, 12): -8.0, (0, 36): 0.5,
        (2, 24): 1.5, (2, 25): -1.25, (2, 26): 0.75,
        (3, 48): 3.0, (3, 60): -3.0, (3, 1): 2.0, (3, 13): -2.0,
    }
    for (s, k), value in sorted(coefs.items()):
        ops.append(memory_op(rm.SPACE_COEFS, 72 * s + k, with_low_bits(q(value, 28), rng)))

    mus = [mu_word(0x1FFFF, 0), mu_word(0x1FFFF, 0), mu_word(0x08000, 3), mu_word(0x10000, 15)]
    for s in range(4):
        ops.append(register_op(rm.REG_MU[s], mus[s]))
    ops.append(register_op(rm.REG_CTRL, ctrl_word(0, True)))

    frames = []
    for n in range(24):
        if n < 4 or n >= 20:
            x = [sample(rng.gauss(0, 0.002)) for _ in range(6)]
            mic = [sample(rng.gauss(0, 0.002)) for _ in range(4)]
        elif n < 12:
            polarity = 1 if n % 2 == 0 else -1
            x = [polarity * FULL_SCALE if r % 2 == 0 else MOST_NEGATIVE * polarity for r in range(6)]
            x = [max(MOST_NEGATIVE, min(FULL_SCALE, v)) for v in x]
            mic = [FULL_SCALE if (n + j) % 3 else MOST_NEGATIVE for j in range(4)]
        else:
            x = [sample(0.9 * math.sin(0.9 * n + r)) for r in range(6)]
            mic = [sample(0.95 * math.cos(0.7 * n + j)) for j in range(4)]
        frames.append((x, mic))
    return ops, frames


CASES = [
    ("workload", workload_case,
     "12 frames of correlated low-frequency references at -20 dBFS with a rising amplitude, "
     "adaptation on, LSHIFT 6"),
    ("numerics", numerics_case,
     "8 frames of zero input after reset, then 8 frames of a full-scale step on every reference "
     "(reference 4 at the most negative code), adaptation off, LSHIFT 15"),
    ("saturation", saturation_case,
     "24 frames with large coefficients, taps and step sizes, adaptation on, LSHIFT 0. "
     "The history ring wraps after frame 19"),
]


# expected results

def run_case(ops, frames, n_lanes):
    rm.clamp_counts.clear()
    chip = rm.Chip(n_lanes)
    for op in ops:
        chip.host_op(*op)
    words = []
    masks = []
    for x, mic in frames:
        result = chip.frame(x, mic)
        if result is None:
            raise RuntimeError("frame dropped, CTRL.EN is clear")
        words.append(result)
        masks.append(chip.last_sat_mask)
    if chip.status & rm.STATUS_MERR:
        raise RuntimeError("a setup write was refused")
    return {
        "words": words,
        "masks": masks,
        "coefs": chip.coefficient_words(),
        "state": list(chip.lattice),
        "status": chip.status,
        "clamps": dict(rm.clamp_counts),
        "initial": initial_coefficients(ops),
    }


def initial_coefficients(ops):
    chip = rm.Chip(4)
    for op in ops:
        chip.host_op(*op)
    return chip.coefficient_words()


def write_hex(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & mask))


def write_case(out, name, ops, result, frames):
    write_hex(os.path.join(out, name + "_setup.hex"), [w for op in ops for w in op], 8)
    write_hex(os.path.join(out, name + "_frames.hex"), [v for x, mic in frames for v in list(x) + list(mic)], 6)
    write_hex(os.path.join(out, name + "_expect.hex"), [w for words in result["words"] for w in words], 6)
    write_hex(os.path.join(out, name + "_sat_expect.hex"), result["masks"], 1)
    write_hex(os.path.join(out, name + "_coef_expect.hex"), result["coefs"], 8)
    write_hex(os.path.join(out, name + "_state_expect.hex"), result["state"], 8)


def coefficient_motion(result):
    moved = 0
    largest = 0
    for before, after in zip(result["initial"], result["coefs"]):
        step = abs(rm.mac_operand(after) - rm.mac_operand(before))
        moved += step > 0
        largest = max(largest, step)
    return moved, largest


def frame_ranges(frames):
    if not frames:
        return "none"
    runs = []
    first = last = frames[0]
    for n in frames[1:]:
        if n != last + 1:
            runs.append((first, last))
            first = n
        last = n
    runs.append((first, last))
    return ", ".join(str(a) if a == b else "%d to %d" % (a, b) for a, b in runs)


def readme(summaries):
    lines = [
        "Generated test cases",
        "====================",
        "",
        "Every file in this directory is written by ``model/gen_cases.py`` from the",
        "reference model ``model/rnc_model.py``. Regenerate them with",
        "``python3 model/gen_cases.py`` from the repository root, and never edit them",
        "by hand. The generator runs every case at ``N_LANES`` 3, 4 and 5 and stops",
        "if the results differ.",
        "",
        "Each case starts from ``rst_n`` and the memory clear. The testbench applies",
        "the setup operations in order, once ``STATUS.CLR`` is low, and then sends",
        "the frames one TDM frame each, starting with the first locked frame.",
        "",
        "File formats",
        "------------",
        "",
        "All files are hexadecimal, one value a line, without comments, so that",
        "``$readmemh`` reads them directly.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - file",
        "     - contents",
        "   * - ``<case>_setup.hex``",
        "     - three 32-bit words per host operation: operation, address, data. Operation 0 is",
        "       a register write of data at the register address. Operation 1 is a memory",
        "       write: the address word is written to ``MADDR``, data to ``MWDATA``, then",
        "       ``MCTRL`` gets 3 and the testbench waits until ``MCTRL`` reads not busy.",
        "   * - ``<case>_frames.hex``",
        "     - ten 24-bit words per frame: references 0 to 5, then microphones 0 to 3.",
        "       Each goes in the upper 24 bits of its slot.",
        "   * - ``<case>_expect.hex``",
        "     - four 24-bit words per frame: speakers 0 to 3 of the update started by that",
        "       frame, sent in slots 8 to 11 of the same frame.",
        "   * - ``<case>_sat_expect.hex``",
        "     - one 4-bit word per frame: bit ``s`` is set when speaker ``s`` was clamped in",
        "       that update. ``STATUS.SAT`` is set from the first frame with a nonzero word",
        "       and stays set.",
        "   * - ``<case>_coef_expect.hex``",
        "     - 288 32-bit speaker coefficients after the last update, index ``72 s + k``,",
        "       as read through memory space 1.",
        "   * - ``<case>_state_expect.hex``",
        "     - 512 32-bit lattice state words after the last update, index ``72 w + k``,",
        "       as read through memory space 2.",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - frames",
        "     - memory writes",
        "     - register writes",
        "     - frames with a clamped speaker",
        "     - coefficients moved",
    ]
    for summary in summaries:
        clamped = frame_ranges([n for n, mask in enumerate(summary["masks"]) if mask])
        moved = "%d, by up to %d LSB of ``W[31:14]``" % summary["motion"] if summary["adapt"] else "adaptation off"
        lines += [
            "   * - %s" % summary["name"],
            "     - %d" % summary["frames"],
            "     - %d" % summary["memory_writes"],
            "     - %d" % summary["register_writes"],
            "     - %s" % clamped,
            "     - %s" % moved,
        ]
    lines += [""]
    for summary in summaries:
        lines += ["``%s``: %s." % (summary["name"], summary["description"]), ""]
    lines += [
        "Clamp events",
        "------------",
        "",
        "The model counts every clamp while it runs a case. The table shows which",
        "limits each case reaches (``gamma`` counts conversion factors held at ``G_MIN``).",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - case",
        "     - clamps",
    ]
    for summary in summaries:
        clamps = ", ".join("%s %d" % item for item in sorted(summary["clamps"].items())) or "none"
        lines += ["   * - %s" % summary["name"], "     - %s" % clamps]
    lines += [""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=DEFAULT_OUT)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    summaries = []
    for name, builder, description in CASES:
        ops, frames = builder()
        results = [run_case(ops, frames, n_lanes) for n_lanes in (3, 4, 5)]
        for other in results[1:]:
            for key in ("words", "masks", "coefs", "state", "status"):
                if other[key] != results[0][key]:
                    raise RuntimeError("%s: %s depends on N_LANES" % (name, key))
        result = results[1]
        write_case(args.out, name, ops, result, frames)
        summary = {
            "name": name,
            "description": description,
            "frames": len(frames),
            "memory_writes": sum(1 for op in ops if op[0] == 1),
            "register_writes": sum(1 for op in ops if op[0] == 0),
            "masks": result["masks"],
            "clamps": result["clamps"],
            "motion": coefficient_motion(result),
            "adapt": any(op[0] == 0 and op[1] == rm.REG_CTRL and op[2] & rm.CTRL_ADAPT for op in ops),
        }
        summaries.append(summary)
        print("%-10s frames %2d  memory writes %3d  clamped frames %s  coefficients moved %d (max %d)  clamps %s"
              % (name, summary["frames"], summary["memory_writes"],
                 [n for n, mask in enumerate(result["masks"]) if mask] or "none",
                 summary["motion"][0], summary["motion"][1], result["clamps"]))

    with open(os.path.join(args.out, "README.rst"), "w") as handle:
        handle.write(readme(summaries))


if __name__ == "__main__":
    main()
