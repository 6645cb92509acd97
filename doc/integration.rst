Hsinchu-REG integration notes
=============================

Hsinchu-REG is delivered as one ASAP7 hard macro, ``hsinchu_reg``, with a
fixed outline. It sits between the sensor feeder on its west side, the
full-resolution resampler on its east side and the fabric's AHB-Lite bus
on its north side. The port list, beat formats and registers are in the
Hsinchu-REG interface document. This note gives what you need to place and
connect the block.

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

Clocks
------

========= ============ ========================================================
Clock     Frequency    Notes
========= ============ ========================================================
``clk``   1.35 GHz     Core clock. The block's tree is balanced from the pin,
                       and the SRAM clock pins are on the same tree.
``hclk``  400 MHz      Fabric clock, asynchronous to ``clk``. Every crossing
                       is synchronized inside the block.
Test      100 MHz      In shift mode the test clock is applied to both
                       ``clk`` and ``hclk``.
========= ============ ========================================================

You must treat ``clk`` and ``hclk`` as asynchronous at the top level. No
path between the two domains needs timing outside the block.

Resets
------

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer inside the block. You can release ``rst_n`` in any phase of
``clk``. You must release ``hresetn`` synchronously to ``hclk``, as usual
for AHB, because the block's address-phase register samples the raw
``hresetn`` so that the first transfer after the reset is kept. Either reset must be held low for at least 4 ``clk`` cycles
and at least 4 ``hclk`` cycles, whichever takes longer (10 ns with the
functional clocks), because each domain must see the other's reset through
its own synchronizer. You need no
sequence between the two resets, and either can be pulsed alone. The
outcome of each is given in the interface document.

In functional mode, tie ``scan_en`` and ``test_mode`` low. With
``test_mode`` high the reset synchronizers are bypassed, so the raw resets
reach the flops directly.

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
clock (322 cycles at two lanes, from the reference model's cycle table).
The block paces the moving stream itself with ``mov_ready``, so a feeder
that is faster does no harm.

The resampler may hold ``coef_ready`` low for as long as it likes. That
stalls only the coefficient sweep, never the passes, and the next run can
start while beats of the previous sweep are still waiting.

Routing and power
-----------------

The block routes its signals on M1 to M7. One third of the M7 tracks is
kept free for the frame buses of the top level, in bands spread evenly
across the block. You may route top-level nets over the block on those
tracks alone, and you must not route on any other M7 track inside the
outline. M8 and M9 belong to the block's power grid.

The supply pins are ``VDD`` and ``VSS``, drawn as the block's M9 stripes,
and the top's grid connects to them. The block's own static IR drop is held to 3% of the
supply on each rail, with each of its thirteen SRAMs taken at 3 mW. That
limit covers the block alone, so the drop in the top's grid to the block's
pins must be budgeted separately, because the two add.

Hand-off views
--------------

=============================== ==================================================
View                            Content
=============================== ==================================================
GDS                             Full layout with the cells' own layout. The kit
                                has no layout of ``fakeram_256x128``, so its
                                cell is left empty and must be replaced by the
                                memory's layout at the top
LEF                             Abstract with pins, M1 to M9 obstructions and the
                                open M7 tracks
Liberty at SS, TT and FF        Timing models of the ports, for the corners of the
                                specification
Netlist                         Scan-inserted gate-level Verilog
SPEF                            Extracted parasitics of the routed block
SDC                             Constraints of the block, by mode (``func``,
                                ``shift``)
Register-file report            Worst slack of each of the file's nine ports and
                                the placed bounding box of its flops
=============================== ==================================================

The SRAMs have only a typical timing view, so every timing figure in the
Liberty models that involves an SRAM is an estimate.

``make gds views rf-report`` writes these into ``build/hsinchu_reg/``
(``final.gds``, ``views/`` and ``rf_report.txt``). The outline is
298.620 x 200.610 um, fixed at RTL freeze, with the core 2.16 um inside it
on every side. Each corner's timing model is written in a session that has
loaded that corner alone, from constraints without the port driving cells,
so that its clock-to-output and hold figures are the corner's own.

Test
----

The block has eight scan chains. Chain 0 is in the ``hclk`` domain and
chains 1 to 7 in the ``clk`` domain, so you can shift each chain with one
clock. Shift mode sets ``scan_en`` and ``test_mode`` high and runs both
clock ports at 100 MHz. Every flop is on a chain except the reset
synchronizer stages.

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
because the kit's scan flops have only an inverted output. In the routed
design of run ``route-9`` no chain inverts from its scan input to its scan
output.
