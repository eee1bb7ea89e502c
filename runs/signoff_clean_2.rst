Release sign-off from a clean checkout
=====================================

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of commit
51b89ad, with its own empty build folder (a link under ``/var/cache``),
from the technology set-up to both levels' sign-off runs with the release
bars and every project check. The machine has 15 cores and 47 GB, and a
CI run (``.ci/run`` on another clone) shared it for the first 31 minutes.

Result
------

All 19 steps passed in 67.6 minutes.

=================== ========= ===================================
Step                Time      Result
=================== ========= ===================================
tech                14 s      passed
synth-slice         12 s      passed
layout-slice        444 s     passed
views-slice         15 s      passed
synth-top           13 s      passed
layout-top          310 s     passed
views-top           35 s      passed
views               1 s       passed
signoff-slice       928 s     SIGNOFF PASS, 29 checks
signoff-top         2,043 s   SIGNOFF PASS, 30 checks
scan-sim            10 s      passed
xcheck              1 s       passed
vt-mix              18 s      passed, ``runs/vt_mix.rst`` written
floorplan-figures   2 s       passed
size                1 s       passed
flat-timing         126 s     passed
views-check         39 s      passed
views-check-test    36 s      passed
crosstalk           11 s      passed (an estimate)
=================== ========= ===================================

============================ =============== ================
Figure                       ``pbf_slice``   ``pbf``
============================ =============== ================
setup, SS (ps)               +2.9            +5.3
hold, FF (ps)                +10.2           +8.4
die (um2)                    15,117          162,573
power (mW)                   41.7            358.7
cells (synthesis)            9,949           11,863
============================ =============== ================

Both levels ended in SIGNOFF PASS with the release bars: the lock matched,
nothing was open, and every recorded figure lay within 2% of
``runs/signoff.csv`` (the record check passed 18 of 18 figures for the
slice and 17 of 17 for the top). The excerpts are in
``runs/signoff_pbf_slice.txt`` and ``runs/signoff_pbf.txt``.

A separate clone of commit 568b6ee, whose build inputs are those of
51b89ad, had built both levels before this run, and its DEF, GDS, timing
views and synthesized netlists were byte for byte those of the build that
wrote the record. The layout steps keep fixed thread counts, and each stage
is redone on its inputs' content, so a build repeats exactly.

Not run here: the review draws of the DRC on other seeds
(``runs/drc_draws.rst`` covers the frozen layouts only).
