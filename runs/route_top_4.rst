Top on the slice after the ring node's change
=============================================

The top was synthesized and laid out again on the slice views of
``runs/route_slice_5.rst``. Its own RTL and flow were unchanged at first,
and its synthesis gave the same 11,883 cells.

Engine inputs
-------------

On the first slice layout the slice's setup arcs for ``eng_rsp_ready`` and
``eng_req_valid`` were 41 ps longer than on the frozen layout. The routed
top read -3.4 ps of setup and +3.1 ps of hold on them by the router's
timer, and its sign-off run +2.2 ps at SS and +0.5 ps at FF::

    eng4_rsp_ready -> g_slice[4].u_slice/eng_rsp_ready   setup slack  0.0022 (SS)
    eng3_rsp_ready -> g_slice[3].u_slice/eng_rsp_ready   hold slack   0.0005 (FF)

Both passed, but they left the chip no room for skew at the engine ports.
With the slice's ECO taking delay cells off engine-input paths
(``runs/route_slice_5.rst``), the arcs shortened by 12 and 24 ps and the
router's timer read +5.7 ps of setup and +9.9 ps of hold.

Slew
----

That layout's sign-off run then failed the electrical check::

    fail slew/func/SS: 3 pins over; worst load_slew18509/A 0.3501 ns (at most 0.32)

The ECO's rounds stopped as soon as setup and hold met, and its slew repair
had buffered long pass-through routes in the spine with HB1xp67 delay
cells, which drive a 57 um route too weakly (390 ps by the router's
extraction). A second round only put in more of them. The rounds now also
go on while a slew is over its limit, and slew repair runs with the delay
cells set aside; one round then left no slew violation.

Result
------

Whole sign-off run of the top at the commit named in ``runs/runs.csv``
(``signoff run signoff/pbf.toml --record``), excerpt in
``runs/signoff_pbf.txt``.

====================== ============== ========== ===================
Figure (sign-off)       frozen layout  this run   limit
====================== ============== ========== ===================
setup, ss (ps)          +38.9          +5.3       0
setup, tt (ps)          +186.1         +185.8     0
hold, ff (ps)           +13.8          +8.4       0
hold, ss (ps)           +42.2          +22.0      0
cells (synthesis)       11,883         11,863     34,000
cell area (um2)         3,214          2,963
die (um2)               162,508        162,573    160,880 to 164,130
IR drop                 1.40%          1.34%      1.5%
power (mW)              360.0          358.7
mutants, all            30/30          30/30      26/30
mutants, control        20/20          19/20      14/20
checks passed           28             29
====================== ============== ========== ===================

The worst setup and hold are both on the engine inputs
(``eng0_rsp_ready`` at SS, ``eng2_rsp_ready`` and ``eng7_rsp_ready`` at
FF). They keep 5.3 ps and 8.4 ps, against 38.8 and 14.0 ps on the frozen
layouts, because the slice's engine-input paths are still 7 to 29 ps longer
than there (``runs/route_slice_5.rst``). A slice budget for the engine
inputs tighter than 600 ps would make the slice's own repair keep them
short; it was not tried here. The mutant that survived the top's draw is
described in ``tb/README.rst`` (Mutants).

The engine port window that this leaves the chip is tabulated in the
constraints document (Engine port window), from ``runs/flat_timing_5.rst``.
Crosstalk was estimated, not judged (``runs/crosstalk_2.rst``).
