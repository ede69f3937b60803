==============================
Nene-DAU Integration Notes
==============================

Nene-DAU is delivered as flat hard blocks in ASAP7, timed at the SS corner, in three
cells of the same ports and function, which the following table lists. The two 850 MHz
cells are given for release 1.3 (run 23). ``nene_dau4_1g``, the 1 GHz grade of release
2.0, has the die of ``nene_dau4`` by construction (section 11). The accelerator places 16
of them in its tile rows.

============= ====== ====== ========= ========================= ============
Cell          Lanes  Macros ``clk``   Die                       Die area
============= ====== ====== ========= ========================= ============
nene_dau      3      17     1.176 ns  254.016 x 181.440 um      46,089 um2
nene_dau4     4      20     1.176 ns  278.208 x 198.720 um      55,285 um2
nene_dau4_1g  4      20     1.000 ns  278.208 x 198.720 um      55,285 um2
============= ====== ====== ========= ========================= ============

Every die is exactly 1.4:1. What these notes say holds for every cell unless a cell is
named, and section 11 gives where ``nene_dau4_1g`` differs. Release 1.2 changed the
outline of ``nene_dau4``. Release 1.3 puts ``nene_dau`` back at the pin positions of
release 1.1 and holds ``nene_dau4`` at those of release 1.2 (section 5.2), so each
abstract takes the place of the earlier one with the same outline, while the chip tree
is balanced again to section 1. Each block takes a pair stream from its decoder on the
west edge, works over one AXI4 master port to the network on the north edge, and carries
the filter tile's 512-bit pass-through bus from west to east. These
notes give what the chip must provide around the block. The ports and registers are
specified in the interface specification, and the design in the specification.


1. Clocks
=========

The block takes two clocks, listed in the following table.

======== ============ ============ ======== ==============================================
Clock    Mode func    Mode shift   Pin edge Notes
======== ============ ============ ======== ==============================================
clk      1.176 ns     10 ns        South    Centre of the south edge. Internal insertion
                                            delay at most 330 ps. 1.000 ns in
                                            ``nene_dau4_1g``
clk_reg  10 ns        10 ns        South    Asynchronous to ``clk`` in mode ``func``
======== ============ ============ ======== ==============================================

In mode ``shift`` both clocks come from the tester at 10 ns and in phase. The port budgets
of the block count from the mean clock arrival at its port registers, so the chip clock
tree must deliver ``clk`` to the block and to its neighbours with the same mean arrival.
The chip tree is balanced against the insertion delays in the following table, from the
clock report of each release 1.3 layout (``make clock-report``, run 23), with extracted
parasitics, and the chip times the tile with its timing models (section 8.2).

==================================== ========== ========== ========== ==========
Sinks                                nene_dau              nene_dau4
------------------------------------ --------------------- ---------------------
\                                    SS mean    FF mean    SS mean    FF mean
==================================== ========== ========== ========== ==========
All ``clk`` flops                    278.0 ps   176.0 ps   288.1 ps   183.9 ps
Macro clock pins                     279.5 ps   177.0 ps   289.6 ps   185.0 ps
Register-port flops (``clk_reg``)    134.1 ps   82.6 ps    171.3 ps   106.4 ps
==================================== ========== ========== ========== ==========

The latest ``clk`` sink is 295.1 ps at SS in ``nene_dau`` and 309.2 ps in ``nene_dau4``,
and the skew over every flop and macro clock pin is 69.0 and 71.4 ps. The insertion has
moved in every release, as the following table of the mean ``clk`` and ``clk_reg`` flop
arrivals gives (release 1.1 from run 16, release 1.2 from run 20). The pin positions of
release 1.3 let the abstract and the GDS drop into a chip floorplan built for release 1.1
(``nene_dau``) or release 1.2 (``nene_dau4``), but they are only the physical half of a
drop-in: a chip tree balanced to an earlier release must be balanced again to the table
above. The cells of release 2.0 have a table of their own (section 11.3).

================================ ======== ======== ======== ======== ======== ========
Mean arrival (ps)                1.1 SS   1.1 FF   1.2 SS   1.2 FF   1.3 SS   1.3 FF
================================ ======== ======== ======== ======== ======== ========
``nene_dau``, ``clk`` flops      265.8    169.1    283.1    178.6    278.0    176.0
``nene_dau``, ``clk_reg`` flops  126.1    82.6     163.2    103.8    134.1    82.6
``nene_dau4``, ``clk`` flops     286.8    183.7    293.0    187.7    288.1    183.9
``nene_dau4``, ``clk_reg`` flops 151.2    97.1     186.5    119.7    171.3    106.4
================================ ======== ======== ======== ======== ======== ========

The clock report gives the arrival of each group (each macro type, the lane flops, the bank
queues and the stations), hold between every macro and its flops, and the slack of each
pass-through step against the neighbours' budgets.


2. Resets
=========

Both resets are active low and are synchronized inside the block, and both clocks must
run while a reset is active. The following table gives what each reset clears and its
minimum length.

========== ========= ============================================= ====================
Reset      Clock     Clears                                        Minimum length
========== ========= ============================================= ====================
rst_n      clk       The whole core, the stream input and the      8 clk cycles
                     AXI4 master
rst_reg_n  clk_reg   The register-port front end and the status    4 clk_reg cycles
                     outputs
========== ========= ============================================= ====================

``rst_n`` is also the interface reset of the pair stream and of the AXI4 master. The
stream source and the network port must therefore be reset together with the block, as
AXI requires of both ends of an interface. A burst that is in flight when ``rst_n`` falls
is abandoned by the block, and the network port must drop it as well. The block lowers
every valid and ready of both interfaces while its synchronized reset is active. That
begins two ``clk`` cycles after ``rst_n`` falls and ends two ``clk`` cycles after it rises.
A transfer in the two cycles after ``rst_n`` falls is lost with the reset.

The pass-through is not reset, so the neighbours' traffic passes through a core reset
unchanged.

At power-up ``rst_reg_n`` must be low before ``rst_n`` rises. The register-port front end
starts in an unknown state, and the core ignores it only while the ``rst_reg_n`` pin is
low. Later resets of either domain need no order. A core reset never executes an
acknowledged register write a second time. After a core reset the block clears its
tables, with ``STATUS.BUSY`` high for 256 ``clk`` cycles after the synchronized core reset
ends, and software waits for ``STATUS.BUSY`` to fall before its first command.


3. Status Outputs
=================

``status_busy``, ``status_done`` and ``status_error`` are copies of ``STATUS.BUSY``,
``STATUS.DONE`` and of any ``ERROR`` bit. Each is registered once on ``clk`` and passes a
two-flop synchronizer and an output flop on ``clk_reg``, so it changes one ``clk`` cycle
plus more than two and at most three ``clk_reg`` cycles after ``STATUS`` or ``ERROR``
changes, and one ``clk_reg`` cycle later when the first synchronizer stage resolves late.
A pulse shorter than two ``clk_reg`` cycles may not be seen. The outputs are synchronized
separately and can disagree for one ``clk_reg`` cycle after changing in one core cycle
(``status_done`` can rise one cycle before ``status_error`` on a failed write-back). Logic
that combines them must sample ``status_error`` and ``status_busy`` at least one
``clk_reg`` cycle after ``status_done`` rises. A register-port reset drives them low until
they are refreshed from the core. They are known after either reset, as the four-state
check of the block shows, and may go straight to the chip's interrupt or status logic on
``clk_reg``.


4. AXI4 Attributes
==================

The AXI4 master has one transaction ID, INCR bursts of 32-byte beats and a 40-bit
address. Its constant attributes are not ports and are tied at the network interface to
the values in the following table.

================ ========== ===============================================
Signal           Value      Meaning
================ ========== ===============================================
AWID, ARID       0          One transaction ID
AWSIZE, ARSIZE   3'b101     32-byte beats
AWBURST, ARBURST 2'b01      INCR
AWCACHE, ARCACHE 4'b0011    Normal non-cacheable bufferable
AWPROT, ARPROT   3'b000     Unprivileged, secure, data
AWLOCK, ARLOCK   0          Normal access
AWQOS, ARQOS     0          No priority
================ ========== ===============================================

Every burst is 256-byte aligned and at most 8 beats long, so no burst crosses a 4 KB
boundary. Up to 8 writes and 8 reads are outstanding. The block takes B responses in every
cycle from the cycle after the core reset ends. For the partition phase to reach 3.0 pairs
a cycle, the network must take one W beat a cycle and return a write response within 65
cycles of the last W beat. The outstanding writes keep up with one W beat a cycle for
write responses within 44 cycles, and the outstanding reads with one R beat a cycle for a
first R beat within 53 cycles of its AR transfer. The cycles are counted from edge to edge
as the specification, section 10.4, gives, and section 11.5 gives them in ns for each
cell.


5. Outline, Pins and Power
==========================

5.1 Outline
-----------

The die is the die area of the DEF and the size of the LEF abstract, exactly 1.4:1, with
its origin at the south-west corner. The core stands in it with margins of 3.024 um to
the west and east and 2.160 um to the south and north, as the following table gives for
release 1.3 (run 23).

=========== ========================= ========================= ==================
Cell        Die                       Core                      Core origin
=========== ========================= ========================= ==================
nene_dau    254.016 x 181.440 um      247.968 x 177.120 um      (3.024, 2.160) um
nene_dau4   278.208 x 198.720 um      272.160 x 194.400 um      (3.024, 2.160) um
=========== ========================= ========================= ==================

The rows are 0.27 um tall and the placement sites 0.054 um wide, on which grid the die
edges lie. The ``clk`` pin stands at the centre of the south edge in both cells.

Each die is derived from its synthesized netlist at a starting utilization of 52%. In
release 1.2 the four-lane netlist is smaller, so its core is one 2.16 um step lower
(194.40 um against 196.56 um) and 3.024 um narrower than in release 1.1, and its pins
moved with the outline. A chip that placed the four-lane cell of release 1.1 must
therefore take the abstract and pin table of release 1.2 or later (section 8). The
three-lane outline is that of release 1.1. Section 5.2 gives the pin positions that
both cells hold.

5.2 Pins
--------

The pins follow the edges that the tile row sets. The following table lists them.

====== ================================================ ===== ==============
Edge   Signals                                          Pins  Layers
====== ================================================ ===== ==============
West   s_axis_*, pt_in_*                                804   M4, M6
North  m_axi_*                                          656   M5, M7
East   pt_out_*                                         513   M4, M6
South  reg_*, status_*, clk, clk_reg, rst_n, rst_reg_n, 123   M5, M7
       scan_*
====== ================================================ ===== ==============

Every signal pin stands at a fixed position that the committed pin table of its cell
gives (``designs/nene_dau.pins.csv`` and ``designs/nene_dau4.pins.csv``), with its edge,
layer, centre along the edge from the south-west corner of the die, and the width and
depth of its shape. The layout flow places every pin from the table, and the build
refuses a layout or abstract in which one pin is moved, missing or added. From now on a
pin moves only when its table changes in a commit that says why. The following table
gives the source of each table.

=========== ============================================= =====================
Cell        Pin positions                                 ``clk``, south, M5
=========== ============================================= =====================
nene_dau    Release 1.1 (commit d0fd8b2), every pin       127.020 um
nene_dau4   Release 1.2 (commit ea083f3), every pin       139.116 um
=========== ============================================= =====================

``nene_dau`` is back at the pin positions of release 1.1 on the same outline, so its
abstract and GDS drop into a chip floorplan built for release 1.1 with the routes to the
tile unchanged. Release 1.2 had moved 1,000 of its 2,096 pins. ``nene_dau4`` keeps the
positions of release 1.2, since its outline differs from release 1.1 in any case. In
both cells ``clk`` stands on the M5 track nearest the centre of the south edge (127.008
um and 139.104 um), where the releases had it. Every position lies on a routing track of
its layer. Note that the pins are only the physical part of a drop-in: the chip balances
its clock tree to the insertion delays of section 1 and times the tile with the models
of the release that it takes.

``pt_in[i]`` and ``pt_out[i]`` stand at the same height and on the same layer, in the gaps
between the block's M8 straps, so two abutted tiles and the filter tile connect
straight. The LEF abstract gives every pin with its layer and position, and the pin
table of the hand-off (section 8) gives the same order and offsets, written from the
abstract.

5.3 Power
---------

The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, vertical, 1.6 um wide and
21.6 um apart for each net, so the nets alternate every 10.8 um (22 shapes on
``nene_dau`` and 25 on ``nene_dau4`` in the abstracts of run 23). The chip grid joins
them from above, at points along each strap. Below them the block's own grid runs
through M8 straps (0.544 um, 10.8 um pitch), M5 straps (0.12 um, 2.16 um pitch) that
also cross the macros, and the M1 and M2 rails.

Static IR drop must stay within 3% of the supply from the chip's bumps to every cell.
With ideal supplies at its M9 pins, the block's own drop on the sustained workload is
1.20% of the supply in ``nene_dau`` and 1.05% in ``nene_dau4`` (estimates, run 23), so
the chip grid down to the M9 straps may take the rest, about 1.8% of the supply. The
blocks draw 74.2 mW and 86.8 mW on that workload (run 23), of which the standard cells
draw 13.85 and 14.59 mW. The figures are estimates, since the macros' power is taken
from their specified figures.

5.4 Blockages
-------------

Signals route on M1 to M7 inside the block, and M8 and M9 carry only its grid. The
abstract closes M1 to M8 over the core and keeps the shapes of the margin band near the
die edges, where the pins and the wires that reach them lie. Chip wiring may cross the
block only on M9 between its supply straps, or above it. The SRAM macros block M1 to M4
inside their outlines, within the closed core.


6. Neighbour Budgets
====================

The block's port budgets are input and output delays against the mean arrival of its
clock. The following table splits the 1,176 ps period, less the 35 ps setup uncertainty,
between the neighbour and the block on each interface.

========================= ============= ========== ========== ==================
Interface                 Direction     Neighbour  Block      Neighbour unit
========================= ============= ========== ========== ==================
s_axis_*                  Into block    470 ps     671 ps     Decoder
s_axis_tready             Out of block  470 ps     671 ps     Decoder
m_axi_*                   Both          530 ps     611 ps     NoC router
pt_in_*                   Into block    590 ps     551 ps     Filter tile
pt_out_*                  Out of block  590 ps     551 ps     Network interface
reg_*, status_*           Both          4 ns       5,965 ps   Controller
========================= ============= ========== ========== ==================

For an input the neighbour's share runs from its clock edge to the pin, and the block's
from the pin to its register. For an output the block's share runs from its clock edge
to the pin, and the neighbour's from the pin to its register, setup included. The
register-port shares are counted against the 10 ns period of ``clk_reg``.

The minimum input and output delays are 0, so every input must hold for the block's
hold time after the clock edge and every output may change at the block's minimum
clock-to-output. The Liberty model gives both.

In ``nene_dau4_1g`` the neighbours keep the same delays in ps, and the block's share
is 176 ps less (section 11.2).

The pass-through takes exactly two ``clk`` cycles from ``pt_in`` to ``pt_out``. Its two
stations are clocked from the block's own tree, so the filter tile and the network
interface must see ``clk`` at the same mean arrival as the block, within the skew that
their own hold margins allow. The stations are in the scan chains of the block.


7. Scan
=======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` with one
``scan_en``, on the south edge. The chains are balanced within one flop and hold 1,093 to
1,094 flops in ``nene_dau`` and 1,251 to 1,252 in ``nene_dau4`` and ``nene_dau4_1g`` (run
34). ``scan_en`` high shifts the chains and opens every clock gate of the block, including
the gates that synthesis infers for wide register enables. In functional operation
``scan_en`` must be low. Shift runs at 10 ns on both clocks, in phase. The ``clk_reg``
flops end chain 15 behind a lockup latch, so ``scan_out[15]`` is launched by ``clk_reg``.
The chain order is given with the netlist. After mode ``shift`` the block needs both
resets, as at power-up, before functional operation, because shift loads every flop, the
register-port front end included.


8. Hand-off Views
=================

The views are written from the final layout database by ``make handoff CONFIG=CELL``,
which copies them into ``build/CELL/handoff`` with ``MANIFEST.sha256``, the SHA-256 sum
of every file. The following table lists them for ``nene_dau``, and ``nene_dau4`` and
``nene_dau4_1g`` have the same files under their own names.

==================== ===========================================================
File                 Content
==================== ===========================================================
nene_dau.gds         Layout of the block, with the SRAM macros as empty cells
nene_dau.lef         Abstract with signal pins, supply pins and obstructions
nene_dau.pins.csv    Signal pins by edge, with layer and offset, from the abstract
nene_dau.ss.lib      Timing model at SS (0.63 V, 100 C)
nene_dau.tt.lib      Timing model at TT (0.70 V, 25 C)
nene_dau.ff.lib      Timing model at FF (0.77 V, 0 C)
nene_dau.ss.spef     Parasitics of the final layout, SS session
nene_dau.tt.spef     Parasitics of the final layout, TT session
nene_dau.ff.spef     Parasitics of the final layout, FF session
nene_dau.func.sdc    Constraints of mode ``func`` as the views were timed
nene_dau.shift.sdc   Constraints of mode ``shift``, written the same way
nene_dau.v           Verilog of the final layout, with scan, fill and taps
==================== ===========================================================

8.1 Layout and Abstract
-----------------------

The PDK has a LEF and a Liberty view of its SRAM macros but no layout, so the GDS holds
each of the 17 or 20 macros as an empty cell of its own name (``fakeram_256x128``,
``fakeregfile_128x64``), for the chip integrator to replace with the memory's layout.
Every standard cell of the netlist has its layout in the GDS.

The abstract closes M1 to M8 over the core and keeps shapes in detail only within
2.16 um of each die edge, which is the south and north margin between core and die.
The west and east margins are 3.024 um, so their inner 0.864 um is closed as well. Every
signal pin lies inside that band. The supply pins are described in section 5.3.

Each signal pin is reached from outside the die edge along its own track. Around the
pin the obstruction of the pin's layer is cut back to a channel that runs from the die
edge to 0.048 um beyond the pin's inner end and 0.072 um to each side of the pin. Inside
the channel the abstract shows the metal of the other nets as drawn, and the pin's own
wire is left open. All other obstructions are those of the closed abstract, so chip
wiring reaches the block nowhere else. The following table gives the channel widths and
their reasons.

=========================== ======== ==============================================
Channel                     Width    Reason
=========================== ======== ==============================================
To each side of the pin     0.072 um Wide-metal spacing of M4 to M7, because the
                                     technology measures an obstruction at its
                                     drawn width
Beyond the pin's inner end  0.048 um End-of-line keepout of a wire that stops on
                                     the pin
=========================== ======== ==============================================

The build checks that no obstruction lies within the pin's width plus the minimum
spacing of its layer on either side, from the die edge to the pin's inner end.

The pin table gives the centre of each signal pin as an offset in um along its edge,
from the south-west corner of the die, sorted by edge (west, north, east, south) and by
offset. It is written from the abstract and is the pin order that the neighbours
follow. Every ``pt_in_data[i]`` stands at the same offset and on the same layer as
``pt_out_data[i]``, and ``pt_in_valid`` as ``pt_out_valid``. The build checks this,
checks each pin against the edge of its interface and refuses an abstract in which one
pin differs from the committed pin table of section 5.2 in edge, layer, shape or centre
(by more than 0.001 um).

8.2 Timing Models
-----------------

Each timing model is written in a session that has only its own corner's cell library
loaded, so the fast model carries the fast clock-to-output. The constraints of the
views leave out the driving cell of the inputs, so input arcs start from a sharp edge
and the chip's own drivers count once.

The setup and hold arcs of the models already hold the block's derates. The
clock-to-output and clock-tree arcs are written without derate, so the chip must apply
its own late and early cell derate to them, as to any cell.

An output arc is tabled against the whole capacitance of the net that the block's port
buffer drives, so its first index is the capacitance of the model pin, which stands for
the block's own port wire. A chip's timer adds that pin capacitance to the load outside,
and so does the view budget check. Read that way, every late arc lies within 1 ps of flat
setup timing and every early arc within 1 ps of flat hold timing, at SS, TT and FF on both
cells (run 23), so the models take no stated pessimism. A model may read up to the
derate spread of its corner more pessimistic than flat timing, and 1 ps more for its
table lookup, because it cannot give back the clock path that a port register shares
with the reference register. In run 23 the reference register of ``nene_dau`` is the
register of ``m_axi_wdata[64]``, so the W outputs of its gate read up to 41.0 ps more
pessimistic at SS (spread 40.6 ps), while no arc of ``nene_dau4`` reads more than 3.0 ps
more pessimistic.

The SRAM macros have a typical view only, which serves at every corner under a 10% derate
(40% in ``nene_dau4_1g``), so every arc or figure whose path runs through a macro is an
estimate. No port path runs through or ends at a macro, because each port has its own
register, and the build checks this. The port arcs therefore do not rest on the macros'
view, but the model's minimum period can.

The platform's extraction rules hold one model, so the three corners share one wire
model. The SPEF files give the same wire values, and the corners differ only in their
cells.

The models leave out exceptions given with ``-to`` or ``-through``, which here are the
``set_max_delay`` bounds on ``scan_out`` and between the two clocks. The register-port
arcs therefore differ from the block's own timing by a few ps and are not held to the
4 ns budget by the build. Mode ``shift`` has no timing model, because shift runs at
10 ns and is timed in the block's own sign-off.

8.3 Constraints
---------------

The port delays of both SDC files count from the clock pin of the register nearest
the mean clock arrival at SS, so the files apply to the delivered netlist only. The TT
and FF views count from the same register. The files read no script and name no path.
They are written from the block's own constraints, which give the reason for every
exception.

8.4 Checks of the Views
-----------------------

The following table lists the checks that the build runs on the delivered files.

======================= ==========================================================
Target                  Check
======================= ==========================================================
``views-check``         Each view read back into a fresh session at every corner, with
                        the port slacks, reference arrivals and annotation equal to
                        those of the writing session, every port timed, the pins of
                        netlist, abstract and model equal, the core closed in the
                        abstract, a clear channel from the die edge to every signal
                        pin, every pin at its row of the pin table, and the GDS
                        complete
``views-budgets``       The pass-through, stream and AXI arcs of each model within the
                        share of the period that the budgets of section 6 leave, and
                        every late arc within 1 ps of flat setup and every early arc
                        within 1 ps of flat hold at SS, TT and FF
``model-trace``         Chosen output arcs timed flat and through the model in a small
                        top level, at every corner, for a trace of their parts
``views-cases``         Each check refusing a spoiled view, and the channel check
                        refusing closed abstracts
``route-trial``         A chip-level route from outside the die edge to every signal
                        pin of the abstract, with no violation and no open net
``route-trial-cases``   The trial refusing the closed abstract, and its check
                        refusing a net cut short or unrouted
======================= ==========================================================

On the layouts of release 1.3 (run 23) the closest port at SS is ``m_axi_arvalid`` in
``nene_dau``, which uses 476.7 ps of the 611 ps that its budget leaves, and
``pt_in_valid`` in ``nene_dau4``, which uses 437.6 ps of 551 ps. On the layouts of
release 1.1 (run 16) it was ``pt_in_valid``, with 421.6 and 412.2 ps of 551 ps. The
read-back sessions gave the same port slacks as the sessions that wrote them.

8.5 Route Trial
---------------

The trial places the abstract as a macro in a top level that is 5.76 um larger than the
block on every side. Each signal pin is faced at the top's edge by a top pin on the same
layer and track, and one net joins the two. Global and detailed route run on M2 to M7,
and the router then checks the finished route. The trial passes when both DRC reports
are empty, the log holds no warning beyond the two that a top without timing views
gives, and every net of the routed DEF joins its top pin to its block pin through its
wires and vias. The following table gives the trial of both abstracts of release 1.1
and of the closed abstract, written as release 1.0 wrote it, on the same layouts
(run 16).

================================= ============== ============== ============== ==============
Figure                            nene_dau                      nene_dau4
--------------------------------- ----------------------------- -----------------------------
\                                 Released       Closed         Released       Closed
================================= ============== ============== ============== ==============
Signal pins and nets              2,096          2,096          2,096          2,096
Open nets                         0              0              0              0
Violations after detailed route   0              16             0              6
Violations in the final check     0              82             0              58
================================= ============== ============== ============== ==============

The router joins every net of the closed abstract as well, because it counts
obstruction metal that covers a pin as part of that pin. Its violations lie where the
grown obstruction stands beside a pin or beyond its inner end. The abstracts of release
1.2 routed as those of release 1.1 did, with all 2,096 nets joined and no violation in
either report (runs 20 and 21).


9. Software Sequence
====================

A job counts the distinct values of each group in one stream. Software runs it as
follows.

1. After a core reset, wait for ``STATUS.BUSY`` to fall.
2. Write ``HASH_SEED``, ``SPILL_BASE``, ``SPILL_STRIDE`` and ``RESULT_BASE``. Each
   partition region of ``SPILL_STRIDE`` bytes must hold its pairs, in pages of 32 pairs
   and 256 bytes, with the last page partial.
3. Write START_PARTITION and send the stream, with ``s_axis_tlast`` on its last beat.
   Wait for ``STATUS.DONE``.
4. Read ``ERROR``, ``REGION_FLAGS`` and the 16 ``PART_COUNT`` registers.
5. For each partition ``p`` with pairs, write ``AGG_BASE`` = ``SPILL_BASE`` +
   ``p * SPILL_STRIDE``, ``AGG_COUNT`` = ``PART_COUNT[p]`` and ``AGG_PARTITION`` = ``p``,
   write START_PASS, and wait for ``STATUS.DONE``.
6. Write START_WRITEBACK and wait for ``STATUS.DONE``. The 1 KB at ``RESULT_BASE`` then
   holds the 256 counts.
7. Read ``ERROR`` and ``STASH_FLAGS``.

The write-back may run after every pass instead of once at the end. Each 1 KB result then
belongs to one partition, and software adds the 16 results. A partition whose stash
overflowed (its ``STASH_FLAGS`` bit) then gives an invalid result of its own, which is
discarded. The pass is run again with another ``HASH_SEED``, followed by its own
write-back. A pass uses only the lane and bucket bits of the hash, so the new seed is
correct for pairs that were partitioned with the old one. With one write-back at the end,
a stash overflow makes the whole job invalid.

A pass holds at most 1,024 keys in the tables of each lane, 3,072 in ``nene_dau`` and
4,096 in ``nene_dau4``. The lane throughput is specified up to 78% load, so a partition
should hold at most about 2,400 distinct keys in ``nene_dau`` and 3,200 in ``nene_dau4``.
Within that load a stash overflows only rarely, and a flagged partition is run again with
another ``HASH_SEED`` as above. The epoch steps with every pass. When it steps from 255
back to 1, once in 255 passes, the pass starts with a table clear of 256 cycles.

A phase that sets ``ERROR.WRITE_RESP``, ``ERROR.READ_RESP``, ``ERROR.REGION_FULL`` or
``ERROR.STREAM_KEEP`` has lost pairs, and the job is run again after the cause is removed.
From release 1.4.1 on, a write to ``HASH_SEED``, ``SPILL_BASE_LO``, ``SPILL_BASE_HI``,
``SPILL_STRIDE`` or ``AGG_PARTITION`` in the phase that reads it is ignored and sets
``ERROR.WRITE_BUSY`` (bit 6). Such a write is a fault of the driver; the running phase
keeps its configuration, so its result stays valid, and the bit is cleared by a write of
1. Earlier releases take these writes at once, with an undefined result, and read bit 6
as 0. Every cell of release 2.0 has this behaviour in its base layers (section 11.6).


10. Releases 1.4 and 1.4.1
==========================

Release 1.4 adds spare-cell islands to the base layers of both cells (56 on ``nene_dau``
and 68 on ``nene_dau4``, 1.2% of the standard-cell area) and keeps 5 ps of hold slack at
FF on every register-to-register path, so that later fixes can be made in metal alone.
Its ports, pins, abstract outline, function and registers are those of release 1.3; the
chip takes release 1.4 with its new GDS, abstract, timing models and the clock insertion
of its clock reports, as for any new base.

Release 1.4.1 is a metal-only change on release 1.4 (the ``WRITE_BUSY`` fix of section 9
and of the interface specification, sections 3.5 and 11). It connects 31 spares on
``nene_dau`` and 32 on ``nene_dau4``, moves no cell and keeps every base layer, the
placement, the pins, the pin order, the outline and the clock tree of release 1.4. A
chip built with release 1.4 takes release 1.4.1 by the following metal and via masks and
the reissued timing models; its abstract and pin tables are unchanged.

==========  =====================================================================
Cell        Masks that change against release 1.4
==========  =====================================================================
nene_dau    V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
nene_dau4   V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
==========  =====================================================================

M1, V0 and every layer below them, M8, V7, V8 and M9 are unchanged (run 26, ``make
eco1-masks``). For software, release 1.4.1 adds ``ERROR.WRITE_BUSY``; a driver that never
writes these registers while the reading phase runs sees no difference.

Releases 1.4, 1.4.1 and 2.0 offer the write-back's W beats 4 and 6 cycles apart in turn
with ``m_axi_wready`` high, 5 cycles on average, and the last beat about 170 cycles after
the command. Release 2.1 offers one beat every four cycles (section 12).


11. Release 2.0 and the 1 GHz Grade
===================================

Release 2.0 builds new base layers for ``nene_dau`` and ``nene_dau4`` and adds
``nene_dau4_1g``, the four-lane tile closed at 1.000 ns at SS. The three cells come from
one RTL and have the ports, registers, pins and function of release 1.4.1. A chip that
takes a release 2.0 cell takes its new GDS, abstract, timing models and insertion table,
as for any new base.

11.1 Cells
----------

``nene_dau4_1g`` and ``nene_dau4`` are different cells in a chip library. The grade takes
the tile slot of ``nene_dau4``, and its abstract has the size, pins and layers of
``nene_dau4`` (pin table ``designs/nene_dau4.pins.csv``) under its own cell name. It has
its own GDS, LEF, Liberty models at SS, TT and FF, netlist, SPEF and SDC, written by ``make
handoff CONFIG=nene_dau4_1g`` into ``build/nene_dau4_1g/handoff`` with the names of section
8 (``nene_dau4_1g.gds``, ``nene_dau4_1g.lef`` and so on). The views of the two grades must
not be mixed. The 850 MHz GDS placed with the 1 GHz models passes LVS, DRC and the pin
checks and then fails at speed, because the two layouts differ in their cells, their
placement and their clock tree. The own checks compare the two abstracts and fail unless
their size, pins and layers are equal and their cell names differ.

The sign-off testbench runs on the grade's own top at 1.000 ns, selected by the define
``NENE_DAU4_1G`` (specification, section 11).

11.2 Clocks and Budgets
-----------------------

``clk`` is 1.000 ns in mode ``func``, and ``clk_reg`` and both clocks in mode ``shift``
are as in section 1. The crossings between ``clk_reg`` and ``clk`` are bounded by
1.000 ns. The port delays are those of section 6 in ps, because they stand for the
neighbours' clock-to-output, logic and wire, so the block's share of each cycle is
176 ps less, as the following table gives.

========================= ============= ========== ========== ==================
Interface                 Direction     Neighbour  Block      Neighbour unit
========================= ============= ========== ========== ==================
s_axis_*                  Into block    470 ps     495 ps     Decoder
s_axis_tready             Out of block  470 ps     495 ps     Decoder
m_axi_*                   Both          530 ps     435 ps     NoC router
pt_in_*                   Into block    590 ps     375 ps     Filter tile
pt_out_*                  Out of block  590 ps     375 ps     Network interface
reg_*, status_*           Both          4 ns       5,965 ps   Controller
========================= ============= ========== ========== ==================

The neighbours run on the same clock, so the decoder, the NoC router, the filter tile
and the network interface must be closed at 1 GHz within their shares above.

11.3 Clock Insertion
--------------------

A chip balances its tree to the grade that it places. The following table gives the
mean clock arrival at the ``clk`` and ``clk_reg`` flops of each release 2.1 cell, from the
clock report of its layout with extracted parasitics (run 34), beside
``nene_dau4`` in release 1.4 (run 25).

========================================  ========================  ========================
Mean arrival                              SS                        FF
========================================  ========================  ========================
``nene_dau4`` 1.4, ``clk`` flops          307.5 ps                  186.4 ps
``nene_dau4`` 1.4, ``clk_reg`` flops      171.1 ps                  107.9 ps
``nene_dau`` 2.1, ``clk`` flops           297.0 ps                  184.1 ps
``nene_dau`` 2.1, ``clk_reg`` flops       124.6 ps                  72.4 ps
``nene_dau4`` 2.1, ``clk`` flops          301.7 ps                  188.0 ps
``nene_dau4`` 2.1, ``clk_reg`` flops      170.0 ps                  105.8 ps
``nene_dau4_1g`` 2.1, ``clk`` flops       296.8 ps                  186.4 ps
``nene_dau4_1g`` 2.1, ``clk_reg`` flops   190.0 ps                  118.4 ps
========================================  ========================  ========================

The grade keeps the tree aims of the other cells, at most 330 ps of insertion and 72 ps
of own skew at SS, since both are set by the die and not by the period.

11.4 Timing Models
------------------

The grade has models at SS, TT and FF as the other cells have, each written in a
session of its own that loads only the libraries of its corner, LVT and SLVT, with the
constraints of the grade. Section 8.2 holds for them. The grade's sign-off times the
SRAM macros with a derate of 40% on their typical-only views (218 ps of clock-to-output
reads 305 ps late and 131 ps early), against 10% in the 850 MHz cells, because the
PDK's cells are 1.36 to 1.50 times slower at SS than at typical and a macro may slow as
they do. No port path runs through a macro, so the port arcs do not rest on that
derate, but the model's minimum period and every figure of a macro path are estimates.

11.5 Bandwidth and Memory Latency
---------------------------------

In pairs per cycle the grade has the throughput of ``nene_dau4``, since every port sees
the same cycles. Its bandwidth is 1000/850 times that of ``nene_dau4`` only while the
memory answers within the latency that the outstanding bursts cover, which is a number
of cycles and so fewer ns at 1 GHz. The following table gives the bounds of section 4 in
ns (the specification, section 18.8).

=============================================  ================  ================
Rate held                                      ``nene_dau4``     ``nene_dau4_1g``
=============================================  ================  ================
R, one beat a cycle, first beat after AR       62.3 ns           53.0 ns
W, one beat a cycle, B after the last W beat   51.7 ns           44.0 ns
3.0 pairs a cycle in the partition phase, B    76.4 ns           65.0 ns
=============================================  ================  ================

A memory between the two bounds keeps ``nene_dau4`` at its full rate and stalls the
grade. At 55 ns of read latency the grade carries about 1.14 times the pairs per ns of
``nene_dau4`` on repeated keys, and beyond 62.3 ns about 1.03 times. The locked testbench
sets its memory latencies in cycles (11 for reads and 21 for write responses in its
workload run), so it runs at any clock with the same pairs per cycle and does not
measure this, and no run of the project does.

11.6 WRITE_BUSY in Release 2.0
------------------------------

Every release 2.0 cell has ``ERROR.WRITE_BUSY`` and the refused writes of section 9 in
its RTL and base layers, with the behaviour of the interface specification, sections
3.5 and 11. A chip built with release 1.4 takes the same change as release 1.4.1, by the
metal and via masks of section 10, and the ECO line that makes them is kept for such
chips (README, Status). Software sees the same registers in release 1.4.1 and in every
release 2.0 cell.


12. Release 2.1
===============

Release 2.1 builds new base layers of ``nene_dau``, ``nene_dau4`` and ``nene_dau4_1g``
with the write-back of the interface specification, section 5.2: while ``m_axi_wready``
is high it offers one W beat every four cycles, and the last beat about 140 cycles after
the command. Ports, pins, outline, registers and every other function are those of
release 2.0. The write-back holds one more beat (256 flops) between its assembly and the
W register, so no metal-only change takes a release 2.0 or earlier layout to it. A chip
takes release 2.1 with the new GDS, abstract, timing models and insertion table of each
cell, as for any new base. Software and the network see only the shorter write-back.

