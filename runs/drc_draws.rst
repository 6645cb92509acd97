DRC draws
=========

The sign-off command's DRC check cuts the GDS into 630 windows (30 across
by 21 up, 9.95 x 9.55 um each), draws 126 of them and runs the deck on
those. ``signoff-3`` drew one set on the routed design of ``route-9``. Four
more draws were run on the same GDS, each with its own seed and output
folder::

    signoff run signoff/hsinchu_reg.toml --only drc --seed N -j 7 --out build/signoff-drc-N

for N = 11, 12, 13 and 14 (runs ``drc-11`` to ``drc-14``), one after the
other. Each took about 16 minutes and at most 5.3 GB in the command's own
process.

Results
-------

Every draw passed with no judged violation. The markers below lie in rules
that the command counts as broken by stock blocks too and does not judge.
In every draw they are the same families, led by the via-over-metal
auxiliary rules (``V4.M5.AUX.2``, ``V5.M6.AUX.2``, ``V6.M7.AUX.2``,
``V7.M8.AUX.2``, ``V2.M3.AUX.2``), then ``M1.S.2``, ``LIG.S.4-5`` and
``M4.S.5``.

=========== ====== ============ ============== =================== ============
Run         Seed   Windows      Judged         Stock markers       New windows
                   drawn        violations     (rules)
=========== ====== ============ ============== =================== ============
signoff-3   none   126          0              80,068 (17)         126
drc-11      11     126          0              83,548 (15)         79
drc-12      12     126          0              82,535 (14)         63
drc-13      13     126          0              81,187 (15)         40
drc-14      14     126          0              81,072 (17)         28
=========== ====== ============ ============== =================== ============

Together the five draws covered 336 of the 630 windows (53.3% of the die).
Each window was placed from the extent of its clipped standard-cell layers
in the window GDS that the command leaves in its output folder. One window
of ``drc-13`` could not be told apart from another in this way, so the
count may be one short.

The draws are not uniform, and each further seed added fewer new windows
(79, 63, 40, then 28). Windows more than half over an SRAM were seldom
drawn, because the macros are black boxes taken as their LEF pins:

============================== ========= ==================
Windows                        Count     Run at least once
============================== ========= ==================
More than half over an SRAM    220       37
Other                          410       299 (72.9%)
============================== ========= ==================

The other 294 windows were not run (183 over the SRAMs and 111 others).
The split comes from the macro placements of ``route-9``'s DEF.

Not covered
-----------

These draws are of ``route-9``. The routed design changed with ``route-10``
(the reset copies and the ECO stage), whose own draws are those of its
complete sign-off runs. No rule failed, so nothing was fixed.
