// Reset synchronizer: asserts at once with the port, releases two clock edges later.
// Its output is the active-high synchronous reset of the domain.
module ffx_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  assign reset = !stage2_n;

endmodule
