Hsinchu-REG design review
=========================

The plan went through two reviews before design work: the architecture
review (findings R1 to R19) and the second review of the plan (findings S1
to S6). The repository at RTL freeze was read once more for closure
(findings C1 to C6), and the reset change that followed from C2 changes
the architecture, so its row gives the case that was worked through it.
The clean rebuild of release 1.0 was read for area and power (findings P1
to P7, and P8 from the first 1.1 candidate's sign-off), which release 1.1 closes on the same function and outline. The plan of ECO1 (release 1.2) and its interface text were reviewed before its patch was written (findings E1 to E4), and the plan of ECO2 (release 1.3) before its layout stage was written (findings X1 to X5). Three faults found in release 1.3 after its sign-off (findings F1 to F3) are mended by ECO3 (release 1.4). Each finding was shown with a failing case. This table keeps the
case, its severity, the fix now in the specification, and the test or run
that covers it. Testbench runs are named as ``+test=NAME`` of the
top-level testbench, and layout runs by the names in the run table
(``runs/README.rst``). A run that is still failing is listed in
``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After one start, a pulse on ``hresetn`` alone clears the fabric toggle
       and the core sees a start. A pulse on ``rst_n`` alone gives a start
       after release, and a result is lost or repeated with a false ``irq``.
     - Serious
     - Each reset crosses into the other domain, and a side ignores the
       toggles while the other is in reset.
     - ``reset_core``, ``reset_fabric``, ``sweep_start``, ``sweep_result``,
       ``reset_random``, unit test ``reg_csr_tb``
   * - R2
     - Configuration behind a closed clock gate keeps its old value, or X
       after power-up, through ``hresetn``.
     - Serious
     - Every gate's enable is ORed with its domain's reset, and the reset
       length counts the gate's latch.
     - ``reset_random`` (reset values after a non-default configuration),
       four-state reset simulation ``make reset-x`` on the RTL and the
       synthesized netlist (no control output unknown after reset)
   * - R3
     - Row H - 1 is completed only by row H, so the last pass stalls for
       ever and other passes pair rows of two frames.
     - Serious
     - Rows 0 and H - 1 use one-sided differences and complete on their
       own last beat.
     - Every testbench run ends its last pass with no input following,
       ``test_gradients_at_edges``, unit test ``tb_frontend``
   * - R4
     - A diagonal sum passes 2^31 at an RMS Jacobian of 84, so a pivot
       flips sign in the 32-bit file.
     - Serious
     - Common normalization of all 27 sums into the file, with saturation
       and a flag as backstop.
     - ``contrast``, unit test ``reg_solver_tb``
   * - R5
     - A striped frame gives a small positive pivot, the update throws the
       pose hundreds of pixels away, and every later pass has zero weight.
     - Serious
     - Pivot threshold relative to its own diagonal, which skips and flags
       the update, and a clamp on every update.
     - ``texture``, ``test_singular_frames_skipped``, unit test
       ``reg_solver_tb``
   * - R6
     - A Q10.6 step drifts up to 5 pixels at the end of a row, and a roll
       under 0.45 degrees vanishes.
     - Serious
     - Row start and step carry 18 fractional bits, cut to Q10.6 only for
       the footprint.
     - Unit test ``warp_tb``, coefficient beats in every testbench run
   * - R7
     - An always-valid feeder overwrites the band rows that the lanes still
       need, so the weights depend on the feeder's timing.
     - Serious
     - ``mov_ready`` falls beyond K rows ahead, a fixed footprint window,
       and running row counts.
     - ``stalls`` (always-valid against stalled feeder),
       ``test_window_rule_counts_outside``, unit test ``tb_frontend``
   * - R8
     - The core of 259 x 172 um cannot hold two macros with a gap (176 um),
       and one lane gives 165 um.
     - Serious
     - Columns of two macros stacked 0.096 um apart (168.1 um), which
       needs at least 8,600 um2 of cells.
     - ``make check-floorplan`` in CI, and every layout run from
       ``route-1`` on (core 196.29 um tall at freeze)
   * - R9
     - Beats sent during the last pass carry the previous pose, and a held
       ``coef_ready`` stalls the last pass.
     - Moderate
     - A separate coefficient sweep after the last solve, behind a FIFO.
     - ``stalls`` (long ``coef_ready`` backpressure), unit test ``warp_tb``
   * - R10
     - A configuration write 2.5 ns after ``START`` lands in the core's
       sampling window.
     - Moderate
     - Fabric-side shadow copied in the ``START`` edge and held until
       acknowledged.
     - ``config_race``, unit test ``reg_csr_tb``
   * - R11
     - Registered ready and valid stay high into the first reset edge, so
       the feeder counts a beat that is lost.
     - Moderate
     - Ready, valid and ``hreadyout`` are gated by the raw reset.
     - ``reset_core``, ``reset_fabric``, ``reset_random``
   * - R12
     - Five bubbles a row leave eight iterations in a subframe.
     - Moderate
     - The row-warp unit computes the next row's warp while the current
       row steps, the band's capture flops serve as its window so a row
       change needs no prefetch, and ``row_cycles`` is held to 324 at two
       lanes.
     - ``workload`` (``FIGURE row_cycles``)
   * - R13
     - Hold buffers at the 1,794 macro inputs and on shift paths were not
       counted, so two lanes come to about 93,000 placed cells.
     - Moderate
     - Estimate updated, macro clock pins on the register tree, a cell
       strip along every pin edge.
     - Cell counts in ``runs/trial_synthesis.rst`` and the run table.
       The routed design holds about 138,000 standard cells, so the
       estimate was still low (open item in the README)
   * - R14
     - The fourth moving column faces the solver slot, which had no band
       logic.
     - Moderate
     - The solver slot holds that column's interface and window, and only
       selected pixels cross.
     - Placed paths of ``route-4`` to ``route-8``
       (``runs/placed_timing.rst``). After the RTL fixes no moving-band
       path is among the 20 worst placed endpoints
   * - R15
     - With ``scan_en`` held at 1 the flow leaves shift hold untimed, which
       sign-off times.
     - Moderate
     - The flow leaves ``scan_en`` and ``test_mode`` free, and only the
       sign-off modes set them.
     - Sign-off ``slack`` in mode ``shift`` at FF, run ``signoff-2``
       (+8.6 ps worst hold)
   * - R16
     - ``(-512) * (-512)`` does not fit 19 bits.
     - Minor
     - Products are 20 bits.
     - ``contrast``, unit test ``lane_tb``
   * - R17
     - Three lanes do not divide 640.
     - Minor
     - A row takes ``ceil(W / LANES)`` cycles.
     - Cycle table of ``model/hsinchu.py``
   * - R18
     - A zero fraction at the frame edge asks for a neighbour outside the
       frame and drops the last column and row.
     - Minor
     - A zero fraction needs no +1 neighbour.
     - ``texture`` (identity case), ``test_window_rule_counts_outside``
   * - R19
     - A comparable design needed about 30% SLVT against the 28% limit.
     - Minor
     - SLVT only on failing paths, measured at every placement.
     - ``make vt-mix`` on every routed design in CI (12.9% SLVT in
       ``route-8``), and the share at each stage in the stage logs
   * - S1
     - On a low-texture frame with a large residual, the right-hand side
       exceeds the largest diagonal, so a shift taken from the diagonal
       alone saturates b.
     - Serious
     - The shift is taken from all 27 sums.
     - ``contrast``, ``test_normalization_from_right_hand_side``, unit test
       ``reg_solver_tb``
   * - S2
     - A start written just before a core reset ends is reloaded as already
       seen, so ``BUSY`` stays high with no run. A result toggled during a
       fabric reset is lost the same way.
     - Serious
     - After either reset both sides' toggles and last-seen copies return
       to zero. An unacknowledged start is cancelled and flagged, and an
       unacknowledged result is sent again.
     - ``reset_core``, ``reset_fabric``, ``sweep_start``, ``sweep_result``,
       unit test ``reg_csr_tb``
   * - S3
     - When the feeder pauses after reference row 0, the lanes read row 0
       before its gy is written.
     - Serious
     - Row 0 is released only after row 1 has arrived and row 0's gy is
       written. At three lanes (from release 1.4) a group waits only for the
       gy of the words that it reads and of the word after its start word.
     - Unit test ``tb_frontend`` (pause after row 0, and ``three_wide
       pause`` at three lanes), ``stalls``
   * - S4
     - The first AHB transfer after ``hresetn`` rises is sampled while the
       synchronized reset is still low, so it is lost.
     - Moderate
     - The address phase is kept during the release delay, and wait states
       are inserted in its data phase until the fabric side is out of
       reset.
     - ``reset_fabric``, ``reset_random``, unit test ``reg_csr_tb``
   * - S5
     - Toggles and reset indications both cross in two stages, so a toggle
       changed by a reset can arrive before the other side knows of the
       reset.
     - Moderate
     - Toggles cross in four stages, two more than the reset indications.
     - ``sweep_start``, ``sweep_result``, ``result_window``, unit test
       ``reg_csr_tb``
   * - S6
     - After a core reset in mid-pass, the input unit restarts inside a
       frame that the feeder is still sending, and every later row is
       misplaced.
     - Moderate
     - The feeder restarts both streams at a subframe's first pass, and the
       input unit discards beats until a beat with bit 60.
     - ``reset_core``, ``reset_random``
   * - C1
     - The flow has setup, floorplan, clock and routing scripts but no ECO
       stage. The hold repair that only extraction shows runs inside the
       routing script, so a miss found after routing has no stage of its
       own to be repaired in.
     - Minor
     - ``flow/eco.tcl`` reads the routed database with its extraction at
       both corners, repairs setup, hold, slew, capacitance and fanout,
       routes the changes and saves ``6_eco``. With nothing to repair it
       copies the routed design unchanged.
     - ``eco-1`` (``runs/eco_stage.rst``), ``make ci``, ``signoff-4``
   * - C2
     - The paths from ``rst_n`` through the test-mode reset bypass into
       every register's synchronous reset swing between -134 and +54 ps at
       placement from run to run, because the bypass output crosses the
       die into each unit's logic within one period with no clock latency
       counted.
     - Moderate
     - Each unit and the control unit's core side take a registered copy
       of the synchronized reset, so every ``clk`` register enters and
       leaves reset one cycle later, all in the same cycle. Worked through
       the reset rules: the fabric side watches the core side's copy, so
       the core is still seen in reset one edge before its toggles change,
       and every reset length in the specification grows by one ``clk``
       period, which only adds margin.
     - ``route-10`` and ``place-b`` (``runs/reset_tree.rst``),
       ``reset_core``, ``reset_random``, ``sweep_start``, ``sweep_result``,
       unit test ``reg_csr_tb``, four-state reset check, ``signoff-4``
   * - C3
     - The scan check reads only chain lengths from the chain list, so a
       list with two entries of one chain swapped still passes, and test
       generation would load wrong patterns.
     - Moderate
     - The check walks every chain of the routed netlist from its scan
       input and holds each listed flop, in order, to it. The hand-off
       chain list is written only when that passes.
     - ``make scan-shift`` in ``make ci``, ``faults-2``
       (``runs/own_checks.rst``)
   * - C4
     - The sign-off DRC deck runs on 126 of the die's 630 windows in each
       run, so four fifths of the layout are not checked in any one run.
     - Minor
     - Four more draws on the same routed design.
     - ``drc-11`` to ``drc-14`` (``runs/drc_draws.rst``)
   * - C5
     - The mutant draw of ``signoff-3`` is one sample, and its six
       survivors were argued equivalent by hand.
     - Minor
     - One more draw of mutants. Of its eight survivors, five are caught by
       new runs, two are equivalent, and one only moves ``ref_ready`` by a
       few cycles, which the specification leaves free.
     - ``mutants-7`` (``runs/mutant_survivors_seed7.rst``), ``roll``,
       ``broad_roll``, ``result_window``, ``row_count``
   * - C6
     - CI takes 37 to 41 minutes against an aim of 30, because every step
       runs after the one before.
     - Minor
     - CI runs as one graph of timed steps at fixed thread counts. The
       early sign-off runs on the placed design beside the clock tree and
       routing, and the routed design's sign-off runs as two commands,
       slack and routing, side by side from the ECO stage on.
     - ``ci-6`` to ``ci-10`` (``runs/README.rst``, CI runs;
       ``runs/ci_time.rst``)
   * - P1
     - Release 1.0 held 13,945 hold buffers, 9,666 of them on scan inputs
       and 2,537 on SRAM inputs. The chains were stitched before the clock
       tree, so neighbours hung on different leaves, the SRAMs were clocked
       30 to 40 ps after their drivers against a 50 ps input hold, and hold
       repair kept 10 ps on top of the 8 ps uncertainty on estimated wires.
     - Moderate
     - The chains are stitched again leaf by leaf after the tree, each SRAM
       is clocked 30 ps ahead of the registers' mean at FF, and hold repair
       keeps only the 4 ps that the per-endpoint correlation with sign-off
       needs, on extracted wires in the ECO stage.
     - ``run-l``: 3,897 hold buffers, 720 on scan inputs, 13 on SRAM inputs
       (``runs/hold_repair.rst``); release 1.1, ``run-r``: 3,408, 645 and 60
       (``runs/clock_tree_regions.rst``); ``corr-10``; ``make scan-shift``;
       ``trace-10`` and ``trace-11`` (``make hold-trace``): the 2,120 buffers
       on flop data inputs come mostly from the padding of the repair at
       global route, and 1,481 of them sit on paths that keep 4 ps without
       them; not removed in 1.1
   * - P2
     - Release 1.0 held 13,610 setup and slew repair cells, and its placed
       worst slack before repair was -66.2 ps against the trial netlist's
       -37 ps. Synthesis took the core clock as out of reach because its
       estimate mis-timed the reset bound, and built the solver slower.
     - Moderate
     - Synthesis states the reset bound from the clock edge, the flow bounds
       ``scan_en`` by the shift period, the tree stage removes the placer's
       own buffers before setup repair, the placer may not buffer with delay
       cells, and port buffers are BUFx4 at their pins.
     - ``run-l``: placed -35.0 ps, 7,614 repair cells
       (``runs/setup_repair.rst``); release 1.1, ``run-r``: placed -35.0
       ps, 7,916 repair cells
   * - P3
     - The pin placer spread the pins within their edge regions, so the
       abstract moved whenever the netlist or placement did, and a top
       routed to release 1.0 would miss its pins in a later release.
     - Serious
     - The floorplan places every signal pin from a pin table written from
       the release 1.0 database, and stops on a port without a row, a row
       without a port, or a pin that differs from its row.
     - ``make check-pins`` in the own checks and CI, ``pins-1``,
       ``faults-4`` (``runs/pin_table.rst``)
   * - P4
     - The FF timing view's session reported worst hold +3.4 ps against
       sign-off's +9.3 ps, because the model constraints dropped the
       drivers of the data inputs too.
     - Minor
     - Driving cells come off the clock ports only, and the rule fails if a
       driver line can reach a clock port.
     - ``ff-view-1`` (``runs/ff_view.rst``)
   * - P5
     - Five DRC draws ran 336 of the 630 windows, 37 of the 220 over the
       SRAMs.
     - Minor
     - More draws on release 1.1's GDS, with their coverage counted by
       ``scripts/drc_coverage.py``.
     - ``drc-21`` to ``drc-34`` and ``signoff-9`` on ``run-r``: 462 of 630
       windows (73.3%); then 35 draws chosen by the windows they add
       (``scripts/drc_draws.py``), ``drc-39`` to ``drc-140``: 569 of 630
       (90.3%), 169 of 211 over the SRAMs, no judged violation
       (``runs/drc_draws_1_1.rst``)
   * - P6
     - No mode timed the capture cycle (``scan_en`` 0, ``test_mode`` 1), so
       paths through the test-mode bypasses were checked in no sign-off
       mode, and the flow never read the sign-off test modes.
     - Moderate
     - Mode ``capture`` in the constraints, the sign-off configuration and
       the hand-off SDCs. The ECO stage times capture and shift with the
       sign-off constraints, with the clock gates' test enables free, and
       repairs them when they miss.
     - ``capture-1`` (``runs/capture_mode.rst``), ``run-l``, ``make
       test-modes``
   * - P7
     - CI took 31.9 and 39.2 minutes, and its log had no step times.
     - Minor
     - Every CI step is timed and tabled with the critical path; see C6.
     - ``ci-8`` to ``ci-10`` (``runs/ci_time.rst``)
   * - P8
     - The record run of the first 1.1 candidate (``signoff-7``) read a
       register clock slew of 60.73 ps at TT against 60 ps on ten flops
       behind a clock gate of the coefficient unit. The tree builder kept
       its buffers out of both regions, so the gated trees of the
       coefficient unit and the register file stood on the regions' edges,
       up to 47 um from their registers.
     - Serious
     - The tree stage lifts the regions while the tree is built and
       restores them with the tree's buffers inside; the tree, route and
       ECO stages add each repair buffer inside a region to its group.
     - ``run-r``, ``signoff-quick-r`` (``runs/clock_tree_regions.rst``)
   * - E1
     - With ``IRQ_EN`` set, a core reset in mid-run sets ``START_CANCELLED``,
       and under 1.2 ``irq`` rises one ``hclk`` edge later. The 1.1
       testbench's ``reset_core`` fails there (``irq rose for a cancelled
       run``), and so would a sign-off bench that kept 1.1's expectations.
     - Serious
     - The patched testbench copy (``eco/eco1/tb.patch``) expects exactly one
       ``irq`` rise for a cancelled run with ``IRQ_EN`` set in
       ``reset_core``, ``sweep_start`` and ``sweep_result``. The locked
       testbench stays as it is for 1.1.
     - ``make eco1-bench`` (18 runs), the sign-off bench of
       ``hsinchu_reg_eco1``; on the 1.1 RTL the patched bench fails 5 runs
   * - E2
     - Every 1.1 chain has an even length and ends on a buffer. One new flop
       through its QN makes its chain of 2,985 flops invert end to end, and
       the scan shift simulation, which expects an inverting port driver on
       odd chains, miscompares every bit of that chain.
     - Serious
     - The ECO stage puts an inverter ahead of the chain's end cell, as the
       1.1 stitch does on odd chains, and writes the chain list with the new
       flop in its place.
     - ``make eco1-checks`` (scan shift and chain list on the ECO netlist,
       chain 5 of 2,985 flops, inversion 0), the scan view of 1.2
   * - E3
     - The plan said ``held_saturated`` never changes under a sweep that is
       still forming beats. It does: a new run starts once the sweep has
       taken the previous one. With ``coef_ready`` low, a tall run A with
       the flag set stalls its sweep, a short run B ends and holds 0, and
       A's later beats must still carry 1. A design that loads bit 127 from
       ``held_saturated`` passes every test that the plan listed.
     - Moderate
     - The flag goes through ``sweep_saturated``, which the sweep loads when
       it takes its run. The plan's text is corrected, and the flag bench
       stalls the tall sweep across the short run's end.
     - ``make eco1-flag`` (``flag_run=1`` and ``2``); the direct load from
       ``held_saturated`` fails it at beat 6
   * - E4
     - In 1.1, ``beat_data[127]`` stands 129 um from ``held_saturated`` and
       80 um from ``beat_data[126]``, so the new path does not copy bit
       126's. Placed toward ``beat_data[127]``, the new register would hang
       on a gated leaf by a long clock stub.
     - Minor
     - The new register is placed beside its leaf's flop, and each 1.1 net
       that the new logic reads is buffered at its driver. In the first
       runs, without those buffers, 1.1's own path from ``job_sweep`` to
       the row sums read -29.2 ps in the flow's timing, against +40.8 ps in
       1.1 (``eco1-c``).
     - ``make functional-eco`` (``runs/eco1.rst``), sign-off ``slack`` and
       ``clocks`` of ``hsinchu_reg_eco1``
   * - X1
     - The plan tied the spare flop's clock pin low. The timer then reports
       an unclocked register (``check_setup`` on a tied ``SDFHx1`` names
       its CLK, with or without case analysis), which sign-off's
       constraint check refuses, and the chain check takes every unchained
       ``SDF*`` instance as a fault.
     - Serious
     - Each spare flop's clock pin is on the nearest ``clk`` leaf, and D,
       SI and SE stay tied. The spare and chain checks require exactly
       that, and ``[frozen]`` names the spare flops as new clock sinks.
     - ``make check-spares``, ``spare-cases``, ``scan-spare-cases`` and
       ``eco2-scan-shift``; sign-off ``constrained`` and ``frozen`` of
       ``hsinchu_reg_eco2``
   * - X2
     - The flow's setup, views and report scripts read LVT and SLVT only.
       A master without a timing view is only a warning to the timer,
       which then drops every arc through it, so 1.3's Liberty views and
       clock report would lose the RVT cells' paths without failing. The
       GDS merge, the chain check, the cell models and the equivalence
       libraries lack RVT too, and the netlist reset check read the
       synthesized netlist.
     - Serious
     - 1.3's sessions read the RVT views (``eco/eco2/rvt.tcl``) and stop
       where a cell has no timing view. The report scripts take the
       flavours from ``CELL_FLAVOURS``; the GDS merge, chain check, cell
       models and proofs read all three; the reset check reads 1.3's
       routed netlist.
     - ``make eco2-views`` (the timing views' sessions), ``eco2-checks``,
       ``three-flavour-cells``, ``eco2-equiv``; sign-off ``drc``, ``lvs``
       and ``slack`` of ``hsinchu_reg_eco2``
   * - X3
     - The plan had no ``[frozen]`` table or ECO goals, and let cells whose
       footprint changed move, where the goal is no cell moved. Every
       removed hold buffer must be named under ``except``, since the check
       counts a removed cell as moved.
     - Moderate
     - Cells are resized in place at their lower left corner, every start
       cell is locked, and the stage stops if one moved. The removed cells
       are written into the configuration from the stage's list by
       ``scripts/frozen_except.py``, which CI holds to the stage's list.
       The goals bound the cells added, removed and the nets routed.
     - ``make eco2-frozen-list``, ``eco2-script-cases``; sign-off
       ``frozen`` and ``goals`` of ``hsinchu_reg_eco2``
   * - X4
     - The plan said hold can only gain from swaps. The RVT scan flop's
       hold constraints are larger (SE 3.4 to 5.9 ps, SI 3.9 to 5.4 ps at
       FF), and lighter pins speed their drivers, so a swap can take hold
       from an endpoint at +8.3 ps.
     - Moderate
     - Every batch of swaps is timed for hold as well as setup, and a hold
       miss takes back the capturing flop's swap. A flop's SLVT-to-LVT swap
       needs the hold margin plus 1 ps at its inputs. After routing, hold
       in each of the three modes is mended by threshold swaps.
     - ``make eco2`` (hold at FF in func, capture and shift on the
       extracted wires), sign-off ``slack`` of ``hsinchu_reg_eco2``
   * - X5
     - The ECO1 proof's register check stops on registers that only one
       netlist has, and the plan did not say how the spares come out of the
       proof against 1.2, nor that it runs with ``scan_en`` and
       ``test_mode`` free.
     - Moderate
     - ``scripts/remove_spares.py`` takes the spares off a copy of 1.3's
       netlist and fails where a spare drives anything or the count differs
       from the spare list. The proof reads all three flavours and holds no
       input.
     - ``make eco2-equiv-release`` and ``eco2-equiv-cases`` (a moved scan
       input fails the proof with the inputs free and passes with them
       held)
   * - F1
     - With ``clk`` at 740 ps and ``hclk`` at 2,590 ps, a fabric reset
       that falls 3, 4 or 5 ``clk`` edges after the fabric side took a
       result loses it: ``DONE`` never rises again, ``POSE0`` to
       ``RESULT`` read 0 and no flag is set. The acknowledge had retired
       the result in the core before the reset's indication arrived.
     - Serious
     - The core keeps the result pending for two ``clk`` edges after the
       acknowledge matches, as long as the reset's indication takes, and a
       fabric reset seen in that time sends it again. The start handshake
       retires nothing on its acknowledge and keeps its logic.
     - ``+test=reset_resend`` of release 1.4's testbench (``make
       eco3-bench``) and the control unit bench's sweep of ``hresetn`` over
       the seven ``clk`` edges from the take (``make eco3-unit``); both fail
       on release 1.3's RTL
   * - F2
     - At three lanes a 640-pixel row takes about 273 cycles (``ROW_SPAN``
       7,912 for 30 rows) against 214, because the reference strip's fill
       takes at most 0.57 words a cycle where three lanes read 0.75. The
       port budget covered two lanes only.
     - Moderate
     - At three lanes only: the strip's rotation is ``r mod 5``, so that
       the fill's reads and writes lie on neighbouring macros, the store
       queue holds eight entries and row R's reads no longer wait for row
       R - 1's writes in rows of 64 pixels or more, and the lanes may read
       the row being completed word by word, taking the last eight
       completed words from a buffer instead of the macros. The port
       budget covers one to three lanes. The RTL at one and two lanes was
       proved unchanged.
     - Front-end unit bench, cases ``span_one``, ``span_two`` and
       ``span_three`` in mode ``steady`` (640, 320 and 214 cycles a row
       required; ``span_three`` fails on release 1.3's RTL at 276.4),
       ``span_three_370`` and ``span_three_630`` (124 and 210 required;
       they fail on 1.4's strip without the buffer at 152 and 252) and
       ``three_wide pause`` (``make eco3-unit``); every width from 90 to
       640 pixels at one to three lanes (``make eco3-unit-sweep``); the
       strip's proof at one and two lanes (``make eco3-strip-equiv``)
   * - F3
     - The constraints cut hold between ``clk`` and ``hclk`` in every mode,
       though one test clock drives both in shift and capture, so the 616
       crossing flops and ``scan_en``'s paths into the ``hclk`` registers
       had no hold check. Read with the cut in ``func`` only, release 1.3
       misses hold at FF by 8.4 ps on 35 ends in shift and capture.
     - Serious
     - The cut and the crossing bound apply in ``func`` only. In shift and
       capture ``hclk`` gets the difference of the two trees' mean
       latencies as source latency and 10 ps of uncertainty between the
       clocks, the top's balance tolerance. ECO3 pads the crossings that
       miss hold.
     - Sign-off ``slack`` of ``hsinchu_reg_eco3`` (hold in ``shift`` and
       ``capture`` at FF, TT and SS); run ``slack-13-new`` (release 1.3 read
       with the corrected constraints)
