// Source end of a four-phase request and acknowledge channel.
module cdc_hs_src #(
  parameter int DATA_WIDTH  = 8,
  parameter int REPLY_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst,

  // user side
  input  logic                   start,       // taken only while ready
  input  logic [DATA_WIDTH-1:0]  start_data,
  input  logic                   cancel,      // destination seen down
  output logic                   ready,
  output logic                   done,        // pulse, reply valid
  output logic                   cancelled,   // pulse
  output logic [REPLY_WIDTH-1:0] reply,

  // crossing
  output logic                   req,
  output logic [DATA_WIDTH-1:0]  req_data,    // held while req is high
  input  logic                   ack,
  input  logic                   busy,
  input  logic [REPLY_WIDTH-1:0] ack_data     // held while ack is high
);

  // SYNCHRONIZERS
  logic ack_seen;
  logic busy_seen;

  cdc_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .d  ({ack, busy}),
    .q  ({ack_seen, busy_seen})
  );

  // REQUEST
  // After req falls, a new request waits HOLDOFF cycles so that the destination has seen the low level even when
  // the request was cancelled before its busy level could come back. The same wait follows reset, while the
  // synchronizers refill.
  localparam logic [1:0] HOLDOFF = 2'd3;

  logic [1:0] holdoff;

  always_ff @(posedge clk) begin
    if (rst) begin
      req <= 1'b0;
      holdoff <= HOLDOFF;
    end else if (start && ready) begin
      req <= 1'b1;
    end else if (done || cancelled) begin
      req <= 1'b0;
      holdoff <= HOLDOFF;
    end else if (holdoff != 2'd0) begin
      holdoff <= holdoff - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start && ready) begin
      req_data <= start_data;
    end
  end

  // STATUS
  assign ready = !req && !ack_seen && !busy_seen && (holdoff == 2'd0);
  assign done = req && ack_seen;
  assign cancelled = req && !ack_seen && cancel;
  assign reply = ack_data;

endmodule
