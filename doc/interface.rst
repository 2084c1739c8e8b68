Relayout engine interface
=========================

This document gives everything that is seen at the ports of relayout_engine
and of its slice, relayout_slice: the ports, the descriptor and metadata
formats, the register map, the fabric lane protocol, resets, and the outcome
wherever two requests can meet on one address or resource. The function itself
(encodings, tiling modes, conversion rules) is in the specification.

All buses are little-endian. Bit 0 of a 128-bit word is bit 0 of its lowest
byte. Addresses are byte addresses, and a fabric address names a 16 B word,
so its ports carry bits 47 to 4.

Engine ports
------------

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 4 fF. Budgets count
from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 8 52

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - Core and fabric clock, 1.1 GHz (909 ps)
   * - rst_n
     - in
     - 1
     -
     - Core reset, active low, asynchronous at the pin
   * - axil_clk
     - in
     - 1
     -
     - AXI4-Lite clock, clk divided by two outside the engine
   * - axil_rst_n
     - in
     - 1
     -
     - AXI reset, active low, asynchronous at the pin
   * - fab_rq_valid, fab_rq_ready
     - out, in
     - 1, 1
     - clk
     - Read request handshake
   * - fab_rq_addr
     - out
     - 44
     - clk
     - Read address, bits 47 to 4
   * - fab_rq_len
     - out
     - 5
     - clk
     - Beats minus one (1 to 32 beats)
   * - fab_rq_lane
     - out
     - 3
     - clk
     - Lane that returns the data
   * - fab_rd_valid, fab_rd_ready
     - in, out
     - 8, 8
     - clk
     - Read return handshake, one pair a lane
   * - fab_rd_data
     - in
     - 1024
     - clk
     - Read data, lane s on bits 128s+127 to 128s
   * - fab_wq_valid, fab_wq_ready
     - out, in
     - 1, 1
     - clk
     - Write request handshake
   * - fab_wq_addr, fab_wq_len, fab_wq_lane
     - out
     - 44, 5, 3
     - clk
     - Write address, beats minus one, lane
   * - fab_wr_valid, fab_wr_ready
     - out, in
     - 8, 8
     - clk
     - Write data handshake, one pair a lane
   * - fab_wr_data
     - out
     - 1024
     - clk
     - Write data, lane s on bits 128s+127 to 128s
   * - fab_wr_strb
     - out
     - 128
     - clk
     - Byte enables, lane s on bits 16s+15 to 16s
   * - fab_wb_valid
     - in
     - 8
     - clk
     - One pulse for each finished write request of a lane
   * - desc_valid, desc_ready
     - in, out
     - 1, 1
     - clk
     - Descriptor handshake
   * - desc_data
     - in
     - 128
     - clk
     - Descriptor
   * - axil_awvalid, axil_awready, axil_awaddr
     - in, out, in
     - 1, 1, 12
     - axil_clk
     - AXI4-Lite write address
   * - axil_wvalid, axil_wready, axil_wdata, axil_wstrb
     - in, out, in, in
     - 1, 1, 32, 4
     - axil_clk
     - AXI4-Lite write data
   * - axil_bvalid, axil_bready, axil_bresp
     - out, in, out
     - 1, 1, 2
     - axil_clk
     - AXI4-Lite write response
   * - axil_arvalid, axil_arready, axil_araddr
     - in, out, in
     - 1, 1, 12
     - axil_clk
     - AXI4-Lite read address
   * - axil_rvalid, axil_rready, axil_rdata, axil_rresp
     - out, in, out, out
     - 1, 1, 32, 2
     - axil_clk
     - AXI4-Lite read data
   * - irq
     - out
     - 1
     - axil_clk
     - Interrupt, active high, from a register on axil_clk
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 80, 80
     - clk, axil_clk
     - Scan chains (see below)

Scan chains 0 to 63 are the slices' own: chain 8s+c is chain c of slice s.
Chains 64 to 78 hold the top's clk registers and chain 79 its axil_clk
registers. Until the chains are stitched, the RTL ties every scan_out low.

Descriptor
----------

A descriptor converts a run of consecutive tiles of one source surface into
the same tiles of one destination surface. A surface is 64 KiB aligned. Its
metadata array starts at the surface base, with one 32-bit word a tile (tile t
at base + 4t), and its data area lies above it.

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - bits
     - field
     - meaning
   * - 31:0
     - src_base
     - Source surface base, address bits 47 to 16
   * - 63:32
     - dst_base
     - Destination surface base, address bits 47 to 16
   * - 83:64
     - first_tile
     - Index of the first tile
   * - 88:84
     - src_format
     - Source format (below)
   * - 93:89
     - dst_format
     - Destination format
   * - 94
     - continue
     - 1: the first tile's destination offset is the previous descriptor's
       final offset. 0: it is dst_start times 256
   * - 95
     - wait
     - 1: the descriptor is not started until every earlier descriptor has
       finished, write responses included
   * - 111:96
     - tile_count
     - Number of tiles, 1 to 65,535
   * - 127:112
     - dst_start
     - Start of the destination data area in 4 KiB units above dst_base,
       used when continue is 0

A format is five bits:

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - bits
     - field
     - values
   * - 1:0
     - samples
     - 0: 2x, 1: 4x, 2: 8x, 3: reserved
   * - 2
     - encoding
     - 0: packed (pointer width from the fragment count), 1: fixed (pointer
       width from the sample count)
   * - 4:3
     - tiling
     - 0: rows, 1: quads, 2: blocks, 3: reserved

A descriptor with a reserved samples or tiling code in either format, a
tile_count of 0, or first_tile + tile_count above 2^20, is dropped without any
fabric access, and STATUS.DESC_ERR is set. It is dropped when it reaches the
head of the queue while CTRL.ENABLE is 1, whatever its wait bit. A dropped
descriptor does not count in DONE_COUNT and leaves the running destination
offset unchanged.

Metadata word
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - bits
     - field
     - meaning
   * - 23:0
     - offset
     - Start of the tile's data in 16 B units above the surface base
   * - 26:24
     - count
     - Fragment count minus one
   * - 28:27
     - code
     - 0: compressed. 1: uniform (every pixel holds one fragment). 2, 3:
       reserved
   * - 31:29
     -
     - Reserved, written 0 and ignored on read

The base revision writes code 0. A source word with code 2 or 3, or with a
fragment count above its sample count, sets STATUS.META_ERR. The tile is
still converted as its fields say, so later tiles keep their places. Code 1
is read as code 0.

Codes in the respin
~~~~~~~~~~~~~~~~~~~

The metal respin writes code 1 into the destination word of every tile whose
pixels each hold one fragment, which is every tile whose count field is 0,
in every sample count (2x, 4x and 8x) and both encodings. It writes code 0
into the word of every other tile. Whether a tile is uniform follows from
the destination alone (specification, Respin), so a source with several
fragments can give a uniform tile. Reading is as in the base revision: a
source word's code 1 is read as code 0, its count field gives the
fragments, and code 1 with a count above 0 is not flagged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - destination tile
     - base revision
     - respin
   * - one fragment (count 0)
     - code 0
     - code 1
   * - two or more fragments
     - code 0
     - code 0

Register map
------------

Registers are 32 bits wide and live in the core domain. Address bits 1 and 0
are ignored. A read of an unmapped address returns 0, and a write to one is
ignored, both with OKAY. Bits that the table does not name read 0, and writes
to them are ignored. Writes honour axil_wstrb byte by byte.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 12 52

   * - address
     - register
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5352_0100
     - Block identifier and revision
   * - 0x004
     - CTRL
     - RW
     - 0
     - Bit 0 ENABLE: descriptors are started only while it is 1. Clearing it
       lets started descriptors finish
   * - 0x008
     - STATUS
     - W1C, RO
     - 0
     - Bit 0 DONE, bit 1 DESC_ERR, bit 2 META_ERR, bit 3 PTR_ERR (sticky,
       write 1 to clear). Bit 8 BUSY (RO). Bits 19:16 QUEUE_LEVEL (RO,
       descriptors waiting, 0 to 8)
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 3:0 enable the interrupt for STATUS bits 3:0
   * - 0x010
     - DONE_COUNT
     - RO
     - 0
     - Descriptors finished since reset, modulo 2^32
   * - 0x014
     - DST_OFFSET
     - RO
     - 0
     - Running destination offset (bits 23:0), in 16 B units: the end of the
       last tile granted, or dst_start x 256 once a descriptor with
       continue = 0 has reached the allocator

A descriptor finishes when all its data and metadata writes have been
answered on fab_wb_valid, and descriptors finish in the order in which they
were accepted. DONE is set, and DONE_COUNT counts a descriptor, at most 16 clk
cycles after its last write response or after the descriptor before it was
counted, whichever is later. BUSY reads 1 from two clk cycles after a
descriptor's handshake and stays 1 while a descriptor waits in the queue or
has tiles in flight. DESC_ERR is set before any later descriptor makes its
first fabric request. irq is 1 while any STATUS bit 3:0 is set with its
IRQ_ENABLE bit, and follows STATUS within one axil_clk cycle.

META_ERR and PTR_ERR are held in the slices under one clear. Writing 1 to
either bit clears both. PTR_ERR (a sample pointer beyond the source tile's
fragment count) is reserved in the base revision and reads 0. Such pointers
are read as fragment 0.

In the respin PTR_ERR is set when a slice decodes a tile of a run with a
sample pointer at or beyond the tile's fragment count, in any sample of any
pixel. It is set before the descriptor that holds the tile finishes, never
before the word of the mask that holds the pointer has been read, and it
stays set while the traffic goes on, until a write of 1 to bit 2 or bit 3 or
a reset of rst_n clears it. The tile and the tiles after it are converted as
in the base revision. IRQ_ENABLE bit 3 enables the interrupt for it. ID
reads 0x5352_0100 in both revisions.

Fabric lanes
------------

The fabric port has eight lanes of 16 B, one for each slice, under one request
channel in each direction. A transfer takes place on a rising edge of clk
where valid and ready are both 1. Once fab_rq_valid, fab_wq_valid or a lane's
fab_wr_valid is 1, it stays 1 with its payload unchanged until the transfer,
except in a core reset.

Reads. A request names a 16 B aligned address, a length of 1 to 32 beats and
a lane. The hub returns the beats on that lane in ascending address order, and
the requests of one lane in the order in which they were accepted. The engine
holds fab_rd_ready high, except while the core is in reset, because every
slice reserves room for each beat that it requests.

Writes. A request names an address, a length and a lane. Its beats move on
that lane with their byte enables, and the hub matches the beats of a lane to
that lane's requests in order. A beat may reach the port before or after its
request. The hub pulses fab_wb_valid of the lane for one cycle when the last
beat of a request has been written, in request order. The hub may hold
fab_wr_ready low on any lane for any time.

Each fabric bit is registered beside its pin. fab_coll holds four beats of
each write lane, so a lane keeps one beat a cycle while its ready is high and
loses nothing when it drops. A slice parks the two words that it has read
ahead when its credits run out, so after a stall of any length its lane sends
a beat in every cycle from the one in which ready rises until it has sent the
converted tiles whose bases it holds.

Hub interface table
-------------------

The hub abuts the south edge, and its pin order interleaves the lanes. From
west to east the edge holds sixteen groups, one for each byte b of a lane
(b = 0 to 15). Each group lists, for slice 0 to 7 in turn, the slice's read
byte, write byte and write strobe of byte b. The request, response and
handshake pins and clk sit together in the middle, between groups 7 and 8.
flow/pin_order.py reads this table and writes the south-edge order.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - position
     - group
     - pins, west to east
   * - 1 to 8
     - byte b = 0 to 7
     - for s = 0 to 7: fab_rd_data[128s+8b+7 : 128s+8b],
       fab_wr_data[128s+8b+7 : 128s+8b], fab_wr_strb[16s+b]
   * - 9
     - middle
     - fab_rd_valid[7:0], fab_rd_ready[7:0], fab_rq_valid, fab_rq_ready,
       fab_rq_addr, fab_rq_len, fab_rq_lane, clk, fab_wq_valid,
       fab_wq_ready, fab_wq_addr, fab_wq_len, fab_wq_lane,
       fab_wr_valid[7:0], fab_wr_ready[7:0], fab_wb_valid[7:0]
   * - 10 to 17
     - byte b = 8 to 15
     - as for bytes 0 to 7

The descriptor, AXI4-Lite, reset, axil_clk, irq and scan pins are on the west
edge.

Resets
------

rst_n and axil_rst_n are the only asynchronous inputs. Each domain has one
reset wrapper, reset_chain: two synchronizer flops followed by three chain
flops. The domain's logic is reset from the last chain flop, and every flop
has a synchronous reset or none. Each port drops its ready and valid outputs
while any chain flop of its domain is asserted, so it stops accepting before
the logic enters reset and starts again in the cycle after the logic has left
it. The slices get the core's logic reset from the top, registered once more
beside each slice.

Each reset must be held low for at least four cycles of its running clock.
A shorter rst_n pulse can release the top's fabric collector before the
slices, which see the reset two registers later, and leave fab_wr_valid
unknown in simulation.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - outcome
   * - rst_n alone
     - The core domain returns to idle: the queue, the dispatcher, the
       allocator (running offset 0), the registers and all eight slices.
       STATUS reads 0 afterwards, META_ERR and PTR_ERR included, since the
       slices hold them. Descriptors and tiles in flight are dropped. The hub's side of the
       fabric port is reset too and drops this engine's outstanding reads,
       open write bursts and pending responses. The AXI front keeps its
       state, samples the core chain on axil_clk, so awready, wready and
       arready fall at the first axil_clk edge after the first core chain
       flop asserts and rise at the first axil_clk edge after the chain has
       released. An access that it accepts after rst_n falls, or holds across
       the reset, is answered with SLVERR without being performed.
   * - axil_rst_n alone
     - The AXI front returns to idle and drops an access that it holds. A
       register access already passed to the core completes in the core, and
       its response is lost. The core domain and its traffic go on, and the
       registers keep their values, so a STATUS bit that is set (PTR_ERR in
       the respin among them) stays set. irq, a register of the AXI front,
       is low during the reset and follows STATUS again within one axil_clk
       cycle after the front has left it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - Two or more slices request the read or write channel in one cycle
     - Round-robin arbitration, one grant a cycle. Each waiting slice is
       granted within eight requests. The order between slices is otherwise
       free, and data of one lane keeps its request order.
   * - AXI read and write pending together while the front is idle
     - The write is performed first, then the read, so the read returns the
       written value.
   * - AXI write address and data arrive in different cycles
     - The front holds the first until the other arrives. One access is
       handled at a time.
   * - A STATUS bit is set in the cycle in which a write of 1 clears it
     - The bit stays set. For META_ERR and PTR_ERR the clear takes effect in
       each slice two clk cycles after the register write, and an error in
       the same cycle as the clear at the slice stays set.
   * - A descriptor is offered to a full queue
     - desc_ready is 0 and the descriptor is held by the sender; none is lost
       or taken twice.
   * - An AXI access in the cycle in which a core reset starts
     - As given for rst_n alone under Resets.
   * - An AXI access or a descriptor in the first cycle after a reset ends
     - Accepted and performed normally.
   * - A legal descriptor with wait = 1 behind unfinished descriptors
     - It stays at the head of the queue until every earlier descriptor has
       finished. Later descriptors wait behind it.
   * - Two descriptors on one destination without wait
     - Their reads and writes may overlap in any order. Software sets wait on
       a descriptor that reads what an earlier one writes.

Slice ports
-----------

The slice's ports are registered at its pins, except the clock, and all are
on its south edge. rst_n is synchronous at the slice level.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - Core clock
   * - rst_n
     - in
     - 1
     - Logic reset from the top, active low, synchronous
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 8, 8
     - Scan shift enable and eight chains
   * - run_valid, run_ready
     - in, out
     - 1, 1
     - Run handshake from the dispatcher. run_ready is 1 while fewer than
       two held runs have not yet requested their metadata read and fewer
       than four have not both requested their metadata write and started
       converting their last tile, a run being counted as taken in every
       cycle in which run_ready is 1, so with one run waiting it may alternate
   * - run_data
     - in
     - 98
     - Run (below)
   * - run_done, run_done_tag
     - out
     - 1, 2
     - One-cycle pulse when the last write response of a run has returned,
       with the run's tag. Runs finish in the order in which they came
   * - size_valid, size_words
     - out
     - 1, 7
     - One-cycle pulse with a tile's compacted size in 16 B words, in tile
       order. At most eight sizes are outstanding without a base
   * - base_valid, base_offset
     - in
     - 1, 24
     - One-cycle pulse with the base of the oldest outstanding size, in 16 B
       units above dst_base. It may come in any cycle after the size pulse
       that it answers
   * - rq_valid, rq_ready
     - out, in
     - 1, 1
     - Read request handshake
   * - rq_addr, rq_len
     - out
     - 44, 5
     - Read address bits 47 to 4, beats minus one
   * - rd_valid, rd_data
     - in
     - 1, 128
     - Read return beat of this slice's lane, never back-pressured
   * - wq_valid, wq_ready
     - out, in
     - 1, 1
     - Write request handshake
   * - wq_addr, wq_len
     - out
     - 44, 5
     - Write address bits 47 to 4, beats minus one
   * - wr_valid, wr_data, wr_strb
     - out
     - 1, 128, 16
     - Write beat to fab_coll, sent only against a credit
   * - wr_credit
     - in
     - 1
     - One-cycle pulse when fab_coll frees one of the lane's four entries.
       The slice starts with four credits
   * - wb_valid
     - in
     - 1
     - One-cycle pulse for each finished write request of the lane
   * - stat_clear
     - in
     - 1
     - Clears the sticky status bits
   * - stat_meta_err
     - out
     - 1
     - Sticky: a source metadata word was illegal
   * - stat_ptr_err
     - out
     - 1
     - Sticky: a decoded sample pointer was at or beyond its tile's fragment
       count (respin). The base revision drives it from a kept tie cell
   * - idle
     - out
     - 1
     - No run is held and no tile is in flight

The run word carries one group of four tiles or part of it:

.. list-table::
   :header-rows: 1
   :widths: 15 18 67

   * - bits
     - field
     - meaning
   * - 31:0
     - src_base
     - Source surface base, address bits 47 to 16
   * - 63:32
     - dst_base
     - Destination surface base, address bits 47 to 16
   * - 68:64
     - src_format
     - Source format
   * - 73:69
     - dst_format
     - Destination format
   * - 91:74
     - group
     - Tile index divided by four
   * - 93:92
     - first
     - First tile of the group in the run (0 to 3)
   * - 95:94
     - last
     - Last tile of the group in the run (first to 3)
   * - 97:96
     - tag
     - Descriptor tag, returned on run_done_tag
