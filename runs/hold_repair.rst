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

Not done
--------

The data-input and logic-gate hold buffers rose (1,331 to 2,518 and 411 to 646). They sit mostly on the
core's result registers (``u_csr.u_core.hold_pose``, ``u_row_warp.sweep_pose``) and the input FIFOs,
behind clock gates whose subtrees arrive later than their launching flops; the tree's balancing of gated
branches was not changed. The correlation was measured on release 1.0 and is repeated on 1.1 in
``runs/release_1_1.rst``.
