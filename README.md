# Poitiers-D2D

Poitiers-D2D is the lane margin monitor and repair stage on the receive side
of a die-to-die adapter, in ASAP7 at 1.0 GHz. It takes four PHY modules of 34
lanes, compares every received bit with a shadow sample or a PRBS-23 reference
in every word cycle, counts mismatches per lane and offset into four count
SRAMs, keeps a post-trigger mismatch history in four more, repairs up to two
lanes per module on a flit boundary agreed over the sideband, and delivers
1,024 bits of flit data per core cycle. It is built as a top level `lmr_top`
and one partition `lmr_mod`, hardened once and placed four times.

![The top level after routing: four partitions on the south edge, each module's SRAMs above it, the control region at the west end](doc/img/lmr_top.png)

![The spare clusters of the top level, hatched, with the partitions and SRAMs as outlines](doc/img/lmr_top_spares.png)

The pictures in `doc/img/` are written by the flows' picture scripts (`flow/lmr_top/image.tcl`, `flow/lmr_mod/image.tcl`) from the final layouts of release 2.1 (T35h and partition run 30); `lmr_top_spares.png` and `lmr_mod_spares.png` show each level's spare clusters alone (51 in each level).

**Status (release 2.1).** Release 2.1 mends four faults of release 2.0 in
the repair, the link's idle entry and the elastic buffer, each with a bench
case that failed on release 2.0 and passes now, and lays both levels out
once more. The partition `lmr_mod` and the top level `lmr_top` pass the
whole sign-off of the machine's `signoff` command, SIGNOFF PASS each, in
the working checkout (M13 and S17, recorded in `runs/signoff.csv`), and
every one of the project's checks passes on their layouts (run C9).
A release run from a fresh clone (R8, below) built both levels' layouts
byte-equal to the working checkout's, and both sign-offs passed there at
the release bars, the top's in a second run in the same clone once the
partition's had ended. The top's sign-off times mode shift through the
partition's shift-mode views (corners WC, TC and BC) and mode func through
its function-mode views (SS, TT, FF). The table gives each target against
its measured figure with the run that measured it; every figure comes from
the layouts that the flows build from the design files of commit `ecf30c1`
(partition run 30, top T35h), which later commits leave unchanged. The runs
are recorded in `runs/` (`runs/release-2.1.rst` gives the faults, the
layout runs and each figure beside release 2.0's), with short excerpts of
the sign-off reports and the worst paths of each level, mode and binding
corner in `runs/excerpts/`.

| target | limit | measured | run |
|---|---|---|---|
| flit throughput | 1,024 bits per core cycle | 1,024 | M13, S17 (workload run) |
| bits compared | 1,088 per word cycle | 1,088 | M13, S17 (workload run) |
| setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +21.4 ps; top +4.2 ps (mode func, SS, a PHY offset port), +76.7 ps (mode shift, WC) | M13, S17 |
| hold at SS and FF | slack >= 0 | partition +3.5 ps (mode shift, SS); top +25.0 ps (mode func, FF, and mode shift, BC, through the partition's shift-mode views) | M13, S17 |
| flat timing across the hierarchy | slack >= 0 | mode func: setup +6.1 ps (SS), hold +16.6 ps (FF); mode shift: setup +134.9 ps (SS), hold +32.2 ps (SS) and +12.5 ps (FF) | C9 |
| core_clk insertion / skew | <= 600 ps through the hierarchy / <= 100 ps | insertion 577.2 ps at SS (the top's registers 501.0 to 560.0 ps, the partitions' 560.5 to 577.2 ps); skew across partitions and top 76.2 ps at SS, 44.8 ps at FF | C9 |
| word clock insertion / skew | <= 350 ps / <= 80 ps | 272.5 ps from the partition pin at SS | C9 |
| clock-path transition | 80 ps at every tree pin (the constraints' limit) | worst 67.3 ps (the top's `clkbuf_4_2_0__06194_/A`, SS, flat); partition alone 64.4 ps (`u_core_clock_mux.u_mux/B1`, mode shift, SS) | C9 |
| word clock stopped outside idle (the interface specification's bound) | flit 0 within 2 x 531 + 64 = 1,126 cycles without a word reset, 595 with one, plus the partner's answers (the bench allows 1,510 and 787) | 230 to 305 cycles in the six `wclk_stop` cases; 232 to 864 cycles in the `align_fail` cases, a forced alignment during a stop adding one attempt | bench runs `wclk_stop` and `align_fail`, M13, S17 (RTL and gate-level runs) |
| repair analysis (the specification's unit table) | 517 cycles per module, 510 of them in read slots | `SWEEP_DONE` 531 cycles after the `HOME_CODE` load with one module, 2,082 with four (the bench allows 574 and 2,104) | bench run `sweep`, S17 |
| elastic buffer entries (the specification's section "Elastic buffer") | data and tag each <= 300 ps to the read registers, the tag register's paths <= 360 ps | met in the sign-off's timing at every corner; no mixed word and every read past the margin flagged in the drift cases with the entry delay model | M13, `make bench` |
| Gray pointer buses | <= 700 ps, <= 250 ps spread | at most 148.9 ps delay, 96.5 ps spread at SS, flat, every partition (pass) | C9 (Gray-bus check) |
| idle power | <= 15% of full load | 2.6% (2.26 of 88.27 mW; standard cells at TT, SRAMs listed apart) | C9 |
| SLVT share | <= 25% of cells | partition 10.1%, top 7.0%, block 9.4% | C9 |
| cells | about 110,000, partition about 24,000 | 112,924 logic cells through the hierarchy; partition 23,783 (34,514 placed, 969 of them spares); top 43,110 placed (969 spares) | S17, M13 |
| partition utilization, aspect | 58% +/- 5 points, about 2:1 | 62.7% after routing (cells, taps and spares over the core); core 134.19 x 67.50 um (1.99:1) | run 30, M13 |
| die area (specification's goals) | partition <= 9,700 um2, block <= 116,000 um2 | partition 9,498 um2, block 114,271 um2 | M13, S17 |
| block aspect, channels | about 4:1, <= 12 um | 676.1 x 169.0 um (4.0:1), channels 10.5 to 11.0 um | C9 |
| layers | partition M1-M5, top M1-M7 | partition routed on M2-M5, top on M2-M7 | M13, S17 |
| static IR drop | 3% per rail (partition 1.0%, top 2.0%) | partition 0.08%, top 0.88% | M13, S17 |
| DRC, LVS | clean | both levels clean | M13, S17 |
| scan | every chain shifts | 8 partition chains (the falling-edge capture flops lead chains 0 to 5), 40 top chains pass on the final netlists; the 510 spare flops with a tied clock join no chain; the flat shift-hold proof passes at both levels | C9 |
| four-state run | no control output unknown after reset | pass at both levels | C9 |
| coverage | 90% lines and branches | partition: both benches 99.3% / 98.9%; top 98.7% / 97.1% | M13, S17 |
| mutants | 85% of 30, 70% of 20 control | partition 96.7% / 100% with both benches (the top's bench alone 93.3%); top 93.3% / 80%; six survivors proved equivalent by `make mutants-equivalence`, one listed with its reason in `tb/README.rst` (the search lane) | M13, S17 |

The sign-off reports `clock_latency_ns` as the largest mean clock arrival
at the top's own port registers over every clock, mode and corner. In S17
its 0.761 ns is `scan_clk` in mode shift at WC (mean over the 16 scan port
registers), which reaches the top's registers from its west-edge port
through seven repeaters, the core clock multiplexer, the delay buffer and
the core tree; the specification sets no limit on the scan clock's
insertion. It is not a `core_clk` figure; `core_clk`'s insertion is in the
table.

## What is closed and what is open

Closed since release 2.1, in the bench alone (no design file and no layout
changed, so the table's figures stand):

- **`ERRORS` write-one-to-clear**: case
  `reset_word_errors_write_clears_only_ones` (run `resets`) checks that a
  write to `ERRORS` keeps the bits [19:0] that it does not write as one,
  after a write of zero and after a write that clears one other bit. Every
  earlier case wrote `ERRORS` only as all ones, so a write that ANDed the new
  errors with the kept bits, in place of ORing them, passed every test; the
  case fails on a copy of the RTL with that change (`tb/README.rst`, "Faults
  that passed the bench"). The landing checks (`.ci/run`, empty HOME) on a
  fresh clone of commit `980cf52` passed in 28.7 minutes, with the top's
  bench at 29.2 s of simulation, coverage 98.7% / 97.1% and mutants 93.3% /
  80%, S17's figures. An error that arrives in the cycle of a write to
  `ERRORS` is still not run (the interface does not say which wins).

Closed in release 2.1 (`runs/release-2.1.rst`, M13, S17 and C9 in
`runs/runs.rst`):

- **A proposal after a declined one**: the link's compares of the flit
  number with N-2 and N are held low until they describe the N now loaded,
  so a `REPAIR_ACK` in the first cycles of a new proposal no longer loads its
  map at the declined proposal's flit. Case
  `repair_next_proposal_after_decline` (run `repair`) steps the next
  proposal's acceptance and answer around the declined flit.
- **`IDLE_ENTER` in the hold of an acknowledged proposal**: the stop for
  idle waits for flit M, and flits N to M-1 follow the hold's SDM on the new
  map. Cases `idle_enter_in_hold_*` (run `idle`). An AM at flit N of an
  unanswered proposal is still the partner's stop.
- **The repair's analysis time**: each engine scans its module's 255 count
  words in back-to-back two-cycle slots and compares them with a copy of
  `THRESHOLD` beside it, 517 cycles per module (the specification's figure
  now, 510 of them in read slots): `SWEEP_DONE` 531 cycles after the
  `HOME_CODE` load with one module and 2,082 with four (8,210 and 32,798 in
  release 2.0). Cases `sweep_repair_analysis_time_*` (run `sweep`).
- **The elastic buffer's tag and data**: each entry has a 3-bit Gray tag
  that steps half a word after its write and half a word before its next
  write, and the crossing's constraints bound data and tag at 300 ps, so a
  read that finds its lap held takes settled data (the specification's
  section "Elastic buffer" derives the margins, at least 2 ns of wander each
  way). The partition bench's entry delay model and its two drift cases show
  the race on release 2.0's RTL (175 mixed words each way) and none now.
- **Clock-path transition**: the three fixes of the T31c trial are in the
  flow (repeaters of the top's clock repair join the group of their region,
  tree buffers 80 um apart, the partition's scan clock nets split above
  60 um), and the partition's scan clock port has a BUFx8, whose BUFx2 had
  read 110.6 ps at the word clock multiplexer's scan input. The top's SRAM
  clock feeds take repeaters at most 60 um apart. Every tree pin at every
  level, mode and corner is within 80 ps, the worst 67.3 ps (C9).
- **Core clock insertion**: 577.2 ps through the hierarchy at SS (C8 on the
  first layout of 2.1: 638.8 ps), skew 76.2 ps. The top's tree is built of
  x12 and x16 buffers only, with one delay buffer behind the core clock
  multiplexer in place of three: the count gate's registers across all four
  engines had run through BUFx8 stages of 50 to 58 ps.
- **Setup of the top's SRAM write paths**: after routing, hold buffers on
  paths under the setup margin are taken back where hold keeps its margin
  in both modes (`flow/lmr_top/hold_surplus.tcl`), and the hold repair in
  mode shift leaves the SRAMs' inputs to the repair that sees both modes.
  A count engine's write data had carried five surplus hold buffers and a
  55 ps one from mode shift (-0.6 ps in the flow's report).
- **Survivor 107** (the repair's start taken in every state): proved equal
  to the design by `make mutants-equivalence` on the whole miter, with
  seven state invariants that are part of the proved output
  (`tb/README.rst`); the cut miter's counterexample came from the cut.
- **Documents**: the interface and the integration notes state the limit of
  a word clock stop outside idle (at least 8 word cycles, or a word reset),
  correct four passages that disagreed with the RTL, and close fourteen
  rules that the interface had left open.

Open in release 2.1:

- **The release run's checks**: R8 stopped after its sign-offs, so the
  project's checks ran only in the working checkout (C9), on layouts
  byte-equal to R8's.
- **Thin margins**: the top's worst setup path is a PHY offset port at
  +4.2 ps (S17), since the partition budgets those outputs from its
  registers' mean clock arrival, about 280 ps looser than the top's 400 ps
  from its port can give (the integration notes, "PHY interface timing").
  Budgeting them from the partition's pin (runs 28 to 29c) moved the offset
  registers away from the held configuration inputs, whose function-mode
  bound the hold repair in mode shift then broke, because that session reads
  the shift constraints alone. A hold repair that sees both modes is the fix
  that was not made. The partition's hold in mode shift is +3.5 ps at SS,
  and its utilization 62.7% against the 63% bound.
- **Mutant survivor without a proof**: the search lane following the map in
  data mode (survivor 108), listed in `tb/README.rst` with its reason.

Closed in release 2.0 (`runs/release-2.0.rst`, M11, S15 and C7 in
`runs/runs.rst`):

- **ECO 1 in the RTL and bench**: `rtl/` equals the locked RTL, which holds
  release 1.4's function. The six C-3 cases are the run `wclk_stop` of the
  top's bench at every level and in CI, and they pass on the RTL and on both
  levels' netlists. The generic stages of an engineering change stay in
  `eco/eco.mk` and `eco/apply_edits.tcl`; release 1.4 is rebuilt from its
  own commit (tag `v1.4`).
- **The cases that ECO 1 left open**: the run `align_fail` (13 cases) runs a
  live sweep across failed searches, with the fourth discard that takes a
  module out of the sweep, forced alignments during a word clock stop, and
  failures in the cycle of a forced alignment, a training sweep's request
  and the stop for `IDLE_ENTER`. They pass in both simulators and at gate
  level. Three of them corrected the interface specification (review rows
  C-4 to C-6): a forced alignment abandons the attempt in progress as a word
  reset does, so a failure in its cycle is not counted (the RTL has done so
  from its first version); a training sweep cannot start in a failure's
  cycle; and a forced alignment during a stop adds an attempt to the
  recovery bound.
- **The top's surviving mutants**: of the eight, two are caught by new
  cases (`reset_invalid_word_in_data_mode` in `resets`,
  `sweep_word_reset_in_drain` in `sweep`), five are proved to change no
  output by `make mutants-equivalence`, and one, the search lane following
  the map in data mode, remains with its reason; `tb/README.rst` lists each.
  The top's mutants: 93.3% and 80% (release 1.4: 90% and 75%).
- **Spare cells in both levels**: the specification's section "Spare cells"
  derives the kinds, number, reach and placement; review rows S-1 to S-7
  record what a review of its first draft found. `flow/common/spares.tcl`
  places 49 clusters of 19 cells in each level after global placement, with
  every register within 15 um (partition) or 30 um (top) of a cluster along
  x plus y, every input tied and every output open, held in place. The
  sign-off takes them with no entry of the configurations; the project's
  scan, shift-timing and placed-design checks leave out spare flops whose
  clock a tie cell holds, and each was seen to fail on a spare that is
  clocked. The integration notes, section "Metal-only changes", say how a
  change maps onto them. The partition's routed utilization is 62.3%, and
  neither die grew.
- **Timing of the rebuilt top**: the hold of the paths from the partitions
  into the top's D pins in mode shift at BC, which had fallen to +0.1 ps on
  the rebuilt top, is +16.8 ps with a fourth delay buffer ahead of the
  partitions' scan clock tree; spare clusters keep 6 um off the SRAMs, whose
  pin rows carry the engines' last gates and hold buffers. Release 1.4's
  worst setup path, a configuration bit carried across the die through the
  timing repair's weak repeaters, is traced in `runs/release-2.0.rst`: the
  repair stops at its 30 ps margin, and in release 2.0 that path has
  +108.8 ps.

Open in release 2.0 and closed in 2.1: the clock-path transition and the
core clock insertion (above).

Closed in release 1.4 (`runs/lmr_top_eco1.rst`, E1 and C6 in
`runs/runs.rst`), built from the commit tagged `v1.4`:

- **A word clock stopped outside idle** (review row C-3). A PHY can stop a
  module's word clock during an alignment and run it again without a word
  reset. The stopped module's elastic buffer then came back out of step, and
  every failed attempt only sent `ALIGN_REQ` again, so the link stayed down
  until a word reset (traced in `eco/word_clock_stop/trace.txt`). With
  `eco/word_clock_stop/rtl.patch` a failed attempt goes through the link's
  reset state with the partitions' loss reset, which restarts every elastic
  buffer, and `ALIGN_REQ` waits until all four partitions run again. The six
  cases of `eco/word_clock_stop/bench.patch` fail on the release RTL and pass
  with the patch (recovery 230 to 305 cycles against the bound of 1,126), with
  every other bench run, in both simulators and on the ECO's netlists.
- **The ECO on the routed database**: `eco/lmr_top_eco1.mk` resynthesizes
  the patched copy, works out the change of logic against release 1.3's
  final top database (four gates, two inverters and four moved gate inputs,
  with 1,043 nets proved equal), makes it on that database with every other
  cell held, routes the touched nets again and writes the GDS, in about 40 s.
  Its own sign-off configuration `signoff/lmr_top_eco1.toml` has the same
  limits, a `[frozen]` table on release 1.3's final layout (ports, pins, pin
  order, outline, placement and clock tree) and goals on the ECO's size.
  `rtl/` is unchanged and equal to the lock, so `make` still rebuilds release
  1.3's databases.

Noticed and left alone in release 1.4, for ECO 1 (release 2.0 runs each of them): a forced alignment (`CONTROL` [0]) resets
no partition, so one written while a word clock is stopped still sends
`ALIGN_REQ` during the stop; the link recovers after the next failure (285
cycles in a scratch bench case outside the project). A failure in the same
cycle as a forced alignment, a training sweep's start or the stop for
`IDLE_ENTER` raises no loss, which costs at most one more attempt. Every
failed attempt during a live sweep now discards the windows that its reset
cuts in all four modules, and a fourth discard at one offset takes a module
out of the sweep; no case runs a sweep across failed attempts. The router
moved eight nets that the ECO did not touch; the worst setup path lost
0.8 ps on one of them (+21.0 to +20.2 ps). The frozen check's goal on
rerouted nets was first set to the 20 rewired nets and now allows 40 (30
measured), since the router moves neighbours.

Closed in release 1.3 (T27 in `runs/lmr_top.rst`, M9 and S14b in
`runs/runs.rst`):

- **Core clock skew across the levels**: 70.7 ps at SS and 47.7 ps at FF
  (was 97.0 and 61.8 ps), insertion 575.3 ps. The top's tree builder spent
  its skew bound of 50 ps on timing and clocked the 1,027 flit output
  registers about 30 ps ahead of the rest of the top, from 478 ps against
  the partitions' 555 to 575 ps. With the bound at 20 ps it builds a balanced
  root ahead of every clock gate, and the top's registers arrive from 504.6
  ps. The arrival spread of each group, before and after, is in the T27
  record.
- **The scan clock mutant**: the top's bench now ends its `ebuf` run with
  single `scan_clk` pulses in place of every clock, with `test_mode` high and
  `scan_en` low, and checks that each output lane moves by exactly one word
  at each rising edge of `scan_clk` and at no other time. It catches the
  partition mutant that inverts the scan clock at the core clock
  multiplexer: partition mutants 96.7% with both benches (M8: 93.3%), 93.3%
  by the top's bench alone (M8: 90.0%). It passes on the netlists of both
  levels. `signoff/pending` is empty.
- **Worst paths in the records**: `runs/excerpts/` gives, for each level and
  mode, the worst path at the corner that binds setup and at each corner
  that binds hold, and the flat timing check's worst setup and hold path in
  each mode, with clock arrivals at both ends and the largest increments, all
  written by `scripts/signoff_excerpt.py` from the reports.
- **Hand-off views from a named commit**: `make views views-reports
  VIEWS_RELEASE=1` refuses a tree whose tracked files differ from HEAD and
  names them (seen to refuse a scratch change to this README). The views and
  reports of this release come from a fresh clone of the release commit.
- **The integrator's view check in mode shift**: `make views-check` compares
  the shift-mode Liberty and SDC at SS and FF against flat timing, within
  5 ps each way (derived in the integration notes), and fails on a
  wrong-corner shift view.

Noticed and left alone in release 1.3, and still so: the test-mode case catches the inverted scan clock
through the extra clock edge that the mutant gives when `test_mode` rises
with `scan_clk` low; a partition whose core registers took the falling edge
without that extra edge would pass it, since the top samples the partition's
outputs on the next rising edge (see the bench's notes). The top's hold in
mode shift at BC is now +7.7 ps (S13: +21.4 ps), on paths from the
partitions' count outputs through the shift-mode view into the count
engines: the top's registers take the scan clock about 25 ps later than on
T26, and the partitions' scan clock H-tree did not move. The spread of the
top's own registers stays about 48 ps after routing. The partition's offset
outputs are budgeted against its registers' mean word-clock arrival, while
the top counts the PHY's 400 ps from the edge at the block port (see "PHY
interface timing" in the integration notes); the top's sign-off covers the
PHY's assumption. A word clock stopped and restarted without a word reset
during an alignment keeps the link down until a word reset: the
specification now bounds the recovery (review row C-3), and six bench
cases in `eco/word_clock_stop/` fail on this release's RTL (`make
eco-cases-seen-to-fail`); the fix is the next release's ECO, and is not in
1.3 (closed in 1.4, above). The hold of the paths from the top's registers into the partitions'
pins in mode shift rests on the partition's Liberty view, whose lumped hold
time reads some 20 ps more pessimistic than the flat timing of the same
paths.

Closed in release 1.2 (runs 24 and 25 in `runs/lmr_mod.rst`, T24 to T26 in
`runs/lmr_top.rst`):

- **Clock-path transition in the partition, mode shift** (third fix): one
  buffer beside the scan clock port drove the scan inputs of all 12 copies of
  the core clock multiplexer over 131 um of wire (107.8 ps at SS). After the
  tree, that net is split by location between the old buffer and a copy of it
  fed from the same input, so the scan clock passes no extra stage: 72.7 ps
  worst at SS on the top's final layout, no tree pin over 80 ps in any mode,
  corner or level. The two earlier fixes (runs 22 and 23) are recorded there.
- **Partition mutants at the release bars**: the top's bench has directed
  cases for the three mutants that only the partition's bench caught before
  (entry valid bits on a word reset, the deskew history word select, the PRBS
  checker's restart): 90.0% by the top's bench alone, 93.3% with both.
- **The top's setup on the new partition**: the sign-off's extraction reads
  the long wires between the central logic and the partitions 6 to 8% higher
  in capacitance than the router's; both of the top's repairs now keep 30 ps
  of setup margin (T26: +23.2 ps at sign-off, where T24 read -0.6 ps).

Closed in release 1.1 (the records in `runs/lmr_top.rst`, runs T18 to T23):

- **core_clk skew across the levels**: 78.3 ps at SS (was 169.4 ps in 1.0).
  The partitions' root clock gates hang on the core clock multiplexer through
  an H-tree whose four paths have the same length and repeaters, run above
  the SRAMs, where its wires carry less than half the capacitance they had in
  the channel over the partitions; three buffers bring the top's own tree
  into the partitions' window. Insertion 573.3 ps.
- **Flat timing in mode shift**: hold +30.5 ps (SS) and +9.1 ps (FF), was
  -51.9 and -55.3 ps. The partitions' scan clock pins take an H-tree of the
  same shape from the net that feeds the clock multiplexers, so they no longer
  shift ahead of the top's registers.
- **Partition views in mode shift at the top**: the sign-off now takes them
  (a macro's lib is chosen by corner, and mode shift has corners WC, TC and
  BC of its own). Through them it found hold in mode shift 13.2 ps short at
  BC into partition 0's configuration pins, which the flow had not seen; a
  hold repair after routing with the partition linked to its shift-mode
  views, and two buffers ahead of the partitions' scan clock H-tree, close
  it (S12: +15.3 ps).
- **Clock-path transition at the top**: the ring clock port has a buffer of
  its own beside the port (it had been moved 93 um away by the repairs), and
  the top's tree buffers stand at most 100 um apart: no tree pin of the top
  over 80 ps in either mode.
- The hand-off views and the Gray-bus and idle-power reports are written again
  from the final layouts (`doc/views/MANIFEST`, `doc/reports/`).

Closed in release 1.0 and still so: the falling-edge PHY capture (review row
C-1, 61.2% routed utilization), the offset handshake after a timed-out
acknowledge (review row C-2), the partition's surviving mutants, transition
limits in every mode, and the project's checks, each seen to fail on a bad
input (`make checks-selftest`).


**Release run of 2.1 (clean checkout, R8).** On a fresh clone of commit
`0505d7d` with an empty build folder, `make signoff SIGNOFF_ARGS=--release`
built the flows of both levels to GDS in about 12 minutes, their final DEFs
equal to the working checkout's byte for byte, and passed the partition's
sign-off at the release bars (SIGNOFF PASS, 27 groups, the record check
against M13 included). That commit ran the two sign-offs side by side, and
the top's sign-off read the partition's run before it had ended: its power
group counted each partition at its Liberty figure (33.4 mW against the
recorded 60.4 mW, so its record check failed) and its levels group found no
run that had judged the partition's GDS (SIGNOFF FAIL on those two groups,
27 passed, 73 minutes in all). `make signoff` runs them one after the other
again from commit `75eab0d`. The top's sign-off, run again alone in the same clone
with `--release` once the partition's had ended, passed: SIGNOFF PASS, 29
groups, levels and the record check against S17 included, in 52 minutes.
The project's checks of R8
were stopped; they ran in the working checkout as C9, on the same layouts.
A second fresh clone of `0505d7d` wrote the hand-off views and reports in
`doc/views/` and `doc/reports/` with `make views views-reports
VIEWS_RELEASE=1` after the flows, and passed `make views-check` in modes
func and shift at SS and FF (V8, about 65 minutes), its final DEFs equal to
the working checkout's too.

**Release run of 2.0 (clean checkout, R6).** On a fresh clone of commit
`6b611f3` with an empty build folder and an empty HOME, `make signoff
SIGNOFF_ARGS=--release` ran to its end in 5,390 s (90 minutes) with exit
status 2, from the project's checks: the flows of both levels to GDS in
about 6 minutes (their final DEF equal the working checkout's byte for byte),
the partition's sign-off at the release bars in about 21 minutes (SIGNOFF
PASS, 28 groups, the record check against M11 included; mutants 93.3% and
100% and coverage 99.3% / 97.8% by the top's bench alone, which is what binds
at a release), the top's in about 40 minutes (SIGNOFF PASS, 30 groups,
levels and the record check against S15 included), and the project's checks
in three streams in about 29 minutes: every check passes but clock-slew,
with C7's figures (the scan check too, with the trace's fix of that
commit). A second fresh clone of the same commit wrote the hand-off views
and reports with `make views views-reports VIEWS_RELEASE=1` and passed
`make views-check` in modes func and shift at SS and FF, beside it (V6,
2,265 s, after the flows of both levels). Clean-checkout runs of the landing
checks (`.ci/run`, with an empty HOME) passed on `afbb549` in 18.2 minutes
and on `9439b0f` in 17.4 minutes.

**Release run of 1.4 (clean checkout, R5).** On a fresh clone of commit
`dcadd9c` with an empty build folder and an empty HOME, `make signoff
SIGNOFF_ARGS=--release` ran to its end with exit status 0 in 7,985 s (133
minutes): the flows of both levels and ECO 1 to GDS in about 7 minutes (the
final DEF of the partition, the top and the ECO equal the working checkout's
byte for byte, and so do the ECO's edits), the partition's sign-off at the
release bars in about 19 minutes (SIGNOFF PASS), the top of release 1.3 in
38 minutes (SIGNOFF PASS), the top with ECO 1 in 38 minutes (SIGNOFF PASS,
frozen, goals, levels and the record check against E1 included), and the
project's checks on the ECO's layout in three streams in 31 minutes (every
check passes, with the figures of C6). A second fresh clone of the same
commit wrote the hand-off views and reports with `make views views-reports
VIEWS_RELEASE=1` and passed `make views-check` in 40 minutes, beside it.
Clean-checkout runs of the landing checks (`.ci/run`, with an empty HOME)
passed on `fce4a4f` in 19.3 minutes and on `289b0bd` in 19.8 minutes.

**Release run of 1.3 (clean checkout, R4).** On a fresh clone of commit `7e78289` with an empty build
folder and an empty HOME, `make signoff SIGNOFF_ARGS=--release` ran to its
end with exit status 0 in 6,033 s (101 minutes): the flows to GDS in about 6
minutes (their final DEF equal the working checkout's byte for byte), the
partition's sign-off at the release bars in 24 minutes (SIGNOFF PASS, the
record check matching M9's figures), the top's in 41 minutes (SIGNOFF PASS,
levels and the record check against S14b included), and the project's checks
in three streams in 34 minutes (every check passes, figures in the table
above). A second fresh clone of the same commit wrote the hand-off views and
reports with `make views views-reports VIEWS_RELEASE=1` and passed `make
views-check` in 47 minutes, beside it. A clean-checkout run of the landing
checks (`.ci/run`) on the same commit passed in 23.2 minutes. An earlier
release run R3, of commit `2350f6f`, was stopped: its partition passed, and
its top's record check failed on the power figure of S14, which had been
recorded before the partition's run had written its power.

**Release run of 1.2 (clean checkout, R2).** On a fresh clone of commit
`5af1998` with an empty build folder and an empty HOME, `make signoff
SIGNOFF_ARGS=--release` ran to its end with exit status 0 in 6,322 s
(105 minutes): the flows to GDS in 5.3 minutes (their final DEF equal the
working checkout's byte for byte), the partition's sign-off at the release
bars in 23.8 minutes (SIGNOFF PASS, the record check matching M8's figures),
the top's in 43.5 minutes (SIGNOFF PASS, levels included), and the project's
checks in three streams in 35.0 minutes (every check passes, with the figures
of run C5). A clean-checkout test run of the landing checks (`.ci/run`) on
the same commit, beside it, passed in 23.3 minutes.

**Release runs of 1.1 (clean checkout, R1).** On a fresh clone of commit `708a598`
with an empty build folder and an empty HOME, the flows built both levels to
GDS in about 4 minutes (the stages' own times add up to 224 s), and their
final DEF equal the working checkout's byte for byte. `make signoff
SIGNOFF_ARGS=--release` then ran both sign-off runs with the release bars
(run R1, about 37 minutes for the partition and 33 for the top):

- `lmr_mod`: SIGNOFF FAIL on one check, mutants: 83.3% against 85% (25 of 30
  caught, one proved equivalent). The partition's own bench counts for the
  mutant and coverage checks of an ordinary run but not at a release, so the
  three mutants that only it catches survive there (deskew search compare of
  lanes 4 to 7, `rtl/mod/lmr_deskew.sv:154`; deskew history word select,
  `lmr_deskew.sv:82`; entry 2's valid bit on a word reset,
  `rtl/mod/lmr_elastic_buffer.sv:133`). The top's bench, through which the
  release judges the partition, had no directed cases for them then; 1.2 adds
  them.
- `lmr_top`: every check passes but levels, which needs the partition's run to
  pass; the top's own mutants, timing, DRC, LVS and record pass at the
  release bars.

The project's checks that `make signoff` runs after the two sign-off runs
were still running in that checkout when release 1.1 was written; its results
(run C4) came from the same layouts in the working checkout.

## Release notes

### 2.1

- Four faults of release 2.0 mended in the RTL, each with a bench case that
  failed on 2.0: a proposal after a declined one (`lmr_link`, `lmr_repair`),
  `IDLE_ENTER` in the hold of an acknowledged proposal (`lmr_link`), the
  repair's analysis time (`lmr_count_engine`, `lmr_repair`, now 517 cycles
  per module), and the elastic buffer's tag, which now qualifies its data
  (`lmr_elastic_buffer`, a 3-bit Gray tag per entry, data and tag bounded at
  300 ps).
- `make bench` also runs the partition bench in both simulators, with the
  entry delay model (`tb/lmr_entry_delay.sv`) that shows the elastic
  buffer's race between tag and data.
- Both levels laid out again: the partition with the new buffer and a
  BUFx8 at its scan clock port (run 30), the top with the three clock-path
  transition fixes of T31c, a copy of `THRESHOLD` beside each engine, SRAM
  clocks fed three tree levels up through repeaters at most 60 um apart, a
  BUFx6f at each partition's word clock pin, a tree of x12 and x16 buffers
  behind one delay buffer, and surplus hold buffers taken back after
  routing (T35h).
- `make mutants-equivalence` proves the repair's start survivor on the
  whole miter; the cut proof is gone.
- Documents: the limit on a word clock stop outside idle, four passages
  corrected, fourteen rules added to the interface; the specification's
  sections "Elastic buffer" and the repair's row of the unit table follow
  the new RTL.
- Both levels pass the machine's sign-off (M13, S17), and every one of the
  project's checks passes (C9). `signoff/pending` is empty.

### 2.0

- A new base: the RTL and bench of release 1.4 (ECO 1 applied to `rtl/` and
  `tb/`), both levels laid out again from them, with spare cells for
  metal-only changes in both levels (49 clusters of 19 cells each, the
  specification's section "Spare cells", placed by
  `flow/common/spares.tcl`). Release 1.4 is rebuilt from its own commit.
- New bench cases: the run `align_fail` for the cases that ECO 1 left open,
  and cases in `resets` and `sweep` for two of the top's surviving mutants;
  five more survivors are proved equivalent (`make mutants-equivalence`).
- Specification: the spare cells, review rows S-1 to S-7, and the interface's
  alignment rules corrected by the new cases (rows C-4 to C-6). The
  integration notes say how a metal-only change maps onto the spares.
- The top's hold in mode shift at BC is +16.8 ps (1.4: +7.7 ps), with four
  delay buffers ahead of the partitions' scan clock tree.
- Not signed off in full: the project's clock-slew check fails on three
  nets (`signoff/pending`). Both levels pass the machine's sign-off.


### 1.4

Release 1.4 is built from commit `fce4a4f` for its design files, and the
commit that carries these notes is tagged `v1.4`. Changes since 1.3: ECO 1
(review row C-3), a patch to the link's state machine in
`eco/word_clock_stop/rtl.patch` with six bench cases in `bench.patch`, made
on release 1.3's routed top database by `eco/lmr_top_eco1.mk` (6 cells
added, 2 removed, 30 nets rerouted) and signed off by its own configuration
`signoff/lmr_top_eco1.toml` with a `[frozen]` table. `make signoff` builds
the ECO after both levels and signs off the partition, the top of 1.3 and
the top with ECO 1; the project's checks and the hand-off views take the
ECO's layout, and CI runs the ECO configuration's lock, design and bench
checks. The partition and the top's RTL in `rtl/` are those of 1.3. The
interface specification's rules for a failed alignment now name the reset
that follows it. Sign-off: M9 and E1, SIGNOFF PASS each, recorded in
`runs/signoff.csv`; project checks C6, every check passes. From a clean
checkout, `make signoff SIGNOFF_ARGS=--release` ran to its end in 133
minutes with all three configurations at SIGNOFF PASS at the release bars
and every project check passing (run R5, above).

### 1.3

Release 1.3 is built from commit `7e78289`, and the commit that carries
these notes is tagged `v1.3`; later commits on the release change records,
documents and the committed views only. Changes since 1.2: the top's clock
tree is built with a skew bound of 20 ps (T27), which takes the core clock
skew across the levels from 97.0 to 70.7 ps at SS; the top's bench has a
test-mode case that clocks the block from `scan_clk` and catches the last
surviving partition mutant, so `signoff/pending` is empty; the excerpts in
`runs/excerpts/` carry the worst paths of each level, mode and binding
corner and of the flat timing check; `make views views-reports
VIEWS_RELEASE=1` refuses a tree with local changes, and the views and
reports of this release come from a fresh clone of `7e78289`; `make
views-check` compares mode shift too. Sign-off: M9 and S14b, SIGNOFF PASS
each, recorded in `runs/signoff.csv`. The specification now covers a word
clock stopped outside idle (review row C-3), with failing bench cases kept
as a patch in `eco/` (`make eco-cases-seen-to-fail`); the fix is the next
release's ECO.

### 1.2

Release 1.2 is the commit that carries these notes, tagged `v1.2`. Changes
since 1.1: the partition's scan clock reaches its core clock multiplexer
copies through two buffers at the port (`flow/lmr_mod/scan_clock_drivers.tcl`,
run 25), which closes the last clock-path transition miss; the top's two
timing repairs keep 30 ps of setup margin (T26); the top's bench has
directed cases for the partition's elastic buffer entries on a word reset,
the deskew history word select and the PRBS checker's restart, and its ring
accesses wait on one event (total bench time 38.1 to about 16 s). The
hand-off views and reports are written again from the final layouts
(`doc/views/MANIFEST`, `doc/reports/`). Sign-off: M8 and S13, SIGNOFF PASS
each, recorded in `runs/signoff.csv`; project checks C5, every check passes.
From a clean checkout, `make signoff SIGNOFF_ARGS=--release` ran to its end
in 105 minutes with both levels at SIGNOFF PASS at the release bars and every
project check passing (run R2, above).

### 1.1

Release 1.1 is the commit that carries these notes, tagged `v1.1`. Changes
since 1.0: the H-trees that carry the core clock and the scan clock to the
partitions, the delay buffers of the top's tree, the ring clock port buffer,
the top's tree buffer spacing of 100 um, the top's sign-off timing mode shift
through the partition's shift-mode views, the hold repair in mode shift with
those views after routing, the word resets bounded in mode shift, and
`make signoff SIGNOFF_ARGS=...`. The partition is unchanged since 1.0. The
hand-off views are built by `make views` from the final layouts
(`doc/views/MANIFEST` lists each file with its size and checksum). A clean
checkout's flows rebuilt both levels' final DEF byte for byte equal to those
of the working checkout (the GDS files differ only in their time stamps).

### 1.0

Release 1.0 is the commit tagged `v1.0` (`bef7266`). Changes since the first
sign-off (commit `811cc58`): the falling-edge PHY capture and every
threshold-voltage flavour of flop in the scan chains; a buffer at every
partition input port; the offset handshake fix; transition limits and the
tree scripts that meet most of them; the partition's shift-mode views; the
pinned thread count of 8; the hand-off views, their check, the reports and
the integration notes.

## Building and testing

The test command, which `.ci/run` calls on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on both
levels, the partition's flow through placement with its constraint checks,
the equivalence of that netlist with the RTL, the floorplan check, and the
sign-off command's early checks on both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top's bench and the partition bench in both simulators, the partition bench with its entry delay model (`tb/lmr_entry_delay.sv`) |
| `make model` | the two protocol models (Murphi, outside CI) |
| `make mod-final mod-views` | the partition to GDS, LEF and Liberty at SS and FF |
| `make top-place` | the top level through placement |
| `make signoff` | every level from a clean checkout to GDS, then sign-off of the partition and the top, and the project's own checks on their layouts |
| `make checks` | the project's own checks (flat timing, clock tree, Gray buses, idle power, SLVT share, scan shift, four-state run, clock slew, shift-hold proof, block floorplan), in three streams of four threads (`CHECKS_STREAMS`), each to its log in `build/checks/streams/` |
| `make views` | the hand-off views of the block (GDS, LEF, Liberty, netlists, SPEF, plain SDC); with `VIEWS_RELEASE=1` it refuses a tree with local changes |
| `make views-check` | loads the views as an integrator would and compares them with flat timing, in modes func and shift |
| `make views-reports` | the Gray-bus and idle-power reports in `doc/reports/` |
| `make mutants-equivalence` | proofs that surviving mutants of the partition and the top change no output |
| `make eco-final ECO_NAME=N ECO_START=F` | an engineering change of `rtl/` on a routed top database F: resynthesis, change of logic, edits, routing, final database and GDS in `build/eco/N/` |

Tools needed: the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator,
KLayout, rumur (for `make model`), Python 3, and the synthesis, layout,
simulation and equivalence tools described in `tools/README.rst`, which
holds everything that names them.

## Where things are

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `common/` wrappers, `mod/` the partition, `top/` the top level |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the protocol models of the repair |
| `constraints/` | SDC for each level and mode |
| `flow/` | floorplan, pins, power grid, scan, clock tree, routing and ECO scripts, by level |
| `tools/` | the tool layer |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `checks/`, `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | the stages of an engineering change on a routed top (`eco.mk`, `apply_edits.tcl`), and the record of ECO 1 (`word_clock_stop/`, patches to the RTL and bench of release 1.3, which run at the commit tagged `v1.3`; ECO 1's own stage file is at the commit tagged `v1.4`) |
