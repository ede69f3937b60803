=======================================================
Run 17: release 1.1, make signoff with the release bars
=======================================================

``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
d0fd8b2, with ``build/`` an empty folder and an empty HOME. For each configuration side
by side it built synthesis, scan, floorplan, grid, placement, clock tree, routing, the
ECO stage, the final database and the GDS, then ran the sign-off command with
``--release`` and the project's own checks (``make own-checks``). It took 51 minutes.
Both final DEFs are the same files, byte for byte, as those of the recorded run 16, the
record check found every main figure within its bar, and the clone had no changed
tracked file afterwards.

Result
======

The sign-off command's last lines were::

    PASS  mutants      4 of 4 items passed, 2068 s
    PASS  clocks       16 of 16 items passed, 2120 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      4 of 4 items passed, 2372 s
    PASS  clocks       16 of 16 items passed, 2621 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks printed, for ``nene_dau`` and then ``nene_dau4``::

    scan shift: PASS
    four-state simulation: PASS, see build/nene_dau/checks/xcheck/inside.log
    four-state simulation: PASS, see build/nene_dau/checks/clock_gating/clock_gating.log
    utilization: PASS: 52.57 % against a target of 52 % +- 1.0
    hold buffers: PASS: 5.21 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 85385 cells, limit 28 %
    clock groups: PASS
    clock report: PASS: every macro clock pin inside its window, hold closed at every macro and station step
    check_budgets: PASS: 1880 ports within their budgets, 64 inputs unread, 29 outputs tied
    check_gds: PASS: nene_dau of 254.016 x 181.44 um, 621390 instances of 97 masters as in the netlist, 6 fakeram_256x128, 11 fakeregfile_128x64 as empty cells
    check_route_trial: 2096 signal pins of nene_dau, 2096 nets, 0 open, 0 violations in route_drc.rpt, 0 violations in check_drc.rpt

    scan shift: PASS
    four-state simulation: PASS, see build/nene_dau4/checks/xcheck/inside.log
    four-state simulation: PASS, see build/nene_dau4/checks/clock_gating/clock_gating.log
    utilization: PASS: 51.79 % against a target of 52 % +- 1.0
    hold buffers: PASS: 4.69 % of standard-cell area, limit under 10 %
    slvt share: PASS: 0.00 % of 97429 cells, limit 28 %
    clock groups: PASS
    clock report: PASS: every macro clock pin inside its window, hold closed at every macro and station step
    check_budgets: PASS: 1880 ports within their budgets, 64 inputs unread, 29 outputs tied
    check_gds: PASS: nene_dau4 of 281.232 x 200.88 um, 782109 instances of 99 masters as in the netlist, 8 fakeram_256x128, 12 fakeregfile_128x64 as empty cells
    check_route_trial: 2096 signal pins of nene_dau4, 2096 nets, 0 open, 0 violations in route_drc.rpt, 0 violations in check_drc.rpt

The three-lane netlist was proved equivalent to the RTL of release 1.0 (``make
release-equivalence``). The route-trial cases refused the closed abstract of each cell (16 and 82 violations on
``nene_dau``, 6 and 58 on ``nene_dau4``), and every other case of the own checks was
refused as intended.

An earlier run of the same command on commit 798027f also gave SIGNOFF PASS for both
cells, but the view budget check refused 42 read-address arcs of the four-lane model,
and the four-lane view cases did not run after it. That was the bound that run 16
describes, and commit 4e2c343 mended it. Release 1.1 is commit d0fd8b2, tagged
``v1.1``.

Not run
=======

The sign-off command samples DRC over 99 of its windows. The route trial is a small
top level of the router, not a chip. The macro timing, macro power and IR drop are
estimates, as in release 1.0.
