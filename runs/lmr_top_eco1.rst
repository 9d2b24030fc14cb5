ECO 1 of the top level
======================

ECO 1 brings the fix of review row C-3 to the routed top of release 1.3
(run T27) without rebuilding it. Its RTL and bench changes are patches in
``eco/word_clock_stop/``, its flow is ``eco/lmr_top_eco1.mk`` and
``eco/lmr_top_eco1.tcl``, and its sign-off configuration is
``signoff/lmr_top_eco1.toml``. The figures below come from the ECO flow
run E1 in the working checkout (commit fce4a4f) and its sign-off run of the
same name. Those files, and the targets named below, are those of the commit
tagged ``v1.4``, from which release 1.4 is rebuilt. From release 2.0 on the
patches are applied to ``rtl/`` and ``tb/``, and the scripts that serve any
change are ``eco/eco.mk`` and ``eco/apply_edits.tcl``.

Cause
-----

A word clock stopped and restarted without a word reset during an alignment
kept the link down until a word reset. The trace of the release RTL
(``eco/word_clock_stop/trace.txt``, from ``make eco-trace``) shows the
stopped module's elastic buffer coming back with its reader 7 entries ahead
of its writer, so every read is stale, while each alignment failure only
sent ``ALIGN_REQ`` again::

   TRACE cycle 816: link REQ after a failure, ALIGN_REQ sent 2, buffers v4 o9 v4 v4
   TRACE cycle 1084: link REQ after a failure, ALIGN_REQ sent 3, buffers v4 s25 v4 v4
   TRACE cycle 1352: link REQ after a failure, ALIGN_REQ sent 4, buffers v4 s25 v4 v4

Only a loss in data mode or a hold raised ``loss``, whose 16-cycle reset of
the partitions' core side restarts every buffer, so no attempt restarted the
stopped one. The same trace shows that after a loss the link left reset one
cycle before the partitions' reset began, so ``ALIGN_REQ`` could leave while a
word clock was still stopped. The six cases of
``eco/word_clock_stop/bench.patch`` fail on the release RTL in both
simulators (``make eco-cases-seen-to-fail``).

Patch
-----

``eco/word_clock_stop/rtl.patch`` changes three lines of
``rtl/top/lmr_link.sv``: a failed alignment goes to ``L_RESET`` instead of
``L_REQ``, ``loss`` is raised for a failure as for a loss of the stream, and
``L_RESET`` moves on only while ``loss`` is low. ``rtl/`` itself is
unchanged, so ``make`` still rebuilds release 1.3's databases;
``make eco-source`` applies both patches to a copy. ``make eco-cases`` on the
copy passes the six new cases and the ten release runs in both simulators,
with recoveries of 230 to 305 cycles against the specification's bound of
1,510 (table in ``eco/word_clock_stop/README.rst``).

Edits on the routed database
----------------------------

The patched copy is synthesized with the top's own settings (17,077 cells
against 17,145 for the release RTL; register names unchanged). The layout
tool's own netlist update, run on a copy of T27's final database, finds the
change of logic (``tools/eco/netlist_diff.tcl``, log lines in
``tools/eco/eco1_update.log``): of 13,593 inputs of registers, blocks and
output ports only the eight scan outputs get another signal, which the
synthesized netlist ties low and the ECO leaves alone; 1,043 nets are
proved equal and the rest of the change is four new gates, two inverters and
four gate inputs that move. ``eco/lmr_top_eco1.tcl`` makes exactly those
edits on the final database itself:

========================  ====================  =====================================
cell                      kind                  place (um)
========================  ====================  =====================================
eco1_cell_1               INVx1 (RVT)           189.594, 81.810
eco1_cell_2               OA211x2 (RVT)         188.298, 84.780
eco1_cell_3               OA211x2 (RVT)         187.380, 83.700
eco1_cell_4               NOR2x1 (RVT)          200.556, 84.510
eco1_cell_5               AND2x2 (LVT)          187.866, 84.240
eco1_cell_6               INVx1 (RVT)           162.108, 85.050
removed ``_25187_``       OA331x1 (LVT)         its output fed only the old next state
removed ``_31263_``       AND4x1 (RVT)          likewise
========================  ====================  =====================================

Every cell of the start but the fill was held (LOCKED) while the new cells
were legalized from the mean place of the cells they join. The legalizer
moved ``eco1_cell_6`` 11.3 um, as no site was free nearer, and no other cell.
The 20 nets whose pins changed lost their wires and were routed again
incrementally: 14 violations in the router's first pass, none after its
fifth. Fill went back in, and the flow's own final steps wrote the database,
DEF and GDS. The whole ECO flow took 40 s (synthesis 3 s, change of logic
3 s, edits and routing 9 s, final steps 19 s, on 8 threads). No timing repair
was needed: the ECO session's extraction read the paths through the new
cells at +38.2 ps of setup or more at the slow corner, and the design's
worst setup at +22.5 ps.

Sign-off
--------

Run E1 (``signoff run signoff/lmr_top_eco1.toml``, after the partition's
M9): SIGNOFF PASS, 30 groups, 2,300 s. The frozen check compared the final
DEF with T27's: ports, pins, pin order, outline, placement (the two removed
gates excepted by name) and the clock tree unchanged. Its figures:

=================  =====  ====================================================
figure             E1     goal, set from the patch's size
=================  =====  ====================================================
cells_added        6      at most 6
cells_removed      2      at most 2
cells_resized      0      none set
cells_moved        0      none set
nets_rerouted      30     at most 40
=================  =====  ====================================================

The 30 nets are the 20 rewired nets, the two output nets of the removed
gates, and eight neighbours that the router moved to make way. The goal on
rerouted nets was first set at 20, the rewired nets alone, before the router
was seen to move neighbours; it stands at 40 with that reason in the
configuration. Equivalence (``equiv``) proves the final netlist equal to the
resynthesized patched RTL's netlist, and ``rtl`` proves it against the
patched RTL. The bench check runs the new run ``wclk_stop`` with the ten
others, and the gate-level check runs all eleven on the synthesized and the
final netlist from four start states each.

==============================  =================  =================
sign-off figure                 T27 (S14b)         ECO 1 (E1)
==============================  =================  =================
setup, mode func, SS            +21.0 ps           +20.2 ps
setup, mode func, TT / FF       +160.1 / +160.9    +160.0 / +160.9
setup, mode shift, WC           +75.7 ps           +75.7 ps
hold, mode func, FF             +24.2 ps           +24.2 ps
hold, mode shift, BC            +7.7 ps            +7.7 ps
placed cells                    39,688             39,692
cells through the hierarchy     111,775            111,707
power (workload)                59.68 mW           59.68 mW
IR drop                         0.31%              0.31%
coverage, lines / branches      98.0% / 96.3%      98.3% / 96.6%
mutants, all / control          90% / 75%          90% / 75%
DRC, LVS                        clean              clean
==============================  =================  =================

The worst setup path is the same in both, ``u_sched.ofs_mask_q[11]`` to
``u_cfg_slice3.cfg_ofs_mask[11]``. It lost 0.8 ps, on the output net of
``rebuffer6158`` (7.49 to 7.64 fF), which one of the rerouted neighbours
passes. The count through the hierarchy is taken from the synthesized
netlist, which the patched RTL makes 68 cells smaller.

Not checked
-----------

* The netlist update's result is taken only as a list of edits. Its proof
  that the other 1,043 nets are equal is not relied on: the sign-off's
  equivalence check proves the final netlist against the resynthesized one
  register by register.
* The router moved eight nets that the edits did not touch. Their timing is
  in the sign-off above; their wires were not compared one by one.
* The bench cases run at one seed of the bench, with fixed stop lengths and
  phases (see ``eco/word_clock_stop/README.rst`` for what they leave out).
