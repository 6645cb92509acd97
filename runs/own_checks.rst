Own checks on bad inputs
========================

Each of the project's own checks has been seen to fail once on a bad
input. ``make own-check-faults`` (``tests/own_check_faults.sh``) builds one
bad copy for each check under ``build/hsinchu_reg/faults`` and runs the
check through its make target, with the check's variables pointed at the
copy. The target passes only when every check exits non-zero and prints
the FAIL line that names its fault. A check that passes, fails without
that line or cannot run fails the target. It is not part of ``make ci``.

Run ``faults-1`` was made at commit ``60d2f12`` on the routed design built
from the RTL and flow of ``c9ca0de``. ``make own-check-faults`` took 16 s
and ended with ``faults: PASS all 6 checks failed on their bad input``.
Each check was also run on the unchanged inputs, except the scan shift,
and passed there, so every failure below comes from its bad input.

Runs and lines
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Line on the bad input
     - Line on the unchanged input
   * - ``vt-mix``
     - Routed DEF with every ``_ASAP7_75t_L`` master in COMPONENTS renamed to ``_ASAP7_75t_SL``
     - ``vt: FAIL 139837 standard cells: 0 RVT, 0 LVT, 139837 SLVT (100.00%, limit 28%)``
     - ``vt: PASS 139837 standard cells: 0 RVT, 122096 LVT, 17741 SLVT (12.69%, limit 28%)``
   * - ``rf-report``
     - Routed DEF with ``u_rf.g_word[0].value[0]`` moved to the first row's origin (2.16, 2.43) um
     - ``rf: FAIL word flops span 56.08% of the core``
     - ``rf: PASS nine ports met, flop box under 15.0%`` (box 1.99% of the core)
   * - ``m7-reserve``
     - Routed DEF with an M7 segment of net ``_00001_`` at x 3.6 um, inside the first reserved band
     - ``m7: FAIL 1 signal segments cross reserved M7 tracks``
     - ``m7: PASS 2509 of 4666 M7 tracks free of signal wiring (53.8%), reserved bands clear, nothing above M7``
   * - ``check-floorplan``
     - Placed DEF with ``u_mov_band.u_sram0.u_macro`` turned from N to FS (R0 to MX)
     - ``check: FAIL u_mov_band.u_sram1.u_macro is R0 over u_mov_band.u_sram0.u_macro in MX``
     - ``check: PASS every item``
   * - ``scan-shift``
     - Routed netlist with the scan inputs of chain 1's flops 10 and 11 swapped
     - ``scan: FAIL 1 of 8 chains``
     - not run
   * - ``reset-x``
     - RTL copy without the reset of ``irq_enable`` and ``done`` in ``reg_csr.v``
     - ``reset: FAIL control outputs unknown after reset``
     - ``reset: PASS no control output unknown after reset``

The bad inputs failed for the reasons intended. On the flipped macro the
floorplan check also reported the column orientations
``R0 MY R0 MX MY R0 MY``, a pin edge facing the next macro and 267 macro
pins off the M4 tracks. With flops 10 and 11 swapped, flop 10 takes its
own output and chain 1 loses a stage, so 138 of its 258 checked bits were
wrong while the other seven chains shifted cleanly. Without the two
resets, ``irq`` was unknown in 267 of 282 samples after reset.

Not covered
-----------

The scan shift reads only each chain's length and the last entry's
inversion from ``scan_chains.txt``. It compares no instance name with the
netlist, so a chain list with two entries of one chain swapped would
pass. This was found by
reading the testbench and was not run. The floorplan check traces the
chains in the placed DEF but does not read the list either, so no check
holds the list's order to the netlist. This is left open, because a fix
needs a testbench that reads every flop by its listed name.

Only the RTL half of ``reset-x`` was given a bad input; the netlist half
would need the bad RTL synthesized. ``check-floorplan`` ran its floorplan
stage on the unchanged floorplan DEF, which passed, and failed at the
placement stage. ``m7-reserve`` was not run on a DEF without its M7
obstructions. The script's branch for a check that passes a bad input was
seen once, with make replaced by a command that always succeeds.

An earlier attempt passed the chain list from the layout folder. Make
followed that file's rule back through placement and rebuilt the
floorplan, power grid and placement in the build folder. The rebuilt
placement and chain list were identical to the copied ones, but the
attempt is not counted. The script now copies the list into the scratch
folder and refuses any check whose dry run reaches a stage stamp.
