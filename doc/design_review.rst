========================
Nene-DAU Design Review
========================

The plan was reviewed before any design work, from the requirements and the plan alone,
in three independent passes. The first pass worked ordinary operation through the plan,
the second its limits, errors and mode changes, and the third recomputed its budgets, with
small Python models of the lane tables and the partition queues for the budget figures.
Only faults that could be shown with a concrete failing case were kept. A second review
of the fixed plan added four cases (C1 to C4). Every finding was accepted, and the plan
and the specification were fixed as stated below. Decisions made since then that changed
the architecture are listed as D1 to D5, each with the case that led to it. Section 3
gives the findings on the implementation.


1. Severity
===========

The findings are graded as in the following table.

========= ===============================================================================
Severity  Meaning
========= ===============================================================================
High      A wrong count, a lost or repeated pair or access, or a protocol violation
Medium    A wrong or unusable result in a rarer case, or a sign-off target missed
Low       A gap in the plan or a small shortfall of a budget, with no wrong result
========= ===============================================================================


2. Findings
===========

The following table lists each finding with its failing case, its fix and the test or
run that covers it. Runs named ``+test=...`` are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

 * - Item
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - R1
   - Two new keys of one empty T0 bucket reach a lane in consecutive cycles. The second
     reads the bucket before the first is written and writes over it, so the first key is
     counted again later.
   - High
   - L1 compares the table and row of its read with every write issued since and uses
     the newer bucket.
   - ``+test=review`` (two and three new keys of one T0 bucket back to back, the
     model's same-bucket sequence), exact counts in ``+test=workload``
 * - R2
   - The end-of-stream flush reads a row while its last pair still waits in a bank queue,
     and the burst carries the old slot with its strobe set.
   - High
   - The flush starts only when the crossbar and all bank queues are empty.
   - ``+test=review`` (flush behind full bank queues, pages held by W back-pressure)
 * - R3
   - A beat sends two pairs to a bank queue with one free entry, or three pairs to a
     partition with two free slots, and a pair is lost or overwrites a waiting page.
   - High
   - The input stalls when a bank queue or a partition lacks room for the beat.
   - ``+test=review``, ``+test=axi_stalls`` (W back-pressure holding pages),
     ``+test=workload``
 * - R4
   - All 256 epochs are used between clears, so no value means empty, and key (group 0,
     value 0) is a false hit or every slot looks full.
   - Medium
   - Epoch 0 is reserved for cleared slots, passes use 1 to 255, and the tables are
     cleared when the epoch steps from 255 to 1.
   - ``+test=epoch_wrap`` (260 passes with the key present and absent)
 * - R5
   - The eviction walker needs the victim's other bucket, but the hash units are busy
     with the read stream.
   - Low
   - Each slot holds a stored form of its key that contains both bucket indices, so
     the walker reads the victim's other bucket from the slot and needs no victim hash.
     The lane adds the seed to each incoming key and takes the bucket indices from the
     hash units.
   - ``+test=stash``, exact counts in ``+test=workload``
 * - R6
   - A reset while the lanes are idle does not reach their flops because their clock
     gates are off, and a stale stash key is a false hit in the next pass.
   - High
   - The synchronized reset is part of every lane and bank clock-gate enable.
   - ``+test=stash`` (core reset after a pass that left stash entries),
     ``+test=reset_core``, the four-state simulation after reset, ``make clock-gating``
     (every gate passes each reset cycle)
 * - R7
   - At 70% to 80% load random-walk eviction with blocking four-cycle steps gives about
     0.2 pairs a cycle against the target of 0.4.
   - High
   - Guided victim choice by bucket-full bits, two-cycle steps that share the tables with
     lookups, a 32-step limit, and a cycle model before the RTL.
   - FIGURE ``lane_mixed_pairs_per_cycle`` of ``+test=workload``, the lane cycle model
 * - R8
   - A core reset after three of eight W beats leaves the slave expecting five more, and
     read data of old bursts is taken as the next pass's pairs.
   - High
   - ``rst_n`` is the interface reset of the stream and the AXI master, so the source and
     the slave are reset with the block, and every valid is low during reset.
   - ``+test=reset_core`` (reset in each phase, register access in the first cycle
     after)
 * - R9
   - The count tables are cleared only by the write-back, so the first job after a reset
     reports old plus new counts. The clear and the increment bypass rely on a same-row
     read and write.
   - High
   - The reset clear zeroes every count row, the write-back writes zero one cycle after
     its read, increments bypass at distances one and two, and the macro model returns
     unknown data for a same-row read and write.
   - ``+test=reset_core`` (reset in each phase and in the table clear, then a full
     job), gate-level runs from random and all-ones starts, ``+test=review``
     (increments of one count row two cycles apart)
 * - R10
   - A core reset of N cycles drops N + 2 beats of the neighbours' pass-through traffic.
   - Medium
   - The stations have no reset.
   - The pass-through checker of every run, beat by beat, also across the resets of
     ``+test=reset_core`` and ``+test=reset_min``, and the four-state simulation
 * - R11
   - Macros 40 ps early and a port flop 30 ps late give 89.5 ps of skew with OCV, and the
     lead helps hold at FF only half as much.
   - Medium
   - The first budget's macro lead is replaced by the macro clock window of the
     specification, section 4.2 (at most +60 ps on the earliest capture flop at SS and
     +25 ps on the earliest launch flop at FF), the 80 ps skew limit stays, and 6% of the
     cell area is kept for macro-input hold buffers.
   - ``make clock-report`` (window of every macro clock pin, insertion and skew by group
     at SS and FF), the hold-buffer area check
 * - R12
   - The M8 via stacks block about 110 of the 513 straight M6 tracks of the
     pass-through.
   - Low
   - The pass-through pins lie only in the gaps between M8 straps. The straps are
     0.544 um wide, so that no M6 via pad is taller than the 640 nm the layer allows.
   - The floorplan check, routed length of the pass-through nets
 * - R13
   - Three idle W cycles per spill burst give 2.9 pairs a cycle, below the target of 3.0.
   - Low
   - At most two idle W cycles per burst, the bank read ahead of the W beat, and enough
     writes outstanding for the write-response latency.
   - FIGURE ``partition_pairs_per_cycle`` of ``+test=workload``
 * - C1
   - The eviction walker reads a bucket, a new key is inserted into it, and the walker's
     write then overwrites that key.
   - High
   - The walker's own read is compared with every later write, and the walker uses the
     newer bucket before it decides and writes.
   - ``+test=review``
 * - C2
   - A repeat of a key arrives while L2 evicts that key, finds it in no slot, and counts
     it again.
   - High
   - The L1 lookup also compares its key with the victim that L2 evicts in the same
     cycle.
   - ``+test=review``
 * - C3
   - A core reset between ``reg_ack`` rising and ``reg_req`` falling lets the core see the
     still-high request and execute the write again.
   - High
   - An acknowledged flag in the ``clk_reg`` front end holds ``reg_ack`` and blocks the
     request until ``reg_req`` falls. The core reset does not clear it, and the core keeps
     its own acknowledge through the reset while the request is high.
   - ``+test=reset_min`` (core reset between ``reg_ack`` rising and ``reg_req``
     falling, and swept over every cycle of a write)
 * - C4
   - A stash overflow invalidates a partition's counts, but with one write-back per job
     they cannot be separated from the other partitions.
   - Medium
   - A write-back may follow every pass, so each 1 KB result belongs to one partition
     and a flagged partition can be discarded and run again.
   - ``+test=stash`` (write-back after the overflowing pass)
 * - D1
   - Synthesis with four lanes gives about 70,000 cells, far above the planned 50,000
     placed cells, while three lanes give 60,000 to 67,000.
   - Medium
   - ``LANES`` = 3 with 17 macros. A pair of hash lane 3 goes to lane
     (bucket0 XOR bucket1) mod 3, and the registers of lane 3 read 0. Four lanes remain a
     parameter setting.
   - ``+test=workload`` (lane pair counts and ``LANE_PAIRS`` against the three-lane
     model, the throughput figures), make figures
 * - D2
   - An ASAP7 flop has no enable, so every register with a load enable costs an
     inverter and a multiplexer per bit. The netlist held about 92,000 cells.
   - Medium
   - Synthesis turns the enable of every register group of 64 bits or more into an
     ``ICGx2`` clock gate (164 gates) with its test enable on ``scan_en``. Smaller groups
     would add several hundred gated branches for the tree to balance.
   - make scan-shift (gated flops shift with ``scan_en`` high), make clock-report,
     make xcheck
 * - D3
   - A read buffer sized never to stall the R channel took 4,079 flops in the read
     feeder against 1,000 planned cells. Without it, a beat that arrives in the cycle
     the beat path stalls is lost.
   - High
   - Up to 8 bursts outstanding without reserved space. The R channel is held through a
     two-entry skid buffer, whose ``rready`` is the empty second entry.
   - ``+test=axi_stalls`` (R valid gaps and latency spread),
     ``+test=workload``
 * - D4
   - At power-up with both resets at minimum length and released together, the front
     end keeps a random request until its own reset arrives (up to about 30 ns), after
     the core has left reset (about 12 ns). The core executes a random register access,
     possibly a start command, in 81 of 300 random starts.
   - High
   - The core synchronizes the ``rst_reg_n`` pin itself and starts no access while it is
     low. At power-up ``rst_reg_n`` must be low before ``rst_n`` rises.
   - ``+test=reset_min`` (both resets together from a random start state), make xcheck
     (either reset ending last)
 * - D5
   - The write-back zeroes each count row right after its read, so a row that the W
     channel cannot take in time is lost. A beat holds four rows.
   - Low
   - Rows are read only while the assembly, the held beat and the W registers can hold
     them, and the four AW transfers are issued at the start. W runs at one beat per
     four cycles from release 2.1 on (section 9, W1).
   - ``+test=axi_stalls`` (write-backs under W back-pressure), ``+test=workload``
     (result image), ``+test=review`` (long and short W stalls)


3. Findings on the Implementation
=================================

A reading of the signed-off implementation (the README, the specification's sections
2.4, 4.2 and 7.1, the clock report, the run records and the layout picture) gave the
cases below, graded as in section 1. Rows M14 to M30 give the four mutants that the
sign-off command's mutants check left as survivors, by their number in the table of
run 12.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

 * - Item
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - I1
   - The outline that the neighbours place is the die, but only the core was 1.4:1. The
     die of 255.312 x 183.600 um was 1.3906:1, so a row of tiles at the tile pitch would
     not abut.
   - Medium
   - The die is exactly 1.4:1, with the core centred in it (257.040 x 183.600 um in run
     11, 254.016 x 181.440 um for the trimmed netlist of run 12). The floorplan check holds the die's ratio and grid, and failed
     on the old outline.
   - ``make check``, the sign-off goal on the die area, runs 11 and 12
 * - I2
   - The README listed the first plan's macro clock lead as not met in a design that it
     called signed off, with nothing pending.
   - Low
   - The specification, section 4.2, derives the window that the read-to-decision path
     and the macro-input hold need from the macro clock arrival against its capture and
     launch flops, which replaces the lead as the target (R11).
   - ``make clock-report`` (every macro clock pin against its window at SS and FF)
 * - I3
   - Four mutants survived, and no test showed that a lane or bank clock gate is closed
     while its unit is idle, which the specification requires.
   - Medium
   - An own clock-gating testbench counts the gated clock edges of every lane, bank and
     station gate over idle stretches and the workload. Rows M14 to M30 give each
     survivor. The design is unchanged.
   - ``make clock-gating``, ``+test=review``, the specification, section 11.2
 * - I4
   - The layout held 85,476 placed cells against the plan's estimate of about 50,000,
     with no account of where the cells go, and registers that serve no function were
     kept by the register keep policy of synthesis.
   - Low
   - The specification, section 2.4, gives flops and cells of every unit beside its
     estimate with the reason for each that is more than a quarter over, and the split
     of the placed cells. The registers without function were removed from the RTL (run
     10).
   - ``make unit-size``, run 10
 * - I5
   - The specification claimed that four lanes build with 20 macros, which no run
     showed.
   - Low
   - Run 09 took four lanes through synthesis, the testbench's runs and placement. The
     write-back's adders miss setup by 19.6 ps at placement there, and the later stages
     were not run.
   - Run 09
 * - M14
   - Mutant 14 holds bank 6's write-gate enable at 1. The write clock runs every cycle,
     while the macro write enable still selects each write, so only power changes and
     no port differs.
   - Low
   - None in the design. The clock-gating check counts every gated clock edge.
   - ``make clock-gating`` (no edge in idle stretches, write edges equal to the pairs
     of each bank)
 * - M15
   - Mutant 15 lets the count table read the row that its write stage holds, a same-row
     read and write that the PDK does not define. The add stage takes the written value,
     so no port differs.
   - Low
   - None in the design. A directed case makes increments of one row two cycles apart,
     which no run reached before.
   - ``+test=review`` (one count row), through the assertion of the count table
 * - M22
   - Mutant 22 holds bank 4's macro write enable at 1. The stale queue-head entry is
     written in reset and with ``scan_en`` high, to rows that the next partition phase
     writes before any read, so the bank content differs but no port does.
   - Low
   - None in the design. No sequence reaches a port, and the argument is in the
     specification, section 11.2.
   - ``make clock-gating`` (no macro write in the reset and ``scan_en`` stretches)
 * - M30
   - Mutant 30 sets the read feeder's last flag on every beat from the skid entry. The
     flag reaches only the slot allocator, which takes no beat in a pass and reloads it
     before use, so no port differs.
   - Low
   - None. The argument is in the specification, section 11.2.
   - None (no port or used state differs)


4. Review of the Four-Lane Derivative
=====================================

The plan for the four-lane derivative ``nene_dau4`` (20 macros) was reviewed once, from
the requirements, the whole plan with its four-lane section, the sign-off limits and the
as-built release 1.0. The review reported three serious faults (F1 to F3) and several
smaller ones (F4 to F9), graded as in section 1. Every finding was accepted, and the plan
and the specification were fixed as stated below. Rows G1 onwards are cases that the
design work on the derivative found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

 * - Item
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - F1
   - The ``clk`` pin sits at the centre of the south edge. At the four-lane pitch of
     66.3 um it falls into the 4 um gap between the halos of lane 1's T1 and lane 2's
     T0, where no rows stand for the 84 um height of the tables. The root buffer is
     pushed about 21 um off centre, and the path to the far corner grows to about
     378 um.
   - High
   - A clock spine of about 8 um with rows runs north from the centre of the south
     band, taken from the lane channels, so that the pin and the root buffer sit at
     the centre.
   - ``make check`` (the floorplan check refuses a ``clk`` pin without a row within
     reach), the clock-tree trial of F2
 * - F2
   - Runs 07, 11 and 12 gave 321.7, 333.2 and 347.6 ps of insertion delay late at SS on
     nearly the same floor. On the four-lane die the path from the south-edge centre to
     a north corner grows from 303 to 336 um, and at about 0.8 ps/um the tree as built
     reaches 375 to 385 ps, over the 350 ps limit.
   - High
   - The tree is designed from its length, with a trunk of the largest clock buffers
     on the upper layers, gates at their branch points and a delay table by stage. A
     clock-tree trial on the placed four-lane database accepts or rejects the floorplan
     against the plan budget of 330 ps.
   - The stage tables of runs 14 and 16, the tree trial on the placed four-lane
     database (run 16), the clock report at SS of both configurations
 * - F3
   - A new tree and abstract for both configurations change the three-lane layout, its
     timing views, hold repair and recorded figures, so the 1.0 views no longer come
     from the checkout, while the plan said that release 1.0 stays as released.
   - Medium
   - Release 1.1 delivers both configurations, and the three-lane one is signed off
     again with new views. Release 1.0 stays buildable from its tag.
   - ``make signoff`` of both configurations from a clean checkout of release 1.1
     (run 17), the tag ``v1.0`` unchanged
 * - F4
   - The outline figures counted the macros by their Liberty area, not by the LEF
     footprint that they take on the floor.
   - Low
   - The outline counts the 20 macros at their LEF footprints (14,607 um2).
   - The specification, section 14.2, and the floorplan script's derivation
 * - F5
   - Both configurations would deliver a cell named ``nene_dau`` at two sizes, which a
     chip library cannot hold.
   - Medium
   - The four-lane top module and cell are ``nene_dau4``, which holds ``nene_dau``
     with ``LANES = 4``. The testbench selects it by a define.
   - ``signoff run`` of the ``nene_dau4`` configuration, the hand-off views of both
     cells
 * - F6
   - The test case files hold three-lane figures, and the stash run never reaches
     lane 3, so a fault in lane 3's stash passes.
   - Medium
   - The model writes the expected files at each lane count, the testbench reads the
     set of its configuration, and every run that checks lanes fails unless it reaches
     every lane.
   - ``+test=stash`` at four lanes, ``python3 -m model.cases --check``
 * - F7
   - The lane channels would be about two thirds full with lane logic, against 43% in
     release 1.0, and could overflow at global route.
   - Low
   - Congestion in the channels is read at global route before the floorplan is
     accepted.
   - Run 15
 * - F8
   - Two adder levels of the write-back sum fail setup at four lanes (-19.6 and
     -7.1 ps at placement in run 09), not one.
   - Medium
   - The write-back sum is pipelined for four terms behind a generate on ``LANES``, so
     that each level has a cycle of its own, and the three-lane netlist stays
     equivalent to release 1.0.
   - Setup at placement of the four-lane netlist, the equivalence of three lanes to
     release 1.0, the testbench at both lane counts
 * - F9
   - The plan said that one cycle covers 240 um of repeated wire, while release 1.0
     measured about 230 ps for 243 um, and the specification gave only the length of
     the station-to-station wire.
   - Low
   - The plan's sentence was corrected, and the specification, section 9.2, gives the
     measured delay against the 1,031 ps of the segment at both die widths.
   - The pass-through timing of both configurations in the sign-off runs
 * - G1
   - The abstract of release 1.0 puts every signal pin inside an obstruction of its own
     layer. A chip-level route to every pin of the closed abstract leaves 16 violations
     after detailed route and 82 in the router's final check on the three-lane layout
     (6 and 58 on four lanes), at the pins' sides and inner ends.
   - Medium
   - The abstract cuts a channel from the die edge to each signal pin on its layer, and
     a route trial in a small top level must reach every pin with no violation.
   - ``make route-trial`` and ``route-trial-cases`` (run 16)
 * - G2
   - The write-back of four lanes missed setup because each of its two cycles held a
     full 32-bit ripple chain, so one more pipeline stage alone would not have cured
     either level.
   - Medium
   - The four counts are reduced in carry-save form and the carry chain is cut at bit
     16 by the stage register, with the latency of three lanes (F8).
   - Setup at placement of the four-lane netlist, the testbench at four lanes
 * - G3
   - A core reset in a cycle of a write-back command could let the command run twice
     unseen, because a repeated register write gives the same value and no run reset
     the core during the command.
   - Low
   - None in the design. The reset run now resets the core in each cycle of a
     write-back command and checks that it runs once.
   - ``+test=reset_min``
 * - G4
   - The project's own clock figures, clock report and unit size table named the
     instances of the three-lane top, so they failed on the four-lane netlist, whose
     names start with ``u_dau.``.
   - Low
   - The checks read names past the instance that holds the design, and the unit size
     table knows the buffers of the tree's own trunk.
   - ``make own-checks CONFIG=nene_dau4`` (run 16)
 * - G5
   - The view budget check held the timing model's arcs within 20 ps of the flat
     timing. The four-lane read-address outputs read up to 29 ps pessimistic, because
     the model cannot remove the common clock path, and the check refused a correct
     model.
   - Low
   - The bound is the derate spread of the clock path to the reference register (its
     late less its early arrival), 38.6 ps at SS on four lanes.
   - ``make views-budgets`` on both cells, ``make budget_cases`` (a model more
     pessimistic than the spread is refused)


5. Review of the Area and Power Recovery
========================================

The plan for release 1.2, which removes the cells that add no function from both
configurations with the same function, ports, clocks, modes, limits and names, was
reviewed once, from the requirements, the whole plan with its recovery section, the
help of the sign-off command and the as-built release 1.1. The review reported five
faults (P1 to P5), all of medium severity as graded in section 1, with its figures taken
from the Liberty files of the PDK and the run records. Every finding was accepted, and
the plan was fixed as stated below. Run 18 gives the release 1.1 figures that the levers
are measured against.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

 * - Item
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - P1
   - The cells that add no function are the smallest of the design. On ``nene_dau`` the
     9,661 flop inverters take 423 um2, the 5,306 hold multiplexers 619 um2, the hold
     buffers 673 um2 and the setup repair cells 432 um2, about 17% of the 12,914 um2 of
     standard cells, while the scan flops take 48%. Gating the multiplexed groups at 16
     bits adds about 700 clock gates with their leaf buffers, and the hold buffers of
     the macro inputs stay, so all levers together give 7% to 10% of the area at best.
     Only register polarity and clock gating act before the outline is derived, so the
     die shrinks by about 2%.
   - Medium
   - The area target is at least 5% less standard-cell area, and the placed-cell
     targets are 82,000 for ``nene_dau4`` and 72,000 for ``nene_dau``. The plan's split
     of the workload power was corrected to about 18 mW of standard cells in both
     configurations, and register polarity counts only where it reaches most of the flop
     inverters.
   - Run 18 (``make unit-size`` and ``make power-split`` of release 1.1), run 19
     (levers), run 20 (release 1.2)
 * - P2
   - Power is signed off at TT, where the standard cells leak about 0.1 mW of about
     18 mW. RVT cells are about 1.22 times slower at SS, and repair to the uncertainty
     would let the read-to-decision cones of the lane tables fall from about 200 ps of
     slack to 35 ps, a margin that rests on the macros' typical-only timing views.
   - Medium
   - The threshold-voltage lever is dropped, and the LVT mix of release 1.1 stays.
   - None needed. The SLVT share of the own checks and the leakage of the power split
     are reported in run 19 (levers) and run 20 (release 1.2)
 * - P3
   - The own checks prove the three-lane netlist equal to the release 1.0 RTL. A
     register added for setup, or a complement register that the equivalence checker
     cannot pair with its original, passes the locked testbench but fails that proof,
     so the own checks fail.
   - Medium
   - An RTL change is made only where the equivalence checker proves the new RTL and
     each netlist equal to the release 1.1 RTL of the same configuration, with its
     polarity option for complement registers. The release equivalence is retargeted
     to release 1.1 and covers both configurations. RTL changes for setup stay out of
     release 1.2.
   - ``make release-equivalence`` on both cells, seen to fail on a changed copy, in
     run 19 (levers) and run 20 (release 1.2)
 * - P4
   - The pin script spreads the 513 pass-through pin pairs over the core height. Two
     rows less of core on ``nene_dau4`` (196.56 to 194.40 um) move every bit by up to
     about 2 um and push about six pins past the release 1.1 core, so the new abstract
     cannot replace the release 1.1 one.
   - Medium
   - The outline is derived again at the 52% starting utilization. The README and the
     integration notes state the change of outline and pin positions, and the pin
     table is issued again. The west and east pins of one cell still meet at matching
     heights.
   - The floorplan check and the pin-order check of the hand-off views on both cells,
     run 19 (levers), run 20 (release 1.2)
 * - P5
   - The electrical sign-off requires a buffer at every switching port, and run 05
     failed with 16 ports that met logic directly. The 1,666 port buffers of
     ``nene_dau`` (110 um2) all sit on switching ports, so removing them saves nothing
     that sign-off allows.
   - Medium
   - Port buffers are no lever. Of the cells added per load only the tie cells are
     shared within a reach.
   - The electrical check of the sign-off of both cells, run 19 (levers), run 20
     (release 1.2)
 * - G6
   - The first restitch of the scan chains after the tree followed each chain end back
     from its ``scan_out`` port through any cell. Placement repair had hung one port
     buffer behind a functional inverter between the two pass stations, and the
     restitch moved that inverter's input to the chain's new last flop. The layout then
     failed the workload bench of the sign-off power check on the pass-through.
   - High
   - The chain end is the input of the port's own buffer, never a cell further back.
   - The workload bench of the sign-off power check, the gate-level runs and the
     equivalence of the final netlist in the sign-off of both cells (run 20)
 * - G7
   - The equivalence checker's polarity option needs paired registers, which the
     release reference cannot give, since its registers are named after synthesis. With
     free registers the checker gave no answer for complement registers that feed other
     registers, and the two complement registers that it did prove cost more setup
     repair and tree buffers on the layout than their inverters saved.
   - Low
   - No complement register is made in release 1.2. The release equivalence runs with
     free registers, which would match a complement register by its behaviour.
   - Run 19 (register polarity), ``make release-equivalence`` on both cells
 * - G8
   - Taking out the builder's root buffer under a small clock gate made the gate's
     group the latest of the tree, since an ``ICGx2`` that drives its flops is slower
     than one that drives a ``BUFx16f``, and the routed skew rose to 85.9 and 80.7 ps
     against the 80 ps limit.
   - Medium
   - Not taken. Sizing the gate to the buffer's arrival held the tree-stage figures but
     not the routed ones (79.7 ps of skew and a bank write clock +25.2 ps from its
     launch flops on four lanes), so every gated net keeps its buffer.
   - The tree-stage and routed trials of run 19, the clock report of both cells
     (run 20)
 * - G9
   - The restitch refuses a chain that would end on the first stage of a synchronizer
     and stops the flow. One four-lane trial tree, with every small gate sized to
     ``ICGx4``, stopped there.
   - Low
   - None. The restitch keeps the rule of release 1.1 and fails rather than build such
     a chain, so a tree that leads to it is seen at once.
   - The tree stage of every flow run


6. Review of the Integration Hand-off
=====================================

The plan for release 1.3, which fixes the pins of both cells, makes the timing models
exact and restores the margin of the clock tree, with the RTL, function, ports, clocks,
modes, limits and names of release 1.2, was reviewed once. The review read the
requirements, the whole plan with its hand-off section and the as-built release 1.2 (the
README, the integration notes, the clock reports, runs 20 and 21 and the pin, view and
budget scripts), and reported five faults (H1 to H5), graded as in section 1. Its figures
come from those files and from a replay of the pass-through pin spreading. Every finding
was accepted, and the plan was fixed as stated below. Row G10 is a case that the work on
release 1.3 found, and rows G11 and G12 cases of its layouts. Run 22 builds the layouts with
the pins of the tables, and run 23 is the recorded sign-off run of the release 1.3 layouts.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

 * - Item
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - H1
   - Fixed pins alone do not let release 1.3 drop into a chip built for release 1.1,
     because the chip balances its tree to the insertion of the tile. The mean flop
     arrival of ``nene_dau`` was 265.8 ps at SS and 169.1 ps at FF in release 1.1 and is
     283.1 and 178.6 ps in release 1.2 (``clk_reg`` 126.1 and 82.6 ps against 163.2 and
     103.8 ps). In a chip balanced to release 1.1 the registers of the tile clock 17.3 ps
     late at SS, the share of the ``m_axi`` outputs left to the network loses 17.3 ps,
     and FF hold from ``pt_in`` to the west station falls from 12.5 to 3.0 ps.
   - High
   - The drop-in covers the abstract and the GDS only. The chip balances its tree to
     the insertion table of release 1.3 and times the tile with its models. The mean
     arrivals of the ``clk`` and ``clk_reg`` flops at SS and FF join the targets of
     release 1.3, and the integration notes issue the table again (the plan, sections
     12.1 and 12.4).
   - The clock reports of both release 1.3 layouts and the insertion table of the
     integration notes, section 1, beside those of release 1.1 (run 23)
 * - H2
   - The pin rule of ``nene_dau4`` mixed two releases. Its pass-through pins moved with
     the core of release 1.2 (497 of 513 bits in a replay of the pin script) and stand
     0.26 to 0.38 um apart, so a stream pin kept at its release 1.1 offset falls between
     other pass-through pins than in release 1.1, often within two tracks of one. A move
     of 3.024 um (47.25 M7 pitches) or 2.16 um (33.75 M6 pitches) leaves a pin off its
     track, and the release 1.1 ``clk`` offset of 140.616 um lies 1.512 um east of the
     release 1.2 centre. A chip that took release 1.2 would see its 2,006 moved pins move
     again.
   - Medium
   - The pin table of ``nene_dau4`` is that of release 1.2 (commit ea083f3), with
     ``clk`` at the centre of the south edge, and that of ``nene_dau`` is that of release
     1.1 (commit d0fd8b2). Every position lies on a track of its layer at the layer's
     minimum pin pitch, and placement assigns no pin (the plan, section 12.1).
   - The pin-order check against the committed table on both cells, and its case with a
     moved pin (run 22)
 * - H3
   - The view budget check compared model slack with flat setup alone. A stated
     pessimism of 6.2 ps put on both timing groups of a W arc also moves the early arc
     later, which is optimistic for the chip's hold at FF, and the check passes it. A
     figure derived at SS is also never compared with FF, whose derate spread is about
     24 ps against 38.8 ps at SS.
   - Medium
   - The check also compares every early arc with flat hold, within 1 ps at SS, TT and
     FF, and a case with an optimistic early arc must fail. A stated pessimism, where one
     is needed, is derived for each corner and direction, later on late arcs and earlier
     on early arcs, within the derate spread of that corner (the plan, section 12.2).
   - The view budget check at SS, TT and FF on both cells and its cases, run in every
     release run whatever the check found (run 23)
 * - H4
   - Holding the release 1.2 figures within 1% was looser than the targets of release
     1.2. ``nene_dau`` holds 71,827 placed cells against 72,000 (173 to spare), and
     ``nene_dau4`` 14,001.0 um2 of standard cells against 14,024.1 um2 (23.1 um2 to
     spare). At 0.321 um2 for a large buffer, 72 added leaf buffers break the area target
     and 174 added cells the cell target, both inside 1%.
   - Medium
   - The targets of release 1.3 are the binding figures: at most 72,000 placed cells on
     ``nene_dau``, at most 12,268.5 and 14,024.1 um2 of standard cells and at most 16.19
     and 16.60 mW of standard-cell power on the workload. The skew and pin fixes count
     against them, and gate placement and sizing come before added buffers (the plan,
     sections 12.3 and 12.4).
   - ``make unit-size`` and ``make power-split`` on both release 1.3 layouts (run 23)
 * - H5
   - The skew target of 72 ps is tighter than the flop window of 30 ps about the mean.
     With the ``nene_dau`` mean of 283.1 ps late at SS, 5% OCV and 6.2 ps of trunk
     credit, a tree that keeps every flop within the window can read
     313.1 - (0.95 / 1.05) x 253.1 - 6.2 = 77.9 ps of own skew.
   - Low
   - The flop window narrows to about 26 ps about the mean, and the clock report holds
     each group to it (the plan, section 12.3).
   - The clock report of each release 1.3 layout (run 23)
 * - G10
   - The view budget check timed each output arc of a model at the external load of the
     constraints alone (``set_load`` of 5 fF on ``m_axi_wdata``). The timer adds the
     capacitance of the model pin, which stands for the port wire of the block (0.985 fF
     on ``m_axi_wdata[15]`` of ``nene_dau``). The ``m_axi`` outputs are driven by
     HB1xp67 delay cells as port buffers, about 7.7 ps/fF at SS, so the check read these
     arcs 5 to 8 ps faster than flat timing and than the timer reading the same model in
     a top level. The model itself agreed with flat timing within the common path
     credit. For ``m_axi_wdata[15]`` the arc read 481.23 ps in a top-level session
     against a flat arrival of 481.17 ps less 2.48 ps of credit, 2.5 ps pessimistic.
   - Medium
   - The check times each output arc at the ``set_load`` of the port plus the
     capacitance of the model pin, and compares the early arcs with flat hold.
   - The view budget check on both cells and its cases (run 23)
 * - G11
   - The tree builder balanced the registers behind the synthesis clock gates against
     the free ones by an estimate of the gate that misses the slow edge from a leaf
     buffer with 17 to 25 gate loads. On the fixed-pin layouts the gated registers of
     each unit came 11 to 14 ps after the free ones, and the own skew read 76.1 ps
     (``nene_dau``) and 74.6 ps (``nene_dau4``) against the aim of 72 ps. Sizing only the
     leaves at the two ends after routing took 4.5 ps off one cell and nothing off the
     other, and giving the gates to the builder as leaves made the skew worse.
   - Medium
   - Once the tree stands, the leaf buffers of free branches whose registers arrive more
     than 4 ps before the mean are taken down in size, no cell added. The ECO stage then
     sizes the leaf drivers at both ends of the routed spread, siblings together, and
     keeps each change only if the spread does not widen.
   - The clock report of each release 1.3 layout (run 23)
 * - G12
   - With every pin fixed before the first placement, the placer draws the registers of
     the ``s_axis`` and ``m_axi`` R inputs close to their pins. Their short paths then
     need hold delay against the derate spread of the clock, and ``nene_dau4`` took
     1,650 hold cells on port inputs against 531 in release 1.2, 83,778 placed cells and
     14,057 um2, above the area target of release 1.3. A first placement without the
     pins gave more cells on both cells and lost the four-lane tree.
   - Medium
   - The free branches brought level with the gated ones (G11) move the mean arrival,
     and so the reference register of the port budgets, toward the gated input
     registers, which takes about 400 port-input hold cells out. The placed-cell target
     of ``nene_dau4`` stays open with its figure.
   - ``make hold-split`` and ``make unit-size`` on the release 1.3 layouts (run 23)

7. Review of the Spare Cells and the First Metal-Only ECO
=========================================================

The plan for release 1.4, which puts spare-cell islands into the base layers of both
cells, and for release 1.4.1, which makes the first functional change as a metal-only ECO
on the release 1.4 databases, was reviewed once. The review read the requirements, the
whole plan with its section on spare cells and the ECO, and the as-built release 1.3 (the
register and concurrent-request sections of the interface specification, the scan and
clock sections of the specification, the integration notes, the register file RTL, the
ECO, scan and tree scripts, the sign-off configuration, run 23 and the reset part of the
testbench). It reported four faults (E1 to E4), graded as in section 1, and the plan was
fixed as stated below. Rows G13 to G16 are cases that the work on release 1.4 found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

 * - Item
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - E1
   - Refusing writes whenever BUSY is high breaks the locked testbench. BUSY includes
     the table clear of about 260 cycles after every core reset, in which software may
     configure the block, and the core reset sweep (run ``reset_min``) writes and reads
     ``HASH_SEED`` without waiting for the clear. The same rule would also refuse
     ``SPILL_*`` writes in a pass and ``AGG_PARTITION`` writes in a partition phase,
     which the interface specification already defines.
   - High
   - Each write is refused only in the phase that reads its register (``HASH_SEED``
     while ``PARTITION_BUSY`` or ``PASS_BUSY`` is high, ``SPILL_*`` while
     ``PARTITION_BUSY`` is high, ``AGG_PARTITION`` while ``PASS_BUSY`` is high), and
     the locked testbench runs unchanged on the patched RTL before any spare is wired.
   - The locked runs on the patched RTL (11 of 11 on both cells) and the new run
     ``write_busy``, which fails on the unpatched RTL
 * - E2
   - A clock gate per island puts the spare flops outside the clock window. The
     builder balances the gate's clock pin to its leaf and the flops take the gate's
     own delay on top (26.9 ps at SS in run 23), so on ``nene_dau4`` a spare flop lands
     near 315 ps against a mean of 288.1 ps and own skew rises to about 77 ps.
   - High
   - Spare flops are clocked from ungated leaves like any free flop, with the data
     input tied and no island gate, and the clock report holds them to the window as a
     group of their own.
   - The clock reports of both release 1.4 layouts (group "Spare flops")
 * - E3
   - An ICG whose enable is held at 1 passes no rising edge in the flow's timer, so the
     ECO stage, its hold repair and the clock report would miss a ``WRITE_BUSY`` flop
     behind it, and a trial on the placed database cannot show routed setup and hold.
   - High
   - No enable is tied high, since E2 removes the island gates, and the ECO is tried
     on the routed and extracted release 1.4 database at SS and FF with the [frozen]
     checks before release 1.4 is tagged.
   - The ECO trial on both cells before the release 1.4 tag
 * - E4
   - No hold margin is left for a metal-only reroute. The flow repaired hold with no
     margin and release 1.3 keeps +2.4 ps at FF on ``nene_dau4``, while an incremental
     detailed route that stops on a pin without access is cured by rerouting untouched
     nets, which moved slack by up to 7 ps.
   - Medium
   - Register-to-register paths keep a 9 ps hold reserve in the flow, and
     ``make hold-margin`` holds them to 5 ps at FF plus 3 ps for the slower clock
     extraction of sign-off. The ECO records the setup and hold slack of every path
     through a rerouted net before and after.
   - The hold-margin check of both release 1.4 layouts, which fails on the release 1.3
     layout of ``nene_dau4`` (worst 3.2 ps), and the slack table of the ECO
 * - G13
   - A hold reserve on every path took the hold cells of ``nene_dau`` from 3,021 to
     5,367 and its placed cells, spares left out, to 73,112 against 72,000, because
     the port-input registers stand at their pins and every input bit took more delay.
   - Medium
   - The reserve is kept on register paths only. The flow's repair sessions credit the
     minimum port delays with the reserve less a port margin of 3 ps (the constraints
     read the credit as 0 outside those sessions).
   - The placed-cell figures of the release 1.4 layouts
 * - G14
   - The spare islands change the placement under the tree, and the builder then took
     one branch of each cell a level deeper (``nene_dau4``: seven levels to the north-west
     banks against six, latest sink 328.1 ps, own skew 83.7 ps against the 80 ps limit).
     Taking the spare flops off the builder and hanging them on free leaves afterwards
     gave 86.4 ps, since islands far from any free leaf got wires of up to 180 um.
   - High
   - The tree window sizes the tree buffers up to four levels above the leaves at both
     ends of the spread, judged by the spread of all sinks, and runs in a stage of its
     own with only SS loaded.
   - The clock reports of both release 1.4 layouts
 * - G15
   - The tree window judged the early end by the late arrival times the derate ratio.
     Behind a clock gate the early arrival at SS lies up to 20 ps further below the late
     one (lane flops of ``nene_dau4``: 238.0 ps early against 284.5 ps late), so the
     window saw a spread 13 ps under the own skew and left the early end alone.
   - Medium
   - The window reads early and late arrivals at SS, in a session with the slow corner
     alone, since with two corners loaded an early arrival is the fast one.
   - The tree window logs of the release 1.4 layouts, which match the own skew within
     0.4 ps
 * - G16
   - The island tie cells drive 25 inputs each, over the 16 loads that shared ties may
     take, so the tie check failed on every island.
   - Low
   - Island ties are held to feeding their own island only; the plan gives each island
     one tie of each kind.
   - The tie check of both release 1.4 layouts


8. Review of the 1 GHz Speed Grade
==================================

The plan for release 2.0, which adds ``nene_dau4_1g``, the four-lane tile closed at
1.000 ns, and folds the change of release 1.4.1 into the RTL of all three cells, was
reviewed once. The review read the requirements, the whole plan with its section on the
speed grade, the locked limits of ``nene_dau4_1g`` and ``nene_dau4``, and the as-built
release 1.4 (the README, the specification, the four-lane clock report, runs 22, 23 and
25 and the sign-off configurations). It reported five faults (S1 to S5), graded as in
section 1, with its figures taken from those files and the ratio of SS to typical delay
read from the PDK's LVT and SLVT libraries. The plan and the limits were fixed as stated
below. Rows G17 to G20 are cases that the work on release 2.0 found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

 * - Item
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - S1
   - The macros have one typical view (218 ps clock-to-output), timed at SS with the
     sign-off's least derate of 10% (240 ps), while the PDK's LVT cells are 1.36 to 1.50
     times slower at SS than at typical. A macro that slows as the logic does reads
     about 305 ps, 65 ps later. The read slacks of run 25 (+180.8 ps on the count
     tables, +207 to +260 ps on the lane tables) become +5 to +84 ps at 1 GHz with 10%,
     and about -60 to +19 ps on such a macro, so the paths would close inside the error
     of the view.
   - High
   - The locked limits of ``nene_dau4_1g`` set a derate of 40% on typical-only views,
     the grade's constraints time the macros at 1.40 late and 0.60 early, and the
     read-to-decision budget and the macro clock window are derived again with it (the
     specification, sections 18.2, 18.4 and 18.5).
   - The sign-off's constraint and timing checks of ``nene_dau4_1g`` (``make
     signoff-config CONFIG=nene_dau4_1g``, run 31), the read-to-decision rows of
     the specification, section 18.4
 * - S2
   - The own skew is 66.6 ps against the aim of 72 ps. A west station clocked 42 ps late
     would reach about 355 ps of insertion, past the 350 ps limit, and an east station
     clocked 23 ps early about 85 ps of skew. Separately, ``pt_in_valid`` reaches the
     enable of the west station's clock gate, whose clock pin arrives about 165 ps before
     the station flops while the 590 ps budget counts from their mean. That path kept
     +95.8 ps in run 23, about -80 ps at 1 GHz, and flops placed at their pins do not
     cure it.
   - High
   - The station clocks stay inside the 26 ps flop window, and the port shortfall comes
     from placement and the pin buffers (run 22 found west station flops 138 to 247 um
     from their pins). The gate enable has a row of its own in the path table and its
     own fix, the gate placed at the pins with a later clock or a hold multiplexer on the
     station flops in place of the gate (the specification, section 18.2).
   - The pass-through rows of the clock report of ``nene_dau4_1g`` (``make clock-report
     CONFIG=nene_dau4_1g``), the path table of the specification, section 18.2, and the
     sign-off timing at SS and FF (run 31)
 * - S3
   - With the top module ``nene_dau4`` and an abstract equal to that of ``nene_dau4``, a
     chip library cannot hold both grades, and a 1 GHz chip that streams in the 850 MHz
     GDS with the 1 GHz models passes LVS, DRC and the pin checks and then fails at
     speed. The 1 GHz tree also moves the mean clock arrival (307.5 ps at SS in run 25)
     to which the chip balances its own tree.
   - High
   - ``nene_dau4_1g`` is its own top module, a wrapper of the shared core as
     ``nene_dau4`` is, with the size, pins and layers of ``nene_dau4`` under its own cell
     name. The integration notes issue its insertion table beside that of
     ``nene_dau4`` (sections 11.1 and 11.3).
   - The abstract comparison of the own checks against ``nene_dau4`` (size, pins and
     layers equal, cell names different), the insertion table of the integration notes,
     section 11.3 (run 31)
 * - S4
   - The outstanding-burst limits cover a fixed number of cycles of memory latency, 53
     cycles of reads by the count of the specification, section 10.4, which is 62.3 ns
     at 850 MHz and 53.0 ns at 1 GHz. A read latency of 55 ns keeps the channel full at
     850 MHz (47 cycles) and stalls a pass at 1 GHz (55 cycles). The locked testbench
     sets its latencies in cycles, so it cannot show this.
   - Medium
   - The specification derives the latency in ns that each grade covers, for reads and
     for writes (section 18.8). The integration notes make the bandwidth of the grade
     conditional on it and say that the testbench does not measure it (section 11.5).
   - The derivation of the specification, sections 10.4 and 18.8, and the statement of
     the integration notes. No testbench run, as both say
 * - S5
   - At the tag ``v1.4.1``, ``tb/`` is the release 1.1 testbench, so a sign-off from the
     tag fails the renewed lock, and main, whose RTL now holds the change, no longer
     rebuilds the release 1.4 database. No further metal-only fix for chips built with
     release 1.4 could then be signed off, which defeats the spare islands of release
     1.4.
   - High
   - The ECO configurations stay on main and build the release 1.4 base from the
     sources of the release 1.4 commit (8e7a146), archived into the build folder, with
     the patch applied to a copy of those sources. The renewed lock holds the patched
     testbench, so they still pass (the specification, section 17.4).
   - ``make signoff-eco1`` from main in release 2.0, with the base DEFs equal to their
     recorded hashes (run 32: ``nene_dau_eco1`` SIGNOFF PASS; ``nene_dau4_eco1`` not
     signed off, its run killed for memory; the ECO own view check failed on a path,
     since fixed, and not run again)
 * - G17
   - The locked testbench instantiates the four-lane tile by the module name
     ``nene_dau4``, and the sign-off's bench requires the top of the configuration to
     stand exactly once, as the instance ``dut``. An adapter named ``nene_dau4`` that
     holds the grade's top (``tests/bench/nene_dau4_grade.sv``) builds, and every run but
     ``write_busy`` (G18) passes through it at RTL and on both netlists, but the
     sign-off's bench refuses it ("nene_dau4_1g must stand once, as dut"). The grade's
     coverage and mutant draws then stop on the failing run (G18), so they give no
     figure for it.
   - Medium
   - From release 2.1 the testbench is the project's own and instantiates
     ``nene_dau4_1g`` as ``dut`` under the define ``NENE_DAU4_1G``, and the adapter is
     gone.
   - The sign-off's bench, gate-level runs, coverage and mutants of ``nene_dau4_1g``
     (run 34)
 * - G18
   - The ``write_busy`` run writes a configuration register in the table clear at the
     epoch wrap, behind the START_PASS write, and reads ``STATUS`` to see the clear. At
     1.000 ns that clear of 256 ``clk`` cycles lasts 256 ns against 301 ns at 1.176 ns,
     which is shorter than the register write and the ``STATUS`` read on the 10 ns
     register port, so the run fails its check of the phase. The testbench assumes the
     850 MHz ratio of ``clk`` to ``clk_reg``.
   - Medium
   - None in the design, which gives a defined outcome in whichever phase the write
     lands (the interface specification, section 11). From release 2.1 the run counts
     core cycles from the event to each acknowledge and judges the write in the clear
     or after it, so it holds at any core clock above 0.4 ns.
   - ``+test=write_busy`` at 1.000 ns and 1.176 ns, at RTL and on both netlists
     (run 34)
 * - G19
   - The specification, section 10.2, and the integration notes, section 4, gave the
     eight outstanding writes as covering a write-response latency of up to 77 cycles at
     3.0 pairs a cycle, counting only the 8 W beats and the latency of each burst. A
     spill burst holds its slot for 20 cycles more than the latency (the address sum,
     the AW, W and B registers and the choice of the next page), so a network that
     answers in 77 cycles gives 2.6 pairs a cycle. The read bound of about 50 cycles
     was 53.
   - Medium
   - The specification, section 10.4, derives the span for which each read and write
     burst holds its slot from the pipeline stages of the RTL. Section 10.2 and the
     integration notes, section 4, give 65 cycles for 3.0 pairs a cycle, 44 cycles for
     one W beat a cycle and 53 cycles for one R beat a cycle.
   - The derivation of the specification, section 10.4. No testbench run reaches the
     bounds, since the workload run takes 11 and 21 cycles
 * - G20
   - The clock report holds the macro clock pins of every cell to the window of
     1,176 ps (+60, -160, -210 and +25 ps). At 1,000 ps with the 40% derate the
     read-to-decision logic keeps its 540 ps only with a macro clock at most 30 ps late
     on its earliest capture flop, and read data reaches its capture flops 65 ps sooner
     at FF, so a layout of the grade inside the old window can still fail.
   - Medium
   - The specification, section 18.5, derives the window again for 1,000 ps (+30, -95,
     -245 and +25 ps), and the clock report of ``nene_dau4_1g`` holds its macro clock
     pins to it.
   - ``make clock-report CONFIG=nene_dau4_1g`` (run 31)
 * - G21
   - Release 1.4 lands register hold at +11.8 and +11.9 ps against the 5 ps target,
     because the flow keeps 9 ps and the own check adds 3 ps for a gap between the
     flow's extraction of clock nets and the sign-off's that was assumed, not measured.
     The reserve took the hold cells from 3,021 and 4,345 to 5,356 and 6,132.
   - Medium
   - ``make extraction-gap`` times each release 1.4 layout on the sign-off's parasitics
     and on the flow's own extraction. Near the bound the sign-off takes at most 2.1 ps
     (``nene_dau``) and 3.8 ps (``nene_dau4``) from a register path, and the clock nets
     cancel between launch and capture. The reserve is now 5 ps plus that gap, 8 ps on
     ``nene_dau`` and 9 ps on the four-lane cells, and the own check's allowance 3 and
     4 ps. A metal-only change reroutes only the nets it touches and lists their paths,
     so it takes no reserve of its own.
   - ``make extraction-gap``; the hold cells and register hold of run 31 (4,635 on
     ``nene_dau``, register hold +11.9, +12.4 and +12.2 ps at FF)
 * - G22
   - Left free, the placer spread the grade's west station over the die, from 48.8 to
     243.7 um from its pins, between them and the east station. The port wires then
     took 60 ps of the ``pt_in`` budget, and the station's single clock gate drove a
     tree across the die, so its clock pin arrived 158 ps before the station flops and
     the gate-enable path from ``pt_in_valid`` missed by 159 ps before repair.
   - High
   - Each station is held in the 5 um station column at its edge, and each station gate
     is fed from the ``clk`` pin through a root and a feed buffer of its own, so that
     the stations neither set the depth of the tree nor load the main root.
   - ``make path-table`` at placement, after the tree and on the final layout (run 30);
     the grade's clock report and sign-off timing (run 31)
 * - G23
   - The first scan stitch took a flop's domain from the net on its clock pin, so the
     ``clk_reg`` flops behind a clock gate of the register port went to the core
     chains. On the grade's placement one of them ended chain 13, whose shift budget is
     on ``clk``, and the early sign-off refused ``scan_out[13]``.
   - Medium
   - The first stitch follows a flop's clock through clock gates to its port, as the
     restitch after the tree already did, so every ``clk_reg`` flop ends the last chain.
   - The early sign-off of every cell in CI; the scan shift check of run 31


9. Review of the Write-back Rate
================================

Release 2.1 mends the write-back, whose W beats came 4 and 6 cycles apart in turn while
the interface specification, section 5.2, gives one every four cycles. The change (a held
beat register and twelve row credits) was reviewed once, from the requirements, the plan
and the changed RTL. The review worked W back-pressure of every start and length from 1
to 24 cycles, periodic and random ``m_axi_wready`` patterns, random AW and B timing, a
core reset in each of the first 220 cycles of a write-back and write-backs back to back
through a harness of its own at three and four lanes, and found no lost, repeated or
misordered row. It also read every other credit or buffer loop of the RTL against its
round trip. Its findings are W2 to W4, and W1 is the fault that led to the change.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

 * - Item
   - Failing case
   - Severity
   - Fix
   - Covered by
 * - W1
   - A row is read only while fewer than eight rows are between their read and a taken
     W beat, and a row's credit comes back about ten cycles after its read. With
     ``m_axi_wready`` high the reads stop for two cycles every other beat, the W beats
     come 4 and 6 cycles apart, and the last comes about 170 cycles after the command.
     No test held the rate, so every release up to 2.0 passed with it.
   - Low
   - A held beat register takes a full assembly while the W register is taken, so the
     assembly, the held beat and the W register hold twelve rows, and twelve credits
     cover the round trip. A row still is read only when it can be held.
   - Every write-back with ``m_axi_awready`` and ``m_axi_wready`` high in every bench
     run (beats exactly 4 cycles apart); ``+test=review`` (W stalls); fails on the
     release 2.0 RTL
 * - W2
   - After ``m_axi_wready`` has been low, the beats held in the block (the W register,
     the held beat, the assembly and the two entries of the W channel slice) are offered
     in consecutive cycles, so a checker written from "one W beat every four cycles"
     flags a correct write-back.
   - Low
   - The interface specification, section 5.2, gives the rate while ``m_axi_wready`` is
     high and the burst of up to five held beats after a stall.
   - ``+test=review``
 * - W3
   - The held beat adds 256 flops, their inverters and a 256-bit select, and the flow's
     hold reserve pads the short paths from the assembly through the held beat to the W
     register. The placed-cell counts of ``nene_dau`` and ``nene_dau4``, already over
     their figures of release 1.2, rise further. A six-row assembly with ten credits
     would take 128 flops fewer but shifts by four rows or selects four of six in every
     row position.
   - Medium
   - None. The held beat is kept as the plainest storage that covers the round trip,
     and the placed-cell rows stay open with the new figures.
   - ``signoff/pending``; the unit size table of each layout
 * - W4
   - The ECO line of release 1.4.1 holds its RTL equal to main's and proves main's
     netlists against the release 1.4.1 RTL. With the mended write-back neither holds.
   - Low
   - The ECO scripts and patches stay in the tree, outside the build and CI, and run at
     the last commit of release 2.0 (README). Release 2.1 proves its netlists against
     its own RTL.
   - ``make equivalence`` of each cell

