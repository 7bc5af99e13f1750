module cfg_hub
  import macsec_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_SLICES-1:0]            cfgup_valid,
  input  logic [NUM_SLICES-1:0]            cfgup_last,
  input  logic [NUM_SLICES-1:0][31:0]      cfgup_data,
  output logic [NUM_SLICES-1:0]            cfgup_ready,

  output logic                             cfgbc_valid,
  output logic [2:0]                       cfgbc_src,
  output logic [1:0]                       cfgbc_table,
  output logic [9:0]                       cfgbc_addr,
  output logic [127:0]                     cfgbc_data,

  output logic [NUM_SLICES-1:0]            bank_block
);

  localparam int N = NUM_SLICES;

  logic                busy;
  logic                take;
  logic                take_last;
  logic [31:0]         beat_data;
  logic [2:0]          beat;
  logic [N-1:0]        pick;
  logic [N-1:0]        pick_above;
  logic [2:0]          pick_source;
  logic [2:0]          source;
  logic [N-1:0]        priority_mask;

  assign busy = |cfgup_ready;
  assign take = |(cfgup_valid & cfgup_ready);
  assign take_last = |(cfgup_valid & cfgup_ready & cfgup_last);

  // beat of the selected uplink
  always_comb begin
    beat_data = '0;
    for (int s = 0; s < N; s++) begin
      if (cfgup_ready[s]) begin
        beat_data = beat_data | cfgup_data[s];
      end
    end
  end

  // round robin over waiting uplinks
  xbar_arbiter #(
    .N (N)
  ) u_arbiter (
    .request       (cfgup_valid),
    .priority_mask (priority_mask),
    .grant         (pick)
  );

  assign pick_above[0] = 1'b0;

  for (genvar i = 1; i < N; i++) begin : g_above
    assign pick_above[i] = |pick[i-1:0];
  end

  always_comb begin
    pick_source = '0;
    for (int s = 0; s < N; s++) begin
      if (pick[s]) begin
        pick_source = pick_source | 3'(s);
      end
    end
  end

  // uplink selection
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfgup_ready <= '0;
      priority_mask <= '1;
      beat <= '0;
    end else if (!busy) begin
      if (|cfgup_valid) begin
        cfgup_ready <= pick;
        priority_mask <= pick_above;
      end
      beat <= '0;
    end else if (take) begin
      if (take_last) begin
        cfgup_ready <= '0;
      end
      beat <= beat + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!busy && |cfgup_valid) begin
      source <= pick_source;
    end
  end

  // Each beat is registered behind the uplink multiplexer, so the uplinks' wires end in these
  // flops and not in the enables of the whole broadcast word.
  logic        beat_valid;
  logic        beat_last;
  logic [2:0]  beat_index;
  logic [31:0] beat_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_valid <= take;
      beat_last <= take_last;
    end
  end

  always_ff @(posedge clk) begin
    beat_index <= beat;
    beat_word <= beat_data;
  end

  // word assembly
  logic [1:0]  header_table;
  logic [9:0]  header_addr;
  logic [95:0] gathered;

  // The broadcast registers load with the last beat and hold until the next write's last beat,
  // well after the slices have captured them.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      case (beat_index)
        3'd0: begin
          header_table <= beat_word[31:30];
          header_addr <= beat_word[29:20];
        end
        3'd1: gathered[31:0] <= beat_word;
        3'd2: gathered[63:32] <= beat_word;
        3'd3: gathered[95:64] <= beat_word;
        default: begin
          cfgbc_src <= source;
          cfgbc_table <= header_table;
          cfgbc_addr <= header_addr;
          cfgbc_data <= {beat_word, gathered};
        end
      endcase
    end
  end

  // The owning bank's block comes a cycle after the last beat is registered and the broadcast
  // two cycles after the block. The match takes two cycles, so the slot that the block empties
  // reaches the bank's request register together with the broadcast.
  logic [1:0] announce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce <= '0;
      cfgbc_valid <= 1'b0;
      bank_block <= '0;
    end else begin
      announce <= {announce[0], beat_last};
      cfgbc_valid <= announce[1];
      for (int b = 0; b < N; b++) begin
        bank_block[b] <= beat_last && header_table == TABLE_PN && header_addr[2:0] == 3'(b);
      end
    end
  end

  // a broadcast's registers are not reloaded before it has left, checked once reset has been
  // applied, since before it the registers hold whatever they powered up with
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && checking) begin
      assert (!(beat_last && announce != '0))
        else $error("cfg_hub: a write's last beat arrived while the previous broadcast was pending");
    end
  end

endmodule
