//==============================================================
// sdu_chip.v  Chip top with the 70-pad ring
//==============================================================
// The kit's pad models declare pad as inout, so Verilator reports the
// chip inputs as assigned and the supply pins, left to the flow, as missing.
/* verilator lint_off ASSIGNIN */
/* verilator lint_off PINMISSING */
/* verilator lint_off UNUSEDSIGNAL */
module sdu_chip (
  input         clk,
  input         rst_n,
  input         det_clk,
  input         det_frame,
  input  [15:0] det_data,
  output        sort_clk,
  output        sort_valid,
  output [15:0] sort_data,
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  input         scan_en,
  input         test_mode,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  output        stat_run,
  output        stat_overrun,
  output        stat_bist_done,
  output        stat_bist_fail
);

  // core side of the pads
  wire        core_clk;
  wire        core_rst_n;
  wire        core_det_clk;
  wire        core_det_frame;
  wire [15:0] core_det_data;
  wire        core_sort_clk;
  wire        core_sort_valid;
  wire [15:0] core_sort_data;
  wire        core_spi_sclk;
  wire        core_spi_cs_n;
  wire        core_spi_mosi;
  wire        core_spi_miso;
  wire        core_scan_en;
  wire        core_test_mode;
  wire [3:0]  core_scan_in;
  wire [3:0]  core_scan_out;
  wire        core_stat_run;
  wire        core_stat_overrun;
  wire        core_stat_bist_done;
  wire        core_stat_bist_fail;

  //============================================================
  // Core
  //============================================================

  sdu_core u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .det_clk        (core_det_clk),
    .det_frame      (core_det_frame),
    .det_data       (core_det_data),
    .sort_clk       (core_sort_clk),
    .sort_valid     (core_sort_valid),
    .sort_data      (core_sort_data),
    .spi_sclk       (core_spi_sclk),
    .spi_cs_n       (core_spi_cs_n),
    .spi_mosi       (core_spi_mosi),
    .spi_miso       (core_spi_miso),
    .scan_en        (core_scan_en),
    .test_mode      (core_test_mode),
    .scan_in        (core_scan_in),
    .scan_out       (core_scan_out),
    .stat_run       (core_stat_run),
    .stat_overrun   (core_stat_overrun),
    .stat_bist_done (core_stat_bist_done),
    .stat_bist_fail (core_stat_bist_fail)
  );

  // The supply pins of every pad are left open here and joined to the
  // pad ring by the flow.

  //============================================================
  // West pads, detector bus
  //============================================================

  sg13g2_IOPadIn u_pad_det_clk (
    .pad (det_clk),
    .p2c (core_det_clk)
  );

  sg13g2_IOPadIn u_pad_det_frame (
    .pad (det_frame),
    .p2c (core_det_frame)
  );

  sg13g2_IOPadIn u_pad_det_data_0 (
    .pad (det_data[0]),
    .p2c (core_det_data[0])
  );

  sg13g2_IOPadIn u_pad_det_data_1 (
    .pad (det_data[1]),
    .p2c (core_det_data[1])
  );

  sg13g2_IOPadIn u_pad_det_data_2 (
    .pad (det_data[2]),
    .p2c (core_det_data[2])
  );

  sg13g2_IOPadIn u_pad_det_data_3 (
    .pad (det_data[3]),
    .p2c (core_det_data[3])
  );

  sg13g2_IOPadIn u_pad_det_data_4 (
    .pad (det_data[4]),
    .p2c (core_det_data[4])
  );

  sg13g2_IOPadIn u_pad_det_data_5 (
    .pad (det_data[5]),
    .p2c (core_det_data[5])
  );

  sg13g2_IOPadIn u_pad_det_data_6 (
    .pad (det_data[6]),
    .p2c (core_det_data[6])
  );

  sg13g2_IOPadIn u_pad_det_data_7 (
    .pad (det_data[7]),
    .p2c (core_det_data[7])
  );

  sg13g2_IOPadIn u_pad_det_data_8 (
    .pad (det_data[8]),
    .p2c (core_det_data[8])
  );

  sg13g2_IOPadIn u_pad_det_data_9 (
    .pad (det_data[9]),
    .p2c (core_det_data[9])
  );

  sg13g2_IOPadIn u_pad_det_data_10 (
    .pad (det_data[10]),
    .p2c (core_det_data[10])
  );

  sg13g2_IOPadIn u_pad_det_data_11 (
    .pad (det_data[11]),
    .p2c (core_det_data[11])
  );

  sg13g2_IOPadIn u_pad_det_data_12 (
    .pad (det_data[12]),
    .p2c (core_det_data[12])
  );

  sg13g2_IOPadIn u_pad_det_data_13 (
    .pad (det_data[13]),
    .p2c (core_det_data[13])
  );

  sg13g2_IOPadIn u_pad_det_data_14 (
    .pad (det_data[14]),
    .p2c (core_det_data[14])
  );

  sg13g2_IOPadIn u_pad_det_data_15 (
    .pad (det_data[15]),
    .p2c (core_det_data[15])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west0 ();

  //============================================================
  // East pads, sort-decision bus
  //============================================================
  // Sort clock and data use the 30 mA driver for the 10 pF board load,
  // the clock on the same pad type so that both see the same delay.

  sg13g2_IOPadOut30mA u_pad_sort_clk (
    .pad (sort_clk),
    .c2p (core_sort_clk)
  );

  sg13g2_IOPadOut30mA u_pad_sort_valid (
    .pad (sort_valid),
    .c2p (core_sort_valid)
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_0 (
    .pad (sort_data[0]),
    .c2p (core_sort_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_1 (
    .pad (sort_data[1]),
    .c2p (core_sort_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_2 (
    .pad (sort_data[2]),
    .c2p (core_sort_data[2])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_3 (
    .pad (sort_data[3]),
    .c2p (core_sort_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_4 (
    .pad (sort_data[4]),
    .c2p (core_sort_data[4])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_5 (
    .pad (sort_data[5]),
    .c2p (core_sort_data[5])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_6 (
    .pad (sort_data[6]),
    .c2p (core_sort_data[6])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_7 (
    .pad (sort_data[7]),
    .c2p (core_sort_data[7])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_8 (
    .pad (sort_data[8]),
    .c2p (core_sort_data[8])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_9 (
    .pad (sort_data[9]),
    .c2p (core_sort_data[9])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_10 (
    .pad (sort_data[10]),
    .c2p (core_sort_data[10])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_11 (
    .pad (sort_data[11]),
    .c2p (core_sort_data[11])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_12 (
    .pad (sort_data[12]),
    .c2p (core_sort_data[12])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_13 (
    .pad (sort_data[13]),
    .c2p (core_sort_data[13])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_14 (
    .pad (sort_data[14]),
    .c2p (core_sort_data[14])
  );

  sg13g2_IOPadOut30mA u_pad_sort_data_15 (
    .pad (sort_data[15]),
    .c2p (core_sort_data[15])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east0 ();

  //============================================================
  // South pads, clock, reset, SPI and scan
  //============================================================
  // The 4 mA driver suffices for spi_miso, scan_out and the status
  // outputs, whose windows are 40 ns or longer, and keeps the switching
  // current on the two I/O supply pairs low.

  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (core_scan_in[0])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (core_scan_in[1])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (core_scan_in[2])
  );

  (* keep *)
  sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (core_scan_in[3])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (core_scan_out[0])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (core_scan_out[1])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (core_scan_out[2])
  );

  sg13g2_IOPadOut30mA u_pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (core_scan_out[3])
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south0 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  //============================================================
  // North pads, status
  //============================================================

  sg13g2_IOPadOut30mA u_pad_stat_run (
    .pad (stat_run),
    .c2p (core_stat_run)
  );

  sg13g2_IOPadOut30mA u_pad_stat_overrun (
    .pad (stat_overrun),
    .c2p (core_stat_overrun)
  );

  sg13g2_IOPadOut30mA u_pad_stat_bist_done (
    .pad (stat_bist_done),
    .c2p (core_stat_bist_done)
  );

  sg13g2_IOPadOut30mA u_pad_stat_bist_fail (
    .pad (stat_bist_fail),
    .c2p (core_stat_bist_fail)
  );

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north0 ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north1 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north0 ();

  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north1 ();

  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();

  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

endmodule
