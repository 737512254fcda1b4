// ============================================================================
// pcl_result_stage.sv : spine result register of one lane
// ============================================================================

module pcl_result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_rule,
  input  logic [3:0]  in_action,
  output logic        out_valid,
  output logic [11:0] out_rule,
  output logic [3:0]  out_action
);

  // Valid, cleared in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Rule and action
  always_ff @(posedge clk) begin
    out_rule   <= in_rule;
    out_action <= in_action;
  end

endmodule
