=======================================================
Run 21: release 1.2, make signoff with the release bars
=======================================================

``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
ea083f3 (tag ``v1.2``), with ``build/`` an empty folder and an empty HOME. For each
configuration side by side it built synthesis, scan, floorplan, grid, placement, clock
tree, routing, the ECO stage, the final database and the GDS, then ran the sign-off
command with ``--release``, the power split and the project's own checks. It took 50
minutes. Both final DEFs are the same files, byte for byte, as those of the recorded
run 20, and the clone had no changed tracked file afterwards.

Result
======

The sign-off command's last lines were::

    PASS  mutants      4 of 4 items passed, 1885 s
    PASS  clocks       16 of 16 items passed, 2022 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      4 of 4 items passed, 2269 s
    PASS  clocks       16 of 16 items passed, 2374 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The rows of ``signoff/pending`` are the project's own (the four-lane cell target, the
view budgets of the W outputs and the pin order), and the release bars accepted them.
The project's own checks printed, for ``nene_dau`` and then ``nene_dau4``::

    scan shift: PASS
    four-state simulation: PASS (reset, core reset last, clock gating)
    utilization: PASS: 51.64 % against a target of 52 % +- 1.0
    hold buffers: PASS: 2.12 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 71827 cells, limit 28 %
    tie cells: PASS: limits 16 loads within 13.0 um
    clock report: PASS: every macro clock pin inside its window, hold closed at every macro and station step
    check_gds: PASS: nene_dau of 254.016 x 181.44 um, 632898 instances of 101 masters as in the netlist, 6 fakeram_256x128, 11 fakeregfile_128x64 as empty cells
    check_route_trial: 2096 signal pins of nene_dau, 2096 nets, 0 open, 0 violations in route_drc.rpt, 0 violations in check_drc.rpt

    scan shift: PASS
    four-state simulation: PASS (reset, core reset last, clock gating)
    utilization: PASS: 52.03 % against a target of 52 % +- 1.0
    hold buffers: PASS: 2.10 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 82901 cells, limit 28 %
    tie cells: PASS: limits 16 loads within 13.0 um
    clock report: PASS: every macro clock pin inside its window, hold closed at every macro and station step
    check_gds: PASS: nene_dau4 of 278.208 x 198.72 um, 751039 instances of 98 masters as in the netlist, 8 fakeram_256x128, 12 fakeregfile_128x64 as empty cells
    check_route_trial: 2096 signal pins of nene_dau4, 2096 nets, 0 open, 0 violations in route_drc.rpt, 0 violations in check_drc.rpt

The release equivalence proved each netlist equal to the release 1.1 RTL of its
configuration (eqcheck exit 0, mode replace with free registers), and the pin-order
check found the 513 pass-through bits of each cell at matching heights. The view budget
check failed as in run 20, on the same W output arcs (95, 51 and 28 on ``nene_dau``, 8
and 1 on ``nene_dau4``), so ``make own-checks`` and the make target ended with an error
after every other check had passed. Release 1.2 is commit ea083f3, tagged ``v1.2``.

Not run
=======

The sign-off command samples DRC over its windows. The view cases did not run, because
the view budget check before them failed in the same make call. The macro timing, macro
power and IR drop are estimates, as in release 1.1.
