Slow-corner timing without wires
================================

``repair_design`` on the globally placed netlist (commit 6fdbe24, ABC
speed mapping) slowed to a stop after 68,000 of 96,000 nets: after an hour
it was still repairing, in OpenSTA's parasitic reduction of very large
nets. Neither a ``dont_touch`` on ``scan_en`` (12,139 loads) nor a fanout
bound of 40 got it further within the time, so the run was stopped and
no repaired placement exists.

To find the long logic paths anyway, the synthesized netlist was buffered
with ``repair_design`` without placement and timed at ss_100C_1v60 with
``constraints/func.sdc``, ideal clocks and no wires (script kept under
``build/logic_sta``, not committed):

====================================================  =========  ==========
path                                                  before     after
====================================================  =========  ==========
clk_core: overlap-add stall margin through the        -4.80 ns   -0.84 ns
engine's advance into the designer's floor index
clk_qtr: core reset through the map FIFO's ready      -3.10 ns   -2.79 ns
into the map port's input slots
asynchronous: core reset recovery, unbuffered fanout  -1.45 ns   -1.66 ns
====================================================  =========  ==========

The fixes were a stall margin held in its own counter, a map input slot
that loads on every push, and pass records reset as a whole. The
remaining clk_qtr and reset paths run through the unbuffered reset nets,
which the placed flow buffers; they are not judged until a repaired
placement exists. A later synthesis with the default adder map showed a
weighting multiply in ``weight_ola`` at -6.7 ns; the flow keeps the empty
adder map with which the figures above were taken.

Not run: placement-based timing, hold, the fast corner, and the equalizer
after its last rework (its own unit estimate is +9.5 ns).
