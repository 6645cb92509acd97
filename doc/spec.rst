Hsinchu-REG specification
=========================

Hsinchu-REG is the subframe pose and phase registration engine of a
handheld iToF scanner. The sensor delivers a VGA subframe every 1.04 ms,
and hand motion between subframes smears the phase from which depth is
computed. For each subframe the engine refines a gyro-predicted pose by
Gauss-Newton iterations on the photometric residual between a moving
subframe and a reference amplitude image. The pose has six parameters:
three rotation increments across the readout, two image-plane shifts and
a demodulation phase offset. After the last iteration the engine sends
one set of warp coefficients per row to the full-resolution resampler.

The block is one flat ASAP7 hard macro, ``hsinchu_reg``, at 1.35 GHz. Its
ports, beat formats and registers are given in the Hsinchu-REG interface
document. This specification gives the arithmetic, the memories, the
sequence of a run, the clocking and resets, and the floorplan. The
reference model (``model/hsinchu.py``) follows it bit-exactly, and every
result that verification compares comes from that model.

Units
-----

================= ============================ ===================================================
Unit              Module                       Function
================= ============================ ===================================================
Input unit        ``reg_input``                Stream skid buffers, horizontal gradient, packing
                                               of reference records and moving words
Moving band       ``reg_mov_band``             Eight macros holding a rolling 32-row band of the
                                               moving subframe, footprint window and select
Reference strip   ``reg_ref_strip``            Five macros holding eight reference rows, vertical
                                               gradient by read-modify-write
Row-warp unit     ``reg_row_warp``             Pass sequencer, warp of each row, pixel stepping,
                                               coefficient sweep
Lanes             ``reg_lane`` x ``LANES``     One pixel per cycle each, from bilinear sample to
                                               27 weighted products and 40-bit accumulators
Reduction         ``reg_reduce``               Sum over lanes, normalization, load of the file
Register file     ``reg_rf``                   32 words of 32 bits in flops, six read and three
                                               write ports
Solver            ``reg_solver``               Sequencer with a fixed LDL-transpose program, two
                                               multiply-add units, reciprocal unit, pose registers
Control           ``reg_csr``                  AHB-Lite registers, start and result handshakes,
                                               reset crossings
Coefficient out   ``reg_coef_out``             FIFO and valid/ready output of the coefficient
                                               sweep
================= ============================ ===================================================

``LANES`` is the only sizing parameter. It is 2 in this design and 1 to 3
elaborate. The lanes take adjacent pixels of one reference row, so their
bilinear footprints overlap.

Arithmetic
----------

In this section ``>>`` is an arithmetic shift right (floor), ``rnd_n(a)``
is ``(a + 2^(n-1)) >> n`` (round half up), and ``sat10`` clips to -512 to
511. Every Jacobian entry and the residual are rounded first and saturated
second.

Pose
~~~~

The pose ``p = (rx, ry, rz, sx, sy, ph)`` is held in six signed 32-bit
registers in the solver, in the formats of the interface document: rx, ry,
sx and sy in pixels with 16 fractional bits, rz in radians with 23
fractional bits, and ph in units of four amplitude LSB with 10 fractional
bits. rx and ry are the rotation increments over the readout, expressed as
the row and column displacement that they cause.

Readout time and warp
~~~~~~~~~~~~~~~~~~~~~

The sensor reads rows in sequence, so each row sees the pose at its own
time. The readout fraction of row ``y`` of a frame of height ``H`` is a
signed Q0.12 value, truncated toward zero:

``t(y) = trunc((2y + 1 - H) * 2048 / H)``

It lies between -2048 and 2048 (about -0.5 to 0.5 of the readout). With
``xc = x - floor(W/2)``, ``yc = y - floor(H/2)`` and the roll at the row
``th = rz * t``, reference pixel (x, y) is taken from the moving frame at

``u = x + sx + ry*t - th*yc`` and ``v = y + sy - rx*t + th*xc``.

Within a row this is affine in x, so the row-warp unit computes a start
and a step per row, signed with 18 fractional bits:

=========== ==================================================================
Parameter   Value
=========== ==================================================================
``th18``    ``(rz * t) >> 17``
``u0``      ``(sx << 2) + ((ry * t) >> 10) - th18 * yc``
``v0``      ``(y << 18) + (sy << 2) - ((rx * t) >> 10) - th18 * floor(W/2)``
``du``      ``1 << 18``
``dv``      ``th18``
=========== ==================================================================

Stepping gives exactly ``u(x) = u0 + x * du`` and ``v(x) = v0 + x * dv``.
The 18 fractional bits keep the stepped coordinate at x = 639 within 1/64
pixel of the exact one. A 6-bit step would drift by up to 1/128 pixel a
pixel, which is 5 pixels at the end of a row, and would lose any roll
below about 0.45 degrees.

Footprint and sample
~~~~~~~~~~~~~~~~~~~~

The footprint coordinate is Q10.6: ``uq = u >> 12`` and ``vq = v >> 12``,
held as 17-bit signed values (saturated, which only happens far outside
the frame). The integer parts are ``iu = uq >> 6``, ``iv = vq >> 6`` and
the fractions ``fu = uq & 63``, ``fv = vq & 63``. The four pixels are
``p00 = M(iu, iv)``, ``p10 = M(iu+1, iv)``, ``p01 = M(iu, iv+1)`` and
``p11 = M(iu+1, iv+1)``. A neighbour behind a zero fraction is not needed
and reads as 0, so an unmoved pose keeps the last column and row of the
frame.

A footprint is inside when both of these hold:

* Frame rule: ``0 <= iu``, ``iu + (fu != 0) <= W - 1``, and the same for v
  with H.
* Window rule: ``y - (31 - K) <= iv`` and ``iv + (fv != 0) <= y + K``,
  where y is the reference row being processed and K the look-ahead.

A footprint that is not inside gets weight zero and is counted in
``OUTSIDE``. The window rule is stated in frame rows, so it does not
depend on when the feeder delivers the moving rows. The bilinear sample is
exact, with 12 fractional bits:

``Im = p00*(64-fu)*(64-fv) + p10*fu*(64-fv) + p01*(64-fu)*fv + p11*fu*fv``

Reference gradients
~~~~~~~~~~~~~~~~~~~

Both gradients of the reference frame are in units of four amplitude LSB
per pixel and are stored with the amplitude:

=================== =============================================
Column or row       Gradient
=================== =============================================
Inner               ``sat10(rnd_3(I[x+1] - I[x-1]))``
First (x = 0)       ``sat10(rnd_2(I[1] - I[0]))``
Last (x = W - 1)    ``sat10(rnd_2(I[W-1] - I[W-2]))``
=================== =============================================

gy uses the same rule along the column. Rows 0 and H - 1 use one-sided
differences, so no row needs a row of another frame.

Residual, Jacobian and weight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the reference amplitude ``Ir`` of the pixel:

``s = Im - (Ir << 12) + (ph << 4)`` and ``r = sat10((s + 2^13) >> 14)``

so r is in units of four amplitude LSB. The Jacobian has six entries in
the order of the pose:

======= ============ ===========================================================
Entry   Parameter    Value
======= ============ ===========================================================
J0      rx           ``sat10(rnd_12(-gy * t))``
J1      ry           ``sat10(rnd_12(gx * t))``
J2      rz           ``sat10(rnd_19(t * (gy*xc - gx*yc)))``
J3      sx           ``gx``
J4      sy           ``gy``
J5      ph           ``64``
======= ============ ===========================================================

J2 carries 2^7 of column scale besides the 2^12 of t, which makes its unit
2^-7 radian. The robust weight is a shift chosen by the magnitude of r:
``w = 0`` when ``|r| < T0``, 1 when ``|r| < T1``, 2 when ``|r| < T2``, and
weight zero otherwise.

Products and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane forms 27 products: the 21 upper-triangle entries ``Ji * Jj``
(``i <= j``, row by row from (0,0) to (5,5)) and the six right-hand-side
entries ``Ji * r``. Products are 20 bits signed, because
``(-512) * (-512) = 2^18`` needs them. Each product is shifted right by w
(floor), or replaced by 0 for weight zero, and added into its own 40-bit
accumulator. Accumulator k holds the upper triangle for k = 0 to 20 and
the right-hand side for k = 21 to 26. At 640 x 480 pixels a sum is below
2^37, so an accumulator cannot wrap.

Normalization
~~~~~~~~~~~~~

At the end of a pass the reduction adds the lanes' accumulators into 27
sums ``S_k`` and shifts all of them right by one common amount s into the
register file. s is the smallest value for which every one of the 27
shifted sums lies in [-2^30, 2^30). It is taken from all 27 sums, not
only the diagonal, because on a low-texture frame with a large residual
the right-hand side can exceed the largest diagonal by far. A common shift
scales the matrix and the right-hand side alike, so the solution is
unchanged. Each word is then saturated to 32 bits, which sets the
saturation flag. With this rule the saturation cannot occur, and it stays
as a backstop. Word k goes to file address k, and addresses 27 to 31 are
the solver's scratch.

Solve
~~~~~

The solver finds the update ``d`` from ``A d = -b``, where A is the
symmetric matrix of words 0 to 20 and b the words 21 to 26, by LDL-transpose
factorization in 32-bit fixed point. The program is fixed, so every pass
takes the same number of cycles whatever the data. It runs as a static
schedule of dot products on the two multiply-add units. Each unit takes
one term a cycle, sums exact 64-bit products in a 66-bit accumulator that
starts at ``2^(sh-1)`` (0 when sh is 0), shifts the sum right by sh and
saturates it to 32 bits. Every result is therefore rounded half up. The
first term of each dot product is the stored entry times ``2^sh``, which
adds it exactly.

======== ===================== ======================================
Value    Format                Shift sh when it is written
======== ===================== ======================================
A, b     Signed 32-bit words   Loaded by the reduction
D, E     Signed 32-bit words   23 (sums of L times E)
z        Signed 32-bit words   16 (sums of y times E)
L        Signed Q8.23          ``31 - lz`` (E times r)
y        Signed Q15.16         ``38 - lz`` (z times r)
d        Signed Q15.16         23 (sums of L times d)
======== ===================== ======================================

Here ``E = L D``, r is the reciprocal of a pivot and lz its leading-zero
count in 32 bits. For each column j from 0 to 5 the program forms, with
the right-hand side treated as a seventh row (``L_6j = y_j``,
``E_6j = z_j``):

1. ``L_i,j-1 = E_i,j-1 * r_j-1`` for i from j to 5, and
   ``y_j-1 = z_j-1 * r_j-1``, in place.
2. The row ``E_jk = L_jk * D_k`` for k < j - 1 in the scratch words.
3. The pivot ``D_j = A_jj - sum_k L_jk * E_jk``, written to the diagonal,
   tested against ``A_jj`` and sent to the reciprocal unit.
4. ``E_ij = A_ij - sum_k L_ik * E_jk`` for i from j + 1 to 5, and
   ``z_j = -b_j - sum_k y_k * E_jk``. ``E_j+1,j`` goes to a scratch word,
   where column j + 1 reads it after its step 1 has overwritten the file's
   copy with ``L_j+1,j``.

After column 5, ``y_5 = z_5 * r_5``, and back substitution gives
``d_i = y_i - sum_k L_ki * d_k`` over k > i, for i from 4 down to 0, in
place of y. The reciprocal unit replaces a pivot at or below zero by 1,
normalizes it to ``m = D_j << (lz - 1)`` in [2^30, 2^31) and computes
``r = floor(2^53 / m)`` by radix-4 restoring division, two quotient bits a
cycle. The reciprocal is normalized, so it cannot saturate. A value too
large for its format shows as a saturation in a multiply-add unit instead.

The update is skipped, and the pose kept, when any pivot has
``D_j <= 0`` or ``D_j < A_jj >> PIVOT_SHIFT``, or when any result of the
solve saturates. A skip counts in ``RESULT``. A pivot threshold relative
to its own diagonal catches a nearly singular matrix (a striped or blank
frame) whose small positive pivot would otherwise give a huge update.

Note that the skip is all or nothing. On a very faint texture, with
gradients of one or two units, every rotation entry rounds to zero, so
``D_0`` is zero and every update is skipped even though both shifts are
well determined. The model test ``test_faint_texture_skips_whole_update``
shows this. Such a frame is outside what the engine registers.

The file holds A in words 0 to 20, and the factorization overwrites them
with D on the diagonal and L below it. Words 21 to 26 hold b, then z, y
and finally d. Words 27 to 31 hold the E row of the current column. The
reduction writes word k through write port ``k mod 3``, and the solver
writes through port 0 (unit 0) and port 1 (unit 1). If two ports ever
wrote one word in one cycle, port 0 would win over port 1 and port 1 over
port 2, but the reduction writes only while the solver is idle and the
schedule never lets two writes meet in one word. A word written in one
cycle is read with its new value in the next.

The model (``model/solver.py``) holds the program, builds its schedule and
checks it against the same operations evaluated in program order. The RTL
program (``rtl/reg_solver_program.v``) is generated from it and has 165
steps, 59 operations and 124 multiply-add terms.

=========================================== ======= ===========
Step, from ``acc_valid`` in cycle 0         Cycles  Last cycle
=========================================== ======= ===========
Reduction and load of the file              24      23
Factorization, until r_5 can be used        134     157
Substitutions and pose read                 31      188
Clamp and pose update                       2       190
``solve_done`` high                                 191
=========================================== ======= ===========

A term read in cycle t is written back at the end of cycle t + 4. A
column from 1 to 4 takes 23 cycles, of which 13 are the reciprocal unit's
one cycle of normalization and twelve of digits. The reduction reads the
lanes' accumulators twice, three words per lane a cycle, once to find the
shift and once to shift and write, because the lanes hold their sums until
the next pass starts.

Update and clamp
~~~~~~~~~~~~~~~~

The update ``d`` has 16 fractional bits in Jacobian units, and the pose
formats are chosen so that it adds to the pose registers without a shift.
The Jacobian unit is a pixel for rx, ry, sx and sy, which are Q15.16.
For rz it is 2^-7 radian, so 16 fractional bits of it are 23 of a radian.
For ph it is 64 residual units, because J5 is 64, so 16 fractional bits of
it are 10 of a residual unit. Each ``d_k`` is clamped to
``+-CLAMP_ROLL`` for rz and ``+-CLAMP_SHIFT`` for the others, and an
update with a clamp counts once in ``RESULT``. The clamped update is added to the pose register,
saturating at 32 bits. The clamp keeps one bad solve from throwing every
footprint out of the frame.

Memories
--------

All thirteen memories are ``fakeram_256x128`` single-port macros behind
the wrapper ``reg_sram_256x128``. The wrapper captures the macro's read data
in flops in the cycle after the read, so read data is valid two cycles
after the request and nothing but the capture flop follows the macro
output. The kit's behavioural model ORs a write into the array, so the
project simulates with its own model of the macro, which overwrites.

Moving band
~~~~~~~~~~~

The band holds 32 moving rows of 64 words of ten pixels (pixel k of a word
in bits 12k+11 to 12k, 120 of 128 bits used), 2,048 words in all eight
macros. The input unit pairs moving beats into words, the even beat in
pixels 0 to 4. Rows are numbered by a running count since the core reset,
``m = frames before * H + row``, never by the row number alone, and every
running count is 16 bits wide and compared modulo 2^16. Word w of row m is
placed at:

``macro = 2 * (m mod 4) + (w mod 2)`` and
``address = ((m div 4) mod 8) * 32 + (w div 2)``

Two lanes touch at most three rows and two words in a cycle, and these lie
in six different macros, so one read cycle serves any group whose roll is
under one pixel per pixel. A group whose words need two addresses of one
macro (a steep roll) is read in one step per lane and assembled before it
leaves. Every wrapper keeps the last word that it read in its capture
flops, and a group reads only the words that are not held there. Reads and
their use are a fixed three cycles apart, so the capture flops are the
band's word window, and a row change needs no prefetch. Writes wait in a
two-entry buffer and go to a macro in any cycle in which it is not read. A
write to the word that a capture register holds marks that register stale.
Reads never wait for writes.

The band accepts moving row m only while ``m <= Y + K``, where Y is the
running row of the group at the band's issue stage, so ``mov_ready`` falls
when the feeder runs ahead. The limit follows the issue stage and not the
lanes, because the lanes trail the issue stage by the pipeline. If the
first group of row Y needs row Y + K while the lanes still work on row
Y - 1, a limit taken from the lanes would hold the stream at row Y - 1 + K
and the group would wait for ever. Row m overwrites row m - 32, which is
then below ``Y - (31 - K)`` and outside the window of every group still to
come, so a write never changes a footprint that can still be read. A group
whose highest footprint row inside the window has not been written yet
waits at the issue stage, which stalls the lanes.

Reference strip
~~~~~~~~~~~~~~~

The strip holds eight reference rows of 160 words of four 32-bit records,
1,280 words in five macros. Record j of word w is column ``4w + j`` in bits
``32j+31`` to ``32j``, with the amplitude in bits 11 to 0, gx in 21 to 12
and gy in 31 to 22. Row r is kept in slot ``r mod 8`` at
``address = (r mod 8) * 32 + (w div 5)``. At one and two lanes word w is
placed at ``macro = ((w mod 5) + (r mod 4)) mod 5``. At three lanes the
rotation is ``r mod 5`` instead, so the two rows that the fill reads and the
two that it writes always lie on neighbouring macros. Row 65535 takes
rotation 2 there, because 65,536 is not a multiple of 5 and the rows on
both sides of the row counter's wrap must differ from it. In both cases
the word of three consecutive rows at one w lies in three different
macros.

The input unit computes gx and delivers each word with its amplitudes. The
strip completes gy with a read-modify-write. For word w of frame row n
(running row R), it reads word w of rows R - 1 and R - 2, forms the
completed word of row R - 1 with the central difference (the one-sided one
for n = 1), forms the word of row R with gy = 0 (the one-sided difference
for n = H - 1), and queues both writes in a store queue of four entries at
one and two lanes and eight at three. Row 0 needs no reads. A row is
released to the lanes when the store queue has written the last word that
completes it: row R - 1 with the last word of row R, and row H - 1 with
its own last word. Row 0 is therefore released only after row 1 has
arrived and row 0's gy is written, because the lanes would otherwise read
a record whose gy is not yet there. At three lanes the release is made
word by word instead. A group may read the row being completed once the
completion writes of its start word and of the word after it have left
the store queue, so the lanes follow the fill inside the row. The strip
keeps the last eight words that the store queue completed, with their
places, and a lane read of one of them is served from there without a
macro access. An entry is dropped when its place is written again.

The reads of row R wait until every write of row R - 1 has left the store
queue, so a word is never read back before it is written. At three lanes,
in rows of 64 pixels or more, they do not wait. Word w of row R - 1 is
then at least 15 fill words older than word w of row R, and at most seven
older fill words can still be unwritten when a word starts, because the
fill starts a word only while the eight-entry store queue has room for it
and for every word in flight.

The fill takes a word of row R only while its slot is free
(``R - Y <= 7`` for the row Y of the group at the strip's issue stage).
Otherwise the input unit's buffers fill and ``ref_ready`` falls.

Port budget
~~~~~~~~~~~

Lane reads have the highest priority in both memories. In the strip each
lane read fetches the missing word and the next one, the store queue
writes where the lanes leave a macro free, and the fill reads where both
leave it free. A 640-pixel row costs the strip the same 800 accesses at
every lane count, because the lanes read each word once and the fill reads
two words and writes two for each word that it takes. The row time falls
with the lane count, so the share of the macro cycles that the strip uses
and the rate that the fill must keep grow with it:

=================================== ========= ========= ========= ===========
Strip use, one 640-pixel row        Accesses  One lane  Two lanes Three lanes
=================================== ========= ========= ========= ===========
Lane reads                          160
Fill reads, rows R - 1 and R - 2    320
Completion writes, row R - 1        160
New-row writes, row R               160
Total                               800
Row time (cycles)                             640       320       214
Macro cycles (five macros)                    3,200     1,600     1,070
Share used                                    25%       50%       75%
Fill rate needed (words a cycle)              0.25      0.50      0.75
=================================== ========= ========= ========= ===========

The band reads at most 192 of its 2,560 macro cycles in a row at two
lanes (128 lane reads of two rows and 64 row writes), under a tenth.

At three lanes the strip has only a quarter of its macro cycles to spare,
and a fill word needs its two reads in one cycle on two neighbouring
macros. The lanes' paired reads, the fill's reads and the store queue's
writes all step through the five macros in the same order, so while the
lanes read the macros none of them can pass another, and the fill cannot
run ahead of the lanes. Inside the row being completed the lanes follow
the fill a few words behind, and at most widths their macro reads there
would fall on the macros of the fill's next reads. The buffer of
completed words serves those reads instead. While the lanes follow
closely, the fill therefore meets only the store queue's writes and gains
on them, and once the lanes are more than eight words behind they read the
macros and the fill keeps their pace. At three lanes a row of W pixels
costs the accesses of the table's three-lane column with ``ceil(W / 4)``
words in place of 160, less the lane reads that the buffer serves.

A row of 30 groups or more takes ``ceil(W / LANES)`` cycles from the
second row on at one, two and three lanes, with both feeders and the
group source always valid. The front end's unit
testbench requires this for every row of cases ``span_one``, ``span_two``
and ``span_three`` (640 pixels), and of ``span_three_370`` and
``span_three_630`` (370 and 630 pixels, 64 rows, two passes), in mode
``steady``, and ``make eco3-unit-sweep`` for every width from 90 to 640
pixels.

A group from the row-warp unit enters the strip and the band at once, and
``pix_valid`` follows the handshake by at least 9 cycles. The strip stays
ahead of the band, so the reference fields and the footprint of a group
reach the lanes in the same cycle.

Lanes and row-warp unit
-----------------------

The row-warp unit computes each row's start and step in a shared row
calculator. A job runs an 11-step restoring division for ``t(y)`` and then
five products on a two-stage 32 x 13 multiplier, 20 cycles in all, or 9
when the division is skipped (the first row of every pass after the first
reuses ``t(0)``). The unit requests row y + 1 when row y is loaded into
the pixel stepper, so a row change costs no cycle for rows of 30 groups or
more. Narrower rows get bubbles at row changes. While an earlier run's
sweep forms beats, a pass's row job can wait up to 19 cycles for the row
calculator, so rows of under 60 groups then get bubbles at row changes. Each lane keeps
its coordinate with 18 fractional bits and adds ``LANES`` steps a group,
which gives exactly ``u0 + x * du`` and ``v0 + x * dv``. The issued
coordinates are saturated to 17 bits (Q11.6), which moves only points far
outside any frame.

A lane takes one pixel a cycle and never stalls. A pixel passes nine
register stages.

======= ==================================================================
Stage   Registered at its end
======= ==================================================================
0       Pixel fields as they arrive
1       Horizontal blends, ``gy * t`` and ``gx * t``, xc, the in-row flag,
        outside count
2       Vertical blend ``Im``, J0 and J1, ``gy * xc - gx * yc``
3       Residual r, ``t * (gy * xc - gx * yc)``
4       J2, weight shift and zero flag, two copies of J0 to J4 and of r
5       The 27 products, 20 bits each
6       Products shifted by the weight, or zero
7       Low 20 bits of each sum and their carry
8       High 20 bits of each sum, with the carry of stage 7
======= ==================================================================

Each of J0 to J4 is registered twice and drives three or four multipliers
from one copy, so no entry fans out to seven. The accumulate loop holds
only a 20-bit adder, because the 40-bit sum is split into halves with a
held carry. The sums are therefore exact only once the lane has drained,
8 cycles after its last pixel entered stage 0, and they stay so until the
next pass starts. A lane ignores a column x of W or more, which happens
only in the last group of a row when ``LANES`` does not divide W. Such a
pixel adds nothing and is not counted as outside.

The coefficient output holds four beats in clock-gated registers and a
fifth in its output register. The sweep computes one beat per row through
the row calculator, a beat every 22 cycles, and a pass's jobs win over the sweep
when both ask for the calculator.

Run sequence
------------

A ``START`` write copies the configuration into the fabric-side shadow,
and the core takes it through the start handshake. The core loads the
pose from ``POSE_INIT``, clears the counters and runs ``ITERATIONS``
passes. Pass i streams rows 0 to H - 1 of the i-th frame of each stream
through the lanes, which accumulate the 27 sums. When the last pixel group
of the pass has entered the lanes, the lanes drain, the reduction
normalizes and loads the file, the solver runs its program and updates the
pose, and the row-warp unit computes the first row of the next pass. The
feeder streams the frames back to back, so the first rows of the next
pass are already in the strips when the solve ends.

The input unit opens both streams when the core takes a start and adds the
run's ``ITERATIONS`` frames to a count for each stream. It counts a frame
done at the beat that ends its last row and closes the stream after the
last frame of the run, so a stream accepts no beat between runs or after a
core reset until the next start. A start that the core takes while beats of
the previous run are still due adds its frames to the count.

The iteration turnaround runs from the cycle in which the last pixel group
of one pass enters lane stage 0 to the cycle in which the first group of
the next pass does. The specification limits it to 360 cycles. The table
gives the reference model's estimate (``python3 model/hsinchu.py``), built
from the unit testbenches' figures: the lane drain and the row-warp unit's
share from its bench, the solver's count from the solver path bench, and
the front end's smallest group latency from its bench. The hand-offs are
the difference between the row-warp unit's measured turnaround with
stand-ins and the sum of its parts. The workload run of the top-level
testbench replaces the estimate with the measured ``TURNAROUND``.

================================ ======
Step                             Cycles
================================ ======
Lane drain                            8
Reduction, solve and pose update    191
First row's warp and first group     14
Front end to lane stage 0             9
Hand-offs between units               3
Turnaround                          225
Row, 640 pixels at 2 lanes          320
================================ ======

A 640-pixel row takes ``ceil(W / LANES)`` pixel cycles, 320 at two lanes
and 214 at three. The row change costs no cycle at 640 pixels (the
row-warp unit's bench saw none), so the estimate adds nothing for it. A
sweep job of the previous run that still holds the row calculator when a
solve ends adds up to 19 cycles to that turnaround. Nine iterations in a
subframe of 1,404,000 cycles need ``480 * row_cycles + turnaround <=
156,000``, so ``row_cycles`` must be at most 324 at two lanes. That leaves
about four cycles a row for anything but pixels. The testbench's workload run prints
both figures from ``TURNAROUND`` and ``ROW_SPAN``.

Coefficient sweep
-----------------

After the last update the row-warp unit alone sweeps rows 0 to H - 1 with
the final pose and sends one coefficient beat per row, so the resampler
gets exactly the pose that the results report. The beats pass through a
small FIFO in ``reg_coef_out``, so a resampler that holds ``coef_ready``
low stalls only the sweep, never the lanes. The next run can start once
the sweep has its pose.

Clocks
------

============= =========== ========= ====================== =========================
Clock         Port        Period    Setup / hold margin    Use
============= =========== ========= ====================== =========================
Core          ``clk``     0.741 ns  22 / 8 ps              Everything but the AHB side
Fabric        ``hclk``    2.5 ns    75 / 8 ps              AHB-Lite, configuration
Scan shift    both ports  10 ns     22 / 8 ps              Shift mode
============= =========== ========= ====================== =========================

Setup is timed at SS, 0.63 V, 100 C with 5% OCV, and hold at SS and FF.
The two functional clocks are asynchronous. Every crossing goes through a
``reg_sync`` synchronizer:

============================== ========= ===============================================
Crossing                       Stages    Scheme
============================== ========= ===============================================
Start toggle, fabric to core   4         Toggle, configuration held in the fabric shadow
Start acknowledge, core to     4         Toggle, releases the shadow
fabric
Result toggle, core to fabric  4         Toggle, result words held in the core
Result acknowledge, fabric to  4         Toggle
core
Reset indication, both ways    2         Level
Reset release, own domain      2         Asynchronous assert, synchronous release
============================== ========= ===============================================

The shadow (319 bits) and the result holding registers with their tag
(291 bits) cross as held data with no synchronizer. The shadow changes
only in the edge that flips the start toggle, and the core captures it no
earlier than four ``clk`` edges later, at least three full periods
(2.22 ns). The holding registers change one ``clk`` cycle before the
result toggle flips, and the fabric side copies them at least three
``hclk`` periods later. In ``func`` the constraints bound every path
between the two clocks, in both directions and with these among them, to
741 ps, datapath only, and cut their hold checks. In shift and capture
mode one test clock drives both domains, and these paths are timed for
setup and hold like any other (see Modes).

The toggles take two stages more than the reset indications, because a
reset changes a toggle. When a core reset clears the result toggle, the
fabric side must see the core in reset before it sees the toggle change,
or it would take the change as a new result. The indication arrives after
two or three ``hclk`` edges (one more when its first stage resolves late)
and the toggle after four or five, and the fabric side gates toggle
detection with the indication in the same cycle, which leaves one edge of
margin in the worst order. The same holds for a fabric reset and the start
toggle. The core keeps a result pending for two ``clk`` edges after its
acknowledge has matched, which is as long as a fabric reset takes to reach
the core through the two-stage indication. A fabric reset that fell before
the acknowledge reached the core therefore still finds the result pending,
and the result is sent again. The start side retires nothing on its
acknowledge, so it needs no such wait. With two-stage toggle synchronizers and a synchronizer model whose
first stage resolves one edge late at random, the control unit's
testbench (``tests/unit/run_reg_csr.sh``) saw a second ``run_start`` after a
fabric reset and a ``DONE`` without a result after a core reset.

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side. Each is asserted
asynchronously and released through a two-stage synchronizer in its own
domain. All other flops reset synchronously, because the kit's scan flops
have no asynchronous reset. In the core domain the synchronized reset is
registered once more for each unit and for the control unit's core side
(``reg_reset_copy``), so each unit's reset fans out from a flop placed
among its registers with a whole cycle to reach them. Every core register
therefore takes a reset one ``clk`` cycle after the synchronizer does, and
all of them in the same cycle. The fabric side watches the core side's
copy. Every ready and valid output, and
``hreadyout``, is gated by the raw reset of its domain, so no transfer
completes in the edge that starts a reset. Every clock gate's enable is
ORed with its domain's reset, so the synchronous reset reaches registers
behind a closed gate.

Each domain's synchronized reset also crosses into the other domain. While
a side sees the other in reset, it holds its own toggles, its last-seen
copies and its toggle synchronizers at zero. Both toggles and both
last-seen copies are therefore zero when the later of the two resets ends,
and the next transfer starts from zero on both sides. The interface
document lists the outcome of each reset at the ports and registers. In
short, neither reset alone starts a run, a core reset abandons the run and
reports it either as cancelled or, when the result was already on its way,
as done, and a fabric reset leaves the run going and has its result sent
after the reset.

A core reset also restarts the input unit, which then discards beats on
each stream until a beat with bit 60 (a frame's first beat). The feeder
must abandon both streams and restart them at the first beat of a
subframe's first pass, which is what the next ``START`` expects. Without
this rule the input unit could restart inside a frame that the feeder is
still sending, and every later row would be misplaced.

The shadow, the result holding registers and the result tag have no
reset, so that a reset of one side cannot change them while the other side
copies them, and the two reset indications are never reset, so that a
reset of one domain alone does not make the other look reset.

A reset must be held low for at least 4 ``clk`` cycles and 4 ``hclk``
cycles, whichever is longer (10 ns with the functional clocks). With
``T`` the period of the reset's own clock and ``L`` the reset's length:

* In its own domain the synchronized reset is low for at least ``L + T``.
  A flop behind a clock gate needs two edges in that time, because a reset
  that falls while the clock is high reaches the gate's latch only in the
  next low phase. ``L >= T`` is enough.
* The other domain must see the reset at least once, which needs
  ``L + T`` longer than one period of the other clock.
* After a core reset, the core's start synchronizer runs again at least
  ``L + 2 Tc`` after the pin fell, while the fabric side has cleared its
  start toggle no later than four ``hclk`` edges after it. So
  ``L + 2 Tc > 4 Th`` is needed, which ``L >= 4 Th`` meets with 1.48 ns to
  spare. A fabric reset gives ``L + 2 Th > 4 Tc`` in the same way, which
  ``L >= 4 Tc`` meets.

In shift and capture mode ``test_mode`` bypasses the reset synchronizers,
and the resets reach the flops directly.

Ready, valid, ``hreadyout`` and ``irq`` are ANDed with their domain's raw
reset only so that a reset's assertion stops a transfer at once. At the
release of ``hresetn`` no data phase is in progress and ``irq`` is still
held low by the synchronized reset, and at the release of ``rst_n`` the
units are still in synchronous reset with their handshakes low. The
constraints therefore give the paths from ``rst_n`` and ``hresetn`` one
period of their own domain's clock as a maximum delay in place of a
clocked input budget, and cut their hold checks, because the AHB budgets
leave no time for the gate otherwise.

The address-phase registers reset on the raw ``hresetn`` and sample
whenever ``hready`` is high, even while the synchronized reset is still
low. The first transfer after ``hresetn`` rises is therefore kept, and
wait states are inserted in its data phase until the fabric side is out of
reset. This needs ``hresetn`` to be released synchronously to ``hclk``.

Modes
-----

============ ============= ============= =========================================
Mode         ``scan_en``   ``test_mode`` Clocks
============ ============= ============= =========================================
``func``     0             0             ``clk`` 1.35 GHz, ``hclk`` 400 MHz
``shift``    1             1             100 MHz test clock on both clock ports
``capture``  0             1             100 MHz test clock on both clock ports
============ ============= ============= =========================================

Capture is the cycle of a scan test between two shifts. Its paths run
through the reset bypass and the clock gates as in functional operation,
and its port budgets are those of shift. With ``test_mode`` high and
``scan_en`` low, the block works as in ``func``, with one clock on both
ports and the reset synchronizers bypassed.

In shift and capture a capture or shift edge clocks the registers of both
domains at once, so every path between them (the shadow into the core's
configuration registers, the result holding registers into the fabric's
result registers, ``result_linked`` into ``run_pending``, the first
stages of the synchronizers and ``scan_en`` into the ``hclk`` registers)
is timed for hold. The top brings the test clock to ``hclk`` later than to
``clk`` by the difference of the two trees' mean latencies, within 10 ps
(integration notes, Clocks). The constraints of these modes give ``hclk``
that difference, measured at each corner, as source latency, and the
10 ps as uncertainty between the two clocks on top of the 8 ps of hold and
22 ps of setup uncertainty. Release 1.4's layout stage pads the crossings
that miss hold with delay cells at their ends.

The design has eight scan chains, chain 0 in the ``hclk`` domain and chains
1 to 7 in the ``clk`` domain. Every flop is scanned except the reset
synchronizer stages, which ``test_mode`` bypasses. Every register group
with an enable sits behind a ``reg_clock_gate`` (an ``ICGx*`` cell whose
test enable is ``scan_en``), including each word of the register file, the
lane accumulators and the solver. The flow leaves ``scan_en`` and
``test_mode`` free, so shift paths get hold repair through the gates, and
only the sign-off modes set them. The ECO stage also times capture and
shift with the sign-off constraints, with the clock gates' test enables
left free so that the registers behind them keep their checks, and
repairs them where they miss.

Timing plan
-----------

The paths below are fixed in the RTL, before layout.

======================================== ========================================================
Path                                     Structure
======================================== ========================================================
File read to multiply-add input          Read selects registered one-hot a cycle earlier, each
                                         read port an AND-OR tree, the file fenced between the
                                         two multiply-add units
Lane accumulate                          Product and weight shift registered before the add, the
                                         sum split into 20-bit halves with a held carry
Jacobian fan-out to seven multipliers    Each entry registered twice, one copy per multiplier
                                         group
Footprints from eight macros             Read data captured at the macro pins, window select in
                                         its own stage
Macro clock to output                    About 240 ps at SS (typical view derated by 10%), so
                                         only a capture flop follows it
Solver recurrence                        Multiply-add units of at most three stages that add one
                                         term a cycle
======================================== ========================================================

Floorplan
---------

The core is a 3:2 rectangle, wider than tall, sized at RTL freeze so that
the cells of the synthesized scan netlist and the macros fill 63% of it.
With cell area ``Ac`` and macro area ``Am``:

``core area = (Ac + Am) / 0.63``, ``width = sqrt(1.5 * core area)``,
``height = sqrt(core area / 1.5)``

A macro is 16.72 x 84 um (1,404.5 um2), so ``Am`` is 18,258 um2 for
thirteen. At the planned ``Ac`` of 9,800 um2 the core is 44,540 um2,
about 258.5 x 172.3 um. The die adds a fixed margin on every side.

The outline was fixed at RTL freeze from the scan netlist of the frozen
RTL, whose cells came to 18,118.2 um2, about 1.85 times the plan's
estimate, because the design holds about 21,800 flops:

============================ ==========================================
Item                         Value at freeze
============================ ==========================================
Core area                    (18,118.2 + 18,258.2) / 0.63 = 57,740.3 um2
Core                         294.300 x 196.290 um (whole sites and rows)
Margin                       2.16 um on every side (8 rows, 45 M4 tracks)
Die                          298.620 x 200.610 um, 59,906.2 um2
============================ ==========================================

The margin puts the pins of a macro flush with the core's edge on M4
tracks.

Thirteen macros side by side would take 217 um of the width, so they
stand in columns of two macros (168.1 um), six full columns and one
single macro, seven columns and 117 um of the width. The upper macro of a
column sits two M4 tracks (0.096 um) above the lower one. Abutted, the
upper macro's first read-data pin would lie closer to the lower macro's
wide obstruction than the M4 spacing table allows. A column needs a core
at least 168.5 um tall, which takes a core of 42,590 um2 and so at least
8,570 um2 of cells. Two or three lanes reach that, and one lane would need
another arrangement. The columns stand flush with the core's south edge,
because rows under 14 um at a column's end get no tap cells. At the frozen
outline the 28.2 um above each column hold full cell rows. Every macro's pins
lie on one long edge, and each macro is turned (R0, MY, MX or R180) so that
its pins face the slot that reads it. A strip of cells along each pin edge
holds the macro's interface registers and hold buffers.

================== ===============================================================
Slot, west to east Contents
================== ===============================================================
Input slot         Stream pins, skid buffers, packing, gradients, interface of the
                   first reference column (pins west)
Reference pair     Two reference columns back to back
Band slot A        Second reference column's interface, the fifth reference macro
                   at its south end, interface and window of the first moving
                   column
Moving pair 1      First moving column (pins west) and second (pins east)
Lane slot          Lanes, footprint select, interface and window of the second and
                   third moving columns
Moving pair 2      Third moving column (pins west) and fourth (pins east)
Solver slot        Fourth moving column's interface and window, reduction,
                   register file fenced between the multiply-add units, sequencer,
                   reciprocal unit, row-warp unit, coefficient output
North strip        Control registers and synchronizers under the AHB pins
================== ===============================================================

The remaining 141.5 um of width is shared by the slots. Only selected
pixels cross a moving column to the lanes, on M6 over the macros, with a
register on each side. The register file is fenced between the two
multiply-add units, and its placed flops must cover less than 15% of the
core (6,680 um2 at the planned size), so that the six read ports stay
short.

The pins are placed by interface: the streams on the west edge, the
coefficient stream on the east edge, AHB-Lite with ``hclk`` and
``hresetn`` on the north edge, and ``clk``, ``rst_n`` and the test ports on
the south edge. From release 1.0 on, the pin-out is fixed. Every pin keeps
the layer and rectangle that it has in release 1.0, as listed in the pin
table ``constraints/hsinchu_reg_pins.csv``. The floorplan places each
signal pin from that table, and the pin check holds the abstract to it.

Spare cells
-----------

Release 1.3 carries spare cells, so that a later fix can be made in the
metal layers alone. They stand in groups, and each group can build a
small fix on its own:

============ ====== =========================================================
Cell         Count  Reason
============ ====== =========================================================
NAND2x1      2      The basic gates of a patch, at the smallest drive that the
NOR2x1       2      flow allows (the xp sizes are barred as crowded)
INVx2        2      Inversions and a weak buffer in pairs
BUFx4        1      A repeater that can drive a long fix wire
AOI21x1      1      A mux or an enable term in one cell
OAI21x1      1
XOR2x1       1      Comparators and parity
SDFHx1       1      The design's scan flop, for a new state bit
TIELOx1      1      Holds every input of the group
TIEHIx1      1      Output left open, a logic 1 for the fix
============ ====== =========================================================

Every spare is LVT, the design's main flavour. A spare may serve a path at
the core clock, where the RVT cells of release 1.3 are about a quarter
slower, and 1,118 LVT spares leak about 2 uW at TT. Every input is tied
low, the flop's D, SI and SE included. The flop's clock pin is on the
clock leaf net of ``clk`` nearest to it, because a register whose clock
is tied is an unclocked register to the timer, which the sign-off
constraint check refuses. Every output is left open. The spares are
dont_touch in the layout stage and in no scan chain, and they are named
``spare_<group>_<cell>``.

The groups stand on a diamond lattice with rows 20 um apart and points
40 um apart along a row, every other row shifted by 20 um. No point of
the plane is then more than 20 um (Manhattan) from a lattice point, which
leaves 5 um of the 25 um bound for a group's spread and for the free site
that it finds. Lattice points inside an SRAM or its halo are dropped. A
group is added beside every standard cell that is still more than 23 um
from a group centre. On 1.2's core (294.3 x 196.3 um) the lattice gives
53 groups outside the macros, and the cells along the macro columns take
33 more. The 86 groups of 13 cells are 1,118 spares, 0.95% of the placed
function cells. A group inside the coefficient unit's region joins that
region.

A metal-only change connects a spare by cutting it from the group's tie
net and wiring its inputs and output to the function's nets. A spare flop
already sits on a clock leaf of ``clk``. For another clock, its clock pin
is cut from that leaf and wired to a leaf of the wanted clock nearby; the
leaf's buffer sees one flop's clock pin more, as the flop adds now.

Routing and power
-----------------

Signals route on M1 to M7. One third of the M7 tracks, spread evenly over
the block, is blocked for the frame buses that cross it, so M7 offers two
thirds of its capacity to the block. M8 and M9 carry the power grid, which
reaches the macros' M4 supply pins through straps on M5 to M7 over the
macros, and the cell rows through M1 rails and straps. Static IR drop is
limited to 3% of the supply on each rail (18.9 mV at 0.63 V), with every
macro taken at 3 mW (39 mW for thirteen, an estimate from the typical-only
macro model).

SLVT cells are limited to 28% of the cells by the standby leakage budget,
and LVT is the default. A comparable ASAP7 design needed about 30% near
this period, so SLVT goes only to cells on failing paths, and the mix is
measured on every placed database.
