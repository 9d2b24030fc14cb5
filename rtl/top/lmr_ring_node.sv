// Register ring node
module lmr_ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,

  // Level handshake with the core clock, data held while requested
  input  logic        core_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [21:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        active,
  input  logic [1:0]  reply_result,
  input  logic [31:0] reply_data
);

  import lmr_top_pkg::*;

  logic        acknowledge_sync;
  logic        active_sync;
  logic        core_up_sync;
  logic [1:0]  kind;
  logic        for_us;
  logic        empty_slot;
  logic        open;
  logic        take;
  logic        busy;
  logic        send_reply;
  logic        request_q;
  logic        write_q;
  logic [21:0] address_q;
  logic [31:0] data_q;
  logic        reply_pending_q;
  logic [1:0]  reply_result_q;
  logic [31:0] reply_data_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;

  lmr_sync #(.WIDTH(3)) u_sync_core (
    .clk(clk),
    .d  ({acknowledge, active, core_rst_n}),
    .q  ({acknowledge_sync, active_sync, core_up_sync})
  );

  assign kind = ring_in_data[63:62];
  assign for_us = ring_in_valid
               && (kind == KIND_READ || kind == KIND_WRITE)
               && ring_in_data[61:56] == RING_NODE;
  assign empty_slot = !ring_in_valid || kind == KIND_EMPTY;

  // An access stays open until the core side has returned to rest and the
  // reply has left, so a ring reset cannot start a second one over it
  assign open = request_q || active_sync || reply_pending_q;
  assign take = for_us && !open && core_up_sync;
  assign busy = for_us && !take;
  assign send_reply = reply_pending_q && empty_slot;

  // Forward every cycle after one register stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid || send_reply;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data_q <= '0;
    end else if (busy) begin
      out_data_q <= {KIND_REPLY, RING_NODE, RESULT_BUSY, ring_in_data[53:0]};
    end else if (send_reply && write_q) begin
      // A write's reply carries the write data held here, which a core
      // reset during the handshake cannot clear
      out_data_q <= {KIND_REPLY, RING_NODE, reply_result_q, address_q, data_q};
    end else if (send_reply) begin
      out_data_q <= {KIND_REPLY, RING_NODE, reply_result_q, address_q, reply_data_q};
    end else begin
      out_data_q <= ring_in_data;
    end
  end

  // Take an access and hold it for the core side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      reply_pending_q <= 1'b0;
    end else begin
      if (take) begin
        request_q <= 1'b1;
      end else if (request_q && acknowledge_sync) begin
        request_q <= 1'b0;
        reply_pending_q <= 1'b1;
      end
      if (send_reply) begin
        reply_pending_q <= 1'b0;
      end
    end
  end

  // Keep the request fields without reset, so that after a ring reset they
  // stay stable for a core side that has already seen the request
  always_ff @(posedge clk) begin
    if (take) begin
      write_q <= kind == KIND_WRITE;
      address_q <= ring_in_data[53:32];
      data_q <= ring_in_data[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (request_q && acknowledge_sync) begin
      reply_result_q <= reply_result;
      reply_data_q <= reply_data;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;
  assign request = request_q;
  assign request_write = write_q;
  assign request_address = address_q;
  assign request_data = data_q;

endmodule
