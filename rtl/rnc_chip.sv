module rnc_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       tdm_bclk,
  input  wire       tdm_fsync,
  input  wire       tdm_din_ref,
  input  wire       tdm_din_err,
  output wire       tdm_dout,
  input  wire       spi_sck,
  input  wire       spi_csn,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  output wire       mute,
  output wire       fault,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [7:0] scan_in,
  output wire [7:0] scan_out,
  output wire       bist_done,
  output wire       bist_fail
);

  wire       core_clk;
  wire       core_rst_n;
  wire       core_tdm_bclk;
  wire       core_tdm_fsync;
  wire       core_tdm_din_ref;
  wire       core_tdm_din_err;
  wire       core_tdm_dout;
  wire       core_spi_sck;
  wire       core_spi_csn;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_irq;
  wire       core_mute;
  wire       core_fault;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [7:0] core_scan_in;
  wire [7:0] core_scan_out;
  wire       core_bist_done;
  wire       core_bist_fail;

  // south side, leads 1 to 16
  (* keep *) sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );
  (* keep *) sg13g2_IOPadIn u_pad_tdm_bclk (
    .pad (tdm_bclk),
    .p2c (core_tdm_bclk)
  );
  (* keep *) sg13g2_IOPadIn u_pad_tdm_fsync (
    .pad (tdm_fsync),
    .p2c (core_tdm_fsync)
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();
  (* keep *) sg13g2_IOPadIn u_pad_tdm_din_ref (
    .pad (tdm_din_ref),
    .p2c (core_tdm_din_ref)
  );
  (* keep *) sg13g2_IOPadIn u_pad_tdm_din_err (
    .pad (tdm_din_err),
    .p2c (core_tdm_din_err)
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_tdm_dout (
    .pad (tdm_dout),
    .c2p (core_tdm_dout)
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_9 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_10 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_11 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_12 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_13 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_14 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_nc_15 (
    .pad    (),
    .padres ()
  );
  (* keep *) sg13g2_IOPadAnalog u_pad_nc_16 (
    .pad    (),
    .padres ()
  );

  // east side, leads 17 to 32
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_19 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_20 ();
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (core_scan_in[0])
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (core_scan_in[1])
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (core_scan_in[2])
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (core_scan_in[3])
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (core_scan_in[4])
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (core_scan_in[5])
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_6 (
    .pad (scan_in[6]),
    .p2c (core_scan_in[6])
  );
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_7 (
    .pad (scan_in[7]),
    .p2c (core_scan_in[7])
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_29 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_30 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_bist_done (
    .pad (bist_done),
    .c2p (core_bist_done)
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_bist_fail (
    .pad (bist_fail),
    .c2p (core_bist_fail)
  );

  // north side, leads 33 to 48
  (* keep *) sg13g2_IOPadAnalog u_pad_nc_33 (
    .pad    (),
    .padres ()
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_34 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_35 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_nc_36 (
    .pad    (),
    .padres ()
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_37 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_38 ();
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (core_scan_out[0])
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (core_scan_out[1])
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (core_scan_out[2])
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (core_scan_out[3])
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_4 (
    .pad (scan_out[4]),
    .c2p (core_scan_out[4])
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_5 (
    .pad (scan_out[5]),
    .c2p (core_scan_out[5])
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_6 (
    .pad (scan_out[6]),
    .c2p (core_scan_out[6])
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_scan_out_7 (
    .pad (scan_out[7]),
    .c2p (core_scan_out[7])
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_47 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_48 ();

  // west side, leads 49 to 64
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_49 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_50 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_nc_51 (
    .pad    (),
    .padres ()
  );
  (* keep *) sg13g2_IOPadAnalog u_pad_nc_52 (
    .pad    (),
    .padres ()
  );
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_53 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_54 ();
  (* keep *) sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (core_spi_sck)
  );
  (* keep *) sg13g2_IOPadIn u_pad_spi_csn (
    .pad (spi_csn),
    .p2c (core_spi_csn)
  );
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_irq (
    .pad (irq),
    .c2p (core_irq)
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_mute (
    .pad (mute),
    .c2p (core_mute)
  );
  (* keep *) sg13g2_IOPadOut16mA u_pad_fault (
    .pad (fault),
    .c2p (core_fault)
  );
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_63 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_64 ();

  rnc_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .tdm_bclk    (core_tdm_bclk),
    .tdm_fsync   (core_tdm_fsync),
    .tdm_din_ref (core_tdm_din_ref),
    .tdm_din_err (core_tdm_din_err),
    .tdm_dout    (core_tdm_dout),
    .spi_sck     (core_spi_sck),
    .spi_csn     (core_spi_csn),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .irq         (core_irq),
    .mute        (core_mute),
    .fault       (core_fault),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .scan_in     (core_scan_in),
    .scan_out    (core_scan_out),
    .bist_done   (core_bist_done),
    .bist_fail   (core_bist_fail)
  );

endmodule
