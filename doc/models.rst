Protocol models
===============

Two small Murphi models check the ordering rules of the block at the
smallest size at which requests collide. The message model follows each
command as a message from engine to bank and back. The bank pipeline model
follows one bank edge by edge, with its lock table, bypasses and stalls.
``make model`` translates each model with rumur (Debian package ``rumur``),
compiles the generated checker with ``gcc -O2 -mcx16`` into ``build/model/``
and runs it on four threads. The target runs outside CI. It fails when
rumur is missing, when a model reports an error or a cover that was never
reached, and when a model runs past five minutes.

Idle fields (empty queue entries, data of commands that no longer need it)
are undefined in both models, so that states differing only in stale
values are counted once.

Message model
-------------

``model/murphi/pbf_messages.m`` has two engines, two banks and one word in
each bank. Word 0 is in bank 0, where the engines collide. Word 1 in bank 1
shows that one engine's commands to different banks may take effect in
either order. Each engine runs a program of three commands, and every
combination of word targets is a separate start state (with the first
command of engine 0 fixed to word 0, because the banks are alike). Every
command is a swap with a value of its own, so the old value it returns
shows exactly which command came before it.

.. list-table::
   :header-rows: 1

   * - Part
     - In the model
   * - Engine
     - Offers its commands in order while ``req_ready`` is high, takes
       responses in order, and may stop taking them for good
   * - Ingress FIFO and ``req_ready``
     - One entry; ``req_ready`` is low when the FIFO would be full after the
       edge or no ROB entry is free
   * - Source register
     - One command with its bank
   * - Request arbiter
     - Grants any waiting source of its bank while the bank has a credit
   * - Credits
     - Two per bank, each returned through a register after issue
   * - Bank queue and bank
     - Two entries, issued in order, one command executed per issue
   * - Response queue
     - One entry, reserved at issue
   * - Response arbiter
     - Moves the head of a bank's response queue into its engine's ROB
   * - ROB
     - Three entries per engine, allocated when the command is taken

The steps are asynchronous, so every relative timing of the parts is
covered, including refusals at the crossbar while the ingress keeps
filling.

Checks:

* A message that its receiver cannot take is an error: a command taken into
  a full ingress FIFO or without a free ROB entry, a grant into a full bank
  queue, a response for a ROB entry that is not waiting, and a returned
  credit beyond the queue depth.
* Responses reach each engine in issue order and carry the value that their
  command read in the bank.
* One engine's commands to one word execute in its issue order.
* After every issue, the old values and the final value of the word fit
  some serial order of the commands executed on it that keeps each engine's
  own order. The model tries every interleaving.
* From every state, a state can be reached in which each engine that still
  takes responses has all of them and nothing is left in a FIFO, source
  register or queue. This liveness property covers deadlock, and it also
  holds when one engine has stopped taking responses.
* Covers: a source waiting while its bank has no credit, one engine's later
  command to the other bank taking effect first, a full ingress FIFO with
  ROB entries free, and a stopped engine while the other still sends.

.. list-table:: Run of ``make model``
   :header-rows: 1

   * - States
     - Rules fired
     - State size
     - Time on four threads
   * - 3,691,872
     - 17,086,410
     - 26 bytes
     - about 100 s (20 s of search, the rest for the liveness property)

What it found:

* We first wrote the reference in arrival order, so that a command's place
  was fixed when it reached the source register. That check failed: both
  engines' swaps wait in their source registers, engine 0's first, and the
  arbiter grants engine 1 first. The hardware is right and the reference was
  wrong, as finding R3 of the design review says. The check is now the
  serial-order check above.
* With ``req_ready`` following only the ROB, the engine's second command
  is taken into an ingress FIFO that is still full and is lost (finding R2).
* With responses sent straight to the engine instead of into its ROB
  entry, the liveness property fails: engine 1 stops, its response sits at
  the head of bank 0's response queue, and engine 0 never gets its own.
* The model as written passes every check.

What it leaves out:

* The request register at the spine centre (edge 2) and the response
  register (edge 8), which only delay messages.
* Round robin. Any waiting source may win, which covers round robin and
  every other choice, but does not check fairness.
* The outstanding-command limit, which acts like a smaller ROB.
* Full depths. The ingress FIFO has one entry instead of two, the
  bank has two credits instead of four, the response queue one entry
  instead of five, and the ROB three entries. The ROB is still deeper than
  the ingress FIFO and source register together, so only the FIFO term of
  ``req_ready`` keeps a command from being lost.
* Other opcodes, byte enables, ERROR status, the ring and resets.

Decisions for the specification:

* The outcome on one word is checked against every serial order of the
  commands to that word that keeps each engine's own order, and arrival
  order at the crossbar is not used.
* The serial order is required per word only, because one engine's
  commands to different banks take effect in no defined order.
* The ordering rules hold for any choice of the request arbiter, and round
  robin is needed only for fairness.
* ``req_ready`` is low whenever the ingress FIFO would be full after the
  edge if no grant came, independently of the ROB.
* A response is written into a ROB entry that was reserved when the command
  was taken, so the ROB never refuses a response and a response arriving for
  an entry that is not waiting is a design error.
* The response arbiter never waits for the engine's ``rsp_ready``, so an
  engine that stops taking responses holds only its own ROB.

Bank pipeline model
-------------------

``model/murphi/pbf_bank_pipeline.m`` models one bank with one rule that is
one clock edge. Its inputs at each edge are whether a command arrives and
which one. There are two words and 2-bit values. The commands are READ, a
full WRITE, a partial write (written as PARTIAL, which replaces the low bit
only), FADD modulo 4 and SWAP. The registers follow the pipeline of the
design plan (section "Bank pipeline"):

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Contents in the model
   * - T-1
     - bank queue head
     - command, written when the queue has room after the edge
   * - T
     - issue stage
     - command, match bits of the lock table, SRAM output
   * - T+1
     - read register
     - SRAM output, or the result register on a match two cycles earlier
   * - T+2
     - result register
     - ALU result from the read register, or from the result register on a
       match one cycle earlier
   * - T+3
     - SRAM
     - write-back of a read-modify-write from the result register

The lock table has two entries, the words of the read-modify-writes issued
one and two edges earlier. A full write and a read use the SRAM at T, and a
read-modify-write reads at T and writes at T+3. The bank issues the queue
head unless the write-back takes the SRAM at that edge, the head is a full
write matching the lock table, or the response queue (five entries, popped
every edge) has no free entry.

Three directed start states drive the bank with a fixed stream of eight
commands on one word: W R W R W R W R, R R R R W W W W, and eight FADDs.

Checks:

* Two SRAM accesses at one edge are an error.
* Every read and atomic response is compared with a serial reference that
  executes the commands in issue order.
* Every word without a read-modify-write in flight holds the reference
  value in the SRAM.
* The lock table holds exactly the read-modify-writes of the last two
  issues.
* The SRAM port is idle with a command waiting only for the full-write wait,
  and no command waits more than three edges at the head of the queue.
* The read and write streams issue one command per edge from edge 1 to
  edge 8, and the FADD stream issues eight commands by edge 16.
* Covers: each bypass, both bypasses on one command, the full-write wait,
  and a read held by a write-back slot.

.. list-table:: Run of ``make model``
   :header-rows: 1

   * - States
     - Rules fired
     - State size
     - Time on four threads
   * - 5,790,216
     - 39,027,816
     - 12 bytes
     - about 75 s

What it found:

* Our first response queue had four entries, and the W R W R stream issued
  four commands in five edges. An entry is reserved at issue and popped at
  T+4 at the earliest, and the free count sees the pop an edge later, so the
  queue needs five entries. The design plan (section "Flow control and queue
  depths") gives the same count.
* We also ran the model with each mechanism of the plan taken away, and
  each gave a trace: writes at T+3 as before finding R1 fail the W R W R
  stream; without the write-back slot stall a read at T+3 meets the
  write-back; without the full-write wait, a partial write at T and a full
  write of the same word at T+2 leave the partial write's result in the
  SRAM; without the bypass into the read register a read at T+2 returns the
  old word, and without the forward mux a read at T+1 does.
* The model as written passes every check.

What it leaves out:

* A full response queue. Responses are taken at every edge, because a
  stalled response queue only delays issue, as an empty bank queue does, and
  the free arrivals already cover every gap between issues.
* The bank queue beyond its head, which only delays arrivals.
* CAS, minimum and maximum, byte enables beyond one partial-write pattern,
  ERROR status, 64-bit values and resets.

Decisions for the specification:

* A read-modify-write at T writes back at T+3, and any command whose issue
  would fall on that edge waits one cycle.
* A full write that matches a read-modify-write issued one or two cycles
  earlier waits until the edge after its write-back, so FADD x at T and
  WRITE x at T+1 or T+2 issues the write at T+4.
* A full write to another word is never held by the lock table.
* Only read-modify-writes enter the lock table, because a full write has
  already changed the SRAM at its issue edge.
* Reads use the same two bypasses as read-modify-writes, and full writes use
  none.
* A command that matches both lock entries takes the read-modify-write
  issued one cycle earlier, since the forward mux comes after the read
  register.
* The response of an atomic is the ALU operand after the forward mux, not
  the SRAM output.
* The lock table compares the whole word address within the bank (macro and
  row).
* The response queue holds five entries, since an entry is reserved at issue
  and freed for issue only after the pop at T+4.
* A command waits at most three cycles at the head of the bank queue while
  the response queue has room.

Test cases
----------

Each trace above became a case in ``tests/cases/``, which the testbench
replays at the ports. The cases use bank 5 (word ``0x001d``, row 3) unless
the scenario needs two banks.

.. list-table::
   :header-rows: 1

   * - Trace
     - Case
   * - Two engines on one word, later arrival granted first
     - ``r3_grant_order_credits`` (credits used up by six engines)
   * - Command taken into a full ingress FIFO
     - ``r2_refused_source`` (eight engines on bank 5, one with
       ``rsp_ready`` low)
   * - Stopped engine blocking another at a response queue
     - ``stopped_engine_blocks_itself``
   * - Read on a write-back slot
     - ``rmw_write_back_slot``
   * - Full write landing before an older write-back
     - ``rmw_then_full_write``
   * - Stale read two cycles after a read-modify-write
     - ``rmw_far_bypass``
   * - Stale operand one cycle after a read-modify-write
     - ``rmw_near_bypass``
   * - Writes at T+3 losing slots on W R W R
     - ``write_read_turnaround``
   * - Four-entry response queue losing a slot in five
     - ``response_queue_depth``

The last two reproduce the traces at the ports, but their effect is on
throughput, which only the workload run of the testbench measures.
