=============================================================
Run 30: the 1 GHz grade's paths by class, and the fixes taken
=============================================================

``nene_dau4_1g`` was synthesized at 1,000 ps and placed on the ``nene_dau4`` core, pins,
macros and spare islands (commit 7a30045, ``make CONFIG=nene_dau4_1g place`` with eight
threads). Before any fix, ``make CONFIG=nene_dau4_1g path-table`` listed the worst setup
path of each class at SS on the first placement (ideal clocks, placement parasitics, 40%
macro derate), and again after the tree stage of the same layout (propagated clocks,
after that stage's repair). The fixes below were then built in turn, each from the stage
that it changed.

First placement and tree
========================

Each row gives the slack and the parts of the worst path: the logic levels, the cell and
wire delay, and, after the tree, the clock arrival at the capturing register. The macro
rows start at the macro's clock-to-output of 305.2 ps (218 ps typical with the 40%
derate), reached about 320 ps after the clock edge.

=================================  =========  ======  ========  =======  =========  ========
Class                              Placement  Levels  Cells     Wires    Tree       Capture
=================================  =========  ======  ========  =======  =========  ========
Read to decision, count tables     +135.0 ps  21      484.2 ps  11.8 ps  +131.1 ps  272.0 ps
Read to decision, lane tables      +88.0 ps   15      495.6 ps  40.9 ps  +44.7 ps   271.4 ps
Read to decision, banks            +534.3 ps  1       57.9 ps   27.2 ps  +478.9 ps  270.1 ps
``pt_in`` to the west station      +98.4 ps   3       168.8 ps  59.7 ps  +60.4 ps   268.8 ps
``pt_in_valid`` to the west gate   +293.9 ps  3       31.5 ps   0.6 ps   -21.4 ps   113.7 ps
East station to ``pt_out``         +116.4 ps  2       110.6 ps  15.2 ps  +51.6 ps   271.6 ps
Fan-out of ``u_csr.pass_busy_q``   +82.0 ps   17      726.2 ps  52.3 ps  +17.5 ps   270.9 ps
Stream input                       +123.2 ps  8       294.4 ps  48.8 ps  +67.5 ps   268.2 ps
AXI outputs                        +95.7 ps   6       268.7 ps  12.8 ps  +116.8 ps  271.6 ps
Write-back adders                  +133.7 ps  28      737.6 ps  1.6 ps   +135.4 ps  272.9 ps
Crossings, ``clk_reg`` to ``clk``  +777.6 ps  1       57.7 ps   14.3 ps  +775.4 ps  n/a
Crossings, ``clk`` to ``clk_reg``  +883.9 ps  0       0.0 ps    0.2 ps   +770.4 ps  n/a
=================================  =========  ======  ========  =======  =========  ========

At placement every class met, because the clocks were ideal. The tree stage found 29
failing endpoints before its repair, all on the gate-enable path, worst -159.0 ps; its
repair took the rest with 4,240 threshold swaps to SLVT and left that path at -21.4 ps.

Causes
======

- The west station's 512 flops stood from 48.8 to 243.7 um east of the die's west edge,
  spread between their pins and the east station. Its clock gate stood at (155.3, 94.5)
  um, 155 um from ``pt_in_valid`` (at the north end of the west edge), and the tree below
  the gate spanned the die, so the gate's clock pin arrived at 113.7 ps, 158 ps before
  the flops. The enable then had the period less that offset, the gate's setup of 52.7
  ps and the uncertainty after the 590 ps port budget, and its 135 ps of port buffer,
  inverters and wire did not fit.
- ``pt_in`` data and ``pt_out`` lost 60 and 15 ps to the wire between the spread stations
  and their pins.
- The read-to-decision and ``pass_busy_q`` paths are logic depth (15 to 21 levels), which
  the repair's SLVT swaps covered, and the macro clock pins stand about 50 ps after their
  capture flops.

Fixes
=====

Each run below was built with eight threads from the stage that the fix changes, and
read with ``make path-table`` after the tree and ``make clock-report`` on the final
layout.

1. Both stations held in the 5 um station columns at their edges (``flow/stations.tcl``,
   a placement region of each station's cells). After the tree the gate-enable path had
   +97.1 ps and ``pt_in`` +80.8 ps, but the stations, now the farthest branches from the
   clock pin, set the tree's depth: at the final layout the insertion was 376.0 ps and
   the own skew 78.8 ps at SS, against the aims of 330 and 72 ps. The final layout also
   stopped once on the fillers (``DPL-0050``), since rows with SLVT cells need SLVT
   fillers.
2. Each station gate fed from the clock root through a buffer of its own, halfway to the
   gate, and held at the centre of its flops, as the lane gates already were. After the
   tree the gate-enable path had +33.9 ps, ``pt_in`` +91.7 ps and ``pass_busy_q`` +47.3
   ps, and the final layout (commit e770544) gave the figures below.
3. The same layout built again with seven threads from the commit that also moved the
   gated ``clk_reg`` flops to the last scan chain (commit d53d17b) had an insertion of
   339.5 ps. The two station feeds hung on the main root's net, and their wires made the
   lane feed arrive 15 ps and the tap 21 ps later than on ``nene_dau4`` (57.6 against
   42.5 ps, and 67.0 against 45.7 ps), so every branch below them was later. The feeds
   now hang on a root of their own beside the main root at the ``clk`` pin (commits
   5b06954 and 4cdb9b1; the first of them lost the lane feed under the tap, insertion
   369.6 ps, through a reused variable).

The station clocks stay inside the 26 ps flop window in both fixes: the pass-through
shortfall was taken from placement, as the clock had no room for it.

Result
======

==============================  ==============  ==============  ==============  ==============
Figure (flow extraction, SS)    Fix 1           Fix 2           Fix 2, again    Fix 3
==============================  ==============  ==============  ==============  ==============
Worst setup                     +43.3 ps        +73.4 ps        +43.3 ps        +83.1 ps
Worst hold, FF                  +7.2 ps         +9.1 ps         +10.1 ps        +11.8 ps
Insertion, late                 376.0 ps        329.9 ps        339.5 ps        308.3 ps
Own skew                        78.8 ps         63.9 ps         66.8 ps         71.2 ps
Flop mean arrival               356.8 ps        318.2 ps        326.4 ps        295.0 ps
Hold cells                      8,015 (3.9%)    6,078 (3.0%)    5,584 (2.7%)    5,533 (2.9%)
==============================  ==============  ==============  ==============  ==============

The layout of fix 3 is the release 2.0 layout of the grade (commit 4cdb9b1, seven
threads), which run 31 signs off. On it ``make path-table PATH_STAGE=final`` gives at
least +83.1 ps in every class, the gate-enable path +107.3 ps and ``pt_in`` +102.4 ps,
and ``make slvt-share`` gives 711 SLVT cells of 86,419 placed cells (0.82%), all in
logic and setup repair. The clock report of every fix after the first passed with the
macro clock window derived for 1,000 ps. No sign-off command was run on the layouts of
this run but that of fix 3.
