// Register file and ring access handler
module lmr_regs (
  input  logic         clk,
  input  logic         rst_n,

  // Ring node handshake, request fields held while requested
  input  logic         request,
  input  logic         request_write,
  input  logic [21:0]  request_address,
  input  logic [31:0]  request_data,
  output logic         acknowledge,
  output logic         active,
  output logic [1:0]   reply_result,
  output logic [31:0]  reply_data,

  // Configuration
  output logic [15:0]  settle,
  output logic [31:0]  threshold,
  output logic [4:0]   min_run,
  output logic [15:0]  flit_lead,
  output logic [4:0]   home_code,
  output logic [7:0]   hist_post,
  output logic [3:0]   hist_enable,
  output logic [135:0] hist_mask,
  output logic         force_align,
  output logic         force_idle_exit,
  output logic         hist_rearm,
  output logic         hist_trigger,

  // Status
  input  logic [2:0]   link_code,
  input  logic [1:0]   idle_state,
  input  logic         sweep_active,
  input  logic         repair_active,
  input  logic         hist_frozen,
  input  logic [7:0]   hist_entry,
  input  logic [3:0]   hist_modules,
  input  logic [23:0]  dsk_offsets,
  input  logic [47:0]  maps,
  input  logic [15:0]  flit_count,

  // Error events
  input  logic [3:0]   eb_overflow,
  input  logic [3:0]   eb_underflow,
  input  logic [3:0]   mod_enabled,
  input  logic [3:0]   timeout_event,
  input  logic [3:0]   sts_wrst,
  input  logic [3:0]   too_many,
  input  logic         align_fail,

  // Count window through the engines
  output logic [3:0]   count_start,
  output logic         count_write,
  output logic [7:0]   count_word,
  output logic [1:0]   count_slot,
  output logic [31:0]  count_wdata,
  input  logic [3:0]   count_done,
  input  logic [127:0] count_rdata,
  input  logic         count_enabled,
  output logic         wake_count,

  // History window
  output logic         hist_start,
  output logic [1:0]   hist_module,
  output logic         hist_half,
  output logic [7:0]   hist_addr,
  input  logic         hist_done,
  input  logic [31:0]  hist_rdata,
  input  logic         hist_enabled,
  output logic         wake_hist
);

  import lmr_top_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4C4D_5201;

  typedef enum logic [2:0] {
    R_IDLE,
    R_DECODE,
    R_EXECUTE,
    R_GATE,
    R_UNIT,
    R_ACK
  } state_t;

  typedef enum logic [1:0] {
    T_LOCAL,
    T_COUNT,
    T_HIST,
    T_BAD
  } target_t;

  state_t      state_q;
  logic        acknowledge_q;
  logic        active_q;
  target_t     target_q;
  logic        request_sync;
  logic        write_q;
  logic [21:0] address_q;
  logic [31:0] wdata_q;
  logic [31:0] select_q;
  logic [3:0]  holdoff_q;
  logic [31:0] read_value;
  logic [31:0] local_value [32];
  logic [1:0]  result_q;
  logic [31:0] reply_q;
  logic [1:0]  module_q;
  logic        is_local;
  logic        is_count;
  logic        is_hist;
  logic [31:0] listed;
  logic [31:0] unit_data;
  logic        unit_done;
  logic        local_write;
  logic        hist_control_write;
  logic        hist_issue;
  logic [3:0]  count_start_q;
  logic        hist_start_q;

  logic [15:0] settle_q;
  logic [31:0] threshold_q;
  logic [4:0]  min_run_q;
  logic [15:0] flit_lead_q;
  logic [4:0]  home_code_q;
  logic [7:0]  hist_post_q;
  logic [3:0]  hist_enable_q;
  logic [33:0] hist_mask_q [4];
  logic        force_align_q;
  logic        force_idle_exit_q;
  logic        rearm_pending_q;
  logic        trigger_pending_q;
  logic        hist_rearm_q;
  logic        hist_trigger_q;
  logic [23:0] errors_q;
  logic [19:0] error_set;
  logic [3:0]  mod_fresh_q;
  logic [3:0]  wrst_q;
  logic [2:0]  status_code;

  lmr_sync u_sync_request (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // Registers present in the local map
  always_comb begin
    listed = '0;
    for (int i = 0; i <= 12; i++) begin
      listed[i] = 1'b1;
    end
    for (int i = 16; i <= 25; i++) begin
      listed[i] = 1'b1;
    end
  end

  assign is_local = address_q[21:5] == 17'd0;
  assign is_count = address_q[21:16] == 6'h10 && address_q[15:14] == 2'd0 && address_q[11:10] == 2'd0;
  assign is_hist = address_q[21:16] == 6'h20 && address_q[15:14] == 2'd0 && address_q[11:9] == 3'd0;

  // Capture, decode, execute and acknowledge one access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= R_IDLE;
      target_q <= T_BAD;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
      select_q <= '0;
      module_q <= '0;
      count_start_q <= '0;
      hist_start_q <= 1'b0;
    end else begin
      count_start_q <= '0;
      hist_start_q <= 1'b0;
      case (state_q)
        R_IDLE: begin
          if (request_sync && holdoff_q == 4'hF) begin
            write_q <= request_write;
            address_q <= request_address;
            wdata_q <= request_data;
            state_q <= R_DECODE;
          end
        end

        R_DECODE: begin
          select_q <= '0;
          module_q <= address_q[13:12];
          if (is_local && listed[address_q[4:0]]) begin
            target_q <= T_LOCAL;
            select_q[address_q[4:0]] <= 1'b1;
          end else if (is_count) begin
            target_q <= T_COUNT;
          end else if (is_hist) begin
            target_q <= T_HIST;
          end else begin
            target_q <= T_BAD;
          end
          state_q <= R_EXECUTE;
        end

        R_EXECUTE: begin
          state_q <= R_ACK;
          if (target_q == T_COUNT || (target_q == T_HIST && !write_q && hist_frozen)) begin
            state_q <= R_GATE;
          end
        end

        // Wait until the unit's root gate is open, then start it
        R_GATE: begin
          if (target_q == T_COUNT && count_enabled) begin
            count_start_q[module_q] <= 1'b1;
            state_q <= R_UNIT;
          end
          if (target_q == T_HIST && hist_enabled) begin
            hist_start_q <= 1'b1;
            state_q <= R_UNIT;
          end
        end

        R_UNIT: begin
          if (unit_done) begin
            state_q <= R_ACK;
          end
        end

        default: begin
          if (!request_sync) begin
            state_q <= R_IDLE;
          end
        end
      endcase
    end
  end

  // Keep the reply without reset: the ring side may take it after a core
  // reset has begun, when it saw the acknowledge just before. A unit's read
  // data is held from its done pulse on, so it is taken every cycle of the
  // wait.
  always_ff @(posedge clk) begin
    if (rst_n && state_q == R_EXECUTE) begin
      result_q <= RESULT_DONE;
      reply_q <= write_q ? wdata_q : read_value;
      if (target_q == T_HIST && !write_q && !hist_frozen) begin
        result_q <= RESULT_BUSY;
        reply_q <= '0;
      end
      if (target_q == T_BAD) begin
        result_q <= RESULT_BAD;
      end
    end else if (rst_n && state_q == R_UNIT) begin
      reply_q <= write_q ? wdata_q : unit_data;
    end
  end

  // Wait after a core reset before taking a request, so that an access
  // acknowledged just before the reset has left the ring side's
  // synchronizer and is not executed a second time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_q <= '0;
    end else if (holdoff_q != 4'hF) begin
      holdoff_q <= holdoff_q + 4'd1;
    end
  end

  always_comb begin
    unit_data = hist_rdata;
    unit_done = hist_done;
    if (target_q == T_COUNT) begin
      unit_done = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (int'(module_q) == k) begin
          unit_data = count_rdata[32*k +: 32];
          unit_done = count_done[k];
        end
      end
    end
  end

  assign local_write = state_q == R_EXECUTE && target_q == T_LOCAL && write_q;
  assign hist_control_write = local_write && select_q[16];
  assign hist_issue = hist_enabled && (rearm_pending_q || trigger_pending_q);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 16'd64;
      threshold_q <= '0;
      min_run_q <= 5'd8;
      flit_lead_q <= 16'd64;
      home_code_q <= 5'd15;
      hist_post_q <= '0;
      hist_enable_q <= '0;
      for (int k = 0; k < 4; k++) begin
        hist_mask_q[k] <= '0;
      end
    end else if (local_write) begin
      if (select_q[3]) begin
        settle_q <= wdata_q[15:0];
      end
      if (select_q[4]) begin
        threshold_q <= wdata_q;
      end
      if (select_q[5]) begin
        min_run_q <= wdata_q[4:0];
      end
      if (select_q[6]) begin
        flit_lead_q <= wdata_q[15:0];
      end
      if (select_q[7]) begin
        home_code_q <= wdata_q[4:0] > LAST_OFFSET ? LAST_OFFSET : wdata_q[4:0];
      end
      if (select_q[16]) begin
        hist_post_q <= wdata_q[7:0];
        hist_enable_q <= wdata_q[11:8];
      end
      for (int k = 0; k < 4; k++) begin
        if (select_q[18 + 2*k]) begin
          hist_mask_q[k][31:0] <= wdata_q;
        end
        if (select_q[19 + 2*k]) begin
          hist_mask_q[k][33:32] <= wdata_q[1:0];
        end
      end
    end
  end

  // Issue the self-clearing commands, history ones once its gate is open
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_align_q <= 1'b0;
      force_idle_exit_q <= 1'b0;
      rearm_pending_q <= 1'b0;
      trigger_pending_q <= 1'b0;
      hist_rearm_q <= 1'b0;
      hist_trigger_q <= 1'b0;
    end else begin
      force_align_q <= local_write && select_q[1] && wdata_q[0];
      force_idle_exit_q <= local_write && select_q[1] && wdata_q[1];
      hist_rearm_q <= hist_issue && rearm_pending_q;
      hist_trigger_q <= hist_issue && trigger_pending_q;
      rearm_pending_q <= (rearm_pending_q && !hist_issue) || (hist_control_write && wdata_q[16]);
      trigger_pending_q <= (trigger_pending_q && !hist_issue) || (hist_control_write && wdata_q[17]);
    end
  end

  // Take a partition pulse only if its gated clock ran the cycle before,
  // since a closed gate holds the pulse register high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mod_fresh_q <= '0;
      wrst_q <= '0;
    end else begin
      mod_fresh_q <= mod_enabled;
      wrst_q <= sts_wrst;
    end
  end

  assign error_set = {
    too_many,
    sts_wrst & ~wrst_q,
    timeout_event,
    eb_underflow & mod_fresh_q,
    eb_overflow & mod_fresh_q
  };

  // Keep sticky errors, cleared by writing one, and count alignment failures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else begin
      if (local_write && select_q[8]) begin
        errors_q[19:0] <= (errors_q[19:0] & ~wdata_q[19:0]) | error_set;
        errors_q[23:20] <= '0;
      end else begin
        errors_q[19:0] <= errors_q[19:0] | error_set;
        if (align_fail && errors_q[23:20] != 4'hF) begin
          errors_q[23:20] <= errors_q[23:20] + 4'd1;
        end
      end
    end
  end

  always_comb begin
    case (idle_state)
      IDLE_ENTRY: status_code = LINK_IDLE_ENTRY;
      IDLE_CLOSED: status_code = LINK_IDLE;
      IDLE_EXIT: status_code = LINK_RESET;
      default: status_code = link_code;
    endcase
  end

  // Read values of the local map
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      local_value[i] = '0;
    end
    local_value[0] = ID_VALUE;
    local_value[2] = {26'd0, hist_frozen, repair_active, sweep_active, status_code};
    local_value[3] = {16'd0, settle_q};
    local_value[4] = threshold_q;
    local_value[5] = {27'd0, min_run_q};
    local_value[6] = {16'd0, flit_lead_q};
    local_value[7] = {27'd0, home_code_q};
    local_value[8] = {8'd0, errors_q};
    for (int k = 0; k < 4; k++) begin
      local_value[9][8*k +: 8] = {2'd0, dsk_offsets[6*k +: 6]};
    end
    local_value[10] = {8'd0, maps[23:0]};
    local_value[11] = {8'd0, maps[47:24]};
    local_value[12] = {16'd0, flit_count};
    local_value[16] = {20'd0, hist_enable_q, hist_post_q};
    local_value[17] = {12'd0, hist_modules, hist_entry, 7'd0, hist_frozen};
    for (int k = 0; k < 4; k++) begin
      local_value[18 + 2*k] = hist_mask_q[k][31:0];
      local_value[19 + 2*k] = {30'd0, hist_mask_q[k][33:32]};
    end
  end

  // Registered one-hot select, then an AND-OR read mux
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 32; i++) begin
      read_value = read_value | (local_value[i] & {32{select_q[i]}});
    end
  end

  // Register the handshake outputs, which cross to the ring clock, so that
  // no decode of the state can glitch into their synchronizer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_q <= 1'b0;
      active_q <= 1'b0;
    end else begin
      acknowledge_q <= state_q == R_ACK;
      active_q <= state_q != R_IDLE;
    end
  end

  assign acknowledge = acknowledge_q;
  assign active = active_q;
  assign reply_result = result_q;
  assign reply_data = reply_q;

  assign settle = settle_q;
  assign threshold = threshold_q;
  assign min_run = min_run_q;
  assign flit_lead = flit_lead_q;
  assign home_code = home_code_q;
  assign hist_post = hist_post_q;
  assign hist_enable = hist_enable_q;
  assign hist_mask = {hist_mask_q[3], hist_mask_q[2], hist_mask_q[1], hist_mask_q[0]};
  assign force_align = force_align_q;
  assign force_idle_exit = force_idle_exit_q;
  assign hist_rearm = hist_rearm_q;
  assign hist_trigger = hist_trigger_q;

  assign count_start = count_start_q;
  assign count_write = write_q;
  assign count_word = address_q[9:2];
  assign count_slot = address_q[1:0];
  assign count_wdata = wdata_q;
  assign wake_count = target_q == T_COUNT && (state_q == R_GATE || state_q == R_UNIT);

  assign hist_start = hist_start_q;
  assign hist_module = module_q;
  assign hist_half = address_q[8];
  assign hist_addr = address_q[7:0];
  assign wake_hist = (target_q == T_HIST && (state_q == R_GATE || state_q == R_UNIT))
                  || rearm_pending_q
                  || trigger_pending_q;

endmodule
