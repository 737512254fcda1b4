// ============================================================================
// pcl_pipe_buffer.sv : shift buffer with registered ready
// ============================================================================

module pcl_pipe_buffer #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] filled_next;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             push;
  logic             pop;

  assign push      = in_valid & in_ready;
  assign pop       = filled[0] & out_ready;
  assign out_valid = filled[0];
  assign out_data  = entry[0];

  // Occupancy, kept as a thermometer code
  always_comb begin
    shifted     = pop ? (filled >> 1) : filled;
    filled_next = push ? {shifted[DEPTH-2:0], 1'b1} : shifted;
  end

  // Ready clears with ready_rst_n, which leads rst_n by one edge at a port,
  // so that no beat transfers into the buffer at the edge that clears it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled   <= '0;
      in_ready <= 1'b0;
    end else begin
      filled   <= filled_next;
      in_ready <= ready_rst_n & ~filled_next[DEPTH-1];
    end
  end

  // Entries move towards the head, the head drives the output. An entry
  // that is empty or being shifted loads whether or not a word is pushed,
  // which keeps in_valid off the data enables and out_ready one gate away.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] next_word;

    assign load = out_ready | ~filled[i];

    if (i < DEPTH - 1) begin : g_shift
      assign next_word = filled[i+1] ? entry[i+1] : in_data;
    end else begin : g_tail
      assign next_word = in_data;
    end

    always_ff @(posedge clk) begin
      if (load) begin
        entry[i] <= next_word;
      end
    end
  end

endmodule
