Trial synthesis and the lane count
==================================

The full RTL was synthesized at the slow corner with LVT cells alone, at
one, two and three lanes (``make synth LANES=N``, high effort), on the RTL
of the first integration. The table gives the synthesized netlist.

====== ======== ========== ======================= ==============================
LANES  Cells    Registers  Standard-cell area um2  Synthesis estimate at 741 ps
====== ======== ========== ======================= ==============================
1      82,032   17,707     12,366                  met, +1 ps
2      105,278  21,661     15,803                  missed by 1 ps
3      132,987  25,615     19,571                  met, +4 ps
====== ======== ========== ======================= ==============================

By unit at two lanes the lanes came to about 16,300 cells each, the
solver to 19,900 (the plan had 11,000), and the reference strip and the
moving band to 28,500 together (the plan had 10,000 for them with the
input unit). The strips carry about 6,900 registers of window, decode and
queue state, and the SRAM wrappers 1,664 capture flops.

Decision
--------

One lane comes nearest the specification's 85,000 placed cells (about
96,000 expected after placement), but a 640-pixel row then takes 640
cycles and a subframe fits only four iterations, against the nine of the
specification's throughput goal (``subframe_iterations`` at least 9). Two
lanes meet that goal (320 cycles a row, measured in the workload run), so
``LANES`` stays at 2. The placed cell count is therefore well above
85,000 (see ``first_route.rst``), and this stands as an open item in the
README.
