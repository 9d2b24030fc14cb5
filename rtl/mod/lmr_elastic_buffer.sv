// Word to core elastic buffer
module lmr_elastic_buffer #(
  parameter int WIDTH = 306
) (
  input  logic             wclk,
  input  logic             w_rst_n,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] write_data,
  input  logic             write_valid,
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [WIDTH-1:0] read_data,
  output logic             read_valid,
  output logic             running,
  output logic             word_restart,
  output logic             overflow,
  output logic             underflow
);

  localparam int DEPTH = 8;

  typedef enum logic [1:0] {
    WAIT_STOP,
    WAIT_START,
    WRITE
  } write_state_t;

  // Word side
  write_state_t     write_state;
  logic             reader_enable_sync;
  logic [4:0]       write_count;
  logic [4:0]       write_next;
  logic [4:0]       write_gray;
  logic [DEPTH-1:0] write_select;
  logic             write_stopped;
  logic [DEPTH-1:0] entry_clk;

  // Storage, written on the word clock and read on the core clock
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic             entry_valid [DEPTH];
  logic [1:0]       entry_lap [DEPTH];

  // Core side
  logic             word_rst_n_sync;
  logic             write_stopped_sync;
  logic [4:0]       write_gray_sync;
  // A plain register that also holds the pointer synchronizer in reset
  /* verilator lint_off SYNCASYNCNET */
  logic             reader_enable;
  /* verilator lint_on SYNCASYNCNET */
  logic             reader_enable_next;
  logic             start;
  logic [4:0]       read_count;
  logic [DEPTH-1:0] read_select;
  logic [WIDTH-1:0] read_data_next;
  logic [1:0]       read_lap;
  logic             read_active;
  logic             selected_valid;
  logic [1:0]       selected_lap;
  logic             stored_valid;
  logic [1:0]       stored_lap;
  logic [1:0]       lap_difference;

  lmr_sync u_sync_reader_enable (
    .clk(wclk),
    .d  (reader_enable),
    .q  (reader_enable_sync)
  );

  assign write_next = write_count + 5'd1;

  // Restart handshake and write pointer. After its own reset the write side
  // must see the reader disabled and then enabled, so that both pointers
  // leave zero together.
  always_ff @(posedge wclk) begin
    if (!w_rst_n) begin
      write_state <= WAIT_STOP;
      write_count <= '0;
      write_gray <= '0;
      write_select <= '0;
      write_stopped <= 1'b1;
    end else begin
      case (write_state)
        WAIT_STOP: begin
          if (!reader_enable_sync) begin
            write_state <= WAIT_START;
          end
        end
        WAIT_START: begin
          if (reader_enable_sync) begin
            write_state <= WRITE;
            write_select <= 8'd1;
            write_stopped <= 1'b0;
          end
        end
        default: begin
          if (!reader_enable_sync) begin
            write_state <= WAIT_START;
            write_count <= '0;
            write_gray <= '0;
            write_select <= '0;
            write_stopped <= 1'b1;
          end else begin
            write_count <= write_next;
            write_gray <= write_next ^ (write_next >> 1);
            write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
          end
        end
      endcase
    end
  end

  // Write one entry every word cycle. Each entry has its own gated clock,
  // which also runs in reset to clear the lap tag. A reset lap tag of 3
  // reads as stale on the first lap.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WIDTH-1:0] data;
    logic             valid;
    logic [1:0]       lap;

    lmr_clock_gate u_clock_gate (
      .clk        (wclk),
      .enable     (write_select[i] || !w_rst_n),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= write_data;
    end

    always_ff @(posedge entry_clk[i]) begin
      if (!w_rst_n) begin
        valid <= 1'b0;
        lap <= 2'd3;
      end else begin
        valid <= write_valid;
        lap <= write_count[4:3];
      end
    end

    assign entry_data[i] = data;
    assign entry_valid[i] = valid;
    assign entry_lap[i] = lap;
  end

  // Carry the word side's state to the core side
  lmr_sync u_sync_word_reset (
    .clk(core_clk),
    .d  (w_rst_n),
    .q  (word_rst_n_sync)
  );

  lmr_sync u_sync_write_stopped (
    .clk(core_clk),
    .d  (write_stopped),
    .q  (write_stopped_sync)
  );

  // Held at zero while the reader is disabled, so that a pointer still in
  // flight from before a restart can never start the reader
  lmr_sync_areset #(.WIDTH(5)) u_sync_write_pointer (
    .clk  (core_clk),
    .rst_n(reader_enable),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  // Enable the reader once the writer has stopped
  assign reader_enable_next = core_rst_n && word_rst_n_sync && (reader_enable || write_stopped_sync);
  assign start = reader_enable && !running && write_gray_sync != 5'd0;

  always_ff @(posedge core_clk) begin
    if (!reader_enable_next) begin
      reader_enable <= 1'b0;
      running <= 1'b0;
      read_count <= '0;
      read_select <= '0;
    end else if (start) begin
      reader_enable <= 1'b1;
      running <= 1'b1;
      read_select <= 8'd1;
    end else begin
      reader_enable <= 1'b1;
      if (running) begin
        read_count <= read_count + 5'd1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // Track a word-side restart
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_restart <= 1'b0;
    end else if (!word_rst_n_sync) begin
      word_restart <= 1'b1;
    end else if (start) begin
      word_restart <= 1'b0;
    end
  end

  // Read one entry every core cycle; an empty select reads zero
  always_comb begin
    read_data_next = '0;
    selected_valid = 1'b0;
    selected_lap = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data_next = read_data_next | ({WIDTH{read_select[i]}} & entry_data[i]);
      selected_valid = selected_valid | (read_select[i] & entry_valid[i]);
      selected_lap = selected_lap | ({2{read_select[i]}} & entry_lap[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    read_data <= read_data_next;
    stored_valid <= selected_valid;
    stored_lap <= selected_lap;
    read_lap <= read_count[4:3];
  end

  always_ff @(posedge core_clk) begin
    if (!reader_enable_next) begin
      read_active <= 1'b0;
    end else begin
      read_active <= running;
    end
  end

  // Check the lap tag of the entry read. A difference of two laps cannot be
  // told apart and is reported as overflow.
  assign lap_difference = stored_lap - read_lap;
  assign read_valid = read_active && stored_valid && lap_difference == 2'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow <= read_active && (lap_difference == 2'd1 || lap_difference == 2'd2);
      underflow <= read_active && lap_difference == 2'd3;
    end
  end

endmodule
