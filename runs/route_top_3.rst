Top on the freeze slice: power grid and engine inputs
=====================================================

Whole sign-off of the top at commit fa3cebc (``make gds-top``, then
``signoff run signoff/pbf.toml -j 10 --record``), on the slice views of
``runs/route_slice_4.rst``. The excerpt is in ``runs/signoff_pbf.txt``.

Causes
------

The slice's new width (0.16 um narrower) moved the rows' end caps off the
row ends, so 440 caps lay under the channel and margin blockages and
placement stopped. The blockages are now read from the caps.

The first whole run on the new slice failed two checks that the top had
never run before. DRC found 1,809 markers of M6.W.2 (M6 at most 0.64 um
tall) and 271 of V7.M7.EN.1: every via stack from the 1.6 um M8 straps down
to an M5 strap left an M6 patch as tall as the M8 strap. The drop check,
which now counts each slice with the 41.6 mW of its own run instead of
nothing, read 8.5%::

    fail drop/VDD: 8.5041 % (at most 1.5), 59.5 mV at g_slice[5].u_slice (205.412, 60.504)

The analysis feeds each slice's current in at the middle of its M5 straps.
The worst such stretch carried 1.2 mA over 7.8 um of a 0.12 um strap to the
next M8 crossing (30 ohm), 35 mV of the 59.5, and M9 from the bumps most of
the rest.

Fixes
-----

- M8 straps of 0.544 um, one of each rail every 4.32 um, so that a stack's
  M6 patch stays within 0.64 um and a slice strap is at most 2.16 um from a
  stack. The spine's extra M8 pairs went, since the mesh now covers it.
- M9 straps every 5.4 um, so that a bump's 16 um pad covers three straps of
  its rail, each fed at three points (``scripts/power_sources.py``), and
  bump rows placed so that each rail has seven.
- The slices' M5 straps every 2.16 um instead of 4.32 um, which halves the
  current of each stack.
- The slice's engine inputs keep 100 ps for the top (600 ps input budget),
  after misses of 22 ps and 8 ps on ``eng3_req_valid`` and
  ``eng5_req_valid``.

Two steps were taken back. M8 every 2.16 um left 286 routing violations at
the slices' spine edges, where the top's wires reach the slices' pins.
Slice straps 0.216 um wide cut the drop as well, but the via that joins
such a strap to an SRAM's M4 supply pin covers the pin's whole height
(0.096 um), and the top's DRC found 6,687 markers of M4.W.3 (no even
multiple of the minimum width).

Result
------

====================== ============ ============ ============ ==========
Figure (sign-off)       route_top_2  first run    this run     limit
====================== ============ ============ ============ ==========
setup, ss (ps)          +1.4         +7.0         +38.9        0
setup, tt (ps)                                    +213.1       0
hold, ff (ps)           +11.6        +9.8         +13.8        0
hold, ss (ps)                                     +42.2        0
drop (slices counted)   not counted  8.50%        1.40%        1.5%
power (mW)              26.2         358          360
DRC, judged rules       not run      two fail     pass
LVS, gatesim, equiv     not run      not run      pass
hold cells              3,532                     about 1,340
====================== ============ ============ ============ ==========

The first run is the whole run on the first slice of ``runs/route_slice_4.rst``
with the old grid; its drop counted each slice at 41.6 mW. The verdict of
this run is SIGNOFF PASS, 29 checks, with the slice's own whole run as the
level below (``levels``: its report says PASS). The top's worst setup path
is ``eng7_req_valid`` into slice 7 and its worst hold path
``eng3_rsp_ready`` into slice 3, both engine ports, which keep the least room
of the top.

Not checked here: antennas (the kit has no rules), and DRC outside the
sampled windows (the deck ran on 330 of the die's windows).
