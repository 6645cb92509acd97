ECO1: cancel interrupt and coefficient saturation flag
=======================================================

Release 1.2 is release 1.1 with one functional ECO, ECO1, made on 1.1's
routed database. It changes two things that you can see at the ports.
``irq`` also rises for a run that a core reset cancelled, and bit 127 of
the coefficient beat carries the run's sum saturation flag. Everything
else, including the outline, the pin-out, the placement of every 1.1 cell
and the clock tree, stays as 1.1 has it. The interface text is in the
Hsinchu-REG interface (sections Coefficient beat and Status bits).

Release 1.1 stays buildable. The RTL, the testbench, the reference model,
the flow scripts and the constraints of 1.1 are not edited. The ECO's
changes to the RTL, the model and the testbench are patches in ``eco/``,
and make applies them to a copy under ``build/``. The ECO's layout steps
are a script of their own that starts from 1.1's routed database.

Logic change
------------

Interrupt
~~~~~~~~~

The fabric side registers ``irq`` in ``u_csr.irq_state``. 1.1 loads it with
``IRQ_EN AND DONE``, and ECO1 loads it with
``IRQ_EN AND (DONE OR START_CANCELLED)``. The register keeps its clock
(``hclk``), its synchronous clear from the synchronized fabric reset and
its place. The port is still ``irq_state AND hresetn``. The register's
next-state cone grows by one OR term, and no register is added.

Saturation flag
~~~~~~~~~~~~~~~

The sweep copies the held result of a run into its own registers when it
takes the run (``sweep_take``), behind the sweep's clock gate
(``u_row_warp.u_sweep_gate``). ECO1 adds one register there,
``u_row_warp.sweep_saturated``, loaded from ``held_saturated``, the
register that also feeds ``RESULT[20]``. The beat register
``u_row_warp.beat_data[127]`` is loaded from ``sweep_saturated`` in the
edge that forms each beat, where 1.1 loads 0.

Each beat therefore carries its flag from the moment it is formed. The
sweep takes a new run only after the previous sweep has formed its last
beat, so ``sweep_saturated`` never changes under a sweep that is still
forming beats. ``held_saturated`` can, because a new run may start as soon
as the sweep has taken the previous one. When a resampler stalls a tall
sweep, the next run can end and hold its own flag while the tall sweep
still forms beats, which must keep the earlier run's flag. A design that
loaded bit 127 from ``held_saturated`` would send the wrong flag on those
beats, and the flag bench checks exactly that case. Beats of one sweep that wait in the FIFO
while the next sweep forms its own keep their bit, because the FIFO stores
all 128 bits of every beat. The FIFO's bit 127 registers
(``u_coef_out.g_entry[*].data[127]`` and ``u_coef_out.out_data[127]``)
exist in 1.1, where they hold 0, and keep their cones. A core reset
clears ``sweep_saturated`` with the sweep's other registers and empties
the FIFO, as in 1.1.

The normalization rule keeps every sum in range, so ``RESULT[20]`` and bit
127 read 0 in every run that the inputs can produce. The flag stays as a
backstop. A test of bit 127 with the flag set must therefore force the
reduction's flag, and such a test can't stand in sign-off's testbench,
which may not reach inside the design.

Registers that change
~~~~~~~~~~~~~~~~~~~~~

============================== ============= ================================
Register                       Clock         Change
============================== ============= ================================
``u_csr.irq_state``            ``hclk``      Next state takes
                                             ``START_CANCELLED`` too
``u_row_warp.beat_data[127]``  ``clk``       Next state is ``sweep_saturated``
                                             instead of 0
``u_row_warp.sweep_saturated`` ``clk``, the  New register
                               sweep's gate
============================== ============= ================================

Every other register keeps its next-state function. The equivalence proof
of the ECO netlist against 1.1's routed netlist, with ``irq``,
``coef_data[127]`` and these registers left out, shows that.

Verification
------------

The patched testbench copy is the 1.1 testbench with the checks of ECO1
added. Its expected coefficient beats hold bit 127 equal to the run's
``RESULT[20]``. Three 1.1 tests (``reset_core``, ``sweep_start`` and
``sweep_result``) required that a cancelled run never raise ``irq``, and
under 1.2 they expect exactly one rise when ``IRQ_EN`` is set. A new test
(``+test=eco1``) covers the interrupt and the FIFO cases:

* ``irq`` rising after a cancelled run with ``IRQ_EN`` set, and falling
  one edge after ``START_CANCELLED`` is cleared;
* ``irq`` with ``DONE`` and ``START_CANCELLED`` both set, which stays high
  until both are cleared;
* bit 127 on every beat of runs without sum saturation;
* back-to-back runs with ``coef_ready`` held low, so that beats of two
  sweeps are in the FIFO at once;
* a core reset in mid-sweep, and a fabric reset while a cancelled run's
  ``START_CANCELLED`` is pending.

Because the flag can't be set from the inputs, an own testbench outside
sign-off forces the reduction's flag in one run and not in the next, with
``coef_ready`` held low so that both sweeps share the FIFO, and checks bit
127 of every beat against each run's ``RESULT[20]``. The reference model
is patched to send the flag in bit 127. The locked testbench is unchanged
and still passes on 1.1. Sign-off's mutants are drawn on the patched
design.

Equivalence with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the ECO netlist exists, you run ``make eco1-equiv-release``. It proves
the ECO netlist (``build/hsinchu_reg_eco1/final.v``) equal to 1.1's routed
netlist (``build/hsinchu_reg/final.v``) outside the ECO. Set
``ECO1_RELEASE_NETLIST`` and ``ECO1_NETLIST`` to compare other files.

Both netlists are first rewritten alike by ``scripts/free_registers.py``.
Each left-out register is removed, and its output becomes an input port
named after it in both netlists, so both sides read the same free value.
The new register exists in the ECO netlist alone, and its port is added to
1.1's netlist, where nothing reads it. The left-out outputs are removed,
and cells left without loads are dropped.

=============================== ==========================================
Left out                        Treatment in both netlists
=============================== ==========================================
``u_csr.irq_state``             Input port ``u_csr.irq_state.QN``
``u_row_warp.beat_data[127]``   Input port ``u_row_warp.beat_data[127].QN``
``u_row_warp.sweep_saturated``  Input port ``u_row_warp.sweep_saturated.QN``
``irq``, ``coef_data[127]``     Removed
``scan_out``                    Removed, with ``scan_en`` and ``test_mode``
                                held at 0
=============================== ==========================================

The rewrite stops with an error when a named register or port is missing
from either netlist, when the new register already exists in 1.1, or when
the other registers of the two netlists differ in name. The equivalence
checker then pairs every other register with its twin and proves its next
state and every remaining output equal, for every value of the registers,
the ports and the free inputs.

Because ``scan_en`` and ``test_mode`` are held at 0, the scan chains, which
take the new register, are left out as in the check against the RTL, and
the scan shift simulation covers them. Glitches on clocks and resets and
clock-domain crossings are not judged. The left-out registers' own
next-state cones, clocks and clears are not compared, and the ECO's
testbench covers them. Only a proved equivalence passes. A difference, a
proof that runs out of its wall-clock budget (30 minutes), a refused input
or a crash fails the target.

``make eco1-equiv-cases`` runs the same proof on edited copies of 1.1's
netlist. Each case names its edits and the result that the proof must give,
and the cases change gates inside and outside the ECO's cones, add a
stand-in for the new register, rename a register and add an unread one.

Layout ECO
----------

The ECO stage reads 1.1's routed database, the output of 1.1's timing ECO
stage, and makes these steps in one scripted run:

1. Synthesize the patched RTL with 1.1's synthesis script.
2. Copy the next-state cones of the changed registers from the new netlist
   into the database. The cone of a register runs back to register
   outputs, ports and constants, whose 1.1 names match. Cells whose outputs
   no longer reach a register or a port are removed.
3. Place the new cells with every 1.1 cell locked. A new cell of the
   coefficient unit joins that unit's region.
4. Connect each new flop's clock to a leaf net of the tree behind its clock
   gate and place the flop beside that leaf's flop, so that its clock wire
   stays short. Each 1.1 net that a new cone reads gets a buffer beside its
   driver, so that the long wire to the cone does not load 1.1's own paths.
5. Insert each new flop into the scan chain of its clock leaf, ahead of the
   nearest chained flop on that leaf, on that flop's scan enable net. The
   chain then holds an odd number of flops, so an inverter ahead of the
   chain's end cell keeps it from inverting end to end, as the 1.1 stitch
   does on odd chains. The chain list is written with the new flop in its
   place, and the chain check and the scan shift simulation read it.
6. Route globally in incremental mode, repair only the new and changed nets
   and their endpoints, route the changes, fill and extract.
7. Write the GDS and every hand-off view from the result.

Its own sign-off configuration holds the ECO to the release's limits, with
the same three modes, and has a ``[frozen]`` table on 1.1's final DEF. It
keeps pins, pin order, outline, placement and the clock tree, and the M8
and M9 power layers with the vias between them. The added cells and each
removed cell are listed by name under ``except``. The ECO's own targets are
goals in that file: no cell moved, at most 150 cells added and 20
removed, and at most 1,500 nets rerouted.

Timing and scan budgets
-----------------------

The new logic is a few gates on three registers. ``irq_state`` is in
``hclk`` (2.5 ns). In 1.1, ``beat_data[127]`` stands 129 um from
``held_saturated`` and 80 um from ``beat_data[126]``, so the new path from
``held_saturated`` through ``sweep_saturated`` runs across the row-warp
unit and gets its own buffers where it needs them. The new register is
launched and captured on gated branches of the ``clk`` tree, so its hold is
repaired at the ECO stage to 1.1's margin. Sign-off setup
must stay at or above +12.9 ps and hold must be met at FF in every mode
with the 8 ps uncertainty.

Release 1.1 holds ``scan_en`` constant in all three sign-off modes, so no
mode times its edges into the scan multiplexers and the clock gates' test
enables, and only the flow's 2.5 ns bound covers them. ECO1's sign-off
configuration times capture with ``scan_en`` free
(``eco/eco1/capture_scan_enable.sdc``), at the 100 MHz test clock and from
its clk-referenced input delay of 2.5 ns. In the test modes one test clock
drives ``clk`` and ``hclk``, so the paths from ``scan_en`` into the 988
``hclk`` registers are bounded by the test period instead of the 741 ps
bound that the functional crossings keep. Without that bound, capture at SS
missed by 2.94 ns on exactly those paths.

One flop joins one of the seven ``clk`` chains, whose lengths were 2,984
flops each in 1.1. That chain becomes 2,985 flops long, so a scan load
takes one shift cycle more than in 1.1 (2,985 at 100 MHz, 29.85 us).
