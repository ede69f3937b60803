=========================================
Run 33: release 2.0 from a clean checkout
=========================================

Commit 964cbb5 (tag ``v2.0``) was cloned into a new folder with an empty build folder and
an empty ``HOME``, and ``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--release`` ran alone on
the machine. Make built and signed off ``nene_dau4`` and ``nene_dau4_1g`` side by side,
then ``nene_dau``.

======================  ======================================================================
Cell                    Result
======================  ======================================================================
``nene_dau``            SIGNOFF PASS, 29 checks passed with the release bars (record among
                        them); own checks and view cases passed
``nene_dau4``           SIGNOFF PASS, 29 checks passed with the release bars (record among
                        them); own checks and view cases passed
``nene_dau4_1g``        SIGNOFF FAIL with the release bars: 25 checks passed, and bench,
                        coverage, mutants and gate-level runs failed on exactly the items of
                        its pending rows (the bench's ``dut`` item and the ``write_busy`` run
                        at RTL and on both netlists, on which coverage and mutants stop);
                        own checks and view cases passed
======================  ======================================================================

The final DEFs are byte-identical to those of run 31 (SHA-256 9cea0d3c77f7b836..., 4972087624f75aa4... and addaff0c4731d36e... for ``nene_dau``, ``nene_dau4`` and ``nene_dau4_1g``), so the figures
of run 31 are those of the release layouts. The make call ended with an error, because
the release bars count the open rows of ``nene_dau4_1g`` as failures; for the same reason
make did not start ``make abstract-grade`` after the two four-lane cells, whose
comparison passed in run 31 on the same layouts.
The whole call took 1 h 56 min 33 s of wall time and ended with exit status 2.
