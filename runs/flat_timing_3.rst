Flat timing of the signed-off levels
====================================

``make flat-timing`` on the whole sign-off runs of both levels at commit
fa3cebc (``build/signoff/pbf_slice`` and ``build/signoff/pbf``, the layouts
of ``runs/route_slice_4.rst`` and ``runs/route_top_3.rst``). The session
links the top's routed netlist with the slice's in all eight places, reads
each level's extracted SPEF at the corner, carries the slice's six crossing
constraints into every instance, and times the top's functional SDC. Each
corner runs alone, and each level is timed alone beside it in the same tool.

Worst slack and total negative slack (ps) of each clock group::

    corner check    clock     flat                 pbf_slice alone      pbf alone
    SS     setup    core_clk  +53.5 / 0.0          +5.7 / 0.0           +38.8 / 0.0
    SS     setup    ring_clk  +4870.6 / 0.0        +4470.0 / 0.0        +4844.8 / 0.0
    SS     hold     core_clk  +31.2 / 0.0          +20.8 / 0.0          +42.2 / 0.0
    SS     hold     ring_clk  +44.8 / 0.0          +47.0 / 0.0          +57.1 / 0.0
    FF     setup    core_clk  +255.5 / 0.0         +54.9 / 0.0          +251.3 / 0.0
    FF     hold     core_clk  +10.7 / 0.0          +10.3 / 0.0          +14.0 / 0.0
    FF     hold     ring_clk  +13.7 / 0.0          +13.7 / 0.0          +22.4 / 0.0

No path between the two clocks is left without an exception, and the
crossings' bounded paths keep at least 908.6 ps at SS. The sign-off reports
themselves read setup +9.2 ps and hold +10.5 ps for the slice and setup
+38.9 ps and hold +13.8 ps for the top.

Worst paths:

- Flat, SS setup (+53.5 ps): ``eng2_req_valid`` through the top's port
  buffer and hold cell to ``g_slice[2].u_slice/u_ingress.ready_q``;
  engine 7's path ties with it.
- Flat, FF hold (+10.7 ps): inside slice 0, into the scan input of a
  response-queue register (``u_bank.u_response_queue.g_entry[0].data[27]``).
- The top alone at SS: ``eng7_req_valid`` into slice 7, the same engine
  input as flat.
- The slice alone at SS: the grant ``bank_rsp_pop`` into
  ``u_bank.u_response_queue.store_write_slot[0]``, timed against its 873 ps
  budget.

The slice alone reads 3.5 ps worse here than in its sign-off report (+5.7
against +9.2 ps at SS), from the session's own reading of the SPEF; the
flat figure is well above both. The flat grant loop has more room than the
slice's budget grants it, as intended by the split in ``doc/constraints.rst``.

Not run: the TT corner and the shift mode, which each level's sign-off
times on its own.
