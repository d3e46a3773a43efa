// One stage fanned out to three copies from one input, as the top's command bus is
module copies_case (
  input  logic       clk,
  input  logic [3:0] d,
  output logic [3:0] q0,
  output logic [3:0] q1,
  output logic [3:0] q2
);

  logic [3:0] mid;

  srf_pipe #(.WIDTH(4)) u_mid   (.clk (clk), .d (d),   .q (mid));
  srf_pipe #(.WIDTH(4)) u_copy0 (.clk (clk), .d (mid), .q (q0));
  srf_pipe #(.WIDTH(4)) u_copy1 (.clk (clk), .d (mid), .q (q1));
  srf_pipe #(.WIDTH(4)) u_copy2 (.clk (clk), .d (mid), .q (q2));

endmodule
