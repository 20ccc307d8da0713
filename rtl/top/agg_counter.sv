// 32-bit event counter, where an event in the cycle of a clear counts after it
module agg_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           value
);

  always_ff @(posedge clk) begin
    if (reset) begin
      value <= '0;
    end else begin
      // The clear selects after the adder to keep it off the carry chain.
      value <= clear ? 32'(step) : value + 32'(step);
    end
  end

endmodule
