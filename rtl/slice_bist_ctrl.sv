module slice_bist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_hold,
  input  logic       bist_run,
  input  logic       traffic_idle,
  output logic       bist_idle,
  output logic       bist_done,
  output logic [5:0] bist_fail,
  output logic       accept_enable,
  output logic       sram_run,
  output logic [5:0] sram_clear,
  input  logic [5:0] sram_done,
  input  logic [5:0] sram_fail
);

  typedef enum logic [1:0] {
    CLEAR,
    IDLE,
    MARCH,
    DONE
  } state_t;

  state_t state;
  state_t state_next;
  logic clearing;
  logic clear_done;
  logic march_done;

  assign clear_done = &sram_done[2:0];
  assign march_done = &sram_done;

  // A march keeps running after bist_run falls, so that traffic never
  // resumes on a table that still holds march data.
  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (clear_done)
          state_next = IDLE;
      end

      IDLE: begin
        if (bist_run)
          state_next = MARCH;
      end

      MARCH: begin
        if (march_done && bist_run)
          state_next = DONE;
        else if (march_done)
          state_next = IDLE;
      end

      DONE: begin
        if (!bist_run)
          state_next = IDLE;
      end

      default: begin
        state_next = CLEAR;
      end
    endcase
  end

  // every core reset clears the tables that traffic reads. bist_idle is low
  // outside IDLE, so that a new run waits for a march cut short to end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      clearing <= 1'b1;
      sram_run <= 1'b0;
      bist_done <= 1'b0;
      bist_idle <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      state <= state_next;
      clearing <= (state_next == CLEAR);
      sram_run <= (state_next == MARCH) || (state_next == DONE);
      bist_done <= (state_next == DONE);
      bist_idle <= traffic_idle && (state_next == IDLE);
      accept_enable <= (state_next == IDLE) && !bist_hold;
    end
  end

  assign sram_clear = {3'b000, {3{clearing}}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= '0;
    else if (state == MARCH && march_done)
      bist_fail <= sram_fail;
  end

endmodule
