// Valid flip-flops of the table, read in B2 and updated from the B3 decision
module agg_bank_valid #(
  parameter int WAYS     = 4,
  parameter int WAY_BITS = 2
) (
  input  logic                clk,
  input  logic                reset,
  input  logic [7:0]          read_set,
  input  logic                set_entry,
  input  logic                clear_entry,
  input  logic [7:0]          update_set,
  input  logic [WAY_BITS-1:0] update_way,
  output logic [WAYS-1:0]     way_valid
);

  logic [WAYS-1:0][255:0] valid;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic way_selected;

    assign way_selected = (update_way == WAY_BITS'(w));
    assign way_valid[w] = valid[w][read_set];

    always_ff @(posedge clk) begin
      if (reset) begin
        valid[w] <= '0;
      end else if ((set_entry | clear_entry) & way_selected) begin
        valid[w][update_set] <= set_entry;
      end
    end
  end

endmodule
