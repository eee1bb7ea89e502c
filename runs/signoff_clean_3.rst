Release 1.1 sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` on a fresh clone of
commit 64bc890, with its own empty build folder (a link under
``/var/cache``) and an empty home folder, from the technology set-up to
both levels' sign-off runs with the release bars and every project check,
coupled timing among them. The machine has 15 cores and 47 GB. A first set of
DRC review draws of the top (``runs/drc_draws.rst``) and a layout try on three
threads (``runs/crosstalk_5.rst``, fifth try at the top) shared it for the
whole run, so the sign-off runs took eight jobs and their times are longer
than release 1.0's.

A first clone of the same commit lay in a folder without the
specification's lock beside it, and its slice run reported the lock check
as not applicable. That run was stopped during the top's sign-off run and
is not counted; the run below is from a clone beside the lock.

Result
------

All 19 steps passed in 115 minutes.

=================== ========= ===========================================
Step                Time      Result
=================== ========= ===========================================
tech                14 s      passed
synth-slice         14 s      passed
layout-slice        535 s     passed
views-slice         22 s      passed
synth-top           14 s      passed
layout-top          329 s     passed
views-top           33 s      passed
views               1 s       passed
signoff-slice       1,684 s   SIGNOFF PASS, 29 checks
signoff-top         3,917 s   SIGNOFF PASS, 30 checks
scan-sim            11 s      passed
xcheck              1 s       passed
vt-mix              19 s      passed, ``runs/vt_mix.rst`` written
floorplan-figures   3 s       passed
size                1 s       passed
flat-timing         138 s     passed
views-check         47 s      passed
views-check-test    45 s      passed
crosstalk           90 s      passed, nine listed misses open
=================== ========= ===========================================

Both levels ended in SIGNOFF PASS with the release bars: the lock check
compared 3 of 3 items, nothing outside the pending list was open, and every
recorded figure lay within ``runs/signoff.csv`` (the record check passed 18
of 18 figures for the slice and 17 of 17 for the top). The excerpts are in
``runs/signoff_pbf_slice.txt`` and ``runs/signoff_pbf.txt``. The only
surviving mutants are the two that release 1.0 lists (``tb/README.rst``,
Mutants).

Coupled timing
--------------

The ``crosstalk`` step read the same figures as ``runs/crosstalk_4.rst``
and printed each of the nine judged figures as OPEN, since each is a row of
``signoff/pending``; the step passes only because they are listed::

    OPEN crosstalk: pbf_slice func SS setup coupled -203.9 ps (plain +1.4 ps) at u_bank.u_sram_array.g_macro[0].u_sram.u_macro/addr_in[0]
    OPEN crosstalk: pbf func SS setup coupled -238.3 ps (plain +5.2 ps) at g_slice[4].u_slice/bank_req_payload[43]
    OPEN crosstalk: flat func SS setup coupled -225.1 ps (plain +21.0 ps) at u_request_xbar.bank_req_payload[1]$_DFF_P_/D
    OPEN crosstalk: pbf_slice func FF hold coupled -14.2 ps (plain +5.3 ps) at u_ingress.g_entry[0].entry[82]$_DFF_P_/D
    OPEN crosstalk: pbf func FF hold coupled -31.5 ps (plain +8.5 ps) at u_pt_stage1.out_data[77]$_DFF_P_/D
    OPEN crosstalk: flat func FF hold coupled -26.7 ps (plain +10.2 ps) at u_pt_stage1.out_data[77]$_DFF_P_/D
    OPEN crosstalk: pbf_slice shift FF hold coupled -14.1 ps (plain +5.3 ps) at u_ingress.g_entry[0].entry[82]$_DFF_P_/D
    OPEN crosstalk: pbf shift FF hold coupled -31.5 ps (plain +8.5 ps) at u_pt_stage1.out_data[77]$_DFF_P_/D
    OPEN crosstalk: flat shift FF hold coupled -26.7 ps (plain +10.2 ps) at u_pt_stage1.out_data[77]$_DFF_P_/D
    OPEN crosstalk: 9 listed misses

The plain figures in brackets are the router's own, read in the same
session; the sign-off's plain figures are in the table below.

Against release 1.0
-------------------

The build repeats release 1.0's. Its 22 layout and hand-off files of the
two levels (final DEF, GDS and netlist, LEF abstract, Liberty and SPEF at
SS, TT and FF, and the synthesized netlist of each level) were compared
byte for byte with those of the release 1.0 build of commit 51b89ad, and
all are the same. Every figure of both sign-off reports is the same as in
that build's reports, run times aside. The layout pictures, drawn again
from this build (``make picture-slice picture-top picture-route-slice
picture-route-top``), are byte for byte the committed ones, and
``runs/vt_mix.rst`` changed only in the commit it names.

What the release cost, from the two builds' sign-off reports and
``runs/vt_mix.rst``:

================================ ================= =================
Figure                           ``pbf_slice``     ``pbf``
                                 1.0 / 1.1         1.0 / 1.1
================================ ================= =================
setup, SS (ps)                   +2.9 / +2.9       +5.3 / +5.3
hold, FF (ps)                    +10.2 / +10.2     +8.4 / +8.4
cells, synthesized               9,949 / 9,949     11,863 / 11,863
cells, final                     12,966 / 12,966   24,708 / 24,708
cell area (um2)                  2,489.9 /         2,962.8 /
                                 2,489.9           2,962.8
die (um2)                        15,117 / 15,117   162,573 / 162,573
power (mW)                       41.7 / 41.7       358.7 / 358.7
leakage (mW)                     1.04 / 1.04       0.008 / 0.008
IR drop (%)                      0.19 / 0.19       1.40 / 1.40
RVT share of logic cells         89.7% / 89.7%     77.4% / 77.4%
SLVT cells                       0 / 0             0 / 0
================================ ================= =================

The top's final cells are its own, with the slices counted apart; its
power includes the slices'. Release 1.0's documents gave the top's drop
as 1.34%, from the record run at commit 51b89ad; the release 1.0 build
compared here read 1.40%, as this one does. The closure cost nothing, because no layout
changed: none of the layout attempts kept release 1.0's plain margins and
closed a class at sign-off (``runs/crosstalk_5.rst``).

Views
-----

``make views`` collected both levels' hand-off views from this build, and
``make views-check`` read every one back and passed, as did its test on
faulty views (``doc/integration.rst``, Reading the views back).

Not run here
------------

- A ``--record`` run. The release bars compare every figure with
  ``runs/signoff.csv``, and all lay within it; since no figure changed
  from the build that wrote it, the record stays release 1.0's.
- The DRC review draws on other seeds, which ran as runs of their own
  (``runs/drc_draws.rst``): the slice's on release 1.0's build, whose
  layouts are byte for byte these, and the top's on a later build of the
  same sources.
