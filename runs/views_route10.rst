Hand-off views and reports of route-10
======================================

Run ``route-10`` is the layout of commit ``ab915f1``. It is the first
with a registered reset copy in each unit and in the control unit's core
side (commit ``fea8c56``, ``runs/reset_tree.rst``), and the first whose
routed design passes through the ECO stage (``runs/eco_stage.rst``). The
ECO stage's database ``6_eco`` is the final one, so ``final.def``,
``final.v``, the views and the reports are all read from it. Synthesis
gave 110,008 cells, against 113,989 for ``route-9``.

``make own-checks views`` built every view and report of ``6_eco`` with
the report scripts as they stand from the merge ``3868852`` to
``2d1961c``, which did not change in between. It exited with status 0
and ended with
``views: every view of build/hsinchu_reg/layout/6_eco.odb written``. The
own checks in the same call gave these lines::

    vt: PASS 137192 standard cells: 0 RVT, 112722 LVT, 24470 SLVT (17.84%, limit 28%)
    rf: PASS nine ports met setup at SS, flop box under 15.0%
    rf: PASS nine ports met hold at FF
    m7: PASS 2508 of 4666 M7 tracks free of signal wiring (53.8%), reserved bands clear, nothing above M7
    scan: PASS all 8 chains
    scan: PASS all 8 chains match the list, 21862 flops in order, scan_en active at 1
    reset: PASS no control output unknown after reset

The floorplan and the placement checks each printed ``check: PASS every
item``, and the reset check passed on the RTL and on the synthesized
netlist.

The lines below were written by ``make rf-report``
(``scripts/rf_report.tcl``) and ``make clock-report``
(``scripts/clock_report.tcl``) in that call, and are copied here without
change. The register-file report is given whole but for its three header
lines, and the clock report in selected lines.

Register-file report
--------------------

Setup was measured at SS and hold at FF, each corner in a session of its
own, in the functional mode with propagated clocks and the SPEF of
``6_eco``::

    Worst setup slack at SS
    Port     Slack ps   Start -> end
    read 0      202.1   u_rf.g_word[28].value[5]$_SDFF_PP0_/QN -> u_solver.operand_a0[5]$_DFF_P_/D
    read 1      166.0   u_rf.g_word[21].value[19]$_SDFF_PP0_/QN -> u_solver.operand_b0[19]$_DFF_P_/D
    read 2      219.5   u_rf.g_word[28].value[23]$_SDFF_PP0_/QN -> u_solver.operand_a1[23]$_DFF_P_/D
    read 3      190.1   u_rf.g_word[23].value[7]$_SDFF_PP0_/QN -> u_solver.operand_b1[7]$_DFF_P_/D
    read 4      217.0   u_rf.g_word[20].value[11]$_SDFF_PP0_/QN -> u_solver.operand_4[11]$_DFF_P_/D
    read 5      201.8   u_rf.g_word[23].value[14]$_SDFF_PP0_/QN -> u_solver.operand_5[14]$_DFF_P_/D
    write 0      56.5   u_solver.u_mac0.sum_shift[5]$_DFF_P_/QN -> u_rf.g_word[21].value[1]$_SDFF_PP0_/D
    write 1      63.8   u_solver.u_mac1.sum_shift[4]$_DFF_P_/QN -> u_rf.g_word[9].value[25]$_SDFF_PP0_/D
    write 2     297.0   u_reduce.rf_we[2]$_SDFF_PP0_/QN -> u_rf.g_word[0].u_gate.u_icg/ENA

    Flop box: (248.13, 79.38) to (275.72, 120.96) um, 1.99% of the 57768 um2 core (limit 15%)

    Worst hold slack at FF
    Port     Slack ps   Start -> end
    read 0       57.3   u_rf.g_word[31].value[31]$_SDFF_PP0_/QN -> u_solver.operand_a0[31]$_DFF_P_/D
    read 1       56.1   u_rf.g_word[15].value[13]$_SDFF_PP0_/QN -> u_solver.operand_b0[13]$_DFF_P_/D
    read 2       61.5   u_rf.g_word[16].value[31]$_SDFF_PP0_/QN -> u_solver.operand_a1[31]$_DFF_P_/D
    read 3       51.7   u_rf.g_word[16].value[31]$_SDFF_PP0_/QN -> u_solver.operand_b1[31]$_DFF_P_/D
    read 4       55.6   u_rf.g_word[8].value[24]$_SDFF_PP0_/QN -> u_solver.operand_4[24]$_DFF_P_/D
    read 5       56.3   u_rf.g_word[8].value[27]$_SDFF_PP0_/QN -> u_solver.operand_5[27]$_DFF_P_/D
    write 0      34.2   u_reduce.rf_waddr0[12]$_DFF_P_/QN -> u_rf.g_word[12].value[10]$_SDFF_PP0_/D
    write 1      29.6   u_reduce.rf_waddr1[15]$_DFF_P_/QN -> u_rf.g_word[15].value[31]$_SDFF_PP0_/D
    write 2      44.4   u_reduce.rf_wdata2[31]$_DFF_P_/QN -> u_rf.g_word[15].value[31]$_SDFF_PP0_/D

Clock report
------------

Latency from each clock port to every register and SRAM clock pin, without
derates or uncertainty, the worst launch-to-capture skew and the worst
slew on the tree::

    Corner SS, 6_eco.odb with 6_eco.spef, 25233 clock tree pins

    Latency from the clock port to every register and SRAM clock pin (ps)
    Clock  Sinks      Min     Mean      Max     Skew
    clk    20903    333.9    350.8    428.2     94.3
          20890 flops from 333.9 to 372.9 ps, skew 39.0 ps
          13 SRAM clock pins from 406.2 to 428.2 ps
    hclk     976    196.4    199.9    204.8      8.5

    Worst skew between launch and capture (ps)
    clk   setup     174.1   g_lane[0].u_lane.drained$_SDFF_PP0_/CLK (353.0 ps) -> u_reduce.u_gate.u_icg/CLK (176.3 ps)
    clk   hold      159.7   u_reduce_reset.reset_out_n$_DFF_P_/CLK (337.6 ps) -> u_reduce.u_gate.u_icg/CLK (182.8 ps)

    Worst slew on the clock tree (ps)
    clk       85.4   macro_clock_buffer17550/Y
    hclk      51.3   clkbuf_leaf_0_hclk/A

    Corner FF, 6_eco.odb with 6_eco.spef, 25233 clock tree pins

    Latency from the clock port to every register and SRAM clock pin (ps)
    Clock  Sinks      Min     Mean      Max     Skew
    clk    20903    198.8    209.9    254.8     56.0
          20890 flops from 198.8 to 224.8 ps, skew 26.0 ps
          13 SRAM clock pins from 238.1 to 254.8 ps
    hclk     976    117.3    120.0    123.3      6.1

    Worst slew on the clock tree (ps)
    clk       52.2   clkbuf_6_15_0_clk/A
    hclk      45.9   clkbuf_leaf_0_hclk/A

The eleven ``clk`` sinks added since ``route-9`` are the reset copies. The SRAM clock pins' latencies rest on the SRAM's typical-only
model and are estimates. As in ``route-9``, every worst launch-to-capture
pair ends at a clock gate's clock pin (``u_reduce.u_gate`` on ``clk`` and
``u_csr.u_shadow_gate`` on ``hclk``), so these skews describe the gated
branches rather than register pairs.

Before and after
----------------

The ``route-9`` figures come from ``runs/views_route9.rst``, from the
integration notes as they stood at commit ``2d1961c`` and, for the SLVT
share, from ``runs/README.rst``.

======== ============ ============ ============ ============
Port     Setup at SS  Setup at SS  Hold at FF   Hold at FF
         route-9 (ps) route-10     route-9 (ps) route-10
                      (ps)                      (ps)
======== ============ ============ ============ ============
Read 0   +200.8       +202.1       +51.6        +57.3
Read 1   +180.1       +166.0       +63.8        +56.1
Read 2   +235.2       +219.5       +49.2        +61.5
Read 3   +202.0       +190.1       +58.2        +51.7
Read 4   +205.6       +217.0       +48.4        +55.6
Read 5   +209.2       +201.8       +51.1        +56.3
Write 0  +59.7        +56.5        +25.0        +34.2
Write 1  +69.8        +63.8        +29.2        +29.6
Write 2  +248.7       +297.0       +26.3        +44.4
======== ============ ============ ============ ============

============================================== ================ ================
Figure                                         ``route-9``      ``route-10``
============================================== ================ ================
Register-file flop box, share of the core      1.99%            1.99%
``clk`` latency at SS, mean (ps)               373.0            350.8
``clk`` skew at SS, all sinks / flops (ps)     91.5 / 36.9      94.3 / 39.0
``clk`` latency at FF, mean (ps)               224.9            209.9
``clk`` skew at FF, all sinks / flops (ps)     48.4 / 21.8      56.0 / 26.0
``hclk`` latency at SS, mean (ps)              221.5            199.9
``hclk`` skew at SS / FF (ps)                  12.2 / 7.8       8.5 / 6.1
Worst tree slew at SS, ``clk`` / ``hclk`` (ps) 85.5 / 59.0      85.4 / 51.3
Worst tree slew at FF, ``clk`` / ``hclk`` (ps) 45.9 / 39.3      52.2 / 45.9
Clock tree pins                                26,098           25,233
Clock tree cells                               1,990            1,552
SLVT share of the standard cells               12.7%            17.84%
Synthesized cells, SRAMs included              113,989          110,008
Standard cells after routing                   139,837          137,192
Flops                                          21,855           21,866
Hold buffers                                   13,880           13,945
Setup and slew repair cells                    11,971           13,610
Cell area without fill and taps (um2)          38,385.5         38,189.3
Scan chains 1 to 7, flops each                 2,982 or 2,983   2,984
M7 tracks free of signal wiring                2,509            2,508
Liberty model slack at SS, setup / hold (ps)   +13.4 / +15.4    +6.9 / +17.2
Liberty model slack at TT, setup / hold (ps)   +141.3 / +12.8   +147.9 / +10.2
Liberty model slack at FF, setup / hold (ps)   +191.9 / +9.3    +192.4 / +3.4
============================================== ================ ================

The setup slack of the read ports moved by -15.7 to +11.4 ps and their
hold slack by -7.7 to +12.3 ps. Every port still meets setup with
56.5 ps or more and hold with 29.6 ps or more. The cell area includes the
SRAMs in both runs. The ECO stage inserted 1,576 of the 13,945 hold
buffers. The SLVT share rose from 12.7% to 17.84%, which is within the
limit of 28%. The layout tool placed the pins anew, and the reference
stream's pins moved from the whole west edge to its south end (y 3.372
to 30.828 um), as the integration notes now give.

The Liberty models' sessions load the constraints without the port
driving cells. Their worst hold slack at FF (+3.4 ps) is below the
+9.4 ps that the ECO stage reports with the driving cells. In
``route-9`` the model's figure and the flow's routed hold slack were both
+9.3 ps. The path behind the +3.4 ps was not looked at.

Not checked
-----------

The complete sign-off on ``route-10`` has no result yet, so its IR drop,
power, DRC, LVS and sign-off timing are not part of this record. The
integration notes keep the IR drop and power of ``signoff-3`` on
``route-9`` until it does. The Liberty models were not compared with flat
timing of the netlist, and the three SPEF files hold the same wires,
because the kit's extraction rules have one corner. The own checks were
not run on their bad inputs again. The reset check ran on the RTL and the
synthesized netlist, not on the routed netlist.

The console log shows the abstract step writing the netlist itself
(``views: abstract and netlist``), as it did before commit ``2d1961c``,
so the hand-off netlist of this call was written from ``6_eco`` and not
copied from ``final.v``. No complete ``make views`` with the rules of
``2d1961c`` is recorded here.
