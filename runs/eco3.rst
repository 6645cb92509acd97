ECO3 on release 1.3 (release 1.4)
==================================

ECO3 mends a result lost after a fabric reset, the row rate at three lanes
and the hold check between ``clk`` and ``hclk`` in the test modes
(``doc/eco3.rst``). It was made by ``make eco3`` on 1.3's routed database
(``7_eco2.odb`` of ``eco2-b``, rebuilt byte for byte: its DEF's sha256
begins ``4e78aa81``). ``eco3-a`` names the first runs of the stage, made in
the working build while it was written, and ``eco3-b`` the stage of
release 1.4.

Release 1.3 under the corrected constraints
-------------------------------------------

Run ``slack-13-new`` read release 1.3 with the corrected constraints
(``signoff run signoff/hsinchu_reg_eco2.toml --only
sdc,constrained,exceptions,slack``). Every end met setup and hold in
``func``, and the hold check between the clocks, absent before, failed in
both test modes::

    fail hold/shift/FF: -0.008421 ns (at least 0), u_csr.u_core.hold_pose[188]$_DFF_P_/QN to
         u_csr.pose[188]$_SDFF_PP0_/D; 35 of 45324 endpoints miss, by 0.0633 ns in all
    fail hold/shift/TT: -0.000833 ns (at least 0), ...; 1 of 45324 endpoints miss
    fail hold/capture/FF: -0.008421 ns (at least 0), ...; 35 of 67312 endpoints miss
    fail hold/capture/TT: -0.000833 ns (at least 0), ...; 1 of 67312 endpoints miss

The misses are result holding registers into the fabric's result
registers. At FF the balance gave ``hclk`` 75.25 ps of source latency (the
two trees' means, 179.6 ps for ``clk`` and 104.4 ps for ``hclk`` in the
stage's own session), and the 10 ps of tolerance stands on the 8 ps of
hold uncertainty. The shadow into the configuration registers met hold by
1.2 ps.

Tests of the two RTL faults
---------------------------

Both new tests fail on release 1.3's RTL (1.2's patched sources) and pass
on 1.4's. The runs were made in copies of the sources outside the build,
with the same patches that ``make eco3-sources`` applies.

The control unit bench (``tests/unit/reg_csr_tb.sv``) sweeps ``hresetn``
over the seven ``clk`` edges from the take, at the bench's clocks and at
740 ps and 2,590 ps, and requires the result again wherever the
acknowledge had not reached the core. On 1.3's RTL all nine runs failed
(plain build and eight seeds of the random-delay synchronizer model, 24
to 31 errors each), the plain one with ``hresetn 3 clk edges after the
take: 0 sent again, 4 not sent``. On 1.4's RTL all nine passed; the
random-delay build sent the result again in 32 of 32 cases at the third
edge, 26 at the fourth, 8 at the fifth and none at the sixth. The bench
had failed its ``irq`` check on every run since release 1.2, whose
``irq`` also follows ``START_CANCELLED``, because CI ran the unit benches
on 1.1's RTL alone; its check now takes either bit. One check of the
reset values after a fabric reset waited too little for the new window
and now waits four ``hclk`` cycles.

``+test=reset_resend`` of the testbench runs the release's
``race_old`` case (30 x 8, one pass) at 740 ps and 2,590 ps from both
phases of the two clocks, with the fabric reset 0 to 6 ``clk`` edges after
the take. On 1.3's RTL it ended ``BENCH FAIL`` with four errors (the
result lost at the third and fourth edge in both phases); on 1.4's RTL
``BENCH PASS``, with the result sent again up to the fourth edge and not
from the fifth.

The front-end unit bench runs cases ``span_one``, ``span_two`` and
``span_three`` (640 pixels wide, feeders and group source always valid,
written at run time by ``tests/unit/gen_frontend_cases.py``) in mode
``steady``, which fails unless every row from the second starts
``ceil(W / LANES)`` cycles after the one before:

========================= ============ ============= ============
Case, lanes               1.3's RTL    Deeper queue  1.4
========================= ============ ============= ============
``span_three``, 3         276.41       217.32        214.00
``span_two``, 2           320.00       320.00        320.00
``span_one``, 1           640.00       640.00        640.00
========================= ============ ============= ============

The deeper store queue alone (eight entries at three lanes) left the fill
at the lanes' own rate inside a row, so each row change cost about three
cycles. The rotation by ``r mod 5`` put the fill's reads and writes on
neighbouring macros in every row, the row start without waiting for row
R - 1 removed the fill's loss at a row change, and the release word by
word removed the lanes' wait for the row's last completion write; each
alone or in pairs gave 215.4 to 282 cycles a row. All 30 runs of the
front-end bench pass at one, two and three lanes. Run ``three_wide pause``
checks the release word by word: a group of row 0 must not leave before
the row 1 beat that holds the word after its start word. ``reg_ref_strip``
at one and two lanes was proved equal to 1.3's by an equivalence check of
the elaborated module (7,764 and 8,234 points), which failed on a variant
with the three-lane rotation switched on at two lanes; the proof of 1.4's
routed netlist against the patched RTL covers the two-lane strip as laid
out. With ``LANES`` set to 3 in a scratch copy, the testbench's
``workload`` run gave ``ROW_SPAN`` 3,210 (214.00 a row) against 3,958 on
1.3's RTL. A 320-pixel row at three lanes takes 129.86 cycles (108.36
without the release word by word, 139.41 on 1.3's RTL).

Development of the stage
------------------------

============ ================================================================== ============
Run          Change and finding                                                 Setup (ps)
============ ================================================================== ============
``eco3-a1``  ECO1's stage with the RVT views and 1.3's extraction. The           -117.5
             constraints had been read before the RVT flops had timing arcs,
             so the port budgets counted from wrong clock arrivals
             (``hrdata[17]``, hold -142.5 ps)
``eco3-a2``  Constraints read again after the RVT views. Setup as 1.3, but the   +11.9
             crossing step found no end under its margin: the flow's clock
             group and hold cuts stayed on the clocks that the test mode
             created again (``tools/README.rst``). The two new registers went
             to the die's centre, beside the reference strip, and took 1.2 ps
             from ``u_ref_strip.word_room``
``eco3-a3``  The test modes drop the flow's group and bounds. 66 crossing ends   +13.1
             under 2 ps, all padded in one round. The new registers stand by
             the control unit's core side. The floorplan and scan check then
             failed: both joined chain 5, which ECO1 had made one flop longer,
             and the clock-domain chains differed by 3 flops
``eco3-a4``  Each new register joins a chain of the shortest length, beside a    +13.1
             flop of that chain on a nearby leaf. The own checks, views and
             proof passed, and CI passed on it (``ci-21``). The sign-off run
             on it (``signoff-20``) failed ``parasitics``: the ten nets of
             the two new registers had none, because the stage had named the
             registers with bare brackets (``result_ack_delay[0]``), which the
             DEF and the netlist then wrote as a bus bit, where the database
             keeps the brackets of names read from the netlist escaped. The
             run was stopped in its DRC check, after 18 checks had passed,
             ``slack`` among them
``eco3-b``   The stage spells the edits' names as the database does. The same   +13.1
             cells, places and routes as ``eco3-a4``, with the two registers
             named ``result_ack_delay\[0\]`` and ``\[1\]``
============ ================================================================== ============

Release 1.4 (``eco3-b``)
------------------------

The stage copied the cones of ``result_pending``, ``result_sent`` and the
two new ``result_ack_delay`` registers (16 logic cells), removed the four
cells of the old cones, buffered the seven 1.3 nets that the new cones
read beside their drivers, hung the new registers on ``clk`` leaves
beside flops of chains 6 and 4 (2,984 flops each, so the seven ``clk``
chains now hold 2,984 or 2,985), and added an inverter ahead of each
chain's end cell. The repair of the new logic added nothing.

Then it read shift and capture at both corners, each with its own
balance, and found 66 crossing ends under 2 ps of hold, all at FF: 25
``u_csr.pose``, 21 ``u_csr.row_span``, 13 ``u_csr.outside``, 4
``u_csr.result_word`` and 2 ``u_csr.turnaround`` bits, fed from the
core's result holding registers, and one
``u_csr.u_core.cfg_pivot_shift`` bit, fed from the shadow. The worst read
-8.4 ps, as sign-off had read it on 1.3. One ``HB1xp67_ASAP7_75t_R``
ahead of each end mended all of them in one round. 93 cells were added,
4 removed and 174 nets routed, with no router violation, in 253 s.

On the stage's extraction (OpenROAD with the platform's via resistances):

=========================================== ============ ============
Figure                                      1.3          1.4
=========================================== ============ ============
Setup at SS, flow constraints (ps)          +13.1        +13.1
Hold at FF, flow constraints (ps)           +2.9         +2.8
Hold at FF, shift and capture, FF balance   (not timed)  +2.1
Hold at SS, shift and capture, SS balance   (not timed)  +22.7
Crossing ends under 2 ps, either corner     66           0
Standard cells (function and spares)        118,930      119,019
=========================================== ============ ============

The test modes' figures hold only at the corner whose balance the
session used: at SS with the FF balance they read -10.5 ps, and at FF
with the SS balance -39.9 ps, because the two trees' mean latencies differ
by 75 ps at FF and by 117 ps at SS in this session, and a session has
one source latency. The stage therefore judges each corner with its own
balance. The views' sessions read setup +13.1 ps at SS and hold +2.8 ps
at FF. The own checks passed: floorplan and scan (chains of 974 and
2,984 or 2,985 flops), the spare check (1,118 spares, every cell within
25 um of a group), the chain list against the netlist with the spares,
the scan shift through every chain, the four-state reset check on the
RTL and on 1.4's netlist, Vt mix (74,424 RVT, 42,169 LVT, 2,426 SLVT,
2.04% SLVT), the register-file report (nine ports met setup at SS and
hold at FF), the M7 reservation and the pin table. The equivalence
checker proved 1.4's routed netlist equal to the patched RTL (exit 0).

Sign-off
--------

``signoff-21`` ran the complete sign-off command with ``--record`` on
``eco3-b`` in the working build at ``8ba946c`` (84.6 minutes, beside CI)
and wrote release 1.4's figures to ``runs/signoff.csv``::

    PASS  frozen       9 of 9 items passed, 652 s
    PASS  lvs          7 of 7 items passed, 1391 s
    PASS  parasitics   3 of 3 items passed, 2866 s
    PASS  slack        63 of 63 items passed, 2879 s
    PASS  drc          3 of 3 items passed, 4826 s
    PASS  mutants      2 of 2 items passed, 5062 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=144.64 period_ns=0.741 setup_slack_ns=0.01275 hold_slack_ns=0.002128 ...
    SIGNOFF PASS hsinchu_reg_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================================== ========= ========= =========
Worst slack (ps)                           SS        TT        FF
========================================== ========= ========= =========
Setup, ``func``                            +12.7     +122.5    +179.8
Hold, ``func``                             +22.7     +14.8     +2.8
Hold, ``shift`` and ``capture``            +22.7     +13.9     +2.1
========================================== ========= ========= =========

The worst setup end is ``u_coef_out.out_data[99]`` from ``coef_ready``
(1.3: +13.1 ps, from ``u_reduce.step[2]`` to ``u_reduce.selected[169]``,
which reads +13.1 ps again). The worst hold end in the test modes is the
crossing from ``u_csr.u_core.hold_clamped[0]`` into
``u_csr.result_word[16]``. ``frozen`` found no change of pins, pin order,
outline, placement, clock tree, M8, V8 or M9 beyond the six names of its
``except`` list, and ``goals`` counted 93 cells added, 4 removed, none
moved and 187 nets rerouted. The DRC deck ran on 126 of the 630 windows
with no judged violation. The mutant check caught 27 of 30 and 17 of 20;
the six survivors lie in units that ECO3 left as they were, and no test was
written for them. The complete runs under the release bars are
``signoff-22`` and ``signoff-23`` (``three_lanes.rst``) and ``signoff-24``
below.

From a clean checkout
---------------------

``signoff-24`` ran ``make signoff`` in a clean clone at ``709eeca`` with
an empty ``HOME``, nothing else running, in 126.0 minutes: 34.8 minutes of
synthesis, the layout of 1.1 with its ECO stage, ECO1, ECO2 and ECO3, 1.4's
GDS, views, own checks and equivalence proof, then 91.2 minutes of the
sign-off command under the release bars. The DEFs of 1.3 and 1.4 are
byte for byte those that CI rebuilt in ``ci-25`` (sha256 beginning
``4e78aa81`` and ``264868c1``). Make copied 1.3's routed DEF to
``build/hsinchu_reg_eco2/final.def`` just before the sign-off command, so
``frozen`` had its start::

    PASS  frozen       9 of 9 items passed, 717 s
    PASS  lvs          7 of 7 items passed, 1638 s
    PASS  slack        63 of 63 items passed, 2606 s
    PASS  drc          3 of 3 items passed, 5205 s
    PASS  mutants      2 of 2 items passed, 5467 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... power_mw=144.64 period_ns=0.741 setup_slack_ns=0.01275 hold_slack_ns=0.002128 ...
    SIGNOFF PASS hsinchu_reg_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``goals`` read 93 cells added, 4 removed, none moved and 187 nets
rerouted, as in ``signoff-21``. The clone stood where the sign-off
command finds no lock to compare with, so ``lock`` was not applicable in
this run; ``signoff run --only lock`` on the same commit in the working
tree passed it (2 of 2 items). The 29 checks that ran passed with the
figures of ``signoff-23``.

CI
--

``ci-21`` (clean clone at ``a6430df``, the stage of ``eco3-a4``) and
``ci-22`` (clean clone at ``8ba946c``) passed every step, in 49.1 and 48.2
minutes, each beside a sign-off run. In ``ci-22`` the DEFs of 1.3 and 1.4
equal the working build's byte for byte (sha256 beginning ``4e78aa81`` and
``264868c1``), and sign-off's slack check on 1.4 read the figures above.
The critical path ran through the layout stages and ended in
``signoff-slack-eco3`` (1,376 s in ``ci-21``), which times six mode and
corner sessions.
