// Command repeater (T2), placed in the strip under its bank
module agg_repeater (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [9:0]  in_series,
  input  logic [11:0] in_bucket,
  input  logic [31:0] in_value,
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [9:0]  cmd_series,
  output logic [11:0] cmd_bucket,
  output logic [31:0] cmd_value
);

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_valid <= 1'b0;
    end else begin
      cmd_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_kind   <= in_kind;
    cmd_series <= in_series;
    cmd_bucket <= in_bucket;
    cmd_value  <= in_value;
  end

endmodule
