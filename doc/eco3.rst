ECO3: result resend, three-lane fill and test-mode crossings
============================================================

Release 1.4 is release 1.3 with one ECO, ECO3, made on 1.3's routed
database. It mends two faults of the RTL and one of the constraints:

* A result that the fabric side had taken just before a fabric reset
  could be lost. The core now keeps a result pending for two ``clk``
  edges after its acknowledge matches, so that a fabric reset that fell
  before the acknowledge reached the core still finds it and sends it
  again (interface, Resets).
* At three lanes the reference strip's fill could not keep up with the
  lanes. At three lanes the strip now rotates rows by ``r mod 5``, has an
  eight-entry store queue, releases the row being completed word by word
  and serves the lanes the last eight completed words from a buffer
  (specification, Reference strip and Port budget). The planned block has
  two lanes, and the RTL at one and two lanes is unchanged.
* The constraints cut hold between ``clk`` and ``hclk`` in every mode, though
  one test clock drives both domains in shift and capture. The cut and
  the crossing bound now apply in ``func`` only, and the test modes time
  every crossing with the top's balance of the test clock (specification,
  Modes; integration notes, Clocks).

The outline, the pin-out, the clock tree, the power grid on M8 and M9 and
the place of every 1.3 cell that stays are those of 1.3. Releases 1.1 to
1.3 stay buildable byte for byte, since 1.4 is the layout base that they
build. Their layout stages read the test modes with the crossings cut, as
they were laid out (``test_modes_cut_crossings`` in ``flow/test_modes.tcl``),
while their sign-off configurations now read the corrected constraints,
under which release 1.3 misses hold in shift and capture.

Sources
-------

The patches in ``eco/eco3/`` apply to a copy of release 1.2's patched
sources under ``build/hsinchu_reg_eco3/src/`` (``make eco3-sources``):

============================ ====================================================
Patch                        Change
============================ ====================================================
``csr.patch``                ``reg_csr_core``: two registers
                             (``result_ack_delay``) hold the acknowledge two
                             edges before ``result_pending`` and ``result_sent``
                             clear. The control unit bench sweeps ``hresetn``
                             over the seven ``clk`` edges from the take.
``ref_strip.patch``          ``reg_ref_strip`` at three lanes: rotation by
                             ``r mod 5``, an eight-entry store queue, row starts
                             that do not wait for the previous row's writes,
                             release word by word, and a buffer of the last
                             eight completed words that serves lane reads. The
                             front-end unit bench measures the row rate at one,
                             two and three lanes (370, 630 and 640 pixels at
                             three) with feeders that never stall, on cases
                             that its generator writes at run time.
                             ``make eco3-strip-equiv`` proves the strip at one
                             and two lanes equal to the strip as laid out.
``tb_resend.patch``          The testbench's run ``+test=reset_resend``: a
                             fabric reset 0 to 6 ``clk`` edges after the take,
                             at 740 ps and 2,590 ps, from both phases of the
                             two clocks.
============================ ====================================================

Stage
-----

``make eco3`` runs ``eco/eco3/layout.tcl`` on ``7_eco2.odb`` with 1.3's
extraction, in this order:

1. The RVT views are read and the constraints read again, so that the port
   budgets count from the RVT flops' clock arrivals. Every 1.3 cell is
   noted and locked, and the fillers come out.
2. ``scripts/eco_cones.py`` gives the registers of ``eco/eco3/registers.txt``
   their cones from the patched RTL's netlist, as ECO1 did. The two new
   registers join the shortest chains (4 and 6), each beside a flop of that
   chain on a nearby ``clk`` leaf, and an inverter ahead of each chain's end
   cell keeps the chain's polarity.
3. The new logic alone is repaired, with every 1.3 cell and net held.
4. Each crossing end that misses 2 ps of hold in shift or capture, at FF or
   at SS with that corner's own balance, gets an ``HB1xp67`` delay cell
   ahead of it, beside its register, in rounds until none misses.
5. The changed nets are routed, the rows filled, and the design extracted
   by OpenROAD with the platform's via resistances, as for 1.3.

``flow/test_modes.tcl`` removes the flow constraints' clock group and
bounds between the two clocks when a stage times the test clock across
both domains, because a clock that is created again under the same name
keeps them.

Checks
------

``make eco3-unit`` and ``make eco3-bench`` run the unit benches and the
testbench on the patched sources, ``make signoff-function-eco3`` sign-off's
function checks, ``make eco3-equiv`` proves the routed netlist equal to the
patched RTL, and ``make eco3-checks`` runs the own checks by 1.3's rules.
``make signoff-eco3`` runs the complete sign-off under the release bars
with ``signoff/hsinchu_reg_eco3.toml``, whose ``[frozen]`` table starts
from 1.3's final DEF. ``make signoff`` builds 1.1, 1.2 and 1.3 on the
way, 1.3's final DEF among them, and signs off 1.4 alone. The results are in ``runs/eco3.rst``.
