ECO2 on release 1.2 (release 1.3)
==================================

ECO2 adds spare cell groups to release 1.2 and takes back standby leakage,
with no change of function (``doc/eco2.rst``). It was made by ``make
eco2`` on 1.2's routed database (``7_eco1.odb`` of ``eco1-g``). The trial
runs of the stage were made in scratch folders outside the build and are
named ``eco2-t1`` to ``eco2-t14`` here. ``eco2-a`` is the first committed
stage in the working build at ``df2c9ae`` (the same DEF as ``eco2-t11``
byte for byte), and ``eco2-b`` is release 1.3, the stage of ``d87e252`` in
the working build (the same DEF as ``eco2-t14``).

Development of the stage
------------------------

The first trials stopped in the script. Those that ran through are below,
each with the change that it brought (the setup figure is the stage's own,
at SS on the extracted wires, after its recovery where it had one):

============ ============================================================ ========== ===========
Run          Change                                                       Leakage TT Setup (ps)
                                                                          (uW)
============ ============================================================ ========== ===========
``eco2-t2``  Swaps in passes, downsizing, hold removal, target +12 ps     not read   +3.3
``eco2-t3``  Threshold-only recovery on the extracted wires               182.8      +12.0
``eco2-t4``  Target +10 ps, SLVT-to-LVT passes ahead of LVT-to-RVT        stopped    hold +1.0
``eco2-t6``  Constraints read again before the hold removal; a hold       stopped    7 slew
             miss takes back only the capturing flop                                 misses
``eco2-t7``  Release's extraction read again after each batch; 200 ps     186.4      +10.0
             slew guard on downsizing
``eco2-t8b`` The same at a target of +8 ps                                181.0      +8.0
``eco2-t10`` SLVT to LVT one cell at a time, the largest first            185.2      +10.0
``eco2-t11`` Later passes take back only their own swaps and RVT steps    125.2      +10.0
============ ============================================================ ========== ===========

What the trials showed:

- A change of drive strength drops the parasitics of the cell's nets from
  the timer, so the downsizing of ``eco2-t2`` was judged on nets with no
  wire. After routing, 29 nets broke the 320 ps slew limit and the stage's
  setup fell from +12.0 to +3.3 ps. In ``eco2-t6`` the seven nets still
  over the limit were all driven by downsized SLVT cells (an
  ``OA331x2`` to ``x1`` and an ``INVx2`` to ``x1`` among them), which no
  faster flavour could mend. The stage now reads 1.2's extraction again
  after each batch, and a downsizing whose output slew exceeds 200 ps is
  taken back.
- The constraints' port budgets count from the registers' clock arrivals,
  which the swapped flops move. Read again in ``eco2-t4``, they left an
  input port's hold path at +1.3 ps, whose cells were all RVT already. The
  hold removal is now judged after the constraints are read again, and a
  hold miss takes back the capturing flop's swap, whose hold time grows
  with its threshold.
- The SLVT cells stand on the critical paths. A lower target gave little
  (``eco2-t8b``: 181.0 uW at +8 ps). Swapped in passes, most SLVT cells
  were taken back again. One at a time, each kept only if its own paths
  keep the target plus 1 ps, 6,968 went to LVT in ``eco2-t10``, but the
  LVT-to-RVT passes took them back: every pass moves the clock leaves and
  loads a little, and the take-back stepped earlier swaps back to SLVT, so
  7,165 cells were SLVT again. With the take-back limited to each pass's
  own swaps and to RVT steps, ``eco2-t11`` kept 2,422 SLVT cells and
  reached 125.2 uW.
- Each trial's stage set hold at FF to +4.3 to +5.0 ps in the session after
  its recovery, against +8.4 ps in 1.2, because the hold buffers came off
  down to the removal margin.

The first candidate and sign-off
--------------------------------

``signoff-14`` ran the checks of the recorded figures on ``eco2-a``. All
passed but one goal, and two figures were far from the stage's:

.. code-block:: text

   FAIL  goals        7 of 8 items passed
           fail nets_rerouted: 57353 (at most 10400)
   figures: ... power_mw=144.59 ... setup_slack_ns=0.002289 hold_slack_ns=0.003432 ...

- Setup at sign-off was +2.3 ps, where the stage's session read +10.0 ps
  on the same layout. Timed in the stage's session on sign-off's own
  parasitics (``parasitics/SS.spef`` of the run), the worst path, from
  ``u_reduce.selected[27]`` to ``u_reduce.sums[41]``, read -1.7 ps against
  +12.8 ps on the router's extraction. Its RVT inverters drive 4.9 and
  10.8 fF in sign-off's extraction against 4.7 and 10.4 fF, and sign-off
  gives the vias the platform's resistance. OpenROAD's extraction of the
  same DEF with the platform's via resistances read -1.7 ps too, and
  +3.0 ps without them. The stage now extracts so after routing and
  recovers to +13 ps on that extraction.
- 55,413 nets differed from 1.2's wiring, against 4,600 that the stage
  routed: the router joined the pins of every swapped cell anew and moved
  one stub of each of their nets. The stage now routes with the 1.2
  masters back in place and makes the swaps again after routing. In
  ``eco2-b`` 5,017 nets differ from 1.2's, 752 of them not among the 4,600
  that the stage routed.

Results
-------

``make eco2-checks`` and the proofs on ``eco2-b``:

.. code-block:: text

   leakage: PASS SS: 1127.51 uW against 2612.81 uW, 43.2% (at most 50%)
   leakage: PASS TT: 125.19 uW against 321.68 uW, 38.9% (at most 50%)
   hold buffers: PASS 162 on register data inputs against 2120, 1958 fewer (at least 1000)
   vt: PASS 118930 standard cells: 74361 RVT, 42143 LVT, 2426 SLVT (2.04%, limit 28%)
   check_spares: PASS all 5 checks
   distance: PASS 117,812 function cells, 86 group centres, worst at 22.80 um (limit 25.00 um)
   check: pass 8 scan chains cover 21863 flops, lengths 974 2984 2984 2984 2984 2985 2984 2984; 86 spare flops left out
   scan: PASS all 8 chains match the list, 21863 flops in order, scan_en active at 1
   reset: PASS no control output unknown after reset
   pins: PASS 373 pins (399 shapes) of build/hsinchu_reg_eco2/views/hsinchu_reg.lef match the table
   rf: PASS nine ports met setup at SS, flop box under 15.0%
   rf: PASS nine ports met hold at FF
   m7: PASS 2412 of 4666 M7 tracks free of signal wiring (51.7%), reserved bands clear, nothing above M7
   eco2-equiv: result: equivalent (exit 0), 1.3 against 1.2 with scan_en and test_mode free
   equiv: EQUIVALENT, 1.3 against the patched RTL (scan_en at 0)

Sign-off's timing of ``eco2-b`` (``signoff-15``), worst slack by mode and
corner in ps; the setup of the test modes is bound by the 741 ps crossing
bounds, as in 1.2:

======== ============ ============ ============ ============
Mode     Setup SS     Hold SS      Hold TT      Hold FF
======== ============ ============ ============ ============
func     +13.1        +22.7        +14.8        +2.8
shift    +195.8       +22.7        +14.8        +2.8
capture  +195.8       +22.7        +14.8        +2.8
======== ============ ============ ============ ============

1.2 read +25.4 ps setup and +8.3 ps hold at FF in every mode. The worst
setup path runs from ``u_reduce.step[2]`` to ``u_reduce.selected[169]``.

Power on the ``workload`` run (``signoff-15``, estimates, since the SRAMs
have a typical-only view and are taken at 3 mW each) is 144.64 mW against
1.2's 146.58 mW. From the run's ``power/instances.tsv``, the standard cells
take 55.99 mW (internal 35.94, switching 19.96, leakage 0.10) and the
spares 0.09 mW, whose flops' clock pins toggle, 56.08 mW in all against
1.2's 58.02 mW (leakage 0.27 mW).

Leakage by corner and flavour, by ``scripts/leakage.py`` on the routed
DEFs (the same script for both releases; each cell's state-independent
Liberty value):

======= ======= ====================== ======================
Corner  Flavour 1.2 cells, uW          1.3 cells, uW
======= ======= ====================== ======================
TT      RVT     0, 0.00                74,361, 11.60
TT      LVT     110,428, 179.22        42,143, 76.40
TT      SLVT    9,342, 142.46          2,426, 37.19
TT      all     119,770, 321.68        118,930, 125.19
SS      RVT     0, 0.00                74,361, 159.06
SS      LVT     110,428, 1,745.27      42,143, 741.86
SS      SLVT    9,342, 867.53          2,426, 226.59
SS      all     119,770, 2,612.81      118,930, 1,127.51
======= ======= ====================== ======================

The 1,118 spares (all LVT) leak 1.30 uW of 1.3's total at TT and 12.57 uW at SS. The clock
tree's 1,581 cells stay LVT and leak 9.0 uW at TT and 86.6 uW at SS.

Cells by class and flavour (1.3, unit report and leakage script):

============================= ======== ============================
Class                         Cells    Note
============================= ======== ============================
Function cells                117,812  1.2's 119,770 less 1,958
Spare cells                   1,118    86 groups of 13
Hold buffers, all kinds       1,450    1.2: 3,408
Hold buffers on data inputs   162      1.2: 2,120
Swapped to another flavour    78,406
Resized (one drive down)      1,986
============================= ======== ============================

The [frozen] check of ``signoff-15`` on ``eco2-b`` found 0 changes to the
pins, pin order, outline, placement, clock tree and M8, V8 and M9, with
the 1,958 removed cells and the 86 new clock sinks named under ``except``.
Its figures: 0 cells moved, 1,032 added by its count (the stage added
1,118 spares), 1,958 removed, 80,392 resized and 7,059 nets rerouted,
inside the goals (0, 1,300, 2,130 and 10,400). By a count of the two DEFs
outside the check, 5,017 nets of both releases differ in their wiring;
with the 1,958 nets that left with the removed buffers and the 86 new tie
nets that makes 7,061, close to the check's figure.

Run time
--------

``eco2-b`` took 385 s in the working build at 8 threads: spares 1 s, the
SLVT-to-LVT swaps 97 s, the LVT-to-RVT passes 65 s, downsizing 20 s,
hold removal and the test modes 23 s, routing 9 s, fill and OpenROAD's
extraction 69 s, recovery 87 s and the final reports 11 s. CI's run of the
stage took 509 s beside the other steps (``ci-19``). The flow from the scan
netlist to 1.1's routed ECO database took 227 s of layout steps in the same
CI run (floorplan 1 s, grid 1 s, placement 48 s, clock tree 49 s, routing
76 s, ECO 52 s), after 105 s of synthesis.

The picture ``runs/hsinchu_reg_eco2_spares.png`` (``make eco2-pictures``)
shows the whole die with the spare cells and their tie nets marked: the
lattice over the rows and the groups added beside the macro columns.

Views on the stage's extraction
-------------------------------

Run ``views-eco2-b`` rewrote 1.3's timing views on the stage's own
extraction (``7_eco2.spef``: OpenROAD with the platform's via
resistances), which ``make eco2-views`` now copies as the SPEF of each
corner in place of the router's extraction. The DEF, GDS and netlist are
unchanged. Each corner's session reads the flow constraints, with
``scan_en`` and ``test_mode`` free:

.. code-block:: text

   corner  router's extraction (before)   stage's extraction (views-eco2-b)   sign-off (signoff-18)
   SS      setup  -1.0 ps                 setup +13.1 ps                      setup +13.1 ps
   TT      hold  +12.3 ps                 hold  +12.2 ps
   FF      hold   +3.6 ps                 hold   +2.9 ps                      hold   +2.8 ps

The two timers were compared on one path (``make eco2-timer-compare``,
``scripts/timer_path.tcl`` in each, ``scripts/compare_paths.py``): 1.3's
final DEF, the stage's SPEF and the sign-off constraints in ``func`` at
SS. The router's timer read the path from ``u_solver.rf_raddr1[10]`` to
``u_solver.operand_b0[17]`` at -0.5 ps; OpenROAD's read +14.1 ps, and
sign-off's report (``signoff-18``, ``func`` at SS) lists +14.1 ps for that
end. All but one of the 17 arcs agree within 1 ps:

.. code-block:: text

   slack: router's timer -0.5 ps, OpenROAD 14.1 ps, difference -14.6 ps
   arc to u_solver._10955_/Y (OA22x2_ASAP7_75t_R, ^): delay router's timer 75.7 ps, OpenROAD 61.6 ps; slew 20.6 and 19.0 ps

With the flow constraints in place of the sign-off ones
(``ECO2_TIMER_SDC=build/hsinchu_reg/layout/model_sdc/flow.sdc``), the router's
timer reads that arc at 61.6 ps and the path at +14.2 ps, so the difference
comes with the case analysis of the sign-off modes. The hand-off views and
the stage's sessions time with the flow constraints. The same session on
sign-off's own ``parasitics/SS.spef`` (from ``signoff-18``, not a committed
input) read the path as on the stage's SPEF, to the 0.1 ps.

DRC of 1.3
----------

ECO2 changes cells all over the die, so every one of the 630 sign-off DRC
windows changes. Run ``drc-eco2`` drew on ``eco2-b``'s GDS (sha256
beginning ``97192eac``), each draw as
``signoff run signoff/hsinchu_reg_eco2.toml --only drc --seed N -j 3``
in a folder of its own. Seeds 301 and 302 ran as plain draws; the others
came through ``make eco2-drc-draws``, the scheduler of
``scripts/drc_draws.py``, which screens each seed once it has cut its
windows and keeps it only if it adds windows (its decisions in
``drc_draws_eco2.csv``, appended by every run of the scheduler).

- In the first session seeds 303 to 311 were screened beside the sign-off
  runs, 303 and 304 ran to their end, and the draws still running ended
  with the scheduler at 03:10. With ``signoff-16``'s draw that made 360
  windows (57.1%).
- In the second session the scheduler ran from 04:29 to 09:35 beside
  ``signoff-19``. A seed draws nearly the same windows on every GDS of
  this die (``signoff-16``'s draw on 1.3 and ``signoff-12``'s on 1.2, both
  of the default seed, share 125 of their 126 windows), so after seeds 305
  to 316 it screened first the seeds that 1.1's draws had kept
  (``drc_draws_1_1.rst``), latest first, and then seeds from 317. It was
  started ten times: the first run and nine restarts to change how many
  draws ran or were screened at once, or which seeds came first, each
  taking over the running draws (``ECO2_DRC_ARGS`` with ``--adopt``,
  ``--adopt-screens`` and ``--screen-first``). Twice a draw ended while the
  scheduler was reading the finished ones, which stopped that start; the
  script now counts such a draw as finished. Under the load of five draws
  and ``signoff-19``, three screens (seeds 29 to 31) had not cut their
  windows after ten minutes and were stopped. One screen (seed 32) was ended by the kernel's
  out-of-memory killer during 1.3's sign-off in ``signoff-19``: every draw
  ran with the highest OOM score, so that the sign-off run kept its
  memory, and that screen counts for nothing.
- The scheduler stopped starting draws once the finished and running
  draws together held 568 windows. Seeds 338 and 339, which it had
  screened with two new windows each, were started by hand with the same
  command as a margin, and both ran to their end.

40 draws ran to their end, with those of ``signoff-16`` and ``signoff-18``
(one seed, the same windows), in the order they ended
(``scripts/drc_coverage.py --map``):

.. code-block:: text

   folder                           files windows  new union union %  SRAM other status judged   stock (rules)
   build/drc-eco2/signoff-drc-301     126     126  126   126    20.0    14   112   pass      0    82454 (14)
   build/drc-eco2/signoff-drc-302     126     126   86   212    33.7    26   186   pass      0    81378 (14)
   build/drc-eco2/signoff-drc-303     126     126   68   280    44.4    35   245   pass      0    81380 (15)
   build/drc-eco2/signoff-drc-304     126     126   44   324    51.4    43   281   pass      0    81975 (14)
   build/signoff/full-eco2            126     126   36   360    57.1    53   307   pass      0    80439 (14)
   build/signoff/full-eco2-b          126     126    0   360    57.1    53   307   pass      0    80439 (14)
   build/drc-eco2/signoff-drc-305     126     126   24   384    61.0    59   325   pass      0    83859 (15)
   build/drc-eco2/signoff-drc-306     126     126   22   406    64.4    66   340   pass      0    81412 (15)
   build/drc-eco2/signoff-drc-310     126     126   22   428    67.9    75   353   pass      0    81227 (17)
   build/drc-eco2/signoff-drc-307     126     126   15   443    70.3    81   362   pass      0    81713 (15)
   build/drc-eco2/signoff-drc-136     126     126   12   455    72.2    85   370   pass      0    82241 (15)
   build/drc-eco2/signoff-drc-137     126     126   11   466    74.0    93   373   pass      0    82944 (15)
   build/drc-eco2/signoff-drc-131     126     126    9   475    75.4    98   377   pass      0    76877 (15)
   build/drc-eco2/signoff-drc-132     126     126    4   479    76.0   102   377   pass      0    82465 (16)
   build/drc-eco2/signoff-drc-140     126     126    3   482    76.5   104   378   pass      0    83047 (16)
   build/drc-eco2/signoff-drc-124     126     126    5   487    77.3   108   379   pass      0    81384 (15)
   build/drc-eco2/signoff-drc-130     126     126    6   493    78.3   113   380   pass      0    82658 (14)
   build/drc-eco2/signoff-drc-123     126     126    5   498    79.0   117   381   pass      0    84694 (17)
   build/drc-eco2/signoff-drc-126     126     126    5   503    79.8   119   384   pass      0    84119 (16)
   build/drc-eco2/signoff-drc-97      126     126    6   509    80.8   122   387   pass      0    83047 (15)
   build/drc-eco2/signoff-drc-104     126     126    4   513    81.4   126   387   pass      0    82747 (16)
   build/drc-eco2/signoff-drc-107     126     126    4   517    82.1   129   388   pass      0    84211 (15)
   build/drc-eco2/signoff-drc-84      126     126    6   523    83.0   134   389   pass      0    80696 (14)
   build/drc-eco2/signoff-drc-82      126     126    4   527    83.7   137   390   pass      0    80660 (15)
   build/drc-eco2/signoff-drc-119     126     126    3   530    84.1   139   391   pass      0    82188 (16)
   build/drc-eco2/signoff-drc-39      126     126    3   533    84.6   141   392   pass      0    82724 (16)
   build/drc-eco2/signoff-drc-67      126     126    3   536    85.1   143   393   pass      0    81858 (17)
   build/drc-eco2/signoff-drc-53      126     126    3   539    85.6   145   394   pass      0    82740 (16)
   build/drc-eco2/signoff-drc-23      126     126    3   542    86.0   148   394   pass      0    78600 (16)
   build/drc-eco2/signoff-drc-25      126     126    5   547    86.8   152   395   pass      0    81463 (15)
   build/drc-eco2/signoff-drc-27      126     126    3   550    87.3   155   395   pass      0    80887 (14)
   build/drc-eco2/signoff-drc-34      126     126    3   553    87.8   157   396   pass      0    84237 (16)
   build/drc-eco2/signoff-drc-33      126     126    1   554    87.9   158   396   pass      0    81280 (14)
   build/drc-eco2/signoff-drc-317     126     126    2   556    88.3   160   396   pass      0    81884 (14)
   build/drc-eco2/signoff-drc-321     126     126    3   559    88.7   162   397   pass      0    81293 (13)
   build/drc-eco2/signoff-drc-323     126     126    1   560    88.9   163   397   pass      0    83911 (15)
   build/drc-eco2/signoff-drc-322     126     126    1   561    89.0   164   397   pass      0    83378 (17)
   build/drc-eco2/signoff-drc-328     126     126    3   564    89.5   166   398   pass      0    80822 (17)
   build/drc-eco2/signoff-drc-326     126     126    2   566    89.8   167   399   pass      0    83709 (14)
   build/drc-eco2/signoff-drc-333     126     126    2   568    90.2   168   400   pass      0    81435 (14)
   build/drc-eco2/signoff-drc-338     126     126    2   570    90.5   169   401   pass      0    80348 (14)
   build/drc-eco2/signoff-drc-339     126     126    2   572    90.8   171   401   pass      0    82556 (15)
   covered 572 of 630 windows (90.8%), SRAM 171 of 211 (81.0%), other 401 of 419 (95.7%)

No draw found a judged violation. The union holds 572 of the 630 windows
(90.8%): 171 of the 211 over the SRAMs and 401 of the other 419. The 58
windows never run on 1.3's GDS, 40 of them over the SRAMs and most of the
others in the empty lower right of the die, are listed in
``runs/drc_eco2_not_run.txt``, written by ``scripts/drc_coverage.py
--missing``. Draws on ``eco2-a``'s GDS, and draws on ``eco2-b``'s that
were stopped or did not end, count for nothing.

Sign-off
--------

``signoff-16``, the complete run under the release bars on ``eco2-b``,
passed 29 checks and failed ``record``: the ``timed_endpoints`` figure
comes from the ``constrained`` check, which the record run ``signoff-15``
had not run. ``signoff-17`` recorded it (``--record --only constrained``),
and ``signoff-18``, the complete run again, gave:

.. code-block:: text

   SIGNOFF PASS hsinchu_reg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults


Three releases from a clean checkout
------------------------------------

``signoff-19`` is ``make signoff`` in a clean clone of main at
``12276e3`` with an empty build folder and the locked files beside it:
release 1.1 from the RTL, release 1.2 from 1.1's rebuilt database and
release 1.3 from 1.2's, each with its GDS, views, the project's own checks
and the complete command under the release bars. It ran from 04:28 to
08:42 UTC beside the DRC draws below (``drc-eco2``, three to four draws at
a time) and, for its first minutes, the views and timer sessions above, and
took 253.8 minutes:

=================================================== =========
Part                                                Time
=================================================== =========
1.1: synthesis to GDS, views and own checks         7.0 min
1.1: complete sign-off (``--release``)              65.7 min
1.2: patches to ECO stage, views, own checks, proof 8.1 min
1.2: complete sign-off (``--release``)              74.6 min
1.3: ECO2 stage, views, own checks, proofs          12.3 min
1.3: complete sign-off (``--release``)              86.0 min
=================================================== =========

The clone rebuilt all three releases byte for byte: the sha256 of
``final.def``, ``final.gds`` and ``final.v`` of each equals the working
build's (1.1: DEF ``e02b74ad9266b9af``, GDS ``ca8777201ca00dfc``; 1.2:
``d47ce508324cec77``, ``294ab82f6f2e2429``; 1.3: ``4e78aa8151fcb2e9``,
``97192eacbc50749b``). The own checks passed on each build before its
command started: floorplan, chains and scan shift, four-state reset on the
RTL and the netlist, pin table against the DEF and the LEF, Vt mix,
register-file ports, M7 reservation; for 1.2 the proof against 1.1's
netlist, and for 1.3 the spare check (1,118 spares, 0.95%, farthest cell
22.80 um), the leakage (38.9% of 1.2's at TT, 43.2% at SS), the hold
buffers (162 against 2,120) and the proof against 1.2's netlist
(``equivalent``). The commands gave:

.. code-block:: text

   signoff 1.6d: hsinchu_reg (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   SIGNOFF PASS hsinchu_reg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff 1.6d: hsinchu_reg_eco1 (block, asap7)
   PASS  frozen       9 of 9 items passed, 680 s
   SIGNOFF PASS hsinchu_reg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff 1.6d: hsinchu_reg_eco2 (block, asap7)
   PASS  frozen       9 of 9 items passed, 429 s
   SIGNOFF PASS hsinchu_reg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal the recorded ones: setup +25.4 ps and hold +8.3 ps
with 146.58 mW for 1.1 and 1.2, setup +13.1 ps and hold +2.8 ps with
144.64 mW for 1.3, and no judged DRC violation in any draw. The clone's
1.3 views are those of ``12276e3``, on the router's extraction; the views
on the stage's extraction (``c59fed9``) were written in the working build
(``views-eco2-b`` above) and change no file that the commands read.
