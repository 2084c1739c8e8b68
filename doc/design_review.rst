Design review of the relayout engine
====================================

The plan was reviewed before design work by reviewers who had no part in it
and who worked concrete cases through it. A second review of the plan followed
later on the same terms. Each finding below held for the plan, and the table
gives the fix and the test or run that covers it. Where each test stands is
given after the tables.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The hub holds fab_wr_ready low on one lane for 50 cycles. A single
       band register holds one beat, the stop reaches lane_tx two cycles
       later, and the beats sent meanwhile are lost.
     - fab_coll keeps a four-beat skid FIFO on each write lane and returns
       its free entries to lane_tx as credits. lane_tx parks the words that
       it has read ahead without a credit in dst_buf, so a lane restarts in
       the cycle in which a credit returns. Read returns are never
       back-pressured, because req_gen reserves ring space for every beat.
     - Bench run stalls: long and random stalls on single lanes while the
       others stream, and every lane's rate after a long stall.
   * - R2
     - high
     - Packed planes with no offset in the metadata: tile 9's data starts
       after the summed sizes of tiles 0 to 8, which no unit holds.
     - The metadata word holds the data offset, fragment count and code.
       The destination word is written once the base is granted.
     - Bench run mixed: converting a surface that the engine wrote, with
       mixed fragment counts.
   * - R3
     - high
     - A single mask buffer beside fmask_dec frees only after decode, so each
       tile waits a fabric round trip, about 80 cycles against 40.
     - Masks travel with the planes in the source ring and are read from
       src_buf.
     - Bench run workload: tile_cycles at most 40.
   * - R4
     - medium
     - One-fragment 4x tiles take three requests each way, so eight slices
       need 2.2 requests a cycle on a channel that takes one.
     - Slices take groups of four tiles, read the metadata in one beat and
       the data as one span, and merge writes into requests of up to 32
       beats.
     - Bench run small: read_bytes_per_cycle.
   * - R5
     - medium
     - irq from a core-domain register with a 1.0 ns budget on axil_clk
       fails by 91 ps when launched on an odd clk edge.
     - irq comes from a register on axil_clk in axil_front.
     - Sign-off timing of irq in func mode. Bench run errors checks irq
       within one axil_clk cycle of its status.
   * - R6
     - high
     - A core reset alone leaves read beats outstanding on a lane. They
       arrive after the reset and are taken as the next tile's data.
     - rst_n also resets the hub's side of the fabric port, which drops
       outstanding reads, open bursts and pending responses.
     - Bench run core_reset: reset with reads and bursts open, then a
       descriptor in the first cycle after.
   * - R7
     - high
     - The AXI front saw a core reset through a two-flop synchronizer and
       accepted a write while the registers were already in reset.
     - No synchronizer between the related clocks. The front reads the core
       reset chain over timed paths, and the chain warns it an axil_clk edge
       early. An access held across the reset gets SLVERR.
     - Bench run reset_edges. Sign-off crossings with only the two reset
       pins asynchronous.
   * - R8
     - medium
     - Scan-flop area was left out, so the slice would be at 62%, not 53%.
     - Slice area derived with flops at 0.3645 um2 and recomputed from the
       first synthesis.
     - First synthesis cell and area report, and utilization at placement.
   * - R9
     - medium
     - 128 mW of SRAM over the engine with point feeds 40 um apart reads
       about 2.6% of drop, above a 2.0% share.
     - 0.5% in the slice and 2.5% in the engine. Bumps are modelled as
       points under their pads.
     - Sign-off ir at both levels and an early IR run of the engine grid.
   * - R10
     - medium
     - 150 ps of planned slice insertion is below what 5,000 gated sinks
       need at SS (about 207 ps), so the top would be balanced wrongly.
     - Plan 210 ps in the slice and 410 ps flat, balanced to the slice's
       Liberty latency.
     - Own insertion and skew script at each level and flat, after the
       clock tree.
   * - R11
     - none
     - desc_ready was said to miss its 450 ps budget once 350 ps of
       insertion is added.
     - None needed. Budgets count from the mean clock arrival, so the
       insertion cancels.
     - Sign-off timing: sdc check and slack on desc_ready.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Eight-fragment 8x tiles are 70 words. A slice cannot reach its fourth
       tile's mask before its first base arrives, because the rings hold
       under two such tiles, so each run waits for the one before and the
       engine moves about a third of the required rate.
     - A run whose source data exceeds 192 words is fetched in two passes:
       the masks alone first, so that all four sizes are reported, then the
       data. This removes the waiting between slices, but a slice still
       converts such tiles at about half the lane rate, because a block needs
       every plane of its tile in the source ring and the ring holds less
       than two of them. That part is a stated limit of this release: the
       specification (Performance) derives the rate from the ring's 128
       words against the fabric's 64 words in flight plus the tile in
       conversion.
     - Bench run large: sustained eight-fragment 8x tiles, 151 cycles a
       tile (59 B a cycle read, 55 B written).
   * - S2
     - high
     - A surface converted by two descriptors: the plan did not say where a
       descriptor's first base comes from, so the second either overwrote
       the first's data or a new surface continued at an old offset.
     - The descriptor's continue bit selects the previous descriptor's final
       offset or dst_start.
     - Bench run mixed: a surface split over two descriptors.
   * - S3
     - high
     - A descriptor that reads what the one ahead of it writes could fetch
       metadata before it was written, and convert stale data silently.
     - The descriptor's wait bit holds it until every earlier descriptor has
       finished, write responses included. Order is otherwise free.
     - Bench run mixed: dependent descriptors back to back.
   * - S4
     - medium
     - A sample pointer at or above the fragment count had no defined
       result, so the crossbar could write stale data or hang.
     - Such a pointer is read as fragment 0. fmask_dec keeps a registered
       out-of-range flag as a named net for the later sticky bit.
     - Bench run errors: out-of-range pointers.
   * - S5
     - medium
     - The engine's IR analysis had no stated current for the slices, which
       carry all 32 SRAMs, so it could pass on the top's own cells alone.
     - The engine's sign-off takes each slice's power from the slice's own
       workload run, which includes 4 mW for each SRAM. The total engine
       current is to be checked against the sum of both levels.
     - Sign-off ir of the engine, after routing.

Plan changes from the closure runs
----------------------------------

These came from layout runs, not from a review, and are recorded here
because they change the plan's floorplan and clocking.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 28 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - With a 36 um band, 1,714 nets that stay within 40 um of the south
       edge crossed the band at x = 240 um against about 1,820 horizontal
       tracks on M2, M4 and M6, and global routing left 3,637 of overflow
       there (closure run 2).
     - The band is 48 um and the column 30 um, which keeps the engine 3:2
       and the slice's outline.
     - Global routing overflow of the engine (closure run 6: 106 after 20
       iterations).
   * - C2
     - high
     - The slices' Liberty views carry no slew limit on their pins, so
       wires of up to 90 fF into slice pins went unbuffered, with 1.7 ns of
       slew and up to 565 ps of delay at SS (closure run 4).
     - The engine's SDC sets the cells' 320 ps limit at every pin.
     - Sign-off electrical and slack checks of the engine.
   * - C3
     - medium
     - One register tree rooted at the die's centre reached the band's pin
       registers from 545 to 860 ps, where sign-off allows 45 ps about the
       mean of the registers on port paths.
     - A tree for the band's loads and one for the column's, with their
       mean arrivals aligned after the tree.
     - Sign-off clocks check of the engine (port skew).

Where the tests stand
---------------------

The table below gives, for findings R1 to R10, the test or run that covers
each today and what is still open. A bench run passes when it ends with
BENCH PASS under sign-off's bench check. Every bench run passes on the
frozen RTL (b10d3aa) and, under sign-off's gatesim check, on the final
netlists of both levels. The figures come from the testbench record
(Testbench and mutants) and the record of the third full pass, in which
both levels were routed to GDS and had a whole sign-off run in both modes.

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - id
     - test or run
     - state
   * - R1
     - Bench run stalls: lane 2 held for 50 cycles while every other lane
       must write 8 beats in a row, lane 5 held for 400 cycles, random
       fab_wr_ready on every lane, then every lane held for 600 cycles under
       eight-word tiles, after which each must write at least 40 beats in a
       row. Its last phase (stall_rate) holds every lane for 1,500 cycles
       while each slice converts a run of four four-fragment 8x tiles, with
       reads returned after one cycle, and then needs a beat in every cycle
       on every lane from the one in which fab_wr_ready rises until its last
       beat. The runs backpressure and random add random readies.
     - Passes. No beat is lost or repeated, since the hub compares the
       whole memory window and counts every beat. Full rate on the other
       lanes during a stall is checked as the streaks above, and full rate
       after one by the stall_rate phase.
   * - R2
     - Bench run mixed: a surface that the engine wrote, with mixed fragment
       counts, is converted again behind wait and compared with the
       scoreboard, which the model's cases cross-check.
     - Passes. Nothing open.
   * - R3
     - Bench run workload, which fails when tile_cycles is above 40.
     - 40 cycles on the frozen RTL, so the limit is met with no margin.
   * - R4
     - Bench run small, which prints read_bytes_per_cycle.
     - 66 B a cycle read and 93 B written on RTL e7184f6, against the
       review's estimate of about 59 B for the plan before the fix. No bar is
       set on this figure.
   * - R5
     - Bench run errors checks that irq follows STATUS within one axil_clk
       cycle. Sign-off slack of irq in func mode.
     - The bench check passes. The engine's routed sign-off run misses
       setup and hold elsewhere (third pass), so its slack check fails as
       a whole; irq is not among the paths that its reports list.
   * - R6
     - Bench run core_reset: rst_n alone with reads and write bursts open,
       then a descriptor offered at once and taken within 8 cycles of the
       reset's end, with and without continue, and once with rst_n low for
       the shortest four cycles.
     - Passes. The four-state run in tb/xcheck/ passes on the frozen RTL:
       11 control outputs (25 bits) are known from the 12th clk edge after a
       joint reset of 32 cycles. Resets shorter than the interface's four
       cycles are not tested.
   * - R7
     - Bench run reset_edges: one write and one read at every clk offset from
       -10 to 10 around the fall and the rise of rst_n. Sign-off crossings.
     - The bench run passes, and sign-off's crossings check passes on the
       final netlists of both levels, with rst_n and axil_rst_n as the only
       asynchronous inputs beside the slices' tied stat_ptr_err outputs.
   * - R8
     - The first synthesis record (First synthesis and the slice's size) and
       the placement records.
     - The slice's outline now divides its synthesized area times the
       measured growth to routing (1.15) by 53%, and it is at 52.8% at
       global routing in the third pass. The specification now plans the
       sizes that the first synthesis gave at the lowest PIXELS_PER_CYCLE
       (40,115 cells a slice, 34,359 for the top), which storage sets.
       Nothing is open.
   * - R9
     - Sign-off ir at both levels, and the early IR run of the engine grid
       (flow/scripts/ir_early.tcl).
     - The slice passes: sign-off gives 0.395% on VDD against 0.5% in the
       closure pass, with a strap pair over the rails beside the west
       SRAMs. The engine's routed database is still the third pass's, on
       which sign-off gives 21.0% on VDD at the band's top row and 6.6% on
       VSS in the north-east against 2.5%. Its grid now reaches that row,
       its bumps keep every row on both rails, and the early run after the
       tree reads 1.91% on VDD and 1.89% on VSS with the slices' SRAMs but
       not their logic. Open until the engine is routed again.
   * - R10
     - Own insertion and skew measure at each level
       (flow/scripts/measure_clocks.tcl) and flat timing across the levels
       (flow/flat_timing.sh), after the clock tree.
     - Open. The routed slice gives 300.2 ps mean insertion and 33.4 ps
       skew at the slow corner against 210 and 25 (closure pass). Flat,
       the third pass's engine registers and slices give 629.5 ps and
       344.1 ps against 410 and 50, and flat timing misses setup by 813 ps
       and hold by 188 ps. The engine's tree, built in the closure pass
       from the routed slice's Liberty (271.4 ps), spreads its registers
       from about 550 to 850 ps at the slow corner.
