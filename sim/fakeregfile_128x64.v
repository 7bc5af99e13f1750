module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // +fakeregfile_128x64_addr_stuck0=BIT holds that address bit at 0 on both ports, so two words share one row, a fault for BIST
  // +fakeregfile_128x64_addr_stuck0_from_ns=NS holds it only from that time on, so that a later march meets a fault that an earlier one missed
  integer stuck_bit;
  integer stuck_from_ns;
  reg [6:0] stuck_mask;
  wire [6:0] raddr;
  wire [6:0] waddr;

  initial begin
    stuck_mask = {7{1'b0}};
    if ($value$plusargs("fakeregfile_128x64_addr_stuck0=%d", stuck_bit)) begin
      if ($value$plusargs("fakeregfile_128x64_addr_stuck0_from_ns=%d", stuck_from_ns))
        #(stuck_from_ns);
      stuck_mask[stuck_bit] = 1'b1;
    end
  end

  assign raddr = raddr_in & ~stuck_mask;
  assign waddr = waddr_in & ~stuck_mask;

  // a read and a write of one address in one cycle return the old word
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr] <= (mem[waddr] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
