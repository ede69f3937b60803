=========================================================
Run 32: the release 1.4.1 ECO line on main in release 2.0
=========================================================

``make -j2 signoff-eco1 THREADS=7 SIGNOFF_FLAGS=--release`` ran from main (commit
1ba9f1c) in a checkout whose build folder already held the release 1.4 bases and the ECO
layouts of the same commit's rules. Each cell archived commit 8e7a146 into
``build/release14``, found its base final DEF equal to the recorded hash (``eco1-base:
PASS``), and signed off the ECO configuration with the renewed lock.

==================  =====================================================================
Configuration       Result
==================  =====================================================================
``nene_dau_eco1``   SIGNOFF PASS with the release bars, 30 checks passed (lock, frozen and
                    record among them); masks: every base layer and placed cell
                    unchanged; proof against the patched RTL: eqcheck exit 0; the
                    wrong-connection case refused (exit 2, no answer)
``nene_dau4_eco1``  the sign-off run was killed by the kernel for memory, beside the
                    ``nene_dau_eco1`` run and a CI call started at the same time; masks,
                    proof (exit 0) and the wrong-connection case passed on its layout
==================  =====================================================================

The own checks of release 1.4 on the ECO layouts failed at ``views-check`` on both cells:
the release 1.4 view check opens the hand-off SDC as ``$(CURDIR)/$(HANDOFF_DIR)/...``,
and the ECO line gave it an absolute folder::

    [ERROR STA-0340] /var/cache/nene_dau/h_eco/release14//work/h_eco/build/nene_dau4/eco1/handoff/nene_dau4.func.sdc can't be opened.

``flow/eco1.mk`` now passes that folder relative to the release tree, and with it ``make
CONFIG=nene_dau eco1-own-checks ECO1_OWN_CHECKS=views-check`` passed on the
``nene_dau`` ECO layout (every view read back at SS, TT and FF in both modes). The whole
call was not repeated after that change, so ``make signoff-eco1`` has not passed whole in release
2.0: ``nene_dau4_eco1`` has no sign-off verdict from this run, and the own checks of
both ECO layouts stand failed on the view check.
