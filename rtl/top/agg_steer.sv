// The steer sends the records of the ingest queue head to the command registers of
// their banks (T1), then the head's close or initialize to all four banks at once.
// Each bank takes at most one record a cycle, the lowest slot still waiting for it,
// and only while it holds a credit, so a beat takes one to four cycles. Lateness is
// judged here against the W that was in force when the head's beat was accepted,
// which is the W of the last close sent, because closes leave in queue order.
module agg_steer (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                head_valid,
  input  logic [3:0][55:0]    head_records,
  input  logic [3:0]          head_used,
  input  logic                head_close,
  input  logic                head_init,
  input  logic [11:0]         head_close_value,
  output logic                head_pop,
  output logic                init_sent,

  input  logic [3:0]          cmd_credit,
  output logic [3:0]          command_valid,
  output logic [3:0][1:0]     command_kind,
  output logic [3:0][9:0]     command_series,
  output logic [3:0][11:0]    command_bucket,
  output logic [3:0][31:0]    command_value,

  output logic [2:0]          sample_events,
  output logic [2:0]          late_events
);

  localparam logic [1:0] KIND_SAMPLE = 2'd0;
  localparam logic [1:0] KIND_CLOSE  = 2'd1;
  localparam logic [1:0] KIND_INIT   = 2'd2;

  logic [11:0]      watermark;
  logic [3:0]       handled;
  logic [3:0][3:0]  credits;
  logic [3:0]       has_credit;

  // record fields
  logic [3:0][11:0] series;
  logic [3:0][11:0] bucket;
  logic [3:0][31:0] value;
  logic [3:0][11:0] behind;
  logic [3:0]       late;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign series[slot] = head_records[slot][55:44];
    assign bucket[slot] = head_records[slot][43:32];
    assign value[slot]  = head_records[slot][31:0];
    assign behind[slot] = watermark - bucket[slot];
    assign late[slot]   = (behind[slot] != 12'd0) & ~behind[slot][11];
  end

  // slots still to handle
  logic [3:0] waiting;
  logic [3:0] late_now;
  logic [3:0] wanted;

  assign waiting  = head_valid ? (head_used & ~handled) : 4'b0;
  assign late_now = waiting & late;
  assign wanted   = waiting & ~late;

  // one record per bank, lowest slot first
  logic [3:0][3:0] candidate;
  logic [3:0][3:0] grant;
  logic [3:0]      send;
  logic [3:0]      sent;

  for (genvar bank = 0; bank < 4; bank++) begin : g_pick
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign candidate[bank][slot] = wanted[slot] & (series[slot][1:0] == 2'(bank));
    end

    assign has_credit[bank] = (credits[bank] != 4'd0);
    assign send[bank]       = has_credit[bank] & (|candidate[bank]);
    assign grant[bank]      = send[bank] ? (candidate[bank] & ~(candidate[bank] - 4'd1)) : 4'b0;
  end

  assign sent = grant[0] | grant[1] | grant[2] | grant[3];

  // close after the records
  logic close_go;

  assign close_go  = head_valid & head_close & (wanted == 4'b0) & (&has_credit);
  assign head_pop  = head_valid & (head_close ? close_go : ((wanted & ~sent) == 4'b0));
  assign init_sent = close_go & head_init;

  always_ff @(posedge clk) begin
    if (reset) begin
      handled   <= '0;
      watermark <= '0;
    end else begin
      if (head_pop) begin
        handled <= '0;
      end else begin
        handled <= handled | late_now | sent;
      end
      if (close_go) begin
        watermark <= head_close_value;
      end
    end
  end

  // credits
  for (genvar bank = 0; bank < 4; bank++) begin : g_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credits[bank] <= '0;
      end else begin
        credits[bank] <= credits[bank] + 4'(cmd_credit[bank]) - 4'(send[bank] | close_go);
      end
    end

    // Assertions sample on the falling edge. In simulation the reset synchronizer may
    // take its asynchronous set only at the first rising edge, and a check at that
    // edge would judge the random start state.
    assert property (@(negedge clk) disable iff (reset) credits[bank] <= 4'd8);
  end

  // command registers (T1)
  logic [3:0] command_clk;

  for (genvar bank = 0; bank < 4; bank++) begin : g_command
    logic [9:0]  record_series;
    logic [11:0] record_bucket;
    logic [31:0] record_value;

    always_comb begin
      record_series = '0;
      record_bucket = '0;
      record_value  = '0;
      for (int slot = 0; slot < 4; slot++) begin
        record_series = record_series | ({10{grant[bank][slot]}} & series[slot][11:2]);
        record_bucket = record_bucket | ({12{grant[bank][slot]}} & bucket[slot]);
        record_value  = record_value  | ({32{grant[bank][slot]}} & value[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        command_valid[bank] <= 1'b0;
      end else begin
        command_valid[bank] <= send[bank] | close_go;
      end
    end

    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (send[bank] | close_go),
      .test_enable (scan_en),
      .gated_clk   (command_clk[bank])
    );

    logic [1:0]  kind;
    logic [9:0]  local_series;
    logic [11:0] target_bucket;
    logic [31:0] sample_value;

    always_ff @(posedge command_clk[bank]) begin
      kind          <= close_go ? (head_init ? KIND_INIT : KIND_CLOSE) : KIND_SAMPLE;
      local_series  <= record_series;
      target_bucket <= close_go ? head_close_value : record_bucket;
      sample_value  <= record_value;
    end

    assign command_kind[bank]   = kind;
    assign command_series[bank] = local_series;
    assign command_bucket[bank] = target_bucket;
    assign command_value[bank]  = sample_value;
  end

  // counter events
  assign sample_events = 3'(sent[0]) + 3'(sent[1]) + 3'(sent[2]) + 3'(sent[3]);
  assign late_events   = 3'(late_now[0]) + 3'(late_now[1]) + 3'(late_now[2]) + 3'(late_now[3]);

endmodule
