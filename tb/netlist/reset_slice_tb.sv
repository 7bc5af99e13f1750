`timescale 1ns/1ps

module reset_slice_tb;

  localparam real PERIOD = 0.888889;
  localparam int RESET_EDGES = 8;
  localparam int CHECK_EDGES = 400;
  localparam int CONTROLS = 14;

  logic clk;
  logic rst_n;
  wire din_ready;
  wire dout_valid;
  wire pnreq_valid;
  wire bankrsp_valid;
  wire cfgup_valid;
  wire cfgup_last;
  wire bist_idle;
  wire bist_done;
  wire [5:0] bist_fail;
  wire [287:0] dout_data;
  wire [7:0] scan_out;

  // every input from the top held low
  macsec_slice dut (
    .clk(clk), .rst_n(rst_n), .slice_id(3'd0),
    .din_data(160'h0), .din_valid(1'b0), .din_ready(din_ready),
    .dout_data(dout_data), .dout_valid(dout_valid), .dout_credit(1'b0),
    .pnreq_valid(pnreq_valid), .pnreq_bank(), .pnreq_row(), .pnreq_xpn(), .pnreq_read(), .pnreq_tag(),
    .pnreq_credit(8'h00),
    .pnrsp_valid(1'b0), .pnrsp_tag(6'h0), .pnrsp_pn(64'h0), .pnrsp_rekey(1'b0), .pnrsp_exhausted(1'b0),
    .bankreq_valid(1'b0), .bankreq_row(7'h0), .bankreq_xpn(1'b0), .bankreq_read(1'b0), .bankreq_tag(6'h0),
    .bankrsp_valid(bankrsp_valid), .bankrsp_tag(), .bankrsp_pn(), .bankrsp_rekey(), .bankrsp_exhausted(),
    .cfgup_valid(cfgup_valid), .cfgup_last(cfgup_last), .cfgup_data(), .cfgup_ready(1'b0),
    .cfgbc_valid(1'b0), .cfgbc_src(3'h0), .cfgbc_table(2'h0), .cfgbc_addr(10'h0), .cfgbc_data(128'h0),
    .bist_hold(1'b0), .bist_idle(bist_idle), .bist_run(1'b0), .bist_done(bist_done), .bist_fail(bist_fail),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] control = {bist_fail, bist_done, bist_idle, cfgup_last, cfgup_valid,
                                 bankrsp_valid, pnreq_valid, dout_valid, din_ready};

  function automatic string control_name(int i);
    string names [8] = '{"din_ready", "dout_valid", "pnreq_valid", "bankrsp_valid",
                         "cfgup_valid", "cfgup_last", "bist_idle", "bist_done"};
    if (i < 8)
      return names[i];
    return $sformatf("bist_fail[%0d]", i - 8);
  endfunction

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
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
      if (ready_edge < 0 && din_ready === 1'b1)
        ready_edge = edge_number;
    end

    if (unknown != 0)
      $fatal(1, "FOUR-STATE FAIL: slice, %0d unknown samples of %0d control outputs in %0d edges after reset",
             unknown, CONTROLS, CHECK_EDGES);
    $display("FOUR-STATE PASS: slice, %0d control outputs known for %0d edges after reset, din_ready high from edge %0d",
             CONTROLS, CHECK_EDGES, ready_edge);
    $finish;
  end

endmodule
