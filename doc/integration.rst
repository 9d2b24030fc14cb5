Poitiers-D2D integration notes
==============================

Poitiers-D2D is the receive side of one die-to-die adapter, a hard block of
about 640 x 160 um in ASAP7. It sits between the four PHY modules on its
south edge and the link layer on its north edge, with the sideband, the
register ring and test on its west edge. Port and register behaviour is
specified in *Poitiers-D2D interface*, and the design in *Poitiers-D2D
specification*.

Hand-off views
--------------

==========  ==========================================================  ============================
view        content                                                     corners and modes
==========  ==========================================================  ============================
GDS         merged layout of the top with its four partitions and
            eight SRAMs
LEF         abstract with pins, obstructions on M1 to M7 and the power
            pins
Liberty     timing model of the block                                   SS (0.63 V, 100 C) and FF
netlist     routed Verilog netlist with the scan chains stitched
SPEF        extracted parasitics of the top and of each partition       SS and FF
SDC         clocks, port budgets and crossing bounds                    modes ``func`` and ``shift``
reports     Gray-bus report and idle-power report
==========  ==========================================================  ============================

The Makefile builds these views from the routed databases. The SRAM models
are typical only and carry a 10% derate, so timing through the SRAM pins in
the Liberty views is an estimate.

Clocks
------

All registers use the rising edge of their clock.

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
because the sideband ports are synchronous to it.

Port budgets
------------

===========  ===========================================================  ======  ===========================================
interface    ports                                                        edge    budget
===========  ===========================================================  ======  ===========================================
PHY data     ``phyK_data``, ``phyK_shadow``, ``phyK_valid``               south   400 ps input delay on ``wclkK``
PHY offsets  ``phyK_offset``                                              south   400 ps output delay on ``wclkK``
flit         ``flit_data``, ``flit_valid``, ``flit_start``                north   450 ps output delay on ``core_clk``
sideband     ``sb_rx_*``, ``sb_tx_*``                                     west    550 ps input and output delay on ``core_clk``
ring         ``ring_in_*``, ``ring_out_*``                                west    2.25 ns input and output delay on ``ring_clk``
test         ``scan_in``, ``scan_out``, ``scan_en``                       west    3.0 ns in mode ``shift``
resets       ``core_rst_n``, ``wrstK_n``, ``ring_rst_n``                  (1)     asynchronous
===========  ===========================================================  ======  ===========================================

(1) ``core_rst_n`` is on the north edge beside ``core_clk``, ``wrstK_n`` on the
south edge under partition K and ``ring_rst_n`` on the west edge.

Partition K must sit under PHY module K. The 400 ps of the PHY budgets
include the chip's wires to the block's pins.

Resets
------

The resets are active low and may be asserted and released asynchronously.
Hold each one for at least 4 cycles of its clock, with that clock running. To
reset a word domain in link idle, start its clock first. The order is free,
and the resets may come alone or together.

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
   search-lane word is AM. The block lets any sweep, drain or repair proposal
   finish, closes its root gates and sends ``IDLE_ACK``.
3. After ``IDLE_ACK`` the PHY may stop the word clocks. A word clock that
   stops earlier makes its elastic buffer report underflow, and a sweep that
   is still running marks that module timed out.
4. In idle, ring accesses are served, a count or history access opening that
   unit's gate for its duration. Sideband messages other than ``IDLE_EXIT``
   are answered with ``REFUSED``.
5. Restart the word clocks before the partner sends ``IDLE_EXIT``.
   ``IDLE_EXIT`` opens the gates, restarts the elastic buffers and starts an
   alignment. A module whose clock starts late restarts by itself once its
   clock runs, and the alignment is repeated until all four modules report.

Sideband
--------

Messages are 64 bits wide on a valid and ready handshake, with the opcodes
and payloads of *Poitiers-D2D interface*, section "Sideband messages". The
partner starts sweeps (``SWEEP_REQ``) and link idle, and answers alignment
and repair requests. The block sends its messages in the order it raises
them. ``sb_rx_ready`` is low for at most 4 cycles after a message is taken.
A message that the block does not expect in its current state is answered
with ``REFUSED`` and otherwise ignored.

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
* Repair. A ``REPAIR_PROP`` names flit N, a module and its new map. Answer
  ``REPAIR_ACK`` or ``REPAIR_NACK`` with N before you send flit N. A proposal
  left unanswered until then lapses, and flit N goes on the old map. After
  ``REPAIR_ACK``, flit N is the first flit on the new map. If ``REPAIR_CONF``
  has not arrived when flit N is due, hold flit N. Send alignment frames on
  all lanes from the boundary of flit N until ``REPAIR_CONF`` arrives, then
  SDM, then flit N. Only one proposal is open at a time, and an acknowledged
  proposal is never withdrawn.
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
outline             about 640 x 160 um, the LEF gives the final size
south edge          PHY buses, ``wclkK`` and ``wrstK_n`` of module K on M3 and M5,
                    each under the partition pin that it connects to, lane 0
                    at the west
north edge          ``flit_data`` of module K on M5 over partition K, in bus
                    order from the west, ``core_clk`` on M7 at the centre with
                    ``core_rst_n``, ``flit_valid`` and ``flit_start`` beside it
west edge           on M4, sideband in the north third, ring in the middle
                    third, test in the south third
routing layers      partitions M1 to M5, top M1 to M7, so chip routing may
                    cross the block on M8 and M9 only
power pins          ``VDD`` and ``VSS`` straps on M7
static IR drop      3% of each rail inside the block, 1.0% in a partition and
                    2.0% at the top, measured from the M7 pins. The chip's
                    drop to those pins is outside this budget.
==================  ==============================================================

Test
----

Modes ``func`` and ``shift`` are the only modes in the constraints. In mode
``shift``, hold ``test_mode`` and ``scan_en`` at 1 and clock ``scan_clk`` at
up to 100 MHz. ``scan_clk`` then replaces all clocks and the root gates are
held open. The block has 40 chains on ``scan_in[39:0]`` and
``scan_out[39:0]``. Chains 8K to 8K+7 run through partition K, 32 to 38
through the top's ``core_clk`` tree and 39 through its ``ring_clk`` tree. The
netlist gives the order and length of each chain.

Status
------

The sign-off status of each level, and each target against its measured
figure, is in the README's results table, with the run records in runs/.
Until that table shows sign-off passing at both levels, treat the views as
preliminary. Figures that rest on the SRAMs' typical-only models stay
estimates after sign-off: timing through the SRAM pins, the SRAM hold
margins and the IR drop with the SRAM powers (3 mW for each 256x128 and
1 mW for each 256x34).
