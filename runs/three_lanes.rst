Three lanes at every width
==========================

Release 1.4's strip kept ``ceil(W / 3)`` cycles a row at three lanes only
where the width was a multiple of 20 pixels. This record covers the
fault's cause, the trials and the completion buffer that mends it. The
block is laid out at two lanes, and the two-lane netlist did not change.
All runs below were made on the front-end unit bench or the testbench in
copies of 1.4's patched sources outside the build, unless a make target
is named.

Cause
-----

At three lanes the lanes follow the fill a few words behind it inside the
row being completed, because the row is released word by word. The
lanes' paired reads, the fill's two reads and the store queue's two
writes all step through the five macros in the same order, so none can
pass another. Where the lane reads fall on the macros of the fill's next
reads, the fill stalls behind them and the lanes then wait for its
completion writes. At 370 pixels the fill launched its 93 words in 152
cycles a row, losing 32 cycles to a lane read on a macro it needed and 27
to store-queue writes (cycle trace of run ``strip3-a``). At 360 pixels the
lanes' reads fell on the other macros, and the fill lost only 30 cycles to
the writes, which left exactly the 120 cycles of ``ceil(360 / 3)``. The
rotation by ``r mod 5`` gives the favourable phase only where a row holds
a whole number of five-word groups.

Trials
------

Each trial was judged on the unit bench's cases at 360, 370 and 630
pixels, 64 rows and two passes, feeders never stalling (mode ``steady``;
cycles a row from the second row on, want 120, 124 and 210):

============ ============================================================ ======= ======= =======
Run          Change                                                        360     370     630
============ ============================================================ ======= ======= =======
``strip3-a`` 1.4's strip                                                   120     152     252
``strip3-b`` Store-queue writes wait where the fill reads                  177     187     317
``strip3-c`` The two writes of an entry leave the queue apart              121     152     252
``strip3-d`` ``c`` with the fill first over the writes                     178     181     312
``strip3-e`` Row rotation stepped by the row length modulo 5              120     155     263
``strip3-f`` Lanes start a completing-row group one word later             121     129     213
``strip3-g`` Lanes wait in the completing row for a phase clear of the     122     127     214
             fill's next two reads
``strip3-h`` Completion buffer of eight words (release)                    120     124     210
============ ============================================================ ======= ======= =======

``strip3-b`` and ``strip3-d`` starved the in-order writes, so the store
queue filled and stopped the fill. ``strip3-g`` held the rows to their
length except for three or four cycles at each row start, where the phase
jumps with the row change. Only taking the lane reads off the macros in
the completing row, in ``strip3-h``, let the fill gain on the lanes: in
rows 20 to 50 at 370 pixels the buffer served 1,705 of the 2,883 lane
words and the macros the rest, while the fill stayed 1.15 rows ahead on
average.

With four entries in the buffer 10 of the 56 widths from 90 to 640
pixels still fell behind, and with two entries 19.

Release strip
-------------

``make eco3-unit-sweep`` runs every width from 90 to 640 pixels in steps
of 10, at one, two and three lanes over 64 rows and two passes and at
three lanes over 480 rows, and requires every row from the second on to
take ``ceil(W / LANES)`` cycles:

================================= ================= ===================
Sweep (56 widths each)            1.4's strip       Mended strip
================================= ================= ===================
One lane, 64 rows, two passes     56 pass           56 pass
Two lanes, 64 rows, two passes    56 pass           56 pass
Three lanes, 64 rows, two passes  37 fail           56 pass
Three lanes, 480 rows             37 fail           56 pass
================================= ================= ===================

The widths that failed at three lanes were the 28 that are not a multiple
of 20 pixels and the nine from 140 to 620 pixels in steps of 60. The same
56 cases at three lanes with both feeders stalling at random (seeds 3 and
7) gave no wrong record. ``make eco3-unit`` runs the two new cases ``span_three_370`` and
``span_three_630``, which fail on 1.4's earlier strip at 152 and 252
cycles a row and pass at 124 and 210, and the bench's other 30 runs pass
as before.

At the block's ports ``make eco3-ports-three-lanes`` builds the testbench
on a copy of the patched sources with ``LANES`` set to 3 and room for a
480-row frame, and runs the workload run on textured frames with a zero
pose, two iterations and K = 16. ``ROW_SPAN`` read:

============ ============== ================ ==================
Frame        1.4's strip    Mended strip     (H - 1) x ceil(W/3)
============ ============== ================ ==================
370 x 64     8,685          7,812            7,812
630 x 64     14,600         13,230           13,230
630 x 480    119,432        100,590          100,590
============ ============== ================ ==================

Two lanes unchanged
-------------------

``make eco3-strip-equiv`` proved the mended strip equal to the strip as
laid out (``rtl/reg_ref_strip.v``) at one lane (7,743 points) and at two
lanes (8,213 points), and ``make eco3-strip-equiv-cases`` saw the proof
find a copy with the buffer built at two lanes unequal (365 points
unproven). Synthesis of the patched RTL at two lanes wrote a netlist byte
for byte equal to 1.4's (sha256 begins ``0ceab9e7``), and the ECO3 stage's
edits from it are unchanged, so the layout stage is not redone and 1.4's
DEF stays the one whose sha256 begins ``264868c1``.

Synthesis of the strip alone at three lanes (slow corner, ideal clocks,
741 ps, inputs 150 ps late) gave 28,630 cells and -34.2 ps from register
to register, against 22,386 cells and -35.1 ps for 1.4's earlier strip.
The worst paths start at ``rows_in`` and at the lane decode's address
registers, the latter through the buffer's place compare into the lane
reads. No layout at three lanes was run, so timing at three lanes is not
shown.

Sign-off
--------

``signoff-22`` ran ``make signoff-eco3``, the complete sign-off under the
release bars, in the working build at ``727e2a5``, with 1.4's strip
before the completion buffer. It was the first complete run of release
1.4 under the release bars and gave SIGNOFF PASS with 30 checks passed in
78.6 minutes, the recorded figures among them (``record``, 18 of 18).

``signoff-23`` ran the same target at ``634a289``, on the mended sources.
Make synthesized the patched RTL again (the same netlist), left the
layout stage and the views as they were, and the equivalence checker
proved 1.4's routed netlist equal to the mended RTL (exit 0). Then, in
73.7 minutes in all::

    PASS  bench        16 of 16 items passed, 190 s
    PASS  frozen       9 of 9 items passed, 484 s
    PASS  equiv        6 of 6 items passed, 697 s
    PASS  lvs          7 of 7 items passed, 877 s
    PASS  slack        63 of 63 items passed, 2005 s
    PASS  drc          3 of 3 items passed, 3983 s
    PASS  mutants      2 of 2 items passed, 4151 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsinchu_reg_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures equal ``signoff-21``'s (setup +12.7 ps at SS, hold +2.1 ps in
the test modes, 144.64 mW), and the mutant check kept the same six
survivors in units that neither ECO touched (90% and 85% killed). DRC ran
on 126 of the 630 windows, as in ``signoff-21``.

CI (``bash .ci/run`` in clean clones) passed at ``634a289`` in 40.2
minutes beside ``signoff-23`` (``ci-23``), with the strip's proofs and
cases among its steps, and at ``2157b20``, which adds the run at the
ports, in 38.1 minutes, beside the last 20 minutes of ``signoff-23``
(``ci-24``; ``eco3-ports-three-lanes`` passed in 62 s). Both rebuilt 1.3's
and 1.4's DEFs byte for byte (sha256 beginning ``4e78aa81`` and
``264868c1``).
