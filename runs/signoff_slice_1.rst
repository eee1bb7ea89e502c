Slice sign-off with the top's twelve bench runs
===============================================

The slice's sign-off bench (``designs/pbf_slice.json``) ran
``+test=overwrite +seed=11`` as its eleventh run, where the top's
(``design.json``) runs ``+test=overwrite,core_reset_gap +seed=11``. Commit
23631b7 makes the slice's eleventh run the top's. The other eleven runs of
the two lists were compared and are the same, and ``tb/runs.txt``, the
four-state simulator's list, holds every test of the bench.

What was run
------------

From the sources, in an empty build folder (a link under ``/var/cache``),
on the machine's 15 cores with nothing else running. The build steps ran at
commit 23631b7; a23841c changes documents only, so the sign-off read the
same build:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make tech``
     - 8 s
     - passed
   * - ``make synth-slice``
     - 8 s
     - passed
   * - ``make gds-slice``
     - 248 s
     - passed
   * - ``make views-slice``
     - 10 s
     - passed
   * - ``make signoff-slice SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` at
       commit a23841c
     - 540 s
     - SIGNOFF PASS, 29 checks

A first sign-off run on the same build at commit 23631b7 gave the same
verdict and the same figures in 544 s; the documents were being edited
while it ran, so the run counted here is the second, with the tree clean
at a23841c. The excerpt of its report is ``runs/signoff_slice_1.txt``.

Result
------

================================= ==========================================
Check                             Result
================================= ==========================================
bench                             16 of 16 items; the twelve runs took 14.0 s
                                  together in the simulator (first run:
                                  15.7 s), inside the 40 s that the
                                  sign-off allows them
gatesim                           24 of 24: each of the twelve runs passes on
                                  the synthesized and on the final netlist,
                                  from three random starts and from all ones
mutants                           29 of 30 over all modules (one set aside by
                                  rule and redrawn: 13) and 20 of 20 in
                                  control logic, the same draw as the release
                                  build's, with the same one survivor
coverage                          401 of 401 lines, 189 of 189 branches
record                            18 of 18 figures, every one equal to the
                                  release 1.1 build's (``runs/signoff.csv``)
================================= ==========================================

Every other check passed or had nothing to judge, as in the release build
(``runs/signoff_clean_3.rst``). Setup +2.9 ps at SS, hold +10.2 ps at FF,
9,949 synthesized cells, 2,489.9 um2 of cell area and 41.7 mW, all equal to
the recorded figures. The layout files were not compared byte for byte with
the release build's, which is not on this machine.

The survivor
------------

Mutant 2 of the draw holds the reset terms of the core side's capture
condition at 1 (``rtl/pbf_handshake.sv``, ``dst_rst_n & dst_active`` in
``u_control_handshake.capture``). It survived every run of the list,
``overwrite,core_reset_gap`` among them. With the sign-off's own mutant
build (``mutants/bench0``) and ``+signoff_mutant=2``, ``+test=core_reset_gap``
alone passed on seeds 1 to 12. The same build with ``+signoff_mutant=0`` (the
core reset stage stuck at 1) failed ``core_reset_gap`` on seed 1 at an
assertion of the request crossbar, so the plusarg does switch a mutant in.
The survivor stays listed in ``tb/README.rst`` as before.

Not run here
------------

- The top's sign-off: its bench list did not change, and the slices run
  there as RTL.
- The project's own checks (``make signoff``'s later steps) and the DRC
  review draws: no layout or netlist input changed.
