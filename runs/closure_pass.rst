Closure pass, first round
=========================

This round works the third pass's misses by class on the frozen RTL
(b10d3aa). The slice was rebuilt from its floorplan with the fixes below and
is signed off. The engine was rebuilt to global routing three times, each
run judged at placement, the tree and global routing, and is not yet clean
enough for detailed routing. Figures are the flow's own at the slow corner
unless marked, and sign-off's from its whole run.

The slice ran from ``make slice-views NUM_CORES=8`` on the flow of ef51261
(detailed routing at the Makefile's fixed 8 threads), the engine's runs
from ``make engine-grt NUM_CORES=7`` and, for the third, ORFS's own stage
targets in a separate FLOW_VARIANT on 7 threads, beside it.

Slice
-----

**Causes and fixes.**

- IR. The rows between the SRAM stacks start 2 um east of the west SRAMs,
  between two straps, so a leaf clock buffer at a rail's west end was fed
  from one side over 3.8 um (0.93% in the third pass). ``slice/pdn.tcl``
  adds one strap pair over those rails' ends.
- Slack and slew. The third pass's routed slice read setup -18.7 ps, hold
  -2.3 ps and 30 slew misses, all met by the estimates before routing.
  Repair now keeps 20 ps of setup and 15 ps of hold in hand and works 15%
  inside the slew and capacitance limits, and slew is repaired again after
  the scan reorder.
- Routing. Detailed routing was capped at three iterations. The first
  iteration's markers are as before (3,834 M2 end-of-line keep-outs against
  3,690), so they are the usual first-pass pin-access conflicts, not a
  fault of the floorplan: uncapped, the router's later iterations cleared
  them.
- ptr_range_err, which the respin needs, was removed with its 13 input
  cells by the floorplan's dead-logic removal. It is now held through it
  (138 instances removed instead of 152).

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - stage
     - third pass
     - this round
     - note
   * - placed (3_place), setup WNS
     - +36.3 ps
     - +42.8 ps
     -
   * - after the tree, setup and hold WNS
     - +2.6 and +8.0 ps
     - +22.3 and +15.0 ps
     - 2,668 hold buffers (1,938)
   * - global route
     - +2.0 ps, 0 overflow
     - +20.1 ps, 0 overflow
     - 91 hold buffers in the repair
   * - detailed route
     - 13,137, 1,762, 1,394 violations (stopped)
     - 13,554, 2,023, 1,390, 79, 19, 12, 0
     - 93 minutes on 8 threads, 18.4 GB peak
   * - sign-off
     - SIGNOFF OPEN, 22 passed
     - SIGNOFF PASS, 28 passed
     - both modes

``signoff run signoff/slice.toml -j 6 --record`` (11 minutes 44 s)::

    routing   rules pass 0 violations; shorts pass 0 shorts
    drc       deck pass ran 258 rules
    lvs       shorts pass 0 shorts; opens pass 0 of 44682 nets open
    ir        drop/VDD pass 0.39514 % (at most 0.5), 2.77 mV at u_dst_buf/g_half[1].u_sram/u_macro
    slack     setup/func/SS pass 0.019347 ns, u_xbar/stage_base[1]$_DFFE_PP_/QN to u_dst_buf/write_data[107]$_DFF_P_/D
    electrical slew/func/SS pass 0 pins over; worst spare_r6c0_flop1/SI 0.2962 ns (at most 0.32)
    clocks    port_skew/func/SS/clk pass 0.016188 ns (at most 0.04545)
    power     total pass 57.35 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first whole run gave the same checks and failed only because the
pending rows of routing, IR, DRC, LVS, slack and electrical no longer
failed and its setup slack had moved from the recorded -18.7 ps. The rows
were removed and the second run recorded the figures.

Own checks on the routed slice: ``make slice-check CHECK_STAGE=6_final``
passes every check (utilization 53.4%, SLVT 14.4%), ``make slice-spares``
passes (2.24% of the area, farthest cell 17.2 um, widest span 24.9 um) and
``make slice-shift`` shifts all 8 chains. The tree measure still misses the
plan::

    FAIL clk_slow: mean 300.2 ps, max 316.8 ps, skew 33.4 ps over 7098 sinks (min 283.4 ps), limits 210.0 ps and 25.0 ps
    FAIL clk_typical: mean 219.3 ps, max 233.0 ps, skew 25.9 ps over 7098 sinks (min 207.1 ps), limits 210.0 ps and 25.0 ps
    PASS clk_fast: mean 175.6 ps, max 189.3 ps, skew 25.0 ps over 7098 sinks (min 164.3 ps), limits 210.0 ps and 25.0 ps

.. image:: images/slice_final_ef51261.png
   :width: 300
   :alt: relayout_slice after detailed routing, closure pass

Engine
------

The third pass's global routing left 11,817 of overflow in the band and
over the middle of the south row (runs/images/engine_grt_congestion_70828d6.png,
global routing's overflow markers in white). Its lanes' pin registers
followed their slices: lane 0's four write-FIFO quarters stood between 80
and 122 um, while their pins span the die, and 6,965 cells of logic stood
in the channels, which global placement could use.

.. image:: images/engine_grt_congestion_70828d6.png
   :width: 480
   :alt: relayout_engine global routing overflow, third pass

**Run 1: pin registers under their pins.** ``engine/edge_registers.tcl``
places the 2,292 registers that south pins load or drive under their pins,
fixed through global placement; the channels stay blocked through it. The
engine is built from the routed slice's views (271.4 ps of insertion in
their Liberty against 314.8 ps in the early views). Placement went from
+7.6 ps to -307.6 ps (TNS -14.1 ns): the slices' port registers
(g_slice_port), shut out of the channels, stood up to 300 um from their
slices, and slice 7's run word missed by 264 ps. After the tree, -247.6 ps
and -91.8 ns with 11,674 hold buffers, and global routing's overflow after
five iterations was 21,199, twice the third pass's.

The tree's arrivals at the top's registers spread from 450 to 900 ps. A copy
of the tree stage built without ``-no_insertion_delay`` (scratch variant,
3 threads) counted the gates' subtrees, and ``-balance_levels`` added to it
changed nothing::

    with -no_insertion_delay     -247.6 ps   -91.8 ns   11,674 hold buffers   450 to 900 ps
    without it                   -246.3 ps   -56.5 ns   10,696 hold buffers   550 to 850 ps

**Run 2: the slices' port registers beside their pins**, and the tree
without ``-no_insertion_delay``. The 1,000 g_slice_port registers are placed
under their slice's pins in the band or the middle channel, fixed through
global placement::

    placed            -15.9 ps   TNS -0.1 ns
    after the tree    -82.4 ps   TNS -7.6 ns   hold -13.6 ps   9,944 hold buffers

Global routing, 20 extra iterations in 53 minutes, after 5 minutes of pin
access::

    M2  47.75%  overflow  836     M3  46.91%  overflow    5
    M4  49.43%  overflow 1443     M5  38.85%  overflow   21
    M6  31.41%  overflow 1310     M7  14.15%  overflow   22
    total 3,637 (4,640 after 5 iterations, 2,832 after 10; third pass 11,817)

What is left lies in the band between x = 160 and 320 um, on fab_coll's and
fab_dist's nets and the repair buffers' nets. The channels were opened after
global placement in this run, and ``make engine-check CHECK_STAGE=3_place``
found 167 cells of the column's units (allocator, dispatcher) that the
legaliser had moved into them.

.. image:: images/engine_cts_ef51261.png
   :width: 480
   :alt: relayout_engine after the clock tree, closure run 2

.. image:: images/engine_grt_congestion_ef51261.png
   :width: 480
   :alt: relayout_engine global routing overflow, closure run 2

The engine of run 2 after the tree, and global routing's overflow markers
of run 2 drawn over it (``make engine-congestion-image
CONGESTION_STAGE=4_cts``), against the third pass's picture above.

**Grid and bumps.** The engine's straps stopped under the slices' 1 um
grid halo at y = 35.39 um, below the band's top rail at 35.91 um, and the
middle channel's top rail was missed the same way. With a halo of 0.3 um
both reach a strap. ``constraints/engine_bumps.tcl`` moves a pad that would
overhang its strap along it instead of dropping the row. ``make ir-early
CHECK_STAGE=4_cts`` on run 2 (SRAM load in the slices, their logic not
counted)::

    third pass, routed     drop_VDD 22.1%   drop_VSS 1.81%
    bumps from 40/20 um    FAIL drop_VDD: worst 21.400 mV (3.057% of 0.70 V), at the band's pin registers (129.8, 3.5 um)
                           PASS drop_VSS: worst 13.300 mV (1.900% of 0.70 V)
    bumps from 12/32 um    PASS drop_VDD: worst 13.400 mV (1.914% of 0.70 V), average 4.85 mV, 210.0 mW drawn, 324 source points
                           PASS drop_VSS: worst 13.200 mV (1.886% of 0.70 V), average 4.47 mV, 210.0 mW drawn, 288 source points

With the rows at 40 and 20 um the band's pin registers and their clock
leaves, the densest load of the die, stood 35 um from a VDD bump. The rows
now start 12 and 32 um above the south edge (108 VDD and 96 VSS bumps).
Sign-off's drop analysis, which counts the slices' logic too, was not run
on the engine in this round.

**Run 3: write FIFO entries under their pins**, tried because run 2's
overflow stayed on fab_coll's nets in the band's middle, and the plan puts
the skid FIFOs beside their pins. The 4,608 entry flops were placed under
the pins of their bits, above the pin registers, through global placement,
and the channels were held until the tree (a separate FLOW_VARIANT, from
run 2's floorplan). The first attempt stopped in detailed placement
(``[ERROR DPL-0036] Detailed placement failed``): 3,488 repeaters that
resizing had put over the slices were moved past the slices' edges into the
closed channels. With the channels opened right after that move
(``engine/post_resize.tcl``, kept in the flow), it legalised, but::

    placed            -206.6 ps   TNS  -1.6 ns
    after the tree    -297.9 ps   TNS  -9.5 ns   11,002 hold buffers
    global routing    38,826 overflow after five iterations (run 2: 4,640),
                      18,886 of it within 40 um of the west edge

so it was stopped, and the entries are left to the placer again. Each
slice's write data now had to reach four pin groups 30 um apart, and the
long nets from the slice to its entries cost more than the one long net
from the entries to the pin registers did.

**Clocks.** Run 2's arrivals at the top's registers at SS (from the tree
stage's database, placement parasitics) by place: 500 to 550 ps for some
ungated registers near the clk pin in the band's middle, 800 ps at the
band's east end and in the column's upper half, and 600 to 700 ps for most
gated ones. The spread follows the distance from the root more than the
gating, which the builder does not balance over the band and the column
here. Sign-off's port-register window is 45 ps. This was not fixed in this
round.

Not done or not checked
-----------------------

- The engine was not detail-routed, so neither it nor the flat checks
  (flat timing, the flat tree measure, the engine's spares, shift and
  layout checks on a routed database) ran again. The engine's sign-off
  figures stay the third pass's, and so do its rows in signoff/pending.
- Run 2's repair after global routing (repair_design with the global
  routes' parasitics) was still running when the round ended, past 54,000
  of 68,786 nets after 75 minutes and slowing, so the fix for its DPL-0036
  stop (cells moved off the slices before each legalisation) is not yet
  seen at that stage. It is seen at resizing (3,325 and 3,488 cells moved,
  no stop). A repair that long needs its own look before the engine's next
  run.
- The slice's tree was not brought to the plan, and the plan's figures were
  not changed.
- ``make signoff`` from a clean checkout was not run on this flow.
- vt-mix and reset-xcheck were not run again: the RTL is unchanged and the
  slice's SLVT share is in its layout check (14.4%).
