First route of the full netlist
===============================

Run ``first-route`` took the first full netlist (commit ``81404e4``, two
lanes) from synthesis through detailed routing with ``make route`` on eight
threads, in about six minutes. Its database is not kept. The figures below
were read from the stage logs of that run.

Floorplan
---------

The floorplan script sized the core from the scan netlist::

    floorplan: core area = (cells 17652.2 + macros 18258.2) / 0.63 = 57000.6 um2
    floorplan: core 292.41 x 194.94 um (aspect 1.500), utilization 63.00%
    floorplan: die 296.73 x 199.26 um, margin 2.16 um

The cell area is 1.8 times the 9,800 um2 of the plan, because the scan
netlist holds about 21,700 flops against the plan's estimate, so the core
is 28% larger than the plan's 44,540 um2.

Placement
---------

At placement, before timing repair, the worst setup slack at SS was
-39.9 ps (TNS -1,514 ps) on the reference strip's output queue, with hold
at -18.6 ps. SLVT cells were 15% of the placed cells.

Routing
-------

After the clock tree (``clk`` +2.4 ps) and repair on global-route
parasitics, the routed design had no router violation and 415 gcell edges
over capacity in the first global route. On extracted wires, ``clk`` had
+20.5 ps and hold +9.2 ps, but the path-delay group missed by 32.8 ps (TNS
-12.7 ns)::

    Startpoint: scan_en (input port)
    Endpoint:   ... (rising edge-triggered flip-flop clocked by hclk)
    Path Group: path delay

The flow constraints leave ``scan_en`` free, so the port took the clk-based
input delay and the 741 ps crossing bound into every ``hclk`` register.
``scan_en`` changes only at the 10 ns shift clock, and sign-off holds it at
a fixed value in each mode. The flow constraints now bound ``scan_en`` into
``hclk`` registers by the fabric period, with that reason written above the
line (commit ``e7027a6``). The sign-off constraints are unchanged.

============================  ==============  ================
Figure                        ``81404e4``     ``e7027a6``
============================  ==============  ================
Routed WNS, all groups        -32.8 ps        +22.5 ps
Routed TNS                    -12,708 ps      0
Routed hold                   +9.2 ps         +9.6 ps
Router violations             0               0
============================  ==============  ================

The ``e7027a6`` column comes from run ``route-3`` (commit ``ce9b97f``,
which changed only the testbench).

Not checked in this run: GDS, sign-off checks other than the early ones,
and the hand-off views.
