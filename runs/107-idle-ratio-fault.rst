Idle ratio on a netlist with its clock gates held open
======================================================

The bad input of ``make check-idle-ratio-fault`` was run on the netlist of run 105 with the enable of all 12 root-level gates tied high (``tests/cases/idle_gates_open``). The bench still passed both runs, since ``CLOCK_STATUS`` reads the enable registers and not the gates::

    idle_ratio: workload window 2157 to 5933 ns, standard cells 0.08958 W
    CHECK idle_ratio 69.62 15.0 FAIL

======================  =============  ==============
run                     gates working  gates open
======================  =============  ==============
idle ratio (%)          2.53           69.62
======================  =============  ==============

The check fails on the bad input, as it must. Both figures rest on estimated wires.
