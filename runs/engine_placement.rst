Engine placement
================

The engine is placed with the eight slices as macros, each from the abstract
LEF and the per-corner Liberty of the placed slice (ideal clocks, placement
parasitics), so every engine figure here is an estimate until the slice has
a clock tree and routing. Runs use 4 threads.

Run 6: the fabric lanes and the far slices
------------------------------------------

The first engine placement (RTL 0583ee3, die 500.3 x 331.8 um) missed by
238 ps. The worst paths were:

.. code-block:: text

   -238 ps  u_fab_coll/g_lane[7].read_ptr[1] -> FIFO read mux -> pin_beat[25]   (72 endpoints)
   -152 ps  u_allocator/base_offset[9] -> u_slice7/base_offset                  (1.96 ns slew)
   -128 ps  u_allocator/size_head[22] -> dst_offset[22]                         (423 ps of wire)
    -74 ps  u_dispatcher/run_data[90] -> u_slice7

The hub's pin order spreads each lane's 144 write pins over the whole south
edge, while each lane's skid FIFO had one set of pointers, so the read
pointer crossed the edge into the pin multiplexer. The allocator and the
dispatcher sit in the west column and reach the far slices along the
channels, where only repeaters may stand. The allocator itself had drifted
into the middle channel.

Fixes, in the RTL: each write lane's FIFO is cut into four quarters along
the edge, each with its own kept pointer copies beside its entries and pin
registers (2ff1fed), and the run word and the base get one more register
stage beside each slice (e7184f6), which the plan's five-cycle bound on the
base allows. In the flow: the band grew from 15 to 18 um and the column from
10 to 12 um, because the top's units filled 76% of them at global placement
and legalization did not finish, the channels stay blocked through global
placement, and any cell left over a channel is legalized into the band or
the column before the blockages are removed. A slew and load repair now
follows setup repair and legalization.

Run 3 of the current RTL
------------------------

RTL e7184f6 and flow 95df247, die 440.2 x 291.6 um:

.. code-block:: text

   Worst setup slack at slow: -33.6 ps
   Worst setup slack at fast: 150.1 ps
   Worst hold slack at fast: 5.2 ps
   Standard cells: 53150, 7929.2 um2
   Worst setup slack at slow from registers: -33.6 ps, u_fab_coll/g_lane[0].g_quarter[3].read_ptr[1]$_SDFFE_PN0P_/QN -> u_fab_coll/g_lane[0].g_quarter[3].pin_bits[17]$_DFF_P_/D
   allocator offset loop: worst setup slack 10.8 ps (at least 0.0), u_allocator/size_head[23]$_DFFE_PP_/QN -> u_allocator/dst_offset[14]$_SDFFE_PN0P_/D

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (0583ee3)
     - run 2 (e7184f6)
     - run 3 (e7184f6)
   * - WNS at slow (ps)
     - -238.1
     - -47.4
     - -33.6
   * - TNS at slow (ps)
     - -12,254
     - -174.4
     - -70.6
   * - setup at fast (ps)
     - -31.9
     - +111.3
     - +150.1
   * - standard cells
     - 41,288
     - 53,129
     - 53,150
   * - utilization with the slices
     - 89.5%
     - 87.8%
     - 87.8%

The own layout check passes on run 3: seven channels of at most 10.0 um with
no logic cells in them, 2,325 south pins in the hub's order, eight slices in
R0, 11,672 scan flops for sixteen chains, and SLVT at 5.5% of 44,313 cells.

.. image:: images/engine_place_e7184f6.png
   :width: 420

What is left: the worst path is still a quarter's read pointer, whose
multiplexer the placer put at the top of the column, about 300 ps of wire
away from its pins (lane 0's pins span x = 4 to 415 um). Only four endpoints
fail. scan_en drives 11,868 SE pins without buffers, because it is held by
case analysis in the func mode and repair skips it. It needs a buffer tree
before the clock tree. The per-slice register stages of u_slice7 are spread
from x = 1 to 383 um instead of standing beside the slice. Hold is judged
only after the clock tree.
