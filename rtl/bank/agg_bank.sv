// Bank partition: command queue, four-stage table pipeline and eviction walker.
// A sample is queued in B0, takes a table read in B1, is looked up in B2, merged in
// B3 and written back in B4, or leaves as a partial. A close makes the walker read
// the closed buckets out through the same pipeline into the record FIFO. Every
// output leaves from a flip-flop.
module agg_bank #(
  parameter int WAYS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_kind,
  input  logic [9:0]  cmd_series,
  input  logic [11:0] cmd_bucket,
  input  logic [31:0] cmd_value,
  output logic        cmd_credit,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic        rec_end,
  output logic [9:0]  rec_series,
  output logic [11:0] rec_bucket,
  output logic [31:0] rec_count,
  output logic [31:0] rec_min,
  output logic [31:0] rec_max,
  output logic [63:0] rec_sum,
  output logic [31:0] rec_first,
  output logic [31:0] rec_last,
  output logic        par_valid,
  input  logic        par_ready,
  output logic [9:0]  par_series,
  output logic [11:0] par_bucket,
  output logic [31:0] par_value,
  output logic        evt_full,
  output logic        evt_miss,
  input  logic        scan_en,
  input  logic        scan_mode,
  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int WAY_BITS = (WAYS > 2) ? 2 : 1;

  assign scan_out = '0;

  // reset
  logic reset;

  agg_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  // command queue
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [9:0]  head_series;
  logic [11:0] head_bucket;
  logic [31:0] head_value;
  logic        sample_grant;
  logic        head_accept;
  logic        clearing;

  agg_bank_cmd_queue u_cmd_queue (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_kind      (cmd_kind),
    .cmd_series    (cmd_series),
    .cmd_bucket    (cmd_bucket),
    .cmd_value     (cmd_value),
    .credit_enable (~clearing),
    .pop           (sample_grant | head_accept),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_series   (head_series),
    .head_bucket   (head_bucket),
    .head_value    (head_value),
    .cmd_credit    (cmd_credit)
  );

  // pipeline state shared between the stages
  logic                    b2_sample;
  logic                    b2_evict;
  logic                    b2_marker;
  logic                    b2_live;
  logic [9:0]              b2_series;
  logic [11:0]             b2_bucket;
  logic [7:0]              b2_set;
  logic [31:0]             b2_value;
  logic                    b3_write;
  logic                    b3_alloc;
  logic                    b3_partial;
  logic                    b3_evict_hit;
  logic                    b3_marker;
  logic [WAY_BITS-1:0]     b3_way;
  logic [WAYS+1:0]         b3_source;
  logic [7:0]              b3_set;
  logic [9:0]              b3_series;
  logic [11:0]             b3_bucket;
  logic [31:0]             b3_value;
  logic                    b4_valid;
  logic                    b4_alloc;
  logic [7:0]              b4_set;
  logic [WAY_BITS-1:0]     b4_way;
  logic [21:0]             b4_key;
  logic [127:0]            b4_low;
  logic [127:0]            b4_high;
  logic                    landed_valid;
  logic [223:0]            forward_data;
  logic [2:0]              partials_stored;
  logic [2:0]              records_stored;

  // walker
  logic        walk_grant;
  logic        walk_valid;
  logic        walk_marker;
  logic [9:0]  walk_series;
  logic [11:0] walk_bucket;
  logic [11:0] window;
  logic [1:0]  pending;

  agg_bank_walker u_walker (
    .clk               (clk_core),
    .reset             (reset),
    .head_valid        (head_valid),
    .head_kind         (head_kind),
    .head_bucket       (head_bucket),
    .samples_in_flight (b2_sample | b3_write | b3_partial | b4_valid | landed_valid),
    .walk_grant        (walk_grant),
    .presence_valid    (b4_alloc),
    .presence_series   (b4_key[9:0]),
    .presence_parity   (b4_key[10]),
    .partials_stored   (partials_stored),
    .partial_out_valid (par_valid),
    .partial_taken     (par_valid & par_ready),
    .head_accept       (head_accept),
    .clearing          (clearing),
    .window            (window),
    .pending           (pending),
    .walk_valid        (walk_valid),
    .walk_marker       (walk_marker),
    .walk_series       (walk_series),
    .walk_bucket       (walk_bucket)
  );

  // B1
  logic       read_enable;
  logic [7:0] read_set;

  agg_bank_issue u_issue (
    .clk             (clk_core),
    .reset           (reset),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_series     (head_series),
    .head_bucket     (head_bucket),
    .head_value      (head_value),
    .walk_valid      (walk_valid),
    .walk_marker     (walk_marker),
    .walk_series     (walk_series),
    .walk_bucket     (walk_bucket),
    .window          (window),
    .pending         (pending),
    .write_busy      (b4_valid),
    .partials_stored (partials_stored),
    .records_stored  (records_stored),
    .b3_partial      (b3_partial),
    .b3_record       (b3_evict_hit | b3_marker),
    .sample_grant    (sample_grant),
    .walk_grant      (walk_grant),
    .read_enable     (read_enable),
    .read_set        (read_set),
    .b2_sample       (b2_sample),
    .b2_evict        (b2_evict),
    .b2_marker       (b2_marker),
    .b2_live         (b2_live),
    .b2_series       (b2_series),
    .b2_bucket       (b2_bucket),
    .b2_set          (b2_set),
    .b2_value        (b2_value)
  );

  // table and valid bits
  logic [WAYS-1:0][21:0]  way_tag;
  logic [WAYS-1:0][223:0] way_data;
  logic [WAYS-1:0]        way_valid;

  agg_bank_table #(
    .WAYS     (WAYS),
    .WAY_BITS (WAY_BITS)
  ) u_table (
    .clk          (clk_core),
    .read_enable  (read_enable),
    .read_set     (read_set),
    .write_enable (b4_valid),
    .write_set    (b4_set),
    .write_way    (b4_way),
    .write_low    (b4_low),
    .write_high   (b4_high),
    .way_tag      (way_tag),
    .way_data     (way_data)
  );

  agg_bank_valid #(
    .WAYS     (WAYS),
    .WAY_BITS (WAY_BITS)
  ) u_valid (
    .clk         (clk_core),
    .reset       (reset),
    .read_set    (b2_set),
    .set_entry   (b3_alloc),
    .clear_entry (b3_evict_hit),
    .update_set  (b3_set),
    .update_way  (b3_way),
    .way_valid   (way_valid)
  );

  // B2
  agg_bank_lookup #(
    .WAYS     (WAYS),
    .WAY_BITS (WAY_BITS)
  ) u_lookup (
    .clk          (clk_core),
    .reset        (reset),
    .b2_sample    (b2_sample),
    .b2_evict     (b2_evict),
    .b2_marker    (b2_marker),
    .b2_live      (b2_live),
    .b2_series    (b2_series),
    .b2_bucket    (b2_bucket),
    .b2_set       (b2_set),
    .b2_value     (b2_value),
    .way_tag      (way_tag),
    .way_valid    (way_valid),
    .b4_valid     (b4_valid),
    .b4_set       (b4_set),
    .b4_way       (b4_way),
    .b4_key       (b4_key),
    .b3_write     (b3_write),
    .b3_alloc     (b3_alloc),
    .b3_partial   (b3_partial),
    .b3_evict_hit (b3_evict_hit),
    .b3_marker    (b3_marker),
    .b3_way       (b3_way),
    .b3_source    (b3_source),
    .b3_set       (b3_set),
    .b3_series    (b3_series),
    .b3_bucket    (b3_bucket),
    .b3_value     (b3_value),
    .full_event   (evt_full),
    .miss_event   (evt_miss)
  );

  // B3 and B4
  agg_bank_merge #(
    .WAYS     (WAYS),
    .WAY_BITS (WAY_BITS)
  ) u_merge (
    .clk          (clk_core),
    .reset        (reset),
    .b3_source    (b3_source),
    .way_data     (way_data),
    .b3_write     (b3_write),
    .b3_alloc     (b3_alloc),
    .b3_set       (b3_set),
    .b3_way       (b3_way),
    .b3_series    (b3_series),
    .b3_bucket    (b3_bucket),
    .b3_value     (b3_value),
    .forward_data (forward_data),
    .b4_valid     (b4_valid),
    .b4_alloc     (b4_alloc),
    .b4_set       (b4_set),
    .b4_way       (b4_way),
    .b4_key       (b4_key),
    .b4_low       (b4_low),
    .b4_high      (b4_high),
    .landed_valid (landed_valid)
  );

  // records: evicted entries and end markers
  logic [246:0] record_out;

  agg_bank_fifo #(
    .WIDTH (247)
  ) u_records (
    .clk       (clk_core),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (b3_evict_hit | b3_marker),
    .push_data ({b3_marker, b3_series, b3_bucket, forward_data}),
    .out_ready (rec_ready),
    .out_valid (rec_valid),
    .out_data  (record_out),
    .stored    (records_stored)
  );

  assign {rec_end, rec_series, rec_bucket, rec_last, rec_first, rec_sum, rec_max, rec_min, rec_count} = record_out;

  // partials
  agg_bank_fifo #(
    .WIDTH (54)
  ) u_partials (
    .clk       (clk_core),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (b3_partial),
    .push_data ({b3_series, b3_bucket, b3_value}),
    .out_ready (par_ready),
    .out_valid (par_valid),
    .out_data  ({par_series, par_bucket, par_value}),
    .stored    (partials_stored)
  );

endmodule
