Floorplan
=========

The block is two rows of four slices with the top's spine between them.
Slices 0 to 3 form the north row and are placed R0, slices 4 to 7 form the
south row and are placed R180, both numbered west to east. Every slice then
has its engine pins on the die edge and its crossbar pins on the spine. This
document derives the sizes that the layout scripts in ``flow/`` use, and
lists what the floorplan check holds the placed design to.

Slice
-----

Inside a slice the eight SRAMs form one block at the north-west corner. The
engine ingress and ROB take the column east of it, from the engine pins on
the north edge down to the crossbar pins on the south edge. The bank queue,
lock table, ALU and response queue take the strip between the SRAM block and
the south (spine) edge.

SRAM block
~~~~~~~~~~

A ``fakeram_256x64`` is 16.72 x 42.0 um with all 141 signal pins on its left
edge, on M4 at a 0.288 um pitch. Macros are paired so that two pin edges face
one channel: the left macro of a pair is mirrored (MY) and the right one is
placed R0. Two pairs make a band and two bands make the block.

================================= ========== ==============================
Item                              Size (um)  Reason
================================= ========== ==============================
macro width, four in a band       66.88      4 x 16.72
pin channel, two per band         9.0        282 pins on the two facing
                                             edges, plus the address and
                                             write-data fan-out and the
                                             read mux
gap between the pairs             1.0        back edges, no pins
halo on the east side             1.0        rows stop 1 um from a macro
block width                       86.88
two bands and the gap between     86.0       2 x 42.0 + 2.0
halos and grid snap               3.0        bottom edges on a 2.16 um grid
block height                      89.0
================================= ========== ==============================

Macro bottom edges sit on multiples of 2.16 um, the common multiple of the
row height (0.27 um) and the M4 pitch (0.048 um), so that the macro pins
land on M4 tracks and the rows around the block stay whole. The channels
take cells at a density of at most 60%, so that the wires into the 282 pins
keep their room. The top band is flush with the north edge of the core,
because short rows between a macro and the core edge get no tap.

Core size
~~~~~~~~~

The core height is 428 rows (115.56 um): the SRAM block (89.0 um) and a bank
strip of about 26 um for the bank pipeline, the response queue and the
spine-side pins. The width follows from the cell area at 53% utilization,
counted after the scan flops replace the plain ones:

.. math::

   W = \frac{A_{cells} + A_{SRAM}}{0.53 \times 115.56\,\mu m}

The floorplan script takes the cell area from the netlist each time and
rounds the width up to a whole site (0.054 um), with 0.54 um between core
and die on every side. The width is held at 112 um at least, which leaves the
ROB column 25 um beside the SRAM block.

=============================== ============= =============== ================ ================
Figure                          Plan estimate First synthesis ``ROB_DEPTH`` 32 RTL freeze
=============================== ============= =============== ================ ================
cell area after scan (um2)      2,900         1,659           2,257
SRAM area (um2)                 5,618         5,618           5,618            5,618
core (um)                       140 x 115.6   118.85 x 115.56 128.63 x 115.56  128.47 x 115.56
die (um)                        141 x 116.6   119.93 x 116.64 129.71 x 116.64  129.55 x 116.64
ROB column width (um)           53            32              42
=============================== ============= =============== ================ ================

The first synthesis gave about 7,800 cells (``ROB_DEPTH`` 16) where the plan
expected 21,000, so the slice came out 21 um narrower than planned.
``ROB_DEPTH`` is now 32, the depth nearest the estimate, and the slice is
9,800 cells; its die was 129.71 x 116.64 um (run ``runs/place_5.rst``). The
core was sized afresh from each netlist until RTL freeze. The frozen
netlist gave a core of 128.47 x 115.56 um and a die of 129.55 x 116.64 um
(``runs/route_slice_4.rst``), which the specification's limits now hold
within 1%. The netlist of the ring node's change (commit 1f26e9e) gave a
core of 128.52 x 115.56 um and a die of 129.6 x 116.64 um
(``runs/route_slice_5.rst``), and the top grew with it to 545.4 x
298.08 um, both inside those limits.

Pins
~~~~

================================= =========== =============================
Interface                         Edge        Span
================================= =========== =============================
engine request and response       north       over the ROB column
bank request, credit and response south       west half
crossbar source, ROB write        south       east half
clocks, resets, ``slice_id``      south       middle 8 um
ring in, scan in, scan enable,    west        4 to 26 um above the south
test mode                                     edge
ring out, scan out                east        4 to 26 um above the south
                                              edge
================================= =========== =============================

Ring and scan pins sit near the spine on both side edges, so that the wires
from one slice to the next in a row cross only the 5.4 um gap. After the
R180 turn of the south row the same pins face the spine there too, and the
ring runs east to west along that row. Signal pins are on M4 (side edges)
and M5 (north and south edges). Signals route on M2 to M5.

Power
~~~~~

Rails on M1 and M2 follow the rows. M5 straps (0.12 um wide, a VDD and VSS
pair every 2.16 um) cross the whole core, the SRAMs included, and are the
slice's supply pins, which the top reaches from M8 through via stacks. The
SRAMs' own M4 supply pins join the M5 straps above them.

Top
---

Outline
~~~~~~~

================================= ============= ===========================
Item                              Size (um)     Reason
================================= ============= ===========================
slice                             129.6 x       from the slice's abstract
                                  116.64
gap between slices in a row       5.4           ring and scan wires only,
                                                no cells
west and east margin              5.4           no rows
north and south margin            2.16          engine pins straight over
                                                the slice pins
spine height                      60.48         see below
die                               545.4 x       four slices, three gaps
                                  298.08        and two margins
================================= ============= ===========================

The spine height is set by the west edge. It carries 528 pass-through
inputs, 88 ring ports, 4 clocks and resets and about ten test ports, about
630 pins in all. At three tracks a pin on M4 (0.144 um) and M6 (0.192 um),
one micron of edge takes 12 pins, so the pins need 52 um. With the 2.16 um
halos at the slice edges this gives 60.48 um (224 rows). The horizontal
buses then run on M6 over the spine and over the slices, which use nothing
above M5. With the narrower slice the die is 1.83 times as wide as tall
rather than twice.

Placement guidance
~~~~~~~~~~~~~~~~~~

The crossbar registers (``u_request_xbar``, ``u_response_xbar``) are held in
a region at the spine centre, sized for 45% density. The first and second
pass-through stages are found from the ``pt_in`` and ``pt_out`` ports, and
held in regions centred at one third and two thirds of the width. The
crossbar region also holds the arbiter and multiplexer gates in front of
those registers, traced from them and from the grant pins.

Rows fill the spine, and five rows in the north and south margins over each
slice take the engine ports' buffers and their hold cells, fed by a thin M8
pair along each edge. Without them the port buffers sat in the spine, about
117 um from their pins. Rows also stand in the west and east margins under
placement blockages, because the placement check fails on a die whose row
levels are missing in places, and blockages cover the gaps between slices.
The slices are placed on the routing tracks rather than at exact
coordinates, which moves each by at most 24 nm, because 2,518 slice pins at
the exact places lay off the tracks and detailed routing stopped on them.

Pins
~~~~

================================= =========== =============================
Interface                         Edge        Span
================================= =========== =============================
engine ``e`` (0 to 3)             north       over slice ``e``'s engine pins
engine ``e`` (4 to 7)             south       over slice ``e``'s engine pins
pass-through in                   west        spine
pass-through out                  east        spine
ring in and out                   west        spine
clocks and resets                 west        middle of the spine
scan ports                        west, east  spine, on the side nearer the
                                              slice pin that the port meets
================================= =========== =============================

Power
~~~~~

The top's grid is an M8 and M9 mesh over the whole die. M9 runs north to
south in 1.6 um straps, one of each rail every 5.4 um. M8 runs east to west
in 0.544 um straps, one of each rail every 4.32 um, and joins M9 at every
crossing. Via stacks join M8 to the slices' M5 straps wherever they cross,
and to M5 straps at a 2.16 um pitch over the spine, which feed the spine's
M1 and M2 rails. The slices' M5 straps are 0.12 um wide, one of each rail
every 2.16 um.

The M8 straps are narrow because a stack leaves an M6 patch as tall as the
M8 strap, and the kit allows M6 at most 0.64 um tall (rule M6.W.2). The
first routed top had 1.6 um M8 straps every 21.6 um and broke that rule at
every stack. It also read 8.5% of drop once the slices drew their own
measured power: each slice draws about 42 mW through 0.12 um M5 straps that
met M8 only every 21.6 um, and that stretch of M5 alone took 35 mV. Denser
M8 cuts it to at most 2.16 um, and twice as many slice straps halve the
current of each stack. M8 straps every 2.16 um were tried as well and left
no room for the top's wires into the slices' pins (286 routing violations
at the slices' spine edges). Slice straps 0.216 um wide were tried too: the
via that joins such a strap to an SRAM's M4 supply pin covers the pin's
whole height (0.096 um, an even multiple of M4's minimum width), which rule
M4.W.3 forbids, and the top's DRC found 6,687 such markers.

The analysis feeds each rail at a bump every 43.2 um in both directions,
the VSS bumps between those of VDD. A bump's 16 um pad covers three M9
straps of its rail and feeds each at three points (generated by
``scripts/power_sources.py``). The bump pitch is our assumption, since the
package is not given. Cuts between M5 and M8 take a 0.078 um pitch and
those between M8 and M9 a 0.114 um pitch, since the default via arrays
break the kit's spacing rules there. Signals route on M2 to M7.

Scan
----

Plain flops are replaced by their scan twins (``DFFHQNx2`` by ``SDFHx2``)
before the core is sized, with SE on ``scan_en``. After a first global
placement the flops of each clock are stitched in columns of 10 um (slice)
or 20 um (top), snaking from the scan-in side to the scan-out side. A chain
goes in at its head: whatever the scan-in port drove before hangs on the
chain's last flop. A flop whose data comes from another clock's flop or a
port (a synchronizer's first stage) is never the last of a chain. The
stitcher traces that data back through buffers and inverters, since
synthesis often leaves an inverter in front of a synchronizer (the slice's
``u_core_busy_sync.stage1`` has one), and it judges every flop before the
chain is wired, so that the scan-out port on a flop's output is not taken
for a port at the next flop's input. Repair then builds the ``scan_en``
buffer tree.

===== ============ ========== ===========================================
Level Chain        Clock      Contents
===== ============ ========== ===========================================
slice 0            core_clk   every core flop of the slice
slice 1            ring_clk   the ring node's flops
top   0 to 7       core_clk   chain 0 of slice ``e``
top   8            core_clk   the top's own core flops
top   9            ring_clk   the top's ring flops (none at present), then
                              chain 1 of slices 0, 1, 2, 3, 7, 6, 5, 4
===== ============ ========== ===========================================

The reset synchronizer and distribution flops stay out of every chain, so
that shifting never disturbs the reset levels.

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on each placed
DEF with the flow's settings and fails on any of these:

- slice utilization (cells, taps and SRAMs over the core) more than 3 points
  from 53%
- an SRAM not R0 or MY, fewer than four pairs facing a 9 um channel, or other
  than two bands
- a row inside a macro's 1 um halo, or a channel without its density cap
- a pin on another edge or span than the tables above give
- slice supply pins on a layer other than M5
- a routing layer or signal pin above M5 (slice) or M7 (top)
- a chain that does not reach its scan-out port, mixes clocks, crosses other
  than one slice (chains 0 to 7) or eight (chain 9), or ends on a
  synchronizer's first stage
- a flop that is neither excluded nor on a chain
- slices out of their rows, turns or order, more than 10 um apart, or with a
  cell between them, and the spine regions away from their places

``make check-floorplan-test`` turns the first SRAM of the placed slice to R0
and requires the check to fail.
