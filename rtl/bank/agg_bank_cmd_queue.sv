// Eight-entry command queue (B0) with credit return to the top.
// The command pins write the tail entry directly through its clock gate, so the
// entries are the bank's input registers and the head is usable in the next cycle.
// Every freed entry returns one credit. After reset the eight initial credits are
// held until the bitmaps are clear, and a credit owed count spreads them one a cycle.
module agg_bank_cmd_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [9:0]  cmd_series,
  input  logic [11:0] cmd_bucket,
  input  logic [31:0] cmd_value,
  input  logic        credit_enable,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [9:0]  head_series,
  output logic [11:0] head_bucket,
  output logic [31:0] head_value,
  output logic        cmd_credit
);

  localparam int DEPTH = 8;

  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [55:0] entry [DEPTH];
  logic [3:0]  credits_owed;
  logic        credit_send;

  // pointers, with a wrap bit each
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (cmd_valid) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
    end
  end

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [55:0] word;

    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (cmd_valid & (write_pointer[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {cmd_kind, cmd_series, cmd_bucket, cmd_value};
    end

    assign entry[i] = word;
  end

  // head
  assign head_valid = (write_pointer != read_pointer);
  assign {head_kind, head_series, head_bucket, head_value} = entry[read_pointer[2:0]];

  // credit return
  assign credit_send = credit_enable & (pop | (credits_owed != 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 4'(DEPTH);
      cmd_credit   <= 1'b0;
    end else begin
      cmd_credit <= credit_send;
      if (credit_send & ~pop) begin
        credits_owed <= credits_owed - 4'd1;
      end else if (pop & ~credit_send) begin
        credits_owed <= credits_owed + 4'd1;
      end
    end
  end

endmodule
