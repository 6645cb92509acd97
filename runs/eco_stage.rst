ECO stage, first run
====================

The flow ends with an ECO stage on the routed database (``flow/eco.tcl``,
``make eco``). It reads ``5_route.odb`` with the route stage's extraction
at the slow and fast corners and reports what is left: setup slack under
0 ps, hold slack under 5 ps, and slew, capacitance and fanout violations.
When nothing misses it copies the routed design to ``6_eco`` unchanged.
Otherwise it takes the fillers out, repairs, places the new cells, routes
the changed nets, fills the rows again, extracts and reports. The hold
repair that ``route.tcl`` ran after extraction up to ``route-9`` is now
this stage's work. ``final.def``, ``final.v``, the views and the own
checks read ``6_eco``.

Run ``eco-1`` is the stage on ``route-10`` (commit ``ab915f1``). The
routed design missed hold by 5.7 ps at FF, at an SRAM write-data input:

=================================== ================= ==================
Figure                              Routed (5_route)  After ECO (6_eco)
=================================== ================= ==================
Worst setup slack, SS (ps)          +7.0              +6.9
Worst hold slack, FF (ps)           -5.7              +9.4
Hold TNS (ps)                       -5.7              0
Slew, capacitance, fanout misses    0                 0
Standard-cell area (um2)            38,325            38,417
Router DRC violations               0                 0
=================================== ================= ==================

From the stage's log::

    eco: routed design, setup 7.0 ps, hold -5.7 ps, 0 slew, 0 capacitance and 0 fanout violations
    [INFO RSZ-0046] Found 11 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -5.738 |  -5.738 | u_mov_band.u_sram2.u_macro/wd_in[124]
        final |       8 |    1576 |            0 |    +0.2% |   9.415 |   0.000 | g_lane\[1\].u_lane.jacobian_a_4\[34\]$_DFF_P_/SI
    eco: after the ECO, setup 6.9 ps, hold 9.4 ps, 0 slew, 0 capacitance and 0 fanout violations

Eleven endpoints missed, but the repair inserted 1,576 hold buffers,
because it also pads endpoints that meet hold by less than its own
allowance for coupling and variation, most of them scan inputs. The
router cleared the 68 violations of its first pass in five passes.

Run again on its own output (``6_eco`` copied in as ``5_route`` in a
scratch folder), the stage printed::

    eco: routed design, setup 6.9 ps, hold 9.4 ps, 0 slew, 0 capacitance and 0 fanout violations
    eco: nothing to repair, the routed design is saved unchanged

and its DEF was byte-for-byte the input's.
