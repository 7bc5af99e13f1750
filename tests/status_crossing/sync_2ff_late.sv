module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // +late_instance names the instance by the end of its path, and +late_bit
  // is an index into its own d. That bit of the first stage takes the value d
  // had at the previous edge, so it is one edge late at every transition.
  string path;
  string instance_name;
  int bit_index;
  int late_bit = -1;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] d_last;
  logic [WIDTH-1:0] meta;

  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("late_instance=%s", instance_name)
        && $value$plusargs("late_bit=%d", bit_index)
        && path.len() > instance_name.len()
        && path.substr(path.len() - instance_name.len() - 1, path.len() - 1) == {".", instance_name}) begin
      if (bit_index < 0 || bit_index >= WIDTH)
        $fatal(1, "%m: late bit %0d outside a width of %0d", bit_index, WIDTH);
      late_bit = bit_index;
    end
  end

  always_comb begin
    late = '0;
    if (late_bit >= 0)
      late[late_bit] = 1'b1;
  end

  always_ff @(posedge clk) begin
    d_last <= d;
    meta <= (d & ~late) | (d_last & late);
    q <= meta;
  end

endmodule
