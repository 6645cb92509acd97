Hold repair
===========

Release 1.0 (``route-10``) held 13,945 hold buffers, a tenth of its cells. Three causes were found in the
scripts and the reports, and each was fixed where it arose. The runs named below are layout runs of the
flow at the commit given in ``runs/README.rst``. ``run-l`` was the first 1.1 candidate, the routed
design of ``run-k`` with the ECO stage aiming setup at 20 ps; release 1.1 is ``run-r``, which builds the
clock trees inside the floorplan's regions (``runs/clock_tree_regions.rst``).

Results
-------

Hold buffers are counted by ``make unit-report``, which follows each chain of hold buffers to the pin it
ends on.

==================================== ==================== ==================== ====================
Figure                               1.0 (``route-10``)   ``run-l``            1.1 (``run-r``)
==================================== ==================== ==================== ====================
Hold buffers                         13,945               3,897                3,408
on scan inputs                       9,666                720                  645
on SRAM inputs                       2,537                13                   60
on flop data inputs                  1,331                2,518                2,120
on logic gate inputs                 411                  646                  583
inserted behind the tree             7,805                429                  474
inserted at global route             4,562                3,308                2,851
inserted by the ECO stage            1,576                160                  83
Flow hold at FF after the ECO        +9.4 ps              +7.0 ps              +8.4 ps
==================================== ==================== ==================== ====================

Scan chains stitched before the tree
------------------------------------

The chains were stitched by location after the first global placement, when no clock tree existed, so
neighbours in a chain often hung on different leaves of the tree. At FF a scan flop's clock-to-QN is about
30 ps and its SI hold is up to 12 ps, so with the 8 ps hold uncertainty and the old 10 ps margin a leaf
change of 20 to 40 ps needed several buffers.

The tree stage now stitches the chains again (``restitch_scan_chains`` in ``flow/scan.tcl``). Flops are
grouped by the net of their clock pin, the clk chains take whole leaves from west to east in the lengths
the first stitch gave them, and each chain visits its leaves up the west half and down the east half of
its strip. Each chain keeps its ports, its length and so the polarity of its scan_out driver, and a first
synchronizer stage still never ends a chain. In ``run-k`` 20,751 of the 21,862 flops follow a flop of
their own leaf::

    scan: restitched by clock leaf, 20304 scan inputs moved, 20751 of 21862 flops follow one on their own leaf

The chain list is now written by the tree stage, and ``make scan-shift`` and the chain-list check read it
with the routed netlist. Scan-input hold buffers fell from 9,666 to 719.

SRAM inputs
-----------

The macro's view asks 50 ps of hold on every input at every corner, while its drivers' clock-to-output
at FF is about 30 ps. In 1.0 each macro's clock pin hung on the leaf of its nearest register through a
buffer of its own, which put it after its drivers (clock report at FF: flops 198.8 to 224.8 ps, SRAM
clock pins 238.1 to 254.8 ps). Every write, address and enable pin then needed about 60 ps of delay.

The tree stage now moves each macro's clock buffer up the tree, one level at a time, until the macro's
fast-corner arrival leads the registers' mean by 30 ps. In ``run-k`` the registers arrive at 196.3 ps on
average at FF by the tree stage's estimate and the macros at 141.2 to 165.5 ps, four or five levels above
their leaves::

    cts: registers of the macros' clock arrive at 196.3 ps on average at FF, macro target 166.3 ps
    cts: u_mov_band.u_sram0.u_macro clk 5 levels above the leaf on clknet_4_10_0_clk, 151.4 ps at FF

The lead costs the write paths setup time at SS, which they had to spare once the hold buffers came off
them; sign-off's setup figures are in ``runs/release_1_1.rst``. SRAM-input hold buffers fell from 2,537
to 13.

Hold margin
-----------

Hold repair behind the tree and at global route aimed at 10 ps on top of the 8 ps uncertainty, on
estimated wires. The margin is now set from the measured gap between the flow and sign-off.

``make hold-correlation`` compares each endpoint's hold slack in the ECO stage's session (both corners,
extracted wires, flow constraints) with sign-off's at FF in ``func``. On release 1.0 (``corr-10``, the
routed database of ``signoff-5`` against its ``timing/func/FF``) it compared 46,989 endpoints:

================================================ =========================================
Sign-off minus flow, hold slack                  ps
================================================ =========================================
All endpoints: minimum, 0.1%, 1%, median         -11.05, -7.71, -4.31, -0.51
Endpoints under 20 ps in the flow (9,016)         -7.54 minimum, -1.84 at 1%
The same, without the data inputs' registers      -7.11 minimum (one), -3.21 at 0.1%, -1.53 at 1%
================================================ =========================================

Sign-off read hold from the stream and AHB-Lite inputs up to 7.5 ps worse than the flow, and every other
endpoint but one within 3.2 ps at the 0.1% point. So the flow's constraints take the input ports' hold
budgets 8 ps early (``constraints/flow.sdc``), and the ECO stage keeps 4 ps of hold on extracted wires.
The worst endpoint of 1.0 read +9.4 ps in the flow and +9.3 ps at sign-off. On release 1.1
(``corr-11``, ``run-l`` against ``signoff-7``) sign-off read the endpoints under 20 ps at most 1.9 ps
worse than the flow, and the worst endpoint +6.93 ps against the flow's +6.99 ps.

Behind the tree the repair now mends only misses beyond 10 ps on the placement's estimate, and at
global route it aims at 0 ps. The router's repair pads ends that meet a margin narrowly by several ps of
its own (on ``run-f``'s routed design, with the worst end at +8.1 ps, a margin of 4 ps added 581 buffers,
0 ps added 178 and -4 ps none), so a negative margin behind the tree leaves the ends that the estimate
shows meeting alone. Most hold buffers are now placed at global route, after setup repair there, and the
ECO stage adds few (160 in ``run-l``). Putting the global-route margin at -2 ps instead (``run-i``) moved
2,479 buffers into the ECO stage, whose own routing then took 5 ps of setup back.

Hold buffers on flop data inputs
--------------------------------

The data-input hold buffers rose from 1,331 in 1.0 to 2,120 in 1.1 while every other class fell. ``make
hold-trace`` (``scripts/hold_trace.tcl`` and ``scripts/hold_stages.py``) follows each chain of hold
buffers that drives a register's D pin back to the cell or port ahead of it. On the ECO stage's database
and extraction it times the earliest path into the D pin at both corners, in the flow's constraints and in
the capture and shift modes as the ECO stage reads them, and keeps the mode and corner where the path
would have the least slack without the chain's delay (slack less the delay from the chain's first input
to the D pin, an estimate that leaves the loads as they are). It then names the stage whose DEF first
holds each buffer. Run ``trace-11`` is ``make hold-trace`` on the working build of ``run-r`` (whose
``6_eco`` DEF is identical to that of ``signoff-10``'s clean checkout); run ``trace-10`` is the same
script on ``rebuild-10``, release 1.0 rebuilt from its commit, with that commit's ``constraints/flow.sdc``.

========================================================= ==================== =====================
Figure                                                    1.0 (``trace-10``)   1.1 (``trace-11``)
========================================================= ==================== =====================
Register D pins behind a hold chain                       930                  1,114
Hold buffers on those chains                              1,331                2,120
Mode of the lowest slack without the chain                func 898, capture 32 func 1,113, capture 1
Corner of it                                              FF for all           FF for all
Startpoint a register / an input port                     903 / 27             950 / 164
Median chain delay                                        11.8 ps              20.8 ps
Median slack without the chain                            +13.6 ps             +14.7 ps
Endpoints keeping 4 ps or more without the chain          827                  922
Buffers placed behind the tree / at global route / by ECO 315 / 747 / 269      289 / 1,777 / 54
Of those, on chains their path needs (under 4 ps without) 104 / 147 / 4        159 / 479 / 1
Required time less launch clock arrival, median           -0.9 ps              +1.8 ps
The same, 90% and maximum                                 7.2 / 22.1 ps        7.9 / 13.5 ps
========================================================= ==================== =====================

No chain shares its nets with other loads beyond nine 1.1 endpoints (four buffers), so the slack without
the chain is that of the path the chain was put on. By unit, 1.1's chains lie in ``u_csr`` (464
endpoints, 936 buffers, median slack without them +11.7 ps), ``u_row_warp`` (222, 425), the lanes (144,
256), ``u_mov_band`` (94, 230), ``u_input`` (119, 152), ``u_ref_strip`` (34, 54), ``u_reduce`` (20, 40)
and ``u_solver`` (17, 27).

What the trace shows:

- The capture clock does not lead the launch clock by much: the required time less the launch clock's
  arrival, which holds the capture clock's lead, the hold time and the 8 ps uncertainty, has a median of
  1.8 ps. The earlier reading of this record, that the chains sit behind gated subtrees arriving later
  than their launching flops, is not borne out by these figures.
- Most of the buffers are not needed by the routed design in any mode: 922 of the 1,114 endpoints (1,481
  of the 2,120 buffers) would keep the ECO stage's 4 ps margin without their chains, by the flow's timer.
- 1,777 of the 2,120 were placed by the repair at global route. Its log of ``run-r`` shows 29 endpoints
  missing hold there (worst -5.0 ps, total -46.9 ps) and 2,851 hold buffers inserted, of every class,
  with the worst end at +8.4 ps after it. The router's repair pads ends that meet a margin of 0 or more
  narrowly (described above), and on the global route's estimate the data paths read lower than on
  the extracted wires.
- 164 of 1.1's endpoints start at an input port, against 27 in 1.0: the flow's constraints take the input
  ports' hold budgets 8 ps early since 1.1.

So the cause is the padding of the repair at global route, on an estimate that reads hold lower than the
extraction, not the clock tree. A later release could take out the chains whose path keeps the margin
without them, on extracted wires in every mode (the ECO stage would then need to check setup and slew
after each removal), or repair only the ends that miss at global route and let the ECO stage pad. The
second was tried with a margin of -2 ps in ``run-i`` and moved 2,479 buffers into the ECO stage, whose
own routing then took 5 ps of setup back. Neither was done for 1.1: it changes the layout, and release
1.1 is signed off on ``run-r``.

Not done
--------

The logic-gate hold buffers rose too (411 to 583) and were not traced; the trace covers register D pins
only. The correlation was measured on release 1.0 and is repeated on 1.1 in ``runs/release_1_1.rst``.
