// Four-entry FIFO with a registered head stage, for the record and partial ports.
// Entries are written through their own clock gates, so the write needs no
// recirculation mux. The head moves into the output register whenever that
// register is empty or being taken, and the port then leaves straight from a flop.
module agg_bank_fifo #(
  parameter int WIDTH = 54
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             out_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic [2:0]       stored
);

  localparam int DEPTH = 4;

  logic [1:0]       write_index;
  logic [1:0]       read_index;
  logic [WIDTH-1:0] entry [DEPTH];
  logic             pop;
  logic [2:0]       stored_after_push;

  // out_ready arrives late, so it only picks between precomputed values
  assign pop = (stored != 3'd0) & (~out_valid | out_ready);
  assign stored_after_push = stored + {2'b0, push};

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index  <= '0;
      stored      <= '0;
      out_valid   <= 1'b0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      stored    <= pop ? stored_after_push - 3'd1 : stored_after_push;
      out_valid <= pop | (out_valid & ~out_ready);
    end
  end

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_index == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  // output register
  logic out_clk;

  agg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entry[read_index];
  end

endmodule
