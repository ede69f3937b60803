====================================
Run 09: four lanes through placement
====================================

The design was built with ``LANES = 4`` (20 macros) through synthesis, the
testbench's runs and placement, from the RTL and flow of commit 2de36db. No flow
script or setting was changed for four lanes. The same steps with three lanes, in a
build folder of their own, give the comparison.

Commands
========

The flow ran with these make calls::

    make synth        PARAMETERS=LANES=4 BUILD=build/flow THREADS=4
    make place        PARAMETERS=LANES=4 BUILD=build/flow THREADS=4
    make check        PARAMETERS=LANES=4 BUILD=build/flow THREADS=4
    make place_checks PARAMETERS=LANES=4 BUILD=build/flow THREADS=4
    make equivalence  PARAMETERS=LANES=4 BUILD=build/flow THREADS=4

The testbench sets no parameter, so it ran on a copy of the RTL in the build folder
in which only the default of ``LANES`` in ``nene_dau.sv`` was changed from 3 to 4.
The copy was built as the sign-off command builds the testbench (``verilator
--binary --timing``), with the macro models of ``tb/macros`` and the clock-gate
model of ``tb/cells``. Each run listed in ``design.json`` was started with
``+period_ns=1.176`` added. A run passed when it printed ``BENCH PASS``, no
``BENCH FAIL`` or error, and exited with 0. The same build of the unchanged RTL
reproduced the figures of run 07 (3.85, 1.00 and 0.53 pairs a cycle, 45,390
cycles).

Synthesis
=========

The netlist holds 20 macros, as the following table shows beside three lanes.

==========================  ============  ============
Figure                      Three lanes   Four lanes
==========================  ============  ============
Cells                       66,611        76,839
Flops                       17,404        19,895
Clock gates, inferred       164           192
Clock gates, in the RTL     21            22
Macros                      17            20
Area with macros            21,508.5 um2  26,087.7 um2
Standard-cell area          10,225.8 um2  11,777.9 um2
Estimated setup slack       +5 ps         +6 ps
==========================  ============  ============

The cell report of the four-lane netlist gives::

    19884     5798.174   DFFHQNx1_ASAP7_75t_L
      214       59.282   ICGx2_ASAP7_75t_L
        8    11007.528   fakeram_256x128
       12     3302.256   fakeregfile_128x64

The areas are those of the Liberty views. The estimated slack is the synthesis
estimate of the layout at 1,176 ps, and its latest path at four lanes runs inside
the count table of lane 1 (``add_row`` to ``write_value``). The cell figure is the
synthesis report's, and for the three-lane netlist the sign-off command counts
66,594. That netlist is the same file, byte for byte, as the one of the signed-off
build.

Testbench
=========

Every run passed at four lanes, as the following table shows. Each run with a pass
that holds keys of hash lane 3 printed ``the design has 4 lanes``.

===================================  ===========  ===========  ==================
Run                                  Three lanes  Four lanes   Lane count found
===================================  ===========  ===========  ==================
workload                             pass         pass         4
axi_stalls, seed 1                   pass         pass         4
axi_stalls, seed 2                   pass         pass         4
errors                               pass         pass         4
stash                                pass         pass         none
epoch_wrap                           pass         pass         4
registers                            pass         pass         4
reset_core                           pass         pass         4
reset_reg                            pass         pass         4
reset_min                            pass         pass         4
review                               pass         pass         4
===================================  ===========  ===========  ==================

The workload run printed the following figures.

================================  ===========  ==========  ========
Figure                            Three lanes  Four lanes  Target
================================  ===========  ==========  ========
partition_pairs_per_cycle         3.85         3.85        >= 3.0
lane_repeat_pairs_per_cycle       1.00         1.00        >= 1.0
lane_mixed_pairs_per_cycle        0.53         0.56        >= 0.4
cycles                            45,390       44,233
================================  ===========  ==========  ========

The lane figures are measured on lane 0 with keys of hash lane 0 only, which go to
lane 0 at either lane count. The mixed figure still moved (124 pairs in 223 busy
cycles, against 233). The likely cause is the lane's victim LFSR, which steps on
every cycle of the lane's gated clock, so its state depends on the lane's earlier
work, and at three lanes lane 0 also takes a third of hash lane 3. This was not
isolated.

Two checks are weaker at four lanes:

- The lane pair counts in the case files come from the reference model at three
  lanes, with hash lane 3 folded and the fourth count zero. The workload run
  accepts a case's counts when they equal the bench's own count for three or for
  four lanes, so at four lanes they are compared only with the three-lane fold, and
  nothing ties the bench's four-lane count to the model. The design's
  ``LANE_PAIRS`` are still held exactly to the bench's four-lane count in every pass
  without a stash overflow.
- The stash run has no pass with keys of hash lane 3, so the bench never decides
  the lane count there. Its keys are all of lane 0, for which both counts agree.

The four-lane count check was seen to fail on a bad copy of the RTL in which the
dealer sent hash lane 3 to lane 2. Ten of the eleven runs failed, the workload run
with ``workload pass 0: LANE_PAIRS[2] 266, expected 128``. The stash run passed on
that copy, because its keys never reach lane 3.

Placement
=========

The floorplan derives the outline from the four-lane netlist, and the macro script
placed all 20 macros without a change. The floorplan printed::

    outline: cells 13228.3 um2, macros 14606.6 um2, taps 276.1 um2
    outline: core 275.184 x 196.560 um, die 281.232 x 200.880 um
    lanes: pitch 66.30 um, channel 28.86 um

The following table compares the placed designs.

===============================  ====================  ====================
Figure                           Three lanes           Four lanes
===============================  ====================  ====================
Core                             250.992 x 179.280 um  275.184 x 196.560 um
Die (1.4000:1)                   257.040 x 183.600 um  281.232 x 200.880 um
Lane pitch, channel              80.33 um, 42.89 um    66.30 um, 28.86 um
Utilization, floorplan           52%                   52%
Utilization, placed (check)      53.0%                 53.2%
Placed cells, taps excluded      74,794                86,181
Standard-cell area, placed       12,096 um2            13,900 um2
Scan chains                      16 of 1,087 to 1,088  16 of 1,243 to 1,244
Free M6 tracks for 513 pt pins   1,007                 1,106
HPWL after timing-driven pass    709,566 um            786,591 um
Routing estimate, top 1%         0.983 of target       1.012 of target
Setup WNS / TNS at SS, ideal     +49.86 ps / 0         -19.57 ps / -39.70 ps
Hold at SS, ideal                +12.60 ps             +11.28 ps
===============================  ====================  ====================

The floorplan check passed (die 1.4000:1, utilization 53.2%, 4 lanes and 20
macros, balanced chains). The placement check found 0 failures, with all 20 macros
fixed inside the core, apart and on the grid, no constraint matching nothing, and
both supplies connected. The placed netlist was proved equivalent to the four-lane
RTL, with the 20 macros compared at their pins. No stage logged a warning.

Setup missed at three endpoints, all in the write-back's adder tree::

    Startpoint: u_writeback.capture[160]$_DFFE_PP_
    Endpoint: u_writeback.partial[127]$_DFFE_PP_
                                    -19.57   slack (VIOLATED)
    Startpoint: u_writeback.capture[160]$_DFFE_PP_
    Endpoint: u_writeback.partial[126]$_DFFE_PP_
                                    -13.07   slack (VIOLATED)
    Startpoint: u_writeback.partial[0]$_DFFE_PP_
    Endpoint: u_writeback.assembly[223]$_DFFE_PP_
                                     -7.06   slack (VIOLATED)

With three lanes ``capture[3]`` is zero, and the second adder of the first level
(``capture[2] + capture[3]``) reduces to a copy. At four lanes it is a 32-bit ripple
of full adders of about 1,070 ps. The same adder for lanes 0 and 1 meets with
+86 ps, and the second level (``partial[0] + partial[1]``) falls from +49.9 ps at
three lanes to -7.1 ps on the wider floor. The placement stage repairs only slew,
capacitance and fanout. The setup repair of the clock-tree stage was not run, so
whether it recovers the 19.6 ps is open. A faster adder or one more register stage
in the write-back would be an RTL change.

What was not run
================

The clock tree, routing, the ECO stage and every later step were not run at four
lanes, nor the sign-off command, coverage, mutants, netlist simulations, the scan
shift simulation or the four-state check. Insertion delay and skew over 20 macro
clock pins, hold repair, the hold-buffer share, IR drop and DRC at four lanes are
therefore unknown. The testbench ran on the RTL copy described above, and the
repository's default stays at three lanes.
