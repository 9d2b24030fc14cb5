Partition runs
==============

Run 2: grid built twice
-----------------------

The partition's pdn.tcl ended with pdngen, and the stock step runs pdngen after sourcing it. The second
insertion found its channels taken (``PDN-0178 Remaining channel ... on M2``, ``PDN-0179``). The hook now only
defines the grid.

Run 3: exceptions lost at the scan swap
---------------------------------------

The swap makes each scan flop anew (the database's own swap refuses a master with two more pins), and the
timer drops exceptions whose objects are gone (``write_sdc: 4 exception(s) are left out``). The swap script
reads the SDC again; the written SDC then holds all crossing exceptions. check_setup then named scan_clk and
wrst_n: scan_clk is held at 0 in mode func, wrst_n has a 0 ps delay beside its 700 ps bound.

Run 4: held configuration in mode shift
---------------------------------------

::

   cfg_ofs_code[3] -> u_offset_codes.phy_offset[158]/D   3739.3 arrival  657.6 required  -3081.7 (max_delay 700)

The held-configuration bound belongs to the crossing in mode func; it moved out of the shared crossing file
into lmr_mod_func.sdc, and mode shift uses the functional budgets.

Runs 5 to 10: clock tree and hold
---------------------------------

Most hold buffers sit on the PHY capture registers (534 inputs with a minimum delay of 0 at the mean clock
arrival, about -35 ps each before repair) and on scan shift paths within 5 ps. A margin of 5 ps instead of 15
saved 500 buffers. A tighter skew bound raised the insertion over both limits. Without cloned clock gates
one ICGx1 drives about 2,000 registers and the word tree reached 500 ps, so clones stay (the originals
remain in the netlist). Larger tree buffers took core_clk from 252 to 233 ps.
Run 6 also met a model artefact: a crossing bound from a port counts from the mean core arrival (about 250 ps)
plus the input delay, so cfg_* got 250 ps instead of 300:
::

   cfg_ofs_mask[29] -> u_offset_codes.phy_offset[149]/D  input external delay 300.0 at 549.6, slack -8.3


Run 11: after routing
---------------------

The first timing report read the SDC before the extracted wires, so ``at_mean_arrival`` picked its register
without wires and the scan chain heads showed -48 ps of hold. With the parasitics read first, hold is +9.7 ps,
as the layout tool's post-route repair also reports. A repair on extracted wires now runs after detailed
routing (509 hold buffers in run 12). In mode shift the mean arrival of scan_clk spans both trees, so outputs
launched from the core tree failed hold by 24 ps; every flop takes its scan input in that mode, so the
functional ports keep setup only, and the scan ports take the top level's 30 ps of wire as their minimum.

Runs 13 to 15: shift mode without cut hold checks
-------------------------------------------------

Sign-off's early run refused the hold cuts on functional ports in mode shift
(``fail port_hold: 1173 ports are timed against a clock for setup, with hold cut``). Inputs that top-level
registers drive now have a 30 ps minimum (a register's clock-to-output at FF) in both modes, and every output
has 30 ps in mode shift (the top level's wire and buffer). The flow repairs in mode func only, so a session
after detailed routing now repairs hold against the shift constraints before fill:
::

   shift hold: worst -13.9 ps before repair
   shift hold: worst 9.5 ps after repair      (433 hold buffers)

Final figures of the clean run (own report, rcx extraction, both corners):
::

   func   slow  setup worst     31.3 ps  total negative 0.0    fast hold worst 10.2 ps
   shift  slow  setup worst     88.3 ps  total negative 0.0    fast hold worst  9.5 ps
   core_clk latency at SS with derates: 184 to 231 ps (rise), skew 47 ps
   wclk     latency at SS with derates: 255 to 336 ps (rise), 264 to 354 ps (fall), skew 81 ps (rise, derates without CRPR)
   tree builder's own figures (no derates): core_clk 220 to 230 ps, skew 10 ps; wclk 305 to 330 ps, skew 25 ps
   cells 33,543 after routing (92.2% RVT, 5.5% LVT, 2.3% SLVT); hold buffers 4,994 (tree) + 862 (route) + 433 (shift)
   utilization: placed 54.2%, final 61.3%; detailed route 0 violations, 0 antenna violations

Equivalence: RTL = synthesized netlist (hints, 6 s), synthesized = placed netlist (12 s), and
synthesized = final routed netlist (12 s), with scan_en held at 0 and scan_out removed.
Times: synthesis 4 s, floorplan 6 s, global placement 6 s, placement 4 s plus checks, clock tree 16 s,
routing 21 s, shift hold repair 9 s, final and GDS 13 s, views 12 s; ``mod-ci`` 40 s.

Not run at that point: the full sign-off, static IR drop, the DRC and LVS decks, and timing
with sign-off's own extraction. The early sign-off run on the placed DEF first failed only on
the missing port entries of the partition's sign-off configuration; with those entries added it
gives SIGNOFF PARTIAL (lock, placement, constrained, exceptions and sdc pass).

Run 16: PHY hold closed inside the partition
--------------------------------------------

The top's clock tree with the views of run 15 found 4,485 hold ends at the
PHY pins, worst -233 ps at ``u_mod1/phy_shadow[119]``, and stopped at the
buffer limit after 14,045 hold buffers. The partition's view asked for 113 ps
of hold at those pins, because its PHY inputs counted from the mean clock
arrival at the capture registers, which lie about 300 ps behind the word clock
pin, while the top has no register of its own on the word clock and times the
ports from their edge.

The PHY inputs of the partition are now timed against the word clock's edge at
the pin, so the partition pads their hold next to its capture registers. The
view's pin hold at the fast corner went from +113 ps to about -25 ps, and the
routed partition grew from 33,543 to 40,013 cells. Its sign-off configuration
holds these ports to pin timing in mode func.

Run 17: hold margin and wires in the routed repair
--------------------------------------------------

Flat timing reads a block's hold a few picoseconds worse than the block alone,
and the partition's whole sign-off (M1) had met hold by 5 ps. The flow's hold
margin rose from 5 to 12 ps. The repair session after detailed routing had
read the constraints on an extraction that the timer never received (the
extraction reaches the timer only through a SPEF file), so its port budgets
counted from clock arrivals without wires. It now writes the extraction and
reads it back first.

======================  ===========  ===========
figure                  run 16 (M1)  run 17 (M3)
======================  ===========  ===========
setup, SS               +44 ps       +41 ps
hold, worst mode        +5 ps        +6.8 ps
cells placed            37,532       39,564
utilization (sign-off)  66.5%        68.4%
======================  ===========  ===========

The flow's own shift-mode hold repair still ends at +6.8 ps against its 12 ps
margin: its repair step gains nothing there, which was not looked into.

Run 18: where the partition's area went
---------------------------------------

The routed partition of run 17 (signed off as M4) held 12,549 hold buffers,
1,119 um2 of its 6,152 um2 of cells. Each buffer was traced back through the
buffers before it to the first pin that is not a buffer
(``scripts/area_report.py`` on the final DEF and netlist):

=====================================  ========  ========
hold buffers starting at               buffers   um2
=====================================  ========  ========
``phy_data`` ports                     3,995     391.4
``phy_shadow`` ports                   3,969     386.0
``phy_valid``                          8         0.8
scan flop outputs (scan inputs)        4,194     309.8
other cells, ``scan_en``, ``scan_in``  383       30.9
=====================================  ========  ========

Two buffers in three padded the PHY inputs, 14.6 per input on average: the
capture registers took the rising edge about 265 ps after the edge at the
pin, and the inputs may change at that edge. Without them the partition
would have been at 59.8% after routing instead of 68.4%.

Run 19: capture on the falling edge
-----------------------------------

The capture registers of ``phy_data``, ``phy_shadow`` and ``phy_valid`` now
take the falling edge of ``wclk`` (review row C-1, the specification's word
side section has the budget). Trial layout, to GDS:

* No hold buffer starts at a PHY input any more. At the tree 4,253 hold
  buffers went in, at scan inputs (3,074 endpoints) and scan enables (1,300).
* Synthesis and the floorplan's repair gave flops in every threshold-voltage
  flavour, and the scan swap had mapped only the RVT flops: 41 LVT and SLVT
  flops of run 17 were in no chain. The swap now maps every flavour, and the
  545 negative-edge scan flops lead chains 0 to 5 (105, 93, 81, 81, 89 and 96).
* The compare stage after the capture has half a period. At the router's
  extraction the worst such path (capture register to a PRBS checker's state)
  met setup by 1.1 ps, with 145 endpoints within 20 ps, because the capture
  registers sit about 55 ps late in the tree. The repairs' setup margin rose
  from 0 to 15 ps for the next run.

Runs 20 and 21: transition limits and port buffers
--------------------------------------------------

Run 20 added the 80 ps clock-path and 320 ps data transition limits and the
15 ps setup margin: setup +21.5 ps and hold +13.7 ps at the router's
extraction, 61.2% utilization. Its whole sign-off failed one item,
port_buffers, on ``scan_in[2]``, ``scan_in[3]`` and ``wrst_n``: the stitch
joins a chain's first flop to the port net after the flow's port buffering,
and run 17 had passed only because hold and slew repairs had put buffers
there. Run 21 gives each input port that reaches logic directly a buffer of
its own after the tree (8 ports), ahead of the repairs.

======================  ==========  ==========  ==========
figure                  run 17      run 19      run 21
======================  ==========  ==========  ==========
hold buffers            12,549      4,671       5,988
setup, router's RC      +36.8 ps    +1.2 ps     +23.1 ps
hold, router's RC       +13.0 ps    +14.0 ps    +13.9 ps
utilization, routed     68.4%       61.4%       61.2%
======================  ==========  ==========  ==========

Utilization here is the area of cells and tap cells over the core, with
filler and decap cells left out, from the final DEF (``scripts/area_report.py``).
The core of run 17 was 133.97 x 67.50 um; from run 19 on the outline, derived
from the synthesized area, is 134.46 x 66.96 um (9,003 um2, die 9,443 um2).
The hold buffers of run 21 start at scan flop outputs (4,483, at scan inputs),
at other cells (1,473, mostly the scan enable tree) and at 32 ports; none
starts at a PHY input.


Runs 22 and 23: the scan clock at the multiplexer copies (not kept)
-------------------------------------------------------------------

In mode shift the project's clock-slew check finds the partition's scan clock
over the 80 ps clock-path limit (107.9 ps at SS) at the test inputs of the
core clock multiplexer and its 11 copies: the tree builder copies each clock
multiplexer beside the branches it drives (25 copies of gates in all), and one
buffer then drives the scan clock to every copy across the partition. Two
ways out were tried on a copy of run 21's database, from the clock tree on;
neither is kept, and the miss stays listed in ``signoff/pending``.

- Run 22 builds the tree without gate copies. The scan clock then reaches
  two multiplexers, and the core clock's mean insertion falls from 217.7 to
  207.7 ps at SS; but the word clock's rises from 252.6 to 279.7 ps (latest
  288.0), routed setup falls to +8.2 ps, and the top's PHY offset outputs,
  launched by the word clock, miss their 400 ps budget by 15.5 ps (top run
  T18). Run 8 had met the same effect earlier.
- Run 23 keeps the copies and buffers the scan clock to them: each of the
  two nets that fed the copies' test inputs is split into groups of up to
  four inputs by location, each with a BUFx12f at its centre (7 buffers).
  The partition's clock slew in mode shift then passes at SS (worst 60.9 ps)
  and FF (52.2 ps). Routed setup, however, falls to -11.5 ps on one crossing
  bound, ``cfg_ofs_code[2]`` to ``u_offset_codes.phy_offset[42]`` (700 ps),
  on which the repair in mode shift after routing had put a hold buffer
  (``hold8711``, 26.3 ps); the repair after routing in mode func had ended
  at +33.1 ps before it. Closing that would need the shift-mode hold repair
  to keep the function-mode bound, or an ECO on the routed database; neither
  was done in this session.

======================  ==========  ==========  ==========
figure                  run 21      run 22      run 23
======================  ==========  ==========  ==========
setup, router's RC      +20.0 ps    +8.2 ps     -11.5 ps
hold, router's RC       +13.8 ps    +14.0 ps    +13.8 ps
core_clk mean (SS)      217.7 ps    207.7 ps    n/a
wclk mean (SS)          252.6 ps    279.7 ps    n/a
scan clock slew (SS)    107.9 ps    n/a         60.9 ps
======================  ==========  ==========  ==========

Setup and hold here are the flow's routed reports (``make mod-timing
MOD_TIMING_STAGE=routed``), which read the kit's extraction rules; the
slews are the project's clock-slew session on each run's routed netlist.

Runs 24 and 25: parallel drivers for the scan clock at the multiplexer copies
------------------------------------------------------------------------------

The scan clock reached the core clock multiplexer and its 11 copies through
one BUFx16f beside the scan clock port, whose net spans 131 um (half-perimeter)
of the partition: 36.0 fF of wire. The buffer's own output slew was 55.5 ps at
SS; the wire took the far inputs to 107.9 ps. Runs 24 and 25 split that net
after the tree (``flow/lmr_mod/scan_clock_drivers.tcl``) into two groups by
location, each driven by a copy of the old buffer from the old buffer's own
input, so that the scan clock passes no extra stage (run 23 had added one,
and with it the hold buffer that broke a function-mode bound). The word clock
multiplexer's net spans 50 um and is left as it was.

- Run 24 stands each driver at its group's centre. The multiplexer inputs
  then pass (worst 63.0 ps), but the port's own net now runs to both
  centres: 170.8 ps at the drivers' inputs from the port's model driver
  (BUFx2). Not kept.
- Run 25 stands both drivers beside the port. The partition's clock slew in
  mode shift passes: worst 72.9 ps at SS and 65.7 ps at FF, at
  ``clone_1_u_core_clock_mux_u_mux/B1``. The scan clock's mean insertion to
  the core clock registers falls from 123.2 to 121.0 ps (slow view, mode
  shift), the function-mode insertions move by less than 1 ps, and the
  routed timing holds (table). Kept.

======================  ==========  ==========
figure                  run 21      run 25
======================  ==========  ==========
setup, router's RC      +20.0 ps    +22.2 ps
hold, router's RC       +13.8 ps    +13.7 ps
shift setup / hold      n/a         +101.0 / +10.6 ps
core_clk mean (SS)      217.7 ps    218.3 ps
wclk mean (SS)          252.6 ps    252.8 ps
scan clock slew (SS)    107.9 ps    72.9 ps
scan clock slew (FF)    n/a         65.7 ps
======================  ==========  ==========

As above, setup and hold are the flow's routed reports, and the slews the
project's clock-slew session on the run's routed netlist and the flow's
extraction. Run 25's layout is the same, byte for byte, from a second build.
