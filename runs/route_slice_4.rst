Slice at the freeze RTL, with the grant budget from the routed loop
===================================================================

Whole sign-off of the slice at commit fa3cebc (``make views-slice``, then
``signoff run signoff/pbf_slice.toml -j 10 --record``). The excerpt is in
``runs/signoff_pbf_slice.txt``. It is the slice's second SIGNOFF PASS: the
first, at 20e3203 with 0.216 um supply straps every 4.32 um, gave setup
+2.7 ps and hold +9.3 ps, and its straps were then changed for the top's DRC
(``runs/route_top_3.rst``).

Cause
-----

Run 5 of ``runs/route_slice_3.rst`` missed setup by 78 ps at ss on the
crossbar grant loop and by 9.7 ps on the select outputs. The slice's budget
gave 100 ps from its clock to a select pin and 120 ps from a grant pin to
setup, which the cells alone fit, but not once a delay cell for hold at ff
and a capture clock up to 32 ps early stood on each grant path. Flat timing
of both routed levels met the same loop with 17.6 ps to spare
(``runs/flat_timing_1.rst``), so the split was wrong, not the loop.

Changes since run 5
-------------------

- Budgets (``doc/constraints.rst``, "Slice ports"): selects 963 ps
  (115 ps for the slice), grants 873 ps (205 ps), engine inputs 600 ps
  (the top keeps 100 ps for its port buffer and hold cell).
- RTL: reset assertion synchronized like release, the ring's valid/ready
  hops with a second register per node, and the wait of a ring access for
  an earlier clear (design review R11 and R12).
- M5 supply straps every 2.16 um instead of 4.32 um, for the top's drop
  analysis (``runs/route_top_3.rst``).

Result
------

====================== ========== ========== ==========
Figure (sign-off)       run 5      this run   limit
====================== ========== ========== ==========
setup, ss (ps)          -78.0      +9.2       0
setup, tt (ps)          -17.1      +55.7      0
select outputs, ss      -9.7       met        0
hold, ff (ps)           +3.6       +10.5      0
hold, ss (ps)           +10.4      +22.5      0
cells (synthesis)       10,408     9,928      42,000
cell area (um2)         2,483      2,466
die (um2)               15,129     15,110
IR drop                 0.26%      0.18%      1.0%
power (mW)              41.7       41.7
coverage, lines         100%       100%       90%
mutants, all            pass       30/30      26/30
mutants, control        pass       20/20      14/20
checks passed           26         27
====================== ========== ========== ==========

The SRAM clock leads its launching registers by 43.1 ps at ss and 27.9 ps
at ff, and hold repair put 391 cells in, none on the way into the SRAM
inputs (``build/pbf_slice/logs/cts.log``). The floorplan sized the core to
128.47 x 115.56 um at 53.0% and the die to 129.55 x 116.64 um.

The bench's design assertions had to be held off until both reset levels
have asserted: with the reset synchronized for assertion, the first gate
level run of the whole sign-off failed all 24 items on the crossbars' credit
assertion, which fired on the random start before the first reset. The
rerun after that change passed 24 of 24.

Not checked here: the slice's timing inside the top (see the flat timing
record of this layout) and antennas, which the kit has no rules for.
