============================================
Run 06: macro clock lead and shift-mode hold
============================================

Two changes followed the first whole sign-off (run 05).

Macro clock lead
================

The plan schedules the macro clock pins up to 20 ps ahead of the mean flop
arrival. Building that lead into the tree as skew put the whole tree 50 ps later
(402 ps of insertion against the 350 ps limit), so it is not used. Instead the tree
gives every macro clock pin a buffer of its own, which is resized after the tree to
bring the pin nearest 10 ps ahead of the mean at SS (commit 50a5578). The fastest
buffer (BUFx16f) bounds the lead.

==============================  ================  =================
Group at SS, extracted          Before            After
==============================  ================  =================
Bank macros (lead on the mean)  +2 to +7 ps       +4.6 to +10.5 ps
Lane tables                     -10 to +2 ps      -4.4 to +3.2 ps
Count tables                    -10.5 to -6.3 ps  -5.1 to -0.9 ps
Insertion / skew                319 / 64.5 ps     316 / 62 ps
==============================  ================  =================

The lead of the final layout is given in the clock report. The planned lead of 0 to
20 ps is not met for every macro: some still arrive up to about 11 ps after the
mean.

Shift-mode hold of the reset pins
=================================

The functional constraints cut the hold check of the asynchronous reset pins, so
repair never saw that shift mode strobes them on the tester's clock with no
minimum delay. Sign-off found ``rst_reg_n`` to its first synchronizer stage 4 to
10 ps short of hold in shift mode. The repair sessions now take the shift mode's
zero minimum delays for ``scan_in``, ``rst_n`` and ``rst_reg_n`` from one file
(commit 1dfa715).

=========================  =========  ========
Figure                     Before     After
=========================  =========  ========
Hold at FF, shift          -10 ps     +8.1 ps
Setup at SS, func          +62.6 ps   +106 ps
Hold cells (share)         10,674     9,515 (4.6%)
=========================  =========  ========
