Slice placement, first run
==========================

The first placement of the synthesized slice (7,804 cells, 3,245 flops)
with ideal clocks, 5% derates and 33 ps of setup uncertainty, on the
functional constraints.

The floorplan script sized the core from the netlist after the scan flops
went in: 1,659 um2 of cells and 5,618 um2 of SRAM at 53% give a core of
118.85 x 115.56 um, 21 um narrower than the plan's estimate of 140 um. The
SRAM block (86.88 x 89.0 um) is unchanged, so the ROB column is 32 um wide
instead of 53.

The first try ended with six slew faults after legalization::

    _08474_/A1                            320.00  409.88  -89.88 (VIOLATED)
    _08846_/Y                             320.00  409.27  -89.27 (VIOLATED)

Repair ran once, before legalization, which then moved cells by up to
28.5 um. A second repair and legalization after the first cleared them.
Setup did not change.

=========================== ========== ==========
Figure                      Before     After
=========================== ========== ==========
setup WNS at SS (ps)        +16.5      +16.5
setup TNS at SS (ps)        0          0
hold WNS at FF (ps)         -29.3      -29.3
slew faults                 6          0
utilization (cells, taps,   54%        54%
SRAM over the core)
``scan_en`` tree            --         221 buffers, widest fanout 23
=========================== ========== ==========

The worst setup endpoints are the engine outputs (``eng_rsp_valid`` +16.5 ps,
``eng_req_ready`` +22.0 ps against the 550 ps output budget) and the response
queue count (+19.5 ps). The hold miss is the removal check of
``u_ring_reset.stage`` from ``ring_rst_n`` (min input delay 0). Hold is
repaired after the clock tree, which is not built yet, so the SRAM hold of
the design review's R4 is still unchecked. Chains: 3,059 flops on
``core_clk`` and 184 on ``ring_clk``, two reset flops left out.
``make check-floorplan`` passed on this DEF, and failed, as it must, on a copy
with the first SRAM turned to R0.
