// AXI4-Lite slave and register file

module emt_axi
  import emt_pkg::*;
(
  input  logic                aclk,
  input  logic                aresetn,
  input  logic                rst_n,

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

  // move engine, on clk
  output logic                start,
  output logic [1:0]          command,
  output logic                clear_log,
  output logic [KEY_W-1:0]    key,
  output logic [ACTION_W-1:0] action,
  input  logic                engine_busy,
  input  logic                engine_ready,
  input  logic                engine_done,
  input  logic [3:0]          engine_result,
  input  logic [3:0]          engine_moves,
  input  logic [15:0]         engine_cycles,
  input  logic                error_valid,
  input  logic [LOC_W-1:0]    error_location,
  input  logic [15:0]         error_count,
  input  logic [31:0]         bist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h454D_5401;

  // register word addresses
  localparam logic [9:0] REG_ID        = 10'h000;
  localparam logic [9:0] REG_CTRL      = 10'h001;
  localparam logic [9:0] REG_STATUS    = 10'h002;
  localparam logic [9:0] REG_CYCLES    = 10'h003;
  localparam logic [9:0] REG_KEY0      = 10'h004;
  localparam logic [9:0] REG_KEY1      = 10'h005;
  localparam logic [9:0] REG_KEY2      = 10'h006;
  localparam logic [9:0] REG_KEY3      = 10'h007;
  localparam logic [9:0] REG_ACTION    = 10'h008;
  localparam logic [9:0] REG_BIST_FAIL = 10'h009;
  localparam logic [9:0] REG_ERR_LOG   = 10'h00A;

  logic                reset_q;
  logic                core_reset_q;
  logic                engine_busy_q;
  logic                done_q;
  logic                done_seen_q;
  logic [31:0]         bist_fail_q;
  logic                error_valid_q;
  logic [LOC_W-1:0]    error_location_q;
  logic [15:0]         error_count_q;

  logic                write_ready_q;
  logic                bvalid_q;
  logic                berror_q;
  logic                read_ready_q;
  logic                rvalid_q;
  logic                rerror_q;
  logic [31:0]         rdata_q;

  logic                pending_q;
  logic                start_q;
  logic                clear_q;
  logic [1:0]          command_q;
  logic [3:0]          result_q;
  logic [3:0]          moves_q;
  logic [15:0]         cycles_q;
  logic [KEY_W-1:0]    key_q;
  logic [ACTION_W-1:0] action_q;

  // Sample both resets and the core side through plain registers
  // The samples of the resets hold the readies low for one more edge after a reset, so that the
  // first transfer is accepted at the edge after the first one that samples both resets high.
  // Every other reaction to a reset or to engine_ready takes the port or the engine's output
  // itself, so it comes at the edge that samples the reset. rst_n gates the readies, so none is
  // high at an edge that samples it low. aresetn reaches registers only, so that no AXI4-Lite
  // input has a combinational path to an output (AXI4, A3.1.1): during an AXI reset the master
  // keeps its valids low (AXI4, A3.1.2), so no transfer is accepted at an edge that samples
  // aresetn low, and the register file and the responses are reset there. A start is refused
  // at an edge where engine_ready is low. engine_ready falls with the engine's reset register,
  // so a core reset sampled at a clk edge between two aclk edges refuses a start at the next
  // aclk edge.
  always_ff @(posedge aclk) begin
    reset_q <= aresetn;
    core_reset_q <= rst_n;
    engine_busy_q <= engine_busy;
    done_q <= engine_done;
    done_seen_q <= done_q;
  end

  // Sample the core's read-only fields into the read mux's own domain
  // The fail map and error log come from across the die, and sampled here
  // they reach aclk as plain register-to-register paths. They change only
  // before the done toggle that the status waits for, so a status read that
  // shows the result is followed by reads of settled samples.
  always_ff @(posedge aclk) begin
    bist_fail_q <= bist_fail;
    error_valid_q <= error_valid;
    error_location_q <= error_location;
    error_count_q <= error_count;
  end

  logic live;
  logic finished;
  logic busy;

  assign live = reset_q && core_reset_q;
  assign finished = done_q != done_seen_q;
  assign busy = pending_q || engine_busy_q || !engine_ready;

  // Accept a write with both channels together
  logic        write_take;
  logic [9:0]  write_reg_q;
  logic [31:0] write_data_q;
  logic [3:0]  write_strobe_q;
  logic        write_key;
  logic        write_action;
  logic        write_ctrl;
  logic        write_log;
  logic        starts;
  logic        clears;
  logic        write_error;
  logic        write_commit;

  assign axi_awready = write_ready_q && live && rst_n;
  assign axi_wready = write_ready_q && live && rst_n;
  assign write_take = axi_awready && axi_awvalid && axi_wvalid;

  always_ff @(posedge aclk) begin
    write_ready_q <= axi_awvalid && axi_wvalid && !write_take && !bvalid_q;
  end

  // Register the address and data in the cycle before the handshake, while the master holds them.
  // The AXI inputs arrive half a cycle late, and the decode then starts from flops.
  always_ff @(posedge aclk) begin
    if (!write_ready_q) begin
      write_reg_q <= axi_awaddr[11:2];
      write_data_q <= axi_wdata;
      write_strobe_q <= axi_wstrb;
    end
  end

  assign write_key = write_reg_q >= REG_KEY0 && write_reg_q <= REG_KEY3;
  assign write_action = write_reg_q == REG_ACTION;
  assign write_ctrl = write_reg_q == REG_CTRL;
  assign write_log = write_reg_q == REG_ERR_LOG;
  assign starts = write_ctrl && write_strobe_q[0] && write_data_q[1:0] != 2'b00;
  assign clears = write_log && write_strobe_q[0] && write_data_q[0];
  assign write_error = !(write_ctrl || write_key || write_action || write_log) ||
                       (busy && (starts || write_key || write_action));
  assign write_commit = write_take && !write_error;

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
    end else if (write_take) begin
      bvalid_q <= 1'b1;
      berror_q <= write_error;
    end else if (axi_bready) begin
      bvalid_q <= 1'b0;
      berror_q <= 1'b0;
    end
  end

  assign axi_bvalid = bvalid_q;
  assign axi_bresp = {berror_q, 1'b0};

  // Write the key and action under their byte strobes
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      key_q <= '0;
      action_q <= '0;
    end else if (write_commit) begin
      for (int i = 0; i < KEY_W / 8; i++) begin
        if (write_key && write_reg_q[1:0] == 2'(i / 4) && write_strobe_q[i % 4]) begin
          key_q[i*8 +: 8] <= write_data_q[(i % 4)*8 +: 8];
        end
      end
      if (write_action && write_strobe_q[0]) action_q[7:0] <= write_data_q[7:0];
      if (write_action && write_strobe_q[1]) action_q[ACTION_W-1:8] <= write_data_q[ACTION_W-1:8];
    end
  end

  // Hand a command over and collect its result
  // A done toggle with nothing pending belongs to a command that an AXI reset orphaned, and is
  // dropped. The engine drops busy at the edge of the toggle, so a new start cannot overtake it.
  // A core reset also clears the toggle, and engine_ready falls first, so the abort comes first.
  // Only an insert's end copies the moves, which are those of the last insert.
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      start_q <= 1'b0;
      pending_q <= 1'b0;
      result_q <= RESULT_NONE;
      moves_q <= '0;
      cycles_q <= '0;
    end else begin
      start_q <= write_commit && starts;
      if (write_commit && starts) begin
        pending_q <= 1'b1;
      end else if (pending_q && !engine_ready) begin
        pending_q <= 1'b0;
        result_q <= RESULT_ABORTED;
      end else if (pending_q && finished) begin
        pending_q <= 1'b0;
        result_q <= engine_result;
        if (command_q == CMD_INSERT) moves_q <= engine_moves;
        cycles_q <= engine_cycles;
      end
    end
  end

  always_ff @(posedge aclk) begin
    if (write_commit && starts) command_q <= write_data_q[1:0];
  end

  // Pass a clear of the error log to the engine
  // The engine acts on it in the first clk cycle of the two that it is high.
  always_ff @(posedge aclk) begin
    if (!aresetn) clear_q <= 1'b0;
    else clear_q <= write_commit && clears;
  end

  assign start = start_q;
  assign command = command_q;
  assign clear_log = clear_q;
  assign key = key_q;
  assign action = action_q;

  // Accept a read and select its register
  logic        read_take;
  logic [9:0]  read_reg_q;
  logic [31:0] read_value;
  logic        read_error;

  assign axi_arready = read_ready_q && live && rst_n;
  assign read_take = axi_arready && axi_arvalid;

  always_ff @(posedge aclk) begin
    if (!read_ready_q) read_reg_q <= axi_araddr[11:2];
  end

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (read_reg_q)
      REG_ID:        read_value = ID_VALUE;
      REG_CTRL:      read_value = '0;
      REG_STATUS:    read_value = {20'b0, moves_q, result_q, 2'b0, engine_ready, busy};
      REG_CYCLES:    read_value = {16'b0, cycles_q};
      REG_KEY0:      read_value = key_q[31:0];
      REG_KEY1:      read_value = key_q[63:32];
      REG_KEY2:      read_value = key_q[95:64];
      REG_KEY3:      read_value = {24'b0, key_q[KEY_W-1:96]};
      REG_ACTION:    read_value = {17'b0, action_q};
      REG_BIST_FAIL: read_value = bist_fail_q;
      REG_ERR_LOG:   read_value = {error_count_q, 1'b0, error_location_q, error_valid_q};
      default:       read_error = 1'b1;
    endcase
  end

  always_ff @(posedge aclk) begin
    read_ready_q <= axi_arvalid && !read_take && !rvalid_q;
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      rvalid_q <= 1'b0;
      rerror_q <= 1'b0;
      rdata_q <= '0;
    end else if (read_take) begin
      rvalid_q <= 1'b1;
      rerror_q <= read_error;
      rdata_q <= read_value;
    end else if (axi_rready) begin
      rvalid_q <= 1'b0;
      rerror_q <= 1'b0;
      rdata_q <= '0;
    end
  end

  assign axi_rvalid = rvalid_q;
  assign axi_rresp = {rerror_q, 1'b0};
  assign axi_rdata = rdata_q;

endmodule
