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

**Status.** The partition `lmr_mod` is signed off (SIGNOFF PASS, run M4).
The top level `lmr_top` is signed off too (SIGNOFF PASS, run S7, with the
partition's run M4 beside it). The one open item is a miss of the
project's own flat timing in mode shift, listed below. The table gives each target against its measured figure,
with the run that measured it. Every figure comes from the final layouts of
commit `c9b13e6` (partition run 17, top run T11): M4 and S7 are the
sign-off runs, C2 the project's own checks (`make checks`) on the sign-off's
netlists and parasitics of those layouts. Short excerpts of the sign-off
reports stand in `runs/excerpts/`.

| target | limit | measured | run |
|---|---|---|---|
| flit throughput | 1,024 bits per core cycle | 1,024 | M4, S7 (workload run) |
| bits compared | 1,088 per word cycle | 1,088 | M4, S7 (workload run) |
| setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +41 ps; top +8.1 ps (mode func), +39.5 ps (mode shift) | M4, S7 |
| hold at SS and FF | slack >= 0 | partition +6.8 ps; top +26.7 ps | M4, S7 |
| flat timing across the hierarchy | slack >= 0 | mode func: setup +7.0 ps (SS), hold +18.9 ps (FF); mode shift: setup +158.6 ps, hold -34.3 ps (SS) and -37.3 ps (FF) at the PHY offset outputs (open) | C2 |
| core_clk insertion / skew | <= 600 ps through the hierarchy / <= 100 ps | 468.0 ps; 78.1 ps at SS, 56.3 ps at FF (top registers 389.9-466.2 ps, partitions 405.1-468.0 ps at SS) | C2 |
| word clock insertion / skew | <= 350 ps / <= 80 ps | 264.8 ps from the partition pin; 12.6 ps at SS | C2 |
| Gray pointer buses | <= 700 ps, <= 250 ps spread | 123.0 ps delay, 77.5 ps spread at SS, flat, every partition | C2 |
| idle power | <= 15% of full load | 1.6% (1.80 of 112.4 mW, standard cells at TT, SRAMs left out) | C2 |
| SLVT share | <= 25% of cells | partition 3.2%, top 5.6%, block 3.7% | C2 |
| cells | about 110,000, partition about 24,000 | 113,272 logic cells through the hierarchy; partition 23,975 (39,564 placed) | S7, M4 |
| partition utilization, aspect | 58%, about 2:1 | 54.2% placed, 68.4% after routing (hold padding of the PHY inputs); core 1.98:1 | M4, floorplan check |
| block aspect, channels | about 4:1, <= 12 um | 676.1 x 169.0 um (4.0:1), 10.8 to 11.2 um | C2 |
| layers | partition M1-M5, top M1-M7 | partition routed on M2-M5, top on M2-M7 | M4, S7 |
| static IR drop | 3% per rail (partition 1.0%, top 2.0%) | partition 0.09%, top 0.67% | M4, S7 |
| DRC, LVS | clean | both levels clean | M4, S7 |
| scan | every chain shifts | 8 partition chains, 40 top chains pass on the final netlists | C2 |
| four-state run | no control output unknown after reset | pass at both levels, three seeds | C2 |
| coverage | 90% lines and branches | partition bench 99.3% / 97.7%; top 97.5% / 96.0% | M4, S7 |
| mutants | 85% of 30, 70% of 20 control | partition 93.3% / 95%; top 90% / 75% | M4, S7 |

## What is closed and what is open

Closed:

- RTL of both levels at full size, frozen as of commit `0539b3f` (see the
  specification, "RTL freeze"). The self-checking testbench passes its ten
  runs in both simulators, and the two protocol models pass.
- Both levels from RTL to GDS with `make signoff`. The partition is signed
  off; the top passes every group of its own.
- The project's own checks on the final layouts, listed above, each seen to
  fail on a bad input (`make checks-selftest`, 12 cases). The clock-slew check
  had nothing to measure, since the constraints set no clock-path slew limit.
  The shift-mode hold-cut proof passed on the partition; its flat run on the
  top had not ended when this table was written.

Open (each row of `signoff/pending`):

- Flat timing in mode shift misses hold at the PHY offset outputs by 34.3 ps
  (SS) and 37.3 ps (FF). The partitions' offset registers shift on the
  partitions' scan clock branch (402 ps), well ahead of the top register
  (578 ps) whose arrival sets the ports' reference. The top's sign-off times
  these outputs through the partition's function-mode views only, so it does
  not see them. Mode func passes flat at both corners.

Noticed and left alone: the partition's utilization after routing (68.4%)
is above the 58% of its floorplan, since the hold on its 545 PHY inputs is
padded inside the partition; the floorplan is sized at 58% at placement.
After an offset acknowledge times out with its word clock stopped, the
module's toggle and acknowledge stay out of step until its word clock runs
again, so the next command to it looks acknowledged at once and the module
only times out later through the snapshot limit. Three partition mutants
survive with the reasons in `tb/README.rst`.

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
| `make checks` | the project's own checks (flat timing, clock tree, Gray buses, idle power, SLVT share, scan shift, four-state run) |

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
