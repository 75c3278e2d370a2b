..
   ===========================================================================
   interface.rst  ec_farm ports, formats and registers
   ===========================================================================

=======================
ec_farm interface
=======================

1 Overview
==========

ec_farm receives binarized bins on four credit-based bin ports, codes them on
``4 x LANES`` lanes with the CABAC arithmetic coder of ITU-T H.265, and sends
each finished tile's bytes on one 128-bit AXI4-Stream port. Configuration and
counters are read and written over a 32-bit AXI4-Lite port. This document
gives everything that is seen at the ports of ``ec_farm`` and of the
partition ``ec_cluster``. Where two requests can meet on one address or
resource, the outcome is given here.

``LANES`` is the lanes per partition, set in the package ``ec_pkg``. The farm
has ``NUM_LANES = 4 x LANES`` lanes. Lane ``l`` sits in partition ``l / LANES``
(NW, SW, NE, SE for 0 to 3) at position ``l mod LANES``, counted from the north.

2 Clocks and resets
===================

The clocks and resets are listed in the table below.

============== ====== ========================================================
Port           Dir    Function
============== ====== ========================================================
``clk``        in     core clock, 800 MHz (1.25 ns)
``rst_n``      in     core reset, active low, synchronous to ``clk``
``cfg_clk``    in     AXI4-Lite clock, 400 MHz, rising edges on ``clk`` edges
``cfg_rst_n``  in     AXI4-Lite reset, active low, synchronous to ``cfg_clk``
============== ====== ========================================================

``cfg_clk`` is derived from the same source as ``clk`` and every rising edge of
``cfg_clk`` coincides with a rising edge of ``clk``. The design has no
asynchronous input and no synchronizer.

2.1 Reset lengths
-----------------

The minimum assertion lengths are given below. Shorter pulses leave the state
undefined.

============== ================================ ==============================
Reset          Minimum length                   Cleared
============== ================================ ==============================
``rst_n``      16 ``clk`` cycles                every ``clk`` register
``cfg_rst_n``  4 ``cfg_clk`` cycles (8 ``clk``) every ``cfg_clk`` register
============== ================================ ==============================

``rst_n`` is pipelined to the registers through at most six register stages,
and the lanes clear no SRAM. Sixteen cycles cover the pipeline with margin.
The two resets can be asserted alone or together, in any order.

2.2 Reset of one domain alone
-----------------------------

``rst_n`` alone clears every tile, word, credit and beat in flight, the slot
and region tables, the tile queue, the error flags and the counters.
``binP_ready`` and ``bs_tvalid`` are 0 from the second ``clk`` edge that
samples ``rst_n`` low, and a beat that was being offered ends without a
``tlast``. ``binP_ready`` is 1 again by the 16th edge after the first edge
that samples ``rst_n`` high. The AXI4-Lite port keeps working throughout, and
registers held in ``clk`` registers read their reset values while ``rst_n`` is
low. The requested lane map (``LANE_MAP``) is a ``cfg_clk`` register and keeps
its value. The active map is reset to the default and loaded from
``LANE_MAP`` before ``binP_ready`` rises.

``cfg_rst_n`` alone clears the AXI4-Lite slave and the ``cfg_clk`` registers:
``LANE_MAP`` returns to its default, and an access in progress is abandoned.
``cfg_rst_n`` is sampled at ``cfg_clk`` edges. From the first edge that samples
it low until the second edge that samples it high, ``cfg_awready``,
``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` are 0 and the
slave takes nothing. A handshake that falls on that first edge is discarded,
as it is by a master that the same reset clears. A write whose handshakes fell
before that edge, and which has had no response, may or may not take effect.
The handshake outputs are registers, because the port budgets leave no time
for logic between a ``cfg_`` input and a ``cfg_`` output. Coding, credits and
the bitstream port are not affected, and the active lane map is not changed
until the farm is idle (section 6.3).

3 Ports
=======

All ports of ``ec_farm`` are listed below. Every output is driven by a
register, and every input is captured by a register before any logic, except
``bs_tready``, which also feeds the output skid buffer's enable, and the
AXI4-Lite handshakes.

====================== ====== ====== ======= ======= ===========================
Port                   Dir    Width  Edge    Clock   Function
====================== ====== ====== ======= ======= ===========================
``binP_valid``         in     1      north   clk     word valid, P = 0 to 3
``binP_data``          in     64     north   clk     bin word (section 4.1)
``binP_credit``        out    8      north   clk     one credit of slot s on bit s
``binP_ready``         out    1      north   clk     port accepts words
``bs_tvalid``          out    1      south   clk     AXI4-Stream valid
``bs_tready``          in     1      south   clk     AXI4-Stream ready
``bs_tdata``           out    128    south   clk     bitstream bytes, byte k on bits 8k+7:8k
``bs_tkeep``           out    16     south   clk     byte k valid on bit k
``bs_tlast``           out    1      south   clk     last beat of a tile
``bs_tid``             out    4      south   clk     stream of the tile, 0 to 11
``cfg_aw*``            in/out        north   cfg_clk ``awvalid``, ``awready``, ``awaddr[11:0]``
``cfg_w*``             in/out        north   cfg_clk ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
``cfg_b*``             in/out        north   cfg_clk ``bvalid``, ``bready``, ``bresp[1:0]``
``cfg_ar*``            in/out        north   cfg_clk ``arvalid``, ``arready``, ``araddr[11:0]``
``cfg_r*``             in/out        north   cfg_clk ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
``scan_en``            in     1      north   clk     scan shift enable, 0 in function
``scan_in``            in     16     north   clk     scan chain inputs
``scan_out``           out    16     north   clk     scan chain outputs
====================== ====== ====== ======= ======= ===========================

``scan_out`` is 0 in the RTL. Scan chains are stitched after synthesis, and
the chains of each partition are joined into the top chains.

4 Bin ports
===========

4.1 Word format
---------------

A bin word is 64 bits. Bits 63:62 give its kind and bits 61:59 its slot.

======= ========= =============================================================
Bits    Field     Meaning
======= ========= =============================================================
63:62   kind      0 bins, 1 tile start, 2 tile end, 3 reserved (rejected)
61:59   slot      slot of the port, 0 to 7
======= ========= =============================================================

A bins word carries one to four bins. Bin ``i`` occupies bits
``12i+11 : 12i`` and is coded before bin ``i+1``.

=============== ========= =====================================================
Bits            Field     Meaning
=============== ========= =====================================================
49:48           count     number of bins minus 1
12i+11 : 12i+10 mode      0 context, 1 bypass, 2 terminate, 3 reserved
12i+8           value     bin value
12i+7 : 12i     context   context index, 0 to 255 (context bins only)
=============== ========= =====================================================

Bits 58:50 and ``12i+9`` are ignored. Fields of bins beyond ``count`` are
ignored, a reserved mode among them too.

A tile start word opens a tile on its slot.

======= ========== ============================================================
Bits    Field      Meaning
======= ========== ============================================================
19:16   stream     output stream, 0 to 11
13:8    slice_qp   SliceQpY, 0 to 51
1:0     init_type  initType of the standard's context tables, 0 to 2
======= ========== ============================================================

A tile end word closes the tile on its slot and carries no field. All other
bits of tile start and tile end words are ignored.

4.2 Tile coding
---------------

A tile's bins are coded in arrival order by the arithmetic coder of
ITU-T H.265, clause 9.3.4.3 (the decoding process it inverts), in the byte
oriented form with carry propagation of the standard's informative encoder:

* The tile start initializes all 256 contexts of the tile from ``init_type``
  and ``slice_qp`` by clause 9.3.2.2. The context index map and the initValue
  of every index are given by the farm's context table (section 4.5).
* A context bin uses and updates the state of its context index.
* A bypass bin is coded with equal probability.
* A terminate bin is coded with ``ivlCurrRange`` reduced by 2. A terminate
  bin of value 1 before the tile end sets the range to 2 and renormalizes, as
  the standard's encoder does before its flush, and coding goes on without a
  flush.
* The tile end word codes one terminate bin of value 1, flushes the coder,
  writes a 1 bit and pads with 0 bits to a byte boundary (clause 9.3.2.5 and
  ``byte_alignment()`` of clause 7.3.2.12).

The reference model ``model/ec_model.py`` computes the bytes of every tile.

4.3 Protocol
------------

Each port has 8 slots, and the encoder keeps one credit counter of four words
for each slot. A word uses one credit of its slot. A pulse on ``binP_credit[s]``
returns one credit of slot s. The rules are listed below.

1. The encoder sends a word only while ``binP_ready`` is 1 and its slot has a
   credit. Words that arrive while ``binP_ready`` is 0 are ignored and return
   no credit. ``binP_ready`` is 0 while the core logic is in reset or
   clearing. While it is 0 the encoder holds four credits a slot.
2. A slot carries one tile at a time: a tile start, then bins words, then a
   tile end.
3. A slot may send a tile start only after every credit of its previous tile
   has returned.
4. Every word that is accepted while ``binP_ready`` is 1 returns exactly one
   credit, including a rejected word (section 4.4).
5. A credit returns when the word leaves its lane's region queue: a tile start
   when its context initialization begins, a bins word when its first bin is
   taken by the coder, and a tile end when the tile's final bytes are written
   to the buffer.
6. A tile's order in its stream is the order in which its tile start reaches
   the scheduler. Tile starts on several ports in one cycle are ordered by
   port number, port 0 first.

A credit pulse is one cycle long, and a slot gets at most one pulse a cycle.
Two credits of one slot that fall in one cycle are sent in consecutive
cycles, so none is lost.

4.4 Rejected words
------------------

A word is rejected, returns its credit and sets a flag in ``ERROR`` in the
cases below. A rejected word has no other effect.

=============================================================== ==============
Case                                                            ERROR flag
=============================================================== ==============
kind 3                                                          ``bad_word``
bins word with a bin of mode 3 within ``count``                 ``bad_word``
tile start with stream above 11, slice_qp above 51, init_type 3 ``bad_word``
tile start on a slot with a tile open, or with credits out      ``slot_state``
bins or tile end word on a slot with no tile open               ``slot_state``
a fifth word of a slot while four are out                       ``overflow``
=============================================================== ==============

The checks are made in the order of the table and only the first matching
flag is set.

4.5 Context table
-----------------

Context indices follow the order of the syntax elements in Table 9-4 of
ITU-T H.265, with each element's contexts for one initType in ctxInc order.
The initValues are those of Tables 9-5 to 9-37. Indices after the last
element use initValue 154. The list is generated from ``model/ec_tables.py``.

4.6 Lane assignment
-------------------

Every lane is bound to one port by the active lane map. A tile start is given
to the lane of its port that has a free context region and the fewest regions
in use, the lowest lane number first among equals. Each lane has four
regions, so a port needs at least two lanes for its eight slots, and the
lane map only accepts maps that give every port at least two lanes.

4.7 Throughput rules
--------------------

A lane codes one bin a cycle. It starts no new tile while it holds six tiles
whose final beat has not been requested. A tile that is not the oldest
undrained tile of its stream stops when its lane's 2 KB buffer is full. A tile
whose words stop holds back the later tiles of its lane and, through stream
order, tiles of other lanes and streams, so one waiting tile can stop the farm
until its words come. The tile sizes and stream counts that keep 15 of every
16 lane-cycles coding are derived in the ec_farm specification, section 7.

5 Bitstream port
================

``bs_`` is an AXI4-Stream master. A beat holds up to 16 bytes of one tile,
byte 0 of the beat on ``bs_tdata[7:0]``. ``bs_tkeep`` is all ones on every
beat but a tile's last, where it holds the low ``n`` bits for ``n`` bytes.
``bs_tlast`` marks the last beat of each tile, and ``bs_tid`` gives the
tile's stream.

Beats of different streams may interleave. Within one stream, tiles come in
their stream order and each tile's beats in byte order. A tile may be sent
while it is still being coded, when it is the oldest undrained tile of its
stream.

``bs_tvalid`` stays 1 with ``bs_tdata``, ``bs_tkeep``, ``bs_tlast`` and
``bs_tid`` unchanged until ``bs_tready`` is 1. Bytes of ``bs_tdata`` outside
``bs_tkeep`` are undefined. A reset of ``clk`` ends the transfer at once.

6 Registers
===========

6.1 Access
----------

The AXI4-Lite slave holds one write and one read at a time. Its ready outputs
are registered and do not wait for a valid. ``cfg_awready`` is 1 while no
write address is held, ``cfg_wready`` while no write data is held, and both are
0 while a write response is outstanding. ``cfg_arready`` is 1 while no read is
held or answered. The write address and data may arrive in either order or
together. A write is performed, and ``cfg_bvalid`` rises, at the first
``cfg_clk`` edge after the later of its two handshakes. A held read is answered
with ``cfg_rvalid`` at the first edge after its handshake, unless a complete
write is held, which goes first. So when a write and a read are offered in
one cycle, the write is performed first and the read returns the value after
the write. Responses are OKAY unless stated below. ``cfg_wstrb`` selects the
bytes written. The following return SLVERR and have no effect: an address
with bits 1:0 not 0, a write to a read-only or unused address, a read of an
unused address (data 0), and a ``LANE_MAP`` write refused as in section 6.3.

6.2 Register map
----------------

The registers are listed in the table below.

========= ================ ====== ============ =================================
Address   Name             Access Reset        Function
========= ================ ====== ============ =================================
0x000     ``ID``           RO     0xEC01_0000  bits 15:8 NUM_LANES, 7:0 LANES
0x004     ``STATUS``       RO     0            0 core ready, 1 idle, 2 map pending
0x008     ``LANE_MAP``     RW     0xE4E4_E4E4  bits 2l+1:2l, port of lane l
0x00C     ``ACTIVE_MAP``   RO     0xE4E4_E4E4  map in use
0x010     ``ERROR``        RW1C   0            bit P ``bad_word``, 4+P ``slot_state``, 8+P ``overflow``
0x014     ``SNAPSHOT``     RW     0            write bit 0 = 1 to capture; reads 1 while pending
0x018     ``CYCLES``       RO     0            captured cycle count
0x01C     ``TILES``        RO     0            captured count of tiles sent
0x040+4l  ``LANE_BINS``    RO     0            captured bins coded by lane l
========= ================ ====== ============ =================================

``STATUS.idle`` is 1 when the farm is idle in the sense of section 6.3 and
the tile queue holds no record, that is every tile has had its last beat
requested. ``STATUS.ready`` follows ``binP_ready``.

``ID`` reads 0xEC01_0C03 at ``LANES`` = 3, the size built, and 0xEC01_1004 at
``LANES`` = 4. At ``LANES`` = 3 the bits of lanes 12 to 15 in the maps read 0
and are ignored on write, so the map registers reset to 0x00E4_E4E4, and
``LANE_BINS`` has 12 registers.

6.3 Lane map
------------

``LANE_MAP`` holds the requested map. A write is merged with the current
value by ``cfg_wstrb``. If the result gives any port fewer than two lanes,
the write is refused with SLVERR and the register keeps its value.

The active map is held in ``clk`` registers and reset only by ``rst_n``. It is
loaded from ``LANE_MAP`` in a cycle when the farm is idle: no tile is open, no
word or credit is in flight, and no rejected credit is pending.
``STATUS.map_pending`` is 1 while the two differ. A map write while tiles are
open therefore takes effect only once they have all been drained of their
credits, and a ``cfg_rst_n`` alone cannot change the map under live words.

6.4 Counters
------------

``LANE_BINS[l]`` counts the bins of bins words that lane l has coded. The
terminate bin that a tile end codes is not counted. ``TILES`` counts tiles
whose last beat has been sent. These and ``CYCLES`` are 32-bit ``clk``
counters that wrap, and are read through a snapshot. A write of 1 to
``SNAPSHOT`` bit 0 copies all of them at one ``clk`` edge, and ``SNAPSHOT``
bit 0 reads 1 until the copy is made. The copy holds every counter as it stood
after the ``clk`` edge that performs the write (the edge at which
``cfg_bvalid`` rises). ``CYCLES`` is then the number of ``clk`` edges after the
first edge that samples ``rst_n`` high, up to and including that edge. A read
that follows the write's response returns the new snapshot. ``rst_n`` also
clears the captured copies, so the counter registers read 0 after it until the
next ``SNAPSHOT`` write.

6.5 Error flags
---------------

An ``ERROR`` flag is set by a rejected word and stays set until software
writes 1 to it. A flag that is set and cleared in the same cycle stays set.

7 Partition ``ec_cluster``
==========================

7.1 Ports
---------

Each bus holds ``LANES`` fields, lane 0 (the northmost) in the low bits. Every
input is captured by a register at the pins and every output is driven by a
register at the pins.

======================= ====== ============ ======================================
Port                    Dir    Width        Function
======================= ====== ============ ======================================
``clk``                 in     1            core clock
``rst_n``               in     1            core reset, already pipelined by the top
``word_valid``          in     LANES        a word for the lane
``word_data``           in     64 LANES     the bin word
``word_region``         in     2 LANES      its context region
``drain_request``       in     LANES        read one beat of the oldest undrained tile
``credit_slot``         out    8 LANES      one credit of slot s, bit 8l+s
``tile_release``        out    LANES        a region is released
``tile_region``         out    2 LANES      the region released
``drain_ready``         out    LANES        a beat of the oldest undrained tile is ready
``drain_final``         out    LANES        that beat is the tile's last
``drain_stream``        out    4 LANES      stream of the oldest undrained tile
``drain_valid``         out    1            beat valid, one partition bus
``drain_data``          out    128          beat bytes
``drain_last``          out    1            last beat of its tile
``drain_bytes``         out    4            bytes in the beat minus 1
``drain_tid``           out    4            stream of the beat
``status_busy``         out    LANES        lane coded a bin
``scan_en``             in     1            scan shift enable
``scan_in``             in     4            scan chain inputs
``scan_out``            out    4            scan chain outputs
======================= ====== ============ ======================================

7.2 Timing at the pins
----------------------

Cycle numbers below count ``clk`` edges after the edge at which the input
register at the pins captures a value.

=================================== ===========================================
Event                               Edge
=================================== ===========================================
word in its region queue            1
``drain_valid`` beat at the pins    3 after ``drain_request`` is captured
``drain_ready``, ``drain_final``    1, reflecting every captured request
=================================== ===========================================

A credit appears at the ``credit_slot`` pins one edge after its word leaves
the region queue, and a ``tile_release`` in the same edge as the tile end's
credit. The top sends a ``drain_request`` to a lane only when the lane
reports ``drain_ready``, and at most one request every second cycle to one
lane. Requests to different lanes of a partition never produce two beats in
one cycle, because the top issues at most one request a cycle in the farm.
