Slice ECO without stale delay cells on the handshake loop
=========================================================

Fourth and fifth whole runs of the slice (commit 8172ff5 with the late
stages in the working tree). The layout is that of ``runs/route_slice_2.rst``
up to detailed route; only the ECO stage changed.

Cause
-----

The grant paths of the crossbar handshake loop carried delay cells that hold
repair put in at the clock tree, on estimated wires. On the extracted wires
the worst of them, ``src_ready`` into ``u_ingress.src_bank_select[2]``, kept
68 ps of hold slack at ss with its HB1xp67 in place, and paid 36 ps of setup
for it.

Fix
---

The ECO now takes every delay cell off the paths that miss setup, re-routes
the nets that the removal joins, and lets hold repair put back what the
extracted wires still need. The port buffers are kept from the repair with
``dont_touch``, since its setup pass takes out buffers.

Run 4 did this with the 10 ps hold margin of the earlier stages. Hold repair
would not trade setup for the last picoseconds, and sign-off found hold
missed by 1.2 ps at ff::

    fail hold/func/FF: -0.001242 ns (at least 0), bank_rsp_pop to u_bank.u_response_queue.store_read_slot[0]$_SDFFE_PP1P_/D; 8 of 9605 endpoints miss, by 0.004264 ns in all
    fail setup/func/SS: -0.069482 ns (at least 0), src_ready to u_ingress.u_payload_gate.u_icg/ENA; 41 of 9722 endpoints miss, by 1.407 ns in all
    fail setup/func/TT: -0.015231 ns (at least 0), src_ready to u_ingress.u_payload_gate.u_icg/ENA; 5 of 9722 endpoints miss, by 0.02254 ns in all
    fail output_setup/func/SS: -0.009643 ns (at least 0), u_bank.u_response_queue.head_engine_select[4]$_SDFF_PP0_/QN to bank_rsp_engine_select[4]; 8 of 304 endpoints miss, by 0.07366 ns in all

The router's extraction read that endpoint 2.2 ps better than sign-off's.
Run 5 keeps a hold margin of 3 ps in the ECO, which times extracted wires,
and lets hold repair cost setup where it must, since a hold miss fails at
any clock.

Result
------

====================== ========== ========== ========== ==========
Figure (sign-off)       run 3      run 4      run 5      limit
====================== ========== ========== ========== ==========
setup, ss (ps)          -91.0      -69.5      -78.0      0
endpoints missing, ss   41         41         41
total miss, ss (ns)     3.13       1.41       2.54
setup, tt (ps)          -26.5      -15.2      -17.1      0
select outputs, ss      met        -9.6       -9.7       0
hold, ff (ps)           +10.9      -1.2       +3.6       0
hold, ss (ps)           +21.8      +4.0       +10.4      0
cell area (um2)         2,509      2,507      2,483
DRC, LVS, routing       pass       pass       pass
====================== ========== ========== ========== ==========

The ECO of run 5 took out two delay cells, re-routed 365 nets and added 107
hold cells, where the 10 ps margin of the earlier runs had added about 500.
The SRAM clock still leads its launching registers by 48 ps at ss and 31 ps
at ff, and the 643 cells on the paths into the SRAMs hold no delay cell.

============= ======== ========== ======== ========== ======= ========= ========
Stage, run 5  WNS (ps) TNS (ps)   hold     overflow   router  area      cells
                                  (ps)                DRC     (um2)
============= ======== ========== ======== ========== ======= ========= ========
ECO, before   -82.2    -3,257     +0.5     0          0       8,162     13,030
ECO, after    -82.2    -2,966     +5.6     0          0       8,177     13,206
sign-off      -78.0    -2,544     +3.6     \          0       8,101     13,198
============= ======== ========== ======== ========== ======= ========= ========

The ECO rows are the router's extraction, the sign-off row is the sign-off
command's; area counts cells and the SRAMs. The whole run ended with
``26 passed; failed: slack; open: record``. The slack items left are the
three of the pending list: setup at ss and tt on the grant paths, and the
select outputs ``bank_rsp_engine_select`` at ss. With those rows in the list
the slack check reads OPEN (``--only slack,record`` on the same layout).

The grant paths are where the layout cannot go further. The worst one now
runs from ``bank_rsp_pop`` into ``u_bank.u_response_queue.reserved[2]``::

    218.3  clock network delay                    reference register, late
    958.0  input external delay
     47.6  hold3334 (HB1xp67)                     hold at ff needs it
     34.1  rebuffer (BUFx12f), fan-out 24
     48.9  INVx6, NAND2 and AOI21 into D
    186.4  clock network delay of the capture register, early
     31.8  library setup time

Not checked: flat timing of the top on these views, and the slice's hold
inside the top, which the closing notes put 4 to 6 ps below the slice's own.
