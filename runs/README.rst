Hsinchu-REG runs
================

Every layout run that decided something is listed here, with its record
below the table. The flow's figures are at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and 22 ps setup uncertainty, from the layout tool's own
timer; hold is at FF. Placed slack is taken before any timing repair,
routed slack on extracted wires after the last repair. Figures through
the SRAM macros rest on their typical-only view and are estimates.
Overflow is the first global route's count of gcell edges over capacity.
Area is the standard-cell area after routing, without fill, and the core
is given beside it. Sign-off runs are the complete ``make signoff``
command on the routed design of the run named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS placed / routed (ps)
     - TNS placed / routed (ps)
     - Hold routed (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``trial-synthesis``
     - before ``f947bd2``
     - synthesis, LANES 1 to 3
     - see record
     -
     -
     -
     -
     - 12,366 / 15,803 / 19,571
   * - ``route-1``
     - ``81404e4``
     - detailed route
     - -39.9 / -32.8
     - -1,514 / -12,708
     - +9.2
     - 415
     - 0
     - core 57,001
   * - ``route-2``
     - ``e7027a6``
     - placement (stopped)
     - -48.5 / -
     - -1,896 / -
     - -
     - -
     - -
     - -
   * - ``route-3``
     - ``ce9b97f``
     - detailed route
     - -48.5 / +22.5
     - -1,896 / 0
     - +9.6
     - not kept
     - 0
     - 38,171, core 57,013
   * - ``route-4``, ``signoff-1``
     - ``a5b3da6``
     - detailed route, GDS, sign-off
     - -134.3 / +19.6
     - -22,073 / 0
     - +9.0
     - 206
     - 0
     - 38,097, core 57,023
   * - ``route-5``
     - ``a5b3da6`` and the flow of ``9f5af6b``
     - detailed route
     - -136.9 / +31.9
     - -24,003 / 0
     - +9.2
     - 198
     - 0
     - 37,989, core 57,023
   * - ``route-6``
     - ``b21f5fc``
     - detailed route, views
     - -64.3 / +21.8
     - -9,037 / 0
     - +9.4
     - 315
     - 0
     - 38,181, core 56,992
   * - ``route-7``
     - ``67fe2fb``
     - detailed route
     - -17.9 / +16.5
     - -436 / 0
     - +8.6
     - 230
     - 0
     - 38,459, core 57,768
   * - ``route-8``, ``signoff-2``
     - ``cb738ef``
     - detailed route, GDS, sign-off
     - -17.9 / +16.0
     - -436 / 0
     - +8.6
     - 223
     - 0
     - 38,485, core 57,768

   * - ``route-9``, ``signoff-3``
     - ``4ce8171``
     - detailed route, GDS, views, sign-off (PASS)
     - -18.1 / +13.4
     - -428 / 0
     - +9.3
     - 220
     - 0
     - 38,546, core 57,768
   * - ``route-10``, ``eco-1``, ``signoff-4``, ``signoff-5``
     - ``ab915f1``
     - detailed route, ECO, GDS, views, sign-off (PASS), release sign-off (PASS)
     - -66.2 / +6.9
     - -20,524 / 0
     - +9.4
     - 319
     - 0
     - 38,417, core 57,768
   * - ``place-b``
     - ``ab915f1``
     - placement only, density 0.56
     - -114.0 / -
     - -24,966 / -
     - -
     - -
     - -
     - -
   * - ``pins-1``
     - ``f6dfdf3``
     - detailed route, ECO, GDS, views, pins from the pin table
     - -66.2 / +6.9
     - -20,524 / 0
     - +9.4
     - 319
     - 0
     - 38,417, core 57,768

   * - ``run-b``
     - ``e4dfc89``
     - detailed route, ECO; synthesis, scan_en, chains, SRAM clocks, pins
     - -105.2 / +3.7
     - see ``setup_repair.rst``
     - +7.8
     - -
     - 0
     - -
   * - ``run-c``
     - ``d866e24``
     - detailed route, ECO; coefficient region
     - -66.0 / +18.0
     - -2,006 / -
     - +7.4
     - -
     - 0
     - -
   * - ``run-e``
     - working tree after ``d866e24``
     - detailed route, ECO; placer's buffers removed, hold margins
     - -66.0 / +8.4
     - see ``setup_repair.rst``
     - +7.4
     - -
     - 0
     - 37,264, core 57,768
   * - ``run-h``, ``run-i``, ``run-j``
     - working trees before ``9ca5070``
     - detailed route, ECO (see ``setup_repair.rst``)
     - -41.1, -37.4, -35.0 / +9.0, +3.3, +13.0
     - -
     - +6.3, +5.5, +7.0
     - -
     - 0
     - -
   * - ``run-k``, ``signoff-6``
     - ``aa86860``
     - detailed route, ECO with test modes, GDS, record sign-off (stopped)
     - -35.0 / +13.0
     - -1,133 / 0
     - +7.0
     - 334
     - 0
     - 37,644, core 57,768
   * - ``run-l``, ``signoff-7``
     - ``3c4a69a``
     - ``run-k`` with the ECO stage at 20 ps; GDS, views, record sign-off (FAIL on clock slew at TT)
     - -35.0 / +20.6
     - -1,133 / 0
     - +7.0
     - 334
     - 0
     - 37,644, core 57,768
   * - ``run-m``
     - working tree on ``4e49b1d``
     - ``run-l`` with region groups taking new buffers at every stage; ECO
     - -39.4 / +20.1
     - -39 / 0
     - +6.9
     - not kept
     - not read
     - 37,317, core 57,768
   * - ``run-n``
     - working tree on ``4e49b1d``
     - ``run-m`` with tree buffers moved to their loads in the regions; ECO
     - -39.4 / +19.5
     - -39 / 0
     - +6.9
     - not kept
     - not read
     - 37,370, core 57,768
   * - ``run-o``
     - working tree on ``4e49b1d``
     - ``run-n`` without the placement stage's call; ECO
     - -35.0 / +20.3
     - -1,133 / 0
     - +6.8
     - not kept
     - not read
     - 37,528, core 57,768
   * - ``run-p``
     - working tree on ``4e49b1d``
     - only the gated trees' buffers moved; ECO
     - -35.0 / +19.7
     - -1,133 / 0
     - +8.9
     - not kept
     - not read
     - 37,456, core 57,768
   * - ``run-q``
     - working tree on ``4e49b1d``
     - ``run-p`` with the gates' own buffers at the gates; ECO
     - -35.0 / +19.7
     - -1,133 / 0
     - +8.0
     - not kept
     - not read
     - 37,400, core 57,768
   * - ``run-r``, ``signoff-quick-r``, ``signoff-9``, ``signoff-10``
     - ``a64e54b``; clean checkouts at ``5b83cce`` and ``9aede56``
     - regions lifted while the tree is built; ECO, GDS, views, ``--only clocks,slack`` (every item but the stale pending row passed), record sign-off (PASS), release sign-off (PASS)
     - -35.0 / +19.2
     - -1,133 / 0
     - +8.4
     - 273
     - 0
     - 37,371, core 57,768
   * - ``rebuild-10``, ``trace-10``
     - clean clone at ``8399e5b`` (release 1.0)
     - release 1.0 rebuilt from its commit: synthesis to GDS and views, ``--only slack`` (PASS, +12.9 / +9.3 ps); hold trace
     - -66.2 / +6.9
     - -20,524 / 0
     - +9.4
     - 319
     - 0
     - 38,417, core 57,768
   * - ``trace-11``
     - working build of ``run-r`` at ``c35c344``
     - ``make hold-trace`` on release 1.1's ECO database
     - see ``hold_repair.rst``
     -
     -
     -
     -
     -
   * - ``eco1-c`` to ``eco1-f``
     - working builds between ``750e18d`` and ``436ca0a``
     - functional ECO1 on ``run-r``'s ECO database, each a fix of the one before (``eco1.rst``)
     - - / -29.2 to -12.9
     -
     - +8.4
     - -
     - 0
     - not read
   * - ``eco1-g``, ``signoff-eco1-quick``
     - ``c9bce15``
     - functional ECO1 (release 1.2): 41 cells added, 2 removed, 90 nets rerouted; ``--only`` lock to slack (every check passed but ``frozen``, whose list of exceptions named added cells, and ``goals``, which had no bench figures)
     - - / +19.2
     - - / 0
     - +8.4
     - -
     - 0
     - 37,374, core 57,768
   * - ``signoff-capture-a``, ``signoff-capture-b``
     - working build of ``eco1-g`` at ``c9bce15``
     - ``--only`` timing checks with capture's ``scan_en`` free: 988 ``hclk`` endpoints missed on the crossing bound, then slack passed in every mode with ``scan_en`` bounded by the test period (``eco1.rst``)
     - - / +25.4 (sign-off)
     -
     - +8.3 (sign-off)
     -
     -
     -
   * - ``signoff-11``, ``signoff-12``
     - ``e90936c`` (record), ``e90936c`` (release)
     - release 1.2: ``--record`` with the checks of the recorded figures (10 passed), then the complete run under the release bars (SIGNOFF PASS, 30 checks passed)
     - - / +25.4 (sign-off)
     -
     - +8.3 (sign-off)
     -
     - 0
     - cell area 18,887.6
   * - ``signoff-13``, ``lock-13``
     - clean clone at ``4c7e76d``
     - ``make signoff``: 1.1 and 1.2 rebuilt byte for byte from the RTL, own checks, complete runs under the release bars (SIGNOFF PASS, 28 and 30 checks passed; 1.1's lock check run apart, passed) (``eco1.rst``)
     - - / +25.4 (sign-off, both)
     -
     - +8.3 (sign-off, both)
     -
     - 0
     - cell area 18,884.6 and 18,887.6
   * - ``eco1-drc-windows``, ``drc-eco1``
     - working build of ``eco1-g`` at ``065c4f0`` and ``57a3e49``
     - the 74 DRC windows that ECO1 changed (XOR of 1.1's and 1.2's GDS); 12 draws of the DRC check on 1.2's GDS chosen by those windows, all passed with no judged violation; 61 of the 74 run, 471 of the 630 windows in all (``eco1.rst``)
     -
     -
     -
     -
     - 0
     -
   * - ``eco2-t2`` to ``eco2-t14``
     - scratch folders, before ``df2c9ae`` and ``d87e252``
     - trials of the ECO2 stage on ``eco1-g`` (``eco2.rst``)
     - - / +3.3 to +13.1 (flow)
     -
     - +2.9 to +4.8 (flow)
     -
     - 0
     -
   * - ``eco2-a``, ``signoff-14``
     - working build at ``df2c9ae``
     - ECO2 on ``eco1-g``, the first candidate; checks of the recorded figures: setup +2.3 ps at sign-off against +10.0 ps in the flow, 57,353 nets rerouted against the goal of 10,400 (``eco2.rst``)
     - - / +2.3 (sign-off)
     -
     - +3.4 (sign-off)
     -
     - 0
     - cell area 18,826
   * - ``eco2-b``, ``signoff-15``, ``signoff-16``
     - working build at ``d87e252``
     - release 1.3: ECO2 on ``eco1-g`` with OpenROAD's extraction for its recovery and the swaps taken back while routing; ``signoff-15``: ``--record`` with the checks of the recorded figures (9 passed); ``signoff-16``: the complete run under the release bars, 29 checks passed and ``record`` failed on ``timed_endpoints``, a figure of the ``constrained`` check that ``signoff-15`` had not run; ``signoff-17``: ``--record --only constrained``; ``signoff-18``: the complete run again, SIGNOFF PASS with 30 checks passed (``eco2.rst``)
     - - / +13.1 (sign-off)
     -
     - +2.8 (sign-off)
     -
     - 0
     - cell area 18,825.8
   * - ``ci-18`` to ``ci-20``
     - clean clones at ``379a435`` and ``bd41f9f``
     - CI with ECO2's cases, stage, own checks and proofs: ``ci-18`` failed at ``eco2-hold-buffers``, which needed 1.2's unit report that CI does not write; ``ci-19`` passed every step in 23.3 minutes beside a sign-off run, with the DEFs of 1.1, 1.2 and 1.3 equal to the working build's; ``ci-20`` (clean clone at ``08c81ac``) passed every step in 37.6 minutes beside five DRC draws, the DEFs again equal to the working build's
     -
     -
     -
     -
     -
     -
   * - ``views-eco2-b``, ``timer-eco2``
     - working build of ``eco2-b`` at ``c59fed9``
     - 1.3's timing views rewritten on the stage's OpenROAD extraction: their sessions read setup +13.1 ps at SS and hold +2.9 ps at FF, against -1.0 and +3.6 ps on the router's extraction; ``make eco2-timer-compare``: the router's timer read one OA22x2 arc 14.1 ps slower than OpenROAD's under the sign-off case analysis (``eco2.rst``)
     - - / +13.1 (views, SS)
     -
     - +2.9 (views, FF)
     -
     -
     -
   * - ``signoff-19``
     - clean clone at ``12276e3``
     - ``make signoff``: 1.1, 1.2 and 1.3 rebuilt byte for byte from the RTL, own checks on each, complete runs under the release bars (SIGNOFF PASS, 29, 30 and 30 checks passed, lock passed in each), 253.8 minutes (``eco2.rst``)
     - - / +25.4, +25.4, +13.1 (sign-off)
     -
     - +8.3, +8.3, +2.8 (sign-off)
     -
     - 0
     - cell area 18,884.6, 18,887.6 and 18,825.8
   * - ``drc-eco2``
     - working build of ``eco2-b``
     - draws of the sign-off DRC check on 1.3's GDS, screened by the windows they add: 40 draws and the sign-off runs' draw ran 572 of the 630 windows (90.8%, 171 of 211 over the SRAMs) with no judged violation; 58 never run (``eco2.rst``, ``drc_eco2_not_run.txt``, ``drc_draws_eco2.csv``)
     -
     -
     -
     -
     - 0
     -
   * - ``slack-13-new``
     - working build of ``eco2-b`` at ``976717b`` with the corrected constraints
     - sign-off's ``sdc``, ``constrained``, ``exceptions`` and ``slack`` on release 1.3 with the hold cut between ``clk`` and ``hclk`` in ``func`` only: hold missed in ``shift`` and ``capture``, -8.4 ps at FF on 35 ends and -0.8 ps at TT on one (``eco3.rst``)
     - - / +13.1 (sign-off)
     -
     - -8.4 (sign-off, test modes)
     -
     -
     -
   * - ``eco3-a1`` to ``eco3-a4``
     - working build
     - first ECO3 stages on ``eco2-b``: constraints read before the RVT views (-117.5 ps), the flow's cuts kept on the test modes' clocks (no crossing found), new registers at the die's centre (+11.9 ps), both new registers in chain 5 (floorplan check failed), then balanced chains; ``signoff-20`` on ``eco3-a4`` failed ``parasitics`` on the new registers' nets and was stopped (``eco3.rst``)
     - - / +13.1 (stage)
     -
     - +2.8 (stage)
     -
     - 0
     -
   * - ``eco3-b``, ``signoff-21``
     - working build at ``8ba946c``
     - release 1.4: ECO3 on ``eco2-b``, 93 cells added (66 delay cells on crossings), 4 removed, 174 nets routed; ``signoff-21``: the complete run with ``--record``, SIGNOFF PASS with 29 checks passed (``eco3.rst``)
     - - / +12.7 (sign-off)
     -
     - +2.8 func, +2.1 shift and capture (sign-off)
     -
     - 0
     - cell area 18,831.7
   * - ``strip3-a`` to ``strip3-h``
     - copies of 1.4's patched sources outside the build
     - the reference strip at three lanes: ``strip3-a``, 1.4's strip, 152 and 252 cycles a row at 370 and 630 pixels (want 124 and 210); six trials of the write order, the rotation and the lanes' start; ``strip3-h``, the completion buffer of eight words, at ``ceil(W / 3)`` for every width from 90 to 640 pixels, and ``ROW_SPAN`` at the ports as ``(H - 1) x ceil(W / 3)`` (``three_lanes.rst``)
     -
     -
     -
     -
     -
     -
   * - ``signoff-22``, ``signoff-23``
     - working build at ``727e2a5`` and ``634a289``
     - ``make signoff-eco3``, the complete sign-off of release 1.4 under the release bars, before and after the strip's completion buffer: SIGNOFF PASS with 30 checks passed in both, ``record`` 18 of 18, the same figures as ``signoff-21`` (``three_lanes.rst``)
     - - / +12.7 (sign-off)
     -
     - +2.8 func, +2.1 shift and capture (sign-off)
     -
     - 0
     - cell area 18,831.7
   * - ``signoff-24``
     - clean clone at ``709eeca``
     - ``make signoff`` from a clean checkout: 1.1 to 1.4 rebuilt from the RTL, the DEFs of 1.3 and 1.4 those of ``ci-25``, 1.4's views, own checks and proof, then the complete sign-off of release 1.4 under the release bars: SIGNOFF PASS with 29 checks passed, ``frozen`` and ``goals`` among them, ``lock`` not applicable in the clone and passed apart; 126.0 minutes (``eco3.rst``)
     - - / +12.7 (sign-off)
     -
     - +2.8 func, +2.1 shift and capture (sign-off)
     -
     - 0
     - cell area 18,831.7
   * - ``ci-23``, ``ci-24``
     - clean clones at ``634a289`` and ``2157b20``
     - CI with the strip's proofs and cases, and in ``ci-24`` the run at the ports at three lanes: every step passed, in 40.2 and 38.1 minutes; the DEFs of 1.3 and 1.4 equal the working build's
     -
     -
     -
     -
     -
     -
   * - ``ci-21``, ``ci-22``
     - clean clones at ``a6430df`` and ``8ba946c``
     - CI with 1.4's steps and the earlier ECOs' stages alone: both passed every step, in 49.1 and 48.2 minutes beside a sign-off run; in ``ci-22`` the DEFs of 1.3 and 1.4 equal the working build's
     -
     -
     -
     -
     -
     -

The routed design of ``route-8`` holds 138,381 standard cells without
fill and taps (12.9% SLVT), from a scan netlist of 113,989 cells.
``route-9`` holds 139,837 (12.7% SLVT), and ``signoff-3`` gave SIGNOFF
PASS on it. ``route-10`` holds 137,192 (17.8% SLVT) from a scan netlist of
110,008 cells. It is what CI and ``make signoff`` rebuild from ``ab915f1``
on, and a clean checkout rebuilds its DEF and GDS byte for byte.
``signoff-4`` gave SIGNOFF PASS on it and wrote ``runs/signoff.csv``, the
main figures against which later complete runs are compared, and
``signoff-5``, the release run, passed against them.

CI runs
-------

CI (``bash .ci/run`` in a clean clone with an empty ``HOME``) ran 37 to
41 minutes with every step after the one before. With the function checks
beside the layout and the routed design's checks three at a time
(``ci-4`` to ``ci-8``), then as one step graph (``ci-9``):

===== =========== =========================================================== ========
Run   Commit      Result                                                      Time
===== =========== =========================================================== ========
ci-4  ``6a74a46`` failed: the design check takes at most twelve bench runs    13 min
ci-5  ``8399e5b`` failed: two parallel makes stamped synthesis at once        36.2 min
ci-6  ``b2d013d`` passed, every step                                          31.9 min
ci-7  ``b329a6e`` passed, every step, with nothing else running               39.2 min
ci-8  ``6aa065d`` passed, every step, timed, beside other runs                50.5 min
ci-9  ``6b187e8`` passed, every step, one step graph, beside other runs       33.1 min
ci-10 ``3a9183e`` passed, every step, sign-off split in two, three modes      28.6 min
ci-11 ``ad4ad36`` passed, every step, the 1.1 candidate, nothing else running 25.6 min
ci-12 ``1db866e`` passed, every step, release 1.1, beside ``signoff-10``      23.8 min
ci-13 ``858c1f4`` passed, every step, 90.3% DRC coverage, alone               21.7 min
ci-14 ``401be74`` passed, every step, ECO1's steps added, alone               23.6 min
ci-15 ``2cf92ad`` passed, every step, release 1.2 signed off, alone           21.3 min
ci-16 ``4c7e76d`` passed, every step, new session, after ``signoff-13``       23.3 min
ci-17 ``4479fc6`` passed, every step, DRC window scripts added, alone          19.4 min
ci-20 ``08c81ac`` passed, every step, ECO2's steps, beside five DRC draws      37.6 min
ci-21 ``a6430df`` passed, every step, ECO3's steps, beside a sign-off run       49.1 min
ci-22 ``8ba946c`` passed, every step, release 1.4, beside a sign-off run        48.2 min
ci-23 ``634a289`` passed, every step, the strip's proofs, beside sign-off     40.2 min
ci-24 ``2157b20`` passed, every step, the ports at three lanes                38.1 min
ci-25 ``a9cf552`` passed, every step, alone                                   38.3 min
ci-26 ``34f2b39`` passed, every step, alone, after ``signoff-24``             48.4 min
===== =========== =========================================================== ========

``ci-4`` to ``ci-6`` ran beside a complete sign-off run (``signoff-4`` or
``signoff-5``) on the same machine. ``ci-7`` ran alone and still took
longer than ``ci-6``, so the spread between runs is several minutes and
the 30-minute aim is not met reliably. The log has no step times, so
where the spread comes from was not found. ``ci-4`` led to keeping the sign-off command's twelve
runs in ``design.json`` and ``ci-5`` to stamps written through a file of
each process's own. ``ci-8`` to ``ci-17`` are recorded in ``ci_time.rst``
with their step times.

Records
-------

- ``trial_synthesis.rst``: cell counts for one, two and three lanes, and the choice of two.
- ``first_route.rst``: ``route-1`` and ``route-3``, the first full netlist through detailed routing, and
  the constraint on ``scan_en`` that followed.
- ``placed_timing.rst``: ``route-3`` to ``route-8``, the long paths at placement and the RTL changes
  that brought the placed worst slack from -134 ps to -17.9 ps.
- ``first_signoff.rst``: ``signoff-1`` to ``signoff-3``, the complete sign-off runs, what failed, the
  fixes between them, and the passing run.
- ``hold_repair.rst`` and ``setup_repair.rst``: the causes of release 1.0's repair cells, their fixes and
  the runs ``run-a`` to ``run-l``, with release 1.1 (``run-r``) beside them.
- ``clock_tree_regions.rst``: ``run-m`` to ``run-r`` and ``signoff-quick-r``, the gated clock trees that
  stood on the regions' edges, the clock slew miss of ``signoff-7`` and its fix.
- ``release_1_1.rst``: ``signoff-6`` and ``signoff-7`` on the first 1.1 candidate, ``signoff-9`` and
  ``signoff-10`` on release 1.1, the figures against 1.0, ``corr-11`` and ``corr-12``.
- ``ci_time.rst``: ``ci-8`` and ``ci-9``, the step times of CI, its critical path through the layout
  sign-off, and the step graph that followed.
- ``own_checks.rst``: ``faults-1``, each own check failing on a bad input of its own, and what the
  checks leave open.
- ``mutant_survivors.rst``: the six mutants that survived ``signoff-3``, why each is equivalent,
  and the side-by-side comparison that backs it.
- ``mutant_survivors_seed7.rst``: the eight mutants that survived ``mutants-7`` (seed 7), the
  ``roll``, ``row_count``, ``result_window`` and ``broad_roll`` runs that now catch five of them,
  the two equivalent ones, the one left open, and the bench's time function that placed resets
  to the nanosecond only.
- ``reset_tree.rst``: ``route-10`` and ``place-b``, the registered reset copies and the slack of the
  reset paths at placement before and after them.
- ``eco_stage.rst``: ``eco-1``, the first run of the ECO stage on ``route-10``, and its run on its own
  output.
- ``drc_draws.rst``: ``drc-11`` to ``drc-14``, four more draws of the sign-off DRC windows on
  ``route-9``, and how much of the die the five draws covered.
- ``drc_draws_1_1.rst``: ``drc-21`` to ``drc-34`` and ``signoff-9`` on release 1.1 (73.3% of the
  windows), then the 35 draws from ``drc-39`` to ``drc-140`` chosen by the windows they add
  (``scripts/drc_draws.py``, its log ``drc_draws_1_1.csv``), which reached 90.3%; before them the six
  draws on the first candidate ``run-k`` and the script that places each window on the die.
- ``hold_repair.rst`` also holds ``trace-10`` and ``trace-11``, the hold chains on flop data inputs of
  1.0 and 1.1 traced to their paths (``make hold-trace``), and ``release_1_1.rst`` holds
  ``rebuild-10``, release 1.0 rebuilt from its commit.
- ``eco1.rst``: ``eco1-c`` to ``eco1-g`` and ``signoff-eco1-quick``, the functional ECO1 on release 1.1,
  its added and removed cells, the figures before and after, its run time and the close-up picture
  (``make eco1-pictures`` writes ``hsinchu_reg_eco1_closeup.png`` and ``hsinchu_reg_eco1_routed.png``);
  ``signoff-13``, both releases from a clean checkout; ``eco1-drc-windows`` and ``drc-eco1``, the DRC
  windows that ECO1 changed and the draws on 1.2's GDS that ran 61 of the 74 (``scripts/drc_draws.py``,
  its log ``drc_draws_eco1.csv``).
- ``eco3.rst``: ``slack-13-new``, ``eco3-a1`` to ``eco3-a4`` and ``eco3-b``, ECO3 on release 1.3: the
  tests of the two RTL faults, the crossings padded for the test modes, ``signoff-20`` and ``signoff-21``,
  ``ci-21`` and ``ci-22`` (``make eco3-pictures`` writes ``hsinchu_reg_eco3_added.png``).
- ``three_lanes.rst``: ``strip3-a`` to ``strip3-h``, the reference strip's fill at three lanes at every
  width: the cause, the trials, the completion buffer, the width sweep, ``ROW_SPAN`` at the ports and
  the proof that one and two lanes are unchanged; ``signoff-22`` and ``signoff-23``, release 1.4 under
  the release bars before and after the mend, and ``ci-23`` and ``ci-24``.
- ``eco2.rst``: ``eco2-t2`` to ``eco2-t14``, ``eco2-a`` and ``eco2-b``, the layout ECO2 on release 1.2:
  the trials of the stage and what each showed, the first candidate's sign-off, release 1.3's checks,
  leakage by corner and flavour, cells by class, the stage's run time and the picture of the spares
  (``make eco2-pictures`` writes ``hsinchu_reg_eco2_spares.png``); ``views-eco2-b`` and ``timer-eco2``,
  1.3's views on the stage's extraction and the two timers on one path; ``drc-eco2``, the DRC draws on
  1.3's GDS; ``signoff-19``, the three releases from a clean checkout.
- ``eco1_equiv.rst``: ``eco1-equiv-cases``, the proof of the ECO1 netlist against release 1.1 on edited
  copies of the 1.1 netlist, each with the result that it must give.
- ``release_signoff.rst``: ``signoff-4`` and ``signoff-5``, the complete sign-off of ``route-10``
  with ``--record`` and under the release bars, both SIGNOFF PASS.
- ``views_route9.rst``: ``views-1``, the hand-off views and reports of ``route-9``, with the lines of
  the register-file and clock reports and the register-file check failing on two bad inputs.
- ``views_route10.rst``: ``route-10``, the hand-off views and reports of the ECO stage's database
  ``6_eco``, with the lines of the register-file and clock reports and the figures against ``route-9``.
- ``pin_table.rst``: ``pins-1`` and ``faults-4``, the pin table written from release 1.0, the floorplan
  that places every signal pin from it and reproduces ``route-10``, and the pin check failing on a
  moved pin.
- ``capture_mode.rst``: ``capture-1``, the new capture mode timed on the release 1.0 database by
  the flow's test-mode report and by the sign-off timing checks, and how the flow keeps the
  registers behind clock gates checked in the test modes.
