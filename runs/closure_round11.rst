Closure pass, eleventh round
============================

This round changes the slice's RTL so that a write lane restarts at once
after a long stall, gives the base slice's views a clock arc on
stat_ptr_err so that the engine times the respin's PTR_ERR nets, applies
the slice's SRAM derate in the flat timing run, and lays out both levels
and the respin's slice again on it. The build folder of round 10 was lost
with its machine, so every stage ran from an empty build.

Write lane after a stall
------------------------

The bench's new stall_rate phase (the last phase of the stalls run) holds
every fab_wr_ready low for 1,500 cycles while each slice converts a run of
four four-fragment 8x tiles, with reads returned one cycle after the
request, and then needs a beat in every cycle on every lane from the rise
to the lane's last beat. On the RTL before this round it failed on every
lane::

    stall_rate: lane 0 wrote 145 beats in 148 cycles (1565 to 1712)
    BENCH FAIL at 1651199 ps: stall_rate: lane 0 idle in cycles 6 to 8 after fab_wr_ready rose (1 is cycle 1565), 145 beats in 148 cycles

Once the slice's four credits are used up, lane_tx dropped the words that
it had read ahead and read the ring again when a credit came back, which
takes eight cycles from the first pop to the next beat in fab_coll, while
the FIFO and the pin register hold five.

The first mend tried was in fab_coll alone: eight FIFO entries and a credit
returned for every entry that no credit covers, with the slice's four
credits unchanged. Its synthesis gave the top 52,706 cells against 36,860
(fab_coll 35,546), over the 42,000 that sign-off's size check allows, and
it was dropped before layout. The mend that stands is in the slice: lane_tx
reads at most two words ahead of its sends, and a word that arrives without
a credit, or before its tile is granted, is parked in one of two 128-bit
registers in dst_buf. Parked words go first, so a lane sends again in the
cycle in which lane_tx's credit register sees a credit. The slice's credits
and ports are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - bench (Verilator, every run of design.json)
     - before
     - after
   * - stall_rate phase
     - fails, 145 beats in 148 cycles a lane
     - passes, 145 beats in 145 cycles a lane
   * - workload tile_cycles
     - 40
     - 39
   * - workload read and write, B a cycle
     - 110 and 111
     - 112 and 113
   * - coverage, lines and branches
     - 100% and 99.7%
     - 100% and 99.7%
   * - mutants caught
     - 29 of 30, 19 of 20
     - 28 of 30, 19 of 20

The new survivor holds lane_tx's gap register at 0. With parked words the
empty read cycle that gap leaves for a run's metadata beat is no longer
needed, and a bench build with gap tied to 0 gave the same figures in eight
runs (runs/bench.rst). The register stays, since the RTL is laid out.

PTR_ERR nets in the base engine
-------------------------------

flow/scripts/planned_arc.py gives stat_ptr_err the arcs of stat_meta_err
in each Liberty file of the base slice, early and routed. The engine's
static crossing entry for the pin goes. On the first slice of this round
(the larger outline below) the respin's own arc, written from its ECO
database, against the planned one (SS, cell_rise, loads 1.44 to 92.16
fF)::

    respin minus planned: -8.1 -4.4 -0.2 4.4 12.1 27.4 58.1 ps

so for loads up to 11.5 fF the planned arc is within 8.1 ps of the
respin's, and above that the respin's INVx4 is slower. On the slice of the frozen outline the figures are within 1 ps of these (Respin slice, below).

At the engine's tree, with placement estimates, the eight paths are timed
in clk from the slice's clock pin through the copied arc, u_regs' OR4 and
OA21 into u_regs/ptr_err_q. Slice 3's is the worst, at +26.4 ps (the others
+121.2 to +504.6 ps)::

    433.5 ^ clock_trunk_10/Y, 453.5 ^ u_slice3/clk
    356.4  809.9 v u_slice3/stat_ptr_err (relayout_slice)
    150.2 1059.2 v u_regs/_717_/Y (OR4x1_ASAP7_75t_SL)
           1440.3 data arrival, 1466.7 data required, 26.4 slack (MET)

These are placement estimates. The repair after global routing had not
ended when this record was written (see Engine at global routing), so the
paths have no figure from global routes yet.

SRAM derate in flat timing
--------------------------

flat_timing.tcl now reads the two set_timing_derate lines of
fakeregfile_128x64 from the slice's constraints and applies them after the
engine's. Pointed at the engine's constraints instead it stops::

    Error: flat_timing.tcl, 82 flat_timing: 0 SRAM derate lines in /work/main/constraints/relayout_engine.sdc, expected 2

On the synthesized netlists of both levels (func, SS, ideal clocks, no
SPEF) the worst SRAM read path, from a destination SRAM's rdata_out into a
parked word, has 577.2 ps of slack without the derate (a scratch copy of
the script that skips the two lines) and 566.3 ps with it::

    SRAM_DERATE set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
    SRAM_DERATE set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
    RESULT sram_setup 566.3 u_slice0/u_dst_buf/g_half[1].u_sram/u_macro/rdata_out[63] u_slice0/u_dst_buf/parked[127]$_DFFE_PP_/D

The worst SRAM hold path, into an SRAM's wdata_in, reads +19.8 ps either
way. The routed flat run, with propagated clocks and SPEF, was not made
this round, since the engine was not routed.

Slice outline
-------------

The slice's outline was sized again from each synthesis
(flow/slice/outline.tcl). With the parked words it came out 109.728 x
136.890 um, and that slice, routed to 0 violations, failed only the goal of
its whole sign-off run::

    FAIL  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 15021 (at most 14522)
    SIGNOFF FAIL slice (not signed off): 27 passed; failed: goals

(setup +8.8 ps, hold +6.4 ps, 63.76 mW, drop 0.431%). The run took 35 min
on 6 jobs; hold is the worst of all corners. The outline is now
the frozen 108.000 x 134.460 um (flow/plan.tcl). The floorplan check then
projected 55.1% with the plan's growth of 1.15 and failed CI, while the
slice measured 54.3% at global routing (6,625.5 um2 of cells and taps
against 5,860.2 um2 at the floorplan), so the growth is now the measured
1.13. The engine of the larger slice, placed and globally routed, was
dropped with it.

Engine repair and the rows' halo
--------------------------------

On the engine of the larger slice the repair after global routing
stopped::

    [INFO DPL-0035]  wire44840
    [INFO DPL-0035]  wire45026
    [ERROR DPL-0036] Detailed placement failed.

Both are BUFx16f that repair_design put on a spare scan hop across slice 6
(spare_r13c11_flop1 to the next spare 113 um east), at y = 333.18 um, in
the 0.27 um between the slice and the core's edge. MACRO_ROWS_HALO leaves
no row within 1 um of a slice, and the eviction before each legalisation
only moved cells that stood over a slice. Within the global routing stage
a slice now counts with its rows' halo (engine/global_route.tcl sets
evict_rows_halo). The stages before keep the eviction as it was.

Slice on the frozen outline
---------------------------

``make slice-views`` from the slice's global routes (NUM_CORES 7 to global
routing, 8 in detailed routing) routed to 0 violations in 5 optimization
iterations, and ``signoff run signoff/slice.toml -j 6 --record`` gave::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS     0.027219 ns, u_fmask_dec/offset[2] to u_fmask_dec/pixels_pointers[19]
    slack hold/func/SS      0.027231 ns, scan_in[6] to u_xbar/g_slot[5].word[102]/SI
    ir drop/VDD             0.39514 % (at most 0.5)
    clocks port_skew/SS     0.010302 ns (at most 0.04545), 0 of 531 port registers over
    power total             66.21 mW on the run test=workload, mode func, corner TT
    goals die_area_um2      14522

It took 35 min 9 s. Against round 10's slice (runs/closure_round10.rst):
setup +27.2 ps against +15.1 ps, hold +6.8 ps against +5.7 ps, 41,789
synthesized cells against 40,111, and 66.21 mW against 63.04 mW at TT. The
3.2 mW are mostly the parked words' 256 flops, loaded from the SRAM's data
in every cycle in which a word parks, and their select.

.. image:: images/slice_final_round11.png
   :width: 300
   :alt: relayout_slice of closure round 11 after detailed routing

flow/scripts/measure_clocks.tcl on the routed slice reads 211.7 ps of mean
insertion and 32.7 ps of skew at SS (164.2 and 28.7 ps at TT, 140.2 and
28.9 ps at FF) against the plan's 210 and 25 ps.

Respin slice
------------

The respin's ECO stopped on the first slice of this round::

    Error: slice_eco.tcl, 233 slice_eco: lane_data[27] has no tied input

With the parked words, lane_data's input is one AO221 whose A2 is
meta_enc's kept tie of the code bit, and the ECO looked for the tie one gate
further up. It now takes a tied input of the driving gate itself
(u_dst_buf/_2896_/A2 for word 0). On that first slice the respin's whole
sign-off run failed on frozen (the except list named the round-5 slice's
nets), on the die area goal, and on two spare tie nets that the trim had
cut off from a flop's D (spare_r0c4_low and spare_r1c3_low in lvs, routing
and parasitics). The except list now names this round's nets. On the slice
of the frozen outline the ECO took 13 spares and routed its 28 nets to 0
violations. The comparison of the respin's arc on stat_ptr_err with the
planned one that stood here set the two tables side by side entry by
entry, but the respin's Liberty indexes its loads from 2.88 to 184.32 fF
and the planned arc from 1.44 to 92.16 fF, so each difference paired two
loads; at equal loads the respin's arc is the faster
(runs/closure_round12.rst).

``signoff run signoff/slice_respin.toml -j 5 --record`` gave::

    PASS  frozen       (the except list of this round's nets)
    FAIL  lvs          6 of 7 items passed, 395 s
            fail opens: 1 of 45287 nets open: spare_r1c4_low (spare_r1c4_ao22x1_29/B2 on M1 at 91.071 25.497 um does not reach spare_r1c4_bufx4_8/A)
    FAIL  parasitics   0 of 3 items passed, 412 s
            fail SS: 1 of 45280 loaded nets have no or partial parasitics (unrouted or open?): spare_r1c4_low

lock, placement, grid, size, design, structure, electrical, slack,
corners, macros and crossings passed as well. The run was still going
(bench, routing, DRC and the rest) when this record was written, and it is
not complete here. The open is the one seen on the first slice: the ECO
takes A1 and A2 of an AO22 spare as an AND2, and eco/hold_nets.py drops
every path of the tie net that carries a via onto a taken pin, and with it
the M2 path that also reaches the spare's B2, which stays tied. So the
respin's slice is not signed off on this RTL; the fix belongs in the trim
(keep the rest of such a path) or in ECO_AVOID_SPARES. runs/signoff.csv keeps the
slice_respin rows of the respin's last whole run, on the round-5 slice, and
its slice rows are this round's.

Engine at global routing
------------------------

``make NUM_CORES=7 engine-cts`` on the slice's early views, then ``make
engine-grt`` (14 threads). At the tree the stage's repair ended at
-158.0 ps of setup and +8.0 ps of hold (placement estimates), with 16
port clock pads; the worst paths then ran from the core reset chain
(u_reset_chain_core/chain_n[2]) into g_slice_port[7]'s valid registers
(-259.0 ps) and into u_axil_front's read data (-73.5 ps). Global routing
ended with no overflow (26.23% of the resources used, 1,879,043 um of
wire), and the repair in its own session read, at 1.25 times the
platform's RC::

    route_repair: global routes, before repair
    worst slack max -161.65
    tns max -55365.35
    worst slack min -5.61
    tns min -143.68

against -153.70 ps and -36.12 ns on the engine of the larger slice. That
repair was still in its first repair_design pass, on a machine loaded with
the slice's and the respin's sign-off runs, when this record was written,
so this round has no repaired figure and no detailed routing of the
engine.

Not run
-------

- The engine on this RTL was not routed, so there is no engine sign-off,
  flat timing with SPEF or clock measure over the engine on it, and the
  respin's engine, which is the base engine's routed database with the
  respin slice's views, was not built or signed off. The PTR_ERR nets are
  therefore not shown in the respin's sign-off (signoff/pending,
  respin_ptr_err).
- ``make signoff`` was not run end to end.
