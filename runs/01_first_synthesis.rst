===================================
Run 01: first synthesis, four lanes
===================================

The full RTL with four lanes was synthesized to the SS LVT library with
registers kept under their own names and polarity.

Result
======

The netlist held 105,262 cells, 23,317 of them flops, and 29,361 um2 including
the macros. Half of the cells were per-flop logic, as the cell report shows::

    23317   6799.237   DFFHQNx1_ASAP7_75t_L
    25825   1129.586   INVx1_ASAP7_75t_L
    23353   2723.894   AO32x1_ASAP7_75t_L

Diagnosis
=========

ASAP7 flops have only QN and no enable, so every kept register costs an
inverter and an enable multiplexer. The read feeder alone held 4,079 flops in
a 16-beat read buffer that was sized so that it never back-pressured the R
channel, against a planned 1,000 cells for the unit.

Fix
===

The read feeder keeps up to eight bursts outstanding and holds the R channel
through a two-entry skid buffer (524 flops, 2,079 cells). Run 02 adds clock-gate
inference for wide enables.
