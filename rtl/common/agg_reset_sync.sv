// Reset synchronizer: asynchronous assertion, release after two clk edges.
// The first stage clears through SETN and the second presets through RESETN, so
// QN of the second stage is an active-high reset with no gate between the stages.
// These two flip-flops are the listed non-scan exception; scan_mode holds the
// synchronized reset inactive so that shift never resets the logic.
module agg_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  assign reset = stage2_qn & ~scan_mode;

endmodule
