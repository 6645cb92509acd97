ECO1 equivalence before the ECO netlist
=======================================

The ECO netlist did not exist yet, so the proof of ``make eco1-equiv-release``
was run on release 1.1's routed netlist (``build/hsinchu_reg/final.v``) and on
edited copies of it. The run ``eco1-equiv-cases`` is ``make eco1-equiv-cases``
at commit ``c1a4efd``, with the checker on 4 threads and a budget of 1,800 s.

Cases
-----

Each case edits a copy of the netlist and compares it with the unedited
netlist. The edits are in the case list of the ECO1 equivalence tests. A case
without the new register runs with ``ECO1_EQUIV_NEW_REGISTERS`` empty. The
proof time is the checker's own run, and the total adds the rewrite of both
netlists (about 30 s for two netlists of 119,744 cells).

================================  ==================================  ==============  ======  =======
Case                              Edit                                Result          Proof   Total
================================  ==================================  ==============  ======  =======
``same``                          None                                equivalent      3 s     33 s
``irq_enable_pins_swapped``       A2 and B2 of ``irq_enable``'s       not equivalent  4 s     36 s
                                  data gate swapped
``beat_data_126_input_moved``     A3 of ``beat_data[126]``'s data     not equivalent  4 s     36 s
                                  gate on another net
``irq_state_input_moved``         A of ``irq_state``'s data gate on   equivalent      2 s     34 s
                                  another net
``coef_data_127_driver_moved``    The ``coef_data[127]`` buffer on    equivalent      2 s     34 s
                                  another net
``coef_data_126_driver_moved``    The ``coef_data[126]`` buffer on    not equivalent  4 s     39 s
                                  another net
``eco_like``                      A stand-in ``sweep_saturated``      equivalent      2 s     34 s
                                  flop in the chain, feeding
                                  ``beat_data[127]``, and the
                                  ``irq_state`` edit
``eco_like_beat_data_126_moved``  The stand-in, also feeding          not equivalent  4 s     37 s
                                  ``beat_data[126]``'s gate
``new_register_missing``          None, with the new register named   refused         none    19 s
``irq_state_renamed``             ``irq_state`` renamed               refused         none    18 s
``irq_enable_renamed``            ``irq_enable`` renamed              refused         none    19 s
``spare_register_added``          An unread flop added                refused         none    20 s
================================  ==================================  ==============  ======  =======

All 12 cases gave the result that they require. In the two ``not equivalent``
cases on registers, the checker named the edited register's data input as the
point that differs.

Other runs
----------

These were run by hand at the same commit on the same netlist. Each one but
the first sets ``ECO1_EQUIV_NEW_REGISTERS`` empty.

.. list-table::
   :header-rows: 1

   * - Command
     - Result line
     - Make exit
     - Total
   * - ``make eco1-equiv-release``
     - ``eco1: build/hsinchu_reg_eco1/final.v is missing``
     - 2
     - 0 s
   * - The same with ``ECO1_NETLIST=build/hsinchu_reg/final.v``
     - ``eco1-equiv: result: equivalent (exit 0) after 3 s``
     - 0
     - 38 s
   * - The same with ``ECO1_EQUIV_BUDGET=1``
     - ``eco1-equiv: result: no answer (exit 2) after 2 s``
     - 2
     - 36 s
   * - The same with the checker's path wrong
     - ``eco1-equiv: result: could not run (exit 127) after 0 s``
     - 2
     - 37 s
   * - ``ECO1_NETLIST`` set to a copy of the synthesized netlist
     - ``eco1-equiv: result: equivalent (exit 0) after 5 s``
     - 0
     - 35 s
   * - The synthesized copy with ``irq_enable``'s data gate swapped as above
     - ``eco1-equiv: result: not equivalent (exit 1) after 6 s``
     - 2
     - 43 s

The synthesized netlist has 10,600 cells fewer than the routed one (no clock
tree, repair or hold buffers), and its 21,864 other registers were paired by
name with the routed netlist's. It shows that the proof is not limited to
netlists of the same structure.

What this does not show
-----------------------

The proof on the real ECO netlist is still to be run. The left-out
registers' cones, clocks and clears, the scan chains and glitches or
crossings at clocks and resets are outside this proof. Edits that change a
function only at the chain's scan inputs can't be seen with ``scan_en`` held
at 0.
