Ports of both levels against the interface
==========================================

With ``RING_DATA_W`` set to 33 in ``rtl/pbf_pkg.sv``, ``ring_in_data`` and
``ring_out_data`` are 44 bits wide at the ports of ``pbf`` and of
``pbf_slice``, where the interface gives 43. Every CI step passed on it,
because the bench and the model import the same package, so the design and
the bench moved together. The bench and the model are locked files, so the
widths are now held by ``make ports`` (``scripts/port_check.py``,
``doc/checks.rst``, Ports), which compares every port of each synthesized
netlist with the interface's port tables. CI runs it, and its test, after
the top's synthesis.

What was run
------------

All runs were on this machine, at the commits named.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make ports`` on both synthesized netlists
     - 34896a4
     - PASS, 41 of 41 slice ports (12 with a direction) and 114 of 114 top
       ports (all with a direction)
   * - ``make ports`` with ``PORTS_SLICE`` and ``PORTS_TOP`` set to both
       final netlists (``6_final.v``, rebuilt from the sources)
     - 34896a4
     - PASS, the same counts
   * - ``make ports-test``
     - 34896a4
     - the check failed all five faulty ports and the unread table row, as
       it must
   * - ``.ci/run``, fresh clone, empty HOME, ``JOBS=4``, with
       ``RING_DATA_W = 33``
     - 34896a4 and that one change
     - 19 steps passed, ``ports`` failed; the function step passed (bench
       16 of 16, coverage, mutants)
   * - sign-off command, ``--only lock,design,bench``, with ``hop`` and
       ``address`` swapped in the package's ring packet
     - 53f2d93 and that one change
     - bench 16 of 16 passed

The ports step of the CI run with the 33-bit field printed::

    FAIL pbf_slice: ring_in_data is 44 bits wide, the interface gives 43
    FAIL pbf_slice: ring_out_data is 44 bits wide, the interface gives 43
    FAIL ports of pbf_slice: 41 in the netlist, 41 in the interface (12 with a direction), 2 failures
    FAIL pbf: ring_in_data is 44 bits wide, the interface gives 43
    FAIL pbf: ring_out_data is 44 bits wide, the interface gives 43
    FAIL ports of pbf: 114 in the netlist, 114 in the interface (114 with a direction), 2 failures

Open at this run
----------------

From commit 8a70e01 the bench takes its widths and encodings from the
interface, and the swap below fails every run (``runs/package_faults_1.rst``).

The check holds widths, names and, where the interface gives them,
directions. It does not hold the layout of the ring packet or any other
encoding. With ``hop`` and ``address`` swapped in the package's ring
packet, the hop sits in bits 35:32 at the ports and the address in 39:36,
against the interface's 39:36 and 35:32, and the bench still passed every
run. No check of the project failed on that fault. The slice's table gives
directions only for the engine side, so the slice's other port directions
are not judged.
