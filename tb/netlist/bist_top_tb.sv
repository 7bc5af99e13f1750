`timescale 1ns/1ps

module bist_top_tb;

  localparam int SLICES = 8;
  localparam int MACROS = 48;
  localparam real CLK_PERIOD = 0.888889;
  localparam real TCK_PERIOD = 20.0;
  localparam int READY_LIMIT = 3000;
  localparam int POLL_LIMIT = 40;

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h0C05E001;

  logic clk;
  logic rst_n;
  logic tck;
  logic trst_n;
  logic tms;
  logic tdi;
  wire tdo;
  wire [7:0] scan_out;
  wire [SLICES-1:0] din_ready;
  wire [SLICES-1:0] dout_valid;

  // traffic ports idle, test ports in functional mode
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
    .tck(tck), .trst_n(trst_n), .tms(tms), .tdi(tdi), .tdo(tdo),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'h00), .scan_out(scan_out)
  );

  longint edges;
  int errors;
  logic [47:0] expected_fail;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  always @(posedge clk)
    edges <= edges + 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at edge %0d: %s", edges, message);
  endfunction

  function automatic string macro_name(int m);
    string kinds [6] = '{"SecY map", "secure channel table", "PN bank", "reorder buffer word 0",
                         "reorder buffer word 1", "reorder buffer word 2"};
    return $sformatf("macro %0d (slice %0d, %s)", m, m / 6, kinds[m % 6]);
  endfunction

  // from Run-Test/Idle through one scan back to Run-Test/Idle, tdo sampled on the rising edge
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    int head;
    int steps;
    bit tms_value;
    head = instruction ? 4 : 3;
    steps = head + length + 2;
    data_out = '0;
    for (int i = 0; i < steps; i++) begin
      if (i < head)
        tms_value = i == 0 || (instruction && i == 1);
      else
        tms_value = i >= head + length - 1 && i < steps - 1;
      @(negedge tck);
      tms = tms_value;
      tdi = i >= head && i < head + length ? data_in[i - head] : 1'b0;
      @(posedge tck);
      if (i >= head && i < head + length)
        data_out[i - head] = tdo;
      else if (tdo !== 1'b0)
        fail($sformatf("tdo %b outside the shift states", tdo));
    end
  endtask

  task automatic tap_ir(logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1, 4, {60'h0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
  endtask

  task automatic bist_request(bit value, output logic captured);
    logic [63:0] out;
    tap_ir(IR_BIST_CTRL);
    tap_scan(0, 1, {63'h0, value}, out);
    captured = out[0];
  endtask

  task automatic bist_status(output logic done, output logic busy, output logic [47:0] fail_bits);
    logic [63:0] out;
    tap_ir(IR_BIST_STATUS);
    tap_scan(0, 50, 64'h0, out);
    done = out[0];
    busy = out[1];
    fail_bits = out[49:2];
  endtask

  task automatic wait_ready(string when);
    longint limit;
    limit = edges + READY_LIMIT;
    while (din_ready !== '1 && edges < limit)
      @(posedge clk);
    if (din_ready !== '1)
      fail($sformatf("din_ready %b, not all high %0d edges %s", din_ready, READY_LIMIT, when));
  endtask

  initial begin
    logic [63:0] word;
    logic captured;
    logic done;
    logic busy;
    logic [47:0] fail_bits;
    longint raised;
    longint done_edges;
    int polls;

    errors = 0;
    edges = 0;
    expected_fail = '0;
    if ($value$plusargs("expect_fail=%h", expected_fail))
      $display("expecting fail bits %h", expected_fail);

    // both resets, longer than their minimum
    rst_n = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready("after the core reset");

    @(negedge tck);
    tms = 1'b0;
    @(negedge tck);
    tap_scan(0, 32, 64'h0, word);
    if (word[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h, not %h", word[31:0], IDCODE));

    bist_status(done, busy, fail_bits);
    if (done !== 1'b0 || busy !== 1'b0 || fail_bits !== '0)
      fail($sformatf("status before BIST: done %b busy %b fail %h", done, busy, fail_bits));

    bist_request(1'b1, captured);
    raised = edges;
    if (captured !== 1'b0)
      fail($sformatf("request captured as %b before it was raised", captured));

    polls = 0;
    do begin
      bist_status(done, busy, fail_bits);
      polls++;
      if (done !== 1'b1 && fail_bits !== '0)
        fail($sformatf("fail bits %h before done", fail_bits));
    end while (done !== 1'b1 && polls < POLL_LIMIT);
    if (done !== 1'b1)
      fail($sformatf("not done after %0d status reads", polls));
    if (busy !== 1'b0)
      fail($sformatf("busy %b with done", busy));
    if (din_ready !== '0)
      fail($sformatf("din_ready %b with done", din_ready));
    done_edges = edges - raised;
    $display("done seen %0d edges after the request was raised, %0d status reads", done_edges, polls);

    for (int m = 0; m < MACROS; m++)
      if (fail_bits[m] !== expected_fail[m])
        fail($sformatf("%s reads %b, expected %b", macro_name(m), fail_bits[m], expected_fail[m]));
    for (int s = 0; s < SLICES; s++)
      $display("slice %0d status %b (bit 0 SecY map)", s, fail_bits[6 * s +: 6]);

    bist_request(1'b0, captured);
    if (captured !== 1'b1)
      fail($sformatf("request captured as %b while raised", captured));
    bist_status(done, busy, fail_bits);
    if (done !== 1'b0 || busy !== 1'b0 || fail_bits !== expected_fail)
      fail($sformatf("after withdrawal: done %b busy %b fail %h", done, busy, fail_bits));
    wait_ready("after the withdrawal");

    if (errors != 0)
      $fatal(1, "BIST FAIL: %0d errors, %0d of %0d macros failing", errors, $countones(fail_bits), MACROS);
    $display("BIST PASS: %0d macros read through the TAP, %0d failing as expected, done after %0d edges",
             MACROS, $countones(expected_fail), done_edges);
    $finish;
  end

endmodule
