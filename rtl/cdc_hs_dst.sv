// Destination end of a four-phase request and acknowledge channel.
module cdc_hs_dst #(
  parameter int DATA_WIDTH     = 8,
  parameter int REPLY_WIDTH    = 1,
  parameter bit REGISTER_REPLY = 1'b1  // 0 when the consumer holds cmd_reply until its next command
) (
  input  logic                   clk,
  input  logic                   rst,

  // crossing
  input  logic                   req,
  input  logic [DATA_WIDTH-1:0]  req_data,    // held while req is high
  output logic                   ack,
  output logic                   busy,
  output logic [REPLY_WIDTH-1:0] ack_data,    // held while ack is high

  // consumer side
  output logic                   cmd_valid,
  output logic [DATA_WIDTH-1:0]  cmd_data,
  input  logic                   cmd_ready,
  input  logic                   cmd_done,    // may come in the cycle the command is taken
  input  logic [REPLY_WIDTH-1:0] cmd_reply    // valid with cmd_done
);

  // SYNCHRONIZER
  logic req_seen;

  cdc_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk(clk),
    .d  (req),
    .q  (req_seen)
  );

  // COMMAND
  logic taken;  // consumer working on the command
  logic take;
  logic finish;

  assign cmd_valid = req_seen && !taken && !ack;
  assign cmd_data = req_data;
  assign take = cmd_valid && cmd_ready;
  assign finish = (take || taken) && cmd_done;

  // HANDSHAKE
  // A request that falls before it is taken returns to idle without an acknowledge.
  logic taken_next;
  logic ack_next;

  always_comb begin
    taken_next = taken;
    ack_next = ack;
    if (finish) begin
      taken_next = 1'b0;
      ack_next = 1'b1;
    end else if (take) begin
      taken_next = 1'b1;
    end else if (ack && !req_seen) begin
      ack_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      ack <= 1'b0;
      busy <= 1'b0;
    end else begin
      taken <= taken_next;
      ack <= ack_next;
      busy <= req_seen || taken_next || ack_next;
    end
  end

  // REPLY
  generate
    if (REGISTER_REPLY) begin : gen_reply_register
      always_ff @(posedge clk) begin
        if (finish) begin
          ack_data <= cmd_reply;
        end
      end
    end else begin : gen_reply_direct
      assign ack_data = cmd_reply;
    end
  endgenerate

endmodule
