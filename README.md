# Rana-TNR

Rana-TNR is the temporal denoise and demosaic engine of an endoscope video
processor, built as one flat hard macro (`rana_tnr`) on IHP SG13G2 for
120 MHz. It takes 16x16 raw RGGB tiles from the frame-store DMA, matches each
tile against the previous filtered frame with a full ±4 luma search, blends
the two per channel, writes the filtered tile back as the next reference and
demosaics it into RGB pairs for the display pipeline. It holds eight SRAM
macros and, at `SAD_COLUMNS = 6`, 41,065 logic cells. Release 1.1 adds a
read-only `ID` register as a functional ECO on the routed database of
release 1.0. The compact derivative (1.1c) implements release 1.1 on a die
4.1% smaller, with reset ties shared and the synthesis area recovered. The
speed grade (1.1-133) implements release 1.1 with the core clock at 7.5 ns
(133 MHz) for the chip's 1080p120 product.

| Release 1.0 and 1.1 | Compact derivative (1.1c) | Speed grade (1.1-133) |
|---|---|---|
| ![Routed rana_tnr](doc/images/rana_tnr_routed.png) | ![Routed rana_tnr-compact](doc/images/rana_tnr_compact_routed.png) | ![Routed rana_tnr_133](doc/images/rana_tnr_133_routed.png) |

Metal2 to Metal5 and TopMetal1 of the final GDS of run signoff-6 (left, `make
picture_routed`), of the compact's ECO database of run signoff-10 (middle,
`make compact_picture`) and of the speed grade's ECO database of run
speed-4 (right, `make speed_picture`). The eight SRAMs are the large blocks
along the edges and in the centre, and the vertical TopMetal1 straps carry
the supply pins.

**Releases 1.0, 1.1, the compact derivative 1.1c and the speed grade
1.1-133 are signed off, and 1.1-133 is released (run release-4).** Run
signoff-12 ran `make signoff THREADS=8 SIGNOFF_ARGS=--record` on a clean
clone of commit `185ab77` with an empty `build/`. It gave `SIGNOFF PASS` on
all four configurations with `signoff/pending` empty, the placements of
1.0, the compact and the speed grade matched their committed digests, all
24 project checks and the four view checks passed, and the target ended
with exit 0 after 129 minutes. Figures of 1.0 and 1.1 come from signoff-7
at commit `88dfec2`, those of the compact from signoff-10 at commit
`3a529d2` and those of the speed grade from speed-4 at commit `cb25320`,
unless a row names another run. Signoff-12 reproduced every one of them
(same placement digests and record rows). Later commits add only run
records and this file. `runs/runs.rst` lists every run.

## Releases

| Release | Commit | Runs | Contents |
|---|---|---|---|
| 1.0 | `fa12ca8` | signoff-6, release-1 (rebuilt in signoff-7 and signoff-9) | the engine; 0x030 reads 0 |
| 1.1 | `88dfec2` | signoff-7, release-2 (rebuilt in signoff-9) | 1.0 with the `ID` register (0x030 reads 0x5254_0101), 60 cells added by ECO on the 1.0 database, release bits set in metal |
| 1.1c | `3a529d2` | signoff-10, release-3 | the function of 1.1 on a 2304.48 x 1440.18 um die: reset ties shared by up to eight pins, `&nf` mapping, rows in front of every SRAM pin, clock delay chains of `sg13g2_buf_2`, the 1.1 ECO on its routed database |
| 1.1-133 | `03c60ea` | speed-4, signoff-11, release-4 (rebuilt in signoff-12, release run again in release-5) | the function of 1.1 with `clk` at 7.5 ns on a 2316.48 x 1447.74 um die: two-cycle reads of the line store (`eco/speed/speed.patch`), 1.1c's mapping with the late cones mapped for delay, SRAM capture flops at the pins, the 1.1 ECO on its routed database |

Releases 1.0 and 1.1 stay buildable: their RTL, bench and flow scripts
build the same databases, which the ECO accepts only when the 1.0 placement
matches the committed digest of the released one. The 1.1 RTL and bench are
a patch (`eco/id_register/`) that `make id_copy` applies to a copy under
`build/`. The compact's settings are `flow/compact.tcl`, which the flow reads
after `flow/settings.tcl` (specification, "Compact derivative"). The speed
grade's settings are `flow/speed.tcl`, and its RTL is the 1.0 RTL with the
speed patch, on which the 1.1 patch then goes (specification, "Speed
grade"). The core period reaches the constraints as `CLK_PERIOD`, from make
for the flow and from each sign-off configuration's own modes.

## Targets of the speed grade (1.1-133)

Figures of the speed grade come from run speed-4 at commit `cb25320`, and
those of the compact from run signoff-10 at commit `3a529d2`. The speed
grade holds its own locked limits (`signoff/rana_tnr_133.limits.toml`):
every target of 1.0 with `clk` at 7.5 ns, the chip's die and power bounds,
and the ECO bounds of 1.1 (specification, "Speed grade targets").

| Target | Limit | 1.1-133 | 1.1c |
|---|---|---|---|
| Core clock, functional mode | 7.5 ns (1.1c: 8.333 ns) | 7.5 ns | 8.333 ns |
| Setup, slow corner, extracted, both modes | 0 ns or better | +0.225 ns (func), +4.094 ns (shift) | +0.464, +4.500 ns |
| Hold, every corner, extracted, both modes | 0 ns or better | +0.068 ns at the fast corner, +0.171 ns at the slow | +0.070, +0.162 ns |
| Die area (goal) | at most 3,460,000 um2 | 3,353,661 um2, 2316.48 x 1447.74 um | 3,318,866 um2 |
| Core | 53% starting utilization, 1.6:1 | 2280.00 x 1425.06 um, 53.1% at placement (57.9% at the end, fill aside) | 2268.00 x 1417.50 um, 53.1% (57.8%) |
| Power, workload, typical corner (goal) | at most 73.4 mW | 71.952 mW (16.1 mW clock, 8.7 mW SRAMs) | 65.676 mW at 8.333 ns |
| Clock slew at register clock pins, typical | 150 ps | 47.5 ps | 48.2 ps |
| `clk` insertion and skew, slow corner, every flop and SRAM clock pin | 2.7 ns, 0.6 ns | 1.731 to 2.153 ns, mean 1.919 ns, skew 0.422 ns | 1.922 to 2.242 ns, mean 2.098 ns, skew 0.320 ns |
| Crossings and reset bounds | 7.5 ns | 7.5 ns, `crossings` and `constrained` pass | 8.333 ns |
| Tile period and latency (bench) | 128 and 300 cycles | 128, 271 | 128, 272 |
| ECO cells added, nets rerouted (goals) | at most 100, 130 | 44, 86 | 46, 90 |
| Frozen pins, pin order, outline, placement, clock tree | no change from the speed grade's start | 0 changes each | 0 changes each |
| Line-read multicycle | assertion in the design | the wrapper's assertion, seen to fail on a copy that reads in consecutive cycles | n/a |
| Static IR drop, per rail | 3% | 0.054% | 0.038% |
| DRC, LVS | clean | 0 DRC markers, LVS clean (SRAMs as black boxes) | clean |
| Coverage, mutants | 90%, 85% and 70% | 100%, 99.6%, 100%, 95% | 100%, 99.6%, 93.3%, 95% |
| Project checks | pass | 6 of 6 pass (port registers, scan shift, four-state reset, clock insertion, slice map, utilization) | 6 of 6 |
| Sign-off command | `SIGNOFF PASS` | `SIGNOFF PASS` in signoff-11 (rows recorded), release-4, signoff-12 and release-5; speed-4 passed 30 of 31, all but `record` | `SIGNOFF PASS` |

## Targets of the compact derivative (1.1c)

Figures of the compact come from run signoff-10 at commit `3a529d2`, and
those of 1.1 from run signoff-7 at commit `88dfec2`. Every target of 1.0
holds for the compact, with its own bounds on die area and power set before
its first layout run (specification, "Compact targets").

| Target | Limit | 1.1c | 1.1 |
|---|---|---|---|
| Die area (goal) | at most 3,320,000 um2 (locked: 3,520,000) | 3,318,866 um2, 2304.48 x 1440.18 um | 3,459,839 um2, 2352.96 x 1470.42 um |
| Core | 53% starting utilization, 1.6:1 | 2268.00 x 1417.50 um, 53.1% at placement (57.8% at the end, fill aside) | 2316.48 x 1447.74 um, 53.0% (57.8%) |
| Power, workload, typical corner (goal) | at most 66.135 mW | 65.676 mW (14.7 mW clock, 8.1 mW SRAMs) | 66.135 mW |
| Slew, capacitance, fanout | Liberty limits | met; worst SRAM output 35.8 fF of 64 fF (`u_line2`) | met; worst SRAM output 59.9 fF (`u_line2`) |
| Setup, slow corner, extracted, both modes | 0 ns or better | +0.464 ns (func), +4.500 ns (shift) | +0.191, +4.374 ns |
| Hold, every corner, extracted, both modes | 0 ns or better | +0.070 ns at the fast corner, +0.162 ns at the slow | +0.059, +0.164 ns |
| Clock slew at register clock pins, typical | 150 ps | 48.2 ps | 51.4 ps |
| `clk` insertion and skew, slow corner, every flop and SRAM clock pin | 2.7 ns, 0.6 ns | 1.922 to 2.242 ns, skew 0.320 ns | 1.761 to 2.191 ns, skew 0.430 ns |
| Tile period and latency (bench) | 128 and 300 cycles | 128, 272 | 128, 272 |
| ECO cells added, nets rerouted (goals) | at most 100, 130 | 46, 90 | 44, 89 |
| Frozen pins, pin order, outline, placement, clock tree | no change from the compact's start | 0 changes each | 0 changes each |
| Reset ties | up to 8 pins a tie, within 80 um | 9,160 reset pins on 1,264 ties (7.25 pins a tie) | one tie a pin |
| SRAM signal pins in front of a row (`pin_rows`) | every pin | every pin | 172 pins of `u_ref0` and `u_line2` do not (check not binding) |
| Wire length | none | 3,105,434 um | 3,282,120 um |
| Static IR drop, per rail | 3% | 0.038% | 0.041% |
| DRC, LVS | clean | 0 DRC markers, LVS clean (SRAMs as black boxes, density not checked) | clean |
| Coverage, mutants | 90%, 85% and 70% | 100%, 99.6%, 93.3%, 95% | 100%, 99.6%, 93.3%, 95% |
| Project checks | pass | 6 of 6 pass (port registers, scan shift, four-state reset, clock insertion, slice map, utilization) | pass |

## Targets of release 1.1

| Target | Limit | 1.1 | 1.0 | Run, commit |
|---|---|---|---|---|
| Setup, slow corner, extracted, both modes | 0 ns or better | +0.191 ns (func), +4.374 ns (shift) | the same | signoff-7, `88dfec2` |
| Hold, every corner, extracted, both modes | 0 ns or better | +0.059 ns at the fast corner, +0.164 ns at the slow | +0.060, +0.164 ns | signoff-7, `88dfec2` |
| Clock slew at register clock pins, typical | 150 ps | 51.4 ps | 51.4 ps | signoff-7, `88dfec2` |
| `clk` insertion and skew, slow corner, every flop and SRAM clock pin | 2.7 ns, 0.6 ns | 1.761 to 2.191 ns, skew 0.430 ns | the same | signoff-7, `88dfec2`, `make id_clock_check`, `make clock_check` |
| Tile period (`bench_tile_cycles`) | at most 128 cycles | 128 | 128 | signoff-7, `88dfec2` bench |
| Tile latency (`bench_tile_latency`) | at most 300 cycles | 272 at N = 6 | 272 at N = 6, 232 at N = 9 | signoff-7, `88dfec2` bench; `tb/sim_sad_columns.sh` at `fa12ca8` |
| Logic cells at the chosen `SAD_COLUMNS` | plan 31,000 (corrected to about 41,000) | 41,162 in the final netlist | 41,065 | signoff-7, `88dfec2` |
| ECO cells added (specification's goal) | at most 100 | 44 by the sign-off command (60 by the ECO script, 16 unconnected ties not counted) | n/a | signoff-7, `88dfec2` |
| ECO nets rerouted (specification's goal) | at most 130 | 89 | n/a | signoff-7, `88dfec2` |
| Frozen pins, pin order, outline, placement, clock tree | no change from 1.0 | 0 changes each | n/a | signoff-7, `88dfec2` |
| Release bits changeable in metal | base layers unchanged | 0 base-layer changes for 1.1 to 1.2 | n/a | metal-1, `88dfec2` |
| Die area (goal) | at most 3,520,000 um2 | 3,459,839 um2, 2352.96 x 1470.42 um | the same | signoff-7, `88dfec2` |
| Starting utilization | 53% | 53.0% (57.8% at the end, fill aside) | 53.0% (57.7%) | signoff-7, `88dfec2`, `make utilization` |
| Static IR drop, per rail | 3% | 0.041% (0.50 mV), fed at the assumed chip TopMetal2 crossings | the same | signoff-7, `88dfec2` |
| Power, workload, typical corner | none | 66.1 mW (15.3 mW clock, 8.1 mW SRAMs) | the same | signoff-7, `88dfec2` |
| Flops behind a clock gate | gating throughout | 8,224 of 10,390 (79.2%) | the same | signoff-7, `88dfec2`, `make id_clock_check` |
| DRC, LVS | clean | 0 DRC markers, LVS clean (SRAMs as the kit's black boxes, density not checked) | the same | signoff-7, `88dfec2` |
| Coverage, lines and branches | 90% | 100%, 99.6% | 100%, 99.6% (signoff-6) | signoff-7, `88dfec2` |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | 93.3%, 95% (signoff-6) | signoff-7, `88dfec2` |
| Scan shift through all 8 chains | every chain shifts | 8 of 8 chains (7 on `clk`, 1 on `aclk`) | the same | signoff-7, `88dfec2`, `make id_scan_shift` |
| Ports registered at the edge | at most 2 gates before a register | every input at most 2, every output from a flop except the two constant AXI response codes | the same | signoff-7, `88dfec2`, `make id_port_check` |

## What is closed and what is open

Closed for both releases:

- Specification, interface, integration notes and design review in `doc/`,
  with sizes and margins derived; the reference model in `model/` and the
  bench's cases in `tests/cases/` (generated by `model/gen_cases.py`).
- **RTL freeze** at commit `781918a`, declared in the specification, with
  one change since: the port registers of commit `8b9cef6`, which had a
  review of its own (design review, "Review of the port-register change").
- Full RTL in `rtl/`, one module per file, with all eight SRAMs behind
  wrappers, clock gates through `rana_clock_gate` and synchronizers through
  `rana_sync`. Every input reaches a register through at most two gates and
  every output except the two constant AXI response codes comes from a flop.
- The testbench in `tb/`: all runs pass on the RTL and on both netlists of
  each release.
- The flow from synthesis to GDS (`flow/`): scan replacement and eight
  chains stitched by location, the power grid, fixed slices, a scripted
  clock tree below a pre-placed trunk with leaves bounded by count and by
  distance, global and detailed routing with antenna repair, and an ECO
  stage on the routed database for the last hold misses and the SRAM outputs
  that drive far capture flops, then fill and the GDS stream.
- The hand-off views (`make handoff`, `make id_handoff`), each set held to
  itself by `scripts/check_views.py`, which was seen to fail on damaged
  views (`tests/faults/damaged_views.sh`).
- The project's own checks on both databases, run by `make signoff` after
  the sign-off command: scan shift through every chain, a four-state reset
  simulation in Icarus, clock insertion and skew over all flops and SRAM
  clock pins, the slice map on the routed database, utilization with the
  floorplan and scan targets, and the port registers.

Closed for release 1.1:

- The `ID` register in the specification and the interface specification,
  and the ECO's own targets, committed (`2fba58b`) before the first ECO run.
- The RTL and bench patch, whose bench reads `ID` after each reset, beside
  0x02C and 0x034, after a write to it and in the first cycle each reset
  allows. It was seen to fail with the minor number changed to 2, with the
  decode moved to 0x034, and on the 1.0 RTL. Mutants and coverage run on
  the 1.1 RTL in CI.
- The ECO script (`eco/id_register/eco.tcl`) on the final 1.0 database,
  after the placement digest check, which was seen to fail on a database
  with one fill cell moved (run eco-1).
- The metal-only trial: the release bits rewired to 1.2 left every base
  layer unchanged (run metal-1). It is a trial, not a release.

Closed for the compact derivative:

- The specification's section "Compact derivative": the 1.0 area by class
  (`scripts/area_classes.tcl`), the tie rule, the synthesis area recovery,
  the outline and floorplan derived for the smaller core, and the compact's
  targets, committed (`b14aab4`) before its first layout run. No bound has
  moved since.
- The compact's settings in `flow/compact.tcl`: `&nf` mapping with the
  input-port cones kept at 1.0's mapping, reset ties shared by
  `flow/reset_ties.tcl` (up to eight pins within 80 um), 100 um channels
  under `u_ref0` and beside `u_line2`, slice registers held at their own
  master through repair, and clock delay chains of `sg13g2_buf_2` in place
  of `sg13g2_buf_8`. Release 1.0 still builds the same netlist and
  placement, checked instance by instance and by its digest in signoff-9
  and signoff-10.
- **Signed off and released.** Signoff-10 gave `SIGNOFF PASS` on the
  compact with `signoff/pending` empty, and release-3 (`--release` on the
  same database) passed. The compact's rows of `runs/signoff.csv` and its
  placement digest (`eco/compact/placement.digest`, `make compact_digest`)
  are committed, so a later ECO on the compact checks its placement.
- **Power goal met** at 65.676 mW against 66.135 mW, at the second
  attempt. The `&nf` mapping's 2,644 `mux2` and 958 `mux4` cells
  cost about 1.1 mW over 1.0's mapping. Power recovery at global route won
  0.043 mW and broke the slew limit at six `u_luma` inputs (signoff-9), and
  was dropped. Delay chains of `sg13g2_buf_2`, which has the same stage
  delay in a chain as `sg13g2_buf_8`, cut the clock power from 15.7 to
  14.7 mW (run compact-3).
- `scripts/compare_runs.py` prints the before-and-after tables of the run
  records from sign-off folders and check logs, and stops on a figure that
  no input gives (seen with the clock check log left out).
- `pin_rows` in `scripts/check_floorplan.tcl`: every SRAM signal pin of the
  compact faces a row. It failed on the compact's first floorplan
  (`u_ref0`, 70 pins, run compact-1).
- The 1.1 ECO script takes its start database and output folder from make,
  checked no digest on the compact until its release and now checks the
  compact's committed digest (the same script, seen to pass on the released
  database and on the working build of the same commit), and buffers address
  bits that the decode would take over the fanout limit (two on the
  compact, none on 1.0, where its output is unchanged).
- `make signoff` builds and signs off all three configurations and runs
  every project check on each database. CI adds the compact's flow through
  placement, its floorplan check and `--early` on its placed database (13
  minutes for the whole CI on a loaded machine).
- `scripts/compare_views.py` (`make compact_compare`) compares the views of
  two builds. It fails on a pin that one LEF lacks (seen on a renamed pin).

Open for the compact derivative:

- The mean `clk` insertion at the slow corner is 0.175 ns later than 1.1's
  (2.098 against 1.923 ns by the project's clock check). The cause was
  traced in run speed-4: before balancing, the compact's latest sinks are
  the settings registers of `u_cfg.u_core` behind their one clock gate,
  placed at the south edge about 750 um from the trunk's end (2.562 ns,
  against 1.0's latest, the demosaic kernel, at 2.295 ns). Balancing raises
  every subtree to within 0.35 ns of the latest, so a compact sink carries
  2.7 delay buffers on average against 0.8 in 1.1. The insertion stays
  within its 2.7 ns limit, and the compact is released as it is.
- The views differ from 1.1's in every timing table (integration notes,
  "Compact derivative"), as a new layout must. The chip must take the
  compact's own Liberty: at the fast corner its DMA inputs ask to be held
  0.700 ns after the clock edge at the pin, where 1.1 asked 0.448 ns.

Closed for the speed grade (1.1-133), at commit `cb25320` unless named:

- The specification's section "Speed grade", written from runs speed-1 and
  speed-2 before any RTL change other than the two-cycle line reads: the
  time budget of a flop-to-flop path and of each SRAM read at 7.5 ns, the
  trial's failing endpoints by class, the late cones that keep 1.0's
  mapping, the adders at 7.5 ns, the area and energy budgets under the two
  chip bounds, the latency counted from the measured 272 cycles, the
  floorplan rules and the ECO bounds. The adder table now holds the routed
  stage slack of 1.1c and the placed and routed slack of the speed grade.
- The speed patch (`eco/speed/speed.patch`): two-cycle reads of the line
  store, with its multicycle in `constraints/line_reads.sdc` and the
  wrapper's assertion, which stopped 10 of the 11 bench runs on a copy that
  reads in consecutive cycles. `tests/faults/consecutive_line_reads.sh`
  makes that copy again and passes only when the assertion stops the
  workload run (it did, with the assertion's message); it fails when its
  edit does not apply (seen). No cone is retimed, since delay mapping
  closed every cone of the trial (run speed-2); a retiming of `u_in` and
  `u_ref` was written and passed the bench, and is kept out because its 54
  flops would spend power that the bound needs.
- `flow/speed.tcl` with 1.1c's gains (shared ties, rows in front of every
  SRAM pin, `sg13g2_buf_2` delay chains), the late cones, the SRAM capture
  flops fixed at their pins (`flow/sram_capture.tcl`, 408 flops, data nets
  of 50.7 um at most), a 110 um channel beside `u_line2` and no row segment
  under 44 um (run speed-3).
- `signoff/rana_tnr_133.toml` with the locked limits, its own modes at
  7.5 ns and its own feed points; every configuration now sets its period
  in its own modes. Run speed-4 passed every check of the command but
  `record`, and all six project checks, with power 71.952 mW against
  73.4 mW and setup +0.225 ns.
- `make signoff` builds and signs off 1.0, 1.1, 1.1c and the speed grade
  and runs every project check on each; `make release_1.0`, `release_1.1`,
  `release_1.1c` and `release_1.1-133` build and sign off one release
  alone. CI adds the speed grade's bench with mutants and coverage moved to
  its copy, and its flow through placement with the floorplan check and
  `--early`. The whole CI passed on a clean clone of commit `3d3cba0` in
  765 s, with `THREADS=4` beside a running `make signoff`, and on one of
  `d5ac0ff` in 384 s, with `THREADS=4` beside the speed grade's ECO.
- The 1.1 ECO's log now names the database that it opens ("fill cells of
  the start database ... taken out").
- **Signed off and released.** Signoff-11 gave `SIGNOFF PASS` on the speed
  grade in a clean `make signoff` with `signoff/pending` empty and recorded
  its rows, and release-4 (`--release` on the same database) passed. Its
  placement digest (`eco/speed/placement.digest`, `make speed_digest`) is
  committed, and the speed grade's ECO now checks it.
- **One clean run of all four.** Signoff-12 (`make signoff` of a clean
  clone of `185ab77`) gave `SIGNOFF PASS` on 1.0, 1.1, 1.1c and 1.1-133,
  with the three placement digests matching (the speed grade's for the
  first time in a clean build), all 24 project checks and the four view
  checks passing, and exit 0 after 129 minutes. The release run on its
  database (release-5) passed as well.

Open for the speed grade:

- `make signoff` has little memory to spare on this machine. In
  signoff-12 the used memory peaked at 45.9 GB of 48 GB while three
  sign-off runs were in DRC, so a machine with less memory needs a smaller
  `SIGNOFF_JOBS`, which was not tried.
- The chip must take the speed grade's own Liberty and SDC. At the fast
  corner its DMA inputs ask to be held 0.595 ns after the clock edge at the
  pin (integration notes, "Speed grade").
- The sign-off command proved the design equal to its RTL only in part:
  9 of 33,325 compare points of the demosaic kernel rest on 20,000 random
  cycles (`rtl`, "not a full proof"), as in the earlier releases.

Open or left unchecked, each with its reason, for both releases unless
marked:

- The sign-off command's `rtl` comparison is not a full proof. It rests 11
  of its 33,280 compare points in 1.0 (10 in 1.1), bits 7 to 17 of
  `u_dem.u_kernel.u_rb.term_diagonal` (`term_diagonal[10]` and the rest),
  on 64 random runs of 20,000 cycles with no difference. The points are the
  next state of one 18-bit sum of five shifted terms, which synthesis
  restructured. The command's own proof tried them and stopped at its SAT
  conflict limit, leaving them undecided. The project tried no proof of its
  own, because the comparison is the command's check and the project
  writes no copy of it. `equiv`, which compares the final netlist with the
  synthesized one, is a full proof in both releases.
- DRC density was not checked by the sign-off command ("density was not
  checked"), and DRC and LVS treat the SRAMs as the kit's black boxes.
- The IR drop rests on the chip's TopMetal2 feed points assumed in the
  integration notes. A coarser chip grid needs the drop measured again.
- The flow and the views read the kit's cell Liberty revision 0.1.4, the
  sign-off command revision 0.1.3. The flow reads about 0.2 ns less setup
  slack on the worst internal path, so the difference is on the safe side.
- Three mutant survivors are equivalent, so no test can catch them: a
  constant of the demosaic row ring whose bit is implied by a later pair,
  the test enable of the SAD broadcast clock gate (power only), and an extra
  write to a demosaic FIFO slot that is always free. No mutant of the 1.1
  run fell in the `ID` logic.
- 1.0 and 1.1: 102 pins of `u_line2` and 70 of `u_ref0` face channels
  without rows (`pin_rows`, not binding there). The `u_line2` nets keep the
  thinnest electrical margin of the block (4 fF under the 64 fF SRAM output
  limit at the slow corner).
- The power figure comes from a zero-delay simulation, so glitch power is
  left out.
- The design is one flat level, so flat timing across a hierarchy does not
  apply, and the sign-off's `levels` check reads N/A.
- 1.1: the release 1.2 copy of run metal-1 was judged only for frozen
  layers. DRC, LVS, timing and the bench were not run on it.
- 1.1: the views differ from 1.0 beyond the new cells. Liberty arcs move by
  up to 44 ps and the `aclk` port budgets count from another register,
  because the router moved 13 nets beside the touched ones (integration
  notes, "Release 1.1").

## Tools

The project needs the installed `signoff` command (version 1.6 or later),
which is its sign-off: only `SIGNOFF PASS` from `signoff run
signoff/rana_tnr.toml` (1.0), `signoff run signoff/rana_tnr_id.toml`
(1.1), `signoff run signoff/rana_tnr_compact.toml` (1.1c) and `signoff run
signoff/rana_tnr_133.toml` (1.1-133) signs a release off. It also needs Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU patch, Python 3 with
NumPy, KLayout's Python module (for the layout picture and the view check)
and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the model's self-checks, the sign-off
bench of 1.0, 1.1 and the speed grade with coverage and mutants on the speed
grade's copy (the newest RTL), the flows of 1.0, the compact and the speed
grade through placement, the floorplan check and the early sign-off on each
placed database, and the port check. `.ci/run` calls it on a clean checkout
as `make -j 3 ci`, so that the placements and the benches run side by side.

| Command | Result |
|---|---|
| `make synth` ... `make finish` | one stage each of release 1.0 (synth, floorplan, scan, pdn, slices, place, cts, grt, route, eco, finish), database in `build/flow/<stage>/` |
| `make id_copy`, `id_synth`, `id_eco` | release 1.1: the patched copy in `build/id_register/src/`, its synthesis, and the ECO on the final 1.0 database in `build/id_register/flow/final/` |
| `make signoff` | 1.0, 1.1, the compact and the speed grade to GDS, their hand-off views, four sign-off runs and the project's checks on every database |
| `make release_1.0`, `release_1.1`, `release_1.1c`, `release_1.1-133` | one release alone: its build, its sign-off run and its project checks |
| `make speed_build` | the speed grade: the 1.0 RTL with `eco/speed/speed.patch` and `flow/speed.tcl` at 7.5 ns into `build/speed/flow/`, its feed points, and the 1.1 patch and ECO into `build/speed/id_register/flow/` with its views |
| `make speed_place`, `speed_early`, `speed_compare`, `speed_picture`, `speed_utilization`, `speed_digest` | the speed grade through placement with its floorplan check, `--early` on it, its views against the compact's, its routed picture, its utilization and floorplan checks, and (at its release) its placement digest |
| `make compact_build` | the compact: the 1.0 RTL with `flow/compact.tcl` into `build/compact/flow/`, its feed points, and the 1.1 ECO on it into `build/compact/id_register/flow/` with its views |
| `make compact_place`, `compact_early` | the compact through placement with its floorplan check, and `--early` on it |
| `make compact_compare`, `compact_picture`, `compact_utilization`, `compact_digest` | the compact's views against 1.1's, its routed picture, its utilization and floorplan checks, and (at its release) its placement digest |
| `make handoff`, `make id_handoff` | GDS, LEF, netlists, Liberty and SPEF per corner, SDC for both modes and the slice map of each release, held to themselves by `scripts/check_views.py` and timed by `scripts/port_timing.tcl` |
| `make check_floorplan` | utilization, keep-outs, pins, orientation, chains, layers, slices |
| `make scan_shift`, `reset_check`, `clock_check`, `slice_check`, `utilization`, `port_check` | the project's own checks on release 1.0, and the same names with `id_` on release 1.1 |
| `make id_metal_trial` | the release bits rewired to 1.2 on a copy of the 1.1 database, judged by the frozen check |
| `make id_digest` | writes the digest of the released 1.0 placement (only for a new 1.0 release) |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | sign-off bench of 1.0, 1.1 and the speed grade, coverage and mutants of the speed grade |
| `make cases` | regenerate `tests/cases/` from the model |
| `make picture`, `make picture_routed` | the placed and the routed layout pictures in `doc/images/` |
| `tb/sim_sad_columns.sh` | the workload at `SAD_COLUMNS` 6 and 9 |

`build/` holds everything that is built. Stages restart from the first one
whose inputs changed, by content, and `SAD_COLUMNS` and `THREADS` (default
8, fixed so that runs repeat) are make variables. `make signoff` builds
the compact and the speed grade (7 threads each) beside release 1.0, signs
off 1.0 while it builds the 1.1 ECO, then signs off 1.1 and the compact,
and the speed grade once 1.0's run has ended, so that at most three
sign-off runs of five jobs each (`SIGNOFF_JOBS`) share the machine.

A clean `make signoff` of all four configurations took 129 minutes here
(signoff-12). Earlier runs with fewer configurations:

| Run | Scope | Machine | Time | DRC of one run |
|---|---|---|---|---|
| signoff-6, commit `fa12ca8` | 1.0 alone | this one | 98 min | 2,751 s |
| clean run of commit `3e88240` | 1.0 alone | another of the same kind | 3 h 40 min | 6,339 s |
| signoff-7, commit `88dfec2` | 1.0 and 1.1 | this one | 116 min | 2,806 s and 2,859 s |
| signoff-9, commit `82bf29d` | 1.0, 1.1 and the compact | this one | 106 min | 2,530 s, 2,540 s and 2,192 s |
| signoff-10, commit `3a529d2` | 1.0, 1.1 and the compact | this one | 122 min | 2,785 s, 2,873 s and 2,388 s |
| signoff-11, commit `03c60ea` | 1.0, 1.1, the compact and the speed grade, four sign-off runs at once | this one | 120 min, with the runs of 1.1 and the compact killed after 12 minutes | 2,941 s (1.0) and 2,456 s (1.1-133) |
| signoff-12, commit `185ab77` | 1.0, 1.1, the compact and the speed grade, the speed grade's sign-off run after 1.0's | this one | 129 min | 2,226 s, 2,324 s, 1,935 s and 1,962 s |
| speed-4, commit `cb25320` | the speed grade alone, `make speed_build` then its sign-off run and checks, outside `make signoff` | this one | 45 min build, 45 min sign-off | 2,422 s |

Each release also builds and signs off alone (`make release_1.0` and the
others). Alone on this machine 1.0 took 98 minutes (signoff-6), and the
speed grade about 95 minutes with its checks (speed-4). 1.1 and the compact
were not run alone: each needs the 45-minute sign-off run after its build,
and 1.1 first needs the 1.0 database. In signoff-12 the three flows ended
40 to 46 minutes in, the sign-off runs of 1.0, 1.1 and the compact 83 to
92 minutes in, the speed grade's at 116 minutes, and the project checks
took the last 13 minutes.

Each sign-off run spends most of its time in DRC, and the runs overlap.
Scaled by the ratio of the two 1.0 runs (2.24), signoff-12 would take the
slower machine about 4 hours 50 minutes for all four, which is an estimate
and was not run; a release run (release-3 and release-4, 16 and 22 minutes
here) follows on the same database. `--record` and `--release` can't be given in one run, so a release
is a second `signoff run ... --release` on the same database.
