===================================================================
Run 29: release 1.4.1, the ECO configurations with the release bars
===================================================================

``make -j2 signoff-eco1 THREADS=7 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
0d3ba2f (tag ``v1.4.1``), with ``build/`` an empty folder and an empty HOME. For each
cell side by side it built the release 1.4 base from synthesis to the final database,
checked the final DEF against ``designs/CONFIG.release14.sha256`` (equal on both cells),
copied and patched the sources, synthesized the patched RTL, planned and made the
change, wrote the GDS, ran the sign-off command on the ECO configuration with the release
bars, then the ECO's own checks, the mask comparison with release 1.4, the proof against
the patched RTL and its wrong-connection case. ``make signoff-eco1`` signs off the ECO
configurations alone; ``make signoff`` would also sign off both bases again, which run 27
did for the same base layouts. A first start in this clone stopped at once on a missing
make rule for the base's final DEF, fixed in commit 0d3ba2f before this run.

Result
======

The base DEFs of both cells equalled the recorded hashes, and the final ECO DEFs were the
same files, byte for byte, as those of run 28. The sign-off command's last lines were::

    PASS  mutants      4 of 4 items passed, 2216 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

    PASS  mutants      4 of 4 items passed, 2480 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau4_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The [frozen] check passed 7 of 7 items on both cells, and the goals of zero cells added,
removed, resized and moved held. On ``nene_dau`` the ECO's own checks printed, among the
rest::

    scan shift: PASS
    insertion 301.8 ps (limit 350), skew 63.8 ps (limit 80) over 17166 core sinks
    hold margin: worst register-to-register hold 11.8 ps at FF (nene_dau.func.sdc), 0 paths below 3.0 ps
    check_budgets: PASS: 1880 ports within their budgets, 64 inputs unread, 29 outputs tied
    gds masks: PASS: every base layer and every placed cell is unchanged
    Routing masks that change: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
    equivalence: eqcheck exit 0, equivalent

On ``nene_dau4`` the same checks passed (own skew 66.6 ps, insertion 320.8 ps, register
hold +11.9 ps, every base layer unchanged, eqcheck exit 0), and on both cells the
wrong-connection case printed::

    eco1-equivalence-case: PASS: the netlist with the clear on bit 5 is refused (eqcheck exit 2, no answer)

The make call took 77 minutes and ended without error, and the clone had no changed
tracked file afterwards.

Not run
=======

The run does not sign off the two bases again (run 27 did, on the same base layouts).
