// Sideband transmitter
module lmr_sb_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awake,

  output logic         sb_tx_valid,
  output logic [63:0]  sb_tx_data,
  input  logic         sb_tx_ready,

  // Refusals from the receiver
  input  logic         refuse,
  input  logic [7:0]   refuse_opcode,

  // Sources 1 link, 2 repair, 3 scheduler, 4 idle control
  input  logic [4:1]   raise_toggle,
  input  logic [255:0] messages,
  output logic [3:1]   sent_toggle,

  // Live flit number of a proposal, and the one it was accepted with
  input  logic [15:0]  lead_flit,
  output logic [15:0]  sent_flit
);

  import lmr_top_pkg::*;

  localparam int DEPTH = 8;
  localparam logic [2:0] SOURCE_REFUSED = 3'd0;
  localparam logic [2:0] SOURCE_REPAIR = 3'd2;

  logic [4:1]  seen_q;
  logic [3:1]  sent_q;
  logic [7:0]  refused_q [2];
  logic [1:0]  refused_count_q;
  logic [2:0]  queue_q [DEPTH];
  logic [2:0]  head_q;
  logic [2:0]  tail_q;
  logic [2:0]  position [5];
  logic [4:0]  raise;
  logic [4:0]  raise_q;
  logic        stage;
  logic        staged_q;
  logic [2:0]  staged_source_q;
  logic        load;
  logic [63:0] head_message;
  logic        valid_q;
  logic [63:0] data_q;
  logic [2:0]  source_q;
  logic        proposal_q;
  logic [15:0] sent_flit_q;
  logic        accept;

  // Take the head source into a staging register, then its message into the
  // output register, one step per cycle
  assign stage = !staged_q && head_q != tail_q;
  assign load = awake && !valid_q && staged_q;
  assign accept = valid_q && sb_tx_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_q <= 1'b0;
      staged_source_q <= '0;
    end else if (stage) begin
      staged_q <= 1'b1;
      staged_source_q <= queue_q[head_q];
    end else if (load) begin
      staged_q <= 1'b0;
    end
  end

  // Detect new raises, dropping a refusal while two are waiting
  always_comb begin
    raise[0] = refuse && refused_count_q != 2'd2;
    for (int s = 1; s <= 4; s++) begin
      raise[s] = raise_toggle[s] != seen_q[s];
    end
  end

  // Append last cycle's raises in source order behind the tail. At most six
  // messages wait (two refusals and one per source), so the eight-entry ring
  // of source numbers never fills.
  always_comb begin
    position[0] = tail_q;
    position[1] = tail_q + {2'd0, raise_q[0]};
    position[2] = tail_q + ({2'd0, raise_q[0]} + {2'd0, raise_q[1]});
    position[3] = tail_q + ({2'd0, raise_q[0]} + {2'd0, raise_q[1]} + {2'd0, raise_q[2]});
    position[4] = tail_q + (({2'd0, raise_q[0]} + {2'd0, raise_q[1]}) + ({2'd0, raise_q[2]} + {2'd0, raise_q[3]}));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_q <= '0;
      raise_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_q[i] <= '0;
      end
    end else begin
      seen_q <= raise_toggle;
      raise_q <= raise;
      tail_q <= position[4] + {2'd0, raise_q[4]};
      if (stage) begin
        head_q <= head_q + 3'd1;
      end
      for (int s = 0; s <= 4; s++) begin
        if (raise_q[s]) begin
          queue_q[position[s]] <= 3'(s);
        end
      end
    end
  end

  always_comb begin
    head_message = {OP_REFUSED, 48'd0, refused_q[0]};
    for (int s = 1; s <= 4; s++) begin
      if (int'(staged_source_q) == s) begin
        head_message = messages[64*(s-1) +: 64];
      end
    end
  end

  // Refused opcodes in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_count_q <= '0;
      refused_q[0] <= '0;
      refused_q[1] <= '0;
    end else begin
      if (load && staged_source_q == SOURCE_REFUSED) begin
        refused_q[0] <= refused_q[1];
        if (raise[0]) begin
          refused_q[0] <= refuse_opcode;
        end else begin
          refused_count_q <= refused_count_q - 2'd1;
        end
      end else if (raise[0]) begin
        refused_q[refused_count_q[0]] <= refuse_opcode;
        refused_count_q <= refused_count_q + 2'd1;
      end
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q <= '0;
      source_q <= '0;
      proposal_q <= 1'b0;
      sent_q <= '0;
      sent_flit_q <= '0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
        data_q <= head_message;
        source_q <= staged_source_q;
        proposal_q <= staged_source_q == SOURCE_REPAIR && head_message[63:56] == OP_REPAIR_PROP;
      end else if (accept) begin
        valid_q <= 1'b0;
        for (int s = 1; s <= 3; s++) begin
          if (int'(source_q) == s) begin
            sent_q[s] <= !sent_q[s];
          end
        end
        if (proposal_q) begin
          sent_flit_q <= lead_flit;
        end
      end
    end
  end

  // A proposal carries the flit number of the cycle that accepts it
  assign sb_tx_valid = valid_q;
  assign sb_tx_data = proposal_q ? {data_q[63:16], lead_flit} : data_q;
  assign sent_toggle = sent_q;
  assign sent_flit = sent_flit_q;

endmodule
