CI time
=======

CI is ``bash .ci/run`` on a clean clone with an empty ``HOME``, which runs
``make ci``. It took 31.9 and 39.2 minutes in ``ci-6`` and ``ci-7``
against an aim of 30, and its log gave no step times. Each step of
``make ci`` is now a make call of its own, run through
``scripts/ci_step.sh``, which prints lines such as::

    step: signoff-early started at 15:11:11
    step: signoff-early passed at 15:24:01 after 770.2 s

and appends the step to ``build/ci/steps.tsv``. At the end, pass or fail,
``scripts/ci_times.py`` prints every step by duration with its start and
end in minutes from the first start, and the critical path. That path is
found from the times alone: from the step that ended last, it steps back
each time to the step that ended last before this one started. A step
that fails keeps its exit status and is listed as ``FAIL``, and a line of
``steps.tsv`` that can't be read stops the table with an error. Both were
seen on a graph of one real and one missing step (``make ci
CI_STEPS="model nosuchstep"`` exited 2 and listed ``nosuchstep`` as
``FAIL 2``).

The steps build and check exactly what they did before: the same make
targets with the same sign-off groups and inputs, the same netlist, DEF and
thread counts for synthesis and layout, and the same bench, unit and own
checks. Only the order of the steps and the core counts given to the
sign-off command and the equivalence check changed, and the layout
sign-off's five groups are now given to two commands.

ci-8: the old graph, timed
--------------------------

``ci-8`` ran at ``6aa065d``, the graph of ``ci-6`` and ``ci-7`` with the
timer added, and passed in 50.5 minutes. Other runs shared the machine:
the load average was 5.1 at the start, 21.3 six minutes in, 12 to 15 from
13 to 20 minutes, 4 to 9 from 24 to 48 minutes and 10.5 at the end. The
table (times in minutes and seconds from the start):

================= ======= ======= ======== ========
Step              Start   End     Seconds  Critical
================= ======= ======= ======== ========
signoff-layout    19:00   50:32   1892     yes
signoff-early      6:10   19:00    770     yes
signoff-function   9:09   18:29    560
unit               0:02    5:40    339
bench              5:40    9:09    209
synth              0:00    2:00    120     yes
route              3:49    5:24     95     yes
equiv              6:10    7:29     80
cts                2:55    3:49     54     yes
place              2:04    2:55     50     yes
eco                5:24    6:10     46     yes
rf-report          6:18    6:45     27
scan-shift         6:50    7:16     27
m7-reserve         6:45    6:50      5
check-floorplan    6:10    6:14      4
vt-mix             6:14    6:18      4
floorplan          2:00    2:03      3     yes
model              0:00    0:02      2
pdn                2:03    2:04      2     yes
reset-x            7:16    7:18      2
================= ======= ======= ======== ========

The critical path was synthesis and the layout stages (6.2 minutes), then
``signoff-early`` (12.8) and ``signoff-layout`` (31.5), one after the
other. The function checks ended at 18.5 minutes and the equivalence and
own checks at 7.3, so neither was near the path.

The longest step, ``signoff-layout``, is one sign-off command over
placement, macros, grid, routing and slack. Its log folder shows why it
takes so long at three cores. Its six timing runs (two modes at three
corners) run on one thread each and took 391 to 427 s, three at a time.
Its routing check, a chain of ten tile runs one after the other at three
threads each (61 to 117 s a tile), began only at 974 s, after the last
timing run had started, and ended at 1882 s. For the last 15 minutes of
``ci-8`` that chain was the only work of CI, on 3 of 15 cores.
``signoff-early`` ran six timing runs of about 150 s, three at a time, and
then two audits of 222 and 225 s one after the other.

Changes
-------

The steps are now one graph under ``make -j 5 ci-steps``, in which a step
waits only for the steps whose results it reads:

- ``signoff-early`` starts on the placed DEF as soon as placement has
  written it, beside the clock tree, routing and the ECO stage, at two
  cores (three before, after the ECO stage and ahead of the layout checks).
- The layout sign-off starts as soon as the ECO stage has saved the routed
  design, without waiting for ``signoff-early``.
- The equivalence check runs at four threads (eight before, now a make
  variable ``EQUIV_THREADS``), after the ECO stage and the function checks,
  and the own checks follow it one at a time.
- The layout sign-off runs as two commands side by side at four cores each,
  ``signoff-slack`` (placement, macros, grid, slack) and
  ``signoff-routing`` (routing), so that the routing chain no longer waits
  for the timing runs. ``make signoff-layout`` still runs both.

The pinned counts of the steps that can run together stay within the
machine's 15 cores:

=============================== ================================================ =====
While                           Steps and their cores                            Sum
=============================== ================================================ =====
synthesis                       synthesis 8, unit bench builds 4                 12
floorplan to placement          layout 8, unit bench builds 4                    12
clock tree to ECO stage         layout 8, unit or bench builds 4, early 2        14
ECO stage to function checks    slack 4, routing 4, early 2, unit or bench 4     14
function checks                 slack 4, routing 4, early 2, function 5          15
equivalence and own checks      slack 4, routing 4, early 2, equivalence 4       14
=============================== ================================================ =====

ci-9 and the routing probe
--------------------------

``ci-9`` ran at ``6b187e8``, the step graph without the last change: the
layout sign-off was still one command, at eight cores. It passed in 33.1
minutes. The load average was 11.2 at the start, 14 to 16 in the first six
minutes, 5 to 11 from then on and 2.9 at the end.

================= ======= ======= ======== ========
Step              Start   End     Seconds  Critical
================= ======= ======= ======== ========
signoff-layout     5:19   33:08   1669     yes
signoff-early      3:03   16:03    779
signoff-function   2:47   11:14    507
synth              0:00    2:05    125     yes
unit               0:01    1:45    103
bench              1:45    2:47     63
route              3:48    4:46     58     yes
equiv             11:14   12:07     53
cts                3:03    3:48     45     yes
place              2:21    3:03     42     yes
eco                4:46    5:19     32     yes
rf-report         12:13   12:26     13
scan-shift        12:28   12:37      9
check-floorplan   12:07   12:10      3
floorplan          2:17    2:20      3     yes
vt-mix            12:10   12:13      3
m7-reserve        12:26   12:28      2
model              0:00    0:01      2
pdn                2:20    2:21      2     yes
reset-x           12:37   12:37      1
================= ======= ======= ======== ========

Moving ``signoff-early`` off the path saved its 12.8 minutes, and every
function check was done at 12.6 minutes. The path is now synthesis, the
layout stages and the layout sign-off alone. Eight cores did not shorten
that sign-off: as at three, no more than three of its timing runs ran at
once (381 to 409 s each, the last ending at 1059 s), and its routing chain
again began only after the last of them had started, at 957 s, and ended
at 1664 s with four threads a tile. Unit and bench took 103 and 63 s
against 339 and 209 s in ``ci-8``, so those two depend strongly on what
else the machine runs.

To measure the split before a third CI run, the routing half was run
alone as ``signoff run signoff/hsinchu_reg.toml --only routing -j 4`` on the
routed design of ``ci-9``, started 15.6 minutes into ``ci-9`` beside its
timing runs (load average 5.3 at the start, 10.8 at the end). It passed
(``PASS routing 6 of 6 items passed, 840 s``) in 842 s, with its first tile
at 108 s. The slack half is the rest of ``ci-9``'s layout command, whose
slack check ended at 1064 s and its macros check at 674 s.

==================================== ============ ======================
Figure                               ``ci-8``     ``ci-9``
==================================== ============ ======================
Whole run                            50.5 min     33.1 min
Synthesis and layout stages          6.2 min      5.3 min
``signoff-early`` on the path        12.8 min     no
Layout sign-off                      31.5 min     27.8 min
Function checks done at              18.5 min     12.6 min
==================================== ============ ======================

With both halves side by side from the ECO stage on, the layout sign-off
should take as long as the slack half, about 1,070 s, so a run like
``ci-9`` would take about 5.3 + 17.8 = 23 minutes. That figure is
projected from ``ci-9`` and the routing probe. No CI run has been made with
the split (commit ``25a3dc7``).

ci-10: the split measured
-------------------------

``ci-10`` ran at ``3a9183e``, with the split, the pin check among the own
checks and release 1.1's flow, whose ECO stage also times the test modes.
It passed in 28.6 minutes, with nothing else running but light editing
for most of it; a DRC draw started beside it at about 27 minutes.

================= ======= ======= ======== ========
Step              Start   End     Seconds  Critical
================= ======= ======= ======== ========
signoff-slack      5:55   28:37   1362     yes
signoff-early      3:05   22:08   1142
signoff-routing    5:55   19:33    818
signoff-function   2:22   10:44    502
synth              0:00    2:14    135     yes
unit               0:01    1:19     78
route              4:07    5:13     66     yes
bench              1:19    2:22     63
cts                3:05    4:07     61     yes
equiv             10:44   11:42     58
place              2:17    3:05     48     yes
eco                5:13    5:55     42     yes
rf-report         11:53   12:06     14
scan-shift        12:09   12:18     10
check-pins        11:45   11:50      5
check-floorplan   11:42   11:45      3
m7-reserve        12:06   12:09      3
vt-mix            11:50   11:53      2
floorplan          2:14    2:16      2     yes
model              0:00    0:01      2
pdn                2:16    2:17      1     yes
reset-x           12:18   12:19      1
================= ======= ======= ======== ========

The critical path is synthesis and the layout stages (5.9 minutes), then
``signoff-slack`` (22.7 minutes). The slack half took longer than the
17.8 minutes projected, because the limits now time a third mode,
``capture``: nine timing runs at three at a time instead of six. The
routing half ended at 19.6 minutes and ``signoff-early`` at 22.1, so both
stay off the path.

``ci-11`` ran at ``ad4ad36``, the 1.1 candidate with the ECO stage at 20 ps, with nothing else running,
and passed in 25.6 minutes (1,537 s). Its critical path was synthesis and the layout stages (5.5 minutes)
and ``signoff-slack`` (1,209 s).

``ci-12`` ran at ``1db866e``, release 1.1 (``run-r``), from a clean clone with an empty ``HOME``, while
the release sign-off run ``signoff-10`` was in its mutant check on the same machine. It passed every step
in 23.8 minutes (1,427 s); its critical path was synthesis and the layout stages (5.8 minutes) and
``signoff-slack`` (1,079 s).

``ci-13`` ran at ``858c1f4`` from a clean clone, with an empty ``HOME`` and no other variable than
``PATH`` (``env -i``), with nothing else running. It passed every step in 21.7 minutes (``real
21m41.9s``); its critical path held 1,301 s of steps, ending in ``signoff-slack`` (1,020 s) after the layout
stages (the ECO stage ended at 4:40).

``ci-14`` ran at ``401be74``, the first with ECO1's steps, from a clean clone with an empty ``HOME`` and
only ``PATH`` (``env -i``), with nothing else running. It passed every step in 23.6 minutes (``real
23m33.1s``), 1.9 minutes more than ``ci-13``. The ECO's steps stay off the critical path, which is again
synthesis, the layout stages and ``signoff-slack`` (1,411 s in all):

========================== ======= ======= ========
ECO1 step                  Start   End     Seconds
========================== ======= ======= ========
``eco1-synth``             1:52    4:30    158.1
``functional-eco``         4:59    5:48    48.9
``eco1-bench``             8:58    10:39   100.5
``eco1-flag``              10:44   10:45   1.3
``eco1-equiv``             10:11   11:08   56.4
``eco1-equiv-release``     11:18   11:58   40.0
``eco1-scan-shift``        12:12   12:24   12.6
``signoff-function-eco1``  10:47   19:00   493.4
========================== ======= ======= ========

The ECO's function sign-off, with its mutants, ends at 19:00, 4.5 minutes before ``signoff-slack``.
The clone's DEF of 1.1 (``final.def``) and of ECO1 equal the working build's byte for byte (sha256
``e02b74ad9266b9af`` and ``d47ce508324cec77``).

``ci-15`` ran at ``2cf92ad``, after the ECO's capture constraints and the split of ``make signoff``,
from a clean clone with an empty ``HOME`` and only ``PATH``, with nothing else running. It passed every
step in 21.3 minutes (``real 21m18.8s``); ``functional-eco`` ended at 5:19 and
``signoff-function-eco1`` at 17:49, and the critical path ended in ``signoff-slack`` (1,007 s). The
clone's DEFs of 1.1 and ECO1 again equal the working build's byte for byte.

``ci-16`` ran at ``4c7e76d`` in a new session of the machine, after ``make signoff`` from a clean clone
(``signoff-13``) had ended, in the same way, beside one single-threaded GDS comparison
(``scripts/gds_change_windows.py``) from its third to its 21st minute. It passed every step in 23.3 minutes
(``real 23m17.7s``), with the critical path again ending in ``signoff-slack`` (1,076 s). The clone's DEFs
of 1.1 and ECO1 equal the working build's byte for byte. The commits after ``4c7e76d`` change only run
records, documents and the DRC scripts with their make targets, which CI does not run.

``ci-17`` ran at ``4479fc6``, after the DRC scripts and their make targets, in the same way, alone. It
passed every step in 19.4 minutes (``real 19m22.7s``), and the clone's DEFs of 1.1 and ECO1 again equal
the working build's byte for byte.

What is left
------------

- ``ci-10`` to ``ci-13`` met the aim with 1.4, 4.4, 6.2 and 8.3 minutes to spare. The slack half is
  bound by the sign-off command's own limit of three timing runs at once,
  which no core count changed, and each mode the limits add costs it about
  400 s.
- The run-to-run spread stays large: the same graph took 39.2 minutes in
  ``ci-7`` and 50.5 in ``ci-8``, and the unit benches alone took 78 to
  339 s, depending on what else the machine runs.
- The layout stages take 8 threads from the flow's setup script
  (``set_thread_count``), and synthesis 8 from ``SYNTH_THREADS``. Neither
  was changed, so that the netlist and DEF stay as they were built.
- The bench runs were left one after another, off the critical path.
