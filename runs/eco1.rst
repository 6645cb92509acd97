ECO1 on release 1.1 (release 1.2)
==================================

ECO1 adds the interrupt on a cancelled run and the saturation flag in bit
127 of the coefficient beat to release 1.1 (``doc/eco1.rst``). It was made
by ``make functional-eco`` on 1.1's routed database (``6_eco.odb`` of
``run-r``), with the patched RTL synthesized by 1.1's script and the
changed registers' cones copied into the database. The runs below are
named ``eco1-a`` to ``eco1-g``; ``eco1-g`` is release 1.2.

Development of the stage
------------------------

The first runs stopped in the script itself (``eco1-a``: no placed
neighbour for the new register; ``eco1-b``: the escaped names of the chain
list). ``eco1-c`` was the first complete run, and it broke 1.1's timing:

.. code-block:: text

   eco1: after the ECO, setup -29.2 ps, hold 8.4 ps
   u_row_warp.sum_v[33]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)  977.78 1006.98  -29.20 (VIOLATED)

The path starts at ``u_row_warp.job_sweep``, whose output net had one load
of 0.7 fF in 1.1. The copied cone of ``beat_data[127]`` hung a second load
on it, 64 um away, and the net rose to 14.0 fF, so the flop's clock-to-output
delay went from 51 to 112 ps. The copies also kept synthesis's drive
strengths, an ``INVx8`` and a ``BUFx24`` among them.

The fixes, one run each:

========== ================================================= ========= ===== ========= ======
Run        Change                                            Flow      Cone  Start-net Repair
                                                             setup     cells buffers   cells
                                                             (ps)
========== ================================================= ========= ===== ========= ======
``eco1-c`` Copies as synthesized                             -29.2     25    0         6
``eco1-d`` Copies at the smallest drive, buffers left out    -32.8     24    0         6
``eco1-e`` A buffer at the driver of each 1.1 net that a     -12.9     24    16        14
           cone reads
``eco1-f`` Those buffers held, so that the repair can't      -14.2     24    16        1
           move them
``eco1-g`` Free sites found in every piece of a row that     +19.2     24    16        0
           the SRAMs cut
========== ================================================= ========= ===== ========= ======

Cone cells count the new register. Each run also added the inverter at
chain 5's end. The figures are the flow's own timing on the ECO's
extraction, as the stage's log prints them.

In ``eco1-e`` the timing repair replaced the new buffer on ``job_sweep``'s
net by one of its own, placed where the repair had put it. In ``eco1-f``
the buffer stayed, but it stood at (163.8, 34.3) um, 64 um from its driver
at (162.9, 98.8) um, because the placement search took the row list as one
row a level. The SRAMs cut each row into pieces, so the search read the
wrong row. ``eco1-g`` places each new cell in the nearest free gap of the
right piece, and 1.1's flow timing came back unchanged (setup +19.2 ps,
hold +8.4 ps). The ECO's own repairs then had nothing to do: no setup miss,
no hold miss, and no cell added by them.

Added and removed cells
-----------------------

The stage writes the list to ``build/hsinchu_reg_eco1/layout/7_eco1_cells.txt``.

.. list-table::
   :header-rows: 1

   * - Cells
     - Masters
     - Count
   * - ``u_row_warp.sweep_saturated$_SDFF_PP0_``
     - ``SDFHx1``
     - 1
   * - ``u_csr.eco1_cell0``, ``1``, ``2``, ``6``, ``eco1_cell3``, ``4``, ``5``
       (next state of ``irq_state``)
     - ``OA211x2``, ``OA222x2``, ``INVx1``
     - 7
   * - ``u_row_warp.eco1_cell7`` to ``17`` and ``19`` to ``21``,
       ``eco1_cell18``, ``eco1_cell22`` (next state of ``beat_data[127]``
       and ``sweep_saturated``)
     - ``AO32x1``, ``AND5x1``, ``AND2x2``, ``OR2x2``, ``INVx1``
     - 16
   * - ``eco1_leaf_buffer0`` to ``15``, at the drivers of the 1.1 nets that
       the cones read
     - ``BUFx2``
     - 16
   * - ``eco1_scan_inverter5``, ahead of chain 5's end cell
     - ``INVx2``
     - 1
   * - Removed: ``u_csr._2065_`` (``irq_state``'s old AND) and
       ``u_row_warp._11582_`` (``beat_data[127]``'s old load of 0)
     - ``AND3x1``, ``AND2x2``
     - 2

The new register hangs on ``clknet_leaf_6_u_row_warp__01330_`` of the
sweep gate's tree, beside ``u_row_warp.sweep_pose[99]``, and joins chain 5
ahead of that flop. Chain 5 then holds 2,985 flops, and the inverter ahead
of its end cell keeps it from inverting end to end.

Before and after
----------------

Sign-off figures are from ``signoff-eco1-quick`` (``--only
lock,design,frozen,goals,structure,placement,macros,grid,routing,slack`` on
``eco1-g``), power and IR drop from ``signoff-11``, and, for 1.1, from
``signoff-10``. Timing, power and IR drop through the SRAMs are estimates,
as the SRAMs have a typical-only view.

============================ ============== ==============
Figure                       1.1            1.2
============================ ============== ==============
Cells added / removed         -             41 / 2
Cells resized / moved         -             0 / 0
Nets rerouted                 -             90
Placed cells                  119,731       119,770
Cell area (um2)               18,884.6      18,887.6
Wire length (um)              1,100,004     1,101,203
Setup, func SS (ps)           +25.4         +25.4
Setup, shift and capture SS   +413.1        +405.4
(ps)
Hold, func, shift, capture    +8.3          +8.3
FF (ps)
Hold, every mode SS (ps)      +24.1         +24.1
Power at TT, ``workload``     146.58        146.58
(mW)
Standard cells' share (mW)    58.02         58.02
IR drop VDD / VSS             1.56 / 1.72%  1.56 / 1.72%
============================ ============== ==============

The frozen figures' goals are at most 150 added, 20 removed, 0 moved and
1,500 rerouted nets. The shift and capture setup slack at SS lost 7.7 ps on
the crossing bound from ``u_csr.u_hreset_sync.stage[1]`` to
``u_csr.u_core.u_fabric_reset_sync.stage[0]``, whose start net now also
drives the buffer that feeds ``irq_state``'s new cone. That path has 405
ps left at the 100 MHz test clock.

Cells by class, counted in the final DEF by master and name:

============================= ======= =======
Class                         1.1     1.2
============================= ======= =======
Flops                         21,866  21,867
Clock gates                   125     125
Clock tree buffers            1,456   1,456
Hold buffers and delay cells  3,678   3,678
Other buffers and inverters   25,408  25,439
Logic gates                   67,198  67,205
SRAMs                         13      13
============================= ======= =======

The new paths, as the ECO session times them: setup at SS +87.6 ps into
``beat_data[127]``, +331.6 ps into ``sweep_saturated`` and 1,877 ps into
``irq_state``; hold at FF +48.8 ps on the new scan path into
``sweep_pose[99]``, +56.0 ps into ``sweep_saturated``, +58.9 ps into
``irq_state`` and +62.8 ps into ``beat_data[127]``
(``layout/eco1_new_paths.rpt``).

Run time
--------

========================================= ===================
Step                                      Time
========================================= ===================
Synthesis of the patched RTL              3.5 min
Cone copy (``scripts/eco_cones.py``)      5 s
ECO stage, of which detailed routing 3 s  36 s
1.1's layout flow, floorplan to ECO stage 9.7 min (``run-r``'s
                                          working build)
========================================= ===================

Running the stage twice gave the same DEF and netlist byte for byte.

Pictures
--------

``make eco1-pictures`` draws both pictures from the ECO's DEF. The close-up
shows the 60 um window around the median added cell with the ECO's new
nets highlighted and the routing layers hidden, so that the cells stay in
view. 17 of the 41 added cells lie in it; the others are the buffers at
the drivers of the nets that the cones read, and the logic of
``irq_state`` in the fabric unit.

.. image:: hsinchu_reg_eco1_closeup.png

.. image:: hsinchu_reg_eco1_routed.png

Sign-off
--------

``signoff-11`` ran ``--record`` with the checks that give the recorded
figures (bench, size, placement, routing, slack, power, ir, sdc,
constrained, exceptions) on ``eco1-g`` at ``e90936c``. All ten passed, and
it wrote 1.2's 16 main figures to ``signoff.csv`` under
``hsinchu_reg_eco1``. ``signoff-12`` then ran ``make signoff-eco1``, the
complete command under the release bars, on the same design:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 346 s
   PASS  frozen       9 of 9 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 4028 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hsinchu_reg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check caught 27 of 30 and 17 of 20 in control logic. The
register clock slew at TT rose from 31.4 to 32.0 ps at
``u_csr.u_core.hold_outside[24]``, against 60 ps; the port skew stayed at
8.5 ps at SS. ``signoff-12`` ran in the working build, whose DEFs equal a
clean clone's byte for byte (``ci-14``), and not from a clean checkout;
``signoff-13`` below is that run.

Both releases from a clean checkout
-----------------------------------

``signoff-13`` is ``make signoff`` in a clean clone of main at ``4c7e76d``
with an empty build folder: release 1.1 from the RTL (synthesis, the layout
flow with its ECO stage, GDS, views, the project's own checks, then the
complete command on ``hsinchu_reg.toml`` under the release bars), then
release 1.2 from 1.1's rebuilt database (patches, synthesis of the patched
RTL, ``make functional-eco``, views, own checks, the proof against 1.1's
netlist, then the complete command on ``hsinchu_reg_eco1.toml`` under the
release bars). It ran with ``-j 4`` and nothing else on the machine but a
one-minute timing session at its start and the few seconds of ``lock-13``
(below), and took 152.2 minutes:

=================================================== =========
Part                                                Time
=================================================== =========
1.1: synthesis to GDS, views and own checks         7.0 min
1.1: complete sign-off (``--release``)              68.6 min
1.2: patches to ECO stage, views, own checks, proof 6.8 min
1.2: complete sign-off (``--release``)              69.4 min
=================================================== =========

The clone rebuilt both releases byte for byte: 1.1's ``final.def``
(sha256 beginning ``e02b74ad9266b9af``) and ``final.gds``
(``ca8777201ca00dfc``), 1.2's ``final.def`` (``d47ce508324cec77``) and
``final.gds`` (``294ab82f6f2e2429``), and all twelve files of each
release's ``views/`` equal the working build's. The own checks passed on
both builds before the command started (chain list and scan shift through
8 chains, 21,862 flops in 1.1 and 21,863 in 1.2; four-state reset on the
RTL and the netlist; the pin table against the DEF and the LEF; Vt mix
7.80%; register-file ports; M7 reservation; floorplan), and the proof
against 1.1's netlist gave ``equivalent``. The command gave:

.. code-block:: text

   signoff 1.6d: hsinchu_reg (block, asap7)
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  mutants      2 of 2 items passed, 4115 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hsinchu_reg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: hsinchu_reg_eco1 (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       9 of 9 items passed, 448 s
   PASS  mutants      2 of 2 items passed, 4166 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hsinchu_reg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check compares the signoff folder with the locked originals beside
the checkout, and the clone had none beside it when 1.1's run started, so
that check did not apply there. The originals were then placed beside the
clone: 1.2's run passed the lock check (0 of 104 locked files missing or
changed), and ``signoff run signoff/hsinchu_reg.toml --only lock`` in the
same clone passed for 1.1 (``lock-13``, 3 of 3 items). Every figure that
both runs record equals ``signoff.csv``: setup +25.4 ps at SS and hold
+8.3 ps at FF for both releases, power 146.58 mW, register clock slew at TT
31.4 ps (1.1) and 32.0 ps (1.2), cell area 18,884.6 and 18,887.6 um2. The
mutant checks caught 27 of 30 and 17 of 20 in control logic for each
release. The frozen figures are those of ``signoff-12``: 0 changes to pins,
pin order, outline, placement, clock tree, M8, V8 and M9; 41 cells added,
2 removed, 0 moved, 90 nets rerouted.

Both runs' ``rtl`` check notes that it is not a full proof: 1,206 of
67,565 compare points in 1.1 and 1,202 of 67,568 in 1.2 (the lanes'
``bottom_1`` registers among them) rest on 20,000 random cycles. The
project's own proofs of the same netlists, ``make equiv`` and ``make
eco1-equiv``, each end in a checked certificate with ``scan_en`` at 0.

DRC of the changed windows
--------------------------

The sign-off DRC check runs the deck on 126 of the die's 630 windows a
run, drawn by seed. ``scripts/gds_change_windows.py``, which ``make
eco1-drc-windows`` runs, compares 1.1's and 1.2's GDS layer by layer, as
the XOR of the flattened shapes, and lists the windows that a difference
touches. Run ``eco1-drc-windows`` ran it on the working build's GDS of both
releases (those of ``signoff-13``), once on one thread in 18.5 minutes and
once on two, with the same list:

.. code-block:: text

   changes: 4112 shapes on 21 layers 10/0: 46, 11/0: 97, 16/0: 127, 17/0: 335, 18/0: 615, 19/0: 163,
            20/0: 246, 21/0: 175, 25/0: 353, 30/0: 303, 35/0: 269, 40/0: 235, 45/0: 214, 50/0: 178,
            55/0: 177, 60/0: 124, 65/0: 70, 70/0: 35, 88/0: 342, 97/0: 4, 98/0: 4
   changes: 74 of 630 windows touched

The 74 windows lie in columns 16 to 24, from the bottom row to the top.
``signoff-13``'s draw on 1.2 (the default seed, as in
``signoff-12``) ran 13 of them.

``scripts/drc_draws.py`` now takes ``--want``, a list of windows that
alone count: the union, what a screened draw adds and the target are taken
over them. ``make eco1-drc-draws`` runs it on 1.2's GDS with the list. Run
``drc-eco1`` started it by hand with the same arguments (``--done`` naming
``signoff-13``'s folder, seeds from 143, the log ``drc_draws_eco1.csv``)
at 17:07 UTC. It screened 54 seeds (143 to 196) and kept 12 draws, and was
stopped by hand at 18:05, since the threshold had fallen to one new window
a draw. Its four kept draws were left to run to their end; the screens of
seeds 194 to 196 were stopped with it and have no line of their end in the
log. Every finished draw
passed its three items with no judged violation:

================ ======= ======= === ===== ====== ============= =========
Run              Seed    Changed New Union Judged Stock markers Die union
                         windows           viol.  (rules)       (of 630)
================ ======= ======= === ===== ====== ============= =========
``signoff-13``   default 13      13  13    0      80,665 (14)   126
``drc-eco1-143`` 143     12      11  24    0      80,988 (14)   216
``drc-eco1-146`` 146     16      7   31    0      83,517 (14)   277
``drc-eco1-148`` 148     14      4   35    0      82,809 (16)   318
``drc-eco1-153`` 153     12      6   41    0      83,872 (14)   353
``drc-eco1-151`` 151     18      5   46    0      82,516 (15)   378
``drc-eco1-167`` 167     15      2   48    0      82,916 (14)   397
``drc-eco1-169`` 169     16      2   50    0      83,258 (15)   418
``drc-eco1-170`` 170     16      3   53    0      83,789 (14)   429
``drc-eco1-173`` 173     12      3   56    0      79,177 (15)   443
``drc-eco1-190`` 190     16      3   59    0      84,470 (16)   455
``drc-eco1-179`` 179     15      1   60    0      79,747 (13)   464
``drc-eco1-191`` 191     15      1   61    0      82,799 (17)   471
================ ======= ======= === ===== ====== ============= =========

Release 1.2's GDS has thus been checked by the sign-off deck in 61
of the 74 windows that ECO1 changed. ``make eco1-drc-windows
ECO1_DRC_DRAWS="..."`` with the thirteen folders gave the same count
(``changes: 61 of 74 touched windows drawn by 13 draws``). The other 13
were not run: columns 19 to 22 of rows 0 to 4 (eight windows), rows 8 and
9 of column 21, and three in rows 15 and 16. Each of the last two draws
added one, so more draws would add little each. The router's own check after
the ECO stage's detailed routing found no violation
(``layout/eco1_drc.rpt``).

The window script was seen failing on bad inputs, and
``make drc-window-cases`` (``tests/gds_change_windows_cases.py``) runs its
cases on small layouts that it writes: a shape added and one removed, one
across a grid line, a passed draw that ran one of two windows, and as bad
inputs the same layout twice, a difference outside the die, a truncated
GDS, a draw with judged violations and a draw folder without a report.
All eight give what they expect. With the window search shifted by 1 um in
a scratch copy of the script, two of the cases failed. ``drc_draws.py``
stopped with exit 1 before any draw on a ``--want`` file with a line that
is not two numbers, one with a window outside the grid, an empty one, and
a target above the list's length.

Equivalence
-----------

``make eco1-equiv`` proved the ECO netlist equal to the patched RTL
(the equivalence checker, ``scan_en`` held at 0), and ``make eco1-equiv-release`` proved
it equal to 1.1's routed netlist with ``irq``, ``coef_data[127]``, the two
changed registers and the new one left out (``runs/eco1_equiv.rst``).

scan_en in capture
------------------

Release 1.1 holds ``scan_en`` by case analysis in every sign-off mode.
``signoff-capture-a`` ran ``--only sdc,constrained,exceptions,slack,
crossings,clocks,electrical`` on ``eco1-g`` with capture's ``scan_en`` left
free (``eco/eco1/capture_scan_enable.sdc``, first form). Crossings and
electrical passed, and capture setup failed on 988 endpoints at every
corner:

.. code-block:: text

   fail setup/capture/SS: -2.9432 ns (at least 0), scan_en to u_csr.clamp_shift[29]$_DFF_P_/SE;
        988 of 67312 endpoints miss, by 2599 ns in all

``scan_en``'s input delay is referenced to ``clk`` (2.5 ns, a quarter of
the test period), and its paths into the ``hclk`` registers took the 741 ps
bound that the constraints keep between the two clocks for the functional
crossings. In the test modes one 100 MHz test clock drives both clock
ports, so the ECO's capture constraints bound ``scan_en`` into ``hclk`` by
the test period instead. ``signoff-capture-b`` passed ``slack`` in every
mode with that bound; its ``sdc``, ``constrained`` and ``exceptions``
checks were stopped before they ended, and run in ``signoff-11``:

============================================ ==========
Figure (``signoff-capture-b``)               Slack
============================================ ==========
Worst ``scan_en`` setup, capture SS          +5,901.7 ps
Worst ``scan_en`` hold, capture FF           +46.7 ps
Capture setup SS / hold FF, all endpoints    +405.4 / +8.3 ps
============================================ ==========

Checks seen failing
-------------------

- ``scripts/eco_cones.py`` stopped with ``cones: FAIL register
  u_csr.irq_pending is not in build/hsinchu_reg_eco1/synth.v`` for a
  register that the new netlist lacks, and with ``cones: FAIL register
  u_row_warp.held_saturated$_SDFF_PP0_ feeds a cone but is not in the
  routed design`` on a copy of 1.1's netlist with that register renamed.
- The stage's own stops were met in ``eco1-a`` (a new register with no
  placed neighbour) and ``eco1-b`` (``no chained flop on
  clknet_leaf_6_u_row_warp__01330_``, when the chain list's escaped names
  were not matched). Its check that no start cell moved was not seen
  failing; the sign-off ``frozen`` check measures the same figure.
- The scan chain check rejected the list of the first views run
  (``chain 5 position 2312: listed u_row_warp.sweep_pose[99]$_SDFF_PP0_,
  netlist u_row_warp.sweep_saturated$_SDFF_PP0_``), because the views'
  make call had rebuilt 1.1's chain list in the ECO's folder. The ECO now
  writes its list under its own name.
- On the 1.1 RTL (``make eco1-bench ECO1_BENCH_RTL=rtl``), the patched
  testbench failed 5 of 18 runs, ``reset_core``, ``sweep_start``,
  ``sweep_result`` and ``eco1`` with both seeds, for instance ``irq rose 0
  times for a cancelled run with IRQ_EN set``. The flag bench failed both
  runs (``bit 127 is 0, the run's RESULT[20] is 1``), and the patched model
  test failed on the 1.1 model.
- Five faults made by hand in a scratch copy of the patched RTL each
  failed: ``irq`` not gated by ``hresetn``, the FIFO count kept through a
  core reset, ``irq`` from ``DONE`` XOR ``START_CANCELLED``, ``irq`` not
  registered, and bit 127 loaded from ``held_saturated`` (the flag bench,
  at beat 6).

Mutants
-------

The ECO's function sign-off in ``ci-14`` (``signoff-function-eco1``) drew
its mutants on the patched RTL and caught 27 of 30 and 17 of 20 in control
logic. The six survivors are the six of 1.1, all in unchanged logic and
argued equivalent in ``mutant_survivors.rst``. No mutant was drawn in
ECO1's own logic. A mutant that held ``sweep_saturated`` or
``beat_data[127]`` at 0 would survive the sign-off bench, which can't set
the flag, and is caught only by ``make eco1-flag``.

What was not checked
--------------------

- The sign-off bench cannot set the saturation flag, so it only ever
  checks bit 127 at 0. The flag bench outside sign-off forces it.
- The equivalence proofs hold ``scan_en`` (and, against 1.1, ``test_mode``)
  at 0. The new scan path is covered by the scan shift simulation alone.
