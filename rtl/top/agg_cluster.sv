// Elderberry-AGG cluster: ingest, watermark and steer at the west end of the strip,
// four bank partitions, the merge of their outputs and the egress buffer at the
// east end, and the register port on clk_reg.
module agg_cluster (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         s_axis_tlast,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,

  input  logic [11:0]  wm_bucket,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  // resets
  logic core_reset;
  logic reg_reset;

  agg_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  agg_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .scan_mode (scan_mode),
    .reset     (reg_reset)
  );

  // The ingest queue and the watermark go into reset one edge after the rest of
  // the core, and come out of it one edge later too.
  logic core_reset_late;

  always_ff @(posedge clk_core) begin
    core_reset_late <= core_reset;
  end

  // The top's own chains are stitched after placement.
  assign scan_out[20:16] = '0;

  // watermark
  logic [11:0] watermark;
  logic [11:0] close_value;
  logic        close_push;
  logic        init_push;
  logic        backstep;
  logic        queue_room;
  logic        ingest_hold;

  agg_watermark u_watermark (
    .clk         (clk_core),
    .reset       (core_reset_late),
    .wm_bucket   (wm_bucket),
    .queue_room  (queue_room),
    .watermark   (watermark),
    .close_value (close_value),
    .close_push  (close_push),
    .init_push   (init_push),
    .ingest_hold (ingest_hold),
    .backstep    (backstep)
  );

  // ingest queue
  logic             ingest_open;
  logic             init_sent;
  logic             head_valid;
  logic [3:0][55:0] head_records;
  logic [3:0]       head_used;
  logic             head_close;
  logic             head_init;
  logic [11:0]      head_close_value;
  logic             head_pop;

  agg_ingest u_ingest (
    .clk              (clk_core),
    .reset            (core_reset),
    .queue_reset      (core_reset_late),
    .scan_en          (scan_en),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tkeep     (s_axis_tkeep),
    .close_push       (close_push),
    .init_push        (init_push),
    .close_value      (close_value),
    .init_sent        (init_sent),
    .ingest_hold      (ingest_hold),
    .queue_room       (queue_room),
    .ingest_open      (ingest_open),
    .head_valid       (head_valid),
    .head_records     (head_records),
    .head_used        (head_used),
    .head_close       (head_close),
    .head_init        (head_init),
    .head_close_value (head_close_value),
    .head_pop         (head_pop)
  );

  // steer (T1)
  logic [3:0]       cmd_credit;
  logic [3:0]       command_valid;
  logic [3:0][1:0]  command_kind;
  logic [3:0][9:0]  command_series;
  logic [3:0][11:0] command_bucket;
  logic [3:0][31:0] command_value;
  logic [2:0]       sample_events;
  logic [2:0]       late_events;

  agg_steer u_steer (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .head_valid       (head_valid),
    .head_records     (head_records),
    .head_used        (head_used),
    .head_close       (head_close),
    .head_init        (head_init),
    .head_close_value (head_close_value),
    .head_pop         (head_pop),
    .init_sent        (init_sent),
    .cmd_credit       (cmd_credit),
    .command_valid    (command_valid),
    .command_kind     (command_kind),
    .command_series   (command_series),
    .command_bucket   (command_bucket),
    .command_value    (command_value),
    .sample_events    (sample_events),
    .late_events      (late_events)
  );

  // repeaters (T2)
  logic [3:0]       cmd_valid;
  logic [3:0][1:0]  cmd_kind;
  logic [3:0][9:0]  cmd_series;
  logic [3:0][11:0] cmd_bucket;
  logic [3:0][31:0] cmd_value;

  for (genvar bank = 0; bank < 4; bank++) begin : g_repeater
    agg_repeater u_repeater (
      .clk        (clk_core),
      .reset      (core_reset),
      .in_valid   (command_valid[bank]),
      .in_kind    (command_kind[bank]),
      .in_series  (command_series[bank]),
      .in_bucket  (command_bucket[bank]),
      .in_value   (command_value[bank]),
      .cmd_valid  (cmd_valid[bank]),
      .cmd_kind   (cmd_kind[bank]),
      .cmd_series (cmd_series[bank]),
      .cmd_bucket (cmd_bucket[bank]),
      .cmd_value  (cmd_value[bank])
    );
  end

  // banks
  logic [3:0]       rec_valid;
  logic [3:0]       rec_ready;
  logic [3:0]       rec_end;
  logic [3:0][9:0]  rec_series;
  logic [3:0][11:0] rec_bucket;
  logic [3:0][31:0] rec_count;
  logic [3:0][31:0] rec_min;
  logic [3:0][31:0] rec_max;
  logic [3:0][63:0] rec_sum;
  logic [3:0][31:0] rec_first;
  logic [3:0][31:0] rec_last;
  logic [3:0]       par_valid;
  logic [3:0]       par_ready;
  logic [3:0][9:0]  par_series;
  logic [3:0][11:0] par_bucket;
  logic [3:0][31:0] par_value;
  logic [3:0]       evt_full;
  logic [3:0]       evt_miss;

  agg_bank u_bank0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cmd_valid  (cmd_valid[0]),
    .cmd_kind   (cmd_kind[0]),
    .cmd_series (cmd_series[0]),
    .cmd_bucket (cmd_bucket[0]),
    .cmd_value  (cmd_value[0]),
    .cmd_credit (cmd_credit[0]),
    .rec_valid  (rec_valid[0]),
    .rec_ready  (rec_ready[0]),
    .rec_end    (rec_end[0]),
    .rec_series (rec_series[0]),
    .rec_bucket (rec_bucket[0]),
    .rec_count  (rec_count[0]),
    .rec_min    (rec_min[0]),
    .rec_max    (rec_max[0]),
    .rec_sum    (rec_sum[0]),
    .rec_first  (rec_first[0]),
    .rec_last   (rec_last[0]),
    .par_valid  (par_valid[0]),
    .par_ready  (par_ready[0]),
    .par_series (par_series[0]),
    .par_bucket (par_bucket[0]),
    .par_value  (par_value[0]),
    .evt_full   (evt_full[0]),
    .evt_miss   (evt_miss[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  agg_bank u_bank1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cmd_valid  (cmd_valid[1]),
    .cmd_kind   (cmd_kind[1]),
    .cmd_series (cmd_series[1]),
    .cmd_bucket (cmd_bucket[1]),
    .cmd_value  (cmd_value[1]),
    .cmd_credit (cmd_credit[1]),
    .rec_valid  (rec_valid[1]),
    .rec_ready  (rec_ready[1]),
    .rec_end    (rec_end[1]),
    .rec_series (rec_series[1]),
    .rec_bucket (rec_bucket[1]),
    .rec_count  (rec_count[1]),
    .rec_min    (rec_min[1]),
    .rec_max    (rec_max[1]),
    .rec_sum    (rec_sum[1]),
    .rec_first  (rec_first[1]),
    .rec_last   (rec_last[1]),
    .par_valid  (par_valid[1]),
    .par_ready  (par_ready[1]),
    .par_series (par_series[1]),
    .par_bucket (par_bucket[1]),
    .par_value  (par_value[1]),
    .evt_full   (evt_full[1]),
    .evt_miss   (evt_miss[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  agg_bank u_bank2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cmd_valid  (cmd_valid[2]),
    .cmd_kind   (cmd_kind[2]),
    .cmd_series (cmd_series[2]),
    .cmd_bucket (cmd_bucket[2]),
    .cmd_value  (cmd_value[2]),
    .cmd_credit (cmd_credit[2]),
    .rec_valid  (rec_valid[2]),
    .rec_ready  (rec_ready[2]),
    .rec_end    (rec_end[2]),
    .rec_series (rec_series[2]),
    .rec_bucket (rec_bucket[2]),
    .rec_count  (rec_count[2]),
    .rec_min    (rec_min[2]),
    .rec_max    (rec_max[2]),
    .rec_sum    (rec_sum[2]),
    .rec_first  (rec_first[2]),
    .rec_last   (rec_last[2]),
    .par_valid  (par_valid[2]),
    .par_ready  (par_ready[2]),
    .par_series (par_series[2]),
    .par_bucket (par_bucket[2]),
    .par_value  (par_value[2]),
    .evt_full   (evt_full[2]),
    .evt_miss   (evt_miss[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  agg_bank u_bank3 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .cmd_valid  (cmd_valid[3]),
    .cmd_kind   (cmd_kind[3]),
    .cmd_series (cmd_series[3]),
    .cmd_bucket (cmd_bucket[3]),
    .cmd_value  (cmd_value[3]),
    .cmd_credit (cmd_credit[3]),
    .rec_valid  (rec_valid[3]),
    .rec_ready  (rec_ready[3]),
    .rec_end    (rec_end[3]),
    .rec_series (rec_series[3]),
    .rec_bucket (rec_bucket[3]),
    .rec_count  (rec_count[3]),
    .rec_min    (rec_min[3]),
    .rec_max    (rec_max[3]),
    .rec_sum    (rec_sum[3]),
    .rec_first  (rec_first[3]),
    .rec_last   (rec_last[3]),
    .par_valid  (par_valid[3]),
    .par_ready  (par_ready[3]),
    .par_series (par_series[3]),
    .par_bucket (par_bucket[3]),
    .par_value  (par_value[3]),
    .evt_full   (evt_full[3]),
    .evt_miss   (evt_miss[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // merge
  logic         egress_room;
  logic         beat_valid;
  logic [249:0] beat_data;
  logic [2:0]   partial_events;

  agg_merge u_merge (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_end        (rec_end),
    .rec_series     (rec_series),
    .rec_bucket     (rec_bucket),
    .rec_count      (rec_count),
    .rec_min        (rec_min),
    .rec_max        (rec_max),
    .rec_sum        (rec_sum),
    .rec_first      (rec_first),
    .rec_last       (rec_last),
    .par_valid      (par_valid),
    .par_ready      (par_ready),
    .par_series     (par_series),
    .par_bucket     (par_bucket),
    .par_value      (par_value),
    .egress_room    (egress_room),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .partial_events (partial_events)
  );

  // egress
  logic record_event;
  logic close_event;

  agg_egress u_egress (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .room          (egress_room),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .record_event  (record_event),
    .close_event   (close_event)
  );

  // register port
  logic        request;
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_data;
  logic        acknowledge;
  logic [31:0] core_rdata;

  agg_reg_host u_reg_host (
    .clk          (clk_reg),
    .reset        (reg_reset),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .held_write   (held_write),
    .held_address (held_address),
    .held_data    (held_data),
    .acknowledge  (acknowledge),
    .core_rdata   (core_rdata)
  );

  agg_reg_core u_reg_core (
    .clk            (clk_core),
    .reset          (core_reset),
    .request        (request),
    .held_write     (held_write),
    .held_address   (held_address),
    .held_data      (held_data),
    .acknowledge    (acknowledge),
    .read_data      (core_rdata),
    .watermark      (watermark),
    .ingest_open    (ingest_open),
    .sample_events  (sample_events),
    .late_events    (late_events),
    .backstep       (backstep),
    .partial_events (partial_events),
    .miss_events    (evt_miss),
    .record_event   (record_event),
    .close_event    (close_event),
    .full_events    (evt_full)
  );

endmodule
