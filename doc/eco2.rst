ECO2: spare cells and leakage recovery
======================================

Release 1.3 is release 1.2 with one layout ECO, ECO2, made on 1.2's routed
database. It changes no function. It places spare cell groups over the
standard-cell area, so that a later fix can be made in the metal layers
alone, and it takes back standby leakage by raising the threshold of cells
that have slack, by downsizing, and by removing hold buffers that the
routed design does not need. The outline, the pin-out, the clock tree, the
power grid on M8 and M9 and the place of every 1.2 cell that stays are
those of 1.2. The spare cells are described in the specification (section
Spare cells).

Releases 1.1 and 1.2 stay buildable byte for byte. ECO2 edits no RTL,
testbench, model, flow script, constraint or ECO1 file. Its stage, settings
and make targets are in ``eco/``, and the function of 1.3 is 1.2's
patched RTL, model and testbench. The RVT cells are read only where 1.3
needs them: in the stage's session, 1.3's views and reports, its GDS merge
and its own checks.

Stage
-----

``make eco2`` runs ``eco/eco2/layout.tcl`` on ``7_eco1.odb`` with 1.2's
extraction, in this order:

1. Every 1.2 cell is noted and locked, and the fillers come out. The cells
   that drive a clock net (the timer's list of clock nets), the port
   buffers, the clock gates, the tie and tap cells and the SRAMs are held.
2. The spare groups are placed in free sites.
3. SLVT cells go to LVT one at a time, the largest first. A swap stays only
   where every path through the cell keeps the setup target plus 1 ps and,
   for a flop, its inputs keep the hold margin plus 1 ps.
4. LVT cells go to RVT in passes of falling slack (200 ps down to 11 ps).
   After each pass, the cells of that pass on paths under the target are
   put back, with the least leakage saved per picosecond first.
5. Cells with 70 ps of slack or more go one drive strength down, where the
   output slew stays under 200 ps. The cell keeps its lower left corner, so
   it fits in its old outline.
6. The constraints are read again, since the port budgets count from the
   registers' clock arrivals, which the swapped flops move. Hold buffers on
   register data inputs then come off from the D pin's end of each chain,
   where the earliest path into the pin keeps 5 ps of hold at FF and SS in
   the functional, capture and shift modes, and where the chain's source
   has 15 ps of setup room for the D pin's new wire.
7. Legalisation with every start cell locked. The stage stops if a start
   cell moved.
8. Wires come off every net whose pins changed (the sources of removed
   chains, the nets of downsized cells, the spares' tie nets and the clock
   leaves that the spare flops joined), and only those nets are routed.
   The threshold swaps are taken back while the router runs and made again
   after it. The router takes a cell of another master as changed and
   joins its pins anew, which on the first candidate moved the pin stubs
   of 51,124 nets that the ECO had not touched.
9. Fill, then extraction in OpenROAD with the platform's via resistances,
   which reads as sign-off's extraction does. The router's own extraction
   read the first candidate's setup as +10.0 ps where sign-off read
   +2.3 ps: the weaker RVT drivers see its higher wire capacitance and the
   vias' resistance.
10. Recovery on those extracted wires by threshold swaps alone, which keep
    every wire: setup paths under +13 ps step back to a faster flavour,
    RVT first, and hold paths under 2 ps in any mode get a faster
    capturing flop or slower data cells. The stage stops if setup, hold or
    the slew and capacitance limits end worse than their bounds.

The swaps aim at +10 ps at SS on 1.2's extraction, and the recovery
holds every path to +13 ps on the final extraction, which reads as
sign-off's does. On the first candidate the flow's constraints read the
worst path 4 ps under sign-off's on the same extraction, so +13 ps in the
session leaves the specification's +12.9 ps at sign-off with that in
hand. The hold margin of the swaps and the removal is the flow's 4 ps,
which covers the gap between the flow's own extraction and sign-off's (at
most 3.4 ps worse on any endpoint under 20 ps in release 1.1). On the
final extraction that gap is gone, and the recovery holds 2 ps, while the
flow's constraints take the input ports' hold budgets 8 ps early besides.

XOR2 and XNOR2 cells stay out of RVT. The kit's RVT view at FF lacks their
A-to-Y arc, and the timer would pass that arc by at the fast corner.

Threshold swaps need no new wire. ``make eco2-vt-lefs`` compares the kit's
three cell LEFs: all 212 cells have the same class, size, site, pins, pin
shapes and obstructions in RVT, LVT and SLVT, and only the implant layer
is named by flavour.

Results
-------

The figures come from run ``eco2-b`` (``make eco2`` and its checks in the
working build at ``d87e252``), and the sign-off figures from
``signoff-15``. ``runs/eco2.rst`` holds the record.

============================== ======================= =======================
Figure                         1.2                     1.3
============================== ======================= =======================
Standard-cell leakage, TT      321.68 uW               125.19 uW (38.9%)
Standard-cell leakage, SS      2,612.81 uW             1,127.51 uW (43.2%)
Function cells                 119,770                 117,812
Spare cells                    0                       1,118
RVT / LVT / SLVT cells         0 / 110,428 / 9,342     74,361 / 42,143 / 2,426
Hold buffers on data inputs    2,120                   162
Sign-off setup at SS           +25.4 ps                +13.1 ps
Sign-off hold at FF            +8.3 ps                 +2.8 ps
Power on ``workload``          146.58 mW               144.64 mW (estimates)
============================== ======================= =======================

Cells and nets
--------------

The stage's list of changed cells (``7_eco2_cells.txt``) gives 1,118
added (the spares), 1,958 removed (hold buffers), 78,406 swapped to
another flavour and 1,986 resized. No 1.2 cell moved. The stage routed
4,600 nets again, and sign-off's ``frozen`` check counts 7,059 nets
rerouted, the removed buffers' nets and the new tie nets among them.

Hand-off
--------

1.3's views are written like 1.2's, each from a session that reads the
RVT view of its corner ahead of the release's script and stops if a cell
has no timing view. ``build/hsinchu_reg_eco2/views/`` adds the spare list
``hsinchu_reg_spares.txt`` (instance, master, group and place), which the
spare check writes only when it passes.
