Word clock stop on the release RTL: excerpt of BUILD/eco/trace/trace.log, made by "make eco-trace"
(run wclk_stop of eco/word_clock_stop/bench.patch in Verilator, seed 1, with eco/word_clock_stop/trace_probe.sv
bound into lmr_tb; rerun with "make eco-trace", Verilator build about 4 minutes, run 0.6 s)

A TRACE line is printed in each core_clk cycle in which the link state, a word clock or a buffer's
reads change. "buffers" lists modules 0 to 3: the first letter of the buffer's reads (valid, stale,
overwritten, invalid, not running) and its fill, write count minus read count modulo 32. Lines
marked ... are left out.

Case word_clock_stop_in_search: module 1 stopped in the search for 300 cycles, no word reset
TRACE cycle 559: link SEARCH, ALIGN_REQ sent 2, buffers v4 v4 v4 v4
  module 1 word clock stopped at 563.5 ns for 300 cycles
TRACE cycle 564: wclk1 stops
TRACE cycle 570: buffer 1 reads invalid, write count 6, read count 7, fill 31
TRACE cycle 571: buffer 1 reads stale, write count 6, read count 8, fill 30
TRACE cycle 579: buffer 1 reads overwritten, write count 6, read count 16, fill 22
TRACE cycle 594: buffer 1 reads valid, write count 6, read count 31, fill 7
...
TRACE cycle 786: buffer 1 reads valid, write count 6, read count 31, fill 7
TRACE cycle 794: buffer 1 reads invalid, write count 6, read count 7, fill 31
TRACE cycle 795: buffer 1 reads stale, write count 6, read count 8, fill 30
TRACE cycle 803: buffer 1 reads overwritten, write count 6, read count 16, fill 22
TRACE cycle 816: link REQ after a failure, ALIGN_REQ sent 2, buffers v4 o9 v4 v4
TRACE cycle 817: link WAIT_START, ALIGN_REQ sent 2, buffers v4 o8 v4 v4
TRACE cycle 818: buffer 1 reads valid, write count 6, read count 31, fill 7
TRACE cycle 826: buffer 1 reads invalid, write count 6, read count 7, fill 31
TRACE cycle 827: buffer 1 reads stale, write count 6, read count 8, fill 30
TRACE cycle 827: link SEARCH, ALIGN_REQ sent 3, buffers v4 s30 v4 v4
...
ERROR at 863.500 ns: module 1: 1 ALIGN_REQ sent while its word clock was stopped, before its buffer could restart
  module 1 word clock running again at 863.5 ns, no word reset
TRACE cycle 864: wclk1 runs
TRACE cycle 1084: link REQ after a failure, ALIGN_REQ sent 3, buffers v4 s25 v4 v4
TRACE cycle 1085: link WAIT_START, ALIGN_REQ sent 3, buffers v4 s25 v4 v4
TRACE cycle 1095: link SEARCH, ALIGN_REQ sent 4, buffers v4 s25 v4 v4
TRACE cycle 1352: link REQ after a failure, ALIGN_REQ sent 4, buffers v4 s25 v4 v4
TRACE cycle 1353: link WAIT_START, ALIGN_REQ sent 4, buffers v4 s25 v4 v4
TRACE cycle 1363: link SEARCH, ALIGN_REQ sent 5, buffers v4 s25 v4 v4
...
TRACE cycle 2156: link REQ after a failure, ALIGN_REQ sent 7, buffers v4 s25 v4 v4
TRACE cycle 2157: link WAIT_START, ALIGN_REQ sent 7, buffers v4 s25 v4 v4
TRACE cycle 2167: link SEARCH, ALIGN_REQ sent 8, buffers v4 s25 v4 v4
ERROR at 2411.300 ns: module 1: link not back in data mode 1548 cycles after its word clock ran again (bound 1510): 5 ALIGN_REQ since, ERRORS 00600022 (overflow 2, underflow 2, 6 alignment failures)
TRACE cycle 2414: buffer 1 reads invalid, write count 0, read count 27, fill 5
TRACE cycle 2415: buffer 1 reads not running, write count 0, read count 0, fill 0
TRACE cycle 2417: link RESET, ALIGN_REQ sent 8, buffers v4 n0 v4 v4
TRACE cycle 2430: buffer 1 reads invalid, write count 4, read count 0, fill 4
TRACE cycle 2431: buffer 1 reads valid, write count 5, read count 1, fill 4
TRACE cycle 2432: link REQ, ALIGN_REQ sent 8, buffers v4 v4 v4 v4
TRACE cycle 2433: link WAIT_START, ALIGN_REQ sent 8, buffers v4 v4 v4 v4
TRACE cycle 2443: link SEARCH, ALIGN_REQ sent 9, buffers v4 v4 v4 v4
...
TRACE cycle 2692: link DATA, ALIGN_REQ sent 9, buffers v4 v4 v4 v4
CASE word_clock_stop_in_search ... FAILED with 2 errors

Case word_clock_stop_in_check: module 2 stopped 72 cycles into the check for 250 cycles
TRACE cycle 2894: link CHECK, ALIGN_REQ sent 10, buffers v4 v4 v4 v4
  module 2 word clock stopped at 2965.5 ns for 250 cycles
TRACE cycle 2966: wclk2 stops
TRACE cycle 2976: link REQ after a failure, ALIGN_REQ sent 10, buffers v4 v4 s27 v4
TRACE cycle 2977: link WAIT_START, ALIGN_REQ sent 10, buffers v4 v4 s26 v4
TRACE cycle 2987: link SEARCH, ALIGN_REQ sent 11, buffers v4 v4 o16 v4
ERROR at 3215.500 ns: module 2: 1 ALIGN_REQ sent while its word clock was stopped, before its buffer could restart
  module 2 word clock running again at 3215.5 ns, no word reset
TRACE cycle 3216: wclk2 runs
TRACE cycle 3244: link REQ after a failure, ALIGN_REQ sent 11, buffers v4 v4 o10 v4
TRACE cycle 3245: link WAIT_START, ALIGN_REQ sent 11, buffers v4 v4 o10 v4
TRACE cycle 3255: link SEARCH, ALIGN_REQ sent 12, buffers v4 v4 o10 v4
TRACE cycle 3512: link REQ after a failure, ALIGN_REQ sent 12, buffers v4 v4 o10 v4
...

Case word_clock_stop_in_data_mode: module 0 stopped between flits for 410 cycles
  module 0 word clock stopped at 9963.5 ns for 410 cycles
TRACE cycle 9964: wclk0 stops
TRACE cycle 9970: buffer 0 reads invalid, write count 8, read count 9, fill 31
TRACE cycle 9971: buffer 0 reads stale, write count 8, read count 10, fill 30
TRACE cycle 9974: link RESET with loss, ALIGN_REQ sent 36, buffers s27 v4 v4 v4
TRACE cycle 9975: link REQ, ALIGN_REQ sent 36, buffers s26 v4 v4 v4
TRACE cycle 9976: link WAIT_START, ALIGN_REQ sent 36, buffers s25 v4 v4 v4
TRACE cycle 9979: buffer 0 reads overwritten, write count 8, read count 18, fill 22
TRACE cycle 9981: buffer 0 reads not running, write count 8, read count 0, fill 8
TRACE cycle 10050: link SEARCH, ALIGN_REQ sent 37, buffers n8 v4 v4 v4
TRACE cycle 10307: link REQ after a failure, ALIGN_REQ sent 37, buffers n8 v4 v4 v4
TRACE cycle 10308: link WAIT_START, ALIGN_REQ sent 37, buffers n8 v4 v4 v4
TRACE cycle 10318: link SEARCH, ALIGN_REQ sent 38, buffers n8 v4 v4 v4
ERROR at 10373.500 ns: module 0: 2 ALIGN_REQ sent while its word clock was stopped, before its buffer could restart
  module 0 word clock running again at 10373.5 ns, no word reset
TRACE cycle 10374: wclk0 runs
TRACE cycle 10387: buffer 0 reads invalid, write count 4, read count 0, fill 4
TRACE cycle 10388: buffer 0 reads valid, write count 5, read count 1, fill 4
...
TRACE cycle 10647: link DATA, ALIGN_REQ sent 38, buffers v4 v4 v4 v4
