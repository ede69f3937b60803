=======================================================
Run 13: release 1.0, make signoff with the release bars
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
c9e619d, with ``build/`` an empty folder and an empty HOME. It built synthesis, scan,
floorplan, grid, placement, clock tree, routing, the ECO stage, the final database and
the GDS, then ran the sign-off command with ``--release`` and the project's own checks.
It took 46.7 minutes. The final DEF is the same file, byte for byte, as that of the
recorded run 12, and the record check found every main figure within its bar.

Result
======

The sign-off command's verdict lines were::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 49 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 71 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  bench        15 of 15 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 159 s
    PASS  crossings    7 of 7 items passed, 172 s
    PASS  grid         7 of 7 items passed, 176 s
    PASS  equiv        6 of 6 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 436 s
    PASS  macros       11 of 11 items passed, 558 s
    PASS  parasitics   3 of 3 items passed, 569 s
    PASS  electrical   13 of 13 items passed, 570 s
    PASS  slack        36 of 36 items passed, 572 s
    PASS  corners      11 of 11 items passed, 572 s
    PASS  rtl          7 of 7 items passed, 614 s
    PASS  power        4 of 4 items passed, 852 s
    PASS  ir           2 of 2 items passed, 1245 s
    PASS  gatesim      22 of 22 items passed, 1590 s
    PASS  routing      5 of 5 items passed, 1717 s
    PASS  drc          3 of 3 items passed, 1828 s
    PASS  mutants      4 of 4 items passed, 1878 s
    PASS  exceptions   3 of 3 items passed, 2335 s
    PASS  clocks       16 of 16 items passed, 2336 s
    PASS  constrained  19 of 19 items passed, 2337 s
    PASS  sdc          23 of 23 items passed, 2339 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed::

    scan shift: PASS
    four-state simulation: PASS, see build/checks/xcheck/inside.log
    four-state simulation: PASS, see build/checks/xcheck/core_last.log
    four-state simulation: PASS, see build/checks/clock_gating/clock_gating.log
    utilization: PASS: 52.57 % against a target of 52 % +- 1.0
    hold buffers: PASS: 4.78 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 84398 cells, limit 28 %
    clock groups: PASS
    clock report: PASS: every macro clock pin inside its window, hold closed at every macro and station step
    handoff: 12 files in build/handoff
    check_views: PASS
    check_gds: PASS: nene_dau of 254.016 x 181.44 um, 625651 instances of 99 masters as in the netlist, 6 fakeram_256x128, 11 fakeregfile_128x64 as empty cells
    check_budgets: PASS: 1880 ports within their budgets, 64 inputs unread, 29 outputs tied
    pin_order: PASS: 513 pass-through bits at matching heights and layers, every pin on its floorplan edge

The hand-off folder holds the LEF, the pin table, the Liberty models and SPEF at SS, TT
and FF, the SDC of modes ``func`` and ``shift``, the GDS and the netlist, with
``MANIFEST.sha256``. The clock report that the run regenerated differs from the
committed one only in the commit that it names.

A first run of the same command in a clone outside the project's folder gave SIGNOFF
PASS with the lock check not applicable, because that clone had no copy of the locked
limits beside it, and its own checks passed as well. This record is of the second run,
in which the lock check passed.

Not run
=======

The drc check ran the kit's deck on 99 of the die's 494 windows, as the command draws
them, and does not judge the 13 rules that stock blocks break too. Timing, power and IR
drop through the SRAM macros rest on their typical-only views and specified powers, so
those figures are estimates. No chip-level route against the abstract was tried.
