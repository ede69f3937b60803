==========================================
Run 10: registers without function removed
==========================================

Synthesis keeps every register under its own name (the tools note, section 3), so
register bits that are constant or equal to another register from reset on stay in
the netlist. A reading of the netlist of the frozen RTL found 284 such bits. They
serve no function, which is a review reason to change the frozen RTL, so commits
a91e4e1 to 1b095ab remove them. The port behaviour is unchanged, except that the
tied address and length bits of AW and AR now hold their constant value also while
the valid is low. The base is commit b22317c, whose synthesized netlist is the same,
byte for byte, as that of the signed-off layout.

Registers removed
=================

Every bit was checked in the RTL before it was removed. The following table lists
them, in the order of the commits.

=======================================  ====  ==================================================
Register                                 Bits  Why it serves no function
=======================================  ====  ==================================================
``cuckoo_lane.lookup_row``               48    Loaded with the bucket indices on issue, which
                                               ``lookup_key[15:0]`` holds under the same enable
``u_w_slice`` strobes                    56    Clients strobe whole pairs, so 32 bits carry 4
                                               values
``u_aw_slice`` address 7:0, length       32    Every write starts on a page and has 8 beats
``u_ar_slice`` address 7:0, length 7:3   26    Every read starts on a page and has at most 8 beats
``writeback.aw_addr[7:0]``               8     Always zero, no longer read once AW is tied
``read_feeder.ar_beats[3]``              1     The beat count is at most 7
``read_feeder.beat_present[0]``          1     The first pair of a beat is always present
``writeback.capture`` of lane 3          64    Zero at three lanes
``writeback.wb_write``                   1     Equal to ``arrive_pipe[0]`` at any read latency
``spill_engine.settle_q`` bit 1          32    The counter starts at ``SETTLE_CYCLES`` = 1
``spill_engine.bank_read_enable``        6     Eight bits carry two values, one per bank group
``part_alloc.entry_rank_q``,             9     Pair 0 always ranks 0 and pair 1 at most 1
``head_rank`` bits 0, 1, 3
=======================================  ====  ==================================================

The three bits of ``head_rank`` were not in the netlist reading. They are constant for
the same reason as those of ``entry_rank_q`` and were removed with them. The tied AW
and AR bits rely on what the clients send, so assertions in ``axi_master`` check every
request. Each assertion was seen to fail once on a copy of the RTL with a bad client
(write-back ``aw_len`` of 6, spill strobes of ``8'b00000001`` on an empty entry, and a
read address whose low byte is ``8'h20``), in the workload run built with assertions on::

    [7616000] %Error: axi_master.sv:293: Assertion failed in nene_dau_tb.dut.u_axi_master.unnamedblk1
    [3609000] %Error: axi_master.sv:295: Assertion failed in nene_dau_tb.dut.u_axi_master.unnamedblk1.unnamedblk2
    [5996000] %Error: axi_master.sv:298: Assertion failed in nene_dau_tb.dut.u_axi_master

``LANES = 4`` and other values of ``READ_LATENCY`` and ``SETTLE_CYCLES`` keep working,
because the capture is sized by ``LANES``, ``wb_write`` is the first stage of the
arrival pipe and the settle counter is sized by its parameter.

The free-entry counts of the lane dealer (``u_lane_dealer.g_lane[*].free``) always
equal 8 minus the fill, but they stay. They are precomputed registers that keep a
subtractor out of the path that decides whether a beat fits, so they serve timing.

Commands
========

The base was built in its own folder, and the trimmed RTL in ``build/flow``::

    make synth THREADS=4 BUILD=build/before                  # at b22317c
    make synth THREADS=4
    make equivalence EQUIVALENCE_NETLIST=build/flow/synth/nene_dau.v THREADS=4
    make synth THREADS=4 PARAMETERS=LANES=4 BUILD=build/lanes4
    make equivalence EQUIVALENCE_NETLIST=build/lanes4/synth/nene_dau.v BUILD=build/lanes4 \
         PARAMETERS=LANES=4 THREADS=4
    signoff run signoff/nene_dau.toml --only lock,design,bench,coverage,mutants -j 4 \
         --out build/signoff/func
    signoff run signoff/nene_dau.toml --only rtl,equiv,structure -j 4 -D flow=build/flow \
         --out build/signoff/rtl
    make xcheck
    make place THREADS=4
    make place_checks check equivalence early THREADS=4

``make unit-size`` needs a DEF of the same netlist, and with ``UNIT_SIZE_DEF`` empty it
passes ``--def`` without a file and stops. The unit tables below therefore come from
the three commands of the target run by hand without ``--def``, and the placed split
from ``scripts/unit_size.py`` with the placed DEF of each netlist.

Synthesis
=========

The following table compares the two netlists at three lanes. Cells, flops and area
are those of ``make unit-size``, which leaves out the macros, and the slack is the
synthesis estimate of the layout at 1,176 ps.

===========================  ============  ============
Figure                       b22317c       1b095ab
===========================  ============  ============
Cells                        66,594        65,854
Flops                        17,404        17,120
Clock gates                  185           181
Flop inverters               9,925         9,661
Hold multiplexers            5,550         5,306
Standard-cell area           10,225.8 um2  10,084.3 um2
Estimated setup slack        +4.6 ps       +18.3 ps
Cells at four lanes          76,839        76,682
Flops at four lanes          19,895        19,659
===========================  ============  ============

The four-lane figures of the base are those of run 09. The units whose flops changed
are given in the following table.

================  ============  ===========  ============  ===========
Unit              Flops before  Flops after  Cells before  Cells after
================  ============  ===========  ============  ===========
part_alloc                 993          984         3,061        3,055
spill_engine             1,799        1,761         4,718        4,524
axi_master               1,260        1,146         4,184        3,910
read_feeder                524          522         1,340        1,336
cuckoo_lane x3           5,286        5,238        26,127       26,315
writeback                1,018          945         2,117        1,988
================  ============  ===========  ============  ===========

Synthesis is sensitive to the order in which it meets the gates, so units that the
change does not touch moved as well: ``hash_unit`` by -160 cells, ``part_xbar`` by
-198, ``csr`` by +27 and the top glue by +22. To tell the change from that spread, the
synthesis script was also run with seeds 1 to 7 on a copy outside the repository. The
following table gives the cells of each commit (seed 0 is ``make synth``) and the mean
change over the eight seeds, with its standard error.

=========  ======================================  ======  ======  =================
Commit     Change                                  Flops   Seed 0  Mean change
=========  ======================================  ======  ======  =================
b22317c    base                                    17,404  66,611
a91e4e1    lookup rows                             17,356  67,430  +406 (SE 159)
65bbfb6    W strobes                               17,300  66,669  -204 (SE 124)
0bb800e    AW and AR fields                        17,233  65,980  -98 (SE 139)
8428b1a    read feeder                             17,232  66,043  -116 (SE 176)
349d81a    write-back                              17,167  65,800  -738 (SE 146)
048d2e3    spill engine                            17,129  65,458  +16 (SE 160)
1b095ab    rank bits                               17,120  65,871  -18 (SE 122)
=========  ======================================  ======  ======  =================

These cell counts are the synthesis report's, which include the 17 macros. Over the
seven commits the mean falls by 752 cells (SE 97), from 66,391 to 65,639. Most of it
comes from the write-back, whose adders of ``capture[2] + capture[3]`` synthesis could
not reduce while the zero flops of lane 3 were kept. The lookup rows cost cells
instead. After that commit about 250 more full-bit flags take an inverter and a hold
multiplexer in every seed, although the full bits are not changed. The worst slack
into the execute stage at zero wire load stayed within the spread (mean 143 ps before,
134 ps after).

Placement
=========

The floorplan derives the outline from the netlist, so the smaller netlist gives a
smaller die. The base was placed again with the same flow for the comparison.

===============================  ====================  ====================
Figure                           b22317c               1b095ab
===============================  ====================  ====================
Core                             250.992 x 179.280 um  247.968 x 177.120 um
Die (1.4000:1)                   257.040 x 183.600 um  254.016 x 181.440 um
Utilization, placed (check)      53.0%                 53.9%
Placed cells, taps excluded      74,777                73,804
Standard-cell area, placed       12,095.5 um2          11,921.2 um2
Scan chains                      16 of 1,087 to 1,088  16 of 1,070
HPWL after legalization          718,118 um            699,442 um
Setup WNS / TNS at SS, ideal     +49.86 ps / 0         +94.47 ps / 0
Hold at SS, ideal                +12.60 ps             +12.55 ps
===============================  ====================  ====================

The floorplan check passed, and the placement check found 0 failures, with 53 entries
bounded by ``set_max_delay`` alone accepted. The placed netlist was proved equivalent
to the RTL, and the early sign-off run on the placed DEF passed (``placement``,
``constrained``, ``exceptions`` and ``sdc``, 73,986 timed endpoints).

Checks
======

The following table gives the result of every check on the trimmed RTL.

=======================================  =====================================================
Check                                    Result
=======================================  =====================================================
Equivalence, synthesized netlist         equivalent, 17 macros at their pins
Equivalence, four lanes                  equivalent, 20 macros at their pins
Equivalence, placed netlist              equivalent
Sign-off ``design``, ``bench``           pass, 11 runs, 3.85, 1.00 and 0.53 pairs a cycle,
                                         45,390 cycles
Sign-off ``coverage``                    pass, 99.57% of lines, 99.60% of branches
Sign-off ``mutants``                     pass, 26 of 30 and 20 of 20
Sign-off ``lock``                        not applicable, no lock folder beside the checkout
Four-state check (``make xcheck``)       pass, both runs
Testbench with assertions enabled        pass, all 11 runs
Sign-off ``rtl``, ``equiv``,             error, no final DEF
``structure`` on ``build/flow``
=======================================  =====================================================

The mutants are the same as on the base, which also gave 26 of 30 and 20 of 20 with
the same four survivors: the write-gate enable of bank 6 and the write enable of bank 4
stuck at 1, ``~read_blocked`` in the count table of lane 2 stuck at 1, and the skid
branch of ``beat_last`` in the read feeder stuck at 1. The sign-off command builds the
testbench without assertions, so only the runs with assertions enabled, which were
built from the same command with ``--assert`` added, check the assertions of the lanes
and of ``axi_master``.

What failed or was not run
==========================

``rtl``, ``equiv`` and ``structure`` need the final DEF and stopped with
``files.def: there is no file build/flow/final/nene_dau.def``. The routed layout was not
built. To see what they will find, they were run once more with ``-D flow`` naming a
folder that holds the synthesized netlist and, as ``final/nene_dau.def``, the placed DEF. ``equiv`` and ``rtl`` passed (88 of 54,760 compare points rest on
random cycles), and ``structure`` failed::

    FAIL  structure    6 of 7 items passed, 20 s
            fail constant_output: 29 constant outputs not listed under [[allow]] what =
            "constant_output": m_axi_araddr[0], m_axi_araddr[1], m_axi_araddr[2], ...

The 29 outputs are the tied bits of AW and AR. They must be listed as allowed constant
outputs in the sign-off configuration, or the commit that ties them (0bb800e) must be
left out. With such a list in a copy of the configuration the check passed on the
placed DEF.

The equivalence of the new netlist with the base RTL ended without an answer (exit 2)
after 11 minutes, because the removed registers have no partner. The clock tree,
routing and sign-off on a layout were not run, so timing with the merged loads of
``arrive_pipe[0]`` (write-back capture and the three count tables) and of the two bank
read enables (four banks each) is known only at placement with ideal clocks. The die
of the rebuilt layout will be 254.016 x 181.440 um instead of 257.040 x 183.600 um,
which moves every pin. The signed-off layout, built before the die was set to exactly
1.4:1, has a die of 255.312 x 183.600 um.
