=====================================================
Run 31: the release 2.0 layouts, signed off on record
=====================================================

The three cells were built from clean build folders with seven threads: ``nene_dau4`` and
``nene_dau4_1g`` from commit d53d17b and its successors up to 4cdb9b1, ``nene_dau`` from
the same sources (its tree stage ran before the grade's station root was added, which
changes no line that the 850 MHz cells run). The sign-off command then ran with
``--record`` on each layout (``signoff run signoff/CONFIG.toml -D flow=build/CONFIG/flow
--record``, with five or seven threads), and ``make power-split own-checks`` ran on the
same layouts, with ``-o`` on the tree stage's database of the two 850 MHz cells so that
make did not build it again for the unchanged script.

Sign-off
========

============================  ==============  ==============  ====================================
Figure                        nene_dau        nene_dau4       nene_dau4_1g
============================  ==============  ==============  ====================================
Verdict                       SIGNOFF PASS    SIGNOFF PASS    not signed off: bench and gate-level
                                                              runs open, coverage and mutants stop
Checks passed                 28              28              24 of 28
Setup, SS                     +95.0 ps        +97.5 ps        +88.9 ps at 1.000 ns
Hold, any path                +6.9 ps         +7.3 ps         +8.6 ps
Power on the workload         74.4 mW         87.1 mW         102.1 mW
Static IR drop, VDD and VSS   0.96%, 1.20%    0.97%, 1.05%    1.74%, 1.19%
Placed cells with spares      73,479          85,508          87,915
============================  ==============  ==============  ====================================

The grade's bench run ``write_busy`` fails at 1.000 ns, at RTL and on both netlists:

::

    BENCH FAIL write_busy: write to SPILL_BASE_LO in the epoch wrap clear: STATUS 00010100,
    expected the epoch wrap clear (cycle 43658)

and the bench check also refuses the adapter through which the locked testbench reaches
the grade ("nene_dau4_1g must stand once, as dut"). The other eleven runs pass, and 22 of
the 24 gate-level runs. Coverage and mutants stop on the failing run with no mutant on.
These items stand in ``signoff/pending``. The run started before the coverage and mutant
rows were added there, so its verdict reads SIGNOFF FAIL rather than open.

Own checks
==========

``make own-checks`` passed on all three layouts, the view cases with them, and ``make
release-equivalence`` proved each synthesized netlist equal to the release 1.4.1 RTL of
its configuration (eqcheck exit 0). ``make abstract-grade`` found the grade's abstract
equal to that of ``nene_dau4`` in size, 2,098 pins with 2,121 shapes and obstruction
layers, under its own cell name.

==================================  ==============  ==============  ==============
Figure (own)                        nene_dau        nene_dau4       nene_dau4_1g
==================================  ==============  ==============  ==============
Own skew, SS                        61.3 ps         66.1 ps         71.2 ps
Insertion, late SS                  288.1 ps        316.9 ps        308.3 ps
Register hold, FF                   +11.9 ps        +12.4 ps        +12.2 ps
Hold cells                          4,635 (2.63%)   5,476 (2.63%)   5,533 (2.89%)
Placed cells without spares         72,247          84,012          86,419
Standard-cell area without spares   12,044.7 um2    13,974.4 um2    14,346.3 um2
Standard-cell power with spares     14.09 mW        14.91 mW        18.57 mW
SLVT cells                          0               0               711 (0.82%)
Spares, farthest cell               22.5 um         22.5 um         22.6 um
Model arcs optimistic               0.0 ps          0.0 ps          0.0 ps
==================================  ==============  ==============  ==============

The placed-cell rows of release 1.4 stay open: 72,247 against 72,000 and 84,012 against
82,000. The measured hold reserve (8 ps on ``nene_dau``) took 721 hold cells away, which
leaves ``nene_dau`` 247 cells over its bound.

What was not run: the release 1.4.1 ECO configurations (run 32), and the clean release
run (run 33). The 850 MHz cells' layouts of this run are built again from a clean
checkout in run 33, whose DEFs are compared with these.
