module test_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        test_mode,
  output logic        tdo,
  output logic        bist_hold,
  output logic        bist_run,
  input  logic [7:0]  bist_idle,
  input  logic [7:0]  bist_done,
  input  logic [47:0] bist_fail
);

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0010;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;

  // tap states in the usual encoding
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] RESET = 4'hF;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    MARCH,
    DONE
  } bist_state_t;

  logic tap_clk;
  logic tap_rst_n;
  logic [3:0] tap_state;
  logic [3:0] tap_next;
  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic [49:0] dr_shift;
  logic request;
  logic run_tck;
  logic fail_valid_tck;
  logic busy_tck;
  logic done_tck;
  logic run_seen;

  bist_state_t bist_state;
  logic request_core;
  logic request_seen;
  logic all_idle;
  logic all_done;
  logic [3:0] settle_count;
  logic run_core;
  logic fail_valid_core;
  logic [47:0] fail_core;

  // tap clock and reset, taken over by scan in test mode
  clock_mux u_tap_clock (
    .clk0    (tck),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (tap_clk)
  );

  assign tap_rst_n = trst_n | test_mode;

  // tap controller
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
      UPDATE_IR: tap_next = tms ? SELECT_DR : RUN_IDLE;
      default: tap_next = RESET;
    endcase
  end

  always_ff @(posedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tap_state <= RESET;
    else
      tap_state <= tap_next;
  end

  // instruction register
  always_ff @(posedge tap_clk) begin
    if (tap_state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (tap_state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // update registers load on the falling edge, as IEEE 1149.1 requires
  always_ff @(negedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      instruction <= IR_IDCODE;
    else if (tap_state == RESET)
      instruction <= IR_IDCODE;
    else if (tap_state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // data registers share one shift register, its length set by the instruction
  always_ff @(posedge tap_clk) begin
    if (tap_state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift[31:0] <= macsec_pkg::IDCODE;
        IR_BIST_CTRL: dr_shift[0] <= request;
        IR_BIST_STATUS: dr_shift <= {fail_core & {48{fail_valid_tck}}, busy_tck, done_tck};
        default: dr_shift[0] <= 1'b0;
      endcase
    end else if (tap_state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift <= {tdi, dr_shift[49:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // bist request, withdrawn by every tap reset
  always_ff @(negedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      request <= 1'b0;
    else if (tap_state == RESET)
      request <= 1'b0;
    else if (tap_state == UPDATE_DR && instruction == IR_BIST_CTRL)
      request <= dr_shift[0];
  end

  always_ff @(negedge tap_clk or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tdo <= 1'b0;
    else if (tap_state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (tap_state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

  // status into tck
  // run_core and fail_valid_core step one bit at a time (idle 00, busy 01,
  // done 11, and 01 again for a new run), so a capture reads the code from
  // before or after a step. fail_core is not synchronized. It loads a cycle
  // before fail_valid_core rises and changes only while that is low.
  sync_2ff #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (tap_clk),
    .d   ({fail_valid_core, run_core}),
    .q   ({fail_valid_tck, run_tck})
  );

  assign busy_tck = run_tck && !fail_valid_tck;

  // The code stays at done after a withdrawal, so done reads 1 only once the
  // standing request has been seen busy.
  always_ff @(posedge tap_clk) begin
    run_seen <= request && (run_seen || busy_tck);
  end

  assign done_tck = fail_valid_tck && run_seen;

  // request into clk
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // Follow the request through reset, so that a request already high when
  // the core leaves reset is not taken as a new rise.
  always_ff @(posedge clk) begin
    request_seen <= request_core;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_idle <= 1'b0;
      all_done <= 1'b0;
    end else begin
      all_idle <= &bist_idle;
      all_done <= &bist_done;
    end
  end

  // bist sequence
  // The settle count covers the slices' latency from bist_hold to a low
  // bist_idle, so that a descriptor taken just before the hold is seen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_state <= IDLE;
      settle_count <= '0;
      bist_hold <= 1'b0;
      bist_run <= 1'b0;
      run_core <= 1'b0;
      fail_valid_core <= 1'b0;
    end else begin
      case (bist_state)
        IDLE: begin
          settle_count <= '0;
          if (request_core && !request_seen) begin
            bist_state <= HOLD;
            bist_hold <= 1'b1;
            run_core <= 1'b1;
            fail_valid_core <= 1'b0;
          end
        end

        HOLD: begin
          if (settle_count != '1)
            settle_count <= settle_count + 1'b1;
          if (!request_core) begin
            bist_state <= IDLE;
            bist_hold <= 1'b0;
            run_core <= 1'b0;
          end else if (settle_count == '1 && all_idle) begin
            bist_state <= MARCH;
            bist_run <= 1'b1;
          end
        end

        MARCH: begin
          if (!request_core) begin
            bist_state <= IDLE;
            bist_hold <= 1'b0;
            bist_run <= 1'b0;
            run_core <= 1'b0;
          end else if (all_done) begin
            bist_state <= DONE;
          end
        end

        DONE: begin
          fail_valid_core <= 1'b1;
          if (!request_core) begin
            bist_state <= IDLE;
            bist_hold <= 1'b0;
            bist_run <= 1'b0;
          end
        end

        default: begin
          bist_state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (bist_state == MARCH && all_done)
      fail_core <= bist_fail;
  end

endmodule
