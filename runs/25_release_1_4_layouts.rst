===========================================================
Run 25: release 1.4 layouts, spare islands and hold reserve
===========================================================

Both cells were built to GDS from commit bc48924 with ``make CONFIG=... THREADS=7 gds``
and signed off with ``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record``. The run of
``nene_dau4`` was ended by the kernel's memory limit while three other jobs ran beside
it, and was run again alone with ``make CONFIG=nene_dau4 THREADS=7
SIGNOFF_FLAGS=--record signoff-config`` on the same layout. Its figures renew
``runs/signoff.csv``.

Changes against release 1.3
===========================

- Spare islands stand at the sites of ``designs/CONFIG.spares.csv`` (the specification,
  section 17.1), fixed before the first placement, and their flops join the tree and
  the scan chains like other free flops (17,232 flops in 16 chains of 1,077 on
  ``nene_dau``; 1,235 to 1,236 on ``nene_dau4``).
- Register-to-register paths keep a 9 ps hold reserve in the flow and port paths a margin
  of 3 ps, and ``make hold-margin`` holds register paths to 5 ps at FF plus 3 ps for
  sign-off's extraction.
- The tree window runs in a stage of its own with the slow corner alone, reads true
  early arrivals and sizes the tree buffers above the leaves at both ends of the spread.

Attempts on the way
===================

The first layouts with spares lost the clock margin: the builder took one branch of each
cell a level deeper (``nene_dau4``, seven levels to the north-west banks, latest sink
328.1 ps), and own skew rose to 77.1 and 83.7 ps, the second over the 80 ps limit. The
following table gives the attempts, with own skew at SS.

==============================================================  ===========  ===========
Attempt                                                         nene_dau     nene_dau4
==============================================================  ===========  ===========
Spare flops given to the builder, window as in release 1.3      77.1 ps      83.7 ps
Spare flops off the builder, hung on the nearest free leaf      not judged   86.4 ps flow
Window also sizes tree buffers above the latest leaves          not judged   80.3 ps
Window in its own SS session, true early arrivals               73.5 ps      79.7 ps
As above with tree buffers sized at both ends (taken)           63.8 ps      66.6 ps
==============================================================  ===========  ===========

Hanging the spare flops on free leaves left islands up to 180 um from any free leaf, so
that attempt was stopped at the window stage. A step that moved the latest branch up
one tree level overshot by 30 to 50 ps on every candidate and made no move. With two
corners loaded the window had read the fast early arrival, and behind the lane gates the
early arrival at SS lies up to 20 ps further below the late one than the derate gives,
so its spread had read 13 ps under the own skew.

A reserve on every hold path took the hold cells of ``nene_dau`` from 3,021 to 5,367 and
its placed cells without spares to 73,112. With the ports credited (repaired to 0 ps),
the views read three ``m_axi_rdata`` inputs up to 1.4 ps below zero at FF, so ports keep
a margin of 3 ps of their own; the count then stood at 73,082.

Result
======

The sign-off command's last lines were::

    PASS  mutants      4 of 4 items passed, 2433 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nene_dau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  mutants      4 of 4 items passed, 2408 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nene_dau4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on both layouts, among them::

    insertion 301.8 ps (limit 350), skew 63.8 ps (limit 80) over 17166 core sinks
    hold margin: worst register-to-register hold 11.8 ps at FF (nene_dau.func.sdc), 0 paths below 8.0 ps
    spare map: PASS: 56 islands, every cell within 25 um of one
    check_budgets: PASS: 1880 ports within their budgets, 64 inputs unread, 29 outputs tied

    insertion 320.8 ps (limit 350), skew 66.6 ps (limit 80) over 19703 core sinks
    hold margin: worst register-to-register hold 11.9 ps at FF (nene_dau.func.sdc), 0 paths below 8.0 ps
    spare map: PASS: 68 islands, every cell within 25 um of one
    hold buffers: PASS: 2.88 % of standard-cell area, limit under 10 %

The view budget check found no model arc optimistic at SS, TT or FF on either cell (most
pessimistic -14.1 ps on ``nene_dau4`` at SS), every pin stood at its table row, and the
release equivalence proved each synthesized netlist equal to the release 1.1 RTL of its
configuration (eqcheck exit 0). The placed netlist of ``nene_dau`` with its spares had
passed eqcheck and the sign-off command's equivalence, RTL and structure checks before
the full build. The following table gives the figures.

======================================  ==============  ==============
Figure                                  nene_dau        nene_dau4
======================================  ==============  ==============
Setup, SS                               +116.5 ps       +101.8 ps
Hold, FF, any path                      +3.2 ps         +6.8 ps
Placed cells, spares left out           73,082          84,588
Standard-cell area, spares left out     12,117.9 um2    13,978.3 um2
Standard-cell power with spares         14.29 mW        14.96 mW
Spare cells, power                      1,232, 0.12 mW  1,496, 0.15 mW
IR drop (estimate)                      1.20%           1.05%
======================================  ==============  ==============

Open
====

The placed-cell figures of both cells miss the recovery's 72,000 and 82,000 with the
spares left out, and stand in ``signoff/pending``. Spare area is 1.2% of the
standard-cell area against about 1%.
