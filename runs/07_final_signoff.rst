==========================================
Run 07: whole sign-off of the final layout
==========================================

The sign-off command ran every check on the layout built from commit 1dfa715, with
``--record`` (``signoff run signoff/nene_dau.toml -D flow=build/snap1 -j 12 --record``,
where ``build/snap1`` held a copy of that flow's synthesized netlist, final DEF and
GDS). The configuration and bench were those of commit f41456a. The run took about
35 minutes and wrote ``runs/signoff.csv``.

Result
======

The verdict lines of the run were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    7 of 7 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 66 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 125 s
    PASS  crossings    7 of 7 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 203 s
    PASS  placement    4 of 4 items passed, 368 s
    PASS  lvs          7 of 7 items passed, 371 s
    PASS  grid         7 of 7 items passed, 415 s
    PASS  electrical   13 of 13 items passed, 537 s
    PASS  parasitics   3 of 3 items passed, 542 s
    PASS  corners      11 of 11 items passed, 542 s
    PASS  slack        36 of 36 items passed, 544 s
    PASS  rtl          7 of 7 items passed, 568 s
    PASS  macros       11 of 11 items passed, 661 s
    PASS  power        4 of 4 items passed, 890 s
    PASS  gatesim      22 of 22 items passed, 985 s
    PASS  mutants      4 of 4 items passed, 1025 s
    PASS  routing      5 of 5 items passed, 1057 s
    PASS  drc          3 of 3 items passed, 1085 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  exceptions   3 of 3 items passed, 1999 s
    PASS  constrained  19 of 19 items passed, 1999 s
    PASS  clocks       16 of 16 items passed, 1999 s
    PASS  sdc          23 of 23 items passed, 2001 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nene_dau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What was not run
================

The run judged a copy of the build tree, not a build from a clean checkout by
``make signoff``. The DRC deck ran on 99 of the die's 494 windows of 10 um, as the
command samples them; the markers of the 13 rules that stock blocks also break
(81,710) are not judged. Power and IR drop rest on the macros' specified powers and
are estimates, as is timing through the typical-only macro Liberty.
