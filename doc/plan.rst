Poitiers-D2D specification
==========================

Poitiers-D2D is the receive side of one die-to-die adapter. It takes four PHY
modules of 34 lanes each (32 data lanes and two spares) at 8 GT/s, compares
all 1,088 received bits with a reference in each word cycle, and delivers
1,024 bits of flit data per core cycle on 128 good lanes. It runs at 1.0 GHz in
ASAP7 and is built as one top level and one hardened partition placed four
times. The ports and registers are specified in *Poitiers-D2D interface*. This
specification gives the pipelines, clocks, floorplan and budgets behind them.

Levels and sizes
----------------

=========  ===========  ===================  =============  =====================================================
level      module       instances            planned cells  contents
=========  ===========  ===================  =============  =====================================================
top        ``lmr_top``  1                    14,000         count drain, history, sweep scheduler, repair,
                                                            register ring, deskew control, flit output, idle
                                                            control and root clock gates, eight SRAMs
partition  ``lmr_mod``  4 (``u_mod0`` to     24,000 each    the receive path of one PHY module, word side and
                        ``u_mod3``, west                    core side
                        to east)
=========  ===========  ===================  =============  =====================================================

The block totals about 110,000 cells. The sizing parameter is
``DESKEW_WORDS`` (D below), legal from 1 to 4 and planned at 3; the first synthesis set it to 2. After
the first synthesis of the whole partition it is set to the legal value whose
cell count lies nearest 24,000. If no legal value comes near, the planned size
in this table is corrected, and the partition is neither padded nor cut. Each
word of D adds 272 window registers, 35 registers of flag and valid delay and
eight inputs to each of the 272 selection multiplexers, about 1,100 cells
(estimate).

Data flow
---------

Partition word side
~~~~~~~~~~~~~~~~~~~

The word side runs on the module's word clock ``wclk``. Each word carries
8 bits of each of the 34 lanes and a shadow sample of each lane, taken at the
phase that the lane's offset code selects.

=====================  ==============================================================  ===========
stage                  registers                                                       word cycles
=====================  ==============================================================  ===========
capture                ``phy_data``, ``phy_shadow`` and ``phy_valid`` at the ports,    1/2
                       on the falling edge of ``wclk``
compare, buffer write  reference select, XOR and OR per lane, elastic buffer entry     1
                       (272 data bits, 34 flags, valid, 3-bit tag), population
                       count of each lane's mask
accumulate             24-bit saturating add of the population count                   1
=====================  ==============================================================  ===========

The PHY launches each word on the rising edge of its word clock at the
block's ``wclkK`` port (see "PHY interface timing" in *Poitiers-D2D
integration notes*). The capture registers take it on the falling edge, half
a period plus the partition tree's insertion later, so that the inputs need
no hold delay, and the compare stage has the other half period. The budget at
the slow corner, from the partition pin: the input arrives at most 450 ps
after the rising edge (400 ps at the block port and 50 ps for the top's port
buffer and wire); the falling edge reaches the capture registers 500 ps plus
the insertion (about 265 ps) after it, less 30 ps of uncertainty and the scan
flop's setup of about 25 ps, which leaves about 260 ps for the partition's
input buffer and wire. Hold is checked against the falling edge half a period
earlier, and holds by about 235 ps with no delay cells. Into the next stage,
a falling-edge launch meets the next rising edge half a period later, and its
hold check is half a period away. Negative-edge scan flops lead each chain
that holds them, so that shift moves one register a cycle.

In live mode the reference is the lane's shadow word. In training mode it is
the prediction of the lane's PRBS-23 checker, and a lane whose checker has not
locked compares against an all-ones mask. A dead lane then counts 8
mismatches per word. The lock rule is given in *Poitiers-D2D interface*,
section "Reference and compare".

The count reset is one broadcast from the top to all four partitions, a toggle
with its epoch held stable beside it. Each partition synchronizes the toggle
once, and on its edge clears all 34 accumulators and starts its window counter
in the same word cycle, which makes all lanes of a module count over the same
2^``cfg_window`` valid words. The accumulators clear in the third word cycle
after the toggle changes at the pin (two synchronizer stages and the edge). At
the end of the window the accumulators are copied into the snapshot with the
epoch, and the snapshot toggle changes. After a word-side reset the edge
detector takes the synchronized toggle as its reference, and a reset alone
starts no window.

An offset command is loaded into the masked lanes in the third word cycle
after ``cfg_ofs_toggle`` changes, and its acknowledge returns through two core
stages.

Note that live mode cannot find a dead lane. A lane stuck at one level gives
a shadow sample stuck at the same level, which matches and counts nothing.
Dead lanes are found by training sweeps, in which the unlocked checker's
all-ones mask makes them fail at all 30 offsets.

Partition core side
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - stage
     - work
     - core cycles
   * - buffer read
     - one entry per cycle into the read register, lap tag checked
     - 1, after 3 to 5 in the buffer
   * - deskew
     - window of D+4 words per lane, 8 bits selected at bit offset ``o`` and
       registered, flags and valid delayed by ``o`` div 8 words
     - 1, plus ``o`` div 8 words
   * - remap, output
     - output lane j takes physical lane j + ``rmp_sel[2j+1:2j]``, and
       ``lane_data``, ``lane_valid``, ``lane_start``, ``dsk_sdm`` and
       ``flag_lanes`` are registered at the ports
     - 1
   * - marker search
     - AM compared at delays 0 to 7 on the search lane, ``dsk_found`` and
       ``dsk_phase`` registered
     - 2 after the read register
   * - drain port
     - ``acc_count`` and ``acc_epoch`` loaded from snapshot lane ``acc_lane``
     - 1

A word reaches ``lane_data`` 6 to 8 cycles after it is captured at the PHY
pins, plus ``o`` div 8 words, and ``flit_data`` one core cycle later. The
deskew is the largest unit of the partition. At D = 3 its window is 7 words of
272 bits, and it has 272 selection multiplexers of 48 inputs each.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 16 58 26

   * - unit
     - pipeline
     - latency
   * - flit output
     - ``lane_data`` of partition K is registered in its 256 of the 1,024
       flit registers along the north edge, above partition K. ``flit_valid`` and ``flit_start``
       come from the alignment and repair state.
     - 1 cycle
   * - count drain (one per module)
     - ``acc_lane`` registered, ``acc_count`` in the partition, snapshot
       operand and slot select registered, SRAM read at one edge, saturating
       add and merge from ``rd_out`` to ``wd_in``, write at the next edge. The
       SRAM's own output register is the read register.
     - first write 3 cycles after its lane is selected, 34 updates in 68
       cycles
   * - history (one per module)
     - ``flag_lanes`` registered at the top and written at the next edge, all
       four banks at one address. The trigger (mask and OR over 136 flags) is
       registered, the post-trigger count of 0 to 255 cycles runs, and all
       four banks freeze in the same cycle.
     - 2 cycles from ``flag_lanes`` to the entry
   * - sweep scheduler
     - For each offset, the code load and its acknowledge (about 6 cycles),
       ``SETTLE``, and for each window the count reset, the window, the
       snapshot toggle (about 5 cycles) and the drain (70 cycles).
     - about 8,400 cycles for a sweep at window code 7, one window per offset
       and ``SETTLE`` = 64
   * - repair
     - 255 word reads per module in two-cycle slots. The widest run of good
       offsets of each lane is tracked as its counts stream by, then the map
       of each module is built and proposed.
     - 517 cycles per module before its proposal, 510 of them in read slots
   * - register ring
     - Frames pass one register stage. An access is held with its address and
       data, synchronized into ``core_clk``, executed, and acknowledged back.
       The reply takes the first empty slot.
     - frames 1 ring cycle, a register reply ready about 4 ring cycles after
       its frame
   * - deskew control
     - Records each module's first ``dsk_found``, computes the offsets, loads
       ``dsk_offset`` and checks ``lane_start`` at two frame boundaries.
     - at most 256 cycles per attempt, then two frames
   * - sideband
     - ``sb_rx_*`` registered beside the west pins, decoder ungated,
       ``sb_tx_*`` driven from registers in order of issue.
     - 1 cycle
   * - idle control
     - Decides each gate enable one cycle ahead into an enable register beside
       its gate.
     - 1 cycle from decision to gate
   * - repair select
     - Slice K (64 bits) stands at the north edge of partition K and drives
       ``rmp_sel`` directly. Its load enable is decided a cycle early at the
       centre.
     - new map in the first word of flit N

The count address is lane-major (index = 30 lane + offset, word = index div 4,
slot = index mod 4), and 255 of the 256 words are used. During a drain the
updates of neighbouring lanes are 30 counts apart and never share a word, so
only the ring and the repair's reads can meet a drain on one word. The count
engine then serves the drain first.

Two ideas come from detector readout systems. The count reset is a single
broadcast to all modules, in the way that one bunch counter reset reaches all
front-end boards and keeps their counters in step (the thesis chapter *La
struttura di acquisizione* on the ATLAS muon spectrometer's acquisition and
level-1 trigger, section "La sincronizzazione"). The history
is a circular buffer that goes on writing for a programmed time after the
trigger, and the frozen record holds the flags on both sides of it (*Soudan 2
Data Acquisition and Trigger Electronics*, sections "Compactor Card" and
"Operation"). Its four banks share one write address, as the delay memories
of *A High-Rate FASTBUS Silicon Strip Readout System* do under one broadcast
sync (sections "Delay/Encoder (D/E)" and "Master Timing Controller (MTC)"), so
one trigger entry address serves all four modules.

Deskew sizing
-------------

The word boundaries of two modules differ by the PHY skew and by what each
elastic buffer adds when it starts. The tolerated PHY skew of D ns is 8D UI at
8 GT/s. Each buffer starts on its own core edge, which rounds the module's
phase by up to one word, and its first synchronized pointer resolves in 2 or
3 cycles, which adds up to one more. The crossing uncertainty between two
modules is therefore below two words (at most 15 UI). The latest module's
offset is its marker phase ``d_K`` of 0 to 7 bits, and each other module adds
its lead to that. The largest offset that alignment can ask for is

   8D + 15 + 7 = 8D + 22,

below 8D + 23 = 8(D+3) - 1, the largest offset ``DSK_MAX``. Offsets 0 to
8(D+3) - 1 need the 8 bits at offset 8D + 23 in the window, that is
8D + 31 bits, and the window holds D+4 words (8D + 32 bits). At D = 3 the
offsets run from 0 to 47 in a window of 7 words. The 6-bit ``dsk_offset``
covers ``DSK_MAX`` up to D = 4 (55).

Elastic buffer
--------------

The buffer has 8 entries. Each word cycle the writer writes the data, flags
and valid bit of one entry on the rising edge of that entry's gated clock.
Each entry also has a 3-bit tag, the Gray code of a phase that steps twice a
lap: to 2L, waiting for the data of lap L, on the falling edge after the
previous entry's write, half a word before this entry's write, and to 2L + 1,
holding lap L, on the falling edge after its own write. Both steps are
clocked by the entries' gated clocks, so they follow the writes that actually
happen, and each changes one bit of the tag.

The reader starts when its synchronized write pointer first shows one entry,
and from then on reads one entry every core cycle. Data, valid bit and tag
are taken into their read registers on the same core edge. The read is valid
when the tag shows the reader's lap R held. Otherwise it is reported and
dropped from ``lane_valid``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - tag of the entry read
     - result
   * - holds lap R
     - valid word
   * - waits for lap R, or holds or waits for lap R - 1
     - underflow (the entry is stale)
   * - holds or waits for lap R + 1 or R + 2
     - overflow (the entry was overwritten)

A lap two ahead cannot be told from one two behind, and counts as overflow.

A read that sees its lap held must take settled data, on both sides of the
valid window. Take the word clock's falling edge half a word (500 ps) after
its rising edge, as the constraints do, and allow 80 ps of word clock skew,
100 ps of core clock skew and 20 ps for the read registers' hold window. The
data then settles before the tag can show it held if the data's path is at
most 500 - 80 - 100 - 20 = 300 ps longer than the tag's shortest path, and the
tag shows the entry waiting before its data can change if the tag's path is
at most 300 ps longer than the data's shortest path. With the shortest paths
taken as zero, both paths are bounded at 300 ps from their launching clock
pin, and have no hold check. The two steps of one entry that lie closest
together are 1 ns apart (waiting, then holding again a word later), so with
each bit's path under 300 ps a read sees at most one bit in flight and takes
the phase before or after the step. A duty-cycle error of the word clock
comes off these margins.

The tag register has no second synchronizer stage, because a second stage
would leave ``lane_valid`` a cycle behind its word. Its paths reach only
registers and are bounded at 360 ps, which leaves about 600 ps of the cycle
for a metastable sample to resolve into either phase. Both phases are safe.
Near the middle of the window every tag is stable when it is read, so the
sample can only be metastable when the phase is near the limits below.

The wander tolerated follows from the time t from an entry's write to its
read. The write pointer changes with the write of entry 0 and reaches the
first synchronizer stage within a delay d of 0 to 700 ps. That stage takes it
at one of the next two core edges, and the reader reads entry 0 three core
cycles later, so t lies between 3 ns + d and 4 ns + d (a true fill of 3 to 5
of 8), give or take the two skews and the capturing flops' setup and hold
windows. Every later entry keeps this t until the phase moves. A read is
valid while t lies between 0.5 ns plus the tag's path and 7.5 ns plus the
tag's path.

* A word clock that moves later shortens t. The read stays valid for at
  least 3,000 - 500 - 300 - 80 - 100 - 20 = 2,000 ps of movement, taking d
  as 0 and the tag's path as 300 ps.
* A word clock that moves earlier lengthens t. The read stays valid for at
  least 7,500 - 4,000 - 700 - 80 - 100 - 20 = 2,600 ps, taking d as 700 ps and
  the tag's path as 0.

The buffer therefore tolerates at least 2 ns of phase wander each way after
the start. Beyond that, the tag of the entry read shows another phase, and
the read is reported as an overflow or an underflow and dropped from
``lane_valid``.

While the writer waits for the reader to start, after a reset or a stop of
either side, every entry's gated clock runs and clears the entries. Entry 0
then waits for lap 0, and the others hold lap 3 with their valid bit low, so
that the first step of each entry in the next run leads into lap 0. The
reader does not run while they are cleared, so the tags' changes of several
bits are never read. A cleared entry never gives a valid word. A word reset
stops the writer after the entry in hand, whose tag still takes its steps.
Until the core side has seen the reset, the reader goes on reading and takes
only entries whose tags show the lap held, whose data no longer changes.

The reader compares pointers only to start. A reader that waits whenever the
synchronized pointers are equal holds the visible fill at 1, and a small drift
then skips one read, which shifts that module by one word and reports no
error (see *Design review*, R2-1).

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 36 12 28

   * - clock
     - source and pin
     - period
     - domain
   * - ``core_clk``
     - chiplet PLL, centre of the north edge
     - 1.000 ns
     - top, core side of each partition
   * - ``wclk0`` to ``wclk3`` (``wclk`` in the partition)
     - PHY module K, south edge under the centre of partition K
     - 1.000 ns
     - word side of partition K
   * - ``ring_clk``
     - management block, west edge
     - 5.000 ns
     - ring node
   * - ``scan_clk``
     - tester, west edge
     - 10.000 ns
     - every register in mode ``shift``

The word clocks share the package reference but have unknown, wandering
phase. They are asynchronous to ``core_clk`` and to each other, and
``ring_clk`` is asynchronous to all. The PHY ports are timed on ``wclkK`` as it
arrives at the pin, which is the divided clock itself.

``core_clk`` may reach any register through the hierarchy in at most 600 ps,
with at most 100 ps of skew across the four partitions and the top. A word
clock has at most 350 ps of insertion from the partition pin and 80 ps of
skew.

A partition's own tree puts about 175 ps at SS between its ``core_clk`` pin
and its registers, and the partition's views record that figure beside the
Liberty files. The top's tree therefore does not take a partition pin as one
of its sinks, which would clock it as late as the top's registers. Each
partition's root clock gate stands at the partition's pin and is fed from
the root net through a branch of its own with two repeaters, one beside the
root buffer and one half way, so that the pin sees the clock about 175 ps
before the top's registers do. The partition's scan clock pins are fed the
same way from the scan clock's port buffer, through a buffer chain along the
partitions' north edges.

Each crossing uses ``lmr_sync`` (two stages) or a handshake whose data is
held stable, except the elastic buffer's entries, whose tags tell the reader
when their data is stable. All crossing paths, data included, are bounded by a
maximum delay of 0.7 ns, and the entries' paths by 0.3 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - crossing
     - direction
     - mechanism
   * - buffer entries
     - ``wclk`` to ``core_clk``
     - A read is taken only when the entry's Gray tag shows the reader's lap
       held, and the tag steps half a word after the entry is written and
       half a word before it is written again (see "Elastic buffer"). The
       write pointer (index and lap) crosses in Gray code through a
       synchronizer with asynchronous reset, held at zero while the reader is
       disabled, and only starts the reader.
   * - restart handshake
     - both ways
     - The reader enable goes to the word side, and the writer's stopped
       state and the word reset state go to the core side, each through
       ``lmr_sync``.
   * - count reset
     - ``core_clk`` to ``wclk``
     - ``cfg_cnt_toggle`` through ``lmr_sync``, ``cfg_cnt_epoch`` held beside it
   * - window settings
     - ``core_clk`` to ``wclk``
     - ``cfg_mode`` and ``cfg_window`` through ``lmr_sync``, changed only
       between windows
   * - snapshot
     - ``wclk`` to ``core_clk``
     - snapshot toggle through ``lmr_sync``, snapshot and epoch held until the
       next window ends
   * - offset command
     - ``core_clk`` to ``wclk`` and back
     - ``cfg_ofs_toggle`` through ``lmr_sync`` with code and mask held, the
       acknowledge level back through ``lmr_sync``
   * - register access
     - ``ring_clk`` to ``core_clk`` and back
     - request held with address and data until the acknowledge, read data
       held until the reply leaves
   * - resets
     - pin to its own domain
     - ``lmr_reset_sync``, and each side's reset state carried to the other
       through ``lmr_sync``

The Gray pointer buses also have a bit-to-bit arrival spread of at most
250 ps. Successive pointer changes leave the word side 1 ns apart and differ
in one bit. A sample reads either the old or the new pointer, as long as the
changes arrive in order. With the spread bounded at 250 ps and 80 ps of
word clock skew among the pointer registers, each change arrives at least
670 ps after the previous one. The 0.7 ns bound covers the held data. Held
data is stable from one cycle before its toggle changes, and it has settled
at the far side before the first synchronizer stage can capture the new
level.

Modes and scan
--------------

The design has two modes. In mode ``func``, ``test_mode`` and ``scan_en`` are
0. In mode ``shift`` both are 1, and a clock multiplexer (``lmr_clock_mux``) at
each clock root replaces that clock with ``scan_clk``. The partition has two
roots (``wclk`` and ``core_clk``), and the top has its ``core_clk`` and
``ring_clk`` roots. The root gates are held open by their test enable in mode
``shift``.

Because each tree is reached through its own multiplexer, two trees differ by
up to about 200 ps in mode ``shift``. A scan chain must stay within one tree
or pass a lockup latch where it changes trees. The chains are
stitched in the layout.

=============  =============================  ===========================  ===================================
chain ports    level                          clock tree                   registers per chain (estimate)
=============  =============================  ===========================  ===================================
8K to 8K+5     partition K                    ``wclk``                     about 1,000
8K+6, 8K+7     partition K                    ``core_clk``                 about 1,400
32 to 38       top                            ``core_clk``
39             top                            ``ring_clk``
=============  =============================  ===========================  ===================================

The estimates come from the register count under "Floorplan" below. The
ports of each partition's chains stand on the top's north edge above that
partition, and those of the top's own chains on its west edge.

In mode ``shift`` every register runs on ``scan_clk``, so the hold cuts of the
crossings lie inside one clock. They remove no check that shift data needs,
because no scan input, scan enable or scan output lies under a cut. A pin
under a cut is either the data input of a scan flop, whose scan enable comes
from ``scan_en`` through buffers and is 1 in this mode, or the data input of a
synchronizer's first stage, a plain flop outside the chains whose output
reaches only data inputs of scan flops and of its own later stages. The reset
inputs of the reset synchronizers are cut as well, and they are reached only
from reset ports that the tester holds during shift. At the top the cuts also
cover functional output ports, which feed no chain. You can confirm this on
each level's final netlist with ``make checks-shift-hold``, which finds the
pins from each cut's own objects, checks that the timer removes hold paths at
those pins only, and fails on any other kind of pin.

Resets
------

Registers use synchronous resets, because ASAP7 has no scan flop with
asynchronous reset. Only the reset synchronizers and the pointer synchronizer
use asynchronous-reset cells. Each reset is asserted asynchronously at its pin
and released through ``lmr_reset_sync`` in two edges of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - clears
     - what the other domains see
   * - ``core_rst_n``
     - the top and the core side of each partition, which gets it as a
       registered copy one cycle later. Maps return to lanes 0 to 31.
     - Each word side sees the reader disabled, stops writing, and restarts
       from zero when the reader is enabled again. The ring node answers busy
       while it sees the reset. Alignment agrees the maps again before
       ``flit_valid`` rises.
   * - ``wrstK_n``
     - the word side of partition K, including its checkers, accumulators,
       window, snapshot toggle, offset codes and buffer write side
     - The core side sees the word reset, disables its reader, raises
       ``sts_wrst`` and restarts with the writer. The scheduler discards and
       repeats that module's windows, and the top realigns.
   * - ``ring_rst_n``
     - the ring node
     - An access already taken by ``core_clk`` completes there, and no reply is
       sent. No access is made that the node had not taken.

The outcomes at the ports are given in *Poitiers-D2D interface*, sections
"Partition resets" and "Resets at the top". Resets may come in any order,
alone or together.

The minimum length of each reset is 4 cycles of its own clock, with that clock
running. This covers the synchronizers and handshakes for the following
reasons.

* Within its domain a reset needs one edge while asserted. Four cycles clear
  the top's registers and the registered copy sent to the partitions.
* A 4-cycle word reset keeps the synchronized reset low for about 6 ns (4
  cycles and the 2 release edges). The core side's ``lmr_sync`` samples it at
  least four times and cannot miss it. A core reset disables the reader
  directly in the core domain.
* The restart handshake then needs no minimum length. Once disabled, the
  reader stays disabled until it has seen the writer stopped, and the writer
  writes again only after it has seen the reader disabled and then enabled.
  Each level is held until the other side has seen it, and both pointers
  leave zero together.
* The count reset and offset command handshakes need no minimum length
  either. The window's edge detector follows the synchronized toggle during
  reset, and a word reset returns the codes to 0. The scheduler repeats what
  the reset cut short.
* A ring reset of 4 ring cycles (20 ns) is sampled many times by
  ``core_clk``, and the core side sees the request withdrawn.
* A core reset of 4 ns can fall between two ``ring_clk`` edges, so the ring
  node must not depend on seeing it. Its request stays raised, with address
  and data held, until the acknowledge returns, and the core side executes a
  raised request once it is out of reset.
* Two fixed counters stretch the states that the other side must see. The
  sideband ports (``sb_rx_ready``, ``sb_tx_valid``) stay low for 4 cycles after
  a core reset, which covers the registered copy sent to the partitions and
  the decoder. Idle exit holds the core side of the partitions in reset for
  16 cycles.

Note that ``acc_toggle`` and ``sts_wrst`` are synchronized separately. A word
reset can change ``acc_toggle`` up to two cycles before ``sts_wrst`` rises.
The scheduler checks ``sts_wrst`` until the last update of a drain, not only
when the snapshot toggle changes.

Root clock gates and idle power
-------------------------------

In link idle the PHY stops the word clocks while ``core_clk`` runs. Idle
power therefore comes from the root gates on ``core_clk``
(``lmr_clock_gate``). The eight gates stand at the root at the centre of the
north edge, ahead of the balanced trunk. The ring node, the sideband receiver
and idle control stay ungated.

A root gate sees the clock about 400 ps earlier than the registers that
compute its enable, which is why its enable arrives late in the cycle. Each
enable is registered in a flop placed beside its gate and clocked from the
balanced tree like the other registers. Only the short hop from that flop to
the gate is captured at the early root clock, and it has the cycle less the
400 ps, about 600 ps, for clock to output, a few micrometres of wire and the
gate's setup. The flop's input path is an ordinary full-cycle path.

Standard-cell power in link idle must be at most 15% of sustained full load.
At full load nearly all registers of the block are clocked in each cycle and
the data paths toggle with scrambled traffic. In idle the word sides have no
clock, and the gates stop all core-clock branches but the short root segment,
the enable flops, the sideband receiver, idle control and the ring node. That
is a few hundred registers, about 1% of the block's. What remains of the 15%
is leakage, which the SLVT limit holds down. The idle-power report measures
both, with the activity of the workload run for full load and of the idle run
for link idle.

Floorplan
---------

The estimate below is for the first placement. It is derived again from the
first synthesis and fixed at RTL freeze.

Partition
~~~~~~~~~

==========================================  ======================
register group at D = 3                     registers
==========================================  ======================
capture (falling edge of ``wclk``)          545
PRBS checkers and lock state                about 920
mismatch counts                             136
accumulators and snapshot                   about 1,640
window, offset codes, handshakes            about 240
elastic buffer and read register            about 2,850
deskew window, flag and valid delay         about 2,150
output and drain registers                  323
**total**                                   **about 8,800**
==========================================  ======================

The registers become scan flops of 0.36 um2 (1.35 x 0.27 um), about
3,200 um2. The other 15,200 cells are XOR, adder, multiplexer and buffer cells
that average about 0.13 um2, the size of an AO22 cell, about 2,000 um2. The
partition needs about 5,200 um2 of cells after scan and repair. At 58%
utilization that is a core of about 9,000 um2, and twice as wide as tall
gives 134 x 67 um.

Word-side logic lies along the south edge under the PHY pins, the elastic
buffer in the middle, and deskew, remap and the drain port along the north
edge. The south edge carries 717 signal pins (the PHY buses, ``wclk`` and
``wrst_n``) on 134 um, one per 0.19 um, which M3 and M5 together carry at
about 9 tracks per pin. The north edge carries 486. Pins are spread along each
edge in bus order on M3 and M5, lane 0 at the west. Routing uses M1 to M5,
and the power pins are M5 straps.

Block
~~~~~

The four partitions sit in a row along the south edge, each under its PHY
module, with channels of at most 12 um between them (about 11 um planned).
Above the row lies a strip of about 90 um, set by the 84 um height of the
count SRAM and about 3 um of rows on each side of the SRAMs. The rows below
the SRAMs hold the repair-select slices and the wires that leave the
partitions' north pins, and those above hold the clock root, its gates and
the flit output registers. A further 3 um of rows under the partitions hold
the PHY port buffers. The block is therefore 67 + 90 + 3 um and its core
margin, about 160 um tall, and four times as wide as tall gives about
640 um. The row is 4 x 134 + 3 x 11 = about 570 um wide, and the rest of the
width, about 70 um, is the west region.

A count SRAM turned on its side would cut the strip to about 25 um but make
the block more than six times as wide as tall, so the SRAMs stand upright.

======================  ====================  ============  ==========
macro                   size                  instances     total area
======================  ====================  ============  ==========
``fakeram_256x128``     16.72 x 84.0 um       4             5,620 um2
``fakeram7_256x34``     8.93 x 42.0 um        4             1,500 um2
======================  ====================  ============  ==========

The die of about 102,000 um2, less the partitions (35,900 um2) and the macros
(7,120 um2), leaves about 59,000 um2 for the top's 14,000 cells, which need
about 3,000 um2 at the partition's average cell area. The outline is set by
the SRAM height, the row's width and the aspect ratio, not by the top's
cells, and the top is placed at low density.

Above partition K stand ``u_countK`` and ``u_histK``. The SRAM pins are on one
edge in M4, and ``u_histK`` is mirrored so that its pin edge faces that of
``u_countK`` across a gap of about 22 um, which holds both engines and the SRAM
hold buffers. On the count SRAM ``rd_out`` occupies the lower half of the edge
and ``wd_in`` the upper half, about 40 um apart, and the count engine sits
between the two groups. About five hold buffers per SRAM input are budgeted,
about 3,600 of the top's cells. ``lane_data`` of partition K runs straight
north to that module's flit registers and pins, which are spread over the
width of partition K, and no module's data crosses another module's
column. The slice of the repair-select register for
module K stands at the north edge of partition K. The scheduler, repair, ring
node and sideband logic sit in the west region, next to their pins. Top
routing uses M1 to M7 and crosses the partitions on M6 and M7 only. The SRAMs
block M1 to M4, and top wires cross them on M5 to M7.

``core_clk`` enters at the centre of the north edge. The root gates stand
there, and a balanced trunk feeds the ``core_clk`` pins at the centres of the
partitions' north edges and the top's branches. Each ``wclkK`` enters
under the centre of partition K.

===========  ===========  ======================================================  ==============
level        edge         signals                                                 signal pins
===========  ===========  ======================================================  ==============
top          south        PHY buses, ``wclkK`` and ``wrstK_n`` of each module     4 x 717
top          north        flit bus, ``core_clk``, ``core_rst_n``                  1,028
top          west         sideband, ring, test                                    347
partition    south        PHY buses, ``wclk``, ``wrst_n``                         717
partition    north        every other port                                        486
===========  ===========  ======================================================  ==============

Spare cells
-----------

A fault found after tape-out is fixed in metal on spare cells that the base
layers already hold. Both levels carry clusters of spares, tied off and
placed with the design.

Kinds
~~~~~

The changes that this block is most likely to need are small ones in its
control: a state or condition of the link's, the scheduler's or the ring
node's state machine, the repair select, and the enable or clear of a count
or of the history. ECO 1 of release 1.4 (review row C-3) is the yardstick.
Its change of logic was an OR of two terms and two OA211 functions feeding
the link's state register, whose polarity the unchanged logic fixes. Built
from inverting gates, it takes 3 NOR2, 2 NAND2, 2 INV, 2 AO22 and an OAI21.
One cluster holds such a change:

==========================  =========  ======  ======================================================
kind                        cell       count   for
==========================  =========  ======  ======================================================
two-input NAND              NAND2x1    2       conditions, and an AND or OR with an inverter
two-input NOR               NOR2x1     3       conditions, a clear or reset term
AND-OR-invert               AOI21x1    1       a next-state term with a hold (``a & b | c``)
OR-AND-invert               OAI21x1    1       the same in the other polarity
inverter                    INVx1      3       polarity, and the select of a multiplexer
buffer                      BUFx2      1       a moved input with a short wire
buffer                      BUFx4      1       a moved net with a long wire or several loads
two-input multiplexer       AO22x1     2       the kit has no multiplexer cell, so an AO22 with
                                               an inverter on the select makes one
exclusive OR                XOR2xp5    1       a compare or parity bit, a count's carry
flip-flop                   SDFHx1     2       a new state bit or a delayed condition
tie-low, tie-high           TIELOx1,   1 each  tie-low holds every input of the cluster's spares,
                            TIEHIx1            tie-high gives a constant 1 to a change
==========================  =========  ======  ======================================================

A cluster is 19 cells on 8.10 um of row, 2.19 um2. The cells are RVT, the
level's main threshold voltage (about 85% of the cell area), at x1 drive,
since a metal change cannot change a cell's threshold but can use its drive
on a longer wire. The design's registers reset synchronously, and only the
reset synchronizers have an asynchronous reset. A changed reset value is
therefore a change of the D logic (for a reset to 1, an inverter and a NAND
with the domain's synchronized reset), and no spare needs an asynchronous
reset. The partitions' falling-edge capture registers only take the PHY's
data, so no falling-edge spare is kept.

Every input of a cluster's spares, the flip-flops' clock, data, scan data and
scan enable included, is tied to the cluster's tie-low cell, and every output
is left open. A spare flip-flop is therefore not on a clock tree. It loads no
leaf, adds no clock power and takes no part in the tree's balancing.
Hanging the spares on the tree instead would add 2 clock pins per cluster to
the leaves, and clock power for every unused spare.

A change that uses a spare flip-flop connects its clock pin to the nearest
leaf net of the same clock, behind the same root gate, within about 10 um.
The leaf then carries one more pin and its wire, 2 to 5 fF, which delays that
leaf's sinks by about 4 to 9 ps at SS, and the change's timing run checks hold
at every corner. The spare is a scan flop, and a register that a change adds
must join a scan chain of the same tree in the same metal change. Its scan
data input takes the ``QN`` of the chain's previous flop and its ``QN`` feeds
the next one, which adds a flop and an inversion to the chain. Its scan
enable comes from a scan-enable buffer of the same tree. The project's scan
and shift-mode checks leave out only spares whose clock a tie cell still
holds, so a spare that is clocked but left off its chain fails them.

Number and spread
~~~~~~~~~~~~~~~~~

About 1% of a level's cell area in spares is usual. Here the number follows
from the distance that a change must bridge between the logic that it changes
and the nearest cluster, the reach, taken along x plus y as the router runs.

A spare's delay grows with the wire that it drives. From the kit's wire
resistance and capacitance and the SS Liberty (``scripts/spare_wire_delay.sh``,
an estimate), the x1 gates add about 19 ps per 15 um of wire to their own 20
to 26 ps, the XOR 34 ps, and the BUFx4 6 ps. A spare gate 15 um from the
logic that it joins therefore costs about 60 to 80 ps at SS on its path, with
its input and output wires, and at 30 um about 100 to 120 ps. A change on a
path with less slack drives the long wire with the cluster's BUFx4.

=================================  ==================  ===================
                                   partition           top
=================================  ==================  ===================
cell area (release 1.4, no fill,   5,474 um2           4,574 um2
taps or spares)
registers                          8,491               4,090
reach (x plus y, every register)   15 um               30 um
clusters (run 27, T33d)            51                  49
spare area                         112 um2, 2.0%       107 um2, 2.3%
=================================  ==================  ===================

The partition's cells are dense and its registers cover the core, so the
reach sets the number, about twice what 1% of its area (25 clusters) would
give. A grid of tiles of about 18 um, and of 14 um over the core-side logic
along the north edge (deskew, remap and drain), takes 34 clusters, and 17 more
go beside the registers that it leaves out of reach, most of them in the PHY
capture along the south edge and in the elastic buffer.

The top's cells lie at low density in its west region (scheduler, repair,
ring node, sideband and idle control), between each module's SRAMs (the
count and history engines, the flit output registers and the link), in the
strip between the partitions and the SRAMs (the repair-select slices) and
in the rows along the die's edges. A cover of its registers at 30 um takes
about 36 clusters. A grid of tiles of about 55 um, and of 40 um over the west
region, takes 27, and 22 more go beside the registers that it leaves out of
reach, mostly flit output registers and the engines' operands. The clusters
keep 6 um off the macros, since the rows along an SRAM's pin edge carry its
engine's last gates and its input hold buffers.

The block then holds 553 um2 of spares, 2.1% of its cells.

Placement
~~~~~~~~~

The clusters are placed by ``flow/common/spares.tcl`` after global
placement. It finds the standard-cell rows by query of the core, the macros,
the hardened partitions and their halos, lays a grid over them, adds
clusters where the registers of the global placement lie beyond the reach of
the grid, and places each cluster's cells on free legal sites at its point.
The gates and ties are then held in place with ``dont_touch``, so that the
design's cells legalize around them and no repair resizes or removes them.
The flip-flops are only held in place, since a flip-flop under ``dont_touch``
stops the tree builder. They take no part in scan stitching, which runs
before them. Each spare is named ``spare_cNN_KIND`` (for example
``spare_c07_nand2_1``), so that the ``[frozen]`` table of a metal change can
except exactly the spares that it uses. The script prints the worst distance
from a register to its nearest cluster and stops the flow if it exceeds the
level's reach.

The sign-off takes the spares with no entry in either level's configuration:
its structure, equivalence, RTL, crossing, constraint, placement and LVS
checks passed on both levels with them (M12 and S16). The project's scan
trace, shift-mode timing session and placed-design check leave out the spare
flip-flops whose clock a tie cell holds, and fail on one that is clocked.

With its clusters the partition's routed utilization is 62.3% (run 27),
within 58% +/- 5. The top's
spares sit in rows placed at low density, and the block's die is unchanged.

Budgets
-------

Count update
~~~~~~~~~~~~

Each count update uses a fixed two-cycle slot, the read at the first edge and
the write at the second. The path from the SRAM's ``rd_out`` to its ``wd_in``
must then fit in one cycle. It carries the slot multiplexer, the 32-bit
saturating add, the merge into the 128-bit word and about 40 um of wire
between the pin groups. The slot select and the snapshot operand are registered a cycle
earlier and do not count.

   1,000 - 30 (uncertainty) - 55 (SRAM setup with derate) - 240 (SRAM clock to
   output with derate) = 675 ps

About 640 ps remain after 5% OCV. The SRAM figures come from a typical-only
model with a 10% derate, and this budget is an estimate. No flop follows
``rd_out``, because one would make the slot three cycles.

Repair select
~~~~~~~~~~~~~

The repair select must reach the remap multiplexers of all four partitions in
the same cycle. The register is split into four slices of 64 bits, each at
the north edge of its partition, which keeps the select path short. The top
takes 400 ps of the cycle for clock to output and the hop to the ``rmp_sel``
pins. The partition takes the remaining 570 ps less setup for the fan-out of
each select to 8 multiplexer bits and the 3-to-1 multiplexer into
``lane_data``, with no register between. Lanes j to j+2 lie within about 8 um
of each other (3.9 um per lane).

The distance across the block falls on the load enable. It is decided a cycle
early at the centre and reaches the 256 slice registers through one balanced
buffer tree, up to about 330 um from the centre. That path has a full cycle
less clock to output and setup, and the tree is balanced for skew between the
slices rather than for speed. The new map itself is staged well before the
flit boundary and has a full cycle from the west end to the farthest slice.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's port budgets are derived from the top's. Each level takes its
share of a path that crosses the boundary. The top registers what it receives
from a partition and drives each partition input from a register placed
near that partition's pins. Budgets count from the mean clock arrival at the
port registers, and insertion delay does not reduce them. The measured column
is filled from the first routed run of each level.

.. list-table::
   :header-rows: 1
   :widths: 22 24 18 14 14 8

   * - ports
     - partition constraint
     - top's share
     - partition's share
     - clock
     - measured
   * - ``phy_data``, ``phy_shadow``, ``phy_valid``
     - input delay 450 ps
     - 400 ps outside, 50 ps of wire
     - 520 ps
     - ``wclk``
     - not yet run
   * - ``phy_offset``
     - output delay 450 ps
     - 400 ps outside, 50 ps of wire
     - 520 ps
     - ``wclk``
     - not yet run
   * - ``lane_*``, ``dsk_sdm``, ``dsk_found``, ``dsk_phase``, ``flag_lanes``,
       ``acc_count``, ``acc_epoch``, ``acc_toggle``, ``sts_*``
     - output delay 500 ps
     - 500 ps to the top register
     - 470 ps
     - ``core_clk``
     - not yet run
   * - ``acc_lane``, ``dsk_search``, ``dsk_offset``, ``dsk_lane``,
       ``core_rst_n``
     - input delay 300 ps
     - 300 ps from the top register
     - 670 ps
     - ``core_clk``
     - not yet run
   * - ``rmp_sel``
     - input delay 400 ps
     - 400 ps from the slice register
     - 570 ps
     - ``core_clk``
     - not yet run
   * - ``cfg_cnt_*``, ``cfg_ofs_*``, ``cfg_mode``, ``cfg_window``
     - input delay 300 ps, and 0.7 ns in all to the synchronizer or the
       register that reads the held data
     - 0.3 ns
     - 0.4 ns
     - crossing
     - not yet run
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - input and output delay 3.5 ns
     - 3.0 ns outside, 0.5 ns of wire
     - 6.2 ns
     - ``scan_clk``
     - not yet run

The partition's shares on a clock are the cycle less the constraint and the
30 ps of uncertainty (300 ps on ``scan_clk``). On a crossing it is the 0.7 ns
bound less the top's share.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail in total. Because the drops of the two levels add at
the partition's power pins, it is shared as 1.0% inside a partition and 2.0%
at the top. The partition's current flows a short way from its M5 straps. The
top carries the current of the whole block across 640 um on M6 and M7 and the
SRAMs' current, taken as 3 mW for each ``fakeram_256x128`` and 1 mW for each
``fakeram7_256x34`` (16 mW in all), and it takes the larger share. The SRAM
powers are estimates, because their models give typical figures only.

Threshold voltage
~~~~~~~~~~~~~~~~~

At most 25% of the cells of each level may be SLVT. SLVT cells leak far more
than RVT cells, and leakage is most of the idle budget once the gates close.
SLVT is kept for the paths that need it, chiefly the count update, the deskew
selection and the repair select.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - target
     - limit
     - checked by
   * - setup
     - SS, 0.63 V, 100 C, with 5% OCV
     - sign-off
   * - hold
     - SS and FF
     - sign-off
   * - clock uncertainty
     - setup 30 ps on ``core_clk`` and the word clocks, 3% of the period
       elsewhere (150 ps on ``ring_clk``, 300 ps on ``scan_clk``), hold 10 ps
     - sign-off
   * - ``core_clk`` insertion and skew
     - at most 600 ps to any register through the hierarchy, at most 100 ps
       of skew across the partitions and the top
     - flat timing across the hierarchy
   * - word clock insertion and skew
     - at most 350 ps from the partition pin, at most 80 ps of skew
     - clock tree report of the partition
   * - Gray pointer buses
     - at most 700 ps of delay, at most 250 ps of bit-to-bit spread
     - sign-off (delay), Gray-bus report (spread)
   * - other crossings and asynchronous inputs
     - at most 700 ps
     - sign-off
   * - port budgets
     - PHY inputs 400 ps and outputs 400 ps on ``wclkK``, flit outputs 450 ps,
       sideband 550 ps each way, ring 2.25 ns each way, scan 3.0 ns
     - sign-off
   * - idle power
     - standard-cell power in link idle at most 15% of sustained full load
     - idle-power report
   * - threshold voltage
     - at most 25% SLVT cells
     - cell count of each level
   * - floorplan
     - partition at 58% utilization, about twice as wide as tall, block
       about four times as wide as tall, channels at most 12 um
     - floorplan check
   * - routing layers
     - partitions M1 to M5, top M1 to M7
     - sign-off
   * - static IR drop
     - at most 3% per rail, 1.0% in a partition and 2.0% at the top, SRAMs
       at 3 mW and 1 mW
     - sign-off
   * - throughput
     - ``FIGURE flit_bits_per_cycle`` at least 1,024 and
       ``FIGURE compared_bits_per_cycle`` at least 1,088 over a steady window
     - workload run

Figures on paths through the SRAM pins, the SRAM hold margins and the IR
drop with the SRAM powers rest on typical-only models and are estimates. The
measured figures are in the README's results table, and the run records in
runs/ give the reports behind them.

RTL freeze
----------

The RTL of both levels is frozen as of commit ``0539b3f``, the last RTL change,
which registered the ring handshake outputs after the crossing check found a
decode ahead of their synchronizer. From then on, an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

Repair protocol
---------------

The repair switches on a flit boundary that both sides agree on over the
sideband, so that no flit is lost, repeated or reordered. This ordering rule
is model-checked, as described in *Protocol models*.
