// Maintenance response chain

module emt_tile_response
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,
  input  logic [2:0]          stage_id,

  input  logic                probe_done,
  input  logic [1:0]          probe_kind,
  input  logic [10:0]         probe_position,
  input  logic [1:0]          probe_unc,
  input  logic [WORD_W-1:0]   probe_word,
  input  logic                collect_done,
  input  logic [BANKS-1:0]    bist_fail,
  input  logic                write_done,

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
  output logic [WORD_W-1:0]   mrsp_out_word
);

  logic                result_clk;
  logic [1:0]          result_kind;
  logic [10:0]         result_position;
  logic [1:0]          result_unc;
  logic [WORD_W-1:0]   result_word;

  logic                own_done;
  logic                own_collect;
  logic                east_waiting;
  logic                east_arrives;
  logic                merge_now;
  logic                pass_now;
  logic                response_load;

  logic                own_wins;
  logic [1:0]          merged_kind;
  logic [LOC_W-1:0]    merged_loc;
  logic [1:0]          merged_unc;
  logic [WORD_W-1:0]   merged_word;

  logic                response_clk;

  logic                reset_q;
  logic                chain_reset_n;

  // Hold the probe findings of this stage
  emt_icg u_result_icg (
    .clk(clk),
    .enable(probe_done),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_kind          <= probe_kind;
    result_position      <= probe_position;
    result_unc           <= probe_unc;
    result_word          <= probe_word;
  end

  // Hold the chain's state in reset one edge longer than the tile
  // The core reset moves east one tile a cycle and the records west one tile
  // a cycle, so a record that the east tile sent before its own reset reaches
  // this tile one edge after this tile's reset. Two edges of reset here cover
  // it, whatever the length of the reset at the port, and at power-up the
  // east tile's first output before its reset too.
  always_ff @(posedge clk) reset_q <= reset_n;

  assign chain_reset_n = reset_n && reset_q;

  // Wait for the own part and for the record from the east. The east tile
  // keeps its record on the port until it sends the next one, so only the
  // arrival is noted here. Tile 7 has no record to wait for.
  assign east_arrives  = mrsp_in_valid && mrsp_in_op != OP_WRITE;
  assign pass_now      = mrsp_in_valid && mrsp_in_op == OP_WRITE;
  assign merge_now     = own_done && (east_waiting || east_arrives || stage_id == 3'd7);
  assign response_load = merge_now || pass_now || write_done;

  always_ff @(posedge clk) begin
    if (!chain_reset_n) begin
      own_done     <= 1'b0;
      east_waiting <= 1'b0;
    end else begin
      own_done     <= (own_done || probe_done || collect_done) && !merge_now;
      east_waiting <= (east_waiting || east_arrives) && !merge_now;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_done || collect_done) own_collect <= collect_done;
  end

  // Merge, preferring this stage over a later one of the same kind
  always_comb begin
    own_wins = result_kind >= mrsp_in_kind && !own_collect;

    merged_kind     = own_wins ? result_kind : mrsp_in_kind;
    merged_loc      = own_wins ? {stage_id, result_position} : mrsp_in_loc;
    merged_unc      = own_wins ? result_unc : mrsp_in_unc;
    merged_word     = own_wins ? result_word : mrsp_in_word;

    // Add the fail bits of a collect at bit 4 * stage + bank
    if (own_collect) merged_word[31:0] = merged_word[31:0] | (32'(bist_fail) << {stage_id, 2'b00});
  end

  // Load the response register
  emt_icg u_response_icg (
    .clk(clk),
    .enable(response_load),
    .scan_en(scan_en),
    .gclk(response_clk)
  );

  always_ff @(posedge clk) begin
    if (!chain_reset_n) mrsp_out_valid <= 1'b0;
    else mrsp_out_valid <= response_load;
  end

  always_ff @(posedge response_clk) begin
    if (merge_now) begin
      mrsp_out_op       <= own_collect ? OP_COLLECT : OP_PROBE;
      mrsp_out_kind     <= merged_kind;
      mrsp_out_loc      <= merged_loc;
      mrsp_out_unc      <= merged_unc;
      mrsp_out_word     <= merged_word;
    end else begin
      mrsp_out_op       <= write_done ? OP_WRITE : mrsp_in_op;
      mrsp_out_kind     <= mrsp_in_kind;
      mrsp_out_loc      <= mrsp_in_loc;
      mrsp_out_unc      <= mrsp_in_unc;
      mrsp_out_word     <= mrsp_in_word;
    end
  end

endmodule
