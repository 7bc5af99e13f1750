`timescale 1ns/1ps

module bist_slice_tb;

  localparam real PERIOD = 0.888889;
  localparam int RESET_EDGES = 8;
  localparam int READY_LIMIT = 3000;
  localparam int IDLE_LIMIT = 200;
  localparam int MARCH_LIMIT = 20000;

  logic clk;
  logic rst_n;
  logic bist_hold;
  logic bist_run;
  wire din_ready;
  wire dout_valid;
  wire bist_idle;
  wire bist_done;
  wire [5:0] bist_fail;
  wire [7:0] scan_out;

  // the top's side held quiet, BIST driven as the top's sequencer would
  macsec_slice dut (
    .clk(clk), .rst_n(rst_n), .slice_id(3'd0),
    .din_data(160'h0), .din_valid(1'b0), .din_ready(din_ready),
    .dout_data(), .dout_valid(dout_valid), .dout_credit(1'b0),
    .pnreq_valid(), .pnreq_bank(), .pnreq_row(), .pnreq_xpn(), .pnreq_read(), .pnreq_tag(),
    .pnreq_credit(8'h00),
    .pnrsp_valid(1'b0), .pnrsp_tag(6'h0), .pnrsp_pn(64'h0), .pnrsp_rekey(1'b0), .pnrsp_exhausted(1'b0),
    .bankreq_valid(1'b0), .bankreq_row(7'h0), .bankreq_xpn(1'b0), .bankreq_read(1'b0), .bankreq_tag(6'h0),
    .bankrsp_valid(), .bankrsp_tag(), .bankrsp_pn(), .bankrsp_rekey(), .bankrsp_exhausted(),
    .cfgup_valid(), .cfgup_last(), .cfgup_data(), .cfgup_ready(1'b0),
    .cfgbc_valid(1'b0), .cfgbc_src(3'h0), .cfgbc_table(2'h0), .cfgbc_addr(10'h0), .cfgbc_data(128'h0),
    .bist_hold(bist_hold), .bist_idle(bist_idle), .bist_run(bist_run), .bist_done(bist_done), .bist_fail(bist_fail),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  int edges;
  int errors;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  always @(posedge clk)
    edges <= edges + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edges, message);
  endfunction

  function automatic string macro_name(int k);
    string kinds [6] = '{"SecY map", "secure channel table", "PN bank", "reorder buffer word 0",
                         "reorder buffer word 1", "reorder buffer word 2"};
    return $sformatf("macro %0d (%s)", k, kinds[k]);
  endfunction

  typedef enum {READY, IDLE, DONE} output_t;

  function automatic logic probe(output_t which);
    case (which)
      READY: return din_ready;
      IDLE: return bist_idle;
      default: return bist_done;
    endcase
  endfunction

  task automatic wait_for(output_t which, int limit, string what);
    int stop;
    stop = edges + limit;
    while (probe(which) !== 1'b1 && edges < stop)
      @(posedge clk);
    if (probe(which) !== 1'b1)
      fail($sformatf("%s is %b after %0d edges", what, probe(which), limit));
  endtask

  initial begin
    logic [5:0] expected_fail;
    int started;
    int march_edges;

    errors = 0;
    edges = 0;
    expected_fail = '0;
    if ($value$plusargs("expect_fail=%b", expected_fail))
      $display("expecting fail bits %b", expected_fail);

    rst_n = 1'b0;
    bist_hold = 1'b0;
    bist_run = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_for(READY, READY_LIMIT, "din_ready after reset");
    if (bist_done !== 1'b0 || bist_fail !== '0)
      fail($sformatf("after reset: done %b fail %b", bist_done, bist_fail));

    // hold, then run once the slice is idle
    @(negedge clk);
    bist_hold = 1'b1;
    repeat (16) @(posedge clk);
    if (din_ready !== 1'b0)
      fail($sformatf("din_ready %b under bist_hold", din_ready));
    wait_for(IDLE, IDLE_LIMIT, "bist_idle under bist_hold");
    @(negedge clk);
    bist_run = 1'b1;
    started = edges;
    wait_for(DONE, MARCH_LIMIT, "bist_done");
    march_edges = edges - started;
    $display("bist_done %0d edges after bist_run, fail bits %b", march_edges, bist_fail);

    for (int k = 0; k < 6; k++)
      if (bist_fail[k] !== expected_fail[k])
        fail($sformatf("%s reads %b, expected %b", macro_name(k), bist_fail[k], expected_fail[k]));

    // withdrawal returns the slice to traffic
    @(negedge clk);
    bist_run = 1'b0;
    bist_hold = 1'b0;
    repeat (4) @(posedge clk);
    if (bist_done !== 1'b0)
      fail($sformatf("bist_done %b after bist_run fell", bist_done));
    if (bist_fail !== expected_fail)
      fail($sformatf("fail bits %b after withdrawal, expected to hold %b", bist_fail, expected_fail));
    wait_for(READY, 16, "din_ready after withdrawal");

    if (errors != 0)
      $fatal(1, "BIST FAIL: slice, %0d errors, fail bits %b", errors, bist_fail);
    $display("BIST PASS: slice, 6 macros, fail bits %b as expected, done after %0d edges",
             bist_fail, march_edges);
    $finish;
  end

endmodule
