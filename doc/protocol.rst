Protocol models
===============

A repair changes the lane map of one module on a flit boundary that the top
and the partner agree on over the sideband (*Poitiers-D2D interface*, Repair).
No flit may be lost, repeated, reordered or taken on a map other than the one
it was sent on. Two Murphi models check this rule: a message model of the
handshake between the two sides, and a pipeline model that follows the repair
select cycle by cycle from its register to the flit output. Both are checked
with rumur and cover the late acknowledge of *Design review*, R2-2.

Running the models
------------------

You run ``make model`` at the top of the repository or ``make -C model
model``. It needs the Debian package rumur and a C compiler, and writes its
files to ``build/murphi``. Each configuration is generated with rumur,
compiled with ``cc -O2 -mcx16`` and checked on one thread with a limit of
300 s. A configuration that must pass fails on any error, on a cover that is
never reached, or when its log has no result. A variant that drops a rule
passes only when it reports the counterexample it was built to show. The
whole target takes about a minute, nearly all of it compilation. The runs are
not part of CI.

Message model
-------------

``model/repair_messages.m`` has two processes. The receiver is the top's
repair unit and the partner is the transmitter at the far end of the link.

* The sideband is two ordered channels of at most three messages each, with
  any delay. A message must be delivered before the flit stream passes its
  flit number by more than four flits, which stands in for the 16-bit flit
  numbers that never wrap within a sideband delay.
* The flit stream is an ordered channel of at most three entries: a flit with
  its number and the map it was sent on, an alignment frame (AM) or SDM.
* Flit numbers run modulo 8. N is the next flit to arrive plus one, so the
  partner may or may not have sent flit N when the proposal reaches it.
* Maps take three values. Proposals follow each other without limit, and the
  receiver may propose again as soon as a proposal closes, while the answer
  to a cancelled one is still on its way.
* The partner answers each ``REPAIR_PROP`` once. It may acknowledge one whose
  flit N it has not sent, and refuses one it has. It holds flit N with up to
  two alignment frames until ``REPAIR_CONF``, then sends SDM and flit N.
* The partner may send ``IDLE_ENTER`` at any time, stop at the flit it names
  or earlier with an AM, and leave idle. Alignment is reduced to
  ``ALIGN_REQ``, ``ALIGN_START``, ``ALIGN_DONE`` with the map, SDM and flit 0.

A message or stream entry that the state of its receiver does not expect is
an error. The checks are these:

=================================  ===========================================================
check                              how
=================================  ===========================================================
data and ownership                 every flit is taken on the map it was sent on
order                              every flit carries the number that the receiver expects
acknowledged never cancelled       a proposal is never cancelled once the partner has acknowledged it
late answers                       a ``REPAIR_NACK`` consumed silently answers a proposal that was cancelled
maps over idle                     ``ALIGN_DONE`` carries the map that both sides had agreed
deadlock                           rumur's deadlock detection
progress                           from every state, a state with no proposal open and one in data mode can be reached
reachability                       21 covers, among them an acknowledge during the hold, two successive switches and a late ``REPAIR_NACK`` during a later proposal
=================================  ===========================================================

Pipeline model
--------------

``model/repair_pipeline.m`` advances every register once per core cycle.
The partner's word enters the deskew window of module 0 in the cycle it is
sent and that of module 1 a word later. Each module's deskew register selects
so that both deskew outputs carry the same word. The remap takes ``rmp_sel``
with no register between, ``lane_data`` is registered, and the top keeps the
flit counter and detects the hold on ``lane_data`` before the flit output
register. ``rmp_sel`` is one register at the top for both modules, and its
load enable is a register decided a cycle early. ``sb_rx`` passes one port
register. There are no stalls or bypasses in the data path.

Each sideband message takes at least one cycle and any number more. The
partner's words reach the deskew window at once, which leaves the top the
least time between its decision and flit N. A proposal is accepted only when
none is open and the answer to the previous one has arrived. Its N is the
flit at ``lane_data`` plus ``FLIT_LEAD`` (5 in the model). Flit numbers run
modulo 8 and an alignment frame has two words.

The checks are the data and order checks of the message model at the flit
output, and at the load of ``rmp_sel`` in every module that no word of flit N
leaves the remap on the old select and no word of flit N-1 on the new one.
Modules must also carry the same word at the deskew output and at
``lane_data``. A liveness property and 13 covers complete the checks.

Cycles in the table count from cycle c, in which the first word of flit N is
in the deskew output register when no hold comes. With a hold, the AM takes
the place of that word and the cycles up to c+1 stay the same.

=======  =========================  ==============================================================
cycle    ``lane_data``              top
=======  =========================  ==============================================================
c-3      first word of flit N-2     last cycle in which a ``REPAIR_ACK`` taken at ``sb_rx`` loads the map for flit N
c-2      second word of flit N-2    the load enable is decided
c-1      first word of flit N-1     the load enable is high and ``rmp_sel`` loads at the end of the cycle
c        second word of flit N-1    the remap uses the new select for the first word of flit N
c+1      first word of flit N       an AM here starts a hold
c+2                                 ``flit_data`` carries the first word of flit N with ``flit_start``
=======  =========================  ==============================================================

When the top sees AM at the boundary of flit N in cycle c+1, the new select
is in use from cycle c+3. The words between belong to the alignment frame and
are the same on every lane, so the map they pass makes no difference.

Results
-------

The figures are from ``make -C model model`` with rumur 2025.02.02 on one
thread. The time is that of the check alone, without generation and
compilation.

=================================  ==================================================  =================================================  =======  =======  =======
configuration                      change from the default                             result                                             states   rules    time
=================================  ==================================================  =================================================  =======  =======  =======
``messages``                       none                                                no error, every cover reached                      53,616   142,632  0.82 s
``messages_no_hold``               the partner switches at N without a hold            flit N on different maps                           209      372      0.01 s
``messages_idle_open_proposal``    an open proposal closes only at flit N              deadlock                                           460      907      0.01 s
``messages_idle_early_am``         an AM before ``IDLE_ENTER`` is unexpected           unexpected alignment frame                         36       45       0.00 s
``messages_idle_late_nack``        a late ``REPAIR_NACK`` in idle is refused           late ``REPAIR_NACK`` refused in idle               1,016    2,132    0.01 s
``messages_unmatched_nack``        any ``REPAIR_NACK`` closes the open proposal        acknowledged a closed proposal                     663      1,340    0.01 s
``messages_idle_partner_ack``      the partner acknowledges after ``IDLE_ENTER``       deadlock                                           2,051    4,446    0.01 s
``messages_idle_stop_at_n``        the partner stops early at an acknowledged N        deadlock                                           1,866    4,065    0.02 s
``pipeline``                       none                                                no error, every cover reached                      17,716   28,262   0.20 s
``pipeline_late_load``             load enable decided one word later                  word of flit N on the old select                   648      830      0.01 s
``pipeline_early_load``            load enable decided one word earlier                word of flit N-1 on the new select                 323      385      0.01 s
``pipeline_short_lead``            ``FLIT_LEAD`` = 2                                   boundary of flit N before its load decision        51       50       0.00 s
``pipeline_no_ack_cutoff``         an acknowledge after the decision counts as early   flit on different maps                             1,687    2,277    0.02 s
=================================  ==================================================  =================================================  =======  =======  =======

No check fails either in the message model with ``FLIT_LEAD`` 0 to 2 and
channel depths of 2, 3 and 4, or in the pipeline model with ``FLIT_LEAD`` 3
to 7 and frames of 1 to 3 words. Some covers cannot be reached there. At
``FLIT_LEAD`` 0 in the message model no acknowledge can follow the stop for
idle, and at ``FLIT_LEAD`` 4 or less in the pipeline model no acknowledge
comes early enough for a switch without a hold. These wider runs are not
part of the target.

Counterexamples
---------------

Each counterexample below defines a directed testbench case. The idle
cases check rules that the interface does not state yet (see Decisions), and
the ``FLIT_LEAD`` case is set up through the ``FLIT_LEAD`` register.

Late acknowledge without the hold
   The top proposes flit 1 and the partner acknowledges at once, but the
   acknowledge is slow. The partner sends flit 0 and then flit 1 on the new
   map. The top receives flit 1 with no acknowledge and no hold, cancels, and
   takes flit 1 on the old map. With the hold, the partner sends AM at the
   boundary of flit 1, the top loads the new map, the acknowledge arrives,
   ``REPAIR_CONF`` goes out, and SDM and flit 1 follow on the new map.

Idle entry with an acknowledged proposal
   The partner acknowledges flit 1 and receives ``REPAIR_CONF``, then sends
   ``IDLE_ENTER`` naming flit 0. Flit 1 never arrives, so the proposal never
   closes and the top never sends ``IDLE_ACK``.

AM before ``IDLE_ENTER``
   The partner sends ``IDLE_ENTER`` naming flit 1 and stops at once with an AM.
   The AM reaches the top before the message, at a boundary with no proposal
   open.

Late ``REPAIR_NACK`` in idle
   The top proposes flit 1. The partner sends flit 0, then ``IDLE_ENTER``
   naming flit 2, and refuses the proposal. The top cancels at flit 1, stops
   at flit 2 and sends ``IDLE_ACK``. The refusal then arrives in idle, where
   every message but ``IDLE_EXIT`` is refused.

Late ``REPAIR_NACK`` taken for a later proposal
   The top proposes flit 1, the partner refuses, and the refusal is slow. The
   top cancels at flit 1 and proposes flit 3. If the late refusal closes
   proposal 3 without a look at its flit number, the partner later
   acknowledges a proposal that the top has closed.

Acknowledge after ``IDLE_ENTER``
   The partner sends ``IDLE_ENTER`` naming flit 2 and stops early with an AM
   at the boundary of flit 1, where the top has a proposal open and takes the
   AM as a hold. The partner then acknowledges the proposal, and the top
   waits for an SDM that never comes.

Early stop at an acknowledged flit N
   The partner acknowledges flit 1 and receives ``REPAIR_CONF``. It sends flit
   0 and ``IDLE_ENTER`` naming flit 2, then stops with an AM at the boundary
   of flit 1. The top takes the AM as the hold of flit 1 and waits for SDM.

Load enable a word late or early
   The top proposes flit 5, the acknowledge arrives in time, and the partner
   receives ``REPAIR_CONF`` before flit 5, so there is no hold. Decided a word
   late, the load leaves the first word of flit 5 on the old select. Decided
   a word early, it puts the second word of flit 4 on the new one.

Acknowledge after the load decision taken as in time
   The top proposes flit 5 and takes ``REPAIR_ACK`` in cycle c-2, one cycle
   after the last one of the table. It sends ``REPAIR_CONF`` and treats flit
   5 as loaded, but the load decision has already passed. The partner has
   not seen ``REPAIR_CONF`` in time and holds, and flit 5 follows the SDM on
   the old select.

``FLIT_LEAD`` below 3
   With ``FLIT_LEAD`` = 2, a proposal accepted while ``lane_data`` carries the
   second word of flit 0 names flit 2, whose load decision falls in that same
   cycle. The top reaches the boundary of flit 2 without having decided.

Decisions
---------

The models had to fix the following rules, which *Poitiers-D2D interface*
does not state in these words. The default configurations check all of them,
and most of the variants above drop one.

* "On ``REPAIR_ACK`` before flit N" means an acknowledge taken at ``sb_rx``
  by cycle c-3 of the table. The top then loads the map for flit N. A later
  acknowledge still gets ``REPAIR_CONF`` at once, and the top expects a hold
  at flit N and loads the map in it. The partner cannot have seen that
  ``REPAIR_CONF`` before it sent the boundary of flit N, because that word
  left the partner at least two cycles before it reached the deskew output,
  and a message takes at least one.
* ``REPAIR_ACK`` and ``REPAIR_NACK`` are matched to the open proposal by N. A
  ``REPAIR_NACK`` with another N, or with no proposal open, is a late answer
  and is consumed silently. A ``REPAIR_ACK`` that matches no open proposal is
  refused.
* The partner answers every ``REPAIR_PROP`` exactly once. It acknowledges
  only if it has not yet sent flit N, and refuses a proposal whose flit N it
  has sent. It holds only after acknowledging.
* ``FLIT_LEAD`` counts from the flit at ``lane_data`` in the cycle that
  ``sb_tx_ready`` accepts the proposal. The select pipeline's model keeps
  its rules at leads of 3 to 5 and breaks them at 2. The top takes a value
  below 8 as 8.
* Once ``flit_valid`` has fallen for idle entry, an open proposal closes when
  its answer arrives. ``REPAIR_ACK`` gets ``REPAIR_CONF`` and the new map is
  kept, ``REPAIR_NACK`` keeps the old one. An acknowledged proposal whose flit
  N has not arrived closes with the new map. ``ALIGN_DONE`` after the idle
  carries the maps in force.
* An AM at a flit boundary other than the boundary of flit N of an open
  proposal stops the stream for idle entry, even before ``IDLE_ENTER``
  arrives, and ``IDLE_ACK`` waits for ``IDLE_ENTER``. An AM at the boundary of
  flit N of an unanswered proposal is taken as a hold. If ``REPAIR_NACK``
  follows, the AM was an idle stop, so the proposal is cancelled and the old
  map restored. No flit has passed on the new map.
* A late ``REPAIR_NACK`` is consumed silently in idle too.
* ``IDLE_ENTER`` that arrives after ``ALIGN_DONE`` but before the SDM that
  starts flit 0 names a flit of the new numbering.
* After sending ``IDLE_ENTER`` the partner refuses every ``REPAIR_PROP``. It
  never stops early at flit N of a proposal it has acknowledged. Without this
  rule the top waits in a hold that the partner has turned into its idle
  stop.
* The repair unit takes ``REPAIR_ACK`` whether or not ``sb_tx`` is free, as
  the bound on ``sb_rx_ready`` requires, and ``REPAIR_CONF`` leaves ahead of
  any message raised after it.

Not covered
-----------

* Four modules. Both models have one or two, because one register drives
  every slice and four add no interleaving.
* The content of a map, the search lane and bit errors. An AM is assumed to be
  recognised wherever it is sent.
* Stale answers in the pipeline model. It opens a proposal only once the
  previous answer has arrived, and the message model covers the rest.
* Elastic buffer errors (``lane_valid`` low), resets, sweeps and the register
  ring.
* Alignment frames of 64 words. The pipeline model uses two, and the message
  model one entry per frame.
* Sideband decoding beyond one port register. If the RTL adds a register
  before the repair unit, the last cycle for an acknowledge moves one cycle
  earlier.
* The physical latency of the link. The pipeline model sends the partner's
  words to the deskew window at once, so longer latencies only give the top
  more time.
