First synthesis
===============

The first synthesis of the complete RTL was run on the library set without
SLVT cells (``make tech``), at the SS corner with RVT and LVT cells, against
the functional constraints of each level. The slice was built with its
planned ``ROB_DEPTH`` of 16. The top was built with the eight slices as black
boxes, since no slice view existed yet. Both runs keep every register of the
RTL under its own name and polarity, keep the RTL's clock gates, and map
flip-flops only to cells that have a scan twin (``DFFHQNx*`` for ``SDFHx*``).
The asynchronous reset synchronizers and distribution stages take
``DFFASRHQNx1``, which has no scan twin and is left out of the chains by
design.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pbf_slice``
     - ``pbf`` (own cells)
   * - Cells, macros aside
     - 7,933
     - 11,874
   * - Logic cells (no buffers or ties)
     - 7,929
     - 11,871
   * - Flip-flops
     - 3,245
     - 2,581
   * - Clock gates
     - 46
     - 0
   * - RVT
     - 7,149 (90.1%)
     - 10,994 (92.6%)
   * - LVT
     - 784 (9.9%)
     - 880 (7.4%)
   * - SLVT
     - 0
     - 0
   * - Macros
     - 8 ``fakeram_256x64``
     - 8 ``pbf_slice``
   * - Area (um2)
     - 6,935, of which 5,618 SRAM
     - 1,695
   * - Slack by the synthesis estimate
     - +4 ps
     - +1 ps
   * - Estimate of the requirements
     - 21,000 (-62%)
     - 17,000 (-30%)

Both levels meet the 900 MHz clock by synthesis's own estimate of the layout.
That estimate has wires but no parasitics, and it rests on the SRAM's typical
view with a 10% derate, so the slack figures are estimates. The latest slice
paths are the source register to ``src_valid`` (the 178 ps that the handshake
budget leaves the slice) and the grant ``bank_rsp_pop`` into the response
queue. The timing of the netlist alone, with ideal clocks and wires by
fan-out, shows the 32-bit event counters in ``u_counters`` 44 ps late, from
``u_bank.done_opcode[3]`` to ``u_counters.writes[31]`` (the log lines are kept
with the tools). The estimate, which sizes and buffers those chains, meets
them. They are the
first paths to watch after placement.

Size against the estimate
-------------------------

The slice comes out at 38% of its estimated 21,000 cells. The flip-flop count
(3,245) is close to the plan's 3,700, so the difference is in the logic:
about 4,700 cells where the plan counted 17,000. The synthesis maps much of
the logic into complex ASAP7 cells (``AO332``, ``OA33`` and the like), so each
cell does more than the plan's average gate. The area follows the cell count:
1,317 um2 of standard cells against the plan's 2,900 um2.

The architecture sets ``ROB_DEPTH`` after this synthesis to the value within
8 to 32 that comes nearest 21,000 cells. Builds of the same RTL at the other
two ends of that range gave:

.. list-table::
   :header-rows: 1

   * - ``ROB_DEPTH``
     - Cells
     - Flip-flops
     - Slack by the estimate
   * - 8
     - 6,868
     - 2,643
     - +1 ps
   * - 16
     - 7,933
     - 3,245
     - +4 ps
   * - 32
     - 9,826
     - 4,447
     - -6 ps

No depth comes near 21,000. Of the range, 32 is nearest, and every depth from
12 up lets an engine issue every cycle. The choice, and the correction of the
planned size, belong to the architecture. The layout's
outline should be derived from these figures, not from the estimate.

Effort
------

The RTL of the bank, the ALU and the response queue changed after the first
run. At the default effort the new slice missed the clock by 9 ps by the
estimate, on two paths: the grant ``bank_rsp_pop`` into the response queue's
entry count, and the atomic loop from the forward select
(``u_bank.read_forward``) into the result register. The synthesis script now
builds at high effort, which met both for 12 s of run time instead of 2 s.

.. list-table::
   :header-rows: 1

   * - ``pbf_slice``, later RTL
     - Cells
     - LVT
     - Slack by the estimate
   * - Default effort
     - 7,957
     - 13.9%
     - -9 ps
   * - High effort
     - 7,796
     - 12.2%
     - +1 ps

The top did not change with the effort (11,874 cells, +1 ps).

Top with the slice's view
-------------------------

Once the layout had written the slice's slow view, the top was built again
with the slices timed by it. The first such build missed the clock by 261 ps,
from ``core_rst_n`` to ``eng0_rsp_valid``. The raw reset then had an input
delay of 555 ps like the other ports, and its assertion runs through the clear
pins of the reset stages and the slice to the response handshake, which has an
output delay of 500 ps. That left 23 ps, after uncertainty, for a path across
the die. The assertion is asynchronous by the specification, so the reset
inputs are now bounded by ``set_max_delay -ignore_clock_latency`` of one period of their
clock, without hold checks (see Constraints, "Top ports"). The next build met
the clock with no margin:

.. list-table::
   :header-rows: 1

   * - ``pbf`` with the slice's view
     - Cells
     - Slack by the estimate
     - Latest path
   * - Reset with an input delay of 555 ps
     - 11,894
     - -261 ps
     - ``core_rst_n`` to ``eng0_rsp_valid``
   * - Reset bounded to one period
     - 11,645
     - 0 ps
     - ``g_slice[0].u_slice/src_valid`` to ``g_slice[3].u_slice/src_ready``

The latest path is now the request handshake. The slice's view puts
``src_valid`` at the pin 90 ps after the edge and wants ``src_ready`` by
860 ps, and the arbitration between them takes the whole 770 ps in twelve
gates, one of them an inverter driving 95 loads (200 ps). The constraints'
derivation gave the top 589 ps for this, of which 300 ps is wire to and from
the spine centre. This synthesis has no floorplan and so no long wires, so the
handshake is expected to miss by about 300 ps after placement unless the
arbiter's grant logic gets shallower. That is the main timing risk found so
far.

Checks on these netlists
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - ``pbf_slice``
     - ``pbf``
   * - Equivalence with the RTL (``make eq-slice``, ``make eq-top``)
     - equivalent, 7 s
     - equivalent, slices compared at their pins
   * - Early sign-off (``make early``)
     - PARTIAL: lock, sdc, constrained, exceptions pass
     - PARTIAL: lock, sdc, constrained, exceptions pass
   * - Size and Vt mix (``make size``)
     - pass
     - pass

The top's early run had no Liberty of the slice yet, so paths into and out of
the slices, and whether exceptions there match a path, were not judged. Once
the slice's slow and fast views existed, the top's early run stopped at its
start, because the configuration also names a typical view of the slice,
which the layout does not write yet.
Equivalence ran with ``scan_en`` held at 0 and without the check for pulses
on clocks and resets, which two clocks require. A netlist with one gate
swapped (a NAND2 for a NOR2) was refused by the same job, so the job is not
empty.

Crossings were judged on the slice's netlist linked without a layout, and
pass with the entries of the slice's sign-off configuration: the two
handshake toggles and the busy flag as synchronizers, the held data as
qualified, ``slice_id`` as static. At the top they were judged once on both
netlists linked flat. There the structural reset scheme failed for both
resets, because their assertion reaches the logic, the clock gates' enables
and the SRAM enables through the clear pins of the distribution stages. That
is the specified behaviour (a reset asserts at once everywhere), so the
resets are listed as "other" with that reason, and the check then passes.
These runs had no layout, so the final netlist must be judged again.

Reorder depth
-------------

With the ring-node fix in (commit 36024ba), ``ROB_DEPTH`` was set to 32, the
depth in the range 8 to 32 that brings the slice nearest its 21,000-cell
estimate, and well above the 12 entries that one access per cycle needs.
The slice then synthesized to 9,823 cells (4,527 flip-flops, 80 clock gates,
92.0% RVT, no SLVT). Synthesis's own estimate of the layout missed the
clock by 36 ps on the grant ``bank_rsp_pop`` into the clock-gate enable of
the response queue's head, a path that the placement repair then owns.
