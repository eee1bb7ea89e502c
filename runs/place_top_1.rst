Top placement, first runs
=========================

The top (11,882 cells of its own) was placed against the slice's views from
its first placement, with ideal clocks. The die is 506.74 x 298.08 um, since
the slice came out 119.93 um wide.

The first run missed setup by 851 ps. Every one of the worst paths starts at
the ``core_rst_n`` port, with its 555 ps input delay, and passes through the
test-mode bypass of the reset tree into a slice's ``core_rst_n`` pin, then
through the slice to an engine output with its 500 ps output budget::

    eng7_rsp_valid (output)               578.00 1429.04 -851.04 (VIOLATED)
    g_slice[7].u_slice/core_rst_n (pbf_slice)  382.95 1214.63 -831.68 (VIOLATED)

In the functional mode ``test_mode`` is 0 and the bypass cannot pass the
port's level, but the timer keeps every arc of the mux cell that a constant
does not block. The constraints must cut this path (for example a false path
from ``core_rst_n`` and ``ring_rst_n`` through the reset tree's bypass, with
its reason), since no placement can meet 555 + 500 ps of port budgets plus
the die in between. We have not changed the constraints.

Chain 7's scan input ran from the west edge to the first flop of slice 7,
whose scan-in pin faces east after the R180 turn (-169 ps). The pin script
now puts each scan port on the side edge nearer the slice pin it meets.

With the reset ports cut in a trial session only, the worst paths are the
crossbar handshakes that the design review's R9 counted on:

=================================== ========= =============================
Endpoint                            Slack     Path
=================================== ========= =============================
``g_slice[0]/bank_rsp_pop``         -363 ps   slice 4 ``bank_rsp_engine``
                                              to the response arbiter and
                                              back to slice 0
``g_slice[7]/src_ready``            -293 ps   request arbiter grant
``g_slice[4]/bank_rsp_pop``         -357 ps   response arbiter
=================================== ========= =============================

The worst one takes 120 ps inside slice 4 to its pin, about 270 ps of wire
and buffers to the spine centre, about 440 ps through eleven levels of the
response arbiter (AND, OR and OA gates up to OR5), and about 210 ps back to
slice 0, whose pin needs the pop 289 ps before the edge. That is about
1,330 ps against 1,078. Wires alone cost about 480 ps each way together, so
the arbiter and the slice-side logic behind ``bank_rsp_pop`` and
``src_ready`` have to shed about 300 ps between them.

=========================== ============ ==========
Figure                      First run    Second run
=========================== ============ ==========
setup WNS at SS (ps)        -851         -655
setup TNS at SS (ps)        -478,633     -274,520
WNS without reset ports     -322         -363
hold WNS at FF (ps)         -1.3         -2.0
placement estimate, worst   --           1.6 times
5% of horizontal routing                 capacity
=========================== ============ ==========

The routing estimate of the placer finds the spine's horizontal tracks 1.6
times over at the worst 5% of it. Global routing has not been run, so that
figure is an estimate only. ``make check-floorplan`` passed on the second
run's DEF.
