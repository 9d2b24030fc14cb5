Release 2.1 of both levels
==========================

Release 2.1 mends four faults of release 2.0 in the repair, the link's idle
entry and the elastic buffer, adds a case for each to the project's benches,
and lays both levels out once more with the clock-path transition fixes of
T31c. The partition's rows are runs 27 and 28 and the top's T31d to T34. The
sign-off runs of record are M12 (partition) and S16 (top, after M12), and
the project's checks C8.

The four faults
---------------

Each case below failed on release 2.0's RTL and passes on release 2.1's, in
both simulators.

1. A proposal after a declined one switched at the declined proposal's flit.
   The link compares the flit number with N-2 and N through two register
   stages, and for two cycles after the repair had loaded the next N the
   results still described the previous one. The repair now marks the load
   (``prop_load``), and the link holds both results low until they describe
   the N now loaded, which is their true value then since N lies at least 8
   flits ahead. Case ``repair_next_proposal_after_decline`` (run ``repair``),
   on release 2.0::

       ERROR at 177560.500 ns: flit content matches no flit sent (expected flit 39679 of epoch 3)
       ERROR at 217597.500 ns: unexpected REFUSED of opcode 03

2. ``IDLE_ENTER`` during the hold of an acknowledged proposal lost the
   flits after the hold: the link stopped for idle at once in any hold and
   denied the hold's grant while an ``IDLE_ENTER`` was pending. In the hold
   of an acknowledged proposal the stop now waits for flit M, as after
   ``ALIGN_DONE``, and an AM at flit N of an unanswered proposal is still the
   partner's stop. Cases ``idle_enter_in_hold_*`` (run ``idle``)::

       ERROR at 38487.500 ns: idle entry in the hold at flit 7555: last flit delivered 7554 of epoch 7, the partner's last 7559

3. The repair's analysis took about 8,200 cycles per module: it read each of
   a module's 1,020 counts as an access of its own. The count engine now
   scans a module's 255 words in back-to-back two-cycle slots, compares the
   four counts of each word with a copy of ``THRESHOLD`` beside it, and hands
   the repair two good bits a cycle. Cases
   ``sweep_repair_analysis_time_one_module`` and ``_four_modules`` (run
   ``sweep``, bound 574 and 2,104 cycles from the ``HOME_CODE`` load to
   ``SWEEP_DONE``): 8,210 and 32,798 cycles on release 2.0, 531 and 2,082 on
   release 2.1.

4. The elastic buffer wrote each entry's data, valid bit and lap tag on one
   edge and read them on one edge, with each path bounded at 700 ps alone,
   so a read near a write could take a new tag over old data. Each entry now
   has a 3-bit Gray tag that steps on the word clock's falling edge half a
   word after its write (the entry holds lap L) and half a word before its
   next write (the entry waits), and data and tag paths are bounded at
   300 ps, so a read that finds its lap held takes settled data
   (specification, section "Elastic buffer", gives the margins). The
   partition bench's delay model (``tb/lmr_entry_delay.sv``) delays entry
   data against its tag while the word clock drifts 7 ns each way. Cases
   ``search_ebuf_late_drift_entry_delays`` and ``_early_`` (partition run
   ``search``), on release 2.0::

       ERROR at 7083.500 ns: late drift: 175 words with lane_valid high that were never sent
       ERROR at 10792.500 ns: early drift: 175 words with lane_valid high that were never sent

   The sign-off builds the partition bench without the model, whose forces
   need the buffer's internal names, so these two cases show the race only
   in ``make -f tb/bench.mk bench``.

Layout of the mended RTL
------------------------

T31d first rebuilt T31c from the committed flow (the repeaters of the top's
clock repair join the placement group of their region, tree buffers 80 um
apart, the partition's scan clock nets split above 60 um) on release 2.0's
RTL: the same layout, flow setup +5.3 ps at SS.

With the mended repair and link, T32 stopped in the clock repair: the
timing-driven global placement had left eight buffers and inverters on the
scan clock port buffer's net, despite its dont_touch, after its hook had run,
and the repair found no clock multiplexer within four stages of the port. The
top's placement repair now takes them off and gives their loads back to that
net (``flow/lmr_top/place_repair.tcl``). T32a then missed setup by 92.0 ps at
SS from ``u_regs.threshold_q`` in the west region to a far engine's good
bits (a 32-bit compare behind about 600 um of wire, launched late by the
tree). Each engine now keeps a copy of ``THRESHOLD``, which changes only while
no sweep or repair runs (specification, section "Sweep"), and T32b met
+14.8 ps.

Partition run 27 laid out the Gray-tagged elastic buffer: flow setup
+20.7 ps and hold +13.6 ps, 62.3% after routing, core 134.19 x 67.50 um (two
rows more than release 2.0, from the synthesized area). Its sign-off M12
passed: setup +9.2 ps at SS (``stored_tag`` into the deskew's aligned flags,
within its 360 ps bound), hold +4.4 ps in mode shift at SS, the new crossing
and its bounds, mutants 96.7% and 100%. On its views T33 read -41.0 ps at SS
on ``u_count0.u_ram`` read to write: three hold buffers (128 ps) on the
loop's last stage. The SRAM clock's feed had gained a repeater for slew, so
the tap two tree levels above the nearest leaf clocked the SRAM level with
the engine's registers, and hold into ``wd_in`` needed padding. Fed three
levels up (T33a) the loop needs none: flow setup +17.0 ps, hold +30.1 ps.

The top's sign-off of T33a (S16a) passed every group that ran but slack:
four PHY offset ports were short by up to 11.1 ps at SS::

    u_mod1/wclk (lmr_mod)                0.0463   (clkbuf_0_wclk1, BUFx24, 36.4 ps)
    u_mod1/phy_offset[33] (lmr_mod)      0.5611   (514.8 ps in the partition's view)
    phy1_offset[33] (out)                0.5811   required 0.5700

The partition budgets these outputs from its registers' mean clock arrival,
which lets them take about 280 ps more than the top's 400 ps from its port
can give. Two ways were tried:

* The partition's budget counted from the edge at its pin (490 ps, run 28):
  63.3% after routing, over the limit. With 14% growth in the outline (run
  29, die 137.70 x 70.20 um) it was 62.5%, but the phy_offset registers then
  sat between the offset outputs and the held configuration inputs, and the
  hold repair in mode shift, which reads the shift constraints alone, padded
  ``cfg_ofs_code`` nets against their function-mode bound of 700 ps: setup
  -7.2 ps at SS (five endpoints). Leaving the D pins out of that repair, as
  the top does, read -4.4 ps of hold in mode shift at sign-off; keeping its
  buffers off the inputs' nets read -15.5 ps of setup. At 480 ps (run 29a)
  the layout was at 63.1%. The top on run 29 (T34) also stopped in the spare
  placement, which found no room within reach of an engine register beside
  its count SRAM. None of this is kept.
* At the top, the partition's word clock pin is the only sink of its tree,
  and a smaller root buffer is faster there: BUFx12f 27.0 ps (T33b, sign-off
  slack group -0.1 ps), BUFx4f 27.7 ps (T33c, +1.6 ps in the flow's report),
  BUFx6f 25.6 ps (T33d, +4.2 ps). T33d is the layout of record.

=====  ==========================================  =============  ================  ============
run    change                                      flow setup SS  offsets, SS       flow hold
=====  ==========================================  =============  ================  ============
T31d   T31c's settings, release 2.0 RTL            +5.3 ps        n/a               +30.1 ps
T32a   mended repair and link RTL                  -92.0 ps       n/a               n/a
T32b   a copy of THRESHOLD beside each engine      +14.8 ps       n/a               +30.3 ps
T33    partition run 27                            -41.0 ps       n/a               +30.1 ps
T33a   SRAM clocks fed three levels up             +17.0 ps       -11.1 ps (S16a)   +30.1 ps
T33b   word clock root BUFx12f                     +19.8 ps       -0.1 ps (slack)   n/a
T33d   word clock root BUFx6f                      +18.1 ps       +4.2 ps (flow)    +18.7 ps    
=====  ==========================================  =============  ================  ============

The flow's figures come from its routed report (the router's extraction,
both corners). "Offsets" is the worst PHY offset port: from sign-off's slack
group where marked, else from the flow's report.

Sign-off
--------

M12 (partition run 27) and S16 (T33d, after M12) pass the whole sign-off.
S16's worst setup path is the offset port ``phy1_offset[33]`` at +4.4 ps at
SS, its worst hold +26.5 ps in mode func at TT and +27.8 ps in mode shift at
BC. Static IR drop at the top rose to 0.93% (release 2.0: 0.40%), at
``clkbuf_6_2_0__06193_`` near the north edge, one of the count gate's tree
buffers that stand 80 um apart now; the top's limit is 2.0%. The top's
mutants caught 28 of 30 and 16 of 20. Of the six survivors, four are proved
by ``make mutants-equivalence``; the proof of the repair's start (survivor
107) is undecided on the new repair (``tb/README.rst``), and the search lane
(survivor 108) remains as before.

Release 2.0 and release 2.1
---------------------------

Release 2.0's figures are those of M11, S15 and C7; release 2.1's those of
M12, S16 and C8, all in the working checkout.

==================================  =====================  =====================  ===================================================
figure                              2.0                    2.1                    cause of the change
==================================  =====================  =====================  ===================================================
partition setup, SS                 +30.9 ps               +9.2 ps                the elastic buffer's tag register into the deskew,
                                                                                  bounded at 360 ps
partition hold (shift, SS)          +9.6 ps                +4.4 ps                new placement
top setup, func SS                  +21.0 ps               +4.4 ps                a PHY offset port (above)
top setup, shift WC                 +82.4 ps               +67.1 ps               new placement
top hold, func                      +24.1 ps (FF)          +26.5 ps (TT)          small
top hold, shift BC                  +16.8 ps               +27.8 ps               the partition's shift-mode views of run 27
power, top with partitions (TT)     59.63 mW               60.28 mW               the engines' comparators and the new tree buffers
partition power                     6.69 mW                6.71 mW                small
IR drop, partition / top            0.07% / 0.40%          0.08% / 0.93%          tree buffers 80 um apart at the top
placed cells, partition / top       33,851 / 41,636        33,907 / 42,432        the buffer's tag logic; the engines' comparators
logic cells through the hierarchy   111,735                112,865                the same
utilization, partition              62.3%                  62.3%                  two more rows in the outline, from synthesis
die, partition / block              9,443 / 113,542 um2    9,498 / 114,271 um2    the same
top mutants, all / control          93.3% / 80%            93.3% / 80%            survivor 107's proof now undecided
top coverage, lines / branches      98.4% / 96.7%          98.7% / 97.1%          new cases
flat func setup SS / hold FF        +21.3 / +16.0 ps       +8.7 / +16.6 ps        the partition's tag register path inside each copy
flat shift setup SS                 +232.7 ps              +238.0 ps              small
flat shift hold SS / FF             +30.1 / +7.5 ps        +32.4 / +11.9 ps       new placement
core_clk insertion, SS              589.4 ps               638.8 ps (missed)      the top's registers arrive from 586 ps (2.0: 508),
                                                                                  with tree buffers 80 um apart; not traced further
core_clk skew, SS / FF              81.2 / 58.7 ps         75.2 / 52.1 ps         the top's registers later, nearer the partitions'
word clock insertion / skew         261.9 / 17.8 ps        272.7 / 12.8 ps        new partition tree
clock-path transition, worst        93.4 ps (missed)       110.6 ps (missed)      release 2.0's three nets pass; the partition's scan
                                                                                  clock port buffer now drives one more driver
Gray pointer bus, SS                146.9 / 92.8 ps        152.4 / 97.5 ps        small
SLVT share, partition / top         9.4% / 6.6%            9.4% / 9.7%            the top's new comparators and repair
idle power                          2.4%                   2.5%                   small (2.21 of 88.14 mW)
==================================  =====================  =====================  ===================================================

What went unchecked: no release run from a clean checkout; the partition
bench's drift cases with the entry delay model run only in ``make bench``,
not in the sign-off (the sign-off's mutant runs lose the buffer's internal
names); the elastic buffer's margins assume the word clock's falling edge at
half a word, for which the specification gives no duty-cycle bound.
