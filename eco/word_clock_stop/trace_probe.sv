// Word clock stop trace probe
`define WCK_BUFFER(k) lmr_tb.dut.u_mod``k.u_elastic_buffer

module word_clock_trace;
  import lmr_tb_pkg::*;

  string state_name [14] = '{"RESET", "REQ", "WAIT_START", "SEARCH", "RELATIVE", "LATEST", "OFFSETS",
                             "CHECK", "DONE", "WAIT_SDM", "DATA", "HOLD", "TRAIN", "IDLE"};

  int state;
  int last_state = -1;
  bit last_loss;
  bit last_clock [4];
  string last_status [4];
  bit running [4];
  bit valid [4];
  bit overflow [4];
  bit underflow [4];
  int write_count [4];
  int read_count [4];
  int fill;
  string status;
  string buffers;

  // Sample the four buffers
  always @(posedge lmr_tb.core_clk) begin
    running[0] = `WCK_BUFFER(0).running;
    running[1] = `WCK_BUFFER(1).running;
    running[2] = `WCK_BUFFER(2).running;
    running[3] = `WCK_BUFFER(3).running;
    valid[0] = `WCK_BUFFER(0).read_valid;
    valid[1] = `WCK_BUFFER(1).read_valid;
    valid[2] = `WCK_BUFFER(2).read_valid;
    valid[3] = `WCK_BUFFER(3).read_valid;
    overflow[0] = `WCK_BUFFER(0).overflow;
    overflow[1] = `WCK_BUFFER(1).overflow;
    overflow[2] = `WCK_BUFFER(2).overflow;
    overflow[3] = `WCK_BUFFER(3).overflow;
    underflow[0] = `WCK_BUFFER(0).underflow;
    underflow[1] = `WCK_BUFFER(1).underflow;
    underflow[2] = `WCK_BUFFER(2).underflow;
    underflow[3] = `WCK_BUFFER(3).underflow;
    write_count[0] = int'(`WCK_BUFFER(0).write_count);
    write_count[1] = int'(`WCK_BUFFER(1).write_count);
    write_count[2] = int'(`WCK_BUFFER(2).write_count);
    write_count[3] = int'(`WCK_BUFFER(3).write_count);
    read_count[0] = int'(`WCK_BUFFER(0).read_count);
    read_count[1] = int'(`WCK_BUFFER(1).read_count);
    read_count[2] = int'(`WCK_BUFFER(2).read_count);
    read_count[3] = int'(`WCK_BUFFER(3).read_count);
    state = int'(lmr_tb.dut.u_link.state_q);

    // Print a line at each change of the link state, the loss, a word clock or a buffer's reads
    buffers = "";
    for (int k = 0; k < 4; k++) begin
      if (!running[k])
        status = "not running";
      else if (valid[k])
        status = "valid";
      else if (underflow[k])
        status = "stale";
      else if (overflow[k])
        status = "overwritten";
      else
        status = "invalid";
      fill = (write_count[k] - read_count[k] + 32) % 32;
      buffers = {buffers, $sformatf(" %s%0d", status.substr(0, 0), fill)};
      if (lmr_tb.wclk_on[k] && !last_clock[k])
        $display("TRACE cycle %0d: wclk%0d runs", lmr_tb.core_cycle, k);
      if (!lmr_tb.wclk_on[k] && last_clock[k])
        $display("TRACE cycle %0d: wclk%0d stops", lmr_tb.core_cycle, k);
      if (status != last_status[k])
        $display("TRACE cycle %0d: buffer %0d reads %s, write count %0d, read count %0d, fill %0d",
                 lmr_tb.core_cycle, k, status, write_count[k], read_count[k], fill);
      last_clock[k] = lmr_tb.wclk_on[k];
      last_status[k] = status;
    end
    if (state != last_state || lmr_tb.dut.u_link.loss_q != last_loss) begin
      status = state_name[state];
      if (lmr_tb.dut.u_link.align_fail)
        status = {status, " after a failure"};
      if (lmr_tb.dut.u_link.loss_q)
        status = {status, " with loss"};
      $display("TRACE cycle %0d: link %s, ALIGN_REQ sent %0d, buffers%s", lmr_tb.core_cycle, status,
               lmr_tb.msg_count[OP_ALIGN_REQ], buffers);
    end
    last_state = state;
    last_loss = lmr_tb.dut.u_link.loss_q;
  end
endmodule

bind lmr_tb word_clock_trace u_word_clock_trace ();
