=============================================================
Run 28: release 1.4.1 layouts, the WRITE_BUSY change in metal
=============================================================

The change of run 26 was made on the release 1.4 layouts of run 25 (whose final DEFs
equal those of the release run 27 and the recorded hashes) with ``make eco1-layout`` and
``make eco1-gds``, the patched RTL was synthesized with ``make eco-synth`` for the
sign-off's equivalence, and both ECO configurations were signed off with ``signoff run
signoff/CONFIG_eco1.toml --record``, one after the other beside the release run of run
27. An earlier record run of ``nene_dau_eco1`` had been ended by the kernel's memory
limit while three sign-off runs stood side by side, and was run again. ``make
eco1-own-checks``, ``make eco1-masks``, ``make eco1-equivalence`` and ``make
eco1-equivalence-case`` ran on the same layouts. The figures renew the ECO rows of
``runs/signoff.csv``.

Result
======

The sign-off command's last lines were::

    PASS  drc          3 of 3 items passed, 2854 s
    PASS  mutants      4 of 4 items passed, 2926 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS nene_dau_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  drc          3 of 3 items passed, 3251 s
    PASS  mutants      4 of 4 items passed, 3345 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS nene_dau4_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every frozen item (base layers, placement, ports, pins, pin order, outline, clock tree)
had no change, and the goals of zero cells added, removed, resized and moved passed. The
bench ran the 11 locked runs and the new run ``write_busy`` on the patched RTL and on
both netlists, the mutants were drawn from the patched RTL, and the equivalence and RTL
checks compared the ECO netlist with the patched RTL. The following table gives the
figures.

=====================================  ==============  ==============
Figure                                 nene_dau        nene_dau4
=====================================  ==============  ==============
Spares used                            31              32
Cells added, removed, resized, moved   0, 0, 0, 0      0, 0, 0, 0
Nets rerouted (sign-off)               63              64
Setup, SS                              +106.1 ps       +80.9 ps
Hold, FF, any path                     +3.2 ps         +6.7 ps
Hold, FF, register paths (own)         +11.8 ps        +11.9 ps
Skew, SS (own)                         63.8 ps         66.6 ps
Insertion, late SS (own)               301.8 ps        320.8 ps
Standard-cell power with spares        14.29 mW        14.96 mW
=====================================  ==============  ==============

The project's own checks passed on both ECO layouts: the scan shift through all 16
chains with the ``WRITE_BUSY`` flop in its place, the four-state and clock-gating checks
on the patched RTL, the clock report with every flop group and macro clock pin in its
window, every pin at its table row, and the views and their budget check at SS, TT and
FF with no model arc optimistic (most pessimistic -9.3 ps on ``nene_dau``, -14.1 ps on
``nene_dau4``). The GDS comparison found every base layer and every placed cell unchanged
and listed V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7 as the masks that change on
both cells. The project's equivalence proved each ECO netlist equal to the patched RTL
(eqcheck exit 0), with the ``WRITE_BUSY`` flop named after ``u_csr.error_q[6]`` in the
proof's copy, and gave no proof (exit 2) for the ``nene_dau`` netlist whose clear of the
bit reads write-data bit 5.

Not run
=======

The release bars on the ECO configurations are run 29.
