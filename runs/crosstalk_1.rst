Coupling on the signed-off layouts
==================================

No check of the sign-off command analyses crosstalk, and the layout flow
closes timing without coupling. Without timing windows the router cures
only nets whose disturbance needs none (reset nets, inputs of blocks, wires
over hardened blocks). That part is on in the slice and off at the top
(``tools/pnr_top.tcl``), where it put 25,562 buffers on 13,175 nets at the
first global route and the route overflowed. The only coupling analysis that the
installed tools can make is the router's own estimate, so ``make crosstalk``
runs it on each routed level with the sign-off run's netlist and parasitics
(the build of ``runs/signoff_clean_1.rst``). Each session times the level
twice: with plain delays, and with the router's coupling model at its
default strength, which stretches late edges and hastens early ones by each
net's share of coupled wire and by the neighbours whose switching windows
overlap. Every other factor of that model is held neutral, so only coupling
moves the figures. It estimates delay only; glitches on quiet nets are not
analysed by any tool here.

Result
------

============= ====== ======= ============ ===================
Level         Corner Check   Plain (ps)   With coupling (ps)
============= ====== ======= ============ ===================
``pbf_slice`` SS     setup   +5.7         -192.7
``pbf_slice`` FF     hold    +10.3        -21.9
``pbf``       SS     setup   +38.8        -314.9
``pbf``       FF     hold    +14.0        -30.3
============= ====== ======= ============ ===================

The plain figures agree with the sign-off reports to within 3.5 ps, so the
sessions read the same layout. With coupling, the worst setup paths are the
crossbar handshakes through the spine (``src_ready`` of slice 0 at -314.9 ps)
and, in the slice, the SRAMs' write data in the channels between the macros
(``wd_in`` at -192.7 ps). The worst hold paths are the pass-through's first
stage at the top (-30.3 ps) and the ROB's fill flags in the slice
(-21.9 ps)::

    crosstalk pbf SS coupling setup worst -314.9 ps
      g_slice[0].u_slice/src_ready (pbf_slice) 1462.96 1777.83 -314.87 (VIOLATED)
    crosstalk pbf FF coupling hold worst -30.3 ps
      u_pt_stage1.out_data[265]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 322.09 291.77 -30.31 (VIOLATED)

What it means
-------------

By this estimate, the layouts would not meet 900 MHz at SS, nor hold at FF,
if coupling acts as the router's model assumes. No sign-off figure depends
on it, and it is not a judged check, but it is the largest risk that the
release carries. Closing it means routing with the coupling repair on and
room for its buffers (wider spacing or shielding of the spine buses, which
the layout does not have today), then running this estimate again. The
long spine nets are buffered for slew and timing only, and the layout
scripts give no net extra spacing or a shield.
