// ============================================================================
// pcl_pbus_stage.sv : one register stage of the packet bus
// ============================================================================

module pcl_pbus_stage #(
  parameter int WIDTH = pcl_pkg::PBUS_WIDTH
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // No reset, so the bus keeps its delay through a reset
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
