// Lane repair
module lmr_repair (
  input  logic         clk,
  input  logic         rst_n,

  // Analysis request from the scheduler
  input  logic         start,
  input  logic [3:0]   start_modules,
  input  logic [33:0]  start_lanes,
  output logic         analysed,
  output logic [7:0]   bad_lanes,
  output logic         proposed,
  output logic [3:0]   too_many,
  input  logic         apply,

  input  logic [4:0]   min_run,

  // Count scans through the engines, two good bits a cycle
  output logic [3:0]   read_start,
  input  logic [3:0]   read_valid,
  input  logic [7:0]   read_good,

  // Link framing of the word on flit_data
  input  logic         data_mode,
  input  logic         hold_mode,
  input  logic         link_idle,
  input  logic         maps_free,
  input  logic         at_load,
  input  logic         at_prop,
  input  logic         flit_start,

  // Answers to the open proposal, matched by the receiver in the cycle
  // after sb_rx took them
  input  logic         repair_ack,
  input  logic         repair_nack,
  output logic         answerable,
  output logic [15:0]  prop_flit,
  output logic         prop_load,
  output logic         prop_acked,

  // REPAIR_PROP and REPAIR_CONF to the transmitter
  output logic         tx_toggle,
  output logic [63:0]  tx_message,
  input  logic         tx_sent_toggle,
  input  logic [15:0]  tx_sent_flit,

  // Maps in force, and the repair-select slices
  output logic [47:0]  maps,
  output logic [11:0]  select_map,
  output logic [3:0]   select_load,

  output logic         repair_active
);

  import lmr_top_pkg::*;

  typedef enum logic [3:0] {
    R_IDLE,
    R_PICK,
    R_SCAN,
    R_MAP,
    R_REPORT,
    R_APPLY,
    A_PICK,
    A_MAP,
    A_WAIT,
    A_SENT,
    A_OPEN
  } state_t;

  state_t      state_q;
  logic [3:0]  modules_q;
  logic [33:0] lanes_q;
  logic [63:0] lanes_judged;
  logic [1:0]  module_q;
  logic [5:0]  lane_q;
  logic [4:0]  offset_q;
  logic        good_valid_q;
  logic [1:0]  good_q;
  logic [4:0]  run_q;
  logic [4:0]  best_q;
  logic [4:0]  run_first;
  logic [4:0]  run_second;
  logic [4:0]  run_peak;
  logic [4:0]  best_next;
  logic [1:0]  bad_count_q;
  logic [5:0]  bad_first_q;
  logic [5:0]  bad_second_q;
  logic [7:0]  bad_total_q;
  logic [11:0] new_map_q [4];
  logic [3:0]  change_q;
  logic [3:0]  too_many_q;
  logic        analysed_q;
  logic [11:0] map_q [4];
  logic [11:0] select_map_q;
  logic [3:0]  select_load_q;
  logic [3:0]  read_start_q;
  logic [15:0] prop_flit_q;
  logic        acked_q;
  logic        loaded_q;
  logic        late_q;
  logic        left_q;
  logic        held_q;
  logic        ended_q;
  logic        ended;
  logic        tx_toggle_q;
  logic        conf_q;
  logic        tx_busy;
  logic        decision;
  logic        at_flit;
  logic        stopped;
  logic        left_data;
  logic        load_now;
  logic [1:0]  lowest;
  logic [3:0]  pending;
  logic        selected_valid;
  logic [1:0]  selected_good;
  logic [11:0] module_map;

  assign pending = state_q == R_PICK ? modules_q : change_q;

  // Lowest pending module
  always_comb begin
    lowest = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (pending[k]) begin
        lowest = 2'(k);
      end
    end
  end

  always_comb begin
    selected_valid = 1'b0;
    selected_good = '0;
    module_map = '0;
    for (int k = 0; k < 4; k++) begin
      if (int'(module_q) == k) begin
        selected_valid = read_valid[k];
        selected_good = read_good[2*k +: 2];
        module_map = new_map_q[k];
      end
    end
  end

  // Extend the run over two counts. A lane has an even number of offsets,
  // so a pair never spans two lanes.
  assign run_first = good_q[0] ? run_q + 5'd1 : 5'd0;
  assign run_second = good_q[1] ? run_first + 5'd1 : 5'd0;
  assign run_peak = good_q[1] ? run_second : run_first;
  assign best_next = run_peak > best_q ? run_peak : best_q;
  assign lanes_judged = {30'd0, lanes_q};
  assign tx_busy = tx_toggle_q != tx_sent_toggle;

  // Decide the select load when flit N-2 starts on flit_data. The load
  // enable rises in the next cycle and the slice takes the new select at
  // its end, so the remap switches exactly at the first word of flit N. An
  // acknowledge taken by sb_rx up to the cycle before still loads.
  assign decision = flit_start && at_load && !late_q;
  assign at_flit = flit_start && at_prop;
  assign stopped = hold_mode || link_idle;
  assign left_data = !data_mode && !stopped;

  // An acknowledged proposal stays open until flit N starts, or its hold
  // ends with the SDM, or flits stop for idle or a realignment, so that the
  // next REPAIR_PROP never overtakes the partner's switch
  assign ended = ended_q || at_flit || link_idle || left_data || (held_q && data_mode);

  // Load an acknowledged proposal's map at its decision, or at once when
  // flits no longer flow toward flit N, since it is never cancelled
  always_comb begin
    load_now = 1'b0;
    if (state_q == A_WAIT) begin
      load_now = maps_free;
    end else if (state_q == A_OPEN && !loaded_q && (acked_q || repair_ack)) begin
      load_now = decision || stopped || left_data || at_flit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= R_IDLE;
      modules_q <= '0;
      lanes_q <= '0;
      module_q <= '0;
      lane_q <= '0;
      offset_q <= '0;
      good_valid_q <= 1'b0;
      good_q <= '0;
      run_q <= '0;
      best_q <= '0;
      bad_count_q <= '0;
      bad_first_q <= '0;
      bad_second_q <= '0;
      bad_total_q <= '0;
      change_q <= '0;
      too_many_q <= '0;
      analysed_q <= 1'b0;
      select_map_q <= RESET_MAP;
      select_load_q <= '0;
      read_start_q <= '0;
      prop_flit_q <= '0;
      acked_q <= 1'b0;
      loaded_q <= 1'b0;
      late_q <= 1'b0;
      left_q <= 1'b0;
      held_q <= 1'b0;
      ended_q <= 1'b0;
      tx_toggle_q <= 1'b0;
      conf_q <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        new_map_q[k] <= RESET_MAP;
        map_q[k] <= RESET_MAP;
      end
    end else begin
      too_many_q <= '0;
      analysed_q <= 1'b0;
      select_load_q <= '0;
      read_start_q <= '0;
      good_valid_q <= selected_valid;
      good_q <= selected_good;

      // Load the new map of the current module
      if (load_now) begin
        select_load_q[module_q] <= 1'b1;
        map_q[module_q] <= select_map_q;
      end

      case (state_q)
        R_IDLE: begin
          if (start) begin
            modules_q <= start_modules;
            lanes_q <= start_lanes;
            bad_total_q <= '0;
            change_q <= '0;
            state_q <= R_PICK;
          end
        end

        // Scan the 1,020 counts of one module in address order
        R_PICK: begin
          if (modules_q == 4'd0) begin
            state_q <= R_REPORT;
          end else begin
            module_q <= lowest;
            modules_q[lowest] <= 1'b0;
            read_start_q[lowest] <= 1'b1;
            lane_q <= '0;
            offset_q <= '0;
            run_q <= '0;
            best_q <= '0;
            bad_count_q <= '0;
            state_q <= R_SCAN;
          end
        end

        // Judge each lane by its widest good run after its last pair
        R_SCAN: begin
          if (good_valid_q) begin
            if (offset_q == LAST_OFFSET - 5'd1) begin
              if (lanes_judged[lane_q] && best_next < min_run) begin
                if (bad_count_q != 2'd3) begin
                  bad_count_q <= bad_count_q + 2'd1;
                end
                if (bad_count_q == 2'd0) begin
                  bad_first_q <= lane_q;
                end
                if (bad_count_q == 2'd1) begin
                  bad_second_q <= lane_q;
                end
                if (bad_total_q != 8'hFF) begin
                  bad_total_q <= bad_total_q + 8'd1;
                end
              end
              offset_q <= '0;
              run_q <= '0;
              best_q <= '0;
              lane_q <= lane_q + 6'd1;
              if (lane_q == LAST_LANE) begin
                state_q <= R_MAP;
              end
            end else begin
              offset_q <= offset_q + 5'd2;
              run_q <= run_second;
              best_q <= best_next;
            end
          end
        end

        // Skip the bad lanes, then the highest good ones
        R_MAP: begin
          if (bad_count_q == 2'd3) begin
            too_many_q[module_q] <= 1'b1;
          end else begin
            if (bad_count_q == 2'd2) begin
              new_map_q[module_q] <= {bad_second_q, bad_first_q};
              change_q[module_q] <= {bad_second_q, bad_first_q} != map_q[module_q];
            end else if (bad_count_q == 2'd1 && bad_first_q < 6'd32) begin
              new_map_q[module_q] <= {6'd33, bad_first_q};
              change_q[module_q] <= {6'd33, bad_first_q} != map_q[module_q];
            end else begin
              new_map_q[module_q] <= RESET_MAP;
              change_q[module_q] <= RESET_MAP != map_q[module_q];
            end
          end
          state_q <= R_PICK;
        end

        // Report, then wait until SWEEP_DONE has left
        R_REPORT: begin
          analysed_q <= 1'b1;
          state_q <= R_APPLY;
        end

        R_APPLY: begin
          if (apply) begin
            state_q <= A_PICK;
          end
        end

        // Apply the changed maps one module at a time
        A_PICK: begin
          if (change_q == 4'd0) begin
            state_q <= R_IDLE;
          end else begin
            module_q <= lowest;
            change_q[lowest] <= 1'b0;
            state_q <= A_MAP;
          end
        end

        // Set the shared map a cycle or more ahead of any load, so that the
        // slices hold it when the load enable arrives
        A_MAP: begin
          select_map_q <= module_map;
          state_q <= A_WAIT;
        end

        // Load at once while no flits flow, else propose
        A_WAIT: begin
          if (maps_free) begin
            state_q <= A_PICK;
          end else if (data_mode && !tx_busy) begin
            tx_toggle_q <= !tx_toggle_q;
            conf_q <= 1'b0;
            left_q <= 1'b0;
            state_q <= A_SENT;
          end
        end

        A_SENT: begin
          if (left_data) begin
            left_q <= 1'b1;
          end
          if (prop_load) begin
            prop_flit_q <= tx_sent_flit;
            acked_q <= 1'b0;
            loaded_q <= 1'b0;
            late_q <= 1'b0;
            held_q <= 1'b0;
            ended_q <= 1'b0;
            state_q <= A_OPEN;
          end
        end

        // Close the open proposal. Unanswered, it is cancelled by
        // REPAIR_NACK, by flit N starting or by a realignment. Once
        // flit_valid has fallen for a hold or idle, only its answer closes
        // it.
        A_OPEN: begin
          if (load_now) begin
            loaded_q <= 1'b1;
          end
          if (hold_mode) begin
            held_q <= 1'b1;
          end
          if (ended) begin
            ended_q <= 1'b1;
          end
          if (!acked_q) begin
            if (repair_nack) begin
              state_q <= A_PICK;
            end else if (repair_ack) begin
              acked_q <= 1'b1;
              tx_toggle_q <= !tx_toggle_q;
              conf_q <= 1'b1;
            end else if (decision) begin
              late_q <= 1'b1;
            end else if (at_flit || left_data || left_q) begin
              state_q <= A_PICK;
            end
          end else if ((loaded_q || load_now) && ended && !tx_busy) begin
            state_q <= A_PICK;
          end
        end

        default: begin
        end
      endcase
    end
  end

  assign analysed = analysed_q;
  assign bad_lanes = bad_total_q;
  assign proposed = change_q != 4'd0;
  assign too_many = too_many_q;
  assign read_start = read_start_q;
  assign answerable = state_q == A_OPEN && !acked_q;
  assign prop_flit = prop_flit_q;
  assign prop_load = state_q == A_SENT && !tx_busy;
  assign prop_acked = state_q == A_OPEN && acked_q && !ended_q;
  assign tx_toggle = tx_toggle_q;
  assign tx_message = conf_q
                    ? {OP_REPAIR_CONF, 40'd0, prop_flit_q}
                    : {OP_REPAIR_PROP, 26'd0, module_q, select_map_q, 16'd0};
  assign maps = {map_q[3], map_q[2], map_q[1], map_q[0]};
  assign select_map = select_map_q;
  assign select_load = select_load_q;
  assign repair_active = state_q != R_IDLE;

endmodule
