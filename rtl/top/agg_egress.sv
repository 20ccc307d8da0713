// Egress buffer: a 64-entry FIFO in four 64x64 SRAMs, a prefetch register and the
// output register on m_axis_*. The SRAMs hold their read data until the next read,
// so that word acts as a third stage, and a read is issued only when this stage
// and the prefetch register are not both full. Every decision before the SRAMs
// then rests on flip-flops, and m_axis_tready only steers the two registers.
module agg_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [249:0] beat_data,
  output logic         room,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  output logic         record_event,
  output logic         close_event
);

  logic [5:0]   write_address;
  logic [5:0]   read_address;
  logic [6:0]   stored;
  logic [6:0]   stored_next;
  logic [6:0]   committed;
  logic         read_enable;
  logic [255:0] write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         read_valid;
  logic         prefetch_valid;

  // SRAMs
  assign write_data = {6'd0, beat_data};

  for (genvar part = 0; part < 4; part++) begin : g_sram
    agg_sram_egress u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[64*part +: 64]),
      .write_enable  (beat_valid),
      .write_address (write_address),
      .write_data    (write_data[64*part +: 64])
    );
  end

  // FIFO pointers
  assign committed   = stored + 7'(beat_valid);
  assign room        = (committed < 7'd64);
  assign read_enable = (stored != 7'd0) & ~(read_valid & prefetch_valid);
  assign stored_next = stored + 7'(beat_valid) - 7'(read_enable);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address  <= '0;
      stored        <= '0;
    end else begin
      stored <= stored_next;
      if (beat_valid) begin
        write_address <= write_address + 6'd1;
      end
      if (read_enable) begin
        read_address <= read_address + 6'd1;
      end
    end
  end

  // output stages
  logic         output_free;
  logic         output_load;
  logic         prefetch_load;
  logic         read_taken;
  logic         output_clk;
  logic         prefetch_clk;
  logic [249:0] prefetch_data;
  logic [249:0] output_data;
  logic         output_valid;

  assign m_axis_tvalid = output_valid;

  assign output_free   = ~output_valid | m_axis_tready;
  assign output_load   = output_free & (prefetch_valid | read_valid);
  assign prefetch_load = read_valid & (output_free == prefetch_valid);
  assign read_taken    = read_valid & (output_free | ~prefetch_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid   <= 1'b0;
      prefetch_valid <= 1'b0;
      read_valid     <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= prefetch_valid | read_valid;
      end
      if (output_free & prefetch_valid) begin
        prefetch_valid <= read_valid;
      end else if (read_valid & ~output_free) begin
        prefetch_valid <= 1'b1;
      end
      read_valid <= read_enable | (read_valid & ~read_taken);
    end
  end

  agg_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_data <= prefetch_valid ? prefetch_data : read_data[249:0];
  end

  agg_clock_gate u_prefetch_gate (
    .clk         (clk),
    .enable      (prefetch_load),
    .test_enable (scan_en),
    .gated_clk   (prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    prefetch_data <= read_data[249:0];
  end

  // The output data register has no reset, so its kind bits are unknown until the
  // first beat. We qualify tlast with the valid register to keep it defined.
  assign m_axis_tdata = {6'd0, output_data};
  assign m_axis_tlast = output_valid & output_data[249];

  // counter events
  assign record_event = m_axis_tvalid & m_axis_tready & (output_data[249:248] == 2'd0);
  assign close_event  = m_axis_tvalid & m_axis_tready & output_data[249];

  // Assertions sample on the falling edge. In simulation the reset synchronizer may
  // take its asynchronous set only at the first rising edge, and a check at that
  // edge would judge the random start state.
  assert property (@(negedge clk) disable iff (reset) read_enable & read_valid |-> read_taken);
  assert property (@(negedge clk) disable iff (reset) stored <= 7'd64);

endmodule
