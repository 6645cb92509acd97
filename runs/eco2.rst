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
beginning ``97192eac``): seeds 301 and 302 as plain draws
(``signoff run signoff/hsinchu_reg_eco2.toml --only drc --seed N -j 3``),
then seeds 303 to 309 through ``make eco2-drc-draws`` (the scheduler of
``scripts/drc_draws.py``, its log ``drc_draws_eco2.csv``), beside the
sign-off runs. Of those, 303 and 304 were kept and ran to their end, and
305 and 306 were kept but ended with the scheduler when it was stopped at
03:10 to free the machine for the last sign-off runs. With the draw of
``signoff-16``, five draws ran:

.. code-block:: text

   folder                           files windows  new union union %  SRAM other status judged
   build/drc-eco2/signoff-drc-301     126     126  126   126    20.0    14   112   pass      0
   build/drc-eco2/signoff-drc-302     126     126   86   212    33.7    26   186   pass      0
   build/drc-eco2/signoff-drc-303     126     126   68   280    44.4    35   245   pass      0
   build/drc-eco2/signoff-drc-304     126     126   44   324    51.4    43   281   pass      0
   build/signoff/full-eco2            126     126   36   360    57.1    53   307   pass      0
   covered 360 of 630 windows (57.1%), SRAM 53 of 211 (25.1%), other 307 of 419 (73.3%)

No draw found a judged violation. The 90% that the release asks for (567
windows) was not reached: 270 windows were never run on 1.3's GDS, 158 of
them over the SRAMs. ``runs/drc_eco2_not_run.txt`` lists them, written by
``scripts/drc_coverage.py --missing``. Earlier draws on ``eco2-a``'s GDS,
and four on ``eco2-b``'s that ended with a stopped scheduler, count for
nothing.

Sign-off
--------

``signoff-16``, the complete run under the release bars on ``eco2-b``,
passed 29 checks and failed ``record``: the ``timed_endpoints`` figure
comes from the ``constrained`` check, which the record run ``signoff-15``
had not run. ``signoff-17`` recorded it (``--record --only constrained``),
and ``signoff-18``, the complete run again, gave:

.. code-block:: text

   SIGNOFF PASS hsinchu_reg_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

