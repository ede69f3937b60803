====================================================
Run 08: make signoff from a clean checkout
====================================================

``make signoff THREADS=12`` ran in a fresh clone of commit ca4674b, with an empty
``build/`` and an empty HOME. It built synthesis, scan, floorplan, grid,
placement, clock tree, routing, the ECO stage, the final database and the GDS,
then ran the sign-off command and the project's own checks. It took 41.6 minutes.
The final DEF is the same file, byte for byte, as that of run 07.

Result
======

The sign-off command's verdict lines were::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 54 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 77 s
    PASS  design       14 of 14 items passed, 141 s
    PASS  crossings    7 of 7 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  grid         7 of 7 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  placement    4 of 4 items passed, 289 s
    PASS  lvs          7 of 7 items passed, 410 s
    PASS  macros       11 of 11 items passed, 554 s
    PASS  electrical   13 of 13 items passed, 576 s
    PASS  parasitics   3 of 3 items passed, 580 s
    PASS  corners      11 of 11 items passed, 582 s
    PASS  slack        36 of 36 items passed, 583 s
    PASS  rtl          7 of 7 items passed, 758 s
    PASS  power        4 of 4 items passed, 829 s
    PASS  routing      5 of 5 items passed, 1097 s
    PASS  gatesim      22 of 22 items passed, 1137 s
    PASS  ir           2 of 2 items passed, 1202 s
    PASS  drc          3 of 3 items passed, 1226 s
    PASS  mutants      4 of 4 items passed, 1253 s
    PASS  exceptions   3 of 3 items passed, 2180 s
    PASS  clocks       16 of 16 items passed, 2180 s
    PASS  constrained  19 of 19 items passed, 2180 s
    PASS  sdc          23 of 23 items passed, 2182 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed::

    scan shift: PASS
    four-state simulation: PASS, see build/checks/xcheck/inside.log
    four-state simulation: PASS, see build/checks/xcheck/core_last.log
    utilization: PASS: 51.68 % against a target of 52 % +- 1.0
    hold buffers: PASS: 4.64 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 85476 cells, limit 28 %
    clock groups: PASS
    clock report: PASS: hold closed at every macro and station step, at SS and FF

What was not run
================

The DRC deck ran on 99 of the die's 494 windows of 10 um, as the command samples
them. Power and IR drop rest on the macros' specified powers, and timing through the
macros on their typical-only Liberty, so those figures are estimates.
