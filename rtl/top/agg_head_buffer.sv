// Two-entry record buffer at a bank's rec_* pins, feeding the merge pick
module agg_head_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic         rec_end,
  input  logic [9:0]   rec_series,
  input  logic [11:0]  rec_bucket,
  input  logic [31:0]  rec_count,
  input  logic [31:0]  rec_min,
  input  logic [31:0]  rec_max,
  input  logic [63:0]  rec_sum,
  input  logic [31:0]  rec_first,
  input  logic [31:0]  rec_last,

  output logic         head_valid,
  output logic         head_end,
  output logic [9:0]   head_series,
  output logic [235:0] head_payload,
  input  logic         pop
);

  logic         push;
  logic [235:0] payload_in;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_select;
  logic         read_select;

  assign push       = rec_valid & rec_ready;
  assign payload_in = {rec_bucket, rec_count, rec_last, rec_first, rec_sum, rec_max, rec_min};

  // entries
  logic [1:0]         entry_clk;
  logic [1:0]         entry_end;
  logic [1:0][9:0]    entry_series;
  logic [1:0][235:0]  entry_payload;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_select == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic         marker;
    logic [9:0]   series;
    logic [235:0] payload;

    always_ff @(posedge entry_clk[entry]) begin
      marker  <= rec_end;
      series  <= rec_series;
      payload <= payload_in;
    end

    assign entry_end[entry]     = marker;
    assign entry_series[entry]  = series;
    assign entry_payload[entry] = payload;
  end

  assign head_valid   = (count != 2'd0);
  assign head_end     = entry_end[read_select];
  assign head_series  = entry_series[read_select];
  assign head_payload = entry_payload[read_select];

  // occupancy
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      count        <= '0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      rec_ready    <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_select <= ~write_select;
      end
      if (pop) begin
        read_select <= ~read_select;
      end
      rec_ready <= (count_next != 2'd2);
    end
  end

  // Assertions sample on the falling edge. In simulation the reset synchronizer may
  // take its asynchronous set only at the first rising edge, and a check at that
  // edge would judge the random start state.
  assert property (@(negedge clk) disable iff (reset) pop |-> head_valid);

endmodule
