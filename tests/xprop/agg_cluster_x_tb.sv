`timescale 1ns/100ps
// Control outputs of agg_cluster and its banks stay 0 or 1 after reset, started from X
module agg_cluster_x_tb;

  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 400;
  localparam logic [11:0] START_BUCKET = 12'd100;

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
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  wire  [20:0]  scan_out;

  agg_cluster dut (.*);

  always #0.5 clk_core = ~clk_core;
  always #5.3 clk_reg = ~clk_reg;

  // Bank control outputs
  wire [3:0] bank_credit = {dut.u_bank3.cmd_credit, dut.u_bank2.cmd_credit, dut.u_bank1.cmd_credit, dut.u_bank0.cmd_credit};
  wire [3:0] bank_record = {dut.u_bank3.rec_valid, dut.u_bank2.rec_valid, dut.u_bank1.rec_valid, dut.u_bank0.rec_valid};
  wire [3:0] bank_partial = {dut.u_bank3.par_valid, dut.u_bank2.par_valid, dut.u_bank1.par_valid, dut.u_bank0.par_valid};
  wire [3:0] bank_full = {dut.u_bank3.evt_full, dut.u_bank2.evt_full, dut.u_bank1.evt_full, dut.u_bank0.evt_full};
  wire [3:0] bank_miss = {dut.u_bank3.evt_miss, dut.u_bank2.evt_miss, dut.u_bank1.evt_miss, dut.u_bank0.evt_miss};

  bit core_checking = 1'b0;
  bit reg_checking = 1'b0;
  int unknown_count = 0;
  int checked_cycles = 0;
  int unknown_cycles [string];
  realtime last_unknown [string];
  int transfers = 0;
  int records_out = 0;

  task automatic note_unknown(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name))
        $display("%0.1f ns: %s unknown", $realtime, name);
      unknown_cycles[name]++;
      last_unknown[name] = $realtime;
      unknown_count++;
    end
  endtask

  always @(negedge clk_core) begin
    if (core_checking) begin
      checked_cycles++;
      note_unknown("s_axis_tready", s_axis_tready);
      note_unknown("m_axis_tvalid", m_axis_tvalid);
      note_unknown("m_axis_tlast", m_axis_tlast);
      for (int bank = 0; bank < 4; bank++) begin
        note_unknown($sformatf("u_bank%0d.cmd_credit", bank), bank_credit[bank]);
        note_unknown($sformatf("u_bank%0d.rec_valid", bank), bank_record[bank]);
        note_unknown($sformatf("u_bank%0d.par_valid", bank), bank_partial[bank]);
        note_unknown($sformatf("u_bank%0d.evt_full", bank), bank_full[bank]);
        note_unknown($sformatf("u_bank%0d.evt_miss", bank), bank_miss[bank]);
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        records_out++;
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checking)
      note_unknown("reg_ack", reg_ack);
  end

  // Stimulus
  function automatic logic [63:0] record(int series, logic [11:0] bucket, int value);
    return {8'd0, 12'(series), bucket, 32'(value)};
  endfunction

  task automatic send_beat(logic [11:0] bucket, int first_series);
    s_axis_tdata = {record(first_series + 3, bucket, -4), record(first_series + 2, bucket, 3),
                    record(first_series + 1, bucket, 2), record(first_series, bucket, 1)};
    s_axis_tkeep = '1;
    s_axis_tvalid = 1'b1;
    do
      @(posedge clk_core);
    while (s_axis_tready !== 1'b1);
    #0.1 s_axis_tvalid = 1'b0;
  endtask

  task automatic read_register(logic [11:0] address);
    @(posedge clk_reg);
    #1 reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    do
      @(posedge clk_reg);
    while (reg_ack !== 1'b1);
    #1 reg_req = 1'b0;
    transfers++;
  endtask

  initial begin
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    wm_bucket = START_BUCKET;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // Reset from X
    repeat (10) @(posedge clk_reg);
    #0.2 rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    core_checking = 1'b1;
    reg_checking = 1'b1;

    // Idle, egress held off
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // A little traffic: live and far buckets, a close, a register read
    fork
      begin
        for (int beat = 0; beat < 8; beat++)
          send_beat(START_BUCKET + 12'(beat % 2), 16 * beat);
        send_beat(START_BUCKET + 12'd20, 4);
        repeat (10) @(posedge clk_core);
        #0.1 wm_bucket = START_BUCKET + 12'd2;
      end
      begin
        for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
          @(posedge clk_core);
          #0.1 m_axis_tready = cycle[1];
        end
      end
      read_register(12'h010);
    join
    read_register(12'h024);

    if (records_out == 0)
      $error("xprop agg_cluster: FAIL, the traffic left no egress beat");
    else if (unknown_count == 0)
      $display("xprop agg_cluster: PASS, %0d core cycles checked, %0d egress beats, %0d register reads",
               checked_cycles, records_out, transfers);
    else begin
      foreach (unknown_cycles[name])
        $display("xprop agg_cluster: %s unknown in %0d cycles, the last at %0.1f ns", name, unknown_cycles[name], last_unknown[name]);
      $error("xprop agg_cluster: FAIL, control outputs unknown after reset: %0d", unknown_cycles.num());
    end
    $finish;
  end

endmodule
