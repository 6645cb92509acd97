Hsinchu-REG integration notes
=============================

Hsinchu-REG is delivered as one ASAP7 hard macro, ``hsinchu_reg``, with a
fixed outline. It sits between the sensor feeder on its west side, the
full-resolution resampler on its east side and the fabric's AHB-Lite bus
on its north side. The port list, beat formats and registers are in the
Hsinchu-REG interface document. This note gives what you need to place,
connect, clock and test the block.

The outline is 298.620 x 200.610 um, fixed at RTL freeze, with the core
2.16 um inside it on every side. Every measured figure below comes from
release 1.1, the layout run ``run-r``, and was read by the make targets
named with it from ``6_eco``, the database that the ECO stage writes after
routing and the final one of the flow. The IR drop and power come from the
sign-off run ``signoff-9`` on the same design. The
figures are measurements of this layout,
not limits. Figures that rest on the SRAM's typical-only timing model or on
the 3 mW taken for each SRAM are marked as estimates.

Release 1.2
-----------

Release 1.2 is release 1.1 with ECO1, a functional change made on 1.1's
routed database. Two things change at the ports:

* ``irq`` also rises when a core reset cancels a run and ``IRQ_EN`` is
  set, because it is now the registered AND of ``IRQ_EN`` and (``DONE`` or
  ``START_CANCELLED``). 1.1 raised it for ``DONE`` alone. Your interrupt
  handler must read ``STATUS`` and clear both bits.
* Bit 127 of each coefficient beat carries the run's sum saturation flag,
  equal to that run's ``RESULT[20]``. 1.1 sent 0. The flag reads 0 in
  normal operation.

The outline, the pin-out, the placement of every 1.1 cell and the clock
tree are those of 1.1. ``make check-pins`` holds 1.2's abstract to the
pin table of 1.0. The ECO adds 41 cells and removes 2, and chain 5 of the
scan chains holds one flop more (2,985). The figures in the rest of this
note are those of 1.1 and hold for 1.2 unless the release 1.2 column of
the README's targets table gives another value.

``make eco1-views`` writes every hand-off view of 1.2 from the ECO's
database (``build/hsinchu_reg_eco1/layout/7_eco1.odb``) to
``build/hsinchu_reg_eco1/views/``, under the same names and by the same
rules as 1.1's views (see `Hand-off views`_). The GDS is
``build/hsinchu_reg_eco1/final.gds``, and the register-file, clock, pin and
unit reports lie beside it. The capture SDC of 1.2 leaves ``scan_en`` free,
as its sign-off does, so that a top-level run times ``scan_en`` into the
scan multiplexers and the clock gates' test enables at the test clock.
Because one test clock drives both clock ports in the test modes,
``scan_en``'s paths into the ``hclk`` registers are timed at the 10 ns test
period like its other paths.

Release 1.3
-----------

Release 1.3 is release 1.2 with ECO2, a layout change made on 1.2's
routed database that changes no function (``doc/eco2.rst``). The ports,
the pin-out, the outline, the clock tree and the place of every kept 1.2
cell are those of 1.2, and the scan chains are 1.2's.

Spare cells
~~~~~~~~~~~

1.3 carries 1,118 spare cells in 86 groups, so that a later fix can be
made in the metal layers alone. A group holds two NAND2, two NOR2, two
inverters, a buffer, an AOI21, an OAI21, an XOR2, a scan flop and a low
and a high tie cell, all LVT. Every standard cell stands within 25 um of a
group's centre (22.8 um at most). The spares' inputs are tied low and
their outputs are open, so they draw only leakage. Each spare flop's clock
pin is on the nearest ``clk`` leaf, so the top's clock sees 86 flop clock
pins more than in 1.2, and the spare flops are on no scan chain. The
spare list ``hsinchu_reg_spares.txt`` (instance, master, group and place)
comes with the views. A later fix names the spares it uses, and the
specification (section Spare cells) says how one is wired.

Threshold flavours
~~~~~~~~~~~~~~~~~~

1.3 holds cells of all three ASAP7 flavours: 74,361 RVT, 42,143 LVT and
2,426 SLVT (2.0%). Its GDS, LVS netlist and timing views cover the RVT
cells, and a top that reads 1.3's netlist must read the kit's RVT
Liberty and LEF as well. The views were written each from a session that
read the RVT view of its corner and stops if a cell has no timing view.
Standard-cell leakage falls from 321.7 uW to 125.2 uW at TT and from
2.61 mW to 1.13 mW at SS.

Views of 1.3
~~~~~~~~~~~~

``make eco2-views`` writes 1.3's views from
``build/hsinchu_reg_eco2/layout/7_eco2.odb`` to
``build/hsinchu_reg_eco2/views/``, under the same names as 1.2's, with the
spare list and the scan chain list, and the GDS to
``build/hsinchu_reg_eco2/final.gds``. The capture SDC leaves ``scan_en``
free, as 1.2's does. Sign-off reads 1.3's setup slack as +13.1 ps at SS
(1.2: +25.4 ps) and its hold slack as +2.8 ps at FF (1.2: +8.3 ps), so
the top has less room on the block's internal paths. 1.3's SPEF views are
the ECO2 stage's own extraction (``eco/eco2/extract.tcl``: OpenROAD with
the platform's via resistances, one RC corner, so the three files hold the
same wires), which timed the compared path exactly as sign-off's own
parasitics do. The timing models are written on it, each corner in a
session of its own: the sessions read setup +13.1 ps at SS and hold
+2.9 ps at FF (sign-off: +13.1 ps and +2.8 ps). Views written from the
router's extraction, as 1.1's and 1.2's are, read -1.0 ps and +3.6 ps
on 1.3 (``runs/eco2.rst``, views on the stage's extraction). The SRAMs'
arcs stay estimates, since their view is typical only.

Release 1.4
-----------

Release 1.4 is release 1.3 with ECO3, made on 1.3's routed database
(``doc/eco3.rst``). At the ports it changes one outcome: a result that the
fabric side had taken just before a fabric reset is sent again after the
reset, up to the fourth ``clk`` edge after the take (interface, Resets).
A ``START`` that waits behind a result starts two ``clk`` cycles later than
in 1.3. The three-lane changes of the reference strip do not apply to the
two-lane block as delivered.

In shift and capture the block now needs the test clock balanced between
its two clock pins within 10 ps (see `Clocks`_). ECO3 adds 93 cells and
removes 4, none moved, and two new flops on ``clk`` leaves join chains 4
and 6, which now hold 2,985 flops. ``make eco3-views`` writes 1.4's views
from ``build/hsinchu_reg_eco3/layout/7_eco3.odb`` to
``build/hsinchu_reg_eco3/views/`` under 1.3's names and by 1.3's rules,
with the spare list and the scan chain list. The view sessions read setup
+13.1 ps at SS and hold +2.8 ps at FF, as for 1.3.

Pins and edges
--------------

============================================= ====== ======== ===================== =========
Pins                                          Edge   Clock    Budget at the pin     Load
============================================= ====== ======== ===================== =========
``ref_*``, ``mov_*``                          West   ``clk``  300 ps in and out     5 fF
``coef_*``                                    East   ``clk``  330 ps in and out     10 fF
``hsel``, ``haddr``, ``htrans``, ``hwrite``,  North  ``hclk`` 1.25 ns in and out    5 fF
``hsize``, ``hwdata``, ``hready``,
``hreadyout``, ``hrdata``, ``hresp``, ``irq``
``hclk``, ``hresetn``                         North
``clk``, ``rst_n``                            South
``scan_en``, ``test_mode``, ``scan_in``,      South  both     25% of the 10 ns      5 fF
``scan_out``                                                  shift period
============================================= ====== ======== ===================== =========

The budgets assume that every input is driven by a ``BUFx4_ASAP7_75t_L``
and that the feeder is adjacent. An input budget is the delay that the
driving logic and the wire to the pin may use in the block's clock period,
and an output budget is what the block leaves to the receiving logic.
Every output is launched from a flop, except ``ref_ready``, ``mov_ready``,
``coef_valid``, ``hreadyout`` and ``irq``, which also pass an AND gate with
the raw reset of their domain.

Pin positions
~~~~~~~~~~~~~

The pin-out is fixed from release 1.0 on. Every pin keeps the layer and
rectangle that it has in release 1.0 (commit ``8399e5b``, layout run
``route-10``), and the pin table ``constraints/hsinchu_reg_pins.csv`` lists
each pin's direction, edge, layer and rectangle in um. Each signal pin is a
shape at the die edge, 0.024 um along the edge and 0.084 um deep, on M4 on
the west and east edges and on M5 on the north and south edges. VDD and VSS
are fourteen M9 straps each, 1.6 um wide. The floorplan places every signal
pin from the table, and ``make check-pins`` fails when the abstract differs
from it in any pin's name, layer or rectangle, so you can route your top to
the 1.0 abstract in later releases too. Release 1.1's abstract passes it.

The table below gives pin centres along the edge, y on the west and east
edges and x on the north and south edges. A bus is listed once when all
its bits lie on one edge and layer. The bits of a bus are not in index
order along the edge, so take each bit's rectangle from the pin table or
the LEF.

======================= ===== ====== ===== ==========================
Pins                    Count Edge   Layer Position (um)
======================= ===== ====== ===== ==========================
``ref_data[0..63]``     64    West   M4    y 3.372 to 30.828
``mov_data[0..63]``     64    West   M4    y 3.084 to 197.388
``ref_valid``           1     West   M4    y 27.852
``ref_ready``           1     West   M4    y 27.372
``mov_valid``           1     West   M4    y 3.276
``mov_ready``           1     West   M4    y 3.180
``coef_data[0..127]``   128   East   M4    y 18.540 to 83.532
``coef_valid``          1     East   M4    y 24.588
``coef_ready``          1     East   M4    y 24.876
``haddr[0..11]``        12    North  M5    x 227.532 to 295.212
``htrans[0..1]``        2     North  M5    x 227.436 to 235.500
``hwdata[0..31]``       32    North  M5    x 234.444 to 242.412
``hrdata[0..31]``       32    North  M5    x 234.924 to 241.740
``hsize[0..2]``         3     North  M5    x 237.708 to 238.668
``hsel``                1     North  M5    x 235.308
``hwrite``              1     North  M5    x 236.364
``hready``              1     North  M5    x 237.132
``hreadyout``           1     North  M5    x 237.036
``hresp``               1     North  M5    x 256.524
``irq``                 1     North  M5    x 236.460
``hclk``                1     North  M5    x 234.348
``hresetn``             1     North  M5    x 235.692
``clk``                 1     South  M5    x 114.444
``rst_n``               1     South  M5    x 190.476
``scan_en``             1     South  M5    x 208.620
``test_mode``           1     South  M5    x 236.844
``scan_in[0..7]``       8     South  M5    x 3.084 to 254.508
``scan_out[0..7]``      8     South  M5    x 42.732 to 254.604
======================= ===== ====== ===== ==========================

The reference stream's pins lie at the south end of the west edge,
between y 3.372 and 30.828 um, and the moving stream's data bits spread
along the whole edge, from y 3.084 to 197.388 um. The coefficient pins
take the east edge from y 18.540 to 83.532 um. The AHB-Lite pins lie in
the eastern part of the north edge. ``haddr`` spreads from x 227.532 to
295.212 um and ``hresp`` stands at x 256.524 um, and every other pin of
the group, ``hclk``, ``hresetn`` and ``irq`` included, lies between
x 227.436 and 242.412 um. The test pins are spread along the south edge.

Port budgets by mode
--------------------

The constraints hold three modes, ``func``, ``shift`` and ``capture``.
Capture holds ``scan_en`` at 0 and ``test_mode`` at 1, and applies the
100 MHz test clock to both ``clk`` and ``hclk``. Every budget is a
maximum delay, and every minimum input and output delay is 0. Each budget
counts from the clock's arrival at the block register nearest the mean
insertion delay of its clock (see `Clock insertion delay and skew`_), so
the block's own tree is not part of it.

================================== ======== =================== =================== ===================
Ports                              Clock    ``func``            ``shift``           ``capture``
================================== ======== =================== =================== ===================
``ref_*``, ``mov_*``               ``clk``  300 ps               2.5 ns              2.5 ns
``coef_*``                         ``clk``  330 ps               2.5 ns              2.5 ns
AHB-Lite and ``irq``               ``hclk`` 1.25 ns              2.5 ns              2.5 ns
``scan_in[1..7]``,                 ``clk``  185 ps               2.5 ns              2.5 ns
``scan_out[1..7]``
``scan_in[0]``, ``scan_out[0]``    ``hclk`` 625 ps               2.5 ns              2.5 ns
``scan_en``                        ``clk``  held at 0            held at 1           held at 0
``test_mode``                      ``clk``  held at 0            held at 1           held at 1
``rst_n``                          none     741 ps, no hold      10 ns, no hold      10 ns, no hold
``hresetn``                        none     2.5 ns, no hold      10 ns, no hold      10 ns, no hold
================================== ======== =================== =================== ===================

The clock periods are 741 ps for ``clk`` and 2.5 ns for ``hclk`` in
``func``, and 10 ns for both in ``shift`` and ``capture``. Each test-mode
budget is a quarter of the 10 ns period. In capture ``test_mode`` bypasses
the reset synchronizers, so the top must meet the 10 ns bound from each
reset pin. The resets have a maximum delay of one period of
their own clock instead of a clocked budget, because they are asserted
asynchronously and released through synchronizers inside the block.

Clocks
------

========= ============ ========================================================
Clock     Frequency    Notes
========= ============ ========================================================
``clk``   1.35 GHz     Core clock. The block's tree is balanced from the pin,
                       and the SRAM clock pins are on the same tree.
``hclk``  400 MHz      Fabric clock, asynchronous to ``clk``. Every crossing
                       is synchronized inside the block.
Test      100 MHz      In shift and capture mode one test clock drives
                       both ``clk`` and ``hclk``.
========= ============ ========================================================

You must treat ``clk`` and ``hclk`` as asynchronous at the top level in
functional mode. No path between the two domains needs timing outside the
block.

In shift and capture mode a test clock edge clocks the registers of both
domains, and the block's paths between them are timed for hold. They meet
it only if the test clock reaches ``hclk`` later than ``clk`` by the
difference of the two trees' mean latencies below, within 10 ps at every
corner, so that both trees reach their registers at the same mean time.
The shift and capture constraints (``hsinchu_reg_shift.sdc`` and
``hsinchu_reg_capture.sdc``) carry that difference at SS as the source
latency of ``hclk``, and the 10 ps as uncertainty between the two clocks.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-report`` measures both trees on ``6_eco``, the final
database of release 1.1 (``run-r``), with its extracted parasitics. Each
corner is loaded in a session of its own. The latency is the delay from
the clock port to the clock pin of every register and SRAM, without the
5% OCV derates and without uncertainty. Skew is the latest latency less
the earliest.

======== ====== ====== ============ ============ ============ ========= ==============
Clock    Corner Sinks  Min (ps)     Mean (ps)    Max (ps)     Skew (ps) Flop skew (ps)
======== ====== ====== ============ ============ ============ ========= ==============
``clk``  SS     20,903 219.1        301.5        318.4        99.2      30.7
``clk``  FF     20,903 126.3        181.8        194.6        68.2      26.6
``hclk`` SS     976    178.7        184.5        198.6        19.9      19.9
``hclk`` FF     976    102.0        106.9        114.9        12.9      12.9
======== ====== ====== ============ ============ ============ ========= ==============

The ``clk`` sinks are 20,890 flops and the 13 SRAM clock pins. The SRAMs
are clocked ahead of the registers that write them, so that their 50 ps
input hold needs few buffers: their pins are reached first, from 219.1 to
237.9 ps at SS and from 126.3 to 142.4 ps at FF (estimates, since their
load comes from the SRAM's typical-only model). The skew over the flops
alone is the smaller figure in the last column. The sign-off command's own
skew check counts only the registers at the ports, so it gives smaller
figures than these.

The worst skew between a launching and a capturing clock pin, as the
timer reports it, is 169.7 ps for setup and 157.1 ps for hold on ``clk``
at SS (98.7 and 92.1 ps at FF), and 123.8 and 117.2 ps on ``hclk`` at SS
(71.0 and 67.3 ps at FF). Each of these pairs ends at a clock gate's clock
pin, which sits above the branch that the gate drives, so they measure
the depth of a gated branch and not a pair of registers. The worst slew
on any pin of the tree is 85.3 ps on ``clk`` (the output of an SRAM's own
clock buffer, whose pin is not a register's) and 52.1 ps on ``hclk`` at
SS, and 49.1 and 38.9 ps at FF. The sign-off run ``signoff-9`` read the
register clock pins' worst slew at TT as 31.4 ps, against the limit of
60 ps.

The port budgets count from the clock at the block's registers, so the
top's tree must reach each clock pin of the block earlier than the top's
own registers by the mean latency above (301.5 ps for ``clk`` and 184.5 ps
for ``hclk`` at SS). You can do this by giving each clock pin that latency
as its insertion delay when the top's tree is built. The Liberty models
carry the block's latency in their clock-to-output and setup arcs.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer inside the block. In the core domain the synchronized reset
is registered once more in each unit and in the control unit's core side,
so every core register enters and leaves reset one ``clk`` cycle after
the synchronizer does. You can release ``rst_n`` in any phase of
``clk``. You must release ``hresetn`` synchronously to ``hclk``, as usual
for AHB, because the block's address-phase register samples the raw
``hresetn`` so that the first transfer after the reset is kept.

Either reset must be held low for at least 4 ``clk`` cycles and at least
4 ``hclk`` cycles, whichever takes longer, because each domain must see
the other's reset through its own synchronizer:

=========== =================================== ==================
Mode        Clocks                              Shortest reset
=========== =================================== ==================
``func``    ``clk`` 741 ps, ``hclk`` 2.5 ns     10 ns
``shift``   both 10 ns                          40 ns
=========== =================================== ==================

The registered copies delay the start and the end of a core reset by the
same cycle, and the fabric side watches the copy of the control unit's
core side, so they leave these lengths unchanged.

You need no order between the two resets, and either can be pulsed
alone. The outcome of each is given in the interface document. Both
clocks must run while a reset is low, because every flop but the
synchronizer stages resets synchronously.

Test mode and scan chains
-------------------------

In functional mode, tie ``scan_en`` and ``test_mode`` low. For a scan
test, set both high and run ``clk`` and ``hclk`` from one 100 MHz test
clock. With ``test_mode`` high the reset synchronizers are bypassed.
``hresetn`` then reaches the fabric domain's flops directly, and
``rst_n`` reaches the core domain's registers through their registered
copies one cycle later. The constraints time a third mode, capture, with
``scan_en`` low and ``test_mode`` high (see `Port budgets by mode`_).

The block has eight scan chains, stitched by location after the first
placement. Every flop is on a chain except the reset synchronizer stages.

======= ========== ======= =============== ================
Chain   Clock      Flops   Scan input      Scan output
======= ========== ======= =============== ================
0       ``hclk``   974     ``scan_in[0]``  ``scan_out[0]``
1 to 7  ``clk``    2,984   ``scan_in[N]``  ``scan_out[N]``
                   each
======= ========== ======= =============== ================

In release 1.2, chain 5 holds 2,985 flops, because the ECO's new register
joins it, and a full load takes 2,985 shifts. Its port driver is then
preceded by an inverter, so that it still does not invert from end to end.

Chains 1 to 7 take the ``clk`` flops in seven strips of equal count from
west to east. A full load of the longest chain takes 2,984 shifts, about
30 us at 100 MHz. The kit's scan flop has only an inverted output, so each
flop at an odd position on its chain holds the complement of the bit
shifted in. The last stage drives ``scan_out`` through an inverter or a
buffer, so that no chain inverts from end to end. The layout's chain list
(``layout/scan_chains.txt``) gives every flop's chain, position and
polarity.

``make scan-view`` writes the chain list for test generation to
``build/hsinchu_reg/views/hsinchu_reg_scan_chains.txt``. It is written only
when every chain of the routed netlist, walked from its scan input, matches
the list that placement wrote, flop by flop. Each line starts with its
record type, and a line that starts with ``#`` is a comment.

=============== ===============================================================
Record          Fields
=============== ===============================================================
``design``      Module name
``scan_enable`` Scan enable port and its value in shift mode
``test_mode``   Test mode port and its value in shift mode
``chain``       Index, scan input port, scan output port, shift clock port,
                active clock edge, length, and the inversion from the scan
                input to the scan output
``flop``        Chain index, position, instance name and inversion
=============== ===============================================================

Position 0 is the flop next to the scan input. Instance names are those of
the netlist without the escape, so ``\u_csr.shadow_width[5]$_DFF_P_`` in the
netlist is listed as ``u_csr.shadow_width[5]$_DFF_P_``. A flop's inversion
is 1 when it holds the complement of the bit applied at the scan input,
because the kit's scan flops have only an inverted output.

Feeder obligations
------------------

The feeder drives both input streams and must:

* send, for a run of N iterations, the subframe's reference and moving
  frames N times each, one pair per pass, back to back and without gaps
  between passes,
* set bit 60 on the first beat of every frame and on no other beat,
* hold a beat's valid and data until ready is seen high in the same
  cycle, as usual for a valid/ready stream,
* start sending only after writing ``START``, because both streams stay
  not ready between runs,
* after a core reset, abandon both streams and restart them at the first
  beat of a subframe's first pass, for the run that the next ``START``
  begins.

To reach nine iterations in a subframe the feeder must deliver a row of
each frame (128 beats for 640 pixels) within ``row_cycles`` of the core
clock (324 cycles at two lanes, specification, Run sequence).
The block paces the moving stream itself with ``mov_ready``, so a feeder
that is faster does no harm.

The resampler may hold ``coef_ready`` low for as long as it likes. That
stalls only the coefficient sweep, never the passes, and the next run can
start while beats of the previous sweep are still waiting.

Routing and power
-----------------

The block routes its signals on M1 to M7. M8 and M9 belong to the block's
power grid, and nothing of the block's signal wiring lies above M7.

M7 tracks for the frame buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One third of the vertical M7 tracks is kept free for the frame buses that
the top routes north to south across the block. The M7 track grid starts
at x = 0.016 um with a pitch of 0.064 um, 4,666 tracks across the die. Of
every 168 tracks, tracks 56 to 111 are reserved, which gives 28 bands of
56 tracks, 1,568 tracks in all (33.6%). Band k (k = 0 to 27) holds the
tracks whose centres lie from x = 3.600 + 10.752 k um to
x = 7.120 + 10.752 k um, over the whole die height.

You may route top-level nets over the block on those tracks alone, each
as one minimum-width M7 wire on the track centre, and you must not route
on any other M7 track inside the outline. The block's own M7 power
straps stand midway between the bands. The LEF obstructs M7 only where the
block has its own wires and straps and leaves every band open, so it does
not bar the other free tracks and the top's router must be kept off them.
Inside the block the layout holds each reserved track under an obstruction
of one wire's width. ``make m7-reserve`` found no signal wire of
``run-r`` on a reserved track, and 2,407 of the 4,666 tracks free of
signal wiring.

Supply pins and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

The supply pins are ``VDD`` and ``VSS``, each drawn as 14 vertical M9
stripes of 1.6 um, from y = 2.151 to 198.459 um at a pitch of 21.504 um.
The ``VDD`` stripes are centred from x = 9.360 to 288.912 um and the
``VSS`` stripes 3.2 um west of them, from x = 6.160 to 285.712 um, as the
pin report of ``run-r`` gives them, unchanged from release 1.0. Connect the top's grid to every
stripe.

The block's own static IR drop is held to 3% of the supply on each rail,
with each of its thirteen SRAMs taken at 3 mW. Fed over the M9 pins, the
sign-off run ``signoff-9`` on ``run-r`` gave 1.56% on ``VDD`` and 1.72%
on ``VSS``, with 146.6 mW for the block on the ``workload`` run at TT
(estimates, since the SRAMs' share is assumed). That limit covers the block alone,
so the drop in the top's grid to the block's pins must be budgeted
separately, because the two add.

What the top must provide
-------------------------

* A placement at the fixed outline in R0, so that the streams face west,
  the coefficients east and AHB-Lite north.
* ``clk`` at 1.35 GHz and ``hclk`` at 400 MHz from unrelated sources in
  functional mode, and one 100 MHz test clock on both pins in shift and
  capture mode, each balanced to the block's mean latency, so that
  ``hclk``'s pin is later than ``clk``'s by the difference of the two mean
  latencies within 10 ps at every corner.
* ``hreadyout`` is low while ``hresetn`` is low, unlike the AHB5 reset
  rule, so that no data phase ends while the fabric side is in reset.
  Reset the interconnect with the block, or keep this block's
  ``hreadyout`` out of the ``hready`` multiplexer while ``hresetn`` is low.
* Input drivers no weaker than ``BUFx4_ASAP7_75t_L``, and loads on the
  outputs no larger than 5 fF (10 fF on ``coef_*``), within the budgets
  above.
* ``scan_en`` and ``test_mode`` held low in functional mode, and both
  high in shift mode.
* Resets of the lengths above, with ``hresetn`` released synchronously to
  ``hclk``.
* A power grid that joins every M9 stripe of ``VDD`` and ``VSS`` and keeps
  its own drop within the share of the supply left to it.
* The frame buses on the reserved M7 tracks only, and no other top-level
  signal wiring inside the outline.
* The memories' own layout in place of the empty ``fakeram_256x128`` cell
  of the GDS.

Register-file results
---------------------

The register file holds 32 words of 32 bits in flops, with six read ports
that end at the operand registers of the two multiply-add units and three
write ports. ``make rf-report`` measures each port's worst path on the
final DEF of release 1.1 (``run-r``) in the functional mode, setup at SS
and hold at FF, each corner in a session of its own with the extracted
parasitics of ``6_eco``. No path of the file passes an SRAM, so none of
these figures is an estimate.

======== ============ ============ =========================================
Port     Setup at SS  Hold at FF   Worst setup path
         (ps)         (ps)
======== ============ ============ =========================================
Read 0   +147.7       +43.4        word 20, bit 1 to ``operand_a0[1]``
Read 1   +147.4       +53.4        word 4, bit 2 to ``operand_b0[2]``
Read 2   +146.4       +50.8        word 21, bit 0 to ``operand_a1[0]``
Read 3   +149.0       +59.6        word 4, bit 2 to ``operand_b1[2]``
Read 4   +176.5       +35.9        word 20, bit 28 to ``operand_4[28]``
Read 5   +207.9       +36.1        word 20, bit 1 to ``operand_5[1]``
Write 0  +49.1        +42.7        ``u_mac0.sum_shift[4]`` to word 18, bit 14
Write 1  +63.2        +53.0        ``u_mac1.accumulator[35]`` to word 7,
                                   bit 17
Write 2  +277.4       +54.0        ``rf_wdata2[24]`` to word 29, bit 24
======== ============ ============ =========================================

The placed flops of the file lie in a box from (247.54, 79.92) to
(275.51, 120.69) um, 1.97% of the 57,768 um2 core, against the
specification's limit of 15%. The hold figures leave out the paths into
a flop's scan input, which join chain neighbours and move data only in
shift mode.

Cells by unit
-------------

The specification planned about 85,000 placed cells at two lanes. The
final design of release 1.1 (``run-r``) holds 119,731 standard cells
without fill and taps, and the 13 SRAMs; the table counts the SRAMs in
their units, 119,744 in all. Synthesis of the RTL gave
109,146 cells, macros included, which is already 1.28 times the plan, and
the layout added 13,134 cells of its own. Of the standard cells, 9,342 are
SLVT (7.80%, against the specification's limit of 28%) and the rest LVT.
The table compares the synthesized netlist by unit (``synth_units.rpt`` of
synthesis) with the final DEF (``make unit-report``). Each unit's row
includes its registered reset copy, a single flop. Area includes the SRAMs
(1,404.5 um2 each).

======================== ========== ======== ======== ============ =================================
Unit                     Synthesis  Routed   Flops    Routed area  Main content
                         cells      cells             (um2)
======================== ========== ======== ======== ============ =================================
Lanes (2)                33,816     33,129   5,806    5,263.52     27 products into 40-bit
                                                                   accumulators each
Solver                   20,962     20,058   1,931    2,906.49     Two multiply-add units,
                                                                   reciprocal unit, sequencer
Reference strip          17,101     16,745   4,376    9,982.11     5 SRAMs, eight rows of window,
                                                                   vertical gradient
Moving band              12,817     12,691   2,984    13,442.94    8 SRAMs, footprint window
Row-warp unit            7,736      7,610    1,913    1,310.89     Warp, pixel stepping, sweep
Input unit               4,390      4,317    978      695.51       Skid buffers, gradient, packing
Reduction                3,088      3,117    599      521.10       Lane sum, normalization
Control                  2,859      2,870    1,605    682.30       Registers, shadow, crossings
Register file            2,821      2,781    1,025    624.00       32 x 32 flops, 6 read trees
Coefficient out          1,086      1,066    649      285.05       FIFO
Top-level logic          2,470      2,226    0        178.93
Hold repair                         3,408             202.87
Setup and slew repair               7,916             711.82
Clock tree                          1,456             299.14
Port buffers                        354               36.13
Total                    109,146    119,744  21,866   37,142.82
======================== ========== ======== ======== ============ =================================

Three things account for the difference from the plan:

* The flops. The design holds 21,866 flops, each one scan cell, which is
  18% of the placed cells. Each lane alone holds 2,903 with its reset
  copy, of which 1,080 are its 27 accumulators of 40 bits. The register
  file is 1,024 flops of storage, and its six read ports and three write
  ports add 1,770 cells of selection and clock gating. The SRAM interfaces
  hold 1,664 capture flops at the macro outputs (128 for each of the 13
  macros).
* The arithmetic. The two lanes and the solver are 54,778 synthesized
  cells, half of the netlist. Each lane forms 27 products of 10 x 10 bits
  every cycle, and the solver's two multiply-add units work on 32-bit
  fixed point. The run record "Trial synthesis and the lane count" gives
  the plan's 11,000 cells for the solver and 10,000 for the strip, the band
  and the input unit together.
* The layout's own cells, 11% of the placed count: 3,408 hold buffers
  (645 on scan inputs between chain neighbours, 60 at SRAM inputs, 2,120
  at flop data inputs and 583 at other gate inputs), 7,916 cells of setup
  and slew repair and 1,456 of the clock tree. Release 1.0 had 13,945,
  13,610 and 1,552 (``runs/hold_repair.rst``, ``runs/setup_repair.rst``,
  ``runs/clock_tree_regions.rst``).

Hand-off views
--------------

``make views`` writes every view below from the routed database named by
the make variable ``ROUTED_ODB``, which is the ECO stage's ``6_eco.odb``
by default, the final database of the flow. The final DEF
(``final.def``), the netlist (``final.v``), the views and the reports all
follow it. It reads no synthesis or
layout stage again, but make rebuilds a stage first if its inputs have
changed. The files go to ``build/hsinchu_reg/``.

========================= ================================ ================= =====================================
View                      File                             Target            Written by, from
========================= ================================ ================= =====================================
GDS                       ``final.gds``                    ``gds``           ``scripts/gds_merge.py``, from the
                                                                             final DEF with the cells' layout
LEF abstract              ``views/hsinchu_reg.lef``        ``views``         ``flow/abstract.tcl``, from
                                                                             ``ROUTED_ODB``
Scan-inserted netlist     ``views/hsinchu_reg.v``          ``views``         a copy of ``final.v``, the routed
                                                                             netlist without fill and tap
                                                                             cells that ``make equiv`` proves
                                                                             against the RTL
Liberty at SS, TT, FF     ``views/hsinchu_reg_ss.lib``,    ``views``         ``flow/views.tcl``, one session a
                          ``_tt.lib``, ``_ff.lib``                           corner, from ``ROUTED_ODB``
SPEF at SS, TT, FF        ``views/hsinchu_reg_ss.spef``,   ``views``         ``flow/views.tcl``, extracted in the
                          ``_tt.spef``, ``_ff.spef``                         same session
SDC by mode               ``views/hsinchu_reg_func.sdc``,  ``views``         ``flow/views_sdc.tcl``, the sign-off
                          ``_shift.sdc``, ``_capture.sdc``                   constraints on the SS wires
Register-file report      ``rf_report.txt``                ``rf-report``     ``scripts/rf_report.tcl``, SS and FF
                                                                             sessions, from the final DEF
Clock report              ``clock_report.txt``             ``clock-report``  ``scripts/clock_report.tcl``, SS and
                                                                             FF sessions, from ``ROUTED_ODB``
Pin report                ``pin_report.txt``               ``pin-report``    ``scripts/pin_report.tcl``, from the
                                                                             final DEF
Cells by unit             ``unit_report.txt``              ``unit-report``   ``scripts/unit_report.tcl``, from the
                                                                             final DEF
========================= ================================ ================= =====================================

``make views`` builds all of them and the scan chain list
(``make scan-view``). The GDS leaves the SRAM cell
empty, because the kit has no layout of ``fakeram_256x128``, so the
memory's layout must be put in its place at the top. The LEF holds the
pins, obstructions over the block's own wiring on M1 to M9 and the open M7
bands.

Each corner's timing model is written in a session that has loaded that
corner alone, from the flow constraints with the driving cells removed
from ``clk`` and ``hclk`` only. The data inputs keep the
``BUFx4_ASAP7_75t_L`` driver, so the session's slack matches sign-off's
(release 1.1: worst hold at FF +8.4 ps in the view's session and in the ECO
stage, +8.3 ps at sign-off; ``runs/ff_view.rst`` compares release 1.0). The models contain no
port driver, so apply your own drivers at the top. Hold and setup arcs
include the block's 5% OCV derates but not the clock uncertainty.
Clock-to-output arcs carry no derate, so apply your early and late derates
to them (0.95 times the FF minimum arc matched flat timing within 0.2 ps on
``coef_valid`` in ``ff-view-1``). The SPEF views come from the router's
extraction, which reads setup at SS about 6 ps worse than sign-off's. The SRAMs have
only a typical timing view, so every timing figure in the Liberty models
that involves an SRAM is an estimate. The kit's extraction rules have a
single corner, so the three SPEF files hold the same wires. The
register-file check fails, and ``make views`` with it, when a port has
negative slack, when the flop box reaches 15% of the core or when it
cannot run.
