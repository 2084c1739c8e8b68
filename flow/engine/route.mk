# relayout_engine: routing

# Global routing
# The lanes' data crosses the die horizontally from the hub's interleaved
# pins to the slices: 3,963 nets crossed its middle in the second pass, on
# M2, M4 and M6 in the band and on M6 alone over the slices. The platform's
# uniform adjustment of 0.25 takes a quarter of M6, whose long straight
# wires need no room for pin access, so M4 to M7 are derated less than the
# cell rows' M2 and M3. M6 and M7 keep every track, because over the slices
# the router already halves M6 as a layer above their M5 obstruction. With
# 0.15 on M4 and 0.05 on M6 and M7, closure run 10 ended with 37 of overflow
# (single tracks at the band's M5 via stacks and in one M6 row over slice
# 1), and its long nets and clock nets took detours of several times their
# span. With 0.10 on M4 and none above M5, run 19 had no overflow after 13
# iterations in 14 minutes, 8% less wire (1.58 m against 1.72 m) and -35.1 ps
# before repair against -282.0 ps.
export PRE_GLOBAL_ROUTE_TCL = $(REPO)/flow/engine/global_route.tcl
export REPO_DIR = $(REPO)
export ROUTE_LAYER_ADJUSTMENTS = M2 0.3 M3 0.3 M4 0.1 M5 0.15 M6 0 M7 0
# The clock tree's non-default rules come off before global routing
# (scripts/route_layers.tcl gives the reason).
export ROUTE_CLOCK_NDR_OFF = 1
# Repair after global routing
# The stage itself does not repair (SKIP_INCREMENTAL_REPAIR). Repair runs in
# a session of its own, engine/route_repair.tcl, which gives the reason.
# Buffers that land over a slice are moved off it before legalisation
# (engine/global_route.tcl).
export SKIP_INCREMENTAL_REPAIR = 1
# The repair estimates every layer's resistance and capacitance 1.25 times
# the platform's, as the extraction of closure round 7's routed engine read
# against its global routes (engine/route_repair.tcl gives the figures). On
# that round's repaired routes the calibrated estimate read -163.1 ps and
# -34.6 ns of setup, against the extraction's -130.3 ps and -33.7 ns, and
# a second repair with it reached -63.3 ps and -0.60 ns (work run).
export ROUTE_REPAIR_RC_SCALE = 1.25
# Hold is repaired with 0.75 times the platform's values, since the
# extraction reads under the estimate on most nets (engine/route_repair.tcl).
export ROUTE_REPAIR_HOLD_RC_SCALE = 0.75
export ROUTE_ALLOW_CONGESTION = 1
# No antenna repair after global routing. The platform has no antenna diode
# (GRT-0246) and the repair found no violation, but with overflow left the
# stage's next estimate_parasitics then found no global routes and stopped
# (EST-0005), twice, 12 and 15 minutes in. Antennas are repaired after
# detailed routing and judged by sign-off.
export SKIP_ANTENNA_REPAIR = 1
# Twenty extra iterations, because the lanes' nets have to move out of the
# band and over the south row to clear it. With the 48 um band they took the
# overflow from 1,253 (five) through 466 and 124 to 106 in 31 minutes
# (closure run 6). Forty took it to 20 in 1 h 56 min, with 10% more wire
# (2.00 m of global routes against 1.82 m, run 7), so the stage stays at
# twenty.
#
# The 5% of nets with the least slack go first in the extra iterations, and
# the router weighs each layer's resistance. On run 8's tree that took the
# worst slack with the global routes' parasitics, before repair, from -530.1
# to -282.0 ps and the total from -58.4 to -31.7 ns, for 37 of overflow
# against 28 (closure run 10).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 20 -congestion_report_iter_step 5 -verbose -allow_congestion \
  -critical_nets_percentage 5
export ENABLE_RESISTANCE_AWARE = 1

# Detailed routing
# Started only on a global routing without overflow. On closure run 19 the
# router went from 56,730 violations after iteration 0 to 89 after 12, 18
# after 18 and 11 after 29, and then held 11 to iteration 43, all at the
# south edge where two supply straps stand among the port pins (engine/
# route_eco.tcl gives the detail). Iterations 13 to 43 took up to 28
# minutes each, and single-threaded for most of that. The router stops
# after 19 iterations, and the ECO stage, route_eco.tcl, takes what is left:
# it rips up the nets in each violation and the supply via stack that they
# meet, and routes them again in at most ROUTE_ECO_END_ITERATION
# iterations. The Makefile starts it again when the router stops on a pin
# without an access point (DRT-1231).
export DETAILED_ROUTE_END_ITERATION = 19
# The router writes a database after each iteration (engine/
# route_snapshot.tcl), from which engine/route_resume.tcl goes on when a
# run is stopped before it ends.
export PRE_DETAIL_ROUTE_TCL = $(REPO)/flow/engine/route_snapshot.tcl
export ROUTE_ECO_END_ITERATION = 20

# Final netlist
export PRE_FINAL_REPORT_TCL = $(REPO)/flow/scripts/unique_names.tcl
