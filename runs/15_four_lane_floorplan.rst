=====================================================
Run 15: four-lane floorplan with a clock spine
=====================================================

The four-lane configuration ``nene_dau4`` was built from its synthesized netlist
(76,682 cells, 19,659 registers) with the flow of commit 32a3c9a, four threads, through
floorplan, grid, placement, clock tree, global and detailed route, the ECO stage and the
GDS. The clock-tree script is that of release 1.0, unchanged. The same netlist and
scripts were also built with the spine set to zero, which is the floorplan of run 09,
so that the two floors differ only in the spine.

Cause
=====

With an even lane count the centre of the south edge falls between lane 1 and lane 2.
In run 09 the tables of the two lanes stand 4 um apart there, exactly the two halos, so
the ``clk`` pin at x = 140.6 um had no row for the 84 um height of the tables. The
floorplan check, run on the placed DEF of run 09, gives::

    FAIL: clock pin clk at (140.604, 0.200): no row of 2.0 um or more outside the
    keep-outs within 5.0 um, the nearest is 20.82 um away (95.040 to 119.880 um)

On the current netlist the tree builder then put the root buffer 22.6 um west of the
pin, in lane 1's channel, and the insertion delay reached 374.2 ps late at SS, over the
350 ps limit.

Fix
===

The four-lane configuration has a clock spine of 8 um between the keep-outs of lane 1's
T1 and lane 2's T0. It comes out of the lane pitch, so every channel loses 2 um, and it
stands at the centre of the core and of the die. The value is in the configuration's own
settings file (``flow/nene_dau4.tcl``), which the settings source by top module. Three
lanes keep a zero spine, and their floorplan DEF, built from the release netlist, equals
that of the release 1.0 layout byte for byte. The floorplan printed::

    outline: cells 13120.5 um2, macros 14606.6 um2, taps 276.1 um2
    outline: core 275.184 x 196.560 um, die 281.232 x 200.880 um
    lanes: pitch 64.30 um, channel 26.86 um, clock spine 8.00 um

The floorplan check now requires a row of at least 2 um outside every keep-out within
5 um of the clock pin, and a die height on the 2.16 um grid, beside the exact 1.4:1 ratio
it held before. ``make floorplan-cases`` runs it on four cut-down four-lane floors. The
spine floor finds a row 1.96 um from ``clk``, and the floor of run 09, a die of 1.4003:1
and a die of 200.610 um height each fail with their own message. The placed four-lane
design passes::

    note: die 281.232 x 200.880 um, 1.4000:1
    note: core 275.18 x 196.56 um, utilization 53.1%
    note: 4 lanes, 20 macros
    note: clock pin clk at (140.604, 0.200), nearest free row 1.96 um away, from 136.674 to 144.612 um
    note: 16 chains of 1228 to 1229 flops
    1 passed, 0 failed

Outline
=======

The outline follows from the netlist at the 52% starting utilization, with the LEF
footprints of the 20 macros, as the following table shows.

===================================  =========================
Item                                 Value
===================================  =========================
Standard cells after scan            13,120.5 um2 (76,662)
Macros, LEF footprints               14,606.6 um2
Taps, placed                         294.6 um2
Core (width x height)                275.184 x 196.560 um
Die (width x height)                 281.232 x 200.880 um
Die area                             56,494 um2
Margins, west and east               3.024 um
Margins, south and north             2.160 um
Utilization, floorplan               51.81%
Utilization, placed and final        53.09% and 55.11%
===================================  =========================

The die is exactly 1.4:1, 744 rows high and 5,208 sites wide, and within the outline
goal of 57,800 um2. The starting utilization passed the figure of the project's own
checks (``utilization: PASS: 51.81 % against a target of 52 % +- 1.0``).

Before and after
================

The following table compares the two floors on the same netlist and scripts. Slacks are
the stage reports' worst at SS for setup and at any corner for hold, from placement
estimates with ideal clocks at placement and from extracted parasitics after routing.
Insertion and skew are those of the project's clock figures on the final database.

===================================  ====================  ====================
Figure                               Floor of run 09       Spine of 8 um
===================================  ====================  ====================
Lane pitch, channel                  66.30 um, 28.86 um    64.30 um, 26.86 um
Rows at the south-edge centre        none                  7.94 um wide
Clock pin to nearest free row        20.82 um              1.96 um
Root buffer, x from the clock pin    22.6 um               0.15 um
Placed cells, taps excluded          85,961                85,958
Setup at placement                   +65.3 ps              +44.9 ps
Hold at placement                    +12.6 ps              +12.4 ps
Global route overflow                0                     0
Router markers after detailed route  0                     0
Setup, final                         +72.1 ps              +73.7 ps
Hold, final                          +10.4 ps              +10.1 ps
Insertion, late at SS                374.2 ps              337.1 ps
Skew at SS                           72.4 ps               65.1 ps
Insertion, late at FF                231.2 ps              212.9 ps
===================================  ====================  ====================

The spine takes 37.1 ps off the insertion delay. The tree of release 1.0 still misses the
330 ps budget of the four-lane clock tree by 7.1 ps, so the tree structure has to change.
The worst setup path at placement is the write-back's first adder level
(``u_writeback.capture[32]`` to ``partial[63]``) in both floors. The 20 ps between them
is placement noise on that path, and the final figures differ by 1.6 ps.

Placement
=========

The placer put each lane's logic in its channel and north of its tables, around the
count tables. The dealer stands between the count tables and the AXI master (median
height 123 um), the crossbar and spill engine under the banks, and the read feeder,
stream input and registers in the north-east, under the AXI address pins. Few cells use
the spine. The pictures were read from the placed DEF, one of the layout by the picture
command and one with the cells coloured by unit.

Stages
======

The following table gives the figures of every stage with the spine.

=========  ========  ========  =========  =======
Stage      Setup     Hold      Overflow   Markers
=========  ========  ========  =========  =======
place      +44.9 ps  +12.4 ps  0 (trial)  n/a
cts        +64.9 ps  +9.8 ps   n/a        n/a
groute     +68.7 ps  +10.0 ps  0          n/a
droute     +73.7 ps  +4.3 ps   n/a        0
eco        +73.7 ps  +10.1 ps  n/a        0
final      +73.7 ps  +10.1 ps  n/a        0
=========  ========  ========  =========  =======

The hold buffers take 5.86% of the standard-cell area, and no cell is SLVT. The placed
netlist was proved equivalent to the RTL, with the 20 macros compared at their pins, and
the early sign-off run on the placed DEF passed (4 passed, taps among them).

Congestion
==========

Before the clock tree, a global route trial on the placed database (the routing steps of
the global-route stage alone) ended with no overflow, from 28,005 tracks short at the
first routes, and 17.3% of the tracks used::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4             1368461        374430           27.36%             0 /  0 /  0
    M6             1484050        377635           25.45%             0 /  0 /  0
    Total          9130108       1579858           17.30%             0 /  0 /  0

The routing congestion map shows the same pattern as the release 1.0 placement: the
lane channels moderately full, and the hottest gcells in the band under the banks, where
the crossbar feeds them. Counted from the route guides per 0.57 um gcell, the lane
channels use 27.5% to 35.5% of their tracks on average and 53.7% to 62.8% at the 95th
percentile, against 24.4% to 31.3% and 54.6% to 59.3% in the channels of release 1.0.
The spine uses about 4%. The lane logic spills north of the tables beside the count
tables, as the plan expected, and the cells in the channels take 40.8% to 56.9% of the
channel rows, against 40.7% to 48.5% in release 1.0. The inner lanes 1 and 2 are the
fuller ones.

Not run and open
================

- The sign-off command was not run on this layout, apart from its early run, so DRC,
  LVS, antennas, IR drop and sign-off timing at four lanes are unchecked. Nor were the
  scan shift simulation, the four-state checks or the hand-off views.
- ``make figures`` fails at four lanes: the clock figures group sinks by flat names
  without the ``u_dau.`` prefix of the four-lane top. The insertion and skew above come
  from a copy of the figures script that strips the prefix.
- The station flops are placed by the placer, not in the station columns, as in release
  1.0 (medians at x = 214 um and 243 um). The pass-through input paths met with
  +130.7 ps at placement.
- The write-back pipeline stage planned for four lanes will change the netlist. The
  floorplan derives from the netlist and must be built again then.
