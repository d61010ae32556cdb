# Rana-TNR

Rana-TNR is the temporal denoise and demosaic engine of an endoscope video
processor, built as one flat hard macro (`rana_tnr`) on IHP SG13G2 for
120 MHz. It takes 16x16 raw RGGB tiles from the frame-store DMA, matches each
tile against the previous filtered frame with a full ±4 luma search, blends
the two per channel, writes the filtered tile back as the next reference and
demosaics it into RGB pairs for the display pipeline. It holds eight SRAM
macros and, at `SAD_COLUMNS = 6`, 41,065 logic cells. Release 1.1 adds a
read-only `ID` register as a functional ECO on the routed database of
release 1.0.

![Routed rana_tnr](doc/images/rana_tnr_routed.png)

Metal2 to Metal5 and TopMetal1 of the final GDS of run signoff-6 (`make
picture_routed`). The eight SRAMs are the large blocks along the edges and in
the centre, and the vertical TopMetal1 straps carry the supply pins.

**Both releases are signed off.** Run signoff-7 rebuilt release 1.0 and the
ECO of release 1.1 from a clean clone of commit `88dfec2` with an empty
`build/` (`make signoff THREADS=8 SIGNOFF_ARGS=--record`). The sign-off
command gave `SIGNOFF PASS` on both configurations, DRC and LVS included,
every project check passed on both databases, and `signoff/pending` is
empty. Release 1.1 is run release-2, `signoff run signoff/rana_tnr_id.toml
--release` on the ECO database of signoff-7. The figures below come from
signoff-7 at commit `88dfec2` unless a row names another run. Later commits
add only documents and run records. `runs/runs.rst` lists every run.

## Releases

| Release | Commit | Runs | Contents |
|---|---|---|---|
| 1.0 | `fa12ca8` | signoff-6, release-1 (and rebuilt in signoff-7) | the engine; 0x030 reads 0 |
| 1.1 | `88dfec2` | signoff-7, release-2 | 1.0 with the `ID` register (0x030 reads 0x5254_0101), 60 cells added by ECO on the 1.0 database, release bits set in metal |

Release 1.0 stays buildable: its RTL, bench and flow scripts are unchanged,
and `make` rebuilds its database, which the ECO accepts only when its
placement matches the committed digest of the released one. The 1.1 RTL
and bench are a patch (`eco/id_register/`) that `make id_copy` applies to a
copy under `build/`.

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
- The lower pins of `u_line2` face a channel without rows, so their nets
  keep the thinnest electrical margin of the block (4 fF under the 64 fF
  SRAM output limit at the slow corner).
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
signoff/rana_tnr.toml` (1.0) and `signoff run signoff/rana_tnr_id.toml`
(1.1) signs a release off. It also needs Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU patch, Python 3 with
NumPy, KLayout's Python module (for the layout picture and the view check)
and the IHP SG13G2 PDK in `$PDK_ROOT`.

## Use

The test command is `make ci`. It runs the model's self-checks, the sign-off
bench of both releases with coverage and mutants on release 1.1, the flow
through placement, the floorplan check, the early sign-off on the placed
database and the port check. `.ci/run` calls it on a clean checkout.

| Command | Result |
|---|---|
| `make synth` ... `make finish` | one stage each of release 1.0 (synth, floorplan, scan, pdn, slices, place, cts, grt, route, eco, finish), database in `build/flow/<stage>/` |
| `make id_copy`, `id_synth`, `id_eco` | release 1.1: the patched copy in `build/id_register/src/`, its synthesis, and the ECO on the final 1.0 database in `build/id_register/flow/final/` |
| `make signoff` | both releases to GDS, their hand-off views, both sign-off runs and the project's checks on both databases |
| `make handoff`, `make id_handoff` | GDS, LEF, netlists, Liberty and SPEF per corner, SDC for both modes and the slice map of each release, held to themselves by `scripts/check_views.py` and timed by `scripts/port_timing.tcl` |
| `make check_floorplan` | utilization, keep-outs, pins, orientation, chains, layers, slices |
| `make scan_shift`, `reset_check`, `clock_check`, `slice_check`, `utilization`, `port_check` | the project's own checks on release 1.0, and the same names with `id_` on release 1.1 |
| `make id_metal_trial` | the release bits rewired to 1.2 on a copy of the 1.1 database, judged by the frozen check |
| `make id_digest` | writes the digest of the released 1.0 placement (only for a new 1.0 release) |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | sign-off bench of both releases, coverage and mutants of 1.1 |
| `make cases` | regenerate `tests/cases/` from the model |
| `make picture`, `make picture_routed` | the placed and the routed layout pictures in `doc/images/` |
| `tb/sim_sad_columns.sh` | the workload at `SAD_COLUMNS` 6 and 9 |

`build/` holds everything that is built. Stages restart from the first one
whose inputs changed, by content, and `SAD_COLUMNS` and `THREADS` (default
8, fixed so that runs repeat) are make variables. `make signoff` signs off
release 1.0 while it builds the ECO, then signs off release 1.1, with seven
jobs for each run (`SIGNOFF_JOBS`).

A clean `make signoff` takes from about 2 hours to about 4 h 30 min,
depending on the machine:

| Run | Scope | Machine | Time | DRC of one run |
|---|---|---|---|---|
| signoff-6, commit `fa12ca8` | 1.0 alone | this one | 98 min | 2,751 s |
| clean run of commit `3e88240` | 1.0 alone | another of the same kind | 3 h 40 min | 6,339 s |
| signoff-7, commit `88dfec2` | 1.0 and 1.1 | this one | 116 min | 2,806 s and 2,859 s |

Each sign-off run spends most of its time in DRC, and the two runs overlap,
so both releases take 18 minutes more than 1.0 alone here. Scaled by the
same ratio, the slower machine needs about 4 h 20 min for both, which is an
estimate and was not run. `--record` and `--release` can't be given in one
run, so a release is a second `signoff run ... --release` on the same
database.
