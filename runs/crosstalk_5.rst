Closing with coupling: the first attempts
=========================================

The causes are in ``runs/crosstalk_3.rst``. Here the layout flow was made to
close on coupled timing, and each level was tried from placement with the
router's timer reading coupled slack (its coupling model at default
strength, every other factor neutral, the same model as ``make
crosstalk``). Every try ran on the slice netlist of release 1.0 and, at the
top, on release 1.0's slice views. Figures are the router's timer on its own
estimates or extraction, with coupling, unless a row says otherwise.

Slice
-----

================================ ========== ========== ========== ============
Try                              Placed     Tree       Global     Routed
                                 (ps)       (ps)       route (ps) (ps)
================================ ========== ========== ========== ============
release 1.0 flow, plain timing   +38.3      +2.8       -194.1     -203.9
1. coupled from placement        +36.2      -37.5      -3166.6    not routed
2. release layout, routed repair                                  -199.0
3. delay cells for hold only,    +35.9      -21.3      overflow   2,218 route
   SRAM fan-out by channel                                        violations
4. as 3 without the fan-out,     +35.8      -19.4      -366.8     -383.9, and
   no repair of limits at                                         -595.8 after
   global route                                                   the ECO
================================ ========== ========== ========== ============

The release row gives the router's plain figures, except its routed column,
which is the coupled estimate of the release layout.

1. With coupled timing from placement and the flow otherwise unchanged, hold
   repair after the tree put in 2,980 cells against 747 in the release, and
   global route read -934 ps. Repair of limits there took 4,597 nets for
   long wires and put in 8,290 buffers, setup repair took 6,553 out again,
   and the route ended at -3,166.6 ps with an overflow of 5,198 tracks. The
   worst path shows why: setup repair had used HB1xp67 delay cells as
   buffers (one drove 22.7 fF at a 525 ps slew), and the coupling model
   stretches such a slow edge by three to four times. Of the hold cells,
   1,871 sat on scan links, where the model also raises the flop's hold
   requirement (7.1 to 14.0 ps in ``runs/crosstalk_3.rst``). A hold margin
   of 0 in place of 10 ps with coupled timing still left 2,536.
2. The router's repair of routed timing, six rounds on the release ECO
   database on coupled timing, took the slice from -233.5 ps (its own
   extraction) to -199.0 ps, and hold from -28.2 to +3.1 ps. It
   undid three rounds whose new cells would not route (774 violations in
   one), and its log calls the wires crowded.
3. Delay cells were kept for hold repair alone at every stage, and each
   SRAM address and write-data bit got a buffer in each pin channel. A
   buffer for each channel and band overflowed the channel (705 nets across
   791 tracks); one at each channel's mouth let global route pass, but the
   repair of limits then put 3,841 buffers into the block and the route
   overflowed at the channel mouths and in the gap between the bands.
   Without that repair the detailed route left 2,218 violations, 554 of
   them at the east channel's mouth and most of the rest in the gap.
4. Without the fan-out and with no repair of limits at global route, the
   slice routed clean in 13 minutes (80 s in the release). Extracted, it
   read -383.9 ps, and the ECO's repair, whose changes had to route between
   the crowded channels, left it at -595.8 ps. The final database held
   5,156 hold cells against 1,657 in the release.

None of these beats the release layout, so the slice stays as release 1.0
built it, with its flow unchanged. What limits it is the same in every try:
the SRAM address, write-enable and write-data nets are one-cycle paths from
the bank queue to eight macros over up to 355 um of channel wire, every bit
of which switches in the same window, and the SRAM block has no room for
repeaters, spacing or shields. The cure that the causes point to is a
register per channel in front of the macros, which moves the read latency
from 10 to 11 cycles and needs a reviewed RTL change. It was not tried.

Top
---

================================= ============ ============ ===============
Try                               Global route After ECO    Plain sign-off
                                  (ps)         (ps)         timing
================================= ============ ============ ===============
release 1.0                       +0.0 plain   -281.1 /     +5.3 / +8.4
                                               -61.2
1. coupled from placement         overflow     not routed
2. release layout, routed repair               -241.6 /
                                               +0.9
3. coupled, noise repair off      -120.5       -70.8 /      setup -11.8 at
   after placement, area price                  +3.4         eng3_rsp_ready
4. as 3, hold repair on plain     -231.1       -137.5 /     +0.7 / +11.8
   delays with the 12 ps margin                -44.8
5. release layout, hold repair                 -274.4 /     +5.0 / +10.3
   on coupled timing alone,                    0.0          (router)
   engine port paths kept
================================= ============ ============ ===============

After ECO gives coupled setup / hold from the router's own extraction, the
last column the sign-off command's plain setup / hold at SS and FF. The
release row's coupled figures are the same extraction of the release
layout; ``make crosstalk`` reads it at -238.3 / -31.5 ps from the sign-off
run's parasitics.

1. With coupled timing from placement, the router's noise repair at global
   route found 8,886 nets
   into or along the slices that needed sharper edges, put 17,335 buffers
   on 16,685 nets, and the route overflowed. Keeping delay cells for hold
   (8,642 nets, 18,194 buffers) or turning off its special handling of
   the slice instances changed nothing. This is the part of noise repair
   that needs no timing window:
   the slices' views hide their wires, so every net into or along a slice
   counts as exposed. On the release layout only 1,354 of 28,537 nets run
   over a slice on M6 or M7, so most flagged nets are those along the
   slices' edges in the spine and the channels.
2. The router's repair of routed timing, on the release ECO database,
   mended hold in two rounds but kept setup at -241.6 ps.
3. With noise repair off after placement, the route closed without overflow,
   and the ECO left -70.8 ps of coupled setup; its setup repair stopped as
   the price of area rose. Turning the
   repair on in the ECO alone took 2,490 nets and 3,622 buffers, and the
   incremental route ended with 110,255 violations. Sign-off timing of this
   layout failed setup by 11.8 ps at ``eng3_rsp_ready``: coupled hold repair
   had made the engine input's port buffer an HB3xp67 (85 ps at SS). Moving
   the pass-through stages to a quarter and three quarters of the width, to
   shorten the half-cycle wires at both ends, made the crossbar payload worse
   (-160.1 ps) and was dropped.
4. Hold repair on plain delays kept the engine inputs' hold cells as in the
   release, but the engine input window moved: plain setup passed with only
   +0.7 ps at ``eng7_req_valid``, under release 1.0's +5.3 ps, and coupled
   hold fell to -44.8 ps.

5. Hold repair alone, on coupled timing with margin 0, on the routed
   release database after its ECO (``flow/pbf/hold_eco.tcl`` on the branch
   ``coupled-hold``, on three threads). Every net from an engine port through
   its port buffers to the slice pins was kept with its cells, since the
   third try had lost the engine window there. The router's extraction read
   coupled hold at -61.2 ps before the repair (``make crosstalk`` reads
   -31.5 ps from the sign-off parasitics), with 398 ends below zero: 388 of
   them the pass-through's first stage, the other 10 scan inputs of
   crossbar registers. The repair put 1,255 hold cells on them, the incremental
   route ended with no violation, and coupled hold read 0.0 ps with no end
   below zero. Coupled setup stayed at -274.4 ps (-275.5 before). On plain
   delays the router read setup +5.0 ps, against +5.2 ps before, at
   ``eng0_rsp_ready`` into slice 0, whose cells and wires the stage had kept;
   hold stayed +10.3 ps. This try closes the top's hold class in the
   router's reading. The hold cells cost nothing in coupled setup, but the
   0.2 ps of plain setup that the engine port lost through the rerouted
   wires around it would, if the sign-off reads the same shift, take its
   +5.3 ps below release 1.0's. It was not taken into release 1.1: the
   sign-off's plain and coupled readings of it were not made, and the top
   would need its sign-off run, its record and four new DRC review draws
   (each about 1.9 hours on four cores) again. It is the first candidate
   for the next layout of the top, with the engine port's wires fixed
   before the incremental route. The stage as committed rebuilt the try's
   database byte for byte from the release build's ECO database
   (``make hold-eco-top`` on that branch).

The remaining coupled setup misses of tries 3 and 4 are the crossbar grants
into the slices (``src_ready``, down to -133.7 ps in try 4), the
pass-through's first stage, the scan ports in the functional mode
(``scan_out[1]`` and the slices' ``scan_in``, about -60 ps) and the engine
inputs (``eng_rsp_ready`` and ``eng_req_valid``, about -40 ps). None of the
tries keeps the plain margins of release 1.0, so the top also stays as
release 1.0 built it.

What stands
-----------

Both layouts stay those of release 1.0, and every judged coupled figure is
a listed miss in ``signoff/pending`` with its figure from ``make crosstalk``.
The tries are on the branch ``coupled-attempts`` of this repository: the
top's third try at commit 49ddf93, its fourth at c9deda1, and the slice's
fourth at 1a6980f, whose settings ``sram_fanout_pins`` and
``route_repair_limits`` give its third. The first tries are release 1.0's
flow with ``tools/pnr_aim.tcl`` of commit 0e10a11 sourced at every stage
from placement, at the top beside the release's port-buffer setting and
with noise repair left on. The top's fifth try is the stage of the branch
``coupled-hold`` at commit e6f610a, run on a copy of the release build's
ECO database.

What limits the rest is design, not the flow. The engine input window at the
top is about 14 ps wide on plain delays, and coupling moves those wires by
20 to 45 ps; the slice's engine inputs need to end at registers so that
their paths inside the slice are a gate or two and the window grows. The
crossbar grant and the SRAM inputs are one-cycle paths across long wires in
which every bit switches in one window, and need a register (the grant's
credit return, and one per SRAM channel). Each of these is an RTL change
of the pipeline, with its review, and was not begun here.
