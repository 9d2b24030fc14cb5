// Lane deskew window
module lmr_deskew #(
  parameter int DESKEW_WORDS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [271:0] word,
  input  logic [33:0]  flags,
  input  logic         valid,
  input  logic [5:0]   dsk_offset,
  input  logic [5:0]   dsk_lane,
  input  logic         dsk_search,
  output logic [271:0] aligned,
  output logic         lane_valid,
  output logic         lane_start,
  output logic         dsk_sdm,
  output logic [33:0]  flag_lanes,
  output logic         dsk_found,
  output logic [2:0]   dsk_phase
);

  import lmr_pkg::*;

  // Words kept per lane, and the deepest word that an offset starts in
  localparam int WINDOW = DESKEW_WORDS + 4;
  localparam int DEEPEST = DESKEW_WORDS + 2;
  localparam int WINDOW_BITS = 8 * WINDOW;
  localparam logic [6:0] SHIFT_AT_ZERO = 7'(8 * (DESKEW_WORDS + 3));

  logic [271:0]           history [1:WINDOW-1];
  logic [33:0]            flag_history [1:DEEPEST];
  logic [DEEPEST:0]       valid_history;
  logic [6:0]             shift;
  logic [2:0]             word_index;
  logic [5:0]             search_lane;
  logic [WINDOW_BITS-1:0] lane_bits [34];
  logic [271:0]           aligned_next;
  logic                   valid_next;
  logic [33:0]            flags_next;
  logic                   aligned_valid;
  logic [33:0]            aligned_flags;
  logic [7:0]             marker_word;
  logic [15:0]            search_next;
  logic [15:0]            search_bits;
  logic                   search_valid;
  logic [7:0]             hits;

  // Register the static selects
  always_ff @(posedge clk) begin
    shift <= SHIFT_AT_ZERO - {1'b0, dsk_offset};
    word_index <= dsk_offset[5:3];
    search_lane <= dsk_lane;
  end

  // Shift the window by one word every cycle
  always_ff @(posedge clk) begin
    history[1] <= word;
    for (int k = 2; k < WINDOW; k++) begin
      history[k] <= history[k-1];
    end
    flag_history[1] <= flags;
    for (int k = 2; k <= DEEPEST; k++) begin
      flag_history[k] <= flag_history[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_history[DEEPEST:1] <= '0;
    end else begin
      valid_history[DEEPEST:1] <= valid_history[DEEPEST-1:0];
    end
  end

  assign valid_history[0] = valid;

  // Gather each lane's stream, newest word in the top bits
  always_comb begin
    for (int lane = 0; lane < 34; lane++) begin
      lane_bits[lane][WINDOW_BITS-1 -: 8] = word[8*lane +: 8];
      for (int k = 1; k < WINDOW; k++) begin
        lane_bits[lane][WINDOW_BITS-1-8*k -: 8] = history[k][8*lane +: 8];
      end
    end
  end

  // Select eight bits at the common offset
  always_comb begin
    for (int lane = 0; lane < 34; lane++) begin
      aligned_next[8*lane +: 8] = 8'(lane_bits[lane] >> shift);
    end
  end

  // Delay valid and flags by whole words
  always_comb begin
    valid_next = 1'b0;
    flags_next = '0;
    if (word_index == 3'd0) begin
      valid_next = valid;
      flags_next = flags;
    end
    for (int k = 1; k <= DEEPEST; k++) begin
      if (int'(word_index) == k) begin
        valid_next = valid_history[k];
        flags_next = flag_history[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    aligned <= aligned_next;
  end

  // Flags of a word that is not valid are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
      aligned_flags <= '0;
    end else begin
      aligned_valid <= valid_next;
      aligned_flags <= valid_next ? flags_next : '0;
    end
  end

  // Pick the search lane's aligned word
  always_comb begin
    marker_word = '0;
    for (int lane = 0; lane < 34; lane++) begin
      if (int'(search_lane) == lane) begin
        marker_word = aligned[8*lane +: 8];
      end
    end
  end

  // Output stage, registered with the lane data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_start <= 1'b0;
      dsk_sdm <= 1'b0;
      flag_lanes <= '0;
    end else begin
      lane_valid <= aligned_valid;
      lane_start <= aligned_valid && marker_word == AM;
      dsk_sdm <= aligned_valid && marker_word == SDM;
      flag_lanes <= aligned_flags;
    end
  end

  // Take the two newest words of the search lane
  always_comb begin
    search_next = '0;
    for (int lane = 0; lane < 34; lane++) begin
      if (int'(search_lane) == lane) begin
        search_next = {word[8*lane +: 8], history[1][8*lane +: 8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    search_bits <= search_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_valid <= 1'b0;
    end else begin
      search_valid <= valid_history[0] && valid_history[1];
    end
  end

  // Look for the marker at delays 0 to 7
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      hits[d] = search_bits[15-d -: 8] == AM;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsk_found <= 1'b0;
      dsk_phase <= '0;
    end else begin
      dsk_found <= dsk_search && search_valid && |hits;
      dsk_phase <= '0;
      for (int d = 7; d >= 0; d--) begin
        if (hits[d]) begin
          dsk_phase <= 3'(d);
        end
      end
    end
  end

endmodule
