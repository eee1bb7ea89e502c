Top through routing on the placed slice's views
===============================================

First pass of the top's new stages after placement (clock tree, global
route, detailed route, ECO, fill) on the working tree of commit 8172ff5,
with the slice still represented by the views of its placed database. That
view has an ideal clock inside, so its ``core_clk`` pin carries the lumped
load of every slice register (720 fF) and no insertion delay. The timing of
this pass therefore says little; it was run to prove the stages and to find
what stops them.

Three faults stopped the flow, and each is mended in the scripts.

Slice pins off the routing tracks
---------------------------------

Detailed routing stopped at once::

    [ERROR DRT-0073] No access point for g_slice\[1\].u_slice/src_bank_select[0]
    (pbf_slice). 2518 pins have none ... 2518 pins of blocks lie on no track of
    their layer (place_macro puts them on tracks), or fixed metal shuts them in.

The floorplan placed the slices with ``place_macro -exact`` at 5.4 um from
the west edge. The slice's M5 pins lie on its own 0.048 um track grid, so a
slice at x = 5.4 um has them half a pitch (0.024 um) off the top's M5
tracks, and the south row, turned by 180 degrees, has its side pins off the
M4 tracks too. Without ``-exact`` the placer moves each slice by less than
half a track so that the pins land on tracks (slice 0 moves from 5.400 to
5.424 um, slice 4 from 2.160 to 2.184 um). The gaps stay between 5.36 and
5.41 um. After the change detailed routing finished in 52 s with no
violation.

Repair buffering every net over the slices
------------------------------------------

The repair on the first global route inserted 25,562 buffers::

    [INFO RSZ-9972] Found 13175 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 25562 buffers in 23801 nets.

and the incremental route then overflowed (GRT-0232). This is the router's
own cure against switching neighbours, which no limit of the specification
asks for. It is turned off in the router's settings for the stages after
placement (``tools/pnr_top.tcl``), and the same repair then added 104
buffers.

Fill without LVT filler cells
-----------------------------

``filler_placement`` stopped with ``DPL-0050 No fillers found for LVTN``,
because rows holding LVT cells need the LVT fillers. The fill list now has
the fillers and decaps of both flavours.

Figures
-------

=================================== ================ ================
Figure                              global route     after ECO
=================================== ================ ================
setup WNS at SS (ps)                -33.0            -13.2
hold WNS at FF (ps)                 -81.4            -88.0
hold buffers added                                   1,013
router violations                                    0
``core_clk`` at the slice pins, SS  752 to 780 ps
=================================== ================ ================

Every hold miss ended at an engine input pin of a slice, driven straight
from the port. With the slice's clock pin loaded by 720 fF the leaf nets to
the slices had slews of up to 836 ps, and the slice pins came 77 ps later
than the top's registers at FF. Those numbers belong to the view, not to
the tree, and were not chased further.

A sign-off run of timing and layout on this layout passed placement, grid,
macros, routing, parasitics, corners, clocks, power, sdc, constrained and
exceptions. It failed slack (the view above), electrical (910 ports with no
buffer between the port and a slice pin, and 19 slews over 320 ps on hold
cells and on the pass-through wires) and the drop (2.55% on VDD and 1.56% on
VSS against 1.5%, at the crossbar in the middle of the spine). The slice's
routed views were written while that run read its inputs, so its timing is
not a judgement of either view. The next record takes up the electrical and
drop findings on the routed views.
