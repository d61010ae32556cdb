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
compact_picture`) and of the speed grade (right, `make speed_picture`), all
three from run signoff-17. The eight SRAMs are the large blocks along the edges and in the centre, and the
vertical TopMetal1 straps carry the supply pins.

**All four configurations pass the sign-off command and the project's
antenna check on the GDS, and the speed grade misses its skew limit by
4 ps.** The antenna check counts the SRAMs' own wiring and gates and lets
a diode or driver protect a gate only from the metal that joins it (`make
antenna_gds`). The released layouts of 1.0, 1.1 and 1.1-133 had gates
above the cumulative ratio of 200 under SRAM address pins (255.6 at most,
run antenna-1). Every configuration now has a diode beside each SRAM input
that logic drives and each gate that an SRAM output drives, and the ECO
stage moves the diodes of SRAM outputs near their capacitance limit onto
their nets' routes (specification, "SRAM antenna diodes"). With the diodes
the speed grade's `clk` skew under OCV is 0.604 ns against 0.6 ns, which
stands in `signoff/pending`.

Run signoff-17 built all four configurations from synthesis in build
folders that began empty, at commit `5ae1de4` (the 1.0 placement digest
that this run wrote) with the code of `0ca265c`, and signed them off. Its
steps ran in the order of `make signoff` but were started one by one, and
the record says how. Every figure in this file comes from run signoff-17
unless a row names another run. Every configuration carries the AXI-alive
hold of commit `61f075e`, which stops frame starts once an AXI reset alone
has begun. `runs/runs.rst` lists every run.

## Releases

| Release | Commit | Runs | Contents |
|---|---|---|---|
| 1.0 | `5ae1de4` | signoff-17 | the engine with antenna diodes at the SRAMs; 0x030 reads 0 |
| 1.1 | `5ae1de4` | signoff-17 | 1.0 with the `ID` register (0x030 reads 0x5254_0101), 62 cells added by ECO on the 1.0 database, release bits set in metal |
| 1.1c | `5ae1de4` | signoff-17 | the function of 1.1 on a 2304.48 x 1440.18 um die: reset ties and SRAM tie-offs shared by up to eight pins, `&nf` mapping, rows in front of every SRAM pin, clock delay chains of `sg13g2_buf_2`, antenna diodes at the SRAMs, the 1.1 ECO on its routed database |
| 1.1-133 | `5ae1de4` | signoff-17 | the function of 1.1 with `clk` at 7.5 ns on a 2322.72 x 1451.52 um die: two-cycle reads of the line store (`eco/speed/speed.patch`), 1.1c's mapping with the late cones mapped for delay, SRAM capture flops at the pins, antenna diodes at the SRAMs, the 1.1 ECO on its routed database; its skew misses its limit by 4 ps |

The layouts released before the AXI-alive hold (1.0 at `fa12ca8`, 1.1 at
`88dfec2`, 1.1c at `3a529d2` and 1.1-133 at `03c60ea`) start frames after
an AXI reset alone. The layouts of 1.0, 1.1 and 1.1-133 at `7ab99a6`
(signoff-13) and of 1.1c at `f3c9b19` and `c5e35df` (compact-4, signoff-16)
are replaced by those above, since the first three exceed the antenna
limit on the GDS and the compact's diodes now lie on free sites. No
release run (`--release`) has been made of the new layouts. The 1.1 RTL and bench are a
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
| Setup, slow corner, extracted, func and shift | 0 ns or better | +0.191, +7.188 ns | +0.452, +7.205 ns | +0.237, +6.439 ns |
| Hold, every corner, extracted, both modes | 0 ns or better | +0.069 ns (fast), +0.185 ns (slow) | +0.054, +0.177 ns | +0.053, +0.165 ns |
| Clock slew at register clock pins, typical | 150 ps | 49.9 ps | 50.4 ps | 47.7 ps |
| `clk` insertion, slow corner, 5% late derate, every flop and SRAM clock pin | 2.7 ns | 2.261 ns (nominal 1.733 to 2.153, mean 1.959) | 2.295 ns (1.759 to 2.186, mean 1.921) | 2.284 ns (1.722 to 2.176, mean 1.930) |
| `clk` skew with OCV, common path pessimism removed | 0.6 ns | 0.562 ns | 0.571 ns | 0.604 ns, not met |
| Tile period and latency (bench) | 128 and 300 cycles | 128, 272 (232 at `SAD_COLUMNS = 9`, `tb/sim_sad_columns.sh`) | 128, 272 | 128, 271 |
| Logic cells at `SAD_COLUMNS = 6` | plan 31,000 (corrected to about 41,000) | 41,153 (1.1: 41,297) | 32,089 | 35,634 |
| Die area (goal) | 1.1: 3,520,000 um2; 1.1c: 3,320,000; 1.1-133: 3,460,000 | 3,459,839 um2, 2352.96 x 1470.42 um | 3,318,866 um2, 2304.48 x 1440.18 um | 3,371,475 um2 |
| Starting utilization, aspect | 53%, 1.6:1 | 53.1% (58.1% at the end of 1.1, fill aside) | 52.9% (57.7%) | 52.9% (57.7%) |
| Power, workload, typical corner (goal) | 1.1c: 66.135 mW; 1.1-133: 73.4 mW | 66.988 mW | 65.531 mW | 72.262 mW |
| Static IR drop, per rail | 3% | 0.048% | 0.037% | 0.055% |
| ECO cells added, nets rerouted (goals) | at most 100, 130 | 1.1: 44, 98 | 44, 89 | 44, 97 |
| Frozen pins, pin order, outline, placement, clock tree | no change from the ECO's start | 0 changes each | 0 changes each | 0 changes each |
| Flops behind a clock gate | gating throughout | 8,224 of 10,395 (79.1%) | 8,224 of 10,395 | 8,416 of 10,410 (80.8%) |
| Scan shift through all 8 chains | every chain shifts | 8 of 8 (7 on `clk`, 1 on `aclk`) | 8 of 8 | 8 of 8 |
| DRC, LVS | clean | 0 markers, LVS clean (SRAMs as black boxes, density not checked) | the same | the same |
| Antenna ratio on the GDS, SRAM wiring and gates included (`make antenna_gds`) | 200, cumulative | 0 markers on 1.0 and on 1.1 | 0 markers | 0 markers |
| Coverage (lines, branches), mutants (all, control) | 90%, 90%, 85%, 70% | 100%, 99.6%, 93.3%, 95% | the same | 100%, 99.6%, 100%, 95% |
| Project checks | pass | 7 of 7 for each release | 7 of 7 | 6 of 7, `clock_insertion` listed |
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
  eco-1). The digests of the compact and the speed grade (`make
  compact_digest`, `speed_digest`) are of their layouts with SRAM diodes
  (commit `a92d3bd`), which signoff-17 rebuilt from an empty build folder,
  and 1.0's (`make id_digest`) is of the layout that signoff-17 built.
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
- **SRAM antenna diodes.** In every configuration `flow/macro_diodes.tcl`
  puts a diode on the free sites nearest to every SRAM input that logic
  drives and to every gate that an SRAM output drives. The ECO stage moves
  the diodes of SRAM outputs near their capacitance limit onto their nets'
  routes (`flow/sram_output_diodes.tcl`) and puts a diode beside every gate
  pin that `check_antennas` reads above 90% of a limit (specification,
  "SRAM antenna diodes"). The strict GDS antenna check finds no marker on any of the four final GDS,
  and all four pass the sign-off command (run signoff-17).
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
- CI (`make ci`) passed on a clean clone of commit `24dd870` in 1,065 s
  with `THREADS=4` and an empty `HOME`, while sign-off runs and the project
  checks shared the machine. The later commits change only comments,
  documents and records.

Open, or left unchecked, each with its reason:

- **The speed grade's `clk` skew under OCV is 0.604 ns against 0.6 ns**,
  between `u_ref.g_entry[0].entry_word[21]_reg` and
  `u_wb.wb_data[15]_reg`, and stands in `signoff/pending`. Its layout
  without the SRAM diodes had 0.583 ns (signoff-13). The tree is built
  before the diodes are placed, so the change comes from the routes and
  repairs after it. No repair has been tried.
- `u_ref0` `A_DOUT[1]` of 1.0 and 1.1 reads 63.42 fF at the slow corner
  against the SRAM's 64 fF. The ECO stage reads SRAM output loads after
  its output buffers are placed, when STA gives 4.4 fF less than the
  extraction on the nets measured, so this output (57.9 fF extracted) was
  not above its threshold and its diode, 67 um from its gate and
  beyond it, was not moved (specification, "SRAM antenna diodes").
- In 1.0 the pins that face the channels without rows have their diodes
  where the channel meets the rows, up to 348 um from the pin. The GDS
  check is the only measure of whether such a diode protects its gate.
- Run signoff-17 was not one `make signoff`. Its steps were started one
  by one in the order that `make signoff` uses, because the 1.0 placement
  digest had to be written and committed between 1.0's flow and its 1.1
  ECO, and the stages up to detailed routing ran at `a92d3bd`, whose
  inputs to them equal those of `5ae1de4`. Its total time is therefore not
  that of `make signoff`.
- The 1.1 ECO places its own antenna diodes only where `check_antennas`
  reports a violation, so its new nets are not held to the flow's 90%
  margin. Its GDS passed the antenna check on every configuration.
- `make signoff` now adds the GDS antenna check, 16 to 21 minutes for each
  of the four GDS, run side by side after the sign-off runs. Its total time
  with this check was not measured in one run.

- The compact's skew under OCV is 0.571 ns and 1.0's 0.562 ns against
  0.6 ns, with 29 and 38 ps to spare.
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
| signoff-17, commits `a92d3bd` to `5ae1de4` | all four from synthesis in empty build folders, the steps started one by one in the order of `make signoff`, with up to four sign-off runs, the project checks and a CI run side by side | a replaced machine of the same kind | about 5 h (15:21 to 20:20); the sign-off runs 92 to 97 min each | 5,459 s, 5,455 s, 4,636 s and 4,904 s |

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
