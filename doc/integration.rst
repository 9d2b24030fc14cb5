Poitiers-D2D integration notes
==============================

Poitiers-D2D is the receive side of one die-to-die adapter, a hard block of
about 674 x 168 um in ASAP7. It sits between the four PHY modules on its south
edge and the link layer on its north edge, with the sideband, the register
ring and test on its west edge. Port and register behaviour is specified in
*Poitiers-D2D interface*, and the design in *Poitiers-D2D specification*.

Hand-off views
--------------

``make views`` writes every view from the final layouts of both levels into
``build/views`` (``$(BUILD)/views``). The final layouts are those
of the two levels' own flows. ``doc/views/MANIFEST`` gives the size and
sha256 of each file, with the commit that it was built from (see "Release
views" below), and ``doc/views`` holds a copy of each small text view.

=========================  =====================================================  ==========================================
file                       content                                                made by
=========================  =====================================================  ==========================================
``lmr_top.gds``            layout of the top with its four partitions and the     the flow's KLayout merge, checked and
                           cells; the eight SRAM cells are empty (see below)      written again by ``flow/views/gds.py``
``lmr_top.lef``            abstract: pins as drawn, obstructions over the whole   ``write_abstract_lef`` on the final
                           outline on every used layer (M1 to M7), power pins     database (``flow/views/layout.tcl``)
``lmr_top_ss.lib``,        timing model in mode ``func`` at SS (0.63 V, 100 C)    ``write_timing_model``, one session each
``lmr_top_ff.lib``         and FF (0.77 V, 0 C)                                   (``flow/views/timing_model.tcl``)
``lmr_top_shift_ss.lib``,  timing model in mode ``shift`` at SS and FF            as above
``lmr_top_shift_ff.lib``
``lmr_top.v``,             routed netlists with the scan chains; ``lmr_top``      ``write_verilog`` on each final database,
``lmr_mod.v``              instantiates ``lmr_mod`` four times                    without fill, decap and tap cells
``lmr_top_ss.spef``,       extracted parasitics of the top and of the partition   extraction of each final database with
``lmr_top_ff.spef``,       (read the partition's file once for each of            the kit's rules
``lmr_mod_ss.spef``,       ``u_mod0`` to ``u_mod3``)
``lmr_mod_ff.spef``
``lmr_top_func.sdc``,      constraints of the top, modes ``func`` and ``shift``   ``flow/views/sdc.tcl`` and
``lmr_top_shift.sdc``                                                             ``flow/views/sdc_compact.py``
``lmr_mod_func.sdc``,      constraints of the partition, modes ``func`` and       as above
``lmr_mod_shift.sdc``      ``shift``
=========================  =====================================================  ==========================================

The views are made as follows.

* The flow's final GDS is already merged. Its partition cell holds the same
  layout as the partition's own GDS, and ``flow/views/gds.py`` checks that,
  merges a partition whose cell is empty, and fails on any other empty cell.
  The kit has no layout for its SRAMs (``fakeram_256x128``,
  ``fakeram7_256x34``), so their cells stay empty, under those names, for you
  to fill with the memories that replace them.
* Each Liberty is written in a session with one corner loaded, flat through
  the hierarchy: the routed netlists of both levels, the top's SPEF and, for
  each partition instance, the partition's SPEF read with ``-path``. The flat
  session was chosen over the partitions' own Liberty views because a model
  built from another model would carry the partition view's errors into
  every PHY arc, and because the check below compares the model with flat
  timing of the same netlists. The constraints are the written SDC of the
  mode without ``set_driving_cell``, since the model would count the clock
  port's driving cell into every arc.
* Mode ``shift`` gets a Liberty of its own at each corner, because its clock
  (``scan_clk`` at every register) and its port budgets (the scan ports)
  differ from mode ``func``. Load the model of the mode that you time.
* The SPEF files are this project's own extraction of the final databases.
  The kit's extraction rules hold one corner, so the SS and FF files of a
  level are identical, as the manifest's sums show.
* The timing models carry the block's 5% OCV in their input checks (setup
  and hold), and leave it out of their output arcs (clock to output). Time
  the block with the written SDC's derates (``set_timing_derate -early 0.95``
  and ``-late 1.05``), which scale the output arcs and leave the checks as
  they are. The integrator check below times the model so.

Constraints
~~~~~~~~~~~

The SDC files under ``constraints/`` call the sign-off command's procedures
for the port budgets (``at_mean_arrival``), which need that command's Tcl
file. The written SDC files need nothing: each is read in a session on its
level's final netlist at SS and FF together (the top with its partitions by
their Liberty views, as the top's sign-off times it), written out with
``write_sdc``, and each bus whose bits share a constraint is written once
with ``[*]``. Times are in ps and capacitances in fF, the units of the kit's
Liberty. ``make views`` reads each file back in a fresh session, fails on a
name that matches nothing, and compares what it reads with what was written.

A budget that counts from the mean clock arrival appears as a port delay
with ``-reference_pin``: the register named there is the one whose clock
arrival lies nearest the mean at both corners. The partition's SDC is
needed only if you time the block flat with its netlists. The driving cell
of the inputs (``BUFx2_ASAP7_75t_R``) and the 4 fF load of the outputs are
the constraints' assumptions. Replace them with your own.

Clocks
------

All registers use the rising edge of their clock, except the PHY capture
registers of each partition, which take the PHY inputs on the falling edge of
``wclkK`` (see *Poitiers-D2D specification*, section "Partition word side").

.. list-table::
   :header-rows: 1
   :widths: 22 24 26 12 16

   * - clock
     - pin
     - source
     - period
     - relation
   * - ``core_clk``
     - north edge, centre
     - chiplet PLL
     - 1.000 ns
     - shared with the sideband block
   * - ``wclk0`` to ``wclk3``
     - south edge, under the centre of partition K
     - PHY module K, divided from its forwarded clock
     - 1.000 ns
     - asynchronous to all others
   * - ``ring_clk``
     - west edge
     - management block
     - 5.000 ns
     - asynchronous to all others
   * - ``scan_clk``
     - west edge
     - tester
     - 10.000 ns
     - mode ``shift`` only

The word clocks may differ from each other in phase by any amount and may
wander. The PHY ports are timed on ``wclkK`` as it arrives at its pin. The
sideband block across the adapter must run on ``core_clk`` from the same PLL,
because the sideband ports are synchronous to it. The Liberty arcs include
the insertion delay of the block's clock trees from each clock pin to the
registers.

Inside the block, ``core_clk`` passes its port buffer and the core clock
multiplexer, and then reaches the four partitions' root clock gates through
an H-tree whose four paths have the same length (362 um) and seven repeaters
each; the top's own tree hangs behind three buffers on the same multiplexer,
so that the top's registers arrive within the partitions' window (skew across
the levels 79 ps at SS on the router's extraction, see the README for the
sign-off wires' figure). In mode ``shift`` the partitions' ``scan_clk`` pins
take the scan clock through an H-tree of the same shape from the net that
feeds the clock multiplexers, behind two buffers, and the top's registers take
it through the multiplexers and the top's trees.

Port timing
-----------

===========  ===========================================================  ======  ===========================================
interface    ports                                                        edge    budget
===========  ===========================================================  ======  ===========================================
PHY data     ``phyK_data``, ``phyK_shadow``, ``phyK_valid``               south   400 ps input delay on ``wclkK``
PHY offsets  ``phyK_offset``                                              south   400 ps output delay on ``wclkK``
flit         ``flit_data``, ``flit_valid``, ``flit_start``                north   450 ps output delay on ``core_clk``
sideband     ``sb_rx_*``, ``sb_tx_*``                                     west    550 ps input and output delay on ``core_clk``
ring         ``ring_in_*``, ``ring_out_*``                                west    2.25 ns input and output delay on ``ring_clk``
test         ``scan_in``, ``scan_out``                                    (2)     3.0 ns on ``scan_clk`` in mode ``shift``
resets       ``core_rst_n``, ``wrstK_n``, ``ring_rst_n``                  (1)     asynchronous, bounded to 700 ps inside
===========  ===========================================================  ======  ===========================================

(1) ``core_rst_n`` is on the north edge beside ``core_clk``, ``wrstK_n`` on the
south edge under partition K and ``ring_rst_n`` on the west edge.
(2) The chains of partition K enter and leave on the north edge above it,
those of the top on the west edge.

Every budget but the PHY's counts from the mean arrival of its clock at the
block's registers, so the outside register is taken to be clocked as late as
the block's own. ``-reference_pin`` in the written SDC carries this. In mode
``func`` the scan ports, and in mode ``shift`` the functional ports, have no
budget and are only bounded. The offset outputs are the exception: their
registers run on ``scan_clk`` in mode ``shift``, so they take the scan budget.

PHY interface timing
~~~~~~~~~~~~~~~~~~~~

The PHY data, shadow and valid inputs of module K are edge-aligned at the
block's ``wclkK`` port. Their data changes no earlier than the rising edge of
``wclkK`` at that port, and settles at most 400 ps after it. The offset
outputs are timed against the same edge at the same port, with 400 ps of
output delay (the PHY captures them at the next rising edge and needs them
400 ps before it). The 400 ps include the chip's wires to the block's pins.
The written ``lmr_top_func.sdc`` keeps this as ``-min 0`` and ``-max 400`` on
``wclkK`` with no reference pin, since the top has no register on the word
clocks. Partition K must sit under PHY module K. The partition takes the
inputs on the falling edge of ``wclkK``, half a period after the edge that
launched them, so they need no hold delay.

The two levels state this in different ways. The partition times its PHY
inputs against the edge at its own ``wclk`` pin (450 ps), which leaves 50 ps
for the top's buffer between the block's pins and the partition's. Its
offset outputs are budgeted at 450 ps from the mean arrival of its word
clock at its registers, about 250 ps at SS after the edge at its pin, where
the top counts its 400 ps from the edge at the block's port. The
partition's setup budget for the offsets is therefore about 200 ps looser
than the top's, and its hold budget about 250 ps stricter. The top's
sign-off times the offset outputs against its own 400 ps through the
partition's view, so the block meets the assumption only with that check.
The partition's budget alone does not guarantee it.

Measured port timing
~~~~~~~~~~~~~~~~~~~~

The integrator check (below) times every port with a budget flat on the
final layouts listed in ``doc/views/MANIFEST``, in both modes, with the 5%
OCV and the budgets above, and with ideal input transitions in place of the
driving cell. The worst slack of each interface, in ps, from
``make views-check`` on the views of release 1.3 (written from a fresh clone of
commit ``7e78289``). The views of release 1.4, from the top with ECO 1, are
compared below by their largest differences only:

============================================================  =====  ========  =======  ========  =======
interface                                                     mode   SS setup  SS hold  FF setup  FF hold
============================================================  =====  ========  =======  ========  =======
PHY data (``phyK_data``, ``phyK_shadow``, valid)              func   236.4     181.9    157.8     331.8
PHY offsets (``phyK_offset``)                                 func   40.8      399.4    301.7     203.0
flit (``flit_data``, ``flit_valid``, start)                   func   182.6     102.5    374.0     34.9
sideband in (``sb_rx_data``, valid, ``sb_tx_ready``)          func   85.5      108.2    242.1     43.4
sideband out (``sb_tx_data``, valid, ``sb_rx_ready``)         func   96.4      116.9    253.1     61.4
ring in (``ring_in_data``, ``ring_in_valid``)                 func   1948.7    90.5     2260.8    37.4
ring out (``ring_out_data``, ``ring_out_valid``)              func   2124.3    156.3    2375.4    66.1
scan in (``scan_in``)                                         shift  1434.4    133.2    1554.5    62.0
scan out (``scan_out``)                                       shift  6162.8    134.9    6419.3    60.5
PHY offsets (``phyK_offset``)                                 shift  6349.7    141.0    6523.0    62.7
============================================================  =====  ========  =======  ========  =======

Resets
------

The resets are active low and may be asserted and released asynchronously.
Hold each one for at least 4 cycles of its clock, with that clock running. To
reset a word domain in link idle, start its clock first. The order is free,
and the resets may come alone or together. Each is released inside the block
by its own reset synchronizer in two edges of its clock.

After any reset ``flit_valid`` stays low until an alignment has completed,
and after a core reset the lane maps are agreed again by that alignment. No
port accepts a transfer while the logic behind it is in reset.
``sb_rx_ready`` and ``sb_tx_valid`` stay low during a core reset and for
4 cycles after it, and ``ring_out_valid`` stays low during a ring reset. The
effect of each reset alone is given in *Poitiers-D2D interface*, section
"Resets at the top".

Link idle
---------

In link idle the PHY stops the word clocks and the block gates its
``core_clk`` branches. ``core_clk`` and ``ring_clk`` must keep running.

1. The partner sends ``IDLE_ENTER`` with the number of the first flit it will
   not send.
2. ``flit_valid`` falls at that flit, or at an earlier flit boundary whose
   search-lane word is AM. The AM of a hold at flit N of an acknowledged
   proposal is not a stop, and flits N onward follow its SDM. The block lets any sweep, drain or repair proposal
   finish, closes its root gates and sends ``IDLE_ACK``.
3. After ``IDLE_ACK`` the PHY may stop the word clocks. A word clock that
   stops earlier makes its elastic buffer report underflow, and a sweep that
   is still running marks that module timed out. A stop outside idle must
   last at least 8 word cycles, or be followed by a pulse on ``wrstK_n``.
4. In idle, ring accesses are served, a count or history access opening that
   unit's gate for its duration. Sideband messages other than ``IDLE_EXIT``
   are answered with ``REFUSED``.
5. Restart the word clocks before the partner sends ``IDLE_EXIT``.
   ``IDLE_EXIT`` opens the gates, restarts the elastic buffers and starts an
   alignment. A module whose clock starts late restarts by itself once its
   clock runs, and ``ALIGN_REQ`` waits until all four modules run.

The idle-power report (``doc/reports/idle_power.txt``) measures the
standard-cell power of this state against sustained full load.

Sideband
--------

Messages are 64 bits wide on a valid and ready handshake, with the opcodes
and payloads of *Poitiers-D2D interface*, section "Sideband messages". The
partner starts sweeps (``SWEEP_REQ``) and link idle, and answers alignment
and repair requests. The block sends its messages in the order it raises
them. ``sb_rx_ready`` is low for at most 4 cycles after a message is taken.
A message that the block does not expect in its current state is answered
with ``REFUSED`` and otherwise ignored.

Repair handshake
~~~~~~~~~~~~~~~~

A repair moves one module to a new lane map on a flit boundary that both
sides agree on, so that no flit is lost, repeated or reordered. The full rules
are in *Poitiers-D2D interface*, section "Repair".

1. The block sends ``REPAIR_PROP`` with flit number N (the current flit plus
   ``FLIT_LEAD``, at least 8), the module and its new map.
2. The partner answers ``REPAIR_ACK`` or ``REPAIR_NACK`` with N before it
   sends flit N. An answer in time lets the block send ``REPAIR_CONF`` and
   load the new map so that flit N is the first flit on it.
3. If ``REPAIR_CONF`` has not arrived when flit N is due, the partner holds
   flit N: it sends alignment frames from the boundary of flit N until
   ``REPAIR_CONF`` arrives, then SDM, then flit N. The block loads the new
   map during the hold and keeps ``flit_valid`` low until flit N.
4. ``REPAIR_NACK``, or flit N arriving with no hold and no ``REPAIR_ACK``,
   cancels the proposal and the old map stays.

One proposal is open at a time, and an acknowledged proposal is never
withdrawn. After ``IDLE_ENTER`` the partner answers every proposal with
``REPAIR_NACK``.

Register ring
-------------

The block is node 0x21 on a daisy-chained ring. Each frame leaves one
``ring_clk`` cycle after it arrives, and a frame taken by the node leaves as
an empty frame. The reply goes into the first empty slot (an invalid cycle or
a frame of kind 0) after the access has completed, so the management block
must leave empty slots on the ring for replies. One access is open at a
time. A further read or write to node 0x21 is answered busy (result 1) and
not executed, and must be repeated. A read of the history window is also
answered busy until the history is frozen.

The registers, the count window and the history window are listed in
*Poitiers-D2D interface*, section "Register map", and the frame format in
section "Frames".

Partner contract
----------------

The transmitter side of the link must follow these rules, or flits are lost
or misaligned.

* Alignment. On ``ALIGN_REQ``, send alignment frames on all 136 lanes, each
  64 words long (one word of AM, 0xE4, then 63 words of 0x00), and answer
  ``ALIGN_START``. Keep sending frames until ``ALIGN_DONE``, then replace the
  next frame's AM by SDM (0x1B) and start flit 0 in the following word, on
  the lane maps carried in ``ALIGN_DONE``.
* Reserved bytes. AM and SDM are reserved as flit headers. The link layer
  must never start a flit with either byte on any lane.
* Flit order. Number flits from 0 after each alignment, modulo 2^16, and send
  them back to back with no gap except a repair hold.
* Repair. Follow the handshake above. Only one proposal is open at a time,
  and an acknowledged proposal is never withdrawn.
* Training. During a sweep with the training bit set, send on each lane the
  PRBS-23 stream of *Poitiers-D2D interface*, section "Reference and
  compare", from a state that is not all zero, until ``SWEEP_DONE``. Then
  answer the alignment that follows.
* Idle. Stop the word clocks only after ``IDLE_ACK``, and restart them before
  ``IDLE_EXIT``.

Physical
--------

==================  ==============================================================
item                value
==================  ==============================================================
outline             673.92 x 168.48 um, as the LEF's SIZE gives it
south edge          PHY buses, ``wclkK`` and ``wrstK_n`` of module K on M3 and M5,
                    each under the partition pin that it connects to, lane 0
                    at the west
north edge          ``flit_data`` of module K on M5 over partition K, in bus
                    order from the west, ``core_clk`` on M7 at the centre with
                    ``core_rst_n``, ``flit_valid`` and ``flit_start`` on M5
                    beside it, and the chain ports of partition K
                    (``scan_in``, ``scan_out`` 8K to 8K+7) on M5 above it
west edge           on M4, sideband in the north third, ring in the middle
                    third, test in the south third
routing layers      partitions M1 to M5, top M1 to M7, so chip routing may
                    cross the block on M8 and M9 only
power pins          ``VDD`` and ``VSS`` straps on M7
static IR drop      3% of each rail inside the block, 1.0% in a partition and
                    2.0% at the top, measured from the M7 pins. The chip's
                    drop to those pins is outside this budget.
==================  ==============================================================

The integrator check compares every pin of the LEF with the final layout's
DEF, by layer and shape, and requires each to touch the outline.

Test
----

Modes ``func`` and ``shift`` are the only modes in the constraints. In mode
``shift``, hold ``test_mode`` and ``scan_en`` at 1 and clock ``scan_clk`` at
up to 100 MHz. ``scan_clk`` then replaces all clocks, each clock root through
its own clock multiplexer, and the root gates are held open. Hold the word
clocks low in this mode.

The block has 40 chains on ``scan_in[39:0]`` and ``scan_out[39:0]``. Each chain
is stitched by location within one clock tree, so no chain changes trees
inside the block and none needs a lockup latch. The trees differ by up to
about 200 ps in mode ``shift``, and chains of different trees meet only at
the block's ports. The chains of a partition's word tree begin with its
falling-edge flops (the PHY capture registers), so that shift moves one
register a cycle. ASAP7's scan flop has only an inverted output, so a chain
may invert its data from ``scan_in`` to ``scan_out``. The project's scan shift
simulation (``make checks-scan``) reports each chain's polarity on the final
netlists.

=================  ===========================  ===================  =================  ==============================
chains             level                        tree in mode func    flops as stitched  first flops
=================  ===========================  ===================  =================  ==============================
8K to 8K+5         partition K                  ``wclkK``            993                78 to 104 falling-edge flops
8K+6, 8K+7         partition K                  ``core_clk``         1,249              rising edge only
32 to 34, 36, 37   top                          ``core_clk``         559                rising edge only
35, 38             top                          ``core_clk``         560                rising edge only
39                 top                          ``ring_clk``         159                rising edge only
=================  ===========================  ===================  =================  ==============================

The counts are those of the stitch step in the layout logs of the final
layouts. The spare flip-flops (``spare_*``, 98 in each partition and 98 at
the top) join no chain, and their clock, scan input and scan enable are tied
low. The longest chain takes 1,249 shift cycles. The netlist gives the
order of each chain. The stitching settings are ``LMR_SCAN_CHAINS`` in
``flow/lmr_mod/config.mk`` (six chains on ``wclk``, two on ``core_clk``) and
``flow/lmr_top/config.mk`` (seven on ``core_clk``, one on ``ring_clk``,
numbered from 32).

Metal-only changes
------------------

Both levels carry spare cells for a change after tape-out that keeps the base
layers. *Poitiers-D2D specification*, section "Spare cells", gives their kinds,
number and spread. Each spare is named ``spare_cNN_KIND`` (for example
``spare_c07_nand2_1``), its inputs are tied to its cluster's
``spare_cNN_tielo`` and its outputs are open.

A change is worked out as for ECO 1 of release 1.4: synthesize the changed
RTL, and let the stages of ``eco/eco.mk`` find the change of logic against
the released final database as new cells and moved pins. Then map each new
cell onto the nearest unused spare of its kind in the level where it lies,
and the moved pins onto the spares' pins:

* A gate that a cluster lacks is built from its kinds: an AND or OR from a
  NAND or NOR and an inverter, a two-input multiplexer from the AO22 with an
  inverter on its select, an OA211 from an OAI21 and a NOR, and so on.
* A new register takes a spare flip-flop. Connect its clock pin to the
  nearest leaf net of the register's clock, and its scan data and scan enable
  into a chain of the same tree, or leave it out of the chain and list it in
  the scan check.
* Disconnect a used spare's inputs from the tie net. Leave gates that the
  change leaves driving nothing where they are, since removing a cell changes
  the base layers.
* A path with little slack takes the nearest cluster, and a spare buffer
  where the wire is long.

Only the wires then change, and the change routes the touched nets again.
Its own sign-off configuration has the level's limits and a ``[frozen]``
table on the released final layout that keeps ``base_layers`` (with
``ports``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``), with
``except`` naming exactly the spares that it uses and the reason. Its goals
bound ``cells_added`` and ``cells_removed`` at 0 and ``nets_rerouted`` at the
touched nets with some room for the neighbours that the router moves (ECO 1
moved 8 beside its 22). There is no script for the mapping yet. It comes
with the first change that needs it.

SRAM models
-----------

The eight SRAMs are the kit's ``fakeram_256x128`` (count memories ``u_countK``)
and ``fakeram7_256x34`` (history memories ``u_histK``). The kit gives them a
LEF, a typical-only Liberty and no layout. Timing through their pins was
signed off at SS and FF with the typical view and a 10% derate, so it is an
estimate, as are the SRAM hold margins and the IR drop with the SRAM powers
(3 mW for each 256x128 and 1 mW for each 256x34). Their GDS cells are empty,
and their power in the idle-power report comes from their model and is
listed apart from the standard cells. Replace them with memories of the same
footprint, pins and timing, and repeat the timing and IR drop with their
real views.

Integrator check
----------------

``make views-check`` loads the views as you would, in each mode. It reads
the technology LEF, ``lmr_top.lef`` and the mode's Liberty at one corner
(``lmr_top_ss.lib`` and ``lmr_top_ff.lib`` in mode ``func``,
``lmr_top_shift_ss.lib`` and ``lmr_top_shift_ff.lib`` in mode ``shift``),
builds a wrapper whose ports go straight to the block's pins, and times every
port that has a budget in that mode from the Liberty, with the clocks, loads,
case analysis, block-wide derates and port delays of the mode's written SDC
(``lmr_top_func.sdc`` or ``lmr_top_shift.sdc``). It then times the same ports
flat on the final layout (the routed netlists with both SPEF files), in the
project's own flat timing session, and compares the worst setup and hold
slack of each port. In mode ``shift`` the ports with a budget are
``scan_in``, ``scan_out`` and ``phyK_offset``, and the flat session holds
``scan_en`` at its loads as the sign-off does. Port delays with a reference
pin are turned into plain delays on the clock port, from the reference
register's clock arrival in the flat session, so that both sessions read the
same numbers. It also checks the LEF against the final DEF (every pin's layer
and shape, on the outline), the power pins and the obstructions on M1 to M7,
and that the LEF and the Liberty have the same pins. Both modes run to their
end, and the check fails if either fails.

A port's slack from the views may be at most 5 ps above the flat one in
either mode, half the hold uncertainty, which covers the interpolation in
the model's tables. In mode ``func`` it may be at most 30 ps below, the setup
uncertainty. The model keeps one arc for each port and clock edge, so where
a port's paths differ in their clock arrivals, the arc can join the worst
data of one path with the worst clock of another and read less slack than
any single path. In mode ``shift`` this cannot happen, because each scan
input reaches only the first flop of its chain and each scan or offset output
leaves one register. A path search from every one of these ports on the
final layouts found one register each (40 inputs, 720 outputs). Every arc is
then a single path, so mode ``shift`` allows the same 5 ps below flat timing
as above it. A model of the wrong corner, or a wrong arc, reads more slack or
far less, and fails.

On the final layouts of release 1.2 the check gave these
figures (slack from the views less flat slack, over the setup and hold
slacks of every port with a timed path):

=====  ======  ======  ===============  ===============  ==========================================
mode   corner  slacks  most above flat  most below flat  where the views read least
=====  ======  ======  ===============  ===============  ==========================================
func   SS      8,284   +1.2 ps          -18.6 ps (hold)  ``ring_in_data``, ``sb_tx_data`` (hold)
func   FF      8,284   +0.6 ps          -9.5 ps (hold)   ``ring_in_data``, ``sb_tx_data`` (hold)
shift  SS      1,520   +1.7 ps (hold)   -0.9 ps (hold)   ``scan_out`` (hold)
shift  FF      1,520   +0.7 ps (hold)   -0.3 ps          ``scan_out``, ``phyK_offset``
=====  ======  ======  ===============  ===============  ==========================================

On the views of release 1.3 the largest differences in mode ``func`` were
-18.8 ps at SS and -9.8 ps at FF (hold at ``ring_in_data``), with the views at
most 1.0 ps above flat, and in mode ``shift`` the views read at most 1.9 ps
above flat at SS and 0.7 ps at FF. The views of release 1.4 (from a fresh
clone of commit ``dcadd9c``, the top with ECO 1) gave the same figures: in mode
``func`` -18.8 ps at SS and -9.8 ps at FF, the views at most 1.0 ps above
flat, and in mode ``shift`` at most 1.9 ps above flat at SS and 0.7 ps at FF.

In mode ``func`` every interface but ``ring_in_data``, ``sb_tx_data`` and
``sb_tx_ready`` agrees within 1.5 ps. The LEF matched the DEF in all
4,243 signal pins.

``make views-check-bad`` runs the check on the FF model given as the SS one,
in each mode, and on a copy of the LEF with one pin moved by 1 um, and passes
only if all three fail. They failed with 8,263 of the 8,284 slacks out of
bounds in mode ``func``, with all 1,520 in mode ``shift`` (up to 573 ps above
flat timing in setup and 488 ps below in hold), and on the moved pin
(``core_clk``).

Reports
-------

==============================  ==============================================  =================================
report                          content                                         made by
==============================  ==============================================  =================================
``doc/reports/gray_bus.txt``    every Gray pointer bus of the four partitions,  ``make views-report-gray-bus``
                                flat at SS and FF, each bit's delay and the
                                bus's arrival spread against 700 ps and 250 ps
``doc/reports/idle_power.txt``  standard-cell power in link idle against full   ``make views-report-idle-power``
                                load, at TT, with the SRAMs listed apart
==============================  ==============================================  =================================

Both read the views' netlists and SPEF files, and each names the commit
and the inputs that it comes from.

Rebuilding the views
--------------------

Each target runs from the final layouts, which ``make signoff`` (or
``make mod-final mod-views top-final``) builds. ``make views`` makes them
first if they are missing or out of date.

=============================  ===================================================================================
target                         what it does
=============================  ===================================================================================
``make views``                 every view below, then ``doc/views`` and its manifest
``make views-gds``             the merged GDS
``make views-layout``          netlists, SPEF files and the LEF
``make views-sdc``             the written SDC files of both levels and modes, each read back
``make views-lib``             the four Liberty files
``make views-publish``         ``doc/views/MANIFEST`` and the committed copies
``make views-check``           the integrator check in modes ``func`` and ``shift`` at SS and FF
``make views-check-bad``       the check on a wrong-corner Liberty in each mode and a moved pin, which must fail
``make views-reports``         the Gray-bus and idle-power reports in ``doc/reports``
=============================  ===================================================================================

Release views
~~~~~~~~~~~~~

Each view and report names the commit that it was built from, and a work
tree with local changes is stamped "with local changes", which you cannot
check out. For a hand-off, write them in release mode::

    make views views-reports VIEWS_RELEASE=1

In release mode every step that writes a source commit (the written SDC
files, the manifest with the committed copies, and both reports) fails on a
work tree whose tracked files have local changes, and names each changed file
as ``git status --porcelain`` lists it. The same test runs before the first
long step, so a refused run stops within seconds. Untracked files do not
count, because the flow reads only files that tracked files name and the
build folder is untracked. Changes under ``doc/views`` and ``doc/reports`` do
not count either, because the run writes both afresh.

A release writes them in a fresh clone of the release commit, beside the
clean-checkout ``make signoff SIGNOFF_ARGS=--release`` run. The views and
reports then name that commit, and you commit the new ``doc/views`` and
``doc/reports`` from the clone. A tracked file that the run itself changes is
refused like any other.

Status
------

The sign-off status of each level, and each target against its measured
figure, is in the README's results table, with the run records in
``runs/``. Figures that rest on the SRAMs' typical-only models stay
estimates after sign-off, as described above.
