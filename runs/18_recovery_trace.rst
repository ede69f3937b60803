==========================================================
Run 18: release 1.1 by unit, kind and workload power
==========================================================

This run builds nothing. It reads the release 1.1 layouts of run 16 (their final DEFs
are the files that the sign-off records of run 16 hash), with their synthesized and
final netlists and the per-instance power table of the sign-off power check, and splits
cells, area and power by the unit of the design and by the step that made each cell.
The scripts are those of commit bd84805, which extends ``make unit-size`` to charge the
cells that the layout adds to a unit and adds ``make power-split``, and commit 27f12a4
gave the same tables byte for byte. Both targets ran on each configuration with the
inputs named on the command line::

    make CONFIG=nene_dau4 THREADS=1 unit-size power-split \
      POWER_RUN=.../signoff/record_nene_dau4 UNIT_SIZE_NETLIST=.../flow/synth/nene_dau4.v \
      UNIT_SIZE_DEF=.../flow/final/nene_dau4.def UNIT_SIZE_FINAL=.../flow/final/nene_dau4.v

The tables are in the specification, sections 2.4.1, 2.4.3, 2.4.4 and 8.3. Both
targets passed, and their cases refuse a final netlist that does not match the layout,
a power table with a field that is no number, a table that misses an instance and a
report whose total differs from the split.

Power groups
============

The power split adds up to every sign-off power figure of both configurations, to the
last printed digit::

    power_mw                       90.608      90.608      -0.000
    clock_power_mw                  4.828       4.828      +0.000
    sequential_power_mw             8.913       8.913      +0.000
    leakage_power_mw                2.705       2.705      +0.000

The sign-off groups are formed per instance. An instance with an output that carries a
clock is clock (the tree buffers and the clock gates), a register is sequential, and
every other standard cell is combinational. The macros hold their pin power from the
timing views and the full-load figures of the limits (51.5 and 62.0 mW). The leakage
figure cuts across these groups and is mostly macro leakage, so the standard cells
leak only 0.112 and 0.127 mW, and the standard cells draw 17.987 and 18.443 mW in all.

What the targets ask
====================

The following table gives the release 1.1 figures against the targets of release 1.2
and what each target asks to be removed.

==========================  ==========  ==========  =========  ==========  ==========  =========
Figure                      nene_dau    Target      To remove  nene_dau4   Target      To remove
==========================  ==========  ==========  =========  ==========  ==========  =========
Placed cells                85,385      72,000      13,385     97,429      82,000      15,429
Standard-cell area          12,914 um2  12,268 um2  646 um2    14,762 um2  14,024 um2  738 um2
Standard-cell power         17.99 mW    16.19 mW    1.80 mW    18.44 mW    16.60 mW    1.84 mW
==========================  ==========  ==========  =========  ==========  ==========  =========

The following table gives the kinds that the levers aim at, on the same layouts.

=============================  =========  ==========  =======  =========  ==========  =======
Kind                           nene_dau                        nene_dau4
                                   Cells  Area (um2)       mW      Cells  Area (um2)       mW
=============================  =========  ==========  =======  =========  ==========  =======
Flop inverters                     9,600       436.8    0.543     10,756       486.3    0.469
Hold multiplexers                  5,305       675.5    0.011      6,321       810.5    0.012
Hold buffers at scan inputs        7,568       457.6               7,726       472.6
Other hold buffers                 3,170       214.7               3,313       219.7
Setup repair cells                 5,611       435.9    1.931      7,191       560.2    2.305
Tie cells added per load             766        33.5    0.000        830        36.3    0.000
Registers on the ungated tree      4,361                4.557      4,442                4.657
=============================  =========  ==========  =======  =========  ==========  =======

All hold buffers together draw 0.183 and 0.159 mW.

These kinds hold enough cells and area for the cell and area targets. The cell targets
take 42% and 43% of their 32,020 and 36,137 cells, and the area targets 29% of their
2,254 and 2,586 um2. Scan inputs hold 70% of the hold buffers, which makes them the
largest group after the flop inverters, and every tie cell added per load drives one
constant pin of a bank or count-table macro.

The power target cannot come from these cells alone. Flop inverters, hold multiplexers,
hold buffers and tie cells draw 0.74 and 0.64 mW, well under the 1.8 mW asked, because
they switch only with their data. The power is in the clock. A flop on the ungated tree
draws about 1.05 uW and one behind a gate about 0.3 uW, and the ungated flops of
``part_xbar`` alone (2,072, the crossbar queues) draw 2.2 mW. The other ungated groups are
``spill_engine`` (745 flops, 0.80 mW), ``csr`` (539, 0.57 mW) and ``part_alloc`` (484,
0.53 mW), so the power target rests on clock gating (lever 2). The setup repair cells
draw 1.9 and 2.3 mW, most of it on the nets of the pass-through stations (1.64 and
1.97 mW).

Setup repair cells
==================

A seeded sample of 40 setup repair cells of each layout was timed at SS with the
constraints and the SS parasitics of the sign-off run, reporting the worst path
through each cell's output (slack in ps). The layout tool ran a script kept in the run's
build folder, which is not part of the project. Lines of the four-lane result::

    PATH rebuffer890 INVx3_ASAP7_75t_L 303.0 pt_in_data[158] u_dau.u_pass_west.out_data[158]$_DFF_P_/D
    PATH rebuffer2117 INVx2_ASAP7_75t_L 345.6 s_axis_tdata[243] u_dau.u_stream_in.beat_pairs[243]$_DFFE_PP_/D
    PATH rebuffer2931 BUFx2_ASAP7_75t_L 734.0 u_dau.u_part_alloc.slot_key[214]$_DFF_P_/QN
      u_dau.u_part_xbar.entry_key[6][46]$_DFFE_PP_/D
    PATH remap10949 OR5x1_ASAP7_75t_L 366.0 u_dau.g_lane[0].u_cuckoo_lane.lookup_key[45]$_DFFE_PP_/QN
      u_dau.g_lane[0].u_cuckoo_lane.execute_full$_DFFE_PP_/D
    PATH rebuffer195 INVx6_ASAP7_75t_L none

The three-lane sample had 32 cells on timed paths with 153 to 1,003 ps of slack (mean
475 ps, against the worst setup of +120.2 ps), the four-lane one 36 with 157 to 957 ps
(mean 414 ps, against +113.4 ps). Every untimed cell of the sample (8 and 4) drives
``scan_en``, which no functional path times. The sampled paths are the
``pt_in`` and ``s_axis`` inputs into their first registers, the slot registers of
``part_alloc`` into the crossbar queues, and the lane's lookup key into its full-bucket
decision. Followed back to their source, 670 and 800 repair cells drive ``scan_en``,
902 and 1,190 follow a ``pt_in`` port, 459 and 481 an ``s_axis`` port and 44 and 133 the
core reset. The classes of the causes are not part of this run.

Not run
=======

No flow stage, sign-off run or simulation ran, and no figure of the layouts changed.
The power figures are those of the sign-off power check at TT on the workload, with
the macros' typical-only views, so they are estimates as in run 16. A cell that the
layout added is charged to a unit by the nets it serves, so cells on nets of several
units (the trunk of the tree, the ``scan_en`` tree and the core reset and
configuration fanout, 1,239 and 1,260 cells) are not split further. The hold buffers
were not timed by corner or mode, only counted by the pin that their chain ends at. The
sample of setup repair cells and the count by source came from scripts outside the
project, so ``make`` does not rebuild them.
