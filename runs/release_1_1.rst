Release 1.1 sign-off
====================

Release 1.1 is the routed design of ``run-r`` (commit ``a64e54b``; ``runs/clock_tree_regions.rst``).
Its complete sign-off run with ``--record``, ``signoff-9``, was ``make signoff-record`` from a clean
checkout at ``5b83cce`` with the locked files beside it, and gave SIGNOFF PASS: 28 checks passed and
six had nothing to judge. A clean checkout rebuilt the working build's DEF and GDS byte for byte (GDS
sha256 beginning ``ca8777201ca00dfc``), and the project's own checks passed on the same build (chain
list, scan shift, four-state reset, pin table, Vt mix, register file, M7 reservation, floorplan).
``runs/signoff.csv`` holds its figures. The run under the release bars, ``signoff-10``, gave SIGNOFF
PASS and is recorded at the end.

The first candidate, ``run-l``
------------------------------

``signoff-6`` was the record run of ``run-k``. It was stopped after its timing checks, because its setup
slack, +11.7 ps on the port path from ``rst_n`` to ``coef_valid``, was below release 1.0's +12.9 ps
(``runs/setup_repair.rst``). The ECO stage then aimed at 20 ps, and ``signoff-7`` ran on the result,
``run-l`` (commit ``3c4a69a``). Its last lines::

    FAIL  clocks       21 of 24 items passed, 4111 s
            fail slew/func/TT: 60.73 ps (at most 60), u_coef_out.g_entry[0].data[73]$_DFF_P_/CLK; 10 of 21866 pins over
    PASS  mutants      2 of 2 items passed, 4762 s
    SIGNOFF FAIL hsinchu_reg (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same ten flops failed in ``shift`` and ``capture``. Their leaf buffer stood at the top edge of the
coefficient unit's region, 43 um from the middle of its registers. Moving the two slowest leaf buffers
to their registers in the ECO stage was tried on ``run-l``'s routed design and left both over 58 ps at
SS: the legaliser put them back on the region's edge, as ``run-m`` later showed. The cause, the tree
builder and the legaliser keeping every cell that is not a member out of the regions, and the fix are
in ``runs/clock_tree_regions.rst``.

signoff-9
---------

The run's last lines::

    PASS  clocks       24 of 24 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hsinchu_reg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every clock item passed: the register clock slew at TT is 31.4 ps in each mode, and the port skew of
``clk`` 8.5 ps at SS (limit 37.1 ps).

Figures
-------

Timing is sign-off's, on its own extraction, with 5% OCV. Figures through the SRAMs rest on their
typical-only view and the 3 mW taken for each SRAM, so they are estimates.

=============================================== ===================== ===================== =====================
Figure                                          1.0 (``signoff-5``)   ``run-l``             1.1, ``run-r``
                                                                      (``signoff-7``)       (``signoff-9``)
=============================================== ===================== ===================== =====================
Setup at SS, ``func`` (estimate)                +12.9 ps              +18.1 ps              +25.4 ps
Hold at FF, ``func``, ``shift``, ``capture``    +9.3 ps               +6.9 ps               +8.3 ps
Hold at TT                                      +14.8 ps              +12.2 ps              +12.8 ps
Setup at SS, ``shift`` and ``capture``          +371.7 ps             +401.3 ps             +413.1 ps
Port skew at SS, ``clk``                        9.9 ps                15.9 ps               8.5 ps (limit 37.1)
Register clock slew at TT                       passed                60.73 ps on 10 flops  31.4 ps (limit 60)
Power on ``workload`` at TT (estimate)          149.3 mW              147.8 mW              146.6 mW
of it in the standard cells                     60.9 mW               59.3 mW               58.0 mW
Static IR drop, VDD and VSS (estimate)          1.28% and 1.67%       1.51% and 1.49%       1.56% and 1.72%
Placed standard cells                           137,192               120,411               119,731
Standard-cell area                              19,931 um2            19,158 um2            18,885 um2
Synthesized cells                               109,995               109,133               109,133
Wire length                                     1.122 m               1.104 m               1.100 m
Die area                                        59,906.2 um2          59,906.2 um2          59,906.2 um2
Mutants (all, control)                          90%, 85%              90%, 85%              90%, 85%
DRC                                             0 judged              0 judged              0 judged (80,651
                                                                                            stock markers)
=============================================== ===================== ===================== =====================

The layout's own cells in 1.1 (``make unit-report``): 3,408 hold buffers (645 on scan inputs, 60 on
SRAM inputs, 2,120 on flop data inputs, 583 on other gate inputs), 7,916 setup and slew repair cells,
1,456 clock tree cells and 354 port buffers; release 1.0 had 13,945 (9,666, 2,537, 1,331, 411),
13,610, 1,552 and 357. Placed worst slack before repair is -35.0 ps (1.0: -66.2 ps). The sign-off
command counts 119,731 placed cells where the unit report counts 119,744 with the 13 SRAMs.

Hold correlation on release 1.1
-------------------------------

``make hold-correlation SIGNOFF_RUN=build/signoff/record`` in the clean checkout (``corr-12``) compared
46,989 endpoints of ``run-r``'s ECO session with ``signoff-9`` at FF. Among the 8,388 endpoints under
20 ps in the flow, sign-off read at most 3.42 ps worse (1.7 ps at the 0.1% point; the worst of them are
SRAM data inputs near 19 ps), and the worst endpoint read +8.42 ps in the flow and +8.33 ps at
sign-off. The input ports' 8 ps and the ECO stage's 4 ps therefore still cover the gap. ``corr-11``
compared ``run-l`` with ``signoff-7`` in the same way: at most 1.9 ps, worst +6.99 against +6.93 ps.

Release run
-----------

``signoff-10`` was ``make signoff`` from a clean checkout at ``9aede56``, with the locked files beside
it. The checkout rebuilt the same DEF and GDS again (GDS sha256 beginning ``ca8777201ca00dfc``), the
project's own checks passed on that build before the sign-off command started (chain list and scan
shift, four-state reset on the RTL and the netlist, pin table against the DEF and the LEF, Vt mix 7.80%,
register file, M7 reservation, floorplan), and the command gave under ``--release``::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsinchu_reg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled ``signoff-9``'s in ``runs/signoff.csv``. The only row in ``signoff/pending`` was
then the project's own DRC coverage row, which the command does not read; it was removed once the draws
reached 90% of the windows (``runs/drc_draws_1_1.rst``).

Release 1.0 rebuilt from its commit
-----------------------------------

Run ``rebuild-10`` is a clean clone of the repository checked out at release 1.0's commit ``8399e5b``,
with an empty build folder, built by that commit's ``make views`` (synthesis, the layout with its ECO
stage, the GDS and the hand-off views) in 9 min 3 s beside the DRC draws of this release. Nothing in the
checkout was changed. It gave the figures of ``route-10``:

================================================ ==================== ====================
Figure                                           ``route-10``         ``rebuild-10``
================================================ ==================== ====================
Placed worst setup slack / TNS before repair     -66.2 / -20,524 ps   -66.2 / -20,524.3 ps
Flow setup / hold after the ECO stage            +6.9 / +9.4 ps       +6.9 / +9.4 ps
Global-route overflow (gcell edges), router DRC  319, 0               319, 0
Design area                                      38,417 um2           38,417 um2
Cells (unit report, SRAMs counted)               137,205              137,205
Hold buffers / setup and slew repair cells       13,945 / 13,610      13,945 / 13,610
================================================ ==================== ====================

Then ``signoff run signoff/hsinchu_reg.toml --only slack -j 2`` of that commit's configuration passed its
42 items with setup +12.9 ps and hold +9.3 ps (``figures: period_ns=0.741 setup_slack_ns=0.012862
hold_slack_ns=0.009288``), the figures of ``signoff-5``. A first try of it with ``-j 4`` beside eight DRC
draws was ended by the machine running out of memory and is not counted. The complete sign-off was not
run on it, and its GDS was not compared with release 1.0's: the build folders of ``signoff-4`` and
``signoff-5`` had been removed to free disk for the draws.

What was not run
----------------

- DRC on every window: 61 of the 630 windows were never run. Fourteen draws and the record run ran 462
  (73.3%), and 35 more draws, chosen by the windows they add, brought the union to 569 (90.3%), the 90%
  aimed at (``runs/drc_draws_1_1.rst``). The release run's own draw added none.
- The hold buffers on flop data inputs (2,120 against 1.0's 1,331) were traced later, on this release's
  database (``trace-11`` in ``runs/hold_repair.rst``), and were not removed.
- The complete sign-off of release 1.0 rebuilt from its commit (above: synthesis to views and the slack
  check only).
