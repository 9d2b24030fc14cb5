// Elastic buffer against a mutant of its write pointer synchronizer, with bounded clocks
module ebuf_pointer_sync_miter #(
  parameter int WIDTH = 2,
  // Word clock edges allowed between two core clock edges before the core clock counts as stopped
  parameter int MAX_WORD_EDGES = 2
) (
  input  logic             step_clk,
  input  logic             core_tick,
  input  logic             word_tick,
  input  logic             wrst_n,
  input  logic             core_rst_in,
  input  logic [WIDTH-1:0] word_data,
  input  logic             word_valid,
  output logic             differ
);

  logic             core_clk;
  logic             wclk;
  logic [3:0]       word_edges;
  logic             stopped;
  logic [2:0]       reset_edges;
  logic             core_rise;
  logic             word_rise;
  logic             w_rst_n;
  logic             core_rst_n;
  logic [WIDTH-1:0] write_data;
  logic             write_valid;
  logic [WIDTH-1:0] design_data;
  logic             design_valid;
  logic             design_running;
  logic             design_restart;
  logic             design_overflow;
  logic             design_underflow;
  logic [WIDTH-1:0] mutant_data;
  logic             mutant_valid;
  logic             mutant_running;
  logic             mutant_restart;
  logic             mutant_overflow;
  logic             mutant_underflow;

  // Make both clocks from free ticks, and count the word clock edges since the last core clock
  // edge. More than MAX_WORD_EDGES of them is a stopped core clock, which in the top is only a
  // closed root gate. The top reopens that gate with the partition's core reset already low, so
  // the first core edge after the stop sees the reset. Every core reset of a partition lasts at
  // least 4 core clock edges, as in the top.
  assign core_rise = core_tick && !core_clk;
  assign word_rise = word_tick && !wclk;
  assign core_rst_n = core_rst_in && !stopped && (reset_edges == 3'd0 || reset_edges >= 3'd4);

  always_ff @(posedge step_clk) begin
    core_clk <= core_clk ^ core_tick;
    wclk <= wclk ^ word_tick;
    if (core_rise) begin
      word_edges <= {3'd0, word_rise};
      stopped <= 1'b0;
      if (core_rst_n) begin
        reset_edges <= 3'd0;
      end else if (reset_edges < 3'd4) begin
        reset_edges <= reset_edges + 3'd1;
      end
    end else if (word_rise) begin
      if (int'(word_edges) >= MAX_WORD_EDGES) begin
        stopped <= 1'b1;
      end else begin
        word_edges <= word_edges + 4'd1;
      end
    end
  end

  // Drive the word side as the partition does: the reset through its synchronizer, and the
  // written word from word clock registers
  lmr_reset_sync u_word_reset_sync (
    .clk   (wclk),
    .arst_n(wrst_n),
    .rst_n (w_rst_n)
  );

  always_ff @(posedge wclk) begin
    write_data <= word_data;
    write_valid <= word_valid;
  end

  // Function mode holds the clock gates' test pins low
  lmr_elastic_buffer #(.WIDTH(WIDTH)) u_design (
    .wclk        (wclk),
    .w_rst_n     (w_rst_n),
    .test_enable (1'b0),
    .write_data  (write_data),
    .write_valid (write_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .read_data   (design_data),
    .read_valid  (design_valid),
    .running     (design_running),
    .word_restart(design_restart),
    .overflow    (design_overflow),
    .underflow   (design_underflow)
  );

  lmr_elastic_buffer_mutant #(.WIDTH(WIDTH)) u_mutant (
    .wclk        (wclk),
    .w_rst_n     (w_rst_n),
    .test_enable (1'b0),
    .write_data  (write_data),
    .write_valid (write_valid),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .read_data   (mutant_data),
    .read_valid  (mutant_valid),
    .running     (mutant_running),
    .word_restart(mutant_restart),
    .overflow    (mutant_overflow),
    .underflow   (mutant_underflow)
  );

  assign differ = mutant_data != design_data ||
                  mutant_valid != design_valid ||
                  mutant_running != design_running ||
                  mutant_restart != design_restart ||
                  mutant_overflow != design_overflow ||
                  mutant_underflow != design_underflow;

endmodule
