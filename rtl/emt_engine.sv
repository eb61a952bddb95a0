// Move engine

module emt_engine
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // command hand-over
  input  logic                start,
  input  logic [1:0]          command,
  input  logic [KEY_W-1:0]    key,
  input  logic [ACTION_W-1:0] action,
  input  logic                clear_log,

  // status
  output logic                busy,
  output logic                ready,
  output logic                done,
  output logic [3:0]          result,
  output logic [3:0]          moves,
  output logic [15:0]         cycles,
  output logic                error_valid,
  output logic [LOC_W-1:0]    error_location,
  output logic [15:0]         error_count,

  // BIST controller
  output logic                bist_start,
  input  logic                bist_request,
  input  logic [2:0]          bist_op,
  input  logic [INDEX_W-1:0]  bist_index,
  input  logic                bist_flag,
  input  logic                bist_done,
  input  logic                bist_fail,

  // request record to tile 0
  output logic                req_valid,
  output logic [2:0]          req_op,
  output logic [2:0]          req_stage,
  output logic [1:0]          req_bank,
  output logic [INDEX_W-1:0]  req_index,
  output logic                req_slot,
  output logic                req_flag,
  output logic [WORD_W-1:0]   req_data,

  // response record from tile 0
  input  logic                rsp_valid,
  input  logic [1:0]          rsp_kind,
  input  logic [LOC_W-1:0]    rsp_loc,
  input  logic [1:0]          rsp_unc,
  input  logic [WORD_W-1:0]   rsp_word
);

  // One store level for the key and one for each displaced entry
  localparam int LEVELS = 9;

  // Hold engine_ready low until the last clear has had its bank edge in tile 7
  localparam logic [7:0] CLEAR_TAIL = 8'd9;

  typedef enum logic [3:0] {
    S_CLEAR,
    S_SETTLE,
    S_IDLE,
    S_PROBE,
    S_MOVER,
    S_COMPOSE,
    S_WRITE,
    S_DRAIN,
    S_LAST,
    S_BIST
  } state_t;

  // Build the check matrix rows once, from the column order of the package
  function automatic logic [CHECK_W-1:0][DATA_W-1:0] check_rows();
    logic [CHECK_W-1:0][DATA_W-1:0] rows;
    logic [CHECK_W-1:0] column;
    for (int j = 0; j < DATA_W; j++) begin
      column = hsiao_column(j);
      for (int k = 0; k < CHECK_W; k++) rows[k][j] = column[k];
    end
    return rows;
  endfunction

  localparam logic [CHECK_W-1:0][DATA_W-1:0] CHECK_ROWS = check_rows();

  // Encode the data bits of a slot
  function automatic logic [CHECK_W-1:0] encode(input logic [DATA_W-1:0] data);
    logic [CHECK_W-1:0] check;
    for (int k = 0; k < CHECK_W; k++) check[k] = ^(data & CHECK_ROWS[k]);
    return check;
  endfunction

  // Count the drain wait W from the stages of the old copy (a) and the new copy (b)
  function automatic logic [7:0] drain_cycles(input logic [2:0] a, input logic [2:0] b);
    logic [7:0] span;
    logic [7:0] needed;
    logic [7:0] spent;
    span = (a > b) ? 8'(a - b) : 8'(b - a);
    needed = 8'd6 * (span + 8'd1) + 8'd2;
    spent = (8'(b) + 8'd2) + (8'(a) + 8'd3);
    return (needed > spent) ? needed - spent : 8'd0;
  endfunction

  // Number the store level
  function automatic logic [3:0] level_number(input logic [LEVELS-1:0] level);
    logic [3:0] number;
    number = '0;
    for (int i = 0; i < LEVELS; i++) begin
      if (level[i]) number = number | 4'(i);
    end
    return number;
  endfunction

  state_t state_q;
  state_t state_d;

  logic                busy_q;
  logic                ready_q;
  logic                done_q;
  logic [3:0]          result_q;
  logic [3:0]          moves_q;
  logic [15:0]         cycles_q;
  logic [7:0]          timer_q;
  logic [2:0]          previous_stage_q;
  logic                insert_q;
  logic [LEVELS-1:0]   level_q;
  logic                writing_q;
  logic                rsp_seen_q;
  logic [1:0]          rsp_kind_q;

  logic [4:0]          pointer_q;
  logic                slot_bit_q;

  logic [KEY_W-1:0]    command_key_q;
  logic [ACTION_W-1:0] command_action_q;
  logic [DATA_W-1:0]   mover_q;

  logic                error_valid_q;
  logic [LOC_W-1:0]    error_location_q;
  logic [15:0]         error_count_q;

  // Decide the step of this cycle
  logic take;
  logic take_probe;
  logic designate;
  logic probe_arrives;
  logic probe_back;
  logic found;
  logic walk_on;
  logic drain_point;
  logic send_write;
  logic write_back;
  logic finish;
  state_t after_send;

  assign take = state_q == S_IDLE && start;
  assign take_probe = take && command != CMD_BIST;
  assign designate = (take_probe && command == CMD_INSERT) || walk_on;
  assign probe_arrives = state_q == S_PROBE && rsp_valid;
  assign probe_back = state_q == S_PROBE && rsp_seen_q;
  assign found = insert_q ? rsp_kind_q >= KIND_FREE : rsp_kind_q == KIND_HIT;
  assign walk_on = probe_back && insert_q && rsp_kind_q == KIND_VICTIM && !level_q[LEVELS-1];
  assign drain_point = state_q == S_DRAIN || (state_q == S_WRITE && rsp_seen_q);

  // A write leaves W + 1 cycles after the response of the write before it. The extra cycle is the
  // registered decision, and it adds to the margin of the drain.
  assign send_write = (state_q == S_COMPOSE && !writing_q) || (drain_point && timer_q == '0);
  assign write_back = (state_q == S_WRITE || state_q == S_LAST) && rsp_seen_q;
  assign finish = (probe_back && !walk_on && !found) || (state_q == S_LAST && rsp_seen_q) ||
                  (state_q == S_BIST && bist_done);
  assign after_send = level_q[0] ? S_LAST : S_MOVER;
  assign bist_start = take && command == CMD_BIST;

  // Step the command sequence
  always_comb begin
    state_d = state_q;
    case (state_q)
      S_CLEAR:   if (timer_q == 8'hFF) state_d = S_SETTLE;
      S_SETTLE:  if (timer_q == '0) state_d = S_IDLE;
      S_IDLE:    if (start) state_d = (command == CMD_BIST) ? S_BIST : S_PROBE;
      S_PROBE:   if (rsp_seen_q && !walk_on) state_d = found ? S_MOVER : S_IDLE;
      S_MOVER:   state_d = S_COMPOSE;
      S_COMPOSE: state_d = writing_q ? S_WRITE : after_send;
      S_WRITE:   if (rsp_seen_q) state_d = (timer_q == '0) ? after_send : S_DRAIN;
      S_DRAIN:   if (timer_q == '0) state_d = after_send;
      S_LAST:    if (rsp_seen_q) state_d = S_IDLE;
      S_BIST:    if (bist_done) state_d = S_IDLE;
    endcase
  end

  // Read the word store
  logic [LEVELS-1:0]             read_select;
  logic [LEVELS-1:0][WORD_W-1:0] store_word;
  logic [LEVELS-1:0][LOC_W-1:0]  store_loc;
  logic [WORD_W-1:0]             read_word;
  logic [LOC_W-1:0]              read_loc;

  assign read_select = (state_q == S_MOVER) ? level_q >> 1 : level_q;

  always_comb begin
    read_word = '0;
    read_loc = '0;
    for (int e = 0; e < LEVELS; e++) begin
      read_word = read_word | (store_word[e] & {WORD_W{read_select[e]}});
      read_loc = read_loc | (store_loc[e] & {LOC_W{read_select[e]}});
    end
  end

  // Re-encode the other slot of a returned word unless it is uncorrectable
  logic [DATA_W-1:0]  other_data;
  logic [CHECK_W-1:0] other_check;
  logic               other_raw;
  logic [WORD_W-1:0]  fresh_word;

  always_comb begin
    other_data = rsp_loc[0] ? rsp_word[DATA_W-1:0] : rsp_word[SLOT_W +: DATA_W];
    other_raw = rsp_loc[0] ? rsp_unc[0] : rsp_unc[1];
    other_check = encode(other_data);
    fresh_word = rsp_word;
    if (!other_raw) begin
      if (rsp_loc[0]) fresh_word[SLOT_CHECK_LSB +: CHECK_W] = other_check;
      else fresh_word[SLOT_W + SLOT_CHECK_LSB +: CHECK_W] = other_check;
    end
  end

  // Keep each returned word at the level of its probe
  // The writes read the levels from the top down. Stored words never share an address, because a
  // victim word has no free slot and lies in a bank that the path does not use yet, so the store
  // needs no address match and each word is written once.
  for (genvar e = 0; e < LEVELS; e++) begin : g_level
    logic              gclk;
    logic [WORD_W-1:0] word_q;
    logic [LOC_W-1:0]  loc_q;

    emt_icg u_gate (
      .clk     (clk),
      .enable  (probe_arrives && level_q[e]),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word_q <= fresh_word;
      loc_q <= rsp_loc;
    end

    assign store_word[e] = word_q;
    assign store_loc[e] = loc_q;
  end

  // Copy the key and action at the hand-over
  logic command_clk;

  emt_icg u_command_gate (
    .clk     (clk),
    .enable  (take_probe),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_key_q <= key;
    command_action_q <= action;
  end

  // Fetch the entry that moves into the target slot
  logic [DATA_W-1:0] mover_data;
  logic [DATA_W-1:0] command_data;
  logic              mover_clk;

  assign mover_data = read_loc[0] ? read_word[SLOT_W +: DATA_W] : read_word[DATA_W-1:0];
  assign command_data = insert_q ? {command_action_q, 1'b1, command_key_q} : '0;

  emt_icg u_mover_gate (
    .clk     (clk),
    .enable  (state_q == S_MOVER),
    .scan_en (scan_en),
    .gclk    (mover_clk)
  );

  always_ff @(posedge mover_clk) begin
    mover_q <= level_q[0] ? command_data : mover_data;
  end

  // Build the request word
  logic [SLOT_W-1:0] new_slot;
  logic [WORD_W-1:0] compose_word;
  logic [KEY_W-1:0]  victim_key;
  logic [WORD_W-1:0] data_next;
  logic              data_clk;

  assign new_slot = {encode(mover_q), mover_q};
  assign compose_word = read_loc[0] ? {new_slot, read_word[SLOT_W-1:0]} : {read_word[WORD_W-1:SLOT_W], new_slot};
  assign victim_key = rsp_loc[0] ? rsp_word[SLOT_W +: KEY_W] : rsp_word[KEY_W-1:0];
  assign data_next = (state_q == S_COMPOSE) ? compose_word :
                     {{(WORD_W - KEY_W){1'b0}}, (state_q == S_IDLE) ? key : victim_key};

  emt_icg u_data_gate (
    .clk     (clk),
    .enable  (take_probe || probe_arrives || state_q == S_COMPOSE),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    req_data <= data_next;
  end

  // Fill the other request fields
  always_ff @(posedge clk) begin
    if (state_q == S_CLEAR) begin
      req_op <= OP_CLEAR;
      req_index <= timer_q;
    end
    if (take_probe || walk_on) begin
      req_op <= OP_PROBE;
      {req_stage, req_bank} <= designate ? pointer_q : '0;
      req_slot <= designate && slot_bit_q;
      req_flag <= walk_on;
    end
    if (state_q == S_COMPOSE) begin
      req_op <= OP_WRITE;
      {req_stage, req_bank, req_index, req_slot} <= read_loc;
      previous_stage_q <= req_stage;
    end
    if (state_q == S_BIST) begin
      req_op <= bist_op;
      req_index <= bist_index;
      req_flag <= bist_flag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) req_valid <= 1'b0;
    else req_valid <= state_q == S_CLEAR || take_probe || walk_on || send_write ||
                      (state_q == S_BIST && bist_request);
  end

  // Step the victim pointer, and the slot bit at the wrap
  // A walk designates at most nine pairs in a row from the pointer, so the pointer never comes back
  // to a pair that the path already uses, and it is itself the first pair the path leaves free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
      slot_bit_q <= 1'b0;
    end else if (designate) begin
      pointer_q <= pointer_q + 5'd1;
      slot_bit_q <= slot_bit_q ^ (pointer_q == 5'd31);
    end
  end

  // Track the command
  // The timer counts the clear index, then the wait for the last clear, then each drain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= S_CLEAR;
      timer_q <= '0;
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      done_q <= 1'b0;
      writing_q <= 1'b0;
      rsp_seen_q <= 1'b0;
    end else begin
      state_q <= state_d;
      rsp_seen_q <= rsp_valid;

      if (state_q == S_CLEAR) timer_q <= (timer_q == 8'hFF) ? CLEAR_TAIL : timer_q + 8'd1;
      else if (state_q == S_WRITE && !rsp_seen_q) timer_q <= drain_cycles(req_stage, previous_stage_q);
      else if ((state_q == S_SETTLE || drain_point) && timer_q != '0) timer_q <= timer_q - 8'd1;

      if (state_q == S_SETTLE && timer_q == '0) ready_q <= 1'b1;

      if (take) busy_q <= 1'b1;
      else if (finish) busy_q <= 1'b0;

      if (finish) done_q <= !done_q;

      if (send_write) writing_q <= 1'b1;
      else if (write_back) writing_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_kind_q <= rsp_kind;

    if (take) begin
      insert_q <= command == CMD_INSERT;
      level_q <= LEVELS'(1);
    end else if (walk_on) begin
      level_q <= level_q << 1;
    end else if (send_write) begin
      level_q <= level_q >> 1;
    end

    if (take) cycles_q <= '0;
    else if (busy_q) cycles_q <= cycles_q + 16'd1;
  end

  // Report the result
  always_ff @(posedge clk) begin
    if (probe_back && !walk_on) begin
      if (!insert_q) result_q <= found ? RESULT_DELETED : RESULT_NOT_FOUND;
      else if (!found) result_q <= RESULT_FULL;
      else result_q <= (rsp_kind_q == KIND_HIT) ? RESULT_UPDATED : RESULT_INSERTED;
    end
    if (state_q == S_BIST && bist_done) begin
      result_q <= bist_fail ? RESULT_BIST_FAIL : RESULT_BIST_PASS;
    end
  end

  // Keep the moves of the last insert
  // Like the result and the cycle count, it has no reset: the slave copies it
  // after an insert only, which sets it first, so a core reset leaves the
  // last insert's count in STATUS.
  always_ff @(posedge clk) begin
    if (probe_back && !walk_on && insert_q) moves_q <= found ? level_number(level_q) : 4'd0;
  end

  // Take a clear of the log once
  // The request stays high for both clk cycles of an aclk cycle.
  logic clear_seen_q;
  logic clear_now;

  always_ff @(posedge clk) begin
    if (!rst_n) clear_seen_q <= 1'b0;
    else clear_seen_q <= clear_log;
  end

  assign clear_now = clear_log && !clear_seen_q;

  // Log uncorrectable slots seen by probes
  // A slot that arrives with the clear is logged on the empty log.
  logic [15:0] error_base;
  logic [16:0] error_sum;

  assign error_base = clear_now ? 16'd0 : error_count_q;
  assign error_sum = {1'b0, error_base} + 17'(rsp_unc[0]) + 17'(rsp_unc[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid_q <= 1'b0;
      error_location_q <= '0;
      error_count_q <= '0;
    end else if (probe_arrives && rsp_unc != 2'b00) begin
      error_valid_q <= 1'b1;
      error_location_q <= {rsp_loc[LOC_W-1:1], rsp_unc[1]};
      error_count_q <= error_sum[15:0] | {16{error_sum[16]}};
    end else if (clear_now) begin
      error_valid_q <= 1'b0;
      error_location_q <= '0;
      error_count_q <= '0;
    end
  end

  // Drop engine_ready in the reset cycle itself, so that a one-cycle reset between aclk edges is seen
  assign busy = busy_q;
  assign ready = ready_q && rst_n;
  assign done = done_q;
  assign result = result_q;
  assign moves = moves_q;
  assign cycles = cycles_q;
  assign error_valid = error_valid_q;
  assign error_location = error_location_q;
  assign error_count = error_count_q;

`ifndef SYNTHESIS
  // Check one outstanding probe or write, once a reset has been seen
  // A gate-level run starts every register at random, the reset register too.
  bit reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && rsp_seen_q) begin
      assert (state_q inside {S_PROBE, S_WRITE, S_LAST, S_BIST});
    end
    if (reset_seen && rst_n && (take_probe || walk_on || send_write)) begin
      assert (!writing_q || write_back);
    end
  end
`endif

endmodule
