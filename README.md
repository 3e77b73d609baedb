# Laatzen-FCC

The FCC engine corrects the dose and position of every shot of a mask writer
for fogging and resist charging. Density is filtered with four separable
Gaussian basis kernels, the filtered maps are combined into a correction field
with weights that vary slowly across the plate, and each shot reads the field
at its position by bilinear interpolation. The block is one flat hard macro,
`fcc`, in IHP SG13G2 at 115 MHz, with ten single-port SRAMs.

![Routed block: partial-sum banks south-west, weight banks north-west, field banks north-east, deflection band along the north edge; cells coloured by unit](doc/images/fcc_routed.png)

The picture shows the routed base layout of release 1.3 (closing run of
e44d09f): density ingest red, column accumulator orange,
field combiner green, shot interpolator blue, register file purple,
deflection pipe cyan, SRAMs light grey, and cells of no unit dark grey, among
them the rows of antenna diodes along the SRAMs' pin edges. It is generated
by `make picture`; doc/images/fcc_placed.png is its placement.

![Clock trees of both clocks over the placement: tree cells as dots and clock gates as squares, each joined to its driver, coloured by clock arrival at slow from blue (early) to red (late)](doc/images/fcc_clock_tree.png)

The clock trees of the same layout (`make tree-picture`): every tree cell and
clock gate joined to its driver, coloured by its input's clock arrival at
the slow corner on the extracted parasitics, from 0.07 ns (blue, the trunk)
to 2.10 ns (red, the latest leaves).

**Release 1.3: commit e44d09f.** Release 1.3 lays out release 1.2's RTL
again with antenna diodes at the SRAMs (runs/sram_antenna_diodes.rst). Read
on the GDS with the metal and gates inside the SRAMs, and with a driver or
diode protecting a gate only from the metal that joins them, release 1.2's
flow, run again from this release's route repair database, left two SRAM
inputs and a delay cell's input above the kit's ratio of 200, which
sign-off's antenna check, reading `check_antennas` on the routed database,
does not see. The project's own check `antenna-gds` now reads the GDS that
way. The antenna stage gives every SRAM input, and every gate that an SRAM
output drives, a diode beside its pin, and the final repair stage and the
ECO end with rounds that stream the layout, run `antenna-gds`, and give a
marked gate's net one more diode and a new route.

- `make signoff` at e44d09f gave `SIGNOFF PASS fcc: 30 passed` and
  `SIGNOFF PASS fcc_eco: 31 passed` in 1 h 32 min and exited 2;
  `antenna-gds` passes on both revisions, and of the own checks only the
  listed clock-skew fails
  (build/signoff/summary.txt: `clock-skew FAIL` and `eco-revision FAIL`,
  build/signoff/eco/summary.txt: `clock-skew FAIL`).
- That run reused the flow stages up to the antenna stage from the first
  run with the diodes (`make finish gds` of 5bb6b15 from an empty build
  folder on eight threads), since none of their inputs changed; it built
  the final repair stage onwards and the ECO layout. Release 1.3 was not
  made by one `make signoff` from a clean checkout.
- The bench gained the checks that two one-line RTL faults had passed: a
  reset value of 1 for the column accumulator's phase flag, and a rounding
  term of 1 in the interpolator's lower row (`+test=core_reset` and
  `+test=stripes`).

Commits after e44d09f change documents, pictures, run records and the
wording of the pending row only.

Open in release 1.3:

- The clock-skew miss of release 1.2, with its figures moved by at most
  0.001 ns on the base and 0.005 ns on the ECO revision (below, and
  signoff/pending).
- A stream round gives a mark inside an SRAM to the input nearest to it in
  x, the next one only if the mark stays. That took the right input in the
  one case seen.

**Release 1.2: commit 6118909.** Release 1.2 lays out the RTL repaired after
freeze for four defects found by directed tests at the ports
(runs/rtl_repairs_1_2.rst): a shot offered between two stripes was corrected
from the previous stripe's rows, a START around a core reset was answered
OKAY and lost, a write withdrawn at a control reset still took effect, and a
window write cut by a core reset was answered OKAY with the old word in the
bank. The ECO patch is brought onto the repaired RTL, and the ECO revision's
sign-off now runs the four-state and asynchronous-pin checks on its own RTL
and netlist. Both revisions are laid out by a new run of the whole flow and
signed off with `make signoff` (runs/closing_run_1_2.rst):

- `make signoff` of a clean clone of 3960d18, with an empty build folder and
  eight flow threads, built both revisions in 1 h 49 min and exited 2. On the
  base every sign-off check passed but record, because runs/signoff.csv held
  release 1.1's figures. On the ECO revision record failed too, and so did
  frozen, whose exception list named the two gates that the ECO removes by
  their release-1.1 synthesis names.
- `signoff run --record` wrote the new figures to runs/signoff.csv and gave
  `SIGNOFF PASS` on the base layout of the final-repair trial, which equals
  the closing run's (db2b05d), and on the closing run's ECO layout with the
  exceptions renamed (29ce524, figures in 6118909).
- `make signoff` at 6118909 in the closing run's folder, whose flow stages and
  ECO layout were reused because none of their inputs had changed, gave
  `SIGNOFF PASS fcc: 30 passed` and `SIGNOFF PASS fcc_eco: 31 passed` in
  31 min. `signoff run --release` passes on the base layout of the trial
  (equal to the closing run's) and on the closing run's ECO layout
  (`SIGNOFF PASS fcc_eco: 31 passed`). The command exits with an error for the listed
  clock-skew miss only (build/signoff/summary.txt: `clock-skew FAIL` and
  `eco-revision FAIL`; build/signoff/eco/summary.txt: only its `clock-skew`
  step fails).

`make signoff` from a clean checkout of 6118909 rebuilds both revisions of
release 1.2, because the commits after 3960d18 change no input of a flow
stage or of the ECO layout; that single run was not made. Commits after
6118909 up to 6eedce0 change documents, pictures and the wording of the
pending row only.

How release 1.2 came to its layout:

- The first clean run (4ec93a1) failed sign-off on setup (-0.919 ns) and on
  the ctrl_clk port skew (0.537 ns against 0.522 ns). The final repair stage
  had split reset nets that antenna diodes took over the fanout limit with
  `sg13g2_buf_1` cells sized without their routed wire, and a tree buffer of
  the origin_x gate's branch drove a routed net at 0.63 ns of slew. The final
  repair stage now gives the buffers that `repair_design` adds there
  `sg13g2_buf_8` (3960d18, after a first fix with placement estimates in
  374fbeb changed nothing), and the next size to tree buffers above the leaves
  whose sinks read over 0.40 ns at slow (9fc69bf).
- No script or patch of an earlier ECO or metal change is left outside the
  new layout: the ECO revision is made again by flow/eco.tcl and
  eco/saturation.patch on the new base, as in release 1.1.

Open in release 1.2:

- The project's clock-skew check fails on both revisions (signoff/pending):
  register arrivals spread 0.401 ns (core_clk) and 0.445 ns (ctrl_clk) at
  slow on the base against 0.25 ns, and crossing skew +0.397 / -0.314 ns at
  slow, +0.367 / -0.318 ns typical and +0.340 / -0.310 ns fast against
  0.10 ns; on the ECO revision 0.411 / 0.447 ns and +0.402 / -0.329 ns at slow.
- The tree was routed although the global-route figures missed the bounds,
  as in release 1.1.
- The hold cells rose to 1,280 (542.3 ns at typical) from release 1.1's 937,
  with the new tree's placement; the route repair stage found 938 hold
  endpoints before its repair.

**Release 1.1: commit 68a0c84.** Checking out 68a0c84 and running
`make signoff` from a clean checkout rebuilds both revisions of release 1.1
(runs/closing_run_1_1_release.rst, 3 h 49 min): `SIGNOFF PASS fcc: 30
passed` and `SIGNOFF PASS fcc_eco: 31 passed`, also with `--release`, with
the same clock-skew miss (spread 0.457 / 0.395 ns, crossing +0.301 /
-0.364 ns at slow). It rebuilt both clock trees (flow/clock_tree.tcl,
runs/clock_tree_rebuild.rst) as one structure of 1,236 tree cells against
release 1.0's 2,408, and added the ECO's hold repair on its routed layout
(runs/eco_routed_hold.rst). Its figures are below, under Release 1.1.

**Release 1.0: commit 3afe639.** Checking out 3afe639 and running
`make signoff` from a clean checkout rebuilds release 1.0 (its figures are
below, under Release 1.0): both revisions passed `signoff run --release`
there, with the same clock-skew miss (routed spread 0.711 ns, crossing
+0.353 / -0.431 ns).

The RTL was frozen at a901e35 and changed three times after freeze with a
report reason: 4ac6c19 (the interpolator's fraction registers), a450af3 (the
combiner's pipelined accumulate) and bac0a97 (the four defects of
runs/rtl_repairs_1_2.rst).

## Targets

Figures of release 1.3 name its closing run (runs/sram_antenna_diodes.rst):
`make signoff` at e44d09f on the first diode run's stages up to the antenna
stage. Releases 1.2 and 1.1 follow, under their own headings.

### Base revision

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 260 ps | 8.70 ns | worst slack +0.312 ns (sign-off, func); typical +1.843, fast +2.583 | closing run of release 1.3, e44d09f |
| Hold, every corner, both modes | met | met, +0.047 ns at fast (sign-off) | closing run of release 1.3, e44d09f |
| Shot latency, shot rate, density rate, deflection latency | 10, 937, 8, 2 | 9, 937, 8, 2 (bench) | sign-off bench, e44d09f |
| Size | about 31,000 cells (planned 37,423 at freeze) | 37,677 at synthesis; 46,810 placed (2,428 of them the SRAMs' diodes), 0.740 mm2 of cells | closing run of release 1.3, e44d09f |
| Outline | 2:1, 52% starting utilisation, at most 2,747,000 um2 | 2343.60 x 1171.80 um, 57.16% final | closing run of release 1.3, e44d09f |
| Routing | no overflow, Metal1 to Metal5 | 0 router violations, 0 opens, 0 shorts | closing run of release 1.3, e44d09f |
| Port registers' clock arrival | within 0.50 ns (core_clk) and 0.522 ns (ctrl_clk) of the mean | within 0.268 ns and 0.306 ns at slow | closing run of release 1.3, e44d09f |
| Power | at most release 1.0's 54.21 mW | 44.09 mW on the workload (clock group 7.20 mW) | closing run of release 1.3, e44d09f |
| Slew, capacitance, fanout; clock-pin slew | Liberty limits; 150 ps at typical | met; clock-pin slew 121.4 ps at typical | closing run of release 1.3, e44d09f |
| DRC, LVS, antenna, IR | clean, 2% | DRC and LVS pass, 0 antenna nets, IR 0.133% (VSS) and 0.182% (VDD) | closing run of release 1.3, e44d09f |
| Antennas on the GDS (own check `antenna-gds`) | no gate above the kit's ratio | no marker (release 1.2's flow on the same route repair database: 3 gates' nets, worst 230.4 against 200 on Metal4) | closing run of release 1.3, e44d09f |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 29 of 30 and 20 of 20 | closing run of release 1.3, e44d09f |
| Scan shift | passes | 8 chains, 931 shifts | closing run of release 1.3, e44d09f |
| Crossing skew, register spread (own check) | 0.10 ns at every corner; 0.25 ns at slow | +0.396 / -0.314 ns at slow, +0.367 / -0.318 typical, +0.339 / -0.310 fast; 0.401 ns (core), 0.446 ns (ctrl) at slow: **fails** | closing run of release 1.3, e44d09f |

### Clock trees

The tree stage and every stage before it run release 1.2's scripts on the
same inputs. The placement picture made from this run is byte for byte
release 1.2's, and the trees have release 1.2's 1,252 cells.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Tree cells (buffers, inverters, balance cells; gates not counted) | at most 1,500 | 1,252 | closing run of release 1.3, e44d09f |
| Clock group power on the workload | at most 14 mW | 7.20 mW | closing run of release 1.3, sign-off power |
| Clock group at typical, default activity (`make clock-power`) | basis | 8.04 mW: tree cells 3.61 internal + 4.07 switching, gates 0.32 + 0.03 | closing run of release 1.3, e44d09f |
| Hold cells | report | 1,280 cells, 543.1 ns in total at typical | closing run of release 1.3, e44d09f |
| Insertion delay, mean at slow / typical / fast (routed, own check) | report | core 1.901 / 1.287 / 0.920 ns, ctrl 1.845 / 1.186 / 0.798 ns; 9 cells from port to register | closing run of release 1.3, e44d09f |
| Spread at global route, with global-route parasitics | inside the bounds by 0.05 ns | core 0.207 ns, ctrl 0.264 ns at slow; crossing +0.189 / -0.123 ns, as in release 1.2: **missed**, routed all the same | `make clock-skew-global-route` on the closing run's global route, e44d09f |

### ECO revision

The ECO revision is made again by its script (flow/eco.tcl) on the base
layout of the closing run, by the run's own ECO step.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Cells added or moved | at most 300 under both counts | 269 added, 2 removed, 0 resized, 0 moved (sign-off's frozen table, which leaves out antenna diodes; its goal counts added and moved: 269); 293 added, 2 removed, 0 moved (`eco-count`: 295); the 24 cells between the added counts are the ECO's antenna diodes, 8 of them at SRAM pins | closing run of release 1.3, e44d09f |
| Frozen clock tree, macros, placement | held | held: 14 new flops on existing leaves of their own clocks, and the 2 gates of command_toggle that the ECO rebuilds removed, as excepted | closing run of release 1.3, e44d09f |
| Core clock, slow corner | 8.70 ns | worst slack +0.205 ns (sign-off, func); typical +1.846, fast +2.585 | closing run of release 1.3, e44d09f |
| Hold, every corner, both modes | met | +0.047 ns at fast | closing run of release 1.3, e44d09f |
| Equivalence, bench, gate-level simulation, mutants | proved; pass | equiv passes (5,382 registers); 722 saturated shots; gatesim passes; mutants 29 of 30, control 19 of 20 | closing run of release 1.3, e44d09f |
| Four-state check and asynchronous pins on the ECO's own RTL and netlist | pass | both pass | closing run of release 1.3, e44d09f |
| Scan shift through the lengthened chains | passes | 8 chains, 942 shifts | closing run of release 1.3, e44d09f |
| DRC, LVS, antenna, IR | clean, 2% | pass, pass, 0 antenna nets, 0.133% (VSS) and 0.182% (VDD) | closing run of release 1.3, e44d09f |
| Antennas on the GDS (own check `antenna-gds`) | no gate above the kit's ratio | no marker, with no repair round needed | closing run of release 1.3, e44d09f |
| Power | at most release 1.0's 54.32 mW | 44.19 mW on the workload (clock group 7.22 mW) | closing run of release 1.3, e44d09f |
| Clock-pin slew; port registers | 150 ps at typical; 0.50 / 0.522 ns | 121.4 ps; within 0.306 ns of the mean | closing run of release 1.3, e44d09f |
| Crossing skew, register spread (own check) | 0.10 ns at every corner; 0.25 ns at slow | +0.397 / -0.325 ns at slow, +0.369 / -0.326 typical, +0.342 / -0.316 fast; 0.412 ns (core), 0.448 ns (ctrl) at slow: **fails** | closing run of release 1.3, e44d09f |

### Release 1.2, base revision

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 260 ps | 8.70 ns | worst slack +0.294 ns (sign-off, func); typical +1.837, fast +2.582 | closing run of release 1.2, 3960d18 |
| Hold, every corner, both modes | met | met, +0.047 ns at fast (sign-off) | closing run of release 1.2, 3960d18 |
| Shot latency, shot rate, density rate, deflection latency | 10, 937, 8, 2 | 9, 937, 8, 2 (bench) | sign-off bench, 3960d18 |
| Size | about 31,000 cells (planned 37,423 at freeze) | 37,677 at synthesis; 44,377 placed, 0.727 mm2 of cells | closing run of release 1.2, 3960d18 |
| Outline | 2:1, 52% starting utilisation, at most 2,747,000 um2 | 2343.60 x 1171.80 um, 56.66% final | closing run of release 1.2, 3960d18 |
| Routing | no overflow, Metal1 to Metal5 | 0 router violations, 0 opens, 0 shorts | closing run of release 1.2, 3960d18 |
| Port registers' clock arrival | within 0.50 ns (core_clk) and 0.522 ns (ctrl_clk) of the mean | within 0.269 ns and 0.304 ns at slow | closing run of release 1.2, 3960d18 |
| Power | at most release 1.0's 54.21 mW | 44.06 mW on the workload (clock group 7.19 mW) | closing run of release 1.2, 3960d18 |
| Slew, capacitance, fanout; clock-pin slew | Liberty limits; 150 ps at typical | met; clock-pin slew 121.4 ps at typical | closing run of release 1.2, 3960d18 |
| DRC, LVS, antenna, IR | clean, 2% | DRC and LVS pass, 0 antenna nets, IR 0.132% (VSS) and 0.183% (VDD) | closing run of release 1.2, 3960d18 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 29 of 30 and 20 of 20 | closing run of release 1.2, 3960d18 |
| Scan shift | passes | 8 chains, 931 shifts | closing run of release 1.2, 3960d18 |
| Crossing skew, register spread (own check) | 0.10 ns at every corner; 0.25 ns at slow | +0.397 / -0.314 ns at slow, +0.367 / -0.318 typical, +0.340 / -0.310 fast; 0.401 ns (core), 0.445 ns (ctrl) at slow: **fails** | closing run of release 1.2, 3960d18 |

### Release 1.2, clock trees

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Tree cells (buffers, inverters, balance cells; gates not counted) | at most 1,500 | 1,252 (928 leaves of 5.8 sinks, 177 middles, 107 gate drivers, 8 heads, 14 tops, 14 branch, 2 root, 2 trunk); release 1.1: 1,236 | closing run of release 1.2, 3960d18 |
| Clock group power on the workload | at most 14 mW | 7.19 mW (release 1.1: 7.35 mW) | closing run of release 1.2, sign-off power |
| Clock group at typical, default activity (`make clock-power`) | basis | 8.03 mW: tree cells 3.61 internal + 4.06 switching, gates 0.32 + 0.03; release 1.1: 8.83 mW | closing run of release 1.2, 3960d18 |
| Hold cells | report | 1,280 cells, 542.3 ns in total at typical; release 1.1: 937, 395.1 ns | closing run of release 1.2, 3960d18 |
| Insertion delay, mean at slow / typical / fast (routed, own check) | report | core 1.900 / 1.286 / 0.920 ns, ctrl 1.846 / 1.187 / 0.798 ns; 9 cells from port to register | closing run of release 1.2, 3960d18 |
| Spread at global route, with global-route parasitics | inside the bounds by 0.05 ns | core 0.207 ns, ctrl 0.264 ns at slow; crossing +0.189 / -0.123 ns: **missed**, routed all the same | `make clock-skew-global-route` on the closing run's global route, 3960d18 |

### Release 1.2, ECO revision

The ECO revision was made again by its script (flow/eco.tcl) on the base
layout of release 1.2's closing run, by the run's own ECO step.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Cells added or moved | at most 300 under both counts | 269 added and moved (sign-off's frozen goal, which leaves out antenna diodes); 279 added, 2 removed, 0 moved (`eco-count`: 281); the 10 cells between the added counts are the ECO's antenna diodes | closing run of release 1.2, 3960d18 |
| Frozen clock tree, macros, placement | held | held: 14 new flops on existing leaves of their own clocks, and the 2 gates of command_toggle that the ECO rebuilds removed, as excepted (29ce524 names them) | closing run of release 1.2, 29ce524 |
| Core clock, slow corner | 8.70 ns | worst slack +0.212 ns (sign-off, func); typical +1.840, fast +2.584 | closing run of release 1.2, 3960d18 |
| Hold, every corner, both modes | met | +0.047 ns at fast | closing run of release 1.2, 3960d18 |
| Equivalence, bench, gate-level simulation, mutants | proved; pass | equiv passes (5,382 registers); 722 saturated shots; gatesim passes; mutants 29 of 30, control 19 of 20 | closing run of release 1.2, 3960d18 |
| Four-state check and asynchronous pins on the ECO's own RTL and netlist | pass | both pass | closing run of release 1.2, 3960d18 |
| Scan shift through the lengthened chains | passes | 8 chains, 942 shifts | closing run of release 1.2, 3960d18 |
| DRC, LVS, antenna, IR | clean, 2% | pass, pass, 0 antenna nets, 0.132% (VSS) and 0.183% (VDD) | closing run of release 1.2, 3960d18 |
| Power | at most release 1.0's 54.32 mW | 44.16 mW on the workload (clock group 7.21 mW) | closing run of release 1.2, 3960d18 |
| Clock-pin slew; port registers | 150 ps at typical; 0.50 / 0.522 ns | 121.4 ps; within 0.303 ns of the mean | closing run of release 1.2, 3960d18 |
| Crossing skew, register spread (own check) | 0.10 ns at every corner; 0.25 ns at slow | +0.402 / -0.329 ns at slow, +0.372 / -0.330 typical, +0.345 / -0.320 fast; 0.411 ns (core), 0.447 ns (ctrl) at slow: **fails** | closing run of release 1.2, 3960d18 |

### Release 1.1, base revision

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 260 ps | 8.70 ns | worst slack +0.243 ns (sign-off, func); typical +1.974, fast +2.725 | closing run of release 1.1, 68a0c84 |
| Hold, every corner, both modes | met | met, +0.048 ns at fast (sign-off) | closing run of release 1.1, 68a0c84 |
| Shot latency, shot rate, density rate, deflection latency | 10, 937, 8, 2 | 9, 937, 8, 2 (bench, unchanged RTL) | sign-off bench, 68a0c84 |
| Size | about 31,000 cells (planned 37,423 at freeze) | 37,669 at synthesis; 43,676 placed, 0.720 mm2 of cells | closing run of release 1.1, 68a0c84 |
| Outline | 2:1, 52% starting utilisation, at most 2,747,000 um2 | 2343.60 x 1171.80 um, 56.40% final | closing run of release 1.1, 68a0c84 |
| Routing | no overflow, Metal1 to Metal5 | 0 router violations, 0 opens, 0 shorts | closing run of release 1.1, 68a0c84 |
| Port registers' clock arrival | within 0.50 ns (core_clk) and 0.522 ns (ctrl_clk) of the mean | within 0.228 ns and 0.242 ns at slow | closing run of release 1.1, 68a0c84 |
| Power | at most release 1.0's 54.21 mW | 43.22 mW on the workload (clock group 7.35 mW) | closing run of release 1.1, 68a0c84 |
| Slew, capacitance, fanout; clock-pin slew | Liberty limits; 150 ps at typical | met; clock-pin slew 121.7 ps at typical | closing run of release 1.1, 68a0c84 |
| DRC, LVS, antenna, IR | clean, 2% | DRC and LVS pass, 0 antenna nets, IR 0.107% (VSS) and 0.076% (VDD) | closing run of release 1.1, 68a0c84 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 29 of 30 and 20 of 20 | closing run of release 1.1, 68a0c84 |
| Crossing skew, register spread (own check) | 0.10 ns at every corner; 0.25 ns at slow | +0.301 / -0.364 ns at slow, +0.250 / -0.208 typical, +0.233 / -0.191 fast; 0.457 ns (core), 0.395 ns (ctrl) at slow: **fails** | closing run of release 1.1, 68a0c84 |

### Release 1.1, clock trees

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Tree cells (buffers, inverters, balance cells; gates not counted) | at most 1,500 | 1,236 (914 leaves of 5.9 sinks, 175 middles, 107 gate drivers, 8 heads, 14 tops, 14 branch, 2 root, 2 trunk); release 1.0: 2,408 | closing run of release 1.1, 68a0c84 |
| Clock group power on the workload | at most 14 mW | 7.35 mW (release 1.0: 18.25 mW) | closing run of release 1.1, sign-off power |
| Clock group at typical, default activity (`make clock-power`) | basis | 8.83 mW: tree cells 4.06 internal + 4.40 switching, gates 0.34 + 0.03; release 1.0: 21.89 mW, tree cells 14.05 + 7.40, gates 0.35 + 0.09 | closing run of release 1.1; release 1.0 layout |
| Hold cells | report | 937 cells, 395.1 ns in total at typical; release 1.0: 1,140, 475.4 ns | closing run of release 1.1; release 1.0 layout |
| Insertion delay, mean at slow / typical / fast (routed, own check) | report | core 1.817 / 1.202 / 0.840 ns, ctrl 1.846 / 1.186 / 0.797 ns; 9 cells from port to register (trunk, root, branch, top, gate or head, driver, middle, leaf); release 1.0: about 2.1 ns, 11 to 16 cells | closing run of release 1.1, 68a0c84 |
| Spread at global route, with global-route parasitics | inside the bounds by 0.05 ns | core 0.278 ns, ctrl 0.250 ns at slow; crossing +0.246 / -0.159 ns: **missed**, routed all the same | closing run of release 1.1, 68a0c84 |

### Release 1.1, ECO revision

The ECO revision is made again by its script (flow/eco.tcl of 68a0c84) on
the base layout of the closing run, by the run's own ECO step.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Cells added or moved | at most 300 under both counts | 273 added, 2 removed, 2 resized, 0 moved (sign-off's frozen table, which leaves out antenna diodes; its goal counts added and moved: 273); 286 added, 2 removed, 2 moved (`eco-count`, which counts every non-fill cell and takes a changed master as moved: 290); the 13 cells between the added counts are the ECO's `sg13g2_antennanp` diodes, the two resized cells are the base hold cells `hold17887` and `hold17977` (dlygate4sd3_1 to dlygate4sd1_1); the two hold cells of the routed hold step are in both counts | closing run of release 1.1, 68a0c84 |
| Frozen clock tree, macros, placement | held | held (frozen passes: 14 new flops on existing leaves of their own clocks, 2 dead gates removed, as excepted) | closing run of release 1.1, 68a0c84 |
| New flops on their leaves | nearest leaf of the own gated clock with a free place | all 14 on leaves of at most seven sinks before them; 8.0 to 140.2 um from their leaf buffer, 10.9 to 115.5 um from chain neighbours | closing run of release 1.1, 68a0c84 |
| Core clock, slow corner | 8.70 ns | worst slack +0.082 ns (sign-off, func); typical +1.974, fast +2.725 | closing run of release 1.1, 68a0c84 |
| Hold, every corner, both modes | met | +0.048 ns at fast (-0.027 ns without the routed hold step, runs/eco_routed_hold.rst) | closing run of release 1.1, 68a0c84 |
| Equivalence, bench, gate-level simulation, mutants | proved; pass | equiv passes (5,372 registers); 722 saturated shots; gatesim passes; mutants 29 of 30, control 20 of 20 | closing run of release 1.1, 68a0c84 |
| Scan shift through the lengthened chains | passes | 8 chains, 940 shifts | closing run of release 1.1, 68a0c84 |
| DRC, LVS, antenna, IR | clean, 2% | pass, pass, 0 antenna nets, 0.107% (VSS) and 0.076% (VDD) | closing run of release 1.1, 68a0c84 |
| Power | at most release 1.0's 54.32 mW | 43.32 mW on the workload (clock group 7.37 mW) | closing run of release 1.1, 68a0c84 |
| Clock-pin slew; port registers | 150 ps at typical; 0.50 / 0.522 ns | 121.7 ps; within 0.242 ns of the mean | closing run of release 1.1, 68a0c84 |
| Crossing skew, register spread (own check) | 0.10 ns at every corner; 0.25 ns at slow | +0.299 / -0.365 ns at slow, +0.249 / -0.208 typical, +0.234 / -0.191 fast; 0.458 ns (core), 0.403 ns (ctrl) at slow: **fails** | closing run of release 1.1, 68a0c84 |

### Release 1.0

Figures of release 1.0 (fifth closing run, a08bec6, and its ECO).

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 260 ps | 8.70 ns | worst slack +0.322 ns (sign-off, func); typical +1.886, fast +2.629 | fifth closing run, a08bec6 |
| Hold, every corner, both modes | met | met, +0.044 ns at fast (sign-off) | fifth closing run, a08bec6 |
| Shot latency | at most 10 cycles | 9 | sign-off bench, a08bec6 |
| Shot rate, density at full rate | 937 per 1000 cycles | 937 | sign-off bench, a08bec6 |
| Density rate | at most 8 cycles per node | 8 | sign-off bench, a08bec6 |
| Deflection latency | exactly 2 cycles | 2 | sign-off bench, a08bec6 |
| Size | about 31,000 cells (planned 37,423 at freeze) | 37,669 at synthesis; 45,038 placed, 0.778 mm2 of cells | fifth closing run, a08bec6 |
| Outline | 2:1, 52% starting utilisation, at most 2,747,000 um2 | 2343.60 x 1171.80 um (2,746,230 um2), 52.00% at the start, 58.56% final | fifth closing run, a08bec6 |
| Routing | no overflow, Metal1 to Metal5 | overflow 0, 0 router violations, 0 antenna nets | fifth closing run, a08bec6 |
| Static IR drop | 2% per rail (block share) | 0.13%, fed at the assumed TopMetal2 crossings | fifth closing run, a08bec6 |
| DRC, LVS | clean | both pass (SRAMs as the kit's black boxes; DRC density not checked) | fifth closing run, a08bec6 |
| Power | - | 54.21 mW on the workload (clock 18.25 mW) | fifth closing run, a08bec6 |
| Slew, capacitance, fanout | within Liberty limits | met at every corner | fifth closing run, a08bec6 |
| Clock-pin slew | at most 150 ps at typical | 128.5 ps | fifth closing run, a08bec6 |
| Port registers' clock arrival | within 0.50 ns (core_clk) and 0.522 ns (ctrl_clk) of the mean | within 0.281 ns | fifth closing run, a08bec6 |
| Crossing skew, register spread (own check) | 0.10 ns; 0.25 ns at slow | +0.353 / -0.431 ns; 0.711 ns (core), 0.334 ns (ctrl) at slow | fifth closing run, a08bec6 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100% and 100%; 29 of 30 and 20 of 20 | fifth closing run, a08bec6 |

| ECO target | Required | Measured | Run, commit |
|---|---|---|---|
| Cells added or moved | at most 300 | 288 added, 2 removed, 0 moved (eco-count); 276 added, 0 moved (sign-off's frozen table) | fifth closing run's ECO, 50de884 (layout), 3afe639 (sign-off) |
| Frozen clock tree, macros, placement | held | held; 14 new flops on existing leaves and chains, 2 dead gates removed, as excepted | fifth closing run's ECO, 3afe639 |
| Core clock, slow corner | 8.70 ns | worst slack +0.134 ns (sign-off, func) | fifth closing run's ECO, 3afe639 |
| Hold, every corner, both modes | met | +0.044 ns at fast | fifth closing run's ECO, 3afe639 |
| Saturation in the bench | at least one shot with a partial sum held at 2^24 - 1 | 722 shots | sign-off bench, 3afe639 |
| Scan shift through the lengthened chains | passes | 8 chains, 936 shifts | fifth closing run's ECO, 3afe639 |
| Equivalence, patched RTL to ECO netlist | proved | equiv passes | fifth closing run's ECO, 3afe639 |
| DRC, LVS, antenna, IR | clean, 2% | pass, pass, pass, 0.13% | fifth closing run's ECO, 3afe639 |
| Power | - | 54.32 mW on the workload | fifth closing run's ECO, 3afe639 |
| Mutants on the patched RTL | 26 of 30 and 14 of 20 | 29 of 30 (96.7%), control 100% | fifth closing run's ECO, 3afe639 |
| Crossing skew, register spread (own check) | 0.10 ns; 0.25 ns at slow | +0.356 / -0.432 ns; 0.716 ns (core) at slow | fifth closing run's ECO, 3afe639 |

Run records are in runs/, the plan and specification in doc/ (start at
doc/index.rst), the hand-off notes in doc/integration.rst.

## Tools

The project needs these installed tools, and copies none of their files:

- `signoff`, the sign-off command. Only its SIGNOFF PASS is signed off.
- OpenROAD-flow-scripts (synthesis only) with Yosys, and OpenROAD for the
  project's own stages from floorplan onwards.
- Verilator and Icarus Verilog, Python 3 (standard library only).
- KLayout, for the stream and for the `antenna-gds` check.
- The IHP SG13G2 kit in `$PDK_ROOT`.

## Use

```
make test        # model self-test, generated cases, lock, design, bench, coverage, mutants
make place       # synthesis through placement, databases in build/fcc/
make ci          # what CI runs: test, own checks, placement, early sign-off, floorplan and scan checks
make finish gds  # clock tree, routing, repairs, antennas, fill and the GDS (about 80 minutes on 8 threads)
make views       # GDS, LEF, Liberty per corner, netlist, SDC, SPEF and pin order in build/fcc/views/
make eco-test    # the ECO revision's RTL (eco/saturation.patch on a copy): lock, design, bench, coverage
make eco-layout  # the ECO revision placed and routed on the routed base layout in ECO_BASE (build/fcc)
make eco-signoff # the ECO layout, xcheck on its RTL and check-async-pins on its netlist, the sign-off
                 # command on signoff/fcc_eco.toml, eco-count, own checks on its layout, and the ECO's
                 # views and pin order in build/eco/fcc/views/
make signoff     # both revisions: flow and views, then the sign-off command and every own check for
                 # the base beside make eco-signoff on the base layout just built, with summaries in
                 # build/signoff/summary.txt and build/signoff/eco/summary.txt
make clock-skew-global-route  # the clock-skew check on build/fcc/global_route.odb with global-route parasitics
make clock-power # power by group at typical (default activity), tree cells, gates and hold cells
make tree-picture  # doc/images/fcc_clock_tree.png from build/fcc/final.odb and its slow SPEF
make antenna-gds # the antenna check on build/fcc/final.gds (ANTENNA_GDS_LAYOUT=build/eco/fcc for the ECO)
```

The project's own checks, each shown failing on a bad input by its `-bad`
target or, for `xcheck` and `check-async-pins`, by `make check-scripts`: `scan-shift` (a shift through all eight chains), `xcheck` (no
control output unknown after reset in a four-state simulation),
`clock-skew` (register skew across the two clocks and at the port registers,
per corner), `utilization`, `check-floorplan` (macros, pins, rows under
macros, unit regions), `check-async-pins`, `check-supply-sources` (the IR
feed points of signoff/fcc_supply.toml against the layout's straps),
`check-pin-order` (the LEF against the pin order file), `antenna-gds` (the
kit's antenna deck on the GDS, with the metal and gates inside the SRAMs,
changed so that a driver or diode protects a gate only from the metal that
joins them; `make signoff` and `make eco-signoff` run it, and it can take
over half an hour), and for the ECO
revision `eco-count` (cells added, removed and moved against the base
layout, at most 300; `eco-count-bad` moves 301 base cells and must fail).

`build/` may be a link to a scratch folder. Every stage is redone when the
content of its inputs changes.
