// Merge (B3) and the forwarding scoreboard. The old entry comes from the source that
// B2 registered: a way, the entry now in B4, or the entry that landed in the previous
// cycle, and no source gives the empty entry of an allocation. The merged entry is
// written in B4 and then kept one more cycle for reads issued before it landed.
module agg_bank_merge #(
  parameter int WAYS     = 4,
  parameter int WAY_BITS = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic [WAYS+1:0]          b3_source,
  input  logic [WAYS-1:0][223:0]   way_data,
  input  logic                     b3_write,
  input  logic                     b3_alloc,
  input  logic [7:0]               b3_set,
  input  logic [WAY_BITS-1:0]      b3_way,
  input  logic [9:0]               b3_series,
  input  logic [11:0]              b3_bucket,
  input  logic [31:0]              b3_value,
  output logic [223:0]             forward_data,
  output logic                     b4_valid,
  output logic                     b4_alloc,
  output logic [7:0]               b4_set,
  output logic [WAY_BITS-1:0]      b4_way,
  output logic [21:0]              b4_key,
  output logic [127:0]             b4_low,
  output logic [127:0]             b4_high,
  output logic                     landed_valid
);

  logic [223:0] b4_data;
  logic [223:0] landed_data;

  // forwarding mux
  always_comb begin
    forward_data = ({224{b3_source[WAYS]}} & b4_data) | ({224{b3_source[WAYS+1]}} & landed_data);
    for (int w = 0; w < WAYS; w++) begin
      forward_data = forward_data | ({224{b3_source[w]}} & way_data[w]);
    end
  end

  // old entry
  logic [31:0] old_count;
  logic [31:0] old_min;
  logic [31:0] old_max;
  logic [63:0] old_sum;
  logic [31:0] old_first;

  assign {old_first, old_sum, old_max, old_min, old_count} = forward_data[191:0];

  // empty entry
  logic first_load;

  assign first_load = (old_count == 32'd0);

  // count increment
  logic [31:0] count_step;
  logic [31:0] new_count;

  assign count_step = 32'd1;
  assign new_count  = old_count + count_step;

  // sum addend
  logic        addend_sign;
  logic [63:0] sum_addend;
  logic [63:0] new_sum;

  assign addend_sign = b3_value[31];
  assign sum_addend  = {{33{addend_sign}}, b3_value[30:0]};
  assign new_sum     = old_sum + sum_addend;

  // min and max selects
  logic        take_min;
  logic        take_max;
  logic [31:0] new_min;
  logic [31:0] new_max;

  assign take_min = first_load | (signed'(b3_value) < signed'(old_min));
  assign take_max = first_load | (signed'(b3_value) > signed'(old_max));
  assign new_min  = take_min ? b3_value : old_min;
  assign new_max  = take_max ? b3_value : old_max;

  // first load
  logic        take_first;
  logic [31:0] new_first;

  assign take_first = first_load;
  assign new_first  = take_first ? b3_value : old_first;

  // B4 entry
  always_ff @(posedge clk) begin
    if (reset) begin
      b4_valid     <= 1'b0;
      b4_alloc     <= 1'b0;
      landed_valid <= 1'b0;
    end else begin
      b4_valid     <= b3_write;
      b4_alloc     <= b3_alloc;
      landed_valid <= b4_valid;
    end
  end

  always_ff @(posedge clk) begin
    b4_set  <= b3_set;
    b4_way  <= b3_way;
    b4_key  <= {b3_bucket, b3_series};
    b4_data <= {b3_value, new_first, new_sum, new_max, new_min, new_count};
  end

  assign b4_low  = {b4_data[95:0], 10'b0, b4_key};
  assign b4_high = b4_data[223:96];

  // entry that landed in the previous cycle
  always_ff @(posedge clk) begin
    landed_data <= b4_data;
  end

endmodule
