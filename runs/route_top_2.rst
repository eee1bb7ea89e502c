Top on the routed slice's views
===============================

The top rerun from its floorplan once the slice's routed views were written
(LEF, Liberty at SS, TT and FF, GDS), on the working tree of commit 8172ff5.
The slice's ``core_clk`` pin now loads 2.3 fF and its views give an
insertion delay of 152 to 184 ps at SS (``max_clock_tree_path``, over the
input slew) and 89 to 103 ps at FF. The earliest branch inside the slice,
which clocks the SRAMs, is 68 ps earlier (``min_clock_tree_path``).

Four changes came out of the sign-off runs on this layout. Each is in the
layout scripts.

Buffers and hold cells at the engine ports
------------------------------------------

The engine ports met the slices' pins with no cell between, and the
electrical check failed::

    fail port_buffers: 910 ports meet logic with no buffer or pad between:
    eng0_req_addr[0], eng0_req_addr[10], eng0_req_addr[11], ...

The same paths also needed hold cells, about 20 ps each at FF, since the
engine inputs have a minimum input delay of 0 against the mean clock arrival
and the slice's hold arc holds its own insertion delay. With rows only in
the spine, those cells stood 117 um from their ports, so the nets ran from
the die edge down to the spine and back, and the hold cells drove them with
400 to 570 ps slews.

The floorplan now has five rows in the north and south margins over each
slice, two rows clear of the slice and one of the die edge, with taps every
25 um. A thin M8 pair (0.4 um straps) along each edge feeds them, and the M9
straps reach it. The clock tree stage starts with ``buffer_ports``
(``BUFx4``, 846 inputs and 1,190 outputs), which lands the engine buffers in
these rows. The constraints document already counts 50 ps of the slice's
engine budget for this buffer.

Placement check on rows with gaps
---------------------------------

The next sign-off run gave no verdict on placement::

    RESULT 1 vector::_M_range_check: __n (which is 490) >= this->size() (which is 220)

OpenROAD's ``check_placement`` fails on a die whose rows leave out whole
levels, here between the port rows and the spine. The tap cells now keep
rows in the west and east margins at every level (halo of 2.7 um in place of
5.4 um), and placement blockages keep cells out of them. The check then
passes on the same DEF.

Drop at the crossbar
--------------------

On the placed views the drop reached 2.55% on VDD (limit 1.5%), at the
crossbar in the middle of the spine, where the cells draw their current
through 0.12 um M5 straps up to the nearest M8 strap up to 20 um away. Two
changes were compared with the router's own analysis on the same placement
(10.4 mW, the bumps of the sign-off configuration):

=================================================== ==============
Grid                                                worst drop
=================================================== ==============
mesh of the plan (M8 pair every 21.6 um)            7.4 mV, 1.05%
M5 straps every 2.16 um in the spine                5.0 mV, 0.72%
three M8 pairs in the spine, halfway in the mesh    3.8 mV, 0.55%
both                                                2.7 mV, 0.38%
=================================================== ==============

Both are in the power script. The extra M8 pairs lie over the spine only,
so the slices see the mesh of the plan. Their via stacks cost M6 and M7
tracks in the spine: the gcell edges over their adjusted capacity at the
first global route rose from 2,873 to 5,024, all with free tracks (tightest
gcell 111% of what detailed routing can fill), and detailed routing still
finished with no violation.

Shift mode and the test nets
----------------------------

The flow times the functional mode, and sign-off found three misses that
only the shift mode or the case analysis hides:

* removal at the reset synchronizers, where ``core_rst_n`` and
  ``ring_rst_n`` are timed as ordinary inputs in shift (-16 ps at SS, TT and
  FF). A delay cell (``HB4xp67``) now stands in front of the
  synchronizers' clear pins. It adds 188 ps at SS to the assertion path,
  which keeps 795 ps of its 1111 ps bound.
* hold at 18 engine input pins in shift at TT (-6.9 ps). The hold margin
  of the repairs went from 5 to 12 ps.
* slews on the nets behind ``test_mode`` (377 ps at a slice's pin and up to
  528 ps inside the reset tree, against 320 ps). Repair leaves nets that
  the case analysis holds constant alone, so the case analysis on
  ``scan_en`` and ``test_mode`` is lifted while ``repair_design`` runs.

Repairs after the route
-----------------------

The engine inputs have little room between setup and hold. A port buffer,
a hold cell and the slice's pin leave 0 to 30 ps either way, and the setup
slack moved between -22 and +28 ps over runs that changed nothing but the
slice's views or the hold margin. Two changes help:

* The ECO stage now repeats repair and incremental route, up to three
  rounds, until the extracted layout meets. Each round saves its route
  before it extracts, since extraction drops the router's patches.
* The tree's skew bound went from 30 to 15 ps.

Keeping the port buffers from being resized (``set_dont_touch``) made it
worse (-22.4 ps at slices 2 and 6, where the hold repair had turned a port
buffer into a 60 ps delay cell before), and was taken back.

Figures
-------

Setup at SS, hold at FF, on the router's own extraction after detailed
routing, for the layout that was signed off below:

=============================== ========= ========= ======== ========== =========
Stage                           setup WNS hold WNS  cells    hold cells router
                                (ps)      (ps)                          violations
=============================== ========= ========= ======== ========== =========
placement, ideal clocks         +137.1    +20.9     22,013   0
clock tree                      +3.2      +12.6     24,620   374
global route, after repair      -52.3     +12.6     27,524   2,883
detailed route                  -28.4     +2.0                          0
ECO, one round                  +0.6      +12.5     28,340   3,532      0
=============================== ========= ========= ======== ========== =========

Cells are the top's own, without taps and fill. The global route overflowed
nowhere (1,025,473 um, 4,029 gcell edges over the adjusted capacity, all
with free tracks, tightest gcell 112%), and detailed routing took 67 s on 6
threads (931,747 um of wire, 427,832 vias). Setup reads worse on the global
routes than on the extracted wires, so the stage went on to detailed
routing at -52 ps.

Clocks at the slices
~~~~~~~~~~~~~~~~~~~~

``core_clk`` comes in on the west edge at the middle of the spine and runs
through 13 levels of buffers (``BUFx4`` to ``BUFx16f``) to the slices and to
the 35-pin leaves of the spine. Late arrival at each slice's clock pin after
the ECO:

===== =========== ===========
Slice SS (ps)     FF (ps)
===== =========== ===========
0     431.9       238.5
1     408.7       226.0
2     388.1       225.0
3     418.9       240.8
4     431.6       238.4
5     408.6       226.0
6     387.6       224.5
7     419.1       240.9
===== =========== ===========

The spread over the eight pins is 44.3 ps at SS and 16.4 ps at FF. The
mean arrival at the top's own registers is 601.6 ps at SS and 337.8 ps at
FF. With the slice's latest branch (about 160 ps at SS and 90 ps at FF at
these slews) the slices' registers see the clock at 548 to 592 ps at SS and
315 to 331 ps at FF, so they sit 10 to 54 ps before the top's mean at SS
and 7 to 23 ps before it at FF. ``ring_clk`` reaches the eight ring pins at
381.2 to 390.5 ps at SS (spread 9.3 ps), against a mean of 454.3 ps at the
top's ring registers, which are the reset stages only.

Handshakes and resets after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack at SS on the extracted layout after the ECO, with the real
clock:

=============================================== ============
Path                                            slack (ps)
=============================================== ============
request handshake, select to ``src_ready``      +41.4
response handshake, select to ``bank_rsp_pop``  +73.1
``core_rst_n`` to the synchronizers (1111 ps)   +897.2
recovery at the distribution stages             +182.9
distribution stage to a slice's ``core_rst_n``  +624.0
same, hold at FF                                +59.1
distribution stage to a slice's ``ring_rst_n``  +9,420.8
same, hold at FF                                +68.9
=============================================== ============

With ideal clocks the placement record had every ``core_clk`` path, both
handshakes included, at +107 ps or better, and an earlier run of these
stages kept +133 and +146 ps. The worst request loop now runs from slice
1's select (310 ps from its clock pin, the slice's own tree included)
through four hold cells (294 ps at SS) before the arbiter. They are there
for the hold check from the same select into the request registers at the
spine centre, whose clock comes up to 60 ps after the top's mean, and the
hold repair puts them on the shared part of the net.

Sign-off
--------

The timing and layout groups of the sign-off ran four times on these views
(excerpts in ``runs/signoff_pbf.txt``). On the last layout every check of
the two groups passes but for two rows of the pending list, which the run
before had needed for a 323 ps slew at ``g_slice[3].u_slice/ring_out_valid``
and which are now removed.

======================== ===================== ===================== ==================
Figure                   routed views, 1st run routed views, 2nd run last layout
======================== ===================== ===================== ==================
setup slack (ps)         +24.4                 +5.6                  +1.4
hold slack (ps)          -16.3 (shift)         +1.9                  +11.6
drop, VDD (%)            0.84                  1.00                  0.91
slews over the limit     14                    2                     0
clock skew (ps)          51                    52                    51
clock latency (ps)       586                   567                   609
======================== ===================== ===================== ==================

The setup slack of +1.4 ps is at ``eng6_rsp_ready``, an engine input with
the margin that the budgets leave it. The whole run without drc, and the
one with it, were not run: the sign-off queue was held by the slice's own
runs, and the last timing and layout run ended close to the end of this
pass.
