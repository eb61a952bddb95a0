// Top-level bench

module emt_tb;

  import emt_tb_pkg::*;

  // Clocks and resets
  real  period_ns;
  real  quarter_ns;
  logic clk;
  logic aclk;
  logic rst_n;
  logic aresetn;

  // Number of the coming rising edge of clk. A key driven while cycle is c
  // is taken at edge c, and its result is seen while cycle is c + 50.
  int   cycle;

  // Design ports
  logic         key_valid;
  logic [103:0] key_data;
  logic [11:0]  key_tag;
  logic         res_valid;
  logic [11:0]  res_tag;
  logic         res_hit;
  logic [14:0]  res_action;
  logic [6:0]   res_occupancy;
  logic         res_ecc_error;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  // Input pins of the design
  logic         pin_rst_n;
  logic         pin_aresetn;
  logic         pin_key_valid;
  logic [103:0] pin_key_data;
  logic [11:0]  pin_key_tag;
  logic         pin_axi_awvalid;
  logic [11:0]  pin_axi_awaddr;
  logic         pin_axi_wvalid;
  logic [31:0]  pin_axi_wdata;
  logic [3:0]   pin_axi_wstrb;
  logic         pin_axi_bready;
  logic         pin_axi_arvalid;
  logic [11:0]  pin_axi_araddr;
  logic         pin_axi_rready;
  logic         pin_scan_en;
  logic [8:0]   pin_scan_in;

  // Copy the inputs to the pins in the time step they change.
  // Combinational logic fed only by variables that class methods write is
  // evaluated by Verilator at time 0 alone, because its scheduler does not see
  // those writes. The runs' steps are class methods, so only this process
  // drives the pins.
  initial forever begin
    pin_rst_n = rst_n;
    pin_aresetn = aresetn;
    pin_key_valid = key_valid;
    pin_key_data = key_data;
    pin_key_tag = key_tag;
    pin_axi_awvalid = axi_awvalid;
    pin_axi_awaddr = axi_awaddr;
    pin_axi_wvalid = axi_wvalid;
    pin_axi_wdata = axi_wdata;
    pin_axi_wstrb = axi_wstrb;
    pin_axi_bready = axi_bready;
    pin_axi_arvalid = axi_arvalid;
    pin_axi_araddr = axi_araddr;
    pin_axi_rready = axi_rready;
    pin_scan_en = scan_en;
    pin_scan_in = scan_in;
    @(rst_n, aresetn, key_valid, key_data, key_tag, axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb,
      axi_bready, axi_arvalid, axi_araddr, axi_rready, scan_en, scan_in);
  end

  emt_top dut (
    .clk(clk),
    .rst_n(pin_rst_n),
    .aclk(aclk),
    .aresetn(pin_aresetn),
    .key_valid(pin_key_valid),
    .key_data(pin_key_data),
    .key_tag(pin_key_tag),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_hit(res_hit),
    .res_action(res_action),
    .res_occupancy(res_occupancy),
    .res_ecc_error(res_ecc_error),
    .axi_awvalid(pin_axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(pin_axi_awaddr),
    .axi_wvalid(pin_axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(pin_axi_wdata),
    .axi_wstrb(pin_axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(pin_axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(pin_axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(pin_axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(pin_axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .scan_en(pin_scan_en),
    .scan_in(pin_scan_in),
    .scan_out(scan_out)
  );

  localparam int LATENCY = 50;
  localparam int NEVER = 32'h7FFF_FFFF;

  // Failures and progress
  int errors;
  int watchdog_cycles;
  bit keep_going;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20 || keep_going) $display("BENCH FAIL at cycle %0d: %s", cycle, text);
  endfunction

  task automatic note(string text);
    $display("[cycle %0d] %s", cycle, text);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", errors);
    end
    $finish;
  endtask

  // Drive clk, and aclk rising on every second edge of clk
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
      $display("note: no +period_ns given, clk runs at %0.3f ns", period_ns);
    end
    quarter_ns = period_ns / 4.0;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 1;
    forever begin
      #(high_ns);
      clk = 1'b1;
      aclk = !aclk;
      cycle++;
      #(period_ns - high_ns);
      clk = 1'b0;
    end
  end

  // Key stream
  localparam int KEYS_NONE = 0;
  localparam int KEYS_FULL = 1;
  localparam int KEYS_IDLE16 = 2;
  localparam int KEYS_RANDOM = 3;
  localparam int KEYS_QUEUE = 4;
  localparam int KEYS_BURST = 5;
  localparam int KEYS_PLANNED = 6;

  int         key_mode;
  int         idle_phase;
  int         key_chance;
  int         present_share;
  int         focus_share;
  bit [103:0] focus [$];
  bit [103:0] key_queue [$];
  int         burst_left;
  int         gap_left;
  bit         idle_planned [int];
  int         planned_to;

  // Alternate long runs of keys with short gaps of idle slots
  function automatic bit burst_slot_used();
    if (burst_left == 0 && gap_left == 0) begin
      burst_left = $urandom_range(20, 80);
      gap_left = $urandom_range(1, 3);
    end
    if (burst_left > 0) begin
      burst_left--;
      return 1'b1;
    end
    gap_left--;
    return 1'b0;
  endfunction

  function automatic bit key_slot_used(int at);
    case (key_mode)
      KEYS_FULL: return 1'b1;
      KEYS_IDLE16: return (at % 16) != idle_phase;
      KEYS_RANDOM: return $urandom_range(99) < key_chance;
      KEYS_QUEUE: return key_queue.size() > 0;
      KEYS_BURST: return burst_slot_used();
      KEYS_PLANNED: return at < planned_to ? !idle_planned.exists(at) : (at % 16) != idle_phase;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit [103:0] pick_key();
    int roll;
    if (key_mode == KEYS_QUEUE) return key_queue.pop_front();
    roll = $urandom_range(99);
    if (roll < focus_share && focus.size() > 0) return focus[$urandom_range(focus.size() - 1)];
    if (roll < focus_share + present_share && present_keys.size() > 0)
      return present_keys[$urandom_range(present_keys.size() - 1)];
    return mirror::random_key();
  endfunction

  // Keys in flight
  typedef struct {
    bit         valid;
    int         cycle;
    bit [103:0] key;
    bit [11:0]  tag;
    bit [255:0] indices;
    part_t      parts [8];
    bit         zero;
    bit         drain;
    bit [14:0]  drain_action;
  } flight_t;

  typedef struct {
    int        cycle;
    bit        hit;
    bit [14:0] action;
    bit [6:0]  occupancy;
    bit        error;
  } seen_t;

  flight_t    flight [64];
  bit         reset_edge [64];
  int         reset_end;

  // Latest core reset, from its edge 0 to the result of the first key after it
  bit         reset_open;
  int         reset_start;
  int         reset_first_key;
  int         reset_due;
  int         reset_kept;
  int         reset_hits;
  int         reset_quiet;
  int         resets_followed;

  bit         clear_zero;
  bit         drain_active;
  bit [103:0] volatile_key;
  bit [14:0]  volatile_action;
  int         bist_from;
  int         bist_to;
  seen_t      bist_seen [$];
  int         window_from;
  int         window_to;
  int         window_results;
  int         keys_sent;
  int         results_checked;
  int         hits_seen;
  int         drain_checked;
  bit         judging;
  bit         trace_results;
  bit         trace_axi;

  // Output rules
  task automatic check_outputs();
    if (!res_valid && (res_tag != 0 || res_hit || res_action != 0 || res_occupancy != 0 || res_ecc_error))
      fail($sformatf("result fields not 0 while res_valid is low: tag %03x hit %0d action %04x occupancy %0d error %0d",
                     res_tag, res_hit, res_action, res_occupancy, res_ecc_error));
    if ($isunknown({res_valid, res_tag, res_hit, res_action, res_occupancy, res_ecc_error, axi_awready,
                               axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp}))
      fail("an output is unknown");
  endtask

  // Judge one result, the one registered at edge now - 1
  task automatic check_result(int now, output bit expected);
    int from;
    int at;
    int reset_at;
    part_t total;
    bit matched;
    from = now - LATENCY;
    at = from % 64;
    expected = from >= 1 && flight[at].valid && flight[at].cycle == from;

    // Find the first edge from the key's own that samples rst_n low
    reset_at = -1;
    for (int edge_at = from; edge_at < now && reset_at < 0; edge_at++)
      if (reset_edge[edge_at % 64]) reset_at = edge_at;

    // Drop the key unless it came before the reset and is due after the reset's edges 0 to 6
    if (reset_at >= 0 && (reset_at == from || now - 1 - reset_at > 6)) expected = 1'b0;

    if (window_from > 0 && now >= window_from && now < window_to && res_valid) window_results++;
    if (!res_valid) begin
      if (expected && from == reset_end)
        fail($sformatf("no result for the key %026x of cycle %0d, the first cycle after a core reset", flight[at].key,
                       from));
      else if (expected && reset_at >= 0)
        fail($sformatf("no result for the key %026x of cycle %0d, due after edge %0d of the core reset from edge %0d",
                       flight[at].key, from, now - 1 - reset_at, reset_at));
      else if (expected)
        fail($sformatf("no result for the key %026x of cycle %0d", flight[at].key, from));
      if (from >= 1) flight[at].valid = 1'b0;
      return;
    end
    if (!expected) begin
      if (from >= 1 && flight[at].valid && flight[at].cycle == from)
        fail($sformatf("result of the key %026x of cycle %0d, which a core reset should have dropped", flight[at].key,
                       from));
      else
        fail($sformatf("result without a key 50 cycles before (tag %03x)", res_tag));
      return;
    end
    flight[at].valid = 1'b0;
    results_checked++;
    if (res_hit) hits_seen++;
    if (res_tag != flight[at].tag) begin
      fail($sformatf("key of cycle %0d: tag %03x, expected %03x", from, res_tag, flight[at].tag));
      return;
    end

    // Keys during the clear
    if (flight[at].zero) begin
      if (res_hit || res_action != 0 || res_occupancy != 0 || res_ecc_error)
        fail($sformatf("key %026x of cycle %0d during the clear: hit %0d action %04x occupancy %0d error %0d, expected all 0",
                       flight[at].key, from, res_hit, res_action, res_occupancy, res_ecc_error));
      return;
    end

    // Keys near a BIST, with stages that may be not serviced
    if (bist_from > 0 && from + LATENCY >= bist_from && from <= bist_to) begin
      matched = 1'b0;
      for (int mask = 0; mask < 256 && !matched; mask++) begin
        total = mirror::merge_parts(flight[at].parts, 8'(mask));
        if (total.hit == res_hit && total.action == res_action && total.occupancy == res_occupancy &&
            total.error == res_ecc_error)
          matched = 1'b1;
      end
      if (!matched)
        fail($sformatf("key %026x of cycle %0d near BIST: hit %0d action %04x occupancy %0d error %0d fits no set of serviced stages",
                       flight[at].key, from, res_hit, res_action, res_occupancy, res_ecc_error));
      bist_seen.push_back('{from, res_hit, res_action, res_occupancy, res_ecc_error});
      return;
    end

    // Other keys, exactly as the banks were read
    total = mirror::merge_parts(flight[at].parts, 8'hFF);
    if (total.hit != res_hit || total.action != res_action || total.occupancy != res_occupancy ||
        total.error != res_ecc_error)
      fail($sformatf("key %026x of cycle %0d: hit %0d action %04x occupancy %0d error %0d, expected %0d %04x %0d %0d",
                     flight[at].key, from, res_hit, res_action, res_occupancy, res_ecc_error, total.hit, total.action,
                     total.occupancy, total.error));
    if (watching && from >= watch_from && flight[at].key == watch_key) begin
      watch_checked++;
      if (watch_hit && (!res_hit || res_action != watch_action))
        fail($sformatf("key %026x of cycle %0d: hit %0d action %04x, expected hit with the first copy's action %04x",
                       flight[at].key, from, res_hit, res_action, watch_action));
      if (!watch_hit && (res_hit || res_occupancy != watch_occupancy))
        fail($sformatf("key %026x of cycle %0d: hit %0d occupancy %0d, expected a miss with occupancy %0d",
                       flight[at].key, from, res_hit, res_occupancy, watch_occupancy));
    end
    if (flight[at].drain) begin
      drain_checked++;
      if (!res_hit || res_action != flight[at].drain_action)
        fail($sformatf("key %026x of cycle %0d, present throughout a command: hit %0d action %04x, expected hit with %04x",
                       flight[at].key, from, res_hit, res_action, flight[at].drain_action));
    end
  endtask

  // Follow a core reset over the results registered from its edge 0
  task automatic follow_reset(int now, bit expected, bit clean);
    int edge_at;
    edge_at = now - 1;
    if (!reset_open || edge_at < reset_start) return;

    // Edges 0 to 6 carry the results of keys taken before the reset
    if (edge_at - reset_start <= 6) begin
      if (expected) reset_due++;
      if (expected && res_valid && clean) reset_kept++;
      if (expected && res_valid && clean && res_hit) reset_hits++;
      return;
    end

    // Nothing from edge 7 until the first key after the reset has its result
    if (reset_first_key == NEVER || edge_at < reset_first_key + LATENCY - 1) begin
      if (res_valid)
        fail($sformatf("res_valid high after edge %0d of the core reset from edge %0d, before the result of the first key after it",
                       edge_at - reset_start, reset_start));
      else
        reset_quiet++;
      return;
    end

    // Close the window at that result
    reset_open = 1'b0;
    resets_followed++;
    note($sformatf("core reset from edge %0d: %0d of %0d results after edges 0 to 6 (%0d hits), res_valid low after edges 7 to %0d (%0d edges), first key after it taken at edge %0d",
                   reset_start, reset_kept, reset_due, reset_hits, edge_at - 1 - reset_start, reset_quiet,
                   reset_first_key));
    if (!res_valid)
      fail($sformatf("no result for the first key after the core reset from edge %0d, taken at edge %0d", reset_start,
                     reset_first_key));
    if (reset_due == 0)
      fail($sformatf("no key was due after edges 0 to 6 of the core reset from edge %0d, so none was checked",
                     reset_start));
    else if (reset_kept != reset_due)
      fail($sformatf("core reset from edge %0d: %0d of %0d results after edges 0 to 6 came out correct", reset_start,
                     reset_kept, reset_due));
  endtask

  // Present the key of this cycle
  task automatic drive_key(int now);
    int at;
    bit [103:0] key;
    at = now % 64;
    flight[at].valid = 1'b0;
    slot_cycle[at] = now;
    slot_busy[at] = 1'b0;
    if (!key_slot_used(now)) begin
      key_valid = 1'b0;
      key_data = mirror::random_key();
      key_tag = 12'($urandom);
      return;
    end
    key = pick_key();
    slot_busy[at] = 1'b1;
    key_valid = 1'b1;
    key_data = key;
    key_tag = 12'($urandom);
    if (trace_results) $display("trace: cycle %0d key %026x tag %03x", now, key, key_tag);
    keys_sent++;
    flight[at].valid = 1'b1;
    flight[at].cycle = now;
    flight[at].key = key;
    flight[at].tag = key_tag;
    flight[at].indices = mirror::key_indices(key);
    flight[at].zero = clear_zero;
    flight[at].drain = drain_active && key != volatile_key && present.exists(key);
    flight[at].drain_action = flight[at].drain ? present[key] : '0;
    for (int k = 0; k < 8; k++) flight[at].parts[k] = '0;
  endtask

  // Check and drive the key port an eighth of a cycle after the falling
  // edge, once the runs have driven their inputs
  initial begin
    int now;
    int from;
    int errors_before;
    bit expected;
    for (int i = 0; i < 64; i++) begin
      flight[i].valid = 1'b0;
      reset_edge[i] = 1'b1;
    end
    forever begin
      @(negedge clk);
      #(quarter_ns / 2.0);
      now = cycle;
      reset_edge[now % 64] = !rst_n;
      if (trace_results && res_valid)
        $display("trace: cycle %0d result tag %03x hit %0d action %04x occupancy %0d error %0d", now, res_tag, res_hit,
                 res_action, res_occupancy, res_ecc_error);

      // Judge the outputs only once the start-up reset has acted
      if (judging) check_outputs();

      // Evaluate the stages that read their banks at this edge
      for (int k = 0; k < 8; k++) begin
        from = now - 3 - 6 * k;
        if (from >= 1 && flight[from % 64].valid && flight[from % 64].cycle == from)
          flight[from % 64].parts[k] = mirror::stage_part(flight[from % 64].key, flight[from % 64].indices, k);
      end

      // Open a window at each core reset's edge 0
      if (judging && reset_edge[now % 64] && !reset_edge[(now + 63) % 64]) begin
        if (reset_open) note($sformatf("core reset from edge %0d cut short by another", reset_start));
        reset_open = 1'b1;
        reset_start = now;
        reset_first_key = NEVER;
        reset_due = 0;
        reset_kept = 0;
        reset_hits = 0;
        reset_quiet = 0;
      end

      if (judging) begin
        errors_before = errors;
        check_result(now, expected);
        follow_reset(now, expected, errors == errors_before);
      end
      drive_key(now);

      // Note the first key taken after the reset
      if (reset_open && reset_first_key == NEVER && rst_n && key_valid && now > reset_start) reset_first_key = now;
    end
  end

  // Shared state
  localparam int AXI_WAIT = 64;

  // Shortest probe: request hops, tile pipeline and response hops, no idle wait
  localparam int PROBE_CYCLES = 8 + 7 + 8;

  int        write_accept_cycle;
  int        write_offer_cycle;
  int        read_accept_cycle;
  bit        log_known;
  bit        command_pending;
  int        status_cycle;
  int        commands_run;
  int        moves_done;
  int        expect_result;
  int        expect_moves;
  int        status_moves;
  bit [31:0] expect_fails;
  int        command_start;
  int        command_code;
  bit        quiet;
  insert_t   last_insert;

  // AXI rules before each aclk edge
  // The checks run a quarter cycle after the falling edge of clk, so they
  // see what the coming aclk edge samples. No ready is high at an edge that
  // samples rst_n low, or at the edge after one that samples either reset
  // low. A ready can be high at an edge that samples aresetn low, because
  // aresetn reaches only registers in the slave. The bench keeps its valids
  // low at such an edge (AXI4, A3.1.2), and no transfer is taken there. A
  // response waits until it is taken, except that an AXI reset drops it at
  // the first edge that samples aresetn low.
  bit reset_sampled;
  bit reset_before;
  bit axi_reset_sampled;
  bit axi_reset_before;
  bit bvalid_before;
  bit bready_before;
  bit rvalid_before;
  bit rready_before;

  initial begin
    reset_sampled = 1'b1;
    axi_reset_sampled = 1'b1;
    forever begin
      @(negedge clk);
      while (aclk !== 1'b0) @(negedge clk);
      #(quarter_ns);
      reset_before = reset_sampled;
      reset_sampled = !rst_n || !aresetn;
      axi_reset_before = axi_reset_sampled;
      axi_reset_sampled = !aresetn;

      // Check the valids that the bench drives
      if (axi_reset_sampled && (axi_awvalid || axi_wvalid || axi_arvalid))
        fail($sformatf("the bench drives a valid high at an aclk edge that samples aresetn low (awvalid %0d wvalid %0d arvalid %0d)",
                       axi_awvalid, axi_wvalid, axi_arvalid));

      if (judging) begin
        if (trace_axi)
          $display("trace: cycle %0d aw %0d/%0d %03x w %0d/%0d %08x %x b %0d/%0d %0d ar %0d/%0d %03x r %0d/%0d %08x %0d",
                   cycle, axi_awvalid, axi_awready, axi_awaddr, axi_wvalid, axi_wready, axi_wdata, axi_wstrb, axi_bvalid,
                   axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata,
                   axi_rresp);
        if (!axi_bvalid && axi_bresp != 0) fail("axi_bresp not 0 while axi_bvalid is low");
        if (!axi_rvalid && (axi_rresp != 0 || axi_rdata != 0)) fail("axi_rresp or axi_rdata not 0 while axi_rvalid is low");
        if (!rst_n && (axi_awready || axi_wready || axi_arready))
          fail($sformatf("a ready is high at an aclk edge that samples rst_n low (awready %0d wready %0d arready %0d)",
                         axi_awready, axi_wready, axi_arready));
        if (axi_reset_sampled && ((axi_awvalid && axi_awready && axi_wvalid && axi_wready) || (axi_arvalid && axi_arready)))
          fail($sformatf("a transfer is taken at an aclk edge that samples aresetn low (aw %0d/%0d w %0d/%0d ar %0d/%0d)",
                         axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_arvalid, axi_arready));
        if (reset_before && (axi_awready || axi_wready || axi_arready))
          fail($sformatf("a ready is high after an aclk edge that sampled a reset low (rst_n %0d aresetn %0d now)", rst_n,
                         aresetn));
        if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");

        // Responses across an AXI reset
        if (axi_reset_before && (axi_bvalid || axi_rvalid))
          fail($sformatf("axi_bvalid %0d axi_rvalid %0d after an aclk edge that sampled aresetn low, expected both low",
                         axi_bvalid, axi_rvalid));
        if (!axi_reset_before && bvalid_before && !bready_before && !axi_bvalid)
          fail("axi_bvalid fell before axi_bready was high");
        if (!axi_reset_before && rvalid_before && !rready_before && !axi_rvalid)
          fail("axi_rvalid fell before axi_rready was high");
      end
      bvalid_before = axi_bvalid;
      bready_before = axi_bready;
      rvalid_before = axi_rvalid;
      rready_before = axi_rready;
    end
  end

  // Bank reads
  // The chains cannot be seen at the top's ports, so the bench follows the
  // probes through the bank models. A tile reads its four banks for every
  // key, and for a probe in the idle slot that the probe takes, so a read
  // in an idle slot is a probe (BIST aside) and its indices name the key.
  bit          slot_busy [64];
  int          slot_cycle [64];
  int unsigned reads_seen [32];
  bit          reads_watched;
  int          plan_seen;
  int          probes_done [8];
  int          probe_edge [8];
  bit          displaced [32][2];
  int          displacements;
  bit [255:0]  table_before [32][256];
  bit [255:0]  table_saved [32][256];
  bit          watching;
  bit [103:0]  watch_key;
  bit          watch_hit;
  bit [14:0]   watch_action;
  int          watch_occupancy;
  int          watch_from;
  int          watch_checked;

  // Start counting the probes of a new command
  function automatic void sync_plan();
    if (plan_seen == probe_plan) return;
    plan_seen = probe_plan;
    for (int k = 0; k < 8; k++) begin
      probes_done[k] = 0;
      probe_edge[k] = NEVER;
    end
  endfunction

  // Check a probe read against the next key that the command probes
  function automatic void probe_read(int k, int edge_at, bit [3:0] banks);
    bit [255:0] all;
    bit [103:0] key;
    sync_plan();
    if (banks != 4'hF) begin
      fail($sformatf("tile %0d reads banks %b at edge %0d in an idle slot, where a probe reads all four", k, banks,
                     edge_at));
      return;
    end
    if (probes_done[k] >= probe_keys.size()) begin
      fail($sformatf("tile %0d reads its banks at edge %0d in an idle slot, after the %0d probes expected", k, edge_at,
                     probe_keys.size()));
      return;
    end
    key = probe_keys[probes_done[k]];
    all = mirror::key_indices(key);
    for (int b = 0; b < 4; b++)
      if (read_addr[4 * k + b] != mirror::index_of(all, 4 * k + b)) begin
        fail($sformatf("probe %0d in tile %0d reads bank %0d at 0x%02x, expected 0x%02x for key %026x", probes_done[k],
                       k, b, read_addr[4 * k + b], mirror::index_of(all, 4 * k + b), key));
        break;
      end
    probe_edge[k] = edge_at;
    probes_done[k]++;
  endfunction

  // Check a lookup read against its key
  function automatic void lookup_read(int k, int from, bit [3:0] banks);
    bit [255:0] all;
    all = flight[from % 64].indices;
    if (!flight[from % 64].valid || flight[from % 64].cycle != from) return;
    for (int b = 0; b < 4; b++)
      if (!banks[b] || read_addr[4 * k + b] != mirror::index_of(all, 4 * k + b)) begin
        fail($sformatf("tile %0d reads bank %0d %s for the key of cycle %0d, expected index 0x%02x", k, b,
                       banks[b] ? $sformatf("at 0x%02x", read_addr[4 * k + b]) : "not at all", from,
                       mirror::index_of(all, 4 * k + b)));
        break;
      end
  endfunction

  // Sort the reads of the edge just passed by tile and slot
  task automatic watch_banks();
    int edge_at;
    int from;
    bit [31:0] banks;
    edge_at = cycle - 1;
    for (int n = 0; n < 32; n++) begin
      banks[n] = read_count[n] != reads_seen[n];
      reads_seen[n] = read_count[n];
    end
    if (!judging || !rst_n || clear_zero || !reads_watched || command_code == CMD_BIST) return;
    for (int k = 0; k < 8; k++) begin
      from = edge_at - 3 - 6 * k;
      if (from < 1 || slot_cycle[from % 64] != from) continue;
      if (slot_busy[from % 64]) lookup_read(k, from, banks[4 * k +: 4]);
      else if (banks[4 * k +: 4] != 0) probe_read(k, edge_at, banks[4 * k +: 4]);
    end
  endtask

  always @(negedge clk) watch_banks();

  // Timed steps live in a class so that the simulator keeps one copy of
  // each task instead of expanding every call in place
  class runner;

    // Move to the falling edge of clk before the next rising edge of aclk
    task automatic to_aclk_edge();
      @(negedge clk);
      while (aclk !== 1'b0) @(negedge clk);
    endtask

    task automatic axi_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strobe, output bit [1:0] resp,
                             input bit now = 1'b0);
      int waited;
      if (!now) to_aclk_edge();
      axi_awvalid = 1'b1;
      axi_awaddr = addr;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = strobe;
      write_offer_cycle = cycle;
      waited = 0;
      #(quarter_ns);
      while (!(axi_awready && axi_wready)) begin
        if (++waited > AXI_WAIT) begin
          fail($sformatf("write to 0x%03x not accepted", addr));
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          resp = 2'b11;
          return;
        end
        to_aclk_edge();
        #(quarter_ns);
      end
      write_accept_cycle = cycle;
      to_aclk_edge();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_awaddr = 12'($urandom);
      axi_wdata = $urandom;
      axi_wstrb = 4'($urandom);
      #(quarter_ns);
      if (axi_awready || axi_wready) fail($sformatf("write ready still high after the write to 0x%03x", addr));
      if (!axi_bvalid && axi_bready) fail($sformatf("no write response in the cycle after the write to 0x%03x", addr));
      waited = 0;
      while (!(axi_bvalid && axi_bready)) begin
        if (++waited > AXI_WAIT) begin
          fail($sformatf("no write response for 0x%03x", addr));
          resp = 2'b11;
          return;
        end
        to_aclk_edge();
        #(quarter_ns);
      end
      resp = axi_bresp;
      @(negedge clk);
    endtask

    task automatic axi_read(input bit [11:0] addr, output bit [31:0] data, output bit [1:0] resp, input bit now = 1'b0);
      int waited;
      if (!now) to_aclk_edge();
      axi_arvalid = 1'b1;
      axi_araddr = addr;
      waited = 0;
      #(quarter_ns);
      while (!axi_arready) begin
        if (++waited > AXI_WAIT) begin
          fail($sformatf("read of 0x%03x not accepted", addr));
          axi_arvalid = 1'b0;
          resp = 2'b11;
          data = '0;
          return;
        end
        to_aclk_edge();
        #(quarter_ns);
      end
      read_accept_cycle = cycle;
      to_aclk_edge();
      axi_arvalid = 1'b0;
      axi_araddr = 12'($urandom);
      #(quarter_ns);
      if (axi_arready) fail($sformatf("read ready still high after the read of 0x%03x", addr));
      if (!axi_rvalid && axi_rready) fail($sformatf("no read data in the cycle after the read of 0x%03x", addr));
      waited = 0;
      while (!(axi_rvalid && axi_rready)) begin
        if (++waited > AXI_WAIT) begin
          fail($sformatf("no read data for 0x%03x", addr));
          resp = 2'b11;
          data = '0;
          return;
        end
        to_aclk_edge();
        #(quarter_ns);
      end
      data = axi_rdata;
      resp = axi_rresp;
      @(negedge clk);
    endtask

    task automatic reg_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
      bit [1:0] resp;
      axi_write(addr, data, strobe, resp);
      if (resp != 2'b00) fail($sformatf("write of %08x to 0x%03x answered %0d, expected OKAY", data, addr, resp));
    endtask

    task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
      bit [1:0] resp;
      axi_read(addr, data, resp);
      if (resp != 2'b00) fail($sformatf("read of 0x%03x answered %0d, expected OKAY", addr, resp));
    endtask

    // Write with axi_bready low, and return once the response waits
    task automatic write_and_hold(bit [11:0] addr, bit [31:0] data);
      int waited;
      axi_bready = 1'b0;
      to_aclk_edge();
      axi_awvalid = 1'b1;
      axi_awaddr = addr;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hF;
      waited = 0;
      #(quarter_ns);
      while (!(axi_awready && axi_wready) && waited < AXI_WAIT) begin
        waited++;
        to_aclk_edge();
        #(quarter_ns);
      end
      to_aclk_edge();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      waited = 0;
      #(quarter_ns);
      while (!axi_bvalid && waited < AXI_WAIT) begin
        waited++;
        to_aclk_edge();
        #(quarter_ns);
      end
      if (!axi_bvalid) fail($sformatf("no write response for 0x%03x", addr));
    endtask

    // Take a waiting write response
    task automatic take_response(output bit [1:0] resp);
      to_aclk_edge();
      axi_bready = 1'b1;
      #(quarter_ns);
      if (!axi_bvalid) begin
        fail("the held write response is gone");
        resp = 2'b11;
      end else begin
        resp = axi_bresp;
      end
      @(negedge clk);
    endtask

    task automatic expect_read(bit [11:0] addr, bit [31:0] value, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data != value) fail($sformatf("%s: 0x%03x reads %08x, expected %08x", what, addr, data, value));
    endtask

    // Check busy, ready, a result and the moves (-1 for any)
    task automatic expect_status(bit busy, int result, string what, input int moves = -1);
      bit [31:0] status;
      reg_read(REG_STATUS, status);
      if (status[0] != busy || !status[1] || (result >= 0 && status_result(status) != result) ||
          (moves >= 0 && int'(status[11:8]) != moves) || status[31:12] != 0 || status[3:2] != 0)
        fail($sformatf("%s: STATUS %08x, expected busy %0d, engine ready and result %0d%s", what, status, busy, result,
                       moves >= 0 ? $sformatf(" with %0d moves", moves) : ""));
    endtask

    task automatic expect_write_error(bit [11:0] addr, bit [31:0] data, string what, input bit now = 1'b0);
      bit [1:0] resp;
      axi_write(addr, data, 4'hF, resp, now);
      if (resp != 2'b10) fail($sformatf("%s: write to 0x%03x answered %0d, expected SLVERR", what, addr, resp));
    endtask

    task automatic expect_read_error(bit [11:0] addr, string what);
      bit [31:0] data;
      bit [1:0] resp;
      axi_read(addr, data, resp);
      if (resp != 2'b10) fail($sformatf("%s: read of 0x%03x answered %0d, expected SLVERR", what, addr, resp));
      if (data != 0) fail($sformatf("%s: read of 0x%03x returned %08x with SLVERR, expected 0", what, addr, data));
    endtask


    // Status and commands

    function automatic int status_result(bit [31:0] status);
      return int'(status[7:4]);
    endfunction

    task automatic wait_idle(output bit [31:0] status, input int limit);
      int start;
      start = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (!status[0]) break;
        if (cycle - start > limit) begin
          fail($sformatf("still busy after %0d cycles (status %08x)", limit, status));
          break;
        end
      end
      status_cycle = read_accept_cycle;
    endtask

    task automatic write_key(bit [103:0] key, bit [14:0] action);
      reg_write(REG_KEY0, key[31:0]);
      reg_write(REG_KEY0 + 4, key[63:32]);
      reg_write(REG_KEY0 + 8, key[95:64]);
      reg_write(REG_KEY0 + 12, {24'b0, key[103:96]});
      reg_write(REG_ACTION, {17'b0, action});
    endtask

    task automatic adopt_log();
      bit [31:0] data;
      reg_read(REG_ERR_LOG, data);
      log_valid = data[0];
      log_location = data[14:1];
      log_count = int'(data[31:16]);
      log_known = 1'b1;
    endtask

    task automatic check_log(string what);
      bit [31:0] data;
      if (!log_known) return;
      reg_read(REG_ERR_LOG, data);
      if (data[0] != log_valid || (log_valid && data[14:1] != log_location) || int'(data[31:16]) != log_count)
        fail($sformatf("%s: ERR_LOG %08x (valid %0d, %s, count %0d), expected valid %0d, %s, count %0d", what, data,
                       data[0], mirror::location_text(data[14:1]), data[31:16], log_valid, mirror::location_text(log_location), log_count));
    endtask

    // Log clear (release 1.1)

    // Check every bit of ERR_LOG against the log model
    task automatic expect_log(string what);
      expect_read(REG_ERR_LOG, mirror::log_word(), what);
    endtask

    // Clear the log by a write to ERR_LOG, then check that it reads empty
    task automatic clear_log(string what, input bit [31:0] data = 32'h1, input bit [3:0] strobe = 4'h1,
                             input bit [11:0] addr = REG_ERR_LOG);
      reg_write(addr, data, strobe);
      mirror::log_clear();
      log_known = 1'b1;
      expect_log(what);
    endtask

    // Make a key that is not stored and whose first candidate word, in
    // stage 0 bank 0, holds one or two uncorrectable slots, so that every
    // delete of the key logs that word
    task automatic error_word(int slots, output bit [103:0] key);
      bit [7:0] index;
      bit [255:0] mask;
      do begin
        key = mirror::fresh_key();
        index = mirror::index_of(mirror::key_indices(key), 0);
      end while (image[0][index] != '0);
      mask = double_error(0);
      if (slots == 2) mask |= double_error(1);
      flip_bits(0, index, mask);
    endtask

    // Log the error word of a key by a delete of the key
    task automatic log_error(bit [103:0] key, string what);
      int span;
      run_command(CMD_DELETE, key, '0, what, span);
      if (!log_valid || expect_result != RES_NOT_FOUND)
        fail($sformatf("%s: the expected table gives result %0d and an empty log", what, expect_result));
    endtask

    // Offer a clear of ERR_LOG with axi_bready low, and return at once. A
    // forked process notes the accepting edge c in write_accept_cycle and
    // drops the valids at the falling edge of clk after it.
    task automatic offer_clear();
      axi_bready = 1'b0;
      to_aclk_edge();
      axi_awvalid = 1'b1;
      axi_awaddr = REG_ERR_LOG;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h1;
      axi_wstrb = 4'h1;
      write_offer_cycle = cycle;
      write_accept_cycle = NEVER;
      fork
        begin
          #(quarter_ns);
          for (int waited = 0; waited < AXI_WAIT && !(axi_awready && axi_wready); waited++) begin
            to_aclk_edge();
            #(quarter_ns);
          end
          if (axi_awready && axi_wready) write_accept_cycle = cycle;
          else fail("clear of ERR_LOG with the response held not accepted");
          @(negedge clk);
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
      join_none
    endtask

    // Edge at which the engine sees a probe's response, from the bank edges
    // of the probe in the eight tiles. Tile k's response register takes the
    // record four edges after its bank edge (after the read, corrected-slot
    // and output registers), or one edge after tile k + 1's if that is
    // later, and the engine sees tile 0's register one edge after it
    // loads ("Tile pipeline", "Maintenance chains", "Maintenance timing",
    // and the 7-cycle pipeline of "Worst-case insert" in the specification).
    function automatic int response_edge(int bank_edge [8]);
      int taken;
      taken = bank_edge[7] + 4;
      for (int k = 6; k >= 0; k--) taken = bank_edge[k] + 4 > taken + 1 ? bank_edge[k] + 4 : taken + 1;
      return taken + 1;
    endfunction

    task automatic check_table(string what);
      string first;
      int count;
      count = mirror::image_mismatches(first);
      if (count != 0) fail($sformatf("%s: %0d bank words differ from the expected table, first %s", what, count, first));
    endtask

    // Start an update with idle slots planned around the CTRL write's edge.
    // Slots 6 cycles apart let tiles 1 to 7 run their probes in one wave,
    // the last of them comes offset cycles after the edge, and the next
    // follows 24 cycles later.
    task automatic start_behind_idle(bit [103:0] key, bit [14:0] action, int offset);
      int edge_at;
      if (!log_known) adopt_log();
      write_key(key, action);

      // Plan the slots from two latencies ahead
      to_aclk_edge();
      edge_at = cycle + 2 * LATENCY;
      idle_planned.delete();
      for (int m = 0; m <= 6; m++) idle_planned[edge_at + offset - 6 * m] = 1'b1;
      planned_to = edge_at + offset + 24;
      idle_phase = planned_to % 16;
      key_mode = KEYS_PLANNED;
      start_at_edge(key, action, edge_at);
      if (expect_result != RES_UPDATED)
        fail($sformatf("the expected table gives result %0d for an update of %026x", expect_result, key));
    endtask

    // Start an insert, or a delete, with its CTRL write offered to a planned
    // aclk edge; the slave takes it at the aclk edge after
    task automatic start_at_edge(bit [103:0] key, bit [14:0] action, int edge_at, input int code = CMD_INSERT);
      bit [1:0] resp;
      while (cycle < edge_at) to_aclk_edge();
      if (code == CMD_INSERT) begin
        last_insert = mirror::insert_key(key, action);
        expect_result = last_insert.result;
        expect_moves = last_insert.moves;
      end else begin
        expect_result = mirror::delete_key(key);
        expect_moves = -1;
      end
      volatile_key = key;
      volatile_action = action;
      drain_active = 1'b1;
      command_code = code;
      axi_write(REG_CTRL, 32'(code), 4'hF, resp, 1'b1);
      if (resp != 2'b00) fail($sformatf("start of command %0d answered %0d, expected OKAY", code, resp));
      if (write_accept_cycle - edge_at > 4)
        fail($sformatf("CTRL write taken at edge %0d, %0d cycles after the planned edge", write_accept_cycle,
                       write_accept_cycle - edge_at));
      command_start = write_accept_cycle;
      command_pending = 1'b1;
    endtask

    // Start an insert whose probe passes tile 0 with no idle slot there
    // until the response from tile 1 has arrived. With every slot idle, the
    // probe reads tile k's banks at edge first + k. Here tile k gets the
    // slot of key cycle first - 1 - 5k, which reaches its banks at edge
    // first + 2 + k, while tile 0 saw that slot before the probe came. Tile
    // 0's next idle slot is the one of key cycle first + 40.
    task automatic start_ahead_of_tile_0(bit [103:0] key, bit [14:0] action, int delay, output int first);
      int edge_at;
      if (!log_known) adopt_log();
      write_key(key, action);

      // Plan the slots from two latencies ahead
      to_aclk_edge();
      edge_at = cycle + 2 * LATENCY;
      first = edge_at + delay;
      idle_planned.delete();
      for (int k = 1; k < 8; k++) idle_planned[first - 1 - 5 * k] = 1'b1;
      planned_to = first + 40;
      idle_phase = planned_to % 16;
      key_mode = KEYS_PLANNED;
      start_at_edge(key, action, edge_at);
    endtask

    // Start a command and predict it

    task automatic start_command(int code, bit [103:0] key, bit [14:0] action);
      bit [1:0] resp;
      if (!log_known) adopt_log();
      if (code != CMD_BIST) write_key(key, action);
      expect_moves = -1;
      case (code)
        CMD_INSERT: begin
          last_insert = mirror::insert_key(key, action);
          expect_result = last_insert.result;
          expect_moves = last_insert.moves;
        end
        CMD_DELETE: expect_result = mirror::delete_key(key);
        default: begin
          expect_fails = mirror::bist_clear();
          expect_result = expect_fails == 0 ? RES_BIST_PASS : RES_BIST_FAIL;
          bist_from = cycle;
          bist_to = NEVER;
          bist_seen.delete();
        end
      endcase
      volatile_key = key;
      volatile_action = action;
      drain_active = code != CMD_BIST;
      command_code = code;
      axi_write(REG_CTRL, 32'(code), 4'hF, resp);
      if (resp != 2'b00) fail($sformatf("start of command %0d answered %0d, expected OKAY", code, resp));
      command_start = write_accept_cycle;
      command_pending = 1'b1;
    endtask

    // Finish and check a command
    task automatic finish_command(string what, output int span, input int limit = 2000);
      bit [31:0] status;
      bit [31:0] data;
      wait_idle(status, limit);
      command_pending = 1'b0;
      drain_active = 1'b0;
      span = status_cycle - command_start;
      if (bist_to == NEVER) bist_to = status_cycle;
      commands_run++;
      if (status_result(status) != expect_result)
        fail($sformatf("%s: result %0d, expected %0d", what, status_result(status), expect_result));
      if (!status[1]) fail($sformatf("%s: engine not ready after the command", what));
      if (expect_moves >= 0 && int'(status[11:8]) != expect_moves)
        fail($sformatf("%s: %0d moves, expected %0d", what, status[11:8], expect_moves));
      if (expect_moves < 0 && int'(status[11:8]) != status_moves)
        fail($sformatf("%s: STATUS moves %0d, expected %0d, those of the last insert", what, status[11:8], status_moves));
      if (command_code == CMD_INSERT) status_moves = expect_moves;
      if (expect_moves > 0) moves_done += expect_moves;
      reg_read(REG_CYCLES, data);
      if (data[31:16] != 0 || int'(data) < PROBE_CYCLES || int'(data) > span)
        fail($sformatf("%s: CYCLES reads %0d, expected %0d to %0d", what, data, PROBE_CYCLES, span));
      if (expect_result == RES_BIST_PASS || expect_result == RES_BIST_FAIL) begin
        reg_read(REG_BIST_FAIL, data);
        if (data != expect_fails) fail($sformatf("%s: 0x%03x reads %08x, expected %08x", what, REG_BIST_FAIL, data, expect_fails));
        note($sformatf("%s: fail map %08x, %0d of 32 banks pass", what, data, 32 - $countones(data)));
        check_bist_window(what);
      end
      check_log(what);
      check_table(what);
      if (command_code == CMD_INSERT || command_code == CMD_DELETE) check_probes(what);
      if (command_code == CMD_INSERT && expect_result == RES_INSERTED) check_moves(what);
      case (expect_result)
        RES_INSERTED, RES_UPDATED: begin
          if (!present.exists(volatile_key)) present_keys.push_back(volatile_key);
          present[volatile_key] = volatile_action;
        end
        RES_DELETED: present.delete(volatile_key);
        RES_BIST_PASS, RES_BIST_FAIL: mirror::present_rebuild();
        default: ;
      endcase
      if (!quiet) note($sformatf("%s: result %0d, moves %0d, %0d cycles", what, status_result(status), status[11:8], span));
    endtask

    // Check that every tile ran each probe of the command
    task automatic check_probes(string what);
      sync_plan();
      for (int k = 0; k < 8; k++)
        if (probes_done[k] != probe_keys.size()) begin
          fail($sformatf("%s: tile %0d ran %0d probes, expected %0d", what, k, probes_done[k], probe_keys.size()));
          break;
        end
    endtask

    // Find each displaced entry in the banks one step along its path, and
    // count the victim pair that it left
    task automatic check_moves(string what);
      bit [13:0] loc;
      bit [13:0] next_loc;
      bit [103:0] arrived;
      slot_t info;
      slot_t moved;
      for (int i = 0; i < last_insert.moves; i++) begin
        loc = last_insert.path_loc[i];
        next_loc = i + 1 < last_insert.moves ? last_insert.path_loc[i + 1] : last_insert.target;
        arrived = i == 0 ? volatile_key : last_insert.path_key[i - 1];
        info = bank_slot(loc);
        moved = bank_slot(next_loc);
        if (!info.valid || info.key != arrived || !moved.valid || moved.key != last_insert.path_key[i]) begin
          fail($sformatf("%s: move %0d does not show in the banks: %s holds %026x, %s holds %026x", what, i + 1,
                         mirror::location_text(loc), info.key, mirror::location_text(next_loc), moved.key));
        end else begin
          displaced[loc[13:9]][loc[0]] = 1'b1;
          displacements++;
        end
      end
    endtask

    task automatic run_command(int code, bit [103:0] key, bit [14:0] action, string what, output int span,
                               input int limit = 2000);
      start_command(code, key, action);
      finish_command(what, span, limit);
    endtask

    // Check keys well inside BIST
    task automatic check_bist_window(string what);
      int inside_count;
      inside_count = 0;
      foreach (bist_seen[i]) begin
        if (bist_seen[i].cycle < bist_from + 64 || bist_seen[i].cycle + LATENCY + 64 > bist_to) continue;
        inside_count++;
        if (bist_seen[i].hit || bist_seen[i].action != 0 || bist_seen[i].occupancy != 0 || bist_seen[i].error)
          fail($sformatf("%s: key of cycle %0d during BIST: hit %0d action %04x occupancy %0d error %0d, expected all 0",
                         what, bist_seen[i].cycle, bist_seen[i].hit, bist_seen[i].action, bist_seen[i].occupancy,
                         bist_seen[i].error));
      end
      if (key_mode != KEYS_NONE && inside_count < 100) fail($sformatf("%s: only %0d keys checked during BIST", what, inside_count));
    endtask

    // Table loads and faults
    task automatic preload_table();
      @(posedge clk);
      #(quarter_ns);
      for (int n = 0; n < 32; n++)
        for (int a = 0; a < 256; a++) preload_image[n][a] = image[n][a];
      preload_count++;
      @(posedge clk);
      mirror::present_rebuild();
    endtask

    // Wait for the keys that must hit throughout the last command to leave,
    // because a flip may take away the entry that they expect
    task automatic flip_bits(int n, bit [7:0] index, bit [255:0] mask);
      while (drain_in_flight()) @(negedge clk);
      @(posedge clk);
      #(quarter_ns);
      flip_addr[n] = index;
      flip_mask[n] = mask;
      flip_count[n]++;
      image[n][index] ^= mask;
      @(posedge clk);
      mirror::present_rebuild();
    endtask

    function automatic bit drain_in_flight();
      foreach (flight[i]) if (flight[i].valid && flight[i].drain) return 1'b1;
      return 1'b0;
    endfunction

    task automatic set_stuck(int n, bit [7:0] index, bit [255:0] mask, bit [255:0] value, bit on);
      @(posedge clk);
      #(quarter_ns);
      stuck_on[n] = on;
      stuck_addr[n] = index;
      stuck_mask[n] = mask;
      stuck_value[n] = value;
      @(posedge clk);
      mirror::present_rebuild();
    endtask

    // Resets

    task automatic wait_ready(string what);
      bit [31:0] status;
      int start;
      start = cycle;
      forever begin
        reg_read(REG_STATUS, status);
        if (status[1]) break;
        if (!status[0]) fail($sformatf("%s: not busy while the engine is not ready (status %08x)", what, status));
        if (cycle - start > 4000) begin
          fail($sformatf("%s: engine not ready after %0d cycles", what, cycle - start));
          break;
        end
      end
      clear_zero = 1'b0;
      reads_watched = 1'b1;
      if (read_accept_cycle - reset_end < 256)
        fail($sformatf("%s: engine ready %0d cycles after the reset, before a clear of 256 cycles", what,
                       read_accept_cycle - reset_end));
      if (status[0] && !command_pending) fail($sformatf("%s: busy after the clear (status %08x)", what, status));
      note($sformatf("%s: engine ready %0d cycles after the reset", what, read_accept_cycle - reset_end));

      // Let the keys of the clear come out before the table changes
      repeat (LATENCY + 2) @(negedge clk);
    endtask

    // Drive rst_n low from a cycle that ends on a rising edge of aclk, or not
    task automatic reset_begin(bit on_aclk_edge);
      @(negedge clk);
      while ((aclk == 1'b0) != on_aclk_edge) @(negedge clk);
      rst_n = 1'b0;
      reads_watched = 1'b0;
      if (on_aclk_edge) note($sformatf("rst_n low from edge %0d, a rising edge of aclk", cycle));
      else note($sformatf("rst_n low from edge %0d, between rising edges of aclk", cycle));
    endtask

    // Release rst_n after it was low at the given number of edges
    task automatic reset_release(int length);
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
      clear_zero = 1'b1;
      reset_end = cycle;
      note($sformatf("rst_n high from edge %0d", cycle));
      mirror::image_clear();
      mirror::present_rebuild();
      log_known = 1'b0;
      if (command_pending) expect_result = RES_ABORTED;
      command_pending = 1'b0;
      command_code = 0;
      mirror::plan_probes();
      drain_active = 1'b0;
    endtask

    task automatic core_reset(int length, bit on_aclk_edge);
      reset_begin(on_aclk_edge);
      reset_release(length);
    endtask

    // Drive rst_n low from a planned edge
    task automatic reset_at(int edge_at, int length);
      @(negedge clk);
      while (cycle < edge_at) @(negedge clk);
      if (cycle != edge_at) fail($sformatf("core reset planned for edge %0d, which had passed", edge_at));
      rst_n = 1'b0;
      reads_watched = 1'b0;
      note($sformatf("rst_n low from edge %0d", cycle));
      reset_release(length);
    endtask

    // Leave every key slot idle from one edge up to another, except one
    task automatic plan_sparse(int from, int to, int key_at);
      idle_planned.delete();
      for (int at = from; at < to; at++) if (at != key_at) idle_planned[at] = 1'b1;
      planned_to = to;
      key_mode = KEYS_PLANNED;
    endtask

    // Drive aresetn low, and the valids with it
    function automatic void axi_reset_low();
      aresetn = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    endfunction

    // Hold aresetn low for some aclk cycles, and return at the falling edge of
    // clk before the first rising edge of aclk that sees it high
    task automatic axi_reset(int length);
      to_aclk_edge();
      axi_reset_low();
      repeat (length) to_aclk_edge();
      aresetn = 1'b1;
      log_known = 1'b0;
      status_moves = 0;
    endtask

    task automatic start_up();
      rst_n = 1'b0;
      aresetn = 1'b0;
      key_valid = 1'b0;
      key_data = '0;
      key_tag = '0;
      axi_awvalid = 1'b0;
      axi_awaddr = '0;
      axi_wvalid = 1'b0;
      axi_wdata = '0;
      axi_wstrb = '0;
      axi_bready = 1'b1;
      axi_arvalid = 1'b0;
      axi_araddr = '0;
      axi_rready = 1'b1;
      scan_en = 1'b0;
      scan_in = '0;
      key_mode = KEYS_NONE;
      repeat (8) to_aclk_edge();
      @(negedge clk);
      rst_n = 1'b1;
      aresetn = 1'b1;
      reset_end = cycle;
      clear_zero = 1'b1;
      key_mode = KEYS_FULL;
      mirror::image_clear();
      mirror::present_rebuild();
      judging = 1'b1;
      wait_ready("start-up clear");
      check_table("start-up clear");
    endtask

    task automatic phase(string name);
      if (errors != 0 && !keep_going) finish_run();
      note(name);
    endtask

    function automatic bit [14:0] random_action();
      return 15'($urandom);
    endfunction

    // Offer a second write while a response waits
    task automatic held_write(bit [11:0] addr, bit [31:0] data);
      bit accepted;
      bit responded;
      accepted = 1'b0;
      responded = 1'b0;
      for (int step = 0; step < 40 && !responded; step++) begin
        to_aclk_edge();
        if (step == 0) begin
          axi_awvalid = 1'b1;
          axi_awaddr = addr;
          axi_wvalid = 1'b1;
          axi_wdata = data;
          axi_wstrb = 4'hF;
        end
        if (step == 4) axi_bready = 1'b1;
        if (accepted) begin
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          axi_awaddr = 12'($urandom);
          axi_wdata = $urandom;
          axi_wstrb = 4'($urandom);
        end
        #(quarter_ns);
        if (step < 4 && !axi_bvalid) fail("axi_bvalid fell before axi_bready");
        if (step < 4 && (axi_awready || axi_wready)) fail("a write accepted while a write response waits");
        if (accepted && axi_bvalid && axi_bready) responded = 1'b1;
        if (step >= 4 && axi_awvalid && axi_awready && axi_wready) accepted = 1'b1;
      end
      if (!responded) fail("the second write got no response");
      @(negedge clk);
    endtask

    // Offer a second read while read data waits
    task automatic held_read(bit [11:0] addr, bit [11:0] second_addr, bit [31:0] value);
      bit accepted;
      bit first_taken;
      bit responded;
      int waited;
      accepted = 1'b0;
      first_taken = 1'b0;
      responded = 1'b0;
      axi_rready = 1'b0;
      to_aclk_edge();
      axi_arvalid = 1'b1;
      axi_araddr = addr;
      waited = 0;
      #(quarter_ns);
      while (!axi_arready && waited < AXI_WAIT) begin
        waited++;
        to_aclk_edge();
        #(quarter_ns);
      end
      for (int step = 0; step < 40 && !responded; step++) begin
        to_aclk_edge();
        if (step == 0) axi_araddr = second_addr;
        if (step == 4) axi_rready = 1'b1;
        if (accepted) axi_arvalid = 1'b0;
        #(quarter_ns);
        if (step < 4 && !axi_rvalid) fail("axi_rvalid fell before axi_rready");
        if (step < 4 && axi_arready) fail("a read accepted while read data waits");
        if (axi_rvalid && axi_rready) begin
          if (!first_taken) begin
            if (axi_rdata != value) fail($sformatf("held read data %08x, expected %08x", axi_rdata, value));
            first_taken = 1'b1;
          end else begin
            if (axi_rdata != ID_VALUE) fail($sformatf("read after held read data returned %08x", axi_rdata));
            responded = 1'b1;
          end
        end
        if (step >= 4 && axi_arvalid && axi_arready) accepted = 1'b1;
      end
      if (!responded) fail("the second read got no data");
      axi_arvalid = 1'b0;
      @(negedge clk);
    endtask

    // Run helpers
    function automatic bit [103:0] pick_present();
      bit [103:0] key;
      for (int tries = 0; tries < 200 && present_keys.size() > 0; tries++) begin
        key = present_keys[$urandom_range(present_keys.size() - 1)];
        if (present.exists(key) && key != volatile_key) return key;
      end
      return mirror::fresh_key();
    endfunction

    function automatic void add_focus(bit [103:0] key);
      focus.push_back(key);
      if (focus.size() > 24) void'(focus.pop_front());
    endfunction

    // Find a stored entry at random
    function automatic bit find_entry(output int n, output bit [7:0] index, output int slot);
      slot_t info;
      for (int tries = 0; tries < 20000; tries++) begin
        n = $urandom_range(31);
        index = 8'($urandom);
        slot = $urandom_range(1);
        info = mirror::image_slot(n, index, slot);
        if (info.valid) return 1'b1;
      end
      return 1'b0;
    endfunction

    // Two flipped bits of one slot, which the code detects but cannot correct
    function automatic bit [255:0] double_error(int slot);
      bit [255:0] mask;
      mask = '0;
      mask[128 * slot + $urandom_range(0, 50)] = 1'b1;
      mask[128 * slot + $urandom_range(51, 127)] = 1'b1;
      return mask;
    endfunction

    // Build and load a table for an insert walk
    task automatic build_insert(int moves, int free_bank, string what, output bit [103:0] key);
      bit [103:0] path [$];
      bit built;
      built = 1'b0;
      for (int tries = 0; tries < 20 && !built; tries++) begin
        key = mirror::fresh_key();
        built = mirror::build_walk(key, moves, free_bank, path);
      end
      if (!built) fail($sformatf("%s: no table could be built", what));
      load_walk(key, path);
    endtask

    task automatic load_walk(bit [103:0] key, bit [103:0] path [$]);
      preload_table();
      focus.delete();
      foreach (path[i]) focus.push_back(path[i]);
      focus.push_back(key);
    endtask

    task automatic walk_insert(int moves, int free_bank, string what, output int span);
      bit [103:0] key;
      build_insert(moves, free_bank, what, key);
      start_command(CMD_INSERT, key, random_action());
      if (moves <= 8 && (expect_result != RES_INSERTED || expect_moves != moves))
        fail($sformatf("%s: the expected table gives result %0d with %0d moves", what, expect_result, expect_moves));
      if (moves > 8 && expect_result != RES_FULL)
        fail($sformatf("%s: the expected table gives result %0d", what, expect_result));
      finish_command(what, span);
    endtask

    // Workload: full rate, then the sustained peak
    task automatic run_workload();
      int span;
      int peak_from;
      int roll;
      bit [103:0] key;

      phase("full-rate lookups");
      key_mode = KEYS_FULL;
      present_share = 0;
      window_results = 0;
      window_from = cycle + LATENCY + 8;
      window_to = window_from + 512;
      while (cycle <= window_to + 1) @(negedge clk);
      $display("FIGURE lookups_per_cycle %0.3f", real'(window_results) / 512.0);
      if (window_results != 512) fail($sformatf("%0d results in 512 cycles of keys", window_results));
      window_from = 0;

      phase("table preload");
      mirror::fill_table('{100, 100, 100, 100, 100, 100, 100, 90});
      preload_table();
      note($sformatf("%0d entries loaded", present_keys.size()));

      phase("peak workload: keys in 15 cycles of 16, commands back to back");
      key_mode = KEYS_IDLE16;
      idle_phase = 6;
      present_share = 50;
      focus_share = 15;
      peak_from = cycle;
      $display("FIGURE peak_start_ns %0.1f", $realtime);
      while (cycle < peak_from + 4000 && (errors == 0 || keep_going)) begin
        roll = $urandom_range(99);
        if (roll < 55) begin
          key = mirror::fresh_key();
          add_focus(key);
          run_command(CMD_INSERT, key, random_action(), "insert", span);
        end else if (roll < 75) begin
          key = pick_present();
          add_focus(key);
          run_command(CMD_DELETE, key, '0, "delete", span);
        end else if (roll < 90) begin
          key = pick_present();
          add_focus(key);
          run_command(CMD_INSERT, key, random_action(), "update", span);
        end else begin
          run_command(CMD_DELETE, mirror::fresh_key(), '0, "delete of a missing key", span);
        end
      end
      $display("FIGURE peak_end_ns %0.1f", $realtime);
    endtask

    // Eight-move inserts and a full table
    task automatic run_insert8();
      int span;
      int worst;
      bit [103:0] key;
      bit [103:0] path [$];
      bit built;
      probe_t found;
      key_mode = KEYS_IDLE16;
      present_share = 30;
      focus_share = 50;
      worst = 0;

      phase("eight-move insert, victims from bank 0, free slot in stage 7");
      idle_phase = 5;
      walk_insert(8, 28, "eight-move insert from bank 0", span);
      if (span > worst) worst = span;

      phase("full table: nine probes find no free slot");
      idle_phase = 11;
      walk_insert(9, 0, "insert into a full neighbourhood", span);

      phase("eight-move insert, victims from bank 18");
      idle_phase = 0;
      walk_insert(8, 0, "eight-move insert from bank 18", span);
      if (span > worst) worst = span;

      phase("two-move insert whose free slot is in the first victim's bank");
      idle_phase = 8;
      for (int tries = 0; tries < 40; tries++) begin
        key = mirror::fresh_key();
        built = mirror::build_walk(key, 2, victim_pointer, path);
        found = mirror::probe(path[1], 1'b1, 0, 0);
        if (built && found.free_loc[13:9] == victim_pointer) break;
      end
      load_walk(key, path);
      run_command(CMD_INSERT, key, random_action(), "two-move insert back into the first victim's bank", span);
      if (expect_moves != 2 || last_insert.target[13:9] != last_insert.path_loc[0][13:9])
        fail($sformatf("two-move insert: the expected table gives %0d moves to %s", expect_moves,
                       mirror::location_text(last_insert.target)));

      phase("eight-move insert, victims wrapping from bank 30 to bank 5");
      idle_phase = 14;
      walk_insert(8, 28, "eight-move insert from bank 30", span);
      if (span > worst) worst = span;

      $display("FIGURE insert8_cycles %0d", worst);
      if (worst > 1000) fail($sformatf("eight-move insert took %0d cycles, limit 1000", worst));

      phase("walks from the victim pointer until every slot of every bank was displaced");
      displace_all(16);
      check_displaced("insert8");
    endtask

    function automatic bit pair_displaced(int position);
      return displaced[position % 32][(position / 32) % 2];
    endfunction

    // Walk from the pointer over the pairs not yet displaced. Position
    // pointer + 32 * slot bit counts the designations round 64 pairs. A walk
    // of m moves displaces the m pairs from its first and skips the next,
    // so each walk is sized to reach the first pair still missing, and a
    // full walk skips nine pairs where none is missing.
    task automatic displace_all(int limit);
      int span;
      int position;
      int gap;
      int length;
      int moves;
      for (int walk = 0; walk < limit && displaced_count() < 64 && (errors == 0 || keep_going); walk++) begin
        position = victim_pointer + 32 * victim_slot;
        gap = 0;
        while (pair_displaced(position + gap)) gap++;
        length = 0;
        while (gap + length < 8 && !pair_displaced(position + gap + length)) length++;
        if (gap >= 9) moves = 9;
        else if (gap == 8) moves = 7;
        else moves = gap + length;
        walk_insert(moves, 0, $sformatf("%s from stage %0d bank %0d slot %0d", moves > 8 ? "full walk" :
                                        $sformatf("walk of %0d moves", moves), position % 32 / 4, position % 4,
                                        position / 32), span);
      end
    endtask

    function automatic int displaced_count();
      int count;
      count = 0;
      foreach (displaced[n, slot]) if (displaced[n][slot]) count++;
      return count;
    endfunction

    // Check that both slots of every bank had their entry displaced
    task automatic check_displaced(string what);
      string first;
      first = "";
      foreach (displaced[n, slot])
        if (!displaced[n][slot] && first == "") first = $sformatf("stage %0d bank %0d slot %0d", n / 4, n % 4, slot);
      note($sformatf("%s: %0d moves displaced entries from %0d of 64 victim pairs", what, displacements,
                     displaced_count()));
      if (displaced_count() != 64)
        fail($sformatf("%s: %0d of 64 victim pairs never had an entry displaced, first %s", what, 64 - displaced_count(),
                       first));
    endtask

    // BIST with traffic, then a stuck bit
    task automatic run_bist();
      int span;
      bit [255:0] mask;
      bit [103:0] key;

      phase("table preload");
      mirror::fill_table('{30, 30, 30, 30, 30, 30, 30, 30});
      image[5][8'h10] ^= double_error(0);
      preload_table();
      focus.delete();
      for (int i = 0; i < 64; i++) focus.push_back(pick_present());

      phase("BIST with a key in every cycle");
      key_mode = KEYS_FULL;
      present_share = 40;
      focus_share = 40;
      run_command(CMD_BIST, '0, '0, "BIST", span, 6000);
      $display("FIGURE bist_cycles %0d", span);
      if (span > 5000) fail($sformatf("BIST took %0d cycles, limit 5000", span));

      phase("lookups after BIST find an empty table");
      key_mode = KEYS_IDLE16;
      idle_phase = 7;
      repeat (200) @(negedge clk);

      phase("BIST with a stuck bit in stage 5 bank 2");
      mask = '0;
      mask[77] = 1'b1;
      set_stuck(22, 8'h5A, mask, '1, 1'b1);
      key_mode = KEYS_FULL;
      run_command(CMD_BIST, '0, '0, "BIST with a stuck bit", span, 6000);
      set_stuck(22, 8'h5A, '0, '0, 1'b0);
      if (expect_fails != 32'h0040_0000) fail($sformatf("the expected fail map is %08x, not stage 5 bank 2 alone", expect_fails));
      expect_read(REG_BIST_FAIL, 32'h0040_0000, "fail map of stage 5 bank 2 alone");

      phase("AXI reset alone keeps the fail map");
      key_mode = KEYS_IDLE16;
      idle_phase = 13;
      axi_reset(2);
      expect_read(REG_BIST_FAIL, 32'h0040_0000, "fail map after an AXI reset");

      // No core reset comes between these runs, so only the BIST start can
      // clear the fail bits that the run before left set
      phase("error word logged before the next BIST");
      error_word(1, key);
      log_error(key, "delete that logs an error word before BIST");

      phase("BIST with a stuck bit in stage 0 bank 3 only");
      mask = '0;
      mask[200] = 1'b1;
      set_stuck(3, 8'hC3, mask, '0, 1'b1);
      start_command(CMD_BIST, '0, '0);
      repeat (200) @(negedge clk);
      expect_status(1, -1, "STATUS while the next BIST runs");

      // Clear the log while BIST runs; BIST goes on and logs nothing
      clear_log("ERR_LOG cleared while BIST runs");
      expect_status(1, -1, "STATUS after a clear of ERR_LOG during BIST");
      note($sformatf("ERR_LOG cleared at edge %0d, %0d cycles into BIST", write_accept_cycle,
                     write_accept_cycle - command_start));
      expect_read(REG_BIST_FAIL, 32'h0040_0000, "fail map while the next BIST runs");
      finish_command("BIST with a stuck bit after a failed BIST", span, 6000);
      set_stuck(3, 8'hC3, '0, '0, 1'b0);
      if (expect_fails != 32'h0000_0008) fail($sformatf("the expected fail map is %08x, not stage 0 bank 3 alone", expect_fails));

      phase("fail map kept through commands, cleared by a core reset");
      key = mirror::fresh_key();
      add_focus(key);
      run_command(CMD_INSERT, key, random_action(), "insert after a failed BIST", span);
      run_command(CMD_DELETE, key, '0, "delete after a failed BIST", span);
      expect_read(REG_BIST_FAIL, 32'h0000_0008, "fail map after an insert and a delete");
      core_reset(4, 1'b1);
      wait_ready("clear after a core reset with a fail map set");
      expect_read(REG_BIST_FAIL, 32'h0, "fail map after a core reset");
      check_table("clear after a core reset with a fail map set");

      phase("BIST without a fault after failed BISTs");
      run_command(CMD_BIST, '0, '0, "BIST without a fault after failed BISTs", span, 6000);

      phase("insert and delete after BIST");
      key_mode = KEYS_IDLE16;
      key = mirror::fresh_key();
      add_focus(key);
      run_command(CMD_INSERT, key, random_action(), "insert after BIST", span);
      run_command(CMD_DELETE, key, '0, "delete after BIST", span);
    endtask

    // Deletes, duplicates, two keys in one word
    task automatic run_table();
      int span;
      bit [103:0] keys [6];
      bit [103:0] first;
      bit [103:0] second;
      bit [7:0] index;
      bit [255:0] all;
      key_mode = KEYS_RANDOM;
      key_chance = 80;
      present_share = 30;
      focus_share = 50;

      phase("inserts into an empty table");
      foreach (keys[i]) begin
        keys[i] = mirror::fresh_key();
        add_focus(keys[i]);
        run_command(CMD_INSERT, keys[i], random_action(), "insert", span);
      end

      phase("duplicate insert rewrites the action");
      run_command(CMD_INSERT, keys[1], random_action(), "duplicate insert", span);
      run_command(CMD_INSERT, keys[1], random_action(), "second duplicate insert", span);

      phase("deletes");
      run_command(CMD_DELETE, keys[2], '0, "delete", span);
      run_command(CMD_DELETE, keys[2], '0, "delete of a deleted key", span);
      run_command(CMD_DELETE, mirror::fresh_key(), '0, "delete of a key never inserted", span);
      run_command(CMD_INSERT, keys[2], random_action(), "insert after delete", span);

      phase("two keys in one word: delete and rewrite of one slot");
      do begin
        first = mirror::fresh_key();
        index = mirror::index_of(mirror::key_indices(first), 0);
      end while (image[0][index] != '0);
      second = mirror::key_at(0, index);
      add_focus(first);
      add_focus(second);
      run_command(CMD_INSERT, first, random_action(), "insert into slot 0", span);
      run_command(CMD_INSERT, second, random_action(), "insert into slot 1 of the same word", span);
      run_command(CMD_DELETE, first, '0, "delete of slot 0 beside a used slot 1", span);
      run_command(CMD_INSERT, second, random_action(), "rewrite of slot 1 beside an empty slot 0", span);
      run_command(CMD_INSERT, first, random_action(), "insert into slot 0 again", span);
      run_command(CMD_INSERT, first, random_action(), "rewrite of slot 0 beside a used slot 1", span);
      run_command(CMD_DELETE, second, '0, "delete of slot 1 beside a used slot 0", span);
      run_command(CMD_INSERT, second, random_action(), "insert into slot 1 again", span);

      // Two copies of one key with one action stand in the table only during
      // a move. They are preloaded here so that a probe sees two hits, and
      // the first in candidate order must be the one updated and deleted.
      phase("key held twice: both slots of one word in stage 3 bank 1");
      do index = 8'($urandom); while (image[13][index] != '0);
      first = mirror::key_at(13, index);
      image[13][index] = {2{mirror::make_entry(first, random_action())}};
      held_twice(first, "in one word");

      phase("key held twice: stage 6 bank 0 slot 1 and bank 2 slot 0");
      do begin
        first = mirror::fresh_key();
        all = mirror::key_indices(first);
      end while (image[24][mirror::index_of(all, 24)] != '0 || image[26][mirror::index_of(all, 26)] != '0);
      image[24][mirror::index_of(all, 24)][255:128] = mirror::make_entry(first, random_action());
      image[26][mirror::index_of(all, 26)][127:0] = image[24][mirror::index_of(all, 24)][255:128];
      held_twice(first, "in two banks of one stage");

      phase("key held twice: stage 2 bank 3 slot 1 and stage 5 bank 0 slot 0");
      do begin
        first = mirror::fresh_key();
        all = mirror::key_indices(first);
      end while (image[11][mirror::index_of(all, 11)] != '0 || image[20][mirror::index_of(all, 20)] != '0);
      image[11][mirror::index_of(all, 11)][255:128] = mirror::make_entry(first, random_action());
      image[20][mirror::index_of(all, 20)][127:0] = image[11][mirror::index_of(all, 11)][255:128];
      held_twice(first, "in two stages");

      phase("key inserted again while its copy reads uncorrectable, that copy then repaired");
      twice_by_double_error();

      phase("key inserted again while its copy reads as another key, that copy then repaired");
      twice_by_fourfold_error();

      phase("walk whose displaced key meets its own older copy");
      walk_into_own_copy();
      repeat (100) @(negedge clk);
    endtask

    // Read a slot from the banks as a lookup sees it
    function automatic slot_t bank_slot(bit [13:0] loc);
      bit [255:0] word;
      word = mirror::stuck_view(loc[13:9], loc[8:1], shadow[loc[13:9]][loc[8:1]]);
      return mirror::decode_slot(word[128 * loc[0] +: 128]);
    endfunction

    // Look a key up eight times and check the action of each result
    task automatic expect_lookups(bit [103:0] key, bit [14:0] action, string what);
      watch_hit = 1'b1;
      watch_lookups(key, action, what);
    endtask

    // Look a key up eight times and check that each misses, with the
    // occupancy that the expected table gives
    task automatic expect_absent(bit [103:0] key, string what);
      watch_hit = 1'b0;
      watch_occupancy = mirror::image_occupancy(key);
      watch_lookups(key, '0, what);
    endtask

    task automatic watch_lookups(bit [103:0] key, bit [14:0] action, string what);
      int saved_mode;
      saved_mode = key_mode;
      watch_key = key;
      watch_action = action;
      watch_checked = 0;
      watch_from = cycle;
      watching = 1'b1;
      key_queue.delete();
      repeat (8) key_queue.push_back(key);
      key_mode = KEYS_QUEUE;
      while (key_queue.size() > 0) @(negedge clk);
      key_mode = KEYS_NONE;
      repeat (LATENCY + 4) @(negedge clk);
      watching = 1'b0;
      key_mode = saved_mode;
      if (watch_checked < 8) fail($sformatf("%s: %0d results checked, expected 8", what, watch_checked));
    endtask

    // Serve a key held in two slots from the copy first in candidate order,
    // then from the other once the first is deleted
    task automatic check_two_copies(bit [103:0] key, bit [13:0] loc_a, bit [13:0] loc_b, string where);
      int span;
      bit [13:0] first_loc;
      bit [13:0] second_loc;
      bit [14:0] action;
      slot_t first;
      slot_t second;
      slot_t info;

      // order the copies by stage, bank and slot
      first_loc = loc_a;
      second_loc = loc_b;
      if ({loc_a[13:9], loc_a[0]} > {loc_b[13:9], loc_b[0]}) begin
        first_loc = loc_b;
        second_loc = loc_a;
      end
      @(negedge clk);
      first = bank_slot(first_loc);
      second = bank_slot(second_loc);
      if (key == '0 || !first.valid || first.key != key || !second.valid || second.key != key || first.action == second.action) begin
        fail($sformatf("%s: the banks do not hold two copies with distinct actions at %s and %s", where,
                       mirror::location_text(first_loc), mirror::location_text(second_loc)));
        return;
      end
      note($sformatf("%s: first copy at %s, second at %s", where, mirror::location_text(first_loc),
                     mirror::location_text(second_loc)));
      mirror::present_rebuild();
      add_focus(key);
      expect_lookups(key, first.action, {"lookup of a key held twice ", where});

      // update the first copy alone
      do action = random_action(); while (action == first.action || action == second.action);
      run_command(CMD_INSERT, key, action, {"update of a key held twice ", where}, span);
      info = bank_slot(first_loc);
      if (!info.valid || info.action != action)
        fail($sformatf("%s: the first copy holds action %04x after the update, expected %04x", where, info.action, action));
      info = bank_slot(second_loc);
      if (!info.valid || info.action != second.action)
        fail($sformatf("%s: the second copy holds action %04x after the update, expected %04x", where, info.action,
                       second.action));
      expect_lookups(key, action, {"lookup after the update of a key held twice ", where});

      // delete the first copy, then the second serves the key
      run_command(CMD_DELETE, key, '0, {"delete of a key held twice ", where}, span);
      info = bank_slot(first_loc);
      if (info.valid) fail($sformatf("%s: the first copy is still valid after a delete", where));
      info = bank_slot(second_loc);
      if (!info.valid || info.action != second.action)
        fail($sformatf("%s: the second copy did not survive the delete of the first", where));
      mirror::present_rebuild();
      expect_lookups(key, second.action, {"lookup after the first delete of a key held twice ", where});
      run_command(CMD_DELETE, key, '0, {"delete of the second copy of a key held twice ", where}, span);
      info = bank_slot(second_loc);
      if (info.valid) fail($sformatf("%s: the second copy is still valid after its delete", where));
      run_command(CMD_DELETE, key, '0, {"delete of a key held twice ", where, ", both copies gone"}, span);
      if (expect_result != RES_NOT_FOUND) fail($sformatf("%s: the expected table still holds the key", where));
    endtask

    // Insert a key, make its slot uncorrectable and insert it again into an
    // earlier free slot, then repair the first slot. The repaired copy comes
    // second in candidate order.
    task automatic twice_by_double_error();
      int span;
      bit [103:0] key;
      bit [103:0] blocker;
      bit [255:0] all;
      bit [255:0] mask;
      bit [13:0] early;
      bit [13:0] late;
      key = mirror::fresh_key();
      all = mirror::key_indices(key);
      early = mirror::location(0, mirror::index_of(all, 0), 0);
      late = mirror::location(14, mirror::index_of(all, 14), 0);
      image[0][early[8:1]] = '0;
      image[14][late[8:1]] = '0;
      blocker = mirror::place_entry(0, early[8:1], 0);
      mirror::fill_candidates(key, 14);
      preload_table();
      add_focus(key);
      add_focus(blocker);
      run_command(CMD_INSERT, key, random_action(), "insert into stage 3 bank 2", span);
      if (last_insert.target != late) fail($sformatf("insert into %s, expected %s", mirror::location_text(last_insert.target),
                                                     mirror::location_text(late)));
      run_command(CMD_DELETE, blocker, '0, "delete that frees stage 0 bank 0 slot 0", span);
      mask = double_error(0);
      flip_bits(14, late[8:1], mask);
      run_command(CMD_INSERT, key, random_action(), "insert while the first copy reads uncorrectable", span);
      if (last_insert.target != early) fail($sformatf("second insert into %s, expected %s",
                                                      mirror::location_text(last_insert.target), mirror::location_text(early)));
      flip_bits(14, late[8:1], mask);
      check_two_copies(key, early, late, "after a double error, repaired copy second");
    endtask

    // Insert a key, turn its slot into another key's valid entry by a
    // fourfold error (one key bit and its three check bits), insert it again
    // into a later slot, then undo the error. The repaired copy comes first.
    task automatic twice_by_fourfold_error();
      int span;
      int bit_at;
      bit [103:0] moved_key;
      bit [255:0] moved_all;
      bit [255:0] fourfold;
      bit [13:0] early_loc;
      bit [13:0] late_loc;
      moved_key = mirror::fresh_key();
      moved_all = mirror::key_indices(moved_key);
      early_loc = mirror::location(4, mirror::index_of(moved_all, 4), 0);
      late_loc = mirror::location(20, mirror::index_of(moved_all, 20), 0);
      image[4][early_loc[8:1]] = '0;
      image[20][late_loc[8:1]] = '0;
      mirror::fill_candidates(moved_key, 4);
      preload_table();
      add_focus(moved_key);
      run_command(CMD_INSERT, moved_key, random_action(), "insert into stage 1 bank 0", span);
      if (last_insert.target != early_loc) fail($sformatf("insert into %s, expected %s", mirror::location_text(last_insert.target),
                                                      mirror::location_text(early_loc)));

      // key bits 0 to 55 have columns of weight 3
      bit_at = $urandom_range(55);
      fourfold = '0;
      fourfold[bit_at] = 1'b1;
      for (int k = 0; k < 8; k++) fourfold[120 + k] = check_mask[k][bit_at];
      flip_bits(4, early_loc[8:1], fourfold);
      mirror::fill_candidates(moved_key, 20);
      preload_table();
      run_command(CMD_INSERT, moved_key, random_action(), "insert while the first copy reads as another key", span);
      if (last_insert.target != late_loc) fail($sformatf("second insert into %s, expected %s",
                                                     mirror::location_text(last_insert.target), mirror::location_text(late_loc)));
      flip_bits(4, early_loc[8:1], fourfold);
      check_two_copies(moved_key, early_loc, late_loc, "after a fourfold error, repaired copy first");
    endtask

    // Hold a key twice, its older copy repaired after an uncorrectable read,
    // and insert a key that displaces the newer copy. The displaced key's
    // probe designates the older copy, which is never a victim because it
    // matches, so the probe returns no word and the insert ends full.
    task automatic walk_into_own_copy();
      int span;
      int pair;
      int changed;
      bit slot_bit;
      bit [103:0] key;
      bit [103:0] held;
      bit [255:0] all;
      bit [255:0] mask;
      bit [14:0] new_action;
      bit [14:0] old_action;
      bit [13:0] new_loc;
      bit [13:0] old_loc;
      slot_t info;

      // Keep both copies' pairs short of the pointer's wrap
      while (victim_pointer > 29 && (errors == 0 || keep_going))
        run_command(CMD_INSERT, mirror::fresh_key(), random_action(), "insert to move the victim pointer", span);

      // The held key's insert takes the designation at the pointer, the new
      // key's the next pair, and the held key's own probe the pair after
      pair = victim_pointer + 1;
      slot_bit = victim_slot;
      key = mirror::fresh_key();
      held = mirror::key_at(pair, mirror::index_of(mirror::key_indices(key), pair));
      all = mirror::key_indices(held);
      new_loc = mirror::location(pair, mirror::index_of(all, pair), slot_bit);
      old_loc = mirror::location(pair + 1, mirror::index_of(all, pair + 1), slot_bit);
      old_action = random_action();
      do new_action = random_action(); while (new_action == old_action);

      // Place the older copy uncorrectable, behind a free slot with every
      // earlier candidate taken
      mirror::fill_candidates(held, pair);
      image[pair][new_loc[8:1]][128 * slot_bit +: 128] = '0;
      if (mirror::slot_free(pair, new_loc[8:1], 1 - slot_bit))
        void'(mirror::place_entry(pair, new_loc[8:1], 1 - slot_bit));
      image[pair + 1][old_loc[8:1]][128 * slot_bit +: 128] = mirror::make_entry(held, old_action);
      mask = double_error(slot_bit);
      image[pair + 1][old_loc[8:1]] ^= mask;
      preload_table();
      add_focus(held);
      add_focus(key);
      run_command(CMD_INSERT, held, new_action, "insert while the older copy reads uncorrectable", span);
      if (last_insert.target != new_loc)
        fail($sformatf("insert beside an uncorrectable copy into %s, expected %s",
                       mirror::location_text(last_insert.target), mirror::location_text(new_loc)));

      // Repair the older copy, then take every free candidate of both keys
      flip_bits(pair + 1, old_loc[8:1], mask);
      mirror::fill_candidates(key, 32);
      mirror::fill_candidates(held, 32);
      preload_table();
      info = bank_slot(old_loc);
      if (!info.valid || info.key != held || info.action != old_action)
        fail($sformatf("the older copy at %s does not read back after its repair", mirror::location_text(old_loc)));
      if (victim_pointer != pair || victim_slot != slot_bit)
        fail($sformatf("victim pointer %0d slot %0d, expected %0d slot %0d", victim_pointer, victim_slot, pair, slot_bit));

      // The walk must stop at the older copy with the table unchanged
      @(negedge clk);
      table_before = shadow;
      start_command(CMD_INSERT, key, random_action());
      if (expect_result != RES_FULL || last_insert.probes != 2)
        fail($sformatf("the expected table gives result %0d after %0d probes, expected full after 2", expect_result,
                       last_insert.probes));
      finish_command("insert whose displaced key meets its own older copy", span);
      changed = 0;
      foreach (shadow[n, a]) if (shadow[n][a] != table_before[n][a]) changed++;
      note($sformatf("walk into the older copy at %s: %0d bank words changed", mirror::location_text(old_loc), changed));
      if (changed != 0) fail($sformatf("%0d bank words changed by an insert that ends full", changed));
      info = bank_slot(old_loc);
      if (!info.valid || info.key != held || info.action != old_action)
        fail($sformatf("the older copy at %s changed", mirror::location_text(old_loc)));
      mirror::present_rebuild();
      expect_lookups(held, new_action, "lookup of the key held twice after the full insert");
    endtask

    // Update and delete a key preloaded in two slots, one copy at a time
    task automatic held_twice(bit [103:0] key, string where);
      int span;
      preload_table();
      add_focus(key);
      run_command(CMD_INSERT, key, random_action(), {"update of a key held twice ", where}, span);
      run_command(CMD_DELETE, key, '0, {"delete of the first copy of a key held twice ", where}, span);
      mirror::present_rebuild();
      if (!present.exists(key)) fail($sformatf("key %026x not left in the expected table after one delete", key));
      run_command(CMD_DELETE, key, '0, {"delete of the second copy of a key held twice ", where}, span);
      run_command(CMD_DELETE, key, '0, {"delete of a key held twice ", where, ", both copies gone"}, span);
    endtask

    // Collisions and idle-slot phases
    task automatic run_collide();
      int span;
      bit [7:0] index;
      bit [103:0] stage0_keys [24];
      bit [103:0] keys [8];
      bit [255:0] targets;
      bit [103:0] key;
      bit found;
      key_mode = KEYS_RANDOM;
      key_chance = 85;
      present_share = 30;
      focus_share = 50;

      phase("keys colliding in stage 0 banks 0 to 2");
      do begin
        targets = mirror::key_indices(mirror::random_key());
      end while (image[0][mirror::index_of(targets, 0)] != '0 || image[1][mirror::index_of(targets, 1)] != '0 ||
                 image[2][mirror::index_of(targets, 2)] != '0);
      mirror::basis_build(32'h7);
      foreach (keys[i]) begin
        do begin
          key = mirror::random_key();
          found = mirror::basis_solve(key, targets);
        end while (!found || used_key.exists(key));
        used_key[key] = 1'b1;
        keys[i] = key;
        add_focus(key);
      end
      for (int i = 0; i < 7; i++) run_command(CMD_INSERT, keys[i], random_action(), "colliding insert", span);
      run_command(CMD_DELETE, keys[2], '0, "delete in stage 0 bank 1", span);
      run_command(CMD_INSERT, keys[7], random_action(), "colliding insert into the freed slot", span);
      run_command(CMD_DELETE, keys[0], '0, "delete in stage 0 bank 0", span);
      run_command(CMD_INSERT, keys[6], random_action(), "rewrite in stage 0 bank 3", span);

      phase("idle slots at every phase of 16");
      key_mode = KEYS_IDLE16;
      for (int at = 0; at < 16 && (errors == 0 || keep_going); at++) begin
        idle_phase = at;
        case (at % 4)
          0: begin
            key = mirror::fresh_key();
            add_focus(key);
            run_command(CMD_INSERT, key, random_action(), $sformatf("insert, idle phase %0d", at), span);
          end
          1: walk_insert(2, 0, $sformatf("two-move insert, idle phase %0d", at), span);
          2: run_command(CMD_DELETE, pick_present(), '0, $sformatf("delete, idle phase %0d", at), span);
          default: run_command(CMD_INSERT, pick_present(), random_action(), $sformatf("update, idle phase %0d", at), span);
        endcase
      end

      // The probe reaches tile 0 at an offset from the CTRL write that the specification leaves open,
      // so 24 offsets are run. At one of them tile 0 has just missed an idle slot and runs its probe
      // after tiles 1 to 7 have finished theirs, and it must hold their response until its own merges.
      phase("updates of keys in stage 0 bank 0, tile 0's probe behind those of tiles 1 to 7");
      for (int offset = 0; offset < 24; offset++) begin
        do index = 8'($urandom); while (!mirror::slot_free(0, index, 0) || !mirror::slot_free(0, index, 1));
        stage0_keys[offset] = mirror::place_entry(0, index, 0);
      end
      preload_table();
      for (int offset = 0; offset < 24 && (errors == 0 || keep_going); offset++) begin
        add_focus(stage0_keys[offset]);
        start_behind_idle(stage0_keys[offset], random_action(), offset);
        finish_command($sformatf("update of a stage 0 key, last idle slot of the wave %0d cycles after CTRL", offset),
                       span);
      end

      phase("idle slots at random");
      key_mode = KEYS_RANDOM;
      key_chance = 90;
      walk_insert(1, 0, "one-move insert, random idle slots", span);
      run_command(CMD_DELETE, pick_present(), '0, "delete, random idle slots", span);
      walk_insert(3, 0, "three-move insert, random idle slots", span);

      phase("no idle slot while a command waits");
      key_mode = KEYS_FULL;
      key = mirror::fresh_key();
      add_focus(key);
      start_command(CMD_INSERT, key, random_action());
      repeat (300) @(negedge clk);
      key_mode = KEYS_IDLE16;
      idle_phase = 9;
      finish_command("insert held by a full key stream", span);
    endtask

    // Error correction
    task automatic run_ecc();
      int span;
      int n;
      int slot;
      bit [7:0] index;
      bit [255:0] mask;
      bit [103:0] key;
      bit [103:0] other;
      bit [103:0] one_key;
      bit [103:0] two_key;
      bit [103:0] path [$];
      probe_t found;
      slot_t info;
      bit built;
      key_mode = KEYS_RANDOM;
      key_chance = 85;
      present_share = 40;
      focus_share = 50;

      phase("table preload");
      mirror::fill_table('{40, 40, 20, 20, 10, 10, 5, 5});
      preload_table();

      phase("single errors are corrected silently");
      for (int i = 0; i < 4; i++) begin
        if (!find_entry(n, index, slot)) fail("no entry found");
        info = mirror::image_slot(n, index, slot);
        add_focus(info.key);
        mask = '0;
        case (i)
          0: mask[128 * slot + $urandom_range(0, 103)] = 1'b1;
          1: mask[128 * slot + 104] = 1'b1;
          2: mask[128 * slot + $urandom_range(105, 119)] = 1'b1;
          default: mask[128 * slot + $urandom_range(120, 127)] = 1'b1;
        endcase
        flip_bits(n, index, mask);
      end
      repeat (200) @(negedge clk);
      run_command(CMD_INSERT, focus[0], random_action(), "rewrite of an entry with a single error", span);

      phase("double errors give the error flag");
      for (int i = 0; i < 3; i++) begin
        if (!find_entry(n, index, slot)) fail("no entry found");
        info = mirror::image_slot(n, index, slot);
        add_focus(info.key);
        info = mirror::image_slot(n, index, 1 - slot);
        if (info.valid) add_focus(info.key);
        flip_bits(n, index, double_error(slot));
      end
      repeat (200) @(negedge clk);

      phase("delete beside an uncorrectable slot");
      index = 8'($urandom);
      key = mirror::key_at(9, index);
      other = mirror::key_at(9, index);
      image[9][index] = {mirror::make_entry(key, random_action()), mirror::make_entry(other, random_action())} ^
                        double_error(0);
      preload_table();
      add_focus(key);
      run_command(CMD_DELETE, key, '0, "delete beside an uncorrectable slot 0", span);

      phase("rewrite beside an uncorrectable slot");
      index = 8'($urandom);
      key = mirror::key_at(14, index);
      other = mirror::key_at(14, index);
      image[14][index] = {mirror::make_entry(other, random_action()), mirror::make_entry(key, random_action())} ^
                         double_error(1);
      preload_table();
      add_focus(key);
      run_command(CMD_INSERT, key, random_action(), "rewrite beside an uncorrectable slot 1", span);

      phase("insert beside an uncorrectable slot");
      do begin
        key = mirror::fresh_key();
        index = mirror::index_of(mirror::key_indices(key), 0);
      end while (image[0][index] != '0);
      other = mirror::key_at(0, index);
      image[0][index] = {mirror::make_entry(other, random_action()), 128'b0} ^ double_error(1);
      preload_table();
      add_focus(key);
      run_command(CMD_INSERT, key, random_action(), "insert into slot 0 beside an uncorrectable slot 1", span);

      phase("move beside an uncorrectable slot");
      built = 1'b0;
      for (int tries = 0; tries < 40 && !built; tries++) begin
        key = mirror::fresh_key();
        if (!mirror::build_walk(key, 1, 0, path)) continue;
        found = mirror::probe(path[0], 1'b1, 0, 0);
        if (found.free_loc[0] != 1'b0) continue;
        n = found.free_loc[13:9];
        index = found.free_loc[8:1];
        if (mirror::slot_free(n, index, 1)) begin
          image[n][index][255:128] = mirror::make_entry(mirror::key_at(n, index), random_action());
        end
        image[n][index] ^= double_error(1);
        built = 1'b1;
      end
      if (!built) fail("no table for a move beside an uncorrectable slot");
      preload_table();
      focus.delete();
      add_focus(path[0]);
      add_focus(key);
      start_command(CMD_INSERT, key, random_action());
      if (expect_moves != 1) fail($sformatf("move beside an uncorrectable slot: expected table gives %0d moves", expect_moves));
      finish_command("one-move insert into slot 0 beside an uncorrectable slot 1", span);

      phase("an uncorrectable slot is reused");
      do begin
        key = mirror::fresh_key();
        index = mirror::index_of(mirror::key_indices(key), 0);
      end while (image[0][index] != '0);
      other = mirror::key_at(0, index);
      image[0][index] = {mirror::make_entry(other, random_action()),
                         mirror::make_entry(mirror::key_at(0, index), random_action())} ^ double_error(0);
      preload_table();
      add_focus(key);
      run_command(CMD_INSERT, key, random_action(), "insert over an uncorrectable slot", span);

      phase("a stuck bit in a check bit");
      if (!find_entry(n, index, slot)) fail("no entry found");
      info = mirror::image_slot(n, index, slot);
      key = info.key;
      add_focus(key);
      mask = '0;
      mask[128 * slot + 123] = 1'b1;
      set_stuck(n, index, mask, ~image[n][index], 1'b1);
      repeat (150) @(negedge clk);
      run_command(CMD_INSERT, key, random_action(), "rewrite of an entry with a stuck check bit", span);
      run_command(CMD_DELETE, key, '0, "delete of an entry with a stuck check bit", span);
      set_stuck(n, index, '0, '0, 1'b0);
      repeat (100) @(negedge clk);

      phase("error words in stage 0 bank 0 for clears of the log");
      error_word(1, one_key);
      error_word(2, two_key);
      log_error(two_key, "delete of a missing key whose first candidate word has two uncorrectable slots");

      phase("log cleared between the two probes of an insert walk");
      clear_in_walk();

      // The count stops at 65,535. A probe adds at most two, so the stop
      // takes some 32,768 probes, over a million cycles, and is not run.
      phase("log cleared against a delete's response: seen at c + 1 or later kept, at c or before cleared");
      for (int shift = 0; shift < 2 && (errors == 0 || keep_going); shift++) begin
        log_error(one_key, "delete that fills the log before the clears");
        for (int offset = -1; offset <= 2; offset++)
          clear_near_probe((offset + 2) % 2 == 0 ? one_key : two_key, shift, offset);
      end

      // Each of two clears accepted as close as the slave allows acts on its own
      phase("two clears of the log back to back, the response seen between them");
      log_error(one_key, "delete that fills the log before the clears");
      clear_near_probe(two_key, 0, -1, 1'b1);
      key_mode = KEYS_RANDOM;
    endtask

    // Clear the log between the two probes of a one-move insert whose
    // second probe returns an uncorrectable free slot
    task automatic clear_in_walk();
      int span;
      int first_seen;
      int second_seen;
      int clear_at;
      bit done;
      bit built;
      bit [1:0] resp;
      bit [103:0] key;
      bit [103:0] path [$];
      bit [13:0] loc;
      probe_t found;

      // Build the walk, with the displaced entry's free slot made uncorrectable
      built = 1'b0;
      for (int tries = 0; tries < 40 && !built; tries++) begin
        key = mirror::fresh_key();
        if (!mirror::build_walk(key, 1, 0, path)) continue;
        found = mirror::probe(path[0], 1'b1, 0, 0);
        loc = found.free_loc;
        if (image[loc[13:9]][loc[8:1]][128 * loc[0] +: 128] != '0) continue;
        image[loc[13:9]][loc[8:1]] ^= double_error(loc[0]);
        built = 1'b1;
      end
      if (!built) begin
        fail("no table for a clear of the log during an insert walk");
        return;
      end
      preload_table();
      focus.delete();
      add_focus(path[0]);
      add_focus(key);

      // A walk's first probe returns its victim's word, which holds no
      // uncorrectable slot, since such a slot would be free. So the model
      // may take the clear before it predicts the insert.
      mirror::log_clear();
      start_command(CMD_INSERT, key, random_action());
      if (expect_moves != 1 || !log_valid)
        fail($sformatf("walk with a clear: the expected table gives %0d moves and log valid %0d", expect_moves, log_valid));

      // Wait for the first probe in every tile
      sync_plan();
      do begin
        @(negedge clk);
        done = 1'b1;
        for (int k = 0; k < 8; k++) if (probes_done[k] < 1) done = 1'b0;
      end while (!done);
      first_seen = response_edge(probe_edge);

      // Clear at the first aclk edge after the engine has seen the first response
      while (cycle <= first_seen) to_aclk_edge();
      axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp, 1'b1);
      clear_at = write_accept_cycle;
      if (resp != 2'b00) fail($sformatf("clear of the log during an insert walk answered %0d, expected OKAY", resp));
      finish_command("one-move insert with the log cleared between its probes", span);

      // Check that the clear fell between the two responses
      second_seen = response_edge(probe_edge);
      note($sformatf("walk: first response seen at edge %0d, clear taken at edge %0d, second response seen at edge %0d",
                     first_seen, clear_at, second_seen));
      if (clear_at <= first_seen || clear_at + 1 >= second_seen)
        fail($sformatf("walk: the clear at edge %0d does not fall between the responses seen at edges %0d and %0d",
                       clear_at, first_seen, second_seen));
      expect_log("ERR_LOG after a walk whose second probe logged into the cleared log");
    endtask

    // Delete a missing key whose probe returns an error word, with every key
    // slot busy but one, so that each tile runs the probe in that slot and
    // the engine sees the response at the edge that response_edge derives
    // from the specification. The clear is placed from that edge rather
    // than found by trial: offset 0 is the last aclk edge c at which the
    // clear keeps the response (seen at c + 1 or c + 2, as shift gives),
    // offset 1 the first at which it drops it (seen at c or c - 1), and
    // offsets -1 and 2 lie one aclk cycle further out. The bench then checks
    // that the tiles read their banks at the planned edges, and judges the
    // log by the edge that took the clear.
    task automatic clear_near_probe(bit [103:0] key, int shift, int offset, bit twice = 1'b0);
      int span;
      int first_at;
      int edge_at;
      int idle_at;
      int planned [8];
      int seen;
      int clear_at;
      int latency;
      bit keeps;
      bit [1:0] resp;
      bit [1:0] second_resp;
      string what;
      string outcome;
      if (!log_known) adopt_log();
      write_key(key, '0);

      // Plan the one idle slot from two latencies ahead
      to_aclk_edge();
      edge_at = cycle + 2 * LATENCY;
      idle_at = edge_at + 32 + shift;
      idle_planned.delete();
      idle_planned[idle_at] = 1'b1;
      planned_to = idle_at + 1;
      key_mode = KEYS_PLANNED;

      // Place the clear against the edge at which the engine sees the response
      for (int k = 0; k < 8; k++) planned[k] = idle_at + 3 + 6 * k;
      seen = response_edge(planned);
      clear_at = seen - 1 - (seen - 1 - edge_at) % 2 + 2 * offset;

      // Predict the delete on an empty log; the clear decides later whether it stays
      mirror::log_clear();
      expect_result = mirror::delete_key(key);
      expect_moves = -1;
      volatile_key = key;
      volatile_action = '0;
      drain_active = 1'b1;
      command_code = CMD_DELETE;

      // Start the delete
      while (cycle < edge_at) to_aclk_edge();
      axi_write(REG_CTRL, CMD_DELETE, 4'hF, resp, 1'b1);
      if (resp != 2'b00) fail($sformatf("start of a delete answered %0d, expected OKAY", resp));
      command_start = write_accept_cycle;
      command_pending = 1'b1;
      latency = write_accept_cycle - write_offer_cycle;

      // Offer the clear so that the slave takes it at the planned edge
      while (cycle < clear_at - latency) to_aclk_edge();
      axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp, 1'b1);
      first_at = write_accept_cycle;

      // Clear again as soon as the slave takes another write
      second_resp = 2'b00;
      if (twice) begin
        axi_write(REG_ERR_LOG, 32'h1, 4'h1, second_resp);
        note($sformatf("two clears of the log taken at edges %0d and %0d, the response seen at edge %0d", first_at,
                       write_accept_cycle, seen));
        if (write_accept_cycle - first_at < 6)
          fail($sformatf("two writes taken at edges %0d and %0d, less than three aclk edges apart", first_at,
                         write_accept_cycle));
        if (seen < first_at + 1 || seen > write_accept_cycle)
          fail($sformatf("the response seen at edge %0d does not fall between the clears at edges %0d and %0d", seen,
                         first_at, write_accept_cycle));
      end
      keeps = seen >= write_accept_cycle + 1;
      outcome = "kept";
      if (!keeps) begin
        mirror::log_clear();
        outcome = "cleared";
      end
      what = $sformatf("clear at edge c = %0d, response seen at c %s %0d, %s", write_accept_cycle,
                       seen >= write_accept_cycle ? "+" : "-",
                       seen >= write_accept_cycle ? seen - write_accept_cycle : write_accept_cycle - seen, outcome);
      if (resp != 2'b00 || second_resp != 2'b00)
        fail($sformatf("%s: the clear answered %0d and %0d, expected OKAY", what, resp, second_resp));
      if (first_at != clear_at) fail($sformatf("%s: the clear at edge %0d was planned for edge %0d", what, first_at, clear_at));
      finish_command(what, span);
      expect_log(what);

      // Check that every tile ran the probe in the planned slot
      for (int k = 0; k < 8; k++)
        if (probe_edge[k] != planned[k]) begin
          fail($sformatf("%s: the probe reads tile %0d's banks at edge %0d, planned for edge %0d", what, k,
                         probe_edge[k], planned[k]));
          break;
        end
    endtask

    // Look up the queued keys one a cycle and count the hits
    task automatic lookup_queue(int expect_hits, string what);
      int hits_before;
      hits_before = hits_seen;
      key_mode = KEYS_QUEUE;
      while (key_queue.size() > 0) @(negedge clk);
      key_mode = KEYS_NONE;
      repeat (LATENCY + 4) @(negedge clk);
      if (hits_seen - hits_before != expect_hits)
        fail($sformatf("%s: %0d hits, expected %0d", what, hits_seen - hits_before, expect_hits));
      note($sformatf("%s: %0d hits", what, hits_seen - hits_before));
    endtask

    // Single errors at every bit of every slot, then double errors
    task automatic run_ecc_sweep();
      int swept;
      int first;
      int second;
      int neighbours;
      bit [7:0] index;
      bit [127:0] pair;
      slot_t info;
      key_mode = KEYS_NONE;

      // Every bank word a holds a flip at bit (a + 37 * n + 64 * s) mod 128
      // of slot s, so each of the 128 positions of each slot appears twice.
      phase("full table with one flipped bit in every slot");
      mirror::fill_table('{100, 100, 100, 100, 100, 100, 100, 100});
      for (int n = 0; n < 32; n++)
        for (int a = 0; a < 256; a++)
          for (int s = 0; s < 2; s++) image[n][a][128 * s + (a + 37 * n + 64 * s) % 128] ^= 1'b1;
      preload_table();

      phase("lookup of every entry, one a cycle");
      for (int n = 0; n < 32; n++)
        for (int a = 0; a < 256; a++)
          for (int s = 0; s < 2; s++) begin
            info = mirror::image_slot(n, 8'(a), s);
            if (!info.valid || info.unc) fail($sformatf("stage %0d bank %0d index 0x%02x slot %0d not correctable in the expected table", n / 4, n % 4, a, s));
            key_queue.push_back(info.key);
          end
      swept = key_queue.size();
      lookup_queue(swept, "single-error sweep");

      // Four words of each bank and slot take a double error. Their partner
      // words a + 128 and a - 128 keep single errors, so the sweep above
      // still covered every position.
      phase("double errors at a spread of bit pairs in every slot");
      neighbours = 0;
      for (int n = 0; n < 32; n++)
        for (int s = 0; s < 2; s++)
          for (int k = 0; k < 4; k++) begin
            index = k < 2 ? 8'(n + 32 * s + 64 * k) : 8'(128 + (n + 32 * s + 64 * (k - 2) + 16) % 128);
            first = (7 * index + 3 * k + n) % 128;
            second = (first + 1 + (13 * index + n) % 127) % 128;
            pair = '0;
            pair[first] = 1'b1;
            pair[second] = 1'b1;
            info = mirror::image_slot(n, index, s);
            key_queue.push_back(info.key);
            image[n][index][128 * s +: 128] = mirror::encode_slot(info.data) ^ pair;
            info = mirror::image_slot(n, index, 1 - s);
            if (info.valid) begin
              key_queue.push_back(info.key);
              neighbours++;
            end
          end
      preload_table();
      lookup_queue(neighbours, "double errors");
    endtask

    // Inserts whose first free candidate slot is at each position in each
    // stage, with every earlier candidate occupied
    task automatic run_first_free();
      int span;
      bit [103:0] keys [64];
      bit [13:0] targets [64];
      bit reserved [bit [13:0]];
      bit [255:0] all;
      bit [103:0] key;
      bit usable;
      probe_t found;
      slot_t info;
      key_mode = KEYS_BURST;
      present_share = 30;
      focus_share = 50;

      // Pick keys whose earlier candidates hold no other key's target, then
      // occupy those candidates
      phase("table with the first free slot at each candidate position");
      for (int c = 0; c < 64; c++) begin
        usable = 1'b0;
        for (int tries = 0; tries < 200 && !usable; tries++) begin
          key = mirror::fresh_key();
          all = mirror::key_indices(key);
          usable = mirror::slot_free(c / 2, mirror::index_of(all, c / 2), c % 2);
          for (int p = 0; p <= c; p++)
            if (reserved.exists(mirror::location(p / 2, mirror::index_of(all, p / 2), p % 2))) usable = 1'b0;
        end
        if (!usable) fail($sformatf("no key found for candidate position %0d", c));
        for (int p = 0; p < c; p++)
          if (mirror::slot_free(p / 2, mirror::index_of(all, p / 2), p % 2))
            void'(mirror::place_entry(p / 2, mirror::index_of(all, p / 2), p % 2));
        keys[c] = key;
        targets[c] = mirror::location(c / 2, mirror::index_of(all, c / 2), c % 2);
        reserved[targets[c]] = 1'b1;
      end
      preload_table();

      phase("inserts into the first free slot, keys in long bursts");
      for (int c = 0; c < 64 && (errors == 0 || keep_going); c++) begin
        found = mirror::probe(keys[c], 1'b0, 0, 0);
        if (!found.free || found.free_loc != targets[c])
          fail($sformatf("candidate %0d: the expected table has its first free slot at %s, not %s", c,
                         mirror::location_text(found.free_loc), mirror::location_text(targets[c])));
        if (c > 0) begin
          all = mirror::key_indices(keys[c]);
          info = mirror::image_slot((c - 1) / 2, mirror::index_of(all, (c - 1) / 2), (c - 1) % 2);
          add_focus(info.key);
        end
        add_focus(keys[c]);
        run_command(CMD_INSERT, keys[c], random_action(), $sformatf("insert into candidate %0d", c), span);
        if (last_insert.target != targets[c])
          fail($sformatf("candidate %0d: inserted at %s", c, mirror::location_text(last_insert.target)));
      end

      phase("deletes of some of those keys");
      for (int c = 3; c < 64; c += 10) run_command(CMD_DELETE, keys[c], '0, $sformatf("delete of candidate %0d", c), span);

      // Walks whose free slots sit in the middle stages, so that probes and
      // writes wait in tiles 3 to 5 for gaps in the key stream
      phase("moves into the middle stages, keys in long bursts");
      walk_insert(1, 16, "one-move insert, free slot from stage 4", span);
      walk_insert(2, 12, "two-move insert, free slot from stage 3", span);
      walk_insert(3, 18, "three-move insert, free slot from stage 4", span);
      walk_insert(2, 20, "two-move insert, free slot from stage 5", span);
      run_command(CMD_DELETE, pick_present(), '0, "delete, keys in long bursts", span);
      run_command(CMD_INSERT, pick_present(), random_action(), "update, keys in long bursts", span);
    endtask

    // Responses that reach tile 0 before its own probe has run
    task automatic run_chain_wait();
      int span;
      int delay;
      int first;
      int early;
      int edge_at;
      bit [14:0] action;
      bit [7:0] index;
      bit [103:0] stored [3];
      bit [103:0] key;
      key_mode = KEYS_IDLE16;
      idle_phase = 4;
      present_share = 30;
      focus_share = 50;
      early = 0;

      phase("keys in stage 0 bank 0 slot 0");
      foreach (stored[i]) begin
        do index = 8'($urandom); while (!mirror::slot_free(0, index, 0) || !mirror::slot_free(0, index, 1));
        stored[i] = mirror::place_entry(0, index, 0);
        add_focus(stored[i]);
      end
      preload_table();

      // The delay from the CTRL write to the probe is not specified. With
      // every slot idle each tile runs the probe as soon as it holds it, so
      // the delay is measured there once and the idle slots are planned
      // from it.
      phase("delay from the CTRL write to the probe, every slot idle");
      if (!log_known) adopt_log();
      action = random_action();
      key_mode = KEYS_NONE;
      write_key(stored[0], action);
      to_aclk_edge();
      edge_at = cycle + 2 * LATENCY;
      start_at_edge(stored[0], action, edge_at);
      finish_command("update to measure the probe delay", span);
      delay = probe_edge[0] == NEVER ? -1 : probe_edge[0] - edge_at;
      note($sformatf("probe reads tile 0's banks %0d cycles after the edge planned for the CTRL write", delay));
      if (delay < 1 || delay > 40) begin
        fail($sformatf("probe delay of %0d cycles measured at tile 0's banks", delay));
        return;
      end
      for (int k = 1; k < 8; k++)
        if (probe_edge[k] != probe_edge[0] + k)
          fail($sformatf("with every slot idle the probe reads tile %0d's banks at edge %0d, expected %0d", k,
                         probe_edge[k], probe_edge[0] + k));

      phase("updates of stage 0 keys, the response from tile 1 before tile 0's probe");
      for (int i = 1; i < 3 && (errors == 0 || keep_going); i++) begin
        start_ahead_of_tile_0(stored[i], random_action(), delay, first);
        finish_command("update of a stage 0 key behind tile 1's response", span);
        check_behind_tile_1(first, "update behind tile 1's response", early);
      end

      phase("inserts into stage 0, the response from tile 1 before tile 0's probe");
      for (int i = 0; i < 2 && (errors == 0 || keep_going); i++) begin
        do key = mirror::fresh_key(); while (!mirror::slot_free(0, mirror::index_of(mirror::key_indices(key), 0), 0));
        add_focus(key);
        start_ahead_of_tile_0(key, random_action(), delay, first);
        if (expect_result != RES_INSERTED || expect_moves != 0 || last_insert.target[13:9] != 0)
          fail($sformatf("the expected table gives result %0d at %s", expect_result, mirror::location_text(last_insert.target)));
        finish_command("insert into stage 0 behind tile 1's response", span);
        check_behind_tile_1(first, "insert behind tile 1's response", early);
      end
      note($sformatf("%0d of 4 probe responses reached tile 0 before its own probe took an idle slot", early));
      if (early != 4) fail($sformatf("only %0d of 4 probe responses reached tile 0 before its own probe", early));
    endtask

    // Check where the planned probe ran and that its stage 0 slot was
    // written. Tile 1's response is in its response register four edges
    // after its bank edge at the latest (read, correction and output
    // registers), and tile 0 takes its idle slot two edges before its own
    // bank edge.
    task automatic check_behind_tile_1(int first, string what, inout int early);
      slot_t info;
      for (int k = 1; k < 8; k++)
        if (probe_edge[k] != first + 2 + k)
          fail($sformatf("%s: the probe reads tile %0d's banks at edge %0d, expected %0d in its planned idle slot", what,
                         k, probe_edge[k], first + 2 + k));
      if (probe_edge[0] != planned_to + 3)
        fail($sformatf("%s: the probe reads tile 0's banks at edge %0d, expected %0d in its first idle slot", what,
                       probe_edge[0], planned_to + 3));
      note($sformatf("%s: probe at tile 1's banks at edge %0d, at tile 0's at edge %0d", what, probe_edge[1],
                     probe_edge[0]));
      if (probe_edge[0] != NEVER && probe_edge[1] != NEVER && probe_edge[1] + 4 < probe_edge[0] - 2) early++;
      else fail($sformatf("%s: tile 1's response did not reach tile 0 before its own probe", what));
      info = bank_slot(last_insert.target);
      if (last_insert.target[13:9] != 0 || !info.valid || info.key != volatile_key || info.action != volatile_action)
        fail($sformatf("%s: %s holds %026x action %04x, expected the key %026x with action %04x", what,
                       mirror::location_text(last_insert.target), info.key, info.action, volatile_key, volatile_action));
    endtask

    // Inserts of fresh keys until the first one ends full
    task automatic run_fill();
      int span;
      int inserts;
      int entries;
      key_mode = KEYS_NONE;
      quiet = 1'b1;

      phase("inserts of fresh keys until one ends full");
      inserts = 0;
      do begin
        run_command(CMD_INSERT, mirror::fresh_key(), random_action(), "fill insert", span);
        inserts++;
        if (inserts % 1000 == 0)
          note($sformatf("%0d inserts, %0d entries, %0d moves", inserts, mirror::image_entries(), moves_done));
      end while (expect_result != RES_FULL && (errors == 0 || keep_going));
      quiet = 1'b0;

      entries = mirror::image_entries();
      note($sformatf("first full insert after %0d inserts: %0d entries of 16384 slots (%0.2f%%)", inserts, entries,
                     100.0 * real'(entries) / 16384.0));
      $display("FIGURE fill_inserts %0d", inserts);
      $display("FIGURE fill_entries %0d", entries);
      $display("FIGURE fill_percent %0.2f", 100.0 * real'(entries) / 16384.0);
      if (entries != inserts - 1) fail($sformatf("%0d entries after %0d inserts, one full", entries, inserts));
    endtask

    // Core resets
    task automatic run_core_reset();
      int span;
      int response_stages [10] = '{7, 7, 7, 7, 7, 7, 5, 5, 3, 1};
      int response_offsets [10] = '{11, 12, 14, 16, 19, 20, 13, 16, 20, 22};
      bit [31:0] data;
      bit [31:0] status;
      bit [1:0] held_resp;
      bit [1:0] resp;
      bit [103:0] key;
      key_mode = KEYS_IDLE16;
      idle_phase = 2;
      present_share = 70;
      focus_share = 0;

      phase("table preload");
      mirror::fill_table('{60, 60, 60, 60, 60, 60, 60, 60});
      preload_table();

      phase("error word logged before a core reset");
      error_word(1, key);
      log_error(key, "delete that logs an error word before a core reset");

      phase("core reset in mid-command, with a write response held");
      build_insert(8, 28, "insert to be aborted", key);
      start_command(CMD_INSERT, key, random_action());
      repeat (300) @(negedge clk);
      write_and_hold(REG_KEY0, 32'h1234_5678);
      reset_begin(1'b1);
      fork
        axi_read(REG_STATUS, status, resp, 1'b1);
      join_none
      reset_release(8);
      wait fork;
      take_response(held_resp);
      if (held_resp != 2'b10) fail($sformatf("write response held through a core reset %0d, expected SLVERR", held_resp));
      if (read_accept_cycle < reset_end) fail("a read was accepted during the core reset");
      if (resp != 2'b00 || !status[0] || status[1])
        fail($sformatf("first STATUS after the core reset %08x (%0d), expected busy and not ready", status, resp));
      expect_write_error(REG_CTRL, CMD_INSERT, "start during the clear");
      expect_write_error(REG_KEY0, 32'hFFFF_FFFF, "key write during the clear");

      // Clear ERR_LOG during the clear of the banks; the reset has emptied it
      expect_read(REG_ERR_LOG, 32'h0, "ERR_LOG during the clear after a core reset");
      clear_log("ERR_LOG cleared during the clear after a core reset");
      reg_read(REG_STATUS, status);
      if (status[1]) fail($sformatf("STATUS %08x after the clear of ERR_LOG, expected the clear of the banks still running", status));
      wait_ready("clear after a core reset in mid-command");
      expect_log("ERR_LOG once the clear after a core reset has ended");
      reg_read(REG_STATUS, status);
      if (status_result(status) != RES_ABORTED || status[0])
        fail($sformatf("STATUS %08x after a core reset in mid-command, expected result aborted and not busy", status));
      check_table("clear after a core reset");

      phase("one-move insert after the reset: victim pointer back at 0");
      walk_insert(1, 0, "one-move insert after a core reset", span);

      phase("one-cycle core reset on an aclk edge, in mid-command");
      key_mode = KEYS_FULL;
      start_command(CMD_INSERT, mirror::fresh_key(), random_action());
      repeat (60) @(negedge clk);
      reset_begin(1'b1);
      fork
        axi_read(REG_STATUS, status, resp, 1'b1);
      join_none
      reset_release(1);
      wait fork;
      if (read_accept_cycle < reset_end) fail("a read was accepted at the edge of a one-cycle core reset");
      if (!status[0] || status[1]) fail($sformatf("STATUS %08x after a one-cycle core reset, expected busy and not ready", status));
      key_mode = KEYS_IDLE16;
      wait_ready("clear after a one-cycle core reset on an aclk edge");
      expect_status(0, RES_ABORTED, "STATUS after a one-cycle core reset in mid-command");

      phase("one-cycle core reset between aclk edges, in mid-command");
      key_mode = KEYS_FULL;
      start_command(CMD_INSERT, mirror::fresh_key(), random_action());
      repeat (60) @(negedge clk);
      core_reset(1, 1'b0);
      axi_read(REG_STATUS, status, resp, aclk == 1'b0);
      if (!status[0] || status[1]) fail($sformatf("STATUS %08x after a one-cycle core reset, expected busy and not ready", status));
      key_mode = KEYS_IDLE16;
      wait_ready("clear after a one-cycle core reset between aclk edges");
      expect_status(0, RES_ABORTED, "STATUS after a one-cycle core reset in mid-command");

      phase("one-cycle core reset between aclk edges, engine idle");
      key = mirror::fresh_key();
      run_command(CMD_INSERT, key, random_action(), "insert before a reset", span);
      core_reset(1, 1'b0);
      axi_read(REG_STATUS, status, resp, aclk == 1'b0);
      if (!status[0] || status[1]) fail($sformatf("STATUS %08x after a one-cycle core reset, expected busy and not ready", status));
      wait_ready("clear after a one-cycle core reset with the engine idle");
      expect_status(0, RES_INSERTED, "STATUS after a reset with no command");
      run_command(CMD_DELETE, key, '0, "delete of a key inserted before a reset", span);

      phase("clear of ERR_LOG offered during a core reset of 4 cycles, taken in the first cycle after it");
      clear_after_reset(4);

      phase("one-cycle core reset at edge c - 1 of a clear of ERR_LOG, its response held");
      clear_meets_reset(-1);

      phase("two-cycle core reset sampled first at edge c, where a clear of ERR_LOG waits, its response held");
      clear_meets_reset(0);

      phase("one-cycle core reset from edge c + 1 of a clear of ERR_LOG, its response held");
      clear_meets_reset(1);

      phase("two-cycle core reset from edge c + 2 of a clear of ERR_LOG, its response held");
      clear_meets_reset(2);

      phase("three-cycle core reset between aclk edges, keys at full rate in a loaded table");
      mirror::fill_table('{50, 50, 50, 50, 50, 50, 50, 50});
      preload_table();
      key_mode = KEYS_FULL;
      repeat (LATENCY) @(negedge clk);
      core_reset(3, 1'b0);
      wait_ready("clear after a three-cycle core reset between aclk edges");
      expect_status(0, RES_NOT_FOUND, "STATUS after a three-cycle core reset with no command");

      phase("core reset of 60 cycles on an aclk edge, keys at full rate in a loaded table");
      mirror::fill_table('{50, 50, 50, 50, 50, 50, 50, 50});
      preload_table();
      repeat (LATENCY) @(negedge clk);
      core_reset(60, 1'b1);
      wait_ready("clear after a core reset of 60 cycles on an aclk edge");
      expect_status(0, RES_NOT_FOUND, "STATUS after a core reset of 60 cycles with no command");
      key_mode = KEYS_IDLE16;

      phase("transfers offered to the aclk edge that first samples a three-cycle core reset");
      run_command(CMD_DELETE, mirror::fresh_key(), '0, "delete before the transfers", span);
      reg_write(REG_KEY0, 32'h5EED_0001);
      transfer_meets_core_reset(1'b0, REG_KEY0, 32'h5EED_0002, "KEY0 write at a core reset");
      transfer_meets_core_reset(1'b0, REG_CTRL, CMD_INSERT, "start at a core reset");
      transfer_meets_core_reset(1'b1, REG_STATUS, 32'h0, "STATUS read at a core reset");

      phase("one-cycle core reset between aclk edges, writes offered to the aclk edge after it");
      reg_write(REG_ACTION, 32'h0000_1357);
      write_meets_short_reset(REG_CTRL, CMD_INSERT, "start at aclk edge 1 of a one-cycle core reset");
      write_meets_short_reset(REG_CTRL, CMD_DELETE, "delete start at aclk edge 1 of a one-cycle core reset");
      write_meets_short_reset(REG_KEY0, 32'hBAD0_0001, "KEY0 write at aclk edge 1 of a one-cycle core reset");
      write_meets_short_reset(REG_ACTION, 32'h0000_0246, "ACTION write at aclk edge 1 of a one-cycle core reset");

      phase("one-edge core resets against the response of a delete");
      key_mode = KEYS_IDLE16;
      foreach (response_offsets[i])
        reset_meets_response(response_stages[i], response_offsets[i], i % 3 != 2);
      key_mode = KEYS_IDLE16;

      phase("moves of an insert with a core reset around its end");
      moves_meet_reset();

      phase("moves of the last insert kept through a core reset and deletes, cleared by an AXI reset");
      moves_kept();
    endtask

    // Log an error word, then offer a clear of ERR_LOG while rst_n is low.
    // The slave takes the first transfer after a reset at the aclk edge
    // after the first one that samples both resets high. The log, which the
    // reset emptied, stays empty.
    task automatic clear_after_reset(int length);
      bit [1:0] resp;
      bit [103:0] key;
      error_word(1, key);
      log_error(key, "delete that logs an error word before a core reset");

      // Offer the clear from the reset's first cycle on
      reset_begin(1'b1);
      fork
        axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp, 1'b1);
      join_none
      reset_release(length);
      wait fork;
      if (resp != 2'b00) fail($sformatf("clear of ERR_LOG after a core reset answered %0d, expected OKAY", resp));
      if (write_accept_cycle != reset_end + 2)
        fail($sformatf("clear of ERR_LOG taken at edge %0d, expected %0d, the aclk edge after the first that samples rst_n high",
                       write_accept_cycle, reset_end + 2));
      note($sformatf("clear of ERR_LOG taken at edge %0d, the core reset ending at edge %0d", write_accept_cycle,
                     reset_end));

      // Check the log empty during and after the clear of the banks
      mirror::log_clear();
      log_known = 1'b1;
      expect_log("ERR_LOG after a clear in the first cycle after a core reset");
      wait_ready("clear after a core reset with a clear of ERR_LOG");
      expect_log("ERR_LOG after the clear of the banks");
    endtask

    // Log an error word, offer a clear of ERR_LOG with its response held, and
    // reset the core from edge c + offset, c being the edge that takes the
    // clear without a reset. A reset at c - 1, between aclk edges, is
    // sampled by no aclk edge. One sampled first at c holds the readies low
    // there, and the slave takes the clear at the aclk edge after the first
    // one that samples rst_n high again. The response waits until it is
    // taken, and the log is empty after the reset either way.
    task automatic clear_meets_reset(int offset);
      int latency;
      int clear_at;
      int planned;
      int reset_from;
      int taken_at;
      bit [1:0] resp;
      bit [103:0] key;
      error_word(1, key);
      log_error(key, "delete that logs an error word before a core reset");
      latency = write_accept_cycle - write_offer_cycle;

      // Offer the clear, and reset the core from the planned edge
      offer_clear();
      clear_at = write_offer_cycle + latency;
      planned = clear_at + offset;
      while (cycle < planned - 1) @(negedge clk);
      reset_begin((planned - clear_at) % 2 == 0);
      reset_from = cycle;
      if (reset_from != planned) fail($sformatf("core reset from edge %0d, planned for edge %0d", reset_from, planned));
      reset_release((planned - clear_at) % 2 == 0 ? 2 : 1);
      taken_at = clear_at;
      if (reset_from <= clear_at && clear_at < reset_end) taken_at = reset_end + (reset_end - clear_at) % 2 + 2;

      // Take the held response, then check the edges and the log
      wait fork;
      take_response(resp);
      if (resp != 2'b00) fail($sformatf("clear of ERR_LOG met by a core reset answered %0d, expected OKAY", resp));
      if (write_accept_cycle != taken_at)
        fail($sformatf("clear of ERR_LOG taken at edge %0d, expected %0d with the core reset from edge %0d to edge %0d",
                       write_accept_cycle, taken_at, reset_from, reset_end));
      note($sformatf("clear of ERR_LOG taken at edge %0d, core reset from edge %0d to edge %0d", write_accept_cycle,
                     reset_from, reset_end));
      mirror::log_clear();
      log_known = 1'b1;
      expect_log("ERR_LOG after a core reset that met a clear");
      wait_ready("clear after a core reset that met a clear of ERR_LOG");
      expect_log("ERR_LOG after the clear of the banks");
    endtask

    // Fill every candidate slot of one group of keys in the stages below the
    // one given, insert one more key of the group, which lands in that stage,
    // and delete it with a one-edge core reset at an offset from the edge
    // that takes the start. The reset moves east along the tiles while the
    // probe's response moves west, and none of that response may be left
    // for the command after the clear.
    task automatic reset_meets_response(int stage, int offset, bit insert_next);
      int span;
      int edge_at;
      int reset_from;
      bit free;
      bit [14:0] action;
      bit [103:0] model;
      bit [103:0] key;
      bit [103:0] other;
      bit [103:0] group [$];
      bit [255:0] all;
      string what;
      what = $sformatf("delete of a key in stage %0d, one-edge core reset %0d edges after the start", stage, offset);

      // Pick a group of keys whose candidate words are all empty
      do begin
        model = mirror::random_key();
        all = mirror::key_indices(model);
        free = 1'b1;
        for (int n = 0; n < 32; n++) if (image[n][mirror::index_of(all, n)] != '0) free = 1'b0;
      end while (!free);
      mirror::basis_build('1);
      group.delete();
      while (group.size() < 8 * stage + 1) begin
        key = mirror::random_key();
        if (mirror::basis_solve(key, all) && !used_key.exists(key)) begin
          used_key[key] = 1'b1;
          group.push_back(key);
        end
      end

      // Fill the stages below, then insert the last key of the group
      for (int c = 0; c < 8 * stage; c++)
        image[c / 2][mirror::index_of(all, c / 2)][128 * (c % 2) +: 128] = mirror::make_entry(group[c], random_action());
      preload_table();
      key = group[8 * stage];
      run_command(CMD_INSERT, key, random_action(), $sformatf("insert into stage %0d behind %0d keys of its group", stage,
                                                              8 * stage), span);
      if (last_insert.target[13:11] != stage)
        fail($sformatf("%s: the key went to %s", what, mirror::location_text(last_insert.target)));

      // Start the delete with every key slot idle but one, whose result is due at the reset's edge 0
      if (!log_known) adopt_log();
      write_key(key, '0);
      to_aclk_edge();
      edge_at = cycle + 2 * LATENCY;
      reset_from = edge_at + 2 + offset;
      plan_sparse(edge_at - LATENCY, reset_from + 2, reset_from + 1 - LATENCY);
      start_at_edge(key, '0, edge_at, CMD_DELETE);
      if (write_accept_cycle != edge_at + 2)
        fail($sformatf("%s: start taken at edge %0d, planned for %0d", what, write_accept_cycle, edge_at + 2));
      reset_at(write_accept_cycle + offset, 1);
      wait_ready(what);
      expect_status(0, RES_ABORTED, what);

      // Run the next command on the cleared table
      if (insert_next) begin
        other = mirror::fresh_key();
        action = random_action();
        run_command(CMD_INSERT, other, action, "insert of a key of another group after the clear", span);
        expect_lookups(other, action, "lookup of the key inserted after the clear");
      end else begin
        run_command(CMD_DELETE, mirror::fresh_key(), '0, "delete of a missing key after the clear", span);
      end
      expect_absent(key, "lookup of the key whose delete the reset aborted");
    endtask

    // Offer a transfer to the aclk edge that first samples a three-edge core
    // reset. The slave takes it at the aclk edge after the first one that
    // samples rst_n high again, during the clear that refuses starts and key
    // writes, so nothing changes.
    task automatic transfer_meets_core_reset(bit read, bit [11:0] addr, bit [31:0] data, string what);
      int taken_at;
      int expected_at;
      bit [31:0] status_before;
      bit [31:0] key_before;
      bit [31:0] value;
      bit [1:0] resp;
      reg_read(REG_STATUS, status_before);
      reg_read(REG_KEY0, key_before);

      // Offer the transfer, and reset the core from the next aclk edge
      to_aclk_edge();
      fork
        if (read) axi_read(addr, value, resp, 1'b1);
        else axi_write(addr, data, 4'hF, resp, 1'b1);
      join_none
      reset_begin(1'b1);
      expected_at = cycle + 6;
      reset_release(3);
      wait fork;

      // Check the edge and the answer
      taken_at = read ? read_accept_cycle : write_accept_cycle;
      note($sformatf("%s: taken at edge %0d, the core reset from edge %0d to edge %0d", what, taken_at, reset_end - 3,
                     reset_end));
      if (taken_at != expected_at)
        fail($sformatf("%s: taken at edge %0d, expected %0d, the aclk edge after the first one that samples rst_n high",
                       what, taken_at, expected_at));
      if (read && (resp != 2'b00 || value[1:0] != 2'b01))
        fail($sformatf("%s: answered %0d with %08x, expected OKAY with busy and engine not ready", what, resp, value));
      if (!read && resp != 2'b10) fail($sformatf("%s: answered %0d, expected SLVERR during the clear", what, resp));

      // Check that nothing changed
      wait_ready(what);
      expect_status(0, status_result(status_before), {what, ": STATUS after the clear"}, int'(status_before[11:8]));
      expect_read(REG_KEY0, key_before, {what, ": KEY0 after the clear"});
    endtask

    // Offer a write to aclk edge 1 of a one-edge core reset whose edge 0 lies
    // between aclk edges. engine_ready is low from edge 0, so the slave
    // refuses the write with SLVERR at whichever edge it takes it.
    task automatic write_meets_short_reset(bit [11:0] addr, bit [31:0] data, string what);
      int reset_from;
      bit [31:0] status_before;
      bit [31:0] key_before;
      bit [31:0] action_before;
      bit [1:0] resp;
      reg_read(REG_STATUS, status_before);
      reg_read(REG_KEY0, key_before);
      reg_read(REG_ACTION, action_before);

      // Offer the write to the aclk edge before edge 0
      to_aclk_edge();
      fork
        axi_write(addr, data, 4'hF, resp, 1'b1);
      join_none
      reset_begin(1'b0);
      reset_from = cycle;
      reset_release(1);
      wait fork;
      note($sformatf("%s: taken at edge %0d of the core reset, answered %0d", what, write_accept_cycle - reset_from,
                     resp));
      if (resp != 2'b10) fail($sformatf("%s: answered %0d, expected SLVERR with engine_ready low", what, resp));

      // Check that nothing changed
      wait_ready(what);
      expect_status(0, status_result(status_before), {what, ": STATUS after the clear"}, int'(status_before[11:8]));
      expect_read(REG_KEY0, key_before, {what, ": KEY0 after the clear"});
      expect_read(REG_ACTION, action_before, {what, ": ACTION after the clear"});
    endtask

    // Run one insert of four moves again and again from the same start: once
    // to its end, then with a two-edge core reset whose edge 0 sweeps the
    // edges around that end. STATUS shows the insert with its four moves, or
    // the insert aborted with the moves and CYCLES of the insert before it.
    // Each pass starts from an empty table and victim pointer 0, inserts one
    // key, loads the same table and starts at the same phase of the idle
    // slots, so that the insert runs alike in every pass.
    task automatic moves_meet_reset();
      int span;
      int edge_at;
      int length;
      int shift;
      int finished;
      int aborted;
      bit [31:0] status;
      bit [31:0] data;
      bit [31:0] first_cycles;
      bit [14:0] first_action;
      bit [14:0] action;
      bit [103:0] first;
      bit [103:0] key;
      string what;
      first = mirror::fresh_key();
      first_action = random_action();
      action = random_action();
      length = 0;
      finished = 0;
      aborted = 0;
      key_mode = KEYS_IDLE16;
      repeat (LATENCY) @(negedge clk);
      for (int pass = 0; pass <= 11 && (errors == 0 || keep_going); pass++) begin
        if (pass < 2) begin
          core_reset(3, 1'b1);
          wait_ready("clear before an insert of four moves");
        end
        key_mode = KEYS_IDLE16;
        run_command(CMD_INSERT, first, first_action, "insert into the empty table", span);
        reg_read(REG_CYCLES, first_cycles);

        // Build the table once, and load it again in every later pass
        if (pass == 0) begin
          build_insert(4, 0, "insert of four moves", key);
          for (int n = 0; n < 32; n++)
            for (int a = 0; a < 256; a++) table_saved[n][a] = image[n][a];
        end else begin
          for (int n = 0; n < 32; n++)
            for (int a = 0; a < 256; a++) image[n][a] = table_saved[n][a];
          preload_table();
        end

        // Start at the same phase of the idle slots
        if (!log_known) adopt_log();
        write_key(key, action);
        to_aclk_edge();
        edge_at = cycle + 2 * LATENCY;
        while ((edge_at - idle_phase) % 16 >= 2) edge_at += 2;
        start_at_edge(key, action, edge_at);
        if (expect_result != RES_INSERTED || expect_moves != 4)
          fail($sformatf("the expected table gives result %0d with %0d moves, expected 4 moves", expect_result,
                         expect_moves));

        // Measure the insert in the first pass
        if (pass == 0) begin
          finish_command("insert of four moves", span);
          reg_read(REG_CYCLES, data);
          length = int'(data[15:0]);
          continue;
        end

        // Reset around its end
        shift = pass - 3;
        what = $sformatf("insert of four moves taking %0d cycles, core reset from %0d edges after the start", length,
                         length + shift);
        reset_at(write_accept_cycle + length + shift, 2);
        wait_ready(what);
        reg_read(REG_STATUS, status);
        reg_read(REG_CYCLES, data);
        note($sformatf("%s: STATUS %08x, CYCLES %0d", what, status, data));
        if (status[0] || status[31:12] != 0) fail($sformatf("%s: STATUS %08x after the clear", what, status));
        if (status_result(status) == RES_INSERTED) begin
          finished++;
          status_moves = 4;
          if (status[11:8] != 4 || data != 32'(length))
            fail($sformatf("%s: inserted with %0d moves and CYCLES %0d, expected 4 moves and %0d", what, status[11:8],
                           data, length));
        end else if (status_result(status) == RES_ABORTED) begin
          aborted++;
          if (status[11:8] != 0 || data != first_cycles)
            fail($sformatf("%s: aborted with %0d moves and CYCLES %0d, expected 0 moves and %0d, those of the insert before",
                           what, status[11:8], data, first_cycles));
        end else begin
          fail($sformatf("%s: result %0d, expected %0d or %0d", what, status_result(status), RES_INSERTED,
                         RES_ABORTED));
        end
      end
      note($sformatf("insert of four moves: %0d resets after its end, %0d before", finished, aborted));
      if (finished == 0 || aborted == 0)
        fail($sformatf("the resets around the end of the insert gave %0d inserted and %0d aborted, expected some of each",
                       finished, aborted));
    endtask

    // Keep the moves of the last insert through a core reset and the
    // deletes after it; an AXI reset clears them with the result and CYCLES
    task automatic moves_kept();
      int span;
      bit [103:0] key;
      key_mode = KEYS_IDLE16;
      walk_insert(1, 0, "one-move insert before a core reset", span);
      core_reset(3, 1'b0);
      wait_ready("clear after a core reset with no command pending");
      expect_status(0, RES_INSERTED, "STATUS after a core reset with no command pending", 1);
      run_command(CMD_DELETE, mirror::fresh_key(), '0, "delete of a missing key after the core reset", span);
      expect_status(0, RES_NOT_FOUND, "STATUS after a delete that follows a one-move insert", 1);
      key = mirror::place_entry(13, 8'($urandom), 1);
      preload_table();
      run_command(CMD_DELETE, key, '0, "delete of a stored key after the core reset", span);
      expect_status(0, RES_DELETED, "STATUS after a second delete", 1);
      axi_reset(2);
      expect_read(REG_STATUS, 32'h0000_0002, "STATUS after an AXI reset: engine ready, result none and no moves");
      expect_read(REG_CYCLES, 32'h0, "CYCLES after an AXI reset");
    endtask

    // Log an error word, take a clear of ERR_LOG at aclk edge c with its
    // response held, and reset the AXI side from edge c + 2. The clear acts
    // on the log, and the reset drops its response at c + 2.
    task automatic clear_meets_axi_reset(bit [103:0] key);
      int latency;
      int clear_at;
      log_error(key, "delete that logs an error word before an AXI reset");
      latency = write_accept_cycle - write_offer_cycle;

      // Offer the clear, and drive aresetn low for edge c + 2
      offer_clear();
      clear_at = write_offer_cycle + latency;
      while (cycle < clear_at + 2) to_aclk_edge();
      axi_reset_low();

      // Release the reset after three aclk edges, then check the response gone
      repeat (3) to_aclk_edge();
      aresetn = 1'b1;
      status_moves = 0;
      wait fork;
      if (write_accept_cycle != clear_at)
        fail($sformatf("clear of ERR_LOG taken at edge %0d, expected %0d with aresetn low from edge %0d", write_accept_cycle,
                       clear_at, clear_at + 2));
      if (axi_bvalid) fail("the clear's write response survived the AXI reset");
      axi_bready = 1'b1;
      note($sformatf("clear of ERR_LOG taken at edge %0d, aresetn low from edge %0d, response lost", write_accept_cycle,
                     clear_at + 2));

      // Check that the clear acted
      mirror::log_clear();
      log_known = 1'b1;
      expect_log("ERR_LOG after an AXI reset that met a clear");
    endtask

    // Offer a transfer to one aclk edge, where no ready is high yet, and
    // drop its valids together with aresetn before the next, as a master
    // does at its own reset. The slave takes nothing and answers nothing
    // through a three-edge AXI reset. A read of the register offered to the
    // first aclk edge that samples aresetn high is taken at the aclk edge
    // after, and returns the value given.
    task automatic transfer_meets_axi_reset(bit read, bit [11:0] addr, bit [31:0] data, bit [31:0] after, string what);
      int start;
      bit [31:0] value;
      bit [1:0] resp;

      // Offer the transfer
      to_aclk_edge();
      if (read) begin
        axi_arvalid = 1'b1;
        axi_araddr = addr;
      end else begin
        axi_awvalid = 1'b1;
        axi_awaddr = addr;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hF;
      end
      #(quarter_ns);
      if (axi_awready || axi_wready || axi_arready)
        fail($sformatf("%s: taken at edge %0d, where it was first offered, so the AXI reset meets nothing", what, cycle));

      // Reset the AXI side from the next aclk edge, with the valids low
      to_aclk_edge();
      axi_reset_low();
      #(quarter_ns);
      note($sformatf("%s: aresetn and the valids low from edge %0d (awready %0d arready %0d there)", what, cycle,
                     axi_awready, axi_arready));

      // Release the reset after three aclk edges
      repeat (3) to_aclk_edge();
      aresetn = 1'b1;
      status_moves = 0;
      if (axi_bvalid || axi_rvalid)
        fail($sformatf("%s: axi_bvalid %0d axi_rvalid %0d after an AXI reset, expected no response", what, axi_bvalid,
                       axi_rvalid));

      // Read the register back in the first cycle after the reset
      start = cycle;
      axi_read(addr, value, resp, 1'b1);
      if (read_accept_cycle != start + 2)
        fail($sformatf("%s: read after the AXI reset taken at edge %0d, expected %0d", what, read_accept_cycle, start + 2));
      if (resp != 2'b00 || value != after)
        fail($sformatf("%s: 0x%03x reads %08x (%0d) after the AXI reset, expected %08x", what, addr, value, resp, after));
    endtask

    // Hold a write response and read data, and reset the AXI side for three
    // aclk edges. Both responses are dropped at the first edge that samples
    // aresetn low, and the register file is back at its reset values.
    task automatic responses_meet_axi_reset();
      int waited;
      write_and_hold(REG_KEY0, 32'h0DD0_BEEF);

      // Hold the read data of ID as well
      axi_rready = 1'b0;
      to_aclk_edge();
      axi_arvalid = 1'b1;
      axi_araddr = REG_ID;
      waited = 0;
      #(quarter_ns);
      while (!axi_arready && waited < AXI_WAIT) begin
        waited++;
        to_aclk_edge();
        #(quarter_ns);
      end
      to_aclk_edge();
      axi_arvalid = 1'b0;
      #(quarter_ns);
      if (!axi_bvalid || !axi_rvalid)
        fail($sformatf("axi_bvalid %0d axi_rvalid %0d before the AXI reset, expected both responses waiting", axi_bvalid,
                       axi_rvalid));

      // Reset from the next aclk edge, and look after it
      to_aclk_edge();
      axi_reset_low();
      note($sformatf("aresetn low from edge %0d with a write response and read data waiting", cycle));
      to_aclk_edge();
      #(quarter_ns);
      if (axi_bvalid || axi_rvalid)
        fail($sformatf("axi_bvalid %0d axi_rvalid %0d after the first aclk edge that samples aresetn low, expected both low",
                       axi_bvalid, axi_rvalid));
      repeat (2) to_aclk_edge();
      aresetn = 1'b1;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      log_known = 1'b0;
      status_moves = 0;

      // Check the register file
      expect_read(REG_KEY0, 32'h0, "KEY0 after an AXI reset");
      expect_read(REG_STATUS, 32'h0000_0002, "STATUS after an AXI reset: engine ready, result none and no moves");
      expect_read(REG_CYCLES, 32'h0, "CYCLES after an AXI reset");
    endtask

    // AXI resets
    task automatic run_axi_reset();
      int span;
      int start;
      bit [31:0] status;
      bit [31:0] data;
      bit [1:0] resp;
      bit [103:0] key;
      key_mode = KEYS_IDLE16;
      idle_phase = 12;
      present_share = 60;
      focus_share = 30;

      phase("table preload");
      mirror::fill_table('{50, 50, 50, 50, 50, 50, 50, 50});
      preload_table();

      phase("AXI reset in mid-command, with a write response held");
      build_insert(8, 28, "insert across an AXI reset", key);
      start_command(CMD_INSERT, key, random_action());
      repeat (200) @(negedge clk);
      write_and_hold(REG_ACTION, 32'h5A5A);
      axi_reset(3);
      if (axi_bvalid) fail("a held write response survived the AXI reset");
      axi_bready = 1'b1;
      expect_write_error(REG_CTRL, CMD_INSERT, "start in the first cycle after an AXI reset", 1'b1);
      start = cycle;
      reg_read(REG_STATUS, status);
      if (!status[0]) fail($sformatf("STATUS %08x after an AXI reset in mid-command, expected busy", status));
      wait_idle(status, 4000);
      command_pending = 1'b0;
      drain_active = 1'b0;
      if (status_result(status) != RES_NONE || !status[1])
        fail($sformatf("STATUS %08x once the engine is idle after an AXI reset, expected result none", status));
      check_table("insert completed across an AXI reset");
      if (!present.exists(key)) present_keys.push_back(key);
      present[key] = volatile_action;
      note($sformatf("command finished %0d cycles after the AXI reset", status_cycle - start));
      key = mirror::fresh_key();
      add_focus(key);
      run_command(CMD_INSERT, key, random_action(), "insert after an AXI reset", span);

      phase("AXI reset with the engine idle");
      axi_reset(2);
      axi_read(REG_ID, data, resp, 1'b1);
      if (resp != 2'b00 || data != ID_VALUE) fail($sformatf("ID read in the first cycle after an AXI reset: %08x (%0d)", data, resp));
      axi_reset(1);
      axi_write(REG_KEY0, 32'hC0FF_EE11, 4'hF, resp, 1'b1);
      if (resp != 2'b00) fail($sformatf("KEY0 write in the first cycle after an AXI reset answered %0d", resp));
      expect_read(REG_KEY0, 32'hC0FF_EE11, "KEY0 written in the first cycle after an AXI reset");
      expect_status(0, RES_NONE, "STATUS after an AXI reset with the engine idle");
      run_command(CMD_DELETE, key, '0, "delete after an AXI reset", span);

      phase("AXI reset alone keeps the log, and a clear in the first cycle after it empties it");
      error_word(1, key);
      log_error(key, "delete that logs an error word before an AXI reset");
      axi_reset(1);
      expect_log("ERR_LOG after an AXI reset");
      axi_reset(2);

      // Offer the clear to the first aclk edge that samples aresetn high; the edge after takes it
      start = cycle;
      axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp, 1'b1);
      if (resp != 2'b00 || write_accept_cycle != start + 2)
        fail($sformatf("clear of ERR_LOG in the first cycle after an AXI reset answered %0d at edge %0d, expected OKAY at %0d",
                       resp, write_accept_cycle, start + 2));
      mirror::log_clear();
      expect_log("ERR_LOG after a clear in the first cycle after an AXI reset");
      note($sformatf("clear of ERR_LOG taken at edge %0d, the AXI reset ending at edge %0d", write_accept_cycle, start));

      phase("AXI reset sampled first at edge c + 2 after a clear of ERR_LOG, response held");
      clear_meets_axi_reset(key);

      phase("AXI reset sampled first at the edge that would take a clear of ERR_LOG");
      log_error(key, "delete that logs an error word before an AXI reset");
      transfer_meets_axi_reset(1'b0, REG_ERR_LOG, 32'h1, mirror::log_word(), "clear of ERR_LOG at an AXI reset");
      clear_log("ERR_LOG cleared by a write offered again after the AXI reset");

      phase("AXI reset sampled first at the edge that would take a KEY0 write or an ID read");
      reg_write(REG_KEY0, 32'h7E57_0001);
      transfer_meets_axi_reset(1'b0, REG_KEY0, 32'h7E57_0002, 32'h0, "KEY0 write at an AXI reset");
      reg_write(REG_KEY0, 32'h7E57_0003);
      expect_read(REG_KEY0, 32'h7E57_0003, "KEY0 written again after the AXI reset");
      transfer_meets_axi_reset(1'b1, REG_ID, 32'h0, ID_VALUE, "ID read at an AXI reset");

      phase("write response and read data waiting at an AXI reset");
      responses_meet_axi_reset();
      run_command(CMD_DELETE, mirror::fresh_key(), '0, "delete after an AXI reset that dropped two responses", span);
    endtask

    // Read and write one unused address
    task automatic unused_access(bit [11:0] addr, bit [31:0] data);
      expect_read_error(addr, "unused address");
      expect_write_error(addr, data, "unused address");
    endtask

    // Unused addresses answer SLVERR and change nothing. Every register is
    // also tried with each of address bits 6 to 11 set, to catch aliasing.
    task automatic unused_sweep();
      bit [31:0] values [5];
      bit [31:0] old_status;
      bit [11:0] addr;
      values = '{32'h1357_2468, 32'h9ACE_0BDF, 32'h0F1E_2D3C, 32'h0000_00A5, 32'h0000_5A3C};

      // load known key and action values
      for (int i = 0; i < 4; i++) reg_write(REG_KEY0 + 12'(4 * i), values[i]);
      reg_write(REG_ACTION, values[4]);
      reg_read(REG_STATUS, old_status);

      // try the gaps of the map and mixed addresses
      for (addr = 12'h02C; addr <= 12'h03C; addr += 4) unused_access(addr, 32'hFFFF_FFFF);
      unused_access(12'hFFC, 32'hFFFF_FFFF);
      unused_access(12'hAA8, 32'h0000_0001);
      unused_access(12'h554, 32'hFFFF_FFFF);
      unused_access(12'h7F0, 32'h0000_0001);
      unused_access(12'h0C4, 32'h0000_0003);
      unused_access(12'h3A4, 32'hFFFF_FFFF);
      unused_access(12'h9F8, 32'h0000_0002);
      unused_access(12'h260, 32'hFFFF_FFFF);

      // alias every register with one high address bit
      for (int b = 6; b < 12; b++) begin
        for (int r = 0; r <= 'h28; r += 4) begin
          addr = 12'(r) | (12'(1) << b);
          if (12'(r) == REG_CTRL) unused_access(addr, 32'(CMD_INSERT));
          else if (r >= REG_KEY0 && r <= REG_ACTION) unused_access(addr, ~values[(r - REG_KEY0) / 4]);
          else unused_access(addr, 32'hFFFF_FFFF);
        end
      end

      // check that nothing changed
      for (int i = 0; i < 4; i++) expect_read(REG_KEY0 + 12'(4 * i), values[i], "key register after unused writes");
      expect_read(REG_ACTION, values[4], "ACTION after unused writes");
      repeat (20) @(negedge clk);
      expect_read(REG_STATUS, old_status, "STATUS after unused writes");
      check_table("unused writes");
    endtask

    // Writes to ERR_LOG. Only strobe 0 with data bit 0 clears; every write
    // answers OKAY, and the others change nothing.
    task automatic clear_writes(bit [103:0] one_key, bit [103:0] two_key);
      bit [31:0] data [9];
      bit [3:0] strobe [9];
      bit [31:0] status;

      // Write every other combination of bits and strobes
      data = '{32'h0000_0000, 32'hFFFF_FFFE, 32'h0000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0101_0100,
               32'hFFFF_FFFE, 32'h0000_0002, 32'h8000_0000};
      strobe = '{4'b1111, 4'b1111, 4'b1110, 4'b1110, 4'b0000, 4'b1110, 4'b0001, 4'b0001, 4'b1000};
      foreach (data[i]) begin
        reg_write(REG_ERR_LOG, data[i], strobe[i]);
        expect_log($sformatf("ERR_LOG after a write of %08x with strobes %b, which clears nothing", data[i], strobe[i]));
      end

      // Clear with bit 0 and strobe 0, alone or among others
      clear_log("ERR_LOG after a write of 00000001 with strobes 0001", 32'h0000_0001, 4'b0001);
      log_error(one_key, "delete that logs an error word");
      clear_log("ERR_LOG after a write of ffffffff with strobes 1111", 32'hFFFF_FFFF, 4'b1111);
      log_error(two_key, "delete that logs an error word");
      clear_log("ERR_LOG after a write of 80000001 with strobes 1001", 32'h8000_0001, 4'b1001);

      // Clear through address bits 1:0, and change nothing else
      log_error(one_key, "delete that logs an error word");
      reg_read(REG_STATUS, status);
      clear_log("ERR_LOG after a clear at address 0x02B", 32'h0000_0001, 4'b0001, REG_ERR_LOG + 3);
      expect_read(REG_STATUS, status, "STATUS after clears of ERR_LOG");
      expect_read(REG_KEY0, one_key[31:0], "KEY0 after clears of ERR_LOG");
      expect_read(REG_ACTION, 32'h0, "ACTION after clears of ERR_LOG");
      check_table("clears of ERR_LOG");
    endtask

    // Show the address, data and strobe of a clear on the write channels
    // with both valids low, then with each valid alone. Nothing is written
    // until both channels complete their handshakes, so the log keeps its
    // contents. The master holds each channel's own fields once its valid
    // is up, so a lone valid ends in a write that clears nothing.
    task automatic clear_without_handshake(bit [103:0] key);
      bit [1:0] valids [3];
      string how [3];
      bit [1:0] resp;
      valids = '{2'b00, 2'b10, 2'b01};
      how = '{"with both valids low", "with axi_awvalid alone", "with axi_wvalid alone"};
      log_error(key, "delete that logs an error word before clears without a handshake");

      foreach (valids[i]) begin
        // Hold the clear on the bus
        to_aclk_edge();
        axi_awaddr = REG_ERR_LOG;
        axi_wdata = 32'h0000_0001;
        axi_wstrb = 4'b0001;
        {axi_awvalid, axi_wvalid} = valids[i];
        repeat (8) begin
          #(quarter_ns);
          if (axi_awready || axi_wready) fail($sformatf("write accepted %s", how[i]));
          to_aclk_edge();
        end

        // Read the log with the clear still shown
        expect_log($sformatf("ERR_LOG with a clear on the bus %s for eight aclk cycles", how[i]));

        // Put idle values back, or complete the write without a clear
        case (i)
          0: begin
            axi_awaddr = 12'($urandom);
            axi_wdata = $urandom;
            axi_wstrb = 4'($urandom);
          end
          1: begin
            axi_write(REG_ERR_LOG, 32'hFFFF_FFFE, 4'hF, resp);
            if (resp != 2'b00) fail($sformatf("write of fffffffe to ERR_LOG after axi_awvalid alone answered %0d", resp));
          end
          default: begin
            axi_write(REG_ID, 32'h0000_0001, 4'b0001, resp);
            if (resp != 2'b10) fail($sformatf("write to ID after axi_wvalid alone answered %0d, expected SLVERR", resp));
          end
        endcase
        expect_log($sformatf("ERR_LOG after a clear shown %s", how[i]));
      end
    endtask

    // Offer a clear of ERR_LOG while the response to a write that clears
    // nothing is held, and read the log back to back meanwhile. No write is
    // taken while its response waits, and a read taken at the clear's edge
    // c or at c + 2 returns the log before the clear, so every read up to
    // c + 2 must return the old log and every later one the empty log.
    task automatic clear_behind_response(bit [103:0] key);
      int clear_at;
      int old_reads;
      int new_reads;
      bit [31:0] old_log;
      bit [31:0] data;
      bit [31:0] expected;
      bit [1:0] resp;
      bit [1:0] held_resp;
      bit [1:0] read_resp;
      log_error(key, "delete that logs an error word before a clear behind a held response");
      old_log = mirror::log_word();

      // Hold the response of a write that clears nothing
      write_and_hold(REG_ERR_LOG, 32'hFFFF_FFFE);
      clear_at = NEVER;
      old_reads = 0;
      new_reads = 0;
      resp = 2'b11;
      held_resp = 2'b11;

      fork
        begin
          // Offer the clear behind the held response
          to_aclk_edge();
          axi_awvalid = 1'b1;
          axi_awaddr = REG_ERR_LOG;
          axi_wvalid = 1'b1;
          axi_wdata = 32'h0000_0001;
          axi_wstrb = 4'b0001;
          repeat (6) begin
            #(quarter_ns);
            if (!axi_bvalid) fail("axi_bvalid fell before axi_bready");
            if (axi_awready || axi_wready) fail("clear of ERR_LOG accepted while a write response waits");
            to_aclk_edge();
          end

          // Take the held response, and wait for the clear's handshake
          axi_bready = 1'b1;
          #(quarter_ns);
          if (axi_bvalid) held_resp = axi_bresp;
          for (int waited = 0; waited < AXI_WAIT && !(axi_awready && axi_wready); waited++) begin
            to_aclk_edge();
            #(quarter_ns);
          end
          if (axi_awready && axi_wready) clear_at = cycle;
          else fail("clear of ERR_LOG not accepted once the held response was taken");

          // Drop the valids and take the clear's response
          to_aclk_edge();
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          axi_awaddr = 12'($urandom);
          axi_wdata = $urandom;
          axi_wstrb = 4'($urandom);
          #(quarter_ns);
          if (axi_bvalid) resp = axi_bresp;
          @(negedge clk);
        end

        // Read the log until a read is taken two aclk edges after the clear
        for (int reads = 0; reads < 40 && (clear_at == NEVER || read_accept_cycle <= clear_at + 2); reads++) begin
          axi_read(REG_ERR_LOG, data, read_resp);
          if (clear_at == NEVER || read_accept_cycle <= clear_at + 2) begin
            expected = old_log;
            old_reads++;
          end else begin
            expected = 32'h0;
            new_reads++;
          end
          if (read_resp != 2'b00 || data != expected)
            fail($sformatf("ERR_LOG read at edge %0d, %s, returned %08x (%0d), expected %08x", read_accept_cycle,
                           clear_at == NEVER ? "the clear not yet taken" : $sformatf("the clear taken at edge %0d", clear_at),
                           data, read_resp, expected));
        end
      join

      // Check the responses and that both kinds of read were seen
      if (held_resp != 2'b00 || resp != 2'b00)
        fail($sformatf("held write to ERR_LOG and the clear behind it answered %0d and %0d, expected OKAY", held_resp, resp));
      if (old_reads == 0 || new_reads == 0)
        fail($sformatf("%0d reads of ERR_LOG before the clear's edge and %0d after it, expected some of each", old_reads,
                       new_reads));
      note($sformatf("clear of ERR_LOG behind a held response taken at edge %0d: %0d reads gave the old log, %0d the empty log",
                     clear_at, old_reads, new_reads));
      mirror::log_clear();
      expect_log("ERR_LOG after a clear taken behind a held response");
    endtask

    // AXI4-Lite register semantics
    task automatic run_axi();
      int span;
      bit [31:0] data;
      bit [31:0] status;
      bit [31:0] old_status;
      bit [31:0] old_log;
      bit [1:0] resp;
      bit [1:0] other_resp;
      bit [103:0] key;
      bit [103:0] one_key;
      bit [103:0] two_key;
      key_mode = KEYS_IDLE16;
      idle_phase = 3;
      present_share = 50;
      focus_share = 30;

      phase("identification, read-only and unused addresses");
      expect_read(REG_ID, ID_VALUE, "ID");
      expect_read(REG_ID + 1, ID_VALUE, "ID with address bit 0 set");
      expect_read(REG_ID + 3, ID_VALUE, "ID with address bits 1:0 set");
      expect_read(REG_CTRL, 32'h0, "CTRL");
      expect_status(0, RES_NONE, "STATUS after start-up");
      expect_read_error(12'h02C, "unused address");
      expect_read_error(12'h030, "unused address");
      expect_read_error(12'h400, "unused address");
      expect_read_error(12'hFFC, "unused address");
      expect_write_error(12'h02C, 32'hFFFF_FFFF, "unused address");
      expect_write_error(12'h800, 32'hFFFF_FFFF, "unused address");
      expect_write_error(REG_ID, 32'h0, "read-only ID");
      expect_write_error(REG_STATUS, 32'hFFFF_FFFF, "read-only STATUS");
      expect_write_error(REG_CYCLES, 32'hFFFF_FFFF, "read-only CYCLES");
      expect_write_error(REG_BIST_FAIL, 32'hFFFF_FFFF, "read-only BIST_FAIL");
      reg_write(REG_ERR_LOG, 32'hFFFF_FFFF);
      expect_read(REG_ERR_LOG, 32'h0, "ERR_LOG after a clear of the empty log");
      expect_read(REG_ID, ID_VALUE, "ID after a write");
      expect_status(0, RES_NONE, "STATUS after writes to read-only registers");
      expect_read(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a write");

      phase("ERR_LOG: the write that clears, and writes that change nothing");
      error_word(1, one_key);
      error_word(2, two_key);
      log_error(one_key, "delete that logs an error word");
      log_error(two_key, "delete that logs an error word");
      clear_writes(one_key, two_key);

      phase("ERR_LOG read in the cycle of a clear, and one and two aclk edges after it");
      for (int later = 0; later < 3; later++) begin
        log_error(later % 2 == 0 ? one_key : two_key, "delete that logs an error word before a clear");
        old_log = mirror::log_word();

        // Offer the read at the clear's edge or a number of aclk edges later
        fork
          axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp);
          begin
            repeat (later + 1) to_aclk_edge();
            axi_read(REG_ERR_LOG, data, other_resp, 1'b1);
          end
        join
        mirror::log_clear();
        if (read_accept_cycle - write_accept_cycle != 2 * later)
          fail($sformatf("ERR_LOG read taken %0d edges after the clear, planned %0d", read_accept_cycle - write_accept_cycle,
                         2 * later));
        if (resp != 2'b00 || other_resp != 2'b00)
          fail($sformatf("clear and read of ERR_LOG answered %0d and %0d, expected OKAY", resp, other_resp));
        if (later == 2) old_log = 32'h0;
        if (data != old_log)
          fail($sformatf("ERR_LOG read %0d aclk edges after the clear's edge returned %08x, expected %08x", later, data,
                         old_log));
        else
          note($sformatf("ERR_LOG read %0d aclk edges after the clear's edge returned %08x", later, data));
        expect_log("ERR_LOG after the clear");
      end

      phase("ERR_LOG: a clear on the write channels without a handshake");
      clear_without_handshake(one_key);

      phase("ERR_LOG: a clear offered while the response to an earlier write is held");
      clear_behind_response(two_key);

      // The unused sweep writes every alias of ERR_LOG and must leave the log alone
      log_error(two_key, "delete that logs an error word before the unused addresses");

      phase("unused addresses across the address space");
      unused_sweep();
      expect_log("ERR_LOG after writes to unused addresses");

      phase("key and action registers, strobes and unused bits");
      for (int i = 0; i < 4; i++) reg_write(REG_KEY0 + 12'(4 * i), 32'hFFFF_FFFF);
      reg_write(REG_ACTION, 32'hFFFF_FFFF);
      expect_read(REG_KEY0, 32'hFFFF_FFFF, "KEY0");
      expect_read(REG_KEY0 + 8, 32'hFFFF_FFFF, "KEY2");
      expect_read(REG_KEY0 + 12, 32'h0000_00FF, "KEY3 unused bits");
      expect_read(REG_ACTION, 32'h0000_7FFF, "ACTION unused bits");
      reg_write(REG_KEY0, 32'h0);
      reg_write(REG_KEY0, 32'hA1B2_C3D4, 4'b0101);
      expect_read(REG_KEY0, 32'h00B2_00D4, "KEY0 after strobes 0101");
      reg_write(REG_KEY0 + 4, 32'h0, 4'b1010);
      expect_read(REG_KEY0 + 4, 32'h00FF_00FF, "KEY1 after strobes 1010");
      reg_write(REG_KEY0 + 12, 32'h0, 4'b1110);
      expect_read(REG_KEY0 + 12, 32'h0000_00FF, "KEY3 after strobes 1110");
      reg_write(REG_KEY0 + 12, 32'h0000_0012, 4'b0001);
      expect_read(REG_KEY0 + 12, 32'h0000_0012, "KEY3 after strobes 0001");
      reg_write(REG_ACTION, 32'h0000_0000, 4'b0010);
      expect_read(REG_ACTION, 32'h0000_00FF, "ACTION after strobes 0010");
      reg_write(REG_ACTION + 2, 32'h0000_1234);
      expect_read(REG_ACTION, 32'h0000_1234, "ACTION written with address bit 1 set");

      phase("write address without write data");
      to_aclk_edge();
      axi_awvalid = 1'b1;
      axi_awaddr = REG_KEY0 + 8;
      repeat (4) begin
        #(quarter_ns);
        if (axi_awready || axi_wready) fail("write accepted without write data");
        to_aclk_edge();
      end
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h0BAD_0BAD;
      axi_wstrb = 4'hF;
      repeat (4) begin
        #(quarter_ns);
        if (axi_awready || axi_wready) fail("write accepted without write address");
        to_aclk_edge();
      end
      axi_wvalid = 1'b0;
      expect_read(REG_KEY0 + 8, 32'hFFFF_FFFF, "KEY2 after a write with one channel only");
      reg_write(REG_KEY0 + 8, 32'h1357_9BDF);
      expect_read(REG_KEY0 + 8, 32'h1357_9BDF, "KEY2");

      phase("commands that start nothing");
      reg_read(REG_STATUS, old_status);
      reg_write(REG_CTRL, CMD_INSERT, 4'b1110);
      reg_write(REG_CTRL, 32'h0);
      repeat (20) @(negedge clk);
      expect_read(REG_STATUS, old_status, "STATUS after a CTRL write without strobe 0 and a zero command");
      check_table("commands that start nothing");

      phase("busy: starts and key writes refused");
      key_mode = KEYS_FULL;
      key = mirror::fresh_key();
      add_focus(key);
      start_command(CMD_INSERT, key, 15'h2A55);
      expect_status(1, -1, "STATUS while busy");
      expect_read(REG_ID, ID_VALUE, "ID while busy");
      expect_read(REG_KEY0, key[31:0], "KEY0 while busy");
      expect_read(REG_KEY0 + 12, {24'b0, key[103:96]}, "KEY3 while busy");
      expect_read(REG_ACTION, 32'h2A55, "ACTION while busy");
      expect_write_error(REG_KEY0, ~key[31:0], "KEY0 write while busy");
      expect_write_error(REG_KEY0 + 12, 32'h0, "KEY3 write while busy");
      expect_write_error(REG_ACTION, 32'h0, "ACTION write while busy");
      expect_write_error(REG_CTRL, CMD_DELETE, "delete start while busy");
      expect_write_error(REG_CTRL, CMD_BIST, "BIST start while busy");
      expect_write_error(REG_CTRL, CMD_INSERT, "insert start while busy");
      reg_write(REG_CTRL, 32'h0);
      reg_write(REG_ERR_LOG, 32'hFFFF_FFFE);
      expect_read(REG_KEY0, key[31:0], "KEY0 after a refused write");
      expect_read(REG_ACTION, 32'h2A55, "ACTION after a refused write");
      expect_status(1, -1, "STATUS while busy after refused starts");
      key_mode = KEYS_IDLE16;
      finish_command("insert held busy", span);

      phase("a read and a write of one register together");
      reg_write(REG_KEY0 + 4, 32'h1111_2222);
      fork
        axi_write(REG_KEY0 + 4, 32'h3333_4444, 4'hF, resp);
        axi_read(REG_KEY0 + 4, data, other_resp);
      join
      if (write_accept_cycle != read_accept_cycle) fail("a read and a write were not accepted in one cycle");
      if (data != 32'h1111_2222 || resp != 0 || other_resp != 0)
        fail($sformatf("read together with a write returned %08x, expected the old value 11112222", data));
      expect_read(REG_KEY0 + 4, 32'h3333_4444, "KEY1 after the write");

      phase("STATUS read in the cycle a start is accepted");
      key = mirror::fresh_key();
      add_focus(key);
      write_key(key, 15'h0123);
      if (!log_known) adopt_log();
      last_insert = mirror::insert_key(key, 15'h0123);
      expect_result = last_insert.result;
      expect_moves = last_insert.moves;
      volatile_key = key;
      volatile_action = 15'h0123;
      drain_active = 1'b1;
      command_code = CMD_INSERT;
      reg_read(REG_STATUS, old_status);
      fork
        axi_write(REG_CTRL, CMD_INSERT, 4'hF, resp);
        axi_read(REG_STATUS, status, other_resp);
      join
      command_start = write_accept_cycle;
      command_pending = 1'b1;
      if (write_accept_cycle != read_accept_cycle) fail("the start and the STATUS read were not accepted in one cycle");
      if (status != old_status) fail($sformatf("STATUS read with the start shows %08x, expected the state before, %08x", status, old_status));
      expect_status(1, -1, "STATUS after the start");
      finish_command("insert started beside a STATUS read", span);

      phase("responses held by the master");
      write_and_hold(REG_KEY0 + 8, 32'hAAAA_0001);
      held_write(REG_KEY0 + 8, 32'hAAAA_0002);
      expect_read(REG_KEY0 + 8, 32'hAAAA_0002, "KEY2 after two writes");
      held_read(REG_KEY0 + 8, REG_ID, 32'hAAAA_0002);
      repeat (50) @(negedge clk);
    endtask

  endclass

  initial begin
    string test;
    string problem;
    runner steps;
    errors = 0;
    clear_zero = 1'b0;
    drain_active = 1'b0;
    judging = 1'b0;
    reset_open = 1'b0;
    resets_followed = 0;
    bist_from = 0;
    bist_to = NEVER;
    window_from = 0;
    window_to = 0;
    log_known = 1'b0;
    command_pending = 1'b0;
    key_mode = KEYS_NONE;
    idle_phase = 15;
    key_chance = 90;
    present_share = 50;
    focus_share = 0;
    preload_count = 0;
    keys_sent = 0;
    results_checked = 0;
    hits_seen = 0;
    drain_checked = 0;
    commands_run = 0;
    moves_done = 0;
    status_moves = 0;
    window_results = 0;
    command_code = 0;
    quiet = 1'b0;
    reads_watched = 1'b0;
    plan_seen = -1;
    displacements = 0;
    watching = 1'b0;
    foreach (displaced[n, slot]) displaced[n][slot] = 1'b0;
    for (int i = 0; i < 64; i++) slot_cycle[i] = 0;
    for (int n = 0; n < 32; n++) begin
      flip_count[n] = 0;
      stuck_on[n] = 1'b0;
      bank_found[n] = 1'b0;
    end
    if (!$value$plusargs("test=%s", test)) test = "workload";

    // Allow each run about twice the cycles it needs
    case (test)
      "workload": watchdog_cycles = 12000;
      "bist": watchdog_cycles = 24000;
      "collide": watchdog_cycles = 20000;
      "core_reset": watchdog_cycles = 56000;
      "axi_reset": watchdog_cycles = 5000;
      "axi": watchdog_cycles = 8000;
      "ecc_sweep": watchdog_cycles = 35000;
      "first_free": watchdog_cycles = 30000;
      "insert8": watchdog_cycles = 20000;
      "table": watchdog_cycles = 11000;
      "fill": watchdog_cycles = 8000000;
      default: watchdog_cycles = 8000;
    endcase
    trace_results = $test$plusargs("trace_results");
    trace_axi = $test$plusargs("trace_axi");
    keep_going = $test$plusargs("keep_going");
    void'($value$plusargs("watchdog=%d", watchdog_cycles));

    // Check the reference model against the specification's example
    problem = mirror::reference_init();
    if (problem == "") problem = mirror::solver_init();
    if (problem != "") begin
      fail(problem);
      finish_run();
    end
    note($sformatf("run %s, clk period %0.3f ns, CRC of the zero key 0x%08x", test, period_ns, mirror::key_crc('0)));

    steps = new();
    steps.start_up();
    for (int n = 0; n < 32; n++)
      if (!bank_found[n]) fail($sformatf("no bank model found for stage %0d bank %0d", n / 4, n % 4));

    case (test)
      "workload": steps.run_workload();
      "insert8": steps.run_insert8();
      "bist": steps.run_bist();
      "table": steps.run_table();
      "collide": steps.run_collide();
      "ecc": steps.run_ecc();
      "core_reset": steps.run_core_reset();
      "axi_reset": steps.run_axi_reset();
      "axi": steps.run_axi();
      "ecc_sweep": steps.run_ecc_sweep();
      "first_free": steps.run_first_free();
      "chain_wait": steps.run_chain_wait();
      "fill": steps.run_fill();
      default: fail($sformatf("unknown test %s", test));
    endcase

    // Let the last keys come out
    key_mode = KEYS_NONE;
    repeat (LATENCY + 4) @(negedge clk);
    if (reset_open)
      fail($sformatf("no key was taken after the core reset from edge %0d, so its window was never closed", reset_start));
    if (resets_followed > 0) note($sformatf("%0d core resets followed to the first result after them", resets_followed));
    note($sformatf("%0d keys sent, %0d results checked (%0d hits, %0d held through commands), %0d commands, %0d moves",
                   keys_sent, results_checked, hits_seen, drain_checked, commands_run, moves_done));
    finish_run();
  end

  // Watchdog, and an early end after a failure
  initial begin
    #1;
    fork
      begin
        repeat (watchdog_cycles) @(posedge clk);
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
      end
      while (errors == 0 || keep_going) @(posedge clk);
    join_any
    repeat (200) @(posedge clk);
    finish_run();
  end

endmodule
