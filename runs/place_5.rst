Both levels with ROB_DEPTH 32 and test mode holding the resets
==============================================================

Run of commit 36024ba with two changes in the working tree, committed
together with this record: ``ROB_DEPTH`` set to 32 from the cell counts
(``runs/synthesis.rst``), and the reset stages' test-mode bypass replaced by
an OR that holds the distributed level inactive in test mode.

The previous top runs ended on ``core_rst_n`` to the engine handshake outputs
(611 ps bound), and the worst of them ran through an ``OA222`` that synthesis
had built for the bypass multiplexer ``test_mode ? rst_n : stage``::

    OA222x2 _13590_ (.A1(~test_mode), .A2(core_rst_n), .B1(test_mode),
                     .B2(stage), .C1(core_rst_n), .C2(stage))

The third term is the consensus term of the multiplexer. With ``test_mode``
at 0 it cannot change the output, but the timer sees ``core_rst_n`` reach the
output through ``C1`` and times it as a real path, so the miss moved with
every placement (-33 ps, then -74 ps). With the OR, the raw reset reaches
only clear pins, and the reset paths left are the recovery checks of the
distribution stages.

======================================= =========== ===========
Figure (SS, ideal clocks)               before      this run
======================================= =========== ===========
slice cells after synthesis             7,796       9,823
slice die (um)                          119.9 x     129.7 x
                                        116.6       116.6
slice utilization after placement       54%         54%
slice setup WNS (ps)                    +14.1       -9.6
slice setup TNS (ps)                    0           -19.3
top die (um)                            506.7 x     545.8 x
                                        298.1       298.1
top setup WNS after repair (ps)         -33.5       +106.9
top setup TNS (ps)                      -138.7      0
hold WNS at FF, slice / top (ps)        -29 / -1    -36 / -3
======================================= =========== ===========

The slice's three failing endpoints are the grant ``bank_rsp_pop`` into the
response queue's slot registers (-9.6 ps) and ``src_ready`` into the ingress
count (-2.8 ps), which the 120 ps that the budget leaves the slice after the
grant barely holds, and one select output 0.2 ps over its 100 ps. All are
inside the 5% placement target. Every ``core_clk`` path at the top,
including both crossbar handshakes into every slice, meets by 107 ps or more.

Hold is not judged yet: the slice's -36 ps is the ``ring_rst_n`` removal
check at the slice's reset stage with ideal clocks, and the SRAM hold of the
design review's R4 waits for the clock tree.
