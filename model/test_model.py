import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rnc_model as rm

DELTA = 2.0 ** -24
FULL_SCALE = (1 << 23) - 1


def lambda_of(s):
    return 1.0 - 2.0 ** -s


def stage_values(state, k):
    st = rm.decode_state(rm.stage_words(state, k))
    return {"KF": st["KF"] / 2.0 ** 27, "KB": st["KB"] / 2.0 ** 27,
            "F": st["F"] / 2.0 ** 24, "B": st["B"] / 2.0 ** 24}


def run_fixed(signals, s):
    state = rm.clear_lattice_state()
    frames = []
    for x in zip(*signals):
        trace = []
        b, state = rm.lattice_frame(list(x), state, s, trace)
        rows = []
        for k in range(rm.N_ERRORS):
            row = stage_values(state, k)
            row["b"] = b[k] / 2.0 ** 23
            row["gamma"] = trace[k]["gamma_in"] / 2.0 ** 30
            rows.append(row)
        frames.append(rows)
    return frames


# float64 a-priori lattice with error feedback, same recursion without quantization

def lsl_float(xs, s, stages=rm.N_STAGES):
    lam = lambda_of(s)
    kf = [0.0] * stages
    kb = [0.0] * stages
    fe = [DELTA] * stages
    be = [DELTA] * stages
    psd = [0.0] * stages
    gd = [1.0] * stages
    vd = [0.0] * stages
    frames = []
    for x in xs:
        eta = psi = x
        gamma = 1.0
        rows = []
        for m in range(stages):
            eta_next = eta + kf[m] * psd[m]
            psi_next = psd[m] + kb[m] * eta
            u = gd[m] * eta
            f_new = lam * fe[m] + u * eta
            t = gamma * psi
            b_new = lam * be[m] + t * psi
            kb_new = kb[m] - u / f_new * psi_next
            v = t / b_new
            gamma_next = gamma - t * v
            kf_new = kf[m] - vd[m] * eta_next
            rows.append({"b": psi, "gamma": gamma, "KF": kf_new, "KB": kb_new, "F": f_new, "B": b_new})
            kf[m], kb[m], fe[m], be[m], psd[m], gd[m], vd[m] = kf_new, kb_new, f_new, b_new, psi, gamma, v
            eta, psi, gamma = eta_next, psi_next, gamma_next
        frames.append(rows)
    return frames


# exponentially weighted prewindowed least squares solved directly for every order and frame

def direct_ls(xs, s, stages=rm.N_STAGES):
    lam = lambda_of(s)
    size = stages + 2
    gram = np.zeros((size, size))
    padded = np.concatenate([np.zeros(size), np.asarray(xs, dtype=float)])
    frames = []
    predictors = []
    for n in range(len(xs)):
        vector = padded[n + size - np.arange(size)]
        gram = lam * gram + np.outer(vector, vector)
        regular = gram + DELTA * lam ** (n + 1) * np.eye(size)
        forward = []
        backward = []
        for m in range(stages + 1):
            phi = regular[1:m + 1, 1:m + 1]
            w = np.linalg.solve(phi, regular[1:m + 1, 0]) if m else np.zeros(0)
            phi = regular[0:m, 0:m]
            c = np.linalg.solve(phi, regular[0:m, m]) if m else np.zeros(0)
            forward.append((w, regular[0, 0] - regular[1:m + 1, 0] @ w))
            backward.append((c, regular[m, m] - regular[0:m, m] @ c))
        rows = []
        for m in range(stages):
            if n:
                w_prev, c_prev = predictors[-1][0][m][0], predictors[-1][1][m][0]
            else:
                w_prev, c_prev = np.zeros(m), np.zeros(m)
            psi = vector[m] - c_prev @ vector[0:m]
            phi = regular[0:m, 0:m]
            gamma = 1.0 - vector[0:m] @ np.linalg.solve(phi, vector[0:m]) if m else 1.0
            rows.append({"b": psi, "gamma": gamma, "F": forward[m][1], "B": backward[m][1],
                         "KF": -forward[m + 1][0][m], "KB": -backward[m + 1][0][0]})
        predictors.append((forward, backward))
        frames.append(rows)
    return frames


def compare(fixed, reference, amplitude, stages, references):
    worst = {}
    for n, (rows_f, rows_r) in enumerate(zip(fixed, reference)):
        for r in range(references):
            for m in range(stages):
                a = rows_f[rm.N_STAGES * r + m]
                e = rows_r[r][m]
                errors = {
                    "b": abs(a["b"] - e["b"]) / amplitude[r][n],
                    "gamma": abs(a["gamma"] - e["gamma"]),
                    "KF": abs(a["KF"] - e["KF"]),
                    "KB": abs(a["KB"] - e["KB"]),
                    "F": abs(a["F"] - e["F"]) / (e["F"] + 2.0 ** -18),
                    "B": abs(a["B"] - e["B"]) / (e["B"] + 2.0 ** -18),
                }
                for key, value in errors.items():
                    worst[key] = max(worst.get(key, 0.0), value)
    return worst


def rising_references(frames, seed):
    rng = np.random.default_rng(seed)
    poles = [(1.6, -0.8), (1.2, -0.5), (0.5, 0.3), (-0.9, -0.4), (1.8, -0.9), (0.0, 0.6)]
    signals = []
    amplitudes = []
    for a1, a2 in poles:
        noise = rng.standard_normal(frames + 64)
        v = np.zeros(frames + 64)
        for i in range(2, frames + 64):
            v[i] = a1 * v[i - 1] + a2 * v[i - 2] + noise[i]
        v = v[64:] / np.std(v[64:])
        amplitude = 2.0 ** np.linspace(-7, -3, frames)
        signals.append([int(round(a * q * 2 ** 23)) for a, q in zip(amplitude, v)])
        amplitudes.append(amplitude)
    return signals, amplitudes


# quantization of the Q8.24 energies dominates while the input is small, so the limits tighten as it rises
LS_TOLERANCE = {
    32: {"b": 1e-2, "gamma": 5e-3, "KF": 2e-2, "KB": 2e-2, "F": 5e-2, "B": 2e-2},
    100: {"b": 1e-3, "gamma": 1e-3, "KF": 2e-3, "KB": 1e-3, "F": 5e-3, "B": 5e-3},
}
ls_report = {}


def test_rounding_helpers():
    assert rm.rnd(3, 1) == 2
    assert rm.rnd(-3, 1) == -1
    assert rm.rnd(-5, 2) == -1
    assert rm.rnd(-6, 2) == -1
    assert rm.rnd(7, 0) == 7
    assert rm.shf(5, -3) == 40
    assert rm.shf(-5, 1) == -2
    assert rm.sat(1 << 23, 24) == (1 << 23) - 1
    assert rm.sat(-(1 << 23) - 1, 24) == -(1 << 23)
    assert rm.mac_operand(0xFFFFC000) == -1
    assert rm.mac_operand(0x00003FFF) == 0
    assert rm.mac_operand(0x7FFFFFFF) == (1 << 17) - 1


def test_seed_table():
    assert len(rm.SEED) == 64
    for i, seed in enumerate(rm.SEED):
        assert abs(seed - 2.0 ** 30 / (129 + 2 * i)) <= 1.0
    assert rm.SEED[0] == 8323580 and rm.SEED[63] == 4210752


def test_reciprocal_exhaustive_mantissa():
    m = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    y = np.array(rm.SEED, dtype=np.int64)[(m >> 17) & 63]
    for _ in range(2):
        d = (m * y) >> 23
        y = (y * ((1 << 24) - d)) >> 23
    r = np.minimum(y, 1 << 23)
    error = np.abs(r.astype(np.float64) * m / 2.0 ** 46 - 1.0)
    worst = float(error.max())
    ls_report["reciprocal worst relative error over every mantissa"] = worst
    assert worst <= 2.0 ** -21, worst

    rng = random.Random(11)
    energies = [1, 2, 3, (1 << 32) - 1, (1 << 31) + 1]
    for p in range(32):
        energies += [1 << p, (2 << p) - 1]
        energies += [rng.randrange(1 << p, 2 << p) for _ in range(200)]
    worst_energy = 0.0
    for energy in energies:
        trace = rm.recip_trace(energy)
        value, p = rm.recip(energy)
        assert p == energy.bit_length() - 1
        assert 1 << 22 <= value <= 1 << 23
        assert value == int(r[trace["m"] - (1 << 23)])
        assert abs(value * trace["m"] / 2.0 ** 46 - 1.0) <= 2.0 ** -21
        real = value * 2.0 ** (1 - p) * (energy / 2.0 ** 24)
        worst_energy = max(worst_energy, abs(real - 1.0))
    ls_report["reciprocal worst relative error against 1/E"] = worst_energy
    assert worst_energy <= 2.0 ** -21 + 2.0 ** -23, worst_energy


def test_reciprocal_rejects_zero():
    for bad in (0, -1, 1 << 32):
        try:
            rm.recip(bad)
        except ValueError:
            continue
        raise AssertionError("recip accepted %r" % bad)


def test_clear_values():
    chip = rm.Chip(4)
    for w, value in enumerate((0, 0, 1, 1, 0, 1 << 30, 0)):
        for k in range(rm.N_ERRORS):
            assert chip.lattice[72 * w + k] == value
    assert chip.lattice[504:] == [0] * 8
    for lane in chip.lanes:
        assert lane.hist == [0] * 512 and lane.coef == [0] * 512
    assert chip.read_register(rm.REG_CTRL) == 0x60
    assert chip.read_register(rm.REG_ID) == 0x524E4304


def test_first_stage_by_hand():
    state = rm.clear_lattice_state()
    x = 1 << 20
    eta, psi, gamma, words, b = rm.lattice_stage(x, x, 1 << 30, rm.stage_words(state, 0), 15)
    assert b == x and eta == x and psi == 0
    assert words[rm.F] == 1 + (1 << 18) and words[rm.B] == 1 + (1 << 18)
    r_b, p_b = rm.recip(1 + (1 << 18))
    assert p_b == 18
    assert words[rm.VD] == (18 << 26) | ((x * r_b + (1 << 20)) >> 21)
    assert gamma == rm.G_MIN
    assert words[rm.KF] == 0 and words[rm.KB] == 0
    assert words[rm.PSD] == x and words[rm.GD] == 1 << 30


def reviewer_sequence(samples, s):
    state = rm.clear_lattice_state()
    for x in samples:
        _, state = rm.lattice_frame([x, 0, 0, 0, 0, 0], state, s)
    reference = direct_ls([x / 2.0 ** 23 for x in samples], s, stages=2)
    return state, reference


def test_forward_coefficient_two():
    a = 1 << 20
    rm.clamp_counts.clear()
    state, reference = reviewer_sequence([a, 2 * a, 4 * a], 15)
    kf = rm.decode_state(rm.stage_words(state, 0))["KF"]
    ls_report["forward coefficient after 1, 2, 4 (model, LS)"] = (kf / 2.0 ** 27, reference[-1][0]["KF"])
    assert abs(kf / 2.0 ** 27 - reference[-1][0]["KF"]) < 2.0 ** -20
    assert abs(kf / 2.0 ** 27 + 2.0) < 2.0 ** -15
    assert -(1 << 31) < kf < (1 << 31) - 1
    assert rm.clamp_counts["KF"] == 0 and rm.clamp_counts["KF_step"] == 0


def test_backward_energy_point_two():
    a = 1 << 20
    state, reference = reviewer_sequence([a, 2 * a], 15)
    energy = rm.decode_state(rm.stage_words(state, 1))["B"] / 2.0 ** 24
    scale = (a / 2.0 ** 23) ** 2
    ls_report["backward energy after 1, 2 over the squared scale (model, LS)"] = \
        (energy / scale, reference[-1][1]["B"] / scale)
    assert abs(energy - reference[-1][1]["B"]) < 1e-4 * reference[-1][1]["B"]
    assert abs(energy / scale - 0.2) < 1e-4


def test_lattice_against_least_squares():
    frames = 160
    signals, amplitudes = rising_references(frames, 5)
    for s in (6, 15):
        fixed = run_fixed(signals, s)
        lsl = [lsl_float([x / 2.0 ** 23 for x in signal], s) for signal in signals]
        ls = [direct_ls([x / 2.0 ** 23 for x in signal], s) for signal in signals]
        ls_rows = [[ls[r][n] for r in range(rm.N_REFS)] for n in range(frames)]
        lsl_flat = [[row for r in range(rm.N_REFS) for row in lsl[r][n]] for n in range(frames)]
        lsl_vs_ls = compare(lsl_flat[16:], ls_rows[16:], [a[16:] for a in amplitudes], rm.N_STAGES, rm.N_REFS)
        ls_report["float lattice vs LS, s=%d, frames 16+" % s] = lsl_vs_ls
        for key, value in lsl_vs_ls.items():
            assert value <= 1e-3, (s, key, value)
        for first, limits in sorted(LS_TOLERANCE.items()):
            worst = compare(fixed[first:], ls_rows[first:], [a[first:] for a in amplitudes],
                            rm.N_STAGES, rm.N_REFS)
            ls_report["model vs LS, s=%d, frames %d+" % (s, first)] = worst
            for key, limit in limits.items():
                assert worst[key] <= limit, (s, first, key, worst[key])


def test_zero_then_step():
    ls_report["zero then step, smallest gamma and largest coefficient by s"] = {}
    for s in (0, 2, 6, 15):
        rm.clamp_counts.clear()
        state = rm.clear_lattice_state()
        gammas = []
        kmax = 0
        for n in range(16):
            level = 0 if n < 8 else FULL_SCALE
            x = [level, level, level, -level, -level - (n >= 8), level]
            trace = []
            _, state = rm.lattice_frame(x, state, s, trace)
            gammas += [t["gamma_in"] for t in trace] + [t["gamma_next"] for t in trace]
            for k in range(rm.N_ERRORS):
                st = rm.decode_state(rm.stage_words(state, k))
                assert 1 <= st["F"] <= rm.MASK32 and 1 <= st["B"] <= rm.MASK32
                assert rm.G_MIN <= st["GD"] <= 1 << 30
                for key in ("KF", "KB"):
                    assert -(1 << 31) < st[key] < (1 << 31) - 1, (s, n, k, key)
                    kmax = max(kmax, abs(st[key]))
            if n < 8:
                assert state == rm.clear_lattice_state()
        assert min(gammas) >= rm.G_MIN and max(gammas) <= 1 << 30
        assert rm.clamp_counts["KF"] == 0 and rm.clamp_counts["KB"] == 0
        ls_report["zero then step, smallest gamma and largest coefficient by s"][s] = (min(gammas), kmax / 2.0 ** 27)


def test_energy_limits():
    words = list(rm.STATE_CLEAR)
    words[rm.F] = rm.MASK32
    words[rm.B] = rm.MASK32
    x = FULL_SCALE
    _, _, gamma, new_words, _ = rm.lattice_stage(x, x, 1 << 30, words, 15)
    assert new_words[rm.F] == rm.MASK32 and new_words[rm.B] == rm.MASK32
    assert rm.G_MIN <= gamma <= 1 << 30
    _, _, _, new_words, _ = rm.lattice_stage(0, 0, 1 << 30, list(rm.STATE_CLEAR), 0)
    assert new_words[rm.F] == 1 and new_words[rm.B] == 1


# joint process written over W(s, k), T(j, s, i) and b_k(n) with no memory layout

def flat_joint_process(refs, mics, taps, coefs, mu, lshift, adapt):
    state = rm.clear_lattice_state()
    history = []
    outputs = []
    for x, e in zip(refs, mics):
        b, state = rm.lattice_frame(x, state, lshift)
        history.insert(0, b)
        words = []
        for s in range(4):
            acc = sum((rm.signed(coefs[72 * s + k]) >> 14) * b[k] for k in range(72))
            words.append(max(-(1 << 23), min((1 << 23) - 1, (acc + (1 << 13)) >> 14)))
        outputs.append(words)
        if not adapt:
            continue
        for s in range(4):
            mant, shift = mu[s] & 0x1FFFF, (mu[s] >> 24) & 15
            for k in range(72):
                xf = []
                for j in range(4):
                    acc = 0
                    for i in range(min(20, len(history))):
                        acc += (rm.signed(taps[80 * j + 20 * s + i]) >> 14) * history[i][k]
                    xf.append(max(-(1 << 17), min((1 << 17) - 1, (acc + (1 << 22)) >> 23)))
                g = sum(ej * xj for ej, xj in zip(e, xf))
                g = max(-(1 << 23), min((1 << 23) - 1, (g + (1 << 15)) >> 16))
                w = rm.signed(coefs[72 * s + k]) - ((mant * g + (1 << (11 + shift))) >> (12 + shift))
                coefs[72 * s + k] = max(-(1 << 31), min((1 << 31) - 1, w)) & rm.MASK32
    return outputs, coefs


def random_setup(seed):
    rng = random.Random(seed)
    taps = [0] * 320
    for j in range(4):
        for s in range(4):
            for i in range(6):
                taps[80 * j + 20 * s + i] = rng.randrange(-(1 << 29), 1 << 29) & rm.MASK32
    coefs = [0] * 288
    for index in rng.sample(range(288), 40):
        coefs[index] = rng.randrange(-(1 << 28), 1 << 28) & rm.MASK32
    mu = [(rng.randrange(1 << 15, 1 << 17)) | (rng.randrange(0, 3) << 24) for _ in range(4)]
    return taps, coefs, mu


def random_frames(seed, count, level):
    rng = random.Random(seed)
    refs = []
    mics = []
    state = [0.0] * 6
    for _ in range(count):
        state = [0.9 * v + rng.gauss(0, 1) for v in state]
        refs.append([int(max(-FULL_SCALE, min(FULL_SCALE, level * v * 2 ** 23 / 2.3))) for v in state])
        mics.append([int(rng.gauss(0, level) * 2 ** 23) for _ in range(4)])
    return refs, mics


def load_chip(n_lanes, taps, coefs, mu, lshift, adapt):
    chip = rm.Chip(n_lanes)
    for index, word in enumerate(taps):
        chip.host_op(1, index, word)
    for index, word in enumerate(coefs):
        chip.host_op(1, (1 << 12) | index, word)
    for s in range(4):
        chip.host_op(0, rm.REG_MU[s], mu[s])
    chip.host_op(0, rm.REG_CTRL, (lshift << 4) | rm.CTRL_EN | (rm.CTRL_ADAPT if adapt else 0))
    return chip


def test_lanes_against_flat_reference():
    taps, coefs, mu = random_setup(3)
    refs, mics = random_frames(4, 24, 0.2)
    expected, expected_coefs = flat_joint_process(refs, mics, taps, list(coefs), mu, 5, True)
    chip = load_chip(4, taps, coefs, mu, 5, True)
    for n, (x, e) in enumerate(zip(refs, mics)):
        assert chip.frame(x, e) == expected[n], n
    assert chip.coefficient_words() == expected_coefs
    assert expected_coefs != coefs


def test_lane_count_independence():
    taps, coefs, mu = random_setup(8)
    refs, mics = random_frames(9, 22, 0.3)
    results = {}
    layouts = {}
    for n_lanes in (3, 4, 5):
        chip = load_chip(n_lanes, taps, coefs, mu, 4, True)
        words = [chip.frame(x, e) for x, e in zip(refs, mics)]
        results[n_lanes] = (words, chip.coefficient_words(), chip.lattice)
        layouts[n_lanes] = [lane.coef for lane in chip.lanes]
        assert [rm.lane_error_count(l, n_lanes) for l in range(n_lanes)] == \
            [len(lane.errors) for lane in chip.lanes]
        assert sum(len(lane.errors) for lane in chip.lanes) == 72
    assert results[3] == results[4] == results[5]
    assert any(w != 0 for frame in results[4][0] for w in frame)
    assert results[4][1] != coefs
    assert layouts[3][0] != layouts[4][0]


def test_host_spaces():
    for n_lanes in (3, 4, 5):
        chip = rm.Chip(n_lanes)
        chip.host_op(1, 319, 0x12345678)
        assert all(lane.coef[319] == 0x12345678 for lane in chip.lanes)
        for index in (0, 71, 72, 143, 200, 287):
            s, k = divmod(index, 72)
            chip.host_op(1, (1 << 12) | index, 0xA0000000 + index)
            lane = chip.lanes[k % n_lanes]
            assert lane.coef[320 + 4 * (k // n_lanes) + s] == 0xA0000000 + index
            chip.write_register(rm.REG_MADDR, (1 << 12) | index)
            chip.write_register(rm.REG_MCTRL, 1)
            assert chip.read_register(rm.REG_MRDATA) == 0xA0000000 + index
        assert chip.read_register(rm.REG_STATUS) & rm.STATUS_MERR == 0
        for address in ((2 << 12) | 5, 320, (1 << 12) | 288, (3 << 12)):
            chip.host_op(1, address, 1)
            assert chip.read_register(rm.REG_STATUS) & rm.STATUS_MERR
            chip.write_register(rm.REG_STATUS, rm.STATUS_MERR)
            assert chip.read_register(rm.REG_STATUS) & rm.STATUS_MERR == 0
        chip.write_register(rm.REG_MADDR, (2 << 12) | (72 * 5 + 7))
        chip.write_register(rm.REG_MCTRL, 1)
        assert chip.read_register(rm.REG_MRDATA) == 1 << 30
        assert chip.read_register(rm.REG_STATUS) & rm.STATUS_MERR == 0


def test_saturation_status():
    chip = rm.Chip(4)
    chip.host_op(1, (1 << 12) | 0, 0x7FFFFFFF)
    chip.host_op(0, rm.REG_CTRL, rm.CTRL_EN | (6 << 4))
    words = chip.frame([FULL_SCALE // 16, 0, 0, 0, 0, 0], [0] * 4)
    assert words[0] == FULL_SCALE // 16 * ((1 << 17) - 1) + (1 << 13) >> 14
    assert chip.read_register(rm.REG_STATUS) & rm.STATUS_SAT == 0
    words = chip.frame([FULL_SCALE, 0, 0, 0, 0, 0], [0] * 4)
    assert words[0] == FULL_SCALE and chip.last_sat_mask == 1
    assert chip.read_register(rm.REG_STATUS) & rm.STATUS_SAT
    words = chip.frame([0] * 6, [0] * 4)
    assert chip.read_register(rm.REG_STATUS) & rm.STATUS_SAT
    chip.write_register(rm.REG_STATUS, rm.STATUS_SAT)
    assert chip.read_register(rm.REG_STATUS) & rm.STATUS_SAT == 0
    chip.host_op(1, (1 << 12) | 0, 0x80000000)
    words = chip.frame([FULL_SCALE, 0, 0, 0, 0, 0], [0] * 4)
    assert words[0] == -(1 << 23) and chip.read_register(rm.REG_STATUS) & rm.STATUS_SAT


def test_enable_and_soft_reset():
    chip = rm.Chip(4)
    assert chip.frame([1] * 6, [0] * 4) is None
    assert chip.read_register(rm.REG_FRAMES) == 0
    chip.host_op(1, (1 << 12) | 3, 0x10000000)
    chip.host_op(0, rm.REG_CTRL, rm.CTRL_EN)
    for _ in range(3):
        chip.frame([1000] * 6, [0] * 4)
    assert chip.read_register(rm.REG_FRAMES) == 3
    assert chip.lattice != rm.clear_lattice_state()
    chip.write_register(rm.REG_CTRL, rm.CTRL_SRST | rm.CTRL_EN)
    assert chip.read_register(rm.REG_CTRL) == 0x60
    assert chip.read_register(rm.REG_FRAMES) == 0
    assert chip.lattice == rm.clear_lattice_state()
    assert chip.memory_read(rm.SPACE_COEFS, 3) == 0


def test_history_ring_wraps():
    chip = rm.Chip(4)
    chip.host_op(0, rm.REG_CTRL, rm.CTRL_EN)
    for n in range(23):
        chip.frame([100 * (n + 1)] + [0] * 5, [0] * 4)
    lane = chip.lanes[0]
    assert rm.signed(lane.hist[rm.history_address(0, 22 % 20)]) == 2300
    assert rm.signed(lane.hist[rm.history_address(0, 0)]) == 2100
    assert lane.history(0, 22 % 20)[19] == 400


TESTS = [name for name in sorted(globals()) if name.startswith("test_")]


def main():
    failed = 0
    for name in TESTS:
        try:
            globals()[name]()
            print("pass", name)
        except Exception as error:
            failed += 1
            print("FAIL", name, repr(error))
    for key, value in ls_report.items():
        if isinstance(value, dict) and all(isinstance(number, float) for number in value.values()):
            value = ", ".join("%s %.3g" % (name, number) for name, number in value.items())
        print("%s: %s" % (key, value))
    print("%d of %d passed" % (len(TESTS) - failed, len(TESTS)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
