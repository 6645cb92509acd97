# Hsinchu-REG

Hsinchu-REG is the subframe pose-and-phase registration engine of a handheld iToF scanner, built as one
flat ASAP7 hard macro, `hsinchu_reg`, with a 1.35 GHz core clock (`clk`) and a 400 MHz AHB-Lite clock
(`hclk`). For each VGA subframe it refines a gyro-predicted pose by Gauss-Newton iterations on the
photometric residual against a reference amplitude image, and sends one set of warp coefficients per row
to the full-resolution resampler. Two lanes take one pixel per cycle each, so a 640-pixel row takes 320
cycles and nine iterations fit one 1.04 ms subframe. Thirteen `fakeram_256x128` macros hold the moving
band and the reference strip.

![Placed layout](runs/hsinchu_reg_placed.png)

The complete sign-off run `signoff-3` gave SIGNOFF PASS on the routed design of `route-9` (commit
`4ce8171`, RTL frozen at `67fe2fb`), and the project's own checks passed on it. The open items below say
what that leaves.

## Targets and results

Figures are from the runs named in the last column (see `runs/README.rst`); `signoff-3` is the complete
sign-off command on the routed design of `route-9` (commit `4ce8171`, the frozen RTL). Timing is
sign-off's, on extracted parasitics. Figures through the SRAMs rest on their typical-only timing view and
the 3 mW taken for each, so they are estimates.

| Target (specification) | Measured | Run |
|---|---|---|
| Core clock 1.35 GHz (741 ps) at SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty | setup slack +19.7 ps (estimate) | `signoff-3` |
| Hold at FF, 8 ps uncertainty | +9.3 ps | `signoff-3` |
| Fabric clock 400 MHz, 75 ps setup uncertainty | met, in the same check | `signoff-3` |
| Scan shift at 100 MHz | setup and hold met at SS, TT and FF | `signoff-3` |
| Port budgets: streams 300 ps, coefficients 330 ps, AHB-Lite 1.25 ns | met (`sdc`, `constrained`, `clocks`) | `signoff-3` |
| Outline 3:2 at 63% starting utilization, fixed at RTL freeze | core 294.300 x 196.290 um (1.499), 62.97%; die 298.620 x 200.610 um, 59,906.2 um2 | frozen at `4db6ee2`, `route-9` |
| Edges: streams west, coefficients east, AHB-Lite north | met (`make check-floorplan`) | `route-9` |
| Signal on M1 to M7, a third of M7 reserved, M8 and M9 for power | 1,568 of 4,666 M7 tracks reserved, none used (`make m7-reserve`) | `route-9` |
| SLVT at most 28% of cells | 12.7% (`make vt-mix`) | `route-9` |
| Static IR drop at most 3% per rail, each SRAM at 3 mW | 1.26% VDD, 1.53% VSS (estimate) | `signoff-3` |
| Iteration turnaround at most 360 cycles | 222 cycles (`FIGURE turnaround_cycles`) | testbench `workload` |
| Nine iterations a subframe with two lanes | 9.13 (320 cycles a row) | testbench `workload` |
| Register file flops under 15% of the core | 1.99% | `make rf-report`, `route-9` |
| Worst slack of each register-file port | setup at SS: reads +180.1 to +235.2 ps, writes +59.7 to +248.7 ps; hold at FF: +25.0 ps or more | `make rf-report`, `route-9` |
| About 85,000 placed cells | 139,837 standard cells after routing (113,989 synthesized) | `route-9` |
| Placed worst slack within about 5% of the period before repair | -18.1 ps | `route-9` |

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
routing and the ECO stage. On the routed design it then runs the floorplan and scan check, the
project's own layout checks, `signoff run --early` on the placed DEF, the routed layout's sign-off
checks and the equivalence check of the routed netlist against the RTL, three at a time.

Other targets:

| Target | Result |
|---|---|
| `make synth` | Scan-ready netlist in `build/hsinchu_reg/synth.v` |
| `make place`, `make cts`, `make route` | Layout stages in `build/hsinchu_reg/layout/`, each redone only when its inputs change |
| `make gds` | `build/hsinchu_reg/final.gds` |
| `make views` | GDS, LEF, Liberty and SPEF at SS, TT and FF, SDC by mode and the scan-inserted netlist in `build/hsinchu_reg/views/`, with the register-file, clock, pin and unit reports; `ROUTED_ODB` names the routed database they are read from |
| `make own-checks` | Scan shift through every chain and the chain list against the routed netlist, four-state reset, Vt mix, register-file report, M7 reservation |
| `make eco` | The ECO stage on the routed database, and `build/hsinchu_reg/final.def` and `final.v` from it |
| `make signoff` | The whole flow to GDS with the ECO stage, the views, the project's own checks and the complete `signoff run` under the release bars |
| `make signoff-record` | The same without the release bars, writing the run's main figures to `runs/signoff.csv`, which a release compares with |

Build results go to `build/`, which you can make a link to a larger disk.

## Open items

- The design holds about 140,000 placed standard cells against the specification's 85,000. One lane
  would come nearer but cannot meet the nine iterations a subframe (`runs/trial_synthesis.rst`).
  The synthesized netlist (113,989 cells) is above the 110,000 cells that the sign-off command is known to
  fit on this machine at one level; the complete run took 77 minutes at three jobs.
- The DRC deck of the sign-off command runs on 126 of the die's 630 windows in each run, so the other
  windows were not checked.
- Mutants passed with six survivors, each argued to be unobservable at the ports, with no port difference in a side-by-side simulation of the twelve runs (`runs/mutant_survivors.rst`). The sign-off command will keep printing them, because its own proof cannot decide them.
- Sign-off judges the crossings from `rst_n` and `hresetn` into the synchronous resets (through the
  synchronizers' asynchronous clear) on their written reason alone, as scheme `other`.
- The equivalence check compares with `scan_en` at 0 and `scan_out` removed, and with both clocks
  listed it does not judge glitches or crossings.
- No ECO stage exists yet, since the routed design met every check without one.
