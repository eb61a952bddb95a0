  // Error log properties

  // Check the log after each clk edge against the specification, given the inputs and the log before
  // the edge. scripts/error_log_proof.py places this text beside the engine's log block, whose inputs
  // are free, so it has no module of its own. The log is judged from the first core reset edge on,
  // since the specification says nothing of it before.

  // Keep the previous edge
  logic             f_armed = 1'b0;
  logic             f_rst_n;
  logic             f_arrives;
  logic [1:0]       f_unc;
  logic [LOC_W-1:0] f_loc;
  logic             f_valid;
  logic [LOC_W-1:0] f_location;
  logic [15:0]      f_count;
  logic             f_first;
  logic             f_seen;

  always_ff @(posedge clk) begin
    f_armed <= f_armed || !rst_n;
    f_rst_n <= rst_n;
    f_arrives <= probe_arrives;
    f_unc <= rsp_unc;
    f_loc <= rsp_loc;
    f_valid <= error_valid_q;
    f_location <= error_location_q;
    f_count <= error_count_q;
    // Act on a clear request at the first of the two clk edges that see it, as the slave holds it for
    // one aclk cycle.
    f_first <= clear_log && !f_seen;
    f_seen <= rst_n && clear_log;
  end

  // Expect a saturating count
  logic [16:0] f_sum;
  logic [15:0] f_expect;

  assign f_sum = (f_first ? 17'd0 : {1'b0, f_count}) + 17'(f_unc[0]) + 17'(f_unc[1]);
  assign f_expect = f_sum > 17'd65535 ? 16'hffff : f_sum[15:0];

  always_comb begin
    if (f_armed) begin
      if (!f_rst_n) begin
        // Expect reset to empty it
        assert (!error_valid_q && error_location_q == '0 && error_count_q == 16'd0);
      end else if (f_arrives && f_unc != 2'b00) begin
        // Expect the response logged
        assert (error_valid_q);
        assert (error_location_q == {f_loc[LOC_W-1:1], f_unc[1]});
        assert (error_count_q == f_expect);
      end else if (f_first) begin
        // Expect a clear to empty it
        assert (!error_valid_q && error_location_q == '0 && error_count_q == 16'd0);
      end else begin
        // Expect the log held
        assert (error_valid_q == f_valid && error_location_q == f_location && error_count_q == f_count);
      end
    end
  end
