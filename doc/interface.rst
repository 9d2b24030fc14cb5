Poitiers-D2D interface
======================

Poitiers-D2D is the receive side of one die-to-die adapter. This document gives
what you see at the ports and in the registers of the top level ``lmr_top`` and
of the partition ``lmr_mod``, fully enough to build a testbench from it. The
plan (see *Poitiers-D2D specification*) gives the pipelines and the reasons.

Conventions
-----------

``K`` is the module index 0 to 3, west to east. ``L`` is a physical lane 0 to
33 and ``j`` an output lane 0 to 31. Lane ``L`` of a 272-bit PHY bus occupies
bits ``8L+7`` to ``8L``. Bit 0 of a lane word is the first bit on the wire.
All control ports are active high unless the name ends in ``_n``. A toggle
carries an event as a change of level. Data held beside a toggle stays stable
from one cycle before the toggle changes until the next change.

Parameters of ``lmr_mod`` (fixed in the RTL, never overridden):

======================  =========  ==============================================
name                    value      meaning
======================  =========  ==============================================
``DESKEW_WORDS``        2          tolerated module-to-module skew in words (ns)
``DSK_WINDOW``          D+4        words kept per lane in the deskew window
``DSK_MAX``             8(D+3)-1   largest bit offset
======================  =========  ==============================================

``D`` stands for ``DESKEW_WORDS``. With D = 2 the window is 6 words and the
largest offset 39. The window was widened from the first plan's D+3 words (see
*Design review*, DR-10). D was set to 2 after the first synthesis because that
value gives the cell count nearest the plan's 24,000 (see *Poitiers-D2D
specification*, Levels and sizes).

Top-level ports
---------------

========================  ===  ========  =====================================================
port                      dir  clock     function
========================  ===  ========  =====================================================
``core_clk``              in             core clock, 1.0 GHz
``core_rst_n``            in   async     core reset, asserted asynchronously
``wclkK``                 in             word clock of module K, 1.0 GHz
``wrstK_n``               in   async     word-domain reset of module K
``phyK_data[271:0]``      in   wclkK     main samples, 34 lanes of 8 bits
``phyK_shadow[271:0]``    in   wclkK     shadow samples at the lane's offset code
``phyK_valid``            in   wclkK     the PHY's word is valid
``phyK_offset[169:0]``    out  wclkK     offset code of lane L at bits 5L+4 to 5L (0 to 29)
``flit_data[1023:0]``     out  core_clk  flit data, module K at bits 256K+255 to 256K
``flit_valid``            out  core_clk  ``flit_data`` holds half of a flit
``flit_start``            out  core_clk  first half of a flit
``sb_rx_valid``           in   core_clk  sideband message from the partner
``sb_rx_data[63:0]``      in   core_clk
``sb_rx_ready``           out  core_clk  the message is taken when valid and ready are both high
``sb_tx_valid``           out  core_clk  sideband message to the partner
``sb_tx_data[63:0]``      out  core_clk
``sb_tx_ready``           in   core_clk
``ring_clk``              in             ring clock, 200 MHz
``ring_rst_n``            in   async     ring reset
``ring_in_valid``         in   ring_clk  a frame arrives
``ring_in_data[63:0]``    in   ring_clk
``ring_out_valid``        out  ring_clk  a frame leaves
``ring_out_data[63:0]``   out  ring_clk
``scan_clk``              in             scan clock, 100 MHz, mode ``shift`` only
``test_mode``             in   static    1 in mode ``shift``
``scan_en``               in   scan_clk  1 in mode ``shift``
``scan_in[39:0]``         in   scan_clk  chain inputs
``scan_out[39:0]``        out  scan_clk  chain outputs
========================  ===  ========  =====================================================

Output lane ``j`` of module ``K`` is ``flit_data[256K+8j+7 : 256K+8j]``. A flit
is 256 bytes and takes two core cycles, ``flit_start`` high on the first.
``flit_valid`` and ``flit_start`` are low between flits and while the link is
not in data mode. ``flit_data`` is loaded from the four partitions' ``lane_data``
in every cycle, valid or not.

Scan chains 8K to 8K+7 run through partition K (0 to 5 on its word clock tree,
6 and 7 on its core clock tree). Chains 32 to 38 run through the top's
``core_clk`` tree and chain 39 through its ``ring_clk`` tree. In the RTL the
``scan_out`` bits are driven low; the chains are stitched in the layout.

Partition ports
---------------

======================  ===  ========  =====================================================
port                    dir  clock     function
======================  ===  ========  =====================================================
``wclk``, ``wrst_n``    in             word clock and reset of this module
``phy_data[271:0]``     in   wclk      as ``phyK_data``
``phy_shadow[271:0]``   in   wclk      as ``phyK_shadow``
``phy_valid``           in   wclk      as ``phyK_valid``
``phy_offset[169:0]``   out  wclk      as ``phyK_offset``
``core_clk``            in             core clock from the top's gated branch
``core_rst_n``          in   core_clk  synchronous reset, registered at the top
``lane_data[255:0]``    out  core_clk  deskewed and remapped lanes, registered
``lane_valid``          out  core_clk  ``lane_data`` carries a word read in order
``lane_start``          out  core_clk  the search lane's aligned word is the marker AM
``dsk_sdm``             out  core_clk  the search lane's aligned word is the marker SDM
``flag_lanes[33:0]``    out  core_clk  mismatch flags, delayed with the data
``acc_lane[5:0]``       in   core_clk  lane whose snapshot is read
``acc_count[23:0]``     out  core_clk  snapshot of ``acc_lane``, one cycle later
``acc_epoch[3:0]``      out  core_clk  epoch of the snapshot
``acc_toggle``          out  core_clk  changes when a new snapshot is ready
``cfg_mode``            in   static    0 live (shadow reference), 1 training (PRBS reference)
``cfg_window[4:0]``     in   static    window length 2^cfg_window words, 7 to 20
``cfg_cnt_toggle``      in   core_clk  count reset broadcast
``cfg_cnt_epoch[3:0]``  in   core_clk  held beside ``cfg_cnt_toggle``
``cfg_ofs_toggle``      in   core_clk  offset command
``cfg_ofs_code[4:0]``   in   core_clk  held beside ``cfg_ofs_toggle``
``cfg_ofs_mask[33:0]``  in   core_clk  held beside ``cfg_ofs_toggle``
``sts_ofs_ack``         out  core_clk  follows ``cfg_ofs_toggle`` once the codes are loaded
``dsk_offset[5:0]``     in   static    bit offset 0 to ``DSK_MAX``
``dsk_lane[5:0]``       in   static    physical search lane
``dsk_search``          in   core_clk  search for the marker AM
``dsk_found``           out  core_clk  one-cycle pulse: AM found
``dsk_phase[2:0]``      out  core_clk  delay of the AM found, 0 to 7 bits
``rmp_sel[63:0]``       in   core_clk  remap select of output lane j at bits 2j+1 to 2j
``sts_running``         out  core_clk  the elastic buffer is reading
``sts_wrst``            out  core_clk  the word side is in reset or not yet restarted
``sts_eb_overflow``     out  core_clk  one-cycle pulse: an entry read was overwritten
``sts_eb_underflow``    out  core_clk  one-cycle pulse: an entry read was stale
``scan_clk``            in             scan clock
``test_mode``           in   static    selects ``scan_clk`` on both roots
``scan_en``             in   scan_clk  shift enable
``scan_in[7:0]``        in   scan_clk
``scan_out[7:0]``       out  scan_clk  driven low in the RTL
======================  ===  ========  =====================================================

"static" inputs are changed only while the logic that reads them is idle, as
the top's control guarantees: ``cfg_mode`` and ``cfg_window`` only between
windows, ``dsk_offset`` and ``dsk_lane`` only while ``flit_valid`` is low.

Measurement
-----------

Reference and compare
~~~~~~~~~~~~~~~~~~~~~

In live mode each lane compares its main word with its shadow word. In
training mode it compares the main word with a PRBS-23 reference, s[n] = s[n-2]
xor s[n-5] xor s[n-8] xor s[n-16] xor s[n-21] xor s[n-23], where s is the
lane's bit stream in wire order. The mismatch mask of a lane is the XOR of the
two words; its flag is the OR of the mask.

Each lane's checker locks as follows. It loads its state from the last 23
received bits every word until that state is not all zero and the next four
words (32 bits) match its prediction. It then free-runs and is locked. While a
lane is not locked, its mask is all ones in training mode, so a dead lane
counts 8 mismatches per word. The checker advances only on valid words. A
word with ``phyK_valid`` low carries no bits of the lane streams. A
lane loses lock only on a word-side reset or a change of ``cfg_mode``.

Window and snapshot
~~~~~~~~~~~~~~~~~~~

A change of ``cfg_cnt_toggle``, synchronized once in the word domain, starts
one window in that module: it clears the 34 accumulators, samples
``cfg_cnt_epoch`` and counts 2^``cfg_window`` valid words. Each valid word
adds the population count of every lane's mask to its 24-bit accumulator,
which saturates at 2^24-1. At the end of the window the accumulators are
copied into the snapshot with the epoch and ``acc_toggle`` changes on the core
side. The snapshot then holds until the next window ends. After a word-side
reset the edge detector takes the synchronized toggle as its reference, so a
reset never starts a window.

Drain port
~~~~~~~~~~

``acc_count`` and ``acc_epoch`` are core-side registers loaded every cycle from
the snapshot lane ``acc_lane``. They are valid from the second core cycle after
``acc_toggle`` changes, until the next count reset is issued. The snapshot has
no reset, so ``acc_count`` is unknown until the first window ends after power-up,
and it is data, never control.

Offset codes
~~~~~~~~~~~~

A change of ``cfg_ofs_toggle`` loads ``cfg_ofs_code`` into the offset register
of every lane set in ``cfg_ofs_mask``, after which ``sts_ofs_ack`` takes the
toggle's new level. A word-side reset returns every code to 0.

Elastic buffer
~~~~~~~~~~~~~~

Every word-clock cycle, once both sides are out of reset, the word side writes
one entry (272 data bits, 34 flags and the valid bit) into the 8-entry buffer.
The entry's 3-bit tag shows the lap that the entry holds or waits for, and
steps half a word before and half a word after each write (see
*Poitiers-D2D specification*, section "Elastic buffer"). The core side starts
reading when the synchronized write pointer first differs from its own, and
from then on reads one entry every core cycle. A read is taken only when the
tag shows the reader's lap held. An entry that waits for the reader's lap, or
holds or waits for the lap before it, is stale (``sts_eb_underflow``). One
that holds or waits for one of the next two laps was overwritten
(``sts_eb_overflow``).
Either error drops ``lane_valid`` for that word. The true fill at the start is
three to five entries, so at least 2 ns of phase wander in either direction is
tolerated after the start. The write pointer is the only Gray bus of the
partition: nothing on the word side reads the read pointer, so it does not
cross.

Deskew and remap
~~~~~~~~~~~~~~~~

The core side keeps the last ``DSK_WINDOW`` words of every lane. At bit offset
``o`` each output lane word is the 8 bits of the lane's stream delayed by ``o``
bits. ``lane_valid`` and the flags are delayed by ``o`` div 8 words. An offset above
``DSK_MAX`` keeps ``lane_valid`` low.

While ``dsk_search`` is high, the partition looks for the marker AM (0xE4) in
the search lane at delays 0 to 7 and pulses ``dsk_found`` with the delay in
``dsk_phase`` each time it appears there. ``lane_start`` and ``dsk_sdm`` report
AM and SDM (0x1B) in the search lane's aligned word, registered with
``lane_data``. ``lane_start``, ``dsk_sdm``, ``dsk_found`` and the flags rise only
on valid words. A ``dsk_lane`` above 33 never matches.

Output lane j carries physical lane j + ``rmp_sel[2j+1:2j]`` (0, 1 or 2; code 3
reads as 2). The selects are applied in the cycle before ``lane_data`` is
registered, with no register inside the partition.

Partition resets
~~~~~~~~~~~~~~~~

``wrst_n`` resets the word side: PRBS checkers, accumulators, window, snapshot
toggle, offset codes and the buffer's write side. ``core_rst_n`` resets the core
side: read side, deskew window, search, drain registers and ``lane_valid``. The
state of each side's reset is carried to the other through a synchronizer.
After either reset both pointers restart from zero, the write side waits until
it has seen the core side in reset and then out of it, and ``sts_wrst`` is high
from the time the core side sees a word reset until the word side writes
again. The minimum length of each reset is 4 cycles of its own clock.

Top level: data mode and alignment
----------------------------------

Markers
~~~~~~~

The partner sends alignment frames of 64 words on every lane: one word AM
(0xE4) followed by 63 words of 0x00. AM and SDM (0x1B) are reserved: the link
layer never starts a flit with either byte on any lane.

Alignment
~~~~~~~~~

1. The top sends ``ALIGN_REQ``. The partner answers ``ALIGN_START`` once it
   has sent at least one whole alignment frame on every lane, so that the
   search sees no older data.
2. On ``ALIGN_START`` the top raises ``dsk_search`` in all four partitions and
   records, for each module, the core cycle ``c`` and delay ``d`` of its first
   ``dsk_found``. Cycles are taken modulo the 64-word frame.
3. With ``c_last`` the latest of the four cycles, module K gets the offset
   ``d_K + 8 (c_last - c_K)``. If an offset exceeds ``DSK_MAX`` or a module does
   not report within 256 cycles, the attempt fails (see failures below).
4. The top loads the offsets and checks that all four ``lane_start`` rise in
   the same cycle at two frame boundaries in a row. It then sends
   ``ALIGN_DONE`` with the lane maps of all four modules.
5. The partner replaces the next frame's AM by SDM and starts flit 0 in the
   following word. The top raises ``flit_valid`` with flit 0.

The search lane of module K is the physical lane that output lane 0 uses under
the module's current map. It changes only while ``flit_valid`` is low. After
a repair without a hold it can therefore be a skipped lane until the next
alignment. The partner sends 0x00 on a skipped lane, except that alignment
frames and SDM go on all 34 lanes, so holds and stops are still seen there.

After a reset or an idle exit the top sends ``ALIGN_REQ`` once all four
partitions show ``sts_running`` and none shows ``sts_wrst``. It waits for
``ALIGN_START`` without a time limit. An ``ALIGN_START`` taken after
``ALIGN_REQ`` is raised answers it, even before the partner has taken the
request. The marker cycles of step 2 are taken
relative to module 0, as signed differences modulo 64. The check of step 4
ignores the first 16 cycles after the offsets are loaded. It fails on a
``lane_start`` in only some modules, on ``lane_valid`` low, on a second
boundary that does not come exactly 64 cycles after the first, or when 272
cycles pass without both. The wait for SDM fails on an SDM in only some
modules, or after 4,096 cycles without one once ``ALIGN_DONE`` has left. Each
failure is counted in ``ERRORS`` and followed by the same reset as a loss
(next paragraph), after which the top sends ``ALIGN_REQ`` again. A failure in
the same cycle as a forced alignment (``CONTROL`` [0]) or the link's stop for
``IDLE_ENTER`` follows that request instead, without the reset. A forced
alignment abandons the attempt in progress, as a word reset does, so a failure
in the cycle in which either acts is not counted. A training
sweep cannot start in such a cycle, because ``SWEEP_REQ`` is taken only in
data mode, in the link's reset and before ``ALIGN_START``.

In data mode, ``lane_valid`` low in any module, a rising ``sts_wrst``, or AM at
a flit boundary in only some modules lowers ``flit_valid`` in the next cycle,
even in the middle of a flit. The top then resets the core side of every
partition for 16 cycles, which restarts every elastic buffer, and realigns.
It sends ``ALIGN_REQ`` only after that reset has ended and all four
partitions show ``sts_running``. The same applies during a hold. The reset
waits until no drain is running, and a sweep discards the windows that it
cuts.

Word clock stopped outside idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Outside link idle the PHY can stop a module's word clock, for a retrain or a
clock switch, and start it again without a pulse on ``wrstK_n``. The block
then returns to data mode by itself. A stop outside idle must last at least 8
word cycles, or be followed by a pulse on ``wrstK_n``.

While the clock is stopped, the module's reader goes on reading entries that
are no longer written. They read as stale or overwritten, which sets the
module's bits in ``ERRORS`` [7:0] and keeps ``lane_valid`` low. Because the
tag counts four laps, the seven entries that still show a lap held match the
reader's lap again once in four laps, 7 of every 32 such reads, and give old
words with ``lane_valid`` high. None of them reaches ``flit_data`` with
``flit_valid`` high, because the first stale read comes earlier and ends the
stream.

In data mode or a hold, the stop is a loss as described above. During an
alignment the attempt in progress fails by the rules above, in practice by the
search's time-out, by ``lane_valid`` low in the check, or by SDM in only some
modules. The reset that follows the loss or the failure restarts every
elastic buffer. After that reset a partition whose word clock is stopped
cannot restart its buffer or show ``sts_running``, so no ``ALIGN_REQ`` leaves
while a word clock is stopped, and ``STATUS`` shows link state 0 meanwhile.
Note that a forced alignment (``CONTROL`` [0]) resets no partition. Forced
during a stop while the link is aligning, it sends ``ALIGN_REQ`` at once, and
that attempt fails and is
followed by the reset. It thus adds one attempt, and 531 cycles plus the
partner's answers to the bounds below.

Once the clock runs again, the buffer restarts through its restart handshake
and the link realigns. An alignment attempt takes at most 531 cycles of its
own (256 of search, 3 for the offsets and 272 of check), plus the partner's
answers: ``ALIGN_START`` after ``ALIGN_REQ``, and SDM after ``ALIGN_DONE``,
which must come within the 4,096-cycle limit. From a failed attempt to the
next ``ALIGN_REQ``, the reset and the restart take at most 64 cycles, and up to
68 cycles more while a drain runs. A word reset abandons the attempt in
progress at once, since ``sts_wrst`` rises. Counted in ``core_clk`` cycles from
the first word clock edge, or from the end of a word reset, flit 0 reaches
``flit_data`` within these bounds, to which you add the partner's answers in
each attempt:

==============  ===============================  =============  ==========================
restart         attempts                         ``ALIGN_REQ``  flit 0 within (cycles)
==============  ===============================  =============  ==========================
no word reset   the one in progress, which can   at most 2      2 x 531 + 64 = 1,126
                still fail, and one more
word reset      the first after the reset        1              531 + 64 = 595
==============  ===============================  =============  ==========================

The flits after the recovery are numbered from 0, as after any alignment, and
none is lost, repeated or reordered. Each failed attempt counts in ``ERRORS``
[23:20], but for one that a forced alignment or a word reset abandons.

Flit numbers
~~~~~~~~~~~~

Flits are numbered from 0 after each alignment, modulo 2^16, and follow each
other with no gap except a repair hold (below). ``FLIT_COUNT`` reads the number
of the flit on ``flit_data`` while ``flit_valid`` is high, and otherwise the
number of the next flit, which is 0 outside data mode and a hold.

Sideband messages
-----------------

Every message is 64 bits: ``[63:56]`` opcode and ``[55:0]`` payload, unused bits
zero. ``sb_rx_ready`` is high whenever the receiver can take a message; it is
low for at most 4 cycles after a message is taken. Transmit messages leave in
the order they were raised. ``sb_tx_valid`` stays high until the message is
taken, and only bits [15:0] of a waiting ``REPAIR_PROP`` may change meanwhile.
While ``sb_tx_valid`` is low, ``sb_tx_data`` holds the last message taken (zero
after reset); after a ``REPAIR_PROP`` its bits [15:0] keep showing the current
flit plus ``FLIT_LEAD``.

=======  ================  ====  ===================================================
opcode   name              dir   payload
=======  ================  ====  ===================================================
0x01     ``ALIGN_START``   rx    none
0x03     ``REPAIR_ACK``    rx    ``[15:0]`` flit number N
0x04     ``REPAIR_NACK``   rx    ``[15:0]`` flit number N
0x05     ``SWEEP_REQ``     rx    see below
0x06     ``IDLE_ENTER``    rx    ``[15:0]`` first flit not sent
0x07     ``IDLE_EXIT``     rx    none
0x81     ``ALIGN_REQ``     tx    none
0x82     ``ALIGN_DONE``    tx    ``[47:0]`` maps: module K at ``[12K+11:12K]``, skipped lanes a ``[5:0]`` < b ``[11:6]``
0x83     ``REPAIR_PROP``   tx    ``[15:0]`` flit N, ``[27:16]`` map as above, ``[29:28]`` module
0x84     ``REPAIR_CONF``   tx    ``[15:0]`` flit N
0x85     ``SWEEP_DONE``    tx    ``[3:0]`` modules timed out, ``[7:4]`` modules of the module mask whose word side was reset during the sweep, ``[15:8]`` bad lanes found, ``[16]`` repair proposed
0x86     ``IDLE_ACK``      tx    none
0x8F     ``REFUSED``       tx    ``[7:0]`` opcode refused
=======  ================  ====  ===================================================

``SWEEP_REQ`` payload: ``[33:0]`` lane mask, ``[37:34]`` module mask, ``[38]``
training mode, ``[43:39]`` window code (7 to 20), ``[47:44]`` windows per offset
minus one, ``[48]`` replace, ``[49]`` repair after the sweep.

A message that the current state does not expect is answered with
``REFUSED`` and otherwise ignored. ``SWEEP_REQ`` is expected only in data mode,
in reset, or while ``ALIGN_REQ`` is pending or the top waits for
``ALIGN_START``, and with no sweep or repair active. ``IDLE_ENTER`` is expected only outside idle,
and ``IDLE_EXIT`` only in idle. Unknown opcodes are refused, and unused payload
bits are not checked. At most two refusals wait behind the message offered
on ``sb_tx``; a further one is dropped. ``sb_rx_ready`` is low for 2 cycles after each message.

``SWEEP_DONE`` bit [16] is set if any module's map will change. Bits [15:8]
count the bad lanes found, saturating at 255.

Sweep
-----

For each offset code 0 to 29 in turn, the scheduler

1. loads the code into the masked lanes of the masked modules and waits for
   every ``sts_ofs_ack``,
2. waits ``SETTLE`` cycles,
3. for each window of the offset, issues a count reset with the next epoch and
   waits for every masked module's snapshot of that epoch, then drains it.

A drain adds every masked lane's snapshot to count[lane][offset]. With
``replace`` set, the first window at each offset writes the snapshot in place
of the sum, so the stored counts hold this sweep alone. A module whose word
side was reset between the offset load and its snapshot (``sts_wrst``) has the
offset's windows discarded and repeated, with its codes reloaded, at most
three times; one whose snapshot of the current epoch does not come within
2^``cfg_window`` + 1024 cycles is marked timed out and skipped for the rest of
the sweep. After code 29 the scheduler loads ``HOME_CODE`` into the masked
lanes, sends ``SWEEP_DONE`` and, with ``repair`` set, runs the repair.

A training sweep lowers ``flit_valid`` at a flit boundary at most 8 cycles
after ``sb_rx`` takes ``SWEEP_REQ``, and realigns at its end.
``cfg_mode`` returns to live at the end of every sweep.

Epochs run from 1 to 15 and skip 0. An offset acknowledge that does not come
within 1,024 cycles counts as a timeout of that module. A window code outside
7 to 20 is taken as the nearest of the two. A drain updates only the masked
lanes but always takes 68 cycles. A module that times out, or whose window is
discarded a fourth time at one offset, leaves the sweep and the repair, and
``HOME_CODE`` goes only to the modules still in the sweep. Change ``SETTLE``,
``THRESHOLD``, ``MIN_RUN`` and ``HOME_CODE`` only while ``STATUS`` [3] and [4]
are 0.

An offset acknowledge that timed out stays outstanding until the module's word
clock runs again. While a module's ``sts_ofs_ack`` differs from its
``cfg_ofs_toggle``, the scheduler changes neither that toggle nor the module's
``cfg_ofs_code`` and ``cfg_ofs_mask``: the module, once its clock runs, loads
the code of the command that timed out and acknowledges it. A module whose
acknowledge is still outstanding when a later sweep loads its first code
takes no code: it counts a timeout at once (``ERRORS``
[11:8]), is reported in ``SWEEP_DONE`` as timed out, and stays out of that
sweep and its repair. Counts are never credited to a module for an offset
that it has not acknowledged. A window is
discarded when ``sts_wrst`` rises after the code load and before the window's
drain has ended; windows already drained at that offset are kept. A drain that
meets a word reset stops after the slot in progress and keeps the lanes already
written; the repeated window then drains only the remaining lanes, so each lane
gets exactly one window. The repair's
analysis runs before ``SWEEP_DONE``, and its proposals start after
``SWEEP_DONE`` has been accepted. Maps change without a proposal while no flits
flow (waiting for alignment, in a training sweep, or in idle); the next
``ALIGN_DONE`` carries them.

Repair
------

A repair is made only for a module whose sweep had all 34 lanes in its lane
mask; the other modules keep their maps. For each lane of such a module the
repair reads the 30 counts and finds
the widest run of consecutive offsets whose counts are at most ``THRESHOLD``.
A run does not wrap from offset 29 to offset 0.
The lane is bad when that run is narrower than ``MIN_RUN``. The new map of a
module skips its bad lanes, and where fewer than two are bad, the highest
numbered lanes that are not bad. A module with more than two bad lanes keeps
its map and sets its status bit. For each module whose map changes, one at a
time:

1. When ``sb_tx_ready`` accepts ``REPAIR_PROP``, its flit number N is the
   current flit (the one ``FLIT_COUNT`` shows in that cycle) plus
   ``FLIT_LEAD``. A ``FLIT_LEAD`` below 8 is taken as 8.
2. A ``REPAIR_ACK`` taken by ``sb_rx`` in cycle a is in time when
   ``FLIT_COUNT`` in cycle a+2 is at most N-2. With flits back to back that is
   at least 5 cycles before the first half of flit N would reach
   ``flit_data``. The top then sends
   ``REPAIR_CONF`` and loads the module's new map so that flit N is the first
   flit on it.
3. The partner holds flit N until it has received ``REPAIR_CONF``. While it
   holds, it sends alignment frames beginning at the boundary of flit N, then
   SDM, then flit N. A ``REPAIR_ACK`` that is not in time but comes before the
   boundary of flit N, or during the hold, gets ``REPAIR_CONF`` at once. The
   top recognises the hold by AM on the search lane at the boundary of flit N,
   loads the new map during it, and keeps ``flit_valid`` low until flit N.
4. On ``REPAIR_NACK``, or when flit N arrives with no hold and no
   ``REPAIR_ACK``, the proposal is cancelled and the old map stays.

Answers carry the N of the proposal that they answer. A ``REPAIR_ACK`` or
``REPAIR_NACK`` with the N of the open proposal answers it. A ``REPAIR_NACK``
with another N, or with no proposal open, is late and is consumed silently, in
idle too. A ``REPAIR_ACK`` with another N, or with no proposal open, is
answered ``REFUSED``. An acknowledged proposal is never cancelled. It stays open until flit N
starts, until its hold ends with SDM, or until flits stop, and only then may
the next proposal be sent. Only one proposal is open at a time. A realignment
cancels an unanswered proposal and keeps an acknowledged one, whose map the
next ``ALIGN_DONE`` carries. A loss cancels an unanswered proposal when flits
stop, and a ``REPAIR_ACK`` taken after that is refused.

The partner must answer every ``REPAIR_PROP`` exactly once. It may acknowledge
only while it has not sent flit N, and answers ``REPAIR_NACK`` otherwise. It
holds only at flit N of a proposal that it has acknowledged. Once it has sent
``IDLE_ENTER`` it answers every proposal with ``REPAIR_NACK``, and it never
stops early for idle at flit N of a proposal that it has acknowledged. Send one
``IDLE_ENTER`` for each idle entry.

Idle
----

On ``IDLE_ENTER`` with flit number M, ``flit_valid`` falls at flit M, or at the
first flit boundary whose search-lane word is AM if that comes first. An
``IDLE_ENTER`` taken in cycle a stops the stream at M when ``FLIT_COUNT`` in
cycle a+4 is at most M-1; a later one relies on the partner's AM. An AM at
the boundary of flit N of an open proposal is taken as a hold. The hold of an
acknowledged proposal is never the stop for idle. Flits N to M-1 follow its
SDM on the new map, and only an M equal to N stops the stream in the hold. If
``REPAIR_NACK`` follows the AM of a proposal that had no answer yet, the AM
was the stop for idle: the proposal is cancelled and no flit has passed on
the new map. An AM at any other flit boundary stops the stream for idle even
before ``IDLE_ENTER`` arrives.

Once ``flit_valid`` has fallen for idle, an open proposal closes when its
answer arrives: ``REPAIR_ACK`` gets ``REPAIR_CONF`` and the new map is kept,
``REPAIR_NACK`` keeps the old one. An acknowledged proposal whose flit N has
not arrived closes with the new map. The ``ALIGN_DONE`` after the idle carries
the maps in force.

The top then waits until ``IDLE_ENTER`` has arrived and no sweep, drain or
proposal is active, closes the root clock gates and sends ``IDLE_ACK``. In
idle, a ring access to a count or history SRAM opens that unit's gate for the
access and closes it after the reply. Any message but ``IDLE_EXIT`` and a late
``REPAIR_NACK`` is answered with ``REFUSED``. ``IDLE_EXIT`` opens the gates,
resets the core side of every partition for 16 cycles and starts an
alignment. The PHY must run every word clock before the partner sends
``IDLE_EXIT``, so that each write side sees that reset. An ``IDLE_ENTER``
taken before ``ALIGN_DONE`` ends the alignment, and ``IDLE_EXIT`` starts a new
one. An ``IDLE_ENTER`` taken after ``ALIGN_DONE`` but before the SDM that
starts flit 0 names a flit of the new numbering.

Register ring
-------------

Frames
~~~~~~

A frame is a valid cycle of ``ring_in_data``:

==========  ==========  =========================================
bits        field       values
==========  ==========  =========================================
[63:62]     kind        0 empty, 1 read, 2 write, 3 reply
[61:56]     node        this block answers to node 0x21
[55:54]     result      in a reply: 0 done, 1 busy, 2 bad address
[53:32]     address     register address, 22 bits
[31:0]      data        write data, or read data in a reply
==========  ==========  =========================================

Every frame and every empty cycle leaves on ``ring_out_*`` one ``ring_clk``
cycle after it arrives; in a cycle that carries no reply and takes no frame,
``ring_out_data`` is ``ring_in_data`` of the cycle before, valid or not. A read or write to node 0x21 is taken, and a valid
all-zero frame (kind 0) leaves in its place. Replies, busy ones too, carry node
0x21, the access's address and its data. A reply leaves 6 to 7 ring cycles
after its request when no drain is running; a count access waits behind a
running drain of up to 70 core cycles, and behind the repair's scan of its
module for up to 590 (510 of reads, with a drain between two of them). The reply, with the read data or the write data, is
sent in the first empty slot (an invalid cycle or a frame of kind 0) after the
access has completed on ``core_clk``. While an access is open, a further read
or write to node 0x21 leaves at once as a reply with result 1 (busy) and is
not executed; the management block repeats it.

A ring reset alone abandons an open access: an access that reached
``core_clk`` completes there and no reply is sent, and no access is made that
the node had not taken. After a ring reset the node answers busy until the
core side has finished any access that it had already seen. A core reset alone with an access open executes the
access after the reset and sends its reply. After a core reset the core side
takes no ring request for 16 cycles, so an access acknowledged just before the
reset is not executed twice.

Register map
~~~~~~~~~~~~

Addresses are in words. R read-only, RW read-write, W1C write one to clear.

===========  ================  ====  ===========================================================
address      name              kind  fields
===========  ================  ====  ===========================================================
0x000000     ``ID``            R     0x4C4D5201
0x000001     ``CONTROL``       RW    [0] force alignment (self-clearing), [1] force idle exit (self-clearing)
0x000002     ``STATUS``        R     [2:0] link state (0 reset, 1 aligning, 2 data, 3 hold, 4 idle entry, 5 idle), [3] sweep active, [4] repair active, from the start of the analysis until the last proposal has closed, [5] history frozen
0x000003     ``SETTLE``        RW    [15:0] settle cycles after an offset load, reset 64
0x000004     ``THRESHOLD``     RW    [31:0] largest count of a good offset, reset 0
0x000005     ``MIN_RUN``       RW    [4:0] narrowest good run, reset 8
0x000006     ``FLIT_LEAD``     RW    [15:0] proposal lead in flits, reset 64
0x000007     ``HOME_CODE``     RW    [4:0] offset code after a sweep, reset 15
0x000008     ``ERRORS``        W1C   [3:0] overflow of module K, [7:4] underflow, [11:8] snapshot or offset acknowledge timeout, [15:12] word reset seen, [19:16] too many bad lanes, [23:20] alignment failures (saturating count, cleared by any write)
0x000009     ``DSK_OFFSETS``   R     offset of module K at [8K+5:8K]
0x00000A     ``MAPS_LO``       R     maps of modules 0 and 1 as in ``ALIGN_DONE`` [23:0]
0x00000B     ``MAPS_HI``       R     maps of modules 2 and 3 [23:0]
0x00000C     ``FLIT_COUNT``    R     [15:0] current flit number
0x000010     ``HIST_CONTROL``  RW    [7:0] post-trigger count, [11:8] trigger enable of module K, [16] re-arm (self-clearing), [17] manual trigger (self-clearing)
0x000011     ``HIST_STATUS``   R     [0] frozen, [15:8] address of the trigger entry, [19:16] modules that triggered
0x000012     ``HIST_MASK_K``   RW    at 0x12+2K: lanes 0 to 31; at 0x13+2K: [1:0] lanes 32, 33
0x100000     count window      RW    module [15:12], word [9:2], slot [1:0]: the 32-bit count
0x200000     history window    R     module [15:12], half [8] (0 bits 31:0, 1 bits 33:32), entry [7:0]
===========  ================  ====  ===========================================================

Addresses not listed, and bits of the count or history window outside the
fields shown, answer result 2. Bits outside a register's fields read 0 and
are not stored. Writes to read-only registers are ignored and
answer result 0. ``CONTROL`` and ``HIST_CONTROL`` [17:16] read 0. A ``HOME_CODE``
above 29 is stored as 29. ``HIST_MASK_K``, the trigger enables and the
post-trigger count reset to 0. ``ERRORS`` [15:12] is set by a rising
``sts_wrst`` while the module's clock gate is open. A word reset can also set
its module's overflow and underflow
bits, through the reads between the reset and the restart; overflow and underflow count only while the module's clock gate
is open. ``CONTROL`` [0] restarts alignment only while aligning, in data mode
or in a hold, and [1] acts only in idle entry and idle.

Count SRAMs
~~~~~~~~~~~

count[lane][offset] of module K is slot ``i mod 4`` of word ``i div 4`` of
``u_countK``, with ``i = 30 lane + offset``; slot s is bits ``32s+31`` to
``32s``. A count saturates at 2^32-1. A ring write sets the slot to the
written value. Each access is a two-cycle slot (read, then write). The count
engine grants slots to the drain first, then the repair's reads, then the
ring. A ring access that arrives during a drain is executed after the drain's
last update, so a ring clear that meets a drain leaves 0 in every word it
writes. Two updates to adjacent slots of one word (lane 0 offset 29 and lane 1
offset 0 share word 7) each see the other's result.

History
~~~~~~~

The history of module K writes the 34 flags of its aligned output into
``u_histK`` every core cycle, all four at the same address, which counts up
modulo 256. A trigger is a flag in a lane set in ``HIST_MASK_K`` of a module
whose trigger is enabled, or a manual trigger. After the trigger the four
banks write ``post-trigger count`` more entries and then freeze in the same
cycle. ``HIST_STATUS`` gives the trigger's entry, the one that holds the
flags that raised the trigger. A manual trigger sets no module
bit. While frozen, triggers are
ignored and the history window reads the banks. Re-arm unfreezes them, clears
``HIST_STATUS`` [19:16], and writing restarts at the next address in the next
cycle. A trigger in the same cycle as the re-arm is ignored. A re-arm or manual
trigger in idle opens the history gate for it. A ring read of the history window while not frozen answers result
1 (busy).

Resets at the top
-----------------

========================  ===============================================================
reset                     effect
========================  ===============================================================
``core_rst_n``            all core-side state at both levels; maps return to lanes 0 to 31 and must be agreed again by alignment, registers return to their reset values
``wrstK_n``               the word side of partition K (see partition resets); the scheduler discards and repeats that module's current windows, and the top realigns
``ring_rst_n``            the ring node; an open access is abandoned as stated above
========================  ===============================================================

The minimum length of each reset is 4 cycles of its own clock, which covers
every synchronizer and handshake. After any reset ``flit_valid`` stays low
until an alignment has completed. No port accepts a transfer while the logic
behind it is in reset. ``sb_rx_ready`` and ``sb_tx_valid`` are low during a
core reset and for 4 cycles after it. ``ring_out_valid`` is low during a ring
reset. While the core side is in reset, as the ring node sees it through its
synchronizer, a read or write to node 0x21 is answered busy and not executed.
