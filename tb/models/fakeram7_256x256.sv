// SRAM bank model

module fakeram7_256x256 (
  output reg [255:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  // The bench sets preloads and faults in emt_tb_pkg, and follows every
  // stored word through its shadow copy and every read through its count
  // there.
  import emt_tb_pkg::*;

  reg [255:0] mem [0:255];
  integer bank;
  integer flips_done;
  integer preloads_done;

  // Find the bank from the instance name
  initial begin
    bank = mirror::bank_from_path($sformatf("%m"));
    flips_done = 0;
    preloads_done = 0;
  end

  always @(posedge clk) begin
    if (bank >= 0) bank_found[bank] <= 1'b1;

    // Load a table image from the bench
    if (bank >= 0 && preloads_done != preload_count) begin
      for (int a = 0; a < 256; a++) begin
        mem[a] <= preload_image[bank][a];
        shadow[bank][a] <= preload_image[bank][a];
      end
      preloads_done <= preload_count;
    end

    // Flip bits of one word until it is rewritten
    if (bank >= 0 && flips_done != flip_count[bank]) begin
      mem[flip_addr[bank]] <= mem[flip_addr[bank]] ^ flip_mask[bank];
      shadow[bank][flip_addr[bank]] <= mem[flip_addr[bank]] ^ flip_mask[bank];
      flips_done <= flip_count[bank];
    end

    // Write the whole word, or read it, on an enabled edge
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (bank >= 0) shadow[bank][addr_in] <= wd_in;
        rd_out <= 256'bx;
      end else begin
        rd_out <= mirror::stuck_view(bank, addr_in, mem[addr_in]);
        if (bank >= 0) begin
          read_count[bank] <= read_count[bank] + 1;
          read_addr[bank] <= addr_in;
        end
      end
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
