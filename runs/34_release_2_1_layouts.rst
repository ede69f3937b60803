=====================================================
Run 34: the release 2.1 layouts, signed off on record
=====================================================

The write-back of every release up to 2.0 offered its W beats 4 and 6 cycles apart in
turn, while the interface specification, section 5.2, gives one beat every four cycles.
Its eight row credits were fewer than the rows between a read and the taken beat that
holds them (about ten), so the reads stopped for two cycles every other beat. Commit
dc8bc8b adds a held beat register and twelve credits, and the testbench now holds every
write-back with ``m_axi_wready`` high to the rate. On the release 2.0 RTL that check
fails in 9 of the 12 ``nene_dau`` runs, for example::

    BENCH FAIL review: stream_tail write-back: W beat 2 came 6 cycles after the one
    before, expected 4 (cycle 4633)

In the workload run at 850 MHz the last W beat of a write-back comes 132 cycles after
its first AW transfer, against 162 before, on ``nene_dau`` and ``nene_dau4`` alike.

The three cells were built from clean build folders with seven threads from the sources
of commit dc8bc8b (no stage input changed up to the sign-off commits), ``nene_dau`` and
``nene_dau4`` side by side and then ``nene_dau4_1g``. ``make CONFIG=... signoff-config
THREADS=7 SIGNOFF_FLAGS=--record`` then ran the sign-off command with ``--record``, the
power split and the own checks on each layout, at commit cb4b1e8 for the 850 MHz cells
and f9cec7d for the grade (testbench and pending rows as at the landing). The first own
checks on ``nene_dau`` stopped in the unit size, SLVT share and spare map checks on the
output buffer of ``scan_out[8]``, which the scan stitch had put behind a spare flop;
``scripts/unit_size.py`` now counts such a buffer as serving the spares (commit d7b25be,
with a case of its own), and the checks passed on the same layout.

Sign-off
========

============================  ==============  ==============  ==============
Figure                        nene_dau        nene_dau4       nene_dau4_1g
============================  ==============  ==============  ==============
Verdict                       SIGNOFF PASS    SIGNOFF PASS    SIGNOFF PASS
Checks passed                 28              28              28
Setup, SS                     +105.4 ps       +84.7 ps        +42.5 ps at 1.000 ns
Hold, any path                +5.7 ps         +6.0 ps         +8.8 ps
Power on the workload         74.3 mW         86.8 mW         101.2 mW
Static IR drop, VDD and VSS   0.95%, 1.18%    0.95%, 1.03%    1.64% and 1.18%
Placed cells with spares      75,168          86,652          88,144
Bench runs, gate-level runs   12, 24          12, 24          12, 24
Coverage, lines and branches  99.40%, 99.41%  99.41%, 99.40%  99.58%, 99.60%
Mutants, all and control      26/30, 20/20    27/30, 19/20    27/30, 19/20
============================  ==============  ==============  ==============

Own checks
==========

``make own-checks`` passed on all three layouts with the view cases. ``make
abstract-grade`` found the grade's abstract equal to that of ``nene_dau4`` in size, pins
and layers under its own cell name.

==================================  ==============  ==============  ==============
Figure (own)                        nene_dau        nene_dau4       nene_dau4_1g
==================================  ==============  ==============  ==============
Own skew, SS                        63.2 ps         62.1 ps         66.8 ps
Insertion, late SS                  309.4 ps        312.7 ps        307.4 ps
Register hold, FF                   +10.7 ps        +11.6 ps        +9.4 ps
Hold cells                          5,260 (2.85%)   5,621 (2.67%)   5,346 (2.69%)
Placed cells without spares         73,936          85,156          86,648
Standard-cell area without spares   12,266.9 um2    14,119.9 um2    14,353.6 um2
Standard-cell power with spares     14.24 mW        15.11 mW        17.84 mW
SLVT cells                          0               0               1,058 (1.22%)
Spares, farthest cell               22.4 um         22.5 um         22.6 um
Scan chains                         1,093 to 1,094  1,251 to 1,252  1,251 to 1,252
==================================  ==============  ==============  ==============

The write-back unit of ``nene_dau`` now holds 1,202 flops and 2,744 synthesized cells
(3,170 placed, 307 of them hold cells). Against run 31 the synthesized cells rise by
1,004 on ``nene_dau`` and 955 on ``nene_dau4``, and the hold cells by 625 and 145. The
placed-cell rows of release 1.4 stay open with the new figures (73,936 against 72,000
and 85,156 against 82,000). Insertion on ``nene_dau`` rose from 288.1 to 309.4 ps and
stays under the aim of 330 ps.

The grade's worst setup path at sign-off is the count-table add (``add_row`` to
``write_value`` of lane 1, +42.5 ps against +88.9 ps in run 31). On the flow's own
extraction (``make path-table PATH_STAGE=final``) the classes of the grade read as
follows against run 31, and a new class appears: ``m_axi_wready`` now drives the enables
of the held beat's clock gates as well as those of the W register (+50.9 ps).

====================================  ==========  ==========
Class (flow extraction, final)        Run 31      Run 34
====================================  ==========  ==========
Lane table read to decision           +99.5 ps    +69.3 ps
Count table read to the add stage     +102.1 ps   +96.4 ps
``pt_in`` to the west station         +102.4 ps   +64.7 ps
East station to ``pt_out``            +95.1 ps    +70.8 ps
``pt_in_valid`` to the gate enable    +107.3 ps   +93.6 ps
Fan-out of ``u_csr.pass_busy_q``      +99.5 ps    +40.8 ps
AXI inputs                            not listed  +50.9 ps
Every path of ``clk``                 not listed  +28.4 ps
====================================  ==========  ==========

No script or setting changed between the two runs, so the differences come from the
larger netlist, which moves placement and repair throughout the die.

What was not run: a clean release run (``make -j2 signoff THREADS=7
SIGNOFF_FLAGS=--release`` from a fresh clone), which would take about four hours on this
machine, and the release 1.4.1 ECO line, which is no longer part of the build. CI
(``.ci/run`` in a clean clone with an empty ``HOME``) passed 20 of 20 steps in 25 min 21 s
at f9cec7d beside the grade's sign-off, which held seven of the 15 cores, and in 25 min 2 s
at d2ebb2e alone on the machine; with one thread a core (commit b5ed89c) it passed alone in
17 min 49 s.

Sign-off report excerpts
========================

The check lines and verdict of ``nene_dau4_1g`` (``build/signoff/nene_dau4_1g``), and the
verdicts of the other two cells::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 58 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 94 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  equiv        6 of 6 items passed, 236 s
    PASS  crossings    7 of 7 items passed, 262 s
    PASS  lvs          7 of 7 items passed, 608 s
    PASS  grid         7 of 7 items passed, 789 s
    PASS  rtl          7 of 7 items passed, 799 s
    PASS  parasitics   3 of 3 items passed, 910 s
    PASS  electrical   13 of 13 items passed, 910 s
    PASS  slack        36 of 36 items passed, 915 s
    PASS  corners      11 of 11 items passed, 915 s
    PASS  power        4 of 4 items passed, 2068 s
    PASS  macros       11 of 11 items passed, 2324 s
    PASS  ir           2 of 2 items passed, 2642 s
    PASS  exceptions   3 of 3 items passed, 3364 s
    PASS  clocks       16 of 16 items passed, 3365 s
    PASS  constrained  19 of 19 items passed, 3365 s
    PASS  sdc          23 of 23 items passed, 3368 s
    PASS  gatesim      24 of 24 items passed, 3412 s
    PASS  routing      5 of 5 items passed, 3502 s
    PASS  drc          3 of 3 items passed, 3616 s
    PASS  mutants      4 of 4 items passed, 3703 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nene_dau4_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nene_dau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nene_dau4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
