Relayout engine integration
===========================

relayout_engine is delivered as a hard block of 476.496 x 317.250 um that
holds eight hardened relayout_slice blocks of 108.000 x 134.460 um. The hub
abuts its south edge, the descriptor, register, reset and scan pins are on
its west edge, and the chip's bumps feed its M9 supply straps. This note
gives what the chip needs to place, connect, time and power the engine, and
what is still open. Functions, ports and registers are defined in the
Relayout engine interface and the Hualien-SRE relayout engine specification.

Figures name the run that made them. The slice's are from the closure
pass, whose whole sign-off ended SIGNOFF PASS. The engine is not signed
off (see Open items). The hand-off engine is the third pass's
476.496 x 317.250 um block. The flow now builds a 494.640 x 329.400 um
engine with a 48 um south band and a 30 um west column. That engine was
routed clean in closure round 5, but its netlist differs from the RTL in
nine registers through a fault of the flow's scan reorder, since fixed, so
it is not handed off; the outline and the south pins' positions will
change with the next routed engine.

Hand-off files
--------------

``make handoff-available`` collects the files that exist into
build/handoff/REVISION/LEVEL, for the base revision's slice and engine and
the respin's slice. ``make handoff`` also asks for the respin's engine,
which has not been built, so it stops at make's "No rule to make target"
on its first file. Each folder holds a SHA256SUMS of its files.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - DESIGN.gds
     - layout, the engine's with the slices' GDS merged into it
   * - DESIGN.lef
     - abstract LEF, with the occupied layers blocked
   * - DESIGN_SS.lib, _TT.lib, _FF.lib
     - timing model per corner, each written in a session with only that
       corner loaded, from the routed database with its SPEF
   * - DESIGN.v
     - final netlist
   * - DESIGN_SS.spef, _TT.spef, _FF.spef
     - parasitics, one file under three names (below)
   * - DESIGN_func.sdc, DESIGN_shift.sdc
     - constraints of each mode, as plain SDC (below)
   * - DESIGN_scan_chains.txt
     - the order of every scan chain, flop by flop

The kit has one extraction rule set, so the SPEF is extracted once from the
routed database and the three corner names are hard links to that file.
Corner differences come from the Liberty only.

The project's SDC selects its mode from the environment (SIGNOFF_MODE,
func by default) and sets its port delays through the sign-off tool's own
Tcl. The hand-off SDC of each mode is written back with write_sdc from an
OpenROAD session that reads the routed database and its SPEF at SS and then
the project's SDC in that mode, so any SDC reader can take it. Its input
and output delays count from the clock pin of one register inside the
block (``-reference_pin``), the register nearest the mean clock arrival, so
a tool must read it with the block's netlist. The slice's SDC derates the
SRAM's arcs by naming its library, which the flow calls
fakeregfile_128x64_slow, _typical and _fast per corner, and the hand-off
file names the slow one. At the chip level the engine is timed through its
Liberty views, and the chip's SDC needs only the clocks, the reset bounds
and the port budgets of the tables below.

The base engine's files are the third pass's. Its GDS, netlist and views
hold the third pass's slice, not the signed-off slice of the base slice's
folder, so the two base folders do not belong together. The respin's
slice is the signed-off slice with the metal ECO.

Abutment and pins
-----------------

The south edge holds the 2,325 fabric pins on M5 in the order of the hub
interface table (Relayout engine interface, Hub interface table). From
west to east come sixteen groups, one for each byte of a lane, and each
lists for slice 0 to 7 the read byte, the write byte and the write strobe
of that byte. The request, response and handshake pins and clk sit in the
middle, between the groups of bytes 7 and 8. The third pass's layout check
at placement compared its south pins against that table and found all
2,325 in order.

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 12 34

   * - group
     - edge, layer
     - pins
     - clock
     - budget (specification)
   * - fab_rd_data, fab_wr_data, fab_wr_strb
     - south, M5
     - 2,176
     - clk
     - 360 ps
   * - fabric requests, handshakes, fab_wb_valid, clk
     - south middle, M5
     - 149
     - clk
     - 360 ps
   * - desc_valid, desc_ready, desc_data
     - west, M4
     - 130
     - clk
     - 450 ps
   * - AXI4-Lite, irq
     - west, M4
     - 107
     - axil_clk
     - 1,000 ps
   * - rst_n, axil_rst_n, axil_clk
     - west, M4
     - 3
     -
     - 909 ps to the first flop
   * - scan_en, scan_in, scan_out
     - west, M4
     - 161
     - clk, chain 79 axil_clk
     - 20% of the period
   * - VDD, VSS
     - M9 straps
     - 2
     -
     -

Every input is driven by BUFx4_ASAP7_75t_R and every port loaded with 4 fF,
and budgets count from the mean clock arrival at the engine's registers.
Each fabric bit is registered beside its pin. The engine uses M1 to M7 for
signals, and M8 and M9 carry only power. The slice's 537 signal pins are
all on M5 along its south edge, and its supply pins are M5 straps.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - functional
     - shift
     - relation
   * - clk
     - 909 ps (1.1 GHz)
     - 10 ns
     - core and fabric clock, pin in the middle of the south edge
   * - axil_clk
     - 1,818 ps
     - 10 ns
     - clk divided by two outside the engine, rising edges on every other
       rising edge of clk
   * - scan_en
     - held at 0
     - held at 1
     - moved by the tester between shift cycles only

clk and axil_clk are related, and paths between them are timed at 909 ps
with no synchronizer. The chip must therefore derive axil_clk from clk
with a common origin and balance both to the engine's pins, as for one
clock. Uncertainty is 27 ps for setup and 8 ps for hold in both modes, with
5% on-chip variation (specification, Clocking).

The Liberty views are written with the clocks propagated and a source
latency of 0, so each arc carries the block's own insertion delay and the
chip's tree is balanced at the clk pin as for an ordinary cell. The measured
trees still miss the plan, which the chip's skew budget must allow for:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - tree, insertion and skew
     - plan
     - measured
     - run
   * - slice at SS
     - 210 and 25 ps
     - 300.2 and 33.4 ps
     - closure pass, routed
   * - slice at TT
     - 210 and 25 ps
     - 219.3 and 25.9 ps
     - closure pass, routed
   * - engine flat at SS
     - 410 and 50 ps
     - 629.5 and 344.1 ps
     - third pass, routed

Resets
------

Both resets are active low and asynchronous at the pin, and they are the
engine's only asynchronous inputs. Each feeds the first flop of its
domain's two-flop synchronizer, followed by three chain flops, and the
logic is reset from the last one. The constraints bound the wire from each
pin to that flop by 909 ps and leave hold untimed. Either reset may be
asserted alone, and its outcome is given in the Relayout engine interface
(Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - reset
     - domain
     - minimum pulse
     - note
   * - rst_n
     - clk
     - 4 clk cycles
     - resets the slices too, two registers later than the top's fabric
       collector
   * - axil_rst_n
     - axil_clk
     - 4 axil_clk cycles
     - resets the AXI front only

A shorter rst_n pulse can release the fabric collector before the slices
and leave fab_wr_valid unknown, so the minimum must be kept by the chip's
reset controller.

Scan
----

The engine has 80 chains on scan_in[79:0] and scan_out[79:0], shifted with
scan_en at 1 and both clocks at 100 MHz from the tester. Each chain stays
in one clock domain, so no lockup latch is used, and clock gates take
scan_en on their test pin.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - chains
     - clock
     - contents
     - flops a chain (third pass)
   * - 0 to 63
     - clk
     - chain 8s+c is chain c of slice s
     - 886 or 887
   * - 64 to 78
     - clk
     - the top's clk registers
     - 792 or 793
   * - 79
     - axil_clk
     - the top's axil_clk registers
     - 81

The specification allows at most 1,000 flops a chain. Every chain shifted
in the scan shift simulation on both levels' final netlists (third pass for
the engine, closure pass for the slice). The order of each chain is in the
hand-off's scan chain file. The spare flops are in the chains with their
inputs tied.

Power
-----

The engine has one supply, VDD, with VSS as its return, both on M9 straps
that run north to south. The rail is 0.70 V in the drop analysis, and the
Liberty corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The chip's bumps feed the M9 straps, each bump at three
points 6 um apart under its 16 um pad. Each rail has a bump every 40 um both ways on every other strap
of its own, and the rows of the two rails lie half a pitch apart.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - rail
     - bumps
     - columns (x, um)
     - rows (pad centre y, um)
   * - VDD
     - 108
     - 12, from 16.08 every 40 um to 456.08
     - 9: 23.28, 52 to 292 every 40 um, 308.88
   * - VSS
     - 96
     - 12, from 6.08 every 40 um to 446.08
     - 8: 32 to 272 every 40 um, 298.88

The bump points are generated from the engine's floorplan database by the
project's bump script and are the ones that the engine's sign-off reads.
The rows start 12 um (VDD) and 32 um (VSS) above the south edge, because
the band's pin registers and their clock leaves are the densest load of the
die. A pad that would overhang the end of its strap is moved along it, so
the top rows are kept (308.88 and 298.88 um). This pattern comes from the
closure round's floorplan, and the third pass's routed engine in the
hand-off was signed off with the earlier pattern.

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - figure
     - limit
     - measured
     - run
   * - slice power, workload, func, TT
     -
     - 57.35 mW
     - closure pass, sign-off
   * - engine power, slices included at 56.72 mW each
     -
     - 499.32 mW
     - third pass, sign-off
   * - slice static drop, VDD
     - 0.5%
     - 0.395%
     - closure pass, sign-off
   * - engine static drop, VDD and VSS
     - 2.5%
     - 21.0% and 6.64%
     - third pass, sign-off
   * - engine early drop, VDD and VSS, slices' logic not counted (210.0 mW
       drawn)
     - 2.5%
     - 1.914% and 1.886%
     - closure run 2, after the tree

The 3% of static drop allowed on each rail is shared as 0.5% in the slice
and 2.5% in the engine, since their drops add.
The early figures use the bumps above on run 2's database after the clock
tree. Sign-off's drop analysis, which counts the slices' logic, has not
been run with them.

Estimates
---------

The kit's SRAM (fakeregfile_128x64) has one Liberty file, at typical. The
flow loads it under a library name for each corner, and the slice's SDC
derates its arcs by 10% either way. Every slice port is registered at its
pin, so the port arcs of the slice's Liberty do not pass through an SRAM,
but the following figures rest on the typical model or on the 4 mW that
the sign-off takes for each SRAM, and are therefore estimates:

- the slice's setup slack at SS (+19.3 ps) and hold slack at FF (+2.7 ps),
  closure pass, on the paths into and out of the SRAMs,
- every power figure above, which counts 4 mW for each SRAM,
- every static drop figure above, which draws that power.

The kit's SRAM has no layout either, so its cells are empty in the GDS,
which the flow allows for that cell alone.

Open items
----------

The base slice is signed off: its whole sign-off run in both modes ended
SIGNOFF PASS with 28 checks passed (closure pass). The respin's slice
passed the equivalence, placement, frozen, goals and routing checks of its
own sign-off configuration (respin ECO), and its other checks have not
been run, so it is not signed off. The respin's engine has not been built.

The engine is not signed off. Its routed database is the third pass's, on
the third pass's slice, whose own sign-off ended SIGNOFF OPEN, and the
closure round rebuilt the engine only to global routing, where 3,637 of
overflow remained in the band's middle after 20 iterations (closure run 2).
The third pass's sign-off misses stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - check
     - figure
     - run
   * - routing
     - detailed routing stopped after one iteration with 49,202
       violations, 7,281 shorts
     - third pass
   * - DRC
     - 8,376 violations in the 308 of 1,536 windows that sign-off sampled
     - third pass, sign-off
   * - LVS
     - 1,766 shorts, VDD to VSS among them
     - third pass, sign-off
   * - setup at SS
     - -813.3 ps on 1,281 of 26,500 endpoints, output setup -214.9 ps
     - third pass, sign-off
   * - hold at FF
     - -197.6 ps on 5,368 endpoints, output hold -9.2 ps
     - third pass, sign-off
   * - slew and capacitance
     - 2,476 pins over 0.32 ns, 155 pins over 46.08 fF
     - third pass, sign-off
   * - port-register skew
     - 154.6 ps against 45.45 ps
     - third pass, sign-off
   * - static drop
     - 21.0% on VDD, 6.64% on VSS
     - third pass, sign-off
   * - slice views
     - 11 differences between the routed slice's LEF and the one the
       engine was built with
     - third pass, sign-off

Until the engine is routed and signed off on the signed-off slice, its
hand-off files can serve for floorplanning, pin and bump planning and
early chip timing, and not for tape-out. Eight-fragment 8x tiles run at
less than half the lane rate, a stated limit of the release
(specification, Performance).
