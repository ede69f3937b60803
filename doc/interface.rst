====================================
Nene-DAU Interface Specification
====================================

Nene-DAU takes (group, value) pairs on a 256-bit AXI4-Stream input, spills them by hash
partition over a 256-bit AXI4 master, reads each partition back and counts the distinct
values of every group, and writes 1 KB of counts over the same master. Software controls
it through a request/acknowledge register port on its own clock. A 512-bit pass-through
bus crosses the block unchanged. This document specifies what is seen at the ports and in
the registers. The specification covers the architecture behind them.


1. Ports
========

The following table lists every port of the top module ``nene_dau``. The cells
``nene_dau4`` and ``nene_dau4_1g`` have the same ports. The clock column gives the clock
that times the port.

================== === ===== ======== ==================================================
Port               Dir Width Clock    Description
================== === ===== ======== ==================================================
clk                in  1              Core clock, 1.176 ns (1.000 ns in nene_dau4_1g)
clk_reg            in  1              Register-port clock, 10 ns, asynchronous to clk
rst_n              in  1     clk      Core reset, active low
rst_reg_n          in  1     clk_reg  Register-port reset, active low
s_axis_tdata       in  256   clk      Four pairs, pair k in bits 64k+63:64k
s_axis_tkeep       in  32    clk      Byte enables, pair k in bits 8k+7:8k
s_axis_tlast       in  1     clk      Last beat of the stream
s_axis_tvalid      in  1     clk      Stream beat valid
s_axis_tready      out 1     clk      Stream beat accepted
m_axi_awaddr       out 40    clk      Write address
m_axi_awlen        out 8     clk      Write burst length minus one
m_axi_awvalid      out 1     clk      Write address valid
m_axi_awready      in  1     clk      Write address accepted
m_axi_wdata        out 256   clk      Write data
m_axi_wstrb        out 32    clk      Write strobes
m_axi_wlast        out 1     clk      Last beat of a write burst
m_axi_wvalid       out 1     clk      Write data valid
m_axi_wready       in  1     clk      Write data accepted
m_axi_bresp        in  2     clk      Write response
m_axi_bvalid       in  1     clk      Write response valid
m_axi_bready       out 1     clk      Write response accepted
m_axi_araddr       out 40    clk      Read address
m_axi_arlen        out 8     clk      Read burst length minus one
m_axi_arvalid      out 1     clk      Read address valid
m_axi_arready      in  1     clk      Read address accepted
m_axi_rdata        in  256   clk      Read data
m_axi_rresp        in  2     clk      Read response
m_axi_rlast        in  1     clk      Last beat of a read burst
m_axi_rvalid       in  1     clk      Read data valid
m_axi_rready       out 1     clk      Read data accepted
pt_in_data         in  512   clk      Pass-through data from the west neighbour
pt_in_valid        in  1     clk      Pass-through valid from the west neighbour
pt_out_data        out 512   clk      Pass-through data to the east neighbour
pt_out_valid       out 1     clk      Pass-through valid to the east neighbour
reg_req            in  1     clk_reg  Register request, four-phase
reg_we             in  1     clk_reg  Register write (1) or read (0)
reg_addr           in  16    clk_reg  Register byte address, bits 1:0 ignored
reg_wdata          in  32    clk_reg  Register write data
reg_ack            out 1     clk_reg  Register acknowledge
reg_rdata          out 32    clk_reg  Register read data, valid while reg_ack is high
status_busy        out 1     clk_reg  Copy of STATUS.BUSY
status_done        out 1     clk_reg  Copy of STATUS.DONE
status_error       out 1     clk_reg  High while any ERROR bit is set
scan_en            in  1              Scan shift enable, also the clock-gate test enable
scan_in            in  16             Scan chain inputs
scan_out           out 16             Scan chain outputs
================== === ===== ======== ==================================================

Input and output delays are given in the specification, section 9.3, and are the same
in ps in every cell. The scan ports carry no function. The RTL ties ``scan_out`` to zero,
and the chains are stitched in the layout. ``scan_en`` must be low in functional
operation.


2. Pairs and Hash
=================

2.1 Pair format
---------------

A pair is 64 bits. The following table gives its fields.

======= ======== ==============================================================
Bits    Field    Use
======= ======== ==============================================================
47:0    value    Part of the key
55:48   group    Part of the key, selects the count
63:56   reserved Ignored on input, written as zero to memory
======= ======== ==============================================================

The key is bits 55:0. Two pairs are the same key when bits 55:0 are equal.

2.2 Hash
--------

Every pair is hashed with ``HASH_SEED`` into 22 bits. The key and the seed are first added
as 56-bit numbers, with the seed extended to ``{seed[23:0], seed[31:0]}`` and the carry out
dropped. Bit ``j`` of the hash is then the parity of that sum ANDed with the mask
``HASH_MASK[j]``. The following table gives the fields of the hash.

========= ============= ===============================================
Bits      Field         Use
========= ============= ===============================================
3:0       partition     Partition of the pair in the partition phase
5:4       lane          Cuckoo lane in the aggregate phase
13:6      bucket0       Row of table T0
21:14     bucket1       Row of table T1
========= ============= ===============================================

The following table gives the 22 masks as 56-bit hexadecimal numbers.

===== ================ ===== ================ ===== ================
j     HASH_MASK[j]     j     HASH_MASK[j]     j     HASH_MASK[j]
===== ================ ===== ================ ===== ================
0     38a77129e99a33   8     46a1ddf4d467d7   16    f780291fd4b7db
1     c792483f6652ba   9     66782918da7767   17    d51727a3eaee61
2     9c81b3b9e1cdbf   10    4be4ccaa1a8312   18    a8c7fd849d6a49
3     abf28f733768b2   11    0ad57e73354c11   19    b18259d738131e
4     266839e83eb581   12    c34cb3b2cf84ff   20    a28d96d8cdc69d
5     b275257f64c315   13    019acb11b8d915   21    4b6dd4ef2c61bb
6     e3d3d52b6eaab1   14    0c176fa1703a4e
7     01553f4327d706   15    12fa5b0d43de46
===== ================ ===== ================ ===== ================

The following examples can be used to check an implementation of the hash.

================== ============ ========== ========= ==== ======= =======
Key                Seed         Hash       Partition Lane bucket0 bucket1
================== ============ ========== ========= ==== ======= =======
0x00000000000000   0x00000000   0x000000   0         0    0       0
0x05000000001234   0x00000000   0x3d8e28   8         2    56      246
0x05000000001234   0x9e3779b9   0x0dfe34   4         3    248     55
================== ============ ========== ========= ==== ======= =======

The cell ``nene_dau`` has three lanes. A pair with lane field 0, 1 or 2 goes to that
lane, and a pair with lane field 3 goes to lane (bucket0 XOR bucket1) mod 3, where the XOR
is taken over the two 8-bit fields. In the four-lane cell ``nene_dau4`` every pair goes
to the lane given by its lane field.


3. Registers
============

3.1 Register map
----------------

The registers are 32 bits wide at word-aligned byte addresses. Reads of unmapped
addresses return 0, and writes to them or to read-only registers are ignored. The
following table lists the map.

=============== ================ ====== ===========================================
Address         Name             Access Description
=============== ================ ====== ===========================================
0x0000          ID               RO     Block identifier
0x0004          CTRL             WO     Commands
0x0008          STATUS           RO     Busy, done and epoch
0x000C          ERROR            RW1C   Sticky error bits
0x0010          SPILL_BASE_LO    RW     Spill base, address bits 31:0
0x0014          SPILL_BASE_HI    RW     Spill base, address bits 39:32
0x0018          SPILL_STRIDE     RW     Region size per partition in bytes
0x0020          AGG_BASE_LO      RW     Pass input base, address bits 31:0
0x0024          AGG_BASE_HI      RW     Pass input base, address bits 39:32
0x0028          AGG_COUNT        RW     Pairs in the pass
0x002C          AGG_PARTITION    RW     Partition number of the pass
0x0030          RESULT_BASE_LO   RW     Result base, address bits 31:0
0x0034          RESULT_BASE_HI   RW     Result base, address bits 39:32
0x0038          HASH_SEED        RW     Hash seed
0x0040          REGION_FLAGS     RW1C   Partitions whose region overflowed
0x0044          STASH_FLAGS      RW1C   Partitions whose pass overflowed a stash
0x0080 + 4p     PART_COUNT[p]    RO     Pairs of partition p written, p = 0 to 15
0x00C0 + 8l     LANE_PAIRS[l]    RO     Pairs retired by lane l, l = 0 to 3
0x00C4 + 8l     LANE_BUSY[l]     RO     Cycles in which lane l held a pair
=============== ================ ====== ===========================================

Every field resets to 0 on a core reset, except ``ID``. A register-port reset alone
changes no register. Bits that the tables below do not list read 0 and ignore writes.

3.2 ID (0x0000)
---------------

The ID register identifies the block.

====== ====== ====== ============ ==========================================
Bits   Field  Access Reset        Description
====== ====== ====== ============ ==========================================
31:0   ID     RO     0x4E454E45   The characters "NENE"
====== ====== ====== ============ ==========================================

3.3 CTRL (0x0004)
-----------------

A write of 1 to a bit of CTRL gives its command. The register reads 0.

====== ================ ====== ===== ===================================================
Bits   Field            Access Reset Description
====== ================ ====== ===== ===================================================
0      START_PARTITION  WO     0     Start the partition phase
1      START_PASS       WO     0     Start a pass over AGG_COUNT pairs at AGG_BASE
2      START_WRITEBACK  WO     0     Start the write-back to RESULT_BASE
====== ================ ====== ===== ===================================================

A command is accepted only while ``STATUS.BUSY`` is low. A command given while it is high
is ignored and sets ``ERROR.COMMAND_BUSY``. A write with more than one start bit set gives
only the command of the lowest bit. A write with no start bit set does nothing.

3.4 STATUS (0x0008)
-------------------

STATUS shows what is running. Its value after a core reset shows the table clear of the
lanes (``BUSY`` and ``CLEAR_BUSY`` high for 256 clk cycles after the synchronized core
reset ends).

====== ================ ====== ===== ===================================================
Bits   Field            Access Reset Description
====== ================ ====== ===== ===================================================
0      BUSY             RO     0     Any phase or table clear running
1      PARTITION_BUSY   RO     0     Partition phase running
2      PASS_BUSY        RO     0     Pass running, including its table clear
3      WRITEBACK_BUSY   RO     0     Write-back running
4      CLEAR_BUSY       RO     0     Lane table clear running
8      DONE             RO     0     The last accepted command has finished. Cleared
                                     by the next accepted command
23:16  EPOCH            RO     0     Epoch of the current or last pass, stepped when
                                     START_PASS is accepted
====== ================ ====== ===== ===================================================

3.5 ERROR (0x000C)
------------------

ERROR holds sticky error bits. A bit is set by its event and cleared by a write of 1.

====== ================ ====== ===== ===================================================
Bits   Field            Access Reset Description
====== ================ ====== ===== ===================================================
0      WRITE_RESP       RW1C   0     A write response other than OKAY
1      READ_RESP        RW1C   0     A read response other than OKAY
2      REGION_FULL      RW1C   0     A page did not fit in its partition's region
3      STASH_FULL       RW1C   0     A stash overflowed in a pass
4      COMMAND_BUSY     RW1C   0     A command was given while BUSY and was ignored
5      STREAM_KEEP      RW1C   0     A stream pair had mixed byte enables and was dropped
6      WRITE_BUSY       RW1C   0     A register write was ignored because the running
                                     phase reads that register (section 11)
====== ================ ====== ===== ===================================================

``WRITE_BUSY`` is new in release 1.4.1, which added it to the release 1.4 layouts by a
change in metal alone. Every release 2.0 cell (``nene_dau``, ``nene_dau4`` and
``nene_dau4_1g``) has it in its RTL and base layers. In releases 1.0 to 1.4 bit 6 reads 0
and the writes that set it take effect at once.

3.6 Address and size registers
------------------------------

The base addresses are 40 bits wide, split over a low and a high register, and must be
256-byte aligned. The following table gives the fields of the eight address and size
registers.

=============== ====== ============== ====== ===== ==========================================
Register        Bits   Field          Access Reset Description
=============== ====== ============== ====== ===== ==========================================
SPILL_BASE_LO   31:8   ADDRESS        RW     0     Spill base, address bits 31:8
SPILL_BASE_HI   7:0    ADDRESS        RW     0     Spill base, address bits 39:32
SPILL_STRIDE    31:8   STRIDE         RW     0     Region size per partition, bytes 31:8
AGG_BASE_LO     31:8   ADDRESS        RW     0     Pass input base, address bits 31:8
AGG_BASE_HI     7:0    ADDRESS        RW     0     Pass input base, address bits 39:32
AGG_COUNT       23:0   COUNT          RW     0     Pairs in the pass
AGG_PARTITION   3:0    PARTITION      RW     0     Partition of the pass, selects the
                                                   STASH_FLAGS bit
RESULT_BASE_LO  31:8   ADDRESS        RW     0     Result base, address bits 31:8
RESULT_BASE_HI  7:0    ADDRESS        RW     0     Result base, address bits 39:32
=============== ====== ============== ====== ===== ==========================================

Bits 7:0 of the low registers and of ``SPILL_STRIDE`` read 0, so every base and stride
is a multiple of 256 bytes.

3.7 HASH_SEED (0x0038)
----------------------

The hash seed applies to both phases. A pass may use any seed.

====== ========== ====== ===== ===========================================================
Bits   Field      Access Reset Description
====== ========== ====== ===== ===========================================================
31:0   SEED       RW     0     Seed of the hash (section 2.2). A write in the partition
                               phase or a pass is ignored (section 11)
====== ========== ====== ===== ===========================================================

3.8 REGION_FLAGS (0x0040) and STASH_FLAGS (0x0044)
--------------------------------------------------

The two flag registers hold one sticky bit per partition.

============= ====== ========== ====== ===== ===============================================
Register      Bits   Field      Access Reset Description
============= ====== ========== ====== ===== ===============================================
REGION_FLAGS  15:0   PARTITION  RW1C   0     Bit p is set when a page of partition p did
                                             not fit in its region and was dropped
STASH_FLAGS   15:0   PARTITION  RW1C   0     Bit p is set when a pass with
                                             AGG_PARTITION = p overflowed a stash
============= ====== ========== ====== ===== ===============================================

3.9 Counters
------------

The counters are read-only. The following table gives their fields.

=============== ====== ====== ====== ===== ==================================================
Register        Bits   Field  Access Reset Description
=============== ====== ====== ====== ===== ==================================================
PART_COUNT[p]   31:0   PAIRS  RO     0     Pairs of partition p written to memory in the
                                           last partition phase. Cleared by START_PARTITION.
                                           A page is counted when its burst is queued, and
                                           the partial page at the flush, so the value is
                                           exact once the phase is done
LANE_PAIRS[l]   31:0   PAIRS  RO     0     Pairs retired by lane l (hits and new keys) since
                                           the last START_PASS. Cleared by START_PASS
LANE_BUSY[l]    31:0   CYCLES RO     0     Cycles since the last START_PASS in which lane l
                                           or its input queue held a pair. Cleared by
                                           START_PASS
=============== ====== ====== ====== ===== ==================================================

In ``nene_dau``, which has three lanes, ``LANE_PAIRS[3]`` and ``LANE_BUSY[3]`` read 0.
``nene_dau4`` counts all four. A lane's
throughput over a stretch of a pass is the change of ``LANE_PAIRS`` divided by the change
of ``LANE_BUSY``.


4. Pair Stream
==============

The pair stream is an AXI4-Stream input without TID, TDEST, TUSER or TSTRB. It is
accepted only in the partition phase.

Pair ``k`` of a beat is present when ``s_axis_tkeep[8k+7:8k]`` is all ones and absent when
it is all zeros. Any other value makes the pair absent and sets ``ERROR.STREAM_KEEP``. A
beat with no present pair is accepted and writes nothing. Present pairs take their slots
in the order of the beats, pair 0 first.

The beat with ``s_axis_tlast`` high ends the stream. ``s_axis_tready`` is low in the
following cases:

- outside the partition phase, and from the acceptance of the ``s_axis_tlast`` beat until
  the next START_PARTITION (it rises in the cycle after the command is accepted),
- while the core reset is active,
- while the partition path is stalled and the input buffers of the block are full.

The partition path stalls a beat when a bank queue of the partition buffer has fewer free
entries than the pairs that the beat sends to that bank, or when a partition has fewer
free slots than the pairs that the beat brings to it. A partition's free slots are the
rest of its open page, plus 32 when its other page is free. A page is free again once
its spill has read it, which does not wait for the write response.

A beat offered while ``s_axis_tready`` is low must be held, as AXI4-Stream requires.


5. AXI4 Master
==============

5.1 Constant attributes
-----------------------

The master uses one transaction ID, INCR bursts and 32-byte beats. Attributes that are
constant are not ports, and their values are given in the integration notes, section 3.


5.2 Writes
----------

Every write is an INCR burst of 8 beats of 32 bytes (``m_axi_awlen`` = 7) to a 256-byte
aligned address, so no burst crosses a 4 KB boundary. The following table lists the
three kinds of write.

================ ========================== =============== ==============================
Write            Phase                      Address         Strobes
================ ========================== =============== ==============================
Page spill       Partition                  Section 6.1     All ones
Page flush       Partition, after tlast     Section 6.1     Clear on empty entries
Result           Write-back                 Section 6.3     All ones
================ ========================== =============== ==============================

W beats follow the order of the AW transfers. A W beat can be offered before the AW
transfer of its burst is complete, as AXI4 permits. The W beats of a spill burst are
offered back to back while ``m_axi_wready`` is high. The write-back issues the four AW
transfers of the result at its start and, while ``m_axi_wready`` is high, offers one W
beat every four cycles, because a beat holds four count-table rows and one row is read a
cycle. After ``m_axi_wready`` has been low, the beats that the block holds (up to five)
are offered in consecutive cycles before the rate of one beat every four cycles returns.
At most 8 write bursts are outstanding (AW accepted, B not yet received). ``m_axi_bready`` is high from the cycle
after the core reset ends (it rises at the third ``clk`` edge after ``rst_n`` rises).

5.3 Reads
---------

Reads are issued only in a pass. A pass of ``AGG_COUNT`` pairs reads
``ceil(AGG_COUNT / 4)`` beats from ``AGG_BASE`` in INCR bursts of 8 beats, at
``AGG_BASE + 256 m`` for burst ``m``. The bursts are issued in increasing ``m``. The last
burst is shorter when the beat count is not a multiple of 8 (``m_axi_arlen`` = beats - 1).
A pass with ``AGG_COUNT`` = 0 reads nothing. At most 8 read bursts are outstanding, and
the block reserves no buffer space for them. ``m_axi_rready`` is low only while the beat
path of the block is stalled, and the memory must then hold the beat, as AXI4 requires.
While the beat path is ready, every read beat is taken in the cycle it is offered.

5.4 Responses
-------------

Any ``m_axi_bresp`` other than OKAY (2'b00) sets ``ERROR.WRITE_RESP``. The data of that
burst must be taken as lost, and the phase continues to its end. Any ``m_axi_rresp`` other
than OKAY sets ``ERROR.READ_RESP``. The beat is discarded, still counts toward the end of
the pass, and its pairs are not counted. Software must treat the result of a phase with
either error as invalid.


6. Memory Layouts
=================

6.1 Spill regions
-----------------

Partition ``p`` owns a region of ``SPILL_STRIDE`` bytes at ``SPILL_BASE + p * SPILL_STRIDE``.
Its pages are written one after another in the order in which they fill, so page ``k``
(``k`` = 0, 1, 2 and so on, counted over the phase) goes to

    ``SPILL_BASE + p * SPILL_STRIDE + 256 k``

A page holds 32 entries in 8 beats. Beat ``r`` holds entries 4r to 4r+3, entry 4r+j in
bits 64j+63:64j, with bits 63:56 of every entry written as zero. Full pages are written
with all strobes set.

Every partial page (1 to 31 entries) is flushed after the stream has ended. The flush is
a full 8-beat burst. The strobes of an empty entry (``m_axi_wstrb[8j+7:8j]``) are clear,
also on beats that hold no entry.

A page for which ``(k + 1) * 256 > SPILL_STRIDE`` is not written. Its pairs are dropped
and not counted, and ``REGION_FLAGS[p]`` and ``ERROR.REGION_FULL`` are set. With
``SPILL_STRIDE`` = 0 every page of the phase is dropped.

After the phase, ``PART_COUNT[p]`` holds the pairs of partition ``p`` that were written,
and the region holds exactly these pairs in its first ``PART_COUNT[p]`` entries. The order
of the pairs within a region follows the order of the stream. Addresses are 40 bits and
wrap at 2^40. Regions must not overlap, and the block does not check them.

6.2 Pass input
--------------

A pass reads pair ``i`` (``i`` = 0 to ``AGG_COUNT`` - 1) from entry ``i mod 4`` of the beat at
``AGG_BASE + 32 * (i div 4)``. Pairs of the last beat beyond ``AGG_COUNT`` are ignored. A
spilled region is read as a pass with ``AGG_BASE`` set to the region's base and
``AGG_COUNT`` set to ``PART_COUNT[p]``.

6.3 Result
----------

The write-back writes 1 KB as 32 beats in four bursts, burst ``n`` at
``RESULT_BASE + 256 n``. Beat ``b`` (at ``RESULT_BASE + 32 b``) holds the counts of groups
8b to 8b+7, group ``g`` in bits 32 (g mod 8) + 31 : 32 (g mod 8). The count of a group is
the number of distinct keys of that group inserted since the count tables were last
cleared, as a 32-bit number that wraps. The write-back clears the count tables.


7. Pass-Through
===============

``pt_out_data`` and ``pt_out_valid`` are ``pt_in_data`` and ``pt_in_valid`` delayed by
exactly two ``clk`` cycles. The bus has no back-pressure and no reset. The data stations
load only on valid beats, so ``pt_out_data`` holds the last valid beat while
``pt_out_valid`` is low. After power-up ``pt_out_valid`` is defined two cycles after
``pt_in_valid`` is, and ``pt_out_data`` once a valid beat has passed. Neither reset
affects the pass-through.


8. Register Port
================

8.1 Handshake
-------------

The register port is a four-phase handshake timed by ``clk_reg``. One access runs at a
time, in four steps.

1. The host drives ``reg_addr``, ``reg_we`` and, for a write, ``reg_wdata``, and raises
   ``reg_req``. It holds all four until it samples ``reg_ack`` high.
2. The block executes the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the data from the rise of ``reg_ack``.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host starts the next access only once it has
   sampled ``reg_ack`` low.

8.2 Timing
----------

The block samples ``reg_req`` at each rising edge of ``clk_reg``. Counting from the edge
at which ``reg_req`` is first sampled high (edge 0), the access proceeds as the following
table gives, while the core is not in reset.

========== ==================================================================
Edge       Event
========== ==================================================================
0          ``reg_req`` is sampled high
1          ``reg_addr``, ``reg_we`` and ``reg_wdata`` are captured and the request
           is passed to the core, which executes it within about 6 ns
2 and 3    The acknowledge of the core passes the synchronizer
4          ``reg_ack`` rises, and ``reg_rdata`` is loaded with the read data
========== ==================================================================

``reg_ack`` falls at the first edge after the one at which ``reg_req`` is sampled low.
``reg_rdata`` keeps its value until the next access is acknowledged, and it reads 0 after
a write. A request raised at once after ``reg_ack`` has fallen is held until the core has
dropped the acknowledge of the previous access, which the four-phase sequence above
normally covers.

After a register-port reset the table holds from the third ``clk_reg`` edge after
``rst_reg_n`` rises. The front end leaves its reset at the second edge, so ``reg_req`` is
first sampled at the third, and edge 0 comes no earlier. A request that is already high
at the first or second edge after the pin rises is therefore acknowledged at the seventh
edge, which is edge 6 or 5 counted from the first edge at which it was high.

After a core reset the table holds for a request first sampled after the synchronized
core reset has ended. While the core is in reset the request is held unacknowledged, so
``reg_ack`` rises only after the core has left reset. The host may use a time-out of its
own. The core starts a held access in the first ``clk`` cycle after its synchronized reset
ends and raises its acknowledge at the third ``clk`` edge after the end. ``reg_ack`` then
rises at the third ``clk_reg`` edge after the core reset ends, or at the fourth when the
first of these edges comes within three ``clk`` cycles of the end.

8.3 Acknowledged accesses
-------------------------

Once ``reg_ack`` has risen, the front end records the access as acknowledged. The record
is cleared only when ``reg_req`` falls or by a register-port reset, and while it is set no
request is passed to the core. The core keeps its own acknowledge through a core reset
until the request falls. A core reset therefore never executes an acknowledged access
again.


9. Status Outputs
=================

Each status output is its core bit registered once on ``clk``, then passed through a
two-flop synchronizer and an output flop on ``clk_reg``. An output therefore changes one
``clk`` cycle plus more than two and at most three ``clk_reg`` cycles after ``STATUS`` or
``ERROR`` changes, and one ``clk_reg`` cycle later when the first synchronizer stage
resolves late. The following table lists the outputs.

============== ==================================================================
Output         Meaning
============== ==================================================================
status_busy    ``STATUS.BUSY``
status_done    ``STATUS.DONE``
status_error   Any bit of ``ERROR`` is set
============== ==================================================================

The three outputs are synchronized separately, so after a change of more than one of
them in one core cycle they can disagree for one ``clk_reg`` cycle. On a failed
write-back, for example, ``status_done`` can rise one cycle before ``status_error``. Logic
that combines the outputs must sample ``status_error`` and ``status_busy`` at least one
``clk_reg`` cycle after ``status_done`` rises.

A register-port reset sets the three outputs to 0 until they are refreshed from the
core. A pulse of a core status bit shorter than two ``clk_reg`` cycles may not be seen.


10. Resets at the Ports
=======================

Both resets are active low and synchronous to their own clock, and both clocks must run
while a reset is active. ``rst_n`` must be low for at least 8 ``clk`` cycles and
``rst_reg_n`` for at least 4 ``clk_reg`` cycles. At power-up ``rst_reg_n`` must be low
before ``rst_n`` rises. Later resets of either domain need no order. The reasons are given
in the specification, section 5.2.

The synchronized core reset becomes active two ``clk`` cycles after ``rst_n`` falls and
ends two ``clk`` cycles after ``rst_n`` rises. The following table gives the behaviour of
each interface while each reset is active and after it ends.

=============== =================================== ========================================
Interface       Core reset alone                    Register-port reset alone
=============== =================================== ========================================
s_axis          ``s_axis_tready`` low. After the    No effect
                reset it stays low until the next
                START_PARTITION
m_axi           Every valid and ready output low.   No effect
                Bursts in flight are abandoned.
                The slave must be reset with
                ``rst_n``
pt_in, pt_out   No effect                           No effect
reg_*           Requests held unacknowledged.       ``reg_ack`` and ``reg_rdata`` low. The
                An acknowledged access is not       core starts no access while
                executed again                      ``rst_reg_n`` is low. An access in
                                                    flight is completed or abandoned by
                                                    the core without effect on the next
                                                    access
status_*        Follow the core, busy during the     Low until refreshed from the core
                table clear after the reset
Registers       All at reset values                 Unchanged
=============== =================================== ========================================

After a core reset the lanes clear their tables and count tables, with ``STATUS.BUSY``
and ``STATUS.CLEAR_BUSY`` high for 256 ``clk`` cycles after the synchronized core reset
ends. Register accesses are served during the clear. A command given during the clear is
ignored and flagged like any command while busy.


11. Concurrent Requests
=======================

Where requests can meet on one address or resource the outcome is fixed, or the order is
free, as the following table gives.

.. list-table::
   :header-rows: 1
   :widths: 35 65

 * - Case
   - Outcome
 * - Register access during the partition phase, a pass, the write-back or a table clear
   - Served. Reads return the present value, so counters and flags may still change.
     Writes to ERROR and the flag registers clear bits at once. Writes to the other
     registers follow the rows below.
 * - Command while BUSY
   - Ignored. ``ERROR.COMMAND_BUSY`` is set, and the running phase and ``STATUS.DONE``
     are unchanged.
 * - Write to ``HASH_SEED`` while ``PARTITION_BUSY`` or ``PASS_BUSY`` is high
   - Ignored. ``ERROR.WRITE_BUSY`` is set and the running phase keeps its seed. In the
     write-back and in the table clear after a core reset the write takes effect at once.
 * - Write to ``SPILL_BASE_LO``, ``SPILL_BASE_HI`` or ``SPILL_STRIDE`` while
     ``PARTITION_BUSY`` is high
   - Ignored. ``ERROR.WRITE_BUSY`` is set and the running phase keeps its layout. In a
     pass, the write-back or a table clear the write takes effect at once.
 * - Write to ``AGG_BASE`` or ``AGG_COUNT`` in a pass
   - The pass takes both when its reads start, which is after the table clear at an epoch
     wrap. A write that the core executes in the cycle in which the reads start, or later,
     applies to the next pass.
 * - Write to ``AGG_PARTITION`` while ``PASS_BUSY`` is high, its table clear included
   - Ignored. ``ERROR.WRITE_BUSY`` is set and a stash overflow sets the bit of the
     partition that the pass started with. In the partition phase, the write-back or the
     table clear after a core reset the write takes effect at once.
 * - The refused writes above in releases 1.0 to 1.4
   - Take effect at once, so the result of the running phase is undefined. Software
     written for those releases must not make them.
 * - A refused write and a write of 1 to ``ERROR.WRITE_BUSY`` in one cycle
   - Cannot meet, because the register port makes one access at a time. A write of 1
     clears the bit in the cycle after the refused write that set it.
 * - Write to ``RESULT_BASE`` in the write-back
   - The write-back keeps the base that it took at its start. The write applies to the
     next write-back.
 * - RW1C write and a hardware set of the same bit in one cycle
   - The bit is set, so the event is not lost.
 * - Two pairs of one key in one beat, partition phase
   - Both are written to memory, in beat order, and both are counted in ``PART_COUNT``.
 * - Two pairs of one key in one beat, pass
   - The key is counted once. Pair 0 is dealt first, and the later pair is a hit.
 * - A key in flight and its repeat
   - The key is counted once. A lookup sees the write of the new key ahead of it through
     a bypass, and compares its key with the victim that is displaced in the same cycle,
     the keys waiting for the walker and the stash.
 * - Write-back and a late count increment
   - Cannot meet. A pass ends only when every count write is done, and START_WRITEBACK is
     accepted only while BUSY is low.
 * - Pass start and the epoch wrap clear
   - The pass waits for the clear to end, with ``PASS_BUSY`` and ``CLEAR_BUSY`` high, and
     then reads.
 * - Spill bursts of several partitions
   - The order between partitions is free (round robin among the partitions with a full
     page waiting). The two pages of one partition fill and are written alternately,
     page 0 first. Responses return in order, as AXI4 requires for one ID.
 * - Overlapping regions or result area
   - Not checked. The memory holds whichever write the slave completed last.
 * - Core reset during a register access
   - An access that the core has not yet executed is held and executed once after the
     reset. The core keeps its acknowledge of an access whose ``reg_req`` is still high
     through the reset, so an access that it executed before the reset is acknowledged
     and not executed again. Its effect is cleared by the reset like every register.
 * - Register-port reset during an access
   - ``reg_ack`` falls. A write that reached the core is executed exactly once, and one
     that did not is never executed. The host must read back to know which. The host must
     lower ``reg_req`` during the reset, because a request still high after it is taken
     as a new access.
 * - Both resets together
   - Each interface behaves as under its own reset. At power-up ``rst_reg_n`` must be low
     before ``rst_n`` rises (section 10).
