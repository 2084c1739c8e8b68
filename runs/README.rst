Runs
====

Every run that decided something, at the slow corner unless noted. Until the
clock tree is built, clocks are ideal and parasitics are estimated from
placement, so hold is not judged there (the fast column is setup). Area is the standard cells' area, SRAMs and slices
left out.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 10 10 10 10 9 17

   * - run
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - fast WNS (ps)
     - overflow, DRC
     - cells
     - area (um2), utilization
   * - slice run 1
     - 787c541
     - placed
     - -120.2
     - -191,726
     -
     - not routed
     - 53,619 synth
     - 53.2% at floorplan
   * - slice run 3
     - faaeffb
     - placed
     - -0.7
     - -0.7
     -
     - not routed
     -
     -
   * - slice run 5
     - 0583ee3
     - placed
     - +30.4
     - 0
     - +245
     - not routed
     - 51,272
     - 51.9%
   * - engine run 6
     - 0583ee3
     - placed
     - -238.1
     - -12,254
     - -31.9
     - not routed
     - 41,288
     - 89.5% with slices
   * - slice da37fa7
     - da37fa7
     - placed
     - +37.5
     - 0
     - +229.7
     - not routed
     - 38,547
     - 52.4%
   * - slice run 3 (band 18 um)
     - da37fa7
     - placed
     - +51.3
     - 0
     - +227.7
     - not routed
     - 40,262 with taps
     - 5,518.5, 52.4%
   * - engine run 2
     - e7184f6
     - placed
     - -47.4
     - -174.4
     - +111.3
     - not routed
     - 53,129
     - 7,924.8, 87.8% with slices
   * - engine run 3
     - e7184f6
     - placed
     - -33.6
     - -70.6
     - +150.1
     - not routed
     - 53,150
     - 7,929.2, 87.8% with slices
   * - slice first pass
     - e7184f6
     - clock tree
     - +2.1
     - 0
     - hold +7.5
     - 0 overflow; 15,503 DRC after detailed routing's first iteration
     - 47,725
     - 6,569.6, 61.2%
   * - slice second pass
     - e7184f6
     - global route
     - -0.2
     - 0
     - hold +8.1
     - 0 overflow; 14,511 DRC after detailed routing's first iteration,
       2,801 after the second, 2,212 after the third
     - 44,891
     - 7,576.8 with SRAMs, 59.7%
   * - engine second pass (scratch)
     - e7184f6
     - clock tree
     - -418.1
     - -82,072
     - hold -10.0
     - not routed
     -
     -
   * - slice third pass
     - b10d3aa
     - routed, sign-off
     - -18.7
     - -39.9
     - hold -2.3
     - 0 overflow; 1,394 violations after three detailed-routing
       iterations, 60 DRC errors (36 of 154 windows sampled) and 57
       shorts in the GDS
     - 46,491 with taps
     - 6,410.1, 52.8% at global routing
   * - engine third pass
     - b10d3aa
     - routed, sign-off
     - -813.3
     - -73,850
     - hold -197.6
     - 11,817 overflow; 49,202 violations after one detailed-routing
       iteration
     - 67,713 with taps
     - 9,374.6, with slices

   * - slice closure pass
     - b10d3aa
     - routed, sign-off
     - +19.3
     - 0
     - hold +2.7
     - 0 overflow; 0 violations after seven detailed-routing iterations;
       SIGNOFF PASS, DRC and LVS clean
     - 47,410 with taps
     - 6,436.9, 53.4%
   * - engine closure run 1
     - b10d3aa
     - clock tree
     - -247.6
     - -91,793
     - hold +7.8
     - 21,199 overflow after five global-routing iterations (stopped)
     -
     -
   * - engine closure run 1, tree with insertion delay (scratch)
     - b10d3aa
     - clock tree
     - -246.3
     - -56,466
     - hold +4.7
     - not routed
     -
     -
   * - engine closure run 2
     - b10d3aa
     - global route
     - -82.4 after the tree
     - -7,639
     - hold -13.6
     - 3,637 overflow after 20 global-routing iterations
     - 75,243 after the tree
     - 9,909.3 after the tree
   * - engine closure run 3 (scratch variant)
     - b10d3aa
     - global route, stopped
     - -297.9 after the tree
     - -9,527
     - hold -0.5
     - 38,826 overflow after five global-routing iterations (stopped)
     -
     -
   * - engine closure run 4, 48 um band
     - b10d3aa
     - global route
     - -244.7 after the tree
     - -21,374
     - hold +3.1
     - 68 overflow after 20 global-routing iterations
     -
     -
   * - engine closure run 6
     - b10d3aa
     - global route
     - +1.5 placed, -31.8 after the tree
     - -6,602
     - hold +6.1
     - 106 overflow after 20 global-routing iterations; -609.9 ps with the
       global routes' parasitics after repair_design (repair not finished)
     - 74,445 after the tree
     - 10,269.5 after the tree
   * - engine closure run 8, band edge below the slices
     - b10d3aa
     - global route, no repair
     - -530.1 at the global routes, before repair (-41.9 after the tree)
     - -58,387
     - hold +5.7 after the tree
     - 28 overflow after 20 global-routing iterations
     -
     -
   * - engine closure run 7, 40 global-routing iterations
     - b10d3aa
     - global route
     - -1,510.9 at the global routes, before repair
     - -293,975
     -
     - 20 overflow after 40 iterations (1 h 56 min)
     -
     -
   * - engine closure run 10, critical nets first
     - b10d3aa
     - global route, no repair
     - -282.0 at the global routes, before repair
     - -31,672
     -
     - 37 overflow after 20 global-routing iterations
     -
     -
   * - engine closure run 15, clock nets on M5 to M7
     - b10d3aa
     - global route, no repair
     - -252.2 at the global routes, before repair
     -
     - hold -205.2
     - 648 overflow after 20 global-routing iterations
     -
     -
   * - engine closure run 19, no adjustment on M6 and M7
     - b10d3aa
     - global route and its repair
     - -35.1 before repair, -21.7 after
     - -44
     - hold +8.0 after repair
     - 0 overflow after 13 global-routing iterations
     -
     -
   * - engine closure run 19, detailed routing
     - b10d3aa
     - detailed route (19 iterations)
     -
     -
     -
     - 21 violations, at the south edge's port pins
     -
     -
   * - engine closure round 5, south pins clear of the straps
     - b10d3aa
     - routed, sign-off
     - -124.8
     - -31,120
     - hold -32.4
     - 0 overflow after 10 global-routing iterations; 0 violations after 14
       detailed-routing iterations
     -
     - 10,031.7

   * - engine closure round 6, rebuilt after the scan reorder fix
     - b10d3aa
     - routed, flow extraction
     - -125.8
     - -39,891
     - hold -21.9
     - 0 violations after 20 detailed-routing iterations
     -
     -
   * - engine closure round 6, timing ECO (resizer's view, before its
       routing)
     - b10d3aa
     - routed, repaired
     - -76.3
     - -1,179
     - hold +8.0
     - ECO routing stopped on DRT-1231 twice (7,836 after iteration 1 of
       the first start), started again
     -
     -

   * - engine closure round 7, rebuilt from synthesis
     - b10d3aa
     - routed, flow extraction
     - -130.3
     - -33,718
     - hold -29.4
     - 0 overflow after 20 global-routing iterations; 0 violations after 19
       detailed-routing iterations
     -
     -
   * - engine closure round 7, timing ECO (resizer's view, before its
       routing)
     - b10d3aa
     - routed, repaired
     - -39.4
     - -105
     - hold +8.0
     - ECO routing stopped on DRT-1231 three times, still running
     -
     -

   * - engine closure round 7, timing ECO routed (second start)
     - b10d3aa
     - routed, flow extraction
     - -184.0
     - -53,997
     - hold +2.9
     - 34 violations after 20 ECO iterations; fill cells stopped on an
       overlap (DPL-0033)
     -
     -
   * - engine closure round 8, calibrated repair after global routing
       (estimate at 1.25 times the platform's RC)
     - b10d3aa
     - global routing, repaired
     - -63.4
     - -556
     - hold +7.7
     - 0 overflow; detailed routing 81 violations after 14 iterations,
       unfinished
     -
     -
   * - slice closure round 9, rebuilt from an empty build
     - b10d3aa
     - routed, sign-off
     - +19.3
     - 0
     - hold +2.7
     - 0 violations after 7 iterations; SIGNOFF PASS
     - 47,410 with taps
     - 53.4%
   * - engine closure round 9, calibrated repair after global routing
     - b10d3aa
     - global routing, repaired
     - -97.2
     - -1,184
     - hold +7.9
     - 0 overflow
     -
     -
   * - engine closure round 9, extracted after detailed routing (before
       the routing and timing ECOs)
     - b10d3aa
     - routed
     - -162.5
     - -22,985
     - hold -38.5
     - 8 violations after 20 iterations, 0 after the routing ECO
     -
     -
   * - slice closure round 11, outline sized from the netlist (dropped)
     - 4a629e7
     - routed, sign-off
     - +8.8
     - 0
     - hold +6.4
     - 0 violations; SIGNOFF FAIL on die_area_um2 15,021 against 14,522
     - 6,510.1 um2 of cells
     - 109.728 x 136.890 um
   * - slice closure round 11, frozen outline
     - 4a629e7
     - routed, sign-off
     - +27.2
     - 0
     - hold +6.8
     - 0 violations after 5 iterations; SIGNOFF PASS
     - 41,789 synth, 6,571.5 um2 of cells
     - 54.3% at global routing
   * - engine closure round 11, calibrated repair after global routing
     - 4a629e7
     - global routing, repaired
     - -161.7 before repair
     - -55,365
     - hold -5.6 before repair
     - 0 overflow; repair not ended
     -
     -
   * - respin slice closure round 12, on round 11's slice
     - 4a629e7 with the respin's patches
     - routed, sign-off
     - +27.6
     - 0
     - hold +6.8
     - 28 ECO nets routed to 0 violations; SIGNOFF PASS
     - 41,554 synth, 6,571.5 um2 of cells
     - 14,521.7 um2 die
   * - engine closure round 12, calibrated repair after global routing
     - 4a629e7
     - global routing, repaired
     - -121.1
     - -1,014
     - hold -5.6
     - 0 overflow; detailed routing 8,663 violations after 6 iterations,
       ended by the session (runs/closure_round13.rst)
     -
     -
   * - engine closure round 13, one site of cell padding, calibrated
       repair after global routing
     - 4a629e7
     - global routing, repaired
     - -86.9
     - -857
     - hold -7.4
     - 0 overflow, 24.13%; detailed routing 4,771 violations after 6
       iterations, not ended
     -
     -
   * - engine closure round 14, round 13's global routing routed in
       detail again, a database saved after each iteration
     - 4a629e7
     - detailed routing
     -
     -
     -
     - 1,366 violations after 12 iterations, still routing
     -
     -
   * - engine closure round 14, tree stage with HOLD_REPAIR_CELLS=HB*
       (variant hbexp2)
     - 4a629e7
     - tree
     - -92.1
     - -278
     - hold +2.2
     - 0 overflow, 23.86% at global routing; repaired to -70.2 ps
       (TNS -4.31 ns), hold -6.3 ps, 2,944 hold buffers; not routed
     -
     - 2,787 hold buffers (284.4 um2) against 6,886 (502.0 um2)
   * - engine closure round 15, hold buffers freed, no strip (variant hb)
     - 4a629e7
     - global routing, repaired
     - -70.2
     - -4,306
     - hold -6.3
     - 0 overflow, 23.86%, 1,708,437 um; round 14's variant to the
       picosecond
     - 72,347
     -
   * - engine closure round 15, strip above the south edge at 80%
       (variant strip)
     - 4a629e7
     - tree
     - -192.1
     - -15,236
     - hold +8.0
     - 17 overflow left, 35.70%, 2,576,894 um at global routing; not
       repaired
     -
     -
   * - engine closure round 15, strip at 90%, hold buffers freed
     - 4a629e7
     - global routing, repaired
     - -38.4
     - -2,770
     - hold -6.3
     - 0 overflow, 20.47%, 1,464,402 um
     - 69,169
     -
   * - engine closure round 15, strip at 90%, routed
     - 4a629e7
     - detailed routing, as extracted
     - -58.0
     - -3,322
     - hold -18.4
     - 0 violations after 17 iterations (1 h 31 min); 48 pins over a slew
       or capacitance limit
     -
     -
   * - engine closure round 15, sign-off of the routed engine
     - 4a629e7
     - routed
     - -58.0
     - -1,883
     - hold -18.4 (-14.9 at FF)
     - drc clean on 330 of 1,650 windows; SIGNOFF OPEN on ir (7.60%),
       slack, clocks (45.48 ps of port skew) and electrical (48 slew pins)
     - 58,220 in the final netlist
     - 9,383.8
   * - flat, closure round 15, flow/flat_timing.sh with the SRAM derate
     - 4a629e7
     - routed
     - -82.1
     - -738
     - hold -20.2
     - func mode; hold -28.0 at SS; flat clock 534.3 ps mean, 164.4 ps
       skew at SS
     -
     -

Records:

- first_synthesis.rst: cell and flop counts at the first synthesis, the
  reduction of the slice's flops and the choice of PIXELS_PER_CYCLE.
- slice_placement.rst: the slice's placement runs.
- engine_placement.rst: the engine's placement runs.
- bench.rst: the testbench, its figures, coverage and the mutant runs.
- first_pass.rst: scan, spares, clock trees and routing of the first full
  pass, and the own checks on it.
- second_pass.rst: the slice's routing layers and spares, the engine's clock
  tree in parts and its global routing, in the second run of the full pass.
- third_pass.rst: both levels from synthesis to GDS on the frozen RTL, the
  whole sign-off runs, the project's own checks and flat timing.
- closure_pass.rst: the closure round: the slice signed off, and the
  engine's pin registers, tree, grid and bumps, judged to global routing.
- closure_round2.rst: the engine's 48 um band, clock regions and long wires
  into the slices, judged to global routing.
- closure_round3.rst: the engine's global routing without overflow or
  detours, its repair in a session of its own, and detailed routing.
- closure_round4.rst: the engine's detailed routing of run 19, where its
  last violations lie, and the ECO stage for them.
- closure_round5.rst: both levels rebuilt from an empty build, the engine's
  south pins clear of the supply straps, the slice's early views, the
  engine routed clean and its sign-off run, and the scan reorder's fault.
- closure_round6.rst: the engine routed after the scan reorder fix, the
  timing ECO after detailed routing and its faults, the engine's spares in
  the channels, the unnamed registers of u_axil_front, and the respin
  slice's whole sign-off.
- closure_round7.rst: the engine rebuilt from synthesis and routed, the
  tree builder's open clock pin, logic in a channel, the timing ECO's
  buffering and restart, and the causes of the engine's drop and of the
  slice's tree insertion.
- closure_round8.rst: why round 7's timing ECO read worse once routed, the
  parasitic estimates against the extraction, the calibrated repair after
  global routing, the ECO that routes every net again, and the spare flop
  that the tree's repair widened.
- closure_round9.rst: both levels rebuilt from an empty build with ``make
  -j 2 signoff`` and its two faults, the engine's routing on the slice's
  early views, the routed engine against the calibrated repair, the hold
  buffers at the south edge and the slice's new tree.
- closure_round10.rst: round 9's engine signed off in full, its
  extraction against the repair's estimates net by net, the slice routed
  and signed off on its new tree, and the engine built again on it.
- closure_round11.rst: lane_tx's parked words for a lane's rate after a
  stall, the planned stat_ptr_err arcs, the SRAM derate in flat timing, the
  frozen slice outline, and both levels and the respin's slice laid out
  again on them.
- closure_round12.rst: the respin ECO's trim of the spare tie nets, the
  respin's slice signed off, the respin's stat_ptr_err arc at equal loads,
  and round 11's engine repaired after global routing and its detailed
  routing, which did not end.
- closure_round13.rst: where round 12's detailed routing stuck, the
  engine placed again with cell padding, the repair's stop on a port, and
  the engine's global and detailed routing.
- closure_round14.rst: round 13's engine routed in detail again with a
  database saved after each iteration and a resume from it, the cells
  where its violations gather, and the tree's hold repair with ASAP7's
  hold buffers.
- closure_round15.rst: both levels built again on a new machine, the
  engine's hold repair on ASAP7's hold buffers and a placement cap on
  the strip above its south edge, judged at global routing, and the
  engine's detailed routing, which ended without violations.
- respin_eco.rst: the slice's metal ECO from spare cells, its routing,
  counts and timing, and its whole sign-off.
- respin_rtl.rst: the metal respin's RTL and testbench patches, the
  model's respin revision and the function runs on the respin.
- signoff.csv: the main figures of the last whole sign-off run of each
  level, written by sign-off's --record.
