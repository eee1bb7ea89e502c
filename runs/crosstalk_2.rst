Coupling on the layouts after the ring node's change
====================================================

``make crosstalk`` on the routed levels of ``runs/route_slice_5.rst`` and
``runs/route_top_4.rst``, with their sign-off runs' netlists and
parasitics. The method is that of ``runs/crosstalk_1.rst``: the router's
timer times each level twice, with plain delays and with its own coupling
model at default strength. It is an estimate, and no sign-off check judges
it.

============= ====== ======= ============ =================== ===============
Level         Corner Check   Plain (ps)   With coupling (ps)  Before (ps)
============= ====== ======= ============ =================== ===============
``pbf_slice`` SS     setup   +1.4         -203.9              -192.7
``pbf_slice`` FF     hold    +5.3         -14.2               -21.9
``pbf``       SS     setup   +5.2         -238.3              -314.9
``pbf``       FF     hold    +8.5         -31.5               -30.3
============= ====== ======= ============ =================== ===============

The last column is the same estimate on the frozen layouts. The top's worst
coupled setup path is now a request payload into slice 4 through the spine
(``g_slice[4].u_slice/bank_req_payload[43]``, -238.3 ps), and the grant
``bank_rsp_pop`` of the same slice follows at -221.9 ps. At SS the top's
coupled hold reads -66.7 ps. The plain figures lie within 5 ps of the
sign-off reports (slice +2.9 and +10.2 ps, top +5.3 and +8.4 ps), so the
sessions read the same layouts.

The conclusion of ``runs/crosstalk_1.rst`` stands: by this estimate neither
level meets 900 MHz at SS nor hold at FF once coupling acts as the router's
model assumes, and closing it needs routing with the coupling repair on and
room for its buffers.
