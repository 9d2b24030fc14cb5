Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it.
They worked concrete cases through it and reported each fault with its
failing case. The rows DR and L are faults and lesser points found in the
plan, and the rows R2 come from a second review of it. The rows C are faults
found in the design after both levels first passed sign-off, and the rows S
from a review of the plan's spare cells before their layout. Testbench runs
are named by their plusarg (``+test=NAME``), and timing items by the report
that covers them.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A one-cycle count reset pulse into a word clock of unknown phase is
       lost when the only edge that could sample it falls in its setup and
       hold window, and always when that word clock is stopped. The module
       keeps its old window and accumulators.
     - The count reset is a toggle with its epoch held beside it,
       synchronized once per partition and edge-detected. A module that does
       not answer times out into a status bit.
     - phase: each word clock's phase against ``core_clk`` in 10 ps steps,
       and one word clock stopped
   * - DR-2
     - high
     - A window that ends just after the scheduler issues the next count
       reset sends its snapshot late, so the old offset's counts and the
       settling time are drained into the new offset. With fixed timing this
       repeats at each step.
     - One window per count reset. Each snapshot carries its epoch, and the
       drain takes only the current epoch.
     - sweep: shortest window with ``SETTLE`` stepped over a full window
   * - DR-3
     - high
     - Starting at a synchronized fill of 4 of 8 with 2 to 3 cycles of
       synchronizer lag gives a true fill of 6 to 7. The headroom is 1 to
       2 ns, and the writer reaches 8 in normal running.
     - Start at one visible entry (true fill 3 to 5), a lap tag per entry
       to detect overflow and underflow at the read, and at least 2 ns
       of wander each way. The plan's rule of not reading on equal pointers
       was replaced (R2-1).
     - ebuf: random word clock phase, Gray bus delays up to 0.7 ns and a slow
       phase ramp past 2 ns, fill and both flags against the model
   * - DR-4
     - high
     - Each buffer starts on its own core edge, which adds up to one word of
       rounding and one of synchronizer resolution between modules. With
       offsets 0 to 23 a skew of 2.125 ns fails at D = 3, and 3 ns never fits.
     - Window of D+3 words and offsets to 8(D+2) - 1, widened again by DR-10.
     - skew: module skew 0 to D ns in 1 UI steps against several word clock
       phases per module
   * - DR-5
     - high
     - On idle entry a word clock stops while its reader runs, so old entries
       are read again with ``lane_valid`` high. On exit the word boundaries
       are new and the stored offsets are wrong. A word reset alone moves the
       write pointer under a running reader and resets the snapshot toggle in
       mid-drain.
     - Idle entry waits for ``flit_valid`` low and no drain. Idle exit and any
       one-domain reset restart both pointers together through the restart
       handshake, hold ``flit_valid`` low and realign. Each reset is carried
       across, and the minimum lengths cover the handshake.
     - * idle: a different stop and start time for each word clock and for
         the gates
       * resets: each reset alone in mid-traffic and in each cycle of a
         pointer transfer, with an access in the first cycle after it ends
   * - DR-6
     - high
     - In idle a ring read of the frozen history or of the counts reaches a
       gated engine. No acknowledge comes, and the ring node blocks all
       later accesses. A sideband message waits for the gated scheduler, and
       ``IDLE_EXIT`` queues behind it.
     - A pending ring access opens its target's gate, and the reply follows
       completion. The ungated receiver decodes ``IDLE_EXIT`` and refuses
       other messages in idle.
     - idle: ring reads and clears of each SRAM in idle, a sideband request
       followed by ``IDLE_EXIT``, and the gate closing after each
   * - DR-7
     - medium-high
     - The count update was budgeted at 855 ps from a flop read register, but
       a flop after ``rd_out`` makes the slot three cycles. In a two-cycle slot
       the path starts at ``rd_out``, 240 ps after the clock with derate,
       leaving 675 ps and about 40 um of wire.
     - The SRAM's output register is the read register, and the operand and
       slot select are registered a cycle earlier. Budget 675 ps, about 640
       after OCV (an estimate on the typical-only model), with the engine
       between the pin groups.
     - * slow-corner timing from ``rd_out`` to ``wd_in`` after placement of
         the top
       * sweep: lane 0 offset 29 and lane 1 offset 0 (word 7)
       * ring: a clear that meets a drain on one word
   * - DR-8
     - medium
     - The gate enable flop sat on the ungated root branch, about 375 ps
       earlier than the other registers. Its input path then had the
       late-enable problem, and the flop broke the 100 ps skew limit.
     - The enable flop stands beside its gate on the balanced tree. Only the
       hop to the gate is captured at the early root clock, with about
       600 ps available.
     - * clock gating checks on each root gate at the slow corner after the
         clock tree
       * ``core_clk`` skew in flat timing across the hierarchy
   * - DR-9
     - not a fault
     - With 550 ps of insertion the flit and sideband outputs appear to miss
       their output delays.
     - None. Port budgets count from the mean clock arrival at the port
       registers. The sideband outputs carry 550 ps because the same wires
       cross the adapter back.
     - slow-corner output timing of ``flit_*`` and ``sb_*`` in the first routed
       run of the top
   * - DR-10
     - high
     - With a window of D+3 words and offsets 0 to 8(D+2) - 1, at D = 3 a
       module whose marker reaches the core side two words less one UI later
       than another's, after 3 ns of PHY skew, with a marker phase of 7 bits,
       needs offset 24 + 15 + 7 = 46, beyond 39.
     - Window of D+4 words and offsets 0 to 8(D+3) - 1. The largest offset
       needed is 8D + 22.
     - skew
   * - L-1
     - low
     - In mode ``shift`` each tree is reached through its own multiplexer, so
       two trees differ by about 200 ps and a chain across them can fail
       hold.
     - A chain stays within one tree or passes a lockup latch where it
       changes trees.
     - * scan shift simulation through every chain
       * hold in mode ``shift`` at SS and FF
   * - L-2
     - low
     - A ring reset alone inside the request handshake could leave a phantom
       access.
     - The access that ``core_clk`` had taken completes with no reply, and no
       access is made that the node had not taken.
     - resets: ring reset in each cycle of the request handshake
   * - L-3
     - low
     - A core reset alone returns the remap to lanes 0 to 31 while the
       partner keeps its map.
     - Alignment agrees the maps again (``ALIGN_DONE`` carries them) before
       ``flit_valid`` rises.
     - resets: core reset alone in mid-traffic, flits after the realignment
   * - L-4
     - low
     - The flit number is chosen when the proposal is accepted, and an
       acknowledge that comes too late must leave both sides on one map.
     - Replaced by R2-2.
     - repair, and *Protocol models*
   * - L-5
     - low
     - Bounding only the Gray pointers leaves the buffer data and the snapshot
       unbounded.
     - All crossing paths, data included, have a maximum delay of 0.7 ns.
     - clock-domain crossing check and maximum-delay paths at both levels
   * - L-6
     - low
     - The SRAM inputs need about 65 ps of hold at the fast corner.
     - About five hold buffers per SRAM input, counted in the top's cells.
       The figure rests on the typical-only model and is an estimate.
     - hold at FF after routing of the top
   * - L-7
     - low
     - The platform's default don't-use list bars ``SDF*`` and ``ICG*``, which
       scan and clock gating need.
     - The flow removes both patterns from its don't-use list.
     - * synthesized netlist with scan flops and clock gates
       * scan shift simulation
   * - R2-1
     - high
     - A reader that reads only on unequal synchronized pointers keeps the
       visible fill at 1. A small drift then skips a read and shifts one
       module by a word, and no error is reported.
     - Pointers are compared only to start. The reader then reads every
       cycle, and the lap tag detects underflow.
     - ebuf
   * - R2-2
     - high
     - An acknowledgement that arrives after flit N has left leaves the two
       sides on different maps.
     - The partner holds flit N with alignment frames until ``REPAIR_CONF``,
       and an acknowledged proposal is never cancelled.
     - repair, and *Protocol models*
   * - R2-3
     - high
     - A lane stuck at 0 seeds its PRBS checker with zeros and counts no
       mismatch. One bit error in the seed gives a wrong reference.
     - An all-zero seed is rejected, four words must match before lock, and
       the mask is all ones until the lane is locked. This does not help in
       live mode, where a stuck lane still matches its shadow, so dead lanes
       are found only by training sweeps.
     - training
   * - R2-4
     - high
     - A word-domain reset during a sweep credits counts to the wrong offset
       and can start a second window under the same epoch.
     - After reset the edge detector takes the synchronized toggle as its
       reference. ``sts_wrst`` reports the reset, and the scheduler discards
       and repeats that module's windows.
     - resets, sweep
   * - R2-5
     - medium-high
     - Repair decisions use counts summed over all earlier sweeps, and after
       power-up the SRAM contents are unknown.
     - The replace bit of ``SWEEP_REQ`` makes the first window at each offset
       replace the stored count.
     - sweep
   * - R2-6
     - medium
     - Back-to-back ring requests have no defined outcome.
     - A node with an open access answers a further request busy and does not
       execute it.
     - ring
   * - C-1
     - medium
     - The partition captures its 545 PHY inputs on the rising edge of
       ``wclk``, about 265 ps after the edge at its pin, against inputs that
       may change at that edge. Hold repair put about 7,960 delay buffers
       (780 um2) on the inputs, and the routed partition reached 68.4%
       utilization against the planned 58%.
     - The capture registers take the falling edge; the budget is in
       *Poitiers-D2D specification*, section "Partition word side". Negative-edge scan
       flops lead their chains.
     - partition sign-off (hold, utilization), scan shift simulation
   * - C-2
     - high
     - An offset acknowledge times out while the module's word clock is
       stopped, and the next sweep changes the toggle again before the
       module has seen the first change. When the clock runs, the module
       sees no change, the acknowledge already equals the toggle, and the
       next window's counts are credited to an offset that the module never
       loaded (the class of R2-4).
     - The scheduler leaves a module's toggle, code and mask unchanged while
       its acknowledge is outstanding, and a module still outstanding at a
       later sweep's first load counts a timeout at once and stays out of
       that sweep.
     - phase
   * - C-3
     - high
     - A module's word clock stops for 300 cycles in the search and runs
       again without a word reset. Its reader went on while the writer stood
       still, so after the restart the two pointers stay 7 entries apart and
       every read is stale. Each alignment failure returns to ``ALIGN_REQ``
       without the reset that restarts the buffers, so every later attempt
       fails the same way, and the link stays down until a word reset. After
       a loss in data mode, ``ALIGN_REQ`` also leaves before the partitions'
       reset, so attempts run while a word clock is still stopped.
     - ECO 1 of release 1.4, ``eco/word_clock_stop/rtl.patch``, in ``rtl/``
       from release 2.0 on: an alignment failure sends
       the link to its reset state and raises the loss, which resets the
       core side of every partition for 16 cycles and restarts every elastic
       buffer. The link leaves reset only after that reset has ended and all
       four partitions show ``sts_running``. *Poitiers-D2D interface*,
       section "Word clock stopped outside idle", gives the recovery bounds.
     - wclk_stop (``eco/word_clock_stop/bench.patch``, a run of the top's
       bench from release 2.0 on):
       ``word_clock_stop_in_search``, ``word_clock_stop_in_check``,
       ``word_clock_stop_waiting_for_sdm``,
       ``word_clock_stop_waiting_for_sdm_module_0``,
       ``word_clock_stop_in_data_mode`` and
       ``word_clock_stop_in_check_word_reset``, a stop of 250 to 410 cycles
       without a word reset and once with one. All fail on the RTL of
       release 1.3 and pass on that of release 1.4 and later. align_fail
       runs the three cases that ECO 1 left open: a live sweep across failed
       searches, with the fourth discard that takes a module out of the sweep
       (``align_fail_sweep_fourth_discard``), a forced alignment during a
       stop (``align_fail_force_while_stopped_waiting``,
       ``align_fail_force_while_stopped_search``), and a failure in the cycle
       of a forced alignment, a training sweep's request or the stop for
       ``IDLE_ENTER`` (``align_fail_same_cycle_*``)
   * - C-4
     - medium
     - A search fails in the cycle in which a forced alignment
       (``CONTROL`` [0]) acts. The link restarts without the reset, as
       specified, but counts one failure in ``ERRORS`` [23:20] after the
       recovery (a 300-cycle stop of module 2's word clock), where the
       interface specification's "each failure is counted" gave two. The
       link gives a forced alignment or a word reset priority over a failure
       in the same cycle, as the top's first RTL already did, and the
       specification says that a word reset abandons the attempt in
       progress. The specification, not the RTL, left this case out.
     - The specification says that a forced alignment abandons the attempt
       in progress as a word reset does, and that a failure in the cycle in
       which either acts is not counted. The same failure in the cycle of the
       stop for ``IDLE_ENTER`` is counted.
     - align_fail: ``align_fail_same_cycle_force_same``, which failed against
       the earlier wording in both simulators, with
       ``align_fail_same_cycle_force_before`` and ``_after``
   * - C-5
     - low
     - *Poitiers-D2D interface*, section "Alignment", named a failure in the
       same cycle as the start of a training sweep. That cycle cannot occur:
       ``SWEEP_REQ`` is taken only in data mode, in the link's reset and
       before ``ALIGN_START``, and a request timed for the failure cycle is
       refused. The earliest sweep after a failure starts 9 cycles after it,
       in the failure's reset.
     - The specification's sentence names only the forced alignment and the
       stop for ``IDLE_ENTER``, and says why a sweep cannot start then.
     - align_fail: ``align_fail_same_cycle_training_sweep``
   * - C-6
     - low
     - The bounds of "Word clock stopped outside idle" allow the attempt in
       progress and one more. A forced alignment written during the stop
       adds its own attempt, which fails on the stale buffer: three attempts,
       though still two ``ALIGN_REQ`` after the restart (864 cycles, within
       the bench's 1,510).
     - The specification says that a forced alignment during a stop adds one
       attempt, and 531 cycles plus the partner's answers, to the bounds.
     - align_fail: ``align_fail_same_cycle_force_before``,
       ``align_fail_force_while_stopped_waiting``
   * - S-1
     - high
     - The first plan of spare cells put 32 partition clusters on a grid of
       8 x 3 and about 40 top clusters on fixed strips, with a straight-line
       reach of 12 and 30 um. Measured on release 1.4's layouts, 370
       partition registers lay beyond 12 um and the worst 19.3 um along x
       plus y, and 552 top registers beyond 30 um along x plus y (the link
       and the flit output registers lie between the SRAMs, not in the west
       region). The placement script would have stopped the flow.
     - Reach along x plus y from a cluster to every register, 15 um in the
       partition and 30 um at the top, with clusters added after global
       placement where the grid leaves registers out of reach (about 40 in
       each level).
     - the placement script's reach check in every flow run (``spares:``
       line of the placement log)
   * - S-2
     - high
     - The plan put a spare's cost at 10 to 25 ps over 30 um. The spare
       gates of xp33 and xp5 drive add 27 to 49 ps per 15 um of wire at SS,
       and a NOR2xp33 driving 60 um breaks the 320 ps transition limit.
     - x1 gates (about 19 ps per 15 um), the cost of a spare stated with its
       input and output wires, and the cluster's BUFx4 for a long wire.
     - ``scripts/spare_wire_delay.sh`` (estimate at SS)
   * - S-3
     - high
     - ECO 1's change of logic, rebuilt from inverting gates to keep the
       unchanged logic's polarity, takes 3 NOR2, 2 NAND2, 2 INV, 2 AO22 and
       an OAI21: more than the first cluster held (2 NOR2, 1 AO22).
     - A cluster of 20 cells: 3 NOR2, 2 NAND2, 3 INV, 2 AO22, an AOI21, an
       OAI21, two buffers, an XOR, two flip-flops, a tie-low and a tie-high.
     - the plan's kinds, section "Spare cells"
   * - S-4
     - high
     - Holding every spare under ``dont_touch`` would hold the spare
       flip-flops too, and a flip-flop under ``dont_touch`` stops the tree
       builder.
     - ``dont_touch`` on the gates and ties only. The flip-flops are held in
       place, and their clock stays on the tie net.
     - the clock tree stage of both flows; the scan check's count of spare
       flops with a tied clock
   * - S-5
     - high
     - The project's scan trace counts every scan flop off the chains as a
       fault, and its shift-mode timing counts every scan input without a
       hold check. Unused spare flip-flops would fail both, and with them the
       flat timing, shift-hold and clock-slew checks in mode shift.
     - Both leave out spare flops whose clock a tie cell holds, and count
       them apart. A spare that a change clocks must join a chain.
     - ``make checks-selftest``: a spare put on the scan clock and left off
       every chain, and one with its scan input still tied, fail
   * - S-6
     - medium
     - The plan gave a used spare flip-flop's clock load as 0.6 fF. With its
       wire it is 2 to 5 fF, which delays the leaf's other sinks by 4 to 9 ps
       at SS, against hold margins of 8 to 10 ps in mode shift.
     - The nearest leaf of the same clock and root gate, within about 10 um,
       and the change's timing run at every corner. Scan join rules for a
       used spare stated in the plan and the integration notes.
     - a change's own sign-off configuration (integration notes, "Metal-only
       changes")
   * - S-7
     - low
     - A changed reset value of a ring register: the registers reset
       synchronously, so the change is in the D logic, an inverter and a
       NAND with the ring domain's synchronized reset. A gate on the raw
       reset pin would fail the crossings check.
     - The plan states that no spare needs an asynchronous reset and that a
       changed reset uses the domain's synchronized reset.
     - the sign-off's crossings check on a change's layout
