Hand-off views and reports of route-9
=====================================

Run ``views-1`` built every hand-off view and report of the routed design
of ``route-9`` (commit ``4ce8171``) with ``make views``, using the view
rules and report scripts of commit ``df493d6``. The views folder, the GDS
and the reports were removed first. No synthesis or layout stage ran
again, because their stamps were unchanged. The call wrote the GDS, the
LEF, the netlist, Liberty and SPEF at SS, TT and FF, both SDC files and
the four reports in 3 min 35 s, each tool session on four threads, and
ended with
``views: every view of build/hsinchu_reg/layout/5_route.odb written``.
A call with the views up to date runs only the reports, in about 20 s.

The lines below were written by ``make rf-report``
(``scripts/rf_report.tcl``) and ``make clock-report``
(``scripts/clock_report.tcl``) in that run, and are copied here without
change. The register-file report is given whole but for its three header
lines, and the clock report in selected lines. They will be replaced by
those of the final routed design.

Register-file report
--------------------

Setup was measured at SS and hold at FF, each corner in a session of its
own, in the functional mode with propagated clocks and the route stage's
SPEF::

    Worst setup slack at SS
    Port     Slack ps   Start -> end
    read 0      200.8   u_rf.g_word[22].value[11]$_SDFF_PP0_/QN -> u_solver.operand_a0[11]$_DFF_P_/D
    read 1      180.1   u_rf.g_word[23].value[11]$_SDFF_PP0_/QN -> u_solver.operand_b0[11]$_DFF_P_/D
    read 2      235.2   u_rf.g_word[20].value[30]$_SDFF_PP0_/QN -> u_solver.operand_a1[30]$_DFF_P_/D
    read 3      202.0   u_rf.g_word[23].value[1]$_SDFF_PP0_/QN -> u_solver.operand_b1[1]$_DFF_P_/D
    read 4      205.6   u_rf.g_word[29].value[12]$_SDFF_PP0_/QN -> u_solver.operand_4[12]$_DFF_P_/D
    read 5      209.2   u_rf.g_word[20].value[30]$_SDFF_PP0_/QN -> u_solver.operand_5[30]$_DFF_P_/D
    write 0      59.7   u_solver.u_mac0.sum_shift[0]$_DFF_P_/QN -> u_rf.g_word[11].value[28]$_SDFF_PP0_/D
    write 1      69.8   u_solver.u_mac1.accumulator[63]$_DFFE_PP_/QN -> u_rf.g_word[11].value[15]$_SDFF_PP0_/D
    write 2     248.7   u_reduce.rf_we[2]$_SDFF_PP0_/QN -> u_rf.g_word[5].u_gate.u_icg/ENA

    Flop box: (247.43, 79.92) to (275.45, 120.96) um, 1.99% of the 57768 um2 core (limit 15%)

    Worst hold slack at FF
    Port     Slack ps   Start -> end
    read 0       51.6   u_rf.g_word[1].value[5]$_SDFF_PP0_/QN -> u_solver.operand_a0[5]$_DFF_P_/D
    read 1       63.8   u_rf.g_word[9].value[23]$_SDFF_PP0_/QN -> u_solver.operand_b0[23]$_DFF_P_/D
    read 2       49.2   u_rf.g_word[12].value[6]$_SDFF_PP0_/QN -> u_solver.operand_a1[6]$_DFF_P_/D
    read 3       58.2   u_rf.g_word[15].value[30]$_SDFF_PP0_/QN -> u_solver.operand_b1[30]$_DFF_P_/D
    read 4       48.4   u_rf.g_word[12].value[23]$_SDFF_PP0_/QN -> u_solver.operand_4[23]$_DFF_P_/D
    read 5       51.1   u_rf.g_word[13].value[17]$_SDFF_PP0_/QN -> u_solver.operand_5[17]$_DFF_P_/D
    write 0      25.0   u_reduce.rf_waddr0[0]$_DFF_P_/QN -> u_rf.g_word[0].value[17]$_SDFF_PP0_/D
    write 1      29.2   u_reduce.rf_waddr1[5]$_DFF_P_/QN -> u_rf.g_word[5].value[20]$_SDFF_PP0_/D
    write 2      26.3   u_reduce.rf_wdata2[21]$_DFF_P_/QN -> u_rf.g_word[21].value[21]$_SDFF_PP0_/D

The first version of the hold half took the worst path into any input of
the end flops, and four read ports and two write ports then ended on a
scan input (+21.3 to +28.2 ps), on the chain's link from a word flop to
the next operand flop. Those paths join chain neighbours and are not
paths of the file's ports, so the check now ends the ports at the data
and enable pins alone. Hold at SS, which the earlier report gave, was
+56.6 ps or more.

Clock report
------------

Latency from each clock port to every register and SRAM clock pin, without
derates or uncertainty, and the worst slew on the tree::

    Corner SS, 5_route.odb with 5_route.spef, 26098 clock tree pins

    Latency from the clock port to every register and SRAM clock pin (ps)
    Clock  Sinks      Min     Mean      Max     Skew
    clk    20892    356.7    373.0    448.2     91.5
          20879 flops from 356.7 to 393.6 ps, skew 36.9 ps
          13 SRAM clock pins from 430.5 to 448.2 ps
    hclk     976    213.9    221.5    226.1     12.2

    Worst slew on the clock tree (ps)
    clk       85.5   macro_clock_buffer15129/Y
    hclk      59.0   clkbuf_0_hclk/A

    Corner FF, 5_route.odb with 5_route.spef, 26098 clock tree pins

    Latency from the clock port to every register and SRAM clock pin (ps)
    Clock  Sinks      Min     Mean      Max     Skew
    clk    20892    216.1    224.9    264.5     48.4
          20879 flops from 216.1 to 238.0 ps, skew 21.8 ps
          13 SRAM clock pins from 253.9 to 264.5 ps
    hclk     976    124.7    129.0    132.5      7.8

    Worst slew on the clock tree (ps)
    clk       45.9   clkbuf_3_3__f_u_csr_u_core__0007_/A
    hclk      39.3   clkbuf_3_1__f_u_csr__0629_/A

The SRAM clock pins' latencies rest on the SRAM's typical-only model and are
estimates. The worst launch-to-capture skews (179.4 ps for setup on
``clk`` at SS) all end at a clock gate's clock pin, so they describe the
gated branches rather than register pairs.

Bad inputs
----------

``tests/own_check_faults.sh rf-report rf-report-hold`` ended with
``faults: PASS all 2 checks failed on their bad input``. The moved word
flop gave ``rf: FAIL word flops span 56.08% of the core`` at SS, as in
``faults-1``. The new bad input, the sign-off constraints with 100 ps of
hold uncertainty on ``clk``, passed the setup half and gave
``rf: FAIL read 0: negative hold slack`` and eight more such lines at FF
(write 0 at -67.0 ps). A missing SPEF stopped make before the check
(``No rule to make target``), and the script run directly without it
printed ``rf: FAIL no extracted parasitics given``. The clock report
likewise printed ``clock: FAIL no extracted parasitics`` and exited 1.

Not checked
-----------

The Liberty models were written and their sessions' worst slacks printed
(SS +13.4 and +15.4 ps, TT +141.3 and +12.8 ps, FF +191.9 and +9.3 ps,
setup and hold), but no model was compared with flat timing of the
netlist. The kit's extraction rules have one corner, so the three SPEF
files hold the same wires. The clock report is a measurement with no
limit, and only its failure to run was seen. The other own checks were
not rerun here.
