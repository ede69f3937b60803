=====================================================
Run 11: the die at exactly 1.4:1
=====================================================

The outline that the neighbours place is the die, the DEF's die area and the size of
the LEF abstract. Runs 06 to 08 had a 1.400:1 core of 250.992 x 179.280 um inside a die
of 255.312 x 183.600 um, which is 1.3906:1. The floorplan now derives the die from the
core: 2.16 um margins to the south and north, a width of exactly 1.4 times the height,
and the unchanged core centred with 3.024 um margins to the west and east. The floorplan
check holds the die to exactly 1.4:1 in database units and to the placement grid. On the
placed layout of runs 06 to 08 it failed as intended::

    note: die 255.312 x 183.600 um, 1.3906:1
    FAIL: die 255.312 x 183.600 um is 1.3906:1, not exactly 1.4:1

The flow was rebuilt from the floorplan at commit 2de36db with eight threads, with the
RTL and synthesized netlist of run 07 unchanged. The core, the rows, the macro places
relative to the core and the stage settings are the same, so every cell and wire sits
0.864 um further east. The whole sign-off run with ``--record`` then ran at commit
04c3dd4 (``-j 6``), with the outline goal of the specification's limits, a die area of
at most 47,200 um2, and gave SIGNOFF PASS (28 passed, 6 not applicable)::

    PASS  slack        36 of 36 items passed, 582 s
    PASS  clocks       16 of 16 items passed, 1986 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nene_dau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
=======

The table compares the sign-off figures of run 07 with those of this run.

==================================  ===================  ===================
Figure                              Run 07               Run 11
==================================  ===================  ===================
Die                                 255.312 x 183.600    257.040 x 183.600
Die width to height                 1.3906               1.4000
Die area                            46,875 um2           47,193 um2
Core                                250.992 x 179.280    250.992 x 179.280
Setup slack, SS                     +106.2 ps            +100.6 ps
Hold slack, worst corner            +8.1 ps              +9.9 ps
Placed cells                        85,476               85,823
Clock latency (command)             287 ps               296 ps
Clock skew (command)                29 ps                30 ps
Insertion, SS (own clock report)    321.7 ps             333.2 ps
Skew, SS (own clock report)         62.7 ps              67.4 ps
Hold cells, share of cell area      4.64%                4.93%
Static IR drop                      1.19%                1.18%
Power on the workload (estimate)    78.3 mW              78.1 mW
==================================  ===================  ===================

``make figures`` and ``make clock-report`` passed on this layout. The scan shift, the
four-state check and the hand-off views were not run on it, and no ``make signoff``
from a clean checkout was made, because the register trim of run 10 rebuilt the layout
after it.
