// Tile mutant probe bench

package tile_mutant_probe_pkg;
  import emt_pkg::*;

  typedef struct packed {
    logic                lk_in_valid;
    logic [KEY_W-1:0]    lk_in_key;
    logic [TAG_W-1:0]    lk_in_tag;
    logic                lk_in_hit;
    logic [ACTION_W-1:0] lk_in_action;
    logic [OCC_W-1:0]    lk_in_occupancy;
    logic                lk_in_error;
    logic                mreq_in_valid;
    logic [2:0]          mreq_in_op;
    logic [2:0]          mreq_in_stage;
    logic [1:0]          mreq_in_bank;
    logic [INDEX_W-1:0]  mreq_in_index;
    logic                mreq_in_slot;
    logic                mreq_in_flag;
    logic [WORD_W-1:0]   mreq_in_data;
    logic                mrsp_in_valid;
    logic [2:0]          mrsp_in_op;
    logic [1:0]          mrsp_in_kind;
    logic [LOC_W-1:0]    mrsp_in_loc;
    logic [1:0]          mrsp_in_unc;
    logic [WORD_W-1:0]   mrsp_in_word;
    logic                scan_en;
    logic [7:0]          scan_in;
  } inputs_t;

  typedef struct packed {
    logic                lk_out_valid;
    logic [KEY_W-1:0]    lk_out_key;
    logic [TAG_W-1:0]    lk_out_tag;
    logic                lk_out_hit;
    logic [ACTION_W-1:0] lk_out_action;
    logic [OCC_W-1:0]    lk_out_occupancy;
    logic                lk_out_error;
    logic                mreq_out_valid;
    logic [2:0]          mreq_out_op;
    logic [2:0]          mreq_out_stage;
    logic [1:0]          mreq_out_bank;
    logic [INDEX_W-1:0]  mreq_out_index;
    logic                mreq_out_slot;
    logic                mreq_out_flag;
    logic [WORD_W-1:0]   mreq_out_data;
    logic                mrsp_out_valid;
    logic [2:0]          mrsp_out_op;
    logic [1:0]          mrsp_out_kind;
    logic [LOC_W-1:0]    mrsp_out_loc;
    logic [1:0]          mrsp_out_unc;
    logic [WORD_W-1:0]   mrsp_out_word;
    logic [INDEX_W-1:0]  bank0_addr;
    logic                bank0_ce;
    logic                bank0_we;
    logic [INDEX_W-1:0]  bank1_addr;
    logic                bank1_ce;
    logic                bank1_we;
    logic [INDEX_W-1:0]  bank2_addr;
    logic                bank2_ce;
    logic                bank2_we;
    logic [INDEX_W-1:0]  bank3_addr;
    logic                bank3_ce;
    logic                bank3_we;
    logic [WORD_W-1:0]   north_wdata;
    logic [WORD_W-1:0]   south_wdata;
    logic [7:0]          scan_out;
  } outputs_t;

  // Name the outputs that differ
  `define PROBE_SAME(field) if (a.field != b.field) names = {names, names == "" ? "" : ",", `"field`"};

  function automatic string differing(outputs_t a, outputs_t b);
    string names = "";
    `PROBE_SAME(lk_out_valid) `PROBE_SAME(lk_out_key) `PROBE_SAME(lk_out_tag) `PROBE_SAME(lk_out_hit)
    `PROBE_SAME(lk_out_action) `PROBE_SAME(lk_out_occupancy) `PROBE_SAME(lk_out_error)
    `PROBE_SAME(mreq_out_valid) `PROBE_SAME(mreq_out_op) `PROBE_SAME(mreq_out_stage) `PROBE_SAME(mreq_out_bank)
    `PROBE_SAME(mreq_out_index) `PROBE_SAME(mreq_out_slot) `PROBE_SAME(mreq_out_flag) `PROBE_SAME(mreq_out_data)
    `PROBE_SAME(mrsp_out_valid) `PROBE_SAME(mrsp_out_op) `PROBE_SAME(mrsp_out_kind) `PROBE_SAME(mrsp_out_loc)
    `PROBE_SAME(mrsp_out_unc) `PROBE_SAME(mrsp_out_word)
    `PROBE_SAME(bank0_addr) `PROBE_SAME(bank0_ce) `PROBE_SAME(bank0_we) `PROBE_SAME(bank1_addr)
    `PROBE_SAME(bank1_ce) `PROBE_SAME(bank1_we) `PROBE_SAME(bank2_addr) `PROBE_SAME(bank2_ce)
    `PROBE_SAME(bank2_we) `PROBE_SAME(bank3_addr) `PROBE_SAME(bank3_ce) `PROBE_SAME(bank3_we)
    `PROBE_SAME(north_wdata) `PROBE_SAME(south_wdata) `PROBE_SAME(scan_out)
    return names;
  endfunction
endpackage


// Bank with a read fault
module probe_bank
  import emt_pkg::*;
(
  input  logic               clk,
  input  logic               ce,
  input  logic               we,
  input  logic [INDEX_W-1:0] addr,
  input  logic [WORD_W-1:0]  wdata,
  input  logic [WORD_W-1:0]  idle_word,
  input  logic [INDEX_W-1:0] fault_index,
  input  logic [WORD_W-1:0]  fault_mask,
  output logic [WORD_W-1:0]  rdata
);

  logic [WORD_W-1:0] memory [256];

  // The macro's output is unknown after a write or an idle cycle. Return the
  // written word after a write, so that a clear gives an empty word, and the
  // bench's changing word after an idle cycle, so that any use of it shows.
  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
      rdata <= wdata;
    end else if (ce) begin
      rdata <= memory[addr] ^ (addr == fault_index ? fault_mask : '0);
    end else begin
      rdata <= idle_word;
    end
  end

endmodule


// One tile copy with its four banks
module probe_copy
  import emt_pkg::*;
  import tile_mutant_probe_pkg::*;
#(
  parameter int COPY = 0
)(
  input  logic                           clk,
  input  logic                           rst_n,
  input  inputs_t                        in,
  input  logic [BANKS-1:0][WORD_W-1:0]   idle_word,
  input  logic [INDEX_W-1:0]             fault_index,
  input  logic [BANKS-1:0][WORD_W-1:0]   fault_mask,
  output outputs_t                       out
);

  logic [BANKS-1:0][WORD_W-1:0] rdata;
  logic [BANKS-1:0][INDEX_W-1:0] addr;
  logic [BANKS-1:0]             ce;
  logic [BANKS-1:0]             we;

  `define PROBE_IN(port) .port(in.port)
  `define PROBE_OUT(port) .port(out.port)
  `define PROBE_PORTS \
    .clk, .rst_n, .stage_id(3'd7), \
    `PROBE_IN(lk_in_valid), `PROBE_IN(lk_in_key), `PROBE_IN(lk_in_tag), `PROBE_IN(lk_in_hit), \
    `PROBE_IN(lk_in_action), `PROBE_IN(lk_in_occupancy), `PROBE_IN(lk_in_error), \
    `PROBE_OUT(lk_out_valid), `PROBE_OUT(lk_out_key), `PROBE_OUT(lk_out_tag), `PROBE_OUT(lk_out_hit), \
    `PROBE_OUT(lk_out_action), `PROBE_OUT(lk_out_occupancy), `PROBE_OUT(lk_out_error), \
    `PROBE_IN(mreq_in_valid), `PROBE_IN(mreq_in_op), `PROBE_IN(mreq_in_stage), `PROBE_IN(mreq_in_bank), \
    `PROBE_IN(mreq_in_index), `PROBE_IN(mreq_in_slot), `PROBE_IN(mreq_in_flag), `PROBE_IN(mreq_in_data), \
    `PROBE_OUT(mreq_out_valid), `PROBE_OUT(mreq_out_op), `PROBE_OUT(mreq_out_stage), `PROBE_OUT(mreq_out_bank), \
    `PROBE_OUT(mreq_out_index), `PROBE_OUT(mreq_out_slot), `PROBE_OUT(mreq_out_flag), `PROBE_OUT(mreq_out_data), \
    `PROBE_IN(mrsp_in_valid), `PROBE_IN(mrsp_in_op), `PROBE_IN(mrsp_in_kind), `PROBE_IN(mrsp_in_loc), \
    `PROBE_IN(mrsp_in_unc), `PROBE_IN(mrsp_in_word), \
    `PROBE_OUT(mrsp_out_valid), `PROBE_OUT(mrsp_out_op), `PROBE_OUT(mrsp_out_kind), `PROBE_OUT(mrsp_out_loc), \
    `PROBE_OUT(mrsp_out_unc), `PROBE_OUT(mrsp_out_word), \
    `PROBE_OUT(bank0_addr), `PROBE_OUT(bank0_ce), `PROBE_OUT(bank0_we), .bank0_rdata(rdata[0]), \
    `PROBE_OUT(bank1_addr), `PROBE_OUT(bank1_ce), `PROBE_OUT(bank1_we), .bank1_rdata(rdata[1]), \
    `PROBE_OUT(bank2_addr), `PROBE_OUT(bank2_ce), `PROBE_OUT(bank2_we), .bank2_rdata(rdata[2]), \
    `PROBE_OUT(bank3_addr), `PROBE_OUT(bank3_ce), `PROBE_OUT(bank3_we), .bank3_rdata(rdata[3]), \
    `PROBE_OUT(north_wdata), `PROBE_OUT(south_wdata), \
    `PROBE_IN(scan_en), `PROBE_IN(scan_in), `PROBE_OUT(scan_out)

  // Pick the tile module
  if (COPY == 0) begin : g_design
    emt_tile u_tile (`PROBE_PORTS);
  end else if (COPY == 1) begin : g_unmutated
    emt_tile_unmutated u_tile (`PROBE_PORTS);
  end else if (COPY == 2) begin : g_mutant13
    emt_tile_mutant13 u_tile (`PROBE_PORTS);
  end else begin : g_mutant4
    emt_tile_mutant4 u_tile (`PROBE_PORTS);
  end

  // Attach the banks, 0 and 1 north, 2 and 3 south
  assign addr = {out.bank3_addr, out.bank2_addr, out.bank1_addr, out.bank0_addr};
  assign ce   = {out.bank3_ce, out.bank2_ce, out.bank1_ce, out.bank0_ce};
  assign we   = {out.bank3_we, out.bank2_we, out.bank1_we, out.bank0_we};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    probe_bank u_bank (
      .clk, .ce(ce[b]), .we(we[b]), .addr(addr[b]),
      .wdata(b < 2 ? out.north_wdata : out.south_wdata),
      .idle_word(idle_word[b]), .fault_index, .fault_mask(fault_mask[b]),
      .rdata(rdata[b])
    );
  end

endmodule


// Bench
module tile_mutant_probe_tb;
  import emt_pkg::*;
  import tile_mutant_probe_pkg::*;

  localparam int COPIES = 4;
  localparam int POOL = 8;
  localparam logic [2:0] STAGE = 3'd7;
  localparam string COPY_NAME [COPIES] = '{"design", "unmutated", "mutant13", "mutant4"};

  typedef struct packed {
    logic [2:0]         op;
    logic [2:0]         stage;
    logic [1:0]         bank;
    logic [INDEX_W-1:0] index;
    logic               slot;
    logic               flag;
    logic [WORD_W-1:0]  data;
  } request_t;

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  inputs_t                      in;
  logic [BANKS-1:0][WORD_W-1:0] idle_word;
  logic [INDEX_W-1:0]           fault_index;
  logic [BANKS-1:0][WORD_W-1:0] fault_mask;
  outputs_t                     out [COPIES];

  int unsigned cycle;
  string       test_case;
  int unsigned seed;
  int unsigned cycle_limit;
  bit          failed;

  always #5 clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    probe_copy #(.COPY(c)) u_copy (
      .clk, .rst_n, .in, .idle_word, .fault_index, .fault_mask, .out(out[c])
    );
  end

  // Random numbers
  bit [63:0] command_state;
  bit [63:0] lookup_state;

  function automatic bit [31:0] draw(inout bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[63:32];
  endfunction

  function automatic bit chance(inout bit [63:0] state, input int percent);
    return draw(state) % 100 < percent;
  endfunction

  function automatic logic [WORD_W-1:0] random_word(inout bit [63:0] state);
    logic [WORD_W-1:0] word;
    for (int i = 0; i < WORD_W / 32; i++) word[32*i +: 32] = draw(state);
    return word;
  endfunction

  function automatic logic [INDEX_W-1:0] key_index(logic [KEY_W-1:0] key, int bank);
    return reduce_index(key_crc(key), BANK_POLY[4*STAGE + bank], BANK_SEED[4*STAGE + bank]);
  endfunction

  // Key pool shared by lookups, probes and writes
  logic [KEY_W-1:0] pool [POOL];

  function automatic logic [KEY_W-1:0] pick_key(inout bit [63:0] state);
    return chance(state, 85) ? pool[draw(state) % POOL] : random_word(state)[KEY_W-1:0];
  endfunction

  // Fill one slot
  function automatic logic [SLOT_W-1:0] random_slot(inout bit [63:0] state, input logic [KEY_W-1:0] key);
    logic [SLOT_W-1:0] slot;
    int roll;
    int bit_index;
    roll = draw(state) % 100;
    bit_index = draw(state) % (SLOT_W - 1);
    if (chance(state, 60)) key = pick_key(state);
    slot = make_slot(key, 1'b1, ACTION_W'(draw(state)));
    if (roll < 5) slot = '0;
    else if (roll < 15) slot = slot ^ (SLOT_W'(1) << bit_index);
    else if (roll < 17) slot = slot ^ (SLOT_W'(3) << bit_index);
    return slot;
  endfunction

  // Compare the copies every cycle
  int unsigned first_cycle [COPIES];
  string       first_outputs [COPIES];

  function automatic string cycle_class(outputs_t outputs);
    if (outputs.mrsp_out_valid) begin
      case (outputs.mrsp_out_op)
        OP_PROBE:   return "probe_response";
        OP_WRITE:   return "write_response";
        OP_COLLECT: return "collect_response";
        default:    return "other_response";
      endcase
    end
    return outputs.lk_out_valid ? "lookup_result" : "no_response";
  endfunction

  always @(negedge clk) begin
    for (int c = 1; c < COPIES; c++) begin
      if (first_outputs[c] == "" && out[c] != out[0]) begin
        first_cycle[c] = cycle;
        first_outputs[c] = differing(out[0], out[c]);
        $display("tile_mutant_probe: DIFF copy=%s cycle=%0d class=%s outputs=%s", COPY_NAME[c], cycle,
                 cycle_class(out[0]), first_outputs[c]);
        $display("tile_mutant_probe: DETAIL copy=%s design kind=%0d loc=%h word[31:0]=%h, copy kind=%0d loc=%h word[31:0]=%h",
                 COPY_NAME[c], out[0].mrsp_out_kind, out[0].mrsp_out_loc, out[0].mrsp_out_word[31:0],
                 out[c].mrsp_out_kind, out[c].mrsp_out_loc, out[c].mrsp_out_word[31:0]);
      end
    end
  end

  // Count what the design does
  int unsigned lookups, hits, writes, collects, failing_collects, resets;
  int unsigned probe_kinds [4];

  always @(negedge clk) begin
    if (out[0].lk_out_valid) lookups++;
    if (out[0].lk_out_valid && out[0].lk_out_hit) hits++;
    if (out[0].mrsp_out_valid && out[0].mrsp_out_op == OP_PROBE) probe_kinds[out[0].mrsp_out_kind]++;
    if (out[0].mrsp_out_valid && out[0].mrsp_out_op == OP_WRITE) writes++;
    if (out[0].mrsp_out_valid && out[0].mrsp_out_op == OP_COLLECT) begin
      collects++;
      if (out[0].mrsp_out_word[31:0] != '0) failing_collects++;
    end
  end

  // Drive the lookup bus and the words of idle banks
  bit lookups_on;

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) idle_word[b] = random_word(lookup_state);
    in.lk_in_valid     = lookups_on && rst_n && chance(lookup_state, 70);
    in.lk_in_key       = pick_key(lookup_state);
    in.lk_in_tag       = TAG_W'(draw(lookup_state));
    in.lk_in_hit       = chance(lookup_state, 10);
    in.lk_in_action    = ACTION_W'(draw(lookup_state));
    in.lk_in_occupancy = OCC_W'(draw(lookup_state) % 57);
    in.lk_in_error     = chance(lookup_state, 5);
    in.scan_in         = 8'(draw(lookup_state));
  end

  // Request chain steps
  // Each step starts and ends at a falling edge.
  task automatic send(request_t record);
    in.mreq_in_valid = 1'b1;
    {in.mreq_in_op, in.mreq_in_stage, in.mreq_in_bank, in.mreq_in_index, in.mreq_in_slot, in.mreq_in_flag,
     in.mreq_in_data} = record;
    @(negedge clk);
    in.mreq_in_valid = 1'b0;
  endtask

  function automatic request_t unused_fields();
    return request_t'($bits(request_t)'({draw(command_state), draw(command_state), random_word(command_state)}));
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic await_response(logic [2:0] op);
    for (int i = 0; i < 1000; i++) begin
      if (out[0].mrsp_out_valid && out[0].mrsp_out_op == op) return;
      @(negedge clk);
    end
    $display("tile_mutant_probe: ERROR no response to op %0d within 1000 cycles, cycle %0d", op, cycle);
    failed = 1'b1;
    $finish;
  endtask

  // Hold and release the core reset
  // Return two falling edges after the release: the tile leaves the reset at the first rising edge,
  // and the engine's first clear reaches it one edge later.
  task automatic core_reset(int length);
    rst_n = 1'b0;
    in.mreq_in_valid = 1'b0;
    resets++;
    idle(length);
    rst_n = 1'b1;
    idle(2);
  endtask

  // Clear the table as the engine does
  task automatic clear_table();
    request_t record;
    for (int i = 0; i < 256; i++) begin
      record = unused_fields();
      record.op = OP_CLEAR;
      record.index = INDEX_W'(i);
      send(record);
    end
    idle(10);
  endtask

  task automatic probe(logic [KEY_W-1:0] key, logic [2:0] stage, logic [1:0] bank, logic slot, logic flag);
    request_t record;
    record = unused_fields();
    {record.op, record.stage, record.bank, record.slot, record.flag} = {OP_PROBE, stage, bank, slot, flag};
    record.data = WORD_W'(key);
    send(record);
    await_response(OP_PROBE);
  endtask

  task automatic write(logic [2:0] stage, logic [1:0] bank, logic [INDEX_W-1:0] index, logic [WORD_W-1:0] word);
    request_t record;
    record = unused_fields();
    {record.op, record.stage, record.bank, record.index} = {OP_WRITE, stage, bank, index};
    record.data = word;
    send(record);
    if (stage == STAGE) await_response(OP_WRITE);
    else idle(6);
  endtask

  // Run March C- in controller order
  task automatic bist(int reset_at);
    request_t record;
    int count;
    record = unused_fields();
    record.op = OP_BIST_START;
    send(record);
    count = 0;
    for (int element = 0; element <= 5; element++) begin
      for (int address = 0; address < 256; address++) begin
        record.index = (element == 3 || element == 4) ? ~INDEX_W'(address) : INDEX_W'(address);
        for (int second = 0; second < 2; second++) begin
          if ((second == 0 && element == 0) || (second == 1 && element == 5)) continue;
          if (count++ == reset_at) begin
            core_reset(1 + draw(command_state) % 4);
            clear_table();
            return;
          end
          record.op = second ? OP_BIST_WRITE : OP_BIST_READ;
          record.flag = second ? (element == 1 || element == 3) : (element == 2 || element == 4);
          send(record);
        end
      end
    end
    record.op = OP_COLLECT;
    send(record);
    await_response(OP_COLLECT);
  endtask

  // Case collect: no BIST start
  task automatic collect_case();
    request_t record;
    core_reset(4);
    record = '0;
    record.op = OP_COLLECT;
    send(record);
    await_response(OP_COLLECT);
    idle(20);
  endtask

  // Case probe_clear: a clear behind the probe
  // Repeat the probe's victim fields in the clear, since the tile reads them from the last record in T5.
  task automatic probe_clear_case();
    logic [KEY_W-1:0] key;
    request_t record;
    key = random_word(command_state)[KEY_W-1:0];
    core_reset(4);
    clear_table();
    for (int b = 0; b < BANKS; b++) begin
      write(STAGE, 2'(b), key_index(key, b), {make_slot(~key, 1'b1, ACTION_W'(2*b+1)),
                                               make_slot(key ^ KEY_W'(b + 1), 1'b1, ACTION_W'(2*b))});
      idle(16);
    end
    probe(key, 3'd0, 2'd0, 1'b0, 1'b0);
    idle(16);
    record = '0;
    {record.op, record.stage, record.bank, record.slot} = {OP_PROBE, STAGE, 2'd2, 1'b1};
    record.data = WORD_W'(key);
    send(record);
    record.op = OP_CLEAR;
    record.index = key_index(key, 0) + 8'd1;
    record.data = '0;
    send(record);
    await_response(OP_PROBE);
    idle(20);
  endtask

  // Reset with a probe in flight
  task automatic probe_in_flight();
    request_t record;
    record = unused_fields();
    record.op = OP_PROBE;
    record.data = WORD_W'(pick_key(command_state));
    send(record);
    idle(draw(command_state) % 12);
    core_reset(1 + draw(command_state) % 4);
    clear_table();
  endtask

  // Case random: engine and BIST order
  task automatic random_case();
    int roll;
    int bist_runs;
    logic [KEY_W-1:0] key;
    logic [1:0] bank;
    for (int i = 0; i < POOL; i++) pool[i] = random_word(command_state)[KEY_W-1:0];
    if (seed % 2 == 1) begin
      fault_index = INDEX_W'(draw(command_state));
      fault_mask[draw(command_state) % BANKS] = WORD_W'(1) << (draw(command_state) % WORD_W);
    end
    lookups_on = 1'b1;
    core_reset(4);
    clear_table();
    bist_runs = 0;
    while (cycle < cycle_limit) begin
      roll = draw(command_state) % 1000;
      if (roll < 1) begin
        probe_in_flight();
      end else if (roll < 3 || (bist_runs == 0 && cycle > cycle_limit / 2)) begin
        bist(bist_runs == 0 || chance(command_state, 50) ? -1 : draw(command_state) % 2560);
        bist_runs++;
      end else if (roll < 350) begin
        key = pick_key(command_state);
        probe(key, chance(command_state, 50) ? STAGE : 3'(draw(command_state)), 2'(draw(command_state)),
              1'(draw(command_state)), chance(command_state, 30));
      end else begin
        key = pool[draw(command_state) % POOL];
        bank = 2'(draw(command_state));
        write(chance(command_state, 85) ? STAGE : 3'(draw(command_state) % 7), bank,
              chance(command_state, 85) ? key_index(key, bank) : INDEX_W'(draw(command_state)),
              {random_slot(command_state, key), random_slot(command_state, key)});
      end
      idle(16 + draw(command_state) % 24);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", cycle_limit)) cycle_limit = 20000;
    command_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    lookup_state = 64'hD1B5_4A32_D192_ED03 ^ (64'(seed) << 20);
    in = '0;
    fault_index = '0;
    fault_mask = '0;
    lookups_on = 1'b0;
    @(negedge clk);
    $display("tile_mutant_probe: case %s seed %0d", test_case, seed);
    case (test_case)
      "collect":     collect_case();
      "probe_clear": probe_clear_case();
      "random":      random_case();
      default: begin
        $display("tile_mutant_probe: ERROR unknown case %s", test_case);
        failed = 1'b1;
      end
    endcase
    $display("tile_mutant_probe: SUMMARY case=%s seed=%0d cycles=%0d lookups=%0d hits=%0d probes_none=%0d probes_victim=%0d probes_free=%0d probes_hit=%0d writes=%0d collects=%0d failing_collects=%0d resets=%0d",
             test_case, seed, cycle, lookups, hits, probe_kinds[KIND_NONE], probe_kinds[KIND_VICTIM],
             probe_kinds[KIND_FREE], probe_kinds[KIND_HIT], writes, collects, failing_collects, resets);
    for (int c = 1; c < COPIES; c++) begin
      $display("tile_mutant_probe: FIRST copy=%s cycle=%0d outputs=%s", COPY_NAME[c],
               first_outputs[c] == "" ? 0 : first_cycle[c], first_outputs[c] == "" ? "none" : first_outputs[c]);
    end
    if (!failed) $display("tile_mutant_probe: DONE");
    $finish;
  end

endmodule
