repeaters-1 and repeaters-2: repeaters at the mouths of the east channels
=========================================================================

flow/stack_repeaters.tcl gives each net between two channels of the east SRAM stack a repeater at the west
mouth of its driver's channel and one at the mouth of each other channel with loads.

repeaters-1 ran the pass after placement only::

    stack repeaters (stack_repeater): 769 repeaters on 376 nets that cross the east SRAM stack
    12_route_extracted: setup 0.330 ns, tns 0.000 ns, hold 0.056 ns

but timing repair in the tree stage buffered nets along the straight line again: 60 nets still ran over
1.5 mm and the layout tool read 41 pins over the slew limit. repeaters-2 runs the pass again after the
repairs of the tree, routing and ECO stages::

    stack repeaters (cts_stack_repeater): 300 repeaters on 150 nets that cross the east SRAM stack
    stack repeaters (route_stack_repeater): 0 repeaters on 0 nets that cross the east SRAM stack
    12_route_extracted: setup 0.193 ns, tns 0.000 ns, hold 0.060 ns
    baobab_rake_extracted: setup 0.339 ns, tns 0.000 ns, hold 0.128 ns

Two nets remained over 1.5 mm, and the layout tool read no data pin over the slew limit (3 clock pins over
0.25 ns by up to 0.035 ns). Sign-off (build/signoff/t2): setup and hold pass in every mode and corner; 4 pins
over the slew limit at the slow corner (worst 0.603 ns) and 1 at typical.

The 4 pins are at the far end of long straight nets, where the layout tool reads 0.19 to 0.48 ns. eco-3 gave
the ECO round ``repair_design -max_wire_length 400``: 3,624 buffers and setup -0.314 ns, so it was taken out.
