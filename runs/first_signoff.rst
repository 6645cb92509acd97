Complete sign-off runs
======================

These runs are the complete ``signoff run signoff/hsinchu_reg.toml`` on a
routed design, with GDS, at three jobs. Timing, power and IR drop through
the SRAMs rest on their typical-only view and the 3 mW taken for each
macro, so those figures are estimates.

signoff-1
---------

``signoff-1`` judged ``route-4`` (commit ``a5b3da6``). It was stopped after
about an hour, once the checks below had reported, because the layout had
changed by then. ``drc``, ``power``, ``gatesim``, ``mutants``,
``routing``'s last item and the goals had not reported, so they are not
judged here. The passing checks were ``lock``, ``placement``, ``size``,
``grid``, ``design``, ``equiv``, ``bench``, ``coverage``, ``macros``,
``rtl``, ``parasitics``, ``slack``, ``corners``, ``ir``, ``exceptions``,
``constrained`` and ``sdc``. Setup slack was +24.4 ps in ``func`` at SS
and hold +8.6 ps at FF. These failed::

    FAIL  structure    4 of 6 items passed
        fail constant_output: 1 constant outputs not listed under [[allow]]: hresp
        fail unread_input: 9 unread inputs not listed under [[allow]]: haddr[0], haddr[1], htrans[0],
             mov_data[61], mov_data[62] and 4 more
    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 7580 crossings with no [[crossing]] entry
    FAIL  lvs          6 of 7 items passed
        fail wells: 21201 n-wells reach no tap (fill every row)
    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 73 ports meet logic with no buffer or pad between
    FAIL  clocks       14 of 16 items passed
        fail slew/func/TT: 82.069 ps (at most 60), u_ref_strip.request_data[4][120]$_DFFE_PP_/CLK;
             23 of 21771 pins over
    FAIL  routing      5 of 6 items passed
        fail rules/Metal_Spacing/M7: 546 ... _01254_ and obstruction: at 232.944 106.731 um

Causes and fixes, each in the commit named:

============== ========================================================== ==============
Check          Cause and fix                                              Commit
============== ========================================================== ==============
structure      Ignored port bits and the tied ``hresp`` are what the      ``6c6905c``
               interface defines; listed with that reason
crossings      No entries yet. Toggles, held data and resets listed by    ``6c6905c``
               scheme; the raw resets that reach the synchronous resets
               through the synchronizers' clear are scheme ``other``
lvs wells      No fill in the rows, so n-wells stopped short of taps.     ``9f5af6b``
               Fillers of both Vt go in after the last detailed route
electrical     No port buffers. ``buffer_ports`` at placement             ``9f5af6b``
clocks         Two macro clock pins (25 fF each) on one leaf. Each macro  ``cb738ef``
               clock pin now has a BUFx4 of its own
routing        The M7 reservation was one wide obstruction a band, which  ``cb738ef``
               the spacing table treats as wide metal (0.072 um). Each
               reserved track now has an obstruction one wire wide
============== ========================================================== ==============

signoff-2
---------

``signoff-2`` judged ``route-8`` (commit ``cb738ef``, the frozen RTL) and
ran to the end in 78 minutes::

    FAIL  electrical   12 of 13 items passed, 1554 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: mov_valid
    PASS  slack        42 of 42 items passed, 1559 s
    PASS  drc          3 of 3 items passed, 4425 s
        note: the deck ran on 126 of the die's 630 windows; --seed draws others
        note: 79911 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4693 s
    ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for hsinchu_reg: run once with --record, and commit it
    figures: synth_cells=1.1398e+05 die_area_um2=59906 core_area_um2=57768 cell_area_um2=20061
             power_mw=148.62 period_ns=0.741 setup_slack_ns=0.021848 hold_slack_ns=0.008468
             subframe_iterations=9.1274
    SIGNOFF FAIL hsinchu_reg (not signed off): 27 passed; failed: electrical, record

Every other check passed: ``structure``, ``crossings``, ``lvs``,
``clocks`` and ``routing`` now among them. IR drop was 1.10% on VDD and
1.24% on VSS at the power corner.

``mov_valid`` had a buffer after placement, but the clock-tree stage's
repair buffered the port's net again and the buffer was lost. From commit
``4ce8171`` every port buffer and its net are kept through repair, and an
input that ``buffer_ports`` left out gets a buffer of its own (``rst_n``
in ``route-9``). ``record`` needs one run with ``--record`` and the file
it writes, which the next complete run makes.

signoff-3
---------

``signoff-3`` judged ``route-9`` (commit ``4ce8171``, the frozen RTL with
the port buffers kept) and ran in 77 minutes, with ``--record``::

    PASS  electrical   13 of 13 items passed, 1707 s
    PASS  slack        42 of 42 items passed, 1712 s
    PASS  ir           2 of 2 items passed, 1950 s
    PASS  routing      6 of 6 items passed, 3229 s
    PASS  clocks       16 of 16 items passed, 3809 s
    PASS  drc          3 of 3 items passed, 4365 s
    PASS  mutants      2 of 2 items passed, 4616 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=1.1398e+05 die_area_um2=59906 core_area_um2=57768 cell_area_um2=20127
             wire_length_um=1.0918e+06 power_mw=148.93 period_ns=0.741 setup_slack_ns=0.019709
             hold_slack_ns=0.009271 subframe_iterations=9.1274
    SIGNOFF PASS hsinchu_reg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Static IR drop was 1.26% on VDD and 1.53% on VSS, fed over the M9 pins,
at the power corner with each SRAM at 3 mW. The checks that did not apply:
``frozen`` (no ECO yet), ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed views), ``levels``
(one level), ``faults`` (no project fault listed) and ``record`` (this run
wrote the figures). Mutants caught enough in both groups, and the
survivors it printed (a solver accumulator's top bit, the reduction's
running flag at its last step, a lane clock gate's test enable, and three
in control logic) are each unobservable at the ports, as
``mutant_survivors.rst`` records. The project's own
checks also passed on ``route-9`` (``make own-checks``): Vt mix 12.69%,
register-file flops over 1.99% of the core with every port met, M7
reservation clear, all eight chains shifted, no control output unknown
after reset.

Figures before and after
------------------------

==================== ============= ============= =============
Figure               signoff-1     signoff-2     signoff-3
==================== ============= ============= =============
Failed checks        6 of 23       2 of 29       0 of 28
Setup slack          +24.4 ps      +21.8 ps      +19.7 ps
Hold slack           +8.6 ps       +8.5 ps       +9.3 ps
Clock pin slew, TT   82 ps         within 60 ps  within 60 ps
Router M7 markers    546           0             0
Power (estimate)     not reported  148.6 mW      148.9 mW
==================== ============= ============= =============

Not checked: the DRC deck ran on 126 of the die's 630 windows in each run,
as the command draws them, so the other windows were not run.
