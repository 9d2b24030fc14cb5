Release 2.1 of both levels
==========================

Release 2.1 mends four faults of release 2.0 in the repair, the link's idle
entry and the elastic buffer, adds a case for each to the project's benches,
and lays both levels out once more with the clock-path transition fixes of
T31c. The partition's rows are runs 27 to 30 and the top's T31d to T35h. The
first layout (partition run 27, T33d) passed the sign-off (M12, S16) but
failed two of the project's checks (C8); the layout of record is partition
run 30 and T35h, with sign-off runs M13 and S17 and the project's checks C9.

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

Clock insertion and transition
------------------------------

The project's checks on the first layout of release 2.1 (C8, on M12 and S16)
failed two items. The partition's scan clock port buffer, a BUFx2, drove the
three scan clock drivers (BUFx16f) and the word clock multiplexer's scan
input 38 um away at 109.6 to 110.6 ps in mode shift at SS, over the 80 ps
clock-path limit. The core clock's insertion through the hierarchy was
638.8 ps at SS against 600 ps: the top's registers arrived at 586 to 639 ps,
after the partitions' 564 to 579 ps.

Partition run 30 gives the scan clock port a BUFx8 (the port buffer script
takes a master per port). Its flow reads 32.4 to 33.2 ps there, and mode func
is unchanged: flow setup +20.5 ps, hold +13.7 ps, 62.3% after routing. Its
sign-off M13 passed (below).

At the top, the three buffers between the core clock multiplexer and the
top's tree were taken out first (T35a). The spare placement then stopped:
global placement had left an engine register over ``u_mod1``, 83 um from the
nearest free row, and the retry beside it searched the same box 200 times.
A retry for the same register now widens the box and aims at the register,
and the 6 um margin that keeps clusters off the SRAMs no longer applies to
the partitions, so the channels can take a cluster (51 clusters, the
farthest register 29.7 um from one).

T35b routed with the top's registers at 553 to 615 ps (the flow's
extraction, mean of early and late arrival at SS), and its worst setup path
read -0.6 ps: a count engine into its SRAM's write data behind five hold
buffers with 115 ps of hold to spare at FF, and a 55 ps hold buffer at the
SRAM pin from the hold repair in mode shift. The hold repair after the tree
pads a driver's output, so a driver's long branches carry the padding that
its short branch needed, and the repair in mode shift sees no
function-mode setup. Two steps mend it: after routing, hold buffers on paths
under the 30 ps setup margin are taken back where every hold path through
them, in both modes, keeps the hold margin plus 15 ps
(``flow/lmr_top/hold_surplus.tcl``: 28 buffers in T35h), and the repair in
mode shift leaves the SRAMs' inputs alone, whose launch and capture clocks
share the tree behind the multiplexer in both modes. The flow's worst setup
path is then the PHY offset ports again (+3.9 ps), the core clock's +10.8 ps.

The insertion was traced along its latest branch: the count gate's
registers span all four engines, about 340 um from the gate at the die's
centre, through eight tree stages of which the BUFx8 ones took 50 to 58 ps.
The variants were each built from T35b's placement settings:

=====  =========================================  ====================  ============================
run    tree                                       the top's registers   clock-path transition, SS
=====  =========================================  ====================  ============================
T35b   x8 to x16, 80 um, no delay buffer          553 to 615 ps         85.9 ps at count3's SRAM feed
T35c   x8 to x16, 100 um                          495 to 557 ps         seven pins over 80 ps
T35d   x8 to x16, 80 um, skew bound 40 ps         554 to 612 ps         within 72 ps
T35e   x12 and x16, 80 um                         484 to 540 ps         within 72 ps
T35f   x12 and x16, 100 um                        440 to 499 ps         within 72 ps
T35g   x12 and x16, 100 um, three delay buffers   493 to 559 ps         75.8 ps
T35h   x12 and x16, 80 um, one delay buffer       500 to 555 ps         within 72 ps
=====  =========================================  ====================  ============================

The partitions' registers arrive at about 553 to 567 ps in each. T35f would
have put the skew across the levels near 130 ps (limit 100). T35h is the
layout of record. The SRAM clock feeds, which had one repeater half way,
take repeaters at most 60 um apart from T35c on: count3's feed of 281 um had
read 85.9 ps.

Sign-off
--------

M12 (partition run 27) and S16 (T33d, after M12) passed the whole sign-off
on the first layout. On the layout of record, M13 (partition run 30) and S17
(T35h, after M13) pass it in the main working checkout. S17's worst setup
path is the offset port ``phy3_offset[33]`` at +4.2 ps at SS, its worst
hold +25.0 ps in mode func at FF and in mode shift at BC, mode shift's setup
+76.7 ps at WC. Static IR drop at the top is 0.88% (limit 2.0%). The top's
mutants caught 28 of 30 and 16 of 20; of the six survivors, five are proved
by ``make mutants-equivalence``, the repair's start (survivor 107) among
them on the whole miter, and the search lane (survivor 108) remains with its
reason (``tb/README.rst``). M13 reads setup +21.4 ps and hold +3.5 ps (mode
shift, SS), 62.7% after routing (M12: 62.3%, about 600 more hold buffers in
mode shift behind the faster scan clock port buffer).

The release run R8 (a fresh clone of ``0505d7d``, ``make signoff
SIGNOFF_ARGS=--release``) built both layouts byte-equal to the working
checkout's and passed the partition's sign-off at the release bars. It ran
the two sign-offs side by side, and the top's read the partition's run
before it had ended (power counted at the partition's Liberty figure,
record and levels failed); run again alone in the same clone, the top's
passed at the release bars. ``make signoff`` runs them one after the other
again.

The project's checks C9 (three streams, after S17) pass every check:
insertion 577.2 ps, skew 76.2 ps, clock-path transition at most 67.3 ps
(table below).

Release 2.0 and release 2.1
---------------------------

Release 2.0's figures are those of M11, S15 and C7; release 2.1's those of
M13, S17 and C9, all in the working checkout.

==================================  =====================  =====================  ===================================================
figure                              2.0                    2.1                    cause of the change
==================================  =====================  =====================  ===================================================
partition setup, SS                 +30.9 ps               +21.4 ps               the elastic buffer's tag register into the deskew,
                                                                                  bounded at 360 ps
partition hold (shift, SS)          +9.6 ps                +3.5 ps                new placement, faster scan clock port buffer
top setup, func SS                  +21.0 ps               +4.2 ps                a PHY offset port (above)
top setup, shift WC                 +82.4 ps               +76.7 ps               new placement
top hold, func                      +24.1 ps (FF)          +25.0 ps (FF)          small
top hold, shift BC                  +16.8 ps               +25.0 ps               the partition's shift-mode views
power, top with partitions (TT)     59.63 mW               60.37 mW               the engines' comparators and the new tree buffers
partition power                     6.69 mW                6.73 mW                small
IR drop, partition / top            0.07% / 0.40%          0.08% / 0.88%          the top's tree buffers 80 um apart
placed cells, partition / top       33,851 / 41,636        34,514 / 43,110        the buffer's tag logic, hold buffers in mode shift;
                                                                                  the engines' comparators, x12 and x16 tree buffers
logic cells through the hierarchy   111,735                112,924                the same
utilization, partition              62.3%                  62.7%                  two more rows in the outline; hold buffers
die, partition / block              9,443 / 113,542 um2    9,498 / 114,271 um2    the same
top mutants, all / control          93.3% / 80%            93.3% / 80%            survivor 107 now proved
top coverage, lines / branches      98.4% / 96.7%          98.7% / 97.1%          new cases
flat func setup SS / hold FF        +21.3 / +16.0 ps       +6.1 / +16.6 ps        a count engine's own path (u_engine3, lane to ce)
flat shift setup SS                 +232.7 ps              +134.9 ps              a held input's 700 ps bound behind hold buffers
flat shift hold SS / FF             +30.1 / +7.5 ps        +32.2 / +12.5 ps       new placement
core_clk insertion, SS              589.4 ps               577.2 ps               x12 and x16 tree buffers, one delay buffer
core_clk skew, SS / FF              81.2 / 58.7 ps         76.2 / 44.8 ps         the same
word clock insertion / skew         261.9 / 17.8 ps        272.4 / 14.0 ps        new partition tree
clock-path transition, worst        93.4 ps (missed)       67.3 ps                the fixes of T31c, run 30 and T35c
Gray pointer bus, SS                146.9 / 92.8 ps        148.9 / 96.5 ps        small
SLVT share, partition / top         9.4% / 6.6%            10.1% / 7.0%           the partition's hold buffers; the top's repair
idle power                          2.4%                   2.6%                   small
==================================  =====================  =====================  ===================================================

What went unchecked: the project's checks of the release run R8, which was
stopped after its sign-offs (C9 ran them in the working checkout on layouts
byte-equal to R8's); the partition
bench's drift cases with the entry delay model run only in ``make bench``,
not in the sign-off (the sign-off's mutant runs lose the buffer's internal
names); the elastic buffer's margins assume the word clock's falling edge at
half a word, for which the specification gives no duty-cycle bound.
