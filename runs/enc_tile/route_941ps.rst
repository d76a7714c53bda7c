enc_tile routed at 941 ps
=========================

The tile from the clock tree run was routed with ``make tile-route`` on 8 threads, signals
on M2 to M6 and clocks on M4 to M6, and taken to GDS and views with ``make tile-views``.

Global route
------------

The stock layer adjustment of 0.25 was kept, because the first global route had no
overflow and no layer above half of its capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              157261         61101           38.85%             0 /  0 /  0
    M3              213213        100842           47.30%             0 /  0 /  0
    M4              162280          6781            4.18%             0 /  0 /  0
    M5              156768         14979            9.55%             0 /  0 /  0
    M6               99000             0            0.00%             0 /  0 /  0

Repair after global route resized 30 cells, added 4 setup and 31 hold buffers, and ended at
+0.3 ps of setup slack with global route parasitics.

Detailed route
--------------

The router converged in five passes (7,669, 1,295, 992, 152, 26 and then 0 violations) in
14 minutes, and antenna repair found nothing, since the technology LEF has no antenna
rules. Filler and decap cells fill every row.

Timing with extracted parasitics, both corners in one session, was +11.2 ps of setup and
+6.4 ps of hold, so the first ECO pass changed nothing and the first views were written
from that database.

Stage times
-----------

=================  ==========
stage              time on 8 threads
=================  ==========
synthesis          92 s
floorplan          80 s
global placement   135 s
placement          118 s
clock tree         125 s
global route       169 s
detailed route     948 s
ECO, first pass    35 s
final and GDS      80 s
views              72 s
=================  ==========

One change to the functional SDC (the guard on the clock's driving cell) made every stage
run again from synthesis, because the SDC is an input of synthesis. The results were
identical to the run before it.

Not checked
-----------

The picture (``enc_tile_final.png``) shows cells by tap group, clock buffers, clock gates,
straps and pins, but no signal wires.
