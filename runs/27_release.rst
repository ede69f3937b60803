=======================================================
Run 27: release 1.4, make signoff with the release bars
=======================================================

``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit
8e7a146 (tag ``v1.4``), with ``build/`` an empty folder and an empty HOME. For each
configuration side by side it built synthesis, scan, floorplan, grid with the pins of the
tables, the spare islands, placement, clock tree, routing, the tree window, the ECO
stage, the final database and the GDS. Both final DEFs are the same files, byte for
byte, as those of the recorded run 25 (their hashes are the ones that
``designs/CONFIG.release14.sha256`` records).

The sign-off command of ``nene_dau4`` was ended by the kernel's memory limit while a third
sign-off run (the ECO record of ``nene_dau``) stood beside the two, so that make call
ended with an error. It was run again in the same clone, on the same layout and alone
beside the ``nene_dau`` run, with ``make CONFIG=nene_dau4 THREADS=7 SIGNOFF_FLAGS=--release
signoff-config``, which ended without error. No more than two sign-off runs stood side by
side after that.

Result
======

The sign-off command's last lines were::

    PASS  mutants      4 of 4 items passed, 2110 s
    PASS  clocks       16 of 16 items passed, 2762 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  mutants      4 of 4 items passed, 2398 s
    PASS  clocks       16 of 16 items passed, 2506 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS nene_dau4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two rows of ``signoff/pending`` are the project's own (the placed-cell targets), and
the release bars accepted them. The project's own checks passed on both cells, with the
figures of run 25: own skew 63.8 and 66.6 ps, register hold at FF +11.8 and +11.9 ps,
every pin at its table row, no model arc optimistic, 56 and 68 islands with every cell
within 25 um, and the release equivalence of each synthesized netlist with the release
1.1 RTL (eqcheck exit 0). Release 1.4 is commit 8e7a146, tagged ``v1.4``.

Not run
=======

The run signs off the base cells only; the ECO configurations of release 1.4.1 are
signed off in runs 28 and 29.
