Interface
=========

Honolulu-PBF is the shared packet and state memory of one engine cluster.
Eight engines send read, write and atomic commands to 128 KB of SRAM in eight
banks and take their responses back in issue order. This document gives what
is seen at the ports of the top (``pbf``) and of the slice (``pbf_slice``),
the register map of the ring, and the outcome wherever requests can meet on
one word or one resource. Every number that verification needs is here.

The tables of this document define every width and encoding seen at the
ports, and the RTL's package (``rtl/pbf_pkg.sv``) follows them. ``ROB_DEPTH``,
the number of reorder entries of each engine, is 32 in this design; the
architecture allows 8 to 32, and IDENTITY reports it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Kind
     - Description
   * - ``core_clk``
     - clock
     - 1.111 ns (900 MHz) in ``func``, 10 ns in ``shift``. Clocks everything
       but the ring.
   * - ``ring_clk``
     - clock
     - 10 ns within 1%, asynchronous to ``core_clk``. Clocks the ring nodes
       and the ring reset synchronizer.
   * - ``core_rst_n``
     - asynchronous, active low
     - Resets the core domain.
   * - ``ring_rst_n``
     - asynchronous, active low
     - Resets the ring domain.

Each reset is synchronized in the top, for assertion as well as release, by
two registers without asynchronous clear. The synchronized level is sent to
the slices and to the top's crossbars through two more registers, so every
flop of the domain, and every port handshake gated by it, sees the reset
level change on the same edge. The level follows the reset port by exactly
four rising edges of the domain's clock, so a reset must be held low for at
least four cycles of that clock with the clock running. A pulse shorter than
one cycle may be missed.

The core domain enters reset after the fourth rising edge of ``core_clk`` at
which ``core_rst_n`` is sampled low. From then on no engine port accepts a
transfer and no response is offered. Commands taken in the cycles before are
handled as at any other time until the level asserts, and are then dropped
like the rest of the traffic in flight. The core domain leaves reset at the
fourth rising edge at which ``core_rst_n`` is sampled high.
``eng<e>_req_ready`` is high right after that edge, so a request offered from
the release of ``core_rst_n`` is accepted at the fifth such edge.

The ring domain behaves the same way on ``ring_clk``. ``ring_in_ready`` is
low from the fourth rising edge at which ``ring_rst_n`` is sampled low, and
high again right after the fourth edge at which it is sampled high, so a
packet offered from the release is taken at the fifth.

At power-up both reset ports must be held low together until each has been
sampled low at four edges of its clock, so that neither domain leaves reset
while the other still holds unknown values. After that either reset can be
used alone.

With ``test_mode`` high the distributed reset levels are held inactive, so
that scan capture is not disturbed from the reset pins. The synchronizer and
distribution registers are not scanned.

Top ports
---------

Engine ``e`` (0 to 7) is attached to slice ``e``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``eng<e>_req_valid``
     - in
     - 1
     - Command offered
   * - ``eng<e>_req_ready``
     - out
     - 1
     - Command taken at an edge where valid and ready are both high. A
       register output, independent of ``req_valid`` in the same cycle.
   * - ``eng<e>_req_opcode``
     - in
     - 4
     - See the command table
   * - ``eng<e>_req_addr``
     - in
     - 14
     - Word address
   * - ``eng<e>_req_data``
     - in
     - 64
     - Write data or operand
   * - ``eng<e>_req_be``
     - in
     - 8
     - Byte enables, bit ``i`` for bits ``8i+7:8i``
   * - ``eng<e>_req_tag``
     - in
     - 8
     - Returned unchanged with the response; need not be unique
   * - ``eng<e>_rsp_valid``
     - out
     - 1
     - Response offered; held with its fields until taken
   * - ``eng<e>_rsp_ready``
     - in
     - 1
     - Response taken at an edge where valid and ready are both high
   * - ``eng<e>_rsp_data``
     - out
     - 64
     - See the command table
   * - ``eng<e>_rsp_tag``
     - out
     - 8
     - Tag of the command
   * - ``eng<e>_rsp_status``
     - out
     - 2
     - 0 OK, 1 CAS_FAIL, 2 ERROR (3 is never sent)
   * - ``pt_in_data``, ``pt_in_ctrl``
     - in
     - 512, 16
     - Pass-through bus from the ingress parser (west edge)
   * - ``pt_out_data``, ``pt_out_ctrl``
     - out
     - 512, 16
     - Pass-through bus to the traffic manager (east edge)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 43
     - Ring packet in, on ``ring_clk``
   * - ``ring_in_ready``
     - out
     - 1
     - The ring takes the packet at the edge at which valid and ready are
       both high
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 43
     - Ring packet out, on ``ring_clk``
   * - ``ring_out_ready``
     - in
     - 1
     - The manager takes the packet at the edge at which valid and ready are
       both high
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable. 0 in ``func``.
   * - ``test_mode``
     - in
     - 1
     - Test mode (distributed resets held inactive). 0 in ``func``.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - Scan chains. Chain ``s`` (0 to 7) is slice ``s``'s core chain, chain
       8 the top's core flops, chain 9 the ring flops of every slice in ring
       order. The RTL ties the slices' ``scan_out`` and the top's chain 8 low;
       chains are stitched in the layout.

An engine must hold ``req_valid`` and the request fields stable until the
command is taken, and the block holds ``rsp_valid`` and the response fields
stable until the response is taken. Both are ordinary valid/ready rules.

Address map
-----------

A word is 64 bits. The 14-bit word address splits as bank = ``addr[2:0]``,
row = ``addr[10:3]`` and macro = ``addr[13:11]``, so consecutive words go to
consecutive banks. Bank ``b`` sits in slice ``b``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Legal ``be``
     - Effect on the word
     - Response data
   * - 0
     - READ
     - any (ignored)
     - none
     - the word
   * - 1
     - WRITE
     - any
     - bytes with ``be`` set take ``data``; 8'hFF is a plain write, any other
       value (8'h00 included) is a read-modify-write
     - zero
   * - 2
     - FADD
     - 8'hFF
     - word + data, modulo 2\ :sup:`64`
     - old word
   * - 3
     - SWAP
     - 8'hFF
     - data
     - old word
   * - 4
     - CAS
     - 8'h0F or 8'hF0
     - on the low half (8'h0F) or high half (8'hF0): if that half equals
       ``data[63:32]`` it becomes ``data[31:0]``, else nothing changes
     - old word
   * - 5, 6
     - UMIN, UMAX
     - 8'hFF
     - unsigned minimum or maximum of word and data
     - old word
   * - 7, 8
     - SMIN, SMAX
     - 8'hFF
     - signed (two's complement) minimum or maximum of word and data
     - old word

Status is OK, except that a CAS whose compare fails returns CAS_FAIL, and
any opcode from 9 to 15, or a legal opcode with a ``be`` not in its column,
returns ERROR with zero data and changes nothing. Every command, writes and
errors included, gets exactly one response.

Read-modify-writes (atomics and partial writes) hold their bank for two
cycles. Reads and plain writes take one.

Ordering
--------

These rules hold at the ports.

1. Responses to one engine return in that engine's issue order.
2. One engine's commands to one word take effect in its issue order. A read
   that follows a write to the same word from the same engine returns the
   written data.
3. Commands from different engines to one word take effect in the order in
   which that word's bank grants them, which is free at the ports. The
   outcome (the final word and every returned old value) is that of some
   serial order that keeps each engine's own order. The order between two
   engines is fixed only where one engine sends its command after it has
   taken the response to the other's. Arrival order at the crossbar fixes
   nothing: with the bank's credits used up, a command that arrives later
   can be granted first.
4. Commands from one engine to different banks take effect in no defined
   order; only their responses are ordered. For example, if engine 0 writes
   word 1 (bank 1) and then word 2 (bank 2), engine 3 can read the new word 2
   and then the old word 1. An engine that needs the order waits for the
   first response before sending the second command.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Same word from two engines in one cycle
     - Rule 3: one is granted first, chosen by the bank's round-robin
       arbiter. Both take effect, in grant order.
   * - Read or atomic behind a write or atomic to the same word
     - Rule 2 within one engine (the later command sees the earlier one's
       result); rule 3 across engines. The bank forwards results, so no
       command ever sees a stale word.
   * - Many engines on one bank
     - Each bank takes one command per cycle. A bank's arbiter grants a
       waiting engine before it grants any other engine twice. The others
       are refused and retry; no command is lost or duplicated.
   * - Bank queue full
     - The bank's credits are used up and the crossbar refuses the bank's
       requests. The engine's ingress holds the command.
   * - Ingress full
     - ``req_ready`` is low until the ingress can take one more command even
       if the crossbar refuses every cycle. The ingress holds three
       commands, the source register included.
   * - ROB full
     - ``req_ready`` is low while all ``ROB_DEPTH`` entries are busy. An
       entry is busy from the edge that takes the command to the edge at
       which the engine takes its response.
   * - Outstanding limit reached
     - ``req_ready`` is low while the number of commands taken whose
       responses the engine has not yet taken equals or exceeds the limit
       (ring register LIMIT).
   * - Response queue full
     - The bank stops issuing until its response queue drains; commands wait
       in the bank queue.
   * - An engine holds ``rsp_ready`` low
     - Only that engine stops: its ROB fills and its ``req_ready`` falls.
       Every other engine keeps its full rate, also on banks that the
       stopped engine uses.
   * - Ring access against a core update
     - A read of ERRORS, READS, WRITES or ATOMICS returns a value that the
       register held at some time in the 8 ``ring_clk`` cycles before the
       packet left its node. An access to one of these registers that
       reaches its node while an earlier clear of the same register is not
       yet shown in the core's copy waits there until it is (at most 12
       ``ring_clk`` cycles in which it is the oldest packet of its node, not
       counting the cycle in which it is offered to the node). A read
       therefore never returns a value from before a clear, and a second
       clear is sent only once the first has
       taken effect. The same wait can follow a core or ring reset, for a
       clear that was written before it. A clear takes effect in the core
       exactly once, within 8 ``ring_clk`` cycles of leaving its node;
       commands that complete in that window may or may not be counted.
       A LIMIT write takes effect in the core within 8 ``ring_clk`` cycles of
       leaving its node; until then the old limit applies.
   * - Core reset alone, in mid-traffic
     - After the edge at which the core's reset level asserts (the fourth
       edge at which ``core_rst_n`` is sampled low), no request is taken and
       no response offered. A command taken at that edge is dropped. Commands
       taken and not yet answered are dropped without a response, and the
       engines must count them as lost. SRAM contents are kept. A word that a
       dropped command addressed holds either its value before that command
       or the value that the command would have written; every other word is
       unchanged. Where several dropped commands addressed one word, it holds
       the outcome of some of them in a serial order that keeps each
       engine's issue order, each engine's taking effect up to some point.
       Counters and error flags clear. The ring keeps running and LIMIT
       keeps its value. The ring sees the core reset at most 4 ``ring_clk``
       cycles after ``core_rst_n`` falls; from then until the core has left
       reset and its first copy has reached the ring (within 8 ``ring_clk``
       cycles after the core leaves reset), an access to ERRORS, READS,
       WRITES or ATOMICS returns the error bit and clears nothing, and a read
       that was waiting for a clear ends so too. A clear
       that reaches its node before the ring sees the reset returns without
       the error bit, and clears nothing that is counted after the core
       leaves reset. Every core reset, however short, is refused for at least
       one ``ring_clk`` cycle. The core's copy of LIMIT restarts at
       ``ROB_DEPTH`` and returns to the ring's value within 8 ``ring_clk``
       cycles after the core leaves reset. In between it may show an earlier
       value of LIMIT.
   * - Ring reset alone, in mid-traffic
     - Packets in the ring are dropped. ``ring_out_valid`` and
       ``ring_in_ready`` are low from the edge at which the ring's reset level
       asserts until it is released. LIMIT returns to
       ``ROB_DEPTH``. The core keeps running with the limit it had; its copy
       follows the ring's ``ROB_DEPTH`` within 8 ``ring_clk`` cycles after
       the ring leaves reset. Counters and error flags are unaffected, and
       no clear is applied by the ring reset. After the ring leaves reset,
       an access to ERRORS, READS, WRITES or ATOMICS returns the error bit
       and clears nothing until the ring has its first copy from the core
       (within 8 ``ring_clk`` cycles, if the core is not in reset). A clear
       that was not yet delivered to the core may be lost. A LIMIT write that
       left its node less than 8 ``ring_clk`` cycles before the ring's reset
       level asserted may not reach the core.
   * - First cycle after a reset
     - A request offered in the first cycle in which ``req_ready`` is high
       again is taken and answered as at any other time. A ring packet
       offered in the first cycle in which ``ring_in_ready`` is high again is
       taken and handled as at any other time.

Latency and throughput
----------------------

An uncontended read offered to an idle block is taken at edge 0, and
``rsp_valid`` is high after edge 10, so the response is at the port 10
cycles after the command was taken (the specification's limit is 11).

With every engine sending full-word reads and writes, each to a different
bank in every cycle, the block completes eight accesses per cycle. Each
engine needs ``ROB_DEPTH`` of at least 12 for one access per cycle, because
an entry is busy for 12 cycles at zero contention.

Ring
----

A management ring runs on ``ring_clk``. It enters on the west edge, runs
through one register stage in each slice in the order 0, 1, 2, 3, 7, 6, 5, 4,
and leaves on the west edge. Every hop is a valid/ready handshake, as at the
ports (``ring_in_valid``, ``ring_in_data``, ``ring_in_ready`` in and
``ring_out_valid``, ``ring_out_data``, ``ring_out_ready`` out). Without stalls
a packet leaves exactly 8 ``ring_clk`` cycles after it entered, and a packet
may enter in every cycle.

A node holds one packet in its output register and, while the next node is
not ready, one more in a second register. Its ready is low only while that
second register is full or the ring is in reset, so it depends on no input of
the same cycle. While ``ring_out_ready`` is low, packets back up through the
ring one node at a time, and none is lost, duplicated or reordered. A node
that holds an access waiting for a clear (see the cases above) stalls the
packets behind it in the same way, so a read that follows two clears of its
register waits for both.

.. list-table:: Ring packet (``ring_in_data``, ``ring_out_data``)
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 42
     - ack
     - Set by the node that performed the access
   * - 41
     - error
     - Written by the node that performs the access, with its outcome. A
       packet that no node serves keeps the bit it came with.
   * - 40
     - write
     - 1 write, 0 read
   * - 39:36
     - hop
     - Hops to go. Every node decrements it (modulo 16).
   * - 35:32
     - address
     - Register number
   * - 31:0
     - data
     - Write data, or read data on the way back

A node performs the access when the packet reaches it with hop 0 and ack 0,
then sets ack. Hop ``h`` from 0 to 7 therefore reaches the ``h``-th node in
ring order:

===== == == == == == == == ==
hop   0  1  2  3  4  5  6  7
slice 0  1  2  3  7  6  5  4
===== == == == == == == == ==

Other nodes pass the packet on with only the hop changed. A packet whose hop
is 8 or more, or whose ack is already set, leaves unchanged but for the hop.
A read replaces the data with the register's value (zero on an error); a
write leaves the data as it came. ``ring_out_data`` is meaningless while
``ring_out_valid`` is low. The manager must hold a packet stable until it
is taken, and the block holds ``ring_out_valid`` and ``ring_out_data`` stable
until the manager takes them.

.. list-table:: Ring registers of each slice
   :header-rows: 1

   * - Number
     - Name
     - Owner
     - Access
     - Reset
     - Description
   * - 0
     - IDENTITY
     - fixed
     - read
     - ``{16'h0B0F, ROB_DEPTH[7:0], 5'b0, slice[2:0]}``
     - Block code, reorder depth and slice number
   * - 1
     - LIMIT
     - ring
     - read, write
     - ``ROB_DEPTH``
     - Outstanding-command limit of the engine attached to this slice. A
       write of a value outside 1 to ``ROB_DEPTH`` (all 32 bits compared)
       sets the error bit and changes nothing.
   * - 2
     - ERRORS
     - core
     - read; a write clears
     - 0
     - Bit 0: an illegal opcode reached this bank. Bit 1: an illegal byte
       enable reached this bank. Bits 29:16: the address of the first
       command with ERROR status since the last clear or core reset. Other
       bits are 0. Sticky.
   * - 3
     - READS
     - core
     - read; a write clears
     - 0
     - READ commands completed by this bank, modulo 2\ :sup:`32`
   * - 4
     - WRITES
     - core
     - read; a write clears
     - 0
     - WRITE commands completed with OK by this bank
   * - 5
     - ATOMICS
     - core
     - read; a write clears
     - 0
     - FADD to SMAX commands completed by this bank with OK or CAS_FAIL

A write to IDENTITY, or any access to numbers 6 to 15, sets the error bit and
changes nothing. The counters and flags count commands executed by the bank
of the slice, whichever engine sent them, and each counts at the bank's
completion of the command. For example, 100 reads from engine 0 of word
address 3 (bank 3) add 100 to slice 3's READS and leave slice 0's unchanged,
and an illegal opcode from engine 0 to that address sets slice 3's ERRORS
with address 3. A write to ERRORS, READS, WRITES or
ATOMICS clears that register whatever the data. While the ring has no
current copy of the core registers (see the reset cases above), an access to
them sets the error bit and a write clears nothing.

Every value has exactly one owner domain. LIMIT lives in the ring domain and
is copied to the core by a held-data handshake that repeats without end. The
core registers are copied to the ring domain by a second such handshake, and
clears are sent to the core by the first one.

Pass-through
------------

``pt_out_data`` and ``pt_out_ctrl`` equal ``pt_in_data`` and ``pt_in_ctrl``
exactly two ``core_clk`` cycles earlier. The two stages have no reset and no
handshake, and pass data also while the core is in reset.

Slice ports
-----------

The slice is placed eight times with no parameter override. Its ports are
grouped by interface. Registered outputs come straight from a flip-flop. The
two grant inputs (``src_ready``, ``bank_rsp_pop``) arrive late in the cycle
from the arbiters at the spine centre, within the same cycle.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Description
   * - Clocks and resets
     - ``core_clk``, ``ring_clk``, ``core_rst_n``, ``ring_rst_n``
     - Reset levels from the top's distribution registers, synchronous to
       their clock. Each is registered once more in the slice.
   * - Identity
     - ``slice_id[2:0]``
     - Tied at the top to the slice number
   * - Engine side
     - ``eng_req_*``, ``eng_rsp_*``
     - As the top's ``eng<e>_*`` ports of engine ``slice_id``
   * - Crossbar source
     - ``src_valid``, ``src_bank_select[7:0]``, ``src_payload[91:0]``,
       ``src_ready``
     - The source register presents one command (registered). Bit ``b`` of
       ``src_bank_select`` is set for a command to bank ``b``, and the
       select is zero while ``src_valid`` is low. The top's arbiter of that
       bank grants it by raising ``src_ready`` in the same cycle, and the
       command moves at that edge.
   * - Bank request
     - ``bank_req_valid``, ``bank_req_engine[2:0]``,
       ``bank_req_payload[91:0]``, ``bank_credit``
     - The top's request register of this bank writes the bank queue at the
       edge. ``bank_credit`` is a registered one-cycle pulse for each freed
       queue entry. The top holds ``BANK_QUEUE_DEPTH`` credits per bank
       after reset.
   * - Bank response
     - ``bank_rsp_valid``, ``bank_rsp_engine_select[7:0]``,
       ``bank_rsp_payload[70:0]``, ``bank_rsp_pop``
     - Head of the response queue (registered). Bit ``e`` of
       ``bank_rsp_engine_select`` is set for a response to engine ``e``, and
       the select is zero while ``bank_rsp_valid`` is low. The top's arbiter
       of that engine pops it by raising ``bank_rsp_pop`` in the same cycle.
   * - ROB write
     - ``rob_wr_valid``, ``rob_wr_payload[70:0]``
     - The top's response register of this slice's engine writes the ROB
       entry at the edge.
   * - Ring
     - ``ring_in_valid``, ``ring_in_data[42:0]``, ``ring_in_ready``,
       ``ring_out_valid``, ``ring_out_data[42:0]``, ``ring_out_ready``
     - One register stage on ``ring_clk``, with a second register that
       takes a packet while ``ring_out_ready`` is low. ``ring_in_ready``
       comes from registers only.
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - Chain 0 holds the slice's core flops, chain 1 its ring flops

The request payload is ``{opcode[3:0], addr[13:3], be[7:0], data[63:0],
rob_index[4:0]}`` and the response payload ``{data[63:0], status[1:0],
rob_index[4:0]}``. The bank and engine numbers cross only as the one-hot
selects, so each arbiter's requests are plain wires from the slices and the
top decodes nothing. ``src_valid`` and ``bank_rsp_valid`` stay for the top's
assertions, which check that a select is one-hot while its valid is high and
zero otherwise.

SRAM model
----------

Each bank holds eight ``fakeram_256x64`` macros. The macro has no write mask.
The project's behavioural model (``tb/models/fakeram_256x64.sv``) is named
for every simulation: a write replaces the word, and the read data is
unknown after any cycle without a read, a write cycle included. The kit's own
model ORs each write into the old word and is never used.
