// Mismatch history of the four modules
module lmr_history (
  input  logic         clk,
  input  logic         rst_n,

  // Trigger test of the flags that the SRAMs write in this cycle, one per
  // module, registered beside the partition with the flags
  input  logic [3:0]   hits,
  input  logic [7:0]   post_count,
  input  logic         rearm,
  input  logic         manual_trigger,

  // Ring readout
  input  logic         read_start,
  input  logic [1:0]   read_module,
  input  logic         read_half,
  input  logic [7:0]   read_entry,
  output logic         read_done,
  output logic [31:0]  read_data,

  output logic         frozen,
  output logic [7:0]   trigger_entry,
  output logic [3:0]   trigger_modules,

  // History SRAMs, sharing address and write enable
  output logic [3:0]   ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  input  logic [135:0] ram_rdata
);

  logic        write_q;
  logic        frozen_q;
  logic        triggered_q;
  logic        post_zero_q;
  logic        post_one_q;
  logic [7:0]  remaining_q;
  logic        last_q;
  logic [7:0]  addr_q;
  logic [7:0]  entry_q;
  logic [3:0]  modules_q;
  logic        trigger;
  logic        reading_q;
  logic        capture_q;
  logic [1:0]  module_q;
  logic        half_q;
  logic [33:0] bank_word;
  logic [31:0] read_data_q;
  logic        read_done_q;

  // Test the flags of the entry written in this cycle
  assign trigger = (|hits || manual_trigger) && write_q && !triggered_q && !frozen_q && !rearm;

  always_ff @(posedge clk) begin
    post_zero_q <= post_count == 8'd0;
    post_one_q <= post_count == 8'd1;
  end

  // Write every cycle until the post-trigger entries are done, then freeze
  // all four banks. The write enable is a register, so it drives the SRAM
  // pins directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b1;
      frozen_q <= 1'b0;
      triggered_q <= 1'b0;
      remaining_q <= '0;
      last_q <= 1'b0;
      entry_q <= '0;
      modules_q <= '0;
    end else if (rearm) begin
      write_q <= 1'b1;
      frozen_q <= 1'b0;
      triggered_q <= 1'b0;
      modules_q <= '0;
    end else if (trigger) begin
      entry_q <= addr_q;
      modules_q <= hits;
      if (post_zero_q) begin
        write_q <= 1'b0;
        frozen_q <= 1'b1;
      end else begin
        triggered_q <= 1'b1;
        remaining_q <= post_count;
        last_q <= post_one_q;
      end
    end else if (triggered_q) begin
      if (last_q) begin
        write_q <= 1'b0;
        frozen_q <= 1'b1;
        triggered_q <= 1'b0;
      end else begin
        remaining_q <= remaining_q - 8'd1;
        last_q <= remaining_q == 8'd2;
      end
    end
  end

  // Step the shared address after every write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_q <= '0;
    end else if (write_q) begin
      addr_q <= addr_q + 8'd1;
    end
  end

  // Read one bank while frozen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      capture_q <= 1'b0;
      read_done_q <= 1'b0;
    end else begin
      reading_q <= read_start;
      capture_q <= reading_q;
      read_done_q <= capture_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      module_q <= read_module;
      half_q <= read_half;
    end
  end

  always_comb begin
    bank_word = '0;
    for (int k = 0; k < 4; k++) begin
      if (int'(module_q) == k) begin
        bank_word = ram_rdata[34*k +: 34];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_q) begin
      read_data_q <= half_q ? {30'd0, bank_word[33:32]} : bank_word[31:0];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ram_ce[k] = write_q || (reading_q && int'(module_q) == k);
    end
  end

  assign ram_we = write_q;
  assign ram_addr = frozen_q ? read_entry : addr_q;
  assign read_done = read_done_q;
  assign read_data = read_data_q;
  assign frozen = frozen_q;
  assign trigger_entry = entry_q;
  assign trigger_modules = modules_q;

endmodule
