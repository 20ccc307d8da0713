// Window, presence bitmaps and eviction walker. A close is taken from the queue head
// once the walker is idle and no sample ahead of it is left in the pipeline; it moves
// the live window at once and holds the parity of each bucket it closes as pending.
// For each such bucket we read the bitmap row by row, offer one eviction read per set
// bit in ascending order, clear each row behind us and end with the marker.
module agg_bank_walker (
  input  logic        clk,
  input  logic        reset,
  input  logic        head_valid,
  input  logic [1:0]  head_kind,
  input  logic [11:0] head_bucket,
  input  logic        samples_in_flight,
  input  logic        walk_grant,
  input  logic        presence_valid,
  input  logic [9:0]  presence_series,
  input  logic        presence_parity,
  input  logic [2:0]  partials_stored,
  input  logic        partial_out_valid,
  input  logic        partial_taken,
  output logic        head_accept,
  output logic        clearing,
  output logic [11:0] window,
  output logic [1:0]  pending,
  output logic        walk_valid,
  output logic        walk_marker,
  output logic [9:0]  walk_series,
  output logic [11:0] walk_bucket
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,
    LOAD,
    ROWS,
    MARKER
  } phase_t;

  phase_t      phase;
  logic        walk_second;
  logic [4:0]  walk_row;
  logic [4:0]  fetch_row;
  logic [31:0] row_bits;
  logic [2:0]  partials_left;

  // close and initialize at the queue head
  logic        is_close;
  logic [11:0] distance;
  logic        close_low;
  logic        close_high;

  assign head_accept       = head_valid & (head_kind != 2'd0) & (phase == IDLE) & ~samples_in_flight;
  assign is_close          = (head_kind == 2'd1);
  assign distance          = head_bucket - window;
  assign close_low         = is_close & (distance != 12'd0) & ~distance[11];
  assign close_high        = is_close & (distance > 12'd1) & (distance <= 12'd2048);

  // current row
  logic [4:0]  lowest_index;
  logic [31:0] row_rest;
  logic        row_done;

  always_comb begin
    lowest_index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (row_bits[i]) begin
        lowest_index = 5'(i);
      end
    end
  end

  assign row_rest = row_bits & (row_bits - 32'd1);
  assign row_done = (phase == ROWS) & ((row_bits == 32'd0) | (walk_grant & (row_rest == 32'd0)));

  // requests to the slot scheduler
  assign walk_valid  = ((phase == ROWS) & (row_bits != 32'd0)) | ((phase == MARKER) & (partials_left == 3'd0));
  assign walk_marker = (phase == MARKER);
  assign walk_series = {walk_row, lowest_index & {5{phase == ROWS}}};

  // bitmaps
  logic        read_enable;
  logic [31:0] read_data [2];
  logic [31:0] presence_bit;

  assign read_enable  = (phase == FETCH) | (phase == LOAD) | (row_done & (fetch_row != 5'd0));
  assign presence_bit = 32'd1 << presence_series[4:0];

  for (genvar p = 0; p < 2; p++) begin : g_bitmap
    logic presence_here;
    logic clear_here;

    assign presence_here = presence_valid & (presence_parity == 1'(p));
    assign clear_here    = clearing | (row_done & (walk_bucket[0] == 1'(p)));

    agg_sram_bitmap u_bitmap (
      .clk           (clk),
      .read_enable   (read_enable & (walk_bucket[0] == 1'(p))),
      .read_address  (fetch_row),
      .read_data     (read_data[p]),
      .write_enable  (presence_here | clear_here),
      .write_address (presence_here ? presence_series[9:5] : walk_row),
      .write_data    (presence_bit & {32{presence_here}}),
      .write_mask    (presence_bit | {32{~presence_here}})
    );
  end

  // walk state
  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= IDLE;
      clearing    <= 1'b1;
      window      <= '0;
      pending     <= '0;
      walk_second <= 1'b0;
      walk_bucket <= '0;
      walk_row    <= '0;
      fetch_row   <= '0;
    end else begin
      // the reset clear walks the rows with the same counter
      if (clearing) begin
        walk_row <= walk_row + 5'd1;
        if (walk_row == 5'd31) begin
          clearing <= 1'b0;
        end
      end

      if (read_enable) begin
        fetch_row <= fetch_row + 5'd1;
      end

      case (phase)
        IDLE: begin
          if (head_accept) begin
            window <= head_bucket;
            if (is_close) begin
              pending[window[0]]  <= close_low;
              pending[~window[0]] <= close_high;
            end
            walk_bucket <= close_low ? window : window + 12'd1;
            walk_second <= close_low & close_high;
            if (close_low | close_high) begin
              phase <= FETCH;
            end
          end
        end
        FETCH: begin
          phase <= LOAD;
        end
        LOAD: begin
          phase <= ROWS;
        end
        ROWS: begin
          if (row_done) begin
            walk_row <= walk_row + 5'd1;
            if (walk_row == 5'd31) begin
              phase <= MARKER;
            end
          end
        end
        MARKER: begin
          if (walk_grant) begin
            pending[walk_bucket[0]] <= 1'b0;
            walk_second             <= 1'b0;
            walk_bucket             <= walk_bucket + 12'd1;
            phase                   <= walk_second ? FETCH : IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // row under issue: loaded from the bitmap, one bit dropped per granted read
  always_ff @(posedge clk) begin
    if (phase == LOAD || row_done) begin
      row_bits <= read_data[walk_bucket[0]];
    end else if (walk_grant) begin
      row_bits <= row_rest;
    end
  end

  // partials ahead of the close, counted down as the port takes them
  logic [2:0] partials_base;

  assign partials_base = head_accept ? partials_stored + {2'b0, partial_out_valid} : partials_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      partials_left <= '0;
    end else begin
      partials_left <= (partial_taken & (partials_base != 3'd0)) ? partials_base - 3'd1 : partials_base;
    end
  end

endmodule
