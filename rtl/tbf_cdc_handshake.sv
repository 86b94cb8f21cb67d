module tbf_cdc_handshake #(
  parameter int REQUEST_WIDTH = 1,
  parameter int ANSWER_WIDTH  = 1,
  parameter bit ANSWERED      = 1'b0,
  parameter bit FLUSH_STALE   = 1'b0
) (
  input  logic                     clk_send,
  input  logic                     rst_send_n,
  input  logic                     send_start,
  input  logic                     send_abort,
  input  logic [REQUEST_WIDTH-1:0] send_data,
  output logic                     send_ready,
  output logic                     send_done,
  output logic [ANSWER_WIDTH-1:0]  send_answer,

  input  logic                     clk_receive,
  input  logic                     rst_receive_n,
  output logic                     receive_valid,
  output logic [REQUEST_WIDTH-1:0] receive_data,
  input  logic                     receive_reply,
  input  logic [ANSWER_WIDTH-1:0]  receive_answer
);

  logic                     request;
  logic                     releasing;
  logic [REQUEST_WIDTH-1:0] request_data;
  logic                     acknowledge;
  logic                     acknowledge_sync;
  logic                     request_sync;
  logic                     armed;
  logic                     busy;
  logic                     abandoned;
  logic                     start;
  logic                     capture;
  logic                     finish;

  // sending side
  tbf_sync u_acknowledge_sync (
    .clk (clk_send),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign send_ready = !request && !releasing;
  assign start = send_ready && send_start;
  assign finish = request && !send_abort && acknowledge_sync;

  // a sender out of reset first waits for a stale acknowledge to fall
  always_ff @(posedge clk_send) begin
    if (!rst_send_n) begin
      request <= 1'b0;
      releasing <= 1'b1;
      send_done <= 1'b0;
    end else begin
      send_done <= finish;
      if (request) begin
        if (send_abort || acknowledge_sync) begin
          request <= 1'b0;
          releasing <= 1'b1;
        end
      end else if (releasing) begin
        if (!acknowledge_sync) begin
          releasing <= 1'b0;
        end
      end else if (send_start) begin
        request <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_send) begin
    if (start) begin
      request_data <= send_data;
    end
  end

  // receiving side
  tbf_sync u_request_sync (
    .clk (clk_receive),
    .d   (request),
    .q   (request_sync)
  );

  assign capture = armed && request_sync && !busy && !acknowledge;

  // after a reset the receiver takes a request only once it has seen request
  // low, because a request still high may be stale while its data change.
  // FLUSH_STALE acknowledges such a request without capture, for a sender that
  // never learns of this reset. a request that falls before its reply was
  // abandoned, and its reply gets no acknowledge, so that it cannot complete
  // the sender's next request.
  always_ff @(posedge clk_receive) begin
    if (!rst_receive_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= capture;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (acknowledge) begin
        if (!request_sync) begin
          acknowledge <= 1'b0;
        end
      end else if (busy) begin
        if (receive_reply) begin
          busy <= 1'b0;
          abandoned <= 1'b0;
          acknowledge <= !abandoned && request_sync;
        end else if (!request_sync) begin
          abandoned <= 1'b1;
        end
      end else if (request_sync) begin
        if (armed) begin
          busy <= 1'b1;
        end else if (FLUSH_STALE) begin
          acknowledge <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_receive) begin
    if (!rst_receive_n) begin
      receive_data <= '0;
    end else if (capture) begin
      receive_data <= request_data;
    end
  end

  // the sender may change its data only while the receiver sees the request low
  request_data_held : assert property (@(posedge clk_receive) disable iff (!rst_receive_n) request_sync |-> $stable(request_data));

  // answer held by the receiver while acknowledge is high
  if (ANSWERED) begin : answer
    logic [ANSWER_WIDTH-1:0] answer_data;

    always_ff @(posedge clk_receive) begin
      if (busy && receive_reply) begin
        answer_data <= receive_answer;
      end
    end

    always_ff @(posedge clk_send) begin
      if (finish) begin
        send_answer <= answer_data;
      end
    end
  end else begin : no_answer
    logic unused_answer;

    assign unused_answer = ^receive_answer;
    assign send_answer = '0;
  end

endmodule
