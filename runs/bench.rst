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
survived and still need better tests:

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

Mutant 18 survives because the testbench's memory window is 4 MiB and every
surface lies in it, so high address bits are never set. A hub that checks
the full address of surfaces placed above the window would catch it.
Coverage has not been measured yet.
