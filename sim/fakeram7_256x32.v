module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] mem [0:255];

  // +fakeram7_256x32_addr_stuck0=BIT holds that address bit at 0, so two words share one row, a fault for BIST
  // +fakeram7_256x32_addr_stuck0_from_ns=NS holds it only from that time on, so that a later march meets a fault that an earlier one missed
  integer stuck_bit;
  integer stuck_from_ns;
  reg [7:0] stuck_mask;
  wire [7:0] addr;

  initial begin
    stuck_mask = {8{1'b0}};
    if ($value$plusargs("fakeram7_256x32_addr_stuck0=%d", stuck_bit)) begin
      if ($value$plusargs("fakeram7_256x32_addr_stuck0_from_ns=%d", stuck_from_ns))
        #(stuck_from_ns);
      stuck_mask[stuck_bit] = 1'b1;
    end
  end

  assign addr = addr_in & ~stuck_mask;

  // a write replaces the word and puts the old word on rd_out
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr] <= wd_in;
      rd_out <= mem[addr];
    end
  end

endmodule
