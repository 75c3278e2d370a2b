..
   ===========================================================================
   specification.rst  ec_farm design specification and plan
   ===========================================================================

==========================
ec_farm specification
==========================

1 Design
========

ec_farm is a binary arithmetic coder farm for an adaptive-bitrate transcoder.
It sits between the rung encoders and the output DMA, serves up to twelve
output streams, and is built in ASAP7 at 800 MHz. Four credit-based bin ports
deliver words of up to four binarized bins with their context indices, and
tile start and tile end markers. A tile scheduler gives each tile to a lane
bound to the tile's port, a crossbar in the spine steers each port's words to
that lane, and every lane codes one bin a cycle into its own bitstream
buffer. An output merge drains the tiles of each stream in order onto one
128-bit AXI4-Stream port. A 32-bit AXI4-Lite port at 400 MHz holds the lane
map, error flags and counters.

The ports, word formats and registers are given in the interface document
(ec_farm interface). This document gives the operation behind them, the
clocking, the latency plan, the floorplan and the budgets.

The farm has two levels. The top, ``ec_farm``, holds the spine logic, the
north and south bands and the tile queue SRAM. The partition,
``ec_cluster``, holds ``LANES`` lanes and is placed four times. ``LANES`` is
the size parameter, 3 or 4, set in ``ec_pkg`` from the trial synthesis
(section 11).

The SRAMs are the ASAP7 platform's fake macros listed below, each with a
behavioural model of the project's own in ``rtl/macros``.

======================== ===================== ====== ============= ==============
Use                      Macro                 Count  Size (um)     Ports
======================== ===================== ====== ============= ==============
Context state, per lane  fakeregfile_128x64    16     8.36 x 33.60  1R1W, bit mask
Bitstream buffer, lane   fakeram_256x64        16     16.72 x 42.00 1RW
Tile queue, top          fakeram7_128x64       1      16.72 x 21.60 1RW
======================== ===================== ====== ============= ==============

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The clocks are listed below.

============ ============================= =====================================
Clock        Period                        Notes
============ ============================= =====================================
``clk``      1.25 ns in func, 10 ns shift  core clock, every lane and the spine
``cfg_clk``  2.5 ns in func, 10 ns shift   AXI4-Lite, rising edges on ``clk`` edges
============ ============================= =====================================

The two clocks come from one source and are timed together as one
synchronous system. There is no synchronizer and no timing exception between
them. Functional correctness across them rests on two rules:

1. A ``cfg_clk`` register samples a ``clk`` register only where the value is
   held for at least two ``clk`` cycles. A ``clk`` event that ``cfg_clk``
   logic must see is held until acknowledged (error flags are sticky,
   snapshots are held until the next request).
2. ``clk`` logic sees every ``cfg_clk`` value for two ``clk`` cycles, so
   requests from ``cfg_clk`` (snapshot, error clear) are toggles that ``clk``
   logic detects by comparing with its own copy, and never act twice.

Counters of ``clk`` events count in ``clk`` registers and are read through a
held snapshot. A busy signal sampled on ``cfg_clk`` would see only every
second ``clk`` cycle.

2.2 Resets
----------

Both resets are active low and synchronous, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` is captured at the north edge and pipelined to
the registers, so that no reset net spans the die in one cycle. The stages
are listed below.

===== ======================================= ===================================
Stage Register                                Serves
===== ======================================= ===================================
1     north reset register                    ingress, scheduler, configuration,
                                              credit return, output merge
2     spine row registers                     partitions, tile queue
3     partition pin register                  partition
4     lane register                           lane
===== ======================================= ===================================

Clock gate enables include the reset, so that gated registers see the reset
edge. Pure data registers whose valid bit is reset (spine rows, crossbar
slices, credit gathering, lane data paths, the merge's beat and skid data)
have no reset of their own, and
are flushed by their sources within the reset's minimum length.

The minimum lengths are 16 ``clk`` cycles for ``rst_n`` and 4 ``cfg_clk``
cycles for ``cfg_rst_n``. The ``rst_n`` length covers the six pipeline
stages, one cycle in which every stage holds the reset, and the clearing of
the ready flags, with margin for the encoder side. The ``cfg_rst_n`` length
covers the two register stages of the AXI4-Lite slave and the toggles that
cross to ``clk``. What each reset alone does at the ports is given in the
interface document, section 2.2.

A ``cfg_rst_n`` alone returns ``LANE_MAP`` to its default. The active map is
a separate ``clk`` register that follows ``LANE_MAP`` only while the farm is
idle, so a configuration reset cannot re-steer words that are in flight. The
snapshot and error-clear toggles are compared in ``clk`` registers, and a
capture is blocked while the ``cfg_clk`` side is in reset, so a ``cfg_rst_n``
alone neither takes a snapshot nor clears a flag. ``STATUS`` is refreshed on
every second ``clk`` cycle, so that ``cfg_clk`` always samples a value held
for two cycles.

2.3 Modes
---------

Two modes are timed. In ``func``, ``scan_en`` is held at 0. In ``shift``,
``scan_en`` is held at 1 and every clock runs at 100 MHz. Every flop is a
scan flop, and the clock gate cells take ``scan_en`` on their test enable.

3 Tile coding
=============

Each lane codes its tiles with the CABAC arithmetic coder of ITU-T H.265,
clause 9.3. A tile start initializes the 256 contexts of a context region
from the initValue table of the tile's initType and its slice QP by clause
9.3.2.2. Each context bin is coded with the range-LPS table and updates the
probability state by the state transition tables (Tables 9-46 and 9-47).
Bypass and terminate bins follow the standard's encoding process. A tile end
codes a terminate bin of value 1, flushes the coder, writes a 1 bit and pads
with 0 bits to a byte boundary. Carries are resolved in the byte packer, so
every byte leaves the lane final.

The context index space, its order and its initValues are given in the
interface document, section 4.5. The reference model ``model/ec_model.py``
codes tiles from the same tables and decodes them again in its self-test.

4 Bin path and credits
======================

4.1 Words and slots
-------------------

A port has eight slots, and a slot carries one tile at a time. The encoder
holds four credits a slot. A word leaves its lane's region queue, and its
credit starts back, when the lane takes it: a tile start when the context
initializer accepts it, a bins word when it is loaded into the lane's word
register (the cycle its first bin is issued), and a tile end when the tile's
last word is written into the buffer.

The ingress keeps a count of outstanding words for each slot. It rises with
every accepted word, rejected ones too, and falls with every credit sent, and
it saturates at 7. Words beyond a slot's four credits are rejected with
``overflow`` and return their credits. An overrun that would take a slot past
seven outstanding words leaves that slot's count, and so the farm's idle state
for a map load, undefined until ``rst_n``.

The region of a tile is released in the cycle its tile end leaves, and the
release reaches the scheduler in the same cycle that the credit reaches
``binP_credit``. A slot's next tile start can therefore never find its
previous region still taken.

Rejected words (interface document, section 4.4) return their credit through
a pending count for each port and slot in ``ec_credit_return``. A pending
credit is sent only in a cycle in which no lane credit of that slot is sent,
because a slot's credit output carries one pulse a cycle.

4.2 Credit loop
---------------

The loop from a word leaving its region queue to the next word of that slot
arriving is listed below.

==================================================================================================================================== ======
Step                                                                                                                                 Cycles
==================================================================================================================================== ======
Lane dequeue to ``binP_credit`` register                                                                                             4
Encoder turnaround, ``binP_credit`` register to north input register (the word on ``binP_data`` in the cycle after its credit pulse) 2
North input register to region queue                                                                                                 5
Total                                                                                                                                11
==================================================================================================================================== ======

A slot's four words carry up to 16 bins. The word that left holds the bins of
the next 4 cycles, and the three queued words the 12 after them, so a lane
fed by one slot with full words codes without a gap as long as the loop is at
most 16 cycles. The loop is 11 cycles plus the cycle of the dequeue, which
leaves 4 cycles of slack. A lane codes one tile, and so one slot's words, at a
time, so a tile sent in words of fewer than 3 bins on average leaves gaps
whatever the number of slots.

4.3 Lane map
------------

Every lane is bound to one port by the active map. The default binds lane l
to port l mod 4, so each port drives ``LANES`` lanes, one in each partition.
Because a lane is reached only from its port, at most one word a cycle can
address a lane, and the fixed five-cycle bin path never needs to stall. The
scheduler records each word's target lane with the word, and the crossbar
slices select by that field, so a map change can never re-steer a word that
is already in the spine.

A lane has four context regions, so a port with eight open slots needs at
least eight regions. ``LANE_MAP`` refuses a map that gives a port fewer than
two lanes. With two lanes or more, a legal tile start always finds a free
region among its port's lanes.

5 Lanes
=======

5.1 Region queues and order
---------------------------

A lane keeps one queue of four words for each of its four regions and codes
its tiles in the order they were given. Only the queue of the tile being
coded is read for bins, so the words of later tiles never block the current
tile. A region's tile start is read by the context initializer, which works
on one region at a time.

5.2 Context initialization and state
------------------------------------

The context SRAM holds four regions of 32 words. Each word holds eight 8-bit
states for context indices with equal bits 7:3, and the bit mask writes one
state. One context initializer serves all lanes of a partition, which saves
about 9,000 cells against one a lane. It computes one row of eight states a
cycle from the initValue ROM and the slice QP, and offers the rows of one
region in order. A lane takes a row only in a cycle in which it writes no
state back, and a refused row and the rows behind it are offered again.
Lanes whose write port is free are served first. A region needs 32 rows.

The coder waits only if a tile is due before its region is ready. Context
states are read two cycles ahead of use, and updates still in flight are
forwarded. A state update is not written back when the next bin updates the
same context, because that bin takes the forwarded state and writes its own,
which leaves more write cycles for initialization.

5.3 Coder
---------

The coder codes one bin a cycle. Its loop is one cycle from the forwarded
state through the range-LPS lookup and the renormalization back to the range
register. The next state and both range candidates are computed in parallel.
The low register, the count of outstanding bits and the buffered byte follow
the byte-oriented form of the standard's informative encoder, so one byte at
most leaves the coder each cycle.

5.4 Byte packer and buffer
--------------------------

The byte packer resolves carries into earlier bytes, holds a run of 0xFF
bytes as a count, and packs bytes into 64-bit words. The bitstream buffer is a
circular store of 256 words shared by the lane's tiles. Each tile starts at
an even word, so every beat of 128 bits lies in one word pair. A drain reads
the two words of a beat in consecutive cycles, and packer writes wait in a
staging register meanwhile. When the buffer is full the coder stalls.

A lane starts no new tile while it holds six tiles that have not been
drained. A tile counts from its first word until its final beat is
requested, so the tile being written counts too, which is slightly stricter
than six finished tiles. With ``bs_tready`` low, the merge requests at most 16
beats that have not been sent, which fill the output register and its 15-beat
skid buffer.

6 Output merge and ordering
===========================

The tile queue keeps, for each stream, the lanes of its undrained tiles in
stream order as linked lists in the 128x64 SRAM, with the next pointers and a
free-entry map in flops. A record FIFO of 32 entries in front takes up to four
records a cycle, one for each port's tile start, lower port first. A record
for a stream with no head and an empty list goes straight to the stream's
head register. The SRAM port takes one operation a cycle: record writes and
head reads alternate when both wait, and writes win while the FIFO holds more
than eight records. At most 32 tiles are open and each lane holds at most six
tiles that are not drained, so at most 32 + 6 x NUM_LANES records are stored
(104 at ``LANES`` = 3, 128 at 4).

The FIFO cannot overflow. A burst of tile starts is bounded by the 32 slots,
and each slot's next tile start waits for all credits of its previous tile,
which includes that tile's 32 cycles of initialization in a partition's
single initializer. With writes winning above eight records, a burst of 32
drains at one record a cycle.

The merge drains a tile when it is the oldest undrained tile both of its
stream and of its lane's buffer. It sends at most one drain request a cycle
in the farm, and a request to a lane only after the lane's status reflects
the previous one. The oldest tile of a stream drains while it is still being
coded. Beats of different streams interleave on ``bs_``.

The globally oldest undrained tile can always drain, because every older
tile of its lane has drained, so the merge cannot deadlock.

7 Throughput
============

The farm sustains one bin a cycle in each lane, 16 bins a cycle with
``LANES`` = 4. The target is at least 15 of every 16 lane-cycles coding a bin
under a sustained workload. The limits below bound the workloads for which
the target holds.

7.1 Buffer and stream order
---------------------------

A tile that is not the oldest of its stream stops when its lane's 2 KB
buffer (B = 16 kbit) is full. When a stream's oldest tile ends, the next one
has at most B bits coded and needs S - B more, for a coded tile size S. So a
stream completes a tile every (S - B) / r cycles, where r is the coded bit
rate of a lane, and keeps S / (S - B) lanes busy on average. With n streams
that have tiles in flight, the farm keeps at least L = 15 NUM_LANES / 16 lanes
busy (15 at ``LANES`` = 4, 11.25 at ``LANES`` = 3) when

    n S / (S - B) >= L, that is S <= L B / (L - n).

The bound applies while each lane holds at most one open tile, that is with
at most NUM_LANES tiles open. With more open tiles, a tile behind a stopped
tile of its lane waits too, because a lane codes its tiles in order (section
5.1). Tiles larger than the buffer can then keep fewer than L lanes busy.

The bound on coded tile size with at most one open tile a lane is listed below
for some stream counts.

========== ===================== =====================
Streams n  S at ``LANES`` = 4    S at ``LANES`` = 3
========== ===================== =====================
12         10 KB                 any
8          4.3 KB                6.9 KB
4          2.7 KB                3.1 KB
1          2.1 KB                2.2 KB
========== ===================== =====================

Tiles of at most 2 KB never stop on the buffer, whatever the stream count.
Finished tiles that wait for their stream also hold buffer space, which
lowers B by their size. The sustained workload uses tiles of well under 2 KB.
Larger tiles are a limit of the buffer size, and a bench run with tiles
larger than the buffer reports its lower figure.

7.2 Lane gaps
-------------

A lane loses cycles at each tile change (the tile end flush and the read-ahead
of the next tile's first states) and when the next tile's region is not yet
initialized. Initialization needs 32 cycles without a state write-back, that
is bypass or terminate bins, idle cycles or gaps, between a tile start and the
first bin of that tile. A tile of N bins with g cycles of gap at its change
keeps the lane busy N / (N + g) of the time, which is at least 15/16 for
N >= 15 g. The sustained workload uses tiles of a few hundred bins or more,
with bypass bins at a realistic share, and all 32 slots active.

8 Latency plan
==============

Each latency below is the same for every lane, because every path crosses the
same number of registers. The pair of partitions nearer the north edge and
the pair nearer the south edge get the same spine row register, and differ
only in wire length.

============ ================================================================= ====== =====
Path         Registers after the start                                         Cycles Bound
============ ================================================================= ====== =====
Bin word     steer, spine row, crossbar slice, partition input, region queue   5      5
Credit       partition credit, spine row, spine north, north-edge              4      5
Bitstream    second word read, partition output, spine row, spine south,       5      6
             south-edge
============ ================================================================= ====== =====

The bin word path starts at the north input register, the credit path at the
lane's dequeue register and the bitstream path at the first word read from
the buffer. The bitstream latency is counted with ``bs_tready`` at 1 and the
output skid buffer empty. The last register of every path into a partition is
in the spine, and the first register out of a partition is at its pins.

Each spine row registers the beats of both partitions of its pair and sends
one beat bus south, the OR of the two fields gated by their valid bits. The
merge asks for at most one beat a cycle in the whole farm, so at most one
field is valid in a cycle. The merged bus halves the spine tracks that beats
need between the rows and the south band, where four separate buses had
overflowed global routing at the drain pins of both pairs.

The partition port budgets follow from this: each partition input is
captured by a register at the pins and driven by a spine register, and each
output leaves a register at the pins for a spine register. The split of the
1.25 ns between the top's wire and the partition's pin path is given in
section 9.4.

9 Floorplan
===========

9.1 Top
-------

The die is a tall rectangle. The bin ports, the AXI4-Lite port, ``clk``,
``rst_n`` and the scan ports are on the north edge, the bitstream port on the
south edge, and nothing is on the east or west edges. The partitions stand
two on each side of a north-south spine. The west pair is placed R0 and the
east pair MY, so every instance faces the spine with the same pins and pin
order from north to south is the same in every instance.

.. code-block:: text

    north edge: bin ports, cfg, clk, rst_n, scan
    +------------------------------------------+
    | north band: ingress, scheduler, config,  |
    |             credit return                |
    +----------------+-------+-----------------+
    | NW (R0)        | spine | NE (MY)         |
    |  SRAMs  logic >| rows  |< logic  SRAMs   |
    +----------------+ slices+-----------------+  channel
    | SW (R0)        |       | SE (MY)         |
    |  SRAMs  logic >|       |< logic  SRAMs   |
    +----------------+-------+-----------------+
    | south band: tile queue, output merge     |
    +------------------------------------------+
    south edge: bitstream port

The spine and the channel between the north and south partitions are each at
most 10 um wide. The spine holds the crossbar slices and the spine row
registers, those of each pair beside that pair's pins. The north band holds the ingress, scheduler, configuration and
the credit return with its spine north and north-edge registers, and the
south band the tile queue SRAM and the merge. The credit return was first
planned in the spine, but with it there the repeaters of band-to-band nets
filled the spine's north end past 100% and placement could not be legalized.

The sizes as built are listed below. The bands are sized from their units'
cell area at 55%, and the partition is wider than planned because it holds
three lanes at 54% starting utilization.

================= ===================== =====================
Item              Plan                  Built
================= ===================== =====================
Die               168 x about 400 um    218.862 x 317.520 um
Partition         79 x 172 um           104.436 x 130.680 um
Spine             at most 10 um         9.990 um
Channel           at most 10 um         9.720 um
North band        16 um                 16.200 um
South band        24 um                 30.240 um
================= ===================== =====================

9.2 Partition
-------------

The partition is a rectangle sized from 54% starting utilization. Its lanes
are horizontal stripes of equal height, lane 0 at the north. Each stripe has
the 256x64 buffer at the outer (west) edge and the context regfile inside it,
both mirrored so that their pins face the lane logic. A strip of about 4 um
between them carries the buffer's nets and their hold buffers. The partition
routes on M1 to M5, with signal pins on M4 at the spine edge and power pins on
M5.

9.3 Routing of spine buses
--------------------------

Vertical spine buses use M7 over the spine and the partitions, with M5 and M3
in the spine for the taps to its registers. M6 carries the horizontal runs
from the bands. The partitions have no feedthrough.

9.4 Partition port budgets
--------------------------

The budgets are set in the partition's sign-off configuration and its SDC,
and derived there from the spine wire lengths.

10 Clock, scan and power
========================

10.1 Clock trees
----------------

The ``clk`` pin is at the centre of the north edge. The top builds one tree
with a trunk down the spine to the spine registers and the four partition
clock pins, which lie at mid-height on the spine side. Each partition's tree
is built inside it, and the top balances its spine registers to the latency
in the partition's timing view. The ``cfg_clk`` tree serves the north band
and is balanced to the ``clk`` arrival there. SRAM clock pins hang on the
register tree early enough to ease their 50 ps hold, and the SRAM wrappers
gate their clocks when idle.

10.2 Scan
---------

Every flop is a scan flop. Each partition has four chains ending at its scan
pins, and the top joins them into sixteen chains, each with a share of the
top's own flops. Chains are balanced and no longer than 2,000 flops. Clock
gates are ASAP7 ICG cells behind the ``ec_clock_gate`` wrapper, with the test
enable on ``scan_en``.

10.3 Power grid and drop
------------------------

M1 and M2 follow the rows at both levels. The partition has M3 and M5 straps,
and its M5 straps are its power pins. The top's M6 and M7 join the partition
pins and the spine grid to an M8 and M9 mesh, fed at bump sites about 35 um
apart for each rail. The 3% static drop is shared as 0.5% in the partition
and 2.5% at the top, because the drops of the two levels add. The drop
analysis adds 3 mW for each 256x64 SRAM, 2 mW for each 128x64 regfile and
2 mW for the queue SRAM to their Liberty power.

11 Budgets
==========

The planned budgets are listed below. Measured figures, with the run that
gave each, are in the run records.

================== ============================================================
Item               Plan
================== ============================================================
Cells              about 24,000 a partition and 15,000 in the top, 111,000 placed
SRAMs              8 a partition and 1 in the top, 33 in all
SLVT               at most 28% of cells, mostly in the coder loop
Spine and channel  at most 10 um each
Throughput         at least 15 of 16 lane-cycles coding under the sustained workload
================== ============================================================

``LANES`` is chosen, between 3 and 4, as the value whose placed cell count
comes nearest 111,000, from the trial synthesis and placement. No logic is
added or removed to reach a size.

12 Decisions from model checking
================================

The bin-port protocol and the tile pipeline were model-checked in Murphi at
reduced sizes (ec_farm protocol models, sections 2 to 5). The rules below were
settled there and are built into the RTL.

1. The six-tile limit of section 5.4 holds back the coder, never the context
   initializer. A limit on initialization would let a lane finish up to nine
   tiles and overflow the tile queue.
2. A tile counts as undrained until its final beat is requested, and its
   queue record is removed by that request.
3. A lane credit of a slot goes out before a held rejected credit of the same
   slot. A slot never gets two lane credits in one cycle.
4. The ingress closes a slot when it accepts the tile end. A slot has credits
   out while its outstanding count is not zero, held rejected credits
   included.
5. The farm is idle for a map load when no slot is open, the north input
   registers are empty and every outstanding count is zero. A word captured
   in the cycle that the map loads is steered by the new map.
6. A region released in one cycle is free to the scheduler from the next.
7. ``binP_credit`` is 0 while ``binP_ready`` is 0. Words captured between
   ``rst_n`` falling and ``binP_ready`` falling are cleared and return no
   credit, which the encoder's return to four credits a slot covers.
8. A tile that is the oldest of its stream but not of its lane's buffer
   stops when that buffer is full, until the older tile of the other stream
   drains. This cannot deadlock, because the globally oldest tile always
   drains.
