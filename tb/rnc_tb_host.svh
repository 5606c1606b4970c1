  // SPI host, mode 0: MOSI changes on the falling edge, MISO is sampled just before the rising edge
  real    spi_half = 50.0;
  real    spi_gap = 100.0;
  real    spi_lead = 0.0;
  int     spi_transactions = 0;

  // one process drives the bus, so that each call site stays small
  int          spi_request = 0;
  int          spi_served = 0;
  int          spi_request_bits = 0;
  logic [63:0] spi_request_tx = '0;
  logic [63:0] spi_request_rx = '0;

  initial begin : spi_host
    logic [63:0] rx;
    forever begin
      wait (spi_request != spi_served);
      rx = '0;
      spi_csn = 1'b0;
      for (int i = 0; i < spi_request_bits; i++) begin
        spi_mosi = spi_request_tx[spi_request_bits - 1 - i];
        #((i == 0 && spi_lead > 0.0) ? spi_lead : spi_half);
        rx = {rx[62:0], spi_miso};
        spi_sck = 1'b1;
        #(spi_half);
        spi_sck = 1'b0;
      end
      #(spi_half);
      spi_csn = 1'b1;
      spi_mosi = 1'b0;
      spi_transactions++;
      #(spi_gap);
      spi_request_rx = rx;
      spi_served = spi_request;
    end
  end

  task automatic spi_shift(input int bits, input logic [63:0] tx, output logic [63:0] rx);
    spi_request_bits = bits;
    spi_request_tx = tx;
    spi_request++;
    wait (spi_served == spi_request);
    rx = spi_request_rx;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] rx;
    spi_shift(40, {24'h0, 1'b0, address, data}, rx);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] rx;
    logic [39:0] filler;
    filler = {junk(), 8'(junk())};
    spi_shift(48, {16'h0, 1'b1, address, filler}, rx);
    data = rx[31:0];
  endtask

  task automatic reg_expect(input logic [6:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    spi_read(address, data);
    check_word(what, data, want);
  endtask

  function automatic logic [31:0] maddr_word(input int space, input int index);
    logic [31:0] word;
    word = '0;
    word[13:12] = 2'(space);
    word[8:0] = 9'(index);
    return word;
  endfunction

  task automatic mem_write(input int space, input int index, input logic [31:0] data);
    spi_write(REG_MADDR, maddr_word(space, index));
    spi_write(REG_MWDATA, data);
    spi_write(REG_MCTRL, 32'h3);
  endtask

  task automatic wait_mem_idle(input string what);
    logic [31:0] mctrl;
    int polls;
    polls = 0;
    spi_read(REG_MCTRL, mctrl);
    while (mctrl[0] && polls < 400) begin
      spi_read(REG_MCTRL, mctrl);
      polls++;
    end
    check(!mctrl[0], $sformatf("%s: MCTRL.busy still set after %0d polls", what, polls));
  endtask

  task automatic mem_read(input int space, input int index, output logic [31:0] data);
    spi_write(REG_MADDR, maddr_word(space, index));
    spi_write(REG_MCTRL, 32'h1);
    wait_mem_idle($sformatf("read of space %0d index %0d", space, index));
    spi_read(REG_MRDATA, data);
  endtask

  // bulk readback: MRDATA is read at once and only polled for busy on a mismatch
  task automatic mem_expect(input int space, input int index, input logic [31:0] want, input string what);
    logic [31:0] data;
    spi_write(REG_MADDR, maddr_word(space, index));
    spi_write(REG_MCTRL, 32'h1);
    spi_read(REG_MRDATA, data);
    if (data !== want) begin
      wait_mem_idle(what);
      spi_read(REG_MRDATA, data);
    end
    check_word(what, data, want);
  endtask

  task automatic status_read(output logic [31:0] status);
    spi_read(REG_STATUS, status);
  endtask

  // sticky bits in 'bits' must be set, those in 'clear_bits' clear
  task automatic status_expect(input logic [31:0] set_bits, input logic [31:0] clear_bits, input string what);
    logic [31:0] status;
    spi_read(REG_STATUS, status);
    checks++;
    if ((status & set_bits) != set_bits || (status & clear_bits) != 0) begin
      fail($sformatf("%s: STATUS 0x%08h, want set 0x%08h and clear 0x%08h", what, status, set_bits, clear_bits));
    end
  endtask

  task automatic wait_clear_done(input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    spi_read(REG_STATUS, status);
    while (status[ST_CLR] && polls < 20) begin
      spi_read(REG_STATUS, status);
      polls++;
    end
    check(!status[ST_CLR], $sformatf("%s: STATUS.CLR still set", what));
  endtask

  // every speaker s repeats reference s: W(s, 12 s) = 1.0 and all other coefficients zero
  task automatic load_echo();
    for (int s = 0; s < 4; s++) begin
      mem_write(1, 72 * s + 12 * s, 32'h10000000);
      wait_mem_idle("echo coefficient");
    end
  endtask
