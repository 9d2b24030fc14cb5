Sizing of DESKEW_WORDS
======================

The partition was synthesized flat at the slow corner (RVT and LVT cells,
registers kept with their polarity, the platform's don't-use list without the
clock gates) once for each legal value of ``DESKEW_WORDS``. The cell counts
are the synthesized netlist's, before scan and placement.

============  =======  ======  ===========  =================================
DESKEW_WORDS  cells    flops   other cells  registers kept (keep policy)
============  =======  ======  ===========  =================================
1             23,532   8,173   15,359       23,576
2             24,101   8,480   15,621       24,050
3             24,953   8,787   16,166       24,993
4             26,087   9,094   16,993       25,985
============  =======  ======  ===========  =================================

The value 2 lies nearest the plan's 24,000 cells, so the RTL sets
``DESKEW_WORDS`` to 2. The tolerated module-to-module skew is then 2 ns.

An earlier version held each elastic buffer entry and the snapshot with a
multiplexer in front of every register instead of a clock gate. That gave
30,979 to 33,449 cells over the four values, about 7,700 more than the gated
version, so the partition uses ten clock gates on its word clock (one per
buffer entry, one for the snapshot, one for the PRBS checkers).

About 5,300 of the cells are inverters on flop outputs. The only ASAP7 flop
with a Q output (DFFHQx4) has no scan twin and is not used, and the registers
keep their polarity, so each inverted output needs its own inverter.

Largest units at ``DESKEW_WORDS`` = 2 (hierarchical synthesis):

===========================  ======  =====
unit                         cells   flops
===========================  ======  =====
deskew                       6,126   1,880
accumulators (34)            4,781   1,632
elastic buffer               4,314   2,822
logic merged across units    3,100   3
PRBS checkers (34)           2,530   918
lane capture and compare     1,217   680
remap                        832     256
drain port                   487     28
offset codes                 445     171
window                       191     52
===========================  ======  =====
