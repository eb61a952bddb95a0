// Rubab-EMT top level

module emt_top
  import emt_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                aclk,
  input  logic                aresetn,

  // key and result ports
  input  logic                key_valid,
  input  logic [KEY_W-1:0]    key_data,
  input  logic [TAG_W-1:0]    key_tag,
  output logic                res_valid,
  output logic [TAG_W-1:0]    res_tag,
  output logic                res_hit,
  output logic [ACTION_W-1:0] res_action,
  output logic [OCC_W-1:0]    res_occupancy,
  output logic                res_ecc_error,

  // AXI4-Lite
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // scan
  input  logic                scan_en,
  input  logic [8:0]          scan_in,
  output logic [8:0]          scan_out
);

  // Register the core reset for the top logic
  logic                core_reset_n_q;

  always_ff @(posedge clk) begin
    core_reset_n_q <= rst_n;
  end

  // Carry the core reset along the tile row, one register a tile
  // Tile 0 takes rst_n from the port, tile k the port's value of k cycles before, and the result
  // register tile 7's and the one after it. A raw rst_n could not cross the 1 mm row in one cycle.
  // The line moves one tile a cycle, faster than a key, so it still overtakes every key in flight,
  // and it runs ahead of the first clear on the request chain by two cycles at every tile.
  logic                reset_line_n [STAGES+1];

  assign reset_line_n[0] = rst_n;

  for (genvar k = 1; k <= STAGES; k++) begin : g_reset_line
    always_ff @(posedge clk) begin
      reset_line_n[k] <= reset_line_n[k-1];
    end
  end

  // lookup bus, tile k's input at index k
  logic                lk_valid     [STAGES+1];
  logic [KEY_W-1:0]    lk_key       [STAGES+1];
  logic [TAG_W-1:0]    lk_tag       [STAGES+1];
  logic                lk_hit       [1:STAGES];
  logic [ACTION_W-1:0] lk_action    [1:STAGES];
  logic [OCC_W-1:0]    lk_occupancy [1:STAGES];
  logic                lk_error     [1:STAGES];

  // request chain, tile k's input at index k
  logic                mreq_valid [STAGES];
  logic [2:0]          mreq_op    [STAGES];
  logic [2:0]          mreq_stage [STAGES];
  logic [1:0]          mreq_bank  [STAGES];
  logic [INDEX_W-1:0]  mreq_index [STAGES];
  logic                mreq_slot  [STAGES];
  logic                mreq_flag  [STAGES];
  logic [WORD_W-1:0]   mreq_data  [STAGES];

  // response chain, tile k's output at index k
  logic                mrsp_valid    [STAGES];
  logic [2:0]          mrsp_op       [STAGES];
  logic [1:0]          mrsp_kind     [STAGES];
  logic [LOC_W-1:0]    mrsp_loc      [STAGES];
  logic [1:0]          mrsp_unc      [STAGES];
  logic [WORD_W-1:0]   mrsp_word     [STAGES];

  // bank pins
  logic [INDEX_W-1:0]  bank_addr   [STAGES][BANKS];
  logic                bank_ce     [STAGES][BANKS];
  logic                bank_we     [STAGES][BANKS];
  logic [WORD_W-1:0]   bank_rdata  [STAGES][BANKS];
  logic [WORD_W-1:0]   north_wdata [STAGES];
  logic [WORD_W-1:0]   south_wdata [STAGES];

  // scan chains 0 to 7, tile k's input at index k
  logic [STAGES-1:0]   scan_chain [STAGES+1];

  // Take a key at the west edge, none at an edge with rst_n low
  always_ff @(posedge clk) begin
    lk_valid[0] <= key_valid && rst_n;
    lk_key[0] <= key_data;
    lk_tag[0] <= key_tag;
  end

  // Count cycles after the core reset reaches tile 7
  // The count starts 7 cycles after the port's reset, as tile 7's does, so the first result that it
  // marks comes 42 counts after the release here, 49 after the release at the port.
  localparam logic [5:0] FIRST_RESULT = 6'd42;

  logic [5:0] since_reset_q;

  always_ff @(posedge clk) begin
    if (!reset_line_n[STAGES-1]) since_reset_q <= '0;
    else if (since_reset_q != '1) since_reset_q <= since_reset_q + 6'd1;
  end

  // Mark the results of the first two keys after a core reset
  // Those keys read tile 0's banks before the first clear reaches them, so their results are
  // reported as not serviced.
  logic first_keys;

  assign first_keys = since_reset_q == FIRST_RESULT || since_reset_q == FIRST_RESULT + 6'd1;

  // Present a result at the east edge, and none for a key in flight when the reset reaches tile 7
  always_ff @(posedge clk) begin
    if (lk_valid[STAGES] && reset_line_n[STAGES-1] && reset_line_n[STAGES]) begin
      res_valid <= 1'b1;
      res_tag <= lk_tag[STAGES];
      res_hit <= lk_hit[STAGES] && !first_keys;
      res_action <= first_keys ? '0 : lk_action[STAGES];
      res_occupancy <= first_keys ? '0 : lk_occupancy[STAGES];
      res_ecc_error <= lk_error[STAGES] && !first_keys;
    end else begin
      res_valid <= 1'b0;
      res_tag <= '0;
      res_hit <= 1'b0;
      res_action <= '0;
      res_occupancy <= '0;
      res_ecc_error <= 1'b0;
    end
  end

  // Stitch the scan chains through the tiles
  assign scan_chain[0] = scan_in[STAGES-1:0];
  assign scan_out = {1'b0, scan_chain[STAGES]};

  // Chain the stage tiles
  emt_tile u_tile_0 (
    .clk               (clk),
    .rst_n             (reset_line_n[0]),
    .stage_id          (3'd0),
    .lk_in_valid       (lk_valid[0]),
    .lk_in_key         (lk_key[0]),
    .lk_in_tag         (lk_tag[0]),
    .lk_in_hit         (1'b0),
    .lk_in_action      ('0),
    .lk_in_occupancy   ('0),
    .lk_in_error       (1'b0),
    .lk_out_valid      (lk_valid[1]),
    .lk_out_key        (lk_key[1]),
    .lk_out_tag        (lk_tag[1]),
    .lk_out_hit        (lk_hit[1]),
    .lk_out_action     (lk_action[1]),
    .lk_out_occupancy  (lk_occupancy[1]),
    .lk_out_error      (lk_error[1]),
    .mreq_in_valid     (mreq_valid[0]),
    .mreq_in_op        (mreq_op[0]),
    .mreq_in_stage     (mreq_stage[0]),
    .mreq_in_bank      (mreq_bank[0]),
    .mreq_in_index     (mreq_index[0]),
    .mreq_in_slot      (mreq_slot[0]),
    .mreq_in_flag      (mreq_flag[0]),
    .mreq_in_data      (mreq_data[0]),
    .mreq_out_valid    (mreq_valid[1]),
    .mreq_out_op       (mreq_op[1]),
    .mreq_out_stage    (mreq_stage[1]),
    .mreq_out_bank     (mreq_bank[1]),
    .mreq_out_index    (mreq_index[1]),
    .mreq_out_slot     (mreq_slot[1]),
    .mreq_out_flag     (mreq_flag[1]),
    .mreq_out_data     (mreq_data[1]),
    .mrsp_in_valid     (mrsp_valid[1]),
    .mrsp_in_op        (mrsp_op[1]),
    .mrsp_in_kind      (mrsp_kind[1]),
    .mrsp_in_loc       (mrsp_loc[1]),
    .mrsp_in_unc       (mrsp_unc[1]),
    .mrsp_in_word      (mrsp_word[1]),
    .mrsp_out_valid    (mrsp_valid[0]),
    .mrsp_out_op       (mrsp_op[0]),
    .mrsp_out_kind     (mrsp_kind[0]),
    .mrsp_out_loc      (mrsp_loc[0]),
    .mrsp_out_unc      (mrsp_unc[0]),
    .mrsp_out_word     (mrsp_word[0]),
    .bank0_addr        (bank_addr[0][0]),
    .bank0_ce          (bank_ce[0][0]),
    .bank0_we          (bank_we[0][0]),
    .bank0_rdata       (bank_rdata[0][0]),
    .bank1_addr        (bank_addr[0][1]),
    .bank1_ce          (bank_ce[0][1]),
    .bank1_we          (bank_we[0][1]),
    .bank1_rdata       (bank_rdata[0][1]),
    .bank2_addr        (bank_addr[0][2]),
    .bank2_ce          (bank_ce[0][2]),
    .bank2_we          (bank_we[0][2]),
    .bank2_rdata       (bank_rdata[0][2]),
    .bank3_addr        (bank_addr[0][3]),
    .bank3_ce          (bank_ce[0][3]),
    .bank3_we          (bank_we[0][3]),
    .bank3_rdata       (bank_rdata[0][3]),
    .north_wdata       (north_wdata[0]),
    .south_wdata       (south_wdata[0]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1])
  );

  emt_tile u_tile_1 (
    .clk               (clk),
    .rst_n             (reset_line_n[1]),
    .stage_id          (3'd1),
    .lk_in_valid       (lk_valid[1]),
    .lk_in_key         (lk_key[1]),
    .lk_in_tag         (lk_tag[1]),
    .lk_in_hit         (lk_hit[1]),
    .lk_in_action      (lk_action[1]),
    .lk_in_occupancy   (lk_occupancy[1]),
    .lk_in_error       (lk_error[1]),
    .lk_out_valid      (lk_valid[2]),
    .lk_out_key        (lk_key[2]),
    .lk_out_tag        (lk_tag[2]),
    .lk_out_hit        (lk_hit[2]),
    .lk_out_action     (lk_action[2]),
    .lk_out_occupancy  (lk_occupancy[2]),
    .lk_out_error      (lk_error[2]),
    .mreq_in_valid     (mreq_valid[1]),
    .mreq_in_op        (mreq_op[1]),
    .mreq_in_stage     (mreq_stage[1]),
    .mreq_in_bank      (mreq_bank[1]),
    .mreq_in_index     (mreq_index[1]),
    .mreq_in_slot      (mreq_slot[1]),
    .mreq_in_flag      (mreq_flag[1]),
    .mreq_in_data      (mreq_data[1]),
    .mreq_out_valid    (mreq_valid[2]),
    .mreq_out_op       (mreq_op[2]),
    .mreq_out_stage    (mreq_stage[2]),
    .mreq_out_bank     (mreq_bank[2]),
    .mreq_out_index    (mreq_index[2]),
    .mreq_out_slot     (mreq_slot[2]),
    .mreq_out_flag     (mreq_flag[2]),
    .mreq_out_data     (mreq_data[2]),
    .mrsp_in_valid     (mrsp_valid[2]),
    .mrsp_in_op        (mrsp_op[2]),
    .mrsp_in_kind      (mrsp_kind[2]),
    .mrsp_in_loc       (mrsp_loc[2]),
    .mrsp_in_unc       (mrsp_unc[2]),
    .mrsp_in_word      (mrsp_word[2]),
    .mrsp_out_valid    (mrsp_valid[1]),
    .mrsp_out_op       (mrsp_op[1]),
    .mrsp_out_kind     (mrsp_kind[1]),
    .mrsp_out_loc      (mrsp_loc[1]),
    .mrsp_out_unc      (mrsp_unc[1]),
    .mrsp_out_word     (mrsp_word[1]),
    .bank0_addr        (bank_addr[1][0]),
    .bank0_ce          (bank_ce[1][0]),
    .bank0_we          (bank_we[1][0]),
    .bank0_rdata       (bank_rdata[1][0]),
    .bank1_addr        (bank_addr[1][1]),
    .bank1_ce          (bank_ce[1][1]),
    .bank1_we          (bank_we[1][1]),
    .bank1_rdata       (bank_rdata[1][1]),
    .bank2_addr        (bank_addr[1][2]),
    .bank2_ce          (bank_ce[1][2]),
    .bank2_we          (bank_we[1][2]),
    .bank2_rdata       (bank_rdata[1][2]),
    .bank3_addr        (bank_addr[1][3]),
    .bank3_ce          (bank_ce[1][3]),
    .bank3_we          (bank_we[1][3]),
    .bank3_rdata       (bank_rdata[1][3]),
    .north_wdata       (north_wdata[1]),
    .south_wdata       (south_wdata[1]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2])
  );

  emt_tile u_tile_2 (
    .clk               (clk),
    .rst_n             (reset_line_n[2]),
    .stage_id          (3'd2),
    .lk_in_valid       (lk_valid[2]),
    .lk_in_key         (lk_key[2]),
    .lk_in_tag         (lk_tag[2]),
    .lk_in_hit         (lk_hit[2]),
    .lk_in_action      (lk_action[2]),
    .lk_in_occupancy   (lk_occupancy[2]),
    .lk_in_error       (lk_error[2]),
    .lk_out_valid      (lk_valid[3]),
    .lk_out_key        (lk_key[3]),
    .lk_out_tag        (lk_tag[3]),
    .lk_out_hit        (lk_hit[3]),
    .lk_out_action     (lk_action[3]),
    .lk_out_occupancy  (lk_occupancy[3]),
    .lk_out_error      (lk_error[3]),
    .mreq_in_valid     (mreq_valid[2]),
    .mreq_in_op        (mreq_op[2]),
    .mreq_in_stage     (mreq_stage[2]),
    .mreq_in_bank      (mreq_bank[2]),
    .mreq_in_index     (mreq_index[2]),
    .mreq_in_slot      (mreq_slot[2]),
    .mreq_in_flag      (mreq_flag[2]),
    .mreq_in_data      (mreq_data[2]),
    .mreq_out_valid    (mreq_valid[3]),
    .mreq_out_op       (mreq_op[3]),
    .mreq_out_stage    (mreq_stage[3]),
    .mreq_out_bank     (mreq_bank[3]),
    .mreq_out_index    (mreq_index[3]),
    .mreq_out_slot     (mreq_slot[3]),
    .mreq_out_flag     (mreq_flag[3]),
    .mreq_out_data     (mreq_data[3]),
    .mrsp_in_valid     (mrsp_valid[3]),
    .mrsp_in_op        (mrsp_op[3]),
    .mrsp_in_kind      (mrsp_kind[3]),
    .mrsp_in_loc       (mrsp_loc[3]),
    .mrsp_in_unc       (mrsp_unc[3]),
    .mrsp_in_word      (mrsp_word[3]),
    .mrsp_out_valid    (mrsp_valid[2]),
    .mrsp_out_op       (mrsp_op[2]),
    .mrsp_out_kind     (mrsp_kind[2]),
    .mrsp_out_loc      (mrsp_loc[2]),
    .mrsp_out_unc      (mrsp_unc[2]),
    .mrsp_out_word     (mrsp_word[2]),
    .bank0_addr        (bank_addr[2][0]),
    .bank0_ce          (bank_ce[2][0]),
    .bank0_we          (bank_we[2][0]),
    .bank0_rdata       (bank_rdata[2][0]),
    .bank1_addr        (bank_addr[2][1]),
    .bank1_ce          (bank_ce[2][1]),
    .bank1_we          (bank_we[2][1]),
    .bank1_rdata       (bank_rdata[2][1]),
    .bank2_addr        (bank_addr[2][2]),
    .bank2_ce          (bank_ce[2][2]),
    .bank2_we          (bank_we[2][2]),
    .bank2_rdata       (bank_rdata[2][2]),
    .bank3_addr        (bank_addr[2][3]),
    .bank3_ce          (bank_ce[2][3]),
    .bank3_we          (bank_we[2][3]),
    .bank3_rdata       (bank_rdata[2][3]),
    .north_wdata       (north_wdata[2]),
    .south_wdata       (south_wdata[2]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3])
  );

  emt_tile u_tile_3 (
    .clk               (clk),
    .rst_n             (reset_line_n[3]),
    .stage_id          (3'd3),
    .lk_in_valid       (lk_valid[3]),
    .lk_in_key         (lk_key[3]),
    .lk_in_tag         (lk_tag[3]),
    .lk_in_hit         (lk_hit[3]),
    .lk_in_action      (lk_action[3]),
    .lk_in_occupancy   (lk_occupancy[3]),
    .lk_in_error       (lk_error[3]),
    .lk_out_valid      (lk_valid[4]),
    .lk_out_key        (lk_key[4]),
    .lk_out_tag        (lk_tag[4]),
    .lk_out_hit        (lk_hit[4]),
    .lk_out_action     (lk_action[4]),
    .lk_out_occupancy  (lk_occupancy[4]),
    .lk_out_error      (lk_error[4]),
    .mreq_in_valid     (mreq_valid[3]),
    .mreq_in_op        (mreq_op[3]),
    .mreq_in_stage     (mreq_stage[3]),
    .mreq_in_bank      (mreq_bank[3]),
    .mreq_in_index     (mreq_index[3]),
    .mreq_in_slot      (mreq_slot[3]),
    .mreq_in_flag      (mreq_flag[3]),
    .mreq_in_data      (mreq_data[3]),
    .mreq_out_valid    (mreq_valid[4]),
    .mreq_out_op       (mreq_op[4]),
    .mreq_out_stage    (mreq_stage[4]),
    .mreq_out_bank     (mreq_bank[4]),
    .mreq_out_index    (mreq_index[4]),
    .mreq_out_slot     (mreq_slot[4]),
    .mreq_out_flag     (mreq_flag[4]),
    .mreq_out_data     (mreq_data[4]),
    .mrsp_in_valid     (mrsp_valid[4]),
    .mrsp_in_op        (mrsp_op[4]),
    .mrsp_in_kind      (mrsp_kind[4]),
    .mrsp_in_loc       (mrsp_loc[4]),
    .mrsp_in_unc       (mrsp_unc[4]),
    .mrsp_in_word      (mrsp_word[4]),
    .mrsp_out_valid    (mrsp_valid[3]),
    .mrsp_out_op       (mrsp_op[3]),
    .mrsp_out_kind     (mrsp_kind[3]),
    .mrsp_out_loc      (mrsp_loc[3]),
    .mrsp_out_unc      (mrsp_unc[3]),
    .mrsp_out_word     (mrsp_word[3]),
    .bank0_addr        (bank_addr[3][0]),
    .bank0_ce          (bank_ce[3][0]),
    .bank0_we          (bank_we[3][0]),
    .bank0_rdata       (bank_rdata[3][0]),
    .bank1_addr        (bank_addr[3][1]),
    .bank1_ce          (bank_ce[3][1]),
    .bank1_we          (bank_we[3][1]),
    .bank1_rdata       (bank_rdata[3][1]),
    .bank2_addr        (bank_addr[3][2]),
    .bank2_ce          (bank_ce[3][2]),
    .bank2_we          (bank_we[3][2]),
    .bank2_rdata       (bank_rdata[3][2]),
    .bank3_addr        (bank_addr[3][3]),
    .bank3_ce          (bank_ce[3][3]),
    .bank3_we          (bank_we[3][3]),
    .bank3_rdata       (bank_rdata[3][3]),
    .north_wdata       (north_wdata[3]),
    .south_wdata       (south_wdata[3]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4])
  );

  emt_tile u_tile_4 (
    .clk               (clk),
    .rst_n             (reset_line_n[4]),
    .stage_id          (3'd4),
    .lk_in_valid       (lk_valid[4]),
    .lk_in_key         (lk_key[4]),
    .lk_in_tag         (lk_tag[4]),
    .lk_in_hit         (lk_hit[4]),
    .lk_in_action      (lk_action[4]),
    .lk_in_occupancy   (lk_occupancy[4]),
    .lk_in_error       (lk_error[4]),
    .lk_out_valid      (lk_valid[5]),
    .lk_out_key        (lk_key[5]),
    .lk_out_tag        (lk_tag[5]),
    .lk_out_hit        (lk_hit[5]),
    .lk_out_action     (lk_action[5]),
    .lk_out_occupancy  (lk_occupancy[5]),
    .lk_out_error      (lk_error[5]),
    .mreq_in_valid     (mreq_valid[4]),
    .mreq_in_op        (mreq_op[4]),
    .mreq_in_stage     (mreq_stage[4]),
    .mreq_in_bank      (mreq_bank[4]),
    .mreq_in_index     (mreq_index[4]),
    .mreq_in_slot      (mreq_slot[4]),
    .mreq_in_flag      (mreq_flag[4]),
    .mreq_in_data      (mreq_data[4]),
    .mreq_out_valid    (mreq_valid[5]),
    .mreq_out_op       (mreq_op[5]),
    .mreq_out_stage    (mreq_stage[5]),
    .mreq_out_bank     (mreq_bank[5]),
    .mreq_out_index    (mreq_index[5]),
    .mreq_out_slot     (mreq_slot[5]),
    .mreq_out_flag     (mreq_flag[5]),
    .mreq_out_data     (mreq_data[5]),
    .mrsp_in_valid     (mrsp_valid[5]),
    .mrsp_in_op        (mrsp_op[5]),
    .mrsp_in_kind      (mrsp_kind[5]),
    .mrsp_in_loc       (mrsp_loc[5]),
    .mrsp_in_unc       (mrsp_unc[5]),
    .mrsp_in_word      (mrsp_word[5]),
    .mrsp_out_valid    (mrsp_valid[4]),
    .mrsp_out_op       (mrsp_op[4]),
    .mrsp_out_kind     (mrsp_kind[4]),
    .mrsp_out_loc      (mrsp_loc[4]),
    .mrsp_out_unc      (mrsp_unc[4]),
    .mrsp_out_word     (mrsp_word[4]),
    .bank0_addr        (bank_addr[4][0]),
    .bank0_ce          (bank_ce[4][0]),
    .bank0_we          (bank_we[4][0]),
    .bank0_rdata       (bank_rdata[4][0]),
    .bank1_addr        (bank_addr[4][1]),
    .bank1_ce          (bank_ce[4][1]),
    .bank1_we          (bank_we[4][1]),
    .bank1_rdata       (bank_rdata[4][1]),
    .bank2_addr        (bank_addr[4][2]),
    .bank2_ce          (bank_ce[4][2]),
    .bank2_we          (bank_we[4][2]),
    .bank2_rdata       (bank_rdata[4][2]),
    .bank3_addr        (bank_addr[4][3]),
    .bank3_ce          (bank_ce[4][3]),
    .bank3_we          (bank_we[4][3]),
    .bank3_rdata       (bank_rdata[4][3]),
    .north_wdata       (north_wdata[4]),
    .south_wdata       (south_wdata[4]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[4]),
    .scan_out          (scan_chain[5])
  );

  emt_tile u_tile_5 (
    .clk               (clk),
    .rst_n             (reset_line_n[5]),
    .stage_id          (3'd5),
    .lk_in_valid       (lk_valid[5]),
    .lk_in_key         (lk_key[5]),
    .lk_in_tag         (lk_tag[5]),
    .lk_in_hit         (lk_hit[5]),
    .lk_in_action      (lk_action[5]),
    .lk_in_occupancy   (lk_occupancy[5]),
    .lk_in_error       (lk_error[5]),
    .lk_out_valid      (lk_valid[6]),
    .lk_out_key        (lk_key[6]),
    .lk_out_tag        (lk_tag[6]),
    .lk_out_hit        (lk_hit[6]),
    .lk_out_action     (lk_action[6]),
    .lk_out_occupancy  (lk_occupancy[6]),
    .lk_out_error      (lk_error[6]),
    .mreq_in_valid     (mreq_valid[5]),
    .mreq_in_op        (mreq_op[5]),
    .mreq_in_stage     (mreq_stage[5]),
    .mreq_in_bank      (mreq_bank[5]),
    .mreq_in_index     (mreq_index[5]),
    .mreq_in_slot      (mreq_slot[5]),
    .mreq_in_flag      (mreq_flag[5]),
    .mreq_in_data      (mreq_data[5]),
    .mreq_out_valid    (mreq_valid[6]),
    .mreq_out_op       (mreq_op[6]),
    .mreq_out_stage    (mreq_stage[6]),
    .mreq_out_bank     (mreq_bank[6]),
    .mreq_out_index    (mreq_index[6]),
    .mreq_out_slot     (mreq_slot[6]),
    .mreq_out_flag     (mreq_flag[6]),
    .mreq_out_data     (mreq_data[6]),
    .mrsp_in_valid     (mrsp_valid[6]),
    .mrsp_in_op        (mrsp_op[6]),
    .mrsp_in_kind      (mrsp_kind[6]),
    .mrsp_in_loc       (mrsp_loc[6]),
    .mrsp_in_unc       (mrsp_unc[6]),
    .mrsp_in_word      (mrsp_word[6]),
    .mrsp_out_valid    (mrsp_valid[5]),
    .mrsp_out_op       (mrsp_op[5]),
    .mrsp_out_kind     (mrsp_kind[5]),
    .mrsp_out_loc      (mrsp_loc[5]),
    .mrsp_out_unc      (mrsp_unc[5]),
    .mrsp_out_word     (mrsp_word[5]),
    .bank0_addr        (bank_addr[5][0]),
    .bank0_ce          (bank_ce[5][0]),
    .bank0_we          (bank_we[5][0]),
    .bank0_rdata       (bank_rdata[5][0]),
    .bank1_addr        (bank_addr[5][1]),
    .bank1_ce          (bank_ce[5][1]),
    .bank1_we          (bank_we[5][1]),
    .bank1_rdata       (bank_rdata[5][1]),
    .bank2_addr        (bank_addr[5][2]),
    .bank2_ce          (bank_ce[5][2]),
    .bank2_we          (bank_we[5][2]),
    .bank2_rdata       (bank_rdata[5][2]),
    .bank3_addr        (bank_addr[5][3]),
    .bank3_ce          (bank_ce[5][3]),
    .bank3_we          (bank_we[5][3]),
    .bank3_rdata       (bank_rdata[5][3]),
    .north_wdata       (north_wdata[5]),
    .south_wdata       (south_wdata[5]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[5]),
    .scan_out          (scan_chain[6])
  );

  emt_tile u_tile_6 (
    .clk               (clk),
    .rst_n             (reset_line_n[6]),
    .stage_id          (3'd6),
    .lk_in_valid       (lk_valid[6]),
    .lk_in_key         (lk_key[6]),
    .lk_in_tag         (lk_tag[6]),
    .lk_in_hit         (lk_hit[6]),
    .lk_in_action      (lk_action[6]),
    .lk_in_occupancy   (lk_occupancy[6]),
    .lk_in_error       (lk_error[6]),
    .lk_out_valid      (lk_valid[7]),
    .lk_out_key        (lk_key[7]),
    .lk_out_tag        (lk_tag[7]),
    .lk_out_hit        (lk_hit[7]),
    .lk_out_action     (lk_action[7]),
    .lk_out_occupancy  (lk_occupancy[7]),
    .lk_out_error      (lk_error[7]),
    .mreq_in_valid     (mreq_valid[6]),
    .mreq_in_op        (mreq_op[6]),
    .mreq_in_stage     (mreq_stage[6]),
    .mreq_in_bank      (mreq_bank[6]),
    .mreq_in_index     (mreq_index[6]),
    .mreq_in_slot      (mreq_slot[6]),
    .mreq_in_flag      (mreq_flag[6]),
    .mreq_in_data      (mreq_data[6]),
    .mreq_out_valid    (mreq_valid[7]),
    .mreq_out_op       (mreq_op[7]),
    .mreq_out_stage    (mreq_stage[7]),
    .mreq_out_bank     (mreq_bank[7]),
    .mreq_out_index    (mreq_index[7]),
    .mreq_out_slot     (mreq_slot[7]),
    .mreq_out_flag     (mreq_flag[7]),
    .mreq_out_data     (mreq_data[7]),
    .mrsp_in_valid     (mrsp_valid[7]),
    .mrsp_in_op        (mrsp_op[7]),
    .mrsp_in_kind      (mrsp_kind[7]),
    .mrsp_in_loc       (mrsp_loc[7]),
    .mrsp_in_unc       (mrsp_unc[7]),
    .mrsp_in_word      (mrsp_word[7]),
    .mrsp_out_valid    (mrsp_valid[6]),
    .mrsp_out_op       (mrsp_op[6]),
    .mrsp_out_kind     (mrsp_kind[6]),
    .mrsp_out_loc      (mrsp_loc[6]),
    .mrsp_out_unc      (mrsp_unc[6]),
    .mrsp_out_word     (mrsp_word[6]),
    .bank0_addr        (bank_addr[6][0]),
    .bank0_ce          (bank_ce[6][0]),
    .bank0_we          (bank_we[6][0]),
    .bank0_rdata       (bank_rdata[6][0]),
    .bank1_addr        (bank_addr[6][1]),
    .bank1_ce          (bank_ce[6][1]),
    .bank1_we          (bank_we[6][1]),
    .bank1_rdata       (bank_rdata[6][1]),
    .bank2_addr        (bank_addr[6][2]),
    .bank2_ce          (bank_ce[6][2]),
    .bank2_we          (bank_we[6][2]),
    .bank2_rdata       (bank_rdata[6][2]),
    .bank3_addr        (bank_addr[6][3]),
    .bank3_ce          (bank_ce[6][3]),
    .bank3_we          (bank_we[6][3]),
    .bank3_rdata       (bank_rdata[6][3]),
    .north_wdata       (north_wdata[6]),
    .south_wdata       (south_wdata[6]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[6]),
    .scan_out          (scan_chain[7])
  );

  emt_tile u_tile_7 (
    .clk               (clk),
    .rst_n             (reset_line_n[7]),
    .stage_id          (3'd7),
    .lk_in_valid       (lk_valid[7]),
    .lk_in_key         (lk_key[7]),
    .lk_in_tag         (lk_tag[7]),
    .lk_in_hit         (lk_hit[7]),
    .lk_in_action      (lk_action[7]),
    .lk_in_occupancy   (lk_occupancy[7]),
    .lk_in_error       (lk_error[7]),
    .lk_out_valid      (lk_valid[8]),
    .lk_out_key        (lk_key[8]),
    .lk_out_tag        (lk_tag[8]),
    .lk_out_hit        (lk_hit[8]),
    .lk_out_action     (lk_action[8]),
    .lk_out_occupancy  (lk_occupancy[8]),
    .lk_out_error      (lk_error[8]),
    .mreq_in_valid     (mreq_valid[7]),
    .mreq_in_op        (mreq_op[7]),
    .mreq_in_stage     (mreq_stage[7]),
    .mreq_in_bank      (mreq_bank[7]),
    .mreq_in_index     (mreq_index[7]),
    .mreq_in_slot      (mreq_slot[7]),
    .mreq_in_flag      (mreq_flag[7]),
    .mreq_in_data      (mreq_data[7]),
    .mreq_out_valid    (),
    .mreq_out_op       (),
    .mreq_out_stage    (),
    .mreq_out_bank     (),
    .mreq_out_index    (),
    .mreq_out_slot     (),
    .mreq_out_flag     (),
    .mreq_out_data     (),
    .mrsp_in_valid     (1'b0),
    .mrsp_in_op        ('0),
    .mrsp_in_kind      ('0),
    .mrsp_in_loc       ('0),
    .mrsp_in_unc       ('0),
    .mrsp_in_word      ('0),
    .mrsp_out_valid    (mrsp_valid[7]),
    .mrsp_out_op       (mrsp_op[7]),
    .mrsp_out_kind     (mrsp_kind[7]),
    .mrsp_out_loc      (mrsp_loc[7]),
    .mrsp_out_unc      (mrsp_unc[7]),
    .mrsp_out_word     (mrsp_word[7]),
    .bank0_addr        (bank_addr[7][0]),
    .bank0_ce          (bank_ce[7][0]),
    .bank0_we          (bank_we[7][0]),
    .bank0_rdata       (bank_rdata[7][0]),
    .bank1_addr        (bank_addr[7][1]),
    .bank1_ce          (bank_ce[7][1]),
    .bank1_we          (bank_we[7][1]),
    .bank1_rdata       (bank_rdata[7][1]),
    .bank2_addr        (bank_addr[7][2]),
    .bank2_ce          (bank_ce[7][2]),
    .bank2_we          (bank_we[7][2]),
    .bank2_rdata       (bank_rdata[7][2]),
    .bank3_addr        (bank_addr[7][3]),
    .bank3_ce          (bank_ce[7][3]),
    .bank3_we          (bank_we[7][3]),
    .bank3_rdata       (bank_rdata[7][3]),
    .north_wdata       (north_wdata[7]),
    .south_wdata       (south_wdata[7]),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[7]),
    .scan_out          (scan_chain[8])
  );

  // Attach the banks, 0 and 1 on the north side of their tile, 2 and 3 on the south
  emt_sram u_bank_0_0 (
    .clk(clk), .ce(bank_ce[0][0]), .we(bank_we[0][0]), .addr(bank_addr[0][0]),
    .wdata(north_wdata[0]), .rdata(bank_rdata[0][0])
  );
  emt_sram u_bank_0_1 (
    .clk(clk), .ce(bank_ce[0][1]), .we(bank_we[0][1]), .addr(bank_addr[0][1]),
    .wdata(north_wdata[0]), .rdata(bank_rdata[0][1])
  );
  emt_sram u_bank_0_2 (
    .clk(clk), .ce(bank_ce[0][2]), .we(bank_we[0][2]), .addr(bank_addr[0][2]),
    .wdata(south_wdata[0]), .rdata(bank_rdata[0][2])
  );
  emt_sram u_bank_0_3 (
    .clk(clk), .ce(bank_ce[0][3]), .we(bank_we[0][3]), .addr(bank_addr[0][3]),
    .wdata(south_wdata[0]), .rdata(bank_rdata[0][3])
  );

  emt_sram u_bank_1_0 (
    .clk(clk), .ce(bank_ce[1][0]), .we(bank_we[1][0]), .addr(bank_addr[1][0]),
    .wdata(north_wdata[1]), .rdata(bank_rdata[1][0])
  );
  emt_sram u_bank_1_1 (
    .clk(clk), .ce(bank_ce[1][1]), .we(bank_we[1][1]), .addr(bank_addr[1][1]),
    .wdata(north_wdata[1]), .rdata(bank_rdata[1][1])
  );
  emt_sram u_bank_1_2 (
    .clk(clk), .ce(bank_ce[1][2]), .we(bank_we[1][2]), .addr(bank_addr[1][2]),
    .wdata(south_wdata[1]), .rdata(bank_rdata[1][2])
  );
  emt_sram u_bank_1_3 (
    .clk(clk), .ce(bank_ce[1][3]), .we(bank_we[1][3]), .addr(bank_addr[1][3]),
    .wdata(south_wdata[1]), .rdata(bank_rdata[1][3])
  );

  emt_sram u_bank_2_0 (
    .clk(clk), .ce(bank_ce[2][0]), .we(bank_we[2][0]), .addr(bank_addr[2][0]),
    .wdata(north_wdata[2]), .rdata(bank_rdata[2][0])
  );
  emt_sram u_bank_2_1 (
    .clk(clk), .ce(bank_ce[2][1]), .we(bank_we[2][1]), .addr(bank_addr[2][1]),
    .wdata(north_wdata[2]), .rdata(bank_rdata[2][1])
  );
  emt_sram u_bank_2_2 (
    .clk(clk), .ce(bank_ce[2][2]), .we(bank_we[2][2]), .addr(bank_addr[2][2]),
    .wdata(south_wdata[2]), .rdata(bank_rdata[2][2])
  );
  emt_sram u_bank_2_3 (
    .clk(clk), .ce(bank_ce[2][3]), .we(bank_we[2][3]), .addr(bank_addr[2][3]),
    .wdata(south_wdata[2]), .rdata(bank_rdata[2][3])
  );

  emt_sram u_bank_3_0 (
    .clk(clk), .ce(bank_ce[3][0]), .we(bank_we[3][0]), .addr(bank_addr[3][0]),
    .wdata(north_wdata[3]), .rdata(bank_rdata[3][0])
  );
  emt_sram u_bank_3_1 (
    .clk(clk), .ce(bank_ce[3][1]), .we(bank_we[3][1]), .addr(bank_addr[3][1]),
    .wdata(north_wdata[3]), .rdata(bank_rdata[3][1])
  );
  emt_sram u_bank_3_2 (
    .clk(clk), .ce(bank_ce[3][2]), .we(bank_we[3][2]), .addr(bank_addr[3][2]),
    .wdata(south_wdata[3]), .rdata(bank_rdata[3][2])
  );
  emt_sram u_bank_3_3 (
    .clk(clk), .ce(bank_ce[3][3]), .we(bank_we[3][3]), .addr(bank_addr[3][3]),
    .wdata(south_wdata[3]), .rdata(bank_rdata[3][3])
  );

  emt_sram u_bank_4_0 (
    .clk(clk), .ce(bank_ce[4][0]), .we(bank_we[4][0]), .addr(bank_addr[4][0]),
    .wdata(north_wdata[4]), .rdata(bank_rdata[4][0])
  );
  emt_sram u_bank_4_1 (
    .clk(clk), .ce(bank_ce[4][1]), .we(bank_we[4][1]), .addr(bank_addr[4][1]),
    .wdata(north_wdata[4]), .rdata(bank_rdata[4][1])
  );
  emt_sram u_bank_4_2 (
    .clk(clk), .ce(bank_ce[4][2]), .we(bank_we[4][2]), .addr(bank_addr[4][2]),
    .wdata(south_wdata[4]), .rdata(bank_rdata[4][2])
  );
  emt_sram u_bank_4_3 (
    .clk(clk), .ce(bank_ce[4][3]), .we(bank_we[4][3]), .addr(bank_addr[4][3]),
    .wdata(south_wdata[4]), .rdata(bank_rdata[4][3])
  );

  emt_sram u_bank_5_0 (
    .clk(clk), .ce(bank_ce[5][0]), .we(bank_we[5][0]), .addr(bank_addr[5][0]),
    .wdata(north_wdata[5]), .rdata(bank_rdata[5][0])
  );
  emt_sram u_bank_5_1 (
    .clk(clk), .ce(bank_ce[5][1]), .we(bank_we[5][1]), .addr(bank_addr[5][1]),
    .wdata(north_wdata[5]), .rdata(bank_rdata[5][1])
  );
  emt_sram u_bank_5_2 (
    .clk(clk), .ce(bank_ce[5][2]), .we(bank_we[5][2]), .addr(bank_addr[5][2]),
    .wdata(south_wdata[5]), .rdata(bank_rdata[5][2])
  );
  emt_sram u_bank_5_3 (
    .clk(clk), .ce(bank_ce[5][3]), .we(bank_we[5][3]), .addr(bank_addr[5][3]),
    .wdata(south_wdata[5]), .rdata(bank_rdata[5][3])
  );

  emt_sram u_bank_6_0 (
    .clk(clk), .ce(bank_ce[6][0]), .we(bank_we[6][0]), .addr(bank_addr[6][0]),
    .wdata(north_wdata[6]), .rdata(bank_rdata[6][0])
  );
  emt_sram u_bank_6_1 (
    .clk(clk), .ce(bank_ce[6][1]), .we(bank_we[6][1]), .addr(bank_addr[6][1]),
    .wdata(north_wdata[6]), .rdata(bank_rdata[6][1])
  );
  emt_sram u_bank_6_2 (
    .clk(clk), .ce(bank_ce[6][2]), .we(bank_we[6][2]), .addr(bank_addr[6][2]),
    .wdata(south_wdata[6]), .rdata(bank_rdata[6][2])
  );
  emt_sram u_bank_6_3 (
    .clk(clk), .ce(bank_ce[6][3]), .we(bank_we[6][3]), .addr(bank_addr[6][3]),
    .wdata(south_wdata[6]), .rdata(bank_rdata[6][3])
  );

  emt_sram u_bank_7_0 (
    .clk(clk), .ce(bank_ce[7][0]), .we(bank_we[7][0]), .addr(bank_addr[7][0]),
    .wdata(north_wdata[7]), .rdata(bank_rdata[7][0])
  );
  emt_sram u_bank_7_1 (
    .clk(clk), .ce(bank_ce[7][1]), .we(bank_we[7][1]), .addr(bank_addr[7][1]),
    .wdata(north_wdata[7]), .rdata(bank_rdata[7][1])
  );
  emt_sram u_bank_7_2 (
    .clk(clk), .ce(bank_ce[7][2]), .we(bank_we[7][2]), .addr(bank_addr[7][2]),
    .wdata(south_wdata[7]), .rdata(bank_rdata[7][2])
  );
  emt_sram u_bank_7_3 (
    .clk(clk), .ce(bank_ce[7][3]), .we(bank_we[7][3]), .addr(bank_addr[7][3]),
    .wdata(south_wdata[7]), .rdata(bank_rdata[7][3])
  );

  // Connect the move engine, the BIST controller and the AXI4-Lite slave
  logic                start;
  logic [1:0]          command;
  logic [KEY_W-1:0]    command_key;
  logic [ACTION_W-1:0] command_action;
  logic                clear_log;
  logic                engine_busy;
  logic                engine_ready;
  logic                engine_done;
  logic [3:0]          engine_result;
  logic [3:0]          engine_moves;
  logic [15:0]         engine_cycles;
  logic                error_valid;
  logic [LOC_W-1:0]    error_location;
  logic [15:0]         error_count;
  logic                bist_start;
  logic                bist_request;
  logic [2:0]          bist_op;
  logic [INDEX_W-1:0]  bist_index;
  logic                bist_flag;
  logic                bist_done;
  logic                bist_fail;
  logic [31:0]         bist_fail_map;

  emt_engine u_engine (
    .clk            (clk),
    .rst_n          (core_reset_n_q),
    .scan_en        (scan_en),
    .start          (start),
    .command        (command),
    .key            (command_key),
    .action         (command_action),
    .clear_log      (clear_log),
    .busy           (engine_busy),
    .ready          (engine_ready),
    .done           (engine_done),
    .result         (engine_result),
    .moves          (engine_moves),
    .cycles         (engine_cycles),
    .error_valid    (error_valid),
    .error_location (error_location),
    .error_count    (error_count),
    .bist_start     (bist_start),
    .bist_request   (bist_request),
    .bist_op        (bist_op),
    .bist_index     (bist_index),
    .bist_flag      (bist_flag),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .req_valid      (mreq_valid[0]),
    .req_op         (mreq_op[0]),
    .req_stage      (mreq_stage[0]),
    .req_bank       (mreq_bank[0]),
    .req_index      (mreq_index[0]),
    .req_slot       (mreq_slot[0]),
    .req_flag       (mreq_flag[0]),
    .req_data       (mreq_data[0]),
    .rsp_valid      (mrsp_valid[0]),
    .rsp_kind       (mrsp_kind[0]),
    .rsp_loc        (mrsp_loc[0]),
    .rsp_unc        (mrsp_unc[0]),
    .rsp_word       (mrsp_word[0])
  );

  emt_bist u_bist (
    .clk       (clk),
    .rst_n     (core_reset_n_q),
    .start     (bist_start),
    .request   (bist_request),
    .op        (bist_op),
    .index     (bist_index),
    .flag      (bist_flag),
    .rsp_valid (mrsp_valid[0]),
    .rsp_map   (mrsp_word[0][STAGES*BANKS-1:0]),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_map  (bist_fail_map)
  );

  emt_axi u_axi (
    .aclk           (aclk),
    .aresetn        (aresetn),
    .rst_n          (rst_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .start          (start),
    .command        (command),
    .key            (command_key),
    .action         (command_action),
    .clear_log      (clear_log),
    .engine_busy    (engine_busy),
    .engine_ready   (engine_ready),
    .engine_done    (engine_done),
    .engine_result  (engine_result),
    .engine_moves   (engine_moves),
    .engine_cycles  (engine_cycles),
    .error_valid    (error_valid),
    .error_location (error_location),
    .error_count    (error_count),
    .bist_fail      (bist_fail_map)
  );

endmodule
