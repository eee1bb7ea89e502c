Constraints
===========

Each level has one SDC file per mode in ``constraints/``: ``pbf_func.sdc`` and
``pbf_shift.sdc`` for the top, ``pbf_slice_func.sdc`` and
``pbf_slice_shift.sdc`` for the slice. Times are in ps and loads in fF, as the
ASAP7 libraries use them. Synthesis, the layout flow and sign-off read the same
files.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``ring_clk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 1111 ps
     - 10000 ps
     - 0, 0
   * - ``shift``
     - 10000 ps
     - 10000 ps
     - 1, 1

Both clocks carry 33 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM has a typical view only, so its
arcs are derated by 10% instead. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). Before the clock tree is built this is the ideal
clock edge. After it, each delay is referred to the register nearest the mean
latency, so a port budget means the same thing at every stage and corner.

Top ports
---------

The top's budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``eng<e>_*``
     - ``core_clk``
     - 500 ps
     - 4000 ps
   * - ``pt_in_*``, ``pt_out_*``
     - ``core_clk``
     - 555 ps
     - 4000 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4000 ps
     - 4000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``core_clk``
     - 555 ps
     - 4000 ps
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``ring_clk``
     - 555 ps
     - 4000 ps
   * - ``core_rst_n``
     - ``core_clk``
     - 555 ps
     - 4000 ps
   * - ``ring_rst_n``
     - ``ring_clk``
     - 555 ps
     - 4000 ps

The resets are asynchronous inputs, but each feeds only the first stage of
its two-flop synchronizer, which samples it for assertion and release alike
(no stage has a clear pin). The ports therefore keep the ordinary 555 ps
budget, which only keeps the wire from the west edge short, and the
synchronizer takes the metastability. Every later stage, down to the
logic's synchronous resets and the port handshakes, is an ordinary timed
path. In ``shift`` ``test_mode`` holds the distributed levels inactive.

Engine port window
~~~~~~~~~~~~~~~~~~

The engine ports keep the least room of the top. An input that the engine
launches at an edge must reach the pin no later than 500 ps after that edge
reaches the block's registers (maximum input delay, checked at SS), and must
not change before it (minimum input delay 0, checked at FF). An output
changes no earlier than that edge and is settled 500 ps before the next
one. Inside, every input passes a port buffer and,
where the slice's engine registers are clocked later than the top's mean
arrival, a hold cell, so each extra cell buys hold with setup. The table
gives each engine's worst port slack in ``func`` on the signed-off layouts,
from the top timed alone on its sign-off netlist and parasitics with the
slices' timing views (``make flat-timing``, ``runs/flat_timing_5.rst``).

====== ============ =========== ============= ============
Engine Input setup  Input hold  Output setup  Output hold
       SS (ps)      FF (ps)     SS (ps)       FF (ps)
====== ============ =========== ============= ============
0      +5.2         +21.4       +168.1        +55.8
1      +13.2        +14.9       +177.0        +49.9
2      +8.3         +18.0       +158.2        +59.7
3      +10.6        +8.6        +171.5        +61.0
4      +15.0        +19.0       +169.2        +58.2
5      +14.8        +15.4       +188.5        +44.9
6      +14.0        +19.6       +164.7        +59.9
7      +10.4        +8.5        +171.3        +60.6
====== ============ =========== ============= ============

So the engine side must deliver each input no later than 500 ps after the
block's mean clock arrival at SS, and may let it change no earlier than
that arrival at FF. The block leaves 5.2 ps beyond the first bound and
8.5 ps beyond the second, which is all the skew between the engine's
clock and the block's that the chip's tree may spend. The mean arrival of
``core_clk`` at the top's registers is 565.2 ps at SS, 401.9 ps at TT and
309.0 ps at FF (same run), and the chip's tree should bring the engines'
registers to the same arrival. The window was 38.8 ps and 14.0 ps on the
frozen layouts. The slice's engine-input paths came out longer after the
ring node's change (``runs/route_slice_5.rst``), and the slice's own budget
of 600 ps does not hold them to what the top needs.

With coupling counted by the router's model at its default strength, the
same layout reads the window below (``make crosstalk`` on the release build,
``runs/crosstalk_4.rst``; the plain figures of that run equal the table
above). Every engine's input setup goes negative, by 12.7 to 43.7 ps, while
input hold keeps 5.7 ps or more. Coupling on the wires into the slices
takes more than the window holds, so closing it needs the engine inputs to
end at registers inside the slice (``runs/crosstalk_5.rst``). Release 1.1's
clean build has this layout byte for byte, and its coupled step read the
same worst figures (``runs/signoff_clean_3.rst``).

====== ============ =========== ============= ============
Engine Input setup  Input hold  Output setup  Output hold
       SS (ps)      FF (ps)     SS (ps)       FF (ps)
====== ============ =========== ============= ============
0      -43.7        +17.1       +106.2        +47.3
1      -13.9        +11.6       +135.6        +41.7
2      -19.8        +13.8       +116.7        +49.6
3      -16.9        +5.8        +130.1        +51.1
4      -27.9        +15.2       +111.8        +48.1
5      -12.7        +11.4       +146.9        +36.8
6      -13.1        +15.7       +123.1        +50.1
7      -17.2        +5.7        +129.9        +50.8
====== ============ =========== ============= ============

Slice ports
-----------

The slice's budgets are derived from where its ports lead at the top. Each
north slice is placed with its engine pins on the die edge and its crossbar
pins on the spine, and the arbiters and muxes of both crossbars sit together
at the spine centre, about 350 um from the farthest slice pin.

A 350 um wire on M6 or M7 has about 4.2 kohm and 62 fF (11.9 ohm and
0.176 fF per um). With one repeater it takes about 150 ps at SS, which we use
for every crossing between a slice and the spine centre.

The two crossbar handshakes close in one cycle through the top. Take the
response side as the example. The head of the response queue drives
``bank_rsp_engine_select``, one bit per engine, from a register. The arbiter
of that engine at the spine centre reads the bit as its request, grants one
bank, and the grants of all eight engines are ORed into each bank's
``bank_rsp_pop``, which returns in the same cycle and steers the queue's
registers at the next edge. The request side is the same loop with
``src_bank_select`` and ``src_ready``. The cycle is shared as follows,
counted from the clock edge at the slice's registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Level
     - Time (ps)
     - Ends at (ps)
   * - Clock-to-output of the select register, output buffer
     - slice
     - 115
     - 115
   * - Uncertainty, kept by the slice's output check
     -
     - 33
     - 148
   * - Wire to the spine centre
     - top
     - 150
     - 298
   * - Arbiter (one AND-NOR stage per request) and the OR of the grants
     - top
     - 250
     - 548
   * - Wire back to the slice
     - top
     - 150
     - 698
   * - Margin for the 5% derate and for wires slower than their best
     - top
     - 175
     - 873
   * - Grant as the last select in front of each register, or the enable
       of a clock gate, and setup
     - slice
     - 205
     - 1078
   * - Uncertainty, kept by the slice's input check
     -
     - 33
     - 1111

So the selects have an output delay of 963 ps (1111 - 148) and the grants an
input delay of 873 ps. The slice figures come from the first routed slice.
By the cells alone a select needs about 100 ps (a scan flop's clock-to-output
of about 60 ps at SS and one strong inverter for the 10 fF port load) and a
grant about 120 ps (one buffer, one mux and about 30 ps of setup, 40 ps for
a clock gate's enable). Once the clock tree was built, the select registers'
clock came 20 to 30 ps after the mean arrival that the budgets count from,
and each grant path held a delay cell for hold at FF (about 48 ps) behind a
capture clock up to 32 ps early. The routed slice then needed about 110 ps
for a select and 200 ps behind a grant, and missed its own check by 78 ps
with the earlier split of 100 and 120 ps. Flat timing of both routed levels
(runs/flat_timing_1.rst) met the same loop with 17.6 ps to spare, so the top
used about 720 ps between the pins. The split above gives each level a few
picoseconds of that spare.

The top's margin was 275 ps in the first split, on purpose. The derate
takes about 45 ps over the loop, and repair stops sizing once a path meets,
so the placed wires and the arbiter come out slower than the ideal figures
above. In the first placement the wires took about 190 ps each way and the
arbiter and OR about 380 ps. The top is timed against the slice's own
Liberty model, not against these budgets, so its check and flat timing judge
the loop as built.

The payloads and the valids keep an output delay of 900 ps (178 ps for the
slice). A payload reaches the top's request or response register through a
mux whose select is the grant, so it has as long as the grant, and the
valids feed only assertions at the top.

Every other slice output is a register, and every other input comes from a
register of the top. The remaining budgets follow from that.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - Reason
   * - ``src_bank_select``, ``bank_rsp_engine_select``
     - ``core_clk``
     - out 963 ps
     - Handshake requests, derived above
   * - ``src_ready``, ``bank_rsp_pop``
     - ``core_clk``
     - in 873 ps
     - Handshake grants, derived above
   * - ``src_valid``, ``src_payload``, ``bank_rsp_valid``, ``bank_rsp_payload``
     - ``core_clk``
     - out 900 ps
     - Payloads into the top's crossbar registers, derived above
   * - ``bank_req_*``, ``rob_wr_*``
     - ``core_clk``
     - in 350 ps
     - Crossbar registers at the spine centre: about 100 ps of clock-to-output and buffer, 150 ps of wire and 100 ps for the fan-out of the payload
   * - ``bank_credit``
     - ``core_clk``
     - out 600 ps
     - Registered pulse to the credit counter at the spine centre: 150 ps of wire and the counter's update
   * - ``eng_req_*``, ``eng_rsp_*``
     - ``core_clk``
     - in 600 ps, out 550 ps
     - The top's 500 ps, plus its port buffer and the short wire from the die edge. An input also passes a hold cell at the top (about 40 ps at SS), because the slice's engine registers take their clock from the slice's own tree while the top's budget counts from the mean arrival. Routed tops missed setup by 22 ps on ``eng3_req_valid`` with 50 ps for all of it, and by 8 ps on ``eng5_req_valid`` with 80 ps.
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4500 ps
     - The top's 4 ns at the west edge, plus 500 ps of wire to slices 0 and 4
   * - ``core_rst_n``, ``ring_rst_n``
     - own clock
     - in 300 ps
     - Distribution registers at the spine centre
   * - ``slice_id``
     - ``core_clk``
     - in 555 ps
     - Tied at the top
   * - ``scan_en``, ``test_mode``, ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 555 ps
     - The top's default budget
   * - ``scan_in[1]``, ``scan_out[1]``
     - ``ring_clk``
     - 555 ps
     - The top's default budget

The reset inputs carry the top's distributed levels, and each enters only
the slice's own reset register (``pbf_reset_pipe``), a plain flop. Its
output gates ``eng_req_ready`` and ``eng_rsp_valid`` from the edge at which
the level asserts, as an ordinary path inside the slice.

In ``shift`` every slice port has 4000 ps, as at the top.

Crossings
---------

``core_clk`` and ``ring_clk`` have no phase relation. Values cross between
them only inside the slice: through the two held-data handshakes between the
ring node and the core (a request toggle and an acknowledge toggle, each into
a two-flop synchronizer, and held data that the destination loads after it
has seen the toggle), through the core's busy flag into its synchronizer, and
from ``slice_id``, which is tied at the top. At the top the reset tree keeps
the two domains apart, so the top's files have no crossing exceptions.

In the slice every path from one clock to the other is bounded by
``set_max_delay -ignore_clock_latency`` of 1111 ps, and its hold check is
removed with ``set_false_path -hold``. The destination sees a toggle two of its
own edges after the toggle arrives, at least one core period later, so held
data that settles within one core period is stable when it is captured. In
``shift`` the bound is 5111 ps, because ``slice_id`` enters with the mode's
4000 ps port budget on ``core_clk`` and is read by the ring node.

There is no false path, multicycle path or clock group inside one clock.
The only other exception is the case analysis on ``scan_en`` and
``test_mode``.
