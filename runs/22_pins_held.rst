=============================================
Run 22: both cells with pins from their tables
=============================================

The grid stage now fixes every signal pin from the committed pin table of its cell, and
placement assigns none (commit d631e25). Both cells were built from the run 20
floorplans (unchanged, same DEF hash) with ``make CONFIG=... THREADS=4 place`` and then
``gds``, side by side at 4 threads each. On the results ``make check``, ``make
pins-check`` and ``make views-check`` ran for both, and the sign-off command ran with
``--only slack,electrical -j 4``.

Pins
====

The grid stage placed all 2,096 signal pins of each cell and found each at its table
row::

    pins: 2096 signal pins fixed at the positions of .../designs/nene_dau.pins.csv, 431 redrawn to their depth
    pins: 2096 signal pins fixed at the positions of .../designs/nene_dau4.pins.csv, 445 redrawn to their depth

The redrawn pins are the M6 and M7 pins of 0.069 um depth, whose centre falls between
two database units. ``place_pin`` rounds that centre and makes them 0.070 um deep, so the
stage draws the shape again at its table size. The pin-order check passed on the placed
and final DEF and on the hand-off abstract of both cells, and the hand-off pin table of
``nene_dau`` equals that of release 1.1 byte for byte, that of ``nene_dau4`` that of
release 1.2. ``views-check`` passed on both cells.

Port paths at placement
=======================

The following table gives the worst setup slack of each interface at placement, at SS
with ideal clocks, against run 20. Every slack is positive, so every port budget of the
specification (section 9.3) is met at this stage.

==================  ========  ========  =========  =========
Paths               nene_dau  nene_dau  nene_dau4  nene_dau4
                    run 20    run 22    run 20     run 22
==================  ========  ========  =========  =========
s_axis inputs       199.3 ps  250.5 ps  239.8 ps   250.4 ps
s_axis outputs      245.2 ps  221.6 ps  189.3 ps   208.3 ps
m_axi inputs        372.4 ps  387.2 ps  338.5 ps   391.6 ps
m_axi outputs       137.7 ps  120.7 ps  193.2 ps   173.7 ps
pt_in inputs        134.1 ps  167.9 ps  181.1 ps   80.3 ps
pt_out outputs      255.7 ps  243.9 ps  216.5 ps   279.1 ps
reg and status      5,646 ps  5,748 ps  5,609 ps   5,728 ps
==================  ========  ========  =========  =========

Hold at placement is at least 11.6 ps on every interface of both cells. The ``pt_in``
path of ``nene_dau4`` keeps 80.3 ps because the west station flops stand between 138 and
247 um from the west edge, in run 20 as in this run, so the input crosses most of the
die in the segment that section 9.2 of the specification plans as a short wire.

End of the flow
===============

The following table compares the final layouts with run 20. Slacks are those of the
sign-off command's slack check (setup at SS, hold at the worst corner, FF here).

===========================  ==========  ==========  ==========  ==========
Figure                       nene_dau    nene_dau    nene_dau4   nene_dau4
                             run 20      run 22      run 20      run 22
===========================  ==========  ==========  ==========  ==========
Setup slack                  +119 ps     +80.7 ps    +73.0 ps    +100.1 ps
Hold slack                   +5.5 ps     +5.7 ps     +6.9 ps     +1.2 ps
Placed cells                 71,827      71,013      82,901      83,778
Hold cells                   3,753       3,268       4,128       5,171
Standard-cell area           12,129.2    12,050.5    14,001.0    14,057.0
Router violations            0           0           0           0
Electrical check             pass        pass        pass        pass
===========================  ==========  ==========  ==========  ==========

The standard-cell area of ``nene_dau4`` lies 32.9 um2 above the 14,024.1 um2 of the plan's
release 1.3 targets, by 1,043 more hold cells and 1,316 more repair buffers than in run
20. The hold slack of ``nene_dau4`` at FF fell to 1.2 ps.

First placement with or without -skip_io
========================================

A trial kept ``-skip_io`` in the first global placement, on a scratch copy of the same
commit, and ran both cells to GDS. The following table gives its final-stage figures
against those of this run (final stage log, setup at SS and hold at FF).

===========================  ==========  ==========  ==========  ==========
Figure                       nene_dau    nene_dau    nene_dau4   nene_dau4
                             skip_io     this run    skip_io     this run
===========================  ==========  ==========  ==========  ==========
Setup slack                  +117.2 ps   +68.7 ps    +98.0 ps    +109.1 ps
Hold slack                   +7.7 ps     +7.5 ps     +7.1 ps     +1.9 ps
Placed cells                 71,848      71,013      84,081      83,778
Standard-cell area           12,134.7    12,050.5    14,057.9    14,057.0
===========================  ==========  ==========  ==========  ==========

Neither reproduced run 20, and the area of ``nene_dau4`` is the same in both. Every pin
is fixed before the first placement, so the option has no pin left to float, and
without it the placer starts from the port nets with their pins where they will stay.
That gave fewer cells and less area on both cells, so the option was dropped.

Not run
=======

The whole sign-off run, the power split and the own checks other than ``pins-check``
and ``views-check`` (scan shift, figures, clock report, unit size, view budgets, view
cases, route trial, release equivalence) did not run on these layouts.
