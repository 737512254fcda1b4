// ============================================================================
// fakeram_256x128.v : behavioural model of the single-port RAM
// ============================================================================

// A write replaces the whole word. The read data of a write cycle is the old
// word, and the output is undefined after a cycle without chip enable.
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]     addr_in,
  input  wire           we_in,
  input  wire [127:0] wd_in,
  input  wire           clk,
  input  wire           ce_in
);

  reg [127:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
