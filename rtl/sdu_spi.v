//==============================================================
// sdu_spi.v  SPI mode 0 slave and request crossing
//==============================================================
module sdu_spi (
  // pins, spi_sclk after the test clock mux
  input         spi_sclk,
  input         spi_cs_n,
  input         spi_mosi,
  output        spi_miso,
  input         rst_n,
  input         test_mode,

  // register side, clk domain
  input         clk,
  input         clk_rst_n,
  input         scan_en,
  output        req,
  output        req_we,
  output [15:0] req_addr,
  output [31:0] req_wdata,
  input         ack,
  input  [31:0] ack_rdata
);

  localparam [7:0] CMD_WRITE       = 8'h02;
  localparam [7:0] CMD_READ        = 8'h03;
  localparam [7:0] CMD_BURST_WRITE = 8'h0A;
  localparam [7:0] CMD_BURST_READ  = 8'h0B;

  //============================================================
  // Frame logic, spi_sclk domain
  //============================================================
  // Held in reset while rst_n is low or spi_cs_n is high. The release
  // is not synchronized because spi_sclk is idle between frames, so
  // the first clock of every frame is taken.
  //
  // After rst_n rises the frame logic stays in reset until spi_cs_n has
  // been seen high in clk, so a frame that the reset cut short is ignored
  // to its end. frame_enable changes only while spi_cs_n is high.

  wire cs_high;
  reg  frame_enable;

  sdu_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(0)) u_cs_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always @(posedge clk or negedge clk_rst_n)
    if (!clk_rst_n)
      frame_enable <= 1'b0;
    else if (cs_high)
      frame_enable <= 1'b1;

  wire frame_rst_n = rst_n & ((~spi_cs_n & frame_enable) | test_mode);

  reg  [4:0]  header_count;
  reg  [5:0]  body_count;
  reg         cmd_write;
  reg         cmd_read;
  reg         cmd_burst;
  reg         word_done;
  reg         later_word;
  reg  [31:0] shift_q;
  reg  [15:0] word_address;
  reg         miso_q;

  wire        header_done   = (header_count == 5'd24);
  wire        address_edge  = (header_count == 5'd23);
  wire [7:0]  command       = {shift_q[6:0], spi_mosi};
  wire [15:0] frame_address = {shift_q[14:0], spi_mosi};

  // Request points. Later words of a burst read are requested on their
  // first turnaround clock, so no word is read that the frame does not
  // clock out. Such a read has seven clocks instead of eight.
  wire write_edge   = header_done & cmd_write & ~word_done & (body_count == 6'd31);
  wire first_read   = address_edge & cmd_read;
  wire next_read    = header_done & cmd_read & cmd_burst & later_word & (body_count == 6'd0);
  wire load_edge    = header_done & cmd_read & ~word_done & (body_count == 6'd7);
  wire data_end     = header_done & cmd_read & (body_count == 6'd39);
  wire request_edge = write_edge | first_read | next_read;

  wire [31:0] read_word;

  always @(posedge spi_sclk or negedge frame_rst_n)
    if (!frame_rst_n) begin
      header_count <= 5'd0;
      body_count   <= 6'd0;
      cmd_write    <= 1'b0;
      cmd_read     <= 1'b0;
      cmd_burst    <= 1'b0;
      word_done    <= 1'b0;
      later_word   <= 1'b0;
      shift_q      <= 32'd0;
      word_address <= 16'd0;
      miso_q       <= 1'b0;
    end else begin
      // header: command and address
      if (!header_done)
        header_count <= header_count + 5'd1;

      if (header_count == 5'd7) begin
        cmd_write <= (command == CMD_WRITE) | (command == CMD_BURST_WRITE);
        cmd_read  <= (command == CMD_READ)  | (command == CMD_BURST_READ);
        cmd_burst <= (command == CMD_BURST_WRITE) | (command == CMD_BURST_READ);
      end

      // body: 32 clocks a write word, 40 clocks a read word
      if (header_done) begin
        if ((cmd_read && body_count == 6'd39) || (!cmd_read && body_count == 6'd31))
          body_count <= 6'd0;
        else
          body_count <= body_count + 6'd1;
      end

      if ((write_edge || data_end) && !cmd_burst)
        word_done <= 1'b1;

      if (data_end)
        later_word <= 1'b1;

      // word address
      if (address_edge)
        word_address <= cmd_read ? frame_address + 16'd1 : frame_address;
      else if (request_edge)
        word_address <= word_address + 16'd1;

      // shift register, input in the header and in writes, output in reads
      if (load_edge)
        shift_q <= {read_word[30:0], 1'b0};
      else
        shift_q <= {shift_q[30:0], spi_mosi & ~(header_done & cmd_read)};

      // spi_miso, launched on the rising edge
      if (load_edge)
        miso_q <= read_word[31];
      else if (data_end || word_done || body_count < 6'd8 || !header_done || !cmd_read)
        miso_q <= 1'b0;
      else
        miso_q <= shift_q[31];
    end

  assign spi_miso = miso_q;

  //============================================================
  // Request hold registers, spi_sclk domain
  //============================================================
  // Not reset by spi_cs_n, because the clk side may still sample them
  // after the frame ends. They change only at a request point, so they
  // are stable once the toggle has passed the synchronizer.

  reg         request_toggle;
  reg         hold_we;
  reg  [15:0] hold_addr;
  reg  [31:0] hold_wdata;
  wire        hold_clk;

  always @(posedge spi_sclk or negedge rst_n)
    if (!rst_n)
      request_toggle <= 1'b0;
    else if (request_edge)
      request_toggle <= ~request_toggle;

  sdu_clock_gate u_hold_clock_gate (
    .clk         (spi_sclk),
    .enable      (request_edge),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_we    <= write_edge;
    hold_addr  <= first_read ? frame_address : word_address;
    hold_wdata <= {shift_q[30:0], spi_mosi};
  end

  //============================================================
  // Request capture, clk domain
  //============================================================

  wire request_sync;
  reg  request_seen;
  reg  req_q;

  sdu_sync #(.WIDTH(1), .STAGES(2), .RESET_VALUE(0)) u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  wire request_new = request_sync ^ request_seen;

  always @(posedge clk or negedge clk_rst_n)
    if (!clk_rst_n) begin
      request_seen <= 1'b0;
      req_q        <= 1'b0;
    end else begin
      request_seen <= request_sync;
      req_q        <= request_new;
    end

  wire        capture_clk;
  reg         req_we_q;
  reg  [15:0] req_addr_q;
  reg  [31:0] req_wdata_q;

  sdu_clock_gate u_capture_clock_gate (
    .clk         (clk),
    .enable      (request_new),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always @(posedge capture_clk) begin
    req_we_q    <= hold_we;
    req_addr_q  <= hold_addr;
    req_wdata_q <= hold_wdata;
  end

  assign req       = req_q;
  assign req_we    = req_we_q;
  assign req_addr  = req_addr_q;
  assign req_wdata = req_wdata_q;

  //============================================================
  // Read data, clk domain
  //============================================================
  // Captured within the turnaround and loaded by the spi_sclk side at
  // the end of it without a synchronizer. The crossing relies on the
  // turnaround length, which the constraints hold as a maximum delay.

  wire        read_clk;
  reg  [31:0] read_word_q;

  sdu_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (ack & ~req_we_q),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always @(posedge read_clk)
    read_word_q <= ack_rdata;

  assign read_word = read_word_q;

endmodule
