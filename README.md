# Poitiers-D2D

Poitiers-D2D is the lane margin monitor and repair stage on the receive side
of a die-to-die adapter, in ASAP7 at 1.0 GHz. It takes four PHY modules of 34
lanes, compares every received bit with a shadow sample or a PRBS-23 reference
in every word cycle, counts mismatches per lane and offset into four count
SRAMs, keeps a post-trigger mismatch history in four more, repairs up to two
lanes per module on a flit boundary agreed over the sideband, and delivers
1,024 bits of flit data per core cycle. It is built as a top level `lmr_top`
and one partition `lmr_mod`, hardened once and placed four times.

![The top level after placement: four partitions on the south edge, each module's SRAMs above it, the control region at the west end](doc/img/lmr_top_placed.png)

The pictures in `doc/img/` are written by the flows' picture scripts (`flow/lmr_top/image.tcl`, `flow/lmr_mod/image.tcl`).

**Status: not signed off.** The table gives each target against its measured
figure, with the run that measured it. Figures come from the runs named in the last column, made on the tree of
commit `e88a7a2` plus the changes committed with this table (partition
sign-off: run M2 after routing; top level: run T5 after placement; bench,
coverage and mutants: the sign-off command's function checks). C1 is the
project's own checks (`checks/`) run on development layouts, the routed
partition and the top's trial routing (run T6) with the partition's earlier
views, so those figures are not yet a final layout's.

| target | limit | measured | run |
|---|---|---|---|
| flit throughput | 1,024 bits per core cycle | 1,024 | bench, workload run |
| bits compared | 1,088 per word cycle | 1,088 | bench, workload run |
| setup, SS 0.63 V 100 C, 5% OCV | slack >= 0 | partition +44 ps (func), +89 ps (shift); top +11 ps placed, ideal clocks | M1 whole sign-off; T5 |
| hold at SS and FF | slack >= 0 | partition +5 ps (FF); top not yet through its tree | M1 whole sign-off |
| core_clk insertion / skew | <= 600 ps through the hierarchy / <= 100 ps | 653 ps and 256 ps flat at SS: missed, the top's tree was balanced against views without insertion | C1 |
| word clock insertion / skew | <= 350 ps / <= 80 ps | 272 ps, 20 ps flat at SS | C1 |
| Gray pointer buses | <= 700 ps, <= 250 ps spread | 124 ps delay, 81 ps spread flat at SS (development layouts) | C1 |
| idle power | <= 15% of full load | 1.9% (1.79 of 94.5 mW, standard cells at TT, development layouts) | C1 |
| SLVT share | <= 25% of cells | partition 3.4%, block 4.9% (top 15.2% after its trial routing) | M2, C1 |
| partition utilization, aspect | 58%, about 2:1 | 54% placed, 69% final (hold padding of the PHY inputs); 1.98:1 | M1 |
| block aspect, channels | about 4:1, <= 12 um | 663 x 166 um (4.0:1), 10.8 um | T5 |
| layers | partition M1-M5, top M1-M7 | partition routed on M2-M5 | M1 |
| static IR drop | 3% per rail (partition 1.0%, top 2.0%) | partition 0.10% | M1 |
| DRC, LVS | clean | partition clean | M1 |
| coverage | 90% lines and branches | 97.5% lines, 95.9% branches | bench |
| mutants | 85% of 30, 70% of 20 control | top draw 86.7% and 75%; partition draw 80% (open) | bench |

## What is closed and what is open

Closed:

- RTL of both levels at full size, the self-checking testbench with ten runs
  passing in both simulators, the reference model, and the two protocol models.
- The partition from RTL to GDS and views in about two minutes. Its whole
  sign-off (run M1) passed every group except mutants, crossings (since
  listed), electrical (port buffers, since mended: run M2) and record.
- The top level synthesized and placed on its floorplan with setup met at the
  slow corner (run T5).

Open (each row of `signoff/pending`):

- The partition's mutant draw (80% of 30 against 85%).
- The top level's clock tree, routing, GDS and whole sign-off. On the trial
  routing the flat core_clk insertion (653 ps) and skew (256 ps) miss their
  targets, flat timing misses setup by 229 ps and hold by 123 ps, and the top's
  own scan chains are not yet stitched.
- The partition's utilization is 69% after routing against the 58% target,
  because hold on the 545 PHY inputs is padded inside the partition.
- A scripted proof of the crossing hold cuts in mode shift.
- `runs/signoff.csv` has not been recorded.

RTL freeze has not been declared.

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
