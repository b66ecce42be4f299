001 Partition placed on the current RTL
=======================================

The partition was synthesized and placed again after the RTL moved to a
16-entry write queue, a clock mux built from kit cells and a separate
quiesce delay module. The scheduler and both queues changed twice more
while the layout stages were brought up, and every stage was run again on
each change. The figures below are for the last of these RTL versions.

========================== ==========================
figure                     value
========================== ==========================
cells after synthesis      33,444 (9,020 registers)
cell area after synthesis  5,143.7 um2
core                       114.912 x 76.680 um
starting utilization       58.4%
cells, placed              36,834 (6,093 um2, 70%)
setup at SS, ideal clocks  +41.0 ps
========================== ==========================

Placement is timed on ideal clocks and estimated wires at SS alone, so the
hold figures wait for the clock tree. On the first of the three RTL
versions (32,146 cells) the same stages gave +55.7 ps.
