Release 2.0 of both levels
==========================

Release 2.0 lays both levels out again from the RTL of release 1.4, which now
holds ECO 1, with spare cells for metal-only changes. The partition's rows
are run 26 and the top's T28 to T30. The sign-off runs of record are M11
(partition) and S15 (top, after M11), and the project's checks C7.

The top rebuilt from the new RTL
--------------------------------

ECO 1 changed only the link, so the partition's netlist and run 25's layout
stood. T28 laid the top out again from the new RTL with release 1.4's
settings. Sign-off's timing of T28 (``--only timing``) gave setup +23.1 ps at
SS and hold +0.1 ps in mode shift at BC::

    Startpoint: u_mod0 (rising edge-triggered flip-flop clocked by scan_clk)
    Endpoint: u_status_slice0.dsk_phase_q[1]$_SDFF_PP0_
    u_mod0/scan_clk 0.3155, u_mod0/dsk_phase[1] 0.4796 (clock-to-output 164.1 ps)
    capture u_status_slice0.dsk_phase_q[1]/CLK 0.5082

In mode shift the top's registers take the scan clock through the core clock
multiplexer and the top's own tree, and the partitions take it through their
H-tree, which two delay buffers start. The hold repair in mode shift leaves
the top's D pins alone, since buffers there cost the same paths' setup in
mode func (104 ps at one D pin in T22), so the hold of the paths from the
partitions into the top's D pins rests on those delay buffers. Release 1.3's
balanced root (T27) had brought the top's registers about 25 ps later, which
took this hold from +21.4 to +7.7 ps, and the new placement took the rest.
The cause is the number of delay buffers, a setting of the tree, not of the
repair.

T28a (a scratch copy, not kept) ran three delay buffers and a setup margin
of 45 ps in the repair on extracted wires. Hold in mode shift rose to +15.7
ps at BC, +33.2 ps at TC and +53.5 ps at WC; setup stayed at +23.1 ps, set by
the PHY offset outputs' budget through the partition's view, and the repair
on extracted wires could not hold 45 ps on 25 endpoints. The margin went back
to 30 ps.

Release 1.4's worst setup path, ``u_sched.ofs_mask_q[11]`` to
``u_cfg_slice3.cfg_ofs_mask[11]`` (+20.2 ps in E1), crosses the die from the
west region to partition 3 through repeaters that the timing repair put in:
two BUFx2, seven inverters of x1 to x3, the slowest an INVx1 of 119 ps
driving 15.5 fF. The repair stops once a path has its 30 ps margin on the
router's extraction, which reads these long wires 6 to 8% lighter than the
sign-off's (T24), so the path ended near +20 ps with weak repeaters left in
place. That is the repair margin at work, and the setting already allows for
the extraction's difference. In T30 the same path has +108.8 ps (sign-off's
extraction at SS, a report on the same session), still through x1 and x2
inverters, and the top's worst setup path is elsewhere (below).

Spare cells
-----------

T29 added the spare clusters of the specification's section "Spare cells"
(49 in the partition's run 26 and 49 at the top) with three delay buffers.
Sign-off's timing gave setup +10.1 ps at SS, on ``u_engine1.operand_q[5]``
into ``u_count1.u_ram/wd_in[48]`` through a carry chain and three hold
buffers in series (126 ps). Two clusters stood against the count SRAM's pin
edge, in the rows that carry the engine's last gates and the SRAM's input
hold buffers. Hold in mode shift at BC fell to +5.4 ps: the partition's
shift-mode view at BC gives 5 ps less clock-to-output with its spares (158.5
against 164.1 ps).

T30 keeps the clusters 6 um off every macro and puts a fourth delay buffer
ahead of the partitions' scan clock tree. Sign-off's timing: setup +21.0 ps
at SS (``u_link.offset_q[3][3]`` to ``u_mod3/dsk_offset[3]``, the long path
to partition 3), hold +24.1 ps in mode func at FF and +16.8 ps in mode shift
at BC (``u_mod0/sts_eb_overflow`` into the status slice).

=====  ==========================================  =============  ==================  ===============
run    change                                      setup SS (ps)  hold shift BC (ps)  hold func FF
=====  ==========================================  =============  ==================  ===============
T27    release 1.3 (E1 with ECO 1)                 +21.0 (+20.2)  +7.7                +24.2
T28    RTL of 1.4, settings of 1.4                 +23.1          +0.1                +28.1
T28a   three delay buffers, setup margin 45 ps     +23.1          +15.7               +27.0
T29    spares, three delay buffers                 +10.1          +5.4                +23.8
T30    spares 6 um off the macros, four buffers    +21.0          +16.8               +24.1
=====  ==========================================  =============  ==================  ===============

The figures are sign-off's timing groups alone (``--only timing``) on each
run's final layout, with partition run 25's views for T28 and T28a and run
26's for T29 and T30.

The partition's run 26 placed 49 clusters: 34 in tiles of 18 um (14 um over
the core-side logic) and 15 beside registers that the tiles left more than
15 um away along x plus y. Its routed utilization rose from 61.2% to 62.3%,
its die is unchanged, and its flow reports setup +28.9 ps and hold +12.2 ps
at FF after routing (run 25: +22.2 and +13.7 ps).

Clock-path transition
---------------------

The project's clock-slew check on S15 and M11 (C7) finds three nets over
the constraints' 80 ps clock-path limit at SS, where release 1.4 had none
(worst 73.4 ps):

* ``scan_clock_root_1/A``, 93.4 ps in mode shift. The scan clock line's
  repeaters are placed on the straight line from the port to the core clock
  multiplexer, and the first two fall in the west region, whose group keeps
  other cells out, so they legalize at its east edge (x = 93.8 um). The port's
  buffer then drives 137 um of wire.
* ``clkbuf_6_0__f__06057_/A`` and ``clkbuf_6_1__f__06057_/A``, 83.3 and
  82.5 ps: the tree builder gave one buffer of the count gate's tree six
  loads over 140 um (x = 149 to 289 um).
* The partition's ``u_core_clock_mux.u_mux/B1``, 80.7 ps in mode shift: one
  of the scan clock drivers at the port reaches multiplexer inputs over about
  75 um.

T31 (a scratch copy of commit 6b611f3, not kept) tried a fix of each: a
repeater of the scan clock line joins the group of the region that holds its
spot, a tree buffer whose net spans more than 100 um gets the drive of a
BUFx24, and the partition's scan clock drivers split their loads at 60 um in
place of 80 um. The clock-slew check on its layouts (sign-off's parasitics
alone) passed at every corner in both modes, worst 76.1 ps in the partition
and 75.0 ps at the top. The stronger tree buffers (nine of them) moved the
top's tree, and the flow's own routed report gave setup -6.4 ps at SS, so
that rule needs narrowing before it is kept. T31b narrowed it to nets of
six loads or more over 120 um (seven buffers raised) and read -27.7 ps. T31c
dropped it and gave the tree builder 80 um between buffers in place of 100
(``CTS_BUF_DISTANCE``), with the other two fixes kept: the clock-slew check
passed at every corner in both modes (worst 76.1 ps in the partition, 64.1 ps
through the hierarchy), and the flow's routed report gave setup +5.3 ps at
SS, on the count SRAM's read-to-write path (T30: +23.6 ps in the same
report). None of it is in release 2.0; closing that setup loss is the next
step.

Release 1.4 and release 2.0
---------------------------

Release 1.4's figures are those of M9, E1 and C6; release 2.0's those of
M11, S15 and C7, all in the working checkout.

==================================  =====================  =====================  ===================================================
figure                              1.4                    2.0                    cause of the change
==================================  =====================  =====================  ===================================================
partition setup, SS                 +23.5 ps               +30.9 ps               placement around the spare clusters (run 26)
partition hold (shift, FF)          +9.8 ps                +9.6 ps                small
top setup, func SS                  +20.2 ps               +21.0 ps               new placement; the path is now to partition 3's
                                                                                  ``dsk_offset`` (above)
top setup, shift WC                 +75.7 ps               +82.4 ps               small
top hold, func FF                   +24.2 ps               +24.1 ps               small
top hold, shift BC                  +7.7 ps                +16.8 ps               a fourth delay buffer ahead of the partitions'
                                                                                  scan clock tree (above)
flat func setup SS / hold FF        +20.2 / +15.9 ps       +21.3 / +16.0 ps       small
flat shift setup SS                 +264.1 ps              +232.7 ps              not traced to its path in this record
flat shift hold SS / FF             +33.5 / +9.5 ps        +30.1 / +7.5 ps        the partition's own shift hold inside each copy
                                                                                  (run 26: +9.6 ps alone), 2 ps thinner in the flat
                                                                                  session, within the 4 to 6 ps that flat timing
                                                                                  reads below a block alone
core_clk insertion, SS              575.3 ps               589.4 ps               the partitions' core trees about 12 ps longer
                                                                                  around the spare clusters (arrivals 566 to 589 ps,
                                                                                  1.4: 555 to 575 ps)
core_clk skew, SS / FF              70.7 / 47.7 ps         81.2 / 58.7 ps         the same: the top's registers arrive from 508 ps
                                                                                  as before, the partitions' latest 14 ps later
word clock insertion / skew         266.4 / 17.9 ps        261.9 / 17.8 ps        small
clock-path transition, worst        73.4 ps                93.4 ps (missed)       three nets whose placement the spares moved
                                                                                  (``signoff/pending``, row clock-slew)
power, top with partitions (TT)     59.68 mW               59.63 mW               small
partition power                     6.71 mW                6.69 mW                small
IR drop, partition / top            0.08% / 0.31%          0.07% / 0.40%          the top's spares and repeaters near the west
                                                                                  region's rails
cell area, partition / top          5,474 / 4,574 um2      5,574 / 4,802 um2      spares, 107 um2 in each level, and repair
placed cells, partition / top       33,145 / 39,692        33,851 / 41,636        931 spare cells in each level; at the top also
                                                                                  the fourth delay buffer and more repair buffers
logic cells through the hierarchy   111,707                111,735                the resynthesized top (17,095 against 17,067)
utilization, partition              61.2%                  62.3%                  spares
die, partition / block              9,443 / 113,542 um2    9,443 / 113,542 um2    unchanged
SLVT share, partition / top         9.0% / 7.5%            9.4% / 6.6%            small
idle power                          2.4%                   2.4%                   small (2.06 of 86.66 mW)
top mutants, all / control          90% / 75%              93.3% / 80%            two new cases (survivors 16 and 97 caught)
top coverage, lines / branches      98.3% / 96.6%          98.4% / 96.7%          new cases
==================================  =====================  =====================  ===================================================

What went unchecked: the partition's mutants at the release bars (the top's
bench alone) come from the clean-checkout run R6; the top's own proof of
survivor 25 rests on three rules about the clocks that are read from the RTL
and not proved (``tb/README.rst``).
