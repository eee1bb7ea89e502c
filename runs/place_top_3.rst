Top placement, separate setup repair
====================================

Run of commit b730c13 with the repair stage added (``flow/pbf/repair.tcl``).

After the handshakes were fixed, the top's worst paths were the raw
``core_rst_n`` paths to the engine handshake outputs, bounded to one period
less the 500 ps output budget (611 ps), and a recovery check at a slice's
reset distribution stage. In the placement session the repair left weak
buffers on these long nets (-120 ps). The same repair in a fresh session on
the saved placement sizes the whole chain up, so it is now a stage of its
own that reads ``4_3_place`` and writes ``4_place``.

The remaining misses all end at engine outputs of the east slices::

    eng3_req_ready (output)               611.00  644.47  -33.47 (VIOLATED)
    eng3_rsp_valid (output)               611.00  640.04  -29.04 (VIOLATED)
    eng7_req_ready (output)               611.00  635.94  -24.94 (VIOLATED)

The path runs about 450 ps on 14 buffers from the west edge to slice 3, then
193 ps inside the slice from its ``core_rst_n`` pin to ``eng_req_ready``. It
passes the test-mode bypass of the reset stages, which the functional case
analysis does not cut in the slice's timing view. The recovery checks at the
distribution stages now meet (worst +11 ps at slice 4).

======================================= ========== ==========
Figure (SS, ideal clocks)               place      repair
======================================= ========== ==========
setup WNS (ps)                          -120.4     -33.5
setup TNS (ps)                          -772.8     -138.7
failing endpoints                       15         7
worst crossbar handshake (ps)           +125.8     +117.1
hold WNS at FF (ps)                     -0.7       -0.7
======================================= ========== ==========

The placed slack is inside the 5% of the period (-55 ps) that placement
aims for. The rest is left for the clock tree and routing stages, where the
reset nets can move to higher layers. Note that the flow times the reset's
assertion only through the test-mode bypass; the assertion through the
stages' clear pins is not timed, because clear-to-output arcs are off in the
timer by default.
