Long paths at placement
=======================

The specification asks for placed timing at SS, with scan flops, clock
gates, 5% OCV and 22 ps uncertainty, within about 5% of the 741 ps period,
so a worst setup slack no worse than about -37 ps before repair. Runs
``route-3`` to ``route-8`` read the placed worst paths
(``place_worst_paths.rpt`` and ``place_worst_path.rpt`` of each layout)
and fixed their causes in the RTL. Every change kept the twelve testbench
runs passing with unchanged cycle counts (``FIGURE row_cycles 320.00``,
``FIGURE turnaround_cycles 222``), and the unit benches and model tests
passing.

Runs and figures
----------------

========== ============ ============ =============== ===================================================
Run        Commit       clk WNS      Path-delay WNS  Worst placed endpoint (group clk)
========== ============ ============ =============== ===================================================
route-3    ``ce9b97f``  -48.5        -10.4           ``g_lane[1].u_lane.g_sum[23].carry``
route-4    ``a5b3da6``  -57.9        -134.3          ``u_ref_strip.decode_macro_high[0]``
route-6    ``b21f5fc``  -64.3        +13.1           ``u_ref_strip.request_data[4][22]``
route-7    ``67fe2fb``  -17.9        +54.2           ``u_row_warp.turnaround_max[11]``
route-8    ``cb738ef``  -17.9        +54.2           ``u_row_warp.turnaround_max[11]``
========== ============ ============ =============== ===================================================

The path-delay group holds the paths from the ``rst_n`` and ``hresetn``
ports, which the constraints bound by one period.

Causes and fixes
----------------

``route-3`` was led by the lane accumulator's carry flop, at the end of a
20-bit ripple of full adders::

    g_lane[1].u_lane.g_sum[23].low[0]/QN ... 12 x FAx1 ... NOR2x1 -> g_sum[23].carry/D
    -48.5   slack (VIOLATED)

The low half's adder became a carry-select adder (``a5b3da6``), and later
5-bit carry-select blocks with the high half counting up or down
(``3876dd9``). The lanes then left the worst paths, but ``route-4`` showed
that small RTL changes move other paths by 30 to 60 ps, since synthesis
and placement build them anew. ``route-4`` was led by the reference
strip's read decode (an OR2 with a fan-out of 44, an adder and four AO32
levels), the row-warp unit's 40-bit warp sums (-55 ps), and paths from
``rst_n`` through the test-mode reset bypass into the synchronous reset
tree (-134 ps in the path-delay group).

Between ``route-4`` and ``route-7`` these changes followed, each on one
cause read from the reports:

============ ===================================================================== ==================
Commit       Change                                                                Path, before/after
============ ===================================================================== ==================
``849c2ed``  Strip lane decode worked out at the group queue's input, word phase   -57.9 / out of
             by a table                                                            the 20 worst
``ddb9504``  Warp sum steps decoded a cycle ahead, sums in carry-select halves     -55.1 / -23.8
``b57d997``  Lane roll entry's second product a stage earlier                      -55.6 / -33.2
``b21f5fc``  Coefficient FIFO accepts on ``coef_ready`` alone; the port's valid    -46.9 / gone
             stays gated by the raw reset
``e7f2c53``  Strip store queue head's macro writes held as one-hot flops           -64.3 / +18.5
``2a57959``  Strip fill's source macros decoded a cycle ahead                      -15.1 / -9.2
``908f169``  Band write data loaded whenever a word waits                          -29.3 / +216.1
``6928fd0``  Lane roll entry's two products both in stage 1                        -32.1 / +64.1
``67fe2fb``  Row step added in carry-select halves                                 -30.5 / -1.4
============ ===================================================================== ==================

In ``route-7`` the worst placed path is a 16-bit compare of the row-warp
unit's turnaround maximum (-17.9 ps), then the strip's word-queue count
(-16.1 ps) and the solver's multiply-add partial sums (-11.6 ps). Routed
setup slack was +16.5 ps with no violation. ``route-8`` changed only the
flow after placement, so its placed figures are the same.

Cost
----

Synthesis gave 113,989 cells at ``67fe2fb`` against 106,934 at
``b21f5fc``. Part of the growth is in units that were not changed (the
solver grew by 1,563 cells), because synthesis chose a different build of
its own for the whole design. Its estimate of the solver's multiply path
(``operand_b`` to ``u_mac*.partial_low``) is the worst of the netlist.

Not done
--------

The reset tree's paths from ``rst_n`` pass through the test-mode bypass
selector, which synthesis builds with a term that passes ``rst_n`` even
with ``test_mode`` at 0. Their placed slack ranged from -134 ps to +54 ps
between runs. A registered reset copy for each unit would end this, but
it would move every unit's reset by a cycle, so it was left as it is.
