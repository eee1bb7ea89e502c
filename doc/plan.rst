Design plan
===========

Honolulu-PBF is the shared packet and state memory of one engine cluster of
the router's network processor. Eight engines reach 128 KB of SRAM in eight
banks with reads, writes and atomics, and get their responses back in issue
order. The block is built in ASAP7 with RVT and LVT cells only (the SLVT
cells are removed from the libraries at build time) and runs at 900 MHz at
the SS corner. What is seen at the ports is specified in the interface
document; this plan covers how the block is built, and derives its main
sizes and margins.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Cells (estimate)
     - Ceiling in the specification
   * - ``pbf_slice``
     - bank of eight ``fakeram_256x64``, bank queue and lock table, atomic
       ALU, response queue, ingress FIFO and reorder buffer (ROB) of its
       engine, ring node
     - 21,000
     - 42,000
   * - ``pbf``
     - request and response crossbars with 16 round-robin arbiters,
       528-bit two-stage pass-through, reset synchronizers, eight slices
     - 17,000 of its own
     - 34,000

The slice is hardened once and placed eight times. The estimates gave
38,000 unique cells and about 185,000 placed, but the block came out far
smaller. The measured sizes, from the layouts of the RTL frozen at commit
1f26e9e, are:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Placed, before the clock tree
     - Final
     - SRAMs
   * - ``pbf_slice``
     - 9,949
     - 10,901
     - 12,966
     - 8
   * - ``pbf``, own cells
     - 11,863
     - 21,266
     - 24,665
     - none of its own
   * - Block (top and eight slices)
     - 91,455
     - 108,474
     - 128,393
     - 64
   * - Unique (top and one slice)
     - 21,812
     - 32,167
     - 37,631
     - 8

Counts are standard cells without taps, fill and decap. The final counts
include the clock trees, the port buffers and the hold cells. Of the top's
24,665 final cells, 12,646 are buffers: repair buffers on the long wires of
the spine and the crossbars, hold cells and port buffers. The counts come
from ``make size`` and ``make vt-mix`` on the layouts of
``runs/route_slice_5.rst`` and ``runs/route_top_4.rst``.

Slice ``s`` holds bank ``s`` and the
ROB of engine ``s``. All 64 SRAMs sit inside the slices.

Pipeline
--------

An uncontended read, counted in clock edges from the edge that takes the
request at the engine port:

===== ================= ==============================================
Edge  Level             Register written
===== ================= ==============================================
0     engine's slice    ingress FIFO; ROB entry allocated
1     engine's slice    crossbar source register
2     top, spine centre request register of the bank, after arbitration
3     bank's slice      bank queue
4     bank's slice      issue: SRAM latches the address; lock matches
5     bank's slice      read register, after the 8:1 macro mux
6     bank's slice      result register, after forward mux and ALU
7     bank's slice      response queue
8     top, spine centre response register of the engine, after arbitration
9     engine's slice    ROB entry written
10    engine's slice    response output register; ``rsp_valid`` rises
===== ================= ==============================================

The response is at the port 10 cycles after acceptance, one cycle inside
the specification's 11. We keep that cycle as latency margin only. A
register on a crossbar leg would lengthen the credit loop below and break
the one-cycle grant, so it would need a skid buffer and a deeper bank queue.

Bank pipeline
-------------

A bank issues at most one command per cycle, in order. A read or a full-word
write uses the SRAM once, at its issue edge T. A read-modify-write (an atomic
or a partial write) reads at T and writes back at T+3 from the result
register, so it holds two SRAM slots, and a command whose slot at T is taken
by a write-back waits. Reads and full writes therefore run at one per cycle
in any mix, and a read-modify-write holds its bank for two cycles.

The lock table holds the words of the read-modify-writes issued in the last
two cycles. A command is matched against it in its issue cycle and the
match bits are registered, so the forward select is ready at the start of
the next cycle. Two bypasses exist:

* a command that matches the read-modify-write issued two cycles earlier
  takes the result register into its read register in place of the SRAM
  output;
* one that matches the read-modify-write issued one cycle earlier takes the
  result register into the ALU in place of its read register.

A full-word write that matches either waits until that write-back is done,
so that the younger write lands last. For example, ``FADD x`` at T followed
by ``WRITE x`` (8'hFF) cannot issue the write before T+4, because the FADD
writes x at T+3.

The bank-pipeline model (see the models document) settled the remaining
rules. Only read-modify-writes enter the lock table, and it compares the whole
word address (macro and row). Reads use both bypasses and full writes use
neither. A command that matches both entries takes the one issued one cycle
earlier, through the forward mux, and an atomic's response is its ALU
operand after that mux. A command whose issue would fall on a write-back edge
waits one cycle, so a command waits at most three cycles at the head of the
bank queue while the response queue has room. ERROR commands use no SRAM
slot and may issue on a write-back edge.

The dependent-atomic loop (result register, forward mux, 64-bit add or
compare, result register) closes in one cycle with LVT as the fastest cell.
The SRAM's 218 ps clock-to-output and the 8:1 macro mux fill the cycle
ahead of it, into the read register.

Flow control and queue depths
-----------------------------

*Ingress.* The engine port cannot wait for the one-cycle grant, so requests
enter a two-entry FIFO that feeds the source register; the ingress holds
three commands. ``req_ready`` is a register, low when the FIFO could not
take one more command if no grant came, when no ROB entry is free, or at
the outstanding limit.

*Credits.* A grant at edge 2 uses a bank-queue entry, which is written at
edge 3 and freed at issue (edge 4). The slice returns the credit through a
register (edge 5 at the top's counter), so the credit is granted again at
edge 6. The loop is four cycles, so four credits and a four-entry bank queue
let a bank take one command per cycle.

*ROB.* An entry is busy from edge 0 until the engine takes the response at
edge 11 and can be reused at edge 12, so one access per cycle needs at least
12 entries. ``ROB_DEPTH`` is a parameter from 8 to 32, set from the first
synthesis to the value that brings the slice nearest 21,000 cells, never
below 12. The slice came out far smaller than that estimate at every depth
(6,868 cells at 8, 7,933 at 16, 9,826 at 32), so ``ROB_DEPTH`` is 32, the
end of the range nearest the estimate, and the planned slice size is
corrected to about 9,800 cells. Both rules agree on 32, and no logic is
added to reach a size.

*Response queue.* A bank issues only when a response-queue entry is reserved
for it, so a stopped engine never blocks a bank. An entry is reserved from
issue (T) until its pop (T+4 at the earliest), and the pop reaches the
reservation count through a register, so the queue holds the commands of
five issue cycles.

Clocks and resets
-----------------

``core_clk`` (1.111 ns) clocks everything but the ring. ``ring_clk`` (10 ns)
clocks the ring nodes and is asynchronous to it. Each reset is synchronized
once in the top, for assertion as well as release, and reaches every slice
through one distribution register at the top and one in the slice. The
top's crossbars get two distribution registers, so every flop of a domain
sees the level change on the same edge, four edges after the reset port.
None of these flops has an asynchronous clear, so the level is an ordinary
timed signal, and they stay out of the scan chains. The logic uses it as a
synchronous reset, because no ASAP7 scan flop has an asynchronous reset, and
every handshake output at a port is gated by it.

An asynchronous clear in these stages would let the level fall at any time
in the cycle. A synchronous register that the level reaches a little late
would then take its reset an edge after its neighbours, and a queue pointer
could land on a word that was already written and write it again. Timing
analysis cannot relate such a fall to the clock, so the assertion must come
from a clock edge as well.

The ring is a chain of valid/ready hops with one register stage per node
and a second register that takes a packet while the next node is stalled.
A node's ready comes from registers and is low in reset, so no packet
offered after a reset is lost. A read of a core register that follows a
clear of the same register waits in its node until the core's copy shows
the clear, which the core reports by returning its applied clear bits with
the copy.

Each value has one owner domain. LIMIT lives in the ring domain and is
copied to the core by a held-data handshake that repeats without end, which
also carries clear requests. The counters and error flags live in the core
and are copied to the ring domain by a second handshake. A core reset only
pauses the core side of both handshakes, whose toggles are reset by the ring
reset alone (synchronized into the core domain). After a core reset both
handshakes go on from the same toggles, so no word is loaded or taken as
acknowledged because of the reset itself. After either reset alone the
copies agree again within a few ring cycles.

A clear flips the register's request bit in the node, and the core clears a
register where a captured bit differs from the one it applied last. A core
reset has already cleared everything, so after it the core takes captured
bits as applied without clearing. It stops doing so on the second word
captured after the release that the ring loaded while it saw the core busy.
The ring loaded that word in answer to an acknowledge given after the
release, so it had seen the reset and was refusing clears by then, and the
word holds every clear taken before. The core shows busy until then and
until its first copy after the release has reached the ring. While the core
is busy the node takes its own request bits as the applied ones, and after
that only the applied bits of copies loaded after the take-over, which each
copy marks. For example, two resets of 4 cycles, 10 cycles apart, give one
busy period in the ring, and a clear that the ring took just before it saw
the first reset is absorbed, never applied after the second release.

Clock structure
~~~~~~~~~~~~~~~

``core_clk`` enters on the west edge at the spine, runs on a trunk to the
die centre, and an H-tree reaches the eight slice clock pins (the middle of
each slice's spine edge) and the spine registers, balanced to the slices'
own insertion delay. Inside a slice the SRAM clock pins hang on an earlier
branch than the registers that drive them, by about 40 to 60 ps at SS.

The reason is hold into the macros. The macro needs 50 ps of hold; with
8 ps of uncertainty and an LVT flop's 27 to 44 ps clock-to-output at FF,
equal clocks leave -14 to -31 ps on about 600 pins a slice. An earlier
macro clock pays most of it in skew, and delay cells the rest. The paths
into the SRAM have the setup slack to pay for it, and the read path gains
the same time. ``ring_clk`` has its own small tree along the ring.

The registers that drive the crossbar selects (``src_bank_select``,
``bank_rsp_engine_select``) have a window of about 25 ps between setup at
SS and hold at FF against the reference register of the port budgets. The
tree builder does not aim at it, so each group of eight hangs on a leaf
buffer of its own, whose tap and cell are chosen for the clock time.

Timing budget
-------------

The period is 1,111 ps. Setup uncertainty takes 33 ps and the 5% derate
about 50 ps of a full-cycle path, which leaves about 1,025 ps for
clock-to-output, logic and setup.

The one-cycle crossbar handshakes are the longest wires. The farthest slice's
source register is about 350 um from the spine centre:

=================================== ========
Step                                 ps (SS)
=================================== ========
source register clock-to-output      50
wire to the spine centre (350 um)    175
arbiter and credit check             150
grant wire back (350 um)             175
FIFO pop and source-register load    100
setup                                20
total                                670
=================================== ========

That leaves about 350 ps of margin before derates, or about 200 ps with
them. A repeater stage on this path is not planned (see the design review).

Port budgets count from the mean clock arrival at the registers: 500 ps in
and out on the engine ports, 555 ps on the pass-through bus and every other
port in ``func``, 4 ns on the ring ports and on every port in ``shift``.

Floorplan
---------

Sizes from the estimates: a slice holds about 3,700 scan flops (SDFHx1,
0.36 um2) and 17,000 gates (about 0.09 um2 on average), so 2,900 um2 of
cells, and 5,618 um2 of SRAM (8 x 16.72 x 42 um). At 53% utilization the
core is about 16,000 um2, near 140 x 115 um. The synthesized slice is
smaller (about 4,500 flops and 5,300 other cells at ``ROB_DEPTH`` 32), so the
floorplan document derives the real core from the netlist's cell area, and
the top's outline follows from it.

Eight macros in one band would take 134 um of the 140 um width and leave no
room for their pin channels. Inside a slice the SRAMs therefore form a block
of two bands of four, each band two mirrored pairs whose left-edge pins
face a shared channel (about 87 x 90 um with channels and halos), on one side
of the slice. The engine ingress and ROB take a column beside it, running
from the engine pins to the crossbar pins. The bank queue, lock table, ALU
and response queue take the strip between the SRAM block and the spine edge.
The address and write-data fan-out and the read mux sit in the two channels.

The die is a rectangle about twice as wide as tall, near 600 x 300 um:
slices 0 to 3 form the north row (west to east, R0) and slices 4 to 7 the
south row (R180), with at most 10 um between neighbours and no cells in
between. The spine between the rows is about 60 um, set by the west-edge
pins (528 pass-through, ring, clocks and test) and by horizontal tracks. The
pass-through stages sit in the spine, the first near a third of the width
and the second near two thirds. The arbiters and crossbar muxes sit at the
spine centre. The exact outline is derived from the first synthesis and
global route in the floorplan document.

Layers and power
----------------

Slices route signals and power on M1 to M5 and expose their supply on M5
straps. The top routes signals on M1 to M7 (horizontal buses on M6 over the
spine and the slices, north-south crossings on M7) and carries power on an
M8/M9 mesh, joined to the slices' M5 straps and the spine rails by via
stacks. Static IR drop is shared as 1.0% for the slice and 1.5% for the top,
out of 2.5% per rail, with 2 mW per SRAM (128 mW for the 64 macros).

Scan
----

Full scan with clock gating. Chains are kept per clock domain, so no lockup
latches are needed: one core chain per slice, one for the top's own core
flops, and one ring chain through every slice's ring flops in ring order.
In ``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode``
high. The clock gates are ASAP7 ICGs behind a wrapper, with their test
enable on ``scan_en``.
