Flat timing on the layouts after the ring node's change
=======================================================

``make flat-timing`` on the sign-off runs of ``runs/route_slice_5.rst`` and
``runs/route_top_4.rst``, in the same 18 sessions as
``runs/flat_timing_4.rst``: both modes at SS, TT and FF, the two levels'
routed netlists and sign-off parasitics read as one design with the slice's
exceptions set in each instance, and beside it each level alone, the top
on the slice's timing view of the same corner.

Result
------

Every session passed: no negative slack in any path group, no path between
the two clocks without an exception, and the slice's six exceptions in all
eight instances.

========= ======= ======== ============ ========== ================
Session   Check   Flat     Slice alone  Top alone  Flat, before
========= ======= ======== ============ ========== ================
SS        setup   +21.0    +1.4         +5.2       +53.5
SS        hold    +9.1     +21.7        +22.2      +31.2
TT        setup   +177.8   +43.6        +175.8     +176.6
TT        hold    +19.1    +11.4        +24.1      +17.1
FF        setup   +257.2   +63.6        +253.7     +255.5
FF        hold    +10.2    +5.3         +8.5       +10.7
shift SS  hold    +9.1     +20.7        +22.2      +31.2
shift FF  hold    +10.2    +5.3         +8.5       +10.7
========= ======= ======== ============ ========== ================

Slacks are in ps, worst of ``core_clk``; the last column is the frozen
layouts' run. ``ring_clk`` keeps at least 10.8 ps of hold (FF) and 4.4 ns of
setup everywhere, and setup in ``shift`` over 5.3 ns.

The flat SS setup fell from +53.5 to +21.0 ps, and its worst path is no
longer the crossbar loop but an engine input into its slice. The top alone
reads 5.2 ps of setup on ``eng0_rsp_ready`` and 8.5 ps of hold on
``eng7_rsp_ready``, where the frozen layouts had 38.8 and 14.0 ps, because
the slice's engine-input paths are longer (``runs/route_slice_5.rst``). Each
engine's slacks and the mean clock arrival (565.2 ps at SS, 401.9 ps at TT,
309.0 ps at FF for ``core_clk``) are tabulated in the constraints document
(Engine port window).

The router's timer reads the levels alone within 5 ps of their sign-off
reports: the slice 1.5 ps below at SS setup and 4.9 ps below at FF hold,
the top within 0.1 ps. The cause of the slice's difference was not traced.
