Mutant survivors of mutants-7
=============================

The ``mutants`` check was run with a second draw, seed 7, on ``70c3236``
(run ``mutants-7``). It passed in both groups, with 27 of 30 mutants caught
in the whole design (90%) and 15 of 20 in the control logic (75%), and left
eight survivors. Each was planted by hand in a copy of the RTL outside the
repository, exactly as the check describes it (for one instance only where
it names one), and the bench was built on the copy. The RTL of ``70c3236``
is unchanged in the repository.

Five survivors are caught by four new bench runs. ``roll`` runs a case
whose roll reaches 4.5 pixels per pixel at the top and bottom rows, so that
groups need two addresses of one band macro and are read one lane at a
time. ``row_count`` runs the narrow case (10 x 64, 15 iterations) 71 times
without a core reset, so that the band's running row count passes 2^15 and
2^16. The sign-off command takes at most twelve bench runs, and the
twelve of ``signoff-3`` stay in ``design.json``, so the new runs are
``make bench`` runs only, which CI runs too. ``row_count`` would not fit
in any case, since it needs 1.35 ms of simulated time, about 15 minutes a
run on the gate-level netlist at the speed of ``signoff-3``'s gate-level
runs. The sign-off mutant check therefore keeps listing the survivors
that these runs catch.
``result_window`` places a fabric reset at fixed delays after the edge in
which the fabric side took a result, and ``broad_roll`` runs a wide frame
with a steep roll that fills the band's write buffer. Both are sign-off
runs. Two survivors are equivalent. Survivor 24 can change the ports, but
only within what the specification leaves free, and it is listed under
`Left open`_.

Each planted copy was also simulated beside the unchanged RTL on the
stimulus of all 14 runs, and every output port (``ref_ready``,
``mov_ready``, ``coef_valid``, ``coef_data``, ``hreadyout``, ``hrdata``,
``hresp``, ``irq`` and ``scan_out``) was compared at every ``clk`` and
``hclk`` edge, valid or not, as for ``signoff-3``. A probe on the faulty
node counted the cycles in which it differed. This side-by-side bench was
scratch work and is not kept. The figures below are from it, except the
failure lines, which are from the bench built on each planted copy.

Survivors 15 and 93 were planted again on ``949782d`` and ``7994896`` with
the same method, and the failure lines in their rows are from those builds.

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
   * - 15, ``reg_sync.v:53``, ``u_csr.u_core.u_result_ack_sync`` output
       taken from stage 2
     - new test
     - ``result_window``. The acknowledge reaches the core after three
       ``clk`` edges instead of four. It takes four, and the fabric reset
       reaches the core in at most two, so a fabric reset that falls less
       than two ``clk`` periods after the fabric side took the result
       always finds the acknowledge on its way, and the result must be
       sent again. The run starts every ``START`` write at one ``clk``
       phase, so that each run repeats edge for edge. It finds the edge in
       which the fabric side takes the result from the ``irq`` rise of a
       reference run, before and after the sweep, and places the reset in
       15 steps of a seventh of a ``clk`` period over the next two periods.
     - Planted: ``result_window: ERROR fabric reset 1.155 ns after the
       result was taken: result not sent again after the fabric reset,
       STATUS 0x00000000``, and the same at 1.260, 1.365 and 1.470 ns
       (11 of 15 results sent again). Seeds 2 and 3 send 8 and 10 of 15.
       Unchanged RTL: 15 of 15 with seeds 1 to 4.
   * - 93, ``reg_input.v:427``, ``mov_word_ready`` stuck at 1 in
       ``mov_out_free``
     - new test
     - ``broad_roll``. A 120 x 30 frame with the gyro roll at 4 pixels
       per pixel at the first and last rows (``K`` = 16, one iteration).
       A footprint that moves four rows per pixel reads the same band
       macros at a new address in every cycle, which blocks the head of
       the write buffer while the moving stream delivers. The input unit
       then overwrites the word that waits for the full buffer, and a
       footprint reads a stale word.
     - Planted: ``broad_roll: ERROR coefficient beat 0 of case broad_roll:
       got u0 1f16043f v0 03a4eb28``, expected ``u0 1f165833 v0
       03a4df04`` (25 errors), also with seeds 2 to 5. Of 96 scratch roll
       cases (widths 60 and 120, heights 24 to 36, roll 4 to 16 pixels per
       pixel, ``K`` 1, 4 and 16), 7 reached the state on the unchanged
       RTL, and only this one changed a result on the planted copy.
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

Survivor 24 can change the ports, so it is not equivalent, but the
specification does not bound what it changes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - How an input shows it
     - Figures
   * - 24, ``reg_ref_strip.v:334``, ``read_one_up`` stuck at 1 in
       ``fill_read``
     - A word of a frame's first row, which needs no read, marks the
       macro of the row above as read. The spurious read changes no data,
       but the fill waits while that macro is being written, so
       ``ref_ready`` and later outputs move by a few cycles. The
       specification gives no cycle for ``ref_ready``. The bounds it does
       give (the reference stream's lead of seven rows, 320 cycles per
       640-pixel row at two lanes and the turnaround of 360 cycles) hold on
       the planted copy, so the shift is within what the specification
       leaves free, and only a cycle-exact check against the unchanged
       design sees it. No bench check is legitimate.
     - Ports differ in 4,470 cycles of ``stalls``, 796 of
       ``config_race`` and 38,010 of ``reset_random`` seed 2. Results,
       ``TURNAROUND`` and ``ROW_SPAN`` are the same. On the planted copy
       built on ``7994896``, ``workload`` gives ``row_cycles 320.00`` and
       ``turnaround_cycles 222`` as the unchanged RTL does, and
       ``workload``, ``stalls``, ``result_window`` and ``broad_roll``
       pass.

Survivor 9 was decided from the states that a reset leaves. From an
unknown power-up state the valid flags behind the gate stay unknown until
the first solve, and a stale result write could then reach the register
file. Verilator starts the bench from zero, so no bench run can show this.
A four-state simulation of power-up and a first run on the planted copy
was not run.

Bench time
----------

``result_window`` first failed on the unchanged RTL, because the bench's
time function returned whole nanoseconds in Verilator 5.046, which takes
``$realtime`` inside a product as an integer. Every reset that the bench
placed by time, in ``sweep_start``, ``sweep_result`` and the other reset
runs, therefore fell up to 1 ns away from the time asked. The function
now copies the time into a real first. Every run passes after the change (``make bench`` on
``7994896``):

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Wall time
   * - ``workload``
     - 12.5 us
     - 0.1 s
   * - ``stalls seed 1``
     - 14.2 us
     - 0.1 s
   * - ``config_race``
     - 2.3 us
     - 0.0 s
   * - ``texture``
     - 2.8 us
     - 0.0 s
   * - ``contrast``
     - 17.6 us
     - 0.2 s
   * - ``clamp``
     - 3.8 us
     - 0.0 s
   * - ``reset_core seed 1``
     - 11.6 us
     - 0.1 s
   * - ``reset_fabric seed 1``
     - 15.8 us
     - 0.1 s
   * - ``sweep_start seed 1``
     - 57.6 us
     - 0.6 s
   * - ``sweep_result seed 1``
     - 72.2 us
     - 0.8 s
   * - ``result_window``
     - 30.0 us
     - 0.3 s
   * - ``reset_random seed 1``
     - 67.6 us
     - 0.8 s
   * - ``reset_random seed 2``
     - 67.1 us
     - 0.7 s
   * - ``roll``
     - 2.5 us
     - 0.0 s
   * - ``broad_roll``
     - 2.4 us
     - 0.0 s
   * - ``row_count``
     - 1,348.4 us
     - 17.3 s
