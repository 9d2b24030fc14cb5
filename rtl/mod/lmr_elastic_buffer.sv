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
  logic             entry_clear;
  logic             cleared;
  logic [DEPTH-1:0] entry_clk;

  // Storage, written on the word clock and read on the core clock
  logic [WIDTH-1:0] entry_data [DEPTH];
  logic             entry_valid [DEPTH];
  logic [2:0]       entry_tag [DEPTH];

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
  logic [2:0]       read_tag;
  logic             read_active;
  logic             selected_valid;
  logic [2:0]       selected_tag;
  logic             stored_valid;
  logic [2:0]       stored_tag;
  logic             tag_held;
  logic [1:0]       tag_lap;
  logic [1:0]       read_lap;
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

  // Clear every entry while the writer waits for the reader, which is then
  // stopped. A cleared entry waits for lap 0 (entry 0) or holds lap 3 with its
  // valid bit low (the others).
  assign entry_clear = write_state == WAIT_START;

  // Mark the clearing rising edges for the falling edges that follow them
  always_ff @(posedge wclk) begin
    cleared <= entry_clear;
  end

  // Write one entry every word cycle, on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    localparam int PREVIOUS = (i + DEPTH - 1) % DEPTH;
    localparam logic [1:0] CLEARED_LAP = i == 0 ? 2'b00 : 2'b10;

    logic [WIDTH-1:0] data;
    logic             valid;
    logic [1:0]       lap;
    logic             mark;

    lmr_clock_gate u_clock_gate (
      .clk        (wclk),
      .enable     (write_select[i] || entry_clear),
      .test_enable(test_enable),
      .gated_clk  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= write_data;
      valid <= write_valid && !entry_clear;
    end

    // The tag {lap, mark} is the Gray code of a phase that steps twice a lap,
    // one bit at a time: to even, waiting for the next lap, on the falling
    // edge after the previous entry's write, half a word before this entry's
    // write, and to odd, holding that lap, on the falling edge after its own
    // write. A reader therefore sees the lap held only over settled data.
    always_ff @(negedge entry_clk[PREVIOUS]) begin
      if (cleared) begin
        lap <= CLEARED_LAP;
      end else begin
        lap <= {lap[0], !lap[1]};
      end
    end

    always_ff @(negedge entry_clk[i]) begin
      mark <= !cleared && !mark;
    end

    assign entry_data[i] = data;
    assign entry_valid[i] = valid;
    assign entry_tag[i] = {lap, mark};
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
    selected_tag = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_data_next = read_data_next | ({WIDTH{read_select[i]}} & entry_data[i]);
      selected_valid = selected_valid | (read_select[i] & entry_valid[i]);
      selected_tag = selected_tag | ({3{read_select[i]}} & entry_tag[i]);
    end
  end

  // The tag register samples the word clock's tag with no synchronizer. Its
  // paths reach only registers and are bounded well inside the cycle, which
  // leaves the rest of the cycle to resolve.
  always_ff @(posedge core_clk) begin
    read_data <= read_data_next;
    stored_valid <= selected_valid;
    stored_tag <= selected_tag;
    read_tag <= {read_count[4], ^read_count[4:3], !read_count[3]};
  end

  always_ff @(posedge core_clk) begin
    if (!reader_enable_next) begin
      read_active <= 1'b0;
    end else begin
      read_active <= running;
    end
  end

  // Take the read when the tag shows the reader's lap held (read_tag). Other
  // tags count as overflow or underflow by their lap, and a difference of two
  // laps, which cannot be told apart, as overflow.
  assign read_valid = read_active && stored_valid && stored_tag == read_tag;

  assign tag_held = ^stored_tag;
  assign tag_lap = {stored_tag[2], ^stored_tag[2:1]};
  assign read_lap = {read_tag[2], ^read_tag[2:1]};
  assign lap_difference = tag_lap - read_lap;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      overflow <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow <= read_active && (lap_difference == 2'd1 || lap_difference == 2'd2);
      underflow <= read_active && (lap_difference == 2'd3 || (lap_difference == 2'd0 && !tag_held));
    end
  end

endmodule
