Flat timing in both modes at SS, TT and FF
==========================================

``make flat-timing`` in the sign-off build of ``runs/signoff_clean_1.rst``:
both levels' routed netlists and sign-off parasitics read as one design, the
slice's crossing exceptions set again in each of its eight instances, one
session a corner, now in ``shift`` as well as ``func`` and at TT as well as
SS and FF. Beside each flat session the slice and the top are timed alone,
the top on the slice's timing view of the same corner, and the top's
session now also prints each engine's worst port slacks and the mean clock
arrival at its registers.

Cause
-----

The scan chains cross every slice boundary, and until now the shift mode
and the TT corner were timed at each level only (``runs/flat_timing_3.rst``
covered SS setup and FF hold in ``func``).

Result
------

Every session of the 18 passed: no negative slack in any path group, no
path between the two clocks without an exception, and the slice's six
exceptions carried into all eight instances in every session.

========= ======= ======== ============ ==========
Session   Check   Flat     Slice alone  Top alone
========= ======= ======== ============ ==========
SS        setup   +53.5    +5.7         +38.8
SS        hold    +31.2    +20.8        +42.2
TT        setup   +176.6   +37.5        +186.1
TT        hold    +17.1    +15.2        +24.2
FF        setup   +255.5   +54.9        +251.3
FF        hold    +10.7    +10.3        +14.0
shift SS  hold    +31.2    +20.8        +42.2
shift TT  hold    +17.1    +15.2        +24.2
shift FF  hold    +10.7    +10.3        +14.0
========= ======= ======== ============ ==========

Slacks are in ps, worst of ``core_clk``. Setup in ``shift`` has over 5.4 ns
at every corner and is left out of the table; ``ring_clk`` has at least
13.7 ps of hold (FF) and 4.8 ns of setup everywhere. Hold in ``shift`` has
the same worst slacks as in ``func``.

The slice alone reads 3.5 ps less setup at SS than its sign-off report
(+5.7 against +9.2 ps); the difference between the two timers was not
traced. In the flat design the slice's worst setup paths, the crossbar
loops, have 48 ps more, because the top's real wires replace the budgets
at the slice's pins. The top's engine ports (``doc/constraints.rst``, Engine port
window) keep +38.8 ps of setup at SS and +14.0 ps of hold at FF.

Not checked here: the test mode's capture cycle (``shift`` holds
``scan_en`` at 1), and crosstalk (``runs/crosstalk_1.rst``).
