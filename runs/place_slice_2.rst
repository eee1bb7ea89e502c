Slice placement, second run
===========================

The slice was synthesized again from the RTL with one-hot selects on the
crossbar ports and placed with setup repair (20 ps of margin) after the
slew repair, against the new handshake budgets: 978 ps of output delay on
``src_bank_select`` and ``bank_rsp_engine_select``, and 958 ps of input
delay on ``src_ready`` and ``bank_rsp_pop``. The slice now has 100 ps from
its clock to a select pin and 120 ps from a grant pin to setup, where the
first run had 178 ps and 278 ps. Clocks are ideal, as before.

The first try missed by 29 ps, all of it behind ``bank_rsp_pop``::

    bank_rsp_pop (in)                                     971.6
    _12379_/Y (INVx3_ASAP7_75t_L)              fanout 15  998.0
    remap1111/Y (XNOR2x1_ASAP7_75t_L)                    1035.1
    _12575_/Y (OAI21x1_ASAP7_75t_L)                      1054.1
    remap1101/Y, remap1102/Y (NAND2)                     1077.9
    u_bank.u_response_queue.reserved[2]/D   required 1048.9  -29.1

The RTL prepares the next value of each register for both cases of the pop,
but synthesis folded the pop back into an enable (the XNOR of pop and
reserve) and built five levels behind it. We marked the prepared values as
kept nets in the response queue and the ingress, so that the pop or the
grant is the last select in front of each register. The counts of the
response queue were already thermometer codes and its store pointers
one-hot, so no adder sits behind the pop either way.

With the kept nets the worst path is one buffer and one AO22::

    bank_rsp_pop (in)                               958.0 + 8.4
    rebuffer233/Y (BUFx6f_ASAP7_75t_L)   fanout 25  998.3
    _09340_/Y (AO22x1_ASAP7_75t_L)                 1033.2
    u_bank.u_response_queue.head_engine_select[2]/D  required 1047.4  +14.1

The select outputs leave the flop through one strong inverter in 76 ps
(+24 ps against 100 ps), and ``src_ready`` to the source register meets
with +14 ps. The head payload and the source payload load through clock
gates, so the grant drives one gate enable in place of 71 and 92 hold
muxes.

=========================== ========== ============== ==========
Figure                      First run  Kept nets off  This run
=========================== ========== ============== ==========
setup WNS at SS (ps)        +16.5      -29.1          +14.1
setup TNS at SS (ps)        0          -553.7         0
hold WNS at FF (ps)         -29.3      -28.2          -29.4
design area (um2, SRAM in)  7,400      7,406          7,426
placed components           11,046     --             11,383
=========================== ========== ============== ==========

The first run's +16.5 ps was measured against the old budgets of 800 and
900 ps, so the two columns are not alike. The hold miss is still the
removal check of the ring reset stage from ``ring_rst_n``, unchanged and
left for the repair after the clock tree. The slice's timing views for the
top were written from this placement.
