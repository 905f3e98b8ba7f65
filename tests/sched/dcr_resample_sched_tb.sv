// Output line scheduler bench
`timescale 1ns/1ps

module dcr_resample_sched_tb;

  localparam int TAPS = 8;
  localparam int PROGRESS = 20000;
  localparam int WATCHDOG = 10000;
  localparam int unsigned MASK20 = 32'hFFFFF;

  logic        core_clk = 1'b0;
  logic        core_rst;
  logic        clear;
  logic        pop;
  logic [15:0] line_index;
  logic [19:0] rec_pos;
  logic [19:0] rec_verr;
  logic [15:0] rec_yaw;
  logic [23:0] rec_jitter;
  logic [19:0] out_pitch;
  logic [15:0] phase_scale;
  logic        issue;
  logic        ready;
  logic        desc_valid;
  logic        desc_yield;
  logic [3:0]  desc_phase;
  logic [19:0] desc_verr;
  logic [15:0] desc_yaw;
  logic [23:0] desc_jitter;
  logic        read_strobe;
  logic [31:0] read_word;
  logic        read_valid;

  int unsigned seed = 1;
  int          slots = 100000;
  int          normal_cycles = 7;
  int          drop_cycles = 19;
  int          decision_limit = 19;

  dcr_resample_sched #(
    .TAPS (TAPS)
  ) u_dut (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .clear       (clear),
    .pop         (pop),
    .line_index  (line_index),
    .rec_pos     (rec_pos),
    .rec_verr    (rec_verr),
    .rec_yaw     (rec_yaw),
    .rec_jitter  (rec_jitter),
    .out_pitch   (out_pitch),
    .phase_scale (phase_scale),
    .issue       (issue),
    .ready       (ready),
    .desc_valid  (desc_valid),
    .desc_yield  (desc_yield),
    .desc_phase  (desc_phase),
    .desc_verr   (desc_verr),
    .desc_yaw    (desc_yaw),
    .desc_jitter (desc_jitter),
    .read_strobe (read_strobe),
    .read_word   (read_word),
    .read_valid  (read_valid)
  );

  always #0.4445 core_clk = ~core_clk;

  function automatic int unsigned pick(input int unsigned low, input int unsigned high);
    return low + ($urandom % (high - low + 1));
  endfunction

  // Reference state, the iterative rule
  int unsigned ref_line;
  int unsigned ref_next;
  int unsigned ref_drops;
  bit          ref_yield;
  int unsigned ref_phase;
  int unsigned slot_drops;

  task automatic reference_slot(input int unsigned position, input int unsigned pitch, input int unsigned scale);
    longint distance;
    longint phase;
    ref_yield = 1'b0;
    ref_phase = 0;
    slot_drops = 0;
    if (ref_line < TAPS - 1) begin
      if (ref_line == TAPS - 2) begin
        ref_next = (position + pitch) & MASK20;
      end
    end else begin
      distance = longint'((position - ref_next) & MASK20);
      if (distance >= 64'sd524288) begin
        distance -= 64'sd1048576;
      end
      phase = (distance * longint'(scale)) >>> 16;
      while (distance >= 0 && phase > 15) begin
        slot_drops++;
        ref_next = (ref_next + pitch) & MASK20;
        distance -= longint'(pitch);
        phase = (distance * longint'(scale)) >>> 16;
      end
      if (distance >= 0) begin
        ref_yield = 1'b1;
        ref_phase = int'(phase);
        ref_next = (ref_next + pitch) & MASK20;
      end
    end
    ref_drops = (ref_drops + slot_drops > 32'hFFFF) ? 32'hFFFF : ref_drops + slot_drops;
    ref_line++;
  endtask

  // Results
  int slot_count = 0;
  int swath_count = 0;
  int yield_errors = 0;
  int phase_errors = 0;
  int position_errors = 0;
  int drop_errors = 0;
  int record_errors = 0;
  int timing_errors = 0;
  int worst_cycles = 0;
  int worst_normal = 0;
  int worst_single = 0;
  int least_single = WATCHDOG;
  int worst_multi = 0;
  int least_multi = WATCHDOG;
  int least_normal = WATCHDOG;
  int early_slots = 0;
  int empty_slots = 0;
  int normal_yields = 0;
  int carried_yields = 0;
  int dropped_yields = 0;
  int dropped_empty = 0;
  int single_slots = 0;
  int multi_slots = 0;
  int saturated_slots = 0;
  int longest_drop_run = 0;
  int zero_scale_slots = 0;

  task automatic report_error(input string what, input int unsigned got, input int unsigned expected,
                              input int unsigned pitch, input int unsigned scale, input int unsigned position);
    if (yield_errors + phase_errors + position_errors + drop_errors + record_errors < 20) begin
      $display("sched: FAIL slot %0d line %0d %s %0d, expected %0d (OUT_PITCH %0d PHASE_SCALE %0d P %0d)",
               slot_count, ref_line - 1, what, got, expected, pitch, scale, position);
    end
  endtask

  // Read DROP_COUNT through the read port
  task automatic read_drop_count(output int unsigned value);
    int wait_cycles = 0;
    @(negedge core_clk);
    read_strobe = 1'b1;
    @(negedge core_clk);
    read_strobe = 1'b0;
    while (!read_valid && wait_cycles < 8) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    value = read_word;
  endtask

  // Start a swath in the scheduler and the rule
  task automatic start_swath();
    clear = 1'b1;
    @(negedge core_clk);
    clear = 1'b0;
    ref_line = 0;
    ref_next = 0;
    ref_drops = 0;
  endtask

  // Run one slot and compare it with the rule
  task automatic run_slot(input int unsigned position, input int unsigned pitch, input int unsigned scale);
    int cycles = 0;
    int unsigned drop_word;
    logic [19:0] verr;
    logic [15:0] yaw;
    logic [23:0] jitter;

    // present the record
    repeat (pick(0, 2)) @(negedge core_clk);
    verr = 20'($urandom);
    yaw = 16'($urandom);
    jitter = 24'($urandom);
    rec_pos = 20'(position);
    rec_verr = verr;
    rec_yaw = yaw;
    rec_jitter = jitter;
    out_pitch = 20'(pitch);
    phase_scale = 16'(scale);
    line_index = 16'(ref_line);
    if (!ready) begin
      timing_errors++;
      $display("sched: FAIL slot %0d scheduler not ready", slot_count);
    end
    pop = 1'b1;
    @(posedge core_clk);
    #0.1;
    pop = 1'b0;
    rec_pos = 20'($urandom);

    // time the decision
    while (!desc_valid && cycles < WATCHDOG) begin
      @(posedge core_clk);
      #0.1;
      cycles++;
    end
    reference_slot(position, pitch, scale);
    if (!desc_valid) begin
      timing_errors++;
      $display("sched: FAIL slot %0d no descriptor after %0d cycles", slot_count, WATCHDOG);
    end
    if (cycles > worst_cycles) worst_cycles = cycles;
    if (slot_drops > 1) begin
      if (cycles > worst_multi) worst_multi = cycles;
      if (cycles < least_multi) least_multi = cycles;
    end else if (slot_drops == 1) begin
      if (cycles > worst_single) worst_single = cycles;
      if (cycles < least_single) least_single = cycles;
    end else if (ref_yield) begin
      if (cycles > worst_normal) worst_normal = cycles;
      if (cycles < least_normal) least_normal = cycles;
    end

    // compare the descriptor
    if (desc_yield !== ref_yield) begin
      yield_errors++;
      report_error("desc_yield", int'(desc_yield), int'(ref_yield), pitch, scale, position);
    end else if (ref_yield && desc_phase !== 4'(ref_phase)) begin
      phase_errors++;
      report_error("desc_phase", int'(desc_phase), ref_phase, pitch, scale, position);
    end
    if (u_dut.next_position !== 20'(ref_next)) begin
      position_errors++;
      report_error("next position", int'(u_dut.next_position), ref_next, pitch, scale, position);
    end
    if (desc_verr !== verr || desc_yaw !== yaw || desc_jitter !== jitter) begin
      record_errors++;
      report_error("record fields", 0, 0, pitch, scale, position);
    end
    read_drop_count(drop_word);
    if (drop_word !== ref_drops) begin
      drop_errors++;
      report_error("DROP_COUNT", drop_word, ref_drops, pitch, scale, position);
    end

    // count the kind of slot
    if (ref_line <= TAPS - 1) early_slots++;
    else if (slot_drops > 0 && ref_yield) dropped_yields++;
    else if (slot_drops > 0) dropped_empty++;
    else if (ref_yield && ref_phase > 7) carried_yields++;
    else if (ref_yield) normal_yields++;
    else empty_slots++;
    if (slot_drops == 1) single_slots++;
    if (slot_drops > 1) multi_slots++;
    if (ref_drops == 32'hFFFF) saturated_slots++;
    if (int'(slot_drops) > longest_drop_run) longest_drop_run = int'(slot_drops);
    if (scale == 0 && ref_line > TAPS - 1) zero_scale_slots++;

    // start the slot
    repeat (pick(0, 3)) @(negedge core_clk);
    issue = 1'b1;
    @(negedge core_clk);
    issue = 1'b0;
    slot_count++;
    if (slot_count % PROGRESS == 0) begin
      $display("sched: %0d slots in %0d swaths, worst %0d cycles, %0d errors", slot_count, swath_count,
               worst_cycles, yield_errors + phase_errors + position_errors + drop_errors + record_errors);
    end
  endtask

  // Reset and clear checks
  localparam int unsigned SWEEP_BASE = 32'h0_1000;
  localparam int unsigned SWEEP_PITCH = 256;
  localparam int unsigned SWEEP_SCALE = 2048;
  localparam string DECISION_STATES [8] = '{"CAPTURED", "CHECK", "MULTIPLY", "DECIDE", "DIVIDE", "ADD", "FINISH", "HOLD"};
  localparam string SHAPES [3] = '{"early", "yielding", "dropping"};

  int reset_errors = 0;
  int reset_points = 0;
  int states_seen [string];

  function automatic int slot_errors();
    return yield_errors + phase_errors + position_errors + drop_errors + record_errors + timing_errors;
  endfunction

  // Pop one record and assert core_rst or clear alone after a number of edges
  // The signal is high for one edge, which samples the state reached after edge_count edges
  // from the pop. The scheduler must then be ready with no descriptor, and stay so with no pop.
  task automatic interrupt_slot(input bit use_clear, input int edge_count, input int unsigned position,
                                output bit held);
    string name;
    string state_name;
    int bad_cycles = 0;

    // pop the record
    @(negedge core_clk);
    rec_pos = 20'(position);
    rec_verr = 20'($urandom);
    rec_yaw = 16'($urandom);
    rec_jitter = 24'($urandom);
    out_pitch = 20'(SWEEP_PITCH);
    phase_scale = 16'(SWEEP_SCALE);
    line_index = 16'(ref_line);
    pop = 1'b1;
    @(posedge core_clk);
    #0.1;
    pop = 1'b0;
    repeat (edge_count) begin
      @(posedge core_clk);
      #0.1;
    end

    // assert the signal in the state reached
    name = use_clear ? "clear" : "core_rst";
    state_name = u_dut.state.name();
    held = desc_valid;
    states_seen[{name, " ", state_name}] = 1;
    if (use_clear)
      clear = 1'b1;
    else
      core_rst = 1'b1;
    @(posedge core_clk);
    #0.1;
    clear = 1'b0;
    core_rst = 1'b0;
    reset_points++;

    // watch for a stale descriptor
    for (int i = 0; i <= decision_limit + 4; i++) begin
      if (ready !== 1'b1 || desc_valid !== 1'b0) begin
        if (bad_cycles == 0 && reset_errors < 20)
          $display("sched: FAIL %s in %s, %0d edges after the pop, reads ready %b and desc_valid %b after %0d cycles",
                   name, state_name, edge_count, ready, desc_valid, i);
        bad_cycles++;
      end
      @(posedge core_clk);
      #0.1;
    end
    if (bad_cycles > 0)
      reset_errors++;

    // release a stuck descriptor
    if (desc_valid) begin
      @(negedge core_clk);
      issue = 1'b1;
      @(negedge core_clk);
      issue = 1'b0;
    end
  endtask

  // Sweep core_rst and clear over every cycle of an early, a yielding and a dropping decision
  // Each point starts a new swath, runs its empty slots up to the slot under test and stops
  // that slot. The slots after a stop are compared with the rule, so a stale position or count
  // also shows.
  task automatic sweep_resets();
    int unsigned positions [3];
    int unsigned first_next;
    int errors_before;
    int holds;
    bit held;
    errors_before = slot_errors();
    first_next = SWEEP_BASE + (TAPS - 1) * SWEEP_PITCH;
    positions = '{SWEEP_BASE, first_next + SWEEP_PITCH / 2, first_next + 5 * SWEEP_PITCH + 7};

    // start the first swath
    @(negedge core_clk);
    start_swath();

    // stop a slot at every edge of its decision and twice in HOLD
    for (int use_clear = 0; use_clear < 2; use_clear++) begin
      for (int shape = 0; shape < 3; shape++) begin
        holds = 0;
        for (int edge_count = 0; holds < 2 && edge_count <= decision_limit + 1; edge_count++) begin
          if (shape > 0)
            for (int line = 0; line < TAPS - 1; line++)
              run_slot(SWEEP_BASE + line * SWEEP_PITCH, SWEEP_PITCH, SWEEP_SCALE);
          interrupt_slot(use_clear[0], edge_count, positions[shape], held);
          if (held)
            holds++;
          ref_line = 0;
          ref_next = 0;
          ref_drops = 0;
        end
        if (holds < 2) begin
          reset_errors++;
          $display("sched: FAIL %s slot reached no descriptor within %0d cycles", SHAPES[shape], decision_limit + 1);
        end
      end
    end

    // check the swath after the last point
    for (int line = 0; line < TAPS + 1; line++)
      run_slot(SWEEP_BASE + line * SWEEP_PITCH + (line >= TAPS - 1 ? SWEEP_PITCH / 2 : 0), SWEEP_PITCH, SWEEP_SCALE);
    reset_errors += slot_errors() - errors_before;
  endtask

  // Choose the swath settings
  int unsigned swath_pitch;
  int unsigned swath_step;
  int unsigned swath_scale;

  function automatic int unsigned choose_pitch();
    case (pick(0, 9))
      0, 1:    return pick(1, 16);
      2:       return 1;
      3, 4, 5: return pick(200, 320);
      6:       return pick(1, 4096);
      7:       return pick(1, MASK20);
      8:       return pick((1 << 19) - 64, (1 << 19) + 64);
      default: return pick(MASK20 - 64, MASK20);
    endcase
  endfunction

  function automatic int unsigned choose_scale(input int unsigned step);
    int unsigned nominal;
    nominal = (step == 0) ? 32'hFFFF : (8 * 65536 + step / 2) / step;
    case (pick(0, 9))
      0:       return 0;
      1:       return 32'hFFFF;
      2:       return pick(0, 32'hFFFF);
      3:       return pick(1, 3);
      default: return (nominal > 32'hFFFF) ? 32'hFFFF : nominal;
    endcase
  endfunction

  function automatic int unsigned choose_step(input int unsigned pitch);
    int unsigned base;
    case (pick(0, 5))
      0, 1, 2: base = pitch + pitch / 50 - pick(0, pitch / 25);
      3:       base = pitch + pick(0, pitch / 10 + 1);
      4:       base = pick(1, 4096);
      default: base = pick(1, MASK20 / 4);
    endcase
    return (base == 0) ? 1 : base;
  endfunction

  function automatic int unsigned next_step();
    case (pick(0, 39))
      0:       return pick(0, MASK20);
      1:       return (MASK20 + 1 - pick(1, swath_step + 16)) & MASK20;
      default: return (swath_step + swath_step / 16 - pick(0, swath_step / 8)) & MASK20;
    endcase
  endfunction

  // Run swaths until the slot count is reached
  int unsigned position;
  int unsigned pitch;
  int unsigned scale;
  int          lines;
  bit          roaming;
  bit          pass;
  string       missing;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("slots=%d", slots)) begin
    end
    if ($value$plusargs("normal_cycles=%d", normal_cycles)) begin
    end
    if ($value$plusargs("drop_cycles=%d", drop_cycles)) begin
    end
    if ($value$plusargs("decision_limit=%d", decision_limit)) begin
    end
    $display("sched: seed %0d, %0d slots", seed, slots);
    void'($urandom(seed));

    // reset
    core_rst = 1'b1;
    clear = 1'b0;
    pop = 1'b0;
    issue = 1'b0;
    read_strobe = 1'b0;
    line_index = '0;
    rec_pos = '0;
    rec_verr = '0;
    rec_yaw = '0;
    rec_jitter = '0;
    out_pitch = 20'h00100;
    phase_scale = 16'h0800;
    repeat (4) @(negedge core_clk);
    core_rst = 1'b0;
    @(negedge core_clk);

    while (slot_count < slots) begin
      start_swath();
      swath_count++;
      swath_pitch = choose_pitch();
      swath_step = choose_step(swath_pitch);
      swath_scale = choose_scale(swath_step);
      roaming = (pick(0, 9) == 0);
      lines = int'(pick(TAPS, 1200));
      position = pick(0, MASK20);

      // run its lines
      for (int line = 0; line < lines && slot_count < slots; line++) begin
        pitch = swath_pitch;
        scale = swath_scale;
        if (roaming) begin
          pitch = choose_pitch();
          scale = choose_scale(swath_step);
        end
        position = (position + next_step()) & MASK20;
        run_slot(position, pitch, scale);
      end
    end

    // summarize
    $display("FIGURE sched slots %0d swaths %0d", slot_count, swath_count);
    $display("FIGURE sched early %0d empty %0d yield %0d carried %0d dropped_yield %0d dropped_empty %0d",
             early_slots, empty_slots, normal_yields, carried_yields, dropped_yields, dropped_empty);
    $display("FIGURE sched one_drop %0d more_drops %0d longest_drop_run %0d saturated_slots %0d zero_scale_slots %0d",
             single_slots, multi_slots, longest_drop_run, saturated_slots, zero_scale_slots);
    $display("FIGURE sched pop_to_desc_cycles yield %0d to %0d, one drop %0d to %0d, more drops %0d to %0d, worst %0d",
             least_normal, worst_normal, least_single, worst_single, least_multi, worst_multi, worst_cycles);

    // stop slots with core_rst and clear alone
    $display("sched: core_rst and clear alone in every cycle of a decision and in HOLD");
    sweep_resets();
    missing = "";
    foreach (DECISION_STATES[i])
      for (int use_clear = 0; use_clear < 2; use_clear++)
        if (!states_seen.exists({use_clear ? "clear " : "core_rst ", DECISION_STATES[i]}))
          missing = {missing, " ", use_clear ? "clear" : "core_rst", " in ", DECISION_STATES[i]};
    $display("FIGURE sched reset_points %0d", reset_points);

    $display("CHECK sched_yield %s (%0d errors)", yield_errors == 0 ? "PASS" : "FAIL", yield_errors);
    $display("CHECK sched_phase %s (%0d errors)", phase_errors == 0 ? "PASS" : "FAIL", phase_errors);
    $display("CHECK sched_position %s (%0d errors)", position_errors == 0 ? "PASS" : "FAIL", position_errors);
    $display("CHECK sched_drops %s (%0d errors)", drop_errors == 0 ? "PASS" : "FAIL", drop_errors);
    $display("CHECK sched_record %s (%0d errors)", record_errors == 0 ? "PASS" : "FAIL", record_errors);
    pass = (timing_errors == 0) && (worst_cycles <= decision_limit)
         && (least_normal == normal_cycles) && (worst_normal == normal_cycles)
         && (least_single == drop_cycles) && (worst_single == drop_cycles)
         && (least_multi == drop_cycles) && (worst_multi == drop_cycles);
    $display("CHECK sched_cycles %s (yield without a drop in %0d cycles and with drops in %0d expected, worst %0d, limit %0d)",
             pass ? "PASS" : "FAIL", normal_cycles, drop_cycles, worst_cycles, decision_limit);
    pass = (dropped_yields > 0) && (dropped_empty > 0) && (carried_yields > 0) && (saturated_slots > 0)
         && (single_slots > 0) && (multi_slots > 0)
         && (zero_scale_slots > 0) && (slot_count >= slots);
    $display("CHECK sched_coverage %s", pass ? "PASS" : "FAIL");
    $display("CHECK sched_reset %s (%0d errors in %0d points%s)", reset_errors == 0 && missing == "" ? "PASS" : "FAIL",
             reset_errors, reset_points, missing == "" ? "" : {", never reached:", missing});
    $finish;
  end

endmodule
