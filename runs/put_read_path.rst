==========================================================
Run put_read_path: Fire Pick to Put-Field SRAMs, 1.1 and 1.2
==========================================================

``make put-read-path`` placed the 1.1 RTL and the 1.2 RTL, each from its
own netlist by the base's flow to the end of placement (``6_placed``) in a
folder of its own, and reported the fire pick's worst path to the address
and enable pins of the put-field SRAMs (``flow/read_path.tcl`` with
``READ_PATH_SRAM=put``), with placement estimates of the wires and ideal
clocks. The 1.2 RTL has no routed layout, so this is the only timing of its
change.

==============================  ==============  ==============
Figure                          1.1 RTL         1.2 RTL
==============================  ==============  ==============
Fire pick to put-field SRAMs    +101.8 ps       +195.9 ps
Worst setup, whole design       +45.7 ps        +49.6 ps
Cells at placement              43,523          43,976
==============================  ==============  ==============

On both, the worst path starts at an entry's fired flag and runs through the
round-robin select and the descriptor select to a put-field SRAM's address.
The 1.2 hold is decoded from the command register, the wait counter and
each entry's descriptor bits, which are all registers, and it meets the
fired flag as a side input of the request ahead of the round-robin. The two
placements differ in more than the change, so the difference of 94 ps
cannot be credited to it without a path-by-path comparison, which was not
made. The hold's own path from the command register into the picker was not
reported.
