`timescale 1ns/1ps
// Self-checking testbench of agg_cluster

// Reference model with watermark moves that wait for room in the ingest queue.
// W and the backward steps follow every change in turn, also while a move
// waits; what a held move closes is decided by the distance of all of them.
class agg_held_model extends agg_model_pkg::agg_model;
  bit     moves_held;
  bit     held_taken;
  int     held_from;
  longint held_distance;

  function void reset(int watermark);
    super.reset(watermark);
    moves_held = 0;
    held_taken = 0;
    held_from = 0;
    held_distance = 0;
  endfunction

  function void watermark(int value);
    int step;
    step = (value - w) & (agg_model_pkg::BUCKETS - 1);
    if (step >= 1 && step <= 2047 && moves_held && held_taken) begin
      widen(value, step);
    end else begin
      if (step >= 1 && step <= 2047 && moves_held) begin
        held_taken = 1;
        held_from = w;
        held_distance = step;
      end
      super.watermark(value);
    end
  endfunction

  // Changes from here on wait for room in the ingest queue and are taken as
  // one move to the last of them, which closes only the buckets live before it
  function void hold_moves();
    moves_held = 1;
    held_taken = 0;
  endfunction

  function void release_moves();
    moves_held = 0;
    held_taken = 0;
  endfunction

  // A later change joins the held move: it closes W+1 as well once the moves
  // add up to two buckets or more, however far they go
  function void widen(int value, int step);
    if (held_distance == 1 && latest != null) begin
      walk_bucket((held_from + 1) & (agg_model_pkg::BUCKETS - 1), latest.index);
      latest.ends_left++;
      pending_parity[(held_from + 1) & 1] = 1'b1;
    end
    held_distance += step;
    w = value & (agg_model_pkg::BUCKETS - 1);
  endfunction

  // Queues the bucket for egress and frees its ways once its walk has ended,
  // as a close does for each bucket that it walks
  function void walk_bucket(int bucket, int index);
    agg_model_pkg::closed_bucket closing;
    closing = new;
    closing.bucket = bucket;
    closing.close = index;
    closing.last_series = -1;
    if (bucket_series.exists(bucket)) begin
      closing.series = bucket_series[bucket];
      closing.series.sort();
      foreach (closing.series[j]) begin
        int row;
        int way;
        row = agg_model_pkg::row_of(closing.series[j], bucket);
        way = find_way(closing.series[j], bucket);
        if (way >= 0) begin
          rows[row][way].freeing = 1;
          freeing_rows.push_back(row);
        end
      end
      bucket_series.delete(bucket);
    end
    expected.push_back(closing);
  endfunction
endclass

module agg_cluster_tb;

  import agg_model_pkg::*;
  import agg_random_pkg::*;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_SAMPLE = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4147_0001;

  localparam int CORE_UNKNOWN = 0;
  localparam int CORE_RESET = 1;
  localparam int CORE_OPENING = 2;
  localparam int CORE_RUNNING = 3;

  localparam int READY_ON = 0;
  localparam int READY_OFF = 1;
  localparam int READY_RANDOM = 2;

  localparam int CORE_EVENT_MOVE = 0;
  localparam int CORE_EVENT_RESET = 1;

  // ports
  // The clocks start low with no edge at time zero, so that the design's
  // falling-edge assertions never judge a random start state.
  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire          m_axis_tlast;
  logic [11:0]  wm_bucket;
  logic         reg_req;
  logic         reg_we;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [20:0]  scan_in;
  wire  [20:0]  scan_out;

  agg_cluster dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .wm_bucket     (wm_bucket),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  typedef struct {
    logic [255:0] data;
    logic [31:0]  keep;
    logic         last;
    int           idle;
  } beat_t;

  typedef struct {
    longint cycle;
    longint samples;
    longint late;
  } tally_t;


  agg_held_model model;
  agg_random   stimulus;
  agg_random   readiness;
  agg_random   junk;
  string       test_name;
  bit          trace_ports;
  int          seed;
  int          error_limit;
  real         period_ns;
  real         reg_phase_ns;
  realtime     core_edge_time;
  realtime     reg_edge_time;

  // core side state
  longint      cycle;
  int          core_state;
  int          reset_edges;
  bit          core_checking;
  int          since_release;
  longint      core_release_cycle;
  bit          open_late_reported;

  beat_t       ingest_queue[$];
  bit          ingest_enabled;
  int          idle_left;
  longint      presented_id;
  longint      next_beat_id;
  longint      last_accepted_id;
  longint      beats_accepted;
  longint      samples_accepted;
  longint      egress_beats;

  bit          measure_ingest;
  longint      measure_first_cycle;
  longint      measure_last_cycle;
  longint      measure_samples;
  longint      measure_first_samples;

  bit          history_on;
  tally_t      history[$];

  int          ready_mode;
  int          ready_percent;
  bit          egress_stalled;
  logic [255:0] stalled_data;
  logic        stalled_last;

  longint      bucket_first_cycle;
  longint      bucket_last_cycle;
  longint      bucket_aggregates;
  longint      drain_first[int];
  longint      drain_last[int];
  longint      drain_aggregates[int];

  // watermark driver
  logic [11:0] wm_seen;
  bit          wm_request_pending;
  logic [11:0] wm_request;
  bit          wm_driven;
  bit          wm_unsettled;
  longint      wm_change_cycle;
  longint      target_accept_cycle;
  int          wm_settle_count;
  int          wm_before_change;
  longint      move_target_id;
  int          move_delay;
  logic [11:0] move_value;
  bit          move_armed;
  int          move_countdown;
  bit          same_cycle_armed;
  longint      same_cycle_target;
  logic [11:0] same_cycle_value;

  // register side state
  longint      reg_cycle;
  int          reg_reset_edges;
  bit          reg_checking;
  bit          reg_pending;
  longint      reg_start;
  bit          reg_start_write;
  bit          reg_core_disturbed;
  bit          reg_ack_previous;
  longint      reg_acks;
  logic [31:0] reg_last_data;
  longint      reg_last_latency;
  longint      reg_last_ack_cycle;

  longint      counter_base[8];
  string       counter_names[8];
  string       read_answers;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // clocks

  function automatic int text_hash(string text);
    int hash;
    hash = 17;
    for (int i = 0; i < text.len(); i++)
      hash = (hash * 31 + int'(text[i])) & 32'h7FFF_FFFF;
    return hash;
  endfunction

  // Each clock notes the time of a rising edge before making it, so that
  // whatever that edge sets off in the same time step sees the new time
  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      if (clk_core === 1'b0)
        core_edge_time = $realtime;
      clk_core = ~clk_core;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    forever begin
      #5.0;
      if (clk_reg === 1'b0)
        reg_edge_time = $realtime;
      clk_reg = ~clk_reg;
    end
  endtask

  // port outputs change only at rising edges of their own clocks

  // In zero-delay simulation an output set by an edge changes in that edge's
  // time step, so any change at another time came from elsewhere, such as a
  // reset falling between edges.
  always @(s_axis_tready)
    if (core_checking && $realtime != core_edge_time)
      fail($sformatf("s_axis_tready changed to %b at %.3f ns, between clk_core edges (last edge %.3f ns)",
                     s_axis_tready, $realtime, core_edge_time));

  always @(m_axis_tvalid)
    if (core_checking && $realtime != core_edge_time)
      fail($sformatf("m_axis_tvalid changed to %b at %.3f ns, between clk_core edges (last edge %.3f ns)",
                     m_axis_tvalid, $realtime, core_edge_time));

  always @(reg_ack)
    if (reg_checking && $realtime != reg_edge_time)
      fail($sformatf("reg_ack changed to %b at %.3f ns, between clk_reg edges (last edge %.3f ns)",
                     reg_ack, $realtime, reg_edge_time));

  // core-side monitor and drivers

  always @(posedge clk_core) begin
    cycle++;
    model.cycle = cycle;
    if (trace_ports)
      $display("TRACE %0d rst %b in %b/%b wm %0d out %b/%b %b %h reg %b/%b", cycle, rst_core_n,
               s_axis_tvalid, s_axis_tready, wm_bucket, m_axis_tvalid, m_axis_tready, m_axis_tlast,
               m_axis_tdata, reg_req, reg_ack);
    if (rst_core_n === 1'b0 && scan_mode !== 1'b1) begin
      core_reset_edge();
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_OPENING;
      core_release_cycle = cycle;
      since_release = 0;
      open_late_reported = 0;
      core_opening_edge();
    end else if (core_state == CORE_OPENING) begin
      core_opening_edge();
    end
    else if (core_state == CORE_RUNNING)
      core_running_edge();
    drive_ingest();
    drive_ready();
    drive_watermark();
  end

  function automatic void core_reset_edge();
    if (core_state != CORE_RESET) begin
      // The outputs only change at this edge, so it still transfers what they
      // offered in the cycle before the reset and is judged as that cycle's end
      if (core_checking) begin
        if (core_state == CORE_OPENING)
          core_opening_edge();
        else if (core_state == CORE_RUNNING)
          core_running_edge();
      end
      core_state = CORE_RESET;
      reset_edges = 0;
      model.reset(0);
      egress_stalled = 0;
      wm_unsettled = 0;
      move_armed = 0;
      bucket_aggregates = 0;
      for (int i = 0; i < 8; i++)
        counter_base[i] = 0;
    end
    reset_edges++;
    reg_core_disturbed = 1;
    wm_driven = 0;
    wm_seen = wm_bucket;
    // the power-on reset is judged from its second edge, once it has acted
    if (core_checking || reset_edges >= 2) begin
      core_checking = 1;
      if (reset_edges >= 2 && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b during core reset", s_axis_tready));
      if (reset_edges >= 2 && m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b during core reset", m_axis_tvalid));
    end
  endfunction

  function automatic void core_opening_edge();
    since_release++;
    reg_core_disturbed = 1;
    wm_driven = 0;
    wm_seen = wm_bucket;
    if (m_axis_tvalid !== 1'b0)
      fail($sformatf("m_axis_tvalid is %b before ingest opens", m_axis_tvalid));
    if (s_axis_tready === 1'b1) begin
      // since_release counts edges, so the ready cycle is since_release - 1
      if (since_release - 1 < 32)
        fail($sformatf("s_axis_tready rose %0d cycles after the core reset release, before the bitmaps can be clear",
                       since_release - 1));
      if (since_release - 1 > 64)
        fail($sformatf("s_axis_tready rose %0d cycles after the core reset release", since_release - 1));
      core_state = CORE_RUNNING;
      model.reset(int'(wm_bucket));
      egress_stalled = 0;
      core_running_edge();
    end else begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b after the core reset release", s_axis_tready));
      if (since_release - 1 > 64 && !open_late_reported) begin
        fail("ingest did not open within 64 cycles of the core reset release");
        open_late_reported = 1;
      end
    end
  endfunction

  function automatic void core_running_edge();
    bit ambiguous;

    // egress
    if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
      fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
    if (egress_stalled) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid fell before the beat was taken");
      else if (m_axis_tdata !== stalled_data || m_axis_tlast !== stalled_last)
        fail("egress beat changed while m_axis_tvalid was high and m_axis_tready low");
    end
    if (m_axis_tvalid === 1'b1) begin
      if ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast))
        fail($sformatf("unknown egress beat: %h last %b", m_axis_tdata, m_axis_tlast));
      else if (m_axis_tready === 1'b1)
        take_egress();
    end
    egress_stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    stalled_data = m_axis_tdata;
    stalled_last = m_axis_tlast;

    // ingest
    if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready is %b", s_axis_tready));
    ambiguous = wm_unsettled;
    if (wm_unsettled && s_axis_tready === 1'b1)
      wm_settle_count++;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1)
      accept_beat(ambiguous);
    if (wm_settle_count >= 4)
      wm_unsettled = 0;

    // watermark
    if (wm_bucket !== wm_seen) begin
      int previous;
      previous = model.w;
      model.watermark(int'(wm_bucket));
      wm_before_change = previous;
      wm_seen = wm_bucket;
      wm_change_cycle = cycle;
      wm_driven = 0;
      wm_unsettled = 1;
      wm_settle_count = 0;
    end
  endfunction

  function automatic void take_egress();
    egress_t record;
    record = m_axis_tdata;
    egress_beats++;
    if (record.kind == KIND_AGGREGATE) begin
      if (bucket_aggregates == 0)
        bucket_first_cycle = cycle;
      bucket_last_cycle = cycle;
      bucket_aggregates++;
    end else if (record.kind == KIND_END) begin
      drain_first[int'(record.bucket)] = bucket_first_cycle;
      drain_last[int'(record.bucket)] = bucket_last_cycle;
      drain_aggregates[int'(record.bucket)] = bucket_aggregates;
      bucket_aggregates = 0;
    end
    model.egress(record, m_axis_tlast);
  endfunction

  function automatic void accept_beat(bit ambiguous);
    int used;
    tally_t tally;
    used = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (s_axis_tkeep[8*slot +: 8] === 8'hFF) begin
        int bucket;
        used++;
        bucket = int'(s_axis_tdata[64*slot + 32 +: 12]);
        // A beat taken just after a move may be judged against either W
        if (ambiguous && late_against(bucket, wm_before_change) != late_against(bucket, model.w))
          fail($sformatf("stimulus: bucket %0d accepted while the move from %0d to %0d was in flight",
                         bucket, wm_before_change, model.w));
      end
    end
    beats_accepted++;
    samples_accepted += used;
    last_accepted_id = presented_id;
    if (measure_ingest) begin
      if (measure_samples == 0) begin
        measure_first_cycle = cycle;
        measure_first_samples = used;
      end
      measure_last_cycle = cycle;
      measure_samples += used;
    end
    model.beat(s_axis_tdata, s_axis_tkeep);
    if (history_on) begin
      tally.cycle = cycle;
      tally.samples = model.samples_counted;
      tally.late = model.late_counted;
      history.push_back(tally);
    end
    if (presented_id == move_target_id || presented_id == same_cycle_target)
      target_accept_cycle = cycle;
    if (move_armed && presented_id == move_target_id) begin
      move_armed = 0;
      move_countdown = move_delay - 1;
    end
  endfunction

  function automatic void drive_ingest();
    bit handshake;
    handshake = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 &&
                (rst_core_n === 1'b1 || scan_mode === 1'b1 || reset_edges == 1);
    if (!ingest_enabled) begin
      if (handshake)
        s_axis_tvalid <= 1'b0;
      return;
    end
    if (s_axis_tvalid === 1'b1 && !handshake)
      return;
    if (idle_left > 0) begin
      idle_left--;
      offer_junk();
      return;
    end
    if (ingest_queue.size() > 0) begin
      beat_t beat;
      beat = ingest_queue.pop_front();
      if (beat.idle > 0) begin
        idle_left = beat.idle - 1;
        offer_junk();
        return;
      end
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat.data;
      s_axis_tkeep <= beat.keep;
      s_axis_tlast <= beat.last;
      presented_id = next_beat_id;
      next_beat_id++;
    end else begin
      offer_junk();
    end
  endfunction

  // Idle cycles carry junk from their own generator, so that the stimulus
  // stream does not depend on how long the design stalls
  function automatic void offer_junk();
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = junk.next();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= data;
    s_axis_tkeep <= junk.next();
    s_axis_tlast <= junk.next() & 1;
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_ON:  m_axis_tready <= 1'b1;
      READY_OFF: m_axis_tready <= 1'b0;
      default:   m_axis_tready <= readiness.chance(ready_percent);
    endcase
  endfunction

  function automatic void drive_watermark();
    if (move_countdown == 0) begin
      wm_bucket <= move_value;
      wm_driven = 1;
      move_countdown = -1;
      return;
    end
    if (move_countdown > 0) begin
      move_countdown--;
      return;
    end
    if (wm_request_pending && (core_state != CORE_RUNNING || (!wm_unsettled && !wm_driven))) begin
      wm_bucket <= wm_request;
      wm_request_pending = 0;
      wm_driven = core_state == CORE_RUNNING;
    end
  endfunction

  // A move in the very cycle of the acceptance needs the ready level of that
  // cycle, so it is driven a quarter period after the edge.
  always @(posedge clk_core) begin
    if (same_cycle_armed) begin
      #(period_ns / 4.0);
      if (same_cycle_armed && s_axis_tvalid === 1'b1 && presented_id == same_cycle_target &&
          s_axis_tready === 1'b1) begin
        wm_bucket = same_cycle_value;
        wm_driven = 1;
        same_cycle_armed = 0;
      end
    end
  end

  // register-side monitor

  always @(posedge clk_reg) begin
    reg_cycle++;
    if (rst_reg_n === 1'b0 && scan_mode !== 1'b1) begin
      reg_reset_edges++;
      // the power-on reset is judged from its second edge, once it has acted
      if (reg_checking || reg_reset_edges >= 2) begin
        reg_checking = 1;
        // reg_ack changes only at this edge, so an acknowledge still high
        // answers its transfer
        if (reg_reset_edges == 1)
          reg_port_edge(0);
        else if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b during register reset", reg_ack));
      end
      reg_pending = 0;
    end else begin
      reg_reset_edges = 0;
      if (reg_checking)
        reg_port_edge(1);
    end
    reg_ack_previous = reg_ack === 1'b1;
  end

  function automatic void reg_port_edge(bit starting);
    if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
      fail($sformatf("reg_ack is %b", reg_ack));
    if (reg_ack === 1'b1) begin
      if (reg_ack_previous)
        fail("reg_ack high for two cycles");
      else if (!reg_pending)
        fail("reg_ack with no transfer pending");
      else
        complete_transfer();
    end else if (starting && reg_req === 1'b1 && !reg_pending) begin
      reg_pending = 1;
      reg_start = reg_cycle;
      reg_start_write = reg_we === 1'b1;
      reg_core_disturbed = core_state != CORE_RUNNING || rst_core_n !== 1'b1;
    end
  endfunction

  function automatic void complete_transfer();
    reg_pending = 0;
    reg_acks++;
    reg_last_data = reg_rdata;
    reg_last_latency = reg_cycle - reg_start;
    reg_last_ack_cycle = cycle;
    if ($isunknown(reg_rdata))
      fail($sformatf("reg_rdata is %h with reg_ack", reg_rdata));
    if (reg_start_write && reg_rdata !== 32'd0)
      fail($sformatf("reg_rdata is %h on a write acknowledge", reg_rdata));
    if (!reg_core_disturbed && (reg_last_latency < 4 || reg_last_latency > 12))
      fail($sformatf("register acknowledge %0d clk_reg cycles after the request", reg_last_latency));
  endfunction

  // stimulus helpers

  function automatic logic [63:0] record(int series, int bucket, logic [31:0] value);
    return {8'(stimulus.next()), 12'(series), 12'(bucket), value};
  endfunction

  function automatic logic [31:0] random_value();
    case (stimulus.below(16))
      0:             return 32'h7FFF_FFFF;
      1:             return 32'h8000_0000;
      2:             return 32'hFFFF_FFFF;
      3, 4, 5, 6:    return 32'(stimulus.below(2001) - 1000);
      default:       return stimulus.next();
    endcase
  endfunction

  function automatic logic [7:0] unused_keep();
    return 8'(stimulus.below(255));
  endfunction

  function automatic int bucket_at(int offset);
    return (model.w + offset) & 4095;
  endfunction

  task automatic push_beat(logic [255:0] data, logic [31:0] keep);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = stimulus.next() & 1;
    beat.idle = 0;
    ingest_queue.push_back(beat);
  endtask

  task automatic push_idle(int cycles);
    beat_t beat;
    beat.data = '0;
    beat.keep = '0;
    beat.last = 1'b0;
    beat.idle = cycles;
    ingest_queue.push_back(beat);
  endtask

  // Packs records four to a beat in order; a short last beat has junk slots
  task automatic push_records(logic [63:0] records[$]);
    while (records.size() > 0) begin
      logic [255:0] data;
      logic [31:0]  keep;
      for (int slot = 0; slot < 4; slot++) begin
        if (records.size() > 0) begin
          data[64*slot +: 64] = records.pop_front();
          keep[8*slot +: 8] = 8'hFF;
        end else begin
          data[64*slot +: 64] = {stimulus.next(), stimulus.next()};
          keep[8*slot +: 8] = unused_keep();
        end
      end
      push_beat(data, keep);
    end
  endtask

  // One beat per group of four consecutive series, in shuffled order
  task automatic push_bucket(int bucket, int series_count, int rounds);
    int groups[$];
    for (int group = 0; group < series_count / 4; group++)
      groups.push_back(group);
    for (int round = 0; round < rounds; round++) begin
      stimulus.shuffle(groups);
      foreach (groups[i]) begin
        logic [63:0] records[$];
        for (int slot = 0; slot < 4; slot++)
          records.push_back(record(4 * groups[i] + slot, bucket, random_value()));
        push_records(records);
      end
    end
  endtask

  function automatic longint last_queued_id();
    longint beats;
    beats = 0;
    foreach (ingest_queue[i])
      if (ingest_queue[i].idle == 0)
        beats++;
    return next_beat_id + beats - 1;
  endfunction

  task automatic wait_settled();
    int waited;
    waited = 0;
    while (wm_unsettled || wm_driven || wm_request_pending) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail("a watermark move never settled");
        return;
      end
    end
  endtask

  task automatic wait_queue_below(int beats);
    int waited;
    waited = 0;
    while (ingest_queue.size() > beats) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        fail("ingest stalled");
        return;
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ingest_idle(int limit = 50000);
    int waited;
    waited = 0;
    while (ingest_queue.size() > 0 || idle_left > 0 || s_axis_tvalid === 1'b1) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("ingest did not take %0d queued beats within %0d cycles", ingest_queue.size(), limit));
        ingest_queue.delete();
        return;
      end
    end
  endtask

  task automatic wait_ends(longint count, int limit = 50000);
    int waited;
    waited = 0;
    while (model.ends_seen < count) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("end-of-bucket beat %0d not seen within %0d cycles", count, limit));
        return;
      end
    end
  endtask

  // Waits until everything owed has left and egress has been quiet for a while
  task automatic drain(int limit = 30000);
    int quiet;
    int waited;
    wait_ingest_idle();
    ready_mode = READY_ON;
    quiet = 0;
    waited = 0;
    while (quiet < 80) begin
      @(posedge clk_core);
      waited++;
      if (m_axis_tvalid === 1'b1 || model.outstanding() > 0)
        quiet = 0;
      else
        quiet++;
      if (waited > limit) begin
        fail($sformatf("egress did not drain within %0d cycles, %0d beats owed", limit, model.outstanding()));
        break;
      end
    end
    model.quiesce();
  endtask

  function automatic bit beat_invariant(logic [255:0] data, logic [31:0] keep, int value);
    for (int slot = 0; slot < 4; slot++) begin
      int bucket;
      bucket = int'(data[64*slot + 32 +: 12]);
      if (keep[8*slot +: 8] === 8'hFF && late_against(bucket, model.w) != late_against(bucket, value))
        return 0;
    end
    return 1;
  endfunction

  // Beats that a move would turn late must be taken before it
  function automatic bit queue_invariant(int value);
    if (s_axis_tvalid === 1'b1 && !beat_invariant(s_axis_tdata, s_axis_tkeep, value))
      return 0;
    foreach (ingest_queue[i])
      if (ingest_queue[i].idle == 0 && !beat_invariant(ingest_queue[i].data, ingest_queue[i].keep, value))
        return 0;
    return 1;
  endfunction

  // Returns once the move is seen, and by default once it has settled, so that
  // beats pushed afterwards are judged against the new W only
  task automatic move_watermark(int value, bit settle = 1);
    int waited;
    waited = 0;
    while (core_state == CORE_RUNNING && !queue_invariant(value)) begin
      @(posedge clk_core);
      waited++;
      if (waited > 100000) begin
        fail($sformatf("beats queued ahead of the move to %0d were never taken", value));
        return;
      end
    end
    wm_request = 12'(value);
    wm_request_pending = 1;
    waited = 0;
    while (wm_request_pending || (core_state == CORE_RUNNING && wm_seen !== 12'(value))) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("watermark move to %0d never driven", value));
        wm_request_pending = 0;
        return;
      end
    end
    if (settle)
      wait_settled();
  endtask

  task automatic advance(int step, bit settle = 1);
    move_watermark((model.w + step) & 4095, settle);
  endtask

  // Closes both live buckets and checks that everything left
  task automatic flush_all();
    wait_ingest_idle();
    ready_mode = READY_ON;
    advance(2);
    drain();
  endtask

  // register port

  // The request and its fields stay up until the acknowledge is seen and drop at
  // that edge, so they are low in the cycle after reg_ack.
  task automatic reg_transfer(bit write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] result, output bit acked);
    int waited;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    acked = 0;
    result = 'x;
    while (!acked && waited <= 400) begin
      @(posedge clk_reg);
      waited++;
      if (reg_ack === 1'b1 && reg_req === 1'b1) begin
        acked = 1;
        result = reg_rdata;
      end
    end
    if (!acked)
      fail($sformatf("no acknowledge for the register %s of 0x%03h", write ? "write" : "read", address));
    reg_req <= 1'b0;
    reg_we <= junk.next() & 1;
    reg_addr <= 12'(junk.next());
    reg_wdata <= junk.next();
  endtask

  // Two reads with the request kept high, the second starting in the cycle after
  // the first acknowledge
  task automatic reg_read_pair(logic [11:0] first, logic [11:0] second, output logic [31:0] values[2]);
    int waited;
    int done;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= first;
    done = 0;
    waited = 0;
    while (done < 2 && waited <= 800) begin
      @(posedge clk_reg);
      waited++;
      if (reg_ack === 1'b1 && reg_req === 1'b1) begin
        values[done] = reg_rdata;
        done++;
        reg_addr <= second;
      end
    end
    if (done < 2)
      fail("no acknowledge for back-to-back reads");
    reg_req <= 1'b0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit acked;
    reg_transfer(0, address, stimulus.next(), value, acked);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    bit acked;
    reg_transfer(1, address, data, value, acked);
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want)
      fail($sformatf("%s: read 0x%03h gave %h, expected %h", what, address, value, want));
  endtask

  function automatic longint counter_image(int index);
    case (index)
      0:       return model.samples_counted;
      1:       return model.late_counted;
      2:       return model.backsteps;
      3:       return model.partials;
      4:       return 0;
      5:       return model.records_expected;
      6:       return model.ends_expected;
      default: return model.full_least;
    endcase
  endfunction

  // Reads every counter at quiescence and compares it with the model
  task automatic check_counters(string where, output logic [31:0] values[8]);
    for (int index = 0; index < 8; index++) begin
      logic [31:0] value;
      logic [31:0] want;
      reg_read(ADDRESS_SAMPLE + 12'(4 * index), value);
      values[index] = value;
      if (index == 7) begin
        longint least;
        longint most;
        least = model.full_least - counter_base[7];
        most = model.full_most - counter_base[7];
        if ($isunknown(value) || longint'(value) < least || longint'(value) > most)
          fail($sformatf("%s: FULL_COUNT reads %0d, expected %0d to %0d", where, value, least, most));
      end else begin
        want = 32'(counter_image(index) - counter_base[index]);
        if (value !== want)
          fail($sformatf("%s: %s reads %0d, expected %0d", where, counter_names[index], value, want));
      end
    end
    if (model.partials_seen != model.partials)
      fail($sformatf("%s: %0d partials seen on egress, model expected %0d", where, model.partials_seen, model.partials));
    if (model.aggregates_seen != model.records_expected)
      fail($sformatf("%s: %0d aggregates seen on egress, model expected %0d", where, model.aggregates_seen,
                     model.records_expected));
    if (model.ends_seen != model.ends_expected)
      fail($sformatf("%s: %0d end-of-bucket beats seen, model expected %0d", where, model.ends_seen,
                     model.ends_expected));
  endtask

  task automatic check_status(string where);
    reg_expect(ADDRESS_STATUS, 32'h0001_0000 | 32'(model.w), where);
  endtask

  // Clears every counter at quiescence through CONTROL and checks they read 0
  task automatic clear_counters(logic [11:0] address);
    logic [31:0] values[8];
    check_counters("before clear", values);
    reg_write(address, 32'h0000_0001);
    for (int index = 0; index < 7; index++)
      counter_base[index] = counter_image(index);
    counter_base[7] = counter_base[7] + longint'(values[7]);
    for (int index = 0; index < 8; index++)
      reg_expect(ADDRESS_SAMPLE + 12'(4 * index), 32'd0, $sformatf("%s after clear", counter_names[index]));
  endtask

  // resets

  // Reset pins move a little after a clock edge, never on it, so that every
  // simulator sees the same order of reset and clock.
  task automatic set_core_reset(logic level);
    #(period_ns * 0.1);
    rst_core_n = level;
  endtask

  task automatic set_reg_reset(logic level);
    #(1.0);
    rst_reg_n = level;
  endtask

  // Waits for the acknowledge of the request now up, and drops it at that edge
  task automatic await_ack(int limit, output bit acked);
    int waited;
    waited = 0;
    acked = 0;
    while (!acked && waited < limit) begin
      @(posedge clk_reg);
      waited++;
      acked = reg_ack === 1'b1 && reg_req === 1'b1;
    end
    reg_req <= 1'b0;
  endtask

  task automatic power_on(int watermark);
    wm_bucket = 12'(watermark);
    repeat (6) @(posedge clk_reg);
    set_reg_reset(1'b1);
    @(posedge clk_core);
    set_core_reset(1'b1);
    wait_open();
  endtask

  task automatic wait_open();
    int waited;
    waited = 0;
    while (core_state != CORE_RUNNING) begin
      @(posedge clk_core);
      waited++;
      if (waited > 400) begin
        fail("ingest never opened after the core reset");
        finish_run();
      end
    end
    ingest_enabled = 1;
  endtask

  // Asserts the core reset a fraction of a period after an edge and holds it for
  // the given number of edges; the watermark port is then set for the restart.
  task automatic core_reset(int edges, real fraction, int watermark);
    @(posedge clk_core);
    #(period_ns * (fraction > 0.0 ? fraction : 0.1));
    hold_core_reset(edges, watermark);
  endtask

  // Asserts the core reset now, between edges, and holds it for the given edges
  task automatic hold_core_reset(int edges, int watermark);
    rst_core_n = 1'b0;
    ingest_enabled = 0;
    ingest_queue.delete();
    idle_left = 0;
    s_axis_tvalid <= 1'b0;
    ready_mode = READY_RANDOM;
    wm_bucket <= 12'(watermark);
    repeat (edges) @(posedge clk_core);
    set_core_reset(1'b1);
  endtask

  task automatic reg_reset(int edges, real fraction);
    @(posedge clk_reg);
    #(10.0 * (fraction > 0.0 ? fraction : 0.1));
    rst_reg_n = 1'b0;
    repeat (edges) @(posedge clk_reg);
    set_reg_reset(1'b1);
  endtask

  // tests

  task automatic test_workload();
    int first;
    longint ends;
    longint samples_rate;
    longint records_rate;
    longint overlap_start;
    longint overlap_start_cycle;
    longint overlap_samples;
    longint overlap_cycles;
    int bucket;

    ready_mode = READY_ON;
    first = model.w;

    // sustained ingest into the first bucket, every series twice
    measure_samples = 0;
    measure_ingest = 1;
    push_bucket(first, 2048, 2);
    wait_ingest_idle();
    measure_ingest = 0;
    samples_rate = (measure_samples - measure_first_samples) * 1000 /
                   (measure_last_cycle - measure_first_cycle);
    $display("FIGURE ingest_samples_per_kcycle %0d", samples_rate);
    if (samples_rate < 1000)
      fail($sformatf("ingest took %0d samples per 1,000 cycles with series spread evenly, below one a cycle",
                     samples_rate));

    // each next bucket streams while the previous one drains; a bucket is pushed
    // only once the walk that kept it a partial has ended
    ends = 0;
    for (int step = 1; step <= 3; step++) begin
      bucket = (first + step) & 4095;
      push_bucket(bucket, 2048, step == 1 ? 2 : 1);
      wait_queue_below(step == 1 ? 900 : 400);
      move_watermark(bucket);
      if (step == 1) begin
        overlap_start = samples_accepted;
        overlap_start_cycle = cycle;
      end
      ends++;
      wait_ends(ends);
      if (step == 1) begin
        overlap_samples = samples_accepted - overlap_start;
        overlap_cycles = cycle - overlap_start_cycle;
      end
    end
    wait_ingest_idle();
    flush_all();

    if (drain_aggregates.exists(first) && drain_aggregates[first] > 1) begin
      records_rate = (drain_aggregates[first] - 1) * 1000 / (drain_last[first] - drain_first[first]);
      $display("FIGURE evict_records_per_kcycle %0d", records_rate);
      $display("BENCH NOTE %0d samples accepted while the first bucket drained over %0d cycles", overlap_samples,
               drain_last[first] - drain_first[first]);
      if (records_rate < 1000)
        fail($sformatf("the first bucket drained at %0d records per 1,000 cycles, below one a cycle", records_rate));
      // the stream keeps going through the walk, so ingest must hold one sample a cycle
      if (overlap_samples < overlap_cycles)
        fail($sformatf("only %0d samples accepted in the %0d cycles from the move to the end of the first bucket",
                       overlap_samples, overlap_cycles));
    end else begin
      fail("no drain of the first bucket to measure");
    end
    check_all_counters("workload");
  endtask

  task automatic check_all_counters(string where);
    logic [31:0] values[8];
    drain();
    check_counters(where, values);
    check_status(where);
  endtask

  // Watermark moves 0 to 12 cycles after the last sample of a bucket
  task automatic test_wait();
    bit passed[13];
    int figure;
    int pool[12];
    longint ends;

    ready_mode = READY_ON;
    ends = 0;
    for (int i = 0; i < 12; i++)
      pool[i] = stimulus.below(4096);
    for (int wait_time = 0; wait_time <= 12; wait_time++) begin
      int errors_before;
      int bucket;
      int bank;
      logic [63:0] records[$];
      errors_before = model.errors;
      bucket = model.w;
      bank = wait_time % 4;

      for (int i = 0; i < 16; i++)
        records.push_back(record(pool[stimulus.below(12)], bucket, random_value()));
      for (int i = 0; i < 8; i++)
        records.push_back(record(4 * stimulus.below(1024) + bank, bucket, random_value()));
      for (int i = 0; i < 4; i++)
        records.push_back(record(4 * (i % 2) + 64 * wait_time + bank, bucket, random_value()));
      push_records(records);

      // the move is tied to the acceptance of the last beat
      if (wait_time == 0) begin
        same_cycle_target = last_queued_id();
        same_cycle_value = 12'((bucket + 1) & 4095);
        same_cycle_armed = 1;
      end else begin
        move_target_id = last_queued_id();
        move_delay = wait_time;
        move_value = 12'((bucket + 1) & 4095);
        move_armed = 1;
      end
      wait_ingest_idle();
      ends++;
      wait_ends(ends, 20000);
      if (model.w != ((bucket + 1) & 4095))
        fail($sformatf("wait %0d: the watermark move was not taken", wait_time));
      else if (wm_change_cycle - target_accept_cycle != wait_time)
        fail($sformatf("wait %0d: the bench moved the watermark %0d cycles after the last acceptance",
                       wait_time, wm_change_cycle - target_accept_cycle));
      wait_cycles(10);
      passed[wait_time] = model.errors == errors_before;
      if (!passed[wait_time])
        $display("BENCH NOTE wait %0d: samples missing from bucket %0d", wait_time, bucket);
    end

    figure = 0;
    for (int wait_time = 0; wait_time <= 12; wait_time++)
      if (!passed[wait_time])
        figure = wait_time + 1;
    $display("FIGURE watermark_wait_cycles %0d", figure);
    flush_all();
    check_all_counters("wait");
  endtask

  // A close right behind samples for local series 0 to 31 of one bank
  task automatic close_behind(int bank, bit hitting, bit backlog);
    int bucket;
    bucket = model.w;
    if (hitting) begin
      logic [63:0] records[$];
      for (int local_series = 0; local_series < 32; local_series++)
        records.push_back(record(4 * local_series + bank, bucket, random_value()));
      push_records(records);
      wait_ingest_idle();
      wait_cycles(20);
    end
    for (int local_series = 0; local_series < 32; local_series++) begin
      logic [63:0] records[$];
      records.push_back(record(4 * local_series + bank, bucket, random_value()));
      if (backlog) begin
        // four records of the bank in a beat, so 16 wait after the fourth beat
        for (int more = 1; more < 4; more++)
          records.push_back(record(4 * (local_series + more) + bank, bucket, random_value()));
        local_series += 3;
        push_records(records);
      end else begin
        push_records(records);
        push_idle(3);
      end
    end
    move_target_id = last_queued_id();
    move_delay = 1;
    move_value = 12'((bucket + 1) & 4095);
    move_armed = 1;
    wait_ingest_idle();
    wait_ends(model.ends_seen + 1, 20000);
  endtask

  task automatic test_review();
    int bucket;
    logic [63:0] records[$];
    int pool[$];

    ready_mode = READY_ON;

    // close behind local series 0 to 31, allocating and hitting, with and without backlog
    for (int variant = 0; variant < 8; variant++)
      close_behind(variant % 4, variant[1], variant[2]);

    // r0, r1, r2 to one bank, in one beat and in three beats
    for (int variant = 0; variant < 4; variant++) begin
      bucket = model.w;
      records.delete();
      if (variant >= 2) begin
        records.push_back(record(0, bucket, 32'd5));
        push_records(records);
        wait_ingest_idle();
        wait_cycles(20);
        records.delete();
      end
      records.push_back(record(0, bucket, 32'd10));
      records.push_back(record(4, bucket, 32'd20));
      records.push_back(record(0, bucket, 32'd30));
      if (variant % 2 == 0) begin
        push_records(records);
      end else begin
        foreach (records[i]) begin
          logic [63:0] single[$];
          single.push_back(records[i]);
          push_records(single);
        end
      end
      wait_ingest_idle();
      advance(1);
      wait_ends(model.ends_seen + 1, 20000);
    end

    // random runs on one key and on one set across both live buckets
    for (int run = 0; run < 6; run++) begin
      int bank;
      int base;
      int other;
      bucket = model.w;
      bank = stimulus.below(4);
      base = stimulus.below(256);
      pool.delete();
      for (int high = 0; high < 4; high++)
        pool.push_back(4 * (base + 256 * high) + bank);
      // local series whose set in bucket W+1 is the same as base's set in W
      other = int'(8'(base) ^ reverse8(8'(bucket)) ^ reverse8(8'(bucket + 1)));
      pool.push_back(4 * other + bank);
      pool.push_back(4 * (other + 256) + bank);
      for (int beat = 0; beat < 24; beat++) begin
        records.delete();
        for (int slot = 0; slot < 4; slot++) begin
          int pick;
          pick = stimulus.below(run % 2 == 0 ? 6 : 2);
          records.push_back(record(pool[pick], pick >= 4 ? (bucket + 1) & 4095 : bucket,
                                   random_value()));
        end
        push_records(records);
      end
      wait_ingest_idle();
      advance(1 + run % 2);
      wait_ends(model.ends_seen + 1 + run % 2, 20000);
    end

    // beats with no used slot are taken and dropped
    for (int beat = 0; beat < 6; beat++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      for (int slot = 0; slot < 4; slot++) begin
        data[64*slot +: 64] = record(stimulus.below(4096), model.w, random_value());
        keep[8*slot +: 8] = beat == 0 ? 8'h00 : unused_keep();
      end
      push_beat(data, keep);
    end

    // a slot with any one keep bit clear is ignored
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      bucket = model.w;
      for (int slot = 0; slot < 4; slot++)
        data[64*slot +: 64] = record(stimulus.below(4096), bucket, random_value());
      keep = ~(32'd1 << bit_index);
      push_beat(data, keep);
    end
    wait_ingest_idle();
    advance(1);
    wait_ends(model.ends_seen + 1, 20000);

    // several records of one key in one beat
    for (int variant = 0; variant < 4; variant++) begin
      logic [255:0] data;
      logic [31:0]  keep;
      int series;
      bucket = model.w;
      series = stimulus.below(4096);
      for (int slot = 0; slot < 4; slot++) begin
        data[64*slot +: 64] = record(series, bucket, random_value());
        keep[8*slot +: 8] = 8'hFF;
      end
      if (variant == 1) begin
        data[64 +: 64] = record(series ^ 4, bucket, random_value());
        keep[24 +: 8] = unused_keep();
      end
      if (variant == 2)
        keep[0 +: 8] = unused_keep();
      if (variant == 3) begin
        data[128 +: 64] = record(series, (bucket + 1) & 4095, random_value());
        keep[8 +: 8] = 8'h00;
      end
      push_beat(data, keep);
      push_beat(data, keep);
      wait_ingest_idle();
      advance(1);
      wait_ends(model.ends_seen + 1, 20000);
    end

    flush_all();
    check_all_counters("review");
  endtask

  task automatic test_capacity();
    int first;
    logic [63:0] records[$];

    ready_mode = READY_ON;
    first = model.w;

    // every series in one bucket fills every way of every set
    push_bucket(first, 4096, 1);
    // the next bucket meets full sets
    push_bucket((first + 1) & 4095, 1024, 1);
    wait_ingest_idle();

    // the next bucket again while the full one is walked, and W+2 early in the walk
    push_bucket((first + 1) & 4095, 4096, 1);
    wait_cycles(100);
    advance(1);
    wait_cycles(8);
    records.delete();
    for (int i = 0; i < 32; i++)
      records.push_back(record(stimulus.below(4096), (first + 2) & 4095, random_value()));
    for (int i = records.size() - 1; i >= 0; i--) begin
      beat_t beat;
      beat.data = {192'(0), records[i]};
      beat.keep = 32'h0000_00FF;
      beat.last = 1'b0;
      beat.idle = 0;
      ingest_queue.push_front(beat);
    end
    wait_ends(1, 60000);

    push_bucket((first + 2) & 4095, 2048, 1);
    wait_ingest_idle();
    advance(1);
    wait_ends(2, 60000);
    flush_all();

    walk_against_stream();
    flush_all();

    drain_in_runs();
    flush_all();
    check_all_counters("capacity");
  endtask

  // The bucket holds every local series once, in runs of eight per bank: in each
  // bitmap row bank 3 has the first eight, bank 2 the next eight, and so on. Each
  // bank's records then leave in runs of eight, and each run starts from a bank
  // whose record path has been full while the other three sent theirs. Egress
  // must still send one aggregate a cycle. Every bank has entries in every row,
  // because a bank that walks an empty row can hold up the pick for a cycle. Bank
  // 3 goes first, so the first aggregate waits until every bank's walk has begun.
  task automatic drain_in_runs();
    int bucket;
    int ends;
    int series[$];
    longint rate;
    logic [63:0] records[$];

    ready_mode = READY_ON;
    bucket = model.w;
    for (int local_series = 0; local_series < 1024; local_series++)
      series.push_back(4 * local_series + 3 - (local_series % 32) / 8);
    stimulus.shuffle(series);
    foreach (series[i])
      records.push_back(record(series[i], bucket, random_value()));
    push_records(records);
    wait_ingest_idle();
    wait_cycles(20);

    ends = model.ends_seen;
    advance(1);
    wait_ends(ends + 1, 20000);
    if (!drain_aggregates.exists(bucket) || drain_aggregates[bucket] != series.size()) begin
      fail($sformatf("the bucket held in runs of eight drained %0d aggregates, expected %0d",
                     drain_aggregates.exists(bucket) ? drain_aggregates[bucket] : 0, series.size()));
      return;
    end
    rate = (drain_aggregates[bucket] - 1) * 1000 / (drain_last[bucket] - drain_first[bucket]);
    $display("BENCH NOTE the bucket held in runs of eight drained %0d aggregates in %0d cycles",
             drain_aggregates[bucket], drain_last[bucket] - drain_first[bucket] + 1);
    if (rate < 1000)
      fail($sformatf("the bucket held in runs of eight drained at %0d records per 1,000 cycles, below one a cycle",
                     rate));
  endtask

  // Bank 0 walks 512 entries of W while a stream of its own samples for W+1 keeps
  // its command queue full. Samples and evictions take turns at the table, so the
  // walk must end while the stream still waits, and the stream gets a read for
  // about every eviction. The bound leaves one eviction a row to spare.
  task automatic walk_against_stream();
    int bucket;
    int ends;
    longint move_cycle;
    longint accepted_before;
    longint walk_cycles;
    longint walk_samples;
    logic [63:0] records[$];

    ready_mode = READY_ON;
    bucket = model.w;
    for (int local_series = 0; local_series < 512; local_series++)
      records.push_back(record(4 * local_series, bucket, random_value()));
    push_records(records);
    records.delete();
    for (int i = 0; i < 2048; i++)
      records.push_back(record(4 * (i % 256), (bucket + 1) & 4095, random_value()));
    push_records(records);

    ends = model.ends_seen;
    advance(1, 0);
    move_cycle = cycle;
    accepted_before = samples_accepted;
    wait_ends(ends + 1, 20000);
    walk_cycles = cycle - move_cycle;
    walk_samples = samples_accepted - accepted_before;
    $display("BENCH NOTE bank 0 walked 512 entries in %0d cycles against its own stream and took %0d samples meanwhile",
             walk_cycles, walk_samples);
    if (ingest_queue.size() == 0)
      fail($sformatf("the walk of bank 0 ended only after its sample stream ran dry, %0d cycles after the move",
                     walk_cycles));
    if (walk_samples < 512 - 32)
      fail($sformatf("bank 0 took only %0d samples during its %0d-cycle walk of 512 entries", walk_samples,
                     walk_cycles));
    wait_ingest_idle();
  endtask

  // Records for one bucket offset each, all in one go
  task automatic push_offsets(int offsets[$], int copies);
    logic [63:0] records[$];
    for (int copy = 0; copy < copies; copy++)
      foreach (offsets[i])
        records.push_back(record(stimulus.below(4096), bucket_at(offsets[i]), random_value()));
    push_records(records);
  endtask

  // W+1 first, one record a bank, so that the lanes are empty when it is judged
  task automatic push_walk_offsets();
    int offsets[$];
    logic [63:0] records[$];
    offsets = '{1, 1, 1, 1, 2, 3, 2047, 2048, 0, 2049, -1, 1};
    foreach (offsets[i])
      records.push_back(record(4 * stimulus.below(1024) + i % 4, bucket_at(offsets[i]), random_value()));
    push_records(records);
  endtask

  task automatic test_watermark();
    int offsets[$];
    int jumps[$];
    int ends;

    ready_mode = READY_ON;

    // live, not live and late buckets around W with no walk
    offsets = '{0, 1, 2, 3, 2047, 2048, 2049, -1, -2047, -2048, 4095};
    push_offsets(offsets, 4);
    wait_ingest_idle();
    check_all_counters("offsets without walk");

    // the same offsets early in a long walk, then after it
    push_bucket(model.w, 2048, 1);
    wait_ingest_idle();
    wait_cycles(20);
    ends = model.ends_seen;
    advance(1);
    wait_cycles(8);
    push_walk_offsets();
    wait_ends(ends + 1, 20000);
    wait_cycles(4);
    push_walk_offsets();
    wait_ingest_idle();
    check_all_counters("offsets during walk");

    // backward steps
    move_watermark((model.w - 1) & 4095);
    move_watermark((model.w + 2048) & 4095);
    move_watermark((model.w - 2047) & 4095);
    offsets = '{0, 1};
    push_offsets(offsets, 8);
    wait_ingest_idle();

    // jumps, with both live buckets holding samples
    jumps = '{1, 1, 1, 2, 5, 2047, 1, 3};
    foreach (jumps[i]) begin
      offsets = '{0, 1};
      push_offsets(offsets, 8);
      wait_ingest_idle();
      ends = model.ends_seen;
      advance(jumps[i]);
      wait_ends(ends + (jumps[i] >= 2 ? 2 : 1), 20000);
    end
    check_all_counters("jumps");

    // first watermark after a core reset
    for (int variant = 0; variant < 3; variant++) begin
      int start;
      start = variant == 0 ? 3000 : variant == 1 ? 4095 : 0;
      drain();
      core_reset(8, 0.0, start);
      wait_open();
      ready_mode = READY_ON;
      if (model.w != start)
        fail($sformatf("W after reset is %0d, expected %0d", model.w, start));
      check_status("after reset");
      offsets = '{0, 1, -1, 2};
      push_offsets(offsets, 4);
      wait_ingest_idle();
      ends = model.ends_seen;
      advance(1);
      wait_ends(ends + 1, 20000);
      check_all_counters("first watermark after reset");
    end
    flush_all();

    // two moves of 1,500 buckets, and the same across the wrap
    waiting_moves(100, '{1500, 3000}, 1);
    waiting_moves(4000, '{1500, 3000}, 1);

    // backward steps while a move waits, and the same changes with room
    waiting_moves(stimulus.below(4096), '{2, 0}, 1);
    waiting_moves(stimulus.below(4096), '{2, 0}, 0);
    waiting_moves(stimulus.below(4096), '{2, 1}, 1);
    waiting_moves(stimulus.below(4096), '{1000, 500, 2500}, 1);

    // merged moves of up to 2,047 buckets, one of them also with room
    waiting_moves(stimulus.below(4096), '{1, 3}, 1);
    waiting_moves(stimulus.below(4096), '{1, 3}, 0);
    waiting_moves(stimulus.below(4096), '{1024, 2047}, 1);

    // merged moves just over 2,047 buckets, and over a whole turn
    waiting_moves(stimulus.below(4096), '{1024, 2048}, 1);
    waiting_moves(stimulus.below(4096), '{2047, 4094, 4097}, 1);
    waiting_moves(stimulus.below(4096), '{2047, 4094, 4096}, 1);
  endtask

  // From a core reset to W = start, with one sample in each live bucket, the
  // watermark changes to start plus each offset in turn, three cycles apart.
  // When full is set, egress is held until ingest has stalled for 100 cycles, so
  // every change meets a full ingest queue and waits; egress resumes 106 cycles
  // after the first change. The fill beats go out one at a time, each only
  // while s_axis_tready is high, so no beat waits on the port during the moves.
  task automatic waiting_moves(int start, int offsets[$], bit full);
    string where;
    logic [63:0] records[$];
    logic [31:0] value;
    logic [31:0] values[8];
    int low_cycles;
    int fill_beats;
    longint ends;
    int closing;
    int waited;

    where = $sformatf("moves from %0d by", start);
    foreach (offsets[i])
      where = {where, $sformatf(" %0d", offsets[i])};
    where = {where, full ? " with the ingest queue full" : " with room"};

    core_reset(8, 0.0, start);
    wait_open();
    ready_mode = READY_ON;
    records.push_back(record(1, start, 32'd5));
    records.push_back(record(2, (start + 1) & 4095, 32'd6));
    push_records(records);
    wait_ingest_idle();
    wait_cycles(20);

    // fill the cluster behind the held egress
    if (full) begin
      ready_mode = READY_OFF;
      low_cycles = 0;
      fill_beats = 0;
      while (low_cycles < 100 && fill_beats < 1000) begin
        @(negedge clk_core);
        if (s_axis_tready === 1'b1)
          low_cycles = 0;
        else
          low_cycles++;
        if (s_axis_tready === 1'b1 && s_axis_tvalid !== 1'b1 && ingest_queue.size() == 0 && idle_left == 0) begin
          records.delete();
          for (int slot = 0; slot < 4; slot++)
            records.push_back(record(stimulus.below(4096), (start + 5 + slot % 3) & 4095, random_value()));
          push_records(records);
          fill_beats++;
        end
      end
      if (low_cycles < 100)
        fail($sformatf("%s: ingest never stalled behind the held egress, %0d beats taken", where, fill_beats));
      model.hold_moves();
    end

    // the changes, made between edges
    ends = model.ends_seen;
    foreach (offsets[i]) begin
      @(negedge clk_core);
      wm_bucket = 12'((start + offsets[i]) & 4095);
      if (i + 1 < offsets.size())
        repeat (2) @(negedge clk_core);
    end
    @(negedge clk_core);
    closing = model.ends_seen - ends + model.expected.size();
    repeat (105 - 3 * (offsets.size() - 1)) @(negedge clk_core);
    ready_mode = READY_ON;

    // the buckets that the model closed, and no more
    waited = 0;
    while (model.ends_seen < ends + closing && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_cycles(300);
    if (model.ends_seen != ends + closing)
      fail($sformatf("%s: %0d end-of-bucket beats, expected %0d", where, model.ends_seen - ends, closing));
    model.release_moves();
    drain(3000);

    reg_read(ADDRESS_STATUS, value);
    if (value[11:0] !== 12'(model.w) || value[16] !== 1'b1)
      fail($sformatf("%s: STATUS reads W %0d, ingest open %b; expected W %0d, open", where, value[11:0], value[16],
                     model.w));
    reg_read(ADDRESS_SAMPLE + 12'h008, value);
    if (value !== 32'(model.backsteps))
      fail($sformatf("%s: BACKSTEP_COUNT reads %0d, expected %0d", where, value, model.backsteps));

    // samples for the new live buckets
    records.delete();
    records.push_back(record(9, model.w, 32'd1));
    records.push_back(record(9, model.w, 32'd2));
    records.push_back(record(10, bucket_at(1), 32'd3));
    push_records(records);
    wait_ingest_idle();
    wait_cycles(20);
    reg_read(ADDRESS_SAMPLE + 12'h004, value);
    if (value !== 32'(model.late_counted))
      fail($sformatf("%s: LATE_COUNT reads %0d after samples for W and W+1, expected %0d", where, value,
                     model.late_counted));
    check_status(where);

    // close W and W+1
    wait_ingest_idle();
    advance(2);
    drain(3000);
    check_counters(where, values);
    check_status(where);
  endtask

  // Drives the watermark at the next edge without waiting for the last move to settle
  task automatic force_watermark(int value);
    move_value = 12'(value);
    move_countdown = 0;
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  task automatic test_backpressure();
    int bucket;
    logic [63:0] records[$];
    longint target;
    int waited;
    int ends;

    // a beat of bucket W waits in the cluster behind partials while W moves
    ready_mode = READY_OFF;
    bucket = model.w;
    for (int i = 0; i < 96; i++)
      records.push_back(record(stimulus.below(4096), (bucket + 5) & 4095, random_value()));
    push_records(records);
    records.delete();
    for (int slot = 0; slot < 4; slot++)
      records.push_back(record(4 * stimulus.below(1024) + slot, bucket, random_value()));
    push_records(records);
    target = last_queued_id();
    waited = 0;
    while (last_accepted_id < target && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (last_accepted_id < target)
      fail("the bucket-W beat was never accepted behind the stalled partials");
    wait_cycles(40);
    ends = model.ends_seen;
    advance(1, 0);
    wait_cycles(300);
    ready_mode = READY_ON;
    wait_ends(ends + 1, 20000);
    drain();

    // Two moves of one while ingest is stalled may be taken together, and close
    // the same two buckets either way
    ready_mode = READY_OFF;
    bucket = model.w;
    records.delete();
    for (int i = 0; i < 96; i++)
      records.push_back(record(stimulus.below(4096), (bucket + 6) & 4095, random_value()));
    for (int i = 0; i < 8; i++)
      records.push_back(record(stimulus.below(4096), i < 4 ? bucket : (bucket + 1) & 4095, random_value()));
    push_records(records);
    target = last_queued_id();
    waited = 0;
    while (last_accepted_id < target && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (last_accepted_id < target)
      fail("the last beat before the double move was never accepted");
    ends = model.ends_seen;
    force_watermark((bucket + 1) & 4095);
    force_watermark((bucket + 2) & 4095);
    wait_cycles(200);
    ready_mode = READY_ON;
    wait_ends(ends + 2, 20000);
    drain();

    // Only bank 3 is backed up when the close reaches the steer, so the close must
    // wait for a credit of bank 3 while the other three banks hold all of theirs.
    // The 160 partials are more than the egress buffer, lane, FIFO and queue hold.
    ready_mode = READY_OFF;
    bucket = model.w;
    records.delete();
    for (int i = 0; i < 160; i++)
      records.push_back(record(4 * stimulus.below(1024) + 3, (bucket + 5) & 4095, random_value()));
    push_records(records);
    wait_cycles(100);
    ends = model.ends_seen;
    advance(1, 0);
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    wait_cycles(400);
    ready_mode = READY_ON;
    wait_ends(ends + 1, 20000);
    drain();

    // partials of a bucket sit in the lanes while its short walk ends
    for (int round = 0; round < 4; round++) begin
      ready_mode = READY_OFF;
      bucket = model.w;
      records.delete();
      for (int i = 0; i < 12; i++)
        records.push_back(record(stimulus.below(4096), bucket, random_value()));
      for (int i = 0; i < 40; i++)
        records.push_back(record(stimulus.below(4096), (bucket + 3 + round) & 4095, random_value()));
      push_records(records);
      wait_ingest_idle();
      ends = model.ends_seen;
      advance(1, 0);
      wait_cycles(150);
      ready_mode = READY_ON;
      wait_ends(ends + 1, 20000);
    end
    drain();

    // long backpressure while ingest and closes go on
    for (int round = 0; round < 12; round++) begin
      int offsets[$];
      offsets = '{0, 0, 1, 1, 1, 4};
      push_offsets(offsets, 20);
      if (round % 3 == 0) begin
        ready_mode = READY_OFF;
        wait_cycles(300 + stimulus.below(200));
      end
      ready_mode = READY_RANDOM;
      ready_percent = 10 + 20 * (round % 3);
      wait_ingest_idle();
      wait_cycles(100);
      advance(1, 0);
    end
    check_all_counters("backpressure");
  endtask

  task automatic test_registers();
    logic [31:0] pair[2];
    int unlisted[$];
    logic [31:0] values[8];
    logic [31:0] value;
    int offsets[$];

    ready_mode = READY_ON;

    // identity and address decode
    for (int low = 0; low < 4; low++)
      reg_expect(ADDRESS_ID + 12'(low), ID_VALUE, "ID");
    check_status("STATUS after reset");
    reg_expect(12'h006, 32'h0001_0000 | 32'(model.w), "STATUS with address bits 1:0 set");
    reg_expect(ADDRESS_CONTROL, 32'd0, "CONTROL read");
    reg_read_pair(ADDRESS_STATUS, ADDRESS_ID, pair);
    if (pair[0] !== (32'h0001_0000 | 32'(model.w)) || pair[1] !== ID_VALUE)
      fail($sformatf("back-to-back reads of STATUS and ID gave %h and %h", pair[0], pair[1]));
    unlisted = '{12'h00C, 12'h030, 12'h034, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200,
                 12'h400, 12'h800, 12'h410, 12'h81C, 12'hFFC, 12'hFFF, 12'h00D};
    for (int i = 0; i < 6; i++)
      unlisted.push_back(12'h030 + 12'(stimulus.below(4032)));
    foreach (unlisted[i])
      reg_expect(12'(unlisted[i]), 32'd0, "unlisted address");
    check_counters("after reset", values);

    // traffic that moves every counter
    offsets = '{0, 1, 1, 2, -1, -5, 7};
    push_offsets(offsets, 12);
    push_full_set(6);
    wait_ingest_idle();
    move_watermark((model.w - 3) & 4095);
    advance(1);
    push_offsets(offsets, 6);
    wait_ingest_idle();
    advance(2);
    check_all_counters("after traffic");

    // writes to read-only and unlisted addresses change nothing
    reg_write(ADDRESS_ID, 32'hFFFF_FFFF);
    reg_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    for (int index = 0; index < 8; index++)
      reg_write(ADDRESS_SAMPLE + 12'(4 * index), 32'hFFFF_FFFF);
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_write(12'h408, 32'h0000_0001);
    reg_write(12'h808, 32'h0000_0001);
    reg_write(ADDRESS_CONTROL, 32'h0100_0000);
    reg_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after writes");
    reg_expect(12'h00C, 32'd0, "unlisted address after write");
    check_status("STATUS after writes");
    check_counters("after ignored writes", values);

    // clear at rest, through an address with bits 1:0 set
    clear_counters(ADDRESS_CONTROL | 12'h003);
    push_offsets(offsets, 8);
    push_full_set(5);
    wait_ingest_idle();
    advance(1);
    check_all_counters("after clear");

    // a core reset about 15 cycles after the serve of a STATUS read at W = 0x207
    // with ingest open, and of a CONTROL clear, and one before each serve
    served_before_core_reset();

    // clear while samples and late records stream in
    clear_during_traffic();
    check_status("STATUS at end");
  endtask

  // Keys of one bank that share a set across W and W+1, so that some meet a full set
  task automatic push_full_set(int keys);
    logic [63:0] records[$];
    int base;
    int other;
    int bank;
    base = stimulus.below(256);
    bank = stimulus.below(4);
    other = int'(8'(base) ^ reverse8(8'(model.w)) ^ reverse8(8'(model.w + 1)));
    for (int round = 0; round < 2; round++)
      for (int key = 0; key < keys; key++)
        records.push_back(key < 4 ? record(4 * (base + 256 * key) + bank, model.w, random_value()) :
                                    record(4 * (other + 256 * (key - 4)) + bank, bucket_at(1),
                                           random_value()));
    push_records(records);
  endtask

  task automatic served_before_core_reset();
    int serve;
    int ack;
    find_serve_edge(serve, ack);
    if (serve < 0)
      return;
    core_reset(8, 0.0, 12'h207);
    wait_open();
    ready_mode = READY_ON;
    reset_beside_transfer(0, serve + 15, serve, 8);
    reset_beside_transfer(1, serve + 15, serve, 8);
    reset_beside_transfer(0, serve - 3, serve, 8);
    reset_beside_transfer(1, serve - 3, serve, 8);
  endtask

  // Whether SAMPLE_COUNT and LATE_COUNT read after a clear fit the counts since
  // one entry of the history: the entries from the last one before from_cycle
  // up to to_cycle, each a cycle in which the clear may have acted
  function automatic void match_history(logic [31:0] samples_read, logic [31:0] late_read,
                                        longint from_cycle, longint to_cycle,
                                        output bit samples_matched, output bit late_matched);
    samples_matched = 0;
    late_matched = 0;
    foreach (history[i]) begin
      if (i + 1 < history.size() && history[i + 1].cycle < from_cycle)
        continue;
      if (history[i].cycle > to_cycle)
        continue;
      if (samples_read == 32'(model.samples_counted - history[i].samples))
        samples_matched = 1;
      if (late_read == 32'(model.late_counted - history[i].late))
        late_matched = 1;
    end
  endfunction

  // Counter bases after a clear, from the two counters read since it
  function automatic void rebase_after_clear(logic [31:0] samples_read, logic [31:0] late_read);
    counter_base[0] = model.samples_counted - longint'(samples_read);
    counter_base[1] = model.late_counted - longint'(late_read);
    for (int index = 2; index < 7; index++)
      counter_base[index] = counter_image(index);
    counter_base[7] = model.full_least;
  endfunction

  task automatic clear_during_traffic();
    logic [63:0] records[$];
    longint start_cycle;
    longint ack_cycle;
    logic [31:0] samples_read;
    logic [31:0] late_read;
    bit samples_matched;
    bit late_matched;
    logic [31:0] values[8];

    for (int i = 0; i < 600; i++) begin
      records.delete();
      records.push_back(record(stimulus.below(4096), i % 3 == 0 ? bucket_at(-1) : bucket_at(i % 2),
                               random_value()));
      push_records(records);
    end
    history.delete();
    history.push_back('{cycle: cycle, samples: model.samples_counted, late: model.late_counted});
    history_on = 1;
    wait_cycles(150);
    start_cycle = cycle;
    reg_write(ADDRESS_CONTROL, 32'h0000_0001);
    ack_cycle = cycle;
    wait_ingest_idle();
    drain();
    history_on = 0;
    reg_read(ADDRESS_SAMPLE, samples_read);
    reg_read(ADDRESS_SAMPLE + 12'h004, late_read);

    // The clear took effect in some core cycle of the transfer, so each counter
    // holds the events after one acceptance inside that window.
    match_history(samples_read, late_read, start_cycle - 16, ack_cycle, samples_matched, late_matched);
    if (!samples_matched)
      fail($sformatf("SAMPLE_COUNT after a clear during traffic reads %0d, which fits no cycle of the transfer",
                     samples_read));
    if (!late_matched)
      fail($sformatf("LATE_COUNT after a clear during traffic reads %0d, which fits no cycle of the transfer",
                     late_read));
    rebase_after_clear(samples_read, late_read);
    check_counters("after clear during traffic", values);
  endtask

  task automatic start_traffic(int beats);
    int offsets[$];
    offsets = '{0, 0, 1, 1, 3, -2};
    for (int i = 0; i < beats; i++)
      push_offsets(offsets, 1);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] values[8];
    bit acked;
    int ends;
    int start;

    ready_mode = READY_ON;

    // core reset alone in mid-traffic, then a walk
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      start_traffic(150);
      wait_cycles(200 + stimulus.below(100));
      advance(1);
      wait_cycles(20 + stimulus.below(40));
      start = stimulus.below(4096);
      core_reset(8 + round, 0.3 + 0.4 * round, start);
      wait_open();
      ready_mode = READY_ON;
      check_counters("after core reset", values);
      start_traffic(30);
      wait_ingest_idle();
      ends = model.ends_seen;
      advance(1);
      wait_ends(ends + 1, 20000);
      check_all_counters("walk after core reset");
    end

    // register reset alone in mid-traffic changes nothing else
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_traffic(120);
    wait_cycles(100);
    fork
      reg_transfer(0, ADDRESS_ID, 32'd0, value, acked);
      begin
        repeat (2) @(posedge clk_reg);
        reg_reset(4, 0.37);
      end
    join
    if (value !== ID_VALUE)
      fail($sformatf("a read held across a register reset gave %h", value));
    wait_cycles(60);
    advance(1);
    check_all_counters("after register reset in traffic");

    // a request in the first cycle after each reset ends
    first_cycle_register_request();
    first_cycle_ingest_beat();

    // both resets at their minimum, alone and together
    start_traffic(40);
    wait_cycles(50);
    core_reset(8, 0.0, 1234);
    wait_open();
    check_counters("after shortest core reset", values);
    reg_reset(4, 0.0);
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after shortest register reset");
    start_traffic(40);
    wait_cycles(50);
    fork
      core_reset(8, 0.0, 77);
      reg_reset(4, 0.0);
    join
    wait_open();
    ready_mode = READY_ON;
    reg_expect(ADDRESS_ID, ID_VALUE, "ID after both resets");
    check_status("STATUS after both resets");
    check_counters("after both resets", values);

    // scan_mode holds both synchronized resets inactive
    start_traffic(20);
    drain();
    check_counters("before resets under scan_mode", values);
    scan_mode = 1'b1;
    @(posedge clk_reg);
    set_reg_reset(1'b0);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    set_reg_reset(1'b1);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_reg);
    scan_mode = 1'b0;
    wait_cycles(10);
    check_counters("after resets under scan_mode", values);
    check_status("STATUS after resets under scan_mode");

    // no transfer is taken while the register port is in reset
    request_during_register_reset();

    // resets swept over a register transfer
    register_reset_sweep();
    core_reset_sweep();

    // resets that fall between edges while a transfer waits at the port
    core_reset_meets_beats(0.437);
    core_reset_meets_beats(0.05);
    core_reset_meets_beats(0.93);
    reg_reset_meets_acknowledge(3.7, 0);
    reg_reset_meets_acknowledge(0.3, 1);
    reg_reset_meets_acknowledge(9.6, 0);
    reg_reset_meets_acknowledge(6.2, 1);

    // core resets before, at and after the serve of a register transfer
    served_transfer_sweep();

    start_traffic(30);
    flush_all();
    check_all_counters("resets");
  endtask

  task automatic first_cycle_register_request();
    longint acks_before;
    bit acked;
    @(posedge clk_reg);
    set_reg_reset(1'b0);
    repeat (4) @(posedge clk_reg);
    set_reg_reset(1'b1);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDRESS_ID;
    acks_before = reg_acks;
    await_ack(40, acked);
    repeat (20) @(posedge clk_reg);
    if (reg_acks != acks_before + 1)
      fail($sformatf("a register request in the first cycle after the register reset had %0d acknowledges",
                     reg_acks - acks_before));
    else if (reg_last_data !== ID_VALUE)
      fail($sformatf("a register request in the first cycle after the register reset read %h", reg_last_data));
  endtask

  task automatic first_cycle_ingest_beat();
    logic [63:0] records[$];
    logic [255:0] data;
    int start;
    start = stimulus.below(4096);
    wait_ingest_idle();
    @(posedge clk_core);
    set_core_reset(1'b0);
    ingest_enabled = 0;
    ingest_queue.delete();
    idle_left = 0;
    s_axis_tvalid = 1'b0;
    wm_bucket = 12'(start);
    repeat (8) @(posedge clk_core);
    for (int slot = 0; slot < 4; slot++)
      data[64*slot +: 64] = record(4 * stimulus.below(1024) + slot, slot < 2 ? start : start + 1,
                                   random_value());
    set_core_reset(1'b1);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tkeep = 32'hFFFF_FFFF;
    presented_id = next_beat_id;
    next_beat_id++;
    wait_open();
    wait_ingest_idle();
    advance(2);
    drain();
    if (model.aggregates_seen != 4)
      fail($sformatf("the beat offered at the core reset release gave %0d aggregates, expected 4",
                     model.aggregates_seen));
  endtask

  task automatic request_during_register_reset();
    longint acks_before;
    bit acked;
    @(posedge clk_reg);
    set_reg_reset(1'b0);
    @(posedge clk_reg);
    acks_before = reg_acks;
    reg_req <= 1'b1;
    reg_addr <= ADDRESS_ID;
    reg_we <= 1'b0;
    @(posedge clk_reg);
    reg_req <= 1'b0;
    repeat (3) @(posedge clk_reg);
    set_reg_reset(1'b1);
    repeat (20) @(posedge clk_reg);
    if (reg_acks != acks_before)
      fail("a register request made during the register reset was answered");

    // one raised during the reset and held across the release is answered after it
    @(posedge clk_reg);
    set_reg_reset(1'b0);
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_addr <= ADDRESS_ID;
    reg_we <= 1'b0;
    repeat (4) @(posedge clk_reg);
    set_reg_reset(1'b1);
    acks_before = reg_acks;
    await_ack(40, acked);
    repeat (20) @(posedge clk_reg);
    if (reg_acks != acks_before + 1)
      fail($sformatf("a request held across the register reset gave %0d acknowledges", reg_acks - acks_before));
    else if (reg_last_data !== ID_VALUE)
      fail($sformatf("a request held across the register reset read %h", reg_last_data));
  endtask

  // The register reset lands in each cycle of a transfer. A request held across
  // it starts a new transfer after the release; a request dropped with the reset
  // is never answered, and the next transfer must not see the old one.
  task automatic register_reset_sweep();
    logic [31:0] value;
    bit acked;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 13; offset++) begin
        if (kind == 1) begin
          start_traffic(6);
          drain();
        end
        if (kind < 2) begin
          fork
            reg_transfer(kind == 1, kind == 1 ? ADDRESS_CONTROL : ADDRESS_ID, 32'h0000_0001, value, acked);
            begin
              repeat (2 + offset) @(posedge clk_reg);
              #(2.0);
              rst_reg_n = 1'b0;
              repeat (4) @(posedge clk_reg);
              set_reg_reset(1'b1);
            end
          join
          if (kind == 0 && acked && value !== ID_VALUE)
            fail($sformatf("register reset %0d cycles into a read of ID: the held read gave %h", offset, value));
          if (kind == 1) begin
            for (int index = 0; index < 7; index++)
              counter_base[index] = counter_image(index);
            counter_base[7] = model.full_least;
            for (int index = 0; index < 8; index++)
              reg_expect(ADDRESS_SAMPLE + 12'(4 * index), 32'd0,
                         $sformatf("register reset %0d cycles into a clear, %s", offset, counter_names[index]));
          end
        end else begin
          dropped_request(offset);
        end
      end
    end
  endtask

  task automatic dropped_request(int offset);
    longint acks_before;
    bit acked;
    bit ack_at_reset;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= 1'b0;
    reg_addr <= ADDRESS_ID;
    repeat (1 + offset) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1 && reg_req === 1'b1)
        reg_req <= 1'b0;
    end
    #(2.0);
    ack_at_reset = reg_ack === 1'b1;
    rst_reg_n = 1'b0;
    reg_req = 1'b0;
    acks_before = reg_acks;
    repeat (4) @(posedge clk_reg);

    // an acknowledge high when the reset fell answers the read at the first edge
    if (reg_acks != acks_before + (ack_at_reset ? 1 : 0))
      fail($sformatf("register reset %0d cycles into a dropped read: %0d acknowledges during the reset, reg_ack %b when it fell",
                     offset, reg_acks - acks_before, ack_at_reset));
    else if (ack_at_reset && reg_last_data !== ID_VALUE)
      fail($sformatf("register reset %0d cycles into a dropped read: the acknowledge at its first edge gave %h",
                     offset, reg_last_data));
    acks_before = reg_acks;
    set_reg_reset(1'b1);
    reg_req = 1'b1;
    reg_addr = ADDRESS_STATUS;
    await_ack(40, acked);
    repeat (20) @(posedge clk_reg);
    if (reg_acks != acks_before + 1)
      fail($sformatf("register reset %0d cycles into a dropped read: %0d acknowledges for the next read",
                     offset, reg_acks - acks_before));
    else if (reg_last_data !== (32'h0001_0000 | 32'(model.w)))
      fail($sformatf("register reset %0d cycles into a dropped read: the next STATUS read gave %h", offset,
                     reg_last_data));
  endtask

  // The core reset lands at points spread over a register read of SAMPLE_COUNT,
  // which must be answered once, with the old value or the cleared one.
  task automatic core_reset_sweep();
    logic [31:0] values[8];
    logic [31:0] value;
    bit acked;
    for (int offset = -8; offset <= 140; offset += 8) begin
      longint acks_before;
      longint old_count;
      start_traffic(4);
      drain();
      old_count = model.samples_counted - counter_base[0];
      acks_before = reg_acks;
      fork
        reg_transfer(0, ADDRESS_SAMPLE, 32'd0, value, acked);
        begin
          if (offset < 0) begin
            core_reset(8, 0.5, model.w);
          end else begin
            wait_cycles(12 + offset);
            core_reset(8, 0.5, model.w);
          end
        end
      join
      wait_open();
      repeat (20) @(posedge clk_reg);
      if (reg_acks != acks_before + 1)
        fail($sformatf("core reset at %0d cycles into a read: %0d acknowledges", offset, reg_acks - acks_before));
      else if (offset < 0 && reg_last_data !== 32'd0)
        fail($sformatf("read made during a core reset: SAMPLE_COUNT read %0d, expected the cleared 0",
                       reg_last_data));
      else if (offset < 0 && reg_last_ack_cycle <= core_release_cycle)
        fail("a read made during a core reset was answered before the reset ended");
      else if (reg_last_data !== 32'd0 && reg_last_data !== 32'(old_count))
        fail($sformatf("core reset at %0d cycles into a read: SAMPLE_COUNT read %0d, expected %0d or 0",
                       offset, reg_last_data, old_count));
    end
    ready_mode = READY_ON;
    check_counters("after core reset sweep", values);
  endtask

  // transfers at the first edge of a reset

  // The core reset falls between edges while a beat waits on each stream. At
  // the first edge the egress beat is taken and checked, and the ingest beat is
  // accepted and then cleared with the cluster, so it never leaves and counts
  // nowhere.
  task automatic core_reset_meets_beats(real fraction);
    logic [31:0] values[8];
    longint taken_before;
    longint accepted_before;
    string where;
    int offsets[$];
    bit found;

    where = $sformatf("core reset %.3f of a period after an edge", fraction);
    ready_mode = READY_ON;
    offsets = '{3, 3, 0, -1};
    push_offsets(offsets, 40);
    found = 0;
    for (int waited = 0; waited < 2000 && !found; waited++) begin
      @(posedge clk_core);
      #(period_ns * fraction);
      found = m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && s_axis_tvalid === 1'b1 &&
              s_axis_tready === 1'b1;
    end
    if (!found) begin
      fail($sformatf("%s: no cycle with a beat waiting on both streams", where));
      return;
    end

    taken_before = egress_beats;
    accepted_before = beats_accepted;
    rst_core_n = 1'b0;
    ingest_enabled = 0;
    ingest_queue.delete();
    idle_left = 0;
    wm_bucket <= 12'(stimulus.below(4096));
    @(posedge clk_core);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    if (egress_beats != taken_before + 1)
      fail($sformatf("%s: the egress beat offered when it fell was not taken at its first edge", where));
    if (beats_accepted != accepted_before + 1)
      fail($sformatf("%s: the ingest beat offered when it fell was not accepted at its first edge", where));
    repeat (7) @(posedge clk_core);
    set_core_reset(1'b1);
    wait_open();
    ready_mode = READY_ON;
    check_counters($sformatf("after a %s that met a beat on each stream", where), values);
    start_traffic(10);
    flush_all();
    check_all_counters($sformatf("traffic after a %s that met a beat on each stream", where));
  endtask

  // The register reset falls between clk_reg edges while reg_ack is high. The
  // acknowledge still answers its transfer at the first edge, with its data,
  // and a clear is done once.
  task automatic reg_reset_meets_acknowledge(real offset_ns, bit write);
    logic [31:0] value;
    bit acked;
    bit found;
    longint acks_before;
    string where;

    where = $sformatf("register reset %.1f ns after the edge of the acknowledge of a %s", offset_ns,
                      write ? "CONTROL clear" : "read of ID");
    if (write) begin
      start_traffic(4);
      drain();
    end
    found = 0;
    fork
      reg_transfer(write, write ? ADDRESS_CONTROL : ADDRESS_ID, 32'h0000_0001, value, acked);
      begin
        for (int waited = 0; waited < 40 && !found; waited++) begin
          @(posedge clk_reg);
          #(offset_ns);
          found = reg_ack === 1'b1;
        end
        if (found) begin
          acks_before = reg_acks;
          rst_reg_n = 1'b0;
          @(posedge clk_reg);
          #(1.0);
          if (reg_acks != acks_before + 1)
            fail($sformatf("%s: the acknowledge did not answer the transfer at the first edge", where));
          repeat (3) @(posedge clk_reg);
          set_reg_reset(1'b1);
        end
      end
    join
    if (!found) begin
      fail($sformatf("%s: no acknowledge to meet", where));
      return;
    end
    if (!write && value !== ID_VALUE)
      fail($sformatf("%s: the read gave %h", where, value));
    repeat (20) @(posedge clk_reg);
    if (reg_acks != acks_before + 1)
      fail($sformatf("%s: %0d acknowledges", where, reg_acks - acks_before));
    if (write) begin
      for (int index = 0; index < 7; index++)
        counter_base[index] = counter_image(index);
      counter_base[7] = model.full_least;
      for (int index = 0; index < 8; index++)
        reg_expect(ADDRESS_SAMPLE + 12'(4 * index), 32'd0, $sformatf("%s, %s", where, counter_names[index]));
    end
  endtask

  // core resets against the serve of a register transfer

  // Starts a register transfer and, beside it, acts on the core a fraction of a
  // period after a clk_core edge counted from the clk_reg edge that raises the
  // request: a move of the watermark to the given value, or a core reset held
  // for the given edges after which W restarts at that value.
  task automatic transfer_beside_core(bit write, logic [11:0] address, int edges, real fraction, int kind,
                                      int watermark, int hold, output logic [31:0] value, output bit acked,
                                      output longint anchor);
    fork
      reg_transfer(write, address, 32'h0000_0001, value, acked);
      begin
        @(posedge clk_reg);
        // count from the first clk_core edge after the request edge, also where the two coincide
        #(0.001);
        anchor = cycle;
        repeat (edges) @(posedge clk_core);
        #(period_ns * fraction);
        if (kind == CORE_EVENT_MOVE)
          wm_bucket = 12'(watermark);
        else
          hold_core_reset(hold, watermark);
      end
    join
    // the monitor takes the acknowledge at the edge where the transfer returns
    @(negedge clk_reg);
  endtask

  // The clocks keep their phase, so the core serves every transfer in the same
  // clk_core cycle after its request edge. A forward move made before that
  // cycle shows in a STATUS read and a later one does not. Returns the first
  // edge whose move does not show, and the edge of the acknowledge; both hold
  // only while the clk_reg period is a whole number of core periods, as in
  // every listed run.
  task automatic find_serve_edge(output int serve, output int ack);
    logic [31:0] value;
    bit acked;
    longint anchor;
    int previous;
    serve = -1;
    ack = -1;
    ready_mode = READY_ON;
    drain();
    for (int edges = 1; edges <= 150 && serve < 0; edges++) begin
      previous = model.w;
      repeat (2) @(posedge clk_reg);
      transfer_beside_core(0, ADDRESS_STATUS, edges, 0.5, CORE_EVENT_MOVE, (previous + 1) & 4095, 0, value,
                           acked, anchor);
      wait_settled();
      if (value[11:0] === 12'(previous)) begin
        serve = edges;
        ack = int'(reg_last_ack_cycle - anchor);
      end else if (value[11:0] !== 12'((previous + 1) & 4095)) begin
        fail($sformatf("a STATUS read beside a move from %0d, %0d edges after its request edge, gave %h",
                       previous, edges, value));
      end
    end
    if (serve < 0)
      fail("every STATUS read saw a move made up to 150 clk_core edges after its request edge");
    else
      $display("BENCH NOTE a move made %0d clk_core edges after the request edge misses a STATUS read, acknowledged at edge %0d",
               serve, ack);
    drain();
  endtask

  // One core reset beside a register transfer: a STATUS read, or a CONTROL clear
  // while samples stream in from the moment ingest reopens. A transfer served
  // before the reset is answered with that serve's values, and a clear does not
  // act again after it. One served after the reset reads the cleared values and
  // is answered after its release, and a clear then acts in some cycle before
  // its acknowledge. A reset from one edge before the serve edge to three after
  // it may give either, since the serve edge is known only to a move's delay.
  task automatic reset_beside_transfer(bit write, int edges, int serve, int hold);
    logic [63:0] records[$];
    logic [31:0] reference;
    logic [31:0] value;
    logic [31:0] values[8];
    logic [31:0] samples_read;
    logic [31:0] late_read;
    longint acks_before;
    longint anchor;
    string where;
    bit acked;
    bit before_serve;
    bit after_serve;
    bit cleared;
    bit samples_matched;
    bit late_matched;
    int restart;

    before_serve = edges <= serve - 2;
    after_serve = edges >= serve + 4;
    where = $sformatf("core reset %0d clk_core edges after the request edge of a %s (move missed from edge %0d), held %0d edges",
                      edges, write ? "CONTROL clear" : "STATUS read", serve, hold);

    // a late record, which sets the late-sample flag where there is one
    ready_mode = READY_ON;
    records.push_back(record(stimulus.below(4096), bucket_at(-1), random_value()));
    push_records(records);
    wait_ingest_idle();
    drain();
    reg_read(ADDRESS_STATUS, reference);
    restart = (model.w + 1365) & 4095;
    repeat (2) @(posedge clk_reg);
    acks_before = reg_acks;
    fork
      transfer_beside_core(write, write ? ADDRESS_CONTROL : ADDRESS_STATUS, edges, 0.5, CORE_EVENT_RESET, restart,
                           hold, value, acked, anchor);
      if (write)
        stream_after_reset();
    join
    wait_open();
    ready_mode = READY_ON;
    wait_ingest_idle();
    drain();
    history_on = 0;
    repeat (20) @(posedge clk_reg);
    if (reg_acks != acks_before + 1) begin
      fail($sformatf("%s: %0d acknowledges", where, reg_acks - acks_before));
      return;
    end
    if (before_serve && reg_last_ack_cycle <= core_release_cycle)
      fail($sformatf("%s: answered before the reset ended", where));

    // a read
    if (!write) begin
      cleared = value === 32'd0 || value === 32'(restart) || value === (32'h0001_0000 | 32'(restart));
      if (after_serve && value !== reference)
        fail($sformatf("%s: read %h, expected the served %h", where, value, reference));
      else if (before_serve && !cleared)
        fail($sformatf("%s: read %h, expected the cleared values with W 0 or %0d", where, value, restart));
      else if (!cleared && value !== reference)
        fail($sformatf("%s: read %h, neither the served %h nor the cleared values", where, value, reference));
      if (after_serve && hold > 100 && reg_last_ack_cycle >= core_release_cycle)
        fail($sformatf("%s: not answered during the reset", where));
      read_answers = {read_answers, $sformatf(" %0d%s", edges, value === reference ? "s" : cleared ? "c" : "?")};
      check_counters(where, values);
      return;
    end

    // a clear: served before the reset it leaves every count since the release
    reg_read(ADDRESS_SAMPLE, samples_read);
    reg_read(ADDRESS_SAMPLE + 12'h004, late_read);
    samples_matched = samples_read == 32'(model.samples_counted);
    late_matched = late_read == 32'(model.late_counted);
    if (after_serve && !(samples_matched && late_matched))
      fail($sformatf("%s: SAMPLE_COUNT %0d and LATE_COUNT %0d, expected %0d and %0d, so the clear acted after the reset",
                     where, samples_read, late_read, model.samples_counted, model.late_counted));
    if (!after_serve) begin
      bit samples_fit;
      bit late_fit;
      match_history(samples_read, late_read, 0, reg_last_ack_cycle, samples_fit, late_fit);
      samples_matched |= samples_fit;
      late_matched |= late_fit;
      if (!samples_matched || !late_matched)
        fail($sformatf("%s: SAMPLE_COUNT %0d and LATE_COUNT %0d fit no cycle of the clear up to its acknowledge",
                       where, samples_read, late_read));
    end
    rebase_after_clear(samples_read, late_read);
    check_counters(where, values);
  endtask

  // Live and late records, one a beat, from the cycle ingest opens after the
  // next core reset
  task automatic stream_after_reset();
    logic [63:0] records[$];
    wait (core_state == CORE_RESET);
    wait (core_state == CORE_RUNNING);
    history.delete();
    history.push_back('{cycle: cycle, samples: 0, late: 0});
    history_on = 1;
    ingest_enabled = 1;
    for (int i = 0; i < 200; i++) begin
      records.delete();
      records.push_back(record(stimulus.below(4096), i % 3 == 0 ? bucket_at(-1) : bucket_at(i % 2),
                               random_value()));
      push_records(records);
    end
  endtask

  // Core resets over register transfers, from before the serve to after the
  // acknowledge: STATUS reads, two with a reset long enough to answer within
  // it, and CONTROL clears
  task automatic served_transfer_sweep();
    int serve;
    int ack;
    find_serve_edge(serve, ack);
    if (serve < 0)
      return;
    read_answers = "";
    for (int edges = serve > 7 ? serve - 6 : 1; edges <= ack + 12; edges += edges < serve + 6 ? 1 : 4)
      reset_beside_transfer(0, edges, serve, 8);
    $display("BENCH NOTE STATUS reads met by a core reset at these edges read the served (s) or cleared (c) values:%s",
             read_answers);
    reset_beside_transfer(0, serve + 4, serve, 200);
    reset_beside_transfer(0, serve + 12, serve, 200);
    for (int edges = serve > 5 ? serve - 4 : 1; edges <= ack + 12; edges += edges < serve + 6 ? 2 : 6)
      reset_beside_transfer(1, edges, serve, 8);
  endtask

  // random traffic, moves, backpressure and register reads
  task automatic test_random();
    logic [31:0] value;
    int hot[$];
    for (int i = 0; i < 16; i++)
      hot.push_back(stimulus.below(4096));
    for (int round = 0; round < 40; round++) begin
      int beats;
      case (stimulus.below(3))
        0: ready_mode = READY_ON;
        1: begin ready_mode = READY_RANDOM; ready_percent = 50; end
        default: begin ready_mode = READY_RANDOM; ready_percent = 15; end
      endcase
      beats = 4 + stimulus.below(30);
      for (int beat = 0; beat < beats; beat++) begin
        logic [255:0] data;
        logic [31:0]  keep;
        for (int slot = 0; slot < 4; slot++) begin
          int series;
          int offset;
          int pick;
          series = stimulus.chance(40) ? hot[stimulus.below(16)] : stimulus.below(4096);
          pick = stimulus.below(100);
          offset = pick < 45 ? 0 : pick < 80 ? 1 : pick < 88 ? 2 + stimulus.below(2047) :
                   pick < 95 ? -1 - stimulus.below(2047) : pick < 97 ? 2047 : 2048;
          data[64*slot +: 64] = record(series, bucket_at(offset), random_value());
          keep[8*slot +: 8] = stimulus.chance(90) ? 8'hFF : unused_keep();
        end
        push_beat(data, keep);
        if (stimulus.chance(10))
          push_idle(1 + stimulus.below(6));
      end
      if (stimulus.chance(30)) begin
        reg_expect(ADDRESS_ID, ID_VALUE, "ID during traffic");
      end
      if (stimulus.chance(25)) begin
        ready_mode = READY_OFF;
        wait_cycles(50 + stimulus.below(300));
        ready_mode = READY_RANDOM;
      end
      wait_ingest_idle();
      if (stimulus.chance(10)) begin
        move_watermark((model.w - 1 - stimulus.below(100)) & 4095);
      end else if (stimulus.chance(60)) begin
        int step;
        step = stimulus.chance(80) ? 1 : 2 + stimulus.below(3);
        advance(step);
      end
      ready_mode = READY_ON;
      wait_settled();
      wait_cycles(stimulus.below(60));
    end
    flush_all();
    check_all_counters("random");
    reg_read(ADDRESS_ID, value);
  endtask

  // run control

  task automatic finish_run();
    $display("BENCH NOTE %0d beats and %0d samples accepted, %0d aggregates, %0d partials and %0d end-of-bucket beats checked since the last core reset, %0d register transfers",
             beats_accepted, samples_accepted, model.aggregates_seen, model.partials_seen, model.ends_seen, reg_acks);
    $display("BENCH NOTE %0d samples could land either way, %0d had to leave as partials because a walk was pending",
             model.either_samples, model.walk_partials);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $fatal(1, "BENCH FAIL");
    end
  endtask

  initial begin
    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    wm_bucket = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    cycle = 0;
    core_state = CORE_UNKNOWN;
    reset_edges = 0;
    core_checking = 0;
    since_release = 0;
    core_release_cycle = 0;
    open_late_reported = 0;
    ingest_enabled = 0;
    idle_left = 0;
    presented_id = -1;
    next_beat_id = 0;
    last_accepted_id = -1;
    beats_accepted = 0;
    samples_accepted = 0;
    measure_ingest = 0;
    measure_samples = 0;
    measure_first_cycle = 0;
    measure_last_cycle = 0;
    measure_first_samples = 0;
    history_on = 0;
    ready_mode = READY_ON;
    ready_percent = 50;
    egress_stalled = 0;
    stalled_data = '0;
    stalled_last = 1'b0;
    bucket_first_cycle = 0;
    bucket_last_cycle = 0;
    bucket_aggregates = 0;
    wm_seen = '0;
    wm_request_pending = 0;
    wm_request = '0;
    wm_driven = 0;
    wm_unsettled = 0;
    wm_change_cycle = 0;
    target_accept_cycle = 0;
    wm_settle_count = 0;
    wm_before_change = 0;
    move_target_id = -1;
    move_delay = 0;
    move_value = '0;
    move_armed = 0;
    move_countdown = -1;
    same_cycle_armed = 0;
    same_cycle_target = -1;
    same_cycle_value = '0;
    reg_cycle = 0;
    reg_reset_edges = 0;
    reg_checking = 0;
    reg_pending = 0;
    reg_start = 0;
    reg_start_write = 0;
    reg_core_disturbed = 1;
    reg_ack_previous = 0;
    reg_acks = 0;
    reg_last_data = '0;
    reg_last_latency = 0;
    reg_last_ack_cycle = 0;
    core_edge_time = 0.0;
    reg_edge_time = 0.0;
    egress_beats = 0;
    for (int i = 0; i < 8; i++)
      counter_base[i] = 0;
    counter_names = '{"SAMPLE_COUNT", "LATE_COUNT", "BACKSTEP_COUNT", "PARTIAL_COUNT",
                      "MISS_COUNT", "RECORD_COUNT", "CLOSE_COUNT", "FULL_COUNT"};

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace_ports = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    model = new;
    if ($value$plusargs("errors=%d", error_limit))
      model.error_limit = error_limit;
    stimulus = new(longint'(seed) * 1000 + longint'(text_hash(test_name)));
    readiness = new(longint'(seed) * 7919 + 3);
    junk = new(longint'(seed) * 104729 + 5);
    // clk_reg phase differs by test and seed
    reg_phase_ns = 0.3 + real'((text_hash(test_name) + 7 * seed) % 937) / 100.0;

    fork
      run_core_clock();
      run_reg_clock();
    join_none

    fork
      begin
        #(200_000.0 * period_ns);
        fail("watchdog: the test did not finish in 200,000 core cycles");
        finish_run();
      end
    join_none

    power_on(test_name == "watermark" ? 4093 : stimulus.below(4096));
    case (test_name)
      "workload":     test_workload();
      "wait":         test_wait();
      "review":       test_review();
      "capacity":     test_capacity();
      "watermark":    test_watermark();
      "backpressure": test_backpressure();
      "registers":    test_registers();
      "resets":       test_resets();
      "random":       test_random();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
