Testbench and mutants
=====================

The engine testbench (tb/) was written from the specification and checks
every run against its own scoreboard and against the reference model's cases
in tests/cases. The slices are tested where they stand, as dut.u_slice0 to
dut.u_slice7.

Run of ``signoff run signoff/engine.toml --only lock,design,bench,mutants -j 6``
on RTL da37fa7:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 29 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 547 s
   figures: bench_read_bytes_per_cycle=111 bench_write_bytes_per_cycle=112 bench_tile_cycles=39

.. list-table::
   :header-rows: 1

   * - run
     - covers
     - tile_cycles
     - read B/cycle
     - write B/cycle
   * - workload
     - R3, four-fragment 8x tiles, 64-cycle fabric latency
     - 39
     - 111
     - 112
   * - small
     - R4, one-fragment 4x tiles
     -
     - 67
     - 92
   * - large
     - S1, eight-fragment 8x tiles, two-pass fetch
     - 151
     - 59
     - 55

The same run in CI on RTL e7184f6, which adds a register stage for the run
word and the base beside each slice, gave tile_cycles 40 (read and write 110
and 111 B a cycle), small 66 and 93, and large 151 (59 and 55), with the same
five survivors. The locked goal is tile_cycles of at most 40, so the
workload now meets it with no margin.
The large run is far from the lane rate (about 76 cycles a tile): a block
needs every plane of its tile in the source ring, and the ring holds less
than two 70-word tiles, so each tile waits for the end of the previous one
and a fabric round trip. The two-pass fetch removes the waiting between slices
that the second review found, but not this limit, so S1 stays open.

A Yosys reading problem
-----------------------

The first mutant run (RTL 23b2ae6) stopped before any mutant: with no mutant
on, the classes run failed on the design as Yosys reads it ("write beat on
lane 1 to word 0x05001 enables bytes ffff, allowed fff0"), while the RTL
passed. Two stores to a part-select at a variable position (the tile queue in
frag_remap and the beat words in meta_enc) are written by Yosys as reads that
start below bit 0, which Verilator simulates wrongly (an open Verilator
issue, "Partly out of range part-select gives wrong runtime result"). A gate-level
netlist of the same RTL simulates correctly, so the chip was not affected.
Both stores now loop over their fixed positions (commit d70643f), and both
readings pass all twelve runs.

Mutant survivors
----------------

The run drew 50 mutants and caught 45, which meets both bars. These five
survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
   * - 11
     - lane_tx: the reset of ``gap`` held on
   * - 16
     - relayout_slice: tile_ctl's ``report_start`` inverted
   * - 18
     - desc_queue: bit 29 of entry 6 stuck at 0 (source base address bit 45)
   * - 20
     - a clock gate of a frag_remap bank clocked on the inverted clock
   * - 90
     - fmask_dec: the reset of ``pixels_first`` held off

Mutant 18 survived because the testbench's memory window is 4 MiB and every
surface lay in it, so high address bits were never set. The next section
gives the tests that now catch three of the five.

Coverage, survivors and gate-level runs
---------------------------------------

We measured coverage for the first time and added stimulus for the
survivors, all on RTL e7184f6. The bench of commit 23974fe is the starting
point, commit 46b9056 adds the stimulus, commit 24aa16e the fix for the
gate-level runs and commit 34f11c5 the tests for the survivors of a second
draw. Each command had an output folder of its own:

.. code-block:: text

   signoff run signoff/engine.toml --only coverage -j 4 --out DIR
   signoff run signoff/slice.toml --only coverage -j 4 --out DIR
   signoff run signoff/engine.toml --only mutants -j 4 --out DIR
   signoff run signoff/engine.toml --only mutants --seed 2 -j 4 --out DIR
   signoff run signoff/engine.toml --only design,bench,gatesim -j 4 --out DIR
   signoff run signoff/slice.toml --only coverage,gatesim -j 4 --out DIR

.. list-table::
   :header-rows: 1

   * - figure
     - bench 23974fe
     - bench 46b9056
     - bench 34f11c5
   * - engine lines
     - 99.41% (1,513 of 1,522)
     - 100% (1,522 of 1,522)
     - 100%
   * - engine branches
     - 98.92% (640 of 647)
     - 99.69% (645 of 647)
     - 99.69% (645 of 647)
   * - slice lines
     - 99.12% (1,013 of 1,022)
     - 100% (1,022 of 1,022)
     - 100%
   * - slice branches
     - 98.64% (436 of 442)
     - 99.77% (441 of 442)
     - 99.77% (441 of 442)
   * - mutants, all modules
     - 26 of 30
     - 29 of 30
     - 29 of 30
   * - mutants, control logic
     - 19 of 20
     - 19 of 20
     - 19 of 20
   * - second draw (seed 2), all modules
     - not run
     - 30 of 30
     - 30 of 30
   * - second draw (seed 2), control logic
     - not run
     - 18 of 20
     - 20 of 20
   * - mutants run time (first draw)
     - 836 s
     - 685 s
     - 645 s

Both coverage bars are 90%, so coverage passed before any change. The slice's
figures in the 46b9056 column come from bench 24aa16e, whose stimulus is that
of 46b9056. A coverage check took 124 to 187 s for the engine and 102 to
112 s for the slice. The twelve RTL runs take 11.3 s together
(rtl_simulation_s of the bench check on 34f11c5).

What the bench gained:

- mixed adds six destinations whose data starts 256 words below the 2^24
  wrap of the offset. The hub now maps its window at extra tags of the
  address bits above it, so the data before the wrap and after it both land
  in the window. This reached the segment and split logic of req_gen's write
  side, which no run had reached.
- random places its surfaces with every address bit above the window at 1.
  Mutant 18 now fails the random run with a read outside the window.
- stalls adds a phase of one-fragment tiles of eight words with every lane
  held for 600 cycles, after which each lane must write at least 40 beats in
  a row. A slice holds eight such tiles, two runs of 33 beats, so a lane must
  run on past the end of a run. Mutant 11 (no gap for the metadata beat)
  breaks lane 6's streak at 33 beats, and mutant 16 (report_start inverted)
  overfills slice 4's tile entries and hangs. The unmutated design gives 61
  to 71.
- errors (34f11c5) converts one descriptor at a time with DONE enabled and
  write responses delayed by up to 40 cycles, after a first descriptor that
  gives every slice a run, so that irq must stay low until each one's last
  response. The second draw's mutant 91 (bit 0 of the responses left over
  at a run's finish stuck at 1) lets a run on slice 7 finish one response
  early, and now fails with "irq high although no enabled STATUS bit is
  set".
- stalls (34f11c5) adds 70-word and one-fragment tiles in turn with every
  lane held for 400 cycles. A tile then waits for ring space while the
  one-fragment tile behind it, which needs no pointer buffer, is decoded.
  The second draw's mutant 98 (frag_remap's queue_size loaded in every
  cycle) gives the waiting tile the size of the one behind it, and slice 6
  never finishes.
- The test, the hub, the AXI master and the descriptor driver draw from
  separate generators, so the stimulus no longer depends on the order in
  which the simulator runs processes of one time step. The figures did not
  move (tile_cycles 40, workload 110 and 111 B a cycle).

Two branches are still not reached:

.. list-table::
   :header-rows: 1

   * - branch
     - why
   * - rtl/axil_front.sv:141, the implicit else (ISSUE with access_ack high)
     - No input reaches it. regs drops access_ack one clk edge after
       access_req falls, and the front needs at least two axil_clk edges
       (RESPOND, then IDLE) before its next ISSUE. This is a question for
       the RTL, not for the bench.
   * - rtl/req_gen.sv:702, segment_now true while a piece is loaded
     - A real miss. It needs a grant that crosses the wrap in the very cycle
       in which a 32-beat piece takes the last committed word, so the tiles
       before it must add up to a multiple of 32 words and the grant must
       meet the piece's cycle. No run arranges that.

Two mutants of the first draw still survive, and none of the second:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - 20, a frag_remap bank clock gate on the inverted clock
     - Not observable in zero-delay RTL simulation. The gated flops take the
       same data half a cycle early, on the falling edge, and the crossbar
       reads the bank only after it is marked full, cycles after its last
       write. Only timing analysis or a simulation with delays would show
       it.
   * - 90, fmask_dec's pixels_first without its reset
     - It changes something only when a slice's reset lasts exactly one
       cycle: from the second reset cycle on the decoder's emit is 0 and so
       is pixels_first. A one-cycle slice reset needs rst_n low across one
       clk edge. In a trial run of the bench with rst_n low for one and for
       two clk edges under traffic, the unmutated engine read words that no
       run reads, and with two it also left a conversion unfinished. Three,
       four and six edges passed. The slices take their reset two registers
       after the top's logic, so a shorter reset is likely to end in the top
       before it starts in the slices, while the top's ports open again.
       The interface document now requires every reset to last at least
       four cycles, so no legal input reaches this mutant. Bench 61a8591
       adds a core reset and an AXI reset of four cycles each.

The gate-level check (gatesim), run with bench 46b9056, first failed every
run on the engine's synthesized netlist from every start, at the first clock
edge, with
"xbar.sv:293: Assertion failed in relayout_engine_tb.dut.u_u_slice4.u_xbar".
The slices are simulated as their RTL there, and their reset flops start at
random values, so a slice could read rst_n high before the reset reached it
and the crossbar's assertion judged random state. The bench now switches the
RTL's assertions on once rst_n first rises, and all twelve runs pass from
three random starts and from all ones (gatesim 12 of 13 items, 175 s). The
thirteenth item, the final netlist, is open because the engine flow ends at
placement. The netlist was build/engine/1_2_yosys.v as it stood at the run
(SHA-256 9f48dec1), whose RTL the flow does not record.

The slice's own run of the same check (``signoff run signoff/slice.toml
--only coverage,gatesim -j 4``, bench 24aa16e) simulates the slices as
build/slice/1_2_yosys.v (SHA-256 ceb95739) under the engine's RTL. All twelve
runs pass from three random starts and from all ones (12 of 13 items,
228 s), and the final netlist is open for the same reason. Its coverage
misses only the req_gen branch above.

With bench 34f11c5 both gate-level checks gave the same result on the same
two netlists: 12 of 13 items for the engine (180 s) and for the slice
(248 s), the final netlist open in each.

Bench 61a8591 adds the four-cycle resets. On it the first draw again caught
29 of 30 and 19 of 20 (607 s, survivors 20 and 90), every RTL run passes in
10.6 s together, and the engine's gate-level check gives 12 of 13 items
(191 s). The second draw, coverage and the slice's gate-level check were not
run again on 61a8591.


With lane_tx's parked words (4a629e7) and the stall_rate phase in the stalls
run (c52e4cb), ``signoff run signoff/engine.toml --only
lock,design,bench,mutants,coverage -j 4`` gave 100% of lines, 99.7% of
branches, and caught 28 of 30 and 19 of 20 mutants (639 s). Survivors 20
and 90 are the two above. The new survivor, 10, holds lane_tx's gap register
at 0, the empty read cycle left for a run's metadata beat. With parked
words that cycle is no longer needed, since a word that arrives while the
metadata beat goes out waits in dst_buf, so no port shows the mutant. A
bench build with gap tied to 0 passed classes, mixed, stalls, errors, small,
workload, large and random with the same figures (tile_cycles 39, 112 and
113 B a cycle). The register is redundant logic that the laid-out RTL keeps.
