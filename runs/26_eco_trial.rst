==============================================================
Run 26: the WRITE_BUSY change tried on the release 1.4 layouts
==============================================================

Before release 1.4 was tagged, the metal-only change of release 1.4.1 was made on the
routed and extracted final databases of run 25 (commit bc48924), with ``make eco1-layout``
for each cell: ``eco/write_busy/plan.py`` chose the spare cells and the nets, and
``flow/eco_spares.tcl`` connected them, routed the touched nets again and wrote their
slack at SS and FF before and after. The sign-off command then ran its [frozen] and slack
checks alone on the ECO configurations (``signoff run signoff/CONFIG_eco1.toml --only
frozen,slack --out build/signoff/trial_eco1_CONFIG``), ``make eco1-masks`` compared the
two GDS files layer by layer, and ``make eco1-equivalence`` proved the ECO netlist of
``nene_dau4`` equal to the patched RTL.

Connections
===========

The plan finds each configuration register's write enable by simulating the cell
functions of the routed netlist on 4,096 vectors: the net that carries it (as the enable,
the enable or reset, or the enable and not reset, or their complements) and feeds that
register alone, or the pair of such nets that together hold every update of the register.
Each such net is gated with two spares against the phase that reads the register, a spare
flop holds ``ERROR.WRITE_BUSY``, and the error read-back and ``status_error`` take it in
at the data inputs of their flops. The following table gives what the stage used.

=================================  =============================  =============================
Figure                             nene_dau                       nene_dau4
=================================  =============================  =============================
Spares used                        31 (11 INV, 10 NOR, 4 NAND,    32 (12 INV, 9 NOR, 5 NAND,
                                   3 OAI22, 2 AOI22, 1 flop)      3 OAI22, 2 AOI22, 1 flop)
WRITE_BUSY flop                    ``spare_30_flop1``             ``spare_33_flop1``
Pins of existing cells moved       19                             23
Nets routed again (stage)          57, no marker left             62, no marker left
Nets rerouted (sign-off figure)    63                             64
=================================  =============================  =============================

Two registers of each cell sit behind a clock gate (``HASH_SEED``, ``SPILL_BASE_LO`` and
``SPILL_STRIDE`` take gated enables) and two load through hold multiplexers, whose
select pair on ``nene_dau4`` also feeds ``AGG_BASE[39:36]``; there only the pins of the
register's own multiplexers moved.

The first plan put the phase locks between the phase flops and the reset synchronizer,
and the extra wire on ``pass_busy_q`` cut the setup slack of its path to the hash units
of ``nene_dau4`` from +92.2 to +15.4 ps. The locks now stand at the phase flops and take
the reset from the copy of its buffer tree nearest to them, which gave +71.1 ps (the
first plan had routed 56 and 58 nets again, the final one 57 and 62).

Slack of the touched paths
==========================

``touched_slack.tsv`` holds every touched net. The least setup and hold slack through
them, at SS and FF on the stage's extraction, were:

==============================  ================  ================  ================  ================
Net                             setup before      setup after       hold before       hold after
==============================  ================  ================  ================  ================
``nene_dau`` ``_003255_``       +110.2 ps         +98.9 ps          +36.4 ps          +41.1 ps
``nene_dau`` ``_003256_``       +540.0 ps         +529.0 ps         +23.2 ps          +26.5 ps
``nene_dau4`` ``_003565_``      +92.2 ps          +71.1 ps          +47.5 ps          +55.8 ps
``nene_dau4`` ``_003566_``      +577.0 ps         +515.5 ps         +21.8 ps          +26.1 ps
==============================  ================  ================  ================  ================

The nets ``_003255_`` and ``_003565_`` are the outputs of ``pass_busy_q`` and
``_003256_`` and ``_003566_`` those of ``partition_busy_q``.

Sign-off checks
===============

The sign-off command's lines were::

    PASS  frozen       7 of 7 items passed, 212 s
    PASS  slack        36 of 36 items passed, 709 s
    figures: period_ns=1.176 setup_slack_ns=0.10608 hold_slack_ns=0.003226

    PASS  frozen       7 of 7 items passed, 240 s
    PASS  slack        36 of 36 items passed
    figures: period_ns=1.176 setup_slack_ns=0.080894 hold_slack_ns=0.006723

Every frozen item (base layers, placement, ports, pins, pin order, outline, clock tree)
had no change, and cells added, removed, resized and moved were 0 on both cells. The GDS
comparison passed on both cells with every base layer and placed cell unchanged, and
listed the routing masks that change as V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7.
On an earlier layout of ``nene_dau`` the sign-off command's equivalence and RTL checks
also passed on the ECO netlist against the patched RTL (``--only equiv,rtl``).

The islands within reach of the register file held every cell that the change needed,
so release 1.4 kept its islands.

Not run
=======

The trial ran no bench, gate simulation, DRC, LVS, power or own check on the ECO
layouts; those belong to the ECO sign-off run.
