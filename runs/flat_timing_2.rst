Flat timing of the hierarchy, with the slices' crossings excepted
=================================================================

The first flat run (``runs/flat_timing_1.rst``) left its all-path figures
unjudged. Its worst setup (-434.7 ps at SS) and hold (-133.5 ps) came from
the handshakes and synchronizers inside each slice, which the slice's SDC
bounds with ``set_max_delay 1111 -ignore_clock_latency`` and whose hold
checks it cuts. The top's SDC holds nothing for pins inside a slice, so the
flat session timed those paths as ordinary paths between two clocks that
have no common period.

The session now reads ``constraints/pbf_slice_func.sdc`` itself. It finds
the slice instances by their cell name, sorts the registers of each
instance by clock, and sets each of the slice's four exceptions between
``core_clk`` and ``ring_clk`` again between the registers of those clocks in
that instance. The SRAM's derates on its library cell are applied as well,
which the flat session had also lacked. Each level is then timed alone in
the same tool, on the same netlist and SPEF, with its own SDC, so that the
comparison is like with like::

    flat SS slice constraints 6 carried into 8 instances
    flat SS setup open crossings 0
    flat SS hold open crossings 0
    flat SS path_delay setup worst 806.6 ps total 0.0 ps ends 1032

The crossings now end in the path-delay group. The worst is the held data of
the control handshake (``g_slice[3].u_slice/u_control_handshake.held[11]``
to ``dst_data[11]``, 280.9 ps against the 1111 ps bound). We ran
``make flat-timing`` on the slice's whole sign-off run of
``runs/route_slice_3.rst`` (``FLAT_SLICE_RUN=build/signoff/slice_full``)
and the top's timing and layout run of ``runs/route_top_2.rst``
(``FLAT_TOP_RUN=build/signoff/top_tl``), on commit 7505144 with this
change in the working tree. Both corners took about 30 s on 4 threads.

========================================= ========== ========== ========== ==========
Figure (func)                             SS before  SS after   FF before  FF after
========================================= ========== ========== ========== ==========
worst setup, ``core_clk`` group (ps)      +13.5      +13.5      +257       +257.0
worst setup, all paths (ps)               -434.7     +13.5      -249.4     +257.0
total setup, all paths (ps)               -362,515   0          -212,125   0
worst hold, all paths (ps)                -133.5     +12.0      -92.7      +4.1
crossing setup ends without exception     936        0          not read   0
========================================= ========== ========== ========== ==========

Every path group meets at both corners, and ``make flat-timing`` passes.
Worst and total slack (ps) of each level, flat and alone:

====== ======= ========== ================ ================= ===============
Corner Check   Clock      Flat             Slice alone       Top alone
====== ======= ========== ================ ================= ===============
SS     setup   core_clk   +13.5 / 0        -78.2 / -2,902    +1.3 / 0
SS     setup   ring_clk   +5,028 / 0       +4,670 / 0        +5,010 / 0
SS     hold    core_clk   +12.0 / 0        +10.0 / 0         +25.6 / 0
SS     hold    ring_clk   +32.6 / 0        +30.4 / 0         +46.7 / 0
FF     setup   core_clk   +257.0 / 0       +13.6 / 0         +257.6 / 0
FF     setup   ring_clk   +5,497 / 0       +5,072 / 0        +5,497 / 0
FF     hold    core_clk   +4.1 / 0         +3.6 / 0          +1.8 / 0
FF     hold    ring_clk   +13.5 / 0        +12.4 / 0         +19.3 / 0
====== ======= ========== ================ ================= ===============

The sessions alone agree with the levels' own sign-off reports where the
inputs are the same. The slice's report reads setup -78.0 ps and hold
+10.4 ps at SS and +13.5 and +3.6 ps at FF. The top's report reads +1.4 and
+25.6 ps at SS, but +273.1 and +11.6 ps at FF, where the session reads
+257.6 and +1.8 ps. The top's run read older slice views than today's
(their hashes differ), and the session uses today's FF view, whose hold
check at ``eng_req_data[25]`` of slices 3 and 7 leaves 1.8 ps. Flat, the
tightest hold is also an engine input into slice 3, ``eng3_req_data[10]`` to
``u_ingress.g_entry[1].entry[15]``, with +4.1 ps. The grant loop that the
slice alone misses by 78 ps at SS meets flat at +17.6 ps
(``g_slice[6].u_slice/u_ingress.ready_q``), as in the first run.

Not checked, or not comparable:

- Port budgets count from ``at_mean_arrival``, which in the flat session
  takes the mean over every register of the block, slices included
  (552.9 ps at SS, against 609 ps over the top's own registers). The top's
  port paths therefore read differently flat: ``pt_in_data[13]`` to
  ``u_pt_stage1`` has +12.0 ps of hold flat and +25.6 ps alone.
- TT was not run, nor the shift mode.
- Both SPEFs come from the sign-off command's extraction with one set of RC
  rules for all corners, as in each level's own run.
- The top was not rebuilt on today's slice views, so its own report still
  reads the older ones.
