`timescale 1ns/1ps
module compare_tile_tb;

  import flood_tb_pkg::*;

  localparam real PERIOD = 0.75;
  localparam int  POOL   = 32;   // windows that repeat
  localparam int  SHOWN  = 10;   // differing cycles printed before the run stops

  // CLOCK AND INPUTS
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         win_valid     = 1'b0;
  logic [127:0] win_data      = '0;
  logic         cfg_enable    = 1'b1;
  logic [11:0]  cfg_threshold = 12'd16;
  logic [7:0]   cfg_ttl       = 8'd8;
  logic [7:0]   cfg_epoch     = 8'd0;
  logic         mbist_start   = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [3:0]   scan_in       = '0;

  always #(PERIOD / 2) clk = ~clk;

  // BOTH COPIES
  wire        original_res_valid,  mutant_res_valid;
  wire        original_res_hit,    mutant_res_hit;
  wire        original_res_insert, mutant_res_insert;
  wire        original_busy,       mutant_busy;
  wire        original_done,       mutant_done;
  wire [13:0] original_fail,       mutant_fail;
  wire [3:0]  original_scan_out,   mutant_scan_out;

  lane_tile original (
    .clk           (clk),
    .rst_n         (rst_n),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .res_valid     (original_res_valid),
    .res_hit       (original_res_hit),
    .res_insert    (original_res_insert),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .cfg_ttl       (cfg_ttl),
    .cfg_epoch     (cfg_epoch),
    .mbist_start   (mbist_start),
    .mbist_busy    (original_busy),
    .mbist_done    (original_done),
    .mbist_fail    (original_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (original_scan_out)
  );

  lane_tile_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .res_valid     (mutant_res_valid),
    .res_hit       (mutant_res_hit),
    .res_insert    (mutant_res_insert),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .cfg_ttl       (cfg_ttl),
    .cfg_epoch     (cfg_epoch),
    .mbist_start   (mbist_start),
    .mbist_busy    (mutant_busy),
    .mbist_done    (mutant_done),
    .mbist_fail    (mutant_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out)
  );

  // COMPARE
  longint cycle = 0;
  longint first_difference = -1;
  int     differing_cycles = 0;

  function automatic bit differs(string name, logic [63:0] original_value, logic [63:0] mutant_value);
    if (original_value === mutant_value)
      return 0;
    if (differing_cycles < SHOWN)
      $display("cycle %0d: %s is %0h in the original and %0h in the mutant", cycle, name, original_value,
               mutant_value);
    return 1;
  endfunction

  function automatic bit compare_outputs();
    bit any;
    any = 0;
    any |= differs("res_valid", original_res_valid, mutant_res_valid);
    any |= differs("res_hit", original_res_hit, mutant_res_hit);
    any |= differs("res_insert", original_res_insert, mutant_res_insert);
    any |= differs("mbist_busy", original_busy, mutant_busy);
    any |= differs("mbist_done", original_done, mutant_done);
    any |= differs("mbist_fail", original_fail, mutant_fail);
    any |= differs("scan_out", original_scan_out, mutant_scan_out);
    return any;
  endfunction

  // STIMULUS
  // Resets of 1 to 3 cycles and of up to 200, BIST starts in and out of a run, test_mode high about half
  // the time, configuration changes, and windows drawn mostly from a small pool so that they cross the
  // threshold, insert and hit.
  flood_random random;
  bit [127:0]  pool [POOL];
  int          reset_left = 20;
  longint      resets = 1;
  longint      bist_starts = 0;
  longint      bist_runs = 0;
  longint      failing_runs = 0;
  logic        done_before = 1'b0;
  longint      test_mode_cycles = 0;
  longint      windows = 0;
  longint      hits = 0;
  longint      inserts = 0;

  task automatic drive_inputs();
    if (reset_left > 0) begin
      reset_left--;
      rst_n = 1'b0;
    end else begin
      rst_n = 1'b1;
      if (random.below(3000) == 0) begin
        reset_left = random.percent(50) ? random.range(0, 2) : random.range(3, 199);
        rst_n = 1'b0;
        resets++;
      end
    end

    mbist_start = random.below(4000) == 0 || (mbist_start && random.percent(50));
    if (mbist_start)
      bist_starts++;

    if (random.below(2000) == 0)
      test_mode = ~test_mode;
    if (random.below(cfg_enable ? 5000 : 500) == 0)
      cfg_enable = ~cfg_enable;
    if (random.below(5000) == 0)
      cfg_threshold = 12'(random.range(1, 24));
    if (random.below(5000) == 0)
      cfg_ttl = 8'(random.range(1, 15));
    if (random.below(1500) == 0)
      cfg_epoch = random.percent(90) ? cfg_epoch + 8'd1 : 8'(random.below(256));
    if (random.below(500) == 0)
      pool[random.below(POOL)] = random.next128();

    win_valid = random.percent(80);
    if (random.percent(75))
      win_data = pool[random.below(POOL) % (random.below(POOL) + 1)];
    else
      win_data = random.next128();
    scan_in = 4'(random.below(16));
  endtask

  // RUN
  initial begin
    longint seed;
    longint cycles;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    random = new(64'(seed));
    foreach (pool[i])
      pool[i] = random.next128();

    while (cycle < cycles && (first_difference < 0 || cycle < first_difference + 16)) begin
      @(negedge clk);
      if (compare_outputs()) begin
        if (first_difference < 0)
          first_difference = cycle;
        differing_cycles++;
      end
      if (test_mode)
        test_mode_cycles++;
      if (original_res_valid === 1'b1)
        windows++;
      if (original_res_valid === 1'b1 && original_res_hit === 1'b1)
        hits++;
      if (original_res_insert === 1'b1)
        inserts++;
      if (original_done === 1'b1 && done_before !== 1'b1) begin
        bist_runs++;
        if (original_fail !== '0)
          failing_runs++;
      end
      done_before = original_done;
      drive_inputs();
      cycle++;
    end

    $display("seed %0d: %0d cycles, %0d resets, %0d cycles with mbist_start, %0d BIST runs (%0d failing), test_mode high in %0d%%, %0d results, %0d hits, %0d inserts",
             seed, cycle, resets, bist_starts, bist_runs, failing_runs, 100 * test_mode_cycles / cycle, windows, hits,
             inserts);
    if (first_difference >= 0)
      $display("COMPARE DIFFER: first at cycle %0d", first_difference);
    else
      $display("COMPARE SAME: no output differed in %0d cycles", cycle);
    $finish;
  end

endmodule
