===========================================
Run 02: clock-gate inference and lane count
===========================================

Synthesis was repeated with register enables turned into ``ICGx2`` clock
gates, at three minimum group sizes, and with three and four lanes.

Result
======

The table gives the synthesized cells for each setting. The runs read the
working RTL of the time, while the read feeder was being rewritten, so they
compare settings rather than give final sizes.

===========  =====  ===========  ======  ===========================
Min. bits    Lanes  Clock gates  Cells   Estimated slack at 1176 ps
===========  =====  ===========  ======  ===========================
none         4      22           91,502  met
4            4      1,110        71,500  15 ps
16           4      979          71,473  18 ps
16           3      863          60,989  12 ps
64           3      164          66,823  21 ps
===========  =====  ===========  ======  ===========================

Decision
========

Enables of 64 bits or more get a clock gate. Smaller groups would save about
6,000 more cells but add several hundred gated branches, each of which the
clock tree must balance inside the 80 ps skew limit.

The design comes to about 60,000 to 67,000 cells with three lanes and about
70,000 with four. The specification sets the lane count to the
value nearest the planned 50,000 placed cells, so the design is built with
three lanes and 17 macros. The first synthesis at that setting gave 66,806
cells (sign-off figure ``synth_cells``).
