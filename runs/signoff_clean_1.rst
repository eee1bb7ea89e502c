Sign-off from a clean checkout
==============================

``make signoff`` on fresh clones, each with its own empty build folder (a
link under ``/var/cache``), from the technology set-up to both levels'
sign-off runs and every project check. The machine has 15 cores and 47 GB,
and other runs (DRC draws, bench runs, CI) shared it throughout, so the
times below are longer than on an idle machine.

First run: commit a9729c1, with ``--record``
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ended with all 16 steps passed in
92.5 minutes. Both levels ended in SIGNOFF PASS (27 checks for the slice,
28 for the top; the lock check is not applicable in a clone without the
specification's folder beside it). The figures that ``--record`` wrote
into ``runs/signoff.csv`` were exactly the committed ones of the
stage-by-stage runs at fa3cebc, so the build reproduces them: the layout
steps keep fixed thread counts, and every stage is redone on its inputs'
content.

The read-back of the views, written after this run, then found the top's
GDS 23 nm outside its outline on the north and south edges. The top's final
stage now removes its die-edge rows after routing (commit 0536622), which
leaves the routed layout and every timing figure as they were.

Second run: commit 3d51fe2, with ``--release``
----------------------------------------------

``make signoff SIGNOFF_FLAGS="--release --record"`` built both levels and
ran every check, but the sign-off command refuses the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so both sign-off steps and the two checks that read their reports failed.
``make signoff SIGNOFF_FLAGS=--release`` on the same checkout and build then
passed every step; the build steps found their results current.

=================== ============ ============ =======================
Step                First call   Second call  Result
=================== ============ ============ =======================
tech                18 s         1 s          passed
synth-slice         18 s         1 s          passed
layout-slice        888 s        1 s          passed
views-slice         34 s         1 s          passed
synth-top           20 s         1 s          passed
layout-top          514 s        1 s          passed
views-top           58 s         1 s          passed
views               2 s          1 s          passed
signoff-slice       refused      1,388 s      SIGNOFF PASS, 29 checks
signoff-top         refused      3,455 s      SIGNOFF PASS, 30 checks
scan-sim            12 s         11 s         passed
xcheck              3 s          2 s          passed
vt-mix              27 s         23 s         passed
floorplan-figures   4 s          2 s          passed
size                3 s          1 s          passed
flat-timing         refused      129 s        passed
views-check         72 s         39 s         passed
views-check-test    61 s         39 s         passed
crosstalk           refused      11 s         passed (an estimate)
=================== ============ ============ =======================

The verdict lines::

    SIGNOFF PASS pbf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: 19 passed, 0 failed, 0 not run

Both runs compared every figure with ``runs/signoff.csv`` (record 18 of 18
and 17 of 17), checked the lock against the specification's limits, and met
the outline goals: the slice's die is 15,110 um2 and the top's 162,510 um2.
The top's core area reads 162,210 um2, 300 um2 less than before, because
the die-edge rows are gone. Setup is +9.2 ps (slice) and +38.9 ps (top) at
SS, hold +10.5 ps and +13.8 ps at FF, as at fa3cebc. Power is 41.7 mW
(slice) and 360.0 mW (top, each slice counted at its own 41.7 mW), and the
static drop 0.18% (1.28 mV) and 1.40% (9.77 mV) of the supply. The excerpts are in
``runs/signoff_pbf_slice.txt`` and ``runs/signoff_pbf.txt``, the Vt report
in ``runs/vt_mix.rst``, flat timing in ``runs/flat_timing_4.rst`` and the
coupling estimate in ``runs/crosstalk_1.rst``.

The slice's DEF and GDS from this build are byte for byte those of the
stage-by-stage build of the same commit, and so are the top's.

What it takes
-------------

Building both levels took 26 minutes, the slice's sign-off run 23 and the
top's 58 (at 12 jobs, with DRC the last check to end), and the project's
checks 4. With the machine shared, at most 24 GB were in use in all.
``make signoff`` gives each sign-off run one job per core, but no more than
one per 3 GB of free memory, so the top's run neither crawls nor runs out
of memory.

Not run here
------------

The directed test ``core_reset_pair`` was added after this run, and fails
on the frozen RTL (``README.rst``). DRC covered only the drawn windows,
which ``runs/drc_draws.rst`` extends.
