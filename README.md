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

**Status (release 1.0).** Both levels pass the whole sign-off of the
machine's `signoff` command on the final layouts of this release: the
partition `lmr_mod` in run M7 and the top level `lmr_top` in run S10, with
M7 beside it (SIGNOFF PASS each). The project's own checks on those layouts
(run C3, `make checks` targets run one by one) leave items open, listed
below and in `signoff/pending`. The table gives each target against
its measured figure with the run that measured it. Every figure comes from
the layouts that the flows build from the commit tagged `v1.0` (partition run
21, top run T17); the runs are recorded in `runs/`, with short excerpts of
the sign-off reports in `runs/excerpts/`.

| target | limit | measured | run |
|---|---|---|---|
| flit throughput | 1,024 bits per core cycle | 1,024 | M7, S10 (workload run) |
| bits compared | 1,088 per word cycle | 1,088 | M7, S10 (workload run) |
| setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +23.2 ps; top +15.6 ps (mode func), +90.3 ps (mode shift) | M7, S10 |
| hold at SS and FF | slack >= 0 | partition +9.8 ps; top +27.5 ps | M7, S10 |
| flat timing across the hierarchy | slack >= 0 | mode func: setup +15.6 ps (SS), hold +16.2 ps (FF); mode shift: setup +308.2 ps, hold -51.9 ps (SS) and -55.3 ps (FF) at the PHY offset outputs of partition 0 (open) | C3 |
| core_clk insertion / skew | <= 600 ps through the hierarchy / <= 100 ps | insertion 579.2 ps through the hierarchy at SS (meets); skew across partitions and top 169.4 ps at SS (open: the partition gate branches, now spaced for the 80 ps clock-path limit, bring the partitions' registers late) | C3 |
| word clock insertion / skew | <= 350 ps / <= 80 ps | 266.4 ps from the partition pin; 17.9 ps at SS | C3 |
| clock-path transition | 80 ps at every tree pin (the constraints' limit) | partition mode func 0 pins over; top mode func 5 pins over (ring_clk port 124.5 ps and its root buffer 128.6 ps, three core tree buffers at most 83.9 ps); partition mode shift: the core clock multiplexer's scan input and its 11 copies up to 107.9 ps (open) | C3 |
| Gray pointer buses | <= 700 ps, <= 250 ps spread | at most 147 ps delay, 90 ps spread at SS, flat, every partition (pass) | C3 |
| idle power | <= 15% of full load | 2.3% (2.00 of 86.4 mW, standard cells at TT, SRAMs listed apart) on the layouts of commit ce0d3ee; not repeated on the final layouts | idle-power report |
| SLVT share | <= 25% of cells | partition 8.4%, top 6.9%, block 7.6% | C3 |
| cells | about 110,000, partition about 24,000 | 111,749 logic cells through the hierarchy; partition 23,660 (33,057 placed) | S10, M7 |
| partition utilization, aspect | 58% +/- 5 points, about 2:1 | 61.2% after routing (cells and taps over the core; 68.4% before the falling-edge capture); core 134.46 x 66.96 um (2.01:1) | M7 |
| die area (specification's goals) | partition <= 9,700 um2, block <= 116,000 um2 | partition 9,443 um2, block 113,542 um2 | M7, S10 |
| block aspect, channels | about 4:1, <= 12 um | 673.9 x 168.5 um (4.0:1), channels within 12 um | C3 |
| layers | partition M1-M5, top M1-M7 | partition routed on M2-M5, top on M2-M7 | M7, S10 |
| static IR drop | 3% per rail (partition 1.0%, top 2.0%) | partition 0.07%, top 0.38% | M7, S10 |
| DRC, LVS | clean | both levels clean | M7, S10 |
| scan | every chain shifts | 8 partition chains (the 545 falling-edge capture flops lead chains 0 to 5), 40 top chains pass on the final netlists | C3 |
| four-state run | no control output unknown after reset | pass at both levels | C3 |
| coverage | 90% lines and branches | partition benches 99.3% / 98.9%; top 98.0% / 96.3% | M7, S10 |
| mutants | 85% of 30, 70% of 20 control | partition 93.3% / 100% (the one survivor proved equivalent by `make mutants-equivalence`); top 90% / 75% | M7, S10 |

The sign-off reports `clock_latency_ns` as the largest mean clock arrival
at the top's own registers over every clock, mode and corner. In run S7 its
0.633 ns was `scan_clk` in mode shift at SS (mean over 4,082 top registers,
nearest pin `u_sb_tx.sent_flit_q[0]`), which reaches the registers through
the scan clock's route from its west-edge port and the core clock
multiplexer: about 225 ps of it lie ahead of the multiplexer. It is not a
`core_clk` figure; `core_clk`'s insertion is in the table. In S10 the figure
is 0.680 ns, again scan_clk in mode shift at SS.

## What is closed and what is open

Closed in this release:

- The partition's PHY inputs are captured on the falling edge of the word
  clock (review row C-1): no hold buffer on any PHY input, 61.2% routed
  utilization against 68.4% (runs 18 to 21 in `runs/lmr_mod.rst`).
- The offset handshake after a timed-out acknowledge (review row C-2):
  directed cases that fail on the frozen RTL, and the fix in the scheduler
  and the configuration slices (commits `5820e22`, `41eb12a`).
- The partition's surviving mutants: a partition bench of its own catches
  two, and the third is proved equivalent (`make mutants-equivalence`).
- Transition limits in every mode of both levels (80 ps on clock paths,
  320 ps on data), with the project's clock-slew check measuring every tree
  pin against them at SS, TT and FF.
- The partition's timing views for mode shift are written, one corner and one
  mode a session.
- Hand-off views (`make views`), the integrator check (`make views-check`,
  `make views-check-bad`), the Gray-bus and idle-power reports
  (`doc/reports/`) and the integration notes (`doc/integration.rst`). The
  committed views and reports were written from the layouts of commit
  `ce0d3ee` (their manifest and headers name the inputs); they were not
  written again from the final layouts in this release, and `make views
  views-check views-reports` does that.
- The project's own checks, each seen to fail on a bad input
  (`make checks-selftest`, 13 cases).

Open (each row of `signoff/pending`):

- **Flat timing in mode shift** misses hold at partition 0's PHY offset
  outputs by 51.9 ps (SS) and -55.3 ps (FF). The partitions shift on a
  chain from the scan clock port, ahead of the top's registers, which take
  it through the core clock multiplexer and set the ports' reference. Three
  attempts are recorded in `runs/lmr_top.rst` (runs T12 to T17): taking each
  partition's scan clock from its root gate balanced the levels but put the
  core clock on the partition's scan clock pin in mode func, which the
  partition's sign-off could not reconcile with its 10 ns scan target; a
  test-mode gate of its own broke the top's flow in mode func; the chain
  with 60 um repeaters leaves the miss above. Best figure: -34.3 ps (run
  T11, before the transition limits).
- **Partition views for mode shift at the top**: the sign-off takes a
  block's timing view by corner only ("tool:" row); the flat timing in mode
  shift above stands in for it.
- **core_clk skew across the levels**: 169.4 ps at SS against 100 ps; the
  insertion (579.2 ps) meets 600 ps. The spaced repeaters on the partition
  gate branches, needed for the 80 ps clock-path limit, bring the
  partitions' registers later than the top's; the branches were not
  shortened again in this release (project check, not a pending row of the
  sign-off).
- **Clock-path transition**: the figures in the table; the partition's core
  clock multiplexer is copied 11 times by the repair, and the top's ring_clk
  root buffer is driven from its port by the specification's BUFx2.

Noticed and left alone: the partition's offset outputs are budgeted against
its registers' mean word-clock arrival, while the top counts the PHY's
400 ps from the edge at the block port (see "PHY interface timing" in the
integration notes); the top's sign-off covers the PHY's assumption. The
integrator check compares mode func only. A word clock stopped and
restarted without a word reset during an alignment kept the link down for
over 8,000 cycles in a bench probe, which was not pursued. `make signoff`
from a clean checkout and `signoff run --release` were not run in this
release; the sign-off runs above ran on the build folder of the working
checkout, whose flows are reproducible at the pinned thread count.

## Release notes, 1.0

Release 1.0 is the commit that carries these notes, tagged `v1.0`. Its hand-off views
are built by `make views` from the final layouts (`doc/views/MANIFEST`
lists each file with its size and checksum; the small text views are in
`doc/views/`). Changes since the first sign-off (commit `811cc58`): the
falling-edge PHY capture and every threshold-voltage flavour of flop in the
scan chains; a buffer at every partition input port; the offset handshake
fix; transition limits and the tree scripts that meet most of them; the
partition's shift-mode views; the pinned thread count of 8; the hand-off
views, their check, the reports and the integration notes. Open items are
listed above.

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
