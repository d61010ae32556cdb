Rana-TNR design review
======================

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Every
finding below came with a failing case, and the plan was changed before the
RTL was written. No requirement was eased. The last column names the test or
run that would have failed on the old plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case on the old plan
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``cur_ready`` fell only on a full ``u_cur`` ring. With both input
       valids high from reset, tile 0 waited 128 cycles for slab 1, giving
       366 cycles of latency at N = 9 and 406 at N = 6. In steady state the
       current stream ran four tiles ahead, and a new frame's first tile
       waited behind the old frame's two-row flush.
     - high
     - Beat ``i`` of tile ``t`` is accepted only after beat ``i`` of slab
       ``t+1``. A frame's first tile waits until the previous frame has
       drained.
     - Bench run ``test=workload`` (both valids high from reset over block
       rows and back-to-back frames, ``FIGURE tile_latency`` at most 300)
   * - 2
     - At N = 6 slab ``t+4`` reused the slot of slab ``t`` from 257 cycles
       after tile ``t``'s last pixel, while the blend of tile ``t`` read slab
       ``t`` until cycle 264. Whole-slab release stretched the tile period to
       about 131 cycles.
     - high
     - The reference ring is released row by row. Window row ``j`` is free
       once the blend has finished tile row ``min(j, 15)``.
     - ``tb/sim_sad_columns.sh`` (the workload at SAD_COLUMNS = 6,
       ``FIGURE tile_cycles`` at most 128)
   * - 3
     - Clamped slabs filled columns -8 to -1 with column 0 (R). With
       ``dx = -2`` the Gr pixel at column 1 met reference column -3, which
       held R, and the luma over the fill mixed two channels.
     - medium
     - The DMA mirrors out-of-frame pixels about the edge pixel, which keeps
       the Bayer phase and matches the demosaic's edge rule.
     - Bench case ``edges`` in ``test=cases`` and ``test=backpressure``
       (motion towards each frame edge, checked per pixel against the model)
   * - 4
     - A shadow set applied at a frame start reached tiles and the flush of
       the old frame still in the pipeline. A width change corrupted the old
       frame's flush, and registers crossing one at a time could reach the
       core a frame apart.
     - medium
     - One commit moves the whole set in one handshake, and the core applies
       it only after the old frame has drained.
     - Bench run ``test=commit`` (commit swept over the cycles around a frame
       boundary, every tile and flush checked)
   * - 5
     - A core reset in mid-frame restarted the engine at tile (0, 0) while
       the DMA went on with the frame, shifting every later frame. After an
       AXI reset the core kept old settings while reads showed defaults. A
       transfer in flight could be sampled while its data was reset.
     - high
     - A core reset clears enable, sets a sticky status bit and recommits.
       The engine restarts only when enabled again with the DMA at a frame
       start. An AXI reset commits the defaults, and the core applies enable
       as 0 from the fall of the AXI-alive bit until that commit. The holding
       register has no reset.
     - Bench runs ``test=reset_core``, ``test=reset_axi``, ``test=reset_both``
       and ``test=reset_commit`` (each domain alone in mid-tile, at its
       minimum length, together, and in each cycle of a commit), and
       ``test=reset_axi_frames`` (no frame starts after the one in progress,
       for an AXI reset of 8,000 cycles while the DMA offers frames and for
       the minimum length at each cycle before a drain)
   * - 6
     - At N = 6 the final vector of tile ``t-1`` was ready only a few cycles
       before tile ``t``'s first pass results. Spending 12 of the margin
       cycles in the winner or smoother made the left neighbor's SAD
       unrecordable when its offset was in pass 0.
     - low
     - The winner and smoother together add at most 10 cycles at N = 6. An
       assertion in ``u_mv`` fails if the left vector is late.
     - Bench case ``search`` in ``test=cases`` (left neighbor at (-4, -4)
       chosen by the smoother) at the chosen SAD_COLUMNS = 6, with the
       assertion in ``u_mv``; ``tb/sim_sad_columns.sh`` for N = 6 and 9
   * - 7
     - The grid ran TopMetal1 horizontally, with no crossings with the
       chip's horizontal TopMetal2, and vertical Metal5 cut the only signal
       layer over the SRAMs and ran parallel to their Metal4 supply pins.
     - medium
     - Metal5 horizontal, TopMetal1 vertical with the supply pins, Metal5
       macro grids over the north- and south-facing SRAMs, TopMetal1 straps
       straight onto the turned SRAMs.
     - Sign-off checks ``grid`` and ``ir``, ``check_power_grid`` in the flow
   * - 8
     - A planned 0.4 ns early SRAM clock left 0.2 ns of the 0.6 ns skew for
       about 9,000 flops. The slowest read closes without it.
     - medium
     - No SRAM clock offset. Hold at the SRAM inputs is repaired with delay
       cells.
     - Project clock insertion and skew script on the routed database, SRAM
       read paths in the slow-corner timing report
   * - 9
     - The area estimate counted plain flops. With scan flops the standard
       cells are about 811,000 um2 and the planned core gave 57% instead of
       53%.
     - medium
     - The core is sized from the netlist with scan flops counted.
     - Utilization in ``scripts/check_floorplan.py`` on the placed database
   * - 10
     - ``u_luma`` in the centre lay under the west 132 um of ``u_line0``'s
       pin edge, in a 47 um gap against 60 um of halos.
     - low
     - ``u_luma`` stays at least 60 um west of ``u_line0``.
     - Keep-out and halo check in ``scripts/check_floorplan.py``,
       ``check_placement``

Second review
-------------

A second reading of the plan against the requirements gave four more cases.
Each was settled in the specification and the reference model before the RTL
was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - With both streams valid and an AXI reset alone in frame ``f``, only
       the current stream waited for the drain. The reference slots freed
       during the drain took slabs 0 to 3 of frame ``f+1``, so after a DMA
       restart every later frame was matched against the wrong slabs.
     - high
     - Both streams stay closed between frames until the previous frame has
       drained, the committed set is applied and enable is set.
     - Bench run ``test=reset_axi`` (the DMA keeps offering both streams
       while the frame in progress drains, and nothing more is accepted)
   * - 12
     - A current-stream pause at the end of a block row let tile 0 of the
       next row follow tile ``W-1`` with no gap, leaving no time for the
       16-pair column flush of the RGB output.
     - medium
     - The first beat of a block row is accepted at least 16 cycles after the
       last beat of the row before. The column flush follows the last tile's
       other pairs.
     - Bench run ``test=cases`` (``search`` with the current stream slower
       than the reference stream, so the row gap comes from the engine
       alone)
   * - 13
     - Software that had read CTRL with enable set could write it back and
       commit after a core reset, restarting the engine in mid-frame.
     - medium
     - Enable reads and commits as 0 while the sticky core-reset bit is set.
       Only a write of one to the sticky bit releases it.
     - Bench run ``test=reset_core`` (enable written and committed while the
       sticky bit is set, with the DMA still offering the frame)
   * - 14
     - The first-frame flag had no lifetime. As a level it stopped all
       denoising, and cleared early it blended frame 0 with stale memory. The
       DMA's duty for a first frame's slabs was open.
     - medium
     - The flag is a request that stays pending until a frame starts and
       applies to that frame only. The DMA always sends every slab.
     - Bench run ``test=commit`` (the request rides on the first commit only
       and must stay pending until the frame starts)

Review of the port-register change
----------------------------------

The change that registers ``wb_ready``, ``rgb_ready`` and the AXI4-Lite
handshakes at the ports came after the RTL freeze, so it was reviewed again
by a reader who had no part in it and had only the specification, the
interface specification and the diff. The reader worked back-pressure,
resets in mid-transfer and the first cycle after each reset through the RTL
cycle by cycle, and repeated the cases in small Icarus models of the changed
logic (the write-back unit old against new, the demosaic output stage and
both AXI channels). No functional fault was found. The findings are places
where the documents disagreed with the RTL or left out a rule that a
verifier needs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - After ``aresetn`` rises the readies are low at the first two edges and
       rise at the third, so a request held valid from the release is first
       accepted at the fourth. A checker built on "an idle port holds its
       readies high" fails at the third edge.
     - low
     - The interface specification (reset release) states the edge at which
       the readies rise and the first accepting edge.
     - Bench runs ``test=reset_axi`` and ``test=reset_both`` (readies sampled
       after each of the first three edges, acceptance at exactly the fourth).
       Seen to fail with the readies one edge late and with a one-stage reset
       synchronizer.
   * - 16
     - With AW and W at edge 0 and AR of the same register at edge 1, the read
       returns the new value, while the order table said only that a read and
       a write "in one cycle" return the old one.
     - low
     - The order table and the AXI4-Lite handshake section state the outcome
       by the AR edge against the later of the AW and W edges.
     - Bench run ``test=axi`` (seven timings of AR against AW before W, W
       before AW and both together). Seen to fail with the read data one edge
       late and with the write one edge late.
   * - 17
     - The specification still gave a port's time in the block as one wire to
       the port register, while the ready inputs pass one gate into flops and
       into a clock gate's enable, whose check is made at the gate's earlier
       clock pin.
     - low
     - The specification (port drivers, loads and budgets) names these paths
       as the tightest input paths of the streams.
     - Sign-off port budgets and setup in every mode at the slow corner
   * - 18
     - "Every output is driven by a flop" was false for ``axi_bresp`` and
       ``axi_rresp``, which are constant.
     - low
     - The interface specification names both as constant.
     - Sign-off structure check, where both stand as allowed constant outputs
   * - 19
     - The interface specification said only that the streams close at once
       on a core reset. It did not say that the beats in the output
       registers, the spare entries and the write-back buffer are dropped, or
       that an AXI reset drops a half-done write and a pending B or R
       without a response.
     - low
     - The interface specification (reset release) states both rules and
       that a verifier masks its stability checks and empties its expected
       queues of a domain while its reset is asserted.
     - Bench runs ``test=reset_core`` (reset with beats held in both output
       registers and spare entries) and ``test=reset_axi`` (reset with a
       pending R and half a write, with only W, and with a pending B). Seen to
       fail with ``wb_valid``, either spare entry, ``axi_bvalid``,
       ``axi_rvalid`` or either half of a write kept through the reset.
   * - 20
     - The text said that decode, write and read mux work on the captured
       copies in the next cycle, which is wrong when AW comes before W.
     - low
     - The write is made one edge after the later of its two handshakes.
     - Bench run ``test=axi``, as for finding 16
   * - 21
     - The spare entry of ``wb_`` now loads in every cycle that the output
       register is full and a beat arrives, also while ``wb_ready`` is high,
       so its 24 flops toggle at full rate. The beat it holds then is never
       used, because the spare is marked empty.
     - low
     - None. The load costs power only, and gating it would put ``wb_ready``
       back into the load enable of the spare.
     - Sign-off power at the workload

Review of the release 1.1 plan
------------------------------

The plan for the ``ID`` register as a functional ECO on the 1.0 database was
read by a reader who had no part in it, with the requirements, the whole plan
and the sign-off command's help, working cases through the ECO section.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case on the old plan
     - Severity
     - Fix
     - Covered by
   * - 22
     - The 1.1 configuration included only the locked limits, so modes, scan
       insertion, crossings, allowed structures and power sources were
       missing. Equivalence then compared scan flops with ``scan_en`` free,
       shift mode went untimed and IR was fed over every TopMetal1 pin.
       Including the 1.0 configuration itself is refused, because it sets
       the design a second time.
     - high
     - The shared settings stand in ``signoff/rana_tnr.shared.toml``, which
       both configurations include with the locked limits.
     - Run signoff-7: ``rana_tnr-id`` in both modes, with equiv, crossings
       and ir passing
   * - 23
     - With one tie for each release bit, going from 1.1 to 1.2 (0x0101 to
       0x0102) needed a tiehi at bit 1 and a tielo at bit 0 that were not
       there, so the base layers changed.
     - high
     - Each release bit's gate has a tiehi and a tielo beside it, and the
       unused one is left unconnected.
     - Run metal-1: a scripted rewiring to release 1.2 on a copy of the ECO
       database, judged by ``[frozen]`` with ``base_layers`` kept
   * - 24
     - The 0x030 decode drove at least 16 gates against the kit's fanout
       limit of 8, and the ECO repaired only hold and antennas.
     - medium
     - Three buffers drive the select, eight gates at most each, and the
       script checks the new nets' slew, capacitance and fanout before
       routing. The cell estimate rose to 55 to 75.
     - Sign-off electrical on the ECO database (run signoff-7)
   * - 25
     - The ECO's bounds on ``cells_added`` and ``nets_rerouted`` stood in an
       unlocked file, where a bound could be raised after a miss.
     - medium
     - Not taken as proposed, because a late change's targets are the
       specification's and stay out of the lock. The specification (ECO
       targets) states the bounds, committed before the first ECO run, and
       a miss is listed in ``signoff/pending``. A configuration named
       ``rana_tnr-id`` with the locked limits passes the lock check.
     - Goals of ``rana_tnr-id`` in run signoff-7, against the
       specification's table of ECO targets
   * - 26
     - The copy's files exist only after make applies the patch, so a CI run
       on the 1.1 configuration failed on design, and without one the ID
       test first ran hours after a landing.
     - medium
     - ``make id_copy`` applies the patch in seconds. CI runs lock, design
       and bench on both configurations, and mutants and coverage on 1.1.
     - CI on every landing
   * - 27
     - ``[frozen]`` compares with a database that make rebuilds, so a rebuild
       that drifted would pass unnoticed while the released masks differ.
     - low
     - A digest of the released placement is committed and checked before
       the ECO starts.
     - ``make id_eco`` on a clean checkout (run signoff-7). Seen to fail on a
       1.0 database with one fill cell moved by one site (run eco-1)

Review of the compact derivative plan
-------------------------------------

The plan for the compact derivative (area recovery on a smaller outline)
was read by a reader who had no part in it, with the requirements, the
whole plan and the sign-off command's help. The area arithmetic was
recomputed and the build and sign-off of the compact were worked through.
No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case on the old plan
     - Severity
     - Fix
     - Covered by
   * - 28
     - The plan put the power sources among the shared settings and gave the
       compact its own as well. One included file cannot override another
       (``power.sources.VDD is already set, to another value, by an included
       file``, SIGNOFF ERROR), so every compact run failed, CI's ``--early``
       included. Without its own sources the compact would be fed at 1.0's
       points, some of them outside its die.
     - high
     - Each configuration includes the sources file of its own outline, and
       none is shared. ``scripts/power_sources.tcl`` writes
       ``signoff/rana_tnr_compact.sources.toml`` from the compact's routed
       database.
     - ``signoff run signoff/rana_tnr_compact.toml --early`` in CI, and
       ``ir`` in the compact's sign-off run
   * - 29
     - Run unchanged, the 1.1 ECO either checked the compact database
       against the 1.0 digest and stopped, so no compact GDS was made, or
       opened the 1.0 database and wrote 1.1's folder while 1.1 was built
       beside it.
     - high
     - Make passes the start database, the output folder and the digest,
       with 1.1's as defaults. The 1.0 digest guards only 1.1's ECO. The
       compact's ECO checked no digest before the compact was released and
       said so in its log. Since the release (run release-3) it checks the
       compact's committed digest, ``eco/compact/placement.digest``.
     - A clean ``make signoff`` that builds 1.1 and the compact side by
       side, with the 1.0 digest passing and both ECO reports in their own
       folders
   * - 30
     - 70,399 um2 of ties at eight pins a tie give a 53% core of
       3,237,440 um2 and, with 1.0's margins, a die of 3,341,780 um2, over
       the plan's bound of 3,340,000 um2. At six pins a tie it is
       3,347,400 um2.
     - medium
     - The specification derives the bound from the compact's netlist,
       1.0's margins and the tie share reached, before the first layout
       run (3,320,000 um2, with the synthesis recovery included).
     - Goal ``die_area_um2`` in the compact's sign-off run
   * - 31
     - ``hilomap`` maps one tie per bit or one for the module, and
       ``repair_tie_fanout`` gives every load its own tie. A netlist grouped
       in synthesis was split back to about 9,700 ties at placement, which
       put a core sized without them at 54.9% and failed the utilization
       check, or left one tie on 9,700 pins against the fanout limit of 8.
     - medium
     - ``flow/reset_ties.tcl``, run only in the compact's placement stage,
       groups the reset pins by eight within 80 um. The floorplan counts
       the ties that it is expected to leave, and the utilization check
       counts those that it left.
     - The utilization check and the command's fanout check on the
       compact's placed and routed databases
   * - 32
     - ``make signoff`` recorded only 1.0 and 1.1, and CI cannot record, so
       the compact's ``record`` check failed on "no row for
       rana_tnr-compact".
     - low
     - ``make signoff`` records all three configurations, and the rows are
       committed with the first passing run.
     - ``record`` in the compact's release run

Review of the speed grade plan
------------------------------

The plan for the 133 MHz speed grade was read by a reader who had no part
in it, with the requirements, the whole plan, the speed grade's draft
limits and the sign-off command's help, and its budgets were recomputed
from the kit's Liberty. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case on the old plan
     - Severity
     - Fix
     - Covered by
   * - 33
     - The plan took the 512x64 access from the 8 ps clock-slew row. At a
       0.19 ns clock edge and 4 fF it is 6.48 ns, 6.80 ns derated, and
       ``sg13g2_sdfrbpq_1`` needs 0.29 ns of setup, so a capture flop at
       the pins keeps +0.16 ns before clock derates and about 0 ns once the
       SRAM and its flops part at the line store's gate. Found after the
       clock tree, it would have cost a second synthesis.
     - medium
     - Two-cycle reads of the line store in the first speed patch: request
       and address held two cycles, the macro enabled in the first, the
       capture in the second, a multicycle of two (hold one) with its
       reason, and an assertion that no read starts before the previous
       read's capture.
     - Setup of the line-read paths at the slow corner in the speed grade's
       sign-off run and its ``exceptions`` check. The assertion stopped 10
       of the 11 bench runs on a copy that enables the macro in both cycles
       of a request.
   * - 34
     - The plan counted 28 cycles of margin from the measured 272, while its
       own latency table summed to 278, so stages budgeted against the
       table and against the measurement disagreed by 6 cycles.
     - low
     - The specification's latency table counts every added stage from the
       bench's measured latency (272 at N = 6, run signoff-10).
     - The bench's ``tile_latency`` on the speed copy (271 at N = 6) and the
       locked goal ``bench_tile_latency``
   * - 35
     - ``cells = 62000`` with the command's size ratio of 1.5 admits 93,000
       synthesized cells.
     - medium
     - Not taken. The ceiling follows release 1.0's rule, twice the planned
       31,000, and the speed grade keeps the function and estimate, so
       every configuration has the same bar.
     - ``size`` in every sign-off run
   * - 36
     - With ties shared by eight the 1.0 netlist gives a die of about
       3,341,800 um2, which leaves about 62,000 um2 of cells at 53% under
       3,460,000 um2, and 73.4 mW allows no rise in energy per tile. 328
       retiming flops and 5% growth from mapping at 7.5 ns give about
       3,474,000 um2 and 74.6 mW.
     - medium
     - Bounds kept. The specification gives the speed patch an area and an
       energy budget, new stages get clock gates, cones with slack keep
       1.1c's area recovery, and a 7.5 ns synthesis with a power estimate
       came before the outline (runs speed-1 and speed-2). No cone was
       retimed.
     - Goals ``die_area_um2`` and ``power_mw`` in the speed grade's sign-off
       run, and the power estimates of runs speed-1 and speed-2
   * - 37
     - CI added only the speed grade's flow through placement, its floorplan
       check and ``--early``, so the two-cycle read met the locked bench
       only in ``make signoff``.
     - low
     - CI runs ``--only lock,design,bench`` on the speed grade, with
       mutants and coverage on its copy, the newest RTL.
     - CI on every landing
   * - 38
     - With ideal clocks a gate's enable is timed at its flops' edge, but
       once the tree is built the gate's clock pin runs about 0.37 ns ahead,
       so a trial at placement undercounts the class that limited
       release 1.1.
     - low
     - The trial judged each enable 0.37 ns early at placement (run
       speed-1) and again after the clock tree with propagated clocks (run
       speed-2).
     - Gating slack in the speed grade's sign-off run, and the class counts
       of runs speed-1 and speed-2

Review of the AXI reset change
------------------------------

After an AXI reset alone the core kept starting frames with its old
settings until the restart commit arrived, about 29 ``clk`` cycles after a
minimum-length reset and for the whole of a long one. The change adds an
AXI-alive bit that the core synchronizes and a hold from its fall until the
restart commit is copied. A reader who had no part in it read the
requirements, the specification's sections on settings, resets and reset
lengths, the interface's register and order rules and the RTL change, and
worked cases through it in a scratch bench of the configuration unit with a
synchronizer model that resolves either way near an edge: over 200,000 AXI
resets and 120,000 core resets, every phase of the commit and status
handshakes, both resets overlapping in each order, back-to-back AXI
resets, and scan mode. No case left the hold set for good, cleared it
before the AXI side's restart commit, or started a frame outside the
specification's window. The reset-length derivation and the claim that the
core sees the AXI side alive before the restart commit arrives held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case on the change as first written
     - Severity
     - Fix
     - Covered by
   * - 39
     - The run list named ``test=reset_axi_frames``, which the bench did
       not yet have, so no run told the change from the old fault.
     - medium
     - The test was added: an AXI reset of 8,000 cycles while the DMA
       offers frames, and a minimum-length reset at each cycle of a window
       around a drain. It stops the bench with 5,401 errors on the RTL
       before the change.
     - Bench run ``test=reset_axi_frames``
   * - 40
     - The specification said that a frame's set is applied three ``clk``
       edges after the frame before it drains. With the last write-back
       beat later than the last RGB pair it is four (handshake at edge H,
       ``wb_tile_done`` at H+1, ``tiles_out`` at H+2, ``apply`` at H+3, the
       set loaded at H+4).
     - low
     - Text corrected: three edges after the last RGB pair, four after the
       last write-back beat. The window it bounds is unchanged.
     - Specification, "Resets"
   * - 41
     - The specification said that enable is held from the fourth ``clk``
       edge after ``aresetn`` falls. When the synchronizer's first stage
       resolves to the old value at the first edge, the hold starts at the
       fifth, and an apply at the fourth edge after a drain by the last RGB
       pair at the first edge still takes enable 1 (seen in the scratch
       bench, never at the fifth edge or later).
     - low
     - Text corrected to the fourth edge, or the fifth when the first stage
       misses the first edge.
     - Specification, "Resets"
