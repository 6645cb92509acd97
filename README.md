# Hsinchu-REG

Hsinchu-REG is the subframe pose-and-phase registration engine of a handheld iToF scanner, built as one
flat ASAP7 hard macro, `hsinchu_reg`, with a 1.35 GHz core clock (`clk`) and a 400 MHz AHB-Lite clock
(`hclk`). For each VGA subframe it refines a gyro-predicted pose by Gauss-Newton iterations on the
photometric residual against a reference amplitude image, and sends one set of warp coefficients per row
to the full-resolution resampler. Two lanes take one pixel per cycle each, so a 640-pixel row takes 320
cycles and nine iterations fit one 1.04 ms subframe. Thirteen `fakeram_256x128` macros hold the moving
band and the reference strip. Release 1.2 adds an interrupt on a cancelled run and the saturation flag
in the coefficient beat by a functional ECO on release 1.1's routed design. Release 1.3 adds spare cells
for later metal-only fixes and takes back more than half of the standard cells' leakage, by a layout ECO
on 1.2's routed design that changes no function. Release 1.4, an ECO on 1.3's routed design, sends a
result again after a fabric reset that fell before its acknowledge reached the core, lets three lanes
keep `ceil(W / 3)` cycles a row at every width of 30 groups or more, and times the paths between the two clock domains for hold
in the test modes.

![Release 1.4 (eco3-b) with the 93 cells and nets that ECO3 added marked](runs/hsinchu_reg_eco3_added.png)

## Releases

| Release | Commit | Layout run | Sign-off | What changed |
|---|---|---|---|---|
| 1.0 | `8399e5b` | `route-10` | `signoff-5`, SIGNOFF PASS under `--release` | First release (`runs/release_signoff.rst`) |
| 1.1 | `9aede56` | `run-r` | `signoff-10`, SIGNOFF PASS under `--release` (record run `signoff-9`); again in `signoff-13` and `signoff-19` | Same RTL, function, outline, floorplan and pin-out; fewer repair and hold cells, capture mode, clock trees inside the regions |
| 1.2 | `e90936c` | `eco1-g`, ECO1 on `run-r` | `signoff-12`, SIGNOFF PASS under `--release` (record run `signoff-11`); `signoff-13` and `signoff-19` from a clean checkout | ECO1: `irq` also for a cancelled run, the run's saturation flag in coefficient bit 127; 41 cells added, 2 removed, no cell moved (`runs/eco1.rst`) |
| 1.4 | `8ba946c`; three-lane strip `a86589b` | `eco3-b`, ECO3 on `eco2-b` | `signoff-23`, SIGNOFF PASS under `--release`, 30 checks passed (record run `signoff-21`; `signoff-22` under `--release` before the strip's mend); `signoff-24` from a clean checkout | ECO3: result resend after a fabric reset, three lanes at `ceil(W / 3)` cycles a row at every width of 30 groups or more, hold between `clk` and `hclk` timed in shift and capture; 93 cells added, 4 removed, no cell moved (`runs/eco3.rst`, `runs/three_lanes.rst`) |
| 1.3 | `d87e252`; views `c59fed9` | `eco2-b`, ECO2 on `eco1-g` | `signoff-18`, SIGNOFF PASS under `--release`, 30 checks passed (record runs `signoff-15` and `signoff-17`); `signoff-19` from a clean checkout | ECO2: 1,118 spare cells in 86 groups, threshold swaps (74,361 RVT, 2,426 SLVT), 1,986 cells downsized, 1,958 hold buffers removed; leakage 125.2 uW at TT (1.2: 321.7) and 1.13 mW at SS (2.61); no cell moved, no function changed; timing views on the stage's OpenROAD extraction from `c59fed9` (`runs/eco2.rst`) |

Release 1.4 is release 1.3 with ECO3, made on 1.3's routed database (`doc/eco3.rst`). Its RTL and
testbench are 1.2's with the patches of `eco/eco3/`, which make applies to a copy under `build/`: the
control unit's core side keeps a result pending two `clk` edges after its acknowledge matches, so that a
fabric reset that fell before the acknowledge reached the core sends the result again, and at three lanes
the reference strip rotates rows by r mod 5, holds eight store entries, releases the row being
completed word by word and serves the lanes the last eight completed words from a buffer, so that a row
takes `ceil(W / 3)` cycles at every width from 90 to 640 pixels (`runs/three_lanes.rst`). The RTL at one
and two lanes is unchanged, so the block as laid out changes only in the control unit. The constraints now cut hold
between `clk` and `hclk` in `func` only: in shift and capture one test clock drives both domains, `hclk`
gets the difference of the two trees' mean latencies as source latency, and the top must keep that
balance within 10 ps (`doc/integration.rst`, Clocks). `make eco3` copies the four changed registers'
cones into 1.3's database with every 1.3 cell locked, puts an `HB1xp67` delay cell ahead of each of the 66
crossing ends that missed 2 ps of hold in a test mode, routes the 174 changed nets and extracts, in
about four minutes. Sign-off: `signoff-21`, the complete run with `--record` on `eco3-b`, gave SIGNOFF PASS with 29 checks passed in 84.6 minutes: setup +12.7 ps at SS, hold +2.8 ps at FF in `func` and +2.1 ps in shift and capture, and `frozen` and `goals` passed (93 cells added, 4 removed, none moved, 187 nets rerouted). The strip's
completion buffer came after that run, at `a86589b`; it is built at three lanes only, synthesis of the
patched RTL at two lanes writes the same netlist, and the layout is unchanged. `signoff-23`, the complete
run under the release bars on the mended sources, gave SIGNOFF PASS with 30 checks passed and the
recorded figures in 73.7 minutes (`signoff-22`, the same run before the mend, passed too). The equivalence
checker proved 1.4's routed netlist equal to the patched RTL. The layout stages of 1.1 to 1.3 still read the test modes with the crossings cut, as those releases
were laid out, so 1.3's database, on which 1.4 stands, rebuilds byte for byte. Their sign-off
configurations read the corrected constraints, under which 1.3 misses hold at FF by 8.4 ps on 35 ends in
shift and capture (`slack-13-new`); 1.1 to 1.3 were signed off at their own commits, and `make signoff`
now signs off 1.4 alone: from a clean checkout at `709eeca` it rebuilt 1.3's and 1.4's DEFs byte for byte and gave
SIGNOFF PASS under the release bars in 126.0 minutes (`signoff-24`, `runs/eco3.rst`). The earlier ECOs' own checks, proofs and cases stay in the tree, outside CI and
`make signoff`, and ran in CI at `7b5684f`.

Release 1.3 is release 1.2 with ECO2, a layout ECO on 1.2's routed database (`doc/eco2.rst`). It changes
no RTL, testbench, model, flow script, constraint or ECO1 file, so 1.1 and 1.2 still build as before, and
its function is 1.2's. `make eco2` places 86 spare groups on a 20 um diamond lattice, swaps SLVT cells to
LVT one at a time and LVT cells to RVT in passes where setup allows, downsizes cells with 70 ps of slack,
removes the hold buffers on register data inputs whose paths keep the hold margin in every mode, routes
only the changed nets, and recovers setup and hold on an extraction that reads as sign-off's, with every
1.2 cell locked in place, in 385 s. The RVT views are read only by 1.3's sessions, views, GDS merge and
own checks. Its sign-off configuration, `signoff/hsinchu_reg_eco2.toml`, has the release's limits, 1.2's
three modes, a `[frozen]` table on 1.2's final DEF (pins, pin order, outline, placement and clock tree,
M8, V8 and M9, with the removed hold buffers and the spares named under `except`) and the ECO's goals.
Its record run, `signoff-15`, passed every check it ran and wrote 1.3's figures to `runs/signoff.csv`. The
complete run under the release bars on the same design, `signoff-16`, passed 29 checks (DRC, LVS with the
RVT cells, `frozen` and `goals` among them) and failed only `record`: its `timed_endpoints` figure comes
from the `constrained` check, which `signoff-15` had not run. `signoff-17` recorded that figure with
`--record --only constrained`, and `signoff-18`, the complete run again under the release bars, gave SIGNOFF PASS with 30 checks passed.
`make signoff` in a clean clone at `12276e3` (`signoff-19`) rebuilt 1.1, 1.2 and 1.3 byte for byte, passed the
project's own checks on each build and gave SIGNOFF PASS for all three, in 253.8 minutes. The
equivalence checker proved 1.3 equal to 1.2's routed netlist without the spares, with `scan_en` and
`test_mode` free, and to the patched RTL.

Release 1.2 is release 1.1 with ECO1, made as an ECO on 1.1's routed database (`doc/eco1.rst`). The RTL,
testbench, model, flow scripts and constraints of 1.1 are unchanged, so `make` still rebuilds 1.1 byte
for byte (`ci-14`), and the ECO's changes to the RTL, the model and the testbench are patches in `eco/eco1/`
that make applies to a copy under `build/`. `make functional-eco` synthesizes the patched RTL, copies the
changed registers' next-state cones into 1.1's database, places the 41 new cells with every 1.1 cell
locked, hangs the new register on its gate's clock leaf and stitches it into chain 5, and repairs and
routes only what changed, in 36 s. Its sign-off configuration, `signoff/hsinchu_reg_eco1.toml`, has the
release's limits, the same three modes, a `[frozen]` table on 1.1's final DEF and the ECO's own goals.
Its record run, `signoff-11`, passed every check it ran and wrote 1.2's figures to `runs/signoff.csv`,
and the complete run under the release bars on the same design, `signoff-12`, gave SIGNOFF PASS with 30
checks passed, the `frozen` and `goals` checks among them. The equivalence checker proved the ECO netlist equal to the patched RTL (`make
eco1-equiv`) and to 1.1's routed netlist outside `irq`, `coef_data[127]` and the three changed or new
registers (`make eco1-equiv-release`, `runs/eco1_equiv.rst`).

`make signoff` from a clean checkout at `4c7e76d`, `signoff-13`, rebuilt both releases byte for byte
(DEF, GDS and every hand-off view), the project's own checks passed on both builds, and the command gave
SIGNOFF PASS under the release bars for both: `hsinchu_reg` with 28 checks passed and `hsinchu_reg_eco1`
with 30, in 152 minutes in all (`runs/eco1.rst`). No locked originals stood beside that clone when 1.1's
run started, so its lock check did not apply there; run apart in the same clone (`lock-13`), it passed.

Release 1.1 is the routed design of run `run-r`, which a clean checkout rebuilds byte for byte. Its
complete sign-off run with `--record`, `signoff-9`, gave SIGNOFF PASS with 28 checks passed, and
`make signoff` from a clean checkout at `9aede56`, `signoff-10`, gave SIGNOFF PASS under the release bars
with 29 checks passed; the project's own checks passed on the same builds (`runs/release_1_1.rst`). Both
releases are signed off; 1.1 replaces 1.0 on the same outline and pin-out. A first candidate, `run-l`,
failed the register clock slew at TT on ten flops (60.73 ps against 60); its cause and fix are in
`runs/clock_tree_regions.rst`. Between 1.0 and 1.1 the RTL did not change. What changed:

- Hold repair: the scan chains are stitched again leaf by leaf after the clock tree, each SRAM is clocked
  30 ps ahead of its drivers, and hold is repaired to the margin that the flow's correlation with sign-off
  needs. 13,945 hold buffers became 3,408 (`runs/hold_repair.rst`, `runs/clock_tree_regions.rst`).
- Setup repair: synthesis no longer builds the core for a slower clock (its estimate mis-timed the reset
  bound), `scan_en` is no longer timed at the core period, the tree stage removes the placer's own
  buffers, the port buffers are BUFx4 at their pins, and the ECO stage aims setup at 20 ps. 13,610 repair
  cells became 7,916, and placed slack before repair went from -66.2 to -35.0 ps
  (`runs/setup_repair.rst`).
- Clock trees: the tree stage lifts the floorplan's two regions while the tree is built, so the trees
  behind the register file's and the coefficient unit's clock gates stand beside their registers; repair
  buffers inside a region join it. Register clock slew at TT 31.4 ps (`runs/clock_tree_regions.rst`).
- The pin-out is fixed: every pin is placed from a table written from the 1.0 database, and `make
  check-pins` holds the abstract to it (`runs/pin_table.rst`). 1.1's LEF pins equal 1.0's.
- The capture cycle (`scan_en` low, `test_mode` high) is a sign-off mode, and the ECO stage times and
  repairs both test modes (`runs/capture_mode.rst`).
- The FF timing view's session agrees with sign-off (`runs/ff_view.rst`).
- CI prints its step times; it passed in 28.6 minutes in `ci-10` and 23.8 minutes on 1.1 in `ci-12` (`runs/ci_time.rst`).
- DRC draws on 1.1's GDS are counted window by window, and 50 of them, 35 chosen by the windows they add
  (`scripts/drc_draws.py`), ran 569 of the 630 windows (90.3%) with no judged violation
  (`runs/drc_draws_1_1.rst`).

## Targets and results

This table is for release 1.2. Figures are from the runs named in the last column (see
`runs/README.rst`). `signoff-11` is the run of the sign-off command with `--record` on the routed design
of `eco1-g`, with the checks that give the recorded figures, and `signoff-12` the complete run under the
release bars on the same design. `signoff-13`, from a clean checkout, gave the same figures for both
releases. Timing is sign-off's, on extracted parasitics. Figures through the SRAMs
rest on their typical-only timing view and the 3 mW taken for each, so they are estimates. Release 1.1's
figures are in `runs/release_1_1.rst`, and every figure below equals 1.1's unless the row says otherwise
(`runs/eco1.rst`).

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.35 GHz (741 ps) at SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty | setup slack +25.4 ps (estimate), from `u_input.ref_word_index[2]` to `u_ref_strip.word_queue[1][99]` | `signoff-11` |
| Hold at FF, 8 ps uncertainty | +8.3 ps in `func`, `shift` and `capture` | `signoff-11` |
| Fabric clock 400 MHz, 75 ps setup uncertainty | met, in the same check | `signoff-11` |
| Scan shift and capture at 100 MHz | setup +405.4 ps at SS (1.1: +413.1), hold +8.3 ps at FF in each; capture times `scan_en` free, its worst paths +5.90 ns setup and +46.7 ps hold | `signoff-11` |
| Register clock slew at most 60 ps | 32.0 ps at TT, worst of 21,867 flops (1.1: 31.4 ps) | `signoff-12` |
| Port budgets: streams 300 ps, coefficients 330 ps, AHB-Lite 1.25 ns | met (`sdc`, `constrained`, `clocks`); port skew 8.5 ps at SS against 37.1 ps | `signoff-11`, `signoff-12` |
| Outline 3:2 at 63% starting utilization, fixed at RTL freeze | core 294.300 x 196.290 um (1.499); die 298.620 x 200.610 um, 59,906.2 um2 (goal 59,905 to 59,907) | frozen at `4db6ee2`, `signoff-11` |
| Edges: streams west, coefficients east, AHB-Lite north; pin-out of 1.0 | met (`make eco1-check-floorplan`, `make check-pins` on 1.2's DEF and LEF) | `eco1-g` |
| Signal on M1 to M7, a third of M7 reserved, M8 and M9 for power | 1,568 of 4,666 M7 tracks reserved (33.6%), none used (`make m7-reserve`); no signal above M7; M8, V8 and M9 unchanged from 1.1 (`frozen`) | `eco1-g`, `signoff-12` |
| SLVT at most 28% of cells | 7.80% (`make vt-mix`) | `eco1-g` |
| Static IR drop at most 3% per rail, each SRAM at 3 mW | 1.56% VDD, 1.72% VSS (estimate) | `signoff-11` |
| Iteration turnaround at most 360 cycles | 222 cycles (`FIGURE turnaround_cycles`) | testbench `workload` |
| Nine iterations a subframe with two lanes | 9.13 (320 cycles a row) | testbench `workload` |
| Register file flops under 15% of the core | 1.97% | `make rf-report`, `eco1-g` |
| Worst slack of each register-file port | setup at SS: reads +146.4 to +207.9 ps, writes +49.1 to +277.4 ps; hold at FF: reads +35.9 to +59.6 ps, writes +42.7 to +54.0 ps | `make rf-report`, `eco1-g` |
| About 85,000 placed cells | 119,770 standard cells after routing (1.1: 119,731) | `signoff-11` |
| Placed worst slack within about 5% of the period before repair | -35.0 ps, 1.1's placement, which the ECO keeps | `run-r` |

Power on the `workload` run at TT is 146.6 mW, of which 88.6 mW is in the SRAMs and 58.0 mW in the
standard cells (estimate, from the SRAMs' typical-only Liberty view), as in 1.1; release 1.0 had 149.3 mW
and 60.9 mW.

ECO1's own targets, as goals of its sign-off configuration:

| Target | Measured | Run |
|---|---|---|
| Cells moved 0 | 0 | `signoff-12` |
| Cells added at most 150 | 41 | `signoff-12` |
| Cells removed at most 20 | 2 | `signoff-12` |
| Nets rerouted at most 1,500 | 90 | `signoff-12` |
| Sign-off setup slack not below +12.9 ps | +25.4 ps | `signoff-11` |
| CI at or under 30 minutes, with the ECO's function checks, layout stage and equivalence proofs | 23.6, 21.3, 23.3 and 19.4 minutes | `ci-14` to `ci-17` |

Release 1.3's targets (ECO2's goals), with the figures of `eco2-b`, its own checks and the sign-off
runs `signoff-15` (checks of the recorded figures) and `signoff-16` (complete run under the release bars).
Every other figure of the table above holds for 1.3 as for 1.2 unless a row here gives another value.

| Target | Measured | Run |
|---|---|---|
| Standard-cell leakage at most half of 1.2's, at TT and at SS, by one script | TT 125.19 uW against 321.68 uW (38.9%), SS 1,127.51 uW against 2,612.81 uW (43.2%); by flavour in `runs/eco2.rst` | `make eco2-leakage`, `eco2-b` |
| SLVT at most 28% of cells | 2.04% (74,361 RVT, 42,143 LVT, 2,426 SLVT) | `make vt-mix` on 1.3, `eco2-b` |
| Power on `workload` not above 146.58 mW, standard cells not above 58.02 mW | 144.64 mW (1.2: 146.58); standard cells 55.99 mW and the spares 0.09 mW, 56.08 mW in all (1.2: 58.02), of which leakage 0.10 mW at TT (1.2: 0.27); SRAMs 88.6 mW as in 1.2 (estimates, from the SRAMs' typical-only view) | `signoff-15` |
| At least 1,000 fewer hold buffers on register data inputs, by 1.2's rule | 162 against 2,120 (1,958 fewer) | `make eco2-hold-buffers`, `eco2-b` |
| Spares about 1% of the placed cells, every standard cell within 25 um of a group | 1,118 spares against 117,812 function cells (0.95%), farthest cell 22.80 um | `make check-spares`, `eco2-b` |
| Sign-off setup slack not below +12.9 ps | +13.1 ps (1.2: +25.4), from `u_reduce.step[2]` to `u_reduce.selected[169]` | `signoff-15` |
| Hold met at FF in every mode with 8 ps uncertainty | +2.8 ps at FF in `func`, `shift` and `capture` (1.2: +8.3) | `signoff-15` |
| Register file's nine ports reported again | setup at SS: reads +22.7 to +112.5 ps, writes +13.2 to +181.0 ps; hold at FF: reads +41.2 to +70.8 ps, writes +52.8 to +67.6 ps, on the extraction that reads as sign-off's | `make rf-report` on 1.3, `eco2-b` |
| Cells moved 0; added, removed and nets rerouted within the plan's bounds (1,300, 2,130, 10,400) | 0 moved, 1,032 added by the check's count (the stage added 1,118 spares), 1,958 removed, 80,392 resized, 7,059 nets rerouted; pins, pin order, outline, placement, clock tree, M8, V8 and M9 with 0 changes | `signoff-15` |
| SIGNOFF PASS under `--release` for `hsinchu_reg_eco2` | SIGNOFF PASS, 30 checks passed (`signoff-16` before it passed 29 and failed only `record`, on a figure that `signoff-17` then recorded) | `signoff-16` |
| `hsinchu_reg` and `hsinchu_reg_eco1` still pass on their rebuilt databases; `make signoff` from a clean checkout (then of all three releases) rebuilds 1.1, 1.2 and 1.3 and signs off all three, with the own checks passing on each build | all three DEFs, GDS files and netlists byte for byte the working build's; own checks passed on each; SIGNOFF PASS for `hsinchu_reg` (29 passed), `hsinchu_reg_eco1` (30) and `hsinchu_reg_eco2` (30) under the release bars, with the recorded figures; 253.8 minutes | `signoff-19`, clean clone at `12276e3` |
| DRC windows on 1.3's GDS: at least 90% of the 630 run, the rest listed | 572 of 630 (90.8%) in 40 draws and the sign-off runs' draw, with no judged violation; 171 of the 211 windows over the SRAMs; the 58 not run listed in `runs/drc_eco2_not_run.txt` | `drc-eco2` |
| CI at or under 30 minutes with ECO2's stage, own checks and proofs | 23.3 minutes with every step passing, beside a sign-off run; ECO2's stage took 509 s of it, off the critical path, and the DEFs of 1.1, 1.2 and 1.3 equal the working build's | `ci-19` |

Release 1.4's targets (the faults that ECO3 mends), with the figures of `eco3-b`, its own checks and benches, and the
sign-off run `signoff-21`. Every other figure of the tables above holds for 1.4 as for 1.3 unless a row
here gives another value.

| Target | Measured | Run |
|---|---|---|
| A result whose acknowledge had not reached the core when `hresetn` fell is sent again (interface, Resets) | sent again for a fabric reset 0 to 4 `clk` edges after the take and not from 5 on, from both phases of `clk` at 740 ps and `hclk` at 2,590 ps (`+test=reset_resend`); the control unit bench's sweep over the seven edges from the take passes in the plain build and eight seeds of the random-delay build; both fail on 1.3's RTL (results lost with the reset three or four edges after the take) | `make eco3-bench`, `make eco3-unit` |
| A row in `ceil(W / LANES)` cycles at one to three lanes at every width of 30 groups or more | every row from the second on at `ceil(W / LANES)` cycles for every width from 90 to 640 pixels in steps of 10, at one, two and three lanes over 64 rows and two passes and at three lanes over 480 rows, feeders always valid (224 runs; 37 widths fail at three lanes on the strip without the completion buffer); in CI the cases `span_one`, `span_two` and `span_three` at 640 pixels (640.00, 320.00, 214.00; 276.41 on 1.3's RTL) and `span_three_370` and `span_three_630` (124.00 and 210.00; 152 and 252 without the buffer); `ROW_SPAN` at the ports at three lanes 7,812, 13,230 and 100,590 for 370 x 64, 630 x 64 and 630 x 480 frames, each `(H - 1) x ceil(W / 3)` (8,685, 14,600 and 119,432 without the buffer) | `make eco3-unit`, `make eco3-unit-sweep`, `make eco3-ports-three-lanes` |
| Setup and hold in every mode, hold across `clk` and `hclk` in shift and capture with the top's balance | setup +12.7 ps at SS (worst end `u_coef_out.out_data[99]` from `coef_ready`; 1.3: +13.1); hold at FF +2.8 ps in `func` and +2.1 ps in `shift` and `capture` (worst crossing `u_csr.u_core.hold_clamped[0]` into `u_csr.result_word[16]`), at TT +13.9 ps and at SS +22.7 ps in the test modes; power 144.6 mW on `workload` (estimate) | `signoff-21` |
| Cells moved 0; added, removed and rerouted within the ECO's bounds (200, 10, 1,000) | 0 moved, 93 added, 4 removed, 187 nets rerouted; pins, pin order, outline, placement, clock tree, M8, V8 and M9 with 0 changes | `signoff-21` |
| SIGNOFF PASS for `hsinchu_reg_eco3` | SIGNOFF PASS under the release bars, 30 checks passed (DRC on 126 of the 630 windows, LVS with the RVT cells, `crossings`, `frozen`, `goals` and `record` among them), on the mended strip (`signoff-23`) and before it (`signoff-22`); the record run `signoff-21` passed 29 | `signoff-23` |
| CI with release 1.4's checks | every step passed in 38.1 minutes, the strip's proofs and cases and the run at the ports at three lanes included, and 1.3's and 1.4's DEFs equal the working build's (`ci-24` at `2157b20`; `ci-23` at `634a289` passed in 40.2 minutes beside a sign-off run) | `ci-24` |

The block is one level, so flat timing across a hierarchy does not apply to it.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Specification: arithmetic, memories, run sequence, clocks, resets, modes, floorplan |
| `doc/interface.rst` | Ports, beat formats, register map and the outcome of requests that meet |
| `doc/integration.rst` | Pins, budgets, clocks and what the top level must provide |
| `doc/design_review.rst` | Review findings, their fixes and the tests or runs that cover them |
| `runs/README.rst` | Table of layout runs and the records of runs that decided something |
| `tools/README.rst` | The synthesis, layout, simulation and equivalence tools, their versions and which runs each step |

## Building

You need the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), Verilator,
OpenROAD, KLayout with its Python module, Python 3 with pytest, the four tools listed in
`tools/README.rst`, and the `signoff` command, which is the project's sign-off and is not part of this
repository.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the unit benches, the top-level testbench and `signoff run --only
lock,design,bench,mutants,coverage`, and beside them the layout flow at full size through detailed
routing and the ECO stage, with 1.1's equivalence proof and own checks. It builds ECO1's synthesis and
stage and ECO2's stage, on which release 1.4 stands, and for 1.4 it runs the patched model, unit benches,
testbench and flag bench, the ECO's own `signoff run --only lock,design,bench,mutants,coverage`, the
synthesis of the patched RTL, the ECO3 stage, sign-off's routed-layout checks on 1.4 in two halves, the
equivalence proof of 1.4's netlist against the patched RTL, and the floorplan, spare, scan and reset
checks of 1.4. `signoff run --early` runs on the placed DEF while the clock tree and routing are built. Each step prints its start, end and duration, and
the log ends with a table of the steps by duration with the critical path marked
(`runs/ci_time.rst`).

Other targets:

| Target | Result |
|---|---|
| `make synth` | Scan-ready netlist in `build/hsinchu_reg/synth.v` |
| `make place`, `make cts`, `make route` | Layout stages in `build/hsinchu_reg/layout/`, each redone only when its inputs change |
| `make gds` | `build/hsinchu_reg/final.gds` |
| `make views` | GDS, LEF, Liberty and SPEF at SS, TT and FF, SDC by mode and the scan-inserted netlist in `build/hsinchu_reg/views/`, with the register-file, clock, pin and unit reports; `ROUTED_ODB` names the routed database they are read from |
| `make own-checks` | Scan shift through every chain and the chain list against the routed netlist, four-state reset, the pin table against the abstract, Vt mix, register-file report, M7 reservation |
| `make test-modes` | Capture, shift and func slack of the routed design at SS and FF with the sign-off constraints |
| `make hold-correlation SIGNOFF_RUN=DIR` | The ECO session's hold slack per endpoint against a complete sign-off run's |
| `make hold-trace` | Each hold chain on a register data input, traced to its earliest path in the three modes, and the stage that placed it |
| `make pin-table` | The pin table from a released database, run only when a release changes the pin-out |
| `make eco` | The ECO stage on the routed database, and `build/hsinchu_reg/final.def` and `final.v` from it |
| `make signoff` | Release 1.4: the flow to GDS through ECO1, ECO2 and ECO3, 1.4's views, its own checks and proof, and the complete `signoff run` under the release bars |
| `make signoff-record` | Release 1.1's run without the release bars, writing its main figures to `runs/signoff.csv`, which a release compares with |
| `make eco1-sources` | The 1.1 RTL, testbench and model copied to `build/hsinchu_reg_eco1/src/` with the patches of `eco/eco1/` applied |
| `make eco1-model`, `make eco1-bench`, `make eco1-flag` | The patched model's tests; the patched testbench's runs (1.1's list and `+test=eco1`); the saturation flag bench, which forces the flag inside the design and so stays outside sign-off |
| `make eco1-synth` | The patched RTL synthesized by 1.1's script to `build/hsinchu_reg_eco1/synth.v` |
| `make functional-eco` | ECO1's layout stage on 1.1's routed database, writing `build/hsinchu_reg_eco1/layout/7_eco1.odb`, `final.def`, `final.v`, the chain list and the list of added and removed cells |
| `make eco1-views`, `make eco1-checks` | Release 1.2's hand-off views and reports, and the project's own checks on them, by 1.1's rules |
| `make eco1-equiv`, `make eco1-equiv-release` | The ECO netlist against the patched RTL, and against 1.1's routed netlist outside the ECO |
| `make signoff-eco1`, `make signoff-eco1-record` | The complete sign-off of release 1.2, under the release bars or writing its figures to `runs/signoff.csv` |
| `make eco1-pictures` | The close-up of the ECO's cells and nets and the routed picture of 1.2, in `runs/` |
| `make eco1-drc-windows`, `make eco1-drc-draws` | The sign-off DRC windows that ECO1 changed, from the XOR of the two releases' GDS, and draws of the sign-off DRC check on 1.2's GDS kept only when they run such windows (`ECO1_DRC_DRAWS` names finished draws) |
| `make drc-window-cases` | The window script's cases, good and bad, on small layouts that it writes |
| `make eco2` | ECO2's layout stage on 1.2's routed database, writing `build/hsinchu_reg_eco2/layout/7_eco2.odb`, `final.def`, `final.v`, the changed cells, the routed nets and the spare list |
| `make eco2-views`, `make eco2-checks` | Release 1.3's GDS, hand-off views, spare list, chain list and reports, and the project's own checks on them, leakage and hold buffers against 1.2 included |
| `make eco2-equiv`, `make eco2-equiv-release` | The ECO2 netlist against the patched RTL, and against 1.2's routed netlist without the spares, with `scan_en` and `test_mode` free |
| `make signoff-eco2`, `make signoff-eco2-record` | The complete sign-off of release 1.3, under the release bars or writing its figures to `runs/signoff.csv` |
| `make eco2-frozen-write`, `make eco2-frozen-list` | The removed cells written into, or held against, `[frozen] except` of `signoff/hsinchu_reg_eco2.toml` |
| `make eco2-pictures`, `make eco2-drc-draws` | The die of 1.3 with its spares marked, in `runs/`; draws of the sign-off DRC check on 1.3's GDS kept when they add windows |
| `make eco2-vt-lefs`, `vt-lef-cases`, `leakage-cases`, `spare-cases`, `scan-spare-cases`, `eco2-equiv-cases`, `eco2-script-cases` | The flavour LEF comparison and the cases of ECO2's checks and scripts, good and bad |
| `make eco3-sources`, `eco3-model`, `eco3-unit`, `eco3-bench` | 1.4's sources under `build/hsinchu_reg_eco3/src/` (1.1's with the patches of `eco/eco1/` and `eco/eco3/`), and the model, unit benches (control unit, and front end at one to three lanes) and testbench on them; `ECO3_BENCH_RTL` runs the testbench on other RTL |
| `make eco3-unit-sweep`, `eco3-ports-three-lanes`, `eco3-strip-equiv`, `eco3-strip-equiv-cases` | The front end's row spacing at every width from 90 to 640 pixels at one to three lanes (about five minutes, outside CI); `ROW_SPAN` at the ports at three lanes for 370 x 64, 630 x 64 and 630 x 480 frames; the patched strip proved equal to the strip as laid out at one and two lanes, and the proof seen to find a strip with the completion buffer at two lanes unequal |
| `make eco3-synth`, `make eco3` | The patched RTL synthesized by 1.1's script; ECO3's layout stage on 1.3's routed database, writing `build/hsinchu_reg_eco3/layout/7_eco3.odb`, `final.def`, `final.v`, the chain list and the changed cells |
| `make eco3-views`, `eco3-checks`, `eco3-equiv`, `eco3-pictures` | Release 1.4's GDS, hand-off views and reports; its own checks by 1.3's rules; its netlist against the patched RTL; the die with ECO3's cells marked, in `runs/` |
| `make signoff-function-eco3`, `signoff-slack-eco3`, `signoff-routing-eco3`, `signoff-eco3`, `signoff-eco3-record` | Sign-off's function checks of 1.4, its routed-layout checks in two halves, and the complete run under the release bars or writing its figures to `runs/signoff.csv` |

Build results go to `build/`, which you can make a link to a larger disk.

## Rebuilding the release

From a clean checkout, `make signoff` rebuilds synthesis and the layout of 1.1 with its ECO stage, ECO1 and
ECO2 on it, and release 1.4 with ECO3 on 1.3's routed database, then writes 1.4's GDS, hand-off views and
reports, runs its own checks and equivalence proof, and runs the sign-off command under the release bars
with `signoff/hsinchu_reg_eco3.toml`, whose `[frozen]` table starts from 1.3's routed DEF, which make
writes on the way (`signoff-24`, at `709eeca`, 126.0 minutes). Releases 1.1 to 1.3 were signed off at their commits
(`signoff-19`, at `12276e3`, for all three); `make signoff-release-1.1`, `signoff-eco1` and
`signoff-eco2` still run their configurations, which now read the corrected constraints. `make views` alone builds the hand-off views from the routed database: GDS, LEF, Liberty and SPEF
at SS, TT and FF, SDC by mode, the scan-inserted netlist (the routed netlist that `make equiv` proves),
the scan chain list, and the register-file, clock, pin and unit reports. `doc/integration.rst` lists each
view with the target and stage that write it. Nothing outside the checkout is read except the installed
tools and the ASAP7 platform.

## Closed and open

Closed for 1.4 (`runs/eco3.rst`): the result sent again after a fabric reset that fell before its
acknowledge reached the core, with a unit-bench sweep and a testbench run that fail on 1.3's RTL;
`ceil(W / 3)` cycles a row at three lanes at every width from 90 to 640 pixels (`runs/three_lanes.rst`),
with one and two lanes unchanged, and the port budget for one to three lanes; hold between `clk` and `hclk` in shift and capture timed with the top's balance and met
after 66 delay cells; the stage with no cell moved, 1.4's own checks, views and equivalence proof;
SIGNOFF PASS for `hsinchu_reg_eco3` under the release bars (`signoff-23`, 30 checks passed; record run
`signoff-21`); `make signoff` from a clean checkout, which rebuilt 1.3's and 1.4's DEFs byte for byte
and gave SIGNOFF PASS under the release bars with 29 checks passed and `lock` not applicable where the
clone stood (`signoff-24`, 126.0 minutes; `lock` passed apart on the same commit); CI with 1.4's steps in
38.1 minutes (`ci-24`).

Open for 1.4:

- No three-lane layout exists, so timing at three lanes is not shown. The reference strip alone
  synthesized at three lanes reads -34.2 ps at 741 ps with ideal clocks (28,630 cells), against -35.1 ps
  (22,386 cells) without the completion buffer and -30.2 ps for 1.3's RTL.
- The balance of the test clock is an obligation of the top (`doc/integration.rst`): the block meets hold
  across the domains only within 10 ps of the two trees' mean latency difference at each corner. The
  hand-off constraints of shift and capture carry the SS difference alone.
- The resend test at the top level runs the existing 30 x 8 one-pass case, not a 40 x 6 two-pass frame,
  and its exact window (sent again up to the fourth edge after the take) rests on every synchronizer
  stage taking its input in the first edge, as in simulation; the unit bench's random-delay build covers
  the late cases.
- Releases 1.1 to 1.3 read with the corrected constraints miss hold in shift and capture (1.3: -8.4 ps
  at FF on 35 ends, `slack-13-new`); 1.4 supersedes them.

Closed for 1.3 (`runs/eco2.rst`): the spare groups (1,118 cells, 0.95%, every standard cell within 22.8 um
of a group), their ties, open outputs and clock leaves, checked by `make check-spares` and the chain
check; standard-cell leakage at 38.9% of 1.2's at TT and 43.2% at SS by the same script; SLVT at 2.04%;
1,958 fewer hold buffers on register data inputs; 1.3 proved equal to 1.2 with `scan_en` and `test_mode`
free and to the patched RTL; the own checks on 1.3 (floorplan, chains and scan shift, four-state reset on
the RTL and on 1.3's netlist, pin table against DEF and LEF, Vt mix, register-file report, M7
reservation, spares); SIGNOFF PASS under the release bars (`signoff-18`, 30 checks passed, DRC and LVS with the RVT cells, `frozen` and `goals` among them), with setup +13.1 ps, hold +2.8 ps at FF in every mode and power 144.64 mW (standard cells and spares 56.08 mW); CI with ECO2's steps in 23.3 minutes (`ci-19`; `ci-20` passed too, in 37.6 minutes beside five DRC draws); `make signoff` from a clean checkout, which rebuilt 1.1, 1.2 and 1.3 byte for byte and gave SIGNOFF PASS for all three with the own checks passing on each build (`signoff-19`); DRC on 572 of the 630 windows of 1.3's GDS (90.8%) with no judged violation (`drc-eco2`); 1.3's timing views on the stage's OpenROAD extraction, whose sessions read sign-off's setup and hold.

Closed for 1.2 (`runs/eco1.rst`): the interrupt on a cancelled run and the saturation flag in coefficient
bit 127, made as an ECO on 1.1's routed database with 1.1's RTL and scripts unchanged; 41 cells added, 2
removed, none moved, 90 nets rerouted; sign-off setup +25.4 ps and hold +8.3 ps at FF in every mode, as
in 1.1; `scan_en` timed in capture at the test clock; the patched testbench, flag bench and model; the
ECO netlist proved against the patched RTL and against 1.1's netlist outside the ECO; 1.2's hand-off views
with the pin-out of 1.0; CI with the ECO's steps in 23.6, 21.3, 23.3 and 19.4 minutes (`ci-14` to `ci-17`); 1.1
rebuilt byte for byte in each; `make signoff` from a clean checkout, which rebuilt both releases byte for byte and
gave SIGNOFF PASS for both with the project's own checks passing (`signoff-13`).

Closed for 1.1 (each with its record in `runs/`): the hold buffers (3,408 against a target of 4,000, 645 on
scan inputs against 1,000), the setup and slew repair cells (7,916 against 8,000), the placed slack before
repair (-35.0 ps against -37 ps), the placed cells (119,731 against 125,000), the fixed pin-out, the FF
view's agreement with sign-off, the capture mode, the CI step times (23.8 minutes in `ci-12`), power
(146.6 mW against 149.3; standard cells 58.0 against 60.9 mW), sign-off setup (+25.4 ps against 1.0's
+12.9), the register clock slew that the first candidate missed (31.4 ps at TT) and the DRC windows
(569 of 630 run, 90.3%). Release 1.0 still builds from its commit: `rebuild-10` gave `route-10`'s
cells and flow figures and sign-off slack of +12.9 / +9.3 ps (`runs/release_1_1.rst`).

Open:

- The saturation flag can't be set from the ports, because the normalization rule keeps every sum in
  range, so the sign-off bench checks bit 127 only at 0. The flag bench (`make eco1-flag`) forces the
  flag inside the design, outside sign-off, and a mutant that held the new register at 0 would survive
  sign-off's mutant check.
- The [frozen] table's `except` names only the three cells that change a kept item (the new clock sink
  and the two removed gates). The check refuses a name that matches no change, so the other 40 added
  cells are listed in a comment beside it and in the stage's cell list.
- Sign-off's `rtl` check is not a full proof: in `signoff-13` 1,206 of 67,565 compare points of 1.1 and
  1,202 of 67,568 of 1.2 (the lanes' `bottom_1` registers among them) rest on 20,000 random cycles. The
  project's own proofs of the same netlists (`make equiv`, `make eco1-equiv`) end in a checked
  certificate, with `scan_en` at 0.
- The equivalence proofs hold `scan_en` at 0 (and `test_mode` too against 1.1), so the new scan path is
  covered by the scan shift simulation alone.
- The DRC windows: 61 of the 630 were never run on 1.1's GDS, 42 of them over the SRAMs and 19 in the lower
  right, which the command draws seldom (`runs/drc_draws_1_1.rst`). ECO1 changed 74 windows; on 1.2's GDS
  the sign-off deck ran 61 of them with no judged violation (`signoff-13` and the draws of `drc-eco1`,
  `runs/eco1.rst`), and 13 were not run.
- Hold at FF is +8.3 ps against 1.0's +9.3 ps, by design of the correlated margin. The hold buffers on
  flop data inputs rose from 1,331 to 2,120. `make hold-trace` shows 1,777 of them placed by the padding
  of the repair at global route, and 1,481 on paths that keep 4 ps without them (`runs/hold_repair.rst`);
  they were not removed in 1.1 or 1.2.
- The design holds about 120,000 placed standard cells against the specification's 85,000. One lane
  would come nearer but cannot meet the nine iterations a subframe (`runs/trial_synthesis.rst`).
- Mutant survivors: the six of `signoff-3` are argued equivalent (`runs/mutant_survivors.rst`), and the
  ECO's mutant check left the same six. Of the eight of `mutants-7`, five are caught by `make bench` runs
  that the sign-off command does not take, because it takes at most twelve runs, two are equivalent, and
  one (a fill read in the reference strip) only moves `ref_ready` by a few cycles, which the
  specification leaves free.
- Sign-off judges the crossings from `rst_n` and `hresetn` into the synchronous resets on their written
  reason alone, as scheme `other`, and does not search the `shift` mode for crossings.
- The equivalence check compares with `scan_en` and `test_mode` at 0 and `scan_out` removed, and with both
  clocks listed it does not judge glitches or crossings.
- Release 1.1's sign-off modes still hold `scan_en` constant; only 1.2's configuration times it in capture.
- The kit's extraction rules have one corner, so the SS, TT and FF SPEF files hold the same wires. 1.1's
  and 1.2's views come from the router's extraction, which reads setup about 6 ps worse than sign-off's;
  1.3's come from the ECO2 stage's OpenROAD extraction, whose view sessions read setup and hold within
  0.1 ps of sign-off's worst figures.
- Under the sign-off modes' case analysis the router's timer read one OA22x2 arc of 1.3 14.1 ps slower
  than OpenROAD's timer on the same DEF, parasitics and constraints, and agreed without it
  (`make eco2-timer-compare`, `runs/eco2.rst`); the flow and the views time with the flow constraints,
  which leave `scan_en` and `test_mode` free.
- Mutant survivors of `signoff-21`, the same in `signoff-22`, `signoff-23` and `signoff-24`: three of the thirty drawn over all modules (a solver accumulator bit,
  the reduction's `running`, a lane clock gate's test enable) and three of the twenty in control logic
  (the reciprocal unit's `leading_store`, `lane_drained`, a register-file write enable), all in units
  that ECO3 left as they were; the bars passed (90% and 85%), and no better test was written for them.
- The DRC windows of 1.3: 58 of the 630 never ran on 1.3's GDS, 40 of them over the SRAMs
  (`runs/drc_eco2_not_run.txt`); the sign-off command draws a fifth of the windows per run.
- The stage's recovery reads an extraction made in OpenROAD, because the router's own extraction read
  1.3's first candidate 7.7 ps more optimistic than sign-off on its RVT paths. 1.3's hand-off SPEF is
  that extraction, and its timing views are written on it.
- Hold at FF in the flow's session is +2.9 ps on 1.3 (1.2: +8.4 ps), because the hold buffers came off
  down to the removal margin; sign-off's figure is in the targets table.
- The spare flops are new sinks of 86 clock leaves of `clk`, which `[frozen]` names under `except` for
  the clock tree; the leaves' skew and slew change by the load of one flop's clock pin each.
- `signoff/pending` holds no row.
