Reset distribution
==================

Up to ``route-9`` the synchronized core reset was the output of the
test-mode bypass selector in the control unit (``test_mode ? rst_n :
rst_stage_n``). It fanned out over the whole die into the synchronous
reset of every ``clk`` register, and synthesis merged it into each unit's
next-state logic. The constraints bound the paths from ``rst_n`` by one
period with no clock latency on either side, so the reset had 741 ps
less setup time to cross the die and pass the unit's logic. Placement
built that tree anew in every run, and its slack before repair swung
from run to run. In ``route-9`` the worst path ran::

    rst_n -> port_buffer14701 -> rebuffer22 -> load_slew15057 -> rebuffer23
          -> _08358_ (OA222x2, the bypass selector) -> 6 levels of rebuffers
          -> u_input._6288_ (OR2x2) ... u_input._7738_ -> u_input.row_first/D
    680.9 arrival, 706.0 required, 25.0 slack (MET)

Fix
---

Each unit and the core side of the control unit now take a registered
copy of the synchronized reset (``reg_reset_copy``, eleven flops, commit
``fea8c56``). ``rst_n`` then ends at the synchronizer's clear, the eleven
copies and the gated ready and valid outputs. Each unit's reset fans out
from its own copy, which placement puts among the unit's registers, and
has a whole cycle with the clock latency of both ends counted. The
fabric side watches the core side's copy, so it still sees the core in
reset one edge before the core's toggles change. Every ``clk`` register
enters and leaves reset one cycle later than before. The twelve testbench
runs, the control unit's bench with its reset sweeps and the four-state
reset check passed unchanged.

With the core side still on the selector, synthesis took the path from
``rst_n`` to ``u_csr.u_core.cfg_pose_init`` as its worst (168 ps over its
estimate) and relaxed every other path to it, which is why the core side
got a copy too.

Before and after
----------------

Slack at SS with 5% OCV before any timing repair, read from each run's
placed database (``place_worst_paths.rpt``, and for the paths from the
copies a separate timing report on ``3_place.odb``). ``place-b`` is a
second placement of the ``route-10`` netlist at a global placement
density of 0.56 in place of 0.60, run only to see how the reset paths move
between placements.

============ ============ ================================ ===============================
Run          Commit       Worst path from ``rst_n`` (ps)   Worst path from a copy (ps)
============ ============ ================================ ===============================
route-4      ``a5b3da6``  -134.3                           no copies
route-6      ``b21f5fc``  +13.1                            no copies
route-7      ``67fe2fb``  +54.2                            no copies
route-9      ``4ce8171``  +25.0 (``u_input.row_first``)    no copies
route-10     ``ab915f1``  +94.7 (``u_coef_out_reset``)     +90.1 (``g_lane[1]`` outside count)
place-b      ``ab915f1``  +147.7 (``coef_valid``)          +62.8 (``g_lane[0]`` accumulator)
============ ============ ================================ ===============================

Lines from ``route-10``::

    u_coef_out_reset.reset_out_n$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  691.54  596.87   94.67 (MET)
    g_lane[1].u_lane.outside_count[23]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  695.2  605.2   90.1 (MET)

Both placements leave the reset paths with 60 ps or more before repair,
where the worst placed paths of the design are now the solver's
multiply-add and the reference strip's store (-66.2 ps in ``route-10``,
-114.0 ps in ``place-b``). Two placements are a small sample, so the
spread of the new paths is not known beyond these figures.
