// Predistortion datapath of the clk_tx domain, from the west stream to the east stream.
module dpd_datapath #(
  parameter int COLUMNS = 40
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         up,
  input  logic [3:0]   set_next,
  input  logic [383:0] coeff_rdata,          // {macro 5, ..., macro 0}
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic [1:0]   clipped,
  output logic [5:0]   coeff_raddr,
  output logic         coeff_ren,
  output logic         frame_start,
  output logic         out_slot,
  output logic         drop
);

  localparam int SLICES = COLUMNS / 8;
  localparam int OUTPUTS = 4;

  logic [63:0]          sample;
  logic                 sample_valid;
  logic [2:0]           frame_cycle;
  logic [239:0]         features;
  logic [4*SLICES-1:0]  select;
  logic [5:0]           slot_read;
  logic [5:0]           slot_sums;
  logic                 output_slot;
  logic                 output_valid;
  logic [21*SLICES-1:0] sums;
  logic [79:0]          activations;

  dpd_ingress u_ingress (
    .clk           (clk),
    .rst           (rst),
    .up            (up),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .sample        (sample),
    .sample_valid  (sample_valid),
    .frame_cycle   (frame_cycle),
    .frame_start   (frame_start),
    .drop          (drop)
  );

  dpd_features u_features (
    .clk          (clk),
    .rst          (rst),
    .sample       (sample),
    .sample_valid (sample_valid),
    .features     (features)
  );

  dpd_sequencer #(
    .SLICES  (SLICES),
    .OUTPUTS (OUTPUTS)
  ) u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .frame_cycle  (frame_cycle),
    .sample_valid (sample_valid),
    .set_next     (set_next),
    .coeff_raddr  (coeff_raddr),
    .coeff_ren    (coeff_ren),
    .select       (select),
    .slot_read    (slot_read),
    .slot_sums    (slot_sums),
    .output_slot  (output_slot),
    .output_valid (output_valid)
  );

  dpd_mac_array #(
    .COLUMNS (COLUMNS),
    .OUTPUTS (OUTPUTS)
  ) u_mac_array (
    .clk         (clk),
    .test_mode   (test_mode),
    .weight_data (coeff_rdata[COLUMNS*8-1:0]),
    .features    (features),
    .activations (activations),
    .select      (select),
    .sums        (sums)
  );

  dpd_accumulators #(
    .SLICES (SLICES)
  ) u_accumulators (
    .clk         (clk),
    .sums        (sums),
    .next_slot   (slot_sums),
    .bias_data   (coeff_rdata[383:320]),
    .bias_load   (slot_read[1:0]),
    .activations (activations)
  );

  dpd_output u_output (
    .clk           (clk),
    .rst           (rst),
    .up            (up),
    .sample        (sample),
    .side_data     (coeff_rdata[383:320]),
    .slot_read     (slot_read),
    .sums          (sums[21*OUTPUTS-1:0]),
    .output_slot   (output_slot),
    .output_valid  (output_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .clipped       (clipped),
    .out_slot      (out_slot)
  );

endmodule
