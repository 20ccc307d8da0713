// Two-entry skid queue at the ingest port. Each entry holds one beat as it came
// from the port and the close (or initialize) taken in the same cycle, which the
// steer handles after the beat's records. Entries load through their own clock
// gates, so the port feeds the entry flip-flops with no mux in front. The ready
// register falls at the first edge of a core reset, and the queue's own reset
// comes one edge later, so a beat taken at that edge is in the queue when the
// reset clears it.
module agg_ingest (
  input  logic               clk,
  input  logic               reset,
  input  logic               queue_reset,
  input  logic               scan_en,

  input  logic               s_axis_tvalid,
  output logic               s_axis_tready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]       s_axis_tdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        s_axis_tkeep,

  input  logic               close_push,
  input  logic               init_push,
  input  logic [11:0]        close_value,
  input  logic               init_sent,
  input  logic               ingest_hold,
  output logic               queue_room,
  output logic               ingest_open,

  output logic               head_valid,
  output logic [3:0][55:0]   head_records,
  output logic [3:0]         head_used,
  output logic               head_close,
  output logic               head_init,
  output logic [11:0]        head_close_value,
  input  logic               head_pop
);

  logic             beat_push;
  logic             push;
  logic [3:0][55:0] records_in;
  logic [3:0]       used_in;
  logic [1:0]       full;
  logic             ready;
  logic [1:0]       full_next;
  logic             write_select;
  logic             read_select;

  assign beat_push = s_axis_tvalid & s_axis_tready;
  assign push      = beat_push | close_push | init_push;

  // record slots
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign records_in[slot] = s_axis_tdata[64*slot +: 56];
    assign used_in[slot]    = beat_push & (&s_axis_tkeep[8*slot +: 8]);
  end

  // entries
  logic [1:0]            entry_clk;
  logic [1:0][3:0][55:0] entry_records;
  logic [1:0][3:0]       entry_used;
  logic [1:0]            entry_close;
  logic [1:0]            entry_init;
  logic [1:0][11:0]      entry_close_value;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    agg_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_select == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[entry])
    );

    logic [3:0][55:0] records;
    logic [3:0]       used;
    logic             close;
    logic             init;
    logic [11:0]      value;

    always_ff @(posedge entry_clk[entry]) begin
      records <= records_in;
      used    <= used_in;
      close   <= close_push | init_push;
      init    <= init_push;
      value   <= close_value;
    end

    assign entry_records[entry]     = records;
    assign entry_used[entry]        = used;
    assign entry_close[entry]       = close;
    assign entry_init[entry]        = init;
    assign entry_close_value[entry] = value;
  end

  // head
  assign head_valid       = full[read_select];
  assign head_records     = entry_records[read_select];
  assign head_used        = entry_used[read_select];
  assign head_close       = entry_close[read_select];
  assign head_init        = entry_init[read_select];
  assign head_close_value = entry_close_value[read_select];

  // occupancy and ready
  assign s_axis_tready = ready;

  assign queue_room = ~&full;

  for (genvar entry = 0; entry < 2; entry++) begin : g_full
    assign full_next[entry] = (full[entry] & ~(head_pop & (read_select == 1'(entry)))) |
                              (push & (write_select == 1'(entry)));
  end

  always_ff @(posedge clk) begin
    if (queue_reset) begin
      full         <= '0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
      ingest_open  <= 1'b0;
    end else begin
      full <= full_next;
      if (push) begin
        write_select <= ~write_select;
      end
      if (head_pop) begin
        read_select <= ~read_select;
      end
      if (init_sent) begin
        ingest_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= (ingest_open | init_sent) & ~&full_next & ~ingest_hold;
    end
  end

  // Assertions sample on the falling edge. In simulation the reset synchronizer may
  // take its asynchronous set only at the first rising edge, and a check at that
  // edge would judge the random start state.

  // queue discipline
  assert property (@(negedge clk) disable iff (queue_reset) push |-> queue_room);
  assert property (@(negedge clk) disable iff (queue_reset) head_pop |-> head_valid);

endmodule
