module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // each bit of the first stage may resolve to the value that d had at the previous edge
  (* anyseq *) logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    d_last <= d;
    meta <= (d & ~late) | (d_last & late);
    q <= meta;
  end

endmodule
