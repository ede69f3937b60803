=====================================================
Run 14: clock tree designed from its length
=====================================================

Runs 07, 11 and 12 gave 321.7, 333.2 and 347.6 ps of insertion delay late at SS on
nearly the same floor, against the 350 ps limit and the plan's budget of 330 ps. The
stage table (``scripts/clock_stages.tcl``) splits the clock path of the latest sink of
each group into the root (``clk`` port to the root buffer output), the trunk cells and
wire up to the first clock gate, the gates, and the leaf cells and wire below them,
with extracted parasitics. It was run on the final databases of the three runs and on
the clock-tree stage of run 12.

Cause
=====

The tree builder grows a balanced H-tree whose first level stands at the die centre,
about 90 um north of the ``clk`` pin, and it treats the lane clock gates as ordinary
sinks of that tree. The lane flops are the deepest branch of the design: a lane gate,
two buffer levels, a synthesis gate and one or two leaf buffers, about 175 ps from the
lane gate's clock pin to the flop in all three runs. The three lane gates stand within
about 100 um of the pin, yet they hang two or three levels down the H-tree. Every other
branch is then padded to meet the lanes, so the lane gates' arrival sets the whole tree.
The latest sink lies 13 to 19 ps above the mean flop arrival in each run, from the
tree's own imbalance.

The table below gives the figures behind the three results, all at SS with extracted
parasitics.

=======================================  ==============  ==============  ==============
Figure                                   Run 07          Run 11          Run 12
=======================================  ==============  ==============  ==============
Root stage (port to root output)         38.1 ps         43.5 ps         43.1 ps
Root buffer, distance from the pin       4 um            15 um           14 um
Lane gates 0, 1, 2, clock pin arrival    129, 125, 139   138, 135, 140   135, 162, 166
Trunk levels above lane gates 1 and 2    3               3               4
Lane flops, mean less lane gate arrival  178 ps          179 ps          174 ps
Synthesis gates, clock pin arrival       185 to 254 ps   209 to 257 ps   234 to 269 ps
Mean of the lane flops                   308.9 ps        316.5 ps        328.9 ps
Insertion (latest sink)                  321.7 ps        333.2 ps        347.6 ps
=======================================  ==============  ==============  ==============

From run 07 to run 11 the root buffer moved from 4 um to 15 um east of the pin, and the
wire behind the port's driving cell added 5.4 ps to every sink. The lane gates came 7 ps
later on a longer first trunk wire (108 um against 91 um). From run 11 to run 12 the
builder put a BUFx16f in front of the gates of lanes 1 and 2, a fourth trunk level, and
those gates arrive 27 ps later. The lanes' mean rose by 12.4 ps, and the synthesis gates
elsewhere were delayed with it. None of these steps follows from the floor: they are
the builder's clustering on slightly different placements, and any of them moves the
whole tree.

Fix
===

The clock-tree stage now builds the top of the tree itself (commit 5097888):

- a root buffer (BUFx24) at the ``clk`` pin,
- every lane gate placed at the centre of the cells it clocks and fed from the root
  through one BUFx24 halfway between the pin and the lane gates,
- everything else on one BUFx24 tap at the die centre on the vertical through the pin,
  from which the builder grows its tree,
- the nets of the root and the lane feed kept out of the builder and routed on M6 and M7.

The builder takes only BUFx16f and BUFx24, and a few rounds of evening out follow it.
Each place comes from the die, the pin and the sinks of the lane gates, so the same
script serves four lanes. After routing the root net runs 84 um on M7, the lane feed
159 um on M6 and 31 um on M7. The lane gates' clock pins arrive at 86 to 92 ps, against
125 to 166 ps before, and the synthesis gates at 157 to 220 ps.

The stage table of run 12 (release 1.0) at SS, extracted, is the following. Times are
in ps, lengths in um, and each row is the latest sink of its group.

=============  =====  =====  =====  =====  =====  =====  =====  =====  ======  =====
Group          Mean   Root   Trunk  Trunk  Gates  Leaf   Leaf   Total  Trunk   Leaf
                             cells  wire                 wire          length  length
=============  =====  =====  =====  =====  =====  =====  =====  =====  ======  =====
Bank macros    323.0  43.1   169.4  51.5   29.0   30.4   4.9    328.3  336     5
Bank queues    327.4  43.1   181.7  30.7   0.0    67.9   7.8    331.3  257     35
Count tables   327.2  43.1   67.4   24.7   26.0   153.8  14.4   329.5  209     81
Lane flops     328.9  43.1   99.5   23.6   43.0   119.1  10.0   338.2  210     74
Lane tables    325.0  43.1   94.1   25.2   21.0   131.9  13.6   329.0  210     49
Other flops    328.3  43.1   169.4  51.0   34.3   42.4   7.4    347.6  315     30
Stations       322.2  43.1   71.1   21.2   29.6   143.8  24.1   332.9  160     168
=============  =====  =====  =====  =====  =====  =====  =====  =====  ======  =====

The stage table of this run at SS, extracted, is the following.

=============  =====  =====  =====  =====  =====  =====  =====  =====  ======  =====
Group          Mean   Root   Trunk  Trunk  Gates  Leaf   Leaf   Total  Trunk   Leaf
                             cells  wire                 wire          length  length
=============  =====  =====  =====  =====  =====  =====  =====  =====  ======  =====
Bank macros    265.6  37.3   148.8  37.0   21.9   30.2   4.6    279.8  240     7
Bank queues    265.9  37.3   115.9  24.8   0.0    76.4   15.9   270.2  164     50
Count tables   258.7  37.3   31.9   16.2   33.5   118.7  27.1   264.7  54      101
Lane flops     261.7  37.3   31.9   22.4   52.9   124.1  14.7   283.4  136     67
Lane tables    261.1  37.3   31.9   22.4   29.1   127.8  15.3   263.9  136     70
Other flops    268.3  37.3   118.1  33.3   26.4   61.7   10.3   287.1  206     31
Stations       266.0  37.3   37.1   12.6   25.6   140.2  33.2   286.1  99      171
=============  =====  =====  =====  =====  =====  =====  =====  =====  ======  =====

Run
===

The clock-tree stage ran from the placed database of release 1.0, unchanged, with four
threads, and the flow went on through global and detailed route, the ECO stage and the
final stage (``make final``). The detailed route and the ECO stage left no markers. The
project's figures then gave::

    insertion 287.1 ps (limit 350), skew 68.6 ps (limit 80) over 17054 core sinks, from a spread of 74.7 ps less 6.2 ps on the common trunk
    insertion 183.7 ps (limit 350), skew 47.8 ps (limit 80) over 17054 core sinks, from a spread of 51.0 ps less 3.2 ps on the common trunk
    hold buffers: PASS: 5.21 % of standard-cell area, limit under 10 %
    clock report: PASS: every macro clock pin inside its window, hold closed at every macro and station step

The table compares this run with run 12 on the same placed database.

====================================  ===================  ===================
Figure                                Run 12               Run 14
====================================  ===================  ===================
Insertion, SS (own clock report)      347.6 ps             287.1 ps
Mean flop arrival, SS                 328.0 ps             265.8 ps
Skew, SS (own clock report)           66.6 ps              68.6 ps
Spread and common trunk, SS           78.5 and 11.9 ps     74.7 and 6.2 ps
Insertion and skew, FF                220.4 and 46.5 ps    183.7 and 47.8 ps
Insertion at the tree stage, SS       339.7 ps             287.6 ps
Routed less tree stage                +7.9 ps              -0.5 ps
Setup slack, SS (final stage)         +93.3 ps             +119.8 ps
Hold slack, FF (final stage)          +8.2 ps              +10.3 ps
Hold cells, share of cell area        4.78%                5.21%
Clock buffers of clk                  943                  992
Macro window, capture late at SS      +6.9 ps              +11.8 ps (bank 7)
Macro window, launch early at SS      -13.9 ps             -27.4 ps (lane 1 T0)
====================================  ===================  ===================

The sign-off command's timing and clock checks ran on the final DEF
(``signoff run signoff/nene_dau.toml --only slack,clocks -j 2``) and gave::

    PASS  slack        36 of 36 items passed, 699 s
    PASS  clocks       16 of 16 items passed, 3588 s

with a worst setup slack of +120.2 ps at SS, a worst hold slack of +9.3 ps at FF, a
largest clock-pin slew of 27.8 ps at TT (limit 60 ps), and the registers at the ports
within 25.8 ps of the mean arrival (limit 30 ps, 18.0 ps in run 12).

The insertion meets the budget of 330 ps with 43 ps to spare. The tree-stage figure is
the stage table on the clock-tree database, estimated from the extraction rules. On
release 1.0 it read 7.9 ps under the routed figure, and here 0.5 ps over it.

Four lanes
==========

The four-lane configuration was built with ``make CONFIG=nene_dau4 THREADS=4 final`` at
commit 71ea65d, through synthesis, the floorplan with the clock spine, placement and
the new tree to the final stage. The clock-tree stage of release 1.0 then ran on the same
placed database, with the stages after it, for comparison. The root stays at the pin in
the spine, the lane feed stands 3.3 um east of it, and the tap at the die centre. The
table below compares the two trees.

====================================  ===================  ===================
Figure                                Tree of release 1.0  Tree of this run
====================================  ===================  ===================
Insertion, SS (own clock report)      373.4 ps             303.6 ps
Skew, SS (own clock report)           64.6 ps              65.7 ps
Insertion and skew, FF                230.9 and 43.4 ps    196.6 and 49.5 ps
Insertion at the tree stage, SS       n/a                  312.9 ps
Lane gates 0 to 3, clock pin arrival  160 to 197 ps        96 to 101 ps
Setup slack, SS (final stage)         +74.4 ps             +125.3 ps
Hold slack, FF (final stage)          +10.4 ps             +5.6 ps
Hold cells, share of cell area        4.85%                4.69%
Macro clock window                    not run              every pin inside
====================================  ===================  ===================

The tree of release 1.0 hangs lanes 2 and 3 four levels down its H-tree here, and misses
the 350 ps limit. The new tree meets the 330 ps budget with 26 ps to spare, and the
clock report passed (``clock report: PASS: every macro clock pin inside its window,
hold closed at every macro and station step``).

Not checked
===========

The skew rose by 2 ps, because the lanes leave the rest of the tree at the root and
the common trunk is only the root buffer. The hold cells grew by 0.43 points of cell
area. The port registers came 7.8 ps nearer their 30 ps bound. Only the timing and
clock checks of the sign-off command ran on this layout; the whole sign-off, the scan
shift, the four-state check and the hand-off views were not run. At four lanes no
check of the sign-off command ran, and the trial used the placed database built here.
