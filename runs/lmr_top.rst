Top-level runs
==============

Run T7: first GDS with the final partition views
------------------------------------------------

The top went through its tree, routing and GDS on the views written from the
partition's final layout. Sign-off's timing groups (run S1) found three faults
that the flow's own report had not shown:

::

   fail SS: 15 of 42945 loaded nets have no or partial parasitics: scan_port_in32, ...
   fail slew/func/SS: 21 pins over; worst u_core_clk_mux.u_mux/B1 0.4249 ns (at most 0.32)
   fail paths: 2 of 39 exceptions match no path in any mode: constraints/lmr_top_shift.sdc:82

The scan port buffers had moved each port onto a new net and left the old net,
named after the port, inside the block, so the netlist joined a buffer output
to ``scan_in[32]``. The port now keeps its net and the chain's end moves to
the new one. The scan clock reached both clock muxes and all four partitions
from one port buffer, with up to 1.1 ns of slew at the far partition; it now
goes through repeaters to the muxes and through a buffer chain to the
partitions. The shift-mode bound on the word resets matched no path, because
the partition's views time ``wrst_n`` against ``wclk`` only, and was removed.
The scan ports of each partition's chains moved from the west edge to the
north edge above the partition: from the west edge the functional-mode bound
of 700 ps on ``scan_out`` failed by 189 ps after the tree, and the repair of
those paths took the buffers that the scheduler's timer path needed.

Runs T8 and T9: partition clock insertion
-----------------------------------------

The tree builder took each partition's clock pin for a register and clocked it
as late as the top's registers, so the partition's registers, 174 ps behind
the pin at SS, came last. In T8 the partitions' root clock gates were taken
off the tree and hung on the root net through two daisy chains. On extracted
wires at SS the partition pins then saw core_clk at 244 to 348 ps, the
outer partitions late behind two chain stages and a gate cell driving 50 to
65 um to the pin, with 117 ps between the earliest register of the top and
the latest of a partition. In T9 each gate moved onto its partition's pin and
got a branch of its own with two repeaters, one beside the root buffer and one
half way.

=============================  ==================  ==================
SS, extracted wires            T8 (chains)         T9 (own branches)
=============================  ==================  ==================
partition pins                 244-348 ps          213-278 ps
partition registers            418-522 ps          387-452 ps
top registers                  405-473 ps          402-471 ps
spread of all registers        117 ps              84 ps
=============================  ==================  ==================

These figures come from a session that reads the extraction back through a
SPEF file. The flow's routed-stage sessions did not, and timed without wires:
their clock arrivals were about 130 ps early, and their hold figures up to
40 ps off the sign-off's. Every routed-stage session now writes the
extraction and reads it back.

The scan enable's slew at 12 ring registers (0.364 ns against 0.32 ns) came
from an INVx1 that the timing repair after the tree put on the enable net,
which the modes' case analysis hides from the limits. The enable and test
mode nets are repaired for slew once more after the timing repair.

Runs T10 and T11: the last faults of the whole sign-off
-------------------------------------------------------

Sign-off run S3 on T9 found three faults:

::

   fail setup/func/SS: -0.000453 ns, u_link.offset_q[3][5]$_SDFFE_PP0P_/QN to u_mod3/dsk_offset[5]
   fail slew/func/SS: 83 pins over; worst rebuffer4516/A 0.4671 ns (at most 0.32)
   fail synchroniser/u_regs.state_q: logic ahead of u_ring.u_sync_core.meta[1] joins u_regs.state_q[0], ...

The acknowledge and activity levels of the ring handshake were decodes of the
access state, straight into the ring side's synchronizer; they are now
registers (the RTL's last change). The repair after routing aims at 15 ps of
setup slack instead of none. The new synthesis then placed a count engine's
lane-select register 300 um west of the partition whose drain it steers, and
that path missed by 175 ps after routing; these registers now join each
partition's edge registers, which gave +17.5 ps of setup in T10.

In T10 the scan enable and test mode nets still had 86 pins over the slew
limit after routing (S5), worst 0.53 ns behind an INVx1 driving 164 um. The
modes hold these nets constant, so no repair after the tree looks at their
limits, and a repair with 30% slew margin before routing was not enough. In
T11 every repeater on them is raised to x4 (289 cells), after which no pin is
over the limit on extracted wires.

=========================  ========  ========
SS, extracted wires        T10       T11
=========================  ========  ========
setup (flow)               +17.5 ps  +19.6 ps
hold at FF (flow)          +30.0 ps  +30.1 ps
enable pins over slew      86        0
=========================  ========  ========

Runs T12 to T14: the scan clock across the levels
-------------------------------------------------

The project's flat timing in mode shift on T11 missed hold at the PHY
offset outputs by 34.3 ps (SS) and 37.3 ps (FF), and at ``scan_out[6]``
and ``[7]`` by up to 21.3 ps. The worst path ran from
``u_mod0/u_offset_codes.phy_offset[144]``, clocked at 401.6 ps: the
partitions took ``scan_clk`` from a chain that started at the port buffer
(151, 246, 338 and 406 ps at the four partition pins), while the top's
registers, whose mean arrival (578 ps) sets the ports' reference, took it
through the core clock multiplexer and the core tree. In mode func the
partitions' registers run level with the top's because each partition's
core clock comes from the root through a branch of its own.

T12 joined each partition's ``scan_clk`` pin to the output of its root gate,
0.6 um from its ``core_clk`` pin; in mode shift the gate is held open and
the root carries ``scan_clk``, and the partition's mean insertion from its
``scan_clk`` pin (218.0 ps at SS) equals that from ``core_clk`` (218.6 ps).
With the new 80 ps clock-path limit, the repair put five weaker buffers on
the far gate branch, whose two repeaters stood about 125 um apart: the
partitions' core clock came about 200 ps late, and setup missed by 4.3 ps
from ``u_mod3/flag_lanes[13]``. T13 spaces the branch repeaters about
60 um apart (2 to 7 a branch) and met setup by 25.0 ps. Sign-off run S8 on
T13 then failed the equivalence and RTL checks at ``u_mod0-3/scan_clk``,
since the RTL still took the pins from the scan clock port: in T14 the RTL
makes that connection, and the post-tree script only checks it. T14 also
follows the scan clock port through the buffers that a slew repair had put
ahead of the port buffer (T14's first pass had found no multiplexer there),
spaces the scan root repeaters 60 um apart instead of 140, and puts a
repeater half way on every SRAM clock feed longer than 40 um (all eight
were 68 to 269 um).

=========================  ========  ========  ========  ========
SS, router's extraction    T11       T12       T13       T14
=========================  ========  ========  ========  ========
setup, mode func (flow)    +19.6 ps  -4.3 ps   +25.0 ps  +20.3 ps
hold at FF (flow)          +30.1 ps  +30.0 ps  +30.1 ps  +30.1 ps
setup, mode shift (flow)   n/a       +49.1 ps  +53.9 ps  +26.1 ps
=========================  ========  ========  ========  ========

Runs T15 to T17: back to a chain, and the last slew
---------------------------------------------------

With the partitions' scan clock taken from their root gates in the RTL
(T14), the partition's pin carried the gated core clock in mode func, and
the partition's sign-off (M6) could not hold both the power workload, which
then ran ``scan_clk`` at 1 ns, and the scan target of 10 ns. T15 put a gate
of its own, open in test mode only, between each root gate and the
partition's pin; the top's flow then padded a scan input into partition 3
with about 1 ns of hold buffers in mode func and missed setup by 645 ps,
which was not looked into for lack of time. T16 returns the RTL to the
scan clock port and chains the partitions' pins from the port buffer's net,
west to east, with repeaters at most about 60 um apart (13) for the 80 ps
clock-path limit. Its sign-off (S9) failed only on two data pins at 331 ps
against the 320 ps limit, behind a hold buffer of the routed repair, an
HB1xp67, that drove 90 um of wire: the routed repair had not read the
flow's list of cells not to use. T17 reads it there.

The imbalance in mode shift between the partitions and the top therefore
stays; the project's flat timing in mode shift measures what it leaves (see
the README and ``signoff/pending``).

=========================  ========  ========  ========
SS, router's extraction    T15       T16       T17
=========================  ========  ========  ========
setup, mode func (flow)    -644.6    +17.3 ps  +17.8 ps
hold at FF (flow)          +17.5 ps  +30.2 ps  +30.2 ps
setup, mode shift (flow)   +45.4 ps  +26.5 ps  +83.9 ps
=========================  ========  ========  ========

Runs T18 to T21: an H-tree to the partitions, in both modes
-----------------------------------------------------------

The project's clock-tree check on T17 measured ``core_clk`` skew across the
levels of 169.4 ps at SS: the top's registers arrived at 409.8 to 468.0 ps,
the partitions' at 427.0 (``u_mod1``), 485.5, 513.7 and 568.7 ps
(``u_mod3``). Each partition gate had a branch of its own from the root
buffer's net, with 2, 4, 5 and 7 repeaters at about 31 ps each, as far as
its pin lay from the root. The partitions' own insertion is the same in
every copy (about 250 ps from the pin with the derates), so the branch
lengths (107 to 362 um) made the skew. In mode shift the partitions took the
scan clock from a chain that started at the port, west of partition 0,
while the top's registers took it through the multiplexer and the core tree:
the flat shift hold miss of -51.9 ps (SS) came from partition 0's offset
registers, launched earliest.

The runs below give every partition the same path: an H-tree from the core
clock multiplexer's output (ahead of the root buffer, which saves its 39 ps)
with a trunk to a node midway between the two pairs of partitions, a branch
to each pair's centre and a leaf to each gate, all four 362 um long with
seven repeaters. A chain of buffers delays the top's own tree behind the
multiplexer into the partitions' window. The partitions' scan clock pins get
an H-tree of the same shape from the net that reaches the multiplexers. The
figures come from the project's clock-tree and flat timing sessions on each
run's routed netlists, with wires extracted by the router's rules (on T17 the
same session gave 580.5 ps and 175.8 ps, against 579.2 and 169.4 ps on the
sign-off's wires).

- T18 ran the H-tree's branches in the channel between the partitions and
  the SRAMs, with two delay buffers, on the partition of run 22 (no gate
  copies): partitions at 584 to 612 ps, skew 146.7 ps, and the PHY offset
  outputs 15.5 ps short (see partition run 22).
- T19 is T18 on partition run 21: partitions at 596.5 to 629.2 ps, skew
  148.2 ps. Each repeater stage took about 45 ps instead of 31 ps: the
  branch wires, among the wires of the partitions' north pins, carried
  13.1 fF for 49 um where the old branches carried 5.7 fF.
- T20 runs the branches above the histogram SRAMs, midway to the north edge
  (3 um apart for the two trees): partitions at 559.7 to 577.0 ps. With two
  delay buffers the top's registers arrived at 476.9 to 528.7 ps (skew
  100.0 ps); with three, at 497.7 to 540.5 ps: skew 79.2 ps at SS and 52.5 ps
  at FF, insertion 577.0 ps. The ring clock port, which the repairs had moved
  to the root buffer 93 um away (its rows belong to the west region's group),
  now keeps its buffer 3 um from the edge.
- T21 is T20 with the word resets bounded in mode shift, for the top's
  sign-off through the partition's shift-mode views (its DEF equals T20's).
  Sign-off run S11 on it, now timing mode shift at WC, TC and BC through
  those views, failed only hold in mode shift: -13.2 ps at BC (-2.5 ps at
  TC) from ``u_cfg_slice0.cfg_window[1]`` into partition 0's configuration
  pin, whose view carries a hold time of 146 ps behind the partition's scan
  clock pin. The flow had repaired mode shift through the function-mode
  view and so had not seen it.
- T22 tried to let the flow see it. Scenes of mode shift that name the
  shift-mode view time nothing new: a scene's view of a cell keeps the arcs
  of the view that the design links, and the scan clock arcs are passed by
  (and a view read with a corner's name replaces that corner's view in mode
  func as well). A session of its own after detailed routing, which links the
  partitions to their shift-mode views and repairs hold against the shift
  constraints alone, mended the pins but padded function-mode paths into the
  top's D pins (six hold buffers behind ``u_mod3`` on the way into
  ``u_engine3.operand_q[7]``) and the PHY offset outputs: setup -83.5 to
  -117.5 ps in mode func. Leaving the D pins and the outputs out of that
  repair kept setup at +20.4 ps, and sign-off then read three paths from the
  partitions into the top's D pins short of hold at BC by up to 4.0 ps.
- T23 puts two buffers ahead of the partitions' scan clock H-tree, which
  gives those paths about 25 ps more, and lets the session pad the
  partitions' input pins instead (worst -34.6 ps before, +30.0 ps after, in
  its own view). Sign-off's timing on T23: setup +20.6 ps and hold +15.3 ps
  over every mode and corner, mode shift through the shift-mode views.

==============================  ================  ========  ===============
router's extraction             T17               T19       T20
==============================  ================  ========  ===============
core_clk skew, SS               175.8 ps          148.2 ps  79.2 ps
core_clk insertion, SS          580.5 ps          629.2 ps  577.0 ps
core_clk skew, FF               n/a               n/a       52.5 ps
flat setup, mode func, SS       +15.6 ps          n/a       +20.0 ps
flat hold, mode func, FF        +16.2 ps          n/a       +16.2 ps
flat hold, mode shift, SS / FF  -51.9 / -55.3 ps  n/a       +31.5 / +9.3 ps
top clock slew, mode func, SS   128.6 ps          n/a       75.0 ps
setup, mode func (flow)         +17.8 ps          +20.5 ps  +20.4 ps
==============================  ================  ========  ===============

T17's flat timing and slew figures are the sign-off wires' (project checks
on the final layout of release 1.0).

T24 to T26: the top on the partition of run 25, and the setup margin
--------------------------------------------------------------------

The partition's run 25 (scan clock drivers) changed its views slightly
(function-mode insertions within 1 ps, but setup and output arcs of single
pins by up to 42 ps, since the partition's repairs took other paths), and
the top's repairs followed other paths in turn.

- T24 is the top flow unchanged on those views. The flow's routed report
  reads setup +15.5 ps in mode func at the slow corner; the sign-off's timing
  (``signoff run --only slack,electrical``) reads -0.6 ps at SS, from
  ``u_link.offset_q[3][5]`` to ``u_mod3/dsk_offset[5]``, a chain of five
  inverters and a buffer across the die that the flow's timing had at
  +30.6 ps. The 31 ps lie in the wires: the resistances of the path's nets
  agree within 1% between the router's extraction and the sign-off's, but
  the sign-off's capacitances are 6 to 8% higher (7.6 against 8.2 fF and
  25.6 against 27.1 fF on the last two nets), and the cell delays follow the
  load (the last inverter 87.1 against 99.8 ps). Giving the vias the
  platform's resistance in the router's extraction changed nothing: its
  extraction already counts them (tried, not kept).
- T25 raises the setup margin of the repair on extracted wires from 15 to
  30 ps: sign-off setup +1.5 ps, on the same path.
- T26 gives the repair after the tree the same 30 ps (it had 0). Sign-off's
  timing: setup +23.2 ps, hold +21.4 ps, electrical pass; 41,908 cells
  (T23: 39,011), 20,805 of them buffers. Kept.

==============================  ==========  ==========  ==========
sign-off's timing (slack only)  T24         T25         T26
==============================  ==========  ==========  ==========
setup, worst over modes         -0.6 ps     +1.5 ps     +23.2 ps
hold, worst over modes          +22.6 ps    +22.4 ps    +21.4 ps
setup, mode func (flow)         +15.5 ps    +12.9 ps    +23.0 ps
==============================  ==========  ==========  ==========

T27: the top's tree balanced at its root, and the core clock skew
-----------------------------------------------------------------

The project's clock check on T26 gave 97.0 ps of core clock skew across
the partitions and the top at SS, 3 ps inside the specification's 100 ps.
The partitions' registers arrived from 554.6 to 575.3 ps and the top's
from 478.2 ps. Grouping the top's registers by the clock gate that feeds
them, with the router's extraction of T26 at SS, shows where the early ones
come from:

=====================  =========  ==================  ==================
top registers behind   registers  T26 (ps)            T27 (ps)
=====================  =========  ==================  ==================
flit gate              1,027      479.3 to 492.6      503.5 to 528.6
schedule gate          1,400      498.1 to 525.0      506.6 to 540.9
no gate                647        479.2 to 501.7      511.3 to 536.2
history gate           212        492.2 to 504.7      520.4 to 533.3
count gate             632        510.4 to 527.2      525.5 to 551.8
=====================  =========  ==================  ==================

The tree builder spends its skew bound (``LMR_CTS_MAX_SKEW``, 50 ps) on
the timing of the top's own paths. On T26 it hung the flit and schedule
gates straight on the last delay buffer, reaching them 395 ps before the
last register, and clocked the 1,027 flit output registers about 30 ps
ahead of the rest. No repair had moved a clock net: the paths hold only the
tree's own buffers. With a bound of 20 ps (T27) it puts a balanced root of
three levels ahead of every gate and the ungated registers, and the top's
registers arrive from 503.5 ps. A bound of 10 ps gave the same layout, and
a fourth delay buffer ahead of the tree on top of it (skew 50 ps) left the
flow's setup at -13.2 ps on a count SRAM's write data, whose clock hangs
ahead of its registers (tried, not kept). The spread inside the top stays
about 48 ps after routing, against 28.6 ps at the tree stage.

The project's clock check (``make checks-clock-tree``, on the sign-off's
extraction of T27 from ``signoff run --only slack,electrical``):

==========================  ==================  ==================
core_clk arrival            T26 (C5)            T27
==========================  ==================  ==================
top, SS                     478.2 to 527.6 ps   504.6 to 552.1 ps
partition 0, SS             563.8 to 574.9 ps   562.6 to 573.7 ps
partition 1, SS             564.2 to 575.3 ps   564.2 to 575.3 ps
partition 2, SS             556.2 to 567.3 ps   557.7 to 568.8 ps
partition 3, SS             554.6 to 565.7 ps   554.9 to 566.0 ps
skew, SS                    97.0 ps             70.7 ps
insertion, SS               575.3 ps            575.3 ps
top, FF                     259.7 to 299.3 ps   273.9 to 314.9 ps
partitions, FF              306.2 to 321.5 ps   306.5 to 321.5 ps
skew, FF                    61.8 ps             47.7 ps
==========================  ==================  ==================

Sign-off's timing on T27 (slack and electrical only): setup +21.0 ps (mode
func, SS), hold +7.7 ps (mode shift, BC; T26 +21.4 ps), from partition 3's
``acc_count[4]`` through its shift-mode view into ``u_engine3.operand_q[4]``:
the top's registers now take the scan clock about 25 ps later than before,
against the partitions' scan clock H-tree, which did not move.

The whole sign-off of T27, run after the partition's M9 (S14b): SIGNOFF
PASS, setup +21.0 ps (mode func, SS), +75.7 ps (mode shift, WC), hold
+24.2 ps (mode func, FF), +7.7 ps (mode shift, BC), IR drop 0.31%, DRC and
LVS clean, 39,688 cells placed. Its first run S14 went beside M9 and failed
only levels, which it judged at its start, before M9 had finished; it also
took the partitions' power before their run had written it (32.8 mW against
59.7 mW).
