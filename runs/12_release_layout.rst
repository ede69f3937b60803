=====================================================
Run 12: recorded sign-off of the release layout
=====================================================

The layout of the trimmed RTL (run 10) was built with ``make gds THREADS=8`` from commit
1b095ab, through synthesis, scan, floorplan, grid, placement, clock tree, routing, the
ECO stage and the GDS. The floorplan derives the outline from the smaller netlist, so
the die shrank to 254.016 x 181.440 um, still exactly 1.4:1, with the core of 247.968 x
177.120 um at the same margins. The whole sign-off run with ``--record`` then ran with
the configuration of commit 2fb367f (``signoff run signoff/nene_dau.toml -j 8
--record``), which lists the 29 AXI address and length bits that the trimmed RTL ties at
the port as allowed constant outputs. It took 32 minutes and gave::

    PASS  slack        36 of 36 items passed, 464 s
    PASS  mutants      4 of 4 items passed, 1549 s
    PASS  clocks       16 of 16 items passed, 1943 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nene_dau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks then ran on the same layout. Two of them failed first, on
cases that the trimmed layout showed for the first time, and were mended:

- The scan shift stopped at ``chain 10: net _008480_ reaches nothing``. Setup repair had
  put a ``CKINVDCx20`` rebuffer on the scan path out of ``u_part_alloc.read_slot_q``,
  and the chain trace followed only ``INV`` cells. It now follows ``CKINV`` cells too,
  and all 16 chains shift.
- The view check failed with ``port m_axi_awaddr[0] (output) has no setup timing`` on
  each of the 29 tied outputs. The port figures now flag outputs that a tie cell drives,
  and the view and budget checks list them apart.

After that every own check passed::

    scan shift: PASS
    four-state simulation: PASS, see build/checks/xcheck/inside.log
    four-state simulation: PASS, see build/checks/clock_gating/clock_gating.log
    utilization: PASS: 52.57 % against a target of 52 % +- 1.0
    hold buffers: PASS: 4.78 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 84398 cells, limit 28 %
    clock report: PASS: every macro clock pin inside its window, hold closed at every macro and station step
    check_budgets: PASS: 1880 ports within their budgets, 64 inputs unread, 29 outputs tied
    check_gds: PASS: nene_dau of 254.016 x 181.44 um, 625651 instances of 99 masters as in the netlist, 6 fakeram_256x128, 11 fakeregfile_128x64 as empty cells

Figures
=======

The table compares this run with run 11, the same flow on the frozen RTL.

==================================  ===================  ===================
Figure                              Run 11               Run 12
==================================  ===================  ===================
Synthesized cells                   66,594               65,854
Flops                               17,404               17,120
Placed cells                        85,823               84,398
Die                                 257.040 x 183.600    254.016 x 181.440
Die area                            47,193 um2           46,089 um2
Setup slack, SS                     +100.6 ps            +91.0 ps
Hold slack, worst corner            +9.9 ps              +7.8 ps
Clock latency (command)             296 ps               308 ps
Clock skew (command)                30 ps                28 ps
Insertion, SS (own clock report)    333.2 ps             347.6 ps
Skew, SS (own clock report)         67.4 ps              66.6 ps
Hold cells, share of cell area      4.93%                4.78%
Static IR drop                      1.18%                1.20%
Power on the workload (estimate)    78.1 mW              77.9 mW
==================================  ===================  ===================

The insertion delay leaves 2.4 ps of the 350 ps limit. The latest sinks are among the
other core flops (late arrival 347.6 ps against a mean of 328.3 ps), and the whole tree
arrives about 12 ps later than in run 11, although the die is smaller. The cause was not
traced, and the tree was left as built.

Not run in this run: ``make signoff`` from a clean checkout, which the release run
follows with the release bars, and CI.
