  // reference cases of tests/cases: setup, frames and expected results
  logic [31:0] case_setup[4096];
  logic [31:0] case_frames[4096];
  logic [31:0] case_expect[2048];
  logic [31:0] case_sat[512];
  logic [31:0] case_coef[288];
  logic [31:0] case_state[512];
  int          case_ops;
  int          case_frame_count;

  logic [31:0] ctrl_shadow = CTRL_RESET;
  logic [31:0] irqen_shadow = 32'h0;

  task automatic load_case(input string name);
    string base;
    base = {"tests/cases/", name};
    for (int a = 0; a < 4096; a++) begin
      case_setup[a] = 32'hFFFFFFFF;
      case_frames[a] = 32'hFFFFFFFF;
    end
    $readmemh({base, "_setup.hex"}, case_setup);
    $readmemh({base, "_frames.hex"}, case_frames);
    $readmemh({base, "_expect.hex"}, case_expect);
    $readmemh({base, "_sat_expect.hex"}, case_sat);
    $readmemh({base, "_coef_expect.hex"}, case_coef);
    $readmemh({base, "_state_expect.hex"}, case_state);
    case_ops = 0;
    while (case_ops < 1365 && case_setup[3 * case_ops] != 32'hFFFFFFFF) begin
      case_ops++;
    end
    case_frame_count = 0;
    while (case_frame_count < 409 && case_frames[10 * case_frame_count] != 32'hFFFFFFFF) begin
      case_frame_count++;
    end
    check(case_ops > 0 && case_frame_count > 0,
          $sformatf("case %s: %0d setup operations and %0d frames read", name, case_ops, case_frame_count));
    note($sformatf("case %s: %0d setup operations, %0d frames", name, case_ops, case_frame_count));
  endtask

  // register write that the bench model follows
  task automatic host_write(input logic [6:0] address, input logic [31:0] data);
    spi_write(address, data);
    case (address)
      REG_CTRL: ctrl_shadow = data[3] ? CTRL_RESET : (data & 32'hF7);
      REG_IRQEN: irqen_shadow = data & 32'h7F;
      7'h04, 7'h05, 7'h06, 7'h07: model.mu[address - 7'h04] = data & 32'h0F01FFFF;
      default: ;
    endcase
  endtask

  task automatic host_mem_write(input logic [31:0] maddr, input logic [31:0] data);
    int index;
    index = int'(maddr[8:0]);
    spi_write(REG_MADDR, maddr);
    spi_write(REG_MWDATA, data);
    spi_write(REG_MCTRL, 32'h3);
    wait_mem_idle($sformatf("memory write 0x%05h", maddr));
    if (maddr[13:12] == 2'd0 && index < 320) begin
      model.taps[index] = data;
    end else if (maddr[13:12] == 2'd1 && index < 288) begin
      model.coef[index] = data;
    end
  endtask

  task automatic apply_setup();
    for (int op = 0; op < case_ops; op++) begin
      if (case_setup[3 * op] == 32'h0) begin
        host_write(7'(case_setup[3 * op + 1]), case_setup[3 * op + 2]);
      end else begin
        host_mem_write(case_setup[3 * op + 1], case_setup[3 * op + 2]);
      end
    end
  endtask

  function automatic frame_t case_frame(input int f);
    logic [5:0][23:0] refs;
    logic [3:0][23:0] mics;
    for (int r = 0; r < 6; r++) begin
      refs[r] = case_frames[10 * f + r][23:0];
    end
    for (int j = 0; j < 4; j++) begin
      mics[j] = case_frames[10 * f + 6 + j][23:0];
    end
    return tb_frame::make_frame(refs, mics);
  endfunction

  function automatic logic [3:0][23:0] case_words(input int f);
    logic [3:0][23:0] words;
    for (int s = 0; s < 4; s++) begin
      words[s] = case_expect[4 * f + s][23:0];
    end
    return words;
  endfunction

  // reset, clear and setup, ready for the first frame
  task automatic case_start(input string name);
    load_case(name);
    model.clear();
    for (int s = 0; s < 4; s++) begin
      model.mu[s] = 32'h0;
    end
    ctrl_shadow = CTRL_RESET;
    irqen_shadow = 32'h0;
    rst_n = 1'b0;
    #(2000.0);
    rst_n = 1'b1;
    wait_cycles(700);
    wait_clear_done({name, " after rst_n"});
    apply_setup();
    check(mute === 1'b1, {name, ": mute high errors_before the TDM port locks"});
  endtask

  // the bench model must agree with the model author's files errors_before it predicts anything itself
  function automatic void model_agrees(input string name, input int f, input logic [3:0][23:0] words);
    checks++;
    if (words !== case_words(f)) begin
      fail($sformatf("%s frame %0d: bench model gives %06h %06h %06h %06h, case file %06h %06h %06h %06h", name, f,
                     words[0], words[1], words[2], words[3], case_expect[4 * f], case_expect[4 * f + 1],
                     case_expect[4 * f + 2], case_expect[4 * f + 3]));
    end
  endfunction

  // with 'sample', only the coefficients that the setup wrote and every ninth one are read
  task automatic case_final_readback(input string name, input bit from_files, input bit sample);
    logic [31:0] want;
    int mismatches;
    int errors_before;
    bit written[288];
    for (int i = 0; i < 288; i++) begin
      written[i] = 1'b0;
    end
    for (int op = 0; op < case_ops; op++) begin
      if (case_setup[3 * op] == 32'h1 && case_setup[3 * op + 1][13:12] == 2'd1 && case_setup[3 * op + 1][8:0] < 288) begin
        written[case_setup[3 * op + 1][8:0]] = 1'b1;
      end
    end
    errors_before = errors;
    for (int i = 0; i < 288; i++) begin
      if (sample && !written[i] && i % 9 != 0) begin
        continue;
      end
      want = from_files ? case_coef[i] : model.coef[i];
      mem_expect(1, i, want, $sformatf("%s coefficient W(%0d,%0d)", name, i / 72, i % 72));
    end
    for (int i = 0; i < 512; i++) begin
      want = from_files ? case_state[i] : model.lattice[i];
      mem_expect(2, i, want, $sformatf("%s lattice word %0d (w %0d, k %0d)", name, i, i / 72, i % 72));
    end
    mismatches = errors - errors_before;
    if (mismatches == 0) begin
      note($sformatf("%s: %s coefficients and 512 lattice words read back and matched", name, sample ? "sampled" : "288"));
    end
  endtask

  function automatic void model_state_agrees(input string name);
    int bad;
    bad = 0;
    for (int i = 0; i < 288; i++) begin
      if (model.coef[i] !== case_coef[i]) begin
        bad++;
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (model.lattice[i] !== case_state[i]) begin
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s: bench model state differs from the case files in %0d words", name, bad));
  endfunction
