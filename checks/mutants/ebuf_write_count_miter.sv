// Elastic buffer against one mutant of it
module ebuf_write_count_miter #(
  // The data bits pass through the same logic in both copies and never steer it, so a narrow word
  // proves what the partition's 306 bits would
  parameter int WIDTH = 2
) (
  input  logic             wclk,
  input  logic             wrst_n,
  input  logic [WIDTH-1:0] word_data,
  input  logic             word_valid,
  input  logic             core_clk,
  input  logic             core_rst_in,
  output logic             differ
);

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

  // Drive the inputs as the partition does: the word reset through its synchronizer, the core reset
  // as a registered copy, and the written word from word clock registers
  lmr_reset_sync u_word_reset_sync (
    .clk   (wclk),
    .arst_n(wrst_n),
    .rst_n (w_rst_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_in;
  end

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

  // Any output that differs in any cycle
  assign differ = mutant_data != design_data ||
                  mutant_valid != design_valid ||
                  mutant_running != design_running ||
                  mutant_restart != design_restart ||
                  mutant_overflow != design_overflow ||
                  mutant_underflow != design_underflow;

endmodule
