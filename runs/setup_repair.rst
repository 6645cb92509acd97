Setup and slew repair
=====================

Release 1.0 (``route-10``) held 13,610 setup and slew repair cells, and its placed worst slack before
repair was -66.2 ps against the trial netlist's aim of 5% of the period (-37 ps). The causes below were
found in the synthesis report, the placement reports and ``make unit-report``'s new table of repair cells
by the cell whose net they buffer. Each fix is in the commit named in ``runs/README.rst`` for its run.

Results
-------

==================================================== ================== ================== ==================
Figure                                               1.0 (``route-10``)  ``run-l``          1.1 (``run-r``)
==================================================== ================== ================== ==================
Synthesis estimate of the worst path                 -83.5 ps           +0.2 ps            +0.2 ps
Synthesized cells                                    110,008            109,146            109,146
Placed worst slack before repair                     -66.2 ps           -35.0 ps           -35.0 ps
Placed total negative slack                          -20,524 ps         -1,133 ps          -1,133 ps
Setup and slew repair cells                          13,610             7,614              7,916
of them on the scan_en tree                          2,946              580                614
Clock tree cells                                     1,552              1,542              1,456
Port buffers                                         357 (BUFx2)        354 (BUFx4)        354 (BUFx4)
Standard cells after routing                         137,205            120,424            119,744
Flow setup at SS after the ECO                       +6.9 ps            +20.6 ps           +19.2 ps
==================================================== ================== ================== ==================

Synthesis built the whole core for a slower clock
-------------------------------------------------

After the reset change synthesis reported its solver multiply path (``u_solver.operand_a1`` to
``u_mac1.partial_low``) 84 ps short, against 31 ps before. The cause was not that path. The estimate
started ``rst_n``'s paths at 1685 ps under ``set_max_delay -ignore_clock_latency`` and left the new reset
copies 18 ps::

    Path from rst_n to u_row_warp_reset/reset_out_n$_DFF_P_/D: starts at 1685.014, arrives at 1784.571,
    is needed at 1703.391, slack -81.179

Synthesis took the clock as out of reach and built every path for what it could reach, so the solver
came out just fast enough for that period. The synthesis script now states the same one-period bound on
``rst_n`` from the clock edge (``tools/synth.tcl``). The estimate's worst path, the same multiply, meets
the clock with +0.2 ps, the effort-3 build stands, and the netlist is 862 cells smaller. The sign-off
constraints are unchanged.

scan_en was timed at the core period
------------------------------------

The flow's constraints leave ``scan_en`` free, so that shift paths get hold repair, but its setup was
then timed from a clk-referenced input delay into 21,862 scan enables and 125 clock gates at 741 ps, a
check that no sign-off mode makes (``func`` holds it at 0, ``shift`` runs at 10 ns). Its tree took 2,946
repair cells. Its setup is now bounded by a quarter of the shift period, and the 580 cells left are the
tree that its fanout needs.

The placer's timing repair
--------------------------

Timing-driven global placement buffers and sizes on early wire estimates and keeps what it made (10,615
cells in ``run-g``), and in ``run-b`` the tree stage's repair removed 3,560 of its 9,613 buffers again. The
tree stage now takes out every buffer
and inverter pair of the placer before building the tree (4,157 buffers and 3,352 inverters in ``run-j``)
and lets setup repair buffer anew on the placed wires; buffers beside a port's kept buffer stay.
Setup and slew repair cells fell from 8,760 (``run-h``) to 7,268 (``run-i``). Turning the placer's kept
repair off altogether instead (``-keep_resize_below_overflow``, ``run-d`` and ``X3``) gave 5,900 to 6,900
repair cells but placed slack of -240 ps and 4,500 to 5,500 hold buffers, so it was not taken.

Placed slack
------------

With synthesis mended the placed worst paths were port paths of the coefficient output unit:

- The unit spread up to 118 um from its east-edge pins, and ``coef_ready`` to ``u_coef_out.out_data``
  missed by 105.2 ps (``run-b``). An inclusive region now holds the unit below the register file's fence,
  beside its pins: -66.0 ps (``run-c``).
- The placer's repair had taken HB delay cells as buffers on long wires; one drove 11.8 fF at a 190 ps
  slew on ``rst_n``'s way to ``coef_valid``. They are now barred from the placement stage, and stay free
  for hold repair: -41.1 ps (``run-h``).
- The port buffers were BUFx2, kept from later sizing, and an input's buffer lay up to 90 um from its pin
  with the port driving 21.4 fF ahead of it. They are now BUFx4 and placed at their pins: -37.4 ps
  (``run-i``, BUFx4) and -35.0 ps (``run-j``).

The worst placed path of ``run-k`` is still ``coef_ready`` to ``u_coef_out.out_data[48]``, within the
coefficient budget of 330 ps.

Setup at sign-off
-----------------

The record run of ``run-k`` (``signoff-6``, stopped after its timing checks) read setup +11.7 ps at SS,
below release 1.0's +12.9 ps, on port paths that the flow read 3.2 and 1.8 ps better::

    slack  max  setup  1  0.011718  coef_valid                             rst_n
    slack  max  setup  0  0.013368  u_coef_out.out_data[65]$_SDFFE_PP0P_/D  coef_ready

The ECO stage's own routing had also taken up to 5 ps back (``run-i``). The ECO stage now aims setup at
20 ps. On the same routed design it ends at +20.6 ps by sizing and threshold swaps alone, with one more
hold buffer and the same count of repair cells (``run-l``). Sign-off's figures for ``run-l`` are in
``runs/release_1_1.rst``.

Runs
----

============ ============================================================ ========= ======== ========
Run          Change                                                       Placed    Setup    Hold
                                                                          WNS (ps)  repair   buffers
============ ============================================================ ========= ======== ========
``route-10`` release 1.0                                                  -66.2     13,610   13,945
``run-b``    synthesis bound, scan_en bound, chains, SRAM clocks, pins    -105.2    8,391    3,128
``run-c``    coefficient region, ECO setup 8 ps                           -66.0     11,122   3,776
``run-e``    placer's buffers removed, hold margins -10, -2 and 4 ps      -66.0     7,409    1,727
``run-g``    HB cells barred at every stage                               -41.1     10,175   2,028
``run-h``    HB cells barred at placement only                            -41.1     8,760    2,043
``run-i``    placer's inverter pairs removed, BUFx4 port buffers          -37.4     7,268    3,101
``run-j``    port buffers at their pins, hold at global route 0 ps        -35.0     7,614    3,878
``run-k``    test modes in the ECO stage                                  -35.0     7,614    3,896
``run-l``    ECO setup aimed at 20 ps (first 1.1 candidate)               -35.0     7,614    3,897
``run-r``    clock trees built inside the regions (release 1.1)           -35.0     7,916    3,408
============ ============================================================ ========= ======== ========

The counts move by up to 1,500 cells between placements that differ only a little (``run-b`` and
``run-c``), so single steps above are not all measured alone. ``run-i`` ended the ECO stage at +3.3 ps of
flow setup, because the ECO's own routing took 5 ps back; the ECO stage has aimed at 12 ps since
``run-j``.
