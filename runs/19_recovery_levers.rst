==============================================
Run 19: area and power levers, each on its own
==============================================

Each lever of the recovery was built on its own against release 1.1, from the layouts
of run 16, and taken to GDS. Cells are counted as ``make unit-size`` counts placed
cells, area is standard-cell area, and power is the standard-cell share of the
sign-off power check on the workload (``signoff run ... --only power``). Setup and
hold are sign-off figures (``--only timing``) where the row says so, else the final
stage's own report. Insertion and skew are those of the project's clock report, late
at SS. Release 1.1 is the run 16 layout of each configuration.

Three-lane figures
==================

The table below gives ``nene_dau`` for each lever.

=====================  ======  ==========  =======  ========  =======  =========  =====  ========
Lever                  Placed  Area (um2)  Power    Setup SS  Hold FF  Insertion  Skew   Verdict
                       cells               (mW)     (ps)      (ps)     (ps)       (ps)
=====================  ======  ==========  =======  ========  =======  =========  =====  ========
Release 1.1            85,385  12,914.2    17.99    +120.2    +9.3     287.1      68.6
1 Register polarity    84,805  12,977.7    18.47    +102.3    +7.9     304.6      64.8   rejected
2 Gates of 16 bits     79,194  12,564.5    14.36    +90.1     +5.1     303.3      78.2   accepted
3 Hold at its cause    78,098  12,491.9    17.93    +110.8 f  +9.0 f   286.9      67.9   accepted
4 Setup repair         n/a     n/a         n/a      n/a       n/a      n/a        n/a    rejected
5 Shared tie cells     84,843  12,892.0    n/a      +102.9    +9.4     285.8      67.0   accepted
=====================  ======  ==========  =======  ========  =======  =========  =====  ========

Lever 4 kept the release settings, since none of eight trials lowered cells and area
together (below). Figures marked f are the final stage's own, since the sign-off timing was not run on
that layout. The power of lever 5 was not measured; its tie cells draw no power on the
workload (run 18). Power for lever 2 splits into clock 4.74, sequential 5.23 and
combinational 4.39 mW, against 5.04, 8.62 and 4.33 mW in release 1.1.

Four-lane figures
=================

The table below gives ``nene_dau4`` for the same levers where they were built.

=====================  ======  ==========  =======  ========  =======  =========  =====
Lever                  Placed  Area (um2)  Power    Setup SS  Hold FF  Insertion  Skew
                       cells               (mW)     (ps)      (ps)     (ps)       (ps)
=====================  ======  ==========  =======  ========  =======  =========  =====
Release 1.1            97,429  14,762.2    18.44    +113.4    +6.6     303.6      65.7
1 Register polarity    98,110  14,893.6    18.83    n/a       n/a      n/a        n/a
2 Gates of 16 bits     91,006  14,490.3    15.37    +117.1    +4.3     314.2      75.7
3 Hold at its cause    90,549  14,370.4    18.41    +71.8 f   +8.2 f   305.3      66.7
5 Shared tie cells     96,788  14,739.3    n/a      +138.9    +6.5     304.1      65.4
=====================  ======  ==========  =======  ========  =======  =========  =====

Register polarity
=================

About half of the 9,661 flop inverters of the three-lane netlist (5,047) feed their own
flop's hold multiplexer, which needs the inversion in either polarity, so only clock
gating removes them. Synthesis takes no polarity lever of its own under the project's
register rules: without its same-polarity rule the netlist was identical, and with free
registers it stored 2,319 complements for 545 fewer cells. Two registers that drive
ports were therefore written as complement registers in the RTL (the east pass station
and the AXI W slice), which took synthesis from 65,854 to 64,309 cells and the flop
inverters to 7,773. Complement registers that feed other registers (the R slice, the
write-back assembly) gave no answer in the equivalence checker and were not made. On
the layout the saved inverters (0.42 mW) were outweighed by about 1,000 more setup
repair cells and 107 more tree buffers, and area and power rose, so the lever was
rejected and the RTL stays that of release 1.1. Combined with the other levers on the
four-lane cell it saved 204 placed cells and cost 41 um2, within the noise of repair.

Clock gating of smaller groups
==============================

Synthesis gated only enables of 64 bits or more, so the 63-bit crossbar queue entries,
the 56-bit stash entries and the page counters kept a hold multiplexer per bit, and
their flops drew clock power on every cycle (1.05 uW each against 0.3 uW behind a gate,
run 18). The three-lane netlist was synthesized at three sizes and each run to the tree
stage (estimated parasitics, late SS).

=========  ======  ==========  =====  ==========  ==========  =========  =====  ============
Min bits   Cells   Area (um2)  Gates  Flop inv.   Hold muxes  Insertion  Skew   Worst enable
=========  ======  ==========  =====  ==========  ==========  =========  =====  ============
64 (1.1)   65,854  10,084.3    181    9,661       5,306       297.8      66.5   +64.7 ps
32         60,578  9,656.2     446    7,986       2,387       319.7      73.3   +149.0 ps
16         59,961  9,676.4     870    7,595       1,942       313.6      76.8   +115.7 ps
=========  ======  ==========  =====  ==========  ==========  =========  =====  ============

Routed, 32 bits gave 81,207 placed cells and 12,613.3 um2 against 79,194 and 12,564.5
um2 at 16 bits, at the same skew, so 16 bits was taken (commit 6ad27e5). The stash
gates take table read data on their enables in the same cycle, so the clock report
counts such a gate as a capture point whose setup and hold stand in the capture slack
of the same macro pin (commit 58e76cf). Standard-cell power falls by 20.2% and 16.7%,
almost all in the clock pins of idle registers. The cost is skew, 78.2 and 75.7 ps
against the 80 ps limit, because the latest sinks now sit behind a synthesis gate and
its leaf buffer.

Hold buffers
============

Every hold buffer of release 1.1 binds at FF. The new ``make hold-split`` follows each
buffer to its endpoint (tables in the specification, section 2.4.4). About 7,700 in
each configuration served scan steps between flops on different leaf nets, because the
chains were stitched by location before the tree existed, while no step inside one
leaf net needed a buffer. The chains are now stitched again after the tree, with the
flops of one leaf net in a row (commit 579a0f6), so 16,352 of 17,103 three-lane steps
share a leaf net (8,333 before) and the tree-stage buffers on scan inputs fall from
5,111 to 31. Hold repair now aims at the 8 ps uncertainty of the constraints alone,
and the macro clock pins carry 10 ps more during repair, so that the macro inputs keep
their reserve (commit 0943c5d).

The first restitch took a chain end from behind a functional inverter that placement
repair had put in front of a ``scan_out`` buffer, and moved that inverter's input to
the new last flop. The layout then failed the workload bench of the sign-off power
check on the pass-through (``pt_out_data differs from pt_in_data two cycles
earlier``). The chain end is now the port buffer's own input (commit d5362b4), and the
workload passed on both configurations.

Setup repair cells
==================

Of the 6,861 setup repair cells of the four-lane layout, 6,819 are in place after
placement: the repair pass of timing-driven global placement buffers every net again
under ideal clocks and keeps the result (``GPL-0107 ... repair_design delta area:
496.362 um^2 (+3.79%)``). They mend the slew of nets driven by small cells (the scan
enable, resets, load enables, outputs with 8 to 63 loads, the long pass-through input
wires), and almost all sit on paths with 70 ps of setup slack or more. The following
table gives the trials at the tree stage of the four-lane cell.

==================================  ============  =====  =====  =====  ======  ==========
Trial                               Setup repair  Slew   Tree   Hold   Placed  Area (um2)
==================================  ============  =====  =====  =====  ======  ==========
Release 1.1                         6,728         73     825    7,225  93,482  14,525.7
Placement keeps no repair           2,557         2,920  927    7,649  93,134  14,594.9
Only the last repair pass kept      6,493         98     864    8,305  94,580  14,633.3
Repair may spend slack              6,714         73     831    7,724  93,984  14,572.0
Both of the above                   2,510         2,921  1,074  8,425  94,033  14,692.3
Power recovery after the tree       6,786         69     825    7,230  93,507  14,516.8
Scan flops may be resized           6,684         87     901    8,188  94,440  14,617.6
Placement density 0.75              6,105         172    1,062  8,338  94,256  14,642.9
No repair kept, scan flops resized  2,461         2,802  1,159  7,833  93,382  14,662.8
==================================  ============  =====  =====  =====  ======  ==========

Without the placement repair the electrical repair adds about 2,900 larger slew
buffers, and across these trials the tree and hold repair vary by several hundred
cells, more than most of the differences, so the placement settings were left as
they are.

Tie cells
=========

Repair gave every tied macro pin (the write masks of the register-file macros and the
spare data bits of the banks) a tie cell of its own, 766 and 830 in all. After the tree
the loads are gathered onto one tie cell each, up to 16 within 10 um, under dont_touch
(commit 14e904f), which leaves 52 and 56. Sharing them during placement let the tree
builder split them again and build 1,139 clock buffers instead of 799. The tie check
(``scripts/tie_cells.tcl``) refused a copy with a tie over its fan-out and reach.

Clock gates without a leaf buffer
=================================

With gates of 16 bits the tree builder starts each gated net with a root buffer of its
own, a BUFx16f, which alone clocks the gate's flops: 980 of the 1,510 tree buffers of the
four-lane layout of levers 2, 3 and 5 together. Taking that buffer out, so that the gate
drives its flops, was tried at the tree stage of that four-lane layout (estimated
parasitics, late SS).

==========================================  =====  ===========  =========  =====
Trial                                       Gates  Buffers out  Insertion  Skew
==========================================  =====  ===========  =========  =====
Buffers kept                                961    0            326.2      72.6
Out after evening out, up to 32 flops       961    961          331.4      83.0
Out before evening out, up to 16 flops      961    n/a          331.1      79.0
Gate sized to the arrival the buffer gave   961    961          330.1      78.1
Sized, and only inside the tree's spread    961    828          326.2      72.6
==========================================  =====  ===========  =========  =====

Routed on both cells, taking the buffers out before evening out at up to 32 flops took
the skew over 80 ps (85.9 and 80.7 ps), because an ICGx2 that drives its flops directly
is slower than one that drives a BUFx16f, and its group became the latest of the tree.
The last trial sizes each gate whose buffer goes from ICGx2 to ICGx5 to the latest flop
arrival that the buffer gave, and puts the buffer back wherever no size keeps the
group's arrivals at least 3 ps inside the spread of the tree. At the tree stage its
insertion and skew equal those with every buffer kept, but routed the four-lane cell
read 79.7 ps of skew and its bank 1 write clock lay +25.2 ps from its launch flops
against the limit of +25 ps, and a stricter rule that also kept every flop at or after
its buffered arrival put 683 buffers back on three lanes and read 89.1 ps. The bank
gates were also sized for the earliest macro clock, which changed nothing, since
``ICGx2`` was the fastest. The buffers therefore stay, and the four-lane cell keeps
about 980 tree buffers that a tree with balanced gate stages would not need.

Not run
=======

The full sign-off ran on none of these layouts, and none of the lever layouts had a
second seed. Lever 3 has no sign-off timing on its last layout. Lever 1 on four lanes
has only cells, area and power.
