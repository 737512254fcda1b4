// ============================================================================
// pcl_ram.sv : single-port RAM wrapper
// ============================================================================

module pcl_ram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             chip_enable,
  input  logic             write_enable,
  input  logic [7:0]       address,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  if (WIDTH == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (chip_enable)
    );
  end else begin : g_256x64
    fakeram_256x64 u_macro (
      .rd_out  (read_data),
      .addr_in (address),
      .we_in   (write_enable),
      .wd_in   (write_data),
      .clk     (clk),
      .ce_in   (chip_enable)
    );
  end

endmodule
