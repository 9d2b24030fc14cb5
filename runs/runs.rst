Runs
====

Every run that decided something, with its stage and figures. Timing figures
before sign-off come from the flow's own reports (both corners, propagated
clocks after the tree, the kit's extraction rules after routing), not from
the sign-off command, unless the row says so. Figures that rest on the SRAMs'
typical-only models are estimates. The records below the table give cause and
fix for each run that changed the plan.

Partition ``lmr_mod``
---------------------

=====  ======================  ==================  ==========  ========  =======  ==============  =====================================================
run    stage reached           setup WNS/TNS (SS)  hold (FF)   overflow  DRC      cells / util    what changed
=====  ======================  ==================  ==========  ========  =======  ==============  =====================================================
S1-S4  synthesis               see sizing record   n/a         n/a       n/a      23,532-26,087   DESKEW_WORDS 1 to 4, gated buffer entries
1      synthesis               -63 ps (estimate)   n/a         n/a       n/a      32,063          first synthesis of the early RTL (hold muxes)
2      floorplan (failed)      n/a                 n/a         n/a       n/a      n/a             grid built twice (PDN-0179)
3      placement               0 / 0 (ideal)       +17.7 (SS)  n/a       n/a      54.2%           scan swap re-reads the SDC
4      placement, shift        -3,082 ps           n/a         n/a       n/a      n/a             held-configuration bound wrongly in mode shift
5      clock tree              -8.9 / -290         met         n/a       n/a      62.9%           hold margin 15 ps: too many hold buffers
6      clock tree              +12.6 / 0           met         n/a       n/a      61.9%           hold margin 5 ps, cfg budget 250 ps
7      clock tree              +4.0                met         n/a       n/a      62.3%           skew bound 20 ps: insertion over the limits
8      clock tree              +1.7                met         n/a       n/a      62.4%           no cloned gates: wclk insertion 500 ps
9      clock tree              +10.1               met         n/a       n/a      61.0%           core_clk insertion 245-252 ps
10     clock tree              +18.1               +8.0        n/a       n/a      61.3%           larger tree buffers: core_clk 221-233 ps
11     routing                 +39 (func)          -30         0         0        n/a             SDC read before parasitics; post-route repair
12     GDS                     +12.9 / 0           +9.8        0         0        60.9%           shift hold cut on functional ports
13     early sign-off          n/a                 n/a         n/a       n/a      n/a             sign-off refuses those hold cuts
14     GDS                     +72.9               -7.8 shift  0         0        62.2%           shift hold not repaired by the flow
15     GDS, clean              +31.3 / 0           +10.2       0         0        33,543 / 61.3%  hold repair in mode shift after routing
16     GDS, clean              see record          see record  0         0        40,013 cells    PHY inputs timed at the pin, hold closed inside
17     GDS, clean              +36.8 / 0           +13.0       0         0        39,564 / 68.4%  hold margin 12 ps; wires read back in routed repair
18     count, run 17           n/a                 n/a         n/a       n/a      12,549 hold     hold buffers by their start: 7,972 on PHY inputs
19     GDS, clean              +1.2 / 0            +14.0       0         0        61.4%           PHY capture on the falling edge; every Vt in the chains
20     GDS, clean              +21.5 / 0           +13.7       0         0        61.2%           transition limits, setup margin 15 ps
21     GDS, clean              +23.1 / 0           +13.9       0         0        61.2%           a buffer at every input port after the stitch
22     GDS, not kept           +8.2 / 0            +14.0       0         0        n/a             no gate copies in the tree: wclk insertion +27 ps
23     GDS, not kept           -11.5 / -11.5       +13.8       0         0        n/a             scan clock buffered to the multiplexer copies
24     GDS, not kept           n/a                 n/a         0         0        n/a             scan clock drivers at the groups' centres: port net 170.8 ps
25     GDS, clean              +22.2 / 0           +13.7       0         0        61.2%           two scan clock drivers at the port: slew 72.9 ps
26     GDS, clean              +28.9 / 0           +12.2       0         0        33,851 / 62.3%  49 spare clusters (931 cells); see *Release 2.0 of both levels*
27     GDS, clean              +20.7 / 0           +13.6       0         0        33,907 / 62.3%  RTL of release 2.1 (Gray entry tags); scan clock split at 60 um
28     GDS, not kept           n/a                 n/a         0         0        63.3%           PHY offsets budgeted from the edge at the pin (490 ps)
29     GDS, not kept           +17.2 / 0           +13.7       0         0        62.5%           and 14% growth in the outline; sign-off: held inputs -7.2 ps
29a    GDS, not kept           +22.7 / 0           +13.7       0         0        63.1%           the same at 480 ps
29b    GDS, not kept           n/a                 n/a         0         0        n/a             run 29 with the D pins out of the shift hold repair: -4.4 ps hold
29c    GDS, not kept           n/a                 n/a         0         0        n/a             run 29 with the held inputs' nets held: -15.5 ps setup
30     GDS, clean              +20.5 / 0           +13.7       0         0        34,514 / 62.7%  a BUFx8 at the scan clock port: 33.2 ps at the word mux
=====  ======================  ==================  ==========  ========  =======  ==============  =====================================================

The records *Partition runs* and *Sizing of DESKEW_WORDS* in this folder give
cause and fix of each row. Run M1 below is the partition's whole sign-off and
M2 the partial one after the port buffers.

=====  ==============================  ===================================================================
run    sign-off                        result
=====  ==============================  ===================================================================
M1     whole run, partition            23 groups pass; mutants 80%, crossings unlisted, 5 ports unbuffered, no record
M2     electrical, crossings, slack    electrical, slack, placement, routing and structure pass (+69 ps setup, +4 ps hold)
M3     whole run, partition (run 17)   SIGNOFF PASS: setup +41 ps, hold +6.8 ps, mutants 93.3% and 95%; recorded
M4     whole run, partition, again     SIGNOFF PASS on the frozen RTL (the top's handshake registers); recorded
M5     whole run, partition (run 20)   port_buffers fails: scan_in[2], scan_in[3], wrst_n reach logic unbuffered
M6     whole run, partition (run 21)   power and IR fail: the bench ran the partition's scan clock at 1 ns (scan clock from the root gate)
M7     whole run, partition (run 21)   SIGNOFF PASS: setup +23.2 ps, hold +9.8 ps, utilization 61.2%, mutants 93.3% and 100%; recorded
M8     whole run, partition (run 25)   SIGNOFF PASS: setup +23.5 ps, hold +9.8 ps, utilization 61.2%, mutants 93.3% and 100% (the top's bench alone 90% and 100%); recorded
M9     whole run, partition (run 25)   SIGNOFF PASS with the top bench's test-mode case: setup +23.5 ps, hold +9.8 ps, mutants 96.7% and 100% (the top's bench alone 93.3%); recorded
M10    whole run, partition (run 26)   bench, gatesim, coverage and mutants fail on align_fail_same_cycle_force_same (review row C-4, before the specification's correction); every other group passes; not kept
M11    whole run, partition (run 26)   SIGNOFF PASS with spare cells: setup +30.9 ps, hold +9.6 ps, utilization 62.3%, mutants 96.7% and 100%; recorded
M12    whole run, partition (run 27)   SIGNOFF PASS: setup +9.2 ps, hold +4.4 ps (shift, SS), utilization 62.3%, mutants 96.7% and 100% (the top's bench alone 93.3%); recorded
M13    whole run, partition (run 30)   SIGNOFF PASS: setup +21.4 ps, hold +3.5 ps (shift, SS), utilization 62.7%, 34,514 placed cells, mutants 96.7% and 100%; recorded
=====  ==============================  ===================================================================

Top level ``lmr_top``
---------------------

=====  ======================  ==================  ============  ========  ========  ==============  =====================================================
run    stage reached           setup WNS/TNS (SS)  hold (FF)     overflow  DRC       cells           what changed
=====  ======================  ==================  ============  ========  ========  ==============  =====================================================
T1-T2  clock tree, stub        n/a                 n/a           n/a       n/a       n/a             hooks on a stub netlist; tree latency 713-760 to 472-494 ps
T3     clock tree              -176.4 / -19,687    +15.1         n/a       n/a       n/a             first partition views; crossing bound on command pins found
T4     clock tree              -259.1 / -18,747    +15.0         n/a       n/a       33,389          lane_start and command crossing paths across the block
T5     placement               +11.2 / 0           -13.0 ideal   n/a       n/a       25,902          register slices beside each partition (RTL)
T6     routing                 +91.3 / 0           -19.0         0         0         33,537          halo off, doubled M6-M7 vias removed, crosstalk cures off
T7     GDS                     +6.6 (S1)           +27.1 (S1)    0         n/a       n/a             final partition views, chains stitched, scan ports north
T8     GDS                     see record          see record    0         clean S2  n/a             partition gates on daisy chains from the root
T9     GDS                     -0.5 (S3)           see S3        0         n/a       n/a             each partition gate on its own branch, at its pin; wires read back
T10    GDS                     +17.5 (flow)        +30.0 (flow)  0         n/a       n/a             handshake registers, lane selects at the edge, margins
T11    GDS                     +19.6 (flow)        +30.1 (flow)  0         clean S7  see S7          enable and test mode repeaters at x4
T12    GDS                     -4.3 (flow)         +30.0 (flow)  0         n/a       39,250          partitions' scan clock from their gates; 80 ps clock limit
T13    GDS                     +25.0 (flow)        +30.1 (flow)  0         n/a       n/a             repeaters every 60 um on the partition gate branches
T14    GDS                     +20.3 (flow)        +30.1 (flow)  0         n/a       40,616          handshake fix and scan clock in the RTL, SRAM clock feeds
T15    GDS                     -644.6 (flow)       +17.5 (flow)  0         n/a       n/a             a scan gate of its own per partition: 1 ns of hold buffers on a scan input
T16    GDS                     +17.3 (flow)        +30.2 (flow)  0         see S9    n/a             scan clock chain from the port again, 60 um repeaters
T17    GDS                     +17.8 (flow)        +30.2 (flow)  0         see S10   n/a             routed repair kept off the weak delay cells
T18    GDS                     -16.4 (flow)        +29.8 (flow)  0         n/a       n/a             H-tree to the partition gates in the channel; partition run 22
T19    GDS                     +20.5 (flow)        +29.9 (flow)  0         n/a       n/a             the same on partition run 21: core_clk skew 148.2 ps
T20    GDS                     +20.4 (flow)        +30.1 (flow)  0         n/a       n/a             H-tree above the SRAMs, three delay buffers: skew 79.2 ps
T21    GDS                     +15.6 (S11)         -13.2 (S11)   0         n/a       n/a             word resets bounded in mode shift; shift-mode views at sign-off
T22    GDS                     -117.5 to +20.4     see record    0         n/a       n/a             hold repair in mode shift with the partition's shift-mode views
T23    GDS                     +20.6 (sign-off)    +15.3         0         see S12   n/a             two buffers ahead of the partitions' scan clock H-tree
T24    GDS                     -0.6 (sign-off)     +22.6         0         n/a       41,218          partition run 25; sign-off reads long wires 6-8% higher in capacitance
T25    GDS                     +1.5 (sign-off)     +22.4         0         n/a       39,664          setup margin 30 ps in the repair on extracted wires
T26    GDS                     +23.2 (sign-off)    +21.4         0         see S13   41,908          and 30 ps in the repair after the tree
T27    GDS                     +21.0 (sign-off)    +7.7          0         see S14   39,688          tree skew bound 20 ps: core_clk skew 70.7 ps at SS
T28    GDS                     +23.1 (sign-off)    +0.1 shift    0         n/a       40,073          RTL of release 1.4 (ECO 1 in rtl/); settings of 1.4
T28a   GDS, not kept           +23.1 (sign-off)    +15.7 shift   0         n/a       n/a             three scan clock delay buffers, setup margin 45 ps
T29    GDS, not kept           +10.1 (sign-off)    +5.4 shift    0         n/a       41,751          spare clusters (49), three delay buffers
T30    GDS                     +21.0 (sign-off)    +16.8 shift   0         see S15   41,636          clusters 6 um off the macros, four delay buffers
T31    GDS, not kept           -6.4 (flow)         +24.5 (flow)  0         n/a       n/a             clock-slew fixes tried on a copy: slew passes, setup lost to x24 tree buffers
T31b   GDS, not kept           -27.7 (flow)        +27.0 (flow)  0         n/a       n/a             x24 only on nets of six loads over 120 um
T31c   GDS, not kept           +5.3 (flow)         +30.1 (flow)  0         n/a       n/a             no x24 rule; tree buffers 80 um apart: slew passes everywhere
T31d   GDS, not kept           +5.3 (flow)         +30.1 (flow)  0         n/a       n/a             T31c's three fixes committed, on release 2.0's RTL: T31c again
T32    clock tree, stopped     n/a                 n/a           n/a       n/a       n/a             mended repair and link RTL: the placer's repeaters on the scan clock net
T32a   GDS, not kept           -92.0 (flow)        n/a           0         n/a       n/a             those taken off: THRESHOLD to the far engines' comparators
T32b   GDS, not kept           +14.8 (flow)        +30.3 (flow)  0         n/a       n/a             a copy of THRESHOLD beside each engine (RTL)
T33    GDS, not kept           -41.0 (flow)        +30.1 (flow)  0         n/a       n/a             partition run 27: three hold buffers on a count SRAM's read-to-write loop
T33a   GDS, not kept           +17.0 (flow)        +30.1 (flow)  0         see S16a  n/a             SRAM clocks fed three tree levels above their nearest leaf
T33b   GDS, not kept           +19.8 (flow)        n/a           0         n/a       n/a             a BUFx12f at each partition's word clock pin: offsets -0.1 ps
T33c   GDS, not kept           +22.1 (flow)        n/a           0         n/a       n/a             a BUFx4f there: offsets +1.6 ps in the flow's report
T33d   GDS                     +18.1 (flow)        +18.7 (flow)  0         see S16   n/a             a BUFx6f there: offsets +4.2 ps in the flow's report
T34    placement, stopped      n/a                 n/a           n/a       n/a       n/a             on partition run 29: no room for a spare cluster by an engine
T35a   placement, stopped      n/a                 n/a           n/a       n/a       n/a             partition run 30, no delay buffers: a register over u_mod1, 83 um from spares
T35b   GDS, not kept           -0.6 (flow)         +29.4 (flow)  0         n/a       n/a             spares in channels: the top to 615 ps; hold surplus, SRAM pins: +3.9 
T35c   GDS, not kept           +3.9 (flow)         +29.3 (flow)  0         n/a       n/a             tree buffers 100 um apart: the top to 557 ps, seven pins over 80 ps  
T35d   GDS, not kept           +3.9 (flow)         +28.9 (flow)  0         n/a       n/a             tree skew bound 40 ps: the top to 612 ps
T35e   GDS, not kept           +2.0 (flow)         +25.5 (flow)  0         n/a       n/a             x12 and x16 tree buffers only: the top's registers 484 to 540 ps
T35f   GDS, not kept           +4.4 (flow)         +7.3 (flow)   0         n/a       n/a             and 100 um apart: 440 to 499 ps, skew about 130 ps
T35g   GDS, not kept           +4.0 (flow)         +30.0 (flow)  0         n/a       n/a             and three delay buffers: 493 to 559 ps, one pin at 75.8 ps
T35h   GDS                     +3.9 (flow)         +26.3 (flow)  0         see S17   n/a             x12 and x16 at 80 um, one delay buffer: 500 to 555 ps
=====  ======================  ==================  ============  ========  ========  ==============  =====================================================

Runs S1 to S7 are the top's sign-off runs. The flow's own figures of T7 to
T9 came from sessions that timed without wires (see the record), so the
table gives sign-off's figures for them.

=====  ================================  ===================================================================
run    sign-off                          result
=====  ================================  ===================================================================
S1     timing groups, T7                 slack passes; parasitics (scan port nets), electrical (scan clock slew) and exceptions fail
S2     all but the bench groups, T8      19 groups pass, DRC clean; structure, crossings, electrical and levels fail
S3     whole run, T9, stopped            setup -0.5 ps on one path, 83 scan enable pins over the slew limit, a decode ahead of a synchronizer
S4     whole run, T10, stopped           the crossing list still named the handshake's old source
S5     whole run, T10, stopped           slack, crossings, bench, coverage and mutants pass; 86 scan enable pins over the slew limit
S6     whole run, T11                    28 groups pass; levels fails, the partition's run predating the last RTL change
S7     whole run, T11, after M4          SIGNOFF PASS: setup +8.1 ps, hold +26.7 ps, DRC and LVS clean; recorded
S8     whole run, T13, stopped           equiv and rtl fail: u_mod0-3/scan_clk joined to the root gates in the layout only
S9     whole run, T16, stopped           electrical fails: two data pins at 331 ps against 320 ps, behind an HB1xp67 hold buffer
S10    whole run, T17, after M7          see the README's table; recorded
S11    whole run, T21, stopped           hold in mode shift -13.2 ps at BC through the shift-mode views; the groups run by then passed, LVS included
S12a   slack, electrical, T22            hold in mode shift -4.0 ps at BC, three paths from the partitions into D pins
S12b   slack, electrical, T23            pass: setup +20.6 ps, hold +15.3 ps
S12    whole run, T23, after M7          SIGNOFF PASS: setup +20.6 ps, hold +15.3 ps (mode shift, BC), IR 0.42%, DRC and LVS clean; recorded
R1     both levels, --release, clean     partition FAIL on mutants (83.3%, its own bench not counted at a release); top: all pass but levels
S13    whole run, T26, after M8          SIGNOFF PASS: setup +23.2 ps, hold +21.4 ps (mode shift, BC), IR 0.39%, DRC and LVS clean; recorded
R2     both levels, --release, clean     make signoff from a clean clone of 5af1998: both SIGNOFF PASS at the release bars, every check passes; 6,322 s
S14    whole run, T27, beside M9         every group passes but levels, which ran at its start while M9 was still running; recorded (power 32.8 mW without the partitions' own runs)
S14L   levels, after M9                  pass
S14b   whole run, T27, after M9          SIGNOFF PASS: setup +21.0 ps, hold +7.7 ps (mode shift, BC), IR 0.31%, power 59.7 mW, DRC and LVS clean; recorded
R3     both levels, --release, clean     clone of 2350f6f, stopped: partition PASS; top record fails on S14's power figure (59.7 against 32.8 mW)
R4     both levels, --release, clean     make signoff from a clean clone of 7e78289: both SIGNOFF PASS at the release bars, every check passes; 6,033 s
E1     whole run, ECO 1 on T27           SIGNOFF PASS (configuration lmr_top_eco1): 6 cells added, 2 removed, 30 nets rerouted, setup +20.2 ps, hold +7.7 ps (mode shift, BC); recorded
S15    whole run, T30, after M11         SIGNOFF PASS with spare cells: setup +21.0 ps, hold +16.8 ps (mode shift, BC), IR 0.40%, power 59.6 mW, DRC and LVS clean, mutants 93.3% and 80%; recorded
S16a   whole run, T33a, after M12        slack fails: output setup -11.1 ps at SS, u_mod1/phy_offset[33] to phy1_offset[33], four offset ports; the 22 groups that ran before it was stopped pass
S16    whole run, T33d, after M12        SIGNOFF PASS: setup +4.4 ps (a PHY offset port, SS), hold +26.5 ps (func, TT) and +27.8 ps (shift, BC), IR 0.93%, power 60.3 mW, DRC and LVS clean, mutants 93.3% and 80%; recorded
S17    whole run, T35h, after M13        SIGNOFF PASS: setup +4.2 ps (a PHY offset port, SS), hold +25.0 ps (func, FF; shift, BC), shift WC setup +76.7 ps, IR 0.88%, power 60.4 mW, DRC and LVS clean, mutants 93.3% and 80%; recorded
R7     both levels, --release, clean     make signoff from a clean clone of ecf30c1 with --release and --record: both sign-offs refused to run (a release run cannot write the record); flows equal to the working checkout's
R8     both levels, --release, clean     make signoff from a clean clone of 0505d7d: flows equal to the working checkout's; partition SIGNOFF PASS at the release bars; top SIGNOFF FAIL beside it (levels, record: the two ran side by side); the top alone again in the clone: SIGNOFF PASS at the release bars, 52 minutes; checks stopped (C9)
R6     both levels, --release, clean     make signoff from a clean clone of 6b611f3: both SIGNOFF PASS at the release bars; the project's checks pass but clock-slew (C7's figures); 5,390 s
R5     three runs, --release, clean      make signoff from a clean clone of dcadd9c: partition, top of 1.3 and top with ECO 1 SIGNOFF PASS at the release bars, every check passes (C6's figures); 7,985 s
=====  ================================  ===================================================================

The record *Top-level runs* in this folder gives cause and fix of runs T7
to T10, the record *ECO 1 of the top level* those of E1, the fix of
review row C-3 made on T27's routed database, and the record *Release 2.0 of
both levels* those of T28 to T30 and partition run 26, and the record
*Release 2.1 of both levels* those of T31d to T35h and partition runs 27
to 30. The hold column of T28 to T30 is mode shift at BC, the binding
corner there.

Project checks
--------------

Run C9 is the project's checks of release 2.1's layout of record (``make
checks``, in three streams of four threads, 3,370 s, beside the end of
S17) on the sign-off's netlists and parasitics of S17 and M13. Every check
passes, and ``signoff/pending`` is empty.

======================  =========================================================================
check                   result (C9)
======================  =========================================================================
clock-tree              core_clk insertion 577.2 ps, the top's registers 501.0 to 560.0 ps, the partitions' 560.5 to 577.2 ps; skew 76.2 ps (SS) and 44.8 ps (FF); word clocks 272.4 ps, 14.0 ps: pass
flat-timing             func: setup +6.1 ps (SS), hold +16.6 ps (FF); shift: setup +134.9 ps, hold +32.2 ps (SS), +12.5 ps (FF): pass
clock-slew              worst 67.3 ps flat (clkbuf_4_2_0__06194_/A, SS), partition alone 64.4 ps (u_core_clock_mux.u_mux/B1, shift, SS): pass
scan                    8 partition chains, 40 top chains: pass; 102 and 510 spare flops with a tied clock outside them
shift-hold              the flat proof of the hold cuts in mode shift: pass at both levels
xcheck                  pass at both levels, three seeds
gray-bus                pass at SS and FF, every partition: at most 148.9 ps, spread 96.5 ps (SS)
slvt                    partition 10.1%, top 7.0%, block 9.4%: pass
block-floorplan         676.08 x 169.02 um, aspect 4.00, channels 10.53 to 10.96 um: pass
idle-power              2.26 of 88.27 mW at TT, 2.6% (limit 15%): pass
======================  =========================================================================

Run C8 is the project's checks of release 2.1 (``make checks``, in three
streams of four threads, 2,527 s, after S16) on the sign-off's netlists and
parasitics of S16 and M12. Every check passes but clock-slew and clock-tree
(``signoff/pending``).

======================  =========================================================================
check                   result (C8)
======================  =========================================================================
clock-tree              FAIL: core_clk insertion 638.8 ps (limit 600), the top's registers 586.2 to 638.8 ps; skew 75.2 ps (SS); word clocks 272.7 ps, 12.8 ps: pass
flat-timing             func: setup +8.7 ps (SS), hold +16.6 ps (FF); shift: setup +238.0 ps, hold +32.4 ps (SS), +11.9 ps (FF): pass
clock-slew              FAIL: partition port_buffer_scan_clk/Y 109.6 ps, u_word_clock_mux.u_mux/B1 110.6 ps (shift, SS), alone and in each copy of the flat session; every other pin within 80 ps
scan                    8 partition chains, 40 top chains: pass; 102 and 506 spare flops with a tied clock outside them
shift-hold              the flat proof of the hold cuts in mode shift: pass at both levels
xcheck                  pass at both levels, three seeds
gray-bus                pass at SS and FF, every partition: at most 152.4 ps, spread 97.5 ps (SS)
slvt                    partition 9.4%, top 9.7%, block 9.5%: pass
block-floorplan         676.08 x 169.02 um, aspect 4.00, channels 10.53 to 10.96 um: pass
idle-power              2.21 of 88.14 mW at TT, 2.5% (limit 15%): pass
======================  =========================================================================

Run C7 is the project's checks of release 2.0 (``make checks``, in three
streams of four threads, 1,723 s, beside the end of S15) on the sign-off's
netlists and parasitics of S15 and M11. Every check passes but clock-slew
(``signoff/pending``). Its scan check failed at first on the partitions'
spare flops, which the trace did not find by their hierarchical names in the
flat netlist; with the trace fixed (commit 6b611f3) ``make checks-scan``
passed on the same netlists: 8 and 40 chains, 490 spare flops with a tied
clock outside them.

======================  =========================================================================
check                   result (C7)
======================  =========================================================================
clock-tree              core_clk insertion 589.4 ps, skew 81.2 ps (SS) and 58.7 ps (FF); word clocks 261.9 ps, 17.8 ps: pass
flat-timing             func: setup +21.3 ps (SS), hold +16.0 ps (FF); shift: setup +232.7 ps, hold +30.1 ps (SS), +7.5 ps (FF): pass
clock-slew              FAIL: top scan_clock_root_1/A 93.4 ps (shift, SS), 88.8 ps (TT); clkbuf_6_0__f__06057_/A 83.3 ps, clkbuf_6_1__f__06057_/A 82.5 ps (func and shift, SS); partition u_core_clock_mux.u_mux/B1 80.7 ps alone and 80.1 ps in the flat session (shift, SS)
scan                    8 partition chains, 40 top chains: pass (after the trace's fix)
shift-hold              the flat proof of the hold cuts in mode shift: pass at both levels
xcheck                  pass at both levels, three seeds
gray-bus                pass at SS and FF, every partition: at most 146.9 ps, spread 92.8 ps (SS)
slvt                    partition 9.4%, top 6.6%, block 8.8%: pass
block-floorplan         673.92 x 168.48 um, aspect 4.00, channels 10.69 to 11.12 um: pass
idle-power              2.06 of 86.66 mW at TT, 2.4% (limit 15%): pass
======================  =========================================================================

Run C6 is the project's checks of release 1.4 (``make checks``, in three
streams of four threads, 1,867 s, beside the end of E1; R5 repeated them
from a clean checkout with the same figures) on the sign-off's
netlists and parasitics of the top with ECO 1 (E1) and the partition's run
25 (M9), with the four-state run and the idle-power workload on the patched
RTL and bench. Every figure equals R4's but the flat setup in mode func,
which follows the top's worst path (+21.0 to +20.2 ps).

======================  =========================================================================
check                   result (C6)
======================  =========================================================================
clock-tree              core_clk insertion 575.3 ps, skew 70.7 ps (SS) and 47.7 ps (FF); word clocks 266.4 ps, 17.9 ps: pass
flat-timing             func: setup +20.2 ps (SS), hold +15.9 ps (FF); shift: setup +264.1 ps, hold +33.5 ps (SS), +9.5 ps (FF): pass
clock-slew              no tree pin over 80 ps in either mode at either level; worst 73.4 ps (shift, SS, the partition's core clock multiplexer copy): pass
scan                    8 partition chains, 40 top chains: pass
shift-hold              the flat proof of the hold cuts in mode shift: pass at both levels
xcheck                  pass at both levels, three seeds, on the patched RTL
gray-bus                pass at SS and FF, every partition
slvt                    partition 9.0%, top 7.5%, block 8.6%: pass
block-floorplan         673.92 x 168.48 um, aspect 4.00, channels 10.69 to 11.12 um: pass
idle-power              2.11 of 86.68 mW at TT, 2.4% (limit 15%): pass
======================  =========================================================================

The project's checks of release 1.3 ran inside the clean-checkout release
run R4 (``make checks`` at the end of ``make signoff``), on the sign-off's
netlists and parasitics of the top's T27 and the partition's run 25. C5
and C4, below, are those of releases 1.2 and 1.1.

======================  =========================================================================
check                   result (R4)
======================  =========================================================================
clock-tree              core_clk insertion 575.3 ps, skew 70.7 ps (SS) and 47.7 ps (FF); word clocks 266.4 ps, 17.9 ps: pass
flat-timing             func: setup +21.0 ps (SS), hold +15.9 ps (FF); shift: setup +264.1 ps, hold +33.5 ps (SS), +9.5 ps (FF): pass
clock-slew              no tree pin over 80 ps in either mode at either level; worst 73.4 ps (shift, SS, the partition's core clock multiplexer copy): pass
scan                    8 partition chains, 40 top chains: pass
shift-hold              the flat proof of the hold cuts in mode shift: pass at both levels
xcheck                  pass at both levels, three seeds
gray-bus                pass at SS and FF, every partition
slvt                    partition 9.0%, top 7.5%, block 8.6%: pass
block-floorplan         673.92 x 168.48 um, aspect 4.00, channels 10.69 to 11.12 um: pass
idle-power              2.11 of 86.68 mW at TT, 2.4% (limit 15%): pass
======================  =========================================================================

Run C5 is the project's own checks (``make checks-*``, in three streams of
four threads) on the final layouts of release 1.2: the sign-off's netlists
and parasitics of the top's T26 and the partition's run 25 (from partial
runs on the same layouts as S13 and M8). Run C4, below it, was the same on
the layouts of release 1.1 (S12 on T23, M7 on run 21).

======================  =========================================================================
check                   result (C5)
======================  =========================================================================
clock-tree              core_clk insertion 575.3 ps, skew 97.0 ps (SS) and 61.8 ps (FF); word clocks 266.4 ps, 17.9 ps: pass
flat-timing             func: setup +27.7 ps (SS), hold +15.9 ps (FF); shift: setup +262.4 ps, hold +33.5 ps (SS), +9.5 ps (FF): pass
clock-slew              no tree pin over 80 ps in either mode at either level; worst 72.7 ps (shift, SS, partition 0's core clock multiplexer copy): pass
scan                    8 partition chains, 40 top chains: pass
shift-hold              the flat proof of the hold cuts in mode shift: pass at both levels
xcheck                  pass at both levels, three seeds
gray-bus                pass at SS and FF, every partition
slvt                    partition 9.0%, top 6.4%, block 8.4%: pass
block-floorplan         673.92 x 168.48 um, aspect 4.00, channels 10.69 to 11.12 um: pass
idle-power              2.00 of 87.13 mW at TT, 2.3% (limit 15%): pass
======================  =========================================================================


======================  =========================================================================
check                   result
======================  =========================================================================
clock-tree              core_clk insertion 573.3 ps, skew 78.3 ps (SS) and 51.4 ps (FF); word clocks 266.4 ps, 17.9 ps: pass
flat-timing             func: setup +23.3 ps (SS), hold +16.2 ps (FF); shift: setup +300.2 ps, hold +30.5 ps (SS), +9.1 ps (FF): pass
clock-slew              func: no pin over 80 ps at either level; shift: the partition's core clock multiplexer test inputs up to 107.8 ps (32 pins at SS over the four copies): fail, listed
scan                    8 partition chains, 40 top chains: pass
shift-hold              the flat proof of the hold cuts in mode shift: pass at both levels
xcheck                  pass at both levels, three seeds
gray-bus                pass at SS and FF, every partition
slvt                    partition 8.4%, top 5.7%, block 7.8%: pass
block-floorplan         673.92 x 168.48 um, aspect 4.00, channels 10.69 to 11.12 um: pass
idle-power              1.98 of 85.93 mW at TT, 2.3% (limit 15%): pass
======================  =========================================================================

