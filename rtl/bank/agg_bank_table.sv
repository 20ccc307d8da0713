// Table SRAMs, two per way, and the B2 capture of every way's aggregate fields
module agg_bank_table #(
  parameter int WAYS     = 4,
  parameter int WAY_BITS = 2
) (
  input  logic                      clk,
  input  logic                      read_enable,
  input  logic [7:0]                read_set,
  input  logic                      write_enable,
  input  logic [7:0]                write_set,
  input  logic [WAY_BITS-1:0]       write_way,
  input  logic [127:0]              write_low,
  input  logic [127:0]              write_high,
  output logic [WAYS-1:0][21:0]     way_tag,
  output logic [WAYS-1:0][223:0]    way_data
);

  logic [7:0] address;

  assign address = write_enable ? write_set : read_set;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic         enable;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] low_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [127:0] high_data;

    assign enable = read_enable | (write_enable & (write_way == WAY_BITS'(w)));

    agg_sram_table u_low (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_low),
      .read_data    (low_data)
    );

    agg_sram_table u_high (
      .clk          (clk),
      .enable       (enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_high),
      .read_data    (high_data)
    );

    // bits 31:22 of the low word are always zero and are not kept
    assign way_tag[w] = low_data[21:0];

    always_ff @(posedge clk) begin
      way_data[w] <= {high_data, low_data[127:32]};
    end
  end

endmodule
