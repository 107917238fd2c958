diff -ruN a/tb/sdu_chip_tb.sv b/tb/sdu_chip_tb.sv
--- a/tb/sdu_chip_tb.sv
+++ b/tb/sdu_chip_tb.sv
@@ -2740,6 +2740,174 @@
   endtask
 
   //============================================================
+  // Run: saturate
+  //============================================================
+  // The testbench's model of the histogram SRAM loads preload.hex into
+  // every bank, and every bank counts the same increments. counts.hex holds
+  // the bank image after each of the four groups of events.
+  localparam int  COUNT_GROUPS   = 4;
+  localparam real CHAIN_SLOWDOWN = 4.0;
+
+  logic [31:0] preload_mem  [0:511];
+  logic [31:0] counts_mem   [0:COUNT_GROUPS*512-1];
+  bit          counted_word [0:511];
+
+  // Every bin that an event reaches or the preload sets, in every histogram
+  task automatic check_bank_counts(input int group);
+    int          first;
+    int          last;
+    int          word;
+    logic [31:0] want;
+    for (int h = 0; h < 8; h++) begin
+      first = 0;
+      while (first < 256) begin
+        if (!counted_word[256 * (h % 2) + first]) begin
+          first = first + 1;
+          continue;
+        end
+        last = first;
+        while (last + 1 < 256 && counted_word[256 * (h % 2) + last + 1])
+          last = last + 1;
+        spi_burst_read(A_HIST + 16'(256 * h + first), last - first + 1);
+        for (int b = first; b <= last; b++) begin
+          word = 256 * (h % 2) + b;
+          want = counts_mem[512 * group + word];
+          if (spi_buf[b - first] !== want)
+            fail($sformatf("histogram %0d bin %0d reads %h after group %0d, expected %h",
+                           h, b, spi_buf[b - first], group, want));
+        end
+        first = last + 1;
+      end
+    end
+  endtask
+
+  task automatic set_counting(input logic [7:0] mask);
+    logic [31:0] cfg;
+    for (int h = 0; h < 8; h++) begin
+      cfg = setup_value(A_HIST_CFG + 16'(h), 32'h0);
+      spi_write(A_HIST_CFG + 16'(h), mask[h] ? cfg : cfg & ~32'h0001_0000);
+      hist_enabled[h] = mask[h];
+    end
+  endtask
+
+  task automatic rated_group(input int first, input int last);
+    real t0;
+    start_run();
+    t0 = $realtime + 100.0;
+    for (int k = first; k < last; k++)
+      offer_at(k, t0 + real'(k - first) * 448.0 * period_ns, EXP_EVAL, TAG_RATED);
+    wait_words();
+    stop_run();
+  endtask
+
+  // Two pilots, then a pair whose increments wait behind four clears of the
+  // odd histograms. At 120 MHz an SPI write takes about 550 core cycles,
+  // longer than the 256-cycle clear of one histogram, so clk runs four
+  // times slower here and each clear is written while the one before it
+  // runs. The bank then holds its queue for 1,024 cycles, and the pair's
+  // increments of one bin are applied back to back. The pilots' words set
+  // the time of the chain.
+  task automatic chain_group(input int first);
+    real t0;
+    real w;
+    real clear_cyc [0:3];
+    real word_cyc;
+    int  logged;
+
+    wait_cycles(200);
+    clk_scale = CHAIN_SLOWDOWN;
+    wait_cycles(4);
+    start_run();
+    logged = n_wl;
+    t0 = $realtime + 100.0;
+    for (int k = 0; k < 4; k++)
+      offer_at(first + k, t0 + real'(k) * 448.0 * period_ns * clk_scale, EXP_EVAL, TAG_RATED);
+    wait_run_words(run_words + 1);
+    w = last_leave_cyc;
+    wait_until_cycle(w + 395.0 - WRITE_EDGE_NS / (period_ns * clk_scale));
+    for (int c = 0; c < 4; c++) begin
+      spi_write(A_HIST_CLEAR, 32'h0000_00AA);
+      clear_cyc[c] = spi_last_cyc;
+    end
+    wait_words();
+    stop_run();
+    clk_scale = 1.0;
+    wait_cycles(4);
+
+    // Timing plan
+    if (n_wl - logged != 4)
+      fail($sformatf("bench: %0d evaluated words in the clear chain group, planned 4", n_wl - logged));
+    for (int c = 1; c < 4; c++)
+      if (clear_cyc[c] - clear_cyc[c-1] > 240.0)
+        fail($sformatf("bench: clear %0d written %0.1f cycles after the one before it", c, clear_cyc[c] - clear_cyc[c-1]));
+    for (int i = 1; i < 4 && logged + i < n_wl; i++) begin
+      word_cyc = wl_cyc[logged + i];
+      note($sformatf("clear chain: word %0d left %0.1f cycles after the first clear's last clock", i, word_cyc - clear_cyc[0]));
+      if (i == 1 && (word_cyc < clear_cyc[0] + 16.0 || word_cyc > clear_cyc[1]))
+        fail("bench: the second pilot did not leave between the first two clears");
+      if (i > 1 && (word_cyc < clear_cyc[3] + 16.0 || word_cyc > clear_cyc[0] + 1024.0 - 16.0))
+        fail($sformatf("bench: word %0d of the pair left outside the clear chain", i - 2));
+    end
+  endtask
+
+  task automatic run_saturate();
+    logic [31:0] v;
+    int          h;
+    int          word;
+    load_case("saturate");
+    preload_mem[511] = '1;
+    counts_mem[COUNT_GROUPS*512-1] = '1;
+    $readmemh("tests/cases/saturate/preload.hex", preload_mem);
+    $readmemh("tests/cases/saturate/counts.hex", counts_mem);
+    if (preload_mem[511] == '1 || counts_mem[COUNT_GROUPS*512-1] == '1) begin
+      fail("case saturate: preload.hex or counts.hex is short");
+      finish_run();
+    end
+    for (int i = 0; i < 512; i++)
+      counted_word[i] = preload_mem[i] != 32'h0;
+    for (int e = 0; e < n_events; e++)
+      for (int h = 0; h < 2; h++)
+        if (expect_mem[e][9*h+8])
+          counted_word[256 * h + int'(expect_mem[e][9*h +: 8])] = 1'b1;
+    det_paused = 1'b1;
+    apply_setup(1'b0);
+    det_paused = 1'b0;
+    ->det_resume;
+
+    // Preloaded image in every bank, both halves
+    for (int b = 0; b < 4; b++) begin
+      h    = 2 * b + b % 2;
+      word = 256 * (h % 2) + int'(expect_mem[0][9*(h%2) +: 8]);
+      spi_read(A_HIST + 16'(256 * h + word % 256), v);
+      if (v !== preload_mem[word])
+        fail($sformatf("histogram %0d bin %0d reads %h before any event, preload.hex holds %h",
+                       h, word % 256, v, preload_mem[word]));
+    end
+
+    // Increments that read the memory
+    rated_group(0, 6);
+    check_bank_counts(0);
+
+    // Pair one cycle apart, odd histograms off
+    set_counting(8'h55);
+    chain_group(6);
+    check_bank_counts(1);
+
+    // Pair two cycles apart
+    set_counting(8'hFF);
+    chain_group(10);
+    check_bank_counts(2);
+
+    // After a clear of every histogram
+    spi_write(A_HIST_CLEAR, 32'h0000_00FF);
+    wait_cycles(600);
+    rated_group(14, 16);
+    check_bank_counts(3);
+    check_counters();
+    check_all_matched();
+  endtask
+
+  //============================================================
   // Main sequence
   //============================================================
   initial begin
@@ -2765,6 +2933,7 @@
       "reset_frame": begin det_period_ns = 20.0; det_phase_ns = 4.19;  watchdog_ns = 8.0e6;  end
       "sweep":      begin det_period_ns = 20.0;  det_phase_ns = 6.43;  watchdog_ns = 8.0e6;  end
       "testmode":   begin det_period_ns = 20.0;  det_phase_ns = 8.87;  watchdog_ns = 8.0e6;  end
+      "saturate":   begin det_period_ns = 20.0;  det_phase_ns = 2.53;  watchdog_ns = 8.0e6;  end
       default: begin
         $display("unknown test %s", test_name);
         errors = errors + 1;
@@ -2797,6 +2966,7 @@
       "reset_frame": run_reset_frame();
       "sweep":      run_sweep();
       "testmode":   run_testmode();
+      "saturate":   run_saturate();
       default: ;
     endcase
     wait_cycles(100);
diff -ruN a/tb/sdu_hist_sram_model.v b/tb/sdu_hist_sram_model.v
--- a/tb/sdu_hist_sram_model.v
+++ b/tb/sdu_hist_sram_model.v
@@ -0,0 +1,95 @@
+//==============================================================
+// sdu_hist_sram_model.v  Histogram SRAM model with a preload
+//==============================================================
+`timescale 1ns/1ps
+
+module RM_IHPSG13_2P_512x32_c2_bm_bist (
+  input         A_CLK,
+  input         A_MEN,
+  input         A_WEN,
+  input         A_REN,
+  input  [8:0]  A_ADDR,
+  input  [31:0] A_DIN,
+  input         A_DLY,
+  output [31:0] A_DOUT,
+  input  [31:0] A_BM,
+  input         A_BIST_CLK,
+  input         A_BIST_EN,
+  input         A_BIST_MEN,
+  input         A_BIST_WEN,
+  input         A_BIST_REN,
+  input  [8:0]  A_BIST_ADDR,
+  input  [31:0] A_BIST_DIN,
+  input  [31:0] A_BIST_BM,
+  input         B_CLK,
+  input         B_MEN,
+  input         B_WEN,
+  input         B_REN,
+  input  [8:0]  B_ADDR,
+  input  [31:0] B_DIN,
+  input         B_DLY,
+  output [31:0] B_DOUT,
+  input  [31:0] B_BM,
+  input         B_BIST_CLK,
+  input         B_BIST_EN,
+  input         B_BIST_MEN,
+  input         B_BIST_WEN,
+  input         B_BIST_REN,
+  input  [8:0]  B_BIST_ADDR,
+  input  [31:0] B_BIST_DIN,
+  input  [31:0] B_BIST_BM
+);
+
+  // Kit's behavioral core
+  SRAM_2P_behavioral_bm_bist #(
+    .P_DATA_WIDTH (32),
+    .P_ADDR_WIDTH (9)
+  ) u_core (
+    .A_CLK       (A_CLK),
+    .A_DLY       (A_DLY),
+    .A_MEN       (A_MEN),
+    .A_ADDR      (A_ADDR),
+    .A_DIN       (A_DIN),
+    .A_BM        (A_BM),
+    .A_WEN       (A_WEN),
+    .A_REN       (A_REN),
+    .A_DOUT      (A_DOUT),
+    .A_BIST_EN   (A_BIST_EN),
+    .A_BIST_ADDR (A_BIST_ADDR),
+    .A_BIST_DIN  (A_BIST_DIN),
+    .A_BIST_BM   (A_BIST_BM),
+    .A_BIST_MEN  (A_BIST_MEN),
+    .A_BIST_WEN  (A_BIST_WEN),
+    .A_BIST_REN  (A_BIST_REN),
+    .A_BIST_CLK  (A_BIST_CLK),
+    .B_CLK       (B_CLK),
+    .B_DLY       (B_DLY),
+    .B_MEN       (B_MEN),
+    .B_ADDR      (B_ADDR),
+    .B_DIN       (B_DIN),
+    .B_BM        (B_BM),
+    .B_WEN       (B_WEN),
+    .B_REN       (B_REN),
+    .B_DOUT      (B_DOUT),
+    .B_BIST_EN   (B_BIST_EN),
+    .B_BIST_ADDR (B_BIST_ADDR),
+    .B_BIST_DIN  (B_BIST_DIN),
+    .B_BIST_BM   (B_BIST_BM),
+    .B_BIST_MEN  (B_BIST_MEN),
+    .B_BIST_WEN  (B_BIST_WEN),
+    .B_BIST_REN  (B_BIST_REN),
+    .B_BIST_CLK  (B_BIST_CLK)
+  );
+
+  // Preload of the saturate run
+  // The image is loaded 1 ns into the run, after the simulator's start-up
+  // fill of the array, and while rst_n still holds the banks idle.
+  reg [8*16-1:0] test_name;
+
+  initial
+    if ($value$plusargs("test=%s", test_name) && test_name == "saturate") begin
+      #1;
+      $readmemh("tests/cases/saturate/preload.hex", u_core.mem_arr);
+    end
+
+endmodule
