// expected behaviour of the arithmetic, written from the specification for the bench's own cases
class rnc_tb_model;
  logic [31:0] lattice[512];
  logic [31:0] taps[320];
  logic [31:0] coef[288];
  longint      hist[72][20];
  logic [31:0] mu[4];
  int          n;
  bit          sat_flag;
  bit          sat_log[int];

  static function longint rnd(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  static function longint shf(input longint value, input int shift);
    if (shift > 0) begin
      return rnd(value, shift);
    end
    return value <<< (-shift);
  endfunction

  static function longint sat(input longint value, input int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  static function longint clamp_energy(input longint value);
    if (value < 1) begin
      return 1;
    end
    if (value > 64'hFFFF_FFFF) begin
      return 64'hFFFF_FFFF;
    end
    return value;
  endfunction

  static function void recip(input longint energy, output longint mantissa, output int exponent);
    longint m;
    longint y;
    longint d;
    longint c;
    int i;
    exponent = 0;
    while (exponent < 31 && (energy >>> (exponent + 1)) != 0) begin
      exponent++;
    end
    m = (energy <<< (31 - exponent)) >>> 8;
    i = int'((m >>> 17) % 64);
    y = ((longint'(1) <<< 31) / (129 + 2 * i) + 1) / 2;
    repeat (2) begin
      d = (m * y) >>> 23;
      c = (longint'(1) <<< 24) - d;
      y = (y * c) >>> 23;
    end
    mantissa = (y > (longint'(1) <<< 23)) ? (longint'(1) <<< 23) : y;
  endfunction

  function new();
    clear();
  endfunction

  function void clear();
    foreach (lattice[a]) begin
      lattice[a] = 32'h0;
    end
    for (int k = 0; k < 72; k++) begin
      lattice[72 * 2 + k] = 32'h1;
      lattice[72 * 3 + k] = 32'h1;
      lattice[72 * 5 + k] = 32'h40000000;
      for (int i = 0; i < 20; i++) begin
        hist[k][i] = 0;
      end
    end
    foreach (taps[a]) begin
      taps[a] = 32'h0;
    end
    foreach (coef[a]) begin
      coef[a] = 32'h0;
    end
    n = 0;
    sat_flag = 1'b0;
    sat_log.delete();
  endfunction

  // one lattice stage; eta, psi and gamma move on to the next order
  function void stage(input int k, input int lshift, inout longint eta, inout longint psi, inout longint gamma);
    longint kf, kb, f, b, psd, gd, vd_mant;
    int vd_p;
    longint eta_next, psi_next, u, f_new, t, b_new, rf, wm, kb_new, rb, vm, gamma_next, kf_new;
    int pf, pb;

    kf = longint'(signed'(lattice[k]));
    kb = longint'(signed'(lattice[72 + k]));
    f = longint'(lattice[144 + k]);
    b = longint'(lattice[216 + k]);
    psd = longint'(signed'(lattice[288 + k]));
    gd = longint'(signed'(lattice[360 + k]));
    vd_p = int'(lattice[432 + k][31:26]);
    vd_mant = longint'(signed'(lattice[432 + k][25:0]));

    eta_next = sat(eta + rnd(kf * psd, 27), 24);
    psi_next = sat(psd + rnd(kb * eta, 27), 24);
    u = sat(rnd(gd * eta, 30), 24);
    f_new = clamp_energy(f - (f >>> lshift) + rnd(u * eta, 22));
    t = sat(rnd(gamma * psi, 30), 24);
    b_new = clamp_energy(b - (b >>> lshift) + rnd(t * psi, 22));
    recip(f_new, rf, pf);
    wm = sat(rnd(u * rf, 21), 26);
    kb_new = sat(kb - sat(shf(wm * psi_next, pf - 3), 32), 32);
    recip(b_new, rb, pb);
    vm = sat(rnd(t * rb, 21), 26);
    gamma_next = gamma - shf(t * vm, pb - 6);
    if (gamma_next < 16384) begin
      gamma_next = 16384;
    end
    kf_new = sat(kf - sat(shf(vd_mant * eta_next, vd_p - 3), 32), 32);

    lattice[k] = 32'(kf_new);
    lattice[72 + k] = 32'(kb_new);
    lattice[144 + k] = 32'(f_new);
    lattice[216 + k] = 32'(b_new);
    lattice[288 + k] = 32'(psi);
    lattice[360 + k] = 32'(gamma);
    lattice[432 + k] = {6'(pb), 26'(vm)};

    eta = eta_next;
    psi = psi_next;
    gamma = gamma_next;
  endfunction

  // one update: speaker words out, sat_flag when any was clamped
  function void frame(input logic [5:0][23:0] refs, input logic [3:0][23:0] mics, input int lshift, input bit adapt,
                      output logic [3:0][23:0] words);
    longint b[72];
    longint eta, psi, gamma, acc, y, g, step;
    longint xf[4];
    int slot;
    logic [31:0] mu_word;
    logic [31:0] tap;

    for (int r = 0; r < 6; r++) begin
      eta = longint'(signed'(refs[r]));
      psi = eta;
      gamma = 64'h40000000;
      for (int m = 0; m < 12; m++) begin
        b[12 * r + m] = psi;
        stage(12 * r + m, lshift, eta, psi, gamma);
      end
    end

    slot = n % 20;
    for (int k = 0; k < 72; k++) begin
      hist[k][slot] = b[k];
    end

    sat_flag = 1'b0;
    for (int s = 0; s < 4; s++) begin
      acc = 0;
      for (int k = 0; k < 72; k++) begin
        acc += longint'(signed'(coef[72 * s + k][31:14])) * b[k];
      end
      y = rnd(acc, 14);
      words[s] = 24'(sat(y, 24));
      if (sat(y, 24) != y) begin
        sat_flag = 1'b1;
      end
    end
    sat_log[n] = sat_flag;

    if (adapt) begin
      for (int k = 0; k < 72; k++) begin
        for (int s = 0; s < 4; s++) begin
          for (int j = 0; j < 4; j++) begin
            acc = 0;
            for (int i = 0; i < 20; i++) begin
              tap = taps[20 * (4 * j + s) + i];
              acc += longint'(signed'(tap[31:14])) * hist[k][(n - i + 20) % 20];
            end
            xf[j] = sat(rnd(acc, 23), 18);
          end
          acc = 0;
          for (int j = 0; j < 4; j++) begin
            acc += longint'(signed'(mics[j])) * xf[j];
          end
          g = sat(rnd(acc, 16), 24);
          mu_word = mu[s];
          step = rnd(longint'(mu_word[16:0]) * g, 12 + int'(mu_word[27:24]));
          coef[72 * s + k] = 32'(sat(longint'(signed'(coef[72 * s + k])) - step, 32));
        end
      end
    end
    n++;
  endfunction

  function bit sat_at(input int update);
    return sat_log.exists(update) ? sat_log[update] : 1'b0;
  endfunction
endclass

// frames and deterministic junk, kept out of the module so that call sites stay small
typedef struct packed {
  logic [31:0][31:0] ref_line;
  logic [31:0][31:0] err_line;
  logic [1023:0]     fsync;
  int                length;
  bit                check;
  bit                free;
  logic [3:0][23:0]  expect_words;
} frame_t;

class tb_frame;
  static logic [31:0] state = 32'h12345678;

  static function logic [31:0] junk();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  static function frame_t blank_frame();
    frame_t frame;
    frame = '0;
    frame.length = 512;
    frame.fsync[0] = 1'b1;
    return frame;
  endfunction

  static function frame_t make_frame(input logic [5:0][23:0] refs, input logic [3:0][23:0] mics);
    frame_t frame;
    frame = blank_frame();
    for (int slot = 0; slot < 32; slot++) begin
      frame.ref_line[slot] = junk();
      frame.err_line[slot] = junk();
    end
    for (int r = 0; r < 6; r++) begin
      frame.ref_line[r][31:8] = refs[r];
    end
    for (int j = 0; j < 4; j++) begin
      frame.err_line[j][31:8] = mics[j];
    end
    return frame;
  endfunction

  static function frame_t expect_frame(input frame_t frame, input logic [3:0][23:0] words);
    frame_t result;
    result = frame;
    result.check = 1'b1;
    result.expect_words = words;
    return result;
  endfunction

  static function logic [5:0][23:0] make_refs(input frame_t frame);
    logic [5:0][23:0] refs;
    for (int r = 0; r < 6; r++) begin
      refs[r] = frame.ref_line[r][31:8];
    end
    return refs;
  endfunction

  static function logic [3:0][23:0] make_mics(input frame_t frame);
    logic [3:0][23:0] mics;
    for (int j = 0; j < 4; j++) begin
      mics[j] = frame.err_line[j][31:8];
    end
    return mics;
  endfunction
  static function logic [23:0] moderate_sample();
    return 24'(signed'(junk()) >>> 9);
  endfunction

  static function frame_t random_frame();
    logic [5:0][23:0] refs;
    logic [3:0][23:0] mics;
    for (int r = 0; r < 6; r++) begin
      refs[r] = moderate_sample();
    end
    for (int j = 0; j < 4; j++) begin
      mics[j] = moderate_sample();
    end
    return make_frame(refs, mics);
  endfunction

endclass
