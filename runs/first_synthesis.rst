First synthesis and the slice's size
====================================

The first complete RTL was synthesized at both levels with the project's
ORFS settings (flow/asap7.mk: slow corner, LVT, RVT and SLVT, hierarchy
kept, DFFHQx4 barred). The slice was synthesized at each value of
PIXELS_PER_CYCLE by setting the parameter in the flow (VERILOG_TOP_PARAMS),
never in the RTL.

First synthesis, RTL 23b2ae6
----------------------------

.. list-table::
   :header-rows: 1

   * - level
     - PIXELS_PER_CYCLE
     - cells
     - flops
     - area (um2, SRAMs included)
   * - slice
     - 2
     - 51,730
     - 10,706
     - 7,975
   * - slice
     - 4
     - 54,769
     - 10,819
     - 8,311
   * - slice
     - 8
     - 59,538
     - 11,047
     - 8,868
   * - engine, own cells
     -
     - 31,158
     - 10,536
     - 4,821

Every value of PIXELS_PER_CYCLE gave more than twice the planned 24,000 cells,
and the slice held about 10,700 flops against the plan's 4,000. The flops
went to the crossbar's two 2,048-bit block banks, a 768-bit mask register in
fmask_dec, a four-beat output buffer in lane_tx and wide request tables in
req_gen. At that count the slice could not be scanned as planned, because
eight chains of at most 1,000 flops hold 8,000.

What we changed
---------------

The crossbar now stages a block in one 16-word bank that it treats as a ring
of eight planes, the mask streams through a two-word window, lane_tx reads
the destination ring only against a credit, and req_gen keeps one read and
one write address register. A packed one-fragment tile now passes decode and
remap in one cycle. The engine testbench passed all twelve runs after each
step.

After the reduction, RTL da37fa7
--------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - PIXELS_PER_CYCLE
     - cells
     - flops
     - area (um2, SRAMs included)
   * - slice
     - 2
     - 40,115
     - 7,016
     - 6,183
   * - slice
     - 4
     - 43,852
     - 7,128
     - 6,558
   * - slice
     - 8
     - 48,003
     - 7,355
     - 7,084

PIXELS_PER_CYCLE is set to 2, which comes nearest 24,000 cells a slice. At 2
the slice has 38,547 cells as placed (run slice-da37fa7 in runs/README.rst),
still 1.6 times the plan. The plan's estimate did not allow for a
double-buffered decode result, the 2,048-bit block staging and the request
tables that the 40-cycle tile rate needs. The engine's own cells (31,158)
are over the planned 14,000 for the same kind of reason: each of the eight
write lanes holds a four-beat skid FIFO and its pin register, 5,760 flops in
all.

Both counts pass sign-off's size check (the synthesized netlist may hold 1.5
times the limit's cells), but they are above the plan, and the sign-off
pending list keeps them as open items.

Effect on the figures
---------------------

The engine testbench's figures before and after the reduction, from the
workload, small and large runs (seed 1):

.. list-table::
   :header-rows: 1

   * - run
     - figure
     - 23b2ae6 (PIXELS_PER_CYCLE 4)
     - da37fa7 (PIXELS_PER_CYCLE 2)
   * - workload
     - tile_cycles
     - 40
     - 39
   * - workload
     - read, write bytes per cycle
     - 111, 112
     - 111, 112
   * - small
     - read, write bytes per cycle
     - 46, 51
     - 67, 92
   * - large
     - tile_cycles
     - 137
     - 151

The eight-fragment tiles of the large run got slower, because one 16-word
bank cannot overlap reading a block of eight planes with writing the one
before it. Those tiles were already held to about 137 cycles by the source
ring, which holds less than two 70-word tiles.
