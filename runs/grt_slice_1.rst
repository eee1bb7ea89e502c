Slice global route
==================

Global route of the placed slice of ``runs/place_5.rst`` (commit 41fe1c5,
``ROB_DEPTH`` 32, 54% utilization), on M2 to M5 with the router's default
adjustments, to judge the SRAM block's pin channels (design review R5).

The first routes overflowed on 11,612 gcell edges, mostly in the two 9 um
channels between the mirrored SRAM pairs, and the congestion rounds removed
all of it::

    [INFO GRT-0096] Final congestion report:
    M2              317092         28218            8.90%             0 /  0 /  0
    M3              431328         74363           17.24%             0 /  0 /  0
    M4              328136         62101           18.93%             0 /  0 /  0
    M5              487606         59256           12.15%             0 /  0 /  0
    Total          1564162        223938           14.32%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (58.1, 70.7) (60.4, 73.0) um: 150% of what
    detailed routing can fill; 2.6% of the die is above 100%.

=============================== ===========
Figure                          Value
=============================== ===========
overflow after global route     0
wire length                     159,575 um
vias                            106,744
routed nets                     12,205
tightest gcell                  150% of what detailed routing can fill
=============================== ===========

The tightest spot lies in the west channel of the upper band, where 141 pins
of each of two macros meet the address fan-out. Detailed routing has not been
run, so whether that 2.6% of the die routes clean is open; it is the first
thing to watch in the first full pass.
