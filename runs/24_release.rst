=======================================================
Run 24: release 1.3, make signoff with the release bars
=======================================================

``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
be9dddf (tag ``v1.3``), with ``build/`` an empty folder and an empty HOME. For each
configuration side by side it built synthesis, scan, floorplan, grid with the pins of
the tables, placement, clock tree, routing, the ECO stage, the final database and the
GDS, then ran the sign-off command with ``--release``, the power split and the
project's own checks. It took 57 minutes and ended without error. Both final DEFs are
the same files, byte for byte, as those of the recorded run 23, and the clone had no
changed tracked file afterwards.

Result
======

The sign-off command's last lines were::

    PASS  mutants      4 of 4 items passed, 1952 s
    PASS  clocks       16 of 16 items passed, 2390 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      4 of 4 items passed, 2192 s
    PASS  clocks       16 of 16 items passed, 2617 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The one row of ``signoff/pending`` is the project's own (the four-lane cell target), and
the release bars accepted it. The project's own checks printed, for ``nene_dau`` and
then ``nene_dau4``::

    scan shift: PASS
    utilization: PASS: 51.64 % against a target of 52 % +- 1.0
    hold buffers: PASS: 1.80 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 70767 cells, limit 28 %
    pin_table: PASS: 2096 pins of designs/nene_dau.pins.csv on their tracks, a pitch apart on each edge and layer
    clock report: PASS: every flop group inside its window, every macro clock pin inside its window, hold closed at every macro and station step
    check_budgets: PASS: 1880 ports within their budgets, 64 inputs unread, 29 outputs tied
    check_route_trial: 2096 signal pins of nene_dau, 2096 nets, 0 open, 0 violations in route_drc.rpt, 0 violations in check_drc.rpt

    scan shift: PASS
    utilization: PASS: 52.03 % against a target of 52 % +- 1.0
    hold buffers: PASS: 2.21 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 82658 cells, limit 28 %
    pin_table: PASS: 2096 pins of designs/nene_dau4.pins.csv on their tracks, a pitch apart on each edge and layer
    clock report: PASS: every flop group inside its window, every macro clock pin inside its window, hold closed at every macro and station step
    check_budgets: PASS: 1880 ports within their budgets, 64 inputs unread, 29 outputs tied
    check_route_trial: 2096 signal pins of nene_dau4, 2096 nets, 0 open, 0 violations in route_drc.rpt, 0 violations in check_drc.rpt

The view budget check passed at SS, TT and FF on both cells, the view cases and the
pin-order cases refused every spoiled input, every pin of the final DEF and of the
hand-off abstract stood at its table row, and the release equivalence proved each
netlist equal to the release 1.1 RTL of its configuration (eqcheck exit 0). Release 1.3
is commit be9dddf, tagged ``v1.3``.

Not run
=======

The sign-off command samples DRC over its windows. The macro timing, macro power and IR
drop are estimates, as in release 1.2.
