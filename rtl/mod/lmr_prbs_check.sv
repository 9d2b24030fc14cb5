// PRBS-23 lane checker
module lmr_prbs_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic [7:0] data,
  output logic [7:0] expected,
  output logic       locked
);

  // Bit 0 of state is the oldest bit of the stream, bit 22 the newest
  logic [22:0] state;
  logic [22:0] received_state;
  logic [30:0] stream;
  logic        verifying;
  logic [1:0]  matched_words;

  // Extend the stream by one word
  always_comb begin
    stream = {8'd0, state};
    for (int i = 0; i < 8; i++) begin
      stream[23+i] = stream[21+i] ^ stream[18+i] ^ stream[15+i] ^ stream[7+i] ^ stream[2+i] ^ stream[i];
    end
  end

  assign expected = stream[30:23];
  assign received_state = {data, state[22:8]};

  // Hunt, verify four words, then free-run. The clock is gated with the
  // word's valid bit, so every edge here carries a valid word.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      state <= '0;
      verifying <= 1'b0;
      matched_words <= '0;
      locked <= 1'b0;
    end else if (locked) begin
      state <= {expected, state[22:8]};
    end else begin
      state <= received_state;
      if (verifying && data == expected) begin
        matched_words <= matched_words + 2'd1;
        locked <= matched_words == 2'd3;
      end else begin
        verifying <= |received_state;
        matched_words <= '0;
      end
    end
  end

endmodule
