Causes of the coupled misses on the release layouts
===================================================

Release 1.0 of the block is signed off at 900 MHz on plain delays, but the
router's coupling model reads both routed levels far short of it (Coupling
on the layouts after the ring node's change). The slice misses setup at SS
by 203.9 ps and hold at FF by 14.2 ps, and the top by 238.3 ps and 31.5 ps,
where plain delays leave +1.4, +5.3, +5.2 and +8.5 ps. This record finds
where that time goes, before anything is changed. It reads the release
build at commit 51b89ad in place, with ``RELEASE`` set to that build's
folder::

    make crosstalk-causes CAUSES_SLICE_BUILD=$RELEASE/pbf_slice CAUSES_TOP_BUILD=$RELEASE/pbf \
      CAUSES_SIGNOFF=$RELEASE/signoff CAUSES_TECH=$RELEASE/tech

The target ran twelve router sessions one after another at three threads,
each under 6 s, and the post-processor took 18 s. Its tables are in
``build/checks/crosstalk_causes/report.txt`` and the report excerpts below
in the sessions' logs beside it.

Method
------

Each session reads one level's routed database with the sign-off run's
parasitics and the functional SDC, as the coupling check does. It times the
level plain, then with the coupling model at default strength and every
other factor neutral. The 20 worst coupled paths, one per end, are setup at
SS and hold at FF. Each is timed again without coupling through the same
pins, and the change of arrival at each pin splits the path's lost slack
over its nets. A net is charged the change at its load less the change at
its driver's input, so a gate's arc counts with the net it drives. The nets
that make up 80% of a path's loss are its carriers.

For the carriers of each class's worst path, the post-processor measures the
routed wires by layer and finds the nets whose wires run beside them on the
same layer one or two tracks away. It reads their coupling capacitance from
the sign-off parasitics and compares switching windows. A window runs from
the earliest to the latest plain arrival at the net's driver, rise and fall
apart, folded onto the clock period.

The router's timer has no report of coupled delay per net. Its coupling
report gives capacitance only, and only when the parasitics are read with
their couplings kept. Its delay calculation report shows the table delay,
which the model leaves as it is. Its arc report shows the shifted delay of
each arc but not which part is coupling. So we compare plain and coupled
arrivals along each path. On these 80 paths the model moved no launch clock
and no setup capture. On the slice's hold paths it raised the required time
by 0.4 to 6.9 ps, through the capturing flop's hold requirement where we
looked.

Slice
-----

============================= ====== ====== ========== ========= ===========
Class                         Check  Paths  Worst (ps) Lost (ps) Worst net
                                                                 (ps)
============================= ====== ====== ========== ========= ===========
SRAM address and write enable setup  5      -203.9     326.4     170.8
SRAM write data               setup  8      -190.8     271.3     174.7
SRAM read mux                 setup  7      -95.5      300.1     112.3
Engine inputs                 hold   11     -14.2      33.3      16.4
ROB fill flags                hold   7      -13.9      53.8      25.6
ROB write payload             hold   2      -12.5      28.4      22.6
============================= ====== ====== ========== ========= ===========

Paths counts the class among the 20 worst of its check, and Worst is the
coupled slack. Lost is the median over the class of plain less coupled
slack, and Worst net the median share of the path's largest carrier.

Every setup miss is in the SRAM bank, where each address, write-enable and
write-data bit is one net from one buffer to four or eight macros. The worst
write-data net (``net866``, ``wd_in[26]``) runs 355 um from a BUFx8 to all
eight macros, 270 um of it on M5 along the two pin channels and the macros'
pin edges (Floorplan, SRAM block). It alone adds 199 ps. The address net
``net1124`` (``addr_in[0]`` of four macros) adds 178 ps on 215 um from a
BUFx4, whose slew at the macro pins is 400 ps even without coupling. The
worst path with coupling and then without::

     56.7  239.9  250.4 1160.8 ^ rebuffer1124/Y (BUFx4_ASAP7_75t_R)
           399.9  224.0 1384.8 ^ u_bank.u_sram_array.g_macro[0].u_sram.u_macro/addr_in[0] (fakeram_256x64)
                       -203.9   slack (VIOLATED)

     56.7  239.9  124.3  886.7 ^ rebuffer1124/Y (BUFx4_ASAP7_75t_R)
           399.9  171.4 1058.1 ^ u_bank.u_sram_array.g_macro[0].u_sram.u_macro/addr_in[0] (fakeram_256x64)
                        122.7   slack (MET)

Their neighbours are other address and write-data bits and the macros' read
data. The read data switches at 339 to 411 ps, before the write window
opens, so it is out of window. Still, 32 of ``net866``'s 58 neighbours
(442 of 651 um of parallel run) switch with it. The read mux loses its time
on the select of the read-data muxes. ``read_select[5]`` reaches them
through a BUFx3 on 80 um, an INVx1 on 38 um (112 ps) and three BUFx2 with 10
to 28 loads, and every stage is charged again.

Every hold miss is an input from the top. An engine input runs about 95 um
on M5 from its pin on the north edge to the ingress, beside the other engine
inputs, which the engine launches at the same edge. The model takes 10 ps
off that wire and 24 ps off the HB1xp67 hold cell behind it, and raises the
capturing flop's hold requirement from 7.1 to 14.0 ps::

     19.8   36.1    6.1  115.2 v eng_req_addr[8] (in)
      0.6    9.6   20.5  135.6 v hold1387/Y (HB1xp67_ASAP7_75t_R)
                  14.0  147.3   library hold time
                       -14.2   slack (VIOLATED)

     19.8   36.1    6.1  115.2 v eng_req_addr[8] (in)
      0.6    9.6   44.3  159.4 v hold1387/Y (HB1xp67_ASAP7_75t_R)
                   7.1  140.4   library hold time
                        19.1   slack (MET)

The hold cell's output has no routed wire, so its loss is charged to its own
net, although the model takes it from the coupled wire at its input. The ROB
fill flags come from ``rob_wr_payload`` through a port buffer with 18 loads
(51 um, 17 ps) and drive-1 AND4 and AND5 decode gates (about 25 um, 21 to
29 ps each), whose neighbours are the other flags' decode nets.

Top
---

================================ ====== ====== ========== ========= ===========
Class                            Check  Paths  Worst (ps) Lost (ps) Worst net
                                                                    (ps)
================================ ====== ====== ========== ========= ===========
Request payload into a slice     setup  5      -238.3     428.4     137.2
Crossbar grants                  setup  3      -221.9     355.0     114.6
Slice payload into the crossbar  setup  12     -208.6     445.4     156.0
Pass-through first stage         hold   19     -31.5      60.7      51.7
Scan input into the pass-through hold   1      -24.0      58.5      47.8
================================ ====== ====== ========== ========= ===========

The setup misses are the crossbar loop and its payloads through the spine.
The request payload into a slice is driven straight from the crossbar
register, a drive-1 scan flop, or through HB1xp67 delay cells, over 15 to
105 um of wire, much of it M6 and M7 over the slices. The worst path, into
``bank_req_payload[43]`` of slice 4, loses 216 ps on the register's own
54 um net, 29 of whose 45 neighbours switch in its window (678 to 780 ps)::

     11.1  180.9  383.5  995.4 ^ u_request_xbar.bank_req_payload[411]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      4.2  101.3  179.0 1174.4 ^ rebuffer1205/Y (HB1xp67_ASAP7_75t_R)
           84.2   41.3 1649.3 v g_slice[4].u_slice/bank_req_payload[43] (pbf_slice)
                       -238.3   slack (VIOLATED)

     11.1  180.9  167.8  779.7 ^ u_request_xbar.bank_req_payload[411]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      4.2  101.3  109.8  889.5 ^ rebuffer1205/Y (HB1xp67_ASAP7_75t_R)
           84.2    0.3 1183.2 v g_slice[4].u_slice/bank_req_payload[43] (pbf_slice)
                        227.8   slack (MET)

The payload out of slice 4 (``src_payload[1]`` and ``[17]``) leaves the
slice's pin on 87 um, 70 of them on M6 beside other ``src_payload`` bits of
the same slice. It then passes BUFx2, BUFx3 and HB1xp67 rebuffers that drive
40 to 127 um each. On the grant loop into ``bank_rsp_pop`` the loss is
spread over the select wire from slice 7 (126 um, mostly M6, 77 ps), a
101 um INVx2 net (142 ps), the arbiter's OR gates and the grant wire back
(57 ps). ``src_ready`` is not among the 20 worst.

All top hold misses are the pass-through's first stage. Each ``pt_in`` bit
passes an HB1xp67 or BUFx2 that drives about 80 um, mostly M4, into its
first-stage flop. The model shortens the cell from 61.9 to 26.9 ps and turns
the wire's 10.5 ps into -15.3 ps, and every neighbour of these wires
switches in their window. One path is the scan input of chain 8 into the
same stage, over the same kind of wire::

     10.0   86.7   26.9  319.2 v rebuffer701/Y (HB1xp67_ASAP7_75t_R)
           91.5  -15.3  303.8 v u_pt_stage1.out_data[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      -31.5   slack (VIOLATED)

     10.0   86.7   61.9  354.2 v rebuffer701/Y (HB1xp67_ASAP7_75t_R)
           91.5   10.5  364.7 v u_pt_stage1.out_data[77]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                       29.3   slack (MET)

Worst nets
----------

These are carriers of each class's worst path, from the report. The
payload nets of slice 4 carry ``bank_req_payload[43]`` into it and
``src_payload[1]`` out of it. Beside counts the nets on the same layer one or
two tracks away, with their parallel run, and In window those that switch in
the victim's window. Coupled is the share of the net's capacitance that
couples to other nets.

=========================== ===== ====== ============================ ========= ===== ======= ======== =========
Net                         Lost  Length Layers (um)                  Driver    Loads Coupled Beside   In window
                            (ps)  (um)                                                (%)     (um)     (um)
=========================== ===== ====== ============================ ========= ===== ======= ======== =========
``net866`` (wd_in[26])      199.1 355    M2 9, M3 4, M4 72, M5 270    BUFx8     8     73      58 (651) 32 (442)
``net1124`` (addr_in[0])    177.6 215    M2 15, M3 51, M4 47, M5 102  BUFx4     4     69      65 (342) 31 (141)
``_05307_`` (read select)   112.3 38     M3 5, M4 11, M5 22           INVx1     1     75      26 (78)  20 (57)
``eng_req_addr[8]``         10.4  96     M3 1, M4 2, M5 93            port      2     81      19 (270) 19 (270)
``_06185_`` (filled[29])    29.0  26     M2 2, M3 16, M4 1, M5 7      AND5x1    3     71      15 (52)  13 (43)
``_00874_`` (slice 4 in)    216.2 54     M3 1, M4 9, M5 18, M6 18,    SDFHx1    1     59      45 (92)  29 (53)
                                         M7 8
``_03733_`` (src_payload)   163.6 87     M4 13, M5 2, M6 70, M7 1     slice pin 1     80      20 (195) 16 (138)
``net4204`` (src_payload)   114.7 127    M4 3, M5 1, M6 101, M7 21    BUFx3     1     66      46 (196) 36 (157)
``net15279`` (grant loop)   142.4 101    M2 5, M3 3, M4 8, M5 4,      INVx2     6     61      62 (149) 55 (135)
                                         M6 43, M7 38
``net701`` (pt_in_data[77]) 56.6  77     M4 76                        HB1xp67   1     59      3 (76)   3 (76)
=========================== ===== ====== ============================ ========= ===== ======= ======== =========

Likely cures
------------

These follow from the causes above. The fix is decided elsewhere, and none
was tried here.

================================= ============================================================
Class                             Likely cure
================================= ============================================================
SRAM address and write enable     A planned fan-out with a buffer per band in the channel, so
                                  that no net crosses both bands on M5, sized for the slew
SRAM write data                   The same fan-out, and double spacing for the write-data bits
                                  on M5, whose in-window neighbours are each other
SRAM read mux                     A stronger select tree, or a copy of the select register per
                                  group of muxes
Engine inputs                     A buffer or register at the pin ahead of the 95 um of M5,
                                  with the hold cell after the wire, or hold margin for coupling
ROB fill flags, ROB write payload Decode gates of higher drive, and hold margin on ``rob_wr_*``
Request payload into a slice      No drive-1 flops or delay cells on spine wires, repeaters at
                                  a pitch, and double spacing or shields on M6 and M7 over the
                                  slices
Slice payload into the crossbar   A stronger output buffer in the slice and a repeater at its
                                  edge, then M6 and M7 with double spacing
Crossbar grants                   Repeaters and shields on the few select and grant wires
Pass-through first stage          The hold delay next to the first-stage flops after the wire,
                                  or a register at the pins, and spacing on M4
================================= ============================================================

The two timers on the plain slice
---------------------------------

The router's timer reads the plain slice 1.5 ps below the sign-off at SS
setup and 4.9 ps below at FF hold. Both read the same layout and parasitics
with the same derates. The sign-off's copies of the sequential libraries
differ from the kit's only in a condition on the clock gates' output arc,
which moves no arc on these paths. The same target times the slice again
against the sign-off run's written SDC, once more with each gate input timed
apart, and compares every end with the sign-off run's own slacks.

==================================== ========= =========
Timing of the slice (ps)             SS setup  FF hold
==================================== ========= =========
Sign-off                             +2.9      +10.2
Router, project SDC                  +1.4      +5.3
Router, sign-off's written SDC       +2.9      +5.3
Same, each gate input apart          +2.9      +5.3
==================================== ========= =========

At SS the cause is the register that the port budgets count from. The SDC
takes it from ``at_mean_arrival`` of the sign-off's SDC procedures, which
have one version for the sign-off timer and another for the router. The
router's version counts the eight SRAM clock pins as tree registers, because
the router does not report the SRAM instances as macros, and their clocks
arrive about 45 ps before the mean. The mean falls from 202.04 to 201.95 ps,
and the nearest register becomes ``u_rob.g_entry[5].result[23]``, with a late
arrival of 219.60 ps, in place of ``u_counters.reads[8]`` at 218.12 ps. An
input delay counts from the reference's late arrival, so every setup budget
at an input loses 1.48 ps, the worst path's included. The router's report,
then the sign-off run's own::

                   34.2651    3.2122  219.5985 ^ u_rob.g_entry[5].result[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                            873.0000 1092.5985 v input external delay
                                        1.3895   slack (MET)

                    0.0326    0.0014    0.2181 ^ u_counters.reads[8]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.8730    1.0911 v input external delay
                                        0.0029   slack (MET)

From the port on, the two reports of this path (``src_ready`` into
``u_ingress.src_bank_select[4]``) agree within 0.1 ps arc by arc, and so
does the capture clock. Note that 51 registers lie within 0.1 ps of the
mean, with late arrivals from 218.08 to 220.28 ps, so this choice alone can
move the budgets by up to 2.2 ps.

At FF the cause is the edge of the reference clock for an output delay. The
router's worst hold end is the output ``src_bank_select[3]`` at +5.3 ps,
which the sign-off reads at +21.6 ps. For hold the router adds the reference
register's late arrival (128.2 ps) and removes 2.6 ps of pessimism for the
clock path it shares with the launch. The sign-off timer, run by hand on the
sign-off run's own inputs, adds the early arrival (109.2 ps) with no such
credit. For setup it is the other way round. So the router reads every one
of the 305 slice outputs lower, by 3.6 to 16.6 ps at FF hold and 6.6 to
28.3 ps at SS setup. The sign-off's own worst hold, the scan path from
``head_data[67]`` to ``head_data[39]``, reads +10.2 ps in both. The
router's reading is the stricter one, since it treats the reference like a
capturing register. The top's 1,191 outputs differ the same way, by up to
57.5 ps at SS setup, and the output columns of the engine port window
(Constraints, Engine port window) are the router's reading.

A third difference leaves the worst paths alone. By default the router
times the inputs of a gate that carry one signal as switching together.
With the sign-off's SDC, 817 of 6,523 internal ends differ by more than
0.1 ps at SS, 673 of them lower in the router, by up to 21.4 ps at
``u_counters.reads[13]``, whose AO33 and AO332 arcs are 8.3 and 12.4 ps
slower. With each input apart, every internal and input-started end agrees
within 0.9 ps at SS and 0.3 ps at FF. The coupled figures move by 0.4 ps at
most that way (slice setup -203.5 ps with ``CAUSES_JOINT_INPUTS=0``). The
top agrees with its sign-off within 0.1 ps on the worst figures (+5.2
against +5.3 ps, +8.5 against +8.4 ps).

Not analysed
------------

- Glitches on quiet nets are not analysed by any tool here, and no sign-off
  check judges coupling, so the model's figures could not be checked against
  a second analysis.
- How much weight the model gives to windows could not be told from its
  output. The longest neighbours of ``net1124`` are SRAM read data outside
  its window, yet it is charged 178 ps, and ``_03738_``, a 3 um net of a
  drive-1 flop with no neighbour on its layer, is charged 25.5 ps. The charge
  seems to follow the coupled share and the driver's strength more than the
  in-window run.
- Neighbours are counted on the same layer within two tracks. Couplings to
  pins and to the layers above and below show only in the coupled share. At
  the top the slices are abstracts, so a top wire over a slice sees none of
  the slice's M5 wires below it.
- Nets without a clocked arrival (scan enable, tied inputs) count as quiet.
  One neighbour of the other clock was found and counted apart.
- Only the 20 worst paths of each check were split. The coupled hold at SS
  (-22.2 ps in the slice, -66.7 ps at the top) and setup at FF were not
  analysed.
