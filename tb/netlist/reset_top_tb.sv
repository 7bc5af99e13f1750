`timescale 1ns/1ps

module reset_top_tb;

  localparam int SLICES = 8;
  localparam real CLK_PERIOD = 0.888889;
  localparam real TCK_PERIOD = 20.0;
  localparam int RESET_EDGES = 8;
  localparam int CHECK_EDGES = 400;
  localparam int CONTROLS = 2 * SLICES + 1;

  logic clk;
  logic rst_n;
  logic tck;
  logic trst_n;
  wire tdo;
  wire [SLICES-1:0] din_ready;
  wire [SLICES-1:0] dout_valid;
  wire [7:0] scan_out;

  // every input low except tms, which holds the TAP in Test-Logic-Reset
  macsec_top dut (
    .clk(clk), .rst_n(rst_n),
    .din0_data(160'h0), .din0_valid(1'b0), .din0_ready(din_ready[0]),
    .din1_data(160'h0), .din1_valid(1'b0), .din1_ready(din_ready[1]),
    .din2_data(160'h0), .din2_valid(1'b0), .din2_ready(din_ready[2]),
    .din3_data(160'h0), .din3_valid(1'b0), .din3_ready(din_ready[3]),
    .din4_data(160'h0), .din4_valid(1'b0), .din4_ready(din_ready[4]),
    .din5_data(160'h0), .din5_valid(1'b0), .din5_ready(din_ready[5]),
    .din6_data(160'h0), .din6_valid(1'b0), .din6_ready(din_ready[6]),
    .din7_data(160'h0), .din7_valid(1'b0), .din7_ready(din_ready[7]),
    .dout0_data(), .dout0_valid(dout_valid[0]), .dout0_credit(1'b0),
    .dout1_data(), .dout1_valid(dout_valid[1]), .dout1_credit(1'b0),
    .dout2_data(), .dout2_valid(dout_valid[2]), .dout2_credit(1'b0),
    .dout3_data(), .dout3_valid(dout_valid[3]), .dout3_credit(1'b0),
    .dout4_data(), .dout4_valid(dout_valid[4]), .dout4_credit(1'b0),
    .dout5_data(), .dout5_valid(dout_valid[5]), .dout5_credit(1'b0),
    .dout6_data(), .dout6_valid(dout_valid[6]), .dout6_credit(1'b0),
    .dout7_data(), .dout7_valid(dout_valid[7]), .dout7_credit(1'b0),
    .tck(tck), .trst_n(trst_n), .tms(1'b1), .tdi(1'b0), .tdo(tdo),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] control = {tdo, dout_valid, din_ready};

  function automatic string control_name(int i);
    if (i < SLICES)
      return $sformatf("din%0d_ready", i);
    if (i < 2 * SLICES)
      return $sformatf("dout%0d_valid", i - SLICES);
    return "tdo";
  endfunction

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // trst_n for one tck period, at the start of the core reset
  initial begin
    trst_n = 1'b0;
    #(TCK_PERIOD);
    trst_n = 1'b1;
  end

  initial begin
    int unknown;
    int ready_edge;
    bit reported [CONTROLS];

    unknown = 0;
    ready_edge = -1;
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    for (int edge_number = 1; edge_number <= CHECK_EDGES; edge_number++) begin
      @(negedge clk);
      for (int i = 0; i < CONTROLS; i++)
        if ($isunknown(control[i])) begin
          unknown++;
          if (!reported[i])
            $display("ERROR %s is %b at edge %0d after reset", control_name(i), control[i], edge_number);
          reported[i] = 1;
        end
      if (ready_edge < 0 && din_ready === '1)
        ready_edge = edge_number;
    end

    if (unknown != 0)
      $fatal(1, "FOUR-STATE FAIL: top, %0d unknown samples of %0d control outputs in %0d edges after reset",
             unknown, CONTROLS, CHECK_EDGES);
    $display("FOUR-STATE PASS: top, %0d control outputs known for %0d edges after reset, every din_ready high from edge %0d",
             CONTROLS, CHECK_EDGES, ready_edge);
    $finish;
  end

endmodule
