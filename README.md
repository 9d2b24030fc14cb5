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

The pictures in `doc/img/` are written by the flows' picture scripts (`flow/lmr_top/image.tcl`, `flow/lmr_mod/image.tcl`).

**Status (release 1.1).** Both levels pass the whole sign-off of the
machine's `signoff` command on the final layouts of this release: the
partition `lmr_mod` in run M7 and the top level `lmr_top` in run S12, with
M7 beside it (SIGNOFF PASS each). The top's sign-off now times mode shift
through the partition's shift-mode views (corners WC, TC and BC) and mode
func through its function-mode views (SS, TT, FF). The project's own checks
on those layouts (run C4, `make checks` targets run in three streams) leave
one item open, listed below and in `signoff/pending`. The table gives each
target against its measured figure with the run that measured it. Every
figure comes from the layouts that the flows build from the design files of
commit `e176f2d` (partition run 21, top run T23); later commits change
records and documents only. The runs are recorded in `runs/`, with short
excerpts of the sign-off reports in `runs/excerpts/`.

| target | limit | measured | run |
|---|---|---|---|
| flit throughput | 1,024 bits per core cycle | 1,024 | M7, S12 (workload run) |
| bits compared | 1,088 per word cycle | 1,088 | M7, S12 (workload run) |
| setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +23.2 ps; top +20.6 ps (mode func, SS), +99.5 ps (mode shift, WC) | M7, S12 |
| hold at SS and FF | slack >= 0 | partition +9.8 ps; top +26.6 ps (mode func, FF), +15.3 ps (mode shift, BC, through the partition's shift-mode views) | M7, S12 |
| flat timing across the hierarchy | slack >= 0 | mode func: setup +23.3 ps (SS), hold +16.2 ps (FF); mode shift: setup +300.2 ps (SS), hold +30.5 ps (SS) and +9.1 ps (FF) | C4 |
| core_clk insertion / skew | <= 600 ps through the hierarchy / <= 100 ps | insertion 573.3 ps at SS; skew across partitions and top 78.3 ps at SS, 51.4 ps at FF | C4 |
| word clock insertion / skew | <= 350 ps / <= 80 ps | 266.4 ps from the partition pin; 17.9 ps at SS | C4 |
| clock-path transition | 80 ps at every tree pin (the constraints' limit) | mode func: 0 pins over at either level (top worst 76.9 ps at SS); mode shift: the top's own tree 0 over, the partition's scan clock at its core clock multiplexer's test input and its 11 copies up to 107.8 ps at SS (open) | C4 |
| Gray pointer buses | <= 700 ps, <= 250 ps spread | at most 147.1 ps delay, 89.7 ps spread at SS, flat, every partition (pass) | Gray-bus report |
| idle power | <= 15% of full load | 2.30% (1.995 of 86.89 mW, standard cells at TT, SRAMs listed apart) | idle-power report |
| SLVT share | <= 25% of cells | partition 8.4%, top 5.7%, block 7.8% | C4 |
| cells | about 110,000, partition about 24,000 | 111,749 logic cells through the hierarchy; partition 23,660 (33,057 placed) | S12, M7 |
| partition utilization, aspect | 58% +/- 5 points, about 2:1 | 61.2% after routing (cells and taps over the core; 68.4% before the falling-edge capture); core 134.46 x 66.96 um (2.01:1) | M7 |
| die area (specification's goals) | partition <= 9,700 um2, block <= 116,000 um2 | partition 9,443 um2, block 113,542 um2 | M7, S12 |
| block aspect, channels | about 4:1, <= 12 um | 673.9 x 168.5 um (4.0:1), channels within 12 um | C4 |
| layers | partition M1-M5, top M1-M7 | partition routed on M2-M5, top on M2-M7 | M7, S12 |
| static IR drop | 3% per rail (partition 1.0%, top 2.0%) | partition 0.07%, top 0.42% | M7, S12 |
| DRC, LVS | clean | both levels clean | M7, S12 |
| scan | every chain shifts | 8 partition chains (the 545 falling-edge capture flops lead chains 0 to 5), 40 top chains pass on the final netlists; the flat shift-hold proof passes at both levels | C4 |
| four-state run | no control output unknown after reset | pass at both levels | C4 |
| coverage | 90% lines and branches | partition benches 99.3% / 98.9%; top 98.0% / 96.3% | M7, S12 |
| mutants | 85% of 30, 70% of 20 control | partition 93.3% / 100% with its own bench (a survivor proved equivalent by `make mutants-equivalence`), 83.3% / 100% at the release bars, where that bench does not count (open); top 90% / 75% | M7, R1, S12 |

The sign-off reports `clock_latency_ns` as the largest mean clock arrival
at the top's own port registers over every clock, mode and corner. In S12 its
0.761 ns is `scan_clk` in mode shift at WC (mean over the 16 scan port
registers), which reaches the top's registers from its west-edge port
through seven repeaters, the core clock multiplexer, the three delay buffers
and the core tree; the specification sets no limit on the scan clock's
insertion. It is not a `core_clk` figure; `core_clk`'s insertion is in the
table. (S7 gave 0.633 ns and S10 0.680 ns, the same clock and mode.)

## What is closed and what is open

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

Open (the rows of `signoff/pending`):

- **Clock-path transition in the partition, mode shift**: the tree builder
  copies the partition's core clock multiplexer 11 times, and one buffer
  drives the scan clock to every copy's test input across the partition
  (107.8 ps at SS against 80 ps). Two fixes were tried and not kept
  (`runs/lmr_mod.rst`, runs 22 and 23): a tree without gate copies raised the
  word clock's insertion by 27 ps and broke the top's PHY offset output
  budget by 15.5 ps; buffers to the copies in groups of four met the slew
  (60.9 ps) but the partition's shift-mode hold repair then put a hold buffer
  on a function-mode crossing bound, 11.5 ps short. The sign-off's own
  clock-pin bar passes.
- **Partition mutants at the release bars**: 83.3% against 85% (run R1),
  see "Release runs" below; the partition fails `signoff run --release`, and
  with it the top's levels check at the release bars.

Noticed and left alone: the partition's offset outputs are budgeted against
its registers' mean word-clock arrival, while the top counts the PHY's
400 ps from the edge at the block port (see "PHY interface timing" in the
integration notes); the top's sign-off covers the PHY's assumption. The
integrator check compares mode func only. A word clock stopped and
restarted without a word reset during an alignment kept the link down for
over 8,000 cycles in a bench probe, which was not pursued. The hold of the
paths from the top's registers into the partitions' pins in mode shift rests
on the partition's Liberty view, whose lumped hold time (146 ps at FF behind
the scan clock pin) reads some 20 ps more pessimistic than the flat timing of
the same paths.

**Release runs (clean checkout).** On a fresh clone of commit `708a598`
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
  release judges the partition, needs directed cases for them; not written in
  this release.
- `lmr_top`: every check passes but levels, which needs the partition's run to
  pass; the top's own mutants, timing, DRC, LVS and record pass at the
  release bars.

The project's checks that `make signoff` runs after the two sign-off runs
were still running in that checkout when this release was written; their
results above (run C4) come from the same layouts in the working checkout.

## Release notes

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

It runs the sign-off command's lock, design, bench and mutant checks on both
levels, the partition's flow through placement with its constraint checks,
the equivalence of that netlist with the RTL, the floorplan check, and the
sign-off command's early checks on both levels. Other targets:

| target | what it does |
|---|---|
| `make bench` | all testbench runs in both simulators |
| `make model` | the two protocol models (Murphi, outside CI) |
| `make mod-final mod-views` | the partition to GDS, LEF and Liberty at SS and FF |
| `make top-place` | the top level through placement |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks |
| `make checks` | the project's own checks (flat timing, clock tree, Gray buses, idle power, SLVT share, scan shift, four-state run, clock slew, shift-hold proof) |
| `make views` | the hand-off views of the block (GDS, LEF, Liberty, netlists, SPEF, plain SDC) |
| `make views-check` | loads the views as an integrator would and compares them with flat timing |
| `make views-reports` | the Gray-bus and idle-power reports in `doc/reports/` |
| `make mutants-equivalence` | the proof that the partition's surviving mutant is equivalent |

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
