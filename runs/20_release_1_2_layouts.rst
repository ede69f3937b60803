==================================================
Run 20: recorded sign-off of the release 1.2 cells
==================================================

The accepted levers of run 19 were combined on commit af67e07: synthesis gates enables of
16 bits or more, the scan chains are stitched again along the tree, hold repair aims at
the uncertainty of the constraints with 10 ps more at the macro clock pins, and the tie
cells of the macro pins are shared. The RTL is that of release 1.1, and each die was
derived again at 52%. ``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record`` built both
configurations and ran the sign-off command with ``--record``, the power split and the
project's own checks on each.

Result
======

The sign-off command's last lines were::

    PASS  mutants      4 of 4 items passed, 1827 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nene_dau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  mutants      4 of 4 items passed, 2124 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nene_dau4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed on both cells but the view budget check, which refused the SS, TT
and FF timing models of the W outputs (95, 51 and 28 arcs on ``nene_dau``, 8 and 1 on
``nene_dau4``), for example::

    check_budgets: m_axi_wdata[11]: model slack 358.9 ps, flat slack 352.7 ps, derate spread 38.8 ps
    check_budgets: m_axi_wstrb[12]: model slack 379.6 ps, flat slack 376.0 ps, derate spread 44.1 ps

The model reads these arcs up to 6.2 ps and 3.6 ps more optimistic than flat timing,
against the 1 ps that the check allows. Their registers, the W slice of the AXI master,
stand behind 16-bit clock gates in release 1.2, each with the tree builder's root
buffer, where release 1.1 gave the whole slice one gate and one tree. The cause inside
the model was not traced, and the miss is listed. Because the check stopped its make
call, the view cases did not run. The release equivalence proved each netlist equal to
the release 1.1 RTL of its configuration (eqcheck exit 0, mode replace with free
registers), and the route trial reached every signal pin of both abstracts.

Release 1.1 against release 1.2
===============================

The following table compares the placed cells by kind (``make unit-size``) of run 16 and
this run.

=====================================  ========  ========  =========  =========
Kind                                   nene_dau  nene_dau  nene_dau4  nene_dau4
                                       1.1       1.2       1.1        1.2
=====================================  ========  ========  =========  =========
Synthesized cells                      65,483    59,435    75,711     69,214
Port buffers                           1,666     1,420     1,759      1,759
Clock tree buffers                     996       1,227     825        1,477
Hold buffers                           10,738    3,753     11,039     4,128
Setup repair buffers and inverters     5,480     5,474     6,861      5,997
Gates rebuilt by setup repair          131       266       330        156
Slew and load repair buffers           124       199       73         113
Tie cells                              766       52        830        56
Scan lockup latch                      1         1         1          1
Placed cells                           85,385    71,827    97,429     82,901
Standard-cell area (um2)               12,914.2  12,129.2  14,762.2   14,001.0
=====================================  ========  ========  =========  =========

The following table gives the main figures of both runs.

=====================================  ========  ========  =========  =========
Figure                                 nene_dau  nene_dau  nene_dau4  nene_dau4
                                       1.1       1.2       1.1        1.2
=====================================  ========  ========  =========  =========
Standard-cell power (mW)               17.99     14.24     18.44      15.32
Clock network (mW)                     5.04      4.73      4.83       5.30
Registers (mW)                         8.62      5.26      8.91       5.48
Combinational logic (mW)               4.33      4.25      4.70       4.54
Standard-cell leakage (mW)             0.112     0.112     0.127      0.129
Macros (mW)                            60.36     60.35     72.17      72.17
Setup, SS (ps)                         +120.2    +119.4    +113.4     +73.0
Hold, FF (ps)                          +9.3      +5.5      +6.6       +6.9
Insertion, late SS (ps)                287.1     304.2     303.6      315.6
Skew, SS (ps)                          68.6      76.9      65.7       77.1
Die (um2)                              46,089    46,089    56,494     55,285
Starting utilization                   52.57%    51.64%    51.79%     52.03%
IR drop                                1.20%     1.20%     1.06%      1.05%
Mutants, all and control               26, 20    26, 20    27, 19     27, 19
=====================================  ========  ========  =========  =========

The pin table of ``make handoff`` was compared with that of release 1.1. The
pass-through pins keep their order and heights, but the pins that placement assigns
(the stream, AXI, register, status and scan pins) stand in another order, 1,000 of 2,096
on ``nene_dau`` and 2,006 on ``nene_dau4``, so the pin order of release 1.1 is not kept
and is listed in ``signoff/pending``. The four-lane die is 278.208 x 198.720 um, one 2.16 um step lower than release 1.1, and
the three-lane netlist rounds to the outline of release 1.1. The hold buffers of the
four-lane cell split into 1,326 on data inputs, 1,704 on macro pins, 1,146 behind input
ports and 238 on scan inputs (``make hold-split`` on the layout of commit b98295d,
whose tree differs from this one). The four-lane setup slack fell from +113.4 to
+73.0 ps, and the cause was not traced.

Targets of the recovery
=======================

``nene_dau`` meets every target of the recovery: 71,827 placed cells against 72,000,
6.1% less standard-cell area and 20.8% less standard-cell power. ``nene_dau4`` has 5.2%
less area and 16.9% less power, but 82,901 placed cells against 82,000. The levers
combined, the leaf buffers under small clock gates and complement registers were the
three attempts (run 19), and the miss stays in ``signoff/pending`` with this figure.

Not run
=======

The mutation run sampled the mutants as the sign-off command does. DRC ran on the
sign-off command's sampled windows. The macro timing, macro power and IR drop are
estimates, as in release 1.1. The view cases did not run, and no second seed of the
layouts was tried.
