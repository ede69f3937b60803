=============================================================
Run 16: recorded sign-off of both configurations
=============================================================

Both configurations were built from the RTL and flow of commit 71ea65d, with the clock
tree of run 14, the four-lane floorplan of run 15 and the carry-save write-back sum of
four lanes (commit 86356f4), with ``make CONFIG=nene_dau THREADS=6 gds`` and ``make
CONFIG=nene_dau4 THREADS=4 gds``. The whole sign-off run with ``--record`` then ran on
each, side by side (``signoff run signoff/CONFIG.toml -j 6 --record``). The three-lane
run took 40 minutes and the four-lane run 53 minutes, and both passed::

    PASS  mutants      4 of 4 items passed, 2382 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nene_dau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  sdc          23 of 23 items passed, 3166 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nene_dau4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout tool's own commands then moved from the stage scripts into the layout hooks
(commits 46c790f and 3dabeb8). The flow of commit 3dabeb8 rebuilt both layouts from
synthesis in a build folder of their own, and both final DEFs equal the signed-off ones
byte for byte. The project's own checks (``make own-checks``) ran on those copies, and
for three lanes once more in the project's build folder. Two own checks failed first
and were mended:

- The unit size table stopped on the tree's own root, lane feed and tap buffers, which
  it did not know (commit 726c4bd).
- The view budget check refused 42 of the four-lane output arcs at SS (35 at TT, 1 at
  FF), all on ``m_axi_araddr``, whose model slack read up to 29 ps below the flat
  slack, against a fixed bound of 20 ps::

      check_budgets: m_axi_araddr[32]: model slack 305.2 ps, flat slack 334.1 ps

  The model cannot remove the common clock path, so it may read pessimistic by the
  derate spread of the clock path, which is the late less the early arrival of the
  reference register, 38.6 ps at SS on four lanes (268.1 and 229.5 ps). The bound is
  now that spread, and a case with flat figures 59 ps above the model, against a
  spread of 40 ps, is refused. The three-lane arcs were inside both bounds.

Then every own check passed on both::

    scan shift: PASS                                  (16 chains of 1,070; of 1,226 to 1,227)
    hold buffers: PASS: 5.21 % / 4.69 % of standard-cell area, limit under 10 %
    clock groups: PASS
    clock report: PASS: every macro clock pin inside its window, hold closed at every macro and station step
    check_route_trial: 2096 signal pins of nene_dau, 2096 nets, 0 open, 0 violations in route_drc.rpt, 0 violations in check_drc.rpt
    check_route_trial: 2096 signal pins of nene_dau4, 2096 nets, 0 open, 0 violations in route_drc.rpt, 0 violations in check_drc.rpt

and the three-lane netlist was proved equivalent to the RTL of release 1.0
(``make release-equivalence``).

Clock-tree trial of the four-lane floorplan
===========================================

The design review's finding F2 asks for a tree trial on the placed four-lane database
before the floorplan is accepted. The clock-tree stage of run 14 ran on the placed
database of the floorplan of run 15 with the carry-save write-back, and the stage table
(``make clock-stages``) on its result, with parasitics estimated from the extraction
rules, gave an insertion delay of 312.9 ps late at SS, within the plan's budget of
330 ps. The floorplan was accepted. The tree of release 1.0 gave 373.4 ps on the same
database. After routing the insertion is 303.6 ps, 9.3 ps under the trial's estimate.

Figures
=======

The table compares the three-lane layout of release 1.0 (run 12) with both
configurations of this run.

==================================  ===================  ===================  ===================
Figure                              Run 12, nene_dau     Run 16, nene_dau     Run 16, nene_dau4
==================================  ===================  ===================  ===================
Synthesized cells                   65,854               65,854               76,368
Flops                               17,120               17,120               19,629
Placed cells                        84,398               85,385               97,429
Die area                            46,089 um2           46,089 um2           56,494 um2
Setup slack, SS                     +91.0 ps             +120.2 ps            +113.4 ps
Hold slack, worst corner            +7.8 ps              +9.3 ps              +6.6 ps
Clock latency (command)             308 ps               247 ps               266 ps
Clock skew (command)                28 ps                40 ps                31 ps
Registers at ports from the mean    18.0 ps              25.8 ps              19.1 ps
Insertion delay, SS (own)           347.6 ps             287.1 ps             303.6 ps
Skew, SS (own)                      66.6 ps              68.6 ps              65.7 ps
Hold buffers, share of cell area    4.78%                5.21%                4.69%
Utilization, start and final        52.57%, 55.82%       52.57%, 56.17%       51.79%, 54.84%
Power, workload (estimate)          77.9 mW              78.3 mW              90.6 mW
IR drop (estimate)                  1.20%                1.20%                1.06%
Mutants, all and control            26, 20               26, 20               27, 19
Least port-budget margin, SS        109 ps               129 ps               139 ps
==================================  ===================  ===================  ===================

The three-lane netlist is the same file as in run 12, so only the tree and what follows
it changed there. The tree's lanes now leave the rest of the tree at the root, so the
common trunk that the skew figure gives back is only the root buffer, and the skew rose
by 2 ps while the insertion fell by 60 ps. The worst setup slack rose by 29 ps on the
same netlist. Its cause was not traced.

The four-lane mutant check left four survivors: bank 2's write-gate enable held at 1
(17, the three-lane mutant 14 in another bank, caught by the clock-gating check), lane
3's T0 full-bit write of a constant bit inverted (21) and lane 3's victim generator
feedback held (25), which change only which victim is chosen, and the read feeder's
output load with its ``beat_valid`` term held (105), which no run told apart. The
specification, section 11.2, gives them. The three-lane run left the survivors of run 12 (14, 15, 22
and 30).

Not run
=======

The sign-off command samples DRC over 99 of its windows as before. The route trial
tried the abstract in a small top level of the router only, not in a chip. The macro
timing, macro power and IR drop are estimates, as in release 1.0.
