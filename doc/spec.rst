Hualien-SRE relayout engine specification
=========================================

The relayout engine converts compressed MSAA color surfaces from one layout to
another, one 8x4-pixel tile at a time, without expanding samples. It sits in
the copy front end of a client GPU, which carries two of them. It converts
between the fragment-mask encodings, the sample counts (2x, 4x, 8x) and the
tiling modes defined below, keeps only the fragments that some sample still
points at, and packs the destination tiles one after another.

Software hands the engine descriptors on a 128-bit port. Each names a source
and a destination surface and a run of tiles. The top splits a descriptor
into groups of four tiles and hands each group to one of eight identical
slices, which read the tiles through their own lane of the memory fabric,
convert them and write them back through the same lane. The ports, the
descriptor, the metadata word and the registers are specified in the interface
document.

Surfaces and tiles
------------------

Color is 32 bits a fragment. A tile holds 32 pixels, and each pixel of an Sx
surface has S samples, each of which points at one of the pixel's fragments.
A tile with F fragments keeps F fragment planes. Plane k holds fragment k of
every pixel: 128 B, or eight 128-bit words of four pixels each.

A surface is a metadata array, one 32-bit word a tile at the surface base,
and a data area. A tile's data is its fragment mask, padded to whole 16 B
words, followed by its F planes. The metadata word gives the data's offset in
16 B units above the surface base and the fragment count, so any tile can be
read without the ones before it. Within an aligned group of four tiles the
data is packed: tile t+1 starts where tile t ends. The engine reads a group's
source data as one span from the first tile's offset, so a source whose group
is not packed is outside this specification.

Tiling modes
------------

A tiling mode fixes which pixel sits at each pixel index p = 4w + i, where w
(0 to 7) is the word within a plane and i (0 to 3) is the 32-bit slot within
the word. x runs from 0 to 7 and y from 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - code
     - mode
     - pixel of word w, slot i
   * - 0
     - rows
     - x = 4 (w mod 2) + i, y = w / 2
   * - 1
     - quads
     - x = 2 (w mod 4) + (i mod 2), y = 2 (w / 4) + i / 2
   * - 2
     - blocks
     - x = 4 (w / 2 mod 2) + i, y = 2 (w / 4) + w mod 2

Each 4x2-pixel block (x from 4bx, y from 2by) fills exactly two whole words
in every mode. In rows these are words 4by + bx and 4by + bx + 2, in quads
4by + 2bx and 4by + 2bx + 1, and in blocks 4by + 2bx and 4by + 2bx + 1. The
crossbar can therefore convert one block at a time between any two modes,
reading two words of each source plane and writing two of each destination
plane.

Fragment masks
--------------

The mask holds one pointer for every sample, pixel by pixel in pixel-index
order and sample by sample within a pixel. Sample j of pixel p sits at bit
(pS + j)W of the mask, least significant bit first. Bit n of the mask is bit
n mod 128 of mask word n / 128. Bits above 32SW in the last word are 0 when
written and ignored when read.

The pointer width W follows the surface's encoding:

- packed: W = ceil(log2 F), so 0, 1, 2 or 3 bits for 1, 2, 3 to 4 and 5 to 8
  fragments. A one-fragment tile has no mask.
- fixed: W = log2 S, so 1, 2 or 3 bits for 2x, 4x and 8x.

The mask takes ceil(SW / 4) words, and a tile takes that plus 8F words.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - mask words
     - F = 1
     - F = 2
     - F = 3, 4
     - F = 5 to 8
     - fixed
     - largest tile
   * - 2x
     - 0
     - 1
     - 1
     - 2
     - 1
     - 17
   * - 4x
     - 0
     - 1
     - 2
     - 3
     - 2
     - 34
   * - 8x
     - 0
     - 2
     - 4
     - 6
     - 6
     - 70

The largest tile, 8x with eight fragments, is 70 words. A four-fragment 8x
tile in packed encoding is 36 words.

A pointer whose value is F or more is out of range and is read as fragment 0.
Such a tile is otherwise converted normally. A fragment count above S is
allowed in the data but flagged in the metadata check (interface document,
metadata word).

Conversion of a tile
--------------------

Let the source have Ss samples and Fs fragments, and the destination Sd
samples.

1. Samples. Destination sample j of a pixel takes the pointer of source
   sample floor(j Ss / Sd). Going from 8x to 2x keeps samples 0 and 4; going
   from 2x to 8x gives samples 0 to 3 the pointer of source sample 0 and
   samples 4 to 7 that of source sample 1.
2. Referenced set. R(p) is the set of fragments that pixel p's destination
   samples point at, and n(p) its size. Every pixel has n(p) of at least 1.
3. New indices. Fragment f of R(p) becomes fragment r, where r is the number
   of members of R(p) below f. Each destination pointer is rewritten so.
4. Fragment count. The destination tile has Fd = max n(p) fragments over its
   32 pixels, and destination plane k holds, for each pixel, its fragment of
   new index k. A pixel with n(p) of k or less has 0 in plane k.
5. Mask. The destination mask is written in the destination encoding, with W
   taken from Fd (packed) or Sd (fixed).
6. Size. The tile's destination size is its mask words plus 8 Fd words.

Example: an 8x source pixel with pointers 2 2 5 5 5 2 2 2 and Fs = 6 goes to
4x. Destination samples 0 to 3 take source samples 0, 2, 4 and 6, so the
pointers are 2 5 5 2. R(p) = {2, 5}, fragment 2 becomes 0 and 5 becomes 1,
and the new pointers are 0 1 1 0. Plane 0 of the destination holds the
pixel's source fragment 2, and plane 1 its fragment 5. If every other pixel
keeps at most two fragments, Fd = 2, and in packed 4x encoding the mask is one
word.

The destination metadata word gets the tile's granted offset, Fd - 1 and
code 0. In the respin the code is 1 when Fd = 1 (see Respin below).

Destination offsets
-------------------

The destination data area is packed in tile order: each tile's base is the
previous tile's base plus its size. The allocator in the top holds the running
offset. A descriptor with continue = 0 starts it at dst_start x 256. One with
continue = 1 starts where the previous accepted descriptor ended, which lets a
surface be converted by several descriptors in turn. DST_OFFSET gives the
running offset, so software can read the size of what was written. The offset
wraps modulo 2^24, while a tile's data is written at continuous addresses from
its base. A continued descriptor may name another dst_base, and its first
tile's offset then applies to that base.

Order between descriptors
-------------------------

Descriptors start in the order in which they were accepted, and their tiles
are granted offsets in tile order. Their fabric reads and writes may overlap
otherwise, so a descriptor that reads what an earlier one writes must have
wait = 1. The engine then starts it only after every earlier descriptor has
finished, with all its write responses back.

Operation
---------

The dispatcher takes descriptors from an eight-entry queue while CTRL.ENABLE
is 1. It checks each and drops an illegal one. It splits a descriptor into
runs, one for each aligned group of four tile indices that the descriptor
touches, so a descriptor that starts or ends inside a group gives a shorter
first or last run. Runs go to the slices in rotation, continuing across
descriptors and starting at slice 0 after a core reset, and the dispatcher
waits for the next slice in rotation to have room. A slice takes a run while
fewer than two of its runs wait for their metadata read and fewer than four
have yet to request their metadata write or start converting their last tile. At most four descriptors are in
flight.
The dispatcher tells the allocator which slice holds each run, in order.

A slice reads a run's four metadata words in one beat, then the run's data,
from the first tile's offset to the end of the last, in requests of up to 32
beats. It reads the next run's metadata while it works on the current one, so
that its data reads can follow without a fabric round trip. The data arrives
in the source ring, src_buf, whose 128 words are reserved for each beat before
it is requested. fmask_dec reads each tile's mask words from the ring and
decodes PIXELS_PER_CYCLE pixels a cycle, and frag_remap finds each pixel's
referenced set and new pointers and the tile's fragment count. The slice then
reports the tile's size to the allocator. fmask_enc writes the destination
mask into the destination ring, dst_buf, and the crossbar reads the source
planes block by block and writes the destination planes there at one word a
cycle. Each source word is freed once it has been read for the last time.

The allocator grants bases in tile order, one a cycle over the engine. A slice
holds a tile's base at most five cycles after reporting its size when no
earlier tile is pending. lane_tx then writes the tile's data from dst_buf in
requests of up to 32 beats, merging consecutive tiles of a run, and once all
the run's bases are granted the slice writes the run's metadata words in one
beat with byte enables for the tiles of the run. A run is done when all its
write responses have returned.

The rings hold about two tiles of 36 words each, so for ordinary tiles a
slice can report a size while the tile before it still waits for its base.
When a run's source data exceeds 192 words (tiles averaging over 48 words,
such as eight-fragment 8x tiles), the last tile's mask would lie beyond what
the rings can hold before the run's first base arrives, and the slices would
wait on each other in turn. Such a run is fetched in two passes: the slice
first reads each tile's mask words alone and reports all sizes from them, then
reads the run's data and converts it. This costs at most 24 extra beats for a
280-word run.

Status and errors
-----------------

Illegal descriptors are dropped (DESC_ERR) and illegal source metadata words
are converted as written (META_ERR), as the interface document states. Only
the metadata words of the tiles that a run converts are checked, not the
other words of its metadata beat.
Out-of-range sample pointers are read as fragment 0. The base RTL keeps the
registered out-of-range indication of its decoder (ptr_range_err in
fmask_dec) as a named register, so that a later revision can make PTR_ERR
sticky from it. In the base revision the slice's stat_ptr_err is driven by a
kept tie cell through the top to its register bit, and PTR_ERR reads 0.
The base slice's timing views still give stat_ptr_err the clock arcs of
stat_meta_err, so the engine's repair and sign-off time the nets from each
slice to PTR_ERR as the respin will drive them, since the respin may not
change the top.
Nothing reads ptr_range_err in the base, so the flow holds it and its input
logic through the floorplan's dead-logic removal, and the respin needs only
the sticky bit and its clear from spare cells.

Respin
------

The metal respin changes two outcomes at the ports and nothing else. Its
RTL is the base's with the patches in eco/ (make respin-rtl), and ID reads
0x5352_0100 in both revisions.

- Uniform tiles. A destination tile whose pixels each hold one fragment,
  that is every tile with Fd = 1, gets metadata code 1 (uniform), in every
  sample count and both encodings. Every other tile gets code 0. The base
  revision writes code 0 for all. The code depends on the destination alone:
  a three-fragment source whose pixels each point at a fragment of their
  own, or an 8x pixel whose samples differ only where a 2x destination drops
  them, gives a uniform tile, and a one-fragment source always does. Only
  the next stepping's texture unit decodes code 1, and the count field gives
  the same fragment count in both revisions. meta_enc derives the code from
  the count that it already holds for each tile.
- Pointer error. PTR_ERR is set when a slice decodes a tile with a sample
  pointer at or beyond the tile's fragment count, in any sample of any
  pixel, and stays set until it is cleared. The slice holds it beside
  META_ERR, sets it from ptr_range_err and clears it with the same clear, so
  a write of 1 to STATUS bit 2 or bit 3 clears both, and rst_n clears both.
  axil_rst_n leaves it set. The tile is converted as in the base revision,
  its out-of-range pointers read as fragment 0, and the traffic goes on.

Performance
-----------

The engine moves 128 B a cycle each way. A slice turns a four-fragment 8x
tile in about 40 cycles, because the lane carries about 37 beats of it each
way, and each of the two ring ports is busy 36 of every 40 cycles. With all
eight slices busy that is about 118 B a cycle each way. The testbench's
fabric returns the first beat of a read 64 cycles after the request and then
one beat a cycle on each lane, and pulses fab_wb_valid 1 to 5 cycles after it
holds both a write request and that request's last beat. Its sustained
workload prints tile_cycles,
the mean cycles between tile completions in one slice, which must be at most
40.

A slice keeps the lane busy only while the source ring can hold the tile in
conversion and the data in flight beside it. A block needs every plane of
its tile, so a tile stays in the ring until its conversion ends, and the
fabric needs its latency times the lane rate in flight, 64 words at 64
cycles and one word a cycle. The lane rate therefore needs

    W + 64 <= 128

for a tile of W words in the 128-word ring. A four-fragment 8x tile
(W = 36) meets it. An eight-fragment 8x tile (W = 70) does not, and its
successor's data can only be requested as the ring frees, so such tiles
come one about every 64 + 70 cycles plus the tail of the conversion, against
about 76 at the lane rate. The testbench's large workload measures 151
cycles a tile (59 B a cycle read, 55 B written). This is a stated limit of
the release: sustained eight-fragment 8x surfaces run at less than half the
lane rate.

Floorplan
---------

Storage sets the size of both levels. The first estimates were 24,000 cells
a slice and 14,000 for the top's own logic. With PIXELS_PER_CYCLE at its
lowest, the first synthesis gave 40,115 cells (7,016 flops) a slice and
34,359 cells (11,703 flops) for the top, and these are the planned sizes.
No function is cut to reach the estimates.

The slice's outline is derived from its synthesized area with every flop counted at the size of the scan flop SDFHx1.
Spares, taps, the clock tree and repair add cells after the floorplan (15%
from synthesis to global routing in the second pass), so the cell area is
multiplied by 1.15, the four SRAMs (1,124 um2) are added and the sum is
divided by the utilization of 53%, which the routed slice is to meet. For
the RTL at PIXELS_PER_CYCLE = 2 that is 5,594 um2 of cells and 7,016 flops, a
core of 14,257 um2 and a slice of 108.0 x 134.5 um, against the plan's 80 x
108 um for about 4,000 flops.

The slice's shape follows from the engine, which is a 3:2 rectangle holding
two rows of four slices beside a 30 um west column and above a 48 um south
band, with 10 um channels and 1.08 um margins. With a slice die of width w
and height h this asks for

    2 x 1.08 + 30 + 4 w + 3 x 10 = 1.5 (2 x 1.08 + 48 + 2 h + 10)

together with w h = the slice's area. The slice pitch is rounded up to the
M5 track and the row, and the die takes that rounding, which gives an engine
of 494.640 x 329.400 um for the slice above. The band is sized for the
lanes' traffic: the hub's interleaved pin order spreads every slice's bytes
over the whole edge. In the second pass 3,963 nets crossed the engine's
middle, 2,243 of them with every pin within 40 um of the edge, where an 18
um band offers about 1,180 horizontal tracks on M2, M4 and M6. With a 36 um
band, 1,714 nets that stay within 40 um of the edge crossed it at x = 240 um
after the clock tree, against about 1,820 tracks after the routing
adjustments, and global routing left 3,637 of overflow in the band's
middle. The band is therefore 48 um, a third more tracks. The column grows
by 1.5 times the band's growth, so that the slice keeps its outline.

The channels hold repeaters, clock buffers, spares, taps and the pipeline
registers of lanes that pass through them (the registers on the way to each
slice). The rest of the top's logic stands in the band and the column. The
band holds fab_dist, fab_coll and the pin registers, 4,621 um2 of cells at
placement in the third pass, in 48 x 492 um (23,640 um2, 20%). The column
holds axil_front, regs, desc_queue, dispatcher and the allocator, 1,711 um2
in the third pass, in 30 x 279 um (8,380 um2, 20%). The seven channels offer about 12,800 um2
for what they hold. Every register that a south pin loads or drives stands
under its pin, so that each fabric bit has one long wire, between its pin
register and its slice. The layout check counts any other cell in a channel
as a fault.

In the slice, the source SRAMs stand on the west edge, mirrored so that their
pins face east, and the destination SRAMs on the east edge with their pins
facing west. Data flows from the lane pins at the south-west corner through
the logic to the south-east corner, and every slice pin is on the south edge
on M5. The slice uses M1 to M5. The engine uses M1 to M7 for signals, and M8
and M9 carry only power.

The south edge of the engine holds the fabric pins in the hub's order, which
spreads each lane's 256 data bits over the whole edge. The longest path from
an edge register to a slice pin is therefore about 650 um, which gets a full
cycle. The slice's port budget is derived from it: 550 ps of the 909 ps
period are outside the slice and 359 ps inside (constraints of the slice).

Clocking
--------

clk (909 ps) and axil_clk (1,818 ps, divided by two outside the engine) are
related, and paths between them are timed at 909 ps with no synchronizer.
Each slice has its own clock tree from its clk pin, and the engine's tree
drives the eight slice clk pins and the top's registers, balanced against the
slice's insertion delay as its Liberty gives it. The planned figures are
210 ps of insertion and 25 ps of skew in a slice and 410 ps and 50 ps flat
over the engine. Setup uncertainty is 27 ps and hold uncertainty 8 ps in both
modes, with 5% on-chip variation. In the shift mode both clocks run at
100 MHz and scan_en is held at 1.
