==================================================
Run 23: recorded sign-off of the release 1.3 cells
==================================================

Release 1.3 keeps the RTL, ports, clocks, modes and names of release 1.2. Its layouts
take every signal pin from the committed pin tables (run 22), the view budget check
reads each output arc as the timer reads it and holds early arcs to flat hold, and the
ECO stage evens out the routed clock tree and sizes the leaf drivers at both ends of
the arrival spread. ``make -j2 signoff THREADS=7 SIGNOFF_FLAGS=--record`` at commit
820416f built both configurations and ran the sign-off command with ``--record``, the
power split and the project's own checks on each.

Result
======

The sign-off command's last lines were::

    PASS  mutants      4 of 4 items passed, 2004 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nene_dau: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  mutants      4 of 4 items passed, 2313 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS nene_dau4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two of the project's own checks failed in that call, so ``make signoff`` ended in an
error. The scan shift simulation had no model for ``ICGx1``, which the ECO sizing had
given one gate of ``nene_dau`` and two of ``nene_dau4``::

    %Error-MODMISSING: build/nene_dau/checks/scan_shift/netlist.v:830561:2: Cannot find file containing module: 'ICGx1_ASAP7_75t_L'

and the view budget check refused 13, 31 and 23 arcs of ``nene_dau`` at SS, TT and FF as
more pessimistic than the derate spread, for example::

    check_budgets: m_axi_wdata[64]: model setup slack 440.3 ps, flat setup slack 481.3 ps, derate spread 40.6 ps

The reference register of the new ``nene_dau`` layout is ``u_w_slice.out_data[64]``
itself, so flat timing gives the W outputs of its gate the whole derate spread as common
path credit (40.6 ps at SS), which the model cannot, and the table lookup adds up to
0.4 ps on top. The scan shift bench now takes a model for every clock gate size (ICGx1
to ICGx5), and the check allows the same 1 ps for the table on the pessimistic side of
the credit range as on the optimistic side. ``make own-checks`` then ran again on the
same layouts for both cells and passed, view cases included. The view budget check read
every model arc within these ranges of flat timing (most optimistic first, in ps):

==========  ==============  ==============  ==============
Cell        SS late/early   TT late/early   FF late/early
==========  ==============  ==============  ==============
nene_dau    0.0 to -41.0    0.0 to -31.1    0.0 to -25.6
nene_dau4   0.0 to -3.0     0.0 to -2.7     0.0 to -1.8
==========  ==============  ==============  ==============

Timing models of the W outputs
==============================

Run 20 listed the ``m_axi_wdata`` and ``m_axi_wstrb`` arcs as up to 6.2 ps more
optimistic than flat timing. ``make model-trace`` split the worst arc of ``nene_dau``,
``m_axi_wdata[15]``, on the run 20 views (the release 1.2 layout, byte-identical in run
21) into flat timing of the layout and the model timed in a small top level with the
constraints' 5 fF load. At SS the flat path is the clock to the launching register
(281.2 ps, of which 26.9 ps in the 16-bit gate and 26.2 ps in its buffer), clock to
output 77.8 ps, one inverter 40.2 ps, the HB1xp67 port buffer 80.8 ps and the port wire
1.2 ps, every part under the 1.05 late derate, with 2.5 ps of common path credit against
the reference register. The following table gives the arc at each corner (ps).

=======  ============  ===========  ===============  ===============  ===========  ===============
Corner   Flat late     Common path  Model at 5 fF    Model in top     Flat early   Model in top
         arrival       credit       (as checked)     level, late      arrival      level, early
=======  ============  ===========  ===============  ===============  ===========  ===============
SS       481.17        2.48         473.22           481.23           401.85       401.68
TT       351.82        1.85         346.82           352.07           298.91       298.80
FF       279.01        1.51         275.57           279.27           239.32       239.25
=======  ============  ===========  ===============  ===============  ===========  ===============

The model equals flat timing within the common path credit, which it cannot remove.
The part that differs is the port load: the timer adds the model pin's own capacitance
(0.985 fF, the block's port wire) to the 5 fF of ``set_load``, and the check read the
table at 5 fF alone. The W outputs show it because their port buffers are HB1xp67 delay
cells that hold repair chose (7.7 ps/fF at SS), and because their 16-bit gates leave
them only the root buffer in common with the reference register, so the small credit
did not hide it. The check now reads each output arc at the load plus the pin's
capacitance and compares the early arcs with flat hold as well, at SS, TT and FF, with
the 1 ps bound unchanged. No stated pessimism was needed. On the run 20 views both cells
then pass at every corner, late and early, within 0 to -3.1 ps (``nene_dau``) and 0 to
-24.0 ps (``nene_dau4``) of flat timing. New cases refuse a model whose early arc is 5
ps later than flat and a flat setup slack 2.6 ps below the model.

Clock margin
============

On the run 20 layouts the latest ``clk`` sinks were registers behind 16-bit gates, each
gate fed by a leaf buffer of the builder that drives 17 to 25 gate pins: in
``nene_dau4`` the latest register (315.6 ps, ``u_lane_dealer``) sits behind
``clockgate$_197``, whose clock pin sees a slow edge from a BUFx24 with 25 gate loads, so
the gate takes 38.7 ps where an unloaded one takes about 27 ps. The earliest were free
registers: the lane 1 flops behind the lane gate nearest the clock pin in ``nene_dau``
(262.0 ps late, 221.1 ps early) and a few ``u_part_xbar`` flops on BUFx24 leaves of their
own in ``nene_dau4`` (276.2 ps). Over all sinks the gated registers of a unit came 11
to 14 ps after its free ones, at the tree stage already, so the builder balances gated
against free branches coarsely. The following table gives the changes tried against the
72 ps aim, each judged on the final stage and the clock report.

==============================================================  ========  =========
Change (own skew at SS)                                         nene_dau  nene_dau4
==============================================================  ========  =========
Run 20 layout as released                                       76.9 ps   77.1 ps
Routed tree evened out and end leaves sized, run 20 placement   72.4 ps   77.1 ps
16-bit gates given to the builder as leaf gates                 85.7 ps   not built
Fixed pins with the routed evening and end sizing               76.1 ps   74.6 ps
Fixed pins, first placement without the pins (-skip_io)         70.1 ps   87.0 ps
Free leaves sized down at the tree stage, end sizing widened    69.0 ps   71.4 ps
==============================================================  ========  =========

Sizing only the ends of the routed spread could not move the latest four-lane sinks,
since a larger gate loads the slow net that feeds it, and its evening-out round broke FF
hold and was undone. Leaf gates left each gate to drive 14 to 16 registers with edges up
to 234 ps, made the earliest register 11 ps earlier, and on ``nene_dau4`` moved a scan
chain's end onto a synchronizer, which the restitch refuses. The first placement without
the pins lost the four-lane tree. The last row is the flow of this run: once the tree
stands, the leaf buffers of free branches whose registers arrive more than 4 ps before
the mean are taken down in size (203 and 292 leaves, no cell added), and the ECO stage
sizes the leaf drivers within 4 ps of either end of the routed spread, siblings together
and macro clock buffers included (42 and 158 cells). The latest four-lane sink is the
write clock of bank 4 (309.2 ps), whose write gate is fed by a leaf with 24 loads, and
which no buffer size moves earlier; it leaves 0.6 ps of the aim. Every flop group lies
within the 26 ps window about the mean in the clock report of both cells.

The following table gives the mean arrival at SS and FF of the ``clk`` flops, the macro
clock pins and the ``clk_reg`` flops (ps), from the clock reports of run 16, run 20 and
this run.

==========================  =======  =======  =======  =======  =======  =======
Cell and sinks              1.1 SS   1.1 FF   1.2 SS   1.2 FF   1.3 SS   1.3 FF
==========================  =======  =======  =======  =======  =======  =======
nene_dau, clk flops         265.8    169.1    283.1    178.6    278.0    176.0
nene_dau, macro pins        263.2    167.4    285.9    181.7    279.5    177.0
nene_dau, clk_reg flops     126.1    82.6     163.2    103.8    134.1    82.6
nene_dau4, clk flops        286.8    183.7    293.0    187.7    288.1    183.9
nene_dau4, macro pins       285.1    182.3    297.3    190.1    289.6    185.0
nene_dau4, clk_reg flops    151.2    97.1     186.5    119.7    171.3    106.4
==========================  =======  =======  =======  =======  =======  =======

Four-lane setup
===============

The worst setup path of ``nene_dau4`` in run 20 (+73.0 ps at SS) runs from
``u_csr.pass_busy_q``, a control bit that every hash unit reads, through its fan-out
buffers and the bucket adders of ``g_hash[2]`` to ``bucket1[3]``. A rebuild of release
1.1 (commit d0fd8b2, ``make CONFIG=nene_dau4 THREADS=3 gds``) timed with the same
extraction gives the same path 179.9 ps of slack against 63.1 ps in the release 1.2
layout. The clocks are equal within 0.5 ps (launch 282.3 and 282.7 ps, common path
credit 28.6 and 26.3 ps). The data path is 111.6 ps longer: the flop is an SDFHx1 in
place of an SDFHx2 and its fan-out is two BUFx3 stages at 18 and 26 loads (114 ps of
edge) in place of BUFx6f stages, which costs 71 ps up to the hash logic, and the
re-synthesized hash logic behind it takes 41 ps more. Both follow from the recovery of
release 1.2, which synthesized the netlist again and sizes for area where a path keeps
its margin, not from the floorplan, placement or tree, so nothing was changed for it.
In this run the worst four-lane setup path is ``pt_in_valid`` to the enable of the west
station's data gate (+95.8 ps), and the hash path keeps more.

Figures
=======

The following table compares release 1.2 (run 20) with this run.

======================================  =============  =============  =============  =============
Figure                                  nene_dau       nene_dau       nene_dau4      nene_dau4
                                        run 20         run 23         run 20         run 23
======================================  =============  =============  =============  =============
Pins off the pin table                  1,000          0              0              0
Setup, SS                               +119.4 ps      +102.7 ps      +73.0 ps       +95.8 ps
Hold, FF                                +5.5 ps        +7.1 ps        +6.9 ps        +2.4 ps
Own skew, SS                            76.9 ps        69.0 ps        77.1 ps        71.4 ps
Insertion, late SS                      304.2 ps       295.1 ps       315.6 ps       309.2 ps
Command latency and skew                263, 39 ps     257, 46 ps     271, 35 ps     266, 38 ps
Placed cells                            71,827         70,767         82,901         82,658
Hold buffers                            3,753          3,021          4,128          4,345
Standard-cell area (um2)                12,129.2       12,004.9       14,001.0       13,926.9
Standard-cell power (mW)                14.24          13.85          15.32          14.59
Total power (mW, estimate)              74.6           74.2           87.5           86.8
IR drop (estimate)                      1.20%          1.20%          1.05%          1.05%
Coverage, lines and branches (%)        99.57/99.60    99.57/99.60    99.57/99.59    99.57/99.59
Mutants, all and control                26/30, 20/20   26/30, 20/20   27/30, 19/20   27/30, 19/20
======================================  =============  =============  =============  =============

What was not run
================

The release run from a clean checkout is run 24. The skew attempts other than this
run's flow were judged on the final stage of the flow and the clock report, not by the
sign-off command. The four-lane placed-cell target of release 1.2 (82,000) is still
missed, by 658 cells, and stays listed. The trace of the W arcs ran on the release 1.2
views only, since the release 1.3 check passes.
