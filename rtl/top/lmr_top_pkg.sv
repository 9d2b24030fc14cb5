// Top-level constants
package lmr_top_pkg;

  // Sideband opcodes, received
  localparam logic [7:0] OP_ALIGN_START = 8'h01;
  localparam logic [7:0] OP_REPAIR_ACK = 8'h03;
  localparam logic [7:0] OP_REPAIR_NACK = 8'h04;
  localparam logic [7:0] OP_SWEEP_REQ = 8'h05;
  localparam logic [7:0] OP_IDLE_ENTER = 8'h06;
  localparam logic [7:0] OP_IDLE_EXIT = 8'h07;

  // Sideband opcodes, sent
  localparam logic [7:0] OP_ALIGN_REQ = 8'h81;
  localparam logic [7:0] OP_ALIGN_DONE = 8'h82;
  localparam logic [7:0] OP_REPAIR_PROP = 8'h83;
  localparam logic [7:0] OP_REPAIR_CONF = 8'h84;
  localparam logic [7:0] OP_SWEEP_DONE = 8'h85;
  localparam logic [7:0] OP_IDLE_ACK = 8'h86;
  localparam logic [7:0] OP_REFUSED = 8'h8F;

  // Ring frames
  localparam logic [5:0] RING_NODE = 6'h21;
  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_REPLY = 2'd3;
  localparam logic [1:0] RESULT_DONE = 2'd0;
  localparam logic [1:0] RESULT_BUSY = 2'd1;
  localparam logic [1:0] RESULT_BAD = 2'd2;

  // Link state codes of the STATUS register
  localparam logic [2:0] LINK_RESET = 3'd0;
  localparam logic [2:0] LINK_ALIGNING = 3'd1;
  localparam logic [2:0] LINK_DATA = 3'd2;
  localparam logic [2:0] LINK_HOLD = 3'd3;
  localparam logic [2:0] LINK_IDLE_ENTRY = 3'd4;
  localparam logic [2:0] LINK_IDLE = 3'd5;

  // Idle control states
  localparam logic [1:0] IDLE_RUN = 2'd0;
  localparam logic [1:0] IDLE_ENTRY = 2'd1;
  localparam logic [1:0] IDLE_CLOSED = 2'd2;
  localparam logic [1:0] IDLE_EXIT = 2'd3;

  // Deskew range of the partition, whose parameter is never overridden
  localparam int DESKEW_WORDS = 2;
  localparam int DSK_MAX = 8 * (DESKEW_WORDS + 3) - 1;

  // Smallest proposal lead in flits
  localparam logic [15:0] FLIT_LEAD_MIN = 16'd8;

  // Count window layout
  localparam logic [4:0] LAST_OFFSET = 5'd29;
  localparam logic [5:0] LAST_LANE = 6'd33;

  // Reset map, skipping lanes 32 and 33
  localparam logic [11:0] RESET_MAP = {6'd33, 6'd32};

endpackage
