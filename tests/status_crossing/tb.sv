module tb;

  localparam realtime CLK_HALF = 0.4445;
  localparam realtime CLK_PERIOD = 2 * CLK_HALF;
  localparam realtime TCK_HALF = 10.0;

  // tck restarts this long after a clk edge, never on one
  localparam realtime TCK_PHASE = 0.12345;

  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // bits read at each capture: done, busy and the first fail bits
  localparam int FAIL_BITS = 3;
  localparam int READ_BITS = 2 + FAIL_BITS;
  localparam int LOOP_TCK = READ_BITS + 4;

  // The march ends one clk period later in each run, over one capture loop
  // and one tck period, so every tck edge of the loop has a run whose march
  // ends in the clk period before it.
  localparam int MARCH_BASE = 1000;
  localparam int RUNS = int'((LOOP_TCK + 1) * 2 * TCK_HALF / CLK_PERIOD) + 2;

  localparam int CAPTURE_LIMIT = 400;
  localparam int DONE_CAPTURES = 3;
  localparam int REPORT_LIMIT = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic bist_hold;
  logic bist_run;
  logic [7:0] bist_idle;
  logic [7:0] bist_done;
  logic [47:0] bist_fail;

  always #(CLK_HALF) clk = ~clk;

  test_access dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tck       (tck),
    .trst_n    (trst_n),
    .tms       (tms),
    .tdi       (tdi),
    .test_mode (1'b0),
    .tdo       (tdo),
    .bist_hold (bist_hold),
    .bist_run  (bist_run),
    .bist_idle (bist_idle),
    .bist_done (bist_done),
    .bist_fail (bist_fail)
  );

  // slices
  // The march ends march_cycles edges after bist_run rises, and done falls
  // with bist_run. The fail bits read the complement of the pattern until the
  // march ends, so a fail bit loaded early reads wrong.
  int march_cycles;
  logic [47:0] march_fail;
  int march_count;
  logic slices_done;
  logic [47:0] slices_fail;

  always_ff @(posedge clk) begin
    if (!bist_run) begin
      march_count <= 0;
      slices_done <= 1'b0;
    end else if (!slices_done) begin
      march_count <= march_count + 1;
      slices_done <= march_count + 1 == march_cycles;
    end

    if (!slices_done)
      slices_fail <= bist_run && march_count + 1 == march_cycles ? march_fail : ~march_fail;
  end

  assign bist_idle = {8{!bist_run}};
  assign bist_done = {8{slices_done}};
  assign bist_fail = slices_fail;

  // tap from the pins
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic ir_scan(input logic [3:0] code);
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++)
      tck_cycle(i == 3, code[i], unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  task automatic dr_scan_bit(input logic value);
    logic unused;
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b1, value, unused);
    tck_cycle(1'b1, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
  endtask

  // from Select-DR to Update-DR
  task automatic capture_status(output logic [READ_BITS-1:0] status);
    logic unused;
    tck_cycle(1'b0, 1'b0, unused);
    tck_cycle(1'b0, 1'b0, unused);
    for (int i = 0; i < READ_BITS; i++)
      tck_cycle(i == READ_BITS - 1, 1'b0, status[i]);
    tck_cycle(1'b1, 1'b0, unused);
  endtask

  // results
  string sweep_name;
  int failures;
  int failed_runs;
  int captures;
  int reports;

  task automatic report(input int run, input string message);
    failures++;
    if (reports < REPORT_LIMIT)
      $display("%s run %0d, march %0d clk: %s at %0.3f ns", sweep_name, run, march_cycles, message, $realtime);
    else if (reports == REPORT_LIMIT)
      $display("%s further failures not listed", sweep_name);
    reports++;
  endtask

  // one bist run, with BIST_STATUS captured back to back from before the march ends
  task automatic bist_run_once(input int run, input int cycles, input logic [47:0] pattern);
    logic [READ_BITS-1:0] status;
    logic done;
    logic busy;
    logic [FAIL_BITS-1:0] fail;
    logic busy_seen;
    int done_count;
    int count;
    int failures_before;
    logic unused;

    wait (!bist_run);
    march_cycles = cycles;
    march_fail = pattern;
    failures_before = failures;

    // tck stays low between runs and restarts at the same clk phase
    @(posedge clk);
    #(TCK_PHASE);

    tap_reset();
    ir_scan(IR_BIST_CTRL);
    dr_scan_bit(1'b1);
    ir_scan(IR_BIST_STATUS);
    tck_cycle(1'b1, 1'b0, unused);

    busy_seen = 1'b0;
    done_count = 0;
    count = 0;
    while (done_count < DONE_CAPTURES && count < CAPTURE_LIMIT) begin
      capture_status(status);
      count++;
      {fail, busy, done} = status;

      if (done && busy)
        report(run, "done 1 with busy 1");
      if (done && fail != pattern[FAIL_BITS-1:0])
        report(run, $sformatf("done 1 with fail bits %b, march ended with %b",
                              fail, pattern[FAIL_BITS-1:0]));
      if (busy && fail != '0)
        report(run, $sformatf("busy 1 with fail bits %b", fail));
      if (busy_seen && !busy && !done)
        report(run, "busy 0 and done 0 after busy");
      if (done && !busy_seen)
        report(run, "done 1 before any capture read busy");

      busy_seen = busy_seen || busy;
      if (done)
        done_count++;
      tck_cycle(done_count < DONE_CAPTURES && count < CAPTURE_LIMIT, 1'b0, unused);
    end
    captures += count;
    if (done_count < DONE_CAPTURES)
      report(run, $sformatf("done not read in %0d captures", count));

    // withdrawal
    ir_scan(IR_BIST_CTRL);
    dr_scan_bit(1'b0);
    ir_scan(IR_BIST_STATUS);
    tck_cycle(1'b1, 1'b0, unused);
    capture_status(status);
    tck_cycle(1'b0, 1'b0, unused);
    captures++;
    if (status != {pattern[FAIL_BITS-1:0], 2'b00})
      report(run, $sformatf("%b after the withdrawal, not %b",
                            status, {pattern[FAIL_BITS-1:0], 2'b00}));

    if (failures != failures_before)
      failed_runs++;
  endtask

  function automatic logic [47:0] run_pattern(input int run);
    logic [47:0] pattern;
    pattern = {16'(run * 40503), 16'(run * 12345 + 1), 16'(run * 977 + 3)};
    pattern[FAIL_BITS-1:0] = FAIL_BITS'(run % ((1 << FAIL_BITS) - 1) + 1);
    return pattern;
  endfunction

  initial begin
    int late_bit;

    if (!$value$plusargs("late_bit=%d", late_bit))
      late_bit = -1;
    #1;

    // a late bit that no synchronizer took would pass as a sweep without one
    if (dut.u_status_sync.late_bit != late_bit || dut.u_request_sync.late_bit != -1)
      $fatal(1, "BENCH FAIL late bit %0d not taken by u_status_sync alone", late_bit);
    sweep_name = late_bit < 0 ? "no late bit" : $sformatf("late bit %0d", late_bit);
    $display("status synchronizer width %0d", $bits(dut.u_status_sync.d));

    // resets
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(TCK_HALF);
    trst_n = 1'b1;
    #(TCK_HALF);

    for (int run = 0; run < RUNS; run++)
      bist_run_once(run, MARCH_BASE + run, run_pattern(run));

    if (failures == 0) begin
      $display("BENCH PASS %s: %0d runs, march end %0d to %0d clk, %0d captures",
               sweep_name, RUNS, MARCH_BASE, MARCH_BASE + RUNS - 1, captures);
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d of %0d runs failed, %0d failed checks in %0d captures",
               sweep_name, failed_runs, RUNS, failures, captures);
      $fatal(1);
    end
  end

endmodule
