Slice from placement to GDS, first full pass
============================================

First run of the slice's late stages on the placed slice of
``runs/place_5.rst`` (commit 8172ff5 with the new stage scripts in the
working tree): clock trees, global route, detailed route, an ECO on the
routed database, fill, the GDS and the views, then a whole sign-off run. The
stages are ``make cts-slice`` to ``make views-slice`` (``tools/pnr_slice.mk``).

Clock tree
----------

The ``core_clk`` tree is built on the registers and clock gates alone, with
its skew bounded at 30 ps, and ``ring_clk`` gets its own tree of ten
buffers. The eight SRAM clock pins are taken off the net before the tree is
built and hung afterwards on a branch of their own behind the root buffer:
one trunk buffer in the rows between the two SRAM bands and one driver for
each pair of clock pins that face each other across a channel (a clock pin
of the macro takes 25 fF)::

    [INFO CTS-0901]  Latency 205.2 - 215.2 ps, skew 10.0 ps, largest slew at a register 37.3 ps, wire 12014 um
    [INFO CTS-0901]  Latency 94.2 - 100.7 ps, skew 6.5 ps, largest slew at a register 33.4 ps, wire 286 um
    SRAM clock at ss: launching registers 198.6 ps (419), SRAM pins 149.7 ps, lead 48.8 ps
    SRAM clock at ff: launching registers 118.7 ps (419), SRAM pins 88.0 ps, lead 30.7 ps

The lead is measured against the 419 registers that launch into the SRAM
inputs, midway between early and late arrival, on extracted wires. Three
versions of the branch were tried before it settled:

================================================ ============ ============
SRAM branch                                       lead, ss     lead, ff
================================================ ============ ============
one BUFx12f per channel, on an inner tree net     -30 ps       -36 ps
trunk near the tap, LVT drivers per pin pair      -47 ps       -39 ps
trunk between the bands, LVT, behind the root     +91 ps       +50 ps
the same with RVT trunk and drivers (kept)        +49 ps       +31 ps
================================================ ============ ============

The first two lost the lead in the wire: four clock pins on one 46 um
vertical wire gave a 200 ps slew at the pins. With the lead kept, no hold
buffer stands on any path into an SRAM (0 of the 619 cells there), and the
worst hold slack into an SRAM pin stays above +60 ps. That settles design
review R4.

Repair after the tree added 732 hold cells, nearly all on input ports: every
input has a minimum delay of 0 from the mean register arrival, and a
register whose clock comes 10 to 25 ps after the mean misses hold by that
much plus the 8 ps of uncertainty. Clock gates of the DC kind need about
30 ps more enable setup than the plain ones at ss (82 against 49 ps), so the
flow no longer picks them.

Route and ECO
-------------

Global route on M2 to M5 ended without overflow, with the tightest gcell
again at the mouth of the east SRAM channel::

    [INFO GRT-9011] Tightest area (58.1, 70.7) (60.4, 73.0) um: 151% of what detailed routing can fill; 3.1% of the die is above 100%.

Detailed route took 2.5 minutes and left no violation; the antenna check
found nothing (the kit has no antenna rules). The ECO stage first timed the
slice with no wires at all, because the extraction reaches the timer only
through a SPEF file; it now writes and reads one. On the extracted wires it
re-routed the 940 nets of the cells that hold repair added.

============= ======== ========== ======== ========== ======= ========= ========
Stage         WNS (ps) TNS (ps)   hold     overflow   router  area      cells
                                  (ps)                DRC     (um2)
============= ======== ========== ======== ========== ======= ========= ========
placement     -9.6     -19        -36      \          \       8,019     11,342
clock tree    -74.4    -2,483     +4.5     \          \       8,127     12,422
global route  -77.7    -2,407     +5.7     0          \       8,161     12,996
route         \        \          \        0          0       8,161     12,996
ECO           -70.7    -2,387     +9.6     0          0       8,188     13,471
============= ======== ========== ======== ========== ======= ========= ========

Placement timing is with ideal clocks, the tree and global route on
estimates, the ECO on extracted wires. Area includes the 5,618 um2 of SRAM,
and cells leave out the 2,589 taps and the fill.

Where setup is missed
---------------------

Every setup miss lies on the crossbar handshake loop: 41 endpoints behind
the grants ``src_ready`` and ``bank_rsp_pop`` and 16 select outputs. The
budget gives the slice 120 ps from a grant pin to setup and 100 ps from the
clock to a select pin (Constraints, "Slice ports"), counted from the mean
register arrival. With a propagated clock both sides lose their share of the
clock tree's derate and skew::

    clock network delay (propagated) 224.4 ps   reference register, late
    capture register                 188.3 ps   early
    library setup time (ICGx8DC)      86.6 ps   enable of the response head's gate

The 5% derate on a 200 ps tree takes about 20 ps from each side, the
registers of the loop sit 10 to 35 ps from the reference, and the minimum
input delay of 0 puts a hold cell on some grant branches at ff, which costs
another 35 ps at ss. A shallower tree would win back some of the derate; the
tree builder's options tried (cluster size 32 and 64, buffer distance,
slew target, no skew bound) all gave 200 to 245 ps of latency and worse
slack. The rest needs more of the cycle for the slice in the budget.

Sign-off
--------

``signoff run signoff/pbf_slice.toml`` on this layout::

    FAIL  slack        45 of 48 items passed, 150 s
            fail setup/func/SS: -0.071711 ns (at least 0), bank_rsp_pop to u_bank.u_response_queue.store_write_slot[0]$_SDFF_PP1_/D; 41 of 9722 endpoints miss, by 2.005 ns in all
            fail output_setup/func/SS: -0.00916 ns (at least 0), u_bank.u_response_queue.head_engine_select[1]$_SDFF_PP0_/QN to bank_rsp_engine_select[1]; 6 of 304 endpoints miss, by 0.05352 ns in all
            fail setup/func/TT: -0.013646 ns (at least 0), bank_rsp_pop to u_bank.u_response_queue.store_write_slot[0]$_SDFF_PP1_/D; 6 of 9722 endpoints miss, by 0.05174 ns in all
    FAIL  electrical   12 of 13 items passed, 150 s
            fail port_buffers: 70 ports meet logic with no buffer or pad between: bank_req_payload[69], bank_req_payload[70], bank_req_payload[71], bank_req_payload[72], bank_req_payload[73] and 65 more
    FAIL  crossings    4 of 5 items passed, 236 s
            fail synchroniser/u_control_handshake.request: u_counters.copy_pending to u_core_busy_sync.stage1: stage 1 of 2 (u_core_busy_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[1], u_core_busy_sync.q
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pbf_slice: run once with --record, and commit it
    SIGNOFF FAIL pbf_slice (not signed off): 24 passed; failed: crossings, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Placement, grid, routing, DRC, LVS, power, IR drop (0.22% against the
slice's 1.0%), clocks (skew 12.6 ps, port skew 6.9 ps, clock slew 25 ps),
hold at every corner (+10.9 ps at ff), equivalence, gate-level runs and the
rest passed.

Two of the failures were the flow's own and are mended for the next run:

- The ring chain ended on ``u_core_busy_sync.stage1``. The stitcher keeps a
  synchronizer's first stage off the end of a chain, but it looks only at
  the flop that drives the D pin directly, and here an inverter stands
  between ``u_counters.copy_pending`` and the synchronizer. The slice's scan
  stage now looks through buffers and inverters and hangs the nearest flop
  that samples its own clock at the end of the chain.
- Seventy inputs reached logic with no buffer. The ECO stage now gives every
  input that is left bare after repair a buffer of its own.

The record check wants a row of ``runs/signoff.csv``, which a run with
``--record`` writes once the slice is ready to be recorded.
