====
Runs
====

Each record below is a run that decided something. The table gives the stage that
each run reached and its main figures. Slack is the worst at the corner named, from
extracted parasitics after routing and from placement estimates before it. Area is
standard-cell area without fill and taps.

===  ============  =======  =========  ========  ========  ========  ========  ====  ==========
Run  Cell          Commit   Stage      Setup     TNS       Hold      Overflow  DRC   Cell area
===  ============  =======  =========  ========  ========  ========  ========  ====  ==========
01   nene_dau      57f1dd4  synthesis  n/a       n/a       n/a       n/a       n/a   14,754 um2
02   nene_dau      c223f8b  synthesis  n/a       n/a       n/a       n/a       n/a   n/a
03   nene_dau      a174a3e  placement  -55.1 ps  -228 ps   +16.4 ps  n/a       n/a   n/a
04   nene_dau      3990530  route      +85 ps    0         +3.3 ps   0         0     n/a
05   nene_dau      61438ea  sign-off   +92.4 ps  0         -44.8 ps  0         891   13,083 um2
06   nene_dau      1dfa715  sign-off   +106 ps   0         +8.1 ps   0         0     12,960 um2
07   nene_dau      1dfa715  sign-off   +106 ps   0         +8.1 ps   0         0     12,960 um2
08   nene_dau      ca4674b  sign-off   +106 ps   0         +8.1 ps   0         0     12,960 um2
09   4 lanes       2de36db  placement  -19.6 ps  -39.7 ps  +11.3 ps  n/a       n/a   13,900 um2
10   nene_dau      1b095ab  placement  +94.5 ps  0         +12.6 ps  n/a       n/a   11,921 um2
11   nene_dau      04c3dd4  sign-off   +101 ps   0         +9.9 ps   0         0     12,949 um2
12   nene_dau      1b095ab  sign-off   +91.0 ps  0         +7.8 ps   0         0     12,762 um2
13   nene_dau      c9e619d  release    +91.0 ps  0         +7.8 ps   0         0     12,762 um2
14   nene_dau      5097888  route      +120 ps   0         +10.3 ps  0         0     12,914 um2
15   nene_dau4     32a3c9a  route      +73.7 ps  0         +10.1 ps  0         0     14,909 um2
16   nene_dau      71ea65d  sign-off   +120 ps   0         +9.3 ps   0         0     12,914 um2
16   nene_dau4     71ea65d  sign-off   +113 ps   0         +6.6 ps   0         0     14,762 um2
17   nene_dau      d0fd8b2  release    +120 ps   0         +9.3 ps   0         0     12,914 um2
17   nene_dau4     d0fd8b2  release    +113 ps   0         +6.6 ps   0         0     14,762 um2
18   nene_dau      bd84805  trace      n/a       n/a       n/a       n/a       n/a   12,914 um2
18   nene_dau4     bd84805  trace      n/a       n/a       n/a       n/a       n/a   14,762 um2
19   nene_dau      6ad27e5  sign-off   +90.1 ps  0         +5.1 ps   0         0     12,565 um2
19   nene_dau4     6ad27e5  sign-off   +117 ps   0         +4.3 ps   0         0     14,490 um2
20   nene_dau      af67e07  sign-off   +119 ps   0         +5.5 ps   0         0     12,129 um2
20   nene_dau4     af67e07  sign-off   +73.0 ps  0         +6.9 ps   0         0     14,001 um2
21   nene_dau      ea083f3  release    +119 ps   0         +5.5 ps   0         0     12,129 um2
21   nene_dau4     ea083f3  release    +73.0 ps  0         +6.9 ps   0         0     14,001 um2
22   nene_dau      d631e25  route      +80.7 ps  0         +5.7 ps   n/a       0     12,051 um2
22   nene_dau4     d631e25  route      +100 ps   0         +1.2 ps   n/a       0     14,057 um2
23   nene_dau      d660d43  sign-off   +103 ps   0         +7.1 ps   0         0     12,005 um2
23   nene_dau4     d660d43  sign-off   +95.8 ps  0         +2.4 ps   0         0     13,927 um2
24   nene_dau      be9dddf  release    +103 ps   0         +7.1 ps   0         0     12,005 um2
24   nene_dau4     be9dddf  release    +95.8 ps  0         +2.4 ps   0         0     13,927 um2
25   nene_dau      bc48924  sign-off   +116 ps   0         +3.2 ps   0         0     12,259 um2
25   nene_dau4     bc48924  sign-off   +102 ps   0         +6.8 ps   0         0     14,150 um2
26   nene_dau      bc48924  ECO trial  +106 ps   0         +3.2 ps   0         n/a   12,259 um2
26   nene_dau4     bc48924  ECO trial  +80.9 ps  0         +6.7 ps   0         n/a   14,150 um2
27   nene_dau      8e7a146  release    +116 ps   0         +3.2 ps   0         0     12,259 um2
27   nene_dau4     8e7a146  release    +102 ps   0         +6.8 ps   0         0     14,150 um2
28   nene_dau      e2642c5  ECO        +106 ps   0         +3.2 ps   0         0     12,259 um2
28   nene_dau4     e2642c5  ECO        +80.9 ps  0         +6.7 ps   0         0     14,150 um2
29   nene_dau      0d3ba2f  release    +106 ps   0         +3.2 ps   0         0     12,259 um2
29   nene_dau4     0d3ba2f  release    +80.9 ps  0         +6.7 ps   0         0     14,150 um2
30   nene_dau4_1g  e770544  route      +73.4 ps  0         +9.1 ps   n/a       0     14,456 um2
31   nene_dau      4cdb9b1  sign-off   +95.0 ps  0         +6.9 ps   0         0     12,186 um2
31   nene_dau4     4cdb9b1  sign-off   +97.5 ps  0         +7.3 ps   0         0     14,146 um2
31   nene_dau4_1g  4cdb9b1  sign-off   +88.9 ps  0         +8.6 ps   0         0     14,518 um2
33   nene_dau      964cbb5  release    +95.0 ps  0         +6.9 ps   0         0     12,186 um2
33   nene_dau4     964cbb5  release    +97.5 ps  0         +7.3 ps   0         0     14,146 um2
33   nene_dau4_1g  964cbb5  release    +88.9 ps  0         +8.6 ps   0         0     14,518 um2
34   nene_dau      dc8bc8b  sign-off   +105 ps   0         +5.7 ps   0         0     12,408 um2
34   nene_dau4     dc8bc8b  sign-off   +84.7 ps  0         +6.0 ps   0         0     14,291 um2
34   nene_dau4_1g  dc8bc8b  sign-off   +42.5 ps  0         +8.8 ps   0         0     14,525 um2
35   nene_dau      f9cec7d  layout     +105 ps   0         +5.7 ps   0         0     12,408 um2
35   nene_dau4     f9cec7d  layout     +84.7 ps  0         +6.0 ps   0         0     14,291 um2
35   nene_dau4_1g  f9cec7d  layout     +42.5 ps  0         +8.8 ps   0         0     14,525 um2
===  ============  =======  =========  ========  ========  ========  ========  ====  ==========

Setup is the worst at SS and hold the worst at any corner and mode (runs 03, 09 and
10: SS with ideal clocks). The records are ``01_first_synthesis.rst`` to
``18_recovery_trace.rst`` in this folder, one for each run. Run 09 is the design
with four lanes, taken only as far as placement. Run 10 removes the registers that serve
no function from the RTL, also taken only as far as placement. Run 07 is the recorded
sign-off run of the first signed-off layout, whose die was not yet 1.4:1, and run 08
``make signoff`` from a clean checkout of it; both gave SIGNOFF PASS. Run 11 signed off
the 1.4:1 die on the frozen RTL. Run 12 is the recorded sign-off run of the release 1.0
layout, and run 13 ``make signoff`` with the release bars from a clean checkout of
release 1.0 (commit c9e619d), which gave SIGNOFF PASS on the same layout.

Run 14 traces the insertion delay of runs 07, 11 and 12 and builds the clock tree from
its length. Run 15 is the four-lane floorplan with its clock spine, routed with the tree
of release 1.0. Run 16 is the recorded sign-off run of both configurations of release
1.1, with the tree trial of the four-lane floorplan, and its main figures are in
``runs/signoff.csv``. The README's figures come from it. Run 17 is ``make signoff``
with the release bars from a clean checkout of release 1.1 (commit d0fd8b2), which gave
SIGNOFF PASS for both cells on the same layouts.

Run 18 builds nothing. It splits the cells, area and workload power of the release 1.1
layouts of run 16 by unit and by the step that made each cell, as the measure for the
area and power recovery of release 1.2, and samples the paths of the setup repair
cells.

Run 19 builds each lever of the recovery on its own against release 1.1 (its rows give
clock gating of 16-bit groups, the lever with the sign-off timing of both cells), and
run 20 is the whole sign-off run with ``--record`` of the release 1.2 layouts, whose
figures renew ``runs/signoff.csv``.
Run 21 is ``make signoff`` with the release bars from a clean checkout of release 1.2
(commit ea083f3), which gave SIGNOFF PASS for both cells on the same layouts.

Run 22 builds both cells with every signal pin fixed from its committed pin table, to
GDS, with the pin checks and the view read-back, and the sign-off command's slack and
electrical checks alone. Its slacks come from those checks.
Run 23 is the whole sign-off run with ``--record`` of the release 1.3 layouts, with the
trace of the view budget misses of release 1.2, the clock-margin attempts and the
four-lane setup path, and its figures renew ``runs/signoff.csv``.
Run 24 is ``make signoff`` with the release bars from a clean checkout of release 1.3
(commit be9dddf), which gave SIGNOFF PASS for both cells on the same layouts.

Run 25 is the whole sign-off run with ``--record`` of the release 1.4 layouts, with the
spare islands and the hold reserve, and the clock-margin attempts that led to them; its
figures renew ``runs/signoff.csv``. Run 26 tries the WRITE_BUSY change of release 1.4.1
on those layouts before release 1.4 is tagged.
Run 27 is ``make signoff`` with the release bars from a clean checkout of release 1.4
(commit 8e7a146), which gave SIGNOFF PASS for both cells on the same layouts.
Run 28 is the metal-only change of release 1.4.1 on the release 1.4 layouts, signed off
with ``--record`` in its ECO configurations; its figures renew the ECO rows of
``runs/signoff.csv``.
Run 29 is ``make signoff-eco1`` with the release bars from a clean checkout of release
1.4.1 (commit 0d3ba2f), which gave SIGNOFF PASS for both ECO configurations.
Run 30 traces the paths of the 1 GHz grade ``nene_dau4_1g`` by class from its first
placement, finds their causes and builds the fixes (stations held at their edges, their
gates fed from the clock pin). Run 31 is the whole sign-off run with ``--record`` of the
release 2.0 layouts of all three cells, with the project's own checks; its figures renew
``runs/signoff.csv``.
Run 33 is ``make signoff`` with the release bars from a clean checkout of release 2.0
(commit 964cbb5), which rebuilt the run 31 layouts byte for byte and gave SIGNOFF PASS
for ``nene_dau`` and ``nene_dau4``; ``nene_dau4_1g`` stays open on its listed rows.
Run 32 is ``make signoff-eco1`` from main in release 2.0: SIGNOFF PASS for
``nene_dau_eco1``, while the sign-off of ``nene_dau4_eco1`` was killed for memory and the
ECO own view check failed on a path, which is fixed but not run again.
Run 34 is the whole sign-off run with ``--record`` of the release 2.1 layouts of all
three cells, with the mended write-back and the project's own testbench, and gave SIGNOFF
PASS for all three; its figures renew ``runs/signoff.csv``. Run 35 builds the three
layouts again to GDS from a clean checkout and compares their final DEFs with those of
run 34.
