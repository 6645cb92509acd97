Sign-off of route-10
====================

Two complete runs of the sign-off command were made on the routed design
of ``route-10``, each from a clean clone with an empty build folder, in
which make first rebuilt synthesis, the layout with its ECO stage, the
GDS, the views and the own checks. Both clones built a DEF and GDS
byte-identical to those of ``route-10``.

``signoff-4`` (commit ``70c3236``) ran ``signoff run
signoff/hsinchu_reg.toml -j 4 --record`` and wrote ``runs/signoff.csv``,
because the release bars compare the main figures with that record and
the sign-off command refuses to record in a release run. It took 69
minutes and ended::

    PASS  slack        42 of 42 items passed, 1768 s
    PASS  ir           2 of 2 items passed, 2670 s
    PASS  gatesim      24 of 24 items passed, 3217 s
    PASS  drc          3 of 3 items passed, 3849 s
    PASS  mutants      2 of 2 items passed, 4097 s
    SIGNOFF PASS hsinchu_reg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone lay outside the project's usual folder, so the lock check had
no locked copy to compare with and was not applicable. The lock check
passed in the working copy on the same limits file.

Main figures, against ``signoff-3`` on ``route-9``:

============================== ============= =============
Figure                         signoff-3     signoff-4
============================== ============= =============
Setup slack, SS (ps)           +19.7         +12.9
Hold slack, FF (ps)            +9.3          +9.3
Synthesized cells              113,976       109,995
Cell area (um2)                20,127        19,931
Wire length (um)               1,091,750     1,121,540
Power at TT (mW, estimate)     148.9         149.3
IR drop VDD / VSS (estimate)   1.26% / 1.53% 1.28% / 1.67%
Excepted endpoints             31,562        6,348
Mutants, all / control         90% / 85%     90% / 85%
============================== ============= =============

The worst setup path runs from ``u_solver.operand_a1[19]`` to
``u_solver.u_mac1.partial_low[39]``. The excepted endpoints fell by
25,000 because the one-period bound on ``rst_n`` now ends at the eleven
reset copies and the gated outputs instead of at every register. The
sign-off command counts synthesized cells slightly below the synthesis
report (109,995 against 110,008).

``signoff-5`` (commit ``8399e5b``) ran ``make signoff``, which rebuilt
everything in a clean clone, passed every own check on the routed design
and then ran ``signoff run signoff/hsinchu_reg.toml --release -j 4``. It
took 65 minutes in all, and every figure equalled that of ``signoff-4``,
so the record check passed::

    rf: PASS nine ports met setup at SS, flop box under 15.0%
    rf: PASS nine ports met hold at FF
    vt: PASS 137192 standard cells: 0 RVT, 112722 LVT, 24470 SLVT (17.84%, limit 28%)
    m7: PASS 2508 of 4666 M7 tracks free of signal wiring (53.8%), reserved bands clear, nothing above M7
    scan: PASS all 8 chains match the list, 21862 flops in order, scan_en active at 1
    reset: PASS no control output unknown after reset
    PASS  drc          3 of 3 items passed, 3301 s
    PASS  mutants      2 of 2 items passed, 3484 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS hsinchu_reg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its DRC draw found no judged violation and 80,237 stock markers. Its
mutant draw left the same six survivors as ``signoff-3``
(``runs/mutant_survivors.rst``). Part of it ran beside CI, so its time is
not a measure of the run alone.

Not covered
-----------

The lock check was not applicable in either clone, as above. The DRC
draws of these runs cover 126 of the 630 windows each, and their windows
were not added to the count of ``runs/drc_draws.rst``.
