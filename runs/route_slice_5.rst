Slice after the ring node's change
==================================

The slice's RTL changed at commit 1f26e9e (the ring node's fix of two short
core resets, design review R12), so the slice was synthesized and laid out
again, and the top followed on its new views (``runs/route_top_4.rst``).
Synthesis gave 9,949 cells against 9,928, and the netlist is equivalent to
the RTL. Figures here are the router's timer on the ECO database unless a
row names the sign-off run.

Select outputs
--------------

With the flow unchanged, the routed slice missed setup by 17.3 ps at SS on
all eight ``bank_rsp_engine_select`` outputs. The tree builder had hung
their launching registers (``head_engine_select``) on a leaf three levels
deep, 50 ps after the reference register of the port budgets, while the
select budget leaves a register only about 32 ps after it::

    u_bank.u_response_queue.head_engine_select[2]$_DFF_P_/CLK   231.7
    ...
    u_rob.g_entry[16].result[0]$_DFF_P_/CLK (reference)        1292.4 - 1111
    bank_rsp_engine_select[2] (out)  required 302.1  arrival 319.4  slack -17.3

Each group of eight select registers (``src_bank_select``,
``bank_rsp_engine_select``) now hangs on a leaf buffer of its own, whose tap
on the tree and cell are chosen for a target clock time
(``flow/pbf_slice/select_clock.tcl``). The window is narrow, since an early
clock fails hold at FF on the same outputs. Four tries on the same
placement:

======================== ============ =========== ==================================
Target (CTS estimate)    Setup, SS    Hold, FF    Result after the ECO
======================== ============ =========== ==================================
tree builder's leaf      -17.3        +9.4        setup missed
30 ps before reference   -7.5         --          a 41 ps hold cell on each select
15 ps before reference   +20.3        +1.9        ECO hold repair put a weak hold
                                                  cell on each port: -97.8 ps
8 ps before reference    +3.6         +8.1        met
======================== ============ =========== ==================================

The third row's setup and hold are from the routed database before the
ECO; the target of the last row is set from it. The tap and cell search
(eleven buffers of both thresholds on every net above the group) lands
within 3 ps of the target.

Engine inputs
-------------

The new layout also lengthened the slice's setup arcs for ``eng_rsp_ready``
and ``eng_req_valid`` by 41 ps at SS, which the top's engine port window
pays for directly: the top's first routed run read -3.4 ps of setup and
+3.1 ps of hold on them, and its sign-off run +2.2 and +0.5 ps. A 30 ps
delay cell that hold repair had put at ``u_ingress.ready_q`` during the
clock-tree stage sat on both paths, while the path it was put in for
(``src_ready``, FF) kept 28.5 ps of hold with it. The ECO now also takes
delay cells off engine-input paths that keep less than 40 ps of setup, and
hold repair puts back what the extracted wires need. The arcs came to
239 ps and 217 ps (from 251 and 242). The rest of the difference with the
frozen layout (210 ps) is the new netlist's carry chain and a small
rebuffer ahead of it, which the slice's own budget (600 ps input delay)
leaves unrepaired, because the path keeps 30 ps of the slice's own slack.

Result
------

Whole sign-off run of the slice at the commit named in ``runs/runs.csv``
(``signoff run signoff/pbf_slice.toml --record``), excerpt in
``runs/signoff_pbf_slice.txt``.

====================== ============== ========== ================
Figure (sign-off)       frozen layout  this run   limit
====================== ============== ========== ================
setup, ss (ps)          +9.2           +2.9       0
setup, tt (ps)          +55.7          +60.7      0
hold, ff (ps)           +10.5          +10.2      0
hold, ss (ps)           +22.5          +26.2      0
cells (synthesis)       9,928          9,949      42,000
cell area (um2)         2,466          2,490
die (um2)               15,110         15,117     14,960 to 15,260
IR drop                 0.18%          0.19%      1.0%
power (mW)              41.7           41.7
mutants, all            30/30          29/30      26/30
mutants, control        20/20          20/20      14/20
checks passed           27             28
====================== ============== ========== ================

The worst setup path is now the crossbar grant into a select register
(``src_ready`` to ``u_ingress.src_bank_select[4]``, +2.9 ps), since those
registers are clocked about 13 ps earlier than the tree builder had them;
on the frozen layout the worst was the grant into the response queue
(+9.2 ps). The loss of 6.3 ps is the price of the select window. The
select outputs themselves keep +3.6 ps of setup by the router's timer and
more than 8 ps of hold. The SRAM clock leads its launching registers by
54.4 ps at SS and 33.8 ps at FF (``build/pbf_slice/logs/eco.log``), inside
the 40 to 60 ps of design review R4. The mutant that survived is the one
described in ``tb/README.rst`` (Mutants); no port-level test can tell it
from the RTL.

Not checked here: the slice's timing inside the top (``runs/flat_timing_5.rst``)
and antennas, which the kit has no rules for.
