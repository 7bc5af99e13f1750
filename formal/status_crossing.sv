module status_crossing (
  input logic        clk,
  input logic        tck,
  input logic        tms,
  input logic        tdi,
  input logic [7:0]  bist_idle,
  input logic        march_end,
  input logic [47:0] march_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  localparam logic [3:0] RESET = 4'd0;
  localparam logic [3:0] RUN_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  // both resets held over three edges of each clock, tck counted once the core is reset
  logic [1:0] clk_edges = 2'd0;
  logic [1:0] tck_edges = 2'd0;
  logic released;

  always_ff @(posedge clk)
    if (clk_edges != 2'd3)
      clk_edges <= clk_edges + 2'd1;

  always_ff @(posedge tck)
    if (tck_edges != 2'd3 && clk_edges != 2'd0)
      tck_edges <= tck_edges + 2'd1;

  assign released = clk_edges == 2'd3 && tck_edges == 2'd3;

  logic tdo;
  logic bist_hold;
  logic bist_run;
  logic [7:0] bist_done;
  logic [47:0] bist_fail;

  test_access dut (
    .clk       (clk),
    .rst_n     (released),
    .tck       (tck),
    .trst_n    (released),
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
  // A march ends at any edge while bist_run stands, and done falls at the edge after bist_run.
  // The fail bits change only while done is low, and the reference keeps those of the last march
  // that ended while bist_run stood.
  logic slices_done;
  logic [47:0] slices_fail;
  logic [47:0] reference_fail;

  always_ff @(posedge clk) begin
    slices_done <= released && bist_run && (slices_done || march_end);
    if (!released)
      slices_fail <= '0;
    else if (!slices_done)
      slices_fail <= march_fail;
    if (!released)
      reference_fail <= '0;
    else if (slices_done && bist_run)
      reference_fail <= slices_fail;
  end

  assign bist_done = {8{slices_done}};
  assign bist_fail = slices_fail;

  // tap state and instruction from the pins
  logic [3:0] tap_state;
  logic [3:0] tap_next;
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_comb begin
    case (tap_state)
      RESET: tap_next = tms ? RESET : RUN_IDLE;
      RUN_IDLE: tap_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR: tap_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: tap_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: tap_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: tap_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: tap_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: tap_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: tap_next = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR: tap_next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR: tap_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: tap_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: tap_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: tap_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: tap_next = tms ? UPDATE_IR : SHIFT_IR;
      default: tap_next = tms ? SELECT_DR : RUN_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge released)
    if (!released)
      tap_state <= RESET;
    else
      tap_state <= tap_next;

  always_ff @(posedge tck)
    if (tap_state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (tap_state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};

  always_ff @(negedge tck or negedge released)
    if (!released)
      instruction <= IR_IDCODE;
    else if (tap_state == RESET)
      instruction <= IR_IDCODE;
    else if (tap_state == UPDATE_IR)
      instruction <= ir_shift;

  // BIST_STATUS scans, each bit read from tdo at the rising edge that shifts it out
  logic session;
  logic [5:0] index;
  logic read_done;
  logic read_busy;
  logic [47:0] capture_fail;
  logic [3:0] run_history;
  logic run_steady;
  logic fail_done;
  logic fail_march_end;
  logic fail_both;
  logic fail_run_start;

  always_ff @(posedge tck or negedge released) begin
    if (!released) begin
      session <= 1'b0;
      index <= '0;
      run_history <= '0;
      run_steady <= 1'b0;
      fail_done <= 1'b0;
      fail_march_end <= 1'b0;
      fail_both <= 1'b0;
      fail_run_start <= 1'b0;
    end else begin
      run_history <= {run_history[2:0], bist_run};
      if (tap_state == CAPTURE_DR) begin
        session <= instruction == IR_BIST_STATUS;
        index <= '0;
        capture_fail <= reference_fail;
        run_steady <= &run_history;
      end else if (tap_state == SHIFT_DR && session && index != 6'd50) begin
        index <= index + 6'd1;
        if (index == 6'd0)
          read_done <= tdo;
        if (index == 6'd1) begin
          read_busy <= tdo;
          fail_both <= fail_both || (read_done && tdo);
          fail_march_end <= fail_march_end || (run_steady && !read_done && !tdo);
        end
        if (index >= 6'd2) begin
          fail_done <= fail_done || (read_done && tdo != capture_fail[index - 6'd2]);
          fail_run_start <= fail_run_start || (read_busy && tdo);
        end
      end
    end
  end

`ifdef DONE_FAIL
  always_comb assert (!fail_done);
`endif
`ifdef MARCH_END
  always_comb assert (!fail_march_end);
`endif
`ifdef BOTH
  always_comb assert (!fail_both);
`endif
`ifdef RUN_START
  always_comb assert (!fail_run_start);
`endif
`ifdef REACH
  always_comb cover (session && index == 6'd3 && read_done && capture_fail != '0);
`endif

endmodule
