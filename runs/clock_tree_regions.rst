Clock trees inside the regions
==============================

``signoff-7``, the record run of ``run-l``, failed one item: the clock slew at TT, 60.73 ps against
the limit of 60 ps, on ten registers of ``u_coef_out.g_entry[0]`` (``runs/release_1_1.rst``). This
record follows the cause and the runs ``run-m`` to ``run-r`` that fixed it. Every run is the layout
flow from the same synthesis netlist in the working build; figures are the flow's own, at SS unless
named, from ``make clock-report`` and a session that read every register clock pin's slew on the ECO
stage's extracted wires.

Cause
-----

The floorplan makes two regions: the register file's fence (``EXCLUSIVE``) and the coefficient output
unit's region (``INCLUSIVE``), each with a group of the unit's own cells. Reading ``run-l``'s routed
database showed:

- No cell outside a group stood inside either region: the legaliser keeps every cell that is not a
  member out of a region, ``INCLUSIVE`` ones too. The cells in the rows along the regions' edges
  included 78 tree buffers of the gated clocks, 75 of them the register file's.
- Every leaf buffer behind the coefficient unit's five clock gates stood at the region's top edge
  (y 79.9 to 81.9 um), 13 to 47 um from the middle of its registers (y 31 to 72 um). The gates
  themselves stood at y 48 to 55 um and drove 26 um to their root buffers, also on the edge; the
  gates' output slew was up to 99.6 ps at SS.
- In ``run-m`` the tree stage added each new buffer inside a region to its group before legalisation,
  and no tree buffer was inside a region at that point: the tree builder itself keeps its buffers out
  of the regions. The fence's gated trees had their root buffers on its edge in the same way.

Runs
----

=========  ==================================================================  ===========  ===========  ===========  =============
Run        Change                                                              Placed WNS   Flop skew    Worst flop   ECO setup /
                                                                               (ps)         SS (ps)      clock slew   hold (ps)
                                                                                                         SS (ps)
=========  ==================================================================  ===========  ===========  ===========  =============
``run-l``  release 1.1 candidate                                               -35.0        38.0         65.0         +20.6 / +7.0
``run-m``  every stage adds the buffers inside a region to its group           -39.4        42.1         63.0         +20.1 / +6.9
``run-n``  as ``run-m``, and each tree buffer whose loads all lie in one       -39.4        39.3         39.2         +19.5 / +6.9
           group moves to their middle and joins it
``run-o``  as ``run-n`` without the placement stage's call                     -35.0        53.7         not read     +20.3 / +6.8
``run-p``  only the buffers behind a gate in a region move                     -35.0        66.3         not read     +19.7 / +8.9
``run-q``  as ``run-p``, with the buffers that a gate drives at the gate       -35.0        71.9         not read     +19.7 / +8.0
``run-r``  the regions are lifted while the tree is built and restored after   -35.0        30.7         40.9         +19.2 / +8.4
=========  ==================================================================  ===========  ===========  ===========  =============

Flop skew is the spread of the 20,890 ``clk`` registers' latency; SRAM clock pins are not in it, and
their slew (63 to 64 ps at SS in every run, on the macros' own BUFx4) is not in the register column.
The sign-off slew item counts the 21,866 register pins and leaves out the 13 SRAM clock pins.

- ``run-m``: the placement stage's call kept the coefficient unit's output buffers at their pins with
  the logic ahead of them outside the region, and the reset's path to ``coef_valid`` read -39.4 ps
  before repair (+5.8 in ``run-l``). The placement stage no longer calls it. The leaf buffers did not
  move, since none was inside a region.
- ``run-n`` fixed the slew but also moved buffers of the trees ahead of the gates (all of whose loads
  were gates in the fence), and ``run-o`` showed that without the placement stage's call: flop skew
  53.7 ps.
- ``run-p`` and ``run-q`` moved only the buffers behind the gates. The gated branches were then early
  against the rest of the tree, which had been balanced with them on the edges: skew 66.3 and 71.9 ps.
- ``run-r`` takes the regions and their groups off before the tree builder runs and puts them back
  after it, with each tree buffer that it placed inside a region added to that region's group. The
  tree and ECO stages also add each repair buffer inside a region to its group.

``run-r`` in detail
-------------------

=============================================== ===================== =====================
Figure (flow, SS unless named)                  ``run-l``             ``run-r``
=============================================== ===================== =====================
Coefficient leaf buffers' distance to the        13.1 to 46.7 um       0.3 to 4.3 um
middle of their registers
Flop clock latency ``clk``                       312.5 to 350.5 ps     287.6 to 318.4 ps
Flop clock latency ``hclk``                      225.1 to 246.8 ps     178.7 to 198.6 ps
Flop skew ``clk``, SS / FF                       38.0 / 32.5 ps        30.7 / 26.6 ps
Worst register clock slew                        65.0 ps               40.9 ps
Worst clock-tree slew at FF                      not read              49.1 ps
Hold buffers (flop data, scan, logic, SRAM)      3,897 (2,518, 720,    3,408 (2,120, 645,
                                                 646, 13)              583, 60)
Setup and slew repair cells                      7,614                 7,916
Clock tree cells                                 1,542                 1,456
Cells (``make unit-report``)                     120,424               119,744
Global-route overflow, last round                334 tracks            273 tracks
=============================================== ===================== =====================

In ``run-r`` no tree buffer of a gated clock stands in a row along a region's edge. The buffers in
those rows are 63 ``rebuffer``, 52 ``load_slew`` and 2 hold buffers of the repairs and 32 output port
buffers, beside the neighbouring units' own cells; which of them the legaliser moved out of a region
was not traced. SRAM input hold buffers rose from 13 to 60,
as the registers now arrive earlier against the SRAMs' 30 ps lead.

``signoff-quick-r`` ran ``signoff run --only clocks,slack`` on ``run-r``'s design in the working build,
whose DEF and GDS a clean checkout rebuilt byte for byte. Slack passed all 63 items: setup +25.4 ps at
SS and hold +8.3 ps at FF and +12.8 ps at TT in ``func``, setup +413.1 ps in ``shift`` and ``capture``.
Every clock item passed: the register clock slew at TT is 31.4 ps in each mode (worst on
``u_csr.u_core.hold_outside[24]``, no pin over 60 ps) against 60.73 ps in ``signoff-7``, and the port
skew of ``clk`` is 8.5 ps at SS (15.9 ps in ``signoff-7``, limit 37.1). The one failed item of that run
was the pending row of the slew, which the run still read and which nothing failed under any more; the
row has since been taken out. The release's record run is in ``runs/release_1_1.rst``.
