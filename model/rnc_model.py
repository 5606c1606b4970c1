from collections import Counter

MASK32 = (1 << 32) - 1
GAMMA_ONE = 1 << 30
G_MIN = 1 << 14
ENERGY_MAX = MASK32

N_REFS = 6
N_STAGES = 12
N_ERRORS = 72
N_SPEAKERS = 4
N_MICS = 4
N_TAPS = 20
N_PATH_WORDS = 320
N_COEFS = 288
MEMORY_WORDS = 512
COEF_BASE = 320

STATE_WORDS = 7
KF, KB, F, B, PSD, GD, VD = range(STATE_WORDS)
STATE_CLEAR = (0, 0, 1, 1, 0, GAMMA_ONE, 0)

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_IRQEN = 0x03
REG_MU = (0x04, 0x05, 0x06, 0x07)
REG_MADDR = 0x08
REG_MWDATA = 0x09
REG_MCTRL = 0x0A
REG_MRDATA = 0x0B
REG_FRAMES = 0x0C

ID_VALUE = 0x524E4304
CTRL_RESET = 0x00000060
CTRL_EN = 1 << 0
CTRL_ADAPT = 1 << 1
CTRL_MUTE = 1 << 2
CTRL_SRST = 1 << 3

STATUS_SAT = 1 << 2
STATUS_MERR = 1 << 4
STATUS_UPD = 1 << 5
STATUS_OUT = 1 << 6
STATUS_STICKY = 0x7F

SPACE_TAPS = 0
SPACE_COEFS = 1
SPACE_LATTICE = 2
SPACE_SIZE = {SPACE_TAPS: N_PATH_WORDS, SPACE_COEFS: N_COEFS, SPACE_LATTICE: MEMORY_WORDS}

# clamp events by name, for coverage reports of generated cases
clamp_counts = Counter()


def rnd(v, s):
    if s == 0:
        return v
    return (v + (1 << (s - 1))) >> s


def shf(v, s):
    if s > 0:
        return rnd(v, s)
    return v << (-s)


def clamp(v, low, high, name):
    if v < low:
        clamp_counts[name] += 1
        return low
    if v > high:
        clamp_counts[name] += 1
        return high
    return v


def sat(v, width, name="sat"):
    return clamp(v, -(1 << (width - 1)), (1 << (width - 1)) - 1, name)


def clamp_energy(v, name="energy"):
    return clamp(v, 1, ENERGY_MAX, name)


def signed(word, width=32):
    word &= (1 << width) - 1
    if word >> (width - 1):
        return word - (1 << width)
    return word


def word32(v):
    return v & MASK32


def mac_operand(word):
    return signed(word) >> 14


# reciprocal

SEED = tuple(((1 << 31) // (129 + 2 * i) + 1) // 2 for i in range(64))


def recip_trace(energy):
    if not 1 <= energy <= MASK32:
        raise ValueError("energy out of range: %r" % energy)
    p = energy.bit_length() - 1
    m = (energy << (31 - p)) >> 8
    i = (m >> 17) & 63
    y = SEED[i]
    steps = [y]
    for _ in range(2):
        d = (m * y) >> 23
        c = (1 << 24) - d
        y = (y * c) >> 23
        steps.append(y)
    return {"p": p, "m": m, "i": i, "y": steps, "R": min(y, 1 << 23)}


def recip(energy):
    trace = recip_trace(energy)
    return trace["R"], trace["p"]


# lattice

def decode_state(words):
    vd = words[VD] & MASK32
    return {
        "KF": signed(words[KF]),
        "KB": signed(words[KB]),
        "F": words[F] & MASK32,
        "B": words[B] & MASK32,
        "PSD": signed(words[PSD]),
        "GD": signed(words[GD]),
        "VD_p": vd >> 26,
        "VD_mant": signed(vd, 26),
    }


def encode_quotient(p, mant):
    return ((p & 63) << 26) | (mant & ((1 << 26) - 1))


def lattice_stage(eta, psi, gamma, state7, s):
    st = decode_state(state7)

    eta_next = sat(eta + rnd(st["KF"] * st["PSD"], 27), 24, "eta")
    psi_next = sat(st["PSD"] + rnd(st["KB"] * eta, 27), 24, "psi")

    u = sat(rnd(st["GD"] * eta, 30), 24, "u")
    f_new = clamp_energy(st["F"] - (st["F"] >> s) + rnd(u * eta, 22), "F")
    t = sat(rnd(gamma * psi, 30), 24, "t")
    b_new = clamp_energy(st["B"] - (st["B"] >> s) + rnd(t * psi, 22), "B")

    rf, pf = recip(f_new)
    wm = sat(rnd(u * rf, 21), 26, "wm")
    kb_new = sat(st["KB"] - sat(shf(wm * psi_next, pf - 3), 32, "KB_step"), 32, "KB")

    rb, pb = recip(b_new)
    vm = sat(rnd(t * rb, 21), 26, "vm")
    gamma_next = max(gamma - shf(t * vm, pb - 6), G_MIN)
    if gamma_next == G_MIN:
        clamp_counts["gamma"] += 1

    kf_step = sat(shf(st["VD_mant"] * eta_next, st["VD_p"] - 3), 32, "KF_step")
    kf_new = sat(st["KF"] - kf_step, 32, "KF")

    new_state = [
        word32(kf_new),
        word32(kb_new),
        f_new,
        b_new,
        word32(psi),
        word32(gamma),
        encode_quotient(pb, vm),
    ]
    return eta_next, psi_next, gamma_next, new_state, psi


def clear_lattice_state():
    state = [0] * MEMORY_WORDS
    for w in range(STATE_WORDS):
        for k in range(N_ERRORS):
            state[N_ERRORS * w + k] = STATE_CLEAR[w]
    return state


def stage_words(state, k):
    return [state[N_ERRORS * w + k] for w in range(STATE_WORDS)]


def lattice_frame(x, state, s, trace=None):
    new_state = list(state)
    b = [0] * N_ERRORS
    for r in range(N_REFS):
        eta = psi = sat(x[r], 24, "x")
        gamma = GAMMA_ONE
        for m in range(N_STAGES):
            k = N_STAGES * r + m
            eta, psi, gamma_next, words, b[k] = lattice_stage(eta, psi, gamma, stage_words(state, k), s)
            if trace is not None:
                trace.append({"k": k, "eta_next": eta, "psi_next": psi, "gamma_in": gamma,
                              "gamma_next": gamma_next, "b": b[k]})
            gamma = gamma_next
            for w in range(STATE_WORDS):
                new_state[N_ERRORS * w + k] = words[w]
    return b, new_state


# lanes

def lane_errors(lane, n_lanes):
    return list(range(lane, N_ERRORS, n_lanes))


def lane_error_count(lane, n_lanes):
    return -(-(N_ERRORS - lane) // n_lanes)


def tap_address(j, s, i):
    return N_TAPS * (4 * j + s) + i


def coef_address(e, s):
    return COEF_BASE + 4 * e + s


def history_address(e, slot):
    return N_TAPS * e + slot


def filtered_x(tap_words, history):
    acc = sum(mac_operand(t) * b for t, b in zip(tap_words, history))
    return sat(rnd(acc, 23), 18, "xf")


def gradient(mics, xf):
    acc = sum(e * x for e, x in zip(mics, xf))
    return sat(rnd(acc, 16), 24, "g")


def mu_fields(mu_word):
    return mu_word & 0x1FFFF, (mu_word >> 24) & 0xF


def coef_update(w_word, mu_word, g):
    mant, shift = mu_fields(mu_word)
    return word32(sat(signed(w_word) - rnd(mant * g, 12 + shift), 32, "W"))


def combine(lane_accs):
    words = []
    sat_mask = 0
    for s in range(N_SPEAKERS):
        total = sum(acc[s] for acc in lane_accs)
        y = rnd(total, 14)
        word = sat(y, 24, "y")
        if word != y:
            sat_mask |= 1 << s
        words.append(word)
    return words, sat_mask


class Lane:
    def __init__(self, index, n_lanes):
        self.index = index
        self.n_lanes = n_lanes
        self.errors = lane_errors(index, n_lanes)
        self.hist = [0] * MEMORY_WORDS
        self.coef = [0] * MEMORY_WORDS

    def clear(self):
        self.hist = [0] * MEMORY_WORDS
        self.coef = [0] * MEMORY_WORDS

    def local(self, k):
        if k % self.n_lanes != self.index:
            raise ValueError("error %d is not owned by lane %d" % (k, self.index))
        return k // self.n_lanes

    def write_error(self, k, b, frame_ptr):
        self.hist[history_address(self.local(k), frame_ptr)] = word32(b)

    def history(self, e, frame_ptr):
        return [signed(self.hist[history_address(e, (frame_ptr - i) % N_TAPS)]) for i in range(N_TAPS)]

    def output(self, frame_ptr):
        accs = []
        for s in range(N_SPEAKERS):
            acc = 0
            for e in range(len(self.errors)):
                b = signed(self.hist[history_address(e, frame_ptr)])
                acc += mac_operand(self.coef[coef_address(e, s)]) * b
            accs.append(acc)
        return accs

    def adapt(self, mics, mu_words, frame_ptr):
        for e in range(len(self.errors)):
            history = self.history(e, frame_ptr)
            for s in range(N_SPEAKERS):
                xf = [filtered_x(self.coef[tap_address(j, s, 0):tap_address(j, s, 0) + N_TAPS], history)
                      for j in range(N_MICS)]
                g = gradient(mics, xf)
                address = coef_address(e, s)
                self.coef[address] = coef_update(self.coef[address], mu_words[s], g)


# chip

class Chip:
    def __init__(self, n_lanes=4):
        if not 3 <= n_lanes <= 5:
            raise ValueError("N_LANES must be 3 to 5")
        self.n_lanes = n_lanes
        self.lanes = [Lane(l, n_lanes) for l in range(n_lanes)]
        self.speakers = [0] * N_SPEAKERS
        self.reset()

    def reset(self):
        self.ctrl = CTRL_RESET
        self.status = 0
        self.irqen = 0
        self.mu = [0] * N_SPEAKERS
        self.maddr = 0
        self.mwdata = 0
        self.mrdata = 0
        self.frames = 0
        self.last_sat_mask = 0
        self.clear_memories()

    def clear_memories(self):
        self.lattice = clear_lattice_state()
        for lane in self.lanes:
            lane.clear()

    @property
    def lshift(self):
        return (self.ctrl >> 4) & 0xF

    # registers

    def write_register(self, address, data):
        data &= MASK32
        if address == REG_CTRL:
            if data & CTRL_SRST:
                self.reset()
            else:
                self.ctrl = data & 0xF7
        elif address == REG_STATUS:
            self.status &= ~(data & STATUS_STICKY)
        elif address == REG_IRQEN:
            self.irqen = data & 0x7F
        elif address in REG_MU:
            self.mu[address - REG_MU[0]] = data & 0x0F01FFFF
        elif address == REG_MADDR:
            self.maddr = data & 0x31FF
        elif address == REG_MWDATA:
            self.mwdata = data
        elif address == REG_MCTRL:
            if data & 1:
                self.memory_access(self.maddr >> 12, self.maddr & 0x1FF, bool(data & 2), self.mwdata)

    def read_register(self, address):
        values = {
            REG_ID: ID_VALUE,
            REG_CTRL: self.ctrl,
            REG_STATUS: self.status,
            REG_IRQEN: self.irqen,
            REG_MADDR: self.maddr,
            REG_MWDATA: self.mwdata,
            REG_MCTRL: 0,
            REG_MRDATA: self.mrdata,
            REG_FRAMES: self.frames,
        }
        for s in range(N_SPEAKERS):
            values[REG_MU[s]] = self.mu[s]
        if address == 0x0D:
            raise NotImplementedError("UCYCLES depends on the RTL schedule")
        return values.get(address, 0)

    # host memory spaces

    def memory_access(self, space, index, write, data=0):
        if space not in SPACE_SIZE or index >= SPACE_SIZE[space] or (write and space == SPACE_LATTICE):
            self.status |= STATUS_MERR
            return None
        if write:
            self.memory_write(space, index, data)
            return None
        self.mrdata = self.memory_read(space, index)
        return self.mrdata

    def memory_write(self, space, index, data):
        data &= MASK32
        if space == SPACE_TAPS:
            for lane in self.lanes:
                lane.coef[index] = data
        elif space == SPACE_COEFS:
            s, k = divmod(index, N_ERRORS)
            self.lanes[k % self.n_lanes].coef[coef_address(k // self.n_lanes, s)] = data
        else:
            raise ValueError("space %d is not writable" % space)

    def memory_read(self, space, index):
        if space == SPACE_TAPS:
            return self.lanes[0].coef[index]
        if space == SPACE_COEFS:
            s, k = divmod(index, N_ERRORS)
            return self.lanes[k % self.n_lanes].coef[coef_address(k // self.n_lanes, s)]
        return self.lattice[index]

    def host_op(self, op, address, data):
        if op == 0:
            self.write_register(address, data)
        elif op == 1:
            self.write_register(REG_MADDR, address)
            self.write_register(REG_MWDATA, data)
            self.write_register(REG_MCTRL, 3)
        else:
            raise ValueError("unknown host operation %d" % op)

    def coefficient_words(self):
        return [self.memory_read(SPACE_COEFS, i) for i in range(N_COEFS)]

    # one update

    def frame(self, refs, mics):
        if not self.ctrl & CTRL_EN:
            return None
        adapt = bool(self.ctrl & CTRL_ADAPT)
        refs = [signed(x, 24) for x in refs]
        mics = [signed(e, 24) for e in mics]
        frame_ptr = self.frames % N_TAPS
        self.frames += 1

        b, self.lattice = lattice_frame(refs, self.lattice, self.lshift)
        for k in range(N_ERRORS):
            self.lanes[k % self.n_lanes].write_error(k, b[k], frame_ptr)

        words, sat_mask = combine([lane.output(frame_ptr) for lane in self.lanes])
        self.speakers = words
        self.last_sat_mask = sat_mask
        if sat_mask:
            self.status |= STATUS_SAT
        self.status |= STATUS_OUT

        if adapt:
            for lane in self.lanes:
                lane.adapt(mics, self.mu, frame_ptr)
        self.status |= STATUS_UPD
        return list(words)
