Mutant survivors of mutants-7
=============================

The ``mutants`` check was run with a second draw, seed 7, on ``70c3236``
(run ``mutants-7``). It passed in both groups, with 27 of 30 mutants caught
in the whole design (90%) and 15 of 20 in the control logic (75%), and left
eight survivors. Each was planted by hand in a copy of the RTL outside the
repository, exactly as the check describes it (for one instance only where
it names one), and the bench was built on the copy. The RTL of ``70c3236``
is unchanged in the repository.

Three survivors are caught by two new bench runs. ``roll`` runs a case
whose roll reaches 4.5 pixels per pixel at the top and bottom rows, so that
groups need two addresses of one band macro and are read one lane at a
time. ``row_count`` runs the narrow case (10 x 64, 15 iterations) 71 times
without a core reset, so that the band's running row count passes 2^15 and
2^16. ``row_count`` needs 1.35 ms of simulated time, about 15 minutes a
run on the gate-level netlist at the speed of ``signoff-3``'s gate-level
runs, so it is a ``make bench`` run only and not one of the sign-off
command's bench runs (``design.json``). The sign-off mutant check
therefore keeps listing survivor 94, although ``make bench`` catches it.
Two survivors are equivalent. The other three can change the ports,
but no run catches them yet, and they are listed under `Left open`_.

Each planted copy was also simulated beside the unchanged RTL on the
stimulus of all 14 runs, and every output port (``ref_ready``,
``mov_ready``, ``coef_valid``, ``coef_data``, ``hreadyout``, ``hrdata``,
``hresp``, ``irq`` and ``scan_out``) was compared at every ``clk`` and
``hclk`` edge, valid or not, as for ``signoff-3``. A probe on the faulty
node counted the cycles in which it differed. This side-by-side bench was
scratch work and is not kept. The figures below are from it, except the
failure lines, which are from the bench built on each planted copy.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Verdict
     - Test or reason
     - Figures
   * - 99, ``reg_mov_band.v:302``, ``sub_lane == LAST_LANE`` stuck at 0
       in ``final_step``
     - new test
     - ``roll``. A group with a macro conflict never reaches its final
       step, so the plan stage never frees and the pass hangs.
     - Planted: ``roll: ERROR no DONE within 47032 ns, STATUS
       0x00000001``. Node differs in 2,968 cycles of ``roll``, ports in
       3,410, none in the other 13 runs.
   * - 101, ``reg_mov_band.v:314``, ``step_active[3]`` stuck at 0 in
       ``macro_address``
     - new test
     - ``roll``. Lane 0's lower right word (need 3) can be the only need
       of its macro, in a conflict step that reads lane 0 alone or when
       lane 1's footprint lies on other rows. The macro is then read at
       address 0 and the bilinear sample is wrong.
     - Planted: ``roll: ERROR coefficient beat 0 of case steep_roll``.
       Node differs in 57 cycles of ``roll``, ports in 919, none in the
       other 13 runs.
   * - 94, ``reg_mov_band.v:340``, ``rows_written[15]`` stuck at 0
     - new test
     - ``row_count``. Running rows are 16-bit counts compared modulo
       2^16. Once 2^15 rows have been written since the core reset, every
       footprint row looks unwritten and the band waits for ever.
     - Planted: ``row_count: ERROR no DONE within 265419 ns, STATUS
       0x00000001`` at 911 us, in run 35. No node or port difference in
       the other 13 runs.
   * - 9, ``reg_clock_gate.v:12``, reset term of
       ``u_solver.u_datapath_gate`` stuck at 0
     - equivalent
     - The gate is closed only while the solver is idle. The program's
       last four steps issue no term, so by then every valid flag and read
       select behind the gate already holds its reset value. Only the
       reciprocal unit's column counter and its six stored reciprocals
       keep other values. ``solve_start`` clears the counter in the edge
       that opens the gate, and every solve writes each stored reciprocal
       before the program reads it. A core reset during a solve finds the
       gate open, because ``busy`` is cleared in the same edge as the
       registers behind the gate.
     - Gate enable differs in 33 cycles of ``workload`` (the power-up
       reset). Registers behind the gate differ in 4,919 cycles of
       ``reset_core`` and 44,671 of ``reset_random`` seed 2. No port
       mismatch in 14 runs.
   * - 108, ``reg_mov_band.v:600``, ``pix_fv`` loaded in every cycle
     - equivalent
     - ``pix_fv`` changes in cycles without ``pix_valid``. In a cycle
       with ``pix_valid`` it is loaded from the same carry stage as in the
       unchanged design. The lanes take it only into the sample of a
       valid pixel, whose valid flag travels with it, and an invalid
       pixel adds zero to every sum.
     - Node differs in 388 cycles of ``workload`` and 51,829 of
       ``reset_random`` seed 1. No port mismatch in 14 runs.

Left open
---------

These three survivors can change the ports, so they are not equivalent,
but the bench does not catch them yet.

.. list-table::
   :header-rows: 1

   * - Mutant
     - How an input shows it
     - Figures
   * - 15, ``reg_sync.v:53``, ``u_csr.u_core.u_result_ack_sync`` output
       taken from stage 2
     - The result acknowledge reaches the core after three ``clk`` edges
       instead of four. A fabric reset that falls in the one ``clk``
       period in which the unchanged core still sends the result again
       then loses the result, and ``DONE`` does not rise after the reset.
       The ``sweep_result`` run places its resets relative to the
       ``START`` write and accepts either outcome near ``DONE``. A test
       must place the reset relative to the edge in which the fabric side
       took the result.
     - Node differs in 1 to 71 cycles of each run. No port mismatch in 14
       runs. With the ``sweep_result`` step cut to a seventh of a ``clk``
       period in a scratch copy of the bench, ports differed in 5,851
       cycles (seeds 1 and 2), which confirms the window. Whether that
       copy's checks fail on the planted RTL was not run.
   * - 24, ``reg_ref_strip.v:334``, ``read_one_up`` stuck at 1 in
       ``fill_read``
     - A word of a frame's first row, which needs no read, marks the
       macro of the row above as read. The spurious read changes no data,
       but the fill waits while that macro is being written, so
       ``ref_ready`` and later outputs move by a few cycles. The
       specification gives no cycle for ``ref_ready``, so only a
       cycle-exact check against the unchanged design sees it.
     - Ports differ in 4,470 cycles of ``stalls``, 796 of
       ``config_race`` and 38,010 of ``reset_random`` seed 2. Results,
       ``TURNAROUND`` and ``ROW_SPAN`` are the same.
   * - 93, ``reg_input.v:427``, ``mov_word_ready`` stuck at 1 in
       ``mov_out_free``
     - When the band's write buffer is full, the input unit would
       overwrite the word that waits for it and lose it. That needs the
       head write blocked by reads of its macro for several cycles while
       the moving stream delivers. The buffer was full in only 4 cycles
       of ``roll``, with no word ready behind it. A second roll case
       (120 x 24, ``K`` = 1) did not fill it more and was not kept.
     - Node differs in 4 cycles of ``roll``, none elsewhere. No port
       mismatch in 14 runs.

Survivor 9 was decided from the states that a reset leaves. From an
unknown power-up state the valid flags behind the gate stay unknown until
the first solve, and a stale result write could then reach the register
file. Verilator starts the bench from zero, so no bench run can show this.
A four-state simulation of power-up and a first run on the planted copy
was not run.
