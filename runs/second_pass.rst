Second full pass
================

This pass takes the RTL of the first pass (e7184f6) through the flow of
commits 80c004f and ab85dce. It routes the slice with less global-route
capacity on M2 and M3, sizes its spares again, and builds the engine's clock
tree in parts: a trunk to the slices, clock gates split by location, and
axil_clk aligned to clk. Threads: 8 for the slice's detailed routing, 7 for
the engine's routing, 4 for every other stage. Figures are the flow's own at
the slow corner unless marked, with placement or global-route estimates
before detailed routing.

Slice
-----

**Global routing.** With the platform's uniform adjustment of 0.25, global
routing of the slice (clock-ordered chains, first pass) used::

    M2  46.49%   M3  50.80%   M4  20.25%   M5  14.85%   overflow 0

and detailed routing's first iteration left 15,503 violations, 4,974 of them
end-of-line keep-outs and 1,418 shorts on M2. ``route_layers.tcl`` now sets
0.55, 0.4, 0.15 and 0.15 on M2 to M5 ahead of global routing only. On the
same clock-tree database (scratch, 6 threads) that gave::

    M2  59.72%   M3  58.73%   M4  39.71%   M5  25.72%   overflow 0

with M2's demand down from 138,901 to 92,156 and M4's and M5's up from
93,704 and 45,800 to 137,122 and 84,716. Setup and hold met after repair
(+0.2 ps, 71 hold buffers at the 8 ps margin).

**Spares.** ``SPARE_PITCH = 21`` and ``SPARE_AREA_SHARE = 0.026`` give 35
clusters on a 5 x 7 grid at 19.6 x 18.5 um with three gate sets each (30
clusters on 5 x 6 before). ``make slice-spares CHECK_STAGE=5_1_grt`` on this
pass's globally routed slice::

    PASS spare_area: 2.26% (144.9 of 6404.0 um2 of standard cells, ties 1.5 um2 more), limit 2.0% at least
    PASS spare_reach: farthest of 43736 cells 16.7 um from a cluster (clkload208 at (44.0 111.4)), 0 beyond, limit 20.0 um
    FAIL spare_pitch: widest of 58 neighbour spans 28.4 um (r6c1 to r6c2 along x), limit 28.0 um
    FAIL spare_tie_layers: 35 tie nets, 35 unrouted, 0 with M1 wire or nothing above M1

The area now passes. The widest span is again one cluster that moved aside
in the top row, so the x pitch of 19.6 um left too little margin; the tie
wires are judged only once routed. ``make slice-check`` on the same database
passes every check (59.7% utilization, 7,067 scan flops on the 8 chains of 883
or 884, SLVT 14.5% of 44,891 cells), and ``make clocks`` gives the slice's
tree as before::

    FAIL clk_slow: mean 332.4 ps, max 364.0 ps, skew 51.8 ps over 7071 sinks (min 312.2 ps), limits 210.0 ps and 25.0 ps

**This pass's slice** (placement, tree and global routing in build/flow):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - note
   * - placed (3_place)
     - +23.2
     - ideal clocks
     - 35 spare clusters
   * - clock tree (4_cts)
     - -1.7
     - +7.4
     - 751 endpoints below the margin, 2,028 hold buffers
   * - global route (5_1_grt)
     - -0.2 after repair
     - +8.1 after 79 hold buffers
     - 0 overflow; M2 59.8%, M3 59.3%, M4 40.0%, M5 25.6%
   * - detailed route, iteration 0
     -
     -
     - 14,511 violations after 53 minutes on 8 threads
   * - detailed route, iteration 1
     -
     -
     - 2,801 violations
   * - detailed route, iteration 2
     -
     -
     - 2,212 violations, after about 80 minutes

Detailed routing's first iteration still left 14,511 violations, against
15,503 with the uniform adjustment, so the layer adjustments moved wire up
but left the pin access in the rows about as it was. The second and third
iterations brought them to 2,801 and 2,212, each taking about an hour or
more, and the fourth was running when this record was written; at that rate
the slice's routing takes several more hours. After the third iteration (80
minutes on 8 threads)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     62      0     33      0
    EOL                  0    122      0     25      0     57      0      3
    Metal Spacing       13     55      0    393      0    106      0     17
    Recheck              2     65      0     61      0     10      0      0
    Short                0     73      2     23      0     98      2      4
    eolKeepOut           0    627      0    111      0    230      0     18

M2's end-of-line keep-outs still lead, with M3 spacing and M4 keep-outs
and shorts after them.

Engine clock tree
-----------------

The stock tree builder, with the slices on its tree, balanced the top's
registers against the slices' insertion (322.7 ps in their early Liberty)
through chains of up to 13 buffers behind the clock gates. After leaf
padding to the median and axil_clk aligned to clk, timing repair ran at
WNS -339.7 ps and TNS -863,330 ps over 8,881 endpoints, worst at the gating
checks (``u_desc_queue/g_entry[0].u_clock_gate/u_icg/SE``): the gates stood
hundreds of picoseconds before their registers. That run was stopped.

Scratch trees on the same placement, slow corner, placement estimates, no
padding or repair (clk registers of the top only):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - tree builder
     - free registers (ps)
     - gated registers (ps)
   * - stock, slices on the tree
     - 663 to 818, median 758
     - 621 to 850, median 753
   * - stock, slices detached
     - 621 to 776, median 716
     - 565 to 812, median 705
   * - ``-no_insertion_delay``, slices detached
     - 361 to 534, median 474
     - 456 to 847, median 586
   * - the same, gates split (16 loads, 30 um)
     - 380 to 564, median 472
     - 409 to 651, median 556

The clock gates' loads spread over up to 372 x 284 um (one gate of
``u_fab_coll/g_hold[1]``), since each lane's registers stand by their slice,
so a gate's own subtree was up to ten buffers deep. Split into 1,309 gates
of at most 16 loads within 30 um, a gate stands about 90 ps before its
registers. ``-balance_levels`` and ``-obstruction_aware`` gave the same trees
as without them.

A second tree builder call with ``-clk_nets`` for the trunk alone stopped
with CTS-0065 in the same session; run in a fresh session, it reached the
slice pins at 406 to 743 ps with unbuffered 262 um sink wires. The trunk is
therefore built by ``clock_trunk.tcl``: seven BUFx12f at the centroids of the
bisected pin groups, which fall in the channels (225.9, 89.3; 117.0 and
334.8 at 89.3, 19.0 and 159.7 um).

**This pass's engine tree** (scratch, the placement of the first pass):

- the trunk reaches the slice pins at a mean of 302.8 ps, so the slices'
  registers stand at 625.5 ps with their 322.7 ps;
- the top's registers came out at a mean of 528.0 ps, and six BUFx4f ahead
  of the register tree's root brought them to 632.7 ps (one adds 17.8 ps);
- 30 BUFx4f ahead of axil_clk's tree brought its 81 registers from 124.4 to
  647.5 ps;
- leaf padding to the nine-tenths mark with up to four BUFx4f a leaf asked
  for nearly 10,000 pads over 2,806 leaves and was stopped; the engine is not
  padded.

After the tree, timing repair ran from WNS -1,237 ps, at the enables of the
split gates, whose nets now reach copies up to 370 um from the register that
drives them, and ended at::

    worst slack max -418.08
    worst slack min -9.98
    tns max -82071.59

with 881 setup endpoints failing and 6,872 hold buffers for 4,472 endpoints.

Engine routing
--------------

Global routing with the slice's kind of adjustment (0.5 on M2, 0.35 on M3,
0.15 on M4 to M7) found overflow after its first pass and was still in its
12th of 30 extra iterations after 42 minutes, at three to four minutes an
iteration, when it was stopped. The derated resources were::

    M2  449,993 of 941,226    M3  745,731 of 1,205,546
    M4  773,659 of 934,702    M5  732,933 of 883,366
    M6  1,240,931 of 1,640,955    M7  2,418,522 of 3,118,456

The congestion report written after the tenth extra iteration
(``congestion-10.rpt``) lists 10,608 congested gcells with a total overflow
of 98,387, 97,216 of it horizontal. Sorted by where the gcells lie (a short
script over the report, not committed): 73,768 in the south band below
y = 19 um, 23,069 over the slices, where M6 is the only horizontal layer
that the slices leave free, 1,391 in the middle channel and 159 in the side
channels. The band is 18 um high and carries the fabric's data along the die
from the hub's pins to the slices' columns: the sources of one gcell at
(220.6, 7.4) um list fab_rd_data, fab_wr_data and the slices' request and
data nets (capacity 13, usage 76). This is a floorplan matter, not a
setting: the band's horizontal tracks (M2, M4 and M6, about 1,100 in 18 um)
cannot carry the lanes' traffic along the die.

The engine now keeps the platform's 0.25, and global routing stops after
five extra iterations with ``-allow_congestion``, so that the engine reaches
detailed routing and a GDS with whatever is left; detailed routing stops
after four iterations. A run with these settings (scratch, 7 threads) was
still in global routing after 100 minutes, going through its five extra
iterations once more after each later call of the router, and was stopped
to free the cores; the engine did not reach detailed routing in this pass.

``measure_clocks.tcl`` on this tree after repair (scratch database,
placement estimates, each corner in a session of its own, with the slice's
insertion from its global-routing database)::

    INFO clk_top_slow: mean 684.5 ps, max 894.5 ps, skew 412.0 ps over 11869 sinks (min 482.5 ps), the top's own sinks
    INFO axil_clk_slow: mean 633.8 ps, max 648.7 ps, skew 22.3 ps over 81 sinks (min 626.4 ps), not judged
    INFO slice_pins_slow: mean 327.4 ps, max 328.4 ps, skew 2.8 ps over 8 sinks (min 325.7 ps), slice insertion mean 332.4 ps, max 364.0 ps
    FAIL clk_flat_slow: mean 664.1 ps, max 894.5 ps, skew 412.0 ps over 68437 sinks (min 482.5 ps), limits 410.0 ps and 50.0 ps
    INFO clk_top_fast: mean 505.0 ps, max 686.4 ps, skew 352.5 ps over 11869 sinks (min 333.9 ps), the top's own sinks
    INFO axil_clk_fast: mean 368.3 ps, max 381.0 ps, skew 18.8 ps over 81 sinks (min 362.2 ps), not judged
    FAIL clk_flat_fast: mean 447.9 ps, max 686.4 ps, skew 352.5 ps over 68437 sinks (min 333.9 ps), limits 410.0 ps and 50.0 ps

Three findings follow. The trunk keeps the slices' pins within 3 ps of one
another, and the slices' registers (pins plus the slice's own 332 ps) stand
near the top's mean. The top's own registers spread over 412 ps, more than
before repair (380 to 650 ps at placement estimates), so leaf balancing is
still needed, by other means than pads at every leaf. And axil_clk, aligned
by a chain of 30 BUFx4f at the slow corner, lies 51 ps before clk's mean at
the slow corner but 137 ps before it at the fast one, because a chain of
small buffers scales with the corner unlike the clk tree's BUFx12f and long
wires; the alignment must be judged at each corner, as ``signoff help
closing`` warns for clocks balanced by hand.

Next steps
----------

These follow from the figures above and have not been run:

- Slice routing: the first two iterations of detailed routing take close to
  an hour each on 8 threads with the rows at 60%. Padding in detailed
  placement (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``) would open the pin
  access in the rows, judged by the first iteration's violation count; the
  slice's routing can take all 15 cores when the engine is not routing.
- Slice spares: ``SPARE_PITCH = 19`` is now in the flow. On the same
  floorplan, global placement with it (scratch, after this pass's routing
  had started) gave 42 clusters on a 6 x 7 grid at 16.3 x 18.5 um, and
  ``measure_spares.tcl`` at that stage::

      PASS spare_area: 3.05% (173.9 of 5707.9 um2 of standard cells, ties 1.8 um2 more), limit 2.0% at least
      PASS spare_reach: farthest of 39195 cells 15.2 um from a cluster (u_req_gen/_11113_ at (20.9 18.8)), 0 beyond, limit 20.0 um
      PASS spare_pitch: widest of 67 neighbour spans 24.9 um (r4c0 to r4c1 along x), limit 28.0 um

  The slice routed in this record has the 21 um grid; the next run starts
  from placement with the new one.
- Engine tree: clock gates whose enable comes from a port (the fabric's
  pin gates) split only where their enable can reach in the cycle; leaf
  balancing by moving leaves between subtrees rather than padding every
  leaf; axil_clk aligned at both corners, with a chain of the clk tree's own
  buffer.
- Engine floorplan: the hub's pin order (doc/interface.rst, Hub interface
  table) interleaves the lanes byte by byte over the whole south edge, so
  each lane's 128 read and 128 write bits and 16 strobes travel along the
  band to their slice's column. That order is the hub's, so the band's
  height, and the use of M6 and M7 over the slices for the lanes, are the
  levers. The band's height sets the engine's die with the slices', and
  the fabric registers (fab_dist, fab_coll) could stand in a taller band in
  lane order under the slices.
