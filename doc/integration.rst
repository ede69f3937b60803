==============================
Nene-DAU Integration Notes
==============================

Nene-DAU is delivered as one flat hard block in ASAP7, timed at 850 MHz at the SS corner,
with three cuckoo lanes and 17 SRAM macros. The die is 255.31 x 183.60 um. The
accelerator places 16 of them in its tile rows. Each block takes a pair stream from
its decoder on the west edge, works over one AXI4 master port to the network on the north
edge, and carries the filter tile's 512-bit pass-through bus from west to east. These
notes give what the chip must provide around the block. The ports and registers are
specified in the interface specification, and the design in the specification.


1. Clocks
=========

The block takes two clocks, listed in the following table.

======== ============ ============ ======== ==============================================
Clock    Mode func    Mode shift   Pin edge Notes
======== ============ ============ ======== ==============================================
clk      1.176 ns     10 ns        South    Centre of the south edge. Internal insertion
                                            delay at most 350 ps (304 ps on the first
                                            routed layout)
clk_reg  10 ns        10 ns        South    Asynchronous to ``clk`` in mode ``func``
======== ============ ============ ======== ==============================================

In mode ``shift`` both clocks come from the tester at 10 ns and in phase. The port budgets
of the block count from the mean clock arrival at its port registers, so the chip clock
tree must deliver ``clk`` to the block and to its neighbours with the same mean arrival.
The clock report of the block gives its insertion delay by group (each macro type, lane
flops, bank queues and stations), which the chip tree is balanced against.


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
tables for about 260 ``clk`` cycles, shown as busy, and software waits for
``STATUS.BUSY`` to fall before its first command.


3. AXI4 Attributes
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
boundary. Up to 8 writes and 8 reads are outstanding. The block takes B responses at
every cycle outside reset. For the partition phase to reach 3.0 pairs a cycle, the
network must take one W beat a cycle and return a write response within about 77
cycles of the last W beat.


4. Pins and Layers
==================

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

Signals route on M1 to M7 inside the block. M8 and M9 carry its power grid, and the
supply pins (VDD, VSS) are M9 straps, which the chip grid joins from above. On the first
routed layout the block drew 78.1 mW on the sustained workload with a static drop of
0.54% of the supply (the specification, section 12).

``pt_in[i]`` and ``pt_out[i]`` stand at the same height, in the gaps between the block's
M8 straps. The LEF abstract gives every pin with its layer and position, in the pin order
that the neighbours use for their own pins.


5. Neighbour Budgets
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

The pass-through takes exactly two ``clk`` cycles from ``pt_in`` to ``pt_out``. Its two
stations are clocked from the block's own tree, so the filter tile and the network
interface must see ``clk`` at the same mean arrival as the block, within the skew that
their own hold margins allow. The stations are in the scan chains of the block.


6. Scan
=======

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]`` with one
``scan_en``, on the south edge. The 17,404 flops form chains of 1,087 or 1,088 flops.
``scan_en`` high shifts the chains and opens every clock gate of the block, including the
gates that synthesis infers for wide register enables. In functional operation
``scan_en`` must be low. Shift runs at 10 ns on both clocks, in phase. The ``clk_reg``
flops end chain 15 behind a lockup latch, so ``scan_out[15]`` is launched by ``clk_reg``.
The chain order is given with the netlist.


7. Hand-off Views
=================

The views are written from the final layout database, and every timing view is of mode
``func``. The files that the block is delivered with are listed in the following table.
``MANIFEST.sha256`` beside them holds their SHA-256 sums.

==================== ===========================================================
File                 Content
==================== ===========================================================
nene_dau.gds         Layout of the block, with the SRAM macros as empty cells
nene_dau.lef         Abstract with signal pins, supply pins and obstructions
nene_dau.pins.csv    Signal pins by edge, with layer and offset
nene_dau.ss.lib      Timing model at SS (0.63 V, 100 C)
nene_dau.tt.lib      Timing model at TT (0.70 V, 25 C)
nene_dau.ff.lib      Timing model at FF (0.77 V, 0 C)
nene_dau.ss.spef     Parasitics of the final layout for SS
nene_dau.tt.spef     Parasitics of the final layout for TT
nene_dau.ff.spef     Parasitics of the final layout for FF
nene_dau.sdc         Constraints of mode ``func`` as the views were timed
nene_dau.v           Verilog of the final layout, with scan
==================== ===========================================================

The kit has no layout for its SRAM macros, so the GDS holds each of them as an empty
cell of its own name (``fakeram_256x128``, ``fakeregfile_128x64``), for the chip
integrator to replace with the memory's layout.

The LEF abstract closes M1 to M8 over the core. Only the 2.16 um band between the core
and the die edge keeps its shapes, which are the signal pins and the wires that reach
them. The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, which
alternate every 10.8 um.

The pin file gives the centre of each signal pin as an offset in um along its edge, from
the south-west corner of the die. It is sorted by edge (west, north, east, south) and by
offset, and is the pin order that the neighbours follow. Every ``pt_in_data[i]`` stands
at the same offset as ``pt_out_data[i]``, and ``pt_in_valid`` as ``pt_out_valid``, which
the build checks.

Each timing model is written in a session that has only its own corner's cell library
loaded, so the fast model carries the fast clock-to-output. The SRAM macros have a
typical view only, which serves at every corner under the derates of the constraints.
The constraints of the views leave out the driving cell of the inputs, so input arcs
start from a sharp edge and the chip's own drivers are counted once. The models leave
out exceptions given with ``-to`` or ``-through``, which here are the ``set_max_delay``
bounds on ``scan_out`` and between the two clocks. Mode ``shift`` has no timing model,
because shift runs at 10 ns and is timed in the block's own sign-off.

The parasitics are extracted with the rules of the ASAP7 platform
(``rcx_patterns.rules``), which hold one model. The three SPEF files therefore give the
same wire values, and the corners differ only in their cells.

The port delays in ``nene_dau.sdc`` count from the clock pin of the register nearest
the mean clock arrival, so the file applies to the delivered netlist only. The clock
report, with insertion delay by group and hold between macros, stations and their
neighbours, is delivered as a document of its own.


8. Software Sequence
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

A pass holds at most 3,072 keys in the tables of its three lanes. The lane throughput is
specified up to 78% load, so a partition should hold at most about 2,400 distinct keys.
The epoch steps with every pass. When it steps from 255 back to 1, once in 255 passes,
the pass starts with a table clear of about 256 cycles.

A phase that sets ``ERROR.WRITE_RESP``, ``ERROR.READ_RESP``, ``ERROR.REGION_FULL`` or
``ERROR.STREAM_KEEP`` has lost pairs, and the job is run again after the cause is removed.
