//==============================================================
// sdu_chip_tb.sv  Self-checking top-level testbench
//==============================================================
`timescale 1ns/1ps

module sdu_chip_tb;

  //============================================================
  // Constants
  //============================================================
  localparam int  MAX_FRAMES   = 1024;
  localparam int  MAX_SETUP    = 4096;
  localparam int  MAX_EVENTS   = 64;
  localparam int  MAX_ERRORS   = 40;
  localparam int  SPI_BITS     = 16384;
  localparam real DRIVE_NS     = 2.5;
  localparam real SCLK_HALF_NS = 40.0;
  localparam real CS_HIGH_NS   = 80.0;
  localparam real WRITE_EDGE_NS = 4440.0;
  localparam real LATENCY_MAX  = 750.0;

  // Setup and hold of the rst_n rise to the rising edges of clk and det_clk
  localparam real RELEASE_SETUP_NS = 3.0;
  localparam real RELEASE_HOLD_NS  = 4.0;

  // Deadline band in model terms: at or below LATE_EVAL the event must be
  // evaluated, at or above LATE_ABORT it must be aborted (pair rule 391/386)
  localparam real LATE_EVAL    = 57.0;
  localparam real LATE_ABORT   = 62.0;

  // Expected outcome of a frame
  localparam int EXP_MODEL  = 0;
  localparam int EXP_EVAL   = 1;
  localparam int EXP_ABORT  = 2;
  localparam int EXP_NONE   = 3;

  // Frame groups
  localparam int TAG_NONE      = 0;
  localparam int TAG_SATURATED = 1;
  localparam int TAG_RATED     = 2;

  // Register map
  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_CTRL         = 16'h0001;
  localparam logic [15:0] A_STATUS       = 16'h0002;
  localparam logic [15:0] A_CLEAR        = 16'h0003;
  localparam logic [15:0] A_EVENTS       = 16'h0004;
  localparam logic [15:0] A_ABORTS       = 16'h0005;
  localparam logic [15:0] A_DROPS        = 16'h0006;
  localparam logic [15:0] A_FRAME_ERRORS = 16'h0007;
  localparam logic [15:0] A_BIST_CTRL    = 16'h0008;
  localparam logic [15:0] A_BIST_RESULT  = 16'h0009;
  localparam logic [15:0] A_SORT_REGION  = 16'h000A;
  localparam logic [15:0] A_HIST_CFG     = 16'h0010;
  localparam logic [15:0] A_HIST_CLEAR   = 16'h0018;
  localparam logic [15:0] A_GATE_HDR     = 16'h0040;
  localparam logic [15:0] A_MATRIX       = 16'h1000;
  localparam logic [15:0] A_GATEMEM      = 16'h2000;
  localparam logic [15:0] A_HIST         = 16'h3000;

  localparam logic [31:0] CHIP_ID   = 32'h5D0C_0006;
  localparam logic [31:0] CTRL_RUN  = 32'h1;
  localparam logic [31:0] CTRL_CORE = 32'h2;
  localparam logic [31:0] CTRL_DET  = 32'h4;

  //============================================================
  // Pins and design
  //============================================================
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        det_clk   = 1'b0;
  logic        det_frame = 1'b0;
  logic [15:0] det_data  = 16'h0000;
  logic        spi_sclk  = 1'b0;
  logic        spi_cs_n  = 1'b1;
  logic        spi_mosi  = 1'b0;
  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in   = 4'h0;

  wire         sort_clk;
  wire         sort_valid;
  wire  [15:0] sort_data;
  wire         spi_miso;
  wire  [3:0]  scan_out;
  wire         stat_run;
  wire         stat_overrun;
  wire         stat_bist_done;
  wire         stat_bist_fail;

  sdu_chip dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .det_clk        (det_clk),
    .det_frame      (det_frame),
    .det_data       (det_data),
    .sort_clk       (sort_clk),
    .sort_valid     (sort_valid),
    .sort_data      (sort_data),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .stat_run       (stat_run),
    .stat_overrun   (stat_overrun),
    .stat_bist_done (stat_bist_done),
    .stat_bist_fail (stat_bist_fail)
  );

  //============================================================
  // Run settings and reporting
  //============================================================
  string test_name     = "";
  real   period_ns     = 8.333;
  real   clk_scale     = 1.0;
  real   det_period_ns = 20.0;
  real   det_phase_ns  = 3.71;
  real   det_hold_ns   = 0.0;
  real   watchdog_ns   = 8.0e6;
  int    errors        = 0;
  int    window_misses = 0;
  bit    finished      = 1'b0;

  // $finish ends the run only at the end of the time step, so later calls are ignored
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (window_misses > 5) begin
      errors = errors + 1;
      $display("BENCH FAIL: %0d sort bus changes outside the sort_clk window in all", window_misses);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic fail(input string msg);
    if (finished)
      return;
    errors = errors + 1;
    $display("ERROR at %0.1f ns [%s]: %s", $realtime, test_name, msg);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic note(input string msg);
    if (!finished)
      $display("NOTE  at %0.1f ns [%s]: %s", $realtime, test_name, msg);
  endtask

  //============================================================
  // Core cycle time base
  //============================================================
  longint clk_count   = 0;
  real    clk_rise_ns = 0.0;

  always @(posedge clk) begin
    clk_count   = clk_count + 1;
    clk_rise_ns = $realtime;
  end

  function automatic real now_cycles();
    return real'(clk_count) + ($realtime - clk_rise_ns) / (period_ns * clk_scale);
  endfunction

  function automatic real max2(input real a, input real b);
    return (a > b) ? a : b;
  endfunction

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until_cycle(input real c);
    while (now_cycles() < c)
      @(posedge clk);
  endtask

  task automatic wait_until_ns(input real t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  //============================================================
  // Clocks
  //============================================================
  task automatic core_clock();
    forever begin
      #(period_ns * clk_scale / 2.0);
      clk = ~clk;
    end
  endtask

  // det_clk stops low for det_hold_ns when the driver asks for it, and
  // while det_paused is set
  bit   det_paused = 1'b0;
  event det_resume;

  task automatic detector_clock();
    #(det_phase_ns);
    forever begin
      det_clk = 1'b1;
      #(det_period_ns / 2.0);
      det_clk = 1'b0;
      #(det_period_ns / 2.0);
      if (det_hold_ns > 0.0) begin
        #(det_hold_ns);
        det_hold_ns = 0.0;
      end
      if (det_paused)
        @(det_resume);
    end
  endtask

  //============================================================
  // Test case data
  //============================================================
  logic [31:0] meta_mem   [0:2];
  logic [47:0] setup_mem  [0:MAX_SETUP-1];
  logic [31:0] events_mem [0:MAX_EVENTS*64-1];
  logic [79:0] expect_mem [0:MAX_EVENTS-1];
  logic [15:0] params_mem [0:MAX_EVENTS*40-1];
  int          n_setup    = 0;
  int          n_events   = 0;
  bit          hist_used  [0:7];

  task automatic load_case(input string name);
    string dir;
    int    fd;
    dir = {"tests/cases/", name, "/"};
    foreach (meta_mem[i])
      meta_mem[i] = 32'hFFFF_FFFF;
    fd = $fopen({dir, "meta.hex"}, "r");
    if (fd == 0) begin
      fail({"cannot open ", dir, "meta.hex"});
      finish_run();
    end
    $fclose(fd);
    $readmemh({dir, "meta.hex"}, meta_mem);
    n_setup  = int'(meta_mem[0]);
    n_events = int'(meta_mem[1]);
    if (n_setup < 1 || n_setup > MAX_SETUP || n_events < 1 || n_events > MAX_EVENTS || meta_mem[2] != 32'd6) begin
      fail($sformatf("case %s: bad meta.hex (%0d setup writes, %0d events, %0d lanes)",
                     name, n_setup, n_events, meta_mem[2]));
      finish_run();
    end
    setup_mem[n_setup-1]        = '1;
    events_mem[n_events*64-1]   = '1;
    expect_mem[n_events-1]      = '1;
    $readmemh({dir, "setup.hex"},  setup_mem,  0, n_setup - 1);
    $readmemh({dir, "events.hex"}, events_mem, 0, n_events * 64 - 1);
    $readmemh({dir, "expect.hex"}, expect_mem, 0, n_events - 1);
    if (setup_mem[n_setup-1] == '1 || expect_mem[n_events-1] == '1) begin
      fail($sformatf("case %s: setup.hex or expect.hex is shorter than meta.hex says", name));
      finish_run();
    end
    for (int h = 0; h < 8; h++) begin
      hist_used[h] = 1'b0;
      for (int e = 0; e < n_events; e++)
        if (expect_mem[e][9*h+8])
          hist_used[h] = 1'b1;
    end
    note($sformatf("case %s: %0d setup writes, %0d events", name, n_setup, n_events));
  endtask

  function automatic logic [31:0] reg_mask(input logic [15:0] a);
    if (a == A_CTRL)                             return 32'h0000_0007;
    if (a == A_BIST_CTRL)                        return 32'h0000_01F0;
    if (a == A_SORT_REGION)                      return 32'h3F3F_3F3F;
    if (a >= A_HIST_CFG && a < A_HIST_CLEAR)     return 32'h0001_3F3F;
    if (a >= A_GATE_HDR && a < 16'h0080)         return 32'h877F_3F3F;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] setup_value(input logic [15:0] a, input logic [31:0] dflt);
    logic [31:0] v;
    v = dflt;
    for (int i = 0; i < n_setup; i++)
      if (setup_mem[i][47:32] == a)
        v = setup_mem[i][31:0];
    return v;
  endfunction

  //============================================================
  // Frame records
  //============================================================
  int     fr_event     [0:MAX_FRAMES-1];
  int     fr_words     [0:MAX_FRAMES-1];
  int     fr_exp       [0:MAX_FRAMES-1];
  int     fr_tag       [0:MAX_FRAMES-1];
  real    fr_start_ns  [0:MAX_FRAMES-1];
  real    fr_rel_cyc   [0:MAX_FRAMES-1];
  int     fr_stop_word [0:MAX_FRAMES-1];
  real    fr_stop_ns   [0:MAX_FRAMES-1];
  real    fr_first_ns  [0:MAX_FRAMES-1];
  real    fr_first_cyc [0:MAX_FRAMES-1];
  real    fr_last_ns   [0:MAX_FRAMES-1];
  real    fr_last_cyc  [0:MAX_FRAMES-1];
  bit     fr_sent      [0:MAX_FRAMES-1];
  bit     fr_matched   [0:MAX_FRAMES-1];
  bit     fr_aborted   [0:MAX_FRAMES-1];
  longint fr_word_clk  [0:MAX_FRAMES-1];
  real    fr_word_cyc  [0:MAX_FRAMES-1];
  int     nframes      = 0;
  int     match_ptr    = 0;

  int     det_queue [$];
  int     det_cur      = -1;
  int     det_word     = 0;
  logic [31:0] lfsr    = 32'h2545_F491;

  // start_ns is the earliest first beat; rel_cyc >= 0 places the first beat
  // at least rel_cyc core cycles after the previous frame's first beat
  task automatic offer(input int ev, input real start_ns, input real rel_cyc, input int words,
                       input int expect_kind, input int tag, output int f);
    f = nframes;
    if (f >= MAX_FRAMES) begin
      fail("frame table full");
      finish_run();
    end
    nframes = nframes + 1;
    fr_event[f]     = ev;
    fr_words[f]     = words;
    fr_exp[f]       = expect_kind;
    fr_tag[f]       = tag;
    fr_start_ns[f]  = start_ns;
    fr_rel_cyc[f]   = rel_cyc;
    fr_stop_word[f] = -1;
    fr_stop_ns[f]   = 0.0;
    fr_first_ns[f]  = 0.0;
    fr_first_cyc[f] = 0.0;
    fr_last_ns[f]   = 0.0;
    fr_last_cyc[f]  = 0.0;
    fr_sent[f]      = 1'b0;
    fr_matched[f]   = 1'b0;
    fr_aborted[f]   = 1'b0;
    fr_word_clk[f]  = 0;
    fr_word_cyc[f]  = 0.0;
    det_queue.push_back(f);
    ->det_kick;
  endtask

  task automatic offer_at(input int ev, input real start_ns, input int expect_kind, input int tag);
    int f;
    offer(ev, start_ns, -1.0, 64, expect_kind, tag, f);
  endtask

  task automatic offer_after(input int ev, input real rel_cyc, input int expect_kind, input int tag);
    int f;
    offer(ev, 0.0, rel_cyc, 64, expect_kind, tag, f);
  endtask

  function automatic logic [15:0] idle_bits();
    lfsr = lfsr ^ (lfsr << 13);
    lfsr = lfsr ^ (lfsr >> 17);
    lfsr = lfsr ^ (lfsr << 5);
    return lfsr[15:0];
  endfunction

  function automatic logic [31:0] frame_word(input int f, input int w);
    logic [31:0] v;
    if (fr_event[f] >= 0 && w < 64)
      v = events_mem[fr_event[f] * 64 + w];
    else
      v = {8'hC3, w[7:0], f[7:0], 8'h5A} ^ {lfsr[15:0], 16'h0};
    return v;
  endfunction

  function automatic real frame_due_ns(input int f);
    if (fr_rel_cyc[f] < 0.0)
      return fr_start_ns[f];
    return fr_first_ns[f-1] + fr_rel_cyc[f] * period_ns * clk_scale;
  endfunction

  //============================================================
  // Detector bus driver
  //============================================================
  // Each half word is launched DRIVE_NS after the det_clk edge before the
  // edge that samples it: the high half and det_frame after a falling edge,
  // the low half after a rising edge. With no frame due the driver sleeps,
  // so that it adds no time steps to long SPI sequences.
  event det_kick;

  task automatic det_driver();
    logic [31:0] w;
    real         due;
    forever begin
      while (det_cur < 0 && det_queue.size() == 0)
        @(det_kick);
      if (det_cur < 0) begin
        due = frame_due_ns(det_queue[0]);
        if (due > $realtime + 3.0 * det_period_ns)
          #(due - $realtime - 2.0 * det_period_ns);
      end

      // Falling edge: low half of the current word sampled
      @(negedge det_clk);
      if (det_cur >= 0) begin
        if (det_word == ((fr_words[det_cur] < 64) ? fr_words[det_cur] : 64) - 1) begin
          fr_last_ns[det_cur]  = $realtime;
          fr_last_cyc[det_cur] = now_cycles();
          fr_sent[det_cur]     = 1'b1;
        end
        det_word = det_word + 1;
        if (det_word == fr_stop_word[det_cur])
          det_hold_ns = fr_stop_ns[det_cur];
      end
      #(DRIVE_NS);
      if (det_cur >= 0 && det_word >= fr_words[det_cur])
        det_cur = -1;
      else if (det_cur < 0 && det_queue.size() > 0) begin
        if ($realtime - DRIVE_NS + det_period_ns / 2.0 >= frame_due_ns(det_queue[0]) - 0.001) begin
          det_cur  = det_queue.pop_front();
          det_word = 0;
        end
      end
      if (det_cur < 0) begin
        det_frame = 1'b0;
        det_data  = idle_bits();
        continue;
      end
      w         = frame_word(det_cur, det_word);
      det_frame = 1'b1;
      det_data  = w[31:16];

      // Rising edge: high half sampled
      @(posedge det_clk);
      if (det_word == 0) begin
        fr_first_ns[det_cur]  = $realtime;
        fr_first_cyc[det_cur] = now_cycles();
      end
      #(DRIVE_NS);
      w        = frame_word(det_cur, det_word);
      det_data = w[15:0];
    end
  endtask

  function automatic bit det_idle();
    return det_queue.size() == 0 && det_cur < 0;
  endfunction

  task automatic wait_det_idle();
    while (!det_idle())
      @(posedge clk);
  endtask

  //============================================================
  // Lane schedule model
  //============================================================
  // Times are core cycles. model_free is the earliest cycle at which the
  // lanes can take the next event, kept as a range because an aborted event
  // costs between none and one pass of lane time.
  real model_free_lo = -1.0e12;
  real model_free_hi = -1.0e12;

  task automatic model_reset();
    model_free_lo = -1.0e12;
    model_free_hi = -1.0e12;
  endtask

  //============================================================
  // Sort bus monitor
  //============================================================
  bit          sort_check_on   = 1'b0;
  bit          sort_timing_on  = 1'b0;
  bit          sort_quiet_on   = 1'b0;
  bit          quiet_reported  = 1'b0;
  logic [15:0] last_word       = 16'h0000;
  int          exp_seq         = 0;
  longint      last_sort_clk   = -1;
  real         sort_change_ns  = -1.0e9;
  real         sort_change_cyc = -1.0e9;
  real         sort_rise_ns    = -1.0e9;
  int          words_seen      = 0;
  int          aborts_seen     = 0;
  int          run_words       = 0;
  int          run_aborts      = 0;
  real         max_latency     = 0.0;
  int          prev_frame      = -1;
  longint      sat_max         = 0;
  longint      sat_min         = 1000000;
  int          sat_count       = 0;
  real         last_word_cyc   = 0.0;
  real         last_leave_cyc  = 0.0;

  // Log of evaluated sort words for the histogram checks: the cycle at
  // which each word appeared at the pins and the histograms enabled then
  real         wl_cyc   [0:MAX_FRAMES-1];
  int          wl_ev    [0:MAX_FRAMES-1];
  logic [7:0]  wl_hmask [0:MAX_FRAMES-1];
  int          n_wl         = 0;
  logic [7:0]  hist_enabled = 8'hFF;

  // Output window of the sort bus. The sort outputs are timed with a
  // multicycle path that holds only if sort_data and sort_valid change while
  // sort_clk is high, clear of both of its edges by 2 ns. Outside resets
  // every change is judged.
  task automatic window_miss(input string msg);
    window_misses = window_misses + 1;
    if (finished || window_misses > 5)
      return;
    errors = errors + 1;
    $display("BENCH FAIL at %0.3f ns [%s]: %s", $realtime, test_name, msg);
  endtask

  always @(sort_data or sort_valid) begin
    if (sort_timing_on) begin
      if (sort_clk !== 1'b1)
        window_miss($sformatf("sort bus changed while sort_clk is %b", sort_clk));
      else if ($realtime - sort_rise_ns < 2.0)
        window_miss($sformatf("sort bus changed %0.3f ns after the rising sort_clk edge", $realtime - sort_rise_ns));
    end
    sort_change_ns  = $realtime;
    sort_change_cyc = now_cycles();
  end

  always @(negedge sort_clk) begin
    if (sort_timing_on && sort_change_ns >= sort_rise_ns && $realtime - sort_change_ns < 2.0)
      window_miss($sformatf("sort bus changed %0.3f ns before the falling sort_clk edge", $realtime - sort_change_ns));
  end

  always @(posedge sort_clk) begin
    if (sort_timing_on && sort_change_ns == $realtime)
      window_miss("sort bus changed at the rising sort_clk edge");
    sort_rise_ns = $realtime;
    if (sort_check_on)
      sort_edge();
  end

  always @(clk) begin
    if (sort_quiet_on && !quiet_reported && (sort_clk !== 1'b0 || sort_valid !== 1'b0)) begin
      quiet_reported = 1'b1;
      fail($sformatf("sort_clk=%b sort_valid=%b while the core is in reset", sort_clk, sort_valid));
    end
  end

  task automatic sort_edge();
    if (last_sort_clk >= 0 && clk_count - last_sort_clk != 2)
      fail($sformatf("sort_clk rising edges %0d core cycles apart", clk_count - last_sort_clk));
    last_sort_clk = clk_count;
    if (sort_valid === 1'b1)
      take_word(sort_data);
    else if (sort_valid !== 1'b0)
      fail("sort_valid is unknown");
    else if (sort_data !== last_word)
      fail($sformatf("sort_data is %h while idle, last word was %h", sort_data, last_word));
  endtask

  task automatic take_word(input logic [15:0] word);
    int         f;
    bit         aborted;
    logic [3:0] region;
    logic [3:0] want;
    real        latency;
    real        last;
    real        late_lo;
    real        late_hi;
    bit         must_eval;
    bit         must_abort;
    longint     interval;

    aborted = word[15];
    region  = word[14:11];
    if (int'(word[10:0]) != exp_seq)
      fail($sformatf("sort word %h: sequence %0d, expected %0d", word, word[10:0], exp_seq));
    exp_seq        = (int'(word[10:0]) + 1) % 2048;
    last_word      = word;
    last_word_cyc  = now_cycles();
    last_leave_cyc = sort_change_cyc;
    words_seen     = words_seen + 1;
    run_words      = run_words + 1;
    if (aborted) begin
      aborts_seen = aborts_seen + 1;
      run_aborts  = run_aborts + 1;
    end

    while (match_ptr < nframes && fr_exp[match_ptr] == EXP_NONE)
      match_ptr = match_ptr + 1;
    if (match_ptr >= nframes || !fr_sent[match_ptr]) begin
      fail($sformatf("sort word %h arrived with no event waiting for one", word));
      return;
    end
    f         = match_ptr;
    match_ptr = match_ptr + 1;
    fr_matched[f]  = 1'b1;
    fr_aborted[f]  = aborted;
    fr_word_clk[f] = clk_count;
    fr_word_cyc[f] = now_cycles();

    // Latency from the last falling det_clk edge of the frame
    latency = fr_word_cyc[f] - fr_last_cyc[f];
    if (latency > LATENCY_MAX)
      fail($sformatf("frame %0d: sort latency %0.1f core cycles", f, latency));
    if (latency > max_latency)
      max_latency = latency;

    // Deadline judgement
    last    = fr_last_cyc[f];
    late_lo = max2(model_free_lo + 64.0 - last, 0.0);
    late_hi = max2(model_free_hi + 64.0 - last, 0.0);
    must_eval  = 1'b0;
    must_abort = 1'b0;
    case (fr_exp[f])
      EXP_EVAL:  must_eval  = 1'b1;
      EXP_ABORT: must_abort = 1'b1;
      EXP_MODEL: begin
        must_eval  = (late_hi <= LATE_EVAL);
        must_abort = (late_lo >= LATE_ABORT);
      end
      default: ;
    endcase
    if (must_eval && aborted)
      fail($sformatf("frame %0d (event %0d): aborted, expected evaluated (lateness %0.1f..%0.1f)",
                     f, fr_event[f], late_lo, late_hi));
    if (must_abort && !aborted)
      fail($sformatf("frame %0d (event %0d): evaluated, expected aborted (lateness %0.1f..%0.1f)",
                     f, fr_event[f], late_lo, late_hi));
    if (fr_tag[f] == TAG_RATED && aborted)
      fail($sformatf("frame %0d: aborted at the rated event interval", f));

    // Fields
    if (aborted) begin
      if (region != 4'h0)
        fail($sformatf("frame %0d: aborted sort word %h carries region bits", f, word));
    end else if (fr_event[f] < 0)
      fail($sformatf("frame %0d: malformed frame evaluated", f));
    else begin
      want = expect_mem[fr_event[f]][75:72];
      if (region != want)
        fail($sformatf("frame %0d (event %0d): region bits %b, expected %b", f, fr_event[f], region, want));
      if (n_wl < MAX_FRAMES) begin
        wl_cyc[n_wl]   = sort_change_cyc;
        wl_ev[n_wl]    = fr_event[f];
        wl_hmask[n_wl] = hist_enabled;
        n_wl           = n_wl + 1;
      end
    end

    // Saturated interval between consecutive evaluated events
    if (!aborted && fr_tag[f] == TAG_SATURATED && prev_frame == f - 1 && prev_frame >= 0 &&
        !fr_aborted[prev_frame] && fr_tag[prev_frame] == TAG_SATURATED && late_lo >= 4.0) begin
      interval  = fr_word_clk[f] - fr_word_clk[prev_frame];
      sat_count = sat_count + 1;
      if (interval > sat_max) sat_max = interval;
      if (interval < sat_min) sat_min = interval;
    end
    prev_frame = f;

    // Lane schedule after this event
    if (!aborted) begin
      model_free_lo = max2(model_free_lo + 64.0, last) + 384.0;
      model_free_hi = max2(model_free_hi + 64.0, last) + 384.0;
    end else begin
      if (fr_words[f] < 64)
        last = last + real'(64 - fr_words[f]) * det_period_ns / period_ns;
      model_free_hi = max2(model_free_hi + 64.0, last + 10.0);
    end
  endtask

  // Frames that can no longer produce a sort word
  task automatic discard_pending();
    for (int f = match_ptr; f < nframes; f++)
      if (!fr_matched[f])
        fr_exp[f] = EXP_NONE;
  endtask

  task automatic wait_words();
    real deadline;
    bit  done;
    wait_det_idle();
    deadline = now_cycles() + 1600.0;
    forever begin
      done = 1'b1;
      for (int f = match_ptr; f < nframes; f++)
        if (fr_exp[f] != EXP_NONE && !fr_matched[f])
          done = 1'b0;
      if (done)
        break;
      if (now_cycles() > deadline) begin
        for (int f = match_ptr; f < nframes; f++)
          if (fr_exp[f] != EXP_NONE && !fr_matched[f]) begin
            fail($sformatf("frame %0d (event %0d, last beat %0.1f ns): no sort word", f, fr_event[f], fr_last_ns[f]));
            fr_exp[f] = EXP_NONE;
          end
        break;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_run_words(input int n);
    real deadline;
    deadline = now_cycles() + 20000.0;
    while (run_words < n) begin
      if (now_cycles() > deadline) begin
        fail($sformatf("timed out waiting for sort word %0d", n));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // A short frame and a frame dropped during its padding, so that both
  // FRAME_ERRORS and DROPS count
  task automatic receiver_errors(input int ev);
    int f;
    offer(ev, $realtime + 50.0, -1.0, 10, EXP_ABORT, TAG_NONE, f);
    offer_after(ev, 13.0 * det_period_ns / period_ns, EXP_NONE, TAG_NONE);
    wait_words();
  endtask

  task automatic check_all_matched();
    for (int f = 0; f < nframes; f++)
      if (fr_exp[f] != EXP_NONE && !fr_matched[f])
        fail($sformatf("frame %0d (event %0d): no sort word by the end of the run", f, fr_event[f]));
  endtask

  //============================================================
  // SPI host
  //============================================================
  bit          spi_tx [0:SPI_BITS-1];
  bit          spi_rx [0:SPI_BITS-1];
  real         spi_cs_rise_ns = -1.0e9;
  real         rst_rise_ns    = -1.0e9;
  real         spi_addr_cyc   = 0.0;
  real         spi_last_cyc   = 0.0;
  real         spi_last_ns    = 0.0;
  real         spi_end_cyc    = 0.0;
  int          spi_nbits      = 0;
  logic [31:0] spi_buf [0:511];

  // A frame starts once spi_cs_n has been high for CS_HIGH_NS, counted
  // from the later of its rise and the rise of rst_n
  function automatic real spi_free_ns();
    return max2(spi_cs_rise_ns, rst_rise_ns) + CS_HIGH_NS;
  endfunction

  task automatic spi_begin();
    wait_until_ns(spi_free_ns());
    if (rst_n && spi_miso !== 1'b0)
      fail("spi_miso is not 0 between frames");
    spi_cs_n    = 1'b0;
    spi_nbits   = 0;
  endtask

  // mosi is set on the falling edge, miso is read just before the rising edge
  task automatic spi_bit(input bit mo, output bit mi);
    spi_mosi = mo;
    #(SCLK_HALF_NS);
    mi        = spi_miso;
    spi_sclk  = 1'b1;
    spi_nbits = spi_nbits + 1;
    if (spi_nbits == 24)
      spi_addr_cyc = now_cycles();
    spi_last_cyc = now_cycles();
    spi_last_ns  = $realtime;
    #(SCLK_HALF_NS);
    spi_sclk = 1'b0;
  endtask

  task automatic spi_end();
    spi_cs_n       = 1'b1;
    spi_mosi       = 1'b0;
    spi_cs_rise_ns = $realtime;
    spi_end_cyc    = now_cycles();
  endtask

  task automatic spi_xfer(input int nbits);
    bit mi;
    spi_begin();
    for (int i = 0; i < nbits; i++) begin
      spi_bit(spi_tx[i], mi);
      spi_rx[i] = mi;
    end
    spi_end();
  endtask

  task automatic tx_put(input int pos, input logic [31:0] v, input int width);
    for (int b = 0; b < width; b++)
      spi_tx[pos+b] = v[width-1-b];
  endtask

  task automatic tx_zero(input int pos, input int n);
    for (int b = 0; b < n; b++)
      spi_tx[pos+b] = 1'b0;
  endtask

  function automatic logic [31:0] rx_get(input int pos);
    logic [31:0] v;
    for (int b = 0; b < 32; b++)
      v[31-b] = spi_rx[pos+b];
    return v;
  endfunction

  task automatic rx_check_zero(input int from, input int to, input string what);
    for (int b = from; b < to; b++)
      if (spi_rx[b] !== 1'b0) begin
        fail($sformatf("%s: spi_miso is 1 at clock %0d, outside the data phase", what, b + 1));
        break;
      end
  endtask

  task automatic spi_write(input logic [15:0] addr, input logic [31:0] data);
    tx_put(0, 32'h02, 8);
    tx_put(8, {16'h0, addr}, 16);
    tx_put(24, data, 32);
    spi_xfer(56);
    rx_check_zero(0, 56, $sformatf("write %h", addr));
  endtask

  task automatic spi_read(input logic [15:0] addr, output logic [31:0] data);
    tx_put(0, 32'h03, 8);
    tx_put(8, {16'h0, addr}, 16);
    tx_zero(24, 40);
    spi_xfer(64);
    rx_check_zero(0, 32, $sformatf("read %h", addr));
    data = rx_get(32);
  endtask

  task automatic spi_burst_read(input logic [15:0] addr, input int n);
    tx_put(0, 32'h0B, 8);
    tx_put(8, {16'h0, addr}, 16);
    tx_zero(24, 40 * n);
    spi_xfer(24 + 40 * n);
    rx_check_zero(0, 24, $sformatf("burst read %h", addr));
    for (int k = 0; k < n; k++) begin
      rx_check_zero(24 + 40 * k, 32 + 40 * k, $sformatf("burst read %h", addr));
      spi_buf[k] = rx_get(32 + 40 * k);
    end
  endtask

  task automatic spi_burst_write(input logic [15:0] addr, input int n);
    tx_put(0, 32'h0A, 8);
    tx_put(8, {16'h0, addr}, 16);
    for (int k = 0; k < n; k++)
      tx_put(24 + 32 * k, spi_buf[k], 32);
    spi_xfer(24 + 32 * n);
    rx_check_zero(0, 24 + 32 * n, $sformatf("burst write %h", addr));
  endtask

  task automatic check_reg(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] v;
    spi_read(addr, v);
    if ((v & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, v, want, mask));
  endtask

  // STATUS, with the status pins compared when they held still over the frame
  task automatic read_status(output logic [31:0] s);
    logic [3:0] pins_before;
    logic [3:0] pins_after;
    pins_before = {stat_bist_fail, stat_bist_done, stat_overrun, stat_run};
    spi_read(A_STATUS, s);
    pins_after  = {stat_bist_fail, stat_bist_done, stat_overrun, stat_run};
    if (pins_before == pins_after && s[3:0] !== pins_after)
      fail($sformatf("STATUS[3:0] = %b, status pins = %b", s[3:0], pins_after));
  endtask

  task automatic check_status(input logic [31:0] want, input logic [31:0] mask);
    logic [31:0] s;
    read_status(s);
    if ((s & mask) !== (want & mask))
      fail($sformatf("STATUS reads %h, expected %h (mask %h)", s, want, mask));
  endtask

  //============================================================
  // Set-up, run control and histograms
  //============================================================
  real hclr_before [0:7];
  real hclr_after  [0:7];
  bit  hist_known  [0:7];

  task automatic hist_forget();
    for (int h = 0; h < 8; h++)
      hist_known[h] = 1'b0;
  endtask

  // Consecutive addresses go out as one burst; on a full load every
  // register and the tail of each memory burst are read back
  task automatic apply_setup(input bit regs_only);
    int          i;
    int          j;
    int          k0;
    logic [15:0] addr;
    logic [31:0] want;
    logic [31:0] mask;
    i = 0;
    while (i < n_setup) begin
      addr = setup_mem[i][47:32];
      j    = i;
      while (j + 1 < n_setup && setup_mem[j+1][47:32] == setup_mem[j][47:32] + 16'd1)
        j = j + 1;
      if (!regs_only || addr < A_MATRIX) begin
        if (j == i)
          spi_write(addr, setup_mem[i][31:0]);
        else begin
          for (int k = i; k <= j; k++)
            spi_buf[k-i] = setup_mem[k][31:0];
          spi_burst_write(addr, j - i + 1);
        end
        k0 = (addr < A_MATRIX || j - 3 <= i) ? i : j - 3;
        if (!regs_only)
          spi_burst_read(setup_mem[k0][47:32], j - k0 + 1);
        for (int k = k0; k <= j && !regs_only; k++) begin
          want = setup_mem[k][31:0];
          mask = reg_mask(setup_mem[k][47:32]);
          if ((spi_buf[k-k0] & mask) !== (want & mask))
            fail($sformatf("set-up word %h reads back %h, written %h", setup_mem[k][47:32], spi_buf[k-k0], want));
        end
      end
      i = j + 1;
    end
  endtask

  // A clear removes the increments of words that left before the frame's
  // last clock and keeps those of words that left more than 16 cycles after it
  task automatic clear_histograms(input logic [7:0] mask);
    spi_write(A_HIST_CLEAR, {24'h0, mask});
    for (int h = 0; h < 8; h++)
      if (mask[h]) begin
        hclr_before[h] = spi_last_cyc;
        hclr_after[h]  = spi_last_cyc + 16.0;
        hist_known[h]  = 1'b1;
      end
  endtask

  task automatic clear_used_histograms();
    logic [7:0] mask;
    for (int h = 0; h < 8; h++)
      mask[h] = hist_used[h];
    if (mask != 8'h0)
      clear_histograms(mask);
  endtask

  task automatic start_run();
    real deadline;
    spi_write(A_CTRL, CTRL_RUN);
    deadline = spi_last_cyc + 150.0;
    while (stat_run !== 1'b1) begin
      if (now_cycles() > deadline) begin
        fail("stat_run did not rise after RUN was set");
        break;
      end
      @(posedge clk);
    end
    #(100.0);
  endtask

  real stat_run_fall_cyc = -1.0;

  always @(negedge stat_run)
    stat_run_fall_cyc = now_cycles();

  task automatic stop_run();
    real deadline;
    spi_write(A_CTRL, 32'h0);
    wait_words();
    deadline = now_cycles() + 400.0;
    while (stat_run !== 1'b0) begin
      if (now_cycles() > deadline) begin
        fail("stat_run did not fall after RUN was cleared and the events were finished");
        break;
      end
      @(posedge clk);
    end
    if (run_words > 0 && stat_run_fall_cyc < last_word_cyc)
      fail("stat_run fell before the last sort word");
  endtask

  // Count bounds of a bin from the log: a clear removes words before
  // hclr_before and keeps words after hclr_after; a read includes words
  // that left before t_addr and may include words up to t_end
  task automatic hist_bounds(input int h, input int bin, input real t_addr, input real t_end,
                             output int lo, output int hi);
    logic [8:0] field;
    real        t;
    lo = 0;
    hi = 0;
    for (int i = 0; i < n_wl; i++) begin
      field = expect_mem[wl_ev[i]][9*h +: 9];
      if (field[8] && wl_hmask[i][h] && int'(field[7:0]) == bin) begin
        t = wl_cyc[i];
        if (t > hclr_after[h] && t < t_addr)
          lo = lo + 1;
        if (t >= hclr_before[h] && t <= t_end)
          hi = hi + 1;
      end
    end
  endtask

  task automatic check_hist_bin(input int h, input int bin);
    logic [31:0] v;
    int          lo;
    int          hi;
    spi_read(A_HIST + 16'(256 * h + bin), v);
    hist_bounds(h, bin, spi_addr_cyc, spi_end_cyc, lo, hi);
    if (v < lo || v > hi)
      fail($sformatf("histogram %0d bin %0d reads %0d, expected %0d..%0d", h, bin, v, lo, hi));
  endtask

  task automatic check_hist_range(input int h, input int bin, input int n);
    int lo;
    int hi;
    spi_burst_read(A_HIST + 16'(256 * h + bin), n);
    for (int i = 0; i < n; i++) begin
      hist_bounds(h, bin + i, spi_addr_cyc, spi_end_cyc, lo, hi);
      if (spi_buf[i] < lo || spi_buf[i] > hi)
        fail($sformatf("histogram %0d bin %0d reads %0d, expected %0d..%0d", h, bin + i, spi_buf[i], lo, hi));
    end
  endtask

  // Every bin with an expected count and three samples, as bursts over short gaps
  task automatic check_histograms();
    bit want [0:255];
    int lo;
    int hi;
    int b;
    int e;
    for (int h = 0; h < 8; h++) begin
      if (!hist_known[h])
        continue;
      for (int i = 0; i < 256; i++)
        want[i] = 1'b0;
      want[0]   = 1'b1;
      want[128] = 1'b1;
      want[255] = 1'b1;
      for (int i = 0; i < 256; i++) begin
        hist_bounds(h, i, now_cycles(), now_cycles(), lo, hi);
        if (hi > 0)
          want[i] = 1'b1;
      end
      b = 0;
      while (b < 256) begin
        if (!want[b]) begin
          b = b + 1;
          continue;
        end
        e = b;
        while (e + 1 < 256 && (want[e+1] || (e + 2 < 256 && want[e+2])))
          e = e + 1;
        check_hist_range(h, b, e - b + 1);
        b = e + 1;
      end
    end
  endtask

  task automatic check_counters();
    check_reg(A_EVENTS, words_seen, 32'hFFFF_FFFF);
    check_reg(A_ABORTS, aborts_seen, 32'hFFFF_FFFF);
  endtask

  task automatic check_registers_kept();
    check_reg(A_HIST_CFG + 16'd7, 32'h0001_0203, 32'h0001_3F3F);
    check_reg(A_BIST_CTRL, 32'h0000_0150, 32'h0000_01F1);
    for (int i = 0; i < n_setup; i++)
      if (setup_mem[i][47:32] < A_MATRIX)
        check_reg(setup_mem[i][47:32], setup_mem[i][31:0], reg_mask(setup_mem[i][47:32]));
  endtask

  //============================================================
  // Resets
  //============================================================
  // Bench bookkeeping for a reset of the core side
  task automatic core_cleared();
    discard_pending();
    model_reset();
    hist_forget();
    exp_seq       = 0;
    last_word     = 16'h0000;
    last_sort_clk = -1;
    prev_frame    = -1;
    words_seen    = 0;
    aborts_seen   = 0;
  endtask

  always @(posedge rst_n)
    rst_rise_ns = $realtime;

  task automatic assert_rst_n();
    rst_n          = 1'b0;
    sort_check_on  = 1'b0;
    sort_timing_on = 1'b0;
    core_cleared();
    #(1.0);
    quiet_reported = 1'b0;
    sort_quiet_on  = 1'b1;
  endtask

  task automatic release_rst_n();
    sort_quiet_on  = 1'b0;
    rst_n          = 1'b1;
    last_sort_clk  = -1;
    sort_check_on  = 1'b1;
    fork
      begin
        wait_cycles(8);
        sort_timing_on = 1'b1;
      end
    join_none
  endtask

  task automatic pulse_rst_n(input real length_ns);
    assert_rst_n();
    #(length_ns - 1.0);
    release_rst_n();
  endtask

  // Edges after a timed release
  real    det_rise_ns    = -1.0e9;
  longint sort_first_clk = -1;
  bit     sort_first_low = 1'b0;

  always @(posedge det_clk)
    det_rise_ns = $realtime;

  always @(posedge sort_clk)
    if (sort_first_clk < 0) begin
      sort_first_clk = clk_count;
      sort_first_low = (clk === 1'b0);
    end

  // rst_n is held for its minimum length and released midway between two
  // rising clk edges, at a point that also keeps the setup and hold to
  // det_clk. edge0_clk is clk_count just before clk edge 0, and
  // det_edge0_ns the time of det_clk edge 0.
  task automatic pulse_rst_n_timed(output longint edge0_clk, output real det_edge0_ns);
    real clk_ns;
    real release_ns;
    real det_before_ns;
    assert_rst_n();
    #(100.0);
    forever begin
      @(posedge clk);
      clk_ns        = period_ns * clk_scale;
      release_ns    = $realtime + 0.5 * (clk_ns + RELEASE_HOLD_NS - RELEASE_SETUP_NS);
      det_before_ns = det_rise_ns;
      while (det_before_ns + det_period_ns <= release_ns)
        det_before_ns = det_before_ns + det_period_ns;
      if (release_ns - det_before_ns >= RELEASE_HOLD_NS + 0.5 &&
          det_before_ns + det_period_ns - release_ns >= RELEASE_SETUP_NS + 0.5)
        break;
    end
    #(release_ns - $realtime);
    edge0_clk      = clk_count;
    det_edge0_ns   = det_before_ns + det_period_ns;
    sort_first_clk = -1;
    release_rst_n();
  endtask

  // sort_clk first rises on the falling clk edge after edge 1
  task automatic check_sort_clk_start(input longint edge0_clk);
    wait_cycles(6);
    if (sort_first_clk < 0)
      fail("sort_clk did not rise within six clk cycles of the release of rst_n");
    else if (sort_first_clk - edge0_clk != 2 || !sort_first_low)
      fail($sformatf("sort_clk first rose %s clk edge %0d of the rst_n release, expected on the falling edge after edge 1",
                     sort_first_low ? "on the falling edge after" : "near rising", sort_first_clk - edge0_clk - 1));
  endtask

  // CORE_RST through CTRL: from the write's last clock the sort bus must go
  // quiet, and its reset is exempt from the output window check
  task automatic soft_reset_enter(input logic [31:0] ctrl);
    real x;
    if ((ctrl & CTRL_CORE) != 0)
      fork
        begin
          @(posedge spi_sclk iff spi_nbits >= 56);
          sort_timing_on = 1'b0;
        end
      join_none
    spi_write(A_CTRL, ctrl);
    x = spi_last_cyc;
    if ((ctrl & CTRL_CORE) != 0) begin
      wait_until_cycle(x + 30.0);
      core_cleared();
      quiet_reported = 1'b0;
      sort_quiet_on  = 1'b1;
    end
  endtask

  task automatic soft_reset_leave(input logic [31:0] ctrl);
    fork
      begin
        @(posedge spi_sclk iff spi_nbits >= 56);
        sort_quiet_on = 1'b0;
        last_sort_clk = -1;
      end
    join_none
    spi_write(A_CTRL, ctrl);
    last_sort_clk = -1;
    fork
      begin
        wait_cycles(40);
        sort_timing_on = 1'b1;
      end
    join_none
  endtask

  // First frame on the detector bus after a soft reset: one frame straddles
  // the release write and is ignored, the next has its first beat on the
  // first rising det_clk edge at least 1 us after the write's last clock
  task automatic release_with_frames(input logic [31:0] ctrl, input int ev_ignored, input int ev_first);
    real t_edge;
    real offset;
    int  f;
    t_edge = max2($realtime, spi_free_ns()) + WRITE_EDGE_NS;
    offer(ev_ignored, t_edge - 600.0, -1.0, 64, EXP_NONE, TAG_NONE, f);
    offer(ev_first, t_edge + 1000.0, -1.0, 64, EXP_MODEL, TAG_NONE, f);
    soft_reset_leave(ctrl);
    if (spi_last_ns - t_edge > 0.01 || t_edge - spi_last_ns > 0.01)
      fail($sformatf("bench: release write ended at %0.1f ns, planned %0.1f ns", spi_last_ns, t_edge));
    while (fr_first_ns[f] == 0.0)
      @(posedge det_clk);
    offset = fr_first_ns[f] - spi_last_ns;
    if (offset < 1000.0 || offset > 1000.0 + det_period_ns + 0.1)
      fail($sformatf("bench: first frame after the release began %0.1f ns after the write", offset));
  endtask

  //============================================================
  // Common start and end
  //============================================================
  task automatic power_on();
    rst_n = 1'b0;
    #(100.0);
    rst_n          = 1'b1;
    sort_check_on  = 1'b1;
    last_sort_clk  = -1;
    wait_cycles(8);
    sort_timing_on = 1'b1;
    check_reg(A_ID, CHIP_ID, 32'hFFFF_FFFF);
  endtask

  task automatic check_reset_values(input logic [31:0] sort_region);
    check_reg(A_ID,           CHIP_ID, 32'hFFFF_FFFF);
    check_reg(A_CTRL,         32'h0, 32'h7);
    check_status(32'h0, 32'h3F);
    check_reg(A_EVENTS,       32'h0, 32'hFFFF_FFFF);
    check_reg(A_ABORTS,       32'h0, 32'hFFFF_FFFF);
    check_reg(A_DROPS,        32'h0, 32'h0000_FFFF);
    check_reg(A_FRAME_ERRORS, 32'h0, 32'h0000_FFFF);
    check_reg(A_BIST_CTRL,    32'h0, 32'h1F1);
    check_reg(A_BIST_RESULT,  32'h0, 32'h0001_03FF);
    check_reg(A_SORT_REGION,  sort_region, 32'h3F3F_3F3F);
    spi_burst_read(A_HIST_CFG, 8);
    for (int h = 0; h < 8; h++)
      if ((spi_buf[h] & 32'h13F3F) != 0)
        fail($sformatf("HIST_CFG %0d is %h after reset", h, spi_buf[h]));
    for (int g = 0; g < 64; g += 30) begin
      spi_burst_read(A_GATE_HDR + 16'(g), 4);
      for (int k = 0; k < 4; k++)
        if ((spi_buf[k] & 32'h877F3F3F) != 0)
          fail($sformatf("GATE_HDR %0d is %h after reset", g + k, spi_buf[k]));
    end
    if (stat_run !== 1'b0 || stat_overrun !== 1'b0 || stat_bist_done !== 1'b0 || stat_bist_fail !== 1'b0)
      fail("status pins not 0 after reset");
    if (sort_valid !== 1'b0 || sort_data !== 16'h0)
      fail("sort bus not idle with sort_data 0 after reset");
  endtask

  task automatic check_unlisted();
    check_reg(16'h000B, 32'h0, 32'hFFFF_FFFF);
    check_reg(16'h0019, 32'h0, 32'hFFFF_FFFF);
    check_reg(16'h0080, 32'h0, 32'hFFFF_FFFF);
    check_reg(16'h1600, 32'h0, 32'hFFFF_FFFF);
    check_reg(16'h2400, 32'h0, 32'hFFFF_FFFF);
    check_reg(16'h3800, 32'h0, 32'hFFFF_FFFF);
    check_reg(16'hFFFF, 32'h0, 32'hFFFF_FFFF);
    spi_burst_read(16'h07FF, 3);
    for (int k = 0; k < 3; k++)
      if (spi_buf[k] !== 32'h0)
        fail($sformatf("unlisted word %h reads %h in a burst", 16'h07FF + 16'(k), spi_buf[k]));
    spi_write(16'h000B, 32'hFFFF_FFFF);
    check_reg(16'h000B, 32'h0, 32'hFFFF_FFFF);
  endtask

  //============================================================
  // Run: workload
  //============================================================
  task automatic run_workload();
    real t0;
    real stream_start;
    real stream_end;
    load_case("workload");

    // det_clk is held low during the bulk load, with no frame on the bus,
    // because its edges are a quarter of the simulation time steps there
    det_paused = 1'b1;
    apply_setup(1'b0);
    det_paused = 1'b0;
    ->det_resume;
    #(4.0 * det_period_ns);
    clear_used_histograms();
    start_run();

    // Offered faster than the rated interval
    t0 = $realtime + 200.0;
    stream_start = t0;
    for (int k = 0; k < 32; k++)
      offer_at(k, t0 + real'(k) * 440.0 * period_ns, EXP_MODEL, TAG_SATURATED);
    wait_words();

    // Exactly at the rated interval
    t0 = $realtime + 100.0;
    for (int k = 32; k < n_events; k++)
      offer_at(k, t0 + real'(k - 32) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    stream_end = $realtime;

    stop_run();
    check_counters();
    if (words_seen != n_events)
      fail($sformatf("%0d sort words for %0d events", words_seen, n_events));
    check_histograms();
    check_all_matched();

    if (sat_count < 8)
      fail($sformatf("only %0d saturated intervals measured", sat_count));
    note($sformatf("saturated intervals: %0d measured, %0d..%0d cycles; %0d aborts in the fast stretch",
                   sat_count, sat_min, sat_max, aborts_seen));
    $display("FIGURE event_cycles %0d", sat_max);
    $display("FIGURE sort_latency_cycles %0d", int'($ceil(max_latency)));
    $display("FIGURE workload_start_ns %0d", int'(stream_start));
    $display("FIGURE workload_end_ns %0d", int'(stream_end));
  endtask

  //============================================================
  // Run: spacing
  //============================================================
  task automatic run_spacing();
    real gaps [0:6];
    int  ev;
    gaps = '{0.0, 300.0, 383.0, 386.5, 388.5, 391.0, 448.0};
    load_case("parent");
    apply_setup(1'b0);
    clear_used_histograms();
    start_run();

    // Pairs with free lanes before each
    ev = 0;
    foreach (gaps[i]) begin
      offer_at(ev % n_events, $realtime + 50.0, EXP_MODEL, TAG_NONE);
      offer_after((ev + 1) % n_events, gaps[i], EXP_MODEL, TAG_NONE);
      wait_words();
      note($sformatf("pair %0.0f cycles: spacing %0.1f, second %s", gaps[i],
                     fr_first_cyc[nframes-1] - fr_first_cyc[nframes-2],
                     fr_aborted[nframes-1] ? "aborted" : "evaluated"));
      wait_cycles(100);
      ev = ev + 2;
    end

    // Five frames back to back
    offer_at(ev % n_events, $realtime + 50.0, EXP_MODEL, TAG_NONE);
    for (int k = 1; k < 5; k++)
      offer_after((ev + k) % n_events, 0.0, EXP_MODEL, TAG_NONE);
    wait_words();
    ev = ev + 5;

    // Back-to-back pair with the other frame order
    offer_at(ev % n_events, $realtime + 50.0, EXP_MODEL, TAG_NONE);
    offer_after((ev + 1) % n_events, 0.0, EXP_MODEL, TAG_NONE);
    wait_words();

    stop_run();
    check_counters();
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    check_histograms();
    check_all_matched();
    note($sformatf("%0d sort words, %0d aborted, largest latency %0.1f cycles", words_seen, aborts_seen, max_latency));
  endtask

  //============================================================
  // Run: parent
  //============================================================
  // Equality test of two parameters: gate 2k passes when Y <= X and its
  // child 2k + 1 when also Y >= X, so exactly when P(a) = P(b)
  task automatic equal_gates(input int k, input int a, input int b);
    logic [31:0] below [0:2];
    logic [31:0] above [0:2];
    below = '{32'h8300_8300, 32'h8300_7D00, 32'h7D00_7D00};
    above = '{32'h82FF_8300, 32'h7CFF_7D00, 32'h7D00_8300};
    for (int v = 0; v < 3; v++)
      spi_buf[v] = below[v];
    spi_burst_write(A_GATEMEM + 16'(8 * k), 3);
    for (int v = 0; v < 3; v++)
      spi_buf[v] = above[v];
    spi_burst_write(A_GATEMEM + 16'h200 + 16'(8 * k), 3);
    spi_buf[0] = 32'h8200_0000 | (b << 8) | a;
    spi_buf[1] = 32'h8240_0000 | ((2 * k) << 16) | (b << 8) | a;
    spi_burst_write(A_GATE_HDR + 16'(2 * k), 2);
  endtask

  task automatic run_parent();
    real         t0;
    logic [31:0] area;
    logic [15:0] coefficient [0:15];
    load_case("parent");
    apply_setup(1'b0);
    clear_used_histograms();
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < n_events; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    t0 = $realtime + 100.0;
    for (int k = 0; k < n_events; k++)
      offer_at(n_events - 1 - k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    stop_run();
    check_counters();
    check_histograms();
    check_all_matched();

    // Parents in other slots: gate 1 loses its parent and so always passes,
    // and gate 63 takes the odd gate 31, whose outcome alternates, as its
    // parent; then gate 63 takes the even gate 0
    spi_write(A_GATE_HDR + 16'd1, 32'h8400_0100);
    spi_write(A_GATE_HDR + 16'd63, 32'h835F_0100);
    for (int e = 0; e < n_events; e++) begin
      expect_mem[e][72] = 1'b1;
      expect_mem[e][74] = expect_mem[e][73];
    end
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < n_events; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    stop_run();
    spi_write(A_GATE_HDR + 16'd63, 32'h8340_0100);
    for (int e = 0; e < n_events; e++)
      expect_mem[e][74] = expect_mem[e][75];
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < n_events; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    stop_run();
    check_counters();
    check_all_matched();

    // Parents far back: gates 26 and 52 copy gate 0 and become the parents
    // of gates 31 and 63. Gate 28 copies gate 30, whose outcome is the
    // opposite one, and gates 54 to 60 are disabled, so a stored result
    // that a later gate overwrites shows.
    spi_burst_read(A_GATEMEM, 4);
    spi_burst_write(A_GATEMEM + 16'd104, 4);
    spi_burst_write(A_GATEMEM + 16'd208, 4);
    spi_burst_read(A_GATEMEM + 16'd120, 4);
    spi_burst_write(A_GATEMEM + 16'd112, 4);
    spi_write(A_GATE_HDR + 16'd26, setup_value(A_GATE_HDR, 32'h0));
    spi_write(A_GATE_HDR + 16'd52, setup_value(A_GATE_HDR, 32'h0));
    spi_write(A_GATE_HDR + 16'd28, setup_value(A_GATE_HDR + 16'd30, 32'h0));
    spi_write(A_GATE_HDR + 16'd31, (setup_value(A_GATE_HDR + 16'd31, 32'h0) & ~32'h003F_0000) | 32'h001A_0000);
    spi_write(A_GATE_HDR + 16'd63, 32'h8374_0100);
    for (int e = 0; e < n_events; e++)
      expect_mem[e][73] = expect_mem[e][75];
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < n_events; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    stop_run();
    check_counters();
    check_all_matched();

    // Lanes against each other: outputs 0 to 5 get the same coefficients and
    // cofactor, so equal parameters, which four equality gates compare. Only
    // detectors 0 to 15 carry an area, so only their words are written.
    for (int d = 0; d < 16; d++)
      coefficient[d] = 16'(int'($urandom_range(2046)) - 1023);
    for (int m = 0; m < 3; m++) begin
      for (int d = 0; d < 16; d++)
        spi_buf[d] = {coefficient[d], coefficient[d]};
      spi_burst_write(A_MATRIX + 16'(512 * m), 16);
      for (int p = 0; p < 7; p++)
        spi_buf[p] = 32'h6A5B_6A5B;
      spi_burst_write(A_MATRIX + 16'(512 * m + 448), 7);
    end
    equal_gates(0, 0, 2);
    equal_gates(1, 5, 4);
    equal_gates(2, 3, 2);
    equal_gates(3, 1, 4);
    spi_write(A_SORT_REGION, 32'h0705_0301);
    for (int e = 0; e < n_events; e++) begin
      for (int d = 0; d < 64; d++) begin
        area = (d < 16) ? {8'(idle_bits()), 8'(idle_bits()), idle_bits()} : {8'(idle_bits()), 24'h0};
        if (d < 16 && e % 4 == 1)
          area[23:12] = 12'h0;
        events_mem[64 * e + d] = area;
      end
      expect_mem[e] = {4'h0, 4'hF, 72'h0};
    end
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < n_events; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    stop_run();
    check_counters();
    check_all_matched();
  endtask

  //============================================================
  // Run: sweep
  //============================================================
  // Every reachable arcsinh table entry and the limit of x, over seven
  // events. Before each event the first 20 gates are loaded with triangles
  // that hold only the lattice point (P(2g), P(2g + 1)) of the model's
  // parameters, chained in fives, so each region bit is set exactly when
  // the ten parameters of its chain are right.
  task automatic load_points(input int e);
    logic [15:0] x;
    logic [15:0] y;
    for (int g = 0; g < 20; g++) begin
      x = params_mem[40 * e + 2 * g];
      y = params_mem[40 * e + 2 * g + 1];
      spi_buf[0] = {y - 16'd1, x - 16'd1};
      spi_buf[1] = {y + 16'd1, x};
      spi_buf[2] = {y, x + 16'd1};
      spi_burst_write(A_GATEMEM + 16'(512 * (g % 2) + 8 * (g / 2)), 3);
    end
  endtask

  task automatic run_sweep();
    logic [31:0] v;
    load_case("sweep");
    params_mem[n_events*40-1] = '1;
    $readmemh("tests/cases/sweep/params.hex", params_mem, 0, n_events * 40 - 1);
    if (params_mem[n_events*40-1] == '1) begin
      fail("case sweep: params.hex is shorter than meta.hex says");
      finish_run();
    end
    det_paused = 1'b1;
    apply_setup(1'b0);
    for (int e = 0; e < n_events; e++) begin
      det_paused = 1'b1;
      load_points(e);
      spi_read(A_GATEMEM + 16'h200 + 16'd73, v);
      if (v !== {params_mem[40 * e + 39] + 16'd1, params_mem[40 * e + 38]})
        fail($sformatf("gate 19 vertex 1 reads %h before event %0d", v, e));
      det_paused = 1'b0;
      ->det_resume;
      #(4.0 * det_period_ns);
      start_run();
      offer_at(e, $realtime + 50.0, EXP_EVAL, TAG_NONE);
      wait_words();
      stop_run();
    end
    check_counters();
    check_all_matched();
  endtask

  //============================================================
  // Run: bist
  //============================================================
  task automatic bist_once(input logic [31:0] ctrl, input logic [31:0] want_result);
    logic [31:0] s;
    real         x;
    bit          seen_busy;
    spi_write(A_BIST_CTRL, ctrl);
    x = spi_last_cyc;
    seen_busy = 1'b0;
    forever begin
      read_status(s);
      if (s[4])
        seen_busy = 1'b1;
      if (!s[4])
        break;
      if (spi_addr_cyc > x + 6100.0) begin
        fail($sformatf("BIST still busy %0.0f cycles after START", spi_addr_cyc - x));
        break;
      end
    end
    if (!seen_busy)
      fail("BIST_BUSY not seen after START");
    check_reg(A_BIST_RESULT, want_result, 32'h0001_03FF);
    check_status({26'h0, 2'b00, |want_result[9:0], 1'b1, 2'b00}, 32'h3C);
    if (stat_bist_done !== 1'b1 || stat_bist_fail !== |want_result[9:0])
      fail($sformatf("after BIST: stat_bist_done=%b stat_bist_fail=%b", stat_bist_done, stat_bist_fail));
    check_reg(A_BIST_CTRL, ctrl & 32'h1F0, 32'h1F1);
  endtask

  task automatic run_bist();
    real x;
    real done_cyc;
    real lone_cyc;
    real t0;
    logic [31:0] s;

    // First run timed on the pin
    spi_write(A_BIST_CTRL, 32'h1);
    x = spi_last_cyc;
    check_status(32'h10, 32'h3C);
    done_cyc = -1.0;
    while (done_cyc < 0.0) begin
      if (stat_bist_done === 1'b1)
        done_cyc = now_cycles();
      else if (now_cycles() > x + 6100.0) begin
        fail("stat_bist_done did not rise within 6,000 core cycles");
        break;
      end
      @(posedge clk);
    end
    if (done_cyc > 0.0)
      note($sformatf("BIST finished %0.0f core cycles after START", done_cyc - x));
    lone_cyc = done_cyc - x;
    check_reg(A_BIST_RESULT, 32'h0001_0000, 32'h0001_03FF);
    check_status(32'h04, 32'h3C);
    if (stat_bist_fail !== 1'b0)
      fail("stat_bist_fail set by a clean BIST");

    // A second START while BIST runs is ignored, so the run ends as a lone
    // one does; rst_n first clears BIST_DONE
    pulse_rst_n(100.0);
    wait_cycles(4);
    if (stat_bist_done !== 1'b0)
      fail("stat_bist_done not cleared by rst_n");
    spi_write(A_BIST_CTRL, 32'h1);
    x = spi_last_cyc;
    spi_write(A_BIST_CTRL, 32'h1);
    check_status(32'h10, 32'h1C);
    done_cyc = -1.0;
    while (done_cyc < 0.0) begin
      if (stat_bist_done === 1'b1)
        done_cyc = now_cycles();
      else if (now_cycles() > x + 6100.0 + 600.0) begin
        fail("stat_bist_done did not rise after two START writes");
        break;
      end
      @(posedge clk);
    end
    if (done_cyc > 0.0 && (done_cyc - x > lone_cyc + 4.0 || done_cyc - x < lone_cyc - 4.0))
      fail($sformatf("BIST with a second START while busy finished %0.0f cycles after the first START, a lone run takes %0.0f",
                     done_cyc - x, lone_cyc));
    check_reg(A_BIST_RESULT, 32'h0001_0000, 32'h0001_03FF);

    // A fault injected in each memory
    for (int m = 0; m < 10; m++)
      bist_once(32'h100 | (m << 4) | 32'h1, 32'h0001_0000 | (32'h1 << m));
    bist_once(32'h1, 32'h0001_0000);

    // START is ignored while RUN is 1
    spi_write(A_CTRL, CTRL_RUN);
    spi_write(A_BIST_CTRL, 32'h100 | (3 << 4) | 32'h1);
    read_status(s);
    if (s[4])
      fail("BIST started while RUN was 1");
    check_reg(A_BIST_RESULT, 32'h0001_0000, 32'h0001_03FF);
    spi_write(A_CTRL, 32'h0);
    wait_cycles(200);
    check_status(32'h04, 32'h3F);

    // Normal operation after BIST, with START written while sorting;
    // a BIST run would show as BIST_BUSY and would destroy the memories
    load_case("hist");
    apply_setup(1'b0);
    clear_used_histograms();
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < 6; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_until_ns(t0 + 2.0 * 448.0 * period_ns);
    spi_write(A_BIST_CTRL, 32'h1);
    read_status(s);
    if (s[4])
      fail("BIST started while RUN was 1");
    wait_words();

    // RUN cleared just after the last beat of a frame, then START while
    // RUNNING is still 1
    t0 = $realtime + 6000.0;
    offer_at(6, t0, EXP_MODEL, TAG_NONE);
    wait_until_ns(t0 + 65.0 * det_period_ns + 40.0 - WRITE_EDGE_NS);
    spi_write(A_CTRL, 32'h0);
    spi_write(A_BIST_CTRL, 32'h1);
    if (stat_run !== 1'b1)
      fail("bench: stat_run fell before the START write ended");
    read_status(s);
    if (s[4])
      fail("BIST started while RUNNING was 1 with RUN 0");
    stop_run();

    start_run();
    t0 = $realtime + 100.0;
    for (int k = 7; k < 11; k++)
      offer_at(k, t0 + real'(k - 7) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    stop_run();
    check_counters();
    check_histograms();
    check_reg(A_BIST_RESULT, 32'h0001_0000, 32'h0001_03FF);
    check_all_matched();
  endtask

  //============================================================
  // Run: hist
  //============================================================
  // Histograms 2b and 2b + 1 copy the settings of histograms 0 and 1, so
  // every bank sees the same increments, clears and reads
  task automatic mirror_hist_banks();
    logic [31:0] cfg [0:1];
    for (int h = 0; h < 2; h++)
      cfg[h] = setup_value(A_HIST_CFG + 16'(h), 32'h0);
    for (int h = 2; h < 8; h++) begin
      setup_mem[n_setup] = {A_HIST_CFG + 16'(h), cfg[h % 2]};
      n_setup = n_setup + 1;
      for (int e = 0; e < n_events; e++)
        expect_mem[e][9*h +: 9] = expect_mem[e][9*(h % 2) +: 9];
      hist_used[h] = hist_used[h % 2];
    end
  endtask

  task automatic check_hist_banks(input int b0, input int b1, input logic [7:0] mask);
    for (int h = 0; h < 8; h++)
      if (mask[h])
        check_hist_range(h, (h % 2 == 0) ? ((b0 > 2) ? b0 - 2 : 0) : ((b1 > 2) ? b1 - 2 : 0), 5);
  endtask

  task automatic run_hist();
    real         t0;
    real         w;
    real         clear_edge;
    real         deadline;
    real         offset;
    int          b0;
    int          b1;
    int          queued;
    int          first;
    int          lo;
    int          hi;
    logic [31:0] v;
    logic [31:0] kept;
    logic [31:0] m0;
    logic [31:0] g0;
    load_case("hist");
    mirror_hist_banks();
    apply_setup(1'b0);
    clear_used_histograms();
    start_run();
    b0 = int'(expect_mem[0][7:0]);
    b1 = int'(expect_mem[0][16:9]);

    t0 = $realtime + 100.0;
    for (int k = 0; k < n_events; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);

    // Host reads against increments
    while (run_words < 6) begin
      check_hist_bin(0, b0);
      check_hist_bin(1, b1);
    end

    // Clear of histogram 0 placed so that the increments of the word after
    // next arrive while it runs
    wait_run_words(run_words + 1);
    w = last_word_cyc;
    wait_until_cycle(w + 254.0);
    clear_histograms(8'h55);
    clear_edge = spi_last_cyc;

    deadline = now_cycles() + real'(n_events) * 448.0 + 1500.0;
    while (run_words < n_events && now_cycles() < deadline) begin
      check_hist_bin(0, b0);
      check_hist_bin(1, b1);
    end
    wait_words();

    queued = 0;
    for (int i = 0; i < n_wl; i++)
      if (wl_cyc[i] > clear_edge + 16.0 && wl_cyc[i] < clear_edge + 250.0)
        queued = queued + 1;
    if (queued == 0)
      fail("no evaluated event met the histogram clear");

    stop_run();
    check_hist_banks(b0, b1, 8'hFF);
    check_histograms();

    // Clear with no traffic
    clear_histograms(8'hAA);
    check_hist_banks(b0, b1, 8'hAA);
    check_counters();

    // Bank 0 cleared whole at the rated interval with histogram 1 disabled:
    // the clear is placed so that the next two words leave 36 and 484 cycles
    // after its last clock, and the increments of both wait behind the
    // 512-cycle clear and then fall on one bin in consecutive cycles
    for (int h = 1; h < 8; h += 2) begin
      spi_write(A_HIST_CFG + 16'(h), setup_value(A_HIST_CFG + 16'(h), 32'h0) & ~32'h0001_0000);
      hist_enabled[h] = 1'b0;
    end
    start_run();
    first = n_wl;
    t0 = $realtime + 100.0;
    for (int k = 0; k < 4; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_run_words(run_words + 1);
    w = last_leave_cyc;
    wait_until_cycle(w + 2.0 * 448.0 - 36.0 - WRITE_EDGE_NS / period_ns);
    clear_histograms(8'hFF);
    clear_edge = spi_last_cyc;
    wait_words();

    queued = 0;
    for (int i = first; i < n_wl; i++) begin
      offset = wl_cyc[i] - clear_edge;
      note($sformatf("bank clear: evaluated word %0d left %0.1f cycles after the clear's last clock", i - first, offset));
      if (offset > 16.0 && offset < 500.0)
        queued = queued + 1;
    end
    if (queued != 2)
      fail($sformatf("bench: %0d evaluated words met the bank clear, planned 2", queued));
    for (int h = 0; h < 8; h += 2) begin
      spi_read(A_HIST + 16'(256 * h + b0), v);
      hist_bounds(h, b0, spi_addr_cyc, spi_end_cyc, lo, hi);
      if (v != 32'd2 || lo != 2 || hi != 2)
        fail($sformatf("histogram %0d bin %0d reads %0d after the bank clear, expected 2 (bounds %0d..%0d)", h, b0, v, lo, hi));
    end
    check_hist_banks(b0, b1, 8'hFF);
    stop_run();
    check_counters();

    // Accesses during CORE_RST: memories refused, histogram reads 0, a
    // HIST_CLEAR ignored, registers and gate headers served
    spi_read(A_MATRIX, m0);
    spi_read(A_GATEMEM, g0);
    spi_read(A_HIST + 16'(b0), kept);
    soft_reset_enter(CTRL_CORE);
    spi_read(A_HIST + 16'(b0), v);
    if (v !== 32'h0)
      fail($sformatf("histogram read during CORE_RST returned %h", v));
    spi_write(A_HIST_CLEAR, 32'h0000_00FF);
    check_status(32'h0, 32'h20);
    spi_write(A_MATRIX, ~m0);
    spi_read(A_MATRIX, v);
    if (v !== 32'h0)
      fail($sformatf("matrix read during CORE_RST returned %h", v));
    check_status(32'h20, 32'h21);
    spi_write(A_CLEAR, 32'h20);
    check_status(32'h00, 32'h21);
    spi_write(A_GATEMEM, ~g0);
    spi_read(A_GATEMEM, v);
    if (v !== 32'h0)
      fail($sformatf("gate memory read during CORE_RST returned %h", v));
    check_status(32'h20, 32'h21);
    spi_write(A_CLEAR, 32'h20);
    spi_write(A_GATE_HDR + 16'd63, 32'h8002_0100);
    check_reg(A_GATE_HDR + 16'd63, 32'h8002_0100, 32'h877F_3F3F);
    check_reg(A_SORT_REGION, setup_value(A_SORT_REGION, 32'h0), 32'h3F3F_3F3F);
    check_reg(A_CTRL, CTRL_CORE, 32'h7);
    check_status(32'h00, 32'h21);
    soft_reset_leave(32'h0);
    spi_read(A_HIST + 16'(b0), v);
    if (v !== kept)
      fail($sformatf("histogram 0 bin %0d reads %0d after CORE_RST, was %0d", b0, v, kept));
    spi_read(A_MATRIX, v);
    if (v !== m0)
      fail($sformatf("matrix word 0 is %h after a write during CORE_RST, was %h", v, m0));
    spi_read(A_GATEMEM, v);
    if (v !== g0)
      fail($sformatf("gate memory word 0 is %h after a write during CORE_RST, was %h", v, g0));
    check_reg(A_GATE_HDR + 16'd63, 32'h8002_0100, 32'h877F_3F3F);
    spi_write(A_GATE_HDR + 16'd63, 32'h0);

    // Counting goes on from the kept contents
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < 2; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    stop_run();
    check_counters();
    spi_read(A_HIST + 16'(b0), v);
    if (v !== kept + 32'd2)
      fail($sformatf("histogram 0 bin %0d reads %0d after two more events, expected %0d", b0, v, kept + 2));
    check_all_matched();
  endtask

  //============================================================
  // Run: limits
  //============================================================
  task automatic run_limits();
    logic [31:0] v;
    logic [31:0] m0;
    logic [31:0] g0;
    real         t0;
    int          f;
    int          drops;
    int          frame_errors;
    logic [31:0] vertex [0:3];
    real         write_cyc;

    load_case("hist");
    apply_setup(1'b0);
    clear_used_histograms();
    check_unlisted();

    // Frames while stat_run is low are ignored
    offer_at(0, $realtime + 50.0, EXP_NONE, TAG_NONE);
    wait_det_idle();
    wait_cycles(800);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    check_reg(A_FRAME_ERRORS, 32'h0, 32'hFFFF);
    check_reg(A_EVENTS, 32'h0, 32'hFFFF_FFFF);

    // Unknown command, extra clocks, RO writes
    spi_read(A_MATRIX, m0);
    spi_read(A_GATEMEM, g0);
    tx_put(0, 32'h55, 8);
    tx_put(8, {16'h0, A_GATE_HDR + 16'd63}, 16);
    tx_put(24, 32'h0000_3F3F, 32);
    spi_xfer(56);
    rx_check_zero(0, 56, "unknown command");
    check_reg(A_GATE_HDR + 16'd63, 32'h0, 32'hFFFF_FFFF);
    tx_put(0, 32'h02, 8);
    tx_put(8, {16'h0, A_GATE_HDR + 16'd62}, 16);
    tx_put(24, 32'h0005_0403, 32);
    tx_put(56, 32'hFFFF_FFFF, 8);
    spi_xfer(64);
    check_reg(A_GATE_HDR + 16'd62, 32'h0005_0403, 32'h877F_3F3F);
    tx_put(0, 32'h03, 8);
    tx_put(8, {16'h0, A_GATE_HDR + 16'd62}, 16);
    tx_zero(24, 60);
    spi_xfer(84);
    rx_check_zero(64, 84, "read with extra clocks");
    if ((rx_get(32) & 32'h877F_3F3F) != 32'h0005_0403)
      fail("read with extra clocks returned wrong data");
    spi_write(A_GATE_HDR + 16'd62, 32'h0);
    spi_write(A_HIST + 16'(256 * 2 + 5), 32'h1234_5678);
    check_reg(A_ID, CHIP_ID, 32'hFFFF_FFFF);
    spi_write(A_ID, 32'h0);
    check_reg(A_ID, CHIP_ID, 32'hFFFF_FFFF);
    check_status(32'h0, 32'h20);

    // Memory access while sorting
    start_run();
    spi_write(A_MATRIX, ~m0);
    spi_read(A_MATRIX, v);
    if (v !== 32'h0)
      fail($sformatf("matrix read while sorting returned %h", v));
    check_status(32'h21, 32'h21);
    spi_write(A_CLEAR, 32'h20);
    check_status(32'h01, 32'h21);
    spi_write(A_GATEMEM, ~g0);
    spi_read(A_GATEMEM + 16'd1, v);
    if (v !== 32'h0)
      fail($sformatf("gate memory read while sorting returned %h", v));
    check_status(32'h21, 32'h21);
    spi_write(A_CLEAR, 32'h20);
    check_hist_bin(0, 0);
    check_status(32'h01, 32'h21);

    // Events use the unchanged memories
    t0 = $realtime + 100.0;
    for (int k = 0; k < 2; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_EVAL, TAG_RATED);
    wait_words();

    // Malformed frames, each followed by a normal one
    frame_errors = 0;
    offer(2, $realtime + 50.0, -1.0, 40, EXP_ABORT, TAG_NONE, f);
    offer_after(3, 600.0, EXP_MODEL, TAG_NONE);
    wait_words();
    frame_errors++;
    offer(20, $realtime + 50.0, -1.0, 63, EXP_ABORT, TAG_NONE, f);
    offer_after(21, 600.0, EXP_MODEL, TAG_NONE);
    wait_words();
    frame_errors++;
    offer(4, $realtime + 50.0, -1.0, 70, EXP_ABORT, TAG_NONE, f);
    offer_after(5, 600.0, EXP_MODEL, TAG_NONE);
    wait_words();
    frame_errors++;
    offer(6, $realtime + 50.0, -1.0, 50, EXP_ABORT, TAG_NONE, f);
    fr_stop_word[f] = 30;
    fr_stop_ns[f]   = 1000.0;
    offer_after(7, 800.0, EXP_MODEL, TAG_NONE);
    wait_words();
    frame_errors++;
    offer(8, $realtime + 50.0, -1.0, 72, EXP_ABORT, TAG_NONE, f);
    fr_stop_word[f] = 30;
    fr_stop_ns[f]   = 1000.0;
    offer_after(9, 800.0, EXP_MODEL, TAG_NONE);
    wait_words();
    frame_errors++;
    check_reg(A_FRAME_ERRORS, frame_errors, 32'hFFFF);

    // det_clk pauses inside a frame that still has 64 words: a normal event
    offer(17, $realtime + 50.0, -1.0, 64, EXP_EVAL, TAG_NONE, f);
    fr_stop_word[f] = 30;
    fr_stop_ns[f]   = 1000.0;
    offer_after(18, 800.0, EXP_MODEL, TAG_NONE);
    wait_words();
    offer(19, $realtime + 50.0, -1.0, 64, EXP_EVAL, TAG_NONE, f);
    fr_stop_word[f] = 63;
    fr_stop_ns[f]   = 3000.0;
    wait_words();
    check_reg(A_FRAME_ERRORS, frame_errors, 32'hFFFF);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    check_status(32'h01, 32'h03);

    // A frame during the padding of a short frame is dropped
    offer(10, $realtime + 50.0, -1.0, 10, EXP_ABORT, TAG_NONE, f);
    offer_after(11, 13.0 * det_period_ns / period_ns, EXP_NONE, TAG_NONE);
    offer_after(12, 0.0, EXP_MODEL, TAG_NONE);
    wait_words();
    frame_errors++;
    drops = 1;
    check_reg(A_FRAME_ERRORS, frame_errors, 32'hFFFF);
    check_reg(A_DROPS, drops, 32'hFFFF);
    check_status(32'h03, 32'h03);
    if (stat_overrun !== 1'b1)
      fail("stat_overrun not set by a dropped frame");
    spi_write(A_CLEAR, 32'h2);
    check_status(32'h01, 32'h03);
    check_reg(A_DROPS, drops, 32'hFFFF);

    // Overrun of the four-event buffer, with the core clock slowed threefold
    wait_cycles(200);
    clk_scale = 3.0;
    wait_cycles(4);
    offer_at(13, $realtime + 50.0, EXP_EVAL, TAG_NONE);
    for (int k = 1; k < 4; k++)
      offer_after(13, 0.0, EXP_ABORT, TAG_NONE);
    for (int k = 4; k < 8; k++)
      offer_after(13, 0.0, EXP_NONE, TAG_NONE);
    wait_words();
    wait_cycles(50);
    clk_scale = 1.0;
    wait_cycles(4);
    model_reset();
    drops = drops + 4;
    check_reg(A_DROPS, drops, 32'hFFFF);
    check_reg(A_FRAME_ERRORS, frame_errors, 32'hFFFF);
    check_status(32'h03, 32'h03);
    spi_write(A_CLEAR, 32'h2);
    check_status(32'h01, 32'h03);
    if (stat_overrun !== 1'b0)
      fail("stat_overrun still set after CLEAR");

    // Clearing RUN stops the taking of frames, and the events in hand finish
    t0 = $realtime + 100.0;
    offer_at(14, t0, EXP_MODEL, TAG_RATED);
    offer_at(15, t0 + 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_until_ns(t0 + 448.0 * period_ns + 200.0);
    spi_write(A_CTRL, 32'h0);
    offer_at(16, $realtime + 300.0, EXP_NONE, TAG_NONE);
    wait_words();
    stop_run();
    check_reg(A_DROPS, drops, 32'hFFFF);

    // Gate memory write while the engines read: RUN is cleared as the last
    // beat of an event arrives and the next frame writes vertex 2 of gate
    // 62 over its vertex 0. Gate 62 holds gate 0's polygon and drives every
    // region bit, and the engine reads it last, so a write taken would
    // leave a degenerate polygon and clear the region bits of the event.
    spi_burst_read(A_GATEMEM, 4);
    for (int k = 0; k < 4; k++)
      vertex[k] = spi_buf[k];
    spi_burst_write(A_GATEMEM + 16'd248, 4);
    spi_write(A_GATE_HDR + 16'd62, setup_value(A_GATE_HDR, 32'h0));
    spi_write(A_SORT_REGION, 32'h3E3E_3E3E);
    if (expect_mem[22][75:72] == 4'h0)
      fail("bench: event 22 sets no region bit");
    start_run();
    t0 = $realtime + 6000.0;
    offer(22, t0, -1.0, 64, EXP_EVAL, TAG_NONE, f);
    wait_until_ns(t0 + 65.0 * det_period_ns + 40.0 - WRITE_EDGE_NS);
    spi_write(A_CTRL, 32'h0);
    spi_write(A_GATEMEM + 16'd248, vertex[2]);
    write_cyc = spi_last_cyc;
    if (stat_run !== 1'b1)
      fail("bench: stat_run fell before the gate memory write ended");
    check_status(32'h20, 32'h20);
    stop_run();
    note($sformatf("gate memory write %0.1f cycles after the last beat, %0.1f cycles before the sort word",
                   write_cyc - fr_last_cyc[f], fr_word_cyc[f] - write_cyc));
    if (fr_word_cyc[f] - write_cyc > 264.0 || fr_word_cyc[f] - write_cyc < 40.0)
      fail("bench: the gate memory write did not meet the gate evaluation");
    spi_read(A_GATEMEM + 16'd248, v);
    if (v !== vertex[0])
      fail($sformatf("gate memory word 248 is %h after a write while RUNNING, was %h", v, vertex[0]));

    // The same write once RUNNING has fallen
    spi_write(A_CLEAR, 32'h20);
    spi_write(A_GATEMEM + 16'd248, vertex[2]);
    spi_read(A_GATEMEM + 16'd248, v);
    if (v !== vertex[2])
      fail($sformatf("gate memory word 248 is %h after a write with RUNNING 0, written %h", v, vertex[2]));
    check_status(32'h00, 32'h21);
    spi_write(A_GATE_HDR + 16'd62, 32'h0);
    spi_write(A_SORT_REGION, setup_value(A_SORT_REGION, 32'h0));

    // The refused writes changed nothing
    spi_read(A_MATRIX, v);
    if (v !== m0)
      fail($sformatf("matrix word 0 is %h after a refused write, was %h", v, m0));
    spi_read(A_GATEMEM, v);
    if (v !== g0)
      fail($sformatf("gate memory word 0 is %h after a refused write, was %h", v, g0));

    check_counters();
    check_histograms();
    check_all_matched();
  endtask

  //============================================================
  // Run: reset_pin
  //============================================================
  task automatic restart_case();
    apply_setup(1'b1);
    start_run();
  endtask

  // First SPI frame after the release: a write that must be read back
  task automatic first_frame_after_reset(input logic [31:0] value);
    wait (rst_n === 1'b1);
    #(1.0);
    spi_write(A_SORT_REGION, value);
    check_reg(A_SORT_REGION, value, 32'h3F3F_3F3F);
    check_reg(A_CTRL, 32'h0, 32'h7);
    check_reg(A_EVENTS, 32'h0, 32'hFFFF_FFFF);
  endtask

  // A frame in the first det_clk cycles after a timed release of rst_n.
  // RUN is 0 after rst_n, so the frame must be ignored and not counted,
  // whether its first beat is on edge 2, before the receiver could take it,
  // or on edge 3, the first on which it could.
  task automatic frame_after_release(input int ev, input int edge_index);
    longint edge0_clk;
    real    det_edge0_ns;
    real    beat_ns;
    int     f;
    wait_det_idle();
    pulse_rst_n_timed(edge0_clk, det_edge0_ns);
    beat_ns = det_edge0_ns + real'(edge_index) * det_period_ns;
    offer(ev, beat_ns - 1.0, -1.0, 64, EXP_NONE, TAG_NONE, f);
    check_sort_clk_start(edge0_clk);

    wait_det_idle();
    if (fr_first_ns[f] - beat_ns > 0.01 || beat_ns - fr_first_ns[f] > 0.01)
      fail($sformatf("bench: first beat at %0.3f ns, planned on det_clk edge %0d at %0.3f ns",
                     fr_first_ns[f], edge_index, beat_ns));
    check_reg(A_EVENTS, 32'h0, 32'hFFFF_FFFF);
    check_reg(A_DROPS, 32'h0, 32'h0000_FFFF);
    check_reg(A_FRAME_ERRORS, 32'h0, 32'h0000_FFFF);
    check_status(32'h0, 32'h3F);
  endtask

  task automatic run_reset_pin();
    real   t0;
    int    f;
    real   d;
    bit    mi;

    check_reset_values(32'h0);
    check_unlisted();
    load_case("parent");
    apply_setup(1'b0);
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < 3; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();

    // In the middle of a detector frame, with earlier events in flight and
    // receiver counts and OVERRUN for rst_n to clear
    receiver_errors(12);
    check_reg(A_FRAME_ERRORS, 32'h1, 32'hFFFF);
    check_reg(A_DROPS, 32'h1, 32'hFFFF);
    t0 = $realtime + 100.0;
    offer_at(3, t0, EXP_MODEL, TAG_NONE);
    offer(4, t0 + 448.0 * period_ns, -1.0, 64, EXP_MODEL, TAG_NONE, f);
    while (!(det_cur == f && det_word == 30))
      @(posedge det_clk);
    pulse_rst_n(100.0);
    first_frame_after_reset(32'h0102_0304);
    wait_det_idle();
    check_reset_values(32'h0102_0304);
    restart_case();
    t0 = $realtime;
    for (int k = 0; k < 2; k++)
      offer_at(5 + k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    check_counters();

    // In the middle of an SPI frame, which ends while rst_n is low
    tx_put(0, 32'h02, 8);
    tx_put(8, {16'h0, A_GATE_HDR + 16'd5}, 16);
    tx_put(24, 32'h8300_0100, 32);
    spi_begin();
    for (int i = 0; i < 30; i++)
      spi_bit(spi_tx[i], mi);
    fork
      pulse_rst_n(100.0);
    join_none
    spi_bit(spi_tx[30], mi);
    spi_end();
    first_frame_after_reset(32'h0506_0708);
    check_reg(A_GATE_HDR + 16'd5, 32'h0, 32'hFFFF_FFFF);

    // While a sort word is on the bus
    restart_case();
    offer_at(7, $realtime + 50.0, EXP_MODEL, TAG_NONE);
    offer_at(8, $realtime + 50.0 + 448.0 * period_ns, EXP_MODEL, TAG_NONE);
    @(posedge sort_clk iff sort_valid === 1'b1);
    #(0.3 * period_ns);
    pulse_rst_n(100.0);
    first_frame_after_reset(32'h090A_0B0C);
    wait_det_idle();

    // Across the SPI handshake into the core clock
    for (int k = 0; k < 8; k++) begin
      d = (0.5 * real'(k) + 0.13) * period_ns;
      fork
        begin
          @(negedge spi_cs_n);
          #(WRITE_EDGE_NS + d);
          pulse_rst_n(100.0);
        end
      join_none
      spi_write(A_SORT_REGION, 32'h2A2A_2A2A);
      first_frame_after_reset(32'h0100_0000 * k + 32'h0003_0201);
    end

    // Across the event buffer crossing after the last beat of a frame
    for (int k = 0; k < 6; k++) begin
      restart_case();
      offer(k % n_events, $realtime + 50.0, -1.0, 64, EXP_MODEL, TAG_NONE, f);
      d = (1.3 * real'(k) + 0.2) * period_ns;
      while (!fr_sent[f])
        @(negedge det_clk);
      #(d);
      pulse_rst_n(100.0);
      first_frame_after_reset(32'h0001_0203);
    end
    restart_case();
    offer_at(9, $realtime + 50.0, EXP_MODEL, TAG_NONE);
    offer_at(10, $realtime + 50.0 + 448.0 * period_ns, EXP_MODEL, TAG_NONE);
    wait_words();
    check_counters();

    // Release timed to both clocks, then the first frame after RUN
    frame_after_release(1, 2);
    frame_after_release(2, 3);
    restart_case();
    offer_at(3, $realtime + 50.0, EXP_MODEL, TAG_NONE);
    wait_words();
    check_counters();

    // rst_n while both soft resets are set
    soft_reset_enter(CTRL_RUN | CTRL_CORE | CTRL_DET);
    sort_quiet_on = 1'b0;
    pulse_rst_n(100.0);
    first_frame_after_reset(32'h0);
    check_reset_values(32'h0);
    restart_case();
    offer_at(11, $realtime + 50.0, EXP_MODEL, TAG_NONE);
    wait_words();
    check_counters();
    stop_run();
    check_all_matched();
  endtask

  //============================================================
  // Run: reset_soft
  //============================================================
  task automatic run_reset_soft();
    real   t0;
    real   w;
    real   t_start;
    int    f;
    int    fa;
    int    fb;

    load_case("parent");
    apply_setup(1'b0);
    start_run();

    // SPI frame reset: a frame cut short by spi_cs_n does nothing
    spi_write(A_GATE_HDR + 16'd4, 32'h0001_0203);
    tx_put(0, 32'h02, 8);
    tx_put(8, {16'h0, A_GATE_HDR + 16'd4}, 16);
    tx_put(24, 32'h0004_0506, 32);
    spi_xfer(55);
    check_reg(A_GATE_HDR + 16'd4, 32'h0001_0203, 32'h877F_3F3F);
    spi_xfer(20);
    check_reg(A_GATE_HDR + 16'd4, 32'h0001_0203, 32'h877F_3F3F);
    tx_put(0, 32'h0A, 8);
    tx_put(8, {16'h0, A_GATE_HDR + 16'd4}, 16);
    tx_put(24, 32'h0000_0A0B, 32);
    tx_put(56, 32'h0000_0C0D, 32);
    tx_put(88, 32'h0000_0E0F, 32);
    spi_xfer(24 + 64 + 20);
    spi_burst_read(A_GATE_HDR + 16'd4, 4);
    if ((spi_buf[0] & 32'h877F3F3F) != 32'h0A0B || (spi_buf[1] & 32'h877F3F3F) != 32'h0C0D ||
        (spi_buf[2] & 32'h877F3F3F) != 32'h0 || (spi_buf[3] & 32'h877F3F3F) != 32'h0)
      fail($sformatf("cut burst write left %h %h %h %h", spi_buf[0], spi_buf[1], spi_buf[2], spi_buf[3]));
    tx_put(0, 32'h03, 8);
    tx_put(8, {16'h0, A_GATE_HDR + 16'd5}, 16);
    tx_zero(24, 40);
    spi_xfer(45);
    check_reg(A_GATE_HDR + 16'd5, 32'h0C0D, 32'h877F_3F3F);
    spi_burst_write_zero(A_GATE_HDR + 16'd4, 4);

    // Registers that the case leaves at 0
    spi_write(A_HIST_CFG + 16'd7, 32'h0001_0203);
    spi_write(A_BIST_CTRL, 32'h0000_0150);

    // Receiver counts for CORE_RST to clear
    receiver_errors(0);
    check_reg(A_FRAME_ERRORS, 32'h1, 32'hFFFF);
    check_reg(A_DROPS, 32'h1, 32'hFFFF);
    spi_write(A_CLEAR, 32'h2);

    // CORE_RST in mid-traffic
    t0 = $realtime + 100.0;
    for (int k = 0; k < 10; k++)
      offer_at(k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_run_words(run_words + 3);
    w = last_word_cyc;
    wait_until_cycle(w + 106.0);
    soft_reset_enter(CTRL_RUN | CTRL_CORE);
    check_reg(A_EVENTS, 32'h0, 32'hFFFF_FFFF);
    check_reg(A_ABORTS, 32'h0, 32'hFFFF_FFFF);
    check_reg(A_FRAME_ERRORS, 32'h0, 32'hFFFF);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    wait_det_idle();
    release_with_frames(CTRL_RUN, 10, 11);
    t0 = $realtime + 4000.0;
    for (int k = 0; k < 3; k++)
      offer_at(12 + k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_NONE);
    wait_words();
    check_counters();
    check_reg(A_FRAME_ERRORS, 32'h0, 32'hFFFF);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    check_registers_kept();
    check_reg(A_CTRL, CTRL_RUN, 32'h7);

    // DET_RST while an event is being read: the event in the lanes is
    // aborted, the one past them finishes, the one being written is lost
    receiver_errors(15);
    check_reg(A_FRAME_ERRORS, 32'h1, 32'hFFFF);
    check_reg(A_DROPS, 32'h1, 32'hFFFF);
    spi_write(A_CLEAR, 32'h2);
    wait_cycles(800);
    t0 = $realtime + 100.0;
    offer(0, t0, -1.0, 64, EXP_MODEL, TAG_NONE, fa);
    offer(1, t0 + 448.0 * period_ns, -1.0, 64, EXP_MODEL, TAG_NONE, fb);
    offer_after(2, 0.0, EXP_NONE, TAG_NONE);
    t_start = t0 + (448.0 + 240.0) * period_ns - WRITE_EDGE_NS;
    wait_until_ns(t_start);
    fr_exp[fb] = EXP_ABORT;
    soft_reset_enter(CTRL_RUN | CTRL_DET);
    if (fr_matched[fa])
      fail("scenario: the event past the lanes was sent before DET_RST");
    model_reset();
    offer_at(3, $realtime + 1000.0, EXP_NONE, TAG_NONE);
    check_reg(A_FRAME_ERRORS, 32'h0, 32'hFFFF);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    wait_det_idle();
    release_with_frames(CTRL_RUN, 4, 5);
    wait_words();
    check_counters();
    check_reg(A_FRAME_ERRORS, 32'h0, 32'hFFFF);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    check_registers_kept();

    // Both soft resets together in mid-traffic
    receiver_errors(6);
    check_reg(A_FRAME_ERRORS, 32'h1, 32'hFFFF);
    check_reg(A_DROPS, 32'h1, 32'hFFFF);
    spi_write(A_CLEAR, 32'h2);
    t0 = $realtime + 100.0;
    for (int k = 0; k < 6; k++)
      offer_at(7 + k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_run_words(run_words + 2);
    w = last_word_cyc;
    wait_until_cycle(w + 106.0);
    soft_reset_enter(CTRL_RUN | CTRL_CORE | CTRL_DET);
    check_reg(A_EVENTS, 32'h0, 32'hFFFF_FFFF);
    check_reg(A_FRAME_ERRORS, 32'h0, 32'hFFFF);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    wait_det_idle();
    release_with_frames(CTRL_RUN, 13, 14);
    offer_after(15, 448.0, EXP_MODEL, TAG_NONE);
    wait_words();
    check_counters();
    check_reg(A_FRAME_ERRORS, 32'h0, 32'hFFFF);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    check_registers_kept();
    stop_run();
    check_all_matched();
  endtask

  task automatic spi_burst_write_zero(input logic [15:0] addr, input int n);
    for (int k = 0; k < n; k++)
      spi_buf[k] = 32'h0;
    spi_burst_write(addr, n);
  endtask

  //============================================================
  // Run: reset_frame
  //============================================================
  // Gate memory 0 words 256 and up, which the datapath does not read
  localparam logic [15:0] A_SPARE = A_GATEMEM + 16'h0100;

  bit miso_watch   = 1'b0;
  int cut_position = 0;

  always @(spi_miso)
    if (miso_watch && spi_miso !== 1'b0) begin
      miso_watch = 1'b0;
      fail($sformatf("spi_miso is %b in a frame cut by rst_n before clock %0d", spi_miso, cut_position + 1));
    end

  task automatic miso_watch_on();
    miso_watch = 1'b1;
    if (spi_miso !== 1'b0) begin
      miso_watch = 1'b0;
      fail($sformatf("spi_miso is %b in a frame cut by rst_n before clock %0d", spi_miso, cut_position + 1));
    end
  endtask

  // The frame in spi_tx runs to its end while rst_n is low for 100 ns:
  // it falls 50 ns before rising clock `position` and rises 30 ns before
  // the next one (position 0: just after spi_cs_n falls). spi_miso is
  // watched over the whole frame, or for a read from the fall of rst_n.
  task automatic spi_cut_frame(input int nbits, input int position, input bit watch_all);
    real t_begin;
    real t_fall;
    bit  mi;

    t_begin      = max2(spi_free_ns(), $realtime + 100.0);
    t_fall       = t_begin + 80.0 * real'(position) - 90.0;
    cut_position = position;

    // det_clk runs during the pulse and is held low otherwise
    fork
      begin
        wait_until_ns(t_fall - 3.0 * det_period_ns);
        det_paused = 1'b0;
        ->det_resume;
        wait_until_ns(t_fall);
        pulse_rst_n(100.0);
        #(2.0 * det_period_ns);
        det_paused = 1'b1;
      end
      begin
        wait_until_ns(watch_all ? t_begin : t_fall + 1.0);
        miso_watch_on();
      end
    join_none

    wait_until_ns(t_begin);
    spi_begin();
    for (int i = 0; i < nbits; i++) begin
      spi_bit(spi_tx[i], mi);
      spi_rx[i] = mi;
    end
    spi_end();
    miso_watch = 1'b0;
  endtask

  task automatic run_reset_frame();
    logic [31:0] held [0:2];
    logic [31:0] sent [0:2];
    int          last_clock;

    // Burst targets and the word that the embedded reads return
    for (int k = 0; k < 3; k++) begin
      held[k]    = 32'h1111_1111 * (k + 1);
      spi_buf[k] = held[k];
    end
    spi_buf[3] = 32'hA5C3_5A3C;
    spi_burst_write(A_SPARE, 4);
    det_paused = 1'b1;

    // The frames carry commands inside their data, which a frame logic
    // restarted at the release would decode: a burst write to the second
    // target and reads, which would drive spi_miso.

    // Burst write of three words. A word whose last clock comes at least
    // 100 ns before rst_n falls is written, a word whose last clock comes
    // after the fall is not, and the word in between may go either way.
    for (int p = 0; p < 120; p++) begin
      sent[0] = {8'h0A, A_SPARE + 16'd1, 8'(p)};
      sent[1] = {8'(p), 16'hC396, 8'h03};
      sent[2] = {16'h0000, 8'h5A, 8'(p)};
      tx_put(0, 32'h0A, 8);
      tx_put(8, {16'h0, A_SPARE}, 16);
      for (int k = 0; k < 3; k++)
        tx_put(24 + 32 * k, sent[k], 32);
      spi_cut_frame(120, p, 1'b1);
      spi_burst_read(A_SPARE, 3);
      for (int k = 0; k < 3; k++) begin
        last_clock = 56 + 32 * k;
        if ((last_clock <= p - 2 && spi_buf[k] !== sent[k]) ||
            (last_clock >= p && spi_buf[k] !== held[k]) ||
            (last_clock == p - 1 && spi_buf[k] !== sent[k] && spi_buf[k] !== held[k]))
          fail($sformatf("burst cut before clock %0d: word %0d reads %h, held %h, sent %h",
                         p + 1, k, spi_buf[k], held[k], sent[k]));
        held[k] = spi_buf[k];
      end
    end

    // Write to a register, never complete
    for (int p = 0; p < 56; p++) begin
      tx_put(0, 32'h02, 8);
      tx_put(8, {16'h0, A_GATE_HDR + 16'd9}, 16);
      tx_put(24, {8'h03, A_SPARE + 16'd3, 8'(p)}, 32);
      spi_cut_frame(56, p, 1'b1);
      check_reg(A_ID, CHIP_ID, 32'hFFFF_FFFF);
      check_reg(A_GATE_HDR + 16'd9, 32'h0, 32'hFFFF_FFFF);
    end

    // Read of ID, with a burst read command on spi_mosi after the address
    for (int p = 0; p < 64; p++) begin
      tx_put(0, 32'h03, 8);
      tx_put(8, {16'h0, A_ID}, 16);
      tx_put(24, {8'h0B, A_SPARE + 16'd3, 8'h00}, 32);
      tx_put(56, 32'hFF, 8);
      spi_cut_frame(64, p, 1'b0);
      for (int i = 33; i <= 64 && i <= p - 1; i++)
        if (spi_rx[i-1] !== CHIP_ID[64-i]) begin
          fail($sformatf("read cut before clock %0d: data bit %0d is %b before rst_n fell", p + 1, 64 - i, spi_rx[i-1]));
          break;
        end
      check_reg(A_ID, CHIP_ID, 32'hFFFF_FFFF);
    end
    check_reg(A_SPARE + 16'd3, 32'hA5C3_5A3C, 32'hFFFF_FFFF);
    det_paused = 1'b0;
    ->det_resume;
  endtask

  //============================================================
  // Run: testmode
  //============================================================
  localparam real SHIFT_PERIOD_NS = 40.0;

  // Outputs held at their reset values by rst_n, reported once
  task automatic check_pins_in_reset(inout bit reported);
    if (reported)
      return;
    if (sort_clk !== 1'b0 || sort_valid !== 1'b0 || sort_data !== 16'h0 || spi_miso !== 1'b0 ||
        {stat_run, stat_overrun, stat_bist_done, stat_bist_fail} !== 4'h0) begin
      reported = 1'b1;
      fail($sformatf("rst_n low in scan shift: sort_clk=%b sort_valid=%b sort_data=%h spi_miso=%b status=%b",
                     sort_clk, sort_valid, sort_data, spi_miso,
                     {stat_bist_fail, stat_bist_done, stat_overrun, stat_run}));
    end
  endtask

  // Scan shift with rst_n low. Every input changes 10 ns after a rising
  // clk edge and the outputs are strobed 5 ns before the next one.
  task automatic scan_shift_in_reset(input int cycles);
    logic [31:0] r;
    bit          reported;

    // det_clk stops low, so the detector driver stays idle
    det_paused = 1'b1;
    #(det_period_ns + 1.0);

    // clk to the shift rate, then the mode pins
    @(posedge clk);
    clk_scale = SHIFT_PERIOD_NS / period_ns;
    @(posedge clk);
    #(10.0);
    test_mode = 1'b1;
    scan_en   = 1'b1;

    // random pins
    reported = 1'b0;
    for (int c = 0; c <= cycles; c++) begin
      #(SHIFT_PERIOD_NS - 15.0);
      check_pins_in_reset(reported);
      @(posedge clk);
      #(10.0);
      r = {idle_bits(), idle_bits()};
      if (c == cycles)
        r = 32'h0080_0000;
      scan_in   = r[3:0];
      det_clk   = r[4];
      det_frame = r[5];
      det_data  = r[21:6];
      spi_sclk  = r[22];
      spi_cs_n  = r[23];
      spi_mosi  = r[24];
    end
    spi_cs_rise_ns = $realtime;
    #(SHIFT_PERIOD_NS - 15.0);
    check_pins_in_reset(reported);

    // back to functional mode
    @(posedge clk);
    #(10.0);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    @(posedge clk);
    clk_scale  = 1.0;
    det_paused = 1'b0;
    ->det_resume;
  endtask

  // Scan capture of an SPI write. With test_mode 1 and scan_en 0 the SPI
  // frame logic runs on clk and only rst_n resets it, so the frame starts
  // at the release of rst_n and takes spi_mosi at every rising clk edge.
  // spi_sclk stays low. Inputs change 10 ns after a rising clk edge and
  // spi_miso is strobed 5 ns before the next one.
  task automatic scan_capture_write(input logic [15:0] addr, input logic [31:0] data);
    bit reported;

    // rst_n falls in functional mode with det_clk held low
    det_paused = 1'b1;
    #(det_period_ns + 1.0);
    rst_n          = 1'b0;
    sort_check_on  = 1'b0;
    sort_timing_on = 1'b0;
    core_cleared();

    // clk to the shift rate, then test_mode with scan_en left at 0
    @(posedge clk);
    clk_scale = SHIFT_PERIOD_NS / period_ns;
    @(posedge clk);
    #(10.0);
    test_mode = 1'b1;
    repeat (3) @(posedge clk);

    // release and frame, one bit a cycle
    #(10.0);
    tx_put(0, 32'h02, 8);
    tx_put(8, {16'h0, addr}, 16);
    tx_put(24, data, 32);
    rst_n         = 1'b1;
    last_sort_clk = -1;
    sort_check_on = 1'b1;
    spi_cs_n      = 1'b0;
    reported      = 1'b0;
    for (int i = 0; i < 56; i++) begin
      spi_mosi = spi_tx[i];
      #(SHIFT_PERIOD_NS - 15.0);
      if (spi_miso !== 1'b0 && !reported) begin
        reported = 1'b1;
        fail($sformatf("spi_miso is %b in a write frame in scan capture", spi_miso));
      end
      @(posedge clk);
      #(10.0);
    end
    spi_mosi = 1'b0;
    spi_cs_n = 1'b1;
    spi_cs_rise_ns = $realtime;
    repeat (16) @(posedge clk);

    // back to functional mode
    #(10.0);
    test_mode = 1'b0;
    @(posedge clk);
    clk_scale  = 1.0;
    det_paused = 1'b0;
    ->det_resume;
    wait_cycles(8);
    sort_timing_on = 1'b1;
    check_reg(addr, data, reg_mask(addr));
  endtask

  task automatic run_testmode();
    real t0;
    int  f;

    load_case("parent");
    det_paused = 1'b1;
    apply_setup(1'b0);
    det_paused = 1'b0;
    ->det_resume;
    start_run();

    // Sticky state and traffic for rst_n to clear
    receiver_errors(9);
    spi_write(A_BIST_CTRL, 32'h0000_0150);
    if (stat_overrun !== 1'b1)
      fail("stat_overrun not set by the dropped frame");
    t0 = $realtime + 100.0;
    offer_at(0, t0, EXP_MODEL, TAG_NONE);
    offer(1, t0 + 448.0 * period_ns, -1.0, 64, EXP_MODEL, TAG_NONE, f);
    while (!(det_cur == f && det_word == 30))
      @(posedge det_clk);

    // rst_n falls in functional mode, in the middle of a frame
    rst_n          = 1'b0;
    sort_check_on  = 1'b0;
    sort_timing_on = 1'b0;
    core_cleared();
    #(1.0);
    quiet_reported = 1'b0;
    sort_quiet_on  = 1'b1;
    wait_det_idle();

    // rst_n still holds the outputs at their reset values in scan shift
    scan_shift_in_reset(64);

    // rst_n ends after its minimum length at full speed
    #(120.0);
    sort_quiet_on = 1'b0;
    rst_n         = 1'b1;
    last_sort_clk = -1;
    sort_check_on = 1'b1;
    fork
      begin
        wait_cycles(8);
        sort_timing_on = 1'b1;
      end
    join_none
    first_frame_after_reset(32'h0A0B_0C0D);
    check_reset_values(32'h0A0B_0C0D);

    // Memory contents are not specified after scan shift, so the case is loaded again
    det_paused = 1'b1;
    apply_setup(1'b0);
    det_paused = 1'b0;
    ->det_resume;
    start_run();
    t0 = $realtime + 100.0;
    for (int k = 0; k < 3; k++)
      offer_at(2 + k, t0 + real'(k) * 448.0 * period_ns, EXP_MODEL, TAG_RATED);
    wait_words();
    check_counters();
    check_reg(A_FRAME_ERRORS, 32'h0, 32'hFFFF);
    check_reg(A_DROPS, 32'h0, 32'hFFFF);
    stop_run();
    check_all_matched();

    // Scan capture
    scan_capture_write(A_GATE_HDR + 16'd17, 32'h8305_0402);
    check_reset_values(32'h0);
  endtask

  //============================================================
  // Main sequence
  //============================================================
  initial begin
    for (int h = 0; h < 8; h++) begin
      hclr_before[h] = 0.0;
      hclr_after[h]  = 0.0;
      hist_known[h]  = 1'b0;
      hist_used[h]   = 1'b0;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;
    case (test_name)
      "workload":   begin det_period_ns = 20.0;  det_phase_ns = 3.71;  watchdog_ns = 16.0e6; end
      "spacing":    begin det_period_ns = 20.04; det_phase_ns = 7.37;  watchdog_ns = 8.0e6;  end
      "parent":     begin det_period_ns = 20.0;  det_phase_ns = 13.13; watchdog_ns = 8.0e6;  end
      "bist":       begin det_period_ns = 20.0;  det_phase_ns = 5.29;  watchdog_ns = 8.0e6;  end
      "hist":       begin det_period_ns = 19.98; det_phase_ns = 1.93;  watchdog_ns = 8.0e6;  end
      "limits":     begin det_period_ns = 20.0;  det_phase_ns = 9.61;  watchdog_ns = 8.0e6;  end
      "reset_pin":  begin det_period_ns = 20.04; det_phase_ns = 11.07; watchdog_ns = 8.0e6;  end
      "reset_soft": begin det_period_ns = 20.0;  det_phase_ns = 17.3;  watchdog_ns = 8.0e6;  end
      "reset_frame": begin det_period_ns = 20.0; det_phase_ns = 4.19;  watchdog_ns = 8.0e6;  end
      "sweep":      begin det_period_ns = 20.0;  det_phase_ns = 6.43;  watchdog_ns = 8.0e6;  end
      "testmode":   begin det_period_ns = 20.0;  det_phase_ns = 8.87;  watchdog_ns = 8.0e6;  end
      default: begin
        $display("unknown test %s", test_name);
        errors = errors + 1;
        finish_run();
      end
    endcase
    $display("test %s: clk %0.3f ns, det_clk %0.3f ns", test_name, period_ns, det_period_ns);

    fork
      core_clock();
      detector_clock();
      det_driver();
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        finish_run();
      end
    join_none

    power_on();
    case (test_name)
      "workload":   run_workload();
      "spacing":    run_spacing();
      "parent":     run_parent();
      "bist":       run_bist();
      "hist":       run_hist();
      "limits":     run_limits();
      "reset_pin":  run_reset_pin();
      "reset_soft": run_reset_soft();
      "reset_frame": run_reset_frame();
      "sweep":      run_sweep();
      "testmode":   run_testmode();
      default: ;
    endcase
    wait_cycles(100);
    finish_run();
  end

endmodule
