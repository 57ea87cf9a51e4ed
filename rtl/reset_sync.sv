module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage;

  // plain flops, because the scan flops have no asynchronous reset
  always_ff @(posedge clk) begin
    stage <= !reset_n;
    reset <= stage;
  end

endmodule
