// Elastic buffer entry delay model
`timescale 1ns/1ps

// Buffer instance and its per-entry tag array
`ifndef LMR_EBUF
`define LMR_EBUF lmr_mod_tb.dut.u_elastic_buffer
`endif
`ifndef LMR_EBUF_TAG
`define LMR_EBUF_TAG entry_tag
`endif

module lmr_entry_delay #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 306
) (
  input bit               enable,
  input int               tag_ps,
  input int               fast_ps,
  input int               slow_ps,
  input logic [WIDTH-1:0] slow_bits
);

  // Each change of an entry's data, valid bit or tag reaches the reader only after that
  // signal's own path delay. The model forces the signal back to its old value when it changes
  // and forces the new value once the delay has passed, then releases it. Every step forces
  // again rather than relying on the force to follow its variable, and the last value forced is
  // the new one, because one simulator keeps a released array element at its forced value until
  // its driver changes.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data_seen;
    logic [WIDTH-1:0] data_now;
    logic [WIDTH-1:0] data_held;
    logic             valid_seen;
    logic             valid_now;
    logic             valid_held;
    logic [7:0]       tag_seen;
    logic [7:0]       tag_now;
    logic [7:0]       tag_held;

    // Delay the data: fast bits first, then the bits of slow_bits
    initial forever begin
      @(`LMR_EBUF.entry_data[i]);
      data_now = `LMR_EBUF.entry_data[i];
      if (enable && data_now !== data_seen) begin
        data_held = data_seen;
        force `LMR_EBUF.entry_data[i] = data_held;
        #(real'(fast_ps) / 1000.0);
        data_held = (data_now & ~slow_bits) | (data_seen & slow_bits);
        force `LMR_EBUF.entry_data[i] = data_held;
        #(real'(slow_ps - fast_ps) / 1000.0);
        data_held = data_now;
        force `LMR_EBUF.entry_data[i] = data_held;
        release `LMR_EBUF.entry_data[i];
      end
      data_seen = data_now;
    end

    // Delay the valid bit by the tag's delay
    initial forever begin
      @(`LMR_EBUF.entry_valid[i]);
      valid_now = `LMR_EBUF.entry_valid[i];
      if (enable && valid_now !== valid_seen) begin
        valid_held = valid_seen;
        force `LMR_EBUF.entry_valid[i] = valid_held;
        #(real'(tag_ps) / 1000.0);
        valid_held = valid_now;
        force `LMR_EBUF.entry_valid[i] = valid_held;
        release `LMR_EBUF.entry_valid[i];
      end
      valid_seen = valid_now;
    end

    // Delay the tag. It is held at 8 bits so that the model takes a tag of any width up to that.
    initial forever begin
      @(`LMR_EBUF.`LMR_EBUF_TAG[i]);
      tag_now = 8'(`LMR_EBUF.`LMR_EBUF_TAG[i]);
      if (enable && tag_now !== tag_seen) begin
        tag_held = tag_seen;
        force `LMR_EBUF.`LMR_EBUF_TAG[i] = tag_held;
        #(real'(tag_ps) / 1000.0);
        tag_held = tag_now;
        force `LMR_EBUF.`LMR_EBUF_TAG[i] = tag_held;
        release `LMR_EBUF.`LMR_EBUF_TAG[i];
      end
      tag_seen = tag_now;
    end
  end

endmodule
