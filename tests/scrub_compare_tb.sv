`timescale 1ns/1ps
module scrub_compare_tb;

  import flood_model_pkg::*;
  import flood_tb_pkg::*;

  localparam real PERIOD  = 0.75;
  localparam int  POOL    = 32;     // windows that repeat
  localparam int  PASS    = 1024;   // scrub slots of a pass
  localparam int  HISTORY = 32;     // slots kept for pulse attribution
  localparam int  OFFSETS = 9;      // change offsets 0 to 8 after a probe window
  localparam int  SHOWN   = 8;      // differences printed before the run stops

  // CLOCK AND INPUTS
  logic         clk           = 1'b0;
  logic         rst_n         = 1'b0;
  logic         win_valid     = 1'b0;
  logic [127:0] win_data      = '0;
  logic         cfg_enable    = 1'b1;
  logic [11:0]  cfg_threshold = 12'd1;
  logic [7:0]   cfg_ttl       = 8'd8;
  logic [7:0]   cfg_epoch     = 8'd0;
  logic         mbist_start   = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [3:0]   scan_in       = '0;

  always #(PERIOD / 2) clk = ~clk;

  // BOTH RELEASES
  wire        res_valid30,  res_valid31;
  wire        res_hit30,    res_hit31;
  wire        res_insert30, res_insert31;
  wire        busy30,       busy31;
  wire        done30,       done31;
  wire [13:0] fail30,       fail31;
  wire [3:0]  scan_out30,   scan_out31;

  lane_tile_r30 tile30 (
    .clk           (clk),
    .rst_n         (rst_n),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .res_valid     (res_valid30),
    .res_hit       (res_hit30),
    .res_insert    (res_insert30),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .cfg_ttl       (cfg_ttl),
    .cfg_epoch     (cfg_epoch),
    .mbist_start   (mbist_start),
    .mbist_busy    (busy30),
    .mbist_done    (done30),
    .mbist_fail    (fail30),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out30)
  );

  lane_tile tile31 (
    .clk           (clk),
    .rst_n         (rst_n),
    .win_valid     (win_valid),
    .win_data      (win_data),
    .res_valid     (res_valid31),
    .res_hit       (res_hit31),
    .res_insert    (res_insert31),
    .cfg_enable    (cfg_enable),
    .cfg_threshold (cfg_threshold),
    .cfg_ttl       (cfg_ttl),
    .cfg_epoch     (cfg_epoch),
    .mbist_start   (mbist_start),
    .mbist_busy    (busy31),
    .mbist_done    (done31),
    .mbist_fail    (fail31),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out31)
  );

  // DIFFERENCES
  // Edge count, stable at the falling edge where every check runs.
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  int     differences = 0;
  longint first_difference = -1;

  function automatic void difference(string what);
    if (differences < SHOWN)
      $error("cycle %0d: %s", cycle, what);
    if (differences == 0)
      first_difference = cycle;
    differences++;
  endfunction

  function automatic void compare_port(string name, logic [15:0] value30, logic [15:0] value31);
    if (value30 !== value31)
      difference($sformatf("port %s differs: 3.0 %0h, 3.1 %0h", name, value30, value31));
  endfunction

  function automatic void compare_ports();
    compare_port("res_valid", res_valid30, res_valid31);
    compare_port("res_hit", res_hit30, res_hit31);
    compare_port("res_insert", res_insert30, res_insert31);
    compare_port("mbist_busy", busy30, busy31);
    compare_port("mbist_done", done30, done31);
    compare_port("mbist_fail", fail30, fail31);
    compare_port("scan_out", scan_out30, scan_out31);
  endfunction

  // PASS MODEL
  // The rule, applied to the 3.0 tile's registered slot, busy flag, epoch and TTL: an epoch change where
  // the operation takes it, a TTL change, a TTL of 0 or a busy cycle starts a pass again, and a pass covers
  // the next 1,024 scrub slots.
  typedef enum bit [1:0] {NONE, WINDOW, SCRUB} slot_kind;

  typedef struct {
    slot_kind kind;
    bit       in_pass;
    bit       select;        // BIST drives the macro pins in the cycle after this slot's edge
    bit [9:0] counter;       // the scrub pointer, or the window's row 0 counter
  } slot_record;

  slot_record history [HISTORY];
  int         pass_left = PASS;
  logic [7:0] epoch_before;
  logic [7:0] ttl_before;
  bit         armed = 0;
  bit         resetting = 0;

  longint scrubs_in_pass = 0;
  longint scrubs_outside = 0;
  longint passes_ended = 0;

  function automatic slot_record slot(longint edge_number);
    return history[edge_number % HISTORY];
  endfunction

  function automatic void observe_slot();
    slot_record record;
    bit         restart;
    restart = tile30.busy !== 1'b0 || tile30.epoch !== epoch_before || tile30.ttl !== ttl_before
              || tile30.ttl === 8'd0;
    if (restart)
      pass_left = PASS;
    record.kind = tile30.window_valid === 1'b1 ? WINDOW : tile30.u_scrub.scrub === 1'b1 ? SCRUB : NONE;
    record.in_pass = 0;
    record.select = tile30.u_mbist.select === 1'b1;
    record.counter = record.kind == WINDOW ? row_index(signature(tile30.window_data), 0) : tile30.u_scrub.pointer;
    if (record.kind == SCRUB && pass_left > 0) begin
      record.in_pass = 1;
      pass_left--;
      if (pass_left == 0)
        passes_ended++;
    end
    if (armed && record.kind == SCRUB) begin
      if (record.in_pass)
        scrubs_in_pass++;
      else
        scrubs_outside++;
    end
    history[cycle % HISTORY] = record;
    epoch_before = tile30.epoch;
    ttl_before = tile30.ttl;
  endfunction

  // PULSES
  // Macro n as in mbist_fail: ways 0 to 3, then macro m of sketch row r as 4 + 2r + m. The flags are set at
  // the gated clocks' rising edges and judged at the next falling edge of clk.
  localparam int MACROS = 14;

  bit [MACROS-1:0] read30, write30, read31, write31;
  bit [63:0]       write_word30 [MACROS];
  bit [63:0]       write_word31 [MACROS];
  bit [63:0]       write_mask30 [MACROS];
  bit [63:0]       write_mask31 [MACROS];
  int              write_address30 [MACROS];
  int              write_address31 [MACROS];

  longint reads30 = 0, writes30 = 0, reads31 = 0, writes31 = 0;
  longint expected31 = 0;     // 3.0 pulses less those of scrubs outside a pass

  function automatic string macro_name(int macro);
    if (macro < 4)
      return $sformatf("way %0d", macro);
    return $sformatf("sketch row %0d macro %0d", (macro - 4) / 2, (macro - 4) % 2);
  endfunction

  // Reads and sketch writes: 3.1 pulses only where 3.0 does, and never for a scrub outside a pass unless BIST
  // drives the pins. Each 3.0 pulse must come from an operation or from BIST, or the attribution is wrong.
  function automatic void judge_pulse(int macro, string port, bit pulse30, bit pulse31, int stage);
    slot_record source;
    bit         skipped;
    source = slot(cycle - stage);
    skipped = source.kind == SCRUB && !source.in_pass && !slot(cycle - 1).select;
    if (pulse30 && source.kind == NONE && !slot(cycle - 1).select)
      difference($sformatf("bench: %s %s pulse in 3.0 with no operation in slot %0d", macro_name(macro), port,
                           cycle - stage));
    if (pulse31 && !pulse30)
      difference($sformatf("%s %s pulse in 3.1 without one in 3.0 (slot %0d)", macro_name(macro), port,
                           cycle - stage));
    if (pulse31 && skipped)
      difference($sformatf("%s %s pulse in 3.1 on a scrub outside a pass (slot %0d, counter %0d)",
                           macro_name(macro), port, cycle - stage, source.counter));
    if (pulse30 && !skipped)
      expected31++;
  endfunction

  // Drop-table writes come from insert and clear decisions, which are the same in both releases.
  function automatic void judge_drop_write(int macro);
    if (write30[macro] != write31[macro])
      difference($sformatf("%s write pulse in %s only", macro_name(macro), write30[macro] ? "3.0" : "3.1"));
    else if (write30[macro] && (write_address30[macro] != write_address31[macro] || write_word30[macro] != write_word31[macro]))
      difference($sformatf("%s write differs: 3.0 word %0d data %h, 3.1 word %0d data %h", macro_name(macro),
                           write_address30[macro], write_word30[macro], write_address31[macro], write_word31[macro]));
    if (write30[macro])
      expected31++;
  endfunction

  function automatic void judge_sketch_write(int macro);
    judge_pulse(macro, "write", write30[macro], write31[macro], 5);
    if (write30[macro] && write31[macro] && (write_address30[macro] != write_address31[macro]
        || write_mask30[macro] != write_mask31[macro]
        || (write_word30[macro] & write_mask30[macro]) != (write_word31[macro] & write_mask31[macro])))
      difference($sformatf("%s write differs: 3.0 word %0d data %h mask %h, 3.1 word %0d data %h mask %h",
                           macro_name(macro), write_address30[macro], write_word30[macro], write_mask30[macro],
                           write_address31[macro], write_word31[macro], write_mask31[macro]));
  endfunction

  function automatic void count_pulses(int macro);
    reads30 += read30[macro];
    writes30 += write30[macro];
    reads31 += read31[macro];
    writes31 += write31[macro];
  endfunction

  // MACRO WATCH
  for (genvar way = 0; way < 4; way++) begin : ways
    always @(posedge tile30.u_table.ways[way].u_way.u_macro.rclk)
      read30[way] = 1;
    always @(posedge tile31.u_table.ways[way].u_way.u_macro.rclk)
      read31[way] = 1;

    always @(posedge tile30.u_table.ways[way].u_way.u_macro.wclk) begin
      write30[way] = 1;
      write_address30[way] = tile30.u_table.ways[way].u_way.u_macro.waddr_in;
      write_word30[way] = tile30.u_table.ways[way].u_way.u_macro.wdata_in;
    end

    always @(posedge tile31.u_table.ways[way].u_way.u_macro.wclk) begin
      write31[way] = 1;
      write_address31[way] = tile31.u_table.ways[way].u_way.u_macro.waddr_in;
      write_word31[way] = tile31.u_table.ways[way].u_way.u_macro.wdata_in;
    end

    always @(negedge clk) begin
      if (armed) begin
        judge_pulse(way, "read", read30[way], read31[way], 2);
        judge_drop_write(way);
        count_pulses(way);
      end
      read30[way] = 0;
      read31[way] = 0;
      write30[way] = 0;
      write31[way] = 0;
      for (int word = 0; word < 64; word++)
        if (tile30.u_table.ways[way].u_way.u_macro.mem[word] !== tile31.u_table.ways[way].u_way.u_macro.mem[word])
          difference($sformatf("way %0d word %0d differs: 3.0 %h, 3.1 %h", way, word,
                               tile30.u_table.ways[way].u_way.u_macro.mem[word],
                               tile31.u_table.ways[way].u_way.u_macro.mem[word]));
    end
  end

  for (genvar row = 0; row < 5; row++) begin : rows
    for (genvar half = 0; half < 2; half++) begin : macros
      localparam int MACRO = 4 + 2 * row + half;

      always @(posedge tile30.rows[row].u_row.macros[half].u_ram.u_macro.rclk)
        read30[MACRO] = 1;
      always @(posedge tile31.rows[row].u_row.macros[half].u_ram.u_macro.rclk)
        read31[MACRO] = 1;

      always @(posedge tile30.rows[row].u_row.macros[half].u_ram.u_macro.wclk) begin
        write30[MACRO] = 1;
        write_address30[MACRO] = tile30.rows[row].u_row.macros[half].u_ram.u_macro.waddr_in;
        write_word30[MACRO] = tile30.rows[row].u_row.macros[half].u_ram.u_macro.wdata_in;
        write_mask30[MACRO] = tile30.rows[row].u_row.macros[half].u_ram.u_macro.wmask_in;
      end

      always @(posedge tile31.rows[row].u_row.macros[half].u_ram.u_macro.wclk) begin
        write31[MACRO] = 1;
        write_address31[MACRO] = tile31.rows[row].u_row.macros[half].u_ram.u_macro.waddr_in;
        write_word31[MACRO] = tile31.rows[row].u_row.macros[half].u_ram.u_macro.wdata_in;
        write_mask31[MACRO] = tile31.rows[row].u_row.macros[half].u_ram.u_macro.wmask_in;
      end

      always @(negedge clk) begin
        if (armed) begin
          judge_pulse(MACRO, "read", read30[MACRO], read31[MACRO], 2);
          judge_sketch_write(MACRO);
          count_pulses(MACRO);
        end
        read30[MACRO] = 0;
        read31[MACRO] = 0;
        write30[MACRO] = 0;
        write31[MACRO] = 0;
        for (int word = 0; word < 128; word++)
          if (tile30.rows[row].u_row.macros[half].u_ram.u_macro.mem[word]
              !== tile31.rows[row].u_row.macros[half].u_ram.u_macro.mem[word])
            difference($sformatf("sketch row %0d macro %0d word %0d differs: 3.0 %h, 3.1 %h", row, half, word,
                                 tile30.rows[row].u_row.macros[half].u_ram.u_macro.mem[word],
                                 tile31.rows[row].u_row.macros[half].u_ram.u_macro.mem[word]));
      end
    end
  end

  // TARGETED WINDOWS
  // A window whose five row counters are all one counter and whose set is that counter's low six bits, as a
  // scrub operation takes them. Signature and hashes are linear over GF(2), and these 56 conditions have
  // rank 48 on the signature, so an elimination gives a solution and 16 free signature bits for the tag.
  bit [63:0] basis_image [64];
  bit [63:0] basis_signature [64];
  int        basis_pivot [64];
  int        basis_size = 0;
  bit [63:0] kernel [$];

  function automatic bit [63:0] scrub_image(bit [63:0] sig);
    bit [63:0] image;
    image = '0;
    image[5:0] = set_of(sig);
    for (int row = 0; row < 5; row++)
      image[6 + 10 * row +: 10] = row_index(sig, row);
    return image;
  endfunction

  function automatic void build_basis();
    bit [63:0] image;
    bit [63:0] sig;
    int        pivot;
    for (int j = 0; j < 64; j++) begin
      sig = 64'd1 << j;
      image = scrub_image(sig);
      for (int p = 0; p < basis_size; p++)
        if (image[basis_pivot[p]]) begin
          image ^= basis_image[p];
          sig ^= basis_signature[p];
        end
      if (image == 0) begin
        kernel.push_back(sig);
        continue;
      end
      pivot = 0;
      while (!image[pivot])
        pivot++;
      basis_image[basis_size] = image;
      basis_signature[basis_size] = sig;
      basis_pivot[basis_size] = pivot;
      basis_size++;
    end
  endfunction

  function automatic bit [127:0] window_on_counter(flood_random random, bit [9:0] counter);
    bit [127:0] window;
    bit [63:0]  wanted;
    bit [63:0]  change;
    bit [63:0]  sig;
    window = random.next128();
    wanted = '0;
    wanted[5:0] = counter[5:0];
    for (int row = 0; row < 5; row++)
      wanted[6 + 10 * row +: 10] = counter;
    wanted ^= scrub_image(signature(window));
    change = '0;
    for (int p = 0; p < basis_size; p++)
      if (wanted[basis_pivot[p]]) begin
        wanted ^= basis_image[p];
        change ^= basis_signature[p];
      end
    if (wanted != 0)
      $fatal(1, "bench: no window reaches counter %0d", counter);
    window ^= window_for_signature(change);
    sig = signature(window);
    if (set_of(sig) != counter[5:0] || row_index(sig, 4) != counter)
      $fatal(1, "bench: the window for counter %0d misses it", counter);
    return window;
  endfunction

  // COVERAGE
  typedef enum int {EPOCH_STEP, EPOCH_JUMP, TTL_TO_ZERO, TTL_FROM_ZERO, TTL_CHANGE} change_kind;
  localparam int CHANGES = 5;
  string change_names [CHANGES] = '{"epoch +1", "epoch jump", "TTL to 0", "TTL from 0", "TTL change"};

  longint probe_inserts [CHANGES][OFFSETS];
  longint probe_inserts_outside [CHANGES][OFFSETS];
  longint jumps_by_16 = 0, jumps_by_128 = 0, jumps_other = 0;
  longint epoch_steps = 0, epoch_wraps = 0;
  longint ttl_zero_long = 0;             // TTL 0 stretches over 2,048 cycles
  longint clears_in_pass = 0, clears_outside = 0;
  longint collisions_in_pass = 0, collisions_outside = 0;
  longint bist_mid_pass = 0, resets_mid_pass = 0, bist_starts = 0, resets = 0;
  longint enable_changes = 0;
  longint windows = 0, hits = 0, inserts = 0;

  // Window and scrub on one counter within three slots, the distance over which the sketch forwards.
  function automatic void count_collisions();
    slot_record now;
    slot_record earlier;
    now = slot(cycle);
    for (int distance = 1; distance <= 3; distance++) begin
      earlier = slot(cycle - distance);
      if ((now.kind == SCRUB && earlier.kind == WINDOW || now.kind == WINDOW && earlier.kind == SCRUB)
          && now.counter == earlier.counter) begin
        if (now.kind == SCRUB ? now.in_pass : earlier.in_pass)
          collisions_in_pass++;
        else
          collisions_outside++;
      end
    end
  endfunction

  // A clear decision registers at the edge five slots after its scrub.
  function automatic void count_results();
    slot_record source;
    if (res_valid30 === 1'b1)
      windows++;
    if (res_valid30 === 1'b1 && res_hit30 === 1'b1)
      hits++;
    if (res_insert30 === 1'b1)
      inserts++;
    if (tile30.u_insert.recent_way[3:0] !== 4'd0 && res_insert30 === 1'b0) begin
      source = slot(cycle - 5);
      if (source.kind != SCRUB)
        difference($sformatf("bench: a clear decision with no scrub in slot %0d", cycle - 5));
      else if (source.in_pass)
        clears_in_pass++;
      else
        clears_outside++;
    end
  endfunction

  // STIMULUS
  // The run moves through phases of random length: steady epochs longer than a pass, fast epoch and TTL
  // changes, TTL 0 stretches, and probes. A probe puts an inserting window on the counter and set of the next
  // scrub slot, leaves scrub slots after it, and makes one change at an offset of 0 to 8 slots from the
  // window, each kind of change sweeping its offsets in turn. Half the probes first wait for the pass to end.
  typedef enum int {STEADY, CHURN, TTL_ZERO, PROBE} phase_kind;

  flood_random random;
  bit [127:0]  pool [POOL];
  phase_kind   phase = STEADY;
  longint      phase_left = 3000;
  int          load = 50;            // percent of slots with a window
  int          epoch_period = 400;   // mean slots between epoch steps in CHURN
  int          reset_left = 20;
  bit [7:0]    ttl_nonzero = 8'd8;
  longint      ttl_zero_slots = 0;

  typedef enum int {PROBE_GAP, PROBE_WAIT, PROBE_SHOT, PROBE_AFTER} probe_state_kind;

  probe_state_kind probe_state = PROBE_GAP;
  longint          probe_wait = 0;
  change_kind      probe_change;
  int              probe_offset;
  int              probe_after;
  bit              probe_outside;
  longint          probe_slot;
  int              next_offset [CHANGES][2];

  function automatic bit [7:0] random_ttl();
    int value;
    value = random.range(1, 127);
    if (random.percent(60))
      value = random.range(1, 12);
    return 8'(value);
  endfunction

  function automatic void epoch_step();
    cfg_epoch = cfg_epoch + 8'd1;
    epoch_steps++;
    if (cfg_epoch == 8'd0)
      epoch_wraps++;
  endfunction

  function automatic void epoch_jump();
    int choice;
    int value;
    choice = random.below(3);
    if (choice == 0) begin
      cfg_epoch = cfg_epoch + 8'd16;
      jumps_by_16++;
    end else if (choice == 1) begin
      cfg_epoch = cfg_epoch + 8'd128;
      jumps_by_128++;
    end else begin
      value = random.range(2, 254);
      cfg_epoch = cfg_epoch + 8'(value);
      jumps_other++;
    end
  endfunction

  function automatic void apply_change(change_kind kind);
    case (kind)
      EPOCH_STEP: epoch_step();
      EPOCH_JUMP: epoch_jump();
      TTL_TO_ZERO: cfg_ttl = 8'd0;
      TTL_FROM_ZERO: cfg_ttl = ttl_nonzero;
      default: begin
        ttl_nonzero = random_ttl();
        if (ttl_nonzero == cfg_ttl)
          ttl_nonzero = cfg_ttl % 8'd127 + 8'd1;
        cfg_ttl = ttl_nonzero;
      end
    endcase
  endfunction

  // Pointer of the next scrub slot after the slot now in the tile's slot register.
  function automatic bit [9:0] next_scrub_counter();
    return tile30.u_scrub.pointer + 10'(tile30.u_scrub.scrub === 1'b1);
  endfunction

  function automatic bit [127:0] traffic_window();
    int choice;
    int index;
    choice = random.below(100);
    if (choice < 60) begin
      index = random.below(POOL);
      index = index % (random.below(POOL) + 1);
      return pool[index];
    end
    if (choice < 85)
      return random.next128();
    if (random.percent(50))
      return window_on_counter(random, next_scrub_counter());
    return window_on_counter(random, next_scrub_counter() - 10'd1);
  endfunction

  function automatic void start_phase();
    int choice;
    choice = random.below(100);
    if (choice < 30) begin
      phase = STEADY;
      phase_left = random.range(3000, 30000);
    end else if (choice < 50) begin
      phase = CHURN;
      phase_left = random.range(1000, 6000);
      epoch_period = random.range(20, 800);
    end else if (choice < 65) begin
      phase = TTL_ZERO;
      phase_left = random.range(300, 4000);
      cfg_ttl = 8'd0;
    end else begin
      phase = PROBE;
      phase_left = random.range(4000, 16000);
      probe_state = PROBE_GAP;
      probe_wait = random.range(4, 40);
    end
    load = random.range(0, 95);
    if (random.percent(30))
      load = random.range(0, 10);
    // A fresh probe window inserts only at threshold 1.
    if (phase == PROBE || random.percent(50))
      cfg_threshold = 12'd1;
    else
      cfg_threshold = 12'(random.range(2, 6));
  endfunction

  function automatic void end_phase();
    if (cfg_ttl == 8'd0)
      cfg_ttl = ttl_nonzero;
  endfunction

  // Resets, BIST starts and lane enable changes come in every phase, more often mid_pass a pass.
  function automatic void drive_events();
    bit mid_pass;
    mid_pass = pass_left > 0 && pass_left < PASS && tile30.busy === 1'b0;
    mbist_start = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      rst_n = reset_left == 0;
      return;
    end
    if (probe_state == PROBE_SHOT || probe_state == PROBE_AFTER)
      return;
    if (random.below(mid_pass ? 20000 : 60000) == 0) begin
      reset_left = random.range(1, 20);
      rst_n = 1'b0;
      resets++;
      if (mid_pass)
        resets_mid_pass++;
      return;
    end
    if (random.below(mid_pass ? 15000 : 60000) == 0 && tile30.busy === 1'b0) begin
      mbist_start = 1'b1;
      bist_starts++;
      if (mid_pass)
        bist_mid_pass++;
    end
    if (random.below(cfg_enable ? 6000 : 300) == 0) begin
      cfg_enable = ~cfg_enable;
      enable_changes++;
    end
  endfunction

  function automatic void drive_traffic(int percent);
    win_valid = random.percent(percent);
    win_data = traffic_window();
  endfunction

  function automatic void drive_probe();
    case (probe_state)
      PROBE_GAP: begin
        drive_traffic(load);
        if (--probe_wait <= 0) begin
          probe_change = change_kind'(random.below(CHANGES));
          probe_outside = random.percent(50) && probe_change != TTL_FROM_ZERO;
          probe_offset = next_offset[probe_change][probe_outside];
          next_offset[probe_change][probe_outside] = (probe_offset + 1) % OFFSETS;
          if (probe_change == TTL_FROM_ZERO)
            cfg_ttl = 8'd0;
          else if (cfg_ttl == 8'd0)
            cfg_ttl = ttl_nonzero;
          probe_wait = 4000;
          probe_state = PROBE_WAIT;
        end
      end
      PROBE_WAIT: begin
        // A window would start no pass, but idle slots end it sooner.
        drive_traffic(probe_outside ? 5 : load);
        probe_wait--;
        if ((!probe_outside || pass_left == 0 || probe_wait <= 0) && tile30.busy === 1'b0 && reset_left == 0
            && cfg_enable && tile30.lane_enable === 1'b1)
          probe_state = PROBE_SHOT;
      end
      PROBE_SHOT: begin
        win_valid = 1'b1;
        win_data = window_on_counter(random, next_scrub_counter());
        probe_slot = cycle + 1;
        probe_after = 0;
        if (probe_offset == 0)
          apply_change(probe_change);
        probe_state = PROBE_AFTER;
      end
      default: begin
        probe_after++;
        drive_traffic(15);
        if (probe_after == probe_offset)
          apply_change(probe_change);
        if (probe_after >= OFFSETS + 2) begin
          probe_state = PROBE_GAP;
          probe_wait = random.percent(70) ? random.range(4, 60) : random.range(60, 1500);
        end
      end
    endcase
  endfunction

  // The probe window's insert registers at the edge five slots after it.
  function automatic void count_probe();
    if (phase == PROBE && probe_state != PROBE_SHOT && cycle == probe_slot + 5 && res_insert30 === 1'b1) begin
      probe_inserts[probe_change][probe_offset]++;
      if (slot(probe_slot + 1).kind == SCRUB && !slot(probe_slot + 1).in_pass)
        probe_inserts_outside[probe_change][probe_offset]++;
    end
  endfunction

  function automatic void drive_inputs();
    drive_events();
    if (random.below(400) == 0)
      pool[random.below(POOL)] = random.next128();
    scan_in = 4'(random.below(16));

    if (--phase_left <= 0 && (phase != PROBE || probe_state == PROBE_GAP)) begin
      end_phase();
      start_phase();
    end

    case (phase)
      STEADY: drive_traffic(load);
      CHURN: begin
        drive_traffic(load);
        if (random.below(epoch_period) == 0) begin
          if (random.percent(90))
            epoch_step();
          else
            epoch_jump();
        end
        if (random.below(3 * epoch_period) == 0) begin
          if (cfg_ttl == 8'd0 || random.percent(80))
            apply_change(TTL_CHANGE);
          else
            cfg_ttl = 8'd0;
        end
      end
      TTL_ZERO: drive_traffic(load);
      default: drive_probe();
    endcase

    if (cfg_ttl == 8'd0)
      ttl_zero_slots++;
    else begin
      if (ttl_zero_slots > 2 * PASS)
        ttl_zero_long++;
      ttl_zero_slots = 0;
    end
  endfunction

  // REPORT
  function automatic int coverage_misses(bit require_wrap);
    int misses;
    misses = 0;
    for (int kind = 0; kind < CHANGES; kind++)
      for (int offset = 0; offset < OFFSETS; offset++)
        if (probe_inserts[kind][offset] == 0) begin
          $display("coverage: no probe insert before a change '%s' at offset %0d", change_names[kind], offset);
          misses++;
        end
    for (int offset = 2; offset <= 4; offset++)
      if (probe_inserts_outside[TTL_TO_ZERO][offset] == 0) begin
        $display("coverage: no probe insert outside a pass before TTL 0 at offset %0d", offset);
        misses++;
      end
    if (clears_outside == 0) begin
      $display("coverage: no clear decision outside a pass");
      misses++;
    end
    if (collisions_in_pass == 0 || collisions_outside == 0) begin
      $display("coverage: no window and scrub on one counter %s", collisions_in_pass == 0 ? "in a pass" : "outside a pass");
      misses++;
    end
    if (jumps_by_16 == 0 || jumps_by_128 == 0 || jumps_other == 0) begin
      $display("coverage: an epoch jump of 16, of 128 or of another size is missing");
      misses++;
    end
    if (bist_mid_pass == 0 || resets_mid_pass == 0) begin
      $display("coverage: no %s in the middle of a pass", bist_mid_pass == 0 ? "BIST start" : "reset");
      misses++;
    end
    if (ttl_zero_long == 0) begin
      $display("coverage: no TTL 0 stretch longer than %0d cycles", 2 * PASS);
      misses++;
    end
    if (passes_ended == 0 || scrubs_outside == 0 || enable_changes == 0) begin
      $display("coverage: no pass ended, no scrub outside a pass or no lane enable change");
      misses++;
    end
    if (require_wrap && (epoch_wraps == 0 || epoch_steps < 256)) begin
      $display("coverage: the epoch did not take 256 steps of 1 and wrap in one");
      misses++;
    end
    return misses;
  endfunction

  function automatic void report(longint seed);
    longint pulses30;
    longint pulses31;
    pulses30 = reads30 + writes30;
    pulses31 = reads31 + writes31;
    $display("seed %0d: %0d cycles, %0d resets (%0d in a pass), %0d BIST starts (%0d in a pass), %0d lane enable changes",
             seed, cycle, resets, resets_mid_pass, bist_starts, bist_mid_pass, enable_changes);
    $display("traffic: %0d windows, %0d hits, %0d inserts, %0d clears in a pass, %0d clears outside",
             windows, hits, inserts, clears_in_pass, clears_outside);
    $display("scrub slots: %0d in a pass, %0d outside, %0d passes ended", scrubs_in_pass, scrubs_outside, passes_ended);
    $display("epoch: %0d steps of 1, %0d wraps, jumps of 16: %0d, of 128: %0d, other: %0d; TTL 0 stretches over %0d cycles: %0d",
             epoch_steps, epoch_wraps, jumps_by_16, jumps_by_128, jumps_other, 2 * PASS, ttl_zero_long);
    $display("window and scrub on one counter: %0d in a pass, %0d outside", collisions_in_pass, collisions_outside);
    for (int kind = 0; kind < CHANGES; kind++) begin
      string line;
      line = "";
      for (int offset = 0; offset < OFFSETS; offset++)
        line = {line, $sformatf(" %0d/%0d", probe_inserts[kind][offset], probe_inserts_outside[kind][offset])};
      $display("probe inserts, all/outside a pass, offsets 0 to 8, %s:%s", change_names[kind], line);
    end
    $display("pulses 3.0: %0d reads, %0d writes, %0d in all", reads30, writes30, pulses30);
    $display("pulses 3.1: %0d reads, %0d writes, %0d in all (%0d by the pass model)", reads31, writes31, pulses31,
             expected31);
    if (pulses30 > 0)
      $display("saving: %0d pulses, %0.1f%% of 3.0's", pulses30 - pulses31, 100.0 * (pulses30 - pulses31) / pulses30);
  endfunction

  // RUN
  initial begin
    longint seed;
    longint cycles;
    bit     require_wrap;
    int     misses;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 100000;
    require_wrap = $test$plusargs("require_wrap");
    random = new(64'(seed));
    foreach (pool[i])
      pool[i] = random.next128();
    build_basis();
    if (basis_size != 48 || kernel.size() != 16)
      $fatal(1, "bench: the scrub image has rank %0d, not 48", basis_size);
    start_phase();
    phase = STEADY;
    phase_left = 3000;

    while (cycle < cycles && differences == 0) begin
      @(negedge clk);
      observe_slot();
      // Pulses count from the first edge after the reset has cleared every enable of the macro clock gates.
      armed = armed || resetting;
      resetting = tile30.reset_n === 1'b0 && tile30.busy === 1'b1;
      if (armed) begin
        compare_ports();
        count_collisions();
        count_results();
        count_probe();
      end
      drive_inputs();
    end

    // The macro checks of the last edge run at this falling edge too.
    #(PERIOD / 4);
    report(seed);
    if (differences > 0)
      $display("SCRUB COMPARE FAIL: %0d differences, the first at cycle %0d", differences, first_difference);
    else begin
      misses = coverage_misses(require_wrap);
      if (expected31 != reads31 + writes31)
        $error("SCRUB COMPARE FAIL: 3.1 gave %0d pulses where the pass model needs %0d", reads31 + writes31, expected31);
      else if (misses > 0)
        $error("SCRUB COMPARE FAIL: %0d coverage items missing", misses);
      else
        $display("SCRUB COMPARE PASS: ports and macro contents equal in %0d cycles", cycle);
    end
    $finish;
  end

endmodule
