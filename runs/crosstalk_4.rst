Coupling as a judged check
==========================

``make crosstalk`` used to print the router's coupling estimate and pass
whatever it read. It now judges it, at each level alone and on the flat
block, in the functional mode at SS (setup) and FF (hold) and in scan shift
at FF (hold), and ``make signoff`` fails while any coupled figure is
negative and not listed as open in ``signoff/pending``. The method of the earlier records is kept: the router's timer
times each scope with plain delays, then with its coupling model at default
strength and every other factor neutral. The first run was on the release
build of the record Release sign-off from a clean checkout::

    make crosstalk SLICE_BUILD=/var/cache/honolulu-pbf-release3/build/pbf_slice \
      TOP_BUILD=/var/cache/honolulu-pbf-release3/build/pbf \
      FLAT_SLICE_RUN=/var/cache/honolulu-pbf-release3/build/signoff/pbf_slice \
      FLAT_TOP_RUN=/var/cache/honolulu-pbf-release3/build/signoff/pbf

The 15 sessions took 64 s with 3 threads each, one at a time.

Result
------

The check fails on all nine judged figures, as the layouts were closed on
plain delays:

============= ===== ====== ===== ========== ============= ==============
Scope         Mode  Corner Check Plain (ps) Coupled (ps)  Before (ps)
============= ===== ====== ===== ========== ============= ==============
``pbf_slice`` func  SS     setup +1.4       -203.9        -203.9
``pbf_slice`` func  FF     hold  +5.3       -14.2         -14.2
``pbf_slice`` shift FF     hold  +5.3       -14.1
``pbf``       func  SS     setup +5.2       -238.3        -238.3
``pbf``       func  FF     hold  +8.5       -31.5         -31.5
``pbf``       shift FF     hold  +8.5       -31.5
``flat``      func  SS     setup +21.0      -225.1
``flat``      func  FF     hold  +10.2      -26.7
``flat``      shift FF     hold  +10.2      -26.7
============= ===== ====== ===== ========== ============= ==============

The last column is the record Coupling on the layouts after the ring node's
change, which measured the same layouts. The plain flat figures equal those
of flat timing on this build. The worst flat setup path starts at slice 4's
ingress and ends in the request crossbar, so it crosses the boundary that
neither level sees whole. The worst flat hold is the top's pass-through
stage, as at the top alone::

    FAIL crosstalk: flat func SS setup coupled -225.1 ps (plain +21.0 ps) at u_request_xbar.bank_req_payload[1]$_DFF_P_/D
    FAIL crosstalk: flat func FF hold coupled -26.7 ps (plain +10.2 ps) at u_pt_stage1.out_data[77]$_DFF_P_/D

Database or netlist
-------------------

The flat block has no database, so we timed each level both ways. The plain
figures are equal, and the coupled ones are these:

============= ===== ====== ===== ============== =============
Level         Mode  Corner Check Database (ps)  Netlist (ps)
============= ===== ====== ===== ============== =============
``pbf_slice`` func  SS     setup -203.9         -207.0
``pbf_slice`` func  FF     hold  -14.2          -13.6
``pbf_slice`` shift FF     hold  -14.1          -12.4
``pbf``       func  SS     setup -238.3         -195.0
``pbf``       func  FF     hold  -31.5          -31.5
``pbf``       shift FF     hold  -31.5          -31.5
============= ===== ====== ===== ============== =============

A session from the netlist still sees coupling, through the coupling
capacitances of the SPEF. The database adds the routed wires. With the
SPEF's couplings scaled to zero, the slice's coupled setup still fell from
+7.7 to -21.9 ps on the database but only to -7.9 ps on the netlist. Both
levels' DEFs give exactly the database's figures, so the wires are what
counts. At the top the wires count most on the spine nets that enter a
slice. The last stage into slice 4 takes 41.3 ps from the database and
12.8 ps from the netlist::

    database  84.2   41.3 1649.3 v g_slice[4].u_slice/bank_req_payload[43] (pbf_slice)
    netlist   84.2   12.8 1569.1 v g_slice[4].u_slice/bank_req_payload[43] (pbf_slice)

We found no way to give the flat session wires. A session refuses a second
database. Read as a block of the top's DEF, the slice becomes an abstract,
and the session then holds the top's 2,582 registers only. An incremental
DEF moves cells and pins but brings no wires. The flat session therefore
reads both netlists and takes coupling from the SPEFs alone. The check
times each level from its netlist too, so every run shows that gap, and the
gap at the top (43.3 ps at SS) means the flat figures can be optimistic on
paths into the slices. The levels' database figures are the ones to close.

Two settings were checked as well. With the coupling model at strength 1,
the slice's coupled figures equal the plain ones at SS and FF, so the other
factors are neutral. The top's database holds a setting that turns the
router's repair against coupling off, and clearing it left every figure
unchanged.

Not checked
-----------

The coupled setup at FF passes everywhere (+52.1 ps in the slice, +156.8 ps
at the top, +148.7 ps flat) and is used only as the test's passing case.
TT is not timed. No SPEF holds the coupling between the top's wires over a
slice and the slice's own wires, and glitches on quiet nets are not
analysed.

After the layout attempts of ``runs/crosstalk_5.rst``, all nine figures were
listed in ``signoff/pending`` with what limits each. The same run on the same
build then printed them as OPEN and passed (``OPEN crosstalk: 9 listed
misses``).
