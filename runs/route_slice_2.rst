Slice sign-off with the chain end and port buffers mended
=========================================================

Second and third whole runs of the slice, on commit 8172ff5 with the late
stages in the working tree. They take up the two flow faults of
``runs/route_slice_1.rst``, and leave setup on the crossbar handshake loop
as the one miss of the layout.

Changes
-------

Run 2 stitched the ring chain with its end checked through inverters. The
scan stage moved ``u_control_handshake.held[11]`` behind
``u_core_busy_sync.stage1``::

    Scan chain scan_in[1]: u_control_handshake.held\[11\]$_DFF_P_ moved to the end, after u_core_busy_sync.stage1$_DFF_P_

It also buffered the bare input ports in the ECO stage. A first try put the
buffers in at the clock tree, with ``dont_touch`` to keep repair from taking
them out, and that cost the ``src_ready`` paths 34 ps through a BUFx2 that
could not be sized. The buffers now go in during the ECO, ahead of its
repair, which sizes them and keeps every buffer. The same run found a
detailed route that ended with one short at the mouth of the east SRAM
channel (60.3, 71.6 um, M2); the route stage now calls the router again on
its own wires while violations are left, and the second call closed it.

Run 3 gives output ports the same rule: ``ring_out_valid`` came straight from
a gate, and now has a BUFx4f. That pin is also the one whose slew the top
misses by 3 ps.

Figures
-------

====================== ========== ========== ========== ==========
Figure                  run 1      run 2      run 3      limit
====================== ========== ========== ========== ==========
setup, ss (ps)          -71.7      -91.0      -91.0      0
setup, tt (ps)          -13.6      -27.2      -26.5      0
select outputs, ss      -9.2       met        met        0
hold, ff (ps)           +10.9      +10.9      +10.9      0
bare ports              70         1          0          0
ring chain end          stage1     held[11]   held[11]
router violations       0          0          0          0
DRC violations          0          0          0          0
IR drop                 0.22%      0.26%      0.26%      1.0%
clock skew (ps)         12.6       13.3       13.3
clock slew, tt (ps)     25.2       26.5       26.5       60
checks failed           4          3          2
====================== ========== ========== ========== ==========

Run 3 ended with ``26 passed; failed: slack, record``.

============= ======== ========== ======== ========== ======= ========= ========
Stage, run 2  WNS (ps) TNS (ps)   hold     overflow   router  area      cells
                                  (ps)                DRC     (um2)
============= ======== ========== ======== ========== ======= ========= ========
clock tree    -82.7    -3,380     +5.9     \          \       8,130     12,485
global route  -87.0    -3,459     +10.6    0          \       8,162     13,030
route         \        \          \        0          0       8,162     13,030
ECO           -93.8    -3,353     +11.8    0          0       8,202     13,629
============= ======== ========== ======== ========== ======= ========= ========

The SRAM branch kept its lead: 48 ps at ss and 31 ps at ff on extracted
wires, with no hold cell among the 643 cells on the paths into the SRAMs.
The worst hold slack at an SRAM pin is +62 ps, and the worst setup slack
+125 ps.

Setup on the handshake loop
---------------------------

The worst path of run 2 is ``src_ready`` into ``u_ingress.src_bank_select[2]``.
It is 20 ps worse than in run 1: the port buffer costs 23 ps, and the new
chain order moved the placement a little. The ECO's extracted timing of
that path shows where the 120 ps of the grant budget go::

    224.4  clock network delay (propagated)       reference register, late
    958.0  input external delay
     23.0  port_buffer (BUFx4f)                   now required at every input
     36.3  hold (HB1xp67)                         put in at the clock tree
     54.1  two rebuffers, fan-out 16 and 9
     36.3  NAND2 and AOI21 into D
    188.3  clock network delay of the capture register, early
     29.9  library setup time

Inside one corner the grant's input window is 958 ps wide (minimum 0,
maximum 958), so setup and hold at the same endpoint share the other 153 ps
with both uncertainties, the setup and hold times, and twice the clock's
derate and skew against the reference register (about 30 ps a side at ss).
The hold cell on this path was put in at the clock tree on estimated wires;
on the extracted ones the path keeps 68 ps of hold slack at ss with it, so
it costs setup for little. Run 4 (``runs/route_slice_3.rst``) takes such
cells out of the failing paths.

Not checked
-----------

The ``record`` check has no ``runs/signoff.csv`` row for the slice yet.
Flat timing of the top with these views is the top's run.
