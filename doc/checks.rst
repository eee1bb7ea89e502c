Project checks
==============

The sign-off command judges the testbench, timing, power and the layout
rules. It does not shift the scan chains, start the design from unknown
values, read the threshold-voltage mix of a placed netlist, measure where
the slices sit at the top, time the two levels flat, time coupling between
wires or hold the ports to the interface's tables. We hold those rules with
seven checks of our own.
Each prints a PASS or FAIL line for every figure it measures and exits
non-zero on a failure, and also when a file, a tool or a line of its input
can't be read or a run does not finish. Each has a test target that feeds it
a faulty input and passes only when the check fails on it for the expected
reason. Logs and copies go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Holds
     - Input
     - Faulty input of the test target
   * - ``make scan-sim``
     - every chain shifts a flush pattern through intact, its length equals
       the scan flops of its clock, core chain ``s`` runs through slice
       ``s`` and the ring chain through the slices in ring order
     - gate netlists written from each level's placed database
     - ``make scan-sim-test``: the slice netlist with one scan input left
       open, and with one flop skipped
   * - ``make xcheck``
     - no control output unknown at any sampled edge from the first edge of
       reset on, and every command answered
     - RTL of the top and of the slice alone
     - ``make xcheck-test``: the ingress without the reset of its
       outstanding count
   * - ``make ports``
     - every port of each level by name and width, and by direction where
       the interface gives one, as in the port tables of the interface
     - synthesized netlists of both levels, or any other netlist of each
     - ``make ports-test``: the slice with ``ring_in_data`` one bit wider,
       the top with ``ring_out_data`` one bit wider, an engine's ready
       turned into an input, one port missing and one extra, and an
       interface whose width cell can't be read
   * - ``make vt-mix``
     - no SLVT cell, and at least 30% RVT cells in every netlist
     - synthesized netlists, placed and final netlists and GDS where they
       exist
     - ``make vt-mix-test``: ``tests/cases/size_slvt.v`` and a small GDS
       with one SLVT cell
   * - ``make floorplan-figures``
     - slice utilization within 3 points of 53%, slices in their rows and
       turns, channels between neighbours at most 10 um wide with no cell
       in them
     - placed DEF of each level
     - ``make floorplan-figures-test``: the slice without its first SRAM,
       and the top with slice 1 moved 12 um east
   * - ``make flat-timing``
     - no negative setup or hold slack in any path group of the flat block
       at SS and FF, and no path between the two clocks without its
       exception
     - each level's netlist and parasitics from its own sign-off run
     - ``make flat-timing-test``: a slice run without its SS parasitics,
       and the logs of ``tests/cases/flat_timing`` with one figure garbled
       and with a hold miss of 3 ps
   * - ``make crosstalk``
     - no negative coupled setup slack at SS, nor coupled hold slack at FF,
       in the functional mode, and no negative coupled hold slack at FF in
       scan shift, for each level alone and for the flat block
     - each level's routed database, both routed netlists and each level's
       parasitics from its own sign-off run
     - ``make crosstalk-test``: a slice run without its FF parasitics, the
       release's own logs, and logs that meet with a coupled miss, a
       garbled figure, a missing figure, an unfinished session and a
       netlist that is not the database's

CI runs the first five and their tests on the RTL, the synthesized
netlists and the placed slice, in about 12 seconds. The top is not placed
in CI, so its scan shift and figures run only by hand, in about 6 seconds
more. Flat timing needs both sign-off
runs, so it runs by hand or in ``make signoff`` (about 30 seconds for both
corners), while CI runs its test, which needs neither. The same holds for
the coupling check, which takes about a minute.

Scan shift
----------

The netlist of each level is written from its placed database by the router
(``flow/lib/write_netlist.tcl``) and simulated in four states with the kit's
cell models, without timing, and the SRAM model of the testbench. At the top
the slices are eight copies of the slice's gate netlist. Both clocks run at
10 ns with ``scan_en`` and ``test_mode`` high, and every chain gets a
pseudo-random pattern of its own for twice the length of the longest chain.

The scan flops have no reset, so they start unknown, and the first cycle at
which ``scan_out`` turns known gives the chain's length. From then on every
bit must equal the bit sent that many cycles before. ``SDFHx1`` has only an
inverted output, so a chain of odd length returns the pattern inverted, and
the check requires exactly that polarity.

The expected length does not come from the stitching. The check counts the
scan flops whose clock pin leads back, through buffers and clock gates, to
``core_clk`` or ``ring_clk``:

===== ====== ================================================ =============
Level Chain  Expected length                                  Placed design
===== ====== ================================================ =============
slice 0      scan flops on ``core_clk``                       4,339
slice 1      scan flops on ``ring_clk``                       247
top   0 to 7 slice chain 0                                    4,339
top   8      the top's scan flops on ``core_clk``             2,560
top   9      the top's ring flops and 8 times slice chain 1   1,976
===== ====== ================================================ =============

The placed design's lengths are those of ``make scan-sim`` in the sign-off
build of ``runs/signoff_clean_2.rst``.

Chain ``k`` is held unknown for its first 7k cycles. At the top, the cycle
at which a slice's scan input turns known then tells which chain feeds it.
Core chain ``s`` must reach slice ``s``, and the ring chain must reach the
slices in the order 0, 1, 2, 3, 7, 6, 5, 4, one slice chain apart.

The kit's models cover RVT cells only. The check maps every LVT cell onto
its RVT twin in a copy of the netlist, which keeps the function. The models
include the ICG, so no model of our own is needed, and the tap cells come
from the kit's empty models.

Four-state reset
----------------

The RTL starts with every register unknown. The inputs stay unknown until
1 ns and then take known values with both resets asserted. The clocks start
at 2 ns, at their functional periods. ``core_rst_n`` is released at 40 ns and
``ring_rst_n`` at 43 ns. At the top, from the fourth rising edge of each
clock that samples its reset low, the bench samples these outputs at every
falling edge of that clock. The slice's reset ports take the level that the
top has already synchronized, so there the bench samples from the first
such edge, and the source, credit and bank response outputs from the second:

================= ==================================================
Level             Outputs that must be known
================= ==================================================
top               ``eng<e>_req_ready``, ``eng<e>_rsp_valid``,
                  ``ring_out_valid``, ``ring_in_ready``, and
                  ``eng<e>_rsp_status`` while ``eng<e>_rsp_valid`` is
                  high
slice             ``eng_req_ready``, ``eng_rsp_valid``,
                  ``ring_out_valid``, ``ring_in_ready``, ``src_valid``,
                  ``bank_credit``, ``bank_rsp_valid``, and the status
                  of a valid engine or bank response
================= ==================================================

This bench (``tb/xcheck_tb.sv``) is a locked file and imports the RTL's
package for its port widths and for the opcodes and the ring packet that
it drives. It judges no value or encoding at the ports, only whether the
outputs above are known and whether every command is answered.

Outputs that are never checked could still pass on an idle design, so the
bench sends traffic and fails unless every response arrives. At the top,
each engine writes a word in the next engine's bank, reads it, adds 5 to
it, reads it again and sends an opcode that does not exist, which makes 40
responses. One ring read goes round the ring. The slice alone takes one
engine write out through its source port and back as a ROB write, and serves
a write and a read from another engine in its bank. Responses are taken
three cycles in four, and not at all during reset.

Ports
-----

The check reads every width from the interface's tables and none from the
RTL's package (``rtl/pbf_pkg.sv``), as the bench does, and it also reads the
slice's ports, whose widths the bench at the top's ports cannot see. It
takes the Clocks and resets table (inputs of one bit), the Top ports table,
with ``eng<e>_`` expanded for the engines that the section's first line
gives (0 to 7), and the Slice ports table, whose names carry their widths
(``ring_in_data[42:0]``) and whose ``eng_req_*`` and ``eng_rsp_*`` stand for
the top's engine ports. Every port of the netlist must be in the table and
every port of the table in the netlist, with the same width and, where the
table gives one, the same direction. The slice's table gives no direction
but for the engine side, so the slice's other directions are not judged
here. A table row or name that it can't read fails the check, as does a
netlist without the module or with a port in its header but no declaration.
The check holds names, widths and directions only: the layout of the slice's
crossbar payloads, which the top's ports do not show, is held by no check.

``make ports`` reads ``build/pbf_slice/synth/pbf_slice.v`` and
``build/pbf/synth/pbf.v``. ``PORTS_SLICE`` and ``PORTS_TOP`` name other
netlists, for example the final ones (``6_final.v``).

Vt mix
------

In every netlist read, SLVT cells must be absent and RVT cells must make up
at least 30% of the standard cells, with taps and fill cells left out and
the SRAMs not counted. The synthesized netlists of both levels must exist.
Wherever a placed database exists, its netlist is written and must pass too.
The slice's netlist after global placement, the final netlists and the GDS
files are read where they exist, and the check lists the files it read and
the stages that had not run. In a GDS, read with KLayout, every cell whose
name ends in ``_SL`` fails.

Floorplan figures
-----------------

The figures are read from the DEF with the masters' sizes from their LEFs,
without the router, so they also cross-check the floorplan check of the
floorplan document. Slice utilization is the area of every placed component
(cells, taps and SRAMs, without fill cells) over the core, which is the
bounding box of the rows. At the top, slices 0 to 3 must stand R0 in the
north row and slices 4 to 7 R180 in the south row, each row in order from
west to east and the north row above the south row. Between neighbours in a
row the channel must be wider than zero and at most 10 um, and no cell may
overlap it.

``make floorplan-figures`` reads ``build/pbf_slice/4_place.def`` and
``build/pbf/4_place.def``. Set ``FIGURES_SLICE_DEF`` or ``FIGURES_TOP_DEF``
to another DEF, or to nothing to leave that level out, as CI does for the
top.

Flat timing
-----------

Each level's sign-off run judges the level alone. The top times each slice
by its Liberty view, and the slice times its ports against budgets, so
neither sees a path from a top register through a slice to another register
as it really is. The flat session reads the routed netlists of both levels
from ``build/signoff/pbf_slice`` and ``build/signoff/pbf`` (the folders that
``make signoff`` writes), links the top with the slice netlist in all eight
places, reads the top's SPEF and the slice's SPEF once for each instance
(``read_spef -path``), and times the top's functional SDC with propagated
clocks. Each corner runs in a session of its own.

The top's SDC names nothing inside a slice. The session reads the slice's
SDC and carries two kinds of line into every instance that it finds by its
cell name ``pbf_slice``:

- each exception between ``core_clk`` and ``ring_clk`` (the crossing bound
  of 1111 ps and the cut hold checks), set again between the registers of
  those two clocks inside that instance, for example from the ``core_clk``
  registers of ``g_slice[3].u_slice`` to its ``ring_clk`` registers
- the derates on library cells, which only the SRAM has

Any other exception of the slice's SDC stops the session, since it would
need its own translation. The check then times each level alone on
the same netlist, SPEF and its own SDC (the top with the slice's view of the
same corner), so that the table compares like with like. The sign-off
reports' own worst slacks are printed beside it.

The check prints a line for each path group at each corner and fails on a
negative worst slack, on any path between the two clocks that no exception
covers, and on a missing netlist, SPEF, view or report, a session that
stops, a missing figure or a figure line it can't read. A slice run without
its SS parasitics, as ``make flat-timing-test`` gives it, stops the check
before any session starts, and make exits with 2::

    FAIL flat timing: build/checks/flat_test/slice/parasitics/SS.spef is missing

The logs, with the worst paths of every group, and the table go to
``build/checks/flat``. ``FLAT_SLICE_RUN`` and ``FLAT_TOP_RUN`` name other
sign-off runs.

Coupling
--------

The layouts are closed on plain delays, and the sign-off command does not
time coupling between wires. The router's timer can, with its own coupling
model, which slows a late edge and hastens an early one by the share of the
net's wire that runs beside others and by the neighbours whose switching
windows overlap it. The check times every scope twice, first with plain
delays and then with that model at its default strength, every other factor
of the model held neutral, so that the difference is coupling alone. Slews
and parasitics are the same in both.

=============== ============================================================
Scope           Read from
=============== ============================================================
``pbf_slice``   the slice's routed database, its SPEF and its own SDC
``pbf``         the top's routed database, its SPEF and SDC, with the
                slice's Liberty view of the same corner
``flat``        both routed netlists and SPEFs with the top's SDC and the
                slice's exceptions in every instance, as for flat timing
=============== ============================================================

Each scope runs in three sessions, and its coupled worst slack must be at
least zero in each:

========== ====== =====
Mode       Corner Check
========== ====== =====
functional SS     setup
functional FF     hold
scan shift FF     hold
========== ====== =====

The databases and the netlists come from different folders, so the check
also times each level from its sign-off netlist (``pbf_slice_netlist`` and
``pbf_netlist``) and fails if its plain figure differs from the database's
by more than 0.5 ps. Those two scopes are not judged otherwise. They show
how far a session without wires, like the flat one, reads from a session
with them. The flat block can only be read from netlists, because a session
holds one database and a slice read as a block of the top's DEF becomes an
abstract. Without wires the model takes coupling from the coupling
capacitances in the SPEF alone, and with the database it also counts the
routed wires. On the release layouts the slice from its netlist came within
3.1 ps of its database, but the top lost 43.3 ps less at SS, on a spine
wire into slice 4. The levels' own figures are therefore the ones to close,
and the flat session adds the paths that cross the slice boundary.

Every session prints one line per figure, for example::

    crosstalk pbf func SS coupling setup worst -238.3 ps at g_slice[4].u_slice/bank_req_payload[43]

The check fails on a negative coupled figure, a missing input, log or
figure, a line that the judge (``scripts/crosstalk.py``) can't read and a
session that did not finish. The judge writes a table of the plain and
coupled figures with the worst coupled endpoint to
``build/checks/crosstalk/table.txt``, beside the logs with the worst paths.

A miss that ``signoff/pending`` names as ``crosstalk/SCOPE/MODE/CORNER/CHECK``
with a reason stays open: the judge prints it as OPEN and the check passes,
as the sign-off command does with its own pending rows. A listed figure that
meets fails the check until its row is dropped, and a row that names no
judged figure fails too. The release's layouts miss all nine figures, as the
run record Coupling as a judged check gives, and each is listed with what
limits it (``runs/crosstalk_5.rst``).
