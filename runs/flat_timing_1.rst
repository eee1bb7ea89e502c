Flat timing of the hierarchy, first run
=======================================

``make flat-timing`` reads both levels' routed netlists and the parasitics
that their own sign-off runs extracted (the slice's of
``runs/route_slice_3.rst``, the top's of ``runs/route_top_2.rst``, whose
top ran on slice views written a little earlier from the same flow), links
the top with the slice netlist in all eight places, reads the slice SPEF
once per instance and times the top's functional SDC with propagated clocks,
one corner per session.

===================================== =========== ===========
Figure (func)                         SS          FF
===================================== =========== ===========
worst setup, ``core_clk`` paths (ps)  +13.5       +257
worst setup, all paths (ps)           -434.7      -249.4
worst hold, all paths (ps)            -133.5      -92.7
===================================== =========== ===========

Every ``core_clk`` path of the whole block meets at SS, the crossbar grant
loop among them (``u_ingress.ready_q`` in slices 2, 3 and 6 at +17.6 to
+18.3 ps). The slice's own run reads that loop 78 ps short
(``signoff/pending``) because its budget gives the slice only 120 ps after
the grant at every clock arrival; timed flat, the top's real wires and
clock arrivals leave room. This supports moving the grant budget rather than
the logic.

The failing paths are all crossings inside the slices, from one clock
domain's handshake register into the other domain's first synchronizer
stage, for example::

    Startpoint: g_slice[0].u_slice/u_control_handshake.acknowledge$_SDFF_PP0_
    Endpoint: g_slice[0].u_slice/u_control_handshake.u_acknowledge_sync.stage1$_DFF_P_
    -434.7   slack (VIOLATED)

The slice's own SDC bounds these with ``set_max_delay`` and cuts their hold
check, but the top's SDC holds no exception for pins inside a slice, so the
flat session times them as ordinary paths between the two clocks. The
script does not yet apply the slice's crossing exceptions to each instance,
so its all-path figures are not judged; that is open.
