// ============================================================================
// pcl_reset_pipe.sv : reset register chain of the top
// ============================================================================

module pcl_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic lane_rst_n,
  output logic ready_rst_n,
  output logic early_rst_n,
  output logic top_rst_n
);

  import pcl_pkg::*;

  // Plain shift chain, so reset enters and leaves every level at one edge
  logic [RESET_DEPTH-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[RESET_DEPTH-2:0], rst_n};
  end

  // The lane adds its own two registers after lane_rst_n
  assign lane_rst_n  = stage[RESET_DEPTH-3];
  assign ready_rst_n = stage[RESET_DEPTH-3];
  assign early_rst_n = stage[RESET_DEPTH-2];
  assign top_rst_n   = stage[RESET_DEPTH-1];

endmodule
