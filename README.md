# Rana-TNR

Rana-TNR is the temporal denoise and demosaic engine of an endoscope video
processor, built as one flat hard macro (`rana_tnr`) on IHP SG13G2 for
120 MHz. It takes 16x16 raw RGGB tiles from the frame-store DMA, matches each
tile against the previous filtered frame with a full ±4 luma search, blends
the two per channel, writes the filtered tile back as the next reference and
demosaics it into RGB pairs for the display pipeline. It holds eight SRAM
macros and, at `SAD_COLUMNS = 6`, 41,153 logic cells. Release 1.1 adds a
read-only `ID` register as a functional ECO on the routed database of
release 1.0. The compact derivative (1.1c) implements release 1.1 on a
smaller die, with reset and SRAM ties shared and the synthesis area
recovered. The
speed grade (1.1-133) implements release 1.1 with the core clock at 7.5 ns
(133 MHz) for the chip's 1080p120 product.

| Release 1.0 and 1.1 | Compact derivative (1.1c) | Speed grade (1.1-133) |
|---|---|---|
| ![Routed rana_tnr](doc/images/rana_tnr_routed.png) | ![Routed rana_tnr-compact](doc/images/rana_tnr_compact_routed.png) | ![Routed rana_tnr_133](doc/images/rana_tnr_133_routed.png) |

Metal2 to Metal5 and TopMetal1 of the final GDS of 1.0 (left, `make
picture_routed`) and of the ECO databases of the compact (middle, `make
compact_picture`) and of the speed grade (right, `make speed_picture`). The
compact's picture comes from run signoff-16, and the other two from
signoff-13, whose layouts runs signoff-15 and signoff-16 repeated. The
eight SRAMs are the large blocks along the edges and in the centre, and the
vertical TopMetal1 straps carry the supply pins.

**All four configurations pass the sign-off command, but only the compact
meets the antenna limit on its GDS.** The project's antenna check on the
GDS, which counts the SRAMs' own wiring and gates and lets a diode or
driver protect a gate only from the metal that joins it (`make
antenna_gds`), finds gates above the cumulative ratio of 200, most of
them inside SRAMs under their address pins, in the layouts of 1.0 and 1.1
(255.6 at most) and of the speed grade (233.0 at most). The compact now has
antenna diodes at its SRAMs and passes it; its earlier layout was not
measured. With the same diodes, 1.0 and the speed grade had clean GDS but failed
the sign-off command, so they keep their released layouts, and their
misses stand in `signoff/pending` (specification, "SRAM antenna diodes";
run antenna-1).

Run signoff-16 signed off the compact's new layout (commit `af89495`, whose
commands for the compact are those of `c5e35df`) and the released layouts
of 1.0, 1.1 and 1.1-133 again at commit `c5e35df`, in build folders that
began empty this session. It was not one clean `make signoff`, and the
record says how its parts were built. Every figure in this file comes from
run signoff-13 (1.0, 1.1 and 1.1-133) or signoff-16 (1.1c) unless a row
names another run. Every configuration carries the AXI-alive hold of commit
`61f075e`, which stops frame starts once an AXI reset alone has begun.
`runs/runs.rst` lists every run.

## Releases

| Release | Commit | Runs | Contents |
|---|---|---|---|
| 1.0 | `7ab99a6` | signoff-13, release-6, signoff-15, signoff-16 | the engine; 0x030 reads 0 |
| 1.1 | `7ab99a6` | signoff-13, release-6, signoff-15, signoff-16 | 1.0 with the `ID` register (0x030 reads 0x5254_0101), 60 cells added by ECO on the 1.0 database, release bits set in metal |
| 1.1c | `c5e35df` | signoff-16 | the function of 1.1 on a 2304.48 x 1440.18 um die: reset ties and SRAM tie-offs shared by up to eight pins, `&nf` mapping, rows in front of every SRAM pin, clock delay chains of `sg13g2_buf_2`, antenna diodes at the SRAMs, the 1.1 ECO on its routed database |
| 1.1-133 | `7ab99a6` | signoff-13, release-6, signoff-15, signoff-16 | the function of 1.1 with `clk` at 7.5 ns on a 2322.72 x 1451.52 um die: two-cycle reads of the line store (`eco/speed/speed.patch`), 1.1c's mapping with the late cones mapped for delay, SRAM capture flops at the pins, the 1.1 ECO on its routed database |

The layouts released before the AXI-alive hold (1.0 at `fa12ca8`, 1.1 at
`88dfec2`, 1.1c at `3a529d2` and 1.1-133 at `03c60ea`) start frames after
an AXI reset alone. The releases above replace them, and the compact's
layout of `f3c9b19` (runs compact-4 and release-7) is replaced by the one
with antenna diodes. The 1.0, 1.1 and 1.1-133 releases do not meet the
antenna limit on the GDS. The 1.1 RTL and bench are a
patch (`eco/id_register/`) that `make id_copy` applies to a copy under
`build/`, and the 1.1 ECO starts from the final 1.0 database only when its
placement matches the committed digest. The compact's settings are
`flow/compact.tcl`, which the flow reads after `flow/settings.tcl`
(specification, "Compact derivative"). The speed grade's settings are
`flow/speed.tcl`, and its RTL is the 1.0 RTL with the speed patch, on which
the 1.1 patch then goes (specification, "Speed grade"). The core period
reaches the constraints as `CLK_PERIOD`, from make for the flow and from
each sign-off configuration's own modes. Every ECO script and patch in the
tree is part of the build.

## Targets and results

Each configuration holds the locked limits of 1.0 (`signoff/rana_tnr.limits.toml`,
and `signoff/rana_tnr_133.limits.toml` with `clk` at 7.5 ns for the speed
grade), and the ECO and derivative goals of the specification ("ECO
targets", "Compact targets", "Speed grade targets").

| Target | Limit | 1.0 / 1.1 | 1.1c | 1.1-133 |
|---|---|---|---|---|
| Core clock, functional mode | 8.333 ns (1.1-133: 7.5 ns) | 8.333 ns | 8.333 ns | 7.5 ns |
| Setup, slow corner, extracted, func and shift | 0 ns or better | +0.107, +4.029 ns | +0.398, +4.609 ns | +0.270, +3.344 ns |
| Hold, every corner, extracted, both modes | 0 ns or better | +0.060 ns (fast), +0.161 ns (slow) | +0.043, +0.154 ns | +0.051, +0.137 ns |
| Clock slew at register clock pins, typical | 150 ps | 50.4 ps | 50.7 ps | 49.0 ps |
| `clk` insertion, slow corner, 5% late derate, every flop and SRAM clock pin | 2.7 ns | 2.257 ns (nominal 1.729 to 2.150, mean 1.957) | 2.315 ns (1.773 to 2.205, mean 1.926) | 2.261 ns (1.719 to 2.153, mean 1.925) |
| `clk` skew with OCV, common path pessimism removed | 0.6 ns | 0.561 ns | 0.591 ns | 0.583 ns |
| Tile period and latency (bench) | 128 and 300 cycles | 128, 272 (232 at `SAD_COLUMNS = 9`, `tb/sim_sad_columns.sh`) | 128, 272 | 128, 271 |
| Logic cells at `SAD_COLUMNS = 6` | plan 31,000 (corrected to about 41,000) | 41,153 (1.1: 41,297) | 32,089 | 35,634 |
| Die area (goal) | 1.1: 3,520,000 um2; 1.1c: 3,320,000; 1.1-133: 3,460,000 | 3,459,839 um2, 2352.96 x 1470.42 um | 3,318,866 um2, 2304.48 x 1440.18 um | 3,371,475 um2 |
| Starting utilization, aspect | 53%, 1.6:1 | 53.1% (57.9% at the end, fill aside) | 52.9% (57.7%) | 52.9% (57.6%) |
| Power, workload, typical corner (goal) | 1.1c: 66.135 mW; 1.1-133: 73.4 mW | 66.918 mW (16.0 mW clock, 8.1 mW SRAMs) | 65.539 mW | 72.208 mW |
| Static IR drop, per rail | 3% | 0.048% | 0.038% | 0.054% |
| ECO cells added, nets rerouted (goals) | at most 100, 130 | 44, 91 | 44, 91 | 44, 94 |
| Frozen pins, pin order, outline, placement, clock tree | no change from the ECO's start | 0 changes each | 0 changes each | 0 changes each |
| Flops behind a clock gate | gating throughout | 8,224 of 10,395 (79.1%) | 8,224 of 10,395 | 8,416 of 10,410 (80.8%) |
| Scan shift through all 8 chains | every chain shifts | 8 of 8 (7 on `clk`, 1 on `aclk`) | 8 of 8 | 8 of 8 |
| DRC, LVS | clean | 0 markers, LVS clean (SRAMs as black boxes, density not checked) | the same | the same |
| Antenna ratio on the GDS, SRAM wiring and gates included (`make antenna_gds`) | 200, cumulative | 255.6, not met (four gates over) | 0 markers | 233.0, not met (three gates over) |
| Coverage (lines, branches), mutants (all, control) | 90%, 90%, 85%, 70% | 100%, 99.6%, 93.3%, 95% | the same | 100%, 99.6%, 100%, 95% |
| Project checks | pass | 6 of 7 for each release, `antenna_gds` listed | 7 of 7 | 6 of 7, `antenna_gds` listed |
| Sign-off command | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` | `SIGNOFF PASS` |

## What is closed and what is open

Closed:

- Specification, interface, integration notes and design review in `doc/`,
  with sizes and margins derived; the reference model in `model/` and the
  bench's cases in `tests/cases/` (generated by `model/gen_cases.py`).
- **RTL freeze** at commit `781918a`, declared in the specification, with
  two changes since, each with a failing check as its reason and a review
  of its own: the port registers of commit `8b9cef6` and the AXI-alive hold
  of commit `61f075e` (design review, "Review of the port-register change"
  and "Review of the AXI reset change").
- Full RTL in `rtl/`, one module per file, with all eight SRAMs behind
  wrappers, clock gates through `rana_clock_gate` and synchronizers through
  `rana_sync`. Every input reaches a register through at most two gates and
  every output except the two constant AXI response codes comes from a flop.
- **AXI reset alone.** The core stops starting frames from the fourth `clk`
  edge after `aresetn` falls (specification, "Resets"). `test=reset_axi_frames`
  holds an AXI reset of 8,000 cycles while the DMA offers one-tile frames
  and sweeps a minimum-length reset over 49 cycles around a drain. It
  failed on the RTL before the hold with 5,401 errors and passes on every
  configuration's RTL and netlists.
- **Clock insertion and skew with OCV.** `scripts/clock_insertion.tcl`
  keeps the 5% derates, takes the insertion as the latest late-derated
  arrival, and walks the clock tree to take the skew over every pair of
  sinks less the common path pessimism (specification, "Clock insertion
  budget"). It failed on the 1.0 clock-tree database with parasitics
  estimated from placement (2.762 ns, 0.751 ns), and a pairwise search gave
  its worst pair and figure there.
- The testbench in `tb/`: all twelve runs pass on the RTL and on both
  netlists of each configuration.
- The flow from synthesis to GDS (`flow/`): scan replacement and eight
  chains stitched by location, the power grid, fixed slices, a scripted
  clock tree below a pre-placed trunk with leaves bounded by count and by
  distance, global and detailed routing with antenna repair, and an ECO
  stage on the routed database for the last hold misses and the SRAM outputs
  that drive far capture flops, then fill and the GDS stream.
- The 1.1 ECO on each routed database, after its placement digest check,
  which was seen to fail on a database with one fill cell moved (run
  eco-1). The digests of 1.0 and the speed grade (`make id_digest`,
  `speed_digest`) are of the layouts of signoff-13, which signoff-15
  rebuilt from a clean checkout and signoff-16 again, and the compact's
  (`compact_digest`) is of its layout with antenna diodes (signoff-16).
- The hand-off views (`make handoff`, `make id_handoff`), each set held to
  itself by `scripts/check_views.py`, which was seen to fail on damaged
  views (`tests/faults/damaged_views.sh`).
- The project's own checks on every database, run by `make signoff` after
  the sign-off command: scan shift through every chain, a four-state reset
  simulation in Icarus, clock insertion and skew, the slice map on the
  routed database, utilization with the floorplan and scan targets, the
  port registers, and the antenna ratios on the GDS.
- **Antenna ratios on the GDS.** `scripts/antenna_gds.sh` runs the kit's
  antenna deck, changed at run time so that a diode or driver protects a
  gate only from the metal that joins it, on a final GDS with the SRAMs'
  own wiring and gates, and fails on any ratio above 200. It failed on the
  released 1.0 layout with 36 markers at four gates under SRAM address
  pins (255.6 at most, run antenna-1).
- **SRAM antenna diodes in the compact.** `flow/macro_diodes.tcl` puts a
  diode beside every SRAM input that logic drives and beside every gate
  that an SRAM output drives, and the ECO stage puts one beside every gate
  pin that `check_antennas` reads above 90% of a limit (specification,
  "SRAM antenna diodes"). The compact's GDS has no marker, and it passes
  the sign-off command (run signoff-16).
- The speed grade's two-cycle line reads, with their multicycle in
  `constraints/line_reads.sdc` and the wrapper's assertion, which
  `tests/faults/consecutive_line_reads.sh` shows stopping the bench on a
  copy that reads in consecutive cycles.
- **The compact's die goal.** Its SRAM tie-offs share ties by up to eight
  along each macro's pin edge (`flow/macro_ties.tcl`, specification,
  "Shared SRAM ties"): 1,420 pins on 187 ties in place of 1,420. The core
  is 375 rows at 52.9%, and the die 3,318,866 um2 against its goal of
  3,320,000 um2. The compact's ECO stage gives a line macro's clock pin one
  more delay stage where the tree leaves it more than 0.45 ns ahead of the
  latest sink, which took the skew from 0.603 to 0.578 ns (run compact-4).
- The 1.1 ECO places antenna diodes in fill by hand, since
  `repair_antennas` cannot legalize among the fill (run signoff-14).
- CI (`make ci`) passed on a clean clone of commit `149f6bd` in 605 s
  with `THREADS=4` and an empty `HOME`, while sign-off runs shared the
  machine.

Open, or left unchecked, each with its reason:

- **1.0, 1.1 and 1.1-133 exceed the antenna limit on the GDS** and are
  listed in `signoff/pending`. 1.0 and 1.1 have four gates inside `u_luma`
  and `u_line2`, under their address pins, at 202.7 to 255.6 against 200,
  and the speed
  grade has gates inside `u_vec` (233.0) and `u_ref0` (202.3) and one flop
  input (200.8) over it. With the compact's diodes both layouts had no
  marker (run antenna-1), but the sign-off command then failed. In 1.0 the
  pins that face the channels without rows had their diodes legalized up
  to 317 um away, which took eight SRAM outputs over their 64 fF limit
  (82.6 fF) and one SRAM input over its slew limit, and one setup path
  fell to -0.083 ns. In the speed grade `u_line1` `A_REN`, driven by a
  `sg13g2_nor3_1`, reached 0.651 ns of slew against 0.595 ns with two
  diodes beside it. The diodes are therefore off in both (`macro_diodes`).
  The next attempt needs diodes that stay on their nets' routes and are
  never doubled, a stronger driver where a diode is added, and for 1.0 a
  setup margin in the ECO or rows in front of the pins that face the two
  channels.
- Run signoff-16 was not one clean `make signoff`. The compact's databases
  were built at commit `af89495`, whose commands for it equal those of
  `c5e35df`, and the released layouts at `c5e35df`, with the stamps of
  every 1.0 stage (built at `0df5cf3`) and of the speed grade's stages up
  to the clock tree brought up to date by hand, since their changed inputs
  differ only in branches that these configurations do not take. The placement digests of all three flows passed. A clean
  `make signoff` of the final commit was not run.
- The 1.1 ECO places its own antenna diodes only where `check_antennas`
  reports a violation, so its new nets are not held to the compact's 90%
  margin. Its GDS passed the antenna check on the compact.
- `make signoff` now adds the GDS antenna check, 16 to 21 minutes for each
  of the four GDS, run side by side after the sign-off runs. Its total time
  with this check was not measured in one run.

- The compact's skew under OCV is 0.591 ns against 0.6 ns, the speed
  grade's 0.583 ns and 1.0's 0.561 ns. All pass, with 9, 17 and 39 ps to
  spare. The compact's diodes took 13 ps of its margin.
- `make signoff` has little memory to spare on this machine: in signoff-15
  the used memory peaked at 45.8 GB of 48 GB with three sign-off runs side
  by side, so a machine with less memory needs a smaller `SIGNOFF_JOBS`,
  which was not tried.
- The sign-off command's `rtl` comparison is not a full proof. It rests 11
  of 33,295 compare points in 1.0 (10 in 1.1 and 1.1c, 10 of 33,340 in
  1.1-133), bits
  of `u_dem.u_kernel.u_rb.term_diagonal` and `u_dem.u_kernel.u_g.term_column`,
  on random runs of 20,000 cycles with no difference. The command's own
  proof stopped at its conflict limit on these sums of shifted terms. The
  project tried no proof of its own, because the comparison is the
  command's check. `equiv`, which compares the final netlist with the
  synthesized one, is a full proof.
- DRC density was not checked by the sign-off command ("density was not
  checked"), and DRC and LVS treat the SRAMs as the kit's black boxes. The
  release runs leave the kit's extra DRC rules out; the sign-off runs of
  signoff-13 (1.0, 1.1, 1.1-133) and compact-4 ran them on the same GDS
  files with no marker.
- The IR drop rests on the chip's TopMetal2 feed points assumed in the
  integration notes. A coarser chip grid needs the drop measured again.
- The flow and the views read the kit's cell Liberty revision 0.1.4, the
  sign-off command revision 0.1.3. The flow reads about 0.16 ns less setup
  slack on the worst internal path.
- Mutant survivors that no test can catch: a constant of the demosaic row
  ring whose bit is implied by a later pair (12), the test enable of the
  SAD broadcast clock gate, which saves power only (28), and an extra
  write to a demosaic FIFO slot that is always free (92). Only 92 is drawn
  on the speed grade's copy.
- 1.0 and 1.1: 102 pins of `u_line2` and 70 of `u_ref0` face channels
  without rows (`pin_rows`, binding only on the derivatives).
- The power figure comes from a zero-delay simulation, so glitch power is
  left out.
- The design is one flat level, so flat timing across a hierarchy does not
  apply, and the sign-off's `levels` check reads N/A.
- The release 1.2 metal trial (`make id_metal_trial`, run metal-1) was run
  on the 1.1 database of commit `88dfec2` and not repeated on this one. Its copy was
  judged only for frozen layers.
- The chip must take each configuration's own Liberty and SDC (integration
  notes, "Port timing", "Compact derivative", "Speed grade").
- A pending first-frame request stays pending through an AXI reset, as the
  specification says, so a later commit of enable alone runs a first frame.
  The bench's restarts always commit the first-frame request, so this case
  is not run.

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
| `make scan_shift`, `reset_check`, `clock_check`, `slice_check`, `utilization`, `port_check`, `antenna_gds` | the project's own checks on release 1.0, and the same names with `id_` on release 1.1 |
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

A clean `make signoff` of all four configurations took 165 minutes here
(signoff-15). Other runs:

| Run | Scope | Machine | Time | DRC of one run |
|---|---|---|---|---|
| signoff-6, commit `fa12ca8` | 1.0 alone | this one | 98 min | 2,751 s |
| clean run of commit `3e88240` | 1.0 alone | another of the same kind | 3 h 40 min | 6,339 s |
| signoff-7, commit `88dfec2` | 1.0 and 1.1 | this one | 116 min | 2,806 s and 2,859 s |
| signoff-9, commit `82bf29d` | 1.0, 1.1 and the compact | this one | 106 min | 2,530 s, 2,540 s and 2,192 s |
| signoff-10, commit `3a529d2` | 1.0, 1.1 and the compact | this one | 122 min | 2,785 s, 2,873 s and 2,388 s |
| signoff-11, commit `03c60ea` | 1.0, 1.1, the compact and the speed grade, four sign-off runs at once | this one | 120 min, with the runs of 1.1 and the compact killed after 12 minutes | 2,941 s (1.0) and 2,456 s (1.1-133) |
| signoff-12, commit `185ab77` | 1.0, 1.1, the compact and the speed grade, the speed grade's sign-off run after 1.0's | this one | 129 min | 2,226 s, 2,324 s, 1,935 s and 1,962 s |
| signoff-13, commit `7ab99a6` | all four, with the flows of 1.0 and the speed grade built just before in the same folder (41 to 52 minutes side by side with the compact's first build) and the compact rebuilt inside the run | a replaced machine of the same kind | 100 min | 2,701 s, 2,572 s, 2,137 s and 2,117 s |
| signoff-14, commit `2bf40db` | all four, with the flows of 1.0 and the compact built just before in the same folder and the speed grade's rebuilt inside an earlier start of the run | this one | 106 min | 2,787 s, 2,791 s, 2,435 s and 2,447 s |
| compact-4, commit `24c4077` | the compact's ECO stage on its routed database, its views, its sign-off run and its checks, outside `make signoff` | this one | 25 min build, 42 min sign-off | 2,032 s |
| signoff-15, commit `ac4e292` | all four from a clean checkout, the speed grade's sign-off run after 1.0's | this one | 165 min | 2,591 s, 2,757 s, 2,243 s and 2,696 s |
| speed-4, commit `cb25320` | the speed grade alone, `make speed_build` then its sign-off run and checks, outside `make signoff` | this one | 45 min build, 45 min sign-off | 2,422 s |
| signoff-16, commits `af89495` and `c5e35df` | the compact's sign-off run with the flows built before it, then 1.0, 1.1 and 1.1-133 on their released layouts, in parts (see its record) | this one | about 3 h in parts | 2,806 s (1.1c), 3,404 s, 3,458 s and 3,043 s |

Each release also builds and signs off alone (`make release_1.0` and the
others). Alone on this machine 1.0 took 98 minutes (signoff-6), and the
speed grade about 95 minutes with its checks (speed-4). 1.1 and the compact
were not run alone: each needs the 45-minute sign-off run after its build,
and 1.1 first needs the 1.0 database. In signoff-15 the three flows ended
56 to 58 minutes in, the sign-off runs of 1.0, 1.1 and the compact 101 to
112 minutes in, the speed grade's at 147 minutes, and the project checks
took the last 18 minutes.

Each sign-off run spends most of its time in DRC, and the runs overlap.
Scaled by the ratio of the two 1.0 runs (2.24), signoff-15 would take the
slower machine about 6 hours 10 minutes for all four, which is an estimate
and was not run; a release run (release-3 and release-4, 16 and 22 minutes
here) follows on the same database. `--record` and `--release` can't be given in one run, so a release
is a second `signoff run ... --release` on the same database.
