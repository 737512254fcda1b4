// ============================================================================
// pcl_header_stage.sv : spine header register of one lane
// ============================================================================

module pcl_header_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_src_addr,
  input  logic [31:0] in_dst_addr,
  input  logic [15:0] in_src_port,
  input  logic [15:0] in_dst_port,
  input  logic [7:0]  in_proto,
  input  logic [7:0]  in_tag,
  output logic        out_valid,
  output logic [31:0] out_src_addr,
  output logic [31:0] out_dst_addr,
  output logic [15:0] out_src_port,
  output logic [15:0] out_dst_port,
  output logic [7:0]  out_proto,
  output logic [7:0]  out_tag
);

  // Valid, cleared in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Key
  always_ff @(posedge clk) begin
    out_src_addr <= in_src_addr;
    out_dst_addr <= in_dst_addr;
    out_src_port <= in_src_port;
    out_dst_port <= in_dst_port;
    out_proto    <= in_proto;
    out_tag      <= in_tag;
  end

endmodule
