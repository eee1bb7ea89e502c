Top placement, second run
=========================

The top was synthesized again from the RTL with one-hot selects and the
shallow arbiter, and placed against the slice's views from the slice's
second run, with setup repair (20 ps of margin) after the slew repair.
Clocks are ideal. The constraints are those of the current
``pbf_func.sdc``, where each reset port is bounded by one period from the
port, so the reset figures differ in kind from the first runs, which gave
``core_rst_n`` an input delay of 555 ps.

Crossbar handshakes
-------------------

Both handshakes now meet with margin. The worst loop on each side:

.. list-table::
   :header-rows: 1

   * - Step (ps at SS, derated)
     - Response, slice 0 to engine 3 and back
     - Request, slice 3 to bank 4 and back
   * - Slice clock to the select pin
     - 79
     - 80
   * - Buffers and wire to the spine centre
     - 193
     - 176
   * - Arbiter, request to grant
     - 217
     - 181
   * - OR of the grants into the pop or ready
     - 160
     - 192
   * - Buffers and wire back to the slice
     - 197
     - 168
   * - Slice, pin to register and setup
     - 106
     - 108
   * - Uncertainty
     - 33
     - 33
   * - Slack
     - +126
     - +174

In the first runs the same loops missed by 363 ps and 293 ps. The decode is
gone and the arbiter is one AND-NOR stage deep for each request, but since
these paths meet, repair left the arbiter and the wires on small cells
(BUFx2, BUFx3, one HB1xp67 on each outgoing wire), so the figures above are
well above what the paths could reach. The eight ``bank_rsp_pop`` pins meet
with +126 to +258 ps and the eight ``src_ready`` pins with +174 to +211 ps.

The floorplan's crossbar region held only the 1,504 crossbar registers,
since the netlist keeps module names on registers alone. It now also takes
the 6,789 gates in front of those registers and of the slices' grant pins,
found by tracing the netlist, and is 54.9 x 56.2 um. After placement all
8,997 members lie inside it, with 210 repair buffers beside them.

Reset paths
-----------

The worst paths now run from ``core_rst_n``::

    eng3_req_ready (output)                611.00  731.44 -120.44 (VIOLATED)
    eng3_rsp_valid (output)                611.00  727.01 -116.01 (VIOLATED)
    g_slice[4].u_core_pipe.stage/RESETN   1127.63 1192.41  -64.78 (VIOLATED)

The path to ``eng3_req_ready`` takes 450 ps of buffers from the west port
to the reset bypass gate beside slice 3 (about 440 um), 68 ps in that gate
and 193 ps inside the slice. Along the way eight BUFx6f drive 1 to 2 fF
each, stacked where the net branches, and the recovery path ends in five
BUFx2 in a row. These are slew buffers from repair_design that the setup
repair kept. A placement can meet the 611 ps: 440 um at about 0.5 ps/um
and the two cells fit with 100 ps to spare.

We tried three things. A second setup repair in the same session changed
nothing, and the repair run ahead of the second slew repair ended at
-230 ps, so neither stayed in the flow. A setup repair in a separate
session on the saved placement took out 1,155 buffers, rebuilt the reset
trees and reached +50.4 ps (TNS 0), with the handshakes unchanged. That
result is from a scratch session only. Putting it into the flow needs a
repair stage of its own in the make include, which this run did not add.

Figures
-------

=========================== ============ ==========
Figure                      First runs   This run
=========================== ============ ==========
setup WNS at SS (ps)        -655         -120.4
setup TNS at SS (ps)        -274,520     -772.8
worst response handshake    -363         +125.8
worst request handshake     -293         +174.1
WNS of core_clk paths       -363         +97.7
hold WNS at FF (ps)         -2.0         -0.7
design area (um2)           114,598      114,861
placed components           23,129       23,109
=========================== ============ ==========

Global routing has not been run, so the wires are placement estimates on
M4. The clock tree is not built and hold is not repaired.
``make check-floorplan`` was not run on this DEF.
