// ============================================================================
// fakeregfile_64x64.v : behavioural model of the two-port register file
// ============================================================================

// The read port samples its address at the rising edge and drives the word
// after it. A read of the address that the write port writes at the same edge
// is undefined in the macro; this model returns the stored word inverted so
// that a design relying on it fails its tests.
module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire         ren_in,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire         wen_in,
  input  wire [63:0] wmask_in,
  input  wire         rclk,
  input  wire         wclk
);

  reg [63:0] memory [0:63];

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in && wen_in && raddr_in == waddr_in) begin
      rdata_out <= ~memory[raddr_in];
    end else if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
