Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. Each finding below comes with
its failing case, the fix taken into the plan, and the test or run that
covers it. The status column says whether that test or run exists and what
it gave; it names the run in ``runs/`` or the testbench run (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 8 30 25 20 13

   * - #
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - serious
     - Plain writes took the SRAM at T+3, so on a bank seeing W R W R a read
       landed on a write's slot every other command: 4 commands in 5 cycles
       (6.4 accesses per cycle); R R R R W W W W gave 5.8, against 7.99.
     - Full-word writes use the SRAM at their issue edge; only
       read-modify-writes write back at T+3. A full write that matches a
       read-modify-write issued one or two cycles earlier waits for its
       write-back.
     - ``+test=workload`` (W R W R, four reads then four writes, random mix)
       with its ``accesses_per_cycle`` figure; the bank-pipeline model with
       write-then-read turnarounds.
     - passes: 8.00 accesses per cycle over all three patterns (sign-off bench run at commit d40b0b4); the pipeline model finds no error
   * - R2
     - serious
     - ``req_ready`` followed only the ROB. Engines 1 and 2 send to bank 5
       together; engine 2 is refused but takes another request into an
       ingress register that is still full. A command is lost and engine 2
       hangs.
     - A small ingress FIFO that flows through to the source register;
       registered ``req_ready``, low when the FIFO could not take one more
       command without a grant, when no ROB entry is free, or at the
       outstanding limit.
     - ``+test=backpressure`` (all engines on one bank with ``rsp_ready``
       held low on some); the message model with crossbar refusal.
     - passes: ``+test=backpressure`` and the message model; case ``r2_refused_source``
   * - R3
     - serious (specification)
     - The ordering rule implied that earlier arrival wins. With the bank's
       credits used up, engine 0's write waits, engine 1's arrives a cycle
       later and round robin grants it first. Correct hardware would fail a
       model built on arrival order.
     - Commands from different engines to one word take effect in grant
       order, which is free at the ports; the order is fixed only when one
       engine sends after it has the other's response. The reference model
       accepts any order that keeps each engine's own order.
     - ``+test=collisions`` with credits exhausted; the message model with
       credits; ``+test=cases`` replaying the model's counterexamples.
     - passes: ``+test=collisions`` and the message model; case ``r3_grant_order_credits``
   * - R4
     - serious
     - SRAM clock pins on a later branch: 50 ps macro hold plus 8 ps
       uncertainty against an LVT flop's 27 to 44 ps clock-to-output at FF
       gives -14 to -31 ps with no skew, on about 600 pins a slice.
     - SRAM clock pins on an earlier branch, about 40 to 60 ps at SS; delay
       cells for what remains.
     - Slice hold at FF after the clock tree, with the count of hold
       buffers on SRAM inputs, recorded in ``runs/``.
     - passes: SRAM clock pins on their own branch lead the launching registers by 48 ps at SS and 31 ps at FF; 0 hold cells on the 643 cells into SRAM inputs, worst SRAM hold +62 ps (``runs/route_slice_1.rst``); at the freeze layout 43.1 ps at SS and 27.9 ps at FF, with none of 391 hold cells on the way into the SRAMs (``runs/route_slice_4.rst``)
   * - R5
     - serious
     - One band of eight 16.72 um macros takes 134 um of a 140 um slice,
       leaving about 1.5 um for each pin channel, which needs at least
       2.9 um at full track use and 8 um or more in practice.
     - SRAMs as a block of two bands of four mirrored pairs (about
       87 x 90 um); ROB column beside it; bank logic in the strip to the
       spine.
     - Slice floorplan and placement with its layout picture; global route
       at 53% with no overflow.
     - passes: slice placed at 54% with its picture (``runs/place_5.rst``), globally routed with no overflow (``runs/grt_slice_1.rst``) and detail-routed with no violation (``runs/route_slice_1.rst``)
   * - R6
     - serious
     - The kit's model of ``fakeram_256x64`` ORs each write into the old
       word, so 8'hFF then 8'h00 reads back 8'hFF and no write can be
       tested.
     - The project's own model (a write replaces the word), named for every
       simulation; the read register loads only after a read.
     - ``+test=overwrite`` (ones, then zeros, by full and partial writes);
       the same runs at gate level.
     - passes: ``+test=overwrite`` passes on the RTL and, with every other run, on both levels' synthesized and final netlists from three random starts and all ones (``runs/signoff_clean_3.rst``, and the slice's in ``runs/signoff_slice_1.rst``)
   * - R7
     - serious
     - The control limit had copies in both reset domains moved only by a
       write pulse, so after a core reset alone the core copy was the
       default while the ring read another value.
     - Every value has one owner. LIMIT lives in the ring domain and is
       copied by a handshake that repeats without end; flags and counters
       live in the core; a ring access to a core register during core reset
       returns an error.
     - ``+test=core_reset`` and ``+test=ring_reset``, each with a read-back
       of LIMIT and the flags and an access in the first cycle after reset.
     - passes since commit 36024ba (both runs failed before it)
   * - R8
     - serious
     - Every flop after the synchronizer used a synchronous reset reached
       through pipeline registers, so up to three requests per engine were
       taken after ``core_rst_n`` fell and then dropped without a response.
     - Synchronizer and distribution flops clear asynchronously (not
       scanned); handshake outputs at the ports are gated by the distributed
       reset level.
     - ``+test=core_reset`` and ``+test=ring_reset`` check that no transfer
       is taken from the first edge after the reset falls.
     - superseded by R11: the clearing stages are gone, and commands taken in
       the four cycles before the level asserts are dropped like any command
       in flight, as the specification now states
   * - R9
     - minor
     - The plan kept the spare latency cycle for a repeater on a crossbar
       leg, which would make the credit loop five cycles (6.4 accesses per
       cycle with four credits) or the ready handshake two cycles.
     - The spare cycle is latency margin only; any added stage comes with a
       skid buffer and a deeper bank queue.
     - Placed timing of the crossbar handshake paths, recorded in ``runs/``.
     - passes: with the budget split from the routed loop (``doc/constraints.rst``), the slice signs off with setup +9.2 ps at SS (``runs/route_slice_4.rst``, fa3cebc) and the top meets the loop through the slice's view (``runs/route_top_3.rst``); flat timing of both levels in ``runs/flat_timing_3.rst``
   * - R10
     - minor
     - The ceiling ``cells`` in the specification is twice each level's
       estimate, so a slice of 60,000 cells would pass the size check.
     - Not adopted: the ceiling stays, because synthesis settings alone move
       the count by half. The estimates (21,000 and 17,000) are tracked by
       the project's size script, and ``ROB_DEPTH`` is set to come nearest.
     - Size script in CI against the estimates.
     - in CI: ``make size`` reports both levels against 21,000 and 17,000
   * - R11
     - serious
     - The reset stages cleared asynchronously, so the distributed level fell
       at any time in the cycle. With a write waiting at a bank queue's read
       pointer 3 and ``core_rst_n`` falling near an edge, pointer bit 1 takes
       the reset and bit 0 and the valid flag do not. The pointer reads 1
       with valid set, the next edge writes entry 1's old data to its word
       again, and a word that no command in flight addressed goes back to an
       old value. ``req_ready`` and ``rsp_valid`` fell between edges too.
     - Assertion is synchronized like release, by flops without a clear; the
       level follows the port by four edges and reaches every slice, the
       crossbars and the port gating on the same edge, as a timed path.
     - ``+test=core_reset`` and ``+test=ring_reset`` move the reset ports at
       random points of the cycle, a third of them within 20 ps of an edge,
       and every run checks that the port handshakes change only just after
       an edge of their clock. An RTL probe (on in the simulator runs of
       ``make sim``) checks that all slices and the crossbars see the same
       reset level at every edge. Sign-off timing
       now times every reset stage as a register path.
     - passes in the sign-off bench run; the old RTL fails the edge check (``req_ready`` changed 19 ps after an edge), and the probe fails with the crossbars' second stage bypassed
   * - R12
     - serious
     - The ring had no ready. A LIMIT write sent in the first ring cycle after
       ``ring_rst_n`` rose was dropped by nodes still in reset, and the
       manager waited for it for ever. A read of ERRORS 10 ns after its clear
       returned the copy from before the clear, which software takes for a
       new error.
     - Valid/ready on every hop (``ring_in_ready``, ``ring_out_ready``), with
       a second register per node so that ready comes from registers. A read
       after a clear of the same register waits in its node until the core's
       copy returns the applied clear bits; a core reset ends the wait with
       the packet's error bit.
     - ``+test=ring_release`` (a packet offered through each release),
       ``+test=ring_backpressure`` (random ``ring_out_ready``, the ring
       stalled full) and ``+test=read_after_clear`` (clear then read at
       once, with and without traffic, and core resets during a waiting
       read); ``+test=core_reset_pair`` (two core resets shorter than a
       ring cycle in quick succession, with clears before, between and
       after them).
     - the first three pass in the sign-off bench run, longest wait 8 of 12 ring cycles (7 before the change below); the old RTL loses and reorders packets and returns counts from before a clear in these runs. ``core_reset_pair`` failed on the RTL frozen at 90e06c1 and on both its netlists (16 of 24 seeds): after two short core resets a read could return a count from before a clear, and a clear sent before the second reset could act after it. Tracing it showed a third fault, a copy taken as acknowledged on an acknowledge that the reset itself made. With the RTL change described in the plan (Clocks and resets) it passes in the sign-off bench run and on seeds 1 to 120, with the refusal ending at least 4.8 ns inside its bound
   * - R13
     - minor
     - The plan did not say whether a slice's counters follow its engine or
       its bank. With traffic spread evenly over the banks both readings give
       the same counts, so a test of the planned workload cannot tell them
       apart.
     - The specification already said the bank: a slice counts and logs the
       commands its bank completes, whichever engine sent them, with the
       full 14-bit address. The example of engine 0 reading bank 3 is now in
       the register description.
     - ``+test=ownership``: engine 0 reads word 3 a hundred times and sends
       an illegal opcode there; slice 3 counts and logs them, slice 0 does
       not.
     - passes in the sign-off bench run; a bench that credits the engine's own slice fails it
