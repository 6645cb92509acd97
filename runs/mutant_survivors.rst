Mutant survivors of signoff-3
=============================

The ``mutants`` check of ``signoff-3`` passed in both groups, with six
survivors. Each was planted by hand in a copy of the RTL at ``cff8c2c``,
exactly as the check describes it (for one instance only where it names
one), and the bench was built on the copy. All twelve runs passed on
every copy, as in sign-off. No test was added, because none of the six
can be seen at the ports: each is an equivalent mutant of this RTL, for
the reasons in the table. The check's proof leaves a mutant undecided after
about a minute, which is too short for these, since each depends on the
fixed solver program or on a whole pass.

To back the reasoning, each faulty copy was also simulated beside the
unchanged RTL on the stimulus of all twelve runs, and every output port
(``ref_ready``, ``mov_ready``, ``coef_valid``, ``coef_data``,
``hreadyout``, ``hrdata``, ``hresp``, ``irq`` and ``scan_out``) was
compared at every ``clk`` and ``hclk`` edge, valid or not. A probe on the
faulty node counted the cycles in which it differed from the unchanged
design, so that a fault that never fires is told apart from one that
fires and is masked. This side-by-side bench was scratch work and is not
kept.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no input shows it
     - Node differs (cycles, workload run)
     - Port mismatches (12 runs)
   * - ``reg_solver_mac.v:87``, ``u_mac1.accumulator[63]`` set while the
       unit holds
     - The bit is set only in cycles without a term. The accumulator is
       read as the seed of a later term of the same operation and by the
       output shift in the cycle after the last term. The program issues
       an operation's terms in consecutive cycles, so both reads follow a
       cycle in which the accumulator was written. The next operation
       starts from the rounding constant.
     - 11,374
     - 0
   * - ``reg_reduce.v:42``, ``running`` never clears at step 21
     - ``running`` stays high with ``step`` held at 21. At step 21 it
       reaches only the data clock gate: ``solve_start`` needs step 20,
       the selects step 18 or less, ``norm_shift`` step 11. The registers
       behind the open gate change, but their valid flags and ``rf_we``
       stay low, and the solver takes the load addresses and data only
       with ``rf_we``. The next ``acc_valid`` restarts both designs alike.
     - 11,165
     - 0
   * - ``reg_clock_gate.v:14``, ``scan_en`` high at
       ``g_lane[1].u_lane.g_sum[16].u_gate``
     - The sum is clocked every cycle. With the gate's enable low,
       ``valid_6`` and ``valid_7`` are low, so the term and its sign are
       zero (stage 5 sets ``zero_5`` whenever ``valid_4`` was low) and the
       held carry is zero (the ``valid_7`` cycle adds it to the high half
       with a zero term). The extra edges add zero. This holds from the
       third cycle of a reset, well inside the specified minimum length.
     - 1,487
     - 0
   * - ``reg_solver_recip.v:134``, ``leading_store[4]`` cleared in every
       cycle but the write
     - Column 4's shift then lasts one cycle after it is stored. Its only
       readers, ``L5_4`` and ``Y4``, issue together at step 110 on the two
       units, the first cycle the bank is ready, and take the shift in
       exactly that cycle. The program and the reciprocal latency are
       fixed, so no input moves the read.
     - 11,095
     - 0
   * - ``hsinchu_reg.v:343``, ``u_row_warp.lane_drained`` high for
       ``outside_last``
     - ``outside_last`` follows the lane total in every cycle instead of
       at the drained pulse. The lane counts change only while a pass's
       pixels flow and clear only at a pass start. Between the last
       pass's drained pulse and ``run_end``, which loads ``OUTSIDE``, no
       pixel flows and no pass starts, so the same count is taken.
     - 15,094
     - 0
   * - ``reg_rf.v:36``, word 5's write hit on port 0 lost
     - Port 0 carries the reduction's words 0, 3, ... 24 and the
       destinations of the first multiply-add unit, none of which is 5.
       Word 5, the (rx, ph) entry, is written by the reduction on port 2
       and by ``L5_0`` on the second unit, on port 1. The hit never rises.
     - 0 (never fires)
     - 0

Controls
--------

Two faults of the same kinds, placed where the program does use them,
were planted the same way to show that both benches see such faults.
Clearing ``leading_store[3]`` in every cycle but the write (column 3 is
read at steps 87 and 88) failed 11 of the 12 runs, first on coefficient
beat 0 of the workload. Dropping word 4's write hit on port 0 (``L4_0``
runs on the first unit) also failed 11 of 12. Only ``texture`` passed in
both, since its blank, striped and identity cases leave those entries
unused. The side-by-side bench reported port mismatches in every run
that failed.

Left open
---------

The reasoning and the comparison cover this RTL and its program ROM. A
change to the solver schedule, the lane pipeline or the reduction's
sequence can make any of these six observable, and the next mutants run
will then draw it again.

The complete runs ``signoff-4`` and ``signoff-5`` on ``route-10`` drew the
same six mutants with the default draw and left the same six survivors.
The row-warp survivor now stands at ``hsinchu_reg.v:404``, because the
reset copies moved the line.
