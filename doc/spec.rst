==========================
Nene-DAU Specification
==========================

Nene-DAU is the distinct-count aggregation tile of a data-analytics accelerator. It
computes COUNT(DISTINCT value) for each of 256 local group IDs. In the partition phase a
256-bit AXI4-Stream of (group, value) pairs is scattered into 16 hash partitions, which are
spilled to memory over a 256-bit AXI4 master. In the aggregate phase each partition is
read back over the same master and inserted into three cuckoo-hash lanes, and every new
key increments its group's count. A write-back then sums the counts of the lanes and writes
1 KB of results. A 512-bit pass-through bus of the neighbouring tiles crosses the block
from west to east through two pipeline stations.

The block is one flat level in ASAP7, timed at 850 MHz at the SS corner (0.63 V, 100 C).
The requirement plans about 50,000 placed cells and 20 SRAM macros with four lanes. The
block is delivered as three cells of the same RTL: ``nene_dau`` with three lanes and 17
macros (section 2.4), ``nene_dau4`` with four lanes and 20 macros (section 14), and
``nene_dau4_1g``, the four-lane tile closed at 1 GHz (section 18).
What is seen at the ports and
registers is specified in the interface specification. The integration notes cover what
a chip integrator must provide.


1. Function
===========

1.1 Pairs and keys
------------------

A pair is 64 bits wide. The value is in bits 47:0, the group in bits 55:48, and bits
63:56 are reserved (ignored on input and written as zero). The key of a pair is bits
55:0, so a key is one distinct (group, value) combination.

Every pair is hashed with a 32-bit software seed into 22 bits, which give its partition
(4 bits), its lane (2 bits) and its bucket in each of the two cuckoo tables (8 bits each).
The hash is a linear (H3) function of the key plus the seed, so a new seed changes which
keys collide. The function and its masks are given in the interface specification,
section 2.2.

1.2 Partition phase
-------------------

A beat carries up to four pairs. Each pair goes to its partition ``p``. Partitions 0 to 7
use bank group 0 (banks 0 to 3), and partitions 8 to 15 use bank group 1 (banks 4 to 7).
Each partition has two 32-entry pages in its group. Entry ``i`` of a page lies in bank
``i mod 4`` of the group, so one row across the four banks holds four consecutive entries,
which is one 256-bit beat of the spill burst.

Slots are handed out consecutively per partition in beat order. Pairs of one partition in
one beat therefore never meet in one bank, while pairs of different partitions can, and
a 4-entry queue in front of each bank absorbs that. The input stalls when a bank queue
has fewer free entries than the pairs that the beat sends to it, or when a partition has
fewer free slots than the pairs that the beat brings to it. A partition's free slots are
the rest of its open page plus its other page, if that page is free.

A full page is queued for spill and the partition continues in its other page. The spill
engine reads one row of the four banks a cycle and sends the page as one 8-beat burst of
256 bytes. Partition ``p`` writes its pages one after another into its own region of
``SPILL_STRIDE`` bytes. A page that would not fit in the region is dropped and flagged.
After the last beat of the stream every partial page is flushed with the write strobes of
its empty entries cleared. The flush starts only when the crossbar and every bank queue
are empty, because a bank write and the flush read of the same row must not meet. The
phase ends when every spill burst has its write response, and the number of pairs
written for each partition is then held in a register.

1.3 Aggregate phase
-------------------

Software runs one pass per partition and gives the base address and pair count of the
partition in memory. The read feeder issues read bursts of up to 8 beats with up to 8
outstanding, and reserves no buffer space for them. While the beat path is stalled, the
read data channel is held and the memory keeps the beat. Every read beat passes the hash
units, and the lane dealer sends each pair to the lane selected by its lane bits. A key
always goes to the same lane, so the counts of the lanes add without double counting.

Each lane holds two tables, T0 and T1, of 256 buckets with two 64-bit slots each. A slot
holds a 56-bit key and an 8-bit epoch. A slot is empty when its epoch differs from the
current epoch. Epoch 0 is reserved for cleared slots and passes use epochs 1 to 255, so
each new pass empties the tables without a clear. When the epoch steps from 255 back to
1, both tables are cleared first (256 cycles).

A key that is found in either bucket, in the stash or in flight is a hit and changes
nothing. A new key is written to a free slot (T0 first) and increments its group's count.
When all four candidate slots are full, the key replaces a victim, and the eviction walker
moves the victim to its other bucket, possibly displacing another key. After 32 steps the
last victim goes to the 8-entry stash. A full stash drops the key and flags the partition,
and software must then treat the counts of that pass as invalid.

Each lane has a count table of 256 32-bit counts, two per 64-bit row. An increment reads
the row, adds one and writes the row back.

1.4 Write-back
--------------

The write-back runs while no pass is running. It reads row ``r`` of every lane's count
table in one cycle, adds the lanes' counts of each of the two groups, and writes zero to
row ``r`` one cycle later, so the next job starts from zero. The 256 sums form 32 beats,
which are written as four 256-byte bursts to ``RESULT_BASE``. One row is read a cycle and
a beat holds four rows, so W runs at one beat per four cycles and the write-back takes
about 140 cycles. A row is read only when it can be held until its beat is taken, because
the row is zeroed right after its read and cannot be read again. About ten rows are
between a read and the W transfer of their beat, and the assembly register, a held beat
and the W register hold twelve, so the reads keep one row a cycle while W takes a beat
every four cycles, and wait only while W is stalled. Software may run a write-back after
each pass, so that each 1 KB result belongs to one partition and a flagged partition can
be discarded and run again, or once after all passes.

1.5 Control
-----------

The block is controlled through a request/acknowledge register port on its own clock.
Commands start the partition phase, a pass or the write-back. Only one of them runs at a
time, and a command given while the block is busy is ignored and flagged. Every phase
reports busy and done in the status register and on the status outputs.


2. Units and Pipeline
=====================

The RTL is one module per file. The following table lists the units in the order of the
data flow, with the first cell estimates, which were made for four lanes. The synthesized
totals are given in section 2.4.

================ ======================================================= ====== ==========
Unit             Function                                                Macros Est. cells
================ ======================================================= ====== ==========
stream_in        Stream skid buffer, keep rule, four pairs per beat             1,000
hash_unit x4     Key hash, one register stage, serves both phases               1,500
part_alloc       Fill pointers of 16 x 2 pages, slot allocation, stalls         2,000
part_xbar        4-to-8 crossbar and a 4-entry queue per bank                   7,000
part_bank x8     Partition buffer bank with write and read clock gates   8      1,000
spill_engine     Spill queue, bank reads, AW and W, flush, pair counts          3,000
axi_master       Channel slices, client arbitration, outstanding limits         2,500
read_feeder      Read bursts over one partition, R-channel skid buffer          1,000
lane_dealer      Pairs to lanes by lane hash, 8-entry queue per lane            3,500
cuckoo_lane x3   Lookup, insert, eviction walker, stash, count table     9      28,000
writeback        Sums of the lanes' counts, 1 KB result, count clear            1,500
reg_if           Register-port front end and clock crossing                     600
csr              Registers, commands, epoch, status                             3,000
pass_station x2  513-bit pass-through stations                                  1,100
================ ======================================================= ====== ==========

SRAMs, clock gates and synchronizers are used only through their wrappers
(``sram_256x128``, ``sram_128x64``, ``clock_gate``, ``sync_bit``). The lane count is the
parameter ``LANES`` of the top, 3 or 4, and 3 by default. The lane estimate of 28,000
cells is for four lanes.

2.1 Beat path
-------------

The stream input and the read feeder both deliver pair beats (four pairs with present
bits and a last flag). A multiplexer selects the stream in the partition phase and the
read feeder in a pass. The hash stage holds four hash units behind one register stage
with valid/ready handshake. Its hashed beats go to the slot allocator in the partition
phase and to the lane dealer in a pass.

The read feeder passes read beats through a two-entry skid buffer, whose second entry
catches the beat that arrives in the cycle the output stalls. Its ``rready`` is the empty
second entry, so it comes from a register. While the beat path is ready the feeder takes
one beat a cycle, and 8 outstanding bursts of 8 beats keep the channel full for a read
latency of up to 53 cycles (section 10.4). The feeder reserves no buffer space for the
bursts it requests. A read buffer sized never to stall the channel held 4,079 flops in
the first synthesis (run 01), and section 2.4.1 gives the size of the feeder as built.

2.2 Partition pipeline
----------------------

The partition path takes one beat a cycle when no stall rule applies. The allocator
gives each present pair its bank and row, the crossbar places it in the queue of its
bank, and each bank takes one write a cycle from its queue.

A page that becomes full may be read for spill only when all its entries have been
written to the banks. Each bank queue drains one entry a cycle, so a fixed delay is
enough. A pair assigned in cycle ``t`` is written to its bank at the latest by the edge
that ends cycle ``t+5`` (one crossbar stage and at most three entries ahead of it in a
four-entry queue). The full page then waits one settle cycle, and the choice, selection,
job queue and read register stages follow, so its first row is read at the edge that ends
cycle ``t+7`` or later. A page is therefore read at least two edges after its last pair is
written. A page is free again only after its eight rows have been read.

The spill engine selects in round robin among the partitions that have a full page
waiting. The two pages of a partition fill and spill alternately, in the order 0, 1, 0, 1
and so on. ``PART_COUNT`` counts a page when its burst is queued, and the partial page at
the flush, so it is exact once the phase is done.

2.3 Lane pipeline
-----------------

The lane pipeline has three stages, listed in the following table.

===== ======================================================================================
Stage Work
===== ======================================================================================
L0    Take a pair from the lane queue in a cycle with no table write and no walker read,
      and drive the addresses of both tables
L1    Compare the key with the four slots read (with the bypass of the L2 write), the
      stash, the eviction queue and the victim displaced in this cycle. Register a hit,
      the first empty slot (T0 first) or the victim
L2    On a hit nothing is written. A new key is written to its slot and its count
      increment is issued. With all four slots full the key replaces the victim, and the
      walker reads the victim's other bucket in the same cycle
===== ======================================================================================

The macros have no write mask in this design, so every table write replaces a whole
bucket. A read in L0 returns in L1, and the only write that can come between is the L2
write of the L1 cycle itself, because a table is never read and written in one cycle. L1
therefore takes that write's bucket in place of the read data when the table and row
match. A new key in L2 is found by a lookup behind it through this bypass, so it needs no
compare of its own. The walker's own read is bypassed the same way before it decides and
writes.

A slot holds the key in a stored form of 56 bits. Bits 15:0 hold the two bucket indices
(bucket1 above bucket0), bits 21:16 hold bits 5:0 of the seeded sum of the key, and bits
55:22 hold bits 55:22 of that sum. The bucket masks restricted to sum bits 21:6 are
invertible, so the stored form is unique to the key and a compare of stored forms is a
compare of keys. The walker reads a victim's other bucket straight from its slot and needs
no victim hash. The lane adds the seed to each incoming key and takes the bucket indices
from the hash units.

Each lane keeps one bucket-full bit per bucket of each table (512 flops), cleared at the
start of a pass and set when a write fills the second slot of a bucket. The victim is
chosen among the candidate slots whose other bucket is not full, and at random when there
is none. An eviction step reads the victim's other bucket, decides in the cycle that the
data returns and writes in the next, together with the read of the next victim in the
other table, so a step takes two cycles, within the required four. A new key that finds
its four slots full while the walker is busy waits in a two-entry eviction queue. The
walker has priority for the table cycles that it needs, and lookups use the others. After
32 steps the last victim goes to the 8-entry stash.

A new key whose four slots are full and whose only qualifying candidate is a T0 slot is
therefore placed with one eviction step, and holds the lane at most two cycles longer than
a new key with a free slot. A T1 candidate cannot qualify, because a key enters T1 only
while its T0 bucket is full and a bucket does not empty within a pass.

The count table takes an increment as a read of the row, an add, and a write two cycles
later. A read of the row that is being written in the same cycle is never issued,
because the macro does not define the result, and the add stage takes the written value
instead. Increments of one row one or two cycles apart are bypassed the same way.

2.4 Lane count
--------------

``LANES`` takes the value whose cell count is nearest the 50,000 placed cells that the
requirement plans. Synthesis with clock-gate inference (section 4.3) gave the totals in
the following table (run 02).

===== ====== ===================== =========== ======
Lanes Macros Smallest gated group  Clock gates Cells
===== ====== ===================== =========== ======
4     20     16 bits               979         71,473
3     17     16 bits               863         60,989
3     17     64 bits               164         66,823
===== ====== ===================== =========== ======

The runs read the RTL of the time and compare settings. The design comes to about
60,000 to 67,000 cells with three lanes and about 70,000 with four, so it is built with
three lanes and 17 macros. With groups of 64 bits the first routed layout was synthesized
to 66,806 cells (run 05, section 12), the frozen RTL to 66,594 (run 10) and the RTL of
releases 1.0 and 1.1 to 65,854 (run 12, section 2.4.1). Release 1.2 gates groups of
16 bits or more, and section 15 gives its netlists.

Lanes 0 to 2 take the pairs of hash lanes 0 to 2, and a pair of hash lane 3 goes to lane
(bucket0 XOR bucket1) mod 3, so every lane receives about a third of the keys.
``LANE_PAIRS[3]`` and ``LANE_BUSY[3]`` read 0 in this configuration. The four-lane
configuration ``nene_dau4``, with 20 macros, is delivered beside it, and section 14
describes it.

2.4.1 Size by unit
~~~~~~~~~~~~~~~~~~

At three lanes the synthesized netlist of releases 1.0 and 1.1 (commit 1b095ab onward,
with clock gates on groups of 64 bits or more) holds 65,854 standard cells, of which
17,120 are flops and 181 clock gates, and 17 macros. The first estimates of section 2
add up to 49,700 cells for three lanes (56,700 for four). The figures below were made by
``make unit-size`` (``scripts/unit_size.py``) from the netlist of the release 1.0 layout
(run 12), which release 1.1 kept unchanged (run 16).

Registers, clock gates and macros keep the RTL path of their unit in their names. The
script charges every other cell by its logic cone, with the following rules.

- An inverter driven by a register output belongs to the unit of the register.
- Any other cell belongs to the lowest unit that holds every register it feeds. If that is
  the top, it belongs to the lowest unit that holds every register feeding it, and if that
  is the top as well, to the top glue.
- A cell that feeds only macros belongs with the registers feeding it, because the macro
  wrappers hold no logic.
- A clock gate inferred by synthesis belongs to the registers it clocks.

The rules charge the combinational outputs of a module to the unit that registers them.
The write ports of the banks are therefore counted in ``part_xbar``, and the stash compare
and the full-bit read multiplexers in ``cuckoo_lane``. A cell that fits no rule, or a
register of an unknown instance, fails the script.

The following table gives every unit beside its estimate from section 2, where the lane
estimate of 28,000 cells for four lanes is taken as 21,000 for three. Each row includes
the units nested in it, which are the four channel slices in ``axi_master``, six
synchronizers in ``reg_if`` and the stash, full bits and count table in each
``cuckoo_lane``. A flop inverter is an inverter driven by a flop, and a hold multiplexer
is a cell that feeds the D input of a flop with the flop's own output.

===============  ======  =====  =========  ============  ======  ==========  ========  =====
Unit             Flops   Clock  Flop       Hold           Cells  Area (um2)  Estimate  Ratio
                         gates  inverters  multiplexers
===============  ======  =====  =========  ============  ======  ==========  ========  =====
stream_in           463      8        232             0     968       178.3     1,000   0.97
hash_unit x4         88      0         85             0   1,998       294.0     1,500   1.33
part_alloc          984      8        426           146   3,055       496.1     2,000   1.53
part_xbar         2,072      0        768           875  10,820     1,616.3     7,000   1.55
part_bank x8          0     16          0             0      26         5.3     1,000   0.03
spill_engine      1,761     18        641           568   4,524       779.7     3,000   1.51
axi_master        1,146     18      1,106           145   3,910       575.4     2,500   1.56
read_feeder         522      8        278            41   1,336       224.8     1,000   1.34
lane_dealer       1,989     54        120            12   5,165       982.6     3,500   1.48
cuckoo_lane x3    5,238     30      3,778         2,892  26,315     3,691.0    21,000   1.25
writeback           945     14        447            86   1,988       370.2     1,500   1.33
reg_if              179      0        172           162     529        80.0       600   0.88
sync_bit x2           4      0          4             0      18         4.8
csr                 473      0        348           379   2,304       319.7     3,000   0.77
pass_station x2   1,026      2      1,026             0   2,054       344.6     1,100   1.87
top glue            230      5        230             0     844       121.5
Total            17,120    181      9,661         5,306  65,854    10,084.3    49,700   1.33
===============  ======  =====  =========  ============  ======  ==========  ========  =====

The ``sync_bit x2`` row holds the two reset synchronizers of the top, with the buffers of
the core reset. The top glue is the hash-stage register of the pairs (``hash_pairs``, 224
bits) with the source multiplexer in front of it and the gating of the port valids.
Neither has an estimate. Within the lanes the full bits take 7,540 cells (1,536 flops),
the stash 4,252 (1,383 flops), the count tables 1,895 (459 flops) and the rest of the
lanes 12,628 (1,860 flops), as ``--by module`` gives.

The four-lane netlist of release 1.1 (run 16) holds 76,368 standard cells, of which
19,629 are flops and 210 clock gates, and 20 macros. The three-lane netlist of that
release gives the table above unchanged. The following table gives the four-lane units,
made the same way, beside the estimates of section 2 for four lanes.

===============  ======  =====  =========  ============  ======  ==========  ========  =====
Unit             Flops   Clock  Flop       Hold           Cells  Area (um2)  Estimate  Ratio
                         gates  inverters  multiplexers
===============  ======  =====  =========  ============  ======  ==========  ========  =====
stream_in           463      8        232             0     969       178.3     1,000   0.97
hash_unit x4         88      0         85             0   1,983       288.8     1,500   1.32
part_alloc          984      8        428           152   3,059       497.4     2,000   1.53
part_xbar         2,072      0        851           920  10,893     1,618.5     7,000   1.56
part_bank x8          0     16          0             0      26         5.3     1,000   0.03
spill_engine      1,761     18        597           575   4,454       779.5     3,000   1.48
axi_master        1,146     18      1,091           145   3,888       576.1     2,500   1.56
read_feeder         522      8        279            49   1,352       225.7     1,000   1.35
lane_dealer       2,652     72        160            20   6,872     1,308.0     3,500   1.96
cuckoo_lane x4    6,984     40      4,920         3,835  34,893     4,916.8    28,000   1.25
writeback           979     15        416            86   1,979       377.8     1,500   1.32
reg_if              179      0        174           162     530        79.9       600   0.88
sync_bit x2           4      0          4             0      23         4.7
csr                 539      0        329           378   2,551       359.5     3,000   0.85
pass_station x2   1,026      2      1,026             0   2,054       344.6     1,100   1.87
top glue            230      5        230             0     842       121.8
Total            19,629    210     10,822         6,322  76,368    11,682.9    56,700   1.35
===============  ======  =====  =========  ============  ======  ==========  ========  =====

The fourth lane adds 8,578 cells to the lanes, and the fourth queue of the lane dealer
1,707. Every other unit stays within 250 cells of its three-lane size. The largest
change is in ``csr``, which holds the pair and busy counters of the fourth lane (64
flops). Within the four lanes the full bits take
10,020 cells (2,048 flops), the stash 5,595 (1,844 flops), the count tables 2,530 (612
flops) and the rest of the lanes 16,748 (2,480 flops).

2.4.2 Units over the estimate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate assumed about 11,000 flops, and the three-lane netlist of run 12 holds
17,120. An ASAP7 flop (``DFFHQNx1``) has only an inverted output and neither enable nor
reset. A register whose value is read in true polarity therefore costs an inverter
(9,661 in all), and a register with a load enable that is not behind a clock gate costs
a hold multiplexer (at least 5,306). Clock-gate inference covered only groups of 64 bits
or more in release 1.1, so the 63-bit queue entries of ``part_xbar`` and the 56-bit
stash entries kept their multiplexers. Release 1.2 gates groups of 16 bits or more
(sections 4.3 and 15). The flops with these two kinds of cells make up 32,087 of the
65,854 cells (49%). Synthesis keeps every register under its own name (the tools note,
section 3), so a constant or duplicate register bit stays in the netlist unless the RTL
drops it. Scan adds no cells, because the scan flops replace the plain ones after
synthesis, but each is 0.073 um2 larger (1,250 um2 in all).

The following table gives the reason for every unit more than a quarter over its estimate
in the netlist of run 12.

================  =====  =======================================================================
Unit              Ratio  Reason
================  =====  =======================================================================
hash_unit x4      1.33   Each unit adds the seed to the 56-bit key before the XOR matrix (about
                         80 full adders), and its 22 parity trees take about 210 XOR cells.
part_alloc        1.53   672 of its 984 flops hold keys, in the two-entry input buffer and the
                         slot register. The flops and their inverters are 1,410 of its cells.
part_xbar         1.55   The 32 queue entries of 63 bits (2,016 flops) keep their hold
                         multiplexers. Each entry bit also selects one of four slots, and each
                         bank reads one of four entries. The write ports of the banks, which the
                         estimate gave to ``part_bank``, are counted here.
spill_engine      1.51   The four-beat key buffer holds 896 of its 1,761 flops. Each of the 384
                         flops of the 16 page counters keeps an inverter and a hold multiplexer.
axi_master        1.56   Each channel slice holds an output and a skid register of its channel
                         (1,118 flops for AW, W, AR and R), and 1,089 inverters restore the
                         polarity of the slice flops.
read_feeder       1.34   Its two-entry skid buffer holds 448 key bits. The skid entry drives
                         the output select through 224 inverters, and the select takes about
                         240 cells.
lane_dealer       1.48   The three queues of eight 72-bit entries hold 1,728 flops, behind a
                         selection from four pairs for each entry and a read multiplexer over
                         eight entries. The estimate was made for four lanes.
writeback         1.33   The capture, partial-sum, assembly and W registers hold 832 of its 945
                         flops, and 447 inverters restore their polarity. Release 2.1 adds the
                         held beat (256 flops), and its ``nene_dau`` netlist gives the unit
                         1,202 flops and 2,744 cells (run 34).
cuckoo_lane x3    1.25   The 56-bit stash entries (1,383 flops) keep a hold multiplexer each,
                         and the 1,536 full bits an inverter and a multiplexer each. The full
                         bits take 7,540 cells with their read multiplexers.
pass_station x2   1.87   Each of the 1,026 flops drives the next station or a port through an
                         inverter. The estimate counted the flops alone.
================  =====  =======================================================================

``stream_in``, ``reg_if`` and ``csr`` stay within their estimates, and ``part_bank``
holds only its two clock gates and their enables.

The RTL frozen at commit a22b9c8 gave 66,594 cells with 17,404 flops in 10,225.8 um2.
Run 10 in ``runs/`` then removed 284 register bits that were constant or equal to another
register from reset on, among them the bucket indices of the lane lookup stage, the
constant address, length and strobe bits of the AW, W and AR slices and the capture
register of the absent fourth lane, which gives the figures above. The free-entry counts
of the lane dealer equal 8 minus the fill and are kept, because they take a subtractor
out of the path that decides whether a beat fits.

2.4.3 Placed cells
~~~~~~~~~~~~~~~~~~

The release 1.1 layouts (run 16) hold 85,385 placed cells with three lanes and 97,429
with four. The figure counts every instance of the layout except the SRAM macros, the
fill cells and the tap and row boundary cells, which are the masters of class BLOCK,
CORE SPACER and CORE WELLTAP and the DECAP cells. The hold-buffer and SLVT-share figures
count the same way. The following table splits the instances by the step that made them,
from ``make unit-size`` on the netlist and the final DEF of each layout. The target reads
``build/CONFIG/flow/synth`` and ``build/CONFIG/flow/final`` unless ``UNIT_SIZE_NETLIST``,
``UNIT_SIZE_DEF`` and ``UNIT_SIZE_FINAL`` name other files.

==================================  ========  ==========  =========  ==========  =======
Kind                                nene_dau              nene_dau4              Counted
                                       Cells  Area (um2)      Cells  Area (um2)
==================================  ========  ==========  =========  ==========  =======
Synthesized cells                     65,483    11,327.6     75,711    13,070.7  yes
Port buffers                           1,666       110.3      1,759       117.9  yes
Clock tree buffers                       996       324.7        825       278.0  yes
Hold buffers                          10,738       672.3     11,039       692.3  yes
Setup repair buffers and inverters     5,480       422.0      6,861       523.7  yes
Gates rebuilt by setup repair            131        13.9        330        36.5  yes
Slew and load repair buffers             124         9.7         73         6.6  yes
Tie cells added per load                 766        33.5        830        36.3  yes
Scan lockup latch                          1         0.2          1         0.2  yes
Tap cells                              1,325        38.6      1,523        44.4  no
Row boundary cells                     6,880       200.6      8,580       250.2  no
Fill cells                           527,783    14,983.8    674,557    19,202.4  no
SRAM macros                               17    11,516.7         20    14,606.6  no
Placed cells                          85,385    12,914.2     97,429    14,762.2
==================================  ========  ==========  =========  ==========  =======

Of the 65,854 synthesized cells 65,483 remain with three lanes, and 75,711 of 76,368 with
four. The scan stitch removes the 16 tie cells of ``scan_out``, and setup repair removes
or rebuilds the rest. The scan flops and the sizing of the repair steps take the
synthesized cells from 10,084.3 to 11,327.6 um2 and from 11,682.9 to 13,070.7 um2. The
flow adds 19,902 and 21,718 cells, about half of them hold buffers.

By the groups of section 8.3, the registers take 48% of the standard-cell area in both
layouts (6,240.7 and 7,155.2 um2). The flop inverters, hold multiplexers, hold buffers,
setup repair cells and tie cells added per load take 17.5% (2,254.0 and 2,585.6 um2).

The script tells the kinds apart by the instance names that each step of the flow gives,
which the following table lists as patterns. A placed cell whose name fits none of them
fails the script.

==================================  ==============================================  ===================
Kind                                Step                                            Instance names
==================================  ==============================================  ===================
Synthesized cells                   Synthesis                                       As in the netlist
Port buffers                        ``buffer_ports`` in ``flow/place.tcl``          ``input*``,
                                                                                    ``output*``
Clock tree buffers                  ``clock_tree_synthesis`` in ``flow/cts.tcl``    ``clkbuf_*``
Hold buffers                        Hold repair in ``flow/cts.tcl``,                ``hold*``
                                    ``flow/groute.tcl`` and ``flow/eco.tcl``
Setup repair buffers and inverters  Timing-driven ``global_placement`` in           ``rebuffer*``
                                    ``flow/place.tcl``, setup repair in the same
                                    scripts
Gates rebuilt by setup repair       Setup repair in the same scripts                ``remap*``
Slew and load repair buffers        ``repair_design`` in ``flow/place.tcl``         ``load_slew*``
Tie cells                           ``repair_design`` in ``flow/place.tcl``,        The load's instance
                                    shared in ``flow/cts.tcl``                      and a number
Scan lockup latch                   ``flow/scan_stitch.tcl``                        ``scan_lockup_*``
Tap cells                           ``tapcell`` in ``flow/floorplan.tcl``           ``TAP_*``
Row boundary cells                  End caps of ``tapcell``                         ``PHY_EDGE_ROW_*``
Fill cells                          ``filler_placement`` in ``flow/final.tcl``      ``FILLER_*``
SRAM macros                         Synthesis                                       The RTL path
==================================  ==============================================  ===================

The tie cells, fill cells and macros are told by the class of their masters (tie, CORE
SPACER and BLOCK), and the tap and boundary cells must be of class CORE WELLTAP.

2.4.4 Placed cells by unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

A cell that the layout adds has no RTL name, so ``make unit-size`` charges it by the
nets it serves, from the netlist written with the final DEF. Such a cell goes with the
synthesized cells, macros and ports at the end of the buffers that it drives, and a cell
that drives ports alone goes with the cell that drives it. Synthesized cells keep their
unit from section 2.4.1. A cell whose loads lie in more than one unit of the top is
listed as shared by units. The following table gives the four-lane layout of release
1.1 (run 16). The setup column holds the buffers, inverters and rebuilt gates of setup
repair, and the other column the slew and load repair buffers and the lockup latch.

===============  ===========  =====  ====  ======  =====  ===  =====  ======
Unit             Synthesized   Port  Tree    Hold  Setup  Tie  Other  Placed
===============  ===========  =====  ====  ======  =====  ===  =====  ======
stream_in                968    224    11     178    504    0      3   1,888
hash_unit x4           1,924      0     1      36    135    0      0   2,096
part_alloc             3,022      0    42     924    133    0      0   4,121
part_xbar             10,844      0    32     368    711    0      0  11,955
part_bank x8              26      0    16     331     10  575      0     958
spill_engine           4,431      0    43     917     91    0      0   5,482
axi_master             3,871    592    26   1,548    123    0      0   6,160
read_feeder            1,349      0    14     216     32    0      0   1,611
lane_dealer            6,858      0   100   2,138    423    0      0   9,519
cuckoo_lane x4        34,532     10   305   2,542  2,249  255      8  39,901
writeback              1,969      3    46     752     60    0      0   2,830
reg_if                   525     36    20       4    204    0      2     791
sync_bit x2               15      1     2       3      3    0      0      24
csr                    2,501      0     9      31    127    0      3   2,671
pass_station x2        2,054    889    46     912  1,287    0     50   5,238
top glue                 822      4     4      80     14    0      0     924
shared by units            0      0   108      59  1,085    0      8   1,260
Total                 75,711  1,759   825  11,039  7,191  830     74  97,429
===============  ===========  =====  ====  ======  =====  ===  =====  ======

The same target gives the area of each cell in a second table. The added cells take
1,691.5 um2, of which hold buffers 692.3 um2 and setup repair 560.2 um2. The cells
shared by units cannot be split further by their nets. They are the trunk of the clock
tree, the buffer tree that setup repair builds for ``scan_en``, and the fanout of the
synchronized core reset and of the configuration registers in ``csr``. Every tie cell
added per load drives one constant macro pin. They are the write masks and the reserved
data bits of the eight banks (575) and the write masks of the four count tables (255). The setup repair cells of ``pass_station`` are inverters and buffers on the
nets of the two stations.

A chain of hold buffers is counted by the kind of pin that it ends at, as the following
table gives for both layouts of release 1.1 (run 16). Scan inputs take about 70% of the
hold buffers, and macro inputs about 8%, which is under 0.5% of the standard-cell area
against the 6% that section 4.2 reserves for them.

=====================================  ========  ==========  =========  ==========
Endpoint                               nene_dau              nene_dau4
                                          Cells  Area (um2)      Cells  Area (um2)
=====================================  ========  ==========  =========  ==========
Scan input                                7,568       457.6      7,726       472.6
Flop data input                           1,992       131.1      1,859       114.1
Macro input                                 890        62.5        832        60.2
Scan input and logic                        123         7.8         84         5.1
Flop data input and logic                    94         8.9        423        32.5
Logic                                        71         4.4        113         7.7
Flop data input and clock gate enable         0         0.0          2         0.1
Total                                    10,738       672.3     11,039       692.3
=====================================  ========  ==========  =========  ==========


3. Memories
===========

The 17 macros are the abstract SRAMs of the ASAP7 PDK. Their Liberty views are typical
only, so timing through them carries a 10% derate (40% in ``nene_dau4_1g``, section
18.2), and every figure that depends on them is an estimate. The following table lists
them.

================================ ==================== ===== ============== ==============
Use                              Macro                Count Size (um)      Ports
================================ ==================== ===== ============== ==============
Partition buffer banks           fakeregfile_128x64   8     8.36 x 33.6    1R1W
Cuckoo tables T0 and T1          fakeram_256x128      6     16.72 x 84.0   1RW
Lane count tables                fakeregfile_128x64   3     8.36 x 33.6    1R1W
================================ ==================== ===== ============== ==============

The macro area is 11,517 um2. All pins are on one edge in M4, and the macros block M1 to
M4. Clock-to-output is 218 ps typical, 240 ps with the derate, and setup and hold are
50 ps each. The register files are written with full words (write mask all ones).

The PDK's behavioural models of these macros do not match their pins or combine writes
with an OR, so the project has its own models for simulation. They return unknown data
after a write or idle cycle of a 1RW port, and for a read and a write of one row in one
cycle of a 1R1W macro. The design never relies on either.


4. Clocks
=========

4.1 Clock domains
-----------------

The block has two clocks and two modes, listed in the following table.

======== ============ ============== =================================================
Clock    Mode func    Mode shift     Drives
======== ============ ============== =================================================
clk      1.176 ns     10 ns          Every core flop, the 17 macros, the stations
clk_reg  10 ns        10 ns          The register-port front end and the status outputs
======== ============ ============== =================================================

In mode ``func`` the clocks are asynchronous, and ``clk`` is 1.000 ns in ``nene_dau4_1g``
(section 18). In mode ``shift`` both come from the tester at 10 ns and in phase. Setup
uncertainty is 35 ps and hold uncertainty is 8 ps in both modes.

4.2 Clock tree
--------------

``clk`` enters at the centre of the south edge. One tree reaches all core flops and the
clock pins of the 17 macros, with an insertion delay of at most 350 ps and a skew of at
most 80 ps over all of them at SS with OCV. ``clk_reg`` has a small tree of its own for
the register-port front end.

Each macro clock pin must also arrive within a window around the flops that it
exchanges data with in one cycle. Its capture flops are the flops that its read data
reaches in the same cycle, and its launch flops are those that drive the address, data
and enable inputs that it samples. The read clock of a register file has both, and its
write clock has launch flops only. The offset of a macro clock pin on a flop is the
clock arrival at the macro pin less the arrival at the flop, both under the late derate,
so a late macro clock has a positive offset. The following table gives the window.

========================== ====== ===================== ===============
Bound                      Corner Offset on             Limit
========================== ====== ===================== ===============
Read to decision, setup    SS     Earliest capture flop At most +60 ps
Read data, hold            FF     Latest capture flop   At least -160 ps
Macro inputs, setup        SS     Latest launch flop    At least -210 ps
Macro inputs, hold         FF     Earliest launch flop  At most +25 ps
========================== ====== ===================== ===============

The macro timing views are typical only, so the macro clock-to-output of 218 ps carries
the 10% derate (240 ps late, 196 ps early) and the bounds that rest on it are estimates.
The macro setup and hold of 50 ps are checks, which the derate leaves as they are. The
cell figures are those of the SDFHx1 scan flop and the HB4xp67 hold buffer in the LVT
Liberty of each corner at 20 ps slew and 1.5 fF, under the 5% derate of the constraints.
Every OCV row counts 5% of the whole latency on each of the two clock paths, with no
credit for the common part of the tree.

The read-to-decision path of section 9.1 leaves 811 ps after its fixed items. Its logic
needs about 750 ps, and the rest bounds a late macro clock, as the following table
shows.

============================================================= ==========
Item                                                          Time
============================================================= ==========
Left after the fixed items of the path (section 9.1)          811 ps
Logic, about 25 levels at about 30 ps (section 9.1)           -750 ps
Latest macro clock on its earliest capture flop               61 ps
============================================================= ==========

Read data must not reach a capture flop within its hold time. No wire or logic delay is
counted between the macro and the flop, as the following table shows.

============================================================= ==========
Item                                                          Time
============================================================= ==========
Macro clock-to-output, early derate (218 ps x 0.90)           196 ps
Wire and logic to the capture flop                            0 ps
Hold of the capture flop at FF                                -6 ps
Hold uncertainty                                              -8 ps
OCV, 5% of about 190 ps on each clock path                    -19 ps
Earliest macro clock on its latest capture flop               -163 ps
============================================================= ==========

The logic into the macro inputs is budgeted no longer than the read-to-decision logic
and its wire. The following table gives the setup bound.

============================================================= ==========
Item                                                          Time
============================================================= ==========
Clock period                                                  1,176 ps
Setup uncertainty                                             -35 ps
OCV, 5% of about 300 ps on each clock path                    -30 ps
Launch flop clock-to-output at SS, late derate (64 x 1.05)    -67 ps
Input logic and wire (750 ps and 30 ps, section 9.1)          -780 ps
Macro setup                                                   -50 ps
Earliest macro clock on its latest launch flop                -214 ps
============================================================= ==========

The macro inputs need 50 ps of hold at every corner. Repair lengthens the short paths
into them with hold buffers, so the hold bound follows from the hold fix that is
budgeted for the shortest path, two of the largest hold buffers (HB4xp67) and no logic.
The following table gives the bound.

============================================================= ==========
Item                                                          Time
============================================================= ==========
Launch flop clock-to-output at FF, early derate (33 x 0.95)   31 ps
Two HB4xp67 at FF, early derate (2 x 38 x 0.95)               72 ps
Macro hold                                                    -50 ps
Hold uncertainty                                              -8 ps
OCV, 5% of about 190 ps on each clock path                    -19 ps
Latest macro clock on its earliest launch flop                26 ps
============================================================= ==========

The limits of the window are these bounds rounded toward zero, and section 18.5 derives
the window of ``nene_dau4_1g``. Of the 2,412 macro input pins, 768 are tied (the write
masks of the register files and the reserved bits 63:56 of the bank data), and 1,644 are
driven. Two HB4xp67 on each driven input would take 336 um2, 3.0% of the standard-cell
area after scan (section 7.1), inside the 6% of that area that is reserved for macro
input hold buffers. The whole hold-buffer budget is 10%.

The first budget scheduled the macro clock pins 0 to 20 ps ahead of the mean flop
arrival at SS. Neither the read-to-decision path nor the macro input hold needs that
lead, and the window replaces it. In the built tree each macro clock pin has a buffer
of its own, which is sized after the tree toward a lead of 10 ps on the mean flop
arrival and kept out of later repair. The clock report gives the offsets of every macro
clock pin at SS and FF, and ``make clock-report`` fails when one lies outside the window
or cannot be measured.

4.2.1 Tree structure
~~~~~~~~~~~~~~~~~~~~

The deepest branch of the tree is the lane flops, which sit behind a lane gate, two
buffer levels, a gate that synthesis infers and one or two leaf buffers, about 175 ps
below the lane gate's clock pin. Left to the tree builder, the lane gates hang two or
three levels down a balanced tree that starts at the die centre, although they stand
within about 100 um of the ``clk`` pin, and every other branch is padded to meet them.
Small changes of placement then moved the insertion delay of the three-lane layouts from
321.7 to 347.6 ps (run 14).

The tree is therefore built from its length. The top of the tree is placed by the flow
and the builder grows only the branches below it, as the following table gives.

=================== ============================ ==========================================
Stage               Cell                         Place
=================== ============================ ==========================================
Root                BUFx24                       At the ``clk`` pin
Lane feed           BUFx24                       Halfway from the root to the lane gates
Lane gates          ICGx2                        At the centre of the cells that each clocks
Tap                 BUFx24                       At the die centre, above the pin
Branches            BUFx16f and BUFx24           Grown by the builder from the tap and from
                                                 each lane gate
=================== ============================ ==========================================

The root and lane-feed nets are kept out of the builder and routed on M6 and M7, and a
few rounds of skew repair follow the builder. The builder leaves the registers behind
the synthesis gates about 12 ps after the free ones, so the leaf buffers of the free
branches are then taken down in size to the mean, and the ECO stage sizes the leaf
drivers at both ends of the routed spread (section 16.3). Every place comes from the die, the pin and
the sinks, so the same script serves both configurations. The budget of the tree is
330 ps late at SS, which keeps 20 ps of the 350 ps limit in hand, and the skew budget
is 80 ps.

The following table gives the late arrival at SS of the latest sink of each group in
the three-lane layout, split by stage, with extracted parasitics (run 14). The trunk
holds the cells and wire above the first clock gate, and the leaf those below it.

=============== ====== ====== ====== ====== ====== ====== ====== ======
Group           Root   Trunk  Trunk  Gates  Leaf   Leaf   Total  Mean
                       cells  wire          cells  wire
=============== ====== ====== ====== ====== ====== ====== ====== ======
Bank macros     37.3   148.8  37.0   21.9   30.2   4.6    279.8  265.6
Bank queues     37.3   115.9  24.8   0.0    76.4   15.9   270.2  265.9
Count tables    37.3   31.9   16.2   33.5   118.7  27.1   264.7  258.7
Lane flops      37.3   31.9   22.4   52.9   124.1  14.7   283.4  261.7
Lane tables     37.3   31.9   22.4   29.1   127.8  15.3   263.9  261.1
Other flops     37.3   118.1  33.3   26.4   61.7   10.3   287.1  268.3
Stations        37.3   37.1   12.6   25.6   140.2  33.2   286.1  266.0
=============== ====== ====== ====== ====== ====== ====== ====== ======

The same layout gave 347.6 ps with the builder's own tree (run 12). Section 14.4 gives
the four-lane table.


4.3 Clock gating
----------------

Every lane and every bank has its own clock gate, and each station gates its data
flops. Synthesis also turns the load enable of every register group of 16 bits or more
into a clock gate (``ICGx2``), because an ASAP7 flop has no enable and each enabled flop
would otherwise cost a multiplexer and the clock power of every idle cycle. Release 1.1
gated only groups of 64 bits or more (section 15). The following table lists the gates
of the three-lane netlist of release 1.2 (run 20). The four-lane netlist of that run has
4 lane gates and 967 register-enable gates. Every gate is the PDK's integrated clock gate
with its test enable on ``scan_en``.

================== ===== ======================================= ========================================
Gate               Count Clocks                                  Enable
================== ===== ======================================= ========================================
Lane               3     Lane flops, T0, T1, count table         Reset, clear, pass start, input valid,
                                                                 lane busy, write-back
Bank write         8     Write port of the bank                  Reset, a bank write in the cycle
Bank read          8     Read port of the bank                   Reset, a spill read in the cycle
Station            2     512 data flops of the station           Incoming valid
Register enable    849   Register groups of 16 bits or more      The load condition of the group
================== ===== ======================================= ========================================

The synchronized core reset is part of every lane and bank gate enable, so a reset always
reaches the gated flops. The station gates have no reset term because the stations have
no reset.

4.4 Crossings
-------------

The only crossings are those of the register port and the two reset synchronizers. A
request from ``clk_reg`` crosses into the core through a two-flop synchronizer, with the
address, write flag and write data held stable by the handshake. The acknowledge returns
the same way, and the read data is held by the core until the request falls. The status
outputs are driven by ``clk_reg`` flops fed through synchronizers. Every path between the
two clocks is bounded to one core period (1.176 ns, and 1.000 ns in ``nene_dau4_1g``),
and the reason is given in section 9.4.


5. Resets
=========

5.1 Reset behaviour
-------------------

Both resets are active low and synchronous. Each passes a two-flop synchronizer in its
own domain, and both clocks must run during reset. No port accepts or offers a transfer
while the logic behind it is in reset.

A core reset (``rst_n``) alone returns every core register to its reset value and abandons
any phase. The stream and AXI valids and readys fall two clock cycles after ``rst_n``
falls, when the synchronized reset becomes active, and stay low until it ends. The
register port holds any request unacknowledged while the core is in reset. The core keeps
its acknowledge of an access whose request is still high through the reset, so an
acknowledged write is never executed twice. Its effect is cleared by the reset like every
register. After the reset the lanes clear both tables and the count table by themselves,
with ``BUSY`` and ``CLEAR_BUSY`` high for 256 ``clk`` cycles after the synchronized reset
ends. The pass-through stations have no reset, so ``pt_out_valid`` follows ``pt_in_valid``
two cycles later through any reset.

A register-port reset (``rst_reg_n``) alone clears only the front end and its handshake
state, including ``reg_ack`` and the status output flops. The core keeps running its phase
but starts no register access while the ``rst_reg_n`` pin is low, which it watches through
a synchronizer of its own on ``clk``. An access in flight is completed or abandoned by the
core without effect on the next access.

5.2 Minimum reset lengths
-------------------------

Each reset must be held long enough for every clock, pipeline and handshake that it
clears. Every flop that needs a reset has a synchronous one and takes it at one clock
edge, and the clock gates pass that edge because the reset is part of their enables. The
length is therefore set by the synchronizers and by the register-port crossing, as the
following two tables show.

========================================================== ==================
Step of the core reset                                     clk cycles
========================================================== ==================
Two synchronizer stages on ``clk``                         2
Late resolution of the first stage                         1
One reset edge at every flop, gated or not                 1
Core side of the register crossing settles to the request  2
Margin                                                     2
Minimum length of ``rst_n``                                8
========================================================== ==================

========================================================== ==================
Step of the register-port reset                            clk_reg cycles
========================================================== ==================
Two synchronizer stages on ``clk_reg``                     2
Late resolution of the first stage                         1
One reset edge at the front end                            1
Minimum length of ``rst_reg_n``                            4
========================================================== ==================

At power-up the front end can hold an unknown request until its own synchronized reset
reaches it, up to three ``clk_reg`` cycles (about 30 ns) after ``rst_reg_n`` falls, while
a core reset of minimum length ends after about 12 ns. The core therefore starts no access
while the ``rst_reg_n`` pin is low, and at power-up ``rst_reg_n`` must be low before
``rst_n`` rises. Later resets of either domain need no order.


6. Scan
=======

The block has full scan in 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with one
``scan_en``. The chains are balanced within one flop and hold 1,093 to 1,094 flops in
``nene_dau`` and 1,251 to 1,252 in ``nene_dau4`` and ``nene_dau4_1g``. The pass-through
stations are in the chains. The ``clk_reg`` flops form the end of chain 15 behind a lockup
latch, because they are clocked from a separate tree, and ``scan_out[15]`` is timed on
``clk_reg``. No chain ends on the first stage of a synchronizer. ``scan_en`` is
distributed through a buffer tree.

In mode ``shift`` both clocks run at 10 ns (100 MHz) from the tester and ``scan_en`` opens
every clock gate through its test enable. The ASAP7 scan flops have no asynchronous reset,
which the synchronous design does not need. The RTL ties ``scan_out`` to zero. The
chains are stitched in the flow after placement, and stitched again once the clock tree
is built, so that the flops of one leaf net follow each other and a chain leaves a
branch only when its flops there are done. A step between two flops of one leaf net
needs no hold buffer. In release 1.1, whose chains followed the placement alone, 7,568
and 7,726 hold buffers sat on scan inputs (run 18), nearly all of them on steps between
leaf nets (run 19, section 15).

After mode ``shift`` the block needs both resets, as at power-up, before functional
operation, because shift loads every flop, the register-port front end included.


7. Floorplan
============

7.1 Outline
-----------

The outline is the die, the boundary that the DEF gives as its die area and the LEF
abstract as its size, and the neighbours place against it. The tile row pitch of the
accelerator fixes it as a rectangle of exactly 1.4:1 width to height. Its first size is
derived from the cell estimate at a starting utilization of 52%, counting cells and
macros over the core, as the following table shows.

======================================= ================
Item                                    Value
======================================= ================
Standard cells after scan (est.)        6,800 um2
Macros                                  14,607 um2
Cells and macros                        21,407 um2
Core area at 52%                        41,170 um2
Height at 1.4:1                         171.5 um
Width at 1.4:1                          240.1 um
First outline                           240 x 172 um
======================================= ================

The cell area assumes about 11,000 scan flops and 39,000 other cells. The built outline
is derived the same way from the synthesized netlist with three lanes, whose 17,120 flops
are larger than the estimate assumed. The taps are estimated from the row count, and the
core height is a multiple of 2.16 um. The die adds a margin of 2.16 um to the south and
north of the core, and its width is exactly 1.4 times its height. A die height on the
2.16 um grid puts that width on the 0.054 um placement grid. The core, itself 1.4:1,
stands in the middle with margins of 3.024 um to the west and east. The following table
gives the derivation for the netlist of releases 1.0 and 1.1 (run 12). The smaller
netlist of release 1.2 rounds to the same core and die (run 20).

======================================= ==========================
Item                                    Value
======================================= ==========================
Standard cells after scan               11,332 um2
Macros                                  11,517 um2
Taps                                    228 um2
Core area at 52%                        44,379 um2
Core (width x height)                   247.968 x 177.120 um
Die height, core and 2 x 2.16 um        181.440 um (672 rows)
Die width, 1.4 x height                 254.016 um (4,704 sites)
Die area                                46,089 um2
West and east margins                   3.024 um
======================================= ==========================

The floorplan check holds the die to exactly 1.4:1 in database units and on the
placement grid. Utilization is 51.64% at the floorplan and 54.38% after the hold
buffers and the tree of the routed layout (run 20).

7.2 Bands
---------

The floor is split into a south band and a north band, following the data flow.

The south band (y from 0 to 84 um) holds the three lanes side by side. Each lane is T0
mirrored (pins on its east edge), a channel with the lane logic, and T1 unmirrored (pins
on its west edge), so both tables face their logic. The lanes share the core width less
the two station columns, which gives a lane pitch of 79.32 um and a channel of 41.88 um
between the keep-outs. The floorplan script refuses a channel narrower than 18 um. Section
14.3 gives the four-lane floor. The tables sit flush with the south core edge.

The north band (y from about 88 to 179 um) holds the partition path in the west, with the
eight banks in a row along the north edge in facing pairs (a mirrored bank and an
unmirrored bank share an 18 um channel, and the pairs stand 8.64 um apart). The AXI
master, read feeder, dealer and write-back stand in the centre under the AXI pins. Each
lane's count table stands at the north mouth of its lane channel, between the lane and
the write-back.

Station columns about 5 um wide run the full height at the west and east edges. Bit ``i``
of the pass-through crosses the block on one M6 track at the height of its pins.

Every macro has a 2 um halo that keeps standard cells off its edges. Each macro is
placed so that its M4 pin column lies midway between two M5 tracks, because a via
dropped on a pin from a crossing track breaks the spacing to the macro's supply stripes.

7.3 Pins
--------

The pins follow the edges set by the accelerator. The following table lists them.

====== ================================================ ===== =======
Edge   Signals                                          Pins  Layers
====== ================================================ ===== =======
West   s_axis_*, pt_in_*                                804   M4, M6
North  m_axi_*                                          656   M5, M7
East   pt_out_*                                         513   M4, M6
South  reg_*, status_*, clk, clk_reg, rst_n, rst_reg_n,  123   M5, M7
       scan_*
====== ================================================ ===== =======

Every signal pin stands where the committed pin table of its cell puts it
(``designs/nene_dau.pins.csv`` and ``designs/nene_dau4.pins.csv``). Each row gives the
edge, the layer, the centre along the edge from the south-west corner of the die and the
width and depth of the shape. The tables were written once by ``scripts/pin_table.py``
from released abstracts. ``nene_dau`` is back at the pin positions of release 1.1, on the
same outline, and ``nene_dau4`` keeps those of release 1.2. In both cells ``clk`` stands on
the M5 track nearest the centre of the south edge, at 127.020 um (centre 127.008 um) in
``nene_dau`` and 139.116 um (centre 139.104 um) in ``nene_dau4``. Every position lies on a
routing track of its layer, and two pins of one edge and layer stand at least one track
pitch apart with shapes that do not touch. The grid stage fixes every pin from the table
before the first placement and stops if one lands elsewhere, and placement assigns no
pin. A pin moves only when its table changes in a commit that says why.

``pt_in`` and ``pt_out`` bit ``i`` stand at matching heights, spread over the full height,
and only in the gaps between the M8 straps, 0.5 um clear of each strap edge, because
each M8 strap sits above via stacks whose pads block M6 under it. The floorplan check
holds the pass-through rows of the tables to this. On the three-lane floor of run 09
the built straps left 1,007 free M6 tracks for the 513 pins. Signals route on M1 to M7. M8 and M9
carry power only.


8. Power Grid
=============

8.1 Structure
-------------

The grid runs from M1 and M2 rails along the cell rows through vertical M5 straps and
horizontal M8 straps to vertical M9 straps. The M5 straps also cross the macros and
reach their M4 power pins. The supply pins of the block (VDD, VSS) are its M9 straps. The
following table gives the straps of each net.

====== =========== ========= ========= ====================================
Layer  Direction   Width     Pitch     Connects
====== =========== ========= ========= ====================================
M1     Horizontal  0.018 um  Row       Cell rails
M2     Horizontal  0.018 um  Row       Cell rails, doubled over M1
M5     Vertical    0.12 um   2.16 um   Rails, macro M4 pins
M8     Horizontal  0.544 um  10.8 um   M5 straps
M9     Vertical    1.6 um    21.6 um   M8 straps, supply pins
====== =========== ========= ========= ====================================

The via stacks from M5 to M8 take the height of the M8 strap on M6, a horizontal layer
whose shapes may be at most 640 nm tall. The M8 straps are therefore 0.544 um wide. The
first routed layout had 1.6 um straps, and its 891 M6 pads broke that rule.

8.2 IR-drop budget
------------------

Static IR drop must stay within 3% of the supply on each rail, which is 21 mV at the
nominal 0.7 V. The macros are taken at full load, 4.0 mW for each 256x128 macro and 2.5
mW for each 128x64 macro (4.71 and 2.95 mW in ``nene_dau4_1g``, section 18.7). The
following table gives the load.

===================================== ========== ============
Load                                  Power      Current
===================================== ========== ============
6 x fakeram_256x128 at 4.0 mW         24.0 mW    34.3 mA
11 x fakeregfile_128x64 at 2.5 mW     27.5 mW    39.3 mA
Standard cells (est.)                 15 mW      21 mA
Total                                 66.5 mW    95 mA
===================================== ========== ============

The standard-cell figure is dominated by the clock of the flops and the pass-through.
The power analysis of the sustained workload on the first routed layout gave 17.7 mW for
the standard cells (run 05, section 12).

The drop of each level is estimated below with the current spread evenly over the block,
sheet resistances of about 0.46 ohm/sq on M5 and 0.4 ohm/sq on M8 and M9, and the M9
straps fed from above at points 50 um apart. A strap segment of length L fed from both
ends, carrying a current I drawn evenly along it, drops I R L / 8, where R is its
resistance per um. The current is spread over the 43,920 um2 of the core.

===================================== ================================================ ==========
Level                                 Segment                                          Drop
===================================== ================================================ ==========
M1 and M2 rails                       0.43 uA/um over 2.16 um at 28 ohm/um             < 0.01 mV
M5 straps over a lane table           95 uA over 10.8 um at 3.9 ohm/um                 0.5 mV
M8 straps                             0.49 mA over 21.6 um at 0.74 ohm/um              1.0 mV
M9 straps                             2.3 mA over 50 um at 0.25 ohm/um                 3.6 mV
Vias and margin                                                                        15.9 mV
Total per rail                                                                         21 mV
===================================== ================================================ ==========

A cell row draws about 0.43 uA per um (15 mW over about 13,100 um2 of cells, rows
0.27 um tall). A lane table draws 5.7 mA through about eight M5 straps per net, each fed
by an M8 strap every 10.8 um. The estimate leaves most of the budget to the via stacks
and to the uneven load (the six lane tables alone draw 36% of the current, all of it in
the south half of the block). The static analysis of the first routed layout, with its
1.6 um M8 straps, gave a drop of 0.54% of the supply (3.8 mV, run 05).

8.3 Power on the workload
-------------------------

The sign-off power check measures the final layout at TT with its extracted parasitics
and the activity of the sustained workload run, and adds the full-load figures of
section 8.2 to the macros. ``make power-split`` (``scripts/power_split.py``) splits its
table of every instance by the kinds of section 2.4.3, and fails when the table cannot
be read, misses an instance of the layout or does not add up to the sign-off figures.
The following table gives the layouts of release 1.1 (run 16). Each row holds internal,
switching and leakage power.

=====================================  ========  =========
Group (mW)                             nene_dau  nene_dau4
=====================================  ========  =========
Macros, full-load figures                51.500     62.000
Macros, pin power of the timing views     8.857     10.165
Clock tree buffers                        4.909      4.689
Clock gates                               0.134      0.139
Registers                                 8.618      8.913
Synthesized logic                         0.631      0.654
Flop inverters                            0.543      0.469
Hold multiplexers                         0.011      0.012
Hold buffers                              0.183      0.159
Setup repair cells                        1.931      2.305
Tie cells added per load                  0.000      0.000
Port buffers                              0.914      1.001
Slew and load repair buffers              0.113      0.101
Standard cells                           17.987     18.443
Total                                    78.344     90.608
=====================================  ========  =========

The sign-off figures are sums of these rows. ``clock_power_mw`` holds the clock tree
buffers and clock gates, ``sequential_power_mw`` the registers with the scan lockup
latch, ``combinational_power_mw`` every other standard cell, and ``macro_power_mw``
both macro rows, and the four add up to ``power_mw``. ``leakage_power_mw`` (2.304 and
2.705 mW) is a part of those groups, not a group of its own. The macros' timing views
leak 2.191 and 2.578 mW of it, and the standard cells only 0.112 and 0.127 mW.

The registers and the clock tree take three quarters of the standard-cell power. The
registers draw mostly internal power (8.22 and 8.49 mW), which a flop takes on every
clock edge that reaches it, so a flop behind a clock gate draws about 0.3 uW on the
workload and one on the ungated tree about 1.05 uW.
The following table gives the four-lane registers of release 1.1 by their clock (run 18).

===============  ======  ==========  =======  ============
Registers         Gated  Gated (mW)  Ungated  Ungated (mW)
===============  ======  ==========  =======  ============
stream_in           458       0.257        5         0.005
hash_unit x4         88       0.088        0         0.000
part_alloc          500       0.033      484         0.531
part_xbar             0       0.000    2,072         2.207
spill_engine      1,016       0.034      745         0.797
axi_master          976       0.517      170         0.180
read_feeder         453       0.231       69         0.072
lane_dealer       2,592       0.135       60         0.065
cuckoo_lane x4    6,984       1.211        0         0.000
writeback           867       0.044      112         0.120
reg_if                1       0.001      179         0.100
sync_bit x2           0       0.000        4         0.002
csr                   0       0.000      539         0.570
pass_station x2   1,024       1.474        2         0.004
top glue            229       0.232        1         0.001
Total            15,188       4.256    4,442         4.657
===============  ======  ==========  =======  ============

The flop inverters and hold multiplexers draw about 0.5 mW together and the hold
buffers under 0.2 mW, because they switch only with their data. The following table
gives the four-lane standard-cell power of release 1.1 by unit (run 18), with the cells
charged as in section 2.4.4. The stations draw 5.4 mW, of which 2.0 mW in setup repair
cells and 1.0 mW in port buffers on their nets.

===============  =====  =========  =====  ============  =====  =====  =====  ======
Unit (mW)        Clock  Registers  Logic  Inverters     Hold   Setup  Port   Total
                                          and muxes
===============  =====  =========  =====  ============  =====  =====  =====  ======
stream_in        0.119      0.262  0.005         0.000  0.001  0.043  0.016   0.446
hash_unit x4     0.014      0.088  0.087         0.007  0.001  0.006  0.000   0.203
part_alloc       0.016      0.564  0.020         0.019  0.005  0.009  0.000   0.632
part_xbar        0.614      2.207  0.072         0.004  0.001  0.029  0.000   2.927
part_bank x8     0.015      0.000  0.000         0.000  0.007  0.000  0.000   0.023
spill_engine     0.094      0.831  0.011         0.003  0.002  0.001  0.000   0.942
axi_master       0.252      0.697  0.023         0.007  0.013  0.009  0.011   1.012
read_feeder      0.127      0.303  0.005         0.001  0.004  0.005  0.000   0.446
lane_dealer      0.214      0.200  0.099         0.006  0.014  0.052  0.000   0.586
cuckoo_lane x4   0.696      1.211  0.306         0.035  0.034  0.113  0.000   2.396
writeback        0.039      0.165  0.002         0.001  0.001  0.000  0.000   0.209
reg_if           0.036      0.101  0.002         0.001  0.000  0.004  0.000   0.144
sync_bit x2      0.002      0.002  0.000         0.000  0.000  0.000  0.000   0.004
csr              0.100      0.570  0.005         0.001  0.000  0.001  0.000   0.678
pass_station x2  0.491      1.478  0.097         0.347  0.064  1.974  0.974   5.425
top glue         0.071      0.233  0.021         0.047  0.002  0.000  0.000   0.374
shared by units  1.929      0.000  0.002         0.000  0.009  0.058  0.000   1.997
Total            4.828      8.913  0.755         0.481  0.159  2.305  1.001  18.443
===============  =====  =========  =====  ============  =====  =====  =====  ======

The logic column holds the synthesized logic, the tie cells and the slew and load repair
buffers, and the clock column the gates and the tree buffers charged to each unit. The
trunk of the tree is shared by units.


9. Timing Budgets
=================

All figures are at SS with 5% OCV and the 35 ps setup uncertainty, for the 1,176 ps
period of ``clk``. Section 18 derives them again for the 1,000 ps of ``nene_dau4_1g``.

9.1 Read to decision
--------------------

The critical path runs from the read data of a lane table to the registered hit,
empty-slot and victim decision in the same cycle. The following table derives the time
left for its logic.

============================================= ==========
Item                                          Time
============================================= ==========
Clock period                                  1,176 ps
Setup uncertainty                             -35 ps
OCV on the launch and capture clocks          -30 ps
Macro clock-to-output, derated                -240 ps
Wire from the macro pins to the logic         -30 ps
Setup of the decision flops                   -30 ps
Late macro clock, at most (section 4.2)       -60 ps
Left for the logic                            751 ps
============================================= ==========

The logic is the four 56-bit slot compares with their epoch checks, the bypass
multiplexers, the stash, eviction-queue and victim compares, the decision and the victim
multiplexer, about 25 levels of simple gates. A level takes about 30 ps at SS (27 ps for
an AND2x2, 41 ps for an AO32x1 and 21 ps for a NAND2x1 at 20 ps input slew and 1.5 fF),
so the logic needs about 750 ps. Everything else in the lane is registered. The path
needs no lead of the macro clock. The first budget counted on a lead of 20 ps, and the
time that the logic leaves is now the late bound of the macro clock window instead.

9.2 Pass-through
----------------

The pass-through takes exactly two cycles from port to port. The following table gives
the budget of each of its three segments, with about 50 ps of clock-to-output and 30 ps
of setup for a station flop.

============================== ============================================== ========= ===============
Segment                        Derivation (ps)                                Left      Wire
============================== ============================================== ========= ===============
pt_in to west station          1,176 - 590 input - 35 uncertainty - 30 setup  521 ps    Short
West station to east station   1,176 - 35 uncertainty - 30 OCV - 50 - 30      1,031 ps  Die width of
                                                                                        repeated M6
East station to pt_out         1,176 - 590 output - 35 uncertainty - 50       501 ps    Short
============================== ============================================== ========= ===============

The repeated M6 wire between the stations spent about 230 ps on 243 um in the release
1.0 layout (run 12), so the 1,031 ps of the middle segment also hold the wider four-lane
die, whose stations stand about 270 um apart.

9.3 Port budgets
----------------

The following table lists the port budgets in mode ``func``. Input and output minimum
delays are 0, and all delays count from the mean clock arrival at the registers. Every
port has one register next to it inside the block.

========================= ======== =========== ============ ======================
Interface                 Clock    Input delay Output delay Left inside (setup)
========================= ======== =========== ============ ======================
s_axis_*                  clk      470 ps      470 ps       671 ps
m_axi_*                   clk      530 ps      530 ps       611 ps
pt_in_*, pt_out_*         clk      590 ps      590 ps       551 ps
reg_*, status_*           clk_reg  4 ns        4 ns         5,965 ps
========================= ======== =========== ============ ======================

Every port is driven by a BUFx2 cell. Outputs carry 5 fF, and the pass-through outputs
10 fF.

9.4 Register-port crossing
--------------------------

Every path between ``clk_reg`` and ``clk`` is bounded by a maximum delay of one core period
(1.176 ns), without clock latency, and has no hold check. The address, write flag and
write data are launched at the same ``clk_reg`` edge as the request and held until the
acknowledge. The core captures them two core cycles after its first synchronizer stage
has taken the request, so the bound leaves them at least one core cycle to settle. The
read data is held in the core from one cycle before the acknowledge until the request
falls, and the front end captures it only after the acknowledge has passed two
``clk_reg`` flops, so the same bound covers it with a wide margin. The reset inputs are
bounded the same way to their synchronizers.


10. Throughput Budgets
======================

10.1 Figures
------------

The testbench measures three throughput figures in its sustained workload run. The
following table lists them with their targets.

================================ ============================================================ ==========
Figure                           Workload and measure                                         Target
================================ ============================================================ ==========
partition_pairs_per_cycle        Uniform random keys, accepted pairs over the cycles from the  >= 3.0
                                 first to the last accepted beat. The AXI slave takes one W
                                 beat a cycle and returns the B response 21 cycles after the
                                 last W beat (section 10.4)
lane_repeat_pairs_per_cycle      Keys already resident. Pairs retired by lane 0 over the      >= 1.0
                                 cycles in which lane 0 holds a pair
lane_mixed_pairs_per_cycle       Half the pairs repeats, measured while the load of lane 0     >= 0.4
                                 rises from 72% to 78% of its 1,024 slots, counted as above
================================ ============================================================ ==========

Both lane figures are measured on a pass whose keys all belong to lane 0, so that lane 0
is offered a pair every cycle.

10.2 Partition phase
--------------------

Each bank takes one write a cycle. Four pairs a cycle over eight banks average 0.5 writes
per bank per cycle. A queueing model of the bank queues gave about one stall in 10,000
beats with four entries per queue, so the bank conflicts cost little and the spill sets
the limit.

A page is 32 pairs and 8 W beats. With ``g`` idle W cycles between bursts the phase gives
32 / (8 + g) pairs a cycle, as the following table shows.

===================== =================
Idle W cycles (g)     Pairs per cycle
===================== =================
0                     4.00
1                     3.56
2                     3.20
3                     2.91
===================== =================

The target of 3.0 therefore allows at most two idle W cycles per burst, and the bank read
is pipelined ahead of the W beat. At 3.0 pairs a cycle a burst starts every 10.7 cycles
and holds one of the eight burst slots of the spill engine for 20 + ``L`` cycles, where
``L`` is the write-response latency (section 10.4). So 3 (20 + L) / 32 slots are busy,
3.8 for the testbench's ``L`` of 21 cycles, and the eight slots hold the target for a
latency of up to 65 cycles.

10.3 Aggregate phase
--------------------

On hits a lane makes no table write and takes one pair a cycle. The mixed figure is set
by the two 1RW tables. A lookup needs both tables in one cycle, an insert needs one table
cycle, and a two-cycle eviction step takes the table cycles of one lookup. A simulation of
one lane filled from 70% to 80% load gave the following eviction rates.

=================================== ================ ======================= =================
Victim choice (32-step limit)       Inserts evicting Steps per insert        Stash keys per fill
=================================== ================ ======================= =================
Random                              38%              2.25                    0.42
Other bucket not full               37%              0.93                    0.03
=================================== ================ ======================= =================

Two pairs, one repeat and one new, then take about 1 + 1 + 1 + 0.93 = 3.9 cycles, or
0.51 pairs a cycle with guided victims, against about 0.38 with random victims. Blocking
four-cycle steps would give about 0.2.

The cycle model of one lane (``model/lane_cycle.py``, run with its defaults of 200 fills,
20,000 repeat pairs and seed 1) has the table arbitration, walker priority, two-cycle
steps, bypasses, guided victims, step limit and stash of the planned lane. It checks the
exact distinct counts of every run. The following table gives its figures beside those
that the testbench measures on the RTL with three and four lanes (run 20).

=================================== ============ ============ ============ ==========
Figure                              Cycle model  Three lanes  Four lanes   Target
=================================== ============ ============ ============ ==========
lane_repeat_pairs_per_cycle         1.00         1.00         1.00         >= 1.0
lane_mixed_pairs_per_cycle          0.50         0.53         0.56         >= 0.4
=================================== ============ ============ ============ ==========

The mixed run of the model made 0.78 eviction steps per insert and sent no key to the
stash.

10.4 Memory latency
-------------------

The read feeder and the spill engine each keep at most 8 bursts of 8 beats in flight,
and the AXI master has limits of 8 reads and 8 writes of its own. The master counts a
burst over a shorter span than its client, so the client's limit is the one that binds.
The latency ``L`` of the memory is counted in ``clk`` cycles from the edge that takes the
AR transfer to the edge that takes the first R beat of that burst, and from the edge
that takes the last W beat of a burst to the edge that takes its B response. The
testbench's memory slave set to a latency of 10 cycles (its ``r_latency``) therefore
gives ``L`` = 11 by this count, and its write-response setting of 20 gives ``L`` = 21.

A burst holds its slot from the edge at which the client takes the slot until the slot
is taken again by the next burst, as the following table gives.

===============================  =====================  ================================
Step                             Read burst (cycles)    Write burst (cycles)
===============================  =====================  ================================
Slot taken to the port           2, to the AR transfer  9, to the first W beat (address
                                                        sum of five cycles, AW and W
                                                        registers)
Data                             ``L`` + 7, R beats     7, the other W beats
Response                                                ``L``, to the B response
Register back to the client      1                      1
Next burst into the freed slot   1                      3 (page choice and job queue)
Slot held                        11 + ``L``             20 + ``L``
===============================  =====================  ================================

Eight slots carry 64 beats in each of these spans, so a channel runs at one beat a cycle
while the span is at most 64 cycles, and at 64 / (11 + L) or 64 / (20 + L) beats a cycle
beyond it. The following table gives the latency that each rate allows.

=============================================  ==========================
Rate                                           Memory latency ``L``
=============================================  ==========================
R, one beat a cycle                            at most 53 cycles
W, one beat a cycle                            at most 44 cycles
W, 0.75 beats a cycle (3.0 pairs a cycle)      at most 65 cycles
=============================================  ==========================

The testbench sets these latencies in cycles. Its workload run, which measures the
throughput figures, takes 11 and 21 cycles, well inside the table, so no figure of the
testbench shows these bounds. Section 18.8 gives them in ns for the clock of each cell.


11. Verification
================

The specification and the reference model come before the RTL. The reference model is
exact at the level of the function. It gives the spilled memory image, the pair counts,
the distinct count of every group and the write-back image for each test case, and it
writes the case files of the testbench. Stash overflow is certain when more than 12
distinct keys of one lane share both buckets. Otherwise the model's sequential cuckoo
insertion only estimates when the stash fills, because the hardware overlaps its
eviction steps.

The self-checking top-level testbench is written from this specification and the
interface specification, and uses only the ports. It takes the top and its lane count
from its configuration (the define ``NENE_DAU4`` selects ``nene_dau4``, and
``NENE_DAU4_1G`` selects ``nene_dau4_1g``), reads the expected files
that the model writes for that lane count, checks every lane's pair count exactly and an
absent lane's counters at 0, and fails any run that checks lanes in which a lane of the
design retires no pair. The following table lists its runs.

============ ==============================================================================
Run          Content
============ ==============================================================================
workload     Sustained partition phase, passes and write-back, the three throughput figures
axi_stalls   Random AW, W, AR and R back-pressure and response latency (two seeds)
errors       Response errors, region overflow, mixed ``tkeep``, commands while busy
stash        Stash overflow in every lane (12 keys on one bucket pair of each lane, a 13th in
             the last), every stash entry looked up, reset with stash entries
epoch_wrap   260 passes across the epoch wrap, with the key (group 0, value 0)
registers    Register map and access in every phase
reset_core   Core reset alone in each phase and in the table clear
reset_reg    Register-port reset alone, an access on the edge that ends it
reset_min    Both resets at minimum length, alone and together, from a random start state,
             and a core reset in each cycle of a write-back command
review       Directed cases of the design review, increments of one count row two cycles
             apart, a write-back with W held for hundreds of cycles and in short stalls,
             and a write-back right after it that reads every count as 0
write_busy   Writes to ``HASH_SEED``, ``SPILL_*`` and ``AGG_PARTITION`` in every phase, in the
             clear after a reset and in the clear at the epoch wrap, refused or taken as the
             interface specification, section 11, gives, with ``ERROR.WRITE_BUSY`` and
             ``status_error``
============ ==============================================================================

Every run checks the pass-through beat by beat. Every write-back that runs with
``m_axi_awready`` and ``m_axi_wready`` high is held to the rate of section 1.4 at the
ports. Each W beat must come exactly 4 cycles after the one before, and the last at most
144 cycles (about 140 and one beat more) after the first AW transfer, which must come
before the command's ``reg_ack``.

The testbench serves the three cells, each at the core clock period of its sign-off. The
table clears at the epoch wrap and after a core reset last a fixed 256 ``clk`` cycles and
carry no traffic that the testbench could hold, so in ``write_busy`` the guarded write is
the first register access after the event. The testbench counts core cycles from the
event (the acknowledge of START_PASS, or the rise of ``rst_n``) to the write's
acknowledge, derives from them when the core executed the write (interface
specification, section 8.2), and judges the write in the clear or after it. A write that
may lie within 16 cycles of the clear's end is not judged and fails the run, which keeps
the run valid for core clock periods above 0.4 ns.

The project's own checks measure what the sign-off command does not. They are run by
make, as the following table gives.

=============== =========================================================================
Target          Check
=============== =========================================================================
figures         Utilization, hold-buffer area (under 10%), SLVT share (at most 28% of
                cells), insertion delay and skew by clock group
clock-report    The clock report by group, with hold across macros and stations
scan-shift      A shift simulation of the layout netlist through all 16 chains
xcheck          A four-state simulation in which no control output is unknown after reset
clock-gating    A four-state simulation that counts the edges of every lane, bank and
                station gate against the stimulus (section 11.1)
=============== =========================================================================

11.1 Clock gating check
-----------------------

The clock gates of section 4.3 change no port, so the top-level testbench cannot see
them. The clock-gating check is a testbench of its own that reaches into the design. It
counts the edges of each gated clock, and the write and read accesses at each bank
macro's pins, over stretches whose activity the stimulus predicts. A stretch passes when
every count lies within the limits of the following table, and every gate enable is
known after start-up.

============================== =============== =============================================
Stretch                        Gate            Edges
============================== =============== =============================================
Idle, 400 cycles               Every gate      0
Partition phase, 160 beats     Bank write      Pairs allocated to the bank, each a macro
                                               write
Partition phase                Bank read       8 per page of the bank's group, each a macro
                                               read
Pass, one per partition        Lane            From its pairs + 1 to ``LANE_BUSY`` + 1 +
                                               2 per new key
Write-back                     Lane            From 129 to the cycles until the last write
                                               response, equal in every lane
Pass-through traffic           Station         One per valid beat
Core reset of 12 cycles        Bank            12, with no macro access
Core reset of 12 cycles        Lane            12 + 256 (table clear)
``scan_en`` high, 50 cycles    Every gate      50
============================== =============== =============================================

The one edge above the pairs of a lane is the pass start. The count table adds up to two
cycles (add and write) after a new key in which the lane holds no pair. An idle stretch
follows start-up, the partition phase, the passes, the write-back and the core reset, and
a gate that a stretch does not name must pass no edge in it. The register-enable gates of
synthesis are not part of the RTL and are not counted.

11.2 Mutant survivors
---------------------

The mutant check of the sign-off command runs the top-level testbench on mutants of the
RTL with its assertions removed. In the sign-off runs of the three-lane RTL (runs 12 and
16) it caught 26 of the 30 mutants drawn over all modules and 20 of the 20 in control
logic, against bars of 26 and 14. The four survivors are the same changes as in the
sign-off run of the frozen RTL, where the first was numbered 13. The numbers below are
those of runs 12 and 16. None changes a port, for the reasons given below, and each
is covered as the following table gives.

====== ============================================= ============================================
Mutant Change                                        Covered by
====== ============================================= ============================================
14     Bank 6 write-gate enable held at 1            Clock-gating check (bank 6 write edges in
                                                     every idle stretch)
22     Bank 4 macro write enable (``wen_in``) held   Clock-gating check (bank 4 macro writes in
       at 1                                          the reset and ``scan_en`` stretches)
15     Count-table read issued for the row in its    Review run, through the assertion of
       write stage                                   ``lane_count_table.sv``
30     Read feeder's last flag set on every beat     No test, as no port or used state differs
       from the skid entry
====== ============================================= ============================================

Mutant 14 leaves the write clock of bank 6 running, while the macro write enable still
selects every write, so only power changes. The top-level testbench may not look inside
the design, so the clock-gating check alone catches it.

Mutant 22 writes bank 4 at every edge of its write clock. That clock is gated by
``write_enable | rst`` (``u_write_gate`` in ``part_bank.sv``), so the extra writes fall in
reset and while ``scan_en`` is high. Each writes the head entry of the bank queue
(``entry_row`` and ``entry_key`` at ``read_index`` in ``part_xbar.sv``) to its row. A
reset ends the partition phase, and the next phase fills every page from entry 0. The
spill engine reads only the eight rows of a page that this phase has written into, and
sets the entries at and above the page's fill to zero with their strobes clear
(``tag2_strobe_q`` and ``read_keys`` in ``spill_engine.sv``). A row that the mutant
overwrites is therefore written again before it is read, and no port differs. The bank
contents do differ, so the clock-gating check counts the macro writes.

Mutant 15 reads the count-table row that the write stage holds. The add stage then finds
the same row in its written stage and takes ``written_value`` (``base_value`` in
``lane_count_table.sv``), so the read data is never used. The macro model returns unknown
data both for that read and for a cycle without a read, so no port or state differs. The
review run reaches the case, and the design's assertion against a read and a write of one
row fails on it. The mutant check removes assertions and counts the mutant as a survivor.

Mutant 30 changes the last flag of the read feeder, which reaches only ``hash_last`` in
``nene_dau.sv`` and from there the slot allocator. In a pass the allocator takes no beat
(``beat_valid`` is ``hash_valid & ~pass_active``), and while its buffer is empty it
reloads ``head_last`` from the incoming flag in every cycle. The lane dealer and the pass
completion read no last flag, because a pass ends on its pair count. The changed flag is
therefore overwritten before any use, and no port differs.

The four-lane configuration draws its own mutants, because their names differ. In run 16
its check caught 27 of 30 and 19 of 20. The following table gives the four survivors.

====== ============================================= ============================================
Mutant Change                                        Covered by
====== ============================================= ============================================
17     Bank 2 write-gate enable held at 1            Clock-gating check, as mutant 14
21     Lane 3's T0 full bit written with the         No test, as only the victim choice differs
       constant inverted
25     Lane 3's victim generator feedback            No test, as only the victim choice differs
       (``lfsr[0] ^ lfsr[2]``) held at 1
105    Read feeder output load without its           No test found a difference
       ``beat_valid`` term
====== ============================================= ============================================

The full bits only guide the choice of a victim when a T1 candidate would qualify,
which the lane never reaches (the uncovered lines 310 to 313 of ``cuckoo_lane.sv``), and
the victim generator only picks among full slots, so mutants 21 and 25 change no count.
Mutant 105 was not shown to change a port or to leave every port unchanged, and it stays
listed as a survivor that no test reaches.


12. First Routed Layout
=======================

The first full sign-off run on a routed layout (run 05) gave the figures in the
following table. Figures that rest on the macros' typical-only timing views are
estimates. The figures of the final layout are given in the README.

=================================== ========================== =====================
Item                                Result                     Target
=================================== ========================== =====================
Synthesized cells                   66,806                     about 50,000 (estimate)
Placed cells                        87,047
Core                                250.99 x 179.28 um (1.4:1) 1.4:1
Die                                 255.31 x 183.60 um
Utilization                         55.2%                      52% at the start
Setup slack, SS, mode func          +92 ps                     >= 0
Hold slack, FF, mode func           +9.8 ps                    >= 0
Clock latency, SS                   304 ps                     <= 350 ps
Clock skew, SS                      35 ps                      <= 80 ps
Power on the workload               78.1 mW
Static IR drop                      0.54%                      <= 3%
=================================== ========================== =====================

The macros take 60.4 mW of the power, their full-load figures of section 8.2 (51.5 mW)
and the pin power of their timing views. The
same run failed shift-mode hold from ``scan_in`` to the chain heads (-45 ps) and the M6
width rule at the via pads of the M8 straps (891 markers). The flow has been changed for
both since (section 8.1 for the straps).


13. Risks
=========

The main risks of the design are listed below.

- The 17 macro clock pins and the flops around them cannot be skewed far apart, because
  the read-to-decision path needs the macros early and the port registers need the mean.
- The 512-bit pass-through crosses the macro field along the long axis, and the stations
  must match the clock arrival of the neighbours.
- The 4-to-8 crossbar reaches eight banks spread along about 100 um of the north edge.
- The mixed throughput of a lane rests on guided victim choice and overlapped eviction
  steps, with about 25% of margin in the first estimate.


14. Four-Lane Configuration
===========================

14.1 Names
----------

The four-lane configuration is the planned size of the tile, with four lanes and 20
macros. It is built from the same RTL and signed off at the same targets as the
three-lane design, and both are delivered as cells of their own. The following table
gives the names.

=============================== ==================================================
Item                            Four-lane configuration
=============================== ==================================================
Top module and cell             ``nene_dau4``, which holds ``nene_dau`` with
                                ``LANES = 4`` as instance ``u_dau``
Ports, clocks, modes, resets    As ``nene_dau`` (sections 1, 4 and 5)
Testbench selection             The define ``NENE_DAU4``
Build folder                    ``build/nene_dau4``
Outline goal                    Die area at most 57,800 um2
=============================== ==================================================

Every make target takes ``CONFIG=nene_dau`` or ``CONFIG=nene_dau4``. The flat instance
names of the four-lane netlist start with ``u_dau.``, and the sign-off configuration of
``nene_dau4`` names its crossings so. The cell ceiling stays 100,000 synthesized cells.

14.2 Size and outline
---------------------

The outline is derived as in section 7.1, from the synthesized four-lane netlist at the
52% starting utilization, with the macros counted at their LEF footprints (8 x 1,404.5
um2 and 12 x 280.9 um2). The following table gives the derivation for the netlist of
release 1.1 (run 16).

======================================= ==========================
Item                                    Value
======================================= ==========================
Synthesized cells                       76,368
Standard cells after scan               13,113.9 um2
Macros, LEF footprints                  14,606.6 um2
Taps                                    276.1 um2
Core (width x height)                   275.184 x 196.560 um
Die height, core and 2 x 2.16 um        200.880 um (744 rows)
Die width, 1.4 x height                 281.232 um (5,208 sites)
Die area                                56,494 um2
West and east margins                   3.024 um
======================================= ==========================

The die is exactly 1.4:1 and lies within the goal of 57,800 um2, which allows one more
2.16 um step of height. The smaller netlist of release 1.2 gives a core of 272.160 x
194.400 um and a die of 278.208 x 198.720 um (55,285 um2), one 2.16 um step lower
(run 20, section 15).

14.3 Floorplan
--------------

The bands are those of section 7.2. The south band holds the four lanes side by side,
each a mirrored T0, a logic channel and an unmirrored T1. With an even lane count the
centre of the south edge falls between lanes 1 and 2, where the halos of two tables
would meet and leave no rows for the ``clk`` pin and the root of the tree. A clock spine
of 8 um with rows therefore stands between lane 1's T1 and lane 2's T0, at the centre of
the core, and is taken out of the lane pitch. The following table gives the widths on
the release 1.1 floor (run 15).

======================================= ==========================
Item                                    Value
======================================= ==========================
Lane pitch                              64.30 um
Channel between the keep-outs           26.86 um
Clock spine, rows                       136.674 to 144.612 um
``clk`` pin                             x = 140.604 um, south edge
Nearest free row to the ``clk`` pin     1.96 um
======================================= ==========================

The floorplan check refuses a ``clk`` pin with no row of 2 um or more outside the
keep-outs within 5 um, and a die that is not exactly 1.4:1 on the 2.16 um height grid.
The four count tables stand at the north mouths of the channels, and the eight banks in
facing pairs along the north edge under the AXI pins. The pins, their layers and the
pass-through heights follow section 7.3. The lane channels' rows are 41% to 57% full
with lane logic, against 41% to 49% with three lanes, and global route of the placed
design ended with no overflow (run 15).

14.4 Clock tree
---------------

The tree of section 4.2.1 serves four lanes unchanged. On the four-lane die the path
from the ``clk`` pin to the far north corner grows from about 303 to 336 um, and a tree
scaled from the builder's own would reach 375 to 385 ps. A clock-tree trial on the
placed four-lane database decided the floorplan: the tree stage estimated 312.9 ps late
at SS from the extraction rules, within the 330 ps budget, so the floorplan of section
14.3 was accepted. The following table gives the routed layout by stage at SS, with
extracted parasitics (run 16).

=============== ====== ====== ====== ====== ====== ====== ====== ======
Group           Root   Trunk  Trunk  Gates  Leaf   Leaf   Total  Mean
                       cells  wire          cells  wire
=============== ====== ====== ====== ====== ====== ====== ====== ======
Bank macros     37.4   142.8  49.1   29.0   29.9   5.8    294.1  288.3
Bank queues     37.4   137.9  26.1   0.0    78.6   20.8   300.8  289.7
Count tables    37.4   32.7   26.1   38.1   133.5  15.6   283.4  281.2
Lane flops      37.4   32.7   31.2   56.8   124.3  14.7   297.2  283.2
Lane tables     37.4   32.7   30.6   35.1   130.1  18.0   283.9  282.6
Other flops     37.4   141.0  37.6   24.3   57.2   6.0    303.6  289.0
Stations        37.4   69.5   29.6   27.3   108.3  29.8   301.8  285.2
=============== ====== ====== ====== ====== ====== ====== ====== ======

The insertion delay is 303.6 ps and the skew 65.7 ps at SS, and every macro clock pin
lies inside the window of section 4.2. Without the clock spine of section 14.3 the
builder's own tree reached 374.2 ps on this die, and with the spine 337.1 ps (run 15).

14.5 Write-back at four lanes
-----------------------------

With four lanes the row sum of section 2 adds four 32-bit counts. Built as two levels of
32-bit adders, one level in each of the two cycles of the adder tree, each level held a
whole ripple chain of about 1,000 ps at SS, and run 09 missed setup at placement by
19.6 ps and 7.1 ps. The four-lane build therefore reduces the four counts to two words
in carry-save form in the first cycle and adds their low 16 bits there, and adds the high
16 bits with the carry from bit 15 in the second cycle. The latency, the W beats, their
order and the count-table clear one cycle after its read are those of three lanes. The
three-lane build keeps the adders of release 1.0, and its synthesized netlist was proved
equal to the release 1.0 RTL in release 1.1 (run 16). The following table gives setup at
SS at placement with ideal clocks on the floorplan of section 14.3, for the two adder
levels from run 15 and for the carry-save sum from a placement of commit 86356f4.

======================================= ============= ============
Path                                    Two adder     Carry-save
                                        levels        sum
======================================= ============= ============
First adder level                       +44.9 ps      +167.1 ps
Second adder level                      +60.2 ps      +248.0 ps
Count table, ``add_row`` to the write   +128.6 ps     +115.1 ps
Worst path of the design                +44.9 ps      +65.1 ps
======================================= ============= ============


15. Area and Power Recovery
===========================

Release 1.2 removes cells that add no function, at their causes, with the RTL, ports,
clocks, modes and names of release 1.1. Run 18 splits the release 1.1 layouts by unit,
kind and workload power, and run 19 measures each change on its own. The following
changes are built into both cells.

- Synthesis gates the load enable of every register group of 16 bits or more, not 64.
  The crossbar queue entries, the stash entries and the page counters lose their hold
  multiplexers and the inverters in their feedback, and their flops no longer draw clock
  power while idle. A stash gate takes table read data on its enable in the same cycle,
  so the clock report counts such a gate as a capture point of the macro pin.
- The scan chains are stitched again along the clock tree (section 6), and hold repair
  aims at the 8 ps hold uncertainty of the constraints with no margin of its own. The
  macro clock pins carry 10 ps more hold uncertainty while repair runs, which keeps the
  margin of the macro inputs.
- The tie cells of the constant macro pins (write masks and spare data bits) are shared,
  up to 16 loads within 10 um on one cell, once the tree is built.

The tree builder starts each gated net with a buffer of its own, which alone clocks the
gate's flops (980 of the 1,510 tree buffers of the four-lane lever layout of run 19).
Taking it out, with the gate sized to the arrival that the buffer gave, was tried and
not taken, because the routed skew and the bank clock window of the four-lane cell then
missed their limits (run 19). Register polarity was measured and not taken, because the
inverters that it removes cost more setup repair and tree buffers on the layout than
they save (run 19). The placement repair that makes the setup repair cells was left as
it is, since none of eight trials lowered cells and area together. The port buffers and
the threshold-voltage mix are those of release 1.1.

The die is derived again from the recovered netlist at the 52% starting utilization
(section 7.1). The three-lane outline rounds to the same grid step as release 1.1, and
the four-lane outline shrinks by one step of height. The pass-through pins follow the
core height, and the other signal pins are assigned from the placement, so on both
cells they stand in another order than in release 1.1 (the integration notes, section
5.1).

The following table gives the placed cells by kind, the area and the workload power of
both releases (runs 16 and 20).

=====================================  ========  ========  =========  =========
Figure                                 nene_dau  nene_dau  nene_dau4  nene_dau4
                                       1.1       1.2       1.1        1.2
=====================================  ========  ========  =========  =========
Synthesized cells in the layout        65,483    59,435    75,711     69,214
Clock tree buffers                     996       1,227     825        1,477
Hold buffers                           10,738    3,753     11,039     4,128
Setup repair cells                     5,611     5,740     7,191      6,153
Tie cells                              766       52        830        56
Port buffers                           1,666     1,420     1,759      1,759
Placed cells                           85,385    71,827    97,429     82,901
Standard-cell area (um2)               12,914.2  12,129.2  14,762.2   14,001.0
Standard-cell power (mW)               17.99     14.24     18.44      15.32
Die (um2)                              46,089    46,089    56,494     55,285
=====================================  ========  ========  =========  =========

The synthesized netlists of release 1.2 hold 59,961 and 69,575 cells (run 20), against
65,854 and 76,368 in release 1.1 (run 16), and the first row counts those that remain in
the layout after scan and repair. The setup repair row holds the repair buffers,
inverters and rebuilt gates. The targets of the job were at most 72,000 and 82,000
placed cells, 5% less area and 10% less power. The four-lane cell misses its cell target
by 901 cells.


16. Integration Hand-off
========================

Release 1.3 keeps the RTL, function, ports, clocks, modes and names of release 1.2 and
changes only the layout and its checks, so that a chip can take the hand-off views as
they stand.

16.1 Pins
---------

Every signal pin is placed from the committed pin table of its cell, as section 7.3
gives, and placement assigns none. ``nene_dau`` stands at the pin positions of release
1.1 and ``nene_dau4`` at those of release 1.2 (run 22).

16.2 Timing models
------------------

The view budget check of release 1.2 read each output arc at the load of ``set_load``
alone, while the timer adds the model pin's own capacitance, which stands for the port
wire. The ``m_axi`` outputs are driven by HB1xp67 delay cells (about 7.7 ps/fF at SS),
so the check read the W arcs up to 6.2 ps optimistic where the model was exact within the
common path credit. Traced at every corner for ``m_axi_wdata[15]`` of ``nene_dau``, the
flat arrival and the model timed in a top level agree within 0.3 ps late and early (run
23, on the views of release 1.2). The check now reads the arcs as the timer does and holds the late arcs to flat setup
and the early arcs to flat hold, at SS, TT and FF, within 1 ps.

16.3 Clock margin
-----------------

The own skew of release 1.2 was 76.9 and 77.1 ps against the 80 ps limit. The latest
sinks were registers behind synthesis gates whose clock pins see a slow edge from a leaf
buffer with 17 to 25 gate loads, and the earliest were free registers, on average 11 to
14 ps before the gated ones of the same unit. The release 1.3 tree takes the leaf
buffers of the free branches down in size once the tree stands, with no cell added, and
the ECO stage sizes the leaf drivers at both ends of the routed spread. The aim is 72 ps
of own skew at SS on both cells, which narrows the flop window of section 4 to about
26 ps about the mean, and the clock report holds each flop group to that window. The
results and the attempts that were not taken are in run 23.

16.4 Four-lane setup
--------------------

The worst setup path of ``nene_dau4`` in release 1.2 (+73.0 ps) runs from the control
bit ``u_csr.pass_busy_q``, which every hash unit reads, through its fan-out and the
bucket adders of ``g_hash[2]``. Against the same path in release 1.1 (+179.9 ps) the
clocks are equal within 0.5 ps, and the data path is 111.6 ps longer: the register and
its fan-out buffers are smaller (an SDFHx1 and two BUFx3 stages at 18 and 26 loads, 71 ps
more), and the hash logic synthesized again for release 1.2 takes 41 ps more. The cause
is the sizing for area of the recovery, which keeps the path inside its margin, not the
floorplan, placement or tree, so it was left as it is (run 23).


17. Spare Cells and Metal-Only Changes
======================================

Release 1.4 puts spare cells into the base layers of both cells, so that a later fix can
be made in metal alone. Release 1.4.1 is the first such fix (section 17.4).

17.1 Islands
------------

Spares stand in islands at the sites of a committed table (``designs/CONFIG.spares.csv``,
written by ``scripts/spare_table.py`` from the placed layout of release 1.3). One island
is placed for each 30 x 30 um tile of the core in which standard-cell rows cover at
least a quarter of the tile, at the row point nearest the tile's centre; a 30 um pitch
leaves every point of a tile within 21.2 um of its island. The central half of the cells
of the CSR (register file and phase control), the spill engine and the read feeder gets
a second lattice shifted by half a pitch, which doubles the density there, and an island
is added wherever a placed cell still lies more than 25 um from every island. The
following table gives the counts of the two cells.

=====================================  ==========  ==========
Islands                                nene_dau    nene_dau4
=====================================  ==========  ==========
On the 30 um grid                      44          52
In the denser units                    8           10
For the 25 um reach                    4           6
Total                                  56          68
Spare flops (two each)                 112         136
Spare cells (22 each)                  1,232       1,496
Spare area                             141.3 um2   171.5 um2
=====================================  ==========  ==========

The count of ``nene_dau`` is a multiple of eight, so that the 17,120 flops of release 1.4
and its 112 spare flops filled 16 chains of exactly 1,077 (section 6 gives the chains of
release 2.1). Each island holds two SDFHx1 flops, three each of
INVx1, NAND2x1 and NOR2x1, two each of AOI22x1 and OAI22x1, one XOR2x1, a BUFx2 and a
BUFx4, two HB1xp67 hold buffers and one tie high and one tie low, all LVT like the rest
of the logic. Inputs are tied in the island (NAND and OAI inputs high, all others low)
and outputs are open. The island's cells are placed fixed before the first placement,
within about 1.4 um of their site. Spare area is 1.2% of the standard-cell area of both
cells.

17.2 Clock and scan
-------------------

Spare flops take the free core clock and the scan enable like every other flop, and the
tree builder clusters them with the free flops around them, so that they arrive within
the flop window of section 16.3 (the clock report gives them a group of their own). No
island has a clock gate: a gate adds its own delay after a balanced leaf, and a gate
whose enable is tied high passes no edge in the flow's timer. The scan stitch takes the
spare flops into the 16 chains, so a flop that a fix brings into use is already scanned.
Every spare but the flops is kept out of repair and sizing (do-not-touch), because the
tree builder and the scan stitch must connect the flops. The tie sharing of the tree
stage leaves the island ties alone.

17.3 Hold reserve
-----------------

A metal-only fix can repair hold only with the spare hold buffers of nearby islands, and
rerouting a net can move its neighbours' slack by several picoseconds. The flow therefore
repairs register-to-register hold to 9 ps above the hold uncertainty, and
``make hold-margin`` holds every such path to 5 ps at FF plus 3 ps for sign-off's
extraction, which reads the clock nets about 3 ps slower than the flow's. Port paths keep
their budgets with a margin of 3 ps: the repair sessions credit each minimum port delay
with the reserve less that margin, and the constraints read the credit as 0 elsewhere.

17.4 The WRITE_BUSY change (release 1.4.1)
------------------------------------------

Release 1.4.1 refuses the writes that the interface specification, section 11, now
defines as refused, and flags them in ``ERROR.WRITE_BUSY`` (bit 6, RW1C). The RTL,
model and testbench changes are the patch ``eco/write_busy/``, which make applies to a
copy of the sources, and the layout change is the ECO stage ``flow/eco_spares.tcl`` on
the final database of release 1.4. ``eco/write_busy/plan.py`` finds, by simulating the
cell functions of the routed netlist, the net that carries each configuration register's
write enable to that register alone, or the pair of nets that together do, and gates it
with two spares against the phase that reads the register:

=====================  ==================================================
Register               Lock
=====================  ==================================================
``HASH_SEED``          ``partition_busy_q`` or ``pass_busy_q``, not in reset
``SPILL_BASE_LO/HI``   ``partition_busy_q``, not in reset
``SPILL_STRIDE``       ``partition_busy_q``, not in reset
``AGG_PARTITION``      ``pass_busy_q``, not in reset
=====================  ==================================================

A spare flop holds ``WRITE_BUSY``: its next state is the refused write or the held bit
less its clear, and low in reset. The data inputs of ``core_error`` and of bit 6 of the
read-data register take the bit in through two spares each. The lock gates stand at the
phase flops, since ``pass_busy_q`` starts the longest paths of the hash units, and take
the reset from the copy of its buffer tree nearest to them. No cell is added, removed,
moved or resized.

Release 2.0 builds new base layers for all three cells, so the change is part of their
RTL (``csr.sv``), the model and the testbench, whose ``write_busy`` run every bench now
makes. The ECO stage and its configurations stay for chips built with release 1.4, and
build their base from the release 1.4 sources.


18. Speed Grade nene_dau4_1g
============================

``nene_dau4_1g`` is the four-lane tile of section 14 closed at 1.000 ns at SS. It holds
the core, the 20 macros, the outline, the pins and the spare islands of ``nene_dau4``, so
a chip takes the faster grade in the same tile slot, with the same software, for up to
1000/850 times the bandwidth of a tile. Release 2.0 delivers it beside new base layers of
``nene_dau`` and ``nene_dau4``, and one RTL builds all three cells.

18.1 Names
----------

The grade is a cell of its own, which a chip library holds beside ``nene_dau4``. The
following table gives its names and what it shares with ``nene_dau4``.

============================  =============================================================
Item                          ``nene_dau4_1g``
============================  =============================================================
Top module and cell           ``nene_dau4_1g``, a module with the ports of ``nene_dau`` that
                              holds ``nene_dau`` with ``LANES = 4`` as instance ``u_dau``,
                              as ``nene_dau4`` does
Design and sign-off           ``designs/nene_dau4_1g.json``, ``signoff/nene_dau4_1g.toml``
configuration                 with the locked ``signoff/nene_dau4_1g.limits.toml``
Constraints                   ``constraints/nene_dau4_1g.func.sdc`` and ``.shift.sdc``,
                              written from those of ``nene_dau`` by ``scripts/grade_sdc.py``
                              (``make grade-sdc``)
Core clock                    ``clk``, 1.000 ns at SS (0.63 V, 100 C), uncertainty 35 ps
                              setup and 8 ps hold, 5% OCV
Other clocks and modes        ``clk_reg`` 10 ns and asynchronous, modes ``func`` and
                              ``shift`` (both clocks 10 ns), crossings bounded by 1.000 ns
Ports, budgets, pins          Those of ``nene_dau4``, with the same input and output delays
                              in ps and every pin at its row of
                              ``designs/nene_dau4.pins.csv``
Outline and floorplan         The ``nene_dau4`` die of 278.208 x 198.720 um, its core of
                              272.160 x 194.400 um fixed by ``flow/nene_dau4_1g.tcl``, and
                              the bands, clock spine and spare islands of that cell
Macros                        8 x ``fakeram_256x128`` and 12 x ``fakeregfile_128x64``,
                              timed with a 40% derate and charged 4.71 and 2.95 mW
Build folder                  ``build/nene_dau4_1g``, with ``CONFIG=nene_dau4_1g`` on every
                              make target
============================  =============================================================

The three architectural rules hold as in the other cells: table read data reaches the
decision in the same cycle, an eviction step takes at most four cycles, and the
pass-through takes exactly two cycles. Every port sees the cycles of ``nene_dau4``, so
the throughput figures of section 10 in pairs per cycle apply to the grade unchanged.
An RTL change for timing at 1 GHz keeps every port cycle and these rules, names the path
report that calls for it and is proved cycle-equivalent to the RTL of release 1.4.1, and
the 850 MHz cells are built again with it.

18.2 Timing at 1 GHz
--------------------

The period falls by 176 ps. The port budgets stay in ps and are not scaled with the
period, because they stand for the neighbours' clock-to-output, logic and wire, which a
faster clock does not shorten. The block's own share of each port cycle therefore falls
by the full 176 ps, as the following table gives.

========================= ============ ================== ==================
Interface                 Delay        Left inside        Left inside
                                       at 1,176 ps        at 1,000 ps
========================= ============ ================== ==================
s_axis_*                  470 ps       671 ps             495 ps
m_axi_*                   530 ps       611 ps             435 ps
pt_in_*, pt_out_*         590 ps       551 ps             375 ps
reg_*, status_*           4 ns         5,965 ps           5,965 ps
========================= ============ ================== ==================

The macros have a typical view only, which the 850 MHz cells time with the sign-off's
least derate of 10% (240 ps of clock-to-output late). The PDK's LVT cells are 1.36 to
1.50 times slower at SS than at typical, and a macro that slows as the logic does reads
about 305 ps. At 1,176 ps the slack of the macro paths covered that difference, and at
1,000 ps it does not. The locked limits of the grade therefore set a derate of 40% on the
typical-only views, and its constraints time the macros at 1.40 late and 0.60 early, so a
clock-to-output of 218 ps reads 305 ps late and 131 ps early. Every figure through a
macro is still an estimate.

The following table gives the paths of the release 1.4 layout of ``nene_dau4`` (run 25)
that the cut and the derate take below or near zero, with their slack on the final layout
of the grade.

==================================  ==========  ==========  =============================
Path                                1,176 ps    1,000 ps,   Final layout of the grade
                                    (run 25)    same paths  (run 34)
==================================  ==========  ==========  =============================
Lane table read to decision         +207.0 to   -34 to      +69.3 ps
                                    +259.8 ps   +19 ps
Count table read to the add stage   +180.8 to   -60 to      +96.4 ps
                                    +213.0 ps   -28 ps
``pt_in`` to the west station       +134.1 ps   -42 ps      +64.7 ps
East station to ``pt_out``          +153.5 ps   -23 ps      +70.8 ps
``pt_in_valid`` to the west         +95.8 ps    -80 ps      +93.6 ps
station's clock-gate enable         (run 23)
``u_csr.pass_busy_q`` to the        +101.8 ps   -74 ps      +40.8 ps
bucket adders of a hash unit
==================================  ==========  ==========  =============================

The macro paths lose the 176 ps of the cut and the 65 ps of the larger derate, and their
logic gets faster cells where it needs them (sections 18.3 and 18.4). The pass-through
shortfall cannot come from the clock. The own skew of run 25 is 66.6 ps against the aim
of 72 ps, and a west station clocked 42 ps late would pass the 350 ps insertion limit.
The station clocks therefore stay inside the flop window of section 16.3, and the time
comes from placement and the pin buffers, since run 22 found west station flops 138 to
247 um from their pins. The clock pin of the west station's gate arrives about 165 ps
before the station flops, while ``pt_in_valid`` counts from the flops' mean arrival, so
that enable is a path of its own, which flop placement does not cure. It is fixed by the
gate's place at the pins with a later clock, or by a hold multiplexer on the station
flops in place of the gate (a change inside the cycle). The control bit ``pass_busy_q``
reaches every hash unit, and its fan-out is cured by a buffer tree placed with its
loads or by register copies in the RTL. The stream input, the AXI outputs and the
write-back adders are read from the path report of the first placement at 1,000 ps (run
30).

18.3 Threshold voltage
----------------------

LVT stays the base flavour, and SLVT is allowed on at most 28% of the placed cells.
Synthesis maps LVT alone. The layout repairs take SLVT only where a path's slack needs
it, after the clock tree and again at global routing; at placement, with ideal clocks,
every class met and none was needed (run 30). Flops, clock gates, latches and ties stay
LVT (``slvt_dont_use`` in ``flow/settings.tcl``), taps are LVT, fillers follow the
flavour of their row, and the tree is built from its named LVT buffers. The own check reports the SLVT share of the layout and
of each unit and fails above 28%. Leakage at SS grows with every SLVT cell, so the power
split reports power by flavour (section 18.7). The final layout holds
1.22% of its placed cells, SLVT cells (run 34).

18.4 Read to decision at 1 GHz
------------------------------

The budget of section 9.1 is derived again for 1,000 ps and the 40% derate, as the
following table gives. The measured columns are the worst lane-table capture and the
worst count-table capture of the final layout (run 34), from ``make path-table
PATH_STAGE=final`` with the extraction of the clock report, and their clock row gives
back the common clock path (25.7 and 27.6 ps).

======================================  ========  ============================  ============================
Item                                    Budget    Lane table, measured          Count table, measured
======================================  ========  ============================  ============================
Clock period                            1,000 ps  1,000 ps                      1,000 ps
Setup uncertainty                       -35 ps    -35 ps                        -35 ps
Macro pin offset and OCV of the clocks  -60 ps    -22.3 ps                      -18.2 ps
Macro clock-to-output, 218 ps x 1.40    -305 ps   -305.2 ps                     -305.2 ps
Wire from the macro pins to the logic   -30 ps    -9.7 ps                       -7.2 ps
Logic                                   -540 ps   -541.3 ps                     -520.0 ps
Levels of logic                         about 25  18                            19
Setup of the capture flop               -30 ps    -17.2 ps                      -18.0 ps
Slack                                   0 ps      +69.3 ps                      +96.4 ps
======================================  ========  ============================  ============================

The fixed items leave 570 ps, against 811 ps at 1,176 ps, and the first budget's logic
of about 750 ps (25 levels at about 30 ps) no longer fits. The macro pin offset is the
late bound of the macro clock window (section 18.5), and the logic takes what the offset
leaves. The built paths keep slack within the budget, the offset taking less than its
line. On the release 1.4 layout the
lane-table captures kept +207.0 to +259.8 ps and the count-table captures +180.8 to
+213.0 ps (run 25). At 1,000 ps with the 40% derate they lose 241 ps, so the worst
lane-table path needs about 34 ps more speed and the worst count-table path about 60 ps.
The decision logic and the count-table add take SLVT cells where the path needs them
(section 18.3), which brings a level there to about 22 ps at SS on average.

18.5 Clock tree
---------------

Insertion stays at most 350 ps and skew at most 80 ps at SS, with own aims of 330 and
72 ps, because both are set by the tree and the die and not by the period. Every flop
group, the spare flops and the stations among them, stays within the 26 ps flop window
about the mean flop arrival (section 16.3).

The macro clock window of section 4.2 is derived again for 1,000 ps and the 40% derate.
Its late bound comes from the read-to-decision path. The tree of release 1.4 puts macro
clock pins up to 23.2 ps late on their earliest capture flops (bank 2 read clock, and
lane 0 tables at +20.5 and +21.6 ps, run 25), so the bound is set at +30 ps, and the logic
of the path takes the 540 ps that remain (section 18.4). The early derate of 0.60 brings
the read data of a macro 65 ps sooner at FF, as the following table gives.

============================================================= ==========
Item                                                          Time
============================================================= ==========
Macro clock-to-output, early derate (218 ps x 0.60)           131 ps
Wire and logic to the capture flop                            0 ps
Hold of the capture flop at FF                                -6 ps
Hold uncertainty                                              -8 ps
OCV, 5% of about 190 ps on each clock path                    -19 ps
Earliest macro clock on its latest capture flop               -98 ps
============================================================= ==========

The logic into the macro inputs is budgeted, as at 1,176 ps, no longer than the
read-to-decision logic and its wire, which gives the setup bound of the following table.

============================================================= ==========
Item                                                          Time
============================================================= ==========
Clock period                                                  1,000 ps
Setup uncertainty                                             -35 ps
OCV, 5% of about 300 ps on each clock path                    -30 ps
Launch flop clock-to-output at SS, late derate (64 x 1.05)    -67 ps
Input logic and wire (540 ps and 30 ps, section 18.4)         -570 ps
Macro setup                                                   -50 ps
Earliest macro clock on its latest launch flop                -248 ps
============================================================= ==========

The hold bound of the macro inputs rests on the launch flop, the hold buffers and the
macro's own hold of 50 ps, none of which depends on the period or on the macro's
clock-to-output, so it stays at +26 ps. Rounded toward zero, the window of the grade is
that of the following table, and the clock report holds every macro clock pin of
``nene_dau4_1g`` to it.

========================== ====== ===================== ============== ===============
Bound                      Corner Offset on             At 1,176 ps    At 1,000 ps
========================== ====== ===================== ============== ===============
Read to decision, setup    SS     Earliest capture flop At most +60 ps At most +30 ps
Read data, hold            FF     Latest capture flop   At least       At least
                                                        -160 ps        -95 ps
Macro inputs, setup        SS     Latest launch flop    At least       At least
                                                        -210 ps        -245 ps
Macro inputs, hold         FF     Earliest launch flop  At most +25 ps At most +25 ps
========================== ====== ===================== ============== ===============

The final layout of the grade has an insertion delay of 307.4 ps late
and an own skew of 66.8 ps at SS (run 34). The mean
arrivals that a chip balances its tree to are issued in the integration notes, section
11.3.

18.6 Hold
---------

Hold is checked as in the other cells, in both modes at SS and FF with 8 ps of hold
uncertainty, and every register-to-register path keeps the 5 ps reserve at FF of section
17.3. Hold does not depend on the period, but the SLVT cells on the decision and port
paths shorten their early paths, and the macros' read data arrives 65 ps sooner at FF
under the early derate. The hold cells of the grade are therefore reported against those
of ``nene_dau4`` on the same base, as the following table gives (run
31).

=========================================  =========================  ==========================
Figure                                     ``nene_dau4``              ``nene_dau4_1g``
=========================================  =========================  ==========================
Hold cells                                 5,476                      5,533
Share of standard-cell area (under 10%)    2.63%                      2.89%
Hold at FF, register paths (at least +5)   +12.4 ps                   +12.2 ps
Hold at FF, any path (at least 0)          +7.3 ps                    +8.6 ps
=========================================  =========================  ==========================

18.7 Power
----------

The macros are charged 4.71 mW for each 256x128 macro and 2.95 mW for each 128x64 macro
at full load, the figures of section 8.2 scaled by 1000/850, in the sign-off power and
the IR-drop check, and static IR drop stays at most 3% per rail. The following table
gives the load of the grade.

===================================== ========== ============
Load                                  Power      Current
===================================== ========== ============
8 x fakeram_256x128 at 4.71 mW        37.7 mW    53.8 mA
12 x fakeregfile_128x64 at 2.95 mW    35.4 mW    50.6 mA
Standard cells (est.)                 17.6 mW    25.1 mA
Total                                 90.7 mW    129.5 mA
===================================== ========== ============

The standard-cell figure is the workload power of ``nene_dau4`` in release 1.4
(14.96 mW, run 25) scaled by 1000/850, before the leakage of the SLVT cells. The drop of
``nene_dau4`` in release 1.4 (1.05%, run 25), scaled by the larger current with the pin
power of the macros, gives about 1.2%. The final layout draws 17.84 mW in
its standard cells, of which 0.010 mW is SLVT leakage, and its static
drop is 1.64% (run 34). These figures are estimates,
since the macros' power is taken from the figures above.

18.8 Throughput per ns
----------------------

In pairs per cycle the grade has the figures of ``nene_dau4`` (3.85, 1.00 and 0.56 in run
25), since its ports see the same cycles. In pairs per ns they rise by 1000/850 only
while the memory answers within the latency that the outstanding-burst limits cover. That
latency is a number of cycles (section 10.4), so it is fewer ns at 1 GHz, as the
following table gives.

===========================================  ======  ================  ================
Rate held                                    Cycles  ``nene_dau4``     ``nene_dau4_1g``
                                                     (1.176 ns)        (1.000 ns)
===========================================  ======  ================  ================
R, one beat a cycle                          53      62.3 ns           53.0 ns
W, one beat a cycle                          44      51.7 ns           44.0 ns
W, 0.75 beats a cycle (3.0 pairs a cycle)    65      76.4 ns           65.0 ns
===========================================  ======  ================  ================

Beyond its bound a channel carries 64 beats in each span of 11 + ``L`` cycles (reads) or
20 + ``L`` cycles (writes), so at long latencies both grades carry about 64 beats per
latency and the gain of the faster clock falls to a few percent. The following table
gives the pairs per ns that the read channel carries in a pass at four pairs a beat, the
rate that the lanes take on repeated keys.

==================  ================  ================  ==========
Read latency        ``nene_dau4``     ``nene_dau4_1g``  Ratio
==================  ================  ================  ==========
40 ns               3.40              4.00              1.18
53 ns               3.40              4.00              1.18
55 ns               3.40              3.88              1.14
62 ns               3.40              3.51              1.03
80 ns               2.72              2.81              1.03
100 ns              2.24              2.31              1.03
==================  ================  ================  ==========

A memory that answers reads within 53 ns and write responses within 44 ns therefore
gives the grade 1000/850 times the pairs per ns of ``nene_dau4``. At 55 ns, for example,
``nene_dau4`` waits 47 cycles and keeps its channel full, while the grade waits 55 cycles
and stalls a pass on repeated keys. The testbench sets its latencies in cycles, so at any
clock it shows the same pairs per cycle and never this bound, and no run of the project
measures it. The integration notes make the bandwidth of the grade conditional on it.
