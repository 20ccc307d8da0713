// Four-entry partial FIFO at a bank's par_* pins
module agg_partial_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        par_valid,
  output logic        par_ready,
  input  logic [9:0]  par_series,
  input  logic [11:0] par_bucket,
  input  logic [31:0] par_value,

  output logic [2:0]  count,
  output logic [9:0]  head_series,
  output logic [11:0] head_bucket,
  output logic [31:0] head_value,
  input  logic        pop,
  output logic        push
);

  logic [2:0] count_next;
  logic [1:0] write_select;
  logic [1:0] read_select;

  assign push = par_valid & par_ready;

  // entries
  logic [3:0]       entry_clk;
  logic [3:0][9:0]  entry_series;
  logic [3:0][11:0] entry_bucket;
  logic [3:0][31:0] entry_value;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_select == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [9:0]  series;
    logic [11:0] bucket;
    logic [31:0] value;

    always_ff @(posedge entry_clk[entry]) begin
      series <= par_series;
      bucket <= par_bucket;
      value  <= par_value;
    end

    assign entry_series[entry] = series;
    assign entry_bucket[entry] = bucket;
    assign entry_value[entry]  = value;
  end

  assign head_series = entry_series[read_select];
  assign head_bucket = entry_bucket[read_select];
  assign head_value  = entry_value[read_select];

  // occupancy
  assign count_next = count + {2'b0, push} - {2'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count        <= '0;
      write_select <= '0;
      read_select  <= '0;
      par_ready    <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_select <= write_select + 2'd1;
      end
      if (pop) begin
        read_select <= read_select + 2'd1;
      end
      par_ready <= (count_next != 3'd4);
    end
  end

  // Assertions sample on the falling edge. In simulation the reset synchronizer may
  // take its asynchronous set only at the first rising edge, and a check at that
  // edge would judge the random start state.
  assert property (@(negedge clk) disable iff (reset) pop |-> (count != 3'd0));

endmodule
