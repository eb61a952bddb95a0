// Stage tile

module emt_tile
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [2:0]          stage_id,

  input  logic                lk_in_valid,
  input  logic [KEY_W-1:0]    lk_in_key,
  input  logic [TAG_W-1:0]    lk_in_tag,
  input  logic                lk_in_hit,
  input  logic [ACTION_W-1:0] lk_in_action,
  input  logic [OCC_W-1:0]    lk_in_occupancy,
  input  logic                lk_in_error,
  output logic                lk_out_valid,
  output logic [KEY_W-1:0]    lk_out_key,
  output logic [TAG_W-1:0]    lk_out_tag,
  output logic                lk_out_hit,
  output logic [ACTION_W-1:0] lk_out_action,
  output logic [OCC_W-1:0]    lk_out_occupancy,
  output logic                lk_out_error,

  input  logic                mreq_in_valid,
  input  logic [2:0]          mreq_in_op,
  input  logic [2:0]          mreq_in_stage,
  input  logic [1:0]          mreq_in_bank,
  input  logic [INDEX_W-1:0]  mreq_in_index,
  input  logic                mreq_in_slot,
  input  logic                mreq_in_flag,
  input  logic [WORD_W-1:0]   mreq_in_data,
  output logic                mreq_out_valid,
  output logic [2:0]          mreq_out_op,
  output logic [2:0]          mreq_out_stage,
  output logic [1:0]          mreq_out_bank,
  output logic [INDEX_W-1:0]  mreq_out_index,
  output logic                mreq_out_slot,
  output logic                mreq_out_flag,
  output logic [WORD_W-1:0]   mreq_out_data,

  input  logic                mrsp_in_valid,
  input  logic [2:0]          mrsp_in_op,
  input  logic [1:0]          mrsp_in_kind,
  input  logic [LOC_W-1:0]    mrsp_in_loc,
  input  logic [1:0]          mrsp_in_unc,
  input  logic [WORD_W-1:0]   mrsp_in_word,
  output logic                mrsp_out_valid,
  output logic [2:0]          mrsp_out_op,
  output logic [1:0]          mrsp_out_kind,
  output logic [LOC_W-1:0]    mrsp_out_loc,
  output logic [1:0]          mrsp_out_unc,
  output logic [WORD_W-1:0]   mrsp_out_word,

  output logic [INDEX_W-1:0]  bank0_addr,
  output logic                bank0_ce,
  output logic                bank0_we,
  input  logic [WORD_W-1:0]   bank0_rdata,
  output logic [INDEX_W-1:0]  bank1_addr,
  output logic                bank1_ce,
  output logic                bank1_we,
  input  logic [WORD_W-1:0]   bank1_rdata,
  output logic [INDEX_W-1:0]  bank2_addr,
  output logic                bank2_ce,
  output logic                bank2_we,
  input  logic [WORD_W-1:0]   bank2_rdata,
  output logic [INDEX_W-1:0]  bank3_addr,
  output logic                bank3_ce,
  output logic                bank3_we,
  input  logic [WORD_W-1:0]   bank3_rdata,
  output logic [WORD_W-1:0]   north_wdata,
  output logic [WORD_W-1:0]   south_wdata,

  input  logic                scan_en,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out
);

  localparam int SLOTS = 2 * BANKS;

  logic                            reset_n;

  logic                            request_clk;
  logic                            request_probe;
  logic                            request_write;
  logic                            request_data;

  logic                            probe_pending;
  logic                            write_pending;
  logic                            clear_op;
  logic                            bist_write_op;
  logic                            bist_read_op;
  logic                            bist_start_op;
  logic                            collect_op;
  logic                            operation_clk;
  logic [1:0]                      op_bank;
  logic [INDEX_W-1:0]              op_index;
  logic                            op_slot;
  logic                            op_flag;
  logic                            op_victim_here;

  logic                            t0_valid;
  logic                            t0_probe;
  logic [KEY_W-1:0]                t0_key;
  logic [TAG_W-1:0]                t0_tag;
  logic                            t0_hit;
  logic [ACTION_W-1:0]             t0_action;
  logic [OCC_W-1:0]                t0_occupancy;
  logic                            t0_error;

  logic [BANKS-1:0][INDEX_W-1:0]   hash_index;
  logic                            bank_op;
  logic                            write_now;
  logic [BANKS-1:0][INDEX_W-1:0]   bank_addr;
  logic [BANKS-1:0]                bank_ce;
  logic [BANKS-1:0]                bank_we;
  logic [BANKS-1:0][WORD_W-1:0]    bank_rdata;
  logic                            wdata_load;
  logic [WORD_W-1:0]               wdata_next;
  logic                            north_clk;
  logic                            south_clk;

  logic                            t1_valid;
  logic                            t1_serviced;
  logic                            t1_probe;
  logic                            t1_read;
  logic                            t1_bist_read;
  logic                            t1_background;
  logic                            t1_collect;
  logic                            t1_write;
  logic [KEY_W-1:0]                t1_key;
  logic [TAG_W-1:0]                t1_tag;
  logic                            t1_hit;
  logic [ACTION_W-1:0]             t1_action;
  logic [OCC_W-1:0]                t1_occupancy;
  logic                            t1_error;

  logic                            probe_index_clk;
  logic [BANKS-1:0][INDEX_W-1:0]   probe_index;

  logic                            t2_valid;
  logic                            t2_serviced;
  logic                            t2_probe;
  logic                            t2_read;
  logic                            t2_bist_read;
  logic                            t2_background;
  logic                            t2_collect;
  logic [KEY_W-1:0]                t2_key;
  logic [TAG_W-1:0]                t2_tag;
  logic                            t2_hit;
  logic [ACTION_W-1:0]             t2_action;
  logic [OCC_W-1:0]                t2_occupancy;
  logic                            t2_error;

  logic [BANKS-1:0]                read_clk;
  logic [BANKS-1:0][WORD_W-1:0]    t3_word;
  logic                            t3_valid;
  logic                            t3_serviced;
  logic                            t3_probe;
  logic                            t3_bist_read;
  logic                            t3_background;
  logic [KEY_W-1:0]                t3_key;
  logic [TAG_W-1:0]                t3_tag;
  logic                            t3_hit;
  logic [ACTION_W-1:0]             t3_action;
  logic [OCC_W-1:0]                t3_occupancy;
  logic                            t3_error;

  logic [SLOTS-1:0][SLOT_W-1:0]    corrected;
  logic [SLOTS-1:0]                uncorrectable;
  logic [BANKS-1:0]                bist_mismatch;
  logic [BANKS-1:0]                bist_fail;
  logic [BANKS-1:0]                corrected_clk;
  logic [SLOTS-1:0][SLOT_W-1:0]    t4_slot;
  logic [SLOTS-1:0]                t4_uncorrectable;
  logic                            t4_valid;
  logic                            t4_serviced;
  logic                            t4_probe;
  logic [KEY_W-1:0]                t4_key;
  logic [TAG_W-1:0]                t4_tag;
  logic                            t4_hit;
  logic [ACTION_W-1:0]             t4_action;
  logic [OCC_W-1:0]                t4_occupancy;
  logic                            t4_error;

  logic                            merged_hit;
  logic [ACTION_W-1:0]             merged_action;
  logic [OCC_W-1:0]                merged_occupancy;
  logic                            merged_error;
  logic [1:0]                      probe_kind;
  logic [10:0]                     probe_position;
  logic [1:0]                      probe_unc;
  logic [WORD_W-1:0]               probe_word;

  // Register the core reset
  always_ff @(posedge clk) reset_n <= rst_n;

  // Copy the request record
  emt_icg u_request_icg (
    .clk(clk),
    .enable(mreq_in_valid),
    .scan_en(scan_en),
    .gclk(request_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) mreq_out_valid <= 1'b0;
    else mreq_out_valid <= mreq_in_valid;
  end

  always_ff @(posedge request_clk) begin
    mreq_out_op    <= mreq_in_op;
    mreq_out_stage <= mreq_in_stage;
    mreq_out_bank  <= mreq_in_bank;
    mreq_out_index <= mreq_in_index;
    mreq_out_slot  <= mreq_in_slot;
    mreq_out_flag  <= mreq_in_flag;
    mreq_out_data  <= mreq_in_data;
  end

  // Decode the request for this stage
  assign request_probe = mreq_out_valid && mreq_out_op == OP_PROBE;
  assign request_write = mreq_out_valid && mreq_out_op == OP_WRITE && mreq_out_stage == stage_id;
  assign request_data  = request_probe || request_write;

  // Hold a probe or write until an idle slot, and any other operation for one cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      probe_pending <= 1'b0;
      write_pending <= 1'b0;
      clear_op      <= 1'b0;
      bist_write_op <= 1'b0;
      bist_read_op  <= 1'b0;
      bist_start_op <= 1'b0;
      collect_op    <= 1'b0;
    end else begin
      probe_pending <= request_probe || (probe_pending && lk_in_valid);
      write_pending <= request_write || (write_pending && t0_valid);
      clear_op      <= mreq_out_valid && mreq_out_op == OP_CLEAR;
      bist_write_op <= mreq_out_valid && mreq_out_op == OP_BIST_WRITE;
      bist_read_op  <= mreq_out_valid && mreq_out_op == OP_BIST_READ;
      bist_start_op <= mreq_out_valid && mreq_out_op == OP_BIST_START;
      collect_op    <= mreq_out_valid && mreq_out_op == OP_COLLECT;
    end
  end

  // Keep the operation fields. A probe still reads them in T5, which is safe
  // because the engine sends nothing else before the probe's response.
  emt_icg u_operation_icg (
    .clk(clk),
    .enable(mreq_out_valid),
    .scan_en(scan_en),
    .gclk(operation_clk)
  );

  always_ff @(posedge operation_clk) begin
    op_bank        <= mreq_out_bank;
    op_index       <= mreq_out_index;
    op_slot        <= mreq_out_slot;
    op_flag        <= mreq_out_flag;
    op_victim_here <= mreq_out_stage == stage_id;
  end

  // Load the write data, the probe key or the clear and BIST pattern. The
  // probe key waits here for its idle slot, since the banks ignore the data
  // of a read.
  assign wdata_load = request_data || clear_op || bist_write_op;
  assign wdata_next = request_data ? mreq_out_data : {WORD_W{bist_write_op && op_flag}};

  emt_icg u_north_icg (
    .clk(clk),
    .enable(wdata_load),
    .scan_en(scan_en),
    .gclk(north_clk)
  );

  emt_icg u_south_icg (
    .clk(clk),
    .enable(wdata_load),
    .scan_en(scan_en),
    .gclk(south_clk)
  );

  always_ff @(posedge north_clk) north_wdata <= wdata_next;
  always_ff @(posedge south_clk) south_wdata <= wdata_next;

  // Take the lookup bus, or the pending probe in an idle slot (T0)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t0_valid <= 1'b0;
      t0_probe <= 1'b0;
    end else begin
      t0_valid <= lk_in_valid;
      t0_probe <= probe_pending && !lk_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    t0_key       <= lk_in_valid ? lk_in_key : north_wdata[KEY_W-1:0];
    t0_tag       <= lk_in_tag;
    t0_hit       <= lk_in_hit;
    t0_action    <= lk_in_action;
    t0_occupancy <= lk_in_occupancy;
    t0_error     <= lk_in_error;
  end

  // Hash the key, or give the bank cycle to a maintenance operation (T1)
  emt_tile_hash u_hash (
    .key(t0_key),
    .stage_id(stage_id),
    .index(hash_index)
  );

  assign bank_op   = clear_op || bist_write_op || bist_read_op;
  assign write_now = write_pending && !t0_valid;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      bank_addr[b] <= (bank_op || write_now) ? op_index : hash_index[b];
      bank_ce[b]   <= bank_op || t0_valid || t0_probe || (write_now && op_bank == 2'(b));
      bank_we[b]   <= clear_op || bist_write_op || (write_now && op_bank == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t1_valid     <= 1'b0;
      t1_serviced  <= 1'b0;
      t1_probe     <= 1'b0;
      t1_read      <= 1'b0;
      t1_bist_read <= 1'b0;
      t1_collect   <= 1'b0;
      t1_write     <= 1'b0;
    end else begin
      t1_valid     <= t0_valid;
      t1_serviced  <= t0_valid && !bank_op;
      t1_probe     <= t0_probe;
      t1_read      <= ((t0_valid || t0_probe) && !bank_op) || bist_read_op;
      t1_bist_read <= bist_read_op;
      t1_collect   <= collect_op;
      t1_write     <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    t1_background <= op_flag;
    t1_key        <= t0_key;
    t1_tag        <= t0_tag;
    t1_hit        <= t0_hit;
    t1_action     <= t0_action;
    t1_occupancy  <= t0_occupancy;
    t1_error      <= t0_error;
  end

  // Keep the probe's indices for its location while the banks take the address (T2)
  emt_icg u_probe_index_icg (
    .clk(clk),
    .enable(t1_probe),
    .scan_en(scan_en),
    .gclk(probe_index_clk)
  );

  always_ff @(posedge probe_index_clk) probe_index <= bank_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t2_valid     <= 1'b0;
      t2_serviced  <= 1'b0;
      t2_probe     <= 1'b0;
      t2_read      <= 1'b0;
      t2_bist_read <= 1'b0;
      t2_collect   <= 1'b0;
    end else begin
      t2_valid     <= t1_valid;
      t2_serviced  <= t1_serviced;
      t2_probe     <= t1_probe;
      t2_read      <= t1_read;
      t2_bist_read <= t1_bist_read;
      t2_collect   <= t1_collect;
    end
  end

  always_ff @(posedge clk) begin
    t2_background <= t1_background;
    t2_key        <= t1_key;
    t2_tag        <= t1_tag;
    t2_hit        <= t1_hit;
    t2_action     <= t1_action;
    t2_occupancy  <= t1_occupancy;
    t2_error      <= t1_error;
  end

  // Capture the read data after a read only, because an idle bank returns unknown data (T3)
  assign bank_rdata = {bank3_rdata, bank2_rdata, bank1_rdata, bank0_rdata};

  for (genvar b = 0; b < BANKS; b++) begin : g_read
    emt_icg u_read_icg (
      .clk(clk),
      .enable(t2_read),
      .scan_en(scan_en),
      .gclk(read_clk[b])
    );

    logic [WORD_W-1:0] read_word;

    always_ff @(posedge read_clk[b]) read_word <= bank_rdata[b];

    assign t3_word[b] = read_word;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t3_valid     <= 1'b0;
      t3_serviced  <= 1'b0;
      t3_probe     <= 1'b0;
      t3_bist_read <= 1'b0;
    end else begin
      t3_valid     <= t2_valid;
      t3_serviced  <= t2_serviced;
      t3_probe     <= t2_probe;
      t3_bist_read <= t2_bist_read;
    end
  end

  always_ff @(posedge clk) begin
    t3_background <= t2_background;
    t3_key        <= t2_key;
    t3_tag        <= t2_tag;
    t3_hit        <= t2_hit;
    t3_action     <= t2_action;
    t3_occupancy  <= t2_occupancy;
    t3_error      <= t2_error;
  end

  // Correct the eight slots (T4)
  for (genvar s = 0; s < SLOTS; s++) begin : g_ecc
    emt_tile_ecc u_ecc (
      .raw(t3_word[s/2][(s%2)*SLOT_W +: SLOT_W]),
      .corrected(corrected[s]),
      .uncorrectable(uncorrectable[s])
    );
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_corrected
    emt_icg u_corrected_icg (
      .clk(clk),
      .enable(t3_serviced || t3_probe),
      .scan_en(scan_en),
      .gclk(corrected_clk[b])
    );

    logic [1:0][SLOT_W-1:0] slot_pair;
    logic [1:0]             uncorrectable_pair;

    always_ff @(posedge corrected_clk[b]) begin
      slot_pair          <= corrected[2*b +: 2];
      uncorrectable_pair <= uncorrectable[2*b +: 2];
    end

    assign t4_slot[2*b +: 2]          = slot_pair;
    assign t4_uncorrectable[2*b +: 2] = uncorrectable_pair;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      t4_valid    <= 1'b0;
      t4_serviced <= 1'b0;
      t4_probe    <= 1'b0;
    end else begin
      t4_valid    <= t3_valid;
      t4_serviced <= t3_serviced;
      t4_probe    <= t3_probe;
    end
  end

  always_ff @(posedge clk) begin
    t4_key       <= t3_key;
    t4_tag       <= t3_tag;
    t4_hit       <= t3_hit;
    t4_action    <= t3_action;
    t4_occupancy <= t3_occupancy;
    t4_error     <= t3_error;
  end

  // Compare the raw words of a BIST read with the background (T4)
  for (genvar b = 0; b < BANKS; b++) begin : g_bist
    assign bist_mismatch[b] = t3_bist_read && t3_word[b] != {WORD_W{t3_background}};
  end

  always_ff @(posedge clk) begin
    if (!reset_n) bist_fail <= '0;
    else if (bist_start_op) bist_fail <= '0;
    else bist_fail <= bist_fail | bist_mismatch;
  end

  // Compare the keys and merge into the lookup bus (T5)
  emt_tile_merge u_merge (
    .slot(t4_slot),
    .uncorrectable(t4_uncorrectable),
    .key(t4_key),
    .serviced(t4_serviced),
    .entry_hit(t4_hit),
    .entry_action(t4_action),
    .entry_occupancy(t4_occupancy),
    .entry_error(t4_error),
    .hit(merged_hit),
    .action(merged_action),
    .occupancy(merged_occupancy),
    .error(merged_error),
    .probe_index(probe_index),
    .victim_here(op_victim_here),
    .victim_bank(op_bank),
    .victim_slot(op_slot),
    .displaced(op_flag),
    .probe_kind(probe_kind),
    .probe_position(probe_position),
    .probe_unc(probe_unc),
    .probe_word(probe_word)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) lk_out_valid <= 1'b0;
    else lk_out_valid <= t4_valid;
  end

  always_ff @(posedge clk) begin
    lk_out_key       <= t4_key;
    lk_out_tag       <= t4_tag;
    lk_out_hit       <= merged_hit;
    lk_out_action    <= merged_action;
    lk_out_occupancy <= merged_occupancy;
    lk_out_error     <= merged_error;
  end

  // Return probe, write and collect responses. A collect is complete in its
  // T3 cycle, since the BIST read just ahead of it sets its fail bit in T4.
  emt_tile_response u_response (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .stage_id(stage_id),
    .probe_done(t4_probe),
    .probe_kind(probe_kind),
    .probe_position(probe_position),
    .probe_unc(probe_unc),
    .probe_word(probe_word),
    .collect_done(t2_collect),
    .bist_fail(bist_fail),
    .write_done(t1_write),
    .mrsp_in_valid(mrsp_in_valid),
    .mrsp_in_op(mrsp_in_op),
    .mrsp_in_kind(mrsp_in_kind),
    .mrsp_in_loc(mrsp_in_loc),
    .mrsp_in_unc(mrsp_in_unc),
    .mrsp_in_word(mrsp_in_word),
    .mrsp_out_valid(mrsp_out_valid),
    .mrsp_out_op(mrsp_out_op),
    .mrsp_out_kind(mrsp_out_kind),
    .mrsp_out_loc(mrsp_out_loc),
    .mrsp_out_unc(mrsp_out_unc),
    .mrsp_out_word(mrsp_out_word)
  );

  // Drive the bank pins from the index registers
  assign bank0_addr = bank_addr[0];
  assign bank0_ce   = bank_ce[0];
  assign bank0_we   = bank_we[0];
  assign bank1_addr = bank_addr[1];
  assign bank1_ce   = bank_ce[1];
  assign bank1_we   = bank_we[1];
  assign bank2_addr = bank_addr[2];
  assign bank2_ce   = bank_ce[2];
  assign bank2_we   = bank_we[2];
  assign bank3_addr = bank_addr[3];
  assign bank3_ce   = bank_ce[3];
  assign bank3_we   = bank_we[3];

  // Leave the chains to scan insertion
  assign scan_out = '0;

endmodule
