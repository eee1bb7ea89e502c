Integration
===========

Honolulu-PBF goes into the chip as one block, the top (``pbf``), which holds
eight copies of the slice (``pbf_slice``) in two rows around a spine. The
chip places only the top. The slice's views come with it, because the top's
netlist and parasitics stop at the slice's pins. This is release 1.1: both
levels end their sign-off runs with the release bars in SIGNOFF PASS from a
clean checkout of commit 64bc890 (``runs/signoff_clean_3.rst``), and every
figure here comes from that build unless another run is named. Its RTL,
netlists, layouts and views are byte for byte those of release 1.0 (commit
51b89ad, ``runs/signoff_clean_2.rst``); what 1.1 adds is the judged coupled
timing, whose nine figures all miss and are listed as open (What was not
checked). What the block
does at its ports is given in ``doc/interface.rst``, and this document
gives what the chip must provide around it.

Views
-----

``make views`` (``flow/views.mk``) collects the hand-off files of both
levels in ``build/views/pbf_slice/`` and ``build/views/pbf/``. It copies each
file from the level's build folder and first builds any that is missing, so
on a clean tree it runs the whole flow of both levels. The targets in the
table make the files of one level on their own.

.. list-table::
   :header-rows: 1

   * - View
     - Files in ``build/views/<level>/``
     - Made by
     - Notes
   * - GDS
     - ``<level>.gds``
     - ``make gds-slice``, ``make gds-top``
     - The slice's is drawn from its routed DEF with the cells of the
       library set without SLVT. The top's holds the slice's GDS in all eight places.
       ``fakeram_256x64`` has no layout in the kit and stays an empty cell.
   * - LEF abstract
     - ``<level>.lef``
     - ``make views-slice``, ``make views-top``
     - Written in the SS session, with every layer that the level uses
       covered.
   * - Netlist
     - ``<level>.v``
     - ``make final-slice``, ``make final-top``
     - Netlist of the final database. The top's instantiates
       ``pbf_slice``. Simulations take the SRAM model
       ``tb/models/fakeram_256x64.sv`` (see ``doc/interface.rst``).
   * - Liberty
     - ``<level>_ss.lib``, ``<level>_tt.lib``, ``<level>_ff.lib``
     - ``make views-slice``, ``make views-top``
     - One session a corner, with that corner's libraries alone and a copy of
       the functional SDC without ``set_driving_cell``, because a driving
       cell on the clock port would be counted into every arc. The top's
       model of a corner is built on the slice's model of the same corner.
       The models cover ``func`` only.
   * - SPEF
     - ``<level>_ss.spef``, ``<level>_tt.spef``, ``<level>_ff.spef``
     - same sessions as the Liberty
     - Extracted from the final database with the kit's one set of RC
       rules, which serves every corner (``flow/<level>/abstract.tcl``).
   * - SDC
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - copied from ``constraints/``
     - The files that sign-off read. Both source ``/opt/signoff/sdc.tcl``
       for ``at_mean_arrival``.

The technology set-up (``make tech``, ``flow/tech/noslvt.py``) writes the
ASAP7 library set without SLVT cells to ``build/tech/``, and every step of
both levels reads it. Neither level's final netlist holds an SLVT cell; the
Vt mix of both, by cells and by area, is in ``runs/vt_mix.rst``, which
``make vt-mix`` writes from the build and which names its commit.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` reads every file in ``build/views/`` once with the tool
that would consume it, and ``scripts/views_check.py`` judges the logs. The
router's timer (``flow/lib/read_views.tcl``) runs one session per level and
corner. It reads the kit's LEFs and that corner's Liberty, then the level's
LEF and Liberty view (the top also gets the slice's of the same corner), and
links the final netlist. Every port of the netlist must then be a pin of the
LEF macro and of the Liberty cell, with the same direction and bus width, and
neither view may have a signal pin beyond them. The session then reads the
corner's SPEF and sources both SDCs, each mode in a scene of its own. KLayout
(``scripts/read_views.py``) opens the GDS and compares the top cell's die
outline (layer 235/0 in the kit's layer map) and its bounding box with the
LEF's SIZE and ORIGIN, in database units of 0.25 nm. It also looks for a pin
shape and a label at every rectangle of every LEF pin.

The check fails on a missing figure, an unparsed line, a mismatch or a
warning that is not on its list in ``tools/checks.mk``. ``make
views-check-test`` proves it on broken copies of the slice's views: a LEF
with ``bank_credit`` removed, one with it renamed, an SS Liberty with
``eng_rsp_valid`` turned into an input, and a GDS whose outline is 54 nm
smaller. Each copy fails for its own fault and nothing else, and the
slice's views as they stand then pass at SS.

The run on the layouts of ``runs/route_slice_5.rst`` and
``runs/route_top_4.rst`` gave (``make views-check``, logs in
``build/checks/views/``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbf_slice``
     - ``pbf``
   * - Netlist ports (bits)
     - 41 (631), 326 in and 305 out
     - 114 (2580), 1389 in and 1191 out
   * - LEF and Liberty pins matched
     - 631 of 631, plus VDD and VSS in the LEF
     - 2580 of 2580, plus VDD and VSS in the LEF
   * - Arcs in each corner's model
     - 325 setup, 325 hold, 610 clock to output
     - 1385 setup, 1385 hold, 2382 clock to output
   * - Inputs without arcs
     - ``scan_en``, ``test_mode``
     - ``scan_en``, ``test_mode``
   * - Liberty area (um2)
     - 7,993.7 (52.9% of the outline)
     - 66,912.5 (41.2% of the outline)
   * - GDS outline (um)
     - 129.6 x 116.64 at 0, 0, as the LEF
     - 545.4 x 298.08 at 0, 0, as the LEF
   * - GDS pins
     - 750 rectangles of 633 pins, each at its LEF place and labelled
     - 7,272 rectangles of 2,582 pins, each at its LEF place and labelled
   * - SPEF, drivers without parasitics
     - 14, each driving no load
     - 16, each driving no load

Both models have no combinational arc, and ``core_clk`` and ``ring_clk``
are their only clock pins. The two inputs without arcs are held at 0 in
``func``, the mode that the models are built in. Each SDC creates both
clocks and every command of it finds its objects, in both modes and at
every corner. The drivers without parasitics are full-adder carry outputs
that the slice does not use, and each slice's ``src_valid`` and
``bank_rsp_valid``, which the top leaves open because its arbiters take the
selects alone.

The slowest and fastest clock-to-output delay of each model, at no load:

========= =============== ============== ==============
Level     SS (ps)         TT (ps)        FF (ps)
========= =============== ============== ==============
pbf_slice 210.7 to 632.1  144.7 to 374.9 107.7 to 254.3
pbf       631.1 to 1115.0 455.4 to 719.9 354.7 to 514.8
========= =============== ============== ==============

The Liberty area is the sum of the cells' own areas, in which the top
counts each slice at 7,969.9 um2, and not the outline. A tool that needs
the footprint must take it from the LEF's SIZE.

Each level's slowest output is slowest at SS and fastest at FF, so no
corner's model has been swapped for another.

Both GDS files lie within their outlines. The first read-back found the
top's rails, vias and end caps on the north and south edges 23 nm past its
outline, since its rows ran to the die edge. The top's final stage now
removes those rows with their caps, rails and corner supply pins, after
routing, and ends the straps that crossed them at the edge.

The top's session gives two warnings that the check accepts. The slices'
tied ``slice_id`` pins, and ``ring_in_data[35]`` with ``scan_in[1]`` of
slices 1 to 7, may switch together inside a slice in a way that its model
cannot show.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbf_slice``
     - ``pbf``
     - Source
   * - Die (um)
     - 129.6 x 116.64
     - 545.4 x 298.08
     - ``runs/route_slice_5.rst``, ``README.rst``
   * - Area (um2)
     - 15,117
     - 162,573
     - ``runs/signoff_pbf_slice.txt``, ``runs/signoff_pbf.txt``
   * - Core
     - 128.52 x 115.56 um, 0.54 um inside the die
     - the whole die, with the rows on the north and south edges removed
       after routing so that no shape leaves the outline
     - ``runs/route_slice_5.rst``, ``flow/pbf/floorplan.tcl``
   * - Signal layers
     - M2 to M5
     - M2 to M7
     - settings of each level
   * - Supply
     - M5 straps, which are its supply pins
     - M8 and M9 mesh
     - ``flow/<level>/power.tcl``

In the top, slices 0 to 3 form the north row at R0 and slices 4 to 7 the
south row at R180, each row numbered west to east. Neighbours are 5.4 um
apart, the west and east margins are 5.4 um, the north and south margins
2.16 um, and the spine between the rows is 60.48 um tall, from y = 118.8 um
to 179.28 um (``flow/pbf/settings.tcl``). The block uses every layer up to
M9 across its outline (signals to M7, the mesh on M8 and M9), so the chip
has no routing over it.

Pins of the top (``flow/pbf/pins.tcl``):

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layers
   * - ``eng<e>_*``, engines 0 to 3
     - north
     - over the engine pins of slice ``e``, 1 um beyond them at each end
     - M5, M7
   * - ``eng<e>_*``, engines 4 to 7
     - south
     - over the engine pins of slice ``e``, 1 um beyond them at each end
     - M5, M7
   * - ``pt_in_data``, ``pt_in_ctrl``
     - west
     - spine, 1 um clear of the slices (y = 119.8 to 178.28 um)
     - M4, M6
   * - ``pt_out_data``, ``pt_out_ctrl``
     - east
     - spine
     - M4, M6
   * - ``ring_in_*``, ``ring_out_*``
     - west
     - spine
     - M4, M6
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - west
     - within 2 um of the middle of the spine (y = 149.04 um)
     - M4, M6
   * - ``scan_en``, ``test_mode``
     - west
     - spine
     - M4, M6
   * - ``scan_in[k]``, ``scan_out[k]``
     - west or east
     - spine, on the side edge nearer the slice pin that the port meets
     - M4, M6

With the slices where they stand, the scan rule puts chains 0, 1, 4, 5 and 9
on the west edge and chains 2, 3, 6 and 7 on the east. Chain 8 meets no
slice, so it enters on the west and leaves on the east. The LEF abstract
gives the exact place of every pin.

Pins of the slice (``flow/pbf_slice/pins.tcl``), for reference:

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span
     - Layer
   * - ``eng_req_*``, ``eng_rsp_*``
     - north
     - from 1 um east of the SRAM block to 2 um short of the east corner
     - M5
   * - ``bank_*``
     - south
     - from 2 um east of the west corner to 4 um short of the middle
     - M5
   * - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``,
       ``slice_id``
     - south
     - middle 8 um
     - M5
   * - ``src_*``, ``rob_wr_*``
     - south
     - from 4 um past the middle to 2 um short of the east corner
     - M5
   * - ``ring_in_*``, ``scan_in[1:0]``, ``scan_en``, ``test_mode``
     - west
     - 4 to 26 um above the south edge
     - M4
   * - ``ring_out_*``, ``scan_out[1:0]``
     - east
     - 4 to 26 um above the south edge
     - M4

Port budgets
------------

The top's budgets are the specification's (``constraints/pbf_func.sdc``,
``constraints/pbf_shift.sdc``, the ``[[timing.port]]`` entries of
``signoff/pbf.limits.toml``). Each delay counts from the clock edge at its
mean arrival at the block's registers (``at_mean_arrival``, see
``doc/constraints.rst``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - ``func`` max (ps)
     - ``shift`` max (ps)
     - Min, both modes (ps)
   * - ``eng<e>_req_valid``, ``_req_opcode``, ``_req_addr``, ``_req_data``,
       ``_req_be``, ``_req_tag``, ``eng<e>_rsp_ready``
     - in
     - ``core_clk``
     - 500
     - 4000
     - 0
   * - ``eng<e>_req_ready``, ``eng<e>_rsp_valid``, ``_rsp_data``,
       ``_rsp_tag``, ``_rsp_status``
     - out
     - ``core_clk``
     - 500
     - 4000
     - 0
   * - ``pt_in_data``, ``pt_in_ctrl``
     - in
     - ``core_clk``
     - 555
     - 4000
     - 0
   * - ``pt_out_data``, ``pt_out_ctrl``
     - out
     - ``core_clk``
     - 555
     - 4000
     - 0
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``
     - in
     - ``ring_clk``
     - 4000
     - 4000
     - 0
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_in_ready``
     - out
     - ``ring_clk``
     - 4000
     - 4000
     - 0
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``
     - in
     - ``core_clk``
     - 555
     - 4000
     - 0
   * - ``scan_out[8:0]``
     - out
     - ``core_clk``
     - 555
     - 4000
     - 0
   * - ``scan_in[9]``, ``scan_out[9]``
     - in, out
     - ``ring_clk``
     - 555
     - 4000
     - 0
   * - ``core_rst_n``
     - in
     - ``core_clk``
     - 555
     - 4000
     - 0
   * - ``ring_rst_n``
     - in
     - ``ring_clk``
     - 555
     - 4000
     - 0

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output
into 10 fF, with 33 ps of setup and 8 ps of hold uncertainty and a 5%
derate either way.

Take an engine register on the chip's side of ``eng3_req_valid`` as the
example. For setup, the data that it launches at an edge must be at the pin
no later than 500 ps after that ``core_clk`` edge reaches the block's
registers, at SS, counting the register's own clock arrival, its
clock-to-output and the wire. For hold, the minimum input delay of 0 means
that the pin must not change before that same edge, at FF. An engine
register whose clock comes earlier than the block's mean arrival therefore
needs at least that lead in clock-to-output and wire.

In the other direction the block's own check keeps each output settled no
later than 578 ps after an edge (1111 - 33 - 500) and unchanged until the
next edge has reached its registers. A capturing engine register thus has
500 ps for wire and setup, and one clocked later than the block's mean
arrival needs that lag plus its hold time in wire delay.

The engine ports keep the least room of the top. Each engine's worst port
slacks on the signed-off layouts, and the window that the engine side must
meet, are tabulated in the constraints document (Engine port window). In
short, the block leaves 5.2 ps of setup (``eng0``, SS) and 8.5 ps of hold
(``eng7``, FF) beyond the budgets, and that is all the skew between the
engines' clock and the block's that the chip's tree may spend
(``runs/flat_timing_5.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Tree
   * - ``core_clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - From the port on the west edge through a ``BUFx16f_ASAP7_75t_R``
       root and ``BUFx4`` to ``BUFx16f`` RVT buffers, routed on M4 to M7,
       to the eight slices' clock pins and the spine's registers. Inside
       each slice a tree of LVT buffers from a ``BUFx12f_ASAP7_75t_L`` root.
   * - ``ring_clk``
     - 10 ns within 1%
     - 10 ns within 1%
     - From the port beside ``core_clk``, a tree of its own in the same step,
       to the slices' ring nodes and the top's ring reset stages.

The two clocks have no phase relation. Neither port has a buffer of its
own, so each tree starts at the pin. The top's tree is built with a 15 ps
skew bound and balances the slice pins against its own registers with each
slice's insertion delay from the slice's Liberty view
(``flow/pbf/cts.tcl``). Inside the slice the SRAM clock pins hang on an
earlier branch, which leads their launching registers by 54.4 ps at SS and
33.8 ps at FF (``runs/route_slice_5.rst``). The registers that drive the
crossbar selects hang on two leaves of their own, timed for the select
budget (``doc/plan.rst``, Clock structure).

The port budgets count from the mean arrival at the registers, so the chip's
tree must bring the clock of the engine-side registers to the same arrival,
within the window that the section above leaves. The mean insertion delay
from each clock port to the top's registers, on the signed-off layout
(``make flat-timing``, ``runs/flat_timing_5.rst``), is:

=========== ======== ======== ========
Clock       SS (ps)  TT (ps)  FF (ps)
=========== ======== ======== ========
core_clk    565.2    401.9    309.0
ring_clk    479.2    344.7    267.8
=========== ======== ======== ========

Reset
-----

Each reset port is asynchronous and active low. The top samples it with a
two-register synchronizer without asynchronous clear, for assertion and
release alike, and the level reaches every flop of its domain through two
more registers. The level therefore follows the port by exactly four rising
edges of the domain's clock, and a reset must be held low for at least four
cycles of that clock with the clock running. A pulse shorter than one cycle
may be missed. The 555 ps budget of the reset ports only keeps the wire from
the west edge short.

At power-up ``core_rst_n`` and ``ring_rst_n`` must be held low together
until each has been sampled low at four rising edges of its own clock, so
that neither domain leaves reset while the other still holds unknown values.
Nothing in the block enforces this order, so the chip's reset logic must.
After that either reset can be used alone. The ring reset also starts the
core side of each slice's two clock-domain handshakes, through a
synchronizer in the core domain, which a core reset only pauses, so this
order is what gives those toggles known values too.

On release, ``eng<e>_req_ready`` is high right after the fourth rising edge
of ``core_clk`` at which ``core_rst_n`` is sampled high, so a request offered
from the release is taken at the fifth. ``ring_in_ready`` does the same on
``ring_clk``. A request or ring packet offered in the first cycle with ready
high is handled as at any other time. With ``test_mode`` high the
distributed reset levels are held inactive.

A reset of one domain alone, in mid-traffic:

.. list-table::
   :header-rows: 1

   * - Item
     - ``core_rst_n`` alone
     - ``ring_rst_n`` alone
   * - Traffic
     - After the edge at which the level asserts (the fourth edge at which
       ``core_rst_n`` is sampled low), no request is taken and no response
       offered. A command taken at that edge is dropped. Commands taken and
       not yet answered are dropped without a response, and the engines must
       count them as lost.
     - Packets in the ring are dropped. ``ring_out_valid`` and
       ``ring_in_ready`` are low from the edge at which the level asserts
       until release.
   * - SRAM
     - Contents are kept. A word that a dropped command addressed holds
       either its old value or the value that the command would have
       written. Where several dropped commands addressed one word, it holds
       the outcome of some of them in a serial order that keeps each
       engine's issue order, each engine's taking effect up to some point.
     - Kept. The core keeps running.
   * - Counters and error flags
     - Cleared.
     - Unaffected, and no clear is applied.
   * - LIMIT
     - Keeps its value in the ring. The core's copy restarts at
       ``ROB_DEPTH`` (32) and returns to the ring's value within 8
       ``ring_clk`` cycles after the core leaves reset. In between it may
       show an earlier value of LIMIT.
     - Returns to ``ROB_DEPTH``. The core keeps the limit it had, and its
       copy follows within 8 ``ring_clk`` cycles after the ring leaves
       reset. A LIMIT write that left its node less than 8 ``ring_clk``
       cycles before the ring's reset level asserted may not reach the
       core.
   * - Ring access to ERRORS, READS, WRITES or ATOMICS
     - From at most 4 ``ring_clk`` cycles after ``core_rst_n`` falls until
       the core's first copy reaches the ring (within 8 ``ring_clk``
       cycles after the core leaves reset), the access returns the error
       bit and clears nothing. Every core reset, however short, is refused
       for at least one ``ring_clk`` cycle.
     - After release, the access returns the error bit and clears nothing
       until the ring has its first copy from the core (within 8
       ``ring_clk`` cycles, if the core is not in reset). A clear not yet
       delivered to the core may be lost.

The pass-through has no reset and passes data also while the core is in
reset.

Power
-----

The top carries its supply on an M8 and M9 mesh over the whole die
(``flow/pbf/power.tcl``, ``flow/pbf/settings.tcl``). Via stacks join M8 to
the slices' M5 straps wherever they cross, and to the spine's own M5
straps, which feed the spine's M1 and M2 rails. The supply pins of the
top's abstract are only the ends of its M8 straps on the west and east
edges. The drop analysis feeds the mesh at points on the M9 straps instead
(``runs/signoff_pbf.txt``), so the chip's bumps must land on the M9
straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Runs
     - Width (um)
     - One of each rail every (um)
     - Offset (um)
     - Use
   * - M9
     - north to south
     - 1.6, with 1.1 between the two rails
     - 5.4
     - 6.3
     - mesh, fed by the bumps
   * - M8
     - east to west
     - 0.544
     - 4.32
     - 3.24
     - mesh, and via stacks to the M5 straps below
   * - M8
     - east to west
     - 0.4, with 0.4 between the two rails
     - one pair along the north and south edges
     - 0.4
     - port rows over the slices
   * - M5
     - north to south
     - 0.12, with 0.072 between the two rails
     - 2.16
     - 1.0
     - spine, and each slice's supply pins
   * - M1, M2
     - along the rows
     - 0.018
     - every row
     -
     - cell rails

Cuts between M5 and M8 take a 0.078 um pitch and those between M8 and M9 a
0.114 um pitch, since the default arrays break the kit's spacing rules
there.

The drop analysis feeds each rail from a bump every 43.2 um in both
directions, with the VSS bumps between those of VDD (``scripts/power_sources.py``,
``[power]`` in ``signoff/pbf.toml``). A bump's 16 um pad covers three M9
straps of its rail and feeds each at three points 6 um apart. The first VDD
bump is centred at (9.0, 8.64) um and the first VSS bump at
(27.9, 29.84) um, which gives seven rows of 13 VDD bumps and seven rows of
12 VSS bumps (798 and 756 feed points in ``runs/signoff_pbf.txt``). The
package is not given, so this pitch is our assumption. The package must
give each rail a bump at this pitch or closer for the drop figures below to
hold.

The drop check reads its percentages against 0.7 V (59.5 mV was 8.50% in
``runs/route_top_3.rst``), and the currents below use the same voltage.
The power comes from the sign-off bench's workload, without glitch power.

========================================== ========== ====================== ===============================
Level                                      Power (mW) Current per rail (mA)  Run
========================================== ========== ====================== ===============================
pbf_slice                                  41.75      59.6                   ``runs/signoff_pbf_slice.txt``
pbf, with each slice at 41.75 mW           358.68     512                    ``runs/signoff_pbf.txt``
========================================== ========== ====================== ===============================

The 512 mA enter through the VDD bumps and leave through the VSS bumps,
about 5.6 mA a VDD bump and 6.1 mA a VSS bump on average. The block's
2.5% of static drop per rail is shared as below (``doc/plan.rst``,
``signoff/*.limits.toml``):

========= ===== ======== =============================================
Level     Share Measured Run
========= ===== ======== =============================================
pbf_slice 1.0%  0.19%    ``runs/signoff_clean_3.rst``, 1.33 mV
pbf       1.5%  1.40%    ``runs/signoff_clean_3.rst``, 9.77 mV
========= ===== ======== =============================================

Release 1.0's documents gave the top 1.34% (9.41 mV), from the run at
commit 51b89ad that wrote the record. Every clean build of the same layout
since, release 1.1's among them, read 1.40% with the same power, and the
cause of the difference was not traced.

The analysis holds every feed point at the ideal supply, so the drop in the
bumps, the package and the board comes on top of these figures.

Scan
----

Both levels have full scan, with the chains kept per clock so that no
lockup latch is needed. In ``shift`` (``constraints/*_shift.sdc``) both
clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. ``scan_en`` is
also the test enable of every clock gate, and ``test_mode`` holds the
distributed reset levels inactive so that capture is not disturbed from the
reset pins. In ``func`` both must be held at 0. The RTL ties the scan
outputs low and the chains are stitched in the layout, so the chains exist
in the netlists only.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Ports
     - Clock
     - Contents
     - Length (flops)
   * - ``pbf_slice``
     - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - every core flop of the slice
     - 4,339
   * - ``pbf_slice``
     - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - the ring node's flops
     - 247
   * - ``pbf``
     - 0 to 7
     - ``scan_in[s]``, ``scan_out[s]``
     - ``core_clk``
     - chain 0 of slice ``s``
     - 4,339 each
   * - ``pbf``
     - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``core_clk``
     - the top's own core flops
     - 2,560
   * - ``pbf``
     - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``
     - chain 1 of slices 0, 1, 2, 3, 7, 6, 5 and 4, in ring order (the top
       has no ring flops of its own on the chain)
     - 1,976

A chain of the top through slice chains is as long as those chains
together. Each scan flop feeds the next from its inverted output, so a chain
of odd length returns its pattern inverted (``doc/checks.rst``). The scan
flops have no reset, and the reset synchronizer and distribution flops are
on no chain. ``make scan-sim`` shifted a pattern through both slice chains
and all ten top chains of the placed netlists, without timing. The shift
mode is timed by each level's sign-off run and across the hierarchy by
``make flat-timing`` (``runs/flat_timing_5.rst``). The sign-off's comparisons with the RTL hold
``scan_en`` at 0 and leave the scan outputs out (``runs/signoff_pbf.txt``).

What was not checked
--------------------

- Crosstalk. The sign-off command does not analyse it, and the layouts were
  closed without it. At the top the router's repair against coupling is
  turned off (``tools/pnr_top.tcl``), because at the first global route it
  put 25,562 buffers on 13,175 nets and the route overflowed. ``make
  crosstalk``, a step of ``make signoff``, times both levels with the
  router's own coupling model and judges setup at SS and hold at FF at each
  level and on the flat block. The release layouts fail all nine figures:
  setup -203.9 ps and hold -14.2 ps in the slice, -238.3 ps and -31.5 ps at
  the top, -225.1 ps and -26.7 ps flat (``runs/crosstalk_4.rst``). They are
  listed as open with what limits each. Layout attempts with the router
  closing on coupled timing did not keep the release's plain margins
  (``runs/crosstalk_5.rst``), and the cures are RTL changes not yet made.
  The chip team should read the coupled figures as the block's largest
  risk. Glitches on quiet nets are not analysed by any tool here.
- DRC runs on a sample of windows (the sign-off command's own choice), and
  the kit has no antenna rules, so antennas are not checked. The deck ran
  on 36 of the slice's 156 windows and 330 of the top's 1,650. Markers in
  rules that stock blocks break too are not judged (22,250 in 10 rules for
  the slice, 287,420 in 15 rules for the top). Review draws on four other
  seeds a level, with a sign-off draw, covered 76 of the slice's windows
  and 882 of the top's on the release layouts with no judged marker
  (``runs/drc_draws.rst``). The other windows were not checked.
- The kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins and no device was extracted. The top traced the slice to its
  pins only, and the SRAM is a black box taken as its LEF pins.
- The SRAM's timing view is typical only, so the slacks of paths through
  it are estimates, and the drop analysis takes 2 mW per SRAM. The slice's
  SDC derates its arcs by 10% either way.
- The top's drop assumes a bump every 43.2 um per rail with a 16 um pad.
  The package is not given.
- The reset order at power-up (both ports low together for four edges of
  each clock) is a rule for the system, stated in ``doc/interface.rst``;
  nothing in the block enforces it.
- The top's engine inputs have little room between setup and hold (the
  top's hold cells and the slice's 600 ps budget), so each new slice
  layout can move them by 10 ps or more (``runs/route_top_4.rst``).
- One mutant of the slice's draw survives, the reset terms of the core
  side's capture condition in the ring-to-core handshake held at 1. Its
  effect stays inside the specification's bounds, so no port-level test
  can tell it from the RTL (``tb/README.rst``, Mutants).
