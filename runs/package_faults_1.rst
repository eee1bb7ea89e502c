Faults in the RTL's package against the bench
=============================================

Up to commit 3233bb9 the bench and the reference model imported the RTL's
package (``rtl/pbf_pkg.sv``), so every opcode, status code, register
number, identity code, field position and width that they drove or expected
was the RTL's own and moved with any fault in the package. With the identity
code changed from ``16'h0B0F`` to ``16'h0B0E`` there, the bench passed 16 of
16 items (sign-off command, bench only, at 3233bb9 with that one change; its
lock item failed, since the lock now holds the new bench and model); with
the ring packet's ``hop`` and ``address`` fields swapped it also passed 16 of
16 (``runs/port_check_1.rst``).

From commit 8a70e01 the model's package (``model/pbf_ref_pkg.sv``) declares
the port widths, the address map, the reorder depth range, the opcodes, the
status codes, the ring packet's layout, the ring register numbers and the
identity code as the interface's tables give them, and the bench
(``tb/pbf_tb.sv``) no longer imports the RTL's package. Both are locked
files and were taken as locked. Commit 4c63681 makes the interface say that
its tables define every width and encoding and that the RTL's package
follows them, and gives ``ROB_DEPTH`` (32, within the allowed 8 to 32).

What was run
------------

All runs were on this machine. Each fault is one change to
``rtl/pbf_pkg.sv`` in a worktree of its own, with nothing else changed:

- ``RING_DATA_W = 33``: the ring data field one bit wider, so the ring
  ports are 44 bits wide;
- ``IDENTITY_CODE = 16'h0B0E`` in place of ``16'h0B0F``;
- ``hop`` and ``address`` swapped in ``ring_packet_t``, which puts the hop
  in bits 35:32 at the ports and the address in 39:36;
- ``rob_index`` moved from the low end of ``rsp_payload_t`` to its top, a
  change of the slice's response payload layout that keeps every width.

The bench runs are the sign-off command's, ``--only lock,design,bench``
with four jobs, on ``signoff/pbf.toml`` (the top) and on
``signoff/pbf_slice.toml`` (the same bench, with the slice named as
``dut.g_slice[0].u_slice``). The four-state runs are ``make sim``, the 18
lines of ``tb/runs.txt`` in the four-state simulator with the reset-level
probes on.

.. list-table::
   :header-rows: 1

   * - RTL
     - Commit
     - Bench, top
     - Bench, slice
     - Four-state runs
   * - unchanged
     - 8a70e01 (bench), 4c63681 (four-state)
     - 16 of 16 items passed
     - see the sign-off runs below
     - 18 of 18 passed
   * - ``RING_DATA_W = 33``
     - 8a70e01 and the change
     - 0 of 12 runs passed: 11 BENCH FAIL, 1 simulator stop
     - 0 of 12: 11 BENCH FAIL, 1 simulator stop
     - 0 of 18 passed
   * - ``IDENTITY_CODE = 16'h0B0E``
     - 8a70e01 and the change
     - 0 of 12: 12 BENCH FAIL
     - 0 of 12: 12 BENCH FAIL
     - 0 of 18 passed
   * - ``hop`` and ``address`` swapped
     - 8a70e01 and the change
     - 0 of 12: 11 BENCH FAIL, 1 simulator stop
     - 0 of 12: 11 BENCH FAIL, 1 simulator stop
     - 0 of 18 passed
   * - ``rob_index`` at the top of the response payload
     - 4c63681 and the change
     - 16 of 16 items passed
     - not run
     - 18 of 18 passed

The simulator stop is the run ``overwrite,core_reset_gap``, where the
two-state simulator ended with ``Encountered process that should've been
resumed at an earlier simulation time``; the sign-off command counts it as
a failed run. The first error of every other failed run, in both
simulators, is the first ring read, of IDENTITY at slice 0, 203.7 ns into
the run (two-state, workload run, top)::

    RING_DATA_W = 33:     ring read of slice 0 register 0: packet 00090bc2c23 returned 1000b0f2000, expected 4800b0f2000
    IDENTITY_CODE 0B0E:   ring read of slice 0 register 0: packet 00090bc2c23 returned 4800b0e2000, expected 4800b0f2000
    hop/address swapped:  ring read of slice 0 register 0: packet 00090bc2c23 returned 4080b0f2000, expected 4800b0f2000

CI
--

``.ci/run`` from a fresh clone with an empty home folder ran its 20 steps.
At commit d8cde4c it passed all 20. At d8cde4c with the identity code
changed to ``16'h0B0E`` it failed two, ``function`` (the sign-off command's
bench, coverage and mutants at the top: bench, coverage and mutants failed)
and ``sim`` (the four-state runs), and passed the other 18, ``ports``
among them, since no width changed.

Sign-off runs on the unchanged RTL
----------------------------------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` at commit 4c63681,
in this checkout, whose build folder the machine's restart had emptied, so
both levels were rebuilt from the sources first:

.. list-table::
   :header-rows: 1

   * - Item
     - Slice (``signoff/pbf_slice.toml``)
     - Top (``signoff/pbf.toml``)
   * - verdict, release bars
     - SIGNOFF PASS, 29 passed, 5 not applicable, 539 s
     - SIGNOFF PASS, 30 passed, 4 not applicable, 1405 s
   * - bench
     - 16 of 16 items
     - 16 of 16 items
   * - coverage
     - lines 401 of 401, branches 189 of 189
     - lines 466 of 466, branches 201 of 201
   * - mutants
     - 29 of 30 caught, 20 of 20 in control logic; the survivor is the
       listed one (``rtl/pbf_handshake.sv`` line 77, ``dst_rst_n &
       dst_active`` stuck at 1), and one more mutant, an SRAM address bit
       inverted at every access, was set aside by the command's rule
     - 30 of 30 caught, 19 of 20 in control logic; the survivor is the
       listed one (``rtl/pbf_slice_counters.sv`` line 70,
       ``g_slice[6].u_slice.u_counters.captured`` stuck at 1)
   * - gatesim
     - 24 of 24 (12 runs on the synthesized and on the final netlist, each
       from three random starts and from all ones)
     - 24 of 24, the same
   * - record
     - 18 of 18 figures within the record
     - 17 of 17 figures within the record

The project checks of the same ``make signoff`` passed (scan shift,
four-state reset, Vt mix, floorplan figures, size, flat timing, views);
``make crosstalk`` reported the nine coupled misses listed in
``signoff/pending`` with the figures of release 1.1, and no other.

What stays open
---------------

The slice's crossbar payloads are not seen at the top's ports, so a change
of their layout in the RTL's package moves both ends alike and passes the
bench and the four-state runs, as the fourth fault shows. ``make ports``
holds their widths but not their layout, and no check of the project holds
it. The four-state reset check's own bench (``tb/xcheck_tb.sv``, locked)
imports the RTL's package for the widths and the commands that it drives,
and judges no value or encoding.
