Word clock stopped outside idle
===============================

A PHY can stop one module's word clock outside link idle, for a retrain or a
clock switch, and run it again without a pulse on ``wrstK_n``. *Poitiers-D2D
interface*, section "Word clock stopped outside idle", requires the link to
return to data mode by itself within a stated bound. The release RTL does not:
after such a stop during an alignment the link stays down until a word reset.
This folder holds the bench cases that show it (row C-3 of *Design review*),
as a patch to the bench of release 1.3, the trace that found the cause, and
the fix to the link's state machine as a patch to that release's RTL. Both
patches are applied to ``rtl/`` and ``tb/`` from release 2.0 on.

Cause
-----

The trace (``trace.txt``, made with a probe bound into the bench of release 1.3) confirms the cause read from
the link's state machine. While module 1's word clock is stopped in the search,
its reader runs on over the 8 entries, which read in turn as stale,
overwritten and, once in every 32 reads, valid again for 8 reads (old words
whose 2-bit lap tag matches the reader's lap once more). When the clock runs
again, the writer resumes at the count where it stopped, so the reader stays 7
entries ahead of it (fill 25 of 32) and every read is stale. Both pointers then
advance at the same rate, and nothing brings them back into step.

Every alignment failure, here the search's time-out every 268 cycles, sends
the link back to ``ALIGN_REQ`` (``REQ after a failure`` in the trace). Only a
loss in data mode or in a hold raises ``loss``, which resets the partitions'
core side for 16 cycles and restarts every elastic buffer. No attempt
therefore restarts the stopped module's buffer, and each fails the same way.
A stop in the check fails 10 cycles later on ``lane_valid`` and leaves module
2's buffer overwritten at fill 10. A stop in the wait for SDM fails on SDM in
only three modules. The bench's word reset after the bound restarts the buffer
(fill 4), and the next attempt reaches data mode.

The trace also shows a second fault on the same path. After a loss in data
mode the link leaves reset in the very next cycle, before the partitions'
reset has started, so ``ALIGN_REQ`` goes out while module 0's word clock is
still stopped (cycle 9975). The reset then stops module 0's reader, which
cannot restart without its clock, and the search times out (cycle 10307).
Once the clock runs, the buffer restarts through its own handshake and the
link recovers in 275 cycles. This costs failed attempts and breaks the rule
that ``ALIGN_REQ`` waits until every partition shows ``sts_running``.

Fix
---

``rtl.patch`` changes three lines of ``rtl/top/lmr_link.sv``:

* A failed alignment goes to ``L_RESET`` instead of ``L_REQ``.
* ``loss`` is also raised for a failure, unless ``CONTROL`` [0] or an idle
  exit's restart sends the link to reset in the same cycle.
* ``L_RESET`` moves on only while ``loss`` is low.

``loss`` is high in the first cycle of ``L_RESET``, and the idle control lowers
``partitions_ready`` one cycle later, so the wait of one cycle is enough for
the link to see the partitions' reset start. The link then stays in reset
until that reset has ended and all four partitions show ``sts_running``,
which a partition with a stopped word clock cannot show. The stopped
module's buffer restarts through its handshake once the clock runs again.

Cases
-----

``bench.patch`` adds the run ``wclk_stop`` to the top's bench and lists it in
``tb/runs.txt`` and ``tb/README.rst``. Each case starts in data mode and forces
an alignment through ``CONTROL`` [0], except the data mode case, which stops
the clock once 16 flits have arrived. The clock then runs again at a new
phase.

========================================  ======  =============================  ======  =============
case                                      module  stop                           cycles  restart
========================================  ======  =============================  ======  =============
word_clock_stop_in_search                 1       8 cycles after ALIGN_START     300     no reset
word_clock_stop_in_check                  2       100 cycles after ALIGN_START   250     no reset
word_clock_stop_waiting_for_sdm           3       when ALIGN_DONE is taken       333     no reset
word_clock_stop_waiting_for_sdm_module_0  0       when ALIGN_DONE is taken       270     no reset
word_clock_stop_in_data_mode              0       after 16 flits                 410     no reset
word_clock_stop_in_check_word_reset       2       100 cycles after ALIGN_START   250     word reset
========================================  ======  =============================  ======  =============

Every case checks, at the top's ports only, that:

* no ``ALIGN_REQ`` leaves while the clock is stopped
* flit 0 of a new alignment arrives within 1,510 cycles of the restart, after
  at most two ``ALIGN_REQ`` (787 cycles from the end of the word reset, after
  one ``ALIGN_REQ``, in the last case)
* 64 flits then follow in order in the same alignment, and ``ERRORS`` [7:0]
  and [23:20] stay clear

The bounds are those of the specification's table with this partner's answers
added, 192 cycles per attempt (see ``tb/README.rst``). The stop lengths avoid
multiples of 32 cycles, after which a buffer could come back in step by
chance.

Where it stands
---------------

Release 1.4 carried the fix as ``rtl.patch`` on a copy of release 1.3's RTL,
made as an ECO on the routed top (run record *ECO 1 of the top level*). From
release 2.0 on, both patches are applied to ``rtl/`` and ``tb/``, so the
``wclk_stop`` cases are a run of the top's bench at every level and in CI, and
the layouts are built from that RTL. The two patches and ``trace.txt`` stay
here as the record. The targets that copied and patched the release sources
(``eco-cases``, ``eco-cases-seen-to-fail``, ``eco-trace``), the probe that
made the trace, and the configuration ``lmr_top_eco1`` are those of the
commit tagged ``v1.4``, from which release 1.4 is rebuilt. The scripts that
serve any change of logic on a routed top are ``eco/eco.mk`` and
``eco/apply_edits.tcl``.

Result on the release RTL
-------------------------

``make eco-cases-seen-to-fail`` on the RTL of the release checkout (commit
2350f6f) saw every case fail in both simulators, with the same errors in each:

========================================  =====================================  ==========================
case                                      ALIGN_REQ while stopped                back in data mode
========================================  =====================================  ==========================
word_clock_stop_in_search                 1                                      no, 5 ALIGN_REQ in 1,548
word_clock_stop_in_check                  1                                      no, 6 ALIGN_REQ in 1,546
word_clock_stop_waiting_for_sdm           1                                      no, 6 ALIGN_REQ in 1,550
word_clock_stop_waiting_for_sdm_module_0  1                                      no, 6 ALIGN_REQ in 1,548
word_clock_stop_in_data_mode              2                                      in 275 cycles
word_clock_stop_in_check_word_reset       1                                      in 244 cycles
========================================  =====================================  ==========================

Key lines of the Verilator log::

    ERROR at 863.500 ns: module 1: 1 ALIGN_REQ sent while its word clock was stopped, before its buffer could restart
    ERROR at 2411.300 ns: module 1: link not back in data mode 1548 cycles after its word clock ran again (bound 1510): 5 ALIGN_REQ since, ERRORS 00600022 (overflow 2, underflow 2, 6 alignment failures)
    CASE word_clock_stop_in_search ... FAILED with 2 errors
    ERROR at 10373.500 ns: module 0: 2 ALIGN_REQ sent while its word clock was stopped, before its buffer could restart
      back in data mode 275 cycles after the word clock ran again, 0 ALIGN_REQ since (bound 1510)
    CASE word_clock_stop_in_data_mode ... FAILED with 1 errors
    BENCH FAIL (10 errors)

The four alignment cases show C-3 itself. The last two fail only on the
``ALIGN_REQ`` sent during the stop: the loss in data mode and the word reset
restart the buffer, so their recovery meets the bound.

Result on the patched RTL
-------------------------

``make eco-cases`` on the same RTL and bench (``rtl/`` and ``tb/`` of commit
b976db5, unchanged since the release) with both patches passed every case of
the 11 runs in both simulators. The six ``wclk_stop`` cases recovered
with the same figures in each, after one ``ALIGN_REQ``, and none was sent
during a stop:

========================================  ========================  =====
case                                      back in data mode         bound
========================================  ========================  =====
word_clock_stop_in_search                 230                       1,510
word_clock_stop_in_check                  252                       1,510
word_clock_stop_waiting_for_sdm           304                       1,510
word_clock_stop_waiting_for_sdm_module_0  305                       1,510
word_clock_stop_in_data_mode              305                       1,510
word_clock_stop_in_check_word_reset       244                       787
========================================  ========================  =====

Recovery is counted in core cycles from the first word clock edge, or from
the end of the word reset in the last case. The data mode case takes 30
cycles longer than on the release RTL (275), and the case with a word reset
is unchanged (244). These figures supersede those of the earlier trial on a
copy of the state machine, which ran in the four-state simulator only. From
the record::

    verilator: word_clock_stop_in_search: back in data mode 230 cycles after the word clock ran again, 1 ALIGN_REQ since (bound 1510)
    four-state: word_clock_stop_in_data_mode: back in data mode 305 cycles after the word clock ran again, 1 ALIGN_REQ since (bound 1510)
    0 failures, bench log .../cases_on_eco.log, run logs .../bench/logs
    ECO CASES PASS

Not checked
-----------

* The cases run at one seed, with fixed phases and stop lengths. A stop in
  the wait for ``ALIGN_START`` or in a hold is not run.
* No sweep runs during a stop, so the loss reset's wait for a drain is not
  exercised. With the fix, every failed attempt during a live sweep discards
  the windows that its reset cuts in all four modules, and a fourth discard
  at one offset takes a module out of the sweep. No case runs a sweep across
  failed attempts.
* A failure in the same cycle as a forced alignment, the start of a training
  sweep or the link's stop for ``IDLE_ENTER`` raises no loss. A buffer left
  out of step then fails one more attempt, whose failure raises it. No case
  hits these cycles.
* No case forces an alignment (``CONTROL`` [0]) during a stop. That resets no
  partition, so its ``ALIGN_REQ`` leaves while the clock is stopped.
* The old words read as valid during a stop are seen only in the trace. The
  cases see them only if one reached ``flit_data`` as a flit.
* On netlists the cases ran only in the sign-off's gate-level check of the
  ECO's configuration (run E1: the resynthesized netlist and the final
  netlist, from four start states each, every run passing). The project's own
  bench targets run them on RTL only.
