// ============================================================================
// pcl_regfile.sv : two-port register file wrapper
// ============================================================================

module pcl_regfile #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 46
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data
);

  // Full-word writes only
  localparam logic [WIDTH-1:0] FULL_MASK = '1;

  if (DEPTH == 32 && WIDTH == 46) begin : g_32x46
    fakeregfile_32x46 u_macro (
      .rdata_out (read_data),
      .raddr_in  (read_address),
      .ren_in    (read_enable),
      .wdata_in  (write_data),
      .waddr_in  (write_address),
      .wen_in    (write_enable),
      .wmask_in  (FULL_MASK),
      .rclk      (clk),
      .wclk      (clk)
    );
  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64
    fakeregfile_64x64 u_macro (
      .rdata_out (read_data),
      .raddr_in  (read_address),
      .ren_in    (read_enable),
      .wdata_in  (write_data),
      .waddr_in  (write_address),
      .wen_in    (write_enable),
      .wmask_in  (FULL_MASK),
      .rclk      (clk),
      .wclk      (clk)
    );
  end else begin : g_128x64
    fakeregfile_128x64 u_macro (
      .rdata_out (read_data),
      .raddr_in  (read_address),
      .ren_in    (read_enable),
      .wdata_in  (write_data),
      .waddr_in  (write_address),
      .wen_in    (write_enable),
      .wmask_in  (FULL_MASK),
      .rclk      (clk),
      .wclk      (clk)
    );
  end

endmodule
